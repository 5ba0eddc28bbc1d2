Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second set of cases was raised later from
the same documents. Each row gives the failing case found, how serious it is,
what changed, and the testbench run or flow run that covers it. Run names are
the testbench's ``+test=`` values (see the testbench section of the plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The opening lags the input by lines, so with frames back to back the
       labeler's end-of-frame work (1,024 labels, 256 divisions, 256 writes)
       got no cycles at all.
     - high
     - Frame height from a register, flush at the last line, and a required
       input gap ``G = 2W + 16384`` cycles. A start of frame inside it is
       dropped and counted. Resolution has its own proven budget.
     - ``workload`` (frames at exactly G), ``input_rules``
   * - R2
     - A register write during frame F reached F's later stages, so one
       frame ran with two sets.
     - medium
     - The set is copied only on a commit, and each frame carries the set it
       started with from stage to stage.
     - ``config``
   * - R3
     - A reset synchronizer on ``hresetn`` lost the first AHB transfer after
       its release.
     - high
     - The fabric side uses ``hresetn`` directly, since AMBA releases it in
       step with ``hclk``.
     - ``fabric_reset``
   * - R4
     - A reset of one domain alone fired phantom events through the toggle
       crossings, and ``rst_n`` during a self-test left it busy for good.
     - high
     - Each reset is synchronized into the other domain, every crossing is
       held in reset while either side is, and a core reset ends a self-test
       as aborted.
     - ``core_reset``, ``fabric_reset``, ``reset_min``, ``reset_sweep``
   * - R5
     - Sets were framed by ``tlast`` alone, so an empty or dropped frame
       shifted every later set by one frame.
     - high
     - ``m_axis_vec_tuser`` on each set's first record, and a null record for
       every frame that yields no vectors.
     - ``workload``, ``backpressure``, ``review``
   * - R6
     - The self-test run flag was held by case analysis in every mode, so its
       fan-out to the collars was never timed.
     - medium
     - A select register in each collar, loaded from the run flag, with a
       fixed wait around each change. The path is a multicycle path with that
       reason and an assertion.
     - ``mbist``, and the assertion on the run flag in the self-test unit testbench
   * - R7
     - With one source point per bump the difference-line macros alone drop
       3.7%.
     - high
     - Each bump feeds the M9 straps under its whole pad. M8 and M9 straps
       are 2 um wide at a 6 um pitch over the whole core, the memories get M5
       straps at 1.08 um, and the two lanes' banks stand one bump pitch apart.
     - IR drop in the sign-off runs of route_5 (``final_whole`` in
       ``func``, ``final_power_mbist`` in ``mbist``)
   * - R8
     - The north band did not fit with 14 um channels.
     - medium
     - The track-state pair moves below the band on the east edge.
     - floorplan check (``make check_floorplan``)
   * - R9
     - The stage budget ignored the scan flop and the derate on the clock
       path, 40 ps too kind.
     - medium
     - 580 ps per stage, and the lane cost takes five stages.
     - placement runs in the runs table
   * - R10
     - The cell ceiling of 170,000 passes a netlist too large for sign-off on
       this machine.
     - medium
     - No change to the limit. ``LANES`` is set from the first synthesis, and
       a count above about 110,000 moves it down.
     - cell count by unit in the lane-count record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Tracks were not moved on over a dropped frame, so the next prediction
       was one frame short and the velocity update was wrong.
     - high
     - Every started frame has a sequence number, and a pass predicts and
       updates with the interval ``k`` since the previous pass.
     - ``review``, ``backpressure``
   * - S2
     - A frame dropped at the input, or aborted by a self-test, sent no
       record, so the converter's frame count slipped.
     - high
     - Every started frame sends exactly one set, a null record when it
       yields no vectors, in frame order, and the order survives a self-test.
     - ``review``, ``backpressure``, ``input_rules``
   * - S3
     - The set was copied at each start of frame, too late for that frame, and
       could be taken half written.
     - medium
     - Copies are made on a commit and once after each reset, and after a
       core reset ``s_axis_pix_tready`` rises only once that copy is complete.
       Writes to the set wait while a copy is in flight.
     - ``config``, ``reset_sweep``
   * - S4
     - A self-test start written while the core was in reset was lost.
     - medium
     - The request is held as busy until the core takes it. ``done`` is
       cleared at each start.
     - ``review``
   * - S5
     - The full-range features need 149 bits, not 128, and the sums wrapped
       for large objects.
     - medium
     - Area 15 bits, sums 27 bits each, box 48, link 10, and an overflow bit
       that rejects the component.
     - area overflow frame of the labeler's unit testbench

