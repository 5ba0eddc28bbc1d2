Release 1.2: the labeler's row bound and sign-off
=================================================

Release 1.2 replaces the labeler's list of costed shapes with one bound on a
row's cycles that holds for every frame that keeps to the input rules (plan,
labeler worst case), changes the labeler until the bound and its tests hold,
and rebuilds and signs off the block on the frozen outline with the same
limits. The bound was written before the RTL (commit 9ce0b39), reviewed from
the requirements and the plan alone (design review, N1 to N9), and revised
with the review's findings (9e34516) before the RTL was committed (75ecdf4).

Labeler, fourth attempt
-----------------------

Peak row-queue words of 66 in the labeler's unit testbench at the contract
rate, or where the legal frame was dropped. The 1.1 column is the release
1.1 RTL with the new cases.

.. list-table::
   :header-rows: 1

   * - Case
     - W
     - 1.1
     - 1.2
   * - arches with a blob in the chain (M1)
     - 7,680
     - dropped
     - 17
   * - arches with blobs at a few depths
     - 7,680
     - dropped
     - 19
   * - an outer nest around two and four groups of nests
     - 7,680
     - dropped, dropped
     - 16, 17
   * - widening stripes, two unnamed fronts a row (M2)
     - 128
     - 15
     - 1
   * - comb of one dead label with blobs (M3)
     - 7,680
     - 51
     - 1
   * - diagonal meshes (M6)
     - 128, 136
     - 1, 2
     - 1, 2
   * - partial runs every third row after the label limit
     - 128
     - dropped
     - 1
   * - one row of partial runs after the label limit
     - 7,680
     - dropped
     - 1
   * - stripes moving two columns left every two rows (N4)
     - 2,304, 7,680
     - dropped, dropped
     - 3, 18
   * - random frame, seed 7988
     - 136
     - wrong list
     - passes
   * - constrained-random frames, 900 over three seeds
     - 128 to 7,680
     - not run
     - peak 29, none dropped

The labeler unit testbench now runs 218 frames with its defaults, in about 7
minutes, and every one passes. Release 1.1's RTL fails it in three ways: the
legal drops above, a label overflow left clear where only partial runs found
no label, and a list pass word overwritten in a random frame at ``W = 136``.

The change went in three steps, each built through the committed flow in a
clone (the first two from working copies, the third as committed):

.. list-table::
   :header-rows: 1

   * - Build
     - Labeler change
     - Synthesized cells
     - Setup WNS
     - Hold WNS
   * - route_9 (1.1)
     - reads ahead of the scan
     - 110,019
     - +12.3 ps
     - +8.7 ps
   * - trial_3
     - pass without the walk (a memo of 8, chase on a miss), unnamed fronts
       off the stack
     - 113,720
     - +20.1 ps
     - +8.8 ps
   * - trial_4
     - stack of 16, lone dead front without the walk, answer queue, partial
       products in one cycle
     - 114,913
     - +11.0 ps
     - +8.8 ps
   * - trial_5
     - every eighth dropped entry written back, label overflow on partial
       runs, second list word
     - 116,109
     - +12.7 ps
     - +6.3 ps

Setup slack stayed above +5 ps at every step, so no path was changed in the
RTL for timing. The block is 5% over the 110,000 synthesized cells of release
1.1, and the sign-off run below fitted in the machine's memory.

Review of the bound
-------------------

The reviewer costed nine findings. Two (N1, N2) assumed that the older label
survives a merge, which the plan did not yet rule out; the cases built for
them close (1 and 32 words at 7,680). N3 (merges waiting for reads ahead)
and N4 (labels opened at a run's start, and partial runs after the label
limit at 12 cycles each) were real, and both moving stripes and the comb
with blobs had to change the RTL. N7 came out of the cases rather than the
sums: an outer nest around groups of deep nests chased the whole outer chain
once per group, 55 words at 7,680 before every eighth dropped stack entry was
written back. N5 stays open in the sums only. The design review has each
finding with its case.

Mutants
-------

