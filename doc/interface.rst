tinikling-otg interface
=======================

tinikling-otg takes pairs of luma frames on an AXI4-Stream input, finds the
small moving objects in their difference, tracks up to 128 of them and sends
one motion vector per object and output phase on an AXI4-Stream output. This
document gives everything that can be seen at the ports and registers, with
the exact arithmetic, so that a testbench and a reference model can be written
from it alone. All times are in cycles of ``clk`` unless a clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.35 GHz (0.741 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, released in step with ``hclk``
   * - ``s_axis_pix_tvalid``
     - in
     - 1
     - clk
     - pixel beat valid
   * - ``s_axis_pix_tready``
     - out
     - 1
     - clk
     - pixel beat accepted
   * - ``s_axis_pix_tdata``
     - in
     - 80
     - clk
     - four current pixels in 39:0, four previous pixels in 79:40
   * - ``s_axis_pix_tuser``
     - in
     - 1
     - clk
     - start of frame, on the frame's first beat
   * - ``s_axis_pix_tlast``
     - in
     - 1
     - clk
     - end of line, on each line's last beat
   * - ``m_axis_vec_tvalid``
     - out
     - 1
     - clk
     - vector valid
   * - ``m_axis_vec_tready``
     - in
     - 1
     - clk
     - vector accepted
   * - ``m_axis_vec_tdata``
     - out
     - 96
     - clk
     - vector record
   * - ``m_axis_vec_tuser``
     - out
     - 1
     - clk
     - first record of a frame's set
   * - ``m_axis_vec_tlast``
     - out
     - 1
     - clk
     - last record of a frame's set
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     -
     - hclk
     - AHB-Lite slave, 32-bit data, 12-bit address
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, level, active high
   * - ``test_mode``
     - in
     - 1
     -
     - scan test mode, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 while ``test_mode`` is 0

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]``, ``ahb_hready`` (input), ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata[31:0]``.

Each ``scan_out`` bit is the last flop of its chain ANDed with ``test_mode``.
In functional use it therefore reads 0 from power-up, before and after any
reset, and it shows the chain only while ``test_mode`` is 1.

Pixel input
-----------

A beat carries four horizontally adjacent pixels of the current frame in bits
39:0 and the same four pixels of the previous frame in bits 79:40. Each pixel
is 10 bits, and the leftmost pixel is in the low bits (pixel ``i`` of the
current frame is in bits ``10*i+9 : 10*i``). A line is ``W`` pixels, where
``W`` is a multiple of 8 from 128 to 7,680, and ends with a beat that has
``tlast`` set. A frame is ``H`` lines, with ``H`` taken from the
``FRAME_HEIGHT`` register of the configuration set in use, and starts with a
beat that has ``tuser`` set. ``W`` is the length of the frame's first line.

``s_axis_pix_tready`` is high whenever the core is out of reset, has received
a configuration set since its reset, and no memory self-test has been taken by
the core or is running. The input is never stalled for any other reason, so a
source may send a beat in every cycle.

Frame acceptance
~~~~~~~~~~~~~~~~

A beat with ``tuser`` set starts a frame. Every such beat that is accepted at
the port counts as a started frame and will produce exactly one set of
records on the vector output, in the order in which the frames started.

After the last beat of a frame's last line, the source must leave a gap of
``G`` cycles before the next start of frame::

   G = 2 * W + 16384

For an 8K line (``W = 7680``) G is 31,744 cycles, about 16.5 line times, well
inside the vertical blanking. For a 128-pixel test line G is 16,640 cycles. If
the last beat of a frame is accepted in cycle ``t0``, a start of frame
accepted in cycle ``t0 + G`` or later is taken, and one accepted earlier is
dropped.

A frame is cut when it breaks the line rules before its last line has
ended:

- a start of frame arrives,
- a line ends (``tlast``) with a length other than ``W``, or a line reaches
  ``W`` pixels without ``tlast``,
- the first line reaches 7,680 pixels without ``tlast``, or ends with a length
  that is not a multiple of 8 or is below 128.

