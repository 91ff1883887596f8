// Register file

module dqp_regs #(
  parameter  int QUEUES = 64,
  localparam int DEPTH  = ((2048 / QUEUES) / 8) * 8,
  localparam int CW     = $clog2(DEPTH + 1),
  localparam int WORDS  = (QUEUES + 7) / 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  // access from the AXI4-Lite slave
  input  logic                      req,
  input  logic                      req_write,
  input  logic [11:0]               req_addr,
  input  logic [31:0]               req_wdata,
  output logic                      ack,
  output logic                      busy,
  output logic [31:0]               ack_rdata,
  output logic                      ack_err,

  // status of the core
  input  logic                      burst_idle,
  input  logic                      ring_idle,
  input  logic                      flight_idle,
  input  logic                      drop_event,
  input  logic                      bid_drop_event,
  input  logic                      error_set,
  input  logic [4:0]                error_consumer,
  input  logic [QUEUES-1:0][CW-1:0] queue_count,
  input  logic [QUEUES-1:0][2:0]    queue_level,

  // priority level writes
  output logic                      level_write,
  output logic [3:0]                level_word,
  output logic [31:0]               level_data,

  // context commands
  output logic                      command,
  output logic                      command_write,
  output logic [4:0]                command_consumer,
  output logic [35:0]               write_base,
  output logic [3:0]                write_size,
  output logic [15:0]               write_tail,
  output logic [15:0]               write_credit,
  output logic [95:0]               write_mask,
  input  logic                      command_done,
  input  logic [35:0]               read_base,
  input  logic [3:0]                read_size,
  input  logic [15:0]               read_tail,
  input  logic [15:0]               read_credit,
  input  logic [95:0]               read_mask,

  // memory test
  output logic                      bist_start,
  input  logic                      bist_busy,
  input  logic                      bist_finished,
  input  logic [21:0]               bist_fail,
  input  logic [21:0]               bist_done
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_DROP        = 12'h008;
  localparam logic [11:0] ADDR_BID_DROP    = 12'h00C;
  localparam logic [11:0] ADDR_ERROR       = 12'h010;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h014;
  localparam logic [11:0] ADDR_BIST_FAIL   = 12'h018;
  localparam logic [11:0] ADDR_BIST_DONE   = 12'h01C;
  localparam logic [11:0] ADDR_CTX_CMD     = 12'h020;
  localparam logic [11:0] ADDR_CTX_BASE_LO = 12'h024;
  localparam logic [11:0] ADDR_CTX_BASE_HI = 12'h028;
  localparam logic [11:0] ADDR_CTX_SIZE    = 12'h02C;
  localparam logic [11:0] ADDR_CTX_TAIL    = 12'h030;
  localparam logic [11:0] ADDR_CTX_CREDIT  = 12'h034;
  localparam logic [11:0] ADDR_CTX_MASK0   = 12'h040;
  localparam logic [11:0] ADDR_CTX_MASK1   = 12'h044;
  localparam logic [11:0] ADDR_CTX_MASK2   = 12'h048;
  localparam logic [11:0] ADDR_LEVEL       = 12'h080;
  localparam logic [11:0] ADDR_QCOUNT      = 12'h200;

  localparam logic [95:0] MASK_USED = 96'((97'd1 << QUEUES) - 97'd1);

  // access sequence

  typedef enum logic [2:0] {
    IDLE,
    CTX_WRITE,
    CTX_GAP,
    CTX_READ,
    RESPOND
  } access_state_t;

  access_state_t state;

  logic        access;
  logic        write_hit;
  logic        level_hit;
  logic        qcount_hit;
  logic [31:0] read_value;
  logic        read_known;
  logic        write_known;
  logic [6:0]  word_index;
  logic        ctx_load;
  logic        idle;

  assign access     = req & ~ack & (state == IDLE);
  assign word_index = req_addr[8:2];
  assign level_hit  = (req_addr[11:7] == ADDR_LEVEL[11:7]) && (req_addr[1:0] == 2'b00) && (req_addr[6:2] < 5'(WORDS));
  assign qcount_hit = (req_addr[11:9] == ADDR_QCOUNT[11:9]) && (req_addr[1:0] == 2'b00) && (word_index < 7'(QUEUES));
  assign idle       = burst_idle & ring_idle & flight_idle & ~bist_busy;

  // staging registers and configuration
  logic [9:0]        cmd_value;
  logic [35:0]       stage_base;
  logic [3:0]        stage_size;
  logic [15:0]       stage_tail;
  logic [15:0]       stage_credit;
  logic [95:0]       stage_mask;
  logic [31:0]       drop_count;
  logic [31:0]       bid_drop_count;
  logic [31:0]       error_bits;

  // read multiplexer
  always_comb begin
    read_value = 32'd0;
    read_known = 1'b1;
    case (req_addr)
      ADDR_ID:          read_value = {16'h4451, 8'(DEPTH), 8'(QUEUES)};
      ADDR_STATUS:      read_value = {28'd0, bist_finished & (|bist_fail), bist_finished, bist_busy, idle};
      ADDR_DROP:        read_value = drop_count;
      ADDR_BID_DROP:    read_value = bid_drop_count;
      ADDR_ERROR:       read_value = error_bits;
      ADDR_BIST_FAIL:   read_value = {10'd0, bist_fail};
      ADDR_BIST_DONE:   read_value = {10'd0, bist_done};
      ADDR_CTX_CMD:     read_value = {22'd0, cmd_value};
      ADDR_CTX_BASE_LO: read_value = {stage_base[19:0], 12'd0};
      ADDR_CTX_BASE_HI: read_value = {16'd0, stage_base[35:20]};
      ADDR_CTX_SIZE:    read_value = {28'd0, stage_size};
      ADDR_CTX_TAIL:    read_value = {16'd0, stage_tail};
      ADDR_CTX_CREDIT:  read_value = {16'd0, stage_credit};
      ADDR_CTX_MASK0:   read_value = stage_mask[31:0];
      ADDR_CTX_MASK1:   read_value = stage_mask[63:32];
      ADDR_CTX_MASK2:   read_value = stage_mask[95:64];
      default: begin
        read_known = 1'b0;
        if (level_hit) begin
          read_known = 1'b1;
          for (int k = 0; k < 8; k++) begin
            if (8 * int'(req_addr[6:2]) + k < QUEUES) begin
              read_value[4*k +: 3] = queue_level[8*int'(req_addr[6:2]) + k];
            end
          end
        end else if (qcount_hit) begin
          read_known = 1'b1;
          for (int q = 0; q < QUEUES; q++) begin
            if (word_index == 7'(q)) begin
              read_value = 32'(queue_count[q]);
            end
          end
        end
      end
    endcase
  end

  // writable addresses
  always_comb begin
    case (req_addr)
      ADDR_DROP, ADDR_BID_DROP, ADDR_ERROR, ADDR_BIST_CTRL, ADDR_CTX_CMD, ADDR_CTX_BASE_LO,
      ADDR_CTX_BASE_HI, ADDR_CTX_SIZE, ADDR_CTX_TAIL, ADDR_CTX_CREDIT, ADDR_CTX_MASK0,
      ADDR_CTX_MASK1, ADDR_CTX_MASK2: write_known = 1'b1;
      default: write_known = level_hit;
    endcase
  end

  assign write_hit = access & req_write & write_known;

  // Context commands wait during the memory test; the write goes first
  // when both are asked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      ack       <= 1'b0;
      ack_err   <= 1'b0;
      ack_rdata <= 32'd0;
      command   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!req) begin
            ack <= 1'b0;
          end
          if (access) begin
            if (req_write && write_known && req_addr == ADDR_CTX_CMD && (req_wdata[8] || req_wdata[9])) begin
              state <= req_wdata[8] ? CTX_WRITE : CTX_READ;
            end else begin
              state     <= RESPOND;
              ack_err   <= req_write ? ~write_known : ~read_known;
              ack_rdata <= req_write ? 32'd0 : read_value;
            end
          end
        end
        CTX_WRITE: begin
          if (!command && !command_done && !bist_busy) begin
            command <= 1'b1;
          end else if (command && command_done) begin
            command <= 1'b0;
            state   <= cmd_value[9] ? CTX_GAP : RESPOND;
            ack_err <= 1'b0;
          end
        end
        CTX_GAP: begin
          if (!command_done) begin
            state <= CTX_READ;
          end
        end
        CTX_READ: begin
          if (!command && !command_done && !bist_busy) begin
            command <= 1'b1;
          end else if (command && command_done) begin
            command <= 1'b0;
            state   <= RESPOND;
            ack_err <= 1'b0;
          end
        end
        default: begin
          ack   <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // An access runs from its take to the fall of its acknowledge
  assign busy = (state != IDLE) | ack;

  assign command_write    = (state == CTX_WRITE);
  assign command_consumer = cmd_value[4:0];
  assign ctx_load         = (state == CTX_READ) & command & command_done;

  assign write_base   = stage_base;
  assign write_size   = stage_size;
  assign write_tail   = stage_tail;
  assign write_credit = stage_credit;
  assign write_mask   = stage_mask;

  // Keep the staging registers and the command through a core reset. The
  // AXI4-Lite side still holds a context write that waited across the reset
  // and hands it over again, so it must find what software staged.
  logic stage_gclk;

  dqp_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (write_hit | ctx_load),
    .test_en (test_en),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    if (ctx_load) begin
      stage_base   <= read_base;
      stage_size   <= read_size;
      stage_tail   <= read_tail;
      stage_credit <= read_credit;
      stage_mask   <= read_mask & MASK_USED;
    end else begin
      case (req_addr)
        ADDR_CTX_CMD:     cmd_value <= {req_wdata[9:8], 3'd0, req_wdata[4:0]};
        ADDR_CTX_BASE_LO: stage_base[19:0] <= req_wdata[31:12];
        ADDR_CTX_BASE_HI: stage_base[35:20] <= req_wdata[15:0];
        ADDR_CTX_SIZE:    stage_size <= req_wdata[3:0];
        ADDR_CTX_TAIL:    stage_tail <= req_wdata[15:0];
        ADDR_CTX_CREDIT:  stage_credit <= req_wdata[15:0];
        ADDR_CTX_MASK0:   stage_mask[31:0] <= req_wdata & MASK_USED[31:0];
        ADDR_CTX_MASK1:   stage_mask[63:32] <= req_wdata & MASK_USED[63:32];
        ADDR_CTX_MASK2:   stage_mask[95:64] <= req_wdata & MASK_USED[95:64];
        default: begin
        end
      endcase
    end
  end

  // priority levels are held with the queues
  assign level_write = write_hit & level_hit;
  assign level_word  = req_addr[5:2];
  assign level_data  = req_wdata;

  // counters and error bits

  logic count_gclk;
  logic drop_clear;
  logic bid_drop_clear;
  logic error_clear;

  assign drop_clear     = write_hit & (req_addr == ADDR_DROP);
  assign bid_drop_clear = write_hit & (req_addr == ADDR_BID_DROP);
  assign error_clear    = write_hit & (req_addr == ADDR_ERROR);

  dqp_clock_gate u_count_gate (
    .clk     (clk),
    .en      (drop_event | bid_drop_event | error_set | drop_clear | bid_drop_clear | error_clear | ~rst_n),
    .test_en (test_en),
    .gclk    (count_gclk)
  );

  // A core event in the cycle of a clearing write counts after the clear.
  always_ff @(posedge count_gclk) begin
    if (!rst_n) begin
      drop_count     <= '0;
      bid_drop_count <= '0;
      error_bits     <= '0;
    end else begin
      drop_count     <= (drop_clear ? 32'd0 : drop_count) + 32'(drop_event);
      bid_drop_count <= (bid_drop_clear ? 32'd0 : bid_drop_count) + 32'(bid_drop_event);
      for (int c = 0; c < 32; c++) begin
        error_bits[c] <= (error_bits[c] & ~(error_clear & req_wdata[c]))
                         | (error_set & (error_consumer == 5'(c)));
      end
    end
  end

  // memory test start

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_hit & (req_addr == ADDR_BIST_CTRL) & req_wdata[0] & idle;
    end
  end

endmodule
