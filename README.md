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
(commit ef63f56). It is not signed off. The whole run of the sign-off command
on this layout, `final_whole`, ends SIGNOFF OPEN with 27 checks passed and the
mutant score open, and the open items stand in `signoff/pending`. The layout figures come from run route_5 of the
runs table (`runs/runs.csv`), built from the RTL of commit ef63f56 with the
flow of commit acfbe6c. The sign-off figures come from `final_whole` (every
check, power and IR drop in `func`) and `final_power_mbist` (power and IR drop
on the self-test run), both on route_5.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.741 ns in `func` and `mbist`, every mode and corner | setup WNS +23.9 ps, hold WNS +8.8 ps; sign-off slack passes in all 66 items (3 modes, 2 corners), setup +26.9 ps and hold +8.1 ps by its own extraction | route_5; sign-off `final_whole` |
| Placed trial timing | setup WNS no worse than -37 ps | +29.3 ps in `func` and `mbist` | route_5, placement stage |
| Association, 128 tracks x 256 candidates | <= 128 x (256/L + 14) = 18,176 at L = 2 | 17,669 cycles | testbench `workload` |
| List close to last vector | <= 20,000 cycles | 19,004 cycles | testbench `workload` |
| MBIST, 39 macros, March C- | <= 16,000 cycles | 7,693 cycles, injected faults named | testbench `mbist` |
| Size | about 85,000 cells, `LANES` 2 to 8 | 108,282 cells after synthesis, 128,415 routed (fillers and taps aside) at `LANES = 2` | route_5; by unit in `runs/lanes.rst` |
| Utilization | 66% in 3:2, outline fixed at freeze | 64.9% routed (38,427 um2), core 298.08 x 198.72 um | `make check_final` |
| SLVT share | <= 25% | 6.9% of the routed netlist | `make check_final` |
| Scan | 16 chains within 10% | 16 chains of 1,610 to 1,611 flops, shift passes on the routed netlist | `make check_final`, `make scan_check` |
| Port-register skew | 5% of the period or 30 ps | 13.5 ps (slow), 13.8 ps (fast) on `clk` | `make clock_report` |
| Equivalence | routed netlist equal to RTL | proved (scan held off) | `make equivalence_final`; sign-off `equiv` and `rtl` |
| Four-state reset | no unknown control output | passes on the RTL and on a routed netlist with scan_out gated by `test_mode`; fails as it must with the gates bypassed | `make xcheck`, `make xcheck_final` |
| Clock-domain crossings | every crossing listed and of its scheme | 13 of 13 items pass | sign-off `final_whole` |
| Routing, DRC, LVS | clean | 0 router violations; routing, DRC and LVS pass, with the memories streamed as empty cells (the kit draws none) and taken as black boxes with their LEF pins | route_5; sign-off `final_whole` |
| Power | from the workload, at 0.741 ns | 272 mW in `func` (215 mW of it in the memories' views), 273 mW in `mbist` | sign-off `final_whole`, `final_power_mbist` |
| Static IR drop | <= 3% per rail in `func` and `mbist` | `func` 1.44% VDD, 2.21% VSS; `mbist` 1.46% VDD, 2.21% VSS | sign-off `final_whole`, `final_power_mbist` |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30 (listed), 15 of 20 in control | sign-off `final_whole` |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.5% of branches | sign-off `final_whole` |
| Gate-level testbench | every run on the synthesized and final netlists | 24 of 24 items pass | sign-off `final_whole` |

The labeler keeps up with the input except in one case, which its unit test
keeps as a failing case: at W = 7680 a row that closes 638 nested arches
followed by dense rows overruns its row queue. The block is one level, so the
sign-off command's timing is its flat timing.

The memories count in power and IR drop at their Liberty power (about 3.8 mW
each at this clock, whatever their size) plus the specification's per-macro
figure, which the sign-off command adds on top. That gives 215 mW for the 39
memories, against the 61 mW that the specification's figures sum to.

`make signoff` has not been run from a clean checkout end to end. Its parts
were: the flow from the same sources (CI runs it through the repair stage),
the sign-off command's whole run and the own checks, each on the route_5
build.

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

A trial of the test command on a fresh clone of the route_5 flow (commit
c6ec0ca) passed all 21 steps in 51 minutes, against the 30 minutes aimed at.
Its routed slack equals route_5's (setup +23.9 ps, hold +8.8 ps).

`make gds` builds the layout to GDS, `make views` the hand-off views (GDS, LEF,
Liberty for each corner, netlist, SPEF, DEF and SDC of each mode), and
`make signoff` everything, the sign-off command and the own checks.
