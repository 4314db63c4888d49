module mre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  // release chain, cleared asynchronously
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Two more plain flops make the output assert on a clock edge as well, so every flop of the
  // domain enters reset in the same cycle and the path to them is timed.
  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], release_stage[1]};
  end

  assign reset = test_mode ? ~rst_n : ~assert_stage[1];

endmodule
