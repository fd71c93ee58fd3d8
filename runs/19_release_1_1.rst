19 Release 1.1 with the ECO's corner spacing checked and repaired
===============================================================

Runs 17 and 18 left corner-spacing markers beside the ID register's new cells, which the ECO's router did not report. This run adds the stage's own corner-spacing check after each round of the ECO's route, and routes the offending nets again with keep-outs. ``make signoff`` ran in the clone of runs 17 and 18, at commit 9c70dcf, where release 1.0's build was up to date and the ECO stage had been run with the same sources by ``make final`` just before, so the run repeated the repair stage and everything after it. The sign-off's verdict was **SIGNOFF PASS**: 30 checks passed and four were not applicable. A clean clone of the same commit is run 20.

.. image:: 20_release_1_1.png

The picture is made by ``make route-image`` from the repaired database and rings the 17 cells that the ECO added. Run 20 rebuilt the same layout (the repaired DEF has the same sha256), so the record shows run 20's picture.

The cause
---------

The router holds every net that keeps its wires as special wires while it routes the ECO's nets (``flow/eco_route.py``), and it does not keep the technology LEF's corner spacing (``LEF58_CORNERSPACING``, 0.02 um on M2 and M3) between its routes and those held shapes. Every marker of runs 17 and 18 lay between a net that the ECO routed and a held one. In the router's own pass reports none of the six was listed, and each pair sat 2 to 3 nm apart in one direction and 18 nm in the other. Four were at via pads or patches of the ECO's routes beside a held wire's end or via; two were at the access vias of two neighbouring pins, one pin of a new cell and one of release 1.0's cell beside it.

The fix
-------

``flow/corner_check.py`` reads the routed DEF (wires, vias from the technology LEF and the DEF, the router's patches, and the supply nets' shapes) and finds, on M2 to M7, each convex corner of a routed net that faces another net's convex corner diagonally, closer than the layer's rule in both directions. M1, the cut layers and the other rules are not in it. On run 18's DEF it finds exactly the sign-off's six markers, each within 10 nm of the sign-off's place, and on release 1.0's DEF, for the same nets, none.

The route now runs in rounds. After each, the check runs on the DEF; a routed net with a corner too close to another net's loses its wires, the other net's corner gets the rule's square as a keep-out in its held shapes, and the next round routes those nets again. Where the same corners come back, the next round routes both nets. The stage fails if a violation is left after four rounds.

============================== ============================================ ==========================
Round                          Nets routed                                  Corner-spacing violations
============================== ============================================ ==========================
1                              179, router markers 51, 6, 3 and 0, 45 s     6, as in run 18
2                              5, with 6 keep-outs, markers 20 and 0, 14 s  2, the two pairs of access vias
3                              4 (the same two pairs, both nets), 0, 7 s    0
============================== ============================================ ==========================

In round 2 the two pairs of access vias came back unchanged, since the router keeps a pin's access via, and the keep-outs made no marker in its view. In round 3 both nets of each pair were routed as signal nets, and one net of each pair took another access point. The ECO therefore routed 181 nets: the 179 of runs 17 and 18 and two of release 1.0's nets beside the new cells (``_01009_``, ``_25127_``). The stage's log counts a net once for each round that routed it (188). The ECO stage took 5 min 17 s from release 1.0's database to the extracted database, against 4 min 43 s in run 18.

Sign-off
--------

The ``signoff run`` inside ``make signoff`` ended::

    PASS  frozen       6 of 6 items passed, 151 s
    PASS  routing      5 of 5 items passed, 371 s
    PASS  drc          3 of 3 items passed, 601 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bewick_cre: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` gave cells_added 17, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 161, with ports, pins, pin order, outline, clock tree and placement unchanged. ``equiv``, ``rtl``, ``lvs`` and ``gatesim`` (231 and 7 cycles, 24 of 24 items) passed. Slack is run 16's: setup +28.3 ps at SS and hold +7.9 ps at FF in both modes, shift setup +740.6 ps. The other figures are as in runs 17 and 18 (cell area 6,186.4 um2, wire length 344,782 um, 483,341 vias, power 88.19 mW and IR drop 1.71%, both estimates). ``drc`` ran on its default draw of 44 of the 216 windows, and the command does not say whether they include the new cells.

``make signoff`` then ran the project's checks and the hand-off check. Each passed, with run 18's figures (clock insertion 283.7 ps, skew 66.0 ps, SLVT 10.21%, 6,925 flops shifting on 16 chains), and the new ``check-corners`` passed on the final DEF (181 nets, 77 facing corner pairs, none too close). Each of the ten fault runs failed on its bad input as it should, the corner check's among them (a square of metal put half the rule beyond another net's corner). ``make signoff`` took 31 min and ended with exit 0. The corner-spacing row was taken out of ``signoff/pending`` before the run.

Not run or not checked
----------------------

- This run reused release 1.0's build and the ECO stage's result; run 20 is the run from a clean clone.
- ``signoff run --release``, ``--record`` and ``make eco-cost`` were left to run 20's build.
