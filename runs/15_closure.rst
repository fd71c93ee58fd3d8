15 Closure at the frozen outline, with hold margins from correlation
======================================================================

``make signoff`` was started in a fresh clone of commit 46a5934, with ``build/`` a link to an empty folder, and ran to its end without any change to the checkout: synthesis, the flow, the repair stage, the GDS, the views, the hand-off folder, the layout picture, the whole ``signoff run`` in both modes, and the project's checks and the hand-off check with their bad inputs. The target took 3 h 38 min and exited 2, because the sign-off run failed on two checks (below); every project check and the hand-off check passed and failed on their bad inputs as they should.

.. image:: 15_closure.png

The picture is made by ``make route-image`` from the repaired database (``scripts/layout_image.py``). Standard cells are coloured by the unit whose registers they feed, the macros are outlined and named, and the pins are coloured by interface. Fill, taps, the power grid and the wires are left out.

What changed since run 13
-------------------------

Outline.
   The floorplan derived the core from the synthesized area at every run, so run 13 had a core of 174.960 by 117.720 um (die 177.120 by 119.880 um, 21,233 um2) instead of the 175.122 by 117.720 um fixed at the RTL freeze. The floorplan now writes the frozen die and core as fixed figures and reports the utilization that results: 45.96% at the start (the floorplan check holds it to 46 +-1%), on a die of 177.282 by 119.880 um (21,253 um2, against the goal of at most 21,300).

Clock pin.
   The floorplan draws ``clk`` 24 nm wide on M5, the minimum width, where it drew 48 nm, which the deck's M5.W.3 forbids; the repair stage no longer trims it. Every other pin that the floorplan and the pin placer draw was read against the deck's width and spacing rules: the signal pins are 24 by 84 nm on M4 and M5 (minimum width 24 nm, minimum length 44 nm) at a pitch of 96 nm, so 72 nm apart, and none stands out.

Hold margins.
   In run 13, routing took up to 19.1 ps of hold at FF from the macro inputs against the placement estimate, and 15.4 ps against the global-route estimate, but only 5 to 8 ps at the flops and the scan inputs. ``doc/plan.rst`` (Hold margin before routing) derives the margins from that correlation: 12 and 10 ps at the flops, 23 and 19 ps at the macro pins, after the clock tree and after global routing. The macro pins get theirs as a larger hold uncertainty on the macros' clock pins, in the repair sessions only.

Router first pass.
   Run 13's first pass was routed again from its global-route database to keep its markers (``-droute_end_iter 0``, twelve threads, the same 12,821 violations). The markers spread over the whole logic area, and their count follows the local cell density: about 7 in each 10 um square below 10% density, 40 to 70 between 10 and 40%, and 100 to 120 between 40 and 60%. The master channel has none and the macro pin edges 1.2%. Most are M2 end-of-line keep-outs and rechecks between the pins of abutting cells, so every cell now gets one site of padding on each side in global placement and legalization. A second, smaller cause shows in the same map: M3 and M4 markers gather on the columns of stacked vias that join the M2 rails to the M5 straps every 5.4 um (about 1,000 markers more than elsewhere). That grid carries the block's IR drop, so it was left as it is.

Make.
   Each stage now depends on a checksum stamp of its sources, and the repair stage's DEF and SPEF, the GDS, the views and the picture have rules of their own (below).

Flow
----

================================================ ===================== =====================
Figure                                           Run 13                Run 15
================================================ ===================== =====================
Core, die (um)                                   174.960 x 117.720,    175.122 x 117.720,
                                                 177.120 x 119.880     177.282 x 119.880
