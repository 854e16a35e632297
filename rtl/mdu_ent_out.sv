// Entropy output
module mdu_ent_out
  import mdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  input  mb_result_t  result,
  output logic        result_ready,

  // Levels memory read client
  output logic        lvl_req,
  output logic        lvl_select,
  output logic [7:0]  lvl_address,
  input  logic        lvl_grant,
  input  logic [31:0] lvl_read_data,
  input  logic        lvl_read_valid,
  output logic [1:0]  ent_busy,

  output logic [63:0] ent_tdata,
  output logic        ent_tvalid,
  output logic        ent_tlast,
  input  logic        ent_tready
);

  typedef enum logic [1:0] {
    HEADER,
    VECTORS,
    PAIRS
  } phase_t;

  localparam int WORD_DEPTH = 3;

  // Lowest coded block left in a mask
  function automatic logic [2:0] lowest_block(input logic [5:0] blocks);
    logic [2:0] index;
    index = 3'd0;
    for (int block = 5; block >= 0; block--) begin
      if (blocks[block]) begin
        index = 3'(block);
      end
    end
    return index;
  endfunction

  // Run-level pair of the packet
  function automatic logic [31:0] pair(
    input logic [11:0] level,
    input logic [5:0]  run,
    input logic [2:0]  block,
    input logic        block_last
  );
    return {1'b1, 9'd0, block_last, block, run, level};
  endfunction

  // Result queue
  logic        result_take;
  logic        current_valid;
  mb_result_t  current;
  logic        queued_valid;
  mb_result_t  queued;
  logic        current_free;
  logic        current_start;
  logic        current_done;
  mb_result_t  incoming;

  // Packet sequence
  phase_t      phase;
  logic [1:0]  partition;
  logic [1:0]  final_partition;
  logic        last_partition;
  logic        no_levels;
  logic [63:0] header_beat;
  part_motion_t [3:0] motion;
  logic [63:0] vector_beat;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_accept;

  // Levels reader
  logic [5:0][5:0] last_index;
  logic [2:0]  read_next_block;
  logic [5:0]  read_next_index;
  logic [5:0]  read_blocks;
  logic [2:0]  read_block;
  logic [4:0]  read_word;
  logic        read_word_valid;
  logic        read_granted;
  logic [1:0]  reads_in_flight;

  // Word buffer
  logic [23:0] word_levels [WORD_DEPTH];
  logic [1:0]  word_nonzero [WORD_DEPTH];
  logic [1:0]  word_write;
  logic [1:0]  word_read;
  logic [1:0]  word_count;
  logic        word_pop;
  logic        word_done;
  logic        walk_word_valid;
  logic [23:0] walk_levels;
  logic [1:0]  walk_nonzero;

  // Level walker
  logic [2:0]  walk_next_block;
  logic [5:0]  walk_next_index;
  logic [5:0]  walk_blocks;
  logic [2:0]  walk_block;
  logic [5:0]  walk_position;
  logic        walk_position_valid;
  logic        walk_step;
  logic        walk_ready;
  logic        at_zero;
  logic        last_block;
  logic        final_step;
  logic [11:0] level;
  logic        nonzero;
  logic        held_valid;
  logic [11:0] held_level;
  logic [5:0]  run;
  logic        emit_held;
  logic        emit_final;
  logic [31:0] held_pair;
  logic [31:0] final_pair;
  logic [31:0] first_pair;
  logic        two_pairs;
  logic        any_pair;
  logic        walk_beat;
  logic [63:0] walk_beat_data;
  logic        half_valid;
  logic        half_next_valid;
  logic        half_load;
  logic [31:0] half;
  logic        flush;

  // Output stage
  logic        output_open;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  // Take a result while one more can be held
  assign result_ready  = ~queued_valid;
  assign result_take   = result_valid & ~queued_valid;
  assign current_free  = ~current_valid | current_done;
  assign current_start = current_free & (queued_valid | result_take);
  assign incoming      = queued_valid ? queued : result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      queued_valid  <= 1'b0;
    end else begin
      current_valid <= current_start | (current_valid & ~current_done);
      queued_valid  <= queued_valid ? ~current_free : (result_take & ~current_free);
    end
  end

  // Decode the packet shape as the result is taken
  always_ff @(posedge clk) begin
    if (current_start) begin
      current         <= incoming;
      final_partition <= 2'(partition_count(incoming.shape) - 3'd1);
      no_levels       <= (incoming.cbp == 6'd0);
    end
  end

  // Load the queue register while it is empty, so its enable stays short
  always_ff @(posedge clk) begin
    if (!queued_valid) begin
      queued <= result;
    end
  end

  // Mark each levels memory still to be read
  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      ent_busy[memory] = (current_valid && read_blocks != 6'd0 && current.lvl_mem == memory[0])
                      || (queued_valid && queued.cbp != 6'd0 && queued.lvl_mem == memory[0]);
    end
  end

  // Form the header and vector beats
  assign last_partition = (partition == final_partition);

  assign header_beat[3:0]   = current.intra ? MB_TYPE_INTRA : {1'b0, current.shape};
  assign header_beat[9:4]   = current.header.qp;
  assign header_beat[15:10] = current.cbp;
  assign header_beat[27:16] = current.intra ? current.luma_mode : 12'd0;
  assign header_beat[29:28] = current.intra ? current.chroma_mode : 2'd0;
  assign header_beat[31:30] = current.header.pic_type;
  assign header_beat[32]    = current.header.field_pic;
  assign header_beat[33]    = current.scan_field;
  assign header_beat[47:34] = 14'd0;
  assign header_beat[63:48] = current.header.mb_addr;

  assign motion      = current.motion;
  assign vector_beat = {14'd0, partition, motion[partition]};

  // Pick the next beat of the packet
  always_comb begin
    beat_valid = 1'b0;
    beat_data  = walk_beat_data;
    beat_last  = 1'b0;
    if (current_valid) begin
      case (phase)
        HEADER: begin
          beat_valid = 1'b1;
          beat_data  = header_beat;
          beat_last  = current.intra & no_levels;
        end
        VECTORS: begin
          beat_valid = 1'b1;
          beat_data  = vector_beat;
          beat_last  = last_partition & no_levels;
        end
        default: begin
          if (flush) begin
            beat_valid = 1'b1;
            beat_data  = {32'd0, half};
            beat_last  = 1'b1;
          end else begin
            beat_valid = walk_ready & walk_beat;
            beat_last  = final_step & ~half_next_valid;
          end
        end
      endcase
    end
  end

  assign beat_accept  = beat_valid & ~skid_valid;
  assign current_done = beat_accept & beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= HEADER;
      partition <= 2'd0;
    end else if (current_start) begin
      phase     <= HEADER;
      partition <= 2'd0;
    end else if (beat_accept) begin
      case (phase)
        HEADER: begin
          if (current.intra) begin
            phase <= PAIRS;
          end else begin
            phase <= VECTORS;
          end
        end
        VECTORS: begin
          partition <= partition + 2'd1;
          if (last_partition) begin
            phase <= PAIRS;
          end
        end
        default: ;
      endcase
    end
  end

  // Read the words of each coded block from the top down
  assign last_index      = current.last_index;
  assign read_next_block = lowest_block(read_blocks);
  assign read_next_index = last_index[read_next_block];

  assign lvl_req      = read_word_valid && ({1'b0, reads_in_flight} + {1'b0, word_count} < 3'(WORD_DEPTH));
  assign lvl_select   = current.lvl_mem;
  assign lvl_address  = {read_block, read_word};
  assign read_granted = lvl_req & lvl_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_blocks     <= 6'd0;
      read_word_valid <= 1'b0;
    end else if (current_start) begin
      read_blocks     <= incoming.cbp;
      read_word_valid <= 1'b0;
    end else if (!read_word_valid) begin
      read_word_valid <= (read_blocks != 6'd0);
    end else if (read_granted && read_word == 5'd0) begin
      read_blocks[read_block] <= 1'b0;
      read_word_valid         <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_word_valid) begin
      read_block <= read_next_block;
      read_word  <= read_next_index[5:1];
    end else if (read_granted) begin
      read_word <= read_word - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_in_flight <= 2'd0;
    end else begin
      reads_in_flight <= reads_in_flight + {1'b0, read_granted} - {1'b0, lvl_read_valid};
    end
  end

  // Buffer returned words with their nonzero flags, levels cut to the
  // 12 bits of the pair field
  always_ff @(posedge clk) begin
    if (lvl_read_valid) begin
      word_levels[word_write]  <= {lvl_read_data[27:16], lvl_read_data[11:0]};
      word_nonzero[word_write] <= {lvl_read_data[31:16] != 16'd0, lvl_read_data[15:0] != 16'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= 2'd0;
      word_read  <= 2'd0;
      word_count <= 2'd0;
    end else begin
      if (lvl_read_valid) begin
        word_write <= (word_write == 2'(WORD_DEPTH - 1)) ? 2'd0 : word_write + 2'd1;
      end
      if (word_pop) begin
        word_read <= (word_read == 2'(WORD_DEPTH - 1)) ? 2'd0 : word_read + 2'd1;
      end
      word_count <= word_count + {1'b0, lvl_read_valid} - {1'b0, word_pop};
    end
  end

  // Move the head word into the walker's own register, to keep the buffer
  // select out of the walker's path
  assign word_pop = (word_count != 2'd0) & (~walk_word_valid | word_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_word_valid <= 1'b0;
    end else begin
      walk_word_valid <= word_pop | (walk_word_valid & ~word_done);
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop) begin
      walk_levels  <= word_levels[word_read];
      walk_nonzero <= word_nonzero[word_read];
    end
  end

  // Walk the levels one scan position a cycle
  assign walk_next_block = lowest_block(walk_blocks);
  assign walk_next_index = last_index[walk_next_block];

  assign walk_ready = walk_position_valid && walk_word_valid;
  assign final_step = at_zero & last_block;
  assign level      = walk_position[0] ? walk_levels[23:12] : walk_levels[11:0];
  assign nonzero    = walk_position[0] ? walk_nonzero[1] : walk_nonzero[0];

  assign emit_held  = nonzero & held_valid;
  assign emit_final = at_zero & (nonzero | held_valid);
  assign held_pair  = pair(held_level, run, walk_block, 1'b0);
  assign final_pair = nonzero ? pair(level, 6'd0, walk_block, 1'b1) : pair(held_level, run + 6'd1, walk_block, 1'b1);
  assign first_pair = emit_held ? held_pair : final_pair;
  assign two_pairs  = emit_held & emit_final;
  assign any_pair   = emit_held | emit_final;

  // Pack two pairs a beat, keeping an odd one for the next beat
  assign walk_beat       = two_pairs | (any_pair & half_valid);
  assign walk_beat_data  = half_valid ? {first_pair, half} : {final_pair, first_pair};
  assign half_next_valid = half_valid ? (~any_pair | two_pairs) : (any_pair & ~two_pairs);
  assign half_load       = half_valid ? two_pairs : (any_pair & ~two_pairs);

  assign walk_step = current_valid && (phase == PAIRS) && !flush && walk_ready && (!walk_beat || !skid_valid);
  assign word_done = walk_step & ~walk_position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_blocks         <= 6'd0;
      walk_position_valid <= 1'b0;
      held_valid          <= 1'b0;
      half_valid          <= 1'b0;
      flush               <= 1'b0;
    end else if (current_start) begin
      walk_blocks         <= incoming.cbp;
      walk_position_valid <= 1'b0;
      held_valid          <= 1'b0;
      half_valid          <= 1'b0;
      flush               <= 1'b0;
    end else if (flush) begin
      if (beat_accept) begin
        flush      <= 1'b0;
        half_valid <= 1'b0;
      end
    end else if (!walk_position_valid) begin
      walk_position_valid <= (walk_blocks != 6'd0);
    end else if (walk_step) begin
      half_valid <= half_next_valid;
      held_valid <= nonzero | (held_valid & ~at_zero);
      if (at_zero) begin
        walk_blocks[walk_block] <= 1'b0;
        walk_position_valid     <= 1'b0;
        held_valid              <= 1'b0;
        flush                   <= final_step & half_next_valid;
      end
    end
  end

  // Keep position zero and the last block as flags, off the step path
  always_ff @(posedge clk) begin
    if (!walk_position_valid) begin
      walk_block    <= walk_next_block;
      walk_position <= walk_next_index;
      at_zero       <= (walk_next_index == 6'd0);
      last_block    <= ((walk_blocks & (walk_blocks - 6'd1)) == 6'd0);
    end else if (walk_step) begin
      walk_position <= walk_position - 6'd1;
      at_zero       <= (walk_position == 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step) begin
      if (nonzero) begin
        held_level <= level;
        run        <= 6'd0;
      end else begin
        run <= run + 6'd1;
      end
      if (half_load) begin
        half <= half_valid ? final_pair : first_pair;
      end
    end
  end

  // Drive the pins from a register, with a skid beat behind it
  assign output_open = ~ent_tvalid | ent_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_tvalid <= 1'b0;
      ent_tlast  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_open) begin
        ent_tvalid <= skid_valid | beat_accept;
        ent_tlast  <= skid_valid ? skid_last : beat_accept & beat_last;
      end
      skid_valid <= skid_valid ? ~output_open : (beat_accept & ~output_open);
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      ent_tdata <= skid_valid ? skid_data : beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

endmodule
