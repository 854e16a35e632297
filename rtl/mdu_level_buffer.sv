// Level buffers
module mdu_level_buffer (
  input  logic              clk,
  input  logic              rst_n,
  output logic              busy,

  // Allocation as a block's first row enters the quantizer
  output logic              available,
  output logic [1:0]        allocate_buffer,
  input  logic              allocate,
  input  logic              allocate_intra,
  input  logic [2:0]        allocate_block,
  input  logic              allocate_memory,
  input  logic              allocate_field,

  // Level rows from the quantizer, row v holding u = 0 to 7
  input  logic              row_valid,
  input  logic [1:0]        row_buffer,
  input  logic [2:0]        row_index,
  input  logic signed [11:0] row_level [8],

  // Reconstruction of the oldest block is in memory
  input  logic              block_stored,

  // Every block allocated so far is stored and its levels written
  output logic              stores_done,

  // Estimators, each on a block of either kind
  output logic [1:0]        est_valid,
  output logic [1:0]        est_intra,
  output logic [1:0][2:0]   est_block,
  output logic [1:0][63:0]  est_mask,
  input  logic [1:0][5:0]   est_index,
  output logic [1:0][11:0]  est_level,
  input  logic [1:0]        est_done,

  // Levels memory writes
  output logic              lvl_req,
  output logic              lvl_select,
  output logic [7:0]        lvl_address,
  output logic [31:0]       lvl_write_data,
  input  logic              lvl_grant,
  input  logic [1:0]        ent_busy
);

  // Zigzag and field scans of GB/T 20090.2, Information technology,
  // Advanced coding of audio and video, Part 2: Video, clause on the scan of
  // transform coefficients. Each entry is the raster index 8*v + u of the
  // coefficient at that scan position, and each table starts with position 0
  // on the left.
  localparam logic [64 * 6 - 1:0] ZIGZAG_SCAN = {
    6'd0,  6'd1,  6'd8,  6'd16, 6'd9,  6'd2,  6'd3,  6'd10,
    6'd17, 6'd24, 6'd32, 6'd25, 6'd18, 6'd11, 6'd4,  6'd5,
    6'd12, 6'd19, 6'd26, 6'd33, 6'd40, 6'd48, 6'd41, 6'd34,
    6'd27, 6'd20, 6'd13, 6'd6,  6'd7,  6'd14, 6'd21, 6'd28,
    6'd35, 6'd42, 6'd49, 6'd56, 6'd57, 6'd50, 6'd43, 6'd36,
    6'd29, 6'd22, 6'd15, 6'd23, 6'd30, 6'd37, 6'd44, 6'd51,
    6'd58, 6'd59, 6'd52, 6'd45, 6'd38, 6'd31, 6'd39, 6'd46,
    6'd53, 6'd60, 6'd61, 6'd54, 6'd47, 6'd55, 6'd62, 6'd63
  };

  localparam logic [64 * 6 - 1:0] FIELD_SCAN = {
    6'd0,  6'd8,  6'd16, 6'd1,  6'd24, 6'd32, 6'd9,  6'd17,
    6'd40, 6'd48, 6'd25, 6'd2,  6'd10, 6'd56, 6'd33, 6'd18,
    6'd3,  6'd41, 6'd49, 6'd26, 6'd11, 6'd19, 6'd4,  6'd57,
    6'd34, 6'd12, 6'd42, 6'd27, 6'd20, 6'd50, 6'd35, 6'd28,
    6'd5,  6'd13, 6'd58, 6'd43, 6'd36, 6'd21, 6'd6,  6'd29,
    6'd51, 6'd44, 6'd14, 6'd22, 6'd37, 6'd59, 6'd52, 6'd30,
    6'd45, 6'd60, 6'd38, 6'd53, 6'd46, 6'd61, 6'd54, 6'd7,
    6'd62, 6'd15, 6'd23, 6'd31, 6'd39, 6'd47, 6'd55, 6'd63
  };

  localparam int BUFFERS = 3;

  // A buffer is occupied from allocation until its estimator is done and
  // its words are in the levels memory. Blocks go to the estimators as soon
  // as they are full, so the last estimate of a macroblock can come before
  // its last block is stored. The decision therefore waits for stores_done.
  logic [BUFFERS-1:0]          occupied;
  logic [BUFFERS-1:0]          full;
  logic [BUFFERS-1:0]          written;
  logic [BUFFERS-1:0]          estimated;
  logic [BUFFERS-1:0]          intra;
  logic [BUFFERS-1:0][2:0]     block;
  logic [BUFFERS-1:0]          memory;
  logic [BUFFERS-1:0]          field;
  logic [BUFFERS*BUFFERS-1:0]  older;
  logic [3:0]                  unstored;
  logic signed [11:0]          level [BUFFERS][64];
  logic [63:0]                 nonzero [BUFFERS];

  assign available       = occupied != 3'b111;
  assign allocate_buffer = !occupied[0] ? 2'd0 : !occupied[1] ? 2'd1 : 2'd2;

  // Pick the oldest buffer of a set
  // Bit BUFFERS * a + b of older is set while buffer a was allocated before
  // buffer b. The order is kept flat because Icarus Verilog takes no two
  // variable indexes into a packed array.
  function automatic logic [BUFFERS-1:0] oldest_of(input logic [BUFFERS-1:0] candidates,
                                                   input logic [BUFFERS*BUFFERS-1:0] order);
    logic [BUFFERS-1:0] result;
    for (int b = 0; b < BUFFERS; b++) begin
      result[b] = candidates[b];
      for (int other = 0; other < BUFFERS; other++) begin
        if (other != b && candidates[other] && order[BUFFERS * other + b]) begin
          result[b] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] index_of(input logic [BUFFERS-1:0] one_hot);
    return one_hot[1] ? 2'd1 : one_hot[2] ? 2'd2 : 2'd0;
  endfunction

  // Report when no store of an allocated block is due
  // Macroblocks do not overlap in the loop, so this covers exactly the
  // blocks of the macroblock being decided. Only flip-flops feed it.
  assign stores_done = unstored == 4'd0 && (occupied & ~written) == 3'b000;

  // Raster index of a scan position
  function automatic logic [5:0] raster_of(input logic field_scan, input logic [5:0] position);
    return field_scan ? FIELD_SCAN[6 * (63 - position) +: 6] : ZIGZAG_SCAN[6 * (63 - position) +: 6];
  endfunction

  // Register the row and its decoded write enables
  logic [7:0]              write_enable [BUFFERS];
  logic signed [11:0]      write_level [8];
  logic                    write_last;
  logic [1:0]              write_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        write_enable[b] <= 8'd0;
      end
      write_last <= 1'b0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        for (int v = 0; v < 8; v++) begin
          write_enable[b][v] <= row_valid && row_buffer == 2'(b) && row_index == 3'(v);
        end
      end
      write_last <= row_valid && row_index == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      for (int u = 0; u < 8; u++) begin
        write_level[u] <= row_level[u];
      end
      write_buffer <= row_buffer;
    end
  end

  // Write each row into its scan positions, with a nonzero flag per level
  // The flags are tested on the registered row, so that the estimators'
  // mask is a select of flip-flops.
  logic [7:0] write_nonzero;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      write_nonzero[u] = write_level[u] != 12'sd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int n = 0; n < 64; n++) begin
        logic [5:0] raster;
        raster = raster_of(field[b], 6'(n));
        if (write_enable[b][raster[5:3]]) begin
          level[b][n]   <= write_level[raster[2:0]];
          nonzero[b][n] <= write_nonzero[raster[2:0]];
        end
      end
    end
  end

  // Keep each block's description
  always_ff @(posedge clk) begin
    if (allocate) begin
      intra[allocate_buffer]  <= allocate_intra;
      block[allocate_buffer]  <= allocate_block;
      memory[allocate_buffer] <= allocate_memory;
      field[allocate_buffer]  <= allocate_field;
    end
  end

  // Give ready blocks to free estimators, oldest first
  // An estimator keeps its block from the offer until its done, and a buffer
  // holds one block, so each buffer is read by at most one estimator and
  // needs only one read port. The oldest ready block goes to the estimator
  // of its kind if that one is free, and to the other one otherwise. The
  // offer is registered, so that only the index reaches the level
  // multiplexer, and the level is registered again behind it. A block is
  // offered as its last row is written, since the estimator reads the mask
  // only from the next cycle on.
  logic [1:0]               holding;
  logic [BUFFERS-1:0]       claimed;
  logic [BUFFERS-1:0]       ready;
  logic [BUFFERS-1:0]       first_ready;
  logic [BUFFERS-1:0]       second_ready;
  logic [1:0]               take;
  logic [1:0][1:0]          take_buffer;
  logic [1:0]               first;
  logic [1:0]               second;
  logic [1:0][1:0]          estimate_buffer;
  logic [BUFFERS-1:0]       estimated_now;
  logic [BUFFERS-1:0][5:0]  read_index;
  logic signed [11:0]       read_level [BUFFERS];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      holding[k] = est_valid[k] && !est_done[k];
    end
    for (int b = 0; b < BUFFERS; b++) begin
      estimated_now[b] = (est_valid[0] && est_done[0] && estimate_buffer[0] == 2'(b)) ||
                         (est_valid[1] && est_done[1] && estimate_buffer[1] == 2'(b));
      claimed[b]       = (holding[0] && estimate_buffer[0] == 2'(b)) ||
                         (holding[1] && estimate_buffer[1] == 2'(b));
    end
    for (int b = 0; b < BUFFERS; b++) begin
      ready[b] = occupied[b] && (full[b] || (write_last && write_buffer == 2'(b))) && !estimated[b] &&
                 !estimated_now[b] && !claimed[b];
    end
    first_ready  = oldest_of(ready, older);
    second_ready = oldest_of(ready & ~first_ready, older);
    first        = index_of(first_ready);
    second       = index_of(second_ready);

    // Assign the two oldest ready blocks
    take        = 2'b00;
    take_buffer = estimate_buffer;
    if (second_ready != 3'b000 && !holding[0] && !holding[1]) begin
      take        = 2'b11;
      take_buffer = intra[first] ? {second, first} : {first, second};
    end else if (first_ready != 3'b000) begin
      if (!holding[0] && !holding[1]) begin
        take[intra[first] ? 0 : 1]        = 1'b1;
        take_buffer[intra[first] ? 0 : 1] = first;
      end else if (!holding[0]) begin
        take[0]        = 1'b1;
        take_buffer[0] = first;
      end else if (!holding[1]) begin
        take[1]        = 1'b1;
        take_buffer[1] = first;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid       <= 2'b00;
      estimate_buffer <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        est_valid[k]       <= holding[k] || take[k];
        estimate_buffer[k] <= take_buffer[k];
      end
    end
  end

  // Register which estimator reads each buffer
  logic [BUFFERS-1:0] read_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        read_first[b] <= (holding[0] || take[0]) && take_buffer[0] == 2'(b);
      end
    end
  end

  // Read each buffer for the estimator on it and register the level
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      read_index[b] = read_first[b] ? est_index[0] : est_index[1];
      read_level[b] = level[b][read_index[b]];
    end
    for (int k = 0; k < 2; k++) begin
      est_intra[k] = intra[estimate_buffer[k]];
      est_block[k] = block[estimate_buffer[k]];
      est_mask[k]  = nonzero[estimate_buffer[k]];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      est_level[k] <= read_level[estimate_buffer[k]];
    end
  end

  // Write the words up to the last nonzero level, oldest block first
  // The request is a register. A word is loaded into it once the previous
  // one is granted, and a block counts as written once its last word is.
  // The request is withdrawn while its memory is busy. A block without
  // levels counts as written once no word of an older block is pending.
  logic [BUFFERS-1:0]      issued;
  logic [BUFFERS-1:0]      summarized;
  logic [BUFFERS-1:0][4:0] last_word;
  logic [BUFFERS-1:0]      coded;
  logic [1:0]              issue_buffer;
  logic                    issue_active;
  logic [4:0]      word;
  logic            issue;
  logic            request_valid;
  logic [1:0]      request_buffer;
  logic            request_last;
  logic            issue_last;
  logic            any_level;
  logic [BUFFERS-1:0] issued_now;
  logic [BUFFERS-1:0] written_now;
  logic [BUFFERS-1:0] free;

  // Summarize each full buffer a cycle after its last row
  // The last word and whether any level is nonzero are registered, which
  // keeps the priority encoder off the request path.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      logic [63:0] level_nonzero;
      logic [31:0] word_nonzero;
      level_nonzero = nonzero[b];
      for (int j = 0; j < 32; j++) begin
        word_nonzero[j] = level_nonzero[2 * j] || level_nonzero[2 * j + 1];
      end
      coded[b]     <= word_nonzero != 32'd0;
      last_word[b] <= 5'd0;
      for (int j = 1; j < 32; j++) begin
        if (word_nonzero[j]) begin
          last_word[b] <= 5'(j);
        end
      end
    end
  end

  // Choose the buffer to issue from a cycle ahead
  // The oldest unissued buffer is taken from the next state of the buffers
  // and registered, also one-hot for the data select, so that the write word
  // is a 32:1 select of flip-flops per buffer. An allocation changes the
  // order only against the new buffer, which is not summarized yet.
  logic [BUFFERS-1:0] allocated_now;
  logic [BUFFERS-1:0] occupied_next;
  logic [BUFFERS-1:0] summarized_next;
  logic [BUFFERS-1:0] issued_next;
  logic [BUFFERS-1:0] unissued_next;
  logic [BUFFERS-1:0] issue_select_next;
  logic [BUFFERS-1:0] issue_select;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      allocated_now[b] = allocate && allocate_buffer == 2'(b);
    end
    occupied_next     = (occupied | allocated_now) & ~free;
    summarized_next   = (summarized & ~allocated_now) | (full & occupied);
    issued_next       = (issued & ~allocated_now) | issued_now;
    unissued_next     = occupied_next & summarized_next & ~issued_next;
    issue_select_next = oldest_of(unissued_next, older);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_select <= '0;
      issue_active <= 1'b0;
    end else begin
      issue_select <= issue_select_next;
      issue_active <= unissued_next != 3'b000;
    end
  end

  // The index is a decode of the one-hot select, not a register of its own:
  // its low bit would be a copy of issue_select[1], which synthesis merges
  assign issue_buffer = index_of(issue_select);

  always_comb begin
    any_level  = coded[issue_buffer];
    issue_last = word == last_word[issue_buffer];
  end

  // Select the word of the issuing buffer
  // The word number is also kept one-hot, so that the select is an AND-OR
  // of flip-flops and no decoder of the word number drives every level. Bit
  // 0 is stored inverted, so that every flip-flop clears to zero.
  logic [31:0] word_hot;
  logic [31:0] word_select;
  logic [31:0] issue_data;

  assign word_select = word_hot ^ 32'd1;

  always_comb begin
    issue_data = 32'd0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int j = 0; j < 32; j++) begin
        if (issue_select[b] && word_select[j]) begin
          issue_data = issue_data | {16'(level[b][2 * j + 1]), 16'(level[b][2 * j])};
        end
      end
    end
  end

  assign issue = issue_active && any_level && !ent_busy[memory[issue_buffer]] && (!request_valid || lvl_grant);

  always_ff @(posedge clk) begin
    if (issue) begin
      lvl_select     <= memory[issue_buffer];
      lvl_address    <= {block[issue_buffer], word};
      lvl_write_data <= issue_data;
      request_buffer <= issue_buffer;
      request_last   <= issue_last;
    end
  end

  // Present the request from a register
  // The busy flag of the memory is sampled a cycle ahead. It rises only as
  // the output takes a decided macroblock, when no word of the loop is due.
  logic request_valid_next;
  logic select_next;

  assign request_valid_next = issue || (request_valid && !lvl_grant);
  assign select_next        = issue ? memory[issue_buffer] : lvl_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      lvl_req       <= 1'b0;
      word          <= 5'd0;
      word_hot      <= 32'd0;
    end else begin
      request_valid <= request_valid_next;
      lvl_req       <= request_valid_next && !ent_busy[select_next];
      if (issue) begin
        word        <= issue_last ? 5'd0 : word + 5'd1;
        word_hot    <= (issue_last ? 32'd1 : {word_select[30:0], word_select[31]}) ^ 32'd1;
      end
    end
  end

  // Track each buffer through its block's life
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      issued_now[b]    = issue_buffer == 2'(b) && issue_active &&
                         ((!any_level && !request_valid) || (issue && issue_last));
      written_now[b]   = (issue_buffer == 2'(b) && issue_active && !any_level && !request_valid) ||
                         (lvl_grant && request_last && request_buffer == 2'(b));
      free[b]          = occupied[b] && (written[b] || written_now[b]) && (estimated[b] || estimated_now[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied     <= '0;
      full         <= '0;
      issued       <= '0;
      summarized   <= '0;
      written      <= '0;
      estimated    <= '0;
      older        <= '0;
      unstored     <= 4'd0;
    end else begin
      unstored   <= unstored + 4'(allocate) - 4'(block_stored);
      occupied   <= occupied_next;
      summarized <= summarized_next;
      issued     <= issued_next;
      if (allocate) begin
        full[allocate_buffer]         <= 1'b0;
        written[allocate_buffer]      <= 1'b0;
        estimated[allocate_buffer]    <= 1'b0;
        for (int other = 0; other < BUFFERS; other++) begin
          older[BUFFERS * int'(allocate_buffer) + other] <= 1'b0;
          older[BUFFERS * other + int'(allocate_buffer)] <= other != int'(allocate_buffer);
        end
      end
      if (write_last) begin
        full[write_buffer] <= 1'b1;
      end
      for (int b = 0; b < BUFFERS; b++) begin
        if (written_now[b]) begin
          written[b] <= 1'b1;
        end
        if (estimated_now[b]) begin
          estimated[b] <= 1'b1;
        end
      end
    end
  end

  // Keep the clock while a block waits for an estimator or an offer is to be
  // taken, and while an estimator reads, since its level is registered
  // Only flip-flops feed the flag, since it reaches the loop's clock gate,
  // whose clock pin sits at the top of its branch: a take needs a ready
  // buffer, which is occupied and not yet estimated.
  assign busy = issue_active || request_valid || |(occupied & ~estimated) || |est_valid;

endmodule
