# Bewick-CRE

Bewick-CRE is an AV1 coefficient rate estimator for the mode decision of a video transcoder. For each candidate transform block it returns the bits that the entropy coder would spend on its coefficients, in 1/512 bit, bit-exact to the model in `model/`. It is one flat ASAP7 hard macro with ten SRAM macros and five lanes, clocked at 1.125 GHz at the slow corner and placed twenty times in the transcoder. Release 2.0 gates each memory clock pin by its own enable and reads ID 0x0C2E0200.

![Routed layout of release 2.0: cells coloured by unit, the ten memories and their 18 clock gates](runs/26_release_2_0.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the design review is in `doc/design_review.rst` and the integration notes are in `doc/integration.rst`. The runs and the release history are in `runs/index.rst`.

| Target | Required | Release 2.0, run 27 (commit 3833db1) |
|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, 30 ps setup uncertainty | setup slack +39.2 ps in both modes |
| Hold at SS, TT and FF | 8 ps uncertainty | +7.9 ps at FF, +13.8 ps at TT and +22.4 ps at SS, with +14.2 ps at the memory pins at FF |
| Clock-pin slew at TT | at most 60 ps, flops and memory pins | 26.8 ps at the flops, 26.4 ps at the memory pins |
| Clock insertion and skew at SS | at most 350 ps and 80 ps | 276.4 ps and 70.2 ps |
| Port budgets | 320, 355, 440 ps and 2.5 ns | the sign-off's `sdc`, `constrained` and `exceptions` pass, and each hand-off model leaves every interface its share (`make handoff-check`) |
| Outline | 177.282 by 119.880 um die, at most 21,300 um2 | 21,253 um2, 46.0% starting utilization |
| Routing layers | M1 to M7 | no overflow, no router violation, open or short, nothing above M7 |
| Static IR drop | at most 3% per rail | 0.84% on VDD, 0.74% on VSS (estimate) |
| Power at SS, workload run (new) | at most 62 mW | 47.46 mW (estimate, 88.19 mW for release 1.1 in run 20) |
| SLVT share | at most 28% of cells | 9.9% |
| Full 32x32 | at most 231 cycles | 231 |
| Full 4x4 | at most 7 cycles | 7 |
| Last issue to rate | at most 10 cycles | 8 |
| Placed cells | about 48,000, corrected to about 41,000 in the plan | 39,004 cells and 3,058 taps |

Run 27 repeats run 26's layout to the sha256 of its DEF, and the clock, slew, hold-by-class and IR figures were read on run 26's build (`runs/26_release_2_0.rst`). Figures on paths that touch the memories rest on their typical-only timing views, and power and IR drop rest on the stated power of the memories added to their Liberty power. These figures are therefore estimates. The plan estimates 53.4 mW on the workload run. That figure depends on the per-bank read enables, because with every bank read in every scan cycle the block would draw 61.8 mW.

## Closed

- The specification, the reference model and its tests, and the RTL with the gates and ID of release 2.0.
- The testbench has twelve runs against the model. In CI it reaches 99.7% coverage of lines and branches, and detects 30 of 30 mutants over all modules and 19 of 20 in control logic.
- The flow goes from a clean checkout through synthesis to a routed and repaired block at the fixed outline, with hold margins for each endpoint class taken from correlation.
- The hand-off folder holds a manifest and the functional and scan shift models with extracted wires, and it has a check.
- The project's own checks cover the floorplan, scan shift on 16 chains, reset X, clock insertion and skew, clock-pin slew, SLVT share, master-row writes and the expected ID. Each check has a planted fault.
- Release 2.0's memory clock gating: the 18 gates are found by the clock tree stage, placed at their pins and fed where release 1.1's leaf drivers were (`make cts-gate-fault` shows the stage stopping when one is missing). Power on the workload run is 47.46 mW against the 62 mW goal, and each memory's clock-pin power in the sign-off's instance table matches the plan's estimate (run 26).
- Release 2.0 is signed off. One `make signoff` in a fresh clone of commit 3833db1 with `build/` empty (run 27) rebuilt every result from synthesis and gave **SIGNOFF PASS** (30 checks passed, four not applicable), and the project's checks, the hand-off check and their fault runs passed. Its DEF equals run 26's to the sha256, and `signoff run --release` passed on both builds. `frozen` keeps ports, pins, pin order and outline against release 1.0's floorplan database, and the clock nets keep the tree's non-default rule (`make check-clock-ndr`, 693 nets, none routed again).

## Open

- The sign-off DRC draws 44 of the 216 windows of the die, and the deck has therefore not passed the whole die.
- The repair takes the non-default rule off the clock nets for its route, because the router applies the rule's spacing to their tapered pin vias. `make check-clock-ndr` checks that every clock net keeps the rule.
- With `scan_en` at 1, OpenSTA passes no rising edge through the clock gates of the PDK. A top level that times shift mode needs the ICG Liberty copy made by `scripts/clock_gate_liberty.py`.
- A mutant that inverts a gate enable of the row packer survives the sign-off bench, because no port sees it. `make check-master-rows` catches it.
- Icarus Verilog rejects some of the RTL, and the reset X check therefore runs on gate netlists.
- The scan order within the last coded diagonal has not been compared with an AV1 decoder.
- `duplicates` finds 71 pairs of repeated lines in `rtl/` (mostly of the same shape, such as port lists), 2 in `flow/` (make rules of the stage pattern) and 3 in `scripts/` (argument checks and option parsing), none of them added by release 2.0 (commit e766a2e). The RTL pairs are left alone under the freeze.
- The released layout needed no repair, so the repair stage's rounds that route changed clock nets again with their rule ran only on a copy (`make eco-cost`, run 26's record): 682 of 686 held clock nets were routed again with their rule, `make check-clock-ndr` passed, and setup fell to +17.6 ps.
- `frozen` compares against release 1.0's floorplan database, where the ports, pins and outline are made, not against a routed database of release 1.0 or 1.1. `make release-1.1` has not been run in full here (about 1.5 hours of machine time), and it checks only the first and last eight digits of the DEF checksum, which is all that run 19 recorded.
- The sign-off averages power over the whole workload run (8,136 ns, reset and the first snapshot included), so a stream with more traffic draws more than 47.46 mW.

## Releases

- Release 1.0 is commit d966e8a, the first sign-off (run 16).
- Release 1.1 is commit 4d78ad7, which adds the ID register by functional ECO (runs 20 to 25).
- Release 2.0 is commit 3833db1, which gates the memory clocks (runs 26 and 27). Later commits change only records and documents.

The RTL is frozen, and a later RTL change needs a reason from a report, a review or a failing test. In release 2.0 the change is the memory clock gates and the ID.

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
| `make signoff` | release 2.0 from synthesis (and release 1.0's floorplan for the frozen check), then `signoff run` and the project's checks |

The stages rerun only when the content of their sources changes.
