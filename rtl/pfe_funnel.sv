// Packing funnel and bus stages
module pfe_funnel (
  input  logic         clk,
  input  logic         rst,

  input  logic         fc_valid,
  input  logic [255:0] fc_data,
  input  logic [5:0]   fc_bytes,
  input  logic [4:0]   fc_split,
  input  logic [8:0]   fc_row,
  input  logic [2:0]   fc_page,
  input  logic         fc_wrap,
  input  logic         fc_cstart,
  input  logic         fc_pad,
  input  logic         fc_close,
  input  logic [3:0]   fc_pages,

  output logic         fbA_valid,
  output logic [255:0] fbA_data,
  output logic [31:0]  fbA_mask,
  output logic [4:0]   fbA_split,
  output logic [8:0]   fbA_row,
  output logic [2:0]   fbA_page,
  output logic         fbA_wrap,
  output logic         fbA_cstart,
  output logic         fbA_pad,
  output logic         fbA_close,
  output logic [3:0]   fbA_pages,

  output logic         fbB_valid,
  output logic [255:0] fbB_data,
  output logic [31:0]  fbB_mask,
  output logic [4:0]   fbB_split,
  output logic [8:0]   fbB_row,
  output logic [2:0]   fbB_page,
  output logic         fbB_wrap,
  output logic         fbB_cstart,
  output logic         fbB_pad,
  output logic         fbB_close,
  output logic [3:0]   fbB_pages,

  output logic         fbC_valid,
  output logic [255:0] fbC_data,
  output logic [31:0]  fbC_mask,
  output logic [4:0]   fbC_split,
  output logic [8:0]   fbC_row,
  output logic [2:0]   fbC_page,
  output logic         fbC_wrap,
  output logic         fbC_cstart,
  output logic         fbC_pad,
  output logic         fbC_close,
  output logic [3:0]   fbC_pages
);

  // rotate left by the split lane
  logic [255:0] data_level [6];
  logic [31:0]  mask_level [6];

  assign data_level[0] = fc_data;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int LANES = 1 << level;

    assign data_level[level+1] = fc_split[level]
      ? {data_level[level][255-8*LANES:0], data_level[level][255:256-8*LANES]}
      : data_level[level];
    assign mask_level[level+1] = fc_split[level]
      ? {mask_level[level][31-LANES:0], mask_level[level][31:32-LANES]}
      : mask_level[level];
  end

  // mask the low lanes
  for (genvar index = 0; index < 32; index++) begin : g_mask
    assign mask_level[0][index] = fc_valid & (6'(index) < fc_bytes);
  end

  // register stage 0
  logic         s0_valid;
  logic [255:0] s0_data;
  logic [31:0]  s0_mask;
  logic [4:0]   s0_split;
  logic [8:0]   s0_row;
  logic [2:0]   s0_page;
  logic         s0_wrap;
  logic         s0_cstart;
  logic         s0_pad;
  logic         s0_close;
  logic [3:0]   s0_pages;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= fc_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_data <= data_level[5];
    s0_mask <= mask_level[5];
    s0_split <= fc_split;
    s0_row <= fc_row;
    s0_page <= fc_page;
    s0_wrap <= fc_valid & fc_wrap;
    s0_cstart <= fc_valid & fc_cstart;
    s0_pad <= fc_valid & fc_pad;
    s0_close <= fc_valid & fc_close;
    s0_pages <= fc_pages;
  end

  // register stage A
  always_ff @(posedge clk) begin
    if (rst) begin
      fbA_valid <= 1'b0;
    end else begin
      fbA_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    fbA_data <= s0_data;
    fbA_mask <= s0_mask;
    fbA_split <= s0_split;
    fbA_row <= s0_row;
    fbA_page <= s0_page;
    fbA_wrap <= s0_wrap;
    fbA_cstart <= s0_cstart;
    fbA_pad <= s0_pad;
    fbA_close <= s0_close;
    fbA_pages <= s0_pages;
  end

  // register stage B
  always_ff @(posedge clk) begin
    if (rst) begin
      fbB_valid <= 1'b0;
    end else begin
      fbB_valid <= fbA_valid;
    end
  end

  always_ff @(posedge clk) begin
    fbB_data <= fbA_data;
    fbB_mask <= fbA_mask;
    fbB_split <= fbA_split;
    fbB_row <= fbA_row;
    fbB_page <= fbA_page;
    fbB_wrap <= fbA_wrap;
    fbB_cstart <= fbA_cstart;
    fbB_pad <= fbA_pad;
    fbB_close <= fbA_close;
    fbB_pages <= fbA_pages;
  end

  // register stage C
  always_ff @(posedge clk) begin
    if (rst) begin
      fbC_valid <= 1'b0;
    end else begin
      fbC_valid <= fbB_valid;
    end
  end

  always_ff @(posedge clk) begin
    fbC_data <= fbB_data;
    fbC_mask <= fbB_mask;
    fbC_split <= fbB_split;
    fbC_row <= fbB_row;
    fbC_page <= fbB_page;
    fbC_wrap <= fbB_wrap;
    fbC_cstart <= fbB_cstart;
    fbC_pad <= fbB_pad;
    fbC_close <= fbB_close;
    fbC_pages <= fbB_pages;
  end

endmodule
