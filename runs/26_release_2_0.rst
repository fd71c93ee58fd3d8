26 Release 2.0, memory clocks gated
===================================

The first build of release 2.0, from synthesis at the fixed floorplan, at commit 11bd8f6 for the RTL and the stages up to routing and at commit 76c0d8e for the later stages (their sources did not change in between). Each of the 18 memory clock pins now has its own clock gate, enabled by the pin's own enable, and the block draws 47.46 mW at SS on the workload run, against 88.19 mW for release 1.1 (run 20). The repair stage found nothing to repair. The figure checks of the sign-off passed on this build and wrote ``runs/signoff.csv`` (``signoff run --record``, commit 4934afb). ``signoff run --release`` then passed on the same build at commit a67a553, with every check (below). Run 27 is the release run from an empty build.

.. image:: 26_release_2_0.png

The picture is made by ``make route-image`` from the repaired database and rings the 18 memory clock gates. Each stands beside its macro's clock pins: at the east or west edge of each bank pair and at the west edge of each master macro.

What changed since release 1.1
------------------------------

Memory clock gates.
   ``cre_bank`` gates ``rclk`` by ``read_enable`` and ``wclk`` by ``write_enable``, and ``cre_master_ram`` gates each master macro's ``clk`` by ``ce``. Each gate is a ``cre_clock_gate`` with ``scan_en`` as its test enable. ID reads 0x0C2E0200.

Clock tree stage.
   The stage finds the gates by their macro sinks and stops unless it finds 18 (``make cts-gate-fault`` shows it stopping at 17). It swaps them to ``ICGx6p67DC_ASAP7_75t_L``, places each at its macro's clock pin, builds the register tree without them and then feeds each from the net that clocks the nearest register gate, where release 1.1 had its ``BUFx12`` leaf driver. The stage log reads::

       cts: 18 memory clock gates found
       cts: 18 memory clock gates taken off clk and placed at their pins
       cts: 252 clock gate clones
       cts: gen_bank\[4\].u_bank.u_read_gate.u_icg for gen_bank\[4\].u_bank.u_regfile/rclk on clknet_leaf_83_clk beside gate u_scan_path.u_gather.u_current_gate.u_icg_leaf_1

The flow builds from synthesis.
   Release 1.1 was release 1.0's layout with an ECO. Release 2.0 is synthesized, placed, clocked and routed anew at the same floorplan, pins and grid. ``frozen`` compares its ports, pins, pin order and outline with release 1.0's floorplan database.

Tree before routing
-------------------

The tree was judged on the global-route database before the detailed route started, with the project's clock report and clock-pin slew check and the hold correlation script (estimated wires):

====================================== ======================== ========================
Figure                                 Global route (estimate)  Repaired, extracted
====================================== ======================== ========================
``clk`` insertion, skew at SS          291.8 ps, 69.5 ps        276.4 ps, 70.2 ps
Memory clock pins at SS                222.3 to 259.0 ps        206.2 to 237.4 ps
Flop clock pins at SS                  235.2 to 291.8 ps        215.0 to 276.4 ps
Worst clock-pin slew at TT             30.4 ps                  26.8 ps (26.4 ps at a memory pin)
Hold at FF, memory inputs              +19.2 ps                 +14.2 ps
Hold at FF, flop to flop               +11.8 ps                 +9.7 ps
Hold at FF, scan                       +10.0 ps                 +7.9 ps
Hold at FF, ports                      +11.4 ps                 +8.9 ps
====================================== ======================== ========================

The memory pins are still the earliest sinks, as in release 1.1 (217.7 ps at SS in run 16), so the flops that feed them are clocked later and the macro inputs keep their hold margin. The memory gates' own enables have +115.4 ps of hold at FF. The extracted hold figures come from ``scripts/hold_correlation.tcl`` with the sign-off's FF parasitics.

Flow
----

================================================ ===================== =====================
Figure                                           Run 16 (release 1.0)  Run 26
================================================ ===================== =====================
Setup at SS after placement, ideal clocks (ps)   +12.2                 +38.1
Setup / hold after the clock tree, estimate (ps) +11.7 / +11.8         +23.8 / +9.2
Setup / hold after global routing, estimate (ps) +6.0 / +10.0          +8.4 / +10.0
Global-route wire length (um), M2 usage          435,296, 50.3%        434,148, 50.6%
Router violations by pass                        12,153 ... 0, 7       12,331 ... 0, 5     
Detailed route, 12 threads                       about 1 h             59 min 53 s
Setup / hold before the repair stage (ps)        +28.3 / +7.9          +39.2 / +7.6
Repair stage                                     nothing to repair     nothing to repair
Standard cells, area (um2)                       38,970, 6,184.7       39,004, 6,196.2
Signal wire length (um)                          344,625               343,774
================================================ ===================== =====================

Because the repair stage had nothing to repair, it routed nothing, and ``make check-clock-ndr`` found all 693 nets that carry the tree's non-default rule after routing unchanged in the repaired database, with the rule (0 routed again by the repair stage). The stage's new rounds, which route again with its rule any held clock net that the repair's route changes, did not run here.

Power
-----

The sign-off's power check on the workload run (8,136 ns at SS, 100% of pins annotated) gave:

=========================== ================ ================
Group                       Run 20 (mW)      Run 26 (mW)
=========================== ================ ================
Total                       88.19            47.46
Memories                    77.9 (run 16)    37.38
Clock tree                  not recorded     4.77
Sequential                  not recorded     2.33
Combinational               not recorded     2.97
Leakage (all cells)         not recorded     2.51
=========================== ================ ================

