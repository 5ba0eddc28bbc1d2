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

The labeler cuts each reduced row into runs and walks them beside the runs of
the row above. Let ``R = W/2`` be the reduced row length, which is also the
row's budget in cycles. Every set pixel of the reduced mask lies in a 2x2 block
of set pixels (the opening leaves 3x3 blocks and the reduction ORs 2x2 groups
of them), so every run is at least 2 pixels long, every gap at least 1, and a
row has at most ``(R + 1)/3`` runs. Pixels join their 8 neighbours. A frame
gives at most 1,024 labels, and each merge kills one of them, so a frame has
at most 1,023 merges, and so at most 1,023 dead fronts and absorbed labels.

A merge keeps the group that is already on the row. When a run's group meets
a label above that no run of this row has taken yet (an untouched label),
that label is absorbed into the group. When the label above has been taken
by an earlier run of the row, the group is absorbed into it instead and
becomes a dead front. So a touched label can die only as a dead front, and
the only dead labels that the row's own list can name are its dead fronts.
A run that starts two or more pixels left of the run above opens a label
first (``e``), as the labeling rules in the interface specification demand,
and once the 1,024 labels are given such a run instead takes the label above
for its part from one pixel left of that run (a partial run).

Cost of a row
^^^^^^^^^^^^^

A row's cycles are a sum over counts that the mask limits. The coefficients
are read off the RTL and were checked with counters in the labeler's unit
test:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Count
     - Limit
     - Cycles
   * - steps ``S``: one per run end, per run of the row above, and per run
       that opens a label and then merges (``e``)
     - ``S <= n + m + e``, with ``n + m <= 2(R + 1)/3`` for ``n`` runs in the
       row and ``m`` above, and ``e`` taking one of the 1,024 labels each
     - 1 each
   * - extracts ``X``: every merge but a fresh front
     - 1,023 a frame
     - 2 each on top of the step (the answer takes a scan cycle, and a
       fourth extract waits for the first, six cycles after it)
   * - fixed row end ``F``
     - one a row
     - ``F <= 16 + W/256``: flush, the mask and list writers, the restart of
       the paths of the row above (35 measured at 7,680, 16 at 128)
   * - list pass, when it runs
     - ``n`` list entries
     - ``n + 15``
   * - pass misses ``u``: a dead label whose parent is dead and not on the
       pass's stack of 16
     - ``u <= D``
     - about 25 each, and 8 for each further read of the chase
   * - walk, when the pass does not run
     - ``D8 + D16 = D``, the named dead fronts
     - 8 each, 16 where the parent is not the label walked just before
   * - lookups in the scan: read ahead, cache hit, slow path
     - one per run of the row above whose label is dead
     - 0, or up to 7 for the first labels of a row; 3; 12 with one read, 19
       with two
   * - partial runs, after the label limit
     - ``n``
     - 1 each, the products' cycle

So a row takes::

   T = S + 2X + F + E + L

where ``E`` is the pass or the walk and ``L`` the lookups and waits. A label
that died before it left its list word is read ahead of the scan, eight
labels ahead, and costs nothing unless the scan reaches it within the read's
7 cycles. One that died within those eight labels takes the cache of the
four latest absorbed labels, or failing that the slow path, so slow lookups
need more absorbed labels than the cache holds within eight runs of the row
above. The pass
runs when ``D >= 2`` and ``16 D >= n``, and never on the last row. ``D`` counts
only named dead fronts. A row's input comes in the first half of its time, at
two pixels a cycle, so the work that waits for the row's last pixels (its last
runs, their merges and the row end, ``T_tail``) cannot start before ``R/2``.
A row therefore falls behind by::

   lag = max(T - R, T_tail - R/2)

