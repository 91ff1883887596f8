// Consumer context

module dqp_context #(
  parameter  int QUEUES    = 64,
  localparam int MASK_LOW  = ((QUEUES + 1) / 2 < 46) ? (QUEUES + 1) / 2 : 46,
  localparam int MASK_HIGH = (QUEUES - MASK_LOW < 46) ? QUEUES - MASK_LOW : 46
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               test_en,

  // static fields for a burst, on the macro outputs a cycle after the read
  input  logic               burst_read,
  input  logic [4:0]         burst_consumer,
  output logic               burst_read_taken,
  output logic [QUEUES-1:0]  ctx_mask,
  output logic [35:0]        ctx_base,
  output logic [3:0]         ctx_size,

  // credit and issue position of the consumer in stage B, and of the
  // consumer whose burst enters stage B at this edge when cur_load is set
  input  logic [4:0]         cur_consumer,
  input  logic [31:0]        cur_select,
  input  logic [4:0]         next_consumer,
  input  logic               cur_load,
  output logic               credit_one,
  output logic               credit_two,
  output logic [14:0]        issue_index,

  // working register updates
  input  logic               credit_add,
  input  logic [4:0]         credit_add_consumer,
  input  logic [15:0]        credit_add_count,
  input  logic               line_issue,
  input  logic               retire,
  input  logic [4:0]         retire_consumer,
  input  logic [3:0]         retire_count,
  input  logic [15:0]        retire_tail,

  // tails for credit messages
  input  logic [4:0]         run_consumer,
  output logic [15:0]        run_tail,
  input  logic [4:0]         inject_consumer,
  output logic [15:0]        inject_tail,

  // no consumer has a line in flight
  output logic               flight_idle,

  // context commands from the register file
  input  logic               command,
  input  logic               command_write,
  input  logic [4:0]         command_consumer,
  input  logic [31:0]        consumer_busy,
  input  logic [35:0]        write_base,
  input  logic [3:0]         write_size,
  input  logic [15:0]        write_tail,
  input  logic [15:0]        write_credit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]        write_mask,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               command_done,
  output logic [35:0]        read_base,
  output logic [3:0]         read_size,
  output logic [15:0]        read_tail,
  output logic [15:0]        read_credit,
  output logic [95:0]        read_mask,

  input  dqp_pkg::bist_bus_t bist,
  output logic [3:0]         bist_fail,
  output logic [3:0]         bist_done
);

  // working registers

  logic [31:0][15:0] tail;
  logic [31:0][15:0] credit;
  logic [31:0][6:0]  flight;

  // reads of one consumer's registers as one-hot selections
  function automatic logic [15:0] pick16(input logic [31:0][15:0] value, input logic [4:0] index);
    pick16 = '0;
    for (int c = 0; c < 32; c++) begin
      pick16 = pick16 | (value[c] & {16{index == 5'(c)}});
    end
  endfunction

  function automatic logic [6:0] pick7(input logic [31:0][6:0] value, input logic [4:0] index);
    pick7 = '0;
    for (int c = 0; c < 32; c++) begin
      pick7 = pick7 | (value[c] & {7{index == 5'(c)}});
    end
  endfunction

  // the same by a one-hot select
  function automatic logic [15:0] select16(input logic [31:0][15:0] value, input logic [31:0] select);
    select16 = '0;
    for (int c = 0; c < 32; c++) begin
      select16 = select16 | (value[c] & {16{select[c]}});
    end
  endfunction

  function automatic logic [6:0] select7(input logic [31:0][6:0] value, input logic [31:0] select);
    select7 = '0;
    for (int c = 0; c < 32; c++) begin
      select7 = select7 | (value[c] & {7{select[c]}});
    end
  endfunction
  logic [31:0]       dirty;
  logic [31:0]       in_flight;

  // A memory test clears the working registers as a core reset does, and
  // holds every consumer marked until the test releases the macros, so that
  // the cleared tail and credit are written back after it.
  logic              clear;

  assign clear = ~rst_n | bist.en;

  logic              set_context;
  logic              set_free;

  // One retirement, one credit add, one issue and one context write a
  // cycle at most, so the new values are formed once on shared buses. A
  // context write waits for a cycle without a retirement or credit add.
  logic [15:0] tail_bus;
  logic [15:0] credit_bus_add;
  logic [15:0] credit_bus_retire;
  logic [6:0]  flight_bus_issue;
  logic [6:0]  flight_bus_retire;
  logic [15:0] credit_of_add;
  logic [15:0] credit_of_retire;
  logic [6:0]  flight_of_retire;
  logic [15:0] cur_credit;
  logic [6:0]  cur_flight;
  logic [14:0] cur_tail;

  assign set_free = ~credit_add & ~retire;

  always_comb begin
    logic [16:0] credit_sum;
    logic [15:0] added;
    credit_of_add    = pick16(credit, credit_add_consumer);
    credit_of_retire = pick16(credit, retire_consumer);
    flight_of_retire = pick7(flight, retire_consumer);
    credit_sum       = {1'b0, credit_of_add} + {1'b0, credit_add_count};
    added            = credit_sum[16] ? 16'hffff : credit_sum[15:0];
    credit_bus_add   = added - ((retire && retire_consumer == credit_add_consumer) ? 16'(retire_count) : 16'd0);
    if (set_context) begin
      tail_bus          = write_tail;
      credit_bus_retire = write_credit;
      flight_bus_retire = 7'd0;
    end else begin
      tail_bus          = retire_tail;
      credit_bus_retire = credit_of_retire - 16'(retire_count);
      flight_bus_retire = flight_of_retire - 7'(retire_count);
    end
    flight_bus_issue = cur_flight + 7'd1 - ((retire && cur_select[retire_consumer]) ? 7'(retire_count) : 7'd0);
  end

  for (genvar c = 0; c < 32; c++) begin : g_consumer
    logic add_here;
    logic issue_here;
    logic retire_here;
    logic set_here;
    logic consumer_gclk;
    logic [15:0] tail_q;
    logic [15:0] credit_q;
    logic [6:0]  flight_q;

    assign add_here    = credit_add && (credit_add_consumer == 5'(c));
    assign issue_here  = line_issue && cur_select[c];
    assign retire_here = retire && (retire_consumer == 5'(c));
    assign set_here    = set_context && (command_consumer == 5'(c));

    dqp_clock_gate u_gate (
      .clk     (clk),
      .en      (add_here | issue_here | retire_here | set_here | clear),
      .test_en (test_en),
      .gclk    (consumer_gclk)
    );

    always_ff @(posedge consumer_gclk) begin
      if (clear) begin
        tail_q   <= '0;
        credit_q <= '0;
        flight_q <= '0;
      end else begin
        if (retire_here || set_here) begin
          tail_q <= tail_bus;
        end
        if (add_here || retire_here || set_here) begin
          credit_q <= add_here ? credit_bus_add : credit_bus_retire;
        end
        if (issue_here || retire_here || set_here) begin
          flight_q <= issue_here ? flight_bus_issue : flight_bus_retire;
        end
      end
    end

    assign tail[c]      = tail_q;
    assign credit[c]    = credit_q;
    assign flight[c]    = flight_q;
    assign in_flight[c] = (flight_q != 7'd0);
  end

  // issue position of the consumer in stage B
  always_comb begin
    cur_credit  = select16(credit, cur_select);
    cur_flight  = select7(flight, cur_select);
    cur_tail    = 15'(select16(tail, cur_select));
    issue_index = cur_tail + 15'(cur_flight);
  end

  // Credit check of the consumer in stage B. The credit is compared with
  // the lines in flight, plus one and plus two, a cycle ahead, for the
  // consumer in stage B and for the one that may follow it. A retirement
  // lowers both sides alike, and an issue or a credit add of the cycle is
  // applied to the three results, which is exact because only whether the
  // credit exceeds the lines in flight by more than 0, 1 or 2 is kept.
  function automatic logic [2:0] margins(input logic [15:0] credit_value, input logic [6:0] flight_value);
    margins[0] = credit_value > 16'(flight_value);
    margins[1] = credit_value > 16'(flight_value) + 16'd1;
    margins[2] = credit_value > 16'(flight_value) + 16'd2;
  endfunction

  // sum of two counts saturated at three, as thermometer codes
  function automatic logic [2:0] therm_add3(input logic [2:0] a, input logic [2:0] b);
    therm_add3[0] = a[0] | b[0];
    therm_add3[1] = a[1] | b[1] | (a[0] & b[0]);
    therm_add3[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
  endfunction

  logic [2:0] cur_margin;
  logic [2:0] next_margin;
  logic [4:0] check_consumer;
  logic [2:0] check_margin;
  logic [2:0] add_margin;
  logic [2:0] added_margin;
  logic [2:0] margin_q;
  logic       issued_q;

  always_comb begin
    cur_margin     = margins(cur_credit, cur_flight);
    next_margin    = margins(pick16(credit, next_consumer), pick7(flight, next_consumer));
    check_consumer = cur_load ? next_consumer : cur_consumer;
    check_margin   = cur_load ? next_margin : cur_margin;
    add_margin     = {credit_add_count > 16'd2, credit_add_count > 16'd1, credit_add_count > 16'd0};
    added_margin   = therm_add3(check_margin, add_margin);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      margin_q <= 3'd0;
      issued_q <= 1'b0;
    end else begin
      if (set_context && command_consumer == check_consumer) begin
        margin_q <= margins(write_credit, 7'd0);
      end else if (credit_add && credit_add_consumer == check_consumer) begin
        margin_q <= added_margin;
      end else begin
        margin_q <= check_margin;
      end
      issued_q <= line_issue & (check_consumer == cur_consumer);
    end
  end

  assign credit_one = issued_q ? margin_q[1] : margin_q[0];
  assign credit_two = issued_q ? margin_q[2] : margin_q[1];

  assign run_tail     = pick16(tail, run_consumer);
  assign inject_tail  = pick16(tail, inject_consumer);
  assign flight_idle  = ~(|in_flight);

  // context macros

  // Static fields over macros 0 to 2, so that each holds one: base and size
  // in macro 0, the mask split over macros 1 and 2, and any mask bits beyond
  // 92 queues above the size in macro 0. Macro 3 holds tail and credit,
  // written from the working registers.
  typedef enum logic [2:0] {
    IDLE,
    WAIT_IDLE,
    CLEAN,
    READ,
    READ_DATA,
    FINISH
  } command_state_t;

  command_state_t state;

  logic [2:0][45:0]  static_write;
  logic [QUEUES-1:0] static_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][45:0]  static_rdata;
  logic [45:0]       dynamic_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              static_ce;
  logic              static_we;
  logic [4:0]        static_addr;
  logic              dynamic_ce;
  logic              dynamic_we;
  logic [4:0]        dynamic_addr;
  logic [45:0]       dynamic_wdata;
  logic              clean_valid;
  logic [4:0]        clean_consumer;
  logic [4:0]        store_consumer;
  logic [31:0]       store_value;
  logic              clean_write;
  logic              clean_store;

  // lay out the static word
  always_comb begin
    static_write           = '0;
    static_write[0][35:0]  = write_base;
    static_write[0][39:36] = write_size;
    for (int q = 0; q < QUEUES; q++) begin
      if (q < MASK_LOW) begin
        static_write[1][q] = write_mask[q];
      end else if (q < MASK_LOW + MASK_HIGH) begin
        static_write[2][q - MASK_LOW] = write_mask[q];
      end else begin
        static_write[0][40 + q - MASK_LOW - MASK_HIGH] = write_mask[q];
      end
    end
  end

  // Pick a consumer whose tail and credit changed since the last write,
  // one cycle ahead of its write. The pick holds until the port is free,
  // and the values are read in the cycle of the write.
  logic [31:0] clean_others;
  logic        clean_next_any;
  logic [4:0]  clean_next;

  always_comb begin
    clean_others   = dirty & ~({32{clean_valid}} & (32'd1 << clean_consumer));
    clean_next_any = 1'b0;
    clean_next     = 5'd0;
    for (int c = 31; c >= 0; c--) begin
      if (clean_others[c]) begin
        clean_next_any = 1'b1;
        clean_next     = 5'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_valid    <= 1'b0;
      clean_consumer <= 5'd0;
    end else if (!clean_valid || clean_store) begin
      clean_valid    <= clean_next_any;
      clean_consumer <= clean_next;
    end
  end

  // working registers of the consumer written to macro 3
  assign store_consumer = (state == CLEAN) ? command_consumer : clean_consumer;
  assign store_value    = {pick16(credit, store_consumer), pick16(tail, store_consumer)};

  // port use
  always_comb begin
    set_context      = 1'b0;
    static_ce        = 1'b0;
    static_we        = 1'b0;
    static_addr      = burst_consumer;
    dynamic_ce       = 1'b0;
    dynamic_we       = 1'b0;
    dynamic_addr     = clean_consumer;
    dynamic_wdata    = {14'd0, store_value};
    clean_write      = 1'b0;
    clean_store      = 1'b0;
    burst_read_taken = 1'b0;
    case (state)
      WAIT_IDLE: begin
        if (!consumer_busy[command_consumer] && !in_flight[command_consumer] && set_free) begin
          set_context   = 1'b1;
          static_ce     = 1'b1;
          static_we     = 1'b1;
          static_addr   = command_consumer;
          dynamic_ce    = 1'b1;
          dynamic_we    = 1'b1;
          dynamic_addr  = command_consumer;
          dynamic_wdata = {14'd0, write_credit, write_tail};
        end
      end
      CLEAN: begin
        dynamic_ce    = 1'b1;
        dynamic_we    = 1'b1;
        dynamic_addr  = command_consumer;
        dynamic_wdata = {14'd0, store_value};
        clean_write   = 1'b1;
      end
      READ: begin
        static_ce    = 1'b1;
        static_addr  = command_consumer;
        dynamic_ce   = 1'b1;
        dynamic_addr = command_consumer;
      end
      default: begin
      end
    endcase
    // the burst engine and the write-back use the ports when free
    if (!static_ce && burst_read) begin
      static_ce        = 1'b1;
      static_addr      = burst_consumer;
      burst_read_taken = 1'b1;
    end
    if (!dynamic_ce && clean_valid) begin
      dynamic_ce  = 1'b1;
      dynamic_we  = 1'b1;
      clean_write = 1'b1;
      clean_store = 1'b1;
    end
  end

  // A change in the same cycle as the write marks the consumer again. A core
  // reset or a memory test marks every consumer, so that the cleared working
  // registers are written back before a context read can return the old tail
  // and credit.
  logic dirty_gclk;

  dqp_clock_gate u_dirty_gate (
    .clk     (clk),
    .en      (credit_add | retire | clean_write | set_context | clear),
    .test_en (test_en),
    .gclk    (dirty_gclk)
  );

  always_ff @(posedge dirty_gclk) begin
    if (clear) begin
      dirty <= '1;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if ((credit_add && credit_add_consumer == 5'(c)) || (retire && retire_consumer == 5'(c))) begin
          dirty[c] <= 1'b1;
        end else if ((clean_write && dynamic_addr == 5'(c)) || (set_context && command_consumer == 5'(c))) begin
          dirty[c] <= 1'b0;
        end
      end
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_static
    dqp_sram_32x46 u_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (static_ce),
      .we        (static_we),
      .addr      (static_addr),
      .wdata     (static_write[m]),
      .rdata     (static_rdata[m]),
      .bist      (bist),
      .bist_fail (bist_fail[m]),
      .bist_done (bist_done[m])
    );
  end

  dqp_sram_32x46 u_dynamic (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (dynamic_ce),
    .we        (dynamic_we),
    .addr      (dynamic_addr),
    .wdata     (dynamic_wdata),
    .rdata     (dynamic_rdata),
    .bist      (bist),
    .bist_fail (bist_fail[3]),
    .bist_done (bist_done[3])
  );

  // gather the mask from its three places
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      if (q < MASK_LOW) begin
        static_mask[q] = static_rdata[1][q];
      end else if (q < MASK_LOW + MASK_HIGH) begin
        static_mask[q] = static_rdata[2][q - MASK_LOW];
      end else begin
        static_mask[q] = static_rdata[0][40 + q - MASK_LOW - MASK_HIGH];
      end
    end
  end

  assign ctx_base = static_rdata[0][35:0];
  assign ctx_size = static_rdata[0][39:36];
  assign ctx_mask = static_mask;

  // command sequence

  // A read of a consumer whose registers changed first writes them to
  // macro 3, so that the read returns the current tail and credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (command && command_write) begin
            state <= WAIT_IDLE;
          end else if (command) begin
            state <= dirty[command_consumer] ? CLEAN : READ;
          end
        end
        WAIT_IDLE: begin
          if (set_context) begin
            state <= FINISH;
          end
        end
        CLEAN: begin
          state <= READ;
        end
        READ: begin
          state <= READ_DATA;
        end
        READ_DATA: begin
          state <= FINISH;
        end
        default: begin
          if (!command) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Reads finish in the cycle their data is on the macro outputs, where the
  // register file takes it.
  assign command_done = (state == FINISH) | (state == READ_DATA);
  assign read_base    = static_rdata[0][35:0];
  assign read_size    = static_rdata[0][39:36];
  assign read_mask    = 96'(static_mask);
  assign read_tail    = dynamic_rdata[15:0];
  assign read_credit  = dynamic_rdata[31:16];

endmodule
