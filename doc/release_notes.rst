tinikling-otg release notes
===========================

Release 1.4
-----------

Release 1.4 mends three faults of release 1.3's RTL against the interface
specification and keeps its ports, registers, outline and limits. The
release layout is route_13, built by ``make signoff`` from a clean checkout
of commit 7e5d5d6 (run ``closing_10``), which ended SIGNOFF PASS with every
own check passing. The release bars then passed on that build (run
``release_6``, SIGNOFF PASS), so release 1.4 is signed off.

Changes since 1.3:

- ``m_axis_vec_tvalid`` is low from the moment ``rst_n`` falls, and from
  power-up while ``rst_n`` is low. In 1.3 a record waiting at the port stayed
  offered until the next ``clk`` edge, where a ready sink took it.
- A ``START`` written after ``hresetn`` alone, while the test from before it
  still runs, gets a test of its own once that one has ended. In 1.3 the
  old test's end answered it, with the old test's inject result. The
  interface specification (Resets) gives the few cycles at the old test's
  end in which ``s_axis_pix_tready`` can be high between the two tests.
- Each half of the clock crossing resets on, and qualifies its enables with,
  the other domain's reset registered once in its own domain. In 1.3 a core
  reset at the fabric's acknowledge of a self-test request could lock the
  self-test out until ``hresetn``, and the configuration and status copies
  could load part of a word at a reset.
- The reset entry of the crossing check names the synchronizer that carries
  the core reset, and an own check (``scripts/reset_cone.py``) shows that each
  of the crossing's reset synchronizers reaches one register alone.
- The workload run sends five phases, so the vector latency goal is fed at
  the requirement's load: 19,639 cycles against 20,000, where one phase gave
  19,000.
- The top-level testbench checks both faults, each with a bad case in
  ``tests/cases/``, and the crossing's unit testbench models the repaired
  controller hand-over.
- The overflow run ends with two tracks that compete for candidate 129, so
  that a claim lost above candidate 127 is caught (mutant 22 of
  ``closing_10``, which the five-phase workload no longer caught). It came
  after closing_10 (commit faf5f84), and the sign-off command's bench,
  coverage and mutant checks ran again on it (run ``tb_1``).
- The interface specification states the list hand-over as the design does
  it: a list is in use until the last record of its set has entered the
  vector port's two-record buffer. Readings that the documents left open are
  settled there and in the plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (route_12)
     - 1.4 (route_13)
   * - Setup / hold slack at sign-off
     - +15.2 / +6.0 ps
     - +12.2 / +1.6 ps
   * - Power in ``func`` (workload)
     - 241.1 mW at one phase
     - 241.9 mW at five phases
   * - Vector latency, workload
     - 19,000 cycles at one phase
     - 19,639 cycles at five phases
   * - Hold buffers
     - 4,960
     - 5,909
   * - Synthesized cells
     - 104,632
     - 104,326

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Outcome
   * - The new bench checks on release 1.3's RTL and on 1.4's
     - working copies before commit c07763a
     - both fail on 1.3 and pass on 1.4; every unit testbench passes
   * - Crossing check with the narrowed reset entry on release 1.3's RTL
     - floorplan netlist of commit 2759983
     - passes, so it cannot show the third fault; the own reset-cone check
       fails there with 113 and 57 pins reached
   * - Whole sign-off run with ``--record``, by ``make signoff``
     - ``closing_9``, commit 04b96ca
     - stopped by the machine's memory limit after 19 checks had passed,
       with a second sign-off run beside it; its flow gave route_13's
       figures
   * - Whole sign-off run with ``--record``, by ``make signoff``
     - ``closing_10``, route_13, commit 7e5d5d6
     - SIGNOFF PASS, 28 checks passed; every own check passes; mutants 26
       of 30 and 15 of 20 in control; 110 minutes
   * - Release bars, ``--release``
     - ``release_6``, on closing_10's build
     - SIGNOFF PASS, 29 checks passed, the record 23 of 23 and the goals 5 of
       5; 78 minutes
   * - Bench, coverage and mutants with the check of candidate 129
     - ``tb_1``, on closing_10's layout, commit faf5f84
     - SIGNOFF PARTIAL with the four checks passed: mutants 27 of 30 and
       15 of 20 in control, mutant 22 caught; coverage 97.0% and 96.3%

