Ecossaise-PFE microarchitecture
===============================

This document gives the units of ``pfe``, their ports and the cycle behaviour between
them. The external behaviour and the formats are in the specification. Every unit
runs on one clock. Resets are active high and synchronous, from the reset
synchronizers at the top. Every register of a unit is reset unless it only holds
data that a valid bit qualifies.

Names and conventions
---------------------

* ``SLOTS`` is the number of die slots (4 to 8). Page index ``p`` of a stripe is built
  in slot ``p``.
* A "byte position" in a page is ``32 * row + lane``. The data area is rows 0 to 508
  (16288 bytes). ``DATA_BYTES`` is 16288.
* A "pair" is rows ``2a`` and ``2a + 1`` of a page, at address ``a`` of both macros.
  Row ``2a`` is bits 255:0 of a 512-bit pair and row ``2a + 1`` bits 511:256.
* A pulse is high for one cycle of its clock. A toggle changes once per event.
* Source numbers of the egress reader: 0 to ``SLOTS - 1`` are slots, 8 is the parity
  page and 9 is the map page.

Clock and reset structure
-------------------------

=================== =========== ==============================================================
Net                 Domain      Source
=================== =========== ==============================================================
core_clk            clk_core    pfe_clock_mux: ``clk_core``, or ``scan_clk`` when ``test_mode``
csr_clk             clk_csr     pfe_clock_mux: ``clk_csr``, or ``scan_clk``
fab_clk             clk_fab     pfe_clock_mux: ``clk_fab``, or ``scan_clk``
core_rst            clk_core    pfe_reset_sync of ``rst_core_n``
core_fab_rst        clk_core    pfe_reset_sync of ``rst_fab_n``
csr_rst             clk_csr     pfe_reset_sync of ``rst_csr_n``
fab_rst             clk_fab     pfe_reset_sync of ``rst_fab_n``
fab_core_rst        clk_fab     pfe_reset_sync of ``rst_core_n``
=================== =========== ==============================================================

``csr_rst`` is read by ``clk_core`` logic and ``core_rst`` by ``clk_csr`` logic directly,
because the two clocks are related and these paths are timed.

Wrappers
--------

These are the only modules that instantiate macros or kit cells.

================= ==========================================================================
Module            Ports
================= ==========================================================================
pfe_sram_256x256  clk, rd_en, wr_en, addr[7:0], wdata[255:0], rdata[255:0], test_hold. The
                  macro is enabled when ``rd_en`` or ``wr_en`` is 1 and ``test_hold`` is 0.
                  An assertion fails if ``rd_en`` and ``wr_en`` are both 1 in one cycle.
pfe_sram_256x128  the same with 128-bit data
pfe_clock_gate    clk, en, test_en, gclk (ICG cell; ``test_en`` is ``scan_en``)
pfe_clock_mux     clk_func, clk_test, sel, clk_out (``clk_test`` when ``sel`` is 1)
pfe_sync          clk, rst, d, q: two flip-flops, parameter WIDTH (each bit synchronized
                  on its own); ``rst`` clears the second; the ``pfail_req`` synchronizer
                  has ``rst`` tied to 0
pfe_reset_sync    clk, rst_n_in, rst: three flip-flops with no reset of their own; ``rst``
                  rises three cycles after the input falls and falls three cycles after
                  it rises
================= ==========================================================================

Intake: pfe_intake (core_clk)
-----------------------------

======================= ===== =================================================================
Port                    Dir   Meaning
======================= ===== =================================================================
in_valid, in_data,      in    intake port
in_last
in_ready                out   intake port, from a register
start                   in    pulse: a flush starts; clears the end-of-stream state
active                  in    a flush is running
ib_valid                out   a beat for the fill pointer
ib_ready                in    the fill pointer takes it in this cycle
ib_data[255:0]          out   chunk bytes in the low lanes, unrotated
ib_bytes[5:0]           out   valid bytes, 1 to 32; 0 for the end-of-stream beat
ib_cstart               out   first data beat of a chunk
ib_lba[63:0]            out   the chunk's LBA, with ``ib_cstart``
ib_eos                  out   end-of-stream beat (no data)
chunk                   out   pulse: a chunk's header was taken
frame_err               out   pulse: a framing error (see the specification)
======================= ===== =================================================================

