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

  localparam int SUM_WIDTH = INPUT_WIDTH + 6;

  typedef logic [SUM_WIDTH-1:0] word_t;

  // Reduce eight rows to two with carry-save adders
  // Each result then takes a single carry-propagate add, so that the sums
  // of shifted terms do not chain adders within the stage.
  function automatic word_t [1:0] compress8(input word_t [0:7] row);
    word_t a;
    word_t b;
    word_t c;
    word_t d;
    word_t e;
    word_t f;
    word_t g;
    word_t h;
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

  // Add two words as two halves, the upper half formed for either carry
  // Synthesis maps the carries of a single add over the word as a ripple
  // (3.8 ns after placement), so the lower half's carry selects instead. The
  // upper half plus one is taken from words with a 1 appended to both.
  localparam int LOW_WIDTH  = SUM_WIDTH / 2;
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;

  function automatic word_t split_add(input word_t a, input word_t b);
    logic [LOW_WIDTH:0]    low;
    logic [HIGH_WIDTH-1:0] high_zero;
    logic [HIGH_WIDTH:0]   high_one;
    low       = {1'b0, a[LOW_WIDTH-1:0]} + {1'b0, b[LOW_WIDTH-1:0]};
    high_zero = a[SUM_WIDTH-1:LOW_WIDTH] + b[SUM_WIDTH-1:LOW_WIDTH];
    high_one  = {a[SUM_WIDTH-1:LOW_WIDTH], 1'b1} + {b[SUM_WIDTH-1:LOW_WIDTH], 1'b1};
    return {low[LOW_WIDTH] ? high_one[HIGH_WIDTH:1] : high_zero, low[LOW_WIDTH-1:0]};
  endfunction

  // Reduce four words to two, with a carry into bit 0 of each carry word
  function automatic word_t [1:0] compress4(input word_t [0:3] row, input logic [1:0] carry_in);
    word_t sum_first;
    word_t carry_first;
    sum_first   = row[0] ^ row[1] ^ row[2];
    carry_first = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    carry_first = carry_first | word_t'(carry_in[0]);
    return {sum_first ^ carry_first ^ row[3],
            (((sum_first & carry_first) | (sum_first & row[3]) | (carry_first & row[3])) << 1)
              | word_t'(carry_in[1])};
  endfunction

  localparam word_t ROUNDING = word_t'(1) << (SHIFT - 1);

  word_t          w [8];
  word_t [0:7]    even_row [4];
  word_t [0:7]    odd_row [4];
  word_t [1:0]    even_save [4];
  word_t [1:0]    odd_save [4];
  word_t [1:0]    even [4];
  word_t [1:0]    odd [4];
  logic           valid_stage;
  logic [TAG_WIDTH-1:0] tag_stage;

  // Weight the even and the odd coefficients
  // A subtracted term enters inverted, and its +1 joins a constant row.
  // The terms of a row are packed in ascending order, so that term 0 is the
  // leftmost word of its concatenation. Even sum i serves outputs i and 7-i
  // and already holds the rounding, so that the second stage has only two
  // carry-save levels ahead of its add.
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      w[v] = SUM_WIDTH'(in_value[v]);
    end
    even_row[0] = {w[0] << 3, w[4] << 3, w[2] << 3, w[2] << 1, w[6] << 2, ROUNDING,
                   word_t'(0), word_t'(0)};
    even_row[3] = {w[0] << 3, w[4] << 3, ~(w[2] << 3), ~(w[2] << 1), ~(w[6] << 2), ROUNDING + word_t'(3),
                   word_t'(0), word_t'(0)};
    even_row[1] = {w[0] << 3, ~(w[4] << 3), w[2] << 2, ~(w[6] << 3), ~(w[6] << 1), ROUNDING + word_t'(3),
                   word_t'(0), word_t'(0)};
    even_row[2] = {w[0] << 3, ~(w[4] << 3), ~(w[2] << 2), w[6] << 3, w[6] << 1, ROUNDING + word_t'(2),
                   word_t'(0), word_t'(0)};
    odd_row[0]  = {w[1] << 3, w[1] << 1, w[3] << 3, w[3], w[5] << 2, w[5] << 1, w[7] << 1, word_t'(0)};
    odd_row[1]  = {w[1] << 3, w[1], ~(w[3] << 1), ~(w[5] << 3), ~(w[5] << 1), ~(w[7] << 2), ~(w[7] << 1), word_t'(5)};
    odd_row[2]  = {w[1] << 2, w[1] << 1, ~(w[3] << 3), ~(w[3] << 1), w[5] << 1, w[7] << 3, w[7], word_t'(2)};
    odd_row[3]  = {w[1] << 1, ~(w[3] << 2), ~(w[3] << 1), w[5] << 3, w[5], ~(w[7] << 3), ~(w[7] << 1), word_t'(4)};
    for (int i = 0; i < 4; i++) begin
      even_save[i] = compress8(even_row[i]);
      odd_save[i]  = compress8(odd_row[i]);
    end
  end

  // Keep the weighted sums in carry-save form
  // The carry-propagate adds all wait for the second stage, which leaves
  // the first stage with the transpose's output choice and the compressors.
  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      for (int i = 0; i < 4; i++) begin
        even[i] <= even_save[i];
        odd[i]  <= odd_save[i];
      end
      tag_stage <= in_tag;
    end
  end

  // Combine the even and odd halves
  // A subtracted odd pair enters as both words inverted, with its +2 as the
  // carries into bit 0.
  word_t [1:0]    total_save [8];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      total_save[i]     = compress4({even[i][0], even[i][1], odd[i][0], odd[i][1]}, 2'b00);
      total_save[7 - i] = compress4({even[i][0], even[i][1], ~odd[i][0], ~odd[i][1]}, 2'b11);
    end
  end

  // Add, round and scale down
  always_ff @(posedge clk) begin
    if (advance && valid_stage) begin
      for (int i = 0; i < 8; i++) begin
        word_t total;
        total = split_add(total_save[i][0], total_save[i][1]);
        out_value[i] <= OUTPUT_WIDTH'(signed'(total) >>> SHIFT);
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
