// Ecossaise-PFE testbench
`timescale 1ns / 1ps

module pfe_tb;
  import pfe_model_pkg::*;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_ORDER0 = 12'h010;
  localparam bit [11:0] ADDR_ORDER1 = 12'h014;
  localparam bit [11:0] ADDR_PAGES = 12'h020;
  localparam bit [11:0] ADDR_CHUNKS = 12'h024;
  localparam bit [11:0] ADDR_STRIPES = 12'h028;
  localparam bit [11:0] ADDR_RECORDS = 12'h02C;

  localparam bit [31:0] ORDER0_RESET = 32'h76543210;
  localparam bit [31:0] ORDER1_RESET = 32'h00000098;
  localparam bit [31:0] STATUS_BUSY = 32'h1;
  localparam bit [31:0] STATUS_DONE = 32'h2;
  localparam bit [31:0] STATUS_FRAME_ERR = 32'h4;
  localparam bit [31:0] STATUS_ORDER_ERR = 32'h8;

  localparam int RESET_PS = 24000;
  localparam int DRIVE_PS = 100;
  localparam int FAB_PHASE_PS = 211;
  localparam int FAB_HIGH_PS = 312;
  localparam int FAB_LOW_PS = 313;
  localparam int SCAN_HALF_PS = 5000;

  localparam int EG_ALWAYS = 0;
  localparam int EG_RANDOM = 1;
  localparam int EG_HOLD = 2;
  localparam int EG_PATTERN = 3;

  // ports
  logic         clk_core = 0;
  logic         clk_csr = 0;
  logic         clk_fab = 0;
  logic         scan_clk = 0;
  logic         rst_core_n = 0;
  logic         rst_csr_n = 0;
  logic         rst_fab_n = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_last = 0;
  logic [511:0] rr_in_data = '0;
  logic [31:0]  rr_in_side = '0;
  logic [511:0] rr_out_data;
  logic [31:0]  rr_out_side;
  logic         eg_valid;
  logic         eg_ready;
  logic [255:0] eg_data;
  logic [3:0]   eg_die;
  logic [1:0]   eg_kind;
  logic         eg_last;
  logic         csr_awvalid = 0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_wvalid = 0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_bvalid;
  logic         csr_bready = 1;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 0;
  logic         csr_arready;
  logic [11:0]  csr_araddr = '0;
  logic         csr_rvalid;
  logic         csr_rready = 1;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;
  logic         pfail_req = 0;

  logic         in_valid_drive = 0;
  logic         eg_ready_drive = 0;

  assign in_valid = in_valid_drive & rst_core_n;
  assign eg_ready = eg_ready_drive & rst_fab_n;

  // the clock of each domain, as the clock muxes of dut select it
  logic         core_clock;
  logic         csr_clock;
  logic         fab_clock;

  assign core_clock = test_mode ? scan_clk : clk_core;
  assign csr_clock = test_mode ? scan_clk : clk_csr;
  assign fab_clock = test_mode ? scan_clk : clk_fab;

  pfe dut (
    .clk_core    (clk_core),
    .clk_csr     (clk_csr),
    .clk_fab     (clk_fab),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .rst_csr_n   (rst_csr_n),
    .rst_fab_n   (rst_fab_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .rr_in_data  (rr_in_data),
    .rr_in_side  (rr_in_side),
    .rr_out_data (rr_out_data),
    .rr_out_side (rr_out_side),
    .eg_valid    (eg_valid),
    .eg_ready    (eg_ready),
    .eg_data     (eg_data),
    .eg_die      (eg_die),
    .eg_kind     (eg_kind),
    .eg_last     (eg_last),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_irq     (csr_irq),
    .pfail_req   (pfail_req)
  );

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.714286;
  int     core_low_ps = 357;
  int     core_high_ps = 357;
  int     slots = 6;
  int     errors = 0;
  bit     checks_on = 0;

  // scan_clk phase
  bit     functional_clocks = 1;
  bit     test_mode_request = 0;
  bit     edge_checks = 0;
  bit     edge_sampled = 0;

  // random numbers, the same in every simulator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  // intake sender

  row_t    intake_data [$];
  bit      intake_last [$];
  int      intake_taken = 0;
  bit      intake_enabled = 0;
  int      intake_gap_percent = 0;
  bit      record_times = 0;
  realtime intake_time [$];
  int      core_grace = 0;
  row_t    held_data [$];
  bit      held_last [$];

  // egress receiver

  pfe_page expected [$];
  pfe_page capture;
  pfe_page kept [$];
  bit      keep_pages = 0;
  int      received_rows = 0;
  int      pages_received = 0;
  int      flush_pages_base = 0;
  int      page_errors = 0;
  bit      core_cut = 0;
  int      cut_beats = 0;
  int      cut_allowance = 8;
  bit      abort_seen = 0;
  int      eg_mode = EG_ALWAYS;
  int      eg_percent = 60;
  bit [15:0] eg_pattern = '1;
  int      eg_pattern_length = 1;
  int      eg_pattern_step = 0;
  bit      eg_hold_last = 0;
  bit      quiet_pages = 0;
  int      idle_cycles = 0;
  pfe_page idle_page;

  bit           eg_pending = 0;
  logic [255:0] eg_pending_data;
  logic [3:0]   eg_pending_die;
  logic [1:0]   eg_pending_kind;
  logic         eg_pending_last;
  bit           fab_reset_flag = 0;
  int           fab_low_cycles = 0;

  // pass-through history

  logic [511:0] rr_data_1 = '0;
  logic [511:0] rr_data_2 = '0;
  logic [31:0]  rr_side_1 = '0;
  logic [31:0]  rr_side_2 = '0;
  int           rr_cycles = 0;
  int           fab_high_cycles = 0;
  bit           fab_reset_done = 0;
  bit           fab_reset_acted = 0;

  // control port master

  bit [31:0] csr_data;
  bit [1:0]  csr_resp;
  int        csr_low_cycles = 0;
  int        late_responses = 0;

  bit        write_pending = 0;
  bit [11:0] write_address = '0;
  bit [31:0] write_value = '0;
  bit [3:0]  write_strobe = '0;
  int        write_phase = 0;
  int        write_cycles = 0;
  int        write_accepts = 0;
  int        write_responses = 0;
  realtime   write_accept_time = 0;
  bit [1:0]  write_result = '0;
  bit        read_pending = 0;
  bit [11:0] read_address = '0;
  int        read_phase = 0;
  int        read_cycles = 0;
  int        read_accepts = 0;
  int        read_responses = 0;
  realtime   read_accept_time = 0;
  bit [31:0] read_result = '0;
  bit [1:0]  read_result_resp = '0;

  // flush state

  pfe_model  model;
  bit [31:0] order0_value = ORDER0_RESET;
  bit [31:0] order1_value = ORDER1_RESET;
  bit        irq_enable = 0;
  int        stripe_first_beat [$];
  int        flush_count = 0;

  bit [63:0] next_lba = 64'h1000;

  // The procedures live in a class because Verilator inlines every module task at each
  // call, which made the bench take many minutes to compile. Verilator can miss a change
  // that class code makes to an input with a combinational path inside dut, so the class
  // drives only the resets and pfail_req, which meet synchronizers. The always blocks below
  // drive the handshake inputs from the requests that the class leaves.
  class pfe_bench;

    // report a mismatch and keep going, up to a limit
    static function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (errors == 200) begin
        $display("too many errors, run stopped");
        $display("BENCH FAIL");
        $error("%0d mismatches", errors);
        $finish;
      end
    endfunction

    static function bit [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    static function bit chance(int percent);
      return random_word() % 100 < 32'(percent);
    endfunction

    static function row_t random_row();
      row_t value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = random_word();
      return value;
    endfunction

    static function bit [63:0] random_lba();
      return {random_word(), random_word()};
    endfunction

    static function void take_abort();
      if (!core_cut)
        fail("abort beat with no clk_core reset");
      else if (abort_seen)
        fail("second abort beat");
      else if (received_rows == 0 || expected.size() == 0)
        fail("abort beat with no page in progress");
      else begin
        if (eg_last !== 1'b1 || eg_data !== '0)
          fail($sformatf("abort beat with last %b and data %h", eg_last, eg_data));
        if (eg_die !== 4'(expected[0].die))
          fail($sformatf("abort beat die %0d, cut page %s", eg_die, expected[0].describe()));
        $display("abort beat after %0d rows of %s", received_rows, expected[0].describe());
      end
      abort_seen = 1;
      received_rows = 0;
      expected.delete();
    endfunction

    static function void take_beat();
      pfe_page page;
      if (eg_kind === 2'd3) begin
        take_abort();
        return;
      end
      if (abort_seen) begin
        fail("egress beat after the abort beat");
        return;
      end
      if (core_cut) begin
        cut_beats++;
        if (cut_beats > cut_allowance)
          fail($sformatf("egress beat %0d after the clk_core reset", cut_beats));
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected egress beat die %0d kind %0d last %b", eg_die, eg_kind, eg_last));
        return;
      end

      page = expected[0];
      if (received_rows == 0)
        capture = new(page.stripe, page.index, int'(eg_kind), int'(eg_die));
      capture.row[received_rows] = eg_data;
      if (eg_die !== 4'(page.die) || eg_kind !== 2'(page.kind) || eg_last !== (received_rows == 511)) begin
        page_errors++;
        fail($sformatf("row %0d of %s: die %0d kind %0d last %b", received_rows, page.describe(),
                       eg_die, eg_kind, eg_last));
      end else if (eg_data !== page.row[received_rows]) begin
        page_errors++;
        if (page_errors <= 12)
          for (int lane = 0; lane < 32; lane++)
            if (eg_data[8 * lane +: 8] !== page.row[received_rows][8 * lane +: 8]) begin
              fail($sformatf("row %0d of %s: byte %0d is %h, expected %h", received_rows, page.describe(),
                             lane, eg_data[8 * lane +: 8], page.row[received_rows][8 * lane +: 8]));
              break;
            end
      end

      received_rows++;
      if (received_rows == ROWS) begin
        void'(expected.pop_front());
        pages_received++;
        received_rows = 0;
        if (keep_pages)
          kept.push_back(capture);
        if (!quiet_pages)
          $display("page %0d ok die %0d kind %0d (%s) at %0.1f ns", pages_received, page.die, page.kind,
                   page.describe(), $realtime);
      end
    endfunction

    static task csr_write_accept(bit [11:0] address, bit [31:0] value, bit [3:0] strobe);
      int target = write_accepts + 1;
      write_address = address;
      write_value = value;
      write_strobe = strobe;
      write_pending = 1;
      while (write_accepts < target)
        @(posedge csr_clock);
    endtask

    static task csr_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe = 4'hF);
      int target = write_responses + 1;
      csr_write_accept(address, value, strobe);
      while (write_responses < target)
        @(posedge csr_clock);
      csr_resp = write_result;
    endtask

    static task csr_read(bit [11:0] address);
      int target = read_responses + 1;
      read_address = address;
      read_pending = 1;
      while (read_responses < target)
        @(posedge csr_clock);
      csr_data = read_result;
      csr_resp = read_result_resp;
    endtask

    static task csr_expect(bit [11:0] address, bit [31:0] value, string what);
      csr_read(address);
      if (csr_resp !== 2'd0)
        fail($sformatf("%s: read of %h gave response %0d", what, address, csr_resp));
      else if (csr_data !== value)
        fail($sformatf("%s: register %h is %h, expected %h", what, address, csr_data, value));
    endtask

    static task csr_write_ok(bit [11:0] address, bit [31:0] value, bit [3:0] strobe = 4'hF);
      csr_write(address, value, strobe);
      if (csr_resp !== 2'd0)
        fail($sformatf("write of %h to %h gave response %0d", value, address, csr_resp));
    endtask

    static function pfe_frame make_chunk(bit [63:0] lba, int length, bit [1:0] kind = FRAME_DATA);
      pfe_frame frame = new();
      frame.lba = lba;
      frame.length_field = 13'(length);
      frame.kind = kind;
      frame.noise = random_row();
      for (int b = 0; b < (length + 31) / 32; b++)
        frame.data.push_back(random_row());
      return frame;
    endfunction

    static function pfe_frame make_end();
      pfe_frame frame = new();
      frame.lba = random_lba();
      frame.length_field = 13'(random_word());
      frame.kind = FRAME_END;
      frame.noise = random_row();
      return frame;
    endfunction

    static function bit [63:0] pick_lba(int contiguous_percent);
      if (!chance(contiguous_percent))
        next_lba = random_lba();
      return next_lba++;
    endfunction

    static function int workload_length();
      int pick = random_range(0, 99);
      if (pick < 30)
        return 513;
      if (pick < 40)
        return 512;
      if (pick < 48)
        return 4096;
      return random_range(512, 4096);
    endfunction

    // add chunks of exactly this many bytes in total (at least 512)
    static function void add_bytes(ref pfe_frame frames [$], input longint total, input int contiguous = 60);
      longint remaining = total;
      while (remaining > 0) begin
        int length;
        if (remaining <= 4096)
          length = int'(remaining);
        else if (remaining < 4096 + 512)
          length = int'(remaining) - 512;
        else begin
          length = workload_length();
          if (remaining - length < 512)
            length = int'(remaining) - 512;
        end
        frames.push_back(make_chunk(pick_lba(contiguous), length));
        remaining -= length;
      end
    endfunction

    // add chunks of 512 and 513 bytes at scattered LBAs, so that each makes a record
    static function void add_scattered(ref pfe_frame frames [$], input longint total);
      longint remaining = total;
      while (remaining > 0) begin
        int length = chance(50) ? 512 : 513;
        if (remaining - length < 512)
          length = int'(remaining);
        frames.push_back(make_chunk(random_lba(), length));
        remaining -= length;
      end
    endfunction

    // build the model and queue the beats; the die order is the one that START will copy
    static task prepare_flush(pfe_frame frames [$]);
      longint bytes = 0;
      int beat = 0;
      int stripe = 0;
      model = new(slots, order0_value, order1_value);
      stripe_first_beat.delete();
      foreach (frames[f]) begin
        pfe_frame frame = frames[f];
        model.add_frame(frame);
        intake_data.push_back(frame.header());
        intake_last.push_back(frame.data.size() == 0);
        beat++;
        foreach (frame.data[b]) begin
          int count = 0;
          if (!frame.is_end() && b < frame.declared_beats())
            count = (b == frame.declared_beats() - 1) ? frame.length() - 32 * b : 32;
          if (count > 0 && bytes + count > longint'(stripe) * slots * DATA_BYTES) begin
            stripe_first_beat.push_back(beat);
            stripe++;
          end
          bytes += count;
          intake_data.push_back(frame.data[b]);
          intake_last.push_back(b == frame.data.size() - 1);
          beat++;
        end
      end
      $display("flush %0d prepared: %0d frames, %0d beats, %0d pages, %0d stripes, order error %b",
               flush_count + 1, frames.size(), beat, model.pages.size(), model.stripes, model.order_err);
    endtask

    static task arm_monitor();
      if (core_cut && !abort_seen && received_rows != 0)
        fail("a page cut by the clk_core reset did not end with an abort beat");
      expected.delete();
      foreach (model.pages[i])
        expected.push_back(model.pages[i]);
      received_rows = 0;
      core_cut = 0;
      cut_beats = 0;
      abort_seen = 0;
      flush_pages_base = pages_received;
    endtask

    static task pulse_pfail();
      #(random_range(50, 650) * 1ps);
      pfail_req = 1;
      #(4ns);
      pfail_req = 0;
    endtask

    static task start_flush(bit use_pfail = 0);
      flush_count++;
      arm_monitor();
      intake_enabled = 1;
      if (use_pfail)
        pulse_pfail();
      else
        csr_write_ok(ADDR_CTRL, {30'd0, irq_enable, 1'b1});
    endtask

    // start a flush with a power-fail request that stays high
    static task start_flush_held();
      flush_count++;
      arm_monitor();
      intake_enabled = 1;
      #(random_range(50, 650) * 1ps);
      pfail_req = 1;
    endtask

    // keep the queued beats back, so that a run can offer them in a chosen cycle
    static function void hold_beats();
      while (intake_data.size() > 0) begin
        held_data.push_back(intake_data.pop_front());
        held_last.push_back(intake_last.pop_front());
      end
    endfunction

    static function void release_beats(int count);
      for (int i = 0; i < count && held_data.size() > 0; i++) begin
        intake_data.push_back(held_data.pop_front());
        intake_last.push_back(held_last.pop_front());
      end
    endfunction

    static function int core_cycles(realtime from, realtime to);
      return $rtoi((to - from) * 1000.0 / real'(core_low_ps + core_high_ps) + 0.5);
    endfunction

    static task wait_intake_open(string what);
      for (int i = 0; i < 400 && in_ready !== 1'b1; i++)
        @(posedge core_clock);
      if (in_ready !== 1'b1)
        fail($sformatf("%s: in_ready did not rise after the start", what));
      repeat (4)
        @(posedge core_clock);
    endtask

    static task set_irq_enable(bit enable);
      irq_enable = enable;
      csr_write_ok(ADDR_CTRL, {30'd0, enable, 1'b0});
    endtask

    static task wait_egress_drained(int limit_ns);
      realtime deadline = $realtime + limit_ns;
      while ((expected.size() > 0 || received_rows > 0) && $realtime < deadline)
        @(posedge fab_clock);
      if (expected.size() > 0 || received_rows > 0)
        fail($sformatf("%0d pages not received (%0d rows of the next)", expected.size(), received_rows));
    endtask

    // wait for DONE and check the status, counters and interrupt of the finished flush
    static task finish_flush(int limit_ns = 100000, bit keep_status = 0);
      realtime deadline;
      wait_egress_drained(limit_ns);
      deadline = $realtime + 2000;
      if (irq_enable) begin
        while (csr_irq !== 1'b1 && $realtime < deadline)
          @(posedge csr_clock);
        if (csr_irq !== 1'b1)
          fail("no interrupt after the last page");
        csr_read(ADDR_STATUS);
      end else begin
        do
          csr_read(ADDR_STATUS);
        while (!csr_data[1] && $realtime < deadline);
      end
      if (csr_data !== (STATUS_DONE | (model.frame_err ? STATUS_FRAME_ERR : 0) | (model.order_err ? STATUS_ORDER_ERR : 0)))
        fail($sformatf("STATUS after flush %0d is %h, frame error %b, order error %b", flush_count, csr_data,
                       model.frame_err, model.order_err));
      if (expected.size() != 0)
        fail("DONE before the last page was accepted");
      if (intake_data.size() != 0)
        fail($sformatf("%0d intake beats not taken", intake_data.size()));

      csr_expect(ADDR_PAGES, model.pages.size(), "PAGES");
      csr_expect(ADDR_CHUNKS, model.chunks, "CHUNKS");
      csr_expect(ADDR_STRIPES, model.stripes, "STRIPES");
      csr_expect(ADDR_RECORDS, model.records, "RECORDS");

      // clear the status bits and the interrupt
      if (!keep_status) begin
        csr_write_ok(ADDR_STATUS, 32'hF);
        csr_expect(ADDR_STATUS, 0, "STATUS after clear");
        if (csr_irq !== 1'b0)
          fail("interrupt still high after DONE was cleared");
      end
      intake_enabled = 0;
      $display("flush %0d done: %0d pages, %0d chunks, %0d stripes, %0d records", flush_count, model.pages.size(),
               model.chunks, model.stripes, model.records);
    endtask

    static task run_flush(pfe_frame frames [$], bit use_pfail = 0, int limit_ns = 100000);
      prepare_flush(frames);
      start_flush(use_pfail);
      finish_flush(limit_ns);
    endtask

    // a small flush: one chunk, then end of stream
    static function void small_frames(ref pfe_frame frames [$], input int length = 600);
      frames.delete();
      frames.push_back(make_chunk(pick_lba(50), length));
      frames.push_back(make_end());
    endfunction

    static task pulse_reset(bit core, bit csr, bit fab, int length_ps = RESET_PS);
      $display("reset%s%s%s at %0.3f ns for %0d ps", core ? " clk_core" : "", csr ? " clk_csr" : "",
               fab ? " clk_fab" : "", $realtime, length_ps);
      assert_resets(core, csr, fab);
      #(length_ps * 1ps);
      release_resets(core, csr, fab);
    endtask

    static function void assert_resets(bit core, bit csr, bit fab);
      if (core) begin
        rst_core_n = 0;
        core_cut = 1;
        cut_beats = 0;
        intake_enabled = 0;
        intake_data.delete();
        intake_last.delete();
        held_data.delete();
        held_last.delete();
      end
      if (csr) begin
        rst_csr_n = 0;
        write_pending = 0;
        read_pending = 0;
        order0_value = ORDER0_RESET;
        order1_value = ORDER1_RESET;
        irq_enable = 0;
      end
      if (fab) begin
        rst_fab_n = 0;
        received_rows = 0;
        fab_reset_flag = 1;
      end
    endfunction

    static function void release_resets(bit core, bit csr, bit fab);
      if (core)
        rst_core_n = 1;
      if (csr)
        rst_csr_n = 1;
      if (fab)
        rst_fab_n = 1;
    endfunction

    // after a clk_core reset, wait for the cut page to end and the egress to fall silent
    static task wait_egress_quiet();
      int silent = 0;
      for (int i = 0; i < 4000 && silent < 64; i++) begin
        @(posedge fab_clock);
        if (eg_valid === 1'b1)
          silent = 0;
        else
          silent++;
      end
      if (silent < 64)
        fail("egress still busy after the clk_core reset");
      if (received_rows != 0 && !abort_seen)
        fail($sformatf("page cut after %0d rows with no abort beat", received_rows));
    endtask

    static task expect_idle(int core_cycles, string what);
      repeat (core_cycles)
        @(posedge core_clock);
      csr_read(ADDR_STATUS);
      if (csr_data[0] !== 1'b0)
        fail($sformatf("%s: BUSY is set", what));
      if (csr_irq !== 1'b0)
        fail($sformatf("%s: interrupt is high", what));
    endtask

    // check that no flush runs: in_ready stays low, no beat is taken and BUSY reads 0
    static task expect_closed(int cycles, string what);
      int taken_before = intake_taken;
      int open_cycles = 0;
      repeat (cycles) begin
        @(posedge core_clock);
        if (in_ready !== 1'b0)
          open_cycles++;
      end
      if (open_cycles > 0)
        fail($sformatf("%s: in_ready high in %0d of %0d cycles", what, open_cycles, cycles));
      if (intake_taken != taken_before)
        fail($sformatf("%s: %0d intake beats taken", what, intake_taken - taken_before));
      csr_read(ADDR_STATUS);
      if (csr_data[0] !== 1'b0)
        fail($sformatf("%s: BUSY is set", what));
    endtask

    static task check_reset_registers(string what);
      csr_expect(ADDR_CTRL, 0, what);
      csr_expect(ADDR_STATUS, 0, what);
      csr_expect(ADDR_ORDER0, ORDER0_RESET, what);
      csr_expect(ADDR_ORDER1, ORDER1_RESET, what);
    endtask

    static task check_counters_clear(string what);
      csr_expect(ADDR_PAGES, 0, what);
      csr_expect(ADDR_CHUNKS, 0, what);
      csr_expect(ADDR_STRIPES, 0, what);
      csr_expect(ADDR_RECORDS, 0, what);
    endtask

    static task wait_rows(int pages, int rows, int limit_ns = 50000);
      realtime deadline = $realtime + limit_ns;
      while ((pages_received - flush_pages_base < pages ||
              (pages_received - flush_pages_base == pages && received_rows < rows)) && $realtime < deadline)
        @(posedge fab_clock);
      if ($realtime >= deadline)
        fail($sformatf("egress did not reach page %0d row %0d", pages, rows));
    endtask

    // ---------------------------------------------------------------------------
    // Runs

    static task test_workload();
      pfe_frame frames [$];
      longint total = longint'(9 * slots + 2) * DATA_BYTES + 5000;
      int first = 3;
      int last;
      realtime start_time, end_time;
      real intake_rate, payload_rate;

      set_irq_enable(1);
      add_bytes(frames, 4 * longint'(slots) * DATA_BYTES, 50);

      // two stripes of the smallest chunks at scattered addresses, for the most map records
      for (longint bytes = 0; bytes < 2 * longint'(slots) * DATA_BYTES; ) begin
        int length = chance(50) ? 512 : 513;
        frames.push_back(make_chunk(random_lba(), length));
        bytes += length;
      end
      add_bytes(frames, total - 6 * longint'(slots) * DATA_BYTES, 50);
      frames.push_back(make_end());
      record_times = 1;
      intake_time.delete();
      prepare_flush(frames);
      start_flush();
      idle_cycles = 0;
      finish_flush(200000);
      record_times = 0;

      // measure between first beats of stripes in steady state
      last = stripe_first_beat.size() - 1;
      if (last - first < 3 || stripe_first_beat[last] >= intake_time.size()) begin
        fail("workload too short for the rate measurement");
        return;
      end
      start_time = intake_time[stripe_first_beat[first]];
      end_time = intake_time[stripe_first_beat[last]];
      intake_rate = real'(last - first) * slots * PAGE_BYTES / (end_time - start_time);
      payload_rate = real'(last - first) * slots * DATA_BYTES / (end_time - start_time);
      $display("rate window: stripes %0d to %0d, %0.1f ns to %0.1f ns", first, last, start_time, end_time);
      $display("FIGURE slots %0d", slots);
      $display("FIGURE intake_gbps %0.3f", intake_rate);
      $display("FIGURE payload_gbps %0.3f", payload_rate);
      $display("sustained limit %0.3f GB/s, %0d egress cycles idle in the flush", 51.2 * slots / (slots + 2),
               idle_cycles);
    endtask

    // chunks whose starts put every page boundary at another lane of the beat
    static task test_boundary();
      pfe_frame frames [$];
      longint position = 0;
      longint boundary;

      set_irq_enable(1);
      for (int page = 0; page < 32; page++) begin
        int lane = (page * 7) % 32;
        int distance = (32 - lane) % 32;
        int length;
        boundary = longint'(page + 1) * DATA_BYTES;
        if (distance == 0)
          distance = 32;
        distance += 32 * random_range(0, 50);
        add_bytes(frames, boundary - distance - position);
        length = random_range(distance + 1 > 512 ? distance + 1 : 512, 4096);
        frames.push_back(make_chunk(pick_lba(50), length));
        position = boundary - distance + length;
      end

      // a page that ends with its last chunk, then pages of 32 and 33 entries
      boundary = 33 * longint'(DATA_BYTES);
      add_bytes(frames, boundary - position);
      for (int i = 0; i < 64; i++)
        frames.push_back(make_chunk(pick_lba(80), 512));
      add_bytes(frames, 3000 + random_range(0, 5000));
      frames.push_back(make_end());
      run_flush(frames, 0, 200000);
    endtask

    static task test_frames();
      pfe_frame frames [$];
      pfe_frame frame;

      set_irq_enable(1);

      // every kind of framing error in one flush
      frames.push_back(make_chunk(pick_lba(50), 2000));
      frame = make_chunk(pick_lba(50), 2000);
      frame.data = frame.data[0:9];
      frames.push_back(frame);
      frame = make_chunk(pick_lba(50), 1000);
      frame.data.delete();
      frames.push_back(frame);
      frame = make_chunk(pick_lba(50), 600);
      repeat (6)
        frame.data.push_back(random_row());
      frames.push_back(frame);
      frame = make_chunk(pick_lba(50), 100);
      frames.push_back(frame);
      frame = make_chunk(pick_lba(50), 512);
      frame.length_field = 100;
      frames.push_back(frame);
      frame = make_chunk(pick_lba(50), 640);
      frame.length_field = 0;
      frames.push_back(frame);
      frame = make_chunk(pick_lba(50), 5000);
      frames.push_back(frame);
      frame = make_chunk(pick_lba(50), 3200);
      frame.length_field = 8191;
      frames.push_back(frame);
      frames.push_back(make_chunk(pick_lba(50), 1000, 2));
      frames.push_back(make_chunk(pick_lba(50), 700, 3));
      frame = make_chunk(pick_lba(50), 900, 2);
      frame.data.delete();
      frames.push_back(frame);
      add_bytes(frames, 20000);
      frame = make_chunk(pick_lba(50), 4096);
      frame.data = frame.data[0:0];
      frames.push_back(frame);
      add_bytes(frames, 9000);
      frames.push_back(make_end());
      run_flush(frames);

      // a clean flush leaves FRAME_ERR clear
      frames.delete();
      add_bytes(frames, 17000);
      frames.push_back(make_end());
      run_flush(frames);

      // each error alone sets FRAME_ERR
      for (int kind = 0; kind < 6; kind++) begin
        frames.delete();
        case (kind)
          0: begin
            frame = make_chunk(pick_lba(50), 1500);
            frame.data = frame.data[0:3];
          end
          1: begin
            frame = make_chunk(pick_lba(50), 1500);
            frame.data.push_back(random_row());
          end
          2: begin
            frame = make_chunk(pick_lba(50), 512);
            frame.length_field = 13'(random_range(0, 511));
          end
          3: begin
            frame = make_chunk(pick_lba(50), 4096);
            frame.length_field = 13'(random_range(4097, 8191));
          end
          4: frame = make_chunk(pick_lba(50), 800, 2'(random_range(2, 3)));
          default: begin
            frame = make_chunk(pick_lba(50), 700);
            frame.data.delete();
          end
        endcase
        frames.push_back(make_chunk(pick_lba(50), 1024));
        frames.push_back(frame);
        frames.push_back(make_end());
        run_flush(frames);
      end
    endtask

    static task test_stalls();
      pfe_frame frames [$];
      set_irq_enable(1);
      eg_mode = EG_RANDOM;
      eg_percent = 45;
      intake_gap_percent = 30;
      add_bytes(frames, longint'(2 * slots + 3) * DATA_BYTES + 777);
      frames.push_back(make_end());
      run_flush(frames, 0, 300000);

      // bursts of backpressure on the egress
      frames.delete();
      eg_percent = 90;
      intake_gap_percent = 70;
      add_bytes(frames, longint'(slots + 2) * DATA_BYTES - 1000);
      frames.push_back(make_end());
      run_flush(frames, 1, 300000);

      // the map page held while the end of stream closes the next stripe, in both halves
      eg_mode = EG_ALWAYS;
      intake_gap_percent = 0;
      run_held_map(1, 2 * DATA_BYTES + 5000);
      run_held_map(2, DATA_BYTES + 3000);

      // fixed ready patterns against every lane of every slot
      run_lane_sweep(16'b01, 2);
      run_lane_sweep(16'b011, 3);
      run_lane_sweep(16'b001, 3);
      run_lane_sweep(16'b0111_0011_0001_0110, 16);
    endtask

    // Send 513-byte chunks, which move the chunk start by one lane each, so that in every slot a
    // beat begins at every lane. The stream ends after lane 30 of a row in the second-last slot,
    // so the pad starts at lane 31.
    static task run_lane_sweep(bit [15:0] pattern, int length);
      pfe_frame frames [$];
      longint total = longint'(slots - 2) * DATA_BYTES + 32 * random_range(0, DATA_BYTES / 32 - 1) + 31;
      longint bytes = 0;
      while (total - bytes >= 513 + 512) begin
        frames.push_back(make_chunk(pick_lba(50), 513));
        bytes += 513;
      end
      frames.push_back(make_chunk(pick_lba(50), int'(total - bytes)));
      frames.push_back(make_end());
      $display("lane sweep: %0d bytes, egress ready pattern %b of %0d cycles", total, pattern, length);
      eg_pattern = pattern;
      eg_pattern_length = length;
      eg_pattern_step = 0;
      eg_mode = EG_PATTERN;
      run_flush(frames, 0, 300000);
      eg_mode = EG_ALWAYS;
    endtask

    // Hold the map page of the last full stripe until the end of stream has closed the stripe
    // after it, so that both halves of the extent ring are taken. Only the close at the end of
    // stream can overtake a map page, because the last row of a stripe waits for slot 0.
    static task run_held_map(int full_stripes, longint tail_bytes);
      pfe_frame frames [$];
      add_scattered(frames, longint'(full_stripes * slots) * DATA_BYTES + tail_bytes);
      frames.push_back(make_end());
      prepare_flush(frames);
      start_flush();
      while (!(expected.size() > 0 && expected[0].kind == KIND_MAP && expected[0].stripe == full_stripes - 1 &&
               received_rows >= 40))
        @(posedge fab_clock);
      eg_mode = EG_HOLD;
      $display("map page of stripe %0d held at row %0d", full_stripes - 1, received_rows);

      // wait for the end of stream, the padding and the close
      while (intake_data.size() > 0)
        @(posedge core_clock);
      repeat (800)
        @(posedge core_clock);
      eg_mode = EG_ALWAYS;
      finish_flush(300000);
    endtask

    static task test_eos();
      pfe_frame frames [$];
      set_irq_enable(1);

      $display("end of stream in a partial page");
      add_bytes(frames, 3 * DATA_BYTES + 7000);
      frames.push_back(make_end());
      run_flush(frames);

      $display("stripe of one page");
      frames.delete();
      add_bytes(frames, 5000);
      frames.push_back(make_end());
      run_flush(frames, 1);

      $display("stripe of two pages");
      frames.delete();
      add_bytes(frames, DATA_BYTES + 12345);
      frames.push_back(make_end());
      run_flush(frames);

      $display("end of stream at a page boundary");
      frames.delete();
      add_bytes(frames, 2 * DATA_BYTES);
      frames.push_back(make_end());
      run_flush(frames);

      $display("end of stream at a stripe boundary");
      frames.delete();
      add_bytes(frames, longint'(slots) * DATA_BYTES);
      frames.push_back(make_end());
      run_flush(frames);

      $display("end of stream with the interrupt disabled");
      set_irq_enable(0);
      frames.delete();
      add_bytes(frames, 600);
      frames.push_back(make_end());
      run_flush(frames);

      $display("end of stream alone");
      set_irq_enable(1);
      frames.delete();
      frames.push_back(make_end());
      run_flush(frames);
    endtask

    static task test_csr();
      pfe_frame frames [$];
      bit [31:0] order0;
      bit [31:0] order1;
      bit [31:0] value;
      bit [11:0] unmapped [] = '{12'h00C, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h100, 12'h800, 12'hFFC};

      // reset values
      csr_expect(ADDR_ID, {16'h50FE, 8'h01, 4'h0, 4'(slots)}, "ID");
      check_reset_registers("reset value");
      check_counters_clear("reset value");

      // unmapped addresses
      foreach (unmapped[i]) begin
        csr_read(unmapped[i]);
        if (csr_resp !== 2'd2 || csr_data !== 0)
          fail($sformatf("read of unmapped %h gave %h response %0d", unmapped[i], csr_data, csr_resp));
        csr_write(unmapped[i], random_word());
        if (csr_resp !== 2'd2)
          fail($sformatf("write of unmapped %h gave response %0d", unmapped[i], csr_resp));
      end
      check_reset_registers("after unmapped writes");

      // read only and write only bits
      csr_write_ok(ADDR_ID, 32'hFFFFFFFF);
      csr_expect(ADDR_ID, {16'h50FE, 8'h01, 4'h0, 4'(slots)}, "ID after write");
      csr_write_ok(ADDR_PAGES, 32'hFFFFFFFF);
      csr_write_ok(ADDR_RECORDS, 32'hFFFFFFFF);
      check_counters_clear("counters after write");
      csr_write_ok(ADDR_CTRL, 32'hFFFFFFFE);
      csr_expect(ADDR_CTRL, 32'h2, "CTRL IRQ_EN");
      csr_write_ok(ADDR_CTRL, 32'h0);
      csr_expect(ADDR_CTRL, 32'h0, "CTRL cleared");

      // strobes and ignored address bits
      csr_write_ok(ADDR_ORDER0, 32'h01234567);
      csr_expect(ADDR_ORDER0, 32'h01234567, "ORDER0");
      csr_write_ok(ADDR_ORDER0, 32'hAABBCCDD, 4'b0101);
      csr_expect(ADDR_ORDER0, 32'h01BB45DD, "ORDER0 with strobes");
      csr_write_ok(ADDR_ORDER0, 32'h11223344, 4'b1010);
      csr_expect(ADDR_ORDER0, 32'h11BB33DD, "ORDER0 with strobes");
      csr_write_ok(ADDR_ORDER0 | 12'h3, 32'h76543210);
      csr_expect(ADDR_ORDER0 | 12'h2, 32'h76543210, "ORDER0 at unaligned address");
      csr_write_ok(ADDR_ORDER1, 32'hFFFFFF5A);
      csr_expect(ADDR_ORDER1, 32'h0000005A, "ORDER1 width");
      csr_write_ok(ADDR_ORDER1, 32'hFFFFFF98, 4'b0000);
      csr_expect(ADDR_ORDER1, 32'h0000005A, "ORDER1 with no strobe");
      csr_write_ok(ADDR_ORDER1, 32'h98);
      csr_write_ok(ADDR_CTRL, 32'h3, 4'b0000);
      csr_expect(ADDR_CTRL, 32'h0, "CTRL with no strobe");
      expect_idle(40, "START with no strobe");

      // one register written and read in the same cycle
      csr_expect(ADDR_ORDER0, ORDER0_RESET, "ORDER0 before the same-cycle write");
      fork
        csr_write_ok(ADDR_ORDER0, 32'h10325476);
        csr_read(ADDR_ORDER0);
      join
      if (write_accept_time != read_accept_time)
        fail($sformatf("write taken at %0.3f ns and read at %0.3f ns", write_accept_time, read_accept_time));
      if (csr_data !== ORDER0_RESET)
        fail($sformatf("read in the cycle of the write returned %h, expected the old value", csr_data));
      csr_expect(ADDR_ORDER0, 32'h10325476, "ORDER0 after the same-cycle write");
      csr_write_ok(ADDR_ORDER0, ORDER0_RESET);

      // a flush with the order rewritten while it runs
      set_irq_enable(1);
      order0 = 0;
      order1 = 0;
      begin
        int ids [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
        for (int i = 9; i > 0; i--) begin
          int j = random_range(0, i);
          int swap = ids[i];
          ids[i] = ids[j];
          ids[j] = swap;
        end
        for (int i = 0; i < 8; i++)
          order0[4 * i +: 4] = 4'(ids[i] + 3);
        order1 = {24'd0, 4'(ids[9] + 3), 4'(ids[8] + 3)};
      end
      order0_value = order0;
      order1_value = order1;
      csr_write_ok(ADDR_ORDER0, order0);
      csr_write_ok(ADDR_ORDER1, order1);
      frames.delete();
      add_bytes(frames, DATA_BYTES + 2000);
      frames.push_back(make_end());
      prepare_flush(frames);
      start_flush();
      csr_expect(ADDR_STATUS, STATUS_BUSY, "STATUS while busy");
      order0_value = ORDER0_RESET;
      order1_value = ORDER1_RESET;
      csr_write_ok(ADDR_ORDER0, ORDER0_RESET);
      csr_write_ok(ADDR_ORDER1, ORDER1_RESET);
      csr_expect(ADDR_ORDER0, ORDER0_RESET, "ORDER0 written during a flush");

      // START and a power-fail edge while busy are ignored
      csr_write_ok(ADDR_CTRL, 32'h3);
      pulse_pfail();
      finish_flush();
      expect_idle(300, "after START while busy");

      // the next flush takes the new order
      frames.delete();
      add_bytes(frames, 3000);
      frames.push_back(make_end());
      run_flush(frames);

      // a repeated die in the used entries
      value = ORDER0_RESET;
      value[4 * (slots - 1) +: 4] = 4'h0;
      order0_value = value;
      csr_write_ok(ADDR_ORDER0, value);
      frames.delete();
      add_bytes(frames, 2 * DATA_BYTES + 100);
      frames.push_back(make_end());
      run_flush(frames);

      // a repeated die past the used entries is no error
      if (slots < 8) begin
        bit [39:0] order_table = {ORDER1_RESET[7:0], ORDER0_RESET};
        order_table[4 * (slots + 2) +: 4] = order_table[3:0];
        order0_value = order_table[31:0];
        order1_value = {24'd0, order_table[39:32]};
        csr_write_ok(ADDR_ORDER0, order0_value);
        csr_write_ok(ADDR_ORDER1, order1_value);
        frames.delete();
        add_bytes(frames, 1500);
        frames.push_back(make_end());
        run_flush(frames);
      end
      order0_value = ORDER0_RESET;
      order1_value = ORDER1_RESET;
      csr_write_ok(ADDR_ORDER0, ORDER0_RESET);
      csr_write_ok(ADDR_ORDER1, ORDER1_RESET);

      // start by a power-fail request
      frames.delete();
      add_bytes(frames, 1200);
      frames.push_back(make_end());
      run_flush(frames, 1);

      // START and a power-fail edge together start one flush
      frames.delete();
      add_bytes(frames, 2500);
      frames.push_back(make_end());
      prepare_flush(frames);
      flush_count++;
      arm_monitor();
      intake_enabled = 1;
      fork
        csr_write_ok(ADDR_CTRL, {30'd0, irq_enable, 1'b1});
        begin
          @(posedge csr_clock);
          pfail_req = 1;
          #(4ns);
          pfail_req = 0;
        end
      join
      finish_flush();
      expect_idle(300, "after START with a power-fail edge");

      // W1C needs the bit and its strobe, and DONE drives the interrupt only with IRQ_EN
      frames.delete();
      add_bytes(frames, 700);
      frames.push_back(make_end());
      prepare_flush(frames);
      start_flush();
      wait_egress_drained(20000);
      repeat (40)
        @(posedge csr_clock);
      csr_expect(ADDR_STATUS, STATUS_DONE, "DONE");
      if (csr_irq !== 1'b1)
        fail("no interrupt with DONE and IRQ_EN");
      csr_write_ok(ADDR_STATUS, 32'h2, 4'b1110);
      csr_expect(ADDR_STATUS, STATUS_DONE, "DONE after a write with no strobe");
      csr_write_ok(ADDR_STATUS, 32'hFFFFFFFD);
      csr_expect(ADDR_STATUS, STATUS_DONE, "DONE after writing 0 to it");
      set_irq_enable(0);
      repeat (3)
        @(posedge csr_clock);
      if (csr_irq !== 1'b0)
        fail("interrupt with IRQ_EN clear");
      set_irq_enable(1);
      repeat (3)
        @(posedge csr_clock);
      if (csr_irq !== 1'b1)
        fail("no interrupt after IRQ_EN set with DONE");
      csr_write_ok(ADDR_STATUS, 32'h2);
      csr_expect(ADDR_STATUS, 0, "DONE cleared");
      repeat (3)
        @(posedge csr_clock);
      if (csr_irq !== 1'b0)
        fail("interrupt after DONE cleared");
      csr_expect(ADDR_PAGES, model.pages.size(), "PAGES held after the flush");
      csr_expect(ADDR_CHUNKS, model.chunks, "CHUNKS held after the flush");
      intake_enabled = 0;
    endtask

    static task test_reset_core();
      pfe_frame frames [$];
      pfe_frame next [$];
      logic [255:0] held_data;
      logic [3:0] held_die;
      int taken_before;

      set_irq_enable(1);
      eg_mode = EG_RANDOM;
      eg_percent = 50;
      add_bytes(frames, longint'(slots + 2) * DATA_BYTES + 500);
      frames.push_back(make_end());
      prepare_flush(frames);
      start_flush();

      // cut a page under backpressure
      wait_rows(1, 150, 100000);
      eg_mode = EG_HOLD;
      repeat (40)
        @(posedge fab_clock);
      if (eg_valid !== 1'b1)
        fail("no beat on offer under backpressure");
      held_data = eg_data;
      held_die = eg_die;
      $display("clk_core reset with row %0d of %s on offer", received_rows, expected[0].describe());
      @(posedge core_clock);
      #(100ps);
      cut_allowance = 1;
      pulse_reset(1, 0, 0);

      // offer the next flush's header in the first cycle after the reset
      small_frames(next, 900);
      prepare_flush(next);
      taken_before = intake_taken;
      repeat (60)
        @(posedge core_clock);
      if (eg_valid !== 1'b1 || eg_data !== held_data || eg_die !== held_die)
        fail("the beat on offer did not hold through the clk_core reset");
      eg_mode = EG_RANDOM;
      wait_egress_quiet();
      if (!abort_seen)
        fail("no abort beat after the clk_core reset");
      cut_allowance = 8;
      if (intake_taken != taken_before)
        fail("intake beat taken before the engine was started");
      expect_idle(10, "after the clk_core reset");
      csr_expect(ADDR_STATUS, 0, "STATUS after the clk_core reset");
      csr_expect(ADDR_CTRL, 32'h2, "CTRL keeps IRQ_EN through the clk_core reset");
      check_counters_clear("counters after the clk_core reset");

      // the next flush works
      start_flush();
      finish_flush();

      // START toggle at 1: a clk_core reset alone repeats no command
      eg_mode = EG_ALWAYS;
      repeat (50)
        @(posedge core_clock);
      #(200ps);
      pulse_reset(1, 0, 0);
      small_frames(next, 1300);
      prepare_flush(next);
      taken_before = intake_taken;
      expect_idle(300, "after a clk_core reset with the START toggle at 1");
      if (intake_taken != taken_before)
        fail("a flush started by itself after the clk_core reset");
      csr_expect(ADDR_STATUS, 0, "STATUS after a clk_core reset when idle");
      start_flush(1);
      finish_flush();
    endtask

    static task test_reset_fab();
      pfe_frame frames [$];
      set_irq_enable(1);
      eg_mode = EG_RANDOM;
      eg_percent = 70;
      add_bytes(frames, longint'(slots + 3) * DATA_BYTES + 3000);
      frames.push_back(make_end());
      prepare_flush(frames);
      start_flush();

      // a data page, with the egress FIFO full
      wait_rows(2, 180, 100000);
      eg_mode = EG_HOLD;
      repeat (80)
        @(posedge fab_clock);
      $display("clk_fab reset at row %0d of %s", received_rows, expected[0].describe());
      #(37ps);
      pulse_reset(0, 0, 1);
      eg_mode = EG_ALWAYS;
      repeat (20)
        @(posedge fab_clock);
      eg_mode = EG_RANDOM;

      // the parity page of that stripe
      wait_rows(slots, 300, 100000);
      if (expected[0].kind != KIND_PARITY)
        fail("parity page not next");
      eg_mode = EG_HOLD;
      repeat (30)
        @(posedge fab_clock);
      $display("clk_fab reset at row %0d of %s", received_rows, expected[0].describe());
      #(101ps);
      pulse_reset(0, 0, 1);
      eg_mode = EG_ALWAYS;

      // the map page, then the next stripe's parity page at its last row
      wait_rows(slots + 1, 100, 100000);
      $display("clk_fab reset at row %0d of %s", received_rows, expected[0].describe());
      #(11ps);
      pulse_reset(0, 0, 1);
      while (expected.size() > 0 && expected[0].kind != KIND_PARITY)
        @(posedge fab_clock);
      eg_hold_last = 1;
      while (expected.size() > 0 && !(received_rows == 511 && eg_valid === 1'b1))
        @(posedge fab_clock);
      $display("clk_fab reset at row %0d of %s", received_rows, expected[0].describe());
      #(200ps);
      pulse_reset(0, 0, 1);
      eg_hold_last = 0;
      finish_flush(200000);
    endtask

    static task test_reset_csr();
      pfe_frame frames [$];
      int taken_before;

      // after a DONE event, with the START toggle at 1
      set_irq_enable(1);
      small_frames(frames, 2000);
      run_flush_until_done(frames);
      csr_write_ok(ADDR_ORDER0, 32'h01234567);
      repeat (30)
        @(posedge core_clock);
      #(150ps);
      pulse_reset(0, 1, 0);

      // write and read in the first cycle after the reset
      fork
        csr_write_ok(ADDR_CTRL, 32'h2);
        csr_read(ADDR_STATUS);
      join
      if (csr_data !== 0)
        fail($sformatf("STATUS after the clk_csr reset is %h", csr_data));
      irq_enable = 1;
      csr_expect(ADDR_ORDER0, ORDER0_RESET, "ORDER0 after the clk_csr reset");

      // offer the next flush while checking that none starts by itself
      order0_value = 32'h12345670;
      order1_value = 32'h000000A9;
      csr_write_ok(ADDR_ORDER0, order0_value);
      csr_write_ok(ADDR_ORDER1, order1_value);
      frames.delete();
      add_bytes(frames, 2 * DATA_BYTES + 3000);
      frames.push_back(make_end());
      prepare_flush(frames);
      taken_before = intake_taken;
      expect_idle(400, "after a clk_csr reset with the START toggle at 1");
      if (intake_taken != taken_before)
        fail("a flush started by itself after the clk_csr reset");
      csr_expect(ADDR_STATUS, 0, "no DONE after the clk_csr reset");
      csr_expect(ADDR_CTRL, 32'h2, "CTRL after write");

      // the flush continues through a clk_csr reset with its own order
      start_flush();
      wait_rows(1, 100, 50000);
      #(77ps);
      pulse_reset(0, 1, 0);
      fork
        csr_write_ok(ADDR_CTRL, 32'h2);
        csr_read(ADDR_ORDER0);
      join
      if (csr_data !== ORDER0_RESET)
        fail($sformatf("ORDER0 in the first cycle after the clk_csr reset is %h", csr_data));
      irq_enable = 1;
      csr_expect(ADDR_STATUS, STATUS_BUSY, "STATUS of a running flush after the clk_csr reset");
      finish_flush();

      // again with the toggle at 1 after that flush
      repeat (20)
        @(posedge core_clock);
      #(300ps);
      pulse_reset(0, 1, 0);
      set_irq_enable(1);
      small_frames(frames, 600);
      prepare_flush(frames);
      taken_before = intake_taken;
      expect_idle(400, "after a second clk_csr reset");
      if (intake_taken != taken_before)
        fail("a flush started by itself after the second clk_csr reset");
      csr_expect(ADDR_STATUS, 0, "no DONE after the second clk_csr reset");
      start_flush(1);
      finish_flush();
    endtask

    // run a flush up to its interrupt and leave DONE set
    static task run_flush_until_done(pfe_frame frames [$]);
      prepare_flush(frames);
      start_flush();
      wait_egress_drained(50000);
      for (int i = 0; i < 2000 && csr_irq !== 1'b1; i++)
        @(posedge csr_clock);
      if (csr_irq !== 1'b1)
        fail("no interrupt after the last page");
      intake_enabled = 0;
    endtask

    // one reset while the START command crosses from clk_csr to clk_core
    static task sweep_start(bit core, int offset);
      pfe_frame frames [$];
      int taken_before = intake_taken;
      small_frames(frames, 520);
      prepare_flush(frames);
      flush_count++;
      arm_monitor();
      intake_enabled = 1;
      csr_write_accept(ADDR_CTRL, {30'd0, irq_enable, 1'b1}, 4'hF);
      repeat (offset)
        @(posedge core_clock);
      #(100ps);
      pulse_reset(core, !core, 0);
      if (core) begin
        wait_egress_quiet();
        expect_idle(20, $sformatf("clk_core reset %0d cycles after START", offset));
        csr_expect(ADDR_STATUS, 0, "no DONE after a clk_core reset at START");
      end else begin
        // the command may be lost, never repeated
        irq_enable = 0;
        repeat (10)
          @(posedge csr_clock);
        csr_read(ADDR_STATUS);
        if (csr_data[0] !== 1'b1 && intake_taken == taken_before) begin
          $display("START lost to the clk_csr reset at offset %0d, started again", offset);
          csr_write_ok(ADDR_CTRL, 32'h1);
        end
        finish_flush();
        expect_idle(100, $sformatf("after clk_csr reset %0d cycles after START", offset));
      end
    endtask

    // one reset while the end of a flush crosses the clocks
    static task sweep_done(int which, int offset);
      pfe_frame frames [$];
      small_frames(frames, 530);
      prepare_flush(frames);
      start_flush();
      eg_hold_last = 1;
      while (!(expected.size() == 1 && received_rows == 511 && eg_valid === 1'b1))
        @(posedge fab_clock);
      @(posedge fab_clock);
      eg_hold_last = 0;
      while (expected.size() > 0)
        @(posedge fab_clock);
      if (which == 2) begin
        repeat (offset)
          @(posedge fab_clock);
      end else begin
        repeat (offset)
          @(posedge core_clock);
      end
      #(90ps);
      pulse_reset(which == 0, which == 1, which == 2);

      case (which)
        0: begin
          // the flush is over or cut: DONE may be set, nothing is sent
          repeat (50)
            @(posedge csr_clock);
          csr_read(ADDR_STATUS);
          $display("clk_core reset %0d cycles after the last beat: DONE %b", offset, csr_data[1]);
          if ((csr_data & ~STATUS_DONE) !== 0)
            fail($sformatf("STATUS after a clk_core reset at DONE is %h", csr_data));
          csr_write_ok(ADDR_STATUS, 32'hF);
          expect_idle(100, "after a clk_core reset at DONE");
          csr_expect(ADDR_STATUS, 0, "no late DONE after a clk_core reset");
          intake_enabled = 0;
        end
        1: begin
          irq_enable = 0;
          csr_read(ADDR_STATUS);
          $display("clk_csr reset %0d cycles after the last beat: DONE %b", offset, csr_data[1]);
          if ((csr_data & ~STATUS_DONE) !== 0)
            fail($sformatf("STATUS after a clk_csr reset at DONE is %h", csr_data));
          if (csr_data[1] && offset > 40)
            fail("DONE after a clk_csr reset long after the flush ended");
          set_irq_enable(1);
          csr_write_ok(ADDR_STATUS, 32'hF);
          expect_idle(100, "after a clk_csr reset at DONE");
          csr_expect(ADDR_STATUS, 0, "no late DONE after a clk_csr reset");
          intake_enabled = 0;
        end
        default: begin
          // the last page was accepted whole: DONE follows and nothing is sent again
          finish_flush();
          expect_idle(100, "after a clk_fab reset at DONE");
        end
      endcase
    endtask

    static task test_reset_all();
      pfe_frame frames [$];
      int core_offsets [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12};
      int done_offsets [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 18, 20, 24, 30, 60};
      int row_offsets [] = '{0, 1, 2, 3, 250, 505, 509, 510, 511};

      // all three from a random state
      set_irq_enable(1);
      eg_mode = EG_RANDOM;
      eg_percent = 65;
      intake_gap_percent = 20;
      add_bytes(frames, longint'(slots + 3) * DATA_BYTES + 1234);
      frames.push_back(make_end());
      prepare_flush(frames);
      start_flush();
      wait_rows(random_range(1, slots + 1), random_range(0, 511), 200000);
      repeat (random_range(0, 20))
        @(posedge core_clock);
      #(random_range(1, 700) * 1ps);
      $display("all resets at row %0d of %s", received_rows, expected.size() ? expected[0].describe() : "none");
      pulse_reset(1, 1, 1);
      intake_gap_percent = 0;
      wait_egress_quiet();
      if (abort_seen)
        fail("abort beat after a reset of both clk_core and clk_fab");
      expect_idle(20, "after all resets");
      check_reset_registers("after all resets");
      check_counters_clear("after all resets");
      set_irq_enable(1);
      small_frames(frames, 3000);
      run_flush(frames);

      // START against clk_core and clk_csr resets
      foreach (core_offsets[i]) begin
        $display("START sweep offset %0d", core_offsets[i]);
        sweep_start(1, core_offsets[i]);
        set_irq_enable(1);
        sweep_start(0, core_offsets[i]);
        set_irq_enable(1);
      end

      // DONE against each reset
      eg_mode = EG_ALWAYS;
      quiet_pages = 1;
      for (int which = 0; which < 3; which++)
        foreach (done_offsets[i]) begin
          $display("DONE sweep reset %0d offset %0d", which, done_offsets[i]);
          sweep_done(which, done_offsets[i]);
        end

      // egress FIFO traffic against clk_fab resets within one flush
      frames.delete();
      add_bytes(frames, longint'(slots + 4) * DATA_BYTES);
      frames.push_back(make_end());
      prepare_flush(frames);
      start_flush();
      foreach (row_offsets[i]) begin
        wait_rows(i + 1, row_offsets[i], 50000);
        #(random_range(1, 600) * 1ps);
        $display("clk_fab reset at row %0d of %s", received_rows, expected[0].describe());
        pulse_reset(0, 0, 1);
      end
      finish_flush(200000);

      // egress FIFO traffic against clk_core resets
      foreach (row_offsets[i]) begin
        frames.delete();
        add_bytes(frames, 2000);
        frames.push_back(make_end());
        prepare_flush(frames);
        start_flush();
        wait_rows(0, row_offsets[i], 50000);
        #(random_range(1, 700) * 1ps);
        $display("clk_core reset at row %0d of %s", received_rows, expected.size() ? expected[0].describe() : "none");
        pulse_reset(1, 0, 0);
        wait_egress_quiet();
        expect_idle(10, "after a clk_core reset in egress traffic");
        csr_expect(ADDR_STATUS, 0, "no DONE after a clk_core reset in egress traffic");
      end
      quiet_pages = 0;
      small_frames(frames, 4000);
      run_flush(frames);
    endtask

    static task test_passthru();
      pfe_frame frames [$];
      set_irq_enable(1);
      add_bytes(frames, DATA_BYTES + 5000);
      frames.push_back(make_end());
      prepare_flush(frames);
      start_flush();
      wait_rows(0, 200, 50000);
      #(53ps);
      pulse_reset(0, 0, 1);
      finish_flush();
      repeat (20)
        @(posedge fab_clock);
      #(211ps);
      pulse_reset(0, 0, 1, RESET_PS + 5000);
      repeat (7)
        @(posedge fab_clock);
      #(99ps);
      pulse_reset(1, 0, 0);
      repeat (7)
        @(posedge fab_clock);
      #(99ps);
      pulse_reset(0, 1, 0);
      set_irq_enable(1);
      repeat (200)
        @(posedge fab_clock);
      test_scan_clock();
    endtask

    // Run every domain on scan_clk with test_mode high and scan_en low. A domain clocked on the
    // falling edge shows in the exact handshake latencies and in the edge monitor.
    static task test_scan_clock();
      pfe_frame frames [$];

      // reset on the functional clocks, then stop them and select scan_clk
      $display("scan_clk on every domain: resets at %0.3f ns", $realtime);
      assert_resets(1, 1, 1);
      repeat (8)
        @(posedge csr_clock);
      functional_clocks = 0;
      test_mode_request = 1;
      while (test_mode !== 1'b1)
        @(posedge scan_clk);

      // hold the resets for 40 scan_clk cycles, more than each domain needs
      repeat (40)
        @(posedge scan_clk);
      @(negedge scan_clk);
      release_resets(1, 1, 1);
      $display("scan_clk on every domain: resets released at %0.3f ns", $realtime);
      edge_checks = 1;

      // register access with its exact latencies
      repeat (8)
        @(posedge csr_clock);
      csr_expect(ADDR_ID, {16'h50FE, 8'h01, 4'h0, 4'(slots)}, "ID on scan_clk");
      check_reset_registers("reset value on scan_clk");
      check_counters_clear("counters on scan_clk");

      // a flush of two data pages
      set_irq_enable(1);
      add_bytes(frames, DATA_BYTES + 3000);
      frames.push_back(make_end());
      run_flush(frames, 0, 200000);
      repeat (20)
        @(posedge scan_clk);
      edge_checks = 0;
    endtask

    static task test_rebuild();
      pfe_frame frames [$];
      int checked = 0;
      set_irq_enable(1);
      eg_mode = EG_RANDOM;
      eg_percent = 80;
      keep_pages = 1;
      add_bytes(frames, longint'(slots + 3) * DATA_BYTES + 4321);
      frames.push_back(make_end());
      run_flush(frames, 0, 200000);

      // rebuild each data page from the parity page and the other data pages as received
      for (int first = 0; first < kept.size(); ) begin
        int parity = first;
        while (parity < kept.size() && kept[parity].kind == KIND_DATA)
          parity++;
        if (parity >= kept.size() || kept[parity].kind != KIND_PARITY) begin
          fail("received stripe has no parity page");
          break;
        end
        for (int lost = first; lost < parity; lost++) begin
          pfe_page rebuilt = kept[parity].copy();
          for (int other = first; other < parity; other++)
            if (other != lost)
              rebuilt.xor_with(kept[other]);
          if (!rebuilt.same_rows(kept[lost]))
            fail($sformatf("rebuilt page differs from received %s", kept[lost].describe()));
          else
            $display("rebuilt %s from parity and %0d pages", kept[lost].describe(), parity - first - 1);
          checked++;
        end
        first = parity + 2;
      end
      if (checked != model.pages.size() - 2 * model.stripes)
        fail($sformatf("rebuilt %0d pages of %0d", checked, model.pages.size() - 2 * model.stripes));
      keep_pages = 0;
    endtask

    // A power-fail request held high through a clk_core reset starts no flush when the reset
    // ends. The main block raises pfail_req before the power-on reset for this run.
    static task test_pfail_held();
      pfe_frame frames [$];
      pfe_frame next [$];
      int taken_before;

      // high from before the power-on reset
      $display("pfail_req high through the power-on reset");
      set_irq_enable(1);
      small_frames(next, 800);
      prepare_flush(next);
      expect_closed(200, "pfail_req high through the power-on reset");
      csr_expect(ADDR_STATUS, 0, "STATUS after the power-on reset with pfail_req high");
      restart_by_pfail();

      // high through a clk_core reset in mid-stream
      $display("pfail_req high through a clk_core reset in mid-stream");
      add_bytes(frames, longint'(slots + 2) * DATA_BYTES);
      frames.push_back(make_end());
      prepare_flush(frames);
      start_flush_held();
      taken_before = intake_taken;
      for (int i = 0; i < 20000 && intake_taken < taken_before + 1000; i++)
        @(posedge core_clock);
      if (intake_taken < taken_before + 1000 || intake_data.size() == 0)
        fail($sformatf("%0d beats taken and %0d left at the clk_core reset, not in mid-stream",
                       intake_taken - taken_before, intake_data.size()));
      #(random_range(1, 700) * 1ps);
      pulse_reset(1, 0, 0);
      wait_egress_quiet();
      small_frames(next, 1500);
      prepare_flush(next);
      expect_closed(200, "pfail_req high through a clk_core reset in mid-stream");
      csr_expect(ADDR_STATUS, 0, "STATUS after a clk_core reset in mid-stream with pfail_req high");
      check_counters_clear("counters after a clk_core reset with pfail_req high");
      restart_by_pfail();

      // high through a clk_core reset after its flush has ended, with DONE set
      $display("pfail_req high through a clk_core reset after DONE");
      small_frames(frames, 2000);
      prepare_flush(frames);
      start_flush_held();
      finish_flush(100000, 1);
      repeat (20)
        @(posedge core_clock);
      #(random_range(1, 700) * 1ps);
      pulse_reset(1, 0, 0);
      small_frames(next, 700);
      prepare_flush(next);
      expect_closed(200, "pfail_req high through a clk_core reset after DONE");
      csr_expect(ADDR_STATUS, STATUS_DONE, "STATUS keeps DONE through the clk_core reset");
      csr_write_ok(ADDR_STATUS, 32'hF);
      csr_expect(ADDR_STATUS, 0, "STATUS after DONE was cleared");
      restart_by_pfail();

      // rising inside a clk_core reset while idle
      $display("pfail_req rising inside a clk_core reset");
      repeat (40)
        @(posedge core_clock);
      #(random_range(1, 700) * 1ps);
      $display("reset clk_core at %0.3f ns for %0d ps, pfail_req rising in it", $realtime, RESET_PS);
      assert_resets(1, 0, 0);
      #((RESET_PS / 2) * 1ps);
      pfail_req = 1;
      #((RESET_PS - RESET_PS / 2) * 1ps);
      release_resets(1, 0, 0);
      small_frames(next, 3000);
      prepare_flush(next);
      expect_closed(200, "pfail_req rising inside a clk_core reset");
      csr_expect(ADDR_STATUS, 0, "STATUS after pfail_req rose inside a clk_core reset");
      restart_by_pfail();
    endtask

    // lower a held power-fail request, then run the prepared flush from a new rising edge
    static task restart_by_pfail();
      pfail_req = 0;
      expect_closed(20, "after pfail_req fell");
      start_flush(1);
      finish_flush();
    endtask

    // Two frame errors in adjacent clk_core cycles make two FRAME_ERR events, which must not
    // cancel in clk_csr, which samples the toggle in every second clk_core cycle.
    static task test_event_pairs();
      set_irq_enable(1);

      // a bad header and an early in_last in the next cycle, the header in each clk_csr phase
      for (int kind = 0; kind < 4; kind++)
        for (int phase = 0; phase < 2; phase++)
          run_error_pair(kind, phase);

      // a frame error held through a clk_csr reset, and a second one offered at each cycle after it
      run_held_errors();

      // a frame error held after both resets, with the next one in the cycle after it is sent
      for (int phase = 0; phase < 2; phase++)
        for (int beats = 1; beats <= 2; beats++)
          run_held_after_reset(phase, beats);
    endtask

    static task run_error_pair(int kind, int phase);
      pfe_frame frames [$];
      pfe_frame frame;
      realtime edge_time;
      int header_cycle;

      case (kind)
        0: frame = make_chunk(pick_lba(50), 100);
        1: frame = make_chunk(pick_lba(50), 5000);
        2: frame = make_chunk(pick_lba(50), 600, 2);
        default: frame = make_chunk(pick_lba(50), 2679, 3);
      endcase
      frame.data = frame.data[0:0];
      frames.push_back(frame);
      frames.push_back(make_end());
      $display("error pair: LENGTH %0d KIND %0d, header in clk_csr phase %0d", frame.length_field, frame.kind, phase);
      csr_write_ok(ADDR_STATUS, STATUS_FRAME_ERR);
      csr_expect(ADDR_STATUS, 0, "STATUS before the error pair");
      prepare_flush(frames);
      hold_beats();
      start_flush();
      wait_intake_open("error pair");

      // Offer the beats from the clk_core edge after a clk_csr edge, or one cycle later, so that
      // the header is taken at a clk_csr edge in phase 0 and between two in phase 1.
      intake_time.delete();
      record_times = 1;
      @(posedge csr_clock);
      edge_time = $realtime;
      #(200ps);
      if (phase) begin
        @(posedge core_clock);
        #(200ps);
      end
      release_beats(3);
      for (int i = 0; i < 100 && intake_time.size() < 2; i++)
        @(posedge core_clock);
      record_times = 0;
      finish_flush();

      if (intake_time.size() < 2) begin
        fail("error pair: beats not taken");
      end else begin
        header_cycle = core_cycles(edge_time, intake_time[0]);
        if (header_cycle % 2 != phase || core_cycles(intake_time[0], intake_time[1]) != 1)
          fail($sformatf("error pair: header taken %0d cycles after the clk_csr edge, data beat %0d cycles after it",
                         header_cycle, core_cycles(intake_time[0], intake_time[1])));
      end
    endtask

    // Take a bad header in each clk_csr reset of one flush, then offer a second bad header at
    // an offset of 4 to 16 clk_core cycles from the reset's release. The first error is held and
    // sent a fixed number of cycles after the synchronized reset ends, and one offset puts the
    // second error in the cycle right after it.
    static task run_held_errors();
      pfe_frame frames [$];
      pfe_frame frame;
      int first;
      int second;

      for (int offset = 4; offset <= 16; offset++) begin
        frames.push_back(make_chunk(pick_lba(50), 600, 2));
        frame = make_chunk(pick_lba(50), 512);
        frame.length_field = 100;
        frames.push_back(frame);
      end
      first = frames[0].beat_count();
      second = frames[1].beat_count();
      frames.push_back(make_end());
      prepare_flush(frames);
      hold_beats();
      start_flush();
      wait_intake_open("held frame errors");

      for (int offset = 4; offset <= 16; offset++) begin
        @(posedge csr_clock);
        #(300ps);
        $display("reset clk_csr at %0.3f ns with a frame error in it, second error %0d cycles after it", $realtime,
                 offset);
        assert_resets(0, 1, 0);
        #(8ns);
        release_beats(first);
        #((RESET_PS - 8000) * 1ps);
        @(posedge csr_clock);
        #(300ps);
        release_resets(0, 1, 0);
        repeat (offset)
          @(posedge core_clock);
        #(200ps);
        release_beats(second);
        repeat (40)
          @(posedge core_clock);
        csr_expect(ADDR_STATUS, STATUS_BUSY | STATUS_FRAME_ERR,
                   $sformatf("STATUS after a frame error held through the clk_csr reset, second error at %0d", offset));
      end
      release_beats(1);
      finish_flush();
    endtask

    // Reset clk_core and clk_csr, release clk_csr first, and raise pfail_req one cycle after
    // rst_core_n, in each clk_csr phase. The flush may then take its bad header while events
    // are still held after the reset, and its early in_last (after one or two data beats)
    // falls in the cycle after the held error is sent. An edge this close to the reset may go
    // unseen, and the flush is then started again.
    static task run_held_after_reset(int phase, int beats);
      pfe_frame frames [$];
      pfe_frame frame;
      int taken_before;

      frame = make_chunk(pick_lba(50), 600, 2);
      frame.data = frame.data[0:beats - 1];
      frames.push_back(frame);
      frames.push_back(make_end());
      @(posedge csr_clock);
      #(300ps);
      $display("reset clk_core and clk_csr at %0.3f ns, pfail_req after it in clk_csr phase %0d, %0d data beats",
               $realtime, phase, beats);
      assert_resets(1, 1, 0);
      prepare_flush(frames);
      flush_count++;
      arm_monitor();
      intake_enabled = 1;
      taken_before = intake_taken;
      #(RESET_PS * 1ps);
      release_resets(0, 1, 0);
      #(6ns);
      @(posedge csr_clock);
      #(300ps);
      if (phase) begin
        @(posedge core_clock);
        #(300ps);
      end
      release_resets(1, 0, 0);
      @(posedge core_clock);
      #(300ps);
      pfail_req = 1;
      #(4ns);
      pfail_req = 0;
      repeat (40)
        @(posedge core_clock);
      if (intake_taken == taken_before) begin
        $display("power-fail edge at the reset release not seen, started again");
        pulse_pfail();
      end
      finish_flush();
    endtask

  endclass

  // clk_core and clk_csr from one process, so that their edges fall in one time step
  initial begin
    while (functional_clocks) begin
      #(core_low_ps * 1ps);
      clk_core = 1;
      clk_csr = ~clk_csr;
      #(core_high_ps * 1ps);
      clk_core = 0;
    end
  end

  initial begin
    #(FAB_PHASE_PS * 1ps);
    while (functional_clocks) begin
      clk_fab = 1;
      #(FAB_HIGH_PS * 1ps);
      clk_fab = 0;
      #(FAB_LOW_PS * 1ps);
    end
  end

  always #(SCAN_HALF_PS * 1ps) scan_clk = ~scan_clk;

  // Change test_mode only at a falling edge of scan_clk, and from this block rather than the
  // class, because the pin reaches the clock muxes of dut through logic alone.
  always @(negedge scan_clk)
    test_mode <= test_mode_request;

  // With every domain on scan_clk, each registered output must change just after a rising edge.
  // An output that moves between the falling and the rising edge belongs to a domain clocked
  // on the wrong edge.
  logic         core_outputs;
  logic [807:0] fab_outputs;
  logic [41:0]  csr_outputs;
  logic         core_outputs_fall;
  logic [807:0] fab_outputs_fall;
  logic [41:0]  csr_outputs_fall;

  assign core_outputs = in_ready;
  assign fab_outputs = {rr_out_data, rr_out_side, eg_valid, eg_data, eg_die, eg_kind, eg_last};
  assign csr_outputs = {csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rdata,
                        csr_rresp, csr_irq};

  always @(negedge scan_clk) begin
    edge_sampled = edge_checks;
    core_outputs_fall = core_outputs;
    fab_outputs_fall = fab_outputs;
    csr_outputs_fall = csr_outputs;
  end

  always @(posedge scan_clk) begin
    if (edge_sampled && edge_checks) begin
      if (core_outputs !== core_outputs_fall)
        pfe_bench::fail("in_ready changed after a falling edge of scan_clk");
      if (fab_outputs !== fab_outputs_fall)
        pfe_bench::fail("a clk_fab output changed after a falling edge of scan_clk");
      if (csr_outputs !== csr_outputs_fall)
        pfe_bench::fail("a control port output changed after a falling edge of scan_clk");
    end
  end

  always @(posedge core_clock) begin
    bit taken;
    taken = 0;
    if (!rst_core_n) begin
      in_valid_drive <= #(DRIVE_PS * 1ps) 0;
      core_grace = 6;
    end else begin
      if (in_valid_drive && in_ready === 1'b1) begin
        taken = 1;
        if (!intake_enabled)
          pfe_bench::fail("intake beat taken while the engine is idle");
        if (intake_data.size() > 0) begin
          void'(intake_data.pop_front());
          void'(intake_last.pop_front());
        end
        intake_taken++;
        if (record_times)
          intake_time.push_back($realtime);
      end
      if (!in_valid_drive || taken) begin
        if (intake_data.size() > 0 && !pfe_bench::chance(intake_gap_percent)) begin
          in_valid_drive <= #(DRIVE_PS * 1ps) 1;
          in_data <= #(DRIVE_PS * 1ps) intake_data[0];
          in_last <= #(DRIVE_PS * 1ps) intake_last[0];
        end else begin
          in_valid_drive <= #(DRIVE_PS * 1ps) 0;
        end
      end
    end

    // check the engine stays closed while idle
    if (core_grace > 0)
      core_grace--;
    else if (checks_on && rst_core_n && !intake_enabled && in_ready !== 1'b0)
      pfe_bench::fail($sformatf("in_ready is %b while the engine is idle", in_ready));
    if (checks_on && $isunknown(in_ready))
      pfe_bench::fail("in_ready is unknown");
  end

  always @(posedge fab_clock) begin
    bit ready;

    if (!rst_fab_n)
      fab_low_cycles++;
    else
      fab_low_cycles = 0;

    if (checks_on) begin
      // take the beat of this edge
      if (rst_fab_n && eg_valid === 1'b1 && eg_ready === 1'b1)
        pfe_bench::take_beat();

      // check a beat on offer holds until taken
      if (fab_reset_flag || !rst_fab_n) begin
        if (rst_fab_n)
          fab_reset_flag = 0;
      end else if (eg_pending) begin
        if (eg_valid !== 1'b1)
          pfe_bench::fail("eg_valid fell before the beat was taken");
        else if (eg_data !== eg_pending_data || eg_die !== eg_pending_die || eg_kind !== eg_pending_kind ||
                 eg_last !== eg_pending_last)
          pfe_bench::fail("egress beat changed before it was taken");
      end
      eg_pending = rst_fab_n && eg_valid === 1'b1 && eg_ready !== 1'b1;
      eg_pending_data = eg_data;
      eg_pending_die = eg_die;
      eg_pending_kind = eg_kind;
      eg_pending_last = eg_last;

      if ($isunknown(eg_valid))
        pfe_bench::fail("eg_valid is unknown");
      else if (eg_valid && $isunknown({eg_data, eg_die, eg_kind, eg_last}))
        pfe_bench::fail("egress beat has unknown bits");
      if (fab_low_cycles >= 6 && eg_valid !== 1'b0)
        pfe_bench::fail("eg_valid is high in the clk_fab reset");
    end

    // count egress gaps inside a flush while the fabric is ready
    if (checks_on && rst_fab_n && eg_ready === 1'b1 && eg_valid !== 1'b1 && expected.size() > 0 &&
        (received_rows > 0 || pages_received > flush_pages_base)) begin
      idle_cycles++;
      if (record_times && idle_page != expected[0]) begin
        idle_page = expected[0];
        $display("egress idle at row %0d of %s", received_rows, idle_page.describe());
      end
    end

    // drive eg_ready for the next edge
    case (eg_mode)
      EG_RANDOM: ready = pfe_bench::chance(eg_percent);
      EG_HOLD:   ready = 0;
      EG_PATTERN: begin
        ready = eg_pattern[eg_pattern_step];
        eg_pattern_step = (eg_pattern_step + 1) % eg_pattern_length;
      end
      default:   ready = 1;
    endcase
    if (eg_hold_last && expected.size() == 1 && received_rows == 511)
      ready = 0;
    eg_ready_drive <= #(DRIVE_PS * 1ps) ready;
  end

  always @(posedge fab_clock) begin
    bit side_zero;
    bit side_free;

    if (!rst_fab_n) begin
      fab_high_cycles = 0;
      fab_reset_done = 1;
      if (fab_low_cycles >= 6)
        fab_reset_acted = 1;
    end else begin
      fab_high_cycles++;
    end

    // compare with the inputs of two edges ago
    if (rr_cycles >= 3 && rr_out_data !== rr_data_2)
      pfe_bench::fail("rr_out_data differs from rr_in_data two cycles earlier");
    if (fab_reset_acted) begin
      side_zero = fab_low_cycles >= 6 || (rst_fab_n && fab_reset_done && fab_high_cycles <= 2);
      side_free = !rst_fab_n || (fab_reset_done && fab_high_cycles <= 10);
      if (side_zero && rr_out_side !== '0)
        pfe_bench::fail($sformatf("rr_out_side is %h, %s, %0d cycles into the clk_fab reset", rr_out_side,
                                  rr_out_side === rr_side_2 ? "the delayed input" : "not the delayed input",
                                  fab_low_cycles));
      else if (!side_zero && !side_free && rr_out_side !== rr_side_2)
        pfe_bench::fail("rr_out_side differs from rr_in_side two cycles earlier");
      else if (side_free && rr_out_side !== '0 && rr_out_side !== rr_side_2)
        pfe_bench::fail("rr_out_side is neither zero nor the delayed input after a clk_fab reset");
    end

    rr_data_2 = rr_data_1;
    rr_side_2 = rr_side_1;
    rr_data_1 = rr_in_data;
    rr_side_1 = rr_in_side;
    rr_cycles++;
    rr_in_data <= #(DRIVE_PS * 1ps) {pfe_bench::random_row(), pfe_bench::random_row()};
    rr_in_side <= #(DRIVE_PS * 1ps) pfe_bench::random_word();
  end

  always @(posedge csr_clock) begin
    if (!rst_csr_n)
      csr_low_cycles++;
    else
      csr_low_cycles = 0;
    if (csr_low_cycles >= 6 && {csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid} !== '0)
      pfe_bench::fail("control port ready or valid high in the clk_csr reset");
    if (checks_on && $isunknown({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq}))
      pfe_bench::fail("control port output is unknown");
  end

  // AXI4-Lite master: one write and one read in flight
  always @(posedge csr_clock) begin
    if (!rst_csr_n) begin
      csr_awvalid <= #(DRIVE_PS * 1ps) 0;
      csr_wvalid <= #(DRIVE_PS * 1ps) 0;
      csr_arvalid <= #(DRIVE_PS * 1ps) 0;
      write_phase = 0;
      read_phase = 0;
    end else begin
      case (write_phase)
        0: if (write_pending) begin
          csr_awaddr <= #(DRIVE_PS * 1ps) write_address;
          csr_wdata <= #(DRIVE_PS * 1ps) write_value;
          csr_wstrb <= #(DRIVE_PS * 1ps) write_strobe;
          csr_awvalid <= #(DRIVE_PS * 1ps) 1;
          csr_wvalid <= #(DRIVE_PS * 1ps) 1;
          write_phase = 1;
          write_cycles = 0;
        end
        1: begin
          if (csr_awready !== csr_wready)
            pfe_bench::fail("csr_awready and csr_wready differ");
          if (csr_awready === 1'b1 && csr_wready === 1'b1) begin
            csr_awvalid <= #(DRIVE_PS * 1ps) 0;
            csr_wvalid <= #(DRIVE_PS * 1ps) 0;
            write_accept_time = $realtime;
            write_accepts++;
            write_phase = 2;
            write_cycles = 0;
          end else if (++write_cycles == 2000) begin
            pfe_bench::fail($sformatf("write of %h not taken", write_address));
            write_phase = 2;
          end
        end
        default: begin
          write_cycles++;
          if (csr_bvalid === 1'b1 || write_cycles == 16) begin
            if (write_cycles != 1) begin
              late_responses++;
              if (late_responses == 1)
                pfe_bench::fail($sformatf("write response to %h after %0d cycles, not in the next cycle",
                                          write_address, write_cycles));
            end
            write_result = csr_bresp;
            write_responses++;
            write_pending = 0;
            write_phase = 0;
          end
        end
      endcase

      case (read_phase)
        0: if (read_pending) begin
          csr_araddr <= #(DRIVE_PS * 1ps) read_address;
          csr_arvalid <= #(DRIVE_PS * 1ps) 1;
          read_phase = 1;
          read_cycles = 0;
        end
        1: begin
          if (csr_arready === 1'b1) begin
            csr_arvalid <= #(DRIVE_PS * 1ps) 0;
            read_accept_time = $realtime;
            read_accepts++;
            read_phase = 2;
            read_cycles = 0;
          end else if (++read_cycles == 2000) begin
            pfe_bench::fail($sformatf("read of %h not taken", read_address));
            read_phase = 2;
          end
        end
        default: begin
          read_cycles++;
          if (csr_rvalid === 1'b1 || read_cycles == 16) begin
            if (read_cycles != 1)
              pfe_bench::fail($sformatf("read data of %h after %0d cycles, not in the next cycle", read_address,
                                        read_cycles));
            read_result = csr_rdata;
            read_result_resp = csr_rresp;
            read_responses++;
            read_pending = 0;
            read_phase = 0;
          end
        end
      endcase
    end
  end

  // main

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    random_state ^= 64'(seed) * 64'h2545F4914F6CDD1D;
    if (random_state == 0)
      random_state = 1;
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    $display("run %s seed %0d, clk_core period %0d ps", test_name, seed, core_low_ps + core_high_ps);

    // check the model's CRC against the CRC-32C check value
    if (pfe_crc32c::of_string("123456789") != 32'hE3069283)
      pfe_bench::fail("CRC-32C of the check string is wrong");

    // raise the power-fail request before the power-on reset in the run that checks it
    if (test_name == "reset_core")
      pfail_req = 1;

    // power-on reset of all three domains
    // The design's assertions stay off until the reset has passed every reset synchronizer,
    // because the synchronized resets are unknown for their first three clock edges.
    $assertoff;
    #(RESET_PS * 1ps);
    $asserton;
    rst_core_n = 1;
    rst_csr_n = 1;
    rst_fab_n = 1;
    repeat (8)
      @(posedge core_clock);
    checks_on = 1;

    pfe_bench::csr_read(ADDR_ID);
    if (csr_data[31:8] !== 24'h50FE01 || csr_data[3:0] < 4 || csr_data[3:0] > 8)
      pfe_bench::fail($sformatf("ID register is %h", csr_data));
    else
      slots = int'(csr_data[3:0]);
    $display("SLOTS %0d", slots);

    case (test_name)
      "workload":   pfe_bench::test_workload();
      "boundary":   pfe_bench::test_boundary();
      "frames": begin
        pfe_bench::test_frames();
        pfe_bench::test_event_pairs();
      end
      "stalls":     pfe_bench::test_stalls();
      "eos":        pfe_bench::test_eos();
      "csr":        pfe_bench::test_csr();
      "reset_core": begin
        pfe_bench::test_pfail_held();
        pfe_bench::test_reset_core();
      end
      "reset_fab":  pfe_bench::test_reset_fab();
      "reset_csr":  pfe_bench::test_reset_csr();
      "reset_all":  pfe_bench::test_reset_all();
      "passthru":   pfe_bench::test_passthru();
      "rebuild":    pfe_bench::test_rebuild();
      default:      pfe_bench::fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20)
      @(posedge fab_clock);
    if (expected.size() != 0 && !core_cut)
      pfe_bench::fail($sformatf("%0d pages never received", expected.size()));
    if (late_responses > 0)
      $display("%0d write responses came late", late_responses);
    $display("run %s: %0d flushes, %0d pages received, %0d errors", test_name, flush_count, pages_received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(400us);
    pfe_bench::fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