Found while writing the specification
-------------------------------------

P7 to P9 were found later, when the labeler's row budget was reviewed again
after the change in P3.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Which candidates the label limit loses depended on how the labeler
       gave labels, so the reference model and the RTL could differ.
     - medium
     - The provisional-label rule is specified exactly, pixel by pixel.
     - ``overflow``
   * - P2
     - A line of the wrong length, or a start of frame inside a frame, had no
       defined outcome.
     - medium
     - Such a frame is cut and dropped, and the guard then runs for the
       longest line.
     - ``input_rules``
   * - P3
     - A labeler that resolves each pixel in sequence takes about 10 cycles
       a foreground pixel, so a reduced row of ``W/2`` pixels overruns its
       ``W/2``-cycle slot many times over.
     - high
     - Lines start at 128 pixels, and the scan engine works on runs, one run
       end or overlap a cycle. The row-end repointing keeps the last label it
       wrote and its root, so a chain of absorbed labels costs one read a
       label, and the row that closes 638 nested arches at ``W = 7680``,
       followed by dense rows, now peaks at 55 of the 66 queue words (115
       before), in shapes that the front end cannot send (P8). An overrun
       drops the frame with a null record and ``LABELER_OVERRUN``. A legal
       frame whose next row looks up every absorbed label still overruns
       from ``W = 2304`` (P7).
     - labeler unit testbench (the arches cases, the closing-row cases and
       an overrun at twice the contract rate)
   * - P4
     - A pass with a single live track takes ``256/LANES + 16`` cycles for
       that track, because its state read cannot overlap an earlier search.
       A later track is read ahead during the search before it, so at two
       lanes it waits up to 275 cycles from its read to its claim.
     - medium
     - The request to association is the track's state read. The stream
       starts two cycles later and the lanes take the prediction in the fifth
       cycle, so every track takes ``256/LANES + 11 + log2 LANES`` cycles from
       read to claim (140 at two lanes), alone or among 128.
     - track unit testbench (one and 128 live tracks with the association at
       2, 4 and 8 lanes), ``workload`` (``FIGURE assoc_cycles``)
   * - P5
     - The front end took first lines from 16 pixels, while the specification
       cuts a frame whose first line is under 128, the shortest line for which
       the labeler's row budget holds. The testbench sent 64-pixel frames.
     - medium
     - The front end and the model cut lines under 128 pixels, and every
       testbench frame that should be taken is at least 128 pixels wide.
     - ``input_rules`` (a 120-pixel first line is cut and counted)
   * - P6
     - ``MBIST_CYCLES`` was a 32-bit register in the register table, but the
       controller counts in 16 bits and saturates, so a self-test that waits
       long for a set in progress read 65,535.
     - low
     - The register table gives the field as bits 15:0, saturating at 65,535,
       which is four times the self-test slot.
     - ``mbist`` (a self-test held behind a stalled vector port)
   * - P7
     - The plan's open case, measured in legal masks. About ``W/12`` nested
       arches built from 2x2 blocks are closed by a bar over two rows while
       their left legs go on, so the second closing row looks up every label
       absorbed in the first. At the contract rate the row queue fills and the
       frame is dropped at ``W = 2304`` when each lookup needs two reads (the
       outer arch is absorbed into a column at the left edge first) and at
       ``W = 3072``, 4096 and 7680 with one read. At ``W = 2048`` the queue
       peaks at 63 of 66 words with two reads and 49 with one, and at 2,304
       at 56 with one. A run at 2,560
       and 2,816 outside the testbench puts the onset with one read between
       them (64 words, then a drop). The plan's estimate was 2,400 to 3,600.
     - high
     - Release 1.0 left it open, the row queue filling from ``W = 2304``.
       Release 1.1 translates the closing row's list to roots at the row end
       and resolves the chain there without the walk (review of the closing
       rows below), and reads labels ahead of the scan. Legal arches close at
       every width up to 7,680, peaking at 17 words with one read and 18 with
       two.
     - labeler unit testbench (legal arches cases), and ``arches`` (the
       two-read shape on an 8K line through the whole block, checked against
       the reference model)
   * - P8
     - The testbench's densest shapes are not masks that the front end can
       send. After the 3x3 opening and the 2x2 OR every set reduced pixel
       lies in a 2x2 block of set pixels, but the dense pattern (runs of 2,
       shifted by one in each row) contains no such block and the arches
       have bars one row high. Legal masks cannot repeat that pattern, yet
       they can make each lookup take two reads, which the older shapes
       never do, so those shapes are not the worst legal case. At
       ``W = 2048`` the plan's shape peaks at 51 words against 63 for the
       legal one, and it is first dropped at 2,816 against 2,304.
     - medium
     - The closing-row cases check every mask against the 2x2 rule. A legal
       mask must close its list with the queue never overrun, and any other
       mask may instead be dropped once with no list. The older cases are
       kept as stress beyond the input rules.
     - labeler unit testbench (closing-row cases, which report each mask as
       legal or not)
   * - P9
     - The row queue does not hold about 4,200 cycles of input at every
       ``W``. Each reduced row starts a new 64-pixel word, so a row just over
       a multiple of 64 wastes most of a word. At ``W = 136`` (68 reduced
       pixels) a row takes two words and the 66 words hold 33 rows, which is
       2,244 cycles. The full 4,224 cycles hold only where ``W`` is a
       multiple of 128.
     - low
     - Kept as it is, because the capacity is enough there. With release 1.0
       the legal arches with two reads were dropped from ``W = 2056``, just
       above 2,048, where the lost capacity tipped them over. With release 1.1
       the legal worst masks at 136, 2,056 and 2,184 peak at 2 to 3 words.
     - labeler unit testbench (cases at lines just over a multiple of 128)

