Release 1.3: clock gating and hold buffers
==========================================

Release 1.3 keeps release 1.2's function, outline and limits, and recovers
power and area in two places that route_10's reports showed: the clocks of
register banks that load in few cycles, and the hold buffers. This record
has the measurement on route_10 that came first, each attempt that decided
something, the sign-off runs, and the tests that were added afterwards for the
gates' survivors with the runs that signed the release off.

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

Route_10 holds 11,945 hold buffers (995 um2). ``scripts/hold_census.py``
(``make hold_census``) traces each one to the endpoints it protects, and a
script for the router's shell, not kept, timed the paths through them in
the six scenes, on the final database and parasitics. Fast-corner hold sets them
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

Hold, first attempts on release 1.2's RTL
-----------------------------------------

Each trial below ran the committed flow from route_10's placement with one
more change than the one before it, at 6 threads. Hold buffers are counted
in the routed DEF (instances named ``hold``), the utilization is the
legalizer's figure after the last repair, and slacks are the flow's worst
over the six scenes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers at the tree step
     - Hold buffers routed
     - Setup / hold (ps)
     - Utilization
   * - route_10
     - release 1.2's flow
     - 8,759
     - 11,945
     - +11.6 / +8.8
     - 66.8%
   * - 1
     - repair mends only endpoints that miss the margin, before routing
     - 6,754
     - not routed
     - +3.8 / +3.0 at the tree step
     -
   * - 2
     - and the kit's delay cells for hold repair
     - 3,567
     - 6,901
     - +9.5 / +8.9
     - 66.0%
   * - 3
     - and the last repair mends only misses of 5 ps
     - 3,567
     - 4,164
     - +9.5 / +5.1
     - 65.8%
   * - 4
     - and chains stitched again by leaf net after the tree
     - 2,514
     - 2,799
     - +15.9 / +5.3
     - 65.7%
   * - 5
     - and the memories hooked three levels above their flop's leaf net
     - 1,361
     - 1,728
     - +7.3 / +5.3
     - 65.6%

The first trial showed that most of the tree step's buffers padded ends that
met the margin on estimates: only 2,791 endpoints failed. The delay cells
halved the count again, with ``HB1xp67`` to ``HB4xp67`` in place of BUFx2 and
BUFx4 of the same area. The padding of the last repair (2,858 buffers in
trial 2, for 18 failing endpoints) went with the third trial, and the
re-order took the scan class from 4,401 buffers to a few hundred (14,280
leaf-net changes along the chains to 1,643). The sign-off command's slack
check on trials 2 and 3 read:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - 2
     - +9.5 / +8.9
     - +16.2 / +8.6
   * - 3
     - +9.5 / +5.1
     - +16.9 / +3.0

The fifth trial's third hook level took 1,071 more buffers off the memory
inputs but cost 8.6 ps of setup, and was not kept.

Clock gating, integration
-------------------------

The three sets of gates (labeler and divider, feature unit with the front
end, crossing and counters, memory wrappers) were written against release
1.2's RTL, each passing the unit testbenches and the top-level tests
``review``, ``core_reset``, ``fabric_reset``, ``reset_min``, ``reset_sweep``,
``mbist`` and ``workload`` on its own, and were then built together with
trial 4's flow.

The first build missed setup at the tree step by 33.6 ps, at the enables of
the label rows' request gates:

::

  Startpoint: u_labeler.prev_runs[0]$_DFFE_PP_
  Endpoint: u_labeler.g_row_macro[1].u_row.u_gate_request.u_icg
            (rising clock gating-check end-point clocked by clk)
   331.7 ^ u_labeler.prev_runs[0]$_DFFE_PP_/CLK
   904.9 v u_labeler.g_row_macro[1].u_row.u_gate_request.u_icg/ENA
   926.6 ^ u_labeler.g_row_macro[1].u_row.u_gate_request.u_icg/CLK
   -40.1   library setup time
   -33.6   slack (VIOLATED)

The row memories' enable is decoded from the labeler's run state through 28
levels of logic, and the gate's clock arrives about 150 ps before the
leaves'. Repair brought it to -5.1 ps after routing, and the label rows'
request registers went back on the free clock (a wrapper parameter). The
second build met setup (+18.8 ps) with 4,242 hold buffers. A review of the
plan then put the pixel port registers back on the free clock (G10), and
the last repair's margin went from 5 to 8 ps, because sign-off had read
up to 2.2 ps less hold than the flow.

.. list-table::
   :header-rows: 1

   * - Build
     - Gates
     - Hold buffers
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
     - Utilization
   * - first
     - 252 new
     - 4,232
     - -5.1 / +5.1
     - not run
     - 64.7%
   * - second, label rows free
     - 249 new
     - 4,242
     - +18.8 / +5.1
     - +25.4 / +3.5
     - 64.9%
   * - third, pixel ports free, last margin 8 ps
     - 248 new
     - 4,960
     - +13.1 / +8.0
     - +15.2 / +6.0
     - 64.9%

The third build's hold buffers by class: 2,877 on memory inputs, 629 on scan
stitches (605 of the 2,664 stitches between leaf nets), 1,113 on data inputs,
327 on logic before them and 14 others. The sign-off command's power run on
it read 241.1 mW in ``func``, with registers at 15.53 mW and clock trees at
8.58 mW (24.11 mW, against 56.01 mW on route_10).

Equivalence between the releases was tried: release 1.3's RTL against
route_10's synthesized netlist, with registers free. It found a difference
at a difference-store memory's address pins, where the gated request
register holds while the memory is disabled, as intended. It cannot show
more, since the memories are compared at their pins.

make signoff (closing_7)
------------------------

``make signoff SIGNOFF_CORES=12 THREADS=8`` ran on a clean clone of commit
9324850, with ``build`` linked to a new folder, in 69 minutes. It built
route_12, whose DEF and routed netlist are byte for byte those of the third
build above. Every own check passed: the unit testbenches (14 passed, 600
random labeler frames), the floorplan and utilization check (64.9%), the SLVT
share (11.3%), the routed slack and router violations, the clock report
(port-register skew 22.0 ps slow and 17.9 ps fast, limit 37.1), the views
against the layout, equivalence of the final netlist, the four-state checks
on the RTL and the routed netlist, the scan shift through all 16 chains
(1,668 to 1,669 flops), the flop census and every bad case.

The sign-off command passed 27 checks and failed one, the mutants:

::

  FAIL  mutants      1 of 2 items passed, 3257 s
          fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
  SIGNOFF FAIL tinikling_otg (not signed off): 27 passed; failed: mutants; ...
  figures: ... power_mw=241.08 period_ns=0.741 setup_slack_ns=0.015157 hold_slack_ns=0.006032 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - route_10 (closing_6)
     - route_12 (closing_7)
   * - Setup / hold slack at sign-off
     - +16.0 / +8.5 ps
     - +15.2 / +6.0 ps
   * - Flow setup / hold slack
     - +11.6 / +8.8 ps
     - +13.1 / +8.0 ps
   * - Power in ``func``
     - 273.8 mW
     - 241.1 mW
   * - Registers / clock trees
     - 40.3 / 15.7 mW
     - 15.5 / 8.6 mW
   * - Memories / other logic
     - 216.0 / 1.8 mW
     - 215.6 / 1.4 mW
   * - IR drop in ``func``, VDD / VSS
     - 1.44 / 2.21%
     - 1.41 / 2.15%
   * - Utilization (sign-off's figure)
     - 66.7%
     - 64.9%
   * - Routed cells, fillers and taps aside
     - 137,732
     - 122,656
   * - Synthesized cells
     - 113,779
     - 104,632
   * - Association, one track, last vector, self-test (cycles)
     - 17,665 / 140 / 19,000 / 7,693
     - 17,665 / 140 / 19,000 / 7,693
   * - Mutants, all / control
     - 26 of 30 / 15 of 20
     - 27 of 30 / 13 of 20

Mutants
~~~~~~~

The draw changed with the RTL. Of release 1.2's survivors, 0, 7 (now 8),
22 (now 23), 92, 93, 97, 98 and 105 (now 106) survive again for the reasons
that release 1.2's record gives, and 25 (the self-test clock gate's enable)
is no longer drawn. Two survivors are new, both in the control draw, and
they take it from 15 to 13 of 20, under the bar of 14. The testbenches were
still those of release 1.2, so the item was listed in ``signoff/pending``.
The checks added after closing_7 catch 92 and 95 (Mutants with the new
checks).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no run fails
   * - 104
     - the enable of a track-state collar's test gate held at 1
     - a gate that stays open changes no value: the registers behind it keep
       their load conditions, and in the cycles that the gate would have
       shut they load what they hold, or words that no one reads. Only the
       clock power differs, which no test of the function sees.
   * - 95
     - the touched flags of labels 96 to 127 clocked on every touch except
       their own, so they are never set within a row
     - with the fault made by hand, the labeler's unit testbench passes all 220
       frames with the same lists, and its queue peaks rise (3 to 31 words
       for arches with blobs at ``W = 2304``, 12 to 14 for deep nested arches
       at 4,096). A label that should count as touched is absorbed into the
       run's group instead of taking it, which is still a correct merge, only
       slower at the row's end. A test would need a bound on a case's queue
       peak, which the testbench of closing_7 does not set.

