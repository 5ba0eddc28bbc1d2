tinikling-otg integration
=========================

tinikling-otg is one flat ASAP7 block, placed once in the chip. Its core runs
on ``clk`` at 1.35 GHz (741 ps) and its AHB-Lite register port on ``hclk`` at
400 MHz (2.5 ns), and the two clocks are asynchronous. It holds 39 SRAM
macros, each behind a wrapper with a self-test collar, and 16 scan chains.
The behaviour at the ports and registers is specified in the interface
specification. Every figure below names its source, which is the routed
layout of run route_12 (release 1.3) or one of its sign-off runs,
``closing_7`` (the whole sign-off run on a clean checkout of commit 9324850),
``closing_8`` (the same layout rebuilt byte for byte from commit 02d1073,
which ended SIGNOFF PASS) and ``power_mbist_4`` (power and IR drop of the
self-test).

Outline and pins
----------------

The outline was fixed at RTL freeze. The die is 302.40 x 203.04 um
(61,399 um2) and the core 298.08 x 198.72 um, 2.16 um inside the die on every
side. The routed layout fills 64.9% of the core (route_12). Signals are routed
on M2 to M7, and M8 and M9 carry only the supply.

Data flows from west to east, so the pixel input is on the west edge, the
vector output on the east edge, and everything else on the south edge. The
north edge has no pins. Positions are from the die's south-west corner, read
from the LEF of route_12.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layers
     - Span along the edge (um)
   * - ``s_axis_pix_*``
     - 84
     - west
     - M4, M6
     - y 77.8 to 114.3
   * - ``m_axis_vec_*``
     - 100
     - east
     - M4, M6
     - y 51.4 to 80.7
   * - ``ahb_*``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 128
     - south
     - M5
     - x 4.2 to 116.3
   * - ``rst_n``, ``hclk``, ``hresetn``, ``clk``
     - 4
     - south
     - M5
     - x 118.4 to 140.3
   * - ``VDD``, ``VSS``
     - 2
     - over the core
     - M8, M9
     - straps, below

Every signal pin sits on the die edge. ``clk`` is at x = 140.26 um and
``hclk`` at x = 118.46 um.

Abstract
--------

The LEF abstract is written by ``write_abstract_lef -bloat_occupied_layers``.
Its obstruction covers the whole die, from 0 to 302.4 um and from 0 to
203.04 um, on every routing layer from M1 to M9 and on the threshold-voltage
layers. The chip can therefore neither route over the block nor run its own M8
and M9 straps across it. The supply reaches the block only at its ``VDD`` and
``VSS`` pins, which are the block's own M8 and M9 straps. We block every layer
because the core is too full to leave tracks for feedthroughs, and because the
block's grid and its IR figures assume that the supply arrives at those
straps from the bumps above them.

Power grid and bumps
--------------------

The block's top two layers are its share of the chip grid. The flow settings
give both M8 and M9 straps a width of 2.0 um with 1.0 um between the VDD and
VSS strap of a pair, a pitch of 6.0 um and an offset of 1.0 um from the core
edge to the centre of the first strap. M9 runs north to south and M8 east to
west. In route_12 this puts the VSS straps at 3.16 + 6k um and the VDD straps
at 6.16 + 6k um from the die's south-west corner, in both axes. There are 50
M9 straps of each rail (y 2.15 to 200.89 um) and 33 M8 straps of each rail
(x 2.16 to 300.24 um).

The IR analysis takes the chip's bumps on a 50 um grid for each rail. The
first VDD bump stands 12.5 um from the die's south-west corner in both axes,
and the VSS bumps are offset by half a pitch (the first at 37.5 um in both
axes). Each bump feeds the M9 straps of its net under its 16 um pad, which
covers two or three of them. The block then has 24 bumps and 192 feed points
for each rail. The chip must place the block on this phase of its bump grid,
or the drop must be read again, because the second lane's memories are placed
against it (the plan, section Power grid). For example, with VDD bumps at
multiples of 50 um in chip coordinates, the block's south-west corner goes to
x = 50i - 12.5 um and y = 50j - 12.5 um.

The limit of 3% per rail is the block's own share of the static drop. It is
measured from ideal supplies at the feed points, so the drop in the chip's
grid and package up to the bumps adds to it and must be budgeted by the chip.
The sign-off runs of route_12 read, at the typical corner (0.7 V):

