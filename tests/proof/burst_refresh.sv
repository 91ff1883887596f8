// Burst refresh pass proof

// After the first reset, a refresh pass is in stage A2 only while its burst
// is in stage B and not ending, so the term '~cur_active | cur_end' of
// a2_leaves is never true with a refresh pass in A2. Every input of the
// burst engine is free and changes only at rising clock edges, as the
// registers that drive it do.
module burst_refresh_proof (
  input logic [127:0] stimulus
);

  // clock from the solver's time step
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // register the free inputs at the rising edge
  logic [127:0] held;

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

  logic        req_ready;
  logic        credit_add;
  logic [4:0]  credit_add_consumer;
  logic [15:0] credit_add_count;
  logic        burst_read;
  logic [4:0]  burst_consumer;
  logic        a1_load;
  logic        a2_load;
  logic        cand_load;
  logic        cand_offer;
  logic        a2_fresh;
  logic [4:0]  cur_consumer;
  logic [31:0] cur_select;
  logic [4:0]  next_consumer;
  logic        cur_load;
  logic        b_ok;
  logic        line_token;
  logic        line_last;
  logic [4:0]  line_unserved;
  logic [4:0]  line_consumer;
  logic [14:0] line_index;
  logic [35:0] line_base;
  logic [3:0]  line_size;
  logic [31:0] consumer_busy;
  logic        burst_idle;

  dqp_burst u_burst (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_async_n         (held[1]),
    .test_en             (1'b0),
    .req_valid           (held[2]),
    .req_ready           (req_ready),
    .req_data            (held[34:3]),
    .hold                (held[35]),
    .close               (held[36]),
    .credit_add          (credit_add),
    .credit_add_consumer (credit_add_consumer),
    .credit_add_count    (credit_add_count),
    .burst_read          (burst_read),
    .burst_consumer      (burst_consumer),
    .burst_read_taken    (held[37]),
    .ctx_base            (held[73:38]),
    .ctx_size            (held[77:74]),
    .squash              (held[78]),
    .a1_load             (a1_load),
    .a2_load             (a2_load),
    .cand_load           (cand_load),
    .cand_offer          (cand_offer),
    .a2_fresh            (a2_fresh),
    .cur_consumer        (cur_consumer),
    .cur_select          (cur_select),
    .next_consumer       (next_consumer),
    .cur_load            (cur_load),
    .credit_one          (held[79]),
    .credit_two          (held[80]),
    .issue_index         (held[95:81]),
    .b_ok                (b_ok),
    .b_issue             (held[96]),
    .b_empty             (held[97]),
    .b_blocked           (held[98]),
    .b_exhausted         (held[99]),
    .b_complete          (held[100]),
    .b_hole              (held[101]),
    .b_more              (held[102]),
    .line_valid          (held[103]),
    .queued_next         (held[105:104]),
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

  // Check once the first reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A2 empties as it would with the term '~cur_active | cur_end' of a2_leaves
  // inverted
  logic a2_leaves_inverted;

  assign a2_leaves_inverted = u_burst.a2_valid
                              & (cand_load | (u_burst.a2_refresh & ~(~u_burst.cur_active | u_burst.cur_end)));

  always_comb begin
    if (reset_seen) begin
      refresh_pass_in_burst: assert (!(u_burst.a2_valid && u_burst.a2_refresh)
                                     || (u_burst.cur_active && !u_burst.cur_end));
      squash_stops_loads: assert (!u_burst.squash || !(a1_load || a2_load || cand_load));
      if (!u_burst.squash) begin
        a2_leaves_unchanged: assert (u_burst.a2_leaves == a2_leaves_inverted);
      end
    end
  end

  // Show that refresh passes and squashes of them are reachable
  always_comb begin
    if (reset_seen) begin
      refresh_pass_taken: cover (u_burst.a2_valid && u_burst.a2_refresh && cand_load);
      refresh_pass_squashed: cover (u_burst.a2_valid && u_burst.a2_refresh && u_burst.squash);
    end
  end

endmodule
