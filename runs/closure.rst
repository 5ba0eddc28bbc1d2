Closing build and sign-off
==========================

The closing build is route_6: the RTL with the labeler's overrun drop and
cheaper row-end repointing, the state read at the association request, the
``ASSOC_TRACK_CYCLES`` register, ``scan_out`` gated by ``test_mode`` and the
collars' fail bits reset, laid out by the committed flow from a clean
checkout of commit fdfee49 with ``build/`` linked to an empty folder.

Before it, two trial builds of the same RTL changes went through the whole
flow: one before the labeler's repointing change (commit 57fd082, routed
setup +13.7 ps, hold +7.5 ps, 0 router violations) and one of the scan and
collar changes alone (setup +9.2 ps, hold +8.7 ps). They showed the flow
closing with the new logic, and the own checks on the first found the
floorplan check's chain trace stopping at the new ``scan_out`` gate, which
was fixed before the closing build.

make signoff
------------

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

Figures of the closing run, with the sign-off command's verdict lines::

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

Electrical
----------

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

Mutants
-------

The closing run's testbench (commit fdfee49) caught 23 of 30. The testbench
then gained the null-record latency bound and memory models that scramble
their output outside the cycle after a read, and a run of the mutant check
alone on commit 66a44d9 (``mutants_final``) caught 25 of 30 (26 needed) and
15 of 20 in control logic. The five survivors are listed in the open items.

DRC windows
-----------

Two more draws of the DRC windows (``--seed 2`` and ``--seed 3``) were
started on route_7 at 17:42 UTC and had not finished when the
session ended, so the windows checked remain the closing run's 131 of 651.

Test command
------------

A fresh-clone trial of the test command on commit 1840162 passed 22 of 22
steps in 56 minutes, beside the closing run on 10 cores. The trial before it
(commit fdfee49) took 37 minutes and failed two steps, because two makes side
by side raced on a stage stamp (``mv: cannot stat
'build/synth/inputs.md5.new'``); each make now writes a temporary file of its
own.

Not run
-------

- The release bars: the sign-off command takes ``--release`` only in a run of
  its own after the recording run, and there was no time for a second whole
  run. With open items it would fail.
- A whole sign-off run on the layout after the slew repair.
