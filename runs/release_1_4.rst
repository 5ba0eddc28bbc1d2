Release 1.4: three faults at the vector port and in the crossing
================================================================

Release 1.4 mends three places where release 1.3's RTL broke the interface
specification, measures the vector latency at the requirement's load, and
settles readings that the documents left open. Function, ports, registers,
outline and limits are otherwise release 1.3's. This record has the faults
with their tests, the crossing check before and after the mend, the layout
runs and the sign-off runs.

The faults
----------

The vector port offered a record in reset (commit 64ec784).
``m_axis_vec_tvalid`` came straight from the output register, whose reset is
synchronous. A record that waited at the port when ``rst_n`` fell stayed
offered until the next ``clk`` edge, and a sink that was ready at that edge
took it. When it was the set's last record, the sink saw a set completed
that the specification says is cut off. The port now qualifies ``tvalid``
with the core reset, as the pixel port qualifies ``tready``. The AHB slave
was read for the same cause: it takes no address phase in reset, because
its address-phase registers are held there, and ``hreadyout`` is high from
the first ``hclk`` edge of the reset, as AMBA asks.

A self-test requested after ``hresetn`` alone never ran (commit 75c7885).
``hresetn`` resets the core half of the self-test crossing but not the
controller. A ``START`` written after the release was taken and owned at
once, the busy controller dropped its start, and the old test's end answered
the new request. The crossing now holds the start until the controller
reports idle, ownership begins when the controller accepts it, and the
controller keeps ``vec_hold`` and ``func_hold`` across the old test's end
while a start waits.

The link resets changed at any moment (commit 06d0c38). Each reset
synchronizer asserts at once, so ``fabric_link_rst_n`` (``hresetn`` with the
synchronized core reset) and ``core_link_rst_n`` (the core reset with the
synchronized ``hresetn``) could fall anywhere in the receiving clock's cycle,
and both were sampled as data and used in clock-gate enables. A core reset at
the ``hclk`` edge where the fabric's acknowledge of a self-test request was
high could let ``mbist_taken`` take 1 and ``mbist_running`` take 0, which
locks the self-test out until ``hresetn``. Each half now resets on, and
qualifies with, the other domain's reset registered once in its own domain:
``core_in_reset`` in ``hclk`` and the new ``fabric_in_reset`` in ``clk``.

Tests
-----

The core reset run now ends with the last record of a set waiting while
``rst_n`` falls between two ``clk`` edges, and the sink turns ready 70 ps
before the next edge. The fabric reset run ends with a ``START`` with
``INJECT`` on macro 5, ``hresetn`` alone 1,000 to 3,000 cycles later and a
plain ``START`` four ``hclk`` cycles after the release. On release 1.3's
RTL::

   BENCH FAIL vector record offered in reset: m_axis_vec_tvalid 1 1 ps and 1 101 ps after rst_n fell, with the set's last record id=7 ... waiting
   BENCH FAIL vector record offered in reset: the sink took the set's last record ... at the first clk edge after rst_n fell, so a cut set looked complete
   BENCH FAIL self-test after hresetn: MBIST_FAIL_LO of the second test: got 0x20, expected 0x0
   BENCH FAIL self-test after hresetn: done 8458 cycles after the first START, before two tests' time of 15386

and on the repaired RTL::

   core reset at a waiting record: tvalid 0 1 ps and 0 101 ps after rst_n fell, 0 at the next edge
   self-test after hresetn: done 15530 cycles after the first START, MBIST_STATUS 0x6, MBIST_FAIL_LO 0x0, MBIST_CYCLES 7693

``MBIST_CYCLES`` reads 7,693 on both, since the first test also runs whole.
The status and the fail bits catch the fault. ``tests/cases/`` has a patch
that puts each fault back on the current RTL, and ``make check_cases`` needs
its run to fail.

The crossing's unit testbench modelled the old controller, whose end
answered a start that met a running test. Its model now takes a start only
when idle and reports that on ``mbist_idle``. It checks that a held start is
not dropped before it is taken, and that a ``START`` after ``hresetn`` alone
runs a test of its own. With the old start handling put back it fails 21
times with "self-test start dropped before the controller took it". The
repaired crossing learns of ``hresetn`` one ``clk`` edge after the fall, so
the testbench no longer requires an event or status capture taken at that
edge to arrive. At its ratios with ``clk`` slower than ``hclk``, a set copy
taken at that edge was the fabric's reset values in 3 of 16 cases, which the
testbench now allows. At the specified clocks the copy is whole (plan,
Clocks and resets).

The crossing check
------------------