What was not run
~~~~~~~~~~~~~~~~

- The self-test's power run (``mbist`` mode) on route_13.
- The whole gate-level check of commit faf5f84's bench. Its run
  (``gatesim_1``) was stopped for time, with 95 of its 96 runs passed and
  none failed (runs record).
- ``make lockstep`` against release 1.2's RTL. The new checks differ there
  by design.
- A zero-delay simulation cannot show the third fault, and the sign-off
  crossing check does not follow a reset through a synchronizer. The own
  reset-cone check reads the netlist's structure only.
- As in 1.3: DRC reads a sample of the die's windows, the memories are
  black boxes in the GDS and LVS, and equivalence holds ``scan_en`` and
  ``test_mode`` at 0.

Known limits
~~~~~~~~~~~~

Release 1.3's known limits stand. The core half of the crossing learns of
``hresetn`` one ``clk`` edge after it falls. At the specified clocks a set
copy taken at that edge is whole, but with ``clk`` slower than about half of
``hclk``'s period it could take the fabric's reset values (plan, Clocks and
resets). Sign-off hold slack is +1.6 ps at the fast corner, against +8.1 ps
in the flow.

Release 1.3
-----------

Release 1.3 is the next hand-off of tinikling-otg. It keeps release 1.2's
function, ports, registers, outline and limits, and recovers power and area
in two places that release 1.2's reports showed: it gates the clocks of
register banks that load in few cycles, and it fixes hold at its causes
instead of padding it with buffers. Its reason for an RTL change after
freeze is release 1.2's power report, in which registers and clock trees
drew 56.0 of the 273.8 mW in ``func``. The release layout is route_12. It
was first built by ``make signoff`` from a clean checkout of commit 9324850
(run ``closing_7``), where the mutant check caught 13 of 20 control mutants
against 14. The top-level testbench then gained two checks in existing runs,
and ``make signoff`` on a clean checkout of commit 02d1073 (run
``closing_8``) rebuilt route_12 byte for byte and ended SIGNOFF PASS with
every own check passing, 15 of 20 control mutants caught. The release bars
then passed on that build (run ``release_5``, SIGNOFF PASS, 29 checks
passed), so release 1.3 is signed off.

Changes since 1.2:

- 248 clock gates, one for each enable group of 16 flops or more, all
  through the clock-gate wrapper and open in test mode: the labeler's flags
  in groups of 32 labels, its FIFOs, configurations and working words, the
  divider's 14 stages, the feature queue and stages, the front end's frame
  configuration and item, the crossing's copies, the counters, and in every
  memory wrapper the read register, the request registers and the collar's
  test registers. 20,982 of 26,758 flops sit behind a gate (4,455 in 1.2).
- The pixel port registers, the vector output, the register file and the
  label rows' request registers stay on the free clock.
- Scan chains are stitched again once the clock tree is built, so that each
  takes the flops of one leaf net together.
- Hold repair uses the kit's delay cells, and mends only endpoints that
  miss its margin: 3 ps before routing and 8 ps on the extracted routed
  layout.
- The clock tree step stops if a memory's clock comes through a clock gate.
- Own scripts count flops and clock gates by unit (an own check of ``make
  signoff``) and group register and clock-tree power by unit from the
  sign-off power run.
- The clock insertion delays in the hand-off views are about 45 ps (``clk``)
  and 77 ps (``hclk``) longer, since most branches now pass a gate.

Ports, registers, pins and outline are the same as in 1.2.

