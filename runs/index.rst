Runs
====

Each row is one run of the flow. Slack is setup slack at SS with 5% derates and 30 ps of uncertainty, and hold slack at FF. Before the clock tree the clocks are ideal, so hold is not judged there. The standard-cell area includes the scan flops and excludes taps and macros. DRC counts the detailed router's violations. ``signoff.csv`` holds the main figures of the last recorded sign-off run and is written by ``signoff run --record`` (run 20), never by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - 01
     - `01_first_synthesis`_
     - 2f9200e
     - placement
     - -64.8
     - -544.4
     - n/a
     - not run
     - n/a
     - 5,078 (31,732 cells)
   * - 02
     - `02_hold_decision`_
     - f2cf914
     - placement
     - +75.5
     - 0
     - n/a
     - not run
     - n/a
     - 5,042 (31,264 cells)
   * - 03
     - `03_five_lanes`_
     - cb0f02d
     - placement
     - +59.6
     - 0
     - n/a
     - not run
     - n/a
     - 5,455 (34,314 cells)
   * - 04
     - `04_rtl_freeze`_
     - 2e46453
     - placement
     - +34.3
     - 0
     - n/a
     - not run
     - n/a
     - 5,452 (34,325 cells)
   * - 05
     - `05_clock_tree`_
     - 2e46453
     - global route
     - +5.65
     - 0
     - +5.55
     - 0
     - n/a
     - 6,171 (40,042 cells)
   * - 06
     - `06_early_signoff`_
     - 4ec109a
     - global route
     - as run 05
     - as run 05
     - as run 05
     - 0
     - n/a
     - sign-off checks without parasitics
   * - 07
     - `07_detailed_route`_
     - 905acc7
     - detailed route, first pass
     - as run 05
     - as run 05
     - as run 05
     - 0
     - 13,216
     - not converged
   * - 08
     - `08_scan_out_gate`_
     - c8b1f56
     - scan stitching
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - 5,527 (34,512 cells)
   * - 09
     - `09_hold_cells`_
     - 993d4e2
     - detailed route, first pass
     - +5.97
     - 0
     - +5.41
     - 0
     - 13,118
     - 6,100 (38,120 cells)
   * - 10
     - `10_routed`_
     - 993d4e2
     - detailed route, fill, sign-off
     - +14.6
     - 0
     - -4.6
     - 0
     - 0
     - 6,100 (38,120 cells)
   * - 11
     - `11_power_grid`_
     - 9b3a52f
     - placement, grid trials
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - IR drop trials only
   * - 12
     - `12_clean_checkout`_
     - 72d5d0d
     - detailed route, fill, sign-off
     - +29.7
     - 0
     - -3.3
     - 0
     - 0
     - 6,101 (38,133 cells)
   * - 13
     - `13_swap_repair`_
     - 12dcee7
     - repair, sign-off (SIGNOFF PASS)
     - +29.7
     - 0
     - +2.5
     - 0
     - 0
     - 6,101 (38,133 cells)
   * - 14
     - `14_clock_pin`_
     - c77eca6
     - repair (clock pin), sign-off (SIGNOFF PASS)
     - +29.7
     - 0
     - +2.5
     - 0
     - 0
     - 6,101 (38,133 cells)
   * - 15
     - `15_closure`_
     - 46a5934
     - clean checkout to sign-off (SIGNOFF FAIL: clock pin slew at TT, record)
     - +18.8
     - 0
     - +5.4
     - 0
     - 0 (2 router markers under the clock rule)
     - 6,183 (38,950 cells)
   * - 16
     - `16_release`_
     - 5706c02
     - clean checkout to sign-off (SIGNOFF PASS, release 1.0)
     - +28.3
     - 0
     - +7.9
     - 0
     - 0
     - 6,185 (38,970 cells)
   * - 17
     - `17_release_1_1`_
     - 9452da3
     - release 1.0 rebuilt, ID register by ECO, sign-off (SIGNOFF FAIL on five corner-spacing markers)
     - +28.3
     - 0
     - +7.9
     - 0
     - 0 (5 corner-spacing markers at sign-off)
     - 6,186 (38,987 cells)
   * - 18
     - `18_release_1_1`_
     - 9801a8e
     - release 1.1 ECO with the router's patches held, sign-off (SIGNOFF OPEN on six corner-spacing markers)
     - +28.3
     - 0
     - +7.9
     - 0
     - 0 (6 corner-spacing markers at sign-off)
     - 6,186 (38,987 cells)
   * - 19
     - `19_release_1_1`_
     - 9c70dcf
     - release 1.1 ECO with its corner spacing checked and repaired in three route rounds, sign-off (SIGNOFF PASS)
     - +28.3
     - 0
     - +7.9
     - 0
     - 0
     - 6,186 (38,987 cells)
   * - 20
     - `20_release_1_1`_
     - 9c70dcf
     - release 1.1 from a clean clone: release 1.0 rebuilt, ECO, sign-off (SIGNOFF PASS), --release and --record
     - +28.3
     - 0
     - +7.9
     - 0
     - 0
     - 6,186 (38,987 cells)
   * - 21
     - `21_release_1_1`_
     - 100adfe
     - release 1.1 ECO and sign-off after the name-matching fix, with the ECO DRC check (SIGNOFF PASS); routed repair on a copy left corner-spacing violations
     - +28.3
     - 0
     - +7.9
     - 0
     - 0
     - 6,186 (38,987 cells)
   * - 22
     - `22_eco_route`_
     - 29c4d35
     - routed repair on copies: the router's markers on an unchanged database (1,618, all at the clock tree's tapered pin vias); every net a signal net and signal nets around each violation do not close
     - n/a
     - n/a
     - n/a
     - 0
     - 10 to 854
     - n/a
   * - 23
     - `23_release_1_1`_
     - 5e50c1b
     - release 1.1 sign-off with the shift models, the expected ID from the case files and the checks left to the sign-off (SIGNOFF PASS); make eco-cost stops on 10 router markers
     - +28.3
     - 0
     - +7.9
     - 0
     - 0
     - 6,186 (38,987 cells)
   * - 24
     - `24_routed_repair`_
     - de55f8b
     - routed repair with every net a signal net and the clock nets' non-default rule off for the route: 26 buffers, router and corner check clean in 15 min 25 s, routing and frozen pass on the copy; release 1.1 SIGNOFF PASS
     - +29.9
     - 0
     - +8.6
     - 0
     - 0
     - n/a
   * - 25
     - `25_release_1_1`_
     - 4d78ad7
     - release 1.1 from an empty build at the final code commit: SIGNOFF PASS and --release PASS on run 19's layout; make eco-cost repeats run 24 to its sha256, routing and frozen pass on the copy
     - +28.3
     - 0
     - +7.9
     - 0
     - 0
     - 6,186 (38,987 cells)
   * - 26
     - `26_release_2_0`_
     - 76c0d8e
     - release 2.0 from synthesis with the 18 memory clock gates: routed clean, nothing to repair, 47.46 mW on the workload run; every sign-off check passed on the build, in two partial runs
     - +39.2
     - 0
     - +7.9
     - 0
     - 0
     - 6,196 (39,004 cells)
   * - 27
     - `27_release_2_0`_
     - 3833db1
     - release 2.0 from an empty build: SIGNOFF PASS, run 26's DEF to its sha256, project and hand-off checks pass and fail on their faults
     - +39.2
     - 0
     - +7.9
     - 0
     - 0
     - 6,196 (39,004 cells)

   * - 28
     - `28_release_3_0_trial`_
     - 097bd5a
     - release 3.0's first trial at 833 ps, to global routing: release 2.0's RTL and flow with the period's settings; detailed route stopped when the locked bench failed at 833 ps (R3.6)
     - +2.2 (estimate)
     - 0
     - +9.9
     - 0
     - not run
     - 6,221 (39,251 cells)
   * - 29
     - `29_status_crossing`_
     - 14bd1cd (crossing only)
     - the status crossing's fix, to global routing: ABC's new mapping put the lane-to-reduce class at -78.9 ps
     - -78.9 (estimate)
     - -333.8
     - +10.0
     - 0
     - not run
     - 6,219 (39,308 cells)
   * - 30
     - `30_reduce_sum`_
     - not committed
     - the segment sum as one addition, to global routing
     - +5.0 (estimate)
     - 0
     - +10.0
     - 0
     - not run
     - 6,230 (39,311 cells)
   * - 31
     - `31_release_3_0`_
     - 14bd1cd, 673108c
     - release 3.0: the segment sum as a three-level tree and a prefix adder; routed clean, one setup miss swapped to SLVT in place; SIGNOFF PASS with --record, 48.92 mW
     - +3.5
     - 0
     - +5.4
     - 0
     - 0
     - 6,207 (39,137 cells)
   * - 32
     - `32_release_3_0`_
     - 673108c
     - release 3.0 from an empty build: SIGNOFF PASS with run 31's figures, repaired DEF equal to run 31's to the sha256
     - +3.5
     - 0
     - +5.4
     - 0
     - 0
     - 6,207 (39,137 cells)
   * - 33
     - `33_release_3_1`_
     - 97701c3 to 8312f50
     - release 3.1 trials and first routed build: select copies and prefix-AND counters, every endpoint above +12 ps at global route; supplies of the spares found unconnected by the sign-off; SIGNOFF PASS with --record on a connected copy
     - +22.8
     - 0
     - +5.5
     - 0
     - 0
     - 6,488 (40,710 cells)
   * - 34
     - `34_release_3_1`_
     - 8312f50
     - release 3.1 from an empty build: SIGNOFF PASS and --release PASS, 50.01 mW; rehearsal routes four nets; the routed repair's held-wire rounds do not close
     - +22.8
     - 0
     - +5.5
     - 0
     - 0
     - 6,488 (40,710 cells)
   * - 35
     - `35_release_3_2`_
     - c3a4b1e
     - release 3.2's first build: the builder's beat index and the master write guard; sign-off passes but for ``record`` (written with --record), ``flow-check`` counts the guard flops as unscanned, and the project's clock report finds 98.4 ps of skew
     - +18.6
     - 0
     - +4.9
     - 0
     - 0
     - 6,473 (40,610 cells)
   * - 36
     - `36_release_3_2`_
     - d69d738
     - release 3.2 from the clock tree with the delay-buffer trim: skew 71.4 ps, SIGNOFF PASS with the lock and the record compared
     - +19.4
     - 0
     - +4.6
     - 0
     - 0
     - 6,473 (40,606 cells)
   * - 37
     - `37_release_3_2`_
     - 950930d
     - release 3.2 from synthesis with the write guard's flops behind scan multiplexers on chain 13: every flop on a chain, SIGNOFF PASS with the lock and the record compared
     - +22.0
     - 0
     - +5.6
     - 0
     - 0
     - 6,459 (40,483 cells)
   * - 38
     - `38_release_3_2`_
     - 950930d
     - release 3.2 in a fresh clone with ``build/`` empty: run 37's DEF sha256 repeated, SIGNOFF PASS; ``signoff run --release`` passes on run 37's build
     - +22.0
     - 0
     - +5.6
     - 0
     - 0
     - 6,459 (40,483 cells)
