tinikling-otg plan
==================

tinikling-otg finds small, fast objects for the sports mode of an 8K
frame-rate converter. It takes the difference of two luma frames, segments
it into candidates, tracks up to 128 objects from frame to frame and sends one
vector per object and output phase into the converter's vector field, where
block matching misses them. It is one flat ASAP7 block with 39 SRAM macros,
a 1.35 GHz core clock and an AHB-Lite register port on a 400 MHz fabric
clock. The ports, registers and arithmetic are specified in the interface
document, and the signals between units in the unit interfaces document. This
plan derives the sizes, budgets and floorplan behind them.

Data flow
---------

A frame goes through five units in turn, each with the configuration set the
frame started with:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Macros
   * - Front end
     - ``otg_frontend``
     - 4 pixels a cycle: difference, 3x3 box sum, threshold, opening, 2x2 reduction
     - 8 x 256x64 difference lines, 4 x 256x32 mask lines
   * - Labeler
     - ``otg_labeler``
     - connected components of the reduced mask, features, filter, centroids
     - 3 x 256x64 label row, 4 x 256x128 features
   * - Candidate store
     - ``otg_candidates``
     - ping-pong list of 256 records, lane bank loading
     - 2 x 256x128 records
   * - Association
     - ``otg_assoc``, ``otg_assoc_lane``, ``otg_assoc_tree``
     - gated cost of one candidate per lane per cycle, cross-lane minimum, claim
     - 16 x 32x46 lane banks
   * - Track unit
     - ``otg_track``
     - priority order, prediction, update, retirement, birth, extrapolation
     - 2 x 128x64 track state
   * - Vector output
     - ``otg_vecout``
     - frame order, null records, AXI4-Stream master
     - none

Around them sit the register file (``otg_regs``), the clock crossing
(``otg_cdc``), the counters (``otg_counters``) and the self-test controller
(``otg_mbist``), with a collar in every memory wrapper.

Memories
--------

Every macro is single-ported except the track state, and every read takes
three cycles through the wrapper (input register, macro, output register).

.. list-table::
   :header-rows: 1

   * - Use
     - Need
     - Macros
     - Derivation
   * - Difference lines
     - 2 lines of 7,680 x 8 bits
     - 8 x 256x64
     - 4 pixels of both lines a word, 1,920 words over 8 macros. Each macro sees a read and a write every eight beats.
   * - Mask lines
     - 4 lines of 7,680 bits or less
     - 4 x 256x32
     - 2 macros hold two threshold rows (16 columns of each a word, 480 words), 2 hold two rows of running ORs of the horizontally reduced eroded rows (16 reduced columns of each a word, 240 words)
   * - Label row
     - 3,840 labels of 10 bits
     - 3 x 256x64
     - 6 labels a word, 640 words, 128 spare words for a row buffer
   * - Label features
     - 1,024 x 128 bits
     - 4 x 256x128
     - one label a word: area 15, sums 27 + 27, box 48, link 10, overflow 1
   * - Candidate records
     - 2 x 256 records
     - 2 x 256x128
     - one list per macro, ping-pong
   * - Lane banks
     - 256 candidates of 43 bits, ping-pong
     - 16 x 32x46
     - 16 candidates a bank per half, ``16 / LANES`` banks a lane
   * - Track state
     - 128 x 128 bits
     - 2 x 128x64
     - one read and one write port, both on ``clk``

Cycle budgets
-------------

Input gap
~~~~~~~~~

With four pixels a cycle, a line of ``W`` pixels takes ``W/4`` cycles, 1,920
at 8K. The opening lags the input by about three lines, so at a frame's last
line the front end flushes the bottom rows at once, and its last reduced row is
out within ``W + 64`` cycles. The labeler then finishes that row (``W/2``
cycles at one pixel a cycle) and resolves the frame. We give it ``16,384``
cycles for that, so the gap that the source must leave is::

   G = 2W + 16384 cycles

