// The kit's clock gates have a state table, which read_liberty leaves out.
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
