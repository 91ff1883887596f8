// Herbarium-DQP testbench

module herbarium_dqp_tb;

  import dqp_ref_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_DROP_COUNT = 12'h008;
  localparam logic [11:0] REG_BID_DROP_COUNT = 12'h00c;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_BIST_CTRL = 12'h014;
  localparam logic [11:0] REG_BIST_FAIL = 12'h018;
  localparam logic [11:0] REG_BIST_DONE = 12'h01c;
  localparam logic [11:0] REG_CTX_CMD = 12'h020;
  localparam logic [11:0] REG_CTX_BASE_LO = 12'h024;
  localparam logic [11:0] REG_CTX_BASE_HI = 12'h028;
  localparam logic [11:0] REG_CTX_SIZE = 12'h02c;
  localparam logic [11:0] REG_CTX_TAIL = 12'h030;
  localparam logic [11:0] REG_CTX_CREDIT = 12'h034;
  localparam logic [11:0] REG_CTX_MASK0 = 12'h040;
  localparam logic [11:0] REG_LEVEL = 12'h080;
  localparam logic [11:0] REG_QCOUNT = 12'h200;

  localparam logic [21:0] ALL_MACROS = 22'h3f_ffff;
  localparam int BIST_LIMIT = 20000;
  localparam int FIRST_LINE_LIMIT = 8;

  // sizes, from the ID register
  int queues;
  int depth;

  // clocks, resets and the edge counter
  real    period_ns;
  longint cycle;
  longint watchdog_limit;
  longint core_reset_release;
  longint lite_reset_release;
  logic   clk;
  logic   lite_clk;
  logic   rst_n;
  logic   lite_rst_n;

  // ports
  logic         enq_valid;
  logic         enq_ready;
  logic [6:0]   enq_queue;
  logic [127:0] enq_data;
  logic         req_valid;
  logic         req_ready;
  logic [31:0]  req_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [5:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         crd_valid;
  logic         crd_ready;
  logic [63:0]  crd_data;
  logic         lite_awvalid;
  logic         lite_awready;
  logic [11:0]  lite_awaddr;
  logic         lite_wvalid;
  logic         lite_wready;
  logic [31:0]  lite_wdata;
  logic [3:0]   lite_wstrb;
  logic         lite_bvalid;
  logic         lite_bready;
  logic [1:0]   lite_bresp;
  logic         lite_arvalid;
  logic         lite_arready;
  logic [11:0]  lite_araddr;
  logic         lite_rvalid;
  logic         lite_rready;
  logic [31:0]  lite_rdata;
  logic [1:0]   lite_rresp;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         b_injected;

  dqp_ref_model model;

  herbarium_dqp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lite_clk     (lite_clk),
    .lite_rst_n   (lite_rst_n),
    .enq_valid    (enq_valid),
    .enq_ready    (enq_ready),
    .enq_queue    (enq_queue),
    .enq_data     (enq_data),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .crd_valid    (crd_valid),
    .crd_ready    (crd_ready),
    .crd_data     (crd_data),
    .lite_awvalid (lite_awvalid),
    .lite_awready (lite_awready),
    .lite_awaddr  (lite_awaddr),
    .lite_wvalid  (lite_wvalid),
    .lite_wready  (lite_wready),
    .lite_wdata   (lite_wdata),
    .lite_wstrb   (lite_wstrb),
    .lite_bvalid  (lite_bvalid),
    .lite_bready  (lite_bready),
    .lite_bresp   (lite_bresp),
    .lite_arvalid (lite_arvalid),
    .lite_arready (lite_arready),
    .lite_araddr  (lite_araddr),
    .lite_rvalid  (lite_rvalid),
    .lite_rready  (lite_rready),
    .lite_rdata   (lite_rdata),
    .lite_rresp   (lite_rresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  dqp_fabric_model u_fabric (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .b_injected  (b_injected)
  );

  // Failures and the end of a run

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  string test_name;
  int    figure_lines;
  int    figure_events;
  int    figure_mbist;
  bit    figure_window;

  task automatic finish_run();
    if (model.first_line_count != 0) begin
      $display("FIGURE first_line_cycles %0d", model.first_line_max);
    end
    if (figure_window) begin
      $display("FIGURE sustained_lines_per_kcycle %0d", figure_lines);
      $display("FIGURE sustained_events_per_kcycle %0d", figure_events);
    end
    if (figure_mbist >= 0) begin
      $display("FIGURE mbist_cycles %0d", figure_mbist);
    end
    $display("run %s: %0d lines, %0d events checked, %0d lines with the selection order checked, %0d idle-block first lines",
             test_name, model.lines_total, model.events_total, model.quiet_lines, model.first_line_count);
    if (model.errors != 0) begin
      $display("BENCH FAIL: %0d errors in run %s", model.errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Clocks: lite_clk rises on every other rising edge of clk

  initial begin
    model = new();
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    watchdog_limit = 120000;
    core_reset_release = 0;
    lite_reset_release = 0;
    clk = 0;
    lite_clk = 0;
    rst_n = 0;
    lite_rst_n = 0;
    #(period_ns * 0.5 * 1ns);
    forever begin
      cycle++;
      clk = 1;
      lite_clk = !lite_clk;
      #(period_ns * 0.5 * 1ns);
      clk = 0;
      #(period_ns * 0.5 * 1ns);
    end
  end

  always @(posedge clk) begin
    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
      finish_run();
    end
    if (model.errors >= 40) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Resets, each asserted part way through a cycle

  function automatic bit core_handshakes_low();
    return !enq_ready && !req_ready && !axi_awvalid && !axi_wvalid && !axi_bready && !crd_valid;
  endfunction

  function automatic string core_handshakes();
    return $sformatf("enq_ready %b req_ready %b axi_awvalid %b axi_wvalid %b axi_bready %b crd_valid %b", enq_ready,
                     req_ready, axi_awvalid, axi_wvalid, axi_bready, crd_valid);
  endfunction

  function automatic string lite_handshakes();
    return $sformatf("lite_awready %b lite_wready %b lite_bvalid %b lite_arready %b lite_rvalid %b", lite_awready,
                     lite_wready, lite_bvalid, lite_arready, lite_rvalid);
  endfunction

  function automatic bit lite_handshakes_low();
    return !lite_awready && !lite_wready && !lite_bvalid && !lite_arready && !lite_rvalid;
  endfunction

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    note("rst_n asserted");
    rst_n = 0;
    model.core_reset();
    #(period_ns * 0.05 * 1ns);
    if (!core_handshakes_low()) begin
      fail($sformatf("core handshake outputs not low at once after rst_n asserted: %s", core_handshakes()));
    end
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.6 * 1ns);
    rst_n = 1;
    core_reset_release = cycle + 1;
    note("rst_n released");
  endtask

  task automatic assert_lite_reset(bit at_next_edge = 1);
    if (at_next_edge) begin
      @(posedge lite_clk);
    end
    #(period_ns * 0.7 * 1ns);
    note("lite_rst_n asserted");
    lite_rst_n = 0;
    #(period_ns * 0.05 * 1ns);
    if (!lite_handshakes_low()) begin
      fail($sformatf("AXI4-Lite handshake outputs not low at once after lite_rst_n asserted: %s", lite_handshakes()));
    end
  endtask

  task automatic release_lite_reset();
    @(posedge lite_clk);
    #(period_ns * 1.2 * 1ns);
    lite_rst_n = 1;
    lite_reset_release = cycle + 1;
    note("lite_rst_n released");
  endtask

  // AXI4-Lite master
  //
  // The master drives its outputs a tenth of a period after a lite_clk edge
  // and reads the handshakes that the monitor below took at that edge, so no
  // process races the DUT's registers at the edge.

  bit     lite_expect_b;
  bit     lite_expect_r;
  bit     lite_abandoned;
  longint lite_accepted;
  longint lite_responded;
  longint lite_read_accepted;
  longint lite_read_responded;
  int     lite_timeout;

  bit          lite_aw_taken;
  bit          lite_w_taken;
  bit          lite_b_taken;
  bit          lite_ar_taken;
  bit          lite_r_taken;
  logic [1:0]  lite_b_taken_resp;
  logic [31:0] lite_r_taken_data;
  logic [1:0]  lite_r_taken_resp;

  task automatic lite_step();
    @(posedge lite_clk);
    #(period_ns * 0.1 * 1ns);
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp,
                            input logic [3:0] strobe = 4'hf);
    bit address_done = 0;
    bit data_done = 0;
    longint start = cycle;
    resp = 2'bxx;
    lite_abandoned = 0;
    lite_step();
    lite_awaddr = address;
    lite_awvalid = 1;
    lite_wdata = data;
    lite_wstrb = strobe;
    lite_wvalid = 1;
    while (!(address_done && data_done)) begin
      lite_step();
      if (lite_aw_taken) begin
        address_done = 1;
        lite_awvalid = 0;
      end
      if (lite_w_taken) begin
        data_done = 1;
        lite_wvalid = 0;
      end
      if (!lite_rst_n) begin
        lite_awvalid = 0;
        lite_wvalid = 0;
        lite_abandoned = 1;
        return;
      end
      if (cycle - start > lite_timeout) begin
        fail($sformatf("AXI4-Lite write of %h not accepted within %0d cycles", address, lite_timeout));
        lite_awvalid = 0;
        lite_wvalid = 0;
        return;
      end
    end
    lite_accepted = cycle;
    lite_expect_b = 1;
    lite_bready = 1;
    do begin
      lite_step();
      if (lite_b_taken) begin
        break;
      end
      if (!lite_rst_n) begin
        lite_bready = 0;
        lite_expect_b = 0;
        lite_abandoned = 1;
        return;
      end
      if (cycle - start > lite_timeout) begin
        fail($sformatf("AXI4-Lite write of %h not answered within %0d cycles", address, lite_timeout));
        lite_bready = 0;
        lite_expect_b = 0;
        return;
      end
    end while (1);
    resp = lite_b_taken_resp;
    lite_bready = 0;
    lite_expect_b = 0;
    lite_responded = cycle;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                           input bit already_offered = 0);
    longint start = cycle;
    data = 'x;
    resp = 2'bxx;
    lite_abandoned = 0;
    if (!already_offered) begin
      lite_step();
      lite_araddr = address;
      lite_arvalid = 1;
    end
    do begin
      lite_step();
      if (lite_ar_taken) begin
        break;
      end
      if (!lite_rst_n) begin
        lite_arvalid = 0;
        lite_abandoned = 1;
        return;
      end
      if (cycle - start > lite_timeout) begin
        fail($sformatf("AXI4-Lite read of %h not accepted within %0d cycles", address, lite_timeout));
        lite_arvalid = 0;
        return;
      end
    end while (1);
    lite_arvalid = 0;
    lite_read_accepted = cycle;
    lite_expect_r = 1;
    lite_rready = 1;
    do begin
      lite_step();
      if (lite_r_taken) begin
        break;
      end
      if (!lite_rst_n) begin
        lite_rready = 0;
        lite_expect_r = 0;
        lite_abandoned = 1;
        return;
      end
      if (cycle - start > lite_timeout) begin
        fail($sformatf("AXI4-Lite read of %h not answered within %0d cycles", address, lite_timeout));
        lite_rready = 0;
        lite_expect_r = 0;
        return;
      end
    end while (1);
    data = lite_r_taken_data;
    resp = lite_r_taken_resp;
    lite_rready = 0;
    lite_expect_r = 0;
    lite_read_responded = cycle;
  endtask

  // Write that must return OKAY
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    lite_write(address, data, resp);
    if (resp !== 2'b00) begin
      fail($sformatf("write of %h to %h returned %b, expected OKAY", data, address, resp));
    end
  endtask

  // Read that must return OKAY
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    lite_read(address, data, resp);
    if (resp !== 2'b00) begin
      fail($sformatf("read of %h returned %b, expected OKAY", address, resp));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of %h returned unknown bits %h", address, data));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] care = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & care) !== (expected & care)) begin
      fail($sformatf("register %h reads %h, expected %h (bits %h)", address, data, expected, care));
    end
  endtask

  // AXI4-Lite monitor: handshakes for the master, responses stable until
  // taken and only when asked for
  logic        lite_b_wait;
  logic [1:0]  lite_b_held;
  logic        lite_r_wait;
  logic [33:0] lite_r_held;

  always @(posedge lite_clk) begin
    lite_aw_taken = lite_rst_n && lite_awvalid && lite_awready;
    lite_w_taken = lite_rst_n && lite_wvalid && lite_wready;
    lite_b_taken = lite_rst_n && lite_bvalid && lite_bready;
    lite_ar_taken = lite_rst_n && lite_arvalid && lite_arready;
    lite_r_taken = lite_rst_n && lite_rvalid && lite_rready;
    lite_b_taken_resp = lite_bresp;
    lite_r_taken_data = lite_rdata;
    lite_r_taken_resp = lite_rresp;
    if (!lite_rst_n) begin
      if (!lite_handshakes_low()) begin
        fail($sformatf("AXI4-Lite handshake output high at a lite_clk edge while lite_rst_n is asserted: %s",
                       lite_handshakes()));
      end
      lite_b_wait = 0;
      lite_r_wait = 0;
    end else begin
      if (cycle > lite_reset_release + 8 &&
          $isunknown({lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid})) begin
        fail("AXI4-Lite control output unknown after reset");
      end
      if (lite_b_wait && (!lite_bvalid || lite_bresp !== lite_b_held)) begin
        fail("lite_bvalid or lite_bresp changed before the response was taken");
      end
      if (lite_r_wait && (!lite_rvalid || {lite_rresp, lite_rdata} !== lite_r_held)) begin
        fail("lite_rvalid or read data changed before the response was taken");
      end
      if (lite_bvalid && !lite_expect_b) begin
        fail("AXI4-Lite write response with no write waiting for one");
      end
      if (lite_rvalid && !lite_expect_r) begin
        fail("AXI4-Lite read response with no read waiting for one");
      end
      lite_b_wait = lite_bvalid && !lite_bready;
      lite_b_held = lite_bresp;
      lite_r_wait = lite_rvalid && !lite_rready;
      lite_r_held = {lite_rresp, lite_rdata};
    end
  end

  // Event source

  typedef struct {
    int           queue_number;
    logic [127:0] data;
  } offered_event_t;

  offered_event_t enq_list[$];
  int             enq_generate_permille;
  int             enq_queue_set[$];
  longint         serial_next;
  int             enq_accepted_total;
  longint         enq_accept_edge[128];
  longint         enq_last_edge;

  function automatic logic [127:0] event_data(int queue_number);
    logic [127:0] data;
    longint serial = serial_next;
    serial_next++;
    data[31:0] = 32'(serial);
    data[38:32] = 7'(queue_number);
    data[63:39] = 25'($urandom);
    data[127:64] = 64'(serial) * 64'h9e37_79b9_7f4a_7c15 ^ {$urandom, $urandom};
    return data;
  endfunction

  function automatic void push_event(int queue_number);
    offered_event_t item;
    item.queue_number = queue_number;
    item.data = event_data(queue_number);
    enq_list.push_back(item);
  endfunction

  always @(posedge clk) begin
    if (enq_valid && enq_ready) begin
      enq_accept_edge[enq_list[0].queue_number] = cycle;
      enq_last_edge = cycle;
      void'(enq_list.pop_front());
      enq_accepted_total++;
    end
    if (enq_list.size() == 0 && enq_generate_permille > 0 && $urandom_range(999) < enq_generate_permille) begin
      if (enq_queue_set.size() != 0) begin
        push_event(enq_queue_set[$urandom_range(enq_queue_set.size() - 1)]);
      end else begin
        push_event($urandom_range(queues - 1));
      end
    end
    if (enq_list.size() != 0) begin
      enq_valid <= 1;
      enq_queue <= 7'(enq_list[0].queue_number);
      enq_data <= enq_list[0].data;
    end else begin
      enq_valid <= 0;
    end
  end

  // Request source

  logic [31:0] req_list[$];
  bit          req_generate;
  int          req_consumers[$];
  int          req_lines[$];
  bit          req_return_credit;
  int          req_turn;
  int          req_size_turn;

  function automatic logic [31:0] request_word(int consumer, int wanted, int credits);
    return {16'(credits), 7'd0, 4'(wanted - 1), 5'(consumer)};
  endfunction

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      void'(req_list.pop_front());
    end
    if (req_list.size() == 0 && req_generate && req_consumers.size() != 0) begin
      int consumer;
      int wanted;
      int credits;
      consumer = req_consumers[req_turn % req_consumers.size()];
      wanted = req_lines[req_size_turn % req_lines.size()];
      credits = 0;
      if (req_return_credit) begin
        credits = model.retired_since_request[consumer];
        model.retired_since_request[consumer] = 0;
      end
      req_list.push_back(request_word(consumer, wanted, credits));
      req_turn++;
      req_size_turn++;
    end
    if (req_list.size() != 0) begin
      req_valid <= 1;
      req_data <= req_list[0];
    end else begin
      req_valid <= 0;
    end
  end

  // Credit receiver, reset with the core

  int crd_stall_permille;
  bit crd_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crd_ready <= 0;
    end else begin
      crd_ready <= !crd_hold && !(crd_stall_permille > 0 && $urandom_range(999) < crd_stall_permille);
    end
  end

  // Port monitor: protocol rules and the reference model

  bit           aw_wait;
  logic [53:0]  aw_held;
  bit           w_wait;
  logic [575:0] w_held;
  bit           crd_wait;
  logic [63:0]  crd_held;
  longint       crd_first;
  bit           bready_seen;
  bit           bist_watch;
  longint       ready_edges[$];
  longint       window_start;
  longint       window_end;
  longint       first_request_edge;
  int           window_lines;
  int           window_events;
  int           aw_transfers;
  int           w_transfers;

  // credit messages kept for checks of single messages
  bit           crd_record;
  logic [63:0]  crd_recorded[$];

  always @(posedge clk) begin
    model.now = cycle;
    if (!rst_n) begin
      if (!core_handshakes_low()) begin
        fail($sformatf("core handshake output high at a clk edge while rst_n is asserted: %s", core_handshakes()));
      end
      aw_wait = 0;
      w_wait = 0;
      crd_wait = 0;
      bready_seen = 0;
    end else begin

      // nothing unknown once out of reset
      if (cycle > core_reset_release + 16) begin
        if ($isunknown({enq_ready, req_ready, axi_awvalid, axi_wvalid, axi_bready, crd_valid})) begin
          fail("control output unknown after reset");
        end
        if (axi_awvalid && $isunknown({axi_awid, axi_awaddr})) begin
          fail("AW fields unknown while axi_awvalid");
        end
        if (axi_wvalid && $isunknown(axi_wstrb)) begin
          fail("W strobes unknown while axi_wvalid");
        end
        if (crd_valid && $isunknown(crd_data)) begin
          fail("credit message unknown while crd_valid");
        end
      end

      // B ready whenever the core is out of reset
      if (axi_bready) begin
        bready_seen = 1;
      end else if (bready_seen) begin
        fail("axi_bready fell while the core is out of reset");
      end else if (cycle > core_reset_release + 16) begin
        fail("axi_bready not high 16 cycles after rst_n released");
      end

      // handshake outputs hold until taken
      if (aw_wait && (!axi_awvalid || {axi_awid, axi_awaddr} !== aw_held)) begin
        fail("axi_awvalid or AW fields changed before the transfer");
      end
      if (w_wait && (!axi_wvalid || {axi_wstrb, axi_wdata} !== w_held)) begin
        fail("axi_wvalid or W data changed before the transfer");
      end
      if (crd_wait && (!crd_valid || crd_data !== crd_held)) begin
        fail("crd_valid or crd_data changed before the transfer");
      end
      if (bist_watch && (enq_ready || req_ready) && ready_edges.size() < 10000) begin
        ready_edges.push_back(cycle);
      end

      // write responses
      if (axi_bvalid && axi_bready) begin
        model.b_response(cycle, int'(axi_bid), axi_bresp, b_injected);
      end

      // credit messages
      if (crd_valid) begin
        if (!crd_wait) begin
          crd_first = cycle;
        end
        if (crd_ready) begin
          model.credit_message(cycle, crd_first, crd_data);
          if (crd_record) begin
            crd_recorded.push_back(crd_data);
          end
        end
      end
      crd_wait = crd_valid && !crd_ready;
      crd_held = crd_data;

      // AW and W
      if (axi_awvalid) begin
        if (!aw_wait) begin
          model.aw_offer(cycle, int'(axi_awid), axi_awaddr);
        end
        if (axi_awready) begin
          model.aw_transfer(cycle);
          aw_transfers++;
          if (cycle > window_start && cycle <= window_end) begin
            window_lines++;
          end
        end
      end
      aw_wait = axi_awvalid && !axi_awready;
      aw_held = {axi_awid, axi_awaddr};
      if (axi_wvalid) begin
        if (!w_wait) begin
          model.w_offer(cycle);
        end
        if (axi_wready) begin
          model.w_transfer(cycle, axi_wdata, axi_wstrb);
          w_transfers++;
        end
      end
      w_wait = axi_wvalid && !axi_wready;
      w_held = {axi_wstrb, axi_wdata};

      // events
      if (enq_valid && enq_ready) begin
        model.enqueue(cycle, int'(enq_queue), enq_data);
        if (cycle > window_start && cycle <= window_end) begin
          window_events++;
        end
      end

      // requests, with the first-line bound on an idle block
      if (req_valid && req_ready) begin
        int consumer;
        bit measure;
        consumer = int'(req_data[4:0]);
        measure = model.first_line_ready(consumer, cycle);
        model.request(cycle, req_data);
        if (first_request_edge < 0) begin
          first_request_edge = cycle;
        end
        if (measure) begin
          model.measure_consumer = consumer;
          model.measure_edge = cycle;
        end
      end
    end
  end

  // Software steps

  task automatic set_level_word(int word, logic [31:0] value);
    reg_write(REG_LEVEL + 12'(4 * word), value);
    model.set_level(word, value, lite_responded);
  endtask

  // Levels from a function of the queue number
  task automatic set_levels(int mode);
    for (int word = 0; word < (queues + 7) / 8; word++) begin
      logic [31:0] value = '0;
      for (int k = 0; k < 8; k++) begin
        int queue_number = 8 * word + k;
        int value_level = (mode == 1) ? queue_number % 8 : 0;
        value[4 * k +: 3] = 3'(value_level);
      end
      set_level_word(word, value);
    end
  endtask

  task automatic stage_context(logic [47:0] base, int size, int tail, int credit, logic [MAX_QUEUES-1:0] mask);
    reg_write(REG_CTX_BASE_LO, {base[31:12], 12'h000});
    reg_write(REG_CTX_BASE_HI, {16'h0000, base[47:32]});
    reg_write(REG_CTX_SIZE, 32'(size));
    reg_write(REG_CTX_TAIL, 32'(tail));
    reg_write(REG_CTX_CREDIT, 32'(credit));
    reg_write(REG_CTX_MASK0, mask[31:0]);
    reg_write(REG_CTX_MASK0 + 12'h4, mask[63:32]);
    reg_write(REG_CTX_MASK0 + 12'h8, mask[95:64]);
  endtask

  task automatic write_context(int consumer, logic [47:0] base, int size, int tail, int credit,
                               logic [MAX_QUEUES-1:0] mask);
    stage_context(base, size, tail, credit, mask);
    reg_write(REG_CTX_CMD, 32'(consumer) | 32'h100);
    model.write_context(consumer, base, size, tail, credit, mask, lite_responded);
  endtask

  typedef struct {
    logic [47:0]            base;
    int                     size;
    int                     tail;
    int                     credit;
    logic [MAX_QUEUES-1:0]  mask;
    longint                 accepted;
    longint                 responded;
  } context_t;

  task automatic read_context(int consumer, output context_t value);
    reg_write(REG_CTX_CMD, 32'(consumer) | 32'h200);
    read_staged(value);
  endtask

  // Staging registers as the last context command left them, with the edges
  // of that command
  task automatic read_staged(output context_t value);
    logic [31:0] data;
    value.accepted = lite_accepted;
    value.responded = lite_responded;
    reg_read(REG_CTX_BASE_LO, data);
    value.base[31:0] = {data[31:12], 12'h000};
    reg_read(REG_CTX_BASE_HI, data);
    value.base[47:32] = data[15:0];
    reg_read(REG_CTX_SIZE, data);
    value.size = int'(data[3:0]);
    reg_read(REG_CTX_TAIL, data);
    value.tail = int'(data[15:0]);
    reg_read(REG_CTX_CREDIT, data);
    value.credit = int'(data[15:0]);
    reg_read(REG_CTX_MASK0, data);
    value.mask[31:0] = data;
    reg_read(REG_CTX_MASK0 + 12'h4, data);
    value.mask[63:32] = data;
    reg_read(REG_CTX_MASK0 + 12'h8, data);
    value.mask[95:64] = data;
  endtask

  // Static fields as written, tail and credit as the model has them when quiet
  task automatic expect_context(int consumer, int tail, int credit);
    context_t value;
    read_context(consumer, value);
    compare_context(consumer, value, tail, credit);
  endtask

  function automatic void compare_context(int consumer, context_t value, int tail, int credit);
    if (value.base !== model.base[consumer] || value.size != model.size[consumer] ||
        value.mask !== model.mask[consumer]) begin
      fail($sformatf("context read of consumer %0d: base %h size %0d mask %h, expected base %h size %0d mask %h",
                     consumer, value.base, value.size, value.mask, model.base[consumer], model.size[consumer],
                     model.mask[consumer]));
    end
    if (value.tail != tail || value.credit != credit) begin
      fail($sformatf("context read of consumer %0d: tail %0d credit %0d, expected tail %0d credit %0d", consumer,
                     value.tail, value.credit, tail, credit));
    end
  endfunction

  // Recorded messages of one consumer: each from a burst that issued no
  // line, one for each of the requests by the lines they asked for
  function automatic void expect_unserved_messages(string name, int consumer, int wanted[$], int tail);
    int waiting[$] = wanted;
    foreach (crd_recorded[k]) begin
      logic [63:0] message = crd_recorded[k];
      int found = -1;
      if (int'(message[4:0]) != consumer) begin
        continue;
      end
      if (message[9:6] != 0 || message[5] || message[47:32] != 0 || message[51:48] != 1 ||
          message[31:16] != 16'(tail)) begin
        fail($sformatf("%s: credit message %h of consumer %0d retires %0d lines and completes %0d bursts at tail %0d, expected no line, 1 burst, tail %0d",
                       name, message, consumer, message[9:6], message[51:48], message[31:16], tail));
      end
      foreach (waiting[j]) begin
        if (found < 0 && waiting[j] == int'(message[15:10])) begin
          found = j;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: credit message %h of consumer %0d leaves %0d lines not served, which no waiting request asked for",
                       name, message, consumer, message[15:10]));
      end else begin
        waiting.delete(found);
      end
    end
    foreach (waiting[j]) begin
      fail($sformatf("%s: no credit message of consumer %0d for its request of %0d lines", name, consumer,
                     waiting[j]));
    end
  endfunction

  // Totals of the recorded messages of one consumer, and the tail of its last
  function automatic void expect_message_totals(string name, int consumer, int retired, int unserved, int bursts,
                                                int tail);
    int retired_total = 0;
    int unserved_total = 0;
    int bursts_total = 0;
    int last_tail = -1;
    foreach (crd_recorded[k]) begin
      if (int'(crd_recorded[k][4:0]) == consumer) begin
        retired_total += int'(crd_recorded[k][9:6]);
        unserved_total += int'(crd_recorded[k][15:10]);
        bursts_total += int'(crd_recorded[k][51:48]);
        last_tail = int'(crd_recorded[k][31:16]);
      end
    end
    if (retired_total != retired || unserved_total != unserved || bursts_total != bursts || last_tail != tail) begin
      fail($sformatf("%s: credit messages of consumer %0d retire %0d lines, leave %0d not served and complete %0d bursts, last tail %0d; expected %0d, %0d, %0d, tail %0d",
                     name, consumer, retired_total, unserved_total, bursts_total, last_tail, retired, unserved, bursts,
                     tail));
    end
  endfunction

  function automatic logic [MAX_QUEUES-1:0] queue_bits(int q0, int q1 = -1, int q2 = -1, int q3 = -1, int q4 = -1);
    logic [MAX_QUEUES-1:0] mask = '0;
    int list[5] = '{q0, q1, q2, q3, q4};
    foreach (list[k]) begin
      if (list[k] >= 0) begin
        mask[list[k]] = 1;
      end
    end
    return mask;
  endfunction

  function automatic logic [MAX_QUEUES-1:0] queue_range(int low, int high);
    logic [MAX_QUEUES-1:0] mask = '0;
    for (int q = low; q <= high; q++) begin
      mask[q] = 1;
    end
    return mask;
  endfunction

  function automatic void set_line_pattern(int a, int b = 0, int c = 0);
    req_lines.delete();
    req_lines.push_back(a);
    if (b != 0) begin
      req_lines.push_back(b);
    end
    if (c != 0) begin
      req_lines.push_back(c);
    end
  endfunction

  function automatic void all_consumers();
    req_consumers.delete();
    for (int c = 0; c < CONSUMERS; c++) begin
      req_consumers.push_back(c);
    end
  endfunction

  function automatic logic [47:0] ring_base(int consumer, int generation);
    return 48'h1_0000_0000 + 48'(consumer) * 48'h4000 + 48'(generation) * 48'h10_0000;
  endfunction

  // The sustained workload's contexts, every mask holding all queues
  task automatic workload_contexts(int generation);
    for (int c = 0; c < CONSUMERS; c++) begin
      logic [MAX_QUEUES-1:0] mask = '0;
      for (int q = 0; q < queues; q++) begin
        mask[q] = 1;
      end
      write_context(c, ring_base(c, generation), 8, 0, 256, mask);
    end
  endtask

  // Stop events first and let requests drain what waits at the port, since
  // an event for a full queue waits until a line takes from that queue
  task automatic stop_sources();
    longint start = cycle;
    enq_generate_permille = 0;
    while (enq_list.size() != 0 && req_generate && cycle - start < 4000) begin
      @(posedge clk);
    end
    req_generate = 0;
  endtask

  // Wait for every offered event and request to be taken and every line to retire
  task automatic wait_quiet(string name, int limit = 20000);
    longint start = cycle;
    int calm = 0;
    while (calm < 12) begin
      @(posedge clk);
      if (model.idle() && enq_list.size() == 0 && req_list.size() == 0 && !enq_valid && !req_valid &&
          u_fabric.idle() && !crd_valid && !axi_awvalid && !axi_wvalid) begin
        calm++;
      end else begin
        calm = 0;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: not quiet after %0d cycles (%0d lines offered, %0d retired, %0d events waiting to be offered, %0d requests)",
                       name, limit, model.aw_count, model.next_retire, enq_list.size(), req_list.size()));
        return;
      end
    end
    model.checkpoint(name);
  endtask

  // Registers against the model on a quiet block
  task automatic check_registers(string name);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (!data[0] || data[1]) begin
      fail($sformatf("%s: STATUS %h on a quiet block, expected idle and no test running", name, data));
    end
    reg_expect(REG_DROP_COUNT, 32'(model.drops));
    reg_expect(REG_BID_DROP_COUNT, 32'(model.bid_drops));
    check_error_register(name);
    check_contexts(name);
    for (int q = 0; q < queues; q++) begin
      int held;
      held = model.queue_count(q);
      if (held > depth + 2) begin
        fail($sformatf("%s: %0d events taken for queue %0d of depth %0d", name, held, q, depth));
      end
      reg_expect(REG_QCOUNT + 12'(4 * q), 32'(held > depth ? depth : held), 32'h7f);
    end
  endtask

  task automatic check_error_register(string name);
    logic [31:0] data;
    reg_read(REG_ERROR, data);
    for (int c = 0; c < CONSUMERS; c++) begin
      bit must;
      bit may;
      model.error_bit_bounds(c, lite_read_accepted, lite_read_responded, must, may);
      if (must && !data[c]) begin
        fail($sformatf("%s: ERROR bit %0d clear after an error response of consumer %0d", name, c, c));
      end
      if (!may && data[c]) begin
        fail($sformatf("%s: ERROR bit %0d set with no error response of consumer %0d since it was cleared", name, c, c));
      end
    end
  endtask

  // Tail and credit of one consumer from a context read on a quiet block
  task automatic expect_tail_credit(string name, int consumer);
    logic [31:0] tail_value;
    logic [31:0] credit_value;
    reg_write(REG_CTX_CMD, 32'(consumer) | 32'h200);
    reg_read(REG_CTX_TAIL, tail_value);
    reg_read(REG_CTX_CREDIT, credit_value);
    if (tail_value[15:0] != 16'(model.tail[consumer]) || credit_value[15:0] != 16'(model.credit[consumer])) begin
      fail($sformatf("%s: context read of consumer %0d gives tail %0d credit %0d, expected tail %0d credit %0d", name,
                     consumer, tail_value[15:0], credit_value[15:0], model.tail[consumer], model.credit[consumer]));
    end
  endtask

  // Every written context on a quiet block
  task automatic check_contexts(string name);
    for (int c = 0; c < CONSUMERS; c++) begin
      if (model.ctx_written[c] && !model.credit_unsure[c]) begin
        expect_tail_credit(name, c);
      end
    end
  endtask

  // Power-on: both resets, then the sizes from ID
  task automatic power_on();
    logic [31:0] data;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    wait_cycles(8);
    release_core_reset();
    fork
      release_lite_reset();
    join
    wait_cycles(24);
    reg_read(REG_ID, data);
    if (data[31:16] != 16'h4451) begin
      fail($sformatf("ID reads %h, expected 4451 in bits 31:16", data));
    end
    queues = int'(data[7:0]);
    depth = int'(data[15:8]);
    if (queues < 48 || queues > 96) begin
      fail($sformatf("ID gives %0d queues, outside 48 to 96", queues));
      queues = 64;
    end
    if (depth != ((2048 / queues) / 8) * 8) begin
      fail($sformatf("ID gives depth %0d for %0d queues, expected %0d", depth, queues, ((2048 / queues) / 8) * 8));
    end
    model.configure(queues, depth);
    note($sformatf("%0d queues of %0d events", queues, depth));
    reg_expect(REG_STATUS, 32'h1, 32'hf);
    reg_expect(REG_BIST_DONE, 32'h0, 32'(ALL_MACROS));
    reg_expect(REG_BIST_FAIL, 32'h0, 32'(ALL_MACROS));
  endtask

  // Memory test

  // Requests and events offered as soon as the start write is answered, by
  // when the test has started, so that they wait at the ports through it
  logic [31:0] bist_held_requests[$];
  int          bist_held_events[$];

  // Start the test, poll STATUS until done, return the cycles or -1. The test
  // runs for certain from the first read that shows it running to the last
  // such read, and the enqueue and request ports must be closed in between.
  task automatic run_memory_test(output int cycles);
    logic [31:0] data;
    longint start;
    longint running_from = -1;
    longint running_to = -1;
    cycles = -1;
    ready_edges.delete();
    bist_watch = 1;
    reg_write(REG_BIST_CTRL, 32'h1);
    start = lite_accepted;
    model.memory_test();
    while (bist_held_requests.size() != 0) begin
      req_list.push_back(bist_held_requests.pop_front());
    end
    while (bist_held_events.size() != 0) begin
      push_event(bist_held_events.pop_front());
    end
    forever begin
      reg_read(REG_STATUS, data);
      if (data[1] && !data[2]) begin
        if (running_from < 0) begin
          running_from = lite_read_responded;
        end
        running_to = lite_read_accepted;
      end else if (data[2] && !data[1]) begin
        cycles = int'(lite_read_accepted - start);
        break;
      end else begin
        fail($sformatf("STATUS %h after the memory test start: neither running nor done", data));
        bist_watch = 0;
        return;
      end
      if (cycle - start > 2 * BIST_LIMIT) begin
        fail("memory test not done after 40,000 cycles");
        bist_watch = 0;
        return;
      end
    end
    bist_watch = 0;
    if (running_from < 0) begin
      fail("STATUS never showed the memory test running");
    end
    foreach (ready_edges[k]) begin
      if (ready_edges[k] >= running_from && ready_edges[k] <= running_to) begin
        fail($sformatf("enq_ready or req_ready high at cycle %0d during the memory test", ready_edges[k]));
        break;
      end
    end
    note($sformatf("memory test done after %0d cycles", cycles));
    if (cycles > BIST_LIMIT) begin
      fail($sformatf("memory test took %0d cycles, the limit is %0d", cycles, BIST_LIMIT));
    end
    if (cycles > figure_mbist) begin
      figure_mbist = cycles;
    end
  endtask

  task automatic expect_bist_result(logic [21:0] failing);
    reg_expect(REG_BIST_DONE, 32'(ALL_MACROS), 32'(ALL_MACROS));
    reg_expect(REG_BIST_FAIL, 32'(failing), 32'(ALL_MACROS));
    reg_expect(REG_STATUS, {28'h0, failing != 0, 1'b1, 1'b0, 1'b1}, 32'hf);
  endtask

  // Shared pieces of the tests

  task automatic fabric_defaults();
    u_fabric.aw_stall_permille = 0;
    u_fabric.w_stall_permille = 0;
    u_fabric.aw_hold = 0;
    u_fabric.w_hold = 0;
    u_fabric.b_delay_min = 1;
    u_fabric.b_delay_max = 16;
    u_fabric.b_hold = 0;
    u_fabric.error_permille = 0;
    crd_stall_permille = 0;
    crd_hold = 0;
  endtask

  task automatic push_request(int consumer, int wanted, int credits);
    req_list.push_back(request_word(consumer, wanted, credits));
  endtask

  task automatic push_events(int queue_number, int count);
    repeat (count) push_event(queue_number);
  endtask

  // Rotating one-line requests of several consumers with events from all queues
  task automatic mixed_traffic(int cycles, int event_permille, int a, int b = 0, int c = 0);
    all_consumers();
    set_line_pattern(a, b, c);
    req_return_credit = 1;
    enq_queue_set.delete();
    enq_generate_permille = event_permille;
    wait_cycles(20);
    req_generate = 1;
    wait_cycles(cycles);
    stop_sources();
  endtask

  // Consumers of the tests outside the workload: each takes queues c, c+32, c+64
  task automatic spread_contexts(int generation, int credit);
    for (int c = 0; c < CONSUMERS; c++) begin
      logic [MAX_QUEUES-1:0] mask = '0;
      for (int q = c; q < queues; q += CONSUMERS) begin
        mask[q] = 1;
      end
      mask[(c + 7) % queues] = 1;
      write_context(c, ring_base(c, generation), 6, 32 * generation, credit, mask);
    end
  endtask

  // Fill queues up to their depth on a quiet block
  task automatic refill(int low, int high);
    for (int q = low; q <= high; q++) begin
      push_events(q, depth - model.queue_count(q));
    end
    while (enq_list.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // Print the queues of each line from a given line number on
  task automatic show_lines(int first_line);
    for (int k = first_line; k < model.lines.size(); k++) begin
      string text = "";
      for (int j = 0; j < model.lines[k].events; j++) begin
        text = {text, $sformatf(" %0d", model.lines[k].event_queues[j])};
      end
      note($sformatf("line %0d of consumer %0d at cycle %0d, queues%s", k, model.lines[k].consumer,
                     model.lines[k].aw_first, text));
    end
  endtask

  // Lines that the model saw for a consumer since a given line number
  function automatic int lines_since(int consumer, int first_line);
    int count = 0;
    for (int k = first_line; k < model.lines.size(); k++) begin
      if (model.lines[k].consumer == consumer) begin
        count++;
      end
    end
    return count;
  endfunction

  // Lines of a consumer since a given line number whose B response arrived
  function automatic int acked_since(int consumer, int first_line);
    int count = 0;
    for (int k = first_line; k < model.lines.size(); k++) begin
      if (model.lines[k].consumer == consumer && model.lines[k].acked) begin
        count++;
      end
    end
    return count;
  endfunction

  // Sustained workload

  task automatic test_workload();
    note("sustained workload");
    set_levels(1);
    workload_contexts(0);
    fabric_defaults();
    u_fabric.aw_stall_permille = 30;
    u_fabric.w_stall_permille = 30;
    u_fabric.b_delay_min = 1;
    u_fabric.b_delay_max = 64;
    all_consumers();
    set_line_pattern(16);
    req_return_credit = 1;
    enq_queue_set.delete();
    enq_generate_permille = 1000;
    wait_cycles(40);
    first_request_edge = -1;
    req_generate = 1;
    while (first_request_edge < 0) begin
      @(posedge clk);
    end
    window_start = first_request_edge + 2000;
    window_end = first_request_edge + 12000;
    note($sformatf("first request at cycle %0d, window %0d to %0d", first_request_edge, window_start, window_end));
    $display("FIGURE workload_window_start_ns %0d", longint'(real'(window_start) * period_ns));
    $display("FIGURE workload_window_end_ns %0d", longint'(real'(window_end) * period_ns));
    while (cycle < window_end + 1) begin
      wait_cycles(1000);
      note($sformatf("%0d lines and %0d events so far", model.aw_count, enq_accepted_total));
    end
    figure_lines = window_lines * 1000 / int'(window_end - window_start);
    figure_events = window_events * 1000 / int'(window_end - window_start);
    figure_window = 1;
    note($sformatf("window: %0d lines and %0d events in %0d cycles", window_lines, window_events,
                   window_end - window_start));
    if (figure_lines < 500) begin
      fail($sformatf("sustained line rate %0d a thousand cycles, at least 500 required", figure_lines));
    end
    if (figure_events < 1000) begin
      fail($sformatf("sustained event rate %0d a thousand cycles, at least 1000 required", figure_events));
    end
    stop_sources();
    wait_quiet("workload drain");
    check_registers("workload");
  endtask

  // Selection: idle-block first lines, level order, the four-queue case,
  // rotating one-line bursts and two consumers sharing one queue

  task automatic test_select();
    int first;
    int first_consumers[4] = '{0, 7, 19, 31};
    set_levels(0);
    fabric_defaults();
    spread_contexts(0, 64);

    // idle-block first line for several consumers
    note("first line on an idle block");
    foreach (first_consumers[k]) begin
      int consumer = first_consumers[k];
      push_events(consumer, 2);
      wait_cycles(12);
      push_request(consumer, 1, 0);
      wait_quiet("first line");
    end
    if (model.first_line_count < 4) begin
      fail($sformatf("only %0d of 4 idle-block first lines measured", model.first_line_count));
    end

    // the four level-7 queues with one event each in banks 0 to 3 and a level-0 queue with four
    note("four level-7 queues in banks 0 to 3 and one level-0 queue of four");
    set_level_word(1, 32'h0077_7700);
    set_level_word(2, 32'h0000_0000);
    write_context(4, ring_base(4, 1), 6, 0, 64, queue_bits(11, 12, 13));
    push_events(11, 1);
    push_events(12, 2);
    push_events(13, 3);
    wait_cycles(12);
    push_request(4, 8, 0);
    wait_quiet("bank preparation");
    if (model.queue_count(11) + model.queue_count(12) + model.queue_count(13) != 0) begin
      fail("bank preparation left events in queues 11 to 13");
    end
    write_context(3, ring_base(3, 1), 6, 0, 64, queue_bits(10, 11, 12, 13, 20));
    push_events(10, 1);
    push_events(11, 1);
    push_events(12, 1);
    push_events(13, 1);
    push_events(20, 4);
    wait_cycles(12);
    first = model.lines.size();
    push_request(3, 4, 0);
    wait_quiet("four queues");
    if (model.lines.size() - first != 2) begin
      fail($sformatf("four-queue case gave %0d lines, expected 2", model.lines.size() - first));
    end else begin
      bit [MAX_QUEUES-1:0] seen = '0;
      for (int k = 0; k < 4; k++) begin
        seen[model.lines[first].event_queues[k]] = 1;
      end
      if (model.lines[first].events != 4 || seen != queue_bits(10, 11, 12, 13)) begin
        fail("four-queue case: first line is not the four level-7 events");
      end
      if (model.lines[first + 1].events != 4 || model.lines[first + 1].event_queues[0] != 20) begin
        fail("four-queue case: second line is not the four events of the level-0 queue");
      end
    end

    // level order on filled queues
    note("level order");
    set_level_word(4, 32'h0000_0552);
    write_context(5, ring_base(5, 1), 6, 0, 64, queue_bits(32, 33, 34, 35));
    push_events(32, 2);
    push_events(33, 1);
    push_events(34, 1);
    push_events(35, 4);
    wait_cycles(12);
    first = model.lines.size();
    push_request(5, 8, 0);
    wait_quiet("level order");
    if (model.lines.size() - first != 4) begin
      fail($sformatf("level-order case gave %0d lines, expected 4", model.lines.size() - first));
    end else begin
      if (model.lines[first].events != 1 || model.lines[first + 1].events != 1 ||
          !(model.lines[first].event_queues[0] inside {33, 34}) ||
          !(model.lines[first + 1].event_queues[0] inside {33, 34}) ||
          model.lines[first].event_queues[0] == model.lines[first + 1].event_queues[0]) begin
        fail("level-order case: the first two lines are not the two level-5 queues");
      end
      if (model.lines[first + 2].events != 2 || model.lines[first + 2].event_queues[0] != 32) begin
        fail("level-order case: third line is not the two level-2 events");
      end
      if (model.lines[first + 3].events != 4 || model.lines[first + 3].event_queues[0] != 35) begin
        fail("level-order case: fourth line is not the four level-0 events");
      end
    end

    // five queues of falling level, four with their event in bank 0: the
    // fifth, in bank 1, is not a candidate for the first line
    note("at most four candidates");
    set_level_word(5, 32'h0034_5670);
    write_context(10, ring_base(10, 1), 6, 0, 64, queue_bits(45));
    push_events(45, 1);
    wait_cycles(12);
    push_request(10, 1, 0);
    wait_quiet("candidate preparation");
    write_context(6, ring_base(6, 1), 6, 0, 64, queue_bits(41, 42, 43, 44, 45));
    push_events(41, 1);
    push_events(42, 1);
    push_events(43, 1);
    push_events(44, 1);
    push_events(45, 1);
    wait_cycles(12);
    first = model.lines.size();
    push_request(6, 8, 0);
    wait_quiet("four candidates");
    show_lines(first);
    // The fifth queue replaces the first once a pass has seen it empty,
    // which takes up to the candidate lag of the interface page in lines.
    if (model.lines.size() - first < 4 || model.lines.size() - first > 5) begin
      fail($sformatf("four-candidate case gave %0d lines, expected 4 or 5", model.lines.size() - first));
    end else begin
      int joined = -1;
      if (model.lines[first].events != 1 || model.lines[first].event_queues[0] != 41) begin
        fail("four-candidate case: first line holds more than the level-7 event");
      end
      for (int k = first + 1; k < model.lines.size(); k++) begin
        for (int e = 0; e < model.lines[k].events; e++) begin
          if (model.lines[k].event_queues[e] == 45) begin
            joined = k - first;
          end
        end
      end
      if (joined < 1 || joined > 4) begin
        fail($sformatf("four-candidate case: the level-3 event left in line %0d of the burst, not in lines 2 to 5",
                       joined + 1));
      end
    end
    set_levels(1);

    // rotating one-line bursts
    note("one-line bursts from rotating consumers");
    spread_contexts(2, 64);
    mixed_traffic(2500, 700, 1);
    wait_quiet("rotating consumers");

    // two consumers on one queue, one-line bursts back to back
    note("two consumers sharing one queue");
    write_context(8, ring_base(8, 3), 6, 0, 64, queue_bits(40));
    write_context(9, ring_base(9, 3), 6, 0, 64, queue_bits(40));
    push_events(40, depth);
    wait_cycles(40);
    req_consumers = '{8, 9};
    set_line_pattern(1);
    req_return_credit = 1;
    enq_queue_set = '{40};
    enq_generate_permille = 600;
    req_generate = 1;
    wait_cycles(1500);
    stop_sources();
    wait_quiet("shared queue");
    if (lines_since(8, 0) == 0 || lines_since(9, 0) == 0) begin
      fail("shared queue: one of the two consumers got no line");
    end
    next_request_pass();
    check_registers("select");
  endtask

  // Events a consumer's mask holds in the queues
  function automatic int mask_events(logic [MAX_QUEUES-1:0] mask);
    int count = 0;
    for (int q = 0; q < queues; q++) begin
      if (mask[q]) begin
        count += model.queue_count(q);
      end
    end
    return count;
  endfunction

  // Drain a consumer's queues with 16-line bursts
  task automatic drain_mask(int consumer, string name);
    for (int round = 0; round < 20 && mask_events(model.mask[consumer]) != 0; round++) begin
      push_request(consumer, 16, model.retired_since_request[consumer]);
      model.retired_since_request[consumer] = 0;
      wait_burst(consumer, name);
    end
  endtask

  // Consumer 12's 16-line burst with consumer 13's request right behind it,
  // their masks disjoint and every queue at one level. Many short queues
  // make 12's candidates run empty near the end of its burst, where the
  // passes turn to 13's request, while other queues of 12 still hold
  // events. Each of 12's lines must hold only its own queues, and its burst
  // may end early only on empty queues.
  task automatic next_request_pass();
    int front = 12;
    int behind = 13;
    int trials = 24;
    int full_bursts = 0;
    int empty_bursts = 0;
    int late_empties = 0;
    logic [MAX_QUEUES-1:0] front_mask = queue_range(0, 27);
    logic [MAX_QUEUES-1:0] behind_mask = queue_range(28, queues - 1);
    note("next request's pass behind a burst, disjoint masks");
    note("the reference model checks every line for its consumer's mask and each queue's order");
    set_levels(0);
    write_context(front, ring_base(front, 4), 8, 0, 256, front_mask);
    write_context(behind, ring_base(behind, 4), 8, 0, 256, behind_mask);
    drain_mask(front, "next request's pass");
    drain_mask(behind, "next request's pass");
    wait_quiet("next request's pass");

    for (int trial = 0; trial < trials; trial++) begin
      int first = model.aw_count;
      int front_lines[$];
      int behind_lines[$];
      int front_retired = 0;
      int front_unserved = 0;
      int behind_unserved = 0;
      int behind_events;
      longint behind_taken;

      // One to five events in most of 12's queues, or in every fourth trial,
      // after a drain, one event in a few of them; one to three in a few of
      // 13's queues
      for (int q = 0; q < queues; q++) begin
        if (front_mask[q] && trial % 4 == 3) begin
          if ($urandom_range(2) == 0) begin
            push_events(q, 1);
          end
        end else if (front_mask[q] && $urandom_range(3) != 0) begin
          push_events(q, $urandom_range(5, 1));
        end else if (behind_mask[q] && $urandom_range(3) == 0) begin
          push_events(q, $urandom_range(3, 1));
        end
      end
      while (enq_list.size() != 0) begin
        @(posedge clk);
      end
      wait_cycles(12);
      behind_events = mask_events(behind_mask);

      // both requests offered back to back
      crd_recorded.delete();
      crd_record = 1;
      push_request(front, 16, model.retired_since_request[front]);
      model.retired_since_request[front] = 0;
      push_request(behind, 4, model.retired_since_request[behind]);
      model.retired_since_request[behind] = 0;
      while (req_list.size() != 0) begin
        @(posedge clk);
      end
      behind_taken = cycle;
      wait_quiet("next request's pass", 2000);
      crd_record = 0;

      // the lines of each burst
      for (int k = first; k < model.aw_count; k++) begin
        if (model.lines[k].consumer == front) begin
          front_lines.push_back(k);
        end else if (model.lines[k].consumer == behind) begin
          behind_lines.push_back(k);
        end
        for (int e = 0; e < model.lines[k].events; e++) begin
          int q = model.lines[k].event_queues[e];
          if ((model.lines[k].consumer == front && !front_mask[q]) ||
              (model.lines[k].consumer == behind && !behind_mask[q])) begin
            fail($sformatf("next request's pass: line %0d of consumer %0d carries an event of queue %0d, outside its mask",
                           k, model.lines[k].consumer, q));
          end
        end
      end
      foreach (crd_recorded[k]) begin
        if (int'(crd_recorded[k][4:0]) == front) begin
          front_retired += int'(crd_recorded[k][9:6]);
          front_unserved += int'(crd_recorded[k][15:10]);
        end else if (int'(crd_recorded[k][4:0]) == behind) begin
          behind_unserved += int'(crd_recorded[k][15:10]);
        end
      end

      // 13's request taken while 12's burst still ran
      if (front_lines.size() == 0 || model.lines[front_lines[$]].aw_first <= behind_taken) begin
        fail($sformatf("bench: next request's pass: consumer %0d's request, taken by cycle %0d, was not behind a running burst of consumer %0d",
                       behind, behind_taken, front));
      end

      // each burst ends only when served or out of events
      if (front_retired != front_lines.size() || front_retired + front_unserved != 16) begin
        fail($sformatf("next request's pass: consumer %0d's burst of 16 issued %0d lines, retired %0d, left %0d not served",
                       front, front_lines.size(), front_retired, front_unserved));
      end
      if (front_unserved != 0 && mask_events(front_mask) != 0) begin
        fail($sformatf("next request's pass: consumer %0d's burst ended with %0d lines not served while its queues hold %0d events",
                       front, front_unserved, mask_events(front_mask)));
      end
      if (behind_events != 0 && behind_lines.size() == 0) begin
        fail($sformatf("next request's pass: consumer %0d got no line though its queues held %0d events", behind,
                       behind_events));
      end
      if (behind_unserved != 0 && mask_events(behind_mask) != 0) begin
        fail($sformatf("next request's pass: consumer %0d's burst ended with %0d lines not served while its queues hold %0d events",
                       behind, behind_unserved, mask_events(behind_mask)));
      end

      // a queue of 12 emptied in the last four lines, events left
      if (front_unserved == 0 && front_lines.size() == 16 && mask_events(front_mask) != 0) begin
        full_bursts++;
        for (int q = 0; q < queues; q++) begin
          if (front_mask[q] && model.emptied_line[q] >= front_lines[12]) begin
            late_empties++;
            break;
          end
        end
      end else begin
        empty_bursts++;
      end
      if (model.errors != 0) begin
        show_lines(first);
        break;
      end

      drain_mask(behind, "next request's pass");
      if (trial % 4 == 2) begin
        drain_mask(front, "next request's pass");
      end
      wait_quiet("next request's pass");
    end
    note($sformatf("next request's pass: %0d trials, %0d bursts of 16 lines with events left, %0d of them with a queue emptied in the last four lines, %0d ended on empty queues",
                   trials, full_bursts, late_empties, empty_bursts));
    if (late_empties == 0 && model.errors == 0) begin
      fail("bench: next request's pass: no burst emptied a queue in its last four lines with events left");
    end
    drain_mask(front, "next request's pass");
    wait_quiet("next request's pass");
    set_levels(1);
  endtask

  // Memory test passes; contexts written after power-on and after the test

  task automatic test_bist();
    int cycles;
    int first;
    int position;
    logic [31:0] data;
    logic [MAX_QUEUES-1:0] consumer_mask;
    context_t value;
    set_levels(1);
    fabric_defaults();
    spread_contexts(0, 64);
    note("traffic after power-on");
    mixed_traffic(600, 500, 1, 2);
    wait_quiet("power-on traffic");

    // a start while lines are in flight is ignored
    note("memory test start while not idle");
    u_fabric.b_hold = 1;
    push_events(3, 4);
    wait_cycles(10);
    first = model.aw_count;
    push_request(3, 2, 0);
    while (lines_since(3, first) == 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(20);
    reg_read(REG_STATUS, data);
    if (data[1] || data[2] || data[0]) begin
      fail($sformatf("STATUS %h after a start with lines in flight, expected busy with no test", data));
    end
    reg_expect(REG_BIST_DONE, 32'h0, 32'(ALL_MACROS));
    u_fabric.b_hold = 0;
    wait_quiet("start ignored");

    // a write of 0 starts nothing
    reg_write(REG_BIST_CTRL, 32'h0);
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h1, 32'hf);

    // lines of consumer 3 from a credit of 20
    note("consumer 3 with credit 20 and lines retired");
    consumer_mask = model.mask[3];
    write_context(3, ring_base(3, 5), 6, 0, 20, consumer_mask);
    push_events(3, 4);
    push_events(10, 2);
    wait_cycles(12);
    push_request(3, 4, 0);
    wait_quiet("consumer 3 before the memory test");
    if (model.tail[3] == 0) begin
      fail("bench: consumer 3 retired no line before the memory test");
    end
    note($sformatf("consumer 3 at tail %0d credit %0d", model.tail[3], model.credit[3]));

    // The requests and the events wait through the test, whose last write
    // leaves every context word at 0. The second request returns six
    // credits, added as it is taken, so that only the empty mask keeps
    // either burst from writing a line once the events of queue 10 arrive.
    note("memory test with two requests of consumer 3 waiting, the second returning 6 credits");
    first = model.aw_count;
    crd_recorded.delete();
    crd_record = 1;
    bist_held_requests = '{request_word(3, 2, 0), request_word(3, 4, 6)};
    bist_held_events = '{10, 10, 3, 35};
    run_memory_test(cycles);
    wait_offers_taken(200);

    // check the cleared context, with the returned credits
    note("context of consumer 3 right after the memory test");
    expect_context(3, 0, 6);
    wait_cycles(40);
    crd_record = 0;

    // check that both bursts ended at once
    if (model.aw_count != first) begin
      fail($sformatf("%0d lines issued after the memory test before any context write, the first at %h",
                     model.aw_count - first, model.lines[first].address));
    end
    expect_unserved_messages("requests through the memory test", 3, '{2, 4}, 0);
    expect_message_totals("requests through the memory test", 3, 0, 6, 2, 0);

    // check every other context cleared
    note("contexts of the other consumers after the memory test");
    for (int c = 0; c < CONSUMERS; c++) begin
      if (c != 3) begin
        expect_context(c, 0, 0);
      end
    end
    expect_bist_result('0);
    wait_quiet("request through the memory test");
    for (int q = 0; q < queues; q++) begin
      reg_expect(REG_QCOUNT + 12'(4 * q), 32'(model.queue_count(q)), 32'h7f);
    end
    expect_tail_credit("after the memory test", 3);

    // The heads of consumer 3's three queues all sit in bank 0, so their
    // seven events take three lines, one queue each.
    note("consumer 3 written again after the memory test");
    write_context(3, ring_base(3, 5), 6, 9, 0, consumer_mask);
    push_events(35, 3);
    wait_cycles(12);
    crd_recorded.delete();
    crd_record = 1;
    push_request(3, 3, 5);
    wait_quiet("consumer 3 after the memory test");
    crd_record = 0;
    if (lines_since(3, first) == 0) begin
      fail("consumer 3 got no line after its context was written again");
    end else if (lines_since(3, first) != 3) begin
      fail($sformatf("consumer 3 got %0d lines after its context was written again, expected 3", lines_since(3, first)));
    end
    expect_tail_credit("consumer 3 after the memory test", 3);

    // check the lines in the written ring, the queues drained and the messages
    position = 9;
    for (int k = first; k < model.lines.size(); k++) begin
      if (model.lines[k].consumer == 3) begin
        if (model.lines[k].address != ring_base(3, 5) + 48'(64 * position)) begin
          fail($sformatf("line %0d of consumer 3 at %h after its context was written again, expected %h", k,
                         model.lines[k].address, ring_base(3, 5) + 48'(64 * position)));
        end
        position++;
      end
    end
    for (int q = 0; q < queues; q++) begin
      if (consumer_mask[q]) begin
        reg_expect(REG_QCOUNT + 12'(4 * q), 32'h0, 32'h7f);
      end
    end
    expect_message_totals("consumer 3 after the memory test", 3, 3, 0, 1, 12);
    expect_context(3, 12, 2);
    note($sformatf("consumer 3 at tail %0d credit %0d", model.tail[3], model.credit[3]));

    // contexts again, then traffic
    note("traffic after the memory test");
    spread_contexts(1, 64);
    mixed_traffic(800, 600, 1, 2);
    wait_quiet("traffic after the memory test");
    check_registers("after the memory test");

    // core reset clears the memory-test state
    note("core reset after the memory test");
    assert_core_reset();
    wait_cycles(10);
    release_core_reset();
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h1, 32'hf);
    reg_expect(REG_BIST_DONE, 32'h0, 32'(ALL_MACROS));

    // context accesses wait for the memory test
    note("memory test with a context read waiting");
    push_events(5, 1);
    reg_write(REG_BIST_CTRL, 32'h1);
    model.memory_test();
    reg_write(REG_CTX_CMD, 32'h205);
    reg_read(REG_STATUS, data);
    if (!data[2] || data[1]) begin
      fail($sformatf("context read returned before the memory test ended (STATUS %h)", data));
    end

    // check the context that the held read loaded, with no request since
    read_staged(value);
    compare_context(5, value, 0, 0);
    expect_bist_result('0);
    for (int q = 0; q < queues; q++) begin
      reg_expect(REG_QCOUNT + 12'(4 * q), 32'h0, 32'h7f);
    end
    spread_contexts(2, 64);
    mixed_traffic(400, 600, 1);
    wait_quiet("traffic after the second memory test");

    // Cut the test in its first pass, which runs the checkerboard: every
    // context row then holds a word other than zero, so that a read without
    // the write-back shows.
    note("core reset during the memory test");
    reg_write(REG_BIST_CTRL, 32'h1);
    model.memory_test();
    wait_cycles(1500);
    reg_expect(REG_STATUS, 32'h2, 32'h6);
    assert_core_reset();
    wait_cycles(10);
    release_core_reset();
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h1, 32'hf);
    reg_expect(REG_BIST_DONE, 32'h0, 32'(ALL_MACROS));
    reg_expect(REG_BIST_FAIL, 32'h0, 32'(ALL_MACROS));
    for (int c = 0; c < CONSUMERS; c++) begin
      expect_tail_credit("core reset during the memory test", c);
    end
    set_levels(1);
    spread_contexts(3, 64);
    mixed_traffic(400, 600, 1, 2);
    wait_quiet("traffic after the cut memory test");
    check_registers("bist");
  endtask

  // Memory test with a flipped read bit in each kind of macro
  task automatic test_bist_fault();
    int cycles;
    string kinds[3] = '{"fakeram_256x64", "fakeram_32x46", "fakeram7_64x256"};
    int bits[3] = '{37, 12, 200};
    logic [21:0] failing[3] = '{22'h00_ffff, 22'h0f_0000, 22'h30_0000};
    fabric_defaults();
    for (int k = 0; k < 3; k++) begin
      note($sformatf("memory test with read bit %0d of every %s flipped", bits[k], kinds[k]));
      dqp_macro_ctl_pkg::corrupt_type = kinds[k];
      dqp_macro_ctl_pkg::corrupt_bit = bits[k];
      run_memory_test(cycles);
      expect_bist_result(failing[k]);
    end
    dqp_macro_ctl_pkg::corrupt_type = "";
    note("memory test with no fault");
    run_memory_test(cycles);
    expect_bist_result('0);
    set_levels(1);
    spread_contexts(0, 64);
    mixed_traffic(400, 600, 1, 2);
    wait_quiet("traffic after the memory tests");
    check_registers("bist_fault");
  endtask

  // Core reset alone in mid-traffic

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] resp;
    context_t value;
    int kept_consumer = 6;
    int untouched[4] = '{0, 1, 17, 31};
    logic [47:0] kept_base;
    logic [MAX_QUEUES-1:0] kept_mask;
    int kept_size;
    set_levels(1);
    fabric_defaults();
    u_fabric.b_delay_max = 64;
    spread_contexts(0, 64);
    kept_base = model.base[kept_consumer];
    kept_mask = model.mask[kept_consumer];
    kept_size = model.size[kept_consumer];
    reg_write(REG_DROP_COUNT, 0);

    // traffic with a W beat, B responses and a credit message outstanding
    note("traffic before the core reset");
    all_consumers();
    set_line_pattern(1, 2, 3);
    req_return_credit = 1;
    enq_queue_set.delete();
    enq_generate_permille = 900;
    req_generate = 1;
    wait_cycles(1500);
    req_generate = 0;
    u_fabric.w_hold = 1;
    crd_hold = 1;
    wait_cycles(20);
    enq_generate_permille = 0;
    while (enq_list.size() != 0 || req_list.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(2);
    if (model.aw_done_count <= model.w_count || model.acked_prefix <= model.next_retire || !crd_valid) begin
      fail("bench: core reset not reached with an AW beat, a B response and a credit message outstanding");
    end

    // the reset, with an event and a request offered and a lite read reaching the core in reset
    #(period_ns * 0.5 * 1ns);
    push_request(kept_consumer, 3, 0);
    push_event(9);
    assert_core_reset();
    if (!enq_valid || !req_valid) begin
      fail("bench: enq_valid and req_valid not high when rst_n was asserted");
    end
    u_fabric.w_hold = 0;
    crd_hold = 0;
    fork
      begin
        wait_cycles(30);
        release_core_reset();
      end
      begin
        wait_cycles(4);
        lite_read(REG_ID, data, resp);
        if (resp !== 2'b00 || data[31:16] != 16'h4451) begin
          fail($sformatf("ID read during the core reset returned %h (%b)", data, resp));
        end
        if (lite_read_responded < core_reset_release) begin
          fail("register read completed while the core was in reset");
        end
      end
    join

    // the transfers offered through the reset complete in the first cycles after it
    wait_quiet("after the core reset", 2000);
    if (model.queue_count(9) != 1) begin
      fail("event offered through the core reset not accepted once");
    end
    note("registers after the core reset");
    reg_expect(REG_STATUS, 32'h1, 32'hf);
    reg_expect(REG_DROP_COUNT, 32'(model.drops));
    reg_expect(REG_BID_DROP_COUNT, 0);
    reg_expect(REG_ERROR, 0);
    for (int word = 0; word < (queues + 7) / 8; word++) begin
      reg_expect(REG_LEVEL + 12'(4 * word), 0, 32'h7777_7777);
    end
    read_context(kept_consumer, value);
    if (value.base !== kept_base || value.size != kept_size || value.mask !== kept_mask) begin
      fail("static context fields changed by the core reset");
    end
    if (value.tail != 0 || value.credit != 0) begin
      fail($sformatf("core reset left tail %0d credit %0d, expected 0 and 0", value.tail, value.credit));
    end

    // consumers that no request touched since the reset read zero too
    foreach (untouched[k]) begin
      int consumer = untouched[k];
      read_context(consumer, value);
      if (value.tail != 0 || value.credit != 0) begin
        fail($sformatf("context read of consumer %0d after the core reset: tail %0d credit %0d, expected 0 and 0",
                       consumer, value.tail, value.credit));
      end
    end

    // contexts again, then traffic from slot 0
    note("traffic after the core reset");
    set_levels(1);
    spread_contexts(3, 64);
    mixed_traffic(1500, 800, 1, 2);
    wait_quiet("traffic after the core reset");
    check_registers("reset_core");

    // a second reset with a request offered in the first cycle after it
    note("second core reset, request and event offered in the first cycle after it");
    assert_core_reset();
    wait_cycles(6);
    @(posedge clk);
    #(period_ns * 0.6 * 1ns);
    rst_n = 1;
    core_reset_release = cycle + 1;
    push_request(2, 1, 0);
    push_event(5);
    wait_quiet("first cycle after the core reset", 2000);
    reg_expect(REG_QCOUNT + 12'(4 * 5), 1, 32'h7f);

    // A response that the AXI4-Lite master holds back belongs to the lite
    // link, so a core reset while it waits changes neither an error read
    // response nor an error write response.
    note("AXI4-Lite error read response held through a core reset");
    lite_step();
    lite_araddr = 12'h038;
    lite_arvalid = 1;
    do lite_step(); while (!lite_ar_taken);
    lite_arvalid = 0;
    lite_expect_r = 1;
    wait_lite_output(1);
    assert_core_reset();
    wait_cycles(12);
    release_core_reset();
    wait_cycles(24);
    lite_step();
    lite_rready = 1;
    lite_step();
    lite_rready = 0;
    lite_expect_r = 0;
    if (!lite_r_taken || lite_r_taken_resp !== 2'b10) begin
      fail($sformatf("read of unlisted 038 held through a core reset answered %b, expected SLVERR", lite_r_taken_resp));
    end

    note("AXI4-Lite write error response held through a core reset");
    lite_step();
    lite_awaddr = REG_ID;
    lite_awvalid = 1;
    lite_wdata = 32'h1234_5678;
    lite_wstrb = 4'hf;
    lite_wvalid = 1;
    while (lite_awvalid || lite_wvalid) begin
      lite_step();
      if (lite_aw_taken) begin
        lite_awvalid = 0;
      end
      if (lite_w_taken) begin
        lite_wvalid = 0;
      end
    end
    lite_expect_b = 1;
    wait_lite_output(0);
    assert_core_reset();
    wait_cycles(12);
    release_core_reset();
    wait_cycles(24);
    lite_step();
    lite_bready = 1;
    lite_step();
    lite_bready = 0;
    lite_expect_b = 0;
    if (!lite_b_taken || lite_b_taken_resp !== 2'b10) begin
      fail($sformatf("write of ID held through a core reset answered %b, expected SLVERR", lite_b_taken_resp));
    end
    reg_expect(REG_ID, {16'h4451, 8'(depth), 8'(queues)});

    held_context_write_core_reset();
    short_core_reset_pulse();
  endtask

  // A context write of consumer 12 held by a line with no B response, and a
  // core reset. The context must then read as staged or as the reset kept it.
  task automatic held_context_write_core_reset();
    int consumer = 12;
    logic [47:0] kept_base = ring_base(consumer, 7);
    logic [MAX_QUEUES-1:0] kept_mask = queue_bits(12, 44);
    logic [47:0] staged_base = ring_base(consumer, 8);
    logic [MAX_QUEUES-1:0] staged_mask = queue_bits(12, 20, 45);
    longint previous;
    longint answered_at;
    longint start;
    bit answered = 0;
    context_t value;
    int first;
    note("context write held by a line in flight through a core reset");
    fabric_defaults();
    write_context(consumer, kept_base, 6, 0, 64, kept_mask);

    // put a line of the consumer in flight with its B withheld
    u_fabric.b_hold = 1;
    push_events(12, 2);
    wait_cycles(12);
    first = model.lines.size();
    push_request(consumer, 2, 0);
    start = cycle;
    while (lines_since(consumer, first) == 0 && cycle - start < 400) begin
      @(posedge clk);
    end
    wait_cycles(20);
    if (lines_since(consumer, first) == 0 || model.consumer_acked(consumer, cycle)) begin
      fail("bench: no line of consumer 12 waiting for its B response before the held context write");
    end

    // stage a different context and hold its write through the reset
    stage_context(staged_base, 7, 500, 48, staged_mask);
    previous = lite_accepted;
    fork
      begin
        reg_write(REG_CTX_CMD, 32'(consumer) | 32'h100);
        answered = 1;
      end
      begin
        start = cycle;
        while (lite_accepted == previous && cycle - start < 400) begin
          @(posedge clk);
        end
        wait_cycles(40);
        if (answered) begin
          fail("context write of consumer 12 answered while its line had no B response");
        end
        assert_core_reset();
        u_fabric.b_hold = 0;
        wait_cycles(8);
        release_core_reset();
      end
    join
    answered_at = lite_responded;
    if (answered_at < core_reset_release) begin
      fail("context write held through the core reset answered before the core left reset");
    end
    note($sformatf("held context write answered at cycle %0d", answered_at));

    // read it back: the staged context, or the kept static fields with tail and credit cleared
    read_context(consumer, value);
    if (value.base === staged_base && value.size == 7 && value.mask === model.queue_mask(staged_mask) &&
        value.tail == 500 && value.credit == 48) begin
      note("held context write carried out with the staged context");
      model.write_context(consumer, staged_base, 7, 500, 48, staged_mask, answered_at);
    end else if (value.base === kept_base && value.size == 6 && value.mask === model.queue_mask(kept_mask) &&
                 value.tail == 0 && value.credit == 0) begin
      note("held context write dropped, static fields kept by the core reset");
    end else begin
      fail($sformatf("context of consumer %0d after its write held through a core reset: base %h size %0d mask %h tail %0d credit %0d, neither the staged context nor the kept one",
                     consumer, value.base, value.size, value.mask, value.tail, value.credit));
      return;
    end

    // run a line on whichever context it has
    if (model.ctx_written[consumer]) begin
      first = model.lines.size();
      push_events(20, 1);
      wait_cycles(12);
      push_request(consumer, 1, 0);
      wait_quiet("line after the held context write");
      if (lines_since(consumer, first) == 0) begin
        fail("consumer 12 got no line after its context write held through a core reset");
      end
    end
    wait_quiet("held context write through a core reset");
  endtask

  // A 2 ps rst_n pulse between two clk edges must reset the core before any
  // transfer completes. The port monitor never samples rst_n low here, so
  // the pulse is passed to it by hand.
  task automatic short_core_reset_pulse();
    logic [31:0] data;
    longint pulse_cycle;
    longint rose = -1;
    note("2 ps rst_n pulse between two clk edges, event for queue 43 offered from the next cycle");
    wait_quiet("before the 2 ps rst_n pulse", 2000);
    @(posedge clk);
    #(period_ns * 0.4 * 1ns);
    rst_n = 0;
    #2ps;
    rst_n = 1;
    pulse_cycle = cycle;
    model.core_reset();
    core_reset_release = cycle + 1;
    bready_seen = 0;
    push_event(43);

    // axi_bready must stay high once it rises again
    repeat (24) begin
      @(posedge clk);
      #(period_ns * 0.5 * 1ns);
      if (axi_bready && rose < 0) begin
        rose = cycle;
      end else if (!axi_bready && rose >= 0) begin
        fail($sformatf("axi_bready high after edge %0d and low after edge %0d, following the 2 ps rst_n pulse in cycle %0d",
                       rose, cycle, pulse_cycle));
        break;
      end
    end

    // the event waits for the reset and is then held by its queue
    wait_quiet("after the 2 ps rst_n pulse", 2000);
    reg_read(REG_QCOUNT + 12'(4 * 43), data);
    if (data[6:0] != 1) begin
      fail($sformatf("QCOUNT[43] reads %0d after an event offered behind a 2 ps rst_n pulse, expected 1", data[6:0]));
    end
    check_registers("2 ps rst_n pulse");
  endtask

  // Wait until the AXI4-Lite slave offers a read (or write) response
  task automatic wait_lite_output(bit read);
    longint start = cycle;
    while (!(read ? lite_rvalid : lite_bvalid) && cycle - start < 400) begin
      lite_step();
    end
    if (!(read ? lite_rvalid : lite_bvalid)) begin
      fail($sformatf("AXI4-Lite %s response not offered within 400 cycles", read ? "read" : "write"));
    end
  endtask

  // AXI4-Lite reset alone while traffic runs

  task automatic test_reset_lite();
    logic [31:0] data;
    logic [31:0] level_before;
    logic [1:0] resp;
    set_levels(1);
    fabric_defaults();
    u_fabric.b_delay_max = 40;
    u_fabric.aw_stall_permille = 50;
    u_fabric.w_stall_permille = 50;
    spread_contexts(0, 64);
    all_consumers();
    set_line_pattern(1, 2);
    req_return_credit = 1;
    enq_queue_set.delete();
    enq_generate_permille = 800;
    req_generate = 1;
    wait_cycles(300);

    // write whose address was taken but whose data was not: no effect
    note("lite reset between the address and the data of a write");
    reg_read(REG_LEVEL + 12'h4, level_before);
    lite_step();
    lite_awaddr = REG_LEVEL + 12'h4;
    lite_awvalid = 1;
    lite_wdata = 32'h0;
    lite_wstrb = 4'hf;
    do lite_step(); while (!lite_aw_taken);
    lite_awvalid = 0;
    lite_wvalid = 1;
    assert_lite_reset(0);
    lite_wvalid = 0;
    wait_cycles(10);
    release_lite_reset();
    reg_expect(REG_LEVEL + 12'h4, level_before);

    // write with address and data taken, response pending: either outcome
    note("lite reset with a write response pending");
    model.level_written = 64'h7fff_ffff_ffff;
    lite_step();
    lite_awaddr = REG_LEVEL + 12'h8;
    lite_awvalid = 1;
    lite_wdata = 32'h0;
    lite_wstrb = 4'hf;
    lite_wvalid = 1;
    lite_bready = 0;
    while (lite_awvalid || lite_wvalid) begin
      lite_step();
      if (lite_aw_taken) begin
        lite_awvalid = 0;
      end
      if (lite_w_taken) begin
        lite_wvalid = 0;
      end
    end
    lite_expect_b = 1;
    assert_lite_reset();
    lite_expect_b = 0;
    wait_cycles(7);
    release_lite_reset();
    reg_read(REG_LEVEL + 12'h8, data);
    note($sformatf("LEVEL[2] after the cut write reads %h", data));
    set_levels(1);

    // read with its data pending: abandoned, with no late response
    note("lite reset with read data pending");
    lite_step();
    lite_araddr = REG_ID;
    lite_arvalid = 1;
    do lite_step(); while (!lite_ar_taken);
    lite_arvalid = 0;
    lite_expect_r = 1;
    assert_lite_reset();
    lite_expect_r = 0;
    wait_cycles(5);

    // an access offered in the first lite cycle after the release
    note("read offered in the first cycle after the lite reset");
    @(posedge lite_clk);
    #(period_ns * 1.2 * 1ns);
    lite_rst_n = 1;
    lite_reset_release = cycle + 1;
    lite_araddr = REG_ID;
    lite_arvalid = 1;
    lite_read(REG_ID, data, resp, 1);
    if (resp !== 2'b00 || data[31:16] != 16'h4451) begin
      fail($sformatf("first read after the lite reset returned %h (%b)", data, resp));
    end

    // write with AW and W valid through a reset, taken after it
    note("write held through a lite reset");
    lite_step();
    lite_awaddr = REG_DROP_COUNT;
    lite_awvalid = 1;
    lite_wdata = 32'h0;
    lite_wstrb = 4'hf;
    lite_wvalid = 1;
    #(period_ns * 0.4 * 1ns);
    lite_rst_n = 0;
    #(period_ns * 0.05 * 1ns);
    if (!lite_handshakes_low()) begin
      fail($sformatf("AXI4-Lite handshake outputs not low at once after lite_rst_n asserted: %s", lite_handshakes()));
    end
    wait_cycles(9);
    @(posedge lite_clk);
    #(period_ns * 1.3 * 1ns);
    lite_rst_n = 1;
    lite_reset_release = cycle + 1;
    begin
      longint start = cycle;
      while ((lite_awvalid || lite_wvalid) && cycle - start < 200) begin
        lite_step();
        if (lite_aw_taken) begin
          lite_awvalid = 0;
        end
        if (lite_w_taken) begin
          lite_wvalid = 0;
        end
      end
      if (lite_awvalid || lite_wvalid) begin
        fail("write offered through the lite reset never accepted");
        lite_awvalid = 0;
        lite_wvalid = 0;
      end
      lite_expect_b = 1;
      lite_bready = 1;
      do lite_step(); while (!lite_b_taken && cycle - start < 400);
      if (!lite_b_taken || lite_b_taken_resp !== 2'b00) begin
        fail("write offered through the lite reset not answered with OKAY");
      end
      lite_bready = 0;
      lite_expect_b = 0;
    end

    // traffic ran on throughout
    wait_cycles(200);
    stop_sources();
    wait_quiet("lite resets");
    reg_write(REG_DROP_COUNT, 0);
    model.drops = 0;
    model.drop_edges.delete();
    check_registers("reset_lite");
    held_context_commands();
    short_lite_reset_pulse();
  endtask

  // A 27 ps lite_rst_n pulse between two lite_clk edges, with a read of ID
  // offered from the next lite cycle, which must be answered
  task automatic short_lite_reset_pulse();
    logic [31:0] data;
    logic [1:0] resp;
    int timeout = lite_timeout;
    longint previous = lite_read_responded;
    note("27 ps lite_rst_n pulse between lite_clk edges, ID read offered from the next cycle");
    lite_step();
    #(period_ns * 0.6 * 1ns);
    lite_rst_n = 0;
    #27ps;
    lite_rst_n = 1;
    lite_reset_release = cycle + 1;
    lite_timeout = 400;
    lite_read(REG_ID, data, resp);
    lite_timeout = timeout;
    if (lite_read_responded != previous && (resp !== 2'b00 || data !== {16'h4451, 8'(depth), 8'(queues)})) begin
      fail($sformatf("ID read offered behind a 27 ps lite_rst_n pulse returned %h (%b)", data, resp));
    end
    reg_expect(REG_ID, {16'h4451, 8'(depth), 8'(queues)});
  endtask

  // Lines of rotating requests until a number of lines has been offered
  task automatic traffic_lines(int lines, string name);
    int first = model.aw_count;
    longint start = cycle;
    all_consumers();
    set_line_pattern(1, 2, 4);
    req_return_credit = 1;
    enq_queue_set.delete();
    enq_generate_permille = 800;
    req_generate = 1;
    while (model.aw_count - first < lines && cycle - start < 20 * lines) begin
      @(posedge clk);
    end
    stop_sources();
    wait_quiet(name);
    if (model.aw_count - first < lines) begin
      fail($sformatf("%s: %0d lines offered, at least %0d wanted", name, model.aw_count - first, lines));
    end
  endtask

  // Writes offered back to back: each write's address and data are offered
  // in the cycle its response is taken
  task automatic lite_write_stream(input logic [11:0] address, input int count);
    lite_step();
    for (int k = 0; k < count; k++) begin
      bit address_done = 0;
      bit data_done = 0;
      longint start = cycle;
      lite_awaddr = address;
      lite_awvalid = 1;
      lite_wdata = 32'(k);
      lite_wstrb = 4'hf;
      lite_wvalid = 1;
      while (!(address_done && data_done) && cycle - start < lite_timeout) begin
        lite_step();
        if (lite_aw_taken) begin
          address_done = 1;
          lite_awvalid = 0;
        end
        if (lite_w_taken) begin
          data_done = 1;
          lite_wvalid = 0;
        end
      end
      lite_expect_b = 1;
      lite_bready = 1;
      do begin
        lite_step();
      end while (!lite_b_taken && cycle - start < lite_timeout);
      lite_bready = 0;
      lite_expect_b = 0;
      lite_responded = cycle;
      if (!lite_b_taken || lite_b_taken_resp !== 2'b00) begin
        fail($sformatf("write %0d of a stream to %h not answered with OKAY", k, address));
        lite_awvalid = 0;
        lite_wvalid = 0;
        return;
      end
    end
  endtask

  // Let a held AW or W channel make exactly one transfer. The fabric takes
  // its hold at each edge, so the hold is changed between edges.
  task automatic release_one(bit on_aw);
    @(posedge clk);
    #(period_ns * 0.2 * 1ns);
    if (on_aw) begin
      u_fabric.aw_hold = 0;
    end else begin
      u_fabric.w_hold = 0;
    end
    @(posedge clk);
    #(period_ns * 0.2 * 1ns);
    if (on_aw) begin
      u_fabric.aw_hold = 1;
    end else begin
      u_fabric.w_hold = 1;
    end
  endtask

  // A B response for the second of two lines whose W (or AW) has
  // transferred while the other channel is held and has let only the first
  // line through: the ID is not outstanding, so the response is dropped and
  // counted, and the line retires only after its own response. Slots follow
  // issue order from slot 0 after the core reset, so the slot of a line is
  // known before its AW is offered.
  task automatic early_response(bit on_aw, int consumer, inout bit [SLOTS-1:0] tested);
    int first = model.aw_count;
    longint start;
    if (on_aw) begin
      u_fabric.aw_hold = 1;
    end else begin
      u_fabric.w_hold = 1;
    end
    push_events(consumer, 8);
    while (enq_list.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(3);
    push_request(consumer, 2, model.retired_since_request[consumer]);
    model.retired_since_request[consumer] = 0;
    start = cycle;
    while ((on_aw ? model.w_count : model.aw_done_count) < first + 2 && cycle - start < 100) begin
      @(posedge clk);
    end
    release_one(on_aw);
    wait_cycles(3);
    if (model.lines.size() >= first + 2) begin
      dqp_line item = model.lines[first + 1];
      if (on_aw ? (item.w_taken && item.aw_done == NEVER) : (item.aw_done != NEVER && !item.w_taken)) begin
        u_fabric.inject_ids.push_back((first + 1) % SLOTS);
        tested[(first + 1) % SLOTS] = 1;
      end
    end
    wait_cycles(4);
    u_fabric.aw_hold = 0;
    u_fabric.w_hold = 0;
    wait_burst(consumer, on_aw ? "B response before AW" : "B response before W");
  endtask

  // Write whose address and data are first offered some lite_clk cycles apart
  task automatic lite_write_skewed(input logic [11:0] address, input logic [31:0] data, input int address_delay,
                                   input int data_delay);
    bit address_done = 0;
    bit data_done = 0;
    longint start = cycle;
    int steps = 0;
    lite_awaddr = address;
    lite_wdata = data;
    lite_wstrb = 4'hf;
    while (!(address_done && data_done) && cycle - start < 400) begin
      lite_step();
      if (lite_aw_taken && lite_awvalid) begin
        address_done = 1;
        lite_awvalid = 0;
      end
      if (lite_w_taken && lite_wvalid) begin
        data_done = 1;
        lite_wvalid = 0;
      end
      if (steps == address_delay) begin
        lite_awvalid = 1;
      end
      if (steps == data_delay) begin
        lite_wvalid = 1;
      end
      steps++;
    end
    if (!(address_done && data_done)) begin
      fail($sformatf("write to %h with address and data %0d and %0d cycles apart not accepted", address,
                     address_delay, data_delay));
      lite_awvalid = 0;
      lite_wvalid = 0;
      return;
    end
    lite_expect_b = 1;
    lite_bready = 1;
    do begin
      lite_step();
    end while (!lite_b_taken && cycle - start < 400);
    lite_bready = 0;
    lite_expect_b = 0;
    lite_responded = cycle;
    if (!lite_b_taken || lite_b_taken_resp !== 2'b00) begin
      fail($sformatf("write to %h with address and data apart not answered with OKAY", address));
    end
  endtask

  // Write responses out of order, with errors and unknown IDs; the register map

  task automatic test_bresp();
    int first;
    logic [11:0] unlisted[5] = '{12'h038, 12'h03c, 12'h04c, 12'h07c, 12'hffc};
    int lone[4] = '{0, 31, 10, 21};
    logic [31:0] data;
    logic [1:0] resp;
    int injected = 0;
    longint clear_accepted;
    longint clear_responded;
    set_levels(1);
    fabric_defaults();
    u_fabric.b_delay_min = 1;
    u_fabric.b_delay_max = 64;
    u_fabric.error_permille = 60;
    spread_contexts(0, 64);

    // register map
    note("register map");
    lite_write(REG_ID, 32'h1234_5678, resp);
    if (resp !== 2'b10) begin
      fail($sformatf("write of ID returned %b, expected SLVERR", resp));
    end
    reg_expect(REG_ID, {16'h4451, 8'(depth), 8'(queues)});
    lite_write(REG_QCOUNT, 32'h1, resp);
    if (resp !== 2'b10) begin
      fail($sformatf("write of QCOUNT[0] returned %b, expected SLVERR", resp));
    end
    lite_write(REG_STATUS, 32'h0, resp);
    if (resp !== 2'b10) begin
      fail($sformatf("write of STATUS returned %b, expected SLVERR", resp));
    end
    foreach (unlisted[k]) begin
      logic [11:0] address = unlisted[k];
      lite_read(address, data, resp);
      if (resp !== 2'b10) begin
        fail($sformatf("read of unlisted %h returned %b, expected SLVERR", address, resp));
      end
      lite_write(address, 32'h5a5a_5a5a, resp);
      if (resp !== 2'b10) begin
        fail($sformatf("write of unlisted %h returned %b, expected SLVERR", address, resp));
      end
    end
    lite_read(REG_LEVEL + 12'(4 * ((queues + 7) / 8)), data, resp);
    if (resp !== 2'b10) begin
      fail($sformatf("read of the LEVEL word past the last queue returned %b, expected SLVERR", resp));
    end
    lite_read(REG_QCOUNT + 12'(4 * queues), data, resp);
    if (resp !== 2'b10) begin
      fail($sformatf("read of QCOUNT past the last queue returned %b, expected SLVERR", resp));
    end
    lite_write(REG_LEVEL, 32'h7654_3210, resp, 4'b0001);
    if (resp !== 2'b00) begin
      fail("LEVEL[0] write with one byte strobe not OKAY");
    end
    model.set_level(0, 32'h7654_3210, lite_responded);
    reg_expect(REG_LEVEL, 32'h7654_3210, 32'h7777_7777);
    set_levels(1);

    // The write address and data channels are independent: a write whose
    // address comes first and one whose data comes first, each right after
    // a plain write to another register, write their own register.
    note("writes with address and data offered apart");
    reg_write(REG_LEVEL + 12'h4, 32'h1111_1111);
    lite_write_skewed(REG_LEVEL + 12'h8, 32'h2222_2222, 0, 3);
    model.set_level(2, 32'h2222_2222, lite_responded);
    reg_write(REG_LEVEL + 12'h4, 32'h3333_3333);
    lite_write_skewed(REG_LEVEL + 12'hc, 32'h4444_4444, 3, 0);
    model.set_level(1, 32'h3333_3333, lite_responded);
    model.set_level(3, 32'h4444_4444, lite_responded);
    reg_expect(REG_LEVEL + 12'h4, 32'h3333_3333, 32'h7777_7777);
    reg_expect(REG_LEVEL + 12'h8, 32'h2222_2222, 32'h7777_7777);
    reg_expect(REG_LEVEL + 12'hc, 32'h4444_4444, 32'h7777_7777);
    set_levels(1);

    // Reads and writes each complete while the other kind is offered
    // without a gap: a read offered during a stream of 16 writes to a
    // staging register is answered before the stream ends.
    note("read offered during a stream of writes");
    begin
      longint stream_end;
      fork
        begin
          lite_write_stream(REG_CTX_SIZE, 16);
          stream_end = lite_responded;
        end
        begin
          wait_cycles(8);
          lite_read(REG_ID, data, resp);
          if (resp !== 2'b00 || data[31:16] != 16'h4451) begin
            fail($sformatf("ID read during a write stream returned %h (%b)", data, resp));
          end
        end
      join
      if (lite_read_responded >= stream_end) begin
        fail($sformatf("read offered during a stream of writes answered at cycle %0d, after the stream ended at %0d",
                       lite_read_responded, stream_end));
      end
    end

    // out-of-order responses with errors
    note("out-of-order B responses with errors and unknown IDs");
    all_consumers();
    set_line_pattern(1, 2, 4);
    req_return_credit = 1;
    enq_queue_set.delete();
    enq_generate_permille = 800;
    req_generate = 1;
    for (int k = 0; k < 40; k++) begin
      wait_cycles(50);

      // an unknown ID: a slot retired long ago and far from the next one
      if (!axi_awvalid && model.aw_count > 64 && model.next_retire > model.aw_count - 30) begin
        int id = (model.aw_count + 32) % SLOTS;
        u_fabric.inject_ids.push_back(id);
        injected++;
      end
      if (k == 20) begin
        lite_write(REG_ERROR, 32'hffff_ffff, resp);
        clear_accepted = lite_accepted;
        clear_responded = lite_responded;
        model.error_cleared(32'hffff_ffff, clear_accepted, clear_responded);
      end
    end
    stop_sources();
    wait_quiet("B responses");
    if (injected == 0) begin
      fail("no unknown B ID was injected");
    end

    // duplicates of B responses, each right after the B it repeats
    note("duplicate B responses");
    u_fabric.error_permille = 0;
    u_fabric.duplicate_permille = 200;
    mixed_traffic(600, 600, 1, 2);
    u_fabric.duplicate_permille = 0;
    wait_quiet("duplicate B responses");

    // a B for a line whose W has not transferred: dropped, and the line waits
    note("B response before the W beat of its line");
    u_fabric.w_hold = 1;
    first = model.aw_count;
    push_events(4, 2);
    push_request(4, 1, 0);
    while (model.aw_done_count <= first) begin
      @(posedge clk);
    end
    u_fabric.inject_ids.push_back(model.lines[first].slot);
    wait_cycles(30);
    u_fabric.w_hold = 0;
    wait_quiet("B before W");

    // the same for lines in every slot, with either channel held
    note("B responses before the AW or the W beat of lines in every slot");
    u_fabric.b_delay_max = 4;
    for (int channel = 0; channel < 2; channel++) begin
      bit [SLOTS-1:0] tested = '0;
      int rounds = 0;
      while (rounds < 96 && tested != '1) begin
        early_response(channel == 0, (5 * rounds + 3) % CONSUMERS, tested);
        rounds++;

        // a line of its own moves the pairs of lines on by one slot
        if (rounds == 32) begin
          push_events(3, 1);
          wait_cycles(4);
          push_request(3, 1, model.retired_since_request[3]);
          model.retired_since_request[3] = 0;
          wait_burst(3, "B responses before AW or W");
        end
      end
      note($sformatf("%0d rounds with %s held", rounds, (channel == 0) ? "AW" : "W"));
      if (tested != '1) begin
        fail($sformatf("bench: early B responses reached only slots %h with %s held", tested,
                       (channel == 0) ? "AW" : "W"));
      end
    end
    u_fabric.b_delay_max = 64;
    note($sformatf("%0d B responses dropped so far", model.bid_drops));
    reg_expect(REG_BID_DROP_COUNT, 32'(model.bid_drops));
    u_fabric.inject_ids.push_back(17);
    u_fabric.inject_ids.push_back(40);
    wait_cycles(10);
    check_registers("B responses");

    // ERROR is write-one-to-clear
    note("ERROR and the counters cleared by writes");
    reg_read(REG_ERROR, data);
    if (data == 0) begin
      fail("no ERROR bit set after error responses");
    end
    reg_write(REG_ERROR, data & 32'h5555_5555);
    model.error_cleared(data & 32'h5555_5555, lite_accepted, lite_responded);
    reg_expect(REG_ERROR, data & 32'haaaa_aaaa);
    reg_write(REG_ERROR, 32'hffff_ffff);
    model.error_cleared(32'hffff_ffff, lite_accepted, lite_responded);
    reg_expect(REG_ERROR, 0);
    reg_write(REG_BID_DROP_COUNT, 32'h1234);
    model.bid_drops = 0;
    reg_expect(REG_BID_DROP_COUNT, 0);

    // ERROR holds exactly the bits of the consumers that had an error
    // response: one consumer at a time, numbers chosen so that each of the
    // five bits of the consumer number is seen at 0 and at 1
    note("ERROR bits of one consumer at a time");
    u_fabric.error_permille = 1000;
    foreach (lone[k]) begin
      int consumer = lone[k];
      reg_write(REG_ERROR, 32'hffff_ffff);
      model.error_cleared(32'hffff_ffff, lite_accepted, lite_responded);
      push_events(consumer, 2);
      wait_cycles(8);
      push_request(consumer, 2, model.retired_since_request[consumer]);
      model.retired_since_request[consumer] = 0;
      wait_quiet("error of one consumer");
      reg_expect(REG_ERROR, 32'(1) << consumer);
    end

    // Every slot takes error responses, then OKAY ones: the error flag of
    // each credit message follows the responses of its own lines.
    note("error responses on every slot, then OKAY on every slot");
    traffic_lines(2 * SLOTS + 8, "error responses on every slot");
    u_fabric.error_permille = 0;
    traffic_lines(2 * SLOTS + 8, "OKAY responses on every slot");
    reg_write(REG_ERROR, 32'hffff_ffff);
    model.error_cleared(32'hffff_ffff, lite_accepted, lite_responded);

    // dropped events counted, and a clear racing with drops
    note("events for queue numbers past the last queue");
    for (int k = 0; k < 30; k++) begin
      push_event(queues + k % (128 - queues));
      push_event(k % queues);
    end
    wait_quiet("drops");
    reg_expect(REG_DROP_COUNT, 32'(model.drops));
    begin
      int lower;
      int upper;
      enq_queue_set.delete();
      for (int q = queues; q < 128; q++) begin
        enq_queue_set.push_back(q);
      end
      enq_generate_permille = 1000;
      wait_cycles(40);
      reg_write(REG_DROP_COUNT, 32'hffff);
      clear_accepted = lite_accepted;
      clear_responded = lite_responded;
      wait_cycles(40);
      stop_sources();
      wait_quiet("drops during a clear");
      lower = model.drops_between(clear_responded + 1, cycle);
      upper = model.drops_between(clear_accepted - 8, cycle);
      reg_read(REG_DROP_COUNT, data);
      if (int'(data) < lower || int'(data) > upper) begin
        fail($sformatf("DROP_COUNT %0d after a clear during drops, expected %0d to %0d", data, lower, upper));
      end
      enq_queue_set.delete();
    end
    reg_write(REG_DROP_COUNT, 0);
    model.drops = 0;
    model.drop_edges.delete();
    check_registers("bresp");
  endtask

  // Ring credit: back-to-back requests without returned credit, early ends,
  // no hang behind a burst out of credit, context waits and reads

  task automatic test_credit();
    int sweep_consumers[2] = '{3, 30};
    context_t value;
    int first;
    logic [MAX_QUEUES-1:0] full_mask;
    set_levels(1);
    fabric_defaults();
    u_fabric.b_delay_min = 1;
    u_fabric.b_delay_max = 64;
    spread_contexts(0, 64);
    full_mask = queue_range(0, 31);

    // four 16-line requests of a 64-line ring with 64 credits, then a fifth
    note("back-to-back requests of one consumer with no returned credit");
    refill(0, 31);
    write_context(1, ring_base(1, 1), 6, 0, 64, full_mask);
    first = model.lines.size();
    for (int k = 0; k < 5; k++) begin
      push_request(1, 16, 0);
    end
    wait_quiet("back-to-back requests");
    if (lines_since(1, first) != 64) begin
      fail($sformatf("five 16-line requests against 64 credits gave %0d lines, expected 64", lines_since(1, first)));
    end
    expect_context(1, 64, 0);
    refill(0, 31);
    first = model.lines.size();
    push_request(1, 16, 64);
    wait_quiet("credit returned");
    if (lines_since(1, first) != 16) begin
      fail($sformatf("request returning 64 credits gave %0d lines, expected 16", lines_since(1, first)));
    end

    // a burst that runs out of credit ends early
    note("burst ending early for credit");
    refill(0, 31);
    write_context(2, ring_base(2, 1), 4, 0, 3, full_mask);
    first = model.lines.size();
    push_request(2, 10, 0);
    wait_quiet("out of credit");
    if (lines_since(2, first) != 3) begin
      fail($sformatf("10-line request with 3 credits gave %0d lines, expected 3", lines_since(2, first)));
    end

    // no hang: a burst out of credit while other requests fill the registers
    note("burst out of credit with other consumers' requests waiting");
    refill(0, 31);
    write_context(2, ring_base(2, 2), 4, 0, 1, full_mask);
    for (int c = 12; c < 16; c++) begin
      write_context(c, ring_base(c, 1), 6, 0, 64, full_mask);
    end
    u_fabric.b_hold = 1;
    first = model.lines.size();
    push_request(2, 8, 0);
    for (int c = 12; c < 16; c++) begin
      push_request(c, 2, 0);
    end
    wait_cycles(200);
    if (lines_since(2, first) != 1) begin
      fail($sformatf("consumer 2 got %0d lines with one credit, expected 1", lines_since(2, first)));
    end
    for (int c = 12; c < 16; c++) begin
      if (lines_since(c, first) != 2) begin
        fail($sformatf("consumer %0d got %0d lines behind a burst out of credit, expected 2", c, lines_since(c, first)));
      end
    end
    u_fabric.b_hold = 0;
    wait_quiet("no hang");

    // empty mask: the burst ends at once
    note("consumer with an empty mask");
    write_context(7, ring_base(7, 1), 6, 0, 64, '0);
    first = model.lines.size();
    push_request(7, 5, 0);
    wait_quiet("empty mask");
    if (lines_since(7, first) != 0) begin
      fail("consumer with an empty mask got lines");
    end

    // credit saturates
    note("credit saturating at 65535");
    refill(0, 31);
    write_context(9, 48'h2_0000_0000, 15, 10, 65500, full_mask);
    push_request(9, 1, 100);
    wait_quiet("credit saturation");
    expect_context(9, 11, 65534);

    // tail wraps at 16 bits in a ring of 4 lines
    note("tail wrap");
    write_context(10, ring_base(10, 1), 2, 65534, 4, full_mask);
    push_request(10, 6, 0);
    wait_quiet("tail wrap");
    expect_context(10, 2, 0);

    // a context write waits while lines are in flight
    note("context write while lines are in flight");
    refill(0, 31);
    write_context(11, ring_base(11, 1), 6, 0, 64, full_mask);
    u_fabric.b_hold = 1;
    first = model.lines.size();
    push_request(11, 2, 0);
    while (lines_since(11, first) != 2) begin
      @(posedge clk);
    end
    begin
      bit written = 0;
      longint released = 0;
      fork
        begin
          write_context(11, ring_base(11, 2), 6, 5, 64, full_mask);
          written = 1;
        end
        begin
          wait_cycles(300);
          if (written) begin
            fail("context write completed while consumer 11 had lines in flight");
          end
          released = cycle;
          u_fabric.b_hold = 0;
        end
      join
    end
    first = model.lines.size();
    push_request(11, 2, 0);
    wait_quiet("context write after lines");
    if (lines_since(11, first) != 2) begin
      fail("consumer 11 got no lines after its context write");
    end

    // context read while lines retire: tail and credit lie between the model's
    // values before the read and those after it
    note("context read during traffic");
    refill(0, 31);
    write_context(12, ring_base(12, 2), 6, 0, 8, full_mask);
    u_fabric.b_delay_min = 20;
    u_fabric.b_delay_max = 60;
    for (int k = 0; k < 6; k++) begin
      push_request(12, 4, 4);
    end
    wait_cycles(40);
    begin
      int tail_before = model.tail[12];
      int credit_before = model.credit[12];
      int retired_before = model.retired_sum[12];
      int retired_after;
      int credit_after;
      read_context(12, value);
      retired_after = model.retired_sum[12] + model.acked_unmessaged(12);
      credit_after = model.credit[12];
      note($sformatf("context read during traffic: tail %0d, credit %0d", value.tail, value.credit));
      if (((value.tail - tail_before) & 16'hffff) > retired_after - retired_before) begin
        fail($sformatf("context read during traffic: tail %0d, expected %0d to %0d", value.tail, tail_before,
                       tail_before + retired_after - retired_before));
      end
      if (value.credit < credit_before - (retired_after - retired_before) ||
          value.credit > credit_after + model.retired_sum[12] - retired_before) begin
        fail($sformatf("context read during traffic: credit %0d, expected %0d to %0d", value.credit,
                       credit_before - (retired_after - retired_before),
                       credit_after + model.retired_sum[12] - retired_before));
      end
    end
    wait_quiet("context read");
    expect_context(12, model.tail[12], model.credit[12]);

    // a one-line ring: every line at the base, each read before the next
    note("ring of one line");
    refill(0, 31);
    write_context(14, ring_base(14, 1), 0, 0, 1, full_mask);
    push_request(14, 3, 0);
    wait_quiet("one-line ring");
    for (int k = 0; k < 3; k++) begin
      push_request(14, 1, 1);
      wait_quiet("one-line ring");
    end
    expect_context(14, 4, 0);

    // unserved lines of one message stay below 64: five one-line bursts of
    // 16 retiring together leave 75
    note("unserved lines of a run of bursts");
    write_context(13, ring_base(13, 1), 6, 0, 64, queue_bits(queues - 2));
    u_fabric.b_hold = 1;
    first = model.lines.size();
    for (int k = 0; k < 5; k++) begin
      push_events(queues - 2, 1);
      wait_cycles(12);
      push_request(13, 16, 0);
      while (lines_since(13, first) != k + 1 && cycle < lite_responded + 4000) begin
        @(posedge clk);
      end
      wait_cycles(20);
    end
    u_fabric.b_hold = 0;
    wait_quiet("unserved run");

    // a write and a read in one command, mask bits past the last queue dropped
    note("context write and read in one command");
    reg_write(REG_CTX_BASE_LO, 32'h0003_5000);
    reg_write(REG_CTX_BASE_HI, 32'h0000_0002);
    reg_write(REG_CTX_SIZE, 32'h5);
    reg_write(REG_CTX_TAIL, 32'h1234);
    reg_write(REG_CTX_CREDIT, 32'h0021);
    reg_write(REG_CTX_MASK0, 32'hffff_ffff);
    reg_write(REG_CTX_MASK0 + 12'h4, 32'hffff_ffff);
    reg_write(REG_CTX_MASK0 + 12'h8, 32'hffff_ffff);
    reg_write(REG_CTX_CMD, 32'h315);
    model.write_context(21, 48'h2_0003_5000, 5, 16'h1234, 16'h21, '1, lite_responded);
    reg_expect(REG_CTX_BASE_LO, 32'h0003_5000, 32'hffff_f000);
    reg_expect(REG_CTX_BASE_HI, 32'h0000_0002, 32'h0000_ffff);
    reg_expect(REG_CTX_SIZE, 32'h5, 32'hf);
    reg_expect(REG_CTX_TAIL, 32'h1234, 32'hffff);
    reg_expect(REG_CTX_CREDIT, 32'h0021, 32'hffff);
    reg_expect(REG_CTX_MASK0, model.mask[21][31:0]);
    reg_expect(REG_CTX_MASK0 + 12'h4, model.mask[21][63:32]);
    reg_expect(REG_CTX_MASK0 + 12'h8, model.mask[21][95:64]);

    // A context read returns the current tail and credit. Two returned
    // credits, two cycles apart, are swept across the edge at which a
    // context read reaches the core; a second read on the quiet block must
    // show both.
    note("context reads across returned credits");
    if (model.queue_count(40) != 0) begin
      fail("bench: queue 40 not empty for the context read sweep");
    end
    foreach (sweep_consumers[k]) begin
      int consumer = sweep_consumers[k];
      write_context(consumer, ring_base(consumer, 3), 6, 100 + consumer, 10, queue_bits(40));
      for (int offset = 0; offset < 24; offset++) begin
        fork
          begin
            wait_cycles(offset);
            push_request(consumer, 1, 1);
            wait_cycles(2);
            push_request(consumer, 1, 2);
          end
          reg_write(REG_CTX_CMD, 32'(consumer) | 32'h200);
        join
        wait_quiet("context reads across returned credits", 2000);
        expect_tail_credit("context reads across returned credits", consumer);
      end
    end

    // A burst ends for credit exactly when the consumer's credit is not
    // above its lines in flight: with events to spare, a request of 16 lines
    // by a consumer with credit k gets k lines. Half the consumers are tested
    // at a time, with small credits, while the other half hold the largest.
    note("bursts ending on credit, every consumer");
    write_context(0, ring_base(0, 4), 6, 0, 1, queue_range(0, queues - 1));
    for (int round = 0; round < 2; round++) begin
      int credit_of[CONSUMERS];
      refill(0, queues - 1);
      for (int c = 0; c < CONSUMERS; c++) begin
        credit_of[c] = (c % 2 == round) ? 1 + (3 * c + round) % 7 : 65535;
        reg_write(REG_CTX_BASE_LO, 32'(ring_base(c, 4 + round)));
        reg_write(REG_CTX_CREDIT, 32'(credit_of[c]));
        reg_write(REG_CTX_CMD, 32'(c) | 32'h100);
        model.write_context(c, ring_base(c, 4 + round), 6, 0, credit_of[c], queue_range(0, queues - 1),
                            lite_responded);
      end
      first = model.lines.size();
      for (int c = round; c < CONSUMERS; c += 2) begin
        push_request(c, 16, 0);
      end
      wait_quiet("bursts ending on credit");
      for (int c = round; c < CONSUMERS; c += 2) begin
        if (lines_since(c, first) != credit_of[c]) begin
          fail($sformatf("16-line request of consumer %0d with credit %0d gave %0d lines", c, credit_of[c],
                         lines_since(c, first)));
        end
      end
    end

    // A burst that issues no line while two messages wait at the held credit
    // port keeps its message in its own register. The same consumer's next
    // request must get no line until that message has left, and its lines
    // must retire in a later message.
    note("zero-line burst behind two held credit messages");
    refill(0, 31);
    u_fabric.b_delay_max = 16;
    write_context(6, ring_base(6, 6), 6, 0, 64, full_mask);
    write_context(14, ring_base(14, 6), 6, 0, 64, full_mask);
    write_context(21, ring_base(21, 6), 6, 0, 0, full_mask);
    crd_hold = 1;
    wait_cycles(2);
    crd_recorded.delete();
    crd_record = 1;

    // hold one message on the port and one behind it
    first = model.lines.size();
    push_request(6, 1, 0);
    for (int k = 0; k < 300 && !crd_valid; k++) begin
      @(posedge clk);
    end
    push_request(14, 1, 0);
    for (int k = 0; k < 300 && acked_since(14, first) == 0; k++) begin
      @(posedge clk);
    end
    wait_cycles(20);
    if (!crd_valid || acked_since(6, first) != 1 || acked_since(14, first) != 1) begin
      fail("bench: the one-line bursts of consumers 6 and 14 did not retire behind the held credit port");
    end

    // no line while the zero-line message waits, which lasts until crd_ready rises
    push_request(21, 3, 0);
    while (req_list.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(30);
    begin
      int aw_before = aw_transfers;
      push_request(21, 2, 8);
      for (int k = 0; k < 200 && acked_since(21, first) < 2; k++) begin
        @(posedge clk);
      end
      note($sformatf("consumer 21: %0d lines issued and %0d acknowledged with its zero-line message waiting",
                     lines_since(21, first), acked_since(21, first)));
      if (aw_transfers != aw_before) begin
        fail($sformatf("zero-line message: %0d AW transfers of consumer 21 while its zero-line message waited in its own register, expected none",
                       aw_transfers - aw_before));
      end
    end
    crd_hold = 0;
    wait_quiet("zero-line message");
    crd_record = 0;
    if (lines_since(21, first) != 2) begin
      fail($sformatf("zero-line message: consumer 21 got %0d lines for its request of 2, expected 2",
                     lines_since(21, first)));
    end

    // check the order: 6, 14, the zero-line message, then 21's lines
    begin
      string seen = "";
      bit good = crd_recorded.size() >= 4;
      int retired_after = 0;
      int unserved_after = 0;
      int bursts_after = 0;
      foreach (crd_recorded[k]) begin
        if (k != 0) begin
          seen = {seen, ", "};
        end
        seen = {seen, $sformatf("%0d (lines %0d, not served %0d, bursts %0d)", crd_recorded[k][4:0],
                                crd_recorded[k][9:6], crd_recorded[k][15:10], crd_recorded[k][51:48])};
      end
      note($sformatf("credit messages in the order %s", seen));
      if (good) begin
        good = crd_recorded[0][4:0] == 6 && crd_recorded[0][9:6] == 1 && crd_recorded[1][4:0] == 14 &&
               crd_recorded[1][9:6] == 1 && crd_recorded[2][4:0] == 21 && crd_recorded[2][9:6] == 0 &&
               crd_recorded[2][15:10] == 3 && crd_recorded[2][51:48] == 1;
        for (int k = 3; k < crd_recorded.size(); k++) begin
          if (crd_recorded[k][4:0] != 21 || crd_recorded[k][9:6] == 0) begin
            good = 0;
          end
          retired_after += int'(crd_recorded[k][9:6]);
          unserved_after += int'(crd_recorded[k][15:10]);
          bursts_after += int'(crd_recorded[k][51:48]);
        end
        good = good && retired_after == 2 && unserved_after == 0 && bursts_after == 1;
      end
      if (!good) begin
        fail($sformatf("zero-line message: credit messages left in the order %s; expected 6 (lines 1), 14 (lines 1), 21 (lines 0, not served 3, bursts 1), then 21's 2 lines",
                       seen));
      end
    end

    held_zero_line_bursts();
    check_registers("credit");
    walk_contexts();
  endtask

  // After the memory test every mask is empty, so each burst ends with no
  // line. Thirty such bursts of ten consumers queue behind a held credit
  // port; once it opens, each request must get a message of its own, in
  // its consumer's order, reporting all its lines not served.
  task automatic held_zero_line_bursts();
    int consumers[10] = '{1, 4, 6, 9, 13, 17, 22, 26, 29, 31};
    int wanted[CONSUMERS][$];
    int returned[CONSUMERS];
    int seen[CONSUMERS];
    int retired_total[CONSUMERS];
    int unserved_total[CONSUMERS];
    int requests = 0;
    int cycles;
    int first;
    string order = "";
    note("zero-line bursts behind a held credit port");
    wait_quiet("before the memory test");
    run_memory_test(cycles);
    expect_bist_result('0);
    foreach (returned[c]) begin
      returned[c] = 0;
      seen[c] = 0;
      retired_total[c] = 0;
      unserved_total[c] = 0;
    end

    // three requests a consumer, each of another length, the port held
    crd_hold = 1;
    wait_cycles(2);
    crd_recorded.delete();
    crd_record = 1;
    first = model.aw_count;
    for (int round = 0; round < 3; round++) begin
      foreach (consumers[k]) begin
        int consumer = consumers[k];
        int lines = 1 + (5 * k + 7 * round) % 16;
        wanted[consumer].push_back(lines);
        returned[consumer] += round + k;
        push_request(consumer, lines, round + k);
        requests++;
      end
    end
    wait_cycles(300);
    note($sformatf("%0d of %0d requests taken after 300 cycles with crd_ready low", requests - req_list.size(),
                   requests));
    if (!crd_valid) begin
      fail("held zero-line bursts: no credit message offered after 300 cycles of requests with crd_ready low");
    end

    // open the port and let every burst complete
    crd_hold = 0;
    wait_quiet("held zero-line bursts");
    crd_record = 0;
    if (model.aw_count != first) begin
      fail($sformatf("held zero-line bursts: %0d lines issued for consumers with empty masks", model.aw_count - first));
    end

    // one message a request, in each consumer's order
    foreach (crd_recorded[k]) begin
      logic [63:0] message = crd_recorded[k];
      int consumer = int'(message[4:0]);
      int expected = -1;
      order = {order, $sformatf(" %0d/%0d", consumer, message[15:10])};
      if (seen[consumer] < wanted[consumer].size()) begin
        expected = wanted[consumer][seen[consumer]];
      end
      if (expected < 0) begin
        fail($sformatf("held zero-line bursts: credit message %h for consumer %0d, which has no request left without one",
                       message, consumer));
      end else if (message[9:6] != 0 || int'(message[15:10]) != expected || message[51:48] != 1 || message[5] ||
                   message[47:32] != 0 || message[31:16] != 0) begin
        fail($sformatf("held zero-line bursts: message %0d of consumer %0d is %h (retired %0d, not served %0d, bursts %0d, tail %0d); expected retired 0, not served %0d, bursts 1, tail 0 for its request %0d",
                       seen[consumer] + 1, consumer, message, message[9:6], message[15:10], message[51:48],
                       message[31:16], expected, seen[consumer] + 1));
      end
      seen[consumer]++;
      retired_total[consumer] += int'(message[9:6]);
      unserved_total[consumer] += int'(message[15:10]);
    end
    note($sformatf("%0d credit messages, consumer/not served:%s", crd_recorded.size(), order));

    // retired plus not served make the lines asked for
    foreach (consumers[k]) begin
      int consumer = consumers[k];
      int asked = 0;
      foreach (wanted[consumer][j]) begin
        asked += wanted[consumer][j];
      end
      if (seen[consumer] != wanted[consumer].size()) begin
        fail($sformatf("held zero-line bursts: consumer %0d got %0d credit messages for its %0d requests", consumer,
                       seen[consumer], wanted[consumer].size()));
      end
      if (retired_total[consumer] + unserved_total[consumer] != asked) begin
        fail($sformatf("held zero-line bursts: consumer %0d retired %0d and left %0d not served of the %0d lines it asked for",
                       consumer, retired_total[consumer], unserved_total[consumer], asked));
      end
    end

    // cleared contexts holding only the returned credits
    foreach (consumers[k]) begin
      expect_context(consumers[k], 0, returned[consumers[k]]);
    end

    // contexts back, then traffic
    spread_contexts(7, 64);
    mixed_traffic(300, 600, 1, 2);
    wait_quiet("after the held zero-line bursts");
  endtask

  // AW, W and credit backpressure, the W backlog and its drain

  task automatic test_backpressure();
    int beats;
    set_levels(1);
    fabric_defaults();
    u_fabric.b_delay_max = 48;
    spread_contexts(0, 256);

    // random backpressure on all three channels
    note("random AW, W and credit backpressure");
    u_fabric.aw_stall_permille = 300;
    u_fabric.w_stall_permille = 300;
    crd_stall_permille = 300;
    mixed_traffic(2000, 900, 1, 2, 4);
    wait_quiet("random backpressure");
    u_fabric.aw_stall_permille = 0;
    u_fabric.w_stall_permille = 0;
    crd_stall_permille = 0;

    // W held: lines wait in the line buffer while enqueues land in the banks
    // of lines in flight
    note("W stall with enqueues into the banks of lines in flight");
    refill(0, queues - 1);
    all_consumers();
    set_line_pattern(4);
    req_return_credit = 1;
    enq_queue_set.delete();
    enq_generate_permille = 1000;
    req_generate = 1;
    wait_cycles(30);
    u_fabric.w_hold = 1;
    wait_cycles(120);

    // W released: once the backlog has drained the line rate must come back.
    // A backlog that never drains halves the W beats, which this bound catches.
    u_fabric.w_hold = 0;
    wait_cycles(100);
    beats = w_transfers;
    wait_cycles(300);
    beats = w_transfers - beats;
    note($sformatf("%0d W beats in the 300 cycles after the backlog", beats));
    if (beats < 225) begin
      fail($sformatf("only %0d W beats in 300 cycles after a W stall, the direct path did not return", beats));
    end
    stop_sources();
    wait_quiet("W stall");

    // Credit port held: retirement stops, then new lines once every slot is
    // held. Fill the queues and let lines flow first, because a burst that
    // finds no event needs the credit port for its own message and would
    // stop the burst engine before any slot fills.
    note("credit port held");
    refill(0, queues - 1);
    req_generate = 1;
    enq_generate_permille = 1000;
    wait_cycles(30);
    crd_hold = 1;
    wait_cycles(400);
    if (model.aw_count - model.next_retire < SLOTS) begin
      fail($sformatf("only %0d lines in flight with the credit port held", model.aw_count - model.next_retire));
    end
    crd_hold = 0;
    wait_cycles(200);
    stop_sources();
    wait_quiet("credit port held");

    // AW held while W flows
    note("AW held");
    u_fabric.aw_hold = 1;
    req_generate = 1;
    enq_generate_permille = 800;
    wait_cycles(100);
    u_fabric.aw_hold = 0;
    wait_cycles(300);
    stop_sources();
    wait_quiet("AW held");
    check_registers("backpressure");
  endtask

  // Full queues, refill after the head leaves, queue numbers past the last,
  // enqueues into the bank being read

  task automatic test_queues();
    int waiting;
    longint freed;
    longint blocked_from;
    longint line_first;
    int first;
    set_levels(1);
    fabric_defaults();
    spread_contexts(0, 64);
    reg_write(REG_DROP_COUNT, 0);

    // fill queue 5, then one more event for it and one for queue 6 behind it
    note("full queue");
    write_context(20, ring_base(20, 1), 6, 0, 64, queue_bits(5));
    push_events(5, depth);
    while (enq_list.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
    push_event(5);
    push_event(6);
    push_event(7);
    push_event(8);
    wait_cycles(4);
    blocked_from = cycle;
    wait_cycles(60);
    note($sformatf("%0d of the 4 events from the one for the full queue on wait at the port", enq_list.size()));
    if (enq_list.size() < 2) begin
      fail($sformatf("%0d events accepted from the one for a full queue on; the port registers hold at most 2",
                     4 - enq_list.size()));
    end
    waiting = enq_list.size();
    reg_expect(REG_QCOUNT + 12'(4 * 5), 32'(depth), 32'h7f);

    // one line takes the head: the waiting event is accepted right after
    first = model.lines.size();
    push_request(20, 1, 0);
    while (enq_list.size() == waiting && cycle < blocked_from + 400) begin
      @(posedge clk);
    end
    freed = enq_last_edge;
    while (model.next_check <= first && cycle < blocked_from + 400) begin
      @(posedge clk);
    end
    if (model.next_check <= first) begin
      fail("no line for the full queue");
    end else begin
      line_first = model.lines[first].w_first;
      note($sformatf("port accepted again at cycle %0d, the line for the full queue offered at cycle %0d",
                     freed, line_first));
      if (freed > line_first + 3) begin
        fail($sformatf("port accepted again at cycle %0d, though the event of the full queue left before the W beat at cycle %0d",
                       freed, line_first));
      end
    end
    wait_quiet("full queue");

    // refill in the cycle after the head leaves, over and over
    note("full queue refilled as its events leave");
    enq_queue_set = '{5};
    enq_generate_permille = 1000;
    req_consumers = '{20};
    set_line_pattern(1);
    req_return_credit = 1;
    req_generate = 1;
    wait_cycles(800);
    stop_sources();
    wait_quiet("refill");
    enq_queue_set.delete();

    // queue numbers past the last are dropped and counted
    note("queue numbers past the last queue");
    for (int q = queues; q < 128; q++) begin
      push_event(q);
    end
    push_event(queues - 1);
    wait_quiet("dropped events");
    reg_expect(REG_DROP_COUNT, 32'(model.drops));
    if (model.drops != 128 - queues) begin
      fail($sformatf("model counted %0d drops, expected %0d", model.drops, 128 - queues));
    end

    // reads and enqueues on every edge, one queue shared by two consumers
    note("enqueues into the banks being read");
    write_context(21, ring_base(21, 1), 6, 0, 64, queue_bits(7));
    write_context(22, ring_base(22, 1), 6, 0, 64, queue_bits(7, 15));
    push_events(7, depth / 2);
    enq_queue_set = '{7, 7, 7, 15};
    enq_generate_permille = 1000;
    req_consumers = '{21, 22};
    set_line_pattern(1, 2);
    req_return_credit = 1;
    req_generate = 1;
    wait_cycles(1500);
    stop_sources();
    wait_quiet("bank collisions");
    enq_queue_set.delete();
    context_command_in_traffic();
    check_registers("queues");
  endtask

  // A context command for an idle consumer takes the static context memories
  // ahead of the selector's pass, so it waits for no burst of the others.
  // The idle consumer's mask holds the other half of the queues, which hold
  // events, so a pass that took its data for another consumer's burst would
  // hand that burst events outside its mask.
  localparam int COMMAND_LITE_LIMIT = 100;

  // A context command timed in lite cycles. One that overruns the limit is
  // reported at once, and the sources stop so that it can still finish.
  task automatic timed_context_command(logic [31:0] command, string what, output int lite_cycles);
    bit done = 0;
    longint start = cycle;
    fork
      begin
        reg_write(REG_CTX_CMD, command);
        done = 1;
      end
      begin
        for (int k = 0; k < COMMAND_LITE_LIMIT && !done; k++) begin
          @(posedge lite_clk);
        end
        if (!done) begin
          fail($sformatf("context command during traffic: %s of idle consumer %0d not answered within %0d lite cycles",
                         what, command[4:0], COMMAND_LITE_LIMIT));
          stop_sources();
        end
      end
    join
    lite_cycles = int'(cycle - start) / 2;
  endtask

  task automatic context_command_in_traffic();
    int quiet_consumer = 9;
    int busy[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 10, 11};
    int half = queues / 2;
    int lines_before;
    int write_cycles;
    int read_cycles;
    int window_lines;
    int first;
    longint start;
    logic [MAX_QUEUES-1:0] written_mask;
    context_t value;
    note("context write and read for an idle consumer during traffic");
    foreach (busy[k]) begin
      write_context(busy[k], ring_base(busy[k], 5), 6, 0, 64, queue_range(0, half - 1));
    end
    write_context(quiet_consumer, ring_base(quiet_consumer, 5), 6, 0, 64, queue_range(half, queues - 1));
    for (int q = half; q < queues; q++) begin
      push_events(q, 2);
    end
    while (enq_list.size() != 0) begin
      @(posedge clk);
    end

    // the same command on the quiet block, for comparison
    start = cycle;
    reg_write(REG_CTX_CMD, 32'(quiet_consumer) | 32'h200);
    note($sformatf("context read command on the quiet block: %0d lite cycles", (cycle - start) / 2));

    // steady 16-line bursts on the lower half of the queues
    req_consumers = busy;
    set_line_pattern(16);
    req_return_credit = 1;
    enq_queue_set.delete();
    for (int q = 0; q < half; q++) begin
      enq_queue_set.push_back(q);
    end
    enq_generate_permille = 900;
    req_generate = 1;
    wait_cycles(400);

    // write, with every staging register
    written_mask = '0;
    for (int q = half; q < queues; q += 3) begin
      written_mask[q] = 1;
    end
    stage_context(ring_base(quiet_consumer, 6), 5, 16'h2345, 77, written_mask);
    lines_before = model.aw_count;
    timed_context_command(32'(quiet_consumer) | 32'h100, "write", write_cycles);
    model.write_context(quiet_consumer, ring_base(quiet_consumer, 6), 5, 16'h2345, 77, written_mask, lite_responded);

    // staging registers overwritten, then read back by the command
    stage_context(ring_base(quiet_consumer + 1, 7), 3, 16'h0101, 5, queue_range(0, half - 1));
    timed_context_command(32'(quiet_consumer) | 32'h200, "read", read_cycles);
    read_staged(value);
    window_lines = model.aw_count - lines_before;
    note($sformatf("context write command in %0d lite cycles, read command in %0d, %0d lines issued meanwhile",
                   write_cycles, read_cycles, window_lines));

    // Either command needs the AXI4-Lite handshake, the crossing to the core
    // and one context memory access: eight lite cycles on the quiet block.
    // The limit of 100 leaves room for that, yet with requests always
    // waiting the selector is never free that long, so a command that
    // waited for it fails.
    if (write_cycles > COMMAND_LITE_LIMIT || read_cycles > COMMAND_LITE_LIMIT) begin
      fail($sformatf("context command during traffic: write took %0d and read %0d lite cycles, at most %0d allowed for an idle consumer",
                     write_cycles, read_cycles, COMMAND_LITE_LIMIT));
    end
    if (window_lines < 20) begin
      fail($sformatf("context command during traffic: only %0d lines issued for the busy consumers while the commands ran, expected at least 20",
                     window_lines));
    end
    compare_context(quiet_consumer, value, 16'h2345, 77);
    stop_sources();
    wait_quiet("context command during traffic");
    enq_queue_set.delete();

    // the written context in use: lines at the new base from tail 0x2345
    first = model.lines.size();
    push_request(quiet_consumer, 16, 0);
    wait_quiet("context command during traffic");
    if (lines_since(quiet_consumer, first) == 0) begin
      fail($sformatf("context command during traffic: consumer %0d got no line from its written mask",
                     quiet_consumer));
    end
    expect_context(quiet_consumer, model.tail[quiet_consumer], model.credit[quiet_consumer]);
  endtask

  // Candidates: sets of queues filled before each request, drawn so that
  // every queue's head goes through all its rows

  int candidate_deck[$];
  int candidate_pushed[MAX_QUEUES];

  // Next queue from a shuffled deck of all queues, not yet in the set and,
  // where asked, with its next event in a bank that the set leaves free
  function automatic int draw_queue(bit [7:0] banks, logic [MAX_QUEUES-1:0] chosen, bit free_bank);
    if (candidate_deck.size() == 0) begin
      for (int q = 0; q < queues; q++) begin
        candidate_deck.push_back(q);
      end
      candidate_deck.shuffle();
    end
    foreach (candidate_deck[k]) begin
      int q = candidate_deck[k];
      if (!chosen[q] && !(free_bank && banks[model.enq_count[q] % 8])) begin
        candidate_deck.delete(k);
        return q;
      end
    end
    return -1;
  endfunction

  // Levels of a phase: one level for all queues, two levels, or any level
  task automatic set_phase_levels(int phase);
    int low = $urandom_range(7);
    int high = $urandom_range(7);
    for (int word = 0; word < (queues + 7) / 8; word++) begin
      logic [31:0] value = '0;
      for (int k = 0; k < 8; k++) begin
        int value_level;
        case (phase % 3)
          0:       value_level = (3 * phase) % 8;
          1:       value_level = $urandom_range(1) ? high : low;
          default: value_level = $urandom_range(7);
        endcase
        value[4 * k +: 3] = 3'(value_level);
      end
      set_level_word(word, value);
    end
  endtask

  // Wait for every line of a consumer's requests to be checked
  task automatic wait_burst(int consumer, string name);
    longint start = cycle;
    do begin
      @(posedge clk);
    end while ((req_list.size() != 0 || req_valid || model.open_requests[consumer].size() != 0 ||
                model.next_check != model.aw_count) && cycle - start < 400);
    if (cycle - start >= 400) begin
      fail($sformatf("%s: burst of consumer %0d not complete after 400 cycles", name, consumer));
    end
  endtask

  // Give the queues of a set, all empty, next events in different banks:
  // a queue that would share a bank takes events that a burst then takes
  // first. Returns whether any queue was moved.
  task automatic spread_banks(int set[$], int consumer, output bit moved);
    bit [7:0] banks = '0;
    moved = 0;
    foreach (set[k]) begin
      int q = set[k];
      int count = 0;
      while (banks[(model.enq_count[q] + count) % 8]) begin
        count++;
      end
      banks[(model.enq_count[q] + count) % 8] = 1;
      if (count != 0) begin
        push_events(q, count);
        candidate_pushed[q] += count;
        moved = 1;
      end
    end
    if (moved) begin
      while (enq_list.size() != 0) begin
        @(posedge clk);
      end
      wait_cycles(2);
      push_request(consumer, 16, model.retired_since_request[consumer]);
      model.retired_since_request[consumer] = 0;
      wait_burst(consumer, "bank spread");
    end
  endtask

  // One request of one line for a set of queues that hold one event each,
  // filled before the request. Every queue of a set of at most four is a
  // candidate, so the line holds one event for each bank of the set, from
  // queues of the set.
  task automatic single_event_line(int consumer, int set[$], output bit done);
    logic [MAX_QUEUES-1:0] chosen = '0;
    logic [MAX_QUEUES-1:0] seen = '0;
    bit [7:0] banks = '0;
    int first;
    longint start;
    done = 0;
    foreach (set[k]) begin
      chosen[set[k]] = 1;
      banks[model.enq_count[set[k]] % 8] = 1;
      push_events(set[k], 1);
      candidate_pushed[set[k]]++;
    end
    while (enq_list.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(5);
    first = model.aw_count;
    push_request(consumer, 1, model.retired_since_request[consumer]);
    model.retired_since_request[consumer] = 0;
    start = cycle;
    do begin
      @(posedge clk);
    end while ((model.aw_count == first || model.next_check != model.aw_count) && cycle - start < 200);
    if (model.aw_count == first || model.next_check != model.aw_count) begin
      fail($sformatf("candidates: no line for %0d queues holding one event each", set.size()));
      return;
    end
    for (int k = 0; k < model.lines[first].events; k++) begin
      seen[model.lines[first].event_queues[k]] = 1;
    end
    if (model.lines[first].events != $countones(banks) || (seen & ~chosen) != '0) begin
      fail($sformatf("candidates: line %0d holds %0d events of queues %h, expected one for each of the %0d banks of queues %h",
                     first, model.lines[first].events, seen, $countones(banks), chosen));
      return;
    end

    // take what lost its bank to another queue of the set
    begin
      int left = 0;
      foreach (set[k]) begin
        left += model.queue_count(set[k]);
      end
      if (left != 0) begin
        first = model.aw_count;
        push_request(consumer, 4, 0);
        start = cycle;
        do begin
          @(posedge clk);
          left = 0;
          foreach (set[k]) begin
            left += model.queue_count(set[k]);
          end
        end while ((left != 0 || model.next_check != model.aw_count) && cycle - start < 200);
        if (left != 0) begin
          fail($sformatf("candidates: %0d events left in queues %p after a second request", left, set));
          return;
        end
      end
    end
    done = 1;
  endtask

  // Rank sweep: for each level with all queues at it, and each group of
  // eight queues, patterns of one to three queues of the group with further
  // queues of the groups on either side, four queues in all
  task automatic rank_sweep();
    int patterns[$] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80,
                        8'h03, 8'h0c, 8'h30, 8'hc0, 8'h05, 8'h0a, 8'h50, 8'ha0, 8'h11, 8'h22,
                        8'h07, 8'h70, 8'h13, 8'h31};
    int groups = (queues + 7) / 8;
    int lines = 0;
    int fixes = 0;
    note("rank sweep over levels, groups and patterns of queues in a group");
    for (int sweep_level = 7; sweep_level >= 0; sweep_level--) begin
      for (int word = 0; word < groups; word++) begin
        set_level_word(word, {8{1'b0, 3'(sweep_level)}});
      end
      wait_cycles(4);

      // open the level with a line from the next-to-last group
      begin
        int mover[$] = '{8 * (groups - 2)};
        bit done;
        single_event_line(0, mover, done);
      end
      for (int group = groups - 1; group >= 0; group--) begin
        foreach (patterns[p]) begin
          int set[$];
          bit [7:0] banks = '0;
          bit done;
          int side = p % 2;
          bit moved;
          for (int i = 0; i < 8; i++) begin
            if (patterns[p][i] && 8 * group + i < queues) begin
              set.push_back(8 * group + i);
            end
          end
          if (set.size() == 0) begin
            continue;
          end

          // Queues of the pattern in different banks; a line from the group
          // before follows any move, so that the round-robin order does not
          // start at the group after the pattern's.
          spread_banks(set, lines % 4, moved);
          if (moved) begin
            int mover[$] = '{8 * ((group + groups - 1) % groups)};
            single_event_line((lines + 1) % 4, mover, done);
            fixes++;
          end
          foreach (set[k]) begin
            banks[model.enq_count[set[k]] % 8] = 1;
          end

          // the other queues from the neighbouring groups, in free banks
          while (set.size() < 4 && side < 18) begin
            int other = (group + ((side % 2) ? groups - 1 : 1)) % groups;
            for (int i = 0; i < 8; i++) begin
              int q = 8 * other + (i + 3 * p + side) % 8;
              if (q < queues && !banks[model.enq_count[q] % 8] && !(q inside {set})) begin
                set.push_back(q);
                banks[model.enq_count[q] % 8] = 1;
                break;
              end
            end
            side++;
          end
          single_event_line(lines % 4, set, done);
          lines++;
          if (!done || model.errors != 0) begin
            return;
          end
        end
      end
    end
    note($sformatf("rank sweep: %0d lines, %0d patterns moved to free banks first", lines, fixes));
  endtask

  // Groups of eight queues of one level: all eight, or five to seven of
  // them, hold one event each, in banks of their own. The first line takes
  // four events, one from each candidate, and the second line the rest.
  // Each set is tried eight times in a row with a line elsewhere in
  // between, so that the order inside the group turns between tries. The
  // last five sets put a queue of the low half behind all four of the high
  // half, or a queue behind two of each half, in some of those turns.
  task automatic group_trials();
    int groups = queues / 8;
    int trials = 0;
    byte shapes[12] = '{8'hff, 8'hfe, 8'hfc, 8'hf8, 8'hef, 8'hcf, 8'h8f, 8'h5e, 8'he5, 8'hf2, 8'hf6, 8'hfa};
    note("groups with five to eight queues holding an event");
    for (int group = 0; group < groups; group++) begin
      foreach (shapes[n]) begin
        int set[$];
        bit moved;
        for (int i = 0; i < 8; i++) begin
          if (shapes[n][i]) begin
            set.push_back(8 * group + i);
          end
        end
        spread_banks(set, 0, moved);
        for (int trial = 0; trial < 8; trial++) begin
          int consumer = trial % 4;
          int first;
          begin
            int other[$] = '{8 * ((group + 1) % groups) + trial % 8};
            bit done;
            single_event_line((consumer + 1) % 4, other, done);
          end
          foreach (set[k]) begin
            push_events(set[k], 1);
            candidate_pushed[set[k]]++;
          end
          while (enq_list.size() != 0) begin
            @(posedge clk);
          end
          wait_cycles(5);
          first = model.aw_count;
          push_request(consumer, 2, model.retired_since_request[consumer]);
          model.retired_since_request[consumer] = 0;
          wait_burst(consumer, "group trial");
          trials++;
          if (model.aw_count - first != 2 || model.lines[first].events != 4 ||
              model.lines[first + 1].events != set.size() - 4) begin
            fail($sformatf("group trial: %0d queues of group %0d with one event each in different banks gave %0d lines",
                           set.size(), group, model.aw_count - first));
            show_lines(first);
          end
          if (model.errors != 0) begin
            return;
          end
        end
      end
    end
    note($sformatf("%0d group trials", trials));
  endtask

  // More than four queues of one level, each filled before the bursts. The
  // page fixes no order within a level, so what is checked is that the
  // bursts serve every queue and take every event; the longest run of lines
  // that passed over a queue holding events is reported.
  task automatic level_drain(int set[$], int events, int consumer);
    int held[MAX_QUEUES];
    int passed[MAX_QUEUES];
    int first;
    int worst = 0;
    foreach (set[k]) begin
      push_events(set[k], events);
      candidate_pushed[set[k]] += events;
      held[set[k]] = events;
      passed[set[k]] = 0;
    end
    while (enq_list.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(5);
    first = model.aw_count;
    repeat ((set.size() * events + 15) / 16 + 1) begin
      push_request(consumer, 16, model.retired_since_request[consumer]);
      model.retired_since_request[consumer] = 0;
      wait_burst(consumer, "level drain");
    end
    for (int k = first; k < model.aw_count; k++) begin
      logic [MAX_QUEUES-1:0] served = '0;
      for (int j = 0; j < model.lines[k].events; j++) begin
        served[model.lines[k].event_queues[j]] = 1;
        held[model.lines[k].event_queues[j]]--;
      end
      foreach (set[n]) begin
        if (served[set[n]]) begin
          passed[set[n]] = 0;
        end else if (held[set[n]] > 0) begin
          passed[set[n]]++;
          worst = (passed[set[n]] > worst) ? passed[set[n]] : worst;
        end
      end
    end
    foreach (set[k]) begin
      if (model.queue_count(set[k]) != 0) begin
        fail($sformatf("level drain: queue %0d still holds %0d events after the bursts", set[k],
                       model.queue_count(set[k])));
      end
    end
    note($sformatf("%0d queues of one level drained; at most %0d lines in a row passed over a queue with events",
                   set.size(), worst));
  endtask

  // A burst ends early only when no queue of its mask holds an event that
  // the line could take. Enqueues into queues outside the mask, one a
  // cycle, take the banks of the consumer's events one edge each; swept
  // over the timing of a burst, the burst must still take every event.
  task automatic enqueue_beside_burst();
    int half = queues / 2;
    int checked = 0;
    note("enqueues outside the mask swept over bursts");
    write_context(5, ring_base(5, 2), 6, 0, 64, queue_range(0, half - 1));
    write_context(6, ring_base(6, 2), 6, 0, 64, queue_range(half, queues - 1));
    for (int round = 0; round < 8; round++) begin
      for (int offset = 0; offset < 12; offset++) begin
        int set[$];
        int banks_of[$];
        int foreign[$];
        bit [7:0] banks = '0;
        int count = round % 2 + 1;
        logic [MAX_QUEUES-1:0] chosen = '0;

        // four queues of one event or two of two, in different banks
        while (set.size() < 4 / count) begin
          int q = $urandom_range(half - 1);
          bit free = !chosen[q];
          for (int e = 0; e < count; e++) begin
            free = free && !banks[(model.enq_count[q] + e) % 8];
          end
          if (free) begin
            chosen[q] = 1;
            set.push_back(q);
            for (int e = 0; e < count; e++) begin
              banks[(model.enq_count[q] + e) % 8] = 1;
              banks_of.push_back((model.enq_count[q] + e) % 8);
            end
            push_events(q, count);
          end
        end

        // queues outside the mask whose next events fall in those banks
        banks_of.shuffle();
        foreach (banks_of[k]) begin
          for (int q = half; q < queues; q++) begin
            if (model.enq_count[q] % 8 == banks_of[k] && model.queue_count(q) < depth - 1 &&
                !(q inside {foreign})) begin
              foreign.push_back(q);
              break;
            end
          end
        end
        while (enq_list.size() != 0) begin
          @(posedge clk);
        end
        wait_cycles(4);
        push_request(5, 16, model.retired_since_request[5]);
        model.retired_since_request[5] = 0;
        wait_cycles(offset);
        foreach (foreign[k]) begin
          push_event(foreign[k]);
        end
        wait_burst(5, "enqueues beside a burst");
        checked++;
        foreach (set[k]) begin
          if (model.queue_count(set[k]) != 0) begin
            fail($sformatf("enqueues beside a burst: queue %0d holds %0d events after a burst of 16 lines ended",
                           set[k], model.queue_count(set[k])));
          end
        end
        if (model.errors != 0) begin
          return;
        end

        // take the enqueued events now and then
        if (checked % 8 == 0) begin
          push_request(6, 16, model.retired_since_request[6]);
          model.retired_since_request[6] = 0;
          wait_burst(6, "enqueues beside a burst");
        end
      end
    end
    note($sformatf("%0d bursts beside enqueues", checked));
  endtask

  // Consumer 2 takes queue 7, full at level 0, and queue 46 at level 7,
  // whose two events arrive at the two edges after the request. The
  // selector may see them up to two cycles late, but the burst must still
  // take them, since its mask then holds events. With held set, consumer
  // 3's unanswered lines fill the slot table and hold the burst until 100
  // cycles after those events.
  task automatic late_event_burst(bit held);
    string name = held ? "late events behind a full slot table" : "late events";
    int events_wanted = depth + 2;
    int bound = 16 - (events_wanted + 3) / 4;
    int first;
    int retired = 0;
    int unserved = 0;
    int bursts = 0;
    int lines = 0;
    int events = 0;
    int left_full;
    int left_late;
    longint start;

    // empty queues 7 and 46
    for (int round = 0; round < 8 && model.queue_count(7) + model.queue_count(46) != 0; round++) begin
      push_request(2, 16, model.retired_since_request[2]);
      model.retired_since_request[2] = 0;
      wait_burst(2, name);
    end
    wait_quiet(name);

    // fill the slot table with lines that get no B response
    if (held) begin
      u_fabric.b_hold = 1;
      for (int q = 0; q < queues; q++) begin
        if (model.mask[3][q]) begin
          push_events(q, depth - model.queue_count(q));
        end
      end
      while (enq_list.size() != 0) begin
        @(posedge clk);
      end
      wait_cycles(4);
      first = model.aw_count;
      repeat (SLOTS / 16) begin
        push_request(3, 16, model.retired_since_request[3]);
        model.retired_since_request[3] = 0;
      end
      start = cycle;
      while ((model.aw_count - first < SLOTS || model.w_count != model.aw_count) && cycle - start < 1000) begin
        @(posedge clk);
      end
      wait_cycles(20);
      if (model.aw_count - first != SLOTS || model.w_count != model.aw_count) begin
        fail($sformatf("bench: %s: consumer 3 issued %0d lines, %0d written, to fill the %0d slots",
                       name, model.aw_count - first, model.w_count - first, SLOTS));
      end
    end

    // queue 7 full, queue 46 empty
    push_events(7, depth);
    while (enq_list.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(8);

    // Push on falling edges so that the request is taken at edge 0 and the
    // events at edges 1 and 2, whatever the order of processes at an edge.
    note($sformatf("%s: 16 lines for queue 7 of %0d events and queue 46 of none", name, depth));
    crd_recorded.delete();
    crd_record = 1;
    first = model.aw_count;
    first_request_edge = -1;
    @(negedge clk);
    push_request(2, 16, model.retired_since_request[2]);
    model.retired_since_request[2] = 0;
    @(negedge clk);
    push_events(46, 2);
    while (enq_list.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(1);
    if (first_request_edge < 0 || model.queue_count(46) != 2 ||
        model.fifo[46][0].accepted != first_request_edge + 1 || model.fifo[46][1].accepted != first_request_edge + 2) begin
      fail($sformatf("bench: %s: request and the events of queue 46 not taken at three edges in a row", name));
    end

    // release the B responses 100 cycles after the second event
    if (held) begin
      while (cycle < first_request_edge + 102) begin
        @(posedge clk);
      end
      if (model.aw_count != first) begin
        fail($sformatf("bench: %s: %0d lines issued while the slot table was full", name, model.aw_count - first));
      end
      u_fabric.b_hold = 0;
    end
    wait_burst(2, name);
    crd_record = 0;

    // every event in this burst's lines, which with the lines not served make 16
    foreach (crd_recorded[k]) begin
      if (int'(crd_recorded[k][4:0]) == 2) begin
        retired += int'(crd_recorded[k][9:6]);
        unserved += int'(crd_recorded[k][15:10]);
        bursts += int'(crd_recorded[k][51:48]);
      end
    end
    for (int k = first; k < model.aw_count; k++) begin
      if (model.lines[k].consumer == 2) begin
        lines++;
        events += model.lines[k].events;
      end
    end
    left_full = model.queue_count(7);
    left_late = model.queue_count(46);
    note($sformatf("%s: %0d lines of %0d events, %0d lines not served", name, lines, events, unserved));
    if (left_full + left_late != 0) begin
      fail($sformatf("%s: burst of consumer 2 ended with %0d of its 16 lines not served while queue 7 holds %0d events and queue 46 holds %0d",
                     name, unserved, left_full, left_late));
    end
    if (bursts != 1 || retired != lines || retired + unserved != 16) begin
      fail($sformatf("%s: credit messages of consumer 2 retire %0d lines, leave %0d not served and complete %0d bursts, for one burst of 16 lines that issued %0d",
                     name, retired, unserved, bursts, lines));
    end
    if (events != events_wanted) begin
      fail($sformatf("%s: the burst's lines carry %0d events, expected all %0d of queues 7 and 46", name, events,
                     events_wanted));
    end
    if (unserved > bound) begin
      fail($sformatf("%s: %0d lines not served, at most %0d since %0d events at four a line take at least %0d lines",
                     name, unserved, bound, events_wanted, 16 - bound));
    end
  endtask

  task automatic late_event_bursts();
    int fillers = (4 * SLOTS + depth - 1) / depth;
    note("bursts with events arriving just after the request");
    for (int word = 0; word < (queues + 7) / 8; word++) begin
      set_level_word(word, (word == 46 / 8) ? 32'h7 << (4 * (46 % 8)) : 32'h0);
    end
    write_context(2, ring_base(2, 3), 8, 0, 256, queue_bits(7, 46));
    write_context(3, ring_base(3, 3), 8, 0, 256, queue_range(8, 7 + fillers));
    late_event_burst(0);
    late_event_burst(1);
    wait_quiet("late events");
    check_registers("late events");
  endtask

  task automatic test_candidates();
    int iterations = 640;
    int single_lines = 0;
    int full_lines = 0;
    fabric_defaults();
    u_fabric.b_delay_max = 4;
    for (int c = 0; c < 4; c++) begin
      write_context(c, ring_base(c, 0), 6, 0, 64, queue_range(0, queues - 1));
    end
    foreach (candidate_pushed[q]) begin
      candidate_pushed[q] = 0;
    end

    note("random queue sets, each filled before its request");
    for (int iteration = 0; iteration < iterations; iteration++) begin
      int set[$];
      logic [MAX_QUEUES-1:0] chosen = '0;
      bit [7:0] banks = '0;
      int kind;
      int size;
      int consumer = iteration % 4;
      int wanted;
      int first;
      longint start;
      if (iteration % 40 == 0) begin
        set_phase_levels(iteration / 40);
        wait_cycles(4);
      end

      // kind 0: one to four queues of one event each, all in different
      // banks; kind 1: runs of one to four events; kind 2: five to eight
      // queues of one event each, all in different banks
      kind = $urandom_range(99);
      kind = (kind < 55) ? 0 : (kind < 80) ? 1 : 2;
      size = (kind == 2) ? $urandom_range(8, 5) : $urandom_range(4, 1);
      for (int j = 0; j < size; j++) begin
        int q = draw_queue(banks, chosen, kind != 1);
        int count = (kind == 1) ? $urandom_range(4, 1) : 1;
        if (q < 0) begin
          break;
        end
        for (int e = 0; e < count; e++) begin
          banks[(model.enq_count[q] + e) % 8] = 1;
        end
        chosen[q] = 1;
        set.push_back(q);
        push_events(q, count);
        candidate_pushed[q] += count;
      end
      while (enq_list.size() != 0) begin
        @(posedge clk);
      end
      wait_cycles(5);

      // request, then wait for its burst to complete
      wanted = (kind == 0) ? 1 : 16;
      first = model.aw_count;
      push_request(consumer, wanted, model.retired_since_request[consumer]);
      model.retired_since_request[consumer] = 0;
      start = cycle;
      do begin
        @(posedge clk);
      end while ((req_list.size() != 0 || req_valid || model.open_requests[consumer].size() != 0 ||
                  model.next_check != model.aw_count) && cycle - start < 400);
      if (cycle - start >= 400) begin
        fail($sformatf("candidates: burst of consumer %0d not complete after 400 cycles", consumer));
        break;
      end

      // With at most four queues holding one event each, all in different
      // banks, every queue is a candidate and gives its event to the first
      // line. With more, the first line takes four, one from each candidate.
      if (kind != 1) begin
        if (model.aw_count == first) begin
          fail($sformatf("candidates: no line for %0d queues with events", set.size()));
        end else if (kind == 0) begin
          logic [MAX_QUEUES-1:0] seen = '0;
          for (int k = 0; k < model.lines[first].events; k++) begin
            seen[model.lines[first].event_queues[k]] = 1;
          end
          single_lines++;
          if (model.lines[first].events != set.size() || seen != chosen) begin
            fail($sformatf("candidates: line %0d holds %0d events of queues %h, expected one from each of queues %h",
                           first, model.lines[first].events, seen, chosen));
          end
        end else if (set.size() >= 4) begin
          full_lines++;
          if (model.lines[first].events != 4) begin
            fail($sformatf("candidates: line %0d holds %0d events, though %0d queues hold one each in different banks",
                           first, model.lines[first].events, set.size()));
          end
        end
      end
      foreach (set[k]) begin
        if (model.queue_count(set[k]) != 0) begin
          fail($sformatf("candidates: queue %0d still holds %0d events after the burst", set[k],
                         model.queue_count(set[k])));
          push_request(consumer, 16, 0);
          wait_quiet("candidates drain");
        end
      end
      if (model.errors != 0) begin
        break;
      end
    end
    note($sformatf("%0d one-line sets and %0d sets of five or more checked exactly", single_lines, full_lines));
    if (model.errors == 0) begin
      rank_sweep();
    end
    if (model.errors == 0) begin
      group_trials();
    end

    // one queue in each group, then six queues of one group and two of others
    if (model.errors == 0) begin
      int spread_set[$];
      int packed_set[$] = '{8, 9, 11, 12, 14, 15, 30, 41};
      for (int group = 0; group < queues / 8; group++) begin
        spread_set.push_back(8 * group + (3 * group) % 8);
      end
      level_drain(spread_set, 12, 1);
      level_drain(packed_set, 10, 2);
    end
    if (model.errors == 0) begin
      enqueue_beside_burst();
    end

    // every queue's head has gone through all its rows
    for (int q = 0; q < queues; q++) begin
      if (candidate_pushed[q] <= depth && model.errors == 0) begin
        fail($sformatf("bench: only %0d events went through queue %0d", candidate_pushed[q], q));
      end
    end
    wait_quiet("candidates");
    check_registers("candidates");
    late_event_bursts();
  endtask

  // Context commands held in the core through a lite reset

  function automatic logic [31:0] level_word(int word);
    logic [31:0] value = '0;
    for (int k = 0; k < 8; k++) begin
      if (8 * word + k < queues) begin
        value[4 * k +: 3] = 3'(model.level[8 * word + k]);
      end
    end
    return value;
  endfunction

  // Start a context write that the core has to hold, and pulse lite_rst_n
  // while it waits
  task automatic abandon_context_write(int consumer);
    longint previous = lite_accepted;
    bit answered = 0;
    fork
      begin
        logic [1:0] resp;
        lite_write(REG_CTX_CMD, 32'(consumer) | 32'h100, resp);
        answered = !lite_abandoned;
      end
      begin
        longint start = cycle;
        while (lite_accepted == previous && cycle - start < 400) begin
          @(posedge clk);
        end
        wait_cycles(40);
        assert_lite_reset();
        wait_cycles(8);
        release_lite_reset();
      end
    join
    if (answered) begin
      fail($sformatf("context write of consumer %0d answered before the lite reset, though the core had to hold it",
                     consumer));
    end else begin
      note($sformatf("context write of consumer %0d held in the core and cut by the lite reset", consumer));
    end
  endtask

  // A context write of consumer 3 held by its lines in flight, then a lite
  // reset. The first access after the reset is a read of ID while B
  // responses are withheld, or a LEVEL write while the credit port is held.
  task automatic held_context_command(bit credit_port);
    int consumer = 3;
    logic [47:0] base = ring_base(consumer, credit_port ? 5 : 4);
    logic [MAX_QUEUES-1:0] mask = queue_bits(3, 10, 35);
    int tail = credit_port ? 300 : 200;
    logic [31:0] level_value = credit_port ? 32'h0123_4567 : 32'h0765_4321;
    logic [31:0] id_value = {16'h4451, 8'(depth), 8'(queues)};
    logic [31:0] data;
    logic [1:0] resp;
    longint answered_at;
    longint start;
    bit done = 0;
    int first;
    if (credit_port) begin
      note($sformatf("context write of consumer %0d held by the credit port", consumer));
    end else begin
      note($sformatf("context write of consumer %0d held by withheld B responses", consumer));
    end

    // Put lines of the consumer in flight. The credit port holds two
    // messages before it stops retirement, so with the port held one line
    // each of consumers 4 and 5 go first.
    if (credit_port) begin
      crd_hold = 1;
      push_events(4, 1);
      push_events(5, 1);
      wait_cycles(12);
      first = model.lines.size();
      push_request(4, 1, 0);
      push_request(5, 1, 0);
      start = cycle;
      while ((lines_since(4, first) == 0 || lines_since(5, first) == 0) && cycle - start < 400) begin
        @(posedge clk);
      end
      wait_cycles(30);
    end else begin
      u_fabric.b_hold = 1;
    end
    push_events(3, 4);
    push_events(10, 2);
    wait_cycles(12);
    first = model.lines.size();
    push_request(consumer, 3, 0);
    start = cycle;
    while (lines_since(consumer, first) == 0 && cycle - start < 400) begin
      @(posedge clk);
    end
    wait_cycles(20);
    if (lines_since(consumer, first) == 0) begin
      fail("bench: no line of consumer 3 in flight for the held context write");
    end
    stage_context(base, 6, tail, 64, mask);
    abandon_context_write(consumer);

    // answer the first access after the reset only once the write is done
    fork
      begin
        if (credit_port) begin
          lite_write(REG_LEVEL + 12'h4, level_value, resp);
        end else begin
          lite_read(REG_ID, data, resp);
        end
        done = 1;
      end
      begin
        wait_cycles(80);
        if (done) begin
          fail("first AXI4-Lite access after the lite reset answered while the context write was still held");
        end
        note("held lines released");
        crd_hold = 0;
        u_fabric.b_hold = 0;
      end
    join
    answered_at = credit_port ? lite_responded : lite_read_responded;

    // check that it completes as itself, and so does the next
    if (credit_port) begin
      if (resp !== 2'b00) begin
        fail($sformatf("LEVEL[1] write as the first access after the lite reset returned %b, expected OKAY", resp));
      end
      model.set_level(1, level_value, lite_responded);
      reg_read(REG_LEVEL + 12'h4, data);
      if ((data & 32'h7777_7777) !== level_value) begin
        fail($sformatf("LEVEL[1] written with %h as the first access after the lite reset reads %h", level_value,
                       data));
      end
      reg_expect(REG_ID, id_value);
    end else begin
      if (resp !== 2'b00 || data !== id_value) begin
        fail($sformatf("ID read as the first access after the lite reset returned %h (%b), expected %h with OKAY",
                       data, resp, id_value));
      end
      set_level_word(1, level_value);
      reg_expect(REG_LEVEL + 12'h4, level_value, 32'h7777_7777);
    end
    note($sformatf("first access after the lite reset answered at cycle %0d", answered_at));

    // check the held write and run the consumer on it
    model.write_context(consumer, base, 6, tail, 64, mask, answered_at);
    wait_quiet("held context write");
    expect_context(consumer, tail, 64);
    first = model.lines.size();
    push_events(35, 2);
    wait_cycles(12);
    push_request(consumer, 2, 0);
    wait_quiet("lines after the held context write");
    if (lines_since(consumer, first) == 0) begin
      fail("consumer 3 got no line after its held context write");
    end
    set_levels(1);
  endtask

  // A context write held by the memory test and cut by a lite reset. After
  // the test the queues are empty and the levels stay as written. A core
  // reset then clears the levels and keeps the static context.
  task automatic held_by_memory_test();
    int consumer = 3;
    logic [47:0] base = ring_base(consumer, 6);
    logic [MAX_QUEUES-1:0] mask = queue_bits(3, 20);
    logic [31:0] id_value = {16'h4451, 8'(depth), 8'(queues)};
    logic [31:0] level_value = 32'h0246_1357;
    logic [31:0] data;
    logic [1:0] resp;
    longint answered_at;
    context_t value;
    int first;
    note("context write held by the memory test");
    push_events(3, 3);
    push_events(20, 2);
    push_events(41, 5);
    wait_quiet("events before the memory test");
    stage_context(base, 5, 7, 32, mask);
    reg_write(REG_BIST_CTRL, 32'h1);
    model.memory_test();
    reg_read(REG_STATUS, data);
    if (!data[1]) begin
      fail($sformatf("bench: STATUS %h after the memory test start, expected the test running", data));
    end
    abandon_context_write(consumer);

    // wait for the test and the held write with the first access
    lite_read(REG_ID, data, resp);
    answered_at = lite_read_responded;
    if (resp !== 2'b00 || data !== id_value) begin
      fail($sformatf("ID read as the first access after the lite reset returned %h (%b), expected %h with OKAY", data,
                     resp, id_value));
    end
    note($sformatf("first access after the lite reset answered at cycle %0d", answered_at));
    reg_read(REG_STATUS, data);
    if (data[1] || !data[2]) begin
      fail($sformatf("first access after the lite reset answered before the memory test ended (STATUS %h)", data));
    end
    set_level_word(2, level_value);
    reg_expect(REG_LEVEL + 12'h8, level_value, 32'h7777_7777);
    model.write_context(consumer, base, 5, 7, 32, mask, answered_at);

    // check the empty queues, the levels as written and the held context
    expect_bist_result('0);
    for (int q = 0; q < queues; q++) begin
      reg_expect(REG_QCOUNT + 12'(4 * q), 32'h0, 32'h7f);
    end
    for (int word = 0; word < (queues + 7) / 8; word++) begin
      reg_expect(REG_LEVEL + 12'(4 * word), level_word(word), 32'h7777_7777);
    end
    expect_context(consumer, 7, 32);
    first = model.lines.size();
    push_events(3, 2);
    push_events(20, 1);
    wait_cycles(12);
    push_request(consumer, 2, 0);
    wait_quiet("lines after the memory test");
    if (lines_since(consumer, first) == 0) begin
      fail("consumer 3 got no line after the context write held by the memory test");
    end

    // clear the levels with a core reset, which keeps the static context
    note("core reset after the held context write");
    assert_core_reset();
    wait_cycles(10);
    release_core_reset();
    wait_cycles(20);
    for (int word = 0; word < (queues + 7) / 8; word++) begin
      reg_expect(REG_LEVEL + 12'(4 * word), 32'h0, 32'h7777_7777);
    end
    read_context(consumer, value);
    if (value.base !== base || value.size != 5 || value.mask !== model.mask[consumer]) begin
      fail($sformatf("core reset changed the context of consumer 3 to base %h size %0d mask %h", value.base,
                     value.size, value.mask));
    end
  endtask

  task automatic held_context_commands();
    set_levels(1);
    fabric_defaults();
    for (int c = 3; c <= 5; c++) begin
      write_context(c, ring_base(c, 3), 6, 0, 64, queue_bits(c, c + 7, c + 32));
    end
    held_context_command(0);
    held_context_command(1);
    held_by_memory_test();
    check_registers("held context commands");
  endtask

  // Memory-test starts against traffic

  localparam int RACE_GUARD = 31;
  // Delays of the first offer after the start write is issued: with the
  // write accepted about four edges on, they run from two edges before its
  // acceptance to four after it
  localparam int RACE_FIRST_DELAY = 2;
  localparam int RACE_LAST_DELAY = 8;

  bit     race_watch;
  longint race_offer;
  longint race_open[$];
  longint race_events[$];
  longint race_requests[$];
  string  race_outcomes[$];

  always @(posedge clk) begin
    if (race_watch && rst_n) begin
      if (enq_ready || req_ready) begin
        race_open.push_back(cycle);
      end
      if (enq_valid && enq_ready) begin
        race_events.push_back(cycle);
      end
      if (req_valid && req_ready) begin
        race_requests.push_back(cycle);
      end
      if (race_offer < 0 && (enq_valid || req_valid)) begin
        race_offer = cycle;
      end
    end
  end

  function automatic longint last_before(longint edges[$], longint limit);
    longint found = -1;
    foreach (edges[k]) begin
      if (edges[k] < limit) begin
        found = edges[k];
      end
    end
    return found;
  endfunction

  function automatic longint first_within(longint edges[$], longint low, longint high);
    foreach (edges[k]) begin
      if (edges[k] >= low && edges[k] <= high) begin
        return edges[k];
      end
    end
    return -1;
  endfunction

  // Consumers 0 to 3 split the queues between them, and the guard consumer
  // has no credit
  task automatic race_contexts(int generation);
    for (int c = 0; c < 4; c++) begin
      logic [MAX_QUEUES-1:0] mask = '0;
      for (int q = c; q < queues; q += 4) begin
        mask[q] = 1;
      end
      write_context(c, ring_base(c, generation), 8, 0, 256, mask);
    end
    write_context(RACE_GUARD, ring_base(RACE_GUARD, generation), 6, 0, 0, '0);
  endtask

  // One start against traffic. In kind 0 requests and events flow before
  // the start, and in kind 1 events alone. In kind 2 a request and an event
  // are first offered a given number of edges into the start write, and
  // then in every cycle. A request offered at the start waits through a test
  // that runs and is taken after it, before software can write the contexts
  // again, so the first one of kind 2 goes to the guard consumer, whose burst
  // ends at once for want of credit whatever the context memories hold.
  task automatic race_phase(int kind, int delay, inout int generation, output bit ran);
    string name;
    logic [31:0] data;
    longint accepted;
    longint answered;
    longint seen;
    longint running_to;
    longint closed;
    longint last_in;
    longint early;
    case (kind)
      0:       name = "requests and events flowing";
      1:       name = "events flowing";
      default: name = $sformatf("request and event offered %0d edges into the start write", delay);
    endcase
    ran = 0;
    req_consumers = '{0, 1, 2, 3};
    set_line_pattern(1, 2);
    req_return_credit = 1;
    enq_queue_set.delete();
    race_open.delete();
    race_events.delete();
    race_requests.delete();
    race_offer = -1;
    if (kind != 2) begin
      enq_generate_permille = 1000;
      req_generate = (kind == 0);
      wait_cycles(200);
    end
    race_watch = 1;

    // start the test, with the traffic of kind 2 begun beside it
    lite_step();
    fork
      begin
        reg_write(REG_BIST_CTRL, 32'h1);
        accepted = lite_accepted;
        answered = lite_responded;
      end
      begin
        if (kind == 2) begin
          wait_cycles(delay);
          #(period_ns * 0.2 * 1ns);
          req_list.push_back(request_word(RACE_GUARD, 1, 0));
          push_event($urandom_range(queues - 1));
          enq_generate_permille = 1000;
          req_generate = 1;
        end
      end
    join

    // tell from STATUS whether the test runs
    reg_read(REG_STATUS, data);
    if (!data[1]) begin
      wait_cycles(20);
      reg_read(REG_STATUS, data);
      if (data[1]) begin
        fail($sformatf("%s: memory test seen running only on the second STATUS read after its start", name));
      end
    end
    ran = data[1];

    if (ran) begin
      seen = lite_read_accepted;
      running_to = seen;
      enq_generate_permille = 0;
      req_generate = 0;
      model.memory_test();
      while (data[1] && cycle - answered < 2 * BIST_LIMIT) begin
        reg_read(REG_STATUS, data);
        if (data[1]) begin
          running_to = lite_read_accepted;
        end
      end
      if (data[1] || !data[2]) begin
        fail($sformatf("%s: STATUS %h after the memory test, expected done", name, data));
      end

      // check both ports closed through the test
      early = first_within(race_open, seen, running_to);
      if (early >= 0) begin
        fail($sformatf("%s: enq_ready or req_ready high at cycle %0d while the memory test ran", name, early));
      end

      // check that no transfer came at the edge that took the start
      closed = last_before(race_open, seen) + 1;
      last_in = last_before(race_events, seen);
      if (last_before(race_requests, seen) > last_in) begin
        last_in = last_before(race_requests, seen);
      end
      if (last_in >= 0 && last_in >= closed - 1) begin
        fail($sformatf("%s: memory test ran though a request or event was accepted at cycle %0d and the ports closed at %0d",
                       name, last_in, closed));
      end

      // check that what was offered after the start waited for the end
      if (kind == 2) begin
        early = first_within(race_events, race_offer, running_to);
        if (early >= 0) begin
          fail($sformatf("%s: event first offered at cycle %0d accepted at cycle %0d, before the memory test ended",
                         name, race_offer, early));
        end
        early = first_within(race_requests, race_offer, running_to);
        if (early >= 0) begin
          fail($sformatf("%s: request first offered at cycle %0d accepted at cycle %0d, before the memory test ended",
                         name, race_offer, early));
        end
      end
      race_watch = 0;
      expect_bist_result('0);

      // write the contexts again and resume traffic
      wait_offers_taken(200);
      generation++;
      race_contexts(generation);
      enq_generate_permille = 1000;
      req_generate = 1;
      wait_cycles(300);
    end else begin
      // check that the ports open again and traffic goes on
      wait_cycles(150);
      race_watch = 0;
      if (last_before(race_events, cycle + 1) <= answered) begin
        fail($sformatf("%s: no event accepted after the start was dropped", name));
      end
      if (kind != 1 && last_before(race_requests, cycle + 1) <= answered) begin
        fail($sformatf("%s: no request accepted after the start was dropped", name));
      end
    end
    begin
      string outcome = "start dropped";
      string offer = "";
      if (ran) begin
        outcome = "test ran with the ports closed";
      end
      if (kind == 2) begin
        offer = $sformatf(", first offer at cycle %0d (%0d from the acceptance)", race_offer, race_offer - accepted);
      end
      race_outcomes.push_back($sformatf("%s: start write accepted at cycle %0d%s: %s", name, accepted, offer,
                                        outcome));
      note(race_outcomes[$]);
    end
    stop_sources();
    wait_quiet(name);
  endtask

  // Wait until the request and event offered through a test are taken
  task automatic wait_offers_taken(int limit);
    longint start = cycle;
    while ((req_list.size() != 0 || enq_list.size() != 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (req_list.size() != 0 || enq_list.size() != 0) begin
      fail($sformatf("request or event offered through the memory test not accepted within %0d cycles of its end",
                     limit));
    end
  endtask

  task automatic test_bist_race();
    int generation = 0;
    int ran_count = 0;
    int dropped_count = 0;
    bit ran;
    set_levels(1);
    fabric_defaults();
    u_fabric.b_delay_max = 32;
    race_contexts(generation);
    race_phase(0, 0, generation, ran);
    race_phase(1, 0, generation, ran);
    for (int delay = RACE_FIRST_DELAY; delay <= RACE_LAST_DELAY; delay++) begin
      race_phase(2, delay, generation, ran);
      if (ran) begin
        ran_count++;
      end else begin
        dropped_count++;
      end
    end
    foreach (race_outcomes[k]) begin
      $display("BIST START %s", race_outcomes[k]);
    end
    if (ran_count == 0 || dropped_count == 0) begin
      fail($sformatf("bench: of the starts against a first offer, %0d ran and %0d were dropped; both outcomes are needed",
                     ran_count, dropped_count));
    end
    check_registers("bist_race");
  endtask

  // Context fields read back after walking ones and zeros

  localparam int WALK_FIELDS = 6;

  // One set bit in one field and the rest clear, or the complement. Mask
  // bits from QUEUES up are always written as ones and must read as zeros.
  function automatic context_t walk_pattern(int field, int position, bit zeros);
    context_t value;
    logic [47:0] base = '0;
    logic [3:0] size = '0;
    logic [15:0] tail = '0;
    logic [15:0] credit = '0;
    logic [MAX_QUEUES-1:0] mask = '0;
    case (field)
      0:       base[12 + position] = 1;
      1:       base[32 + position] = 1;
      2:       size[position] = 1;
      3:       mask[position] = 1;
      4:       tail[position] = 1;
      default: credit[position] = 1;
    endcase
    if (zeros) begin
      base = ~base & 48'hffff_ffff_f000;
      size = ~size;
      tail = ~tail;
      credit = ~credit;
      mask = ~mask;
    end
    for (int q = queues; q < MAX_QUEUES; q++) begin
      mask[q] = 1;
    end
    value.base = base;
    value.size = int'(size);
    value.tail = int'(tail);
    value.credit = int'(credit);
    value.mask = mask;
    return value;
  endfunction

  // The staging registers as they read back
  context_t staged;

  // Write the staging registers that differ from a pattern
  task automatic stage_walk(context_t value);
    logic [MAX_QUEUES-1:0] mask = model.queue_mask(value.mask);
    if (value.base[31:12] !== staged.base[31:12]) begin
      reg_write(REG_CTX_BASE_LO, {value.base[31:12], 12'h000});
    end
    if (value.base[47:32] !== staged.base[47:32]) begin
      reg_write(REG_CTX_BASE_HI, {16'h0000, value.base[47:32]});
    end
    if (value.size != staged.size) begin
      reg_write(REG_CTX_SIZE, 32'(value.size));
    end
    if (value.tail != staged.tail) begin
      reg_write(REG_CTX_TAIL, 32'(value.tail));
    end
    if (value.credit != staged.credit) begin
      reg_write(REG_CTX_CREDIT, 32'(value.credit));
    end
    for (int word = 0; word < 3; word++) begin
      if (mask[32 * word +: 32] !== staged.mask[32 * word +: 32]) begin
        reg_write(REG_CTX_MASK0 + 12'(4 * word), value.mask[32 * word +: 32]);
      end
    end
    staged = value;
    staged.mask = mask;
  endtask

  task automatic walk_write(int consumer, context_t value);
    stage_walk(value);
    reg_write(REG_CTX_CMD, 32'(consumer) | 32'h100);
    model.write_context(consumer, value.base, value.size, value.tail, value.credit, value.mask, lite_responded);
  endtask

  task automatic walk_expect(int consumer, context_t expected, string what);
    context_t value;
    logic [MAX_QUEUES-1:0] mask = model.queue_mask(expected.mask);
    read_context(consumer, value);
    staged = value;
    if (value.base !== expected.base || value.size != expected.size || value.mask !== mask ||
        value.tail != expected.tail || value.credit != expected.credit) begin
      fail($sformatf("context of consumer %0d with %s reads base %h size %h tail %h credit %h mask %h, expected base %h size %h tail %h credit %h mask %h",
                     consumer, what, value.base, value.size, value.tail, value.credit, value.mask, expected.base,
                     expected.size, expected.tail, expected.credit, mask));
    end
  endtask

  // Two idle consumers at a time, each with a walking one, half a field
  // apart, and the first pair then with a walking zero. Each read loads the
  // staging registers over the other consumer's pattern, so a read that does
  // nothing shows. Only the staging registers of the walked field change
  // between patterns.
  task automatic walk_contexts();
    int pairs[2][2] = '{'{0, 31}, '{9, 22}};
    string names[WALK_FIELDS] = '{"base 31:12", "base 47:32", "size", "mask", "tail", "credit"};
    int widths[WALK_FIELDS];
    int steps = 0;
    widths = '{20, 16, 4, queues, 16, 16};

    // Allow 400 cycles for each of the three walks' pairs of patterns, about
    // a third more than they take.
    watchdog_limit = cycle + 1200 * widths.sum() + 20000;
    fabric_defaults();
    staged.base = 'x;
    staged.size = -1;
    staged.tail = -1;
    staged.credit = -1;
    staged.mask = 'x;
    foreach (pairs[p]) begin
      int first = pairs[p][0];
      int second = pairs[p][1];
      for (int zeros = 0; zeros < 2 - p; zeros++) begin
        string state = "set";
        if (zeros) begin
          state = "clear";
        end
        note($sformatf("walking bit %s through consumers %0d and %0d", state, first, second));
        for (int field = 0; field < WALK_FIELDS; field++) begin
          for (int position = 0; position < widths[field]; position++) begin
            int other = (position + widths[field] / 2) % widths[field];
            context_t first_value = walk_pattern(field, position, zeros);
            context_t second_value = walk_pattern(field, other, zeros);
            walk_write(first, first_value);
            walk_write(second, second_value);
            walk_expect(first, first_value, $sformatf("%s bit %0d %s", names[field], position, state));
            walk_expect(second, second_value, $sformatf("%s bit %0d %s", names[field], other, state));
            steps++;
          end
          if (model.errors != 0) begin
            break;
          end
        end
        note($sformatf("%0d pairs of patterns written and read back", steps));
      end
    end
    check_registers("context walk");
  endtask

  // Run selection

  initial begin
    enq_valid = 0;
    enq_queue = '0;
    enq_data = '0;
    req_valid = 0;
    req_data = '0;
    lite_awvalid = 0;
    lite_awaddr = '0;
    lite_wvalid = 0;
    lite_wdata = '0;
    lite_wstrb = '0;
    lite_bready = 0;
    lite_arvalid = 0;
    lite_araddr = '0;
    lite_rready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    queues = 64;
    depth = 32;
    lite_expect_b = 0;
    lite_expect_r = 0;
    lite_abandoned = 0;
    lite_accepted = 0;
    lite_responded = 0;
    lite_read_accepted = 0;
    lite_read_responded = 0;
    lite_timeout = 30000;
    lite_b_wait = 0;
    lite_r_wait = 0;
    enq_generate_permille = 0;
    serial_next = 1;
    enq_accepted_total = 0;
    req_generate = 0;
    req_return_credit = 0;
    req_turn = 0;
    req_size_turn = 0;
    set_line_pattern(1);
    crd_stall_permille = 0;
    crd_hold = 0;
    aw_wait = 0;
    w_wait = 0;
    crd_wait = 0;
    crd_first = 0;
    bready_seen = 0;
    bist_watch = 0;
    race_watch = 0;
    race_offer = -1;
    window_start = 64'h7fff_ffff_ffff;
    window_end = 0;
    first_request_edge = -1;
    window_lines = 0;
    window_events = 0;
    aw_transfers = 0;
    w_transfers = 0;
    figure_lines = 0;
    figure_events = 0;
    figure_mbist = -1;
    figure_window = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    dqp_macro_ctl_pkg::corrupt_type = "";
    #(period_ns * 0.25 * 1ns);
    power_on();
    case (test_name)
      "workload":     test_workload();
      "select":       test_select();
      "bist":         test_bist();
      "bist_fault":   test_bist_fault();
      "reset_core":   test_reset_core();
      "reset_lite":   test_reset_lite();
      "bresp":        test_bresp();
      "credit":       test_credit();
      "backpressure": test_backpressure();
      "queues":       test_queues();
      "candidates":   test_candidates();
      "bist_race":    test_bist_race();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
