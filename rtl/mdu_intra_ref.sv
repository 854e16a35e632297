// Intra references
module mdu_intra_ref
  import mdu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  output logic            busy,

  // Macroblock in process
  input  logic            mb_start,
  input  logic [6:0]      mb_x,
  input  logic            has_upper,

  // Upper-row memories
  output logic            uprow_luma_enable,
  output logic            uprow_luma_write,
  output logic [7:0]      uprow_luma_address,
  output logic [63:0]     uprow_luma_write_data,
  input  logic [63:0]     uprow_luma_read_data,
  output logic            uprow_chroma_enable,
  output logic            uprow_chroma_write,
  output logic [7:0]      uprow_chroma_address,
  output logic [63:0]     uprow_chroma_write_data,
  input  logic [63:0]     uprow_chroma_read_data,

  // Reconstructed columns of every block
  input  logic            rec_valid,
  input  rec_tag_t        rec_tag,
  input  logic [63:0]     rec_column,

  // Decided macroblock
  input  logic            decision_valid,
  input  logic            decision_intra,
  input  logic [6:0]      decision_mb_x,

  // Readiness for the search
  output logic            upper_ready,
  output logic            left_ready,
  output logic            plane_ready,
  output logic [2:0]      block_done,

  // Active references: luma block 0 to 3, Cb 4, Cr 5
  input  logic            load,
  input  logic [2:0]      select,

  // Candidates of one column of the active block, columns 0 to 7 in order
  input  logic            row_load,
  input  logic [2:0]      row,
  output logic [7:0]      vertical,
  output logic [63:0]     horizontal,
  output logic [63:0]     dc,
  output logic [63:0]     diagonal,
  output logic [63:0]     down_right
);

  // Upper macroblock row, upper right and corners
  // Blocks 0 and 1 put their bottom rows in place of the upper row once it has
  // been loaded for the last time, so the upper-left corner of the next
  // macroblock is kept in corner_luma from then on.
  logic [7:0] upper_luma [16];
  logic [7:0] upper_right [8];
  logic [7:0] upper_cb [8];
  logic [7:0] upper_cr [8];
  logic [7:0] corner_luma;
  logic [7:0] corner_cb;
  logic [7:0] corner_cr;

  // Left column, then this macroblock's intra right column as it arrives
  logic [7:0] left_luma [16];
  logic [7:0] left_cb [8];
  logic [7:0] left_cr [8];
  logic [7:0] left_corner;

  // Right column of an inter block, kept for the spare words
  // The inter bottom rows and right columns wait in words 240 to 243 of the
  // upper-row memories, beyond the 120 columns, and an inter winner copies
  // them out at the commit.
  localparam logic [6:0] SPARE_BOTTOM = 7'd120;
  localparam logic [6:0] SPARE_RIGHT  = 7'd121;

  logic [63:0] column_word;
  logic [55:0] bottom_word;
  logic        column_pending;
  logic        column_chroma;
  logic        column_step;

  // Reconstruction progress and commit
  logic [1:0] complete;
  logic [6:0] intra_column;
  logic       commit_pending;
  logic       commit_intra;
  logic [6:0] commit_column;
  logic       commit_now;
  logic       commit_copy;
  logic       copy_busy;
  logic [3:0] copy_step;

  // Upper-row port
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_COPY,
    PORT_READ1,
    PORT_READ2
  } port_state_t;

  port_state_t port_state;
  port_state_t next_port_state;
  logic        bottom_write;
  logic        copy_read;
  logic        copy_write;
  logic        next_luma_enable;
  logic        next_chroma_enable;
  logic        next_write;
  logic        next_read;
  logic [1:0]  next_step;
  logic [1:0]  read_step;
  logic [7:0]  read_address;
  logic        take_write;
  logic        take_read;
  logic        write_pending;
  logic        read_pending;
  logic [63:0] write_data;
  logic [1:0]  port_step;
  logic        port_read;
  logic [1:0]  read_valid_stage;
  logic [1:0]  read_step_stage [2];

  // Plane parameters by chroma plane
  logic               plane_start;
  logic               plane_started;
  logic               plane_busy;
  logic               plane_issue_cr;
  logic [2:0]         plane_valid;
  logic [2:0]         plane_token;
  logic signed [8:0]  plane_dh [4];
  logic signed [8:0]  plane_dv [4];
  logic signed [12:0] plane_h;
  logic signed [12:0] plane_v;
  logic signed [11:0] plane_b_stage;
  logic signed [11:0] plane_c_stage;
  logic signed [11:0] plane_b [2];
  logic signed [11:0] plane_c [2];
  logic signed [15:0] plane_base [2];

  // Availability fixed at the start
  logic               left_inside;
  logic               last_column;

  // Edges of the active block after replacement, corner apart
  logic [7:0]         edge_corner;
  logic [7:0]         edge_above [16];
  logic [7:0]         edge_left [16];
  logic               edge_has_above;
  logic               edge_has_left;
  logic               edge_chroma;
  logic               edge_plane;

  // Plane value at the start of the row, and b times each column
  logic signed [15:0] plane_row;
  logic signed [15:0] plane_step [8];

  function automatic logic [7:0] pixel(input logic [63:0] word, input int index);
    return word[8 * index +: 8];
  endfunction

  function automatic logic [7:0] smooth(input logic [7:0] first, input logic [7:0] centre, input logic [7:0] last);
    logic [9:0] sum;
    sum = 10'(first) + {1'b0, centre, 1'b0} + 10'(last) + 10'd2;
    return sum[9:2];
  endfunction

  function automatic logic [7:0] average(input logic [7:0] first, input logic [7:0] second);
    logic [8:0] sum;
    sum = 9'(first) + 9'(second);
    return sum[8:1];
  endfunction

  // Decode the column once per macroblock
  always_ff @(posedge clk) begin
    if (mb_start) begin
      left_inside <= mb_x != 7'd0;
      last_column <= mb_x == 7'd119;
    end
  end

  // Track finished reconstructions and the intra blocks of this macroblock
  // The loop is serial, so columns after a macroblock's first intra column
  // are its own until block 5 column 7 of each kind. The decision can come
  // before the winner's last columns, so the commit waits for that column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete   <= '0;
      block_done <= '0;
    end else begin
      if (rec_valid && rec_tag.intra && rec_tag.block == 3'd0 && rec_tag.column == 3'd0) begin
        complete <= '0;
      end else if (rec_valid && rec_tag.block == 3'd5 && rec_tag.column == 3'd7) begin
        complete[rec_tag.intra] <= 1'b1;
      end
      if (mb_start) begin
        block_done <= '0;
      end else if (rec_valid && rec_tag.intra && rec_tag.column == 3'd7 && rec_tag.block < 3'd3) begin
        block_done[rec_tag.block[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid && rec_tag.intra && rec_tag.block == 3'd0 && rec_tag.column == 3'd0) begin
      intra_column <= mb_x;
    end
  end

  // Hold the decision until the winner's reconstruction is complete
  assign commit_now  = commit_pending && complete[commit_intra];
  assign commit_copy = commit_now && !commit_intra;
  assign left_ready  = !commit_pending && !copy_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_intra   <= 1'b0;
    end else if (decision_valid) begin
      commit_pending <= 1'b1;
      commit_intra   <= decision_intra;
    end else if (commit_now) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      commit_column <= decision_mb_x;
    end
  end

  // Take each intra right column into the left registers
  // Each part of the left column is no longer read once its last block has
  // loaded its references, so it can hold the column that the next block or
  // macroblock needs. Block 2's corner is saved before block 0 overwrites it.
  // An inter winner's column comes back from the spare words in the last two
  // steps of the commit copy.
  always_ff @(posedge clk) begin
    if (port_state == PORT_COPY && copy_step == 4'd13) begin
      for (int i = 0; i < 8; i++) begin
        left_luma[i] <= pixel(uprow_luma_read_data, i);
        left_cb[i]   <= pixel(uprow_chroma_read_data, i);
      end
    end else if (port_state == PORT_COPY && copy_step == 4'd14) begin
      for (int i = 0; i < 8; i++) begin
        left_luma[8 + i] <= pixel(uprow_luma_read_data, i);
        left_cr[i]       <= pixel(uprow_chroma_read_data, i);
      end
    end else if (rec_valid && rec_tag.intra && rec_tag.column == 3'd7) begin
      for (int i = 0; i < 8; i++) begin
        case (rec_tag.block)
          3'd0,
          3'd1:    left_luma[i] <= pixel(rec_column, i);
          3'd2,
          3'd3:    left_luma[8 + i] <= pixel(rec_column, i);
          3'd4:    left_cb[i] <= pixel(rec_column, i);
          default: left_cr[i] <= pixel(rec_column, i);
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid && rec_tag.intra && rec_tag.column == 3'd7 && rec_tag.block == 3'd0) begin
      left_corner <= left_luma[7];
    end
  end

  // Gather the bottom row of every block, column by column
  // The last pixel joins the word as it is written. Write the byte by a
  // decoded enable, since a variable-offset write is read differently by
  // Yosys's Verilog writer and the simulators.
  always_ff @(posedge clk) begin
    for (int byte_index = 0; byte_index < 7; byte_index++) begin
      if (rec_valid && rec_tag.column == 3'(byte_index)) begin
        bottom_word[8 * byte_index +: 8] <= pixel(rec_column, 7);
      end
    end
  end

  // Keep the right column of inter blocks 1, 3, 4 and 5
  // The word is written in the cycle after column 7, which is safe because
  // no bottom row can arrive in that cycle.
  always_ff @(posedge clk) begin
    if (rec_valid && !rec_tag.intra && rec_tag.column == 3'd7) begin
      column_word   <= rec_column;
      column_chroma <= rec_tag.block[2];
      column_step   <= rec_tag.block[2] ? rec_tag.block[0] : rec_tag.block[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_pending <= 1'b0;
    end else begin
      column_pending <= rec_valid && !rec_tag.intra && rec_tag.column == 3'd7
                     && (rec_tag.block[2] || rec_tag.block[0]);
    end
  end

  // Sequence the upper-row ports, writes ahead of reads
  // Bottom rows are written as they arrive, intra ones to column x, whose old
  // row has already been read, and inter ones to the spare words. Both
  // memories share one write data register, so the commit copy writes the
  // luma word and then the chroma word. A read word stays at the memory's
  // output until the next read, which the copy relies on.
  assign bottom_write = rec_valid && rec_tag.column == 3'd7 && (rec_tag.block[2] || rec_tag.block[1]);
  assign copy_busy    = write_pending || port_state == PORT_COPY;

  always_comb begin
    next_port_state    = port_state;
    next_luma_enable   = 1'b0;
    next_chroma_enable = 1'b0;
    next_write         = 1'b0;
    next_read          = 1'b0;
    next_step          = 2'd0;
    take_write         = 1'b0;
    take_read          = 1'b0;
    copy_read          = 1'b0;
    copy_write         = 1'b0;
    if (bottom_write) begin
      next_luma_enable   = !rec_tag.block[2];
      next_chroma_enable = rec_tag.block[2];
      next_write         = 1'b1;
      next_step          = {1'b0, rec_tag.block[0]};
    end else if (column_pending) begin
      next_luma_enable   = !column_chroma;
      next_chroma_enable = column_chroma;
      next_write         = 1'b1;
    end else begin
      case (port_state)
        PORT_COPY: begin
          case (copy_step)
            4'd0,
            4'd5,
            4'd10,
            4'd11: begin
              next_luma_enable   = 1'b1;
              next_chroma_enable = 1'b1;
              copy_read          = 1'b1;
            end
            4'd3,
            4'd8: begin
              next_luma_enable = 1'b1;
              next_write       = 1'b1;
              copy_write       = 1'b1;
            end
            4'd4,
            4'd9: begin
              next_chroma_enable = 1'b1;
              next_write         = 1'b1;
              copy_write         = 1'b1;
            end
            4'd14: begin
              next_port_state = PORT_IDLE;
            end
            default: begin
            end
          endcase
        end
        PORT_READ1: begin
          next_port_state    = PORT_READ2;
          next_luma_enable   = 1'b1;
          next_chroma_enable = 1'b1;
          next_read          = 1'b1;
          next_step          = 2'd1;
        end
        PORT_READ2: begin
          next_port_state  = PORT_IDLE;
          next_luma_enable = 1'b1;
          next_read        = 1'b1;
          next_step        = 2'd2;
        end
        default: begin
          if (write_pending) begin
            next_port_state = PORT_COPY;
            take_write      = 1'b1;
          end else if (read_pending) begin
            next_port_state    = PORT_READ1;
            next_luma_enable   = 1'b1;
            next_chroma_enable = 1'b1;
            next_read          = 1'b1;
            take_read          = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state          <= PORT_IDLE;
      write_pending       <= 1'b0;
      read_pending        <= 1'b0;
      port_read           <= 1'b0;
      copy_step           <= '0;
      uprow_luma_enable   <= 1'b0;
      uprow_luma_write    <= 1'b0;
      uprow_chroma_enable <= 1'b0;
      uprow_chroma_write  <= 1'b0;
    end else begin
      port_state          <= next_port_state;
      port_read           <= next_read;
      uprow_luma_enable   <= next_luma_enable;
      uprow_luma_write    <= next_write;
      uprow_chroma_enable <= next_chroma_enable;
      uprow_chroma_write  <= next_write;
      if (take_write) begin
        copy_step <= '0;
      end else if (port_state == PORT_COPY && !bottom_write && !column_pending) begin
        copy_step <= copy_step + 4'd1;
      end
      if (commit_copy) begin
        write_pending <= 1'b1;
      end else if (take_write) begin
        write_pending <= 1'b0;
      end
      if (mb_start) begin
        read_pending <= 1'b1;
      end else if (take_read) begin
        read_pending <= 1'b0;
      end
    end
  end

  // Form the read address from the port state alone
  // Its add then runs beside the reconstruction tag's decode rather than
  // after it.
  assign read_step    = port_state == PORT_READ2 ? 2'd2 : {1'b0, port_state == PORT_READ1};
  assign read_address = {mb_x, 1'b0} + 8'(read_step);

  // Address and data of each access
  always_ff @(posedge clk) begin
    if (next_luma_enable || next_chroma_enable) begin
      port_step <= next_step;
      if (bottom_write) begin
        uprow_luma_address   <= {rec_tag.intra ? intra_column : SPARE_BOTTOM, next_step[0]};
        uprow_chroma_address <= {rec_tag.intra ? intra_column : SPARE_BOTTOM, next_step[0]};
      end else if (column_pending) begin
        uprow_luma_address   <= {SPARE_RIGHT, column_step};
        uprow_chroma_address <= {SPARE_RIGHT, column_step};
      end else if (copy_read) begin
        uprow_luma_address   <= {copy_step[3] ? SPARE_RIGHT : SPARE_BOTTOM, copy_step[0]};
        uprow_chroma_address <= {copy_step[3] ? SPARE_RIGHT : SPARE_BOTTOM, copy_step[0]};
      end else if (copy_write) begin
        uprow_luma_address   <= {commit_column, copy_step[3]};
        uprow_chroma_address <= {commit_column, copy_step[3]};
      end else begin
        uprow_luma_address   <= read_address;
        uprow_chroma_address <= {mb_x, read_step[0]};
      end
    end
    if (bottom_write) begin
      write_data <= {pixel(rec_column, 7), bottom_word};
    end else if (column_pending) begin
      write_data <= column_word;
    end else if (copy_write) begin
      write_data <= next_chroma_enable ? uprow_chroma_read_data : uprow_luma_read_data;
    end
  end

  assign uprow_luma_write_data   = write_data;
  assign uprow_chroma_write_data = write_data;

  // Follow each read to its data, two cycles after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_stage <= '0;
      upper_ready      <= 1'b0;
    end else begin
      read_valid_stage <= {read_valid_stage[0], port_read};
      if (mb_start) begin
        upper_ready <= 1'b0;
      end else if (read_valid_stage[1] && read_step_stage[1] == 2'd2) begin
        upper_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_step_stage[0] <= port_step;
    read_step_stage[1] <= read_step_stage[0];
  end

  // Load the upper row, its corners and the upper right
  // Column x-1's chroma rows are still in the registers when the new ones
  // arrive, so their last pixels become the chroma corners.
  always_ff @(posedge clk) begin
    if (rec_valid && rec_tag.intra && rec_tag.column == 3'd7 && rec_tag.block == 3'd0) begin
      corner_luma <= upper_luma[7];
    end
    if (rec_valid && rec_tag.intra && rec_tag.column == 3'd7 && rec_tag.block == 3'd1) begin
      corner_luma <= upper_luma[15];
    end
    for (int x = 0; x < 8; x++) begin
      if (rec_valid && rec_tag.intra && rec_tag.column == 3'(x) && rec_tag.block == 3'd0) begin
        upper_luma[x] <= pixel(rec_column, 7);
      end
      if (rec_valid && rec_tag.intra && rec_tag.column == 3'(x) && rec_tag.block == 3'd1) begin
        upper_luma[8 + x] <= pixel(rec_column, 7);
      end
    end
    if (read_valid_stage[1]) begin
      case (read_step_stage[1])
        2'd0: begin
          corner_cb   <= upper_cb[7];
          for (int x = 0; x < 8; x++) begin
            upper_luma[x] <= pixel(uprow_luma_read_data, x);
            upper_cb[x]   <= pixel(uprow_chroma_read_data, x);
          end
        end
        2'd1: begin
          corner_cr <= upper_cr[7];
          for (int x = 0; x < 8; x++) begin
            upper_luma[8 + x] <= pixel(uprow_luma_read_data, x);
            upper_cr[x]       <= pixel(uprow_chroma_read_data, x);
          end
        end
        default: begin
          for (int x = 0; x < 8; x++) begin
            upper_right[x] <= last_column ? upper_luma[15] : pixel(uprow_luma_read_data, x);
          end
        end
      endcase
    end
  end

  // Compute the plane parameters of Cb, then Cr, once both neighbours are in
  assign plane_start = !plane_ready && !plane_started && upper_ready && left_ready;
  assign plane_busy  = plane_issue_cr || (|plane_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_issue_cr <= 1'b0;
      plane_valid    <= '0;
      plane_token    <= '0;
      plane_ready    <= 1'b0;
      plane_started  <= 1'b0;
    end else begin
      plane_issue_cr <= plane_start;
      plane_valid    <= {plane_valid[1:0], plane_start || plane_issue_cr};
      plane_token    <= {plane_token[1:0], plane_issue_cr};
      if (mb_start) begin
        plane_ready   <= 1'b0;
        plane_started <= 1'b0;
      end else begin
        if (plane_start) begin
          plane_started <= 1'b1;
        end
        if (plane_valid[2] && plane_token[2]) begin
          plane_ready <= 1'b1;
        end
      end
    end
  end

  // Take differences across the centre of the row and the column
  always_ff @(posedge clk) begin
    logic [7:0] above [9];
    logic [7:0] beside [9];
    above[0]  = plane_issue_cr ? corner_cr : corner_cb;
    beside[0] = above[0];
    for (int i = 0; i < 8; i++) begin
      above[i + 1]  = plane_issue_cr ? upper_cr[i] : upper_cb[i];
      beside[i + 1] = plane_issue_cr ? left_cr[i] : left_cb[i];
    end
    if (plane_start || plane_issue_cr) begin
      for (int i = 0; i < 4; i++) begin
        plane_dh[i] <= 9'(above[5 + i]) - 9'(above[3 - i]);
        plane_dv[i] <= 9'(beside[5 + i]) - 9'(beside[3 - i]);
      end
    end
  end

  // Weight the differences into h and v, then scale to b and c
  always_ff @(posedge clk) begin
    if (plane_valid[0]) begin
      plane_h <= 13'(plane_dh[0]) + 13'(plane_dh[1]) * 13'sd2 + 13'(plane_dh[2]) * 13'sd3 + 13'(plane_dh[3]) * 13'sd4;
      plane_v <= 13'(plane_dv[0]) + 13'(plane_dv[1]) * 13'sd2 + 13'(plane_dv[2]) * 13'sd3 + 13'(plane_dv[3]) * 13'sd4;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [17:0] scaled_h;
    logic signed [17:0] scaled_v;
    scaled_h = 18'(plane_h) * 18'sd17 + 18'sd16;
    scaled_v = 18'(plane_v) * 18'sd17 + 18'sd16;
    if (plane_valid[1]) begin
      plane_b_stage <= 12'(scaled_h >>> 5);
      plane_c_stage <= 12'(scaled_v >>> 5);
    end
  end

  // Store b, c and the value before rounding at x = y = 0
  always_ff @(posedge clk) begin
    logic [7:0]         corner_above;
    logic [7:0]         corner_left;
    logic signed [15:0] start;
    corner_above = plane_token[2] ? upper_cr[7] : upper_cb[7];
    corner_left  = plane_token[2] ? left_cr[7] : left_cb[7];
    start = ((16'(corner_above) + 16'(corner_left)) <<< 4) + 16'sd16
          - 16'(plane_b_stage) * 16'sd3 - 16'(plane_c_stage) * 16'sd3;
    if (plane_valid[2]) begin
      plane_b[plane_token[2]]    <= plane_b_stage;
      plane_c[plane_token[2]]    <= plane_c_stage;
      plane_base[plane_token[2]] <= start;
    end
  end

  // Form the references of the selected block with the replacements applied
  // Chroma filters reach only the ninth pixel, so its edges keep the luma
  // pixels beyond it rather than widening the multiplexers.
  logic [7:0] raw_corner;
  logic [7:0] raw_above [16];
  logic [7:0] raw_left [16];
  logic       raw_has_above;
  logic       raw_has_left;
  logic [7:0] reference_corner;
  logic [7:0] reference_above [16];
  logic [7:0] reference_left [16];

  always_comb begin
    raw_corner    = corner_luma;
    raw_has_above = has_upper;
    raw_has_left  = left_inside;
    for (int i = 0; i < 16; i++) begin
      raw_above[i] = upper_luma[i];
      raw_left[i]  = left_luma[i];
    end
    case (select)
      3'd0: begin
      end
      3'd1: begin
        raw_has_left = 1'b1;
        for (int i = 0; i < 8; i++) begin
          raw_above[i]     = upper_luma[8 + i];
          raw_above[8 + i] = upper_right[i];
          raw_left[8 + i]  = left_luma[7];
        end
      end
      3'd2: begin
        raw_corner    = left_corner;
        raw_has_above = 1'b1;
        for (int i = 0; i < 8; i++) begin
          raw_left[i]      = left_luma[8 + i];
          raw_left[8 + i]  = left_luma[15];
        end
      end
      3'd3: begin
        raw_corner    = upper_luma[7];
        raw_has_above = 1'b1;
        raw_has_left  = 1'b1;
        for (int i = 0; i < 8; i++) begin
          raw_above[i]     = upper_luma[8 + i];
          raw_above[8 + i] = upper_luma[15];
          raw_left[i]      = left_luma[8 + i];
          raw_left[8 + i]  = left_luma[15];
        end
      end
      3'd4: begin
        raw_corner = corner_cb;
        for (int i = 0; i < 8; i++) begin
          raw_above[i] = upper_cb[i];
          raw_left[i]  = left_cb[i];
        end
        raw_above[8] = upper_cb[7];
        raw_left[8]  = left_cb[7];
      end
      default: begin
        raw_corner = corner_cr;
        for (int i = 0; i < 8; i++) begin
          raw_above[i] = upper_cr[i];
          raw_left[i]  = left_cr[i];
        end
        raw_above[8] = upper_cr[7];
        raw_left[8]  = left_cr[7];
      end
    endcase
  end

  // Replace what is missing
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      reference_above[i] = raw_has_above ? raw_above[i] : 8'd128;
      reference_left[i]  = raw_has_left ? raw_left[i] : 8'd128;
    end
    if (raw_has_above && raw_has_left) begin
      reference_corner = raw_corner;
    end else if (raw_has_above) begin
      reference_corner = raw_above[0];
    end else if (raw_has_left) begin
      reference_corner = raw_left[0];
    end else begin
      reference_corner = 8'd128;
    end
  end

  // Load the active edges, the upper row and the left column exchanged
  // A column of the block is a row of its transpose, and the transpose of
  // every mode is formed as the matching mode on the exchanged edges. From
  // here on, above, left, row and column name the transposed block.
  always_ff @(posedge clk) begin
    if (load) begin
      edge_corner <= reference_corner;
      for (int i = 0; i < 16; i++) begin
        edge_above[i] <= reference_left[i];
        edge_left[i]  <= reference_above[i];
      end
      edge_has_above <= raw_has_left;
      edge_has_left  <= raw_has_above;
      edge_chroma    <= select[2];
      edge_plane     <= select[0];
    end
  end

  // Step the plane's row start by b for each row of the transpose
  always_ff @(posedge clk) begin
    if (load) begin
      plane_row <= plane_base[select[0]];
    end else if (row_load) begin
      plane_row <= plane_row + 16'(plane_b[edge_plane]);
    end
  end

  // Multiply c by each column of the transpose
  always_comb begin
    logic signed [15:0] c1;
    c1 = 16'(plane_c[edge_plane]);
    plane_step[0] = '0;
    plane_step[1] = c1;
    plane_step[2] = c1 <<< 1;
    plane_step[3] = c1 + (c1 <<< 1);
    plane_step[4] = c1 <<< 2;
    plane_step[5] = c1 + (c1 <<< 2);
    plane_step[6] = (c1 <<< 1) + (c1 <<< 2);
    plane_step[7] = (c1 <<< 3) - c1;
  end

  // Filter the edges as the rows need them
  // Tap 0 is the corner and tap i the edge pixel i - 1, the last one
  // repeated. Row 0 takes the above taps up to 9 and the left ones from 2 to
  // 9, and each later row only the left tap beside it and its far taps.
  logic [7:0] above_tap [18];
  logic [7:0] left_tap [18];
  logic [7:0] near_rf [10];
  logic [7:0] near_cf [8];
  logic [7:0] beside_tap [3];
  logic [7:0] beside;
  logic [7:0] beside_last;
  logic [7:0] far_rf;
  logic [7:0] far_cf;

  always_comb begin
    above_tap[0] = edge_corner;
    left_tap[0]  = edge_corner;
    for (int i = 0; i < 16; i++) begin
      above_tap[i + 1] = edge_above[i];
      left_tap[i + 1]  = edge_left[i];
    end
    above_tap[17] = edge_above[15];
    left_tap[17]  = edge_left[15];

    near_rf[0] = smooth(above_tap[1], edge_corner, left_tap[1]);
    for (int i = 1; i < 10; i++) begin
      near_rf[i] = smooth(above_tap[i - 1], above_tap[i], above_tap[i + 1]);
    end
    for (int i = 0; i < 8; i++) begin
      near_cf[i] = smooth(left_tap[i + 1], left_tap[i + 2], left_tap[i + 3]);
    end

    beside = smooth(beside_tap[0], beside_tap[1], beside_tap[2]);
    far_rf = smooth(above_tap[32'(row) + 8], above_tap[32'(row) + 9], above_tap[32'(row) + 10]);
    far_cf = smooth(left_tap[32'(row) + 8], left_tap[32'(row) + 9], left_tap[32'(row) + 10]);
  end

  // Keep the left taps of the next row
  // Rows follow each other in order and start again at 0 after 7 or a load,
  // so the taps are picked a row ahead and the row needs no multiplexer.
  always_ff @(posedge clk) begin
    if (load) begin
      beside_tap[0] <= reference_corner;
      beside_tap[1] <= reference_above[0];
      beside_tap[2] <= reference_above[1];
    end else if (row_load) begin
      logic [2:0] next_row;
      next_row = row + 3'd1;
      for (int i = 0; i < 3; i++) begin
        beside_tap[i] <= left_tap[32'(next_row) + i];
      end
    end
  end

  // Form every mode's candidate row of the transpose
  // Rows come in order, so down left and down right shift by a pixel from
  // row to row and take one new pixel. The left pixel that down right takes
  // is the previous row's beside pixel. Vertical and horizontal trade places
  // on the way out.
  always_ff @(posedge clk) begin
    if (row_load) begin
      logic [7:0]         first;
      logic [7:0]         second;
      logic signed [15:0] plane_value;
      beside_last <= beside;
      vertical    <= beside_tap[1];
      for (int x = 0; x < 8; x++) begin
        horizontal[8 * x +: 8] <= edge_above[x];

        // DC from whichever neighbours exist
        if (edge_has_above) begin
          first = near_rf[x + 1];
        end else if (edge_has_left) begin
          first = beside;
        end else begin
          first = 8'd128;
        end
        second = edge_has_left ? beside : first;
        dc[8 * x +: 8] <= average(first, second);

        // Down left for luma, plane for chroma
        if (edge_chroma) begin
          plane_value = plane_row + plane_step[x];
          if (plane_value < 0) begin
            diagonal[8 * x +: 8] <= 8'd0;
          end else if (plane_value > 16'sd8191) begin
            diagonal[8 * x +: 8] <= 8'd255;
          end else begin
            diagonal[8 * x +: 8] <= plane_value[12:5];
          end
        end else if (row == 3'd0) begin
          diagonal[8 * x +: 8] <= average(near_rf[x + 2], near_cf[x]);
        end else if (x < 7) begin
          diagonal[8 * x +: 8] <= diagonal[8 * (x + 1) +: 8];
        end else begin
          diagonal[8 * x +: 8] <= average(far_rf, far_cf);
        end

        // Down right along the diagonal through the corner
        if (row == 3'd0) begin
          down_right[8 * x +: 8] <= near_rf[x];
        end else if (x > 0) begin
          down_right[8 * x +: 8] <= down_right[8 * (x - 1) +: 8];
        end else begin
          down_right[8 * x +: 8] <= beside_last;
        end
      end
    end
  end

  assign busy = (port_state != PORT_IDLE) || write_pending || read_pending || (|read_valid_stage)
              || uprow_luma_enable || uprow_chroma_enable || commit_now || plane_busy || plane_start
              || column_pending;

endmodule
