Run 36: release 3.2
===================

The release build of release 3.2. Run 35's build was taken on from the clock tree stage in the same ``build/`` with the delay-buffer trim of design review R5.1 (commit d69d738), since the stages go by the content of their sources and nothing ahead of the tree had changed. Four threads for the stages and 12 for the detailed router. ``make signoff`` then wrote the views and the hand-off folder, ran the sign-off and the project's checks. The repaired DEF has the sha256 5d7db748bee5a18fba9c50e7129e6400548eff88862aaf613a51b3a0ca3945c1. No build of release 3.2 from a fresh clone has been run.

Clock tree
----------

The trim step logged, on placement parasitics with the derates on::

   cts: clk pins 234.2 to 324.0 ps before trim pass 1, skew 89.8 ps
   cts: delaybuf_0_clk removed, 63 sinks from 317.4 ps
   cts: clk pins 234.2 to 303.7 ps before trim pass 2, skew 69.5 ps
   cts: delaybuf_4_clk removed, 28 sinks from 289.1 ps
   cts: delaybuf_5_clk removed, 92 sinks from 289.8 ps
   cts: delaybuf_7_clk removed, 46 sinks from 287.3 ps
   cts: delaybuf_15_clk removed, 37 sinks from 288.7 ps
   cts: clk pins 237.8 to 303.7 ps before trim pass 3, skew 65.9 ps
   cts: 5 delay buffers removed from the latest branches

The second pass removed four buffers whose sinks were within the window but did not hold the latest pin, so the latest arrival stayed. ``make check-clock`` on the routed layout:

======================= ========================== ==========================
Clock pins at SS        Run 35                     Run 36
======================= ========================== ==========================
Flops                   218.6 to 296.9 ps          218.9 to 277.9 ps
Memory pins             198.5 to 254.3 ps          206.5 to 255.1 ps
Insertion / skew        296.9 / 98.4 ps            277.9 / 71.4 ps
======================= ========================== ==========================

The earliest pins are still the read and write clocks of bank 7, which hangs on a shallower net than the other memories.

Results
-------

