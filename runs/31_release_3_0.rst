Run 31: release 3.0 at 833 ps
=============================

The release build of the 1.2 GHz grade. Sources: commit 14bd1cd for the RTL and every stage up to the detailed route, commit 673108c for the repair stage (its in-place threshold-voltage swap for setup); nothing else changed in between. The RTL has release 2.0's design with three changes: the ID 0x0C2E0300, the status crossing's reset rule (design review R3.6) and ``cre_reduce``'s segment sum as a three-level carry-save tree and a Kogge-Stone adder (R3.7). Four threads for the stages, 12 for the detailed router.

How the build was made. The stages up to global routing ran in ``build/t3`` with the RTL in a copy folder, and again from ``rtl/`` in ``build/flow``, and once more in a fresh clone of commit f0161e6 with ``build/`` empty; all three global-route databases have the same md5 (``4afa5466...``). The detailed route ran once, in ``build/t3`` (62 min, 22.2 GB), and its database was copied into the other two folders, whose detailed-route stamp has the same content. The repair stage, views and hand-off then ran from commit 673108c in the fresh clone (``make signoff``) and in ``build/flow``. The sign-off was run on ``build/flow`` with ``--record`` (below). Run 32 is a ``make signoff`` of the final sources in a fresh clone from an empty folder.

Before and after, against release 2.0
-------------------------------------

===================================================== ========================== ==========================
Figure                                                Run 27 (release 2.0,       Run 31 (release 3.0,
                                                      889 ps)                    833 ps)
===================================================== ========================== ==========================
Synthesized area (um2), starting utilization          8,897.2, 46.00%            8,914.6, 46.08%
Setup after placement, ideal clocks (ps)              +38.1 (run 26)             +26.0
Setup after the tree, before / after repair (ps)      +5.55 / +23.83             -10.39 / -13.91
Setup after global routing, before / after repair     -11.33 / +8.36             -39.88 / +5.18
(ps, estimate)
Global-route wire length (um)                         434,148                    434,238
Router violations by pass                             12,331 ... 0               12,028, 1,522, 1,001, 26,
                                                                                 1, 1, 0
Setup / hold before the repair stage (ps)             +39.2 / +7.6               -0.8 / +5.4
Repair stage                                          nothing to repair          1 threshold-voltage swap,
                                                                                 no routing
