// Two-flop synchronizer
module pfe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // The first stage has no reset, so that the asynchronous input meets
  // no gate ahead of the flop. Each bit is synchronized on its own.
  always_ff @(posedge clk) begin
    meta <= d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q <= '0;
    end else begin
      q <= meta;
    end
  end

endmodule
