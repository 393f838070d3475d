// Fill pointer
module pfe_fill #(
  parameter int SLOTS = 6
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             ib_valid,
  output logic             ib_ready,
  input  logic [255:0]     ib_data,
  input  logic [5:0]       ib_bytes,
  input  logic             ib_cstart,
  input  logic [63:0]      ib_lba,
  input  logic             ib_eos,

  input  logic             start,
  input  logic [SLOTS-1:0] slot_free,
  input  logic             parity_free,
  input  logic             hold_parity,
  input  logic             hold_extent,

  output logic             fc_valid,
  output logic [255:0]     fc_data,
  output logic [5:0]       fc_bytes,
  output logic [4:0]       fc_split,
  output logic [8:0]       fc_row,
  output logic [2:0]       fc_page,
  output logic             fc_wrap,
  output logic             fc_cstart,
  output logic             fc_pad,
  output logic             fc_close,
  output logic [3:0]       fc_pages,

  output logic             page_take,
  output logic [2:0]       page_take_index,
  output logic             stripe_close,
  output logic [3:0]       close_pages,
  output logic             eos_done,

  output logic             ck_valid,
  output logic             ck_close,
  output logic [63:0]      ck_lba,
  output logic [2:0]       ck_page,
  output logic [13:0]      ck_offset,
  output logic [3:0]       ck_pages,
  output logic [15:0]      ck_stripe
);

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_RUN,
    MODE_PAD,
    MODE_ENDING,
    MODE_DONE
  } mode_t;

  localparam logic [2:0] LAST_PAGE = 3'(SLOTS - 1);
  localparam logic [8:0] LAST_ROW = 9'd508;

  // hold the pointer loop
  mode_t       mode;
  logic [4:0]  lane;
  logic [8:0]  row;
  logic        last_row;
  logic [2:0]  page;
  logic        open;
  logic [15:0] stripe;
  logic        close_pending;
  logic [3:0]  close_count;

  // find the next page
  logic [2:0] next_page;

  assign next_page = (page == LAST_PAGE) ? 3'd0 : page + 3'd1;

  // check free slots
  logic [7:0] slot_free_wide;
  logic       free_current;
  logic       free_next;

  always_comb begin
    slot_free_wide = '0;
    slot_free_wide[SLOTS-1:0] = slot_free;
  end

  // A slot and the parity page are checked only for a page's first byte,
  // because the sequencer takes them away as soon as page_take is seen. A beat
  // in row 508 waits for the next slot whether or not it wraps, which keeps the
  // byte adder out of the ready path.
  assign free_current = slot_free_wide[page] & (page != 3'd2 | parity_free);
  assign free_next = slot_free_wide[next_page] & (next_page != 3'd2 | parity_free);

  // decide what to issue
  logic clear;
  logic run;
  logic take_beat;
  logic take_eos;
  logic issue_pad;
  logic issue_close;
  logic advance;

  assign clear = ~hold_parity & ~hold_extent;
  assign run = (mode == MODE_RUN) & ~close_pending;
  assign take_beat = run & ib_valid & ~ib_eos & clear & (open | free_current) & (~last_row | free_next);
  assign take_eos = run & ib_valid & ib_eos;
  assign issue_pad = (mode == MODE_PAD) & clear;
  assign issue_close = close_pending & clear;
  assign advance = take_beat | issue_pad;
  assign ib_ready = take_beat | take_eos;

  // step the pointer
  logic [5:0] step_bytes;
  logic [5:0] lane_sum;
  logic       row_end;
  logic       page_end;
  logic       wrap;

  assign step_bytes = (mode == MODE_PAD) ? 6'd32 - {1'b0, lane} : ib_bytes;
  assign lane_sum = {1'b0, lane} + step_bytes;
  assign row_end = lane_sum[5];
  assign page_end = last_row & row_end;
  assign wrap = page_end & (lane_sum[4:0] != 5'd0);

  // update the pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      lane <= 5'd0;
      row <= 9'd0;
      last_row <= 1'b0;
      page <= 3'd0;
      open <= 1'b0;
      stripe <= 16'd0;
      close_pending <= 1'b0;
      close_count <= 4'd0;
    end else if (start) begin
      mode <= MODE_RUN;
      lane <= 5'd0;
      row <= 9'd0;
      last_row <= 1'b0;
      page <= 3'd0;
      open <= 1'b0;
      stripe <= 16'd0;
      close_pending <= 1'b0;
      close_count <= 4'd0;
    end else begin
      // advance by one beat
      if (advance) begin
        lane <= lane_sum[4:0];
        open <= 1'b1;
        if (page_end) begin
          row <= 9'd0;
          last_row <= 1'b0;
          page <= next_page;
          open <= wrap;
        end else if (row_end) begin
          row <= row + 9'd1;
          last_row <= (row == LAST_ROW - 9'd1);
        end
      end

      // close the stripe after its last page
      if (take_beat && page_end && page == LAST_PAGE) begin
        close_pending <= 1'b1;
        close_count <= 4'(SLOTS);
      end

      // handle the end of stream
      if (take_eos) begin
        if (open) begin
          mode <= MODE_PAD;
        end else if (page != 3'd0) begin
          mode <= MODE_ENDING;
          close_pending <= 1'b1;
          close_count <= {1'b0, page};
        end else begin
          mode <= MODE_DONE;
        end
      end

      if (issue_pad && page_end) begin
        mode <= MODE_ENDING;
        close_pending <= 1'b1;
        close_count <= {1'b0, page} + 4'd1;
      end

      // issue the close marker
      if (issue_close) begin
        close_pending <= 1'b0;
        stripe <= stripe + 16'd1;
        if (mode == MODE_ENDING) begin
          mode <= MODE_DONE;
        end
      end

      if (mode == MODE_DONE) begin
        mode <= MODE_IDLE;
      end
    end
  end

  // Load the command fields in every cycle and qualify them with fc_valid, so
  // that the rotate select is a plain copy of the lane and the loop itself
  // carries none of the funnel fanout.
  always_ff @(posedge clk) begin
    fc_data <= (mode == MODE_PAD) ? '0 : ib_data;
    fc_bytes <= close_pending ? 6'd0 : step_bytes;
    fc_split <= lane;
    fc_row <= row;
    fc_page <= page;
    fc_wrap <= wrap & ~close_pending;
    fc_cstart <= (mode == MODE_RUN) & ib_cstart & ~close_pending;
    fc_pad <= (mode == MODE_PAD);
    fc_close <= close_pending;
    fc_pages <= close_count;
    page_take_index <= wrap ? next_page : page;
    close_pages <= close_count;
    ck_close <= close_pending;
    ck_lba <= ib_lba;
    ck_page <= page;
    ck_offset <= {row, lane};
    ck_pages <= close_count;
    ck_stripe <= stripe;
  end

  // raise commands and events
  always_ff @(posedge clk) begin
    if (rst) begin
      fc_valid <= 1'b0;
      page_take <= 1'b0;
      stripe_close <= 1'b0;
      eos_done <= 1'b0;
      ck_valid <= 1'b0;
    end else begin
      fc_valid <= advance | issue_close;
      page_take <= take_beat & (~open | wrap);
      stripe_close <= issue_close;
      eos_done <= (mode == MODE_DONE);
      ck_valid <= (take_beat & ib_cstart) | issue_close;
    end
  end

  // check the close marker is alone
  a_close_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(close_pending && advance));

endmodule
