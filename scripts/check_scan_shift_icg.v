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


// the macro clock gates, the same function at a larger drive
module ICGx8DC_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx2_ASAP7_75t_L gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule


// gates of the designed tree that drive their registers directly
module ICGx4_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx2_ASAP7_75t_L gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
