module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:255];

  // An unknown write enable or address spoils the whole array, as it could in silicon.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in === 1'bx || ^addr_in === 1'bx) begin
        for (int row = 0; row < 256; row++) begin
          memory[row] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