``signoff run --only mutants`` on trial_5's build (14 minutes at 6 jobs) and
the whole run closing_5 both passed with 26 of 30 and 14 of 20 in control,
the control share at its bar, with the survivors below. With the strengthened
overflow run, closing_6 and release_3 kill 108 and pass with 26 of 30 and 15
of 20, the other nine surviving:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no run fails
   * - 0, 7, 22, 25, 92, 97, 98
     - as in release 1.1
     - as in release 1.1
   * - 93
     - the track unit's answer queue puts a new answer in its second slot
       when the waiting one is taken in the same cycle
     - the association answers 12 or more cycles after a request, and the
       track unit takes the waiting answer 6 cycles after it, so every answer
       finds the queue empty and the second slot is never written; with the
       fault made by hand all twelve runs give the same records, and the
       track unit testbench, whose stand-in answers after 6 cycles, fails on
       it (tests/cases/unit_track_answer_slot.patch)
   * - 105
     - one collar takes part in every self-test session (104 in 1.1)
     - as in release 1.1
   * - 108
     - the labeler's cache of absorbed labels takes an entry in nearly every
       cycle
     - at a row's start a stale entry can file the last group against the
       first label above; the overflow run now sends combs under bars beside
       blocks and fails on this fault (tests/cases/bench_cache_insert_always.patch),
       added after closing_5, so closing_5 still counts it as a survivor;
       closing_6 and release_3 kill it

make signoff (closing_5)
------------------------

``make signoff SIGNOFF_CORES=12 THREADS=8`` first ran on a clean clone of
commit fca162e (run closing_4b). The sign-off command passed, but the own
utilization check failed at 67.6% of the core against 66% within 1.5 points:
the labeler had grown by 683 um2 of synthesized area. The pass's own
multiplexer of root flags was the largest part (about 300 um2), so it now
reads them through the scan's check-stage port a cycle later (67a013f).

The second run, on a clean clone of commit a04f85f, gave route_10 and passed
in 63 minutes, with every own check passing (the unit testbenches with 600
random labeler frames included, 14 passed). Its figures are recorded in
``runs/signoff.csv``. Lines from it::

   PASS  slack        66 of 66 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS tinikling_otg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   utilization 66.7% of the core (39504 um2), target 66%
   unit tests: 14 passed, 0 open, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - route_9 (1.1)
     - route_10
   * - synthesized cells
     - 109,980
     - 113,779
   * - setup WNS at the flow and at sign-off
     - +12.3, +18.6 ps
     - +11.6, +16.0 ps
   * - hold WNS at the flow and at sign-off
     - +8.7, +8.5 ps
     - +8.8, +8.5 ps
   * - utilization
     - 65.8%
     - 66.7%
   * - power in ``func``, at TT
     - 272.9 mW
     - 273.8 mW
   * - IR drop, worst rail, ``func`` and ``mbist``
     - 2.21%, 2.22%
     - 2.21%, 2.22%

The self-test power run (``power_mbist_3``, ``--only power,ir`` with the
self-test workload, 22 minutes at 2 jobs) gave 276.3 mW and 2.22% of drop.

make signoff (closing_6)
------------------------

The release bars were not run on closing_5's build. After it, the overflow
run was strengthened (mutant 108), the labeler's unit test gained the lanes
of small arches (N5), and the integration notes took route_10's figures, so
``make signoff SIGNOFF_CORES=12 THREADS=8`` ran again on a clean clone of
commit df44666 (run closing_6). It rebuilt route_10 exactly: the DEF and the
routed netlist are byte for byte those of closing_5 (route_11 in the runs
table). It passed in 72 minutes with every own check passing (the unit
testbenches with 600 random labeler frames included, 14 passed), and its
recorded figures equal closing_5's in ``runs/signoff.csv``::

   PASS  slack        66 of 66 items passed, 1203 s
   PASS  mutants      2 of 2 items passed, 2844 s
   PASS  rtl          7 of 7 items passed, 3545 s
   SIGNOFF PASS tinikling_otg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   utilization 66.7% of the core (39504 um2), target 66%
   unit tests: 14 passed, 0 open, 0 failed

Release run (release_3)
-----------------------

``signoff run signoff/tinikling_otg.toml --release -j 12`` then ran in the
same clone on closing_6's build, with an output folder of its own, and took
58 minutes::

   PASS  mutants      2 of 2 items passed, 2947 s
   PASS  rtl          7 of 7 items passed, 3473 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tinikling_otg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal closing_6's: setup +16.0 ps and hold +8.5 ps, 273.8 mW and
2.21% of drop in ``func``, mutants 26 of 30 and 15 of 20 in control. Release
1.2 is released by the sign-off command.

Not run or not checked
----------------------

- The self-test power run was not repeated on closing_6's build, whose layout
  is route_10's; its figures are power_mbist_3's.
- The bound's sums leave one class unproved (N5, widened after closing_5 to
  two named dead fronts a row, with lanes of small arches at 128 and 136 as
  cases), which closes in the testbench.
- DRC reads the sign-off command's own sample of windows, and no further
  draws were run.
- The probe builds that counted misses, chases and stack use during the
  design (a copy of the RTL with counters) are not kept in the project.