A cut frame is dropped. The guard then runs from the beat that cut it, with
the longest line, so the next start of frame is taken only from 31,744 cycles
after that beat. A start of frame that cuts a frame is itself dropped. A core
reset or a memory self-test ends the guard.

A dropped frame sends one null record with the drop flag set, in its place in
the frame order, and its beats are discarded. Beats that arrive when no frame
is open (after a frame's last line, or after a drop, before the next start of
frame) are discarded and counted in ``EXTRA_BEATS``.

Each drop counts once in ``FRAMES_DROPPED`` and raises ``INPUT_DROP``.

A frame that starts after a drop is labelled as if it were the first frame
after a reset, whatever row the dropped frame had reached.

Front-end processing
~~~~~~~~~~~~~~~~~~~~

The frame is processed as the following image operations. ``x`` runs from 0
to ``W-1`` and ``y`` from 0 to ``H-1``. Any image value read outside the frame
is 0.

1. Difference: ``d(x,y) = min(|cur(x,y) - prev(x,y)|, 255)``, 8 bits.
2. Box sum: ``b(x,y)`` is the sum of ``d`` over the 3x3 window centred on
   ``(x,y)``, 12 bits.
3. Threshold: ``t(x,y) = 1`` when ``b(x,y) >= DIFF_THRESHOLD``, else 0.
   A threshold of 0 therefore marks every pixel of the frame.
4. Erosion: ``e(x,y) = 1`` when ``t`` is 1 over the whole 3x3 window centred
   on ``(x,y)``. Since values outside the frame are 0, the frame's border
   pixels always erode to 0.
5. Dilation: ``m(x,y) = 1`` when ``e`` is 1 anywhere in the 3x3 window
   centred on ``(x,y)``.
6. Reduction: the reduced mask is ``r(i,j) = m(2i,2j) | m(2i+1,2j) |
   m(2i,2j+1) | m(2i+1,2j+1)`` for ``0 <= i < W/2`` and ``0 <= j < H/2``.

So an isolated square object of ``s`` by ``s`` pixels, ``s >= 3``, whose
difference sum passes the threshold everywhere inside it, survives the
opening as a block close to its own size, and a lone noisy pixel does not.

Labeling
~~~~~~~~

Connected components of the reduced mask are found with 8-connectivity by
one raster scan (rows top to bottom, pixels left to right in each row). The
scan gives provisional labels as follows, and the model must follow it
exactly, since it defines what happens at the label limit.

- A pixel with ``r = 0`` is background.
- A pixel with ``r = 1`` whose west, north-west, north or north-east neighbour
  holds a label takes one of those labels, and all labels among those
  neighbours are recorded as equivalent.
- A pixel with ``r = 1`` and no labelled neighbour of those four takes the
  next free label, if fewer than 1,024 labels have been given in the frame.
  Otherwise it stays unlabelled, is treated as background by every later
  pixel, and the frame counts as a label overflow.

A component is a set of labelled pixels joined by the recorded equivalences.
Its label order is the order of its first pixel in the raster scan. For each
component the following features are formed, with ``i`` the reduced column
and ``j`` the reduced row:

.. list-table::
   :header-rows: 1

   * - Feature
     - Bits
     - Value
   * - area
     - 15
     - number of pixels
   * - sum x, sum y
     - 27 each
     - sums of ``i`` and of ``j`` over the pixels
   * - box
     - 4 x 12
     - ``xmin``, ``xmax``, ``ymin``, ``ymax`` over the pixels
   * - overflow
     - 1
     - set when the area exceeds 32,767

A component is a candidate when its overflow bit is clear and

- ``AREA_MIN <= area <= AREA_MAX``,
- ``xmax - xmin + 1 <= SIZE_MAX`` and ``ymax - ymin + 1 <= SIZE_MAX``.

Candidates are numbered from 0 in label order. The first 256 form the frame's
candidate list, and if there are more, the rest are discarded and the frame
counts as a candidate overflow. A candidate's centroid is kept in
quarter-pixels of the reduced grid::

   cx = floor(4 * sum_x / area)      14 bits
   cy = floor(4 * sum_y / area)      14 bits

