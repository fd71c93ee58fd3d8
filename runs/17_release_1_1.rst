17 Release 1.1
==============

Release 1.1 adds the read-only ID register at 0x018 to the APB unit, and it was made as a functional ECO on release 1.0's routed and repaired database. ``make signoff`` ran in a clone of commit 9452da3, with ``build/`` a link to a folder that was empty when release 1.0's build began. It built release 1.0 from commit d966e8a in ``build/release_1.0``, added the register by ECO, repaired, streamed and wrote the views, and ran the sign-off and the project's checks. The sign-off's verdict was **SIGNOFF FAIL**: 29 checks passed, among them ``frozen``, ``equiv``, ``rtl``, ``lvs``, ``gatesim`` and ``slack``, and ``routing`` failed on five corner-spacing markers beside the new cells. Release 1.1 is therefore not signed off, and the markers stand in ``signoff/pending``.

.. image:: 20_release_1_1.png

The picture is made by ``make route-image`` from the repaired database, as in run 16, and rings the 17 cells that the ECO added. They stand beside the APB unit's read-data registers at the south edge. It draws cells and pins but not wires, and this run's picture was byte for byte run 20's, so the record shows that file.

How the run was made
--------------------

The release 1.0 stage was started by hand at 14:18, with the commands that ``make release-1.0`` runs (commit d966e8a unpacked into ``build/release_1.0/src`` and its ``make eco`` run there with run 16's thread counts), while the 1.1 flow was being written. Every later ``make signoff`` found it built: the unpack and the inner ``make eco`` ran with nothing to do, and the checksum step passed::

    release: release 1.0 from d966e8a6092264f65252b283deae7767f4ce4668 in /work/clean7/build/release_1.0
    make[1]: Nothing to be done for 'eco'.
    bebcab0f4498c593aaf8076173ca1beecb4ec11b385058dd71e8ce932fff8704  6_eco.def
    release: 6_eco.def matches release 1.0's

The ECO's route needed several changes to the flow and one to the sign-off configuration (below), so ``make signoff`` was started eleven times in the same clone, each time after a pull of the fix, and each time it reran only the stages whose sources had changed. The run recorded here is the last one, at commit 9452da3. The synthesis of the 1.1 RTL came from the first.

Release 1.0 rebuilt
-------------------

The rebuild repeated run 16: 12,153 router markers after the first pass, then 1,617, 1,040, 37, 17, 17 and 0 in seven passes, and setup +28.3 ps and hold +7.9 ps before the repair stage, which had nothing to repair. Its repaired DEF has the sha256 recorded for release 1.0, which ``make release-1.0`` checks. The flow took 1 h 45 min from synthesis to the GDS (14:18 to 16:03), 1 h 29 min of it in the detailed route on 12 threads.

The ECO
-------

``flow/eco_id.tcl`` reads the register's address (0x018) and value (0x0C2E0101) from the localparams of ``rtl/cre_apb.sv`` and finds by query what the change joins:

- the register behind each ``apb_prdata`` bit that is 1 in the value, and the one behind ``apb_pslverr``, by walking back from the output port through buffers and inverters to a scan flop's QN, and counting the inverters to learn whether its D pin carries the port's next value,
- the twelve address nets past their input buffers, and the QN of ``u_apb_reset.reset``, since the read data is loaded only outside reset.

It adds a decode of the address and the reset (three NOR3, an inverter, an AND4, an AND3, an AND2 and an inverter for the complement), an OR2 in front of the D pin of each of the eight read-data registers that the ID sets, and an AND2 with the complement in front of the error register's D pin. The gates start at their register and the decode at the registers' centre. Fill is taken out within 5 um along the row and a row above and below, the legalizer moves only the new cells, with a free site beside each, while every other cell is locked, and plain filler fills the gaps left. The nets of the new cells and of every cell within 1 um of them then lose their wires.

On a trial at release 1.0's global-route database, before the routed one existed, the patched netlist passed ``equiv`` against the 1.1 synthesis and ``rtl`` against the 1.1 RTL, while release 1.0's own database failed ``equiv`` against the 1.1 synthesis on exactly those nine registers (``apb_prdata`` bits 0, 8, 17, 18, 19, 21, 26 and 27, and ``apb_pslverr``).

========================================== =========================================
Figure                                     Run 17
========================================== =========================================
Cells added                                17 (8 of decode, 9 at the registers)
Cells of release 1.0 moved or removed      none (fill aside)
Fill cells taken out, plain filler added   386, 749
Nets routed again                          179 (17 new, 162 of the cells around)
Router passes, markers                     4, 43, 5, 2 and 0
Detailed route                             56 s on 12 threads, 1,026 um of wire, 2,191 vias
ECO stage, start database to SPEF          3 min 37 s
Repair stage                               nothing to repair (setup +28.3 ps, hold +7.9 ps)
Release 1.0 from synthesis to GDS          1 h 45 min, 1 h 29 min of it in the detailed route
========================================== =========================================

The detailed route
------------------

The first route ran the router on the whole database in the ECO's own session, as the repair stage's buffer path did. The router rips up and routes every net of a routed block again in its first passes, and the markers did not clear: 1,692 after the first pass, 1,623 after the second and 1,618 late in the third, an hour in, when the run was stopped. Release 1.0's database read and routed with no change at all gave the same markers (556 at 30% of the first pass, against 593 with the ECO), so they come from routing the block again, not from the new cells, the fill or the guides.

The route now runs in a second session (``flow/eco_route.py``) in which every net that keeps its wires is made special and given its shapes as special wires, which the router takes as fixed, so that only the 179 dropped nets are routed. Five more faults were met on the way and each was fixed in the flow:

- The router stopped with DRT-0218 on the held nets' global-route guides, which are now cleared.
- It routed cleanly but crashed (signal 11) as it wrote the access points of the special nets' pins back, so the access points are now found in the first session, with every net a signal net, and the route runs with ``-no_pin_access``. A ``pin_access`` run in the same session as the route loaded the nets as signal nets and the route ripped up the whole block again (607 markers at 30%), and ``-no_pin_access`` without it stopped on the new cells, which had no access points.
- The router drops a special net's regular wires as it writes back, so each held net's wires are copied before the route and attached again after it, and the stage fails unless every held net comes back with its old wire length and every other net is routed.
- The router ignores a special net's regular wires, so the first clean route ran the new nets through the address nets' wires. The sign-off's ``lvs`` found 26 shorts (``apb_paddr[1]`` to ``apb_paddr[4]`` and others), and it is why each held net now carries its shapes as special wires during the route.

Before and after
----------------

Worst slack by mode and corner, from the sign-off runs of release 1.0 (run 16) and release 1.1 (this run):

====== ====== ============ ============ ========================================================================
Mode   Corner Run 16 (ps)  Run 17 (ps)  Path in run 17
====== ====== ============ ============ ========================================================================
func   SS     setup +28.3  setup +28.3  ``u_scan_path.gen_lane[0].u_lane.terms_rest[1]`` to ``lane_cost[15]/D`` of lane 0
func   TT     setup +197.6 setup +197.6 ``cdf_tvalid`` to ``u_builder.beat_data[8]/D``
func   FF     setup +235.3 setup +235.3 ``cdf_tvalid`` to ``u_builder.beat_data[24]/D``
func   SS     hold +20.6   hold +20.6   ``u_status_crossing.rate_count[0]`` to ``u_scan_path.u_reduce.gen_delay[1].control[13]/SI``
func   TT     hold +15.1   hold +15.1   ``u_scan_path.u_reduce.delay_valid[2]`` to ``lane_cost[12]/SI`` of lane 4
func   FF     hold +7.9    hold +7.9    ``u_scan_path.u_tables.range_costs[443]`` to ``u_scan_path.u_tables.eob_pt_table[105]/SI``
shift  SS     setup +740.9 setup +740.6 ``u_status_crossing.held_errors[4]`` to ``u_apb.error[4]/D``
shift  TT     setup +788.6 setup +788.6 same
shift  FF     setup +813.3 setup +813.3 ``u_status_crossing.request`` to ``u_status_crossing.u_sync_request.stage_1/D``
shift  all    hold as func hold as func as in func
====== ====== ============ ============ ========================================================================

The ECO's paths are APB paths on the 5 ns ``pclk``, far from every worst path, so only the shift-mode setup into ``u_apb.error[4]``, which runs through the APB unit beside the new cells, moved (0.3 ps). Standard-cell area rose from 6,184.7 to 6,186.4 um2, wire length from 344,625 to 344,782 um, and power fell from 88.25 to 88.19 mW on the workload run (an estimate, as the memories' power is stated). The synthesized netlist of the 1.1 RTL has 35,270 cells against 35,185.

