# Bewick-CRE

Bewick-CRE is an AV1 coefficient rate estimator for the mode decision of a video transcoder. For each candidate transform block it returns the bits that the entropy coder would spend on its coefficients, in 1/512 bit, bit-exact to the model in `model/`. It is one flat ASAP7 hard macro with ten SRAM macros and five lanes, placed twenty times in the transcoder. Release 3.0 is the block's 1.2 GHz grade: the same design closed at 833 ps at the slow corner, inside release 2.0's abstract, so that the transcoder can place either grade. It reads ID 0x0C2E0300. Release 2.0 (commit 3833db1) stays the 1.125 GHz grade of the requirements.

![Routed layout of release 3.0: cells coloured by unit, the ten memories and their 18 clock gates](runs/31_release_3_0.png)

The specification is `doc/plan.rst` (its section "The 1.2 GHz grade" covers this release), the ports and registers are in `doc/interface.rst`, the design review is in `doc/design_review.rst` and the integration notes are in `doc/integration.rst`. The runs and the release history are in `runs/index.rst`.

| Target | Required | Release 3.0, run 31 (build of commit 673108c) |
|---|---|---|
| Core clock at SS, 5% OCV | 833 ps (1.2 GHz grade), 30 ps setup uncertainty | setup slack +3.5 ps in both modes |
| Hold at SS, TT and FF | 8 ps uncertainty | +5.4 ps at FF, +10.6 ps at TT and +13.6 ps at SS; by class at FF: scan +5.4, flop to flop +6.4, memory inputs +7.5, ports +10.3 ps |
| Clock-pin slew at TT | at most 60 ps, flops and memory pins | 31.8 ps at the flops, 26.3 ps at the memory pins |
| Clock insertion and skew at SS | at most 350 ps and 80 ps | 274.8 ps and 59.3 ps |
| Port budgets | 320, 355, 440 ps and 2.5 ns; scan ports 40% of the period (333 ps) | the sign-off's `sdc`, `constrained` and `exceptions` pass, and each hand-off model leaves every interface its share (`make handoff-check`) |
| Outline and abstract | release 2.0's: 177.282 by 119.880 um, at most 21,300 um2 | 21,253 um2; `frozen` finds no change of ports, pins, pin order or outline; 46.08% starting utilization |
| Routing layers | M1 to M7 | no overflow, no router violation, open or short, nothing above M7 |
| Static IR drop | at most 3% per rail | 0.85% on VDD, 0.74% on VSS (estimate) |
| Power at SS, workload run | at most 62 mW | 48.92 mW over the whole 7,656 ns run (estimate; release 2.0: 47.46 mW at 889 ps) |
| SLVT share | at most 28% of cells | 9.9% |
| Full 32x32 | at most 231 cycles | 231 |
| Full 4x4 | at most 7 cycles | 7 |
| Last issue to rate | at most 10 cycles; exactly 8 in the specification | 8 |
| Placed cells | about 48,000, corrected to about 41,000 in the plan | 39,137 cells and 3,058 taps |

Run 31 is the build of commit 673108c's sources, and run 32, a `make signoff` of that commit in a fresh clone from an empty folder, repeated it to the sha256 of the repaired DEF with the same sign-off figures. The sign-off figures were recorded on it with `signoff run --record` (`runs/signoff.csv`). Figures on paths that touch the memories rest on their typical-only timing views, and power and IR drop rest on the stated power of the memories added to their Liberty power. These figures are therefore estimates.

## Closed