A label overflow or candidate overflow counts once per frame in
``LABEL_OVERFLOWS`` or ``CANDIDATE_OVERFLOWS`` and raises the matching
interrupt. The list closes within ``G - 64`` cycles of the frame's last beat.

Labeler overrun
~~~~~~~~~~~~~~~

The labeler keeps the reduced rows that it has not labelled yet in a row
queue of 66 words of 64 reduced pixels, with a descriptor for each finished
row, so that a row whose equivalences take longer than its row time is paid
for from the rows behind it. The plan bounds that work for every frame that
keeps to the input rules, and every such frame that was simulated (the
costliest shapes known, among them nested, mirrored and chained arches, combs,
meshes and moving stripes, and constrained-random frames) closes without an
overrun at every line length up to 7,680 pixels. The bound's sums leave one
shape unproved, a dense row that closes a small arch in every row at a line
of 136 pixels, which closes in simulation. A frame whose rows come faster than
the input rules allow overruns and is dropped as described below.

The labeler overruns when a row word finds the queue full, or a finished row
finds all 68 descriptors in use. The queue's input buffer passes each word
on in the cycle after it arrives, so it cannot overrun. The frame is then
dropped:

- its labels, features and candidates so far are discarded, and so are its
  later reduced rows up to the end of its last line,
- it closes no list, so it counts in neither ``LABEL_OVERFLOWS``,
  ``CANDIDATE_OVERFLOWS`` nor ``LISTS_DROPPED``, and the tracks are not
  changed, but it still counts in the frame interval,
- it sends one null record with the drop flag, in its place in the frame
  order, at the latest ``G - 64`` cycles after its last beat,
- it counts once in ``FRAMES_DROPPED`` and raises ``LABELER_OVERRUN``.

The next frame starts with none of the dropped frame's state, as the first
frame after a reset would. A frame that overruns and is then cut at the input
is dropped once, as a cut, and raises ``INPUT_DROP`` only.

List hand-over
~~~~~~~~~~~~~~

Each list that is kept stays in use until the last record of its set has
entered the vector port's two-record buffer. A list that closes while the
previous list is in use is dropped. It counts in ``LISTS_DROPPED``, raises
``LIST_DROP`` and its frame sends a null record with the drop flag set. The
tracks are not changed by a dropped list, but the dropped frame still counts
in the frame interval below.

A list that closes while at most the last two records of the previous set
wait for ``m_axis_vec_tready`` is therefore kept, and its set follows the
previous one. Its ``VECTOR_LATENCY`` includes that wait.

Tracking
--------

Up to 128 tracks are kept, in slots 0 to 127. A track holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Format
     - Meaning
   * - ``x``, ``y``
     - unsigned, 12.6 (18 bits)
     - position in reduced pixels
   * - ``vx``, ``vy``
     - signed, 10.6 (16 bits)
     - velocity in reduced pixels per input frame
   * - ``area``
     - 15 bits
     - area of the last matched candidate
   * - box
     - 4 x 12 bits
     - box of the last matched candidate
   * - ``confidence``
     - 4 bits
     - matches, saturating at 15
   * - ``misses``
     - 4 bits
     - frames since the last match
   * - live
     - 1 bit
     - slot in use

Every list that is not dropped runs one pass of association, update, birth
and output. All arithmetic below is on integers. ``>>`` is an arithmetic shift
to the right (floor), and ``clamp`` saturates to the field's range.

Frame interval
~~~~~~~~~~~~~~

Each started frame, taken or dropped, has a sequence number in start order.
A pass for the list of frame ``n`` uses the interval ``k = min(n - p, 7)``,
where ``p`` is the sequence number of the frame of the previous pass since the
core's reset or last memory self-test, and ``k = 1`` for the first such pass.
So a ball seen in frames 10 and 12, with frame 11 dropped, is predicted two
frames ahead.

Prediction and association
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each live track::

   px = clamp(x + k * vx)        range 0 .. 2^18 - 1
   py = clamp(y + k * vy)
   qx = px >> 4                   quarter-pixels, 14 bits
   qy = py >> 4