.. _01_first_synthesis: 01_first_synthesis.rst
.. _02_hold_decision: 02_hold_decision.rst
.. _03_five_lanes: 03_five_lanes.rst
.. _04_rtl_freeze: 04_rtl_freeze.rst
.. _05_clock_tree: 05_clock_tree_global_route.rst
.. _06_early_signoff: 06_early_signoff.rst
.. _07_detailed_route: 07_detailed_route.rst
.. _08_scan_out_gate: 08_scan_out_gate.rst
.. _09_hold_cells: 09_hold_cells.rst
.. _10_routed: 10_routed.rst
.. _11_power_grid: 11_power_grid.rst
.. _12_clean_checkout: 12_clean_checkout.rst
.. _13_swap_repair: 13_swap_repair.rst
.. _14_clock_pin: 14_clock_pin.rst
.. _15_closure: 15_closure.rst
.. _16_release: 16_release.rst
.. _17_release_1_1: 17_release_1_1.rst
.. _18_release_1_1: 18_release_1_1.rst
.. _19_release_1_1: 19_release_1_1.rst
.. _20_release_1_1: 20_release_1_1.rst
.. _21_release_1_1: 21_release_1_1.rst
.. _22_eco_route: 22_eco_route.rst
.. _23_release_1_1: 23_release_1_1.rst
.. _24_routed_repair: 24_routed_repair.rst
.. _25_release_1_1: 25_release_1_1.rst
.. _26_release_2_0: 26_release_2_0.rst
.. _27_release_2_0: 27_release_2_0.rst
.. _28_release_3_0_trial: 28_release_3_0_trial.rst
.. _29_status_crossing: 29_status_crossing.rst
.. _30_reduce_sum: 30_reduce_sum.rst
.. _31_release_3_0: 31_release_3_0.rst
.. _32_release_3_0: 32_release_3_0.rst
.. _33_release_3_1: 33_release_3_1.rst
.. _34_release_3_1: 34_release_3_1.rst
.. _35_release_3_2: 35_release_3_2.rst
.. _36_release_3_2: 36_release_3_2.rst
.. _37_release_3_2: 37_release_3_2.rst
.. _38_release_3_2: 38_release_3_2.rst

