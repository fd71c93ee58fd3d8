Bewick-CRE interface
====================

This page gives what you see at the ports and registers of ``bewick_cre``: the signals, the handshakes, the register map, what each reset does, and the outcome wherever two requests meet on one resource. The rate itself is defined in the plan (``doc/plan.rst``).

Ports
-----

Every input is registered at the boundary and every output comes from a flop. Clock edges are rising edges of the named clock.

=============== ===== ====== ====== =================================================================
Port            Dir   Width  Clock  Meaning
=============== ===== ====== ====== =================================================================
``clk``         in    1      .      core clock, 0.833 ns (releases 3.0, 3.1), 0.889 ns (release 2.0)
``rst_n``       in    1      async  core reset, active low
``pclk``        in    1      .      APB clock, 5.0 ns, asynchronous to ``clk``
``presetn``     in    1      async  APB reset, active low
``lvl_tvalid``  in    1      clk    level beat valid
``lvl_tready``  out   1      clk    level beat accepted when high with ``lvl_tvalid``
``lvl_tdata``   in    128    clk    eight signed 16-bit levels
``lvl_tlast``   in    1      clk    last beat of a candidate
``hdr_valid``   in    1      clk    header valid
``hdr_ready``   out   1      clk    header accepted when high with ``hdr_valid``
``hdr_size``    in    5      clk    AV1 ``TX_SIZE`` code, 0 to 18
``hdr_plane``   in    1      clk    plane type, 0 luma, 1 chroma
``hdr_eob``     in    11     clk    number of coded levels, 0 to 1024
``hdr_dc_ctx``  in    2      clk    DC-sign context, 0 to 2
``hdr_tag``     in    16     clk    returned with the rate
``rate_valid``  out   1      clk    rate valid
``rate_ready``  in    1      clk    rate taken when high with ``rate_valid``
``rate_data``   out   48     clk    tag in 47:32, rate in 31:0
``cdf_tvalid``  in    1      clk    snapshot beat valid
``cdf_tready``  out   1      clk    snapshot beat accepted when high with ``cdf_tvalid``
``cdf_tdata``   in    64     clk    four CDF values
``cdf_tlast``   in    1      clk    last beat of a snapshot
``apb_psel``    in    1      pclk   APB select
``apb_penable`` in    1      pclk   APB enable
``apb_pwrite``  in    1      pclk   APB write
``apb_paddr``   in    12     pclk   APB byte address
``apb_pwdata``  in    32     pclk   APB write data
``apb_prdata``  out   32     pclk   APB read data
``apb_pready``  out   1      pclk   APB ready
``apb_pslverr`` out   1      pclk   APB error
``scan_en``     in    1      both   scan shift enable, 0 in functional mode
``scan_in``     in    16     both   scan inputs, chains 0 to 14 on ``clk``, chain 15 on ``pclk``
``scan_out``    out   16     both   scan outputs, low until the chains are stitched
=============== ===== ====== ====== =================================================================

The level, header, rate and CDF interfaces follow the AXI4-Stream handshake. A transfer takes place at an edge where valid and ready are both high. A sender must hold valid and data until the transfer. ``rst_n`` is the ARESETn of all four, so their senders and receiver must also restart at a candidate and snapshot boundary when it is asserted.

Candidates
----------

A candidate is a header and the levels of its coded area (``Wc`` by ``Hc``, see the size table of the plan), sent in raster order, eight levels a beat, with ``lvl_tlast`` on the last beat. Level ``k`` of a beat is ``lvl_tdata[16 k + 15 : 16 k]``, a two's complement number from -32768 to 32767.

=============== ======================================================================
Coded width     Beat ``j`` holds
=============== ======================================================================
``Wc >= 8``     row ``j div (Wc / 8)``, columns ``8 g`` to ``8 g + 7`` with ``g = j mod (Wc / 8)``, level ``k`` at column ``8 g + k``
``Wc = 4``      rows ``2 j`` (levels 0 to 3) and ``2 j + 1`` (levels 4 to 7), level ``k`` at column ``k mod 4``
=============== ======================================================================

Every valid size has exactly ``Wc x Hc / 8`` beats, whatever ``hdr_eob``, and the count decides where the candidate ends. A ``lvl_tlast`` on any other beat, or missing from the last one, is ignored apart from setting ``ERROR.LEVEL_LAST``. A candidate with an unused size code takes beats up to and including the first with ``lvl_tlast``.

