// three of five counted cells are SLVT (60%), against a limit of 32%
module vt_heavy (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire stored;
  wire inverted;
  wire gated;
  wire buffered;

  DFFHQNx1_ASAP7_75t_SL stage_reg (.CLK(clk), .D(d), .QN(stored));
  INVx1_ASAP7_75t_SL stage_inv (.A(stored), .Y(inverted));
  NAND2xp5_ASAP7_75t_SL stage_nand (.A(inverted), .B(enable), .Y(gated));
  BUFx2_ASAP7_75t_L stage_buf (.A(gated), .Y(buffered));
  INVx1_ASAP7_75t_R out_inv (.A(buffered), .Y(q));
  TAPCELL_ASAP7_75t_R tap_0 ();
  DECAPx1_ASAP7_75t_R decap_0 ();
  fakeram_256x128 table_ram (.clk(clk), .ce_in(enable), .we_in(1'b0), .addr_in(8'd0), .wd_in(128'd0), .rd_out());
endmodule