Releases 1.0 and 1.1
--------------------

The repository holds no release tag, and releases are therefore named by commit. Release 2.0 is built from synthesis, and its runs follow these.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 2e46453 (run 04). It changed twice after that, each time for a directed run that failed on it. The changes were commit 7bc862f for R19 (``hdr_ready`` after an accept while a snapshot is open) and commit 7594bcf for R21 (the complete mark and ``cdf_tready``). The freeze stood at 7594bcf for release 1.0. The only RTL change in release 1.1 is the ID register in the APB unit (commit fc506d1).

The floorplan holds the outline as fixed figures, with a core of 175.122 by 117.720 um inside a die of 177.282 by 119.880 um. On the netlist of run 16 this gives 45.96% starting utilization (cells after scan replacement and macros over the core).

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit d966e8a, which adds only the record of run 16 and the documents to commit 5706c02. Run 16 (`16_release`_) ran ``make signoff`` in a fresh clone of 5706c02 with ``build/`` empty, and the checkout was not changed during the run. It rebuilt all results from synthesis to the hand-off folder in 3 h 55 min, and the verdict was SIGNOFF PASS (29 checks passed, five not applicable). ``signoff run --release`` passed on the same build with nothing open, and ``signoff run --record`` wrote ``signoff.csv`` from it.

