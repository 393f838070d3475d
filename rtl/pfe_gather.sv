// Egress reader
module pfe_gather #(
  parameter int SLOTS = 6
) (
  input  logic             clk,
  input  logic             rst,

  // page descriptors
  input  logic             pg_valid,
  output logic             pg_ready,
  input  logic [1:0]       pg_kind,
  input  logic [3:0]       pg_src,
  input  logic [3:0]       pg_die,

  // reads of every source
  output logic [SLOTS-1:0] slot_er_valid,
  output logic [7:0]       slot_er_addr [SLOTS],
  input  logic [511:0]     slot_rd_data [SLOTS],
  output logic             parity_er_valid,
  output logic [7:0]       parity_er_addr,
  input  logic [511:0]     parity_rd_data,
  output logic             map_er_valid,
  output logic [7:0]       map_er_addr,
  input  logic [511:0]     map_rd_data,

  // egress FIFO write
  output logic             wr_valid,
  output logic [511:0]     wr_data,
  output logic [3:0]       wr_die,
  output logic [1:0]       wr_kind,
  output logic             wr_last,
  input  logic [3:0]       fifo_free,
  input  logic             restart
);

  // Sources 0 to SLOTS-1 are the slots, SLOTS the parity page and SLOTS+1
  // the map page. Column A holds slots 0 and 1 and parity, column B slots 2
  // to 4, column C the other slots and the map page.
  localparam int SOURCES = SLOTS + 2;
  localparam int PARITY = SLOTS;
  localparam int MAP = SLOTS + 1;

  localparam int COLUMN_A = 0;
  localparam int COLUMN_B = 1;
  localparam int COLUMN_C = 2;

  function automatic int column_of(input int source);
    if (source == PARITY || source < 2) begin
      return COLUMN_A;
    end
    if (source == MAP || source >= 5) begin
      return COLUMN_C;
    end
    return COLUMN_B;
  endfunction

  // source data, indexed like the selects
  logic [511:0] source_data [SOURCES];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      source_data[k] = slot_rd_data[k];
    end
    source_data[PARITY] = parity_rd_data;
    source_data[MAP] = map_rd_data;
  end

  // descriptor decode
  logic [SOURCES-1:0] pg_select;

  always_comb begin
    pg_select = '0;
    if (pg_src == 4'd8) begin
      pg_select[PARITY] = 1'b1;
    end else if (pg_src == 4'd9) begin
      pg_select[MAP] = 1'b1;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (pg_src == 4'(k)) begin
          pg_select[k] = 1'b1;
        end
      end
    end
  end

  // next and current page
  logic               next_valid;
  logic [SOURCES-1:0] next_select;
  logic [1:0]         next_kind;
  logic [3:0]         next_die;
  logic               page_valid;
  logic [SOURCES-1:0] page_select;
  logic [1:0]         page_kind;
  logic [3:0]         page_die;
  logic [7:0]         entry;
  logic               gap;
  logic [3:0]         in_flight;

  logic take;
  logic credit;
  logic issue;
  logic page_end;
  logic promote;
  logic written;

  assign pg_ready = ~next_valid & ~restart;
  assign take = pg_valid & pg_ready;
  assign credit = fifo_free > in_flight;
  assign issue = page_valid & credit & ~gap & ~restart;
  assign page_end = issue & (entry == 8'd255);
  assign promote = next_valid & (~page_valid | page_end);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      next_valid <= 1'b0;
      page_valid <= 1'b0;
      entry <= 8'd0;
      gap <= 1'b0;
    end else begin
      // hold one descriptor ahead
      if (take) begin
        next_valid <= 1'b1;
      end else if (promote) begin
        next_valid <= 1'b0;
      end

      // step through the page
      if (issue) begin
        entry <= entry + 8'd1;
      end
      if (promote) begin
        page_valid <= 1'b1;
      end else if (page_end) begin
        page_valid <= 1'b0;
      end

      // one free cycle after a map page, while its last entry waits for the CRC
      gap <= page_end & (page_kind == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_select <= pg_select;
      next_kind <= pg_kind;
      next_die <= pg_die;
    end
    if (promote) begin
      page_select <= next_select;
      page_kind <= next_kind;
      page_die <= next_die;
    end
  end

  // entries between issue and the FIFO
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + {3'd0, issue} - {3'd0, written};
    end
  end

  // Read command stages. Column B is read one cycle after column A and
  // column C one cycle after B, so that each column's data joins the chain
  // in the cycle in which the entry passes its register. Every source then
  // has the same latency to the FIFO and entries cannot pass one another.
  logic               a_valid;
  logic [SOURCES-1:0] a_select;
  logic [7:0]         a_entry;
  logic [1:0]         a_kind;
  logic [3:0]         a_die;
  logic               b_valid;
  logic [SOURCES-1:0] b_select;
  logic [7:0]         b_entry;
  logic [1:0]         b_kind;
  logic [3:0]         b_die;
  logic               c_valid;
  logic [SOURCES-1:0] c_select;
  logic [7:0]         c_entry;
  logic [1:0]         c_kind;
  logic [3:0]         c_die;
  logic               d_valid;
  logic [SOURCES-1:0] d_select;
  logic [7:0]         d_entry;
  logic [1:0]         d_kind;
  logic [3:0]         d_die;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      a_valid <= 1'b0;
      a_select <= '0;
      b_valid <= 1'b0;
      b_select <= '0;
      c_valid <= 1'b0;
      c_select <= '0;
      d_valid <= 1'b0;
      d_select <= '0;
    end else begin
      a_valid <= issue;
      a_select <= issue ? page_select : '0;
      b_valid <= a_valid;
      b_select <= a_select;
      c_valid <= b_valid;
      c_select <= b_select;
      d_valid <= c_valid;
      d_select <= c_select;
    end
  end

  always_ff @(posedge clk) begin
    a_entry <= entry;
    a_kind <= page_kind;
    a_die <= page_die;
    b_entry <= a_entry;
    b_kind <= a_kind;
    b_die <= a_die;
    c_entry <= b_entry;
    c_kind <= b_kind;
    c_die <= b_die;
    d_entry <= c_entry;
    d_kind <= c_kind;
    d_die <= c_die;
  end

  // reads, from each column's own stage
  for (genvar k = 0; k < SLOTS; k++) begin : g_read
    if (column_of(k) == COLUMN_A) begin : g_a
      assign slot_er_valid[k] = a_select[k];
      assign slot_er_addr[k] = a_entry;
    end else if (column_of(k) == COLUMN_B) begin : g_b
      assign slot_er_valid[k] = b_select[k];
      assign slot_er_addr[k] = b_entry;
    end else begin : g_c
      assign slot_er_valid[k] = c_select[k];
      assign slot_er_addr[k] = c_entry;
    end
  end

  assign parity_er_valid = a_select[PARITY];
  assign parity_er_addr = a_entry;
  assign map_er_valid = c_select[MAP];
  assign map_er_addr = c_entry;

  // Read data chain. A column's select is zero unless the entry comes from
  // it, so each stage ORs its own sources into the data of the stage before.
  logic [511:0] column_a;
  logic [511:0] column_b;
  logic [511:0] column_c;
  logic [511:0] chain_a;
  logic [511:0] chain_b;
  logic [511:0] chain_c;

  always_comb begin
    column_a = '0;
    column_b = '0;
    column_c = '0;
    for (int k = 0; k < SOURCES; k++) begin
      if (column_of(k) == COLUMN_A) begin
        column_a = column_a | ({512{b_select[k]}} & source_data[k]);
      end else if (column_of(k) == COLUMN_B) begin
        column_b = column_b | ({512{c_select[k]}} & source_data[k]);
      end else begin
        column_c = column_c | ({512{d_select[k]}} & source_data[k]);
      end
    end
  end

  // last stage, held while the CRC of a map page completes
  logic        e_valid;
  logic        e_fresh;
  logic        e_first;
  logic        e_last;
  logic        e_map;
  logic        e_crc;
  logic [1:0]  e_kind;
  logic [3:0]  e_die;
  logic        e_wait;
  logic        crc_valid;
  logic [31:0] crc;

  assign e_wait = e_valid & e_crc & ~crc_valid;
  assign written = e_valid & ~e_wait;

  always_ff @(posedge clk) begin
    chain_a <= column_a;
    chain_b <= chain_a | column_b;
    if (!e_wait) begin
      chain_c <= chain_b | column_c;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      e_valid <= 1'b0;
      e_fresh <= 1'b0;
    end else begin
      if (!e_wait) begin
        e_valid <= d_valid;
      end
      e_fresh <= ~e_wait & d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!e_wait) begin
      e_first <= d_entry == 8'd0;
      e_last <= d_entry == 8'd255;
      e_map <= d_kind == 2'd2;
      e_crc <= (d_kind == 2'd2) & (d_entry == 8'd255);
      e_kind <= d_kind;
      e_die <= d_die;
    end
  end

  // CRC of the map page
  pfe_crc32c u_crc (
    .clk       (clk),
    .rst       (rst),
    .clear     (restart),
    .in_valid  (e_fresh & e_map),
    .in_first  (e_first),
    .in_last   (e_last),
    .in_data   (chain_c),
    .crc_valid (crc_valid),
    .crc       (crc)
  );

  // FIFO write
  assign wr_valid = written & ~restart;
  assign wr_data = {e_crc ? crc : chain_c[511:480], chain_c[479:0]};
  assign wr_die = e_die;
  assign wr_kind = e_kind;
  assign wr_last = e_last;

  // the gap keeps the chain empty behind a waiting entry
  a_no_overrun : assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart !== 1'b0)
    !(e_wait && d_valid));

  a_credit : assert property (@(posedge clk) disable iff (rst !== 1'b0 || restart !== 1'b0)
    in_flight <= 4'd8);

endmodule
