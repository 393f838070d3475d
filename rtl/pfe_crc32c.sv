// CRC-32C of the map page
module pfe_crc32c (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [511:0] in_data,
  output logic         crc_valid,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLY = 32'h82F63B78;

  // one bit time with a zero data bit
  function automatic logic [31:0] shift_zero(input logic [31:0] state);
    return state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
  endfunction

  // Bit j of the CRC of a 512-bit block, from zero state, is the parity of
  // the block ANDed with DATA_TAP[j]
  function automatic logic [31:0][511:0] data_taps();
    logic [31:0][511:0] taps;
    logic [31:0]        column;
    column = 32'h1;
    for (int i = 511; i >= 0; i--) begin
      column = shift_zero(column);
      for (int j = 0; j < 32; j++) begin
        taps[j][i] = column[j];
      end
    end
    return taps;
  endfunction

  // state taps after one block of zero bits
  function automatic logic [31:0][31:0] state_taps();
    logic [31:0][31:0] taps;
    logic [31:0]       column;
    for (int m = 0; m < 32; m++) begin
      column = 32'h1 << m;
      for (int step = 0; step < 512; step++) begin
        column = shift_zero(column);
      end
      for (int j = 0; j < 32; j++) begin
        taps[j][m] = column[j];
      end
    end
    return taps;
  endfunction

  // initial value moved through the 480 bits of the first block
  function automatic logic [31:0] first_state();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int step = 0; step < 480; step++) begin
      state = shift_zero(state);
    end
    return state;
  endfunction

  localparam logic [31:0][511:0] DATA_TAP = data_taps();
  localparam logic [31:0][31:0]  BLOCK_TAP = state_taps();
  localparam logic [31:0]        FIRST_STATE = first_state();

  // The CRC runs over bytes 0 to 16379, which end 32 bits before the last
  // entry does. Each block is therefore taken 32 bits early: the top 32 bits
  // of the previous entry, then the low 480 bits of this one. The first block
  // starts with 32 zero bits, which the initial value absorbs, and the last
  // block ends exactly at byte 16379, so the CRC field is never read.
  logic [31:0]  carry;
  logic [511:0] block;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      carry <= in_data[511:480];
    end
  end

  assign block = {in_data[479:0], in_first ? 32'd0 : carry};

  // fold each 64-bit slice on its own
  logic [7:0][31:0] part;
  logic             part_valid;
  logic             part_first;
  logic             part_last;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int j = 0; j < 32; j++) begin
        part[c][j] <= ^(block[64 * c +: 64] & DATA_TAP[j][64 * c +: 64]);
      end
    end
    part_first <= in_first;
    part_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
    end
  end

  // advance the state by one block
  logic [31:0] fold;
  logic [31:0] advanced;
  logic [31:0] state_next;
  logic [31:0] state;

  always_comb begin
    fold = '0;
    for (int c = 0; c < 8; c++) begin
      fold = fold ^ part[c];
    end
    for (int j = 0; j < 32; j++) begin
      advanced[j] = ^(state & BLOCK_TAP[j]);
    end
  end

  assign state_next = (part_first ? FIRST_STATE : advanced) ^ fold;

  always_ff @(posedge clk) begin
    if (part_valid) begin
      state <= state_next;
    end
  end

  // the CRC leaves with the state update of the last block
  assign crc = ~state_next;
  assign crc_valid = part_valid & part_last;

endmodule