and a row with ``T < R`` gives back ``R - T``. The row queue holds 66 words
of 64 pixels, and each row starts a new word, so it holds ``Q = 66 x 64 x R /
(64 ceil(R/64))`` cycles of input: 4,224 where ``W`` is a multiple of 128,
2,244 at ``W = 136`` and about 3,990 at 2,056. The condition for no overrun
is that over every stretch of consecutive rows the lags, less what the rows
in between give back, stay below ``Q`` less half a row, since the input can
run half a row ahead of its average. The queue words then peak at about the
lag over 64, when the rows behind are dense. A frame that breaks the
condition, legal or not, finds the queue full and is dropped as the
interface specification describes (labeler overrun).

Design of the row end
^^^^^^^^^^^^^^^^^^^^^

Five rules keep ``E`` and ``L`` small. They come from the failing cases of
the reviews of this section (design review, M1 to M3, M6 and N3 to N7).

- A fresh front that no list entry names (a label opened by the run and
  merged into a touched label before the run ends) stays off the stack. No
  later row can look it up, so it costs the row end nothing (M2).
- A lone dead front needs no walk. Only a dead front can take a touched
  label, so its parent is still a root at the row end, and a lookup of it in
  the next row reads one link, as after the walk.
- The list pass never falls back to the walk. Reading the list in order, a
  dead label's parent is a root, or a dead label whose first entry came
  earlier in the list, because the parent's arch encloses the label's arch.
  The pass keeps up to 16 resolved dead labels with their roots as a stack in
  nesting order: a label resolved through its parent's entry goes just above
  it and the entries above the parent are dropped, and one resolved through a
  root or a chase is pushed, the chase's first parent with it. A full stack
  drops its bottom entry, and every eighth entry dropped has its root written
  into its feature word, so that a chase that reaches a dropped label ends
  within eight reads (an outer nest holding groups of deep nests, each group
  closing into the outer one). A parent that is neither a root nor on that stack
  is read again (a chase, one read for each link) while the younger reads in
  flight are dropped, and the pass then restarts at the list word in
  progress and skips its entries already resolved (M1). The pass takes each
  answer a cycle after it comes, once the root flags of the link's group have
  been read through the port of the scan's check stage, which is idle during
  the pass.
- Extracts, reads ahead and lookups can be in flight together. A queue of
  16 records the owner of each answer in issue order, so a merge no longer
  waits for the reads ahead, nor a read ahead for the extracts (M3).
- A partial run's products (its sums of ``x`` and ``y``) are formed in the
  cycle after its take, where a shift-and-add took 12 cycles. A run that
  starts left of the run above costs its steps only, also after the label
  limit (N4).

Worked cases
^^^^^^^^^^^^

The figures below use the coefficients above, with ``F = 16 + W/256``.

.. list-table::
   :header-rows: 1

   * - W
     - 128
     - 136
     - 2,304
     - 4,096
     - 7,680
   * - ``R``, most runs a row
     - 64, 21
     - 68, 23
     - 1,152, 384
     - 2,048, 683
     - 3,840, 1,280
   * - ``Q``, less half a row
     - 4,192
     - 2,210
     - 3,648
     - 3,200
     - 2,304
   * - rows back to back with no merge, ``T - R``
     - -4
     - -6
     - -358
     - -650
     - -1,233
   * - every merge in one row, a comb under one bar, lag
     - 46
     - 50
     - 600
     - 1,056
     - 1,453
   * - every merge in one row, nested arches closed by one bar, lag
     - 38
     - 40
     - 227
     - 386
     - 696
   * - the same with one miss for every 16 nested arches, lag
     - 38
     - 40
     - 527
     - 911
     - 1,696
   * - nested arches with a column between each two right legs, closed by
       one bar (N2), lag
     - 41
     - 47
     - 353
     - 605
     - 1,116
   * - a comb of one dead label, each tooth beside a new blob under one bar
       (M3), lag
     - 24
     - 26
     - 213
     - 372
     - 687
   * - stripes of pitch 5 moving two columns left every two rows, ``T - R``
     - -9
     - -11
     - -436
     - -787
     - -1,490
   * - one merge in every row, dense rows, ``T - R``
     - -2
     - -3
     -
     -
     -
   * - one named dead front in every row, dense rows, ``T - R``
     - 3
     - 3
     -
     -
     -

