Bewick-CRE plan
===============

Bewick-CRE estimates the AV1 coefficient rate of one candidate transform block at a time. For every candidate you send, it returns the number of bits that the entropy coder would spend on the block's coefficients, in units of 1/512 bit, computed from the coder's current probability tables. The result is bit-exact to the reference model in ``model/``.

The block is one flat ASAP7 hard macro that is placed twenty times in the transcoder (two estimators in each of ten encoder cores). It runs its core logic on ``clk`` at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation, and its control registers on the APB clock ``pclk`` (200 MHz, asynchronous to ``clk``). Release 2.0 is the 1.125 GHz grade (0.889 ns). Release 3.0 is the 1.2 GHz grade (0.833 ns) with the same abstract (see `The 1.2 GHz grade`_). Release 3.1 is release 3.0 made ready for a metal-only change, with spare cells and the same abstract and clock (see `The ECO-ready base (release 3.1)`_). The timing figures below are those of the 1.125 GHz grade unless those sections give others.

This page is the specification. Port-level behaviour, the register map and the snapshot format are in the interface document (``doc/interface.rst``).

Rate definition
---------------

The rate follows the coefficient syntax of the AV1 Bitstream and Decoding Process Specification (section 5.11.39, coefficients syntax, and section 8.3.2, the context derivation for ``coeff_base``, ``coeff_base_eob``, ``coeff_br`` and ``dc_sign``). Only 2-D transform classes are rated, so every candidate uses the 2-D context rules. The costs come from the probability tables that the entropy coder sends (see `Cost tables`_), not from the fixed default tables of the AV1 specification.

Sizes
~~~~~

``hdr_size`` uses the AV1 ``TX_SIZE`` numbering. A 64-point dimension codes only its first 32 rows or columns, so every candidate is rated over a coded area of ``Wc`` by ``Hc`` levels.

==== ======= ==== ==== ===== ===== ======== ========= ======= ======= =====
Code Size    W    H    Wc    Hc    Size ctx EOB class Offsets Scan    Beats
==== ======= ==== ==== ===== ===== ======== ========= ======= ======= =====
0    4x4     4    4    4     4     0        0         square  zigzag  2
1    8x8     8    8    8     8     1        2         square  zigzag  8
2    16x16   16   16   16    16    2        4         square  zigzag  32
3    32x32   32   32   32    32    3        6         square  zigzag  128
4    64x64   64   64   32    32    4        6         square  zigzag  128
5    4x8     4    8    4     8     1        1         tall    down    4
6    8x4     8    4    8     4     1        1         wide    up      4
7    8x16    8    16   8     16    2        3         tall    down    16
8    16x8    16   8    16    8     2        3         wide    up      16
9    16x32   16   32   16    32    3        5         tall    down    64
10   32x16   32   16   32    16    3        5         wide    up      64
11   32x64   32   64   32    32    4        6         tall    zigzag  128
12   64x32   64   32   32    32    4        6         wide    zigzag  128
13   4x16    4    16   4     16    1        2         tall    down    8
14   16x4    16   4    16    4     1        2         wide    up      8
15   8x32    8    32   8     32    2        4         tall    down    32
16   32x8    32   8    32    8     2        4         wide    up      32
17   16x64   16   64   16    32    3        5         tall    down    64
18   64x16   64   16   32    16    3        5         wide    up      64
==== ======= ==== ==== ===== ===== ======== ========= ======= ======= =====

Codes 19 to 31 are unused. The size context is AV1's ``txSzCtx``, ``(Tx_Size_Sqr + Tx_Size_Sqr_Up + 1) >> 1``. The EOB class is ``Min(log2 W, 5) + Min(log2 H, 5) - 4``, which selects the ``eob_pt`` alphabet of ``EOB class + 5`` symbols. "Offsets" selects the base-context offset pattern below, from the shape of the full transform. "Scan" is the order within a diagonal.

Scan order and end of block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A level at row ``r`` and column ``c`` lies on diagonal ``d = r + c``. Diagonal ``d`` holds the rows from ``max(0, d - Wc + 1)`` to ``min(d, Hc - 1)``. The AV1 default scan visits the diagonals in ascending order, and visits each diagonal in one of two directions:

- ``down``: row increasing (from the top-right end to the bottom-left end),
- ``up``: row decreasing.

A ``zigzag`` size scans odd diagonals down and even diagonals up. A ``tall`` scan is always down, and a ``wide`` scan always up.

``hdr_eob`` is the number of coded levels in this scan order, from 0 to ``Wc x Hc``. The levels at scan index ``eob`` and beyond are not coded, are taken as zero whatever the stream holds, and cost nothing. The level at scan index ``eob - 1`` is the last coded level. It must be non-zero.

Neighbours
~~~~~~~~~~

Contexts use clamped magnitudes of neighbours that come later in scan order and lie inside the coded area. Let ``q(r, c)`` be ``min(|level|, 15)`` for a coded level, and 0 for a level that is outside the coded area or not coded.

- The base magnitude ``mb`` is the sum of ``min(q, 3)`` over the five neighbours (r, c+1), (r+1, c), (r+1, c+1), (r, c+2) and (r+2, c).
- The range magnitude ``mr`` is the sum of ``q`` over the three neighbours (r, c+1), (r+1, c) and (r+1, c+1).

Contexts
~~~~~~~~

The base context of a coded level other than the last is 0 at (0, 0), and otherwise ``min((mb + 1) >> 1, 4) + offset(min(r, 4), min(c, 4))``. With ``s = r' + c'`` for the clamped position ``(r', c')``, the offset is:

======= =================================================================
Pattern Offset
======= =================================================================
square  1 if s = 1, 6 if s is 2 or 3, otherwise 21
wide    16 if c' < 2, otherwise 6 if s < 4, otherwise 21
tall    11 if r' < 2, otherwise 6 if s < 4, otherwise 21
======= =================================================================

This is the AV1 specification's ``Coeff_Base_Ctx_Offset`` table written as rules. The 26 base contexts run from 0 to 25.

The end-of-block context of the last coded level, at scan index ``i = eob - 1`` in a coded area of ``A = Wc x Hc``, is 0 if ``i = 0``, 1 if ``i <= A / 8``, 2 if ``i <= A / 4``, and otherwise 3.

The range context is ``m = min((mr + 1) >> 1, 6)`` at (0, 0), ``m + 7`` when ``r < 2`` and ``c < 2``, and otherwise ``m + 14``, giving 21 contexts.

Cost of a block
~~~~~~~~~~~~~~~

With the tables below and ``a = |level|``, each coded level costs the sum of these terms:

