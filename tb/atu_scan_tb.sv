// Scan shift bench

`timescale 1ns / 1ps

module atu_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int WALK_LENGTH = 32;
  localparam int EXTRA_BITS = 96;

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit parity [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH];
  int errors [CHAINS];
  int first_error [CHAINS];
  int longest;
  int pattern_length;
  int seed;
  int failed_chains;

  atu dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .rq0_req_valid(1'b0),
    .rq0_req_data(64'd0),
    .rq0_rsp_ready(1'b0),
    .rq1_req_valid(1'b0),
    .rq1_req_data(64'd0),
    .rq1_rsp_ready(1'b0),
    .rq2_req_valid(1'b0),
    .rq2_req_data(64'd0),
    .rq2_rsp_ready(1'b0),
    .rq3_req_valid(1'b0),
    .rq3_req_data(64'd0),
    .rq3_rsp_ready(1'b0),
    .wm_arready(1'b0),
    .wm_rid(3'd0),
    .wm_rdata(128'd0),
    .wm_rresp(2'd0),
    .wm_rlast(1'b0),
    .wm_rvalid(1'b0),
    .sd_cmd_valid(1'b0),
    .sd_cmd_data(64'd0),
    .sd_ack_ready(1'b0),
    .csr_awaddr(12'd0),
    .csr_awvalid(1'b0),
    .csr_wdata(32'd0),
    .csr_wstrb(4'd0),
    .csr_wvalid(1'b0),
    .csr_bready(1'b0),
    .csr_araddr(12'd0),
    .csr_arvalid(1'b0),
    .csr_rready(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  always #5 core_clk = ~core_clk;

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL: no +length%0d given", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH - EXTRA_BITS) begin
        $display("FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $fatal(1);
      end
      // Every SDFH stage drives the next one from QN, so an odd chain inverts.
      parity[chain] = length[chain][0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    pattern_length = longest + EXTRA_BITS;
    $display("scan: %0d chains, longest %0d flops, pattern of %0d bits, seed %0d",
             CHAINS, longest, pattern_length, seed);

    // Build a walking 1 and random bits
    // The single 1 sits at a different place in each chain, so two chains that
    // cross over are told apart.
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        if (bit_index < WALK_LENGTH) begin
          pattern[chain][bit_index] = (bit_index == chain + 4);
        end else begin
          pattern[chain][bit_index] = $urandom_range(1, 0);
        end
      end
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Shift and compare
    // scan_in changes on the falling edge, so at the falling edge of cycle n
    // the last flop of a chain holds the bit driven in cycle n - length.
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int out_index;
        out_index = cycle - length[chain];
        if (out_index >= 0 && out_index < pattern_length) begin
          if (scan_out[chain] !== (pattern[chain][out_index] ^ parity[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = out_index;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = (cycle < pattern_length) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle > 0 && cycle % 1000 == 0) begin
        $display("scan: %0d of %0d shift cycles", cycle, pattern_length + longest);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("scan: chain %0d ok, %0d flops, %s", chain, length[chain],
                 parity[chain] ? "inverting" : "not inverting");
      end else begin
        $display("scan: chain %0d wrong at %0d of %0d bits, first at bit %0d", chain,
                 errors[chain], pattern_length, first_error[chain]);
        failed_chains++;
      end
    end
    $display("FIGURE scan_chains_failed %0d", failed_chains);
    if (failed_chains > 0) begin
      $display("FAIL: %0d chains did not return the pattern", failed_chains);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
