# Bewick-CRE

Bewick-CRE is an AV1 coefficient rate estimator for the mode decision of a video transcoder. For each candidate transform block it returns the number of bits that the entropy coder would spend on the block's coefficients, in 1/512 bit, computed from the coder's current probabilities and bit-exact to the reference model in `model/`. It is one flat ASAP7 hard macro with ten SRAM macros and five lanes, clocked at 1.125 GHz at the slow corner, and it is placed twenty times in the transcoder.

![Routed layout of run 15: standard cells coloured by the unit whose registers they feed, the ten memories named, pins coloured by interface](runs/15_closure.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the design review is in `doc/design_review.rst` and the integration notes, with the pin table and the hand-off views, are in `doc/integration.rst`. The run records are in `runs/`.

## Status

The last full run is run 15: `make signoff` in a fresh clone of commit 46a5934 with `build/` empty, with no change to the checkout during the run. It rebuilt every result, from synthesis to the hand-off folder, in 3 h 38 min, and the sign-off command's verdict was **SIGNOFF FAIL** on two checks. One register's clock pin slews 69.3 ps at TT against the 60 ps allowed (`clocks`, 1 of 6,925 pins), and `record` found the wire length 5.7% over the figure that run 13 recorded. `signoff run --record` then wrote `runs/signoff.csv` from run 15's results, and the clock slew stands in `signoff/pending`, so the block is **not signed off**. Run 13 (commit 12dcee7) was the last SIGNOFF PASS, at the previous outline and margins. No release has been made. The commits after 46a5934 change the records, the pending list, the design's claimed cycle count and, in d628e39, the floorplan's pin placement, which no run has used yet.

| Target | Required | Run 15 | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, 30 ps setup uncertainty | setup slack +18.8 ps (sign-off extraction, both modes) | sign-off |
| Hold at SS, TT and FF | 8 ps uncertainty | +5.4 ps at FF, +11.9 ps at TT, +22.0 ps at SS; +9.7 ps at the memory pins at FF | sign-off, `scripts/hold_correlation.tcl` |
| Clock pin slew at TT | at most 60 ps | 69.3 ps at one register, 6,924 of 6,925 pins within | sign-off (fails, pending) |
| Clock insertion and skew at SS | at most 350 ps and 80 ps | 274.8 ps and 58.4 ps over every flop and memory clock pin | `make check-clock` |
| Port budgets | 320, 355, 440 ps and 2.5 ns | `sdc`, `constrained`, `exceptions` and the port skew items pass; the hand-off models leave each interface its share | sign-off, `make handoff-check` |
| Outline | 177.282 by 119.880 um die, at most 21,300 um2 | 21,253 um2, 45.96% starting utilization | sign-off, `make flow-check` |
| Routing layers | M1 to M7 | no overflow, no open or short, no violation under the LEF's rules | sign-off |
| Static IR drop | at most 3% per rail | 1.71% on VDD and 1.44% on VSS, fed only at the strap ends (estimate) | sign-off |
| Power at SS | reported | 88.1 mW on the workload run, 77.9 mW of it in the ten memories (estimate) | sign-off |
| SLVT share | at most 28% of cells | 10.2% | `make check-slvt` |
| Full 32x32 | at most 231 cycles | 231 on the RTL, the synthesized and the routed netlist | sign-off (bench, gatesim) |
| Full 4x4 | at most 7 cycles | 7 | same |
| Last issue to rate | at most 10 cycles | 8 | same |
| Placed cells | about 48,000 | 38,950 cells and 3,058 taps | sign-off |

Figures on paths that touch the memories rest on their typical-only timing views, and power and IR drop on the memories' stated power added to their Liberty power, so they are estimates. The run record is `runs/15_closure.rst`.

### Closed

- The specification, the bit-exact reference model and its tests, and the RTL at five lanes, frozen (below).
- The testbench: twelve runs against the model, with a named run for each review finding. Coverage 99.7% of lines and branches, and mutants 30 of 30 over all modules and 19 of 20 in control logic, in CI.
- The frozen outline, written into the floorplan as fixed figures (run 13 had derived a 174.960 um wide core from its netlist), and the `clk` pin drawn at the M5 minimum width, so the repair stage no longer trims it (run 15).
- Hold before routing, with margins per endpoint class from run 13's correlation (`doc/plan.rst`, Hold margin before routing). In run 15 hold at FF held after routing in every class, +9.7 ps at the memory pins, and the repair stage had nothing to repair.
- Stages that rerun on the content of their sources, with real rules for the repair stage's DEF and SPEF, the GDS, the views and the picture (shown in run 15's record).
- The hand-off folder (`make handoff`) with its manifest, and its check as a top level reads it (`make handoff-check`), seen failing on a moved pin and on a constraint that names a missing register (run 15).
- The layout picture by unit, made by `make route-image`, and the map of the router's first pass by `make route-markers`.
- The project's own checks on the repaired database, each seen failing on a bad input: floorplan and scan, scan shift through all 16 chains, no unknown control output after reset, clock insertion and skew, and the SLVT share (run 15).
- `duplicates` on `rtl/`, `flow/` and `scripts/`: the utilization report of the placement and finish stages is now one procedure.

