// Power-fail flush engine
module pfe #(
  parameter int SLOTS = 6
) (
  // clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_csr,
  input  logic         clk_fab,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_csr_n,
  input  logic         rst_fab_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // intake
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  // pass-through
  input  logic [511:0] rr_in_data,
  input  logic [31:0]  rr_in_side,
  output logic [511:0] rr_out_data,
  output logic [31:0]  rr_out_side,

  // egress
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic [3:0]   eg_die,
  output logic [1:0]   eg_kind,
  output logic         eg_last,

  // control port
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq,

  // power-fail request
  input  logic         pfail_req
);

  // clocks
  logic core_clk;
  logic csr_clk;
  logic fab_clk;

  pfe_clock_mux u_mux_core (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .sel      (test_mode),
    .clk_out  (core_clk)
  );

  pfe_clock_mux u_mux_csr (
    .clk_func (clk_csr),
    .clk_test (scan_clk),
    .sel      (test_mode),
    .clk_out  (csr_clk)
  );

  pfe_clock_mux u_mux_fab (
    .clk_func (clk_fab),
    .clk_test (scan_clk),
    .sel      (test_mode),
    .clk_out  (fab_clk)
  );

  // reset synchronizers
  logic core_rst;
  logic core_fab_rst;
  logic csr_rst;
  logic fab_rst;
  logic fab_core_rst;

  pfe_reset_sync u_rst_core (
    .clk      (core_clk),
    .rst_n_in (rst_core_n),
    .rst      (core_rst)
  );

  pfe_reset_sync u_rst_core_fab (
    .clk      (core_clk),
    .rst_n_in (rst_fab_n),
    .rst      (core_fab_rst)
  );

  pfe_reset_sync u_rst_csr (
    .clk      (csr_clk),
    .rst_n_in (rst_csr_n),
    .rst      (csr_rst)
  );

  pfe_reset_sync u_rst_fab (
    .clk      (fab_clk),
    .rst_n_in (rst_fab_n),
    .rst      (fab_rst)
  );

  pfe_reset_sync u_rst_fab_core (
    .clk      (fab_clk),
    .rst_n_in (rst_core_n),
    .rst      (fab_core_rst)
  );

  // power-fail request
  // The synchronizer has no reset, so that its output follows the pin's level
  // through a clk_core reset.
  logic pfail;

  pfe_sync #(
    .WIDTH (1)
  ) u_pfail_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (pfail_req),
    .q   (pfail)
  );

  // flush control
  logic              flush_start;
  logic              flush_active;
  logic              flush_busy;
  logic [SLOTS-1:0]  slot_free;
  logic              parity_free;
  logic [39:0]       order_table;
  logic [39:0]       order;
  logic              start_tgl;
  logic              done_tgl;
  logic              frame_err_tgl;
  logic              order_err_tgl;
  logic [31:0]       cnt_pages;
  logic [31:0]       cnt_chunks;
  logic [31:0]       cnt_stripes;
  logic [31:0]       cnt_records;

  // intake to fill pointer
  logic         ib_valid;
  logic         ib_ready;
  logic [255:0] ib_data;
  logic [5:0]   ib_bytes;
  logic         ib_cstart;
  logic [63:0]  ib_lba;
  logic         ib_eos;
  logic         chunk_taken;
  logic         frame_err;

  pfe_intake u_intake (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .start     (flush_start),
    .active    (flush_active),
    .ib_valid  (ib_valid),
    .ib_ready  (ib_ready),
    .ib_data   (ib_data),
    .ib_bytes  (ib_bytes),
    .ib_cstart (ib_cstart),
    .ib_lba    (ib_lba),
    .ib_eos    (ib_eos),
    .chunk     (chunk_taken),
    .frame_err (frame_err)
  );

  // fill pointer
  logic         hold_parity;
  logic         hold_extent;
  logic         fc_valid;
  logic [255:0] fc_data;
  logic [5:0]   fc_bytes;
  logic [4:0]   fc_split;
  logic [8:0]   fc_row;
  logic [2:0]   fc_page;
  logic         fc_wrap;
  logic         fc_cstart;
  logic         fc_pad;
  logic         fc_close;
  logic [3:0]   fc_pages;
  logic         page_take;
  logic [2:0]   page_take_index;
  logic         stripe_close;
  logic [3:0]   close_pages;
  logic         eos_done;
  logic         ck_valid;
  logic         ck_close;
  logic [63:0]  ck_lba;
  logic [2:0]   ck_page;
  logic [13:0]  ck_offset;
  logic [3:0]   ck_pages;
  logic [15:0]  ck_stripe;

  pfe_fill #(
    .SLOTS (SLOTS)
  ) u_fill (
    .clk             (core_clk),
    .rst             (core_rst),
    .ib_valid        (ib_valid),
    .ib_ready        (ib_ready),
    .ib_data         (ib_data),
    .ib_bytes        (ib_bytes),
    .ib_cstart       (ib_cstart),
    .ib_lba          (ib_lba),
    .ib_eos          (ib_eos),
    .start           (flush_start),
    .slot_free       (slot_free),
    .parity_free     (parity_free),
    .hold_parity     (hold_parity),
    .hold_extent     (hold_extent),
    .fc_valid        (fc_valid),
    .fc_data         (fc_data),
    .fc_bytes        (fc_bytes),
    .fc_split        (fc_split),
    .fc_row          (fc_row),
    .fc_page         (fc_page),
    .fc_wrap         (fc_wrap),
    .fc_cstart       (fc_cstart),
    .fc_pad          (fc_pad),
    .fc_close        (fc_close),
    .fc_pages        (fc_pages),
    .page_take       (page_take),
    .page_take_index (page_take_index),
    .stripe_close    (stripe_close),
    .close_pages     (close_pages),
    .eos_done        (eos_done),
    .ck_valid        (ck_valid),
    .ck_close        (ck_close),
    .ck_lba          (ck_lba),
    .ck_page         (ck_page),
    .ck_offset       (ck_offset),
    .ck_pages        (ck_pages),
    .ck_stripe       (ck_stripe)
  );

  // funnel bus, one stage per column pair
  logic         fb_valid  [3];
  logic [255:0] fb_data   [3];
  logic [31:0]  fb_mask   [3];
  logic [4:0]   fb_split  [3];
  logic [8:0]   fb_row    [3];
  logic [2:0]   fb_page   [3];
  logic         fb_wrap   [3];
  logic         fb_cstart [3];
  logic         fb_pad    [3];
  logic         fb_close  [3];
  logic [3:0]   fb_pages  [3];

  pfe_funnel u_funnel (
    .clk       (core_clk),
    .rst       (core_rst),
    .fc_valid  (fc_valid),
    .fc_data   (fc_data),
    .fc_bytes  (fc_bytes),
    .fc_split  (fc_split),
    .fc_row    (fc_row),
    .fc_page   (fc_page),
    .fc_wrap   (fc_wrap),
    .fc_cstart (fc_cstart),
    .fc_pad    (fc_pad),
    .fc_close  (fc_close),
    .fc_pages  (fc_pages),
    .fbA_valid  (fb_valid[0]),
    .fbA_data   (fb_data[0]),
    .fbA_mask   (fb_mask[0]),
    .fbA_split  (fb_split[0]),
    .fbA_row    (fb_row[0]),
    .fbA_page   (fb_page[0]),
    .fbA_wrap   (fb_wrap[0]),
    .fbA_cstart (fb_cstart[0]),
    .fbA_pad    (fb_pad[0]),
    .fbA_close  (fb_close[0]),
    .fbA_pages  (fb_pages[0]),
    .fbB_valid  (fb_valid[1]),
    .fbB_data   (fb_data[1]),
    .fbB_mask   (fb_mask[1]),
    .fbB_split  (fb_split[1]),
    .fbB_row    (fb_row[1]),
    .fbB_page   (fb_page[1]),
    .fbB_wrap   (fb_wrap[1]),
    .fbB_cstart (fb_cstart[1]),
    .fbB_pad    (fb_pad[1]),
    .fbB_close  (fb_close[1]),
    .fbB_pages  (fb_pages[1]),
    .fbC_valid  (fb_valid[2]),
    .fbC_data   (fb_data[2]),
    .fbC_mask   (fb_mask[2]),
    .fbC_split  (fb_split[2]),
    .fbC_row    (fb_row[2]),
    .fbC_page   (fb_page[2]),
    .fbC_wrap   (fb_wrap[2]),
    .fbC_cstart (fb_cstart[2]),
    .fbC_pad    (fb_pad[2]),
    .fbC_close  (fb_close[2]),
    .fbC_pages  (fb_pages[2])
  );

  // egress reads and read data of every source
  logic [SLOTS-1:0] slot_er_valid;
  logic [7:0]       slot_er_addr [SLOTS];
  logic [511:0]     slot_rd_data [SLOTS];
  logic             parity_er_valid;
  logic [7:0]       parity_er_addr;
  logic [511:0]     parity_rd_data;
  logic             map_er_valid;
  logic [7:0]       map_er_addr;
  logic [511:0]     map_rd_data;

  // parity reads of slots 0 and 1
  logic       pr_req0;
  logic       pr_req1;
  logic [7:0] pr_addr;
  logic       pr_gnt0;
  logic       pr_gnt1;

  // die slots
  logic [SLOTS-1:0] page_done;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    localparam int STAGE = (k < 2) ? 0 : (k < 5) ? 1 : 2;

    logic slot_pr_req;
    logic slot_pr_gnt;

    if (k == 0) begin : g_pr
      assign slot_pr_req = pr_req0;
      assign pr_gnt0 = slot_pr_gnt;
    end else if (k == 1) begin : g_pr
      assign slot_pr_req = pr_req1;
      assign pr_gnt1 = slot_pr_gnt;
    end else begin : g_pr
      assign slot_pr_req = 1'b0;
    end

    pfe_slot #(
      .INDEX (k),
      .SLOTS (SLOTS)
    ) u_slot (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .test_hold (scan_en),
      .fb_valid  (fb_valid[STAGE]),
      .fb_data   (fb_data[STAGE]),
      .fb_mask   (fb_mask[STAGE]),
      .fb_split  (fb_split[STAGE]),
      .fb_row    (fb_row[STAGE]),
      .fb_page   (fb_page[STAGE]),
      .fb_wrap   (fb_wrap[STAGE]),
      .fb_cstart (fb_cstart[STAGE]),
      .fb_pad    (fb_pad[STAGE]),
      .page_done (page_done[k]),
      .er_valid  (slot_er_valid[k]),
      .er_addr   (slot_er_addr[k]),
      .pr_req    (slot_pr_req),
      .pr_addr   (pr_addr),
      .pr_gnt    (slot_pr_gnt),
      .rd_data   (slot_rd_data[k])
    );
  end

  // parity
  logic parity_done;
  logic slots_read;

  pfe_parity #(
    .SLOTS (SLOTS)
  ) u_parity (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_hold   (scan_en),
    .fbA_valid   (fb_valid[0]),
    .fbA_data    (fb_data[0]),
    .fbA_mask    (fb_mask[0]),
    .fbA_split   (fb_split[0]),
    .fbA_row     (fb_row[0]),
    .fbA_page    (fb_page[0]),
    .fbA_wrap    (fb_wrap[0]),
    .fbA_cstart  (fb_cstart[0]),
    .fbA_pad     (fb_pad[0]),
    .fbA_close   (fb_close[0]),
    .fbA_pages   (fb_pages[0]),
    .parity_free (parity_free),
    .hold        (hold_parity),
    .pr_req0     (pr_req0),
    .pr_req1     (pr_req1),
    .pr_addr     (pr_addr),
    .pr_gnt0     (pr_gnt0),
    .pr_gnt1     (pr_gnt1),
    .slot0_data  (slot_rd_data[0]),
    .slot1_data  (slot_rd_data[1]),
    .er_valid    (parity_er_valid),
    .er_addr     (parity_er_addr),
    .rd_data     (parity_rd_data),
    .parity_done (parity_done),
    .slots_read  (slots_read)
  );

  // map records
  logic map_ready;
  logic map_release;
  logic record_written;

  pfe_extent #(
    .SLOTS (SLOTS)
  ) u_extent (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_hold   (scan_en),
    .ck_valid    (ck_valid),
    .ck_close    (ck_close),
    .ck_lba      (ck_lba),
    .ck_page     (ck_page),
    .ck_offset   (ck_offset),
    .ck_pages    (ck_pages),
    .ck_stripe   (ck_stripe),
    .hold        (hold_extent),
    .start       (flush_start),
    .order       (order),
    .map_ready   (map_ready),
    .map_release (map_release),
    .er_valid    (map_er_valid),
    .er_addr     (map_er_addr),
    .rd_data     (map_rd_data),
    .record      (record_written)
  );

  // flush sequencer
  logic       pg_valid;
  logic       pg_ready;
  logic [1:0] pg_kind;
  logic [3:0] pg_src;
  logic [3:0] pg_die;
  logic       page_accepted;
  logic       eg_restart;

  pfe_flush #(
    .SLOTS (SLOTS)
  ) u_flush (
    .clk             (core_clk),
    .rst             (core_rst),
    .csr_rst         (csr_rst),
    .pfail           (pfail),
    .start_tgl       (start_tgl),
    .order_table     (order_table),
    .order           (order),
    .start           (flush_start),
    .active          (flush_active),
    .busy            (flush_busy),
    .slot_free       (slot_free),
    .parity_free     (parity_free),
    .page_take       (page_take),
    .page_take_index (page_take_index),
    .stripe_close    (stripe_close),
    .close_pages     (close_pages),
    .eos_done        (eos_done),
    .page_done       (page_done),
    .parity_done     (parity_done),
    .slots_read      (slots_read),
    .map_ready       (map_ready),
    .map_release     (map_release),
    .pg_valid        (pg_valid),
    .pg_ready        (pg_ready),
    .pg_kind         (pg_kind),
    .pg_src          (pg_src),
    .pg_die          (pg_die),
    .page_accepted   (page_accepted),
    .restart         (eg_restart),
    .done_tgl        (done_tgl),
    .frame_err_tgl   (frame_err_tgl),
    .order_err_tgl   (order_err_tgl),
    .frame_err       (frame_err),
    .chunk           (chunk_taken),
    .record          (record_written),
    .cnt_pages       (cnt_pages),
    .cnt_chunks      (cnt_chunks),
    .cnt_stripes     (cnt_stripes),
    .cnt_records     (cnt_records)
  );

  // egress reader
  logic         wr_valid;
  logic [511:0] wr_data;
  logic [3:0]   wr_die;
  logic [1:0]   wr_kind;
  logic         wr_last;
  logic [3:0]   fifo_free;

  pfe_gather #(
    .SLOTS (SLOTS)
  ) u_gather (
    .clk             (core_clk),
    .rst             (core_rst),
    .pg_valid        (pg_valid),
    .pg_ready        (pg_ready),
    .pg_kind         (pg_kind),
    .pg_src          (pg_src),
    .pg_die          (pg_die),
    .slot_er_valid   (slot_er_valid),
    .slot_er_addr    (slot_er_addr),
    .slot_rd_data    (slot_rd_data),
    .parity_er_valid (parity_er_valid),
    .parity_er_addr  (parity_er_addr),
    .parity_rd_data  (parity_rd_data),
    .map_er_valid    (map_er_valid),
    .map_er_addr     (map_er_addr),
    .map_rd_data     (map_rd_data),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_die          (wr_die),
    .wr_kind         (wr_kind),
    .wr_last         (wr_last),
    .fifo_free       (fifo_free),
    .restart         (eg_restart)
  );

  // egress FIFO
  logic         rd_valid;
  logic [511:0] rd_data;
  logic [3:0]   rd_die;
  logic [1:0]   rd_kind;
  logic         rd_last;
  logic         rd_pop;
  logic         page_done_fab;

  pfe_egress_fifo u_fifo (
    .wclk          (core_clk),
    .core_rst      (core_rst),
    .core_fab_rst  (core_fab_rst),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_die        (wr_die),
    .wr_kind       (wr_kind),
    .wr_last       (wr_last),
    .fifo_free     (fifo_free),
    .restart       (eg_restart),
    .page_accepted (page_accepted),
    .rclk          (fab_clk),
    .fab_rst       (fab_rst),
    .fab_core_rst  (fab_core_rst),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_die        (rd_die),
    .rd_kind       (rd_kind),
    .rd_last       (rd_last),
    .rd_pop        (rd_pop),
    .page_done_fab (page_done_fab)
  );

  // egress port
  pfe_egress u_egress (
    .clk           (fab_clk),
    .fab_rst       (fab_rst),
    .fab_core_rst  (fab_core_rst),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_die        (rd_die),
    .rd_kind       (rd_kind),
    .rd_last       (rd_last),
    .rd_pop        (rd_pop),
    .page_done_fab (page_done_fab),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_die        (eg_die),
    .eg_kind       (eg_kind),
    .eg_last       (eg_last)
  );

  // pass-through
  pfe_passthru u_passthru (
    .clk         (fab_clk),
    .rst         (fab_rst),
    .rr_in_data  (rr_in_data),
    .rr_in_side  (rr_in_side),
    .rr_out_data (rr_out_data),
    .rr_out_side (rr_out_side)
  );

  // control and status registers
  pfe_csr #(
    .SLOTS (SLOTS)
  ) u_csr (
    .clk           (csr_clk),
    .csr_rst       (csr_rst),
    .core_rst      (core_rst),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .irq           (csr_irq),
    .order_table   (order_table),
    .start_tgl     (start_tgl),
    .busy          (flush_busy),
    .done_tgl      (done_tgl),
    .frame_err_tgl (frame_err_tgl),
    .order_err_tgl (order_err_tgl),
    .cnt_pages     (cnt_pages),
    .cnt_chunks    (cnt_chunks),
    .cnt_stripes   (cnt_stripes),
    .cnt_records   (cnt_records)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