Testbench and documents since ``closing_7``, with the RTL, constraints and
flow unchanged:

- The review run ends with nested arches that close in the frame's last
  row. Their list must close at most the closing row's tail (195 cycles at
  ``W = 496``) after that of a short frame without them.
- The overflow run ends with an object whose first label is two links from
  its root, after a comb that merges just before the object's run is
  loaded.
- ``make check_cases`` runs each bench bad case in ``tests/cases/`` on a
  patched copy of the RTL, the two new ones and the labeler cache case of
  1.2.
- The plan gives each gated bank's shut condition and the list close after
  nested arches, and the interface specification says what the ports do
  in test mode once the resets are released.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (route_10)
     - 1.3 (route_12)
   * - Registers and clock trees in ``func``
     - 56.0 mW
     - 24.1 mW
   * - Power in ``func``
     - 273.8 mW
     - 241.1 mW
   * - Hold buffers
     - 11,945 (995 um2)
     - 4,960 (408 um2)
   * - Utilization of the core
     - 66.7%
     - 64.9%
   * - Synthesized cells
     - 113,779
     - 104,632

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Outcome
   * - Unit testbenches and the top-level tests, on each set of gates alone
       and on all of them together
     - working copies before commit 917093e
     - every unit testbench passes; ``review``, ``core_reset``,
       ``fabric_reset``, ``reset_min``, ``reset_sweep``, ``mbist``,
       ``workload``, ``arches`` and the others pass
   * - Hold trials on release 1.2's RTL, and three builds with the gates
     - runs record of release 1.3
     - hold buffers 11,945 to 4,960; the label rows' and pixel ports' gates
       taken out
   * - Whole sign-off run with ``--record``, by ``make signoff``
     - ``closing_7``, route_12, commit 9324850
     - SIGNOFF FAIL on the mutants alone: 27 checks passed, control mutants 13
       of 20 against 14 (27 of 30 in all); setup +15.2 ps, hold +6.0 ps;
       241.1 mW and 2.15% IR drop in ``func``; every own check passes
       (utilization 64.9%, unit testbenches with 600 random labeler
       frames); 69 minutes
   * - Power and IR drop of the self-test run
     - ``power_mbist_4``, on closing_7's build
     - 244.1 mW, 2.15% IR drop
   * - Mutant check alone, with the item in ``signoff/pending``
     - ``mutants_7``, on closing_7's build, commit 36ed90d
     - OPEN, the same 13 of 20 and 27 of 30
   * - Release bars, ``--release``
     - ``release_4``, on closing_7's build, commit 8a0f541
     - SIGNOFF FAIL on the mutants alone, which a release run allows no
       open item for: 28 checks passed, the record 23 of 23 and the goals
       5 of 5; 50 minutes
   * - The sign-off bench's twelve runs on the RTL of 1.2 and of 1.3, with
       the testbench's signals traced and compared (``make lockstep``)
     - ``lockstep_1``, commit 03c0f01
     - equal in every time step outside test mode, and in the ``arches``
       run too; in test mode the pixel port's ready differs (see the known
       limits)
   * - DRC on two more samples of windows (``--seed 2`` and ``--seed 3``)
     - on closing_7's build
     - both pass, 131 windows each
   * - Mutant check with the new bench checks
     - ``mutants_8``, commit cb071f0
     - 27 of 30 and 15 of 20 in control; the pending row then removed
   * - The new bench on the RTL of 1.2 and of 1.3 (``make lockstep``)
     - ``lockstep_2``, commit cb071f0
     - equal in all twelve runs outside test mode
   * - Whole sign-off run with ``--record``, by ``make signoff``
     - ``closing_8``, route_12 rebuilt byte for byte, commit 02d1073
     - SIGNOFF PASS, 28 checks passed; every own check passes, the three
       bench bad cases included; the bench's runs 41 s together; 70 minutes
   * - Release bars, ``--release``
     - ``release_5``, on closing_8's build, commit 02d1073
     - SIGNOFF PASS, 29 checks passed, the record 23 of 23 and the goals 5 of
       5; the bench's runs 38.7 s together; 48 minutes