You can rebuild the routed and repaired database of release 1.0 with ``make release-1.0``. It builds from commit d966e8a in ``build/release_1.0`` with the thread counts of run 16, and fails unless its ``6_eco.def`` has the sha256 of release 1.0 (bebcab0f...8fff8704). The rebuilds in runs 17 and 20 matched it and repeated the router figures of run 16. Use only views from run 16 on, because runs 13 to 15 wrote their views without the extracted wires.

.. list-table:: Release 1.0, run 16 (commit 5706c02)
   :header-rows: 1

   * - Target
     - Required
     - Run 16
   * - Core clock at SS, 5% OCV
     - 889 ps, 30 ps setup uncertainty
     - setup slack +28.3 ps in both modes
   * - Hold at SS, TT and FF
     - 8 ps uncertainty
     - +7.9 ps at FF, +15.1 ps at TT and +20.6 ps at SS, with +12.5 ps at the memory pins at FF
   * - Clock-pin slew at TT
     - at most 60 ps
     - 28.9 ps at the flops, 35.6 ps at the memory pins
   * - Clock insertion and skew at SS
     - at most 350 ps and 80 ps
     - 283.7 ps and 66.0 ps over every flop and memory clock pin
   * - Port budgets
     - 320, 355, 440 ps and 2.5 ns
     - ``sdc``, ``constrained``, ``exceptions`` and the port skew items pass
   * - Outline
     - 177.282 by 119.880 um die, at most 21,300 um2
     - 21,253 um2, 45.96% starting utilization
   * - Routing layers
     - M1 to M7
     - no overflow, no open or short, no violation under the rules of the LEF
   * - Static IR drop
     - at most 3% per rail
     - 1.71% on VDD and 1.44% on VSS, fed only at the strap ends (estimate)
   * - Power at SS
     - reported
     - 88.3 mW on the workload run, 77.9 mW of it in the ten memories (estimate)
   * - SLVT share
     - at most 28% of cells
     - 10.2%
   * - Full 32x32, full 4x4, last issue to rate
     - at most 231, 7 and 10 cycles
     - 231, 7 and 8 on the RTL, the synthesized and the routed netlist
   * - Placed cells
     - about 48,000
     - 38,970 cells and 3,058 taps

