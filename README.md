# Bewick-CRE

Bewick-CRE is an AV1 coefficient rate estimator for the mode decision of a video transcoder. For each candidate transform block it returns the number of bits that the entropy coder would spend on the block's coefficients, in 1/512 bit, computed from the coder's current probabilities and bit-exact to the reference model in `model/`. It is one flat ASAP7 hard macro with ten SRAM macros and five lanes, clocked at 1.125 GHz at the slow corner, and it is placed twenty times in the transcoder.

![Routed layout of run 16, release 1.0: standard cells coloured by the unit whose registers they feed, the ten memories named, pins coloured by interface](runs/16_release.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the design review is in `doc/design_review.rst` and the integration notes, with the pin table and the hand-off views, are in `doc/integration.rst`. The run records are in `runs/`.

## Release 1.0

Release 1.0 is tag `v1.0`. Its design, flow and checks are those of commit 5706c02, which run 16 signed off: `make signoff` in a fresh clone of 5706c02 with `build/` empty, with no change to the checkout during the run, rebuilt every result from synthesis to the hand-off folder in 3 h 55 min, and the sign-off command's verdict was **SIGNOFF PASS** (29 checks passed, five not applicable). `signoff run --release` passed on the same build with nothing open, and `signoff run --record` wrote `runs/signoff.csv` from it. The tagged commit adds only the run's record and the documents. The run record is `runs/16_release.rst`. Later commits add only checks and documents (the master-row check below); the flow and the design are as released.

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
- The testbench: twelve runs against the model, with a named run for each review finding. Coverage 99.7% of lines and branches, and mutants 30 of 30 over all modules and 19 of 20 in control logic, in CI.
- The flow from a clean checkout to a routed, repaired and signed-off block at the frozen outline, with hold margins per endpoint class from correlation (`doc/plan.rst`), registers kept off the clock trunk, and stages that rerun on the content of their sources.
- The hand-off folder with its manifest, timed with the extracted wires, and its check as a top level reads it, each check seen failing on a bad input. `doc/integration.rst` gives the pin table, abutment, supplies, power, clocks, port hold, scan chains and the use of each view.
- The project's own checks on the repaired database, each seen failing on a bad input: floorplan and scan, scan shift through all 16 chains, no unknown control output after reset, clock insertion and skew, clock-pin slew at TT, and the SLVT share.
- DRC: the default draw and draws 2 and 3 pass on run 16's layout.

### Known limitations

- DRC runs on a draw of 44 of the die's 216 windows, so the whole die has not been shown clean by the deck.
- The repair stage's buffer path (hold buffers and a detailed route on the routed database) has never run to its end. A detailed route on the routed block covers every tile whatever nets it is given, so any functional ECO costs at least one whole-block router pass, an estimate from two stopped attempts (run 15 record).
- There is no timing model for scan shift: with `scan_en` held at 1, OpenSTA finds no path through some clock gates, so such a model would lack the arcs of 107 ports. The shift SDC is delivered, and the sign-off times shift mode.
- A mutant that inverts the clock-gate enable of slot 13 of the builder's row packer survives the sign-off's testbench. It leaves a stale cost in an unused slot of a flushed master row, which no port can observe, and that bench may not reach inside the block. Since the release, the project's own master-row check (`make check-master-rows`, in `make checks` and CI) compares every write to the master memories with the model's rows, zeros in unused slots included, and catches this mutant in all twelve runs.
- Icarus Verilog does not accept several SystemVerilog constructs of the RTL, so the four-state reset check runs on the gate netlists instead.
- The scan order within the last coded diagonal follows the AV1 default scans as rules written from the AV1 specification's tables, and has not been compared with an AV1 decoder.
- `duplicates` still finds a net-driver walk shared by scan stitching and the floorplan check, the argument checks of the clock report and the clock-slew check, the option parsing of the two shell checks, the case-file reading of the testbench and the master-row check (the testbench stays as signed off), and the RTL pairs (builder, scan path, lanes), which are left alone under the freeze.
- Runs 13 to 15 wrote hand-off models without the extracted wires. Use only views from run 16 on.

## RTL freeze

The RTL was frozen at commit 2e46453 and changed twice after that, each time for a directed run that failed on it: commit 7bc862f (R19, `hdr_ready` after an accept while a snapshot is open) and commit 7594bcf (R21, the complete mark and `cdf_tready`). The freeze stands at 7594bcf. The floorplan holds the outline as fixed figures: a core of 175.122 by 117.720 um inside a die of 177.282 by 119.880 um, which gives 45.96% starting utilization (cells after scan replacement and macros over the core) on run 16's netlist. Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

You need the machine's EDA tools on `PATH` (Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout), OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off and is not part of this repository. The level is flat, so its own timing is the flat timing.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the master-row check and its mutant, the flow through placement and stitching with the floorplan check and its planted fault, and `signoff run --early` on the placed database |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make synth floorplan pdn place` | the front of the flow, each stage saving a database under `build/flow` |
| `make scan cts global-route route final gds eco` | the back end, to the routed and repaired database and its GDS |
| `make views` | the hand-off views: Liberty at SS and FF, LEF, netlist, SPEF and SDC |
| `make handoff` | gathers the views of the repaired database, the GDS and both modes' SDC into `build/handoff` with a manifest |
| `make handoff-check` | reads the hand-off views as a top level does and checks outline, pins, arcs, port budgets and the models' clock tree paths against the netlist (`make handoff-check-fault` shows it failing) |
| `make route-image route-markers` | the layout picture by unit, and the map of the router's first-pass markers |
| `make flow-adopt` | stamps an existing build folder as made from the sources now checked out, so that only changed stages rerun |
| `make checks` | the project's own checks: reset X, scan shift, clock insertion and skew, clock-pin slew at TT, SLVT share, and every master-row write against the model's rows (`make checks-fault` shows each failing on a bad input) |
| `make signoff` | every result from a clean checkout, the full `signoff run` and the project's own checks |

`build/` holds every result and is not committed.

To rebuild and check the release, clone the repository at tag `v1.0`, link `build/` to an empty folder with about 10 GB free, and run `make signoff`. It takes about four hours on 15 cores, most of it in the detailed route (12 threads, up to 22 GB of memory), and ends with the sign-off verdict, the project's checks and the hand-off check. The views are then in `build/handoff`, and `doc/integration.rst` tells a top level how to use each of them. To check one view again, run its target (`make handoff-check`, `make check-clock-slew` and so on). The stages rerun only when the content of their sources changes, so these targets reuse the routed database.
