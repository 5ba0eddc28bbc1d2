# tinikling-otg

tinikling-otg is the sports-mode object-tracking candidate generator of an 8K
frame-rate converter. It takes the difference of two luma frames, segments it
into candidates, tracks up to 128 objects from frame to frame and sends one
motion vector per object and output phase into the converter's vector field.
It is one flat ASAP7 block at 1.35 GHz with 39 SRAM macros, memory BIST and
scan.

<img src="doc/layout.png" alt="routed layout of route_13" width="360">

## Release 1.4

Release 1.4 is the layout route_13. It mends three faults of release 1.3's
RTL against the interface specification, with 1.3's ports, registers,
outline and limits: `m_axis_vec_tvalid` now falls the moment `rst_n` falls, a
self-test requested after `hresetn` alone runs a test of its own, and each
half of the clock crossing resets on the other domain's reset registered
once in its own domain. The workload run now sends five phases, the
requirement's heaviest load. `make signoff` built route_13 from a clean
checkout of commit 7e5d5d6 (run `closing_10`, 110 minutes) and ended
**SIGNOFF PASS** with 28 checks passed and every own check passing.
The release bars then passed on the same build (`signoff run --release`,
run `release_6`, 78 minutes): **SIGNOFF PASS** with 29 checks passed and
every recorded figure within the record. Nothing is open in
`signoff/pending`. Release 1.4 is signed off. After these runs the overflow
run gained a check that two tracks cannot both claim candidate 129 (commit
faf5f84), which the sign-off command's bench, coverage and mutant checks
ran again (run `tb_1`): they passed, and the mutant check then caught 27 of
30 and 15 of 20 in control. Route_13 is a new run of the whole flow,
whose repairs are the flow's own repair stage, so no ECO script or patch of
route_12 is left over. The runs record is `runs/release_1_4.rst`.

After release 1.4 the interface specification states a window at the end
of a self-test left running by `hresetn` alone (Resets, and Where requests
meet). A `START` written less than 10 `clk` cycles before that test's end
can reach the core after it, and `s_axis_pix_tready` can then be high for
up to 9 cycles before the new test. The RTL is unchanged, and the figures
come from its crossing latency and from the probe in the runs record. The
crossing's unit testbench is now the locked file, which passed 3,114,523
checks on release 1.4's RTL.

| Target | Required | Measured (route_13, run closing_10 on 7e5d5d6) |
|---|---|---|
| `m_axis_vec_tvalid` in reset | low from the fall of `rst_n` | core reset run: low 1 ps and 101 ps after the fall and at the next edge (1 at all three on 1.3's RTL) |
| `START` after `hresetn` alone | a test of its own | fabric reset run: pass, no fail bit, 7,693 cycles, done 15,530 cycles after the first `START` (1.3's RTL: the first test's result, `MBIST_FAIL_LO` 0x20) |
| Other domain's reset in each half | through one register only | own reset-cone check: one register each (113 and 57 pins on 1.3's netlist) |
| List close to last vector | at most 20,000 cycles at five phases | 19,639 cycles, 640 records a set (19,000 at one phase in 1.3) |
| Setup and hold at sign-off | positive in every mode and corner | setup +12.2 ps, hold +1.6 ps; 66 of 66 items |
| Flow slack | positive | setup +2.5 ps, hold +8.1 ps |
| Router violations | none | none |
| Power in `func`, TT, workload | from the workload | 241.9 mW (registers 15.5, clock trees 9.3) |
| Static IR drop | at most 3% per rail | 2.15% |
| Utilization, project's check | 66% of the core | 64.9% (38,451 um2) |
| Scan chains | 16 within 10% | 1,668 to 1,669 flops |
| SLVT share | at most 25% | 11.0% |
| Port-register skew | within 5% of the period (37.1 ps) | 12.9 ps (slow), 14.2 ps (fast) |
| Association, one track, self-test cycles | as in release 1.3 | 17,665, 140 and 7,693 |
| Coverage | 90% of lines and branches | 97.0% and 96.3% |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 in control; 27 of 30 with the check of candidate 129 (run `tb_1` on faf5f84) |
| Cells | about 85,000 | 104,326 synthesized, 122,591 placed; 5,909 hold buffers |

