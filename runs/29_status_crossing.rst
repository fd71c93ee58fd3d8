Run 29: the status crossing fix, to global route
================================================

Run 28's sources with the status crossing's fix (design review R3.6): no word is sent while the synchronized core reset shows. The change adds one input to one AND term of ``send`` in ``cre_status_crossing``; it became part of commit 14bd1cd. From synthesis to global routing, four threads, build folder ``build/t2``.

The small change moved ABC's mapping of the whole netlist. The lane-to-reduce class went from +8.7 ps at placement in run 28 to -69.8 ps here, and repair did not recover it:

=============================================== ================== ================== ==================
Figure                                          Run 27 (889 ps)    Run 28             Run 29
=============================================== ================== ================== ==================
Synthesized area (um2)                          8,897.2            8,905.6            8,868.7
Starting utilization                            46.00%             46.04%             45.86%
Setup after placement, ideal clocks (ps)        +38.1 (run 26)     +8.67              -69.85
Setup after the tree, before / after repair     +5.55 / +23.83     -35.4 / +4.91      -105.8 / -64.8
Setup after global routing, before / after      -11.33 / +8.36     -15.86 / +2.18     -86.66 / -78.95
repair (ps, estimate)
Hold at FF after global routing (ps, estimate)  +10.03             +9.91              +10.02
SLVT share after global routing                 9.9%               10.5%              11.1%
Standard cells after global routing             39,004             39,251             39,308
=============================================== ================== ================== ==================

Failing-endpoint classes
------------------------

At placement, six endpoints fail, all in one class: ``u_scan_path.gen_lane[N]`` to ``u_scan_path.u_reduce``, worst -69.8 ps (``gen_lane[1].u_lane.lane_cost[1]`` to ``u_reduce.reduce_sum[17]``, then bits 16, 18, 15, 14 and 13). After global routing and repair, 15 endpoints fail in three classes:

============================== ============================== ====== =======
Start unit                     End unit                       Count  Worst
============================== ============================== ====== =======
u_scan_path.gen_lane[N]        u_scan_path.u_reduce           4      -78.9
u_ingress.u_port_size_table    u_ingress.u_decode             9      -18.6
u_scan_path.u_accumulate       u_scan_path.u_output_queue     2      -6.2
============================== ============================== ====== =======

Worst path
----------

On the global-route estimate, ``gen_lane[0].u_lane.lane_cost[1]`` to ``u_reduce.reduce_sum[17]``: the launch clock arrives at 287.2 ps and the capture clock at 242.0 ps, both behind clock gates, so 45 ps of skew goes against the path. The data path has 26 cells, almost all SLVT: two carry-save levels (``MAJx2``, two ``XNOR2x1``, twice), then 17 cells of carry propagation (``AO21``, ``AO32``, ``OA211``, ``OR5``, ``OA222`` and others) and a final ``XOR2x2``, 780 ps from clock to data. On the synthesized netlist, timed without wires, the same path takes 742 ps; in run 28 it took 655 ps. Synthesized alone, the module's sum takes about 380 ps from its inputs, so the depth comes from ABC's mapping of the whole block for 833 ps, which recovers area on paths that its own model, without wires, skew or derate, places inside the period.

Outcome
-------

The lane-to-reduce class is structural at 833 ps: six 16-bit operands added in one stage through a chain of four carry-save levels leave ABC too much room. Runs 30 and 31 restructure the sum in the same stage.

.. image:: 29_status_crossing.png
   :alt: Placed layout of run 29, cells coloured by unit