The sign-off DRC draws 44 of the 216 windows of the die. The default draw and draws 2 and 3 passed on the layout of run 16.

Release 1.1
~~~~~~~~~~~

Release 1.1 adds the ID register at 0x018, which reads 0x0C2E0101, and changes nothing else in the function. Its layout is the routed and repaired layout of release 1.0 with the register added by functional ECO (``flow/eco_id.tcl`` at commit 4d78ad7). The ECO places 17 new cells beside the read-data registers of the APB unit, in room taken from fill, and routes again only their nets and those of the cells around them. The views of release 1.1 have the ports, outline and pins of release 1.0.

The route of the ECO holds all other nets as special wires, and the router does not keep the corner spacing between its routes and those shapes. Runs 17 and 18 failed ``routing`` on five and six such markers. The stage now checks that rule on M2 to M7 after each round (``flow/corner_check.py``, about 8 s a round, also tested on two small DEFs in CI) and routes the offending nets again with keep-outs. Run 19 (commit 9c70dcf) was the first to pass, and its repaired DEF (sha256 964a3007...a122e668) is the layout of release 1.1. That layout has 6,186.4 um2 of cells and 344,782 um of wire, and draws 88.19 mW (an estimate).

Run 20 (`20_release_1_1`_) is the release run. One ``make signoff`` in a fresh clone of commit 9c70dcf with ``build/`` empty rebuilt release 1.0, applied the ECO and ran the sign-off. The rebuild took 1 h 17 min on 15 cores, 1 h 0 min of it in the detailed route with 12 threads and up to 22 GB of memory. The verdict was SIGNOFF PASS (30 checks passed, four not applicable), ``signoff run --release`` passed with nothing open, and ``signoff run --record`` wrote ``signoff.csv``.

