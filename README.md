# Bewick-CRE

Bewick-CRE is an AV1 coefficient rate estimator for the mode decision of a video transcoder. For each candidate transform block it returns the number of bits that the entropy coder would spend on the block's coefficients, in 1/512 bit, computed from the coder's current probabilities and bit-exact to the reference model in `model/`. It is one flat ASAP7 hard macro with ten SRAM macros and five lanes, clocked at 1.125 GHz at the slow corner, and it is placed twenty times in the transcoder.

![Routed layout of run 20, release 1.1: standard cells coloured by the unit whose registers they feed, the 17 cells of the ID register's ECO ringed, the ten memories named, pins coloured by interface](runs/20_release_1_1.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the design review is in `doc/design_review.rst` and the integration notes, with the pin table and the hand-off views, are in `doc/integration.rst`. The run records are in `runs/`.

## Release 1.1

Release 1.1 adds one read-only register, ID at 0x018, which reads 0x0C2E0101: the block code 0x0C2E, then the release's major and minor numbers. Nothing else in the function changes. It is release 1.0's routed and repaired layout with the register added by functional ECO (`flow/eco_id.tcl`): 17 new cells beside the APB unit's read-data registers, placed in room taken from fill, with only their nets and those of the cells around them routed again.

Run 20 (record `runs/20_release_1_1.rst`) is the release run: one `make signoff` in a fresh clone of commit 9c70dcf with `build/` empty rebuilt release 1.0 from its commit, applied the ECO and ran the sign-off, and the verdict was **SIGNOFF PASS** (30 checks passed, four not applicable). `signoff run --release` passed on the same build with nothing open, and `signoff run --record` wrote `runs/signoff.csv` from it.

Run 23 (commit 5e50c1b, record `runs/23_release_1_1.rst`): one `make signoff` in a fresh clone whose `build/` held only release 1.0's build, checked by its sha256, gave **SIGNOFF PASS** on the same layout (the repaired DEF has run 19's sha256, 964a3007...a122e668) with every figure of run 20, `signoff run --release` passed on that build, and the project's checks and the hand-off check passed, each failing on its bad inputs. That commit adds the scan shift timing models and their check, the testbench's expected ID from `tests/cases/release.id`, and the indexed corner check, and leaves the routing rules and the DRC deck to the sign-off. Run 24 (commit de55f8b, record `runs/24_routed_repair.rst`) changed the repair stage's route and ran `make signoff` again in the same clone: the ECO stages reran, the repaired DEF kept run 19's sha256, and the verdict was again **SIGNOFF PASS** with the project's checks and the hand-off check passing. Run 25 (commit 4d78ad7, record `runs/25_release_1_1.rst`) is the last: one `make signoff` in a fresh clone with `build/` empty rebuilt release 1.0 to its sha256, applied the ECO and gave **SIGNOFF PASS** on the same layout with every figure of run 20 in 3 h 24 min, `signoff run --release` passed on that build, the project's checks and the hand-off check passed and failed on their bad inputs, and `make eco-cost` in the same build repeated run 24's repaired DEF to its sha256, with `routing`, `frozen` and the timing checks passing on the copy. The commits after 4d78ad7 change only records and documents, and CI passed on 4d78ad7.

| Item | Run 20 |
|---|---|
| The ECO is the change and nothing else | `frozen` passes against release 1.0's database: ports, pin shapes, pin order, outline, clock tree and placement unchanged; cells_added 17, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 161 |
| Function | `equiv` passes against the synthesis of the 1.1 RTL and `rtl` against the 1.1 RTL; `gatesim` passes on the routed netlist with 231 and 7 cycles, and its bench reads ID |
| Timing | setup +28.3 ps at SS and hold +7.9 ps at FF, as in run 16; every mode and corner within 0.3 ps of run 16 |
| Layout | `routing` (rules, opens, shorts), `lvs` and the DRC draw pass |
| ECO cost | 5 min 8 s from release 1.0's database to the routed, extracted ECO database, in three route rounds (run 20); a routed hold repair of 26 buffers spread over the die, on a copy, 15 min 25 s with 12 route threads (`make eco-cost`, run 24; 24 min 44 s in run 25 with a sign-off run beside it); a rebuild of release 1.0 from synthesis took 1 h 17 min |

