Integration notes
=================

Bewick-CRE is delivered as a hard macro, placed twenty times in the transcoder and twice in each encoder core. ``make handoff`` gathers its views from the repaired database (``6_eco``) into ``build/handoff``, and ``make handoff-check`` reads them back as a top level does. This page tells you what the neighbours of the macro must do, what they can expect from it, and how to use each view.

Release 3.2
-----------

Release 3.2 (commit 950930d, run 37) is release 3.1 with two faults of the builder fixed. Snapshots can now be sent back to back with ``cdf_tvalid`` held high, and no power-up state can write the complete state mark before the core reset acts. The ID register reads 0x0C2E0302. Ports, pins, pin order, outline, floorplan, macro placement, power grid, memory clock gates, spare islands and ID cells are release 3.1's, and ``frozen`` finds no change of the first four, so it goes into the same site. Take new views from a build of this repository, because the netlist, SPEF, GDS and timing models all change.

Two flops (``u_write_guard``) are cleared by ``rst_n`` itself and gate every write of the master store, from power-up and from the moment ``rst_n`` falls until the second ``clk`` edge after it rises. They are on a ``clk`` scan chain behind scan multiplexers and keep the clear, so hold ``rst_n`` high during shift. The rest of the reset timing at the ports is release 3.1's. A snapshot is delivered once ``cdf_tready`` has been high at an edge after its final beat with ``rst_n`` high throughout the cycle before that edge (see the interface, section "Snapshots").

================================ ========================== ==========================
Figure                           Release 3.1 (run 34)       Release 3.2 (run 37)
================================ ========================== ==========================
Setup at SS                      +22.8 ps                   +22.0 ps
Hold at FF                       +5.5 ps                    +5.65 ps
Clock insertion / skew at SS     275.7 / 59.0 ps            282.9 / 70.7 ps
Memory clock pins at SS          216.7 to 248.0 ps          212.2 to 260.8 ps
IR drop VDD / VSS                0.86% / 0.73%              0.89% / 0.85%
Power, whole workload run        50.01 mW                   50.05 mW
Power, traffic window            56.61 mW                   56.64 mW
Power, dense stream              68.96 mW                   68.97 mW
================================ ========================== ==========================

Budget 69.0 mW an instance at SS for release 3.2 as for release 3.1, 1.38 W for twenty instances (the dense stream of ``make dense-power``). All these figures are estimates, because the memories have typical-only views and stated power. The dense stream stays 0.03 mW under the budget.

Release 3.1, the ECO-ready base
-------------------------------

Release 3.1 (commit 8312f50, run 34) is release 3.0 made ready for a metal-only change. Its ports, pins, pin order, outline, floorplan, macro placement, power grid and memory clock gates are release 3.0's, and ``frozen`` finds no change of the first four, so it goes into release 3.0's site with the same pin table, straps and abutment. Take new views from a build of this repository, because the netlist, SPEF, GDS and timing models all change. The function is release 3.0's apart from two points. The ID register reads 0x0C2E0301. ``rate_valid`` now goes low at the same edge as the ready outputs when ``rst_n`` falls, so no rate leaves after the third edge (see the interface, section "Resets").

Releases 3.0 and 3.1 have the two builder faults that release 3.2 fixes (design review R4.7 and R4.9).

================================ ========================== ==========================
Figure                           Release 3.0 (run 31)       Release 3.1 (run 34)
================================ ========================== ==========================
Setup at SS                      +3.5 ps                    +22.8 ps
Hold at FF                       +5.4 ps                    +5.5 ps
Clock insertion / skew at SS     274.8 / 59.3 ps            275.7 / 59.0 ps
Memory clock pins at SS          215.5 to 252.3 ps          216.7 to 248.0 ps
IR drop VDD / VSS                0.85% / 0.74%              0.86% / 0.73%
Power, whole workload run        48.92 mW                   50.01 mW
Power, traffic window            55.29 mW                   56.61 mW
Power, dense stream              67.20 mW                   68.96 mW
================================ ========================== ==========================

Budget 69.0 mW an instance at SS for release 3.1, 1.38 W for twenty instances. That is the dense stream of ``make dense-power``: one snapshot, then full 32x32 luma candidates back to back with ``eob`` 1024 and ``rate_ready`` high, which keeps the scanner and the memory clock pins running on more cycles than the workload's traffic window does. A transcoder that keeps an estimator busy with large transforms draws that much, and the traffic window's figure is the average of the workload run's mix. All these figures are estimates, because the memories have typical-only views and stated power.