What was not run
~~~~~~~~~~~~~~~~

- Equivalence between the releases: it compares the memories at their
  pins, where the gated request registers hold while a memory is disabled.
  The testbenches pass on both, the new checks included.
- A test of a gate's shut condition, which the plan states. The sign-off
  bench sees the ports, where a gate held open changes nothing.
- A comparison of both releases' internal registers. The gated pipeline
  stages, request words and collar words hold other values than in 1.2 in
  cycles in which no one reads them. Only the ports and the testbench's
  state were compared.
- Pattern generation: the gates open on ``test_mode``, so a capture does not
  observe their enable logic.
- As in 1.2: DRC reads a sample of the die's windows, the memories are
  black boxes in the GDS and LVS, equivalence holds ``scan_en`` and
  ``test_mode`` at 0, and the bound's sums leave the class of small arches
  at ``W = 128`` and 136 unproved.

Known limits
~~~~~~~~~~~~

Release 1.2's known limits stand. The memory inputs carry 2,877 of the 4,960
hold buffers, since the memories ask 50 ps of hold and are clocked only a
few ps before their flops. A hook one level higher took about a thousand of
them off on release 1.2's RTL but cost 8.6 ps of setup, and was left out.

In test mode every gate is open, and a gated register with no load enable
of its own behind the gate loads in every cycle. The stream ports are
idle while the resets are held, as in 1.2, but once the resets are released
in test mode ``s_axis_pix_tready`` can rise (two cycles after the release in
the ``reset_sweep`` run), where 1.2 kept it low. The interface specification
(Test mode) now states that only ``scan_out`` is defined then, and that the
block comes up as from power-on after both resets with ``test_mode`` at 0.

The mutant check leaves five control survivors. A collar's test gate held
open changes no value and shows only in clock power, and no check at the
ports can see it. The others are unreachable, redundant or equivalent at
the ports, as the runs record explains.

Release 1.2
-----------

Release 1.2 is the next hand-off of tinikling-otg. It changes the labeler
after RTL freeze so that its row work is bounded for every frame that keeps
to the input rules, and no legal frame that we could build or draw at random
overruns the row queue. Its reasons are the labeler's failing unit test and
review findings M1, M2 and M6. It is built on the frozen outline with the
same limits. The release layout is route_10, built by ``make signoff`` from a
clean checkout of commit a04f85f (run ``closing_5``) and rebuilt byte for
byte from a clean checkout of commit df44666 (run ``closing_6``), both ending
SIGNOFF PASS with every own check passing. The release bars then passed on
closing_6's build (run ``release_3``, SIGNOFF PASS, 29 checks passed).

Changes since 1.1:

- The plan bounds a row's cycles by the counts that the mask limits, and
  gives the condition for no overrun over any stretch of rows, worked at
  ``W = 128``, 136, 2304, 4096 and 7680.
- The labeler's row-end list pass never falls back to the walk. It keeps a
  stack of 16 resolved dead labels in nesting order and reads a parent again
  on a miss. A fresh front that no list entry names stays off the stack, and
  a lone dead front needs no walk.
- Extracts, reads ahead and lookups can be in flight together, so merges and
  reads ahead no longer wait for each other.
- A partial run after the label limit has its products in one cycle instead
  of twelve, and sets the label overflow as the labeling rules demand (1.1
  left it clear when partial runs were the only unlabelled pixels).
- The pass's last list word can wait beside the one before it for its macro
  (1.1 could overwrite it, which a random frame at ``W = 136`` showed).
- The labeler's unit test has the review cases, the bound's worst cases at
  each width, lanes of small arches that close two named dead fronts in most
  rows at ``W = 128`` and 136, and constrained-random legal frames (16 in CI,
  600 in ``make signoff``, which now runs the unit testbenches as an own
  check). It reports each case's queue peak and the most work in a row.
