// Burst engine

module dqp_burst #(
  localparam int REQUESTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        test_en,

  // port
  input  logic        req_valid,
  output logic        req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // no request is taken during the memory test
  input  logic        hold,
  input  logic        close,

  // credits returned by an accepted request, applied a cycle later
  output logic        credit_add,
  output logic [4:0]  credit_add_consumer,
  output logic [15:0] credit_add_count,

  // context reads
  output logic        burst_read,
  output logic [4:0]  burst_consumer,
  input  logic        burst_read_taken,
  input  logic [35:0] ctx_base,
  input  logic [3:0]  ctx_size,

  // passes through the selector
  input  logic        squash,
  output logic        a1_load,
  output logic        a2_load,
  output logic        cand_load,
  output logic        cand_offer,

  // burst in stage B, and the consumer of the burst that enters it at
  // this edge when cur_load is set
  output logic [4:0]  cur_consumer,
  output logic [31:0] cur_select,
  output logic [4:0]  next_consumer,
  output logic        cur_load,
  input  logic        credit_one,
  input  logic        credit_two,
  input  logic [14:0] issue_index,
  output logic        b_ok,
  input  logic        b_issue,
  input  logic        b_empty,
  input  logic        b_blocked,
  input  logic        b_exhausted,
  input  logic        b_complete,
  input  logic        b_hole,

  // lines held between stage B and the ring writer
  input  logic        line_valid,
  input  logic [1:0]  queued_next,

  // line record, one edge after stage B
  output logic        line_token,
  output logic        line_last,
  output logic [4:0]  line_unserved,
  output logic [4:0]  line_consumer,
  output logic [14:0] line_index,
  output logic [35:0] line_base,
  output logic [3:0]  line_size,

  output logic [31:0] consumer_busy,
  output logic        burst_idle
);

  // request queue, oldest first

  logic [REQUESTS-1:0]      entry_valid;
  logic [REQUESTS-1:0][4:0] entry_consumer;
  logic [REQUESTS-1:0][3:0] entry_lines;
  logic [2:0]               head;
  logic [2:0]               tail;
  logic [3:0]               count;
  logic [3:0]               count_next;
  logic            ready_q;
  logic            push;
  logic            pop;

  // Count a transfer from the registers, never through the reset gate
  assign push = req_valid & ready_q & ~close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head    <= 3'd0;
      tail    <= 3'd0;
      count   <= 4'd0;
      ready_q <= 1'b0;
    end else begin
      head    <= head + 3'(pop);
      tail    <= tail + 3'(push);
      count   <= count_next;
      ready_q <= (count_next != 4'(REQUESTS)) & ~hold & ~close;
    end
  end

  assign count_next = count + 4'(push) - 4'(pop);
  assign req_ready  = ready_q & ~close & rst_async_n;

  for (genvar e = 0; e < REQUESTS; e++) begin : g_entry
    logic entry_gclk;

    dqp_clock_gate u_gate (
      .clk     (clk),
      .en      ((push && tail == 3'(e)) | ~rst_n),
      .test_en (test_en),
      .gclk    (entry_gclk)
    );

    logic [4:0] consumer_q;
    logic [3:0] lines_q;

    // bits 15:9 are reserved
    always_ff @(posedge entry_gclk) begin
      if (!rst_n) begin
        consumer_q <= '0;
        lines_q    <= '0;
      end else begin
        consumer_q <= req_data[4:0];
        lines_q    <= req_data[8:5];
      end
    end

    assign entry_consumer[e] = consumer_q;
    assign entry_lines[e]    = lines_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (push && tail == 3'(e)) begin
        entry_valid[e] <= 1'b1;
      end else if (pop && head == 3'(e)) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  always_comb begin
    consumer_busy = '0;
    for (int e = 0; e < REQUESTS; e++) begin
      if (entry_valid[e]) begin
        consumer_busy[entry_consumer[e]] = 1'b1;
      end
    end
  end

  // returned credits
  logic add_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_add <= 1'b0;
    end else begin
      credit_add <= push;
    end
  end

  dqp_clock_gate u_add_gate (
    .clk     (clk),
    .en      (push),
    .test_en (test_en),
    .gclk    (add_gclk)
  );

  always_ff @(posedge add_gclk) begin
    credit_add_consumer <= req_data[4:0];
    credit_add_count    <= req_data[31:16];
  end

  // passes through the selector

  // A pass is a context read followed by the selector's stages A1 and A2,
  // one of each per cycle. It loads the candidates as it leaves A2 or is
  // dropped there, so no pass waits and the pipeline never stops. While a
  // burst is in stage B, every pass is a refresh of its consumer, which
  // replaces candidates that ran empty without stopping stage B. In the last
  // STREAM_END lines of a burst with full candidates, the passes are of the
  // next request instead, so that one reaches A2 as the burst ends.
  localparam logic [4:0] STREAM_END = 5'd4;

  logic        cur_active;
  logic        read_next;
  logic        read_valid;
  logic        read_refresh;
  logic [2:0]  read_from;
  logic        a1_valid;
  logic        a1_refresh;
  logic [2:0]  a1_slot;
  logic [35:0] a1_base;
  logic [3:0]  a1_size;
  logic        a2_valid;
  logic        a2_refresh;
  logic [2:0]  a2_slot;
  logic [35:0] a2_base;
  logic [3:0]  a2_size;
  logic        cur_end;
  logic [2:0]  next_slot;
  logic [4:0]  cur_remaining;

  assign next_slot = cur_active ? head + 3'd1 : head;
  assign read_next = cur_active & (cur_remaining <= STREAM_END) & (count > 4'd1) & ~b_hole & ~b_empty;

  always_comb begin
    burst_read     = 1'b0;
    burst_consumer = entry_consumer[next_slot];
    if (!hold && !squash) begin
      burst_read = cur_active | entry_valid[head];
      if (cur_active && !read_next) begin
        burst_consumer = entry_consumer[head];
      end
    end
  end

  // A refresh pass serves only the burst that was in stage B when it was
  // read, and a request's pass only while stage B is free for it.
  always_comb begin
    cand_load = 1'b0;
    if (a2_valid && !squash) begin
      if (a2_refresh) begin
        cand_load = cur_active & ~cur_end & (a2_slot == head);
      end else if (a2_slot == next_slot) begin
        cand_load = ~cur_active | cur_end;
      end
    end
  end

  assign a1_load    = read_valid & ~squash;
  assign a2_load    = a1_valid & ~squash;
  assign cand_offer = a2_valid | cur_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_refresh <= 1'b0;
      read_from    <= 3'd0;
      a1_valid     <= 1'b0;
      a2_valid     <= 1'b0;
    end else begin
      read_valid   <= burst_read & burst_read_taken;
      read_refresh <= cur_active & ~read_next;
      read_from    <= (cur_active & ~read_next) ? head : next_slot;
      a1_valid     <= a1_load;
      a2_valid     <= a2_load;
    end
  end

  logic a1_gclk;
  logic a2_gclk;

  dqp_clock_gate u_a1_gate (
    .clk     (clk),
    .en      (read_valid | a1_valid),
    .test_en (test_en),
    .gclk    (a1_gclk)
  );

  always_ff @(posedge a1_gclk) begin
    if (a1_load) begin
      a1_refresh <= read_refresh;
      a1_slot    <= read_from;
      a1_base    <= ctx_base;
      a1_size    <= ctx_size;
    end
  end

  dqp_clock_gate u_a2_gate (
    .clk     (clk),
    .en      (a1_valid | a2_valid),
    .test_en (test_en),
    .gclk    (a2_gclk)
  );

  always_ff @(posedge a2_gclk) begin
    if (a2_load) begin
      a2_refresh <= a1_refresh;
      a2_slot    <= a1_slot;
      a2_base    <= a1_base;
      a2_size    <= a1_size;
    end
  end

  // burst in stage B

  logic        cur_issued;
  logic [1:0]  cur_blocked;
  logic [35:0] cur_base;
  logic [3:0]  cur_size;
  logic        room;
  logic        end_line;
  logic        end_token;
  logic [4:0]  unserved;


  // Stage B stops while the line queue could not hold the lines in flight.
  // The check is registered from the next state of the queue and of the
  // two line stages before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (3'(queued_next) + 3'(line_valid | line_token) + 3'(b_issue | end_token)) <= 3'd2;
    end
  end

  // A pass's completeness holds only in the cycle after its load, so a
  // burst ends for want of events only on recent queue state. Otherwise
  // stage B waits for the next refresh pass.
  assign b_ok = cur_active & room & credit_one;

  always_comb begin
    end_line  = 1'b0;
    end_token = 1'b0;
    unserved  = cur_remaining;
    if (cur_active && room) begin
      if (!credit_one) begin
        end_token = 1'b1;
      end else if (b_issue) begin
        unserved = cur_remaining - 5'd1;
        if (cur_remaining == 5'd1 || !credit_two || (b_exhausted && b_complete)) begin
          end_line = 1'b1;
        end
      end else if (b_empty && b_complete) begin
        end_token = 1'b1;
      end else if (b_blocked && cur_blocked == 2'd2) begin
        end_token = 1'b1;
      end
    end
  end

  assign cur_end = end_line | end_token;
  assign pop     = cur_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active    <= 1'b0;
      cur_remaining <= 5'd0;
      cur_issued    <= 1'b0;
      cur_blocked   <= 2'd0;
    end else begin
      if (cur_load) begin
        cur_active    <= 1'b1;
        cur_remaining <= 5'(entry_lines[a2_slot]) + 5'd1;
        cur_issued    <= 1'b0;
        cur_blocked   <= 2'd0;
      end else if (cur_end) begin
        cur_active <= 1'b0;
      end else begin
        if (b_issue) begin
          cur_remaining <= cur_remaining - 5'd1;
          cur_issued    <= 1'b1;
        end
        if (b_blocked) begin
          cur_blocked <= cur_blocked + 2'd1;
        end else if (b_issue) begin
          cur_blocked <= 2'd0;
        end
      end
    end
  end

  logic cur_gclk;

  assign next_consumer = entry_consumer[a2_slot];
  assign cur_load      = cand_load & ~a2_refresh;

  dqp_clock_gate u_cur_gate (
    .clk     (clk),
    .en      (a2_valid & ~a2_refresh),
    .test_en (test_en),
    .gclk    (cur_gclk)
  );

  always_ff @(posedge cur_gclk) begin
    if (cur_load) begin
      cur_consumer <= next_consumer;
      cur_select   <= 32'd1 << next_consumer;
      cur_base     <= a2_base;
      cur_size     <= a2_size;
    end
  end

  // line record
  logic record_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_token <= 1'b0;
    end else begin
      line_token <= end_token;
    end
  end

  dqp_clock_gate u_record_gate (
    .clk     (clk),
    .en      (b_issue | end_token),
    .test_en (test_en),
    .gclk    (record_gclk)
  );

  // A token's last bit tells whether the burst issued a line before it.
  always_ff @(posedge record_gclk) begin
    line_last     <= end_token ? cur_issued : end_line;
    line_unserved <= (end_line | end_token) ? unserved : 5'd0;
    line_consumer <= cur_consumer;
    line_index    <= issue_index;
    line_base     <= cur_base;
    line_size     <= cur_size;
  end

  assign burst_idle = (count == 4'd0) & ~line_token;

endmodule
