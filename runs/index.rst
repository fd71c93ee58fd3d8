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
