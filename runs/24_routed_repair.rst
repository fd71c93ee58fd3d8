24 A routed repair that closes
==============================

Run 22 found that the router, reading a routed database, reports 1,618 spacing markers on the clock nets' tapered pin vias, because it applies the clock tree's non-default rule (double spacing) to them, and that every other marker it reported came from holding nets as special wires. This run routes the repair stage's buffers with every net a signal net, as on any routed block, and takes the non-default rule off the clock nets that keep their wires for the route, putting it back before the database is written. A clock net that the repair drops keeps its rule and is routed with it. The ID register's ECO keeps its held-net rounds, so release 1.1's layout does not change. The change is commit de55f8b, in ``flow/eco.tcl``.

The repair on a copy
--------------------

``make eco-cost`` ran in a clone of de55f8b whose ECO database is release 1.1's (run 23's build of it, with the ID register's stage run again at this commit to run 19's sha256). With the default 10 ps hold margin the repair stage found 26 hold endpoints, inserted 25 hold buffers and one slew buffer, put 77,984 of 80,453 fill cells back, dropped the nets of 989 cells around the new ones (558 nets) and routed::

    eco: non-default rule taken off 683 routed nets for the route
    [INFO DRT-0199]   Number of violations = 3738.
    [INFO DRT-0199]   Number of violations = 174.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The corner check found no violation on the 558 routed nets, and the stage extracted the result and wrote its reports.

============================= ==================================================
Item                          Result
============================= ==================================================
Buffers added                 25 hold, 1 slew (cells_added 43 with the ID register's 17)
Nets routed by the stage      558; 1,343 nets differ from release 1.0's (``frozen``)
Route passes                  6, router clean after the last, corner check clean
Detailed route                12 min 49 s on 12 threads, up to 22.7 GB
Whole stage                   15 min 25 s (make eco-cost 20 min 37 s, 5 min 11 s of it the ID register's stage)
Setup at SS, hold at FF       +29.9 ps, +8.6 ps
Clock latency, skew, slew     246.5 ps, 55.8 ps, 29.4 ps
============================= ==================================================

The same stage, run by hand on another copy of the same database with the same thread count, gave a DEF with the same sha256 (5bce2ca3...). Hold came out at +8.6 ps, below the 10 ps margin that the repair aimed at, because the routed wires of the new buffers and of the moved neighbours differ from the repair's estimate. Beside the 558 dropped nets, the router moved 624 others to clear its first pass's markers (1,343 nets differ from release 1.0's, 161 of them the ID register's), so a repair of this kind needs a new extraction and new timing views, which the stage and ``make views`` give.

``signoff run --only routing,frozen,timing`` on the copy (``-D flow=build/flow/eco_cost``, own ``--out``) passed all ten checks it ran, ``routing`` with its five items and ``frozen`` with ports, pin shapes, pin order, outline, clock tree and placement (no cell moved or removed)::

    PASS  frozen       6 of 6 items passed, 111 s
    PASS  routing      5 of 5 items passed, 273 s
    SIGNOFF PARTIAL bewick_cre (not signed off): 10 passed; not run: lock, design, ...

Release 1.1 at this commit
--------------------------

``make signoff`` ran again in run 23's clone, pulled to de55f8b, and ended with exit 0 after 48 min (06:55 to 07:43), while ``make eco-cost`` and the copy's sign-off ran beside it. The change to the ECO scripts reran the ID register's stage (5 min 13 s, three rounds as before) and everything after it: the repaired DEF again has run 19's sha256 (964a3007...a122e668), and the repair stage found nothing to repair. The verdict was **SIGNOFF PASS** (30 checks passed, four not applicable) with run 20's figures (setup +28.3 ps, hold +7.9 ps, cells_added 17, nets_rerouted 161, 88.19 mW, 1.71% drop). The project's checks and ``make handoff-check`` (six sessions) passed, and all twelve fault runs failed as expected.

Not run or not checked
----------------------

- ``signoff run --release`` at this commit: it passed on run 23's build of the same layout (same DEF sha256).
- The other sign-off checks on the repaired copy (``lvs``, ``drc``, ``gatesim`` and the rest), which a release of such a repair would need.
- A repair that drops a clock net with the non-default rule routes it with the rule, and one that the router rips up to clear a marker is routed again without it; the copy's clock-pin slew rose from 28.9 to 29.4 ps and its skew stayed at 55.8 ps, but no clock net's spacing was checked against its rule after the route.
