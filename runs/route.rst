Routed runs
===========

The first pass through clock trees and routing used the trial floorplan and
hung each memory's clock pin straight on the register tree. Three runs took
it to a clean layout. The figures come from the finish stage's timing
(``build/finish/timing.csv``), which reads the extracted SPEF in every mode
at both corners. Setup is the worst over the slow scenes and hold the worst
over all six.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold WNS
     - Router violations
     - Clock pins over slew
     - Utilization
   * - route_1
     - +19.4 ps
     - -12.6 ps
     - 0
     - 22
     - 69.8%
   * - route_2
     - +16.2 ps
     - +5.8 ps
     - 0
     - 22
     - 69.9%
   * - route_3
     - +33.4 ps
     - +8.7 ps
     - 0
     - 0
     - 65.0%
   * - route_4
     - +12.7 ps
     - +8.7 ps
     - 0
     - 0
     - 64.5%

Router violations
-----------------

Before route_1 the detailed router left 7,758 violations. Most were shorts
of the M1 and M2 rails with memory obstructions, 2 nm long, where a row ended
just inside a memory, and corner spacing where two memory groups met at a
corner::

    violation type: Short
        srcs: net:VDD inst:u_frontend.u_diff_store.g_macro\[3\].g_wide.u_sram.u_macro
        bbox = (32.8850, 110.4210) - (32.8870, 110.4390) on Layer M2

Rows now stop 0.216 um short of every memory, and memories stand 0.576 um
apart in a column and 1.08 um apart between groups. The router then closed
with none.

Memory clock pins
-----------------

route_1 hung every memory clock pin on the tree net one buffer above the leaf
of its nearest flop, to clock the memories early and save hold buffers on
their inputs. The tree had been balanced without those pins. One upper net
took five of them (148 fF) and reached a 322 ps slew, and the sign-off
command's electrical check failed on 22 clock pins::

    fail slew/func/SS: 22 pins over; worst clkbuf_leaf_570_clk/A 0.3327 ns (at most 0.32)

The clock report also found the vector port registers split into two groups
56 ps apart, against a limit of 37 ps. In route_3 each memory has a BUFx4 of
its own, fed two levels above its flop's leaf net, and the repair stage sizes
up any tree buffer whose loads see more than 280 ps. The hold buffers fell
from 17,411 (memories on leaf nets) to about 11,000.

Hold at the slow corner
-----------------------

route_1 had no repair after detailed routing and missed hold by 12.6 ps from
``scan_in[15]`` to a scan input in lane 1. The repair stage on the routed
database fixed it in route_2, but its timer had read no extraction and saw
-137 ps, so it repaired against the wrong wires. route_3 reads the
extraction into the timer first.

Sign-off of route_4
-------------------

route_4 is the layout of the frozen RTL (commit ef63f56), on the outline of
route_3. The sign-off command judged it in parts, because one whole run did
not finish in 90 minutes on this machine (run ``full_1`` on route_1 was cut
off by its time-out after the ``rtl`` check). Run ``final_layout`` took the
layout, logic and timing checks, ``final_function`` the testbench, coverage,
mutants, gate-level simulation, power, IR drop and goals, and
``final_power_mbist`` power and IR drop on the self-test run.

In ``final_layout`` every check passed but ``drc``::

    FAIL  drc          3 of 4 items passed, 3287 s
            fail rule/M4.S.2: 442 of 'Min. horizontal spacing between M4 : 40nm'
            at (223.93, 28.52) in tinikling_otg, (223.91, 28.52) in tinikling_otg,
            (223.93, 28.91) in tinikling_otg and 439 more; stock blocks have none

All 442 markers lie within 0.1 um of a memory. The kit has no layout for its
memories, so the GDS carries their LEF abstracts, and there a signal pin stub
at the memory's edge ends 24 nm from the abstract's own M4 supply pin::

    40/251 fakeram_32x46 (223.884,28.512;223.908,28.536)   pin stub
    40/251 fakeram_32x46 (223.932,28.464;229.916,28.56)    supply pin

The item stands in ``signoff/pending``. Slack passed in all 66 items (three
modes at the slow and the fast corner), with setup WNS +18.5 ps and hold WNS
+8.2 ps by the command's own extraction, and clocks, electrical, sdc,
constrained and exceptions passed.

IR drop and the memories' layout (route_5)
------------------------------------------

The IR drop of route_4 (8.5% on each rail, limit 3%) came from the lane
banks. Each memory draws its Liberty power (about 3.8 mW at 1.35 GHz,
whatever its size) plus the specification's figure for its kind, so a
32 x 46 bank draws 4.3 mW on 68 um2. The second lane's stack of eight stood on
the east edge, 30 um from the nearest VDD bump column, and its 49 mA crossed
that distance on 1.6 um M8 straps at a 12.96 um pitch. A scratch probe in the
router's power grid analysis, which is not kept in the repository (the
sign-off run's instance powers, feed points as in the configuration, the grid
rebuilt on the routed layout), took one change at a time:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - route_4
     - 9.8%
     - 9.4%
   * - M8 and M9 2 um at 6.48 um
     - 6.6%
     - 5.5%
   * - and M7 at 5.4 um
     - 6.5%
     - 5.2%
   * - and M5 over the memories at 1.08 um
     - 4.2%
     - 3.1%
   * - and M6 0.576 um wide
     - 3.7%
     - 2.3%
   * - and M8 and M9 at 6.0 um (placed route_5, banks moved)
     - 1.5%
     - 2.2%

The probe read 9.8% and 9.4% where the sign-off command read 8.5% on
route_4, and 1.5% and 2.2% on the placed route_5 where the command read 1.4%
and 2.2% on the routed one. route_5
takes the last grid, and the second lane's banks stand one bump pitch east
of the first lane's, under a VDD bump column. Memory M6 straps at 2.16 um were
tried in the first route_5 attempt and dropped, because the router's check
found 384 V6 cut spacing faults where they met the cells' M6 at the memories'
edges.

The GDS now carries the memories as empty cells, as the stock flow does.
Streamed with their LEF abstracts, each signal pin stood 24 nm from the
memory's own M4 supply pins and gave the 442 M4.S.2 markers of route_4. On
the route_4 layout with empty memories the command's drc passed and lvs took
the memories as black boxes with their LEF pins (7 of 7 items).

Sign-off of route_5
-------------------

Run ``final_whole`` is one whole run of the sign-off command on route_5
(``-j 6``, 110 minutes). It passed 27 checks and left the mutant score open,
as listed::

    PASS  drc          3 of 3 items passed, 6074 s
    PASS  lvs          7 of 7 items passed, 754 s
    PASS  routing      6 of 6 items passed, 4595 s
    PASS  slack        66 of 66 items passed, 1786 s
    PASS  ir           2 of 2 items passed, 3426 s
    OPEN  mutants      1 of 2 items passed, 6591 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN tinikling_otg (not signed off): 27 passed; open: mutants;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR check read 1.44% on VDD and 2.21% on VSS in ``func`` at 271.6 mW, and
run ``final_power_mbist`` (``--only power,ir`` on the self-test run) read
1.46% and 2.21% at 273.3 mW. The worst VSS point is the first bank of the
second lane (256.84, 7.58), the worst VDD point the lower track state memory
on the east edge (296.05, 99.07). The deck ran on 131 of the die's 651
windows, as the command draws them. The run wrote its figures to
``runs/signoff.csv``, so the next whole run compares against them.

Not checked in these runs
-------------------------

route_2 and route_3 were judged by the flow's own timing and router reports
and by the clock report only.
