// Egress FIFO, clk_core to clk_fab
module pfe_egress_fifo (
  // write side
  input  logic         wclk,
  input  logic         core_rst,
  input  logic         core_fab_rst,
  input  logic         wr_valid,
  input  logic [511:0] wr_data,
  input  logic [3:0]   wr_die,
  input  logic [1:0]   wr_kind,
  input  logic         wr_last,
  output logic [3:0]   fifo_free,
  output logic         restart,
  output logic         page_accepted,

  // read side
  input  logic         rclk,
  input  logic         fab_rst,
  input  logic         fab_core_rst,
  output logic         rd_valid,
  output logic [511:0] rd_data,
  output logic [3:0]   rd_die,
  output logic [1:0]   rd_kind,
  output logic         rd_last,
  input  logic         rd_pop,
  input  logic         page_done_fab
);

  localparam int DEPTH = 8;

  // Each side clears its own pointer only while it sees the other side
  // not ready. A pointer therefore never jumps while the other side reads
  // it, and a reset of either domain reaches both sides.

  logic         write_rst;
  logic         write_ready;
  logic         write_cleared;
  logic         write_run;
  logic         write_en;
  logic [3:0]   wr_ptr;
  logic [3:0]   wr_ptr_next;
  logic [3:0]   wr_gray;
  logic [3:0]   rd_gray_sync;
  logic [3:0]   rd_ptr_sync;
  logic         read_ready_sync;
  logic [3:0]   used_next;
  logic [3:0]   free_count;
  logic [3:0]   page_gray_sync;
  logic [3:0]   page_seen;
  logic         page_copy;
  logic         page_copy_sync;

  logic         read_rst;
  logic         read_ready;
  logic         read_cleared;
  logic         read_run;
  logic [3:0]   rd_ptr;
  logic [3:0]   rd_gray;
  logic [3:0]   wr_gray_sync;
  logic         write_ready_sync;
  logic [3:0]   page_count;
  logic [3:0]   page_gray;

  logic [511:0] entry_data [DEPTH];
  logic [3:0]   entry_die [DEPTH];
  logic [1:0]   entry_kind [DEPTH];
  logic         entry_last [DEPTH];

  // write side

  assign write_rst = core_rst | core_fab_rst;

  pfe_sync #(.WIDTH(1)) u_sync_read_ready (
    .clk (wclk),
    .rst (1'b0),
    .d   (read_ready),
    .q   (read_ready_sync)
  );

  pfe_sync #(.WIDTH(4)) u_sync_rd_ptr (
    .clk (wclk),
    .rst (write_rst),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  pfe_sync #(.WIDTH(4)) u_sync_page_count (
    .clk (wclk),
    .rst (1'b0),
    .d   (page_gray),
    .q   (page_gray_sync)
  );

  // convert the read pointer
  assign rd_ptr_sync[3] = rd_gray_sync[3];
  assign rd_ptr_sync[2] = rd_ptr_sync[3] ^ rd_gray_sync[2];
  assign rd_ptr_sync[1] = rd_ptr_sync[2] ^ rd_gray_sync[1];
  assign rd_ptr_sync[0] = rd_ptr_sync[1] ^ rd_gray_sync[0];

  // Writes are ignored until both sides are out of reset
  assign restart = write_rst | ~write_run;
  assign write_en = wr_valid & ~restart;
  assign wr_ptr_next = wr_ptr + {3'd0, write_en};
  assign used_next = wr_ptr_next - rd_ptr_sync;

  // reset handshake and write pointer
  always_ff @(posedge wclk) begin
    if (write_rst) begin
      write_ready <= 1'b0;
      write_run <= 1'b0;
      if (!read_ready_sync) begin
        wr_ptr <= '0;
        wr_gray <= '0;
        write_cleared <= 1'b1;
      end
    end else if (!write_ready) begin
      if (!read_ready_sync) begin
        wr_ptr <= '0;
        wr_gray <= '0;
        write_cleared <= 1'b1;
      end
      write_ready <= write_cleared;
    end else begin
      write_cleared <= 1'b0;
      if (!write_run) begin
        write_run <= read_ready_sync & (rd_gray_sync == 4'd0);
      end
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // free entries, never more than are free
  always_ff @(posedge wclk) begin
    if (restart) begin
      free_count <= '0;
    end else begin
      free_count <= 4'd8 - used_next;
    end
  end

  assign fifo_free = restart ? 4'd0 : free_count;

  // store entries
  always_ff @(posedge wclk) begin
    if (write_en) begin
      entry_data[wr_ptr[2:0]] <= wr_data;
      entry_die[wr_ptr[2:0]] <= wr_die;
      entry_kind[wr_ptr[2:0]] <= wr_kind;
      entry_last[wr_ptr[2:0]] <= wr_last;
    end
  end

  // The accepted-page count is kept through a clk_fab reset, so that a
  // page whose last beat was taken just before the reset is still
  // reported. A clk_core reset clears it, and this side copies the count
  // without pulses until the read side is out of that reset.
  always_ff @(posedge wclk) begin
    if (core_rst) begin
      page_copy <= 1'b1;
    end else if (read_ready_sync) begin
      page_copy <= 1'b0;
    end
  end

  always_ff @(posedge wclk) begin
    if (core_rst | page_copy) begin
      page_seen <= page_gray_sync;
      page_accepted <= 1'b0;
    end else begin
      page_seen <= page_gray_sync;
      page_accepted <= page_gray_sync != page_seen;
    end
  end

  // read side

  assign read_rst = fab_rst | fab_core_rst;

  pfe_sync #(.WIDTH(1)) u_sync_write_ready (
    .clk (rclk),
    .rst (1'b0),
    .d   (write_ready),
    .q   (write_ready_sync)
  );

  pfe_sync #(.WIDTH(4)) u_sync_wr_ptr (
    .clk (rclk),
    .rst (read_rst),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  pfe_sync #(.WIDTH(1)) u_sync_page_copy (
    .clk (rclk),
    .rst (1'b0),
    .d   (page_copy),
    .q   (page_copy_sync)
  );

  // reset handshake and read pointer
  always_ff @(posedge rclk) begin
    if (read_rst) begin
      read_ready <= 1'b0;
      read_run <= 1'b0;
      if (!write_ready_sync) begin
        rd_ptr <= '0;
        rd_gray <= '0;
        read_cleared <= 1'b1;
      end
    end else if (!read_ready) begin
      if (!write_ready_sync) begin
        rd_ptr <= '0;
        rd_gray <= '0;
        read_cleared <= 1'b1;
      end
      read_ready <= read_cleared;
    end else begin
      read_cleared <= 1'b0;
      if (!read_run) begin
        read_run <= write_ready_sync;
      end
      if (rd_pop) begin
        rd_ptr <= rd_ptr + 4'd1;
        rd_gray <= (rd_ptr + 4'd1) ^ ((rd_ptr + 4'd1) >> 1);
      end
    end
  end

  assign rd_valid = read_run & (rd_gray != wr_gray_sync);
  assign rd_data = entry_data[rd_ptr[2:0]];
  assign rd_die = entry_die[rd_ptr[2:0]];
  assign rd_kind = entry_kind[rd_ptr[2:0]];
  assign rd_last = entry_last[rd_ptr[2:0]];

  // count accepted pages, cleared only while the write side copies it
  always_ff @(posedge rclk) begin
    if (fab_core_rst & page_copy_sync) begin
      page_count <= '0;
      page_gray <= '0;
    end else if (page_done_fab) begin
      page_count <= page_count + 4'd1;
      page_gray <= (page_count + 4'd1) ^ ((page_count + 4'd1) >> 1);
    end
  end

  // entry checks
  a_no_overflow : assert property (@(posedge wclk) disable iff (write_rst !== 1'b0)
    write_en |-> (wr_ptr - rd_ptr_sync) != 4'd8);

  a_no_underflow : assert property (@(posedge rclk) disable iff (read_rst !== 1'b0)
    rd_pop |-> rd_valid);

endmodule