The third fault is a reset that reaches another domain's logic without
passing through a register of that domain. The reset entry from
``u_core_reset.u_second`` named no target, so it waived every path of the
core reset into ``hclk``. It now names ``u_cdc.u_core_reset_sync``'s two
flops. On release 1.3's RTL (commit 2759983), with the narrowed entry in a
scratch copy of the configuration whose DEF was the floorplan stage's, the
sign-off crossing check still passed::

   PASS  crossings    13 of 13 items passed, 224 s
           pass unlisted/func: 0 crossings with no [[crossing]] entry
           pass reset/u_core_reset.u_second: 2 crossings

The check sees the core reset reach the synchronizer's asynchronous pins and
nothing more, since what follows them is the ``hclk`` domain's own logic. It
does not follow the assertion through the synchronizer. An own check stands
in for it: ``scripts/reset_cone.py`` follows the output of each
synchronizer of the crossing through combinational cells and fails unless it
reaches exactly one register's data input. On release 1.3's synthesized
netlist::

   error: u_cdc.u_core_reset_sync reaches 113 pins, not one register's data input:
   error: u_cdc.u_fabric_reset_sync reaches 57 pins, not one register's data input:

and on release 1.4's synthesized and routed netlists::

   reset_cone: u_cdc.u_core_reset_sync reaches only u_cdc.core_in_reset$_DFF_P_/D
   reset_cone: u_cdc.u_fabric_reset_sync reaches only u_cdc.fabric_in_reset$_DFF_P_/D

It runs in ``check_final`` and in the CI script, with a bad case that samples
the reset in two registers and a clock gate.

Vector latency at five phases
-----------------------------

The workload run sent one phase, so the latency goal was fed from sets of
128 records, while the requirement allows 640. The run now sends five phases
throughout and checks that each measured set has 640 records. Its tracks
start on the upper half of the scene, so that the birth scan after
association steps over all 128 claims, the slowest order.

.. list-table::
   :header-rows: 1

   * - Workload
     - Records a set
     - ``VECTOR_LATENCY`` over the four passes
   * - release 1.3's run
     - 128
     - 18,994 to 19,000
   * - five phases, tracks on the lower half
     - 640
     - up to 19,512
   * - five phases, tracks on the upper half (release 1.4)
     - 640
     - 19,633 to 19,639

The association figures are unchanged (17,665 and 140 cycles), and the run
costs 0.5% more cycles. With ``PHASE_COUNT`` set back to 1 in a trial the run
failed on the record count. The workload is also the sign-off command's
power run, so the power figures below come from five phases.

Layout (closing_9)
------------------

The RTL changes add two registers (``fabric_in_reset`` and the held start)
and a few gates, so route_13 is a new run of the whole flow from synthesis,
with release 1.3's constraints and flow. Its repairs are the flow's own
repair stage, and no ECO script or patch of route_12 is left over.
``make signoff THREADS=8 SIGNOFF_CORES=8`` on a clean clone of commit 04b96ca
(run ``closing_9``) built it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, fast
   * - Placement
     - +25.5 ps
     - 
   * - Clock trees
     - +4.5 ps
     - +2.8 ps
   * - Global route
     - +3.8 ps
     - +3.2 ps
   * - Routed, extracted
     - +8.4 ps
     - -3.4 ps
   * - Repairs and final
     - +2.5 ps
     - +8.1 ps

The worst paths end in the labeler's divider stages (``g_stage[9].rem_x_q``),
as in release 1.3, and none passes through the changed logic. The sign-off
command ran beside another sign-off run of the same build in a second clone,
and the machine's memory ran out: the kernel ended closing_9's sign-off
process after 19 checks had passed, among them ``crossings``, ``equiv``,
``slack`` (66 of 66) and ``bench``. Its own checks all passed but the
crossing's unit testbench, whose new model was committed after 04b96ca.

make signoff (closing_10)
-------------------------

``make signoff THREADS=8 SIGNOFF_CORES=8`` then ran on a clean clone of
commit 7e5d5d6, which holds the new tests, in 110 minutes. The flow gave
closing_9's figures stage by stage. The sign-off command passed every check::

   PASS  crossings    13 of 13 items passed, 852 s
   PASS  bench        16 of 16 items passed, 1265 s
           note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        66 of 66 items passed, 2296 s
   PASS  gatesim      24 of 24 items passed, 5000 s
   PASS  mutants      2 of 2 items passed, 5809 s
   SIGNOFF PASS tinikling_otg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... bench_vector_latency_cycles=19639 ... power_mw=241.92 period_ns=0.741 setup_slack_ns=0.012215 hold_slack_ns=0.001615 ...

