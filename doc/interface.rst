Ecossaise-PFE interface
=======================

This is what the engine shows at its ports and registers, stated fully enough to
verify it from the outside. The data formats (header, page, trailer, map record,
map page) are in the specification (``spec.rst``).

Ports
-----

All ports are registered inside the block, within a few micrometres of their pin.
A valid/ready transfer happens in a cycle in which both are high at the rising edge.

Intake (west edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==============================================================
Port           Dir   Width  Meaning
============== ===== ====== ==============================================================
in_valid       in    1      a beat is offered
in_ready       out   1      the engine takes the beat; low while idle and in reset
in_data        in    256    header or data beat
in_last        in    1      last beat of a frame
============== ===== ====== ==============================================================

``in_ready`` may fall while ``in_valid`` is low or high; the sender holds the beat until
it is taken. The engine takes at most one beat per cycle, and with room in its
buffers it takes a beat in every cycle.

Pass-through (west edge in, east edge out, ``clk_fab``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==============================================================
Port           Dir   Width  Meaning
============== ===== ====== ==============================================================
rr_in_data     in    512    read-return data from the fabric
rr_in_side     in    32     side band
rr_out_data    out   512    ``rr_in_data`` two ``clk_fab`` cycles later
rr_out_side    out   32     ``rr_in_side`` two ``clk_fab`` cycles later
============== ===== ====== ==============================================================

The latency is exactly two cycles in every cycle. ``rr_out_side`` is zero while the
``clk_fab`` reset is active and for two cycles after it. The data stages have no
reset, so ``rr_out_data`` is undefined for two cycles after the clock starts.

Egress (east edge, ``clk_fab``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==============================================================
Port           Dir   Width  Meaning
============== ===== ====== ==============================================================
eg_valid       out   1      a beat is offered
eg_ready       in    1      the fabric takes the beat
eg_data        out   256    one row of a page, byte ``i`` in bits ``8i+7:8i``
eg_die         out   4      die ID of the page
eg_kind        out   2      0 data, 1 parity, 2 map, 3 abort
eg_last        out   1      last beat of a page (row 511), or an abort beat
============== ===== ====== ==============================================================

Once ``eg_valid`` is high, the beat and its tags hold until it is taken, through a
``clk_core`` reset as well. Only a ``clk_fab`` reset withdraws a beat. While
``eg_ready`` is high, the beats of a page follow in every cycle, and from the second
stripe of a flush on, while the host keeps up, so do the pages.

A page is seen as 512 beats ending with ``eg_last``. A cut page is seen in one of two
ways:

* after a ``clk_core`` reset, as 1 to 511 beats followed by one abort beat
  (``eg_kind`` 3, ``eg_last`` 1, ``eg_die`` of the cut page, zero data), after which
  the page is never completed;
* after a ``clk_fab`` reset, which resets the fabric's side too, as fewer than 512
  beats before the reset, then the same page again from row 0 after it.

AXI4-Lite control port (north edge, ``clk_csr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==============================================================
Port           Dir   Width  Meaning
============== ===== ====== ==============================================================
csr_awvalid    in    1      write address valid
csr_awready    out   1      write address ready
csr_awaddr     in    12     byte address; bits 1:0 are ignored
csr_wvalid     in    1      write data valid
csr_wready     out   1      write data ready
csr_wdata      in    32     write data
csr_wstrb      in    4      byte strobes
csr_bvalid     out   1      write response valid
csr_bready     in    1      write response ready
csr_bresp      out   2      0 OKAY, 2 SLVERR for an address with no register
csr_arvalid    in    1      read address valid
csr_arready    out   1      read address ready
csr_araddr     in    12     byte address; bits 1:0 are ignored
csr_rvalid     out   1      read data valid
csr_rready     in    1      read data ready
csr_rdata      out   32     read data
csr_rresp      out   2      0 OKAY, 2 SLVERR for an address with no register
csr_irq        out   1      ``STATUS.DONE`` and ``CTRL.IRQ_EN``, registered
============== ===== ====== ==============================================================

Every ready and valid output of the slave comes from a register. ``csr_awready`` is
high while no write address is held and no write response is waiting, and
``csr_wready`` likewise for the write data, so the address and the data can be taken
in either order. In the cycle after the later of the address and data handshakes,
the register holds the new value and ``csr_bvalid`` is high. ``csr_arready`` is high
while no read response is waiting, and the read data is offered in the cycle after
the address is taken. A byte with its strobe low keeps its value. A write to an
address with no register changes nothing and returns SLVERR, and a read of one
returns zero and SLVERR.

Other ports
~~~~~~~~~~~

============== ===== ====== ==============================================================
Port           Dir   Width  Meaning
============== ===== ====== ==============================================================
pfail_req      in    1      power-fail request, asynchronous; a rising edge starts a flush
clk_core       in    1      1.40 GHz
clk_csr        in    1      700 MHz, edges aligned with ``clk_core``
clk_fab        in    1      1.60 GHz, asynchronous
scan_clk       in    1      scan shift clock, 100 MHz
rst_core_n     in    1      ``clk_core`` domain reset, active low, asynchronous
rst_csr_n      in    1      ``clk_csr`` domain reset, active low, asynchronous
rst_fab_n      in    1      ``clk_fab`` domain reset, active low, asynchronous
test_mode      in    1      1 in mode shift: scan_clk clocks every domain
scan_en        in    1      1 in mode shift: every scan flip-flop shifts
scan_in        in    16     chain inputs
scan_out       out   16     chain outputs
============== ===== ====== ==============================================================

``pfail_req`` must stay high for at least two ``clk_core`` cycles to be seen. A rising
edge while a flush is in progress is ignored. A level held high through a ``clk_core``
reset starts no flush when the reset ends: a new rising edge is needed. In mode func
``test_mode`` and ``scan_en`` are 0.

You can rely on these latencies:

============================================ ==============================================
Event                                        Response
============================================ ==============================================
``pfail_req`` edge that starts a flush       ``in_ready`` rises within 4 ns.
START write that starts a flush              ``in_ready`` rises 3 ``clk_core`` cycles after
                                             ``csr_bvalid`` rises.
Fabric takes the last beat of a flush        ``STATUS.DONE`` is set within 6 ns, and
                                             ``csr_irq`` (with ``CTRL.IRQ_EN`` set) rises
                                             within 8 ns.
``rst_core_n`` falls, ``eg_ready`` high      The egress takes at most 4 more beats and
                                             offers the abort beat, where one is due,
                                             within 10 ``clk_fab`` cycles of the fall.
============================================ ==============================================

Registers
---------

Every register is 32 bits wide. Bits not listed read 0 and ignore writes. RO is read
only, RW read and write, W1C cleared by writing 1, and WO reads as 0.

========= ========= =====================================================================
Address   Name      Contents
========= ========= =====================================================================
0x000     ID        RO: 0x50FE in bits 31:16, version 1 in bits 15:8, SLOTS in bits 3:0
0x004     CTRL      bit 0 START (WO): 1 starts a flush if none is running;
                    bit 1 IRQ_EN (RW, reset 0)
0x008     STATUS    bit 0 BUSY (RO): a flush is running, or its DONE event is still on its
                    way to this register; bit 1 DONE (W1C): the last flush
                    has ended with every page accepted; bit 2 FRAME_ERR (W1C): a frame
                    was padded, cut or had a bad length or kind; bit 3 ORDER_ERR (W1C):
                    the die order copy held a repeated ID
0x010     ORDER0    RW: die IDs of pages 0 to 7 of the stripe, 4 bits each, page 0 in bits
                    3:0; reset 0x76543210
0x014     ORDER1    RW: die IDs of pages 8 and 9 in bits 7:0; reset 0x00000098
0x020     PAGES     RO: pages accepted by the fabric in this flush
0x024     CHUNKS    RO: chunks taken in this flush
0x028     STRIPES   RO: stripes closed in this flush
0x02C     RECORDS   RO: map records written in this flush
========= ========= =====================================================================

An event (DONE, FRAME_ERR, ORDER_ERR) that happens while ``rst_csr_n`` is active is
held on the ``clk_core`` side and sets its bit in the reset registers once the reset has
ended. BUSY never reads 0 before DONE reads 1 at the end of a flush.

Entry ``i`` of the die order is page ``i`` of the stripe: ``SLOTS`` data pages, then
the parity page, then the map page. Entries past ``SLOTS + 1`` are stored and read back
but unused. The counters clear when a flush starts and when ``rst_core_n`` is active,
and hold their values after the flush.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - AXI write and read of one register in the same cycle
     - The read returns the value before the write.
   * - Write of START while BUSY reads 1, or while ``rst_core_n`` is active
     - Ignored.
   * - START write and ``pfail_req`` rising in the same cycle
     - One flush starts.
   * - Write of ORDER0 or ORDER1 that lands less than 4 ns after a ``pfail_req`` edge
       that starts a flush
     - The flush copies the old or the new value of that register.
   * - Write of ORDER0 or ORDER1 at any other time during a flush
     - Stored, used from the next flush on.
   * - ``pfail_req`` rising less than 4 ns after the fabric takes the last beat of a
       flush
     - Ignored, or starts a new flush.
   * - ``rst_core_n`` falling less than 4 ns after the fabric takes the last beat of a
       flush
     - The flush may end without DONE.
   * - W1C write to DONE, FRAME_ERR or ORDER_ERR in the ``clk_csr`` cycle in which that
       bit's event arrives
     - The bit stays set: the new event wins.
   * - Egress read and parity read of slot 0 or 1 in one cycle
     - The egress read goes first; the parity read waits, and the intake may slow.
   * - Parity write and egress read of the parity SRAMs
     - Cannot meet: parity rows of a stripe are written only after the previous parity
       page has been accepted.
   * - Record write and map-page read of the extent ring in one cycle
     - The map-page read goes first; up to 8 closed records wait in a queue, and the
       intake stops while the queue is full.

Resets
------

What a reset of each domain alone does is given in the specification. The minimum
length of each reset is 24 ns. ``in_ready`` is low, ``eg_valid`` is low, ``csr_*ready``
and ``csr_*valid`` are low, from the cycle in which the domain's synchronized reset is
active until the cycle after it ends, except that a beat already offered on ``eg_*``
holds through a ``clk_core`` reset until it is taken.
