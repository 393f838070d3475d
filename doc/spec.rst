Ecossaise-PFE specification
===========================

Ecossaise-PFE (``pfe``) is the power-fail flush engine of a computational-storage
SSD controller. When power fails, it takes compressed chunks from the compression
engine, packs them byte by byte into 16 KiB NAND pages, protects each stripe with a
parity page and a map page, and sends the pages to the flash fabric. The block also
carries the fabric's 544-bit read-return bus across its outline at a fixed latency.
It is one flat level in ASAP7 with 16 SRAM macros, closed at 1.40 GHz at the slow
corner.

The ports and registers, with the outcome wherever requests meet on one address or
resource, are in the interface description (``interface.rst``). This document gives
the behaviour, the data formats, the memories, the clocks and the floorplan.

Parameters
----------

======== ======= ===== ==================================================
Name     Default Range Meaning
======== ======= ===== ==================================================
SLOTS    6       4..8  die slots, which is the number of data pages in a stripe
======== ======= ===== ==================================================

The stripe is ``SLOTS`` data pages, one parity page and one map page, so it has
``SLOTS + 2`` pages. The die order table has ``SLOTS + 2`` entries (at most 10).

Normal operation
----------------

After reset the engine is idle and ``in_ready`` is low. A flush starts on a rising
edge of ``pfail_req`` or on a write of 1 to ``CTRL.START``. At the start the engine
copies the die order table into its own registers and checks the copy. It then
raises ``in_ready`` and packs every chunk that arrives into pages.

#. The intake takes one 32-byte beat per ``clk_core`` cycle. The first beat of each
   frame is a header. The data beats that follow carry the chunk's bytes in order.
#. The fill pointer gives every data byte its place: the page of the stripe (page
   index 0 to ``SLOTS - 1``), the row (0 to 508) and the byte lane (0 to 31). Bytes
   are packed with no gap, so a chunk starts at the byte after the previous one.
   When a page's data area is full, the next byte goes to row 0 of the next page of
   the stripe, so a chunk can continue across a page boundary and a stripe boundary.
#. Data page ``k`` of a stripe is built in die slot ``k``. When its data area is full,
   the slot writes the trailer into rows 509 to 511 and the page is ready to send.
#. The parity unit builds the XOR of the stripe's data pages, trailers included.
#. Every chunk gives a map record, and chunks with consecutive LBAs share one record.
#. After the stripe's last data page, the parity page and then the map page are sent.
#. An end-of-stream header closes the flush. The open page is filled with zero bytes
   (padding), the stripe is closed with the pages it has, and the remaining pages are
   sent. When the fabric has accepted the last beat, ``STATUS.DONE`` is set, the
   engine is idle again and ``in_ready`` stays low until the next flush.

The pages of a stripe leave in die order: data pages 0 to ``k - 1``, parity, map.
Data page ``i`` goes to die ``ORDER[i]``, the parity page to ``ORDER[SLOTS]`` and the
map page to ``ORDER[SLOTS + 1]``. Stripes leave in the order in which they were
filled, and every page is sent whole, as 512 beats with ``eg_last`` on the last.

Throughput
~~~~~~~~~~

The egress sends 32 bytes per ``clk_fab`` cycle, 51.2 GB/s, and a page every 512
cycles. Every page of a stripe takes the same time at the egress, so the sustained
rate of data pages is 51.2 x SLOTS / (SLOTS + 2) GB/s, 38.4 GB/s at six slots. The
first stripe of a flush starts with an empty engine, so its pages leave as they fill,
and the egress holds this rate from the second stripe on (see the interface
description, Egress). The intake takes at most 44.8 GB/s less one header beat per
chunk. The worst chunk for the intake is 513 bytes, one header and 17 data beats, or
39.9 GB/s, so the egress sets the rate at four to seven slots. The parity unit also
holds the intake for a few cycles at each page end (see Parity). Only six slots are
simulated, so the figures for other slot counts are derived, not measured.

At eight slots a stripe needs a data page every 560 ``clk_core`` cycles. Chunks of 513
to 528 bytes, and some lengths up to about 680, let the intake set the rate, up to
about 2.6% below the egress rate. The planned six slots keep 4.3% of margin and met
the sustained-intake target (0.999 of the egress rate) at every chunk length tried,
513 to 4096 bytes.

Frame format
------------

A frame is one header beat followed by the chunk's data beats, with ``in_last`` on
its last beat. Byte ``i`` of a beat is ``in_data[8i+7:8i]``.

Header beat
~~~~~~~~~~~

========== ====== ======================================================
Bits       Name   Meaning
========== ====== ======================================================
63:0       LBA    logical block address of the chunk
76:64      LENGTH chunk length in bytes, 512 to 4096
79:77      --     ignored
81:80      KIND   0 data chunk, 1 end of stream, 2 and 3 reserved
255:82     --     ignored
========== ====== ======================================================

