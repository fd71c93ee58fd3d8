16 Release 1.0
==============

``make signoff`` was started in a fresh clone of commit 5706c02, with ``build/`` a link to an empty folder, and ran to its end without any change to the checkout. It rebuilt every result from synthesis to the hand-off folder, and the sign-off command's verdict was **SIGNOFF PASS**, with 29 checks passed and five not applicable. The project's checks and the hand-off check then passed and failed on their bad inputs as they should. ``signoff run --release`` passed on the same build, and ``signoff run --record`` wrote ``runs/signoff.csv`` from it. This run signs off release 1.0.

.. image:: 16_release.png

The picture is made by ``make route-image`` from the repaired database. Standard cells are coloured by the unit whose registers they feed, the macros are outlined and named, and the pins are coloured by interface.

What changed since run 15
-------------------------

Registers on the clock trunk.
   Run 15 failed the clock-pin slew at TT on one register (69.3 ps against 60). The tree builder had hung ``u_write_side.level_last_error`` and ``u_scan_path.u_gather.step_valid`` straight on the level-3 buffer ``clkbuf_3_1_0_clk_regs``, whose net also feeds seven leaf buffers, 65 um and 28 um from it. No register on a leaf net came near the limit (28 ps at most). The clock-tree stage now finds every register whose clock net also drives buffers or clock gates and gives it a BUFx4 leaf buffer of its own, halfway between the trunk buffer and the register. On run 15's scan database the stage moved exactly those two, and the worst register clock pin at TT fell from 87.8 to 36.8 ps on the placement estimate (a memory pin). In this run it moved three other registers (43.6, 34.7 and 21.4 um from their trunk buffers), since the placement differs.

Clock-pin slew at TT in the flow.
   ``make check-clock-slew`` (``scripts/clock_slew.tcl``, inside ``make checks``) reads the TT views with the repaired database and its SPEF and fails on any register clock pin over 60 ps. On run 15's routed database it gives 69.31 ps at ``u_write_side.level_last_error``, as the sign-off did, and fails. Its fault run hangs the register farthest from the busiest trunk buffer on that buffer's net.

Hand-off models timed with wires.
   The views stage extracted the parasitics but did not read them back, so OpenSTA timed the Liberty models of runs 13 to 15 without wires, and the functional SDC chose its reference register from wireless clock arrivals. Run 15's SS model gave ``clk`` a clock tree path of 122.5 to 171.7 ps, against 181.4 to 237.0 ps on the hand-off netlist with its SPEF. The stage now writes and reads the SPEF before the constraints, and reads it again before writing the model, so that the port loads that the constraints set are timed too. On run 15's database the new model's clock tree paths equal the netlist's, the interfaces' setup and clock-to-output figures grow (``hdr_ready`` 320.2 to 490.4 ps), and every interface still leaves the outside its budget. ``make handoff-check`` now compares the SS model's clock tree paths with the netlist's latency within 2 ps. It fails on run 15's model and on a copy shortened by 30%.

Pins beside the clock.
   Run 15's router ended with two markers where ``apb_paddr[10]`` and ``apb_paddr[11]`` stood 24 nm from ``clk``, under the clock's 48 nm spacing rule. The pin placer now keeps the tracks on either side of ``clk`` free (commit d628e39), and this is the first run to place and route with it.

Flow
----

================================================ ===================== =====================
Figure                                           Run 15                Run 16
================================================ ===================== =====================
Setup at SS after placement, ideal clocks (ps)   +24.9                 +12.2
Placed wire length, HPWL (um)                    226,682               228,992
Registers taken off the clock trunk              none                  3
Setup / hold after the clock tree, estimate (ps) +8.7 / +5.8           +11.7 / +11.8
Setup / hold after global routing, estimate (ps) +5.3 / +9.3           +6.0 / +10.0
Global-route wire length (um), M2 usage          433,093, 50.4%        435,296, 50.3%
Router violations after the first pass           12,046                12,153
Router violations by pass                        12,046 ... 2, 17      12,153 ... 0, 7
First pass, detailed route, 12 threads           34 min 14 s, 2 h 41   36 min 49 s, 2 h 45
Setup / hold before the repair stage (ps)        +22.0 / +5.4          +28.3 / +7.9
Repair stage                                     nothing to repair     nothing to repair
Standard cells, area (um2)                       38,950, 6,183.1       38,970, 6,184.7
Cells added by hold repair                       2,912                 2,906
Signal wire length (um)                          342,737               344,625
``make signoff``                                 3 h 38 min, exit 2    3 h 55 min, exit 0
================================================ ===================== =====================

The router cleared every marker this time, in seven passes, and the two markers of run 15 beside ``clk`` are gone with the pins. The first pass and the route time are within 3% of run 15's, with the same padding and density. ``make signoff`` took 17 minutes longer than in run 15. The route took 3 minutes of that, and the project's checks at the end shared the machine with the DRC draws and the ``--release`` and ``--record`` runs below.