## Release 1.3

Release 1.3 is the layout route_12. It gates the clocks of 248 register banks
that load in few cycles and fixes hold at its causes, with release 1.2's
function, outline and limits. Its top-level testbench has two more checks,
added to existing runs: an object whose first label is two links from its
root (overflow run), and the list close after nested arches in the frame's
last row, which may come at most one row tail after that of a frame without
them (review run). `make signoff` (flow, GDS, views, the sign-off command's
whole run recorded in `runs/signoff.csv`, and every own check) built route_12
again, byte for byte, from a clean checkout of commit 02d1073 (run
`closing_8`, 70 minutes) and ended **SIGNOFF PASS** with 28 checks passed and
every own check passing. The mutant check caught 27 of 30 and 15 of 20 in
control. The release bars then passed on the same build (`signoff run
--release`, run `release_5`, 48 minutes): **SIGNOFF PASS** with 29 checks
passed and every recorded figure within the record. The twelve runs of the new bench trace equal on
release 1.2's RTL and on 1.3's outside test mode (`make lockstep`, run
`lockstep_2`). Nothing is open in `signoff/pending`. Release 1.3 is signed
off. The bench's twelve runs took 38.7 s together in release_5 and 41 s in
closing_8, where the sign-off command notes that runs over 40 s slow its
gate-level and mutant checks. The runs record is `runs/release_1_3.rst`.

Release 1.3's own targets, against route_10 (release 1.2) as measured
before the change:

