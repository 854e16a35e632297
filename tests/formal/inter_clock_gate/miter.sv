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

endmodule
