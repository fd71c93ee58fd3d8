# Bewick-CRE

Bewick-CRE is an AV1 coefficient rate estimator for the mode decision of a video transcoder. For each candidate transform block it returns the bits that the entropy coder would spend on its coefficients, in 1/512 bit, bit-exact to the model in `model/`. It is one flat ASAP7 hard macro with ten SRAM macros and five lanes, placed twenty times in the transcoder. Release 3.1 is the block's 1.2 GHz grade made ready for a metal-only change: release 3.0's design and abstract at 833 ps at the slow corner, with 30 islands of spare cells, ID bits set by tie cells, at least +21 ps of setup on every endpoint and a routed repair that holds every net it does not change. It reads ID 0x0C2E0301. Release 3.0 (commit 673108c) and release 2.0 (commit 3833db1, the 1.125 GHz grade of the requirements) stay buildable.

![Routed layout of release 3.1: cells coloured by unit, the ten memories, their 18 clock gates, the 30 spare islands and the ID cells](runs/34_release_3_1.png)

The specification is `doc/plan.rst` (its sections "The 1.2 GHz grade" and "The ECO-ready base (release 3.1)" cover the latest releases), the ports and registers are in `doc/interface.rst`, the design review is in `doc/design_review.rst` and the integration notes are in `doc/integration.rst`. The runs and the release history are in `runs/index.rst`.

| Target | Required | Release 3.1, run 34 (`make signoff` of commit 8312f50 in a fresh clone) |
|---|---|---|
| Core clock at SS, 5% OCV | 833 ps (1.2 GHz grade), 30 ps setup uncertainty | setup slack +22.8 ps in both modes; the aim of +10 ps on every endpoint is met (release 3.0: +3.5 ps) |
| Hold at SS, TT and FF | 8 ps uncertainty | +5.5 ps at FF (scan), +9.5 ps at TT and +18.2 ps at SS |
| Clock-pin slew at TT | at most 60 ps, flops and memory pins | 28.7 ps |
| Clock insertion and skew at SS | at most 350 ps and 80 ps | 275.7 ps and 59.0 ps |
| Port budgets | 320, 355, 440 ps and 2.5 ns; scan ports 40% of the period (333 ps) | the sign-off's `sdc`, `constrained` and `exceptions` pass, and `make handoff-check` passes |
| Outline and abstract | release 2.0's: 177.282 by 119.880 um, at most 21,300 um2 | 21,253 um2; `frozen` finds no change of ports, pins, pin order or outline; 46.80% starting utilization |
| Routing layers | M1 to M7 | no overflow, no router violation, open or short, nothing above M7 |
| Static IR drop | at most 3% per rail | 0.86% on VDD, 0.73% on VSS (estimate) |
| Power at SS, workload run | at most 62 mW | 50.01 mW over the whole run (estimate; release 3.0: 48.92 mW) |
| SLVT share | at most 28% of cells | 9.62% |
| Full 32x32 | at most 231 cycles | 231 |
| Full 4x4 | at most 7 cycles | 7 |
| Last issue to rate | at most 10 cycles; exactly 8 in the specification | 8 |
| Placed cells | about 48,000, corrected to about 41,000 in the plan | 40,710 cells (420 of them spares) and 3,058 taps |

