// 4x4 Hadamard SATD
module mdu_satd4 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic signed [8:0] difference [16],
  output logic              out_valid,
  output logic [15:0]       satd
);

  logic signed [10:0] row_stage [16];
  logic [10:0]        pair_stage [8];
  logic               valid_stage1;
  logic               valid_stage2;

  // Transform each row
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      logic signed [9:0] sum01;
      logic signed [9:0] sum23;
      logic signed [9:0] diff01;
      logic signed [9:0] diff23;
      sum01  = 10'(difference[4 * row]) + 10'(difference[4 * row + 1]);
      sum23  = 10'(difference[4 * row + 2]) + 10'(difference[4 * row + 3]);
      diff01 = 10'(difference[4 * row]) - 10'(difference[4 * row + 1]);
      diff23 = 10'(difference[4 * row + 2]) - 10'(difference[4 * row + 3]);
      row_stage[4 * row]     <= 11'(sum01) + 11'(sum23);
      row_stage[4 * row + 1] <= 11'(sum01) - 11'(sum23);
      row_stage[4 * row + 2] <= 11'(diff01) - 11'(diff23);
      row_stage[4 * row + 3] <= 11'(diff01) + 11'(diff23);
    end
  end

  // Take the first column butterflies and keep the larger magnitude of each
  // pair. The last butterfly is left out because |x + y| + |x - y| equals
  // 2 max(|x|, |y|), and the halving of the sum cancels the factor of two.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      logic signed [11:0] butterfly [4];
      logic [10:0]        magnitude [4];
      butterfly[0] = 12'(row_stage[column]) + 12'(row_stage[4 + column]);
      butterfly[1] = 12'(row_stage[8 + column]) + 12'(row_stage[12 + column]);
      butterfly[2] = 12'(row_stage[column]) - 12'(row_stage[4 + column]);
      butterfly[3] = 12'(row_stage[8 + column]) - 12'(row_stage[12 + column]);
      for (int index = 0; index < 4; index++) begin
        magnitude[index] = butterfly[index][11] ? 11'(-butterfly[index]) : 11'(butterfly[index]);
      end
      pair_stage[2 * column]     <= (magnitude[0] > magnitude[1]) ? magnitude[0] : magnitude[1];
      pair_stage[2 * column + 1] <= (magnitude[2] > magnitude[3]) ? magnitude[2] : magnitude[3];
    end
  end

  // Sum the pairs
  always_ff @(posedge clk) begin
    logic [13:0] total;
    total = 14'd0;
    for (int index = 0; index < 8; index++) begin
      total = total + 14'(pair_stage[index]);
    end
    satd <= 16'(total);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      valid_stage1 <= in_valid;
      valid_stage2 <= valid_stage1;
      out_valid    <= valid_stage2;
    end
  end

endmodule
