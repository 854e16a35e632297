// Intra search unit testbench
`timescale 1ns/1ps
module mdu_intra_search_tb;
  import mdu_pkg::*;

  parameter int INTRA_LANES = 5;

  localparam int RECORD_WORDS = 97;
  localparam int WATCHDOG     = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Unit ports
  logic            busy;
  logic            mb_start;
  mb_header_t      mb_header;
  mb_settings_t    mb_settings;
  logic            mb_slot;
  logic            mb_lvl_intra;
  logic            upper_valid;
  logic            upper_intra;
  logic [1:0][2:0] upper_mode;
  logic            uprow_luma_enable;
  logic            uprow_luma_write;
  logic [7:0]      uprow_luma_address;
  logic [63:0]     uprow_luma_write_data;
  logic [63:0]     uprow_luma_read_data;
  logic            uprow_chroma_enable;
  logic            uprow_chroma_write;
  logic [7:0]      uprow_chroma_address;
  logic [63:0]     uprow_chroma_write_data;
  logic [63:0]     uprow_chroma_read_data;
  logic            src_req;
  logic [5:0]      src_address;
  logic [1:0]      src_mask;
  logic            src_grant;
  logic [127:0]    src_read_data;
  logic            src_read_valid;
  logic            loop_cmd_valid;
  loop_cmd_t       loop_cmd;
  logic            loop_cmd_ready;
  logic            loop_column_valid;
  logic [63:0]     loop_column_source;
  logic [63:0]     loop_column_prediction;
  logic            loop_column_ready;
  logic            rec_valid;
  rec_tag_t        rec_tag;
  logic [63:0]     rec_column;
  logic            intra_done;
  logic [3:0][2:0] intra_luma_mode;
  logic [1:0]      intra_chroma_mode;
  logic [7:0]      intra_mode_bits;
  logic [19:0]     intra_satd;
  logic            decision_valid;
  mb_result_t      decision;

  // Gate the unit's clock as the top does
  logic unit_clk;
  logic clock_enable;

  assign clock_enable = busy | mb_start | rec_valid | decision_valid | upper_valid | src_grant | src_read_valid;

  mdu_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (unit_clk)
  );

  mdu_intra_search #(
    .INTRA_LANES (INTRA_LANES)
  ) dut (
    .clk                     (unit_clk),
    .rst_n                   (rst_n),
    .busy                    (busy),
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

  // Upper-row memories, on the free-running clock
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

  // Source memory pair, shared between the testbench's loader and the unit
  logic [1:0]  src_enable;
  logic [1:0]  src_write;
  logic [5:0]  src_mem_address;
  logic [63:0] src_write_data [2];
  logic [63:0] src_macro_data [2];

  for (genvar half = 0; half < 2; half++) begin : g_src
    mdu_sram_64x64 u_src (
      .clk        (clk),
      .enable     (src_enable[half]),
      .write      (src_write[half]),
      .address    (src_mem_address),
      .write_data (src_write_data[half]),
      .read_data  (src_macro_data[half])
    );
  end

  assign src_read_data = {src_macro_data[1], src_macro_data[0]};

  // Settings from the command line
  string stimulus_path;
  int    seed;
  int    stall;
  int    loop_delay;

  // Stimulus, one record of RECORD_WORDS words for each macroblock
  logic [63:0] stimulus [0:65535];
  int          macroblocks;

  // Random bits from a xorshift generator
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  int cycle = 0;
  logic grant_chance;
  logic cmd_chance;
  logic row_chance;

  always @(posedge clk) begin
    if (!rst_n) begin
      random_state <= 32'(seed) * 32'd2654435761 + 32'd1;
    end else begin
      random_state <= next_random(random_state);
    end
    grant_chance <= stall == 0 || random_state[2:0] != 3'd0;
    cmd_chance   <= stall == 0 || random_state[5:3] < 3'd5;
    row_chance   <= stall == 0 || random_state[9:7] != 3'd0;
    cycle        <= cycle + 1;
  end

  // Loader and source grants
  logic        load_record_slot;
  logic        loading;
  int          load_word;
  int          load_record;
  logic [1:0]  read_stage;

  always_comb begin
    src_grant       = 1'b0;
    src_enable      = 2'b00;
    src_write       = 2'b00;
    src_mem_address = src_address;
    src_write_data[0] = stimulus[load_record + 1 + 2 * load_word];
    src_write_data[1] = stimulus[load_record + 2 + 2 * load_word];
    if (loading) begin
      src_enable      = 2'b11;
      src_write       = 2'b11;
      src_mem_address = {load_record_slot, 5'(load_word)};
    end else if (src_req && grant_chance) begin
      src_grant  = 1'b1;
      src_enable = src_mask;
    end
  end

  always @(posedge clk) begin
    read_stage <= {read_stage[0], src_grant};
  end

  assign src_read_valid = read_stage[1];

  // Transform loop stand-in: reconstruction is prediction plus half the residual
  logic        loop_holding;
  logic [2:0]  loop_block;
  int          loop_rows;
  int          loop_expect_block;
  int          rec_time [$];
  rec_tag_t    rec_tag_queue [$];
  logic [63:0] rec_row_queue [$];

  assign loop_cmd_ready = !loop_holding && cmd_chance;
  assign loop_column_ready = loop_holding && row_chance;

  function automatic logic [63:0] reconstruct(input logic [63:0] source, input logic [63:0] prediction);
    logic [63:0] result;
    for (int x = 0; x < 8; x++) begin
      int value;
      int residual;
      residual = int'(source[8 * x +: 8]) - int'(prediction[8 * x +: 8]);
      value = int'(prediction[8 * x +: 8]) + (residual >>> 1);
      if (value < 0) begin
        value = 0;
      end
      if (value > 255) begin
        value = 255;
      end
      result[8 * x +: 8] = 8'(value);
    end
    return result;
  endfunction

  // Macroblock sequence, control and decision stand-in
  int          mb_index;
  int          mb_started;
  int          decided;
  int          upper_time;
  int          decision_time;
  int          start_time;
  logic        awaiting_done;
  logic        awaiting_decision;
  logic        loaded_next;
  logic        column_intra [120];
  logic [1:0][2:0] column_mode [120];
  logic [3:0][2:0] done_modes;
  int          last_progress;
  int          errors = 0;

  // Upper-row read probes
  logic [1:0] luma_read_stage = '0;
  logic [1:0] chroma_read_stage = '0;
  logic [7:0] luma_read_address [2];
  logic [7:0] chroma_read_address [2];

  // Latency probes
  int   turn_rec_time [4];
  int   request_time;
  int   start_cycle;
  logic request_seen;
  logic [5:0] first_row_seen;

  function automatic int record_base(input int index);
    return 1 + index * RECORD_WORDS;
  endfunction

  always @(posedge clk) begin
    logic [63:0] control;
    if (!rst_n) begin
      mb_start          <= 1'b0;
      upper_valid       <= 1'b0;
      decision_valid    <= 1'b0;
      rec_valid         <= 1'b0;
      loading           <= 1'b0;
      load_word         <= 0;
      load_record       <= 0;
      load_record_slot  <= 1'b0;
      loop_holding      <= 1'b0;
      loop_rows         <= 0;
      loop_expect_block <= 0;
      mb_index          <= -1;
      mb_started        <= 0;
      decided           <= 0;
      awaiting_done     <= 1'b0;
      awaiting_decision <= 1'b0;
      loaded_next       <= 1'b0;
      upper_time        <= -1;
      decision_time     <= -1;
      start_time        <= -1;
      last_progress     <= 0;
      request_seen      <= 1'b0;
      first_row_seen    <= '0;
    end else begin
      mb_start       <= 1'b0;
      upper_valid    <= 1'b0;
      decision_valid <= 1'b0;

      // Load the next macroblock's source into its slot
      if (loading) begin
        if (load_word == 23) begin
          loading <= 1'b0;
        end
        load_word <= load_word + 1;
      end else if (!loaded_next && mb_started < macroblocks && !awaiting_done) begin
        loading          <= 1'b1;
        load_word        <= 0;
        load_record      <= record_base(mb_started);
        load_record_slot <= stimulus[record_base(mb_started)][20];
        loaded_next      <= 1'b1;
        if (mb_started == 0) begin
          start_time <= cycle + 26;
        end
      end

      // Start the loaded macroblock
      if (loaded_next && !loading && start_time >= 0 && cycle >= start_time) begin
        control       = stimulus[record_base(mb_started)];
        mb_start      <= 1'b1;
        mb_header.mb_x      <= control[6:0];
        mb_header.mb_y      <= control[13:7];
        mb_header.qp        <= control[19:14];
        mb_header.mb_addr   <= 16'(control[13:7]) * 16'd120 + 16'(control[6:0]);
        mb_header.pic_type  <= control[43] ? PIC_P : PIC_I;
        mb_header.field_pic <= 1'b0;
        mb_slot                  <= control[20];
        mb_lvl_intra             <= control[21];
        mb_settings.scan_field   <= control[22];
        mb_settings.chroma_en    <= control[26:23];
        mb_settings.lambda_intra <= control[42:27];
        mb_settings.lambda_inter <= 16'h0040;
        mb_settings.shape_en     <= 7'h7F;
        mb_index      <= mb_started;
        mb_started    <= mb_started + 1;
        loaded_next   <= 1'b0;
        start_time    <= -1;
        awaiting_done <= 1'b1;
        upper_time    <= cycle + 2 + int'(control[60:57]);
        request_seen  <= 1'b0;
        first_row_seen <= '0;
        start_cycle   <= cycle;
        last_progress <= cycle;
        $display("MB %0d %0d %0d cycle %0d", mb_started, control[6:0], control[13:7], cycle);
      end

      // Upper macroblock's modes, as the inter unit reads them
      if (upper_time >= 0 && cycle == upper_time) begin
        upper_valid <= 1'b1;
        upper_intra <= column_intra[mb_header.mb_x];
        upper_mode  <= column_mode[mb_header.mb_x];
        upper_time  <= -1;
      end

      // Watch the unit finish its search
      if (intra_done) begin
        control = stimulus[record_base(mb_index)];
        if (!awaiting_done) begin
          $display("ERROR intra_done without a macroblock, cycle %0d", cycle);
          errors <= errors + 1;
        end
        awaiting_done     <= 1'b0;
        awaiting_decision <= 1'b1;
        done_modes        <= intra_luma_mode;
        decision_time     <= cycle + 1 + int'(control[52:45]);
        last_progress     <= cycle;
        $display("INTRA %0d %0d", mb_index, cycle - start_cycle);
        $display("DONE %0d %0d %0d %0d %0d %0d %0d %0d cycle %0d", mb_index,
                 intra_luma_mode[0], intra_luma_mode[1], intra_luma_mode[2], intra_luma_mode[3],
                 intra_chroma_mode, intra_mode_bits, intra_satd, cycle);
        if (control[43]) begin
          for (int block = 0; block < 6; block++) begin
            for (int column = 0; column < 8; column++) begin
              logic [63:0] pixels;
              for (int row = 0; row < 8; row++) begin
                logic [63:0] word;
                word = stimulus[record_base(mb_index) + 49 + 8 * block + row];
                pixels[8 * row +: 8] = word[8 * column +: 8];
              end
              rec_time.push_back(cycle + 12 + 8 * block + column);
              rec_tag_queue.push_back('{intra: 1'b0, block: 3'(block), column: 3'(column)});
              rec_row_queue.push_back(pixels);
            end
          end
        end
      end

      // Decide, then start the next macroblock a little later
      if (awaiting_decision && decision_time >= 0 && cycle == decision_time) begin
        control = stimulus[record_base(mb_index)];
        decision_valid          <= 1'b1;
        decision                <= '0;
        decision.header         <= mb_header;
        decision.intra          <= control[44];
        decision.luma_mode      <= control[44] ? done_modes : '0;
        column_intra[mb_header.mb_x]   <= control[44];
        column_mode[mb_header.mb_x][0] <= control[44] ? done_modes[2] : 3'd0;
        column_mode[mb_header.mb_x][1] <= control[44] ? done_modes[3] : 3'd0;
        awaiting_decision <= 1'b0;
        decision_time     <= -1;
        decided           <= decided + 1;
        start_time        <= cycle + 1 + int'(control[56:53]);
        last_progress     <= cycle;
        $display("DECIDE %0d %0d cycle %0d", mb_index, control[44], cycle);
      end

      // Loop stand-in: a command, then eight columns
      if (loop_cmd_valid && loop_cmd_ready) begin
        $display("CMD %0d %0d %0d %0d %0d %0d %0d cycle %0d", mb_index, loop_cmd.block, loop_cmd.intra,
                 loop_cmd.qp, loop_cmd.scan_field, loop_cmd.src_slot, loop_cmd.lvl_mem, cycle);
        if (32'(loop_cmd.block) != loop_expect_block) begin
          $display("ERROR command for block %0d, expected %0d, cycle %0d", loop_cmd.block, loop_expect_block, cycle);
          errors <= errors + 1;
        end
        loop_expect_block <= loop_expect_block == 5 ? 0 : loop_expect_block + 1;
        loop_holding <= 1'b1;
        loop_block   <= loop_cmd.block;
        loop_rows    <= 0;
      end
      if (loop_column_valid && loop_column_ready) begin
        $display("ROW %0d %0d %0d %016h %016h cycle %0d", mb_index, loop_block, loop_rows,
                 loop_column_source, loop_column_prediction, cycle);
        rec_time.push_back(cycle + loop_delay);
        rec_tag_queue.push_back('{intra: 1'b1, block: loop_block, column: 3'(loop_rows)});
        rec_row_queue.push_back(reconstruct(loop_column_source, loop_column_prediction));
        loop_rows <= loop_rows + 1;
        if (loop_rows == 7) begin
          loop_holding <= 1'b0;
        end
      end

      // Reconstructed columns leave in order, one a cycle
      rec_valid <= 1'b0;
      if (rec_time.size() > 0 && rec_time[0] <= cycle) begin
        rec_valid <= 1'b1;
        rec_tag   <= rec_tag_queue[0];
        rec_column <= rec_row_queue[0];
        void'(rec_time.pop_front());
        void'(rec_tag_queue.pop_front());
        void'(rec_row_queue.pop_front());
      end

      // Upper-row reads, with their data two cycles later
      luma_read_stage   <= {luma_read_stage[0], uprow_luma_enable && !uprow_luma_write};
      chroma_read_stage <= {chroma_read_stage[0], uprow_chroma_enable && !uprow_chroma_write};
      luma_read_address[0]   <= uprow_luma_address;
      luma_read_address[1]   <= luma_read_address[0];
      chroma_read_address[0] <= uprow_chroma_address;
      chroma_read_address[1] <= chroma_read_address[0];
      if (luma_read_stage[1]) begin
        $display("UPR %0d L %0d %016h cycle %0d", mb_index, luma_read_address[1], uprow_luma_read_data, cycle);
      end
      if (chroma_read_stage[1]) begin
        $display("UPR %0d C %0d %016h cycle %0d", mb_index, chroma_read_address[1], uprow_chroma_read_data, cycle);
      end

      // Nothing may wait on the unit while its clock is off
      if (!clock_enable && (uprow_luma_enable || uprow_chroma_enable || loop_cmd_valid || loop_column_valid)) begin
        $display("ERROR output held while the unit's clock is off, cycle %0d", cycle);
        errors <= errors + 1;
      end

      // Turnaround: block b-1's last reconstructed column to block b's first column
      if (rec_valid && rec_tag.intra && rec_tag.block < 3'd3 && rec_tag.column == 3'd7) begin
        turn_rec_time[rec_tag.block] <= cycle;
      end
      if (src_req && !request_seen) begin
        request_seen <= 1'b1;
        request_time <= cycle;
      end
      if (loop_column_valid && loop_cmd.block < 3'd4 && !first_row_seen[loop_cmd.block]) begin
        first_row_seen[loop_cmd.block] <= 1'b1;
        if (loop_cmd.block == 3'd0) begin
          $display("FIRST %0d %0d", mb_index, cycle - request_time);
        end else begin
          $display("TURN %0d %0d %0d", mb_index, loop_cmd.block, cycle - turn_rec_time[loop_cmd.block - 3'd1]);
        end
      end
    end
  end

  // Count cycles with a column in the spare entry, which only ready stalls reach
  int spare_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && dut.spare_valid) begin
      spare_cycles <= spare_cycles + 1;
    end
  end

  // Run, then stop on completion or on a stalled unit
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $display("ERROR no +stimulus= file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("loop_delay=%d", loop_delay)) begin
      loop_delay = 30;
    end
    $readmemh(stimulus_path, stimulus);
    macroblocks  = int'(stimulus[0]);
    for (int column = 0; column < 120; column++) begin
      column_intra[column] = 1'(column);
      column_mode[column]  = 6'(column * 7);
    end
    $display("LANES %0d MACROBLOCKS %0d SEED %0d STALL %0d LOOP_DELAY %0d", INTRA_LANES, macroblocks, seed, stall,
             loop_delay);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    forever begin
      @(posedge clk);
      if (decided == macroblocks && rec_time.size() == 0 && !busy) begin
        repeat (20) @(posedge clk);
        $display("SPARE %0d cycles with a column in the spare entry", spare_cycles);
        if (stall != 0 && spare_cycles == 0) begin
          $display("ERROR no column waited in the spare entry under stalls");
        end
        $display("END cycles %0d errors %0d", cycle, errors + int'(stall != 0 && spare_cycles == 0));
        $finish;
      end
      if (cycle - last_progress > WATCHDOG) begin
        $display("ERROR watchdog at cycle %0d, macroblock %0d", cycle, mb_index);
        $display("END cycles %0d errors %0d", cycle, errors + 1);
        $finish;
      end
    end
  end

endmodule
