module mre_header_store (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              write_valid,
  input  logic [2:0]        write_entry,
  input  logic [511:0]      beat_data,
  input  logic [47:0]       beat_user,
  input  logic              patch_valid,
  input  logic [2:0]        patch_entry,
  input  logic [21:0]       patch_enable,
  input  logic [21:0][15:0] patch_data,
  input  logic [15:0]       patch_verdict,
  input  logic [2:0]        read_entry,
  output logic [511:0]      read_data,
  output logic [63:0]       read_user,
  input  logic [2:0]        probe_entry,
  input  logic              probe_ipv6,
  output logic [127:0]      probe_source,
  output logic [31:0]       probe_arrival
);

  // bytes 8 to 51 are kept as 22 halfwords, each with its own gate, so that
  // the rewrite of a waiting header touches only the fields it changes
  logic [7:0][63:0]        head_q;
  logic [7:0][95:0]        tail_q;
  logic [7:0][47:0]        user_q;
  logic [7:0][15:0]        verdict_q;
  logic [7:0][21:0][15:0]  half_q;
  logic [21:0][15:0]       half_bus;
  logic [7:0]              entry_write;
  logic [7:0]              entry_patch;
  logic [511:0]            probe_data;

  // shared write bus, patches and new headers never share an edge
  always_comb begin
    for (int h = 0; h < 22; h++) begin
      half_bus[h] = patch_valid ? patch_data[h] : beat_data[64 + 16 * h +: 16];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_write[i] = write_valid && write_entry == i[2:0];
      entry_patch[i] = patch_valid && patch_entry == i[2:0];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic              fixed_clk;
    logic              verdict_clk;
    logic [63:0]       head;
    logic [95:0]       tail;
    logic [47:0]       user;
    logic [15:0]       verdict;
    logic [21:0][15:0] half;

    mre_clock_gate u_fixed_gate (
      .clk         (clk),
      .enable      (entry_write[i] | reset),
      .test_enable (scan_en),
      .gclk        (fixed_clk)
    );

    always_ff @(posedge fixed_clk) begin
      head <= beat_data[63:0];
      tail <= beat_data[511:416];
      user <= beat_user;
    end

    mre_clock_gate u_verdict_gate (
      .clk         (clk),
      .enable      (entry_patch[i] | reset),
      .test_enable (scan_en),
      .gclk        (verdict_clk)
    );

    always_ff @(posedge verdict_clk) begin
      verdict <= patch_verdict;
    end

    for (genvar h = 0; h < 22; h++) begin : g_half
      logic        half_clk;
      logic [15:0] value;

      mre_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (entry_write[i] | (entry_patch[i] & patch_enable[h]) | reset),
        .test_enable (scan_en),
        .gclk        (half_clk)
      );

      always_ff @(posedge half_clk) begin
        value <= half_bus[h];
      end

      assign half[h] = value;
    end

    assign head_q[i] = head;
    assign tail_q[i] = tail;
    assign user_q[i] = user;
    assign verdict_q[i] = verdict;
    assign half_q[i] = half;
  end

  // egress read
  assign read_data = {tail_q[read_entry], half_q[read_entry], head_q[read_entry]};
  assign read_user = {user_q[read_entry][31:0], user_q[read_entry][47:32], verdict_q[read_entry]};

  // source address and arrival for the validator and the media clock
  assign probe_data = {tail_q[probe_entry], half_q[probe_entry], head_q[probe_entry]};
  assign probe_arrival = user_q[probe_entry][31:0];

  always_comb begin
    probe_source = '0;
    if (probe_ipv6) begin
      for (int k = 0; k < 16; k++) begin
        probe_source[127 - 8 * k -: 8] = probe_data[8 * (8 + k) +: 8];
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        probe_source[31 - 8 * k -: 8] = probe_data[8 * (12 + k) +: 8];
      end
    end
  end

endmodule