Starting utilization                             46.00%                45.96%
Setup at SS after placement, ideal clocks (ps)   +20.9                 +24.9
Placed wire length, HPWL (um)                    213,088               226,682
Cells added by hold repair, clock tree stage     2,180                 2,847
Setup / hold after global routing, estimate (ps) +5.2 / +5.4           +5.3 / +9.3
Global-route wire length (um), M2 usage          411,055, 43.9%        433,093, 50.4%
Router violations after the first pass           12,821                12,046
Router violations by pass                        12,821 ... 0, 11      12,046 ... 2, 17
First pass, detailed route, 12 threads           35 min 54 s, 2 h 41   34 min 14 s, 2 h 41
Setup / hold before the repair stage (ps)        +29.7 / -3.3          +22.0 / +5.4
Repair stage                                     six swaps             nothing to repair
Standard cells, area (um2)                       38,133, 6,100.9       38,950, 6,183.1
Signal wire length (um)                          324,275               342,737
================================================ ===================== =====================

The padding cut the first pass's markers by 6% and left the route time as it was. The map of run 15's first pass (``scripts/route_markers.py``, which ``make route-markers`` runs) shows the same spread as run 13's, a little thinner in the densest squares (79 markers in the worst 5 um square against 94):

.. image:: 15_markers_run13.png

.. image:: 15_markers_run15.png

Red marks M2, blue M3 and green M4 to M6. By region, 58% of the first pass's markers fall in the middle (60% in run 13), 32% in the bank rows, 8% east of the middle, 1.3% at the macro pin edges and none in the master channel. Most are still M2 end-of-line keep-outs (3,786 against 3,972), which the padding reaches only where cells abutted. So cell density was one cause and not the main one, and no other setting was changed.

The router ended with two markers that it could not clear: ``apb_paddr[10]`` and ``apb_paddr[11]`` are on the M5 tracks on either side of the ``clk`` pin, 24 nm from it, where the clock tree's non-default rule asks 48 nm. The pins are fixed, so no pass can move them. The sign-off's routing check holds nets with a non-default rule to the LEF's spacing and finds no violation, and the deck's M5 spacing is 24 nm. The cause is in the floorplan: the pin placer keeps its own pins two tracks apart but does not keep them off the tracks next to ``clk``.

Hold by class
-------------

