tinikling-otg 1.0 release notes
===============================

Release 1.0 hands tinikling-otg to chip integration. It is the object-tracking
candidate generator of the 8K frame-rate converter, one flat ASAP7 block at
1.35 GHz with 39 SRAM macros, memory self-test and 16 scan chains, built with
two association lanes from the RTL frozen at commit ef63f56. The block is
routed and has all its hand-off views, but it is not signed off. The sign-off
command's whole run leaves the mutant score open, and one case of the
labeler's unit test fails. Both are described below.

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
   * - ``MANIFEST.txt``
     - size and SHA-256 of each file above

The scan instance map (``scan_chains.txt``, every flop with its chain and
position from ``scan_in`` to ``scan_out``) is written by the placement stage
and stays beside the placed database.

The documents are the interface specification, the plan, the unit interfaces,
the design review, the self-test map (the memory instance map with each
macro's fail bit), the integration notes and these notes. The runs record
holds the table of runs, the figures of the last whole sign-off run, and a
record of the lane count, the placement runs and the routed runs. The
repository also holds the RTL, the testbenches, the constraints of each mode,
the flow and the sign-off configuration with its limits and open items.

What was run
------------

The release figures so far come from run route_5 and its sign-off runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Outcome
   * - Flow through routing, repair and finish
     - route_5
     - setup WNS +23.9 ps and hold WNS +8.8 ps over the three modes at both
       corners, no router violations, 64.9% utilization
   * - Whole sign-off run
     - ``final_whole``, on route_5
     - SIGNOFF OPEN, 27 checks passed, mutant score open (23 of 30 caught,
       26 needed)
   * - Power and IR drop on the self-test run
     - ``final_power_mbist``, on route_5
     - passed, 273.3 mW, 1.46% on VDD and 2.21% on VSS
   * - Own checks: outline, threshold-voltage mix, routed slack, clock report,
       equivalence, four-state reset, scan shift
     - route_5
     - passed
   * - Test command on a fresh clone, unit testbenches included
     - commit c6ec0ca
     - 21 of 21 steps passed in 51 minutes, against the 30 minutes aimed at,
       with the labeler's case below listed as open

What was not run
----------------

``make signoff`` has not been run from a clean checkout yet. Its parts ran
one by one on the route_5 build: the flow from the same sources, the sign-off
command's whole run and the own checks.

Several checks ran with a reduced scope:

- DRC ran on 131 of the die's 651 windows, as the sign-off command draws
  them. Its 253,411 markers lie in 17 rules that stock blocks break too.
- The kit has no layout of its memories and no LVS deck. The GDS carries
  the memories as empty cells, and LVS took them as black boxes with their
  LEF pins and traced metal and vias to the cells' pins without extracting
  devices.
- The kit has no antenna rules, so no antenna check ran.
- Equivalence was proved with ``scan_en`` and ``test_mode`` held at 0, and
  ``scan_out`` was not compared. In the sign-off command's RTL check, 24 of
  80,570 compare points in the labeler's multipliers rest on 20,000 random
  cycles instead of a proof.
- The four-state reset check ran on the RTL only, because the routed
  netlist's last scan flops have no reset.
- The crossing check did not search the shift mode, and it takes the
  ``hresetn`` crossing as listed with its reason.
- The sign-off command does not prove the multicycle path of the self-test
  run flag. The self-test controller's unit testbench checks the four quiet
  cycles that it rests on.

Known limits
------------

The mutant score is 23 of 30 against the 26 needed. Six of the seven
surviving mutants were read as changing no port, and one only delays null
records, whose latency the specification leaves free.

The labeler keeps up with the input except for one pattern. At W = 7680, a
row that closes 638 nested arches followed by dense rows overruns its row
queue (a peak of 115 of its 66 words). The labeler's unit test keeps this
case, and it fails. The plan derives the bound, which such rows exceed from
about W = 4600.

The block has two lanes, the legal value nearest the planned size, and
``final_whole`` counts 108,243 cells after synthesis. In its testbench run
``workload``, association takes 17,669 cycles of the 18,176 allowed, and the
last vector leaves 19,004 cycles after the list closes, against 20,000.

Power, IR drop and every path through a memory are estimates, because the
memories have typical-only views. Power also leaves out glitches, since its
activity comes from a simulation without cell delays. The IR figures hold
only if the chip puts its first VDD bump 12.5 um from the block's south-west
corner on a 50 um pitch, as the integration notes explain.

Figures from the release run
----------------------------

These figures are filled in from the run that builds release 1.0:

- Commit and layout run: *to be filled from the release run*
- Verdict of ``make signoff``: *to be filled from the release run*
- Setup and hold WNS of the sign-off command: *to be filled from the release run*
- Power in ``func`` and ``mbist``: *to be filled from the release run*
- IR drop in ``func`` and ``mbist``, per rail: *to be filled from the release run*
