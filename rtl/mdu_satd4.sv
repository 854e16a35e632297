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
  logic [13:0]        column_stage [16];
  logic               valid_stage1;
  logic               valid_stage2;

  // Transform each row
  always_ff @(posedge clk) begin
    if (in_valid) begin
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
  end

  // Transform each column and take magnitudes
  always_ff @(posedge clk) begin
    if (valid_stage1) begin
      for (int column = 0; column < 4; column++) begin
        logic signed [11:0] sum01;
        logic signed [11:0] sum23;
        logic signed [11:0] diff01;
        logic signed [11:0] diff23;
        logic signed [12:0] coefficient [4];
        sum01  = 12'(row_stage[column]) + 12'(row_stage[4 + column]);
        sum23  = 12'(row_stage[8 + column]) + 12'(row_stage[12 + column]);
        diff01 = 12'(row_stage[column]) - 12'(row_stage[4 + column]);
        diff23 = 12'(row_stage[8 + column]) - 12'(row_stage[12 + column]);
        coefficient[0] = 13'(sum01) + 13'(sum23);
        coefficient[1] = 13'(sum01) - 13'(sum23);
        coefficient[2] = 13'(diff01) - 13'(diff23);
        coefficient[3] = 13'(diff01) + 13'(diff23);
        for (int row = 0; row < 4; row++) begin
          column_stage[4 * row + column] <= coefficient[row][12] ? 14'(-coefficient[row]) : 14'(coefficient[row]);
        end
      end
    end
  end

  // Sum the magnitudes and halve with rounding
  always_ff @(posedge clk) begin
    if (valid_stage2) begin
      logic [17:0] total;
      total = 18'd1;
      for (int index = 0; index < 16; index++) begin
        total = total + 18'(column_stage[index]);
      end
      satd <= total[16:1];
    end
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
