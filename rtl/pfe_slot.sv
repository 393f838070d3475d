// Die slot
module pfe_slot #(
  parameter int SLOTS = 6,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_hold,
  input  logic         fb_valid,
  input  logic [255:0] fb_data,
  input  logic [31:0]  fb_mask,
  input  logic [4:0]   fb_split,
  input  logic [8:0]   fb_row,
  input  logic [2:0]   fb_page,
  input  logic         fb_wrap,
  input  logic         fb_cstart,
  input  logic         fb_pad,
  output logic         page_done,
  input  logic         er_valid,
  input  logic [7:0]   er_addr,
  input  logic         pr_req,
  input  logic [7:0]   pr_addr,
  output logic         pr_gnt,
  output logic [511:0] rd_data
);

  localparam logic [2:0] PAGE = 3'(INDEX);
  localparam logic [2:0] PREVIOUS = 3'((INDEX + SLOTS - 1) % SLOTS);
  localparam logic [8:0] LAST_ROW = 9'd508;

  logic         gclk;
  logic         clock_enable;
  logic [31:0]  upper;
  logic         beat;
  logic         for_slot;
  logic         own;
  logic         wrap_in;
  logic         row_done;
  logic         page_end;
  logic [255:0] part;
  logic [255:0] row_data;
  logic [1:0]   step;
  logic         wr_valid;
  logic         wr_odd;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;
  logic [767:0] trailer_rows;
  logic [255:0] trailer_row;
  logic         cont_event;
  logic         start_event;
  logic         pad_event;
  logic         rd_en;
  logic [7:0]   ram_addr;
  logic [255:0] rdata_even;
  logic [255:0] rdata_odd;

  // Gate the slot clock
  assign clock_enable = rst | for_slot | wr_valid | (step != 2'd0) | page_done;

  pfe_clock_gate u_cg (
    .clk     (clk),
    .en      (clock_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Decode the funnel beat
  always_comb begin
    for (int lane = 0; lane < 32; lane++)
      upper[lane] = 5'(lane) >= fb_split;
  end

  // Close markers carry no bytes
  // The clock gate, the lane enables and the row write test one mask bit or none instead of
  // the whole mask, which keeps a 32-input OR off their paths. A close marker may run the
  // slot clock for one idle cycle.
  assign beat = fb_valid & |fb_mask;
  assign for_slot = fb_valid & ((fb_page == PAGE) | (fb_wrap & (fb_page == PREVIOUS)));
  assign own = beat & (fb_page == PAGE);
  assign wrap_in = beat & fb_wrap & (fb_page == PREVIOUS);
  assign row_done = fb_valid & (fb_page == PAGE) & fb_mask[31];
  assign page_end = row_done & (fb_row == LAST_ROW);

  // Merge bytes into the partial row
  always_comb begin
    for (int lane = 0; lane < 32; lane++)
      row_data[8*lane +: 8] = (fb_mask[lane] && upper[lane]) ? fb_data[8*lane +: 8] : part[8*lane +: 8];
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 32; lane++) begin
      if (for_slot && fb_mask[lane])
        part[8*lane +: 8] <= fb_data[8*lane +: 8];
    end
  end

  // Sequence the trailer rows
  always_ff @(posedge gclk) begin
    if (rst)
      step <= 2'd0;
    else if (page_end)
      step <= 2'd1;
    else if (step != 2'd0)
      step <= step + 2'd1;
  end

  always_comb begin
    case (step)
      2'd1: trailer_row = trailer_rows[255:0];
      2'd2: trailer_row = trailer_rows[511:256];
      default: trailer_row = trailer_rows[767:512];
    endcase
  end

  // Register each row write
  always_ff @(posedge gclk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= row_done | (step != 2'd0);
  end

  // Load the row registers in every cycle, selected by the trailer step alone. They are read
  // only with wr_valid, and a row write never meets a trailer step.
  always_ff @(posedge gclk) begin
    if (step != 2'd0) begin
      wr_data <= trailer_row;
      wr_addr <= (step == 2'd1) ? 8'd254 : 8'd255;
      wr_odd <= (step != 2'd2);
    end else begin
      wr_data <= row_data;
      wr_addr <= fb_row[8:1];
      wr_odd <= fb_row[0];
    end
  end

  // Signal the finished page
  always_ff @(posedge gclk) begin
    if (rst)
      page_done <= 1'b0;
    else
      page_done <= wr_valid & wr_odd & (wr_addr == 8'd255);
  end

  // Collect trailer entries
  assign cont_event = (wrap_in & |(fb_mask & ~upper))
                    | (own & (fb_row == 9'd0) & (fb_split == 5'd0) & fb_mask[0] & ~fb_cstart & ~fb_pad);
  assign start_event = own & fb_cstart & |fb_mask;
  assign pad_event = own & fb_pad & |fb_mask;

  pfe_trailer u_trailer (
    .clk              (gclk),
    .rst              (rst),
    .add_valid        (cont_event | start_event),
    .add_cont         (cont_event),
    .add_offset       ({fb_row, fb_split}),
    .end_valid        (pad_event),
    .end_offset       ({fb_row, fb_split}),
    .load             (step == 2'd3),
    .load_cont        (1'b0),
    .load_entry_valid (1'b0),
    .load_entry       (14'd0),
    .load_end_valid   (1'b0),
    .load_end         (14'd0),
    .page             (PAGE),
    .rows             (trailer_rows)
  );

  // Share the macro port, egress first
  assign pr_gnt = pr_req & ~er_valid;
  assign rd_en = er_valid | pr_gnt;
  assign ram_addr = er_valid ? er_addr : (pr_req ? pr_addr : wr_addr);

  pfe_sram_256x256 u_ram_even (
    .clk       (clk),
    .rd_en     (rd_en),
    .wr_en     (wr_valid & ~wr_odd),
    .addr      (ram_addr),
    .wdata     (wr_data),
    .rdata     (rdata_even),
    .test_hold (test_hold)
  );

  pfe_sram_256x256 u_ram_odd (
    .clk       (clk),
    .rd_en     (rd_en),
    .wr_en     (wr_valid & wr_odd),
    .addr      (ram_addr),
    .wdata     (wr_data),
    .rdata     (rdata_odd),
    .test_hold (test_hold)
  );

  assign rd_data = {rdata_odd, rdata_even};

  // Reads and writes never share a cycle
  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!(wr_valid && (er_valid || pr_req)));
      assert (!(row_done && step != 2'd0));
    end
  end

endmodule
