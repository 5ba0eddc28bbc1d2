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

Not checked in these runs
-------------------------

The sign-off command ran in full on route_1 only (run ``full_1``). route_2
and route_3 were judged by the flow's own timing and router reports and by
the clock report.
