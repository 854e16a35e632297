// Mode-decision unit testbench
`timescale 1ns/1ps

module mdu_tb;

  // Case memory depths
  localparam int SRC_DEPTH = 65536;
  localparam int CAND_DEPTH = 131072;
  localparam int ENT_DEPTH = 65536;
  localparam int REC_DEPTH = 32768;
  localparam int MAX_PICTURES = 256;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_PACKETS = 16384;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_LAMBDA_INTRA = 8'h01;
  localparam logic [7:0] ADDR_LAMBDA_INTER = 8'h02;
  localparam logic [7:0] ADDR_SCAN = 8'h03;
  localparam logic [7:0] ADDR_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h4D44_0041;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_0040;
  localparam logic [31:0] SCAN_RESET = 32'h0000_0000;
  localparam logic [31:0] ENABLE_RESET = 32'h0000_0F7F;

  // Watchdog and handshake limits
  localparam int PROGRESS_TIMEOUT = 8000;
  localparam int REG_ACK_TIMEOUT = 200;
  localparam int REG_ACK_MIN_CYCLES = 3;
  localparam int FIRST_BEAT_LATEST_EDGE = 4;
  localparam int RESET_END_EDGE = 2;

  // Record kinds and directives of the case files
  localparam logic [7:0] KIND_BEAT = 8'h00;
  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_MARKER = 8'h02;
  localparam logic [7:0] KIND_DIRECTIVE = 8'h03;
  localparam logic [7:0] KIND_END = 8'hFF;
  localparam logic [7:0] DIRECTIVE_CORE_RESET = 8'h01;
  localparam logic [7:0] DIRECTIVE_AFTER_CANDIDATE = 8'h02;
  localparam logic [7:0] DIRECTIVE_AFTER_SOURCE = 8'h03;
  localparam logic [7:0] DIRECTIVE_AFTER_WRITE = 8'h04;

  // Stream numbers
  localparam int ENT = 0;
  localparam int REC = 1;

  // Ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG = 2;
  localparam int READY_ENTROPY_HOLD = 3;

  // Scenarios
  localparam int SCENARIO_NONE = 0;
  localparam int SCENARIO_CORE_RESET = 1;
  localparam int SCENARIO_CORE_RESET_REG = 2;
  localparam int SCENARIO_REG_RESET = 3;

  // Resume states after a core reset
  localparam int RESUME_NONE = 0;
  localparam int RESUME_WAIT_TLAST = 1;
  localparam int RESUME_WAIT_HEADER = 2;
  localparam int RESUME_DONE = 3;

  // Clocks and resets
  real clk_period_ns;
  real reg_period_ns;
  real reg_phase_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // Design ports
  logic [63:0] src_tdata;
  logic src_tvalid;
  logic src_tlast;
  logic src_tready;
  logic [127:0] cand_tdata;
  logic [63:0] cand_tuser;
  logic cand_tvalid;
  logic cand_tready;
  logic [63:0] ent_tdata;
  logic ent_tvalid;
  logic ent_tlast;
  logic ent_tready;
  logic [127:0] rec_tdata;
  logic rec_tvalid;
  logic rec_tlast;
  logic rec_tready;
  logic reg_req;
  logic reg_wr;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mdu dut (
    .clk(clk),
    .rst_n(rst_n),
    .src_tdata(src_tdata),
    .src_tvalid(src_tvalid),
    .src_tlast(src_tlast),
    .src_tready(src_tready),
    .cand_tdata(cand_tdata),
    .cand_tuser(cand_tuser),
    .cand_tvalid(cand_tvalid),
    .cand_tready(cand_tready),
    .ent_tdata(ent_tdata),
    .ent_tvalid(ent_tvalid),
    .ent_tlast(ent_tlast),
    .ent_tready(ent_tready),
    .rec_tdata(rec_tdata),
    .rec_tvalid(rec_tvalid),
    .rec_tlast(rec_tlast),
    .rec_tready(rec_tready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  string case_root;
  int unsigned seed;
  int src_gap_percent;
  int src_gap_max;
  int cand_gap_percent;
  int cand_gap_max;
  int ready_mode;
  int ready_low_percent;
  bit background_registers;
  bit report_figures;
  int rate_limit;
  int scenario;

  // Bench state
  bit setup_done;
  bit core_reset_acted;
  bit reg_reset_acted;
  bit initial_reset_done;
  bit bench_over;
  int unsigned random_state;
  longint cycle;
  longint reg_cycle;
  longint last_progress_cycle;
  int core_edges_since_release;
  int reg_edges_since_release;

  // Case records
  logic [79:0] src_mem [SRC_DEPTH];
  logic [199:0] cand_mem [CAND_DEPTH];
  logic [79:0] ent_mem [ENT_DEPTH];
  logic [143:0] rec_mem [REC_DEPTH];
  int src_records;
  int cand_records;
  int out_records [2];

  // Source record positions
  int src_picture [SRC_DEPTH];
  int src_macroblock [SRC_DEPTH];
  int src_beat [SRC_DEPTH];
  bit src_picture_start [SRC_DEPTH];
  int src_write_number [SRC_DEPTH];
  int src_macroblocks_in_picture [MAX_PICTURES];
  int src_packets;

  // Register writes of the case
  logic [7:0] write_address [MAX_WRITES];
  logic [31:0] write_data [MAX_WRITES];
  int write_after_header [MAX_WRITES];
  longint write_due_cycle [MAX_WRITES];
  int write_after_candidate [MAX_WRITES];
  int case_writes;
  int case_resets;
  int writes_posted;
  int writes_done;

  // Candidate record positions
  int cand_picture [CAND_DEPTH];
  int cand_macroblock [CAND_DEPTH];
  int cand_number [CAND_DEPTH];
  int cand_beat [CAND_DEPTH];
  int cand_beats;
  int candidates_in_first_picture [MAX_PACKETS];

  // Expected output positions
  int out_picture [2][ENT_DEPTH];
  int out_packet [2][ENT_DEPTH];
  int out_beat [2][ENT_DEPTH];
  int out_picture_first [2][MAX_PICTURES];
  int out_expected_beats [2];
  int out_expected_packets [2];

  // Source driver
  int src_index;
  bit src_take;
  int src_gap;
  bit src_done;
  bit src_is_offering_header;
  int src_headers_taken;
  bit src_packet_counts;
  int src_packets_since_reset;
  bit hold_headers;

  // Candidate driver
  int cand_index;
  bit cand_take;
  int cand_gap;
  bit cand_done;

  // Stray candidates that the unit must receive and drop
  localparam int STRAY_ADDRESS = 0;
  localparam int STRAY_PARTIAL = 1;
  localparam int STRAY_NO_FIRST = 2;
  localparam int STRAY_PICTURE = 3;
  int stray_percent;
  int stray_decided_index;
  int stray_kind;
  int stray_left;
  int stray_beat;
  logic [63:0] stray_user;
  int stray_pixels [48];
  bit cand_offering_stray;
  int strays_sent [4];
  bit cand_legacy;
  int header_record [longint];

  // Freezing the inputs at a chosen beat
  bit src_freeze_armed;
  bit src_frozen;
  int src_freeze_macroblock;
  int src_freeze_beat;
  bit cand_freeze_armed;
  bit cand_frozen;
  int cand_freeze_macroblock;
  int cand_freeze_number;
  int cand_freeze_beat;

  // Picture in which a core reset of one clk cycle hits a held acknowledge
  int short_reset_picture;

  // First beats after a core reset
  bit src_first_watch;
  bit cand_first_watch;
  bit src_first_pending;
  bit cand_first_pending;
  bit reg_first_pending;
  longint reg_first_cycle;
  int directed_resets_done;

  // Resume after a core reset
  int resume_state;
  int resume_picture;
  int core_resets;
  int reg_resets;

  // Output checkers
  int out_index [2];
  bit out_waiting_resume [2];
  bit out_done [2];
  int out_beats_seen [2];
  int out_packets_seen [2];
  int out_beat_in_packet [2];
  bit out_holding [2];
  logic [127:0] out_held_data [2];
  logic out_held_last [2];
  int rec_started_since_reset;
  longint rec_last_cycle [MAX_PACKETS];
  int rec_last_count;
  int long_episode;
  longint long_low_start [2];
  longint long_low_end [2];

  // Register shadow and port state
  logic [31:0] shadow_lambda_intra;
  logic [31:0] shadow_lambda_inter;
  logic [31:0] shadow_scan;
  logic [31:0] shadow_enable;
  bit reg_req_at_edge;
  bit reg_ack_before;
  int core_releases;
  int edges_counted_reset;
  int edges_counted_release;
  int edges_after_fall;
  int edges_after_rise;
  int raise_resets;
  bit last_ack_early;
  logic [31:0] before_reset_lambda_intra;
  logic [31:0] before_reset_lambda_inter;
  logic [31:0] before_reset_scan;
  logic [31:0] before_reset_enable;
  int before_reset_packets;
  int reg_latency_min;
  int reg_latency_max;
  int reg_accesses;
  bit final_requested;
  bit final_complete;
  int scenario_phase;

  // Pseudo-random numbers
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Messages
  function automatic real now_ns();
    return $realtime;
  endfunction

  task automatic note(input string message);
    if (!bench_over) begin
      $display("[%10.1f ns] %s", now_ns(), message);
    end
  endtask

  task automatic fail(input string message);
    if (!bench_over) begin
      bench_over = 1'b1;
      $display("[%10.1f ns] ERROR %s", now_ns(), message);
      $display("state: %s", describe_state());
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string describe_state();
    string text;
    text = $sformatf("test %s, case %s, cycle %0d, source record %0d of %0d (frozen %0b), candidate record %0d of %0d (frozen %0b)",
                     test_name, case_name, cycle, src_index, src_records, src_frozen, cand_index, cand_records, cand_frozen);
    text = {text, $sformatf(", entropy beats %0d of %0d, reconstruction beats %0d of %0d, writes %0d of %0d, scenario phase %0d",
                            out_beats_seen[ENT], out_expected_beats[ENT], out_beats_seen[REC], out_expected_beats[REC],
                            writes_done, case_writes, scenario_phase)};
    return text;
  endfunction

  function automatic string stream_name(input int stream);
    return (stream == ENT) ? "ent" : "rec";
  endfunction

  // Record fields
  function automatic logic [7:0] src_kind(input int index);
    return src_mem[index][79:72];
  endfunction

  function automatic logic [7:0] cand_kind(input int index);
    return cand_mem[index][199:192];
  endfunction

  function automatic logic [7:0] src_directive(input int index);
    return (src_kind(index) == KIND_DIRECTIVE) ? src_mem[index][71:64] : 8'h00;
  endfunction

  function automatic logic [7:0] cand_directive(input int index);
    return (cand_kind(index) == KIND_DIRECTIVE) ? cand_mem[index][191:184] : 8'h00;
  endfunction

  function automatic logic [7:0] out_kind(input int stream, input int index);
    if (stream == ENT) begin
      return ent_mem[index][79:72];
    end
    return rec_mem[index][143:136];
  endfunction

  function automatic logic [127:0] out_data(input int stream, input int index);
    if (stream == ENT) begin
      return {64'd0, ent_mem[index][63:0]};
    end
    return rec_mem[index][127:0];
  endfunction

  function automatic logic out_last(input int stream, input int index);
    if (stream == ENT) begin
      return ent_mem[index][64];
    end
    return rec_mem[index][128];
  endfunction

  function automatic int out_depth(input int stream);
    return (stream == ENT) ? ENT_DEPTH : REC_DEPTH;
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Run settings from the plusargs
  task automatic configure_run();
    string case_override;
    int seed_argument;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 7.142;
    end
    if (!$value$plusargs("case_root=%s", case_root)) begin
      case_root = "tests/cases";
    end

    src_gap_percent = 0;
    src_gap_max = 0;
    cand_gap_percent = 0;
    cand_gap_max = 0;
    ready_mode = READY_ALWAYS;
    ready_low_percent = 0;
    background_registers = 1'b0;
    report_figures = 1'b0;
    rate_limit = 0;
    scenario = SCENARIO_NONE;
    stray_percent = 0;

    if (test_name == "workload") begin
      case_name = "workload";
      report_figures = 1'b1;
    end else if (test_name == "dense") begin
      case_name = "";
      rate_limit = 640;
    end else if (test_name == "intra_few") begin
      case_name = "intra_few";
      src_gap_percent = 30;
      src_gap_max = 6;
      cand_gap_percent = 30;
      cand_gap_max = 6;
      background_registers = 1'b1;
    end else if (test_name == "stalls") begin
      case_name = "mixed";
      src_gap_percent = 20;
      src_gap_max = 4;
      cand_gap_percent = 20;
      cand_gap_max = 4;
      ready_mode = READY_RANDOM;
      ready_low_percent = 40;
      background_registers = 1'b1;
      stray_percent = 25;
    end else if (test_name == "long_stalls") begin
      case_name = "mixed";
      ready_mode = READY_LONG;
      background_registers = 1'b1;
    end else if (test_name == "entropy_hold") begin
      case_name = "noise_p";
      ready_mode = READY_ENTROPY_HOLD;
    end else if (test_name == "core_reset") begin
      case_name = "reset_pictures";
      src_gap_percent = 10;
      src_gap_max = 3;
      cand_gap_percent = 10;
      cand_gap_max = 3;
      ready_mode = READY_RANDOM;
      ready_low_percent = 30;
      background_registers = 1'b1;
      scenario = SCENARIO_CORE_RESET;
    end else if (test_name == "core_reset_reg") begin
      case_name = "reset_pictures";
      src_gap_percent = 10;
      src_gap_max = 3;
      cand_gap_percent = 10;
      cand_gap_max = 3;
      ready_mode = READY_RANDOM;
      ready_low_percent = 20;
      background_registers = 1'b1;
      scenario = SCENARIO_CORE_RESET_REG;
    end else if (test_name == "reg_reset") begin
      case_name = "mixed";
      src_gap_percent = 10;
      src_gap_max = 3;
      cand_gap_percent = 10;
      cand_gap_max = 3;
      ready_mode = READY_RANDOM;
      ready_low_percent = 20;
      background_registers = 1'b1;
      scenario = SCENARIO_REG_RESET;
    end else if (test_name == "settings") begin
      case_name = "settings";
      src_gap_percent = 10;
      src_gap_max = 3;
      cand_gap_percent = 10;
      cand_gap_max = 3;
      background_registers = 1'b1;
    end else if (test_name == "skip") begin
      case_name = "skip";
    end else begin
      case_name = "";
      fail($sformatf("unknown test '%s'", test_name));
    end

    if ($value$plusargs("case=%s", case_override)) begin
      case_name = case_override;
    end
    if (test_name == "dense" && case_name == "") begin
      fail("the dense test needs +case=NAME, a case of model/gen_cases.py --noise-series");
    end

    // Derive a default seed from the test name so that runs differ
    seed = 32'd2166136261;
    for (int i = 0; i < test_name.len(); i++) begin
      seed = (seed ^ int'(test_name[i])) * 32'd16777619;
    end
    if ($value$plusargs("seed=%d", seed_argument)) begin
      seed = unsigned'(seed_argument) * 32'd2654435761 + 32'd12345;
    end
    if (seed == 0) begin
      seed = 32'd1;
    end
    random_state = seed;
    repeat (8) begin
      void'(random_word());
    end

    reg_period_ns = 40.0;
    reg_phase_ns = real'(random_range(0, 3999)) / 100.0;
  endtask

  // Case loading
  task automatic load_case();
    string folder;
    string path;
    int picture;
    int macroblock;
    int beat;
    bit in_packet;
    bit picture_pending;
    int last_header;
    int number;
    bit previous_last;
    int packet;
    logic [127:0] marker;
    bit legacy;
    int gate;

    folder = {case_root, "/", case_name};
    foreach (src_mem[i]) src_mem[i] = {8'hEE, 72'd0};
    foreach (cand_mem[i]) cand_mem[i] = {8'hEE, 192'd0};
    foreach (ent_mem[i]) ent_mem[i] = {8'hEE, 72'd0};
    foreach (rec_mem[i]) rec_mem[i] = {8'hEE, 136'd0};

    path = {folder, "/src.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s: cannot open %s (the reference model writes the cases)", case_name, path));
      return;
    end
    $readmemh(path, src_mem);
    path = {folder, "/cand.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s: cannot open %s", case_name, path));
      return;
    end
    $readmemh(path, cand_mem);

    // Vectors written before cand_tuser had bits 63:60 keep the record kind there; move it up
    legacy = 1'b0;
    for (int i = 0; i < CAND_DEPTH; i++) begin
      if (cand_mem[i][199:192] == KIND_END) begin
        break;
      end else if (cand_mem[i][199:192] == 8'h00 && cand_mem[i][191:188] == 4'hF) begin
        legacy = 1'b1;
        break;
      end
    end
    cand_legacy = legacy;
    if (legacy) begin
      note($sformatf("case %s: cand.hex holds the kind in bits 191:188, read as a record without pic_count and spatial",
                     case_name));
      foreach (cand_mem[i]) begin
        if (cand_mem[i][199:192] == 8'h00) begin
          cand_mem[i] = {(cand_mem[i][191:188] == 4'hF) ? KIND_END : {4'h0, cand_mem[i][191:188]}, 4'h0,
                         cand_mem[i][187:0]};
        end
      end
    end
    path = {folder, "/ent.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s: cannot open %s", case_name, path));
      return;
    end
    $readmemh(path, ent_mem);
    path = {folder, "/rec.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s: cannot open %s", case_name, path));
      return;
    end
    $readmemh(path, rec_mem);

    // Index the source records
    picture = -1;
    macroblock = -1;
    beat = 0;
    in_packet = 1'b0;
    picture_pending = 1'b0;
    last_header = -1;
    case_writes = 0;
    case_resets = 0;
    gate = -1;
    src_packets = 0;
    src_records = -1;
    foreach (src_macroblocks_in_picture[i]) src_macroblocks_in_picture[i] = 0;
    for (int i = 0; i < SRC_DEPTH; i++) begin
      src_picture[i] = picture;
      src_macroblock[i] = macroblock;
      src_beat[i] = beat;
      src_picture_start[i] = 1'b0;
      src_write_number[i] = -1;
      if (src_kind(i) == 8'hFF) begin
        src_records = i;
        break;
      end else if (src_kind(i) == 8'h00) begin
        if (!in_packet) begin
          in_packet = 1'b1;
          beat = 0;
          macroblock++;
          last_header = i;
          if (picture_pending) begin
            src_picture_start[i] = 1'b1;
            picture_pending = 1'b0;
          end
          if (picture < 0) begin
            fail($sformatf("case %s: src.hex has a beat before the first picture marker (record %0d)", case_name, i));
            return;
          end
          header_record[longint'(picture) * 65536 + longint'(macroblock)] = i;
          src_macroblocks_in_picture[picture]++;
        end
        src_picture[i] = picture;
        src_macroblock[i] = macroblock;
        src_beat[i] = beat;
        if (src_mem[i][64] != (beat == 48)) begin
          fail($sformatf("case %s: src.hex record %0d is beat %0d of a packet with src_tlast %0b; a packet is 49 beats",
                         case_name, i, beat, src_mem[i][64]));
          return;
        end
        beat++;
        if (src_mem[i][64]) begin
          in_packet = 1'b0;
          src_packets++;
        end
      end else if (src_kind(i) == 8'h01) begin
        if (case_writes >= MAX_WRITES) begin
          fail($sformatf("case %s: more than %0d register writes", case_name, MAX_WRITES));
          return;
        end
        write_address[case_writes] = src_mem[i][71:64];
        write_data[case_writes] = src_mem[i][31:0];
        write_after_header[case_writes] = last_header;
        write_after_candidate[case_writes] = gate;
        gate = -1;
        src_write_number[i] = case_writes;
        case_writes++;
      end else if (src_kind(i) == KIND_DIRECTIVE) begin
        if (src_directive(i) == DIRECTIVE_CORE_RESET) begin
          case_resets++;
        end else if (src_directive(i) == DIRECTIVE_AFTER_CANDIDATE) begin
          gate = int'(src_mem[i][31:0]);
        end else begin
          fail($sformatf("case %s: src.hex record %0d has unknown directive 0x%02h", case_name, i, src_directive(i)));
          return;
        end
      end else if (src_kind(i) == 8'h02) begin
        picture = int'(src_mem[i][15:0]);
        if (picture >= MAX_PICTURES) begin
          fail($sformatf("case %s: picture number %0d is beyond the bench's %0d", case_name, picture, MAX_PICTURES));
          return;
        end
        macroblock = -1;
        picture_pending = 1'b1;
      end else begin
        fail($sformatf("case %s: src.hex record %0d has unknown kind 0x%02h", case_name, i, src_kind(i)));
        return;
      end
    end
    if (src_records < 0) begin
      fail($sformatf("case %s: src.hex has no end record within %0d records", case_name, SRC_DEPTH));
      return;
    end

    // Index the candidate records
    picture = -1;
    macroblock = -1;
    number = -1;
    beat = 0;
    previous_last = 1'b1;
    cand_records = -1;
    cand_beats = 0;
    foreach (candidates_in_first_picture[i]) candidates_in_first_picture[i] = 0;
    for (int i = 0; i < CAND_DEPTH; i++) begin
      if (cand_kind(i) == KIND_END) begin
        cand_records = i;
        break;
      end else if (cand_kind(i) == KIND_DIRECTIVE) begin
        if (cand_directive(i) < DIRECTIVE_CORE_RESET || cand_directive(i) > DIRECTIVE_AFTER_WRITE ||
            cand_directive(i) == DIRECTIVE_AFTER_CANDIDATE) begin
          fail($sformatf("case %s: cand.hex record %0d has unknown directive 0x%02h", case_name, i, cand_directive(i)));
          return;
        end
        cand_picture[i] = picture;
        cand_macroblock[i] = -1;
        cand_number[i] = -1;
        cand_beat[i] = -1;
        continue;
      end else if (cand_kind(i) == KIND_BEAT) begin
        if (cand_mem[i][128]) begin
          if (previous_last) begin
            macroblock++;
            number = 0;
          end else begin
            number++;
          end
          beat = 0;
          previous_last = cand_mem[i][129];
          if (picture == 0 && macroblock < MAX_PACKETS) begin
            candidates_in_first_picture[macroblock]++;
          end
        end else begin
          beat++;
        end
        if (beat > 23 || macroblock < 0) begin
          fail($sformatf("case %s: cand.hex record %0d is not within a 24-beat candidate", case_name, i));
          return;
        end
        cand_beats++;
      end else if (cand_kind(i) == KIND_MARKER) begin
        picture = int'(cand_mem[i][15:0]);
        macroblock = -1;
        previous_last = 1'b1;
      end else begin
        fail($sformatf("case %s: cand.hex record %0d has unknown kind 0x%02h", case_name, i, cand_kind(i)));
        return;
      end
      cand_picture[i] = picture;
      cand_macroblock[i] = macroblock;
      cand_number[i] = number;
      cand_beat[i] = beat;
    end
    if (cand_records < 0) begin
      fail($sformatf("case %s: cand.hex has no end record within %0d records", case_name, CAND_DEPTH));
      return;
    end

    // Index the expected outputs
    for (int stream = 0; stream < 2; stream++) begin
      picture = -1;
      packet = 0;
      beat = 0;
      out_expected_beats[stream] = 0;
      out_expected_packets[stream] = 0;
      for (int p = 0; p < MAX_PICTURES; p++) begin
        out_picture_first[stream][p] = -1;
      end
      out_records[stream] = -1;
      for (int i = 0; i < out_depth(stream); i++) begin
        out_picture[stream][i] = picture;
        out_packet[stream][i] = packet;
        out_beat[stream][i] = beat;
        if (out_kind(stream, i) == 8'hFF) begin
          out_records[stream] = i;
          break;
        end else if (out_kind(stream, i) == 8'h00) begin
          out_expected_beats[stream]++;
          beat++;
          if (out_last(stream, i)) begin
            packet++;
            beat = 0;
            out_expected_packets[stream]++;
          end
        end else if (out_kind(stream, i) == 8'h02) begin
          marker = out_data(stream, i);
          picture = int'(marker[15:0]);
          if (picture >= MAX_PICTURES) begin
            fail($sformatf("case %s: %s.hex picture number %0d is beyond the bench's %0d",
                           case_name, stream_name(stream), picture, MAX_PICTURES));
            return;
          end
          out_picture_first[stream][picture] = i + 1;
          packet = 0;
          beat = 0;
        end else begin
          fail($sformatf("case %s: %s.hex record %0d has unknown kind 0x%02h",
                         case_name, stream_name(stream), i, out_kind(stream, i)));
          return;
        end
      end
      if (out_records[stream] < 0) begin
        fail($sformatf("case %s: %s.hex has no end record within %0d records",
                       case_name, stream_name(stream), out_depth(stream)));
        return;
      end
    end

    // A core reset in the case loses the macroblocks in flight, so fewer packets come out than go in
    if (out_expected_packets[REC] != out_expected_packets[ENT] ||
        (case_resets == 0 && out_expected_packets[REC] != src_packets) || out_expected_packets[REC] > src_packets) begin
      fail($sformatf("case %s: %0d source packets, %0d core resets, but %0d expected reconstruction and %0d entropy packets",
                     case_name, src_packets, case_resets, out_expected_packets[REC], out_expected_packets[ENT]));
      return;
    end

    note($sformatf("case %s: %0d macroblocks, %0d register writes, %0d core resets, %0d candidate beats, %0d entropy beats expected",
                   case_name, src_packets, case_writes, case_resets, cand_beats, out_expected_beats[ENT]));
  endtask

  // Scenario targets
  task automatic plan_scenario();
    int last_source_macroblock;
    if (scenario == SCENARIO_CORE_RESET || scenario == SCENARIO_CORE_RESET_REG) begin
      last_source_macroblock = src_macroblocks_in_picture[0] - 2;
      if (last_source_macroblock > 7) begin
        last_source_macroblock = 7;
      end
      if (last_source_macroblock < 4) begin
        fail($sformatf("case %s: picture 0 has %0d macroblocks, too few for a reset in mid-picture",
                       case_name, src_macroblocks_in_picture[0]));
        return;
      end
      src_freeze_macroblock = random_range(4, last_source_macroblock);
      src_freeze_beat = random_range(8, 40);
      cand_freeze_macroblock = src_freeze_macroblock - 1;
      if (candidates_in_first_picture[cand_freeze_macroblock] == 0) begin
        fail($sformatf("case %s: macroblock %0d of picture 0 has no candidates to reset in",
                       case_name, cand_freeze_macroblock));
        return;
      end
      cand_freeze_number = random_range(0, candidates_in_first_picture[cand_freeze_macroblock] - 1);
      cand_freeze_beat = random_range(4, 20);
      src_freeze_armed = 1'b1;
      cand_freeze_armed = 1'b1;
      note($sformatf("core reset planned with the source at beat %0d of macroblock %0d and candidate %0d of macroblock %0d at beat %0d, picture 0",
                     src_freeze_beat, src_freeze_macroblock, cand_freeze_number, cand_freeze_macroblock, cand_freeze_beat));
    end

    // Place the short reset in the last picture but one, once its first macroblock has taken every candidate,
    // so that no candidate that starts a picture is left and the last picture is where the streams resume
    if (scenario == SCENARIO_CORE_RESET_REG) begin
      short_reset_picture = src_picture[src_records] - 1;
      if (short_reset_picture < 1 || src_macroblocks_in_picture[short_reset_picture] < 2) begin
        fail($sformatf("case %s: no picture after picture 0 with two macroblocks and a picture behind it for the short core reset",
                       case_name));
        return;
      end
      note($sformatf("core reset of one clk cycle planned at the candidates of macroblock 1 of picture %0d", short_reset_picture));
    end
  endtask

  // Start values of every driven port and of the bench state
  task automatic clear_bench_state();
    bench_over = 1'b0;
    setup_done = 1'b0;
    core_reset_acted = 1'b0;
    reg_reset_acted = 1'b0;
    initial_reset_done = 1'b0;
    cycle = 0;
    reg_cycle = 0;
    last_progress_cycle = 0;
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;

    src_tvalid = 1'b0;
    src_tlast = 1'b0;
    src_tdata = '0;
    src_index = 0;
    src_take = 1'b0;
    src_gap = 0;
    src_done = 1'b0;
    src_is_offering_header = 1'b0;
    src_headers_taken = 0;
    src_packet_counts = 1'b1;
    src_packets_since_reset = 0;
    hold_headers = 1'b0;
    src_freeze_armed = 1'b0;
    src_frozen = 1'b0;
    short_reset_picture = -1;
    src_first_watch = 1'b0;
    src_first_pending = 1'b0;
    cand_first_pending = 1'b0;
    reg_first_pending = 1'b0;
    directed_resets_done = 0;
    writes_posted = 0;
    writes_done = 0;

    cand_tvalid = 1'b0;
    cand_tdata = '0;
    cand_tuser = '0;
    cand_index = 0;
    cand_take = 1'b0;
    cand_gap = 0;
    cand_done = 1'b0;
    cand_freeze_armed = 1'b0;
    cand_frozen = 1'b0;
    cand_first_watch = 1'b0;
    stray_decided_index = -1;
    stray_left = 0;
    cand_offering_stray = 1'b0;
    strays_sent[STRAY_ADDRESS] = 0;
    strays_sent[STRAY_PARTIAL] = 0;
    strays_sent[STRAY_NO_FIRST] = 0;
    strays_sent[STRAY_PICTURE] = 0;

    ent_tready = 1'b0;
    rec_tready = 1'b0;
    rec_last_count = 0;
    rec_started_since_reset = 0;
    resume_state = RESUME_NONE;
    resume_picture = -1;
    core_resets = 0;
    reg_resets = 0;
    long_episode = 0;
    long_low_start[ENT] = 0;
    long_low_end[ENT] = 0;
    long_low_start[REC] = 0;
    long_low_end[REC] = 0;
    for (int stream = 0; stream < 2; stream++) begin
      out_index[stream] = 0;
      out_waiting_resume[stream] = 1'b0;
      out_done[stream] = 1'b0;
      out_beats_seen[stream] = 0;
      out_packets_seen[stream] = 0;
      out_beat_in_packet[stream] = 0;
      out_holding[stream] = 1'b0;
    end

    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    reg_ack_before = 1'b0;
    core_releases = 0;
    edges_counted_reset = 0;
    edges_counted_release = 0;
    edges_after_fall = 1000;
    edges_after_rise = 1000;
    raise_resets = 0;
    last_ack_early = 1'b0;
    reg_latency_min = 1000;
    reg_latency_max = 0;
    reg_accesses = 0;
    final_requested = 1'b0;
    final_complete = 1'b0;
    scenario_phase = 0;
    shadow_lambda_intra = LAMBDA_RESET;
    shadow_lambda_inter = LAMBDA_RESET;
    shadow_scan = SCAN_RESET;
    shadow_enable = ENABLE_RESET;
  endtask

  // Setup, clocks and the power-on reset
  initial begin : setup
    clear_bench_state();
    configure_run();
    note($sformatf("test %s, case %s, seed 0x%08h, clk period %0.3f ns, reg_clk period %0.1f ns",
                   test_name, case_name, seed, clk_period_ns, reg_period_ns));
    load_case();
    plan_scenario();

    // Assert both resets on a clean falling edge before the first clock edge. Outputs are judged only from
    // here, since before it the unit may start from any state.
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_acted = 1'b1;
    reg_reset_acted = 1'b1;
    setup_done = 1'b1;

    // Release each away from its clock edge
    repeat (10) @(posedge clk);
    #(clk_period_ns * 0.2);
    src_first_watch = src_tvalid;
    rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #(reg_period_ns * 0.2);
    reg_rst_n = 1'b1;
    initial_reset_done = 1'b1;
    note("power-on reset released");
  end

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : register_clock
    wait (setup_done);
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Edge counters
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reg_clk edges since rst_n last fell and last rose
  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    reg_req_at_edge <= reg_req;
    edges_counted_reset <= core_resets;
    edges_counted_release <= core_releases;
    edges_after_fall <= (edges_counted_reset != core_resets) ? 1 : (edges_after_fall < 1000) ? edges_after_fall + 1 : 1000;
    edges_after_rise <= (edges_counted_release != core_releases) ? 1 : (edges_after_rise < 1000) ? edges_after_rise + 1 : 1000;
  end

  function automatic int edges_since_fall();
    return (edges_counted_reset != core_resets) ? 0 : edges_after_fall;
  endfunction

  function automatic int edges_since_rise();
    return (edges_counted_release != core_releases) ? 0 : edges_after_rise;
  endfunction

  // From the third reg_clk edge after rst_n falls until the port side has seen the core leave reset. The
  // third edge counts even after a reset shorter than a reg_clk cycle, since the port side must see every one.
  function automatic bit core_reset_seen_by_port();
    return core_resets > 0 && edges_since_fall() >= 3 && (edges_since_fall() == 3 || !rst_n || edges_since_rise() <= 2);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_edges_since_release <= 0;
    end else if (core_edges_since_release < 1000) begin
      core_edges_since_release <= core_edges_since_release + 1;
    end
  end

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_edges_since_release <= 0;
    end else if (reg_edges_since_release < 1000) begin
      reg_edges_since_release <= reg_edges_since_release + 1;
    end
  end

  // Core reset bookkeeping, called as rst_n falls
  task automatic core_reset_begins();
    before_reset_lambda_intra = shadow_lambda_intra;
    before_reset_lambda_inter = shadow_lambda_inter;
    before_reset_scan = shadow_scan;
    before_reset_enable = shadow_enable;
    before_reset_packets = src_packets_since_reset;
    shadow_lambda_intra = LAMBDA_RESET;
    shadow_lambda_inter = LAMBDA_RESET;
    shadow_scan = SCAN_RESET;
    shadow_enable = ENABLE_RESET;
    resume_state = RESUME_WAIT_TLAST;
    resume_picture = -1;
    src_packet_counts = 1'b0;
    src_packets_since_reset = 0;
    rec_started_since_reset = 0;
    for (int stream = 0; stream < 2; stream++) begin
      if (out_beat_in_packet[stream] != 0) begin
        note($sformatf("%s packet cut by the reset after %0d beats", stream_name(stream), out_beat_in_packet[stream]));
      end
      out_waiting_resume[stream] = 1'b1;
      out_done[stream] = 1'b0;
      out_beat_in_packet[stream] = 0;
      out_holding[stream] = 1'b0;
    end
    core_resets++;
  endtask

  // Assert rst_n a fifth of a cycle after a clk edge, so that no beat is in doubt
  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period_ns * 0.2);
    rst_n = 1'b0;
    core_reset_begins();
    note("rst_n asserted");
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period_ns * 0.2);
    rst_n = 1'b1;
    core_releases++;
    note("rst_n released");
  endtask

  // Source driver
  function automatic int pick_gap(input int percent, input int most);
    if (most > 0 && random_percent(percent)) begin
      return random_range(1, most);
    end
    return 0;
  endfunction

  task automatic post_writes(input int header);
    while (writes_posted < case_writes && write_after_header[writes_posted] == header) begin
      write_due_cycle[writes_posted] = reg_cycle + 64'(random_range(0, 12));
      writes_posted++;
    end
  endtask

  task automatic source_taken(input int index);
    last_progress_cycle = cycle;
    if (src_beat[index] == 0) begin
      src_headers_taken++;
      src_packet_counts = (resume_state == RESUME_NONE || resume_state == RESUME_DONE);
      post_writes(index);
      if (src_picture_start[index]) begin
        note($sformatf("picture %0d starts on the source (header 0x%016h)", src_picture[index], src_mem[index][63:0]));
      end
    end
    if (src_mem[index][64]) begin
      if (src_packet_counts) begin
        src_packets_since_reset++;
      end
      if (resume_state == RESUME_WAIT_TLAST) begin
        resume_state = RESUME_WAIT_HEADER;
      end
    end
    if (src_first_watch) begin
      src_first_watch = 1'b0;
      if (core_edges_since_release < 3 || core_edges_since_release > FIRST_BEAT_LATEST_EDGE) begin
        fail($sformatf("source beat offered in the first cycle after rst_n rose was taken on edge %0d, expected edge 3 to %0d",
                       core_edges_since_release, FIRST_BEAT_LATEST_EDGE));
      end else begin
        note($sformatf("source beat offered in the first cycle after rst_n rose was taken on edge %0d", core_edges_since_release));
      end
    end
  endtask

  // Step over markers, write gates and completed writes to the next record to offer; a core reset
  // directive holds the source until the reset has been done
  task automatic source_advance();
    while (src_index < src_records) begin
      if (src_kind(src_index) == KIND_MARKER || src_directive(src_index) == DIRECTIVE_AFTER_CANDIDATE) begin
        src_index++;
      end else if (src_kind(src_index) == KIND_WRITE) begin
        if (src_write_number[src_index] < writes_done) begin
          src_index++;
        end else begin
          break;
        end
      end else begin
        break;
      end
    end
  endtask

  function automatic bit source_may_offer();
    if (src_index >= src_records || src_kind(src_index) != 8'h00) begin
      return 1'b0;
    end
    if (src_frozen) begin
      return 1'b0;
    end
    if (src_beat[src_index] == 0 && hold_headers) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin : source_driver
    wait (setup_done);
    post_writes(-1);
    forever begin
      @(negedge clk);
      if (src_take) begin
        src_tvalid = 1'b0;
        source_taken(src_index);
        src_index++;
        src_gap = pick_gap(src_gap_percent, src_gap_max);
      end

      if (!src_tvalid) begin
        source_advance();
        if (src_freeze_armed && src_index < src_records && src_kind(src_index) == 8'h00 &&
            src_picture[src_index] == 0 && src_macroblock[src_index] == src_freeze_macroblock &&
            src_beat[src_index] == src_freeze_beat) begin
          src_freeze_armed = 1'b0;
          src_frozen = 1'b1;
          note($sformatf("source held at beat %0d of macroblock %0d", src_freeze_beat, src_freeze_macroblock));
        end
        if (src_gap > 0) begin
          src_gap--;
        end else if (source_may_offer()) begin
          src_tvalid = 1'b1;
          src_tdata = src_mem[src_index][63:0];
          src_tlast = src_mem[src_index][64];
          if (src_first_pending) begin
            src_first_watch = 1'b1;
          end
          if (src_picture_start[src_index] && resume_state == RESUME_WAIT_HEADER) begin
            resume_state = RESUME_DONE;
            resume_picture = src_picture[src_index];
            note($sformatf("picture %0d is the first whole picture offered after the reset", resume_picture));
          end
        end
        src_done = (src_index >= src_records);
      end

      if (!src_tvalid) begin
        src_tdata = {random_word(), random_word()};
        src_tlast = random_word() >= 32'h8000_0000;
      end
      src_first_pending = 1'b0;
      src_is_offering_header = src_tvalid && (src_beat[src_index] == 0);
      src_take = src_tvalid && src_tready;
    end
  end

  // Candidate driver
  task automatic candidate_taken(input int index);
    last_progress_cycle = cycle;
    if (cand_first_watch) begin
      cand_first_watch = 1'b0;
      if (core_edges_since_release < 3 || core_edges_since_release > FIRST_BEAT_LATEST_EDGE) begin
        fail($sformatf("candidate beat offered in the first cycle after rst_n rose was taken on edge %0d, expected edge 3 to %0d",
                       core_edges_since_release, FIRST_BEAT_LATEST_EDGE));
      end else begin
        note($sformatf("candidate beat offered in the first cycle after rst_n rose was taken on edge %0d", core_edges_since_release));
      end
    end
  endtask

  // True once the condition of a hold directive is met; a core reset directive is passed by the reset itself
  function automatic bit candidate_hold_over(input int index);
    int argument;
    argument = int'(cand_mem[index][31:0]);
    case (cand_directive(index))
      DIRECTIVE_AFTER_SOURCE: return src_index > argument;
      DIRECTIVE_AFTER_WRITE: return writes_done > src_write_number[argument];
      default: return 1'b0;
    endcase
  endfunction

  function automatic string hold_name(input logic [7:0] directive);
    return (directive == DIRECTIVE_AFTER_SOURCE) ? "the source took record" : "the write at source record";
  endfunction

  function automatic string stray_name(input int kind);
    case (kind)
      STRAY_ADDRESS: return "another address";
      STRAY_PARTIAL: return "cut short";
      STRAY_NO_FIRST: return "without first";
      default: return "another picture";
    endcase
  endfunction

  // Put a stray candidate ahead of the first candidate of a macroblock. Its address is eight
  // macroblocks away, so that it matches neither neighbour of the macroblock in process, or its picture
  // count is four pictures away. It carries the macroblock's own source as a 16x16 prediction, so that it
  // would win if the unit compared it.
  task automatic plan_stray(input int index);
    longint key;
    int record;
    stray_kind = random_range(STRAY_ADDRESS, cand_legacy ? STRAY_NO_FIRST : STRAY_PICTURE);
    stray_user = cand_mem[index][191:128];
    stray_user[1] = 1'b0;
    stray_user[8:6] = 3'd0;
    stray_beat = 0;
    stray_left = 24;
    if (stray_kind == STRAY_ADDRESS) begin
      stray_user[5:2] = stray_user[5:2] + 4'd8;
    end else if (stray_kind == STRAY_PARTIAL) begin
      stray_left = random_range(1, 23);
    end else if (stray_kind == STRAY_PICTURE) begin
      stray_user[62:60] = stray_user[62:60] + 3'd4;
    end
    strays_sent[stray_kind]++;
    note($sformatf("stray candidate (%s) ahead of macroblock %0d of picture %0d", stray_name(stray_kind),
                   cand_macroblock[index], cand_picture[index]));

    // Find the pixel beats of the macroblock's source packet
    key = longint'(cand_picture[index]) * 65536 + longint'(cand_macroblock[index]);
    record = header_record.exists(key) ? header_record[key] : -1;
    for (int pixel = 0; pixel < 48; pixel++) begin
      record++;
      while (record > 0 && record < src_records && src_kind(record) != KIND_BEAT) begin
        record++;
      end
      stray_pixels[pixel] = record;
    end
  endtask

  // Beat of the stray candidate in the candidate layout: luma rows, then Cb and Cr rows in pairs
  function automatic logic [127:0] stray_data(input int beat);
    int low;
    if (stray_pixels[0] <= 0) begin
      return random_wide();
    end
    low = (beat < 16) ? 2 * beat : (beat < 20) ? 32 + 2 * (beat - 16) : 40 + 2 * (beat - 20);
    return {src_mem[stray_pixels[low + 1]][63:0], src_mem[stray_pixels[low]][63:0]};
  endfunction

  initial begin : candidate_driver
    wait (setup_done);
    forever begin
      @(negedge clk);
      if (cand_take) begin
        cand_tvalid = 1'b0;
        if (cand_offering_stray) begin
          last_progress_cycle = cycle;
          stray_left--;
          stray_beat++;
        end else begin
          candidate_taken(cand_index);
          cand_index++;
        end
        cand_gap = pick_gap(cand_gap_percent, cand_gap_max);
      end

      if (!cand_tvalid) begin
        while (cand_index < cand_records && (cand_kind(cand_index) == KIND_MARKER || candidate_hold_over(cand_index))) begin
          if (cand_kind(cand_index) == KIND_DIRECTIVE) begin
            note($sformatf("candidate record %0d offered after %s %0d", cand_index + 1, hold_name(cand_directive(cand_index)),
                           cand_mem[cand_index][31:0]));
          end
          cand_index++;
        end
        if (stray_percent > 0 && stray_left == 0 && cand_index < cand_records && cand_index != stray_decided_index &&
            cand_number[cand_index] == 0 && cand_beat[cand_index] == 0) begin
          stray_decided_index = cand_index;
          if (random_percent(stray_percent)) begin
            plan_stray(cand_index);
          end
        end
        if (cand_freeze_armed && cand_index < cand_records && cand_picture[cand_index] == 0 &&
            cand_macroblock[cand_index] == cand_freeze_macroblock && cand_number[cand_index] == cand_freeze_number &&
            cand_beat[cand_index] == cand_freeze_beat) begin
          cand_freeze_armed = 1'b0;
          cand_frozen = 1'b1;
          note($sformatf("candidates held at beat %0d of candidate %0d of macroblock %0d",
                         cand_freeze_beat, cand_freeze_number, cand_freeze_macroblock));
        end
        cand_offering_stray = 1'b0;
        if (cand_gap > 0) begin
          cand_gap--;
        end else if (stray_left > 0) begin
          cand_offering_stray = 1'b1;
          cand_tvalid = 1'b1;
          cand_tuser = stray_user;
          cand_tuser[0] = (stray_beat == 0) && (stray_kind != STRAY_NO_FIRST);
          cand_tdata = stray_data(stray_beat);
        end else if (cand_index < cand_records && !cand_frozen && cand_kind(cand_index) == KIND_BEAT) begin
          cand_tvalid = 1'b1;
          cand_tuser = cand_mem[cand_index][191:128];
          cand_tdata = cand_mem[cand_index][127:0];
          if (cand_first_pending) begin
            cand_first_watch = 1'b1;
          end
        end
        cand_done = (cand_index >= cand_records);
      end

      if (!cand_tvalid) begin
        cand_tuser = {random_word(), random_word()};
        cand_tdata = random_wide();
      end
      cand_first_pending = 1'b0;
      cand_take = cand_tvalid && cand_tready;
    end
  end

  // Start each long stall after an odd number of macroblocks out, both outputs together or apart
  localparam int LONG_EPISODES = 6;

  task automatic long_stall_update();
    int length;
    if (long_episode < LONG_EPISODES && cycle >= long_low_end[REC] && cycle >= long_low_end[ENT] &&
        out_packets_seen[REC] >= 2 * long_episode + 1) begin
      length = random_range(300, 1000);
      long_low_start[REC] = cycle;
      long_low_end[REC] = cycle + 64'(length);
      if (long_episode % 2 == 0) begin
        long_low_start[ENT] = cycle;
        long_low_end[ENT] = cycle + 64'(length);
      end else begin
        long_low_start[ENT] = cycle + 64'(random_range(100, 500));
        long_low_end[ENT] = long_low_start[ENT] + 64'(random_range(300, 1000));
      end
      note($sformatf("long stall %0d: rec_tready low for %0d cycles, ent_tready low for %0d cycles from %0d cycles later",
                     long_episode + 1, long_low_end[REC] - long_low_start[REC], long_low_end[ENT] - long_low_start[ENT],
                     long_low_start[ENT] - cycle));
      long_episode++;
    end
  endtask

  // Hold ent_tready low alone for several slots, a few beats before a packet ends
  // Near its end the packet on the port has every level read, so only the held flag of the
  // decided macroblock queued behind it keeps the next macroblock's levels out of that memory.
  // The beats left at the start step through 1 to 8, and every third packet is taken, so the
  // queued packet's levels lie in either memory.
  localparam int HOLD_EPISODES = 16;

  function automatic int ent_beats_left();
    int index;
    int beats;
    index = out_index[ENT];
    beats = 0;
    while (out_kind(ENT, index) == 8'h00 || out_kind(ENT, index) == 8'h02) begin
      if (out_kind(ENT, index) == 8'h00) begin
        beats++;
        if (out_last(ENT, index)) begin
          return beats;
        end
      end
      index++;
    end
    return 0;
  endfunction

  task automatic entropy_hold_update();
    int length;
    int beats_left;
    if (long_episode < HOLD_EPISODES && cycle >= long_low_end[ENT] &&
        out_packets_seen[ENT] >= 3 * long_episode + 1 && out_beat_in_packet[ENT] > 0) begin
      beats_left = ent_beats_left();
      if (beats_left == long_episode % 8 + 1) begin
        length = random_range(1500, 4000);
        long_low_start[ENT] = cycle;
        long_low_end[ENT] = cycle + 64'(length);
        note($sformatf("entropy hold %0d: ent_tready low for %0d cycles with %0d beats of packet %0d left, rec_tready high",
                       long_episode + 1, length, beats_left, out_packets_seen[ENT]));
        long_episode++;
      end
    end
  endtask

  // Output readiness for the coming edge
  function automatic logic output_ready(input int stream, input logic current);
    if (ready_mode == READY_RANDOM) begin
      // Keep stalls in bursts, so that a ready level persists for a few cycles
      if (current) begin
        return !random_percent(ready_low_percent / 3);
      end
      return random_percent(100 / 3);
    end
    if (ready_mode == READY_LONG || ready_mode == READY_ENTROPY_HOLD) begin
      return !(cycle >= long_low_start[stream] && cycle < long_low_end[stream]);
    end
    return 1'b1;
  endfunction

  // Compare one output beat with the expected stream
  task automatic output_beat(input int stream, input logic [127:0] data, input logic last);
    int index;
    last_progress_cycle = cycle;

    if (out_waiting_resume[stream]) begin
      if (resume_picture < 0) begin
        fail($sformatf("case %s stream %s: beat 0x%h after the core reset, before any picture start was offered",
                       case_name, stream_name(stream), data));
        return;
      end
      if (out_picture_first[stream][resume_picture] < 0) begin
        fail($sformatf("case %s stream %s: no expected output for picture %0d", case_name, stream_name(stream), resume_picture));
        return;
      end
      out_index[stream] = out_picture_first[stream][resume_picture];
      out_waiting_resume[stream] = 1'b0;
      note($sformatf("%s output resumes at picture %0d", stream_name(stream), resume_picture));
    end

    while (out_kind(stream, out_index[stream]) == 8'h02) begin
      out_index[stream]++;
    end
    index = out_index[stream];
    if (out_kind(stream, index) != 8'h00) begin
      fail($sformatf("case %s stream %s: beat %0d: expected no more beats, seen 0x%h last %0b",
                     case_name, stream_name(stream), out_beats_seen[stream], data, last));
      return;
    end
    if (data !== out_data(stream, index) || last !== out_last(stream, index)) begin
      fail($sformatf("case %s stream %s: beat %0d (record %0d, picture %0d, packet %0d, beat %0d): expected 0x%h last %0b, seen 0x%h last %0b",
                     case_name, stream_name(stream), out_beats_seen[stream], index, out_picture[stream][index],
                     out_packet[stream][index], out_beat[stream][index], out_data(stream, index), out_last(stream, index),
                     data, last));
      return;
    end

    if (stream == REC) begin
      if (out_beat_in_packet[REC] == 0) begin
        rec_started_since_reset++;
      end
      if (last != (out_beat_in_packet[REC] == 23)) begin
        fail($sformatf("case %s stream rec: rec_tlast %0b on beat %0d of a packet", case_name, last, out_beat_in_packet[REC]));
        return;
      end
    end

    out_beats_seen[stream]++;
    out_index[stream]++;
    if (last) begin
      out_beat_in_packet[stream] = 0;
      out_packets_seen[stream]++;
      if (stream == REC) begin
        if (rec_last_count < MAX_PACKETS) begin
          rec_last_cycle[rec_last_count] = cycle + 1;
        end
        rec_last_count++;
        if (rec_last_count % 10 == 0 || out_kind(REC, out_index[REC]) == 8'hFF) begin
          note($sformatf("%0d macroblocks out, %0d entropy packets", rec_last_count, out_packets_seen[ENT]));
        end
      end
    end else begin
      out_beat_in_packet[stream]++;
    end
    while (out_kind(stream, out_index[stream]) == 8'h02) begin
      out_index[stream]++;
    end
    out_done[stream] = (out_kind(stream, out_index[stream]) == 8'hFF);
  endtask

  task automatic check_output(input int stream, input logic valid, input logic [127:0] data,
                              input logic last, input logic ready);
    if (out_holding[stream]) begin
      if (!valid) begin
        fail($sformatf("case %s stream %s: tvalid fell before beat %0d was taken", case_name, stream_name(stream),
                       out_beats_seen[stream]));
        return;
      end
      if (data !== out_held_data[stream] || last !== out_held_last[stream]) begin
        fail($sformatf("case %s stream %s: beat %0d changed while waiting for tready: was 0x%h last %0b, now 0x%h last %0b",
                       case_name, stream_name(stream), out_beats_seen[stream], out_held_data[stream],
                       out_held_last[stream], data, last));
        return;
      end
    end
    out_holding[stream] = valid && !ready;
    out_held_data[stream] = data;
    out_held_last[stream] = last;
    if (valid && ready) begin
      output_beat(stream, data, last);
    end
  endtask

  initial begin : output_checkers
    wait (setup_done);
    for (int stream = 0; stream < 2; stream++) begin
      while (out_kind(stream, out_index[stream]) == 8'h02) begin
        out_index[stream]++;
      end
      out_done[stream] = (out_kind(stream, out_index[stream]) == 8'hFF);
    end
    forever begin
      @(negedge clk);
      if (ready_mode == READY_LONG) begin
        long_stall_update();
      end
      if (ready_mode == READY_ENTROPY_HOLD) begin
        entropy_hold_update();
      end
      ent_tready = output_ready(ENT, ent_tready);
      rec_tready = output_ready(REC, rec_tready);
      if (!rst_n || !core_reset_acted) begin
        out_holding[ENT] = 1'b0;
        out_holding[REC] = 1'b0;
      end else begin
        check_output(ENT, ent_tvalid, {64'd0, ent_tdata}, ent_tlast, ent_tready);
        check_output(REC, rec_tvalid, rec_tdata, rec_tlast, rec_tready);
      end
    end
  end

  // Port rules in the clk domain
  always @(negedge clk) begin
    if (core_reset_acted && !bench_over) begin
      if (!rst_n || core_edges_since_release < RESET_END_EDGE + 1) begin
        if (src_tready || cand_tready || ent_tvalid || rec_tvalid) begin
          fail($sformatf("core reset active (rst_n %0b, %0d edges since release): src_tready %0b cand_tready %0b ent_tvalid %0b rec_tvalid %0b",
                         rst_n, core_edges_since_release, src_tready, cand_tready, ent_tvalid, rec_tvalid));
        end
      end

      // Check that both inputs open on the edge after the reset ends, since the unit starts idle
      if (rst_n && core_edges_since_release == RESET_END_EDGE + 1) begin
        if (src_tready !== 1'b1 || cand_tready !== 1'b1) begin
          fail($sformatf("src_tready %b cand_tready %b on edge %0d after rst_n rose, expected both high",
                         src_tready, cand_tready, core_edges_since_release));
        end else begin
          note($sformatf("src_tready and cand_tready rose on edge %0d after rst_n rose", core_edges_since_release));
        end
      end
      if (initial_reset_done) begin
        if ($isunknown({src_tready, cand_tready, ent_tvalid, rec_tvalid, scan_out})) begin
          fail($sformatf("unknown value on a control output: src_tready %b cand_tready %b ent_tvalid %b rec_tvalid %b scan_out %b",
                         src_tready, cand_tready, ent_tvalid, rec_tvalid, scan_out));
        end
        if (ent_tvalid && $isunknown({ent_tdata, ent_tlast})) begin
          fail($sformatf("unknown value on the entropy beat: 0x%h last %b", ent_tdata, ent_tlast));
        end
        if (rec_tvalid && $isunknown({rec_tdata, rec_tlast})) begin
          fail($sformatf("unknown value on the reconstruction beat: 0x%h last %b", rec_tdata, rec_tlast));
        end
        if (scan_out !== 8'd0) begin
          fail($sformatf("scan_out 0x%02h in functional use, expected 0", scan_out));
        end
      end
      if (cycle - last_progress_cycle > 64'(PROGRESS_TIMEOUT)) begin
        fail($sformatf("watchdog: no beat moved on any stream for %0d cycles", PROGRESS_TIMEOUT));
      end
    end
  end

  // Port rules in the reg_clk domain. The port side sees a core reset through a two-stage synchronizer, so
  // an acknowledge that had left the core may still rise on the first or second reg_clk edge after rst_n
  // falls; from the third edge until the port side has seen the core leave reset, reg_ack is low.
  always @(negedge reg_clk) begin
    if (reg_reset_acted && !bench_over) begin
      if ((!reg_rst_n || reg_edges_since_release < 2) && reg_ack) begin
        fail($sformatf("reg_ack high while reg_rst_n is active (reg_rst_n %0b, %0d reg_clk edges since release)",
                       reg_rst_n, reg_edges_since_release));
      end
      if (core_reset_seen_by_port() && reg_ack) begin
        fail($sformatf("reg_ack high %0d reg_clk edges after rst_n fell (rst_n %0b, %0d edges after it rose)",
                       edges_since_fall(), rst_n, edges_since_rise()));
      end
      if (reg_ack && !reg_ack_before && !reg_req_at_edge) begin
        fail("reg_ack rose with no request");
      end
      if (initial_reset_done && $isunknown(reg_ack)) begin
        fail("unknown value on reg_ack");
      end
      reg_ack_before = reg_ack;
    end
  end

  // Register port
  function automatic logic [31:0] expected_register(input logic [7:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_LAMBDA_INTRA: return shadow_lambda_intra;
      ADDR_LAMBDA_INTER: return shadow_lambda_inter;
      ADDR_SCAN: return shadow_scan;
      ADDR_ENABLE: return shadow_enable;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] register_before_reset(input logic [7:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_LAMBDA_INTRA: return before_reset_lambda_intra;
      ADDR_LAMBDA_INTER: return before_reset_lambda_inter;
      ADDR_SCAN: return before_reset_scan;
      ADDR_ENABLE: return before_reset_enable;
      default: return 32'd0;
    endcase
  endfunction

  task automatic shadow_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      ADDR_LAMBDA_INTRA: shadow_lambda_intra = data & 32'h0000_FFFF;
      ADDR_LAMBDA_INTER: shadow_lambda_inter = data & 32'h0000_FFFF;
      ADDR_SCAN: shadow_scan = data & 32'h0000_0001;
      ADDR_ENABLE: shadow_enable = data & 32'h0000_0F7F;
      default: ;
    endcase
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_LAMBDA_INTRA: return "LAMBDA_INTRA";
      ADDR_LAMBDA_INTER: return "LAMBDA_INTER";
      ADDR_SCAN: return "SCAN";
      ADDR_ENABLE: return "ENABLE";
      ADDR_STATUS: return "STATUS";
      default: return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  // Raise a request on the current reg_clk falling edge
  task automatic reg_raise(input logic write, input logic [7:0] address, input logic [31:0] data);
    raise_resets = core_resets;
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
  endtask

  // Wait for reg_ack and return the read data seen with it
  task automatic reg_wait_ack(input bit timed, output logic [31:0] data, output int latency);
    int waited;
    string access;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_ACK_TIMEOUT) begin
        fail($sformatf("reg_ack did not rise within %0d reg_clk cycles for %s of %s", REG_ACK_TIMEOUT,
                       reg_wr ? "a write" : "a read", register_name(reg_addr)));
        return;
      end
    end while (!reg_ack);
    if (timed && waited < REG_ACK_MIN_CYCLES) begin
      fail($sformatf("reg_ack seen %0d reg_clk cycles after the request, faster than its synchronizers allow", waited));
    end
    latency = waited;
    data = reg_rdata;

    // An acknowledge on the first or second edge after rst_n fell completes the access from before the reset
    last_ack_early = (raise_resets != core_resets) && edges_since_fall() <= 2;
    if (last_ack_early) begin
      access = "read";
      if (reg_wr) begin
        access = "write";
      end
      note($sformatf("%s of %s acknowledged on reg_clk edge %0d after rst_n fell, as taken before the reset",
                     access, register_name(reg_addr), edges_since_fall()));
    end
    if (!reg_wr && $isunknown(data)) begin
      fail($sformatf("unknown value on reg_rdata: %b", data));
    end
    reg_accesses++;
    if (timed && latency < reg_latency_min) reg_latency_min = latency;
    if (timed && latency > reg_latency_max) reg_latency_max = latency;
  endtask

  // Lower the request, holding it a little first, and wait for reg_ack to fall
  task automatic reg_finish(input logic [31:0] data_seen);
    int hold;
    int waited;
    hold = random_range(0, 2);
    repeat (hold) begin
      @(negedge reg_clk);
      if (!reg_ack && (last_ack_early || core_reset_seen_by_port())) begin
        break;
      end
      if (!reg_ack) begin
        fail("reg_ack fell while reg_req was still high");
        return;
      end
      if (!reg_wr && reg_rdata !== data_seen) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h before reg_req fell", data_seen, reg_rdata));
        return;
      end
    end
    reg_req = 1'b0;
    reg_wr = random_word() >= 32'h8000_0000;
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_ACK_TIMEOUT) begin
        fail($sformatf("reg_ack did not fall within %0d reg_clk cycles of reg_req falling", REG_ACK_TIMEOUT));
        return;
      end
    end while (reg_ack);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] seen;
    int latency;
    reg_raise(1'b1, address, data);
    reg_wait_ack(1'b1, seen, latency);

    // A write acknowledged just after rst_n fell landed before the reset, which then cleared it
    if (!last_ack_early) begin
      shadow_write(address, data);
    end
    reg_finish(seen);
  endtask

  task automatic check_status(input logic [31:0] value, input int lower, input int upper, input bit resync_known);
    int count;
    count = int'(value[15:0]);
    if (value[31:17] != 0) begin
      fail($sformatf("STATUS read 0x%08h: bits 31:17 must read zero", value));
    end else if (count < (lower % 65536) || count > (upper % 65536)) begin
      fail($sformatf("STATUS read 0x%08h: %0d macroblocks decided, expected %0d to %0d", value, count, lower, upper));
    end else if (resync_known && value[16]) begin
      fail($sformatf("STATUS read 0x%08h: resynchronizing with no core reset to recover from", value));
    end
  endtask

  // Read a register and compare it with the register map
  task automatic reg_read_check(input logic [7:0] address);
    logic [31:0] seen;
    int latency;
    int lower;
    int upper;
    int resets;
    bit resync_known;
    reg_raise(1'b0, address, 32'd0);
    lower = rec_started_since_reset;
    resets = core_resets;
    resync_known = (resume_state == RESUME_NONE) || (resume_state == RESUME_DONE && rec_started_since_reset > 0);
    reg_wait_ack(1'b1, seen, latency);
    if (bench_over) return;
    upper = src_packets_since_reset;

    // A read repeated after a core reset counts from that reset; one acknowledged just after rst_n fell
    // returns the state before it
    if (last_ack_early) begin
      upper = before_reset_packets;
      resync_known = 1'b0;
    end else if (core_resets != resets) begin
      lower = 0;
      resync_known = 1'b0;
    end
    if (address == ADDR_STATUS) begin
      check_status(seen, lower, upper, resync_known);
    end else if (seen !== (last_ack_early ? register_before_reset(address) : expected_register(address))) begin
      fail($sformatf("register %s read 0x%08h, expected 0x%08h", register_name(address), seen,
                     last_ack_early ? register_before_reset(address) : expected_register(address)));
    end
    reg_finish(seen);
  endtask

  // Writes that must leave every setting as it is
  task automatic harmless_write();
    int choice;
    logic [7:0] address;
    logic [31:0] data;
    choice = random_range(0, 3);
    if (choice == 0) begin
      address = ADDR_ID;
      data = random_word();
    end else if (choice == 1) begin
      address = ADDR_STATUS;
      data = random_word();
    end else if (choice == 2) begin
      address = 8'(random_range(6, 255));
      data = random_word();
    end else begin
      address = ADDR_SCAN;
      data = (random_word() & 32'hFFFF_FFFE) | shadow_scan;
    end
    reg_write(address, data);
  endtask

  task automatic background_access();
    int choice;
    choice = random_range(0, 9);
    if (choice < 6) begin
      reg_read_check(8'(choice));
    end else if (choice < 8) begin
      reg_read_check(8'(random_range(6, 255)));
    end else begin
      harmless_write();
    end
  endtask

  task automatic final_checks();
    note("final register checks");
    reg_read_check(ADDR_ID);
    reg_read_check(ADDR_LAMBDA_INTRA);
    reg_read_check(ADDR_LAMBDA_INTER);
    reg_read_check(ADDR_SCAN);
    reg_read_check(ADDR_ENABLE);
    reg_read_check(8'h80);

    // Every macroblock since the last core reset has been decided and sent
    begin
      logic [31:0] seen;
      int latency;
      reg_raise(1'b0, ADDR_STATUS, 32'd0);
      reg_wait_ack(1'b1, seen, latency);
      if (bench_over) return;
      if (seen !== (32'(rec_started_since_reset) & 32'h0000_FFFF)) begin
        fail($sformatf("STATUS read 0x%08h at the end, expected 0x%08h", seen, 32'(rec_started_since_reset) & 32'h0000_FFFF));
      end
      reg_finish(seen);
    end
  endtask

  // Scenario steps, run by the register port process
  function automatic bit scenario_ready();
    case (scenario)
      SCENARIO_CORE_RESET, SCENARIO_CORE_RESET_REG: begin
        if (scenario_phase == 0) return src_headers_taken >= 2;
        if (scenario_phase == 1) return src_frozen && cand_frozen;
        if (scenario_phase == 2) begin
          return cand_index < cand_records && cand_picture[cand_index] == short_reset_picture &&
                 cand_macroblock[cand_index] >= 1;
        end
        return 1'b0;
      end
      SCENARIO_REG_RESET: begin
        if (scenario_phase == 0) return src_headers_taken >= 3;
        if (scenario_phase == 1) return src_headers_taken >= 7;
        if (scenario_phase == 2) return !src_is_offering_header;
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // A field scan order written in picture 0 applies only from picture 1, which the reset comes before
  task automatic write_scan_before_reset();
    note("SCAN set to field order ahead of the core reset");
    reg_write(ADDR_SCAN, 32'd1);
    reg_read_check(ADDR_SCAN);
  endtask

  task automatic core_reset_in_candidate();
    int hold;
    repeat (random_range(0, 20)) @(posedge clk);
    assert_core_reset();
    hold = random_range(3, 10);
    repeat (hold) @(posedge clk);

    // Offer a beat on every port in the first cycle after rst_n rises
    src_first_watch = 1'b1;
    cand_first_watch = 1'b1;
    release_core_reset();
    src_frozen = 1'b0;
    cand_frozen = 1'b0;
    @(negedge reg_clk);
    note("SCAN read in the first reg_clk cycle after rst_n rose");
    reg_read_check(ADDR_SCAN);
    if (src_first_watch || cand_first_watch) begin
      fail("a beat offered in the first cycle after the core reset was not taken");
    end
  endtask

  // Place the reset between the core taking a request and reg_ack reaching the port
  function automatic real reset_offset_ns();
    real latest;
    real earliest;
    latest = real'(reg_latency_min) * reg_period_ns - 24.0;
    earliest = real'(reg_latency_min) * reg_period_ns - 64.0;
    if (earliest < 80.0) earliest = 80.0;
    if (latest < earliest) return -1.0;
    return earliest + (latest - earliest) * real'(random_range(0, 100)) / 100.0;
  endfunction

  task automatic core_reset_in_read();
    logic [31:0] seen;
    int latency;
    real offset;
    bit placed;
    placed = 1'b0;
    for (int attempt = 0; attempt < 6 && !placed && !bench_over; attempt++) begin
      offset = reset_offset_ns();
      if (offset < 0.0) begin
        fail($sformatf("register latency of %0d reg_clk cycles leaves no room to reset while an acknowledge is in flight", reg_latency_min));
        return;
      end
      reg_raise(1'b0, ADDR_SCAN, 32'd0);
      #(offset - clk_period_ns);
      @(posedge clk);
      #(clk_period_ns * 0.2);
      if (reg_ack) begin
        note("reg_ack came before the planned reset; trying again");
        @(negedge reg_clk);
        seen = reg_rdata;
        if (seen !== expected_register(ADDR_SCAN)) begin
          fail($sformatf("register SCAN read 0x%08h, expected 0x%08h", seen, expected_register(ADDR_SCAN)));
          return;
        end
        reg_finish(seen);
        @(negedge reg_clk);
      end else begin
        placed = 1'b1;
      end
    end
    if (!placed) begin
      fail("could not place the core reset before reg_ack in six attempts");
      return;
    end

    rst_n = 1'b0;
    core_reset_begins();
    note($sformatf("rst_n asserted %0.1f ns after the SCAN read request, with its acknowledge in flight", offset));

    // Motion estimation and the source keep offering while the unit is in reset
    src_frozen = 1'b0;
    cand_frozen = 1'b0;
    fork
      begin
        repeat (random_range(3, 10)) @(posedge clk);
        release_core_reset();
      end
    join_none

    // The read completes with the value before the reset if its acknowledge had left the core, else it is
    // repeated after the reset and returns the reset value
    reg_wait_ack(1'b0, seen, latency);
    if (bench_over) return;
    if (seen !== (last_ack_early ? before_reset_scan : SCAN_RESET)) begin
      fail($sformatf("SCAN read across the core reset returned 0x%08h, expected 0x%08h", seen,
                     last_ack_early ? before_reset_scan : SCAN_RESET));
      return;
    end
    note($sformatf("SCAN read across the core reset returned 0x%08h, %0d reg_clk cycles after the request", seen, latency));
    wait (rst_n);
    reg_finish(seen);
  endtask

  // Reset the core for one clk cycle just after a reg_clk edge, so that no reg_clk edge sees rst_n low, while
  // an acknowledged read still holds reg_req high. The port side must see the reset all the same, so reg_ack
  // falls on the third reg_clk edge after rst_n falls.
  task automatic short_core_reset_after_ack();
    logic [31:0] seen;
    int latency;

    // Hold the source inside this picture until the reset, so that the next picture is where the streams resume
    src_frozen = 1'b1;
    reg_raise(1'b0, ADDR_ID, 32'd0);
    reg_wait_ack(1'b1, seen, latency);
    if (bench_over) return;
    if (seen !== ID_VALUE) begin
      fail($sformatf("register ID read 0x%08h, expected 0x%08h", seen, ID_VALUE));
      return;
    end

    @(posedge reg_clk);
    @(posedge clk);
    #(clk_period_ns * 0.2);
    rst_n = 1'b0;
    core_reset_begins();
    note("rst_n asserted for one clk cycle with reg_ack high and reg_req held");
    release_core_reset();
    src_frozen = 1'b0;

    // Keep reg_req high through the third reg_clk edge after the fall
    while (edges_since_fall() < 3) begin
      @(negedge reg_clk);
      if (bench_over) return;
    end
    if (reg_ack) begin
      fail("reg_ack still high on the third reg_clk edge after a core reset of one clk cycle");
      return;
    end
    note("reg_ack fell on the third reg_clk edge after the short core reset");
    reg_req = 1'b0;
    reg_wr = random_word() >= 32'h8000_0000;
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
    @(negedge reg_clk);
  endtask

  task automatic release_reg_reset_then_read(input logic [7:0] address);
    repeat (random_range(2, 5)) @(posedge reg_clk);
    #(reg_period_ns * 0.2);
    reg_rst_n = 1'b1;
    note("reg_rst_n released");
    @(negedge reg_clk);
    note($sformatf("%s read in the first reg_clk cycle after reg_rst_n rose", register_name(address)));
    reg_read_check(address);
  endtask

  // A request raised and then reset before the core can take it is cancelled
  task automatic reg_reset_cancels();
    logic [31:0] value;
    value = shadow_lambda_intra ^ 32'h0000_0321;
    reg_raise(1'b1, ADDR_LAMBDA_INTRA, value);
    @(posedge reg_clk);
    @(posedge clk);
    #(real'(random_range(3, 25)) / 10.0);
    reg_rst_n = 1'b0;
    reg_resets++;
    note($sformatf("reg_rst_n asserted just after a LAMBDA_INTRA write of 0x%08h was raised", value));
    @(negedge reg_clk);
    reg_req = 1'b0;
    release_reg_reset_then_read(ADDR_LAMBDA_INTRA);
  endtask

  // A request that the core has taken lands in the register file without an acknowledge
  task automatic reg_reset_after_taken();
    logic [31:0] value;
    logic [31:0] original;
    real offset;
    bit placed;
    placed = 1'b0;
    original = shadow_lambda_inter;
    for (int attempt = 0; attempt < 6 && !placed && !bench_over; attempt++) begin
      offset = reset_offset_ns();
      if (offset < 0.0) begin
        fail($sformatf("register latency of %0d reg_clk cycles leaves no room to reset while an acknowledge is in flight", reg_latency_min));
        return;
      end
      value = original ^ 32'(16'h0123 + attempt);
      reg_raise(1'b1, ADDR_LAMBDA_INTER, value);
      #(offset);
      if (reg_ack) begin
        logic [31:0] seen;
        note("reg_ack came before the planned reset; trying again");
        @(negedge reg_clk);
        seen = reg_rdata;
        shadow_write(ADDR_LAMBDA_INTER, value);
        reg_finish(seen);
        @(negedge reg_clk);
      end else begin
        placed = 1'b1;
      end
    end
    if (!placed) begin
      fail("could not place the register-port reset before reg_ack in six attempts");
      return;
    end
    reg_rst_n = 1'b0;
    reg_resets++;
    shadow_write(ADDR_LAMBDA_INTER, value);
    note($sformatf("reg_rst_n asserted %0.1f ns after a LAMBDA_INTER write of 0x%08h was raised", offset, value));
    @(negedge reg_clk);
    reg_req = 1'b0;
    release_reg_reset_then_read(ADDR_LAMBDA_INTER);

    // Restore the setting before the next header is offered
    reg_write(ADDR_LAMBDA_INTER, original);
    reg_read_check(ADDR_LAMBDA_INTER);
    hold_headers = 1'b0;
  endtask

  task automatic scenario_step();
    case (scenario)
      SCENARIO_CORE_RESET: begin
        if (scenario_phase == 0) write_scan_before_reset();
        else core_reset_in_candidate();
      end
      SCENARIO_CORE_RESET_REG: begin
        if (scenario_phase == 0) write_scan_before_reset();
        else if (scenario_phase == 1) core_reset_in_read();
        else short_core_reset_after_ack();
      end
      SCENARIO_REG_RESET: begin
        if (scenario_phase == 0) reg_reset_cancels();
        else if (scenario_phase == 1) hold_headers = 1'b1;
        else reg_reset_after_taken();
      end
      default: ;
    endcase
    scenario_phase++;
  endtask

  function automatic int scenario_phases();
    case (scenario)
      SCENARIO_CORE_RESET: return 2;
      SCENARIO_CORE_RESET_REG: return 3;
      SCENARIO_REG_RESET: return 3;
      default: return 0;
    endcase
  endfunction

  initial begin : register_port
    wait (setup_done);

    // Raise a request in the first reg_clk cycle after reg_rst_n rises
    wait (reg_rst_n);
    @(negedge reg_clk);
    note("ID read in the first reg_clk cycle after reg_rst_n rose");
    reg_read_check(ADDR_ID);
    reg_read_check(ADDR_LAMBDA_INTRA);
    reg_read_check(ADDR_LAMBDA_INTER);
    reg_read_check(ADDR_SCAN);
    reg_read_check(ADDR_ENABLE);
    reg_read_check(ADDR_STATUS);
    note($sformatf("register reset values read, acknowledge after %0d to %0d reg_clk cycles", reg_latency_min, reg_latency_max));

    forever begin
      @(negedge reg_clk);
      if (bench_over) begin
        // nothing more to drive
      end else if (final_requested && !final_complete) begin
        final_checks();
        final_complete = 1'b1;
      end else if (scenario_phase < scenario_phases() && scenario_ready()) begin
        scenario_step();
      end else if (reg_first_pending) begin
        reg_first_pending = 1'b0;
        note($sformatf("ENABLE read %0d reg_clk cycles after rst_n rose", reg_cycle - reg_first_cycle));
        reg_read_check(ADDR_ENABLE);
      end else if (writes_done < writes_posted && reg_cycle >= write_due_cycle[writes_done] &&
                   (write_after_candidate[writes_done] < 0 || cand_index > write_after_candidate[writes_done])) begin
        note($sformatf("case write %0d: %s <= 0x%08h%s", writes_done, register_name(write_address[writes_done]),
                       write_data[writes_done], (write_after_candidate[writes_done] < 0) ? "" :
                       $sformatf(", after candidate record %0d was taken", write_after_candidate[writes_done])));
        reg_write(write_address[writes_done], write_data[writes_done]);
        writes_done++;
      end else if (background_registers && random_percent(12)) begin
        background_access();
      end
    end
  end

  // End of run
  initial begin : run_control
    longint cycles;
    longint between;
    longint worst;
    int worst_number;
    int worst_picture;
    int worst_in_picture;
    logic [63:0] worst_header;
    int picture_number;
    int picture_left;
    longint picture_cycles;
    longint picture_worst;
    int picture_count;
    longint picture_rate;
    longint slowest;
    wait (setup_done);
    wait (initial_reset_done);
    wait (bench_over || (src_done && cand_done && out_done[ENT] && out_done[REC] && !src_tvalid && !cand_tvalid));
    if (!bench_over && scenario_phase < scenario_phases()) begin
      fail($sformatf("all output received, but the %s scenario stopped at step %0d of %0d (its trigger was never met)",
                     test_name, scenario_phase, scenario_phases()));
    end
    if (!bench_over) begin
      note("all expected output received");
      // Any further beat is an error
      repeat (300) @(negedge clk);
      final_requested = 1'b1;
      wait (bench_over || final_complete);
    end
    if (!bench_over) begin
      if (core_resets == 0 && (scenario == SCENARIO_CORE_RESET || scenario == SCENARIO_CORE_RESET_REG)) begin
        fail("the core reset of this test never happened");
      end
      if (directed_resets_done != case_resets) begin
        fail($sformatf("%0d of the case's %0d core resets happened", directed_resets_done, case_resets));
      end
      if (reg_resets < 2 && scenario == SCENARIO_REG_RESET) begin
        fail("the register-port resets of this test never happened");
      end
      if (ready_mode == READY_LONG && long_episode < LONG_EPISODES) begin
        fail($sformatf("only %0d of %0d long stalls happened before the output ended", long_episode, LONG_EPISODES));
      end
      if (ready_mode == READY_ENTROPY_HOLD && long_episode < HOLD_EPISODES) begin
        fail($sformatf("only %0d of %0d entropy holds happened before the output ended", long_episode, HOLD_EPISODES));
      end
      if (report_figures) begin
        if (rec_last_count < 4 || rec_last_count > MAX_PACKETS) begin
          fail($sformatf("%0d macroblocks are too few to measure the sustained rate", rec_last_count));
        end
        cycles = rec_last_cycle[rec_last_count - 1] - rec_last_cycle[2];
        between = 64'(rec_last_count - 3);
        worst = 0;
        worst_number = 0;
        for (int i = 1; i < rec_last_count; i++) begin
          if (rec_last_cycle[i] - rec_last_cycle[i - 1] > worst) begin
            worst = rec_last_cycle[i] - rec_last_cycle[i - 1];
            worst_number = i;
          end
        end

        // Find the worst macroblock's picture and header, in stream order
        worst_picture = 0;
        worst_in_picture = worst_number;
        while (worst_picture < MAX_PICTURES - 1 && worst_in_picture >= src_macroblocks_in_picture[worst_picture]) begin
          worst_in_picture -= src_macroblocks_in_picture[worst_picture];
          worst_picture++;
        end
        worst_header = header_record.exists(longint'(worst_picture) * 65536 + longint'(worst_in_picture)) ?
                       src_mem[header_record[longint'(worst_picture) * 65536 + longint'(worst_in_picture)]][63:0] : '0;
        note($sformatf("worst macroblock: number %0d of the run, picture %0d, mb_x %0d, mb_y %0d, pic_type %0d, QP %0d, %0d cycles after the one before",
                       worst_number, worst_picture, worst_header[15:9], worst_header[22:16], worst_header[7:6],
                       worst_header[5:0], worst));

        // Rate each picture on its own and give the slowest one as the figure, since
        // the mean of a whole run lets easy pictures hide content that the unit cannot keep up with.
        // Every picture counts from the run's fourth macroblock on, as the mean does.
        slowest = 0;
        picture_number = 0;
        picture_left = src_macroblocks_in_picture[0];
        picture_cycles = 0;
        picture_worst = 0;
        picture_count = 0;
        for (int i = 0; i < rec_last_count; i++) begin
          if (i >= 3) begin
            picture_cycles += rec_last_cycle[i] - rec_last_cycle[i - 1];
            picture_count++;
            if (rec_last_cycle[i] - rec_last_cycle[i - 1] > picture_worst) begin
              picture_worst = rec_last_cycle[i] - rec_last_cycle[i - 1];
            end
          end
          picture_left--;
          if (picture_left == 0 || i == rec_last_count - 1) begin
            if (picture_count > 0) begin
              picture_rate = (picture_cycles + picture_count - 1) / picture_count;
              note($sformatf("picture %0d: %0d macroblocks rated, %0d cycles a macroblock, worst %0d",
                             picture_number, picture_count, picture_rate, picture_worst));
              if (picture_rate > slowest) begin
                slowest = picture_rate;
              end
            end
            picture_number++;
            picture_left = (picture_number < MAX_PICTURES) ? src_macroblocks_in_picture[picture_number] : 0;
            picture_cycles = 0;
            picture_worst = 0;
            picture_count = 0;
          end
        end
        note($sformatf("whole run: %0d cycles a macroblock", (cycles + between - 1) / between));
        $display("FIGURE cycles_per_macroblock %0d", slowest);
        $display("FIGURE worst_macroblock_cycles %0d", worst);
      end
      // Check the sustained rate from the third macroblock on
      if (rate_limit > 0) begin
        if (rec_last_count < 4 || rec_last_count > MAX_PACKETS) begin
          fail($sformatf("%0d macroblocks are too few to measure the sustained rate", rec_last_count));
        end
        cycles = rec_last_cycle[rec_last_count - 1] - rec_last_cycle[2];
        between = 64'(rec_last_count - 3);
        worst = 0;
        for (int i = 3; i < rec_last_count; i++) begin
          if (rec_last_cycle[i] - rec_last_cycle[i - 1] > worst) begin
            worst = rec_last_cycle[i] - rec_last_cycle[i - 1];
          end
        end
        note($sformatf("rate over %0d macroblocks in steady state: %.1f cycles a macroblock on average, worst %0d, limit %0d",
                       between, real'(cycles) / real'(between), worst, rate_limit));
        if (cycles > between * rate_limit) begin
          fail($sformatf("%.1f cycles a macroblock on average, over the limit of %0d", real'(cycles) / real'(between),
                         rate_limit));
        end
      end
      if (stray_percent > 0) begin
        note($sformatf("stray candidates dropped by the unit: %0d with another address, %0d cut short, %0d without first, %0d of another picture",
                       strays_sent[STRAY_ADDRESS], strays_sent[STRAY_PARTIAL], strays_sent[STRAY_NO_FIRST],
                       strays_sent[STRAY_PICTURE]));
      end
      note($sformatf("%0d entropy beats and %0d reconstruction beats checked, %0d register accesses (acknowledge after %0d to %0d reg_clk cycles), %0d cycles",
                     out_beats_seen[ENT], out_beats_seen[REC], reg_accesses, reg_latency_min, reg_latency_max, cycle));
      bench_over = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // Core resets placed by the case, once the source and the candidates both stand at the reset's records
  function automatic bit at_directed_reset();
    return src_index < src_records && src_directive(src_index) == DIRECTIVE_CORE_RESET && !src_tvalid &&
           cand_index < cand_records && cand_directive(cand_index) == DIRECTIVE_CORE_RESET && !cand_tvalid;
  endfunction

  initial begin : directed_reset
    wait (initial_reset_done);
    forever begin
      @(posedge clk);
      if (at_directed_reset() && !bench_over) begin
        if (src_mem[src_index][31:0] != cand_mem[cand_index][31:0]) begin
          fail($sformatf("core reset %0d of src.hex meets core reset %0d of cand.hex", src_mem[src_index][31:0],
                         cand_mem[cand_index][31:0]));
        end
        note($sformatf("core reset %0d of the case: source at beat %0d of macroblock %0d of picture %0d, candidates at record %0d",
                       src_mem[src_index][31:0], src_beat[src_index], src_macroblock[src_index], src_picture[src_index],
                       cand_index));
        repeat (random_range(0, 6)) @(posedge clk);
        assert_core_reset();
        repeat (random_range(3, 10)) @(posedge clk);

        // Offer a beat on every port in the first cycle after rst_n rises
        release_core_reset();
        src_first_pending = 1'b1;
        cand_first_pending = 1'b1;
        reg_first_pending = 1'b1;
        reg_first_cycle = reg_cycle;
        src_index++;
        cand_index++;
        directed_resets_done++;
      end
    end
  end

  // Run length limit, on top of the progress watchdog
  initial begin : time_limit
    wait (setup_done);
    repeat (50000 + src_packets * 4000) @(posedge clk);
    fail("run length limit reached");
  end


  // Skip packets against their own candidates, apart from the expected streams
  int skip_packet_picture [MAX_PACKETS];
  int skip_packet_macroblock [MAX_PACKETS];
  int skip_source_packets;
  bit skip_packet [MAX_PACKETS];
  logic [63:0] skip_vector [MAX_PACKETS];
  logic [127:0] skip_rec [int];
  int skip_ent_packets;
  int skip_ent_beat;
  int skip_rec_packets;
  int skip_rec_beat;
  int skip_checked;
  int skip_seen;

  // Find the one skip candidate of the macroblock whose motion the vector beat carries
  function automatic int skip_candidate(input int picture, input int macroblock, input logic [63:0] vector);
    int found;
    int count;
    logic [63:0] user;
    found = -1;
    count = 0;
    for (int i = 0; i < cand_records; i++) begin
      user = cand_mem[i][191:128];
      if (cand_kind(i) == KIND_BEAT && cand_picture[i] == picture && cand_macroblock[i] == macroblock &&
          cand_beat[i] == 0 && user[8:6] == 3'd4 && user[58:15] == vector[43:0] &&
          user[12:11] == vector[45:44] && user[14:13] == vector[47:46]) begin
        found = i;
        count++;
      end
    end
    return (count == 1) ? found : -1 - count;
  endfunction

  task automatic skip_check_packet(input int packet);
    int record;
    int beat;
    record = skip_candidate(skip_packet_picture[packet], skip_packet_macroblock[packet], skip_vector[packet]);
    if (record < 0) begin
      fail($sformatf("skip check: packet %0d (picture %0d, macroblock %0d) has mb_type 4 and %0d skip candidates with its vector beat 0x%h",
                     packet, skip_packet_picture[packet], skip_packet_macroblock[packet], -1 - record,
                     skip_vector[packet]));
      return;
    end
    beat = 0;
    for (int i = record; i < cand_records && beat < 24; i++) begin
      if (cand_kind(i) != KIND_BEAT) begin
        continue;
      end
      if (skip_rec[packet * 24 + beat] !== cand_mem[i][127:0]) begin
        fail($sformatf("skip check: packet %0d (picture %0d, macroblock %0d) reconstruction beat %0d is 0x%h, its skip prediction 0x%h",
                       packet, skip_packet_picture[packet], skip_packet_macroblock[packet], beat,
                       skip_rec[packet * 24 + beat], cand_mem[i][127:0]));
        return;
      end
      beat++;
    end
    skip_seen++;
  endtask

  initial begin : skip_check
    wait (setup_done);
    if (test_name == "skip") begin

      // List the source packets in order; the test has no core reset
      skip_source_packets = 0;
      for (int i = 0; i < src_records && skip_source_packets < MAX_PACKETS; i++) begin
        if (src_kind(i) == KIND_BEAT && src_beat[i] == 0) begin
          skip_packet_picture[skip_source_packets] = src_picture[i];
          skip_packet_macroblock[skip_source_packets] = src_macroblock[i];
          skip_source_packets++;
        end
      end
      if (case_resets != 0) begin
        fail("skip check: the case has a core reset, which the check does not follow");
      end
      note($sformatf("skip check: %0d source packets", skip_source_packets));

      forever begin
        @(posedge clk);
        if (rst_n && ent_tvalid && ent_tready && skip_ent_packets < MAX_PACKETS) begin
          if (skip_ent_beat == 0) begin
            skip_packet[skip_ent_packets] = ent_tdata[3:0] == 4'd4;
            if (skip_packet[skip_ent_packets] && ent_tdata[15:10] != 6'd0) begin
              fail($sformatf("skip check: packet %0d (mb_addr %0d) has mb_type 4 and cbp 0x%02h",
                             skip_ent_packets, ent_tdata[63:48], ent_tdata[15:10]));
            end
          end else if (skip_ent_beat == 1) begin
            skip_vector[skip_ent_packets] = ent_tdata;
          end else if (skip_packet[skip_ent_packets]) begin
            fail($sformatf("skip check: packet %0d has mb_type 4 and a pair beat 0x%h as beat %0d",
                           skip_ent_packets, ent_tdata, skip_ent_beat));
          end
          skip_ent_beat++;
          if (ent_tlast) begin
            if (skip_packet[skip_ent_packets] && skip_ent_beat != 2) begin
              fail($sformatf("skip check: packet %0d has mb_type 4 and %0d beats, not a header and one vector beat",
                             skip_ent_packets, skip_ent_beat));
            end
            skip_ent_beat = 0;
            skip_ent_packets++;
          end
        end
        if (rst_n && rec_tvalid && rec_tready && skip_rec_packets < MAX_PACKETS) begin
          skip_rec[skip_rec_packets * 24 + skip_rec_beat] = rec_tdata;
          skip_rec_beat++;
          if (rec_tlast) begin
            skip_rec_beat = 0;
            skip_rec_packets++;
          end
        end

        // Check each packet once both streams have given it
        while (skip_checked < skip_ent_packets && skip_checked < skip_rec_packets) begin
          if (skip_packet[skip_checked]) begin
            skip_check_packet(skip_checked);
          end
          for (int beat = 0; beat < 24; beat++) begin
            skip_rec.delete(skip_checked * 24 + beat);
          end
          skip_checked++;
        end
        if (out_done[ENT] && out_done[REC] && skip_checked == skip_ent_packets) begin
          break;
        end
      end
      if (skip_checked != skip_source_packets || skip_seen == 0) begin
        fail($sformatf("skip check: %0d of %0d packets checked, %0d with mb_type 4; the case needs skips",
                       skip_checked, skip_source_packets, skip_seen));
      end
      note($sformatf("skip check: %0d of %0d packets have mb_type 4, each with cbp 0, no pairs and its prediction as reconstruction",
                     skip_seen, skip_checked));
    end
  end

endmodule