Review of the labeler's closing rows
------------------------------------

The labeler's row end was changed after RTL freeze to remove the overrun of
P7. Its section of the plan (Labeler worst case, with the list translated at
the row end) was reviewed as the plan was, from the requirements and the plan
alone, by working the cases below through it: the arches of P7, the mirror of
those arches, a frame with the most merges, the widths of P9, the list build
within the input gap and an overrun at twice the contract rate. The figures in
the fix column are from the labeler's unit testbench at the contract rate.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With the pass after the repointing walk, the closing row of the
       arches overruns by itself at ``W = 7680``. The plan checked only the
       pair of rows and counted a leg as one step, and the walk alone needs
       ``8K = 5,112`` cycles against the 4,224 that the queue holds.
     - high
     - Measured as stated: the second attempt overran at 7,680 in the
       walk. The third attempt resolves the chain in the pass, in list order,
       and drops the walk when every label resolves. Legal arches now close at
       every width up to 7,680 (peak 17 of 66 words with one read a lookup,
       41 with two). The plan checks each row alone.
     - labeler unit testbench (legal arches cases, 2,048 to 7,680)
   * - L2
     - The mirror image of the arches (the bar under the left legs, the
       right legs going on) absorbs labels that are still untouched, so no
       label is dead at the row end and no pass runs. The right legs then look
       up each absorbed label in the same row, 12 cycles each past the
       four-entry cache.
     - high
     - Measured as stated: with the third attempt the legal frame was dropped
       from ``W = 4608`` (4,096 peaked at 62 of 66 words). The labels of the
       row above now pass a queue of 8 ahead of the scan, where each one that
       is not a root is read at once and replaced by its link. The mirrored
       arches close at every width up to 7,680 (peak 25 words).
     - labeler unit testbench (mirrored legal arches)
   * - L3
     - A row whose one dead label is carried by many runs (a comb of about
       1,270 teeth at ``W = 7680`` that joins inside an arch) has ``D = 1``
       and does not start the pass. The next row then pays a cache hit of 3
       cycles for each entry, about 3,800 cycles, and two such rows in a row
       overrun.
     - high
     - Measured in a comb of teeth inside two nested arches, whose label dies
       twice: 37 words at ``W = 7680`` with the third attempt, so no overrun
       there, and 1 word with the reads ahead, which resolve each tooth's
       label before the scan reaches it.
     - labeler unit testbench (comb inside two arches)
   * - L4
     - A comb of 1,024 teeth closed by one bar at ``W = 7680``, taken as one
       repointing of 16 cycles for each absorbed tooth.
     - low
     - No change. The bar absorbs untouched teeth into its own group, and
       such a merge pushes nothing for the walk, so it costs 3 cycles a
       tooth. The comb peaks at 1 word from 4,608 to 7,680. The plan now
       says which merges make dead fronts.
     - labeler unit testbench (comb cases)
   * - L5
     - The queue holds 2,178 cycles at ``W = 132``, 2,244 at 136 and 4,044
       at 2,184, not 4,224 (P9).
     - medium
     - The legal worst masks at ``W = 136`` and 2,184 close at the contract
       rate. The overrun counts words, so a 67th word is flagged at any
       width.
     - labeler unit testbench (P9 cases)
   * - L6
     - The pass threshold leaves out the pass's own fixed cycles, and the row
       formula had no term for the pass and used 7 and 18 cycles where the
       RTL takes 8 and 19.
     - low
     - The plan gives the RTL figures and the pass's cost. The threshold is
       kept, because a pass that is not needed costs at most ``n + 16``.
     - labeler unit testbench (dense and stacked cases at ``W = 128``)
   * - L7
     - A pass on the frame's last row would be wasted, and the end-of-frame
       sum left out the last row's own row end.
     - low
     - The pass runs only on a row that another row follows. The list closes
       within ``2W + 16,256`` cycles of the last pair in every contract case.
     - labeler unit testbench (closing time of every contract case)
   * - L8
     - An overrun while a pass runs could go unflagged if the pass's writes
       blocked the queue, if late feature reads reached the next frame, or if
       the next row read a word before it was rewritten.
     - medium
     - Queue writes keep the first claim on the label-row macros, the next
       row's list reads start only when the pass ends, and an abort waits
       for the feature unit to drain before the next frame.
     - labeler unit testbench (overrun at twice the contract rate, then a
       clean frame)
   * - L9
     - The plan did not say which label survives a merge or how the list is
       kept, and gave ``K = 340`` at ``W = 4096``.
     - low
     - The plan states both and uses ``K = 341``.
     - none needed