- The overflow run sends combs whose label is looked up again at a row's
  start, which the translation cache must get right.

Ports, registers, pins, outline and hand-off views are the same as in 1.1.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Outcome
   * - Labeler unit testbench at the contract rate
     - commit 67a013f
     - 218 frames pass with the defaults; 900 random frames over three seeds
       pass, peak 26 of 66 words
   * - Labeler unit testbench with the lanes of small arches
     - commit 978bae4
     - 220 frames pass; the lanes peak at 1 and 2 words, with at most 66 and
       69 cycles of work in a row against 64 and 68
   * - Whole sign-off run with ``--record``, by ``make signoff``
     - ``closing_5``, route_10, commit a04f85f
     - SIGNOFF PASS, 28 checks passed; setup +16.0 ps, hold +8.5 ps; 273.8
       mW and 2.21% IR drop in ``func``; mutants 26 of 30 and 14 of 20; own
       checks pass (utilization 66.7%, unit testbenches with 600 random
       labeler frames); 63 minutes
   * - Power and IR drop of the self-test run
     - ``power_mbist_3``, on route_10
     - 276.3 mW, 2.22% IR drop
   * - An earlier ``make signoff``
     - ``closing_4b``, commit fca162e
     - SIGNOFF PASS, own utilization check failed (67.6%)
   * - Whole sign-off run with ``--record``, by ``make signoff``
     - ``closing_6``, commit df44666, route_10 rebuilt byte for byte
     - SIGNOFF PASS, 28 checks passed, figures equal to closing_5's; mutants
       26 of 30 and 15 of 20 (108 now killed); own checks pass; 72 minutes
   * - Release bars, ``--release``
     - ``release_3``, on closing_6's build
     - SIGNOFF PASS, 29 checks passed, every figure within the record; 58
       minutes

What was not run
~~~~~~~~~~~~~~~~

- DRC reads a sample of the die's windows, and no further draws were run on
  route_10.
- The kit has no layout of its memories and no antenna rules. The GDS holds
  the memories as empty cells, and LVS takes them as black boxes with their
  LEF pins.
- Equivalence is proved with ``scan_en`` and ``test_mode`` held at 0.
- The sign-off command's mutant check cannot see the self-test clock gate,
  which only the self-test unit testbenches check.
- The bound's sums leave one class unproved: rows at ``W = 128`` and 136
  that close small arches into dead fronts that the list names, one a row,
  or two, which start the row-end pass. The densest such cases built (nine
  lanes of arches at 136) take at most 69 cycles of work in a row against 68
  and peak at 2 words.

Known limits
~~~~~~~~~~~~

The bound is a sum over counts that the RTL's coefficients make, checked
against every case built and about 1,500 random frames on the release RTL. It is not a formal proof,
and its argument that a dead label's parent comes earlier in the row's list
rests on the planarity of the mask. Where that argument failed, the pass
would still end correctly by reading links until a root, only more slowly. A
frame that overruns, for any reason, is dropped with a null record, counted
and flagged as in 1.0.

The mutant check's survivors are listed with their reasons in the runs
record.

Power, IR drop and every path through a memory are estimates, because the
memories have typical-only views. The sign-off command adds the
specification's per-macro power to the memories' Liberty power.

Release 1.1
-----------

Release 1.1 is the next hand-off of tinikling-otg, the object-tracking
candidate generator of the 8K frame-rate converter. It changes the labeler's
row end after RTL freeze so that legal frames of nested arches no longer
overrun the row queue and get dropped (review finding P7), on the frozen
outline and with the same limits. The release layout is route_9, built by
``make signoff`` from a clean checkout of commit a91a9dd (run ``closing_4``,
SIGNOFF PASS). The release bars passed on that build (run ``release_2``,
SIGNOFF PASS), so the block is signed off by the sign-off command. One own
unit test was opened again after those runs, a labeler case described under
known limits.

