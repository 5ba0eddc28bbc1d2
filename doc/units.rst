Unit interfaces
===============

The top level (``tinikling_otg``) joins the units below. Every signal here is
on ``clk`` unless it is named as a fabric signal, and every pulse is high for
exactly one cycle. Units in the core take ``rst_n`` as a synchronous,
active-low reset: the top gives them ``func_rst_n``, which is low while the
core is in reset and all through a memory self-test. Only ``otg_vecout`` and
``otg_counters`` also run through a self-test, on ``core_rst_n``.

Memory wrappers
---------------

Every macro sits in a wrapper named after its shape, with its self-test
collar inside:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Ports
   * - ``otg_sram_256x64``
     - fakeram_256x64
     - single port
   * - ``otg_sram_256x32``
     - fakeram7_256x32
     - single port
   * - ``otg_sram_256x128``
     - fakeram_256x128
     - single port
   * - ``otg_sram_32x46``
     - fakeram_32x46
     - single port
   * - ``otg_sram_128x64``
     - fakeregfile_128x64
     - one read port, one write port, both on ``clk``

A single-port wrapper has ``clk``, ``test_mode``, ``ce``, ``we``, ``addr``,
``wdata``, ``rdata``, ``bist`` and ``fail``, and the parameters ``INDEX`` (its
bit in the self-test map) and ``SESSION`` (1 to 3). The 256x64 wrapper also
has ``GATE_REQUEST`` (1 by default), which at 0 keeps its request registers
on the free clock, as the label rows need. The two-port wrapper has
``rd_en``, ``rd_addr``, ``rdata``, ``wr_en``, ``wr_addr`` and ``wdata`` in
place of the first group.

Requests are registered at the wrapper's inputs. A read requested in cycle
``t`` (``ce = 1``, ``we = 0``) gives its data on ``rdata`` in cycle ``t + 3``,
and ``rdata`` then holds until the next read's data arrives. A write requested
in cycle ``t`` is in the array for a read requested in cycle ``t + 1`` or
later. A read and a write of one address never meet in a single-port wrapper,
and in the two-port one a read requested in the same cycle as a write to its
address returns the old word. There is no write mask. With ``test_mode`` high
the macro is never enabled.

Other wrappers: ``otg_clock_gate`` (``clk``, ``enable``, ``test_enable``,
``gclk``: the kit's integrated clock gate, with ``test_enable`` tied to
``test_mode``), ``otg_sync`` (``clk``, ``rst_n``, ``d``, ``q``: two flip-flops,
parameter ``WIDTH``) and ``otg_reset_sync`` (``clk``, ``rst_in_n``,
``test_mode``, ``rst_out_n``: asserted at once, released after two edges,
bypassed in test mode).

Front end to labeler
--------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``sof_taken``
     - a start of frame was accepted and opens a frame
   * - ``sof_dropped``
     - a start of frame was dropped (inside the gap, or cutting a frame)
   * - ``frame_cut``
     - the open frame was cut and is dropped; the labeler drops its state for it
   * - ``extra_beat``
     - a beat was discarded outside a frame
   * - ``frame_cfg``, ``frame_seq``
     - the open frame's configuration set and sequence number, held until the next ``sof_taken``
   * - ``red_valid``, ``red_pixels[1:0]``
     - two reduced pixels, ``i = 2n`` in bit 0 and ``2n + 1`` in bit 1
   * - ``red_row_first``, ``red_row_last``
     - with ``red_valid``: the first and last pair of a reduced row
   * - ``red_last_row``
     - with ``red_valid``: the pair belongs to the frame's last reduced row

The sequence number counts every start of frame, taken or dropped, from 0
after reset. The reduced stream never stalls. A reduced row of ``W/2`` pixels
comes as ``W/4`` pairs, at most one pair a cycle, and rows come in order.
Reduced rows start at least ``W/2`` cycles apart, during the flush at the end
of a frame too, so the labeler may work at one pixel a cycle on average. The
front end sends a frame's last reduced row within ``W + 64`` cycles of the
frame's last beat. The
labeler takes ``frame_cfg`` and ``frame_seq`` with its first reduced row.

