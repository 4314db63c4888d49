module mre_media_clock (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         inc_write,
  input  logic [2:0]   inc_index,
  input  logic [31:0]  inc_wdata,
  output logic [255:0] increments,
  output logic [31:0]  time_base,
  input  logic         sample_valid,
  input  logic [2:0]   sample_code,
  input  logic [31:0]  sample_arrival,
  output logic [31:0]  arrival_rtp
);

  logic [31:0] increment [8];
  logic [7:0]  increment_clock;
  logic [31:0] count_low [8];
  logic [31:0] count_high [8];
  logic [7:0]  count_carry;

  logic        valid_7;
  logic        valid_8;
  logic        clock_7;
  logic        clock_8;
  logic        clock_9;

  logic [31:0] age_difference;
  logic [15:0] age_7;
  logic [31:0] increment_7;
  logic [31:0] count_low_7;
  logic [31:0] count_high_7;
  logic        count_carry_7;

  logic [47:0] level_0 [16];
  logic [47:0] level_1 [11];
  logic [47:0] level_2 [8];
  logic [47:0] level_3 [6];
  logic [47:0] level_4 [4];
  logic [47:0] level_5 [3];
  logic [47:0] level_6 [2];
  logic [47:0] product_sum_8;
  logic [47:0] product_carry_8;
  logic [63:0] count_8;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] arrival_count;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [95:0] compress(input logic [47:0] first, input logic [47:0] second,
                                           input logic [47:0] third);
    logic [47:0] sum;
    logic [47:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // increment registers
  for (genvar index = 0; index < 8; index++) begin : g_increment
    mre_clock_gate u_gate (
      .clk        (clk),
      .enable     (reset | (inc_write & (inc_index == 3'(index)))),
      .test_enable(scan_en),
      .gclk       (increment_clock[index])
    );

    logic [31:0] value;

    always_ff @(posedge increment_clock[index]) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= inc_wdata;
      end
    end

    assign increment[index] = value;
    assign increments[32 * index +: 32] = increment[index];
  end

  // time base
  always_ff @(posedge clk) begin
    if (reset) begin
      time_base <= '0;
    end else begin
      time_base <= time_base + 32'd1;
    end
  end

  // accumulators
  // The carry out of the low half is registered and added to the high half a cycle later, so
  // the count of clock k is {count_high + count_carry, count_low}.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (reset) begin
        count_low[index] <= '0;
        count_high[index] <= '0;
        count_carry[index] <= 1'b0;
      end else begin
        {count_carry[index], count_low[index]} <= {1'b0, count_low[index]} + {1'b0, increment[index]};
        count_high[index] <= count_high[index] + 32'(count_carry[index]);
      end
    end
  end

  // sample pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
    end else begin
      valid_7 <= sample_valid;
      valid_8 <= valid_7;
    end
  end

  mre_clock_gate u_gate_7 (
    .clk        (clk),
    .enable     (sample_valid),
    .test_enable(scan_en),
    .gclk       (clock_7)
  );

  mre_clock_gate u_gate_8 (
    .clk        (clk),
    .enable     (valid_7),
    .test_enable(scan_en),
    .gclk       (clock_8)
  );

  mre_clock_gate u_gate_9 (
    .clk        (clk),
    .enable     (valid_8),
    .test_enable(scan_en),
    .gclk       (clock_9)
  );

  // cycle 6: sample and age
  assign age_difference = time_base - sample_arrival;

  always_ff @(posedge clock_7) begin
    age_7 <= (age_difference[31:16] != 16'd0) ? 16'hffff : age_difference[15:0];
    increment_7 <= increment[sample_code];
    count_low_7 <= count_low[sample_code];
    count_high_7 <= count_high[sample_code];
    count_carry_7 <= count_carry[sample_code];
  end

  // cycle 7: age times increment, kept in carry-save form
  always_comb begin
    for (int row = 0; row < 16; row++) begin
      level_0[row] = age_7[row] ? (48'(increment_7) << row) : 48'd0;
    end

    for (int group = 0; group < 5; group++) begin
      {level_1[2 * group + 1], level_1[2 * group]} = compress(level_0[3 * group], level_0[3 * group + 1],
                                                             level_0[3 * group + 2]);
    end
    level_1[10] = level_0[15];

    for (int group = 0; group < 3; group++) begin
      {level_2[2 * group + 1], level_2[2 * group]} = compress(level_1[3 * group], level_1[3 * group + 1],
                                                             level_1[3 * group + 2]);
    end
    level_2[6] = level_1[9];
    level_2[7] = level_1[10];

    for (int group = 0; group < 2; group++) begin
      {level_3[2 * group + 1], level_3[2 * group]} = compress(level_2[3 * group], level_2[3 * group + 1],
                                                             level_2[3 * group + 2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];

    for (int group = 0; group < 2; group++) begin
      {level_4[2 * group + 1], level_4[2 * group]} = compress(level_3[3 * group], level_3[3 * group + 1],
                                                             level_3[3 * group + 2]);
    end

    {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];

    {level_6[1], level_6[0]} = compress(level_5[0], level_5[1], level_5[2]);
  end

  always_ff @(posedge clock_8) begin
    product_sum_8 <= level_6[0];
    product_carry_8 <= level_6[1];
    count_8 <= {count_high_7 + 32'(count_carry_7), count_low_7};
  end

  // cycle 8: count minus product
  // The carry-save pair never overflows 48 bits, because both halves are nonnegative and add up
  // to a product below 2^48.
  assign arrival_count = count_8 - 64'(product_sum_8) - 64'(product_carry_8);

  always_ff @(posedge clock_9) begin
    arrival_rtp <= arrival_count[63:32];
  end

endmodule