A data chunk has ``ceil(LENGTH / 32)`` data beats. Data beat ``j`` carries chunk
bytes ``32j`` to ``32j + 31``. The last beat carries ``LENGTH - 32(n - 1)`` bytes in
its low lanes, and its upper lanes are ignored.

An end-of-stream frame is the header alone, with ``in_last`` set. Its other fields
are ignored. An end-of-stream header without ``in_last`` ends the flush all the same
and does not set ``STATUS.FRAME_ERR``. No further beat is taken in that flush.

Framing errors
~~~~~~~~~~~~~~

A bad frame never costs more than its declared length in the pages and one trailer
entry, so the page and stripe bounds hold for any input.

* A chunk whose ``in_last`` comes before its declared length is padded with zero
  bytes to that length. ``in_ready`` is low while the padding is generated, at one
  padding beat per cycle.
* A chunk that runs past its declared length is cut there. Its remaining beats are
  accepted and dropped up to and including the beat with ``in_last``.
* A LENGTH below 512 is taken as 512, and one above 4096 as 4096.
* KIND 2 or 3 is taken as a data chunk.

Each of these sets ``STATUS.FRAME_ERR``. A header beat with ``in_last`` set and KIND 0
is a short frame: the chunk is all padding.

Page format
-----------

A page is 16384 bytes, 512 rows of 32 bytes. Byte ``b`` of a page is byte lane
``b mod 32`` of row ``b div 32``. Rows 0 to 508 are the data area (16288 bytes).
Rows 509 to 511 hold the trailer. Padding bytes are zero.

Trailer
~~~~~~~

The trailer is 48 little-endian 16-bit words. Word ``w`` is bytes ``2w`` and
``2w + 1`` of row 509 onwards (row 509 holds words 0 to 15).

======== ============================================================================
Word     Contents
======== ============================================================================
0 to 32  chunk entries in byte order; unused entries are 0xFFFF
33       number of entries used (0 to 33)
34       data end: the byte offset where padding starts, or 16288 for a full page
35       page index in the stripe (0 to SLOTS - 1)
36 to 47 zero
======== ============================================================================

An entry holds the byte offset (0 to 16287) of a chunk's first byte in bits 13:0.
A page whose first byte continues a chunk from the previous page has the entry
0x8000 first (bit 15 marks a continued chunk, at offset 0). A chunk is at least 512
bytes, so at most 32 chunks start in a data area, and 33 entries always suffice.
A chunk ends where the next entry starts, at the data end, or, if neither is in the
page, continues on the next page. The data end is needed because the last chunk of a
flush is followed by padding.

Parity page
~~~~~~~~~~~

Each byte of the parity page is the XOR of the same byte of the stripe's data pages,
trailers and padding included. A stripe closed after its first page has that page as
its parity page.

Map page
~~~~~~~~

The map page lists the stripe's map records, two in each even row, and ends with a
summary and a CRC-32C.

========== ==========================================================================
Rows       Contents
========== ==========================================================================
2a         record 2a in bytes 0 to 15, record 2a + 1 in bytes 16 to 31, or zero
2a + 1     zero, for a = 0 to 254
510        zero
511        summary in bytes 0 to 27, CRC-32C in bytes 28 to 31
========== ==========================================================================

Records come only from chunks that start in the stripe, so a stripe holds at most
32 x SLOTS records and the records end before row 510.

Summary row (row 511):

======== ====================================================================
Bytes    Contents
======== ====================================================================
0 to 1   number of records (little-endian)
2 to 5   stripe number within the flush, from 0 (little-endian)
6        number of data pages in the stripe
7        SLOTS
8 to 17  die order used by the flush, one entry a byte; entries past SLOTS + 1 are 0xFF
18 to 27 zero
28 to 31 CRC-32C (little-endian) of page bytes 0 to 16379
======== ====================================================================

The CRC is CRC-32C (Castagnoli, reflected polynomial 0x82F63B78, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF) over the page bytes in order.

Map record
~~~~~~~~~~

========== ========= ===============================================================
Bits       Name      Meaning
========== ========= ===============================================================
63:0       LBA       LBA of the record's first chunk
79:64      COUNT     number of chunks, which cover LBA to LBA + COUNT - 1
83:80      PAGE      page index in the stripe of the first chunk's first byte
97:84      OFFSET    byte offset of the first chunk in that page
127:98     --        zero
========== ========= ===============================================================

A chunk extends the open record when its LBA equals the record's LBA plus COUNT
(modulo 2^64) and it starts in the same stripe. Otherwise the open record is closed and the chunk opens
a new one. The stripe's close also closes its open record. The chunks of a record lie
one after another in page order, so the trailers give each chunk's extent.

Die order
---------

