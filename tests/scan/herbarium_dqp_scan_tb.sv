// Scan shift testbench

module herbarium_dqp_scan_tb;

  `include "herbarium_dqp_dut.svh"

  `include "scan_chains.svh"

  // Bits checked at each scan_out after the chain is full: a walking one,
  // an alternating run, a walking zero and pseudo-random bits
  localparam int PATTERN = 320;
  localparam int MESSAGES = 4;

  real  period_ns;
  int   edges;
  int   longest;
  logic stream [CHAINS][];
  int   arrival [CHAINS];
  int   errors [CHAINS];
  int   checked [CHAINS];
  int   failures;

  // Chain c gets its walking one and zero at offset c and a seed of its
  // own, so two chains crossed over never match each other's pattern.
  function automatic void make_stream(int chain);
    logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1d3);
    stream[chain] = new[edges];
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      if (bit_index < 32) begin
        stream[chain][bit_index] = (bit_index == chain);
      end else if (bit_index < 96) begin
        stream[chain][bit_index] = (bit_index + chain) % 2;
      end else if (bit_index < 128) begin
        stream[chain][bit_index] = (bit_index != 96 + chain);
      end else begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stream[chain][bit_index] = lfsr[0];
      end
    end
  endfunction

  // Report a chain's mismatch, the first few in full
  function automatic void mismatch(int chain, int shift, string what, logic seen, logic expected);
    errors[chain]++;
    if (errors[chain] <= MESSAGES) begin
      $display("SCAN FAIL chain %0d shift %0d: %s is %b, expected %b", chain, shift, what, seen, expected);
    end
  endfunction

  // Check every chain after a shift edge. Each scan cell stores its scan
  // input and drives the complement on QN, and lockup latches do not invert,
  // so a chain of n cells inverts when n is odd. Every cell starts unknown,
  // so a known scan_out before n shifts means a shorter path.
  task automatic check_chains(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length = CHAIN_LENGTH[chain];
      logic invert = length % 2;
      logic expected;
      if (arrival[chain] < 0 && !$isunknown(scan_out[chain])) begin
        arrival[chain] = shift;
      end
      if (first_qn[chain] !== !stream[chain][shift - 1]) begin
        mismatch(chain, shift, {"first cell ", first_cell[chain]}, first_qn[chain], !stream[chain][shift - 1]);
      end
      if (shift < length) begin
        if (!$isunknown(scan_out[chain])) begin
          mismatch(chain, shift, "scan_out before the chain is full", scan_out[chain], 1'bx);
        end
        continue;
      end
      expected = stream[chain][shift - length] ^ invert;
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatch(chain, shift, "scan_out", scan_out[chain], expected);
      end
      if (last_qn[chain] !== expected) begin
        mismatch(chain, shift, {"last cell ", last_cell[chain]}, last_qn[chain], expected);
      end
    end
  endtask

  initial begin
    period_ns = 10.0;
    void'($value$plusargs("shift_period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      $fatal(1, "SCAN FAIL: shift period %f ns", period_ns);
    end
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    edges = longest + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_stream(chain);
      arrival[chain] = -1;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    $display("SCAN shift of %0d bits into %0d chains of up to %0d cells, period %.1f ns", edges, CHAINS, longest,
             period_ns);

    // hold shift mode with both clocks in phase at the shift period
    clk = 1'b0;
    lite_clk = 1'b0;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    enq_valid = 1'b0;
    enq_queue = '0;
    enq_data = '0;
    req_valid = 1'b0;
    req_data = '0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    crd_ready = 1'b0;
    lite_awvalid = 1'b0;
    lite_awaddr = '0;
    lite_wvalid = 1'b0;
    lite_wdata = '0;
    lite_wstrb = '0;
    lite_bready = 1'b0;
    lite_arvalid = 1'b0;
    lite_araddr = '0;
    lite_rready = 1'b0;
    scan_in = '0;

    // drive each bit in the low phase, and check after the falling edge
    for (int shift = 1; shift <= edges; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][shift - 1];
      end
      #(period_ns * 0.25 * 1ns);
      clk = 1'b1;
      lite_clk = 1'b1;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b0;
      lite_clk = 1'b0;
      #(period_ns * 0.25 * 1ns);
      check_chains(shift);
      if (shift % 200 == 0) begin
        $display("SCAN %0d of %0d bits shifted", shift, edges);
      end
    end

    // one line a chain, then the verdict
    failures = 0;
    $display("SCAN chain  measured  report  lockups  inverts  checked  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (arrival[chain] != CHAIN_LENGTH[chain]) begin
        $display("SCAN FAIL chain %0d: first known scan_out after %0d shifts, the report gives %0d cells", chain,
                 arrival[chain], CHAIN_LENGTH[chain]);
        errors[chain]++;
      end
      $display("SCAN %5d  %8d  %6d  %7d  %7s  %7d  %6d", chain, arrival[chain], CHAIN_LENGTH[chain],
               CHAIN_LOCKUPS[chain], CHAIN_LENGTH[chain] % 2 ? "yes" : "no", checked[chain], errors[chain]);
      if (errors[chain] != 0) failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shifted, lengths as reported", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains failed", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