which is 31,744 cycles at 8K, or 16.5 line times against about 180 lines of
vertical blanking. The labeler's worst case is derived in its own section
below, and the list closes within ``G - 64`` cycles.

Labeler worst case
~~~~~~~~~~~~~~~~~~

The labeler cuts each reduced row into runs and makes one engine step per
run end or per overlap with a run of the row above. Let ``R = W/2`` be the
reduced row length, which is also the row's budget in cycles. After the
opening and the 2x2 reduction every run is at least 2 pixels long and every
gap at least 1, so a row has at most ``(R+1)/3`` runs. With ``n`` runs in the
row, ``m`` labelled runs above it and ``e`` runs that open a label and then
merge, the steps are at most ``n + m + e <= 2(R+1)/3``, the bound being met
when every run merges. A row also costs at most 16 fixed cycles (row end and
refill of the previous-row path), up to three cycles per merge (three
extracts in flight), 8 or 16 per absorbed label repointed at the row end
(``D8`` and ``D16`` below), up to ``n + 16`` for the list pass (``P`` is 1 when
it runs), and 12 or 19 per lookup that misses the small cache of absorbed
labels::

   T_row <= 2(R+1)/3 + 16 + 3M + 8 D8 + 16 D16 + P (n + 16) + 19 X

With no merges the slack per row is ``R/3 - 17`` cycles: 5 at ``W = 128``,
68 at 512 and 1,263 at 7,680. Merges are paid from the row queue, which holds
4,224 cycles of input where ``W`` is a multiple of 128 and less at other
widths, because each row starts a new word (2,244 at ``W = 136``), and there are at most 1,023 merges
in a frame. Each row's list holds one label a run, six to a 64-bit word of
the label-row memories. When a run's group meets a label above that no run
of this row has taken yet, that label is absorbed into the group. When the
label above has been taken already, the group is absorbed into it instead and
becomes a dead front, which the row end repoints. So the only labels of the
row's own list that can be dead at its end are its dead fronts.

The repointing walks the row's absorbed labels from the last one absorbed
back to the first. A label's parent is either a root or a label absorbed
after it, which the walk has already pointed at its root. The walk keeps the
last label it wrote and that label's root, so a label whose parent is that
label costs one read and one write (8 cycles, ``D8``), and only the
others need a second read (16, ``D16``). In a chain, where one run
closes many arches and each absorbed label points at the next, every label
but the first is of the cheap kind. For example, a row that closes about
``R/6`` nested arches at once costs about ``8R/6`` cycles of repointing
instead of ``2.7R``. The labeler's unit test has that case at ``W = 7680``
(638 arches, then dense rows). With release 1.0's walk the row queue peaked
at 55 of its 66 words there, and at 27 for ``W = 4096``, where the walk with
two reads a label had needed 115 and 59. With the list pass of release 1.1
below it peaks at 16 and 12.

The closing row followed at once by a row that looks up each absorbed
label was the one pattern that the queue did not cover (review finding P7).
In legal masks it is about ``K = (R - 2)/6`` nested arches of 2x2 blocks,
closed by a bar over two rows while their left legs go on. The first closing
row ``c`` takes each leg (``K`` steps), then the bar meets the ``K`` right
legs (``K`` steps and ``K - 1`` merges, each one a dead front) and the row end
repoints ``K - 1`` labels. Row ``c + 1`` then meets each leg again, and each
leg's label is one that row ``c`` absorbed.

