// Column dequantizer
module mdu_dequant #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    advance,

  // Scale and shift of the block's QP
  input  logic [15:0]             scale,
  input  logic [3:0]              shift,

  input  logic                    in_valid,
  input  logic [TAG_WIDTH-1:0]    in_tag,
  input  logic signed [11:0]      in_level [8],

  output logic                    out_valid,
  output logic [TAG_WIDTH-1:0]    out_tag,
  output logic signed [13:0]      out_value [8]
);

  logic signed [19:0]   product_high [8];
  logic signed [20:0]   product_low [8];
  logic                 valid_stage;
  logic [TAG_WIDTH-1:0] tag_stage;

  // Multiply by each byte of the scale, the low one with the rounding
  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      for (int v = 0; v < 8; v++) begin
        product_high[v] <= 20'(in_level[v] * signed'({1'b0, scale[15:8]}));
        product_low[v]  <= 21'(in_level[v] * signed'({1'b0, scale[7:0]})) + (21'(1) <<< (shift - 4'd1));
      end
      tag_stage <= in_tag;
    end
  end

  // Round and shift
  // Levels from this quantizer dequantize to at most 4226 in magnitude, so
  // the clip to 16 bits never acts and 14 bits hold the result.
  always_ff @(posedge clk) begin
    if (advance && valid_stage) begin
      for (int v = 0; v < 8; v++) begin
        logic signed [28:0] total;
        total = (29'(product_high[v]) <<< 8) + 29'(product_low[v]);
        out_value[v] <= 14'(total >>> shift);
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