The ID register's route holds every other net as special wires, and the router does not keep the corner spacing between its routes and those shapes: runs 17 and 18 failed `routing` on five and six such markers. The stage now checks the rule itself after each round (`flow/corner_check.py`) and routes the offending nets again with keep-outs, and run 19 was the first to pass (`runs/19_release_1_1.rst`). Cell area is 6,186.4 um2, wire length 344,782 um and power 88.19 mW (an estimate). Take release 1.1's views from a build of this repository: their ports, outline and pins are release 1.0's.

## Release 1.0

Release 1.0 is commit d966e8a. Its design, flow and checks are those of commit 5706c02, which run 16 signed off: `make signoff` in a fresh clone of 5706c02 with `build/` empty, with no change to the checkout during the run, rebuilt every result from synthesis to the hand-off folder in 3 h 55 min, and the sign-off command's verdict was **SIGNOFF PASS** (29 checks passed, five not applicable). `signoff run --release` passed on the same build with nothing open, and `signoff run --record` wrote `runs/signoff.csv` from it. Commit d966e8a adds only the run's record and the documents, and the run record is `runs/16_release.rst`. The repository holds no release tag, so the releases are named by commit.

To rebuild release 1.0 alone, clone the repository at commit d966e8a, link `build/` to an empty folder and run `make signoff` there. From a checkout of release 1.1, `make release-1.0` builds release 1.0's routed and repaired database from commit d966e8a in `build/release_1.0`, with the thread counts of run 16, and fails unless its `6_eco.def` has the sha256 recorded for release 1.0 (bebcab0f...8fff8704). The rebuilds of runs 17 and 20 matched it and repeated run 16's router figures. Release 1.1 starts from that database.

| Target | Required | Run 16 | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, 30 ps setup uncertainty | setup slack +28.3 ps in both modes | sign-off |
| Hold at SS, TT and FF | 8 ps uncertainty | +7.9 ps at FF, +15.1 ps at TT, +20.6 ps at SS; +12.5 ps at the memory pins at FF | sign-off, `scripts/hold_correlation.tcl` |
| Clock-pin slew at TT | at most 60 ps | 28.9 ps at the flops, 35.6 ps at the memory pins | sign-off, `make check-clock-slew` |
| Clock insertion and skew at SS | at most 350 ps and 80 ps | 283.7 ps and 66.0 ps over every flop and memory clock pin | `make check-clock` |
| Port budgets | 320, 355, 440 ps and 2.5 ns | `sdc`, `constrained`, `exceptions` and the port skew items pass; the hand-off models leave each interface its share | sign-off, `make handoff-check` |
| Outline | 177.282 by 119.880 um die, at most 21,300 um2 | 21,253 um2, 45.96% starting utilization | sign-off, `make flow-check` |
| Routing layers | M1 to M7 | no overflow, no open or short, no violation under the LEF's rules | sign-off |
| Static IR drop | at most 3% per rail | 1.71% on VDD and 1.44% on VSS, fed only at the strap ends (estimate) | sign-off |
| Power at SS | reported | 88.3 mW on the workload run, 77.9 mW of it in the ten memories (estimate) | sign-off |
| SLVT share | at most 28% of cells | 10.2% | `make check-slvt` |
| Full 32x32 | at most 231 cycles | 231 on the RTL, the synthesized and the routed netlist | sign-off (bench, gatesim) |
| Full 4x4 | at most 7 cycles | 7 | same |
| Last issue to rate | at most 10 cycles | 8 | same |
| Placed cells | about 48,000 | 38,970 cells and 3,058 taps | sign-off |

Figures on paths that touch the memories rest on their typical-only timing views, and power and IR drop on the memories' stated power added to their Liberty power, so they are estimates.

### Closed

