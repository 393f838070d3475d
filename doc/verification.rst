Verification
============

The engine is verified at its ports by a self-checking bench against a reference
model, both written from the specification and the interface description. Sign-off
runs the bench on the RTL and on the netlists, measures coverage, and draws mutants.
The project's own scripts cover what sign-off does not.

Reference model
---------------

The model (``tb/pfe_model.sv``) takes the frames as the bench sends them and the die
order registers, applies the framing rules, packs the bytes and builds every page
that the engine must send, in order: data pages with their trailers, the parity page
and the map page with its CRC-32C, each with its die and kind. It also keeps the
expected error bits and counters. Its CRC is computed bit by bit and is checked
against the standard value 0xE3069283 for the string "123456789" at the start of
every run.

Bench runs
----------

The bench (``tb/pfe_tb.sv``) drives and observes only the ports of ``pfe``. Every run
checks each page byte by byte against the model and the pass-through in every cycle,
and ends with ``BENCH PASS`` or ``BENCH FAIL``.

============ =========================================================================
Run          What it covers
============ =========================================================================
workload     sustained random chunks of 512 to 4096 bytes (513 often), contiguous and
             scattered LBAs, egress always ready; prints the throughput figures
boundary     page boundaries at every byte offset of a row, 33-entry trailers
frames       short and long frames, lengths out of range, reserved kinds; a bad header
             and an early ``in_last`` in adjacent ``clk_core`` cycles, in both
             ``clk_csr`` phases, and frame errors held through a ``clk_csr`` reset
             or a reset of both sides followed by a new one, each setting FRAME_ERR
stalls       random egress backpressure and intake gaps; a map page held back until end
             of stream closes the next stripe in either half of the extent ring; a
             lane sweep under patterned backpressure
eos          end of stream with a partial page, stripes of one and two pages, a stripe
             ending exactly on a page boundary, DONE, the interrupt and the counters
csr          register access, strobes, SLVERR, a read and a write of one register in
             one cycle, W1C, the die order rewritten during a flush, a repeated die ID,
             START while busy, ``pfail_req``
reset_core   ``pfail_req`` high through the power-on reset, through a ``rst_core_n``
             pulse in mid-stream and after DONE, and rising inside one: no flush
             until a new edge; then ``rst_core_n`` alone in mid-page under
             backpressure: the held beat, the abort beat, a new flush, an intake
             beat in the first cycle after reset
reset_fab    ``rst_fab_n`` alone during a data page and during the parity page: the cut
             page is sent again from row 0
reset_csr    ``rst_csr_n`` alone after a DONE event and with the START toggle at 1
reset_all    all resets together at the minimum length from a state left by traffic,
             then each alone, swept over the cycles around START, DONE and the FIFO
passthru     the two-cycle latency with random data; then test mode, in which
             ``scan_clk`` clocks every domain through a flush with exact port latencies
rebuild      one data page rebuilt from the parity page and the other pages
============ =========================================================================

Every reset is applied for exactly the minimum length of 24 ns.

The parity checker (``tb/pfe_parity_check.sv``) is bound into ``pfe_parity`` when the
bench is built with it on the RTL. In every run it fails:

* a parity write more than 4 cycles after its read at the macro pins, or a write with
  no open read;
* a parity macro offered two accesses in one cycle;
* a pair that completes while the ring of pair entries is full;
* a parity or egress read of an address whose read-modify-write is open (the unit has
  no forwarding path);
* a completed pair at the head of an empty read order, with the port free, whose read
  is not issued in the next cycle.

It prints the largest turn, the ring's highest fill and the fewest cycles between
writes of one pair and from a write to the next read (see the specification, Parity).
Sign-off builds the bench without it, because the bench may reach only the ports and
also runs on netlists. The parity unit testbench (``tb/pfe_parity_tb.sv``) drives the
unit alone with the fill pointer's ``hold`` timing and the real slots 0 and 1, and
checks every row of the parity page against its own model, trailer rows included,
and exactly one ``slots_read`` pulse per stripe, right after the last read of slots 0
and 1:

============= ========================================================================
Test          What it covers
============= ========================================================================
full_rate     stripes at the full row rate
idle_pairs    one idle cycle between the rows of every pair (review finding P2)
queue_full    a page end with four beats under way and the ring nearly full, slot
              reads refused by egress bursts (P3)
