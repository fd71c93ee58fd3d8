Run 32: release 3.0 from an empty build
=======================================

``make signoff`` in a fresh clone of commit 673108c with ``build/`` an empty folder, on this machine with the default thread counts (four for the stages, 12 for the detailed router). While the detailed route ran, the clone was moved on with ``git pull`` to the commits that record run 31 (add1469: ``runs/signoff.csv``; 6380bca: ``tb/pending`` emptied; fb1709f: the README), which change no source of any stage; the sign-off step read the recorded figures from them.

Result
------

- Every stage from synthesis on ran in the clone. The global-route database has run 31's md5 (``4afa5466...``), the routed database too (``b8a72f98...``), and the repaired DEF has run 31's sha256 in full: ``78d1bdacda7b49d00467023c4a5f8a35b73a6700b5a2589b8a9631b33ed11e0b``.
- The repair stage made the same single swap (``place3280`` to ``BUFx3_ASAP7_75t_SL``, setup -0.8 to +3.5 ps) and routed nothing.
- The sign-off step gave **SIGNOFF PASS**: 29 checks passed, ``record`` among them (18 of 18 figures equal to run 31's), and five not applicable (``lock``, because the clone lies outside the project's workplace, and antenna, rebuilt, levels, faults). Its figures are run 31's to the last digit: setup +3.459 ps at SS, hold +5.412 ps at FF, 48.924 mW, 39,137 cells, 343,120 um of wire, 231 and 7 cycles and latency 8.
- After the sign-off, the project's checks all passed (``make flow-check checks``: floorplan and scan, the equivalence with release 2.0 in four modules, reset X on both netlists, scan shift, clock report, clock-pin slew, clock-net rules, SLVT share, master rows), ``make handoff-check`` passed in all six sessions, and every fault run failed for its planted reason (14 of them). ``make signoff`` exited 0 after 138 min 51 s, with other runs sharing the machine.
- ``.ci/run`` passed in another fresh clone (commit fb1709f) with an empty ``HOME`` in 12 minutes.

.. code-block:: text

   figures: bench_cycles_32x32=231 bench_cycles_4x4=7 bench_latency=8 synth_cells=35473 die_area_um2=21253 core_area_um2=20615 cell_area_um2=6207.3 wire_length_um=3.4312e+05 power_mw=48.924 period_ns=0.833 setup_slack_ns=0.003459 hold_slack_ns=0.005412 timed_endpoints=31168 exceptions=18 excepted_endpoints=308 max_delays_ns=5.833
   SIGNOFF PASS bewick_cre: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The layout is run 31's (``runs/31_release_3_0.png``).
