// Memory test controller

module dqp_mbist (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               start,
  output logic               busy,
  output logic               done,
  output dqp_pkg::bist_bus_t bist
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    FINISH
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t             state;
  // high in the second pass of March C-
  logic               checkerboard;
  logic [2:0]         element;
  logic               second;
  logic [7:0]         row;
  logic               gclk;
  logic               paired;
  logic               descending;
  logic               write;
  logic               value;
  logic               last_op;
  logic               last_row;
  logic               next_descending;
  dqp_pkg::bist_bus_t bus;

  // run the clock only while the test or its reset is on
  dqp_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (start | busy | ~rst_n | bist.clear),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // decode the March C- element
  assign paired          = (element >= 3'd1) && (element <= 3'd4);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign write           = (element == 3'd0) || second;
  assign value           = paired & (second ^ ~element[0]);
  assign last_op         = ~paired | second;
  assign last_row        = descending ? (row == 8'd0) : (row == 8'd255);

  // step through the operations
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start && !busy) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          if (last_op && last_row && element == LAST_ELEMENT && checkerboard) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state != MARCH) begin
      checkerboard <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      row     <= 8'd0;
    end else if (!last_op) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!last_row) begin
        row <= descending ? row - 8'd1 : row + 8'd1;
      end else if (element != LAST_ELEMENT) begin
        element <= element + 3'd1;
        row     <= next_descending ? 8'd255 : 8'd0;
      end else begin
        checkerboard <= 1'b1;
        element <= 3'd0;
        row     <= 8'd0;
      end
    end
  end

  // build the broadcast for the next cycle
  always_comb begin
    bus = '0;
    case (state)
      CLEAR: begin
        bus.en    = 1'b1;
        bus.clear = 1'b1;
      end
      MARCH: begin
        bus.en      = 1'b1;
        bus.ce      = 1'b1;
        bus.we      = write;
        bus.cmp     = ~write;
        bus.addr    = row;
        bus.value   = value;
        // The checkerboard background runs in the first pass and the solid
        // one in the second, so that the last write of March C- leaves every
        // word of every macro at 0: each consumer's static context then has
        // an empty queue mask until software writes it again.
        bus.checkerboard = ~checkerboard;
      end
      FINISH: begin
        bus.en     = 1'b1;
        bus.finish = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Hold clear while in reset, so that every wrapper starts with its fail
  // and done bits low although the wrappers have no reset of their own.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bist       <= '0;
      bist.clear <= 1'b1;
    end else begin
      bist <= bus;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (bist.finish) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
