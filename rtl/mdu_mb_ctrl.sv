// Macroblock control and memory arbitration
module mdu_mb_ctrl
  import mdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Source slots
  input  logic [1:0]           slot_full,
  input  mb_header_t           slot_header [2],
  input  mb_settings_t         slot_settings [2],
  output logic [1:0]           slot_release,

  // Macroblock in process
  output logic                 mb_start,
  output mb_header_t           mb_header,
  output mb_settings_t         mb_settings,
  output logic                 mb_slot,
  output logic                 mb_lvl_intra,

  // Unit results
  input  logic                 intra_done,
  input  logic                 inter_done,
  input  logic                 inter_valid,
  input  logic                 best_slot,
  input  logic [2:0]           best_shape,
  input  logic                 decision_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  mb_result_t           decision,
  /* verilator lint_on UNUSEDSIGNAL */

  // Inter blocks into the transform loop
  output logic                 inter_cmd_valid,
  output loop_cmd_t            inter_cmd,
  input  logic                 inter_cmd_ready,

  // Source memory clients, the loop first and the source input last
  input  logic                 loop_src_req,
  input  logic                 loop_src_write,
  input  logic [5:0]           loop_src_address,
  input  logic [127:0]         loop_src_write_data,
  input  logic [1:0]           loop_src_mask,
  output logic                 loop_src_grant,
  output logic                 loop_src_read_valid,
  input  logic                 intra_src_req,
  input  logic [5:0]           intra_src_address,
  input  logic [1:0]           intra_src_mask,
  output logic                 intra_src_grant,
  output logic                 intra_src_read_valid,
  input  logic                 rec_src_req,
  input  logic [5:0]           rec_src_address,
  output logic                 rec_src_grant,
  output logic                 rec_src_read_valid,
  input  logic                 inter_src_req,
  input  logic [5:0]           inter_src_address,
  output logic                 inter_src_grant,
  output logic                 inter_src_read_valid,
  input  logic                 src_in_req,
  input  logic [5:0]           src_in_address,
  input  logic [127:0]         src_in_write_data,
  input  logic [1:0]           src_in_mask,
  output logic                 src_in_grant,

  // Source memories, 0 low and 1 high pixels
  output logic [1:0]           src_mem_enable,
  output logic [1:0]           src_mem_write,
  output logic [1:0][5:0]      src_mem_address,
  output logic [1:0][63:0]     src_mem_write_data,

  // Candidate memory clients, highest priority first
  input  logic                 loop_cand_req,
  input  logic                 loop_cand_write,
  input  logic [5:0]           loop_cand_address,
  input  logic [127:0]         loop_cand_write_data,
  input  logic [1:0]           loop_cand_mask,
  output logic                 loop_cand_grant,
  output logic                 loop_cand_read_valid,
  input  logic                 rec_cand_req,
  input  logic [5:0]           rec_cand_address,
  output logic                 rec_cand_grant,
  output logic                 rec_cand_read_valid,
  input  logic                 inter_cand_req,
  input  logic [5:0]           inter_cand_address,
  input  logic [127:0]         inter_cand_write_data,
  output logic                 inter_cand_grant,

  // Candidate memories, 0 low and 1 high pixels
  output logic [1:0]           cand_mem_enable,
  output logic [1:0]           cand_mem_write,
  output logic [1:0][5:0]      cand_mem_address,
  output logic [1:0][63:0]     cand_mem_write_data,

  // Levels memory clients
  input  logic                 loop_lvl_req,
  input  logic                 loop_lvl_select,
  input  logic [7:0]           loop_lvl_address,
  input  logic [31:0]          loop_lvl_write_data,
  output logic                 loop_lvl_grant,
  input  logic                 ent_lvl_req,
  input  logic                 ent_lvl_select,
  input  logic [7:0]           ent_lvl_address,
  output logic                 ent_lvl_grant,
  output logic [31:0]          ent_lvl_read_data,
  output logic                 ent_lvl_read_valid,

  // Levels memories
  output logic [1:0]           lvl_mem_enable,
  output logic [1:0]           lvl_mem_write,
  output logic [1:0][7:0]      lvl_mem_address,
  output logic [1:0][31:0]     lvl_mem_write_data,
  input  logic [1:0][31:0]     lvl_mem_read_data
);

  localparam int SRC_CLIENTS  = 5;
  localparam int CAND_CLIENTS = 3;
  localparam int LVL_CLIENTS  = 2;

  logic       active;
  logic       held_lvl;
  logic       start_ready;
  logic       intra_seen;
  logic       inter_seen;
  logic       inter_found;
  logic       cand_slot;
  logic       cand_skip;
  logic       commands_sent;
  logic [2:0] command_block;

  // Take the slots in turn, as the source input fills them
  assign start_ready = !active && slot_full[!mb_slot];

  // Schedule the macroblock. Slot 1 counts as the last started after a
  // reset, so that slot 0, which the source input fills first, goes first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      mb_start     <= 1'b0;
      mb_slot      <= 1'b1;
      mb_lvl_intra <= 1'b1;
      held_lvl     <= 1'b0;
    end else begin
      mb_start <= start_ready;
      if (start_ready) begin
        active       <= 1'b1;
        mb_slot      <= !mb_slot;
        mb_lvl_intra <= !held_lvl;
      end

      // Hold the winner's levels for the entropy output
      if (decision_valid) begin
        active <= 1'b0;
        if (decision.intra) begin
          held_lvl <= mb_lvl_intra;
        end
      end
    end
  end

  // Copy the slot's header and settings
  always_ff @(posedge clk) begin
    if (start_ready) begin
      mb_header   <= slot_header[!mb_slot];
      mb_settings <= slot_settings[!mb_slot];
    end
  end

  // Release the slot on the decision
  always_comb begin
    slot_release = 2'b00;
    slot_release[mb_slot] = decision_valid;
  end

  // Collect the search results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intra_seen  <= 1'b0;
      inter_seen  <= 1'b0;
      inter_found <= 1'b0;
      cand_slot   <= 1'b0;
    end else if (mb_start) begin
      intra_seen  <= 1'b0;
      inter_seen  <= 1'b0;
      inter_found <= 1'b0;
    end else begin
      if (intra_done) begin
        intra_seen <= 1'b1;
      end
      if (inter_done) begin
        inter_seen  <= 1'b1;
        inter_found <= inter_valid;
        cand_slot   <= best_slot;
      end
    end
  end

  // Mark a skip winner, whose blocks are sent with their levels forced to zero
  always_ff @(posedge clk) begin
    if (inter_done) begin
      cand_skip <= best_shape == SHAPE_SKIP;
    end
  end

  // Send the best candidate's six blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inter_cmd_valid <= 1'b0;
      commands_sent   <= 1'b0;
      command_block   <= 3'd0;
    end else if (mb_start) begin
      inter_cmd_valid <= 1'b0;
      commands_sent   <= 1'b0;
      command_block   <= 3'd0;
    end else if (inter_cmd_valid) begin
      if (inter_cmd_ready) begin
        if (command_block == 3'd5) begin
          inter_cmd_valid <= 1'b0;
          commands_sent   <= 1'b1;
        end else begin
          command_block <= command_block + 3'd1;
        end
      end
    end else if (intra_seen && inter_seen && inter_found && !commands_sent) begin
      inter_cmd_valid <= 1'b1;
    end
  end

  always_comb begin
    inter_cmd.intra      = 1'b0;
    inter_cmd.block      = command_block;
    inter_cmd.qp         = mb_header.qp;
    inter_cmd.scan_field = mb_settings.scan_field;
    inter_cmd.src_slot   = mb_slot;
    inter_cmd.cand_slot  = cand_slot;
    inter_cmd.lvl_mem    = held_lvl;
    inter_cmd.zero_levels = cand_skip;
  end

  // Source pair clients in priority order
  logic [SRC_CLIENTS-1:0]            src_request;
  logic [SRC_CLIENTS-1:0]            src_writing;
  logic [SRC_CLIENTS-1:0][1:0]       src_claim;
  logic [SRC_CLIENTS-1:0][5:0]       src_where;
  logic [SRC_CLIENTS-1:0][127:0]     src_data;
  logic [SRC_CLIENTS-1:0]            src_granted;
  logic [SRC_CLIENTS-2:0]            src_read_stage;
  logic [SRC_CLIENTS-2:0]            src_read_done;
  logic                              inter_turn;

  // Alternate the intra search and the candidate reads while both ask. A
  // fixed order either way costs the rate, since the intra search sets the
  // pace at three lanes and the comparisons do at five.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inter_turn <= 1'b0;
    end else if (intra_src_grant) begin
      inter_turn <= 1'b1;
    end else if (inter_src_grant) begin
      inter_turn <= 1'b0;
    end
  end

  // Place the reconstruction output's reads after the candidate reads, since
  // they only feed the output of the previous macroblock
  assign src_request = {src_in_req, rec_src_req, inter_src_req, intra_src_req & ~(inter_turn & inter_src_req),
                        loop_src_req};
  assign src_writing = {1'b1, 1'b0, 1'b0, 1'b0, loop_src_write};
  assign src_claim   = {src_in_mask, 2'b11, 2'b11, intra_src_mask, loop_src_mask};
  assign src_where   = {src_in_address, rec_src_address, inter_src_address, intra_src_address, loop_src_address};
  assign src_data    = {src_in_write_data, 128'd0, 128'd0, 128'd0, loop_src_write_data};

  // Grant a client when no higher one wants any of its macros
  always_comb begin
    logic [1:0] taken;
    taken = 2'b00;
    for (int client = 0; client < SRC_CLIENTS; client++) begin
      src_granted[client] = src_request[client] && ((src_claim[client] & taken) == 2'b00);
      if (src_request[client]) begin
        taken = taken | src_claim[client];
      end
    end
  end

  // Drive each source macro from its granted client, one-hot AND-OR
  always_comb begin
    src_mem_enable     = '0;
    src_mem_write      = '0;
    src_mem_address    = '0;
    src_mem_write_data = '0;
    for (int client = 0; client < SRC_CLIENTS; client++) begin
      logic [1:0]   claim;
      logic [127:0] data;
      claim = src_claim[client];
      data  = src_data[client];
      for (int half = 0; half < 2; half++) begin
        logic selected;
        selected = src_granted[client] && claim[half];
        src_mem_enable[half]     = src_mem_enable[half] | selected;
        src_mem_write[half]      = src_mem_write[half] | (selected & src_writing[client]);
        src_mem_address[half]    = src_mem_address[half] | ({6{selected}} & src_where[client]);
        src_mem_write_data[half] = src_mem_write_data[half] | ({64{selected}} & data[64 * half +: 64]);
      end
    end
  end

  assign loop_src_grant  = src_granted[0];
  assign intra_src_grant = src_granted[1];
  assign inter_src_grant = src_granted[2];
  assign rec_src_grant   = src_granted[3];
  assign src_in_grant    = src_granted[4];

  // Mark source read data two cycles after the grant, the source input only writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_read_stage <= '0;
      src_read_done  <= '0;
    end else begin
      src_read_stage <= src_granted[SRC_CLIENTS-2:0] & ~src_writing[SRC_CLIENTS-2:0];
      src_read_done  <= src_read_stage;
    end
  end

  assign loop_src_read_valid  = src_read_done[0];
  assign intra_src_read_valid = src_read_done[1];
  assign inter_src_read_valid = src_read_done[2];
  assign rec_src_read_valid   = src_read_done[3];

  // Candidate pair clients in priority order
  logic [CAND_CLIENTS-1:0]           cand_request;
  logic [CAND_CLIENTS-1:0]           cand_writing;
  logic [CAND_CLIENTS-1:0][1:0]      cand_claim;
  logic [CAND_CLIENTS-1:0][5:0]      cand_where;
  logic [CAND_CLIENTS-1:0][127:0]    cand_data;
  logic [CAND_CLIENTS-1:0]           cand_granted;
  logic [CAND_CLIENTS-2:0]           cand_read_stage;
  logic [CAND_CLIENTS-2:0]           cand_read_done;

  assign cand_request = {inter_cand_req, rec_cand_req, loop_cand_req};
  assign cand_writing = {1'b1, 1'b0, loop_cand_write};
  assign cand_claim   = {2'b11, 2'b11, loop_cand_mask};
  assign cand_where   = {inter_cand_address, rec_cand_address, loop_cand_address};
  assign cand_data    = {inter_cand_write_data, 128'd0, loop_cand_write_data};

  always_comb begin
    logic [1:0] taken;
    taken = 2'b00;
    for (int client = 0; client < CAND_CLIENTS; client++) begin
      cand_granted[client] = cand_request[client] && ((cand_claim[client] & taken) == 2'b00);
      if (cand_request[client]) begin
        taken = taken | cand_claim[client];
      end
    end
  end

  always_comb begin
    cand_mem_enable     = '0;
    cand_mem_write      = '0;
    cand_mem_address    = '0;
    cand_mem_write_data = '0;
    for (int client = 0; client < CAND_CLIENTS; client++) begin
      logic [1:0]   claim;
      logic [127:0] data;
      claim = cand_claim[client];
      data  = cand_data[client];
      for (int half = 0; half < 2; half++) begin
        logic selected;
        selected = cand_granted[client] && claim[half];
        cand_mem_enable[half]     = cand_mem_enable[half] | selected;
        cand_mem_write[half]      = cand_mem_write[half] | (selected & cand_writing[client]);
        cand_mem_address[half]    = cand_mem_address[half] | ({6{selected}} & cand_where[client]);
        cand_mem_write_data[half] = cand_mem_write_data[half] | ({64{selected}} & data[64 * half +: 64]);
      end
    end
  end

  assign loop_cand_grant  = cand_granted[0];
  assign rec_cand_grant   = cand_granted[1];
  assign inter_cand_grant = cand_granted[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_read_stage <= '0;
      cand_read_done  <= '0;
    end else begin
      cand_read_stage <= cand_granted[CAND_CLIENTS-2:0] & ~cand_writing[CAND_CLIENTS-2:0];
      cand_read_done  <= cand_read_stage;
    end
  end

  assign loop_cand_read_valid = cand_read_done[0];
  assign rec_cand_read_valid  = cand_read_done[1];

  // Levels memories, the loop's writer before the entropy output
  logic [LVL_CLIENTS-1:0]            lvl_request;
  logic [LVL_CLIENTS-1:0]            lvl_writing;
  logic [LVL_CLIENTS-1:0][1:0]       lvl_claim;
  logic [LVL_CLIENTS-1:0][7:0]       lvl_where;
  logic [LVL_CLIENTS-1:0]            lvl_granted;
  logic                              lvl_read_stage;
  logic                              lvl_select_stage;
  logic                              lvl_select_done;

  assign lvl_request = {ent_lvl_req, loop_lvl_req};
  assign lvl_writing = {1'b0, 1'b1};
  assign lvl_claim   = {{ent_lvl_select, !ent_lvl_select}, {loop_lvl_select, !loop_lvl_select}};
  assign lvl_where   = {ent_lvl_address, loop_lvl_address};

  always_comb begin
    logic [1:0] taken;
    taken = 2'b00;
    for (int client = 0; client < LVL_CLIENTS; client++) begin
      lvl_granted[client] = lvl_request[client] && ((lvl_claim[client] & taken) == 2'b00);
      if (lvl_request[client]) begin
        taken = taken | lvl_claim[client];
      end
    end
  end

  always_comb begin
    lvl_mem_enable     = '0;
    lvl_mem_write      = '0;
    lvl_mem_address    = '0;
    lvl_mem_write_data = '0;
    for (int client = 0; client < LVL_CLIENTS; client++) begin
      logic [1:0] claim;
      claim = lvl_claim[client];
      for (int memory = 0; memory < 2; memory++) begin
        logic selected;
        selected = lvl_granted[client] && claim[memory];
        lvl_mem_enable[memory]  = lvl_mem_enable[memory] | selected;
        lvl_mem_write[memory]   = lvl_mem_write[memory] | (selected & lvl_writing[client]);
        lvl_mem_address[memory] = lvl_mem_address[memory] | ({8{selected}} & lvl_where[client]);
      end
    end
    for (int memory = 0; memory < 2; memory++) begin
      lvl_mem_write_data[memory] = loop_lvl_write_data;
    end
  end

  assign loop_lvl_grant = lvl_granted[0];
  assign ent_lvl_grant  = lvl_granted[1];

  // Return the read memory's word to the entropy output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lvl_read_stage     <= 1'b0;
      ent_lvl_read_valid <= 1'b0;
    end else begin
      lvl_read_stage     <= lvl_granted[1];
      ent_lvl_read_valid <= lvl_read_stage;
    end
  end

  always_ff @(posedge clk) begin
    lvl_select_stage <= ent_lvl_select;
    lvl_select_done  <= lvl_select_stage;
  end

  assign ent_lvl_read_data = lvl_mem_read_data[lvl_select_done];

endmodule