Cycle counts are read off the RTL. An operation given to the feature unit in
cycle ``t`` is answered in ``t + 6`` (one cycle into its queue, four in its
pipeline with the macro read, one in the labeler's return register), and the
unit takes one operation a cycle. A repointing step with one read takes 8
cycles (read, wait, write) and with a second read 16. A lookup in the scan
stops the engine from the cycle that finds a label that is not a root to the
step that uses it: 12 cycles with one read, 19 with two, 3 when the four-entry
cache holds the label.

**Release 1.0** (the lookup in row ``c + 1``): with one read a lookup the two
rows take about ``3K + 8K + 2K + 12K = 25K`` cycles and with two reads about
``32K``. They have ``2R = 12K`` cycles of input plus the queue, ``4,224``
cycles, so the queue runs out at about ``K = 325`` with one read and ``K =
211`` with two, that is from ``W = 3,900`` and ``W = 2,540``. The rows of
dense legal pairs that follow give almost nothing back, and the measured
onsets are lower (2,560 to 2,816 with one read, 2,304 with two, P7), so these
sums leave out some cost that the unit test sees. The measured peaks at
``W = 2048`` and 2,304 are 14 to 17 words (900 to 1,100 cycles) above them.

**Second attempt: the row's list is translated at its end.** The row-end
repointing already finds the root of each label that the row absorbed as a
dead front, and a label in the row's list can die only that way, because
every label in the list was a root and touched in this row when it was
written, and a merge that keeps the row's group absorbs only an untouched
label. After the repointing the labeler therefore reads the row's list back,
replaces each label that is not a root by its feature word's link (one read,
now the root), and writes each word back before the next row reads it. The
reads go one a cycle into the feature unit, whose answers come in order, so
the pass takes about ``n + 16`` cycles for a row of ``n`` runs, and row
``c + 1`` finds only roots. The pass runs only when ``16 D >= n`` for ``D``
dead fronts in the row, where the lookups that it saves would cost about as
much as the pass; otherwise the next row looks up the few dead labels as
before. Storage added: one bit a feature operation in flight (16), a word
being assembled, and counters, some 150 flops.

With one read a lookup row ``c`` takes ``3K + 8K + (K + 16)`` and row
``c + 1`` about ``2K``, ``14K`` in all. With two reads, which come from the
outer arch being absorbed into a column at the left edge in row ``c + 1``,
the list now holds that arch's label on every leg, which then hits the cache
(3 cycles a leg): ``17K``. Against ``12K + 4,224``:

.. list-table::
   :header-rows: 1

   * - W
     - K
     - budget ``12K + 4224``
     - 1.0, one read ``25K``
     - 1.0, two reads ``32K``
     - translated, one read ``14K``
     - translated, two reads ``17K``
   * - 2,304
     - 191
     - 6,516
     - 4,775
     - 6,112
     - 2,674
     - 3,247
   * - 3,072
     - 255
     - 7,284
     - 6,375
     - 8,160
     - 3,570
     - 4,335
   * - 4,096
     - 341
     - 8,316
     - 8,525
     - 10,912
     - 4,774
     - 5,797
   * - 7,680
     - 639
     - 11,892
     - 15,975
     - 20,448
     - 8,946
     - 10,863

By these sums the translated list keeps both cases inside the budget at
every width up to 7,680, with about 1,000 cycles (16 queue words) to spare in
the worst one. That is about what the sums missed for release 1.0, so the
two-read case at ``W = 7680`` is the one to watch in the labeler's unit test
at the contract rate.

The unit test at the contract rate measured this second attempt. Legal
arches now close up to ``W = 4096`` with one and with two reads a lookup (peak
59 of 66 words at 4,096), but ``W = 7680`` still overruns, and not in row
``c + 1``. A trace of row ``c`` at 7,680 shows why: its scan ends 1,884 cycles
behind its input, because the bar's 638 merges take 3 cycles each (three
extracts in flight, each answered 9 cycles later), and the walk then takes
4,189 cycles for 523 labels, 8 a label, when the queue overruns. The walk
alone needs ``8K = 5,112`` cycles against the queue's 4,224, so the sums above
missed that a row's own row-end work must fit in the queue, not only the pair
of rows.

