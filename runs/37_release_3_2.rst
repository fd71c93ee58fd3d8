Run 37: release 3.2 with the write guard on scan
=================================================

Run 36's layout kept the two flops of the master write guard out of the scan chains, because they are cleared by ``rst_n`` and ASAP7 has no scan flop with an asynchronous clear. That missed full scan (design review R5.2). The floorplan and scan check had been changed to count the two flops apart. It now requires every flop to be a scan flop on a chain again. Run on run 36's stitched database, it fails::

   check: scan
     FAIL u_write_guard.stage_1$_DFF_PN0_ is a DFFASRHQNx1_ASAP7_75t_L, not a scan flop
     FAIL u_write_guard.write_allow$_DFF_PN0_ is a DFFASRHQNx1_ASAP7_75t_L, not a scan flop
     FAIL 7363 scan flops (0 behind a scan multiplexer), 2 without scan, 0 with SE off scan_en
   check: FAIL (3 items)

Fix
---

Scan replacement (commit 3b6ca5d) puts an ``AO22x1`` ahead of D of each guard flop. It takes the scan input on A2 while ``scan_en`` (A1) is high, and the functional input on B2 while the complement of ``scan_en`` from one ``INVx1`` (B1) is high. The clear stays on ``rst_n``, which the tester holds high while shifting. Stitching takes the multiplexer's A2 as the flop's scan input and keeps the first stage directly ahead of the second, so the first stage of the synchronizer feeds only the second. The guard landed on chain 13 at positions 375 and 376, behind the first stage of the core reset synchronizer. No logic of the RTL changed, and the constraints and the builder's comments changed in their text only. Because the RTL's text changed, every stage ran again from synthesis in the checkout's ``build/`` (``make eco``, then ``make signoff``). Four threads for the stages and 12 for the detailed router.

The new check on the stitched database::

   check: scan
     ok   7365 scan flops (2 behind a scan multiplexer), 0 without scan, 0 with SE off scan_en
     ok   chain 13: 484 flops on clk
     ok   16 chains hold 7365 of 7365 scan flops
   check: PASS

``flow-check-fault`` now also takes the first guard stage off its multiplexer in a copy of the database, and the check fails on it as required (``is a DFFASRHQNx1_ASAP7_75t_L, not a scan flop``, and chain 13 stops after the reset synchronizer's first stage). The scan shift simulation passes through every chain of the routed netlist (7,365 flops on 16 chains, 548 shift cycles), with both guard flops read back. The sign-off's ``crossings`` passes, with four crossings from ``rst_n``.

Results
-------

===================================================== ============================= ==================================
Figure                                                Run 36                        Run 37
===================================================== ============================= ==================================
Scan flops on chains                                  7,363 of 7,365                7,365 of 7,365
Setup after the tree, before / after repair (ps)      -31.43 / +4.13                -18.39 / +15.17
Setup at global route, after repair (ps, estimate)    +12.03                        +12.92
Detailed route violations by pass                     12,458, 1,749, 1,084, 22, 0   12,891, 1,626, 1,093, 17, 2, 2, 0
Setup / hold before the repair stage (ps)             +19.4 / +4.6                  +22.5 / +5.6
Setup at SS, sign-off (ps)                            +19.4                         +22.0
Hold at FF / TT / SS, sign-off (ps)                   +4.57 / +14.2 / +19.4         +5.65 / +12.2 / +16.5
Insertion / skew at SS (ps, project's clock report)   277.9 / 71.4                  282.9 / 70.7
Memory clock pins at SS (ps)                          206.5 to 255.1                212.2 to 260.8
Worst clock-pin slew at TT (ps)                       27.7                          30.9
Standard cells, area (um2)                            40,606, 6,472.6               40,483, 6,459.5
Signal wire length (um)                               360,330                       361,544
IR drop VDD / VSS                                     0.95% / 0.94%                 0.89% / 0.85%
Power on the workload run (mW)                        49.99                         50.05
SLVT share                                            9.72%                         9.65%
Setup endpoints with 60 ps or more                    16,312 of 16,386              16,262 of 16,386
===================================================== ============================= ==================================

The worst setup endpoint at the sign-off is ``rate_ready`` to the enable of the output queue's port clock gate (+22.0 ps), and the worst hold endpoint at FF is ``u_reduce.gen_delay[0].control[0]`` to ``gen_delay[1].control[0]`` (+5.65 ps). The repair stage had nothing to repair. The repaired DEF has the sha256 d3b6ef164b917199d4aa4b866529fb2041adea62a53b4aafb349c12878086cb8.

Sign-off
--------

``make signoff`` gave **SIGNOFF PASS** (30 passed, ``lock`` and ``record`` among them; antenna, rebuilt, levels and faults not applicable)::

   slack | setup/func/SS | 0.021972 ns (at least 0), rate_ready to u_scan_path.u_output_queue.u_port_gate.u_icg/ENA
   slack | hold/func/FF | 0.005647 ns (at least 0), u_scan_path.u_reduce.gen_delay[0].control[0]$_DFF_P_/QN to u_scan_path.u_reduce.gen_delay[1].control[0]$_DFF_P_/D
   clocks | slew/func/TT | 30.948 ps (at most 60), u_scan_path.u_scanner.read_eob_extra_cost[10]$_SDFF_PN0_/CLK; 0 of 7365 pins over
   power | total | 50.05 mW on the run test=workload, mode func, corner SS
   ir | drop/VDD | 0.88508 % (at most 3), 5.58 mV at clkbuf_3_3_0_clk_regs (74.034, 90.99)
   mutants | all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   frozen | ports, pins, pin_order, outline | 0 changes

The excepted endpoints stay at 320, as recorded. Then ``flow-check``, the project's checks with their fault runs, ``handoff-check`` and its faults ran. Each check passed, and each of the 19 fault runs failed for its stated reason. Among them: ``check-clock`` 282.9 ps and 70.7 ps, ``check-clock-slew`` 30.95 ps, ``check-slvt`` 9.65%, ``check-spares`` 30 islands and 420 cells, ``check-id`` 0x0C2E0302, ``check-powerup-mark`` 400 of 400 and the directed start, ``check-snapshot-burst`` both cases, ``check-equiv-release`` (``bewick_cre`` 127,800 cells proven), ``check-reset-sweep`` all 301 periods, ``check-scan``, ``check-reset-x``, ``check-reset-x-scan`` and ``check-master-rows``.

``make dense-power`` gave 68.97 mW with IR drop of 1.25% on VDD and 1.13% on VSS, and ``make window-power`` 56.64 mW in the workload's traffic window (run 36: 68.91 mW, 1.25% / 1.16%, and 56.58 mW). ``make traffic-window`` was not rerun, because the RTL's logic did not change and the window's times stand.

Not run on this layout: ``make eco-cost`` and ``route-reload``, the rehearsal and the splice, and ``signoff run --release`` (run 38 has it).

.. image:: 37_release_3_2.png
   :alt: Routed layout of run 37, cells coloured by unit, with the memory clock gates, the 30 spare islands and the ID cells ringed
