Design review
=============

The plan was reviewed against the requirements before design work started. Each finding below comes with the case that showed it, and was fixed in the plan before the RTL was written. No requirement was eased. The last column names the testbench run or flow run that covers the finding. Run names are the ``+test=`` names of ``tb/bewick_cre_tb.sv`` and the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64x64 luma candidate with a level of 3 at (2, 2) took its range costs from a set for size context 4, but AV1 selects the range CDF by ``min(txSzCtx, 3)``.
     - high
     - The master keeps four range sets a plane, and size context 4 reads set 3.
     - ``sizes``: codes 4, 11, 12, 17 and 18 with levels from 3 to over 15.
   * - R2
     - Three 32x32 candidates on the loaded set, the third accepted before a snapshot starts, reloaded the new snapshot because the tables were marked stale when it ended.
     - high
     - Headers carry a snapshot epoch, a reload is due when the epoch or the set differs, and the builder writes only after every earlier candidate has issued.
     - ``snapshots``: a snapshot arriving while same-set and other-set candidates wait, checked against the acceptance-order rule.
   * - R3
     - With ``hdr_ready`` low for the whole snapshot, the scanner idled for about 390 cycles a superblock.
     - medium
     - Headers of the same table set keep being accepted during a snapshot; only one that needs another set is held.
     - ``snapshots``: idle cycles of the rate stream across a snapshot.
   * - R4
     - A full 4x4 luma followed by an 8x8 luma could be charged the 8x8's end-of-block costs, because the reload could write before the 4x4 reached S7.
     - medium
     - The end-of-block and DC-sign costs are read when the first segment issues and travel with the candidate.
     - ``snapshots`` and ``sizes``: alternating sizes and planes with ``eob`` in every end-of-block class.
   * - R5
     - Full 32x32, then 32x32 with ``eob`` 3, then full 32x32: the third can only be written once the first frees its buffer, so it issues about 130 cycles after the first's last segment, not on the next cycle.
     - medium
     - The issue and buffer-release rules are stated, a candidate takes the larger of its write and scan time, and the figures are measured on full candidates.
     - ``extremes``: the schedule of the full, small and full sequence against the issue rule.
   * - R6
     - With two diagonal stores, the first segment of diagonal 30 of a full 32x32 overwrote rows still needed by the next segment of the same diagonal.
     - medium
     - Three diagonal stores rotate at each diagonal boundary.
     - ``extremes``: full 32x32 and 16x32 with random levels in every row; mutants over the gather.
   * - R7
     - ``cdf_tlast`` on beat 200 of 390 left about 80 rows rewritten and ``hdr_ready`` waiting for a last row that never came.
     - high
     - An early ``cdf_tlast`` ends the snapshot there, whole rows stay, an error bit is set and a new epoch starts. A missing one ends it at the expected beat and later beats are dropped.
     - ``snapshots``: a short and a long snapshot, each followed by candidates.
   * - R8
     - A core reset with a complete snapshot in the master waited for a new snapshot, which the entropy coder only sends after it has the rates: a deadlock.
     - high
     - A state mark in row 255 says whether the master is complete, and is read after a core reset.
     - ``reset_core``: a reset in mid-traffic with a header in the first cycle after it, and a reset in mid-snapshot after which headers wait.
   * - R9
     - A core reset after 60 of 128 beats would shift every later candidate if the sender kept going, and an unused size code implied no beat count.
     - high
     - ``rst_n`` is the ARESETn of all four streams, so senders restart at a boundary. An unused size code takes beats up to ``lvl_tlast``.
     - ``reset_core`` (restart at a boundary) and ``invalid`` (unused size code with several beats).
   * - R10
     - A beat accepted at the edge where the synchronized reset clears the input registers would be lost, and for ``presetn`` the window was long enough for an APB write.
     - medium
     - The readies, ``apb_pready`` too, are driven low from the reset synchronizer one cycle ahead of the domain.
     - ``reset_core`` and ``reset_apb`` with every valid held high through the reset, and the four-state reset simulation.
   * - R11
     - ICGs ahead of the table rows, 50 fF of bank clock pins on a leaf and 185 um to the north-west banks gave 358 to 376 ps of insertion against 350.
     - high
     - Clock wires estimated on M5, SLVT clock buffers and gates within the 28% cap, gates cloned per leaf cluster, one leaf driver per macro.
     - The first clock tree run, with the insertion and skew script over every flop and macro clock pin.
   * - R12
     - An LVT scan flop's 77 to 93 ps clock to output and 23 ps setup, with uncertainty, derate and skew, left 654 ps, not the 720 ps budgeted.
     - medium
     - Every stage is budgeted at 650 ps and split where it is over.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty within 5% of the period.
   * - R13
     - The starting utilization was counted without the macros, which read 57% by the tools' count on the planned outline.
     - medium
     - 46% counts standard cells and macros over the core, about 189 by 126 um. A script reports both figures.
     - The floorplan check in CI, which fails when the starting utilization is more than a point off 46%.

