// Quantization factors of one QP
module mdu_quant_factor (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             load,
  input  logic [5:0]       load_qp,

  output logic             loaded,
  output logic [5:0]       loaded_qp,
  output logic             ready,

  // Dequantization scale and shift
  output logic [15:0]      scale,
  output logic [3:0]       shift,

  // Quantization factor of each class of position
  output logic [5:0][15:0] factor
);

  // Dequantization table DQ and shift table S of GB/T 20090.2,
  // Information technology, Advanced coding of audio and video, Part 2: Video,
  // clause on inverse quantization
  localparam logic [15:0] DEQUANT_SCALE [64] = '{
    16'd32768, 16'd36061, 16'd38968, 16'd42495, 16'd46341, 16'd50535, 16'd55437, 16'd60424,
    16'd32932, 16'd35734, 16'd38968, 16'd42495, 16'd46177, 16'd50535, 16'd55109, 16'd59933,
    16'd65535, 16'd35734, 16'd38968, 16'd42577, 16'd46341, 16'd50617, 16'd55027, 16'd60097,
    16'd32809, 16'd35734, 16'd38968, 16'd42454, 16'd46382, 16'd50576, 16'd55109, 16'd60056,
    16'd65535, 16'd35734, 16'd38968, 16'd42495, 16'd46320, 16'd50515, 16'd55109, 16'd60076,
    16'd65535, 16'd35744, 16'd38968, 16'd42495, 16'd46341, 16'd50535, 16'd55099, 16'd60087,
    16'd65535, 16'd35734, 16'd38973, 16'd42500, 16'd46341, 16'd50535, 16'd55109, 16'd60097,
    16'd32771, 16'd35734, 16'd38965, 16'd42497, 16'd46341, 16'd50535, 16'd55109, 16'd60099
  };

  localparam logic [3:0] DEQUANT_SHIFT [64] = '{
    4'd14, 4'd14, 4'd14, 4'd14, 4'd14, 4'd14, 4'd14, 4'd14,
    4'd13, 4'd13, 4'd13, 4'd13, 4'd13, 4'd13, 4'd13, 4'd13,
    4'd13, 4'd12, 4'd12, 4'd12, 4'd12, 4'd12, 4'd12, 4'd12,
    4'd11, 4'd11, 4'd11, 4'd11, 4'd11, 4'd11, 4'd11, 4'd11,
    4'd11, 4'd10, 4'd10, 4'd10, 4'd10, 4'd10, 4'd10, 4'd10,
    4'd10, 4'd9,  4'd9,  4'd9,  4'd9,  4'd9,  4'd9,  4'd9,
    4'd9,  4'd8,  4'd8,  4'd8,  4'd8,  4'd8,  4'd8,  4'd8,
    4'd7,  4'd7,  4'd7,  4'd7,  4'd7,  4'd7,  4'd7,  4'd7
  };

  // Norm weights M of the six classes of position
  localparam logic [15:0] NORM_WEIGHT [6] = '{
    16'd32768, 16'd37958, 16'd36158, 16'd43969, 16'd41884, 16'd39898
  };

  // Each factor is floor((2^(S+2) * M + DQ) / (2 * DQ)). It is found as
  // z = floor(M * 2^(S+2) / DQ) by long division over 17 quotient bits and
  // then rounded as (z + 1) / 2. The first step takes one bit while 3 * DQ is
  // formed, and eight radix-4 steps follow, each comparing with DQ, 2 * DQ
  // and 3 * DQ at once. The factors are ready eleven cycles after the load,
  // before the block's first column reaches the quantizer.
  logic [17:0]      triple;
  logic [15:0]      remainder [6];
  logic [16:0]      quotient [6];
  logic [1:0]       dividend_next [6];
  logic [3:0]       steps_left;
  logic [3:0]       load_shift;
  logic             start;
  logic [5:0]       start_qp;

  // Start a cycle after the load, to keep the entry's QP compare off the
  // wide enables of the division
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      start_qp <= load_qp;
    end
  end

  assign load_shift = DEQUANT_SHIFT[start_qp];

  // Bit of M * 2^(S+2) at a position of the dividend
  function automatic logic dividend_bit(input logic [15:0] weight, input logic [3:0] scale_shift,
                                        input logic [4:0] position);
    logic [4:0] index;
    index = position - 5'(scale_shift) - 5'd2;
    return position >= 5'(scale_shift) + 5'd2 ? weight[index[3:0]] : 1'b0;
  endfunction

  // Start the division from the table entry
  always_ff @(posedge clk) begin
    if (start) begin
      scale <= DEQUANT_SCALE[start_qp];
      shift <= load_shift;
      for (int c = 0; c < 6; c++) begin
        remainder[c]     <= NORM_WEIGHT[c] >> (5'd15 - 5'(load_shift));
        dividend_next[c] <= {dividend_bit(NORM_WEIGHT[c], load_shift, 5'd16), 1'b0};
      end
    end else if (steps_left != 4'd0) begin
      logic [3:0] step;
      step   = steps_left - 4'd1;
      triple <= 18'(scale) + {1'b0, scale, 1'b0};
      for (int c = 0; c < 6; c++) begin
        logic [17:0] partial;
        logic [18:0] trial_one;
        logic [18:0] trial_two;
        logic [18:0] trial_three;
        logic [1:0]  digit;
        dividend_next[c] <= {dividend_bit(NORM_WEIGHT[c], shift, {step, 1'b1} - 5'd2),
                             dividend_bit(NORM_WEIGHT[c], shift, {step, 1'b0} - 5'd2)};
        if (steps_left == 4'd9) begin
          partial   = {1'b0, remainder[c], dividend_next[c][1]};
          trial_one = {1'b0, partial} - {3'b000, scale};
          digit     = {1'b0, !trial_one[18]};
          remainder[c] <= digit[0] ? trial_one[15:0] : partial[15:0];
        end else begin
          partial     = {remainder[c], dividend_next[c]};
          trial_one   = {1'b0, partial} - {3'b000, scale};
          trial_two   = {1'b0, partial} - {2'b00, scale, 1'b0};
          trial_three = {1'b0, partial} - {1'b0, triple};
          if (!trial_three[18]) begin
            digit = 2'd3;
            remainder[c] <= trial_three[15:0];
          end else if (!trial_two[18]) begin
            digit = 2'd2;
            remainder[c] <= trial_two[15:0];
          end else if (!trial_one[18]) begin
            digit = 2'd1;
            remainder[c] <= trial_one[15:0];
          end else begin
            digit = 2'd0;
            remainder[c] <= partial[15:0];
          end
        end
        quotient[c] <= (steps_left == 4'd9) ? 17'(digit[0]) : {quotient[c][14:0], digit};
      end
    end
  end

  // Round the quotients into the factors
  always_ff @(posedge clk) begin
    if (!load && !start && steps_left == 4'd0 && loaded && !ready) begin
      for (int c = 0; c < 6; c++) begin
        factor[c] <= quotient[c][16:1] + 16'(quotient[c][0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded     <= 1'b0;
      loaded_qp  <= 6'd0;
      steps_left <= 4'd0;
      ready      <= 1'b0;
    end else if (load) begin
      loaded     <= 1'b1;
      loaded_qp  <= load_qp;
      ready      <= 1'b0;
    end else if (start) begin
      steps_left <= 4'd9;
    end else if (steps_left != 4'd0) begin
      steps_left <= steps_left - 4'd1;
    end else if (loaded) begin
      ready <= 1'b1;
    end
  end

endmodule
