// Parity read and write spacing
module pfe_parity_check (
  input logic       clk,
  input logic       rst,
  input logic       read_pins,
  input logic [7:0] read_addr,
  input logic       wr_valid,
  input logic [7:0] wr_addr,
  input logic       er_valid,
  input logic [7:0] er_addr,
  input logic       form_pass
);

  localparam int KINDS = 3;
  localparam int KIND_INIT = 0;
  localparam int KIND_PASS = 1;
  localparam int KIND_RMW = 2;
  localparam longint NONE = 64'h7FFF_FFFF_FFFF_FFFF;

  int     turn = 4;
  longint cycle = 0;
  longint last_write [256];
  int     last_kind [256];
  longint read_cycle [256];
  bit     pending [256];
  bit     pass_write;
  int     failures = 0;

  longint write_write [KINDS][KINDS];
  int     write_write_addr [KINDS][KINDS];
  longint write_read [KINDS];
  int     write_read_addr [KINDS];
  longint pair_write_write [256];
  longint pair_write_read [256];
  longint write_drain = NONE;
  longint longest_turn = 0;
  longint reads = 0;
  longint writes = 0;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_INIT: return "init";
      KIND_PASS: return "pass";
      default:   return "rmw";
    endcase
  endfunction

  initial begin
    if ($value$plusargs("parity_turn=%d", turn))
      ;
    for (int a = 0; a < 256; a++) begin
      last_write[a] = -1;
      pending[a] = 0;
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

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;

    // Drop reads whose writes a reset cancelled
    if (rst) begin
      for (int a = 0; a < 256; a++)
        pending[a] <= 0;
    end else begin

      // Check a parity read against the last write and an open turn
      if (read_pins) begin
        reads <= reads + 1;
        if (pending[read_addr]) begin
          failures <= failures + 1;
          $error("parity-check: read of pair %0d at cycle %0d meets the pending write of the read at cycle %0d",
                 read_addr, cycle, read_cycle[read_addr]);
        end
        if (last_write[read_addr] >= 0) begin
          longint gap;
          int kind;
          gap = cycle - last_write[read_addr];
          kind = last_kind[read_addr];
          if (gap < write_read[kind]) begin
            write_read[kind] <= gap;
            write_read_addr[kind] <= read_addr;
          end
          if (gap < pair_write_read[read_addr])
            pair_write_read[read_addr] <= gap;
          if (gap < turn) begin
            failures <= failures + 1;
            $error("parity-check: read of pair %0d at cycle %0d only %0d cycles after its write, turn %0d",
                   read_addr, cycle, gap, turn);
          end
        end
        pending[read_addr] <= 1;
        read_cycle[read_addr] <= cycle;
      end

      // Check an egress read against an open turn
      if (er_valid) begin
        if (pending[er_addr]) begin
          failures <= failures + 1;
          $error("parity-check: egress read of pair %0d at cycle %0d meets a pending write", er_addr, cycle);
        end
        if (last_write[er_addr] >= 0 && cycle - last_write[er_addr] < write_drain)
          write_drain <= cycle - last_write[er_addr];
      end

      // Record the write and its spacing from the previous one
      if (wr_valid) begin
        int kind;
        kind = pass_write ? KIND_PASS : (pending[wr_addr] ? KIND_RMW : KIND_INIT);
        writes <= writes + 1;
        if (last_write[wr_addr] >= 0) begin
          longint gap;
          int earlier;
          gap = cycle - last_write[wr_addr];
          earlier = last_kind[wr_addr];
          if (gap < write_write[earlier][kind]) begin
            write_write[earlier][kind] <= gap;
            write_write_addr[earlier][kind] <= wr_addr;
          end
          if (gap < pair_write_write[wr_addr])
            pair_write_write[wr_addr] <= gap;
        end
        if (pending[wr_addr]) begin
          if (cycle - read_cycle[wr_addr] > longest_turn)
            longest_turn <= cycle - read_cycle[wr_addr];
          pending[wr_addr] <= 0;
        end
        last_write[wr_addr] <= cycle;
        last_kind[wr_addr] <= kind;
      end
    end
  end

  // Report the closest spacing seen
  final begin
    $display("parity-check: %0d reads, %0d writes, longest turn %0d cycles, threshold %0d", reads, writes,
             longest_turn, turn);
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
    $display("parity-check: %s, %0d faults", failures == 0 ? "PASS" : "FAIL", failures);
  end

endmodule

bind pfe_parity pfe_parity_check u_parity_check (
  .clk       (clk),
  .rst       (rst),
  .read_pins (read_pins),
  .read_addr (read_addr),
  .wr_valid  (wr_valid),
  .wr_addr   (wr_addr),
  .er_valid  (er_valid),
  .er_addr   (er_addr),
  .form_pass (form_pass)
);
