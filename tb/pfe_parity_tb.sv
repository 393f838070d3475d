// Parity unit testbench
`timescale 1ns / 1ps

module pfe_parity_tb;

  localparam int SLOTS = 6;
  localparam int HALF_PS = 357;
  localparam int LAST_ROW = 508;
  localparam int DATA_BYTES = 16288;
  localparam int CHUNK_MIN = 512;
  localparam int CHUNK_MAX = 4096;
  localparam int STALL_LIMIT = 5000;
  localparam int STRIPE_BYTES = SLOTS * DATA_BYTES;

  // Egress pattern of a slot page, and the longest burst that the egress
  // FIFO takes after a stall
  localparam int EGRESS_CYCLE = 7;
  localparam int EGRESS_READS = 4;
  localparam int BURST_LENGTH = 8;

  // Case side_entry: chunk start offset in page 3, and the delay and length
  // of the egress burst after row 508 of page 2, by stripe
  localparam int SIDE_OFFSETS [8] = '{0, 5, 31, 32, 58, 64, 100, 127};
  localparam int SIDE_DELAYS [8] = '{1, 2, 3, 1, 2, 3, 2, 1};
  localparam int SIDE_BURSTS [8] = '{8, 12, 20, 32, 48, 10, 16, 60};

  // Case short_stripes: pages of each stripe, and the row of its last page
  // from which the stream is padded (-1 ends it on the page boundary)
  localparam int SHORT_PAGES [10] = '{1, 2, 6, 2, 1, 1, 2, 6, 1, 2};
  localparam int SHORT_PAD_ROWS [10] = '{-1, -1, -1, 300, 100, -1, -1, -1, 17, 508};

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(HALF_PS * 1ps) clk = ~clk;

  // Stage A bus
  logic         fbA_valid;
  logic [255:0] fbA_data;
  logic [31:0]  fbA_mask;
  logic [4:0]   fbA_split;
  logic [8:0]   fbA_row;
  logic [2:0]   fbA_page;
  logic         fbA_wrap;
  logic         fbA_cstart;
  logic         fbA_pad;
  logic         fbA_close;
  logic [3:0]   fbA_pages;

  // Parity unit ports
  logic         parity_free;
  logic         hold;
  logic         pr_req0;
  logic         pr_req1;
  logic [7:0]   pr_addr;
  logic         pr_gnt0;
  logic         pr_gnt1;
  logic [511:0] slot0_data;
  logic [511:0] slot1_data;
  logic         er_valid;
  logic [7:0]   er_addr;
  logic [511:0] rd_data;
  logic         parity_done;
  logic         slots_read;

  // Slot ports
  logic [1:0]   slot_page_done;
  logic [1:0]   slot_er_valid;
  logic [7:0]   slot_er_addr [2];

  pfe_parity #(
    .SLOTS (SLOTS)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .test_hold   (1'b0),
    .fbA_valid   (fbA_valid),
    .fbA_data    (fbA_data),
    .fbA_mask    (fbA_mask),
    .fbA_split   (fbA_split),
    .fbA_row     (fbA_row),
    .fbA_page    (fbA_page),
    .fbA_wrap    (fbA_wrap),
    .fbA_cstart  (fbA_cstart),
    .fbA_pad     (fbA_pad),
    .fbA_close   (fbA_close),
    .fbA_pages   (fbA_pages),
    .parity_free (parity_free),
    .hold        (hold),
    .pr_req0     (pr_req0),
    .pr_req1     (pr_req1),
    .pr_addr     (pr_addr),
    .pr_gnt0     (pr_gnt0),
    .pr_gnt1     (pr_gnt1),
    .slot0_data  (slot0_data),
    .slot1_data  (slot1_data),
    .er_valid    (er_valid),
    .er_addr     (er_addr),
    .rd_data     (rd_data),
    .parity_done (parity_done),
    .slots_read  (slots_read)
  );

  // Slots 0 and 1, which page 2 reads back
  pfe_slot #(
    .INDEX (0),
    .SLOTS (SLOTS)
  ) u_slot0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .test_hold (1'b0),
    .fb_valid  (fbA_valid),
    .fb_data   (fbA_data),
    .fb_mask   (fbA_mask),
    .fb_split  (fbA_split),
    .fb_row    (fbA_row),
    .fb_page   (fbA_page),
    .fb_wrap   (fbA_wrap),
    .fb_cstart (fbA_cstart),
    .fb_pad    (fbA_pad),
    .page_done (slot_page_done[0]),
    .er_valid  (slot_er_valid[0]),
    .er_addr   (slot_er_addr[0]),
    .pr_req    (pr_req0),
    .pr_addr   (pr_addr),
    .pr_gnt    (pr_gnt0),
    .rd_data   (slot0_data)
  );

  pfe_slot #(
    .INDEX (1),
    .SLOTS (SLOTS)
  ) u_slot1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .test_hold (1'b0),
    .fb_valid  (fbA_valid),
    .fb_data   (fbA_data),
    .fb_mask   (fbA_mask),
    .fb_split  (fbA_split),
    .fb_row    (fbA_row),
    .fb_page   (fbA_page),
    .fb_wrap   (fbA_wrap),
    .fb_cstart (fbA_cstart),
    .fb_pad    (fbA_pad),
    .page_done (slot_page_done[1]),
    .er_valid  (slot_er_valid[1]),
    .er_addr   (slot_er_addr[1]),
    .pr_req    (pr_req1),
    .pr_addr   (pr_addr),
    .pr_gnt    (pr_gnt1),
    .rd_data   (slot1_data)
  );

  // Test settings
  string test = "full_rate";
  int    stripes = 2;
  bit    aligned = 1'b1;
  int    seed = 1;
  bit    headers = 1'b0;
  int    chunk_bytes = 0;
  int    failures = 0;
  longint cycle = 0;

  // Expected parity pages, one per stripe in flight
  logic [255:0] expect_rows [2][512];
  int           entry_count [2][SLOTS];
  logic [15:0]  entries [2][SLOTS][33];
  int           data_end [2][SLOTS];

  // Fill pointer, as in the top
  int          lane = 0;
  int          row = 0;
  int          page = 0;
  bit          open_page = 1'b0;
  bit          last_row = 1'b0;
  int          stripe = 0;
  bit          close_pending = 1'b0;
  int          close_pages = SLOTS;
  bit          running = 1'b0;
  bit          padding = 1'b0;
  bit          flush_ending = 1'b0;
  int          short_closed [2] = '{0, 0};
  int          chunk_left = 0;
  bit          chunk_first = 1'b0;
  bit          gap_next = 1'b0;
  int          pairs_done = 0;
  int          stripes_issued = 0;
  int          stripes_checked = 0;

  // Intake output, with a header cycle ahead of each chunk
  bit          ib_valid = 1'b0;
  int          intake_left = 0;
  int          chunk_lengths [$];
  longint      drawn_bytes = 0;

  // Command stage and funnel stage 0
  logic         fc_valid = 1'b0;
  logic [255:0] fc_data = '0;
  logic [5:0]   fc_bytes = '0;
  logic [4:0]   fc_split = '0;
  logic [8:0]   fc_row = '0;
  logic [2:0]   fc_page = '0;
  logic         fc_wrap = 1'b0;
  logic         fc_cstart = 1'b0;
  logic         fc_pad = 1'b0;
  logic         fc_close = 1'b0;
  logic [3:0]   fc_pages = '0;

  logic         s0_valid = 1'b0;
  logic [255:0] s0_data = '0;
  logic [31:0]  s0_mask = '0;
  logic [4:0]   s0_split = '0;
  logic [8:0]   s0_row = '0;
  logic [2:0]   s0_page = '0;
  logic         s0_wrap = 1'b0;
  logic         s0_cstart = 1'b0;
  logic         s0_pad = 1'b0;
  logic         s0_close = 1'b0;
  logic [3:0]   s0_pages = '0;

  // Slot egress and the withheld grants of case queue_full
  bit          egress_waiting [2];
  bit          egress_busy [2];
  int          egress_next [2];
  int          egress_phase = 0;
  logic [1:0]  egress_done = 2'b11;
  bit          read_back [2] = '{1'b1, 1'b1};
  int          late_row = -1;
  bit          late_seen = 1'b0;
  bit          bursts = 1'b0;
  int          burst_first = 0;
  int          burst_rows = 1;
  int          burst_left = 0;
  int          stripe_at_a = 0;

  // Egress of slot 1 held until row 508 of the anchor page is at stage A
  int          anchor_page = -1;
  int          burst_offset = 9;
  int          burst_reads = 10;
  longint      now = 0;
  longint      anchor_cycle = -1;
  int          anchor_stripe = 0;
  int          anchors = 0;
  longint      slot1_done_cycle = -1;
  int          refused = 0;
  int          queue_peak = 0;
  longint      queue_peak_cycle = -1;
  longint      hold_rise_cycle = -1;
  bit          hold_seen = 1'b0;

  // Chunk starts that wait in the side registers
  int          side_entries = 0;
  int          side_hold_cycles = 0;
  bit          side_valid_seen = 1'b0;
  bit          side_pending = 1'b0;
  bit          side_withheld = 1'b0;
  longint      side_cycle = -1;
  int          side_row = 0;
  int          side_lane = 0;

  // Parity page read-back
  bit          reading_back = 1'b0;
  int          back_addr = 0;
  int          back_stripe = 0;
  logic        back_valid = 1'b0;
  logic [7:0]  back_pair = '0;
  int          stall = 0;

  // Decide whether the test gaps the intake after this beat
  // Case idle_pairs leaves one idle cycle between rows 2a and 2a + 1 on pages 3
  // onwards: every pair in the first of each three pages, every second pair in
  // the next, every third pair in the last.
  function automatic bit gap_after(int beat_page, int finished_row);
    int every;
    if (test != "idle_pairs" || beat_page < 3 || finished_row % 2 != 0)
      return 1'b0;
    every = (beat_page - 3) % 3 + 1;
    return (finished_row / 2) % every == 0;
  endfunction

  // Find the next chunk start that case side_entry places in page 3
  function automatic longint side_target(longint position);
    longint target;
    for (longint s = position / STRIPE_BYTES; s <= position / STRIPE_BYTES + 1; s++) begin
      target = s * STRIPE_BYTES + 3 * DATA_BYTES + SIDE_OFFSETS[s % 8];
      if (target > position)
        return target;
    end
    return -1;
  endfunction

  // Pages of a stripe, and the row from which its last page is padded
  function automatic int stripe_pages(int at_stripe);
    return (test == "short_stripes") ? SHORT_PAGES[at_stripe % 10] : SLOTS;
  endfunction

  function automatic int pad_row(int at_stripe);
    return (test == "short_stripes") ? SHORT_PAD_ROWS[at_stripe % 10] : -1;
  endfunction

  // Draw the next chunk length
  // Case side_entry shortens a chunk so that the next one starts on the target,
  // or leaves at least a shortest chunk before it.
  function automatic int chunk_length();
    int length;
    longint distance;
    if (chunk_bytes > 0) begin
      length = chunk_bytes;
    end else begin
      length = CHUNK_MIN + $urandom_range(CHUNK_MAX - CHUNK_MIN);
      if (aligned)
        length = length / 32 * 32;
    end
    if (test == "side_entry") begin
      distance = side_target(drawn_bytes) - drawn_bytes;
      if (distance <= CHUNK_MAX)
        length = int'(distance);
      else if (length > distance - CHUNK_MIN)
        length = int'(distance - CHUNK_MIN);
    end
    drawn_bytes += length;
    return length;
  endfunction

  // Add a byte to the expected parity page
  task automatic add_byte(int at_stripe, int at_page, int at_row, int at_lane, logic [7:0] value, bit first);
    int bank;
    bank = at_stripe % 2;
    expect_rows[bank][at_row][8*at_lane +: 8] ^= value;
    if (at_row == 0 && at_lane == 0 && !first) begin
      entries[bank][at_page][0] = 16'h8000;
      entry_count[bank][at_page] = 1;
    end
  endtask

  // Form the trailer rows of a page and add them to the expected page
  task automatic add_trailer(int at_stripe, int at_page);
    logic [767:0] rows;
    int bank;
    bank = at_stripe % 2;
    rows = '0;
    for (int w = 0; w < 33; w++)
      rows[16*w +: 16] = (w < entry_count[bank][at_page]) ? entries[bank][at_page][w] : 16'hFFFF;
    rows[16*33 +: 16] = 16'(entry_count[bank][at_page]);
    rows[16*34 +: 16] = 16'((data_end[bank][at_page] >= 0) ? data_end[bank][at_page] : DATA_BYTES);
    rows[16*35 +: 16] = 16'(at_page);
    expect_rows[bank][509] ^= rows[255:0];
    expect_rows[bank][510] ^= rows[511:256];
    expect_rows[bank][511] ^= rows[767:512];
  endtask

  task automatic clear_stripe(int at_stripe);
    int bank;
    bank = at_stripe % 2;
    for (int r = 0; r < 512; r++)
      expect_rows[bank][r] = '0;
    for (int p = 0; p < SLOTS; p++) begin
      entry_count[bank][p] = 0;
      data_end[bank][p] = -1;
    end
  endtask

  // Issue beats as the fill pointer does
  // A beat issued in cycle t is at stage A in cycle t + 3, and the issue in
  // cycle t follows the hold computed in cycle t - 1, so besides the beat at
  // stage A four more arrive after hold is computed. A stripe of one or two
  // pages ends its flush, and the next flush starts only once all its pages
  // have left. That start frees slots 0 and 1 whether or not slots_read has
  // pulsed, as in the top.
  always @(posedge clk) begin
    bit         want;
    bit         free_current;
    bit         free_next;
    bit         take;
    bit         issue_close;
    int         next_page;
    int         bytes;
    int         length;
    int         sum;
    bit         row_end;
    bit         page_end;
    bit         wrap;
    logic [255:0] beat_data;

    if (rst) begin
      fc_valid <= 1'b0;
    end else begin
      next_page = (page == SLOTS - 1) ? 0 : page + 1;

      // Start the next flush after a short stripe
      if (flush_ending && stripes_checked == stripes_issued && egress_done == 2'b11 && !egress_waiting[0]
          && !egress_waiting[1]) begin
        flush_ending = 1'b0;
        read_back = '{1'b1, 1'b1};
      end

      // End the stream of a short stripe at its pad row
      if (running && !padding && open_page && lane == 0 && page == stripe_pages(stripe) - 1
          && row == pad_row(stripe)) begin
        padding = 1'b1;
        data_end[stripe % 2][page] = row * 32;
        chunk_left = 0;
      end

      // A slot of page 0 or 1 is free once its page has left and the
      // stripe has read it back
      if (slots_read)
        read_back = '{1'b1, 1'b1};
      free_current = (page > 1 || (egress_done[page] && read_back[page])) && (page != 2 || parity_free);
      free_next = (next_page > 1 || (egress_done[next_page] && read_back[next_page]))
                  && (next_page != 2 || parity_free);
      want = running && !close_pending && !flush_ending && !gap_next && (padding || !headers || ib_valid);
      gap_next = 1'b0;
      take = want && !hold && (padding || ((open_page || free_current) && (!last_row || free_next)));
      issue_close = close_pending && !hold;

      // Draw the beat
      if (padding) begin
        chunk_first = 1'b0;
      end else if (chunk_left == 0 && !headers) begin
        chunk_left = chunk_length();
        chunk_first = 1'b1;
      end else if (chunk_left == 0 && chunk_lengths.size() > 0) begin
        chunk_left = chunk_lengths.pop_front();
        chunk_first = 1'b1;
      end
      if (take && !padding && chunk_left == 0) begin
        failures++;
        $error("parity-tb: a beat is taken at cycle %0d with no chunk from the intake", now);
      end
      if (padding)
        bytes = 32 - lane;
      else
        bytes = (chunk_left < 32) ? chunk_left : 32;
      for (int b = 0; b < 32; b++)
        beat_data[8*b +: 8] = (b < bytes && !padding) ? 8'($urandom) : 8'h00;
      sum = lane + bytes;
      row_end = sum >= 32;
      page_end = last_row && row_end;
      wrap = page_end && (sum % 32 != 0);

      fc_valid <= take || issue_close;
      fc_data <= beat_data;
      fc_bytes <= close_pending ? 6'd0 : 6'(bytes);
      fc_split <= 5'(lane);
      fc_row <= 9'(row);
      fc_page <= 3'(page);
      fc_wrap <= wrap && !close_pending;
      fc_cstart <= running && chunk_first && !close_pending;
      fc_pad <= padding && !close_pending;
      fc_close <= close_pending;
      fc_pages <= 4'(close_pages);

      if (take && !padding) begin
        // Add its bytes to the expected page
        if (chunk_first && entry_count[stripe % 2][page] < 33) begin
          entries[stripe % 2][page][entry_count[stripe % 2][page]] = 16'(row * 32 + lane);
          entry_count[stripe % 2][page]++;
        end
        for (int b = 0; b < bytes; b++) begin
          int position;
          position = lane + b;
          if (position < 32 || !last_row)
            add_byte(stripe, page, row + position / 32, position % 32, beat_data[8*b +: 8], chunk_first && b == 0);
          else if (next_page != 0)
            add_byte(stripe, next_page, 0, position % 32, beat_data[8*b +: 8], 1'b0);
          else
            add_byte(stripe + 1, 0, 0, position % 32, beat_data[8*b +: 8], 1'b0);
        end
        if (row_end && gap_after(page, row))
          gap_next = 1'b1;
        chunk_left -= bytes;
        chunk_first = 1'b0;
      end

      if (take) begin
        // Step the pointer
        if (!open_page && page <= 1)
          read_back[page] = 1'b0;
        lane = sum % 32;
        open_page = 1'b1;
        if (page_end) begin
          add_trailer(stripe, page);
          row = 0;
          last_row = 1'b0;
          open_page = wrap;
          if (page == stripe_pages(stripe) - 1) begin
            close_pending = 1'b1;
            close_pages = stripe_pages(stripe);
            if (close_pages < SLOTS) begin
              $display("parity-tb: stripe %0d closes after %0d page%s, %s", stripe, close_pages,
                       close_pages == 1 ? "" : "s", padding ? $sformatf("padded from row %0d", pad_row(stripe))
                       : "on the page boundary");
              short_closed[close_pages - 1]++;
              next_page = 0;
              padding = 1'b0;
              chunk_left = 0;
            end
            stripe++;
            stripes_issued++;
          end
          page = next_page;
        end else if (row_end) begin
          row++;
          last_row = (row == LAST_ROW);
        end
      end

      // Send the close marker, then stop after the last stripe
      if (issue_close) begin
        close_pending = 1'b0;
        if (close_pages < SLOTS)
          flush_ending = 1'b1;
        if (stripes_issued == stripes)
          running = 1'b0;
      end

      // Step the intake
      // A chunk header takes the intake a cycle in which no beat is loaded,
      // so a beat stream at full rate has a gap ahead of each chunk, unless
      // the fill pointer holds the previous beat meanwhile.
      if (headers && running) begin
        if (intake_left == 0) begin
          length = chunk_length();
          chunk_lengths.push_back(length);
          intake_left = (length + 31) / 32;
          if (take)
            ib_valid = 1'b0;
        end else if (!ib_valid || take) begin
          ib_valid = 1'b1;
          intake_left--;
        end
      end
    end
  end

  // Rotate and mask as the funnel does
  always_ff @(posedge clk) begin
    logic [31:0] mask;
    logic [255:0] data;
    for (int l = 0; l < 32; l++) begin
      int source;
      source = (l - int'(fc_split) + 32) % 32;
      mask[l] = fc_valid && source < int'(fc_bytes);
      data[8*l +: 8] = fc_data[8*source +: 8];
    end
    s0_valid <= !rst && fc_valid;
    s0_data <= data;
    s0_mask <= mask;
    s0_split <= fc_split;
    s0_row <= fc_row;
    s0_page <= fc_page;
    s0_wrap <= fc_valid && fc_wrap;
    s0_cstart <= fc_valid && fc_cstart;
    s0_pad <= fc_valid && fc_pad;
    s0_close <= fc_valid && fc_close;
    s0_pages <= fc_pages;

    fbA_valid <= !rst && s0_valid;
    fbA_data <= s0_data;
    fbA_mask <= s0_mask;
    fbA_split <= s0_split;
    fbA_row <= s0_row;
    fbA_page <= s0_page;
    fbA_wrap <= s0_wrap;
    fbA_cstart <= s0_cstart;
    fbA_pad <= s0_pad;
    fbA_close <= s0_close;
    fbA_pages <= s0_pages;
  end

  // Read slot pages out to the egress
  // A finished slot page is read at four entries in seven cycles, slot 0 first.
  // In case queue_full, pages ahead in the egress delay slot 1 until page 2
  // reaches late_row, so that its reads withhold the grants up to the end of
  // page 2, and a burst of reads in every cycle, as after an egress stall,
  // starts a row later from stripe to stripe. Cases first_burst and side_entry
  // hold slot 1 until burst_offset cycles after row 508 of the anchor page is
  // at stage A, and then read it in burst_reads cycles in a row, as from an
  // empty egress FIFO. The block sees the values of cycle now - 1.
  always @(posedge clk) begin
    int reader;
    now++;
    if (rst) begin
      for (int k = 0; k < 2; k++) begin
        egress_waiting[k] = 1'b0;
        egress_busy[k] = 1'b0;
      end
      slot_er_valid <= 2'b00;
    end else begin
      if (fbA_valid && fbA_close)
        stripe_at_a++;
      if (fbA_valid && !fbA_close && fbA_page == 3'd2 && fbA_mask[31]) begin
        if (int'(fbA_row) == late_row)
          late_seen = 1'b1;
        if (bursts && int'(fbA_row) == burst_first + stripe_at_a % burst_rows)
          burst_left = BURST_LENGTH;
      end

      // Note row 508 of the anchor page at stage A
      if (anchor_page >= 0 && fbA_valid && !fbA_close && int'(fbA_page) == anchor_page && fbA_row == 9'(LAST_ROW)
          && fbA_mask[31]) begin
        anchor_cycle = now - 1;
        anchor_stripe = stripe_at_a;
        if (test == "side_entry") begin
          burst_offset = SIDE_DELAYS[anchor_stripe % 8];
          burst_reads = SIDE_BURSTS[anchor_stripe % 8];
        end
      end

      for (int k = 0; k < 2; k++) begin
        if (slot_page_done[k]) begin
          egress_waiting[k] = 1'b1;
          egress_done[k] <= 1'b0;
          if (k == 1) begin
            late_seen = 1'b0;
            slot1_done_cycle = now - 1;
          end
        end
      end
      if (egress_waiting[0] && !egress_busy[1]) begin
        egress_waiting[0] = 1'b0;
        egress_busy[0] = 1'b1;
        egress_next[0] = 0;
      end
      if (egress_waiting[1] && !egress_busy[0] && !egress_waiting[0] && (late_row < 0 || late_seen) && anchor_page < 0) begin
        egress_waiting[1] = 1'b0;
        egress_busy[1] = 1'b1;
        egress_next[1] = 0;
      end

      // Start the burst on slot 1, which must be done with slot 0 read out
      if (anchor_cycle >= 0 && now == anchor_cycle + burst_offset) begin
        anchors++;
        if (!egress_waiting[1] || egress_busy[0] || egress_waiting[0] || egress_busy[1]) begin
          failures++;
          $error("parity-tb: slot 1 cannot start its burst at cycle %0d (slot 1 page done %0b, slot 0 reading %0b)",
                 now, egress_waiting[1], egress_busy[0] || egress_waiting[0]);
        end else begin
          egress_waiting[1] = 1'b0;
          egress_busy[1] = 1'b1;
          egress_next[1] = 0;
          burst_left = burst_reads;
          $display("parity-tb: stripe %0d: row 508 of page %0d at stage A in cycle t = %0d, slot 1 page done at t%s%0d, slot 1 read in cycles t+%0d to t+%0d",
                   anchor_stripe, anchor_page, anchor_cycle, slot1_done_cycle >= anchor_cycle ? "+" : "-",
                   slot1_done_cycle >= anchor_cycle ? slot1_done_cycle - anchor_cycle : anchor_cycle - slot1_done_cycle,
                   burst_offset, burst_offset + burst_reads - 1);
        end
      end

      // Watch the first anchored stripe: refused slot requests, hold and queue
      if (anchor_cycle >= 0 && anchors <= 1 && anchor_stripe == 0) begin
        if (slot_er_valid[1] && pr_req0 && now - 1 >= anchor_cycle + burst_offset
            && now - 1 < anchor_cycle + burst_offset + burst_reads)
          refused++;
        if (dut.hold && !hold_seen && hold_rise_cycle < 0)
          hold_rise_cycle = now - 1;
        if (int'(dut.q_held) > queue_peak) begin
          queue_peak = int'(dut.q_held);
          queue_peak_cycle = now - 1;
        end
      end
      hold_seen = dut.hold;

      // Follow chunk starts into the side registers and check the hold they raise
      // A start counts for case side_entry when it lies in rows 0 to 3 of page 3
      // and a slot read of page 2 (pair 254 or the trailer pair) is refused while
      // it waits.
      if (dut.next_entry) begin
        side_cycle = now - 1;
        side_row = int'(dut.in_offset[13:5]);
        side_lane = int'(dut.in_offset[4:0]);
        side_pending = dut.in_page == 3'd3 && side_row <= 3 && dut.trailer_armed;
        side_withheld = 1'b0;
        $display("parity-tb: chunk start at page %0d row %0d lane %0d goes to the side registers at cycle %0d",
                 dut.in_page, side_row, side_lane, side_cycle);
      end
      if (dut.side_entry_valid && dut.trailer_armed && dut.slot_req && !dut.slot_grant)
        side_withheld = 1'b1;
      if (dut.form_trailer && side_pending) begin
        side_pending = 1'b0;
        if (side_withheld && anchor_page == 2) begin
          side_entries++;
          $display("parity-tb: stripe %0d: chunk start at page 3 row %0d lane %0d waited in the side registers from t+%0d, trailer pair formed at t+%0d (t: row 508 of page 2 at stage A)",
                   anchor_stripe, side_row, side_lane, side_cycle - anchor_cycle, now - 1 - anchor_cycle);
        end
      end
      if (side_valid_seen) begin
        side_hold_cycles++;
        if (!dut.hold) begin
          failures++;
          $error("parity-tb: hold is low at cycle %0d after side_entry_valid", now - 1);
        end
      end
      side_valid_seen = dut.side_entry_valid;

      egress_phase = (egress_phase + 1) % EGRESS_CYCLE;
      reader = egress_busy[0] ? 0 : (egress_busy[1] ? 1 : -1);
      slot_er_valid <= 2'b00;
      if (reader >= 0 && (burst_left > 0 || egress_phase < EGRESS_READS)) begin
        slot_er_valid[reader] <= 1'b1;
        slot_er_addr[reader] <= 8'(egress_next[reader]);
        egress_next[reader]++;
        if (egress_next[reader] == 256) begin
          egress_busy[reader] = 1'b0;
          egress_done[reader] <= 1'b1;
        end
      end
      if (burst_left > 0)
        burst_left--;
    end
  end

  // Read back and check each parity page
  always @(posedge clk) begin
    if (rst) begin
      parity_free <= 1'b1;
      er_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      if (back_valid) begin
        logic [511:0] expected;
        expected = {expect_rows[back_stripe % 2][2*back_pair + 1], expect_rows[back_stripe % 2][2*back_pair]};
        if (rd_data !== expected) begin
          failures++;
          if (failures <= 10)
            $error("parity-tb: stripe %0d pair %0d (rows %0d, %0d) reads %h, expected %h", back_stripe, back_pair,
                   2*back_pair, 2*back_pair + 1, rd_data, expected);
        end
        pairs_done++;
        if (back_pair == 8'd255) begin
          $display("parity-tb: stripe %0d parity page read back at cycle %0d", back_stripe, cycle);
          stripes_checked++;
          clear_stripe(back_stripe);
          back_stripe++;
          parity_free <= 1'b1;
        end
      end

      er_valid <= reading_back;
      er_addr <= 8'(back_addr);
      back_valid <= er_valid;
      back_pair <= er_addr;
      if (reading_back) begin
        back_addr++;
        if (back_addr == 256)
          reading_back = 1'b0;
      end

      if (parity_done) begin
        if (reading_back || !parity_free) begin
          failures++;
          $error("parity-tb: parity_done at cycle %0d before the last page was read back", cycle);
        end
        parity_free <= 1'b0;
        reading_back = 1'b1;
        back_addr = 0;
      end
    end
  end

  // Stop a run that makes no progress
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (fbA_valid || er_valid)
        stall = 0;
      else
        stall++;
      if (stall > STALL_LIMIT) begin
        failures++;
        $error("parity-tb: no progress for %0d cycles at cycle %0d (page %0d row %0d, hold %0b)", STALL_LIMIT,
               cycle, page, row, hold);
        $finish;
      end
    end
  end

  // Check the slot read-back pulse
  // The last read of slots 0 and 1 for a stripe is the grant of address 255,
  // for page 2's trailer pair or for the pass, after 256 slot reads. slots_read
  // must pulse in the cycle after that grant and at no other time, once for
  // each stripe.
  int slots_read_count = 0;
  int slots_read_faults = 0;
  int stripe_pulses = 0;
  int stripe_grants = 0;
  int single_grants = 0;
  bit pulse_due = 1'b0;
  longint last_grant_cycle = -1;
  int parity_done_count = 0;
  int hold_cycles = 0;
  int grant_waits = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (hold)
        hold_cycles++;
      if (pr_req0 && !(pr_gnt0 && (pr_gnt1 || !pr_req1)))
        grant_waits++;

      // Match the pulse to the last slot read
      if (slots_read) begin
        slots_read_count++;
        stripe_pulses++;
        if (!pulse_due) begin
          slots_read_faults++;
          failures++;
          $error("parity-tb: slots_read at cycle %0d without a grant of address 255 in the cycle before, %0d slot reads of stripe %0d done",
                 cycle, stripe_grants, parity_done_count);
        end
      end else if (pulse_due) begin
        slots_read_faults++;
        failures++;
        $error("parity-tb: no slots_read at cycle %0d after the last slot read of stripe %0d (address 255) at cycle %0d",
               cycle, parity_done_count, last_grant_cycle);
      end
      pulse_due = 1'b0;

      // Count the slot reads of the stripe
      if (pr_req0 && pr_gnt0 && (pr_gnt1 || !pr_req1)) begin
        stripe_grants++;
        if (!pr_req1)
          single_grants++;
        if (pr_addr == 8'd255) begin
          if (stripe_grants != 256) begin
            slots_read_faults++;
            failures++;
            $error("parity-tb: slot read of address 255 at cycle %0d is read %0d of stripe %0d, expected 256",
                   cycle, stripe_grants, parity_done_count);
          end
          pulse_due = 1'b1;
          last_grant_cycle = cycle;
          stripe_grants = 0;
        end
      end

      // Expect one pulse in each stripe
      if (parity_done) begin
        if (stripe_pulses != 1) begin
          slots_read_faults++;
          failures++;
          $error("parity-tb: parity_done of stripe %0d at cycle %0d after %0d slots_read pulses in the stripe, expected 1",
                 parity_done_count, cycle, stripe_pulses);
        end
        parity_done_count++;
        stripe_pulses = 0;
      end
    end
  end

  // Run the test
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test)
      "full_rate": begin
        stripes = 2;
        aligned = 1'b1;
      end
      "idle_pairs": begin
        stripes = 2;
        aligned = 1'b1;
      end
      "queue_full": begin
        stripes = 12;
        aligned = 1'b0;
        late_row = 200;
        bursts = 1'b1;
        burst_first = LAST_ROW - 11;
        burst_rows = 12;
      end
      "first_burst": begin
        stripes = 1;
        aligned = 1'b1;
        headers = 1'b1;
        chunk_bytes = CHUNK_MAX;
        anchor_page = 1;
        burst_offset = 9;
        void'($value$plusargs("burst=%d", burst_reads));
      end
      "side_entry": begin
        stripes = 8;
        aligned = 1'b0;
        headers = 1'b1;
        anchor_page = 2;
      end
      "short_stripes": begin
        stripes = 10;
        aligned = 1'b1;
      end
      default: begin
        $error("parity-tb: unknown test %s", test);
        $finish;
      end
    endcase
    $display("parity-tb: test %s, %0d stripes, %s chunks", test, stripes, aligned ? "row-aligned" : "unaligned");
    if (headers)
      $display("parity-tb: a header cycle ahead of each chunk%s", chunk_bytes > 0 ? $sformatf(", chunks of %0d bytes", chunk_bytes) : "");
    if (test == "first_burst")
      $display("parity-tb: egress burst of %0d reads on slot 1 from t+%0d, t the cycle of row 508 of page 1 at stage A",
               burst_reads, burst_offset);

    clear_stripe(0);
    clear_stripe(1);
    repeat (8) @(posedge clk);
    #(100ps) rst = 1'b0;
    running = 1'b1;

    while (stripes_checked < stripes)
      @(posedge clk);
    repeat (8) @(posedge clk);

    $display("parity-tb: hold high in %0d cycles, slot requests waited %0d cycles", hold_cycles, grant_waits);
    $display("parity-tb: slots_read pulsed %0d times in %0d stripes, %0d faults", slots_read_count, parity_done_count,
             slots_read_faults);
    if (slots_read_count != stripes || parity_done_count != stripes) begin
      failures++;
      $error("parity-tb: %0d slots_read pulses and %0d parity_done pulses in %0d stripes", slots_read_count,
             parity_done_count, stripes);
    end

    // Check that the case reached its situation
    if (test == "first_burst") begin
      $display("parity-tb: %0d page 2 slot requests refused in the burst, hold rose at t+%0d, queue held at most %0d at t+%0d",
               refused, hold_rise_cycle - anchor_cycle, queue_peak, queue_peak_cycle - anchor_cycle);
      if (anchors != 1 || refused == 0) begin
        failures++;
        $error("parity-tb: first_burst did not reach its burst (%0d bursts, %0d refused requests)", anchors, refused);
      end
    end
    if (test == "side_entry") begin
      $display("parity-tb: %0d chunk starts of page 3 rows 0 to 3 in the side registers while the trailer pair waited behind refused slot reads, hold high in all %0d cycles after side_entry_valid",
               side_entries, side_hold_cycles);
      if (side_entries != stripes) begin
        failures++;
        $error("parity-tb: side_entry reached the side registers in %0d of %0d stripes", side_entries, stripes);
      end
    end
    if (test == "short_stripes") begin
      int expect_single;
      int expect_double;
      expect_single = 0;
      expect_double = 0;
      for (int s = 0; s < stripes; s++) begin
        expect_single += int'(stripe_pages(s) == 1);
        expect_double += int'(stripe_pages(s) == 2);
      end
      $display("parity-tb: %0d stripes of one page and %0d of two pages closed and read back, %0d slot reads without slot 1",
               short_closed[0], short_closed[1], single_grants);
      if (short_closed[0] != expect_single || short_closed[1] != expect_double || single_grants != 256 * expect_single) begin
        failures++;
        $error("parity-tb: short_stripes expected %0d one-page and %0d two-page stripes and %0d slot reads without slot 1",
               expect_single, expect_double, 256 * expect_single);
      end
    end
    if (failures == 0)
      $display("parity-tb: %s PASS, %0d stripes, %0d pairs checked", test, stripes, pairs_done);
    else
      $error("parity-tb: %s FAIL, %0d mismatches or faults", test, failures);
    $finish;
  end

endmodule