Spare cells and ID cells
~~~~~~~~~~~~~~~~~~~~~~~~

Each spare island holds 14 LVT cells in two rows: two ``SDFHx1`` flops, one ``TIELOx1``, two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one each of ``BUFx4``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``AO22x1``. Every input is tied to the island's ``TIELOx1`` (net ``spare_NN_tie_low``), every gate output is open, and each cell is named ``spare_NN_`` and its role (``flop_0``, ``nand_1``, ``buf``). The flops are on scan chains and clocked like the block's registers, so a change that uses one keeps scan. The gates and ties are fixed and dont_touch. Releases 3.1 and 3.2 have these islands in the same places, and the chains below are release 3.2's (``make check-spares`` lists them):

============ ============== ========== ======= =============================
Island       Tie cell (um)  Flop clock Chains  Place
============ ============== ========== ======= =============================
``spare_00`` (90.2, 3.0)    ``pclk``   15      beside the APB block
``spare_01`` (99.3, 3.0)    ``pclk``   15      beside the APB block
``spare_02`` (116.1, 11.9)  ``clk``    0       grid
``spare_03`` (137.1, 11.9)  ``clk``    1       grid
``spare_04`` (158.1, 11.9)  ``clk``    1       grid
``spare_05`` (9.1, 31.9)    ``clk``    3       mouth of a south bank channel
``spare_06`` (43.8, 31.9)   ``clk``    3       mouth of a south bank channel
``spare_07`` (78.6, 31.9)   ``clk``    3       mouth of a south bank channel
``spare_08`` (95.1, 32.9)   ``clk``    4       grid
``spare_09`` (116.1, 32.9)  ``clk``    4       grid
``spare_10`` (137.1, 32.9)  ``clk``    4       grid
``spare_11`` (11.1, 54.0)   ``clk``    7       grid
``spare_12`` (32.1, 54.0)   ``clk``    7       grid
``spare_13`` (53.1, 54.0)   ``clk``    7       grid
``spare_14`` (73.4, 54.0)   ``clk``    7       grid
``spare_15`` (95.1, 54.0)   ``clk``    7       grid
``spare_16`` (116.1, 54.0)  ``clk``    8       grid
``spare_17`` (137.1, 54.0)  ``clk``    6, 8    grid
``spare_18`` (152.5, 73.7)  ``clk``    10      end of the master RAMs' gap
``spare_19`` (11.1, 75.1)   ``clk``    11      grid
``spare_20`` (32.1, 75.1)   ``clk``    11      grid
``spare_21`` (53.1, 75.1)   ``clk``    11      grid
``spare_22`` (73.4, 75.1)   ``clk``    11      grid
``spare_23`` (95.1, 75.1)   ``clk``    10      grid
``spare_24`` (116.1, 75.1)  ``clk``    10      grid
``spare_25`` (9.1, 87.8)    ``clk``    12      mouth of a north bank channel
``spare_26`` (43.8, 87.8)   ``clk``    13      mouth of a north bank channel
``spare_27`` (78.6, 87.8)   ``clk``    13      mouth of a north bank channel
``spare_28`` (95.1, 96.1)   ``clk``    13      grid
``spare_29`` (116.1, 95.8)  ``clk``    13      grid
============ ============== ========== ======= =============================

The release number (ID bits 15:0) comes from 16 pairs of ID cells, ``u_apb.gen_id[i].u_id_cell.u_tie_high`` and ``u_tie_low``, in a block just north of the APB cells. To change it in metal, move the read connection of a bit from one cell of its pair to the other; ``make rehearsal`` does this for the minor number. In a metal-only change a spliced gate costs about 40 to 60 ps of setup (94.4 ps on a lane path in run 33), so gate changes fit in the register block and the control paths. The record of run 34 gives each unit's endpoints with at least 60 ps.

Scan chains 0 to 14 now hold 483 or 484 flops and chain 15 holds 117, the spare flops included.

Release 3.0, the 1.2 GHz grade
------------------------------

Release 3.0 (commit 673108c, run 31) is the same design closed at 833 ps (1.2 GHz) at SS with 5% on-chip variation, for encoder cores that run at that clock. Its ports, pins, pin order, outline, floorplan, macro placement, power grid and memory clock gates are release 2.0's, and the sign-off's ``frozen`` check finds no change of the first four, so the transcoder can place either grade in the same site with the same pin table, straps and abutment. Release 2.0 (commit 3833db1, 889 ps) stays the grade for cores at 1.125 GHz. The function is release 2.0's apart from the ID register, which reads 0x0C2E0300, and one rule of the core reset: an ERROR event raised from the edge at which the synchronized reset first shows is discarded with the candidates that the reset discards (see the interface, section "Registers"). Take new views from a build of this repository, because the netlist, SPEF, GDS and timing models all change.

