13 Clean checkout to SIGNOFF PASS, with hold repaired by threshold-voltage swaps
=================================================================================

``make signoff`` was started in a fresh clone of commit 0560516, with ``build/`` a link to an empty folder. During the run's detailed route, before the repair stage began, the clone was fast-forwarded twice: to b0b1dd6, which changed only ``flow/eco.tcl``, and to 12dcee7, which changed only ``signoff/pending``. No stage before the repair stage reads either file, so every result is the one a clean checkout of 12dcee7 gives. The target ran to its end in one go (exit 0, 3 h 29 min): the flow, the repair stage, the GDS, the views, the whole ``signoff run`` in both modes, and the project's checks with their bad inputs.

.. image:: 12_clean_checkout.png

The routed database is the one of run 12: the flow is unchanged up to it, the router ran at the same thread count, and ``6_final.def`` is byte for byte the one of run 12, as is the layout picture above (the repair stage changes no shape that the picture draws).

Flow
----

========================================= ================ ================
Figure                                    Run 12           This run
========================================= ================ ================
Router violations by pass                 12,821 ... 0     the same, 11 passes
Detailed route, 12 threads                2 h 57 min       2 h 41 min
Setup / hold, flow extraction (ps)        +29.7 / -3.3     the same before repair
Repair stage                              stopped          95 s, no new wire
Setup / hold after repair, flow (ps)      n/a              +29.7 / +2.5
Standard cells                            38,133           38,133
========================================= ================ ================

The repair stage
----------------

The stage now tries threshold-voltage swaps before any buffer. An LVT cell and its SLVT twin share their layout but for the implant, so the swap changes no wire and no pin, only the cell's GDS. For each endpoint under the 2.5 ps hold margin it tries, the cell nearest the endpoint first, SLVT on cells that only the capture clock passes and LVT on cells that only the launch side passes. A swap stays only if it lowers the sum of the shortfalls below the margin, leaves setup slack at 10 ps or more and adds no slew or capacitance violation. Buffer repair with routing is left as the fallback, and did not run::

    eco: before repair: setup 29.7 ps, hold -3.3 ps, 0 slew or capacitance violations
    eco: clkbuf_macro_14292 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, hold shortfall 18.9 -> 9.8 ps
    eco: delaybuf_18_clk from BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_L, hold shortfall 9.8 -> 5.2 ps
    eco: delaybuf_19_clk from BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_L, hold shortfall 5.2 -> 4.6 ps
    eco: clkbuf_macro_64297 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, hold shortfall 4.6 -> 1.7 ps
    eco: clkbuf_1_0_0_clk from BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_L, hold shortfall 1.7 -> 0.8 ps
    eco: clkbuf_1_1_0_clk_regs from BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_L, hold shortfall 0.8 -> 0.0 ps
    eco: after the threshold-voltage swaps: setup 29.7 ps, hold 2.5 ps, 0 slew or capacitance violations
    eco: repaired without routing