Rows back to back with no merge give back about a third of their budget, and
4 cycles at ``W = 128``. The comb gives one row ``m`` overlaps and up to 1,023
extracts (``T_tail = m + 1 + 2M + F``). The nested arches close ``K = (R -
2)/6`` arches in one row with ``K - 1`` dead fronts, so ``T_tail = K + 2(K - 1)
+ F + (K + 16)``, and the next row finds only roots. A miss needs 16 arches nested
between the parent and the label, so it comes at most once for each 96 pixels
of the row above. With a column between each two right legs (``K = (R + 3)/9 - 1``) the bar
absorbs each column, still untouched, and then dies into the next arch, so
``T_tail = 2K + 4K + F + (K + 15)``. In the comb with blobs each tooth costs a step and a read
ahead that lands in time, and each blob a step and an extract, 4 cycles for
6 pixels. Moving stripes make every other row open a label (``e``) on each
run, or take a partial run once the labels are given, 3 cycles a run of 5
pixels either way.

At the smallest widths a merge in every row can last as long as the labels
allow, 1,023 rows. One extract a row costs 2 cycles and fits the rows' slack.
A named dead front in every row needs no walk now, and its lookups in the next
row come from the reads ahead, so such a row takes at most ``41 + 2 + 16 + 7``
cycles at ``W = 128`` (45 steps at 136), because a row that closes an arch
holds at most ``(R + 1)/3 - 1`` runs. That is 3 cycles over at both widths,
so 1,023 such rows would need 3,069 cycles, against 4,192 at 128 and 2,210 at
136. Two named dead fronts in a row start the pass, ``n + 15`` more, and by
the sums such rows go over by about 20 cycles at both widths. In the densest
arrangement we found, each arch that closes so takes a lane of 7 pixels for 5
rows (its fresh label needs an empty row above it, then its top in two rows,
its legs in one and the closing run in one more), so a row of 64 or 68 pixels
closes at most 9 arches in 5 rows and holds about 15 runs, and the rows
without a pass give cycles back. That is not proved for every mask, and the
sums do not show it, so this class (named dead fronts in the rows of
``W = 128`` and 136) is the one that the bound does not cover. The unit
test has the densest cases of it that we could build: one arch closing in
every row (M2 with named fronts), meshes (M6), and eight and nine lanes of
arches with two dead fronts in most rows. The measured figures are below.

Under the same rules a frame that comes faster than the input rules allow
still overruns: at twice the contract rate a row has ``R/2`` cycles, and dense
rows already take ``2R/3``.

Measured against the sums
^^^^^^^^^^^^^^^^^^^^^^^^^

The labeler's unit test runs each case at the contract rate and checks its
list against the model. Where rows that are dense follow a row that falls
behind, the queue holds between ``lag/64`` and ``(lag + R/2)/64`` words,
since part of the late row's own input can still wait. Where sparse rows
follow, the current-row path takes a whole row in a few runs and the queue
stays near empty whatever the lag.

