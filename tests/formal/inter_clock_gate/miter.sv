// Inter clock gate miter
module inter_gate_miter
  import mdu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [127:0]    cand_tdata,
  input  logic [63:0]     cand_tuser,
  input  logic            cand_tvalid,
  input  logic            mb_start,
  input  mb_header_t      mb_header,
  input  mb_settings_t    mb_settings,
  input  logic            mb_slot,
  input  logic            resync,
  input  logic [63:0]     upnb_read_data,
  input  logic            src_grant,
  input  logic [127:0]    src_read_data,
  input  logic            src_read_valid,
  input  logic            cand_grant,
  input  logic [4:0]      rec_busy,
  input  logic            decision_valid,
  input  mb_result_t      decision
);

  logic                original_busy;
  logic                original_cand_tready;
  logic                original_upnb_enable;
  logic                original_upnb_write;
  logic [7:0]          original_upnb_address;
  logic [63:0]         original_upnb_write_data;
  logic                original_upper_valid;
  logic                original_upper_intra;
  logic [1:0][2:0]     original_upper_mode;
  logic                original_src_req;
  logic [5:0]          original_src_address;
  logic                original_cand_req;
  logic [5:0]          original_cand_address;
  logic [127:0]        original_cand_write_data;
  logic                original_inter_done;
  logic                original_inter_valid;
  logic                original_best_slot;
  logic [2:0]          original_best_shape;
  logic [19:0]         original_best_satd;
  logic [15:0]         original_best_side_bits;
  part_motion_t [3:0]  original_best_motion;
  logic                original_clk;
  logic                original_enable;

  logic                changed_busy;
  logic                changed_cand_tready;
  logic                changed_upnb_enable;
  logic                changed_upnb_write;
  logic [7:0]          changed_upnb_address;
  logic [63:0]         changed_upnb_write_data;
  logic                changed_upper_valid;
  logic                changed_upper_intra;
  logic [1:0][2:0]     changed_upper_mode;
  logic                changed_src_req;
  logic [5:0]          changed_src_address;
  logic                changed_cand_req;
  logic [5:0]          changed_cand_address;
  logic [127:0]        changed_cand_write_data;
  logic                changed_inter_done;
  logic                changed_inter_valid;
  logic                changed_best_slot;
  logic [2:0]          changed_best_shape;
  logic [19:0]         changed_best_satd;
  logic [15:0]         changed_best_side_bits;
  part_motion_t [3:0]  changed_best_motion;
  logic                changed_clk;
  logic                changed_enable;

  // Wake the gates after a reset, as the top level does
  logic [3:0]          gate_wake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_wake <= '1;
    end else begin
      gate_wake <= {gate_wake[2:0], 1'b0};
    end
  end

  // Open the gate as the top level does
  assign original_enable = original_busy
                         | gate_wake[3]
                         | mb_start
                         | decision_valid
                         | original_src_req
                         | src_read_valid
                         | original_cand_req;

  mdu_clock_gate u_original_gate (
    .clk         (clk),
    .enable      (original_enable),
    .test_enable (scan_en),
    .gated_clk   (original_clk)
  );

  mdu_inter_cost u_original (
    .clk             (original_clk),
    .rst_n           (rst_n),
    .cand_tdata      (cand_tdata),
    .cand_tuser      (cand_tuser),
    .cand_tvalid     (cand_tvalid),
    .mb_start        (mb_start),
    .mb_header       (mb_header),
    .mb_settings     (mb_settings),
    .mb_slot         (mb_slot),
    .resync          (resync),
    .upnb_read_data  (upnb_read_data),
    .src_grant       (src_grant),
    .src_read_data   (src_read_data),
    .src_read_valid  (src_read_valid),
    .cand_grant      (cand_grant),
    .rec_busy        (rec_busy),
    .decision_valid  (decision_valid),
    .decision        (decision),
    .busy            (original_busy),
    .cand_tready     (original_cand_tready),
    .upnb_enable     (original_upnb_enable),
    .upnb_write      (original_upnb_write),
    .upnb_address    (original_upnb_address),
    .upnb_write_data (original_upnb_write_data),
    .upper_valid     (original_upper_valid),
    .upper_intra     (original_upper_intra),
    .upper_mode      (original_upper_mode),
    .src_req         (original_src_req),
    .src_address     (original_src_address),
    .cand_req        (original_cand_req),
    .cand_address    (original_cand_address),
    .cand_write_data (original_cand_write_data),
    .inter_done      (original_inter_done),
    .inter_valid     (original_inter_valid),
    .best_slot       (original_best_slot),
    .best_shape      (original_best_shape),
    .best_satd       (original_best_satd),
    .best_side_bits  (original_best_side_bits),
    .best_motion     (original_best_motion)
  );

  // Invert the changed copy's test enable, or for the wrong variant keep it
  // and leave the decision strobe out of the gate
  // scan_en is left free, so in each cycle one copy or the other has a clock
  // that runs whatever its enable says.
`ifdef WRONG
  assign changed_enable = changed_busy
                        | gate_wake[3]
                        | mb_start
                        | changed_src_req
                        | src_read_valid
                        | changed_cand_req;
`else
  assign changed_enable = changed_busy
                        | gate_wake[3]
                        | mb_start
                        | decision_valid
                        | changed_src_req
                        | src_read_valid
                        | changed_cand_req;
`endif

  mdu_clock_gate u_changed_gate (
    .clk         (clk),
    .enable      (changed_enable),
`ifdef WRONG
    .test_enable (scan_en),
`else
    .test_enable (!scan_en),
`endif
    .gated_clk   (changed_clk)
  );

  mdu_inter_cost u_changed (
    .clk             (changed_clk),
    .rst_n           (rst_n),
    .cand_tdata      (cand_tdata),
    .cand_tuser      (cand_tuser),
    .cand_tvalid     (cand_tvalid),
    .mb_start        (mb_start),
    .mb_header       (mb_header),
    .mb_settings     (mb_settings),
    .mb_slot         (mb_slot),
    .resync          (resync),
    .upnb_read_data  (upnb_read_data),
    .src_grant       (src_grant),
    .src_read_data   (src_read_data),
    .src_read_valid  (src_read_valid),
    .cand_grant      (cand_grant),
    .rec_busy        (rec_busy),
    .decision_valid  (decision_valid),
    .decision        (decision),
    .busy            (changed_busy),
    .cand_tready     (changed_cand_tready),
    .upnb_enable     (changed_upnb_enable),
    .upnb_write      (changed_upnb_write),
    .upnb_address    (changed_upnb_address),
    .upnb_write_data (changed_upnb_write_data),
    .upper_valid     (changed_upper_valid),
    .upper_intra     (changed_upper_intra),
    .upper_mode      (changed_upper_mode),
    .src_req         (changed_src_req),
    .src_address     (changed_src_address),
    .cand_req        (changed_cand_req),
    .cand_address    (changed_cand_address),
    .cand_write_data (changed_cand_write_data),
    .inter_done      (changed_inter_done),
    .inter_valid     (changed_inter_valid),
    .best_slot       (changed_best_slot),
    .best_shape      (changed_best_shape),
    .best_satd       (changed_best_satd),
    .best_side_bits  (changed_best_side_bits),
    .best_motion     (changed_best_motion)
  );

  // Return the source read data two cycles after its grant, as the macroblock
  // control's read stages do
  logic [1:0] read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= {read_pending[0], src_grant};
    end
  end

  // Hold the reset at the start
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    settled <= 1'b1;
  end

  // Grant only what the original copy requests, as the arbiter does
  always_comb begin
    if (!settled) begin
      assume (!rst_n);
    end
    assume (!src_grant || original_src_req);
    assume (!cand_grant || original_cand_req);
    assume (src_read_valid == read_pending[1]);
  end

  // Compare every output in every cycle
  always_comb begin
    assert (original_busy == changed_busy);
    assert (original_cand_tready == changed_cand_tready);
    assert (original_upnb_enable == changed_upnb_enable);
    assert (original_upnb_write == changed_upnb_write);
    assert (original_upnb_address == changed_upnb_address);
    assert (original_upnb_write_data == changed_upnb_write_data);
    assert (original_upper_valid == changed_upper_valid);
    assert (original_upper_intra == changed_upper_intra);
    assert (original_upper_mode == changed_upper_mode);
    assert (original_src_req == changed_src_req);
    assert (original_src_address == changed_src_address);
    assert (original_cand_req == changed_cand_req);
    assert (original_cand_address == changed_cand_address);
    assert (original_cand_write_data == changed_cand_write_data);
    assert (original_inter_done == changed_inter_done);
    assert (original_inter_valid == changed_inter_valid);
    assert (original_best_slot == changed_best_slot);
    assert (original_best_shape == changed_best_shape);
    assert (original_best_satd == changed_best_satd);
    assert (original_best_side_bits == changed_best_side_bits);
    assert (original_best_motion == changed_best_motion);
  end

  // Hold the registers of both copies equal
  // The output comparisons alone are not inductive, because the copies could
  // differ in a register that no output shows yet. The proof takes them
  // together with the invariants below and shows, from the reset and then
  // over one cycle, that all of them hold in every cycle.
  always_comb begin
    assert (u_original.lambda_inter == u_changed.lambda_inter);
    assert (u_original.shape_enable == u_changed.shape_enable);
    assert (u_original.b_picture == u_changed.b_picture);
    assert (u_original.field_picture == u_changed.field_picture);
    assert (u_original.piece == u_changed.piece);
    assert (u_original.feed_active == u_changed.feed_active);
    assert (u_original.feed_group == u_changed.feed_group);
    assert (u_original.feed_block == u_changed.feed_block);
    assert (u_original.feed_valid == u_changed.feed_valid);
    assert (u_original.u_satd4.valid_stage1 == u_changed.u_satd4.valid_stage1);
    assert (u_original.u_satd4.valid_stage2 == u_changed.u_satd4.valid_stage2);
    assert (u_original.u_satd4.out_valid == u_changed.u_satd4.out_valid);
    assert (u_original.satd_stage == u_changed.satd_stage);
    assert (u_original.satd_total == u_changed.satd_total);
    assert (u_original.satd_ready == u_changed.satd_ready);
    assert (u_original.side_pending == u_changed.side_pending);
    assert (u_original.side_stepping == u_changed.side_stepping);
    assert (u_original.side_step == u_changed.side_step);
    assert (u_original.cand_allowed == u_changed.cand_allowed);
    assert (u_original.stage_valid == u_changed.stage_valid);
    assert (u_original.side_sum_done == u_changed.side_sum_done);
    assert (u_original.vector_bits == u_changed.vector_bits);
    assert (u_original.multiply_busy == u_changed.multiply_busy);
    assert (u_original.multiply_done == u_changed.multiply_done);
    assert (u_original.limit_wait == u_changed.limit_wait);
    assert (u_original.limit_step == u_changed.limit_step);
    assert (u_original.side_ready == u_changed.side_ready);
    assert (u_original.multiply_count == u_changed.multiply_count);
    assert (u_original.product == u_changed.product);
    assert (u_original.satd_limit == u_changed.satd_limit);
    assert (u_original.best_valid == u_changed.best_valid);
    assert (u_original.best_slot == u_changed.best_slot);
    assert (u_original.best_cost == u_changed.best_cost);
    assert (u_original.best_satd == u_changed.best_satd);
    assert (u_original.best_side_bits == u_changed.best_side_bits);
    assert (u_original.best_shape == u_changed.best_shape);
    assert (u_original.best_motion == u_changed.best_motion);

    assert (u_original.u_cand_in.in_valid == u_changed.u_cand_in.in_valid);
    assert (u_original.u_cand_in.cand_active == u_changed.u_cand_in.cand_active);
    assert (u_original.u_cand_in.compare_pending == u_changed.u_cand_in.compare_pending);
    assert (u_original.u_cand_in.ending == u_changed.u_cand_in.ending);
    assert (u_original.u_cand_in.beat_count == u_changed.u_cand_in.beat_count);
    assert (u_original.u_cand_in.cand_shape == u_changed.u_cand_in.cand_shape);
    assert (u_original.u_cand_in.cand_spatial == u_changed.u_cand_in.cand_spatial);
    assert (u_original.u_cand_in.cand_last == u_changed.u_cand_in.cand_last);
    assert (u_original.u_cand_in.cand_motion == u_changed.u_cand_in.cand_motion);
    assert (u_original.u_cand_in.motion_valid == u_changed.u_cand_in.motion_valid);
    assert (u_original.u_cand_in.mb_address == u_changed.u_cand_in.mb_address);
    assert (u_original.u_cand_in.mb_picture_first == u_changed.u_cand_in.mb_picture_first);
    assert (u_original.u_cand_in.mb_picture_count == u_changed.u_cand_in.mb_picture_count);
    assert (u_original.u_cand_in.source_slot == u_changed.u_cand_in.source_slot);
    assert (u_original.u_cand_in.taking == u_changed.u_cand_in.taking);
    assert (u_original.u_cand_in.in_step == u_changed.u_cand_in.in_step);
    assert (u_original.u_cand_in.mb_seek == u_changed.u_cand_in.mb_seek);
    assert (u_original.u_cand_in.mb_done == u_changed.u_cand_in.mb_done);
    assert (u_original.u_cand_in.cand_slot == u_changed.u_cand_in.cand_slot);
    assert (u_original.u_cand_in.queue_count == u_changed.u_cand_in.queue_count);
    assert (u_original.u_cand_in.head_written == u_changed.u_cand_in.head_written);
    assert (u_original.u_cand_in.head_read == u_changed.u_cand_in.head_read);
    assert (u_original.u_cand_in.cand_req == u_changed.u_cand_in.cand_req);
    assert (u_original.u_cand_in.src_req == u_changed.u_cand_in.src_req);
    assert (u_original.u_cand_in.head_beat == u_changed.u_cand_in.head_beat);
    assert (u_original.u_cand_in.head_slot == u_changed.u_cand_in.head_slot);
    assert (u_original.u_cand_in.cand_address == u_changed.u_cand_in.cand_address);
    assert (u_original.u_cand_in.src_address == u_changed.u_cand_in.src_address);
    assert (u_original.u_cand_in.head_data == u_changed.u_cand_in.head_data);
    assert (u_original.u_cand_in.spare_data == u_changed.u_cand_in.spare_data);
    assert (u_original.u_cand_in.spare_beat == u_changed.u_cand_in.spare_beat);
    assert (u_original.u_cand_in.spare_slot == u_changed.u_cand_in.spare_slot);
    assert (u_original.u_cand_in.pipe_valid == u_changed.u_cand_in.pipe_valid);
    assert (u_original.u_cand_in.cand_tready == u_changed.u_cand_in.cand_tready);

    assert (u_original.u_mv_pred.pending == u_changed.u_mv_pred.pending);
    assert (u_original.u_mv_pred.written_column == u_changed.u_mv_pred.written_column);
    assert (u_original.u_mv_pred.mode_word == u_changed.u_mv_pred.mode_word);
    assert (u_original.u_mv_pred.left_inter == u_changed.u_mv_pred.left_inter);
    assert (u_original.u_mv_pred.left_skip_source == u_changed.u_mv_pred.left_skip_source);
    assert (u_original.u_mv_pred.column == u_changed.u_mv_pred.column);
    assert (u_original.u_mv_pred.upper_left_vectors == u_changed.u_mv_pred.upper_left_vectors);
    assert (u_original.u_mv_pred.upper_left_skip_source == u_changed.u_mv_pred.upper_left_skip_source);
    assert (u_original.u_mv_pred.left_available == u_changed.u_mv_pred.left_available);
    assert (u_original.u_mv_pred.upper_available == u_changed.u_mv_pred.upper_available);
    assert (u_original.u_mv_pred.right_available == u_changed.u_mv_pred.right_available);
    assert (u_original.u_mv_pred.corner_available == u_changed.u_mv_pred.corner_available);
    assert (u_original.u_mv_pred.upnb_enable == u_changed.u_mv_pred.upnb_enable);
    assert (u_original.u_mv_pred.upnb_write == u_changed.u_mv_pred.upnb_write);
    assert (u_original.u_mv_pred.memory_access == u_changed.u_mv_pred.memory_access);
    assert (u_original.u_mv_pred.upnb_address == u_changed.u_mv_pred.upnb_address);
    assert (u_original.u_mv_pred.upnb_write_data == u_changed.u_mv_pred.upnb_write_data);
    assert (u_original.u_mv_pred.read_stage_valid == u_changed.u_mv_pred.read_stage_valid);
    assert (u_original.u_mv_pred.upper_valid == u_changed.u_mv_pred.upper_valid);
    assert (u_original.u_mv_pred.upper_intra == u_changed.u_mv_pred.upper_intra);
    assert (u_original.u_mv_pred.upper_mode == u_changed.u_mv_pred.upper_mode);
    assert (u_original.u_mv_pred.upper_vectors == u_changed.u_mv_pred.upper_vectors);
    assert (u_original.u_mv_pred.upper_skip_source == u_changed.u_mv_pred.upper_skip_source);
    assert (u_original.u_mv_pred.predictor_valid == u_changed.u_mv_pred.predictor_valid);
    assert (u_original.u_mv_pred.predictor_forward == u_changed.u_mv_pred.predictor_forward);
    assert (u_original.u_mv_pred.predictor_backward == u_changed.u_mv_pred.predictor_backward);
    assert (u_original.u_mv_pred.skip_allowed == u_changed.u_mv_pred.skip_allowed);
  end

  // Compare pipeline registers only while they carry valid data
  // The copy whose clock runs keeps loading them while the other's gate is
  // shut, so they differ until the next valid data arrives, and nothing reads
  // them in between.
  always_comb begin
    assert (!u_original.feed_valid || u_original.feed_stage == u_changed.feed_stage);
    assert (!u_original.u_satd4.valid_stage1 || u_original.u_satd4.row_stage == u_changed.u_satd4.row_stage);
    assert (!u_original.u_satd4.valid_stage2 || u_original.u_satd4.pair_stage == u_changed.u_satd4.pair_stage);
    assert (!u_original.u_satd4.out_valid || u_original.u_satd4.satd == u_changed.u_satd4.satd);
    assert (!u_original.feed_valid || u_original.tag_first[0] == u_changed.tag_first[0]);
    assert (!u_original.u_satd4.valid_stage1 || u_original.tag_first[1] == u_changed.tag_first[1]);
    assert (!u_original.u_satd4.valid_stage2 || u_original.tag_first[2] == u_changed.tag_first[2]);
    assert (!u_original.u_satd4.out_valid || u_original.tag_first[3] == u_changed.tag_first[3]);
    assert (!u_original.feed_valid || u_original.tag_last[0] == u_changed.tag_last[0]);
    assert (!u_original.u_satd4.valid_stage1 || u_original.tag_last[1] == u_changed.tag_last[1]);
    assert (!u_original.u_satd4.valid_stage2 || u_original.tag_last[2] == u_changed.tag_last[2]);
    assert (!u_original.u_satd4.out_valid || u_original.tag_last[3] == u_changed.tag_last[3]);
    assert (!u_original.stage_valid || u_original.stage_x == u_changed.stage_x);
    assert (!u_original.stage_valid || u_original.stage_y == u_changed.stage_y);
    assert (!u_original.stage_valid || u_original.stage_counts == u_changed.stage_counts);
    assert (!u_original.stage_valid || u_original.stage_reference == u_changed.stage_reference);
    assert (!u_original.stage_valid || u_original.stage_last == u_changed.stage_last);
    assert (!u_original.limit_wait || u_original.room_low == u_changed.room_low);
    assert (!u_original.limit_step || u_original.room == u_changed.room);
    assert (!u_original.u_cand_in.in_valid || u_original.u_cand_in.in_data == u_changed.u_cand_in.in_data);
    assert (!u_original.u_cand_in.in_valid || u_original.u_cand_in.in_user == u_changed.u_cand_in.in_user);
    assert (!read_pending[0] || u_original.u_cand_in.pipe_data[0] == u_changed.u_cand_in.pipe_data[0]);
    assert (!read_pending[0] || u_original.u_cand_in.pipe_beat[0] == u_changed.u_cand_in.pipe_beat[0]);
    assert (!read_pending[1] || u_original.u_cand_in.pipe_data[1] == u_changed.u_cand_in.pipe_data[1]);
    assert (!read_pending[1] || u_original.u_cand_in.pipe_beat[1] == u_changed.u_cand_in.pipe_beat[1]);
    assert (!u_original.u_mv_pred.read_stage_valid[0] || u_original.u_mv_pred.read_stage[0] == u_changed.u_mv_pred.read_stage[0]);
    assert (!u_original.u_mv_pred.read_stage_valid[1] || u_original.u_mv_pred.read_stage[1] == u_changed.u_mv_pred.read_stage[1]);
  end

  // Check facts of each copy alone
  always_comb begin
    assert (!u_original.upnb_write || u_original.upnb_enable);
    assert (u_original.satd_stage == {u_original.u_satd4.out_valid, u_original.u_satd4.valid_stage2, u_original.u_satd4.valid_stage1});
    assert (u_original.u_cand_in.src_address == {u_original.u_cand_in.source_slot, u_original.u_cand_in.head_beat});
    assert (u_original.u_cand_in.cand_address == (u_original.u_cand_in.head_slot ? 6'(u_original.u_cand_in.head_beat) + 6'd24 : 6'(u_original.u_cand_in.head_beat)));
    assert (!u_original.u_cand_in.cand_tready || u_original.u_cand_in.taking || u_original.u_cand_in.drop_mode);
    assert (!(u_original.u_cand_in.cand_tready && u_original.u_cand_in.in_valid) || (u_original.u_cand_in.taking && !u_original.u_cand_in.mb_seek));
    assert (read_pending[0] == u_original.u_cand_in.pipe_valid);

    assert (!u_changed.upnb_write || u_changed.upnb_enable);
    assert (u_changed.satd_stage == {u_changed.u_satd4.out_valid, u_changed.u_satd4.valid_stage2, u_changed.u_satd4.valid_stage1});
    assert (u_changed.u_cand_in.src_address == {u_changed.u_cand_in.source_slot, u_changed.u_cand_in.head_beat});
    assert (u_changed.u_cand_in.cand_address == (u_changed.u_cand_in.head_slot ? 6'(u_changed.u_cand_in.head_beat) + 6'd24 : 6'(u_changed.u_cand_in.head_beat)));
    assert (!u_changed.u_cand_in.cand_tready || u_changed.u_cand_in.taking || u_changed.u_cand_in.drop_mode);
    assert (!(u_changed.u_cand_in.cand_tready && u_changed.u_cand_in.in_valid) || (u_changed.u_cand_in.taking && !u_changed.u_cand_in.mb_seek));
    assert (read_pending[0] == u_changed.u_cand_in.pipe_valid);
  end

`ifdef EVERY_CYCLE
  // Compare a read stage of the vector predictor in every cycle, which must
  // fail: it follows the memory access in every cycle that its copy's clock
  // runs
  always_comb begin
    assert (u_original.u_mv_pred.read_stage[0] == u_changed.u_mv_pred.read_stage[0]);
    assert (u_original.u_mv_pred.read_stage[1] == u_changed.u_mv_pred.read_stage[1]);
  end
`endif

endmodule