Second review of the closing rows
---------------------------------

The section was reviewed again in its final form, with the list pass that
resolves chains and the reads ahead, from the requirements and the plan
alone. The reviewer costed each case from the plan's figures. Where a case
was built and run in the labeler's unit testbench at the contract rate, the
fix column gives the measured peak.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Nested arches with a 2x2 blob just before the innermost left leg. The
       blob's root sits between two links of the chain in the closing row's
       list, so the pass gives up one entry before the end, and the walk and
       a second pass follow. By the plan's figures that row needs about 9,600
       cycles at ``W = 7680``.
     - high
     - Closed in release 1.2. The pass never falls back to the walk: it
       keeps a stack of the entries it has not resolved and skips those
       already resolved after a chase. Measured 7 words at 4,096 and 17 at
       7,680 (59 and a dropped frame in release 1.1).
     - labeler unit testbench (arches with a blob in the chain), passing
   * - M2
     - Vertical stripes at ``W = 128`` whose rows each create and kill two
       labels that no list entry names, so the pass runs and translates
       nothing, about 27 cycles over budget a row, full after about 156 rows.
     - high
     - Closed in release 1.2. A front that no list entry names is kept off
       the stack and costs the row end nothing, and the pass starts only for
       named dead fronts. Widening stripes with one to three unnamed fronts a
       row measure 1 word at 128 and 2 at 136 (15 at 128 before the fix).
     - widening stripes, one to three unnamed fronts a row (128, 136)
   * - M3
     - A comb of one dead label inside an arch, each tooth joined in the next
       row to a new blob beside it, so lookups and merges alternate and,
       because a merge waits for the reads ahead and a read ahead waits for
       extracts, block each other.
     - high
     - Closed in release 1.2 by the answer queue (N3): merges and reads
       ahead no longer wait for each other. Measured 1 word at 4,608 and
       7,680 (29 and 51 in release 1.1).
     - labeler unit testbench (comb with blobs)
   * - M4
     - The plan does not say how an overrun leaves the pass, the reads ahead
       and the extracts in flight.
     - medium
     - The interface specification gives the drop. The labeler waits in its
       abort state until the feature unit is idle, and the unit testbench
       drops legal arches at twice the contract rate and labels the next
       frame whole.
     - labeler unit testbench (arches at twice the contract rate)
   * - M6
     - With 8-connectivity, a diagonal mesh at ``W = 128`` could take about
       80 cycles every other row against 64 with no merge, and fill the
       queue after about 700 rows (320 at ``W = 136``).
     - medium
     - Closed in release 1.2. Diagonal meshes of pitches 6 and 8 were built
       at both widths and measure 1 to 2 words.
     - diagonal mesh, pitches 6 and 8 (128, 136)
   * - M5, M7 to M11
     - The plan's cost sums mix two models of a row's lag, and leave out
       which labels the walk visits, the cache's rules, the two-link
       argument, the list build's order and some figures.
     - low to medium
     - Answered in the plan in release 1.2: one model of a row's lag, the
       walk visits only named dead fronts, the cache's rule, the list
       build's order (roots only, in label order), and a lookup in the scan
       bounded at two reads.
     - the plan (labeler worst case)