.. list-table::
   :header-rows: 1

   * - Mode
     - Run
     - VDD drop
     - VSS drop
   * - ``func``
     - ``closing_7``
     - 1.41% (9.9 mV)
     - 2.15% (15.0 mV)
   * - ``mbist``
     - ``power_mbist_4``
     - 1.45% (10.1 mV)
     - 2.15% (15.1 mV)

The worst VDD point is the lower track-state memory on the east edge
(296.05, 99.07 um) and the worst VSS point the first bank of the second lane
(256.84, 7.58 um). These figures are estimates, because the memories have
typical-only views and count at their Liberty power plus the specification's
per-macro figure.

Power
-----

Power comes from the sign-off command at the typical corner with the
activity of a testbench run, ``workload`` for ``func`` and ``mbist`` for the
self-test, both at 741 ps and 2.5 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Run
     - Total
     - Memories
     - Registers
     - Clock trees
     - Other logic
   * - ``func``
     - ``closing_7``
     - 241.1 mW
     - 215.6 mW
     - 15.5 mW
     - 8.6 mW
     - 1.4 mW
   * - ``mbist``
     - ``power_mbist_4``
     - 244.1 mW
     - 215.7 mW
     - 16.6 mW
     - 9.1 mW
     - 2.7 mW

The memories take about 89% of the total in ``func`` and 88% in ``mbist``.
Registers and clock trees draw 24.1 mW in ``func``, against 56.0 mW in
release 1.2, since 20,982 of the 26,758 flops now sit behind a clock gate
that is shut in most cycles. Of the memories' 215.6 mW in ``func``, about
155 mW is the Liberty power of the 39 macros (about 3.8 mW each at this
clock, whatever their size, and 7.4 mW for each track-state register file). The rest, about 61 mW, is the
specification's per-macro figure at full activity, which the sign-off command
adds on top. Leakage is 5.3 mW of the total. The self-test runs its macros in
three groups to bound the peak, so ``mbist`` draws barely more than ``func``.
All of these are estimates for the same reason as the IR figures.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Insertion delay, slow (min, mean, max)
     - Insertion delay, fast (min, mean, max)
   * - ``clk``
     - 741 ps
     - 22 / 8 ps
     - 299.6, 328.0, 358.5 ps
     - 184.6, 199.6, 219.2 ps
   * - ``hclk``
     - 2,500 ps
     - 75 / 8 ps
     - 179.8, 185.2, 189.8 ps
     - 102.1, 106.4, 110.9 ps

