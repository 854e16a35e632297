// Column quantizer
module mdu_quant #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    advance,

  // Quantization factors of the six classes of position
  input  logic [5:0][15:0]        factor,

  // Column u of forward coefficients, v = 0 to 7, with u modulo 4
  input  logic                    in_valid,
  input  logic [1:0]              in_column,
  input  logic                    in_intra,
  input  logic [TAG_WIDTH-1:0]    in_tag,
  input  logic signed [11:0]      in_coefficient [8],

  output logic                    out_valid,
  output logic [TAG_WIDTH-1:0]    out_tag,
  output logic signed [11:0]      out_level [8]
);

  // Levels fit 12 bits, so the products are kept modulo 2^27
  localparam int PRODUCT_WIDTH = 27;

  // Deadzone offsets, a third and a sixth of 2^15
  localparam logic [14:0] DEADZONE_INTRA = 15'd10922;
  localparam logic [14:0] DEADZONE_INTER = 15'd5461;

  // Class of a position by the residues of v and u modulo 4
  function automatic logic [2:0] position_class(input logic [1:0] v, input logic [1:0] u);
    logic [3:0] position;
    position = {v, u};
    case (position)
      4'b0000:                            return 3'd0;
      4'b0001, 4'b0011, 4'b0100, 4'b1100: return 3'd1;
      4'b0010, 4'b1000:                   return 3'd2;
      4'b0101, 4'b0111, 4'b1101, 4'b1111: return 3'd3;
      4'b1010:                            return 3'd5;
      default:                            return 3'd4;
    endcase
  endfunction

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

  // Add two words with a Sklansky carry tree
  // A ripple carry over the full width does not fit the stage behind the
  // carry-save rows, so the carries are formed in log2 steps.
  function automatic logic [PRODUCT_WIDTH-1:0] prefix_add(input logic [PRODUCT_WIDTH-1:0] a, input logic [PRODUCT_WIDTH-1:0] b);
    logic [PRODUCT_WIDTH-1:0] generate_bits;
    logic [PRODUCT_WIDTH-1:0] propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int level = 0; (1 << level) < PRODUCT_WIDTH; level++) begin
      for (int i = 0; i < PRODUCT_WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          int j;
          j = ((i >> level) << level) - 1;
          generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[j]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[j];
        end
      end
    end
    return (a ^ b) ^ {generate_bits[PRODUCT_WIDTH-2:0], 1'b0};
  endfunction

  logic [1:0][PRODUCT_WIDTH-1:0] product [8];
  logic                          valid_stage;
  logic [TAG_WIDTH-1:0]          tag_stage;

  // Form each product with its deadzone in carry-save form
  // A negative coefficient takes 2^15 - 1 - D instead of D, so that the
  // arithmetic shift rounds its magnitude exactly as a positive one.
  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      for (int v = 0; v < 8; v++) begin
        logic [14:0] deadzone;
        logic [14:0] offset;
        deadzone = in_intra ? DEADZONE_INTRA : DEADZONE_INTER;
        offset   = in_coefficient[v][11] ? ~deadzone : deadzone;
        product[v] <= booth_product(in_coefficient[v], factor[position_class(2'(v), in_column)],
                                    PRODUCT_WIDTH'(offset));
      end
      tag_stage <= in_tag;
    end
  end

  // Add the two rows and drop 15 bits
  always_ff @(posedge clk) begin
    if (advance && valid_stage) begin
      for (int v = 0; v < 8; v++) begin
        logic [PRODUCT_WIDTH-1:0] total;
        total = prefix_add(product[v][0], product[v][1]);
        out_level[v] <= total[26:15];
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
