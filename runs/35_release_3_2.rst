Run 35: release 3.2, first build
================================

The first build of release 3.2, release 3.1 with the two builder fixes (design review R4.7 and R4.9) and the ID 0x0C2E0302. It ran in the project's checkout with ``build/`` empty, four threads for the stages and 12 for the detailed router, on the sources of commit c3a4b1e (the RTL of ff006b8 and the scan replacement that keeps the two write-guard flops out of the chains). Synthesis was first started with the RTL's ID still at minor number 1, which the testbench rejects against the model's 0x0C2E0302; that build was stopped after scan stitching and rebuilt from synthesis.

Why a new layout
----------------

The power-up fix needs two flops cleared by ``rst_n`` itself. The spare islands hold only scan flops with no asynchronous clear, and gating the master's write enable with the raw ``rst_n`` through a spare gate would put the raw reset on a path that is not a synchronizer, which the sign-off's ``crossings`` check refuses. The release was therefore built anew rather than changed in metal on release 3.1's layout.

Results
-------

================================================== ========================== ==========================
Figure                                             Run 34 (release 3.1)       Run 35 (release 3.2)
================================================== ========================== ==========================
Synthesized flops                                  7,303                      7,305 (2 in the write guard)
Endpoints under +30 ps after placement, worst      1, +20.7 ps                3, +16.8 ps
Setup at global route, after repair (estimate)     +12.40 ps                  +12.03 ps
Setup / hold before the repair stage               +21.6 / +5.5 ps            +18.6 / +4.9 ps
Detailed route violations by pass                  12,365 to 0 in 6 passes    12,731 to 0 in 6 passes
Setup at SS / hold at FF, sign-off                 +22.8 / +5.5 ps            +18.6 / +4.85 ps
Clock insertion / skew at SS (project's report)    275.7 / 59.0 ps            296.9 / **98.4 ps**
Standard cells                                     40,710                     40,610
Power on the workload run                          50.01 mW                   50.04 mW
================================================== ========================== ==========================

``make signoff`` gave SIGNOFF FAIL on ``record`` alone (29 passed): ``excepted_endpoints: 320, recorded as 308``. The 12 new endpoints under the asynchronous-input bound are the write guard's paths from ``rst_n`` (its data and clear pins and the paths through the clear to the master's write enable). ``signoff run --record`` on the same build gave SIGNOFF PASS (29 passed) and wrote ``runs/signoff.csv`` (commit c88c8da). ``crossings`` passed with the write guard, and ``slack`` lists its recovery check at +771.7 ps at SS.

Two of the project's checks failed:

- ``flow-check`` counted the two write-guard flops as flops without scan ("u_write_guard.stage_1$_DFF_PN0_ is a DFFASRHQNx1_ASAP7_75t_L, not a scan flop"). It now counts them apart, traces their clear pins through the port buffers to ``rst_n`` and requires exactly two (commit c97a2dc).
- ``check-clock``: "clk insertion 296.9 ps (limit 350), skew 98.4 ps (limit 80)". The 63 latest flops, up to 296.9 ps, all sat behind one delay buffer that the tree builder had put ahead of a table row gate (``delaybuf_0_clk``). Without it the latest flop was at 271.2 ps. The memory pins of banks 7 and 5 were the earliest sinks (198.5 and 205.7 ps). The fix is in the clock tree stage (design review R5.1), and run 36 rebuilt the layout from the tree.

Every other project check passed, and each fault run failed as planned, among them ``check-snapshot-burst``, ``check-powerup-mark`` and ``check-equiv-release`` against release 3.1. The hand-off check passed. The run's layout is not a release.

.. image:: 35_release_3_2.png
   :alt: Routed layout of run 35, cells coloured by unit, with the memory clock gates, the 30 spare islands and the ID cells ringed
