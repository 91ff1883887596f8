// Context macro wrapper

module dqp_sram_32x46 (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               ce,
  input  logic               we,
  input  logic [4:0]         addr,
  input  logic [45:0]        wdata,
  output logic [45:0]        rdata,
  input  dqp_pkg::bist_bus_t bist,
  output logic               bist_fail,
  output logic               bist_done
);

  localparam int AW = 5;
  localparam int DW = 46;
  localparam logic [DW-1:0] ODD_BITS = {(DW / 2){2'b10}};

  logic          bist_row;
  logic [DW-1:0] bist_pattern;
  logic          ram_ce;
  logic          ram_we;
  logic [AW-1:0] ram_addr;
  logic [DW-1:0] ram_wdata;
  logic [DW-1:0] ram_rdata;
  logic [DW-1:0] bypass;
  logic          bist_gclk;
  logic          check;
  logic          expect_even;
  logic          expect_odd;
  logic [DW-1:0] expected;
  logic          mismatch;

  // skip the rows that the macro lacks
  assign bist_row = (bist.addr[7:AW] == '0);

  // form the background of the row
  assign bist_pattern = {DW{bist.value}} ^ ({DW{bist.checkerboard}} & (ODD_BITS ^ {DW{bist.addr[0]}}));

  // select the test or the functional side
  assign ram_ce    = bist.en ? (bist.ce & bist_row) : ce;
  assign ram_we    = bist.en ? bist.we : we;
  assign ram_addr  = bist.en ? bist.addr[AW-1:0] : addr;
  assign ram_wdata = bist.en ? bist_pattern : wdata;

  fakeram_32x46 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // Replace the read data in scan by the write data with the address and
  // control folded in, so that scan observes every macro input pin.
  assign bypass = ram_wdata ^ {{(DW - AW - 2){1'b0}}, ram_ce, ram_we, ram_addr};
  assign rdata  = test_mode ? bypass : ram_rdata;

  // clock the comparator only while the test is on
  dqp_clock_gate u_bist_gate (
    .clk     (clk),
    .en      (bist.en | bist.clear),
    .test_en (test_mode),
    .gclk    (bist_gclk)
  );

  // remember what the read must return
  always_ff @(posedge bist_gclk) begin
    check       <= bist.en & bist.ce & bist_row & bist.cmp;
    expect_even <= bist.value ^ (bist.checkerboard & bist.addr[0]);
    expect_odd  <= bist.value ^ (bist.checkerboard & ~bist.addr[0]);
  end

  // Compare the read data a cycle after the read. Take it after the bypass,
  // so that a scan capture never loads the macro's unknown output.
  assign expected = ({DW{expect_odd}} & ODD_BITS) | ({DW{expect_even}} & ~ODD_BITS);
  assign mismatch = |(rdata ^ expected);

  always_ff @(posedge bist_gclk) begin
    if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  always_ff @(posedge bist_gclk) begin
    if (bist.clear) begin
      bist_done <= 1'b0;
    end else if (bist.finish) begin
      bist_done <= 1'b1;
    end
  end

endmodule