The die order table (``ORDER0`` and ``ORDER1``) holds ``SLOTS + 2`` die IDs of 4
bits. The engine copies it when a flush starts, and the copy is used for the whole
flush, so writes to the table during a flush act on the next flush only (the
interface description, Requests that meet, gives a write that lands as the flush
starts). If the copy holds the same ID twice, the flush uses the order 0, 1, ...,
SLOTS + 1 instead and ``STATUS.ORDER_ERR`` is set.

Egress
------

Each page is 512 beats on ``eg_*``, row 0 first, with ``eg_die`` and ``eg_kind`` held
for the whole page and ``eg_last`` on row 511. ``eg_kind`` is 0 for data, 1 for parity,
2 for map and 3 for an abort beat. An abort beat carries zero data with ``eg_last``
set, and ends a page that was cut by a ``clk_core`` reset (see Resets).

Memories
--------

============ ================ ===================================================
Instances    Macro            Use
============ ================ ===================================================
2 x SLOTS    fakeram7_256x256 die slots, two macros each
2            fakeram7_256x256 parity page
2            fakeram_256x128  extent ring of 512 map records
============ ================ ===================================================

Row ``r`` of a page lies in macro ``r mod 2`` at address ``r div 2``, so one access of
both macros at address ``a`` gives the row pair ``2a`` and ``2a + 1`` (512 bits). Record
``i`` of the extent ring lies in macro ``i mod 2`` at address ``i div 2``. Each stripe's
records start at an even record number, so one access of both macros gives two
records.

The macros are single-port with no write mask, so each slot and the parity unit keep
the partial row in flip-flops and write only whole rows. A macro takes one access
(read or write) per ``clk_core`` cycle. A read returns data in the next cycle, and
the read data holds until the next read.

Port schedule
~~~~~~~~~~~~~

Every macro gives egress reads priority. A slot's row write or a parity read of slots 0
and 1 that meets an egress read waits, so the intake slows and the egress never does.
The parity macros never see an egress read together with a parity read or write,
because the parity unit starts a stripe only after the previous parity page has been
accepted, and the drain starts only after the stripe's last parity write.

============== ==================================== ====================================
Macros         Accesses                             Worst-case load per macro
============== ==================================== ====================================
slot k         row writes while the page fills;     writes 0.5 per cycle while filling;
               egress reads of the full page;       reads 0.571 (egress) plus 0.5 (parity
               parity reads (slots 0 and 1 only)    reads of slots 0 and 1) = 1.07
parity         reads and writes of the parity RMW;  1.0 while page 3 onwards fills at the
               egress reads of the parity page      full rate, 0.571 while draining, never
                                                    both at once
extent ring    record writes; egress reads of the   writes 0.06, reads 0.571 while the
               map page                             map page is read
============== ==================================== ====================================

Egress reads of a slot never meet its writes, because a slot is written only after its
previous page has left and is read by the egress only when its page is complete. The
parity reads of slots 0 and 1 start only after the slot's trailer writes. The parity SRAMs
are written for a stripe only after the previous stripe's parity page has been
accepted, so the parity drain and the parity writes never overlap. The only load
over one access per cycle is on slots 0 and 1 while page 2 reads them back during
their own egress. The parity reads then wait, and the intake slows for about 10% of
that page.

Parity
------

The parity page of a stripe is built in the two parity SRAMs from the funnel bus:

* Pages 0 and 1 do not touch the parity SRAMs. They fill while the previous stripe's
  parity page drains.
* Page 2 initializes the parity page. For each row pair it reads the same row pair of
  slots 0 and 1 and writes the XOR of the three.
* Pages 3 onwards read, XOR and write each row pair.
* A stripe closed with one or two pages is initialized from slots 0 and 1 alone (slot
  1 taken as zero for one page) in a pass of its own.

No parity row of a stripe is written until the previous stripe's parity page has been
accepted by the fabric, so a parity page cut by a ``clk_fab`` reset can be sent again.
The fill pointer enforces this: it starts page 2 of a stripe, or closes a stripe of one
or two pages, only once the previous parity page has been accepted. Slots 0 and 1 are
kept until the parity unit has read them back. A parity read of slot 1 can meet the
slot's own trailer writes at the start of page 2, so the parity unit waits four cycles
after the last row of a page before it reads that slot.

The parity unit rebuilds every row of every data page from the funnel bus with its
own partial row and trailer, because slots in column pairs B and C have no path back
to it. It collects each row pair in a ring of six pair entries and issues the pair's
read only once the pair is complete, so intake gaps, slot reads that wait behind egress
reads and the trailer pairs queued at a page end all wait before the read. From the
read at the macro pins to the write at the macro pins a pair takes 3 ``clk_core``
cycles in every case (the microarchitecture gives the pipeline cycle by cycle). At the
full row rate the parity macros are busy in every cycle from page 3 on, so at the end
of each page the trailer pair (rows 510 and 511) adds a read and a write, and the
intake is held for a few cycles while the ring drains (in the workload run, 296 cycles
of hold over its 58 data pages).