Tracks are served one at a time in priority order: higher ``confidence``
first, and lower slot first among equal confidence. The order is taken from
the track state at the start of the pass. For the track being served, each
candidate ``c`` of the list that no earlier track has claimed is gated and
costed::

   dx    = cx(c) - qx
   dy    = cy(c) - qy
   dist2 = dx * dx + dy * dy                     quarter-pixel squared
   cost  = dist2 + SIZE_WEIGHT * |area(c) - area(track)|

A candidate passes the gate when ``dist2 <= GATE``. The track claims the
passing candidate of lowest cost, and of lowest candidate number among equal
costs. A track with no passing candidate is unmatched. The claim is made
before the next track is served.

Association takes at most ``128 * (256 / LANES + 14)`` cycles for 128 tracks
and 256 candidates, counted from the start of the first track's service to
the last track's claim. The last pass's count is in ``ASSOC_CYCLES``.

Each track takes at most ``256 / LANES + 14`` cycles from the cycle its state
is read to the cycle of its claim, both counted, whether it is alone in the
pass or one of 128. The longest track of the last pass is in
``ASSOC_TRACK_CYCLES``. A pass of one track therefore reads
``ASSOC_CYCLES + 1`` there, because ``ASSOC_CYCLES`` does not count the read
cycle.

Update
~~~~~~

For a matched track, with ``zx = cx(c) << 4`` and ``zy = cy(c) << 4``::

   rx  = zx - px
   ry  = zy - py
   x   = clamp(px + ((ALPHA * rx) >> 8))
   y   = clamp(py + ((ALPHA * ry) >> 8))
   vx  = clamp(vx + ((BETA * rx * RECIP(k)) >> 16))
   vy  = clamp(vy + ((BETA * ry * RECIP(k)) >> 16))
   area, box = those of c
   confidence = min(confidence + 1, 15)
   misses = 0

``RECIP(k)`` for ``k`` = 1 to 7 is 256, 128, 85, 64, 51, 42 and 36. For an
unmatched track::

   x, y = px, py
   misses = min(misses + k, 15)

and the track is retired (its slot freed) when ``misses > MISS_LIMIT``.
Its velocity, area, box and confidence stay as they were.

Birth
~~~~~

After the update, every candidate that no track claimed, in candidate order,
starts a track in the lowest free slot, with ``x = cx << 4``, ``y = cy << 4``,
zero velocity, the candidate's area and box, ``confidence = 1`` and
``misses = 0``. If no slot is free, the remaining candidates are not placed
and the list counts once in ``TRACK_OVERFLOWS``.

Vector output
-------------

Each pass sends a set of records: for every live track after birth, in slot
order, one record for each output phase ``f`` from 0 to ``PHASE_COUNT - 1``,
in phase order. A set whose pass ends with no live track, and every dropped
frame, sends one null record instead. The set's first record has
``m_axis_vec_tuser`` set and its last ``m_axis_vec_tlast``, so a null record
has both. The port follows AXI4-Stream: a record is held, unchanged, until it
is taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 7:0
     - ``id``
     - track slot, or 255 for a null record
   * - 20:8
     - ``xmin``
     - ``2 * xmin`` of the track's box, full-resolution pixels
   * - 33:21
     - ``ymin``
     - ``2 * ymin``
   * - 46:34
     - ``xmax``
     - ``2 * xmax + 1``
   * - 59:47
     - ``ymax``
     - ``2 * ymax + 1``
   * - 73:60
     - ``vx``
     - motion at the phase, signed quarter-pixels, ``clamp((vx * PHASE_STEP[f]) >> 11)``
   * - 87:74
     - ``vy``
     - ``clamp((vy * PHASE_STEP[f]) >> 11)``
   * - 90:88
     - ``phase``
     - ``f``
   * - 94:91
     - ``confidence``
     - track confidence
   * - 95
     - ``dropped``
     - 1 in the null record of a dropped frame

The vector is the track's velocity carried over the fraction
``PHASE_STEP[f] / 256`` of a frame interval, scaled from reduced pixels to
quarter-pixels of the full frame. Every other field of a null record is 0.

``VECTOR_LATENCY`` holds the cycles from a list's close to the acceptance of
the last record of its set, for the last set sent. It must stay below 20,000
with the output never stalled.

