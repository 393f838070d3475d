// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int MARGIN = 64;
  localparam real HALF_PERIOD = 5.0;

  // clocks, resets and test
  logic         clk_core = 1'b0;
  logic         clk_csr = 1'b0;
  logic         clk_fab = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_csr_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // functional ports, held idle
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_last = 1'b0;
  logic [511:0] rr_in_data = '0;
  logic [31:0]  rr_in_side = '0;
  logic [511:0] rr_out_data;
  logic [31:0]  rr_out_side;
  logic         eg_valid;
  logic         eg_ready = 1'b0;
  logic [255:0] eg_data;
  logic [3:0]   eg_die;
  logic [1:0]   eg_kind;
  logic         eg_last;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [11:0]  csr_araddr = '0;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;
  logic         pfail_req = 1'b0;

  pfe u_dut (.*);

  // chain lengths from the stitching
  int length [CHAINS];
  string domain [CHAINS];
  bit stimulus [CHAINS][2 * MAX_LENGTH + MARGIN];
  logic response [CHAINS][2 * MAX_LENGTH + MARGIN];

  initial begin
    string chain_file;
    string line;
    string name;
    int channel;
    int index;
    int count;
    int longest;
    int cycles;
    int errors;
    int failed_chains;
    int chain_errors;
    bit expected;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan shift: give the chain file as +chains=FILE");
    end
    channel = $fopen(chain_file, "r");
    if (channel == 0) begin
      $fatal(1, "scan shift: cannot read %s", chain_file);
    end

    // read the chain lengths
    foreach (length[chain]) begin
      length[chain] = -1;
    end
    while ($fgets(line, channel)) begin
      if ($sscanf(line, "chain %d %s %d", index, name, count) == 3) begin
        if (index < 0 || index >= CHAINS || count < 1 || count > MAX_LENGTH) begin
          $fatal(1, "scan shift: bad chain line: %s", line);
        end
        length[index] = count;
        domain[index] = name;
      end
    end
    $fclose(channel);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] < 0) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", chain, chain_file);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    // shift long enough that a full load of the longest chain comes out
    cycles = 2 * longest + MARGIN;
    $display("scan shift: 16 chains, longest %0d flops, %0d shift cycles", longest, cycles);

    // shift random bits in, one per scan_clk cycle on every chain
    void'($urandom(32'h5ca7));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (length[chain]) begin
        stimulus[chain][cycle] = $urandom_range(1);
        scan_in[chain] = stimulus[chain][cycle];
      end
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;
      foreach (length[chain]) begin
        response[chain][cycle] = scan_out[chain];
      end
      if (cycle % 500 == 499) begin
        $display("scan shift: %0d cycles shifted", cycle + 1);
      end
    end

    // compare each chain's output with its input, one chain length later
    // Every SDFH stage gives QN, so a chain of odd length inverts.
    failed_chains = 0;
    foreach (length[chain]) begin
      chain_errors = 0;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        expected = stimulus[chain][cycle - length[chain] + 1] ^ length[chain][0];
        if (response[chain][cycle] !== expected) begin
          if (chain_errors == 0) begin
            $display("scan shift: chain %0d: cycle %0d gave %b, expected %b",
                     chain, cycle, response[chain][cycle], expected);
          end
          chain_errors++;
        end
      end
      $display("scan shift: chain %2d %5d flops %5d bits checked %5d wrong (%s)", chain,
               length[chain], cycles - length[chain] + 1, chain_errors, domain[chain]);
      failed_chains += (chain_errors > 0);
    end
    if (failed_chains > 0) begin
      $error("scan shift: FAIL, %0d of 16 chains", failed_chains);
    end else begin
      $display("scan shift: PASS, 16 chains");
    end
    $finish;
  end

endmodule
