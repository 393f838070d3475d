// Control and status registers
module pfe_csr #(
  parameter int SLOTS = 6
) (
  input  logic        clk,
  input  logic        csr_rst,
  input  logic        core_rst,

  // AXI4-Lite slave
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        irq,

  // flush sequencer (clk_core)
  input  logic        busy,
  input  logic        done_tgl,
  input  logic        frame_err_tgl,
  input  logic        order_err_tgl,
  input  logic [31:0] cnt_pages,
  input  logic [31:0] cnt_chunks,
  input  logic [31:0] cnt_stripes,
  input  logic [31:0] cnt_records,
  output logic [39:0] order_table,
  output logic        start_tgl
);

  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CTRL    = 10'h001;
  localparam logic [9:0] WORD_STATUS  = 10'h002;
  localparam logic [9:0] WORD_ORDER0  = 10'h004;
  localparam logic [9:0] WORD_ORDER1  = 10'h005;
  localparam logic [9:0] WORD_PAGES   = 10'h008;
  localparam logic [9:0] WORD_CHUNKS  = 10'h009;
  localparam logic [9:0] WORD_STRIPES = 10'h00A;
  localparam logic [9:0] WORD_RECORDS = 10'h00B;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [31:0] ID_VALUE = {16'h50FE, 8'h01, 4'h0, 4'(SLOTS)};

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;
  logic        write_do;
  logic        write_next_aw_held;
  logic        write_next_w_held;
  logic        write_next_bvalid;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  logic        irq_en;
  logic        status_done;
  logic        status_frame_err;
  logic        status_order_err;
  logic [31:0] order0;
  logic [7:0]  order1;

  logic [1:0]  event_mask_count;
  logic        event_mask;
  logic        done_seen;
  logic        frame_err_seen;
  logic        order_err_seen;
  logic        done_event;
  logic        frame_err_event;
  logic        order_err_event;

  logic        write_ctrl;
  logic        write_status;
  logic        write_order0;
  logic        write_order1;
  logic        clear_done;
  logic        clear_frame_err;
  logic        clear_order_err;

  function automatic logic word_mapped(input logic [9:0] word);
    case (word)
      WORD_ID, WORD_CTRL, WORD_STATUS, WORD_ORDER0, WORD_ORDER1,
      WORD_PAGES, WORD_CHUNKS, WORD_STRIPES, WORD_RECORDS: word_mapped = 1'b1;
      default: word_mapped = 1'b0;
    endcase
  endfunction

  // Ready outputs come from registers, because a combinational path from
  // valid to ready would not fit in the port budget. Every channel is
  // held idle in the reset cycles.
  assign csr_awready = awready_q & ~csr_rst;
  assign csr_wready = wready_q & ~csr_rst;
  assign csr_bvalid = bvalid_q & ~csr_rst;
  assign csr_arready = arready_q & ~csr_rst;
  assign csr_rvalid = rvalid_q & ~csr_rst;

  assign aw_fire = csr_awvalid & csr_awready;
  assign w_fire = csr_wvalid & csr_wready;
  assign ar_fire = csr_arvalid & csr_arready;

  // write address and data, from the port or the holding registers
  assign write_do = (aw_held | aw_fire) & (w_held | w_fire);
  assign write_word = aw_held ? aw_word_held : csr_awaddr[11:2];
  assign write_data = w_held ? w_data_held : csr_wdata;
  assign write_strb = w_held ? w_strb_held : csr_wstrb;

  assign write_next_aw_held = (aw_held | aw_fire) & ~write_do;
  assign write_next_w_held = (w_held | w_fire) & ~write_do;
  assign write_next_bvalid = write_do | (bvalid_q & ~csr_bready);

  // write channel
  always_ff @(posedge clk) begin
    if (csr_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      csr_bresp <= RESP_OKAY;
    end else begin
      aw_held <= write_next_aw_held;
      w_held <= write_next_w_held;
      bvalid_q <= write_next_bvalid;
      awready_q <= ~write_next_aw_held & ~write_next_bvalid;
      wready_q <= ~write_next_w_held & ~write_next_bvalid;
      if (write_do) begin
        csr_bresp <= word_mapped(write_word) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // hold a lone address or data beat
  always_ff @(posedge clk) begin
    if (aw_fire) begin
      aw_word_held <= csr_awaddr[11:2];
    end
    if (w_fire) begin
      w_data_held <= csr_wdata;
      w_strb_held <= csr_wstrb;
    end
  end

  // decode register writes
  assign write_ctrl = write_do & (write_word == WORD_CTRL);
  assign write_status = write_do & (write_word == WORD_STATUS);
  assign write_order0 = write_do & (write_word == WORD_ORDER0);
  assign write_order1 = write_do & (write_word == WORD_ORDER1);

  // write-one-to-clear status bits
  assign clear_done = write_status & write_strb[0] & write_data[1];
  assign clear_frame_err = write_status & write_strb[0] & write_data[2];
  assign clear_order_err = write_status & write_strb[0] & write_data[3];

  // Toggle receivers copy the sender during either reset and for two
  // cycles after both end, so a reset of one side makes no event.
  assign event_mask = csr_rst | core_rst | (event_mask_count != 2'd0);
  assign done_event = ~event_mask & (done_tgl ^ done_seen);
  assign frame_err_event = ~event_mask & (frame_err_tgl ^ frame_err_seen);
  assign order_err_event = ~event_mask & (order_err_tgl ^ order_err_seen);

  always_ff @(posedge clk) begin
    if (csr_rst | core_rst) begin
      event_mask_count <= 2'd2;
    end else if (event_mask_count != 2'd0) begin
      event_mask_count <= event_mask_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    done_seen <= done_tgl;
    frame_err_seen <= frame_err_tgl;
    order_err_seen <= order_err_tgl;
  end

  // BUSY stays set until the DONE event has arrived, so a read never sees
  // the flush ended without DONE.
  logic busy_view;

  assign busy_view = busy | (done_tgl ^ done_seen);

  // START command toggle, dropped while busy or in a core reset
  always_ff @(posedge clk) begin
    if (csr_rst | core_rst) begin
      start_tgl <= 1'b0;
    end else if (write_ctrl & write_strb[0] & write_data[0] & ~busy_view) begin
      start_tgl <= ~start_tgl;
    end
  end

  // control and status, a new event wins over a clear
  always_ff @(posedge clk) begin
    if (csr_rst) begin
      irq_en <= 1'b0;
      status_done <= 1'b0;
      status_frame_err <= 1'b0;
      status_order_err <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (write_ctrl & write_strb[0]) begin
        irq_en <= write_data[1];
      end
      status_done <= done_event | (status_done & ~clear_done);
      status_frame_err <= frame_err_event | (status_frame_err & ~clear_frame_err);
      status_order_err <= order_err_event | (status_order_err & ~clear_order_err);
      irq <= irq_en & status_done;
    end
  end

  // die order table
  always_ff @(posedge clk) begin
    if (csr_rst) begin
      order0 <= 32'h7654_3210;
      order1 <= 8'h98;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write_order0 & write_strb[i]) begin
          order0[8*i +: 8] <= write_data[8*i +: 8];
        end
      end
      if (write_order1 & write_strb[0]) begin
        order1 <= write_data[7:0];
      end
    end
  end

  assign order_table = {order1, order0};

  // read mux
  assign read_word = csr_araddr[11:2];

  always_comb begin
    case (read_word)
      WORD_ID:      read_value = ID_VALUE;
      WORD_CTRL:    read_value = {30'd0, irq_en, 1'b0};
      WORD_STATUS:  read_value = {28'd0, status_order_err, status_frame_err, status_done, busy_view};
      WORD_ORDER0:  read_value = order0;
      WORD_ORDER1:  read_value = {24'd0, order1};
      WORD_PAGES:   read_value = cnt_pages;
      WORD_CHUNKS:  read_value = cnt_chunks;
      WORD_STRIPES: read_value = cnt_stripes;
      WORD_RECORDS: read_value = cnt_records;
      default:      read_value = 32'd0;
    endcase
  end

  // read channel
  always_ff @(posedge clk) begin
    if (csr_rst) begin
      rvalid_q <= 1'b0;
      arready_q <= 1'b0;
      csr_rdata <= '0;
      csr_rresp <= RESP_OKAY;
    end else begin
      if (ar_fire) begin
        rvalid_q <= 1'b1;
        arready_q <= 1'b0;
        csr_rdata <= read_value;
        csr_rresp <= word_mapped(read_word) ? RESP_OKAY : RESP_SLVERR;
      end else if (rvalid_q & csr_rready) begin
        rvalid_q <= 1'b0;
        arready_q <= 1'b1;
      end else begin
        arready_q <= ~rvalid_q;
      end
    end
  end

endmodule