The null record of a frame dropped at the input is offered within 6 cycles
of the beat that dropped it (the early start of frame, or the beat that cut
the frame), when no earlier frame still waits for its set and
``m_axis_vec_tready`` stays high. The converter can therefore count a drop
long before the next frame's set is due.

Registers
---------

All registers are 32 bits wide at word addresses. Only word accesses
(``HSIZE = 2``) are supported, and any other size gets a two-cycle ERROR
response with no effect. Unused addresses read 0 and ignore writes. Bits not
listed read 0. Transfers complete with no wait state, except the one case
given under the configuration set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4F54_01_LANES
     - 31:16 0x4F54, 15:8 version 1, 7:0 ``LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``COMMIT``: write 1 to copy the configuration set to the core, reads 1 while the copy is in flight
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - 0 commit in flight, 1 core in reset, 2 core holds a configuration set, 3 ``MBIST_STATUS.busy``
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - one bit per event, below
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one bit per event; ``irq`` is high while any enabled status bit is set
   * - 0x020
     - ``FRAME_HEIGHT``
     - RW
     - 4320
     - 12:0 lines per frame, even, 4 to 4,320
   * - 0x024
     - ``DIFF_THRESHOLD``
     - RW
     - 512
     - 11:0 box-sum threshold
   * - 0x028
     - ``AREA_MIN``
     - RW
     - 4
     - 14:0 smallest candidate area, reduced pixels
   * - 0x02C
     - ``AREA_MAX``
     - RW
     - 4096
     - 14:0 largest candidate area
   * - 0x030
     - ``SIZE_MAX``
     - RW
     - 256
     - 11:0 largest box width and height, reduced pixels
   * - 0x034
     - ``GATE``
     - RW
     - 65536
     - 31:0 largest ``dist2``, quarter-pixels squared
   * - 0x038
     - ``SIZE_WEIGHT``
     - RW
     - 1
     - 7:0 weight of the area difference
   * - 0x03C
     - ``ALPHA``
     - RW
     - 128
     - 7:0 position gain, in 1/256
   * - 0x040
     - ``BETA``
     - RW
     - 64
     - 7:0 velocity gain, in 1/256
   * - 0x044
     - ``MISS_LIMIT``
     - RW
     - 3
     - 3:0 misses allowed before retirement
   * - 0x048
     - ``PHASE_COUNT``
     - RW
     - 1
     - 2:0 output phases, 1 to 5
   * - 0x04C + 4f
     - ``PHASE_STEP[f]``
     - RW
     - 128
     - 7:0 phase ``f`` position in the frame interval, in 1/256, ``f`` = 0 to 4
   * - 0x080
     - ``FRAMES_IN``
     - RO
     - 0
     - started frames
   * - 0x084
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - frames dropped before their list: at the input (early start, cut) or by a labeler overrun. A frame aborted by a self-test counts in neither ``FRAMES_DROPPED`` nor ``INPUT_DROP``.
   * - 0x088
     - ``LISTS_DROPPED``
     - RO
     - 0
     - lists dropped at hand-over
   * - 0x08C
     - ``LABEL_OVERFLOWS``
     - RO
     - 0
     - frames that ran out of labels
   * - 0x090
     - ``CANDIDATE_OVERFLOWS``
     - RO
     - 0
     - frames with more than 256 candidates
   * - 0x094
     - ``TRACK_OVERFLOWS``
     - RO
     - 0
     - passes in which a candidate found no free slot
   * - 0x098
     - ``SETS_OUT``
     - RO
     - 0
     - sets completed on the vector port, null sets included
   * - 0x09C
     - ``EXTRA_BEATS``
     - RO
     - 0
     - beats discarded outside a frame
   * - 0x0A0
     - ``ASSOC_CYCLES``
     - RO
     - 0
     - association cycles of the last pass, 0 after a pass with no live track
   * - 0x0A4
     - ``VECTOR_LATENCY``
     - RO
     - 0
     - list close to last record of the last set
   * - 0x0A8
     - ``LIVE_TRACKS``
     - RO
     - 0
     - 7:0 live tracks after the last pass, 0 after a self-test
   * - 0x0AC
     - ``CANDIDATES``
     - RO
     - 0
     - 8:0 candidates in the last list that closed, whether dropped at hand-over or not
   * - 0x0B0
     - ``ASSOC_TRACK_CYCLES``
     - RO
     - 0
     - 9:0 longest track of the last pass, from its state read to its claim, 0 after a pass with no live track
   * - 0x100
     - ``MBIST_CTRL``
     - RW
     - 0
     - 0 ``START`` (write 1, reads 0), 13:8 ``INJECT_MACRO``, 16 ``INJECT``
   * - 0x104
     - ``MBIST_STATUS``
     - RO
     - 0
     - 0 busy, 1 done, 2 pass, 3 aborted
   * - 0x108
     - ``MBIST_FAIL_LO``
     - RO
     - 0
     - fail bits of macros 31 to 0
   * - 0x10C
     - ``MBIST_FAIL_HI``
     - RO
     - 0
     - 6:0 fail bits of macros 38 to 32
   * - 0x110
     - ``MBIST_CYCLES``
     - RO
     - 0
     - 15:0 core cycles of the last completed self-test, from the cycle the controller takes the start (waits for a set in progress included) to its end, saturating at 65,535