================================ ========================== ==========================
Figure                           Release 2.0 (run 27)       Release 3.0 (run 31)
================================ ========================== ==========================
Core clock                       889 ps (1.125 GHz)         833 ps (1.2 GHz)
Setup at SS                      +39.2 ps                   +3.5 ps
Hold at FF                       +7.9 ps                    +5.4 ps
Clock insertion / skew at SS     276.4 / 70.2 ps            274.8 / 59.3 ps
Memory clock pins at SS          206.2 to 237.4 ps          215.5 to 252.3 ps
IR drop VDD / VSS                0.84% / 0.74%              0.85% / 0.74%
Power, whole workload run        47.46 mW (8,136 ns)        48.92 mW (7,656 ns)
Power, traffic window            not measured               55.29 mW (5,762 ns)
================================ ========================== ==========================

Budget 55.3 mW an instance at SS for release 3.0, 1.11 W for twenty instances. The sign-off's figure, 48.92 mW, averages the whole workload run, whose first 1,782 ns hold the reset, the register checks and the first snapshot, while no candidate flows. The traffic window, from the first accepted header to the last rate taken (1,782 to 7,544 ns, ``make traffic-window`` and ``make window-power``), is how an instance runs in the transcoder, which keeps it busy. In that window the memories draw 43.0 mW, the clock tree 5.57 mW, the flops 2.91 mW, the logic 3.81 mW, and leakage is 2.50 mW. A stream denser than the workload run draws more, because the memory clock pins follow the traffic: with every memory clocked on every cycle, the 18 pins alone would draw 18 x 2.69 pJ x 1.2 GHz = 58.1 mW. For release 2.0 the sign-off's 47.46 mW stands, and its traffic window has not been measured. All these figures are estimates, because the memories have typical-only views and stated power.

At 833 ps a routed repair has no room: on release 2.0's layout it cost 21.6 ps of setup (``make eco-cost``). Release 3.0's repair stage therefore swaps cells between threshold voltages in place before anything else, and on run 31 one swap took setup from -0.8 ps to +3.5 ps with no wire changed.

Release 2.0
-----------

Release 2.0 gates the clock of each of the ten memories by the memory's own enables, which cuts the power of each instance from 88.19 mW (release 1.1, run 20) to 47.46 mW at SS on the workload run (run 26). The function is unchanged apart from the ID register, which reads 0x0C2E0200. The block is synthesized, placed, clocked and routed anew, but its ports, pins, pin order, outline, floorplan, macro placement and power grid are those of releases 1.0 and 1.1, and the sign-off's ``frozen`` check compares the first four with release 1.0's floorplan database. A top level built around release 1.1 therefore keeps its floorplan, pin table, supply straps and abutment. Take new views from a build of this repository (``make signoff`` or ``make handoff``), because the netlist, SPEF, GDS and timing models all change, and balance your clock against the new clock tree paths below.

A routed repair on release 2.0's layout costs about half an hour and a new extraction. On a copy with a 10 ps hold margin (``make eco-cost``, run 26's record), the repair added or resized 21 cells and routed 461 nets, and the router changed most of the clock nets on its way, so the stage routed 682 of them again with the tree's non-default rule. Routing stayed clean, and setup fell from +39.2 ps to +17.6 ps at SS, so expect new timing views after such a repair.

