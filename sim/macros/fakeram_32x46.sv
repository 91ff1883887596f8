// Context macro model

module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int ROWS = 32;
  localparam int BITS = 46;

  logic [BITS-1:0] mem [ROWS];

  // flip the bit that the testbench chose for this macro type
  function automatic logic [BITS-1:0] fault();
    for (int bit_index = 0; bit_index < BITS; bit_index++) begin
      fault[bit_index] = (dqp_macro_ctl_pkg::corrupt_type == "fakeram_32x46") && (dqp_macro_ctl_pkg::corrupt_bit == bit_index);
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
