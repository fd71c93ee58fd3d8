Run 34: release 3.1
===================

The release build of the ECO-ready base. ``make signoff`` of commit 8312f50 in a fresh clone with ``build/`` empty, with the default settings (four threads for the stages, 12 for the detailed router). It rebuilt release 1.0's floorplan for the ``frozen`` check, built release 3.1 from synthesis to the repaired database, its views and hand-off folder, ran the sign-off and then the project's checks. Synthesis started at 14:48 and the detailed route took 55 min (22.4 GB), with 12,365, 1,880, 1,237, 44, 1 and 0 violations by pass. The flow's extraction gave setup +21.6 ps and hold +5.5 ps, so the repair stage found nothing to repair, and the repaired DEF has the sha256 9561a93ccfa9ca5ed3e695d5b4b295cd5045786ad2b1b3d441e64c9f8cc868f2.

Before and after, against release 3.0
-------------------------------------

===================================================== ========================== ==========================
Figure                                                Run 31 (release 3.0)       Run 34 (release 3.1)
===================================================== ========================== ==========================
Synthesized area (um2), starting utilization          8,914.6, 46.08%            9,034.7, 46.80%
Endpoints under +30 ps after placement, worst (ps)    1, +26.0                   1, +20.7
Setup after the tree, before / after repair (ps)      -10.39 / -13.91            -35.33 / -4.48
Setup at global route, after repair (ps, estimate)    +5.18                      +12.40
Setup / hold before the repair stage (ps)             -0.8 / +5.4                +21.6 / +5.5
Repair stage                                          1 threshold-voltage swap   nothing to repair
Setup at SS, sign-off (ps)                            +3.5                       +22.8
Hold at FF / TT / SS, sign-off (ps)                   +5.4 / +10.6 / +13.6       +5.5 / +9.5 / +18.2
Insertion / skew at SS (ps, project's clock report)   274.8 / 59.3               275.7 / 59.0
Memory clock pins at SS (ps)                          215.5 to 252.3             216.7 to 248.0
Worst clock-pin slew at TT (ps)                       31.8                       28.7
SLVT share                                            9.9%                       9.62%
Standard cells, area (um2)                            39,137, 6,207.3            40,710, 6,488.4
Spare cells, area (um2)                               none                       420 in 30 islands, 58.2
ID cells                                              none                       32 (16 pairs)
Signal wire length (um)                               343,122                    363,070
IR drop VDD / VSS                                     0.85% / 0.74%              0.86% / 0.73%
Power on the workload run (mW)                        48.92                      50.01
Power in the traffic window (mW)                      55.29                      56.61
Power on the dense stream (mW)                        67.20 (release 3.0's       68.96 mW
                                                      layout, run 32's build)
===================================================== ========================== ==========================

Setup rose by 19 ps at the sign-off. Release 3.0's worst class (``context_base_select`` to ``terms_base``) is gone because each of the four select copies drives only its own entry of the base row, and the status counters no longer bind since they add through a prefix AND (record 33). The remaining worst endpoints are the CDF input into the builder (``cdf_tvalid`` to ``beat_data``, +22.8 ps at the sign-off) and two lane paths (+23.1 ps on the flow's extraction). Area grew 4.5%, for the spares (58.2 um2), the 378 extra select flops, and the buffers of the higher repair margins. Power on the workload run grew 1.1 mW.

Endpoint classes
----------------

``make endpoint-classes`` at each stage, as in record 33's second trial, which ran the same sources up to global routing with the same databases. On the repaired database, extracted (``CLASS_STAGE=6_eco CLASS_BELOW=30``): nine endpoints under +30 ps in two classes, ``port`` to ``u_builder`` (seven, worst +21.6 ps) and the lanes (two, +23.1 ps).

Setup room by unit
------------------

``make setup-room`` on the repaired database: 16,254 of 16,382 setup endpoints at SS have 60 ps or more, the room that one spliced gate with its wire needs (design review R4.1). Units with an endpoint under 60 ps:

=================================== ========= ========= =========
Capturing unit                      Endpoints 60 ps up  Worst (ps)
=================================== ========= ========= =========
top (flow-added cells)              1,254     1,247     38.7
``u_builder``                       1,182     1,107     21.6
``u_ingress``                       116       115       38.8
``u_ingress.gen_queue[N]``          268       262       47.9
``u_scan_path.gen_lane[N]``         1,968     1,959     23.1
``u_scan_path.u_output_queue``      830       809       41.4
``u_scan_path.u_reduce``            170       169       54.8
``u_scan_path.u_scanner``           549       544       45.8
``u_status_crossing``               497       494       43.2
=================================== ========= ========= =========

Every endpoint of ``u_apb`` (85, worst +692 ps), the tables (6,336), the gather (1,348), the write side (864), the master store, the rotator and the synchronizers has 60 ps or more.

Sign-off
--------

``make signoff`` gave **SIGNOFF PASS** (29 passed; ``lock`` not applicable outside the project's workplace; ``record`` compared with ``runs/signoff.csv`` from record 33 and within 2%):

.. code-block:: text

   slack | setup/func/SS | 0.022784 ns (at least 0), cdf_tvalid to u_builder.beat_data[59]$_DFFE_PP_/D
   slack | hold/func/FF | 0.005496 ns (at least 0), u_ingress.waiting_even[1]$_SDFF_PP0_/QN to u_scan_path.gen_lane[4].u_lane.context_base_select[38]$_DFF_P_/SI
   clocks | slew/func/TT | 28.67 ps (at most 60), u_scan_path.u_tables.base_costs[801]$_DFF_P_/CLK; 0 of 7363 pins over
   power | total | 50.01 mW on the run test=workload, mode func, corner SS
   ir | drop/VDD | 0.86143 % (at most 3), 5.43 mV at gen_bank[2].u_bank.u_regfile (58.06, 104.688)
   mutants | all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   frozen | ports, pins, pin_order, outline | 0 changes

``signoff run --release`` on the same build, in the clone, gave **SIGNOFF PASS** (29 passed; ``record`` within 2% of ``runs/signoff.csv``; ``lock`` not applicable there, since the clone has no locked files beside it). Run again from the project's checkout on the clone's build folder (``-D flow=``), where the locked files are compared, ``signoff run --release`` gave **SIGNOFF PASS** with 30 checks passed, ``lock`` among them, and four not applicable (antenna, rebuilt, levels, faults).

The project's checks and the hand-off check
-------------------------------------------

``make signoff`` ran ``flow-check``, the project's checks, their fault runs, ``handoff-check`` and its faults after the sign-off, and exited 0 at 17:11. Each check passed and each fault run failed as planned:

- ``check-spares``: 30 islands, 420 spare cells (60 flops, 30 ties, 330 gates), 58.17 um2, every supply, tie, clock and chain as planned, farthest cell 46.82 um from an island (``u_master.u_wide_gate.u_icg`` in the master RAMs' gap, limit 50 um). Its fault run moved ``spare_00_nand_0/A`` onto the next island's tie net and failed.
- ``check-id``: 0x0C2E0301 read from the hand-off netlist. Its fault run (bit 0's load on the other cell) read 0x0C2E0300 and failed.
- ``check-reset-sweep``: ``reset_core`` passed at all 301 periods from 0.700 to 1.000 ns and at 0.833 ns. Its fault run on release 3.0's RTL failed at 0.700 ns only.
- ``check-equiv-release``: ``bewick_cre`` flat, ``cre_apb``, ``cre_lane`` for each of the five lanes, ``cre_output_queue``, ``cre_scan_path`` and ``cre_status_crossing`` proven equivalent to release 3.0's (commit 673108c), with the ID and the rate port's reset term undone and the select copies merged in the copies.
- ``check-clock``: insertion 275.7 ps and skew 59.0 ps at SS, memory pins 216.7 to 248.0 ps. ``check-clock-slew``: 28.67 ps at TT. ``check-slvt``: 9.62%. ``check-clock-ndr``: every clock net keeps its rule, none routed again. ``check-scan``, ``check-reset-x``, ``check-master-rows`` and the ID bench fault as in release 3.0.
- ``handoff-check``: every interface keeps its share, the header input with the least room (401.7 ps outside against 320 ps), the rate input 409.3 ps against 355 ps.

Rehearsal and routed repair on copies
-------------------------------------

``make rehearsal REHEARSAL_FROM=`` run 34's flow folder moved ID bits 0 and 1 to the other cells of their pairs and routed only the changed nets, with every other net held: ``net changes: 4 nets rerouted, 4 signal and 0 clock``, ``cells 0 added, 0 removed, 0 resized, 0 moved``. ``scripts/check_id.py`` reads 0x0C2E0302 from its DEF. ``make rehearsal-signoff`` passed ``frozen`` (``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``, 0 changes, ``nets_rerouted`` 4), ``routing``, ``slack``, ``drc``, ``lvs``, ``bench`` and ``placement``. ``power`` stopped because the locked testbench expects the release's ID on the netlist ("ID resets to 0x0c2e0302, expected 0x0c2e0301"), so ``goals`` failed on the locked ``power_mw`` alone, and the verdict was SIGNOFF FAIL. The rehearsal's own goals passed (``nets_rerouted`` 4 of at most 4, ``cells_added`` 0).

``make eco-cost`` on the same build (hold margin 10 ps, eight threads) added or resized 50 cells and dropped 978 nets, those of the new cells and of 1,759 cells within 1 um of them. Every other net was held as fixed wires. The first round routed them with two nets left at router markers. The project's corner check then found corner-spacing violations between routed and held wires, which the held-wire router does not see: 276, 270, 251, 243, 196 and 195 after rounds 1 to 6, with 975 keep-outs on 763 held nets by the last round. The stage stopped after six rounds (71 min, 18.0 GB) with the violations left, so there is no repaired copy to compare wires with or to time. The repair that routes only what it changes is therefore not shown, and it stays open (README). Release 3.1 needs no routed repair.

``make route-reload`` (one router pass on the unchanged repaired database, every clock net with its rule, eight threads, 28 min, 20.5 GB) left 0 markers, against 1,618 on release 1.0's layout, where the rule's double spacing met the tapered vias at the clock pins on M1 and M2.

.. image:: 34_release_3_1.png
   :alt: Routed layout of run 34, cells coloured by unit, with the memory clock gates, the 30 spare islands and the ID cells ringed
