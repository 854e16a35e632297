// Intra SAD lane
module mdu_intra_lane (
  input  logic        clk,
  input  logic [63:0] source,
  input  logic [63:0] prediction,
  output logic [10:0] row_sad
);

  // Magnitudes in pairs
  // A negative difference enters as its ones' complement, and its missing one
  // is added as a carry, in the pair sum or in the row sum.
  logic [8:0] pair_sum [4];
  logic [3:0] pair_carry;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      logic [8:0] first;
      logic [8:0] second;
      first  = {1'b0, source[16 * pair +: 8]} - {1'b0, prediction[16 * pair +: 8]};
      second = {1'b0, source[16 * pair + 8 +: 8]} - {1'b0, prediction[16 * pair + 8 +: 8]};
      pair_sum[pair]   <= 9'(first[7:0] ^ {8{first[8]}}) + 9'(second[7:0] ^ {8{second[8]}}) + 9'(first[8]);
      pair_carry[pair] <= second[8];
    end
  end

  // Sum the row
  always_ff @(posedge clk) begin
    row_sad <= 11'(pair_sum[0]) + 11'(pair_sum[1]) + 11'(pair_sum[2]) + 11'(pair_sum[3])
             + 11'(pair_carry[0]) + 11'(pair_carry[1]) + 11'(pair_carry[2]) + 11'(pair_carry[3]);
  end

endmodule