Review of the changes
---------------------

The lane count, the registered hold decision, the gate on a new snapshot's first beat and the reset rules were reviewed again in the same way once the RTL had been written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A header of set X is accepted in epoch 0, snapshot 1 ends with no header that needs tables, and during snapshot 2 a header of set X passes the hold rule. It belongs to epoch 1 and must reload, but the builder is already overwriting set X.
     - high
     - The hold rule compares with the last header that needed tables only if it was accepted after the previous snapshot ended (the ingress forgets the set when the epoch advances).
     - ``snapshots``: a same-set header during the second of two snapshots with no header between them.
   * - R15
     - The hold window was stated from edges that the registered readies cannot see: a header at the edge after the final beat, and ``cdf_tready`` after a dropped ``cdf_tlast``.
     - medium
     - The ready flops take the first and final beats from the port in the cycle before, so the window is exact and ends at the final beat's edge. A header at the next edge belongs to the new epoch. ``cdf_tready`` is low for one edge after a dropped ``cdf_tlast``.
     - ``snapshots``: headers around the final beat; the long snapshot's dropped beats.
   * - R16
     - A core reset between a snapshot's final beat and its complete mark leaves the mark open, and the entropy coder, whose transfer ended, sends nothing more: a deadlock.
     - high
     - A snapshot is delivered only once ``cdf_tready`` rises again after its final beat. The entropy coder sends an undelivered snapshot again after a core reset.
     - ``reset_core``: a reset in mid-snapshot, after which headers wait for the resent snapshot.
   * - R17
     - A rate taken at the third edge after ``rst_n`` falls was said never to be returned.
     - low
     - The interface states that a rate taken up to that edge has been returned.
     - ``reset_core`` with ``rate_ready`` high through the reset.
   * - R18
     - After a core reset the mark read and a new snapshot's open mark could meet on row 255 in either order. A status read during a long core reset had no stated value.
     - low
     - The mark is read before the builder writes anything. Status and counts keep their last transferred values through a core reset.
     - ``reset_core``: a snapshot right after a reset with a complete master.

Third review of the snapshot rules
----------------------------------

The hold rule and the core reset were reviewed once more against the plan, this time with a directed run for each case. Two cases were already handled by the rules of the second review, and one showed a fault in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - While a snapshot is open, a header of the held set is accepted into an empty pipeline. ``hdr_ready`` was decided from that header in the cycle before, so it stayed high for one more cycle, and a header of another set that followed at once was accepted on its first cycle in the old epoch. It then reloads from rows that the builder may already have overwritten.
     - high
     - An accept while a snapshot is open drops ``hdr_ready`` for the next cycle, so every header is compared before it is accepted, as the interface states.
     - ``hold_rule``: a luma header accepted into an empty pipeline with a chroma header right behind it (failed before the fix).
   * - R20
     - An all-zero chroma header follows a luma header, and a coded chroma header arrives during the next snapshot. It matches the previous header's set, but the flops hold luma tables.
     - high
     - Already handled. Only a header that needs tables sets the compared set, and the set is forgotten when a snapshot ends (R14).
     - ``hold_rule``: the chroma header waits for the final beat. ``snapshots``: two snapshots with no header between them.
   * - R21
     - A core reset between a snapshot's final beat and its complete mark leaves the mark open, and the entropy coder has nothing more to send. The delivery rule of R16 covers this, but a reset that fell 3 to 5 edges after the final beat still let the builder write the complete mark while ``cdf_tready`` stayed low, so the block accepted headers before the resent snapshot ended.
     - high
     - The delivery rule stays, and the mark stays, so a reset with a complete master needs no new snapshot. The early reset now blocks every master write, and ``cdf_tready`` rises in the cycle that writes the complete mark, so the mark is written only when the ready was seen high. Since release 3.2 a reset whose ``rst_n`` falls in that cycle may also stop the write (R4.9).
     - ``reset_mark +reset_delay=3``: a reset 4 edges after the final beat, which failed before the fix. The same run without the delay (1 edge after) passes too, and is not in the bench list, which holds at most 12 runs.

