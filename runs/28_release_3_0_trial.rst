Run 28: release 3.0, first trial at 833 ps
==========================================

The first build of release 3.0, from synthesis to global routing at commit 097bd5a: release 2.0's RTL with the ID 0x0C2E0300, and every setting that follows the period moved to 833 ps (``ABC_CLOCK_PERIOD_IN_PS``, the SDC clock, the crossing and reset bounds, the scan ports' functional budget of 333 ps, the design description's clock and the reset X testbench). The flow, the floorplan, the grid and the 18 memory clock gates are release 2.0's. Four threads (``FLOW_THREADS=4``), build folder ``build/t1``. The detailed route of this build was started and stopped after about 20 minutes, because the RTL changed (run 29).

Release 2.0's layout at 833 ps
------------------------------

Before any change, run 27's repaired database was timed at 833 ps with its SS SPEF (``make endpoint-classes CLASS_STAGE=6_eco`` on run 27's build). Twenty endpoints fail, in eight classes by start unit, end unit and path class (count, worst slack in ps):

============================== ============================== ====== =======
Start unit                     End unit                       Count  Worst
============================== ============================== ====== =======
u_write_side                   u_scan_path.u_scanner          4      -16.8
u_scan_path.gen_lane[N]        u_scan_path.gen_lane[N]        2      -11.8
u_scan_path.gen_lane[N]        u_scan_path.u_reduce           3      -11.0
u_ingress.u_decode             u_ingress.gen_queue[N]         4      -10.8
u_builder                      u_status_crossing              1      -7.2
u_write_side                   u_scan_path.u_output_queue     3      -5.8
u_ingress.u_port_size_table    u_ingress                      1      -0.9
port                           u_scan_path.u_output_queue     2      -0.3
============================== ============================== ====== =======

All but the last class are register to register. The worst path runs from ``u_write_side.head_pointer`` to ``u_scan_path.u_scanner.pending[11]``, the issue recurrence. Release 2.0 closed at 889 ps with +39.2 ps, so 56 ps less period leaves it about 17 ps short, spread over five units.

Synthesis and placement
-----------------------

=============================================== ================== ==================
Figure                                          Run 27 (889 ps)    Run 28 (833 ps)
=============================================== ================== ==================
Synthesized area (um2)                          8,897.2            8,905.6
Starting utilization (floorplan check 46 +/- 1) 46.00%             46.04%
Setup at SS after placement, ideal clocks (ps)  +38.1 (run 26)     +8.67
Setup after the tree, before / after repair     +5.55 / +23.83     -35.4 / +4.91
Setup after global routing, before / after      -11.33 / +8.36     -15.86 / +2.18
repair (ps, estimate)
Hold at FF after global routing (ps, estimate)  +10.03             +9.91
SLVT share after global routing                 9.9%               10.5%
Standard cells after global routing             39,004             39,251
=============================================== ================== ==================

Failing-endpoint classes
------------------------

No endpoint fails at placement. Under +30 ps there are 24 endpoints in four classes, so the near-critical classes are those of release 2.0 at 833 ps:

=============================== ============================== ====== =======
Start unit                      End unit                       Count  Worst
=============================== ============================== ====== =======
u_scan_path.gen_lane[N]         u_scan_path.u_reduce           4      +8.7
u_scan_path.gen_lane[N]         u_scan_path.gen_lane[N]        3      +17.3
u_ingress.u_decode              u_ingress.gen_queue[N]         16     +19.1
u_status_crossing               u_status_crossing              1      +26.5
=============================== ============================== ====== =======

After global routing and its repair, 25 endpoints lie under +10 ps, in nine classes; the worst is again lane to reduce (+2.2 ps, ``gen_lane[1].u_lane.lane_cost[0]`` to ``u_reduce.reduce_sum[18]``), then the status counters (+4.7), the lanes (+5.0), write side to scanner (+6.5, the issue recurrence through ``u_walk_gate``'s enable), accumulate to output queue (+7.6), and the builder and ingress classes (+8.9).

Tree before routing
-------------------

Insertion 292.2 ps and skew 72.8 ps at SS (``make check-clock``), worst clock-pin slew 28.35 ps at TT at a bank's ``rclk`` (``make check-clock-slew``), and hold at FF by class from ``scripts/hold_correlation.tcl`` on the global-route estimate: scan +9.9, flop to flop +10.1, ports +14.5 and macro inputs +21.1 ps.

Outcome
-------

The layout met setup by 2.2 ps on the global-route estimate, and the detailed route was started. It was stopped when the locked testbench failed at 833 ps on the RTL (``reset_core``, design review R3.6), since the fix changes the netlist.

.. image:: 28_release_3_0_trial.png
   :alt: Placed layout of run 28, cells coloured by unit
