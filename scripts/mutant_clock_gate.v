// formal model: the gated clock carries the gate's enable, which mutant_clock_enable.v
// turns into a clock enable of each register on that clock
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  assign GCLK = ENA | SE;

endmodule