Sign-off
--------

The ``signoff run`` inside ``make signoff`` ended::

    figures: bench_cycles_32x32=231 bench_cycles_4x4=7 bench_latency=8 synth_cells=35270 die_area_um2=21253
      core_area_um2=20615 cell_area_um2=6186.4 wire_length_um=3.4478e+05 power_mw=88.186 period_ns=0.889
      setup_slack_ns=0.028277 hold_slack_ns=0.007863 timed_endpoints=31132 exceptions=18 ...
    SIGNOFF FAIL bewick_cre (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

The proof that the ECO is the change and nothing else::

    PASS  frozen       6 of 6 items passed, 199 s
      ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
      cells_added 17, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 158
    PASS  equiv        6 of 6 items passed, 186 s     (against the synthesis of the 1.1 RTL)
    PASS  rtl          7 of 7 items passed, 1012 s    (against the 1.1 RTL)
    PASS  gatesim      24 of 24 items passed, 831 s   (synthesized and routed netlists, 231 and 7 cycles)
    PASS  lvs          7 of 7 items passed, 312 s

``frozen`` counts 158 nets with other wires than in release 1.0, against the 179 nets whose wires the ECO dropped: the other 21 were routed again as before. The bench that ``gatesim`` runs on the routed netlist reads ID after every reset and during traffic, so the routed netlist reads the register. ``record`` compared the run with run 16's ``runs/signoff.csv`` and passed on all 18 figures. DRC passed on the default draw of 44 of the die's 216 windows, which the command does not name, so it is not known whether the draw covers the new cells.

The failing check::

    FAIL  routing      4 of 6 items passed, 785 s
      fail rules/Corner_Spacing/M2: 1: _01009_ and _25132_ at 112.817 3.339 um
      fail rules/Corner_Spacing/M3: 4: _01202_ and net4040 at 87.903 2.190 um, _25174_ and scan_en at 84.951 3.300 um,
        _25174_ and scan_out_gated_8 at 84.987 3.300 um, net3779 and net4044 at 85.275 1.482 um

Every marker lies beside the new cells, and opens and shorts pass. The router reported none, because it checked its routes against the held nets' special wires. Those carry the segments and vias of each held net's wires but not the router's patch rectangles (81,429 in release 1.0's DEF), and ``_25174_``, routed again by the ECO, has a new M3 patch at the marker beside ``scan_en``. The missing patches are therefore the likely cause, but that is not shown. Copying the patches into the special wires, or checking the route's neighbourhood with the router after the held wires are back, is the next step.