- The specification, the bit-exact reference model and its tests, and the RTL at five lanes, frozen (below).
- The testbench: twelve runs against the model, with a named run for each review finding. Coverage 99.7% of lines and branches, and mutants 30 of 30 over all modules and 19 of 20 in control logic, in CI. The ID that the block must read comes from the model's release number through `tests/cases/release.id`, and the testbench fails when that file is missing or malformed.
- The flow from a clean checkout to a routed, repaired and signed-off block at the frozen outline, with hold margins per endpoint class from correlation (`doc/plan.rst`), registers kept off the clock trunk, and stages that rerun on the content of their sources.
- The hand-off folder with its manifest, functional and scan shift models timed with the extracted wires, and its check as a top level reads it, each check seen failing on a bad input. `doc/integration.rst` gives the pin table, abutment, supplies, power, clocks, port hold, scan chains and the use of each view.
- The project's own checks on the repaired database, each seen failing on a bad input: floorplan and scan, scan shift through all 16 chains, no unknown control output after reset, clock insertion and skew, clock-pin slew at TT, the SLVT share, every master-row write against the model, and the testbench's expected ID. Rules that the sign-off judges (the routing rules and the DRC deck) are left to it.
- DRC: the default draw and draws 2 and 3 pass on run 16's layout, and the default draw on release 1.1's (runs 17 to 25).
- Release 1.1: the ID register in the specification, the RTL and the bench, and the ECO on release 1.0's routed database, signed off in run 20 with `--release` passing, `frozen`, `equiv`, `rtl`, `lvs` and `gatesim` among the checks. The ECO's route checks its own corner spacing after each round (`flow/corner_check.py`, about 8 s a round, and on two small DEFs in CI).
- A routed repair spread over the die (runs 24 and 25). `make eco-cost` repairs a copy of the ECO database with a 10 ps hold margin: 25 hold buffers and one slew buffer for 26 endpoints, 558 nets dropped and routed with every other net a signal net, the router clean after six passes, no corner-spacing violation, extracted, in 15 min 25 s (12 min 49 s of it in the detailed route on 12 threads). On that copy `signoff run --only routing,frozen,timing` passes: `routing` clean, ports, pins, outline and clock tree unchanged (cells_added 43 with the ID register's 17, none moved or removed, nets_rerouted 1,343), setup +29.9 ps at SS and hold +8.6 ps at FF.

### Known limitations

- The sign-off's DRC draws 44 of the die's 216 windows, so the whole die has not been shown clean by the deck, and a draw need not include the ECO's window. Run 21 compared the deck's markers in the window around the ID register's ECO once, against release 1.0's layout: 10 new markers, all under rules that release 1.0 breaks 28 and 43 times in the same window (M4.S.5 and V1.S.4). That comparison is no longer part of the checks.
- The repair's route takes the clock tree's non-default rule off the clock nets that keep their wires, because the router, reading the database, applies its double spacing to their tapered pin vias (1,618 markers on release 1.0's unchanged database, `make route-reload`, run 22). A clock net that the repair drops is routed with its rule, and one that the router rips up to clear a marker is routed again without it. Three earlier schemes did not close: the held nets with keep-outs (53 to 62 corner violations over four rounds, run 21), every net a signal net with the rule kept, and the nets around each violation left as signal nets (854 end-of-line and spacing markers against the held nets, run 22).
- The ID register's route holds every other net as special wires, as release 1.1 was made. The router does not keep the corner spacing against those held shapes, so the stage checks that rule itself and routes the offending nets again; its check covers corner spacing on M2 to M7 only. The sign-off's `routing` check, which covers every rule of the technology LEF, passes on the result (runs 19 to 25).
- With `scan_en` held at 1, OpenSTA passes no rising edge through the kit's clock gates. The scan shift models are therefore written with a copy of the kit's ICG Liberty without the condition on that arc (`scripts/clock_gate_liberty.py`). A top level that times the netlist in shift mode needs the same copy, because with the kit's own Liberty 6,340 of the 6,935 register clock pins and 107 ports go untimed (`doc/integration.rst`).
- A mutant that inverts the clock-gate enable of slot 13 of the builder's row packer survives the sign-off's testbench. It leaves a stale cost in an unused slot of a flushed master row, which no port can observe, and that bench may not reach inside the block. Since the release, the project's own master-row check (`make check-master-rows`, in `make checks` and CI) compares every write to the master memories with the model's rows, zeros in unused slots included, and catches this mutant in all twelve runs.
- Icarus Verilog does not accept several SystemVerilog constructs of the RTL, so the four-state reset check runs on the gate netlists instead.
- The scan order within the last coded diagonal follows the AV1 default scans as rules written from the AV1 specification's tables, and has not been compared with an AV1 decoder.
- `duplicates` (run on the whole tree and on `rtl/`, `flow/` and `scripts/` at commit 4d78ad7) still finds a net-driver walk shared by scan stitching, the floorplan check and the ID register's ECO, the argument checks of the clock report and the clock-slew check, the option parsing of the two shell checks, the block's instance and port wires repeated in the testbench and in the reset and scan-shift benches, the port lists of the memory models, two make rules of the flow's stage pattern, and the RTL pairs (builder, scan path, lanes), which are left alone under the freeze.
- Runs 13 to 15 wrote hand-off models without the extracted wires. Use only views from run 16 on.

## RTL freeze

The RTL was frozen at commit 2e46453 and changed twice after that, each time for a directed run that failed on it: commit 7bc862f (R19, `hdr_ready` after an accept while a snapshot is open) and commit 7594bcf (R21, the complete mark and `cdf_tready`). The freeze stood at 7594bcf for release 1.0. Release 1.1's only RTL change is the ID register in the APB unit (commit fc506d1), which the sign-off's `equiv` and `rtl` checks compare with the routed ECO database. The floorplan holds the outline as fixed figures: a core of 175.122 by 117.720 um inside a die of 177.282 by 119.880 um, which gives 45.96% starting utilization (cells after scan replacement and macros over the core) on run 16's netlist. Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

You need the machine's EDA tools on `PATH` (Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout), OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off and is not part of this repository. The level is flat, so its own timing is the flat timing.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the master-row check and its mutant, the testbench on a wrong expected ID, the corner check on two small DEFs, the flow through placement and stitching with the floorplan check and its planted fault, and `signoff run --early` on the placed database |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make synth floorplan pdn place` | the front of the flow; synthesis writes the 1.1 netlist under `build/flow`, and the other stages are release 1.0's unless `FLOW_BASE=` is given, which builds the whole flow from the RTL (as `make ci` does to placement) |
| `make scan cts global-route route final gds eco` | the back end, to the routed and repaired database and its GDS |
| `make views` | the hand-off views: Liberty at SS and FF for functional and scan shift mode, LEF, netlist, SPEF and SDC |
| `make handoff` | gathers the views of the repaired database, the GDS and both modes' SDC into `build/handoff` with a manifest |
| `make handoff-check` | reads the hand-off views as a top level does and checks outline, pins, arcs, port budgets and the models' clock tree paths against the netlist in both modes (`make handoff-check-fault` shows it failing) |
| `make route-image route-markers` | the layout picture by unit, and the map of the router's first-pass markers |
| `make flow-adopt` | stamps an existing build folder as made from the sources now checked out, so that only changed stages rerun |
| `make checks` | the project's own checks: reset X, scan shift, clock insertion and skew, clock-pin slew at TT, SLVT share and every master-row write against the model's rows (`make checks-fault` shows each failing on a bad input, and the testbench failing on a wrong expected ID) |
| `make release-1.0` | release 1.0's routed and repaired database, built from commit d966e8a in `build/release_1.0` and checked against its recorded sha256 |
| `make eco-cost` | the repair stage's routed buffer path on a copy of the ECO database, with a hold margin of `ECO_COST_MARGIN` ps (10 by default) |
| `make route-reload` | one pass of the detailed router on release 1.0's unchanged database, with its markers sorted by rule and by distance to the router's worker tiles |
| `make signoff` | every result from a clean checkout: release 1.0's database, the ID register's ECO, the repair, views and hand-off, the full `signoff run` and the project's own checks |

`build/` holds every result and is not committed.

To rebuild and check release 1.1, clone the repository, link `build/` to an empty folder with about 12 GB free, and run `make signoff`. It builds release 1.0 from commit d966e8a (1 h 17 min on 15 cores in run 20, 1 h 0 min of it in the detailed route, with 12 threads and up to 22 GB of memory; 2 h 8 min in run 25, 1 h 45 min of it in the detailed route), applies the ECO in 5 to 9 minutes, and ends with the sign-off verdict, the project's checks and the hand-off check. The clone needs the repository's history, since release 1.0 is unpacked from it. The views are then in `build/handoff`, and `doc/integration.rst` tells a top level how to use each of them. To check one view again, run its target (`make handoff-check`, `make check-clock-slew` and so on). The stages rerun only when the content of their sources changes, so these targets reuse the routed database.