The skid buffer has two entries at the pins. ``in_ready`` is high when ``active`` is
high, no end-of-stream header has been taken since ``start``, no padding is being
generated and the skid buffer has room. Padding beats of a short frame and the cut of a
long one are made here, so the fill pointer sees every chunk at exactly its declared
length.

Fill pointer: pfe_fill (core_clk)
---------------------------------

=========================== ===== ============================================================
Port                        Dir   Meaning
=========================== ===== ============================================================
ib_*                        in    beats from the intake; ``ib_ready`` out
start                       in    pulse: position 0 of page 0 of stripe 0
slot_free[SLOTS-1:0]        in    slot may be written (its previous page has left)
parity_free                 in    the previous parity page has been accepted
hold_parity                 in    parity unit cannot take more beats
hold_extent                 in    extent unit cannot take more chunks
fc_valid                    out   a funnel command, from registers
fc_data[255:0]              out   the beat's bytes, unrotated
fc_bytes[5:0]               out   number of bytes, 0 to 32
fc_split[4:0]               out   lane of the first byte (position mod 32)
fc_row[8:0]                 out   row of the first byte
fc_page[2:0]                out   page index of the first byte
fc_wrap                     out   the bytes past row 508 go to row 0 of the next page
fc_cstart                   out   the first byte starts a chunk
fc_pad                      out   padding after end of stream (zero data)
fc_close                    out   marker (no bytes): the stripe closes here
fc_pages[3:0]               out   with ``fc_close``: number of data pages, 1 to SLOTS
page_take                   out   pulse: a page of the stripe gets its first byte
page_take_index[2:0]        out   with ``page_take``
stripe_close                out   pulse, with ``close_pages[3:0]``: the stripe closed
eos_done                    out   pulse: end of stream handled, the last stripe closed
ck_valid                    out   a chunk or a close for the extent unit, from registers
ck_close                    out   a stripe close (else a chunk start)
ck_lba[63:0]                out   chunk LBA
ck_page[2:0], ck_offset[13:0] out chunk start: page index and byte offset
ck_pages[3:0]               out   with ``ck_close``
ck_stripe[15:0]             out   stripe number within the flush
=========================== ===== ============================================================

The fill pointer is a one-cycle loop: the position, page index and stripe number of
the next byte, and whether the current page has received a byte. A beat is taken when
the slots that its bytes reach are free (the next page too when it wraps), when
``parity_free`` is high if it brings the first byte of page 2, and when neither hold is
high. A close marker with one or two pages also waits for ``parity_free``. The parity
unit relies on this and does not read ``parity_free`` itself. A beat
that completes the last data page of a stripe is followed by a close marker in the next
cycle, in which no beat is taken. At end of stream, a page that has received a byte is
padded to row 508 with ``fc_pad`` beats (32 bytes, or up to the end of the row), then
the close marker follows with the pages used. A stripe with no byte gets no close.
``fc_bytes`` of the first pad beat of a page, added to its position, gives no new data,
so the data end of the page is the position of the first pad beat.

Funnel: pfe_funnel (core_clk)
-----------------------------

The funnel rotates the beat so that byte ``j`` lies in lane ``(split + j) mod 32``, forms
the byte mask (lanes ``split`` to ``split + bytes - 1`` modulo 32), and registers the
result in stage 0 (west band). Stages A, B and C follow, one register stage in each
column pair's channel. Each stage is a bus ``fbX_*`` with these fields:

====================== =================================================================
Field                  Meaning
====================== =================================================================
valid                  a beat or a close marker
data[255:0]            rotated bytes
mask[31:0]             lanes that carry bytes
split[4:0]             lane of the first byte; masked lanes below it belong to the next row
row[8:0], page[2:0]    row and page of the first byte
wrap                   masked lanes below ``split`` go to row 0 of the next page, not to
                       the next row