The insertion delays are from the clock report of route_12. They are the late
arrival at every register clock pin from the clock port, with the 5% derate,
at SS 0.63 V 100 C (slow) and FF 0.77 V 0 C (fast). The memories hang on
buffers of their own and are clocked slightly earlier, by 8.4 ps (slow) and
3.7 ps (fast) on average. Release 1.3's clock gates add a gate and a subtree
to most branches, so ``clk`` arrives about 45 ps (slow) later than in
release 1.2, and ``hclk`` about 75 ps later, since its tree now balances a
gated branch (the crossing's status copy of 347 flops) against the free
registers. The hand-off views carry the new arrivals. The Liberty models carry the insertion delay as
their minimum and maximum clock tree paths, so the chip's clock tree can be
balanced against them.

``clk`` and ``hclk`` are asynchronous. Only the clock crossing unit passes
signals between them, as toggle handshakes whose request and acknowledge each
pass a two-flop synchronizer while the data are held still. The block's
constraints bound every path between the two clocks to one core cycle
(741 ps, without clock latency) and drop its hold check. When the chip times
the block flat, it should keep these bounds rather than cut the clocks apart
with clock groups, which would drop the bounds too.

In scan shift both clock ports are driven from one 100 MHz tester clock, so
the two trees are timed as one synchronous domain there.

Resets
------

``rst_n`` resets the core domain. It may be asserted and released at any
time, because it enters a reset synchronizer (asserted at once, released on
the second ``clk`` edge). ``hresetn`` resets the fabric domain and must be
released in step with ``hclk``, as AMBA requires, since the fabric side uses
it directly. Both are active low.

Each reset must be held low with both clocks running for at least:

.. list-table::
   :header-rows: 1

   * - Reset
     - ``clk`` cycles
     - ``hclk`` cycles
     - At speed
   * - ``rst_n``
     - 16
     - 4
     - 11.9 ns
   * - ``hresetn``
     - 16
     - 4
     - 11.9 ns

These lengths let each reset reach the other domain's half of every crossing.
The two resets may be released in either order. The AHB slave accepts a
transfer in the first ``hclk`` cycle after ``hresetn`` rises. Once both
domains are out of reset the configuration set is copied to the core once.
After a release of ``rst_n``, ``s_axis_pix_tready`` stays low until that copy
is complete. A release of ``hresetn`` alone leaves it as it was. A reset of
one domain alone is legal at any time, and its effect on the other domain is
given in the interface specification, section Resets. In the shift mode the
reset synchronizers are bypassed, so ``rst_n`` acts on the core registers
directly.

Memory self-test
----------------

Software starts the self-test by writing 1 to ``MBIST_CTRL.START``
(0x100, bit 0) and reads the outcome in ``MBIST_STATUS`` (0x104), whose bits
0 to 3 are busy, done, pass and aborted. A failing macro sets its bit in
``MBIST_FAIL_LO`` (0x108) or ``MBIST_FAIL_HI`` (0x10C), and the self-test map
names the macro of each bit. ``MBIST_CYCLES`` (0x110) holds the length of the
last test, and the end raises ``MBIST_DONE`` (bit 6 of ``IRQ_STATUS``).

The self-test fits the chip's power-on slot of 16,000 core cycles (11.9 us).
With no vector set in progress, which is the case after a core reset, it
takes 7,693 cycles from the start being taken to ``done`` (testbench run
``mbist``, in ``closing_7``). A start written while the core is in reset
is held and runs after the release. A power-on sequence is then:

#. Release both resets as above.
#. Write 0x40 to ``IRQ_ENABLE`` to get ``irq`` at the end, or poll instead.
#. Write 1 to ``MBIST_CTRL``.
#. Wait for ``MBIST_STATUS.done``, check ``pass``, and read the fail bits if
   it is clear.
#. Write 0x40 to ``IRQ_STATUS`` to clear the event, then program the
   configuration set and commit it.

A self-test started in operation drops ``s_axis_pix_tready``, waits for the
vector port to finish its set and aborts the frames in flight, which later
send null records with the drop flag. It ends with the core's tracks and lists
cleared.

Test
----

In functional use ``test_mode`` and ``scan_en`` must be held at 0. In scan
shift both are 1, every clock gate is open, the reset synchronizers are
bypassed and the memories are disabled. Shift runs at 100 MHz on both clock
ports from one tester clock.

There are 16 chains from ``scan_in[n]`` to ``scan_out[n]``, of 1,668 or 1,669
flops each and 26,702 in all (route_12). They are stitched by location, so
both ends of every chain lie near the south edge, and once the clock tree is
built each chain takes the flops of one leaf net together. Chain 0 begins with the
``hclk`` flops and passes to the ``clk`` flops through one lockup latch
(``scan_lockup_0``, a latch on ``hclk`` that is open while ``hclk`` is low).
The synchronizer flops are on no chain. A shift simulation through all 16
chains passes on the routed netlist of route_12 (1,925 shift cycles). Every
clock gate is open while ``test_mode`` is 1.

``scan_out`` reads 0 whenever ``test_mode`` is 0, so the chip can share or
leave open these pins in functional use.

Once the resets are released with ``test_mode`` still at 1, only ``scan_out``
is defined, and ``s_axis_pix_tready``, ``m_axis_vec_tvalid`` and ``irq`` can
change in any cycle (interface specification, Test mode). The chip must not
act on them in scan test, and it brings the block back to functional use with
``test_mode`` at 0 and both resets applied.

Port budgets
------------

The chip must meet the following delays at the block's pins. Input delays are
the time from the clock edge to the arrival at the pin, and output delays the
time that the chip needs after the pin. Both count from the mean clock arrival
at the block's registers, so the chip's registers on the other side are
assumed to be clocked at the same moment as the block's. Every minimum delay
is 0 ps. In sign-off every output drives 4 fF and every input is driven by a
``BUFx4_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (share of the period)
     - Output delay (share of the period)
   * - ``s_axis_pix_tvalid``, ``_tdata``, ``_tuser``, ``_tlast``
     - ``clk``
     - 370 ps (49.9%)
     -
   * - ``s_axis_pix_tready``
     - ``clk``
     -
     - 370 ps (49.9%)
   * - ``m_axis_vec_tready``
     - ``clk``
     - 330 ps (44.5%)
     -
   * - ``m_axis_vec_tvalid``, ``_tdata``, ``_tuser``, ``_tlast``
     - ``clk``
     -
     - 330 ps (44.5%)
   * - ``ahb_*`` inputs, ``hresetn`` (to ``hclk`` registers)
     - ``hclk``
     - 1,000 ps (40%)
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``
     - ``hclk``
     -
     - 1,000 ps (40%)
   * - every port, shift mode
     - tester clock, 10 ns
     - 3,000 ps (30%)
     - 3,000 ps (30%)

``rst_n``, and ``hresetn`` on its way to the core domain, are asynchronous
and have no budget at the chip's side. The block bounds its own paths from
them to one core cycle without a hold check. The scan ports are idle at speed
and are bounded to one core cycle inside the block as well.

The block's own share follows from these. The pixel inputs, for example, leave
741 - 370 - 22 = 349 ps to the first register, and the block registers every
port at its edge.

The port registers of each clock share their clock arrival closely, so the
chip can treat each interface as clocked at one point. The clock report of
route_12 gives the largest distance of a port register's arrival from their
mean:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
     - Limit
   * - ``clk``
     - 22.0 ps
     - 17.9 ps
     - 37.1 ps
   * - ``hclk``
     - 5.6 ps
     - 4.5 ps
     - 125.0 ps

The limit is 5% of the period, and at least 30 ps.

Timing abstract
---------------

The hand-off holds a Liberty model for each corner, ``tinikling_otg_slow.lib``
(SS, 0.63 V, 100 C) and ``tinikling_otg_fast.lib`` (FF, 0.77 V, 0 C). Each is
written by ``write_timing_model`` from the routed database, its SPEF and the
functional constraints, in a run with only that corner's libraries loaded,
because with both corners loaded the fast model took the slow corner's
clock-to-output. The ports get no driving cell there, so the model does not
count a driver into every arc. The ``mbist`` mode has the same port budgets,
so the models serve it too. ``test_mode`` and ``scan_en`` have no arcs, because
case analysis holds them at 0, and the shift mode is timed from the netlist.

The models keep the exceptions that are given only with ``-from``, such as the
bound on ``rst_n`` (its pin has a setup arc to ``clk`` and no hold arc). They
do not carry exceptions with ``-to`` or ``-through``. These are the bounds on
``hresetn`` into the core domain and the multicycle path of the self-test run
flag. Without the first, the chip's timer takes ``hresetn`` as a synchronous
path from ``hclk`` to ``clk``. The chip adds, with ``u_otg`` standing for the
block's instance:

.. code-block:: tcl

   # hresetn into the core's reset synchronizer
   set_max_delay 741 -ignore_clock_latency -through [get_pins u_otg/hresetn] -to [get_clocks clk]
   set_false_path -hold -through [get_pins u_otg/hresetn] -to [get_clocks clk]

Toward the ``hclk`` registers, ``hresetn`` is an ordinary synchronous input
with the budget of the AHB inputs, so the model's arcs to ``hclk`` stand.

The run flag of the self-test controller fans out to the select registers of
all 39 collars. The controller changes it only while idle and then waits four
cycles before any operation, so these paths have four cycles for setup, and
the controller's unit testbench checks the four quiet cycles. The path lies
inside the block and the model cannot show it, but a chip that times the
netlist and SPEF flat must add it:

.. code-block:: tcl

   # Self-test run flag to the collar selects
   set run_flag [get_cells {u_otg/u_mbist.bist*}]
   set collar_selects [get_pins {u_otg/*.u_collar.select$*/D}]
   set_multicycle_path 4 -setup -from $run_flag -to $collar_selects
   set_multicycle_path 3 -hold -from $run_flag -to $collar_selects

In flat timing the chip also takes the bounds between the clocks and on
``rst_n`` and the scan ports from the block's constraints, and the case
analysis of each mode below.

Mode constraints
----------------

The hand-off has one SDC for each mode, written after routing with every
name expanded. Each sets the clocks, the port budgets above, the derates (5%
OCV on cells and nets, 10% on the memories, whose views are typical only) and
the case analysis below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
     - Exceptions
   * - ``func``
     - ``clk`` 741 ps, ``hclk`` 2.5 ns
     - ``test_mode`` and ``scan_en`` at 0, and every collar select at 0, so
       each memory is timed from its unit
     - clock crossings, ``rst_n``, ``hresetn``, scan ports, self-test run flag
   * - ``mbist``
     - ``clk`` 741 ps, ``hclk`` 2.5 ns
     - ``test_mode`` and ``scan_en`` at 0, and every collar select at 1, so
       each memory is timed from the self-test bus
     - as ``func``
   * - ``shift``
     - both 10 ns
     - ``test_mode`` and ``scan_en`` at 1
     - none

The collar select is held at its register's ``QN`` pin, which carries the
complement, so the ``func`` SDC sets those pins to 1 and the ``mbist`` SDC to
0.
