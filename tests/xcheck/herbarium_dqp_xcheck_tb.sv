// Four-state reset check

module herbarium_dqp_xcheck_tb;

  `include "herbarium_dqp_dut.svh"

  // clocks: lite_clk rises on every other clk rising edge
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    lite_clk = 1'b0;
    forever #1.0 lite_clk = ~lite_clk;
  end

  // Control outputs: the core handshakes, the AXI4-Lite handshakes, then the
  // AXI4-Lite response codes, which are reset only synchronously.
  localparam int CONTROLS = 13;
  localparam int CORE_FIRST = 0;
  localparam int CORE_LAST = 5;
  localparam int LITE_FIRST = 6;
  localparam int LITE_LAST = 10;

  string names [CONTROLS] = '{
    "enq_ready", "req_ready", "axi_awvalid", "axi_wvalid", "axi_bready", "crd_valid",
    "lite_awready", "lite_wready", "lite_bvalid", "lite_arready", "lite_rvalid",
    "lite_bresp", "lite_rresp"
  };

  function automatic logic [1:0] control(int index);
    case (index)
      0:       return {1'b0, enq_ready};
      1:       return {1'b0, req_ready};
      2:       return {1'b0, axi_awvalid};
      3:       return {1'b0, axi_wvalid};
      4:       return {1'b0, axi_bready};
      5:       return {1'b0, crd_valid};
      6:       return {1'b0, lite_awready};
      7:       return {1'b0, lite_wready};
      8:       return {1'b0, lite_bvalid};
      9:       return {1'b0, lite_arready};
      10:      return {1'b0, lite_rvalid};
      11:      return lite_bresp;
      default: return lite_rresp;
    endcase
  endfunction

  int failures;
  int checks;
  bit reported [string];

  // Report each output once a phase, and count every failing sample
  function automatic void fail(string phase, int index, string what);
    failures++;
    if (!reported.exists({phase, names[index]})) begin
      reported[{phase, names[index]}] = 1;
      $display("XCHECK FAIL %s at %.1f ns: %s %s (%b)", phase, $realtime, names[index], what, control(index));
    end
  endfunction

  // check that no control output is unknown
  task automatic check_known(string phase);
    for (int index = 0; index < CONTROLS; index++) begin
      checks++;
      if ($isunknown(control(index))) begin
        fail(phase, index, "unknown");
      end
    end
  endtask

  // check that a domain's handshakes are low
  task automatic check_low(string phase, int first, int last);
    for (int index = first; index <= last; index++) begin
      checks++;
      if (control(index) !== 2'b00) begin
        fail(phase, index, "not low");
      end
    end
  endtask

  // Name the handshakes that are high before a reset; with none high the
  // check of the reset edge would prove nothing.
  task automatic require_high(string phase, int first, int last);
    string high = "";
    for (int index = first; index <= last; index++) begin
      if (control(index) === 2'b01) high = {high, " ", names[index]};
    end
    if (high == "") begin
      $display("XCHECK FAIL %s at %.1f ns: no handshake high, so the reset edge goes unchecked", phase, $realtime);
      failures++;
    end else begin
      $display("XCHECK %s: high before the reset:%s", phase, high);
    end
  endtask

  task automatic check_cycles(string phase, int count);
    repeat (count) begin
      @(negedge clk);
      check_known(phase);
    end
  endtask

  // list the data outputs that are still unknown
  task automatic note_data(string phase);
    string unknown = "";
    if ($isunknown(axi_awid)) unknown = {unknown, " axi_awid"};
    if ($isunknown(axi_awaddr)) unknown = {unknown, " axi_awaddr"};
    if ($isunknown(axi_wdata)) unknown = {unknown, " axi_wdata"};
    if ($isunknown(axi_wstrb)) unknown = {unknown, " axi_wstrb"};
    if ($isunknown(crd_data)) unknown = {unknown, " crd_data"};
    if ($isunknown(lite_rdata)) unknown = {unknown, " lite_rdata"};
    if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
    if (unknown == "") unknown = " none";
    $display("XCHECK note %s: data outputs with unknown bits:%s", phase, unknown);
  endtask

  initial begin
    failures = 0;
    checks = 0;

    // hold every data input unknown and every valid low
    enq_valid = 1'b0;
    enq_queue = 'x;
    enq_data = 'x;
    req_valid = 1'b0;
    req_data = 'x;
    axi_awready = 1'bx;
    axi_wready = 1'bx;
    axi_bvalid = 1'b0;
    axi_bid = 'x;
    axi_bresp = 'x;
    crd_ready = 1'bx;
    lite_awvalid = 1'b0;
    lite_awaddr = 'x;
    lite_wvalid = 1'b0;
    lite_wdata = 'x;
    lite_wstrb = 'x;
    lite_bready = 1'bx;
    lite_arvalid = 1'b0;
    lite_araddr = 'x;
    lite_rready = 1'bx;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // power-on: both resets from an unknown state
    rst_n = 1'bx;
    lite_rst_n = 1'bx;
    #3.2;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    $display("XCHECK both resets asserted at %.1f ns", $realtime);
    #0.1;
    check_low("power-on reset asserted", CORE_FIRST, LITE_LAST);

    // The registers behind the ports are reset synchronously a few cycles
    // after the reset input, so the other controls are checked at the end.
    #20;
    check_known("power-on reset held");
    note_data("power-on reset held");
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    $display("XCHECK resets released at %.1f ns", $realtime);
    check_cycles("after power-on release", 40);
    note_data("after power-on release");

    // the core reset alone
    @(negedge clk);
    #0.2;
    require_high("before rst_n", CORE_FIRST, CORE_LAST);
    rst_n = 1'b0;
    $display("XCHECK rst_n asserted at %.1f ns", $realtime);
    #0.1;
    check_low("rst_n asserted", CORE_FIRST, CORE_LAST);
    check_known("rst_n asserted");
    #10;
    check_known("rst_n held");
    rst_n = 1'b1;
    check_cycles("after rst_n release", 20);

    // The AXI4-Lite reset alone, with a write address taken and its data
    // awaited, so that lite_wready is high when the reset asserts
    @(negedge clk);
    lite_awaddr = 12'h008;
    lite_awvalid = 1'b1;
    repeat (4) @(posedge lite_clk);
    @(negedge clk);
    lite_awvalid = 1'b0;
    lite_awaddr = 'x;
    check_cycles("AXI4-Lite write address taken", 1);
    #0.2;
    require_high("before lite_rst_n", LITE_FIRST, LITE_LAST);
    lite_rst_n = 1'b0;
    $display("XCHECK lite_rst_n asserted at %.1f ns", $realtime);
    #0.1;
    check_low("lite_rst_n asserted", LITE_FIRST, LITE_LAST);
    check_known("lite_rst_n asserted");
    #10;
    check_known("lite_rst_n held");
    lite_rst_n = 1'b1;
    check_cycles("after lite_rst_n release", 20);

    if (failures == 0) begin
      $display("XCHECK PASS: %0d samples of %0d control outputs known, handshakes low in reset", checks, CONTROLS);
    end else begin
      $display("XCHECK FAIL: %0d of %0d samples failed", failures, checks);
      $error("control outputs unknown or handshakes not low in reset");
    end
    $finish;
  end

endmodule
