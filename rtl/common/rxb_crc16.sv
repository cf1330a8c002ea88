// IEEE 802.15.4 FCS (reflected polynomial 0x8408), one 4-bit symbol per step
module rxb_crc16 (
  input  logic [15:0] crc_in,
  input  logic [3:0]  nibble,
  output logic [15:0] crc_out
);

  always_comb begin
    crc_out = crc_in;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (crc_out[0] ^ nibble[bit_index]) begin
        crc_out = (crc_out >> 1) ^ 16'h8408;
      end else begin
        crc_out = crc_out >> 1;
      end
    end
  end

endmodule