Setup at SS, sign-off (ps)                            +39.2                      +3.5
Hold at FF / TT / SS, sign-off (ps)                   +7.9 / +13.8 / +22.4       +5.4 / +10.6 / +13.6
Insertion / skew at SS (ps, project's clock report)   276.4 / 70.2               274.8 / 59.3
Memory clock pins at SS (ps)                          206.2 to 237.4             215.5 to 252.3
Worst clock-pin slew at TT (ps)                       26.8 (26.4 at a memory)    31.8 (26.3 at a memory)
SLVT share                                            9.9%                       9.9%
Standard cells, area (um2)                            39,004, 6,196.2            39,137, 6,207.3
Signal wire length (um)                               343,774                    343,122
IR drop VDD / VSS                                     0.84% / 0.74%              0.85% / 0.74%
Power on the workload run (mW)                        47.46 (8,136 ns)           48.92 (7,656 ns)
===================================================== ========================== ==========================

The tree was read on the global-route database before the detailed route (``make check-clock``, ``make check-clock-slew`` and ``scripts/hold_correlation.tcl`` on estimated wires): insertion 291.2 ps and skew 64.3 ps at SS, worst clock-pin slew 31.4 ps at TT, and hold at FF of +10.0 ps (scan), +10.5 ps (flop to flop), +19.1 ps (memory inputs) and +15.7 ps (ports). On the routed and extracted database the same script gives +5.4, +6.4, +7.5 and +10.3 ps.

Failing-endpoint classes by stage
---------------------------------

``make endpoint-classes`` (start unit, end unit, path class; count and worst slack in ps):

- Placement, ideal clocks, under +30 ps: one endpoint, ``u_builder`` to ``u_status_crossing`` (+26.0, the snapshot count's carry).
- After the tree and its repair, placement wires, under +10 ps: five endpoints, all ``port`` to ``u_builder`` (``cdf_tdata`` into ``beat_data``), worst -14.8 ps; the global-route stage's repair recovered them.
- After global routing and repair, under +10 ps: 13 endpoints in nine classes, none failing: the status counters (+5.2), lane to reduce (+5.2), the lanes (+5.6, four), builder to status crossing (+6.4), the builder (+7.2), port size table to ingress (+7.3), write side to scanner (+8.3), write side to output queue (+9.2, two) and builder to the top's buffers (+9.8).
- Routed, before the repair stage, extracted, under +10 ps: one endpoint, ``gen_lane[2].u_lane.context_base_select[12]`` to ``terms_base[0]``, -0.8 ps.
- Repaired, extracted, under +10 ps: one endpoint in the same class, ``context_base_select[5]`` to ``terms_base[0]``, +3.5 ps. Every other setup endpoint has at least +10 ps.

Worst path before the repair
----------------------------

``gen_lane[2].u_lane.context_base_select[12]`` (launch clock 269.9 ps) to ``terms_base[0]`` (capture clock 217.9 ps): the flop drives seven loads at 149.6 ps of slew, then three placement buffers in LVT (``BUFx3``, ``BUFx2``, ``BUFx3``, 79.5, 109.0 and 72.9 ps) fan the select out to the lane's table muxes, and six LVT gates (``OA22x2``, ``OA211x2``, ``AND5x1`` at 92.2 ps, ``OR3x1``, ``OA21x2``, ``NOR2x1``) reach the flop, 731 ps after the clock pin. The capture flop is behind a clock gate and its clock arrives 52 ps before the launch clock.

The repair
----------

The stage found setup at -0.8 ps and hold at +5.4 ps on the flow's own extraction of the routed database. Its new first step swaps data cells of setup misses to SLVT in place, which needs no new wire: ``place3280`` went from ``BUFx3_ASAP7_75t_L`` to ``BUFx3_ASAP7_75t_SL`` and took the worst setup to +3.5 ps, with hold unchanged. Nothing was routed again, so the 693 clock nets keep the wires and the non-default rule of the detailed route (``make check-clock-ndr``: 0 routed again, ``6_eco_ndr_routed.txt`` empty). The router therefore never had the chance to change held clock nets, and the question of why it changes them is still open (see the README).

Sign-off
--------

``signoff run signoff/bewick_cre.toml --record`` on ``build/flow`` gave **SIGNOFF PASS** (29 passed; the lock compared; ``record`` not applicable while it writes) and wrote ``runs/signoff.csv`` (commit add1469). ``signoff run --release`` on the same build then gave **SIGNOFF PASS** with 30 checks passed and four not applicable (antenna, rebuilt, levels, faults), ``record`` among the passed. The same sign-off in the fresh clone's ``make signoff``, before the record was written, passed every check but ``record`` (28 passed; ``record`` failed only because ``runs/signoff.csv`` still held release 2.0's period, power and setup, and ``lock`` was not applicable outside the project's workplace).

Excerpt (``build/signoff/full``):

.. code-block:: text

   slack | setup/func/SS | 0.003459 ns (at least 0), u_scan_path.gen_lane[2].u_lane.context_base_select[5]$_DFF_P_/QN to u_scan_path.gen_lane[2].u_lane.terms_base[0]$_SDFF_PN0_/D
   slack | hold/func/FF | 0.005412 ns (at least 0), u_ingress.u_decode.out_cand[67]$_DFF_P_/QN to u_scan_path.u_gather.step_row[4]$_DFF_P_/SI
   clocks | slew/func/TT | 31.807 ps (at most 60), u_scan_path.u_tables.base_costs[508]$_DFF_P_/CLK; 0 of 6925 pins over
   power | total | 48.92 mW on the run test=workload, mode func, corner SS
   ir | drop/VDD | 0.85159 % (at most 3), 5.36 mV at gen_bank[2].u_bank.u_regfile (58.06, 104.688)
   routing | rules | 0 violations
   frozen | ports, pins, pin_order, outline | 0 changes

Power
-----

On the whole workload run (7,656 ns at SS, 100% of 153,095 pins annotated):

=========================== ================ ================
Group                       Run 26 (mW)      Run 31 (mW)
=========================== ================ ================
Total                       47.46            48.92
Memories                    37.38            38.26
Clock tree                  4.77             5.02
Sequential                  2.33             2.49
Combinational               2.97             3.15
Leakage (all cells)         2.51             2.52
=========================== ================ ================

The plan's estimate was about 50 mW: 24.5 mW that does not follow the clock and 24.5 mW of energy per cycle at 833 ps. The run draws 48.92 mW, because the SLVT share did not grow (no extra leakage) and the per-cycle part came to 24.4 mW. These figures are estimates, since the memories have typical-only views and stated power.

In the traffic window of the workload run, from the first accepted header to the last rate taken (1,782.2 to 7,544.1 ns, ``make traffic-window``), the sign-off's power check with ``signoff/bewick_cre_window.toml`` (``make window-power``) gives 55.29 mW: memories 43.00, clock tree 5.57, sequential 2.91, combinational 3.81 mW, leakage 2.50 mW (318.6 nJ in 5,761.9 ns). The plan's estimate was up to about 58 mW.

Hand-off and the project's checks
---------------------------------

In the fresh clone's ``make signoff``, the hand-off views were written at 833 ps and ``make handoff-check`` passed: every interface keeps its share, the header input with the least room (395.9 ps of outside against 320 ps), the rate input 415.3 against 355 ps, and the models' clock tree paths (180.8 to 238.3 ps for ``clk`` at SS) equal the netlist's. The project's checks on ``build/flow`` (``make check-clock check-clock-slew check-slvt check-clock-ndr``): insertion 274.8 ps and skew 59.3 ps, memory pins 215.5 to 252.3 ps, worst clock-pin slew 31.81 ps (26.34 ps at a memory pin), SLVT 9.90% (3,874 of 39,137 cells), 693 clock nets with their rule and none routed again. ``make check-equiv-release`` proved ``bewick_cre`` (127,121 ``$equiv`` cells), ``cre_apb``, ``cre_reduce`` and ``cre_status_crossing``, and its fault run failed on ``cre_apb`` as planned.

.. image:: 31_release_3_0.png
   :alt: Routed layout of run 31, cells coloured by unit, with the 18 memory clock gates ringed
