// Parity page
module pfe_parity #(
  parameter int SLOTS = 6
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
  localparam logic [7:0] LAST_PAIR = 8'd254;
  localparam logic [7:0] TRAILER_PAIR = 8'd255;
  localparam logic [2:0] LAST_PAGE = 3'(SLOTS - 1);
  localparam int ACCS = 3;
  localparam logic [2:0] TAG_TRAILER = 3'd3;
  localparam logic [2:0] TAG_PASS = 3'd4;
  localparam logic [7:0] HOLD_PAIR = 8'd252;

  // Map pairs to accumulators
  // A page has 255 data pairs, a multiple of three, so the pair number alone gives
  // consecutive accumulators to consecutive pairs across a page boundary.
  function automatic logic [1:0] pair_slot(input logic [7:0] pair);
    return 2'(pair % 8'd3);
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
  logic [1:0]  hi_index;
  logic [1:0]  lo_index;
  logic        row_done;
  logic        end_done;
  logic [ACCS-1:0] to_hi;
  logic [ACCS-1:0] to_lo;
  logic [ACCS-1:0] pair_end;
  logic [ACCS-1:0] odd_end;
  logic [63:0]  lanes [ACCS];

  // Input stage
  logic [255:0] in_data;
  logic [63:0]  in_lanes [ACCS];
  logic [ACCS-1:0] in_to_hi;
  logic [ACCS-1:0] in_to_lo;
  logic [2:0]   in_target_page [ACCS];
  logic [7:0]   in_target_pair [ACCS];
  logic [ACCS-1:0] in_pair_end;
  logic         in_end_done;
  logic         in_trailer_arm;
  logic         in_settle_start;
  logic [2:0]   in_page;
  logic [13:0]  in_offset;
  logic         in_start_event;
  logic         in_wrap_cont;
  logic         in_row0_cont;
  logic         in_pad_event;
  logic         in_close_long;
  logic         in_close_short;
  logic         in_close_both;

  // Accumulators and their jobs
  logic [511:0] acc [ACCS];
  logic [ACCS-1:0] busy;
  logic [2:0]   job_page [ACCS];
  logic [7:0]   job_pair [ACCS];
  logic [ACCS-1:0] started;
  logic [ACCS-1:0] complete;
  logic [ACCS-1:0] sched;
  logic [ACCS-1:0] merged;
  logic [ACCS-1:0] form;
  logic         form_last;

  logic [511:0] acc_next [ACCS];
  logic [ACCS-1:0] busy_next;
  logic [2:0]   job_page_next [ACCS];
  logic [7:0]   job_pair_next [ACCS];
  logic [ACCS-1:0] started_next;
  logic [ACCS-1:0] complete_next;
  logic [ACCS-1:0] sched_next;
  logic [ACCS-1:0] merged_next;
  logic [ACCS-1:0] form_next;
  logic         form_last_next;

  logic [ACCS-1:0] to_any;
  logic [ACCS-1:0] own;
  logic [ACCS-1:0] fresh_bytes;
  logic [511:0] bytes [ACCS];
  logic [ACCS-1:0] keep;
  logic [ACCS-1:0] final_bytes;
  logic [ACCS-1:0] avail;
  logic [ACCS-1:0] fresh;
  logic [ACCS-1:0] cap_soon;
  logic [ACCS-1:0] form_check;
  logic         form_trailer;
  logic         form_pass;
  logic         form_any;

  // Job order pointers
  logic         assign_valid;
  logic [2:0]   assign_page;
  logic [7:0]   assign_pair;
  logic         next_valid;
  logic [2:0]   next_page;
  logic [7:0]   next_pair;
  logic [1:0]   next_index;
  logic         new_any;
  logic [2:0]   new_page;
  logic [7:0]   new_pair;

  logic         read_valid;
  logic [2:0]   read_page;
  logic [7:0]   read_pair;
  logic         read_trailer;
  logic [1:0]   read_index;
  logic         read_match;
  logic         read_ready;
  logic         read_slot;
  logic [2:0]   read_tag;
  logic         issue_parity;
  logic         issue_slot;

  // Parity read pipeline
  logic         read_pins;
  logic [7:0]   read_addr;
  logic [2:0]   read_pins_tag;
  logic         parity_back;
  logic [7:0]   parity_back_addr;
  logic [2:0]   parity_back_tag;

  // Slot read channel
  logic         slot_req;
  logic [7:0]   slot_addr;
  logic         slot_both;
  logic [2:0]   slot_tag;
  logic         slot_grant;
  logic         channel_free;
  logic         slot_back;
  logic [7:0]   slot_back_addr;
  logic [2:0]   slot_back_tag;
  logic         slot_back_both;

  // Returned read data
  logic         cap_valid;
  logic [2:0]   back_tag;
  logic [ACCS-1:0] cap_acc;
  logic         cap_trailer;
  logic         cap_pass;
  logic [7:0]   cap_addr;
  logic [511:0] cap;

  // Write register
  logic         wr_valid;
  logic [7:0]   wr_addr;
  logic [511:0] wr_data;
  logic [511:0] wr_data_next;
  logic [7:0]   wr_addr_next;
  logic         cap_used;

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
  assign hi_index = pair_slot(fbA_row[8:1]);
  assign lo_index = pair_slot(lo_row[8:1]);
  assign row_done = beat & fbA_mask[31];
  assign end_done = row_done & (fbA_row == LAST_ROW);

  // Route lanes to the accumulators
  // Lanes 31:0 of an entry go to the even row of the pair, lanes 63:32 to the odd row.
  always_comb begin
    for (int k = 0; k < ACCS; k++) begin
      to_hi[k] = hi_job & (hi_index == 2'(k));
      to_lo[k] = lo_job & (lo_index == 2'(k));
      pair_end[k] = to_hi[k] & row_done & (fbA_row[0] | (fbA_row == LAST_ROW));
      odd_end[k] = to_hi[k] & row_done & fbA_row[0];
      lanes[k][31:0] = ((to_hi[k] & ~fbA_row[0]) ? hi_lanes : 32'd0) | ((to_lo[k] & ~lo_row[0]) ? lo_lanes : 32'd0);
      lanes[k][63:32] = ((to_hi[k] & fbA_row[0]) ? hi_lanes : 32'd0) | ((to_lo[k] & lo_row[0]) ? lo_lanes : 32'd0);
    end
  end

  // Register the decoded beat
  always_ff @(posedge clk) begin
    if (rst) begin
      in_to_hi <= '0;
      in_to_lo <= '0;
      in_pair_end <= '0;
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
      in_to_hi <= to_hi;
      in_to_lo <= to_lo;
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
    in_page <= fbA_page;
    in_offset <= {fbA_row, fbA_split};
    in_close_both <= (fbA_pages == 4'd2);
    for (int k = 0; k < ACCS; k++) begin
      in_lanes[k] <= lanes[k];
      in_target_page[k] <= to_hi[k] ? fbA_page : lo_page;
      in_target_pair[k] <= to_hi[k] ? fbA_row[8:1] : lo_row[8:1];
    end
  end

  // Match bytes to the accumulator jobs
  always_comb begin
    for (int k = 0; k < ACCS; k++) begin
      to_any[k] = in_to_hi[k] | in_to_lo[k];
      own[k] = to_any[k] & busy[k] & (job_page[k] == in_target_page[k]) & (job_pair[k] == in_target_pair[k]);
      fresh_bytes[k] = to_any[k] & ~own[k];
      for (int lane = 0; lane < 64; lane++)
        bytes[k][8*lane +: 8] = in_lanes[k][lane] ? in_data[8*(lane % 32) +: 8] : 8'd0;
      avail[k] = ~busy[k] | form[k];
    end
  end

  assign form_trailer = cap_trailer;
  assign form_pass = cap_pass;
  assign form_any = |form | form_trailer | form_pass;

  // Pick the next job to assign
  assign new_any = |fresh_bytes;
  always_comb begin
    new_page = in_target_page[0];
    new_pair = in_target_pair[0];
    for (int k = 1; k < ACCS; k++) begin
      if (fresh_bytes[k]) begin
        new_page = in_target_page[k];
        new_pair = in_target_pair[k];
      end
    end
  end

  always_comb begin
    if (assign_valid) begin
      next_valid = 1'b1;
      next_page = assign_page;
      next_pair = assign_pair;
    end else begin
      next_valid = new_any;
      next_page = new_page;
      next_pair = 8'd0;
    end
  end

  assign next_index = pair_slot(next_pair);

  // Assign pairs ahead of their bytes
  // Pair 0 of a page is assigned only with its first byte, because the stripe may close before it.
  always_comb begin
    for (int k = 0; k < ACCS; k++)
      fresh[k] = next_valid & (next_index == 2'(k)) & avail[k] & ((next_pair != 8'd0) | fresh_bytes[k]);
  end

  // Choose the next read in job order
  assign read_trailer = (read_pair == TRAILER_PAIR);
  assign read_slot = (read_page == 3'd2);
  assign read_tag = read_trailer ? TAG_TRAILER : {1'b0, read_index};
  // The accumulator of the read's pair, selected by a decode: read_index only counts
  // 0 to 2 (asserted below), and an index past the last accumulator matches nothing.
  always_comb begin
    read_match = 1'b0;
    for (int k = 0; k < ACCS; k++)
      if (read_index == 2'(k))
        read_match = busy[k] & (job_page[k] == read_page) & (job_pair[k] == read_pair);
  end
  assign read_ready = read_valid & (read_trailer
                    ? (trailer_armed & (trailer_page == read_page))
                    : read_match);

  assign slot_grant = slot_req & pr_gnt0 & (pr_gnt1 | ~slot_both);
  assign channel_free = ~slot_req | slot_grant;
  assign issue_parity = read_ready & ~read_slot & ~form_any & parity_free & channel_free;
  assign issue_slot = read_ready & read_slot & parity_free & settle_ok & channel_free;
  assign pass_issue = pass_active & ~pass_addr[8] & parity_free & settle_ok & channel_free;

  // Next state of the accumulators
  // A free accumulator holds zero, so the datapath needs no assignment decode: an accumulator
  // that is written out in this cycle restarts from the bytes of its next job, if any.
  always_comb begin
    for (int k = 0; k < ACCS; k++) begin
      keep[k] = busy[k] & ~form[k];
      final_bytes[k] = form[k] & ~complete[k];
      acc_next[k] = (keep[k] ? acc[k] : 512'd0) ^ (final_bytes[k] ? 512'd0 : bytes[k])
                  ^ ((cap_acc[k] & ~form[k]) ? cap : 512'd0);
      if (fresh[k]) begin
        busy_next[k] = 1'b1;
        job_page_next[k] = next_page;
        job_pair_next[k] = next_pair;
        started_next[k] = fresh_bytes[k];
        complete_next[k] = fresh_bytes[k] & in_pair_end[k];
        sched_next[k] = 1'b0;
        merged_next[k] = 1'b0;
      end else begin
        busy_next[k] = busy[k] & ~form[k];
        job_page_next[k] = job_page[k];
        job_pair_next[k] = job_pair[k];
        started_next[k] = started[k] | to_any[k];
        complete_next[k] = complete[k] | in_pair_end[k];
        sched_next[k] = sched[k] | (issue_parity & (read_tag == 3'(k)))
                      | (slot_grant & (slot_tag == 3'(k)));
        merged_next[k] = merged[k] | cap_acc[k];
      end
    end
  end

  // Decide the writes a cycle ahead
  // A pair is written out once its bytes and its read data are all in. The decision is taken from
  // the beat at stage A and the read coming back, and registered, so that it reaches the 512-bit
  // write register and the accumulators from a flip-flop.
  always_comb begin
    form_last_next = 1'b0;
    for (int k = 0; k < ACCS; k++) begin
      cap_soon[k] = (parity_back & (parity_back_tag == 3'(k))) | (slot_back & (slot_back_tag == 3'(k)));
      form_next[k] = busy[k] & ~form[k] & (complete[k] | in_pair_end[k] | odd_end[k])
                   & (merged[k] | cap_acc[k] | cap_soon[k]);
      if (form_next[k] && job_pair[k] == LAST_PAIR)
        form_last_next = 1'b1;
      form_check[k] = busy[k] & (complete[k] | (own[k] & in_pair_end[k] & ~in_end_done)) & (merged[k] | cap_acc[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ACCS; k++) begin
      acc[k] <= acc_next[k];
      job_page[k] <= job_page_next[k];
      job_pair[k] <= job_pair_next[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      started <= '0;
      complete <= '0;
      sched <= '0;
      merged <= '0;
      form <= '0;
      form_last <= 1'b0;
    end else begin
      busy <= busy_next;
      started <= started_next;
      complete <= complete_next;
      sched <= sched_next;
      merged <= merged_next;
      form <= form_next;
      form_last <= form_last_next;
    end
  end

  // Advance the assignment pointer
  always_ff @(posedge clk) begin
    if (rst || finish) begin
      assign_valid <= 1'b0;
      assign_page <= 3'd0;
      assign_pair <= 8'd0;
    end else if (|fresh) begin
      if (next_pair == LAST_PAIR) begin
        assign_valid <= (next_page != LAST_PAGE);
        assign_page <= next_page + 3'd1;
        assign_pair <= 8'd0;
      end else begin
        assign_valid <= 1'b1;
        assign_page <= next_page;
        assign_pair <= next_pair + 8'd1;
      end
    end
  end

  // Advance the read pointer
  // The accumulator of the read pair counts along with it (pair mod 3), and the trailer pair
  // is read with the tag TAG_TRAILER, so its count does not matter.
  always_ff @(posedge clk) begin
    if (rst || finish) begin
      read_valid <= 1'b0;
      read_page <= 3'd0;
      read_pair <= 8'd0;
      read_index <= 2'd0;
    end else if (issue_parity || issue_slot) begin
      if (read_trailer) begin
        read_valid <= (read_page != LAST_PAGE);
        read_page <= read_page + 3'd1;
        read_pair <= 8'd0;
        read_index <= 2'd0;
      end else if (read_pair == LAST_PAIR) begin
        read_pair <= TRAILER_PAIR;
      end else begin
        read_pair <= read_pair + 8'd1;
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
    end else if (!read_valid && (|fresh) && next_pair == 8'd0) begin
      read_valid <= 1'b1;
      read_page <= next_page;
      read_pair <= 8'd0;
      read_index <= 2'd0;
    end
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

  // The address follows the read pointer in every cycle and is used only with read_pins.
  always_ff @(posedge clk) begin
    read_addr <= read_pair;
    read_pins_tag <= read_tag;
    parity_back_addr <= read_addr;
    parity_back_tag <= read_pins_tag;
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

  // Load the request fields whenever the channel is free, from the pass or the read pointer.
  // They matter only while slot_req is high, and only the pass can issue while it is active.
  always_ff @(posedge clk) begin
    if (channel_free) begin
      if (pass_active) begin
        slot_addr <= pass_addr[7:0];
        slot_both <= pass_both;
        slot_tag <= TAG_PASS;
      end else begin
        slot_addr <= read_pair;
        slot_both <= 1'b1;
        slot_tag <= read_tag;
      end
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
    slot_back_tag <= slot_tag;
    slot_back_both <= slot_both;
  end

  // Capture returned data
  // Both slots return in one cycle, so their data is XORed ahead of the register.
  assign back_tag = parity_back ? parity_back_tag : slot_back_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
      cap_acc <= '0;
      cap_trailer <= 1'b0;
      cap_pass <= 1'b0;
    end else begin
      cap_valid <= parity_back | slot_back;
      cap_acc <= cap_soon;
      cap_trailer <= (parity_back | slot_back) & (back_tag == TAG_TRAILER);
      cap_pass <= (parity_back | slot_back) & (back_tag == TAG_PASS);
    end
  end

  always_ff @(posedge clk) begin
    if (parity_back) begin
      cap <= rd_data;
      cap_addr <= parity_back_addr;
    end else if (slot_back) begin
      cap <= slot0_data ^ (slot_back_both ? slot1_data : 512'd0);
      cap_addr <= slot_back_addr;
    end
  end

  // Form the write pair
  assign cap_used = form_trailer | form_pass | |(form & cap_acc);

  always_comb begin
    wr_data_next = cap_used ? cap : 512'd0;
    if (form_trailer)
      wr_data_next = wr_data_next ^ trailer_rows[767:256];
    if (form_last)
      wr_data_next = wr_data_next ^ {trailer_rows[255:0], 256'd0};
    wr_addr_next = form_trailer ? TRAILER_PAIR : (form_pass ? cap_addr : 8'd0);
    for (int k = 0; k < ACCS; k++) begin
      if (form[k]) begin
        wr_data_next = wr_data_next ^ acc[k] ^ (final_bytes[k] ? bytes[k] : 512'd0);
        wr_addr_next = wr_addr_next | job_pair[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= form_any;
  end

  always_ff @(posedge clk) begin
    if (form_any) begin
      wr_data <= wr_data_next;
      wr_addr <= wr_addr_next;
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
  // The entries stay until both trailer pairs are formed. Entries of the next page that arrive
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
  assign idle = ~|busy & ~trailer_armed & ~read_pins & ~parity_back & ~slot_req & ~slot_back & ~cap_valid & ~wr_valid;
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
      slots_read <= slot_grant & (slot_addr == TRAILER_PAIR) & (slot_tag == TAG_TRAILER || slot_tag == TAG_PASS);
    end
  end

  // Raise hold for unread pairs
  // Four beats are already under way when hold rises, the one in the input stage and three
  // behind it. So hold rises while a pair that is complete, or completes with the beat at
  // stage A, has no read under way, or while an open pair near the page end has none.
  always_comb begin
    hold_next = pass_active | side_entry_valid | in_close_short
              | (fbA_valid & fbA_close & (fbA_pages < 4'd3));
    for (int k = 0; k < ACCS; k++) begin
      if (busy_next[k] && !sched_next[k]
          && (complete_next[k] || pair_end[k] || (started_next[k] && job_pair_next[k] >= HOLD_PAIR)))
        hold_next = 1'b1;
    end
  end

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
      assert ($onehot0({form, form_trailer, form_pass}));
      assert (form == form_check);
      assert (!(parity_back && slot_back));
      assert (!(issue_slot && pass_issue));
      assert (!(in_trailer_arm && trailer_armed && !form_trailer));
      assert (!(in_end_done && frozen && !release_trailer));
      assert (!(side_entry_valid && next_entry));
      assert (!((|fresh_bytes) && !(|(fresh & fresh_bytes))));
      assert (!((|fresh_bytes) && (next_page != new_page || next_pair != new_pair)));
      assert (!(pass_active && (|busy)));
      assert (!(pass_active && issue_slot));
      assert (read_index == pair_slot(read_pair) || read_trailer);
      for (int k = 0; k < ACCS; k++) begin
        assert (busy[k] || acc[k] == 512'd0);
        assert (!(final_bytes[k] && fresh_bytes[k]));
        assert (!(form[k] && complete[k] && own[k]));
      end
    end
  end

endmodule
