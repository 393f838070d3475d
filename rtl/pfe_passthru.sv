// Read-return pass-through
module pfe_passthru (
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] rr_in_data,
  input  logic [31:0]  rr_in_side,
  output logic [511:0] rr_out_data,
  output logic [31:0]  rr_out_side
);

  // Stage 1 is placed at the west pins and stage 2 at the east pins, so
  // the two stages are kept as separate register sets.
  logic [511:0] stage1_data;
  logic [31:0]  stage1_side;
  logic [511:0] stage2_data;
  logic [31:0]  stage2_side;

  // stage 1
  always_ff @(posedge clk) begin
    stage1_data <= rr_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_side <= '0;
    end else begin
      stage1_side <= rr_in_side;
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_side <= '0;
    end else begin
      stage2_side <= stage1_side;
    end
  end

  assign rr_out_data = stage2_data;
  assign rr_out_side = stage2_side;

endmodule