Hold at FF by endpoint class on the sign-off extraction (``scripts/hold_correlation.tcl`` with the sign-off run's FF SPEF, the functional constraints and scan enable released):

=============================== ============ ============
Class                           Run 15 (ps)  Run 16 (ps)
=============================== ============ ============
Flop to flop                    +8.8         +9.2
Macro inputs                    +9.7         +12.5
Scan                            +5.4         +7.9
Ports                           +16.8        +12.4
=============================== ============ ============

Routing took at most 2.5 ps of hold from the worst scan endpoint and 6.6 ps from the worst macro input, against the global-route estimate, so the margins of ``doc/plan.rst`` (Hold margin before routing) held in every class.

Sign-off
--------

The ``signoff run`` inside ``make signoff`` ended::

    figures: bench_cycles_32x32=231 bench_cycles_4x4=7 bench_latency=8 synth_cells=35185 die_area_um2=21253
      core_area_um2=20615 cell_area_um2=6184.7 wire_length_um=3.4462e+05 power_mw=88.251 period_ns=0.889
      setup_slack_ns=0.028279 hold_slack_ns=0.007863 timed_endpoints=31132 exceptions=18 ...
    SIGNOFF PASS bewick_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock check now passes at TT::

    PASS  clocks       16 of 16 items passed, 660 s
      slew/func/TT: 28.91 ps (at most 60), u_scan_path.u_tables.base_costs[686]$_DFF_P_/CLK; 0 of 6925 pins over

``record`` compared with run 15's ``runs/signoff.csv`` and passed on all 18 figures (wire length +0.5%, setup slack +9.5 ps within the 17.8 ps allowed). Among the other checks: slack (36 of 36), gatesim (24 of 24), equiv, rtl, LVS (metal and vias traced to the cells' pins, since the kit has no LVS deck), routing (no violation, open or short), DRC (no marker beyond the 16 rule classes that stock blocks break, on the default draw of 44 of the die's 216 windows), power (88.25 mW, 77.86 mW of it in the memories, an estimate), IR drop (1.71% on VDD at bank 2 and 1.44% on VSS at bank 3, an estimate), mutants (30 of 30, and 19 of 20 in control logic) and goals (231, 7 and 8 cycles, die 21,253 um2).

====== ====== ============ ========================================================================
Mode   Corner Slack (ps)   Path
====== ====== ============ ========================================================================
func   SS     setup +28.3  ``u_scan_path.gen_lane[0].u_lane.terms_rest[1]`` to ``lane_cost[15]/D`` of lane 0
func   TT     setup +197.6 ``cdf_tvalid`` to ``u_builder.beat_data[8]/D``
func   FF     setup +235.3 ``cdf_tvalid`` to ``u_builder.beat_data[24]/D``
func   SS     hold +20.6   ``u_status_crossing.rate_count[0]`` to ``u_scan_path.u_reduce.gen_delay[1].control[13]/SI``
func   TT     hold +15.1   ``u_scan_path.u_reduce.delay_valid[2]`` to ``u_scan_path.gen_lane[4].u_lane.lane_cost[12]/SI``
func   FF     hold +7.9    ``u_scan_path.u_tables.range_costs[443]`` to ``u_scan_path.u_tables.eob_pt_table[105]/SI``
shift  SS     setup +740.9 ``u_status_crossing.held_errors[4]`` to ``u_apb.error[4]/D``
shift  TT     setup +788.6 same
shift  FF     setup +813.3 ``u_status_crossing.request`` to ``u_status_crossing.u_sync_request.stage_1/D``
shift  SS     hold +20.6   as in func
shift  TT     hold +15.1   as in func
shift  FF     hold +7.9    as in func
====== ====== ============ ========================================================================

The DRC sample was drawn twice more on run 16's results, ``signoff run --only drc --seed 2`` and ``--seed 3`` (two jobs each, 27 and 28 minutes): both passed. Each draw covers 44 of the 216 windows and the command does not name them, so the three draws do not show the whole die clean.

The project's checks
--------------------

``make -k flow-check checks checks-fault handoff-check handoff-check-fault``, run by the same target, passed every check and saw each fail on its bad input::

    scan_shift: 6925 flops on 16 chains, 519 shift cycles, 0 chains failing
    clock_report: clk insertion 283.7 ps (limit 350), skew 66.0 ps (limit 80)
    clock_slew: 6935 register clock pins, worst 35.61 ps at gen_bank[3].u_bank.u_regfile/rclk, limit 60.0 ps, 0 over
    slvt_share: SLVT share 10.22% (limit 28.0%)
    checks: clock_slew failed as expected (clock-pin slew over the limit at TT)
    handoff: note  func: worst setup slack at SS 28.3 ps with bewick_cre.spef
    handoff: ok    model: clk clock tree path 183.7 to 248.0 ps in bewick_cre_SS.lib, 183.7 to 248.0 ps on the netlist
    handoff: ok    model: pclk clock tree path 96.4 to 110.3 ps in bewick_cre_SS.lib, 96.4 to 110.3 ps on the netlist
    handoff-check: pass in all four sessions
    handoff: handoff_check failed as expected (rate_valid does not reach the east edge)
    handoff: handoff_sdc failed as expected (are not in the netlist)
    handoff: handoff_model failed as expected (model: clk clock tree path)

The project's clock-slew check reads 35.6 ps at the memory pins, which the sign-off's slew item does not count. The hand-off SDC now gives the sign-off's setup slack, and the manifest names commit 5706c02b4815 with a clean checkout.

Release
-------

``signoff run signoff/bewick_cre.toml --release`` was run on the same build in the same clone (``build/signoff/release``, six jobs)::

    SIGNOFF PASS bewick_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release bars and nothing open or left out. ``signoff run --record`` ran on the same build from a second clone of 5706c02 (``build/signoff/record``, four jobs), passed the 28 checks that it judges, and wrote ``runs/signoff.csv``: setup slack 0.028279 ns, hold slack 0.007863 ns, cell area 6,184.73 um2, power 88.2508 mW and wire length 344,625 um, with the other figures as in run 15.

Not run or not checked
----------------------

- DRC outside the three drawn sets of windows.
- A complete run of the repair stage's buffer path; this run needed no repair.
- The clock-tree stage's trunk rule was judged on run 15's scan database and in this run, on two placements only.
