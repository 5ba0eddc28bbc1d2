# tinikling-otg

tinikling-otg is the sports-mode object-tracking candidate generator of an 8K
frame-rate converter. It takes the difference of two luma frames, segments it
into candidates, tracks up to 128 objects from frame to frame and sends one
motion vector per object and output phase into the converter's vector field.
It is one flat ASAP7 block at 1.35 GHz with 39 SRAM macros, memory BIST and
scan.

<img src="doc/layout.png" alt="routed layout of route_8" width="360">

## Release 1.0

Release 1.0 is the layout route_8, built from a clean checkout of commit
6b827f1 by `make signoff` (flow, GDS, views, the sign-off command's whole
run `closing_2` recorded in `runs/signoff.csv`, and every own check). The
release bars ran on the same build in a run of their own, `release`, on
commit cf93d5a.

The release run ended **SIGNOFF PASS**: 29 checks passed and five had
nothing to judge, the mutant check caught 26 of 30 (15 of 20 in control),
and every figure lay within 2% of the record. The block is signed off by the
sign-off command. A second `make signoff` from a clean checkout of commit
873a785 (run `closing_3`) ended SIGNOFF PASS too, with its own checks
passing. The first recording run `closing_2` ended SIGNOFF FAIL on two
items that the release commit settles. Electrical failed only on its
open-item row, which the slew fix had made stale, and the mutant check, run
with the testbench of commit 6b827f1, caught 25 of 30; the idle macro-pin
check added since catches a 26th.

One own test stays open. The labeler's unit test fails on legal frames from
W = 2304 that close about W/12 nested arches in one row and look every
absorbed label up again in the next. Such a frame is dropped with a null
record, counted and flagged (review finding P7). It stands in
`signoff/pending` with its figure; one of the three planned attempts at its
cause was made.

The runs record `runs/closure.rst` has the commands, times and verdict
lines of both runs, and the cause and fix of the electrical failure of the
earlier closing build route_6.

| Target | Required | Measured (route_8, run closing_2 unless named) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.741 ns, every mode and corner | setup WNS +25.7 ps, hold WNS +8.9 ps; sign-off slack 66 of 66 items (+30.0 ps, +8.7 ps) |
| Association, 128 tracks x 256 candidates | <= 128 x (256/L + 14) = 18,176 | 17,665 cycles |
| One track, state read to claim | <= 256/L + 14 = 142 | 140 cycles (one live track and 128) |
| List close to last vector | <= 20,000 cycles | 19,000 cycles |
| MBIST, 39 macros, March C- | <= 16,000 cycles | 7,693 cycles |
| Outline | die <= 61,400 um2 | 302.40 x 203.04 um (61,399 um2) |
| Size | about 85,000 cells | 129,060 routed cells at `LANES = 2` (fillers and taps aside) |
| Utilization | 66% in 3:2 | 65.0% (38,511 um2) |
| SLVT share | <= 25% | 7.2% |
| Scan | 16 chains within 10% | 1,612 to 1,613 flops, shift passes, `scan_out` gated by `test_mode` |
| Port-register skew | 5% of the period | 24.1 ps (slow), 22.8 ps (fast) |
| Electrical | Liberty slew and capacitance limits | pass in every mode and corner (failed on route_6) |
| Equivalence | routed netlist equal to RTL | proved; sign-off `equiv` and `rtl` pass |
| Four-state reset | no unknown output | passes on the RTL and on the routed netlist |
| Crossings, structure, SDC, clocks, exceptions | clean | pass |
| Routing, DRC, LVS | clean | 0 router violations; pass (DRC on 131 of 651 windows, and on two more draws of 131) |
| Power | from the workload | 271.7 mW in `func`, 274.4 mW in `mbist` (run `power_mbist`), at TT |
| Static IR drop | <= 3% per rail | `func` 1.44% VDD, 2.21% VSS; `mbist` 1.47% and 2.22% |
| Coverage | 90% of lines and branches | pass |
| Gate-level testbench | every run on both netlists | 24 of 24 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 (run `release`) |
| Hand-off views | abstract agrees with the layout | `make check_views` passes: Liberty ports within 5 ps or 2% of flat timing, LEF pins equal to the DEF |

The memories count in power at their Liberty power plus the specification's
per-macro figure, which the sign-off command adds on top (about 216 mW of
the total), against the 61 mW that the specification's figures sum to.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, formats and arithmetic: the specification to verify from |
| `doc/plan.rst` | sizes, budgets, clocking, floorplan, clock trees, flow and the RTL freeze |
| `doc/units.rst` | signals between units |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/mbist_map.rst` | self-test instance map, generated from the map view |
| `doc/integration.rst` | outline, pins, grid, clocks, resets, test, power and port budgets for the chip |
| `doc/release_notes.rst` | what release 1.0 holds, what was run and its known limits |
| `runs/` | the runs table and records |
| `tools/README.rst` | the tools, their versions and which runs each step |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make test

It runs the sign-off command's RTL checks (design, testbench, coverage,
mutants) beside the flow, the unit testbenches, the flow at full size through detailed
routing and the repair stage, the own checks on the routed layout, and proves
the final netlist equal to the RTL. It also runs the testbench's `arches` run
(`make bench_arches`), which sends the labeler's hardest legal frame on an 8K
line and checks that the block keeps its list. Its 7.5 million cycles take
about 70 s after a build of about 2 minutes, too long for the sign-off
bench, so it runs as a step of its own. It fails until the labeler keeps that
frame (review finding P7). It needs the installed `signoff` command
(the project's sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, KLayout's Python module (`$PYTHON_EXE`), and
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `build/` should be a link to a
folder outside the checkout.

The test command runs its independent steps side by side, with the flow's
thread count fixed at 8. CI ran it on a clean checkout of commit e8af187 and
passed in 1,741 s (29 minutes). A trial on a fresh clone of commit 1840162
passed all 22 steps in 56 minutes while a whole sign-off run used 10 of the
15 cores.

`make gds` builds the layout to GDS, `make views` the hand-off views (GDS, LEF,
Liberty for each corner, netlist, SPEF, DEF and SDC of each mode), and
`make signoff` everything, the sign-off command (recording its figures)
and the own checks beside it, and `make check_views` compares the views with
the layout.
