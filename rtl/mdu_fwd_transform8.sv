// Forward 8-point integer transform
module mdu_fwd_transform8 #(
  parameter int INPUT_WIDTH  = 9,
  parameter int OUTPUT_WIDTH = 12,
  parameter int SHIFT        = 3,
  parameter int TAG_WIDTH    = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           advance,

  input  logic                           in_valid,
  input  logic [TAG_WIDTH-1:0]           in_tag,
  input  logic signed [INPUT_WIDTH-1:0]  in_value [8],

  output logic                           out_valid,
  output logic [TAG_WIDTH-1:0]           out_tag,
  output logic signed [OUTPUT_WIDTH-1:0] out_value [8]
);

  localparam int BUTTERFLY_WIDTH = INPUT_WIDTH + 1;
  localparam int SUM_WIDTH       = INPUT_WIDTH + 7;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< (SHIFT - 1);

  logic signed [BUTTERFLY_WIDTH-1:0] sum_stage [4];
  logic signed [BUTTERFLY_WIDTH-1:0] difference_stage [4];
  logic                              valid_stage;
  logic [TAG_WIDTH-1:0]              tag_stage;

  // Fold the input around its centre
  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      for (int k = 0; k < 4; k++) begin
        sum_stage[k]        <= BUTTERFLY_WIDTH'(in_value[k]) + BUTTERFLY_WIDTH'(in_value[7 - k]);
        difference_stage[k] <= BUTTERFLY_WIDTH'(in_value[k]) - BUTTERFLY_WIDTH'(in_value[7 - k]);
      end
      tag_stage <= in_tag;
    end
  end

  // Weight the folded values by the matrix rows
  logic signed [SUM_WIDTH-1:0] s0;
  logic signed [SUM_WIDTH-1:0] s1;
  logic signed [SUM_WIDTH-1:0] s2;
  logic signed [SUM_WIDTH-1:0] s3;
  logic signed [SUM_WIDTH-1:0] d0;
  logic signed [SUM_WIDTH-1:0] d1;
  logic signed [SUM_WIDTH-1:0] d2;
  logic signed [SUM_WIDTH-1:0] d3;
  logic signed [SUM_WIDTH-1:0] row_sum [8];

  always_comb begin
    s0 = SUM_WIDTH'(sum_stage[0]);
    s1 = SUM_WIDTH'(sum_stage[1]);
    s2 = SUM_WIDTH'(sum_stage[2]);
    s3 = SUM_WIDTH'(sum_stage[3]);
    d0 = SUM_WIDTH'(difference_stage[0]);
    d1 = SUM_WIDTH'(difference_stage[1]);
    d2 = SUM_WIDTH'(difference_stage[2]);
    d3 = SUM_WIDTH'(difference_stage[3]);

    row_sum[0] = (s0 <<< 3) + (s1 <<< 3) + (s2 <<< 3) + (s3 <<< 3) + ROUNDING;
    row_sum[4] = (s0 <<< 3) - (s1 <<< 3) - (s2 <<< 3) + (s3 <<< 3) + ROUNDING;
    row_sum[2] = (s0 <<< 3) + (s0 <<< 1) + (s1 <<< 2) - (s2 <<< 2) - (s3 <<< 3) - (s3 <<< 1) + ROUNDING;
    row_sum[6] = (s0 <<< 2) - (s1 <<< 3) - (s1 <<< 1) + (s2 <<< 3) + (s2 <<< 1) - (s3 <<< 2) + ROUNDING;

    row_sum[1] = (d0 <<< 3) + (d0 <<< 1) + (d1 <<< 3) + d1 + (d2 <<< 2) + (d2 <<< 1) + (d3 <<< 1) + ROUNDING;
    row_sum[3] = (d0 <<< 3) + d0 - (d1 <<< 1) - (d2 <<< 3) - (d2 <<< 1) - (d3 <<< 2) - (d3 <<< 1) + ROUNDING;
    row_sum[5] = (d0 <<< 2) + (d0 <<< 1) - (d1 <<< 3) - (d1 <<< 1) + (d2 <<< 1) + (d3 <<< 3) + d3 + ROUNDING;
    row_sum[7] = (d0 <<< 1) - (d1 <<< 2) - (d1 <<< 1) + (d2 <<< 3) + d2 - (d3 <<< 3) - (d3 <<< 1) + ROUNDING;
  end

  // Round and scale down
  always_ff @(posedge clk) begin
    if (advance && valid_stage) begin
      for (int k = 0; k < 8; k++) begin
        out_value[k] <= OUTPUT_WIDTH'(row_sum[k] >>> SHIFT);
      end
      out_tag <= tag_stage;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= 1'b0;
      out_valid   <= 1'b0;
    end else if (advance) begin
      valid_stage <= in_valid;
      out_valid   <= valid_stage;
    end
  end

endmodule
