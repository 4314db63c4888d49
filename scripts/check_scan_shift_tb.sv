`timescale 1ns / 1ps

module check_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;
  localparam int MOST = 8192;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int length [CHAINS];
  bit stimulus [CHAINS][MOST];
  int wrong [CHAINS];
  int checked [CHAINS];

  // Both clock ports carry the tester's clock, as in shift mode.
  mre_engine dut (
    .clk_core       (clock),
    .clk_ctrl       (clock),
    .rst_core_n     (1'b1),
    .rst_ctrl_n     (1'b1),
    .hdr_in_tdata   ('0),
    .hdr_in_tuser   ('0),
    .hdr_in_tvalid  (1'b0),
    .hdr_in_tready  (),
    .hdr_out_tdata  (),
    .hdr_out_tuser  (),
    .hdr_out_tvalid (),
    .hdr_out_tready (1'b0),
    .ctrl_req       (1'b0),
    .ctrl_write     (1'b0),
    .ctrl_addr      ('0),
    .ctrl_wdata     ('0),
    .ctrl_ack       (),
    .ctrl_rdata     (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    int longest;
    int failed;
    int seed;
    int value;
    int position;
    bit expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      wrong[chain] = 0;
      checked[chain] = 0;
    end
    if (longest + EXTRA > MOST) begin
      $display("FAIL scan shift: chains of %0d flops exceed the testbench", longest);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // A bit applied before edge k leaves the chain after edge k + length, inverted when the
    // length is odd because every scan flop drives the next one from QN.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[chain][cycle] = $urandom_range(1, 0);
        scan_in[chain] = stimulus[chain][cycle];
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle + 1 - length[chain];
        if (position < 0) continue;
        expected = stimulus[chain][position] ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] < 4) begin
            $display("chain %0d: bit %0d left as %b, expected %b", chain, position, scan_out[chain], expected);
          end
          wrong[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] > 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong", chain, wrong[chain], checked[chain]);
        failed++;
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits, %s", chain, length[chain], checked[chain],
          length[chain][0] ? "inverted" : "not inverted");
      end
    end
    if (failed > 0) begin
      $display("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("PASS scan shift: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