Review of release 2.0
---------------------

Release 2.0 gates each memory clock pin with the enable of that pin (see the plan, sections "Memory clock gates" and "Power"). The change was reviewed against the requirements, against the plan including its release 2.0 sections, and against release 1.1, the released design. No functional fault was found. Each memory enable comes from a reset flop, and the enable of the master store is held at 1 during a core reset, so the state mark is still read. The findings concern the physical design of the gates and the power estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2.1
     - A bare ``ICGx1`` driving a memory clock pin (about 25 to 28 fF) gives about 160 ps of delay and a 325 to 348 ps transition at SS (about 210 to 224 ps at TT). That is four times the 60 ps clock-pin slew limit at TT and beyond the 227 ps maximum transition of the macro. Because ICG cells are dont-use, no repair upsizes the gate.
     - high
     - Each memory gate uses the strong ``ICGx6p67DC`` cell, which is taken off dont-use for these 18 instances only, and is placed at the pin.
     - The clock-pin slew check at TT (``make check-clock-slew``) and the clocks and electrical checks of the sign-off on all 18 memory pins. Run 26: at most 26.4 ps at a memory pin at TT.
   * - R2.2
     - In release 1.1 the memory pins are the earliest sinks, driven through an LVT ``BUFx12`` leaf driver (about 50 ps at SS and 29 ps at FF), which keeps hold buffers off the macro inputs. A weak gate in its place moves them about 117 ps later. Skew then passes 80 ps, about 1,300 macro inputs fail hold at FF, and the S1 read path loses 117 ps of setup.
     - high
     - Each memory gate is fed from the net that fed the leaf driver in release 1.1 (the net clocking the nearest register gate), with a delay within about 5 ps of the old buffer. The macro-input hold margin is derived again from the new tree.
     - The clock insertion and skew report (``make check-clock``), the hold correlation script at FF, and the sign-off timing on the routed layout. Run 26: memory pins at 206.2 to 237.4 ps at SS, the earliest sinks, skew 70.2 ps, and +14.2 ps of hold at the macro inputs at FF.
   * - R2.3
     - The clock-tree stage found the macros on the net of port ``clk``. With gates in front of them, it would report 0 macros without an error, and its gate cloning would move each memory gate to the lower-left corner of its macro, 26 to 34 um from the pins.
     - medium
     - A step before the cloning finds the 18 memory gates by their macro sinks, places each at the clock pins of its macro and leaves them out of the cloning. The step stops unless it finds exactly 18 gates.
     - The gate count in the stage and the layout picture. ``make cts-gate-fault`` runs the stage on a database with one gate removed, where the stage must stop. On run 26's placed database it stopped with "17 memory clock gates found, 18 expected", and CI runs it.
   * - R2.4
     - The duty figures in the plan were wrong. The scanner runs in 73% of the cycles (not 63%), a segment reads 4.2 banks on average (not at most five), and the masters run in 11% of the cycles (not under 10%). The total of 53.4 mW stands. If all banks were read in every scan cycle, however, the block would draw 61.8 mW, and the 62 mW goal therefore depends on the per-bank read enables.
     - low
     - The plan states the corrected figures.
     - The power figure of the sign-off on the workload run, with the clock-pin power of each memory read from its instance table and compared with the estimate in the run record. Run 26: 47.46 mW, and 14.03 mW of memory clock-pin power against 14.0 mW estimated for the same run length.

Review of release 3.0
---------------------

