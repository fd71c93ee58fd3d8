Run 33: release 3.1, trials and first routed build
==================================================

The first builds of release 3.1, the ECO-ready base at 833 ps, in one folder outside the repository. Two trials ran to global routing, then the second went on to the detailed route, the repair stage and the sign-off. Four threads for the stages and 12 for the detailed router. The sources of the routed build are commit ab5aabe for every stage up to the detailed route. Its one fault, 720 supply pins of the spare gates and ties on no net, was found by the sign-off and fixed in commit 42e0734, so run 34 is the release build.

Trials to global routing
------------------------

The first trial had the ID cells, the rate port's reset fix, the four select copies in each lane and the spare islands, with release 3.0's margins. The second added the status crossing's prefix-AND counters, the clock rule's M1 to M3 spacing, the tie and channel fixes of the islands, and setup margins of 15 ps after the tree and 12 ps at global route.

========================================================= ===================== ===================== =====================
Figure                                                    Run 31 (release 3.0)  Run 33, first trial   Run 33, second trial
========================================================= ===================== ===================== =====================
Synthesized area (um2)                                    8,914.6               9,017.5               9,034.7
Synthesized flops (``context_base_select``)               (126)                 7,303 (504)           7,303 (504)
Setup after placement, ideal clocks (ps)                  +26.0                 +3.8                  +20.7
Endpoints under +30 ps after placement                    1 in 1 class          25 in 7 classes       1 in 1 class
Setup after the tree, before / after repair (ps)          -10.39 / -13.91       -136.42 / +9.79       -35.33 / -4.48
Setup at global route, before / after repair (ps,         -39.88 / +5.18        -19.35 / -0.22        -20.28 / +12.40
estimate)
Endpoints under +10 ps after global route                 13 in 9 classes       19 in 8 classes       none (under +15: 9)
SLVT share after global route                             not recorded          10.0%                 9.6%
========================================================= ===================== ===================== =====================

The first trial's worst class at placement and at global route was the status crossing's rate count. Synthesis had mapped ``rate_count + rate_departed`` as a chain of 17 OR gates, from ``rate_count[1]`` to ``rate_count[31]``, all already SLVT (775.9 ps of 779.7 ps at placement). Both counters now add their event through a five-level prefix AND (``count_up`` in ``cre_status_crossing``), proven equal to the add by ``make check-equiv-release``. Release 3.0's worst class, ``context_base_select`` to ``terms_base``, did not appear under +30 ps in either trial: each copy of the select now drives only its own entry of the base row. The other classes of the first trial (the rate port into the output queue's port gate at +3.9 ps, the builder into top-level buffers at +5.1 ps, the lanes at +5.5 ps) were met by the higher repair margins.

The first trial's clock tree stage first stopped in hold repair with RSZ-3009 (no load left to buffer) on a scan chain net that ends at a spare flop set dont_touch. The spare flops are now fixed in place after the tree without dont_touch. Run again, the stage read -136.4 ps before repair and +9.79 ps after it; the paths behind the -136.4 ps were not read.

``make endpoint-classes`` after global routing in the second trial, under +15 ps:

.. code-block:: text

   u_scan_path.gen_lane[N]        u_scan_path.gen_lane[N]        register_to_register        2      12.4
   port                           u_scan_path.u_output_queue     port_to_register            2      12.4
   u_scan_path.u_accumulate       u_scan_path.u_output_queue     register_to_register        1      13.3
   u_builder                      top                            register_to_register        2      13.4
   port                           u_builder                      port_to_register            1      13.7
   u_builder                      u_builder                      register_to_register        1      13.7

Global routing had no overflow (M2 52.0%, M3 44.5%, M4 41.8%) and 456,848 um of wire, against 434,238 um in run 31.

Routed build
------------

The detailed route took 48 min (22.5 GB) with 12,362, 1,875, 1,230, 43 and 0 violations by pass. The flow's own extraction gave setup +21.6 ps and hold +5.5 ps, so the repair stage found nothing to repair. Every setup endpoint at SS has at least +21.6 ps (``make endpoint-classes CLASS_STAGE=6_eco CLASS_BELOW=30``: nine endpoints under +30 ps, seven from ``cdf_tvalid`` into the builder's ``beat_data`` at +21.6 ps and two lane paths at +23.0 ps).

The sign-off of this build failed ``grid`` and ``ir``: the 360 spare gates and ties had no supply connection, because the spare script set them dont_touch before any ``global_connect``, and the database refuses a connection to a dont-touch cell. Every other check passed, ``record`` aside (release 3.0's figures). On a copy with those pins connected (the same layout), ``signoff run --record`` gave **SIGNOFF PASS** with 29 checks passed and wrote ``runs/signoff.csv``:

.. code-block:: text

   slack | setup/func/SS | 0.022841 ns (at least 0), cdf_tvalid to u_builder.beat_data[59]$_DFFE_PP_/D
   slack | hold/func/FF | 0.005485 ns (at least 0), u_ingress.waiting_even[1]$_SDFF_PP0_/QN to u_scan_path.gen_lane[4].u_lane.context_base_select[38]$_DFF_P_/SI
   clocks | slew/func/TT | 28.67 ps (at most 60), u_scan_path.u_tables.base_costs[801]$_DFF_P_/CLK; 0 of 7363 pins over
   power | total | 50.01 mW on the run test=workload, mode func, corner SS
   routing | rules | 0 violations
   frozen | ports, pins, pin_order, outline | 0 changes

``make check-spares`` on the build found the 720 supply failures and passes on every other count. ``make check-clock`` gave insertion 275.7 ps and skew 59.0 ps at SS, and ``make check-slvt`` 9.62% SLVT (3,917 of 40,710 cells).

Repairs that route on a copy
----------------------------

``make eco-cost`` (hold margin 10 ps) added or resized 51 cells and dropped the wires of 989 nets, those of the new cells and of their 1,818 neighbours within 1 um. Two ways of routing them were tried on this build, each with eight threads.

With every net a signal net and the clock rule on (commit e4bf10b), the router's first pass ended with 5,206 markers over M2 to M6 (1,988 shorts, 1,291 end-of-line keep-outs, 818 rechecks), 786 of them at clock nets. These are the dropped nets' first routes against the held wires, not the 1,618 markers on M1 and M2 at tapered clock pin vias that release 1.0's reload showed, and the router rips up held nets at them. The run was stopped after that pass, at 22.6 GB, to leave memory for the sign-off.

With every other net held as fixed wires (commit 01dc2ef), the first round routed the 989 nets with 2,651 markers after the first pass and one left at the end, on two nets, which went round again. The project's corner check then found 270 corner-spacing violations between routed and held wires on M2 and M3, and 264 after the second round, which the held-wire router does not see. The run was stopped in its third round, because it did not converge.

.. image:: 33_release_3_1.png
   :alt: Routed layout of run 33, cells coloured by unit, with the memory clock gates, the 30 spare islands and the ID cells ringed
