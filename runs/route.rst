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

Not checked in these runs
-------------------------

route_2 and route_3 were judged by the flow's own timing and router reports
and by the clock report only.
