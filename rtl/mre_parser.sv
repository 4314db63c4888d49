module mre_parser (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         header_valid,
  input  logic [511:0] beat_data,
  input  logic [47:0]  beat_user,
  output logic         lookup_ipv6,
  output logic [31:0]  lookup_address_v4,
  output logic [127:0] lookup_address_v6,
  output logic         parsed,
  output logic         ipv6,
  output logic         zero_checksum_v6,
  output logic         zero_checksum_v4,
  output logic [6:0]   udp_offset,
  output logic [15:0]  source_port,
  output logic [15:0]  destination_port,
  output logic [15:0]  udp_checksum,
  output logic [15:0]  sequence_number,
  output logic [31:0]  timestamp,
  output logic [31:0]  ssrc
);

  logic [63:0][7:0] bytes;
  logic [3:0]       version;
  logic [3:0]       ihl;
  logic [15:0]      packet_length;
  logic             form_v4;
  logic             form_v6;
  logic [6:0]       offset_select;
  logic             version_ok;
  logic             length_ok;
  logic [15:0]      source_port_d;
  logic [15:0]      destination_port_d;
  logic [15:0]      udp_checksum_d;
  logic [15:0]      sequence_d;
  logic [31:0]      timestamp_d;
  logic [31:0]      ssrc_d;
  logic             parsed_d;
  logic             field_clk;

  assign bytes = beat_data;
  assign version = bytes[0][7:4];
  assign ihl = bytes[0][3:0];
  assign packet_length = beat_user[47:32];

  // ip forms
  assign form_v4 = version == 4'd4 && ihl >= 4'd5 && ihl <= 4'd11 && bytes[9] == 8'd17 &&
                   ({bytes[6][5:0], bytes[7]} == 14'd0);
  assign form_v6 = version == 4'd6 && bytes[6] == 8'd17;

  // udp header at byte 20 + 4k, one-hot in k
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      offset_select[k] = (form_v4 && ihl == 4'(k + 5)) || (form_v6 && k == 5);
    end
  end

  // fields at each offset, selected one-hot
  always_comb begin
    version_ok = 1'b0;
    length_ok = 1'b0;
    source_port_d = '0;
    destination_port_d = '0;
    udp_checksum_d = '0;
    sequence_d = '0;
    timestamp_d = '0;
    ssrc_d = '0;
    for (int k = 0; k < 7; k++) begin
      if (offset_select[k]) begin
        version_ok |= bytes[28 + 4 * k][7:6] == 2'd2;
        length_ok |= packet_length >= 16'(40 + 4 * k);
        source_port_d |= {bytes[20 + 4 * k], bytes[21 + 4 * k]};
        destination_port_d |= {bytes[22 + 4 * k], bytes[23 + 4 * k]};
        udp_checksum_d |= {bytes[26 + 4 * k], bytes[27 + 4 * k]};
        sequence_d |= {bytes[30 + 4 * k], bytes[31 + 4 * k]};
        timestamp_d |= {bytes[32 + 4 * k], bytes[33 + 4 * k], bytes[34 + 4 * k], bytes[35 + 4 * k]};
        ssrc_d |= {bytes[36 + 4 * k], bytes[37 + 4 * k], bytes[38 + 4 * k], bytes[39 + 4 * k]};
      end
    end
  end

  assign parsed_d = (form_v4 | form_v6) & version_ok & length_ok;

  // destination address for the relay cam
  assign lookup_ipv6 = version == 4'd6;
  assign lookup_address_v4 = {bytes[16], bytes[17], bytes[18], bytes[19]};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      lookup_address_v6[127 - 8 * k -: 8] = bytes[24 + k];
    end
  end

  // field register, held for the slot
  mre_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (header_valid | reset),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk) begin
    parsed <= parsed_d;
    ipv6 <= form_v6;
    zero_checksum_v6 <= form_v6 && udp_checksum_d == 16'd0;
    zero_checksum_v4 <= form_v4 && udp_checksum_d == 16'd0;
    udp_offset <= offset_select;
    source_port <= source_port_d;
    destination_port <= destination_port_d;
    udp_checksum <= udp_checksum_d;
    sequence_number <= sequence_d;
    timestamp <= timestamp_d;
    ssrc <= ssrc_d;
  end

endmodule