Counters saturate at their largest value and are cleared only by ``rst_n``.
The null record of a dropped frame leaves ``VECTOR_LATENCY``,
``ASSOC_CYCLES``, ``ASSOC_TRACK_CYCLES`` and ``LIVE_TRACKS`` as they were.

Interrupt events
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Raised when
   * - 0
     - ``SET_DONE``
     - a set's last record is taken
   * - 1
     - ``INPUT_DROP``
     - a frame is dropped at the input
   * - 2
     - ``LIST_DROP``
     - a list is dropped at hand-over
   * - 3
     - ``LABEL_OVERFLOW``
     - a frame ran out of labels
   * - 4
     - ``CANDIDATE_OVERFLOW``
     - a frame had more than 256 candidates
   * - 5
     - ``TRACK_OVERFLOW``
     - a candidate found no free track slot
   * - 6
     - ``MBIST_DONE``
     - a self-test ended, passed, failed or aborted
   * - 7
     - ``EXTRA_BEATS``
     - a beat was discarded outside a frame
   * - 8
     - ``LABELER_OVERRUN``
     - a frame was dropped for a labeler overrun

An event sets its status bit in ``IRQ_STATUS`` a few ``hclk`` cycles after it
happens in the core. The status bit stays set until software writes 1 to it.
An event and a clearing write that meet in the same cycle leave the bit set.

The configuration set
~~~~~~~~~~~~~~~~~~~~~

Registers 0x020 to 0x05C form the configuration set. Writing them changes the
fabric copy only. Writing 1 to ``CTRL.COMMIT`` copies the whole set to the
core's pending copy, and ``CTRL.COMMIT`` reads 1 until the copy is complete
(at most about 4 ``clk`` cycles and 3 ``hclk`` cycles, 2 ``hclk`` cycles
in practice). A write to a register of the set while a copy is in flight is
held with wait states until the copy completes, so a copy never takes a
half-written set. Reads are never held. While the core is in reset a copy
stays pending and ``CTRL.COMMIT`` reads 1, but writes to the set are not held,
because the copy after the release takes them.

After each release of either reset, once both domains are out of reset, the
set is copied once without a commit. After a release of ``rst_n``,
``s_axis_pix_tready`` stays low until that copy is complete. A release of
``hresetn`` alone leaves it as it was. A commit written while the core is in
reset stays in flight and completes after the core's release.

Each frame uses the pending copy as it stood when its start of frame was
taken, from its first pixel to its last vector. A commit during a frame
therefore takes effect from the next frame that starts after the copy
completes. For example, software that sets ``FRAME_HEIGHT`` and
``DIFF_THRESHOLD`` and then commits, before the first frame, gets both values
in that first frame.

Status copy
~~~~~~~~~~~

The counters and the ``LIVE_TRACKS`` and ``CANDIDATES`` values are copied
from the core to the fabric side at the end of every set and at the end of
every self-test. The copy taken at a set's end counts that set in
``SETS_OUT``. A read returns the last copy, so a value may be one set old,
and the reads stay defined while the core is in reset. After ``hresetn`` the
copy reads 0 until the next set or self-test ends.