All six are clock buffers. Two clock macro leaves (the narrow master RAM's and one more) go to SLVT, and four buffers near the root of the register tree or of one macro branch go to LVT, so the registers are clocked a little later against the macros. The delay buffers ``delaybuf_18_clk`` and ``delaybuf_19_clk`` are those that the tree builder put ahead of the register tree to balance it against the macro tree.

The same stage, and ``signoff run --only slack,drc,lvs`` and then a whole ``signoff run`` on its output, had first been run on a copy of run 12's routed database (three threads, ``-D flow=`` that copy). They gave the figures below to the last digit; that whole run was also SIGNOFF PASS.

Sign-off
--------

The ``signoff run`` inside ``make signoff`` (``build/signoff/full``, eight jobs) ended::

    figures: bench_cycles_32x32=231 bench_cycles_4x4=7 bench_latency=8 synth_cells=35185 die_area_um2=21233
      core_area_um2=20596 cell_area_um2=6100.9 wire_length_um=3.2427e+05 power_mw=88.065 period_ns=0.889
      setup_slack_ns=0.029677 hold_slack_ns=0.002481 timed_endpoints=31132 exceptions=18
      excepted_endpoints=308 max_delays_ns=5.889
    SIGNOFF PASS bewick_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Among the 29: slack (36 of 36), gatesim (24 of 24, on the synthesized and the routed netlist), DRC (no marker beyond the 16 rule classes that stock blocks break; the deck ran on 44 of the die's 216 windows, as the command chooses), LVS, equiv, rtl, mutants, power (88.06 mW, of it 77.9 mW in the macros), ir and record (18 of 18 figures within 2% of ``runs/signoff.csv``). The notes of the run say what it left out or estimated: the macros' timing views are typical only, so paths that touch them are estimates; the macros' power is what Liberty and the stated figure give, so power and IR drop are estimates; LVS traced metal and vias to the cells' pins, since the kit has no LVS deck.

Worst paths at each corner, from the sign-off's reports:

====== ====== ============ ========================================================================
Mode   Corner Slack (ps)   Path
====== ====== ============ ========================================================================
func   SS     setup +29.7  ``gen_lane[1].u_lane.terms_single[1]`` to ``gen_lane[1].u_lane.lane_cost[15]/D``
func   TT     setup +188.9 ``cdf_tvalid`` to ``u_ingress.hdr_ready_q/D``
func   FF     setup +241.9 ``cdf_tvalid`` to ``u_ingress.hdr_ready_q/D``
func   SS     hold +20.6   ``u_builder.r3_two`` to ``u_builder.position[1]``
func   TT     hold +11.9   same
func   FF     hold +2.5    ``u_scan_path.u_tables.master_address[4]`` to ``u_master.u_ram_narrow/addr_in[4]``
shift  SS     setup +746.0 ``u_status_crossing.request`` to ``u_sync_request.stage_1/D``
shift  TT     setup +790.3 same
shift  FF     setup +814.4 same
shift  SS     hold +20.6   as in func
shift  TT     hold +11.9   as in func
shift  FF     hold +2.5    as in func
====== ====== ============ ========================================================================

Static IR drop, fed only at the ends of the M8 and M9 straps: 1.70% (10.7 mV) on VDD at ``gen_bank[2].u_bank.u_regfile`` and 1.44% (9.1 mV) on VSS at ``gen_bank[3].u_bank.u_regfile``, as in run 12.

The project's checks
--------------------

``make -k flow-check checks checks-fault``, run by the same target on the repaired database, passed every check and saw each fail on its bad input::

    ok   utilization 46.00% (target 46 +-1), cell density outside macros 33.07%
    scan_shift: 6925 flops on 16 chains, 519 shift cycles, 0 chains failing
    clock_report: clk insertion 279.6 ps (limit 350), skew 70.6 ps (limit 80)
    clock_report: clk earliest u_master.u_ram_wide/clk (209.0 ps)
    slvt_share: SLVT share 10.37% (limit 28.0%)

The swaps lowered the skew from 72.2 to 70.6 ps: the earliest clock pin is now the wide master RAM's (209.0 ps, against bank 6's 207.6 ps in run 12), and the latest is a flop at 279.6 ps (279.8 ps in run 12).

``signoff run --record`` was then run once more on the same results (``build/signoff/record``, twelve jobs, 15 minutes). It gave the same figures and SIGNOFF PASS with 28 checks passed (``record`` writes rather than compares in that mode, so it is not applicable there), and wrote ``runs/signoff.csv``: hold slack -0.004625 to +0.002481 ns and setup slack +0.01463 to +0.029677 ns against run 10, the last recorded run, with area, power and wire length within 0.3%.

Later draws of the DRC sample on these results (``--seed 2`` and ``--seed 3``) found the clock pin's width against M5.W.3, which the default draw had not reached; run 14 records them and the repair.