**Third attempt: the pass resolves a chain without the walk.** In the closing
row the bar absorbs each arch into the next outer one, so the list holds the
legs in order ``A0, A1, ..., A(K-1)`` and each ``Ai``'s parent is ``A(i-1)``,
the label just before it in the list. The pass therefore runs before the
walk. It keeps the last label it resolved and that label's root, and a dead
label whose parent is that label takes the same root. Every other parent
abandons the pass: the walk then runs as before and a second pass takes each
link as the root. When the first pass succeeds, the row's dead fronts are
dropped without the walk, because no list entry names them any more and a
lookup reads only labels of the previous row's list.

Row ``c`` then costs its steps, ``3K`` for the merges and ``K + 16`` for the
pass, about ``5K`` beyond its input at most, and the walk's ``8K`` is gone.
At ``W = 7680`` that is about 3,200 cycles against the queue's 4,224, and the
measured peaks are below it:

.. list-table::
   :header-rows: 1

   * - W
     - 1.0, one read
     - 1.0, two reads
     - second attempt, both
     - third attempt, one read
     - third attempt, two reads
   * - 2,048
     - 49
     - 63
     - 27
     - 2
     - 8
   * - 2,304
     - 56
     - dropped
     - 31
     - 2
     - 9
   * - 3,072
     - dropped
     - dropped
     - 43
     - 4
     - 14
   * - 4,096
     - dropped
     - dropped
     - 59
     - 7
     - 20
   * - 7,680
     - dropped
     - dropped
     - dropped
     - 17
     - 41

The figures are peak queue words of 66 in the labeler's unit test at the
contract rate. In the two-read case the legs of row ``c + 1`` hit the cache
once the outer arch has gone into the edge column, 3 cycles a leg, which is
most of the difference. A pass that is abandoned costs at most ``n + 16``
cycles on top of the second attempt's row end, and it is abandoned only where
a dead label's parent is not the label before it in the list.

Two more cases of the same family came up in the review of this section
(review findings L2 and L3). The mirror image of the arches, with the bar
under the left legs and the right legs going on, absorbs labels that are
still untouched, so nothing is dead at the row end and the right legs look up
each absorbed label in the same row, 12 cycles each past the four-entry cache.
With the third attempt alone it overran from ``W = 4608`` in the unit test. A
row whose one dead label is carried by many runs does not start the pass
(``16 D < n``), and the next row then pays a cache hit for each of them.

**Lookups issued ahead of the scan (mirrored arches).** In the mirrored row
the bar takes ``A0`` and absorbs ``A1`` to ``A(K-1)`` while they are still
untouched, each straight into ``A0``, so every right leg's label is one read
from its root. The labels of the row above reach the scan through the list,
in order, well before their runs do. We put a queue of 8 labels between the
list and the scan. A label entering it has its root flag checked (two cycles),
and one that is not a root is read from the feature unit at once, so up to 8
reads are in flight and each answers 6 cycles later. The scan then takes the
label's link, an ancestor in the same component, instead of the label, and
the usual flag check at the load tells whether it is a root now. A read ahead
is issued only while no extract or lookup is in flight, and a merge waits for
the reads ahead to come back, so that each answer of the feature unit still
has one owner.

The right legs then cost about two cycles each instead of 12, so the mirrored
row takes about ``3K`` for the bar's merges and ``2K`` for the legs, ``5K`` in
all, against its ``R = 6K`` cycles of input: about 3,200 cycles at ``W =
7680``, where it took about ``15K`` before. The added storage is 8 queued
labels with their state, the two check stages and their 32-bit group of root
flags, about 150 flops, and a second read port of the root flags.

Measured in the unit test at the contract rate, the mirrored arches now close
at every width up to 7,680, and the reads ahead also serve the arches' row
``c + 1`` in the two-read case, where the cache used to take 3 cycles a leg:

.. list-table::
   :header-rows: 1

   * - Case (peak queue words of 66)
     - W = 2,048
     - 4,096
     - 4,608
     - 7,680
   * - mirrored arches, before
     - 29
     - 62
     - dropped
     - dropped
   * - mirrored arches, reads ahead
     - 3
     - 11
     - 13
     - 25
   * - arches, two reads, before
     - 8
     - 20
     -
     - 41
   * - arches, two reads, reads ahead
     - 2
     - 8
     -
     - 18