Memories and power
------------------

The 39 macros are enabled only in cycles that read or write them, and a
write is never also a read. Each wrapper loads its output register only in
the cycle after a read and holds it until the next read, because the macro's
read data is defined only in that cycle. The testbench's macro models
scramble their output after a write and in every idle cycle, so that logic
using read data at any other time fails in simulation.

An idle block also holds every macro input still. The block is idle while
both resets are released, no self-test is requested or running, no pixel beat
or vector record is offered and every started frame has sent its set. From 64
cycles into such a stretch until it ends, no input of any macro changes, so
the macros draw no switching power in the vertical blanking.

The self-test controller runs on a gated copy of ``clk``. The gate passes a
rising edge of ``clk`` only when one of these holds in the cycle before it:

- the core reset is asserted, or was asserted at the previous edge,
- the core takes a self-test request, or a test is in progress, up to the
  edge after the one that ends it,
- ``test_mode`` is 1.

Every other edge is gated off, so the controller draws no clock power in
functional use. After ``rst_n`` rises the gate passes three edges, two while
the core's reset synchronizer releases and one that clears the controller's
reset flag to the collars, and then stays closed until a test request is
taken. A rise of ``rst_n`` within a flop's recovery time of an edge can add
one edge, since the synchronizer may then release a cycle later. A completed
test gets ``MBIST_CYCLES`` + 2 edges, counting the edge that takes the request
and the one after the end. The gate saves power only and cannot be seen at the
ports.

Memory self-test
----------------

Writing 1 to ``MBIST_CTRL.START`` requests a March C- test of all 39 macros.
The request is held, and shown as busy, until the core is out of reset and
takes it. When the core takes the request, it drops ``s_axis_pix_tready``,
waits until the vector port is not inside a set, and aborts all frames in
flight. Each aborted frame later sends a null record with the drop flag, in
its place in the frame order. The test runs in three sessions, and the core's
functional state (tracks, lists, label state) is then cleared before
``s_axis_pix_tready`` rises again. The whole test takes at most 16,000 cycles
from the request being taken, plus the time that the vector port needs to
finish a set in progress (7,693 cycles in all when no set is in progress).

Starting a test clears ``done``, ``pass``, ``aborted`` and the fail bits. At
the end, ``busy`` falls and ``done`` rises, with ``pass`` set when no macro
failed. Before the first test ends, ``MBIST_FAIL_LO`` and ``MBIST_FAIL_HI``
read 0, and ``rst_n`` clears the fail bit that each macro's collar keeps. A
core reset during a test ends it with ``aborted`` and ``done`` set, and the
fail bits are then not valid. An aborted test leaves ``pass`` at 0. A write to
``MBIST_CTRL`` while a test is busy is ignored as a whole, so the inject
fields stay as they were taken. ``MBIST_DONE`` is raised on the fabric side
together with ``done``.

Fail bit ``n`` belongs to macro ``n`` of the self-test map below. With
``INJECT`` set when the test starts, every word that the test writes to macro
``INJECT_MACRO`` has bit 0 inverted, so that macro (and only it) fails. This
is how the fail path is tested in the system. ``INJECT_MACRO`` 39 to 63 names
no macro and injects nothing.

.. list-table::
   :header-rows: 1

   * - Bits
     - Macros
     - Session
   * - 0 to 7
     - difference lines, fakeram_256x64
     - 1
   * - 8 to 11
     - mask lines, fakeram7_256x32
     - 3
   * - 12 to 14
     - label row, fakeram_256x64
     - 1
   * - 15 to 18
     - label features, fakeram_256x128
     - 2
   * - 19 to 20
     - candidate records, fakeram_256x128
     - 2
   * - 21 to 36
     - lane banks 0 to 15, fakeram_32x46
     - 3
   * - 37 to 38
     - track state, fakeregfile_128x64
     - 3

Resets
------

