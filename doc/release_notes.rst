tinikling-otg 1.0 release notes
===============================

Release 1.0 hands tinikling-otg to chip integration. It is the object-tracking
candidate generator of the 8K frame-rate converter, one flat ASAP7 block at
1.35 GHz with 39 SRAM macros, memory self-test and 16 scan chains, built with
two association lanes. The release layout is route_6, built by ``make
signoff`` from a clean checkout of commit fdfee49, with the slew repair of
commit 6178ecd rerun on it (route_7). The block is routed and has all its
hand-off views, but it is not signed off: the closing sign-off run ended
SIGNOFF FAIL with the mutant score open and 13 pins over the slew limit, and
one labeler case fails its unit test. All three are described below.

Contents
--------

``make views`` writes the hand-off views into ``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tinikling_otg.gds``
     - layout, with the kit's cell layouts merged and the memories as empty cells
   * - ``tinikling_otg.lef``
     - abstract, blocked on every layer over the whole die, supply pins on M8 and M9
   * - ``tinikling_otg_slow.lib``, ``tinikling_otg_fast.lib``
     - timing models at SS 0.63 V 100 C and FF 0.77 V 0 C, each written in a run of its own
   * - ``tinikling_otg.v``
     - routed netlist, with the scan chains and clock trees
   * - ``tinikling_otg.spef``
     - parasitics, one file for both corners, since the kit has one set of extraction rules
   * - ``tinikling_otg.def``
     - routed layout
   * - ``tinikling_otg_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - constraints of each mode, with every name expanded
   * - ``tinikling_otg_scan.csv``
     - scan map: chain, position and flop, traced in the routed netlist
   * - ``tinikling_otg_mbist.csv``
     - self-test map: macro index, instance, collar, session and fail bit
   * - ``MANIFEST.txt``
     - size and SHA-256 of each file above

The documents are the interface specification, the plan, the unit interfaces,
the design review, the self-test map (the memory instance map with each
macro's fail bit), the integration notes and these notes. The runs record
holds the table of runs, the figures of the last whole sign-off run, and a
record of the lane count, the placement runs and the routed runs. The
repository also holds the RTL, the testbenches, the constraints of each mode,
the flow and the sign-off configuration with its limits and open items.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Outcome
   * - Flow from a clean checkout, by ``make signoff``
     - route_6, commit fdfee49
     - setup WNS +25.7 ps and hold WNS +8.9 ps over three modes at both
       corners, no router violations, 65.0% utilization
   * - Whole sign-off run with ``--record``
     - ``closing``, on route_6
     - SIGNOFF FAIL, 26 checks passed, electrical failed (13 pins up to
       323.8 ps against 320 ps), mutants open (23 of 30); 270.7 mW and IR
       drop 1.44% VDD, 2.20% VSS in ``func``
   * - Own checks beside it
     - route_6
     - passed: outline and scan targets, threshold-voltage mix, routed slack,
       views against the layout, clock report, equivalence, four-state reset
       on the RTL and the routed netlist, scan shift, bad cases
   * - Mutant check on the final testbench
     - ``mutants_final``, commit 66a44d9
     - 25 of 30 caught (26 needed), 15 of 20 in control
   * - Slew repair rerun on the routed database, then electrical, slack,
       routing and LVS, and DRC with two more window draws
     - route_7, commit 6178ecd
     - electrical still fails on the same 13 pins; slack 66 of 66, routing
       and LVS pass; the two DRC draws did not finish
   * - Test command on a fresh clone
     - commit 1840162
     - 22 of 22 steps in 56 minutes beside a whole sign-off run

What was not run
----------------

- The release bars (``signoff run --release``). The sign-off command takes
  them only in a run of its own after the recording run, and there was no
  time for a second whole run. With open items it would fail.
- A whole sign-off run on route_7, and power and IR drop of the self-test
  run on route_6 or route_7 (1.46% on VDD and 2.21% on VSS on route_5).
- DRC reads a sample of the die's windows (131 of 651 in each draw).
- The kit has no layout of its memories and no antenna rules. The GDS holds
  the memories as empty cells, and LVS takes them as black boxes with their
  LEF pins.
- Equivalence is proved with ``scan_en`` and ``test_mode`` held at 0.
- The crossing check does not search the shift mode, and it takes the
  ``hresetn`` crossing as listed with its reason.
- The sign-off command does not prove the multicycle path of the self-test
  run flag. The self-test controller's unit testbench checks the quiet
  cycles that it rests on.

Known limits
------------

The mutant score is 25 of 30 against the 26 needed. The five survivors change
no port: three memory wrappers load their output register in cycles that are
not reads, the self-test clock gate is held open, and the labeler's list half
is not reset at a frame start.

The labeler drops legal frames from W = 2304 whose one reduced row closes
about W/12 nested arches and whose next row looks every absorbed label up
again (review finding P7). Such a frame is dropped with a null record,
counted in ``FRAMES_DROPPED`` and flagged by ``LABELER_OVERRUN``, and the
next frame is labelled whole. The labeler's unit test keeps the case and
fails.

In the testbench's ``workload`` run, association takes 17,665 cycles of the
18,176 allowed, a track takes at most 140 of 142 cycles from its state read to
its claim, and the last vector leaves 19,000 cycles after the list closes,
against 20,000.

Power, IR drop and every path through a memory are estimates, because the
memories have typical-only views. The sign-off command adds the
specification's per-macro power to the memories' Liberty power. The IR
figures hold only if the chip puts its first VDD bump 12.5 um from the
block's south-west corner on a 50 um pitch, as the integration notes explain.
