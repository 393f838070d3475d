// Egress port
module pfe_egress (
  input  logic         clk,
  input  logic         fab_rst,
  input  logic         fab_core_rst,

  // FIFO head
  input  logic         rd_valid,
  input  logic [511:0] rd_data,
  input  logic [3:0]   rd_die,
  input  logic [1:0]   rd_kind,
  input  logic         rd_last,
  output logic         rd_pop,
  output logic         page_done_fab,

  // egress port
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic [3:0]   eg_die,
  output logic [1:0]   eg_kind,
  output logic         eg_last
);

  localparam logic [1:0] KIND_ABORT = 2'd3;

  // eg_ready arrives late and reaches every port register, so it only
  // selects between two values that are prepared from registers. The FIFO
  // head is staged in one register per row (row 2a even, row 2a + 1 odd),
  // and each staging register reloads in the cycle after the port has taken
  // its row. The row flags learn of that take from row_taken one cycle
  // later, which keeps eg_ready out of the FIFO read and its pointer.

  logic         beat_valid;
  logic         page_open;
  logic         draining;
  logic         drain;

  // staged rows
  logic         even_valid;
  logic [255:0] even_data;
  logic [3:0]   even_die;
  logic [1:0]   even_kind;
  logic         odd_valid;
  logic [255:0] odd_data;
  logic [3:0]   odd_die;
  logic [1:0]   odd_kind;
  logic         odd_last;
  logic         head_split;
  logic         next_odd;
  logic         row_taken;
  logic         even_full;
  logic         odd_full;
  logic         odd_turn;
  logic         load_even;
  logic         load_odd;

  // next beat for the port
  logic         next_valid;
  logic         next_beat;
  logic         next_last;
  logic [255:0] next_data;
  logic [3:0]   next_die;
  logic [1:0]   next_kind;

  // A clk_fab reset withdraws the beat at once
  assign eg_valid = beat_valid & ~fab_rst;

  // After a clk_core reset the staged rows are dropped and the FIFO is not
  // read until the beat on the port has been taken and the cut page has
  // been closed by an abort beat.
  assign drain = fab_core_rst | draining;

  // apply the row taken in the last cycle
  assign odd_turn = next_odd ^ row_taken;
  assign even_full = even_valid & ~(row_taken & ~next_odd);
  assign odd_full = odd_valid & ~(row_taken & next_odd);

  // stage the FIFO head
  assign load_even = ~drain & rd_valid & ~even_full & ~head_split;
  assign load_odd = ~drain & rd_valid & ~odd_full & (head_split | load_even);
  assign rd_pop = load_odd;

  always_ff @(posedge clk) begin
    if (fab_rst || drain) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
      next_odd <= 1'b0;
      head_split <= 1'b0;
    end else begin
      even_valid <= load_even | even_full;
      odd_valid <= load_odd | odd_full;
      next_odd <= odd_turn;
      if (load_odd) begin
        head_split <= 1'b0;
      end else if (load_even) begin
        head_split <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_even) begin
      even_data <= rd_data[255:0];
      even_die <= rd_die;
      even_kind <= rd_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (load_odd) begin
      odd_data <= rd_data[511:256];
      odd_die <= rd_die;
      odd_kind <= rd_kind;
      odd_last <= rd_last;
    end
  end

  // pick the next beat
  assign next_beat = ~drain & (odd_turn ? odd_full : even_full);
  assign next_valid = drain ? page_open : next_beat;
  assign next_last = drain | (odd_turn & odd_last);
  assign next_data = drain ? '0 : (odd_turn ? odd_data : even_data);
  assign next_die = drain ? eg_die : (odd_turn ? odd_die : even_die);
  assign next_kind = drain ? KIND_ABORT : (odd_turn ? odd_kind : even_kind);

  // Each port register below takes its first value when eg_ready is high
  // and its second when it is low. While no beat is presented the two are
  // equal, because the port then moves whatever eg_ready does.

  // port control
  logic page_open_moved;
  logic page_open_held;
  logic draining_moved;
  logic draining_held;

  assign page_open_moved = next_valid ? ~next_last : page_open;
  assign page_open_held = eg_valid ? page_open : page_open_moved;
  assign draining_moved = fab_core_rst | (draining & page_open);
  assign draining_held = eg_valid ? drain : draining_moved;

  always_ff @(posedge clk) begin
    if (fab_rst) begin
      beat_valid <= 1'b0;
      row_taken <= 1'b0;
      page_open <= 1'b0;
      draining <= 1'b0;
    end else begin
      beat_valid <= eg_ready ? next_valid : beat_valid | next_valid;
      row_taken <= eg_ready ? next_beat : ~eg_valid & next_beat;
      page_open <= eg_ready ? page_open_moved : page_open_held;
      draining <= eg_ready ? draining_moved : draining_held;
    end
  end

  // port tags
  logic [3:0] die_moved;
  logic [1:0] kind_moved;
  logic       last_moved;
  logic [3:0] die_held;
  logic [1:0] kind_held;
  logic       last_held;

  assign die_moved = next_valid ? next_die : eg_die;
  assign kind_moved = next_valid ? next_kind : eg_kind;
  assign last_moved = next_valid ? next_last : eg_last;
  assign die_held = eg_valid ? eg_die : die_moved;
  assign kind_held = eg_valid ? eg_kind : kind_moved;
  assign last_held = eg_valid ? eg_last : last_moved;

  always_ff @(posedge clk) begin
    if (fab_rst) begin
      eg_die <= '0;
      eg_kind <= '0;
      eg_last <= 1'b0;
    end else begin
      eg_die <= eg_ready ? die_moved : die_held;
      eg_kind <= eg_ready ? kind_moved : kind_held;
      eg_last <= eg_ready ? last_moved : last_held;
    end
  end

  // Load the port data whenever the port moves, with or without a next
  // beat, so that the move alone selects it. The data is only meaningful
  // while eg_valid is high.
  logic [255:0] data_held;

  assign data_held = eg_valid ? eg_data : next_data;

  always_ff @(posedge clk) begin
    eg_data <= eg_ready ? next_data : data_held;
  end

  // Count pages taken whole, not beats held over a clk_core reset. The
  // pulse is registered to keep eg_ready out of the FIFO's page counter, so
  // the count rises one cycle after the last beat is taken.
  logic page_taken;

  assign page_taken = eg_valid & eg_last & (eg_kind != KIND_ABORT) & ~drain;

  always_ff @(posedge clk) begin
    if (fab_rst) begin
      page_done_fab <= 1'b0;
    end else begin
      page_done_fab <= eg_ready & page_taken;
    end
  end

  // row order: a staged odd row waits behind its even row
  a_row_order : assert property (@(posedge clk) disable iff (fab_rst !== 1'b0 || drain !== 1'b0)
    odd_full && !odd_turn |-> even_full);

endmodule
