// Transform loop
module mdu_xform_loop
  import mdu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              busy,

  // Intra blocks, with their rows
  input  logic              intra_cmd_valid,
  input  loop_cmd_t         intra_cmd,
  output logic              intra_cmd_ready,
  input  logic              intra_row_valid,
  input  logic [63:0]       intra_row_source,
  input  logic [63:0]       intra_row_prediction,
  output logic              intra_row_ready,

  // Inter blocks, rows fetched here
  input  logic              inter_cmd_valid,
  input  loop_cmd_t         inter_cmd,
  output logic              inter_cmd_ready,

  // Source memory client
  output logic              src_req,
  output logic              src_write,
  output logic [5:0]        src_address,
  output logic [127:0]      src_write_data,
  output logic [1:0]        src_mask,
  input  logic              src_grant,
  input  logic [127:0]      src_read_data,
  input  logic              src_read_valid,

  // Candidate memory client
  output logic              cand_req,
  output logic              cand_write,
  output logic [5:0]        cand_address,
  output logic [127:0]      cand_write_data,
  output logic [1:0]        cand_mask,
  input  logic              cand_grant,
  input  logic [127:0]      cand_read_data,
  input  logic              cand_read_valid,

  // Levels memory write client
  output logic              lvl_req,
  output logic              lvl_select,
  output logic [7:0]        lvl_address,
  output logic [31:0]       lvl_write_data,
  input  logic              lvl_grant,

  // Output readers still busy
  input  logic [4:0]        rec_busy,
  input  logic [1:0]        ent_busy,

  // Reconstructed rows
  output logic              rec_valid,
  output rec_tag_t          rec_tag,
  output logic [63:0]       rec_row,

  // Level buffers to the estimators, 0 intra and 1 inter
  output logic [1:0]        est_valid,
  output logic [1:0][2:0]   est_block,
  output logic [1:0][63:0]  est_mask,
  input  logic [1:0][5:0]   est_index,
  output logic [1:0][11:0]  est_level,
  input  logic [1:0]        est_done
);

  // Rows fetched ahead for each memory client
  localparam int FETCH_DEPTH = 4;

  // Memory clients, by index
  localparam int SOURCE    = 0;
  localparam int CANDIDATE = 1;

  // Stall domains
  // The back of the loop, from the quantizer on, waits only for room in the
  // write queue. The front also waits for a free level buffer when a block's
  // first column reaches the quantizer. Older blocks behind the quantizer
  // therefore drain and store their reconstruction, which is what frees the
  // level buffers, and the wait can never close on itself.
  logic       front_advance;
  logic       back_advance;
  logic [1:0] write_count;
  logic       level_busy;
  logic [1:0] client_valid;
  logic [1:0] client_write;
  logic [1:0] client_grant;
  logic [1:0] client_chroma;
  logic [1:0] client_half;

  // Command ring

  // Blocks stay in the ring from their command until their last row is
  // reconstructed. The pointers carry a wrap bit.
  loop_cmd_t  ring [8];
  logic [3:0] ring_head;
  logic [3:0] ring_tail;
  logic [3:0] ring_count;
  logic       ring_empty;
  logic       accept_intra;
  logic       accept_inter;

  assign ring_count      = ring_tail - ring_head;
  assign ring_empty      = ring_count == 4'd0;
  assign intra_cmd_ready = ring_count <= 4'd7;
  assign inter_cmd_ready = ring_count <= 4'd6;
  assign accept_intra    = intra_cmd_valid && intra_cmd_ready;
  assign accept_inter    = inter_cmd_valid && inter_cmd_ready;

  // Give chroma blocks the chroma QP
  loop_cmd_t intra_cmd_mapped;
  loop_cmd_t inter_cmd_mapped;

  always_comb begin
    intra_cmd_mapped = intra_cmd;
    inter_cmd_mapped = inter_cmd;
    if (intra_cmd.block[2]) begin
      intra_cmd_mapped.qp = chroma_qp(intra_cmd.qp);
    end
    if (inter_cmd.block[2]) begin
      inter_cmd_mapped.qp = chroma_qp(inter_cmd.qp);
    end
  end

  // Queue intra ahead of inter when both arrive
  always_ff @(posedge clk) begin
    if (accept_intra) begin
      ring[ring_tail[2:0]] <= intra_cmd_mapped;
    end
    if (accept_inter) begin
      ring[ring_tail[2:0] + 3'(accept_intra)] <= inter_cmd_mapped;
    end
  end

  // Quantization factors

  logic            factor_load;
  logic            factor_loaded;
  logic [5:0]      factor_qp;
  logic            factor_ready;
  logic [15:0]     dequant_scale;
  logic [3:0]      dequant_shift;
  logic [5:0][15:0] factor;

  // Block entry

  // A block whose QP differs from the loaded one waits until every older
  // block has left the pipeline, because the factors are shared. On an idle
  // loop an intra command and its first row may arrive together.
  logic [3:0] entry_pointer;
  logic [2:0] entry_row;
  logic       entry_present;
  loop_cmd_t  entry_ring_cmd;
  loop_cmd_t  entry_cmd;
  logic       entry_alone;
  logic       entry_qp_match;
  logic       entry_ring_qp_match;
  logic       entry_open;
  logic       intra_row_take;
  logic       inter_row_take;
  logic       row_take;
  logic       prediction_room;
  logic [1:0] fetch_filled;

  assign entry_present       = entry_pointer != ring_tail;
  assign entry_ring_cmd      = ring[entry_pointer[2:0]];
  assign entry_cmd           = entry_present ? entry_ring_cmd : intra_cmd_mapped;
  assign entry_alone         = entry_pointer == ring_head;
  assign entry_qp_match      = factor_loaded && factor_qp == entry_cmd.qp;
  assign entry_ring_qp_match = factor_loaded && factor_qp == entry_ring_cmd.qp;
  assign entry_open          = entry_present || (ring_empty && intra_cmd_valid);
  assign factor_load         = entry_open && !entry_qp_match && entry_alone;

  assign intra_row_ready = front_advance && prediction_room &&
                           (ring_empty || (entry_present && entry_ring_cmd.intra &&
                                           (entry_ring_qp_match || entry_alone)));
  assign intra_row_take  = intra_row_valid && intra_row_ready;
  assign inter_row_take  = front_advance && prediction_room && entry_present &&
                           !entry_ring_cmd.intra && (entry_ring_qp_match || entry_alone) &&
                           fetch_filled[SOURCE] && fetch_filled[CANDIDATE];
  assign row_take        = intra_row_take || inter_row_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pointer <= 4'd0;
      entry_row     <= 3'd0;
    end else if (row_take) begin
      entry_row <= entry_row + 3'd1;
      if (entry_row == 3'd7) begin
        entry_pointer <= entry_pointer + 4'd1;
      end
    end
  end

  // Inter row fetch, one queue for each memory client

  logic [1:0][3:0]  fetch_pointer;
  logic [1:0][2:0]  fetch_word;
  logic [1:0]       fetch_want;
  logic [1:0]       fetch_skip;
  logic [1:0]       fetch_last;
  logic [1:0]       fetch_chroma;
  logic [1:0]       fetch_half;
  logic [1:0][5:0]  fetch_address;
  logic [1:0][1:0]  fetch_mask;
  logic [1:0][2:0]  fetch_reserved;
  logic [1:0][2:0]  fetch_count;
  logic [1:0][1:0]  fetch_write_pointer;
  logic [1:0][1:0]  fetch_read_pointer;
  logic [63:0]      fetch_row [2][FETCH_DEPTH];
  logic [1:0][1:0]  return_chroma;
  logic [1:0][1:0]  return_half;
  logic [1:0]       read_issue;
  logic [1:0]       read_returned;
  logic [1:0][127:0] read_data;

  assign read_data[SOURCE]        = src_read_data;
  assign read_data[CANDIDATE]     = cand_read_data;
  assign read_returned[SOURCE]    = src_read_valid;
  assign read_returned[CANDIDATE] = cand_read_valid;

  // Address the rows of the block being fetched
  // A row taken in this cycle frees its place for the next read.
  logic [1:0][2:0] fetch_held;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      loop_cmd_t  command;
      logic [4:0] offset;
      logic       pending;
      fetch_held[c] = fetch_reserved[c] - 3'(inter_row_take);
      command    = ring[fetch_pointer[c][2:0]];
      pending    = fetch_pointer[c] != ring_tail;
      fetch_skip[c]   = pending && command.intra;
      fetch_chroma[c] = command.block[2];
      fetch_half[c]   = command.block[0];
      if (fetch_chroma[c]) begin
        offset        = 5'd16 + {2'b00, command.block[0], fetch_word[c][1:0]};
        fetch_mask[c] = 2'b11;
        fetch_last[c] = fetch_word[c][1:0] == 2'd3;
      end else begin
        offset        = {1'b0, command.block[1], fetch_word[c]};
        fetch_mask[c] = command.block[0] ? 2'b10 : 2'b01;
        fetch_last[c] = fetch_word[c] == 3'd7;
      end
      if (c == SOURCE) begin
        fetch_address[c] = {command.src_slot, offset};
      end else begin
        fetch_address[c] = command.cand_slot ? 6'(offset) + 6'd24 : 6'(offset);
      end
      fetch_want[c] = pending && !command.intra &&
                      (fetch_chroma[c] ? fetch_held[c] <= 3'(FETCH_DEPTH - 2)
                                       : fetch_held[c] <= 3'(FETCH_DEPTH - 1));
      fetch_filled[c] = fetch_count[c] != 3'd0;
    end
  end

  // Walk the ring, skipping intra blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
      fetch_word    <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (fetch_skip[c]) begin
          fetch_pointer[c] <= fetch_pointer[c] + 4'd1;
        end else if (read_issue[c]) begin
          fetch_word[c] <= fetch_last[c] ? 3'd0 : fetch_word[c] + 3'd1;
          if (fetch_last[c]) begin
            fetch_pointer[c] <= fetch_pointer[c] + 4'd1;
          end
        end
      end
    end
  end

  // Remember what each read returns, two cycles after its grant
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      return_chroma[c] <= {return_chroma[c][0], client_chroma[c]};
      return_half[c]   <= {return_half[c][0], client_half[c]};
    end
  end

  // Queue the returned rows, a chroma word giving two
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (read_returned[c]) begin
        if (return_chroma[c][1]) begin
          fetch_row[c][fetch_write_pointer[c]]        <= read_data[c][63:0];
          fetch_row[c][fetch_write_pointer[c] + 2'd1] <= read_data[c][127:64];
        end else begin
          fetch_row[c][fetch_write_pointer[c]] <= return_half[c][1] ? read_data[c][127:64] : read_data[c][63:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_reserved      <= '0;
      fetch_count         <= '0;
      fetch_write_pointer <= '0;
      fetch_read_pointer  <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        logic [2:0] granted_rows;
        logic [2:0] returned_rows;
        logic [2:0] taken_rows;
        granted_rows  = read_issue[c] ? (fetch_chroma[c] ? 3'd2 : 3'd1) : 3'd0;
        returned_rows = read_returned[c] ? (return_chroma[c][1] ? 3'd2 : 3'd1) : 3'd0;
        taken_rows    = inter_row_take ? 3'd1 : 3'd0;
        fetch_reserved[c]      <= fetch_reserved[c] + granted_rows - taken_rows;
        fetch_count[c]         <= fetch_count[c] + returned_rows - taken_rows;
        fetch_write_pointer[c] <= fetch_write_pointer[c] + returned_rows[1:0];
        fetch_read_pointer[c]  <= fetch_read_pointer[c] + taken_rows[1:0];
      end
    end
  end

  // Entry register and forward row pass

  logic               entry_intra;
  logic               entry_valid;
  logic [63:0]        entry_source;
  logic [63:0]        entry_prediction;
  logic [63:0]        taken_source;
  logic [63:0]        taken_prediction;
  logic signed [8:0]  residual [8];

  // Register the taken row, to keep the handshake and the ring lookup off
  // the residual path and off the prediction store
  assign entry_intra      = ring_empty || entry_ring_cmd.intra;
  assign entry_source     = entry_intra ? intra_row_source : fetch_row[SOURCE][fetch_read_pointer[SOURCE]];
  assign entry_prediction = entry_intra ? intra_row_prediction : fetch_row[CANDIDATE][fetch_read_pointer[CANDIDATE]];

  always_ff @(posedge clk) begin
    if (row_take) begin
      taken_source     <= entry_source;
      taken_prediction <= entry_prediction;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (front_advance) begin
      entry_valid <= row_take;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      residual[k] = signed'({1'b0, taken_source[8 * k +: 8]}) - signed'({1'b0, taken_prediction[8 * k +: 8]});
    end
  end

  logic               row_pass_valid;
  logic signed [11:0] row_pass_value [8];

  mdu_fwd_transform8 #(
    .INPUT_WIDTH  (9),
    .OUTPUT_WIDTH (12),
    .SHIFT        (3),
    .TAG_WIDTH    (1)
  ) u_row_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (front_advance),
    .in_valid  (entry_valid),
    .in_tag    (1'b0),
    .in_value  (residual),
    .out_valid (row_pass_valid),
    .out_tag   (),
    .out_value (row_pass_value)
  );

  // First transpose and forward column pass

  logic               first_column_valid;
  logic [2:0]         first_column_index;
  logic signed [11:0] first_column_value [8];

  mdu_transpose8 #(
    .WIDTH (12)
  ) u_first_transpose (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (front_advance),
    .in_valid  (row_pass_valid),
    .in_value  (row_pass_value),
    .out_valid (first_column_valid),
    .out_index (first_column_index),
    .out_value (first_column_value)
  );

  logic               column_pass_valid;
  logic [2:0]         column_pass_index;
  logic signed [11:0] column_pass_value [8];

  mdu_fwd_transform8 #(
    .INPUT_WIDTH  (12),
    .OUTPUT_WIDTH (12),
    .SHIFT        (6),
    .TAG_WIDTH    (3)
  ) u_column_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (front_advance),
    .in_valid  (first_column_valid),
    .in_tag    (first_column_index),
    .in_value  (first_column_value),
    .out_valid (column_pass_valid),
    .out_tag   (column_pass_index),
    .out_value (column_pass_value)
  );

  // Level buffer allocation and quantization

  logic [3:0] quant_pointer;
  loop_cmd_t  quant_cmd;
  logic       quant_buffer;
  logic       level_needed;
  logic       level_available;
  logic       level_allocate_buffer;
  logic       level_allocate;
  logic       quant_in_valid;
  logic       quant_in_buffer;

  assign quant_cmd       = ring[quant_pointer[2:0]];
  assign level_needed    = column_pass_valid && column_pass_index == 3'd0;
  assign back_advance    = write_count != 2'd3;
  assign front_advance   = back_advance && !(level_needed && !level_available);
  assign level_allocate  = front_advance && level_needed;
  assign quant_in_valid  = front_advance && column_pass_valid;
  assign quant_in_buffer = level_needed ? level_allocate_buffer : quant_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quant_pointer <= 4'd0;
      quant_buffer  <= 1'b0;
    end else if (quant_in_valid) begin
      quant_buffer <= quant_in_buffer;
      if (column_pass_index == 3'd7) begin
        quant_pointer <= quant_pointer + 4'd1;
      end
    end
  end

  mdu_quant_factor u_quant_factor (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (factor_load),
    .load_qp   (entry_cmd.qp),
    .loaded    (factor_loaded),
    .loaded_qp (factor_qp),
    .ready     (factor_ready),
    .scale     (dequant_scale),
    .shift     (dequant_shift),
    .factor    (factor)
  );

  logic               level_valid;
  logic [3:0]         level_tag;
  logic signed [11:0] level_value [8];

  mdu_quant #(
    .TAG_WIDTH (4)
  ) u_quant (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (back_advance),
    .factor         (factor),
    .in_valid       (quant_in_valid),
    .in_column      (column_pass_index[1:0]),
    .in_intra       (quant_cmd.intra),
    .in_tag         ({quant_in_buffer, column_pass_index}),
    .in_coefficient (column_pass_value),
    .out_valid      (level_valid),
    .out_tag        (level_tag),
    .out_level      (level_value)
  );

  logic block_stored;

  mdu_level_buffer u_level_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .busy            (level_busy),
    .available       (level_available),
    .allocate_buffer (level_allocate_buffer),
    .allocate        (level_allocate),
    .allocate_intra  (quant_cmd.intra),
    .allocate_block  (quant_cmd.block),
    .allocate_memory (quant_cmd.lvl_mem),
    .allocate_field  (quant_cmd.scan_field),
    .column_valid    (level_valid && back_advance),
    .column_buffer   (level_tag[3]),
    .column_index    (level_tag[2:0]),
    .column_level    (level_value),
    .block_accepted  ({accept_inter, accept_intra}),
    .block_stored    (block_stored),
    .est_valid       (est_valid),
    .est_block       (est_block),
    .est_mask        (est_mask),
    .est_index       (est_index),
    .est_level       (est_level),
    .est_done        (est_done),
    .lvl_req         (lvl_req),
    .lvl_select      (lvl_select),
    .lvl_address     (lvl_address),
    .lvl_write_data  (lvl_write_data),
    .lvl_grant       (lvl_grant),
    .ent_busy        (ent_busy)
  );

  // Dequantization and inverse column pass

  logic               dequant_valid;
  logic signed [13:0] dequant_value [8];

  mdu_dequant #(
    .TAG_WIDTH (1)
  ) u_dequant (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (back_advance),
    .scale     (dequant_scale),
    .shift     (dequant_shift),
    .in_valid  (level_valid),
    .in_tag    (1'b0),
    .in_level  (level_value),
    .out_valid (dequant_valid),
    .out_tag   (),
    .out_value (dequant_value)
  );

  logic               inverse_column_valid;
  logic signed [15:0] inverse_column_value [8];

  mdu_inv_transform8 #(
    .INPUT_WIDTH  (14),
    .OUTPUT_WIDTH (16),
    .SHIFT        (3),
    .TAG_WIDTH    (1)
  ) u_inverse_column_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (back_advance),
    .in_valid  (dequant_valid),
    .in_tag    (1'b0),
    .in_value  (dequant_value),
    .out_valid (inverse_column_valid),
    .out_tag   (),
    .out_value (inverse_column_value)
  );

  // Second transpose, inverse row pass and reconstruction

  logic               second_row_valid;
  logic [2:0]         second_row_index;
  logic signed [15:0] second_row_value [8];

  mdu_transpose8 #(
    .WIDTH (16)
  ) u_second_transpose (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (back_advance),
    .in_valid  (inverse_column_valid),
    .in_value  (inverse_column_value),
    .out_valid (second_row_valid),
    .out_index (second_row_index),
    .out_value (second_row_value)
  );

  logic               inverse_row_valid;
  logic [2:0]         inverse_row_index;
  logic signed [14:0] inverse_row_value [8];

  mdu_inv_transform8 #(
    .INPUT_WIDTH  (16),
    .OUTPUT_WIDTH (15),
    .SHIFT        (7),
    .TAG_WIDTH    (3)
  ) u_inverse_row_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (back_advance),
    .in_valid  (second_row_valid),
    .in_tag    (second_row_index),
    .in_value  (second_row_value),
    .out_valid (inverse_row_valid),
    .out_tag   (inverse_row_index),
    .out_value (inverse_row_value)
  );

  logic        recon_valid;
  logic [2:0]  recon_index;
  logic [63:0] recon_row;

  mdu_recon #(
    .DEPTH         (28),
    .TAG_WIDTH     (3)
  ) u_recon (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (back_advance),
    .reserve         (row_take),
    .push            (front_advance && entry_valid),
    .push_prediction (taken_prediction),
    .room            (prediction_room),
    .empty           (),
    .in_valid        (inverse_row_valid),
    .in_tag          (inverse_row_index),
    .in_residual     (inverse_row_value),
    .out_valid       (recon_valid),
    .out_tag         (recon_index),
    .out_row         (recon_row)
  );

  // Reconstructed rows out

  loop_cmd_t recon_cmd;
  logic      recon_fresh;
  logic      recon_leave;

  assign recon_cmd   = ring[ring_head[2:0]];
  assign recon_leave = back_advance && recon_valid;

  // Report each row once, in the cycle after it is formed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recon_fresh <= 1'b0;
    end else begin
      recon_fresh <= back_advance;
    end
  end

  assign rec_valid     = recon_valid && recon_fresh;
  assign rec_tag.intra = recon_cmd.intra;
  assign rec_tag.block = recon_cmd.block;
  assign rec_tag.row   = recon_index;
  assign rec_row       = recon_row;

  // Reconstruction writes

  // Chroma rows 2i and 2i+1 share a word, so the even row waits for the odd
  // one and both are written at once.
  logic [63:0]  pair_row;
  logic         recon_chroma;
  logic         recon_push;
  logic [5:0]   recon_address;
  logic         recon_target;
  logic [2:0]   recon_region;
  logic [1:0]   recon_mask;

  assign recon_chroma = recon_cmd.block[2];
  assign recon_push   = recon_leave && !(recon_chroma && !recon_index[0]);
  assign recon_mask   = recon_chroma ? 2'b11 : (recon_cmd.block[0] ? 2'b10 : 2'b01);

  // Place the row by the memory maps
  always_comb begin
    logic [4:0] offset;
    if (recon_chroma) begin
      offset = 5'd16 + {2'b00, recon_cmd.block[0], recon_index[2:1]};
    end else begin
      offset = {1'b0, recon_cmd.block[1], recon_index};
    end
    if (recon_cmd.intra && recon_chroma) begin
      recon_target  = 1'(SOURCE);
      recon_address = {recon_cmd.src_slot, offset + 5'd8};
      recon_region  = recon_cmd.src_slot ? 3'(REGION_SRC_CHROMA1) : 3'(REGION_SRC_CHROMA0);
    end else if (recon_cmd.intra) begin
      recon_target  = 1'(CANDIDATE);
      recon_address = 6'd48 + 6'(offset);
      recon_region  = 3'(REGION_CAND_INTRA);
    end else begin
      recon_target  = 1'(CANDIDATE);
      recon_address = recon_cmd.cand_slot ? 6'(offset) + 6'd24 : 6'(offset);
      recon_region  = recon_cmd.cand_slot ? 3'(REGION_CAND_SLOT1) : 3'(REGION_CAND_SLOT0);
    end
  end

  always_ff @(posedge clk) begin
    if (recon_leave && recon_chroma && !recon_index[0]) begin
      pair_row <= recon_row;
    end
  end

  // Three-entry write queue
  // A row spends two cycles here, one to be loaded into its client and one
  // to be granted, so three entries let a row a cycle pass without a stall.
  logic [1:0]   write_head;
  logic [1:0]   write_tail;
  logic [127:0] write_data [3];
  logic [5:0]   write_address [3];
  logic [1:0]   write_mask [3];
  logic [2:0]   write_target;
  logic [2:0]   write_region [3];
  logic [2:0]   write_last;
  logic         write_pop;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // Keep the data with the head at place 0, so that the memory ports take
  // it straight from registers
  logic [1:0] write_place;

  assign write_place = write_count - 2'(write_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (recon_push && write_place == 2'(i)) begin
        write_data[i] <= {recon_row, recon_chroma ? pair_row : recon_row};
      end else if (write_pop && i < 2) begin
        write_data[i] <= write_data[(i + 1) % 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (recon_push) begin
      write_address[write_tail] <= recon_address;
      write_mask[write_tail]    <= recon_mask;
      write_target[write_tail]  <= recon_target;
      write_region[write_tail]  <= recon_region;
      write_last[write_tail]    <= recon_index == 3'd7;
    end
  end

  assign write_pop    = |(client_valid & client_write & client_grant);
  assign block_stored = write_pop && write_last[write_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 2'd0;
      write_head  <= 2'd0;
      write_tail  <= 2'd0;
    end else begin
      if (write_pop) begin
        write_head <= next_slot(write_head);
      end
      if (recon_push) begin
        write_tail <= next_slot(write_tail);
      end
      if (recon_push && !write_pop) begin
        write_count <= write_count + 2'd1;
      end else if (write_pop && !recon_push) begin
        write_count <= write_count - 2'd1;
      end
    end
  end

  // Memory clients

  // Each client presents its request from registers and holds it until the
  // grant, and the next request is loaded in the cycle of the grant. Reads
  // go first, so that the fetch runs ahead and the writes catch up while the
  // entry waits. A write into a busy region is neither loaded nor presented,
  // so that it waits however late the region turns busy. Writes leave the
  // queue in order, so a write in a client is always the head.
  logic [1:0][5:0]  client_address;
  logic [1:0][1:0]  client_mask;
  logic [1:0][2:0]  client_region;
  logic [1:0]       client_free;
  logic [1:0]       write_issue;
  logic             head_issued;
  logic [1:0]       next_write;
  logic             next_write_ready;

  assign client_grant[SOURCE]    = src_grant;
  assign client_grant[CANDIDATE] = cand_grant;

  // Find the next write, the head or the entry behind a head that leaves
  assign next_write       = write_pop ? next_slot(write_head) : write_head;
  assign next_write_ready = write_pop ? write_count >= 2'd2 : (write_count != 2'd0 && !head_issued);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      client_free[c] = !client_valid[c] || client_grant[c];
      read_issue[c]  = client_free[c] && fetch_want[c];
      write_issue[c] = client_free[c] && !fetch_want[c] && next_write_ready &&
                       write_target[next_write] == 1'(c) && !rec_busy[write_region[next_write]];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (client_free[c]) begin
        client_write[c]   <= write_issue[c];
        client_address[c] <= write_issue[c] ? write_address[next_write] : fetch_address[c];
        client_mask[c]    <= write_issue[c] ? write_mask[next_write] : fetch_mask[c];
        client_region[c]  <= write_region[next_write];
        client_chroma[c]  <= fetch_chroma[c];
        client_half[c]    <= fetch_half[c];
      end
    end
  end

  // Present each request from a register
  // The busy flags are sampled a cycle ahead. They rise only as an output
  // takes a decided macroblock, and by then every write of the loop for it
  // has been granted and the next macroblock has not started, so no write
  // is pending in the cycle a flag rises.
  logic [1:0]   client_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      client_valid   <= 2'b00;
      client_request <= 2'b00;
      head_issued    <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        logic       valid_next;
        logic       write_next;
        logic [2:0] region_next;
        valid_next  = client_free[c] ? (read_issue[c] || write_issue[c]) : client_valid[c];
        write_next  = client_free[c] ? write_issue[c] : client_write[c];
        region_next = client_free[c] ? write_region[next_write] : client_region[c];
        client_valid[c]   <= valid_next;
        client_request[c] <= valid_next && !(write_next && rec_busy[region_next]);
      end
      if (write_pop || |write_issue) begin
        head_issued <= |write_issue;
      end
    end
  end

  assign src_req         = client_request[SOURCE];
  assign src_write       = client_write[SOURCE];
  assign src_address     = client_address[SOURCE];
  assign src_mask        = client_mask[SOURCE];
  assign src_write_data  = write_data[0];
  assign cand_req        = client_request[CANDIDATE];
  assign cand_write      = client_write[CANDIDATE];
  assign cand_address    = client_address[CANDIDATE];
  assign cand_mask       = client_mask[CANDIDATE];
  assign cand_write_data = write_data[0];

  // Ring pointers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_head <= 4'd0;
      ring_tail <= 4'd0;
    end else begin
      ring_tail <= ring_tail + 4'(accept_intra) + 4'(accept_inter);
      if (recon_leave && recon_index == 3'd7) begin
        ring_head <= ring_head + 4'd1;
      end
    end
  end

  // Clock request
  assign busy = !ring_empty || write_count != 2'd0 || level_busy;

endmodule
