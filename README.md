# tinikling-otg

tinikling-otg is the sports-mode object-tracking candidate generator of an 8K
frame-rate converter. It takes the difference of two luma frames, segments it
into candidates, tracks up to 128 objects from frame to frame and sends one
motion vector per object and output phase into the converter's vector field.
It is one flat ASAP7 block at 1.35 GHz with 39 SRAM macros, memory BIST and
scan.

<img src="doc/layout.png" alt="routed layout of route_6" width="360">

## Release 1.0

Release 1.0 is the layout route_6, built from a clean checkout of commit
fdfee49 by `make signoff` (flow, GDS, views, the sign-off command's whole
run `closing` recorded in `runs/signoff.csv`, and every own check; the first
invocation was stopped when the command refused `--release` with `--record`,
and the second found the build up to date). The repair stage of commit
6178ecd was rerun afterwards on the same layout (route_7). The block is **not
signed off**. The closing run ended SIGNOFF FAIL on two items, and one own
test fails:

- Mutants: 25 of 30 caught (26 needed) with the final testbench (run
  `mutants_final`, commit 66a44d9; 23 of 30 in the closing run itself). The
  five survivors change no port: three memory wrappers load their output
  register in cycles that are not reads, the self-test clock gate is held
  open, and the labeler's list half is not reset at a frame start.
- Electrical: 13 pins of one net read 323.8 ps of slew at SS against 320 ps.
  The repair stage now repairs slews to 25% inside the limit, but its own
  extraction reads that net further inside, and a rerun on the same layout
  (route_7) still failed on the same 13 pins. Listed; the fix is to size up
  that net's driver in the repair stage.
- The labeler's unit test fails on legal frames from W = 2304 that close
  about W/12 nested arches in one row and look every absorbed label up again
  in the next. Such a frame is dropped with a null record, counted and
  flagged (review finding P7).

The release bars (`signoff run --release`) were not run: the sign-off command
takes them only in a run of its own after a recording run, and with items
open they fail. Every open item stands in `signoff/pending` with its figure.
The runs record `runs/closure.rst` has the commands, times and verdict lines.

| Target | Required | Measured (route_6, closing run) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.741 ns, every mode and corner | setup WNS +25.7 ps, hold WNS +8.9 ps; sign-off slack 66 of 66 items |
| Association, 128 tracks x 256 candidates | <= 128 x (256/L + 14) = 18,176 | 17,665 cycles |
| One track, state read to claim | <= 256/L + 14 = 142 | 140 cycles (one live track and 128) |
| List close to last vector | <= 20,000 cycles | 19,000 cycles |
| MBIST, 39 macros, March C- | <= 16,000 cycles | 7,693 cycles |
| Outline | die <= 61,400 um2 | 302.40 x 203.04 um (61,399 um2) |
| Size | about 85,000 cells | 129,050 routed cells at `LANES = 2` (fillers and taps aside) |
| Utilization | 66% in 3:2 | 65.0% (38,510 um2) |
| SLVT share | <= 25% | 7.2% |
| Scan | 16 chains within 10% | 1,612 to 1,613 flops, shift passes, `scan_out` gated by `test_mode` |
| Port-register skew | 5% of the period | 24.1 ps (slow), 22.8 ps (fast) |
| Equivalence | routed netlist equal to RTL | proved; sign-off `equiv` and `rtl` pass |
| Four-state reset | no unknown output | passes on the RTL and on the routed netlist |
| Crossings, structure, SDC, clocks, exceptions | clean | pass |
| Routing, DRC, LVS | clean | 0 router violations; pass (DRC on 131 of 651 windows, more in `runs/closure.rst`) |
| Power | from the workload | 270.7 mW in `func` at TT |
| Static IR drop | <= 3% per rail | `func` 1.44% VDD, 2.20% VSS; `mbist` not rerun (1.46% and 2.21% on route_5) |
| Coverage | 90% of lines and branches | pass |
| Gate-level testbench | every run on both netlists | 24 of 24 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 15 of 20 (listed) |
| Hand-off views | abstract agrees with the layout | `make check_views` passes: Liberty ports within 5 ps or 2% of flat timing, LEF pins equal to the DEF |

The memories count in power at their Liberty power plus the specification's
per-macro figure, which the sign-off command adds on top (about 215 mW of
the total at route_5), against the 61 mW that the specification's figures
sum to.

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
the final netlist equal to the RTL. It needs the installed `signoff` command
(the project's sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, KLayout's Python module (`$PYTHON_EXE`), and
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `build/` should be a link to a
folder outside the checkout.

The test command runs its independent steps side by side, with the flow's
thread count fixed at 8. A trial on a fresh clone of commit 1840162 passed
all 22 steps in 56 minutes while a whole sign-off run used 10 of the 15
cores; an earlier trial with less beside it took 37 minutes (two steps
failed there on a race of two makes over a stage stamp, since fixed).

`make gds` builds the layout to GDS, `make views` the hand-off views (GDS, LEF,
Liberty for each corner, netlist, SPEF, DEF and SDC of each mode), and
`make signoff` everything, the sign-off command (recording its figures)
and the own checks beside it, and `make check_views` compares the views with
the layout.
