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

  // Results fit 14 bits above a shift of at most 14, so the products are
  // kept modulo 2^28
  localparam int PRODUCT_WIDTH = 28;

  // Radix-4 Booth partial products of a 12-bit signed by a 16-bit unsigned
  // value, with an added row, reduced to two carry-save rows
  // Each row {~n, p} stands for its signed 18-bit value plus 2^17, and the
  // six surplus powers (1365 * 2^17 in all) are taken back in the added row.
  localparam logic [PRODUCT_WIDTH-1:0] SIGN_SURPLUS = PRODUCT_WIDTH'(64'd1365 << 17);

  function automatic logic [1:0][PRODUCT_WIDTH-1:0] booth_product(input logic signed [11:0] multiplier,
                                                          input logic [15:0] multiplicand,
                                                          input logic [PRODUCT_WIDTH-1:0] addend);
    logic [PRODUCT_WIDTH-1:0] row [8];
    logic [12:0]      bits;
    logic [PRODUCT_WIDTH-1:0] a;
    logic [PRODUCT_WIDTH-1:0] b;
    logic [PRODUCT_WIDTH-1:0] c;
    logic [PRODUCT_WIDTH-1:0] d;
    logic [PRODUCT_WIDTH-1:0] e;
    logic [PRODUCT_WIDTH-1:0] f;
    logic [PRODUCT_WIDTH-1:0] g;
    logic [PRODUCT_WIDTH-1:0] h;
    bits   = {multiplier, 1'b0};
    row[6] = '0;
    for (int i = 0; i < 6; i++) begin
      logic [2:0]  digit;
      logic        negative;
      logic [16:0] magnitude;
      digit     = bits[2 * i +: 3];
      negative  = digit[2];
      magnitude = (digit[1] ^ digit[0]) ? {1'b0, multiplicand} :
                  (digit == 3'b011 || digit == 3'b100) ? {multiplicand, 1'b0} : 17'd0;
      row[i]    = PRODUCT_WIDTH'({!negative, magnitude ^ {17{negative}}}) << (2 * i);
      row[6][2 * i] = negative;
    end
    row[7] = addend - SIGN_SURPLUS;
    a = row[0] ^ row[1] ^ row[2];
    b = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    c = row[3] ^ row[4] ^ row[5];
    d = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    e = a ^ b ^ c;
    f = ((a & b) | (a & c) | (b & c)) << 1;
    g = d ^ row[6] ^ row[7];
    h = ((d & row[6]) | (d & row[7]) | (row[6] & row[7])) << 1;
    a = e ^ f ^ g;
    b = ((e & f) | (e & g) | (f & g)) << 1;
    return {a ^ b ^ h, ((a & b) | (a & h) | (b & h)) << 1};
  endfunction

  logic [1:0][PRODUCT_WIDTH-1:0] product [8];
  logic                          valid_stage;
  logic [TAG_WIDTH-1:0]          tag_stage;

  // Form each product with its rounding in carry-save form
  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      for (int v = 0; v < 8; v++) begin
        product[v] <= booth_product(in_level[v], scale, PRODUCT_WIDTH'(1) << (shift - 4'd1));
      end
      tag_stage <= in_tag;
    end
  end

  // Add the two rows and shift
  // Levels from this quantizer dequantize to at most 4226 in magnitude, so
  // the clip to 16 bits never acts and 14 bits hold the result.
  always_ff @(posedge clk) begin
    if (advance && valid_stage) begin
      for (int v = 0; v < 8; v++) begin
        logic [PRODUCT_WIDTH-1:0] total;
        total = product[v][0] + product[v][1];
        out_value[v] <= 14'(signed'(total) >>> shift);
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