With the item listed in ``signoff/pending`` (commit 36ed90d), the mutant check
alone on closing_7's build (run ``mutants_7``, 18 minutes at 6 jobs) reads
``OPEN  mutants      1 of 2 items passed``, with the same survivors.

The mutant check cannot replace 104 as an equivalent mutant on this design.
Its proof that a mutant changes no output was cut off after 20 s of CPU for
every survivor, with an empty log, and its second analysis, of how far the
change spreads, found it spreading by the 12th cycle. The limit stayed at 20 s
when ``patience`` was raised from 3 to 10 in a scratch copy of the
configuration, so that change was not kept.

Release run (release_4)
-----------------------

The release bars allow nothing open, so they cannot pass while the mutant
item stands. They were run anyway, to show what else they find:
``signoff run signoff/tinikling_otg.toml --release -j 12`` on closing_7's
build, in the same clone brought to commit 8a0f541 (which changes documents
and scripts only), with an output folder of its own, took 50 minutes::

   PASS  gatesim      24 of 24 items passed, 2536 s
   PASS  drc          3 of 3 items passed, 2565 s
   FAIL  mutants      1 of 2 items passed, 2989 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL tinikling_otg (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every bar but the control mutants passed, and every recorded figure is
within the record. The mutant draw and its survivors are closing_7's.

Self-test power (power_mbist_4)
-------------------------------

``--only power,ir`` with the self-test workload (``-D power_test=mbist -D
power_mode=mbist``) on closing_7's build, 23 minutes at 4 jobs, read 244.1 mW
(registers 16.6 mW, clock trees 9.1 mW) and 1.45% VDD and 2.15% VSS of drop,
against 276.3 mW, 1.48% and 2.22% for route_10 (``power_mbist_3``).

Trace comparison with release 1.2 (lockstep_1)
----------------------------------------------

Equivalence between the releases is out of reach, so the twelve runs of the
sign-off bench were run on release 1.2's RTL (commit df44666) and on 1.3's,
with the testbench's own signals traced (the block's ports and the
testbench's state, 216 signals), and the traces were compared after every
time step (``make lockstep``, in the simulator, 9 minutes). The first
comparison differed in one run::

   reset_sweep +seed=3: trace_compare: DIFFERENT at 26763809, after 106201 equal time steps
     otg_tb.s_axis_pix_tready: base 0, new 1

That moment lies in the run's scan-mode stretch: both resets held for two
cycles with ``test_mode`` at 1, then 40 cycles in test mode. With every gate
open, a gated register of 1.3 with no load enable of its own behind the
gate loads in every cycle. One of them is the crossing's core copy of the
configuration with its loaded flag, so the flag rises after the release
without a commit, and the pixel port's ready follows two cycles after the
release, where 1.2 keeps it low. The interface
specification requires ``test_mode`` at 0 in functional use, and the
testbench checks only that the stream ports stay idle while the resets are
held, which both releases do. The comparison therefore leaves out the steps
in which ``test_mode`` is 1. The second comparison was equal in every run::

   workload: trace_compare: EQUAL, 216 signals, 737305 time steps, 0 skipped while otg_tb.test_mode is 1
   reset_sweep +seed=3: trace_compare: EQUAL, 216 signals, 109824 time steps, 109 skipped while otg_tb.test_mode is 1
   review: trace_compare: EQUAL, 216 signals, 437967 time steps, 0 skipped while otg_tb.test_mode is 1
   lockstep: the RTL of df44666 and rtl/ trace equal in 12 runs

So in the bench's runs every port of 1.3 takes the values of 1.2 in every
time step outside test mode. The two ``reset_min`` runs ran from zeros, not
from a random start state, because the two builds draw their start values
in a different order. The bad case (read data driven only in data phases)
differs, as it must. The ``arches`` run, whose 7.5 million cycles are too
long for the sign-off bench, was compared alone (``tools/lockstep.sh df44666
arches``, 38 minutes, traces of 1.7 GB each) and is equal too::

   arches: trace_compare: EQUAL, 216 signals, 21184402 time steps, 0 skipped while otg_tb.test_mode is 1

Tests for the gates' survivors
------------------------------

After closing_7 the top-level testbench was opened for additions, and two
checks were added to existing runs of the sign-off bench. The twelve runs
were all in use, so neither is a run of its own.
``git diff 0ee9fb9 -- tb/otg_tb.sv tb/otg_tb_pkg.sv tb/otg_tb_tests.svh``
shows 93 added lines and 0 removed, all in ``tb/otg_tb_tests.svh``.

- The review run ends with the list close after nested arches (plan, Labeler
  worst case, At the frame's end). A short frame of width 496 (five reduced
  rows, a row of 79 small objects and three empty rows) and then the legal
  nested arches behind the same row of 79 small objects are sent, and the
  arches may delay the list close by at most the closing row's tail of 195
  cycles. Measured, the two lists close 751 and 823 cycles after their last
  beats, so the arches add 72.
- The overflow run ends with an object whose first label is two links from
  its root. A comb of four teeth merges in the cycles just before the
  object's run of the row above is loaded, and the area window keeps the
  object only with that row's pixels (86 pixels, 74 without them). Its
  records are checked against the reference model like every other frame.

Each check has a bad case in ``tests/cases/``, a patch of the RTL that names
its run and the failure it must give. ``make check_cases`` now builds the
bench on each patched copy in the simulator (``tools/bench_case.sh``) and
requires that run to fail with that message. The cache case of release 1.2,
``bench_cache_insert_always.patch``, had no runner until then and runs there
too::

   pass bench_cache_insert_always (+test=overflow failed as it must: BENCH FAIL frame 8 record 2: ...)
   pass bench_previous_run_killed (+test=overflow failed as it must: BENCH FAIL frame 9 record 0: ...)
   pass bench_touched_group_gate (+test=review failed as it must: BENCH FAIL row end: the arches closed the list 1070 cycles later than the frame without them, against a tail of 195 ...)

A patch that changes only a comment, and one that names no message, both
made the script fail, as they must.

With the touched-flag group's gate inverted (mutant 95), the arches' list
closes 1,070 cycles after the short frame's, against 72. The previous run
that loses its root flag after any merge (mutant 92) gives the two-link
object 74 pixels, so it leaves the list and the records change. It also
delays the arches' list by 230 cycles, over the 195 allowed, so the review
run catches it as well. Both checks pass on release 1.2's RTL too, with the
same figures.

The two frames add about 66,000 cycles to the review run and the one frame
about 16,000 to the overflow run. ``signoff run --only design,bench`` on
commit cb071f0 (run ``bench_1``, beside a mutant run) gave 39.1 s for the
twelve runs together. closing_7 had given 44 s for the runs before the
additions, with the whole sign-off command running beside them, so the
figure depends on the load as much as on the runs.

The catch of mutant 95 depends on the labels that the case gives the nest.
In trials at ``W = 592`` with 49 arches, 79 small objects ahead of them
delayed the list by 1,786 cycles under the fault, but 80 only by 10. Without
the objects no delay showed at 512 reduced pixels, and 1,528 cycles at 768,
where the nest reaches past label 96. In those trials the fault slowed the
row end only when labels of the third group were arches met by the bar with
more than 16 arches outside them.

A collar's test gate held open (mutant 104) changes no value, and no check
that the specification supports can see it. The plan now states each gated
bank's shut condition (Clock gating), for example that a collar's test clock
has no edge outside a self-test. But the sign-off bench may not reach inside
the design, and the mutant check and the gate-level runs simulate flat
netlists, in which a probe of a gated clock cannot be written. At the ports
the only trace of the open gate is its clock power.

Mutants with the new checks (mutants_8)
---------------------------------------

``signoff run --only mutants -j 6`` on commit cb071f0 (run ``mutants_8``, 16
minutes, beside ``bench_1`` and ``make lockstep``) caught 27 of 30 over all
modules and 15 of 20 in control. The RTL is closing_7's, so the draw is the
same. 92 and 95 are now caught, both first by the review run. With the item
still listed, the check failed only on the pending row, since nothing failed
under it any more, so the row was removed (commit 02d1073)::

   FAIL  mutants      2 of 3 items passed, 976 s
           fail pending/*: nothing fails under the pending row tinikling_otg:mutants: remove the row
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no run fails
   * - 0, 8, 23, 97
     - as in release 1.2 (``list_half`` not cleared at the frame's start,
       two wrapper output registers that reload while nothing uses them,
       the previous run marked valid while the list pass runs)
     - as in release 1.2
   * - 93
     - the track unit's answer queue puts a new answer in its second slot
       when the waiting one is taken in the same cycle
     - unreachable: the association answers 12 or more cycles after a
       request (14 with 8 lanes), and the track unit takes a waiting answer
       at most 6 cycles after its next request is accepted, with at most two
       requests outstanding. A probe of an answer arriving while one waits
       did not fire in any of the twelve runs. The track unit testbench
       fails on the fault.
   * - 98
     - the list build's wait for its reads in flight
     - redundant: the same transition waits for the feature unit to be idle,
       for no answer and for no walk read being issued, and a counted read
       keeps the feature unit busy until its answer is registered. A probe of
       those terms true with a read in flight did not fire in the twelve
       runs.
   * - 104
     - the enable of a track-state collar's test gate held at 1
     - a gate held open changes no value (Tests for the gates' survivors),
       and no port shows the clock edges that it passes
   * - 106
     - one collar of the association banks takes part in every self-test
       session
     - the collar runs its March test in all three sessions. Its fail bit is
       sticky over the whole test and read once at its end, the last session
       writes the macro as before, an injection matches the macro's number
       alone, and only the core reset aborts a test, which clears the fail
       bits. A trial test with injections into eight macros and aborts in
       each session read the same 56 register values with and without the
       fault.

make signoff (closing_8)
------------------------

``make signoff SIGNOFF_CORES=12 THREADS=8`` ran on a clean clone of commit
02d1073, with ``build`` linked to a new folder, in 70 minutes. The RTL,
constraints and flow are closing_7's, and the flow rebuilt route_12: the DEF
and the routed netlist are byte for byte closing_7's, and the 21 figures
that ``--record`` writes to ``runs/signoff.csv`` came out unchanged. The
sign-off command passed every check::

   PASS  bench        16 of 16 items passed, 493 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 2800 s
   PASS  mutants      2 of 2 items passed, 3521 s
   PASS  slack        66 of 66 items passed, 1154 s
   SIGNOFF PASS tinikling_otg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants are those of mutants_8 (27 of 30, 15 of 20 in control), and
coverage reads 97.0% of lines and 96.3% of branches (96.1% in closing_7).
Every own check passed, with the same figures as closing_7 where the layout
gives them: the unit testbenches (14 passed, 600 random labeler frames),
utilization 64.9%, the SLVT share 11.3%, port-register skew 22.0 ps slow and
17.9 ps fast, equivalence of the final netlist, the four-state checks, the
scan shift through all 16 chains (1,668 to 1,669 flops), the flop census,
and every bad case, among them the three bench cases above. Register and
clock-tree power by unit adds up to 24.11 mW, as before.

The bench's note is the one open point of this run. With the whole sign-off
command beside it the twelve runs took 41 s, 1 s over the figure above which
the command warns that gate-level and mutant runs slow down. closing_7 gave
44 s for the runs before the additions, and with them bench_1 gave 39.1 s
and release_5 38.7 s. The existing runs stay as they were, so the time could
only be shortened in the new checks, which cost about 2 s.

Release run (release_5)
-----------------------

``signoff run signoff/tinikling_otg.toml --release -j 12`` then ran on
closing_8's build, in the same clone at commit 02d1073, in 48 minutes, and
passed every bar::

   PASS  bench        16 of 16 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 2876 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tinikling_otg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant draw and its verdicts are those of mutants_8, and the twelve runs
took 38.7 s together, with no note. Release 1.3 is signed off on route_12
from commit 02d1073.

Trace comparison on the new bench (lockstep_2)
----------------------------------------------

``make lockstep`` on commit cb071f0 ran the twelve runs of the new bench on
release 1.2's RTL (df44666) and on 1.3's, in 9 minutes. Every run traces
equal outside test mode, the extended review and overflow runs included::

   overflow: trace_compare: EQUAL, 216 signals, 897251 time steps, 0 skipped while otg_tb.test_mode is 1
   reset_sweep +seed=3: trace_compare: EQUAL, 216 signals, 109824 time steps, 109 skipped while otg_tb.test_mode is 1
   review: trace_compare: EQUAL, 216 signals, 618432 time steps, 0 skipped while otg_tb.test_mode is 1
   lockstep: the RTL of df44666 and rtl/ trace equal in 12 runs

Gated registers in the shift mode
---------------------------------

The kit's clock gate passes no rising edge in some timers when its enable or
test pin is held at 1, which would leave the gated registers untimed in the
flow's shift scenes (``test_mode`` at 1). A probe of route_12's repaired
database in the flow's timer found a clock on all 26,797 register clock pins
in both the ``func`` and the ``shift`` mode, and a touched-flag register
behind its gate timed in ``shift`` (hold +24.2 ps at the fast corner,
through the gate's GCLK pin). The flow therefore repairs hold on those
paths, and no change followed.

Not run or not checked
----------------------

- Equivalence between the two releases, which compares the memories at
  their pins, and a comparison of their internal registers. Only the
  testbench's signals were compared (lockstep_1 and lockstep_2).
- A test of a gate's shut condition. The plan states them, but the
  sign-off bench sees the ports only, and a gate held open changes none
  (mutant 104). The unit testbenches, which could probe a gate, are kept as
  they were in release 1.2.
- The sign-off bench's 40 s under the whole sign-off run: closing_8 took 41 s
  for the twelve runs, against 39.1 s in bench_1 and 38.7 s in release_5.
- The mutant draw with another seed. Only the default draw was run.
- DRC reads samples of the die's windows. Besides release_4's draw, two
  more (``--only drc --seed 2`` and ``--seed 3`` on closing_7's build, 20
  minutes each) passed on 131 windows each, with 257,728 and 252,650 markers
  in rules that stock blocks break too. The draws may overlap, and their
  union was not counted.
- The hold census by path (slack with and without the buffers, skew per
  class) was made on route_10 only. On route_12 the buffers were counted by
  class from the netlist.