Earlier releases can be rebuilt from their commits: ``make release-1.0`` (commit d966e8a), ``make release-1.1`` (commit 4d78ad7) and ``make release-2.0`` (commit 3833db1), each checked against its recorded DEF checksum (release 1.1's only in its first and last eight digits).

Placement and pins
------------------

The macro is a rectangle of 177.282 by 119.880 um, of aspect 3:2, with its signal pins on four edges, on M4 at the west and east edges and on M5 at the north and south edges. The table gives each port group's edge and layer, and the span of its pin centres along that edge in run 16's abstract LEF. ``make handoff-check`` reads the first three columns, so keep one row per port group and write a new group's row above any wider pattern that would also match it.

============= ====== ====== ============================================================
Ports         Edge   Layer  Pin centres in run 16 (um), facing
============= ====== ====== ============================================================
``lvl_*``     west   M4     y 62.748 to 75.228, the quantizer
``hdr_*``     west   M4     y 59.292 to 75.324, the quantizer
``rate_*``    east   M4     y 26.076 to 30.780, low on the edge, the comparator
``cdf_*``     north  M5     x 82.332 to 126.684, the entropy coder
``apb_*``     south  M5     x 60.156 to 92.412
``scan_*``    south  M5     x 62.748 to 92.220
``clk``       south  M5     x 88.620, 0.48 um deep
``pclk``      south  M5     x 86.076
``rst_n``     south  M5     x 91.452
``presetn``   south  M5     x 90.204
============= ====== ====== ============================================================

Place the macro so that the quantizer abuts its west edge and the comparator its east edge, because the port budgets assume short wires on those interfaces. Both copies in a core can be placed in R0 or MY. A mirrored copy swaps west and east, so the neighbours must follow.

Abutment and keep-out
---------------------

The core stands 1.080 um inside the die on every side. That ring holds only the pins, which reach 84 nm in from the die edge (``clk`` 480 nm), and the ends of the block's straps, so the block needs no halo of its own and a neighbour's cells may abut the die edge where no pins are. The M5 tracks on either side of ``clk`` carry no pin, so that the clock's wider spacing is kept. Every edge carries pins, so leave a routing channel in front of each pin group for its top-level wires, and route into each pin along its own track, because neighbouring pins stand 96 nm apart (72 nm between their edges). The abstract obstructs M1 to M9 over the whole outline, so no top-level wire or cell crosses the block.

Supplies
--------

The block's grid has M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 straps, with its ``VDD`` and ``VSS`` pins on M8 and M9 (2 um straps every 6 um for each net). Continue your M8 and M9 straps on the same tracks across the macro's edges. The block's own drop is computed with the supplies fed only at the ends of those straps, at the block's edges, and no bump over the block. In run 26 that drop is 0.84% of the supply on VDD (5.3 mV) and 0.74% on VSS (4.7 mV), so about 2.2% of the 3% is left for the path from the bump to the block's edge. Release 1.1 dropped 1.71% and 1.44% (run 16), before its memory clocks were gated. These figures are estimates, because the memories' power is their stated figure added to their Liberty power. The static IR-drop limit of 3% applies to the whole path from the bump, so the drop inside the macro must be subtracted from your own budget.

Each instance draws 47.46 mW at SS on the workload run of run 26, 37.38 mW of it in the ten memories, so the twenty instances draw about 0.95 W (release 1.1: 88.19 mW and 1.76 W). Of the memories' share, 22 mW is their stated power (2 mW a bank, 3 mW a master macro), 1.29 mW is leakage, and 14.03 mW is clock-pin energy, about 1.69 mW for each bank and 0.24 mW for each master macro. The clock-pin energy follows the traffic: every level beat clocks all eight write ports, every scan cycle clocks the banks that its segment reads, and the masters run only during snapshots, reloads and the state mark read. A workload with more traffic than the workload run therefore draws more, up to 54.5 mW more than the idle figure if every memory were clocked on every cycle. These figures are estimates for the same reason.

Clocks and resets
-----------------

``clk`` must come from the same balanced tree that clocks the quantizer and the comparator, with the macro's own insertion delay (at most 350 ps at SS) balanced against theirs. ``pclk`` is asynchronous to ``clk`` and may be stopped while no register access is made.

In run 31 (release 3.0) the timing models carry the clock tree path from the ``clk`` pin as 180.8 to 238.3 ps at SS and 115.7 to 161.2 ps at FF (rising edge), and ``pclk``'s as 96.4 to 108.9 ps at SS and 64.0 to 68.8 ps at FF (run 26, release 2.0: 172.7 to 241.2 and 112.8 to 156.0 ps for ``clk``). They cover every flop and memory clock pin, without derates, and ``make handoff-check`` finds them within 2 ps of the hand-off netlist timed with its SPEF. Balance the quantizer's and the comparator's clock against these values. The project's clock report gives 215.5 to 274.8 ps at SS in run 31 (skew 59.3 ps; run 26: 206.2 to 276.4 ps, 70.2 ps), because it counts the driving cell that the sign-off constraints put on the ``clk`` port, which the models leave out for your own tree to supply.

Each memory clock pin is driven by its own clock gate (``ICGx6p67DC_ASAP7_75t_L``) placed beside the pin and fed from the net that clocks the nearest register clock gate. The memory pins are the earliest sinks of ``clk``, at 215.5 to 252.3 ps at SS in the project's clock report of run 31, against 216.9 to 274.8 ps at the flops, and their clock-pin slew is at most 26.3 ps at TT (run 26: 206.2 to 237.4 ps, against 215.0 to 276.4 ps, and 26.4 ps). Release 1.1 clocked them at about the same time through a buffer in the same place (217.7 ps at the earliest in run 16).

Runs 13 to 15 wrote their models without reading the extracted parasitics back, so their clock tree paths (122.5 to 171.7 ps at SS in run 15) and their arcs lacked the wires. Do not use views from those runs.

At FF, hold into the block from its input ports has at least 10.3 ps of slack with the port budgets of the constraints, and hold at the outputs at least 39.9 ps (``apb_prdata[26]``), in run 31. The block keeps 5.4 ps of hold at its worst internal endpoint (a scan input) and 7.5 ps at the memory pins, so a top level that times the block flat loses that margin first. Release 2.0 kept 7.9 ps and 14.2 ps (run 26).

``rst_n`` is the ARESETn of the level, header, CDF and rate streams. When you assert it, the quantizer must restart at a candidate boundary, the entropy coder at a snapshot boundary, and the comparator must drop any rate that it has not taken. The master tables survive the reset, and the block accepts headers again as soon as its state mark says that the last snapshot was complete. ``presetn`` resets only the registers.

Scan
----

The block has 16 scan chains, stitched in placement order, with one ``scan_en`` for all of them. Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``pclk`` registers. In scan shift mode every port gets 4 ns of its 10 ns period on each side.

====== ======== ===============================
Chains Clock    Flops in each chain (run 37)
====== ======== ===============================
0-14   ``clk``  483, and 484 in chains 7, 13 and 14
15     ``pclk`` 117
====== ======== ===============================

The chain ends are ``scan_in[n]`` and ``scan_out[n]``. Each ``scan_out`` is gated by ``scan_en``, so it stays low in functional mode. Loading every chain takes 484 shift cycles. The write guard's two flops are on chain 13 and are cleared by ``rst_n``, so hold ``rst_n`` high while shifting.

Throughput
----------

A candidate occupies the scanner for the larger of its scan time and its write time. A full 32x32 takes 231 cycles at five lanes and a full 4x4 takes 7. A 32x32 with few coded levels still takes 128 cycles, because all its levels must be sent. Send small-``eob`` candidates of large sizes sparingly if you need the full rate.

The rate of a candidate appears 8 cycles after its last segment issues. A candidate whose table set (size context, plane or end-of-block class) differs from the one before it waits 24 cycles for a reload. Group candidates of one size and plane where you can.

Snapshots
---------

Send a snapshot once a superblock. It takes about 1,560 cycles, because the builder converts one CDF value a cycle. While it arrives, headers of the current table set are still accepted, and a header of another set is held until the snapshot's final beat. Rates of candidates accepted before the final beat use the previous snapshot. A snapshot can only start once every candidate of the previous epoch has issued.

Hand-off folder
---------------

``make handoff`` empties ``build/handoff`` and copies into it the views below. Nothing in the folder is committed. The views are written by ``flow/views.tcl`` from the repaired database in one OpenROAD session for each corner and mode, so that the fast model never takes the slow clock to output. The SS shift session also writes the shift constraints. Each session extracts the parasitics and reads them back before it reads the constraints, so that the models and the constraints' reference registers are timed with the wires.

=========================== =====================================================================
File                        Contents
=========================== =====================================================================
``bewick_cre.gds``          layout of the repaired database, with the ten memories as empty cells
``bewick_cre.lef``          abstract: outline, signal and supply pins, obstructions
``bewick_cre_SS.lib``       functional timing model at SS (0.63 V, 100 C)
``bewick_cre_FF.lib``       functional timing model at FF (0.77 V, 0 C)
``bewick_cre_shift_SS.lib`` scan shift timing model at SS
``bewick_cre_shift_FF.lib`` scan shift timing model at FF
``bewick_cre.v``            final netlist
``bewick_cre.spef``         parasitics of the final routing, for both corners
``bewick_cre_func.sdc``     functional constraints as written for the built block
``bewick_cre_shift.sdc``    scan shift constraints as written for the built block
``MANIFEST``                each file with its stage, commit, writer, sha256 and size
``SHA256SUMS``              the same sums, for ``sha256sum -c SHA256SUMS``
=========================== =====================================================================

The manifest names the database and its sha256, and the commit of the checkout when the folder was gathered, with the number of tracked files that differed from it. A build from a clean checkout by ``make signoff`` gives a manifest whose commit is the one that every view was made from.

Using the views
---------------

Floorplan and route the top level with the ASAP7 tech LEF and ``bewick_cre.lef``. The abstract obstructs M1 to M9 over the whole outline, so no top-level wire crosses the macro, and every signal pin is reached at its edge. The supply pins are the block's M8 and M9 straps. In run 16 they stop 1.080 um inside the outline on M8 (x 1.080 to 176.202 um) and 1.071 um inside on M9 (y 1.071 to 118.809 um), so your straps must be extended onto the pin ends.

Time the top level in functional mode with ``bewick_cre_SS.lib`` and ``bewick_cre_FF.lib``, one per corner. Each model is a cell ``bewick_cre`` in a library of the file's name. The models carry the macro's clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` and ``pclk``, which OpenSTA counts into each check and each clock to output, and which a clock tree tool can balance against. Clock to output is tabulated against load. Setup and hold are single values, computed with the ``BUFx2_ASAP7_75t_L`` driver that the SDC puts on every input but the clocks. ``scan_en`` has no arc, because the functional SDC holds it at 0 by case analysis (and the shift SDC at 1), so keep it static while a mode runs. ``scan_out`` has no arc either, because it is held low in functional mode.

Time scan shift in the same way with ``bewick_cre_shift_SS.lib`` and ``bewick_cre_shift_FF.lib``, with your shift clocks on ``clk`` and ``pclk``. The shift models are written under ``bewick_cre_shift.sdc``, which holds ``scan_en`` at 1, so ``scan_en`` has no arc in them either. Every ``scan_in`` bit has setup and hold and every ``scan_out`` bit a clock to output, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``. Each other port has the arcs that shift mode times, on the clock of its interface, and the clock tree paths are those of the functional models. Note that the shift views need a copy of the kit's clock gate Liberty, described below, and that a top level which times the block's netlist in shift mode needs it too.

To time the block inside its neighbours, read ``bewick_cre.v`` with the ASAP7 and memory Liberty views, ``bewick_cre.spef`` and one of the two SDC files, in shift mode with the copy of the clock gate Liberty described below. The SDC files need nothing else: each input and output delay counts from the clock pin of the register nearest the mean clock arrival (``-reference_pin``), which is how the budgets below are defined. In run 31 the sign-off gives 3.5 ps of setup at SS at 833 ps, on a path inside lane 2 from ``context_base_select`` to ``terms_base`` (run 26, release 2.0 at 889 ps: 39.2 ps, from the write side's head pointer into the scanner). On a path from an input port the two differ by the clock port's driving cell. The hand-off SDC files have none, while the sign-off times ``clk`` through a ``BUFx2_ASAP7_75t_L`` driver, whose late delay on the way to the reference register and early delay on the capture clock differ by about 9 ps, and no reconvergence credit removes that, because the input delay counts from another register. That was the difference in run 15, whose worst path started at ``cdf_tvalid`` (26.5 against 18.8 ps). Take the sign-off's figure for the block alone.

ASAP7 has a single set of extraction rules (``rcx_patterns.rules``, with one density model) and no rules for a slow or fast corner. The SPEF is therefore one extraction, to be read at both corners. In runs 13, 15 and 16 it is the same as the sign-off's own extraction apart from its header.

Merge ``bewick_cre.gds`` with the memories' layouts before you run DRC or LVS at the top level. The block's GDS holds them as empty cells, as the memory kit ships no layout.

Scan shift and the clock gates
------------------------------

The kit's clock gates pass no rising edge in OpenSTA while ``scan_en`` is held at 1. Each ``ICGx*`` cell has three CLK to GCLK arcs: a falling arc with the condition ``(ENA) + (!ENA * SE)``, a falling arc with ``!ENA * !SE``, and one arc without a condition, which is the only one with a rising edge. OpenSTA disables an arc without a condition as soon as case analysis makes the condition of another arc between the same pins true (``isCondDisabled`` in its ``search/Sim.cc``). With ``SE`` at 1 the first condition is true, so the rising arc goes, and every register behind a gate is left without an edge to launch or capture on. A gate whose ``ENA`` is held at 1 would lose its rising arc in the same way in functional mode, but in that mode the rising edge reaches every register of the block (``make handoff-check``).

This was shown on the APB read-data gate ``u_apb.u_read_gate.u_icg`` in an OpenROAD session with the repaired database of release 1.1, the SS Liberty and the extracted SPEF, once under each SDC:

========================================================== =============================== ====================================================
Command                                                    ``bewick_cre_func.sdc``         ``bewick_cre_shift.sdc``
========================================================== =============================== ====================================================
``report_constant`` on ``SE``                              0                               1
``report_edges -from CLK -to GCLK``, arc without condition enabled, rise 18.32 to 20.20 ps Disabled by constant
``report_edges``, arc with ``(ENA) + (!ENA * SE)``         enabled, fall only              enabled, fall only
``report_disabled_edges``, CLK to GCLK                     none                            ``CLK GCLK constant SE=1``, and the ``!ENA*!SE`` arc
``get_property`` ``clocks`` of ``GCLK``                    ``pclk``                        ``pclk``
``arrival_max_rise`` at ``GCLK``                           66.9 ps                         -INF (fall 5,089.2 ps)
========================================================== =============================== ====================================================

``report_clock_properties`` lists ``clk`` and ``pclk`` in both sessions, so the clock reaches the gate and only its rising arc is lost. With release 3.0's hand-off SDC files it gives periods of 833 and 5,000 ps in functional mode and 10,000 ps for both clocks in shift mode. Timed flat with the kit's Liberty and ``bewick_cre_shift.sdc``, 6,340 of the block's 6,935 register clock pins get no rising edge, and a shift model written that way lacks the arcs of 107 ports (``apb_prdata``, ``apb_pslverr``, ``rate_data``, 12 ``scan_in`` and 14 ``scan_out`` bits).

The shift views are therefore written with a copy of the kit's SEQ Liberty in which ``scripts/clock_gate_liberty.py`` removes the condition ``(ENA) + (!ENA * SE)`` from each ICG cell's CLK to GCLK arc and changes nothing else. ``flow/views.tcl`` writes the copy for its corner in ``build/flow/views/liberty`` at view time. With the copy, the rising edge reaches every register clock pin in shift mode, and every port but the unread inputs and ``scan_en`` has its arcs. A copy of the Liberty was chosen over constraints that keep the case analysis off the gates, because a top level can make the same copy for its own clock gates, and ``bewick_cre_shift.sdc`` stays the file that the sign-off reads.

To time the block's netlist in shift mode, make the copy of the LVT and SLVT SEQ Liberty at each corner and read it in place of the kit's::

   python3 scripts/clock_gate_liberty.py \
     $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
     liberty/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

The script stops unless it finds the condition exactly once in every ICG cell. A plain OpenSTA session that reads the kit's own Liberty with ``bewick_cre_shift.sdc`` still leaves those registers and the 107 ports untimed, so do not take its slack as a check of them. The sign-off's own shift run times them (5.71 ns of output setup slack at SS in run 26 at the worst output).

Timing views
------------

The port budgets count from the mean clock arrival at the port registers. The outside of the macro has 320 ps on the level and header interfaces, 355 ps on the rate port, 440 ps on the CDF stream, 40% of the period on the scan ports (333 ps at 833 ps, 356 ps for release 2.0) and 2.5 ns on APB in functional mode, and 4 ns on every port in scan shift mode. The models of both modes are written without a driving cell on the clock ports, because a driver would add about 25 ps to every arc. ``flow/views.tcl`` stops if either SDC gives a clock port a driver.

``make handoff-check`` checks at SS that each model leaves the outside its mode's shares. A top level can balance the clock pin anywhere between the model's minimum and maximum clock tree path (``Lmin``, ``Lmax``), so the check takes the worse end for each direction. With ``P`` the period, ``U`` the setup uncertainty (30 ps), ``S`` the model's setup time and ``C`` its clock to output at 3 fF, the outside has ``P - U - S - Lmax`` on an input and ``P - U - (C - Lmin)`` on an output. OpenSTA, timing the model with an ideal clock, counts ``Lmin`` at capture and ``Lmax`` at launch, so a port passes when its slack against its share is at least ``Lmax - Lmin``. Run 31's functional model at SS, at 833 ps, gives for the worst port of each interface (``make handoff-check`` in the fresh clone of run 31's record):

=========== ==== ===== ============ ================ ============= ==========
Ports       Dir  Clock S or C (ps)  Lmin to Lmax     Outside (ps)  Share (ps)
=========== ==== ===== ============ ================ ============= ==========
``lvl_*``   in   clk   122.1        180.8 to 238.3   442.6         320
``lvl_*``   out  clk   430.6        180.8 to 238.3   553.2         320
``hdr_*``   in   clk   168.8        180.8 to 238.3   395.9         320
``hdr_*``   out  clk   440.6        180.8 to 238.3   543.1         320
``rate_*``  in   clk   149.3        180.8 to 238.3   415.3         355
``rate_*``  out  clk   396.9        180.8 to 238.3   586.8         355
``cdf_*``   in   clk   61.4         180.8 to 238.3   503.3         440
``cdf_*``   out  clk   398.1        180.8 to 238.3   585.6         440
``scan_in`` in   clk   26.2         180.8 to 238.3   538.5         333
``scan_in`` in   pclk  27.7         96.4 to 108.9    4,833.4       333
``apb_*``   in   pclk  272.3        96.4 to 108.9    4,588.8       2,500
``apb_*``   out  pclk  236.1        96.4 to 108.9    4,830.3       2,500
=========== ==== ===== ============ ================ ============= ==========

The tightest interface is the header input, with 75.9 ps over its share, then the rate input (60.3 ps) and the CDF input (63.3 ps). Release 2.0's models, read at 833 ps, would have left the rate input only 7.7 ps. A negative setup time would mean that the input may change after the clock edge at the pin, because the clock reaches the capturing register later than the data.

In scan shift mode both clocks have a 10 ns period and every port has a 4 ns share each way. On run 31's build, the SS shift model gives, for the worst port on each clock (``make handoff-check``):

===== ==== ================== ============ ================ ============= ==========
Clock Dir  Worst port         S or C (ps)  Lmin to Lmax     Outside (ps)  Share (ps)
===== ==== ================== ============ ================ ============= ==========
clk   in   ``hdr_size[4]``    168.8        180.8 to 238.3   9,562.9       4,000
clk   out  ``scan_out[13]``   461.5        180.8 to 238.3   9,689.2       4,000
pclk  in   ``apb_paddr[11]``  272.3        96.4 to 108.9    9,588.8       4,000
pclk  out  ``scan_out[15]``   242.2        96.4 to 108.9    9,824.2       4,000
===== ==== ================== ============ ================ ============= ==========

The input figures are the functional model's for the same ports. The kit's scan flops keep a setup and hold check on ``D`` without a condition beside the checks that depend on ``SE``, so shift mode also times the functional paths into them, and the sign-off does the same.

Checking the hand-off
---------------------

``make handoff-check`` runs six OpenROAD sessions on ``build/handoff`` and prints a line for each item and a summary for each session. It fails if any item fails or if a session can't read what it needs. Four sessions, one for each mode at SS and at FF, read the ASAP7 tech and cell LEFs, ``bewick_cre.lef`` and that mode's model at that corner, and link a top level with one instance of the block. They check that:

- the LEF macro is the size of the die in the final DEF (at SS),
- every port of the netlist has a LEF pin on the edge and layer that the pin table gives, and the LEF has no other signal pin (at SS),
- every port has a Liberty pin with arcs from its clock: setup and hold on an input, clock to output on an output and a clock tree path on a clock. ``rst_n`` and ``presetn`` need only setup, as they have no hold check. Inputs that the sign-off configuration lists as unread and ``scan_en`` may lack arcs, and so may ``scan_out`` in the functional models, and each is reported. In the shift models every scan port must have its arcs,
- each port leaves the outside its share, as derived above (at SS). The resets have no share, because their bound lies inside the block.

The other two sessions read ``bewick_cre.v`` with the ASAP7 and memory views at SS. The shift session reads the SEQ Liberty from the copy described above, which the target writes from the kit with ``scripts/clock_gate_liberty.py`` in ``build/checks/handoff/liberty``, as a top level would. Each session checks that every object that its SDC file names is in the netlist and that the file reads no other file, and times the netlist with the SPEF under that SDC. It fails on negative setup slack at SS, and on any register clock pin that the rising clock edge does not reach. It also compares the clock tree paths of its mode's SS model with the netlist's clock latency (rising edge, without derates) and fails if either end differs by more than 2 ps.

``make handoff-check-fault`` moves ``rate_valid`` 1 um in from the east edge in a copy of the LEF, names a register that the netlist lacks in a copy of the functional SDC, shortens the clock tree paths of a copy of the SS model by 30%, takes the arcs of ``apb_pslverr`` out of a copy of the SS shift model, and times the shift SDC with the kit's own SEQ Liberty in place of the copy. Each check must fail for that reason. On release 1.1's build the last one found 6,340 of the 6,935 register clock pins without a rising edge, and a netlist clock latency at ``clk`` of 183.8 to 227.6 ps against the shift model's 183.7 to 248.0 ps.
