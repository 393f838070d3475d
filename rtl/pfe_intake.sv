// Intake port and frame decode
module pfe_intake (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  input  logic         start,
  input  logic         active,

  output logic         ib_valid,
  input  logic         ib_ready,
  output logic [255:0] ib_data,
  output logic [5:0]   ib_bytes,
  output logic         ib_cstart,
  output logic [63:0]  ib_lba,
  output logic         ib_eos,

  output logic         chunk,
  output logic         frame_err
);

  typedef enum logic [2:0] {
    MODE_HEADER,
    MODE_DATA,
    MODE_PAD,
    MODE_DROP,
    MODE_STOP
  } mode_t;

  localparam logic [1:0] KIND_EOS = 2'd1;

  // register the port
  logic         ready_q;
  logic         pin_valid;
  logic         pin_ready;
  logic [255:0] pin_data;
  logic         pin_last;
  logic         pin_take;

  // Gate the ready register with rst, so that no transfer is taken in the
  // first cycle of a reset, before the register itself has cleared.
  assign in_ready = ready_q & ~rst;

  always_ff @(posedge clk) begin
    pin_data <= in_data;
    pin_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= in_valid;
      pin_ready <= in_ready;
    end
  end

  assign pin_take = pin_valid & pin_ready;

  // Track frames at the pins, so that in_ready falls in the cycle right after
  // an end-of-stream header and no later beat is taken only to be dropped.
  logic pin_transfer;
  logic pin_frame;
  logic eos_seen;
  logic eos_next;

  assign pin_transfer = in_valid & in_ready;
  assign eos_next = ~start & (eos_seen | (pin_transfer & ~pin_frame & (in_data[81:80] == KIND_EOS)));

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_frame <= 1'b0;
      eos_seen <= 1'b0;
    end else begin
      eos_seen <= eos_next;
      if (start) begin
        pin_frame <= 1'b0;
      end else if (pin_transfer) begin
        pin_frame <= ~in_last;
      end
    end
  end

  // hold beats in the skid buffer
  logic [255:0] skid_data [2];
  logic         skid_last [2];
  logic         skid_wr;
  logic         skid_rd;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_push;
  logic         skid_pop;

  // pick the head, bypassing an empty skid buffer
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;

  assign head_valid = (skid_count != 2'd0) | pin_take;
  assign head_data = (skid_count != 2'd0) ? skid_data[skid_rd] : pin_data;
  assign head_last = (skid_count != 2'd0) ? skid_last[skid_rd] : pin_last;

  // decode the header
  logic [12:0] head_length;
  logic [12:0] clamped_length;
  logic        length_error;
  logic [1:0]  head_kind;

  assign head_length = head_data[76:64];
  assign head_kind = head_data[81:80];
  assign length_error = (head_length < 13'd512) | (head_length > 13'd4096);

  always_comb begin
    clamped_length = head_length;
    if (head_length < 13'd512) begin
      clamped_length = 13'd512;
    end else if (head_length > 13'd4096) begin
      clamped_length = 13'd4096;
    end
  end

  // track the frame
  mode_t       mode;
  mode_t       mode_next;
  logic [12:0] remaining;
  logic [12:0] remaining_next;
  logic        cstart_pending;
  logic        cstart_next;
  logic [63:0] lba;
  logic [63:0] lba_next;

  // size the next beat
  logic       final_beat;
  logic [5:0] beat_bytes;

  assign final_beat = remaining <= 13'd32;
  assign beat_bytes = final_beat ? remaining[5:0] : 6'd32;

  // step through the frame
  logic ib_free;
  logic pop;
  logic load;
  logic load_pad;
  logic load_eos;
  logic chunk_next;
  logic error_next;

  assign ib_free = ~ib_valid | ib_ready;

  always_comb begin
    mode_next = mode;
    remaining_next = remaining;
    cstart_next = cstart_pending;
    lba_next = lba;
    pop = 1'b0;
    load = 1'b0;
    load_pad = 1'b0;
    load_eos = 1'b0;
    chunk_next = 1'b0;
    error_next = 1'b0;

    case (mode)
      MODE_HEADER: begin
        if (head_valid && head_kind == KIND_EOS) begin
          if (ib_free) begin
            pop = 1'b1;
            load = 1'b1;
            load_eos = 1'b1;
            mode_next = MODE_STOP;
          end
        end else if (head_valid) begin
          // A header with in_last is a short frame of padding alone.
          pop = 1'b1;
          chunk_next = 1'b1;
          error_next = length_error | head_kind[1] | head_last;
          remaining_next = clamped_length;
          cstart_next = 1'b1;
          lba_next = head_data[63:0];
          mode_next = head_last ? MODE_PAD : MODE_DATA;
        end
      end

      MODE_DATA: begin
        if (head_valid && ib_free) begin
          pop = 1'b1;
          load = 1'b1;
          cstart_next = 1'b0;
          remaining_next = remaining - {7'd0, beat_bytes};
          if (final_beat) begin
            error_next = ~head_last;
            mode_next = head_last ? MODE_HEADER : MODE_DROP;
          end else if (head_last) begin
            error_next = 1'b1;
            mode_next = MODE_PAD;
          end
        end
      end

      MODE_PAD: begin
        if (ib_free) begin
          load = 1'b1;
          load_pad = 1'b1;
          cstart_next = 1'b0;
          remaining_next = remaining - {7'd0, beat_bytes};
          if (final_beat) begin
            mode_next = MODE_HEADER;
          end
        end
      end

      MODE_DROP: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            mode_next = MODE_HEADER;
          end
        end
      end

      default: begin
      end
    endcase

    if (start) begin
      mode_next = MODE_HEADER;
    end
  end

  // move the skid pointers
  assign skid_pop = pop & (skid_count != 2'd0);
  assign skid_push = pin_take & ~(pop & (skid_count == 2'd0));
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_wr] <= pin_data;
      skid_last[skid_wr] <= pin_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_wr <= 1'b0;
      skid_rd <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_wr <= ~skid_wr;
      end
      if (skid_pop) begin
        skid_rd <= ~skid_rd;
      end
    end
  end

  // Allow a new beat only if the buffer keeps room for it and for the beat
  // that may still arrive under the current in_ready.
  logic ready_next;

  assign ready_next = active & ~eos_next & (mode_next != MODE_PAD)
                    & ({1'b0, skid_count_next} + {2'd0, ready_q} <= 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // update the frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_STOP;
      remaining <= 13'd0;
      cstart_pending <= 1'b0;
    end else begin
      mode <= mode_next;
      remaining <= remaining_next;
      cstart_pending <= cstart_next;
    end
  end

  always_ff @(posedge clk) begin
    lba <= lba_next;
  end

  // offer the beat to the fill pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      ib_valid <= 1'b0;
      ib_bytes <= 6'd0;
      ib_cstart <= 1'b0;
      ib_eos <= 1'b0;
    end else if (load) begin
      ib_valid <= 1'b1;
      ib_bytes <= load_eos ? 6'd0 : beat_bytes;
      ib_cstart <= cstart_pending & ~load_eos;
      ib_eos <= load_eos;
    end else if (ib_ready) begin
      ib_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ib_data <= load_pad ? '0 : head_data;
      ib_lba <= lba;
    end
  end

  // raise event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      chunk <= chunk_next;
      frame_err <= error_next;
    end
  end

  // check the skid buffer room
  a_skid_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(skid_push && !skid_pop && skid_count == 2'd2));

endmodule
