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

  logic beat_valid;
  logic upper;
  logic page_open;
  logic draining;
  logic drain;
  logic slot_free;
  logic load_entry;
  logic load_abort;
  logic taken;

  // A clk_fab reset withdraws the beat at once
  assign eg_valid = beat_valid & ~fab_rst;
  assign taken = eg_valid & eg_ready;

  // After a clk_core reset the FIFO is not read until the beat on the port
  // has been taken and the cut page has been closed by an abort beat.
  assign drain = fab_core_rst | draining;
  assign slot_free = ~beat_valid | eg_ready;
  assign load_entry = slot_free & ~drain & rd_valid;
  assign load_abort = slot_free & drain & page_open;
  assign rd_pop = load_entry & upper;

  // count pages taken whole, not beats held over a clk_core reset
  assign page_done_fab = taken & eg_last & (eg_kind != KIND_ABORT) & ~drain;

  // port control
  always_ff @(posedge clk) begin
    if (fab_rst) begin
      beat_valid <= 1'b0;
      upper <= 1'b0;
      page_open <= 1'b0;
      draining <= 1'b0;
    end else begin
      if (load_entry) begin
        beat_valid <= 1'b1;
        upper <= ~upper;
        page_open <= ~(upper & rd_last);
      end else if (load_abort) begin
        beat_valid <= 1'b1;
        page_open <= 1'b0;
      end else if (slot_free) begin
        beat_valid <= 1'b0;
      end
      if (drain) begin
        upper <= 1'b0;
      end
      draining <= fab_core_rst | (draining & ~(slot_free & ~page_open));
    end
  end

  // port tags
  always_ff @(posedge clk) begin
    if (fab_rst) begin
      eg_die <= '0;
      eg_kind <= '0;
      eg_last <= 1'b0;
    end else if (load_entry) begin
      eg_die <= rd_die;
      eg_kind <= rd_kind;
      eg_last <= upper & rd_last;
    end else if (load_abort) begin
      eg_kind <= KIND_ABORT;
      eg_last <= 1'b1;
    end
  end

  // port data, row 2a first
  always_ff @(posedge clk) begin
    if (load_entry) begin
      eg_data <= upper ? rd_data[511:256] : rd_data[255:0];
    end else if (load_abort) begin
      eg_data <= '0;
    end
  end

endmodule
