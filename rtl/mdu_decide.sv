// Mode decision
module mdu_decide
  import mdu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Macroblock in process
  input  logic               mb_start,
  input  mb_header_t         mb_header,
  input  mb_settings_t       mb_settings,
  input  logic               mb_slot,
  input  logic               mb_lvl_intra,

  // Intra result
  input  logic               intra_done,
  input  logic [3:0][2:0]    intra_luma_mode,
  input  logic [1:0]         intra_chroma_mode,
  input  logic [7:0]         intra_mode_bits,
  input  logic [19:0]        intra_satd,

  // Best candidate
  input  logic               inter_done,
  input  logic               inter_valid,
  input  logic               best_slot,
  input  logic [2:0]         best_shape,
  input  logic [19:0]        best_satd,
  input  logic [15:0]        best_side_bits,
  input  part_motion_t [3:0] best_motion,

  // Estimated bits from each estimator, with the block's kind
  input  logic [1:0]         est_result_valid,
  input  logic [1:0]         est_result_intra,
  input  logic [1:0][2:0]    est_result_block,
  input  logic [1:0]         est_result_coded,
  input  logic [1:0][5:0]    est_result_last,
  input  logic [1:0][11:0]   est_result_bits,

  // Every block of the macroblock is in memory
  input  logic               stores_done,

  // Decision
  output logic               decision_valid,
  output mb_result_t         decision,
  input  logic               ent_ready,
  input  logic               rec_ready
);

  localparam int COST_BITS = 34;
  localparam int RATE_BITS = 17;

  // Rate digits of four bits, one a cycle
  localparam int DIGITS       = 5;
  localparam int DIGIT_BITS   = 4 * DIGITS;
  localparam int SUM_BITS     = 26;
  localparam int PRODUCT_BITS = SUM_BITS + DIGIT_BITS;

  logic                       active;
  logic                       intra_seen;
  logic                       inter_seen;
  logic                       inter_usable;
  logic [15:0]                lambda_intra;
  logic [15:0]                lambda_inter;
  logic [3:0][2:0]            luma_mode;
  logic [1:0]                 chroma_mode;
  logic [7:0]                 mode_bits;
  logic [19:0]                satd_intra;
  logic [19:0]                satd_inter;
  logic [15:0]                side_bits;

  logic [1:0][5:0]            received;
  logic [1:0][5:0]            coded;
  logic [1:0][5:0][5:0]       last_index;
  logic [1:0][14:0]           block_bits;

  logic                       intra_ready;
  logic                       inter_ready;
  logic                       intra_cost_valid;
  logic                       inter_cost_valid;
  logic [COST_BITS-1:0]       intra_cost;

  logic                       multiply_busy;
  logic                       multiply_inter;
  logic [2:0]                 multiply_count;
  logic [15:0]                multiplicand;
  logic [PRODUCT_BITS-1:0]    product;
  logic [DIGIT_BITS-1:0]      rate_digits;
  logic [19:0]                digit_product;
  logic [SUM_BITS-1:0]        partial;
  logic                       multiply_start;
  logic                       multiply_for_inter;
  logic [RATE_BITS-1:0]       intra_rate;
  logic [RATE_BITS-1:0]       inter_rate;
  logic                       multiply_last;
  logic                       multiply_done;

  logic                       decided;
  logic                       decided_intra;

  // Capture the settings and clear the collection at the start
  always_ff @(posedge clk) begin
    if (mb_start) begin
      lambda_intra <= mb_settings.lambda_intra;
      lambda_inter <= mb_settings.lambda_inter;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      intra_seen <= 1'b0;
      inter_seen <= 1'b0;
    end else if (mb_start) begin
      active     <= 1'b1;
      intra_seen <= 1'b0;
      inter_seen <= 1'b0;
    end else begin
      if (decision_valid) begin
        active <= 1'b0;
      end
      if (intra_done) begin
        intra_seen <= 1'b1;
      end
      if (inter_done) begin
        inter_seen <= 1'b1;
      end
    end
  end

  // Collect the unit results
  always_ff @(posedge clk) begin
    if (intra_done) begin
      luma_mode   <= intra_luma_mode;
      chroma_mode <= intra_chroma_mode;
      mode_bits   <= intra_mode_bits;
      satd_intra  <= intra_satd;
    end
  end

  always_ff @(posedge clk) begin
    if (inter_done) begin
      inter_usable <= inter_valid;
      satd_inter   <= best_satd;
      side_bits    <= best_side_bits;
    end
  end

  // Collect each kind's results from either estimator
  // The two estimators never finish the same block in one cycle.
  for (genvar kind = 0; kind < 2; kind++) begin : g_kind
    logic [1:0] result_taken;

    for (genvar est = 0; est < 2; est++) begin : g_est
      assign result_taken[est] = est_result_valid[est] && est_result_intra[est] == (kind == 0);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        received[kind] <= '0;
      end else if (mb_start) begin
        received[kind] <= '0;
      end else begin
        for (int est = 0; est < 2; est++) begin
          if (result_taken[est]) begin
            received[kind][est_result_block[est]] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (mb_start) begin
        block_bits[kind] <= 15'd0;
      end else if (result_taken != 2'b00) begin
        block_bits[kind] <= block_bits[kind] + (result_taken[0] ? 15'(est_result_bits[0]) : 15'd0) +
                            (result_taken[1] ? 15'(est_result_bits[1]) : 15'd0);
      end
      for (int est = 0; est < 2; est++) begin
        if (result_taken[est]) begin
          coded[kind][est_result_block[est]]      <= est_result_coded[est];
          last_index[kind][est_result_block[est]] <= est_result_last[est];
        end
      end
    end
  end

  assign intra_ready = active & intra_seen & (&received[0]);
  assign inter_ready = active & inter_seen & (~inter_usable | (&received[1]));

  // Rate of each side in bits
  assign intra_rate = RATE_BITS'(mode_bits) + RATE_BITS'(ue_length(16'(coded[0]))) + RATE_BITS'(block_bits[0]);
  assign inter_rate = (best_shape == SHAPE_SKIP) ? RATE_BITS'(side_bits) :
                      RATE_BITS'(side_bits) + RATE_BITS'(ue_length(16'(coded[1]))) + RATE_BITS'(block_bits[1]);

  // Multiply lambda by the rate four bits a cycle, intra first
  // Lambda times a digit is registered, then added to the upper part of the
  // product, which starts as 16 times the SATD and shifts right by a digit a
  // cycle, so it ends as the whole cost. The upper part stays below 2^26.
  // The intra cost starts before the inter result is known, and is skipped
  // once it is known that no candidate can compete.
  assign multiply_start = ~multiply_busy & ~multiply_done & ~decided & (
                            (intra_ready & ~intra_cost_valid & (~inter_seen | inter_usable)) |
                            (intra_cost_valid & ~inter_cost_valid & inter_ready & inter_usable));
  assign multiply_for_inter = intra_cost_valid;
  assign multiply_last = multiply_busy & (multiply_count == 3'(DIGITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_busy    <= 1'b0;
      multiply_done    <= 1'b0;
      intra_cost_valid <= 1'b0;
      inter_cost_valid <= 1'b0;
    end else if (mb_start) begin
      multiply_busy    <= 1'b0;
      multiply_done    <= 1'b0;
      intra_cost_valid <= 1'b0;
      inter_cost_valid <= 1'b0;
    end else begin
      multiply_done <= multiply_last;
      if (multiply_start) begin
        multiply_busy <= 1'b1;
      end else if (multiply_last) begin
        multiply_busy <= 1'b0;
      end
      if (multiply_done) begin
        if (multiply_inter) begin
          inter_cost_valid <= 1'b1;
        end else begin
          intra_cost_valid <= 1'b1;
        end
      end
    end
  end

  // Form lambda times a digit in one cycle and add it in the next
  assign partial = product[PRODUCT_BITS-1:DIGIT_BITS] + SUM_BITS'(digit_product);

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      multiply_inter <= multiply_for_inter;
      multiply_count <= 3'd0;
      if (multiply_for_inter) begin
        multiplicand <= lambda_inter;
        rate_digits  <= DIGIT_BITS'(inter_rate);
        product      <= {2'd0, satd_inter, 4'd0, DIGIT_BITS'(0)};
      end else begin
        multiplicand <= lambda_intra;
        rate_digits  <= DIGIT_BITS'(intra_rate);
        product      <= {2'd0, satd_intra, 4'd0, DIGIT_BITS'(0)};
      end
    end else if (multiply_busy) begin
      multiply_count <= multiply_count + 3'd1;
      digit_product  <= 20'(multiplicand) * 20'(rate_digits[3:0]);
      rate_digits    <= {4'd0, rate_digits[DIGIT_BITS-1:4]};
      if (multiply_count != 3'd0) begin
        product <= {4'd0, partial, product[DIGIT_BITS-1:4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_done & ~multiply_inter) begin
      intra_cost <= COST_BITS'(product);
    end
  end

  // Decide; inter wins a tie. Without a usable candidate the intra coding
  // needs no cost at all.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided       <= 1'b0;
      decided_intra <= 1'b1;
    end else if (mb_start | decision_valid) begin
      decided <= 1'b0;
    end else if (~decided) begin
      if (intra_ready & inter_ready & ~inter_usable) begin
        decided       <= 1'b1;
        decided_intra <= 1'b1;
      end else if (multiply_done & multiply_inter) begin
        decided       <= 1'b1;
        decided_intra <= COST_BITS'(product) > intra_cost;
      end
    end
  end

  // Hold the decision until the loop's writes are in memory
  // The last estimate can come before its block is stored, and the outputs
  // start reading on decision_valid.
  assign decision_valid = decided & ent_ready & rec_ready & stores_done;

  // Form the result; the header, slots and motion come from registers that
  // hold until the next macroblock starts
  always_comb begin
    decision.header      = mb_header;
    decision.scan_field  = mb_settings.scan_field;
    decision.intra       = decided_intra;
    decision.shape       = decided_intra ? 3'd0 : best_shape;
    decision.luma_mode   = decided_intra ? luma_mode : '0;
    decision.chroma_mode = decided_intra ? chroma_mode : 2'd0;
    decision.cbp         = decided_intra ? coded[0] : (best_shape == SHAPE_SKIP) ? 6'd0 : coded[1];
    decision.last_index  = decided_intra ? last_index[0] : last_index[1];
    decision.motion      = best_motion;
    decision.lvl_mem     = decided_intra ? mb_lvl_intra : ~mb_lvl_intra;
    decision.cand_slot   = best_slot;
    decision.src_slot    = mb_slot;
  end

endmodule
