// 2D-VLC bit estimator
module mdu_vlc_est (
  input  logic        clk,
  input  logic        rst_n,
  output logic        busy,

  // Level buffer
  input  logic        block_valid,
  input  logic        block_intra,
  input  logic [2:0]  block,
  input  logic [63:0] mask,
  output logic [5:0]  index,
  input  logic [11:0] level,
  output logic        block_done,

  // Result of each block, in block order
  output logic        result_valid,
  output logic        result_intra,
  output logic [2:0]  result_block,
  output logic        result_coded,
  output logic [5:0]  result_last,
  output logic [11:0] result_bits
);

  logic        start;
  logic        walking;
  logic        walk;
  logic [63:0] scan;
  logic [63:0] remaining;
  logic [7:0]  group_any;
  logic [2:0]  group;
  logic [2:0]  offset;
  logic        found;
  logic        found_last;
  logic [5:0]  position;
  logic [63:0] remaining_next;

  logic        walk_intra;
  logic [2:0]  walk_block;
  logic        walk_chroma;
  logic        walk_coded;
  logic [5:0]  walk_last;

  logic        tail_intra;
  logic [2:0]  tail_block;
  logic        tail_coded;
  logic [5:0]  tail_last;
  logic        drain_intra;
  logic [2:0]  drain_block;
  logic        drain_coded;
  logic [5:0]  drain_last;

  logic        fetch_valid;
  logic        fetch_first;
  logic        fetch_end;
  logic [5:0]  fetched;
  logic        read_valid;
  logic        read_first;
  logic        read_end;

  logic        pair_valid;
  logic        pair_first;
  logic        pair_end;
  logic [5:0]  pair_run;
  logic [10:0] pair_magnitude;
  logic        pair_negative;
  logic [1:0]  table_set;
  logic [2:0]  table_index;
  logic [5:0]  code_length;
  logic [2:0]  next_index;

  logic        code_valid;
  logic        code_first;
  logic        code_end;
  logic [11:0] bits;
  logic        drained;
  logic        quick;

  // Take a block once the walk of the previous one is over
  // The walk ends with block_done, which releases the level buffer while the
  // previous block's last pairs still drain behind. The done cycle counts as
  // walking so that a block_valid held until block_done does not start again.
  // The walk starts on the mask itself, so a block of n levels takes n + 1
  // cycles, the end-of-block code included.
  assign start = block_valid & ~walking & ~block_done;
  assign walk  = start | walking;
  assign scan  = walking ? remaining : mask;

  // Highest set bit of eight, in three halving steps
  function automatic logic [2:0] highest_of_eight(input logic [7:0] value);
    logic       upper;
    logic [3:1] half;
    logic       pair;
    logic       single;
    upper  = value[7:4] != 4'd0;
    half   = upper ? value[7:5] : value[3:1];
    pair   = half[3:2] != 2'd0;
    single = pair ? half[3] : half[1];
    return {upper, pair, single};
  endfunction

  function automatic logic at_most_one(input logic [7:0] value);
    return (value & (value - 8'd1)) == 8'd0;
  endfunction

  // Find the highest nonzero position left
  // Every group of eight is encoded at once and the highest nonempty group
  // then picks its result, so that no select waits for the group number.
  logic [7:0]      group_top;
  logic [7:0][2:0] group_offset;
  logic [7:0]      group_single;
  logic [63:0]     kept;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g]    = scan[8 * g +: 8] != 8'd0;
      group_offset[g] = highest_of_eight(scan[8 * g +: 8]);
      group_single[g] = at_most_one(scan[8 * g +: 8]);
    end
    for (int g = 0; g < 8; g++) begin
      group_top[g] = group_any[g] && (group_any >> (g + 1)) == 8'd0;
    end
  end

  assign found = group_any != 8'd0;
  assign group = highest_of_eight(group_any);

  always_comb begin
    offset = 3'd0;
    for (int g = 0; g < 8; g++) begin
      offset = offset | (group_top[g] ? group_offset[g] : 3'd0);
    end
  end

  assign position = {group, offset};

  // Spot the last position without waiting for the cleared mask
  assign found_last = at_most_one(group_any) & ((group_top & group_single) != 8'd0);

  // Clear the highest set bit
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        kept[8 * g + bit_index] = !group_top[g] || (scan[8 * g +: 8] >> (bit_index + 1)) != 8'd0;
      end
    end
    remaining_next = scan & kept;
  end

  // Walk the mask from the top, one position a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking     <= 1'b0;
      block_done  <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
    end else begin
      walking     <= walk & found & ~found_last;
      block_done  <= walk & (~found | found_last);
      fetch_valid <= walk & found;
      fetch_first <= start & found;
    end
  end

  always_ff @(posedge clk) begin
    if (walk) begin
      remaining <= remaining_next;
    end
  end

  always_ff @(posedge clk) begin
    if (walk & found) begin
      index <= position;
    end
  end

  // Keep the block's description for the walk
  always_ff @(posedge clk) begin
    if (start) begin
      walk_intra  <= block_intra;
      walk_block  <= block;
      walk_chroma <= block[2] & ~block[1];
      walk_coded  <= found;
      walk_last   <= position;
    end
  end

  // Finish a block without levels at once when no pair is in flight
  // Its result would otherwise come five cycles after its walk, behind an
  // end marker of its own.
  assign drained = ~(fetch_valid | fetch_end | read_valid | read_end | pair_valid | code_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quick <= 1'b0;
    end else begin
      quick <= walk & ~found & drained;
    end
  end

  // Fetch the level two cycles ahead of the table
  // The level buffer registers the level, so it arrives a cycle after the
  // index. The run reaches down to the next position fetched, or to 0, and is
  // formed when the level arrives, from the fetched index and the next one.
  // Every block, one without levels too, ends with an end marker a cycle
  // after its last pair, which carries the end-of-block code.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_end  <= 1'b0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_end   <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_end   <= 1'b0;
    end else begin
      fetch_end  <= block_done & ~quick;
      read_valid <= fetch_valid;
      read_first <= fetch_first;
      read_end   <= fetch_end;
      pair_valid <= read_valid | read_end;
      pair_first <= read_first | (read_end & ~tail_coded);
      pair_end   <= read_end;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      fetched <= index;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      pair_run       <= fetch_valid ? (fetched - index - 6'd1) : fetched;
      pair_magnitude <= level[11] ? 11'(-level) : level[10:0];
      pair_negative  <= level[11];
    end else if (read_end) begin
      pair_run       <= 6'd0;
      pair_magnitude <= 11'd0;
    end
  end

  // Move the description behind the walk
  // It is taken at block_done, before the next block can start, and then
  // moves with the end marker. End markers are at least two cycles apart, so
  // each copy holds for as long as its stage needs it.
  always_ff @(posedge clk) begin
    if (block_done) begin
      tail_intra  <= walk_intra;
      tail_block  <= walk_block;
      tail_coded  <= walk_coded;
      tail_last   <= walk_last;
    end
    if (read_end) begin
      drain_intra <= tail_intra;
      drain_block <= tail_block;
      drain_coded <= tail_coded;
      drain_last  <= tail_last;
    end
    if (quick) begin
      result_intra <= walk_intra;
      result_block <= walk_block;
      result_coded <= 1'b0;
      result_last  <= walk_last;
    end else if (code_end) begin
      result_intra <= drain_intra;
      result_block <= drain_block;
      result_coded <= drain_coded;
      result_last  <= drain_last;
    end
  end

  // Select the table set of each pair
  // A pair takes the set of the block that is walking as its level arrives.
  // The end marker keeps the set of the pairs ahead of it, since by then the
  // next block may already be walking.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      table_set <= walk_chroma ? 2'd2 : (walk_intra ? 2'd0 : 2'd1);
    end
  end

  // Switch tables, the only one-cycle loop
  // The code length comes from the table a cycle after the pair. Each end
  // marker returns the table index to 0 for the next block.
  mdu_vlc_rom u_rom (
    .clk         (clk),
    .table_set   (table_set),
    .table_index (table_index),
    .run         (pair_run),
    .magnitude   (pair_magnitude),
    .negative    (pair_negative),
    .code_length (code_length),
    .next_index  (next_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_index <= 3'd0;
    end else if (pair_end) begin
      table_index <= 3'd0;
    end else if (pair_valid) begin
      table_index <= next_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid   <= 1'b0;
      code_first   <= 1'b0;
      code_end     <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      code_valid   <= pair_valid;
      code_first   <= pair_first;
      code_end     <= pair_end;
      result_valid <= code_end | quick;
    end
  end

  // Sum the code lengths, without the end marker of a block without levels
  always_ff @(posedge clk) begin
    if (quick) begin
      bits <= 12'd0;
    end else if (code_valid) begin
      bits <= (code_first ? 12'd0 : bits) + ((code_end & ~drain_coded) ? 12'd0 : 12'(code_length));
    end
  end

  assign result_bits = bits;

  assign busy = walking | block_done | quick | fetch_valid | fetch_end | read_valid | read_end | pair_valid | code_valid |
                result_valid;

endmodule