Read-modify-write turn
~~~~~~~~~~~~~~~~~~~~~~

The turn of a pair is counted in ``clk_core`` cycles from the clock edge at which its
read is sampled at the macro pins (the parity macros for pages 3 onwards, slots 0 and 1
for page 2 and the pass) to the edge at which its write is sampled at the parity
macros. It must be at most 4 cycles. The pipeline after the read never stalls: read
data is taken into ``cap`` one cycle after the read, the write data is formed from it
and the entry's bytes in the next cycle, and the write follows, so the turn is 3 in
every case. A parity read is issued only for an edge at which no write is due, so the
writes keep their cycles and a read waits up to two cycles for a free one.

The checker of the bench (``tb/pfe_parity_check.sv``) is bound into the parity unit in
every run of ``make parity-check`` and fails any turn over 4 cycles. The table gives the
largest turn it saw in each case, from the twelve bench runs and the three runs of the
parity unit testbench (``tb/pfe_parity_tb.sv``).

======================================================= ============================ ============
Case                                                    Runs                         Largest turn
======================================================= ============================ ============
Pages 3 onwards at the full row rate                    ``workload``, ``full_rate``  3
Page 2, reads of slots 0 and 1 behind egress reads      ``queue_full``               3
Trailer pairs 254 and 255                               every run with a full page   3
Padding rows at the end of the stream                   ``eos``                      3
Stripe of one or two pages (pass)                       ``eos``, ``frames``, ``csr`` 3
One idle cycle between the rows of a pair               ``idle_pairs``               3
Page end with four beats under way and the ring near    ``queue_full``               3
full
Intake stalls and resets                                ``stalls``, ``reset_core``,  3
                                                        ``reset_fab``, ``reset_all``
======================================================= ============================ ============

The ring held at most 5 of its 6 entries in any run (``make parity-check`` at commit
``4d2dfe5``).

Read and write spacing
~~~~~~~~~~~~~~~~~~~~~~

The parity unit has no forwarding path, so a read of a row pair must never meet a
write to the same address that is still in flight. A pair's read-modify-write is open
for the 3 cycles from its read to its write. No other read of the same address can
fall inside that window:

* Every parity address is written once per page of a stripe, in pair order, and the
  next read of that address belongs to the same pair of the next page. Between the two
  lie at least the 509 rows of that page, and the intake completes at most one row per
  ``clk_core`` cycle, padding included.
* The trailer pair is read right after pair 254 of its page, 509 rows after the
  previous page's trailer pair.
* Page 2 and the pass read slots 0 and 1, never the parity macros.
* Nothing of a stripe is read or written in the parity SRAMs until the previous
  stripe's parity page has been accepted, and the drain begins only after the
  stripe's last write. A ``clk_fab`` reset during the parity page only prolongs the
  drain. A ``clk_core`` reset ends the flush and every turn in flight with it.

The checker fails any parity or egress read of an address whose read-modify-write is
open. The table gives the fewest ``clk_core`` cycles from a write of one parity
address to the next write and to the next read, over the same runs.

====================================== ======== =============== ====================
Case                                   Bound    Write to write  Write to next read
====================================== ======== =============== ====================
Page 2 initialization, then page 3     509 rows 512             509
Pages 3 onwards                        509 rows 513             510
Stripe of one or two pages (pass)      1 page   652             no read in the pass
====================================== ======== =============== ====================

The 652 cycles between two pass writes of one pair were seen across a ``clk_core``
reset in ``reset_all``, which ends the flush, so the next flush starts from an empty
engine. The parity drain reads an address at least 259 cycles after its last write.

Resets
------

Each domain has its own reset, active low and asynchronous at its pin:
``rst_core_n``, ``rst_csr_n`` and ``rst_fab_n``. Each is synchronized into every domain
that uses it, and the synchronized reset clears every flip-flop of that domain
synchronously. Every reset must be held low for at least 24 ns, which is more than 33
``clk_core``, 16 ``clk_csr`` and 38 ``clk_fab`` cycles, so that every synchronizer sees
it and every handshake between the domains clears. A port accepts no transfer from
the cycle in which its domain's synchronized reset is active until the cycle after it
ends.

========== =========================================================================
Reset      What it does alone
========== =========================================================================
rst_core_n Ends the flush: every page in the slots and parity SRAMs is lost and the
           engine is idle. The egress may still send a few beats (the interface
           description gives the bound under Other ports), then sends an abort beat
           if 1 to 511 beats of a page were taken. A page with no beat taken gets no
           abort beat, and a page whose row 511 was the beat held through the reset
           is complete. The egress then sends nothing more until both ``clk_core``
           and ``clk_fab`` are out of reset. ``CTRL``, ``ORDER0``, ``ORDER1`` and the
           DONE, FRAME_ERR and ORDER_ERR bits keep their values, ``STATUS.BUSY`` and
           the counters clear, and no ``STATUS.DONE`` or interrupt follows (the
           interface description, Requests that meet, gives a reset just after the
           last beat). The count of pages accepted ignores the beat held through the
           reset and the abort beat, so they free nothing in a later flush.