### Open

- Clock pin slew at TT (pending): the tree builder hung two registers straight on a level-3 clock buffer whose net runs about 66 um, and the flow never times the clock slew at TT. The fix needs a clock edit with a detailed route, and a check of clock slew at TT in the flow.
- The pin placer put `apb_paddr[10]` and `apb_paddr[11]` on the M5 tracks next to `clk`, 24 nm from it, where the clock tree's rule asks 48 nm. The router ended with these two markers; the sign-off's routing check, which holds such nets to the LEF's spacing, and the deck pass. The floorplan now keeps those tracks free (commit d628e39, checked at the floorplan stage only, not yet placed and routed).
- The router's first pass: one site of cell padding cut it from 12,821 to 12,046 violations (6%) and left the route at 2 h 41 min. The markers follow cell density, mostly M2 end-of-line keep-outs, and a second, smaller set gathers on the via stacks under the M5 straps (run 15 record).
- The repair stage's buffer path has never run to its end. A detailed route on the routed database covers the whole block whatever nets it is given, so it costs at least one whole-block router pass (run 15 record).
- DRC runs on a draw of 44 of the die's 216 windows; the default draw and draws 2 and 3 pass on run 15's layout. The whole die has not been shown clean by the deck.
- No timing model is written for scan shift: with `scan_en` held at 1, OpenSTA finds no path through some clock gates, so such a model would lack the arcs of 107 ports (`doc/integration.rst`).
- A mutant that inverts the clock-gate enable of slot 13 of the builder's row packer survives. It changes only unused slots of flushed master rows, which no port can observe.
- Icarus Verilog does not accept several SystemVerilog constructs of the RTL, so the four-state reset check (`scripts/reset_xcheck.sh`) runs on the gate netlists instead.
- The scan order within the last coded diagonal follows the AV1 default scans as rules, written from the AV1 specification's tables and not compared with an AV1 decoder.
- `duplicates` still finds a net-driver walk shared by scan stitching and the floorplan check, and the RTL pairs (builder, scan path, lanes), which are left alone under the freeze.

## RTL freeze

The RTL was frozen at commit 2e46453 and changed twice after that, each time for a directed run that failed on it: commit 7bc862f (R19, `hdr_ready` after an accept while a snapshot is open) and commit 7594bcf (R21, the complete mark and `cdf_tready`). The freeze stands at 7594bcf. The floorplan holds the outline as fixed figures: a core of 175.122 by 117.720 um inside a die of 177.282 by 119.880 um, which gives 45.96% starting utilization (cells after scan replacement and macros over the core) on run 15's netlist. Later RTL changes need a reason from a report, a review or a failing test.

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
