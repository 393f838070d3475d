// Map records and extent ring
module pfe_extent #(
  parameter int SLOTS = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_hold,

  // chunk starts and stripe closes
  input  logic         ck_valid,
  input  logic         ck_close,
  input  logic [63:0]  ck_lba,
  input  logic [2:0]   ck_page,
  input  logic [13:0]  ck_offset,
  input  logic [3:0]   ck_pages,
  input  logic [15:0]  ck_stripe,
  output logic         hold,

  // flush control
  input  logic         start,
  input  logic [39:0]  order,
  output logic         map_ready,
  input  logic         map_release,
  output logic         record,

  // egress reads of the map page
  input  logic         er_valid,
  input  logic [7:0]   er_addr,
  output logic [511:0] rd_data
);

  // The ring is used as two halves of 256 records. Stripes take them in
  // turn, so stripe records start at index 0 or 256 and a map-page read
  // needs no adder in front of the SRAM address.
  // The fill pointer sees hold one cycle after the count reaches
  // HOLD_LEVEL, with two commands in flight behind it (its own output
  // register and the arrival register here), so the queue never holds
  // more than 7 entries.
  localparam int QUEUE = 8;
  localparam logic [3:0] HOLD_LEVEL = 4'd5;

  // Register the commands on arrival. The fill pointer sits at the far
  // side of the die, so its wires get a cycle of their own before the
  // compare and the queue.
  logic        command_valid;
  logic        command_close;
  logic [63:0] command_lba;
  logic [2:0]  command_page;
  logic [13:0] command_offset;
  logic [3:0]  command_pages;
  logic [15:0] command_stripe;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= ck_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_close <= ck_close;
    command_lba <= ck_lba;
    command_page <= ck_page;
    command_offset <= ck_offset;
    command_pages <= ck_pages;
    command_stripe <= ck_stripe;
  end

  // chunk and close
  logic chunk_in;
  logic close_in;
  logic extend;
  logic push;

  // open record
  logic        open_valid;
  logic [63:0] open_lba;
  logic [63:0] last_lba;
  logic        successor;
  logic [15:0] open_count;
  logic [2:0]  open_page;
  logic [13:0] open_offset;
  logic [8:0]  stripe_records;
  logic        open_half;

  assign chunk_in = command_valid & ~command_close;
  assign close_in = command_valid & command_close;
  assign extend = chunk_in & open_valid & successor;
  assign push = (chunk_in & open_valid & ~extend) | close_in;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      open_valid <= 1'b0;
      stripe_records <= 9'd0;
      open_half <= 1'b0;
    end else begin
      if (chunk_in) begin
        open_valid <= 1'b1;
      end
      if (push && open_valid) begin
        stripe_records <= stripe_records + 9'd1;
      end
      if (close_in) begin
        open_valid <= 1'b0;
        stripe_records <= 9'd0;
        open_half <= ~open_half;
      end
    end
  end

  // Compare with the last LBA plus one without a carry chain. The bits
  // that differ must be exactly the carries of adding one: bit 0, and bit
  // i where bit i-1 differs and the last LBA has a one. The sum wraps at
  // 2^64 as an adder would.
  logic [63:0] differ;
  logic [63:0] carry_match;

  always_comb begin
    differ = command_lba ^ last_lba;
    carry_match[0] = differ[0];
    for (int i = 1; i < 64; i++) begin
      carry_match[i] = differ[i] == (differ[i - 1] & last_lba[i - 1]);
    end
    successor = &carry_match;
  end

  // merge or open
  always_ff @(posedge clk) begin
    if (chunk_in) begin
      last_lba <= command_lba;
      if (extend) begin
        open_count <= open_count + 16'd1;
      end else begin
        open_lba <= command_lba;
        open_count <= 16'd1;
        open_page <= command_page;
        open_offset <= command_offset;
      end
    end
  end

  // closed records and stripe ends
  logic        queue_record [QUEUE];
  logic        queue_end [QUEUE];
  logic [8:0]  queue_index [QUEUE];
  logic [97:0] queue_data [QUEUE];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic        pop;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_record[queue_write] <= open_valid;
      queue_end[queue_write] <= close_in;
      queue_index[queue_write] <= {open_half, stripe_records[7:0]};
      queue_data[queue_write] <= {open_offset, 1'b0, open_page, open_count, open_lba};
    end
  end

  // Count and compare with push and pop as selects only, because both
  // arrive late in the cycle.
  logic hold_next;

  always_comb begin
    case ({push, pop})
      2'b10: begin
        queue_count_next = queue_count + 4'd1;
        hold_next = queue_count >= HOLD_LEVEL - 4'd1;
      end
      2'b01: begin
        queue_count_next = queue_count - 4'd1;
        hold_next = queue_count >= HOLD_LEVEL + 4'd1;
      end
      default: begin
        queue_count_next = queue_count;
        hold_next = queue_count >= HOLD_LEVEL;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      hold <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count_next;
      hold <= hold_next;
    end
  end

  // Closed stripes not yet released, oldest first. The oldest is the one
  // whose map page is read.
  logic        stripe_half [2];
  logic [8:0]  stripe_count [2];
  logic [7:0]  stripe_rows [2];
  logic [7:0]  stripe_pairs [2];
  logic [15:0] stripe_number [2];
  logic [3:0]  stripe_pages [2];
  logic [1:0]  held;
  logic [8:0]  close_count;

  assign close_count = stripe_records + 9'(open_valid);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      held <= 2'd0;
    end else begin
      held <= held + 2'(close_in) - 2'(map_release);
    end
  end

  always_ff @(posedge clk) begin
    if (map_release) begin
      stripe_half[0] <= stripe_half[1];
      stripe_count[0] <= stripe_count[1];
      stripe_rows[0] <= stripe_rows[1];
      stripe_pairs[0] <= stripe_pairs[1];
      stripe_number[0] <= stripe_number[1];
      stripe_pages[0] <= stripe_pages[1];
    end
    if (close_in) begin
      for (int s = 0; s < 2; s++) begin
        if (held - 2'(map_release) == 2'(s)) begin
          stripe_half[s] <= open_half;
          stripe_count[s] <= close_count;
          stripe_rows[s] <= close_count[8:1] + 8'(close_count[0]);
          stripe_pairs[s] <= close_count[8:1];
          stripe_number[s] <= command_stripe;
          stripe_pages[s] <= command_pages;
        end
      end
    end
  end

  // A record of a stripe two closes on must wait until its half of the
  // ring has been released.
  logic blocked;

  assign blocked = queue_record[queue_read] & (held == 2'd2) &
                   (stripe_half[0] == queue_index[queue_read][8]);

  // write stage, with the SRAM pins from registers
  logic         write_valid;
  logic         write_record;
  logic         write_end;
  logic         write_odd;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         write_done;

  assign write_done = write_valid & (~write_record | ~er_valid);
  assign pop = (queue_count != 4'd0) & (~write_valid | write_done) & ~blocked;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_valid <= 1'b0;
    end else if (!write_valid || write_done) begin
      write_valid <= pop;
    end
  end

  // Load the write stage whenever it is free, popped or not, so that pop
  // drives only the queue pointers and write_valid.
  always_ff @(posedge clk) begin
    if (!write_valid || write_done) begin
      write_record <= queue_record[queue_read];
      write_end <= queue_end[queue_read];
      write_odd <= queue_index[queue_read][0];
      write_addr <= queue_index[queue_read][8:1];
      write_data <= {30'd0, queue_data[queue_read]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      map_ready <= 1'b0;
      record <= 1'b0;
    end else begin
      map_ready <= write_done & write_end;
      record <= write_done & write_record;
    end
  end

  // ring SRAMs: egress reads first
  logic         read_en;
  logic [7:0]   ram_addr;
  logic [127:0] even_rdata;
  logic [127:0] odd_rdata;

  assign read_en = er_valid & (er_addr < stripe_rows[0]);
  assign ram_addr = er_valid ? {stripe_half[0], er_addr[6:0]} : write_addr;

  pfe_sram_256x128 u_ram_even (
    .clk       (clk),
    .rd_en     (read_en),
    .wr_en     (write_valid & write_record & ~write_odd & ~er_valid),
    .addr      (ram_addr),
    .wdata     (write_data),
    .rdata     (even_rdata),
    .test_hold (test_hold)
  );

  pfe_sram_256x128 u_ram_odd (
    .clk       (clk),
    .rd_en     (read_en),
    .wr_en     (write_valid & write_record & write_odd & ~er_valid),
    .addr      (ram_addr),
    .wdata     (write_data),
    .rdata     (odd_rdata),
    .test_hold (test_hold)
  );

  // map-page entry
  logic read_even;
  logic read_odd;
  logic read_summary;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_even <= 1'b0;
      read_odd <= 1'b0;
      read_summary <= 1'b0;
    end else if (er_valid) begin
      read_even <= er_addr < stripe_rows[0];
      read_odd <= er_addr < stripe_pairs[0];
      read_summary <= er_addr == 8'd255;
    end
  end

  // summary row, with the CRC bytes zero
  logic [255:0] summary;

  always_comb begin
    summary = '0;
    summary[15:0] = {7'd0, stripe_count[0]};
    summary[47:16] = {16'd0, stripe_number[0]};
    summary[55:48] = {4'd0, stripe_pages[0]};
    summary[63:56] = 8'(SLOTS);
    for (int i = 0; i < 10; i++) begin
      summary[64 + 8 * i +: 8] = (i < SLOTS + 2) ? {4'd0, order[4 * i +: 4]} : 8'hFF;
    end
  end

  assign rd_data = {{256{read_summary}} & summary,
                    {128{read_odd}} & odd_rdata,
                    {128{read_even}} & even_rdata};

  // bounds that the flow keeps
  a_queue_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push |-> queue_count != 4'(QUEUE));

  a_stripe_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    close_in |-> held != 2'd2 || map_release);

  a_half_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push && open_valid |-> stripe_records < 9'd256);

endmodule