rst_fab_n  Clears the egress FIFO and the egress port, so ``eg_valid`` falls and the page
           in progress is cut. The pass-through side band clears. The flush continues:
           once both sides are out of reset, the oldest page not yet accepted is sent
           again from row 0, followed by every later page. No page is lost or repeated
           after it has been accepted whole, because the count of accepted pages that
           crosses back to ``clk_core`` is not cleared by this reset.
rst_csr_n  Returns ``CTRL``, the DONE, FRAME_ERR and ORDER_ERR bits, ``ORDER0`` and
           ``ORDER1`` to their reset values. ``STATUS.BUSY`` and the four counters
           show the ``clk_core`` side and keep their values. A flush in progress
           continues with its own copy of the die order table, and its completion sets
           ``STATUS.DONE`` in the reset registers. No command is repeated and no event
           is invented.
========== =========================================================================

Events between ``clk_core`` and ``clk_csr`` travel as toggles. Both ends of every toggle
are reset by either reset, and the receiving end ignores the toggle from the first
cycle in which either reset is active until two cycles after both have ended, so a
reset of one side alone neither repeats a command nor creates an event. An event of
the ``clk_core`` side in that window is held as pending and sent once the window has
ended, so a flush that ends during a ``clk_csr`` reset still sets DONE. Because
``clk_csr`` samples a toggle once in two ``clk_core`` cycles, a toggle never changes in
two adjacent ``clk_core`` cycles: an event that comes in the cycle after its toggle
changed is held one cycle, so two events in adjacent cycles (a bad header and an early
``in_last``, say) still set the bit.

Clocks and modes
----------------

========= ============= =========================================================
Clock     Period        Domain
========= ============= =========================================================
clk_core  714.2857 ps   intake, fill pointer, funnel, slots, parity, map records,
                        flush sequencer, egress reader, FIFO write side, all SRAMs
clk_csr   1428.5714 ps  AXI4-Lite slave and CSR registers
clk_fab   625 ps        pass-through, FIFO read side, egress port
scan_clk  10 ns         every scan flip-flop in mode shift
========= ============= =========================================================

``clk_core`` and ``clk_csr`` come from one generator with aligned edges, and the
constraints give ``clk_csr`` exactly twice the ``clk_core`` period. Paths between them
are timed with one ``clk_core`` period. A ``clk_csr`` level is seen in two ``clk_core``
cycles, so events between them are toggles or held levels. ``clk_fab`` is asynchronous
to both, and every crossing to or from it goes through a two-stage synchronizer or
the egress FIFO.

The modes are ``func`` and ``shift``. In shift, ``test_mode`` and ``scan_en`` are 1, a
clock mux in each functional domain passes ``scan_clk``, the SRAM enables are held off
and every flip-flop shifts. There are 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]``. A chain never leaves its functional clock domain, and none ends on
a synchronizer's first stage. Each die slot has its own clock gate, whose test enable
is ``scan_en``.

Floorplan
---------

The data flows from west to east, and the floorplan follows it. The intake, fill
pointer, funnel and the first pass-through stage stand in a west band beside the
west pins. The sixteen SRAMs stand in three column pairs, three macros tall and
flush with the north and south core edges. In each pair the west column is
mirrored (MY) so that its pins face east, the east column is not (R0), and the two
face a logic channel that holds the logic of the macros on both sides. The egress
FIFO, egress port, CRC-32C and the second pass-through stage stand in an east band
beside the east pins.

============== ===================================================================
Region         Contents
============== ===================================================================
West band      intake, fill pointer, funnel stage 0, pass-through stage 1
Column pair A  slot 0 (north), parity (middle), slot 1 (south), funnel stage A
Column pair B  slots 2, 3 and 4, funnel stage B
Column pair C  CSR unit, flush sequencer and map records (north, no macro),
               slot 5 (middle), extent ring (south), funnel stage C
East band      egress reader's last stage, CRC-32C, egress FIFO and port,
               pass-through stage 2
============== ===================================================================

The table gives the macros' places. The logic of column pair A is held to its
channel: every register of slot 0, the parity unit and slot 1, with the logic
cells that serve only them, is a member of a region over channel A during global
placement. Inside the channel the placer puts slot 0 in the north tier, slot 1
between the middle and north tiers and the parity unit over the rest, with its
median beside its macros. The region is released right after global placement,
because the legalizer keeps every cell that is not a member out of a region, and
the clock tree's leaf buffers and the repair's buffers must stand beside their
loads in the channel. The floorplan check requires every register of the three
units inside channel A. The rest of the logic is placed freely around the macros.