| Target | Required | Measured (route_12, run closing_8 on 02d1073, unless named) |
|---|---|---|
| Routed utilization, project's check | at most 66.0% of the frozen core | 64.9% (38,457 um2), against 66.7% |
| Hold buffers | at most half of route_10's 11,945 | 4,960 (408 um2), against 11,945 (995 um2) |
| Registers and clock trees, `func`, TT, workload | down by a quarter, to 42.0 mW | 24.1 mW (registers 15.5, clock trees 8.6), against 56.0 mW |
| `mbist` power | no higher than route_10's 276.3 mW | 244.1 mW (run `power_mbist_4` on closing_7's identical build) |
| Static IR drop, both modes | no higher than route_10's, within 3% per rail | `func` 1.41% VDD, 2.15% VSS (route_10 1.44%, 2.21%); `mbist` 1.45%, 2.15% (1.48%, 2.22%) |
| Setup and hold at sign-off | positive in every mode and corner | setup +15.2 ps, hold +6.0 ps (route_10 +16.0, +8.5); 66 of 66 items |
| Flow setup slack | at least +5 ps | +13.1 ps (hold +8.0 ps) |
| Router violations | none | none |
| Scan chains | 16 within 10% | 1,668 to 1,669 flops |
| SLVT share | at most 25% | 11.3% |
| Port-register skew | within 5% of the period (37.1 ps) | 22.0 ps (slow), 17.9 ps (fast) |
| Association, one track, latency, self-test cycles | as in release 1.2 | 17,665, 140, 19,000 and 7,693, as in release 1.2 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 in control (the survivors' reasons are in the runs record) |

## Release 1.2

Release 1.2 is the layout route_10. `make signoff` (flow, GDS, views, the
sign-off command's whole run recorded in `runs/signoff.csv`, and every own
check, the unit testbenches with 600 random labeler frames included) built
it from a clean checkout of commit a04f85f (run `closing_5`) and rebuilt it
byte for byte from a clean checkout of commit df44666 (run `closing_6`, 72
minutes). Both ended **SIGNOFF PASS** with 28 checks passed and every own
check passing. The release bars then ran on closing_6's build in a run of
their own, `release_3`, which ended **SIGNOFF PASS** with 29 checks passed
and every figure within the record. The block is signed off by the sign-off
command.

Release 1.2 bounds the labeler's row work for every frame that keeps to the
input rules (plan, labeler worst case) and changes the labeler to meet it:
the row-end pass never falls back to the walk, merges and reads ahead no
longer wait for each other, and partial runs after the label limit take one
cycle. Every legal case built (nested, mirrored and chained arches, combs,
meshes, moving stripes, the third review's cases) and about 1,500 random
frames close at the contract rate at every width up to 7,680 pixels, the
highest at 32 of 66 queue words, and the labeler's unit test passes. The
bound's sums leave one class unproved (rows at W = 128 and 136 that close
small arches into named dead fronts, one or two a row), whose densest cases
built close in the testbench at 1 and 2 words. The runs record is
`runs/release_1_2.rst`.

| Target | Required | Measured (route_10, runs closing_6 on df44666 and release_3, unless named) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.741 ns, every mode and corner | setup WNS +11.6 ps, hold WNS +8.8 ps; sign-off slack 66 of 66 items (+16.0 ps, +8.5 ps) |
| Labeler row queue, legal frames at the contract rate | no overrun up to W = 7680 | none dropped; peak 32 of 66 words (labeler unit testbench) |
| Size | about 85,000 cells | 113,779 synthesized, 137,732 routed cells at `LANES = 2` (fillers, decaps and taps aside) |
| Utilization | 66% in 3:2 | 66.7% (39,504 um2) |
| Power | from the workload | 273.8 mW in `func`, 276.3 mW in `mbist` (run `power_mbist_3`), at TT |
| Static IR drop | <= 3% per rail | 2.21% in `func`, 2.22% in `mbist` (worst rail) |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 (14 of 20 in `closing_5`, before the overflow run caught mutant 108) |
| Other targets | as in release 1.1 | every other sign-off check passes in `closing_6` and `release_3`; the 1.1 table below gives route_9's figures |

## Release 1.1

Release 1.1 is the layout route_9, built from a clean checkout of commit
a91a9dd by `make signoff` (flow, GDS, views, the sign-off command's whole
run `closing_4` recorded in `runs/signoff.csv`, and every own check). That
run ended **SIGNOFF PASS** with 28 checks passed and every own check
passing, in 54 minutes. The release bars then ran on the same build in a
run of their own, `release_2`, which ended **SIGNOFF PASS** with 29 checks
passed and every figure within the record. The block is signed off by the
sign-off command.

Release 1.1 changes the labeler's row end. Release 1.0 dropped legal frames
from W = 2304 whose one reduced row closes about W/12 nested arches and whose
next row looks up every absorbed label again (review finding P7). The row's
list is now translated to roots at the row end, a chain of absorbed labels
is resolved there without the repointing walk, and the labels of the row
above are read ahead of the scan. Legal nested arches, their mirror image and
combs now close at every line length up to 7,680 pixels (peak 25 of the 66
queue words). The self-test clock gate
is now checked at its output, and equivalence compares the `scan_out` ports.
The runs record `runs/release_1_1.rst` has the three attempts, the trial
builds, the mutant run and both sign-off runs.

One own test is open again. A second review of the labeler's plan, run after
the sign-off runs, found a legal shape that the new row end does not cover:
nested arches with a blob just before the innermost left leg. The row-end
pass then gives up and the slower walk runs, and at W = 7680 the block drops
such a frame with a null record, counts it and flags `LABELER_OVERRUN`
(W = 4096 peaks at 59 of 66 words). The labeler's unit test keeps the case
and fails, and it stands in `signoff/pending` with the fix we would make
next.

| Target | Required | Measured (route_9, run closing_4 unless named) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.741 ns, every mode and corner | setup WNS +12.3 ps, hold WNS +8.7 ps; sign-off slack 66 of 66 items (+18.6 ps, +8.5 ps) |
| Association, 128 tracks x 256 candidates | <= 128 x (256/L + 14) = 18,176 | 17,665 cycles |
| One track, state read to claim | <= 256/L + 14 = 142 | 140 cycles (one live track and 128) |
| List close to last vector | <= 20,000 cycles | 19,000 cycles |
| Labeler row queue, legal frames at the contract rate | no overrun up to W = 7680 | every case but one peaks at 51 of 66 words or less (labeler unit testbench); `arches` keeps its 8K frame; arches with a blob in the chain overrun at 7,680 (open) |
| MBIST, 39 macros, March C- | <= 16,000 cycles | 7,693 cycles |
| Outline | die <= 61,400 um2 | 302.40 x 203.04 um (61,399 um2), as frozen |
| Size | about 85,000 cells | 109,980 synthesized, 132,575 routed cells at `LANES = 2` (fillers and taps aside) |
| Utilization | 66% in 3:2 | 65.8% (38,975 um2) |
| SLVT share | <= 25% | 8.9% |
| Scan | 16 chains within 10% | 1,639 to 1,640 flops, shift passes, `scan_out` gated by `test_mode` |
| Port-register skew | 5% of the period | 24.2 ps (slow), 17.8 ps (fast) |
| Electrical | Liberty slew and capacitance limits | pass in every mode and corner |
| Equivalence | routed netlist equal to RTL | proved with the scan outputs compared; sign-off `equiv` and `rtl` pass |
| Four-state reset | no unknown output | passes on the RTL and on the routed netlist |
| Crossings, structure, SDC, clocks, exceptions | clean | pass |
| Routing, DRC, LVS | clean | 0 router violations; pass (DRC on a sample of windows) |
| Power | from the workload | 272.9 mW in `func`, 275.6 mW in `mbist` (run `power_mbist_2`), at TT |
| Static IR drop | <= 3% per rail | `func` 1.45% VDD, 2.21% VSS; `mbist` 1.49% and 2.22% |
| Coverage | 90% of lines and branches | pass |
| Gate-level testbench | every run on both netlists | 24 of 24 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 (runs `closing_4` and `release_2`) |
| Hand-off views | abstract agrees with the layout | `make check_views` passes |

The memories count in power at their Liberty power plus the specification's
per-macro figure, which the sign-off command adds on top (about 216 mW of
the total), against the 61 mW that the specification's figures sum to.

## Release 1.0

Release 1.0 is the layout route_8, built from a clean checkout of commit
6b827f1 by `make signoff` (run `closing_2`). Its release bars passed on
commit cf93d5a (run `release`, SIGNOFF PASS), and a second clean-checkout
run on commit 873a785 (`closing_3`) passed too. It dropped the legal
nested-arch frames described above. The release notes keep its section, and
its commits rebuild with the same flow and limits, which release 1.1 did not
change.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, formats and arithmetic: the specification to verify from |
| `doc/plan.rst` | sizes, budgets, clocking, floorplan, clock trees, flow and the RTL freeze |
| `doc/units.rst` | signals between units |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/mbist_map.rst` | self-test instance map, generated from the map view |
| `doc/integration.rst` | outline, pins, grid, clocks, resets, test, power and port budgets for the chip |
| `doc/release_notes.rst` | what releases 1.4, 1.3, 1.2, 1.1 and 1.0 hold, what was run and their known limits |
| `runs/` | the runs table and records |
| `tools/README.rst` | the tools, their versions and which runs each step |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make test

It runs the sign-off command's RTL checks (design, testbench and coverage,
and the mutants in a run of their own) beside the flow, the unit testbenches, the flow at full size through detailed
routing and the repair stage, the own checks on the routed layout, and proves
the final netlist equal to the RTL. It also runs the testbench's `arches` run
(`make bench_arches`), which sends the labeler's hardest legal frame on an 8K
line and checks that the block keeps its list and that its records match the
reference model. Its 7.5 million cycles take about 80 s after a build of
about 2 minutes, too long for the sign-off bench, so it runs as a step of its
own. It needs the installed `signoff` command
(the project's sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, KLayout's Python module (`$PYTHON_EXE`), and
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `build/` should be a link to a
folder outside the checkout.

The test command runs its independent steps side by side, with the flow's
thread count fixed at 8, and the mutants run from the start in a sign-off
run of their own with 6 jobs. CI last passed it on the landing of commit
2759983 (release 1.3), in 943 s. With release 1.4's checks (one more step,
the reset-cone check), the CI script passed all 25 steps in 31 minutes 47 s
on a fresh clone of commit faf5f84 with an empty `HOME`, beside a gate-level
sign-off run. The labeler's unit testbench takes about 9 minutes
of it, beside the flow, with 16 random frames; `make signoff` gives it 600.

`make gds` builds the layout to GDS, `make views` the hand-off views (GDS, LEF,
Liberty for each corner, netlist, SPEF, DEF and SDC of each mode), and
`make signoff` everything, the sign-off command (recording its figures)
and the own checks beside it, and `make check_views` compares the views with
the layout.
