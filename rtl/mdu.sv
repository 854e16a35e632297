// Macroblock mode-decision unit
module mdu #(
  parameter int INTRA_LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // Source macroblocks
  input  logic [63:0]  src_tdata,
  input  logic         src_tvalid,
  input  logic         src_tlast,
  output logic         src_tready,

  // Inter candidates
  input  logic [127:0] cand_tdata,
  input  logic [63:0]  cand_tuser,
  input  logic         cand_tvalid,
  output logic         cand_tready,

  // Entropy coder
  output logic [63:0]  ent_tdata,
  output logic         ent_tvalid,
  output logic         ent_tlast,
  input  logic         ent_tready,

  // Deblocking
  output logic [127:0] rec_tdata,
  output logic         rec_tvalid,
  output logic         rec_tlast,
  input  logic         rec_tready,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  import mdu_pkg::*;

  // Resets
  logic core_rst_n;
  logic port_rst_n;

  mdu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  mdu_reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n)
  );

  // Register port and settings
  logic         core_access;
  logic         core_write;
  logic [7:0]   core_address;
  logic [31:0]  core_write_data;
  logic [31:0]  core_read_data;
  mb_settings_t settings;

  mdu_reg_cdc u_reg_cdc (
    .reg_clk         (reg_clk),
    .reg_rst_n       (port_rst_n),
    .reg_req         (reg_req),
    .reg_wr          (reg_wr),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_access     (core_access),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_read_data  (core_read_data)
  );

  // Source slots
  logic [1:0]   slot_full;
  mb_header_t   slot_header [2];
  mb_settings_t slot_settings [2];
  logic [1:0]   slot_release;
  logic         resync;

  // Macroblock in process
  logic         mb_start;
  mb_header_t   mb_header;
  mb_settings_t mb_settings;
  logic         mb_slot;
  logic         mb_lvl_intra;

  // Decision
  logic         decision_valid;
  mb_result_t   decision;
  logic         ent_ready;
  logic         rec_ready;

  // Intra result
  logic            intra_busy;
  logic            intra_done;
  logic [3:0][2:0] intra_luma_mode;
  logic [1:0]      intra_chroma_mode;
  logic [7:0]      intra_mode_bits;
  logic [19:0]     intra_satd;

  // Best candidate
  logic               inter_busy;
  logic               inter_done;
  logic               inter_valid;
  logic               best_slot;
  logic [2:0]         best_shape;
  logic [19:0]        best_satd;
  logic [15:0]        best_side_bits;
  part_motion_t [3:0] best_motion;

  // Upper macroblock's modes
  logic            upper_valid;
  logic            upper_intra;
  logic [1:0][2:0] upper_mode;

  // Transform loop traffic
  logic            loop_busy;
  logic            intra_cmd_valid;
  loop_cmd_t       intra_cmd;
  logic            intra_cmd_ready;
  logic            intra_column_valid;
  logic [63:0]     intra_column_source;
  logic [63:0]     intra_column_prediction;
  logic            intra_column_ready;
  logic            inter_cmd_valid;
  loop_cmd_t       inter_cmd;
  logic            inter_cmd_ready;
  logic            rec_valid;
  rec_tag_t        rec_tag;
  logic [63:0]     rec_column;
  logic [4:0]      rec_busy;
  logic [1:0]      ent_busy;

  // Estimators, 0 intra and 1 inter
  logic [1:0]        est_busy;
  logic [1:0]        est_valid;
  logic [1:0]        est_intra;
  logic [1:0][2:0]   est_block;
  logic [1:0][63:0]  est_mask;
  logic [1:0][5:0]   est_index;
  logic [1:0][11:0]  est_level;
  logic [1:0]        est_done;
  logic              loop_stores_done;
  logic [1:0]        est_result_valid;
  logic [1:0]        est_result_intra;
  logic [1:0][2:0]   est_result_block;
  logic [1:0]        est_result_coded;
  logic [1:0][5:0]   est_result_last;
  logic [1:0][11:0]  est_result_bits;

  // Source memory clients
  logic         loop_src_req;
  logic         loop_src_write;
  logic [5:0]   loop_src_address;
  logic [127:0] loop_src_write_data;
  logic [1:0]   loop_src_mask;
  logic         loop_src_grant;
  logic         loop_src_read_valid;
  logic         intra_src_req;
  logic [5:0]   intra_src_address;
  logic [1:0]   intra_src_mask;
  logic         intra_src_grant;
  logic         intra_src_read_valid;
  logic         rec_src_req;
  logic [5:0]   rec_src_address;
  logic         rec_src_grant;
  logic         rec_src_read_valid;
  logic         inter_src_req;
  logic [5:0]   inter_src_address;
  logic         inter_src_grant;
  logic         inter_src_read_valid;
  logic         src_in_req;
  logic [5:0]   src_in_address;
  logic [127:0] src_in_write_data;
  logic [1:0]   src_in_mask;
  logic         src_in_grant;
  logic [127:0] src_read_data;

  // Candidate memory clients
  logic         loop_cand_req;
  logic         loop_cand_write;
  logic [5:0]   loop_cand_address;
  logic [127:0] loop_cand_write_data;
  logic [1:0]   loop_cand_mask;
  logic         loop_cand_grant;
  logic         loop_cand_read_valid;
  logic         rec_cand_req;
  logic [5:0]   rec_cand_address;
  logic         rec_cand_grant;
  logic         rec_cand_read_valid;
  logic         inter_cand_req;
  logic [5:0]   inter_cand_address;
  logic [127:0] inter_cand_write_data;
  logic         inter_cand_grant;
  logic [127:0] cand_read_data;

  // Levels memory clients
  logic         loop_lvl_req;
  logic         loop_lvl_select;
  logic [7:0]   loop_lvl_address;
  logic [31:0]  loop_lvl_write_data;
  logic         loop_lvl_grant;
  logic         ent_lvl_req;
  logic         ent_lvl_select;
  logic [7:0]   ent_lvl_address;
  logic         ent_lvl_grant;
  logic [31:0]  ent_lvl_read_data;
  logic         ent_lvl_read_valid;

  // Memory pins
  logic [1:0]       src_mem_enable;
  logic [1:0]       src_mem_write;
  logic [1:0][5:0]  src_mem_address;
  logic [1:0][63:0] src_mem_write_data;
  logic [1:0][63:0] src_mem_read_data;
  logic [1:0]       cand_mem_enable;
  logic [1:0]       cand_mem_write;
  logic [1:0][5:0]  cand_mem_address;
  logic [1:0][63:0] cand_mem_write_data;
  logic [1:0][63:0] cand_mem_read_data;
  logic [1:0]       lvl_mem_enable;
  logic [1:0]       lvl_mem_write;
  logic [1:0][7:0]  lvl_mem_address;
  logic [1:0][31:0] lvl_mem_write_data;
  logic [1:0][31:0] lvl_mem_read_data;
  logic             uprow_luma_enable;
  logic             uprow_luma_write;
  logic [7:0]       uprow_luma_address;
  logic [63:0]      uprow_luma_write_data;
  logic [63:0]      uprow_luma_read_data;
  logic             uprow_chroma_enable;
  logic             uprow_chroma_write;
  logic [7:0]       uprow_chroma_address;
  logic [63:0]      uprow_chroma_write_data;
  logic [63:0]      uprow_chroma_read_data;
  logic             upnb_enable;
  logic             upnb_write;
  logic [7:0]       upnb_address;
  logic [63:0]      upnb_write_data;
  logic [63:0]      upnb_read_data;

  // Gated unit clocks
  logic intra_clk;
  logic loop_clk;
  logic inter_clk;
  logic est_intra_clk;
  logic est_inter_clk;
  logic intra_clock_enable;
  logic loop_clock_enable;
  logic inter_clock_enable;

  // Wake the gated units after a reset
  // Their registers leave reset only on clock edges, so every gate stays open
  // for the first cycles after the core reset ends.
  logic [3:0] gate_wake;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_wake <= '1;
    end else begin
      gate_wake <= {gate_wake[2:0], 1'b0};
    end
  end

  // Open each gate on the unit's busy or any of its input strobes
  // A gate's clock pin sits at the top of its branch, ahead of the registers
  // that drive the enable, so the enable must come from flip-flops with
  // little logic. Memory grants are therefore covered by the requests that
  // the units hold in flip-flops. The candidate input raises its ready only
  // while it is busy, so no candidate pin reaches a gate.
  assign intra_clock_enable = intra_busy
                            | gate_wake[3]
                            | mb_start
                            | rec_valid
                            | decision_valid
                            | upper_valid
                            | intra_src_req
                            | intra_src_read_valid;

  assign loop_clock_enable = loop_busy
                           | gate_wake[3]
                           | intra_cmd_valid
                           | intra_column_valid
                           | inter_cmd_valid
                           | (|est_done)
                           | loop_src_req
                           | loop_src_read_valid
                           | loop_cand_req
                           | loop_cand_read_valid
                           | loop_lvl_req;

  assign inter_clock_enable = inter_busy
                            | gate_wake[3]
                            | mb_start
                            | decision_valid
                            | inter_src_req
                            | inter_src_read_valid
                            | inter_cand_req;

  mdu_clock_gate u_intra_gate (
    .clk         (clk),
    .enable      (intra_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (intra_clk)
  );

  mdu_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  mdu_clock_gate u_inter_gate (
    .clk         (clk),
    .enable      (inter_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (inter_clk)
  );

  mdu_clock_gate u_est_intra_gate (
    .clk         (clk),
    .enable      (est_busy[0] | est_valid[0] | gate_wake[3]),
    .test_enable (scan_en),
    .gated_clk   (est_intra_clk)
  );

  mdu_clock_gate u_est_inter_gate (
    .clk         (clk),
    .enable      (est_busy[1] | est_valid[1] | gate_wake[3]),
    .test_enable (scan_en),
    .gated_clk   (est_inter_clk)
  );

  // Register file
  mdu_regs u_regs (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .access     (core_access),
    .write      (core_write),
    .address    (core_address),
    .write_data (core_write_data),
    .read_data  (core_read_data),
    .settings   (settings),
    .mb_decided (decision_valid),
    .resync     (resync)
  );

  // Source input
  mdu_src_in u_src_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_rst_n      (port_rst_n),
    .src_tdata      (src_tdata),
    .src_tvalid     (src_tvalid),
    .src_tlast      (src_tlast),
    .src_tready     (src_tready),
    .settings       (settings),
    .slot_full      (slot_full),
    .slot_header    (slot_header),
    .slot_settings  (slot_settings),
    .slot_release   (slot_release),
    .resync         (resync),
    .src_req        (src_in_req),
    .src_address    (src_in_address),
    .src_write_data (src_in_write_data),
    .src_mask       (src_in_mask),
    .src_grant      (src_in_grant)
  );

  // Inter cost
  mdu_inter_cost u_inter (
    .clk             (inter_clk),
    .rst_n           (core_rst_n),
    .busy            (inter_busy),
    .cand_tdata      (cand_tdata),
    .cand_tuser      (cand_tuser),
    .cand_tvalid     (cand_tvalid),
    .cand_tready     (cand_tready),
    .mb_start        (mb_start),
    .mb_header       (mb_header),
    .mb_settings     (mb_settings),
    .mb_slot         (mb_slot),
    .resync          (resync),
    .upnb_enable     (upnb_enable),
    .upnb_write      (upnb_write),
    .upnb_address    (upnb_address),
    .upnb_write_data (upnb_write_data),
    .upnb_read_data  (upnb_read_data),
    .upper_valid     (upper_valid),
    .upper_intra     (upper_intra),
    .upper_mode      (upper_mode),
    .src_req         (inter_src_req),
    .src_address     (inter_src_address),
    .src_grant       (inter_src_grant),
    .src_read_data   (src_read_data),
    .src_read_valid  (inter_src_read_valid),
    .cand_req        (inter_cand_req),
    .cand_address    (inter_cand_address),
    .cand_write_data (inter_cand_write_data),
    .cand_grant      (inter_cand_grant),
    .rec_busy        (rec_busy),
    .inter_done      (inter_done),
    .inter_valid     (inter_valid),
    .best_slot       (best_slot),
    .best_shape      (best_shape),
    .best_satd       (best_satd),
    .best_side_bits  (best_side_bits),
    .best_motion     (best_motion),
    .decision_valid  (decision_valid),
    .decision        (decision)
  );

  // Intra search
  mdu_intra_search #(
    .INTRA_LANES (INTRA_LANES)
  ) u_intra (
    .clk                     (intra_clk),
    .rst_n                   (core_rst_n),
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
    .src_req                 (intra_src_req),
    .src_address             (intra_src_address),
    .src_mask                (intra_src_mask),
    .src_grant               (intra_src_grant),
    .src_read_data           (src_read_data),
    .src_read_valid          (intra_src_read_valid),
    .loop_cmd_valid          (intra_cmd_valid),
    .loop_cmd                (intra_cmd),
    .loop_cmd_ready          (intra_cmd_ready),
    .loop_column_valid       (intra_column_valid),
    .loop_column_source      (intra_column_source),
    .loop_column_prediction  (intra_column_prediction),
    .loop_column_ready       (intra_column_ready),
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

  // Transform loop
  mdu_xform_loop u_loop (
    .clk                  (loop_clk),
    .rst_n                (core_rst_n),
    .busy                 (loop_busy),
    .intra_cmd_valid      (intra_cmd_valid),
    .intra_cmd            (intra_cmd),
    .intra_cmd_ready      (intra_cmd_ready),
    .intra_column_valid      (intra_column_valid),
    .intra_column_source     (intra_column_source),
    .intra_column_prediction (intra_column_prediction),
    .intra_column_ready      (intra_column_ready),
    .inter_cmd_valid      (inter_cmd_valid),
    .inter_cmd            (inter_cmd),
    .inter_cmd_ready      (inter_cmd_ready),
    .src_req              (loop_src_req),
    .src_write            (loop_src_write),
    .src_address          (loop_src_address),
    .src_write_data       (loop_src_write_data),
    .src_mask             (loop_src_mask),
    .src_grant            (loop_src_grant),
    .src_read_data        (src_read_data),
    .src_read_valid       (loop_src_read_valid),
    .cand_req             (loop_cand_req),
    .cand_write           (loop_cand_write),
    .cand_address         (loop_cand_address),
    .cand_write_data      (loop_cand_write_data),
    .cand_mask            (loop_cand_mask),
    .cand_grant           (loop_cand_grant),
    .cand_read_data       (cand_read_data),
    .cand_read_valid      (loop_cand_read_valid),
    .lvl_req              (loop_lvl_req),
    .lvl_select           (loop_lvl_select),
    .lvl_address          (loop_lvl_address),
    .lvl_write_data       (loop_lvl_write_data),
    .lvl_grant            (loop_lvl_grant),
    .rec_busy             (rec_busy),
    .ent_busy             (ent_busy),
    .rec_valid            (rec_valid),
    .rec_tag              (rec_tag),
    .rec_column           (rec_column),
    .est_valid            (est_valid),
    .est_intra            (est_intra),
    .est_block            (est_block),
    .est_mask             (est_mask),
    .est_index            (est_index),
    .est_level            (est_level),
    .est_done             (est_done),
    .stores_done          (loop_stores_done)
  );

  // Bit estimators
  mdu_vlc_est u_est_intra (
    .clk          (est_intra_clk),
    .rst_n        (core_rst_n),
    .busy         (est_busy[0]),
    .block_valid  (est_valid[0]),
    .block_intra  (est_intra[0]),
    .block        (est_block[0]),
    .mask         (est_mask[0]),
    .index        (est_index[0]),
    .level        (est_level[0]),
    .block_done   (est_done[0]),
    .result_valid (est_result_valid[0]),
    .result_intra (est_result_intra[0]),
    .result_block (est_result_block[0]),
    .result_coded (est_result_coded[0]),
    .result_last  (est_result_last[0]),
    .result_bits  (est_result_bits[0])
  );

  mdu_vlc_est u_est_inter (
    .clk          (est_inter_clk),
    .rst_n        (core_rst_n),
    .busy         (est_busy[1]),
    .block_valid  (est_valid[1]),
    .block_intra  (est_intra[1]),
    .block        (est_block[1]),
    .mask         (est_mask[1]),
    .index        (est_index[1]),
    .level        (est_level[1]),
    .block_done   (est_done[1]),
    .result_valid (est_result_valid[1]),
    .result_intra (est_result_intra[1]),
    .result_block (est_result_block[1]),
    .result_coded (est_result_coded[1]),
    .result_last  (est_result_last[1]),
    .result_bits  (est_result_bits[1])
  );

  // Decision
  mdu_decide u_decide (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .mb_start          (mb_start),
    .mb_header         (mb_header),
    .mb_settings       (mb_settings),
    .mb_slot           (mb_slot),
    .mb_lvl_intra      (mb_lvl_intra),
    .intra_done        (intra_done),
    .intra_luma_mode   (intra_luma_mode),
    .intra_chroma_mode (intra_chroma_mode),
    .intra_mode_bits   (intra_mode_bits),
    .intra_satd        (intra_satd),
    .inter_done        (inter_done),
    .inter_valid       (inter_valid),
    .best_slot         (best_slot),
    .best_shape        (best_shape),
    .best_satd         (best_satd),
    .best_side_bits    (best_side_bits),
    .best_motion       (best_motion),
    .est_result_valid  (est_result_valid),
    .est_result_intra  (est_result_intra),
    .est_result_block  (est_result_block),
    .est_result_coded  (est_result_coded),
    .est_result_last   (est_result_last),
    .est_result_bits   (est_result_bits),
    .stores_done       (loop_stores_done),
    .decision_valid    (decision_valid),
    .decision          (decision),
    .ent_ready         (ent_ready),
    .rec_ready         (rec_ready)
  );

  // Outputs
  mdu_ent_out u_ent_out (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .result_valid   (decision_valid),
    .result         (decision),
    .result_ready   (ent_ready),
    .lvl_req        (ent_lvl_req),
    .lvl_select     (ent_lvl_select),
    .lvl_address    (ent_lvl_address),
    .lvl_grant      (ent_lvl_grant),
    .lvl_read_data  (ent_lvl_read_data),
    .lvl_read_valid (ent_lvl_read_valid),
    .ent_busy       (ent_busy),
    .ent_tdata      (ent_tdata),
    .ent_tvalid     (ent_tvalid),
    .ent_tlast      (ent_tlast),
    .ent_tready     (ent_tready)
  );

  mdu_rec_out u_rec_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .result_valid    (decision_valid),
    .result          (decision),
    .result_ready    (rec_ready),
    .src_req         (rec_src_req),
    .src_address     (rec_src_address),
    .src_grant       (rec_src_grant),
    .src_read_data   (src_read_data),
    .src_read_valid  (rec_src_read_valid),
    .cand_req        (rec_cand_req),
    .cand_address    (rec_cand_address),
    .cand_grant      (rec_cand_grant),
    .cand_read_data  (cand_read_data),
    .cand_read_valid (rec_cand_read_valid),
    .rec_busy        (rec_busy),
    .rec_tdata       (rec_tdata),
    .rec_tvalid      (rec_tvalid),
    .rec_tlast       (rec_tlast),
    .rec_tready      (rec_tready)
  );

  // Macroblock control and arbitration
  mdu_mb_ctrl u_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .slot_full            (slot_full),
    .slot_header          (slot_header),
    .slot_settings        (slot_settings),
    .slot_release         (slot_release),
    .mb_start             (mb_start),
    .mb_header            (mb_header),
    .mb_settings          (mb_settings),
    .mb_slot              (mb_slot),
    .mb_lvl_intra         (mb_lvl_intra),
    .intra_done           (intra_done),
    .inter_done           (inter_done),
    .inter_valid          (inter_valid),
    .best_slot            (best_slot),
    .best_shape           (best_shape),
    .decision_valid       (decision_valid),
    .decision             (decision),
    .inter_cmd_valid      (inter_cmd_valid),
    .inter_cmd            (inter_cmd),
    .inter_cmd_ready      (inter_cmd_ready),
    .loop_src_req         (loop_src_req),
    .loop_src_write       (loop_src_write),
    .loop_src_address     (loop_src_address),
    .loop_src_write_data  (loop_src_write_data),
    .loop_src_mask        (loop_src_mask),
    .loop_src_grant       (loop_src_grant),
    .loop_src_read_valid  (loop_src_read_valid),
    .intra_src_req        (intra_src_req),
    .intra_src_address    (intra_src_address),
    .intra_src_mask       (intra_src_mask),
    .intra_src_grant      (intra_src_grant),
    .intra_src_read_valid (intra_src_read_valid),
    .rec_src_req          (rec_src_req),
    .rec_src_address      (rec_src_address),
    .rec_src_grant        (rec_src_grant),
    .rec_src_read_valid   (rec_src_read_valid),
    .inter_src_req        (inter_src_req),
    .inter_src_address    (inter_src_address),
    .inter_src_grant      (inter_src_grant),
    .inter_src_read_valid (inter_src_read_valid),
    .src_in_req           (src_in_req),
    .src_in_address       (src_in_address),
    .src_in_write_data    (src_in_write_data),
    .src_in_mask          (src_in_mask),
    .src_in_grant         (src_in_grant),
    .src_mem_enable       (src_mem_enable),
    .src_mem_write        (src_mem_write),
    .src_mem_address      (src_mem_address),
    .src_mem_write_data   (src_mem_write_data),
    .loop_cand_req        (loop_cand_req),
    .loop_cand_write      (loop_cand_write),
    .loop_cand_address    (loop_cand_address),
    .loop_cand_write_data (loop_cand_write_data),
    .loop_cand_mask       (loop_cand_mask),
    .loop_cand_grant      (loop_cand_grant),
    .loop_cand_read_valid (loop_cand_read_valid),
    .rec_cand_req         (rec_cand_req),
    .rec_cand_address     (rec_cand_address),
    .rec_cand_grant       (rec_cand_grant),
    .rec_cand_read_valid  (rec_cand_read_valid),
    .inter_cand_req       (inter_cand_req),
    .inter_cand_address   (inter_cand_address),
    .inter_cand_write_data(inter_cand_write_data),
    .inter_cand_grant     (inter_cand_grant),
    .cand_mem_enable      (cand_mem_enable),
    .cand_mem_write       (cand_mem_write),
    .cand_mem_address     (cand_mem_address),
    .cand_mem_write_data  (cand_mem_write_data),
    .loop_lvl_req         (loop_lvl_req),
    .loop_lvl_select      (loop_lvl_select),
    .loop_lvl_address     (loop_lvl_address),
    .loop_lvl_write_data  (loop_lvl_write_data),
    .loop_lvl_grant       (loop_lvl_grant),
    .ent_lvl_req          (ent_lvl_req),
    .ent_lvl_select       (ent_lvl_select),
    .ent_lvl_address      (ent_lvl_address),
    .ent_lvl_grant        (ent_lvl_grant),
    .ent_lvl_read_data    (ent_lvl_read_data),
    .ent_lvl_read_valid   (ent_lvl_read_valid),
    .lvl_mem_enable       (lvl_mem_enable),
    .lvl_mem_write        (lvl_mem_write),
    .lvl_mem_address      (lvl_mem_address),
    .lvl_mem_write_data   (lvl_mem_write_data),
    .lvl_mem_read_data    (lvl_mem_read_data)
  );

  // Source memories, pixels 0 to 7 and 8 to 15
  mdu_sram_64x64 u_src0 (
    .clk        (clk),
    .enable     (src_mem_enable[0]),
    .write      (src_mem_write[0]),
    .address    (src_mem_address[0]),
    .write_data (src_mem_write_data[0]),
    .read_data  (src_mem_read_data[0])
  );

  mdu_sram_64x64 u_src1 (
    .clk        (clk),
    .enable     (src_mem_enable[1]),
    .write      (src_mem_write[1]),
    .address    (src_mem_address[1]),
    .write_data (src_mem_write_data[1]),
    .read_data  (src_mem_read_data[1])
  );

  assign src_read_data = {src_mem_read_data[1], src_mem_read_data[0]};

  // Candidate memories, pixels 0 to 7 and 8 to 15
  mdu_sram_64x64 u_cand0 (
    .clk        (clk),
    .enable     (cand_mem_enable[0]),
    .write      (cand_mem_write[0]),
    .address    (cand_mem_address[0]),
    .write_data (cand_mem_write_data[0]),
    .read_data  (cand_mem_read_data[0])
  );

  mdu_sram_64x64 u_cand1 (
    .clk        (clk),
    .enable     (cand_mem_enable[1]),
    .write      (cand_mem_write[1]),
    .address    (cand_mem_address[1]),
    .write_data (cand_mem_write_data[1]),
    .read_data  (cand_mem_read_data[1])
  );

  assign cand_read_data = {cand_mem_read_data[1], cand_mem_read_data[0]};

  // Levels memories
  mdu_sram_256x32 u_lvl0 (
    .clk        (clk),
    .enable     (lvl_mem_enable[0]),
    .write      (lvl_mem_write[0]),
    .address    (lvl_mem_address[0]),
    .write_data (lvl_mem_write_data[0]),
    .read_data  (lvl_mem_read_data[0])
  );

  mdu_sram_256x32 u_lvl1 (
    .clk        (clk),
    .enable     (lvl_mem_enable[1]),
    .write      (lvl_mem_write[1]),
    .address    (lvl_mem_address[1]),
    .write_data (lvl_mem_write_data[1]),
    .read_data  (lvl_mem_read_data[1])
  );

  // Upper row and upper neighbour memories
  mdu_sram_256x64 u_uprow_luma (
    .clk        (clk),
    .enable     (uprow_luma_enable),
    .write      (uprow_luma_write),
    .address    (uprow_luma_address),
    .write_data (uprow_luma_write_data),
    .read_data  (uprow_luma_read_data)
  );

  mdu_sram_256x64 u_uprow_chroma (
    .clk        (clk),
    .enable     (uprow_chroma_enable),
    .write      (uprow_chroma_write),
    .address    (uprow_chroma_address),
    .write_data (uprow_chroma_write_data),
    .read_data  (uprow_chroma_read_data)
  );

  mdu_sram_256x64 u_upnb (
    .clk        (clk),
    .enable     (upnb_enable),
    .write      (upnb_write),
    .address    (upnb_address),
    .write_data (upnb_write_data),
    .read_data  (upnb_read_data)
  );

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