=============== ====================================================================================
Term            Cost
=============== ====================================================================================
Base            ``BASE[ctx][min(a, 3)]``, or ``EOB_BASE[ctx][min(a, 3) - 1]`` for the last coded level
Range           for ``a >= 3``, with ``t = min(a, 15) - 3``: ``(t div 3) x BR[ctx][3] + BR[ctx][t mod 3]``, where ``BR[ctx][t mod 3]`` is left out when ``t = 12``
Sign            for ``a >= 1``: ``DC_SIGN[dc_ctx][s]`` at (0, 0), with ``s`` 1 for a negative level and 0 otherwise, and 512 (one raw bit) at every other position
Exp-Golomb      for ``a >= 15``: ``512 x (2 x floor(log2(a - 14)) + 1)``
=============== ====================================================================================

The rate is the end-of-block cost plus the sum over every coded level. For ``eob >= 1``, the end-of-block position class ``p`` (AV1's ``eobPt``) is the largest ``p`` from 1 to 11 with ``G[p] <= eob``, where ``G = 1, 2, 3, 5, 9, 17, 33, 65, 129, 257, 513`` for ``p = 1`` to 11. The end-of-block cost is ``EOB_PT[p - 1]``, plus, when ``p >= 3``, ``EOB_EXTRA[p - 3][b] + 512 x (p - 3)``, where ``b`` is bit ``p - 3`` of ``eob - G[p]``. The last ``p - 3`` bits are coded as raw bits, so each costs one bit (512).

A candidate with ``eob = 0`` has rate 0. An invalid candidate has rate 0xFFFFFFFF, so that the comparator never picks it (see `Invalid candidates`_). Every valid rate is below 2^26.

Cost tables
~~~~~~~~~~~

A cost is a 13-bit unsigned number of 1/512 bits. A candidate of size context ``z``, plane ``P`` (``hdr_plane``, 0 luma, 1 chroma) and EOB class ``k`` uses these tables:

=========== ============= ======= ===================================== =========================
Table       Contexts      Symbols Selected by                           AV1 syntax element
=========== ============= ======= ===================================== =========================
BASE        26            4       z, P                                  ``coeff_base``
EOB_BASE    4             3       z, P                                  ``coeff_base_eob``
BR          21            4       min(z, 3), P                          ``coeff_br``
EOB_EXTRA   9             2       z, P                                  ``eob_extra``
EOB_PT      1             k + 5   k, P                                  ``eob_pt_16`` to ``eob_pt_1024``
DC_SIGN     3             2       P                                     ``dc_sign``
=========== ============= ======= ===================================== =========================

AV1 selects the range CDF by ``min(txSzCtx, 3)``, so size context 4 uses the range costs of size context 3. The master store keeps one copy of each range set, and the reload reads set 3 for size context 4.

Cost conversion
~~~~~~~~~~~~~~~

A context of ``N`` symbols arrives as ``N - 1`` cumulative values ``c[0] .. c[N-2]``, each 15 bits, where ``c[i]`` is 32768 times the probability that the symbol is at most ``i`` (the CDF form of the AV1 specification, section 8.2.6). The frequency of symbol ``i`` is ``f[i] = c[i] - c[i-1]`` with ``c[-1] = 0`` and ``c[N-1] = 32768``. A frequency below 1 counts as 1 and one above 32767 counts as 32767, so a malformed snapshot still gives a cost in range.

The cost of a frequency ``f`` is ``-log2(f / 32768)`` in 1/512 bit, taken from a 128-entry table of fractions:

- ``e`` is the position of the leading one of ``f`` (0 to 14),
- ``m`` is the 7 bits that follow it (``f`` shifted so that the leading one is bit 7, low 7 bits),
- ``cost = 512 x (15 - e) - LOG[m]``, where ``LOG[m] = round(512 x log2(1 + m / 128))`` rounded to nearest, half up.

``LOG`` runs from 0 to 509, so every cost lies between 3 and 7680.

Pipeline
--------

Candidates flow in order through three parts: the write side, which takes headers and levels into two level buffers, the scanner with its lanes, which reads a buffer diagonal by diagonal, and the output queue, which returns rates in header order.

Write side
~~~~~~~~~~

Headers enter a two-entry header queue behind the port's input register. The write side holds a header for each level buffer, the candidate being written and the next one, which it takes once its buffer is released. It decodes each header (the last diagonal, the number of coded levels on it, the end-of-block position class and context) and writes the candidate's beats into its buffer. Candidate ``n`` uses buffer ``n mod 2``. A beat accepted at clock edge ``E`` is written into the banks at edge ``E + 2``. Every valid size has the beat count in the size table, whatever its ``eob``. A candidate with an unused size code consumes beats up to and including the one with ``lvl_tlast``, and writes nothing.

Scanner
~~~~~~~

The scanner walks a written candidate from the diagonal of its last coded level down to diagonal 0. On each diagonal it issues segments of up to ``L`` consecutive rows, lowest row first, one segment a cycle. ``L`` is the lane count (``LANES`` in ``rtl/cre_pkg.sv``, 5). On the last coded diagonal only the coded rows are issued. The scan of a candidate with ``eob >= 1`` therefore takes

   ``scan = sum over d from 0 to d_last of ceil(n(d) / L)``

cycles, where ``n(d)`` is the number of coded levels on diagonal ``d``. A full 32x32 takes 231 cycles and a full 4x4 takes 7 at five lanes (280 and 7 at four, 363 and 8 at three). A candidate with ``eob = 0``, or one whose header is invalid, takes one cycle.

A diagonal's contexts depend only on the two diagonals above it, so the order of segments within a diagonal is free, and the first segment of diagonal ``d - 1`` follows the last segment of diagonal ``d`` on the next cycle.

=============== ==================================================================================
Stage           Work
=============== ==================================================================================
S0 issue        segment register, with each bank's read address, enable and slot select
S1 read         bank access, slot select at each bank, rotation of the banks to the lanes
S2 gather       magnitude clamp, write of the current diagonal store, neighbour window of each lane
S3 context      base, end-of-block and range contexts
S4 lookup       read of the active tables for each lane
S5 lane         lane cost: range sum, Exp-Golomb length, sign
S6 reduce       sum of the lanes
S7 output       accumulator, end-of-block and DC-sign costs, rate register and output queue
=============== ==================================================================================

Three diagonal stores of 32 entries of 4 bits hold the clamped magnitudes of the current diagonal and the two above it, indexed by row. They rotate when the first segment of a new diagonal reaches S2, and the store that takes the new diagonal is cleared in the same cycle, so that levels that are not written (outside the coded area, or not coded) read as zero. All three are cleared when the first segment of a candidate reaches S2.

Issue rule and latency
~~~~~~~~~~~~~~~~~~~~~~

Let ``I_first(n)`` and ``I_last(n)`` be the edges at which candidate ``n``'s first and last segments are loaded into the S0 register, and ``E_last(n)`` the edge at which its last beat is accepted. Candidate ``n`` issues at the first edge at which all of these hold:

1. ``I_first(n) >= E_last(n) + 2``, so that its levels are written;
2. ``I_first(n) >= I_last(n - 1) + 1``;
3. its active tables are loaded (see `Reload`_);
4. fewer than 8 candidates have issued and not yet left the rate port (a rate frees its place for an issue at the edge after it leaves).

``I_last(n) = I_first(n) + scan(n) - 1``, and the rate of candidate ``n`` is loaded into the output queue at edge ``I_last(n) + 8``. ``rate_valid`` is then high from that edge unless older rates are still waiting. The latency from the last segment's issue to the rate is therefore 8 cycles, within the cap of 10 that the comparator's scheduling window sets. The two spare stages are kept for timing closure.

A buffer is released at edge ``I_last(n) + 1``, when the bank read of the candidate's last segment takes place. Candidate ``n + 2`` can have its first beat accepted from edge ``I_last(n) + 2``. A candidate therefore occupies the scanner for the larger of its scan time and its write time. A stream of full candidates is scan-limited at every lane count from 3 to 5, so the cycle figures are measured on back-to-back full candidates with ``rate_ready`` high:

=============================== ====== ======
Figure                          L = 4  L = 5
=============================== ====== ======
Full 32x32, cycles a candidate  280    231
Full 4x4, cycles a candidate    7      7
Last issue to rate (latency)    8      8
=============================== ====== ======

The lane count was set to 5 after the first synthesis, because five lanes bring the placed design nearest the planned 48,000 cells (see the run record "Lane count" in ``runs/``). That figure has since been corrected to about 41,000 placed cells. The design was neither padded nor cut to meet either figure.

A 32x32 with a small ``eob`` is write-limited (128 beats). For example, a full 32x32 A, a 32x32 B with ``eob = 3`` and a full 32x32 C give C's first beat at ``I_last(A) + 2`` at the earliest, so C issues about 130 cycles after A's last segment, not on the next cycle.

Reload
~~~~~~

The active tables sit in flops, because every lane reads them every cycle. The lane tables (``BASE``, ``EOB_BASE`` and ``BR``, 200 costs, 2,600 bits) are clock-gated by row and clock only during a reload. The candidate tables (``EOB_PT``, ``EOB_EXTRA`` and ``DC_SIGN``, 35 costs, 455 bits) are read when a candidate's first segment issues. Its end-of-block cost and its two DC-sign costs are computed then and travel with it to S7, so that a following reload cannot change them.

A candidate needs a reload when its size context, plane, EOB class or snapshot epoch differs from the loaded set, or when nothing is loaded (after a core reset). A reload reads 18 rows of the master store, one a cycle, and writes them into the flops. Its first write waits until the previous candidate's last segment has left S4, at edge ``I_last(n - 1) + 5``. When nothing else holds it, a candidate that reloads issues exactly 24 cycles after the previous candidate's last segment (``I_first(n) = max(E_last(n) + 2, I_last(n - 1) + 24)``), within the required 40.

Snapshots and epochs
~~~~~~~~~~~~~~~~~~~~

The entropy coder sends a snapshot of its CDFs once a superblock on the CDF stream (format in the interface document). The table builder converts it, one value a cycle, into costs, packs 14 costs into each 192-bit row and writes the rows into the master store. A snapshot of 1,558 values therefore takes about 1,560 cycles (1.4 us), which is small against a superblock's mode decision, and the stream is accepted at one beat every four cycles.

Each accepted header is tagged with the snapshot epoch, the number of snapshots that had ended when it was accepted. A candidate is rated with the last snapshot whose final beat was accepted before its header. A header accepted at the same edge as a snapshot's final beat belongs to the older epoch. These rules decide every rate from the order of accepted headers and snapshot beats alone.

- From a snapshot's first beat to its final beat, headers are still accepted as long as each has the same table set (size context, plane and EOB class) as the last accepted header that needed tables, and that header was accepted after the previous snapshot ended. A header that would need a different set is held with ``hdr_ready`` low until the final beat, and then belongs to the new epoch. A header with ``eob = 0`` or an invalid header needs no tables and is never held.
- The builder writes its first row only after every candidate accepted before the snapshot's first beat (at the same edge included) has issued its first segment. No reload reads the master while the builder writes, and a candidate of the new epoch reloads only once the last row is written.
- Epochs are compared by parity. The loaded set is marked invalid when the epoch advances to the parity of the loaded set, which can only happen once no waiting candidate uses it.

A ``cdf_tlast`` before the expected final beat ends the snapshot at that beat. All four values of that beat are converted. A row is whole once its last cost exists, and the last row of a table set is whole when the set ends. The whole rows stay, a partly filled row is dropped, and the rest of the master keeps the previous snapshot. Unused slots of a flushed row are written as 0. A snapshot whose expected final beat has no ``cdf_tlast`` ends at that beat, and later beats are dropped up to and including the next ``cdf_tlast``. Both set a sticky error bit, and both start a new epoch at the beat where the snapshot ends (beat 389 for a missing ``cdf_tlast``).

Row 255 of the master holds a state mark, a 64-bit signature (bits 63 to 0) and a state byte (bits 71 to 64), with the other bits 0. The builder writes it as "open" before the first row and as "complete" after the last. After a core reset the block reads the mark. If it says complete, headers are accepted at once and the first candidate reloads. Otherwise no header is accepted until the complete mark of a snapshot has been written.

Invalid candidates
~~~~~~~~~~~~~~~~~~

A candidate is invalid when its size code is unused, its ``eob`` exceeds ``Wc x Hc``, its ``hdr_dc_ctx`` is 3, or its last coded level is zero. An invalid header with ``eob = 0`` is invalid, not all-zero. An invalid candidate consumes its beats, returns rate 0xFFFFFFFF with its tag and sets a sticky error bit. The first three are found when the header is decoded and take one scanner cycle. A zero last level is found in S2 and the candidate is scanned in full.

Memories
--------

Level buffers
~~~~~~~~~~~~~

Eight ``fakeregfile_64x64`` banks (one read and one write port, 64 words of 64 bits, behind ``cre_bank``) hold two buffers of 1,024 levels of 16 bits. A level at (r, c) of buffer ``b`` is stored at word ``32 b + r``, in slot ``c div 8`` (bits ``16 x slot + 15`` to ``16 x slot``) of bank

- ``(c + 2 r) mod 8`` for ``Wc >= 8``, and
- ``(c + 4 r) mod 8`` for ``Wc = 4``.

The eight levels of a beat (one row segment, or two rows of a 4-wide block) fall in eight different banks, and so do up to eight consecutive rows of a diagonal (banks ``(d + r) mod 8``, or ``(d + 3 r) mod 8`` for 4-wide blocks). A segment therefore reads in one cycle and a beat writes in one cycle. Write data and masks are driven once for each slot (16 data nets and 4 mask nets a bank), which keeps the number of nets that need hold repair small.

The two clock pins of a bank are gated separately. ``rclk`` is gated by the read enable ``ren_in`` (the scanner's ``bank_read`` for that bank), and ``wclk`` by the write enable ``wen_in``. A bank therefore receives a read clock edge only in a cycle that reads it, and a write clock edge only in a cycle that writes it. While the read clock is stopped, ``rdata_out`` holds the last word read, as the macro already does with ``ren_in`` low, and the function does not change (see `Memory clock gates`_).

Master store
~~~~~~~~~~~~

``fakeram_256x128`` and ``fakeram_256x64`` share one address and form a single-port store of 256 rows of 192 bits (behind ``cre_master_ram``). A row holds 14 costs, cost ``j`` in bits ``13 j + 12`` to ``13 j``.

========= ====== ========================================================= ===========================
Rows      Count  Contents                                                  Index
========= ====== ========================================================= ===========================
0-99      10x10  BASE (0-103), EOB_BASE (104-115), EOB_EXTRA (116-133)     set ``2 z + P``
100-147   8x6    BR (0-83)                                                 set ``2 min(z, 3) + P``
148-161   14     EOB_PT (0 to k + 4)                                       ``148 + 7 P + k``
162-163   2      DC_SIGN (0-5)                                             ``162 + P``
255       1      state mark                                                 
========= ====== ========================================================= ===========================

Within a table, cost ``ctx x symbols + symbol`` follows the table's first cost, and cost ``j`` of a set lies in row ``j div 14``, slot ``j mod 14``. A reload of set (z, P, k) reads the ten rows of its set, the six of its range set, one end-of-block position row and one DC-sign row, 18 in all.

The clock pin ``clk`` of each master macro is gated by the chip enable ``ce_in`` of the store. The masters are therefore clocked only for a row or mark write, a reload read and the read of the state mark after a core reset. While the clock is stopped, the read data holds the last row read, as the macro already does with ``ce_in`` low. The enable is held at 1 during a core reset, so that the state mark is still read.

Control, clocks and resets
--------------------------

The APB registers live in the ``pclk`` domain. The enable bit crosses to ``clk`` through a two-stage synchronizer. Status, sticky errors and counts cross to ``pclk`` by a toggle request and acknowledge handshake, so every multi-bit crossing is qualified by a synchronized control bit. ``rst_n`` and ``presetn`` are asynchronous inputs, each synchronized in its own domain. Every flop uses its domain's synchronized reset synchronously, because ASAP7 scan flops have no asynchronous reset. The exception is the master write guard (``cre_write_guard``), whose two flops are cleared by ``rst_n`` itself, so that no power-up state can write the master store before the core reset acts. The ready outputs are driven low from the reset synchronizer one cycle ahead of the rest of the domain, so no port accepts a transfer into logic that is in reset. SRAMs, clock gates and synchronizers sit behind wrappers (``cre_bank``, ``cre_master_ram``, ``cre_clock_gate`` and ``cre_sync``).

Every flop is scanned. The flow replaces the flops by scan flops after floorplanning and stitches 16 chains by location after global placement, 15 on ``clk`` and one on ``pclk``, so that no chain crosses a domain and no lockup latch is needed. No chain ends on the first stage of a synchronizer. The write guard's two flops keep their asynchronous clear and get a scan multiplexer ahead of D instead, an ``AO22x1`` that takes the scan input while ``scan_en`` is high and the functional input while its complement is high. Both stand on one ``clk`` chain, the first stage directly ahead of the second, and ``rst_n`` must be held high while shifting. Clock gates (ASAP7 ``ICGx1``, enable from logic, test enable from ``scan_en``) switch the active tables by row, the diagonal stores, the builder, the pipeline registers by valid and the APB registers. Since release 2.0, each memory clock pin is also driven by a separate gate (see `Memory clock gates`_).

Floorplan
---------

The outline is a rectangle of aspect 3:2 (wider than tall), fixed at RTL freeze. Its core gives 46% utilization at the start, counted as OpenROAD and sign-off count it: the synthesized standard-cell area after scan replacement plus the macros (3,980 um2), over the core area. At the RTL freeze the synthesized cells take 5,504 um2 after scan replacement, so ``core = (5,504 + 3,980) / 0.46 = 20,617 um2``, which is 175.1 by 117.7 um (a die of 177.3 by 119.9 um), and the standard-cell density outside the macros is 33%. The flow computes the core from the synthesized area and reports both figures. The bank rows leave channels of 18 um at their pin edges, and the masters a channel of 12 um between them.

Data flows from west to east. The level and header pins are on the west edge, with the write side beside them. Four banks stand along the north edge and four along the south edge of the western half, in back-to-back pairs, each pin edge facing a channel of at least 10 um. The read rotator and diagonal stores lie between the two bank rows, east of the write side. The active tables and the lanes form the center, with each lane's first level of table multiplexing inside the table array, so that only selected costs leave it. The reduction and the output queue lie east of the center, with the rate pins on the east edge below the masters. The two master macros stand in the north-east corner against the north edge, ``fakeram_256x128`` flush with the east edge and pins facing west, with a channel of at least 10 um between them. The CDF pins and the builder lie on the north edge between the bank row and the masters. APB, scan and both clock pins are on the south edge near its middle. Macros are placed only in R0 or MY, because their pins are on one vertical edge on M4.

Signals use M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps on the chip's strap tracks, with the block's supply pins on M8 and M9. The chip's M8 and M9 straps continue the block's across its edges, so the block is fed at the ends of its straps, and its upper grid carries every macro's current to them:

===== ================= =========== ============================================
Layer Width (um)        Pitch (um)  Note
===== ================= =========== ============================================
M5    0.12              5.4         0.216 every 2.16 over each macro
M6    0.288             5.4
M7    0.544             5.4         VDD and VSS 2.7 apart
M8    2.0               6.0         the deck's widest, supply pins
M9    2.0               6.0         the deck's widest, supply pins
===== ================= =========== ============================================

Static IR drop must stay within 3% on each rail at SS, counting each bank at 2 mW and each master macro at 3 mW. Cells are LVT, with SLVT allowed where timing needs it, up to 28% of cells. Flops are LVT.

Clocking
--------

The core clock enters at the south edge and feeds one balanced tree for the flops and all ten macros, with at most 350 ps of insertion delay and 80 ps of skew at SS. The path to the north-west banks is about 185 um, so clock wires are estimated on M5, clock buffers and gates may be SLVT (counted in the 28%), each clock gate is cloned for each leaf cluster so that it stands in for a leaf buffer, and each macro has its own leaf driver. The macros' clock pins are joined to the register tree after it is built, so that they are balanced with their flops. The tree builder's level balancing can put a delay buffer ahead of a branch that is already among the latest, so the clock tree stage removes each delay buffer whose sinks all arrive within 20 ps of the latest clock pin before timing repair. Since release 2.0, the gate on each memory clock pin takes the place of the leaf driver (see `Memory clock gates`_).

Every register clock pin must slew at most 60 ps at TT. The tree builder can hang a register on a net that also feeds buffers or clock gates, where the wire to it runs tens of microns from a trunk buffer (65 um in run 15, which slewed 69.3 ps at TT). The clock-tree stage therefore gives each such register a leaf buffer of its own, halfway between the trunk buffer and the register. Leaf nets are short enough without it: their worst pin stayed under 28 ps at TT in run 15. ``make check-clock-slew`` times every register clock pin at TT on the extracted database.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Release 1.1 clocks all ten memories on every edge. In release 2.0, each of the 18 memory clock pins is driven by a separate clock gate (``cre_clock_gate``, an ICG with enable and test enable), instantiated inside the wrapper that holds the macro. The gates are ``u_read_gate`` and ``u_write_gate`` in ``cre_bank``, and ``u_wide_gate`` and ``u_narrow_gate`` in ``cre_master_ram``.

======================= ============================= ================================================================
Pin                     Gate enable                   The pin runs for
======================= ============================= ================================================================
``rclk`` of each bank   ``ren_in`` (read enable)      a segment that reads the bank (the scanner's ``bank_read``)
``wclk`` of each bank   ``wen_in`` (write enable)     a level beat (every beat writes all eight banks)
``clk`` of each master  ``ce_in`` (chip enable)       a row or mark write, a reload read, the mark read after a core reset
======================= ============================= ================================================================

Each gate is enabled by the same signal that drives the enable input of its pin, and that signal comes from a reset flop. The latch in the gate therefore sees the enable in the low phase before the edge at which the macro would have sampled it, and the macro receives an edge in exactly the cycles in which it would have acted on one. The test enable of the memory gates is ``scan_en``, as for the other clock gates, and scan shift therefore clocks the memories as before.

A bare ``ICGx1`` is too weak to drive a memory clock pin (about 25 to 28 fF). Because ICG cells are dont-use, no repair would upsize it (design review, finding R2.1). The clock-tree stage (``flow/clock_tree.tcl``) handles the memory gates in five steps:

1. It finds the 18 memory gates by their macro sinks (an ICG whose output drives exactly one macro clock pin), and stops if the count is not 18.
2. It swaps each of them to ``ICGx6p67DC_ASAP7_75t_L``, which stays dont-use for all other cells and all other steps.
3. It places each gate beside the clock pin of its macro and leaves it out of the gate cloning.
4. It takes the 18 gates off ``clk`` while the register tree is built.
5. It then connects each gate to the net that clocks the nearest register clock gate, where release 1.1 had the BUFx12 LVT leaf driver of the macro.

In release 1.1 the memory pins were the earliest sinks, which keeps hold buffers off the macro inputs. The gate must therefore arrive no later than the buffer it replaces (finding R2.2). The table below gives the three cells timed alone in OpenSTA with the LVT libraries, at a 28 fF load and 35 ps input slew, outside any flow run.

====================== ================= ================= =================
Cell                   SS delay / slew   TT delay / slew   FF delay / slew
                       (ps)              (ps)              (ps)
====================== ================= ================= =================
``ICGx1``              158 / 325         104 / 210         not timed
``ICGx6p67DC``         40.3 / 52.8       28.1 / 34.5       20.8 / 24.9
``BUFx12`` (1.1 leaf)  43.9 / 37.8       33.1 / 26.3       26.1 / 20.5
====================== ================= ================= =================

The strong gate arrives about 4 ps earlier than the old buffer at SS and 5 ps earlier at FF, and its 34.5 ps transition at TT is within the 60 ps clock-pin limit. The macro-input hold margins of `Hold margin before routing`_ were measured on the clock tree of release 1.0, so they were measured again on release 2.0's tree (run 26, ``scripts/hold_correlation.tcl``). The worst macro input went from +19.2 ps on the global-route estimate to +14.2 ps with the sign-off extraction, and the four macro inputs under 20 ps in the estimate lost at most 1.8 ps, so the margins stand unchanged.

Power
-----

Power is judged at SS on the ``workload`` run of the testbench and must be at most 62 mW (``power_mw``, new in release 2.0). The run takes about 6,500 cycles (5.78 us) for 91 candidates and 2,608 level beats. Each memory is counted at its stated power (2 mW a bank and 3 mW a master macro, 22 mW in all) added to its Liberty power.

The Liberty of the PDK charges 1.345 pJ on each rising and each falling edge of a memory clock pin, regardless of the enables, which makes 2.69 pJ for each cycle that a pin runs. When they are clocked on every edge, as in release 1.1, the 18 pins draw 18 x 2.69 pJ x 1.125 GHz = 54.5 mW. This is most of the 77.9 mW drawn by the memories and of the 88.19 mW drawn by the block on the workload run (run 20). The stated macro power and the 1.3 mW of memory leakage do not depend on activity, and 33.7 mW of the block power does not change with gating.

With the gates, each pin runs only in the cycles in which its enable is high, as the following table shows.

======================= ============================================================= ============= ========
Pins                    Cycles that run                                               Pin-cycles    mW
======================= ============================================================= ============= ========
``wclk``, 8 banks       every level beat writes all eight banks                       8 x 2,608     9.7
``rclk``, 8 banks       the scanner runs in 4,742 cycles (73%) and reads 4.2 banks    4,742 x 4.2   9.3
                        a segment on average through ``bank_read``
``clk``, 2 masters      about 730 each (11%): two snapshots of 166 row and mark       2 x 730       0.7
                        writes, 21 reloads of 18 rows, the state mark read after
                        reset
Memory clock pins                                                                                   19.7
Not changed by gating                                                                               33.7
Block                                                                                               53.4
======================= ============================================================= ============= ========

Each figure is computed as pin-cycles x 2.69 pJ / 5.78 us. If all banks were read in every scan cycle, the read clocks would draw 17.7 mW and the block 61.8 mW. Meeting the 62 mW goal therefore depends on the per-bank read enables. These figures are estimates made from the power report of run 20 and the cycle counts of the workload.

The sign-off averages power over the whole workload run, reset and the first snapshot included (8,136 ns in run 26), not over the 5.78 us in which data moves. The same 113.9 nJ of memory clock energy then gives 14.0 mW, and the instance table of run 26 holds 14.03 mW for the ten memories (1.69 mW for each bank and 0.24 mW for each master macro). The block draws 47.46 mW on that measure. The sign-off's figure is also an estimate, because the memories have typical-only views and stated power.

Timing budgets
--------------

Each pipeline stage is budgeted at 650 ps of logic and wire at SS. That is what is left of 889 ps after 30 ps of setup uncertainty, 23 ps of setup and 85 ps of clock to output of a scan flop, 5% derate on data and unshared clock paths (about 45 ps) and 40 ps of local skew. A stage estimated above 650 ps is split, using the two spare latency stages. The bank read takes 218 ps from clock to data, derated by 10% because the macro has a typical view only, which leaves about 400 ps for slot select, rotation and wire in S1. Hold is checked at FF with 8 ps of uncertainty. The macros need 50 ps of hold at every corner (55 ps derated), so their inputs come from flops placed beside them.

Port budgets count from the mean clock arrival at the registers. Every port signal is registered at the boundary (inputs into skid buffers, outputs from flops), and port registers sit beside their pins.

===================== ==================================
Interface             Budget outside the block
===================== ==================================
``lvl_*``, ``hdr_*``  320 ps, both directions
``rate_*``            355 ps, both directions
``cdf_*``             440 ps, both directions
``apb_*``             2.5 ns, both directions (on ``pclk``)
===================== ==================================

Hold margin before routing
--------------------------

Hold is repaired at FF before routing, on estimated parasitics: after the clock tree on the placement estimate and after global routing on the global-route estimate. In run 13 the margins were 10 ps and 5 ps at every endpoint, and routing took more hold from some endpoints than that. The figures below compare the estimates of run 13 with the sign-off extraction of its routed database, endpoint by endpoint, under the functional constraints with scan enable released. The shift is the extracted slack less the estimated one, so a loss is negative. It is taken over the endpoints that the estimate puts under 20 ps, because those are the ones that repair leaves at or near its margin.

================== ========= ======================== ======================== ==========
Class              Endpoints Worst shift, placement   Worst shift, global      Extracted
                             estimate (ps)            route estimate (ps)      worst (ps)
================== ========= ======================== ======================== ==========
Flop to flop       3,877     -8.4                     -5.4                     +3.3
Macro inputs       1,338     -19.1                    -15.4                    -3.3
Scan               6,925     -8.3                     -6.9                     +3.8
Ports              377       -0.9                     -1.8                     +10.1
================== ========= ======================== ======================== ==========

The flow's own extraction of the routed database gives the same slack at every endpoint as the sign-off extraction. Both clock trees arrive about 9 ps earlier in the extraction than in the estimate, at the launching and the capturing register alike, so the clock change cancels on most paths. The loss at the macro inputs is on the data side, on the long wires that reach the macro pins (a mean of 5.6 ps, and up to 14 ps on the address pins of ``fakeram_256x64``), with up to 2 ps more where the macro's own leaf driver speeds up less than the launching flop's leaf. The repair therefore has to add data delay at the macro pins, and it needs a larger requirement there than at the flops.

Each stage's margin for a class is the worst shift plus a residual of 3 ps, which covers the hold that timing the block flat at the top level takes away. The flop-to-flop and scan endpoints share the repair's global margin, which is set by the larger of the two: 12 ps after the clock tree (8.4 + 3, rounded up) and 10 ps after global routing (6.9 + 3, rounded up). For the macro inputs the rule gives 23 ps after the clock tree (19.1 + 3) and 19 ps after global routing (15.4 + 3). The repair sessions add the difference to the global margin (11 ps and 9 ps) as hold uncertainty on the macros' clock pins, on top of the clock's own 8 ps. OpenSTA applies a pin's uncertainty in place of the clock's to every hold check at that macro, and the flow checks at each macro that the hold slack moves by exactly the added amount. Setup and the sign-off constraints are unchanged, and the scan inputs also keep their 15 ps of tighter input delay. What routing still takes beyond these margins is left to the routed repair stage, which swaps clock buffers between threshold voltages.

You can measure the shift again with ``scripts/hold_correlation.tcl``. It writes one table of hold endpoints for each view (an estimate on a pre-route database or a SPEF on a routed one), and compares two tables by class.

The 1.2 GHz grade
-----------------

Release 3.0 is the block's faster grade. It is the same design closed at 1.2 GHz (833 ps) at SS with 5% on-chip variation, for encoder cores that run at that clock. It keeps release 2.0's abstract, so that the transcoder can place either grade: the ports, pins, pin order, outline, floorplan, macro placement, power grid, and the 18 memory clock gates with their placement are release 2.0's. Release 2.0 (889 ps, 1.125 GHz) stays the grade of the requirements' 1.125 GHz clock, and the ``frozen`` check of the sign-off keeps ports, pins, pin order and outline.

What may change and what may not
   The rate window stays exactly 8 cycles. The specification, the interface and the testbench state 8 (the testbench's ``LATENCY``), and the comparator schedules on it. No stage is added on the rate path, and none inside a one-cycle recurrence (segment issue, the diagonal stores and gather, the accumulator, the queue and the write-side pointers), so every path has to close inside its own stage. The RTL may change inside a stage where a report shows that a class of paths is structural, and each module changed for timing is proven equivalent to release 2.0's (``make check-equiv-release``). Synthesis, placement, the tree, sizing and the threshold voltages may change. The cycle figures stay 231 and 7, and the clock limits (350 ps of insertion, 80 ps of skew, 60 ps of clock-pin slew at TT) and the 28% SLVT share hold as before.

Stage budget
   The budget of `Timing budgets`_ loses the whole 56 ps by which the period shrinks, because the uncertainty (30 ps), the setup (23 ps) and clock to output (85 ps) of a scan flop, the skew allowance (40 ps) and the derate of about 45 ps do not scale with the period. A stage therefore has about 595 ps of logic and wire, against 650 ps at 889 ps, and the S1 read has about 345 ps for slot select, rotation and wire after the 218 ps bank read, against 400 ps.

The SLVT lever
   At SS an SLVT cell is about 15% faster than its LVT twin and leaks about six times as much. For ``NAND2x1`` at the smallest slew and load of its SS tables the delay is 10.3 ps against 12.1 ps (rising output), and the leakage of the Liberty's first state is 77.6 nW against 12.3 nW. Release 2.0 used 9.9% SLVT cells (run 27), so the 28% share leaves room. At 833 ps every cell on a near-critical path is expected to be SLVT already, and what the threshold voltage cannot make up must come from sizing, placement or structure.

Power estimate
   On release 2.0's workload run (run 26, 47.46 mW over 8,136 ns) about 24.5 mW does not follow the clock: the memories' stated 22 mW, their 1.29 mW of leakage and 1.22 mW of cell leakage. The other 22.95 mW is energy per cycle. At 833 ps the same workload takes the same cycles in 7,656 ns, so that part grows by 889/833 to 24.5 mW. With up to 0.8 mW more leakage from a larger SLVT share, the block should draw about 50 mW on the whole run, against the 62 mW goal. The sign-off averages over the whole run, reset and the first snapshot included. In the traffic window, from the first accepted header (1,781 ns) to the last rate taken (7,543 ns), the same energy falls in 5,762 ns, and the block would draw up to about 58 mW if all of the per-cycle energy fell inside the window. Both figures are estimates, because the memories have typical-only views and stated power.

Utilization
   The outline is fixed, and the floorplan check accepts a starting utilization of 46 +/- 1%. Release 2.0 synthesized to 8,897 um2 and started at 46.00%, which leaves about 200 um2 of cell growth (one point of the core area, 3.7% of the about 5,500 um2 of standard cells after scan replacement) before the bound. The run records give the synthesized area and the starting utilization of each release 3.0 build against that bound.

The ECO-ready base (release 3.1)
--------------------------------

Release 3.1 is release 3.0 prepared for a metal-only change. Release 3.0 has no spare cell and closes with +3.5 ps of setup on its worst lane path, so a fault found after its base layers are made can only be fixed with a new layout. Release 3.1 adds islands of spare cells over the die, release-number bits that a metal change can set, and setup room at every endpoint. It also changes the clock nets' rule so that a routed repair can leave alone the nets that it does not change, and it fixes the rate port in a core reset (see the interface document, section "Resets"). Its ID register reads 0x0C2E0301.

Everything else is release 3.0's: the ports, pins, pin order, outline, floorplan, macro placement, power grid, the 18 memory clock gates, the 833 ps clock and every limit, five lanes, the rate window of exactly 8 cycles and the cycle figures. Each RTL module changed since release 3.0 is proven equivalent to release 3.0's with Yosys (``make check-equiv-release``). The intended changes are undone in the copies first, namely the ID numbers and ID cells and the rate port's ``early_reset`` term. The lane's select copies (see `Setup room for a change`_) are merged before the proof, as synthesis would merge them without ``keep``. The status crossing's counters are proven as they stand.

Spare islands
~~~~~~~~~~~~~

The flow builds the spare cells (``flow/spares.tcl``), because they serve no function until a change uses them and the RTL has no reason to hold them. The electrical repair stage builds them before any repair, after scan replacement and global placement. Scan replacement, which rebuilds every flop under its own name, never sees them, and the tie repair that follows leaves them alone (see below). Each island holds the same 14 LVT cells in two rows:

================================ ======= =====================================================
Cell                             Count   Use in a change
================================ ======= =====================================================
``SDFHx1``                       2       a new register bit, as the design's own scan flop
``INVx2``                        2       an inversion
``NAND2x1``, ``NOR2x1``          2 each  a new gate term
``AOI22x1``, ``OAI22x1``         1 each  a select or a two-way multiplexer
``AO22x1``                       1       a select without inversion
``XOR2x1``                       1       a comparison or an inverted bit
``BUFx4``                        1       a repeater on a long new connection
``TIELOx1``                      1       the tie of every input of the island
================================ ======= =====================================================

Every gate is x1 or stronger, because a spare gate drives new wire of up to about 40 um, and at that load a gate of the smallest drive costs up to 72 ps (see `Setup room for a change`_). Every input is tied low by the island's own ``TIELOx1`` on a net of its own (``spare_NN_tie_low``), and every output is left open. The gates and ties are fixed (FIRM) and set dont_touch with their tie net, so no later resizing, buffering, threshold-voltage swap or tie repair touches them. The routed repair also skips every ``spare_`` cell. The flops stay PLACED so that the tree builder can take them as sinks, and the clock tree stage fixes them after the tree is built. They are not set dont_touch, because hold repair then fails with RSZ-3009 on a scan chain net that ends at a spare flop.

The islands are placed at these points:

- one 3 um outside the open end of each of the six bank channels, toward the middle of the core, because the flops at the bank inputs inside an 18 um channel are otherwise up to about 30 um from a spare,
- one at the open end of the 12 um gap between the two master RAMs,
- two beside the APB block, 6 um either side of the centroid of its cells,
- the rest on a 21 um grid offset 11 um from the core's lower-left corner, leaving out every point within 6 um of a macro, inside a channel or within 10 um of the islands above.

The core is about 175 by 118 um, so the grid has 40 points (eight columns and five rows). The eight banks (8.4 by 28 um, in two rows of four along the north and south edges of the western half), their channels and the two master RAMs at the north-east remove 19 of them. Release 3.1 therefore has 30 islands with 420 spare cells, and no standard cell is farther than 46.8 um from an island.

The flops of the two APB islands are clocked by ``pclk`` and stitched into chain 15, because a register bit is the likeliest change there. Every other spare flop is clocked by ``clk``, is a sink of the ``clk`` tree like any register, and is stitched by location into chains 0 to 14. A spare flop used by a change therefore keeps full scan and a balanced clock without a new tree. ``make check-spares`` checks the master, place, tie, clock and chain of every spare cell on the repaired database.

ID cells
~~~~~~~~

Bits 15:0 of the ID register (the release's major and minor numbers) are driven by 16 pairs of ID cells in the APB block, ``u_apb.gen_id[i].u_id_cell`` (``rtl/cre_id_cell.sv``). Each pair is a ``TIEHIx1`` (``u_tie_high``) and a ``TIELOx1`` (``u_tie_low``), and the read data takes the bit from the cell that gives the release's value. Both cells of every pair carry ``keep``, because synthesis removes a cell whose output is unused. The flow places the pairs side by side in a block of four by four just north of the APB cells, fixes them, and sets the 32 cells and their nets dont_touch before the tie repair, which would otherwise give the load a new tie cell and delete the pair.

To change the release number, a metal-only change moves a bit's read connection to the other cell of its pair. Such a change costs a few picoseconds of wire on a ``pclk`` path. The block code 0x0C2E (bits 31:16) stays a constant of the RTL. ``make check-id`` compares the release number wired by the ID cells in the layout with the reference model's.

Setup room for a change
~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change either moves connections, as for the ID bits, or splices a spare gate into a path. A move costs its new wire, a few picoseconds. A spliced gate costs its own delay and the wire from the old driver to the island and on to the load, up to about 40 um (about 7 fF). At SS with 40 ps of input slew, the PDK's Liberty gives these delays for the smallest drive:

============= ============ ============
Cell          2.9 fF (ps)  5.8 fF (ps)
============= ============ ============
``NAND2xp5``  39           61
``AOI22xp5``  44           72
============= ============ ============

The spares are x1 and somewhat faster, so one spliced gate with its wire costs about 40 to 60 ps. The old driver also takes the new wire's load, and a metal-only change can neither resize it nor swap its threshold voltage. A spare flop on the ungated ``clk`` tree also clocks about 52 ps after a lane register behind a clock gate. A gate change therefore fits only where its endpoint has about 60 ps of setup slack. The register block on ``pclk`` (5 ns) and the core's control paths have it, but a lane path at 833 ps has not, and a gate change there needs new base layers. The run record gives, for each unit, the number of setup endpoints with at least 60 ps of slack.

Release 3.1 aims at +10 ps of setup at SS on every endpoint, against +3.5 ps in release 3.0. That is room for rewiring, not for a gate. The sign-off's floor stays at 0. The room comes from four changes:

1. Release 3.0's worst class was a lane's ``context_base_select`` register driving seven loads through three LVT buffers to ``terms_base``, with the capture clock 52 ps early behind its gate. Each lane now holds four copies of the register, one for each entry of the base row (``rtl/cre_lane.sv``). The copies carry ``keep``, because synthesis merges equal registers. The synthesized netlist has 504 ``context_base_select`` flops (104 in lane 0 and 100 in each other lane, where one select bit is constant), against 126 in release 3.0.
2. The first trial of release 3.1 showed a second cause. The two 32-bit counters of the status crossing were mapped as an OR chain of 17 levels, and their paths were the worst of the block, at +3.8 ps at placement and -0.2 ps after global routing. They now add through an explicit prefix AND of five levels (``count_up`` in ``rtl/cre_status_crossing.sv``).
3. The flow repairs setup with a margin of 15 ps after the clock tree and 12 ps after global routing, against 10 ps and 5 ps in release 3.0.
4. The routed repair stage swaps threshold voltages in place, with no wire changed, up to a setup target of 10 ps, against 3 ps in release 3.0.

Release 3.1 closes with +22.8 ps of setup at SS in the sign-off (run 34), every endpoint at +21.6 ps or more on the flow's extraction, and 9.62% SLVT cells.

Clock rule of a routed repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A routed repair must route only the nets that it changes. On release 2.0's layout the repair stage routed 682 of 686 clock nets again and lost 21.6 ps of setup (``make eco-cost``). The stage routed with the clock nets' non-default rule turned off, because when the router read a routed database back, it applied the rule's double spacing to the tapered vias at the clock pins and reported 1,618 spacing markers on release 1.0's layout (``make route-reload``). With the rule off, it then changed held clock nets that the repair had no cause to touch.

Release 3.1 keeps the rule on every clock net and changes two things. Once the tree is built, the clock rule keeps its double spacing on M4 and above, where the tree's wires run, and takes each layer's own spacing on M1 to M3, where the tapered vias at the clock pins lie. The repair stage no longer lets the router near a net that the repair did not change. Every other net is held as fixed wires while the new cells' nets and their neighbours' are routed in sessions of their own, and a held net at a marker that the router leaves is routed again in the next round. The metal-only rehearsal routes exactly its four nets this way. A repair with buffers spread over the die does not yet close: on run 34's copy with a 10 ps hold margin (``make eco-cost``), 51 new or resized cells dropped 978 nets, and the router, which does not see the corner-spacing rule against held wires, left 276, 270 and 251 corner-spacing violations after its first three rounds, which the project's corner check finds. Routed with every net a signal net and the rule on, the router's first pass left 5,206 markers over M2 to M6, 786 of them at clock nets, which it answers by ripping up held nets (run 33). A router pass on run 34's unchanged layout with every clock rule on (``make route-reload``) leaves 0 markers, against 1,618 on release 1.0's, so the rule's cause is fixed. Release 3.1 itself needs no routed repair (setup +21.6 ps and hold +5.5 ps before the repair stage), so the held-wire corner rule stays open for the next release.

Rehearsal of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change is rehearsed on a copy of release 3.1's routed database (``make rehearsal``). The ID minor number goes from 1 to 2, which moves the read connections of bits 0 and 1, and only the changed nets are routed, with every other net held. The rehearsal has its own sign-off configuration (``signoff/bewick_cre_rehearsal.toml``), run with ``--only frozen,goals,routing,slack,drc,lvs`` (``make rehearsal-signoff``). Its ``[frozen]`` starts from the copy of the release's routed database and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``. These compare cells, places, fill and the abstract but not wires, so goals also bound ``nets_rerouted`` to the four tie nets of bits 0 and 1 and ``cells_added`` to zero. The release's own ``[frozen]`` is set in ``signoff/bewick_cre.toml``, not in the settings that both configurations include (``signoff/bewick_cre_common.toml``), because the sign-off refuses a value set twice through an include.

A second copy (``make rehearsal-splice``) has a spare ``BUFx4`` spliced into the worst lane path and another into a control path, which changes no function, and records the setup that each costs against the estimate above. Neither copy is a release.

Area and power
~~~~~~~~~~~~~~

The spare cells take 58.2 um2, 0.28% of the core. They are added after global placement, so the floorplan check's starting utilization (46 +/- 1%, counted from the synthesized netlist) does not include them. The ID cells and the select copies are in the netlist. Release 3.1 synthesizes to 9,034.7 um2 and starts at 46.80%.

The spare cells leak, and the spare flops on ``clk`` add clock pins to the tree. The spare cells themselves draw 0.07 mW on the workload run (their leakage and the flops' clock pins, without the tree's buffers for them), and release 3.1 draws 50.01 mW on it against the 62 mW goal.

The workload run does not give the peak. The dense case (``tests/cases/dense.*``) sends one snapshot and then 24 full 32x32 luma candidates back to back with ``eob`` 1024 and ``rate_ready`` high, which keeps the scanner and the memory clock pins busier than the workload run does. ``make dense-power`` runs it through the sign-off's power and IR drop checks only (``signoff/bewick_cre_dense.toml``). The locked limits fix the power check's workload, so that configuration does not include them and restates the corner, the macros' power and the 3% IR drop limit instead.

=================== ============= =======================
Figure              Release 3.0   Release 3.1 (run 34)
=================== ============= =======================
Memories            52.05 mW      52.04 mW
Standard cells      15.15 mW      16.92 mW
Block               67.20 mW      68.96 mW
IR drop, VDD        1.24%         1.25%
IR drop, VSS        1.04%         1.05%
=================== ============= =======================

These figures are estimates, because the memories have typical-only models.