The macros block M1 to M4 only, so the traffic from west to east (the funnel bus,
the 512-bit gather chain and the 544-bit pass-through) runs on M5 to M7 over the
macros, with repeaters and pipeline registers in the channels. Signals use M2 to
M7 (M1 only inside cells), and M8 and M9 carry power.

========== =============================================================
Edge       Pins
========== =============================================================
West       ``in_*``, ``rr_in_*`` (803 pins)
East       ``rr_out_*``, ``eg_*`` (809 pins)
North      ``csr_*``, ``pfail_req``
South      clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``,
           ``scan_out``
========== =============================================================

Outline
~~~~~~~

The core is sized so that standard cells and macros fill 62% of it at the start of
global placement. That area counts every cell that stands then: the synthesized
cells with every flop already swapped for its scan twin, the tap and end cells,
and the buffers on the ports. The figures below are those of the second synthesis
(run synth-02) and the floorplan of run place-07.

================================================ ==============
Item                                             Area (um2)
================================================ ==============
Synthesized standard cells (94,016)              13,611
Scan twins for 21,574 flops (+0.073 each)        1,573
Tap and end cells (12,071)                       352
Fourteen 256x256 SRAMs (33.25 x 84 um)           39,102
Two 256x128 SRAMs (16.72 x 84 um)                2,809
Port buffers (1,720)                             151
Start of global placement                        57,596
================================================ ==============

At 62% this needs 92,897 um2, which at an aspect of 1.27 is 343.5 by 270.5 um. The
height is rounded to 270.0 um, a multiple of 2.16 um, the least common multiple of
the row height (0.27 um) and the M4 track pitch (0.048 um), so that the rows fill
the core and SRAMs flush with its north and south edges have their pins on
tracks. The core's lower left corner lies at 2.16 um for the same reason. The width
follows from the area and is rounded to whole sites (0.054 um). The core is then
344.034 by 270.000 um (aspect 1.274) inside a die of 348.354 by 274.320 um, and the
cells fill 62.0% of it.

