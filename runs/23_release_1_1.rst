23 Release 1.1 with the shift models and the checks left to the sign-off
========================================================================

This run repeats release 1.1's sign-off after the changes of run 22 and of this release's hand-off: scan shift timing models, the testbench's expected ID read from the model's case files, the corner check indexed, the ECO's route stopping on any marker that the router leaves, and ``make checks`` without the corner and DRC checks that the sign-off already makes. ``make signoff`` ran in a fresh clone of commit 5e50c1b. Its ``build/`` held only release 1.0's build, copied from run 20's clone, of which ``make release-1.0`` rebuilt nothing and checked the repaired DEF's sha256 (bebcab0f...8fff8704). Everything after it was built anew. The run ended with exit 0 after 52 min 30 s (05:38 to 06:31), while ``make eco-cost`` ran in another clone on three other cores.

The sign-off's verdict was **SIGNOFF PASS** (30 checks passed, and ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable), and ``signoff run --release`` on the same build passed with nothing open (its own ``--out``, 06:35 to 06:53). The repaired DEF has run 19's sha256 (964a3007...a122e668), so the layout is release 1.1's, and the picture is run 20's.

.. image:: 20_release_1_1.png

Stages and figures
------------------

================================ ============================================================
Item                             Run 23
================================ ============================================================
Synthesis                        1 min 13 s
ID register's ECO                5 min 35 s on 12 threads, three route rounds as in run 19
Repair stage                     48 s, nothing to repair (setup +28.3 ps, hold +7.9 ps)
``frozen``                       cells_added 17, removed 0, resized 0, moved 0, nets_rerouted 161
Setup at SS, both modes          +28.3 ps (func), +740.6 ps (shift)
Hold at FF, SS, TT               +7.9, +20.6, +15.1 ps
Clock latency and skew           245.9 ps and 55.8 ps (sign-off's figures)
Cell area, wire length           6,186.4 um2, 344,782 um
Power (estimate), IR drop        88.19 mW, 1.71%
Bench and gatesim                231, 7 and 8 cycles; lines 99.7%, mutants 30 of 30 and 19 of 20
================================ ============================================================

Every figure equals run 20's in ``runs/signoff.csv``. The bench now reads the expected ID from ``tests/cases/release.id``, and the bench, coverage and mutant figures did not move.

Project checks and the hand-off
-------------------------------

The project's checks passed (reset X on both netlists, scan shift through the 16 chains, clock insertion and skew, clock-pin slew at TT, SLVT share, the master rows in all twelve runs), and each of the seven fault runs failed for its stated reason, the new one among them::

    checks: bench_id failed as expected (BENCH FAIL: ID resets to)

``make handoff-check`` now reads six sessions, the two shift models among them::

    handoff: SS shift: 49 checks, 0 failed
    handoff: FF shift: 33 checks, 0 failed
    handoff: ok    budget: *        input   21 ports on pclk, setup 331.4 ps at apb_paddr[8], outside 10000.0 - 30.0 - 331.4 - 110.4 = 9528.1 ps, share 4000.0 ps
    handoff: ok    budget: *        output  67 ports on clk, clock to output 501.5 ps at lvl_tready, outside 10000.0 - 30.0 - (501.5 - 183.7) = 9652.3 ps, share 4000.0 ps
    handoff-check: pass in all six sessions

Each of its five fault runs failed as it should, the two new ones on a shift model without the arcs of ``apb_pslverr`` and on shift timing with the kit's own clock gate Liberty (6,340 of 6,935 register clock pins without a rising edge).

The routed repair
-----------------

``make eco-cost`` ran at the same commit in a clone whose ECO database is this layout, with the default 10 ps margin on 4 threads. The repair inserted 25 hold buffers and one slew buffer for 26 endpoints and dropped 558 nets. The first route round took 21 passes and left 10 markers against held nets (8 end-of-line keep-out, 2 spacing), and the stage stopped on them after 37 min 22 s, as it now does. The repair does not close, for the causes in run 22. ``signoff run --only routing,frozen,timing`` was therefore not run on the copy.

Not run or not checked
----------------------

- ``signoff run --record``: the figures equal run 20's, which ``runs/signoff.csv`` holds.
- A build with ``build/`` empty: release 1.0 was copied in, and its rebuild is run 20's (1 h 17 min).
