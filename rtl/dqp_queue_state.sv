// Queue state

module dqp_queue_state #(
  parameter  int QUEUES = 64,
  localparam int DEPTH  = ((2048 / QUEUES) / 8) * 8,
  localparam int ROWS   = DEPTH / 8,
  localparam int RW     = (ROWS > 1) ? $clog2(ROWS) : 1,
  localparam int CW     = $clog2(DEPTH + 1),
  localparam int WORDS  = (QUEUES + 7) / 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  // all queues emptied by the memory test
  input  logic                      flush,

  // event appended
  input  logic                      enq_add,
  input  logic [6:0]                enq_queue,

  // events taken by the selector
  input  logic [3:0][QUEUES-1:0]    wb_select,
  input  logic [3:0][2:0]           wb_head_bank,
  input  logic [3:0][RW-1:0]        wb_head_row,
  input  logic [3:0][2:0]           wb_taken,

  // priority level writes, eight queues a word
  input  logic                      level_write,
  input  logic [3:0]                level_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               level_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [QUEUES-1:0][CW-1:0] queue_count,
  output logic [QUEUES-1:0][2:0]    queue_head_bank,
  output logic [QUEUES-1:0][RW-1:0] queue_head_row,
  output logic [QUEUES-1:0][2:0]    queue_tail_bank,
  output logic [QUEUES-1:0][RW-1:0] queue_tail_row,
  output logic [QUEUES-1:0][2:0]    queue_level
);

  // decode the queue number of the append once, the write-backs come
  // decoded
  logic [QUEUES-1:0]      add_onehot;
  logic [3:0][QUEUES-1:0] take_onehot;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      add_onehot[q] = enq_add && (enq_queue == 7'(q));
    end
    take_onehot = wb_select;
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic          add;
    logic          take;
    logic [2:0]    taken;
    logic [2:0]    new_bank;
    logic [RW-1:0] new_row;
    logic          queue_gclk;
    logic [CW-1:0] count;
    logic [2:0]    head_bank;
    logic [RW-1:0] head_row;
    logic [2:0]    tail_bank;
    logic [RW-1:0] tail_row;

    // match the append and the write-back to this queue
    always_comb begin
      add      = add_onehot[q];
      take     = 1'b0;
      taken    = 3'd0;
      new_bank = 3'd0;
      new_row  = '0;
      for (int w = 0; w < 4; w++) begin
        take     = take | take_onehot[w][q];
        taken    = taken | (wb_taken[w] & {3{take_onehot[w][q]}});
        new_bank = new_bank | (wb_head_bank[w] & {3{take_onehot[w][q]}});
        new_row  = new_row | (wb_head_row[w] & {RW{take_onehot[w][q]}});
      end
    end

    dqp_clock_gate u_gate (
      .clk     (clk),
      .en      (add | take | flush | ~rst_n),
      .test_en (test_en),
      .gclk    (queue_gclk)
    );

    always_ff @(posedge queue_gclk) begin
      if (!rst_n || flush) begin
        count     <= '0;
        head_bank <= '0;
        head_row  <= '0;
        tail_bank <= '0;
        tail_row  <= '0;
      end else begin
        count <= count + CW'(add) - CW'(taken);
        if (take) begin
          head_bank <= new_bank;
          head_row  <= new_row;
        end
        if (add) begin
          tail_bank <= tail_bank + 3'd1;
          if (tail_bank == 3'd7) begin
            tail_row <= (tail_row == RW'(ROWS - 1)) ? '0 : tail_row + 1'b1;
          end
        end
      end
    end

    assign queue_count[q]     = count;
    assign queue_head_bank[q] = head_bank;
    assign queue_head_row[q]  = head_row;
    assign queue_tail_bank[q] = tail_bank;
    assign queue_tail_row[q]  = tail_row;
  end

  // priority levels
  for (genvar w = 0; w < WORDS; w++) begin : g_level_word
    logic level_gclk;

    dqp_clock_gate u_gate (
      .clk     (clk),
      .en      ((level_write && (level_word == 4'(w))) | ~rst_n),
      .test_en (test_en),
      .gclk    (level_gclk)
    );

    for (genvar k = 0; k < 8; k++) begin : g_level
      if (8 * w + k < QUEUES) begin : g_used
        logic [2:0] level;

        always_ff @(posedge level_gclk) begin
          if (!rst_n) begin
            level <= 3'd0;
          end else begin
            level <= level_data[4*k +: 3];
          end
        end

        assign queue_level[8*w + k] = level;
      end
    end
  end

endmodule