- The specification, the reference model and its tests, and the RTL of release 3.0: release 2.0's design with the ID 0x0C2E0300, the status crossing's core reset rule (design review R3.6) and a restructured segment sum in `cre_reduce` (R3.7). The rate window stays exactly 8 cycles, and no stage was added.
- The locked testbench passes unchanged at 833 ps on the RTL and on both netlists (the sign-off's `bench` and `gatesim`), with 231 and 7 cycles and latency 8. It reaches 99.7% coverage of lines and branches, and detects 30 of 30 mutants over all modules and 19 of 20 in control logic, as release 2.0 did.
- Each RTL module changed since release 2.0 is proven equivalent to release 2.0's by Yosys, with the ID numbers and the reset term of the status crossing undone in the copies (`make check-equiv-release`, whose fault run fails): `cre_reduce` with no edit, and the top flat, which covers the whole block.
- The flow goes from a clean checkout through synthesis to a routed and repaired block at release 2.0's floorplan, with ABC mapping for 833 ps. Failing setup endpoints are grouped by start unit, end unit and path class at each stage (`make endpoint-classes`, runs 28 to 31).
- Release 3.0 is signed off. `make signoff` in a fresh clone of commit 673108c with `build/` empty (run 32) rebuilt every result and gave **SIGNOFF PASS** (29 passed, the lock not applicable outside the workplace), with a repaired DEF equal to run 31's to the sha256 (78d1bdac...33ed11e0b). On run 31's build `signoff run --record` gave **SIGNOFF PASS** (29 passed, the lock compared, `record` writing `runs/signoff.csv`), and `signoff run --release` passed on the same build. Setup +3.5 ps at SS, hold +5.4 ps at FF, 48.92 mW on the whole workload run and 55.29 mW in its traffic window (`make window-power`). `frozen` keeps ports, pins, pin order and outline against release 1.0's floorplan database.
- The repair stage fixed the one routed setup miss (-0.8 ps) by a threshold-voltage swap in place, so no wire was routed again and all 693 clock nets keep the tree's wires and non-default rule (`make check-clock-ndr`).
- The hand-off folder holds a manifest and the functional and scan shift models at 833 ps with extracted wires, and `make handoff-check` passes on it and fails on its faults.
- The project's own checks cover the floorplan, scan shift on 16 chains, reset X, clock insertion and skew, clock-pin slew, SLVT share, clock-net rules, master-row writes, the expected ID and the equivalence with release 2.0. Each check has a planted fault.
- `.ci/run` (the test command `make ci`) passed in a fresh clone of commit fb1709f with an empty `HOME`, in 12 minutes.
- `make release-2.0` builds commit 3833db1 and fails unless its repaired DEF has the full sha256 of runs 26 and 27.

## Open

- Run 31's build was made in parts (record 31): its stages up to global routing were rebuilt in three folders with the same database checksum, and its detailed route ran once and was copied. Run 32 then built every stage from an empty folder in a fresh clone, matched it, and passed the project's checks and the hand-off check with their fault runs.
- Setup closes with 3.5 ps to spare, on one lane path whose capture flop is behind a clock gate clocked 52 ps before the launch flop. Every other setup endpoint has 10 ps or more. Hold at FF is +5.4 ps (scan), 2.5 ps less than release 2.0's, so a top level that times the block flat has less margin at the block's scan inputs.
- The locked testbench's `reset_core` run, swept over every period from 0.700 to 1.000 ns, fails on release 3.0's RTL at 0.700 ns only ("rate tag taken ... 4 edges after rst_n fell"); release 2.0's RTL fails there too. It lies outside both grades and has not been analysed.
- The repair stage still routes the whole block with the clock nets' rule off if a miss needs buffers or new sizes. Why the router changes held clock nets that it has no cause to touch (682 of 686 on release 2.0's copy, `make eco-cost`) has not been found; release 3.0 avoided the question by repairing in place.
- The sign-off DRC draws 44 of the 216 windows of the die, and the deck has therefore not passed the whole die.
- With `scan_en` at 1, OpenSTA passes no rising edge through the clock gates of the PDK. A top level that times shift mode needs the ICG Liberty copy made by `scripts/clock_gate_liberty.py`.
- A mutant that inverts a gate enable of the row packer survives the sign-off bench, because no port sees it. `make check-master-rows` catches it.
- Icarus Verilog rejects some of the RTL, and the reset X check therefore runs on gate netlists.
- The scan order within the last coded diagonal has not been compared with an AV1 decoder.
- `frozen` compares against release 1.0's floorplan database, where the ports, pins and outline are made, not against a routed database of an earlier release. `make release-1.1` and `make release-2.0` have not been run in full here; `make release-2.0`'s check was seen passing on run 27's build and failing on a changed DEF, and `make release-1.1` checks only the first and last eight digits of the sum that run 19 recorded.
- The locked testbench keeps a default period of 0.889 ns, used only when the design description gives none.
- `duplicates` finds 71 pairs of repeated lines in `rtl/`, 2 in `flow/` and 3 in `scripts/`, as in release 2.0; release 3.0 added one pair of shape-alike boilerplate lines (`scripts/traffic_window.py` and `flow/eco_route.py`).

## Releases

- Release 1.0 is commit d966e8a, the first sign-off (run 16).
- Release 1.1 is commit 4d78ad7, which adds the ID register by functional ECO (runs 20 to 25).
- Release 2.0 is commit 3833db1, which gates the memory clocks (runs 26 and 27): the 1.125 GHz grade.
- Release 3.0 is commit 673108c, the 1.2 GHz grade at 833 ps (runs 28 to 31): the period's settings, the status crossing's reset rule, the restructured segment sum and the repair stage's in-place setup swap. Later commits change only records and documents.

The RTL is frozen, and a later RTL change needs a reason from a report, a review or a failing test. In release 3.0 the changes are the ID, the status crossing (the locked bench failed at 833 ps) and the segment sum (its class missed by 78.9 ps in run 29).

## Using the repository

You need Verilator, Icarus Verilog, Yosys, OpenROAD and KLayout on `PATH`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command on `PATH`. That command is the project's sign-off and is not part of this repository. `build/` holds every result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command (model, bench, coverage, mutants, checks, flow to placement, `cts-gate-fault`) |
| `make model-test` / `make cases` | the model's tests / regenerate `tests/cases/` |
| `make synth floorplan pdn place` | the front of the flow |
| `make scan cts global-route route final gds eco` | the back end, to the repaired database and GDS |
| `make views` / `make handoff` | hand-off views / folder with manifest |
| `make handoff-check` | reads the hand-off as a top level does (`handoff-check-fault` fails) |
| `make checks` | the project's own checks (`checks-fault` fails each) |
| `make cts-gate-fault` | the clock tree stage stopping when one memory gate is removed |
| `make check-clock-ndr` | every clock net of the released layout keeps the tree's non-default rule |
| `make route-image route-markers` | layout picture, router markers |
| `make flow-adopt` | stamps a build as made from these sources |
| `make eco-cost` / `make route-reload` | routed repair with a 10 ps hold margin on a copy / one router pass on the repaired database |
| `make release-1.0` | release 1.0 from commit d966e8a, checked against its sha256 |
| `make release-1.1` | release 1.1 from commit 4d78ad7, checked against run 19's recorded sha256 |
| `make release-2.0` | release 2.0 from commit 3833db1, checked against its full sha256 |
| `make release-3.0` | release 3.0 from commit 673108c, checked against its full sha256 |
| `make endpoint-classes CLASS_STAGE=5_3_grt` | failing setup endpoints by start unit, end unit and class at a stage |
| `make check-equiv-release` | each RTL module changed since release 2.0 proven equivalent to it (about 15 minutes) |
| `make traffic-window` / `make window-power` | the workload run's traffic window / the sign-off's power check in it |
| `make signoff` | release 3.0 from synthesis (and release 1.0's floorplan for the frozen check), then `signoff run` and the project's checks |

The stages rerun only when the content of their sources changes.
