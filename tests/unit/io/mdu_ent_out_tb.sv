// Entropy output testbench
`timescale 1ns / 1ps

module mdu_ent_out_tb;
  import mdu_pkg::*;

  localparam real HALF = 3.571;

  typedef struct packed {
    logic        last;
    logic [63:0] data;
  } beat_t;

  typedef struct {
    mb_result_t  result;
    logic [15:0] levels [6][64];
  } job_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        result_valid = 1'b0;
  mb_result_t  result;
  logic        result_ready;
  logic        lvl_req;
  logic        lvl_select;
  logic [7:0]  lvl_address;
  logic        lvl_grant = 1'b0;
  logic [31:0] lvl_read_data;
  logic        lvl_read_valid;
  logic [1:0]  ent_busy;
  logic [63:0] ent_tdata;
  logic        ent_tvalid;
  logic        ent_tlast;
  logic        ent_tready = 1'b0;

  // Stimulus knobs
  int          grant_percent = 100;
  int          ready_percent = 100;
  int          gap_max = 0;
  int          coded_percent = 60;
  int          stall_length = 0;

  // Memories and read pipeline
  logic [31:0] memory [2][256];
  logic        write_enable = 1'b0;
  logic        write_select;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        read_valid_1 = 1'b0;
  logic        read_valid_2 = 1'b0;
  logic [31:0] read_data_1;
  logic [31:0] read_data_2;

  // Checking
  beat_t       expected [$];
  int          packet_ends [$];
  int          beats_expected = 0;
  int          outstanding = 0;
  int          results_sent = 0;
  int          packets_done = 0;
  int          pairs_sent = 0;
  int          checks = 0;
  int          errors = 0;
  logic        request_held = 1'b0;
  logic        held_select;
  logic [7:0]  held_address;
  logic        output_held = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  logic        taken_last = 1'b0;
  logic [1:0]  taken_memory;

  initial begin
    forever #HALF clk = ~clk;
  end

  mdu_ent_out dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (result_valid),
    .result         (result),
    .result_ready   (result_ready),
    .lvl_req        (lvl_req),
    .lvl_select     (lvl_select),
    .lvl_address    (lvl_address),
    .lvl_grant      (lvl_grant),
    .lvl_read_data  (lvl_read_data),
    .lvl_read_valid (lvl_read_valid),
    .ent_busy       (ent_busy),
    .ent_tdata      (ent_tdata),
    .ent_tvalid     (ent_tvalid),
    .ent_tlast      (ent_tlast),
    .ent_tready     (ent_tready)
  );

  assign lvl_read_valid = read_valid_2;
  assign lvl_read_data  = read_data_2;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $realtime, message);
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) begin
      checks++;
    end else begin
      fail(message);
    end
  endtask

  function automatic logic percent(input int value);
    return $urandom_range(0, 99) < value;
  endfunction

  // Make a random result with its levels
  task automatic make_job(output job_t job);
    mb_result_t r;
    int kind;
    int count;
    int position;
    r = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    r.intra = percent(30);
    r.shape = 3'($urandom_range(0, 6));
    r.header.pic_type = 2'($urandom_range(0, 2));
    r.cbp = 6'd0;
    for (int block = 0; block < 6; block++) begin
      for (int index = 0; index < 64; index++) begin
        job.levels[block][index] = 16'd0;
      end
      if (percent(coded_percent)) begin
        kind = $urandom_range(0, 6);
        case (kind)
          0: job.levels[block][0] = 16'($signed($urandom_range(1, 2047)) * ($urandom_range(0, 1) ? 1 : -1));
          1: job.levels[block][63] = -16'sd1;
          2: begin
            for (int index = 0; index < 64; index++) begin
              job.levels[block][index] = 16'($urandom_range(1, 2047)) * (index[0] ? -16'sd1 : 16'sd1);
            end
          end
          3: begin
            job.levels[block][$urandom_range(0, 63)] = 16'sd2047;
            job.levels[block][$urandom_range(0, 63)] = -16'sd2047;
          end
          default: begin
            count = $urandom_range(1, 12);
            for (int index = 0; index < count; index++) begin
              position = $urandom_range(0, (kind == 4) ? 15 : 63);
              job.levels[block][position] = 16'($urandom_range(1, 40)) * ($urandom_range(0, 1) ? 16'sd1 : -16'sd1);
            end
          end
        endcase
        r.cbp[block] = 1'b1;
        for (int index = 0; index < 64; index++) begin
          if (job.levels[block][index] != 16'd0) begin
            r.last_index[block] = 6'(index);
          end
        end
      end
    end
    job.result = r;
  endtask

  // Expected packet of a result
  task automatic expect_packet(input job_t job);
    mb_result_t  r;
    logic [63:0] header;
    logic [31:0] pairs [$];
    logic [5:0]  run;
    int          below;
    r = job.result;
    header = 64'd0;
    header[3:0] = r.intra ? 4'd8 : {1'b0, r.shape};
    header[9:4] = r.header.qp;
    header[15:10] = r.cbp;
    header[27:16] = r.intra ? r.luma_mode : 12'd0;
    header[29:28] = r.intra ? r.chroma_mode : 2'd0;
    header[31:30] = r.header.pic_type;
    header[32] = r.header.field_pic;
    header[33] = r.scan_field;
    header[63:48] = r.header.mb_addr;
    expected.push_back({1'b0, header});
    if (!r.intra) begin
      for (int part = 0; part < int'(partition_count(r.shape)); part++) begin
        expected.push_back({1'b0, 14'd0, 2'(part), r.motion[part]});
      end
    end
    for (int block = 0; block < 6; block++) begin
      if (r.cbp[block]) begin
        for (int position = int'(r.last_index[block]); position >= 0; position--) begin
          if (job.levels[block][position] != 16'd0) begin
            run = 6'd0;
            below = position - 1;
            while (below >= 0 && job.levels[block][below] == 16'd0) begin
              run++;
              below--;
            end
            pairs.push_back({1'b1, 9'd0, below < 0, 3'(block), run, job.levels[block][position][11:0]});
          end
        end
      end
    end
    pairs_sent += pairs.size();
    for (int index = 0; index < pairs.size(); index += 2) begin
      expected.push_back({1'b0, (index + 1 < pairs.size()) ? pairs[index + 1] : 32'd0, pairs[index]});
    end
    expected[expected.size() - 1].last = 1'b1;
  endtask

  // Write levels as the loop would, then hand over the result
  task automatic send_job(input job_t job);
    logic m;
    int words;
    m = job.result.lvl_mem;
    @(negedge clk);
    while (ent_busy[m]) begin
      @(negedge clk);
    end
    for (int block = 0; block < 6; block++) begin
      words = job.result.cbp[block] ? int'(job.result.last_index[block]) / 2 + 1 : 0;
      for (int word = 0; word < words + 2 && word < 32; word++) begin
        write_enable  = 1'b1;
        write_select  = m;
        write_address = 8'(32 * block + word);
        if (word < words) begin
          write_data = {job.levels[block][2 * word + 1], job.levels[block][2 * word]};
        end else begin
          write_data = $urandom() | 32'h0001_0001;
        end
        @(negedge clk);
      end
    end
    write_enable = 1'b0;
    repeat ($urandom_range(0, gap_max)) @(negedge clk);
    while (!result_ready || !rst_n) begin
      @(negedge clk);
    end
    result = job.result;
    result_valid = 1'b1;
    expect_packet(job);
    results_sent++;
    outstanding++;
    @(negedge clk);
    result_valid = 1'b0;
    result = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endtask

  // Grant reads unless the writer holds that memory
  always @(negedge clk) begin
    lvl_grant = percent(grant_percent) && !(write_enable && write_select == lvl_select);
    if (stall_length > 0) begin
      ent_tready = 1'b0;
      stall_length--;
    end else begin
      ent_tready = percent(ready_percent);
    end
  end

  always @(posedge clk) begin
    if (write_enable) begin
      memory[write_select][write_address] <= write_data;
    end
    read_valid_1 <= rst_n && lvl_req && lvl_grant;
    read_data_1  <= memory[lvl_select][lvl_address];
    read_valid_2 <= rst_n && read_valid_1;
    read_data_2  <= read_data_1;
  end

  // Check the read client rules
  always @(posedge clk) begin
    if (rst_n) begin
      if (request_held) begin
        check(lvl_req && lvl_select == held_select && lvl_address == held_address, "read request held until granted");
      end
      if (lvl_req) begin
        check(ent_busy[lvl_select], "reads only from a busy memory");
      end
      request_held <= lvl_req && !lvl_grant;
      held_select  <= lvl_select;
      held_address <= lvl_address;
      if (taken_last) begin
        check((ent_busy & taken_memory) == taken_memory, "busy from the cycle after a take");
      end
      taken_last   <= result_valid && result_ready;
      taken_memory <= (result.cbp != 6'd0) ? (2'b01 << result.lvl_mem) : 2'b00;
      if (result_valid) begin
        check(result_ready, "result offered only while ready");
      end
      if (outstanding <= 1) begin
        check(result_ready, "ready while only one result is held");
      end
    end else begin
      request_held <= 1'b0;
      taken_last <= 1'b0;
    end
  end

  // Check each beat at the pins
  always @(posedge clk) begin
    beat_t beat;
    if (rst_n) begin
      if (output_held) begin
        check(ent_tvalid && ent_tdata == held_data && ent_tlast == held_last, "beat held until it moves");
      end
      output_held <= ent_tvalid && !ent_tready;
      held_data   <= ent_tdata;
      held_last   <= ent_tlast;
      if (ent_tvalid && ent_tready) begin
        if (expected.size() == 0) begin
          fail("beat with none expected");
        end else begin
          beat = expected.pop_front();
          check(ent_tdata == beat.data && ent_tlast == beat.last,
                $sformatf("beat %h last %b, expected %h last %b", ent_tdata, ent_tlast, beat.data, beat.last));
          if (beat.last) begin
            outstanding--;
            packets_done++;
          end
        end
      end
    end else begin
      check(!ent_tvalid, "ent_tvalid low in reset");
      output_held <= 1'b0;
    end
  end

  // Produce results until told to stop
  bit producing = 1'b0;
  bit job_active = 1'b0;

  initial begin
    job_t job;
    wait (producing);
    forever begin
      if (producing) begin
        job_active = 1'b1;
        make_job(job);
        send_job(job);
        job_active = 1'b0;
      end else begin
        @(negedge clk);
      end
    end
  end

  task automatic wait_idle(input string name);
    int cycles;
    producing = 1'b0;
    for (cycles = 0; cycles < 50000 && (expected.size() != 0 || outstanding != 0 || job_active); cycles++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    check(expected.size() == 0 && outstanding == 0, $sformatf("%s: every packet sent", name));
    check(ent_busy == 2'b00, $sformatf("%s: busy clear when idle", name));
    $display("%0t %s: %0d packets, %0d pairs so far", $realtime, name, packets_done, pairs_sent);
  endtask

  task automatic run_results(input int count);
    int target;
    target = results_sent + count;
    producing = 1'b1;
    while (results_sent < target) begin
      @(posedge clk);
    end
  endtask

  // Reset in mid-packet
  task automatic core_reset();
    #($urandom_range(1, 6000) * 0.001);
    rst_n = 1'b0;
    expected.delete();
    outstanding = 0;
    #0.01;
    check(!ent_tvalid, "ent_tvalid falls with the reset");
    repeat ($urandom_range(1, 4)) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("mdu_ent_out_tb: seed %0d", seed);
    for (int index = 0; index < 256; index++) begin
      memory[0][index] = $urandom();
      memory[1][index] = $urandom();
    end
    result = '0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    $display("%0t full rate", $realtime);
    run_results(60);
    wait_idle("full rate");

    $display("%0t random grants, ready and gaps", $realtime);
    grant_percent = 50;
    ready_percent = 60;
    gap_max = 30;
    run_results(300);
    wait_idle("random");

    $display("%0t long output stalls", $realtime);
    for (int index = 0; index < 30; index++) begin
      run_results(2);
      stall_length = $urandom_range(50, 400);
    end
    wait_idle("stalls");

    $display("%0t sparse and dense blocks", $realtime);
    coded_percent = 100;
    run_results(60);
    coded_percent = 10;
    run_results(60);
    coded_percent = 60;
    wait_idle("coverage");

    $display("%0t core reset in mid-packet", $realtime);
    for (int index = 0; index < 40; index++) begin
      producing = 1'b1;
      repeat ($urandom_range(1, 300)) @(posedge clk);
      core_reset();
    end
    run_results(40);
    wait_idle("after resets");

    if (errors == 0) begin
      $display("mdu_ent_out_tb: %0d packets, %0d checks passed", packets_done, checks);
      $display("TEST PASS");
    end else begin
      $display("mdu_ent_out_tb: %0d errors, %0d checks passed", errors, checks);
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("mdu_ent_out_tb: watchdog expired");
    $display("TEST FAIL");
    $finish;
  end

endmodule
