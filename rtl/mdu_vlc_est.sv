// 2D-VLC bit estimator
module mdu_vlc_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        intra,
  output logic        busy,

  // Level buffer
  input  logic        block_valid,
  input  logic [2:0]  block,
  input  logic [63:0] mask,
  output logic [5:0]  index,
  input  logic [11:0] level,
  output logic        block_done,

  // Result of the block, with block_done
  output logic [2:0]  result_block,
  output logic        result_coded,
  output logic [5:0]  result_last,
  output logic [11:0] result_bits
);

  logic        start;
  logic        walking;
  logic [63:0] remaining;
  logic        found;
  logic [5:0]  position;
  logic [63:0] remaining_next;
  logic        first_pair;

  logic        fetch_valid;
  logic        fetch_end;
  logic [5:0]  run_next;
  logic        read_valid;
  logic        read_end;
  logic [5:0]  read_run;

  logic        pair_valid;
  logic        pair_end;
  logic [5:0]  pair_run;
  logic [10:0] pair_magnitude;
  logic        pair_negative;
  logic [1:0]  table_set;
  logic [2:0]  table_index;
  logic [5:0]  code_length;
  logic [2:0]  next_index;

  logic        length_valid;
  logic        length_end;
  logic [5:0]  length;
  logic [11:0] bits;

  // Take a block only when idle; the done cycle counts as busy so that a
  // block_valid held until block_done does not start the block again
  assign start = block_valid & ~busy;

  // Find the highest nonzero position left
  always_comb begin
    found = 1'b0;
    position = 6'd0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (remaining[bit_index]) begin
        found = 1'b1;
        position = 6'(bit_index);
      end
    end
  end

  always_comb begin
    remaining_next = remaining;
    remaining_next[position] = 1'b0;
  end

  // Walk the mask from the top, one position a cycle, then mark the end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking     <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_end   <= 1'b0;
    end else if (start) begin
      walking     <= 1'b1;
      fetch_valid <= 1'b0;
      fetch_end   <= 1'b0;
    end else begin
      walking     <= walking & found;
      fetch_valid <= walking & found;
      fetch_end   <= walking & ~found & ~first_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining    <= mask;
      result_block <= block;
      table_set    <= (block[2] & ~block[1]) ? 2'd2 : (intra ? 2'd0 : 2'd1);
    end else if (walking) begin
      remaining <= remaining_next;
    end
  end

  // Keep the highest position as the last index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pair <= 1'b0;
    end else if (start) begin
      first_pair <= 1'b1;
    end else if (walking) begin
      first_pair <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walking & first_pair) begin
      result_last <= position;
    end
  end

  always_ff @(posedge clk) begin
    if (walking & found) begin
      index <= position;
    end
  end

  // Fetch the level two cycles ahead of the table
  // The level buffer registers the level, so it arrives a cycle after the
  // index. The run reaches down to the position being found now, or to 0.
  assign run_next = found ? (index - position - 6'd1) : index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_end   <= 1'b0;
      pair_valid <= 1'b0;
      pair_end   <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
      read_end   <= fetch_end;
      pair_valid <= read_valid | read_end;
      pair_end   <= read_end;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      read_run <= run_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      pair_run       <= read_run;
      pair_magnitude <= level[11] ? 11'(-level) : level[10:0];
      pair_negative  <= level[11];
    end else if (read_end) begin
      pair_run       <= 6'd0;
      pair_magnitude <= 11'd0;
    end
  end

  // Switch tables, the only one-cycle loop
  mdu_vlc_rom u_rom (
    .table_set   (table_set),
    .table_index (table_index),
    .run         (pair_run),
    .magnitude   (pair_magnitude),
    .negative    (pair_negative),
    .code_length (code_length),
    .next_index  (next_index)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      table_index <= 3'd0;
    end else if (pair_valid) begin
      table_index <= next_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
      length_end   <= 1'b0;
    end else begin
      length_valid <= pair_valid;
      length_end   <= pair_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      length <= code_length;
    end
  end

  // Sum the code lengths
  always_ff @(posedge clk) begin
    if (start) begin
      bits <= 12'd0;
    end else if (length_valid) begin
      bits <= bits + 12'(length);
    end
  end

  // Finish after the end-of-block code, or at once for a block without levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done   <= 1'b0;
      result_coded <= 1'b0;
    end else begin
      block_done   <= (length_valid & length_end) | (walking & ~found & first_pair);
      result_coded <= ~first_pair;
    end
  end

  assign result_bits = bits;

  assign busy = walking | fetch_valid | fetch_end | read_valid | read_end | pair_valid | length_valid |
                block_done;

endmodule