Run 34 built every result from an empty `build/` in a fresh clone of commit 8312f50 and gave **SIGNOFF PASS** (29 passed; `record` compared with the figures that run 33 wrote, and `lock` not applicable outside the project's workplace). Later commits change the rehearsal's scripts and the records and documents only. Figures on paths that touch the memories rest on their typical-only timing views, and power and IR drop rest on the stated power of the memories added to their Liberty power. These figures are therefore estimates.

## Closed

- The specification, the reference model and its tests, and the RTL of release 3.1: release 3.0's design with the ID 0x0C2E0301 from 16 pairs of ID cells, `rate_valid` cleared from the synchronized reset's first edge (design review R4.4), four kept copies of each lane's base select register (R4.6) and the status crossing's counters as prefix-AND adds. The rate window stays exactly 8 cycles, and no stage was added.
- The locked testbench passes unchanged at 833 ps on the RTL and on both netlists (the sign-off's `bench` and `gatesim`), with 231 and 7 cycles and latency 8. Coverage is 99.7% of lines and branches, and 30 of 30 mutants over all modules and 19 of 20 in control logic are caught, with the extra case `snapshot_count` (R4.8), as in release 3.0.
- Each RTL module changed since release 3.0 is proven equivalent to release 3.0's by Yosys, with the ID and the rate port's reset term undone and the lane's select copies merged in the copies (`make check-equiv-release`, whose fault run fails): `bewick_cre` flat, `cre_apb`, `cre_lane` for each lane, `cre_output_queue`, `cre_scan_path` and `cre_status_crossing`.
- `reset_core` passes at 833 ps and at every period from 0.700 to 1.000 ns in 1 ps steps (`make check-reset-sweep`), and fails at 0.700 ns on release 3.0's RTL (its fault run).
- The flow builds 30 spare islands of 14 LVT cells (420 cells, 58.2 um2) after global placement, one at the mouth of each bank channel and of the master RAMs' gap, two on `pclk` beside the APB block on chain 15 and the rest on a 21 um grid, and places the 32 ID cells beside the APB block. `make check-spares` (masters, places, supplies, ties, clocks, chains, reach of 46.8 um at most) and `make check-id` (0x0C2E0301 read from the routed netlist) pass on run 34, and their fault runs fail.
- Setup has at least +21.6 ps on every endpoint at SS after the detailed route (flow extraction) and +22.8 ps in the sign-off, against the aim of +10 ps. 16,254 of 16,382 setup endpoints have 60 ps or more, the room for one spliced gate (`make setup-room`, table in record 34).
- Release 3.1 is signed off: run 34 above. `signoff run --release` passed on run 34's build, with the lock compared (30 passed; record 34). On run 33's layout (the same but for the spares' supply pins, connected in a copy), `signoff run --record` gave SIGNOFF PASS and wrote `runs/signoff.csv`.
- The metal-only rehearsal on a copy of run 34's routed database moves ID bits 0 and 1 (minor number 2) and routes exactly the four tie nets of those bits, with no cell changed (`make rehearsal`; `frozen` with `base_layers`, `routing`, `slack`, `drc`, `lvs` and the rehearsal's goals `nets_rerouted` 4 and `cells_added` 0 pass). A spare `BUFx4` spliced into a lane path cost 94.4 ps and one in a control path 33.0 ps (run 33's layout), against the plan's 40 to 60 ps for a gate.
- The dense stream (`make dense-power`) draws 68.96 mW with IR drop of 1.25% on VDD and 1.05% on VSS, and the workload's traffic window 56.61 mW (estimates). The integration notes budget the dense figure.
- The hand-off folder holds a manifest and the functional and scan shift models at 833 ps with extracted wires, and `make handoff-check` passes on it and fails on its faults (run 34).
- `.ci/run` (the test command `make ci`) passed in a fresh clone of commit d7a17bf with an empty `HOME`, in 22 minutes.
- `make release-3.0` builds commit 673108c and fails unless its repaired DEF has the full sha256 of runs 31 and 32.

## Open

- Release 3.1 is signed off, with nothing pending in `tb/pending` beyond the locked catch-all row.
- The routed repair does not yet route only what it changes. The repair stage holds every other net as fixed wires and routes the nets of the new cells and their neighbours (978 on run 34's copy, `make eco-cost`), but the held-wire router leaves corner-spacing violations against the held wires, which the stage repairs in rounds. On run 34's copy the rounds left 276, 270, 251, 243, 196 and 195 violations and the stage stopped after six, so no repaired copy exists to compare or time. With every net a signal net and the clock rule on, the router's first pass left 5,206 markers, 786 at clock nets, and rips up held nets there (run 33). The clock rule now has the layers' own spacing on M1 to M3, and a router pass on run 34's unchanged layout with every clock rule on (`make route-reload`) leaves 0 markers, against 1,618 on release 1.0's, so the tapered-via markers are gone; what remains is the held-wire router's corner rule. Release 3.1 needs no routed repair.
- The rehearsal's sign-off ends in SIGNOFF FAIL on `goals` alone: the locked `power_mw` goal has no figure, because the power check runs the workload on the rehearsal's netlist and the locked testbench rejects its ID (0x0C2E0302 against 0x0C2E0301). Its own goals pass. The splice copy has no GDS and no sign-off run.
- The builder carries a snapshot's beat index on when the next first beat is taken in the cycle in which `cdf_tready` rises after the complete mark, so back-to-back short snapshots can end early (design review R4.7). `make bench-snapshot-burst` is a listed miss: it fails on the release's RTL and passes on a fixed copy. The function of release 3.1 is release 3.0's, so the fix waits for the next release.
- At a release the sign-off counts the design's own bench alone, which catches 29 of 30 mutants over all modules: the carry into bit 5 of the snapshot count survives it (R4.8).
- Hold at FF is +5.5 ps (scan), so a top level that times the block flat has little margin at the block's scan inputs.
- The sign-off DRC draws 44 of the 216 windows of the die, and the deck has therefore not passed the whole die.
- With `scan_en` at 1, OpenSTA passes no rising edge through the clock gates of the PDK. A top level that times shift mode needs the ICG Liberty copy made by `scripts/clock_gate_liberty.py`.
- A mutant that inverts a gate enable of the row packer survives the sign-off bench, because no port sees it. `make check-master-rows` catches it.
- Icarus Verilog rejects some of the RTL, and the reset X check therefore runs on gate netlists.
- The scan order within the last coded diagonal has not been compared with an AV1 decoder.
- `frozen` compares against release 1.0's floorplan database. `make release-1.1`, `release-2.0` and `release-3.0` have not been run in full here; `make release-3.0`'s check was seen passing on run 32's DEF and failing on a changed copy.
- The locked testbench keeps a default period of 0.889 ns, used only when the design description gives none.
- `duplicates` finds 18 new pairs of repeated lines against release 3.0, among them the Verilator build of the bench shared by `scripts/reset_sweep.sh`, `scripts/snapshot_burst.sh` and `scripts/master_rows.sh`, and the channel search shared by `flow/spares.tcl` and `scripts/check_spares.tcl`; they were left as they are.

## Releases

- Release 1.0 is commit d966e8a, the first sign-off (run 16).
- Release 1.1 is commit 4d78ad7, which adds the ID register by functional ECO (runs 20 to 25).
- Release 2.0 is commit 3833db1, which gates the memory clocks (runs 26 and 27): the 1.125 GHz grade.
- Release 3.0 is commit 673108c, the 1.2 GHz grade at 833 ps (runs 28 to 32).
- Release 3.1 is commit 8312f50, release 3.0 made ready for a metal-only change (runs 33 and 34): spare islands, ID cells, setup room from the select copies, the prefix-AND counters and higher repair margins, the rate port's reset fix, and a repair stage that holds the nets it does not change.

The RTL is frozen, and a later RTL change needs a reason from a report, a review or a failing test. In release 3.1 the changes are the ID cells (the plan), the rate port's reset (the locked bench failed at 0.700 ns), the select copies (run 31's worst class) and the counters (the first trial's worst class, -0.2 ps at global route).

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
| `make eco-cost` / `make route-reload` | routed repair with a 10 ps hold margin on a copy, with its nets compared by wire / one router pass on the repaired database |
| `make release-1.0` | release 1.0 from commit d966e8a, checked against its sha256 |
| `make release-1.1` | release 1.1 from commit 4d78ad7, checked against run 19's recorded sha256 |
| `make release-2.0` | release 2.0 from commit 3833db1, checked against its full sha256 |
| `make release-3.0` | release 3.0 from commit 673108c, checked against its full sha256 |
| `make endpoint-classes CLASS_STAGE=5_3_grt` | failing setup endpoints by start unit, end unit and class at a stage |
| `make check-equiv-release` | each RTL module changed since release 3.0 proven equivalent to it (about 15 minutes) |
| `make traffic-window` / `make window-power` | the workload run's traffic window / the sign-off's power check in it |
| `make check-spares` / `make check-id` | spare islands and ID cells on the repaired database / the release number wired by the ID cells |
| `make check-reset-sweep` | `reset_core` at every period from 0.700 to 1.000 ns |
| `make bench-snapshot-burst` | back-to-back short snapshots, a listed miss that fails on the release's RTL |
| `make setup-room ROOM_STAGE=6_eco` | setup endpoints with at least 60 ps, by unit |
| `make rehearsal` / `make rehearsal-signoff` / `make rehearsal-splice` | metal-only ID change on a copy of the release / its sign-off / spare buffers spliced into two paths |
| `make dense-window` / `make dense-power` | the dense stream's steady window / its power and IR drop |
| `make signoff` | release 3.1 from synthesis (and release 1.0's floorplan for the frozen check), then `signoff run` and the project's checks |

The stages rerun only when the content of their sources changes.