===================================================== ========================== ==========================
Figure                                                Run 34 (release 3.1)       Run 36 (release 3.2)
===================================================== ========================== ==========================
Setup after the tree, before / after repair (ps)      -35.33 / -4.48             -31.43 / +4.13
Setup at global route, after repair (ps, estimate)    +12.40                     +12.03
Setup / hold before the repair stage (ps)             +21.6 / +5.5               +19.4 / +4.6
Repair stage                                          nothing to repair          nothing to repair
Detailed route violations by pass                     12,365 to 0, 6 passes      12,458, 1,749, 1,084, 22, 0
Setup at SS, sign-off (ps)                            +22.8                      +19.4
Hold at FF / TT / SS, sign-off (ps)                   +5.5 / +9.5 / +18.2        +4.57 / +14.2 / +19.4
Insertion / skew at SS (ps, project's clock report)   275.7 / 59.0               277.9 / 71.4
Worst clock-pin slew at TT (ps)                       28.7                       27.7
Standard cells, area (um2)                            40,710, 6,488.4            40,606, 6,472.6
Signal wire length (um)                               363,070                    360,330
IR drop VDD / VSS                                     0.86% / 0.73%              0.95% / 0.94%
Power on the workload run (mW)                        50.01                      49.99
Power in the traffic window (mW)                      56.61                      56.58
Power on the dense stream (mW), IR drop VDD / VSS     68.96, 1.25% / 1.05%       68.91, 1.25% / 1.16%
===================================================== ========================== ==========================

The worst setup endpoint at the sign-off is ``u_gather.step_eob_pt_cost[0]`` to ``gather_eob_cost[14]`` (+19.4 ps), and the worst hold endpoint at FF is ``u_ingress.outstanding[3]`` to ``u_status_crossing.held_status[0]`` (+4.57 ps). ``make setup-room`` counts 16,312 of 16,386 setup endpoints at SS with 60 ps or more (run 34: 16,254 of 16,382), the least room being in the gather (+19.4 ps), the builder (+26.2 ps) and the lanes (+38.0 ps).

Sign-off
--------

``make signoff`` gave **SIGNOFF PASS** (30 passed, ``lock`` and ``record`` among them; antenna, rebuilt, levels and faults not applicable):

.. code-block:: text

   slack | setup/func/SS | 0.019425 ns (at least 0), u_scan_path.u_gather.step_eob_pt_cost[0]$_DFF_P_/QN to u_scan_path.u_gather.gather_eob_cost[14]$_DFF_P_/D
   slack | hold/func/FF | 0.00457 ns (at least 0), u_ingress.outstanding[3]$_SDFF_PP0_/QN to u_status_crossing.held_status[0]$_DFF_P_/D
   clocks | slew/func/TT | 27.658 ps (at most 60), u_scan_path.u_tables.base_costs[330]$_DFF_P_/CLK; 0 of 7365 pins over
   power | total | 49.99 mW on the run test=workload, mode func, corner SS
   ir | drop/VDD | 0.94889 % (at most 3), 5.98 mV at clkbuf_leaf_84_clk (73.17, 28.35)
   mutants | all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   frozen | ports, pins, pin_order, outline | 0 changes

The bench list now holds the extra case ``snapshot_full_burst`` beside ``snapshot_count``, and both pass on the RTL and on both netlists (``bench`` and ``gatesim``). Coverage is 99.7% of lines and branches, and the control mutants 19 of 20 (the row packer's slot-13 enable survives, which ``make check-master-rows`` catches).

``signoff run --release`` on the same build, from the checkout, gave **SIGNOFF PASS** (30 passed, ``lock`` compared, ``record`` within 2%; four not applicable).

The project's checks and the hand-off check
-------------------------------------------

``make signoff`` ran ``flow-check``, the project's checks, their fault runs, ``handoff-check`` and its faults after the sign-off. Each check passed and each fault run failed for its stated reason:

- ``flow-check``: 7,363 scan flops, 2 write-guard flops cleared by ``rst_n`` and kept out of scan, 16 chains.
- ``check-clock``: insertion 277.9 ps and skew 71.4 ps at SS, memory pins 206.5 to 255.1 ps. ``check-clock-slew``: 27.66 ps at TT. ``check-slvt``: 9.72%. ``check-clock-ndr``: every clock net keeps its rule.
- ``check-snapshot-burst``: both cases pass, with the first beats of snapshots 2 to 4 and 6 to 8 of ``snapshot_burst`` and 2 to 4 of ``snapshot_full_burst`` in FINISH. Its fault runs on release 3.1's RTL fail ("snapshot 4: beats 24 and 25 accepted 1 cycles apart", "snapshot 3: beats 122 and 123 accepted 1 cycles apart").
- ``check-powerup-mark``: the directed start and 400 random power-ups pass. Its fault run on release 3.1's RTL fails on the directed start ("hdr_ready high after edge 14") and on 3 of the 400 seeds.
- ``check-equiv-release``: ``bewick_cre`` (127,800 cells), ``cre_apb`` and ``cre_builder`` proven equivalent to release 3.1's, with the fixes and the ID undone. Its fault run proves ``cre_builder`` with the ``opening`` term kept, which fails.
- ``check-spares``: 30 islands, 420 spare cells, 58.17 um2, farthest cell 46.95 um from an island. ``check-id``: 0x0C2E0302. ``check-reset-sweep``: all 301 periods pass, and its fault run fails at 0.700 ns. ``check-scan``, ``check-reset-x``, ``check-reset-x-scan`` and ``check-master-rows`` pass.
- ``handoff-check``: every interface keeps its share, the header input with the least room (385.5 ps outside against 320 ps) and the rate input 418.5 ps against 355 ps.

Not run on this layout: ``make eco-cost``, ``make route-reload``, the rehearsal and the splice (their scripts move release 3.1's minor number), and ``.ci/run``.

.. image:: 36_release_3_2.png
   :alt: Routed layout of run 36, cells coloured by unit, with the memory clock gates, the 30 spare islands and the ID cells ringed
