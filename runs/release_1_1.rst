Release 1.1: labeler row end and sign-off
=========================================

Release 1.1 changes the labeler's row end so that legal frames of nested
arches no longer overrun the row queue (review finding P7), and rebuilds and
signs off the block on the frozen outline with the same limits. Three
attempts at the cause were made after release 1.0's row-end repointing, each
derived in the plan (Labeler worst case) before its RTL, and measured with
the labeler's unit testbench at the contract rate.

Labeler attempts
----------------

Peak row-queue words of 66 in the unit testbench, or the width at which the
legal frame was dropped:

.. list-table::
   :header-rows: 1

   * - Case
     - 1.0
     - second attempt (5e21e84)
     - third attempt (875b3ed)
     - reads ahead (91053e4)
   * - legal arches, one read a lookup
     - dropped from 3,072
     - 59 at 4,096, dropped at 7,680
     - 17 at 7,680
     - 17 at 7,680
   * - legal arches, two reads a lookup
     - dropped from 2,304
     - 59 at 4,096, dropped at 7,680
     - 41 at 7,680
     - 18 at 7,680
   * - legal arches at 2,056 and 2,184, two reads
     - dropped
     - not run
     - 9
     - 3
   * - mirrored legal arches
     - not run
     - 62 at 4,096, dropped at 7,680
     - dropped from 4,608
     - 25 at 7,680
   * - comb inside two arches
     - not run
     - not run
     - 37 at 7,680
     - 1 at 7,680
   * - synthesized cells
     - 108,682
     - 110,844
     - 109,779
     - 110,019

The second attempt translated the closing row's list to roots after the
repointing walk, so the next row looks none up. It closed the legal arches up
to ``W = 4096`` but still overran at 7,680, in the closing row itself. A
trace of that row showed where the cycles went::

   row 1917 (closing): scan 5,719 cycles for 3,835 of input, 639 dead fronts
   row 1917 end:       walk 4,189 cycles for 523 of 639 labels, then the overrun

The bar's 638 merges take 3 cycles each (three extracts in flight), and the
walk takes 8 a label, which the queue's 4,224 cycles cannot hold at 639
labels. The third attempt runs the list pass first and resolves the chain in
list order through the label before each one, so the walk is skipped
whenever that succeeds. The review of the new plan section then raised the
mirrored arches (L2), which the third attempt did not help, because their
absorbed labels are untouched and no row end sees them dead. The reads ahead
of the scan settle that case and the comb of L3 as well. Every case of the
labeler's unit testbench passes with 122 frames, and the top-level run
``arches`` keeps its 8K frame with all 16 records matching the reference
model.

Cost: the reads ahead hold back the start of each row by about two cycles,
so the engine's cycles per row with rows back to back rose from 58 to 60 at
``W = 128`` (budget 64). No full-height case at 128 or 256 rose above 1
queue word.

Trial builds
------------

The committed flow was run on each RTL in a clone of its own (``make finish``
at 6 to 8 threads), before the sign-off run:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Flow time
     - Setup WNS
     - Hold WNS
     - Router violations
   * - trial_1
     - 875b3ed
     - 6.5 min
     - +22.0 ps
     - +6.7 ps
     - 0
   * - trial_2
     - 91053e4
     - 7.4 min
     - +12.3 ps
     - +8.7 ps
     - 0

In trial_2 the worst path ends at the labeler's stream counters
(``stream_flight``), whose request now also waits for the list pass, and the
next ones at the label-row macros' write data, which has the pass as a fourth
writer.

Mutants
-------

