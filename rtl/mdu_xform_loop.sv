// Transform loop
module mdu_xform_loop
  import mdu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              busy,

  // Intra blocks, with their columns
  input  logic              intra_cmd_valid,
  input  loop_cmd_t         intra_cmd,
  output logic              intra_cmd_ready,
  input  logic              intra_column_valid,
  input  logic [63:0]       intra_column_source,
  input  logic [63:0]       intra_column_prediction,
  output logic              intra_column_ready,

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

  // Reconstructed columns
  output logic              rec_valid,
  output rec_tag_t          rec_tag,
  output logic [63:0]       rec_column,

  // Level buffers to the estimators, 0 intra and 1 inter
  output logic [1:0]        est_valid,
  output logic [1:0]        est_intra,
  output logic [1:0][2:0]   est_block,
  output logic [1:0][63:0]  est_mask,
  input  logic [1:0][5:0]   est_index,
  output logic [1:0][11:0]  est_level,
  input  logic [1:0]        est_done,

  // Every block taken so far is in memory, levels and reconstruction
  output logic              stores_done
);

  // Rows fetched ahead for each memory client
  localparam int FETCH_DEPTH = 4;

  // Memory clients, by index
  localparam int SOURCE    = 0;
  localparam int CANDIDATE = 1;

  // Stall domains
  // The back of the loop, from the quantizer on, waits only for room in the
  // write queue. The front also waits for a free level buffer when a block's
  // first row reaches the quantizer. Older blocks behind the quantizer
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

  // Blocks stay in the ring from their command until their last row leaves
  // the output transpose. The pointers carry a wrap bit.
  loop_cmd_t  ring [8];
  logic [3:0] ring_head;
  logic [3:0] ring_tail;
  logic [3:0] ring_count;
  logic       ring_empty;
  logic       accept_intra;
  logic       accept_inter;

  assign ring_count      = ring_tail - ring_head;
  assign ring_empty      = ring_count == 4'd0;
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
  // block has left the loop, because the factors are shared.
  logic [3:0] entry_pointer;
  logic [3:0] entry_pointer_next;
  logic [2:0] entry_column;
  logic       entry_present;
  loop_cmd_t  entry_cmd;
  logic       entry_alone;
  logic       entry_qp_match;
  logic       entry_allowed;
  logic       entry_open;
  logic       intra_take;
  logic       inter_take;
  logic       inter_take_open;
  logic       column_take;
  logic       prediction_room;
  logic       block_room;

  logic       factor_pending;

  assign prediction_room = entry_column != 3'd0 || block_room;
  assign entry_open      = front_advance && prediction_room && entry_allowed;
  assign factor_load     = entry_present && !entry_qp_match && entry_alone && !factor_pending;

  // Intra skid buffer
  // The ready is a register, so a column offered while the entry is shut is
  // held in the skid register and the ready falls in the next cycle.
  logic        skid_valid;
  logic        skid_valid_next;
  logic [63:0] skid_source;
  logic [63:0] skid_prediction;
  logic        intra_accept;
  logic        intra_present;
  logic [63:0] intra_source;
  logic [63:0] intra_prediction;

  assign intra_accept     = intra_column_valid && intra_column_ready;
  assign intra_present    = skid_valid || intra_accept;
  assign intra_source     = skid_valid ? skid_source : intra_column_source;
  assign intra_prediction = skid_valid ? skid_prediction : intra_column_prediction;
  assign intra_take       = intra_present && entry_open && entry_cmd.intra;
  assign skid_valid_next  = intra_present && !intra_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid         <= 1'b0;
      intra_column_ready <= 1'b0;
    end else begin
      skid_valid         <= skid_valid_next;
      intra_column_ready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (intra_accept && !intra_take) begin
      skid_source     <= intra_column_source;
      skid_prediction <= intra_column_prediction;
    end
  end

  // Inter skid buffer
  // The input transpose registers its step from the ready of the next cycle,
  // so a column that leaves it while the entry is shut is held here.
  logic               inter_row_take;
  logic               inter_row_take_next;
  logic               inter_column_valid;
  logic signed [15:0] inter_row_pair [8];
  logic signed [15:0] inter_column_pair [8];
  logic signed [15:0] inter_skid_pair [8];
  logic               inter_skid_valid;
  logic               inter_skid_valid_next;
  logic               inter_ready_next;
  logic               inter_present;
  logic [63:0]        inter_source;
  logic [63:0]        inter_prediction;

  assign inter_take_open       = entry_open && !entry_cmd.intra;
  assign inter_present         = inter_skid_valid || inter_column_valid;
  assign inter_take            = inter_present && inter_take_open;
  assign inter_skid_valid_next = inter_present && !inter_take;
  assign inter_ready_next      = !inter_skid_valid_next;
  assign column_take           = intra_take || inter_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inter_skid_valid <= 1'b0;
    end else begin
      inter_skid_valid <= inter_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (inter_column_valid) begin
      for (int k = 0; k < 8; k++) begin
        inter_skid_pair[k] <= inter_column_pair[k];
      end
    end
  end

  logic block_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_column <= 3'd0;
      block_start  <= 1'b0;
    end else begin
      block_start <= column_take && entry_column == 3'd0;
      if (column_take) begin
        entry_column <= entry_column + 3'd1;
      end
    end
  end

  // Keep the entry's command in a register
  // The command is looked up for the pointer after this cycle, in the ring
  // as this cycle's accepted commands leave it, so that the entry decision
  // starts from registers.
  logic [3:0] ring_tail_next;
  logic [3:0] ring_head_next;
  logic [3:0] inter_slot;
  logic       entry_step;
  loop_cmd_t  entry_cmd_next;

  assign entry_step         = column_take && entry_column == 3'd7;
  assign entry_pointer_next = entry_pointer + 4'(entry_step);
  assign inter_slot         = ring_tail + 4'(accept_intra);
  assign ring_tail_next     = inter_slot + 4'(accept_inter);

  loop_cmd_t same_cmd;
  loop_cmd_t following_cmd;

  always_comb begin
    same_cmd      = ring[entry_pointer[2:0]];
    following_cmd = ring[3'(entry_pointer[2:0] + 3'd1)];
    if (accept_inter && inter_slot[2:0] == entry_pointer[2:0]) begin
      same_cmd      = inter_cmd_mapped;
    end
    if (accept_intra && ring_tail[2:0] == entry_pointer[2:0]) begin
      same_cmd      = intra_cmd_mapped;
    end
    if (accept_inter && inter_slot[2:0] == 3'(entry_pointer[2:0] + 3'd1)) begin
      following_cmd = inter_cmd_mapped;
    end
    if (accept_intra && ring_tail[2:0] == 3'(entry_pointer[2:0] + 3'd1)) begin
      following_cmd = intra_cmd_mapped;
    end
  end

  assign entry_cmd_next = entry_step ? following_cmd : same_cmd;

  always_ff @(posedge clk) begin
    entry_cmd <= entry_cmd_next;
  end

  // Decide the entry a cycle ahead
  // Every flag is formed for both the pointer that stays and the one that
  // steps, and the step only selects between them, because the step comes
  // late from the column take. The selection is written with gates rather
  // than as a multiplexer, because synthesis otherwise shares the two ring
  // reads and QP compares behind a multiplexer on the step. The factors
  // change only in the cycle after a load, so the compare made in the cycle
  // of a load is held false, and no new load starts until the compare has
  // seen the loaded QP.
  logic [3:0] following_pointer;
  logic       same_present;
  logic       following_present;
  logic       same_alone;
  logic       following_alone;
  logic       same_qp_match;
  logic       following_qp_match;
  logic       same_allowed;
  logic       following_allowed;

  assign following_pointer  = entry_pointer + 4'd1;
  assign same_present       = entry_pointer != ring_tail_next;
  assign following_present  = following_pointer != ring_tail_next;
  assign same_alone         = entry_pointer == ring_head_next;
  assign following_alone    = following_pointer == ring_head_next;
  assign same_qp_match      = !factor_load && factor_loaded && factor_qp == same_cmd.qp;
  assign following_qp_match = !factor_load && factor_loaded && factor_qp == following_cmd.qp;
  assign same_allowed       = same_present && (same_qp_match || same_alone);
  assign following_allowed  = following_present && (following_qp_match || following_alone);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pointer   <= 4'd0;
      entry_present   <= 1'b0;
      entry_alone     <= 1'b1;
      entry_qp_match  <= 1'b0;
      entry_allowed   <= 1'b0;
      factor_pending  <= 1'b0;
      intra_cmd_ready <= 1'b0;
    end else begin
      entry_pointer   <= entry_pointer_next;
      entry_present   <= (entry_step && following_present) || (!entry_step && same_present);
      entry_alone     <= (entry_step && following_alone) || (!entry_step && same_alone);
      entry_qp_match  <= (entry_step && following_qp_match) || (!entry_step && same_qp_match);
      entry_allowed   <= (entry_step && following_allowed) || (!entry_step && same_allowed);
      factor_pending  <= factor_load;
      intra_cmd_ready <= 4'(ring_tail_next - ring_head_next) <= 4'd7;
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
  // A row taken in this cycle frees its place only in the next, which keeps
  // the entry decision off the read request. Each client's words are copied
  // out before their bits are selected, here and below, because Icarus
  // Verilog takes no further select behind a variable packed index.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      loop_cmd_t  command;
      logic [3:0] pointer;
      logic [2:0] word;
      logic [4:0] offset;
      logic       pending;
      pointer    = fetch_pointer[c];
      word       = fetch_word[c];
      command    = ring[pointer[2:0]];
      pending    = pointer != ring_tail;
      fetch_skip[c]   = pending && command.intra;
      fetch_chroma[c] = command.block[2];
      fetch_half[c]   = command.block[0];
      if (fetch_chroma[c]) begin
        offset        = 5'd16 + {2'b00, command.block[0], word[1:0]};
        fetch_mask[c] = 2'b11;
        fetch_last[c] = word[1:0] == 2'd3;
      end else begin
        offset        = {1'b0, command.block[1], word};
        fetch_mask[c] = command.block[0] ? 2'b10 : 2'b01;
        fetch_last[c] = word == 3'd7;
      end
      if (c == SOURCE) begin
        fetch_address[c] = {command.src_slot, offset};
      end else begin
        fetch_address[c] = command.cand_slot ? 6'(offset) + 6'd24 : 6'(offset);
      end
      fetch_want[c] = pending && !command.intra &&
                      (fetch_chroma[c] ? fetch_reserved[c] <= 3'(FETCH_DEPTH - 2)
                                       : fetch_reserved[c] <= 3'(FETCH_DEPTH - 1));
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
      logic [1:0] chroma;
      logic [1:0] half;
      chroma = return_chroma[c];
      half   = return_half[c];
      return_chroma[c] <= {chroma[0], client_chroma[c]};
      return_half[c]   <= {half[0], client_half[c]};
    end
  end

  // Queue the returned rows, a chroma word giving two
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [1:0]   chroma;
      logic [1:0]   half;
      logic [127:0] data;
      chroma = return_chroma[c];
      half   = return_half[c];
      data   = read_data[c];
      if (read_returned[c]) begin
        if (chroma[1]) begin
          fetch_row[c][fetch_write_pointer[c]]        <= data[63:0];
          fetch_row[c][fetch_write_pointer[c] + 2'd1] <= data[127:64];
        end else begin
          fetch_row[c][fetch_write_pointer[c]] <= half[1] ? data[127:64] : data[63:0];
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
        logic [1:0] chroma;
        logic [2:0] granted_rows;
        logic [2:0] returned_rows;
        logic [2:0] taken_rows;
        chroma        = return_chroma[c];
        granted_rows  = read_issue[c] ? (fetch_chroma[c] ? 3'd2 : 3'd1) : 3'd0;
        returned_rows = read_returned[c] ? (chroma[1] ? 3'd2 : 3'd1) : 3'd0;
        taken_rows    = inter_row_take ? 3'd1 : 3'd0;
        fetch_reserved[c]      <= fetch_reserved[c] + granted_rows - taken_rows;
        fetch_count[c]         <= fetch_count[c] + returned_rows - taken_rows;
        fetch_write_pointer[c] <= fetch_write_pointer[c] + returned_rows[1:0];
        fetch_read_pointer[c]  <= fetch_read_pointer[c] + taken_rows[1:0];
      end
    end
  end

  // Input transpose of inter rows
  // Source and prediction pixels travel together as one 16-bit element.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      inter_row_pair[k] = {fetch_row[SOURCE][fetch_read_pointer[SOURCE]][8 * k +: 8],
                           fetch_row[CANDIDATE][fetch_read_pointer[CANDIDATE]][8 * k +: 8]};
    end
  end

  // Decide the next cycle's row take
  // The transpose steps a cycle after it is told, from a register, so the
  // take is decided on the counts that this cycle leaves.
  always_comb begin
    logic [1:0] filled_next;
    for (int c = 0; c < 2; c++) begin
      logic [1:0] chroma;
      logic [2:0] returned_rows;
      logic [2:0] count_next;
      chroma         = return_chroma[c];
      returned_rows  = read_returned[c] ? (chroma[1] ? 3'd2 : 3'd1) : 3'd0;
      count_next     = fetch_count[c] + returned_rows - 3'(inter_row_take);
      filled_next[c] = count_next != 3'd0;
    end
    inter_row_take_next = inter_ready_next && filled_next[SOURCE] && filled_next[CANDIDATE];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inter_row_take <= 1'b0;
    end else begin
      inter_row_take <= inter_row_take_next;
    end
  end

  mdu_transpose8 #(
    .WIDTH      (16),
    .EARLY_STEP (1'b1)
  ) u_input_transpose (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (inter_ready_next),
    .in_valid    (inter_row_take_next),
    .in_value    (inter_row_pair),
    .out_pending (),
    .out_valid   (inter_column_valid),
    .out_index   (),
    .out_value   (inter_column_pair)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [15:0] pair;
      pair                         = inter_skid_valid ? inter_skid_pair[k] : inter_column_pair[k];
      inter_source[8 * k +: 8]     = pair[15:8];
      inter_prediction[8 * k +: 8] = pair[7:0];
    end
  end

  // Entry register and forward column pass

  logic               entry_valid;
  logic [63:0]        taken_source;
  logic [63:0]        taken_prediction;
  logic signed [8:0]  residual [8];

  // Register the taken column on every front step
  // Loading on each step rather than on a take keeps the entry decision off
  // the enables of these 128 flip-flops. A column loaded without a take is
  // never used, because entry_valid falls in the same step.
  // A skip block takes its prediction as its source, so that the residual
  // and every level are zero and the reconstruction is the prediction
  always_ff @(posedge clk) begin
    if (front_advance) begin
      taken_source     <= entry_cmd.intra ? intra_source : entry_cmd.zero_levels ? inter_prediction : inter_source;
      taken_prediction <= entry_cmd.intra ? intra_prediction : inter_prediction;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (front_advance) begin
      entry_valid <= column_take;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      residual[k] = signed'({1'b0, taken_source[8 * k +: 8]}) - signed'({1'b0, taken_prediction[8 * k +: 8]});
    end
  end

  logic               column_pass_valid;
  logic signed [11:0] column_pass_value [8];

  mdu_fwd_transform8 #(
    .INPUT_WIDTH  (9),
    .OUTPUT_WIDTH (12),
    .SHIFT        (3),
    .TAG_WIDTH    (1)
  ) u_column_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (front_advance),
    .in_valid  (entry_valid),
    .in_tag    (1'b0),
    .in_value  (residual),
    .out_valid (column_pass_valid),
    .out_tag   (),
    .out_value (column_pass_value)
  );

  // First transpose and forward row pass

  logic               first_row_valid;
  logic [2:0]         first_row_index;
  logic signed [11:0] first_row_value [8];

  mdu_transpose8 #(
    .WIDTH (12)
  ) u_first_transpose (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (front_advance),
    .in_valid    (column_pass_valid),
    .in_value    (column_pass_value),
    .out_pending (),
    .out_valid   (first_row_valid),
    .out_index   (first_row_index),
    .out_value   (first_row_value)
  );

  logic               row_pass_valid;
  logic [2:0]         row_pass_index;
  logic signed [11:0] row_pass_value [8];

  mdu_fwd_transform8 #(
    .INPUT_WIDTH  (12),
    .OUTPUT_WIDTH (12),
    .SHIFT        (6),
    .TAG_WIDTH    (3)
  ) u_row_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (front_advance),
    .in_valid  (first_row_valid),
    .in_tag    (first_row_index),
    .in_value  (first_row_value),
    .out_valid (row_pass_valid),
    .out_tag   (row_pass_index),
    .out_value (row_pass_value)
  );

  // Level buffer allocation and quantization

  logic [3:0] quant_pointer;
  loop_cmd_t  quant_cmd;
  logic [1:0] quant_buffer;
  logic       level_needed;
  logic       level_available;
  logic [1:0] level_allocate_buffer;
  logic       level_allocate;
  logic       quant_in_valid;
  logic [1:0] quant_in_buffer;

  assign quant_cmd       = ring[quant_pointer[2:0]];
  assign level_needed    = row_pass_valid && row_pass_index == 3'd0;
  assign back_advance    = write_count != 2'd3;
  assign front_advance   = back_advance && !(level_needed && !level_available);
  assign level_allocate  = front_advance && level_needed;
  assign quant_in_valid  = front_advance && row_pass_valid;
  assign quant_in_buffer = level_needed ? level_allocate_buffer : quant_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quant_pointer <= 4'd0;
      quant_buffer  <= 2'd0;
    end else if (quant_in_valid) begin
      quant_buffer <= quant_in_buffer;
      if (row_pass_index == 3'd7) begin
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
  logic [4:0]         level_tag;
  logic signed [11:0] level_value [8];

  // The factor class of (v, u) equals that of (u, v), so a row goes in with
  // its index where the quantizer takes a column index
  mdu_quant #(
    .TAG_WIDTH (5)
  ) u_quant (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (back_advance),
    .factor         (factor),
    .in_valid       (quant_in_valid),
    .in_column      (row_pass_index[1:0]),
    .in_intra       (quant_cmd.intra),
    .in_tag         ({quant_in_buffer, row_pass_index}),
    .in_coefficient (row_pass_value),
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
    .row_valid       (level_valid && back_advance),
    .row_buffer      (level_tag[4:3]),
    .row_index       (level_tag[2:0]),
    .row_level       (level_value),
    .block_stored    (block_stored),
    .stores_done     (stores_done),
    .est_valid       (est_valid),
    .est_intra       (est_intra),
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

  // Dequantization and inverse row pass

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

  logic               inverse_row_valid;
  logic signed [15:0] inverse_row_value [8];

  mdu_inv_transform8 #(
    .INPUT_WIDTH  (14),
    .OUTPUT_WIDTH (16),
    .SHIFT        (3),
    .TAG_WIDTH    (1)
  ) u_inverse_row_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (back_advance),
    .in_valid  (dequant_valid),
    .in_tag    (1'b0),
    .in_value  (dequant_value),
    .out_valid (inverse_row_valid),
    .out_tag   (),
    .out_value (inverse_row_value)
  );

  // Second transpose, inverse column pass and reconstruction

  logic               second_column_valid;
  logic [2:0]         second_column_index;
  logic signed [15:0] second_column_value [8];

  mdu_transpose8 #(
    .WIDTH (16)
  ) u_second_transpose (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (back_advance),
    .in_valid    (inverse_row_valid),
    .in_value    (inverse_row_value),
    .out_pending (),
    .out_valid   (second_column_valid),
    .out_index   (second_column_index),
    .out_value   (second_column_value)
  );

  logic               inverse_column_valid;
  logic [2:0]         inverse_column_index;
  logic signed [14:0] inverse_column_value [8];

  mdu_inv_transform8 #(
    .INPUT_WIDTH  (16),
    .OUTPUT_WIDTH (15),
    .SHIFT        (7),
    .TAG_WIDTH    (3)
  ) u_inverse_column_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (back_advance),
    .in_valid  (second_column_valid),
    .in_tag    (second_column_index),
    .in_value  (second_column_value),
    .out_valid (inverse_column_valid),
    .out_tag   (inverse_column_index),
    .out_value (inverse_column_value)
  );

  logic        recon_valid;
  logic [2:0]  recon_index;
  logic [63:0] recon_column;

  mdu_recon #(
    .DEPTH         (16),
    .TAG_WIDTH     (3)
  ) u_recon (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (back_advance),
    .reserve         (block_start),
    .offer           (entry_valid),
    .push            (front_advance && entry_valid),
    .push_prediction (taken_prediction),
    .block_room      (block_room),
    .empty           (),
    .in_valid        (inverse_column_valid),
    .in_tag          (inverse_column_index),
    .in_residual     (inverse_column_value),
    .out_valid       (recon_valid),
    .out_tag         (recon_index),
    .out_row         (recon_column)
  );

  // Reconstructed columns out

  logic [3:0] recon_pointer;
  logic [3:0] recon_pointer_next;
  loop_cmd_t  recon_cmd;
  logic       recon_fresh;
  logic       recon_leave;

  assign recon_leave        = back_advance && recon_valid;
  assign recon_pointer_next = recon_pointer + 4'(recon_leave && recon_index == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recon_pointer <= 4'd0;
    end else begin
      recon_pointer <= recon_pointer_next;
    end
  end

  // Look up the reconstructed block's command a cycle ahead
  // As with the store, a command written into the place is read a cycle
  // late, and its first column is reconstructed long after that.
  always_ff @(posedge clk) begin
    recon_cmd <= ring[recon_pointer_next[2:0]];
  end

  // Report each column once, in the cycle after it is formed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recon_fresh <= 1'b0;
    end else begin
      recon_fresh <= back_advance;
    end
  end

  assign rec_valid      = recon_valid && recon_fresh;
  assign rec_tag.intra  = recon_cmd.intra;
  assign rec_tag.block  = recon_cmd.block;
  assign rec_tag.column = recon_index;
  assign rec_column     = recon_column;

  // Output transpose, columns back into rows for the memories
  logic               store_valid;
  logic [2:0]         store_index;
  logic signed [7:0]  store_value [8];
  logic signed [7:0]  recon_pixel [8];
  logic [63:0]        store_row;
  loop_cmd_t          store_cmd;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      recon_pixel[k]        = recon_column[8 * k +: 8];
      store_row[8 * k +: 8] = store_value[k];
    end
  end

  mdu_transpose8 #(
    .WIDTH (8)
  ) u_output_transpose (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (back_advance),
    .in_valid    (recon_leave),
    .in_value    (recon_pixel),
    .out_pending (),
    .out_valid   (store_valid),
    .out_index   (store_index),
    .out_value   (store_value)
  );

  // Look up the head's command a cycle ahead
  // The lookup is made in every cycle, so a command written into the head's
  // place is read a cycle late, long before its first row is stored.
  always_ff @(posedge clk) begin
    store_cmd <= ring[ring_head_next[2:0]];
  end

  // Reconstruction writes

  // Chroma rows 2i and 2i+1 share a word, so the even row waits for the odd
  // one and both are written at once.
  logic [63:0]  pair_row;
  logic         store_chroma;
  logic         store_push;
  logic [5:0]   store_address;
  logic         store_target;
  logic [2:0]   store_region;
  logic [1:0]   store_mask;

  assign store_chroma = store_cmd.block[2];
  assign store_push   = store_valid && !(store_chroma && !store_index[0]);
  assign store_mask   = store_chroma ? 2'b11 : (store_cmd.block[0] ? 2'b10 : 2'b01);

  // Place the row by the memory maps
  always_comb begin
    logic [4:0] offset;
    if (store_chroma) begin
      offset = 5'd16 + {2'b00, store_cmd.block[0], store_index[2:1]};
    end else begin
      offset = {1'b0, store_cmd.block[1], store_index};
    end
    if (store_cmd.intra && store_chroma) begin
      store_target  = 1'(SOURCE);
      store_address = {store_cmd.src_slot, offset + 5'd8};
      store_region  = store_cmd.src_slot ? 3'(REGION_SRC_CHROMA1) : 3'(REGION_SRC_CHROMA0);
    end else if (store_cmd.intra) begin
      store_target  = 1'(CANDIDATE);
      store_address = 6'd48 + 6'(offset);
      store_region  = 3'(REGION_CAND_INTRA);
    end else begin
      store_target  = 1'(CANDIDATE);
      store_address = store_cmd.cand_slot ? 6'(offset) + 6'd24 : 6'(offset);
      store_region  = store_cmd.cand_slot ? 3'(REGION_CAND_SLOT1) : 3'(REGION_CAND_SLOT0);
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid && store_chroma && !store_index[0]) begin
      pair_row <= store_row;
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
      if (store_push && write_place == 2'(i)) begin
        write_data[i] <= {store_row, store_chroma ? pair_row : store_row};
      end else if (write_pop && i < 2) begin
        write_data[i] <= write_data[(i + 1) % 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      write_address[write_tail] <= store_address;
      write_mask[write_tail]    <= store_mask;
      write_target[write_tail]  <= store_target;
      write_region[write_tail]  <= store_region;
      write_last[write_tail]    <= store_index == 3'd7;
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
      if (store_push) begin
        write_tail <= next_slot(write_tail);
      end
      if (store_push && !write_pop) begin
        write_count <= write_count + 2'd1;
      end else if (write_pop && !store_push) begin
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

  assign ring_head_next = ring_head + 4'(store_valid && store_index == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_head <= 4'd0;
      ring_tail <= 4'd0;
    end else begin
      ring_tail <= ring_tail_next;
      ring_head <= ring_head_next;
    end
  end

  // Clock request
  assign busy = !ring_empty || skid_valid || write_count != 2'd0 || level_busy;

endmodule
