// Priority selector

module dqp_select #(
  parameter  int QUEUES = 64,
  localparam int DEPTH  = ((2048 / QUEUES) / 8) * 8,
  localparam int ROWS   = DEPTH / 8,
  localparam int RW     = (ROWS > 1) ? $clog2(ROWS) : 1,
  localparam int CW     = $clog2(DEPTH + 1)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_en,

  // queues emptied by the memory test
  input  logic                           flush,

  // queue state
  input  logic [QUEUES-1:0][CW-1:0]      queue_count,
  input  logic [QUEUES-1:0][2:0]         queue_head_bank,
  input  logic [QUEUES-1:0][RW-1:0]      queue_head_row,
  input  logic [QUEUES-1:0][2:0]         queue_level,

  // events taken, written back to the queue state a cycle later, each
  // with its queue one-hot
  output logic [3:0][QUEUES-1:0]         wb_select,
  output logic [3:0][2:0]                wb_head_bank,
  output logic [3:0][RW-1:0]             wb_head_row,
  output logic [3:0][2:0]                wb_taken,

  // enqueue written at the read edge of the current stage B line
  input  logic                           pend_valid,
  input  logic [6:0]                     pend_queue,
  input  logic [2:0]                     pend_bank,

  // context mask on the macro outputs
  input  logic [QUEUES-1:0]              ctx_mask,

  // pass control, and whether a candidate load or a line may come
  input  logic                           a1_load,
  input  logic                           a2_load,
  input  logic                           cand_load,
  input  logic                           cand_offer,

  // stage B control
  input  logic                           b_ok,
  output logic                           b_issue,
  output logic                           b_empty,
  output logic                           b_blocked,
  output logic                           b_exhausted,
  output logic                           b_complete,
  output logic                           b_hole,

  // bank reads at the edge after this one
  output logic [7:0]                     read_en,
  output logic [7:0][7:0]                read_row,

  // issued line, one edge after stage B
  output logic                           line_valid,
  output logic [3:0][3:0]                line_taken,
  output logic [3:0][2:0]                line_bank,
  output logic [1:0]                     line_events
);

  localparam int GROUPS = (QUEUES + 7) / 8;
  localparam int QPAD   = GROUPS * 8;

  // Counts below are kept saturated at four as thermometer codes: bit n-1
  // is set when the value is at least n.

  function automatic logic [3:0] therm_add(input logic [3:0] a, input logic [3:0] b);
    therm_add[0] = a[0] | b[0];
    therm_add[1] = a[1] | b[1] | (a[0] & b[0]);
    therm_add[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    therm_add[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
  endfunction

  function automatic logic [3:0] therm_count2(input logic [1:0] v);
    therm_count2 = {2'b00, v[0] & v[1], v[0] | v[1]};
  endfunction

  function automatic logic [3:0] therm_count8(input logic [7:0] v);
    logic [3:0] low;
    logic [3:0] high;
    low  = therm_add(therm_count2(v[1:0]), therm_count2(v[3:2]));
    high = therm_add(therm_count2(v[5:4]), therm_count2(v[7:6]));
    therm_count8 = therm_add(low, high);
  endfunction

  function automatic logic therm_is(input logic [3:0] a, input int k);
    if (k == 0) begin
      therm_is = ~a[0];
    end else if (k < 4) begin
      therm_is = a[k-1] & ~a[k];
    end else begin
      therm_is = a[3];
    end
  endfunction

  // Exclusive prefix sums over the groups of one level, in log depth
  function automatic logic [GROUPS:0][3:0] therm_prefix(input logic [GROUPS-1:0][3:0] x);
    logic [GROUPS-1:0][3:0] sum;
    logic [GROUPS-1:0][3:0] next;
    sum = x;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      next = sum;
      for (int g = 0; g < GROUPS; g++) begin
        if ((g & span) != 0) begin
          next[g] = therm_add(sum[g], sum[(g & ~(2 * span - 1)) + span - 1]);
        end
      end
      sum = next;
    end
    therm_prefix[0] = 4'b0000;
    for (int g = 0; g < GROUPS; g++) begin
      therm_prefix[g+1] = sum[g];
    end
  endfunction

  // pending enqueue and write-back matches

  logic [3:0]          wb_emptied;
  logic [3:0]          wb_valid;
  logic [3:0][6:0]     wb_queue;
  logic [3:0][CW-1:0]  wb_count;
  logic [3:0][2:0]     wb_level;
  logic [3:0]          wb_pend_hit;
  logic [QPAD-1:0]     emptied_now;
  logic [QPAD-1:0]     pend_hit;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      wb_pend_hit[w] = pend_valid && (pend_queue == wb_queue[w]);
    end
    emptied_now = '0;
    for (int q = 0; q < QUEUES; q++) begin
      for (int w = 0; w < 4; w++) begin
        emptied_now[q] = emptied_now[q] | (wb_select[w][q] & wb_emptied[w]);
      end
    end
    for (int q = 0; q < QPAD; q++) begin
      pend_hit[q] = pend_valid && (pend_queue == 7'(q));
    end
  end

  // stage A1, eligible queues counted by level and group

  // Round robin within a level runs over its groups from the level's group
  // pointer, and inside a group from a rotation shared by all groups.
  logic [7:0][3:0]                  group_pointer;
  logic [2:0]                       rotation;
  logic [QPAD-1:0]                  eligible;
  logic [QPAD-1:0][7:0]             level_onehot;
  logic [7:0][GROUPS-1:0][3:0]      seg_count;

  always_comb begin
    for (int q = 0; q < QPAD; q++) begin
      if (q < QUEUES) begin
        eligible[q] = ctx_mask[q] & (queue_count[q] != '0) & ~(emptied_now[q] & ~pend_hit[q]);
        for (int l = 0; l < 8; l++) begin
          level_onehot[q][l] = (queue_level[q] == 3'(l));
        end
      end else begin
        eligible[q] = 1'b0;
        level_onehot[q] = 8'h00;
      end
    end
    for (int l = 0; l < 8; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [7:0] bits;
        for (int i = 0; i < 8; i++) begin
          bits[i] = eligible[8*g + i] & level_onehot[8*g + i][l];
        end
        seg_count[l][g] = therm_count8(bits);
      end
    end
  end

  logic                             a1_gclk;
  logic [QPAD-1:0]                  a1_eligible;
  logic [7:0][GROUPS-1:0][3:0]      a1_seg_count;
  logic [7:0][3:0]                  a1_pointer;
  logic [2:0]                       a1_rotation;

  dqp_clock_gate u_a1_gate (
    .clk     (clk),
    .en      (a1_load),
    .test_en (test_en),
    .gclk    (a1_gclk)
  );

  always_ff @(posedge a1_gclk) begin
    a1_eligible  <= eligible;
    a1_seg_count <= seg_count;
    a1_pointer   <= group_pointer;
    a1_rotation  <= rotation;
  end

  // stage A2, rank offsets of the groups

  logic [7:0][GROUPS-1:0][3:0]      group_offset;
  logic [7:0][3:0]                  level_total;
  logic [7:0][3:0]                  level_start;
  logic [7:0][GROUPS-1:0][3:0]      rank_offset;
  logic [QPAD-1:0][3:0]             local_rank;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [GROUPS-1:0][3:0] after;
      logic [GROUPS:0][3:0]   after_sum;
      logic [GROUPS:0][3:0]   all_sum;
      for (int g = 0; g < GROUPS; g++) begin
        after[g] = (4'(g) >= a1_pointer[l]) ? a1_seg_count[l][g] : 4'b0000;
      end
      after_sum = therm_prefix(after);
      all_sum   = therm_prefix(a1_seg_count[l]);
      for (int g = 0; g < GROUPS; g++) begin
        if (4'(g) >= a1_pointer[l]) begin
          group_offset[l][g] = after_sum[g];
        end else begin
          group_offset[l][g] = therm_add(after_sum[GROUPS], all_sum[g]);
        end
      end
      level_total[l] = all_sum[GROUPS];
    end
  end

  // levels from 7 down, in parallel
  always_comb begin
    logic [3:0] t76;
    logic [3:0] t54;
    logic [3:0] t32;
    logic [3:0] t7654;
    t76   = therm_add(level_total[7], level_total[6]);
    t54   = therm_add(level_total[5], level_total[4]);
    t32   = therm_add(level_total[3], level_total[2]);
    t7654 = therm_add(t76, t54);
    level_start[7] = 4'b0000;
    level_start[6] = level_total[7];
    level_start[5] = t76;
    level_start[4] = therm_add(t76, level_total[5]);
    level_start[3] = t7654;
    level_start[2] = therm_add(t7654, level_total[3]);
    level_start[1] = therm_add(t7654, t32);
    level_start[0] = therm_add(therm_add(t7654, t32), level_total[1]);
    for (int l = 0; l < 8; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        rank_offset[l][g] = therm_add(level_start[l], group_offset[l][g]);
      end
    end
  end

  // earlier queues of the same group and level in rotated order
  always_comb begin
    for (int q = 0; q < QPAD; q++) begin
      logic [7:0] earlier;
      logic [2:0] own_place;
      own_place = 3'(q % 8) - a1_rotation;
      for (int i = 0; i < 8; i++) begin
        logic [2:0] place;
        place = 3'(i) - a1_rotation;
        if ((q < QUEUES) && (8 * (q / 8) + i < QUEUES) && (i != q % 8)) begin
          earlier[i] = a1_eligible[8*(q/8) + i] & (place < own_place)
                       & (queue_level[8*(q/8) + i] == queue_level[q]);
        end else begin
          earlier[i] = 1'b0;
        end
      end
      local_rank[q] = therm_count8(earlier);
    end
  end

  // rank of each queue among the eligible ones, from the offset of its
  // level and group
  logic [QPAD-1:0][3:0]             rank;

  always_comb begin
    for (int q = 0; q < QPAD; q++) begin
      logic [3:0] base;
      base = 4'b0000;
      if (q < QUEUES) begin
        base = rank_offset[queue_level[q]][q / 8];
      end
      rank[q] = therm_add(base, local_rank[q]);
    end
  end

  logic                             a2_gclk;
  logic [QPAD-1:0]                  a2_eligible;
  logic [QPAD-1:0][3:0]             a2_rank;
  logic [7:0][3:0]                  a2_level_start;
  logic [7:0][3:0]                  a2_level_total;

  dqp_clock_gate u_a2_gate (
    .clk     (clk),
    .en      (a2_load),
    .test_en (test_en),
    .gclk    (a2_gclk)
  );

  always_ff @(posedge a2_gclk) begin
    a2_eligible    <= a1_eligible;
    a2_rank        <= rank;
    a2_level_start <= level_start;
    a2_level_total <= level_total;
  end

  // stage A3, the first four queues by rank
  logic [3:0][QPAD-1:0]   pick;
  logic                   a3_more;

  always_comb begin
    a3_more = 1'b0;
    for (int q = 0; q < QPAD; q++) begin
      for (int k = 0; k < 4; k++) begin
        pick[k][q] = a2_eligible[q] & therm_is(a2_rank[q], k);
      end
      a3_more = a3_more | (a2_eligible[q] & a2_rank[q][3]);
    end
  end

  // candidate number, level and state by one-hot selection
  logic [3:0]          pick_valid;
  logic [3:0][6:0]     pick_queue;
  logic [3:0][2:0]     pick_level;
  logic [3:0][2:0]     pick_bank;
  logic [3:0][RW-1:0]  pick_row;
  logic [3:0][CW-1:0]  pick_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick_valid[k] = 1'b0;
      pick_queue[k] = '0;
      pick_bank[k]  = '0;
      pick_row[k]   = '0;
      pick_count[k] = '0;
      for (int q = 0; q < QUEUES; q++) begin
        pick_valid[k] = pick_valid[k] | pick[k][q];
        pick_queue[k] = pick_queue[k] | ({7{pick[k][q]}} & 7'(q));
        pick_bank[k]  = pick_bank[k] | ({3{pick[k][q]}} & queue_head_bank[q]);
        pick_row[k]   = pick_row[k] | ({RW{pick[k][q]}} & queue_head_row[q]);
        pick_count[k] = pick_count[k] | ({CW{pick[k][q]}} & queue_count[q]);
      end
    end
  end

  // The level of candidate k is the level whose run of ranks holds k.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick_level[k] = 3'd0;
      for (int l = 0; l < 8; l++) begin
        logic [3:0] run_end;
        run_end = therm_add(a2_level_start[l], a2_level_total[l]);
        if (!a2_level_start[l][k] && run_end[k]) begin
          pick_level[k] = pick_level[k] | 3'(l);
        end
      end
    end
  end

  // candidate register

  logic [3:0]          cand_valid;
  logic [3:0][6:0]     cand_queue;
  logic [3:0][2:0]     cand_level;
  logic [3:0][2:0]     cand_bank;
  logic [3:0][RW-1:0]  cand_row;
  logic [3:0][CW-1:0]  cand_count;
  logic                cand_complete;

  logic [3:0][2:0]     new_bank;
  logic [3:0][RW-1:0]  new_row;
  logic [3:0][CW-1:0]  new_count;

  // forwarding sources for a candidate being loaded
  logic [3:0][3:0] hit_stage_b;
  logic [3:0][3:0] hit_write_back;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        hit_stage_b[k][j]    = cand_valid[j] && (pick_queue[k] == cand_queue[j]);
        hit_write_back[k][j] = wb_valid[j] && (pick_queue[k] == wb_queue[j]);
      end
    end
  end

  logic [3:0][2:0]     load_bank;
  logic [3:0][RW-1:0]  load_row;
  logic [3:0][CW-1:0]  load_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0]    from_b_bank;
      logic [RW-1:0] from_b_row;
      logic [CW-1:0] from_b_count;
      logic [2:0]    from_wb_bank;
      logic [RW-1:0] from_wb_row;
      logic [CW-1:0] from_wb_count;
      from_b_bank   = '0;
      from_b_row    = '0;
      from_b_count  = '0;
      from_wb_bank  = '0;
      from_wb_row   = '0;
      from_wb_count = '0;
      for (int j = 0; j < 4; j++) begin
        from_b_bank   = from_b_bank | ({3{hit_stage_b[k][j]}} & new_bank[j]);
        from_b_row    = from_b_row | ({RW{hit_stage_b[k][j]}} & new_row[j]);
        from_b_count  = from_b_count | ({CW{hit_stage_b[k][j]}} & new_count[j]);
        from_wb_bank  = from_wb_bank | ({3{hit_write_back[k][j]}} & wb_head_bank[j]);
        from_wb_row   = from_wb_row | ({RW{hit_write_back[k][j]}} & wb_head_row[j]);
        from_wb_count = from_wb_count | ({CW{hit_write_back[k][j]}} & (wb_count[j] + CW'(wb_pend_hit[j])));
      end
      if (|hit_stage_b[k]) begin
        load_bank[k]  = from_b_bank;
        load_row[k]   = from_b_row;
        load_count[k] = from_b_count;
      end else if (|hit_write_back[k]) begin
        load_bank[k]  = from_wb_bank;
        load_row[k]   = from_wb_row;
        load_count[k] = from_wb_count;
      end else begin
        load_bank[k]  = pick_bank[k];
        load_row[k]   = pick_row[k];
        load_count[k] = pick_count[k];
      end
    end
  end

  logic cand_gclk;

  // Loads and lines happen only with a pass in A2 or a burst in stage B, so
  // the gate opens on those registered states rather than on the load or
  // the line.
  dqp_clock_gate u_cand_gate (
    .clk     (clk),
    .en      (cand_offer | pend_valid | flush | ~rst_n),
    .test_en (test_en),
    .gclk    (cand_gclk)
  );

  // Entries keep tracking their queues after a burst, because they are
  // forwarded to later loads; a flush of the queues clears them.
  always_ff @(posedge cand_gclk) begin
    if (!rst_n || flush) begin
      cand_valid    <= '0;
      cand_queue    <= '0;
      cand_level    <= '0;
      cand_bank     <= '0;
      cand_row      <= '0;
      cand_count    <= '0;
      cand_complete <= 1'b0;
    end else if (cand_load) begin
      cand_valid    <= pick_valid;
      cand_queue    <= pick_queue;
      cand_level    <= pick_level;
      cand_bank     <= load_bank;
      cand_row      <= load_row;
      cand_count    <= load_count;
      cand_complete <= ~a3_more;
    end else begin
      cand_bank     <= new_bank;
      cand_row      <= new_row;
      cand_count    <= new_count;
      cand_complete <= 1'b0;
    end
  end

  // A pass found every eligible queue, and it was loaded at the last edge
  assign b_complete = cand_complete;

  // stage B, events placed into the line

  logic [3:0][3:0]      has;
  logic [3:0][3:0][2:0] event_bank;
  logic [3:0][3:0]      event_wraps;
  logic [3:0]           cand_pend_hit;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int n = 1; n <= 4; n++) begin
        has[j][n-1] = cand_valid[j] && (cand_count[j] >= CW'(n));
      end
      for (int m = 0; m < 4; m++) begin
        event_bank[j][m]    = cand_bank[j] + 3'(m);
        event_wraps[j][m]   = ({1'b0, cand_bank[j]} + 4'(m)) >= 4'd8;
      end
      cand_pend_hit[j] = pend_valid && (pend_queue == cand_queue[j]);
    end
  end

  // Run of each candidate before the slot limit. An earlier candidate i
  // takes a run of banks from its own head, so it stops candidate j either
  // at j's head (when its run covers it) or at i's head further on. Only
  // whether i is active and whether it covers j's head matter, which keeps
  // the chain over the four candidates shallow.
  logic [3:0][3:0]      free_run;
  logic [3:0][3:0][2:0] head_distance;
  logic [3:0][3:0]      covers;
  logic [3:0][3:0][3:0] clear_of;
  logic [3:0][3:0][3:0] reaches;
  logic [3:0]           active;
  logic [3:0][3:0]      cover_now;
  logic [3:0][3:0]      run;
  logic [3:0][3:0]      used_before;
  logic [3:0][3:0]      take;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] to_enqueue;
      to_enqueue = pend_bank - cand_bank[i];
      for (int n = 1; n <= 4; n++) begin
        free_run[i][n-1] = has[i][n-1] & (~pend_valid | (to_enqueue >= 3'(n)));
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        head_distance[i][j] = cand_bank[j] - cand_bank[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        // i's free run reaches j's head
        covers[i][j] = (head_distance[i][j] < 3'd4) & free_run[i][head_distance[i][j][1:0]];
        // i's head lies at least n banks ahead of j's head
        for (int n = 1; n <= 4; n++) begin
          clear_of[i][j][n-1] = (head_distance[j][i] >= 3'(n));
        end
      end
    end
    // whether an earlier candidate h leaves i's run long enough to reach j
    for (int h = 0; h < 4; h++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          reaches[h][i][j] = (head_distance[i][j] >= 3'd4) | clear_of[h][i][head_distance[i][j][1:0]];
        end
      end
    end
  end

  always_comb begin
    cover_now = '0;
    for (int j = 0; j < 4; j++) begin
      active[j] = free_run[j][0];
      for (int i = 0; i < j; i++) begin
        active[j] = active[j] & ~cover_now[i][j];
      end
      for (int k = j + 1; k < 4; k++) begin
        cover_now[j][k] = active[j] & covers[j][k];
        for (int h = 0; h < j; h++) begin
          cover_now[j][k] = cover_now[j][k] & (~active[h] | reaches[h][j][k]);
        end
      end
      for (int n = 1; n <= 4; n++) begin
        run[j][n-1] = active[j] & free_run[j][n-1];
        for (int i = 0; i < j; i++) begin
          run[j][n-1] = run[j][n-1] & (~active[i] | clear_of[i][j][n-1]);
        end
      end
    end
    used_before[0] = 4'b0000;
    used_before[1] = run[0];
    used_before[2] = therm_add(run[0], run[1]);
    used_before[3] = therm_add(therm_add(run[0], run[1]), run[2]);
    for (int j = 0; j < 4; j++) begin
      for (int n = 1; n <= 4; n++) begin
        take[j][n-1] = b_ok & run[j][n-1] & ~used_before[j][4-n];
      end
    end
  end

  // The first candidate whose head event is free always takes it, so a line
  // issues whenever any candidate has such an event. Written this way,
  // b_issue and the burst control behind it do not wait for the placement
  // of the events.
  assign b_issue   = b_ok & (free_run[0][0] | free_run[1][0] | free_run[2][0] | free_run[3][0]);
  assign b_empty   = ~(has[0][0] | has[1][0] | has[2][0] | has[3][0]);
  assign b_hole    = (cand_valid[0] & ~has[0][0]) | (cand_valid[1] & ~has[1][0])
                     | (cand_valid[2] & ~has[2][0]) | (cand_valid[3] & ~has[3][0]);
  assign b_blocked = b_ok & ~b_empty & ~b_issue;

  // Every candidate gives all its events to the line exactly when the
  // events fit the line, their banks all differ, none is the enqueue's bank
  // and no enqueue adds to a candidate, because each candidate gives from
  // its head until a taken or written bank or a full line. Written this way,
  // the end of a burst does not wait for the placement of the events.
  always_comb begin
    logic [3:0][2:0] events;
    logic [4:0]      total;
    total       = 5'd0;
    b_exhausted = 1'b1;
    for (int j = 0; j < 4; j++) begin
      logic [2:0] to_enqueue;
      events[j]   = 3'(has[j][0]) + 3'(has[j][1]) + 3'(has[j][2]) + 3'(has[j][3]);
      to_enqueue  = pend_bank - cand_bank[j];
      total       = total + 5'(events[j]);
      b_exhausted = b_exhausted & ~(cand_valid[j] & (cand_pend_hit[j] | (cand_count[j] > CW'(4))))
                    & (~pend_valid | (to_enqueue >= events[j]));
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        b_exhausted = b_exhausted & ((events[i] == 3'd0) | (events[j] == 3'd0)
                      | ((head_distance[i][j] >= events[i]) & (head_distance[j][i] >= events[j])));
      end
    end
    b_exhausted = b_exhausted & (total <= 5'd4);
  end

  // New head and count of every candidate, prepared for each number of
  // events taken and then selected.
  logic [3:0][4:0][CW-1:0] count_after;
  logic [3:0][4:0][2:0]    bank_after;
  logic [3:0][4:0][RW-1:0] row_after;
  logic [3:0][4:0]         taken_is;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [RW-1:0] next_row;
      next_row = (cand_row[j] == RW'(ROWS - 1)) ? '0 : cand_row[j] + 1'b1;
      for (int k = 0; k <= 4; k++) begin
        logic [3:0] bank_sum;
        count_after[j][k] = cand_count[j] + CW'(cand_pend_hit[j]) - CW'(k);
        bank_sum          = {1'b0, cand_bank[j]} + 4'(k);
        bank_after[j][k]  = bank_sum[2:0];
        row_after[j][k]   = bank_sum[3] ? next_row : cand_row[j];
      end
      taken_is[j][0] = ~take[j][0];
      taken_is[j][1] = take[j][0] & ~take[j][1];
      taken_is[j][2] = take[j][1] & ~take[j][2];
      taken_is[j][3] = take[j][2] & ~take[j][3];
      taken_is[j][4] = take[j][3];
      new_count[j] = '0;
      new_bank[j]  = '0;
      new_row[j]   = '0;
      for (int k = 0; k <= 4; k++) begin
        new_count[j] = new_count[j] | ({CW{taken_is[j][k]}} & count_after[j][k]);
        new_bank[j]  = new_bank[j] | ({3{taken_is[j][k]}} & bank_after[j][k]);
        new_row[j]   = new_row[j] | ({RW{taken_is[j][k]}} & row_after[j][k]);
      end
    end
  end

  // bank rows for the reads
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_en[b]  = 1'b0;
      read_row[b] = 8'h00;
    end
    for (int j = 0; j < 4; j++) begin
      logic [7:0]    row_base;
      logic [RW-1:0] next_row;
      row_base = 8'(cand_queue[j] * ROWS);
      next_row = (cand_row[j] == RW'(ROWS - 1)) ? '0 : cand_row[j] + 1'b1;
      for (int m = 0; m < 4; m++) begin
        for (int b = 0; b < 8; b++) begin
          if (event_bank[j][m] == 3'(b)) begin
            read_en[b]  = read_en[b] | take[j][m];
            read_row[b] = read_row[b] | ({8{take[j][m]}}
                          & (row_base + 8'(event_wraps[j][m] ? next_row : cand_row[j])));
          end
        end
      end
    end
  end

  // write-back and round-robin pointers

  logic wb_gclk;

  dqp_clock_gate u_wb_gate (
    .clk     (clk),
    .en      (b_issue | (|wb_valid) | flush | ~rst_n),
    .test_en (test_en),
    .gclk    (wb_gclk)
  );

  // Each write-back also names its queue one-hot, decoded here from the
  // candidate register so that the queue table does not decode it.
  always_ff @(posedge wb_gclk) begin
    if (!rst_n || flush) begin
      wb_valid  <= '0;
      wb_select <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        wb_valid[j] <= take[j][0];
        for (int q = 0; q < QUEUES; q++) begin
          wb_select[j][q] <= take[j][0] & (cand_queue[j] == 7'(q));
        end
      end
    end
  end

  always_ff @(posedge wb_gclk) begin
    for (int j = 0; j < 4; j++) begin
      wb_queue[j]     <= cand_queue[j];
      wb_level[j]     <= cand_level[j];
      wb_head_bank[j] <= new_bank[j];
      wb_head_row[j]  <= new_row[j];
      wb_count[j]     <= new_count[j];
      wb_emptied[j]   <= (new_count[j] == '0);
      wb_taken[j]     <= 3'(take[j][0]) + 3'(take[j][1]) + 3'(take[j][2]) + 3'(take[j][3]);
    end
  end

  // Move each level past the group of its last queue that gave events, and
  // turn the rotation inside the groups at every line.
  logic pointer_gclk;

  dqp_clock_gate u_pointer_gate (
    .clk     (clk),
    .en      ((|wb_valid) | ~rst_n),
    .test_en (test_en),
    .gclk    (pointer_gclk)
  );

  always_ff @(posedge pointer_gclk) begin
    if (!rst_n) begin
      group_pointer <= '0;
      rotation      <= '0;
    end else begin
      rotation <= rotation + 3'd1;
      for (int j = 0; j < 4; j++) begin
        if (wb_valid[j]) begin
          group_pointer[wb_level[j]] <= (wb_queue[j][6:3] == 4'(GROUPS - 1)) ? 4'd0 : wb_queue[j][6:3] + 4'd1;
        end
      end
    end
  end

  // issued line

  logic line_gclk;

  dqp_clock_gate u_line_gate (
    .clk     (clk),
    .en      (b_issue | line_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= b_issue;
    end
  end

  // events in the line, minus one
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] line_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign line_total = therm_add(used_before[3], take[3]);

  always_ff @(posedge line_gclk) begin
    line_taken  <= take;
    line_bank   <= cand_bank;
    line_events <= {line_total[2], (line_total[1] & ~line_total[2]) | line_total[3]};
  end

endmodule