.. list-table::
   :header-rows: 1

   * - Case
     - W
     - Sums
     - Expected words
     - Measured peak
   * - legal nested arches, one read a lookup, dense rows after
     - 2,304 / 4,096 / 7,680
     - lag 227 / 386 / 696
     - 4-13 / 6-22 / 11-41
     - 2 / 7 / 17
   * - the same with a blob in the chain (M1)
     - 4,096 / 7,680
     - as above
     - 6-22 / 11-41
     - 7 / 17
   * - a column between each two right legs (N2)
     - 2,304 / 4,096 / 7,680
     - lag 353 / 605 / 1,116
     - 6-15 / 9-25 / 17-47
     - 7 / 15 / 32
   * - an outer nest around two and four groups of nests, dense rows after
     - 7,680
     - lag about 900 (three chases of at most eight reads)
     - 14-44
     - 16 / 17
   * - comb closed by one bar, 1,023 merges at 7,680
     - 128 to 7,680
     - lag up to 1,453, sparse rows after
     - 1 to 2
     - 1 to 2
   * - comb of one dead label with blobs (M3)
     - 4,608 / 7,680
     - ``T - R < 0``
     - 1
     - 1 / 1
   * - widening stripes, one to three unnamed fronts a row (M2)
     - 128 / 136
     - ``T - R < 0``
     - 1 to 2
     - 1 / 2
   * - small arches, a named dead front in every row (M2)
     - 128 / 136
     - ``T - R`` up to 3, up to 3,069 in a frame
     - up to 48 / over
     - 1 / 2
   * - small arches in eight and nine lanes, two named dead fronts and the
       pass in most rows
     - 128 / 136
     - ``T - R`` about 20 in those rows
     - over / over
     - 1 / 2
   * - diagonal mesh, pitches 6 and 8 (M6)
     - 128 / 136
     - ``T - R < 0``
     - 1 to 2
     - 1 / 2
   * - stripes moving two columns left every two rows (N4)
     - 128 / 136 / 2,304 / 4,096 / 7,680
     - ``T - R < 0``
     - up to ``R/6`` pixels of burst
     - 1 / 2 / 3 / 8 / 18
   * - constrained-random legal frames, 900 frames over three seeds
     - 128 / 136 / 256 / 7,680
     -
     -
     - 1 / 2 / 1 / 29

The arches and their variants lie inside their ranges. Three cases differ
from the sums by more than a few words, and in each the sums are the looser
side. The small arches take the densest rows that could close an arch and a
read ahead 7 cycles late in every row, while the case built closes each arch
in a row of fewer runs and its reads ahead land in time, so no row goes over
its budget. In the lanes of arches the sums charge a step for each run end
and for each run above, while a run and the run above it that end together
(the posts) retire in one step. The unit test counts the engine's work in
each row (its cycles less those in which the scan waits for the row's next
run): at most 66 cycles at ``W = 128`` and 69 at 136, against budgets of 64
and 68, in rows that the rows after them make up for. The moving stripes keep the engine at about 0.8 cycles a pixel while
the row's input comes at two pixels a cycle, so up to a third of a row waits
in the queue within the row (18 words at 7,680), which a lag taken at the
row's end does not count. No legal case, directed or random, has come within
30 words of the queue's 66.

At the frame's end
^^^^^^^^^^^^^^^^^^

The row queue cannot be seen at the ports, but the end of a frame can, since
the list closes only after the last reduced row and its row end. When that
row closes nested arches by one bar, its tail ``T_tail = 4K + F + 14`` from the
worked cases comes on top of the time at which the list of the same frame
with its last row empty closes. That is the frame for which the sum holds. The
rows of the nest before the last give cycles back, so nothing else adds to
the tail, and since the closing row cannot start its tail before ``R/2`` the
sum is the looser side.

The top-level testbench checks this in its review run at ``W = 496`` (``R =
248``, ``K = 41``, ``F = 17``), where ``T_tail`` is 195 cycles. The arches frame
is 128 reduced rows high. It starts with a row of 79 small objects, so that
the arches take labels 79 to 119 and the closing bar meets labels of two flag
groups, and the nest closes in its last row. The run does not compare it with
the frame of the sum. It sends first a short frame of the same width, five
reduced rows that hold the same row of 79 small objects and then three empty
rows, so that frame gives labels 0 to 78 only. The arches frame's list must
close at most 195 cycles after the short frame's, each counted from the
frame's last beat (the time of the set's last record less
``VECTOR_LATENCY``). The two close 751 and 823 cycles after their last beats,
so the arches add 72 cycles. The plan states no margin beyond that of the
sums.

Earlier attempts
^^^^^^^^^^^^^^^^

Release 1.0 walked every dead front at the row end and looked up each
absorbed label in the next row, which dropped legal nested arches from
``W = 2304`` (review finding P7). Release 1.1 translated the closing row's
list to roots, resolved a chain in list order without the walk and read the
labels of the row above ahead of the scan, which closed legal, mirrored and
comb arches up to 7,680 (peak 25 words). Its pass gave up where a root sat
between two links of a chain and ran the walk after all, which dropped nested
arches with a blob in the chain at 7,680 (M1). Both releases' runs records
have the figures.

