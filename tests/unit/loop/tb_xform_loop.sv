// Transform loop testbench
`timescale 1ns/1ps
module tb_xform_loop;
  import mdu_pkg::*;

  localparam int WORDS_PER_BLOCK = 48;
  localparam int MAX_BLOCKS      = 4096;
  localparam int MAX_GROUPS      = 1024;
  localparam int WATCHDOG        = 5000;
  localparam int LONE_LATENCY    = 37;

  // Vectors
  logic [63:0] block_word [MAX_BLOCKS * WORDS_PER_BLOCK];
  logic [63:0] group_word [MAX_GROUPS];
  logic [63:0] size_word [2];
  int          block_count;
  int          group_count;

  function automatic logic [63:0] header(int id);
    return block_word[id * WORDS_PER_BLOCK];
  endfunction

  function automatic loop_cmd_t command_of(int id);
    loop_cmd_t command;
    logic [63:0] word;
    word = header(id);
    command.intra      = word[0];
    command.block      = word[3:1];
    command.qp         = word[9:4];
    command.scan_field = word[10];
    command.src_slot   = word[11];
    command.cand_slot  = word[12];
    command.lvl_mem    = word[13];
    command.zero_levels = 1'b0;
    return command;
  endfunction

  function automatic logic [63:0] source_row(int id, int row);
    return block_word[id * WORDS_PER_BLOCK + 1 + row];
  endfunction

  function automatic logic [63:0] prediction_row(int id, int row);
    return block_word[id * WORDS_PER_BLOCK + 9 + row];
  endfunction

  function automatic logic [63:0] recon_row(int id, int row);
    return block_word[id * WORDS_PER_BLOCK + 17 + row];
  endfunction

  // Column x of the block whose first row is at word base
  function automatic logic [63:0] column_at(int base, int x);
    logic [63:0] column;
    for (int y = 0; y < 8; y++) begin
      logic [63:0] row;
      row = block_word[base + y];
      column[8 * y +: 8] = row[8 * x +: 8];
    end
    return column;
  endfunction

  function automatic logic [63:0] source_column(int id, int x);
    return column_at(id * WORDS_PER_BLOCK + 1, x);
  endfunction

  function automatic logic [63:0] prediction_column(int id, int x);
    return column_at(id * WORDS_PER_BLOCK + 9, x);
  endfunction

  function automatic logic [63:0] recon_column(int id, int x);
    return column_at(id * WORDS_PER_BLOCK + 17, x);
  endfunction

  function automatic logic [15:0] level_of(int id, int index);
    logic [63:0] word;
    word = block_word[id * WORDS_PER_BLOCK + 25 + index / 4];
    return word[16 * (index % 4) +: 16];
  endfunction

  function automatic int level_words(int id);
    return int'(block_word[id * WORDS_PER_BLOCK + 41]);
  endfunction

  function automatic logic [63:0] mask_of(int id);
    logic [63:0] mask;
    for (int n = 0; n < 64; n++) begin
      mask[n] = level_of(id, n) != 16'd0;
    end
    return mask;
  endfunction

  // Clock, reset and the unit's clock gate
  logic clk = 1'b0;
  logic rst_n;
  logic gated_clk;
  logic gate_enable;
  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unit ports
  logic              busy;
  logic              intra_cmd_valid;
  loop_cmd_t         intra_cmd;
  logic              intra_cmd_ready;
  logic              intra_column_valid;
  logic [63:0]       intra_column_source;
  logic [63:0]       intra_column_prediction;
  logic              intra_column_ready;
  logic              inter_cmd_valid;
  loop_cmd_t         inter_cmd;
  logic              inter_cmd_ready;
  logic              src_req;
  logic              src_write;
  logic [5:0]        src_address;
  logic [127:0]      src_write_data;
  logic [1:0]        src_mask;
  logic              src_grant;
  logic [127:0]      src_read_data;
  logic              src_read_valid;
  logic              cand_req;
  logic              cand_write;
  logic [5:0]        cand_address;
  logic [127:0]      cand_write_data;
  logic [1:0]        cand_mask;
  logic              cand_grant;
  logic [127:0]      cand_read_data;
  logic              cand_read_valid;
  logic              lvl_req;
  logic              lvl_select;
  logic [7:0]        lvl_address;
  logic [31:0]       lvl_write_data;
  logic              lvl_grant;
  logic [4:0]        rec_busy;
  logic [1:0]        ent_busy;
  logic              rec_valid;
  rec_tag_t          rec_tag;
  logic [63:0]       rec_column;
  logic [1:0]        est_valid;
  logic [1:0]        est_intra;
  logic [1:0][2:0]   est_block;
  logic [1:0][63:0]  est_mask;
  logic [1:0][5:0]   est_index;
  logic [1:0][11:0]  est_level;
  logic [1:0]        est_done;
  logic              stores_done;

  assign gate_enable = busy || intra_cmd_valid || intra_column_valid || inter_cmd_valid || (|est_done) ||
                       src_grant || cand_grant || lvl_grant || src_read_valid || cand_read_valid;

  mdu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  mdu_xform_loop dut (
    .clk                  (gated_clk),
    .rst_n                (rst_n),
    .busy                 (busy),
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
    .src_req              (src_req),
    .src_write            (src_write),
    .src_address          (src_address),
    .src_write_data       (src_write_data),
    .src_mask             (src_mask),
    .src_grant            (src_grant),
    .src_read_data        (src_read_data),
    .src_read_valid       (src_read_valid),
    .cand_req             (cand_req),
    .cand_write           (cand_write),
    .cand_address         (cand_address),
    .cand_write_data      (cand_write_data),
    .cand_mask            (cand_mask),
    .cand_grant           (cand_grant),
    .cand_read_data       (cand_read_data),
    .cand_read_valid      (cand_read_valid),
    .lvl_req              (lvl_req),
    .lvl_select           (lvl_select),
    .lvl_address          (lvl_address),
    .lvl_write_data       (lvl_write_data),
    .lvl_grant            (lvl_grant),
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
    .stores_done          (stores_done)
  );

  // Results
  int errors;
  int rows_checked;
  int writes_checked;
  int reads_served;
  int level_words_checked;
  int levels_checked;
  int blocks_estimated;
  int blocks_done;
  longint last_progress;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0d] ERROR %s", cycle, message);
    end
  endtask

  // Groups, queues and block state
  int  released;
  int  group_remaining [MAX_GROUPS];
  int  group_of [MAX_BLOCKS];
  bit  stress;
  int  intra_queue [MAX_BLOCKS];
  int  intra_queued;
  int  inter_queue [MAX_BLOCKS];
  int  inter_queued;
  int  order [MAX_BLOCKS];
  int  order_position [MAX_BLOCKS];
  int  order_count;
  int  est_order [2][MAX_BLOCKS];
  int  est_order_count [2];
  bit  rows_done [MAX_BLOCKS];
  bit  writes_done [MAX_BLOCKS];
  bit  levels_done [MAX_BLOCKS];
  bit  estimate_done [MAX_BLOCKS];
  bit  block_finished [MAX_BLOCKS];

  function automatic bit group_complete(int group);
    return group_remaining[group] == 0;
  endfunction

  // Memories, two macros for each pair
  logic [63:0] src_memory [2][64];
  logic [63:0] cand_memory [2][64];
  logic [31:0] level_memory [2][256];

  // Random stalls
  logic allow_src;
  logic allow_cand;
  logic allow_lvl;

  assign src_grant  = src_req && allow_src;
  assign cand_grant = cand_req && allow_cand;
  assign lvl_grant  = lvl_req && allow_lvl;

  // Each process draws from its own generator, so that a run repeats
  // whatever the order in which the processes of one time step execute
  int seed;

  function automatic int draw(inout logic [31:0] state, input int range);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return int'(state % 32'(range));
  endfunction

  // Release groups and load their inter rows
  always @(posedge clk) begin
    if (rst_n && released < group_count) begin
      logic [63:0] word;
      bit          inter;
      bit          ready;
      int          first;
      int          count;
      word  = group_word[released];
      inter = word[0];
      first = int'(word[31:16]);
      count = int'(word[39:32]);
      ready = released < 2 || group_complete(released - 2);
      if (!word[1]) begin
        for (int g = 0; g < released; g++) begin
          ready = ready && group_complete(g);
        end
      end
      if (ready) begin
        stress <= word[1];
        for (int b = first; b < first + count; b++) begin
          loop_cmd_t command;
          command = command_of(b);
          if (inter) begin
            for (int r = 0; r < 8; r++) begin
              int word_index;
              int macro;
              if (command.block[2]) begin
                word_index = 16 + 4 * int'(command.block[0]) + r / 2;
                macro      = r % 2;
              end else begin
                word_index = 8 * int'(command.block[1]) + r;
                macro      = int'(command.block[0]);
              end
              src_memory[macro][32 * int'(command.src_slot) + word_index]  <= source_row(b, r);
              cand_memory[macro][24 * int'(command.cand_slot) + word_index] <= prediction_row(b, r);
            end
            inter_queue[inter_queued + b - first] = b;
          end else begin
            intra_queue[intra_queued + b - first] = b;
          end
        end
        if (inter) begin
          inter_queued = inter_queued + count;
        end else begin
          intra_queued = intra_queued + count;
        end
        if (released % 50 == 0) begin
          $display("[%0d] group %0d released (%0d blocks checked so far)", cycle, released, blocks_done);
        end
        released = released + 1;
      end
    end
  end

  // Intra commands and columns
  int  intra_next;
  int  intra_presented;
  int  intra_gap;
  int  intra_row_block;
  int  intra_row_number;
  int  intra_row_gap;
  int  intra_cmd_id;
  logic [31:0] intra_random;

  always @(posedge clk) begin
    if (!rst_n) begin
      intra_cmd_valid    <= 1'b0;
      intra_column_valid <= 1'b0;
      intra_random     = 32'h1234_5678 ^ 32'(seed);
    end else begin
      bit accepted;
      bit row_accepted;
      accepted     = intra_cmd_valid && intra_cmd_ready;
      row_accepted = intra_column_valid && intra_column_ready;

      if (accepted) begin
        intra_next = intra_next + 1;
      end
      if (accepted || !intra_cmd_valid) begin
        if (intra_next < intra_queued && intra_gap == 0) begin
          intra_cmd_valid <= 1'b1;
          intra_cmd       <= command_of(intra_queue[intra_next]);
          intra_cmd_id     = intra_queue[intra_next];
          intra_presented  = intra_next + 1;
          intra_gap        = (stress && draw(intra_random, 100) < 30) ? 1 + draw(intra_random, 6) : 0;
        end else begin
          intra_cmd_valid <= 1'b0;
          if (intra_gap > 0) begin
            intra_gap = intra_gap - 1;
          end
        end
      end

      if (row_accepted) begin
        intra_row_number = intra_row_number + 1;
        if (intra_row_number == 8) begin
          intra_row_number = 0;
          intra_row_block  = intra_row_block + 1;
        end
      end
      if (row_accepted || !intra_column_valid) begin
        if (intra_row_block < intra_presented && intra_row_gap == 0) begin
          int id;
          id = intra_queue[intra_row_block];
          intra_column_valid      <= 1'b1;
          intra_column_source     <= source_column(id, intra_row_number);
          intra_column_prediction <= prediction_column(id, intra_row_number);
          intra_row_gap            = (stress && draw(intra_random, 100) < 20) ? 1 + draw(intra_random, 3) : 0;
        end else begin
          intra_column_valid <= 1'b0;
          if (intra_row_gap > 0) begin
            intra_row_gap = intra_row_gap - 1;
          end
        end
      end
    end
  end

  // Inter commands
  int inter_next;
  int inter_gap;
  int inter_cmd_id;
  logic [31:0] inter_random;

  always @(posedge clk) begin
    if (!rst_n) begin
      inter_cmd_valid <= 1'b0;
      inter_random     = 32'h2345_6789 ^ 32'(seed);
    end else begin
      bit accepted;
      accepted = inter_cmd_valid && inter_cmd_ready;
      if (accepted) begin
        inter_next = inter_next + 1;
      end
      if (accepted || !inter_cmd_valid) begin
        if (inter_next < inter_queued && inter_gap == 0) begin
          inter_cmd_valid <= 1'b1;
          inter_cmd       <= command_of(inter_queue[inter_next]);
          inter_cmd_id     = inter_queue[inter_next];
          inter_gap        = (stress && draw(inter_random, 100) < 30) ? 1 + draw(inter_random, 8) : 0;
        end else begin
          inter_cmd_valid <= 1'b0;
          if (inter_gap > 0) begin
            inter_gap = inter_gap - 1;
          end
        end
      end
    end
  end

  // Order in which the loop took the commands, intra first in a cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (intra_cmd_valid && intra_cmd_ready) begin
        order_position[intra_cmd_id] = order_count;
        order[order_count] = intra_cmd_id;
        order_count        = order_count + 1;
        est_order[0][est_order_count[0]] = intra_cmd_id;
        est_order_count[0] = est_order_count[0] + 1;
      end
      if (inter_cmd_valid && inter_cmd_ready) begin
        order_position[inter_cmd_id] = order_count;
        order[order_count] = inter_cmd_id;
        order_count        = order_count + 1;
        est_order[1][est_order_count[1]] = inter_cmd_id;
        est_order_count[1] = est_order_count[1] + 1;
      end
    end
  end

  // Grants and busy regions

  function automatic int region_of(bit source, logic [5:0] address);
    if (source) begin
      return address[5] ? REGION_SRC_CHROMA1 : REGION_SRC_CHROMA0;
    end
    if (address >= 6'd48) begin
      return REGION_CAND_INTRA;
    end
    return address >= 6'd24 ? REGION_CAND_SLOT1 : REGION_CAND_SLOT0;
  endfunction

  logic [31:0] grant_random;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_random = 32'h3456_789a ^ 32'(seed);
      allow_src  <= 1'b1;
      allow_cand <= 1'b1;
      allow_lvl  <= 1'b1;
      rec_busy   <= '0;
      ent_busy   <= '0;
    end else begin
      logic [4:0] next_rec_busy;
      logic [1:0] next_ent_busy;
      allow_src  <= !stress || draw(grant_random, 100) < 75;
      allow_cand <= !stress || draw(grant_random, 100) < 75;
      allow_lvl  <= !stress || draw(grant_random, 100) < 70;

      // Turn regions busy at any time, also under a held request
      next_rec_busy = rec_busy;
      next_ent_busy = ent_busy;
      if (stress) begin
        for (int r = 0; r < 5; r++) begin
          if (draw(grant_random, 100) < (rec_busy[r] ? 8 : 1)) begin
            next_rec_busy[r] = !rec_busy[r];
          end
        end
        for (int m = 0; m < 2; m++) begin
          if (draw(grant_random, 100) < (ent_busy[m] ? 5 : 1)) begin
            next_ent_busy[m] = !ent_busy[m];
          end
        end
      end else begin
        next_rec_busy = '0;
        next_ent_busy = '0;
      end
      rec_busy <= next_rec_busy;
      ent_busy <= next_ent_busy;
    end
  end

  // The loop samples the busy flags a cycle ahead of its registered
  // requests, so a flag binds from the cycle after it rises
  logic [4:0] rec_busy_seen;
  logic [1:0] ent_busy_seen;

  always @(posedge clk) begin
    rec_busy_seen <= rst_n ? rec_busy : '0;
    ent_busy_seen <= rst_n ? ent_busy : '0;
  end

  // Requests are held unchanged until granted, a write leaving only while
  // its region is busy
  logic         held_src;
  logic         held_cand;
  logic         held_lvl;
  logic [136:0] held_src_value;
  logic [136:0] held_cand_value;
  logic [40:0]  held_lvl_value;

  function automatic bit held_changed(bit held, bit request, logic [136:0] value, logic [136:0] held_value,
                                      bit source);
    if (!held) begin
      return 1'b0;
    end
    if (!request) begin
      return !(held_value[136] && rec_busy_seen[region_of(source, held_value[135:130])]);
    end
    return value != held_value;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      held_src  <= 1'b0;
      held_cand <= 1'b0;
      held_lvl  <= 1'b0;
    end else begin
      logic [136:0] src_value;
      logic [136:0] cand_value;
      src_value  = {src_write, src_address, src_mask, src_write ? src_write_data : 128'd0};
      cand_value = {cand_write, cand_address, cand_mask, cand_write ? cand_write_data : 128'd0};
      if (held_changed(held_src, src_req, src_value, held_src_value, 1'b1)) begin
        fail("source request changed before its grant");
      end
      if (held_changed(held_cand, cand_req, cand_value, held_cand_value, 1'b0)) begin
        fail("candidate request changed before its grant");
      end
      if (held_lvl && (lvl_req ? {lvl_select, lvl_address, lvl_write_data} != held_lvl_value
                               : !ent_busy_seen[held_lvl_value[40]])) begin
        fail("levels request changed before its grant");
      end
      if (src_req || !held_src) begin
        held_src       <= src_req && !src_grant;
        held_src_value <= src_value;
      end
      if (cand_req || !held_cand) begin
        held_cand       <= cand_req && !cand_grant;
        held_cand_value <= cand_value;
      end
      if (lvl_req || !held_lvl) begin
        held_lvl       <= lvl_req && !lvl_grant;
        held_lvl_value <= {lvl_select, lvl_address, lvl_write_data};
      end
    end
  end

  // Reads, two cycles after the grant, with noise outside them
  logic         src_read_stage [2];
  logic         cand_read_stage [2];
  logic [127:0] src_read_word [2];
  logic [127:0] cand_read_word [2];

  logic [31:0] noise_random = 32'h4567_89ab;

  always @(posedge clk) begin
    logic [127:0] noise;
    noise = {4{32'(draw(noise_random, 32'h7fff_ffff))}};
    if (!rst_n) begin
      src_read_stage  <= '{1'b0, 1'b0};
      cand_read_stage <= '{1'b0, 1'b0};
    end else begin
      src_read_stage[0]  <= src_grant && !src_write;
      cand_read_stage[0] <= cand_grant && !cand_write;
      src_read_stage[1]  <= src_read_stage[0];
      cand_read_stage[1] <= cand_read_stage[0];
      src_read_word[0]   <= {src_mask[1] ? src_memory[1][src_address] : noise[127:64],
                             src_mask[0] ? src_memory[0][src_address] : noise[63:0]};
      cand_read_word[0]  <= {cand_mask[1] ? cand_memory[1][cand_address] : noise[63:0],
                             cand_mask[0] ? cand_memory[0][cand_address] : noise[127:64]};
      src_read_word[1]   <= src_read_word[0];
      cand_read_word[1]  <= cand_read_word[0];
      if (src_grant && !src_write) begin
        reads_served++;
      end
      if (cand_grant && !cand_write) begin
        reads_served++;
      end
    end
  end

  assign src_read_valid  = src_read_stage[1];
  assign cand_read_valid = cand_read_stage[1];
  assign src_read_data   = src_read_stage[1] ? src_read_word[1] : {4{32'hdeadbeef}};
  assign cand_read_data  = cand_read_stage[1] ? cand_read_word[1] : {4{32'hbadc0ffe}};

  // Reconstruction writes, in block order
  int write_pointer;
  int write_step;

  task automatic check_write(bit source, logic [5:0] address, logic [1:0] mask, logic [127:0] data);
    int          id;
    loop_cmd_t   command;
    bit          expected_source;
    logic [5:0]  expected_address;
    logic [1:0]  expected_mask;
    logic [127:0] expected_data;
    int          steps;
    if (write_pointer >= order_count) begin
      fail("write with no block outstanding");
      return;
    end
    id      = order[write_pointer];
    command = command_of(id);
    if (command.block[2]) begin
      steps            = 4;
      expected_mask    = 2'b11;
      expected_data    = {recon_row(id, 2 * write_step + 1), recon_row(id, 2 * write_step)};
      expected_address = 6'(16 + 4 * int'(command.block[0]) + write_step);
    end else begin
      steps            = 8;
      expected_mask    = command.block[0] ? 2'b10 : 2'b01;
      expected_data    = {recon_row(id, write_step), recon_row(id, write_step)};
      expected_address = 6'(8 * int'(command.block[1]) + write_step);
    end
    if (command.intra && command.block[2]) begin
      expected_source  = 1'b1;
      expected_address = 6'(32 * int'(command.src_slot) + 8 + int'(expected_address));
    end else if (command.intra) begin
      expected_source  = 1'b0;
      expected_address = 6'(48 + int'(expected_address));
    end else begin
      expected_source  = 1'b0;
      expected_address = 6'(24 * int'(command.cand_slot) + int'(expected_address));
    end
    if (source != expected_source || address != expected_address || mask != expected_mask ||
        (mask[0] && data[63:0] != expected_data[63:0]) || (mask[1] && data[127:64] != expected_data[127:64])) begin
      fail($sformatf("block %0d write %0d: got %s %0d mask %b, expected %s %0d mask %b%s", id, write_step,
                     source ? "src" : "cand", address, mask, expected_source ? "src" : "cand",
                     expected_address, expected_mask,
                     (mask == expected_mask && address == expected_address) ? " (data)" : ""));
    end
    if (rec_busy_seen[region_of(source, address)]) begin
      fail($sformatf("write into busy region %0d", region_of(source, address)));
    end
    writes_checked++;
    write_step++;
    if (write_step == steps) begin
      writes_done[id] = 1'b1;
      write_step      = 0;
      write_pointer++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (src_grant && src_write) begin
        check_write(1'b1, src_address, src_mask, src_write_data);
        for (int m = 0; m < 2; m++) begin
          if (src_mask[m]) begin
            src_memory[m][src_address] <= src_write_data[64 * m +: 64];
          end
        end
      end
      if (cand_grant && cand_write) begin
        check_write(1'b0, cand_address, cand_mask, cand_write_data);
        for (int m = 0; m < 2; m++) begin
          if (cand_mask[m]) begin
            cand_memory[m][cand_address] <= cand_write_data[64 * m +: 64];
          end
        end
      end
    end
  end

  // Columns into the loop and reconstructed columns, in block order
  int     rec_pointer;
  int     rec_row_number;
  longint first_row_cycle [MAX_BLOCKS];
  longint last_row_cycle [MAX_BLOCKS];
  int     entered_rows;
  int     entry_block;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.column_take) begin
        logic [63:0] entered_source;
        logic [63:0] entered_prediction;
        entered_source     = dut.entry_cmd.intra ? dut.intra_source : dut.inter_source;
        entered_prediction = dut.entry_cmd.intra ? dut.intra_prediction : dut.inter_prediction;
        if (entered_rows % 8 == 0 && entry_block < order_count) begin
          first_row_cycle[order[entry_block]] = cycle;
        end
        if (entry_block < order_count &&
            (entered_source != source_column(order[entry_block], entered_rows % 8) ||
             entered_prediction != prediction_column(order[entry_block], entered_rows % 8))) begin
          fail($sformatf("block %0d column %0d entered as %h/%h, expected %h/%h", order[entry_block], entered_rows % 8,
                         entered_source, entered_prediction, source_column(order[entry_block], entered_rows % 8),
                         prediction_column(order[entry_block], entered_rows % 8)));
        end
        entered_rows++;
        if (entered_rows % 8 == 0) begin
          entry_block++;
        end
      end
      if (rec_valid) begin
        int id;
        if (rec_pointer >= order_count) begin
          fail("reconstructed row with no block outstanding");
        end else begin
          loop_cmd_t command;
          id      = order[rec_pointer];
          command = command_of(id);
          if (rec_tag.intra != command.intra || rec_tag.block != command.block ||
              rec_tag.column != 3'(rec_row_number) || rec_column != recon_column(id, rec_row_number)) begin
            fail($sformatf("block %0d column %0d: got tag %0d/%0d/%0d column %h, expected %h", id, rec_row_number,
                           rec_tag.intra, rec_tag.block, rec_tag.column, rec_column, recon_column(id, rec_row_number)));
          end
          rows_checked++;
          rec_row_number++;
          if (rec_row_number == 8) begin
            last_row_cycle[id] = cycle;
            rows_done[id]      = 1'b1;
            rec_row_number     = 0;
            rec_pointer++;
          end
        end
      end
    end
  end

  // Levels memory writes, in block order, skipping uncoded blocks
  int level_pointer;
  int level_word;

  always @(posedge clk) begin
    if (rst_n) begin
      while (level_pointer < order_count && level_words(order[level_pointer]) == 0) begin
        levels_done[order[level_pointer]] = 1'b1;
        level_pointer++;
      end
      if (lvl_req && lvl_grant) begin
        if (level_pointer >= order_count) begin
          fail("levels write with no block outstanding");
        end else begin
          int        id;
          loop_cmd_t command;
          logic [31:0] expected;
          id       = order[level_pointer];
          command  = command_of(id);
          expected = {level_of(id, 2 * level_word + 1), level_of(id, 2 * level_word)};
          if (lvl_select != command.lvl_mem || lvl_address != {command.block, 5'(level_word)} ||
              lvl_write_data != expected) begin
            fail($sformatf("block %0d levels word %0d: got %0d/%0d %h, expected %0d/%0d %h", id, level_word,
                           lvl_select, lvl_address, lvl_write_data, command.lvl_mem,
                           {command.block, 5'(level_word)}, expected));
          end
          if (ent_busy_seen[lvl_select]) begin
            fail("levels write into a busy memory");
          end
          level_memory[lvl_select][lvl_address] <= lvl_write_data;
          level_words_checked++;
          level_word++;
          if (level_word == level_words(id)) begin
            levels_done[id] = 1'b1;
            level_word      = 0;
            level_pointer++;
          end
        end
      end
    end
  end

  // Estimators
  logic [31:0] est_random;
  bit est_active [2];
  int est_remaining [2];
  int est_pointer [2];
  int est_id [2];
  bit est_primed [2];
  logic [5:0] est_last_index [2];

  always @(posedge clk) begin
    if (!rst_n) begin
      est_done   <= '0;
      est_index  <= '0;
      est_random  = 32'h5678_9abc ^ 32'(seed);
    end else begin
      for (int k = 0; k < 2; k++) begin
        est_done[k] <= 1'b0;
        if (est_active[k]) begin
          int          id;
          loop_cmd_t   command;
          logic [15:0] expected;
          id       = est_id[k];
          command  = command_of(id);
          if (!est_valid[k] || est_block[k] != command.block || est_mask[k] != mask_of(id)) begin
            fail($sformatf("estimator %0d block %0d: offer changed before done", k, id));
          end
          // The level of an index comes a cycle after it
          if (est_primed[k]) begin
            expected = level_of(id, int'(est_last_index[k]));
            if (est_level[k] != expected[11:0]) begin
              fail($sformatf("estimator %0d block %0d level %0d: got %0d", k, id, est_last_index[k], est_level[k]));
            end
            levels_checked++;
          end
          est_primed[k]     = 1'b1;
          est_last_index[k] = est_index[k];
          est_index[k] <= 6'(draw(est_random, 64));
          if (est_remaining[k] == 0) begin
            est_done[k]      <= 1'b1;
            est_active[k]     = 1'b0;
            estimate_done[id] = 1'b1;
            blocks_estimated++;
          end else begin
            est_remaining[k] = est_remaining[k] - 1;
          end
        end else if (est_valid[k] && !est_done[k]) begin
          // Either estimator takes the next block of the kind on offer
          int kind;
          kind = est_intra[k] ? 0 : 1;
          if (est_pointer[kind] >= est_order_count[kind]) begin
            fail($sformatf("estimator %0d offered a block of kind %0d with none outstanding", k, kind));
          end else begin
            int        id;
            loop_cmd_t command;
            id      = est_order[kind][est_pointer[kind]];
            command = command_of(id);
            est_pointer[kind]++;
            if (est_block[k] != command.block || est_mask[k] != mask_of(id)) begin
              fail($sformatf("estimator %0d: got block %0d mask %h, expected block %0d mask %h", k,
                             est_block[k], est_mask[k], command.block, mask_of(id)));
            end
            est_active[k]    = 1'b1;
            est_primed[k]    = 1'b0;
            est_id[k]        = id;
            est_remaining[k] = !stress ? $countones(est_mask[k]) :
                               (draw(est_random, 100) < 15 ? 20 + draw(est_random, 50) : draw(est_random, 4));
            est_index[k]    <= 6'(draw(est_random, 64));
          end
        end
      end
    end
  end

  // Finished blocks and groups
  int finish_pointer;

  always @(posedge clk) begin
    if (rst_n) begin
      while (finish_pointer < order_count) begin
        int id;
        id = order[finish_pointer];
        if (!(rows_done[id] && writes_done[id] && levels_done[id] && estimate_done[id])) begin
          break;
        end
        block_finished[id] = 1'b1;
        group_remaining[group_of[id]]--;
        blocks_done++;
        finish_pointer++;
        last_progress = cycle;
      end
    end
  end

  // Check that stores_done covers every estimated block
  // The decision takes stores_done as the sign that the outputs can read the
  // macroblock, and it has every estimate by then. The check runs on the
  // falling edge, once both the loop and this bench have taken the grants.
  int stores_held;

  always @(negedge clk) begin
    if (rst_n) begin
      bit pending;
      pending = 1'b0;
      for (int position = finish_pointer; position < order_count; position++) begin
        int id;
        bit written;
        id      = order[position];
        written = levels_done[id] || (level_words(id) == 0 && level_pointer >= order_position[id]);
        if (estimate_done[id] && !(writes_done[id] && written)) begin
          pending = 1'b1;
          if (stores_done) begin
            fail($sformatf("stores_done high while estimated block %0d is not in memory (reconstruction %b, levels %b)",
                           id, writes_done[id], written));
          end
        end
      end
      stores_held += int'(pending);
    end
  end

  // The factors are ready before a block's first column reaches them
  always @(posedge clk) begin
    if (rst_n && dut.quant_in_valid && !dut.factor_ready) begin
      fail("quantizer used factors still being computed");
    end
  end

  // Stall causes while the quiet inter group runs
  int stall_back;
  int stall_level;
  int stall_entry;
  int cand_reads;
  int cand_writes;

  always @(posedge clk) begin
    if (rst_n && order_count > 3 && blocks_done >= 3 && blocks_done < 9) begin
      stall_back  += int'(!dut.back_advance);
      stall_level += int'(dut.back_advance && !dut.front_advance);
      stall_entry += int'(dut.entry_present && !dut.column_take);
      cand_reads  += int'(cand_grant && !cand_write);
      cand_writes += int'(cand_grant && cand_write);
    end
  end

  // Count cycles with every level buffer occupied
  int buffers_full;

  always @(posedge clk) begin
    if (rst_n && dut.u_level_buffer.occupied == 3'b111) begin
      buffers_full++;
    end
  end

  // Count inter columns that wait in the skid register
  int inter_skid_columns;

  always @(posedge clk) begin
    if (rst_n && dut.inter_column_valid && !dut.inter_take) begin
      inter_skid_columns++;
    end
  end

  // Run
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/loop/vectors";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({folder, "/sizes.hex"}, size_word);
    block_count = int'(size_word[0]);
    group_count = int'(size_word[1]);
    if (block_count == 0 || block_count > MAX_BLOCKS || group_count > MAX_GROUPS) begin
      $display("LOOP FAIL: no usable vectors in %s", folder);
      $finish;
    end
    $readmemh({folder, "/blocks.hex"}, block_word);
    $readmemh({folder, "/groups.hex"}, group_word);
    for (int g = 0; g < group_count; g++) begin
      group_remaining[g] = int'(group_word[g][39:32]);
      for (int b = 0; b < int'(group_word[g][39:32]); b++) begin
        group_of[int'(group_word[g][31:16]) + b] = g;
      end
    end
    $display("tb: %0d blocks in %0d groups from %s", block_count, group_count, folder);

    // Drive the reset high first, so that its fall is an edge in every simulator
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    last_progress = 0;
    while (blocks_done < block_count && errors < 20) begin
      @(posedge clk);
      if (cycle - last_progress > WATCHDOG) begin
        $display("[%0d] ERROR no block finished for %0d cycles (next %0d: rows %0d writes %0d levels %0d estimate %0d)",
                 cycle, WATCHDOG, order[finish_pointer], rows_done[order[finish_pointer]],
                 writes_done[order[finish_pointer]], levels_done[order[finish_pointer]],
                 estimate_done[order[finish_pointer]]);
        errors++;
        break;
      end
    end
    repeat (20) @(posedge clk);
    if (busy) begin
      fail("busy still high with every block finished");
    end
    if (!stores_done) begin
      fail("stores_done low with every block finished");
    end

    // Timing of the quiet groups at the start
    $display("tb: latency of a lone intra block, first column in to last column out: %0d cycles",
             last_row_cycle[0] - first_row_cycle[0]);
    if (last_row_cycle[0] - first_row_cycle[0] != LONE_LATENCY) begin
      fail($sformatf("lone intra block latency %0d cycles, expected %0d",
                     last_row_cycle[0] - first_row_cycle[0], LONE_LATENCY));
    end
    $display("tb: chroma pair, first column of Cb to first column of Cr: %0d cycles",
             first_row_cycle[2] - first_row_cycle[1]);
    $display("tb: six inter blocks, first column in to last column out: %0d cycles (entries %0d %0d %0d %0d %0d apart)",
             last_row_cycle[8] - first_row_cycle[3], first_row_cycle[4] - first_row_cycle[3],
             first_row_cycle[5] - first_row_cycle[4], first_row_cycle[6] - first_row_cycle[5],
             first_row_cycle[7] - first_row_cycle[6], first_row_cycle[8] - first_row_cycle[7]);
    $display("tb: four intra blocks back to back, entries %0d %0d %0d apart, first column in to last column out %0d cycles",
             first_row_cycle[10] - first_row_cycle[9], first_row_cycle[11] - first_row_cycle[10],
             first_row_cycle[12] - first_row_cycle[11], last_row_cycle[12] - first_row_cycle[9]);
    $display("tb: during it, back stalled %0d, front waited for a level buffer %0d, entry waited %0d, candidate reads %0d and writes %0d",
             stall_back, stall_level, stall_entry, cand_reads, cand_writes);
    $display("tb: %0d blocks, %0d columns, %0d reconstruction writes, %0d reads, %0d level words, %0d estimator levels checked",
             blocks_done, rows_checked, writes_checked, reads_served, level_words_checked, levels_checked);
    $display("tb: %0d inter columns waited in the skid register", inter_skid_columns);
    $display("tb: %0d cycles with an estimated block not yet in memory, stores_done low in each", stores_held);
    if (stores_held == 0) begin
      fail("no block was estimated before it was in memory, so stores_done was never tested");
    end
    $display("tb: %0d cycles with all three level buffers occupied", buffers_full);
    if (buffers_full == 0) begin
      fail("the third level buffer was never used");
    end
    if (inter_skid_columns == 0) begin
      fail("no inter column waited in the skid register");
    end
    if (errors == 0 && blocks_done == block_count) begin
      $display("LOOP PASS");
    end else begin
      $display("LOOP FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
