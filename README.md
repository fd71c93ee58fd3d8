# Bewick-CRE

Bewick-CRE is an AV1 coefficient rate estimator for the mode decision of a video transcoder. For each candidate transform block it returns the bits that the entropy coder would spend on its coefficients, in 1/512 bit, bit-exact to the model in `model/`. It is one flat ASAP7 hard macro with ten SRAM macros and five lanes, placed twenty times in the transcoder. Release 3.2 is the block's 1.2 GHz grade at 833 ps at the slow corner: release 3.1's ECO-ready design and abstract, with two faults of the snapshot builder fixed. Snapshots sent back to back with `cdf_tvalid` held high are now taken whole, and no power-up state can write the complete state mark before the core reset acts. It reads ID 0x0C2E0302. Its layout from run 37 has every flop on a scan chain, the two flops of the master write guard included. Releases 3.1 (commit 8312f50), 3.0 (commit 673108c) and 2.0 (commit 3833db1, the 1.125 GHz grade of the requirements) stay buildable.

![Routed layout of release 3.2: cells coloured by unit, the ten memories, their 18 clock gates, the 30 spare islands and the ID cells](runs/37_release_3_2.png)

The specification is `doc/plan.rst` (its sections "The 1.2 GHz grade" and "The ECO-ready base (release 3.1)" cover the latest releases), the ports and registers are in `doc/interface.rst`, the design review is in `doc/design_review.rst` (release 3.2's faults are R4.7, R4.9, R5.1 and R5.2) and the integration notes are in `doc/integration.rst`. The runs and the release history are in `runs/index.rst`.

| Target | Required | Release 3.2, run 37 (`make signoff` of commit 950930d) |
|---|---|---|
| Core clock at SS, 5% OCV | 833 ps (1.2 GHz grade), 30 ps setup uncertainty | setup slack +22.0 ps in both modes; the aim of +10 ps on every endpoint is met (run 36: +19.4 ps) |
| Hold at SS, TT and FF | 8 ps uncertainty | +5.65 ps at FF, +12.2 ps at TT and +16.5 ps at SS |
| Clock-pin slew at TT | at most 60 ps, flops and memory pins | 30.9 ps |
| Clock insertion and skew at SS | at most 350 ps and 80 ps | 282.9 ps and 70.7 ps (release 3.1: 275.7 and 59.0 ps) |
| Port budgets | 320, 355, 440 ps and 2.5 ns; scan ports 40% of the period (333 ps) | the sign-off's `sdc`, `constrained` and `exceptions` pass, and `make handoff-check` passes |
| Outline and abstract | release 2.0's: 177.282 by 119.880 um, at most 21,300 um2 | 21,253 um2; `frozen` finds no change of ports, pins, pin order or outline; 46.75% starting utilization |
| Full scan | every flop on a scan chain | 7,365 of 7,365 flops on 16 chains (`make flow-check`, scan shift through the routed netlist) |
| Routing layers | M1 to M7 | no overflow, no router violation, open or short, nothing above M7 |
| Static IR drop | at most 3% per rail | 0.89% on VDD, 0.85% on VSS (estimate) |
| Power at SS, workload run | at most 62 mW | 50.05 mW over the whole run (estimate; release 3.1: 50.01 mW) |
| SLVT share | at most 28% of cells | 9.65% (release 3.1: 9.62%) |
| Full 32x32 | at most 231 cycles | 231 |
| Full 4x4 | at most 7 cycles | 7 |
| Last issue to rate | at most 10 cycles; exactly 8 in the specification | 8 |
| Placed cells | about 48,000, corrected to about 41,000 in the plan | 40,483 cells (420 of them spares) and 3,058 taps |

Run 37 rebuilt every stage from synthesis in the project's checkout and gave **SIGNOFF PASS** (30 passed, `lock` compared and `record` within 2% of the figures that run 35 wrote). Run 38 built commit 950930d in a fresh clone with `build/` empty, repeated run 37's repaired DEF (sha256 d3b6ef16...86cb8) and gave SIGNOFF PASS there. Later commits change the records and documents only. Figures on paths that touch the memories rest on their typical-only timing views, and power and IR drop rest on the stated power of the memories added to their Liberty power. These figures are therefore estimates.

## Closed

- The specification, the reference model and its tests, and the RTL of release 3.2: release 3.1's design with the builder's beat index restarted for a first beat taken in FINISH (design review R4.7), the master's write enable gated by two flops cleared by `rst_n` itself (R4.9), and the ID 0x0C2E0302. The specification also states the write side's header entries, the output queue's free places, `hdr_ready`, `lvl_tready` and `cdf_tready` between transfers, the register bits that the table does not name, the APB reset and the status pause as the block does them. The model converts the costs of a short snapshot's partial last context whose values arrived, as the plan says.
- Every flop is on a scan chain (design review R5.2). The two flops of the master write guard keep their clear on `rst_n` and each gets a scan multiplexer (`AO22x1`) ahead of D, and they stand next to each other on chain 13. `make flow-check` requires every flop to be a scan flop on a chain, and fails on run 36's database and on its fault copy, in which one guard flop has lost its multiplexer. The scan shift simulation passes through all 16 chains of the routed netlist (7,365 flops).
- The locked testbench passes unchanged at 833 ps on the RTL and on both netlists (the sign-off's `bench` and `gatesim`), with 231 and 7 cycles and latency 8, and with the extra cases `snapshot_count` and `snapshot_full_burst`. Coverage is 99.7% of lines and branches, and 30 of 30 mutants over all modules and 19 of 20 in control logic are caught.
- `make check-snapshot-burst` runs four short and then four full snapshots back to back with every next first beat taken in FINISH, candidates of several sizes on the last one, and a short snapshot ending inside a BASE context; the full-snapshot case alone ends with ERROR 0. Both fail on release 3.1's RTL (its fault runs). `make check-powerup-mark` starts the RTL from random flops and memories (400 power-ups) and from the start state of R4.9, and requires `hdr_ready` low, no header accepted and TABLES_READY 0 with no snapshot sent. It passes, and on release 3.1's RTL the directed start and 3 of 400 random power-ups fail.
- Each RTL module changed since release 3.1 is proven equivalent to release 3.1's by Yosys, with the two fixes and the ID undone in the copies (`make check-equiv-release`, whose fault run fails): `bewick_cre` flat, `cre_apb` and `cre_builder`.
- `reset_core` passes at 833 ps and at every period from 0.700 to 1.000 ns in 1 ps steps (`make check-reset-sweep`), and fails at 0.700 ns on release 3.0's RTL (its fault run).
- The clock tree stage removes each delay buffer that the tree builder put ahead of a branch that is already among the latest (R5.1). Run 35's tree had 98.4 ps of skew, over the limit of 80 ps; run 37's has 70.7 ps.
- The 30 spare islands (420 cells) and the 32 ID cells are release 3.1's. `make check-spares` and `make check-id` (0x0C2E0302 read from the routed netlist) pass on run 37, and their fault runs fail.
- Setup has at least +22.0 ps on every endpoint at SS (sign-off), against the aim of +10 ps. 16,262 of 16,386 setup endpoints have 60 ps or more, the room for one spliced gate (`make setup-room`).
- Release 3.2 is signed off: run 37 above, repeated from a fresh clone in run 38. `signoff run --release` on run 37's build passed with the lock compared (30 passed).
- The dense stream (`make dense-power`) draws 68.97 mW with IR drop of 1.25% on VDD and 1.13% on VSS, and the workload's traffic window 56.64 mW (estimates, run 37). The integration notes budget 69.0 mW an instance.
- The hand-off folder holds a manifest and the functional and scan shift models at 833 ps with extracted wires, and `make handoff-check` passes on it and fails on its faults (run 37).
- `.ci/run` (the test command `make ci`, whose `flow-check-fault` now also fails on a guard flop without its multiplexer) passed in a fresh clone of commit f1de6ba with an empty `HOME`, in 17 minutes.
- `make release-3.0` builds commit 673108c and fails unless its repaired DEF has the full sha256 of runs 31 and 32. `make release-3.1` does the same for commit 8312f50 and run 34's DEF.

## Open

- Release 3.2 is signed off, with nothing pending in `tb/pending` beyond the locked catch-all row. The rows `bench-snapshot-burst` and `powerup-mark` were dropped with the fixes, and `full-scan` once every flop was on a chain (run 37).
- The metal-only rehearsal and the splice (`make rehearsal`, `rehearsal-signoff`, `rehearsal-splice`) move release 3.1's minor number and were run on run 34's layout at commit f4e1159. They now start from `make release-3.1`, which has not been run here, and they do not fit release 3.2's layout. The rehearsal's sign-off ended in SIGNOFF FAIL on `goals` alone there, because the locked `power_mw` goal has no figure when the locked testbench rejects the rehearsal's ID.
- The routed repair does not yet route only what it changes. On run 34's copy the held-wire router left 276, 270, 251, 243, 196 and 195 corner-spacing violations in six rounds, and no repaired copy exists to compare or time (`make eco-cost`, not run on release 3.2). Release 3.2 needs no routed repair.
- `rst_n` must be held high while shifting, because it clears the two guard flops on chain 13 directly.
- A core reset whose `rst_n` falls in the cycle in which `cdf_tready` rises after a final beat may stop the complete mark, although the ready is seen high at the end of that cycle. The interface states the delivery rule with `rst_n`.
- The memory clock pins are the earliest (bank 4's read clock at 212.2 ps), and the skew is 70.7 ps against 59.0 ps in release 3.1.
- At a release the sign-off counts the design's own bench alone, which catches 29 of 30 mutants over all modules: the carry into bit 5 of the snapshot count survives it (R4.8).
- Hold at FF is +5.65 ps, so a top level that times the block flat has little margin at the block's inputs.
- The sign-off DRC draws 44 of the 216 windows of the die, and the deck has therefore not passed the whole die.
- With `scan_en` at 1, OpenSTA passes no rising edge through the clock gates of the PDK. A top level that times shift mode needs the ICG Liberty copy made by `scripts/clock_gate_liberty.py`.
- A mutant that inverts a gate enable of the row packer survives the sign-off bench, because no port sees it. `make check-master-rows` catches it.
- Icarus Verilog rejects some of the RTL, and the reset X check therefore runs on gate netlists.
- The scan order within the last coded diagonal has not been compared with an AV1 decoder.
- `frozen` compares against release 1.0's floorplan database. `make release-1.1`, `release-2.0`, `release-3.0` and `release-3.1` have not been run in full here.
- The locked testbench keeps a default period of 0.889 ns, used only when the design description gives none.
- `duplicates` finds 18 pairs with one side added since release 3.1, most of them the port list of the power-up testbench against the locked testbench and the RTL, and the option parsing of `scripts/powerup_mark.sh` against the other check scripts; they were left as they are. The 18 pairs found against release 3.0 also stay.

## Releases

- Release 1.0 is commit d966e8a, the first sign-off (run 16).
- Release 1.1 is commit 4d78ad7, which adds the ID register by functional ECO (runs 20 to 25).
- Release 2.0 is commit 3833db1, which gates the memory clocks (runs 26 and 27): the 1.125 GHz grade.
- Release 3.0 is commit 673108c, the 1.2 GHz grade at 833 ps (runs 28 to 32).
- Release 3.1 is commit 8312f50, release 3.0 made ready for a metal-only change (runs 33 and 34): spare islands, ID cells, setup room from the select copies, the prefix-AND counters and higher repair margins, the rate port's reset fix, and a repair stage that holds the nets it does not change. Its rehearsal scripts are those of commit f4e1159.
- Release 3.2 is commit 950930d, release 3.1 with the builder's two faults fixed, the clock tree's delay-buffer trim and the write guard on a scan chain (runs 35 to 38). Its first layout, commit d69d738 (run 36), had the guard outside the chains.

The RTL is frozen, and a later RTL change needs a reason from a report, a review or a failing test. In release 3.2 the changes are the beat index (the full-snapshot burst failed), the write guard (random power-ups wrote the complete mark) and the ID.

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
| `make flow-check` / `make flow-check-fault` | floorplan, scan flops and chains of the stitched database / the same on a rotated bank and on a guard flop without its multiplexer, which must fail |
| `make cts-gate-fault` | the clock tree stage stopping when one memory gate is removed |
| `make check-clock-ndr` | every clock net of the released layout keeps the tree's non-default rule |
| `make route-image route-markers` | layout picture, router markers |
| `make flow-adopt` | stamps a build as made from these sources |
| `make eco-cost` / `make route-reload` | routed repair with a 10 ps hold margin on a copy, with its nets compared by wire / one router pass on the repaired database |
| `make release-1.0` | release 1.0 from commit d966e8a, checked against its sha256 |
| `make release-1.1` | release 1.1 from commit 4d78ad7, checked against run 19's recorded sha256 |
| `make release-2.0` | release 2.0 from commit 3833db1, checked against its full sha256 |
| `make release-3.0` | release 3.0 from commit 673108c, checked against its full sha256 |
| `make release-3.1` | release 3.1 from commit 8312f50, checked against its full sha256 (the rehearsal's start) |
| `make endpoint-classes CLASS_STAGE=5_3_grt` | failing setup endpoints by start unit, end unit and class at a stage |
| `make check-equiv-release` | each RTL module changed since release 3.1 proven equivalent to it (about 15 minutes) |
| `make traffic-window` / `make window-power` | the workload run's traffic window / the sign-off's power check in it |
| `make check-spares` / `make check-id` | spare islands and ID cells on the repaired database / the release number wired by the ID cells |
| `make check-reset-sweep` | `reset_core` at every period from 0.700 to 1.000 ns |
| `make check-snapshot-burst` / `make check-powerup-mark` | snapshots back to back / power-up from random states, each with a fault run on release 3.1's RTL |
| `make setup-room ROOM_STAGE=6_eco` | setup endpoints with at least 60 ps, by unit |
| `make rehearsal` / `make rehearsal-signoff` / `make rehearsal-splice` | metal-only ID change on a copy of release 3.1 / its sign-off / spare buffers spliced into two paths |
| `make dense-window` / `make dense-power` | the dense stream's steady window / its power and IR drop |
| `make signoff` | release 3.2 from synthesis (and release 1.0's floorplan for the frozen check), then `signoff run` and the project's checks |

The stages rerun only when the content of their sources changes.