Changes since 1.0:

- A row that absorbed many labels of its own list has the list translated
  to roots at its end, and a chain of absorbed labels is resolved there in
  list order without the repointing walk.
- The labels of the row above pass a queue of 8 ahead of the scan, and one
  that is not a root is read at once and replaced by its link.
- The interface specification states when the self-test controller's clock
  runs, and the self-test unit testbenches check it at the gate's output.
- Equivalence compares the ``scan_out`` ports, which ``test_mode`` gates.
- The testbench has the run ``arches`` (a legal 8K frame of nested arches,
  in the test command), and the overflow run sends arches whose translated
  row is followed by a new object at the left edge.

The ports, registers, pins, outline and hand-off views are the same as in
1.0. The labeler starts each row about two cycles later, which shows only
when rows come back to back, faster than the input rules allow.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Outcome
   * - Labeler unit testbench at the contract rate
     - commit 5c09835
     - 122 frames pass; legal arches peak at 17 and 18 of 66 words at
       ``W = 7680``, mirrored arches at 25. The M1 case added afterwards
       fails at 7,680
   * - Flow from a clean checkout, by ``make signoff``
     - route_9, commit a91a9dd
     - setup WNS +12.3 ps and hold WNS +8.7 ps over three modes at both
       corners, no router violations, 65.8% utilization; DEF identical to the
       trial build trial_2
   * - Whole sign-off run with ``--record``
     - ``closing_4``, on route_9
     - SIGNOFF PASS, 28 checks passed; slack +18.6 ps and +8.5 ps; 272.9 mW
       and IR drop 1.45% VDD, 2.21% VSS in ``func``; 54 minutes
   * - Own checks beside it
     - route_9
     - passed: outline and scan targets, threshold-voltage mix, routed slack,
       views against the layout, clock report, equivalence, four-state reset
       on the RTL and the routed netlist, scan shift, bad cases
   * - Release bars, ``--release``
     - ``release_2``, on route_9
     - SIGNOFF PASS, 29 checks passed, five not applicable; mutants 26 of 30
       and 15 of 20 in control; every figure within the record (23 of 23);
       54 minutes
   * - Power and IR drop of the self-test run
     - ``power_mbist_2``, on route_9
     - 275.6 mW, 1.49% VDD, 2.22% VSS, in 29 minutes at 2 jobs
   * - Mutants alone, before the sign-off runs
     - ``mut_1``, commit 91053e4
     - 26 of 30 and 15 of 20 in control, the same survivors

What was not run
~~~~~~~~~~~~~~~~

- DRC reads a sample of the die's windows, and no further draws were run on
  route_9.
- The kit has no layout of its memories and no antenna rules. The GDS holds
  the memories as empty cells, and LVS takes them as black boxes with their
  LEF pins.
- Equivalence is proved with ``scan_en`` and ``test_mode`` held at 0.
- The sign-off command's mutant check cannot see the self-test clock gate,
  which only the self-test unit testbenches check.
- The idle macro-pin check runs only in the top-level testbench.
- The test command was not run in CI before these notes. A trial on a fresh
  clone of commit cb3c443 passed all 23 steps in 22 minutes.

Known limits
~~~~~~~~~~~~

The labeler's costliest legal frames are those we could construct and
measure: nested arches with one and two reads a lookup, their mirror image,
combs and dense rows, at widths from 136 to 7,680. The plan's sums bound the
closing rows of these shapes, not every legal frame. A second review of the
labeler's plan, after the sign-off runs, found one that overruns: nested
arches with a 2x2 blob just before the innermost left leg make the row-end
pass give up, and the walk that follows drops the frame at ``W = 7680``
(review finding M1, with 4,096 at 59 of 66 words). It also raised two shapes
that were not built, stripes at ``W = 128`` that make and kill labels in
every row and a diagonal mesh (M2, M6). A frame that overruns is dropped with
a null record, counted and flagged, as in 1.0, and the next frame is
labelled whole. The labeler's unit test keeps the M1 case and fails.

