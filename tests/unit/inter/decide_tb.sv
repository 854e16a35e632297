// Decision testbench
`timescale 1ns / 1ps

module decide_tb;
  import mdu_pkg::*;

  localparam int WORDS = 36;
  localparam int MAX_MACROBLOCKS = 2048;

  logic               clk;
  logic               rst_n;
  logic               mb_start;
  mb_header_t         mb_header;
  mb_settings_t       mb_settings;
  logic               mb_slot;
  logic               mb_lvl_intra;
  logic               intra_done;
  logic [3:0][2:0]    intra_luma_mode;
  logic [1:0]         intra_chroma_mode;
  logic [7:0]         intra_mode_bits;
  logic [19:0]        intra_satd;
  logic               inter_done;
  logic               inter_valid;
  logic               best_slot;
  logic [2:0]         best_shape;
  logic [19:0]        best_satd;
  logic [15:0]        best_side_bits;
  part_motion_t [3:0] best_motion;
  logic [1:0]         est_result_valid;
  logic [1:0]         est_result_intra;
  logic [1:0][2:0]    est_result_block;
  logic [1:0]         est_result_coded;
  logic [1:0][5:0]    est_result_last;
  logic [1:0][11:0]   est_result_bits;
  logic               decision_valid;
  mb_result_t         decision;
  logic               ent_ready;
  logic               rec_ready;
  logic               stores_done;

  // Each kind is driven from its own process, so keep them apart
  logic        result_valid [2];
  logic        result_intra [2];
  logic [2:0]  result_block [2];
  logic        result_coded [2];
  logic [5:0]  result_last [2];
  logic [11:0] result_bits [2];

  logic [63:0] words [WORDS * MAX_MACROBLOCKS];
  int          macroblocks;
  int          passed;
  int          failed;
  int          decisions;

  mdu_decide dut (.*);

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign est_result_valid[port] = result_valid[port];
    assign est_result_intra[port] = result_intra[port];
    assign est_result_block[port] = result_block[port];
    assign est_result_coded[port] = result_coded[port];
    assign est_result_last[port]  = result_last[port];
    assign est_result_bits[port]  = result_bits[port];
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Output readiness changes at random
  always @(posedge clk) begin
    ent_ready <= ($urandom_range(0, 3) != 0);
    rec_ready <= ($urandom_range(0, 4) != 0);
    stores_done <= ($urandom_range(0, 2) != 0);
  end

  always @(posedge clk) begin
    if (decision_valid) begin
      decisions++;
      if (!stores_done) begin
        failed++;
        $display("FAIL: decision_valid while stores_done is low");
      end
    end
  end

  // Deal each block to either estimator port, intra blocks first, so that
  // both kinds share both ports and one kind can arrive on both in a cycle
  int          port_kind [2][12];
  int          port_block [2][12];
  int          port_count [2];
  bit          inter_seen;

  task automatic deal_blocks(input bit usable);
    int order [6];
    int other;
    int kept;
    port_count[0] = 0;
    port_count[1] = 0;
    for (int kind = 0; kind < (usable ? 2 : 1); kind++) begin
      for (int block = 0; block < 6; block++) begin
        order[block] = block;
      end
      for (int step = 5; step > 0; step--) begin
        other = $urandom_range(0, step);
        kept = order[step];
        order[step] = order[other];
        order[other] = kept;
      end
      for (int step = 0; step < 6; step++) begin
        int port;
        port = $urandom_range(0, 1);
        port_kind[port][port_count[port]] = kind;
        port_block[port][port_count[port]] = order[step];
        port_count[port]++;
      end
    end
  endtask

  // Send one port's results, an inter one only after inter_done
  task automatic send_port(input int port, input int base);
    logic [63:0] word;
    for (int step = 0; step < port_count[port]; step++) begin
      if (port_kind[port][step] == 1) begin
        wait (inter_seen);
      end
      word = words[base + (port_kind[port][step] == 1 ? 26 : 20) + port_block[port][step]];
      repeat ($urandom_range(0, 6)) @(posedge clk);
      result_valid[port] <= 1'b1;
      result_intra[port] <= port_kind[port][step] == 0;
      result_block[port] <= 3'(port_block[port][step]);
      result_bits[port]  <= word[11:0];
      result_last[port]  <= word[17:12];
      result_coded[port] <= word[18];
      @(posedge clk);
      result_valid[port] <= 1'b0;
      result_intra[port] <= 1'bx;
      result_block[port] <= 3'bx;
      result_bits[port]  <= 12'bx;
      result_last[port]  <= 6'bx;
      result_coded[port] <= 1'bx;
    end
  endtask

  task automatic run_macroblock(input int number);
    int          base;
    logic        expected_intra;
    logic [5:0]  expected_cbp;
    logic [5:0]  cbp_check;
    logic [35:0] last_check;
    logic        usable;
    int          seen_before;
    base = number * WORDS;
    usable = words[base + 11][0];
    expected_intra = words[base + 32][0];
    expected_cbp = words[base + 33][5:0];

    @(posedge clk);
    mb_start <= 1'b1;
    mb_header <= words[base + 6][38:0];
    mb_settings.lambda_intra <= words[base + 1][15:0];
    mb_settings.lambda_inter <= words[base + 2][15:0];
    mb_settings.scan_field <= words[base + 3][0];
    mb_settings.shape_en <= 7'h7F;
    mb_settings.chroma_en <= 4'hF;
    mb_slot <= words[base + 4][0];
    mb_lvl_intra <= words[base + 5][0];
    @(posedge clk);
    mb_start <= 1'b0;
    seen_before = decisions;
    inter_seen = 1'b0;
    deal_blocks(usable);

    fork
      begin
        repeat ($urandom_range(1, 40)) @(posedge clk);
        intra_done <= 1'b1;
        intra_luma_mode <= words[base + 7][11:0];
        intra_chroma_mode <= words[base + 8][1:0];
        intra_mode_bits <= words[base + 9][7:0];
        intra_satd <= words[base + 10][19:0];
        @(posedge clk);
        intra_done <= 1'b0;
        intra_luma_mode <= 'x;
        intra_chroma_mode <= 'x;
        intra_mode_bits <= 'x;
        intra_satd <= 'x;
      end
      send_port(0, base);
      send_port(1, base);
      begin
        repeat ((words[base] == 0) ? 0 : $urandom_range(5, 60)) @(posedge clk);
        inter_done <= 1'b1;
        inter_valid <= usable;
        best_slot <= words[base + 12][0];
        best_shape <= words[base + 13][2:0];
        best_satd <= words[base + 14][19:0];
        best_side_bits <= words[base + 15][15:0];
        for (int part = 0; part < 4; part++) begin
          best_motion[part] <= words[base + 16 + part][47:0];
        end
        @(posedge clk);
        inter_done <= 1'b0;
        inter_seen = 1'b1;
      end
    join

    // Wait for the decision and check it against the model
    do begin
      @(posedge clk);
    end while (!decision_valid);
    cbp_check = '0;
    for (int block = 0; block < 6; block++) begin
      logic [63:0] word;
      word = words[base + (expected_intra ? 20 : 26) + block];
      cbp_check[block] = word[18];
      last_check[6 * block +: 6] = word[17:12];
    end

    // Expect cbp 0 from a skip, whatever its blocks gave
    if (!expected_intra && words[base + 13][2:0] == 3'd4) begin
      cbp_check = '0;
    end
    // Check both costs whenever a candidate competes
    if (usable && (dut.intra_cost !== 34'(words[base + 34]) || dut.product[33:0] !== 34'(words[base + 35]))) begin
      failed++;
      $display("FAIL macroblock %0d: costs intra %0d inter %0d, model %0d %0d", number, dut.intra_cost,
               dut.product[33:0], words[base + 34], words[base + 35]);
    end
    if (decision.intra === expected_intra && decision.cbp === expected_cbp && cbp_check === expected_cbp
        && decision.last_index === last_check
        && decision.header === words[base + 6][38:0]
        && decision.scan_field === words[base + 3][0]
        && decision.src_slot === words[base + 4][0]
        && decision.lvl_mem === (expected_intra ? words[base + 5][0] : ~words[base + 5][0])
        && (expected_intra || (decision.shape === words[base + 13][2:0]
                               && decision.cand_slot === words[base + 12][0]
                               && decision.luma_mode === '0 && decision.chroma_mode === 2'd0))
        && (!expected_intra || (decision.luma_mode === words[base + 7][11:0]
                                && decision.chroma_mode === words[base + 8][1:0]))
        && (expected_intra || decision.motion === {words[base + 19][47:0], words[base + 18][47:0],
                                                   words[base + 17][47:0], words[base + 16][47:0]})) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL macroblock %0d: intra %0d cbp %02x, model intra %0d cbp %02x (costs intra %0d inter %0d, usable %0d)",
                 number, decision.intra, decision.cbp, expected_intra, expected_cbp,
                 words[base + 34], words[base + 35], usable);
      end
    end
    @(posedge clk);
    if (decisions != seen_before + 1) begin
      failed++;
      $display("FAIL macroblock %0d: %0d decision pulses", number, decisions - seen_before);
    end
  endtask

  initial begin
    if (!$value$plusargs("macroblocks=%d", macroblocks) || macroblocks < 1 || macroblocks > MAX_MACROBLOCKS) begin
      $display("FAIL: give +macroblocks=N, 1 to %0d", MAX_MACROBLOCKS);
      $finish;
    end
    $readmemh("decide.hex", words, 0, WORDS * macroblocks - 1);
    passed = 0;
    failed = 0;
    decisions = 0;
    mb_start = 1'b0;
    intra_done = 1'b0;
    inter_done = 1'b0;
    inter_valid = 1'b0;
    result_valid[0] = 1'b0;
    result_valid[1] = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int number = 0; number < macroblocks; number++) begin
      run_macroblock(number);
      if (number % 100 == 99) begin
        $display("decide: %0d macroblocks run, %0d failed", number + 1, failed);
      end
    end
    $display("decide: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == macroblocks) begin
      $display("PASS decide");
    end else begin
      $display("FAIL decide");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL decide: watchdog");
    $finish;
  end

endmodule
