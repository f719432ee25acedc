// Behavioral model of ICGx1_ASAP7_75t_L
module ICGx1_ASAP7_75t_L (
  GCLK,
  CLK,
  ENA,
  SE
);

  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable_latch;

  // Hold the enable while the clock is high
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