Labeler to candidate store
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``cand_wr_valid``, ``cand_wr_index``, ``cand_wr_data``
     - candidate record ``index`` of the list being built (``otg_cand_t``), in any order
   * - ``list_close``
     - the list is complete: ``list_count`` (0 to 256) records, ``list_cfg`` and ``list_seq`` of its frame
   * - ``label_overflow``, ``cand_overflow``
     - pulses with ``list_close`` when the frame ran out of labels or had more than 256 candidates
   * - ``frame_overrun``
     - the frame overran the labeler and is dropped with no list, pulsed once its last reduced row has come

The candidate store decides at ``list_close``. If the previous list was
released, the new list is accepted (``list_accepted``), the two halves swap,
the store copies the list into the lane banks over ``bank_wr_*`` (index ``c``
goes to bank ``c mod 16``, word ``c / 16`` of the half in use), and then pulses
``pass_start`` with ``pass_count``, ``pass_cfg`` and ``pass_seq``. Otherwise
the list is dropped (``list_dropped``). ``rec_rd_valid`` and ``rec_rd_index``
read a record of the accepted list, with the data on ``rec_rd_data`` three
cycles later. ``list_release`` from the track unit frees the accepted list.

Association
-----------

The track unit sends one track at a time on ``req_valid``, ``req_ready`` and
``req_track`` (slot), in the cycle in which it reads the track's state. The
association takes ``req_qx``, ``req_qy`` and ``req_area`` exactly five cycles
after the handshake, when the prediction is out. ``otg_assoc`` answers on
``resp_*`` with the slot, a hit flag and the claimed candidate, and sets the
candidate's bit in ``claimed`` at the answer. The next request can be taken
in the cycle before the answer, and its stream starts two cycles after it,
once the claim is set. ``claimed`` clears at ``pass_start``. Lane ``l`` of
``LANES`` owns banks ``b`` with ``b mod LANES = l`` and streams its
candidates one a cycle. The lanes and the tree each have a clock gate, open
only during a pass.

Track unit to vector output
---------------------------

The track unit streams each pass's records on ``trk_*`` with a valid and ready
handshake, ``trk_first`` on the first and ``trk_last`` on the last. A pass
with no live track sends one null record (``dropped = 0``). After the last
record is taken on ``trk_*``, into ``otg_vecout``'s two-record buffer, it
pulses ``list_release``. It also gives ``assoc_cycles`` with ``assoc_done`` at
the end of association, ``live_tracks`` and ``track_overflow``.

``otg_vecout`` keeps the frame order. Each ``sof_taken`` adds a frame that
waits for its outcome. Outcomes come in frame order: ``frame_cut``,
``frame_overrun`` (joined with ``frame_cut`` at the top level) or
``list_dropped`` make it a null record with the drop flag, and
``list_accepted`` makes it wait for the track unit's set. Each
``sof_dropped`` adds a null record with the drop flag. When ``frame_cut`` and
``sof_dropped`` come in the same cycle, the cut frame is the older. A
``frame_abort`` from the self-test controller turns every frame that has not
begun its set into a null record with the drop flag. With ``hold`` high, no
new set begins, and ``in_set`` is high from a set's first record until its
last is taken. ``set_done`` pulses when a set's last record is taken, and
``vector_latency`` with ``latency_valid`` gives the cycles from
``list_accepted`` to that moment for a set from the track unit.

Self-test
---------

``otg_mbist`` takes ``start`` with ``inject`` and ``inject_macro``. It raises
``vec_hold``, waits for ``vec_in_set`` to be low, raises ``func_hold`` and
pulses ``frame_abort``, runs the three sessions over the ``bist`` bus, waits,
drops ``func_hold`` and ``vec_hold`` and pulses ``done`` with ``fail`` (a bit
per macro) and ``cycles``. The ``bist`` bus goes to every wrapper. Each
collar loads its own select register from ``bist.run``, so the run flag's
fan-out is a multicycle path. The controller changes ``run`` only while no
operation is issued, and waits 4 cycles after each change.

Register file and crossing
--------------------------

``otg_regs`` is the AHB-Lite slave on ``hclk``. ``otg_cdc`` carries the
configuration set, the status copy, the events and the self-test request and
result between the clocks, holding both halves of every crossing in reset
while either reset is asserted. ``otg_counters`` holds the core's counters,
turns unit pulses into the event bits, and pulses ``status_capture`` at each
``set_done`` and self-test end. It takes ``test_mode`` for its clock gates,
as every unit with clock gates does.
