Memory self-test map
====================

Every one of the 39 macros sits in an ``otg_sram_*`` wrapper with its own
self-test collar, and each collar owns one bit of the fail register. The
controller (``u_mbist``) broadcasts one bus to all collars and runs March C-
in three sessions, so that only one group of macros draws current at a time.
A collar takes part in a session when its ``SESSION`` parameter matches, and
it reports on the bit given by its ``INDEX`` parameter.

Sessions
--------

Each session walks 256 addresses with 10 operations per word, one operation
a cycle, so it takes 2,560 cycles. A collar whose macro has fewer words
ignores the addresses at or above its depth, so the 32x46 lane banks see 320
operations and the 128x64 track-state macros 1,280.

.. list-table::
   :header-rows: 1

   * - Session
     - Macros
     - Power at full activity
   * - 1
     - 11 x fakeram_256x64 (difference lines, label row)
     - 22 mW
   * - 2
     - 6 x fakeram_256x128 (label features, candidate records)
     - 21 mW
   * - 3
     - 4 x fakeram7_256x32, 2 x fakeregfile_128x64, 16 x fakeram_32x46
     - 17.8 mW

From the start being taken to ``done`` the test takes 7,693 cycles when the
vector port is outside a set: 1 cycle to see the port idle, 4 quiet cycles
after the run flag rises, 7,680 operations, 4 cycles for the last reads to
reach the fail bits and 4 quiet cycles after the run flag falls. Time spent
waiting for the vector port to close a set adds to this figure.

Instance map
------------

The map below is read from the final netlist of the build with ``LANES = 2``,
the lane count of the hand-off. ``make views`` writes it as a view of its own
(``tinikling_otg_mbist.csv``), with the collar of each macro, and the scan map
beside it (``tinikling_otg_scan.csv``, one row for each flop with its chain
and position). The table is generated from that view by
``scripts/mbist_doc.py``, and ``make check_views`` fails when the two differ.

Nothing in the map is taken from a list kept by hand. The macros are the
netlist's memory instances, and each collar is the wrapper's ``u_collar``.
The session of a collar is found by evaluating the logic in front of its
write register for each session number on the broadcast bus, and its index
by the inject number that inverts its low data bit. The fail bit is the bit of
``u_mbist.macro_fail_taken`` that the collar's fail register drives. The map
is refused unless every index is its own fail bit and every collar answers
exactly one session.

The lane banks are interleaved. Lane ``l`` holds banks ``b = l + LANES * j``
for ``j`` from 0 to ``16 / LANES - 1``, and bank ``b`` reports on bit
21 + ``b``. With two lanes, lane 0 has the odd bits from 21 to 35 and lane 1
the even bits from 22 to 36. The
label feature macros sit one level down, in ``u_labeler.u_features``. Each
shape has its own wrapper module (``otg_sram_256x64``, ``otg_sram_256x32``,
``otg_sram_256x128``, ``otg_sram_32x46`` and ``otg_sram_128x64``).