Review of the labeler's bound
-----------------------------

Release 1.2 replaced the labeler's list of costed shapes with one bound for
every legal mask (plan, labeler worst case). A reviewer with the requirements
and that plan alone looked for legal masks that break it. The plan did not yet
state which label survives a merge, and the reviewer assumed the older one,
so N1 and N2 were costed under a rule that the design does not follow. We
built both as cases anyway. Every case below runs in the labeler's unit
testbench at the contract rate, checked against the model, and the fix column
gives its measured peak of the 66 queue words.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A reversed comb (the rightmost tooth the oldest) closed by a bar that
       starts on a small arch, 999 merges in one row, each tooth a dead front
       under the older-label rule, so the next row's lookup follows 999
       links.
     - high as costed
     - No fault. A merge keeps the group that is on the row, so every tooth,
       untouched in that row, is absorbed into the bar's group. The plan now
       states the rule. Measured 1 word at every width up to 7,680.
     - N1 reversed comb under one bar (128 to 7,680)
   * - N2
     - Nested arches closed by one bar with a column between each two right
       legs, each column starting between the tops of its two arches, so
       every link of the chain misses the pass's stack.
     - high as costed
     - No miss under the design's rule: each column is absorbed into the
       bar's group, and the group then dies into the next arch, named
       earlier in the list. Worked in the plan (lag 1,115 at 7,680).
       Measured 7, 15 and 32 words at 2,304, 4,096 and 7,680.
     - N2 arches with a column between the links (128 to 7,680)
   * - N3
     - A merge waits up to 7 cycles for reads ahead in flight, and a read
       ahead waits for extracts, which the sums left out. The comb of one
       dead label with blobs (M3) alternates the two.
     - high
     - A queue of 16 records the owner of each answer in issue order, so
       merges and reads ahead no longer wait for each other. The comb with
       blobs fell from 50 words to 1 at 7,680.
     - comb with blobs (4,608, 7,680), random frames
   * - N4
     - A run that starts two pixels left of the run above opens a label
       first (``e``), outside the plan's step limit, and once the labels are
       given it becomes a partial run whose sums took 12 cycles in a
       shift-and-add. Stripes moving two columns left every two rows
       overran at 2,304 and 7,680.
     - high
     - ``e`` is counted against the 1,024 labels, as the labeling rules
       demand, and a partial run's products are formed in the cycle after
       its take. Measured 1 to 18 words from 128 to 7,680. The cases also
       showed that a frame whose only unlabelled pixels lie left of partial
       runs closed with its label overflow clear; such runs now set it.
     - N4 moving stripes, partial runs after the label limit (128, 7,680)
   * - N5
     - A named dead front in every dense row at ``W = 136`` is 3 cycles a
       row over by the sums, 3,069 cycles in a frame against 2,210.
     - high as costed
     - Left open in the sums, which take the densest possible closing rows
       and a late read ahead in every row. The densest case built closes
       each arch in a sparser row and measures 2 words at 136 and 1 at 128.
       The class is wider than the finding: two named dead fronts in a row
       also start the pass, which the sums put about 20 cycles over at both
       widths. Lanes of small arches with two dead fronts and the pass in
       most rows measure at most 66 and 69 cycles of work in a row (budgets
       64 and 68), and 1 and 2 words. Still open in the sums.
     - small arches, one dead front a row named in the list (128, 136);
       small arches in eight and nine lanes (128, 136)
   * - N6
     - Lookup costs were in the plan's table without the conditions under
       which they occur, and full-height dense stripes could go over if
       reads ahead came late in rows with no merge.
     - medium
     - The plan charges a lookup only where a label died, and a read ahead
       costs a row nothing unless the scan reaches the label within 7
       cycles. Dense rows under a bar with no merge measure 1 to 2 words at
       128 and 136 and 11 at 7,680.
     - dense pairs and diagonal runs under a bar (128 to 7,680)
   * - N7
     - The stack's overflow and the restart after a chase were not given. A
       refused push or a restart that re-reads a resolved entry would make
       deep chains slow or livelock.
     - medium
     - The plan gives both: a full stack drops its bottom entry, a restart
       skips the entries already resolved, and the chase's first parent is
       pushed. The cases then showed an outer nest around groups of deep
       nests chasing the whole outer chain once per group (55 words at
       7,680), so every eighth dropped entry now has its root written into
       its feature word, which bounds a chase at eight reads. Measured 16
       and 17 words.
     - arches around two and four groups of arches (128 to 7,680)
   * - N8
     - How an overrun is detected and the frame dropped was not stated in
       the plan, and twice the contract rate cannot come from the source.
     - medium
     - The plan refers to the interface specification, which gives the drop,
       its counter, its interrupt and its null record. An overrun comes from
       a frame whose rows come faster than the input rules allow.
     - arches at twice the contract rate (labeler unit testbench),
       ``overflow``
   * - N9
     - No measured figures for M2 and M6, connectivity not stated, the
       queue's capacity at other widths not derived.
     - low
     - All three are in the plan now, with every case's measured peak beside
       its sum.
     - the cases above

