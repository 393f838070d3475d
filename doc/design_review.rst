Design review
=============

The plan of the engine was reviewed before design work, by working concrete cases
through it, and again after the parity, trailer and toggle rules changed. Each row
gives the failing case, its severity, the change made or the reason for none, and the
bench run or flow run that covers it. Bench runs are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - R1
     - ``clk_core`` of 714.29 ps and ``clk_csr`` of 1428.57 ps are not exactly 2:1, so the
       timer sees two edges 0.01 ps apart and times every ``clk_csr`` to ``clk_core`` path
       against 0.01 ps.
     - serious
     - ``clk_core`` is 714.2857 ps and ``clk_csr`` exactly twice it in the constraints.
     - placed timing: a ``clk_csr`` to ``clk_core`` path reported with a 714 ps relation
   * - R2
     - With the egress FIFO full, a ``clk_fab`` reset alone clears the read pointer, so the
       write side overwrites unsent entries. A ``clk_core`` reset alone drops ``eg_valid``
       in mid-page.
     - serious
     - Both resets reach both FIFO sides and neither resumes until both are out of reset.
       A slot is freed only when its last beat is accepted, a cut page is sent again
       from row 0, an offered beat holds until taken, and a ``clk_core`` reset ends a cut
       page with an abort beat.
     - ``reset_fab``, ``reset_core``
   * - R3
     - A ``clk_csr`` reset alone clears the receiving copy of the DONE toggle, so the first
       cycle after it sees an event with no flush. A ``clk_core`` reset alone repeats a
       START toggle.
     - serious
     - Both ends of every toggle are reset by either reset.
     - ``reset_csr``, ``reset_all``
   * - R4
     - The fill pointer read the die order table live, so an AXI write or a ``clk_csr``
       reset in mid-flush sends two pages of one stripe to one die.
     - serious
     - The table is copied at flush start and checked for repeated IDs. Writes and a
       ``clk_csr`` reset during a flush act on the next flush only.
     - ``csr``, ``reset_csr``
   * - R5
     - The throughput goal of 38.0 GB/s of payload was below the required rate at six
       slots and above it at four or five.
     - serious
     - The bench prints ``FIGURE slots N`` and ``FIGURE intake_gbps X``, and the goal
       holds X to 51.2 N/(N+2) GB/s within 0.1%.
     - ``workload`` and the goals check
   * - R6
     - While a parity page drains, the drain reads and the second page's writes load each
       parity macro to 1.07 accesses a cycle. If the intake wins, the egress idles.
     - serious
     - Egress reads come first on every macro. The parity writes of a stripe now wait
       until the previous parity page is accepted (see S1), so the drain and the writes
       never meet. The port schedule and worst-case load of every macro are in the
       specification.
     - ``workload``; the SRAM wrapper assertion that no macro gets a read and a write in
       one cycle
   * - R7
     - The trailer of a page in slots 2 to 5 is written only into that slot, and the
       parity unit has no path back to them, so parity rows 509 to 511 miss four pages.
     - serious
     - The parity unit rebuilds every row, trailer and padding included, from the funnel
       bus with its own partial row and trailer.
     - every bench run checks the parity page; ``rebuild``
   * - R8
     - Reading the map page at two records per cycle (44.8 GB/s) leaves the egress idle
       for 4 to 6 ns a stripe.
     - serious
     - Each 512-bit map-page entry carries two records in its first row and zero in the
       second, so the reader makes entries faster than the egress takes them.
     - ``workload`` with 512-byte chunks at scattered LBAs
   * - R9
     - The grid sized on the macros' 136 mW alone reads 3.9 to 4.3% of drop once the
       cells' 40 to 60 mW are added.
     - serious
     - The grid is sized on macro power plus estimated cell power with margin, fed as
       pad-sized areas on the M9 straps at a stated bump pitch.
     - sign-off ``ir`` at the workload's power
   * - R10
     - A ceiling of 164,000 cells lets synthesis reach 246,000 cells before the size
       check fails.
     - raised as serious, not changed
     - None. The ceiling is twice the planned size because synthesis settings alone move
       the count by half. The trial count is recorded and the size is corrected, never
       padded.
     - trial synthesis cell count in the run records
   * - R11
     - The scan budget asked for a 3.0 ns output delay on ``scan_out`` in mode func.
     - minor
     - In shift every port is held to 3.0 ns against ``scan_clk``. In func the scan ports
       carry a false path with its reason.
     - sign-off ``sdc`` and ``exceptions`` in both modes
   * - R12
     - ``pfail_req`` and the resets had no crossing entry, and ``clk_core``/``clk_csr`` no
       related-clock entry.
     - minor
     - The sign-off configuration lists them as synchronizer and reset crossings and
       relates the two clocks.
     - sign-off ``crossings``
   * - R13
     - The 62% utilization was sized before scan and taps, so the placed start read 64%.
     - minor
     - Starting utilization counts standard cells (scan flops and taps included) and
       macros over the core at the start of global placement.
     - the utilization check in CI
   * - R14
     - With rows one per cycle, a parity turn of 2 or 4 cycles puts a write on a later
       read's cycle, and record writes have no port cycle during the map-page read.
     - minor
     - Superseded by S2 for the parity unit. Closed records wait in an 8-entry queue
       during the map-page read.
     - SRAM wrapper assertion; ``workload``
   * - R15
     - A chunk that declares 512 bytes and ends after 64 uses a trailer entry per 64
       bytes and overflows the 33-entry trailer.
     - minor
     - A short chunk is padded to its declared length and a long one is cut there, both
       with ``STATUS.FRAME_ERR``.
     - ``frames``
   * - R16
     - A beat split at a page boundary carried one slot number, so the next slot could not
       tell its lanes.
     - minor
     - The funnel bus carries a wrap bit: masked lanes below the split go to the next
       page.
     - ``boundary``
   * - R17
     - The intake's spare was stated for 512-byte chunks, but 513 bytes (one header and 17
       data beats, 39.9 GB/s) is the worst case.
     - minor
     - The specification states 513 bytes as the worst case, and the workload includes
       it.
     - ``workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - S1
     - A ``clk_fab`` reset while stripe N's parity page drains: the next stripe's second
       page has already overwritten the rows that were read, so the resent parity page
       mixes two stripes and stripe N cannot be rebuilt.
     - serious
     - Pages 0 and 1 of a stripe no longer touch the parity SRAMs. Page 2 initializes
       parity from slots 0 and 1, and no parity row of a stripe is written until the
       previous parity page has been accepted. Slots 0 and 1 are kept until the parity
       unit has read them.
     - ``reset_fab`` (reset during the parity page)
   * - S2
     - A fixed parity turn of 3 cycles: after a header cycle the write of row 14 falls on
       the read of row 16, and an intake gap between the even and odd row sends the write
       before the odd row exists.
     - serious
     - The even row is held, the read opens when the odd row completes, and the write
       takes the first free cycle once its data is back. Reads are at least two cycles
       apart.
     - ``boundary``, ``stalls``, SRAM wrapper assertion
   * - S3
     - The last chunk before padding has no stored end, so its length cannot be found
       after power returns.
     - serious
     - Trailer word 34 holds the data end of the page.
     - ``eos``
   * - S4
     - With the toggle at 1, a ``clk_csr`` reset clears the receiver one cycle before the
       sender, so the flush logic sees a new START and repeats the last command.
     - serious
     - The receiver ignores the toggle, copying the sender, from the first cycle of either
       reset until two cycles after both have ended.
     - ``reset_csr`` with an odd number of START commands

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - T1
     - Page 2 starts one cycle after row 508 of page 1, so its parity read of slot 1 pair
       0 meets slot 1's own trailer writes on one macro.
     - serious
     - The parity unit reads slot 0 or 1 back only four cycles after the slot's last
       row, once its trailer writes are done. An assertion in the slot checks that no read
       meets a write.
     - every bench run; SRAM wrapper assertion
   * - T2
     - A one-chunk flush: ``eos_done`` comes before the slot's ``page_done``, so an
       empty page ring ended the flush before any page was sent. The parity unit sits
       two stages ahead of slot 5, so its ``parity_done`` can come before the last data
       page's ``page_done``.
     - minor
     - The flush ends once every page of every closed stripe has been accepted. The
       parity page enters the ring only after the stripe's data pages.
     - ``eos``, ``workload``
   * - T3
     - At eight slots, chunks of 513 to 528 bytes (and some lengths up to about 680) let
       the intake set the rate, up to about 2.6% below the egress rate.
     - serious
     - The specification states the intake-limited rate at eight slots. The design is
       built with six slots, which keep 4.3% of margin.
     - ``workload`` at the chosen slot count
   * - T4
     - AXI ``awready`` and ``wready`` raised in the cycle in which both valids are high
       are combinational from the inputs, and 780 ps in and out leave -171 ps.
     - serious
     - Every AXI ready and valid output is a register. Address and data are taken
       independently.
     - ``csr``; sign-off ``slack``
   * - T5
     - The fabric takes the last beat of a page, and a ``clk_fab`` reset follows before
       the accepted-page count reaches ``clk_core``, so the page is sent again.
     - serious
     - The accepted-page count and its receiver are not cleared by the ``clk_fab``
       reset.
     - ``reset_fab``, ``reset_all`` (reset swept over the cycles of a page end)
   * - T6
     - A last beat or an abort beat held through a ``clk_core`` reset is counted when
       taken after it, and frees a page of the next flush.
     - serious
     - Neither the held beat nor the abort beat is counted.
     - ``reset_core``
   * - T7
     - A flush that ends while ``rst_csr_n`` is active cannot toggle DONE, because the
       sender is held in reset, so DONE never comes.
     - serious
     - Events in the mask window are held as pending on the ``clk_core`` side and sent
       after it.
     - ``reset_csr``
   * - T8
     - BUSY is read directly and DONE arrives by toggle a cycle or two later, so a read
       can see BUSY 0 and DONE 0 at the end of a normal flush.
     - serious
     - STATUS.BUSY also reads 1 while a DONE toggle is on its way, and a START write is
       dropped while BUSY reads 1.
     - ``eos``, ``csr``
   * - T9
     - The trailer pairs of a page add three parity accesses at a time when the parity
       macros are already busy in every cycle, and read forwarding can never fire.
     - minor
     - The trailer pairs are queued and the intake is held for a few cycles. Forwarding
       is replaced by the bench's parity spacing check, which fails a read that meets
       an open read-modify-write; the fewest cycles between a write and the next read
       of one address (508) are in the specification, Parity.
     - ``make parity-check`` (all twelve runs), ``make parity-check-fail``
   * - T10
     - ``parity_free`` read by both the fill pointer and the parity unit falls when the
       next stripe starts and blocks the parity unit's last writes of the stripe
       before: deadlock.
     - minor
     - Only the fill pointer reads ``parity_free``, before page 2 and before a close of
       one or two pages.
     - ``workload``, ``eos``
   * - T11
     - The first stripe of a flush cannot keep the egress busy, because its pages leave
       as they fill.
     - minor
     - The sustained rate is stated and measured from the second stripe on.
     - ``workload``
   * - T12
     - The egress FIFO depth was not derived from the reader's latency.
     - minor
     - The reader latency is stated in the microarchitecture and the FIFO depth derived
       from it.
     - ``workload``
   * - T13
     - Outcomes left open: LBA wrap at 2^64, the die order in the map summary after
       ORDER_ERR, an end-of-stream header without ``in_last``, ``pfail_req`` held high
       through a ``clk_core`` reset, START during a ``clk_core`` reset.
     - minor
     - Each is now stated in the specification or the interface description.
     - ``frames``, ``csr``, ``reset_core``