.. list-table:: Release 1.1, run 20 (commit 9c70dcf)
   :header-rows: 1

   * - Item
     - Run 20
   * - The ECO is the change and nothing else
     - ``frozen`` passes against the database of release 1.0. Ports, pin shapes, pin order, outline, clock tree and placement are unchanged, with cells_added 17, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 161.
   * - Function
     - ``equiv`` passes against the synthesis of the 1.1 RTL and ``rtl`` against the 1.1 RTL. ``gatesim`` passes on the routed netlist with 231 and 7 cycles, and its bench reads ID.
   * - Timing
     - Setup +28.3 ps at SS and hold +7.9 ps at FF, as in run 16, with every mode and corner within 0.3 ps of run 16.
   * - Layout
     - ``routing`` (rules, opens, shorts), ``lvs`` and the DRC draw pass.
   * - ECO cost
     - 5 min 8 s from the database of release 1.0 to the routed and extracted ECO database, in three route rounds. A rebuild of release 1.0 from synthesis took 1 h 17 min. Later runs took 5 to 9 minutes for the ECO.

Run 21 (commit 100adfe) compared the markers of the DRC deck in the window around the ECO once, against the layout of release 1.0. It found 10 new markers, all under rules (M4.S.5 and V1.S.4) that release 1.0 breaks 28 and 43 times in the same window. That comparison is not part of the checks.

Run 23 (commit 5e50c1b) added the scan shift timing models and their check, the expected ID of the testbench from ``tests/cases/release.id`` and the indexed corner check. It left the routing rules and the DRC deck to the sign-off. One ``make signoff`` in a fresh clone whose ``build/`` held only the build of release 1.0, checked by its sha256, gave SIGNOFF PASS on the layout of run 19 with all figures of run 20. ``signoff run --release`` passed, and the project's checks and the hand-off check passed, each failing on its bad inputs.

For the routed repair, the route must take the non-default rule of the clock tree off the clock nets that keep their wires. The router reads the database and applies the double spacing of that rule to their tapered pin vias, which gave 1,618 markers on the unchanged database of release 1.0 (``make route-reload``, run 22, commit 29c4d35). Three earlier schemes did not close. The first held the nets with keep-outs and left 53 to 62 corner violations over four rounds (run 21). The second made every net a signal net and kept the rule. The third left the nets around each violation as signal nets and gave 854 end-of-line and spacing markers against the held nets (run 22).

Run 24 (commit de55f8b) routes the repair with every net a signal net and the rule off. ``make eco-cost`` repaired a copy of the ECO database with a 10 ps hold margin. It added 25 hold buffers and one slew buffer for 26 endpoints spread over the die, and dropped and routed 558 nets. The router was clean after six passes, with no corner-spacing violation. The repair, extraction included, took 15 min 25 s, 12 min 49 s of it in the detailed route on 12 threads.

``signoff run --only routing,frozen,timing`` passed on that copy with the following results.

.. list-table:: Routed repair on a copy, run 24 (commit de55f8b)
   :header-rows: 1

   * - Check
     - Run 24
   * - ``routing``
     - clean
   * - ``frozen``
     - ports, pins, outline and clock tree unchanged (cells_added 43 with the 17 of the ID register, none moved or removed, nets_rerouted 1,343)
   * - ``timing``
     - setup +29.9 ps at SS and hold +8.6 ps at FF

``make signoff`` in the same clone reran the ECO stages, and the repaired DEF kept the sha256 of run 19. The verdict was again SIGNOFF PASS, and the project's checks and the hand-off check passed.

Run 25 (commit 4d78ad7) is the last run of release 1.1. One ``make signoff`` in a fresh clone with ``build/`` empty rebuilt release 1.0 to its sha256 in 2 h 8 min (1 h 45 min of it in the detailed route), applied the ECO and gave SIGNOFF PASS on the layout of run 19 with all figures of run 20. The whole run took 3 h 24 min. ``signoff run --release`` passed, and the project's checks and the hand-off check passed and failed on their bad inputs. In the same build, ``make eco-cost`` repeated the repaired DEF of run 24 to its sha256 in 24 min 44 s, with a sign-off run beside it, and ``routing``, ``frozen`` and the timing checks passed on the copy. The default DRC draw passed on the layout of release 1.1 in runs 17 to 25. The commits after 4d78ad7 up to the start of release 2.0 change only records and documents, and CI passed on 4d78ad7.
