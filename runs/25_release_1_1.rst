25 Release 1.1 from an empty build at the final code commit
============================================================

This run repeats release 1.1's sign-off from a clean checkout with ``build/`` empty, at commit 4d78ad7, which holds every change of runs 22 to 24 (the later commits change only records and documents). ``make signoff`` ran in a fresh clone of 4d78ad7 whose ``build/`` was linked to an empty folder. It rebuilt release 1.0 from commit d966e8a, applied the ID register's ECO, ran the repair stage, the views, the hand-off and the full sign-off, then the project's checks and the hand-off check with their fault runs. It ended with exit 0 after 3 h 24 min (11:21 to 14:45), while ``.ci/run`` ran for its first 35 minutes on three other cores.

The verdict was **SIGNOFF PASS** (30 checks passed, and ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable). ``signoff run --release`` on the same build (own ``--out``, on three cores, 15:22 to 16:10) passed with nothing open. The repaired DEF has run 19's sha256 (964a3007...a122e668), so the layout is release 1.1's and the picture of the block is run 20's.

Stages and figures
------------------

================================ ============================================================
Item                             Run 25
================================ ============================================================
Release 1.0                      2 h 8 min from synthesis, 6_eco.def sha256 bebcab0f...8fff8704 as recorded
Release 1.0's detailed route     1 h 45 min on 12 threads, up to 21.9 GB (run 20: 1 h 0 min)
ID register's ECO                8 min 20 s on 12 threads
Repair stage                     1 min 15 s, nothing to repair (setup +28.3 ps, hold +7.9 ps)
``frozen``                       cells_added 17, removed 0, resized 0, moved 0, nets_rerouted 161
Setup at SS, hold at FF          +28.3 ps, +7.9 ps
Clock latency, skew, slew        245.9 ps, 55.8 ps, 28.9 ps at TT
IR drop, power (estimate)        1.71%, 88.19 mW
Bench                            231, 7 and 8 cycles
================================ ============================================================

Every figure equals run 20's in ``runs/signoff.csv``. Release 1.0's detailed route took 45 minutes longer than in run 20 on this machine and gave the same DEF.

The project's checks passed (floorplan and scan, reset X, scan shift through the 16 chains, clock insertion and skew, clock-pin slew at TT, SLVT share, master rows, the bench's expected ID), and each fault run failed for its stated reason. ``make handoff-check`` passed in its six sessions (SS func 57 checks, FF func 33, SS shift 49, FF shift 33, and the two netlist sessions), and each of its five fault runs failed as it should.

The routed repair
-----------------

``make eco-cost`` ran afterwards in the same build on release 1.1's ECO database with the default 10 ps margin, while ``signoff run --release`` ran on three other cores. It repeated run 24: 26 endpoints, 25 hold buffers (``hold7344`` to ``hold7368``) and one slew buffer (``wire7343``), 558 nets routed, router passes 3,738, 174, 39, 6, 6 and 0, corner check clean, extracted, and a DEF with run 24's sha256 (5bce2ca3...). The stage took 24 min 44 s (19 min 34 s of it in the detailed route on 12 threads, up to 23.3 GB), against 15 min 25 s in run 24 with nothing beside it.

``signoff run --only routing,frozen,timing`` on the copy (``-D flow=build/flow/eco_cost -D final=6_eco``, own ``--out``) passed its ten checks: ``routing`` 5 of 5, ``frozen`` 6 of 6 (cells_added 43, removed 0, moved 0, nets_rerouted 1,343), setup +29.9 ps at SS, hold +8.6 ps at FF, clock latency 246.5 ps, skew 55.8 ps, clock-pin slew 29.4 ps. The sign-off notes that nets with a non-default rule are held to the LEF's spacing, not to that rule's.

.. image:: 25_routed_repair.png

The picture is the repaired copy, with the 26 repair buffers ringed.

CI
--

``.ci/run`` in a fresh clone of 4d78ad7 with an empty ``HOME`` ended with exit 0.

Not run or not checked
----------------------

- ``signoff run --record``: the figures equal run 20's, which ``runs/signoff.csv`` holds.
- The other sign-off checks on the repaired copy (``lvs``, ``drc``, ``gatesim`` and the rest).
- The spacing of clock nets that the router rerouted in the repair, against the clock tree's non-default rule; the sign-off holds them to the LEF's spacing only.