A comb inside two nested arches, whose one label dies twice while every tooth
of the list carries it (review finding L3), peaked at 37 words at ``W = 7680``
before and at 1 with the reads ahead. The check stage costs the scan about
two cycles at the start of each row: the engine's cycles per row with rows
back to back rose from 58 to 60 at ``W = 128`` (budget 64), and the full-height
frames at 128 and 256 still peak at 1 word.

The block grew from 108,682 synthesized cells (release 1.0) to 110,844 with
the second attempt, 109,779 with the third and 110,019 with the reads ahead.

The second review of this section found a legal shape that the pass does not
resolve (review finding M1). A 2x2 blob just before the innermost left leg
puts a root between two links of the chain in the closing row's list, so the
pass gives up one entry before the end and the walk runs after all. At
``W = 7680`` that row needs about ``3K`` for the merges, ``K`` for the given-up
pass, ``8K`` for the walk and ``K`` for the second pass, about 8,300 cycles
beyond its input against the queue's 4,224, and the unit test drops the frame
(4,096 peaks at 59 words). The fix we would make next is to write each
resolved root back into the dead label's word during the pass, and to read a
parent's word again where it is not the label just resolved, because in
these shapes that parent was resolved earlier in the same pass. Whether that
holds for every legal row, so that the walk is never needed after a pass, is
not shown here.

After the last row the list build takes at most about 4,200 cycles (point
every first label at its root, then walk the labels in order through the
pipelined divider), against ``W + 16,256`` cycles allowed after the last
reduced pair.

Association and output
~~~~~~~~~~~~~~~~~~~~~~

A track costs its state read, the broadcast, ``256 / LANES`` candidates
streamed one a cycle in each lane, five cost stages, ``log2 LANES`` tree
levels and the claim. The bound is ``256 / LANES + 14`` cycles from the state
read to the claim, both cycles counted, so 128 tracks take at most 5,888
cycles at eight lanes, 8,960 at four and 18,176 at two.

The track unit reads a track's state in the cycle in which association takes
its request. The candidate stream starts two cycles later, and the lanes take
the predicted position and the area five cycles after the request, as the
prediction leaves the track unit and a cycle before the first candidate
reaches the difference stage. A track therefore takes
``256 / LANES + 11 + log2 LANES`` cycles from its state read to its claim
(140 at two lanes, 46 at eight), whether it is the only live track of the pass
or one of 128. The next request can be taken in the cycle before the answer,
so its stream starts right after the claim, and a pass serves a track every
``256 / LANES + 9 + log2 LANES`` cycles (138 at two lanes).

After association the track unit updates 128 tracks (about 4 cycles each),
scans 256 candidates for births and sends 640 records at five phases, about
7,300 cycles from list close to the last vector at eight lanes and about
19,600 at two, against the 20,000 required. The testbench's workload measures
17,665 cycles of association and 19,000 cycles to the last vector at two
lanes.

Self-test
~~~~~~~~~

March C- makes 10 operations per word, so a session over 256 words takes
2,560 cycles plus a few for the pipeline and the waits around the run flag.
Three sessions take about 7,800 cycles against the 16,000-cycle slot. The
sessions bound the peak macro power: 22 mW for the eleven 256x64 macros,
21 mW for the six 256x128, and 17.8 mW for the rest.

Clocks and resets
-----------------

``clk`` (0.741 ns) runs every unit but the register file, which runs on
``hclk`` (2.5 ns). The two are asynchronous. Only ``otg_cdc`` carries signals
between them: the configuration set and the status copy by request and
acknowledge handshakes with held data, events as toggles, and the self-test
request and result. Every crossing uses ``otg_sync``.