Review of the parity pipeline
-----------------------------

Release 1.0 read each parity pair ahead of its bytes, so its read-modify-write turn was
6 to 7 cycles at the full row rate against the 4 of the statement of work. The plan's
parity paragraph was changed to read a pair only once its bytes are in, with a turn of
3, and reviewed (P1 to P3). The microarchitecture's new parity section was then read
against the requirements by a reviewer who had not written it, with a cycle model of
the intake, the fill pointer, the ring and the slot grants (P4 to P9).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - P1
     - With page 1 initializing parity, stripe N+1's page 1 overwrites stripe N's parity
       page while it still waits behind pages 2 to 5 at the egress. Held for the drain
       instead, a stripe takes 3,756 cycles against 3,584 at the egress, and the intake
       falls to 36.6 GB/s.
     - serious
     - Pages 0 and 1 leave parity alone and fill during the drain, page 2 initializes
       from slots 0 and 1, and a stripe of one or two pages gets its parity in a pass of
       its own (as release 1.0 already did).
     - ``workload`` (intake figure), the model's parity check on every stripe of every run
   * - P2
     - Pages 3 onwards with one idle cycle between rows 2a and 2a+1: pair a reads at
       2a+2, pair a+1 at an odd cycle, and pair a+2 waits two cycles for a free port. Up
       to three pairs then stand between read and write, and with one held register the
       read data of pair a would be replaced by pair a+1's before pair a's write.
     - minor (serious with one held register)
     - A write keeps its cycle, a read waits for a cycle with no write, and read data
       moves through ``cap`` and the write register one stage a cycle.
     - unit case ``idle_pairs``; the checker's turn and port checks in every run
   * - P3
     - The ring is full when row 508 reaches the unit, and the beats already under way
       complete pair 254, the trailer pair and pair 0 of the next page, which find no
       room.
     - minor
     - The intake is held while the ring has room for fewer pairs than the beats under
       way can complete, three near a page end.
     - unit case ``queue_full``; the checker's ring check in every run
   * - P4
     - The first draft of the section counted the beat at stage A among four beats under
       way, one short, since a low ``hold`` still lets one more beat be taken. First
       stripe, 4 KiB chunks, the egress reading slot 1 in ten consecutive cycles from 9
       cycles after row 508 of page 1: pair 7 completes with four pairs waiting and the
       ring full.
     - serious (draft only)
     - The rule counts the pair that the beat at stage A completes and four more beats;
       the committed section and RTL already did.
     - unit case ``first_burst``
   * - P5
     - The RTL issued each read one cycle later than the section's table, because the
       read order saw a pair only once it was counted. Entries were held a cycle longer
       and ``hold`` rose about one cycle in eleven at the full row rate, which costs the
       intake about 10% in pages 3 onwards (model).
     - minor (serious at seven slots)
     - The pair that completes in the input stage heads the read order in the same
       cycle (RTL commit ``3ff9d94``). The workload's intake rose from 38.43 to
       38.46 GB/s.
     - the checker's issue timing check, ``make parity-check-fail`` (``parity_issue_late``)
   * - P6
     - The section named only the ring's room as a reason for ``hold``, and gave no bound
       for the side registers. A chunk starting in rows 0 to 3 of page 3 while page 2's
       trailer pair waits behind egress reads stops the intake on ``side_entry_valid``.
     - minor
     - The section lists every term of ``hold`` and why one chunk start, one continuation
       and one data end are enough.
     - unit case ``side_entry``; the assertion on ``side_entry_valid`` and ``next_entry``
   * - P7
     - "Waits four cycles after the last row" was ambiguous: a slot request in the fourth
       cycle would meet slot 1's write of row 511.
     - note
     - The section gives it in cycles (no slot read issued before ``t + 5``).
     - the slot's assertion in every run
   * - P8
     - The plan counted three completions at a page end from row 508 and rows 0 to 2 of
       the next page; those rows complete only pairs 254 and 0. The three-pair windows
       are rows 505 to 508 and rows 507 to 1.
     - note
     - The section gives the windows, and the rule holds from row 504.
     - unit cases ``queue_full`` and ``first_burst``
   * - P9
     - Stale text in the specification: the intake held "for a few cycles" without a
       figure, writes said to wait behind egress reads on the parity macros, the
       seven-slot rate claim, and the spacing argument of the old design.
     - note
     - The specification's Parity, Port schedule and Throughput sections are rewritten;
       only six slots are simulated, and the rate at other slot counts is stated as
       derived.
     - ``workload`` (hold cycles, intake figure)

Not run: a ``clk_fab`` reset placed in page 2 itself (``reset_fab`` resets during a data
page and during the parity page), and any slot count other than six.