The project's checks
--------------------

``make -k flow-check checks checks-fault handoff-check handoff-check-fault``, run by the same target after the sign-off, checked the floorplan and scan databases of release 1.0's build (the ECO leaves both as they were) and the ECO's repaired database, and saw each check fail on its bad input::

    scan_shift: 6925 flops on 16 chains, 519 shift cycles, 0 chains failing
    clock_report: clk insertion 283.7 ps (limit 350), skew 66.0 ps (limit 80)
    clock_slew: 6935 register clock pins, worst 35.61 ps at gen_bank[3].u_bank.u_regfile/rclk, limit 60.0 ps, 0 over
    slvt_share: SLVT share 10.21% (limit 28.0%)
    handoff: note  func: worst setup slack at SS 28.3 ps with bewick_cre.spef
    handoff: ok    model: clk clock tree path 183.7 to 248.0 ps in bewick_cre_SS.lib, 183.7 to 248.0 ps on the netlist
    handoff: ok    model: pclk clock tree path 96.7 to 110.5 ps in bewick_cre_SS.lib, 96.7 to 110.5 ps on the netlist
    handoff-check: pass in all four sessions

The clock figures equal run 16's, as the ``frozen`` check's unchanged clock tree leads one to expect. The ``pclk`` tree path grew by 0.2 to 0.3 ps, from the new wires beside it. Each project check and each hand-off check failed on its bad input for the stated reason (reset X, scan shift, clock report, clock slew, SLVT share, master rows, the LEF's pins, the SDC's objects and the model's clock tree paths). The last ``make signoff`` took 41 min and ended with exit 2, because the sign-off run did not pass.

Cost of a routed repair
-----------------------

The ID register needed no repair, so ``make eco-cost`` ran the repair stage once more on a copy of this run's ECO database with a hold margin of 9 ps, just above the worst hold slack of +7.9 ps, as the same clone's sign-off ran beside it. Repair inserted one buffer for slew and five hold buffers (five endpoints under 9 ps), and the same held-net route then routed 134 nets again::

    eco: 6 new or resized cells, 79847 of 80453 fill cells put back
    eco: 134 nets to route again
    [INFO DRT-0199]   Number of violations = 523.  ... 47, 26, 12, 12, 0
    eco: 39823 held nets given back their wires
    worst slack max 28.27, worst slack min 7.54
    stage time: 647.60 s

The route took six passes and 7 min 43 s on 12 threads, and the whole stage 10 min 48 s, against the 1 h 45 min of a rebuild from synthesis. Worst hold fell to +7.5 ps, below the margin, so the margin was not reached everywhere. The copy was not signed off, so whether its route carries the same kind of corner-spacing markers is not known.

Release
-------

``signoff run --release`` and ``signoff run --record`` were not run, because the sign-off did not pass. ``runs/signoff.csv`` still holds run 16's figures, and the hand-off folder of this run is not a release.

Not run or not checked
----------------------

- Release 1.1 is not signed off: ``routing`` fails on five corner-spacing markers.
- DRC outside the default draw of 44 windows, around the new cells included.
- The ECO route's marker cause (the held wires without the router's patches) is a reasoned guess that no run has tested.
- The repair stage's routed repair, measured on a copy, was not signed off.
- The ID logic had no mutant of the sign-off's draw. Nine hand-made mutants of a copy of the APB unit (value bits, decode, error) each failed the bench.
