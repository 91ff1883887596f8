// Candidate rank checks for the selector proofs

module select_rank_check #(
  parameter  int QUEUES = 48,
  localparam int GROUPS = (QUEUES + 7) / 8
) (
  input  logic [QUEUES-1:0]            eligible,
  input  logic [7:0][GROUPS-1:0][3:0]  seg_count,
  input  logic [7:0][3:0]              pointer,
  input  logic [QUEUES-1:0][2:0]       level,
  input  logic [QUEUES-1:0][3:0]       rank,
  output logic                         consistent,
  output logic [3:0][QUEUES-1:0]       picks,
  output logic                         picks_unique
);

  // eligible queues of one group and level, saturated at four, as the
  // selector's thermometer code
  function automatic logic [3:0] group_count(input int l, input int g);
    logic [3:0] count;
    count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (8 * g + i < QUEUES) begin
        count = count + 4'(eligible[8*g + i] && level[8*g + i] == 3'(l));
      end
    end
    return {count >= 4'd4, count >= 4'd3, count >= 4'd2, count >= 4'd1};
  endfunction

  function automatic logic therm_is(input logic [3:0] a, input int k);
    if (k == 0) begin
      return ~a[0];
    end
    return a[k-1] & ~a[k];
  endfunction

  // counts of the eligible set at these levels, and pointers on real groups
  always_comb begin
    consistent = 1'b1;
    for (int l = 0; l < 8; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (seg_count[l][g] != group_count(l, g)) begin
          consistent = 1'b0;
        end
      end
      if (pointer[l] > 4'(GROUPS - 1)) begin
        consistent = 1'b0;
      end
    end
  end

  // eligible queues at each of the first four places
  always_comb begin
    picks_unique = 1'b1;
    for (int k = 0; k < 4; k++) begin
      logic seen;
      seen = 1'b0;
      for (int q = 0; q < QUEUES; q++) begin
        picks[k][q] = eligible[q] & therm_is(rank[q], k);
        picks_unique = picks_unique & ~(seen & picks[k][q]);
        seen = seen | picks[k][q];
      end
    end
  end

endmodule
