// Enqueue unit

module dqp_enqueue #(
  parameter  int QUEUES = 64,
  localparam int DEPTH  = ((2048 / QUEUES) / 8) * 8,
  localparam int ROWS   = DEPTH / 8,
  localparam int RW     = (ROWS > 1) ? $clog2(ROWS) : 1,
  localparam int CW     = $clog2(DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_async_n,
  input  logic                      test_en,

  // port
  input  logic                      enq_valid,
  output logic                      enq_ready,
  input  logic [6:0]                enq_queue,
  input  logic [127:0]              enq_data,

  // no event is taken during the memory test
  input  logic                      hold,
  input  logic                      close,
  output logic                      empty,

  // queue state
  input  logic [QUEUES-1:0][CW-1:0] queue_count,
  input  logic [QUEUES-1:0][2:0]    queue_tail_bank,
  input  logic [QUEUES-1:0][RW-1:0] queue_tail_row,
  output logic                      enq_add,
  output logic [6:0]                enq_add_queue,
  output logic                      drop_event,

  // event whose bank write comes two edges later
  output logic                      pend_valid,
  output logic [6:0]                pend_queue,
  output logic [2:0]                pend_bank,
  output logic [7:0]                pend_row,

  // write data at the bank inputs
  output logic [127:0]              write_data
);

  // two-entry input buffer, oldest in entry 0
  logic [1:0]          fill;
  logic                ready_q;
  logic [1:0][6:0]     buffer_queue;
  logic [1:0][127:0]   buffer_data;
  logic                push;
  logic                pop;
  logic                head_valid;
  logic [6:0]          head_queue;
  logic                out_of_range;
  logic                has_room;
  logic [1:0]          fill_next;

  assign push       = enq_valid & ready_q & ~close;
  assign head_valid = (fill != 2'd0);
  assign head_queue = buffer_queue[0];

  // decide on the oldest event
  always_comb begin
    logic [CW-1:0] count;
    count = '0;
    for (int q = 0; q < QUEUES; q++) begin
      count = count | (queue_count[q] & {CW{head_queue == 7'(q)}});
    end
    out_of_range = (head_queue >= 7'(QUEUES));
    has_room     = (count != CW'(DEPTH));
  end

  assign pop           = head_valid & ~hold & (out_of_range | has_room);
  assign enq_add       = pop & ~out_of_range;
  assign enq_add_queue = head_queue;
  assign drop_event    = pop & out_of_range;

  assign fill_next = fill + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill    <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      fill    <= fill_next;
      ready_q <= (fill_next != 2'd2) & ~hold & ~close;
    end
  end

  // Count a transfer from the registers, never through the reset gate
  assign enq_ready = ready_q & ~close & rst_async_n;
  assign empty     = (fill == 2'd0) & ~pend_valid;

  // entry 0 takes the port or entry 1; entry 1 takes the port
  logic load_first;
  logic load_second;
  logic first_gclk;
  logic second_gclk;

  assign load_first  = (push & ((fill == 2'd0) | ((fill == 2'd1) & pop))) | (pop & (fill == 2'd2));
  assign load_second = push & (((fill == 2'd1) & ~pop) | (fill == 2'd2));

  dqp_clock_gate u_first_gate (
    .clk     (clk),
    .en      (load_first),
    .test_en (test_en),
    .gclk    (first_gclk)
  );

  dqp_clock_gate u_second_gate (
    .clk     (clk),
    .en      (load_second),
    .test_en (test_en),
    .gclk    (second_gclk)
  );

  always_ff @(posedge first_gclk) begin
    if (pop && (fill == 2'd2)) begin
      buffer_queue[0] <= buffer_queue[1];
      buffer_data[0]  <= buffer_data[1];
    end else begin
      buffer_queue[0] <= enq_queue;
      buffer_data[0]  <= enq_data;
    end
  end

  always_ff @(posedge second_gclk) begin
    buffer_queue[1] <= enq_queue;
    buffer_data[1]  <= enq_data;
  end

  // pending write: bank and row known one cycle ahead of the bank registers
  logic [2:0]    tail_bank;
  logic [RW-1:0] tail_row;
  logic          pend_gclk;
  logic          data_gclk;
  logic [127:0]  pend_data;

  always_comb begin
    tail_bank = 3'd0;
    tail_row  = '0;
    for (int q = 0; q < QUEUES; q++) begin
      tail_bank = tail_bank | (queue_tail_bank[q] & {3{head_queue == 7'(q)}});
      tail_row  = tail_row | (queue_tail_row[q] & {RW{head_queue == 7'(q)}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= enq_add;
    end
  end

  dqp_clock_gate u_pend_gate (
    .clk     (clk),
    .en      (enq_add),
    .test_en (test_en),
    .gclk    (pend_gclk)
  );

  always_ff @(posedge pend_gclk) begin
    pend_queue <= head_queue;
    pend_bank  <= tail_bank;
    pend_row   <= 8'(int'(head_queue) * ROWS) + 8'(tail_row);
    pend_data  <= buffer_data[0];
  end

  dqp_clock_gate u_data_gate (
    .clk     (clk),
    .en      (pend_valid),
    .test_en (test_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    write_data <= pend_data;
  end

endmodule
