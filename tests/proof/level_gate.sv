// Level word clock gate proof

// Two copies of the queue state take the same inputs. In the second, the
// clock gate of level word 5 runs on the inverted clock, as in the surviving
// mutant. Its levels then change half a cycle early, inside the cycle of the
// level write or of a reset, and equal the first copy's at every other time.
module level_gate_proof (
  input logic [63:0] stimulus
);

  localparam int QUEUES = 48;
  localparam int CW     = 6;
  localparam int RW     = 3;

  // clock from the solver's time step
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // register the free inputs at the rising edge
  logic [63:0] held;

  always_ff @(posedge clk) begin
    held <= stimulus;
  end

  // Hold reset for the first whole cycle, then take resets at any time
  logic [1:0] reset_edges = 2'd0;
  logic       rst_n;

  assign rst_n = (reset_edges == 2'd2) & held[0];

  always_ff @(posedge clk) begin
    if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  logic        level_write;
  logic [3:0]  level_word;
  logic [31:0] level_data;

  assign level_write = held[1];
  assign level_word  = held[5:2];
  assign level_data  = held[37:6];

  logic [QUEUES-1:0][2:0] level_written;
  logic [QUEUES-1:0][2:0] level_inverted;

  /* verilator lint_off PINCONNECTEMPTY */
  dqp_queue_state #(
    .QUEUES (QUEUES)
  ) u_written (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .flush           (1'b0),
    .enq_add         (1'b0),
    .enq_queue       ('0),
    .wb_select       ('0),
    .wb_head_bank    ('0),
    .wb_head_row     ('0),
    .wb_taken        ('0),
    .level_write     (level_write),
    .level_word      (level_word),
    .level_data      (level_data),
    .queue_count     (),
    .queue_head_bank (),
    .queue_head_row  (),
    .queue_tail_bank (),
    .queue_tail_row  (),
    .queue_level     (level_written)
  );

  dqp_queue_state #(
    .QUEUES (QUEUES)
  ) u_inverted (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .flush           (1'b0),
    .enq_add         (1'b0),
    .enq_queue       ('0),
    .wb_select       ('0),
    .wb_head_bank    ('0),
    .wb_head_row     ('0),
    .wb_taken        ('0),
    .level_write     (level_write),
    .level_word      (level_word),
    .level_data      (level_data),
    .queue_count     (),
    .queue_head_bank (),
    .queue_head_row  (),
    .queue_tail_bank (),
    .queue_tail_row  (),
    .queue_level     (level_inverted)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Check once the first reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      levels_equal_outside_write: assert (level_write || !rst_n || level_written == level_inverted);
      levels_differ_in_write: cover (level_write && rst_n && level_written != level_inverted);
    end
  end

endmodule