The review's figures are the sums. The testbench also found one fault that
the review did not: in random frames at ``W = 128`` and 136, the row-end pass
could complete its last list word in the cycle after the one before it while
that one still waited for its macro, and overwrote it (two pixels in the
wrong component). Release 1.1 has it. The pass now keeps a second word for
that case. The frame that showed it (seed 7988 at 136) stays in the
testbench, but it passes on the new design with or without the second word,
since the pass's timing moved, and a probe counted no use of the second word
in 900 random frames. The race is therefore fixed by reading, and the
testbench's assertion on an overwritten word still watches for it.

The second review's findings now stand as follows. M1 is closed: arches with
a blob in the chain measure 17 words at 7,680 and the walk is never needed
after a pass. M2 is closed by the unnamed fronts kept off the stack (1 word,
15 before at 128 with two unnamed fronts a row). M3 is closed by the answer
queue (N3). M4 stays as answered. M6 is closed: the meshes built measure 1 to
2 words. Of M5 and M7 to M11, the plan now has one model of a row's lag,
says that the walk visits only named dead fronts, gives the cache's rule and
the list build's order (roots only, in label order), and bounds a lookup in
the scan at two reads, because after a pass every label of the row above is a
root, and without one a named dead front points at its root.

Review of the clock gating
--------------------------