Every own check passed: the unit testbenches (14 passed, 600 random labeler
frames, the crossing's new model included), utilization 64.9%, the SLVT share
11.0%, the routed slack and router violations, the reset-cone check, the
clock report (port-register skew 12.9 ps slow and 14.2 ps fast), the views
against the layout, equivalence of the final netlist, the four-state checks,
the scan shift through all 16 chains (1,668 to 1,669 flops), the flop census
and every bad case, the two new bench cases among them::

   pass bench_mbist_start_after_fabric_reset (+test=fabric_reset failed as it must: BENCH FAIL self-test after hresetn: MBIST_STATUS once the first test has ended: got 0x2 (2), expected 0x1 (1) ...)
   pass bench_vector_valid_in_reset (+test=core_reset failed as it must: BENCH FAIL vector record offered in reset: m_axis_vec_tvalid 1 1 ps and 1 101 ps after rst_n fell, ...)

.. list-table::
   :header-rows: 1

   * - Figure
     - route_12 (closing_8)
     - route_13 (closing_10)
   * - Setup / hold slack at sign-off
     - +15.2 / +6.0 ps
     - +12.2 / +1.6 ps
   * - Flow setup / hold slack
     - +13.1 / +8.0 ps
     - +2.5 / +8.1 ps
   * - Power in ``func``
     - 241.1 mW, one phase
     - 241.9 mW, five phases
   * - Registers / clock trees
     - 15.5 / 8.6 mW
     - 15.5 / 9.3 mW
   * - IR drop in ``func``, worst rail
     - 2.15%
     - 2.15%
   * - Utilization (sign-off's figure)
     - 64.9%
     - 64.9%
   * - Placed cells, fillers and taps aside
     - 122,656
     - 122,591
   * - Hold buffers
     - 4,960
     - 5,909
   * - Synthesized cells
     - 104,632
     - 104,326
   * - Association, one track, last vector, self-test (cycles)
     - 17,665 / 140 / 19,000 / 7,693
     - 17,665 / 140 / 19,639 / 7,693
   * - Coverage, lines / branches
     - 97.0 / 96.3%
     - 97.0 / 96.3%
   * - Mutants, all / control
     - 27 of 30 / 15 of 20
     - 26 of 30 / 15 of 20

Sign-off hold slack is +1.6 ps at the fast corner, against +8.1 ps in the
flow's timer, a wider gap than route_12's (+6.0 against +8.0). It is
positive in every mode and corner, and was left as it is.

The hold buffers rose by 949, 3,389 of them on memory inputs (2,877 on
route_12), 1,092 on data inputs, 952 on scan stitches and 473 inside logic
(``scripts/hold_census.py`` on the final netlist).

The bench's 55 s is the run of the twelve beside the flow's own checks and
closing_9's sign-off run. It is a note of the sign-off command, not a
failure.

Mutants
-------

The draw changed with the RTL. closing_10 caught 26 of 30 over all modules
and 15 of 20 in control. The control survivors are release 1.3's (93, 97,
98, 104 and 106), for the reasons that its runs record gives. Over all
modules 0, 8 and 23 survive as before, and 22 is new::

   note: survivor 22 (all): rtl/otg_assoc.sv:299: u_assoc.claimed[129] stuck at 0 (Yosys's $dff, pin Q, bit 129 of 256)

A candidate whose claim is lost can be taken by a second track of the same
pass. Release 1.3's workload caught the fault, since its tracks claimed
candidates 128 to 255. The five-phase workload starts its tracks on the
other half, so that they claim candidates 0 to 127, and no run claimed
candidate 129 any more. Births cannot show it either, because with 128 track
slots the birth scan never reaches index 129 while 129 is claimed. The
overflow run now ends with a check of its own (commit faf5f84). Two tracks
sit on two objects of a 1024 x 16 strip, and in the next frame one object is
gone and the other is candidate 129 behind 129 dots. The first track claims
it, and the second must find nothing. With the fault put back
(``tests/cases/bench_claim_129_lost.patch``)::

   pass bench_claim_129_lost (+test=overflow failed as it must: BENCH FAIL frame 11 record 1: got id=1 box=(938,2)-(947,11) v=(-15,0) ...)

The check went into the overflow run and not into the workload, because the
workload is also the power run. It adds about 44,000 cycles to the overflow
run, and the twelve runs took 12 s together on an idle machine.

Release run (release_6)
-----------------------

``signoff run signoff/tinikling_otg.toml --release -j 12 --out
build/signoff/release_6`` then ran on closing_10's build, in the same clone
at commit 7e5d5d6, in 78 minutes, beside the bench run below. It passed every
bar::

   PASS  bench        16 of 16 items passed, 1720 s
           note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 3944 s
   PASS  mutants      2 of 2 items passed, 4412 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tinikling_otg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant draw and its verdicts are closing_10's. Release 1.4 is signed off
on route_13 from commit 7e5d5d6.

Bench, coverage and mutants after the new check (tb_1)
------------------------------------------------------

``signoff run signoff/tinikling_otg.toml --only design,bench,coverage,mutants
-j 4`` ran on commit faf5f84 with route_13's build, beside the release run::

   PASS  coverage     3 of 3 items passed, 669 s
   PASS  bench        16 of 16 items passed, 671 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2684 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL tinikling_otg (not signed off): 4 passed; not run: lock, gatesim, ...

Mutant 22 is caught now, and the survivors are release 1.3's: 0, 8 and 23
over all modules, and 93, 97, 98, 104 and 106 in control. Coverage reads
97.0% of lines and 96.3% of branches, and the figures are closing_10's.

A START at the old test's end
-----------------------------

A ``START`` written after ``hresetn`` alone is held in the core until the old
test ends, but only once it has crossed. The write sets the request at the
``hclk`` edge that ends its data phase, the toggle flips one ``hclk`` period
later, two ``clk`` flops synchronize it, ``otg_cdc`` registers the start and
the controller samples it at the next edge. That is 7.4 ``clk`` cycles at
most at the specified clocks, and 8.4 when the first synchronizer flop
resolves one edge late. The last ``RUN_OFF`` edge comes one cycle before
``s_axis_pix_tready`` rises, so a write up to 9.4 cycles before the rise can
miss it. When ``RUN_OFF`` ends first, the controller finds no start
waiting, clears ``vec_hold`` and ``func_hold``, and takes the start in
``IDLE`` two or more cycles later. ``s_axis_pix_tready`` then rises at the
old test's end and falls again after that edge, at most 9 cycles later for a
write that ended before the rise. No design can hold the input for a
request that has not crossed, and the new test is still a test of its own
with the right result. The interface specification now states the window
in the reset table and under Where requests meet, and the RTL is unchanged.

The window was checked against the RTL with the probe in
``tests/cases/probe_start_at_test_end.patch``, at the specified clocks and
``LANES`` = 2. It writes the second ``START`` at 175 points, 25 cycles at
seven start offsets, around the old test's end, which raises
``s_axis_pix_tready`` 7,701 cycles after the first write. The bench counts
below put the write between d - 1 and d cycles before that edge:

.. list-table::
   :header-rows: 1

   * - Write before the end (d)
     - ``s_axis_pix_tready`` high between the tests
     - ``MBIST_STATUS``
   * - 8, 9, 12, 15 and 16
     - never
     - 0x6
   * - 6
     - 3 cycles
     - 0x6
   * - 3
     - 6 cycles
     - 0x6
   * - 2
     - 7 cycles
     - 0x6
   * - 0 and earlier (after the end)
     - 9 cycles and more, as for any start in idle
     - 0x6

Every probe run ended BENCH PASS, with the bench's own protocol checkers
and no check of the probe's. The simulation has no metastability, so
the late synchronizer case was not seen, and the specification's figures
(10 cycles and 9 cycles) include it from the RTL's latency. ``LANES`` = 8 was
not run. Neither the crossing nor the controller depends on ``LANES``.

The crossing's unit testbench is now the locked file. A set copy taken while
``hresetn`` is low may carry the fabric's reset values only when
``2 * clk_period > hclk_period``, the ratios outside the plan's limit. On
release 1.4's RTL it passed 3,114,523 checks with none failed. At those
ratios 16 copies were taken during ``hresetn``, 3 of them with the reset
values. Every other copy was the set launched.

Not run or not checked
----------------------

- The whole gate-level check of commit faf5f84's bench. ``signoff run
  --only gatesim -j 3`` (run ``gatesim_1``, on route_13's build) was stopped
  for time after 75 minutes, before its verdict. By then all 48 runs on the
  synthesized netlist (the twelve runs in four start states each) and 47 of
  48 on the final netlist had ended BENCH PASS, the overflow run with its
  new check among them (12 sets, 362,068 cycles). The review run in its
  all-ones start state on the final netlist had not ended.
- The self-test's power run (``mbist`` mode) on route_13.
- ``make lockstep`` against release 1.2's RTL. The two new checks of the
  core and fabric reset runs differ there by design.
- An ECO for the hold slack: sign-off reads +1.6 ps at the fast corner, the
  flow +8.1 ps. It is positive in every mode and corner.
- The twelve runs' time alone: every sign-off run of this release ran beside
  another run, and the bench took 52 to 62 s there. Outside the sign-off
  command, all twelve side by side on a quiet machine took 12 s of wall
  time, which is not the sign-off command's measure.
- As in release 1.3: DRC reads a sample of the die's windows, the memories are
  black boxes in the GDS and LVS, and equivalence holds ``scan_en`` and
  ``test_mode`` at 0.