cstart, pad            as ``fc_cstart`` and ``fc_pad``
close, pages[3:0]      close marker
====================== =================================================================

A beat has bytes in at most two rows. Lanes at or above ``split`` belong to row ``row``
of page ``page``. Masked lanes below ``split`` belong to row ``row + 1`` of that page, or,
with ``wrap``, to row 0 of page ``page + 1`` (page 0 of the next stripe after page
``SLOTS - 1``). Row ``row`` is complete when lane 31 is masked.

Stage A feeds slots 0 and 1 and the parity unit, stage B slots 2, 3 and 4, and stage C
slot 5 onwards (column pair assignments follow the floorplan and the slot count).

Die slot: pfe_slot (core_clk, gated per slot)
----------------------------------------------

======================== ===== ==============================================================
Port                     Dir   Meaning
======================== ===== ==============================================================
clk, rst, scan_en        in    ungated clock; ``scan_en`` is the clock gate's test enable
test_hold                in    holds the SRAM enables off (mode shift)
fb_* (one stage)         in    funnel bus at the slot's column
page_done                out   pulse: the page, trailer included, is written
er_valid, er_addr[7:0]   in    egress read of pair ``er_addr`` in this cycle
pr_req, pr_addr[7:0]     in    parity read request (slots 0 and 1)
pr_gnt                   out   the parity read is done in this cycle (``pr_req`` and no
                               ``er_valid``)
rd_data[511:0]           out   the pair read in the previous cycle; holds until the next read
======================== ===== ==============================================================

Parameter INDEX is the slot's page index. The slot takes the lanes of beats with
``page == INDEX``, and the wrapped lanes of beats with ``wrap`` and ``page == INDEX - 1``
(``SLOTS - 1`` for slot 0). It merges them into its partial row and writes each row when
it completes, one write per cycle at most. After row 508 it writes the trailer rows 509
to 511 in three cycles, then raises ``page_done``. The trailer takes an entry for each
``cstart`` beat, the entry 0x8000 when the page's first byte is not a chunk start, and
the data end at the first ``pad`` beat. The clock gate is enabled in every cycle in which
a flip-flop of the slot can change, reset included.

Parity: pfe_parity (core_clk)
-----------------------------

========================== ===== ============================================================
Port                       Dir   Meaning
========================== ===== ============================================================
fbA_*                      in    funnel bus, stage A
test_hold                  in    holds the SRAM enables off
parity_free                in    the previous parity page has been accepted (checked by
                                 an assertion on every parity write)
hold                       out   registered: no new beat may be issued by the fill pointer
pr_req0, pr_req1           out   read requests to slots 0 and 1
pr_addr[7:0]               out   their address
pr_gnt0, pr_gnt1           in    grants
slot0_data, slot1_data     in    the slots' ``rd_data``
er_valid, er_addr[7:0]     in    egress read of the parity page
rd_data[511:0]             out   read data, as a slot's
parity_done                out   pulse: the stripe's parity page is complete
slots_read                 out   pulse: the stripe no longer needs slots 0 and 1
========================== ===== ============================================================

The parity unit rebuilds each row of every page from stage A, trailer included, and
handles each pair by its page index: pages 0 and 1 nothing, page 2 reads the pair from
slots 0 and 1 and writes the XOR of the three, pages 3 onwards read, XOR and write the
parity pair. A pair's read is issued only once all its bytes have reached the unit's
input stage, and from the read at the macro pins to the write at the macro pins the
pair always takes three ``clk_core`` cycles. Every wait (intake gaps, a slot read
behind egress reads, a read waiting for a free port) falls before the read.

Pair queue
~~~~~~~~~~

The bytes of a pair collect in one entry of a ring of ``DEPTH`` entries (6). An entry
holds the pair's 64 bytes, its address and a flag for page 2 (read from the slots).
Pair 254 is known by its address, and its odd row is trailer row 509. The ring's write pointer names the entry
of the open pair, the one that the next row completes. Lanes of the input stage are
written into that entry, and wrapped lanes that start the next pair into the entry
after it. Every lane of every row arrives exactly once (padding included), so an entry
needs no clearing. A pair is complete when its odd row, or row 508, completes, and the
write pointer then moves on. Completed entries wait in order for their read, and an
entry is freed in the cycle that its write data is formed.

