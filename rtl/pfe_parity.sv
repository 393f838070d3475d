// Parity page
module pfe_parity #(
  parameter int SLOTS = 6,
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_hold,
  input  logic         fbA_valid,
  input  logic [255:0] fbA_data,
  input  logic [31:0]  fbA_mask,
  input  logic [4:0]   fbA_split,
  input  logic [8:0]   fbA_row,
  input  logic [2:0]   fbA_page,
  input  logic         fbA_wrap,
  input  logic         fbA_cstart,
  input  logic         fbA_pad,
  input  logic         fbA_close,
  input  logic [3:0]   fbA_pages,
  input  logic         parity_free,
  output logic         hold,
  output logic         pr_req0,
  output logic         pr_req1,
  output logic [7:0]   pr_addr,
  input  logic         pr_gnt0,
  input  logic         pr_gnt1,
  input  logic [511:0] slot0_data,
  input  logic [511:0] slot1_data,
  input  logic         er_valid,
  input  logic [7:0]   er_addr,
  output logic [511:0] rd_data,
  output logic         parity_done,
  output logic         slots_read
);

  localparam logic [8:0] LAST_ROW = 9'd508;
  localparam logic [8:0] END_ROWS = 9'd504;
  localparam logic [7:0] LAST_PAIR = 8'd254;
  localparam logic [7:0] TRAILER_PAIR = 8'd255;
  localparam logic [2:0] LAST_PAGE = 3'(SLOTS - 1);
  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);
  localparam logic [COUNT-1:0] ROOM = COUNT'(DEPTH - 1);

  // Kinds of a read
  localparam logic [1:0] KIND_PAIR = 2'd0;
  localparam logic [1:0] KIND_LAST = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;
  localparam logic [1:0] KIND_PASS = 2'd3;

  function automatic logic [INDEX-1:0] step(input logic [INDEX-1:0] index);
    return (index == INDEX'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Beat decode at stage A
  logic        beat;
  logic [31:0] upper;
  logic [31:0] hi_lanes;
  logic [31:0] lo_lanes;
  logic [2:0]  page_after;
  logic [2:0]  lo_page;
  logic [8:0]  lo_row;
  logic        hi_job;
  logic        lo_job;
  logic        row_done;
  logic        end_done;
  logic        pair_end;

  // Input stage
  logic         in_hi_job;
  logic         in_lo_job;
  logic         in_pair_end;
  logic         in_end_done;
  logic         in_trailer_arm;
  logic         in_settle_start;
  logic         in_start_event;
  logic         in_wrap_cont;
  logic         in_row0_cont;
  logic         in_pad_event;
  logic         in_close_long;
  logic         in_close_short;
  logic [255:0] in_data;
  logic [31:0]  in_hi_lanes;
  logic [31:0]  in_lo_lanes;
  logic         in_hi_odd;
  logic         in_lo_odd;
  logic [7:0]   in_hi_pair;
  logic [7:0]   in_lo_pair;
  logic         in_hi_slot;
  logic         in_lo_slot;
  logic [2:0]   in_page;
  logic [13:0]  in_offset;
  logic         in_close_both;

  // Pair queue
  logic [511:0]     entry_data [DEPTH];
  logic [7:0]       entry_pair [DEPTH];
  logic [DEPTH-1:0] entry_slot;
  logic [INDEX-1:0] fill_ptr;
  logic [INDEX-1:0] lo_entry;
  logic [INDEX-1:0] read_ptr;
  logic [7:0]       read_pair;
  logic             read_slot;
  logic [COUNT-1:0] q_held;
  logic [COUNT-1:0] q_ready;
  logic [COUNT-1:0] held_next;
  logic             q_push;
  logic             q_free;
  logic [DEPTH-1:0] hi_sel;
  logic [DEPTH-1:0] lo_sel;
  logic [63:0]      lane_write [DEPTH];

  // Read order
  logic         trailer_next;
  logic         trailer_slot;
  logic         head_waiting;
  logic         head_valid;
  logic         head_slot;
  logic [7:0]   head_pair;
  logic [1:0]   head_kind;
  logic         take_entry;
  logic         issue_parity;
  logic         issue_slot;

  // Parity read pipeline
  logic             read_pins;
  logic [7:0]       read_addr;
  logic [1:0]       read_kind;
  logic [INDEX-1:0] read_entry;
  logic             parity_back;
  logic [7:0]       parity_back_addr;
  logic [1:0]       parity_back_kind;
  logic [INDEX-1:0] parity_back_entry;

  // Slot read channel
  logic             slot_req;
  logic [7:0]       slot_addr;
  logic             slot_both;
  logic [1:0]       slot_kind;
  logic [INDEX-1:0] slot_entry;
  logic             slot_grant;
  logic             channel_free;
  logic             slot_back;
  logic [7:0]       slot_back_addr;
  logic [1:0]       slot_back_kind;
  logic [INDEX-1:0] slot_back_entry;
  logic             slot_back_both;

  // Returned read data
  logic             cap_valid;
  logic [7:0]       cap_addr;
  logic [1:0]       cap_kind;
  logic [INDEX-1:0] cap_entry;
  logic [511:0]     cap;

  // Write register
  logic         form_trailer;
  logic         form_pass;
  logic [511:0] entry_bytes;
  logic [511:0] wr_data_next;
  logic         wr_valid;
  logic [7:0]   wr_addr;
  logic [511:0] wr_data;

  // Trailer pair job
  logic         trailer_armed;
  logic [2:0]   trailer_page;
  logic [767:0] trailer_rows;

  // Trailer freeze and next page events
  logic         frozen;
  logic         release_trailer;
  logic         next_cont;
  logic         next_entry;
  logic         next_end;
  logic         side_cont;
  logic         side_entry_valid;
  logic [13:0]  side_entry;
  logic         side_end_valid;
  logic [13:0]  side_end;
  logic         pend_cont;
  logic         pend_entry_valid;
  logic [13:0]  pend_entry;
  logic         pend_end_valid;
  logic [13:0]  pend_end;

  // Stripe control
  logic [1:0]   settle;
  logic         settle_ok;
  logic         close_wait;
  logic         pass_active;
  logic         pass_both;
  logic [8:0]   pass_addr;
  logic         pass_issue;
  logic         idle;
  logic         finish;
  logic [8:0]   seen_row;
  logic         end_rows;
  logic         room_short;
  logic         hold_next;

  // SRAM port
  logic         ram_rd;
  logic [7:0]   ram_addr;
  logic [255:0] rdata_even;
  logic [255:0] rdata_odd;

  // Decode the beat at stage A
  assign beat = fbA_valid & ~fbA_close;
  assign page_after = (fbA_page == LAST_PAGE) ? 3'd0 : fbA_page + 3'd1;

  always_comb begin
    for (int lane = 0; lane < 32; lane++)
      upper[lane] = 5'(lane) >= fbA_split;
  end

  assign hi_lanes = beat ? (fbA_mask & upper) : 32'd0;
  assign lo_lanes = beat ? (fbA_mask & ~upper) : 32'd0;
  assign lo_page = fbA_wrap ? page_after : fbA_page;
  assign lo_row = fbA_wrap ? 9'd0 : fbA_row + 9'd1;
  assign hi_job = |hi_lanes & (fbA_page >= 3'd2);
  assign lo_job = |lo_lanes & (lo_page >= 3'd2);
  assign row_done = beat & fbA_mask[31];
  assign end_done = row_done & (fbA_row == LAST_ROW);
  assign pair_end = hi_job & row_done & (fbA_row[0] | (fbA_row == LAST_ROW));

  // Register the decoded beat
  always_ff @(posedge clk) begin
    if (rst) begin
      in_hi_job <= 1'b0;
      in_lo_job <= 1'b0;
      in_pair_end <= 1'b0;
      in_end_done <= 1'b0;
      in_trailer_arm <= 1'b0;
      in_settle_start <= 1'b0;
      in_start_event <= 1'b0;
      in_wrap_cont <= 1'b0;
      in_row0_cont <= 1'b0;
      in_pad_event <= 1'b0;
      in_close_long <= 1'b0;
      in_close_short <= 1'b0;
    end else begin
      in_hi_job <= hi_job;
      in_lo_job <= lo_job;
      in_pair_end <= pair_end;
      in_end_done <= end_done;
      in_trailer_arm <= end_done & (fbA_page >= 3'd2);
      in_settle_start <= end_done & (fbA_page < 3'd2);
      in_start_event <= beat & fbA_cstart & |fbA_mask;
      in_wrap_cont <= beat & fbA_wrap & |lo_lanes;
      in_row0_cont <= beat & (fbA_row == 9'd0) & (fbA_split == 5'd0) & fbA_mask[0] & ~fbA_cstart & ~fbA_pad;
      in_pad_event <= beat & fbA_pad & |fbA_mask;
      in_close_long <= fbA_valid & fbA_close & (fbA_pages >= 4'd3);
      in_close_short <= fbA_valid & fbA_close & (fbA_pages == 4'd1 || fbA_pages == 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    in_data <= fbA_data;
    in_hi_lanes <= hi_lanes;
    in_lo_lanes <= lo_lanes;
    in_hi_odd <= fbA_row[0];
    in_lo_odd <= lo_row[0];
    in_hi_pair <= fbA_row[8:1];
    in_lo_pair <= lo_row[8:1];
    in_hi_slot <= (fbA_page == 3'd2);
    in_lo_slot <= (lo_page == 3'd2);
    in_page <= fbA_page;
    in_offset <= {fbA_row, fbA_split};
    in_close_both <= (fbA_pages == 4'd2);
  end

  // Write the lanes into the open pair
  // Lanes that wrap past an odd row, or past row 508, start the next pair in the next entry.
  assign lo_entry = in_pair_end ? step(fill_ptr) : fill_ptr;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      hi_sel[e] = in_hi_job & (fill_ptr == INDEX'(e));
      lo_sel[e] = in_lo_job & (lo_entry == INDEX'(e));
      for (int lane = 0; lane < 32; lane++) begin
        lane_write[e][lane] = (hi_sel[e] & ~in_hi_odd & in_hi_lanes[lane]) | (lo_sel[e] & ~in_lo_odd & in_lo_lanes[lane]);
        lane_write[e][32 + lane] = (hi_sel[e] & in_hi_odd & in_hi_lanes[lane]) | (lo_sel[e] & in_lo_odd & in_lo_lanes[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int lane = 0; lane < 64; lane++)
        if (lane_write[e][lane])
          entry_data[e][8*lane +: 8] <= in_data[8*(lane % 32) +: 8];
      if (hi_sel[e]) begin
        entry_pair[e] <= in_hi_pair;
        entry_slot[e] <= in_hi_slot;
      end else if (lo_sel[e]) begin
        entry_pair[e] <= in_lo_pair;
        entry_slot[e] <= in_lo_slot;
      end
    end
  end

  // Count the completed pairs
  assign q_push = in_pair_end;
  assign held_next = q_held + COUNT'(q_push) - COUNT'(q_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ptr <= '0;
      q_held <= '0;
      q_ready <= '0;
    end else begin
      if (q_push)
        fill_ptr <= step(fill_ptr);
      q_held <= held_next;
      q_ready <= q_ready + COUNT'(q_push) - COUNT'(take_entry);
    end
  end

  // Choose the next read in pair order
  // The trailer pair has no entry and follows pair 254 at once. With no completed pair
  // waiting, the pair that completes in the input stage heads the order in the same
  // cycle; its entry may not hold its address yet, so the address comes from the stage.
  assign head_waiting = (q_ready != '0);
  assign head_valid = trailer_next | head_waiting | q_push;
  // The head entry is read through a decode, so an index past the ring matches nothing.
  always_comb begin
    read_pair = 8'd0;
    read_slot = 1'b0;
    for (int e = 0; e < DEPTH; e++)
      if (read_ptr == INDEX'(e)) begin
        read_pair = entry_pair[e];
        read_slot = entry_slot[e];
      end
  end

  assign head_slot = trailer_next ? trailer_slot : (head_waiting ? read_slot : in_hi_slot);
  assign head_pair = trailer_next ? TRAILER_PAIR : (head_waiting ? read_pair : in_hi_pair);
  assign head_kind = trailer_next ? KIND_TRAILER : ((head_pair == LAST_PAIR) ? KIND_LAST : KIND_PAIR);

  // Issue reads
  // A full cap register means a parity write at the edge that a read issued now would use.
  assign slot_grant = slot_req & pr_gnt0 & (pr_gnt1 | ~slot_both);
  assign channel_free = ~slot_req | slot_grant;
  assign issue_parity = head_valid & ~head_slot & parity_free & channel_free & ~cap_valid;
  assign issue_slot = head_valid & head_slot & parity_free & settle_ok & channel_free;
  assign pass_issue = pass_active & ~pass_addr[8] & parity_free & settle_ok & channel_free;
  assign take_entry = (issue_parity | issue_slot) & ~trailer_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      trailer_next <= 1'b0;
    end else if (issue_parity || issue_slot) begin
      if (trailer_next) begin
        trailer_next <= 1'b0;
      end else begin
        read_ptr <= step(read_ptr);
        trailer_next <= (head_kind == KIND_LAST);
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((issue_parity || issue_slot) && !trailer_next)
      trailer_slot <= head_slot;
  end

  // Read the parity pair
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pins <= 1'b0;
      parity_back <= 1'b0;
    end else begin
      read_pins <= issue_parity;
      parity_back <= read_pins;
    end
  end

  // The fields follow the read order in every cycle and are used only with read_pins.
  always_ff @(posedge clk) begin
    read_addr <= head_pair;
    read_kind <= head_kind;
    read_entry <= read_ptr;
    parity_back_addr <= read_addr;
    parity_back_kind <= read_kind;
    parity_back_entry <= read_entry;
  end

  // Read slots 0 and 1 together
  always_ff @(posedge clk) begin
    if (rst)
      slot_req <= 1'b0;
    else if (issue_slot || pass_issue)
      slot_req <= 1'b1;
    else if (slot_grant)
      slot_req <= 1'b0;
  end

  // Load the request fields whenever the channel is free, from the pass or the read order.
  // They matter only while slot_req is high, and only the pass can issue while it is active.
  always_ff @(posedge clk) begin
    if (channel_free) begin
      if (pass_active) begin
        slot_addr <= pass_addr[7:0];
        slot_both <= pass_both;
        slot_kind <= KIND_PASS;
      end else begin
        slot_addr <= head_pair;
        slot_both <= 1'b1;
        slot_kind <= head_kind;
      end
      slot_entry <= read_ptr;
    end
  end

  assign pr_req0 = slot_req;
  assign pr_req1 = slot_req & slot_both;
  assign pr_addr = slot_addr;

  always_ff @(posedge clk) begin
    if (rst)
      slot_back <= 1'b0;
    else
      slot_back <= slot_grant;
  end

  always_ff @(posedge clk) begin
    slot_back_addr <= slot_addr;
    slot_back_kind <= slot_kind;
    slot_back_entry <= slot_entry;
    slot_back_both <= slot_both;
  end

  // Capture returned data
  // Both slots return in one cycle, so their data is XORed ahead of the register.
  always_ff @(posedge clk) begin
    if (rst)
      cap_valid <= 1'b0;
    else
      cap_valid <= parity_back | slot_back;
  end

  always_ff @(posedge clk) begin
    if (parity_back) begin
      cap <= rd_data;
      cap_addr <= parity_back_addr;
      cap_kind <= parity_back_kind;
      cap_entry <= parity_back_entry;
    end else if (slot_back) begin
      cap <= slot0_data ^ (slot_back_both ? slot1_data : 512'd0);
      cap_addr <= slot_back_addr;
      cap_kind <= slot_back_kind;
      cap_entry <= slot_back_entry;
    end
  end

  // Form the write pair
  // The entry is read through a decode, so an index past the ring matches nothing.
  always_comb begin
    entry_bytes = 512'd0;
    for (int e = 0; e < DEPTH; e++)
      if (cap_entry == INDEX'(e))
        entry_bytes = entry_data[e];
  end

  assign q_free = cap_valid & ((cap_kind == KIND_PAIR) | (cap_kind == KIND_LAST));
  assign form_trailer = cap_valid & (cap_kind == KIND_TRAILER);
  assign form_pass = cap_valid & (cap_kind == KIND_PASS);

  always_comb begin
    case (cap_kind)
      KIND_PAIR:    wr_data_next = cap ^ entry_bytes;
      KIND_LAST:    wr_data_next = cap ^ {trailer_rows[255:0], entry_bytes[255:0]};
      KIND_TRAILER: wr_data_next = cap ^ trailer_rows[767:256];
      default:      wr_data_next = cap;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= cap_valid;
  end

  always_ff @(posedge clk) begin
    if (cap_valid) begin
      wr_data <= wr_data_next;
      wr_addr <= cap_addr;
    end
  end

  // Arm the trailer pair after row 508
  always_ff @(posedge clk) begin
    if (rst)
      trailer_armed <= 1'b0;
    else if (in_trailer_arm)
      trailer_armed <= 1'b1;
    else if (form_trailer)
      trailer_armed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (in_trailer_arm)
      trailer_page <= in_page;
  end

  // Freeze the trailer for its pairs
  // The entries stay until the trailer pair is formed. Entries of the next page that arrive
  // meanwhile wait in the side registers and are loaded on release.
  assign release_trailer = frozen & (~trailer_armed | form_trailer);

  always_ff @(posedge clk) begin
    if (rst)
      frozen <= 1'b0;
    else if (in_end_done)
      frozen <= 1'b1;
    else if (release_trailer)
      frozen <= 1'b0;
  end

  assign next_cont = in_wrap_cont | (frozen & in_row0_cont);
  assign next_entry = frozen & in_start_event;
  assign next_end = frozen & in_pad_event;

  assign pend_cont = side_cont | next_cont;
  assign pend_entry_valid = side_entry_valid | next_entry;
  assign pend_entry = side_entry_valid ? side_entry : in_offset;
  assign pend_end_valid = side_end_valid | next_end;
  assign pend_end = side_end_valid ? side_end : in_offset;

  always_ff @(posedge clk) begin
    if (rst || release_trailer) begin
      side_cont <= 1'b0;
      side_entry_valid <= 1'b0;
      side_end_valid <= 1'b0;
    end else begin
      side_cont <= pend_cont;
      side_entry_valid <= pend_entry_valid;
      side_end_valid <= pend_end_valid;
    end
  end

  always_ff @(posedge clk) begin
    side_entry <= pend_entry;
    side_end <= pend_end;
  end

  pfe_trailer u_trailer (
    .clk              (clk),
    .rst              (rst),
    .add_valid        (~frozen & (in_start_event | in_row0_cont)),
    .add_cont         (in_row0_cont),
    .add_offset       (in_offset),
    .end_valid        (~frozen & in_pad_event),
    .end_offset       (in_offset),
    .load             (release_trailer),
    .load_cont        (pend_cont),
    .load_entry_valid (pend_entry_valid),
    .load_entry       (pend_entry),
    .load_end_valid   (pend_end_valid),
    .load_end         (pend_end),
    .page             (trailer_page),
    .rows             (trailer_rows)
  );

  // Wait for slots 0 and 1 to write their trailers
  assign settle_ok = ~in_settle_start & (settle == 2'd0);

  always_ff @(posedge clk) begin
    if (rst)
      settle <= 2'd0;
    else if (in_settle_start)
      settle <= 2'd3;
    else if (settle != 2'd0)
      settle <= settle - 2'd1;
  end

  // Close the stripe
  assign idle = (q_held == '0) & ~trailer_next & ~trailer_armed & ~read_pins & ~parity_back & ~slot_req
              & ~slot_back & ~cap_valid & ~wr_valid;
  assign finish = (close_wait | (pass_active & pass_addr[8])) & idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_wait <= 1'b0;
      pass_active <= 1'b0;
      pass_both <= 1'b0;
      pass_addr <= 9'd0;
    end else begin
      if (in_close_long)
        close_wait <= 1'b1;
      else if (finish)
        close_wait <= 1'b0;

      if (in_close_short) begin
        pass_active <= 1'b1;
        pass_both <= in_close_both;
        pass_addr <= 9'd0;
      end else if (finish) begin
        pass_active <= 1'b0;
      end else if (pass_issue) begin
        pass_addr <= pass_addr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_done <= 1'b0;
      slots_read <= 1'b0;
    end else begin
      parity_done <= finish;
      slots_read <= slot_grant & (slot_addr == TRAILER_PAIR) & (slot_kind == KIND_TRAILER || slot_kind == KIND_PASS);
    end
  end

  // Raise hold while the ring is short of room
  // A beat that the fill pointer may still issue reaches stage A four cycles after hold is
  // computed, so beside the beat at stage A four more can arrive. They complete at most two
  // pairs, or three from row 504 on, where row 508 completes pair 254 and row 1 pair 0.
  always_ff @(posedge clk) begin
    if (rst)
      seen_row <= 9'd0;
    else if (beat)
      seen_row <= fbA_row;
  end

  assign end_rows = (beat ? fbA_row : seen_row) >= END_ROWS;
  assign room_short = (int'(held_next) + int'(pair_end) + (end_rows ? 3 : 2)) > DEPTH - 1;

  assign hold_next = room_short | pass_active | side_entry_valid | in_close_short
                   | (fbA_valid & fbA_close & (fbA_pages < 4'd3));

  always_ff @(posedge clk) begin
    if (rst)
      hold <= 1'b0;
    else
      hold <= hold_next;
  end

  // Share the macro port with egress reads
  assign ram_rd = er_valid | read_pins;
  assign ram_addr = er_valid ? er_addr : (read_pins ? read_addr : wr_addr);

  pfe_sram_256x256 u_ram_even (
    .clk       (clk),
    .rd_en     (ram_rd),
    .wr_en     (wr_valid),
    .addr      (ram_addr),
    .wdata     (wr_data[255:0]),
    .rdata     (rdata_even),
    .test_hold (test_hold)
  );

  pfe_sram_256x256 u_ram_odd (
    .clk       (clk),
    .rd_en     (ram_rd),
    .wr_en     (wr_valid),
    .addr      (ram_addr),
    .wdata     (wr_data[511:256]),
    .rdata     (rdata_odd),
    .test_hold (test_hold)
  );

  assign rd_data = {rdata_odd, rdata_even};

  // Port schedule
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(er_valid && (read_pins || wr_valid)));
      assert (!(read_pins && wr_valid));
      assert (!(wr_valid && !parity_free));
    end
  end

  // Pipeline invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(q_push && (held_next > ROOM)));
      assert (q_ready <= q_held);
      assert (q_ready != '0 || read_ptr == fill_ptr || trailer_next);
      assert (!(parity_back && slot_back));
      assert (!(issue_slot && pass_issue));
      assert (!(pass_active && (q_held != '0)));
      assert (!(in_trailer_arm && trailer_armed && !form_trailer));
      assert (!(in_end_done && frozen && !release_trailer));
      assert (!(side_entry_valid && next_entry));
      assert (!(in_lo_job && !in_hi_job && in_pair_end));
    end
  end

endmodule
