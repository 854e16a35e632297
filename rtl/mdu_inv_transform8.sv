// Inverse 8-point integer transform
module mdu_inv_transform8 #(
  parameter int INPUT_WIDTH  = 14,
  parameter int OUTPUT_WIDTH = 16,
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

  localparam int STAGE_WIDTH = INPUT_WIDTH + 5;
  localparam int SUM_WIDTH   = INPUT_WIDTH + 6;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< (SHIFT - 1);

  logic signed [STAGE_WIDTH-1:0] w [8];
  logic signed [STAGE_WIDTH-1:0] even_sum;
  logic signed [STAGE_WIDTH-1:0] even_difference;
  logic signed [STAGE_WIDTH-1:0] even_high;
  logic signed [STAGE_WIDTH-1:0] even_low;
  logic signed [STAGE_WIDTH-1:0] odd [4];
  logic                          valid_stage;
  logic [TAG_WIDTH-1:0]          tag_stage;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      w[v] = STAGE_WIDTH'(in_value[v]);
    end
  end

  // Weight the even and the odd coefficients
  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      even_sum        <= w[0] + w[4];
      even_difference <= w[0] - w[4];
      even_high       <= (w[2] <<< 3) + (w[2] <<< 1) + (w[6] <<< 2);
      even_low        <= (w[2] <<< 2) - (w[6] <<< 3) - (w[6] <<< 1);

      odd[0] <= (w[1] <<< 3) + (w[1] <<< 1) + (w[3] <<< 3) + w[3] + (w[5] <<< 2) + (w[5] <<< 1) + (w[7] <<< 1);
      odd[1] <= (w[1] <<< 3) + w[1] - (w[3] <<< 1) - (w[5] <<< 3) - (w[5] <<< 1) - (w[7] <<< 2) - (w[7] <<< 1);
      odd[2] <= (w[1] <<< 2) + (w[1] <<< 1) - (w[3] <<< 3) - (w[3] <<< 1) + (w[5] <<< 1) + (w[7] <<< 3) + w[7];
      odd[3] <= (w[1] <<< 1) - (w[3] <<< 2) - (w[3] <<< 1) + (w[5] <<< 3) + w[5] - (w[7] <<< 3) - (w[7] <<< 1);

      tag_stage <= in_tag;
    end
  end

  // Combine the even and odd halves
  logic signed [SUM_WIDTH-1:0] even [4];
  logic signed [SUM_WIDTH-1:0] total [8];

  always_comb begin
    even[0] = (SUM_WIDTH'(even_sum) <<< 3) + SUM_WIDTH'(even_high);
    even[3] = (SUM_WIDTH'(even_sum) <<< 3) - SUM_WIDTH'(even_high);
    even[1] = (SUM_WIDTH'(even_difference) <<< 3) + SUM_WIDTH'(even_low);
    even[2] = (SUM_WIDTH'(even_difference) <<< 3) - SUM_WIDTH'(even_low);
    for (int i = 0; i < 4; i++) begin
      total[i]     = even[i] + SUM_WIDTH'(odd[i]) + ROUNDING;
      total[7 - i] = even[i] - SUM_WIDTH'(odd[i]) + ROUNDING;
    end
  end

  // Round and scale down
  always_ff @(posedge clk) begin
    if (advance && valid_stage) begin
      for (int i = 0; i < 8; i++) begin
        out_value[i] <= OUTPUT_WIDTH'(total[i] >>> SHIFT);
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