After the last row the list build takes at most about 4,200 cycles (point
every first label at its root, then walk the labels in order through the
pipelined divider), against ``W + 16,256`` cycles allowed after the last
reduced pair.

Association and output
~~~~~~~~~~~~~~~~~~~~~~

A track costs its state read, the broadcast, the candidate stream, five cost
stages, ``log2 LANES`` tree levels and the claim. The stream is as long as the
list. Each lane takes one candidate a cycle, so a list of ``n`` candidates
takes ``max(1, ceil(n / LANES))`` rounds, and an empty list still runs one
round so that the track gets its answer. The cycle figures in this section are
for a full list of 256. The bound is ``256 / LANES + 14`` cycles from the
state read to the claim, both cycles counted, so 128 tracks take at most 5,888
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
19,600 at two, against the 20,000 required. The testbench's workload, at
five phases, measures 17,665 cycles of association and 19,639 cycles to the
last vector at two lanes (sign-off run ``closing_10``).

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

The synchronizer that carries a reset into the other domain asserts at once,
so its output can change anywhere in that domain's cycle. Each half of the
crossing therefore resets on, and qualifies its enables with, a copy of it
registered once in its own domain (``core_in_reset`` in ``hclk``,
``fabric_in_reset`` in ``clk``), and every flop of the half sees the reset at
the same edge. The core half learns of ``hresetn`` at the first ``clk`` edge
after it falls, at most 0.741 ns later. A set copy taken at that edge still
gets the held set, because the fabric's registers reset only at the next
``hclk`` edge, at least 1.5 ns after the fall. This holds for the specified
clocks, and would not for a ``clk`` slower than about half of ``hclk``'s
period.

Clock gates: one per lane, one for the association tree, one for the track
unit and one for the self-test controller, and from release 1.3 one for each
register bank that loads in few cycles (clock gating, below). All are open in
test mode.

Clock gating
------------

In release 1.2 the registers and clock trees drew 56.0 mW of the 273.8 mW
in ``func`` at TT with the workload, and almost all of it at the flops'
clock pins, since a flop that holds its value costs nearly as much as one
that loads. Most banks load in a few percent of the cycles: a label's flags
when a merge touches that label, a queue entry when an operation is
issued, a memory's input registers when the memory is accessed. Release 1.3
therefore gates each such bank's clock.

