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

  // The low 10 bits of the rows are added in the first stage, which has
  // room for it. The table's shift is at least 7, so only bits 7 to 9 of
  // that sum and its carry are kept.
  localparam int MIN_SHIFT  = 7;
  localparam int LOW_WIDTH  = 10;
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;
  localparam int ADD_WIDTH  = HIGH_WIDTH + 1;

  // Add two words with a Sklansky carry tree
  // A ripple carry over the full width does not fit the stage behind the
  // carry-save rows, so the carries are formed in log2 steps.
  function automatic logic [ADD_WIDTH-1:0] prefix_add(input logic [ADD_WIDTH-1:0] a, input logic [ADD_WIDTH-1:0] b);
    logic [ADD_WIDTH-1:0] generate_bits;
    logic [ADD_WIDTH-1:0] propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int level = 0; (1 << level) < ADD_WIDTH; level++) begin
      for (int i = 0; i < ADD_WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          int j;
          j = ((i >> level) << level) - 1;
          generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[j]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[j];
        end
      end
    end
    return (a ^ b) ^ {generate_bits[ADD_WIDTH-2:0], 1'b0};
  endfunction

  logic [1:0][HIGH_WIDTH-1:0] product_high [8];
  logic [LOW_WIDTH-MIN_SHIFT-1:0] low_sum [8];
  logic [7:0]                 low_carry;
  logic                       valid_stage;
  logic [TAG_WIDTH-1:0]       tag_stage;

  // Form each product with its rounding in carry-save form
  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      for (int v = 0; v < 8; v++) begin
        logic [1:0][PRODUCT_WIDTH-1:0] rows;
        logic [LOW_WIDTH:0]            low;
        rows = booth_product(in_level[v], scale, PRODUCT_WIDTH'(1) << (shift - 4'd1));
        low  = {1'b0, rows[0][LOW_WIDTH-1:0]} + {1'b0, rows[1][LOW_WIDTH-1:0]};
        product_high[v] <= {rows[1][PRODUCT_WIDTH-1:LOW_WIDTH], rows[0][PRODUCT_WIDTH-1:LOW_WIDTH]};
        low_sum[v]      <= low[LOW_WIDTH-1:MIN_SHIFT];
        low_carry[v]    <= low[LOW_WIDTH];
      end
      tag_stage <= in_tag;
    end
  end

  // Add the two rows and shift
  // Levels from this quantizer dequantize to at most 4226 in magnitude, so
  // the clip to 16 bits never acts and 14 bits hold the result. The low
  // carry enters as the carry out of an added bit pair.
  always_ff @(posedge clk) begin
    if (advance && valid_stage) begin
      for (int v = 0; v < 8; v++) begin
        logic [ADD_WIDTH-1:0]               total;
        logic [PRODUCT_WIDTH-MIN_SHIFT-1:0] high;
        total = prefix_add({product_high[v][0], 1'b1}, {product_high[v][1], low_carry[v]});
        high  = {total[ADD_WIDTH-1:1], low_sum[v]};
        out_value[v] <= 14'(signed'(high) >>> (shift - 4'(MIN_SHIFT)));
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
