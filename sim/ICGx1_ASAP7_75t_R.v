// Simulation model of ICGx1_ASAP7_75t_R: enable latched while CLK is low, GCLK = CLK & latch
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // verilator lint_off LATCH
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule
