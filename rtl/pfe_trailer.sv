// Page trailer
module pfe_trailer (
  input  logic         clk,
  input  logic         rst,
  input  logic         add_valid,
  input  logic         add_cont,
  input  logic [13:0]  add_offset,
  input  logic         end_valid,
  input  logic [13:0]  end_offset,
  input  logic         load,
  input  logic         load_cont,
  input  logic         load_entry_valid,
  input  logic [13:0]  load_entry,
  input  logic         load_end_valid,
  input  logic [13:0]  load_end,
  input  logic [2:0]   page,
  output logic [767:0] rows
);

  localparam int ENTRIES = 33;
  localparam logic [13:0] DATA_BYTES = 14'd16288;

  logic [13:0] offset [ENTRIES];
  logic [5:0]  count;
  logic        cont;
  logic        end_set;
  logic [13:0] data_end;
  logic [15:0] word [48];

  // Count entries
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      cont <= 1'b0;
    end else if (load) begin
      count <= {5'd0, load_cont} + {5'd0, load_entry_valid};
      cont <= load_cont;
    end else if (add_valid) begin
      count <= count + 6'd1;
      cont <= cont | add_cont;
    end
  end

  // Store offsets
  // The first free entry takes the offset in every cycle, whether or not an entry is added,
  // so that the enables come from the count alone. A continuation is entry 0 and is shown
  // as 0x8000 whatever offset it holds.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (load && e <= 1)
        offset[e] <= load_entry;
      else if (!load && count == 6'(e))
        offset[e] <= add_offset;
    end
  end

  // Keep first pad position
  always_ff @(posedge clk) begin
    if (rst)
      end_set <= 1'b0;
    else if (load)
      end_set <= load_end_valid;
    else if (end_valid)
      end_set <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (load)
      data_end <= load_end;
    else if (end_valid && !end_set)
      data_end <= end_offset;
  end

  // Format rows 509 to 511
  always_comb begin
    for (int w = 0; w < ENTRIES; w++) begin
      if ((w == 0) && cont)
        word[w] = 16'h8000;
      else if (6'(w) < count)
        word[w] = {2'b00, offset[w]};
      else
        word[w] = 16'hFFFF;
    end
    word[33] = {10'd0, count};
    word[34] = {2'd0, end_set ? data_end : DATA_BYTES};
    word[35] = {13'd0, page};
    for (int w = 36; w < 48; w++)
      word[w] = 16'd0;
  end

  for (genvar w = 0; w < 48; w++) begin : g_word
    assign rows[16*w +: 16] = word[w];
  end

  // Entry list bounds
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load && add_valid));
      assert (!(add_valid && count >= 6'(ENTRIES)));
      assert (!(add_valid && add_cont && count != 6'd0));
    end
  end

endmodule
