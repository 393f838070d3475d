// Known control outputs after reset
`timescale 1ns/1ps

module known_outputs_tb;

  localparam real CORE_HALF = 0.3571428;
  localparam real FAB_HALF = 0.3125;
  localparam real SCAN_HALF = 5.0;
  localparam real FAB_PHASE = 0.211;
  localparam real RESET_NS = 24.0;
  localparam int CSR_CYCLES = 300;

  // clocks, resets and test
  logic         clk_core = 1'b0;
  logic         clk_csr = 1'b0;
  logic         clk_fab = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_csr_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // intake, pass-through and egress
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_last = 1'b0;
  logic [511:0] rr_in_data = '0;
  logic [31:0]  rr_in_side = '0;
  logic [511:0] rr_out_data;
  logic [31:0]  rr_out_side;
  logic         eg_valid;
  logic         eg_ready = 1'b1;
  logic [255:0] eg_data;
  logic [3:0]   eg_die;
  logic [1:0]   eg_kind;
  logic         eg_last;

  // control port
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_bvalid;
  logic         csr_bready = 1'b1;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [11:0]  csr_araddr = '0;
  logic         csr_rvalid;
  logic         csr_rready = 1'b1;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;
  logic         pfail_req = 1'b0;

  pfe dut (.*);

  // Run every clock
  // clk_csr is clk_core divided by two with aligned edges, and clk_fab has a
  // phase of its own.
  always #(CORE_HALF) clk_core = ~clk_core;
  always @(posedge clk_core) clk_csr <= ~clk_csr;
  initial begin
    #(FAB_PHASE);
    forever #(FAB_HALF) clk_fab = ~clk_fab;
  end
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // Watch the control outputs
  typedef struct {
    string name;
    int    unknown;
    realtime first;
  } watch_t;

  watch_t watched[15];
  bit checking = 1'b0;

  function automatic logic [14:0] unknown_outputs();
    return {$isunknown(in_ready), $isunknown(eg_valid), $isunknown(eg_last), $isunknown(eg_kind),
            $isunknown(eg_die), $isunknown(csr_awready), $isunknown(csr_wready), $isunknown(csr_bvalid),
            $isunknown(csr_bresp), $isunknown(csr_arready), $isunknown(csr_rvalid), $isunknown(csr_rresp),
            $isunknown(csr_irq), $isunknown(rr_out_side), $isunknown(scan_out)};
  endfunction

  initial begin
    automatic string names[15] = '{"in_ready", "eg_valid", "eg_last", "eg_kind", "eg_die", "csr_awready",
                         "csr_wready", "csr_bvalid", "csr_bresp", "csr_arready", "csr_rvalid",
                         "csr_rresp", "csr_irq", "rr_out_side", "scan_out"};
    foreach (names[i]) watched[i] = '{names[i], 0, 0.0};
  end

  // Sample in the middle of every cycle of every functional clock
  always @(negedge clk_core or negedge clk_csr or negedge clk_fab) begin
    if (checking) begin
      automatic logic [14:0] unknown = unknown_outputs();
      foreach (watched[i]) begin
        if (unknown[14 - i]) begin
          if (watched[i].unknown == 0) watched[i].first = $realtime;
          watched[i].unknown++;
        end
      end
    end
  end

  // Vary the known inputs of the pass-through and the egress
  always @(posedge clk_fab) begin
    rr_in_data <= {16{$urandom()}};
    rr_in_side <= $urandom();
    eg_ready <= $urandom_range(0, 3) != 0;
  end

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_csr);
    csr_awvalid <= 1'b1;
    csr_awaddr <= address;
    csr_wvalid <= 1'b1;
    csr_wdata <= data;
    csr_wstrb <= 4'hf;
    do @(posedge clk_csr); while (!(csr_awready && csr_wready));
    csr_awvalid <= 1'b0;
    csr_wvalid <= 1'b0;
    do @(posedge clk_csr); while (!csr_bvalid);
    $display("known outputs: write 0x%03h, response %0d", address, csr_bresp);
  endtask

  task automatic csr_read(input logic [11:0] address);
    @(posedge clk_csr);
    csr_arvalid <= 1'b1;
    csr_araddr <= address;
    do @(posedge clk_csr); while (!csr_arready);
    csr_arvalid <= 1'b0;
    do @(posedge clk_csr); while (!csr_rvalid);
    $display("known outputs: read 0x%03h = 0x%08h, response %0d", address, csr_rdata, csr_rresp);
  endtask

  initial begin
    automatic int misses = 0;

    // Hold every reset for its minimum length, then release them apart from any edge
    // The design's assertions are off until the resets are released, because
    // their disable condition is itself unknown until the reset synchronizers
    // have filled.
    $assertoff(0, dut);
    $display("known outputs: resets low for %0.1f ns", RESET_NS);
    #(RESET_NS);
    $asserton(0, dut);
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    rst_fab_n = 1'b1;
    checking = 1'b1;
    $display("known outputs: resets released at %0.3f ns, checking from here", $realtime);

    // Read and write the control port in the idle engine
    repeat (20) @(posedge clk_csr);
    csr_read(12'h000);
    csr_read(12'h008);
    csr_write(12'h010, 32'h76543210);
    csr_read(12'h010);
    csr_read(12'h0f0);
    repeat (CSR_CYCLES - 40) @(posedge clk_csr);

    // Report each output
    foreach (watched[i]) begin
      if (watched[i].unknown) begin
        misses++;
        $display("known outputs: %s unknown in %0d samples, first at %0.3f ns", watched[i].name,
                 watched[i].unknown, watched[i].first);
      end else begin
        $display("known outputs: %s known", watched[i].name);
      end
    end
    $display("known outputs: %0.1f ns after reset, %0d outputs unknown at some sample", $realtime - RESET_NS,
             misses);
    if (misses) $error("known outputs: FAIL");
    else $display("known outputs: PASS");
    $finish;
  end

endmodule