Every candidate, including one with ``eob = 0`` or an invalid one, takes the next buffer in turn. ``lvl_tready`` is high from the edge at which the candidate's header has reached the write side, or the previous candidate's last beat is accepted if that is later, until its own last beat. Buffer ``n mod 2`` is released at edge ``I_last(n) + 1`` (see the plan's issue rule), and the first beat of candidate ``n + 2`` can be accepted from edge ``I_last(n) + 2`` and no later than ``I_last(n) + 4`` when the sender is ready.

Headers
-------

``hdr_ready`` is low while any of these holds:

- the core domain is in reset, or less than 4 edges have passed since it left reset,
- no complete snapshot has been seen since the core reset (a complete state mark read after the reset, or the complete mark written at the end of a snapshot),
- ``CTRL.ENABLE`` is 0, as seen through its synchronizer,
- the header queue is full (two headers waiting for the write side),
- a snapshot is open and the header would need another table set (below).

When none of these holds and no snapshot is open, ``hdr_ready`` is high from the next edge at the latest.

A snapshot is open from the edge after its first beat is accepted up to and including the edge at which its final beat is accepted. The ready flops see both beats on the port in the cycle before, so the window is exact. While one is open, a header with ``eob >= 1`` and a valid size code, dc context and ``eob`` is accepted only if its table set (size context, plane and EOB class) is that of the last accepted header that needed tables since the core reset and since the last snapshot ended. ``hdr_ready`` is then high only for a header that was already on the port, not accepted, two cycles earlier, and a header that passes is accepted in its third cycle on the port when nothing else holds it. This applies to every header, including those with ``eob = 0`` and invalid ones, although these need no tables and are never held for their set. A header accepted at the edge after the final beat belongs to the new epoch, and a held header is accepted no earlier than the second edge after the final beat. At most two headers are held between the port and the write side, and the write side holds two more, one for each buffer, so up to four headers are accepted while no beat is sent. A header reaches the write side four edges after it is accepted, or once its buffer is released, if that is later.

A header is invalid when ``hdr_size`` is 19 or more, ``hdr_eob`` exceeds ``Wc x Hc`` of its size, or ``hdr_dc_ctx`` is 3. It still consumes its beats and returns rate 0xFFFFFFFF.

Rates
-----

Rates leave in header order, each with its header's tag, on ``rate_data``. The rate is 0 for ``eob = 0``, 0xFFFFFFFF for an invalid candidate (including a zero last coded level), and otherwise the rate of the plan. ``rate_data`` and ``rate_valid`` are driven from the head of an eight-entry output queue. ``rate_ready`` can be held low for any time. While the queue and the pipeline hold eight rates that have not left, no further candidate issues.

Timing that the testbench measures
----------------------------------

With ``rate_ready`` high and nothing else holding it, a candidate's rate is loaded into the output queue at edge ``I_last + 8`` and ``rate_valid`` is high from that edge, so ``rate_valid`` of consecutive candidates rises ``scan`` cycles apart on a scan-limited stream. When the scanner is idle, a candidate's first segment issues at ``I_first = E_last + 2``, two edges after its last beat is accepted, unless a reload holds it. A candidate that reloads issues at ``max(E_last + 2, I_last(previous) + 24)`` when its header was accepted at least 4 edges before ``I_last(previous)`` and no snapshot is being written, and otherwise within 40 cycles of the latest of ``I_last(previous)``, the edge at which its header reaches the write side and the complete mark of its epoch's snapshot, unless its levels or a place in the output queue come later. The testbench reports ``FIGURE latency`` as the edge of ``rate_valid`` minus ``I_last`` derived from these rules.

Snapshots
---------

A snapshot holds 1,558 CDF values in 390 beats. Beat ``b`` carries values ``4 b`` to ``4 b + 3``, value ``4 b + i`` in ``cdf_tdata[16 i + 14 : 16 i]``, and bit ``16 i + 15`` is ignored. Beat 389 carries values 1556 and 1557 in its first two fields, and its last two fields are ignored. ``cdf_tlast`` must be high on beat 389 and on no other beat.

Each context of ``N`` symbols takes ``N - 1`` consecutive values, its cumulative values ``c[0]`` to ``c[N-2]`` (see the plan's cost conversion). The contexts come in this order:

================================ ===================================== ============================================
First value                      Contexts                              For
================================ ===================================== ============================================
``95 g``                         BASE, 26 contexts of 3 values         set ``g = 2 z + P``, ``g`` from 0 to 9
``95 g + 78``                    EOB_BASE, 4 contexts of 2 values      set ``g``
``95 g + 86``                    EOB_EXTRA, 9 contexts of 1 value      set ``g``
``950 + 63 r``                   BR, 21 contexts of 3 values           range set ``r = 2 z + P``, ``z`` from 0 to 3
``1454 + 49 P + k (k + 7) / 2``  EOB_PT, 1 context of ``k + 4`` values  plane ``P``, EOB class ``k`` from 0 to 6
``1552 + 3 P``                   DC_SIGN, 3 contexts of 1 value        plane ``P``
================================ ===================================== ============================================

Contexts within a table come in ascending order. The costs go to the master store rows given in the plan, in the same order.

Before a snapshot's first beat, ``cdf_tready`` stays low while any candidate of the previous epoch has not issued, so that the epoch never moves ahead of a waiting candidate by more than one. Between snapshots it is high from the edge after the last candidate of the previous epoch has issued. ``cdf_tready`` is high for one cycle in four while the builder converts a snapshot. It is also low while the builder waits to write its first row, which it does only after every candidate accepted before the snapshot's first beat has issued, and after a snapshot's final beat until its last row and the complete mark are written. When no candidate of the previous epoch is waiting, it rises again within 10 edges of the final beat. A snapshot that ends early (``cdf_tlast`` before beat 389) keeps the rows written so far. A snapshot with no ``cdf_tlast`` on beat 389 ends there, and once its complete mark is written the beats that follow are accepted every cycle and dropped, up to and including the next one with ``cdf_tlast``. Both set an error bit and start a new epoch.

The first beat of the next snapshot can be taken in the cycle in which ``cdf_tready`` rises after the complete mark, so snapshots can be sent back to back with ``cdf_tvalid`` held high.

A snapshot is delivered once ``cdf_tready`` has been high at an edge after its final beat with ``rst_n`` high throughout the cycle before that edge. ``cdf_tready`` stays low until the cycle in which the complete mark is written, and the mark is written at the end of that cycle unless a core reset holds the ready low or ``rst_n`` falls within the cycle. A core reset before that point may discard the snapshot, and the entropy coder must send it again after the reset. Master writes are blocked from power-up, and from the moment ``rst_n`` falls until the second ``clk`` edge after it rises, so no power-up state can write the state mark.

Registers
---------

The registers are on APB (``pclk``), 32 bits wide, at word-aligned byte addresses. Every access completes with no wait state outside reset. An access to any other address (0x01C and above, or an unaligned one) returns 0, is ignored if a write, and completes with ``apb_pslverr`` high. A write to a read-only register is ignored without an error.

======= ================ ====== ========== ======================================================================
Address Name             Access Reset      Fields
======= ================ ====== ========== ======================================================================
0x000   CTRL             RW     0x00000001 bit 0 ENABLE: when 0, ``hdr_ready`` is low; accepted work completes
0x004   STATUS           RO     0x00000000 bit 0 BUSY, bit 1 TABLES_READY, bit 2 SNAPSHOT_OPEN
0x008   ERROR            W1C    0x00000000 bit 0 HEADER, bit 1 LAST_ZERO, bit 2 LEVEL_LAST, bit 3 CDF_SHORT, bit 4 CDF_LONG
0x00C   RATE_COUNT       RO     0x00000000 rates that have left the rate port since the core reset, wrapping
0x010   SNAPSHOT_COUNT   RO     0x00000000 snapshots ended since the core reset, wrapping
0x014   CONFIG           RO     LANES      bits 3:0 lane count
0x018   ID               RO     0x0C2E0302 bits 31:16 block code 0x0C2E, bits 15:8 release major, bits 7:0 release minor
======= ================ ====== ========== ======================================================================

Bits that the table does not name read 0, and writes to them are ignored. BUSY is set while a header has been accepted and its rate has not left. TABLES_READY is set once a complete state mark has been read after the core reset or the complete mark has been written at the end of a snapshot. SNAPSHOT_OPEN is set from a snapshot's first beat until its last row is written.

ID identifies the block and its release. The upper half holds the block code and the lower half the major and minor numbers of the release. On a chip with many instances, you can read it to tell which release each instance carries. Release 3.2 reads 0x0C2E0302, release 3.1 reads 0x0C2E0301, release 3.0 reads 0x0C2E0300, release 2.0 reads 0x0C2E0200, and release 1.1 reads 0x0C2E0101. The value is taken from the release number of the reference model, which also sets the ID that the testbench expects. Since release 3.1, each bit of the major and minor numbers is wired to a tie cell in the layout, so a metal-only change can set a new release number.

ERROR bits are set by events in the core: HEADER for an invalid header, LAST_ZERO for a zero last coded level, LEVEL_LAST for a misplaced or missing ``lvl_tlast`` on a valid size, CDF_SHORT for a ``cdf_tlast`` before beat 389 and CDF_LONG for a missing one. Writing 1 to a bit clears it. A bit that an event sets in the same cycle as a write clears it stays set.

STATUS, ERROR events and the counts reach ``pclk`` through a toggle handshake, so a read returns a value that the core held at most 8 ``pclk`` cycles earlier, and every bit of it from the same core cycle. No transfer starts before the 27th ``clk`` edge after ``rst_n`` rises, so that a transfer cut off by the reset settles first. From the edge at which the synchronized reset first shows (the first edge at which the ready outputs are low) until then, no word is sent, and an ERROR event raised in that time, such as one from a level beat accepted after ``rst_n`` fell, is discarded with the candidates that the reset discards (since release 3.0; in release 2.0 such an event could reach ERROR when a transfer started at the reset edge). While the core is in reset, and until that first transfer, STATUS and the counts keep the last values transferred before the reset. Successive reads of a count never decrease, except across a core reset or a wrap. ``CTRL.ENABLE`` reaches the core through a two-stage synchronizer and takes effect within 4 ``clk`` cycles of the edge that completes the write.

Resets
------

Each domain has its own reset. ``rst_n`` and ``presetn`` can be asserted at any time, independently, and must be held low for at least 3 edges of their clock.

=============== ======================================================================================================
Reset           Effect
=============== ======================================================================================================
``rst_n``       Discards every candidate whose rate has not left, the header and output queues and any partial snapshot. The epoch and the counts restart from 0, and the loaded tables are marked invalid. The master store and the APB registers keep their contents. After the reset the block reads the state mark and accepts headers only if it says complete.
``presetn``     Returns the registers to their reset values. ``CTRL.ENABLE`` returns to 1 at the fourth ``pclk`` edge after ``presetn`` falls and takes effect within 4 ``clk`` cycles of that edge. Until the 11th ``pclk`` edge after ``presetn`` rises, a read can return the reset value or a word that the core held at most 8 ``pclk`` cycles before ``presetn`` fell. The core is not disturbed.
=============== ======================================================================================================

``lvl_tready``, ``hdr_ready``, ``cdf_tready`` and ``rate_valid`` are low from the edge at which the synchronized reset first shows, the second or third ``clk`` edge after ``rst_n`` falls, depending on where it falls. No transfer takes place on any of the four interfaces after the third edge, and a rate that has not left by then is discarded with every other candidate whose rate has not left. Release 3.0 and earlier cleared ``rate_valid`` only at the fourth edge, so a rate could still leave at that edge while the logic behind the port was in reset. The readies and ``rate_valid`` stay low until the fourth edge after ``rst_n`` rises at the earliest. ``cdf_tready`` is high again by the eighth edge when the block is otherwise idle, and ``lvl_tready`` once a header has reached the write side. ``hdr_ready`` is high by the twelfth edge when the master holds a complete snapshot. In the same way ``apb_pready`` is low from the second ``pclk`` edge after ``presetn`` falls and high again from the fourth edge after it rises, so an access that is on the bus through a reset is completed only after it.

Where requests meet
-------------------

========================================================= ===================================================================================
Requests                                                  Outcome
========================================================= ===================================================================================
Header and a snapshot's first beat at one edge            The header counts as accepted before the snapshot. It is not held, and the builder waits for it to issue.
Header and a snapshot's final beat at one edge            The header belongs to the older epoch and must have passed the hold rule.
Reload and builder write on the master                    Never together. Old-epoch reloads finish before the first row, new-epoch reloads wait for the complete mark.
Buffer release and the next candidate's first write       The write follows the read of the last segment (first beat at ``I_last + 2`` or later).
Header on the port while ``CTRL.ENABLE`` is cleared       Order free within the synchronizer delay. A header accepted is completed.
APB read of a count or status while it changes            Returns the old or the new value, never a mix. Order free.
ERROR write-1-to-clear and a new event of the same bit    The bit stays set.
Mark read after a core reset and a new snapshot           The mark is read before the builder writes anything, so a snapshot that starts at once finds the old mark.
``rst_n`` while a rate is on the port                     ``rate_valid`` goes low at the same edge as the readies, so no rate is taken after the third edge after ``rst_n`` falls. A rate taken up to that edge has been returned. Any other is discarded and never returned.
``presetn`` while the core runs                           The core runs on. Enable, errors and counts return to reset values on the APB side.
========================================================= ===================================================================================

Scan
----

``scan_en`` high selects scan shift on both clocks (10 ns each in shift mode). Chains 0 to 14 hold only ``clk`` flops and chain 15 only ``pclk`` flops. ``scan_out`` is tied low in the RTL and driven by the chains after stitching. ``rst_n`` must be held high while shifting, because it clears two flops of a ``clk`` chain directly. Clock gates pass the clock while ``scan_en`` is high. This includes the gates on the memory clock pins (release 2.0), and shift mode therefore clocks the memories as before.
