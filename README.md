# tinikling-otg

tinikling-otg is the sports-mode object-tracking candidate generator of an 8K
frame-rate converter. It takes the difference of two luma frames, segments it
into candidates, tracks up to 128 objects from frame to frame and sends one
motion vector per object and output phase into the converter's vector field.
It is one flat ASAP7 block at 1.35 GHz with 39 SRAM macros, memory BIST and
scan.

![routed layout](doc/layout.png)

## Targets and results

The block is routed, has a GDS and hand-off views, and the RTL is frozen
(commit ef63f56). It is not signed off: no single run of the sign-off command
has covered every check on this layout, and the open items stand in
`signoff/pending`. The layout figures come from run route_4 of the runs table
(`runs/runs.csv`), built from the RTL of commit ef63f56 with the flow as it
stands. The sign-off figures come from three runs of the command on that layout,
because one whole run did not finish within 90 minutes here: `final_layout`
(layout, logic and timing checks), `final_function` (testbench, coverage,
mutants, gate-level runs, power and IR drop in `func`) and
`final_power_mbist` (power and IR drop on the self-test run). Their failing
items are DRC at the memories' abstracts, the IR drop and the mutant score,
each listed with its figure. `runs/signoff.csv` is not written yet.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.741 ns in `func` and `mbist`, every mode and corner | setup WNS +12.7 ps, hold WNS +8.7 ps; sign-off slack passes in all 66 items (3 modes, 2 corners) | route_4; sign-off `final_layout` |
| Placed trial timing | setup WNS no worse than -37 ps | +14.8 ps in `func` and `mbist` | route_4, placement stage |
| Association, 128 tracks x 256 candidates | <= 128 x (256/L + 14) = 18,176 at L = 2 | 17,669 cycles | testbench `workload` |
| List close to last vector | <= 20,000 cycles | 19,004 cycles | testbench `workload` |
| MBIST, 39 macros, March C- | <= 16,000 cycles | 7,693 cycles, injected faults named | testbench `mbist` |
| Size | about 85,000 cells, `LANES` 2 to 8 | 108,282 cells after synthesis, 126,502 routed (fillers and taps aside) at `LANES = 2` | route_4; by unit in `runs/lanes.rst` |
| Utilization | 66% in 3:2, outline fixed at freeze | 64.5% routed, core 298.08 x 198.72 um | `make check_final` |
| SLVT share | <= 25% | 6.2% of the routed netlist | `make check_final` |
| Scan | 16 chains within 10% | 16 chains of 1,610 to 1,611 flops, shift passes on the routed netlist | `make check_final`, `make scan_check` |
| Port-register skew | 5% of the period or 30 ps | 21.5 ps (slow), 13.8 ps (fast) on `clk` | `make clock_report` |
| Equivalence | routed netlist equal to RTL | proved (scan held off) | `make equivalence_final`; sign-off `equiv` and `rtl` |
| Four-state reset | no unknown control output | passes on the RTL; not run on the routed netlist, whose scan_out flops have no reset | `make xcheck` |
| Clock-domain crossings | every crossing listed and of its scheme | 13 of 13 items pass | sign-off `final_layout` |
| Routing, DRC, LVS | clean | 0 router violations; routing and LVS pass; DRC fails on 442 M4.S.2 markers, all at the memories' LEF abstracts (listed) | route_4; sign-off `final_layout` |
| Power | from the workload, at 0.741 ns | 271 mW in `func` (215 mW of it in the memories' views), 273 mW in `mbist` | sign-off `final_function`, `final_power_mbist` |
| Static IR drop | <= 3% per rail in `func` and `mbist` | 8.5% on VDD and VSS in both modes, at the lane banks in the south-east corner (listed) | sign-off `final_function`, `final_power_mbist` |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30 (listed), 15 of 20 in control | sign-off `final_function` |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.5% of branches | sign-off `final_function` |
| Gate-level testbench | every run on the synthesized and final netlists | 24 of 24 items pass | sign-off `final_function` |

The labeler keeps up with the input except in one case, which its unit test
keeps as a failing case: at W = 7680 a row that closes 638 nested arches
followed by dense rows overruns its row queue. The block is one level, so the
sign-off command's timing is its flat timing.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, formats and arithmetic: the specification to verify from |
| `doc/plan.rst` | sizes, budgets, clocking, floorplan, clock trees, flow and the RTL freeze |
| `doc/units.rst` | signals between units |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/mbist_map.rst` | self-test instance map |
| `runs/` | the runs table and records |
| `tools/README.rst` | the tools, their versions and which runs each step |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make test

It runs the sign-off command's RTL checks (design, testbench, coverage,
mutants) beside the flow, the unit testbenches, the flow at full size through detailed
routing and the repair stage, the own checks on the routed layout, and proves
the final netlist equal to the RTL. It needs the installed `signoff` command
(the project's sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, KLayout's Python module (`$PYTHON_EXE`), and
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `build/` should be a link to a
folder outside the checkout.

A trial of the test command on a fresh checkout passed all 21 steps; with
the flow stages through the clock trees already built it took 44 minutes,
so a run from nothing takes about an hour, against the 30 minutes aimed at.

`make gds` builds the layout to GDS, `make views` the hand-off views (GDS, LEF,
Liberty for each corner, netlist, SPEF, DEF and SDC of each mode), and
`make signoff` everything, the sign-off command and the own checks.