``signoff run --only mutants`` on commit 91053e4 (14 minutes at 6 jobs)
passed: 26 of 30 over all modules and 15 of 20 in control logic. The labeler
edits moved the draw, so five control mutants are new:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no run fails
   * - 0
     - ``list_half`` not cleared at the frame's start
     - both halves serve, since every reader and writer takes its base from
       the same flag
   * - 7, 22
     - wrapper output registers of the 32x46 and 256x128 wrappers reload
       while nothing uses them
     - as in release 1.0
   * - 25
     - the self-test controller's clock gate held open
     - not visible at the ports; the self-test unit testbenches now fail on
       it (the gate's output is checked edge by edge)
   * - 92
     - a loaded previous run loses its root flag after any merge of the
       cycle before
     - the lookup that follows reads the root's first label and gives the
       right label unless that label is two links from the root, which by
       our reading of the runs none of them builds
   * - 93
     - the track unit's single-answer case of the candidate stream
     - not analysed
   * - 97
     - the previous run marked valid while the list pass runs
     - the pass's end clears it before the scan reads it. The overflow run
       now also sends arches whose next row starts with a new object at the
       left edge, and fails when the pass leaves a valid previous run
       behind (checked once with that fault made by hand)
   * - 98
     - the list build's wait for its reads in flight
     - the same transition also waits for the feature unit to be idle
   * - 104
     - one collar takes part in every self-test session
     - the macro is tested three times with the same result; only power
       changes

make signoff (closing_4)
------------------------

``make signoff SIGNOFF_CORES=12 THREADS=8`` ran on a clean clone of commit
a91a9dd with ``build/`` linked to an empty folder. The flow gave route_9,
whose DEF is byte-identical to trial_2's, and the whole run took 54 minutes.
Its figures are recorded in ``runs/signoff.csv``. Verdict lines::

   PASS  slack        66 of 66 items passed
   PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tinikling_otg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check beside it passed, among them the equivalence of the routed
netlist with the scan outputs compared, and the bad cases, among them a
netlist with one scan output ungated. Lines from its log::

   scan chains: 16, lengths 1639 to 1640
   pass: SLVT 8.9% of 132575 cells, limit 25%
   pass slow clk: port-register skew 24.2 ps, limit 37.1 ps; memory clock offset -15.8 ps
   SCAN PASS: 16 chains, 1896 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - route_8 (closing_2)
     - route_9 (closing_4)
   * - sign-off setup slack
     - +30.0 ps
     - +18.6 ps
   * - sign-off hold slack
     - +8.7 ps
     - +8.5 ps
   * - synthesized cells
     - 108,643
     - 109,980
   * - cell area
     - 19,016.3 um2
     - 19,479.8 um2
   * - wire length
     - 838,462 um
     - 846,158 um
   * - power in ``func``
     - 271.7 mW
     - 272.9 mW

Self-test power (power_mbist_2)
-------------------------------

``signoff run ... --only power,ir -D power_test=mbist -D power_mode=mbist -j 2``
on route_9, beside the release run, took 29 minutes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Run
     - Power
     - VDD drop
     - VSS drop
   * - ``func``
     - ``closing_4``
     - 272.9 mW
     - 1.45%
     - 2.21%
   * - ``mbist``
     - ``power_mbist_2``
     - 275.6 mW
     - 1.49%
     - 2.22%

Release bars (release_2)
------------------------

``signoff run signoff/tinikling_otg.toml --release -j 12`` ran in the same
clone on the build of closing_4, with an output folder of its own, and took
54 minutes::

   PASS  mutants      2 of 2 items passed
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tinikling_otg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check left the same nine survivors as mut_1 and closing_4 (26 of
30, 15 of 20 in control).

Second review and the open case
-------------------------------

After the two sign-off runs the plan's final labeler section was reviewed
again from the requirements and the plan alone (design review, second review
of the closing rows). Two of its shapes were built in the labeler's unit
testbench at the contract rate on the signed-off RTL:

.. list-table::
   :header-rows: 1

   * - Case
     - W = 2,048
     - 4,096 or 4,608
     - 7,680
   * - arches with a blob in the chain (M1)
     - 27
     - 59 (4,096)
     - dropped
   * - comb with blobs (M3)
     - 12 at 2,304, outside the testbench
     - 29 (4,608)
     - 51

M1 is a legal frame that release 1.1 drops: the blob's root between two links
of the chain makes the pass give up, and the walk follows. The unit test
keeps it and fails with 126 frames and one error, and the case stands in
``signoff/pending``. No RTL change was made for it after the sign-off runs.
