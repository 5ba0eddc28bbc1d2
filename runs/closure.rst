Closing build and sign-off
==========================

The closing build is route_8. It is route_6 (the RTL with the labeler's
overrun drop and cheaper row-end repointing, the state read at the
association request, ``ASSOC_TRACK_CYCLES``, ``scan_out`` gated by
``test_mode`` and the collars' fail bits reset) with the slew repair of
commit 6b827f1, laid out by the committed flow from a clean checkout of that
commit with ``build/`` linked to an empty folder. A trial build of the same
commit (r8) gave a byte-identical DEF.

Electrical: cause and fix
-------------------------

The first closing run failed electrical on 13 pins of one net at 323.8 ps of
slew against 320 ps at SS, and raising the repair stage's slew margin from
10% to 25% (route_7) did not reach it. The net is in the ``test_mode`` tree
(``test_mode`` to eleven buffers to an ``INVx1`` driving twelve loads over
80 um). Our constraints hold ``test_mode`` and ``scan_en`` constant by case
analysis in every mode, so no scene gave that tree a slew: the repair stage
read 21.6 ps at the failing pin, where the sign-off command, which judges
slews on constant nets too, read 323.8 ps. With the case analysis on the two
ports lifted, the same database reads 341.8 ps there.

The repair stage now runs the slew repair with the two ports free and sets
their case analysis again before the timing repairs, and reports electrical
limits the same way. The repair found 19 slew violations instead of 3, sized
up 12 cells and added 10 buffers; timing did not move.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Slew, worst pin at SS
     - Electrical
   * - ``closing``
     - route_6
     - 323.8 ps (``rebuffer12326/A``)
     - FAIL, 13 pins
   * - ``r7_layout``
     - route_7 (25% margin)
     - 323.8 ps
     - FAIL, 13 pins
   * - ``r8_layout``
     - r8 (test controls free)
     - under 320 ps on every pin
     - every slew and capacitance item passes

We also gave the extractor the kit's cut resistances before finding the
cause. It changed no slack or slew, so it was not kept.

make signoff (closing_2)
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - synthesis to GDS and views (8 threads)
     - 19:14
     - 12 min
     - routed setup +25.7 ps, hold +8.9 ps, 0 router violations
   * - sign-off command, ``--record``, 10 cores
     - 19:26
     - 88 min
     - SIGNOFF FAIL: 26 passed, electrical failed on its stale open-item row, mutants open
   * - own checks beside it
     - 19:26
     - 18 min
     - all pass (floorplan and scan targets, SLVT 7.2%, routed slack, views, clock report, equivalence, four-state on RTL and routed netlist, scan shift, bad cases)

The whole ``make signoff`` took 100 minutes and exited 2, because the verdict
was not SIGNOFF PASS. Electrical failed only on the open-item row for the
slew, which the fix had made stale, so the row was removed. The mutant check
ran with the testbench of commit 6b827f1 and caught 25 of 30. Its figures are
recorded in ``runs/signoff.csv``. Verdict lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  placement    4 of 4 items passed, 89 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 792 s
   PASS  crossings    13 of 13 items passed, 1064 s
   PASS  lvs          7 of 7 items passed, 1076 s
   PASS  bench        16 of 16 items passed, 1196 s
   PASS  parasitics   3 of 3 items passed, 1461 s
   FAIL  electrical   19 of 20 items passed, 1462 s
           fail pending/*: nothing fails under the pending row tinikling_otg:electrical: remove the row
   PASS  slack        66 of 66 items passed, 1476 s
   PASS  corners      14 of 14 items passed, 1477 s
   PASS  coverage     3 of 3 items passed, 1819 s
   PASS  rtl          7 of 7 items passed, 3171 s
   PASS  exceptions   3 of 3 items passed, 3929 s
   PASS  constrained  26 of 26 items passed, 3932 s
   PASS  clocks       24 of 24 items passed, 3933 s
   PASS  sdc          30 of 30 items passed, 3933 s
   PASS  power        4 of 4 items passed, 4267 s
   PASS  macros       23 of 23 items passed, 4428 s
   PASS  gatesim      24 of 24 items passed, 4512 s
   PASS  routing      6 of 6 items passed, 4744 s
   PASS  ir           2 of 2 items passed, 4796 s
   PASS  drc          3 of 3 items passed, 4826 s
   OPEN  mutants      1 of 2 items passed, 5293 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=2 bench_assoc_cycles=17665 bench_assoc_track_cycles=140
   bench_vector_latency_cycles=19000 bench_mbist_cycles=7693
   synth_cells=1.0864e+05 die_area_um2=61399 core_area_um2=59234
   cell_area_um2=19016 wire_length_um=8.3846e+05 power_mw=271.69
   period_ns=0.741 setup_slack_ns=0.030011 hold_slack_ns=0.008719
   timed_endpoints=1.6309e+05 exceptions=18 excepted_endpoints=3988
   max_delays_ns=2.241 multicycles=7 assoc_margin_cycles=511
   assoc_track_margin_cycles=2
   SIGNOFF FAIL tinikling_otg (not signed off): 26 passed; failed: electrical;
   open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

Mutants
-------

The survivors were read again pin by pin. One of them, the difference
store's output register loading in every cycle, changes no port but drives
junk onto the write data of the eight line-buffer macros while the block is
idle. The interface specification now says that an idle block holds every
macro input still (section Memories and power), the testbench marks idle
stretches from the ports and its scoreboard, and the macro models fail on
any input change inside one. A run of the mutant check alone on that
testbench caught 26 of 30 and 15 of 20 in control, and its only failure was
the open-item row for the mutants, which was then removed. The other four
survivors were followed to no port and no macro pin (three only reload a
wrapper's output register at times whose data nothing uses, and one swaps
the two run-label list halves for a whole frame).

Release run
-----------

The release bars ran on the same build in a run of their own, ``release``
(``signoff run signoff/tinikling_otg.toml --release -j 10``), on commit
cf93d5a, which holds the recorded figures, the idle macro-pin check and the
open items without the electrical and mutant rows. It took 88 minutes::

   PASS  electrical   19 of 19 items passed, 1641 s
   PASS  bench        16 of 16 items passed, 1646 s
   PASS  slack        66 of 66 items passed, 1680 s
   PASS  rtl          7 of 7 items passed, 3704 s
   PASS  power        4 of 4 items passed, 4042 s
   PASS  ir           2 of 2 items passed, 4486 s
   PASS  gatesim      24 of 24 items passed, 4798 s
   PASS  drc          3 of 3 items passed, 4824 s
   PASS  mutants      2 of 2 items passed, 5255 s
           all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
           control pass 75 % (at least 70), 15 of 20 caught
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tinikling_otg: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The other checks passed as in ``closing_2``. The gate-level runs with the
idle macro-pin check had also passed on r8 beforehand (``gs_idle``, bench and
gatesim), and so had the four-state checks, the scan shift and the unit
testbenches with the new macro models (the labeler's open case aside).

Second make signoff (closing_3)
-------------------------------

``make signoff SIGNOFF_CORES=12`` ran once more from a clean checkout of
commit 873a785, with ``build/`` linked to an empty folder, beside no other
run. The flow gave a DEF identical to route_8's. The whole target took
99 minutes and exited 0. The own checks beside it passed, the recorded
figures came out equal to ``runs/signoff.csv``, and the sign-off command
ended::

   PASS  electrical   19 of 19 items passed, 1622 s
   PASS  slack        66 of 66 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 4479 s
   PASS  gatesim      24 of 24 items passed, 4696 s
   PASS  mutants      2 of 2 items passed, 5052 s
           86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
           75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS tinikling_otg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Self-test power and IR drop
---------------------------

``power_mbist`` (``-D power_test=mbist -D power_mode=mbist --only power,ir``
on r8, whose DEF equals route_8's) read 274.4 mW, and a static drop of 1.47%
(10.3 mV) on VDD and 2.22% (15.5 mV) on VSS, against 271.7 mW, 1.44% and
2.21% in ``func``.

DRC windows
-----------

The sign-off DRC runs the deck on 131 of the die's 651 windows. Two more
draws ran on r8: ``--seed 2`` (84 minutes on 2 cores) and ``--seed 3``, each
on 131 windows, and both passed with no marker outside the rules that stock
blocks break. The draws overlap, and their union was not counted.

First closing run (route_6)
---------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - synthesis to GDS, views (8 threads)
     - 15:18
     - 20 min
     - routed setup +25.7 ps, hold +8.9 ps, 0 router violations
   * - sign-off command with ``--record --release``
     - 15:38
     - 0 min
     - refused: ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``
   * - ``make signoff`` again, default flags (``--record``, 10 cores), build up to date
     - 15:50
     - 110 min
     - SIGNOFF FAIL: 26 passed, electrical failed, mutants open (listed)
   * - own checks beside it
     - 15:50
     - about 25 min
     - all pass (floorplan and scan targets, SLVT, routed slack, views, clock report, equivalence, four-state on RTL and routed netlist, scan shift, bad cases)

The first ``make signoff`` was stopped after the sign-off command refused
the two flags together, and the second found every stage up to date, so the
flow ran once. The Makefile now says that a release run is a run of its own.

Figures of that run (``closing``), with the sign-off command's verdict lines::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 162 s
   PASS  size         2 of 2 items passed, 168 s
   PASS  placement    4 of 4 items passed, 187 s
   PASS  structure    7 of 7 items passed, 216 s
   PASS  grid         7 of 7 items passed, 319 s
   PASS  bench        16 of 16 items passed, 934 s
   PASS  equiv        6 of 6 items passed, 1100 s
   PASS  coverage     3 of 3 items passed, 1737 s
   PASS  lvs          7 of 7 items passed, 1738 s
   PASS  crossings    13 of 13 items passed, 2294 s
   FAIL  electrical   16 of 19 items passed, 2849 s
   PASS  parasitics   3 of 3 items passed, 2860 s
   PASS  slack        66 of 66 items passed, 2887 s
   PASS  corners      14 of 14 items passed, 2892 s
   PASS  rtl          7 of 7 items passed, 4376 s
   PASS  power        4 of 4 items passed, 5142 s
   PASS  exceptions   3 of 3 items passed, 5464 s
   PASS  constrained  26 of 26 items passed, 5466 s
   PASS  clocks       24 of 24 items passed, 5467 s
   PASS  sdc          30 of 30 items passed, 5467 s
   PASS  ir           2 of 2 items passed, 5808 s
   PASS  gatesim      24 of 24 items passed, 5877 s
   PASS  macros       23 of 23 items passed, 5898 s
   PASS  routing      6 of 6 items passed, 5951 s
   PASS  drc          3 of 3 items passed, 6052 s
   OPEN  mutants      1 of 2 items passed, 6553 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=2 bench_assoc_cycles=17665 bench_assoc_track_cycles=140
   bench_vector_latency_cycles=19000 bench_mbist_cycles=7693
   synth_cells=1.0864e+05 die_area_um2=61399 core_area_um2=59234
   cell_area_um2=19016 wire_length_um=8.3847e+05 power_mw=270.69
   period_ns=0.741 setup_slack_ns=0.030011 hold_slack_ns=0.008719
   timed_endpoints=1.6309e+05 exceptions=18 excepted_endpoints=3988
   max_delays_ns=2.241 multicycles=7 assoc_margin_cycles=511
   assoc_track_margin_cycles=2
   SIGNOFF FAIL tinikling_otg (not signed off): 26 passed; failed: electrical;
   open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

Electrical on route_6
~~~~~~~~~~~~~~~~~~~~~

The closing run read 13 pins of one net over the slew limit at SS in every
mode, the worst 323.8 ps against 320 ps, at the input of ``rebuffer12326``
(an ``INVx1`` driving twelve loads). The repair stage's own extraction read
that net more than 10% inside the limit, so a repair to a 10% margin changed
nothing; at 25% it buffered three nets (commit 6178ecd). The repaired
layout, route_6 with that repair stage rerun (route_7), still failed on the
same 13 pins in a run of electrical, slack, routing and LVS (``r7_layout``:
slack 66 of 66, routing and LVS pass), because the three nets buffered were
not this one. The net's driver has to be sized up by name or by a rule that
reads the sign-off extraction; it stands in the open items.

Mutants on route_6
~~~~~~~~~~~~~~~~~~

The closing run's testbench (commit fdfee49) caught 23 of 30. The testbench
then gained the null-record latency bound and memory models that scramble
their output outside the cycle after a read, and a run of the mutant check
alone on commit 66a44d9 (``mutants_final``) caught 25 of 30 (26 needed) and
15 of 20 in control logic. The five survivors are listed in the open items.

DRC windows on route_6
~~~~~~~~~~~~~~~~~~~~~~

Two more draws of the DRC windows (``--seed 2`` and ``--seed 3``) were
started on route_7 at 17:42 UTC and had not finished when the
session ended, so the windows checked remain the closing run's 131 of 651.

Test command on route_6
~~~~~~~~~~~~~~~~~~~~~~~

A fresh-clone trial of the test command on commit 1840162 passed 22 of 22
steps in 56 minutes, beside the closing run on 10 cores. The trial before it
(commit fdfee49) took 37 minutes and failed two steps, because two makes side
by side raced on a stage stamp (``mv: cannot stat
'build/synth/inputs.md5.new'``); each make now writes a temporary file of its
own.

Not run on route_6
~~~~~~~~~~~~~~~~~~

- The release bars: the sign-off command takes ``--release`` only in a run of
  its own after the recording run, and there was no time for a second whole
  run. With open items it would fail.
- A whole sign-off run on the layout after the slew repair.
