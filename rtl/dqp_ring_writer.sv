// Ring writer

module dqp_ring_writer #(
  localparam int RECORD  = 56,
  localparam int BACKLOG = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_async_n,
  input  logic               test_mode,
  input  logic               test_en,

  // lines from the gather unit, the queued one first
  input  logic               cross_valid,
  input  logic [511:0]       cross_data,
  input  logic [RECORD-1:0]  cross_record,
  input  logic               head_valid,
  input  logic [511:0]       head_data,
  input  logic [RECORD-1:0]  head_record,
  output logic               take_cross,
  output logic               take_head,

  // AXI4 write
  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [5:0]         axi_awid,
  output logic [47:0]        axi_awaddr,
  output logic               axi_wvalid,
  input  logic               axi_wready,
  output logic [511:0]       axi_wdata,
  output logic [63:0]        axi_wstrb,
  input  logic               axi_bvalid,
  output logic               axi_bready,
  input  logic [5:0]         axi_bid,
  input  logic [1:0]         axi_bresp,

  // credit messages
  output logic               crd_valid,
  input  logic               crd_ready,
  output logic [63:0]        crd_data,

  // retirement into the working registers, an edge after its message
  output logic               retire,
  output logic [4:0]         retire_consumer,
  output logic [3:0]         retire_count,
  output logic [15:0]        retire_tail,

  // tails of the consumers of the open run and of the waiting empty burst
  output logic [4:0]         run_consumer,
  input  logic [15:0]        run_tail,
  output logic [4:0]         inject_consumer,
  input  logic [15:0]        inject_tail,

  output logic               bid_drop_event,
  output logic               error_set,
  output logic [4:0]         error_consumer,
  output logic               ring_idle,

  input  dqp_pkg::bist_bus_t bist,
  output logic [1:0]         bist_fail,
  output logic [1:0]         bist_done
);

  // next line or token

  logic               source_valid;
  logic [511:0]       source_data;
  logic [RECORD-1:0]  source_record;
  logic               source_token;
  logic               source_last;
  logic [4:0]         source_unserved;
  logic [1:0]         source_events;
  logic [4:0]         source_consumer;
  logic [41:0]        source_address;
  logic               source_taken;

  assign source_valid  = head_valid | cross_valid;
  assign source_data   = head_valid ? head_data : cross_data;
  assign source_record = head_valid ? head_record : cross_record;
  assign {source_token, source_last, source_unserved, source_events, source_consumer, source_address} = source_record;

  assign take_head  = source_taken & head_valid;
  assign take_cross = source_taken & ~head_valid & cross_valid;

  // one slot's fields as one-hot selections
  function automatic logic pick_bit(input logic [63:0] value, input logic [5:0] index);
    pick_bit = |(value & (64'd1 << index));
  endfunction

  function automatic logic [4:0] pick5(input logic [63:0][4:0] value, input logic [5:0] index);
    pick5 = '0;
    for (int s = 0; s < 64; s++) begin
      pick5 = pick5 | (value[s] & {5{index == 6'(s)}});
    end
  endfunction

  function automatic logic [63:0] strobes(input logic [1:0] events);
    for (int s = 0; s < 4; s++) begin
      strobes[16*s +: 16] = (3'(s) <= {1'b0, events}) ? 16'hffff : 16'h0000;
    end
  endfunction

  // slot table

  logic [63:0]       slot_used;
  logic [63:0]       slot_aw_done;
  logic [63:0]       slot_w_done;
  logic [63:0]       slot_sent;
  logic [63:0]       slot_acked;
  logic [63:0]       slot_error;
  logic [63:0][4:0]  slot_consumer;
  logic [63:0][1:0]  slot_events;
  logic [63:0]       slot_last;
  logic [63:0][3:0]  slot_unserved;

  logic [5:0]        alloc_slot;
  logic [5:0]        retire_slot;
  logic [6:0]        used_count;
  logic [5:0]        newest_slot;
  logic              burst_open;
  logic              allocate;
  logic              patch;
  logic              retire_one;
  logic              b_valid_q;
  logic [5:0]        b_id_q;
  logic [1:0]        b_resp_q;
  logic              b_hit;
  logic              aw_sent;
  logic [5:0]        aw_sent_slot;
  logic              w_sent;
  logic [5:0]        w_sent_slot;

  // write responses are registered at the port
  logic bready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_id_q    <= 6'd0;
      b_resp_q  <= 2'd0;
      bready_q  <= 1'b0;
    end else begin
      b_valid_q <= axi_bvalid & bready_q;
      b_id_q    <= axi_bid;
      b_resp_q  <= axi_bresp;
      bready_q  <= 1'b1;
    end
  end

  assign axi_bready = bready_q & rst_async_n;

  // An ID is outstanding from the edge after both its AW and its W have
  // transferred until its B arrives; any other B is dropped and counted.
  assign slot_sent      = slot_aw_done & slot_w_done;
  assign b_hit          = b_valid_q & pick_bit(slot_sent, b_id_q) & ~pick_bit(slot_acked, b_id_q);
  assign bid_drop_event = b_valid_q & ~b_hit;
  assign error_set      = b_hit & (b_resp_q != 2'b00);
  assign error_consumer = pick5(slot_consumer, b_id_q);

  for (genvar s = 0; s < 64; s++) begin : g_slot
    logic alloc_here;
    logic ack_here;
    logic patch_here;
    logic free_here;
    logic aw_here;
    logic w_here;
    logic slot_gclk;
    logic       used_q;
    logic       aw_done_q;
    logic       w_done_q;
    logic       acked_q;
    logic       error_q;
    logic [4:0] consumer_q;
    logic [1:0] events_q;
    logic       last_q;
    logic [3:0] unserved_q;

    assign alloc_here = allocate & (alloc_slot == 6'(s));
    assign ack_here   = b_hit & (b_id_q == 6'(s));
    assign patch_here = patch & (newest_slot == 6'(s));
    assign free_here  = retire_one & (retire_slot == 6'(s));
    assign aw_here    = aw_sent & (aw_sent_slot == 6'(s));
    assign w_here     = w_sent & (w_sent_slot == 6'(s));

    dqp_clock_gate u_gate (
      .clk     (clk),
      .en      (alloc_here | ack_here | patch_here | free_here | aw_here | w_here | ~rst_n),
      .test_en (test_en),
      .gclk    (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      if (!rst_n) begin
        used_q     <= 1'b0;
        aw_done_q  <= 1'b0;
        w_done_q   <= 1'b0;
        acked_q    <= 1'b0;
        error_q    <= 1'b0;
        consumer_q <= '0;
        events_q   <= '0;
        last_q     <= 1'b0;
        unserved_q <= '0;
      end else if (alloc_here) begin
        used_q     <= 1'b1;
        aw_done_q  <= 1'b0;
        w_done_q   <= 1'b0;
        acked_q    <= 1'b0;
        error_q    <= 1'b0;
        consumer_q <= source_consumer;
        events_q   <= source_events;
        last_q     <= source_last;
        unserved_q <= source_unserved[3:0];
      end else begin
        if (aw_here) begin
          aw_done_q <= 1'b1;
        end
        if (w_here) begin
          w_done_q <= 1'b1;
        end
        if (ack_here) begin
          acked_q <= 1'b1;
          error_q <= (b_resp_q != 2'b00);
        end
        if (patch_here) begin
          last_q     <= 1'b1;
          unserved_q <= source_unserved[3:0];
        end
        if (free_here) begin
          used_q <= 1'b0;
        end
      end
    end

    assign slot_used[s]     = used_q;
    assign slot_aw_done[s]  = aw_done_q;
    assign slot_w_done[s]   = w_done_q;
    assign slot_acked[s]    = acked_q;
    assign slot_error[s]    = error_q;
    assign slot_consumer[s] = consumer_q;
    assign slot_events[s]   = events_q;
    assign slot_last[s]     = last_q;
    assign slot_unserved[s] = unserved_q;
  end

  // issue, direct or through the backlog

  // A line is pushed into the AW and W output stages at one edge, while
  // both of their skid entries are empty. Otherwise a line waiting in the
  // line queue still takes a slot: its data goes into the line buffer and
  // its address into the backlog, which drains with priority over new
  // lines, one line a cycle. A line that only waits for the drain stays
  // queued.
  logic [BACKLOG-1:0][5:0]  backlog_slot;
  logic [BACKLOG-1:0][41:0] backlog_address;
  logic [BACKLOG-1:0][1:0]  backlog_events;
  logic [2:0]               backlog_count;
  logic                     room;
  logic                     drain_ready;
  logic                     drain_present;
  logic                     drain_read;
  logic                     direct;
  logic                     to_backlog;
  logic                     line_ok;
  logic                     slot_free;
  logic                     buffer_ce;
  logic                     buffer_we;
  logic [5:0]               buffer_addr;
  logic [511:0]             buffer_rdata;
  logic                     inject_full;
  logic                     inject_valid;
  logic                     backlog_push;
  logic                     backlog_pop;
  logic                     aw_skid_valid;
  logic                     w_skid_valid;

  // The ready inputs reach only the output registers, so the issue
  // decision sees the registered room of the skid entries.
  assign room          = ~aw_skid_valid & ~w_skid_valid;
  assign slot_free     = (used_count != 7'd64);
  assign drain_present = drain_ready & room;
  assign backlog_pop   = drain_present;

  // Read the oldest backlogged line not being pushed now: behind a line
  // that is pushed, or when there is room. A read whose line finds no room
  // is made again once there is.
  assign drain_read = (backlog_count > 3'(drain_present)) & (drain_present | (room & ~drain_ready));

  // A zero-line message waiting in its own register holds back every new
  // line, so that no later line can retire and report ahead of it.
  assign line_ok    = source_valid & ~source_token & slot_free & ~inject_valid;
  assign direct     = line_ok & room & ~drain_ready & ~drain_read & (backlog_count == 3'd0);
  assign to_backlog = line_ok & head_valid & ~room & ~drain_read & (backlog_count < 3'(BACKLOG));
  assign allocate   = direct | to_backlog;

  // tokens: close the burst's newest line, or send a message of their own
  assign patch        = source_valid & source_token & source_last;
  assign source_taken = allocate | patch | (source_valid & source_token & ~source_last & ~inject_full);

  assign backlog_push = to_backlog;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot  <= 6'd0;
      newest_slot <= 6'd0;
      burst_open  <= 1'b0;
      backlog_count <= 3'd0;
    end else begin
      if (allocate) begin
        alloc_slot  <= alloc_slot + 6'd1;
        newest_slot <= alloc_slot;
        burst_open  <= ~source_last;
      end else if (patch) begin
        burst_open <= 1'b0;
      end
      backlog_count <= backlog_count + 3'(backlog_push) - 3'(backlog_pop);
    end
  end

  // backlog, oldest in entry 0
  logic backlog_gclk;

  dqp_clock_gate u_backlog_gate (
    .clk     (clk),
    .en      (backlog_push | backlog_pop),
    .test_en (test_en),
    .gclk    (backlog_gclk)
  );

  always_ff @(posedge backlog_gclk) begin
    for (int e = 0; e < BACKLOG; e++) begin
      logic [2:0] place;
      place = backlog_count - 3'(backlog_pop);
      if (backlog_pop && e + 1 < BACKLOG) begin
        backlog_slot[e]    <= backlog_slot[(e + 1) % BACKLOG];
        backlog_address[e] <= backlog_address[(e + 1) % BACKLOG];
        backlog_events[e]  <= backlog_events[(e + 1) % BACKLOG];
      end
      if (backlog_push && place == 3'(e)) begin
        backlog_slot[e]    <= alloc_slot;
        backlog_address[e] <= source_address;
        backlog_events[e]  <= source_events;
      end
    end
  end

  // line buffer: a write for every line taken, or a backlog read
  always_comb begin
    buffer_ce   = drain_read | allocate;
    buffer_we   = ~drain_read & allocate;
    buffer_addr = drain_read ? backlog_slot[drain_present ? 1 : 0] : alloc_slot;
  end

  dqp_sram_64x256 u_buffer_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (buffer_ce),
    .we        (buffer_we),
    .addr      (buffer_addr),
    .wdata     (source_data[255:0]),
    .rdata     (buffer_rdata[255:0]),
    .bist      (bist),
    .bist_fail (bist_fail[0]),
    .bist_done (bist_done[0])
  );

  dqp_sram_64x256 u_buffer_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (buffer_ce),
    .we        (buffer_we),
    .addr      (buffer_addr),
    .wdata     (source_data[511:256]),
    .rdata     (buffer_rdata[511:256]),
    .bist      (bist),
    .bist_fail (bist_fail[1]),
    .bist_done (bist_done[1])
  );

  // line pushed into the output stages
  logic         push;
  logic [5:0]   push_slot;
  logic [41:0]  push_address;
  logic [1:0]   push_events;
  logic [511:0] push_data;

  assign push         = drain_present | direct;
  assign push_slot    = drain_present ? backlog_slot[0] : alloc_slot;
  assign push_address = drain_present ? backlog_address[0] : source_address;
  assign push_events  = drain_present ? backlog_events[0] : source_events;
  assign push_data    = drain_present ? buffer_rdata : source_data;

  // AW output register and skid entry
  logic        aw_valid_q;
  logic        aw_free;
  logic [5:0]  skid_slot;
  logic [41:0] aw_skid_address;
  logic        aw_gclk;
  logic        skid_gclk;

  assign aw_free = ~aw_valid_q | axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q    <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      aw_valid_q    <= aw_skid_valid | push | ~aw_free;
      aw_skid_valid <= (aw_skid_valid | push) & ~aw_free;
    end
  end

  assign axi_awvalid = aw_valid_q & rst_async_n;

  dqp_clock_gate u_aw_gate (
    .clk     (clk),
    .en      (push | aw_skid_valid),
    .test_en (test_en),
    .gclk    (aw_gclk)
  );

  always_ff @(posedge aw_gclk) begin
    if (aw_free) begin
      axi_awid   <= aw_skid_valid ? skid_slot : push_slot;
      axi_awaddr <= {aw_skid_valid ? aw_skid_address : push_address, 6'd0};
    end
  end

  // W output register and skid entry
  logic         w_valid_q;
  logic         w_free;
  logic [5:0]   w_slot;
  logic [1:0]   w_skid_events;
  logic [511:0] w_skid_data;
  logic         w_gclk;

  assign w_free = ~w_valid_q | axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q    <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      w_valid_q    <= w_skid_valid | push | ~w_free;
      w_skid_valid <= (w_skid_valid | push) & ~w_free;
    end
  end

  assign axi_wvalid = w_valid_q & rst_async_n;

  dqp_clock_gate u_w_gate (
    .clk     (clk),
    .en      (push | w_skid_valid),
    .test_en (test_en),
    .gclk    (w_gclk)
  );

  always_ff @(posedge w_gclk) begin
    if (w_free) begin
      w_slot    <= w_skid_valid ? skid_slot : push_slot;
      axi_wdata <= w_skid_valid ? w_skid_data : push_data;
      axi_wstrb <= strobes(w_skid_valid ? w_skid_events : push_events);
    end
  end

  // Both skid entries take every pushed line. A push needs room, so an
  // entry is only overwritten while it is empty, and it holds the line
  // only when its output register does not take it at the same edge. Both
  // entries therefore always hold the same line, and share its slot.
  dqp_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (push),
    .test_en (test_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_slot       <= push_slot;
    aw_skid_address <= push_address;
    w_skid_events   <= push_events;
    w_skid_data     <= push_data;
  end

  // AW and W transfers, marked in the slot table at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_sent      <= 1'b0;
      aw_sent_slot <= 6'd0;
      w_sent       <= 1'b0;
      w_sent_slot  <= 6'd0;
    end else begin
      aw_sent      <= aw_valid_q & axi_awready;
      aw_sent_slot <= axi_awid;
      w_sent       <= w_valid_q & axi_wready;
      w_sent_slot  <= w_slot;
    end
  end

  // retirement in issue order

  logic        run_valid;
  logic [3:0]  run_count;
  logic [15:0] run_events;
  logic        run_error;
  logic [5:0]  run_unserved;
  logic [3:0]  run_bursts;
  logic        ready_one;
  logic        joins;
  logic        send_run;
  logic        send_inject;
  logic        message_free;
  logic [6:0]  unserved_sum;

  logic [4:0]  inject_unserved;

  // oldest slot
  logic        oldest_used;
  logic        oldest_acked;
  logic        oldest_error;
  logic        oldest_last;
  logic [4:0]  oldest_consumer;
  logic [1:0]  oldest_events;
  logic [3:0]  oldest_unserved;

  always_comb begin
    logic [63:0] here;
    here            = 64'd1 << retire_slot;
    oldest_used     = |(slot_used & here);
    oldest_acked    = |(slot_acked & here);
    oldest_error    = |(slot_error & here);
    oldest_last     = |(slot_last & here);
    oldest_consumer = pick5(slot_consumer, retire_slot);
    oldest_events   = '0;
    oldest_unserved = '0;
    for (int s = 0; s < 64; s++) begin
      oldest_events   = oldest_events | (slot_events[s] & {2{here[s]}});
      oldest_unserved = oldest_unserved | (slot_unserved[s] & {4{here[s]}});
    end
  end

  // The newest line of a burst still open cannot retire, because a token
  // may yet close the burst on it.
  assign ready_one = oldest_used & oldest_acked & ~(burst_open & (retire_slot == newest_slot));

  assign unserved_sum = 7'(run_unserved) + (oldest_last ? 7'(oldest_unserved) : 7'd0);
  assign joins        = run_valid & ready_one & (oldest_consumer == run_consumer)
                        & (run_count != 4'd8) & (unserved_sum < 7'd64);
  assign send_run     = run_valid & ~joins & message_free;
  assign send_inject  = inject_valid & ~send_run & message_free;
  assign retire_one   = ready_one & (joins | ~run_valid | send_run);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_slot <= 6'd0;
      run_valid   <= 1'b0;
      used_count  <= 7'd0;
    end else begin
      used_count <= used_count + 7'(allocate) - 7'(retire_one);
      if (retire_one) begin
        retire_slot <= retire_slot + 6'd1;
      end
      if (retire_one) begin
        run_valid <= 1'b1;
      end else if (send_run) begin
        run_valid <= 1'b0;
      end
    end
  end

  logic run_gclk;

  dqp_clock_gate u_run_gate (
    .clk     (clk),
    .en      (retire_one),
    .test_en (test_en),
    .gclk    (run_gclk)
  );

  always_ff @(posedge run_gclk) begin
    if (joins) begin
      run_count    <= run_count + 4'd1;
      run_events   <= run_events | (16'(oldest_events) << (2 * run_count));
      run_error    <= run_error | oldest_error;
      run_unserved <= unserved_sum[5:0];
      run_bursts   <= run_bursts + 4'(oldest_last);
    end else begin
      run_consumer <= oldest_consumer;
      run_count    <= 4'd1;
      run_events   <= 16'(oldest_events);
      run_error    <= oldest_error;
      run_unserved <= oldest_last ? 6'(oldest_unserved) : 6'd0;
      run_bursts   <= 4'(oldest_last);
    end
  end

  // burst with no line
  assign inject_full = inject_valid & ~send_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= 1'b0;
    end else if (source_valid && source_token && !source_last && !inject_full) begin
      inject_valid <= 1'b1;
    end else if (send_inject) begin
      inject_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (source_valid && source_token && !source_last && !inject_full) begin
      inject_consumer <= source_consumer;
      inject_unserved <= source_unserved;
    end
  end

  // credit output register and skid entry
  logic        push_message;
  logic [63:0] message;
  logic        crd_valid_q;
  logic        crd_free;
  logic        crd_skid_valid;
  logic [63:0] crd_skid_data;
  logic        crd_gclk;
  logic        crd_skid_gclk;

  // The working registers take a retirement, with the new tail of its
  // message, an edge after the message leaves, which keeps the run logic
  // off their buses and clock gates. A message adds to its tail the
  // retirement still on its way.
  logic [15:0] run_tail_now;
  logic [15:0] run_tail_after;
  logic [15:0] inject_tail_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire          <= 1'b0;
      retire_consumer <= 5'd0;
      retire_count    <= 4'd0;
      retire_tail     <= 16'd0;
    end else begin
      retire          <= send_run;
      retire_consumer <= run_consumer;
      retire_count    <= run_count;
      retire_tail     <= run_tail_after;
    end
  end

  assign run_tail_now    = run_tail + ((retire && retire_consumer == run_consumer) ? 16'(retire_count) : 16'd0);
  assign run_tail_after  = run_tail_now + 16'(run_count);
  assign inject_tail_now = inject_tail + ((retire && retire_consumer == inject_consumer) ? 16'(retire_count) : 16'd0);

  assign push_message = send_run | send_inject;
  assign message      = send_run ? {12'd0, run_bursts, run_events, run_tail_after, run_unserved,
                                    run_count, run_error, run_consumer}
                                 : {12'd0, 4'd1, 16'd0, inject_tail_now, 1'b0, inject_unserved, 4'd0, 1'b0,
                                    inject_consumer};
  assign crd_free     = ~crd_valid_q | crd_ready;

  // Retirement sees the room of the skid entry, never crd_ready itself.
  assign message_free = ~crd_skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid_q    <= 1'b0;
      crd_skid_valid <= 1'b0;
    end else begin
      crd_valid_q    <= crd_skid_valid | push_message | ~crd_free;
      crd_skid_valid <= (crd_skid_valid | push_message) & ~crd_free;
    end
  end

  assign crd_valid = crd_valid_q & rst_async_n;

  dqp_clock_gate u_crd_gate (
    .clk     (clk),
    .en      (push_message | crd_skid_valid),
    .test_en (test_en),
    .gclk    (crd_gclk)
  );

  always_ff @(posedge crd_gclk) begin
    if (crd_free) begin
      crd_data <= crd_skid_valid ? crd_skid_data : message;
    end
  end

  dqp_clock_gate u_crd_skid_gate (
    .clk     (clk),
    .en      (push_message),
    .test_en (test_en),
    .gclk    (crd_skid_gclk)
  );

  always_ff @(posedge crd_skid_gclk) begin
    crd_skid_data <= message;
  end

  assign ring_idle = (used_count == 7'd0) & ~run_valid & ~retire & ~inject_valid & ~crd_valid_q
                     & ~crd_skid_valid & ~aw_valid_q & ~aw_skid_valid & ~w_valid_q & ~w_skid_valid
                     & ~source_valid & (backlog_count == 3'd0);

endmodule
