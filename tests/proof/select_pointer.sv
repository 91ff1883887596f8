// Selector group pointer proof

// At 48 queues every group pointer stays below 6, so the wrapped group
// offset of the last group is never the one that a pass captures. The burst
// engine runs the passes; queue state, masks and the other burst inputs are
// free and change only at rising clock edges. Priority levels change only
// at the edge after a squash, as the queue state writes them.
module select_pointer_proof (
  input logic [1023:0] stimulus
);

  localparam int QUEUES = 48;
  localparam int GROUPS = (QUEUES + 7) / 8;
  localparam int CW     = 6;
  localparam int RW     = 3;

  // clock from the solver's time step
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // register the free inputs at the rising edge
  logic [1023:0] held;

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

  // queue state
  logic [QUEUES-1:0][CW-1:0] queue_count;
  logic [QUEUES-1:0][2:0]    queue_head_bank;
  logic [QUEUES-1:0][RW-1:0] queue_head_row;
  logic [QUEUES-1:0][2:0]    queue_level;
  logic [QUEUES-1:0]         ctx_mask;
  logic                      squash;

  assign queue_count     = held[288:1];
  assign queue_head_bank = held[432:289];
  assign queue_head_row  = held[576:433];
  assign ctx_mask        = held[624:577];
  assign squash          = held[625];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_level <= '0;
    end else if (squash) begin
      queue_level <= held[769:626];
    end
  end

  // passes from the burst engine
  logic a1_load;
  logic a2_load;
  logic cand_load;
  logic cand_offer;
  logic b_ok;
  logic b_issue;
  logic b_empty;
  logic b_blocked;
  logic b_exhausted;
  logic b_complete;
  logic b_hole;
  logic line_valid;

  /* verilator lint_off PINCONNECTEMPTY */
  dqp_burst u_burst (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_async_n         (1'b1),
    .test_en             (1'b0),
    .req_valid           (held[770]),
    .req_ready           (),
    .req_data            (held[802:771]),
    .hold                (held[803]),
    .close               (held[804]),
    .credit_add          (),
    .credit_add_consumer (),
    .credit_add_count    (),
    .burst_read          (),
    .burst_consumer      (),
    .burst_read_taken    (held[805]),
    .ctx_base            ('0),
    .ctx_size            ('0),
    .squash              (squash),
    .a1_load             (a1_load),
    .a2_load             (a2_load),
    .cand_load           (cand_load),
    .cand_offer          (cand_offer),
    .cur_consumer        (),
    .cur_select          (),
    .next_consumer       (),
    .cur_load            (),
    .credit_one          (held[806]),
    .credit_two          (held[807]),
    .issue_index         ('0),
    .b_ok                (b_ok),
    .b_issue             (b_issue),
    .b_empty             (b_empty),
    .b_blocked           (b_blocked),
    .b_exhausted         (b_exhausted),
    .b_complete          (b_complete),
    .b_hole              (b_hole),
    .line_valid          (line_valid),
    .queued_next         (held[809:808]),
    .line_token          (),
    .line_last           (),
    .line_unserved       (),
    .line_consumer       (),
    .line_index          (),
    .line_base           (),
    .line_size           (),
    .consumer_busy       (),
    .burst_idle          ()
  );

  dqp_select #(
    .QUEUES (QUEUES)
  ) u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .flush           (held[810]),
    .queue_count     (queue_count),
    .queue_head_bank (queue_head_bank),
    .queue_head_row  (queue_head_row),
    .queue_level     (queue_level),
    .wb_select       (),
    .wb_head_bank    (),
    .wb_head_row     (),
    .wb_taken        (),
    .pend_valid      (held[811]),
    .pend_queue      (held[818:812]),
    .pend_bank       (held[821:819]),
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
    .read_en         (),
    .read_row        (),
    .line_valid      (line_valid),
    .line_taken      (),
    .line_bank       (),
    .line_events     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Check once the first reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The ranks that stage A2 takes from a consistent stage A1 put one queue
  // at most at each of the first four places. select_rank proves this for
  // every value of the A1 registers and the levels, so it is assumed here.
  logic a1_consistent_now;
  logic a1_ranks_unique;
  logic a2_ranks_unique;

  /* verilator lint_off PINCONNECTEMPTY */
  select_rank_check #(
    .QUEUES (QUEUES)
  ) u_a1_check (
    .eligible     (u_select.a1_eligible),
    .seg_count    (u_select.a1_seg_count),
    .pointer      (u_select.a1_pointer),
    .level        (queue_level),
    .rank         (u_select.rank),
    .consistent   (a1_consistent_now),
    .picks        (),
    .picks_unique (a1_ranks_unique)
  );

  select_rank_check #(
    .QUEUES (QUEUES)
  ) u_a2_check (
    .eligible     (u_select.a2_eligible),
    .seg_count    ('0),
    .pointer      ('0),
    .level        (queue_level),
    .rank         (u_select.a2_rank),
    .consistent   (),
    .picks        (),
    .picks_unique (a2_ranks_unique)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Take the lemma, and check the invariants that rest on it, only in the
  // induction. A search from reset would have to refute them at every step.
`ifdef INDUCTION
  always_comb begin
    ranks_from_consistent_a1: assume (!a1_consistent_now || a1_ranks_unique);
  end
`endif

  // candidates, write-backs and pointers name real queues
  logic queues_real;
  logic pointers_low;
  logic pointers_captured_low;

  always_comb begin
    queues_real = 1'b1;
    for (int j = 0; j < 4; j++) begin
      if ((u_select.cand_valid[j] && u_select.cand_queue[j] >= 7'(QUEUES))
          || (u_select.wb_valid[j] && u_select.wb_queue[j] >= 7'(QUEUES))) begin
        queues_real = 1'b0;
      end
    end
    pointers_low = 1'b1;
    pointers_captured_low = 1'b1;
    for (int l = 0; l < 8; l++) begin
      if (u_select.group_pointer[l] > 4'(GROUPS - 1)) begin
        pointers_low = 1'b0;
      end
      if (u_select.a1_pointer[l] > 4'(GROUPS - 1)) begin
        pointers_captured_low = 1'b0;
      end
    end
  end

  always_comb begin
    if (reset_seen) begin
      group_pointers_low: assert (pointers_low);
`ifdef INDUCTION
      captured_pointers_low: assert (!a2_load || pointers_captured_low);
      candidates_real: assert (queues_real);
      a1_consistent: assert (!u_burst.a1_valid || a1_consistent_now);
      a2_consistent: assert (!u_burst.a2_valid || a2_ranks_unique);
`endif
    end
  end

  // Show that a pointer reaches the last group and that full candidate sets load
  always_comb begin
    if (reset_seen) begin
      pointer_at_last_group: cover (u_select.group_pointer[3] == 4'(GROUPS - 1) && a2_load);
      four_candidates: cover (cand_load && u_select.pick_valid == 4'hf);
    end
  end

endmodule
