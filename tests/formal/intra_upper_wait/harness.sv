// Intra upper-mode wait
module intra_upper_harness
  import mdu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            slot_full,
  input  mb_header_t      mb_header,
  input  mb_settings_t    mb_settings,
  input  logic            mb_slot,
  input  logic            mb_lvl_intra,
  input  logic            decision_valid,
  input  mb_result_t      decision,
  input  logic            inter_other_busy,
  input  logic [63:0]     upnb_read_data,
  input  logic [43:0]     best_vectors,
  input  logic [63:0]     uprow_luma_read_data,
  input  logic [63:0]     uprow_chroma_read_data,
  input  logic            src_grant,
  input  logic [127:0]    src_read_data,
  input  logic            src_read_valid,
  input  logic            loop_cmd_ready,
  input  logic            loop_column_ready,
  input  logic            rec_valid,
  input  rec_tag_t        rec_tag,
  input  logic [63:0]     rec_column
);

  logic            mb_start;
  logic            active;
  logic            decide_active;
  logic            intra_seen;
  logic            inter_clk;
  logic            intra_clk;
  logic            inter_enable;
  logic            intra_enable;
  logic            predictor_busy;
  logic            upnb_enable;
  logic            upnb_write;
  logic [7:0]      upnb_address;
  logic [63:0]     upnb_write_data;
  logic            upper_valid;
  logic            upper_intra;
  logic [1:0][2:0] upper_mode;
  logic            predictor_valid;
  mv_t             predictor_forward;
  mv_t             predictor_backward;
  logic            skip_allowed;
  logic            intra_busy;
  logic            uprow_luma_enable;
  logic            uprow_luma_write;
  logic [7:0]      uprow_luma_address;
  logic [63:0]     uprow_luma_write_data;
  logic            uprow_chroma_enable;
  logic            uprow_chroma_write;
  logic [7:0]      uprow_chroma_address;
  logic [63:0]     uprow_chroma_write_data;
  logic            src_req;
  logic [5:0]      src_address;
  logic [1:0]      src_mask;
  logic            loop_cmd_valid;
  loop_cmd_t       loop_cmd;
  logic            loop_column_valid;
  logic [63:0]     loop_column_source;
  logic [63:0]     loop_column_prediction;
  logic            intra_done;
  logic [3:0][2:0] intra_luma_mode;
  logic [1:0]      intra_chroma_mode;
  logic [7:0]      intra_mode_bits;
  logic [19:0]     intra_satd;

  // Start a macroblock as the macroblock control does
  // A start needs the previous macroblock decided, and a decision needs the
  // intra search of its own macroblock done, as in the decision unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      mb_start <= 1'b0;
    end else begin
      mb_start <= !active && slot_full;
      if (!active && slot_full) begin
        active <= 1'b1;
      end
      if (decision_valid) begin
        active <= 1'b0;
      end
    end
  end

  // Follow the decision unit's flags of the macroblock and its intra result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_active <= 1'b0;
      intra_seen    <= 1'b0;
    end else if (mb_start) begin
      decide_active <= 1'b1;
      intra_seen    <= 1'b0;
    end else begin
      if (decision_valid) begin
        decide_active <= 1'b0;
      end
      if (intra_done) begin
        intra_seen <= 1'b1;
      end
    end
  end

  // Wake the gates after a reset, as the top level does
  logic [3:0] gate_wake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_wake <= '1;
    end else begin
      gate_wake <= {gate_wake[2:0], 1'b0};
    end
  end

  // Open the gates as the top level does
  // The rest of the inter unit is not here, so its part of the inter enable
  // is a free input.
  assign inter_enable = predictor_busy
                      | inter_other_busy
                      | gate_wake[3]
                      | mb_start
                      | decision_valid;

  assign intra_enable = intra_busy
                      | gate_wake[3]
                      | mb_start
                      | rec_valid
                      | decision_valid
                      | upper_valid
                      | src_req
                      | src_read_valid;

  mdu_clock_gate u_inter_gate (
    .clk         (clk),
    .enable      (inter_enable),
    .test_enable (scan_en),
    .gated_clk   (inter_clk)
  );

  mdu_clock_gate u_intra_gate (
    .clk         (clk),
    .enable      (intra_enable),
    .test_enable (scan_en),
    .gated_clk   (intra_clk)
  );

  mdu_mv_pred u_mv_pred (
    .clk                (inter_clk),
    .rst_n              (rst_n),
    .busy               (predictor_busy),
    .mb_start           (mb_start),
    .mb_x               (mb_header.mb_x),
    .mb_y               (mb_header.mb_y),
    .upnb_enable        (upnb_enable),
    .upnb_write         (upnb_write),
    .upnb_address       (upnb_address),
    .upnb_write_data    (upnb_write_data),
    .upnb_read_data     (upnb_read_data),
    .upper_valid        (upper_valid),
    .upper_intra        (upper_intra),
    .upper_mode         (upper_mode),
    .best_vectors       (best_vectors),
    .predictor_valid    (predictor_valid),
    .predictor_forward  (predictor_forward),
    .predictor_backward (predictor_backward),
    .skip_allowed       (skip_allowed),
    .decision_valid     (decision_valid),
    .decision           (decision)
  );

  mdu_intra_search #(
    .INTRA_LANES (3)
  ) u_intra (
    .clk                     (intra_clk),
    .rst_n                   (rst_n),
    .busy                    (intra_busy),
    .mb_start                (mb_start),
    .mb_header               (mb_header),
    .mb_settings             (mb_settings),
    .mb_slot                 (mb_slot),
    .mb_lvl_intra            (mb_lvl_intra),
    .upper_valid             (upper_valid),
    .upper_intra             (upper_intra),
    .upper_mode              (upper_mode),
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
    .src_req                 (src_req),
    .src_address             (src_address),
    .src_mask                (src_mask),
    .src_grant               (src_grant),
    .src_read_data           (src_read_data),
    .src_read_valid          (src_read_valid),
    .loop_cmd_valid          (loop_cmd_valid),
    .loop_cmd                (loop_cmd),
    .loop_cmd_ready          (loop_cmd_ready),
    .loop_column_valid       (loop_column_valid),
    .loop_column_source      (loop_column_source),
    .loop_column_prediction  (loop_column_prediction),
    .loop_column_ready       (loop_column_ready),
    .rec_valid               (rec_valid),
    .rec_tag                 (rec_tag),
    .rec_column              (rec_column),
    .intra_done              (intra_done),
    .intra_luma_mode         (intra_luma_mode),
    .intra_chroma_mode       (intra_chroma_mode),
    .intra_mode_bits         (intra_mode_bits),
    .intra_satd              (intra_satd),
    .decision_valid          (decision_valid),
    .decision                (decision)
  );

  // Hold the reset at the start
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    settled <= 1'b1;
  end

  // Decide only an active macroblock whose intra search is done, and grant
  // only a request
  // Every other input is free, which covers whatever the loop, the memories
  // and the rest of the inter unit drive.
  // The wrong variant lets the decision come before the intra search is
  // done, which lets a second start follow the first within a few cycles.
  always_comb begin
    if (!settled) begin
      assume (!rst_n);
    end
`ifdef EARLY_DECISION
    assume (!decision_valid || decide_active);
`else
    assume (!decision_valid || (decide_active && intra_seen));
`endif
    assume (!src_grant || src_req);
  end

  // Know the upper modes whenever the upper references are ready
  // upper_known is read only by the start of block 0, together with
  // upper_ready. The surviving mutant sets it in every cycle after a start
  // rather than on upper_valid, and clears it only at a start, as the design
  // does. The two differ only while upper_known is low here, where this
  // assertion holds upper_ready low, so the start is the same in both.
  always_comb begin
    assert (!u_intra.upper_ready || u_intra.upper_known);
  end

`ifdef REACH
  // Reach a start of block 0 below the first row, so that the proof is not
  // made empty by its assumptions
  always_comb begin
    cover (u_intra.start && u_intra.block == 3'd0 && u_intra.has_upper);
  end
`endif

endmodule
