module mre_key_hash (
  input  logic [19:0] key,
  output logic [7:0]  row0,
  output logic [7:0]  row1
);

  // reflected crc-32c over key[7:0], key[15:8], {4'b0, key[19:16]}
  function automatic logic [31:0] crc32c(input logic [23:0] message);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 24; i++) begin
      if (crc[0] ^ message[i]) begin
        crc = (crc >> 1) ^ 32'h82F6_3B78;
      end else begin
        crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  logic [31:0] hash;

  assign hash = crc32c({4'b0, key});
  assign row0 = hash[7:0];
  assign row1 = hash[15:8];

endmodule