Three SRAMs stand in each column, 252 um of the 270 um height, with about 9 um
between them. The six 256x256 columns take 199.5 um of the width. The remaining
width is shared by the two bands and the three channels in the ratio 22:25, which
gives bands of about 27 um and channels of about 30 um. The column pairs stand back
to back, so no short row is left between them.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` reaches about 22,800 scan enable pins (every scan flip-flop and the
slot clock gates). Both modes hold it at a constant, so timing repair never sees
its slew, and the flow builds its buffer tree itself after global placement, from
the floorplan. Sign-off limits every pin's slew to 320 ps at SS. The wire of the
platform's estimate (0.032 ohm and 0.17 fF per um) gives a line of length L with
one load an Elmore delay of 2.8 ps x (L / 10 um)^2, about 50 ps at 130 um, and its
slew is roughly twice its delay plus the driver's share. A net that feeds loads
across half the die (170 by 135 um, run route-08) read 364 ps, so the upper nets
are kept within the region that they feed.

The core parts into 15 tiles: five columns (the west band, column pairs A, B and C,
the east band) by three tiers (the south, middle and north macro rows, parted in
the middle of the 9 um gaps between the macros). The bands are 26.7 um wide and the
column pairs 96.9 um (two macro columns and a 30.4 um channel). The south and north
tiers are 88.5 um tall and the middle one 93.0 um. The scan enable pins per tile, at
global placement of the release layout (run route-12), are:

====== ========= ====== ====== ====== =========
Tier   West band Pair A Pair B Pair C East band
====== ========= ====== ====== ====== =========
North  704       1,736  1,715  4,085  685
Middle 1,589     1,793  1,975  1,729  1,325
South  385       1,543  1,277  2,555  1,097
====== ========= ====== ====== ====== =========

Inside a tile the pins are split by location, halving the longer side, into groups
under a fanout and a half-perimeter span, and each group gets a buffer at the
centre of its loads. The levels above a tile follow the floorplan: a buffer for
each column drives its three tile buffers, a buffer for each side drives the band
and the outer column pair on that side, and the root drives both sides and column
pair B. The root stands at the centre of the die, fed from the port buffer beside
the ``scan_en`` pin on the south edge. Repair may neither resize nor rebuffer the
tree. Before the tree is built, each slot's clock gate moves to the centre of its
registers. Global placement puts a gate beside its enable logic, and the clock tree
builder would move it to its registers later, up to 175 um away from the tree leaf
that took its scan enable pin.

========== ========= ======= ============= ================ =====================
Level      Cell      Count   Fanout (max)  Span of a group  Farthest load (um)
========== ========= ======= ============= ================ =====================
Leaf       BUFx4f    1,261   20            40 um            30.9
Second     BUFx6f    165     8             70 um            42.1
Third      BUFx8     33      8             100 um           52.0
Tile       BUFx12f   15      5             one tile         53.8
Column     BUFx12f   5       3             one column       94.7
Side       BUFx12f   2       2             band and pair    36.2
Root       BUFx16f   1       3             the core width   129.6
Port       BUFx16f   1       1             pin to root      about 140
========== ========= ======= ============= ================ =====================

The longest nets are the root's, whose loads lie 130 um away across the middle
tier, and the trunk from the port buffer to the root. The flow reads the slew of
every tree pin at SS with the case on ``scan_en`` lifted: after global routing it
stops unless every pin is under 260 ps, and after routing and extraction (the ECO
stage) unless every pin is under 280 ps. The margins cover the difference between
the estimates and sign-off's extraction (sign-off read 359 ps where the flow's
extraction read 373 ps on route-08). The worst pins of the release layout
(route-12) in the flow's own reads were:

================ ==================== ===================
Level            Global routing       Extracted routing
================ ==================== ===================
Leaf inputs      134.5 ps             130.5 ps
Second level     123.5 ps             111.9 ps
Third level      91.3 ps              83.6 ps
Tile buffers     52.2 ps              48.0 ps
Column buffers   100.7 ps             82.9 ps
Side buffers     32.5 ps              31.5 ps
Root loads       78.8 ps              79.6 ps
Trunk            85.8 ps              76.9 ps
================ ==================== ===================

On route-10, whose tree had the same shape, sign-off's electrical check passed
every pin at SS; its worst pin was a clock mux input, not the tree.

Clock trees and skew schedule
-----------------------------

Each functional clock reaches its registers through its clock mux (an SLVT cell) and
a tree of SLVT buffers. The trees of ``clk_csr`` and ``clk_fab`` are delayed at their
muxes to match ``clk_core``, so that the ``clk_core``/``clk_csr`` paths see no skew
between the trees and mode shift, in which ``scan_clk`` passes all three, holds.
The insertion delay is at most 380 ps on ``clk_core`` and ``clk_fab`` and the
unscheduled skew at most 60 ps.

Two groups of clock pins are scheduled apart from the tree. Before the tree is built
their pins leave the clock net. Afterwards each SRAM clock pin gets a buffer of its
own, and each cluster of loop flops within 25 um one buffer. The buffer stands beside
a pin of an ungated tree net (the net's driver or one of its loads), the pin whose own
arrival, with 0.25 ps for each micrometre of new wire, comes nearest the offset, so
that the long wire hangs on the buffer and not on the tree (run route-18). A loop
cluster takes a pin within 20 um of it where one fits, because a long wire to the
flops breaks the 60 ps clock slew limit at TT (run route-17). The offsets count from the
mean arrival of ``clk_core`` at its registers at the slow corner, and each must be
met within 15 ps there. After routing, an ECO on the extracted wiring resizes a
group's buffer, adds a delay buffer after an early one, or moves a late one that no
size mends to an earlier tree net within 150 um, and then routes those nets again.
An SRAM pin's delay buffer stands beside the pin, so that the routed wire stays on
the schedule buffer's net.
It sizes these buffers only among sizes that keep their pins' clock slew within
65 ps at SS, while any does.

=============== ======= ==========================================================
Group           Offset  Reason
=============== ======= ==========================================================
SRAM clock pins -60 ps  The macros need 50 ps of hold at every input, and their
                        read data feeds the parity XOR and the gather mux. At
                        placement the write data keeps 9 ps of hold at the fast
                        corner, the reads 128 ps of setup and the worst input 86 ps.
                        An early clock gives the inputs hold margin, which would
                        otherwise take hold buffers on most of the 4,000 macro
                        inputs, and costs them setup that they can spare.
Fill-pointer    -10 ps  The position, lane and page registers decide in one cycle
loop flops              whether the intake takes the next beat, and ``fc_split``
                        drives the rotate selects of the whole funnel. Their paths
                        out keep 73 ps at placement and their paths in 50 ps, so
                        10 ps moves to the wider side.
=============== ======= ==========================================================

The plan also named the parity unit's read-modify-write flops, should placed timing
ask for an offset. It does not: the read path from the parity macros and slots 0 and
1 into ``cap`` is not among the worst paths of the release layout. The worst path
into the parity write data ``wr_data`` keeps 38.2 ps at SS in the flow's timing of
the release database, where the worst ``clk_core`` path of sign-off's slack check
keeps 18.5 ps, into the CRC (run release-1.4).
No parity group is scheduled.

An early clock gives setup time back as hold time at the fast corner, so the SRAM
offset was chosen with the hold-buffer budget (7% of cell area). Hold is repaired
with a margin of 5 ps after the tree and 10 ps after global routing, and the ECO
on the routed design puts a delay buffer before each register input within 6 ps
of a hold miss at FF, with a chain of them where the miss is larger (the
synchronizer nets, which the flow keeps from repair, are mended only there).
The same ECO puts a buffer halfway along each wire of over 100 ps on a register
path within 10 ps of a setup miss at SS, and along the wire of a logic driver whose
stage takes over 120 ps into a load of over 15 fF on such a path. Global routing reads some SRAM read data
wires as short enough, while routed they took up to 438 ps (run route-16).
The release database holds 6,949 hold buffers with 573.3 um2, 3.35% of the
17,125.6 um2 of standard cells (``make check-cells``, run release-1.4).

The achieved arrivals below are offsets from the mean ``clk_core`` arrival at its
registers, measured on the extracted routing of the release database (run
release-1.4, the layout of route-22 rebuilt from a clean checkout) by the
project's clock check (``make check-clocks``). Only the slow corner is judged. At
the fast corner the whole tree is faster, so the offsets shrink with it.

=============== ======= ============================== ==============================
Group           Offset  Achieved at SS (worst error)   Achieved at FF
=============== ======= ============================== ==============================
SRAM clock pins -60 ps  -69.4 to -51.5 ps (9.4 ps)     -44.6 to -26.2 ps
Loop flops      -10 ps  -19.9 to -2.1 ps (9.9 ps)      -15.5 to -4.9 ps
=============== ======= ============================== ==============================


Power grid and IR drop
----------------------

Each rail has M1 and M2 rails in the rows, straps on M5 to M7, and a mesh on M8 and
M9 that the chip's grid feeds from above. The chip is taken as flip-chip, with bumps
in an array of 50 um pitch in which VDD and VSS alternate along rows and columns, so
each rail has one bump in every 5000 um2. The array is centred on the block, which
gives each rail 21 bumps. Each bump lands on a 16 um pad, and the sign-off
configuration feeds the net at five points along every M9 strap of that net under
the pad (``scripts/power_sources.py`` writes these points from the floorplan's DEF).

The static drop must stay within 3% of the supply on each rail. The analysis runs at
the typical corner (0.70 V), where 3% is 21 mV. The grid was sized on this load:

====================== ========= ===================================
Load                   Power     Density
====================== ========= ===================================
14 fakeram7_256x256    126 mW    3.2 W/mm2 over each macro
2 fakeram_256x128      10 mW
Standard cells         60 mW     1.2 W/mm2 over the logic
Total                  196 mW    2.1 W/mm2 over the core
====================== ========= ===================================

The cells were estimated at 40 to 60 mW, and the upper end is taken as margin. At
0.70 V each rail carries 280 mA, or 13.3 mA for each bump. Upright, M9 (1.6 um at a
5.4 um pitch, 0.4 ohm/sq), M7 (0.544 um at 10.8 um) and M5 (0.12 um at 5.4 um) give
1.35, 7.9 and 20.8 ohm/sq, or 1.1 ohm/sq together. Across, M8 (1.6 um at 5.4 um) and
M6 (0.288 um at 5.4 um) give 1.05 ohm/sq together. Taken as a sheet of 1.1 ohm/sq,
each bump feeds a disc of radius b = 39.9 um (5000 um2) through a contact of radius
a = 4 um (a quarter of the pad), with a load of q = 3.0 uA/um2:

.. math::

   \Delta V = \frac{q R_s}{2} \left[ b^2 \ln\frac{b}{a} - \frac{b^2 - a^2}{2} \right]
            = 4.8 \, \mathrm{mV}

Over a macro column the load is 1.5 times the mean, so a bump there sees up to
7.2 mV, and the vias below M5 add 0.5 to 1.5 mV. The estimate is 5 to 9 mV, 0.7% to
1.3%, and the drop grows about as the square of the bump pitch.

Sign-off's workload draws more than this plan. The cells take about 92 mW at full
rate, and sign-off adds each macro's Liberty power (about 3.9 mW) to the stated 9 or
5 mW, for 291 mW in all (release 1.1). The measured drop is in the README. The worst cells lie
where a row is fed from one side only: rows stop 2 um short of a macro, and the
first M5 strap of the net over the row can lie up to 5.4 um further in. With M8
and M9 at a 10.8 um pitch, sign-off of route-10 read 3.12% on VDD and 2.96% on VSS,
both at a ``clk_fab`` tree buffer at such a row end beside the slot 5 macro (about
8 mV of the 21.8 mV came from the one-sided rail). M8 and M9 now stand at a 5.4 um
pitch, which cuts the upper layers' share; sign-off's IR check of route-11 read
1.77% on VDD and 2.18% on VSS, that of route-12 (release 1.1) 1.87% and 1.99%, and
that of release 1.3 1.91% and 1.84%, and that of release 1.4 2.06% and 2.10%.
