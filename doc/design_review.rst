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
     - Copies are made on a commit, and once after each reset before
       ``s_axis_pix_tready`` rises. Writes to the set wait while a copy is in
       flight.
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
       before). By the plan's estimate a dense row right after such a row can
       still overrun at long lines, and an overrun now drops the frame with a
       null record and ``LABELER_OVERRUN``. This change to the labeler's
       worst case has not been reviewed again yet.
     - labeler unit testbench (the arches cases and an overrun at twice the
       contract rate)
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