The trailer pair (rows 510 and 511) takes no entry. It is read right after pair 254,
in pair order, and its write data is the read data XOR trailer rows 510 and 511.
The trailer stays frozen from row 508 until the trailer pair's write data is formed,
and trailer entries of the next page wait in side registers meanwhile.

``hold`` rises when the completed entries leave room for fewer pairs than the beats
already under way can complete. A beat that the fill pointer issues reaches stage A three
cycles later, and ``hold`` is a register, so besides the beat at stage A four more beats
can arrive after ``hold`` is computed. Four beats complete at most four rows. That is two
pairs, or three when the row at stage A (or the last row seen there) is 504 or later,
because rows 505 to 508, or 507, 508 and rows 0 and 1 of the next page, complete three
pairs. The room is ``DEPTH - 1`` less the completed entries not yet freed, since the
open pair always keeps its entry, and the pair that the beat at stage A completes is
counted as well. With five entries the hold rose so often that the sustained intake
fell to 37.0 GB/s in the workload run, so the ring has six. Synthesized alone, the
unit has 5,158 flops and 20,090 cells, against 3,765 flops and 22,768 cells for the
three accumulators that it replaced, which read each pair ahead of its bytes. The checker of the bench
fails if a pair completes while the ring is full.

``hold`` also rises while a trailer entry of the next page waits in the side registers,
while the pass of a short stripe runs, and from a close marker of one or two pages at
stage A until the pass starts. The side registers hold one chunk start, one
continuation and one data end. That is enough because at most five rows arrive after
``hold`` rises and a chunk is at least 16 rows long.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table follows a pair of page 3 onwards whose last byte is at stage A in cycle 0,
with the port free. Edge ``n`` is the clock edge that starts cycle ``n``.

===== ================================================================================
Cycle What happens
===== ================================================================================
0     stage A holds the beat that completes the odd row (or row 508)
1     the input stage holds it; the pair is complete, and if it heads the read order
      and no write is due at edge 3, the read is issued (``read_pins`` loads at edge 2)
2     ``read_pins`` and ``read_addr`` at the macro pins; the last lanes are in the entry
3     edge 3 is the read at the macro pins; ``parity_back`` marks the read data
4     ``cap`` holds the read data; the write data is formed as ``cap`` XOR the entry's
      bytes (XOR the trailer rows for pairs 254 and 255), and the entry is freed
5     ``wr_valid``, ``wr_addr`` and ``wr_data`` at the macro pins
6     edge 6 is the write at the macro pins: the turn is 3 cycles
===== ================================================================================

A page 2 pair raises the slot request ``pr_req0`` and ``pr_req1`` in cycle 2 instead.
The slots grant it in the first cycle ``g`` in which neither has an egress read, sample
it at edge ``g + 1``, and from there the pair follows rows 3 to 6 of the table: its write
reaches the parity macros at edge ``g + 4``, three cycles after the read at the slot
pins. A stripe of one or two pages runs a pass over pairs 0 to 255 through the same
slot request (slot 1 taken as zero for one page), with no entries, and each pass write
is the read data alone, again three cycles after its read.

Writes keep their cycle. A parity read is issued in cycle ``c`` for edge ``c + 2`` only
if ``cap`` is empty in cycle ``c``, because a full ``cap`` means a write at edge ``c + 2``.
Reads follow pair order one at a time, and a parity read is not issued while a slot
request waits for its grant, so no macro sees two accesses in one cycle. After an intake
gap a read can wait two cycles for a cycle with no write, and up to three pairs then
stand between read and write (one at the macro outputs, one in ``cap`` and one in the
write register). The macro output holds only until the next read, so each stage moves
one step every cycle and never stalls.