``rst_n`` passes through ``otg_reset_sync`` (asserted at once, released after
two edges). ``hresetn`` is used directly and synchronously, because AMBA
releases it in step with ``hclk``. Each reset is synchronized into the other
domain, and each crossing is held in reset while either side is. All
registers but the reset synchronizer's reset synchronously, because the kit's
scan flops have no asynchronous reset.

Clock gates: one per lane, one for the association tree, one for the track
unit and one for the self-test controller. All are open in test mode.

Timing budget
-------------

At SS, 0.63 V and 100 C a stage has 741 ps. Taking off the setup
uncertainty (22 ps), 5% OCV on the data path (about 29 ps) and on the
unshared clock path (about 15 ps), and the scan flop's clock-to-output and
setup (about 95 ps in LVT) leaves about 580 ps of logic and wire.

The macro views are typical only, so sign-off derates them by 10%. A read is
then 240 ps, so each wrapper registers the macro output with no logic in
front of it. The pixel inputs leave ``741 - 370 - 22 = 349`` ps to their first
register, and the vector outputs ``741 - 330 - 22 = 389`` ps from their last.
Both are registered at the edge of the block.

Test
----

Scan uses 16 chains within 10% of each other in length. Flops are swapped
to scan flops after the floorplan and stitched by location after global
placement. The synchronizer flops stay out of the chains. In the ``shift``
mode ``test_mode`` and ``scan_en`` are 1, every clock gate is open, the reset
synchronizer is bypassed and the macros are disabled. A chain that passes from
``hclk`` flops to ``clk`` flops does so through a lockup latch.

The self-test instance map, with each macro's fail bit, is in the self-test
map document.

Size and lane count
-------------------

``LANES`` is the legal value (2, 4 or 8) whose synthesized netlist is nearest
the planned 85,000 cells. Synthesis gives 118,984 cells at eight lanes,
112,593 at four and 108,711 at two, so the block is built with two lanes. The
labeler alone is about 58,000 cells and each lane about 1,900, so the lanes
are far from half the block as first estimated. The count by unit is in the
runs record of the lane count.

Floorplan
---------

The outline is fixed at RTL freeze, at 66% utilization of the routed layout
in a 3:2 rectangle. Utilization counts standard cells, taps and macros over
the core, without fillers and decaps. The trial runs showed the clock trees,
hold buffers and repairs adding about 10% to the synthesized area (scan flops
counted), so the core is sized on the routed figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Routed area (cells, taps, macros), run route_2
     - 38,752 um2
   * - Core area at 66%
     - 58,715 um2
   * - Core (3:2, on the 2.16 um row grid)
     - 298.08 x 198.72 um = 59,234 um2
   * - Die (2.16 um margin)
     - 302.40 x 203.04 um = 61,399 um2
   * - Synthesized area with scan flops, macros
     - 17,253 + 19,207 um2 (61.6% of the core)

On this outline the routed layout measures 64.9% (run route_5).

Data flows west to east. The north band holds, from west to east, the
difference lines, the mask lines, the label row and the label features, in
column pairs whose pins face a shared 14 um channel (MY on the west of a pair,
R0 on the east). The track state pair stands on the east edge below the band,
beside the track unit, the candidate records at the south edge centre-east,
between the labeler and the lanes, and the lane banks east of the records,
one stack of eight for each lane. The second lane's stack stands one bump
pitch (50 um) east of the first, so both stacks sit alike between the chip's
supply bumps. Pixel pins are on the west edge, vector pins on the east edge (M4
and M6), and the AHB-Lite, interrupt, test, clock and reset pins on the south
edge (M5). Signals route on M2 to M7.

Power grid
----------

