18 Release 1.1 with the router's patches held
============================================

Run 17 left five corner-spacing markers beside the ID register's new cells, which the ECO's router had not reported. This run adds the router's patch rectangles to the held nets' special wires, so that the route sees them, and repeats the sign-off of run 17. ``make signoff`` ran in the same clone as run 17, at commit 9801a8e, where release 1.0's build and the other stages were up to date, so it reran the ECO and everything after it. The sign-off's verdict was **SIGNOFF OPEN**: 29 checks passed and ``routing`` failed only on the corner-spacing items that ``signoff/pending`` lists, now six markers. The patches were not the cause, and release 1.1 is still not signed off.

.. image:: 20_release_1_1.png

The picture is made by ``make route-image`` from the repaired database and rings the 17 cells that the ECO added. It draws cells and pins but not wires, and this run's picture was byte for byte run 20's, so the record shows that file.

The fix
-------

The held nets' special wires carried the path segments and vias of each net's wires, taken from the wire's path shapes, which leave out the small rectangles that the router adds for minimum area. The wire decoder, which does return them, cannot pass them to Python, so the ECO's first session now writes a DEF beside its database and the route session reads each held net's patches from it. Run 17's markers lay at such patches: ``_25174_``, which the ECO routed again, had a new M3 patch at the marker beside ``scan_en``.

================================== =================================== ===================================
Figure                             Run 17                              Run 18
================================== =================================== ===================================
Patches held with the other nets   none                                79,473 on 25,387 nets
Router markers by pass             43, 5, 2, 0                         51, 6, 3, 0
ECO stage, start database to SPEF  3 min 37 s                          4 min 43 s
Corner-spacing markers at sign-off 5 (1 on M2, 4 on M3)                6 (2 on M2, 4 on M3)
================================== =================================== ===================================

Sign-off
--------

The ``signoff run`` inside ``make signoff`` ended::

    SIGNOFF OPEN bewick_cre (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults

    OPEN  routing      4 of 6 items passed, 623 s
      Corner Spacing/M2: _01009_ and _25132_ at 112.817 3.339 um
      Corner Spacing/M2: _25127_ and _25187_ at 86.790 4.185 um
      Corner Spacing/M3: _25127_ and net2021 at 88.839 4.650 um
      Corner Spacing/M3: _25174_ and scan_en at 84.951 3.300 um
      Corner Spacing/M3: _25174_ and scan_out_gated_8 at 84.987 3.300 um
      Corner Spacing/M3: net3782 and scan_out_gated_7 at 91.863 2.531 um

Three of run 17's markers came back at the same places, so the missing patches were not their cause. Every marker lies beside the new cells, between nets that the ECO routed and their neighbours, and the router reported none of them. The likely cause is now that the router does not apply the corner-spacing rule between its routes and the shapes of special nets, which it treats like the supply grid, but that is not shown either. A route that keeps the held nets as signal nets, or a router check of the ECO's neighbourhood after the held wires are back, is the next step.

``frozen`` passed again (cells_added 17, cells_removed 0, cells_moved 0, nets_rerouted 159), as did ``equiv``, ``rtl``, ``lvs``, ``gatesim``, ``drc`` on the default draw and ``record``. Slack is as in run 17 (setup +28.3 ps at SS, hold +7.9 ps at FF), and the other figures are run 17's to the stated digits. The project's checks and the hand-off check passed with run 17's figures (clock insertion 283.7 ps, skew 66.0 ps, clock-pin slew 35.61 ps, SLVT 10.21%, 16 chains shifting) and each failed on its bad input. ``make signoff`` took 39 min and ended with exit 0, since an open verdict passes the target.

Not run or not checked
----------------------

- ``make eco-cost`` was not run again with the patches held.
- ``signoff run --release`` and ``--record``, since the sign-off did not pass.
