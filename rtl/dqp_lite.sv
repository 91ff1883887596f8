// AXI4-Lite slave

module dqp_lite (
  input  logic        lite_clk,
  input  logic        rst_async_n,
  input  logic        rst_sync_n,
  input  logic        lite_awvalid,
  output logic        lite_awready,
  input  logic [11:0] lite_awaddr,
  input  logic        lite_wvalid,
  output logic        lite_wready,
  input  logic [31:0] lite_wdata,
  input  logic [3:0]  lite_wstrb,
  output logic        lite_bvalid,
  input  logic        lite_bready,
  output logic [1:0]  lite_bresp,
  input  logic        lite_arvalid,
  output logic        lite_arready,
  input  logic [11:0] lite_araddr,
  output logic        lite_rvalid,
  input  logic        lite_rready,
  output logic [31:0] lite_rdata,
  output logic [1:0]  lite_rresp,
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        busy,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    ACCESS,
    RESPOND
  } state_t;

  state_t      state;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;
  logic        address_taken;
  logic        data_taken;
  logic        prefer_read;
  logic [1:0]  response;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;
  logic        write_pending;
  logic        grant_read;
  logic        write_complete;
  logic        unused_strobes;

  // ignore the byte strobes
  assign unused_strobes = ^lite_wstrb;

  // The reset assertion gates the handshake pins alone. Transfers are
  // counted from the registers, so that no register takes the asynchronous
  // assertion and a transfer in the assertion window is taken whole or not
  // at all; the synchronous reset then abandons it.
  assign lite_awready = awready & rst_async_n;
  assign lite_wready  = wready & rst_async_n;
  assign lite_arready = arready & rst_async_n;
  assign lite_bvalid  = bvalid & rst_async_n;
  assign lite_rvalid  = rvalid & rst_async_n;
  assign lite_bresp   = response;
  assign lite_rresp   = response;

  assign aw_fire = lite_awvalid & awready;
  assign w_fire  = lite_wvalid & wready;
  assign ar_fire = lite_arvalid & arready;
  assign b_fire  = bvalid & lite_bready;
  assign r_fire  = rvalid & lite_rready;

  // alternate reads and writes when both wait
  assign write_pending  = lite_awvalid | lite_wvalid;
  assign grant_read     = lite_arvalid & (prefer_read | ~write_pending);
  assign write_complete = (address_taken | aw_fire) & (data_taken | w_fire);

  // sequence one access at a time
  always_ff @(posedge lite_clk) begin
    if (!rst_sync_n) begin
      state         <= IDLE;
      awready       <= 1'b0;
      wready        <= 1'b0;
      arready       <= 1'b0;
      bvalid        <= 1'b0;
      rvalid        <= 1'b0;
      address_taken <= 1'b0;
      data_taken    <= 1'b0;
      prefer_read   <= 1'b0;
      req           <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (grant_read) begin
            state       <= TAKE_READ;
            arready     <= 1'b1;
            prefer_read <= 1'b0;
          end else if (write_pending) begin
            state       <= TAKE_WRITE;
            awready     <= 1'b1;
            wready      <= 1'b1;
            prefer_read <= 1'b1;
          end
        end
        TAKE_WRITE: begin
          if (aw_fire) begin
            awready       <= 1'b0;
            address_taken <= 1'b1;
          end
          if (w_fire) begin
            wready     <= 1'b0;
            data_taken <= 1'b1;
          end
          if (write_complete) begin
            state         <= ACCESS;
            address_taken <= 1'b0;
            data_taken    <= 1'b0;
            req           <= ~busy;
          end
        end
        TAKE_READ: begin
          if (ar_fire) begin
            state   <= ACCESS;
            arready <= 1'b0;
            req     <= ~busy;
          end
        end
        // Raise the request only while the register file has no access of
        // its own, so that an acknowledge left from an access abandoned by a
        // reset of this port never answers the next one.
        ACCESS: begin
          if (req && ack) begin
            state  <= RESPOND;
            req    <= 1'b0;
            bvalid <= req_write;
            rvalid <= ~req_write;
          end else if (!busy) begin
            req <= 1'b1;
          end
        end
        default: begin
          if (b_fire || r_fire) begin
            state  <= IDLE;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // capture the access
  always_ff @(posedge lite_clk) begin
    if (state == IDLE) begin
      req_write <= ~grant_read;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (aw_fire) begin
      req_addr <= lite_awaddr;
    end else if (ar_fire) begin
      req_addr <= lite_araddr;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (w_fire) begin
      req_wdata <= lite_wdata;
    end
  end

  // capture the answer
  always_ff @(posedge lite_clk) begin
    if (!rst_sync_n) begin
      lite_rdata <= '0;
      response   <= 2'b00;
    end else if (state == ACCESS && req && ack) begin
      lite_rdata <= ack_rdata;
      response   <= {ack_err, 1'b0};
    end
  end

endmodule
