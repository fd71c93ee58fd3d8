Run 30: the segment sum as one addition, to global route
========================================================

Run 29's sources with ``cre_reduce``'s sum written as one addition of its six operands (the candidate costs and five lane costs), which Yosys builds as a carry-save tree with a final adder, instead of the chain of four carry-save levels. Not committed: run 31, started at the same time, restructures the sum by hand and was kept. From synthesis to global routing, four threads, build folder ``build/t4`` with the RTL in ``build/rtl_B``. The bench passed on this RTL at 833 ps (all 12 runs, own Verilator build with the sign-off's options).

Synthesized alone, the module's sum took 351 ps from its inputs, against 382 ps for release 2.0's chain and 374 ps for run 31's tree. In the block:

=============================================== ================== ================== ==================
Figure                                          Run 27 (889 ps)    Run 29             Run 30
=============================================== ================== ================== ==================
Synthesized area (um2)                          8,897.2            8,868.7            8,918.4
Starting utilization                            46.00%             45.86%             46.10%
Lane to reduce on the synthesized netlist (ps)  not timed          742                638
Setup after placement, ideal clocks (ps)        +38.1 (run 26)     -69.85             +10.75
Setup after the tree, before / after repair     +5.55 / +23.83     -105.8 / -64.8     -21.3 / +10.35
Setup after global routing, before / after      -11.33 / +8.36     -86.66 / -78.95    -21.03 / +4.98
repair (ps, estimate)
Hold at FF after global routing (ps, estimate)  +10.03             +10.02             +10.03
SLVT share after global routing                 9.9%               11.1%              10.1%
Standard cells after global routing             39,004             39,308             39,311
=============================================== ================== ================== ==================

After global routing and repair, 23 endpoints lie under +10 ps, in nine classes, and none fails: the lanes (+5.0), the status counters (+5.0), accumulate to output queue (+6.3), port size table to ingress (+6.8), the builder (+6.9, ten endpoints), builder to status crossing (+6.9), decode to the header queues (+7.7), lane to reduce (+7.8) and the gather (+8.1).

Outcome
-------

Closed on the global-route estimate, like run 31, with 0.2 ps less setup, 40 more cells and 0.2 points more SLVT. Run 31's explicit tree was kept, because its placement slack was 15 ps better and its global-route result slightly better on each count.

.. image:: 30_reduce_sum.png
   :alt: Placed layout of run 30, cells coloured by unit