The chip feeds the block from bumps on a 50 um grid for each rail, VSS offset
by half a pitch in both axes, and each bump lands on the M9 straps under its
16 um pad. The feed points of the IR analysis put the first VDD bump 12.5 um
from the die's south-west corner in both axes (``scripts/bump_sources.py``).
The chip must place the block on that phase of its bump grid, or the drop
must be read again, because the lane banks are placed against it. The block's grid is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, spacing, pitch (um)
     - Where
   * - M1, M2
     - 0.018 rails on every row
     - cells
   * - M5
     - 0.12, 0.072, 5.4
     - core
   * - M5
     - 0.12, 0.072, 1.08
     - over every memory, on its M4 supply pins
   * - M6
     - 0.576, 0.096, 5.4
     - core, over the memories too
   * - M7
     - 0.544, 0.4, 5.4
     - core
   * - M8, M9
     - 2.0, 1.0, 6.0
     - core

M8 and M9 carry no signal, so they take the widest straps that the rules allow
(2 um, with 1 um between them). The memories set the grid. Every memory draws
its Liberty power (about 3.8 mW at 1.35 GHz, whatever its size) plus the
specification's figure for its kind, so a lane bank draws 4.3 mW on 68 um2.
The first grid (1.6 um M8 and M9 straps at 12.96 um, M5 over the memories at
5.4 um, the second lane's stack on the east edge, 30 um from the nearest VDD
bump) dropped 8.5% at those banks. Wider M8 and M9 straps spread the current
from the bumps, the finer M5 straps over the memories collect it from their
pins, and the second lane's stack now sits under a VDD bump column. M6 straps
of the memories' own, at 2.16 um, were tried too. The cells' M6 was then cut
at each memory's edge, and the router's check found 384 V6 cut spacing faults
where the two via arrays met, so M6 stays one grid.

Memories in one column stand 0.576 um apart, and groups side by side 1.08 um
apart, so that no two obstructions meet at a corner. Rows stop 0.216 um short
of every memory and one row height above and below it, so that no rail ends
inside one. Without these gaps the router left 7,758 violations, most of them
rails that ended 2 nm inside a memory.

Clock trees
-----------

Each clock gets one tree of LVT buffers (x4 to x24, root x16), estimated on
M5 and routed on M5 to M7, aiming at 50 ps of slew at the registers and 30 ps
of skew. The memories' clock pins are taken off before the tree is built and
hung on it afterwards, each on a buffer of its own fed two levels above the
leaf net of its nearest flop. A memory is then clocked about one buffer
earlier than its flops. Its inputs ask about 50 ps of hold, which that edge
gives back, and its large clock pin stays off the upper nets that the tree
was balanced without. Hung straight on the tree, five memories loaded one
upper net to 148 fF and a 322 ps slew, and split the vector port registers by
56 ps.

Clock gates sit near the root of their branch. Their enable paths lose the
tree's latency (about 200 ps) and meet timing with that in.

Implementation flow
-------------------

Every stage writes a database and a DEF and is a make target: synthesis,
floorplan (macros, pins, grid, taps, scan swap), placement (global
placement, scan stitching, repair, legalizing, setup repair), clock trees
(with repair in every mode at both corners), routing (global route, repair
on global routes, detailed route), repair on the extracted routed database,
and finish (fillers, parasitics, netlist, DEF, SDC per mode, GDS). Timing
repair runs on six scenes at once, ``func``, ``mbist`` and ``shift`` at the
slow and the fast corner, so hold on the scan paths is repaired in the shift
mode where those paths are live. The kit has one set of extraction rules,
which serves both corners.

The block is one level, so the sign-off command's timing of it is its flat
timing. The hand-off views (``make views``) are the GDS, a LEF abstract, a
Liberty model for each corner, each written in a session of its own from
constraints without port drivers, the netlist, one SPEF (the kit's single set
of extraction rules gives the same parasitics at both corners), DEF and the
SDC of each mode.

RTL freeze
----------

The RTL is frozen as of commit ef63f56, with the outline above (core 298.08 x
198.72 um, die 302.40 x 203.04 um). From then on an RTL change needs a reason
from a report, a review or a failing test, and its commit message names it.
Testbench, constraints and flow may still change. CI runs the coverage check
from the freeze on.

