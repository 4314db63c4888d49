module mre_key_lookup (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [12:0][1:0] stage_kind,
  input  logic             parsed,
  input  logic             relay_hit,
  input  logic [3:0]       relay_index,
  input  logic [15:0]      destination_port,
  input  logic [7:0]       init_row,
  input  logic [2:0]       cmd_table,
  input  logic             cmd_write,
  input  logic [9:0]       cmd_index,
  input  logic [127:0]     table_wdata,
  output logic             key_hit,
  output logic [9:0]       key_stream,
  output logic [127:0]     read_row
);

  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_INIT = 2'd3;

  logic [19:0]          key;
  logic [19:0]          key_q;
  logic                 lookup_q;
  logic [7:0]           hash_row0;
  logic [7:0]           hash_row1;
  logic                 header_lookup;
  logic                 command_read;
  logic                 command_write;
  logic                 init_write;
  logic [1:0]           bank_ce;
  logic [1:0]           bank_we;
  logic [1:0][7:0]      bank_addr;
  logic [1:0][127:0]    bank_rdata;
  logic [7:0]           way_hit_d;
  logic [7:0]           way_hit;
  logic [7:0][9:0]      way_stream;
  logic [7:0]           first_hit;
  logic                 way_clk;
  logic                 read_clk;
  logic                 command_bank;

  assign key = {relay_index, destination_port};

  mre_key_hash u_key_hash (
    .key  (key),
    .row0 (hash_row0),
    .row1 (hash_row1)
  );

  // bank pins: writes set up at edge 1 for edge 2, reads at edge 2 for edge 3
  assign command_bank = cmd_table[0];
  assign command_write = stage_kind[0] == KIND_COMMAND && cmd_table[2:1] == 2'b00 && cmd_write;
  assign init_write = stage_kind[0] == KIND_INIT;
  assign header_lookup = stage_kind[1] == KIND_HEADER && parsed && relay_hit;
  assign command_read = stage_kind[1] == KIND_COMMAND && cmd_table[2:1] == 2'b00 && !cmd_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= 2'b00;
      bank_we <= 2'b00;
    end else begin
      bank_ce[0] <= header_lookup | init_write | ((command_read | command_write) & ~command_bank);
      bank_ce[1] <= header_lookup | init_write | ((command_read | command_write) & command_bank);
      bank_we[0] <= init_write | (command_write & ~command_bank);
      bank_we[1] <= init_write | (command_write & command_bank);
    end
  end

  always_ff @(posedge clk) begin
    if (header_lookup) begin
      bank_addr[0] <= hash_row0;
      bank_addr[1] <= hash_row1;
    end else if (init_write) begin
      bank_addr[0] <= init_row;
      bank_addr[1] <= init_row;
    end else begin
      bank_addr[0] <= cmd_index[7:0];
      bank_addr[1] <= cmd_index[7:0];
    end
  end

  // key held for the compare
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_q <= 1'b0;
    end else if (stage_kind[1] != 2'd0) begin
      lookup_q <= header_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (header_lookup) begin
      key_q <= key;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    mre_sram_256x128 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   (table_wdata),
      .rdata   (bank_rdata[b])
    );
  end

  // way compare on the read data, select in the next cycle
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 4; w++) begin
        way_hit_d[4 * b + w] = lookup_q && bank_rdata[b][32 * w + 31] && bank_rdata[b][32 * w + 10 +: 20] == key_q;
      end
    end
  end

  mre_clock_gate u_way_gate (
    .clk         (clk),
    .enable      ((stage_kind[3] == KIND_HEADER) | reset),
    .test_enable (scan_en),
    .gclk        (way_clk)
  );

  always_ff @(posedge way_clk) begin
    way_hit <= way_hit_d;
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 4; w++) begin
        way_stream[4 * b + w] <= bank_rdata[b][32 * w +: 10];
      end
    end
  end

  // bank 0 before bank 1, lower way first
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      first_hit[i] = way_hit[i];
      for (int j = 0; j < i; j++) begin
        if (way_hit[j]) begin
          first_hit[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    key_stream = 10'd0;
    for (int i = 0; i < 8; i++) begin
      if (first_hit[i]) begin
        key_stream |= way_stream[i];
      end
    end
  end

  assign key_hit = |way_hit;

  // row for a command read
  mre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((stage_kind[3] == KIND_COMMAND) | reset),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row <= bank_rdata[cmd_table[0]];
  end

endmodule
