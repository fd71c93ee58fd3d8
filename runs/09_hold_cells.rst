09 Two RTL fixes, delay cells for hold, and placement density
=============================================================

The RTL changed twice after the freeze, each time for a failing directed run (R19 and R21 of the design review): ``hdr_ready`` now drops after an accept while a snapshot is open (commit 7bc862f), and the complete mark is written only in the cycle in which ``cdf_tready`` is seen high (commit 7594bcf). The whole flow was run again from synthesis on commit 993d4e2 (``make global-route``, four threads), which also frees the HB delay cells for hold repair.

.. image:: 09_hold_cells.png

Delay cells for hold
--------------------

In run 05, hold repair after the clock tree added 4,012 buffers, and the pins they drove showed the cause: 1,955 SI pins directly and 1,022 further hold buffers, against 221 D pins. The scan paths from one flop's QN to the next SI have almost no logic, so they need the most delay. The platform bars every ``*xp*`` cell, the HB delay cells among them. With HB1xp67 to HB4xp67 allowed during ``repair_timing -hold`` only, the new run needed far fewer cells:

==================================== ============ ============
Figure                               Run 05       This run
==================================== ============ ============
Hold buffers after the clock tree    4,012        2,167
Standard cells after global routing  40,042       38,120
Standard-cell area (um2)             6,171        6,100
Setup WNS at SS after global route   +5.65 ps     +5.97 ps
Hold WNS at FF after global route    +5.55 ps     +5.41 ps
M2 use at global routing             n/a          43.7%
==================================== ============ ============

The detailed router's first pass still ended with 13,118 violations (after 38.7 minutes on eight threads), against 13,216 in run 07, with the same mix::

    [INFO DRT-0199]   Number of violations = 13118.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0    554      0     81      0    115      0     26      0      2      0      0
    Metal Spacing      254    216      0    649      0    333      0    106      0     21      0      1
    Recheck              9   1897      0   1407      0    534      0    139      0     20      0      2
    Short                0    499     14    171      9    291     12    181      2     26      1      1
    eolKeepOut           0   4125      0    287      0    537      0    126      0      9      0      0

So the hold buffers were not what crowded the pins. The route was left to run on.

Placement density
-----------------

The placed layout keeps the cells in a band across the middle of the core, with room left above and below between the banks. A second run from the same floorplan placed with a target density of 0.45 instead of 0.55 (three threads), which spreads the cells over most of the free area:

==================================== ============ ============
Figure                               0.55         0.45
==================================== ============ ============
Setup WNS at SS after placement      +20.9 ps     +37.9 ps
Hold buffers after the clock tree    2,167        2,484
Setup WNS at SS after global route   +5.97 ps     +5.11 ps
Hold WNS at FF after global route    +5.41 ps     +5.20 ps
M2 use at global routing             43.7%        50.6%
Violations after the first pass      13,118       11,981
First pass (minutes)                 38.7         45.8
==================================== ============ ============

The spread placement cut the first pass's violations by 9%, with the same M2 end-of-line keep-outs (4,110), so it does not remove the cause either. It was stopped after its first pass, to leave the cores to the route at 0.55, which was 37 minutes ahead. The flow keeps 0.55.

Not run in this record: the rest of the detailed route, extraction and sign-off.