Hold at FF by endpoint class on the sign-off extraction (``scripts/hold_correlation.tcl`` with the sign-off run's FF SPEF, the functional constraints and scan enable released), and the cells that hold repair added:

=============================== ============ ============
Class                           Run 13 (ps)  Run 15 (ps)
=============================== ============ ============
Flop to flop                    +3.3         +8.8
Macro inputs                    +2.5         +9.7
Scan                            +3.4         +5.4
Ports                           +8.0         +16.8
Cells added by hold repair      2,190        2,912
Setup at SS, sign-off (ps)      +29.7        +18.8
=============================== ============ ============

Run 13's figures are after its six swaps, and before them the macro inputs stood at -3.3 ps. In run 15 no endpoint needed the repair stage, and the macro pins keep 9.7 ps. The worst endpoint is a scan input (``u_scan_path.u_tables.range_costs[246]/SI``), which the global-route estimate put at 11.3 ps; the scan inputs lost up to 4.7 ps to routing, within the 6.9 ps that the margin allows for. The setup at SS fell by 10.9 ps to +18.8 ps, on the input path from ``cdf_tvalid`` to ``u_ingress.hdr_ready_q``, which carries the CDF port's 440 ps budget.

Sign-off
--------

The ``signoff run`` inside ``make signoff`` ended::

    figures: bench_cycles_32x32=231 bench_cycles_4x4=7 bench_latency=8 synth_cells=35185 die_area_um2=21253
      core_area_um2=20615 cell_area_um2=6183.1 wire_length_um=3.4274e+05 power_mw=88.13 period_ns=0.889
      setup_slack_ns=0.018756 hold_slack_ns=0.005365 timed_endpoints=31132 exceptions=18
      excepted_endpoints=308 max_delays_ns=5.889
    SIGNOFF FAIL bewick_cre (not signed off): 27 passed; failed: clocks, record; not applicable: frozen,
      antenna, rebuilt, levels, faults

Two checks failed::

    FAIL  clocks       14 of 16 items passed, 744 s
            fail slew/func/TT: 69.305 ps (at most 60), u_write_side.level_last_error$_SDFF_PP0_/CLK; 1 of 6925 pins over
            fail slew/shift/TT: 69.305 ps (at most 60), u_write_side.level_last_error$_SDFF_PP0_/CLK; 1 of 6925 pins over
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 3.4274e+05, recorded as 3.2428e+05 (within 6.49e+03)

The clock slew is a real miss. The tree builder hung two registers (``u_write_side.level_last_error`` and ``u_scan_path.u_gather.step_valid``) straight on the level-3 buffer ``clkbuf_3_1_0_clk_regs``, whose net also feeds seven leaf buffers and runs about 66 um from the buffer at (28.3, 56.7) to the far register at (49.1, 11.6). The other 6,924 clock pins are within 60 ps at TT. The flow repairs at SS and FF and never reads the clock slew at TT, so no stage saw it. Fixing it on the routed database means a clock edit and a detailed route, which takes more than one whole-block router pass in this OpenROAD (see the repair stage's buffer path below); it was not run, and the item stands in ``signoff/pending``.

``record`` compares with ``runs/signoff.csv``, which run 13 wrote. The wire length grew by 5.7% with the spread placement, past the check's 2%. ``signoff run --record`` was then run on the same results (``build/signoff/record``, eight jobs, in the clean clone, whose pending list was still empty). It gave the same figures, failed ``clocks`` alone (``record`` writes rather than compares in that mode), and wrote ``runs/signoff.csv``: setup slack 0.018756 ns, hold slack 0.005365 ns, cell area 6,183.09 um2, die 21,252.6 um2, power 88.1301 mW and wire length 342,737 um. With the pending row in place (commit 3027054), ``signoff run --only clocks,goals,design,record`` on the same results showed ``clocks`` as OPEN and ``design`` passing with the claimed 231 cycles; ``goals`` and ``record`` erred in that run only because the selection measured none of their figures. A whole run with the pending row was not made, so the verdict SIGNOFF OPEN that it would give is not shown.

Among the 27 that passed: slack (36 of 36), gatesim (24 of 24), equiv, rtl, LVS, routing (no violation under the LEF's rules, no open or short), DRC (no marker beyond the 16 rule classes that stock blocks break, on the command's default draw of 44 of the die's 216 windows), power (88.13 mW, 77.86 mW of it in the memories, an estimate), IR drop (1.71% on VDD at bank 2 and 1.44% on VSS at bank 3, an estimate) and goals (231, 7 and 8 cycles, die 21,253 um2 against at most 21,300).

====== ====== ============ ========================================================================
Mode   Corner Slack (ps)   Path
====== ====== ============ ========================================================================
func   SS     setup +18.8  ``cdf_tvalid`` to ``u_ingress.hdr_ready_q/D``
func   TT     setup +130.7 ``cdf_tvalid`` to ``u_builder.beat_data[21]/D``
func   FF     setup +186.1 same
func   SS     hold +22.0   ``u_status_crossing.rate_count[24]`` to ``u_status_crossing.held_rate_count[23]/SI``
func   TT     hold +11.9   same
func   FF     hold +5.4    ``u_scan_path.u_tables.range_costs[869]`` to ``u_scan_path.u_tables.range_costs[246]/SI``
shift  SS     setup +744.1 ``u_status_crossing.request`` to ``u_status_crossing.u_sync_request.stage_1/D``
shift  TT     setup +789.3 same
shift  FF     setup +813.7 same
shift  SS     hold +22.0   as in func
shift  TT     hold +11.9   as in func
shift  FF     hold +5.4    as in func
====== ====== ============ ========================================================================

The DRC sample was drawn twice more on run 15's results, ``signoff run --only drc --seed 2`` and ``--seed 3`` (two jobs each, about 27 minutes each): both passed, as the default draw inside ``make signoff`` did. Each draw covers 44 of the die's 216 windows and the command does not name them, so the three draws do not show the whole die clean.

The project's checks
--------------------

``make -k flow-check checks checks-fault handoff-check handoff-check-fault``, run by the same target on the repaired database, passed every check and saw each fail on its bad input::

    ok   utilization 45.96% (target 46 +-1), cell density outside macros 33.03%
    ok   outline 177.282 x 119.880 um, ratio 1.479 (about 1.5, wider than tall)
    scan_shift: 6925 flops on 16 chains, 519 shift cycles, 0 chains failing
    clock_report: clk insertion 274.8 ps (limit 350), skew 58.4 ps (limit 80)
    slvt_share: SLVT share 10.16% (limit 28.0%)
    handoff: ok    size: LEF macro 177.282 x 119.880 um, die of 6_eco.def 177.282 x 119.880 um
    handoff: SS: 57 checks, 0 failed
    handoff: FF: 33 checks, 0 failed
    handoff-check: pass in all four sessions
    handoff: handoff_check failed as expected (rate_valid does not reach the east edge)
    handoff: handoff_sdc failed as expected (are not in the netlist)

The hand-off folder's manifest names commit 46a593430b8d with a clean checkout. The functional constraints of the hand-off give 26.5 ps of setup at SS on the netlist and SPEF, against the sign-off's 18.8 ps; in run 13 the two agreed, and the difference was not traced.

Make
----

Each stage depends on a checksum stamp of its sources (``scripts/content_stamp.sh``), which is rewritten only when a checksum changes. A copy of run 15's build folder was put behind a fresh clone of 46a5934 whose every file had been touched::

    $ make -n eco views route-image handoff
    make: Nothing to be done for 'eco'.
    make: Nothing to be done for 'views'.
    make: Nothing to be done for 'route-image'.
    $ make --question eco views route-image
    question exit 0

``make handoff`` gathers the folder again on every call, as it is meant to. A comment was then added to ``flow/eco.tcl``::

    stamp: eco.md5 rewritten, changed: flow/eco.tcl
    flow: eco -> build/flow/6_eco.odb
    flow: stream -> build/flow/6_eco.gds
    flow: views at SS -> build/flow/views/bewick_cre_SS.lib
    flow: views at FF -> build/flow/views/bewick_cre_FF.lib
    scripts/layout_image.py build/flow/6_eco.def build/flow/6_eco.png
    flow: shift constraints -> build/flow/views/bewick_cre_shift.sdc
    handoff: 6_eco views -> build/handoff

Nothing before the repair stage reran. The same chain was then run for real on three threads (CPUs 12 to 14): the repair stage (100 s), the GDS (15 s), both corners' views, the picture (byte for byte the one of run 15, 100,514 bytes), the shift constraints and the hand-off folder, 452 s in all, after which ``make --question eco views route-image`` again exits 0. The manifest then names 46a593430b8d with one tracked file changed.

The repair stage's buffer path
------------------------------

On a copy of run 13's routed database, the hold margin of the repair stage was raised to 7 ps, so that 36 hold buffers went in after the six swaps. Neither of two attempts reached its end. As written, the stage destroyed the wires of 693 nets around the new cells, and the router's first pass over the whole block had not reached 20% after 25 minutes on four threads. With the route confined to the 72 nets of new or changed cells, the first pass still covered every tile and stood at 30% after 43 minutes, so confining the nets does not confine the router. The router's own checker also finds 631 markers on run 13's untouched routed database, mostly end-of-line keep-outs on M2 and M3, which later passes would rip up across the block; the sign-off deck found none of them in its windows. The buffer path therefore costs at least one whole-block router pass (about 36 to 49 minutes on twelve threads) and an unknown number of repair passes; this is an estimate, not a measurement.

Not run or not checked
----------------------

- The clock slew fix and the floorplan fix for the pins next to ``clk``.
- A complete run of the repair stage's buffer path.
- DRC outside the drawn windows.
