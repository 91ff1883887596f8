// Selector candidate rank lemma

// With stage A1 holding the counts of its own eligible set at the present
// levels and every group pointer on a real group, the ranks that stage A2
// computes put one eligible queue at most at each of the first four places.
// Every register of the selector is free. Output 48k+q is high when queue q
// and a later queue both take place k.
module select_rank_lemma (
  input  logic [1023:0]     stimulus,
  output logic [3:0][47:0]  shared_place
);

  localparam int QUEUES = 48;

  logic [QUEUES-1:0][2:0] queue_level;

  assign queue_level = stimulus[143:0];

  /* verilator lint_off PINCONNECTEMPTY */
  dqp_select #(
    .QUEUES (QUEUES)
  ) u_select (
    .clk             (stimulus[1023]),
    .rst_n           (stimulus[144]),
    .test_en         (1'b0),
    .flush           (stimulus[145]),
    .queue_count     (stimulus[433:146]),
    .queue_head_bank (stimulus[577:434]),
    .queue_head_row  (stimulus[721:578]),
    .queue_level     (queue_level),
    .wb_select       (),
    .wb_head_bank    (),
    .wb_head_row     (),
    .wb_taken        (),
    .pend_valid      (stimulus[722]),
    .pend_queue      (stimulus[729:723]),
    .pend_bank       (stimulus[732:730]),
    .ctx_mask        (stimulus[780:733]),
    .a1_load         (stimulus[781]),
    .a2_load         (stimulus[782]),
    .cand_load       (stimulus[783]),
    .cand_offer      (stimulus[784]),
    .b_ok            (stimulus[786]),
    .b_issue         (),
    .b_empty         (),
    .b_blocked       (),
    .b_exhausted     (),
    .b_complete      (),
    .b_hole          (),
    .read_en         (),
    .read_row        (),
    .line_valid      (),
    .line_taken      (),
    .line_bank       (),
    .line_events     ()
  );

  logic                   consistent;
  logic [3:0][QUEUES-1:0] picks;

  select_rank_check #(
    .QUEUES (QUEUES)
  ) u_check (
    .eligible     (u_select.a1_eligible),
    .seg_count    (u_select.a1_seg_count),
    .pointer      (u_select.a1_pointer),
    .level        (queue_level),
    .rank         (u_select.rank),
    .consistent   (consistent),
    .picks        (picks),
    .picks_unique ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < QUEUES; q++) begin
        logic later;
        later = 1'b0;
        for (int r = q + 1; r < QUEUES; r++) begin
          later = later | picks[k][r];
        end
        shared_place[k][q] = consistent & picks[k][q] & later;
      end
    end
  end

endmodule