first_burst   the first stripe with the egress reading slot 1 in a burst of 5 to 60
              cycles at the start of page 2 (P4)
side_entry    a chunk start in rows 0 to 3 of page 3 while page 2's trailer pair waits
              (P6)
short_stripes stripes of one and two pages, some padded, closed between full stripes:
              the pass and its parity page
============= ========================================================================

``make parity-check`` runs every bench test and every unit case with the checker, and
``make parity-check-fail`` shows it failing on RTL copies that read a pair twice
(``parity_read_hazard``), write two cycles late (``parity_turn_late``), issue a
read a cycle late (``parity_issue_late``) and drop ``slots_read`` after a pass
(``parity_slots_read``). CI runs both. The unit testbench's
``queue_full`` case found the one fault of the new parity unit before layout: the
hold sum was three bits wide and wrapped at 8, so ``hold`` fell with the ring full
(fixed in RTL commit ``4d2dfe5``).

Results
-------

The figures below come from the sign-off run named with each, on the commit that
the README gives.

============================ ==========================================================
Check                        Result
============================ ==========================================================
Bench, twelve runs           all pass in Verilator and in the four-state simulator
Sustained intake             38.381 GB/s against 38.362 (0.999 of 51.2 x 6/8)
Payload rate                 38.157 GB/s
Coverage                     passes the 90% bars on lines and branches
Mutants                      passes the bars (27 of 30 and 17 of 20, run release-1.4)
============================ ==========================================================

Surviving mutants
~~~~~~~~~~~~~~~~~

The first five survivors were applied by hand to a copy of the RTL and run against
all twelve runs, and a probe copy of the RTL counted the cycles in which the mutant
would act differently. None of them can be caught from the ports by a bench of this
length. The sixth came with the new parity unit (sign-off's draw on commit
``3ff9d94``); it was applied to a copy of the RTL and run in the parity unit
testbench, which fails on it.

======================================== ===================================================
Mutant                                   Reason
======================================== ===================================================
extent ``held == 2'd2`` (blocked)        Unreachable: a record of a third stripe would need
                                         slot 0 free of the second stripe's first page,
                                         which leaves only after the oldest map page.
slot clock enable ``step != 0``          Redundant term: ``wr_valid`` is high in every
                                         cycle with a nonzero step, so the mutant only adds
                                         clock edges while the slot's SRAM is idle.
flush counter carry (``rst || launch``)  Long counter: the mutant blocks the carry into
                                         the upper half of PAGES, which needs 65,535 pages
                                         in one flush.
slot lane 30 mask stuck at 1             Unreachable: a beat that starts at lane 31 ends
                                         the row, and the row write takes the old lane 30
                                         on the same edge.
egress ``~head_split``                   Unreachable: the odd row leaves first and clears
                                         the split in the cycle that it loads the head.
parity ``slot_kind == KIND_PASS`` stuck  Not seen at the ports: a stripe of one or two pages
at 0 (``slots_read``)                    only ends a flush, and the next flush's start frees
                                         slots 0 and 1 whatever ``slots_read`` did. The
                                         parity unit testbench catches it (case
                                         ``short_stripes``, planted in
                                         ``parity_slots_read``).
======================================== ===================================================

Weaknesses
~~~~~~~~~~

* The bench is built at six slots only, the default. The RTL elaborates and was
  unit-tested at four to eight slots.
* A W1C write of DONE in the very cycle in which the DONE event arrives cannot be
  aligned from the ports, so it is not tested.
* An end-of-stream header without ``in_last`` is not tested.
* After a ``clk_csr`` reset alone, a held event is always sent in the second
  ``clk_core`` cycle of a ``clk_csr`` cycle, where a new event in the next cycle
  never cancelled it, even before the toggles were spaced. The ``frames`` run reaches
  the cancelling phase only through a reset of both sides with ``rst_core_n``
  released last. A held DONE followed by a second DONE in the next cycle is not tested,
  because no flush can end that soon after another.
* The parity checker's bounds are derived from the RTL and seen in simulation at six
  slots, not proved. The read that meets an open read-modify-write is seen failing
  only on the planted copy that reads pair 254's address for the trailer pair.
