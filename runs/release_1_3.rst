Release 1.3: clock gating and hold buffers
==========================================

Release 1.3 keeps release 1.2's function, outline and limits, and recovers
power and area in two places that route_10's reports showed: the clocks of
register banks that load in few cycles, and the hold buffers. This record
has the measurement on route_10 that came first, each attempt that decided
something, and the sign-off runs.

Measurement on route_10
-----------------------

Route_10 is release 1.2's layout (runs ``closing_5`` and ``closing_6``). Its
power at TT in ``func`` with the workload is 273.8 mW, of which registers
draw 40.3 mW and clock trees 15.7 mW. ``scripts/power_by_unit.py`` groups
the sign-off command's instance table of ``closing_6`` by unit, and
``scripts/flop_census.py`` counts the flops of the routed netlist by unit:
how many load under an enable (synthesis names them ``$_DFFE_`` or
``$_SDFFE_``) and how many sit behind a clock gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Under an enable
     - Behind a gate
     - Registers (mW)
   * - labeler
     - 14,001
     - 9,183
     - 0
     - 23.83
   * - front end
     - 3,109
     - 1,741
     - 0
     - 5.65
   * - association
     - 3,368
     - 1,296
     - 1,492
     - 4.17
   * - track unit
     - 3,127
     - 2,747
     - 2,799
     - 2.34
   * - crossing
     - 1,029
     - 934
     - 0
     - 1.27
   * - candidate store
     - 742
     - 414
     - 0
     - 1.25
   * - vector output
     - 585
     - 444
     - 0
     - 1.00
   * - counters
     - 359
     - 83
     - 0
     - 0.61
   * - register file
     - 271
     - 260
     - 0
     - 0.14
   * - self-test controller
     - 164
     - 101
     - 164
     - 0.00
   * - all
     - 26,757
     - 17,203
     - 4,455
     - 40.27

The clock trees' 15.74 mW are 13.42 mW on the free ``clk`` tree, 1.26 mW
on the gated branches, 0.87 mW on the memories' own buffers and 0.19 mW on
``hclk``. A flop draws about 1.7 uW whether it loads or not, so the power
follows the flops on a free clock: the labeler's 14,001 flops draw 59% of
the registers' power.

The share of workload cycles in which each enable is low was counted in a
copy of the RTL, not kept, whose clock-gate wrapper counts the cycles with
its enable low and prints them at the end of the testbench's ``workload``
test (240,082 ``clk`` cycles). The enables are those of release 1.3's
gates, which are formed from release 1.2's registers and so take the same
values in the same cycles.

.. list-table::
   :header-rows: 1

   * - Banks
     - Flops
     - Enable low
   * - labeler flags, 96 groups of 32
     - 3,072
     - 99.2 to 100%
   * - labeler row FIFO words, three FIFOs
     - 768
     - 98.5, 86.0 and 42.9%
   * - labeler current runs, reads ahead, accumulator
     - 726
     - 94.9, 69.9 and 53.0%
   * - labeler configurations, spill, emit, memo and translation words
     - 1,333
     - 47.8% (input configuration) and 98.5 to 100% for the others
   * - labeler divider, 14 stages
     - 2,590
     - 99.3%
   * - feature queue, 8 entries
     - 1,120
     - 95.6% (entry 0 0.1%, since an empty queue writes it next)
   * - feature stage words and results
     - 896
     - 95.7%
   * - crossing copies, front end configuration, counters
     - 1,436
     - 99.98% and more
   * - front end item
     - 105
     - 51.4%
   * - memory read registers, 39
     - 2,464
     - 93.9 to 99.6%
   * - memory request registers, 36
     - 2,510
     - 87.8 to 99.6%
   * - collar test registers, 23
     - 389
     - 100% (open for 27 cycles)

Hold buffers
~~~~~~~~~~~~

Route_10 holds 11,945 hold buffers (995 um2). A script traced each one to
the endpoints it protects and timed the paths through it in the six
scenes, on the final database and parasitics. Fast-corner hold sets them
all: the worst slack with them in place is 10.0 to 18.6 ps at the fast
corner and 35 to 63 ps at the slow one.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Worst path, fast corner
     - Slack with / without (ps)
   * - memory input
     - 4,696
     - 387.6
     - func and shift, a difference store's write data
     - 16.4 / 2.2
   * - scan input of a stitch
     - 4,401
     - 355.8
     - every mode, a feature memory's request data
     - 12.3 / -1.8
   * - data input through logic
     - 1,769
     - 162.0
     - every mode, pixel port to beat register
     - 10.0 / -14.2
   * - data input
     - 1,074
     - 89.6
     - every mode, pixel port to beat register
     - 10.4 / -17.2
   * - other
     - 5
     - 0.4
     -
     -

The clock arrivals behind them:

- Memory inputs: the memories ask 50 ps of hold. Their hook buffer clocks
  them a median 7.4 ps before their flops, and the 5% derate on the
  unshared clock path takes about 6 ps of that back, so the median skew is
  -1.4 ps and the buffers make up the library's hold.
- Scan stitches: 14,463 of the 26,331 stitches join flops on different
  leaf nets, and 3,254 of those got buffers (4,821 buffers, counted from the
  scan inputs). Their capture clock is late by a median of 14 ps, 9 ps of it
  from the derate. None of the 11,868 stitches within one leaf net has a
  buffer.
- Data inputs: 90% of the pairs are on different leaf nets, with a median
  skew of 20 to 24 ps, half of it from the derate. Gated branches (track
  unit into the vector output, the lanes) give up to 21 ps before the
  derate. The pixel inputs' minimum input delay is taken from a register
  at 149.5 ps, while the front end's first registers sit at about 174 ps.

The logs show where the buffers came from: 8,759 at the clock tree step on
placement estimates, for 2,791 failing endpoints, 2,763 after global
routing for 167 failing endpoints, and 424 in the last repair, which padded
549 endpoints that met hold narrowly. Taking each chain's buffers out of its
worst path, about 5,500 buffers protect paths that meet the 3 ps margin
without them.