Every parity address is written once per page, and pages of a stripe are at least
509 rows apart, so a read never meets a write in flight to its own address (the
specification shows each case). The unit has no forwarding path, and the bench fails
any read that meets one.

The first read of slot 0 or 1 for a stripe must not meet that slot's trailer writes.
With row 508 of page 0 or 1 at stage A in cycle ``t``, the slot writes its trailer rows
in cycles ``t + 1`` to ``t + 4``, and the parity unit issues no slot read before cycle
``t + 5``, so ``pr_req`` rises in ``t + 6`` at the earliest. An assertion in the slot
checks it. ``slots_read`` follows the last read of slots 0 and 1 for the
stripe (the trailer pair of page 2, or the end of the pass), and ``parity_done`` the
last parity write. The fill pointer has already waited for the previous parity page
before page 2 or a short close reaches the unit.

Extent: pfe_extent (core_clk)
-----------------------------

========================== ===== ============================================================
Port                       Dir   Meaning
========================== ===== ============================================================
ck_*                       in    chunk starts and stripe closes from the fill pointer
hold                       out   registered: the fill pointer must send no more
start                      in    pulse: a flush starts, the ring is empty
order[39:0]                in    the flush's die order copy
test_hold                  in    holds the SRAM enables off
map_ready                  out   pulse: the oldest closed stripe's records are all written
map_release                in    pulse: the oldest map page has been accepted
er_valid, er_addr[7:0]     in    egress read of map-page entry ``er_addr``
rd_data[511:0]             out   the formatted entry, in the cycle after the read
record                     out   pulse: a record was written to the ring
========================== ===== ============================================================

The ring is used in two halves of 256 records, which stripes take in turn, so a
stripe starts at record 0 or 256. Entry ``a`` of the map page holds rows ``2a`` and
``2a + 1``. The unit reads both macros
only for entries that hold records, gives zero for the rest, and gives the summary row in
the high half of entry 255 with the CRC bytes zero. The closed-record queue has 8
entries, and egress reads go first.

Flush sequencer: pfe_flush (core_clk)
-------------------------------------

========================== ===== ============================================================
Port                       Dir   Meaning
========================== ===== ============================================================
csr_rst                    in    the ``clk_csr`` reset, for the toggle mask
pfail                      in    ``pfail_req`` after its synchronizer
start_tgl                  in    START command toggle from the CSR unit
order_table[39:0]          in    the CSR die order registers
order[39:0]                out   the flush's copy, checked
start                      out   pulse to the intake, fill, parity and extent units
active, busy               out   a flush is running
slot_free, parity_free     out   to the fill pointer and parity unit
page_take, page_take_index in    from the fill pointer
stripe_close, close_pages  in
eos_done                   in
page_done[SLOTS-1:0]       in    from the slots
parity_done, slots_read    in    from the parity unit
map_ready                  in    from the extent unit
map_release                out   to the extent unit
pg_valid, pg_ready         out/in page descriptors to the egress reader
pg_kind[1:0], pg_src[3:0],
pg_die[3:0]
page_accepted              in    pulse: the oldest page's last beat was accepted
restart                    in    level: the egress restarts after a ``clk_fab`` reset
done_tgl, frame_err_tgl,   out   event toggles to the CSR unit
order_err_tgl
frame_err, chunk, record   in    pulses from the intake and extent units
cnt_pages, cnt_chunks,     out   counters for the CSR registers
cnt_stripes, cnt_records
========================== ===== ============================================================

The sequencer keeps the ring of pages that are ready or in flight, in egress order. A
data page enters when its slot raises ``page_done``, the parity page when its stripe's
``parity_done`` arrives (after every data page of the stripe), and the map page after
``map_ready``. While ``restart`` is high the reader's position returns to the oldest page
not yet accepted. On ``page_accepted`` the oldest page leaves the ring: a slot is freed
(slots 0 and 1 once ``slots_read`` has also come for their stripe), the parity SRAMs are
freed, or the map page is released. ``parity_free`` falls with a stripe's
``parity_done`` and rises when that stripe's parity page is accepted, so the next
stripe cannot start its page 2 or close short before then. The parity page of a stripe enters the ring only
after all its data pages, and the map page after the parity page, whatever order the
events come in. The flush ends after ``eos_done`` once every page of every closed
stripe (``close_pages + 2`` each) has been accepted. Events for the CSR unit that
happen while the toggle mask is active are held as pending and sent when it ends, and
an event in the cycle after its toggle changed is held one cycle, so that no toggle
changes twice within one ``clk_csr`` cycle. ``pfail`` comes from a synchronizer without
reset, so a level held through ``core_rst`` is no edge when the reset ends.