Release 1.3 gates the clocks of 248 register banks and fixes hold at its
causes (plan, clock gating, and clock trees, hold). A reviewer with the
requirements and those sections of the plan alone looked for faults in the
resets, scan, the self-test, the enables' timing, hold on gated branches
and the crossings. Several findings assumed a design that the plan did not
yet describe fully, and the fix column says where the design already
differs. The runs named are in the runs record of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A gate whose reset term is ``~rst_n`` misses a bank that the other
       domain's reset clears: after ``hresetn`` alone the core's copy of
       the configuration would keep its old value, and after ``rst_n``
       alone the fabric's status copy.
     - high as costed
     - No fault. Each gate's reset term is exactly its bank's reset in
       release 1.2: the core reset for the core's configuration copy,
       ``hresetn`` for the fabric's status copy. Neither copy is cleared by
       the other domain's reset in release 1.2 either: the link reset only
       holds back a load, and it stands in the enable as in the load.
     - top-level tests ``core_reset``, ``fabric_reset``, ``reset_min`` and
       ``reset_sweep``
   * - G2
     - The plan gives no minimum reset length, so a short ``rst_n`` could
       end before a gated bank on ``hclk`` sees an edge.
     - medium
     - No change. The interface specification gives the lengths (``rst_n``
       16 ``clk`` and 4 ``hclk`` cycles, ``hresetn`` 4 ``hclk`` and 16
       ``clk`` cycles), and a gate with a reset is open in every cycle of
       its bank's reset, so gating adds no edge to them.
     - ``reset_min``, ``reset_sweep``
   * - G3
     - A memory hung on the nearest flop's leaf net could hang behind a
       gate, and then miss an access whenever that gate is shut.
     - high as costed
     - No fault. The tree step takes the nearest flop on the memory's own
       clock net, and every wrapper runs on the free clock. The step now
       stops if a memory's clock comes through a gate. In the routed
       layout all 39 memories trace to the ``clk`` port through buffers
       only.
     - tree step check; top-level test ``mbist``
   * - G4
     - Hook and hold figures were from release 1.2 and named no run.
     - low
     - The plan names the runs, and the runs record gives release 1.3's
       hold buffers by class.
     - runs record
   * - G5
     - The gates open on ``test_mode``, so a capture does not observe their
       enable logic: a stuck enable passes a stuck-at pattern set.
     - medium
     - Kept: the specification has every gate open in test mode, as the
       four gates of release 1.2 were. The plan's test section states the
       limit. This project runs no pattern generation.
     - none
   * - G6
     - Re-ordering after the tree could split a chain's ``hclk`` flops and
       need a second lockup latch.
     - medium
     - No fault. The re-order moves only ``clk`` flops, and each chain's
       ``hclk`` flops and lockup latch stay at its start. The plan's test
       section says so.
     - scan shift simulation of every chain on the routed netlist
   * - G7
     - If the collar's select drops before the last reads are compared,
       the compare registers' gate shuts and a fault in the last word goes
       unreported.
     - medium
     - No fault. The collar's gate is also open while a read or compare is
       in flight (``test_read``, ``compare_macro``, ``compare_out``), and
       the fail bit stays on the free clock. The self-test unit test's fail
       bits and cycle counts equal release 1.2's.
     - self-test unit testbench with its injected faults; ``mbist``
   * - G8
     - The collar select, now a gate enable at 1.35 GHz, is not timed in
       the plan.
     - medium
     - The enable is formed in the collar from its own registers and the
       self-test's reset, and is timed at SS in the ``mbist`` mode like
       every other enable.
     - flow and sign-off setup in ``mbist``
   * - G9
     - No enable budget at SS, and the plan placed the gates in two ways.
       The label rows' enable already missed.
     - medium
     - The plan gives the budget (about 530 ps for an enable, against 720
       for a register input) and one placement. The label rows' request
       registers, whose enable missed by 34 ps at the tree step, are back
       on the free clock, and a bank whose load is decoded late opens on a
       wider condition from registers.
     - flow and sign-off setup in every mode
   * - G10
     - The pixel port registers gated on the ports lose the gate's latency
       from their input budget, and load in most cycles of a line.
     - medium
     - Fixed: they are on the free clock again.
     - sign-off port budgets and skew
   * - G11
     - Hold on gated branches at the fast corner is not quantified.
     - medium
     - Measured: release 1.3's layout has 4,960 hold buffers, 1,113 on
       data inputs and 327 on logic before them. The gates are LVT cells.
     - runs record; sign-off hold
   * - G12
     - Margins of 3 ps before routing and 5 after push repair into the
       routed layout.
     - medium
     - Kept on purpose: repair on estimates mends only real misses, and
       the repair on extracted parasitics aims at 8 ps, because sign-off
       read about 2 ps less hold than the flow in two runs. It added 445
       buffers, and the router left no violation.
     - flow and sign-off hold
   * - G13
     - RVT delay cells could take setup from the memory inputs.
     - medium
     - Measured: setup at SS is positive in every mode after repair, and
       no memory input is among the worst paths.
     - flow and sign-off setup
   * - G14
     - The register-equivalence argument is incomplete: read registers,
       readers that take a bubble, counters' clears, and no proof between
       the releases.
     - medium
     - The read registers load on ``read_issued`` as in release 1.2. The
       exceptions (stage words, emit word, request and collar words) are
       listed in the plan with their readers' qualifier, and counters have
       no clear other than their reset. Equivalence between the releases
       cannot be run, since the memories' pins differ while disabled.
     - the locked testbenches, unchanged, on both releases
   * - G15
     - Banks without reset that now hold stay unknown after reset until
       their first load.
     - low
     - No change. A held word is read only under its stage's valid bit or
       its memory's enable, which reset, so no control output is unknown.
     - four-state simulation after reset, on the RTL and the routed
       netlist
   * - G16
     - ``hresetn`` feeds a gate's enable and might be untimed.
     - low
     - No fault: ``hresetn`` has its input delay and a maximum delay to
       ``hclk``.
     - sign-off's constrained and slack checks
   * - G17
     - A crossing bank's enable from the other domain would be an
       unsynchronized capture.
     - low
     - No fault: each crossing gate's enable comes from its own domain,
       after the synchronizer where the request crosses. The other domain's
       reset enters each enable, and each half's reset, only as a copy
       registered in the receiving domain.
     - sign-off crossings check, and the own reset-cone check on the final
       netlist
   * - G18
     - Size and the reason for the change unproved.
     - low
     - 104,632 synthesized cells in route_12 (run closing_7), against
       113,779 in release 1.2. Power before and after is in the runs record.
     - runs record
   * - G19
     - The wrapper gate count did not reconcile, and the ungated banks were
       not named.
     - low
     - The plan lists the gates by bank and names the ungated banks.
     - none
