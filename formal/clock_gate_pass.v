// Clock gate cell for the proof, with the clock passed straight through.
// Every staging write is qualified by its own valid, so the gate only saves
// power and the proof needs no second clock.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = CLK;

endmodule
