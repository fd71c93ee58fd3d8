# Bewick-CRE

Bewick-CRE is an AV1 coefficient rate estimator for the mode decision of a video transcoder. For each candidate transform block it returns the number of bits that the entropy coder would spend on the block's coefficients, in 1/512 bit, computed from the coder's current probabilities and bit-exact to the reference model in `model/`. It is one flat ASAP7 hard macro with ten SRAM macros and five lanes, clocked at 1.125 GHz at the slow corner, and it is placed twenty times in the transcoder.

![Routed layout, runs 12 to 14 (the same routed database): cells without fill, macros, M5 to M7 wires and M9 straps](runs/12_clean_checkout.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the design review is in `doc/design_review.rst` and the integration notes are in `doc/integration.rst`. The run records are in `runs/`.

## Status

`make signoff` from a clean checkout ran to its end in one go and the sign-off command's verdict is **SIGNOFF PASS** (run 13). The run was started from commit 0560516 with `build/` empty, and the checkout was fast-forwarded during the detailed route to commit 12dcee7, which changed only the repair stage (`flow/eco.tcl`) and the pending list; no stage before the repair stage reads either, so the results are those of a clean checkout of 12dcee7. The target rebuilt every result, repaired hold on the routed database by six threshold-voltage swaps of clock buffers (no new wire), streamed the GDS, wrote the views, ran the whole `signoff run` in both modes at the slow, typical and fast corners (29 checks pass, 5 not applicable) and the project's checks with their bad inputs, and exited 0 after 3 h 29 min. `signoff run --record` then wrote `runs/signoff.csv` from the same results.

Two further draws of the DRC sample then found the core clock pin 48 nm wide on M5, an even multiple of the minimum width (M5.W.3). The repair stage now trims it to 24 nm (commit c77eca6), and `make signoff` was run again in the same checkout from the repair stage on (run 14): SIGNOFF PASS again with the same figures, and the draws that had failed pass. The figures below come from runs 13 and 14, which agree to the last digit, unless a row says otherwise. The level is flat, so its own timing is the flat timing.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, 30 ps setup uncertainty | setup slack +29.7 ps (sign-off extraction, both modes) | run 13 |
| Hold at SS, TT and FF | 8 ps uncertainty | +2.5 ps at FF (an address pin of the narrow master RAM), +11.9 ps at TT, +20.6 ps at SS, both modes | run 13 |
| APB clock | 5 ns, asynchronous | over 2 ns of setup slack | run 10 (not read out in runs 12 and 13, where every pclk path met) |
| Clock insertion and skew at SS | at most 350 ps and 80 ps | 279.6 ps and 70.6 ps over every flop and macro clock pin (59.2 ps over the flops alone), extracted | run 13, `make check-clock` |
| Port budgets | 320, 355, 440 ps and 2.5 ns | `sdc`, `constrained`, `exceptions` and `clocks` pass | run 13 |
| Outline | 3:2 at 46% starting utilization | 175.1 by 117.7 um core, 46.00% | run 09, `make flow-check` |
| Routing layers | M1 to M7 | no overflow, no router violation, no open or short | runs 12 and 13 (the same routed database) |
| Static IR drop | at most 3% per rail | 1.70% on VDD and 1.44% on VSS, fed only at the strap ends (estimate: typical-only macro views) | run 13 |
| Power at SS | reported | 88.1 mW on the workload run, 77.9 mW of it in the ten macros from their Liberty and stated power (estimate) | run 13 |
| SLVT share | at most 28% of cells | 10.4% | run 13, `make check-slvt` |
| Full 32x32 | 231 cycles at five lanes | 231 on the RTL, the synthesized and the routed netlist | run 13 (bench, gatesim) |
| Full 4x4 | 7 cycles | 7 | same |
| Last issue to rate | at most 10 cycles | 8 | same |
| Placed cells | about 48,000 | 38,133 cells and 3,058 taps | run 13 |

Figures on paths that touch the macros rest on the macros' typical-only views, and power and IR drop on the macros' stated power added to their Liberty power, so they are estimates.

### Closed

- The specification, the reference model and its tests, and the full RTL at five lanes.
- The testbench: twelve runs, every rate checked against the model, the schedule checked against the issue rule, and a named run for each review finding, among them `hold_rule` and `reset_mark` for R19 and R21. `signoff run --only lock,design,bench` passes.
- Coverage (99.7% of lines and branches) and mutants (30 of 30 over all modules, 19 of 20 in control logic), in CI.
- `make signoff` from a clean checkout, in one go, to SIGNOFF PASS (run 13), and again from the repair stage after the clock pin trim (run 14).
- Placement, scan (16 chains), the clock tree, global and detailed routing with no violation, fill and GDS, from a clean checkout (runs 12 and 13).
- Hold at FF, repaired on the routed database by six threshold-voltage swaps of clock buffers in place, with no new wire (run 13).
- The core clock pin, drawn 48 nm wide on M5 by the floorplan, trimmed to the 24 nm minimum width by the repair stage, which the deck's M5.W.3 asks (run 14). The repair stage keeps buffer repair with a detailed route as its fallback; that route re-routed the whole block in run 12 and has not been run to its end.
- Static IR drop, with a stronger upper grid (M7 straps every 2.7 um, M8 and M9 straps of 2 um every 6 um) fed only at the ends of the M8 and M9 straps (runs 11 to 13).
- Clock skew, with LVT leaf drivers for the macros and the repair stage's swaps (70.6 ps, run 13).
- On the repaired database: lock, slack, gatesim (24 of 24), equiv, rtl, structure, crossings, placement, size, design, macros, grid, routing, DRC, LVS, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, bench, coverage, mutants, power, IR drop, goals and record pass (runs 13 and 14). Antenna, frozen, rebuilt, levels and faults are not applicable, for the reasons the command gives (the kit has no antenna rules; nothing is frozen, rebuilt or hardened below this level; no fault run is listed).
- The project's own checks on the repaired database, each also seen failing on a bad input: scan shift through all 16 chains (519 cycles), no unknown control output after reset on the synthesized and the routed netlist, clock insertion and skew, utilization, and the SLVT share (runs 13 and 14).
- Hand-off views of the repaired database (`make views`, inside `make signoff`): Liberty at SS and FF, each written in a session with one corner from the SDC without a driving cell on the clocks, LEF, netlist, SPEF and SDC, in `build/flow/views`.
- RTL freeze (below).

### Open

- The flow after run 14 has not yet run to its end. It holds the frozen outline as fixed figures (a 175.122 by 117.720 um core; run 13 had derived a 174.960 um wide core from its netlist), draws the clk pin 24 nm wide in the floorplan instead of trimming it in the repair stage, pads every cell by one site for pin access, sets the hold margins before routing per endpoint class from run 13's correlation (`doc/plan.rst`, Hold margin before routing), reruns a stage on the content of its sources, builds the hand-off folder and checks it, and draws the layout by unit. The figures above are those of runs 13 and 14.
- Hold at FF is met by 2.5 ps, the repair stage's margin, on the narrow master RAM's address pins; the paths that touch the macros rest on their typical-only views, so this figure is an estimate. A top level that places the block twenty times should leave hold margin at those pins. The repair stage's fallback (buffers and a detailed route) re-routes the whole block in this OpenROAD, which takes hours (the full detailed route took 2 h 41 min in run 13); it did not run in run 13.
- DRC: the sign-off deck runs on 44 of the die's 216 windows, which the command draws. The default draw and draws 2, 3 and 4 pass on the layout of run 14; the command does not name the windows, so the whole die has not been shown clean by the deck.
- A mutant that inverts the clock-gate enable of slot 13 of the builder's row packer survives. It changes only unused slots of flushed master rows, which no port can observe.
- Icarus Verilog does not accept several SystemVerilog constructs of the RTL, so the four-state reset check (`scripts/reset_xcheck.sh`) runs on the gate netlists instead.
- The scan order within the last coded diagonal follows the AV1 default scans as rules (zig-zag for square sizes, one direction for rectangular ones). The rules were written from the AV1 specification's tables and have not been compared with an AV1 decoder.
- `duplicates` (run on the whole tree) finds, in `flow/` and `scripts/`, the utilization report of the placement and finish stages and a net-driver walk shared by scan stitching and the floorplan check. The flow scripts were left as runs 12 and 13 used them. The stage reports of the clock-tree, global-route and finish stages are one procedure, and the small clock-tree check now reads the small scan database instead of reading the netlist a second time. The RTL pairs (builder, scan path, lanes) are left alone under the freeze.

## RTL freeze

The RTL was frozen at commit 2e46453 and changed twice after that, each time for a directed run that failed on it: commit 7bc862f (R19, `hdr_ready` after an accept while a snapshot is open) and commit 7594bcf (R21, the complete mark and `cdf_tready`). The freeze now stands at 7594bcf. The outline is unchanged: a core of 175.122 by 117.720 um inside a die of 177.282 by 119.880 um, with a measured starting utilization of 46.00% (cells after scan replacement and macros over the core) and a cell density of 33.07% outside the macros (run 09). Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

You need the machine's EDA tools on `PATH` (Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout), OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off and is not part of this repository. The level is flat, so its own timing is the flat timing.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and stitching with the floorplan check and its planted fault, and `signoff run --early` on the placed database |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make synth floorplan pdn place` | the front of the flow, each stage saving a database under `build/flow` |
| `make scan cts global-route route final gds eco` | the back end, to the routed and repaired database and its GDS |
| `make views` | the hand-off views: Liberty at SS and FF, LEF, netlist, SPEF and SDC |
| `make handoff` | gathers the views of the repaired database, the GDS and both modes' SDC into `build/handoff` with a manifest |
| `make handoff-check` | reads the hand-off views as a top level does and checks outline, pins, arcs and port budgets (`make handoff-check-fault` shows it failing) |
| `make route-image route-markers` | the layout picture by unit, and the map of the router's first-pass markers |
| `make flow-adopt` | stamps an existing build folder as made from the sources now checked out, so that only changed stages rerun |
| `make checks` | the project's own checks: reset X, scan shift, clock insertion and skew, SLVT share (`make checks-fault` shows each failing on a bad input) |
| `make signoff` | every result from a clean checkout, the full `signoff run` and the project's own checks |

`build/` holds every result and is not committed.