.. Generated from the self-test map view by scripts/mbist_doc.py; do not edit.

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro instance
     - Master
     - Session
   * - 0
     - ``u_frontend.u_diff_store.g_macro[0].g_wide.u_sram.u_macro``
     - fakeram_256x64
     - 1
   * - 1
     - ``u_frontend.u_diff_store.g_macro[1].g_wide.u_sram.u_macro``
     - fakeram_256x64
     - 1
   * - 2
     - ``u_frontend.u_diff_store.g_macro[2].g_wide.u_sram.u_macro``
     - fakeram_256x64
     - 1
   * - 3
     - ``u_frontend.u_diff_store.g_macro[3].g_wide.u_sram.u_macro``
     - fakeram_256x64
     - 1
   * - 4
     - ``u_frontend.u_diff_store.g_macro[4].g_wide.u_sram.u_macro``
     - fakeram_256x64
     - 1
   * - 5
     - ``u_frontend.u_diff_store.g_macro[5].g_wide.u_sram.u_macro``
     - fakeram_256x64
     - 1
   * - 6
     - ``u_frontend.u_diff_store.g_macro[6].g_wide.u_sram.u_macro``
     - fakeram_256x64
     - 1
   * - 7
     - ``u_frontend.u_diff_store.g_macro[7].g_wide.u_sram.u_macro``
     - fakeram_256x64
     - 1
   * - 8
     - ``u_frontend.u_mark_store.g_macro[0].g_narrow.u_sram.u_macro``
     - fakeram7_256x32
     - 3
   * - 9
     - ``u_frontend.u_mark_store.g_macro[1].g_narrow.u_sram.u_macro``
     - fakeram7_256x32
     - 3
   * - 10
     - ``u_frontend.u_pair_store.g_macro[0].g_narrow.u_sram.u_macro``
     - fakeram7_256x32
     - 3
   * - 11
     - ``u_frontend.u_pair_store.g_macro[1].g_narrow.u_sram.u_macro``
     - fakeram7_256x32
     - 3
   * - 12
     - ``u_labeler.g_row_macro[0].u_row.u_macro``
     - fakeram_256x64
     - 1
   * - 13
     - ``u_labeler.g_row_macro[1].u_row.u_macro``
     - fakeram_256x64
     - 1
   * - 14
     - ``u_labeler.g_row_macro[2].u_row.u_macro``
     - fakeram_256x64
     - 1
   * - 15
     - ``u_labeler.u_features.g_feature_macro[0].u_feature.u_macro``
     - fakeram_256x128
     - 2
   * - 16
     - ``u_labeler.u_features.g_feature_macro[1].u_feature.u_macro``
     - fakeram_256x128
     - 2
   * - 17
     - ``u_labeler.u_features.g_feature_macro[2].u_feature.u_macro``
     - fakeram_256x128
     - 2
   * - 18
     - ``u_labeler.u_features.g_feature_macro[3].u_feature.u_macro``
     - fakeram_256x128
     - 2
   * - 19
     - ``u_candidates.g_half[0].u_records.u_macro``
     - fakeram_256x128
     - 2
   * - 20
     - ``u_candidates.g_half[1].u_records.u_macro``
     - fakeram_256x128
     - 2
   * - 21
     - ``u_assoc.g_lane[0].u_lane.g_bank[0].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 22
     - ``u_assoc.g_lane[1].u_lane.g_bank[0].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 23
     - ``u_assoc.g_lane[0].u_lane.g_bank[1].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 24
     - ``u_assoc.g_lane[1].u_lane.g_bank[1].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 25
     - ``u_assoc.g_lane[0].u_lane.g_bank[2].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 26
     - ``u_assoc.g_lane[1].u_lane.g_bank[2].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 27
     - ``u_assoc.g_lane[0].u_lane.g_bank[3].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 28
     - ``u_assoc.g_lane[1].u_lane.g_bank[3].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 29
     - ``u_assoc.g_lane[0].u_lane.g_bank[4].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 30
     - ``u_assoc.g_lane[1].u_lane.g_bank[4].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 31
     - ``u_assoc.g_lane[0].u_lane.g_bank[5].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 32
     - ``u_assoc.g_lane[1].u_lane.g_bank[5].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 33
     - ``u_assoc.g_lane[0].u_lane.g_bank[6].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 34
     - ``u_assoc.g_lane[1].u_lane.g_bank[6].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 35
     - ``u_assoc.g_lane[0].u_lane.g_bank[7].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 36
     - ``u_assoc.g_lane[1].u_lane.g_bank[7].u_bank.u_macro``
     - fakeram_32x46
     - 3
   * - 37
     - ``u_track.u_state_low.u_macro``
     - fakeregfile_128x64
     - 3
   * - 38
     - ``u_track.u_state_high.u_macro``
     - fakeregfile_128x64
     - 3

.. End of the generated table.
