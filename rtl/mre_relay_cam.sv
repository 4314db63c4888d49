module mre_relay_cam #(
  parameter int CAM_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cam_write,
  input  logic [3:0]   cam_entry,
  input  logic [2:0]   cam_word,
  input  logic [31:0]  cam_wdata,
  output logic [31:0]  cam_rdata,
  input  logic         lookup_valid,
  input  logic         lookup_ipv6,
  input  logic [31:0]  lookup_address_v4,
  input  logic [127:0] lookup_address_v6,
  output logic         relay_hit,
  output logic [3:0]   relay_index,
  input  logic [3:0]   rewrite_index,
  output logic [127:0] rewrite_address
);

  logic [CAM_DEPTH-1:0][127:0] address;
  logic [CAM_DEPTH-1:0]        valid;
  logic [CAM_DEPTH-1:0]        entry_ipv6;
  logic [CAM_DEPTH-1:0]        match_d;
  logic [CAM_DEPTH-1:0]        match;
  logic [CAM_DEPTH-1:0]        lowest_match;
  logic [31:0]                 write_bus;

  // entry words, cleared by reset through the shared write bus
  assign write_bus = reset ? 32'b0 : cam_wdata;

  for (genvar i = 0; i < CAM_DEPTH; i++) begin : g_entry
    logic [127:0] entry_address;
    logic         entry_valid;
    logic         entry_family;

    for (genvar w = 0; w < 5; w++) begin : g_word
      logic word_clk;

      mre_clock_gate u_word_gate (
        .clk         (clk),
        .enable      ((cam_write && cam_entry == 4'(i) && cam_word == 3'(w)) || reset),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      if (w < 4) begin : g_address
        logic [31:0] word;

        always_ff @(posedge word_clk) begin
          word <= write_bus;
        end

        assign entry_address[32 * w +: 32] = word;
      end else begin : g_control
        always_ff @(posedge word_clk) begin
          entry_valid <= write_bus[0];
          entry_family <= write_bus[1];
        end
      end
    end

    assign address[i] = entry_address;
    assign valid[i] = entry_valid;
    assign entry_ipv6[i] = entry_family;
  end

  // register read
  always_comb begin
    cam_rdata = 32'b0;
    for (int i = 0; i < CAM_DEPTH; i++) begin
      if (cam_entry == 4'(i)) begin
        if (cam_word < 3'd4) begin
          cam_rdata = address[i][32 * cam_word[1:0] +: 32];
        end else if (cam_word == 3'd4) begin
          cam_rdata = {30'b0, entry_ipv6[i], valid[i]};
        end
      end
    end
  end

  // destination compare
  always_comb begin
    for (int i = 0; i < CAM_DEPTH; i++) begin
      match_d[i] = valid[i] && entry_ipv6[i] == lookup_ipv6 &&
                   (lookup_ipv6 ? address[i] == lookup_address_v6 : address[i][31:0] == lookup_address_v4);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      match <= match_d;
    end
  end

  // lowest matching entry
  always_comb begin
    for (int i = 0; i < CAM_DEPTH; i++) begin
      lowest_match[i] = match[i];
      for (int j = 0; j < i; j++) begin
        if (match[j]) begin
          lowest_match[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    relay_index = 4'd0;
    for (int i = 0; i < CAM_DEPTH; i++) begin
      if (lowest_match[i]) begin
        relay_index |= 4'(i);
      end
    end
  end

  assign relay_hit = |match;

  // source address of forwarded headers
  always_comb begin
    rewrite_address = '0;
    for (int i = 0; i < CAM_DEPTH; i++) begin
      if (rewrite_index == 4'(i)) begin
        rewrite_address = address[i];
      end
    end
  end

endmodule
