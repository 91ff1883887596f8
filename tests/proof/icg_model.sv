// Clock gate cells for the proofs

// As the kit's ICGx1_ASAP7_75t_R, the gate latches its enable while CLK is
// low and passes the high phase of CLK while the latched enable is set.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The same gate on the inverted clock, as a mutant of the clock pin makes it
module ICGx1_inverted_clock (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (GCLK),
    .CLK  (~CLK),
    .ENA  (ENA),
    .SE   (SE)
  );

endmodule
