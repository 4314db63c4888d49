module mre_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_enable;
  logic macro_clk;

  // macro held idle during shift
  assign macro_enable = ce & ~scan_en;

  mre_clock_gate u_macro_clock_gate (
    .clk        (clk),
    .enable     (macro_enable),
    .test_enable(scan_en),
    .gclk       (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (macro_enable),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