Every gate is an ``otg_clock_gate``, the kit's latch-based cell. The latch
is open while the clock is low, so the gate passes the rising edge of a
cycle exactly when the enable is high in that cycle, which is the cycle in
which the bank's load condition would have selected new data. A gate's
enable is either the bank's load condition, and the register's code then
has no condition of its own, or a wider condition that is quicker to
compute, and the register keeps its load condition inside. Either way every
gated register holds the same value as in release 1.2 in every cycle,
except registers that had no enable before. Pipeline stages (the feature
unit's stage words, the divider's stages and the labeler's emit word) now
hold their word through a bubble, which no reader takes because each reader
is qualified by that stage's valid bit. The memories' request address and
data hold while the memory is not enabled, and the collars' address, data
and expected words while the collar is not selected, when no one reads
them. Equivalence cannot compare the two releases directly, because it
compares the memories at their pins, where the held request registers
differ while the memory is disabled. The testbenches, which are the same
for both releases, pass on both.

The smallest bank worth a gate is 16 flops. A gate costs about as much
clock power as two flops plus its share of the tree, so 16 flops that are
idle in most cycles save about 14 flops' worth. The flag arrays of 1,024
bits are gated in groups of 32 by label (``label[9:5]``), which is also how
the labeler reads them.

.. list-table::
   :header-rows: 1
   :widths: 24 30 10 36

   * - Unit
     - Banks
     - Gates
     - Enable
   * - labeler
     - root, touched and first flags, in groups of 32 labels
     - 96
     - a write to the group, frame start, row start or the list order
   * - labeler
     - row FIFO words, current runs, read-ahead labels, accumulator,
       spill and emit words, configurations, translation words and memo
     - 13
     - the bank's phase or its FIFO's occupancy
   * - labeler divider
     - 14 pipeline stages
     - 14
     - the stage before is valid
   * - feature unit
     - queue entries, stage words and results
     - 15
     - an issue to the entry, the stage's valid bit
   * - front end, crossing, counters
     - frame configuration, item, status and configuration copies,
       self-test result, event counters
     - 12
     - the take or launch of the handshake, an event
   * - memory wrappers
     - read register, request address and data, collar test registers
     - 98
     - a read issued, a memory access, a self-test operation

The 39 memory wrappers run on the free clock, also inside the association
lanes, so no new gate sits behind another. The label rows' request
registers stay on the free clock: their memory enable is decoded late in
the cycle from the labeler's run state, and as a gate's enable it missed
setup by 34 ps at the clock tree step.

Every register of the block resets synchronously, so a gated register that
has a reset must see the clock edges of that reset. The enable of such a
bank includes its reset (``~rst_n | load``), so it is open for every cycle
of a reset of any length, whether ``rst_n`` or ``hresetn`` comes alone or
both come together, and after the reset the bank holds the same value as in
release 1.2 for its first access. The labeler's gated banks have no reset: their
load conditions carry ``rst_n`` as a guard, so a gate that opens during a
reset loads nothing, as in release 1.2. An enable is formed from registers,
or from a port only where the port already reaches a register in the same
cycle, and never from a memory's read data.

With ``test_mode`` high, for scan shift and capture, every gate is open
through its scan enable, so the chains shift through gated flops as
through the others, and a capture clocks every flop. In the ``mbist`` mode
the wrappers' read registers load on every read that the self-test issues,
since ``read_issued`` follows the macro's read, and a collar's test
registers load while the collar is selected or the self-test resets, so
the self-test runs at 1.35 GHz exactly as before.

A gate is placed next to its bank and becomes a node of the tree one or two
levels above its bank's leaf nets. Its enable is launched at a leaf, about
330 ps into the tree at SS, and must settle before the gate's own clock,
which arrives about 150 ps earlier, less the gate's setup of about 40 ps.
An enable therefore has about 530 ps where a register's input has 720, and
the enables are a decode of a few registers and an OR. They are timed at SS
with the built tree in every mode. Where a load condition is decoded late in
the cycle, the gate opens on a wider condition from registers (the row FIFO
words open while their FIFO holds a word, the accumulator while the row is
scanned), or the bank stays on the free clock.

A gate passes no edge in a cycle whose enable is low, and with ``test_mode``
at 0 that gives each gated bank a shut condition that follows from the table:

- A collar's test registers have no edge outside a self-test. The gate
  opens while the collar is selected, while the self-test's reset flag is
  set, and while a test read, write or compare is in the collar's pipeline,
  so after the edges that follow a reset a collar's test clock stays still
  until the next self-test starts.
- A wrapper's request registers have an edge only in a cycle that accesses
  its memory, and its read register only in the cycle after a read is
  issued. An idle block therefore clocks neither.
- A flag group of 32 labels has an edge only at the frame's start (root and
  first flags), at a row's start and when the row end's translation or
  compression finishes (touched flags), in the cycle after a step writes a
  flag of one of its own labels, and, for the first flags, when the list
  order reads one of its labels. A touch of any other label leaves the
  group's clock still.
- A divider stage or a feature stage word has an edge only in the cycle
  after the stage before it holds a valid word, and a feature queue entry
  only when an operation is issued to it or the queue shifts.
- The crossing's copies and the event counters have an edge only in the
  cycle of their handshake's take or launch, or of their event, and those
  with a reset also in every cycle of it.

