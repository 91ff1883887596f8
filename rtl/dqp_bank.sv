// Event bank

module dqp_bank #(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               test_en,

  // read chosen by the selector, write of the enqueue, both for the next edge
  input  logic               read_en,
  input  logic [7:0]         read_row,
  input  logic               write_valid,
  input  logic [2:0]         write_bank,
  input  logic [7:0]         write_row,
  input  logic [127:0]       write_data,

  output logic [127:0]       read_data,

  input  dqp_pkg::bist_bus_t bist,
  output logic [1:0]         bist_fail,
  output logic [1:0]         bist_done
);

  logic       ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;
  logic       addr_gclk;
  logic       write_en;

  assign write_en = write_valid && (write_bank == 3'(INDEX));

  // The enqueue always wins its bank; the selector never reads a bank that
  // the enqueue writes at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= read_en | write_en;
      ram_we <= write_en;
    end
  end

  dqp_clock_gate u_addr_gate (
    .clk     (clk),
    .en      (read_en | write_en),
    .test_en (test_en),
    .gclk    (addr_gclk)
  );

  always_ff @(posedge addr_gclk) begin
    ram_addr <= write_en ? write_row : read_row;
  end

  dqp_sram_256x64 u_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (write_data[63:0]),
    .rdata     (read_data[63:0]),
    .bist      (bist),
    .bist_fail (bist_fail[0]),
    .bist_done (bist_done[0])
  );

  dqp_sram_256x64 u_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (write_data[127:64]),
    .rdata     (read_data[127:64]),
    .bist      (bist),
    .bist_fail (bist_fail[1]),
    .bist_done (bist_done[1])
  );

endmodule
