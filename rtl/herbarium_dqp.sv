// Herbarium-DQP top level

module herbarium_dqp #(
  parameter  int QUEUES = 48,
  localparam int DEPTH  = ((2048 / QUEUES) / 8) * 8,
  localparam int ROWS   = DEPTH / 8,
  localparam int RW     = (ROWS > 1) ? $clog2(ROWS) : 1,
  localparam int CW     = $clog2(DEPTH + 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  input  logic         enq_valid,
  output logic         enq_ready,
  input  logic [6:0]   enq_queue,
  input  logic [127:0] enq_data,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [31:0]  req_data,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  output logic         crd_valid,
  input  logic         crd_ready,
  output logic [63:0]  crd_data,

  input  logic         lite_awvalid,
  output logic         lite_awready,
  input  logic [11:0]  lite_awaddr,
  input  logic         lite_wvalid,
  output logic         lite_wready,
  input  logic [31:0]  lite_wdata,
  input  logic [3:0]   lite_wstrb,
  output logic         lite_bvalid,
  input  logic         lite_bready,
  output logic [1:0]   lite_bresp,
  input  logic         lite_arvalid,
  output logic         lite_arready,
  input  logic [11:0]  lite_araddr,
  output logic         lite_rvalid,
  input  logic         lite_rready,
  output logic [31:0]  lite_rdata,
  output logic [1:0]   lite_rresp,

  input  logic         test_mode,
  input  logic         scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets and test control
  logic core_rst_async_n;
  logic core_rst_n;
  logic lite_rst_async_n;
  logic lite_rst_sync_n;
  logic test_en;

  assign test_en  = test_mode | scan_en;
  assign scan_out = 16'h0000;

  dqp_reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_n)
  );

  dqp_reset_sync u_lite_reset (
    .clk         (lite_clk),
    .rst_in_n    (lite_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (lite_rst_async_n),
    .rst_sync_n  (lite_rst_sync_n)
  );

  // register access
  logic        lite_req;
  logic        lite_req_write;
  logic [11:0] lite_req_addr;
  logic [31:0] lite_req_wdata;
  logic        lite_ack;
  logic        lite_busy;
  logic [31:0] lite_ack_rdata;
  logic        lite_ack_err;

  dqp_lite u_lite (
    .lite_clk     (lite_clk),
    .rst_async_n  (lite_rst_async_n),
    .rst_sync_n   (lite_rst_sync_n),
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
    .req          (lite_req),
    .req_write    (lite_req_write),
    .req_addr     (lite_req_addr),
    .req_wdata    (lite_req_wdata),
    .ack          (lite_ack),
    .busy         (lite_busy),
    .ack_rdata    (lite_ack_rdata),
    .ack_err      (lite_ack_err)
  );

  // memory test
  dqp_pkg::bist_bus_t bist;
  logic               bist_start;
  logic               bist_go;
  logic               bist_busy;
  logic               bist_finished;
  logic [21:0]        bist_fail;
  logic [21:0]        bist_done;

  dqp_mbist u_mbist (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_en (test_en),
    .start   (bist_go),
    .busy    (bist_busy),
    .done    (bist_finished),
    .bist    (bist)
  );

  // queue state
  logic [QUEUES-1:0][CW-1:0] queue_count;
  logic [QUEUES-1:0][2:0]    queue_head_bank;
  logic [QUEUES-1:0][RW-1:0] queue_head_row;
  logic [QUEUES-1:0][2:0]    queue_tail_bank;
  logic [QUEUES-1:0][RW-1:0] queue_tail_row;
  logic [QUEUES-1:0][2:0]    queue_level;
  logic                      enq_add;
  logic [6:0]                enq_add_queue;
  logic [3:0][QUEUES-1:0]    wb_select;
  logic [3:0][2:0]           wb_head_bank;
  logic [3:0][RW-1:0]        wb_head_row;
  logic [3:0][2:0]           wb_taken;
  logic                      level_write;
  logic [3:0]                level_word;
  logic [31:0]               level_data;

  dqp_queue_state #(
    .QUEUES (QUEUES)
  ) u_queue_state (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (test_en),
    .flush           (bist_busy),
    .enq_add         (enq_add),
    .enq_queue       (enq_add_queue),
    .wb_select       (wb_select),
    .wb_head_bank    (wb_head_bank),
    .wb_head_row     (wb_head_row),
    .wb_taken        (wb_taken),
    .level_write     (level_write),
    .level_word      (level_word),
    .level_data      (level_data),
    .queue_count     (queue_count),
    .queue_head_bank (queue_head_bank),
    .queue_head_row  (queue_head_row),
    .queue_tail_bank (queue_tail_bank),
    .queue_tail_row  (queue_tail_row),
    .queue_level     (queue_level)
  );

  // enqueue
  logic         drop_event;
  logic         enqueue_empty;
  logic         pend_valid;
  logic [6:0]   pend_queue;
  logic [2:0]   pend_bank;
  logic [7:0]   pend_row;
  logic [127:0] write_data;

  dqp_enqueue #(
    .QUEUES (QUEUES)
  ) u_enqueue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_async_n     (core_rst_async_n),
    .test_en         (test_en),
    .enq_valid       (enq_valid),
    .enq_ready       (enq_ready),
    .enq_queue       (enq_queue),
    .enq_data        (enq_data),
    .hold            (bist_busy),
    .close           (bist_start),
    .empty           (enqueue_empty),
    .queue_count     (queue_count),
    .queue_tail_bank (queue_tail_bank),
    .queue_tail_row  (queue_tail_row),
    .enq_add         (enq_add),
    .enq_add_queue   (enq_add_queue),
    .drop_event      (drop_event),
    .pend_valid      (pend_valid),
    .pend_queue      (pend_queue),
    .pend_bank       (pend_bank),
    .pend_row        (pend_row),
    .write_data      (write_data)
  );

  // context
  logic              burst_read;
  logic [4:0]        burst_consumer;
  logic              burst_read_taken;
  logic [QUEUES-1:0] ctx_mask;
  logic [35:0]       ctx_base;
  logic [3:0]        ctx_size;
  logic [4:0]        cur_consumer;
  logic [31:0]       cur_select;
  logic [4:0]        next_consumer;
  logic              cur_load;
  logic              credit_one;
  logic              credit_two;
  logic [14:0]       issue_index;
  logic              credit_add;
  logic [4:0]        credit_add_consumer;
  logic [15:0]       credit_add_count;
  logic              retire;
  logic [4:0]        retire_consumer;
  logic [3:0]        retire_count;
  logic [15:0]       retire_tail;
  logic [4:0]        run_consumer;
  logic [15:0]       run_tail;
  logic [4:0]        inject_consumer;
  logic [15:0]       inject_tail;
  logic              flight_idle;
  logic              command;
  logic              command_write;
  logic [4:0]        command_consumer;
  logic [31:0]       consumer_busy;
  logic [35:0]       write_base;
  logic [3:0]        write_size;
  logic [15:0]       write_tail;
  logic [15:0]       write_credit;
  logic [95:0]       write_mask;
  logic              command_done;
  logic [35:0]       read_base;
  logic [3:0]        read_size;
  logic [15:0]       read_tail;
  logic [15:0]       read_credit;
  logic [95:0]       read_mask;
  logic              b_issue;

  dqp_context #(
    .QUEUES (QUEUES)
  ) u_context (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .test_en             (test_en),
    .burst_read          (burst_read),
    .burst_consumer      (burst_consumer),
    .burst_read_taken    (burst_read_taken),
    .ctx_mask            (ctx_mask),
    .ctx_base            (ctx_base),
    .ctx_size            (ctx_size),
    .cur_consumer        (cur_consumer),
    .cur_select          (cur_select),
    .next_consumer       (next_consumer),
    .cur_load            (cur_load),
    .credit_one          (credit_one),
    .credit_two          (credit_two),
    .issue_index         (issue_index),
    .credit_add          (credit_add),
    .credit_add_consumer (credit_add_consumer),
    .credit_add_count    (credit_add_count),
    .line_issue          (b_issue),
    .retire              (retire),
    .retire_consumer     (retire_consumer),
    .retire_count        (retire_count),
    .retire_tail         (retire_tail),
    .run_consumer        (run_consumer),
    .run_tail            (run_tail),
    .inject_consumer     (inject_consumer),
    .inject_tail         (inject_tail),
    .flight_idle         (flight_idle),
    .command             (command),
    .command_write       (command_write),
    .command_consumer    (command_consumer),
    .consumer_busy       (consumer_busy),
    .write_base          (write_base),
    .write_size          (write_size),
    .write_tail          (write_tail),
    .write_credit        (write_credit),
    .write_mask          (write_mask),
    .command_done        (command_done),
    .read_base           (read_base),
    .read_size           (read_size),
    .read_tail           (read_tail),
    .read_credit         (read_credit),
    .read_mask           (read_mask),
    .bist                (bist),
    .bist_fail           (bist_fail[19:16]),
    .bist_done           (bist_done[19:16])
  );

  // selector
  logic            a1_load;
  logic            a2_load;
  logic            cand_load;
  logic            cand_offer;
  logic            b_ok;
  logic            b_empty;
  logic            b_blocked;
  logic            b_exhausted;
  logic            b_complete;
  logic            b_hole;
  logic [7:0]      read_en;
  logic [7:0][7:0] read_row;
  logic            line_valid;
  logic [3:0][3:0] line_taken;
  logic [3:0][2:0] line_bank;
  logic [1:0]      line_events;

  dqp_select #(
    .QUEUES (QUEUES)
  ) u_select (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (test_en),
    .flush           (bist_busy),
    .queue_count     (queue_count),
    .queue_head_bank (queue_head_bank),
    .queue_head_row  (queue_head_row),
    .queue_level     (queue_level),
    .wb_select       (wb_select),
    .wb_head_bank    (wb_head_bank),
    .wb_head_row     (wb_head_row),
    .wb_taken        (wb_taken),
    .pend_valid      (pend_valid),
    .pend_queue      (pend_queue),
    .pend_bank       (pend_bank),
    .ctx_mask        (ctx_mask),
    .a1_load         (a1_load),
    .a2_load         (a2_load),
    .cand_load       (cand_load),
    .cand_offer      (cand_offer),
    .b_ok            (b_ok),
    .b_issue         (b_issue),
    .b_empty         (b_empty),
    .b_blocked       (b_blocked),
    .b_exhausted     (b_exhausted),
    .b_complete      (b_complete),
    .b_hole          (b_hole),
    .read_en         (read_en),
    .read_row        (read_row),
    .line_valid      (line_valid),
    .line_taken      (line_taken),
    .line_bank       (line_bank),
    .line_events     (line_events)
  );

  // burst engine
  logic [1:0]  queued_next;
  logic        line_token;
  logic        line_last;
  logic [4:0]  line_unserved;
  logic [4:0]  line_consumer;
  logic [14:0] line_index;
  logic [35:0] line_base;
  logic [3:0]  line_size;
  logic        burst_idle;

  dqp_burst u_burst (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .rst_async_n         (core_rst_async_n),
    .test_en             (test_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .hold                (bist_busy),
    .close               (bist_start),
    .credit_add          (credit_add),
    .credit_add_consumer (credit_add_consumer),
    .credit_add_count    (credit_add_count),
    .burst_read          (burst_read),
    .burst_consumer      (burst_consumer),
    .burst_read_taken    (burst_read_taken),
    .ctx_base            (ctx_base),
    .ctx_size            (ctx_size),
    .squash              (level_write),
    .a1_load             (a1_load),
    .a2_load             (a2_load),
    .cand_load           (cand_load),
    .cand_offer          (cand_offer),
    .cur_consumer        (cur_consumer),
    .cur_select          (cur_select),
    .next_consumer       (next_consumer),
    .cur_load            (cur_load),
    .credit_one          (credit_one),
    .credit_two          (credit_two),
    .issue_index         (issue_index),
    .b_ok                (b_ok),
    .b_issue             (b_issue),
    .b_empty             (b_empty),
    .b_blocked           (b_blocked),
    .b_exhausted         (b_exhausted),
    .b_complete          (b_complete),
    .b_hole              (b_hole),
    .line_valid          (line_valid),
    .queued_next         (queued_next),
    .line_token          (line_token),
    .line_last           (line_last),
    .line_unserved       (line_unserved),
    .line_consumer       (line_consumer),
    .line_index          (line_index),
    .line_base           (line_base),
    .line_size           (line_size),
    .consumer_busy       (consumer_busy),
    .burst_idle          (burst_idle)
  );

  // banks
  logic [7:0][127:0] bank_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    dqp_bank #(
      .INDEX (b)
    ) u_bank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .test_en    (test_en),
      .read_en    (read_en[b]),
      .read_row   (read_row[b]),
      .write_valid (pend_valid),
      .write_bank (pend_bank),
      .write_row  (pend_row),
      .write_data (write_data),
      .read_data  (bank_data[b]),
      .bist       (bist),
      .bist_fail  (bist_fail[2*b +: 2]),
      .bist_done  (bist_done[2*b +: 2])
    );
  end

  // gather
  logic         cross_valid;
  logic [511:0] cross_data;
  logic [55:0]  cross_record;
  logic         head_valid;
  logic [511:0] head_data;
  logic [55:0]  head_record;
  logic         take_cross;
  logic         take_head;

  dqp_gather u_gather (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (test_en),
    .line_valid    (line_valid),
    .line_taken    (line_taken),
    .line_bank     (line_bank),
    .line_events   (line_events),
    .line_token    (line_token),
    .line_last     (line_last),
    .line_unserved (line_unserved),
    .line_consumer (line_consumer),
    .line_index    (line_index),
    .line_base     (line_base),
    .line_size     (line_size),
    .bank_data     (bank_data),
    .cross_valid   (cross_valid),
    .cross_data    (cross_data),
    .cross_record  (cross_record),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_record   (head_record),
    .take_cross    (take_cross),
    .take_head     (take_head),
    .queued_next   (queued_next)
  );

  // ring writer
  logic       bid_drop_event;
  logic       error_set;
  logic [4:0] error_consumer;
  logic       ring_idle;

  dqp_ring_writer u_ring_writer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_async_n      (core_rst_async_n),
    .test_mode        (test_mode),
    .test_en          (test_en),
    .cross_valid      (cross_valid),
    .cross_data       (cross_data),
    .cross_record     (cross_record),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_record      (head_record),
    .take_cross       (take_cross),
    .take_head        (take_head),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .crd_valid        (crd_valid),
    .crd_ready        (crd_ready),
    .crd_data         (crd_data),
    .retire           (retire),
    .retire_consumer  (retire_consumer),
    .retire_count     (retire_count),
    .retire_tail      (retire_tail),
    .run_consumer     (run_consumer),
    .run_tail         (run_tail),
    .inject_consumer  (inject_consumer),
    .inject_tail      (inject_tail),
    .bid_drop_event   (bid_drop_event),
    .error_set        (error_set),
    .error_consumer   (error_consumer),
    .ring_idle        (ring_idle),
    .bist             (bist),
    .bist_fail        (bist_fail[21:20]),
    .bist_done        (bist_done[21:20])
  );

  // The register file decides the start and closes both ports at once; the
  // test begins an edge later only if nothing came in meanwhile.
  assign bist_go = bist_start & burst_idle & ring_idle & flight_idle & enqueue_empty;

  // register file
  dqp_regs #(
    .QUEUES (QUEUES)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (test_en),
    .req              (lite_req),
    .req_write        (lite_req_write),
    .req_addr         (lite_req_addr),
    .req_wdata        (lite_req_wdata),
    .ack              (lite_ack),
    .busy             (lite_busy),
    .ack_rdata        (lite_ack_rdata),
    .ack_err          (lite_ack_err),
    .burst_idle       (burst_idle),
    .ring_idle        (ring_idle),
    .flight_idle      (flight_idle),
    .drop_event       (drop_event),
    .bid_drop_event   (bid_drop_event),
    .error_set        (error_set),
    .error_consumer   (error_consumer),
    .queue_count      (queue_count),
    .queue_level      (queue_level),
    .level_write      (level_write),
    .level_word       (level_word),
    .level_data       (level_data),
    .command          (command),
    .command_write    (command_write),
    .command_consumer (command_consumer),
    .write_base       (write_base),
    .write_size       (write_size),
    .write_tail       (write_tail),
    .write_credit     (write_credit),
    .write_mask       (write_mask),
    .command_done     (command_done),
    .read_base        (read_base),
    .read_size        (read_size),
    .read_tail        (read_tail),
    .read_credit      (read_credit),
    .read_mask        (read_mask),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_finished    (bist_finished),
    .bist_fail        (bist_fail),
    .bist_done        (bist_done)
  );

endmodule