None of this shows at the ports, because every gated register holds its
value in a shut cycle and its load condition guards it in an open one. A
gate held open therefore costs only clock power. A gate that stays shut
where it should open loses a load, and a flag group whose touches go
unrecorded still labels correctly but slows the row end, which the
top-level testbench sees in the time at which the list closes (Labeler
worst case, At the frame's end).

These banks of 16 flops or more stay on the free clock: the pixel port
registers, which load in most cycles of a line and would lose the gate's
latency from their input budget, the vector output registers, the labeler's
descriptor words, whose load depends on input pins alone, the label rows'
request registers, the register file and the short collars of the
association banks (14 flops).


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
placement. Once the clock tree is built, each chain keeps its flops but
takes the ``clk`` flops of one leaf net together (clock trees, hold), and
its ``hclk`` flops and lockup latch stay where they were. The synchronizer
flops stay out of the chains. In the ``shift`` mode ``test_mode`` and
``scan_en`` are 1, every clock gate is open, the reset synchronizer is
bypassed and the macros are disabled. A chain that passes from ``hclk``
flops to ``clk`` flops does so through a lockup latch.

The clock gates open on ``test_mode``, not on ``scan_en``, so a capture
clocks every flop whatever the enables. Their enable logic is therefore not
observed by a capture, which a pattern set for stuck-at faults would have
to allow for.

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

Hold
~~~~

Hold binds only at the fast corner, and route_10 carried 11,945 hold
buffers (995 um2, 2.5% of the core's cells and macros) for it. They fall
into four classes by the endpoint that they protect:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Class
     - Buffers
     - Cause
   * - memory inputs
     - 4,696
     - The memories' views ask 50 ps of hold. The memory's own clock buffer
       gives back about 7 ps and the derate on the unshared clock path takes
       about 6 ps of that again.
   * - scan stitches
     - 4,401
     - Chains are stitched by location before the tree exists, so 14,463 of
       26,331 stitches join flops on different leaf nets, with a median skew
       of 14 ps on those that were buffered, 9 ps of it from the derate. No
       stitch within one leaf net needed a buffer.
   * - data inputs and the logic before them
     - 2,843
     - Launch and capture on different leaf nets, or on a gated and a free
       branch (up to 21 ps before derate), and the pixel inputs, whose
       minimum input delay is taken from a register 24 ps earlier on the
       tree than the front end's first registers.
   * - other
     - 5
     - scan enables and logic that reaches no flop

The repair also padded endpoints that met hold by little, on placement
estimates at the clock tree step (8,694 buffers for 2,791 failing
endpoints), and again after global routing and in the last repair. About
5,500 of the buffers protect paths that would meet the 3 ps margin on the
final parasitics without them.

The flow fixes each class at its cause:

- Once the tree is built, each chain keeps its flops but takes the flops
  of one leaf net together, at the place of the first of them. A chain then
  changes leaf net about once for each leaf net that it crosses (2,226
  times in all, against 16,324 as stitched).
- Hold repair uses the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT),
  which give up to twice a buffer's delay in the same area. They stay
  barred everywhere else.
- Before routing, hold repair mends only the endpoints that miss its 3 ps
  margin. The last repair, on extracted parasitics, mends those that miss
  8 ps, since sign-off read about 2 ps less hold than the flow. No endpoint
  is padded on an estimate.

With the clock gates in, the layout has 4,960 hold buffers (408 um2):
2,877 on memory inputs, 629 on scan stitches, 1,440 on data inputs and
the logic before them, and 14 others. Only stitches between leaf nets
still need them (605 of 2,664). The same flow on release 1.2's RTL, without
the gates, left 2,799.

The memory inputs keep their hook two levels above the leaf net. On
release 1.2's RTL a third level took another 1,071 buffers off (2,799 to
1,728), but the flow's setup slack fell from +15.9 to +7.3 ps, so the
memories' own inputs would bind.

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


Release 1.3 changes the RTL after freeze for clock gating alone. Its reason
is release 1.2's power report, in which registers and clock trees drew 56.0
of the 273.8 mW in ``func`` while most banks loaded in a few percent of the
cycles. The testbenches stay as they were in release 1.2.
