// Macroblock control testbench
`timescale 1ns/1ps

module mdu_mb_ctrl_tb;
  import mdu_pkg::*;

  localparam int MACROBLOCKS = 400;
  localparam int ARBITER_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;
  bit   schedule_phase = 1'b0;

  always #3.571 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic [1:0]   slot_full;
  mb_header_t   slot_header [2];
  mb_settings_t slot_settings [2];
  logic [1:0]   slot_release;
  logic         mb_start;
  mb_header_t   mb_header;
  mb_settings_t mb_settings;
  logic         mb_slot;
  logic         mb_lvl_intra;
  logic         intra_done;
  logic         inter_done;
  logic         inter_valid;
  logic         best_slot;
  logic [2:0]   best_shape;
  logic         decision_valid;
  mb_result_t   decision;
  logic         inter_cmd_valid;
  loop_cmd_t    inter_cmd;
  logic         inter_cmd_ready;

  // Source pair clients: 0 loop, 1 intra, 2 rec, 3 inter, 4 source input
  logic [4:0]         src_req;
  logic [4:0]         src_write;
  logic [4:0][5:0]    src_address;
  logic [4:0][127:0]  src_write_data;
  logic [4:0][1:0]    src_mask;
  logic [4:0]         src_grant;
  logic [3:0]         src_read_valid;
  logic [1:0]         src_mem_enable;
  logic [1:0]         src_mem_write;
  logic [1:0][5:0]    src_mem_address;
  logic [1:0][63:0]   src_mem_write_data;
  logic [1:0][63:0]   src_mem_read_data;

  // Candidate pair clients: 0 loop, 1 rec, 2 inter
  logic [2:0]         cand_req;
  logic [2:0]         cand_write;
  logic [2:0][5:0]    cand_address;
  logic [2:0][127:0]  cand_write_data;
  logic [2:0][1:0]    cand_mask;
  logic [2:0]         cand_grant;
  logic [1:0]         cand_read_valid;
  logic [1:0]         cand_mem_enable;
  logic [1:0]         cand_mem_write;
  logic [1:0][5:0]    cand_mem_address;
  logic [1:0][63:0]   cand_mem_write_data;
  logic [1:0][63:0]   cand_mem_read_data;

  // Levels clients: 0 loop writer, 1 entropy output
  logic [1:0]         lvl_req;
  logic [1:0]         lvl_select;
  logic [1:0][7:0]    lvl_address;
  logic [31:0]        lvl_write_data;
  logic [1:0]         lvl_grant;
  logic [31:0]        ent_lvl_read_data;
  logic               ent_lvl_read_valid;
  logic [1:0]         lvl_mem_enable;
  logic [1:0]         lvl_mem_write;
  logic [1:0][7:0]    lvl_mem_address;
  logic [1:0][31:0]   lvl_mem_write_data;
  logic [1:0][31:0]   lvl_mem_read_data;

  mdu_mb_ctrl dut (
    .clk                  (clk),
    .rst_n                (rst_n),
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
    .loop_src_req         (src_req[0]),
    .loop_src_write       (src_write[0]),
    .loop_src_address     (src_address[0]),
    .loop_src_write_data  (src_write_data[0]),
    .loop_src_mask        (src_mask[0]),
    .loop_src_grant       (src_grant[0]),
    .loop_src_read_valid  (src_read_valid[0]),
    .intra_src_req        (src_req[1]),
    .intra_src_address    (src_address[1]),
    .intra_src_mask       (src_mask[1]),
    .intra_src_grant      (src_grant[1]),
    .intra_src_read_valid (src_read_valid[1]),
    .rec_src_req          (src_req[2]),
    .rec_src_address      (src_address[2]),
    .rec_src_grant        (src_grant[2]),
    .rec_src_read_valid   (src_read_valid[2]),
    .inter_src_req        (src_req[3]),
    .inter_src_address    (src_address[3]),
    .inter_src_grant      (src_grant[3]),
    .inter_src_read_valid (src_read_valid[3]),
    .src_in_req           (src_req[4]),
    .src_in_address       (src_address[4]),
    .src_in_write_data    (src_write_data[4]),
    .src_in_mask          (src_mask[4]),
    .src_in_grant         (src_grant[4]),
    .src_mem_enable       (src_mem_enable),
    .src_mem_write        (src_mem_write),
    .src_mem_address      (src_mem_address),
    .src_mem_write_data   (src_mem_write_data),
    .loop_cand_req        (cand_req[0]),
    .loop_cand_write      (cand_write[0]),
    .loop_cand_address    (cand_address[0]),
    .loop_cand_write_data (cand_write_data[0]),
    .loop_cand_mask       (cand_mask[0]),
    .loop_cand_grant      (cand_grant[0]),
    .loop_cand_read_valid (cand_read_valid[0]),
    .rec_cand_req         (cand_req[1]),
    .rec_cand_address     (cand_address[1]),
    .rec_cand_grant       (cand_grant[1]),
    .rec_cand_read_valid  (cand_read_valid[1]),
    .inter_cand_req       (cand_req[2]),
    .inter_cand_address   (cand_address[2]),
    .inter_cand_write_data(cand_write_data[2]),
    .inter_cand_grant     (cand_grant[2]),
    .cand_mem_enable      (cand_mem_enable),
    .cand_mem_write       (cand_mem_write),
    .cand_mem_address     (cand_mem_address),
    .cand_mem_write_data  (cand_mem_write_data),
    .loop_lvl_req         (lvl_req[0]),
    .loop_lvl_select      (lvl_select[0]),
    .loop_lvl_address     (lvl_address[0]),
    .loop_lvl_write_data  (lvl_write_data),
    .loop_lvl_grant       (lvl_grant[0]),
    .ent_lvl_req          (lvl_req[1]),
    .ent_lvl_select       (lvl_select[1]),
    .ent_lvl_address      (lvl_address[1]),
    .ent_lvl_grant        (lvl_grant[1]),
    .ent_lvl_read_data    (ent_lvl_read_data),
    .ent_lvl_read_valid   (ent_lvl_read_valid),
    .lvl_mem_enable       (lvl_mem_enable),
    .lvl_mem_write        (lvl_mem_write),
    .lvl_mem_address      (lvl_mem_address),
    .lvl_mem_write_data   (lvl_mem_write_data),
    .lvl_mem_read_data    (lvl_mem_read_data)
  );

  // Memories behind the arbiters
  for (genvar half = 0; half < 2; half++) begin : g_memory
    mdu_sram_64x64 u_src (
      .clk        (clk),
      .enable     (src_mem_enable[half]),
      .write      (src_mem_write[half]),
      .address    (src_mem_address[half]),
      .write_data (src_mem_write_data[half]),
      .read_data  (src_mem_read_data[half])
    );

    mdu_sram_64x64 u_cand (
      .clk        (clk),
      .enable     (cand_mem_enable[half]),
      .write      (cand_mem_write[half]),
      .address    (cand_mem_address[half]),
      .write_data (cand_mem_write_data[half]),
      .read_data  (cand_mem_read_data[half])
    );

    mdu_sram_256x32 u_lvl (
      .clk        (clk),
      .enable     (lvl_mem_enable[half]),
      .write      (lvl_mem_write[half]),
      .address    (lvl_mem_address[half]),
      .write_data (lvl_mem_write_data[half]),
      .read_data  (lvl_mem_read_data[half])
    );
  end

  // Report a mismatch
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Shadow contents of each macro
  logic [63:0] src_shadow  [2][64];
  logic [63:0] cand_shadow [2][64];
  logic [31:0] lvl_shadow  [2][256];
  bit          src_known   [2][64];
  bit          cand_known  [2][64];
  bit          lvl_known   [2][256];

  // Expected read data, queued at the grant
  typedef struct {
    int           due;
    logic [1:0]   mask;
    logic [127:0] data;
    logic [1:0]   known;
  } pending_read_t;

  pending_read_t src_expect  [4][$];
  pending_read_t cand_expect [2][$];
  pending_read_t lvl_expect  [$];

  int src_grants  [5];
  int cand_grants [3];
  int lvl_grants  [2];
  int src_split  = 0;
  int intra_yielded = 0;
  localparam int SRC_ORDER [5] = '{0, 1, 3, 2, 4};
  int intra_first = 0;
  bit inter_turn = 1'b0;
  int lvl_parallel  = 0;

  // Drive random requests, each held until its grant
  bit traffic_on = 1'b0;

  initial begin
    src_req  = '0;
    cand_req = '0;
    lvl_req  = '0;
    src_write = '0;
    cand_write = '0;
    src_address = '0;
    cand_address = '0;
    lvl_address = '0;
    src_mask = '0;
    cand_mask = '0;
    lvl_select = '0;
    src_write_data = '0;
    cand_write_data = '0;
    lvl_write_data = '0;
  end

  function automatic logic [1:0] random_mask();
    case ($urandom_range(0, 2))
      0:       return 2'b01;
      1:       return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  function automatic logic [127:0] random_wide();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  always @(posedge clk) begin
    if (traffic_on) begin
      // Source pair
      for (int client = 0; client < 5; client++) begin
        if (!src_req[client] || src_grant[client]) begin
          src_req[client] <= ($urandom_range(0, 99) < 45);
          src_address[client] <= 6'($urandom_range(0, 7));
          src_write_data[client] <= random_wide();
          case (client)
            0: begin
              src_write[client] <= $urandom_range(0, 1);
              src_mask[client] <= random_mask();
            end
            1: begin
              src_write[client] <= 1'b0;
              src_mask[client] <= random_mask();
            end
            4: begin
              src_write[client] <= 1'b1;
              src_mask[client] <= random_mask();
            end
            default: begin
              src_write[client] <= 1'b0;
              src_mask[client] <= 2'b11;
            end
          endcase
        end
      end

      // Candidate pair
      for (int client = 0; client < 3; client++) begin
        if (!cand_req[client] || cand_grant[client]) begin
          cand_req[client] <= ($urandom_range(0, 99) < 50);
          cand_address[client] <= 6'($urandom_range(0, 7));
          cand_write_data[client] <= random_wide();
          case (client)
            0: begin
              cand_write[client] <= $urandom_range(0, 1);
              cand_mask[client] <= random_mask();
            end
            1: begin
              cand_write[client] <= 1'b0;
              cand_mask[client] <= 2'b11;
            end
            default: begin
              cand_write[client] <= 1'b1;
              cand_mask[client] <= 2'b11;
            end
          endcase
        end
      end

      // Levels memories
      for (int client = 0; client < 2; client++) begin
        if (!lvl_req[client] || lvl_grant[client]) begin
          lvl_req[client] <= ($urandom_range(0, 99) < 60);
          lvl_select[client] <= $urandom_range(0, 1);
          lvl_address[client] <= 8'($urandom_range(0, 7));
          if (client == 0) begin
            lvl_write_data <= $urandom();
          end
        end
      end
    end else begin
      src_req  <= '0;
      cand_req <= '0;
      lvl_req  <= '0;
    end
  end

  // Check each grant against the priority order and the shadow contents
  always @(posedge clk) begin
    if (!rst_n) begin
      inter_turn = 1'b0;
    end else begin
      logic [1:0] taken;
      logic [1:0] used;

      // Source pair: the loop, the intra search and the candidate reads in
      // turn, the reconstruction output, then the source input
      taken = 2'b00;
      used  = 2'b00;
      for (int rank = 0; rank < 5; rank++) begin
        int client;
        bit asks;
        bit blocked;
        client = SRC_ORDER[rank];
        asks = src_req[client] && !(client == 1 && inter_turn && src_req[3]);
        blocked = !asks || (src_mask[client] & taken) != 2'b00;
        if (src_req[client] && (src_grant[client] == blocked)) begin
          fail($sformatf("source client %0d grant %0d with higher requests on %b, turn %0d", client, src_grant[client],
                         taken, inter_turn));
        end
        if (!src_req[client] && src_grant[client]) begin
          fail($sformatf("source client %0d granted without a request", client));
        end
        if (asks) begin
          taken = taken | src_mask[client];
        end
        if (src_grant[client]) begin
          if ((used & src_mask[client]) != 2'b00) begin
            fail($sformatf("source client %0d shares a macro", client));
          end
          used = used | src_mask[client];
          src_grants[client]++;
          if (src_write[client]) begin
            for (int half = 0; half < 2; half++) begin
              if (src_mask[client][half]) begin
                src_shadow[half][src_address[client]] = src_write_data[client][64 * half +: 64];
                src_known[half][src_address[client]] = 1'b1;
              end
            end
          end else begin
            pending_read_t entry;
            entry.due  = cycle + 2;
            entry.mask = src_mask[client];
            for (int half = 0; half < 2; half++) begin
              entry.data[64 * half +: 64] = src_shadow[half][src_address[client]];
              entry.known[half] = src_known[half][src_address[client]];
            end
            src_expect[client].push_back(entry);
          end
        end
      end
      if (used == 2'b11 && $countones(src_grant) > 1) begin
        src_split++;
      end

      // Follow the turn between the intra search and the candidate reads
      if (src_req[1] && src_req[3] && src_grant[3]) begin
        intra_yielded++;
      end
      if (src_req[1] && src_req[3] && src_grant[1]) begin
        intra_first++;
      end
      if (src_grant[1]) begin
        inter_turn = 1'b1;
      end else if (src_grant[3]) begin
        inter_turn = 1'b0;
      end
      if (src_mem_enable != used) begin
        fail($sformatf("source macro enables %b for granted macros %b", src_mem_enable, used));
      end

      // Candidate pair
      taken = 2'b00;
      used  = 2'b00;
      for (int client = 0; client < 3; client++) begin
        bit blocked;
        blocked = (cand_mask[client] & taken) != 2'b00;
        if (cand_req[client] && (cand_grant[client] == blocked)) begin
          fail($sformatf("candidate client %0d grant %0d with higher requests on %b", client, cand_grant[client], taken));
        end
        if (!cand_req[client] && cand_grant[client]) begin
          fail($sformatf("candidate client %0d granted without a request", client));
        end
        if (cand_req[client]) begin
          taken = taken | cand_mask[client];
        end
        if (cand_grant[client]) begin
          used = used | cand_mask[client];
          cand_grants[client]++;
          if (cand_write[client]) begin
            for (int half = 0; half < 2; half++) begin
              if (cand_mask[client][half]) begin
                cand_shadow[half][cand_address[client]] = cand_write_data[client][64 * half +: 64];
                cand_known[half][cand_address[client]] = 1'b1;
              end
            end
          end else begin
            pending_read_t entry;
            entry.due  = cycle + 2;
            entry.mask = cand_mask[client];
            for (int half = 0; half < 2; half++) begin
              entry.data[64 * half +: 64] = cand_shadow[half][cand_address[client]];
              entry.known[half] = cand_known[half][cand_address[client]];
            end
            cand_expect[client].push_back(entry);
          end
        end
      end
      if (cand_mem_enable != used) begin
        fail($sformatf("candidate macro enables %b for granted macros %b", cand_mem_enable, used));
      end

      // Levels memories
      if (lvl_req[0] != lvl_grant[0]) begin
        fail("levels writer not granted at once");
      end
      if (lvl_req[1] && (lvl_grant[1] == (lvl_req[0] && lvl_select[0] == lvl_select[1]))) begin
        fail($sformatf("entropy output grant %0d against the writer", lvl_grant[1]));
      end
      if (!lvl_req[1] && lvl_grant[1]) begin
        fail("entropy output granted without a request");
      end
      if (lvl_grant[0]) begin
        lvl_grants[0]++;
        lvl_shadow[lvl_select[0]][lvl_address[0]] = lvl_write_data;
        lvl_known[lvl_select[0]][lvl_address[0]] = 1'b1;
      end
      if (lvl_grant[1]) begin
        pending_read_t entry;
        lvl_grants[1]++;
        entry.due  = cycle + 2;
        entry.mask = 2'b01;
        entry.data = 128'(lvl_shadow[lvl_select[1]][lvl_address[1]]);
        entry.known = {1'b0, lvl_known[lvl_select[1]][lvl_address[1]]};
        lvl_expect.push_back(entry);
      end
      if (lvl_grant == 2'b11) begin
        lvl_parallel++;
      end
    end
  end

  // Compare read data where the read valid marks it
  always @(posedge clk) begin
    if (rst_n) begin
      for (int client = 0; client < 4; client++) begin
        if (src_read_valid[client]) begin
          if (src_expect[client].size() == 0) begin
            fail($sformatf("source read valid %0d without a read", client));
          end else begin
            pending_read_t entry;
            entry = src_expect[client].pop_front();
            if (entry.due != cycle) begin
              fail($sformatf("source read %0d due at %0d, valid at %0d", client, entry.due, cycle));
            end
            for (int half = 0; half < 2; half++) begin
              if (entry.mask[half] && entry.known[half] && src_mem_read_data[half] !== entry.data[64 * half +: 64]) begin
                fail($sformatf("source read %0d half %0d: %h, expected %h", client, half, src_mem_read_data[half], entry.data[64 * half +: 64]));
              end
            end
          end
        end
      end
      for (int client = 0; client < 2; client++) begin
        if (cand_read_valid[client]) begin
          if (cand_expect[client].size() == 0) begin
            fail($sformatf("candidate read valid %0d without a read", client));
          end else begin
            pending_read_t entry;
            entry = cand_expect[client].pop_front();
            if (entry.due != cycle) begin
              fail($sformatf("candidate read %0d due at %0d, valid at %0d", client, entry.due, cycle));
            end
            for (int half = 0; half < 2; half++) begin
              if (entry.mask[half] && entry.known[half] && cand_mem_read_data[half] !== entry.data[64 * half +: 64]) begin
                fail($sformatf("candidate read %0d half %0d: %h, expected %h", client, half, cand_mem_read_data[half], entry.data[64 * half +: 64]));
              end
            end
          end
        end
      end
      if (ent_lvl_read_valid) begin
        if (lvl_expect.size() == 0) begin
          fail("levels read valid without a read");
        end else begin
          pending_read_t entry;
          entry = lvl_expect.pop_front();
          if (entry.due != cycle) begin
            fail($sformatf("levels read due at %0d, valid at %0d", entry.due, cycle));
          end
          if (entry.known[0] && ent_lvl_read_data !== entry.data[31:0]) begin
            fail($sformatf("levels read %h, expected %h", ent_lvl_read_data, entry.data[31:0]));
          end
        end
      end
    end
  end

  // Source input model: fills slots in turn, clears a released slot late
  mb_header_t   next_header;
  int           headers_sent = 0;
  int           fill_slot = 0;
  int           fill_wait = 0;
  int           clear_wait [2];
  mb_header_t   header_log [$];
  mb_settings_t settings_log [$];

  initial begin
    slot_full = 2'b00;
    clear_wait[0] = -1;
    clear_wait[1] = -1;
  end

  always @(posedge clk) begin
    if (schedule_phase) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_release[slot]) begin
          if (!slot_full[slot]) begin
            fail($sformatf("release of empty slot %0d", slot));
          end
          clear_wait[slot] = $urandom_range(0, 3);
        end else if (clear_wait[slot] > 0) begin
          clear_wait[slot]--;
        end else if (clear_wait[slot] == 0) begin
          slot_full[slot] <= 1'b0;
          clear_wait[slot] = -1;
        end
      end

      // Fill the next slot once it is free
      if (headers_sent < MACROBLOCKS && !slot_full[fill_slot] && clear_wait[fill_slot] < 0) begin
        if (fill_wait > 0) begin
          fill_wait--;
        end else begin
          mb_header_t header;
          mb_settings_t settings;
          header = mb_header_t'({$urandom(), $urandom()});
          settings = mb_settings_t'({$urandom(), $urandom()});
          slot_header[fill_slot] <= header;
          slot_settings[fill_slot] <= settings;
          slot_full[fill_slot] <= 1'b1;
          header_log.push_back(header);
          settings_log.push_back(settings);
          headers_sent++;
          fill_slot = 1 - fill_slot;
          fill_wait = ($urandom_range(0, 3) == 0) ? $urandom_range(200, 900) : $urandom_range(0, 60);
        end
      end
    end
  end

  // Intra, inter and decision models
  int           started = 0;
  int           decided = 0;
  bit           in_process = 1'b0;
  int           intra_wait;
  int           inter_wait;
  int           decide_wait;
  bit           expect_commands;
  bit           commands_due;
  int           commands_seen;
  bit           best;
  logic [2:0]   shape;
  logic         held_expect = 1'b0;
  logic         lvl_intra_now;
  logic         slot_now;
  int           slot_expect = 0;
  mb_header_t   header_now;
  mb_settings_t settings_now;
  int           intra_count = 0;
  int           inter_count = 0;
  int           settings_checked = 0;

  initial begin
    intra_done = 1'b0;
    inter_done = 1'b0;
    inter_valid = 1'b0;
    best_slot = 1'b0;
    best_shape = 3'd0;
    decision_valid = 1'b0;
    decision = '0;
    inter_cmd_ready = 1'b0;
  end

  always @(posedge clk) begin
    intra_done <= 1'b0;
    inter_done <= 1'b0;
    decision_valid <= 1'b0;
    inter_cmd_ready <= ($urandom_range(0, 3) != 0);

    if (schedule_phase) begin
      if (mb_start) begin
        mb_header_t   logged;
        mb_settings_t logged_settings;
        if (in_process) begin
          fail("start while a macroblock is in process");
        end
        logged = header_log.pop_front();
        if (mb_header !== logged) begin
          fail($sformatf("header %h, expected %h", mb_header, logged));
        end
        if (mb_slot !== 1'(slot_expect)) begin
          fail($sformatf("slot %0d, expected %0d", mb_slot, slot_expect));
        end
        if (!slot_full[mb_slot]) begin
          fail("start of an empty slot");
        end
        if (mb_settings !== slot_settings[mb_slot]) begin
          fail("settings differ from the slot's");
        end

        // Check the settings against those saved with the header
        logged_settings = settings_log.pop_front();
        if (mb_settings !== logged_settings) begin
          fail($sformatf("settings %h, saved with the header %h", mb_settings, logged_settings));
        end
        settings_checked++;
        if (mb_lvl_intra !== !held_expect) begin
          fail($sformatf("intra levels to %0d while %0d is held", mb_lvl_intra, held_expect));
        end
        slot_expect = 1 - slot_expect;
        in_process = 1'b1;
        started++;
        lvl_intra_now = mb_lvl_intra;
        slot_now = mb_slot;
        header_now = mb_header;
        settings_now = mb_settings;
        intra_wait = $urandom_range(3, 300);
        inter_wait = $urandom_range(3, 300);
        expect_commands = ($urandom_range(0, 3) != 0);
        best = $urandom_range(0, 1);
        shape = 3'($urandom_range(0, 6));
        commands_due = 1'b0;
        commands_seen = 0;
        decide_wait = -1;
      end else if (in_process) begin
        // Check that the held macroblock stays put
        if (mb_header !== header_now || mb_settings !== settings_now || mb_slot !== slot_now || mb_lvl_intra !== lvl_intra_now) begin
          fail("macroblock fields changed in process");
        end

        if (intra_wait > 0) begin
          intra_wait--;
          if (intra_wait == 0) begin
            intra_done <= 1'b1;
          end
        end
        if (inter_wait > 0) begin
          inter_wait--;
          if (inter_wait == 0) begin
            inter_done <= 1'b1;
            inter_valid <= expect_commands;
            best_slot <= best;
            best_shape <= shape;
          end
        end else begin
          inter_valid <= $urandom_range(0, 1);
          best_slot <= $urandom_range(0, 1);
          best_shape <= 3'($urandom_range(0, 6));
        end

        // Commands may only come once both searches are done
        if (inter_cmd_valid) begin
          if (intra_wait > 0 || inter_wait > 0 || !expect_commands) begin
            fail("inter command before both results");
          end
          if (inter_cmd_ready) begin
            loop_cmd_t expected;
            expected = '0;
            expected.block = 3'(commands_seen);
            expected.qp = header_now.qp;
            expected.scan_field = settings_now.scan_field;
            expected.src_slot = slot_now;
            expected.cand_slot = best;
            expected.lvl_mem = !lvl_intra_now;
            expected.zero_levels = shape == SHAPE_SKIP;
            if (inter_cmd !== expected) begin
              fail($sformatf("command %h, expected %h", inter_cmd, expected));
            end
            commands_seen++;
          end
        end

        // Decide once the commands are in, or after both results
        if (decide_wait < 0 && intra_wait == 0 && inter_wait == 0 && (!expect_commands || commands_seen == 6)) begin
          decide_wait = $urandom_range(1, 40);
          if (($urandom_range(0, 9) == 0)) begin
            decide_wait = $urandom_range(300, 700);
          end
        end else if (decide_wait > 0) begin
          decide_wait--;
          if (decide_wait == 0) begin
            mb_result_t result;
            result = mb_result_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
            result.intra = !expect_commands || ($urandom_range(0, 2) == 0);
            decision <= result;
            decision_valid <= 1'b1;
            if (result.intra) begin
              held_expect = lvl_intra_now;
              intra_count++;
            end else begin
              inter_count++;
            end
            in_process = 1'b0;
            decided++;
            if (expect_commands && commands_seen != 6) begin
              fail($sformatf("%0d inter commands", commands_seen));
            end
          end
        end
      end else if (inter_cmd_valid) begin
        fail("inter command with no macroblock");
      end
    end
  end

  // Check the release pulse against the decision
  always @(posedge clk) begin
    if (schedule_phase && rst_n) begin
      if (decision_valid && slot_release !== (2'b01 << slot_now)) begin
        fail($sformatf("release %b on decision of slot %0d", slot_release, slot_now));
      end
      if (!decision_valid && slot_release !== 2'b00) begin
        fail("release without a decision");
      end
    end
  end

  initial begin
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 256; word++) begin
        if (word < 64) begin
          src_known[half][word] = 1'b0;
          cand_known[half][word] = 1'b0;
        end
        lvl_known[half][word] = 1'b0;
      end
    end

    $display("mdu_mb_ctrl_tb: reset");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    $display("mdu_mb_ctrl_tb: arbitration, %0d cycles of random requests", ARBITER_CYCLES);
    traffic_on = 1'b1;
    repeat (ARBITER_CYCLES) @(posedge clk);
    traffic_on = 1'b0;
    repeat (6) @(posedge clk);
    $display("mdu_mb_ctrl_tb: source grants %0d %0d %0d %0d %0d, both macros to two clients in %0d cycles",
             src_grants[0], src_grants[1], src_grants[2], src_grants[3], src_grants[4], src_split);
    $display("mdu_mb_ctrl_tb: candidate grants %0d %0d %0d", cand_grants[0], cand_grants[1], cand_grants[2]);
    $display("mdu_mb_ctrl_tb: levels grants %0d %0d, both memories in %0d cycles", lvl_grants[0], lvl_grants[1], lvl_parallel);
    for (int client = 0; client < 4; client++) begin
      if (src_expect[client].size() != 0) begin
        fail($sformatf("source client %0d lost %0d reads", client, src_expect[client].size()));
      end
    end
    if (src_grants[4] == 0 || cand_grants[2] == 0 || lvl_grants[1] == 0 || src_split == 0 || lvl_parallel == 0) begin
      fail("a low-priority client or a cycle with two clients on one pair was never seen");
    end
    $display("mdu_mb_ctrl_tb: intra and candidate reads both asking, intra first %0d times, candidate first %0d times",
             intra_first, intra_yielded);
    if (intra_first == 0 || intra_yielded == 0) begin
      fail("the intra search and the candidate reads never each won while both asked");
    end

    $display("mdu_mb_ctrl_tb: schedule, %0d macroblocks", MACROBLOCKS);
    schedule_phase = 1'b1;
    fork
      begin
        wait (decided == MACROBLOCKS);
      end
      begin
        repeat (MACROBLOCKS * 2000) @(posedge clk);
        fail($sformatf("watchdog: %0d of %0d macroblocks decided", decided, MACROBLOCKS));
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);
    $display("mdu_mb_ctrl_tb: %0d started, %0d decided, %0d intra, %0d inter", started, decided, intra_count, inter_count);
    $display("mdu_mb_ctrl_tb: %0d macroblocks ran with the settings saved with their headers", settings_checked);
    if (settings_checked != MACROBLOCKS) begin
      fail($sformatf("settings checked for %0d of %0d macroblocks", settings_checked, MACROBLOCKS));
    end

    // Reset in mid-macroblock must clear the command and the start
    $display("mdu_mb_ctrl_tb: reset state");
    rst_n <= 1'b0;
    @(posedge clk);
    if (mb_start !== 1'b0 || inter_cmd_valid !== 1'b0 || slot_release !== 2'b00 || src_read_valid !== 4'd0 || ent_lvl_read_valid !== 1'b0) begin
      fail("control outputs not cleared by reset");
    end

    if (errors == 0) begin
      $display("mdu_mb_ctrl_tb: PASS");
    end else begin
      $display("mdu_mb_ctrl_tb: FAIL, %0d errors", errors);
      $fatal(1, "mdu_mb_ctrl_tb failed");
    end
    $finish;
  end

endmodule
