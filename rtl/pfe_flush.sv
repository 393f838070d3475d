// Flush sequencer
module pfe_flush #(
  parameter int SLOTS = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             csr_rst,

  // flush start
  input  logic             pfail,
  input  logic             start_tgl,
  input  logic [39:0]      order_table,
  output logic [39:0]      order,
  output logic             start,
  output logic             active,
  output logic             busy,

  // slots and parity
  output logic [SLOTS-1:0] slot_free,
  output logic             parity_free,
  input  logic             page_take,
  input  logic [2:0]       page_take_index,
  input  logic             stripe_close,
  input  logic [3:0]       close_pages,
  input  logic             eos_done,
  input  logic [SLOTS-1:0] page_done,
  input  logic             parity_done,
  input  logic             slots_read,
  input  logic             map_ready,
  output logic             map_release,

  // egress
  output logic             pg_valid,
  input  logic             pg_ready,
  output logic [1:0]       pg_kind,
  output logic [3:0]       pg_src,
  output logic [3:0]       pg_die,
  input  logic             page_accepted,
  input  logic             restart,

  // status
  output logic             done_tgl,
  output logic             frame_err_tgl,
  output logic             order_err_tgl,
  input  logic             frame_err,
  input  logic             chunk,
  input  logic             record,
  output logic [31:0]      cnt_pages,
  output logic [31:0]      cnt_chunks,
  output logic [31:0]      cnt_stripes,
  output logic [31:0]      cnt_records
);

  localparam int ENTRIES = SLOTS + 2;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_PARITY = 2'd1;
  localparam logic [1:0] KIND_MAP = 2'd2;

  // mask the START toggle around either reset
  logic [1:0] mask_count;
  logic       masked;
  logic       start_seen;

  always_ff @(posedge clk) begin
    if (rst || csr_rst) begin
      mask_count <= 2'd2;
    end else if (mask_count != 2'd0) begin
      mask_count <= mask_count - 2'd1;
    end
  end

  assign masked = rst | csr_rst | (mask_count != 2'd0);

  always_ff @(posedge clk) begin
    start_seen <= start_tgl;
  end

  // pfail comes from a synchronizer without reset, so pfail_last follows the
  // pin's level through a reset and a level held through it starts no flush.
  logic pfail_last;
  logic request;
  logic launch;
  logic finish;

  always_ff @(posedge clk) begin
    pfail_last <= pfail;
  end

  assign request = ~rst & ((~masked & (start_tgl != start_seen)) | (pfail & ~pfail_last));

  // die order copy and its check
  logic [39:0] identity;
  logic        repeated;

  always_comb begin
    identity = order;
    for (int i = 0; i < ENTRIES; i++) begin
      identity[4 * i +: 4] = 4'(i);
    end
  end

  always_comb begin
    repeated = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (order[4 * i +: 4] == order[4 * j +: 4]) begin
          repeated = 1'b1;
        end
      end
    end
  end

  // start, run and end of a flush
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      active <= 1'b0;
      launch <= 1'b0;
      start <= 1'b0;
      order <= 40'h98_7654_3210;
    end else begin
      launch <= request & ~busy;
      start <= launch;
      if (request && !busy) begin
        busy <= 1'b1;
        order <= order_table;
      end
      if (launch) begin
        active <= 1'b1;
        if (repeated) begin
          order <= identity;
        end
      end
      if (finish) begin
        busy <= 1'b0;
        active <= 1'b0;
      end
    end
  end

  // hold events while the CSR receivers are masked
  // The receivers ignore toggles until two clk_csr cycles after both resets
  // end, so events are kept pending here for six clk_core cycles after that.
  // clk_csr samples a toggle once in two clk_core cycles, so a toggle that
  // changed in the last cycle keeps a new event pending for one more cycle:
  // no toggle changes twice within one clk_csr cycle.
  logic [2:0] event_hold_count;
  logic       event_hold;
  logic [2:0] event_now;
  logic [2:0] event_pending;
  logic [2:0] event_recent;
  logic [2:0] event_send;

  always_ff @(posedge clk) begin
    if (rst || csr_rst) begin
      event_hold_count <= 3'd6;
    end else if (event_hold_count != 3'd0) begin
      event_hold_count <= event_hold_count - 3'd1;
    end
  end

  assign event_hold = csr_rst | (event_hold_count != 3'd0);

  // bit 0 DONE, bit 1 FRAME_ERR, bit 2 ORDER_ERR
  assign event_now = {launch & repeated, frame_err, finish};
  assign event_send = (event_now | event_pending) & ~event_recent & {3{~event_hold}};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_pending <= '0;
    end else begin
      event_pending <= (event_now | event_pending) & ~event_send;
    end
  end

  // event toggles, reset from either side
  always_ff @(posedge clk) begin
    if (rst || csr_rst) begin
      event_recent <= '0;
      done_tgl <= 1'b0;
      frame_err_tgl <= 1'b0;
      order_err_tgl <= 1'b0;
    end else begin
      event_recent <= event_send;
      done_tgl <= done_tgl ^ event_send[0];
      frame_err_tgl <= frame_err_tgl ^ event_send[1];
      order_err_tgl <= order_err_tgl ^ event_send[2];
    end
  end

  // Count with the event pulses as enables, in two 16-bit halves. The
  // carry into the high half comes from a register that marks the low half
  // all ones, so no carry runs through all 32 bits in one cycle.
  logic [3:0]  count_event;
  logic [31:0] count [4];
  logic [3:0]  low_full;

  assign count_event = {record, stripe_close, chunk, page_accepted};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst || launch) begin
        count[i] <= '0;
        low_full[i] <= 1'b0;
      end else if (count_event[i]) begin
        count[i][15:0] <= count[i][15:0] + 16'd1;
        low_full[i] <= count[i][15:0] == 16'hFFFE;
        if (low_full[i]) begin
          count[i][31:16] <= count[i][31:16] + 16'd1;
        end
      end
    end
  end

  assign cnt_pages = count[0];
  assign cnt_chunks = count[1];
  assign cnt_stripes = count[2];
  assign cnt_records = count[3];

  // Page ring in egress order. Each page has a fixed position: a stripe of k
  // data pages takes k + 2 positions, D0 to Dk-1, parity and map. A slot is
  // reused only after its page has been accepted, so the newest ready page
  // lies at most SLOTS + 3 positions past the oldest page not yet accepted
  // and 16 positions are enough.
  logic [15:0]      ring_ready;
  logic [3:0]       ring_src [16];
  logic [1:0]       ring_kind [16];
  logic [3:0]       ring_die [16];
  logic [3:0]       accept;
  logic [3:0]       issue;

  // data pages arrive in page order
  logic [2:0]       done_index;
  logic             data_started;
  logic [3:0]       data_next;
  logic [3:0]       data_position;

  always_comb begin
    done_index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (page_done[k]) begin
        done_index = 3'(k);
      end
    end
  end

  assign data_position = (done_index == 3'd0 && data_started) ? data_next + 4'd2 : data_next;

  // Closed stripes keep the position of their parity page until both the
  // parity and the map event have used it. Those events are counted, so
  // that either may arrive before or after the close.
  logic [3:0] close_base;
  logic [3:0] closed_position [4];
  logic [2:0] closed_write;
  logic [2:0] parity_read;
  logic [2:0] map_read;
  logic [1:0] parity_events;
  logic [1:0] map_events;
  logic       parity_pop;
  logic       map_pop;
  logic [3:0] parity_position;
  logic [3:0] map_position;

  assign parity_pop = (parity_events != 2'd0) & (parity_read != closed_write);
  assign map_pop = (map_events != 2'd0) & (map_read != closed_write);
  assign parity_position = closed_position[parity_read[1:0]];
  assign map_position = closed_position[map_read[1:0]] + 4'd1;

  always_ff @(posedge clk) begin
    if (rst || launch) begin
      data_started <= 1'b0;
      data_next <= 4'd0;
      close_base <= 4'd0;
      closed_write <= 3'd0;
      parity_read <= 3'd0;
      map_read <= 3'd0;
      parity_events <= 2'd0;
      map_events <= 2'd0;
    end else begin
      if (page_done != '0) begin
        data_started <= 1'b1;
        data_next <= data_position + 4'd1;
      end
      if (stripe_close) begin
        close_base <= close_base + close_pages + 4'd2;
        closed_write <= closed_write + 3'd1;
      end
      parity_events <= parity_events + 2'(parity_done) - 2'(parity_pop);
      map_events <= map_events + 2'(map_ready) - 2'(map_pop);
      if (parity_pop) begin
        parity_read <= parity_read + 3'd1;
      end
      if (map_pop) begin
        map_read <= map_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stripe_close) begin
      closed_position[closed_write[1:0]] <= close_base + close_pages;
    end
  end

  // ring entries
  always_ff @(posedge clk) begin
    if (rst || launch) begin
      ring_ready <= '0;
    end else begin
      if (page_accepted) begin
        ring_ready[accept] <= 1'b0;
      end
      if (page_done != '0) begin
        ring_ready[data_position] <= 1'b1;
      end
      if (parity_pop) begin
        ring_ready[parity_position] <= 1'b1;
      end
      if (map_pop) begin
        ring_ready[map_position] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (page_done != '0) begin
      ring_src[data_position] <= {1'b0, done_index};
      ring_kind[data_position] <= KIND_DATA;
      ring_die[data_position] <= order[4 * done_index +: 4];
    end
    if (parity_pop) begin
      ring_src[parity_position] <= 4'd8;
      ring_kind[parity_position] <= KIND_PARITY;
      ring_die[parity_position] <= order[4 * SLOTS +: 4];
    end
    if (map_pop) begin
      ring_src[map_position] <= 4'd9;
      ring_kind[map_position] <= KIND_MAP;
      ring_die[map_position] <= order[4 * (SLOTS + 1) +: 4];
    end
  end

  // oldest page accepted
  logic [3:0] accept_next;
  logic [1:0] accept_kind;
  logic [2:0] accept_slot;

  assign accept_next = accept + 4'(page_accepted);
  assign accept_kind = ring_kind[accept];
  assign accept_slot = ring_src[accept][2:0];

  always_ff @(posedge clk) begin
    if (rst || launch) begin
      accept <= 4'd0;
    end else begin
      accept <= accept_next;
    end
  end

  // Present the page at the issue position. While restart is high the
  // position returns to the oldest page not yet accepted.
  always_ff @(posedge clk) begin
    if (rst || launch) begin
      issue <= 4'd0;
      pg_valid <= 1'b0;
    end else if (restart) begin
      issue <= accept_next;
      pg_valid <= 1'b0;
    end else if (!pg_valid || pg_ready) begin
      pg_valid <= ring_ready[issue];
      if (ring_ready[issue]) begin
        issue <= issue + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!restart && (!pg_valid || pg_ready)) begin
      pg_kind <= ring_kind[issue];
      pg_src <= ring_src[issue];
      pg_die <= ring_die[issue];
    end
  end

  // Slots and parity SRAMs in use. Slots 0 and 1 are also kept until the
  // parity unit has read them back. The parity SRAMs are taken from the
  // stripe's last parity write until its parity page has been accepted.
  logic [SLOTS-1:0] wait_accept;
  logic [SLOTS-1:0] wait_accept_next;
  logic [1:0]       wait_read;
  logic [1:0]       wait_read_next;
  logic [SLOTS-1:0] slot_free_next;
  logic             parity_pending;

  always_comb begin
    wait_accept_next = wait_accept;
    wait_read_next = wait_read;
    if (page_accepted && accept_kind == KIND_DATA) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (accept_slot == 3'(k)) begin
          wait_accept_next[k] = 1'b0;
        end
      end
    end
    if (slots_read) begin
      wait_read_next = 2'b00;
    end
    if (page_take) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (page_take_index == 3'(k)) begin
          wait_accept_next[k] = 1'b1;
        end
      end
      if (page_take_index < 3'd2) begin
        wait_read_next[page_take_index[0]] = 1'b1;
      end
    end
    slot_free_next = ~wait_accept_next;
    slot_free_next[1:0] = ~wait_accept_next[1:0] & ~wait_read_next;
  end

  // The fill pointer reads slot_free across the die in its one-cycle loop,
  // so slot_free has registers of its own with the same next state, which
  // the placer can keep near the fill pointer.
  always_ff @(posedge clk) begin
    if (rst || launch) begin
      wait_accept <= '0;
      wait_read <= '0;
      slot_free <= '1;
      parity_pending <= 1'b0;
      map_release <= 1'b0;
    end else begin
      wait_accept <= wait_accept_next;
      wait_read <= wait_read_next;
      slot_free <= slot_free_next;
      map_release <= 1'b0;
      if (page_accepted && accept_kind == KIND_PARITY) begin
        parity_pending <= 1'b0;
      end
      if (page_accepted && accept_kind != KIND_DATA && accept_kind != KIND_PARITY) begin
        map_release <= 1'b1;
      end
      if (parity_done) begin
        parity_pending <= 1'b1;
      end
    end
  end

  assign parity_free = ~parity_pending & ~parity_done;

  // end of the flush
  logic eos_seen;

  always_ff @(posedge clk) begin
    if (rst || launch) begin
      eos_seen <= 1'b0;
    end else if (eos_done) begin
      eos_seen <= 1'b1;
    end
  end

  assign finish = active & eos_seen & (accept == close_base) & (parity_read == closed_write) &
                  (map_read == closed_write);

  // event order
  a_page_done_one : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(page_done));

  a_ring_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (page_done != '0) |-> !ring_ready[data_position]);

  a_accept_ready : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    page_accepted |-> ring_ready[accept]);

  a_closed_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stripe_close |-> (closed_write - parity_read) != 3'd4 && (closed_write - map_read) != 3'd4);

  a_parity_order : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    parity_done |-> !parity_pending);

endmodule