The memory group holds the stated 22 mW (2 mW a bank, 3 mW a master macro), 1.29 mW of leakage and the clock-pin energy. The instance table (``power/instances.tsv``) gives each memory's internal power, which is its clock-pin energy:

================================ ==================== =================================== ==========================
Memory                           Release 1.1, every   Estimate of the plan, rescaled to   Run 26, instance table
                                 edge (mW)            the 8,136 ns run (mW)               (mW)
================================ ==================== =================================== ==========================
Each bank (``rclk``, ``wclk``)   6.05                 1.69                                1.691 to 1.696
Each master macro (``clk``)      3.03                 0.25                                0.241
All ten memories                 54.5                 14.0                                14.03
================================ ==================== =================================== ==========================

The plan's estimate is 19.7 mW of memory clock power over the 5.78 us in which the workload moves data. The sign-off averages over the whole run of 8,136 ns, reset and the first snapshot included, so the same energy (113.9 nJ) gives 14.0 mW there, which is what the instance table holds. Release 1.1's column is 2 x 1.345 pJ at 1.125 GHz for each pin. All power figures are estimates, because the memories have typical-only views and their stated power.

Checks on this build
--------------------

``signoff run --record`` with ``lock``, ``design``, ``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``, ``sdc``, ``constrained``, ``exceptions`` and ``goals`` passed all twelve::

    figures: bench_cycles_32x32=231 bench_cycles_4x4=7 bench_latency=8 synth_cells=35259 die_area_um2=21253
      core_area_um2=20615 cell_area_um2=6196.2 wire_length_um=3.4377e+05 power_mw=47.456 period_ns=0.889
      setup_slack_ns=0.039214 hold_slack_ns=0.007895 timed_endpoints=31168 exceptions=18 ...
    SIGNOFF PARTIAL bewick_cre (not signed off): 12 passed; not applicable: record; not run: ...

Worst slack by mode and corner (ps): setup +39.2 at SS, +189.4 at TT and +249.8 at FF; hold +22.4 at SS, +13.8 at TT and +7.9 at FF, in both modes. The worst setup path runs from ``u_write_side.head_pointer`` to ``u_scan_path.u_scanner.pending[11]``, and the worst hold endpoint is a scan input.

The other checks ran on the same build in a second partial run (``coverage``, ``mutants``, ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``frozen``, ``macros``, ``grid``, ``ir``, ``drc``, ``lvs``, ``corners``, ``parasitics``, ``clocks``, ``electrical``), and all passed. ``ir`` gave 0.84% on VDD (5.3 mV) and 0.74% on VSS (4.7 mV), against 1.71% and 1.44% in run 16.

``signoff run --release`` on the same build, with ``tb/pending`` emptied (commit a67a553), ran every check on three cores in about 40 minutes and ended::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_32x32=231 bench_cycles_4x4=7 bench_latency=8 synth_cells=35259 die_area_um2=21253
      core_area_um2=20615 cell_area_um2=6196.2 wire_length_um=3.4377e+05 power_mw=47.456 period_ns=0.889
      setup_slack_ns=0.039214 hold_slack_ns=0.007895 timed_endpoints=31168 exceptions=18 excepted_endpoints=308 ...
    SIGNOFF PASS bewick_cre: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks (``make -k flow-check checks checks-fault handoff-check handoff-check-fault``) passed on this build, and each fault run failed for its stated reason. Among them: starting utilization 46.00% (cell density outside the macros 33.08%), 16 chains shifting, clock insertion 276.4 ps and skew 70.2 ps, clock-pin slew 26.84 ps at TT, SLVT share 9.92%, every master-row write as the model gives, and the hand-off views leaving each interface its share. ``make early`` and ``make corner-check-test`` passed on the same build.

The routed repair and the clock nets' rule
------------------------------------------

``make eco-cost`` repaired a copy of this build with a 10 ps hold margin, on 8 route threads beside run 27's sign-off, at commit f1599b5. It added or resized 21 cells, dropped the wires of 461 nets, 7 of them clock nets that kept their rule, and took the rule off the other 686 ruled nets for the route. The router cleared its markers in six passes (1,206 ... 0). After the route, 682 of the 686 held clock nets had other wires than before, so the stage routed them again with their rule on, in one more route (411, 6 and 0 markers), and then found none changed. The stage took 28 min 37 s, up to 21.8 GB::

    eco: non-default rule taken off 686 routed nets for the route, kept on 7 dropped ones
    eco: 682 clock nets changed since they were routed with their rule
    eco: 0 clock nets changed since they were routed with their rule
    eco: 689 clock nets routed with their rule, after 1 more rounds
    corner check: 461 routed nets, 468 facing corner pairs examined, 0 closer than the rule

``make check-clock-ndr`` passed on the copy (687 ruled nets with other wires, all among the 689 that the stage lists), and ``signoff run --only routing,slack`` on it passed (no marker, open or short, setup +17.6 ps at SS, hold +8.1 ps at FF). Setup fell by 21.6 ps against the unrepaired build, because almost every clock net was routed again. So a routed repair on release 2.0 costs about half an hour and a new extraction, and it keeps the tree's rule on every clock net.

What went wrong
---------------

The first start of run 27 was killed by the kernel's out-of-memory killer 13 minutes into its detailed route (21.5 GB), while ``make eco-cost`` routed a copy of this build (20 GB) beside it and two sign-off runs shared the machine. ``make eco-cost`` was stopped and run 27 started again alone. The first ``make eco-cost`` had also been stopped earlier. Its log showed the rule taken off 686 of the 693 ruled nets, so 7 clock nets had lost their wires to the repair. Those are routed with their rule on, but the stage did not list them, and ``make check-clock-ndr`` would have failed on them. The stage now lists them (commit 5bf8236).
