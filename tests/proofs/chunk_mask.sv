// Chunk mask proof

module chunk_mask (
  input  logic [31:0] bits,
  input  logic [5:0]  nbits,
  output logic        same
);

  logic [31:0] masked;
  logic [31:0] left_masked;
  logic [31:0] left_plain;

  // Mask bits at and above the count, as the classifier does for a chunk of correction bits
  always_comb begin
    for (int i = 0; i < 32; i++) masked[i] = bits[i] & (6'(i) < nbits);
  end

  // Left-align as the packer does, with and without the mask
  assign left_masked = masked << (6'd32 - nbits);
  assign left_plain = bits << (6'd32 - nbits);
  assign same = left_masked == left_plain;

endmodule