The mutant check's survivors are listed with their reasons in the runs
record. None changes a port in the runs, and the self-test clock gate held
open is caught by the unit testbenches.

Power, IR drop and every path through a memory are estimates, because the
memories have typical-only views. The sign-off command adds the
specification's per-macro power to the memories' Liberty power.

Release 1.0
-----------

Release 1.0 hands tinikling-otg to chip integration. It is the object-tracking
candidate generator of the 8K frame-rate converter, one flat ASAP7 block at
1.35 GHz with 39 SRAM macros, memory self-test and 16 scan chains, built with
two association lanes. The release layout is route_8, built by ``make
signoff`` from a clean checkout of commit 6b827f1. The release bars
passed on that build (run ``release``, SIGNOFF PASS), so the block is signed
off by the sign-off command. One own unit test stays open, a labeler case
described under known limits.

Contents
~~~~~~~~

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
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Outcome
   * - Flow from a clean checkout, by ``make signoff``
     - route_8, commit 6b827f1
     - setup WNS +25.7 ps and hold WNS +8.9 ps over three modes at both
       corners, no router violations, 65.0% utilization; DEF identical to a
       trial build of the same commit
   * - Whole sign-off run with ``--record``
     - ``closing_2``, on route_8
     - SIGNOFF FAIL, 26 checks passed; electrical failed only on its stale
       open-item row, mutants open (25 of 30 with that commit's testbench);
       271.7 mW and IR drop 1.44% VDD, 2.21% VSS in ``func``
   * - Own checks beside it
     - route_8
     - passed: outline and scan targets, threshold-voltage mix, routed slack,
       views against the layout, clock report, equivalence, four-state reset
       on the RTL and the routed netlist, scan shift, bad cases
   * - Release bars, ``--release``
     - ``release``, on route_8, commit cf93d5a
     - SIGNOFF PASS, 29 checks passed, five not applicable; mutants 26 of 30
       and 15 of 20 in control; every figure within 2% of the record
   * - ``make signoff`` again from a clean checkout
     - ``closing_3``, commit 873a785
     - the same DEF; SIGNOFF PASS, 28 checks passed, own checks pass, in 99
       minutes
   * - Power and IR drop of the self-test run
     - ``power_mbist``, on route_8
     - 274.4 mW, 1.47% VDD, 2.22% VSS
   * - DRC with two more window draws (``--seed 2`` and ``--seed 3``)
     - on route_8
     - pass, 131 windows each
   * - Test command in CI on a clean checkout
     - commit e8af187
     - passed in 29 minutes

What was not run
~~~~~~~~~~~~~~~~

- DRC reads a sample of the die's windows (131 of 651 in each of three
  draws, which overlap).
- The kit has no layout of its memories and no antenna rules. The GDS holds
  the memories as empty cells, and LVS takes them as black boxes with their
  LEF pins.
- Equivalence is proved with ``scan_en`` and ``test_mode`` held at 0.
- The crossing check does not search the shift mode, and it takes the
  ``hresetn`` crossing as listed with its reason.
- The sign-off command does not prove the multicycle path of the self-test
  run flag. The self-test controller's unit testbench checks the quiet
  cycles that it rests on.
- The idle macro-pin check runs only in the top-level testbench, and so in
  the gate-level runs, not in the unit testbenches.

Known limits
~~~~~~~~~~~~

The mutant check catches 26 of 30 (26 needed) with the idle macro-pin check.
The four survivors change no port and no macro pin. Two memory wrappers
reload their output register, or take one word after each write, at times
whose data nothing uses, the self-test clock gate is held open (clock power
only), and the labeler's list half is not reset at a frame start, which swaps
the two list halves for the whole frame.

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
