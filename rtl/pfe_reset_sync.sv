// Reset synchronizer
module pfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage1;
  logic stage2;

  // The flops have no asynchronous reset, so the raw reset enters only the
  // first stage and the assertion is also seen a few cycles late.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
    rst <= stage2;
  end

endmodule
