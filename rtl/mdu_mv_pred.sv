// Vector predictor and upper neighbour memory
module mdu_mv_pred
  import mdu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  output logic            busy,

  // Macroblock in process
  input  logic            mb_start,
  input  logic [6:0]      mb_x,
  input  logic [6:0]      mb_y,

  // Upper neighbour memory
  output logic            upnb_enable,
  output logic            upnb_write,
  output logic [7:0]      upnb_address,
  output logic [63:0]     upnb_write_data,
  input  logic [63:0]     upnb_read_data,

  // Upper macroblock's intra modes
  output logic            upper_valid,
  output logic            upper_intra,
  output logic [1:0][2:0] upper_mode,

  // Vectors of the best candidate's first partition. They still hold the
  // decided macroblock's until this macroblock's first compare, which waits
  // for the predictors.
  input  logic [43:0]     best_vectors,

  // Predictors of the macroblock in process, and whether a P skip with the
  // forward predictor as its vector is derived alike by a decoder
  output logic            predictor_valid,
  output mv_t             predictor_forward,
  output mv_t             predictor_backward,
  output logic            skip_allowed,

  // Decided macroblock
  input  logic            decision_valid,
  input  mb_result_t      decision
);

  localparam logic [6:0] LAST_COLUMN = 7'd119;
  localparam int         SKIP_SOURCE_BIT = 44;

  typedef enum logic [2:0] {
    WRITE_MODES,
    WRITE_VECTORS,
    READ_MODES,
    READ_VECTORS,
    READ_RIGHT
  } access_t;

  logic [4:0]  pending;
  logic        launch;
  access_t     access;
  logic [6:0]  column;
  logic [6:0]  written_column;
  logic [6:0]  mode_word;
  logic        left_inter;
  logic        left_skip_source;
  logic [43:0] left_vectors;
  logic [43:0] upper_vectors;
  logic [43:0] upper_left_vectors;
  logic        upper_skip_source;
  logic        upper_left_skip_source;

  access_t     memory_access;
  logic [1:0]  read_stage_valid;
  access_t     read_stage [2];
  logic        compute;

  logic        left_available;
  logic        upper_available;
  logic        right_available;
  logic        corner_available;
  logic [43:0] vectors_a;
  logic [43:0] vectors_b;
  logic [43:0] vectors_c;
  logic [43:0] median;
  logic        skip_source_c;
  logic        skip_neighbours;

  // Queue the writes of a decision and the reads of a start, writes first
  always_comb begin
    launch = 1'b1;
    if (pending[WRITE_MODES]) begin
      access = WRITE_MODES;
    end else if (pending[WRITE_VECTORS]) begin
      access = WRITE_VECTORS;
    end else if (pending[READ_MODES]) begin
      access = READ_MODES;
    end else if (pending[READ_VECTORS]) begin
      access = READ_VECTORS;
    end else begin
      access = READ_RIGHT;
      launch = pending[READ_RIGHT];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (launch) begin
        pending[access] <= 1'b0;
      end
      if (decision_valid) begin
        pending[WRITE_MODES]   <= 1'b1;
        pending[WRITE_VECTORS] <= 1'b1;
      end
      if (mb_start) begin
        pending[READ_MODES]   <= 1'b1;
        pending[READ_VECTORS] <= 1'b1;
        pending[READ_RIGHT]   <= 1'b1;
      end
    end
  end

  // Keep the decided macroblock's column and modes. Its vectors, which are
  // also the next macroblock's left neighbour, are read from the best
  // candidate's registers rather than copied.
  always_ff @(posedge clk) begin
    if (decision_valid) begin
      written_column <= decision.header.mb_x;
      mode_word      <= {decision.luma_mode[3], decision.luma_mode[2], decision.intra};
      left_inter     <= ~decision.intra;
    end
  end

  // Mark a decided macroblock that can give a P skip its vector: inter,
  // 16x16 or skip, forward reference 0
  always_ff @(posedge clk) begin
    if (decision_valid) begin
      left_skip_source <= ~decision.intra &
                          ((decision.shape == SHAPE_16X16) | (decision.shape == SHAPE_SKIP)) &
                          (decision.motion[0].ref_fwd == 2'd0);
    end
  end

  assign left_vectors = left_inter ? best_vectors : '0;

  always_ff @(posedge clk) begin
    if (mb_start) begin
      column                 <= mb_x;
      upper_left_vectors     <= upper_vectors;
      upper_left_skip_source <= upper_skip_source;
      left_available         <= (mb_x != 7'd0);
      upper_available        <= (mb_y != 7'd0);
      right_available        <= (mb_y != 7'd0) & (mb_x != LAST_COLUMN);
      corner_available       <= (mb_y != 7'd0) & (mb_x != 7'd0);
    end
  end

  // Access the memory a cycle after the choice, every pin from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upnb_enable <= 1'b0;
      upnb_write  <= 1'b0;
    end else begin
      upnb_enable <= launch;
      upnb_write  <= launch & ((access == WRITE_MODES) | (access == WRITE_VECTORS));
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      memory_access <= access;
      case (access)
        WRITE_MODES:   upnb_address <= {written_column, 1'b0};
        WRITE_VECTORS: upnb_address <= {written_column, 1'b1};
        READ_MODES:    upnb_address <= {column, 1'b0};
        READ_VECTORS:  upnb_address <= {column, 1'b1};
        default:       upnb_address <= {column + 7'd1, 1'b1};
      endcase
    end
  end

  // Load the write word while a write is due
  // Writes go ahead of reads, so the pending flags alone select the word and
  // the access choice stays off these 64 flip-flops beside the memory.
  always_ff @(posedge clk) begin
    if (pending[WRITE_MODES] || pending[WRITE_VECTORS]) begin
      upnb_write_data <= pending[WRITE_MODES] ? 64'(mode_word) : 64'({left_skip_source, left_vectors});
    end
  end

  // Follow each read to its data, two cycles after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 2'b00;
    end else begin
      read_stage_valid <= {read_stage_valid[0], upnb_enable & ~upnb_write};
    end
  end

  always_ff @(posedge clk) begin
    read_stage[0] <= memory_access;
    read_stage[1] <= read_stage[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= read_stage_valid[1] & (read_stage[1] == READ_MODES);
    end
  end

  // Treat the upper macroblock as not intra on the first row
  always_ff @(posedge clk) begin
    if (read_stage_valid[1] && read_stage[1] == READ_MODES) begin
      upper_intra <= upper_available & upnb_read_data[0];
      if (upper_available & upnb_read_data[0]) begin
        upper_mode <= upnb_read_data[6:1];
      end else begin
        upper_mode <= {LUMA_DC, LUMA_DC};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_valid[1] && read_stage[1] == READ_VECTORS) begin
      upper_vectors     <= upnb_read_data[43:0];
      upper_skip_source <= upnb_read_data[SKIP_SOURCE_BIT];
    end
  end

  // Pick the neighbours as the upper-right vectors arrive; the upper-left
  // one stands in at the right edge
  assign compute = read_stage_valid[1] & (read_stage[1] == READ_RIGHT);

  always_comb begin
    vectors_a = left_available ? left_vectors : '0;
    vectors_b = upper_available ? upper_vectors : '0;
    if (right_available) begin
      vectors_c = upnb_read_data[43:0];
    end else if (corner_available) begin
      vectors_c = upper_left_vectors;
    end else begin
      vectors_c = '0;
    end
  end

  // Take the median of each component from three compares side by side
  always_comb begin
    for (int component = 0; component < 4; component++) begin
      logic signed [10:0] a;
      logic signed [10:0] b;
      logic signed [10:0] c;
      logic               a_below_b;
      logic               b_below_c;
      logic               a_below_c;
      a = vectors_a[11 * component +: 11];
      b = vectors_b[11 * component +: 11];
      c = vectors_c[11 * component +: 11];
      a_below_b = (a < b);
      b_below_c = (b < c);
      a_below_c = (a < c);
      if (a_below_b == b_below_c) begin
        median[11 * component +: 11] = b;
      end else if (a_below_b != a_below_c) begin
        median[11 * component +: 11] = a;
      end else begin
        median[11 * component +: 11] = c;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predictor_valid <= 1'b0;
    end else if (mb_start) begin
      predictor_valid <= 1'b0;
    end else if (compute) begin
      predictor_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      predictor_forward  <= median[21:0];
      predictor_backward <= median[43:22];
    end
  end

  // Allow a P skip where A, B and C (or D) are all inside the picture, each
  // can give the skip its vector, and their forward vectors are equal, so
  // that every predictor rule gives that vector
  assign skip_source_c = right_available ? upnb_read_data[SKIP_SOURCE_BIT] : upper_left_skip_source;

  assign skip_neighbours = left_available & upper_available &
                           left_skip_source & upper_skip_source & skip_source_c &
                           (vectors_a[21:0] == vectors_b[21:0]) & (vectors_b[21:0] == vectors_c[21:0]);

  always_ff @(posedge clk) begin
    if (compute) begin
      skip_allowed <= skip_neighbours;
    end
  end

  assign busy = (|pending) | upnb_enable | (|read_stage_valid) | upper_valid | compute;

endmodule
