10 Detailed route and the first whole sign-off on the routed database
=====================================================================

Run 09's globally routed database (commit 993d4e2) was detailed-routed with the stage as committed (``make route``, eight threads on cores 4 to 11, at most 20 passes). The router converged to no violation in the twelfth pass, after 2 hours 54 minutes. Most of the time went into the first three passes:

===== ================== ============
Pass  Violations after   Time (min)
===== ================== ============
0     13,118             38.7
1     2,059              68.2
2     1,657              42.6
3     40                 20.0
4-10  2                  about 1 each
11    0
===== ================== ============

The last two markers were M5 spacing, which the router cleared in its "stubborn tiles" pass. The routed design has 325,024 um of signal wire and 485,989 vias, with M7 carrying 4,466 um.

.. image:: 10_routed.png

The picture shows cells without fill, macros, M5 to M7 wires and the M9 straps. The finish stage (fill, supply connection, extraction) gave setup +14.6 ps at SS and hold -7.85 ps at FF on the flow's own extraction.

A whole ``signoff run`` was made on this database before the routed repair (``-D final=6_final``, six jobs on seven cores). It ended in SIGNOFF FAIL with 26 checks passed and ``slack``, ``ir`` and ``record`` failed. Routing (no marker, no open, no short), DRC (on 44 of 216 windows, no marker beyond the 31,769 stock markers that it does not judge), LVS (metal traced to the pins, as ASAP7 has no LVS deck), gatesim on the routed netlist (24 of 24), rtl, equiv, crossings, clocks, sdc, constrained, exceptions, electrical, corners, parasitics, power and goals passed.

Worst paths from the sign-off's own extraction::

    func/SS setup  +14.6 ps  u_scan_path.gen_lane[2].u_lane.context_base_select[10] -> ...terms_base[7]/D
                             (QN drives three placement buffers and 44 loads, then five gates)
    func/FF setup  +240.7 ps cdf_tvalid -> u_builder.beat_data[24]/D
    func/SS hold   -3.4 ps   scan_in[9] -> u_scan_path.u_tables.base_costs[705]/SI
    func/FF hold   -4.6 ps   scan_in[1] -> u_scan_path.u_output_queue.complete_pointer[2]/SI

The hold misses are 1 to 3 of 15,470 endpoints at each corner, all from a ``scan_in`` port through its input buffer straight into the first flop of a chain, which is clocked about 50 ps after the mean arrival that the port budgets count from. Shift mode shows the same paths. The routed repair stage (``make eco``) adds hold buffers on them.

Power on the workload run at SS is 88.1 mW, of which 77.9 mW is the macros'. Each bank reads 6.19 mW: the sign-off adds the stated 2 mW to what the macro's Liberty gives, so power and IR drop are estimates. Static IR drop failed:

========= ============ ====================================================
Net       Drop         Worst point
========= ============ ====================================================
VDD       12.1% (76.2 mV)  ``gen_bank[1].u_bank.u_regfile`` (31.6, 104.7)
VSS       6.7% (42.3 mV)   same
========= ============ ====================================================

The eight worst points are the eight banks (10.6% to 12.1%), and the cells beside the north-west banks follow at 10.6%. The right half of the die, with the two master RAMs, still drops up to 6.2% (39 mV), so the whole grid is short, not only its part over the banks. Each bank draws about 10 mA through its M4 supply pins, the M5 straps of the macro grid and the core's M6 straps, and the feed points are only at the ends of the M9 straps on the north and south edges. A denser upper grid (M7 to M9) and more vias over the banks are the next things to try, from the drop map in ``ir/VDD.voltage.csv`` of the sign-off run. Either needs a new power grid, so placement and routing run again.

The run was repeated with ``--record`` once the open items were listed in ``signoff/pending`` (run by hand, not through ``make``: ``signoff run signoff/bewick_cre.toml -D final=6_final --record --out build/signoff/full -j 6``). It ended in SIGNOFF OPEN, with ``ir`` and ``slack`` open, the same figures, and wrote ``runs/signoff.csv``. Its worst path at each corner, from the sign-off's reports:

====== ====== ============ ========================================================================
Mode   Corner Slack        Path
====== ====== ============ ========================================================================
func   SS     setup +14.6  ``gen_lane[2].u_lane.context_base_select[10]`` to ``terms_base[7]/D``
func   TT     setup +191.3 ``cdf_tvalid`` to ``u_builder.beat_data[24]/D``
func   FF     setup +240.7 same
func   SS     hold -3.4    ``scan_in[9]`` to ``u_tables.base_costs[705]/SI``
func   TT     hold -1.2    same
func   FF     hold -4.6    ``scan_in[1]`` to ``u_output_queue.complete_pointer[2]/SI``
shift  SS     setup +745.8 ``u_status_crossing.request`` to ``u_sync_request.stage_1/D`` (5 ns ``pclk`` path)
shift  all    hold         as in func mode
====== ====== ============ ========================================================================

The routed repair (``make eco``) was started on this database and added 23 hold buffers on the failing paths, with 345 nets routed again, but it was stopped while its detailed route still reported 2,325 markers nine tenths of the way through its first pass, after 50 minutes. The project's clock report on this database (``make check-clock`` with the flow's SPEF) reads 277.4 ps of insertion and 81.1 ps of skew, against 350 and 80: the earliest pin is bank 6's read clock at 196.3 ps, and the flops alone span 61.7 ps. As a trial outside the flow, the leaf drivers of banks 6 and 0 and of the wide master RAM were swapped from BUFx12 SLVT to LVT in a copy of the database (same footprint, so the wires stay), and the same report read 73.5 ps with bank 6 at 203.9 ps. With the flow's extraction at FF, the copy's hold into those macros fell from 11.5 to 8.8 ps (bank 6), 13.7 to 10.4 ps (bank 0) and 4.1 to 1.0 ps (wide RAM). Keeping the RAM's driver would leave the earliest pin at the RAM's 199.1 ps and, by the same latencies, 78.3 ps of skew. The swap is not a stage of the flow yet.

The hand-off views were then written from the same database (``make views VIEW_STAGE=6_final``, one corner a session): the ``hdr_ready`` clock-to-output arc reads 313 ps at SS and 184 ps at FF. Not run in this record: the sign-off on the repaired database, views of it and ``make signoff`` from a clean checkout.
