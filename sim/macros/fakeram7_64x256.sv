// Line buffer macro model

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int ROWS = 64;
  localparam int BITS = 256;

  logic [BITS-1:0] mem [ROWS];

  // flip the bit that the testbench chose for this macro type
  function automatic logic [BITS-1:0] fault();
    for (int bit_index = 0; bit_index < BITS; bit_index++) begin
      fault[bit_index] = (dqp_macro_ctl_pkg::corrupt_type == "fakeram7_64x256") && (dqp_macro_ctl_pkg::corrupt_bit == bit_index);
    end
  endfunction

  // Read the old row on a write edge and hold the read data while ce_in is
  // low. An unknown enable, address or write enable corrupts every row.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int row = 0; row < ROWS; row++) begin
        mem[row] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in] ^ fault();
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
