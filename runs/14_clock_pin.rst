14 Other DRC samples, and the clock pin trimmed in the repair stage
===================================================================

The sign-off deck runs on a sample of the die: 44 of its 216 windows, drawn by the command. After run 13, ``signoff run --only drc`` was run twice more on run 13's results with other draws (``--seed 2`` and ``--seed 3``, ``build/signoff/drc_seed2`` and ``drc_seed3``). Both failed on one rule that the default draw had not reached::

    fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
      at (88.57, 0.48) in bewick_cre, (88.57, 0.00) in bewick_cre; stock blocks have none

The two markers are the horizontal edges of the ``clk`` pin, which the floorplan draws on M5 at the middle of the south edge, 48 nm wide and 480 nm tall. 48 nm is twice the M5 minimum width, which the rule forbids. Every other M5 pin is 24 nm wide.

The fix
-------

The router reaches the pin by one VIA56 at (88.572, 0.400), whose M5 part is 24 nm wide on the pin's centre. The repair stage now trims the pin to 24 nm on the same centre before anything else, which changes no wire and keeps that connection::

    eco: clk pin on M5 trimmed from 48 to 24 database units wide

The floorplan still draws the 48 nm pin, so a change of the floorplan script would also cure it, but that means a new placement and route of the block; the repair stage's trim needs neither. On a copy of the routed database, ``signoff run --only drc,lvs,routing --seed 2`` and ``--only drc --seed 3`` then passed (``drc`` 3 of 3 in both draws, ``lvs`` 7 of 7, ``routing`` 5 of 5).

The run
-------

The checkout of run 13 was fast-forwarded to commit c77eca6, which changes ``flow/eco.tcl`` and, after run 13, the README, the run records and the small clock-tree check. ``6_eco.gds`` and the layout picture were deleted, since their inputs change, and ``make signoff`` was run again. It rebuilt from the repair stage on, as make decides from the changed stage script: the repair stage, the GDS, the views, the whole ``signoff run`` and the project's checks. Everything up to the routed, filled database is run 13's.

.. image:: 12_clean_checkout.png

The picture is byte for byte run 12's and run 13's: the trim is far below its scale.

``make signoff`` exited 0 after 27 minutes. The ``signoff run`` inside it (``build/signoff/full``, eight jobs) gave run 13's figures to the last digit and the same verdict::

    figures: bench_cycles_32x32=231 bench_cycles_4x4=7 bench_latency=8 synth_cells=35185 die_area_um2=21233
      core_area_um2=20596 cell_area_um2=6100.9 wire_length_um=3.2427e+05 power_mw=88.065 period_ns=0.889
      setup_slack_ns=0.029677 hold_slack_ns=0.002481 timed_endpoints=31132 exceptions=18
      excepted_endpoints=308 max_delays_ns=5.889
    SIGNOFF PASS bewick_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst paths at each mode and corner are those of run 13 (setup +29.7 ps at SS, hold +2.5 ps at FF, +11.9 ps at TT and +20.6 ps at SS), and ``record`` passed 18 of 18 against ``runs/signoff.csv`` as run 13 wrote it. The project's checks passed again and each failed on its bad input (skew 70.6 ps, insertion 279.6 ps, SLVT 10.37%, 16 chains shifted, utilization 46.00%).

DRC on other samples
--------------------

On this run's results, ``signoff run --only drc`` with ``--seed 2`` and ``--seed 3`` (``build/signoff/drc14_seed2`` and ``drc14_seed3``, seven jobs each) both passed, 3 of 3 items, where they had failed on run 13's results. A fourth draw, ``--seed 4``, passed on the copy of the routed database with the same repair. With the default draw, four draws of 44 windows each have now passed on this layout; they overlap, and the command does not say which windows they were, so the whole die has not been shown clean by the deck.