Release 3.0 closes the same design at 833 ps (see the plan, section "The 1.2 GHz grade"). The change was reviewed against the requirements, the plan and release 2.0 (run 27). Rows R3.1 to R3.5 come from the review of the plan. Rows R3.6 and R3.7 were found while the release was built, by the locked testbench at 833 ps and by the failing-endpoint classes of the trial builds (runs 28 to 31).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3.1
     - A spare latency stage fails the testbench, which fixes the window at exactly 8 cycles (``LATENCY = 8``). One register in S6 makes the workload print latency 9 and fail, and the schedule check then derives every issue edge one cycle late.
     - high
     - The window stays 8 cycles and every path closes in its stage. No register is added on the rate path or in a one-cycle recurrence.
     - ``bench``, ``gatesim`` and the figure ``bench_latency`` of the sign-off at 833 ps (latency 8).
   * - R3.2
     - ``flow/config.mk`` set ``ABC_CLOCK_PERIOD_IN_PS = 889``, and the flow reads the SDC's period only when it is unset, so the first grouping of failing endpoints would have been made on a netlist mapped for the old clock. The frozen outline also leaves about 200 um2 of cell growth before the floorplan check's 46 +/- 1% fails.
     - medium
     - ABC maps for 833 ps. Each trial record gives the synthesized area and the starting utilization against the outline. No new bound was needed: every release 3.0 build started between 45.86% and 46.10%.
     - The floorplan check (``make flow-check``) and the trial records (run 28).
   * - R3.3
     - The sign-off's ``equiv`` and ``rtl`` compare the netlists with the new RTL only. A restructured issue recurrence that changed one corner of the issue rule would pass both.
     - medium
     - Each RTL module changed since release 2.0 is proven equivalent to release 2.0's with Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``, ``equiv_status -assert``), with the intended changes undone in the copies first: the ID numbers, and the reset term of the status crossing (R3.6). The restructured ``cre_reduce`` is proven with no edit. The top is proven flat, so its proof covers the whole block with the memories' models (about 15 minutes).
     - ``make check-equiv-release``, part of ``make checks``: ``bewick_cre``, ``cre_apb``, ``cre_reduce`` and ``cre_status_crossing`` proven (127,121, 85, 352 and 265 ``$equiv`` cells). Its fault run leaves the ID numbers unequal and fails on 1 unproven cell of ``cre_apb``.
   * - R3.4
     - Runs 26 and 27 recorded only the first and last eight digits of the repaired DEF's sha256.
     - low
     - ``make release-2.0`` builds commit 3833db1 and fails unless its repaired DEF has the sha256 ``5585f6f130719dfc8914221fa2acc2616e7db97a70454d6cdada07dd468cedda``.
     - The target, with its check seen passing on run 27's build and failing on a changed DEF. It has not been run from an empty folder here.
   * - R3.5
     - The SLVT speed-up had been quoted as 14.3 ps against 12.1 ps for ``NAND2x1``, which overstates the LVT delay.
     - low
     - The plan gives 12.1 ps for LVT and 10.3 ps for SLVT, the first entries of the cells' SS rise tables (smallest slew and load), read from the PDK's Liberty for this review, with leakage of 12.3 nW and 77.6 nW.
     - The plan, section "The 1.2 GHz grade".
   * - R3.6
     - In release 2.0 a level beat accepted at the first edge after ``rst_n`` falls, before the ready outputs drop, is checked against ``lvl_tlast`` and can raise LEVEL_LAST. The status crossing then loads that event into its held word at the edge where the reset takes effect, if a send falls on that edge, and the reset's change of ``request`` delivers the word. The locked testbench's ``reset_core`` failed so at 833 ps ("ERROR bit 2 reads 1 with no event"). A sweep of that run over every period from 0.700 to 1.000 ns in 1 ps steps failed release 2.0's RTL at 16 of the 301 periods, 0.886 ns among them, so the pass at 889 ps was a matter of phase.
     - high
     - No word is sent while the synchronized core reset shows (``early_reset``), so an event raised after ``rst_n`` falls is collected and cleared by the reset with the candidates that it discards. The interface states the rule.
     - ``bench`` at 833 ps (``reset_core`` passes), and the same sweep on release 3.0's RTL, which fails at one period only, 0.700 ns, on another case that release 2.0's RTL fails there too (see the README's open items).
   * - R3.7
     - The segment sum of ``cre_reduce`` adds five lane costs and the candidate costs (six 16-bit operands into 19 bits) in one stage, through a chain of four carry-save levels and an adder. ABC, mapping for 833 ps, spends the stage: the path from ``lane_cost`` to ``reduce_sum`` took 742 ps on the synthesized netlist of one trial and missed by 78.9 ps at global route, with 45 ps of clock skew between the two gated registers. The same class was the worst of release 2.0's layout timed at 833 ps (-11.0 ps) and of the first trial.
     - medium
     - A carry-save tree of three levels (six operands to four, three and two) and a Kogge-Stone prefix adder, in the same stage. The synthesized path fell to 620 ps, and the class met timing at global route.
     - ``make check-equiv-release`` (``cre_reduce`` proven against release 2.0), the bench, coverage and mutants, and the failing-endpoint classes of runs 28 and 29.

Review of release 3.1
---------------------

Release 3.1 makes release 3.0 ready for a metal-only change (see the plan, section "The ECO-ready base (release 3.1)"). Its plan was reviewed against the requirements, the locked limits and release 3.0's flow, and spare cells, ID cells, a later metal-only change, its rehearsal, the rate port in a core reset and peak power were each worked through. Six faults were found. Each fix below is given as it was built. Rows R4.7 and R4.8 were found while the release was built, by a new case of the testbench and by the first trial (run 33). Row R4.9 was found after the release, by power-ups from random flop states. Release 3.2 fixes R4.7 and R4.9 and changes nothing else but the ID.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4.1
     - A later change splices two spare gates and a spare flop into a lane path at 833 ps. The plan had costed a change at about 15 um of wire and a few picoseconds. On a grid of about 20 um a spliced gate adds up to about 40 um of wire (7 fF), and at SS ``NAND2xp5`` then takes 39 to 61 ps and ``AOI22xp5`` 44 to 72 ps, so one gate costs about 40 to 60 ps. The old driver takes the new load and cannot be resized afterwards. A spare flop on the ungated tree also clocks about 52 ps after a gated lane register.
     - high
     - The plan costs a gate change at 40 to 60 ps and a rewiring at a few picoseconds, and states that gate changes fit in the register block and the control paths but not on lane paths at 833 ps. The spare gates are x1 or stronger, and each of the six bank channels has an island 3 um outside its open end. The aim of +10 ps on every endpoint stays, for rewiring.
     - The run record's count of setup endpoints with at least 60 ps of slack in each unit (run 34: 16,254 of 16,382). ``make rehearsal-splice`` (run 33): a spare ``BUFx4`` spliced into the worst lane path cost 94.4 ps and one spliced into a control path 33.0 ps.
   * - R4.2
     - A spare flop, an island's tie and an ID pair were followed from synthesis to the clock tree. Scan replacement rebuilds every flop as its scan twin under the same name, with no place or status. The tie repair (``repair_tie_fanout -separation 5``) gives each of an island tie's loads its own tie cell and deletes the original. A dont_touch flop stops the tree builder. Synthesis removes the unused cell of each ID pair unless it carries ``keep``, and the tie repair replaces the used one, so a later change would need a new cell.
     - medium
     - The flow builds the islands (``flow/spares.tcl``) at the start of the electrical repair stage, after scan replacement and global placement, with ``SDFHx1`` flops. Gates and ties are FIRM and dont_touch with their tie nets, and the routed repair skips every spare cell. The flops stay PLACED until the clock tree is built and are FIRM after it. They are not dont_touch, because hold repair then fails with RSZ-3009 on a scan chain net that ends at one. Both cells of each ID pair carry ``keep``, and the 32 ID cells and their nets are FIRM and dont_touch before the tie repair.
     - ``make check-spares`` and its fault run, in which one spare gate's input is moved onto the next island's tie net. ``make check-id`` and its fault run, in which bit 0's load is moved to the other cell of its pair (runs 33 and 34).
   * - R4.3
     - The ID minor number goes from 1 to 2, which moves two read connections. The repair stage routed with the clock rule off and moved neighbouring nets and clock trunks. ``frozen`` with ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` compares cells, places, fill and the abstract but not wires, so it passes with hundreds of nets routed again, as on release 2.0's layout. The sign-off also refuses a value set twice through an include, and the settings that both configurations would include set ``frozen.start`` to release 1.0's floorplan, so a rehearsal configuration that includes them stops with an error.
     - medium
     - After the tree is built, the clock rule takes each layer's own spacing on M1 to M3 and keeps double spacing on M4 and above, because the router had applied the double spacing to the tapered vias at the clock pins (1,618 markers on release 1.0's layout, ``make route-reload``). ``[frozen]`` moves out of ``signoff/bewick_cre_common.toml`` into ``signoff/bewick_cre.toml``. ``signoff/bewick_cre_rehearsal.toml`` starts ``[frozen]`` from the copy of the release's routed database, and its goals bound ``nets_rerouted`` to 4 (the tie nets of bits 0 and 1) and ``cells_added`` to 0.
     - ``make rehearsal`` with the changed nets listed by their wires, and ``make rehearsal-signoff`` (``--only frozen,goals,routing,slack,drc,lvs``), in run 34: four nets routed, no cell changed, and every listed check passed but ``goals``, whose locked ``power_mw`` has no figure because the locked testbench rejects the rehearsal's ID on its netlist. ``make eco-cost`` on release 3.1's layout (run 34) did not close: the held-wire rounds left 276, 270 and 251 corner-spacing violations. ``make route-reload`` on run 34's layout, every clock rule on, left 0 markers (1,618 on release 1.0's). The routed repair stays open.
   * - R4.4
     - ``reset_core`` at 0.700 ns with rates queued. The testbench drops ``rst_n`` a quarter period after an edge, so no edge race is involved. ``cre_reset`` registers the domain reset one edge after its two-stage synchronizer, and the output queue cleared ``rate_valid`` only at the fourth edge. A rate on the port with ``rate_ready`` high left at that edge while the logic behind the port was in reset ("rate tag taken 4 edges after rst_n fell"). At 833 and 889 ps the queue happens to be empty by then.
     - medium
     - ``rtl/cre_output_queue.sv`` drives ``rate_valid = rate_valid_q & ~early_reset``, so ``rate_valid`` is low from the edge at which the ready outputs go low and no rate leaves after the third edge. A rate that has not left then is discarded with the other candidates. The interface states the rule, and the module is proven equivalent to release 3.0's with the term undone.
     - ``make check-reset-sweep``, which runs ``reset_core`` at 833 ps and at 301 periods from 0.700 to 1.000 ns in 1 ps steps, and its fault run on release 3.0's RTL, which fails at 0.700 ns. ``make check-equiv-release`` (run 34).
   * - R4.5
     - Full 32x32 candidates back to back run 4.4 read and 4.4 write memory clock pins a cycle, against 6.1 pins in the traffic window, for about 64 mW from the memories alone. The scanner and the lanes then run on every cycle, for about 64 to 69 mW, above the plan's first estimate of 62 to 66 mW. The locked limits fix the power check's workload, so a configuration that includes them cannot name a dense run.
     - low
     - The dense case (``case_dense`` in ``model/gen_cases.py``) and ``signoff/bewick_cre_dense.toml``, which runs ``power`` and ``ir`` only and restates the corner, the macros' power and the 3% IR drop limit without including the locked file. The plan gives the measured figures.
     - ``make dense-power``. On release 3.0's layout 67.20 mW, with IR drop of 1.24% on VDD and 1.04% on VSS. On release 3.1's layout 68.96 mW (run 34).
   * - R4.6
     - The plan's fix for release 3.0's worst class is a copy of ``context_base_select`` for each group of its loads. The copies have the same input and clock, and the ``opt`` passes of the flat synthesis merge equal registers, so the netlist would again have one register driving seven loads, and the class would return to run 31's -0.8 ps before repair.
     - medium
     - Four copies in each lane, one for each entry of the base row, marked ``keep`` (``rtl/cre_lane.sv``). The synthesized netlist has 504 ``context_base_select`` flops, against 126 in release 3.0. The equivalence proof merges the copies first.
     - The synthesized netlist's register count and the endpoint classes at placement (run 33), and ``make check-equiv-release`` (run 34).
   * - R4.7
     - Snapshots sent back to back with ``cdf_tvalid`` held high (case ``snapshot_burst``), short or full. The builder cleared its beat index only for a first beat taken in IDLE. A first beat taken in FINISH, where the ready is already high, carried the old snapshot's index on, wrapping at 512. Four short snapshots: the fourth reached index 389 at its beat 23 and was taken as ended. Four full snapshots: the second was flagged short, the third ended at its beat 121 and was flagged long, its remaining beats were dropped, and ERROR read 0x18. The rows of the lost beats kept the previous snapshot's costs, so later rates were wrong (a 4x4 candidate with ``eob`` 8 rated 18133 instead of 16189).
     - high
     - Release 3.2 clears the index for a first beat taken in IDLE, or in FINISH with no drop pending (``opening`` in ``rtl/cre_builder.sv``), the same condition that opens a snapshot for the hold rule.
     - ``make check-snapshot-burst`` (both bursts, then candidates rated from the last snapshot) and its fault run on release 3.1's RTL. ``make check-equiv-release`` against release 3.1 with the term undone.
   * - R4.8
     - The new prefix-AND counter opened a mutant that the bench did not catch: the carry into bit 5 of the snapshot count stuck at 0, which shows only when the count passes 32. No case ended more than a few snapshots after a core reset.
     - low
     - Case ``snapshot_count``, 33 snapshots with small candidates, runs as an extra bench of the locked testbench. It catches the mutant (30 of 30 over all modules). At a release the sign-off counts the design's own bench alone, which catches 29 of 30.
     - The sign-off's ``mutants`` check (runs 33 and 34).
   * - R4.9
     - A power-up with the flops at random. The master's write enable was blocked only by the synchronized core reset, which shows at the second or third edge after ``rst_n`` falls. With the builder in MARK_WRITE, ``master_busy`` at 1, the domain reset flop at 0 and the first synchronizer stage at 1, the builder loaded the complete mark at edge 1 and wrote it to row 255 at edge 2. After the reset the mark read complete, ``hdr_ready`` rose and headers were rated from rows that no snapshot wrote. The start state needs one state code of 16 and three single bits, about 1 power-up in 128 for each instance, so about 1 in 7 for a chip with twenty instances. The power-up testbench of ``make check-powerup-mark`` saw it on 3 of 400 and 40 of 4,000 random power-ups of release 3.1's RTL, each a write of row 255 at edge 2.
     - high
     - Release 3.2 gates the master's write enable with ``u_write_guard``, two flops cleared by ``rst_n`` itself and released through them as a synchronizer, so no master write takes place from power-up or from the moment ``rst_n`` falls until two edges after it rises. The early reset term stays, so a reset that holds ``cdf_tready`` low in the cycle of the mark write still stops the write (R21). The two flops have no scan twin and stay out of the chains.
     - ``make check-powerup-mark`` (random power-ups and the start state above) and its fault run on release 3.1's RTL. The sign-off's ``crossings`` check for the synchronizer.



Review of release 3.2
---------------------

Release 3.2 is release 3.1 with the fixes of R4.7 and R4.9 and the ID 0x0C2E0302. The change was reviewed for its effect on scan, the crossings, the reset timing at the ports and the clock tree. The first layout of the release failed the project's clock report (R5.1), and its write guard was left outside the scan chains (R5.2).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5.1
     - The first layout of release 3.2 (run 35) had a clock skew of 98.4 ps at SS over the flops and memory pins, against the limit of 80 ps. The tree builder had put a delay buffer (``delaybuf_0_clk``) ahead of one table row gate whose 63 flops were already among the latest, so they were clocked at up to 296.9 ps while every other flop arrived by 271.2 ps. The memory pins of banks 5 and 7 were the earliest sinks, at 198.5 to 206.8 ps. The sign-off's own clock checks (port skew, slew) passed.
     - high
     - The clock tree stage removes each delay buffer whose sinks all arrive within 20 ps of the latest clock pin, up to three passes, before timing repair (``flow/clock_tree.tcl``). On run 36's tree it removed five, and the estimate of skew before repair fell from 89.8 to 65.9 ps.
     - ``make check-clock`` on the routed layout (run 36).
   * - R5.2
     - The two flops of the write guard (R4.9) are cleared by ``rst_n`` itself, and no ASAP7 scan flop has an asynchronous clear. Scan replacement kept them out of the chains, and the floorplan and scan check was changed to count them apart, so release 3.2's first layout (run 36) had 7,363 scan flops and these two without scan, against full scan.
     - medium
     - Scan replacement puts an ``AO22x1`` ahead of D of each guard flop, with ``scan_en`` on one AND pair and its complement from one ``INVx1`` on the other, and keeps the clear on ``rst_n``, which is held high in shift. Stitching places the first stage directly ahead of the second on a ``clk`` chain. The check again requires every flop to be a scan flop on a chain, and accepts a flop with an asynchronous clear only behind such a multiplexer, with its clear on ``rst_n`` and its preset tied high.
     - ``make flow-check`` (fails on run 36's database, passes on run 37's) and ``flow-check-fault``, and the scan shift simulation through every chain (``make check-scan``, run 37).
