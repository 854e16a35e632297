// Intra search
module mdu_intra_search
  import mdu_pkg::*;
#(
  parameter int INTRA_LANES = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  output logic            busy,

  // Macroblock in process
  input  logic            mb_start,
  input  mb_header_t      mb_header,
  input  mb_settings_t    mb_settings,
  input  logic            mb_slot,
  input  logic            mb_lvl_intra,

  // Upper macroblock's intra modes
  input  logic            upper_valid,
  input  logic            upper_intra,
  input  logic [1:0][2:0] upper_mode,

  // Upper-row memories, owned here
  output logic            uprow_luma_enable,
  output logic            uprow_luma_write,
  output logic [7:0]      uprow_luma_address,
  output logic [63:0]     uprow_luma_write_data,
  input  logic [63:0]     uprow_luma_read_data,
  output logic            uprow_chroma_enable,
  output logic            uprow_chroma_write,
  output logic [7:0]      uprow_chroma_address,
  output logic [63:0]     uprow_chroma_write_data,
  input  logic [63:0]     uprow_chroma_read_data,

  // Source read client
  output logic            src_req,
  output logic [5:0]      src_address,
  output logic [1:0]      src_mask,
  input  logic            src_grant,
  input  logic [127:0]    src_read_data,
  input  logic            src_read_valid,

  // Intra blocks into the transform loop, by columns
  output logic            loop_cmd_valid,
  output loop_cmd_t       loop_cmd,
  input  logic            loop_cmd_ready,
  output logic            loop_column_valid,
  output logic [63:0]     loop_column_source,
  output logic [63:0]     loop_column_prediction,
  input  logic            loop_column_ready,

  // Reconstructed columns of every block
  input  logic            rec_valid,
  input  rec_tag_t        rec_tag,
  input  logic [63:0]     rec_column,

  // Intra result
  output logic            intra_done,
  output logic [3:0][2:0] intra_luma_mode,
  output logic [1:0]      intra_chroma_mode,
  output logic [7:0]      intra_mode_bits,
  output logic [19:0]     intra_satd,

  // Decided macroblock, for the neighbour state
  input  logic            decision_valid,
  input  mb_result_t      decision
);


  localparam int LUMA_PASSES   = (5 + INTRA_LANES - 1) / INTRA_LANES;
  localparam int CHROMA_PASSES = (4 + INTRA_LANES - 1) / INTRA_LANES;
  localparam logic [2:0] CHROMA_BLOCK = 3'd4;

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_WAIT,
    SEARCH_ROWS,
    SEARCH_DRAIN,
    SEARCH_HANDOVER,
    SEARCH_FINISH
  } search_state_t;

  search_state_t state;
  logic [2:0]    block;
  logic          chroma;
  logic          has_upper;
  logic          has_left;
  logic [15:0]   lambda;
  logic [3:1]    chroma_enable;

  // Neighbour modes
  logic            upper_known;
  logic            upper_intra_held;
  logic [1:0][2:0] upper_mode_held;
  logic            left_intra;
  logic [1:0][2:0] left_mode;

  // Reference unit
  logic        reference_busy;
  logic        upper_ready;
  logic        left_ready;
  logic        plane_ready;
  logic [2:0]  block_done;
  logic        reference_load;
  logic [2:0]  reference_select;
  logic [7:0]  candidate_vertical;
  logic [63:0] candidate_horizontal;
  logic [63:0] candidate_dc;
  logic [63:0] candidate_diagonal;
  logic [63:0] candidate_down_right;

  // Source rows of one block or one chroma plane
  logic [63:0] source_rows [8];
  logic [7:0]  source_valid;
  logic        read_start;
  logic [2:0]  read_block;
  logic        read_chroma;
  logic        read_right;
  logic [2:0]  read_remaining;
  logic [2:0]  read_count;
  logic [2:0]  chroma_fills;
  logic        fill_plane;
  logic [1:0]  fill_pair;
  logic [3:0]  pair_pending;
  logic [3:0]  pair_free;
  logic        request_next;
  logic        request_plane;
  logic [1:0]  request_pair;

  // Row tokens
  logic        start;
  logic        issue_search;
  logic        issue_handover;
  logic        row_issue;
  logic        handover_pending;
  logic [1:0]  token_pass;
  logic        token_plane;
  logic [2:0]  token_row;
  logic [7:0]  token_select;
  logic [7:0]  token_select_n;
  logic        token_last_row;
  logic        token_last;
  logic [1:0]  passes;

  // Row candidate stage
  logic        row_valid;
  logic        row_handover;
  logic [1:0]  row_pass;
  logic        row_plane;
  logic [2:0]  row_index;
  logic [63:0] row_source;
  logic        row_taken;

  // Lanes and costs
  logic [4:0][63:0]             candidate;
  logic [INTRA_LANES-1:0][10:0] lane_sad;
  logic                         pair_valid;
  logic [1:0]                   pair_pass;
  logic                         sad_valid;
  logic [1:0]                   sad_pass;
  logic [19:0]                  cost [5];
  logic [4:0]                   allowed;
  logic [2:0]                   predicted_mode;
  logic [2:0]                   chosen_operation;
  logic [63:0]                  chosen_prediction;
  logic [2:0]                   winner;
  logic                         choose;

  // Handover to the loop
  logic        prediction_load;
  logic        row_plane_out;
  logic [2:0]  row_index_out;
  logic        row_accept;
  logic        handover_done;
  logic        output_free;
  logic [63:0] output_source_next;
  logic [63:0] output_prediction_next;
  logic [71:0] output_difference_next;
  logic [71:0] row_difference;

  // Spare column behind the output registers
  logic        spare_valid;
  logic [63:0] spare_source;
  logic [63:0] spare_prediction;
  logic [71:0] spare_difference;
  logic        spare_plane;
  logic [2:0]  spare_index;

  // SATD of source minus chosen prediction
  logic [71:0]       output_difference;
  logic [71:0]       satd_rows [3];
  logic [35:0]       satd_last_right;
  logic              satd_left;
  logic              satd_right;
  logic              satd_in_valid;
  logic signed [8:0] satd_difference [16];
  logic              satd_out_valid;
  logic [15:0]       satd_value;
  logic [1:0]        satd_in_flight;

  function automatic logic [2:0] lowest(input logic [2:0] first, input logic [2:0] second);
    return first < second ? first : second;
  endfunction

  // Map a chroma mode onto its candidate row, DC and vertical trade places
  function automatic logic [2:0] operation_of(input logic chroma_mode, input logic [2:0] mode);
    if (chroma_mode && mode == 3'd0) begin
      return 3'd2;
    end
    if (chroma_mode && mode == 3'd2) begin
      return 3'd0;
    end
    return mode;
  endfunction

  assign chroma = block == CHROMA_BLOCK;

  // Register the availability and settings once per macroblock
  // They feed the reference replacement, the mode masks and the costs, so
  // they are taken at the start rather than decoded in every cycle.
  always_ff @(posedge clk) begin
    if (mb_start) begin
      has_upper     <= mb_header.mb_y != 7'd0;
      has_left      <= mb_header.mb_x != 7'd0;
      lambda        <= mb_settings.lambda_intra;
      chroma_enable <= mb_settings.chroma_en[3:1];
    end
  end

  // Keep the upper and left macroblocks' modes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_known <= 1'b0;
    end else if (mb_start) begin
      upper_known <= 1'b0;
    end else if (upper_valid) begin
      upper_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (upper_valid && !mb_start) begin
      upper_intra_held <= upper_intra;
      upper_mode_held  <= upper_mode;
    end
    if (decision_valid) begin
      left_intra   <= decision.intra;
      left_mode[0] <= decision.luma_mode[1];
      left_mode[1] <= decision.luma_mode[3];
    end
  end

  mdu_intra_ref u_ref (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .busy                    (reference_busy),
    .mb_start                (mb_start),
    .mb_x                    (mb_header.mb_x),
    .has_upper               (has_upper),
    .uprow_luma_enable       (uprow_luma_enable),
    .uprow_luma_write        (uprow_luma_write),
    .uprow_luma_address      (uprow_luma_address),
    .uprow_luma_write_data   (uprow_luma_write_data),
    .uprow_luma_read_data    (uprow_luma_read_data),
    .uprow_chroma_enable     (uprow_chroma_enable),
    .uprow_chroma_write      (uprow_chroma_write),
    .uprow_chroma_address    (uprow_chroma_address),
    .uprow_chroma_write_data (uprow_chroma_write_data),
    .uprow_chroma_read_data  (uprow_chroma_read_data),
    .rec_valid               (rec_valid),
    .rec_tag                 (rec_tag),
    .rec_column              (rec_column),
    .decision_valid          (decision_valid),
    .decision_intra          (decision.intra),
    .decision_mb_x           (decision.header.mb_x),
    .upper_ready             (upper_ready),
    .left_ready              (left_ready),
    .plane_ready             (plane_ready),
    .block_done              (block_done),
    .load                    (reference_load),
    .select                  (reference_select),
    .row_load                (row_issue),
    .row                     (token_row),
    .vertical                (candidate_vertical),
    .horizontal              (candidate_horizontal),
    .dc                      (candidate_dc),
    .diagonal                (candidate_diagonal),
    .down_right              (candidate_down_right)
  );

  // Start a block once its references, modes and lanes are free
  always_comb begin
    start = 1'b0;
    if (state == SEARCH_WAIT && !loop_column_valid) begin
      case (block)
        3'd0:    start = upper_ready && left_ready && (upper_known || !has_upper);
        3'd1:    start = block_done[0];
        3'd2:    start = block_done[1];
        3'd3:    start = block_done[2];
        default: start = plane_ready;
      endcase
    end
  end

  // Predict the block's mode from the blocks above and to the left
  // A neighbour outside the picture makes DC the prediction, and a block of an
  // inter macroblock counts as DC.
  always_comb begin
    logic [2:0] above_mode;
    logic [2:0] left_mode_value;
    logic       both_inside;
    case (block)
      3'd0: begin
        above_mode      = upper_intra_held ? upper_mode_held[0] : LUMA_DC;
        left_mode_value = left_intra ? left_mode[0] : LUMA_DC;
        both_inside     = has_upper && has_left;
      end
      3'd1: begin
        above_mode      = upper_intra_held ? upper_mode_held[1] : LUMA_DC;
        left_mode_value = intra_luma_mode[0];
        both_inside     = has_upper;
      end
      3'd2: begin
        above_mode      = intra_luma_mode[0];
        left_mode_value = left_intra ? left_mode[1] : LUMA_DC;
        both_inside     = has_left;
      end
      default: begin
        above_mode      = intra_luma_mode[1];
        left_mode_value = intra_luma_mode[2];
        both_inside     = 1'b1;
      end
    endcase
    predicted_mode = both_inside ? lowest(above_mode, left_mode_value) : LUMA_DC;
  end

  // Allow modes whose references exist and that the settings enable
  always_comb begin
    logic block_above;
    logic block_left;
    block_above = block[1] || has_upper;
    block_left  = block[0] || has_left;
    if (chroma) begin
      allowed[0] = 1'b1;
      allowed[1] = block_left && chroma_enable[1];
      allowed[2] = block_above && chroma_enable[2];
      allowed[3] = block_above && block_left && chroma_enable[3];
      allowed[4] = 1'b0;
    end else begin
      allowed[0] = block_above;
      allowed[1] = block_left;
      allowed[2] = 1'b1;
      allowed[3] = block_above && block_left;
      allowed[4] = block_above && block_left;
    end
  end

  // Issue column tokens: the search passes, then the chosen mode's columns
  // A column takes a pixel of every source row, so a token waits for all
  // eight rows.
  assign passes         = chroma ? 2'(CHROMA_PASSES) : 2'(LUMA_PASSES);
  assign token_last_row = token_row == 3'd7 && (!chroma || token_plane);
  assign token_last     = token_last_row && token_pass == passes - 2'd1;
  assign row_taken      = row_valid && (!row_handover || prediction_load);
  assign issue_search   = state == SEARCH_ROWS && (&source_valid);
  assign issue_handover = (handover_pending || choose) && (!row_valid || row_taken) && (&source_valid);
  assign row_issue      = issue_search || issue_handover;

  assign reference_load = start || (row_issue && chroma && token_row == 3'd7);

  // Register the next reference selection
  // This keeps the start logic out of the reference multiplexers' select path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_select <= '0;
    end else if (mb_start) begin
      reference_select <= '0;
    end else if (handover_done && !chroma) begin
      reference_select <= block + 3'd1;
    end else if (reference_load && chroma) begin
      reference_select <= {2'b10, !reference_select[0]};
    end
  end

  // Count column tokens
  // The search leaves the counts at zero, so the chosen mode's columns start
  // in the cycle the mode is chosen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_pass       <= '0;
      token_plane      <= 1'b0;
      token_row        <= '0;
      handover_pending <= 1'b0;
    end else begin
      if (start) begin
        token_pass  <= '0;
        token_plane <= 1'b0;
        token_row   <= '0;
      end else if (row_issue) begin
        token_row <= token_row + 3'd1;
        if (token_row == 3'd7) begin
          if (chroma && !token_plane) begin
            token_plane <= 1'b1;
          end else begin
            token_plane <= 1'b0;
            token_pass  <= token_pass + 2'd1;
          end
        end
      end
      if (choose) begin
        handover_pending <= 1'b1;
      end else if (issue_handover && token_last_row) begin
        handover_pending <= 1'b0;
      end
    end
  end

  // Keep the token's column as a one-hot register
  // The source column is picked by it, so that no decoder sits in front of
  // the 64 selects. Rows 4 to 7 take an inverted copy, which synthesis does
  // not merge with the original, so each copy drives half of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_select   <= 8'b0000_0001;
      token_select_n <= 8'b1111_1110;
    end else if (start) begin
      token_select   <= 8'b0000_0001;
      token_select_n <= 8'b1111_1110;
    end else if (row_issue) begin
      token_select   <= {token_select[6:0], token_select[7]};
      token_select_n <= {token_select_n[6:0], token_select_n[7]};
    end
  end

  // Hold each token's column with its source column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (row_issue) begin
      row_valid <= 1'b1;
    end else if (row_taken) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_issue) begin
      row_handover <= issue_handover;
      row_pass     <= token_pass;
      row_plane    <= token_plane;
      row_index    <= token_row;
      for (int y = 0; y < 8; y++) begin
        logic [7:0] pixel;
        pixel = '0;
        for (int x = 0; x < 8; x++) begin
          logic chosen;
          chosen = y < 4 ? token_select[x] : !token_select_n[x];
          pixel  = pixel | (source_rows[y][8 * x +: 8] & {8{chosen}});
        end
        row_source[8 * y +: 8] <= pixel;
      end
    end
  end

  // Candidate columns by operation, chroma plane in the down-left place
  assign candidate[0] = {8{candidate_vertical}};
  assign candidate[1] = candidate_horizontal;
  assign candidate[2] = candidate_dc;
  assign candidate[3] = candidate_diagonal;
  assign candidate[4] = candidate_down_right;

  // Give lane i operation i, and operation i + INTRA_LANES in the second pass
  for (genvar lane = 0; lane < INTRA_LANES; lane++) begin : g_lane
    logic [63:0] lane_prediction;
    if (lane + INTRA_LANES < 5) begin : g_shared
      assign lane_prediction = row_pass[0] ? candidate[lane + INTRA_LANES] : candidate[lane];
    end else begin : g_fixed
      assign lane_prediction = candidate[lane];
    end

    mdu_intra_lane u_lane (
      .clk        (clk),
      .source     (row_source),
      .prediction (lane_prediction),
      .row_sad    (lane_sad[lane])
    );
  end

  // Follow search columns through the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      sad_valid  <= 1'b0;
    end else begin
      pair_valid <= row_valid && !row_handover;
      sad_valid  <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_pass <= row_pass;
    sad_pass  <= pair_pass;
  end

  // Accumulate each mode's cost from lambda times its bits
  always_ff @(posedge clk) begin
    logic [19:0] lambda1;
    logic [19:0] lambda3;
    logic [19:0] lambda5;
    lambda1 = 20'(lambda);
    lambda3 = lambda1 + {lambda1[18:0], 1'b0};
    lambda5 = lambda1 + {lambda1[17:0], 2'b0};
    for (int mode = 0; mode < 5; mode++) begin
      if (start) begin
        if (chroma) begin
          cost[mode] <= mode == 0 ? lambda1 : mode == 3 ? lambda5 : lambda3;
        end else begin
          cost[mode] <= 3'(mode) == predicted_mode ? lambda1 : lambda3;
        end
      end else if (sad_valid && 32'(sad_pass) == mode / INTRA_LANES) begin
        if (chroma && mode == 0) begin
          cost[mode] <= cost[mode] + {5'd0, lane_sad[2], 4'd0};
        end else if (chroma && mode == 2) begin
          cost[mode] <= cost[mode] + {5'd0, lane_sad[0], 4'd0};
        end else begin
          cost[mode] <= cost[mode] + {5'd0, lane_sad[mode % INTRA_LANES], 4'd0};
        end
      end
    end
  end

  // Pick the cheapest allowed mode, the lowest number on a tie
  always_comb begin
    logic [4:0] wins;
    wins   = allowed;
    winner = '0;
    for (int mode = 0; mode < 5; mode++) begin
      for (int other = 0; other < 5; other++) begin
        if (other < mode && allowed[other] && cost[other] <= cost[mode]) begin
          wins[mode] = 1'b0;
        end
        if (other > mode && allowed[other] && cost[other] < cost[mode]) begin
          wins[mode] = 1'b0;
        end
      end
    end
    for (int mode = 0; mode < 5; mode++) begin
      if (wins[mode]) begin
        winner = winner | 3'(mode);
      end
    end
  end

  assign choose = state == SEARCH_DRAIN && !row_valid && !pair_valid && !sad_valid;

  // Hand columns to the loop once the block's command is in
  // A column goes to the output registers when they are free and to the
  // spare entry otherwise. The load waits only for the spare, a register,
  // so that the loop's ready stops at the output registers and never
  // reaches the row stage or the reference unit behind them.
  assign prediction_load = row_valid && row_handover && !spare_valid
                         && !loop_cmd_valid && loop_cmd.block == (chroma ? {2'b10, row_plane} : block);
  assign row_accept      = loop_column_valid && loop_column_ready;
  assign handover_done   = row_accept && row_index_out == 3'd7 && (!chroma || row_plane_out);
  assign output_free     = !loop_column_valid || loop_column_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_column_valid <= 1'b0;
      spare_valid       <= 1'b0;
    end else begin
      if (output_free) begin
        loop_column_valid <= spare_valid || prediction_load;
      end
      spare_valid <= (spare_valid || prediction_load) && !output_free;
    end
  end

  assign chosen_prediction = candidate[chosen_operation];

  // Subtract the prediction at the row stage
  // The spare keeps its own difference, so that the spare's select, with
  // its fanout of some 200 flip-flops, comes after the subtraction.
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      row_difference[9 * x +: 9] = {1'b0, row_source[8 * x +: 8]} - {1'b0, chosen_prediction[8 * x +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    if (prediction_load) begin
      spare_source     <= row_source;
      spare_prediction <= chosen_prediction;
      spare_difference <= row_difference;
      spare_plane      <= row_plane;
      spare_index      <= row_index;
    end
  end

  // Take the spare column first, then the row stage's
  assign output_source_next     = spare_valid ? spare_source : row_source;
  assign output_prediction_next = spare_valid ? spare_prediction : chosen_prediction;
  assign output_difference_next = spare_valid ? spare_difference : row_difference;

  always_ff @(posedge clk) begin
    if (output_free) begin
      loop_column_source     <= output_source_next;
      loop_column_prediction <= output_prediction_next;
      output_difference      <= output_difference_next;
      row_plane_out          <= spare_valid ? spare_plane : row_plane;
      row_index_out          <= spare_valid ? spare_index : row_index;
    end
  end

  // Send each block's command ahead of its columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_cmd_valid <= 1'b0;
    end else if (start || (row_accept && chroma && !row_plane_out && row_index_out == 3'd7)) begin
      loop_cmd_valid <= 1'b1;
    end else if (loop_cmd_ready) begin
      loop_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      loop_cmd.intra      <= 1'b1;
      loop_cmd.block      <= block;
      loop_cmd.qp         <= mb_header.qp;
      loop_cmd.scan_field <= mb_settings.scan_field;
      loop_cmd.src_slot   <= mb_slot;
      loop_cmd.cand_slot  <= 1'b0;
      loop_cmd.lvl_mem    <= mb_lvl_intra;
      loop_cmd.zero_levels <= 1'b0;
    end else if (row_accept && chroma && !row_plane_out && row_index_out == 3'd7) begin
      loop_cmd.block <= 3'd5;
    end
  end

  // Step through the blocks of the macroblock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= SEARCH_IDLE;
      block      <= '0;
      intra_done <= 1'b0;
    end else begin
      intra_done <= 1'b0;
      if (mb_start) begin
        state <= SEARCH_WAIT;
        block <= '0;
      end else begin
        case (state)
          SEARCH_WAIT: begin
            if (start) begin
              state <= SEARCH_ROWS;
            end
          end
          SEARCH_ROWS: begin
            if (issue_search && token_last) begin
              state <= SEARCH_DRAIN;
            end
          end
          SEARCH_DRAIN: begin
            if (choose) begin
              state <= SEARCH_HANDOVER;
            end
          end
          SEARCH_HANDOVER: begin
            if (handover_done) begin
              if (chroma) begin
                state <= SEARCH_FINISH;
              end else begin
                state <= SEARCH_WAIT;
                block <= block + 3'd1;
              end
            end
          end
          SEARCH_FINISH: begin
            if (!satd_right && satd_in_flight == 2'd0) begin
              state      <= SEARCH_IDLE;
              intra_done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Record the chosen modes and their bits
  always_ff @(posedge clk) begin
    if (mb_start) begin
      intra_mode_bits <= '0;
    end else if (choose) begin
      chosen_operation <= operation_of(chroma, winner);
      if (chroma) begin
        intra_chroma_mode <= winner[1:0];
        intra_mode_bits   <= intra_mode_bits + 8'(ue_length(16'(winner)));
      end else begin
        intra_luma_mode[block[1:0]] <= winner;
        intra_mode_bits             <= intra_mode_bits + (winner == predicted_mode ? 8'd1 : 8'd3);
      end
    end
  end

  // Read the source rows of the next block while the loop works
  // Chroma planes take turns in the eight rows, Cb then Cr for each pass and
  // again for the handover. The rows are read again once the tokens have
  // taken every column.
  assign read_start = mb_start || (handover_done && !chroma);
  assign read_block = mb_start ? 3'd0 : block + 3'd1;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_free[pair] = !source_valid[2 * pair] && !source_valid[2 * pair + 1] && !pair_pending[pair];
    end
  end

  // Find the pair of the next chroma request
  always_comb begin
    request_plane = fill_plane;
    request_pair  = fill_pair;
    request_next  = chroma_fills != 3'd0;
    if (src_req && src_grant) begin
      request_pair = fill_pair + 2'd1;
      if (fill_pair == 2'd3) begin
        request_plane = !fill_plane;
        request_next  = chroma_fills > 3'd1;
      end
    end
    request_next = request_next && pair_free[request_pair];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_req      <= 1'b0;
      source_valid <= '0;
      pair_pending <= '0;
      chroma_fills <= '0;
    end else begin
      if (read_start) begin
        src_req <= 1'b1;
      end else if (read_chroma) begin
        if (!src_req || src_grant) begin
          src_req <= request_next;
        end
      end else if (src_grant && read_remaining == 3'd0) begin
        src_req <= 1'b0;
      end

      if (read_start) begin
        chroma_fills <= read_block == CHROMA_BLOCK ? 3'(2 * CHROMA_PASSES + 2) : 3'd0;
      end else if (read_chroma && src_req && src_grant && fill_pair == 2'd3) begin
        chroma_fills <= chroma_fills - 3'd1;
      end

      if (read_chroma && src_req && src_grant) begin
        pair_pending[fill_pair] <= 1'b1;
      end
      if (read_chroma && src_read_valid) begin
        pair_pending[read_count[1:0]] <= 1'b0;
      end

      if (read_start) begin
        source_valid <= '0;
      end else begin
        if (row_issue && chroma && token_row == 3'd7) begin
          source_valid <= '0;
        end
        if (src_read_valid && read_chroma) begin
          source_valid[{read_count[1:0], 1'b0}] <= 1'b1;
          source_valid[{read_count[1:0], 1'b1}] <= 1'b1;
        end else if (src_read_valid) begin
          source_valid[read_count] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_chroma    <= read_block == CHROMA_BLOCK;
      read_right     <= read_block[0];
      read_remaining <= 3'd7;
      read_count     <= '0;
      fill_plane     <= 1'b0;
      fill_pair      <= '0;
      src_mask       <= read_block == CHROMA_BLOCK ? 2'b11 : (read_block[0] ? 2'b10 : 2'b01);
      src_address    <= {mb_slot, read_block == CHROMA_BLOCK ? 2'b10 : {1'b0, read_block[1]}, 3'd0};
    end else begin
      if (read_chroma && (!src_req || src_grant)) begin
        fill_plane  <= request_plane;
        fill_pair   <= request_pair;
        src_address <= {mb_slot, 2'b10, request_plane, request_pair};
      end else if (src_req && src_grant) begin
        read_remaining   <= read_remaining - 3'd1;
        src_address[2:0] <= src_address[2:0] + 3'd1;
      end
      if (src_read_valid) begin
        read_count <= read_count + 3'd1;
      end
    end
    if (src_read_valid && read_chroma) begin
      source_rows[{read_count[1:0], 1'b0}] <= src_read_data[63:0];
      source_rows[{read_count[1:0], 1'b1}] <= src_read_data[127:64];
    end else if (src_read_valid) begin
      source_rows[read_count] <= read_right ? src_read_data[127:64] : src_read_data[63:0];
    end
  end

  // Feed the SATD a 4x4 block at a time
  // The SATD of a 4x4 block equals that of its transpose, so columns serve
  // as rows here. The left half goes in as column 3 is accepted, with
  // column 3 still in the output difference, and the right half a cycle
  // later, before column 4 can overwrite column 0.
  assign satd_left     = row_accept && row_index_out[1:0] == 2'd3;
  assign satd_in_valid = satd_left || satd_right;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      for (int y = 0; y < 3; y++) begin
        if (satd_right) begin
          satd_difference[4 * y + x] = $signed(satd_rows[y][9 * (x + 4) +: 9]);
        end else begin
          satd_difference[4 * y + x] = $signed(satd_rows[y][9 * x +: 9]);
        end
      end
      if (satd_right) begin
        satd_difference[12 + x] = $signed(satd_last_right[9 * x +: 9]);
      end else begin
        satd_difference[12 + x] = $signed(output_difference[9 * x +: 9]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_accept) begin
      case (row_index_out[1:0])
        2'd0:    satd_rows[0] <= output_difference;
        2'd1:    satd_rows[1] <= output_difference;
        2'd2:    satd_rows[2] <= output_difference;
        default: satd_last_right <= output_difference[71:36];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      satd_right     <= 1'b0;
      satd_in_flight <= '0;
    end else begin
      satd_right     <= satd_left;
      satd_in_flight <= satd_in_flight + 2'(satd_in_valid) - 2'(satd_out_valid);
    end
  end

  mdu_satd4 u_satd (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (satd_in_valid),
    .difference (satd_difference),
    .out_valid  (satd_out_valid),
    .satd       (satd_value)
  );

  always_ff @(posedge clk) begin
    if (mb_start) begin
      intra_satd <= '0;
    end else if (satd_out_valid) begin
      intra_satd <= intra_satd + 20'(satd_value);
    end
  end

  // Report activity to the clock gate
  // The last SATD of a luma block finishes after the search is back to waiting.
  assign busy = reference_busy || start || intra_done
              || (state != SEARCH_IDLE && state != SEARCH_WAIT)
              || satd_right || satd_in_flight != 2'd0;

endmodule
