# Bewick-CRE

Bewick-CRE is an AV1 coefficient rate estimator for the mode decision of a video transcoder. For each candidate transform block it returns the number of bits that the entropy coder would spend on the block's coefficients, in 1/512 bit, computed from the coder's current probabilities and bit-exact to the reference model in `model/`. It is one flat ASAP7 hard macro with ten SRAM macros and five lanes, clocked at 1.125 GHz at the slow corner, and it is placed twenty times in the transcoder.

![Routed layout, run 10: cells without fill, macros, M5 to M7 wires and M9 straps](runs/10_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the design review is in `doc/design_review.rst` and the integration notes are in `doc/integration.rst`. The run records are in `runs/`.

## Status

The design is **not signed off**. It is placed, routed with no router violation and filled (run 10), and a whole `signoff run` in both modes on that routed database ended in SIGNOFF OPEN: `ir` and `slack` (hold, 1 to 3 endpoints by up to 4.6 ps) fail and are listed in `signoff/pending`, and every other check passes or does not apply. That run wrote `runs/signoff.csv` (`signoff run --record`). The figures below come from commit 993d4e2's flow run (runs 09 and 10) unless a row says otherwise. The level is flat, so its own timing is the flat timing.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 889 ps, 30 ps setup uncertainty | setup slack +14.6 ps (sign-off extraction, both modes) | run 10 |
| Hold at SS, TT and FF | 8 ps uncertainty | -4.6 ps at FF and -3.4 ps at SS, 1 to 3 endpoints from `scan_in` ports; the routed repair adds buffers on them | run 10 |
| APB clock | 5 ns, asynchronous | over 2 ns of setup slack | run 10 |
| Clock insertion and skew at SS | at most 350 ps and 80 ps | 277.4 ps and 81.1 ps over every flop and macro clock pin (61.7 ps over the flops alone), extracted | run 10, `make check-clock` |
| Port budgets | 320, 355, 440 ps and 2.5 ns | `sdc`, `constrained` and `exceptions` pass | run 10 |
| Outline | 3:2 at 46% starting utilization | 175.1 by 117.7 um core, 46.00% | run 09, `make flow-check` |
| Routing layers | M1 to M7 | no overflow, no router violation, no open or short | run 10 |
| Static IR drop | at most 3% per rail | 12.1% on VDD and 6.7% on VSS (estimate: typical-only macro views) | run 10 |
| Power at SS | reported | 88.1 mW on the workload run, 77.9 mW of it in the macros (estimate) | run 10 |
| SLVT share | at most 28% of cells | 10.4% | run 10, `make check-slvt` |
| Full 32x32 | 231 cycles at five lanes | 231 on the RTL, the synthesized and the routed netlist | run 10 (bench, gatesim) |
| Full 4x4 | 7 cycles | 7 | same |
| Last issue to rate | at most 10 cycles | 8 | same |
| Placed cells | about 48,000 | 38,120 cells and 3,058 taps | run 10 |

Figures on paths that touch the macros rest on the macros' typical-only views, and power and IR drop on the macros' stated power added to their Liberty power, so they are estimates.

### Closed

- The specification, the reference model and its tests, and the full RTL at five lanes.
- The testbench: twelve runs, every rate checked against the model, the schedule checked against the issue rule, and a named run for each review finding, among them `hold_rule` and `reset_mark` for R19 and R21. `signoff run --only lock,design,bench` passes.
- Coverage (99.7% of lines and branches) and mutants (30 of 30 over all modules, 19 of 20 in control logic), in CI.
- Placement, scan (16 chains), the clock tree, global and detailed routing with no violation, fill and GDS (runs 09 and 10).
- On the routed database: gatesim (24 of 24), equiv, rtl, structure, crossings, placement, macros, grid, routing, DRC, LVS, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, power and goals pass (run 10).
- The project's own checks on the routed database: scan shift through all 16 chains (519 cycles), no unknown control output after reset on the synthesized and the routed netlist, utilization, and the SLVT share (run 10).
- Hand-off views of the routed database before the repair (`make views VIEW_STAGE=6_final`): Liberty at SS and FF, each written in a session with one corner from the SDC without a driving cell on the clocks (`hdr_ready` clock to output 313 ps at SS and 184 ps at FF), LEF, netlist, SPEF and SDC, in `build/flow/views`.
- RTL freeze (below).

### Open

- Hold: 1 to 3 endpoints from `scan_in` ports into the first flop of a chain miss by up to 4.6 ps at SS, TT and FF in both modes. The routed repair (`make eco`) adds buffers on them; its result has not been signed off yet.
- Static IR drop of 12.1% (limit 3%). The eight banks are the worst points, and the cells of the right half still drop 6.2%, so the upper grid and the grid over the banks both need to be stronger. That needs a new power grid and another placement and route (`signoff/pending`).
- Clock skew of 81.1 ps against 80 ps on the routed database, from the earliest bank clock pin (196.3 ps) to the latest flop (277.4 ps). The banks are clocked early on purpose, to keep hold buffers off their inputs. A trial on the same database that swapped the leaf drivers of banks 6 and 0 and of the wide master RAM from SLVT to LVT (same footprint, so no new routing) read 73.5 ps of skew with `scripts/clock_report.tcl`. With the flow's extraction, hold at FF into those macros fell from 11.5 to 8.8 ps (bank 6), 13.7 to 10.4 ps (bank 0) and 4.1 to 1.0 ps (wide RAM), so the RAM's driver is better left alone, which by the same latencies leaves 78.3 ps. This is not yet a stage of the flow and was not signed off.
- The routed repair (`make eco`) was started on the routed database, added 23 hold buffers and rerouted 345 nets, and was stopped while its detailed route still reported 2,325 markers nine tenths of the way through its first pass, so the repaired database, its GDS, views of it and `make signoff` from a clean checkout have not run. The detailed route alone took 2 hours 54 minutes on eight threads.
- The locked cycle goals (at most 280 and 7) are the four-lane figures. The lane count is 5 after the first synthesis, so the specification's figures are 231 and 7 (listed in `signoff/pending`).
- A mutant that inverts the clock-gate enable of slot 13 of the builder's row packer survives. It changes only unused slots of flushed master rows, which no port can observe.
- Icarus Verilog does not accept several SystemVerilog constructs of the RTL, so the four-state reset check (`scripts/reset_xcheck.sh`) runs on the gate netlists instead.
- The scan order within the last coded diagonal follows the AV1 default scans as rules (zig-zag for square sizes, one direction for rectangular ones). The rules were written from the AV1 specification's tables and have not been compared with an AV1 decoder.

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
| `make checks` | the project's own checks: reset X, scan shift, clock insertion and skew, SLVT share (`make checks-fault` shows each failing on a bad input) |
| `make signoff` | every result from a clean checkout, the full `signoff run` and the project's own checks |

`build/` holds every result and is not committed.
