// SRAM wrapper, 256 x 128
module pfe_sram_256x128 (
  input  logic         clk,
  input  logic         rd_en,
  input  logic         wr_en,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         test_hold
);

  logic macro_enable;
  logic macro_write;

  // gate the enables in mode shift
  assign macro_enable = (rd_en | wr_en) & ~test_hold;
  assign macro_write = wr_en & ~test_hold;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // one access per cycle
  a_one_access : assert property (@(posedge clk) disable iff (test_hold === 1'b1)
    !(rd_en === 1'b1 && wr_en === 1'b1));

endmodule