``rst_n`` resets the core domain. It must be held low for at least 16 cycles
of ``clk`` and 4 cycles of ``hclk``, with both clocks running. ``hresetn``
resets the fabric domain and must be held low for at least 4 cycles of
``hclk`` and 16 cycles of ``clk``. These lengths let each reset reach the other
domain's half of every crossing.

A reset of one domain alone leaves the other domain's registers as they are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Core side
     - Fabric side
   * - ``rst_n`` alone
     - tracks, lists, frames in flight, counters and the pending set cleared. ``s_axis_pix_tready`` and ``m_axis_vec_tvalid`` are low while ``rst_n`` is low, from its fall or from power-up, so a record waiting at the port is never taken. A set being sent is cut off and never completed.
     - registers, the status copy and ``IRQ_STATUS`` kept. A self-test in progress ends as aborted. A commit in flight completes after the release.
   * - ``hresetn`` alone
     - keeps running frames with the set it holds. Events during the reset are lost. A self-test in progress runs to its end with ``s_axis_pix_tready`` low, and is not reported. A ``START`` written after the release runs a test of its own once that one has ended. ``s_axis_pix_tready`` stays low from the one test through the other when the write's data phase completes 10 or more ``clk`` cycles before the edge at which the old test raises it. When the write completes fewer cycles before that edge, the start can reach the core after the old test has ended, and ``s_axis_pix_tready`` is then high for up to 9 cycles between the two tests (at the specified clocks).
     - every register to its reset value. After the release the set is copied to the core once.

While either reset is asserted, every crossing holds both of its halves in
reset, so no event crosses. Events that happen in the core in that time are
lost, and the counters still count them. The AHB slave accepts a transfer in
the first ``hclk`` cycle after ``hresetn`` rises. After ``rst_n`` the pixel
input accepts a beat from the first cycle after the automatic copy completes.

Test mode
---------

With ``test_mode`` at 1 the block is in scan test. Every clock gate is open,
both resets reach their registers straight from their pins instead of through
the synchronizers, and no memory is read or written. ``scan_en`` at 1 shifts
the chains, and at 0 a cycle of ``clk`` or ``hclk`` captures.

While both resets are held in test mode, ``s_axis_pix_tready`` and
``m_axis_vec_tvalid`` are low. Once the resets are released with
``test_mode`` still at 1, the block runs from whatever its flops hold, with
its memories neither read nor written, and only ``scan_out`` is defined. The
other outputs can change in any cycle. For example, from the reset state
``s_axis_pix_tready`` rises two cycles after the release, because the
crossing's copy of the configuration set loads with its gate open. A system
in scan test must therefore ignore ``s_axis_pix_tready``,
``m_axis_vec_tvalid`` and ``irq`` and send no pixel beat and no AHB transfer.
Functional use begins only after ``test_mode`` has returned to 0 and both
resets have been applied, as after power-up.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write to the set while a copy is in flight
     - held with wait states until the copy completes, then written
   * - commit written during a frame
     - the frame keeps its set, the next frame started after the copy gets the new one
   * - commit written while one is in flight
     - ignored, the copy in flight takes the set as it stands
   * - event and its W1C clear in the same cycle
     - status bit stays set
   * - self-test start during a set's output
     - the set is finished first, then the test starts
   * - self-test start during a frame's input
     - the frame is aborted and sends a null record with the drop flag
   * - self-test start while ``MBIST_STATUS.busy`` is set
     - ignored
   * - self-test start after a release of ``hresetn`` alone, while the test from before it still runs
     - held in the core until that test ends, then a test of its own with its own inject fields. When the write completes less than 10 ``clk`` cycles before that end, the start can reach the core after it, and ``s_axis_pix_tready`` is then high for up to 9 cycles before the new test (a frame started in them is aborted)
   * - self-test start while the core is in reset
     - held as busy, runs after the core's release
   * - list closes before the last record of the previous set has entered the vector port's buffer
     - new list dropped, null record with the drop flag in its place
   * - start of frame inside the gap
     - dropped, null record with the drop flag
   * - labeler overrun, then the same frame cut at the input
     - dropped once, counted as a cut, ``INPUT_DROP`` only
   * - ``rst_n`` during a self-test
     - test ends as aborted, ``done`` set
