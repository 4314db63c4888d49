module mre_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         patch_valid,
  input  logic [2:0]   patch_entry,
  output logic [2:0]   read_entry,
  input  logic [511:0] read_data,
  input  logic [63:0]  read_user,
  output logic [511:0] hdr_out_tdata,
  output logic [63:0]  hdr_out_tuser,
  output logic         hdr_out_tvalid,
  input  logic         hdr_out_tready,
  output logic         transfer,
  output logic         out_fire,
  output logic [1:0]   out_verdict
);

  logic [7:0] done;
  logic       head_done;
  logic       load;
  logic       output_load;
  logic       output_clk;

  // finished entries, set by the rewrite and cleared when the entry moves out
  assign head_done = done[read_entry];

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 8'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (patch_valid && patch_entry == i[2:0]) begin
          done[i] <= 1'b1;
        end else if (load && read_entry == i[2:0]) begin
          done[i] <= 1'b0;
        end
      end
    end
  end

  // hdr_out_tready is used unregistered here, because the handshake must
  // complete in the cycle in which it is seen
  assign load = head_done & (~hdr_out_tvalid | hdr_out_tready);
  assign output_load = load | reset;

  mre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    hdr_out_tdata <= read_data;
    hdr_out_tuser <= read_user;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_out_tvalid <= 1'b0;
      read_entry <= 3'd0;
      transfer <= 1'b0;
    end else begin
      hdr_out_tvalid <= load | (hdr_out_tvalid & ~hdr_out_tready);
      read_entry <= read_entry + {2'b0, load};
      transfer <= hdr_out_tvalid & hdr_out_tready;
    end
  end

  // counter update, one cycle after the transfer
  always_ff @(posedge clk) begin
    out_verdict <= hdr_out_tuser[1:0];
  end

  assign out_fire = transfer;

endmodule
