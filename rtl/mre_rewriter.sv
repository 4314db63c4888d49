module mre_rewriter (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [12:0][1:0]  stage_kind,
  input  logic [12:0][2:0]  stage_entry,
  input  logic [511:0]      beat_data,
  input  logic              ipv6,
  input  logic [6:0]        udp_offset,
  input  logic              zero_checksum_v4,
  input  logic [15:0]       source_port,
  input  logic [15:0]       destination_port,
  input  logic [15:0]       udp_checksum,
  input  logic [3:0]        own_relay_index,
  input  logic [15:0]       own_relay_port,
  input  logic [15:0]       own_peer_port,
  output logic [3:0]        rewrite_index,
  input  logic [127:0]      rewrite_address,
  input  logic [127:0]      peer_address,
  input  logic              forward,
  input  logic [15:0]       verdict_word,
  output logic              patch_valid,
  output logic [2:0]        patch_entry,
  output logic [21:0]       patch_enable,
  output logic [21:0][15:0] patch_data,
  output logic [15:0]       patch_verdict
);

  localparam logic [1:0] KIND_HEADER = 2'd1;

  // one's complement carry-save adder, the carry out of bit 15 wraps to bit 0
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[14:0], carry[15], a ^ b ^ c};
  endfunction

  // reduce count words to two with a tree of compress stages
  function automatic logic [31:0] reduce(input logic [15:0][15:0] words, input int count);
    logic [15:0][15:0] level;
    logic [15:0][15:0] next;
    logic [31:0]       pair;
    int                n;
    int                m;
    level = words;
    next = '0;
    n = count;
    for (int round = 0; round < 8; round++) begin
      if (n > 2) begin
        m = 0;
        for (int i = 0; i < 15; i += 3) begin
          if (i + 2 < n) begin
            pair = compress(level[i], level[i + 1], level[i + 2]);
            next[m] = pair[15:0];
            next[m + 1] = pair[31:16];
            m += 2;
          end else if (i < n) begin
            next[m] = level[i];
            m += 1;
            if (i + 1 < n) begin
              next[m] = level[i + 1];
              m += 1;
            end
          end
        end
        level = next;
        n = m;
      end
    end
    return {level[1], level[0]};
  endfunction

  // end-around carry add, zero only when both inputs are zero
  // The carries come from a cyclic prefix tree four levels deep, because a plain add with the
  // carry wrapped around was mapped as a ripple of majority gates.
  function automatic logic [15:0] fold(input logic [31:0] pair);
    logic [15:0] propagate;
    logic [15:0] group_generate;
    logic [15:0] group_propagate;
    logic [15:0] next_generate;
    logic [15:0] next_propagate;
    propagate = pair[15:0] ^ pair[31:16];
    group_generate = pair[15:0] & pair[31:16];
    group_propagate = propagate;
    for (int span = 1; span < 16; span *= 2) begin
      for (int i = 0; i < 16; i++) begin
        next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[(i + 16 - span) % 16]);
        next_propagate[i] = group_propagate[i] & group_propagate[(i + 16 - span) % 16];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return propagate ^ {group_generate[14:0], group_generate[15]};
  endfunction

  // fold(pair) is 0xffff exactly when the halves are complements or both 0xffff
  function automatic logic fold_all_ones(input logic [31:0] pair);
    return &(pair[15:0] ^ pair[31:16]) | &(pair[15:0] & pair[31:16]);
  endfunction

  function automatic logic [15:0] beat_word(input logic [511:0] data, input int first_byte);
    return {data[8 * first_byte +: 8], data[8 * first_byte + 8 +: 8]};
  endfunction

  function automatic logic [15:0] swap(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  logic [15:0][15:0] v4_words;
  logic [15:0][15:0] v6_words;
  logic [15:0]       ip_checksum_inverted;
  logic [31:0]       v4_sum;
  logic [31:0]       v6_sum;
  logic [31:0]       v4_sum_q;
  logic [31:0]       v6_sum_q;
  logic [31:0]       udp_start;
  logic [31:0]       ip_start;
  logic [31:0]       udp_start_q;
  logic [31:0]       ip_start_q;
  logic [31:0]       udp_source_sum_q;
  logic [31:0]       ip_source_sum_q;
  logic [31:0]       udp_final_sum_q;
  logic [31:0]       ip_final_sum_q;
  logic [15:0]       udp_old;
  logic [15:0]       ip_old;
  logic [15:0]       udp_old_middle;
  logic [15:0]       ip_old_middle;
  logic [15:0]       udp_old_late;
  logic [15:0]       ip_old_late;
  logic [8:0]        layout_early;
  logic [8:0]        layout_middle;
  logic [8:0]        layout_late;
  logic [8:0]        layout_final;
  logic [6:0]        udp_slot;
  logic [6:0]        udp_slot_final;
  logic [127:0]      new_source;
  logic [127:0]      new_source_final;
  logic [15:0]       relay_port_late;
  logic [15:0]       relay_port_final;
  logic [15:0]       peer_port_final;
  logic [15:0][15:0] source_words;
  logic [15:0][15:0] destination_words;
  logic [31:0]       udp_source_sum;
  logic [31:0]       ip_source_sum;
  logic [15:0]       udp_partial;
  logic [15:0]       ip_partial;
  logic [31:0]       udp_final_sum;
  logic [31:0]       ip_final_sum;
  logic [15:0]       udp_folded;
  logic              udp_all_ones;
  logic [15:0]       udp_new;
  logic [15:0]       ip_new;
  logic              layout_ipv6;
  logic [6:0]        layout_offset;
  logic              layout_keep;
  logic [7:0]        stage_clk;

  // old words, summed inverted from the beat in cycle 0
  always_comb begin
    v4_words = '0;
    v6_words = '0;
    for (int i = 0; i < 4; i++) begin
      v4_words[i] = ~beat_word(beat_data, 12 + 2 * i);
    end
    v6_words[0] = ~beat_word(beat_data, 8);
    v6_words[1] = ~beat_word(beat_data, 10);
    for (int i = 0; i < 10; i++) begin
      v6_words[2 + i] = ~beat_word(beat_data, 20 + 2 * i);
    end
  end

  assign v4_sum = reduce(v4_words, 4);
  assign v6_sum = reduce(v6_words, 12);

  // register stages, each gated by the header strobe of the stage before it
  localparam int GATE_STAGE [8] = '{0, 1, 2, 4, 6, 7, 8, 9};

  for (genvar g = 0; g < 8; g++) begin : g_stage_gate
    mre_clock_gate u_gate (
      .clk         (clk),
      .enable      ((stage_kind[GATE_STAGE[g]] == KIND_HEADER) | reset),
      .test_enable (scan_en),
      .gclk        (stage_clk[g])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    ip_checksum_inverted <= ~beat_word(beat_data, 10);
    v4_sum_q <= v4_sum;
    v6_sum_q <= v6_sum;
  end

  // old ports, checksums and, for ipv6, the remaining address words
  always_comb begin
    udp_start = reduce({144'b0, v4_sum_q, ipv6 ? v6_sum_q : 32'b0, ~udp_checksum, ~source_port, ~destination_port}, 7);
    ip_start = reduce({208'b0, v4_sum_q, ip_checksum_inverted}, 3);
  end

  always_ff @(posedge stage_clk[1]) begin
    udp_start_q <= udp_start;
    ip_start_q <= ip_start;
  end

  always_ff @(posedge stage_clk[2]) begin
    udp_old <= fold(udp_start_q);
    ip_old <= fold(ip_start_q);
    layout_early <= {zero_checksum_v4, ipv6, udp_offset};
  end

  always_ff @(posedge stage_clk[3]) begin
    udp_old_middle <= udp_old;
    ip_old_middle <= ip_old;
    layout_middle <= layout_early;
  end

  // new source from the relay entry that the context names
  assign rewrite_index = own_relay_index;

  always_ff @(posedge stage_clk[4]) begin
    udp_old_late <= udp_old_middle;
    ip_old_late <= ip_old_middle;
    layout_late <= layout_middle;
    new_source <= rewrite_address;
    relay_port_late <= own_relay_port;
  end

  // address words, the upper six only for ipv6
  always_comb begin
    source_words = '0;
    destination_words = '0;
    for (int i = 0; i < 8; i++) begin
      source_words[i] = new_source[127 - 16 * i -: 16];
      destination_words[i] = peer_address[127 - 16 * i -: 16];
      if (i < 6 && !layout_late[7]) begin
        source_words[i] = 16'b0;
      end
      if (i < 6 && !layout_final[7]) begin
        destination_words[i] = 16'b0;
      end
    end
    source_words[8] = udp_old_late;
    destination_words[8] = udp_partial;
  end

  assign udp_source_sum = reduce(source_words, 9);
  assign ip_source_sum = reduce({208'b0, new_source[31:0], ip_old_late}, 3);

  always_ff @(posedge stage_clk[5]) begin
    udp_source_sum_q <= udp_source_sum;
    ip_source_sum_q <= ip_source_sum;
  end

  // checksum halfword of each udp offset, unless the next offset's peer port overwrites it
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      udp_slot[k] = layout_late[k] & !layout_late[k + 1];
    end
    udp_slot[6] = layout_late[6];
  end

  // ports join in cycle 8
  // The peer port settles late, after the latch bypass, so it enters the last compress stage only.
  always_ff @(posedge stage_clk[6]) begin
    udp_partial <= fold(reduce({192'b0, own_peer_port, udp_source_sum_q, relay_port_late}, 4));
    ip_partial <= fold(ip_source_sum_q);
    new_source_final <= new_source;
    relay_port_final <= relay_port_late;
    peer_port_final <= own_peer_port;
    layout_final <= layout_late;
    udp_slot_final <= udp_slot;
  end

  assign udp_final_sum = reduce(destination_words, 9);
  assign ip_final_sum = reduce({208'b0, peer_address[31:0], ip_partial}, 3);

  always_ff @(posedge stage_clk[7]) begin
    udp_final_sum_q <= udp_final_sum;
    ip_final_sum_q <= ip_final_sum;
  end

  // a computed udp checksum of zero is sent as 0xffff, detected beside the add
  assign udp_folded = fold(udp_final_sum_q);
  assign udp_all_ones = fold_all_ones(udp_final_sum_q);
  assign udp_new = ~udp_folded | {16{udp_all_ones}};
  assign ip_new = ~fold(ip_final_sum_q);

  // halfwords of bytes 8 to 51, written back at edge 11
  assign layout_keep = layout_final[8];
  assign layout_ipv6 = layout_final[7];
  assign layout_offset = layout_final[6:0];

  always_comb begin
    patch_enable = '0;
    patch_data = '0;
    if (layout_ipv6) begin
      for (int h = 0; h < 8; h++) begin
        patch_enable[h] = 1'b1;
        patch_data[h] = swap(new_source_final[127 - 16 * h -: 16]);
        patch_enable[8 + h] = 1'b1;
        patch_data[8 + h] = swap(peer_address[127 - 16 * h -: 16]);
      end
    end else begin
      patch_enable[1] = 1'b1;
      patch_data[1] = swap(ip_new);
      patch_enable[2] = 1'b1;
      patch_data[2] = swap(new_source_final[31:16]);
      patch_enable[3] = 1'b1;
      patch_data[3] = swap(new_source_final[15:0]);
      patch_enable[4] = 1'b1;
      patch_data[4] = swap(peer_address[31:16]);
      patch_enable[5] = 1'b1;
      patch_data[5] = swap(peer_address[15:0]);
    end
    for (int k = 0; k < 7; k++) begin
      if (layout_offset[k]) begin
        patch_enable[6 + 2 * k] = 1'b1;
        patch_data[6 + 2 * k] = swap(relay_port_final);
        patch_enable[7 + 2 * k] = 1'b1;
        patch_data[7 + 2 * k] = swap(peer_port_final);
        patch_enable[9 + 2 * k] = !layout_keep;
      end
    end
    for (int k = 0; k < 7; k++) begin
      if (udp_slot_final[k]) begin
        patch_data[9 + 2 * k] = swap(udp_new);
      end
    end
    if (!forward) begin
      patch_enable = '0;
    end
  end

  assign patch_valid = stage_kind[10] == KIND_HEADER;
  assign patch_entry = stage_entry[10];
  assign patch_verdict = verdict_word;

endmodule
