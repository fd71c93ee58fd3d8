27 Release 2.0 from an empty build
==================================

The release run of release 2.0. ``make signoff`` ran once in a fresh clone of commit 3833db1, with ``build/`` a link to an empty folder and no change to the checkout during the run. It synthesized the RTL, ran every stage of the flow to the repaired database, wrote the views and the hand-off folder, built release 1.0's floorplan from commit d966e8a for the ``frozen`` check, ran the full sign-off and then the project's checks and the hand-off check with their fault runs. The verdict was **SIGNOFF PASS** (30 checks passed, and ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable). The commits after 3833db1 change only records and documents. ``signoff run --release`` then passed on the same build, with nothing open (30 checks passed, own ``--out``, 6 jobs, 00:10 to 00:25).

The routed DEF (``6_final.def``) and the repaired DEF (``6_eco.def``) have run 26's sha256, 5585f6f1...468cedda, so the layout is run 26's and so is its picture (``26_release_2_0.png``).

Stages
------

================================ ====================================================
Stage                            Run 27
================================ ====================================================
Synthesis                        1 min 5 s
Floorplan to detailed placement  3 min 20 s
Scan stitching, clock tree       2 min 33 s
Global route                     1 min 45 s
Detailed route, 12 threads       56 min 38 s, up to 22.2 GB, 12,331 ... 0 in 5 passes
Fill, extraction, repair stage   1 min 39 s, nothing to repair (setup +39.2 ps, hold +7.6 ps)
Views at SS and FF, both modes   3 min 15 s
``signoff run``, 8 jobs          about 13 minutes
``make signoff``, in all         1 h 46 min, exit 0 (22:23 to 00:09)
================================ ====================================================

Sign-off
--------

The ``signoff run`` inside ``make signoff`` ended::

    PASS  equiv        6 of 6 items passed, 69 s
    PASS  frozen       4 of 4 items passed, 72 s
    PASS  slack        36 of 36 items passed, 80 s
    PASS  clocks       16 of 16 items passed, 243 s
    PASS  power        4 of 4 items passed, 338 s
    PASS  routing      5 of 5 items passed, 345 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  drc          3 of 3 items passed, 506 s
    PASS  rtl          7 of 7 items passed, 602 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_32x32=231 bench_cycles_4x4=7 bench_latency=8 synth_cells=35259 die_area_um2=21253
      core_area_um2=20615 cell_area_um2=6196.2 wire_length_um=3.4377e+05 power_mw=47.456 period_ns=0.889
      setup_slack_ns=0.039214 hold_slack_ns=0.007895 timed_endpoints=31168 exceptions=18 excepted_endpoints=308 ...
    SIGNOFF PASS bewick_cre: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 26's in ``runs/signoff.csv``. ``gatesim`` ran the twelve bench runs on the synthesized and the routed netlist, so the routed netlist measures 231 cycles for a full 32x32, 7 for a full 4x4 and 8 from the last issue to the rate. ``frozen`` found the ports, pin shapes, pin order and outline equal to release 1.0's floorplan database, and ``power`` gave 47.46 mW at SS on the workload run against the 62 mW goal (an estimate, as the memories have typical-only views and stated power).

The project's checks then passed: starting utilization 46.00%, the 16 chains shifting, reset X on both netlists, clock insertion 276.4 ps and skew 70.2 ps, clock-pin slew 26.84 ps at TT, every clock net's non-default rule (693 nets, none routed again by the repair stage), SLVT share 9.92% and every master-row write. The hand-off check passed in its six sessions (SS func 57 checks, FF func 33, SS shift 49, FF shift 33, and the two netlist sessions). Each fault run failed for its stated reason, among them ``check-clock-ndr`` on a repaired DEF with one wire of a held clock net dropped::

    clock_ndr: 1 ruled nets have other wires than after routing, 0 listed as routed again with the rule
    clock_ndr: FAIL: 1 clock nets do not keep the tree's rule
    checks: clock_ndr failed as expected (has other wires and was not routed again)

Before and after
----------------

=================================== ==================== ====================
Figure                              Release 1.1 (run 20) Release 2.0 (run 27)
=================================== ==================== ====================
Power at SS, workload run           88.19 mW             47.46 mW
Memory clock pins                   54.5 mW, every edge  14.03 mW
Setup at SS                         +28.3 ps             +39.2 ps
Hold at FF, TT, SS                  +7.9, +15.1, +20.6   +7.9, +13.8, +22.4
Hold at FF, memory inputs           +12.5 ps (run 16)    +14.2 ps
``clk`` insertion, skew at SS       283.7 ps, 66.0 ps    276.4 ps, 70.2 ps
Memory clock pins at SS             from 217.7 ps        206.2 to 237.4 ps
Clock-pin slew at TT                35.6 ps (a memory)   26.8 ps (26.4 ps at a memory)
IR drop, VDD and VSS                1.71%, 1.44%         0.84%, 0.74%
Standard cells, area                38,987, 6,186 um2    39,004, 6,196 um2
Signal wire length                  344,782 um           343,774 um
=================================== ==================== ====================

The clock, hold, slew and IR figures of release 2.0 are those of run 26's build, whose layout this run repeats to its sha256.

CI
--

``.ci/run`` passed in a fresh clone of commit 9773707 with an empty ``HOME`` (exit 0 in about 10 minutes, 00:28 to 00:38), with nothing else running: the model's tests, ``signoff run --only lock,design,bench,coverage,mutants``, the master-row check and its fault, the testbench on a wrong expected ID, the corner check on its two DEFs, the flow to placement with the floorplan check and its fault, ``make cts-gate-fault`` and ``signoff run --early`` on the placed database.