Egress reader: pfe_gather and pfe_crc32c (core_clk)
---------------------------------------------------

The reader takes a page descriptor and reads its 256 entries in order, one per cycle
while the egress FIFO has room for every entry in flight, and holds the next descriptor
ready so that pages follow without a gap. An entry issued in cycle t reads column A in
t+1, column B in t+2 and column C in t+3, and its data passes one register in each
column pair's channel, so every source reaches the FIFO write port in t+5 and entries
never pass one another. The CRC unit computes the CRC-32C of a map page as its entries
pass and writes it into bytes 28 to 31 of row 511. While ``restart`` is high the reader
issues nothing and drops whatever returns.

====================== ===== ==================================================================
Port                   Dir   Meaning
====================== ===== ==================================================================
pg_*                   in    page descriptors
slot_er_valid          out   per slot, with ``er_addr`` (one bus per column)
parity_er_valid,       out   egress reads of the parity and map pages
map_er_valid
slot_rd_data, ...      in    the sources' ``rd_data``
wr_valid, wr_data,     out   FIFO write: one entry, with its page's die and kind, and
wr_die, wr_kind,             ``wr_last`` on entry 255
wr_last
fifo_free[3:0]         in    free FIFO entries, never more than there are
restart                in    from the FIFO
====================== ===== ==================================================================

Egress FIFO and port: pfe_egress_fifo, pfe_egress
-------------------------------------------------

The FIFO holds 8 entries of 512 bits with die, kind and last. Its write side is on
``core_clk`` and its read side on ``fab_clk``, with Gray pointers through ``pfe_sync``.
Both ``core_rst`` and ``core_fab_rst`` reach the write side, and both ``fab_rst`` and
``fab_core_rst`` the read side. Neither side resumes until both are out of reset. The
write side holds ``restart`` from the first cycle of ``core_fab_rst`` until the read
side's cleared pointer has reached it after the reset, and ignores writes meanwhile. The
read side's count of accepted pages crosses back as a Gray count and gives
``page_accepted`` pulses on ``core_clk``.

The egress port splits each entry into two beats, row ``2a`` first, and drives ``eg_*``
from registers. It holds a presented beat until it is taken, and, when ``fab_core_rst``
arrives during a page, sends an abort beat once the presented beat is taken. The
accepted-page count and its ``clk_core`` receiver are cleared by ``core_rst`` and
``fab_core_rst`` only, never by ``fab_rst``, so a page accepted just before a
``clk_fab`` reset is still counted. A beat held through a ``clk_core`` reset and the
abort beat are never counted.

Pass-through: pfe_passthru (fab_clk)
------------------------------------

Two register stages of 544 bits, the first near the west pins and the second near the
east pins. The 32 side-band bits of both stages are reset by ``fab_rst``.

Control: pfe_csr (csr_clk)
--------------------------

The AXI4-Lite slave, the registers of the interface description, the START toggle, and
the receivers of the DONE, FRAME_ERR and ORDER_ERR toggles. It reads ``core_rst`` for the
toggle mask and ``busy`` and the counters directly. STATUS.BUSY reads the core's
``busy`` or a DONE toggle not yet received, and a START write is dropped while that BUSY
is 1 or ``core_rst`` is active. Every AXI ready and valid output is a register.

Toggle rule
-----------

A toggle's sender and receiver are both reset by ``core_rst`` and by ``csr_rst``. While
either reset is active, and for two cycles after both have ended, the receiver copies
the sender's value into its last-seen register and reports no event.
