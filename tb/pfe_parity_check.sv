// Parity turn, port, issue and spacing checker
module pfe_parity_check #(
  parameter int DEPTH = 5,
  parameter int HELD_BITS = $clog2(DEPTH + 1)
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 read_pins,
  input logic [7:0]           read_addr,
  input logic                 slot_grant,
  input logic [7:0]           slot_addr,
  input logic                 wr_valid,
  input logic [7:0]           wr_addr,
  input logic                 er_valid,
  input logic [7:0]           er_addr,
  input logic                 form_pass,
  input logic                 q_push,
  input logic                 q_free,
  input logic [HELD_BITS-1:0] q_held,
  input logic [HELD_BITS-1:0] q_ready,
  input logic                 trailer_next,
  input logic                 cap_valid,
  input logic                 slot_req,
  input logic                 parity_free,
  input logic                 in_hi_slot,
  input logic [7:0]           in_hi_pair,
  input logic                 pass_active,
  input logic [1:0]           settle,
  input logic                 in_settle_start
);

  localparam longint TURN_LIMIT = 4;
  localparam int KINDS = 3;
  localparam int KIND_INIT = 0;
  localparam int KIND_PASS = 1;
  localparam int KIND_RMW = 2;
  localparam longint NONE = 64'h7FFF_FFFF_FFFF_FFFF;

  longint cycle = 0;
  int     failures = 0;
  bit     pass_write;

  // Open turns, by pair address
  bit     open [256];
  bit     open_parity [256];
  bit     open_late [256];
  longint open_cycle [256];
  int     open_list [$];

  // Queue occupancy
  int     held_count = 0;
  int     held_most = 0;

  // Spacing statistics
  longint last_write [256];
  int     last_kind [256];
  longint write_write [KINDS][KINDS];
  int     write_write_addr [KINDS][KINDS];
  longint write_read [KINDS];
  int     write_read_addr [KINDS];
  longint pair_write_write [256];
  longint pair_write_read [256];
  longint write_drain = NONE;
  longint largest_turn = -1;
  longint parity_reads = 0;
  longint slot_reads = 0;
  longint writes = 0;

  // Reads due in the cycle after their pair completes
  bit     due_read = 0;
  bit     due_slot = 0;
  int     due_pair;
  longint due_cycle;
  longint issues_checked = 0;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_INIT: return "init";
      KIND_PASS: return "pass";
      default:   return "rmw";
    endcase
  endfunction

  initial begin
    for (int a = 0; a < 256; a++) begin
      open[a] = 0;
      open_parity[a] = 0;
      open_late[a] = 0;
      last_write[a] = -1;
      pair_write_write[a] = NONE;
      pair_write_read[a] = NONE;
    end
    for (int i = 0; i < KINDS; i++) begin
      write_read[i] = NONE;
      for (int j = 0; j < KINDS; j++)
        write_write[i][j] = NONE;
    end
  end

  // Note the kind of the write one cycle ahead
  always_ff @(posedge clk)
    pass_write <= form_pass;

  // Blocking updates throughout: every check reads the state left by the
  // previous cycle, and nothing outside this block reads it.
  always @(posedge clk) begin
    int accesses;
    int room_used;
    bit order_empty;
    bit port_free;

    if (rst) begin
      foreach (open_list[i])
        open[open_list[i]] = 0;
      open_list.delete();
      held_count = 0;
      due_read = 0;
      due_slot = 0;
    end else begin

      // Check the read of a pair that completed last cycle
      if (due_read) begin
        issues_checked++;
        if (!read_pins) begin
          failures++;
          $error("parity-check: pair %0d completes at cycle %0d with the read order empty and the port free, but read_pins is low at cycle %0d",
                 due_pair, due_cycle, cycle);
        end
      end
      if (due_slot) begin
        issues_checked++;
        if (!slot_req) begin
          failures++;
          $error("parity-check: page 2 pair %0d completes at cycle %0d with the read order empty and the slots free, but slot_req is low at cycle %0d",
                 due_pair, due_cycle, cycle);
        end
      end

      // Note a pair that completes with nothing ahead of it
      order_empty = q_ready == 0 && !trailer_next;
      port_free = !cap_valid && (!slot_req || slot_grant) && parity_free && !pass_active;
      due_read = q_push && order_empty && port_free && !in_hi_slot;
      due_slot = q_push && order_empty && port_free && in_hi_slot && settle == 0 && !in_settle_start;
      due_pair = int'(in_hi_pair);
      due_cycle = cycle;

      // Count accesses offered to the parity macros
      accesses = int'(read_pins) + int'(wr_valid) + int'(er_valid);
      if (accesses > 1) begin
        failures++;
        $error("parity-check: %0d accesses offered to the parity macros at cycle %0d (read_pins %0b, wr_valid %0b, er_valid %0b)",
               accesses, cycle, read_pins, wr_valid, er_valid);
      end

      // Check reads against open read-modify-writes
      if (read_pins && open[read_addr]) begin
        failures++;
        $error("parity-check: parity read of pair %0d at cycle %0d meets its open read-modify-write (read at cycle %0d, no write yet), no forwarded data is taken",
               read_addr, cycle, open_cycle[read_addr]);
      end
      if (er_valid && open[er_addr]) begin
        failures++;
        $error("parity-check: egress read of pair %0d at cycle %0d meets its open read-modify-write (read at cycle %0d, no write yet), no forwarded data is taken",
               er_addr, cycle, open_cycle[er_addr]);
      end
      if (slot_grant && open[slot_addr]) begin
        failures++;
        $error("parity-check: slot read of pair %0d at cycle %0d while its read at cycle %0d has no write yet",
               slot_addr, cycle, open_cycle[slot_addr]);
      end

      // Note the spacing from the last write of each read address
      if (read_pins) begin
        parity_reads++;
        if (last_write[read_addr] >= 0) begin
          longint gap;
          gap = cycle - last_write[read_addr];
          if (gap < write_read[last_kind[read_addr]]) begin
            write_read[last_kind[read_addr]] = gap;
            write_read_addr[last_kind[read_addr]] = int'(read_addr);
          end
          if (gap < pair_write_read[read_addr])
            pair_write_read[read_addr] = gap;
        end
      end
      if (er_valid && last_write[er_addr] >= 0 && cycle - last_write[er_addr] < write_drain)
        write_drain = cycle - last_write[er_addr];
      if (slot_grant)
        slot_reads++;

      // Close the turn of a write
      if (wr_valid) begin
        int kind;
        writes++;
        if (!open[wr_addr]) begin
          kind = pass_write ? KIND_PASS : KIND_INIT;
          failures++;
          $error("parity-check: write of pair %0d at cycle %0d has no open read", wr_addr, cycle);
        end else begin
          longint turn;
          kind = pass_write ? KIND_PASS : (open_parity[wr_addr] ? KIND_RMW : KIND_INIT);
          turn = cycle - open_cycle[wr_addr];
          if (turn > largest_turn)
            largest_turn = turn;
          if (turn > TURN_LIMIT && !open_late[wr_addr]) begin
            failures++;
            $error("parity-check: write of pair %0d at cycle %0d is %0d cycles after its read at cycle %0d, limit %0d",
                   wr_addr, cycle, turn, open_cycle[wr_addr], TURN_LIMIT);
          end else if (open_late[wr_addr]) begin
            $display("parity-check: write of pair %0d at cycle %0d ends a turn of %0d cycles", wr_addr, cycle, turn);
          end
          open[wr_addr] = 0;
          foreach (open_list[i])
            if (open_list[i] == int'(wr_addr)) begin
              open_list.delete(i);
              break;
            end
        end

        // Note the spacing from the previous write
        if (last_write[wr_addr] >= 0) begin
          longint gap;
          gap = cycle - last_write[wr_addr];
          if (gap < write_write[last_kind[wr_addr]][kind]) begin
            write_write[last_kind[wr_addr]][kind] = gap;
            write_write_addr[last_kind[wr_addr]][kind] = int'(wr_addr);
          end
          if (gap < pair_write_write[wr_addr])
            pair_write_write[wr_addr] = gap;
        end
        last_write[wr_addr] = cycle;
        last_kind[wr_addr] = kind;
      end

      // Open the turns of this cycle's reads
      if (read_pins) begin
        if (!open[read_addr])
          open_list.push_back(int'(read_addr));
        open[read_addr] = 1;
        open_parity[read_addr] = 1;
        open_late[read_addr] = 0;
        open_cycle[read_addr] = cycle;
      end
      if (slot_grant) begin
        if (!open[slot_addr])
          open_list.push_back(int'(slot_addr));
        open[slot_addr] = 1;
        open_parity[slot_addr] = 0;
        open_late[slot_addr] = 0;
        open_cycle[slot_addr] = cycle;
      end

      // Fail a turn that has gone past the limit without its write
      foreach (open_list[i]) begin
        int a;
        a = open_list[i];
        if (!open_late[a] && cycle - open_cycle[a] > TURN_LIMIT) begin
          open_late[a] = 1;
          failures++;
          $error("parity-check: read of pair %0d at cycle %0d has no write after %0d cycles, limit %0d",
                 a, open_cycle[a], cycle - open_cycle[a], TURN_LIMIT);
        end
      end

      // Check the pair queue
      // q_held counts completed pairs before this cycle's push and free, and
      // the open pair keeps one more entry.
      if (int'(q_held) > held_most)
        held_most = int'(q_held);
      if (int'(q_held) != held_count) begin
        failures++;
        $error("parity-check: q_held is %0d at cycle %0d, but pushes less frees give %0d", q_held, cycle,
               held_count);
        held_count = int'(q_held);
      end
      room_used = int'(q_held) - int'(q_free) + 1;
      if (q_push && room_used > DEPTH - 1) begin
        failures++;
        $error("parity-check: a pair completes at cycle %0d with %0d entries held and %0d freed, queue of %0d full",
               cycle, q_held, q_free, DEPTH);
      end
      if (q_free && held_count == 0) begin
        failures++;
        $error("parity-check: an entry is freed at cycle %0d with none held", cycle);
      end
      held_count = held_count + int'(q_push) - int'(q_free);
      if (held_count < 0)
        held_count = 0;
    end

    cycle++;
  end

  // Report the turn, the queue and the closest spacing seen
  final begin
    $display("parity-check: %0d parity reads, %0d slot reads, %0d writes", parity_reads, slot_reads, writes);
    for (int i = 0; i < KINDS; i++)
      for (int j = 0; j < KINDS; j++)
        if (write_write[i][j] != NONE)
          $display("parity-check: write %s to write %s: at least %0d cycles (pair %0d)", kind_name(i),
                   kind_name(j), write_write[i][j], write_write_addr[i][j]);
    for (int i = 0; i < KINDS; i++)
      if (write_read[i] != NONE)
        $display("parity-check: write %s to read: at least %0d cycles (pair %0d)", kind_name(i), write_read[i],
                 write_read_addr[i]);
    for (int a = 0; a < 256; a++)
      if (a == 0 || a >= 253)
        $display("parity-check: pair %0d: write to write at least %0d, write to read at least %0d", a,
                 pair_write_write[a] == NONE ? -1 : pair_write_write[a],
                 pair_write_read[a] == NONE ? -1 : pair_write_read[a]);
    if (write_drain != NONE)
      $display("parity-check: write to egress read: at least %0d cycles", write_drain);
    if (largest_turn < 0)
      $display("parity-check: largest turn none, no write seen");
    else
      $display("parity-check: largest turn %0d cycles", largest_turn);
    $display("parity-check: queue held at most %0d of %0d", held_most, DEPTH);
    $display("parity-check: %0d reads issued on completion checked", issues_checked);
    $display("parity-check: %s, %0d faults", failures == 0 ? "PASS" : "FAIL", failures);
  end

endmodule

bind pfe_parity pfe_parity_check #(
  .DEPTH (DEPTH)
) u_parity_check (
  .clk             (clk),
  .rst             (rst),
  .read_pins       (read_pins),
  .read_addr       (read_addr),
  .slot_grant      (slot_grant),
  .slot_addr       (slot_addr),
  .wr_valid        (wr_valid),
  .wr_addr         (wr_addr),
  .er_valid        (er_valid),
  .er_addr         (er_addr),
  .form_pass       (form_pass),
  .q_push          (q_push),
  .q_free          (q_free),
  .q_held          (q_held),
  .q_ready         (q_ready),
  .trailer_next    (trailer_next),
  .cap_valid       (cap_valid),
  .slot_req        (slot_req),
  .parity_free     (parity_free),
  .in_hi_slot      (in_hi_slot),
  .in_hi_pair      (in_hi_pair),
  .pass_active     (pass_active),
  .settle          (settle),
  .in_settle_start (in_settle_start)
);
