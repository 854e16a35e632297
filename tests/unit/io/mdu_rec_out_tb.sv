// Reconstruction output testbench
`timescale 1ns / 1ps

module mdu_rec_out_tb;
  import mdu_pkg::*;

  localparam real HALF = 3.571;

  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         result_valid = 1'b0;
  mb_result_t   result;
  logic         result_ready;
  logic         src_req;
  logic [5:0]   src_address;
  logic         src_grant = 1'b0;
  logic [127:0] src_read_data;
  logic         src_read_valid;
  logic         cand_req;
  logic [5:0]   cand_address;
  logic         cand_grant = 1'b0;
  logic [127:0] cand_read_data;
  logic         cand_read_valid;
  logic [4:0]   rec_busy;
  logic [127:0] rec_tdata;
  logic         rec_tvalid;
  logic         rec_tlast;
  logic         rec_tready = 1'b0;

  // Stimulus knobs
  int           grant_percent = 100;
  int           ready_percent = 100;
  int           gap_max = 0;
  int           stall_length = 0;
  bit           check_streaming = 1'b0;

  // Memories and read pipelines
  logic [127:0] cand_memory [64];
  logic [127:0] src_memory [64];
  logic         write_enable = 1'b0;
  logic         write_cand;
  logic [5:0]   write_address;
  logic [127:0] write_data;
  logic [1:0]   cand_valid_pipe = 2'b00;
  logic [1:0]   src_valid_pipe = 2'b00;
  logic [127:0] cand_data_1;
  logic [127:0] cand_data_2;
  logic [127:0] src_data_1;
  logic [127:0] src_data_2;

  // Checking
  beat_t        expected [$];
  int           outstanding = 0;
  int           results_sent = 0;
  int           packets_done = 0;
  int           checks = 0;
  int           errors = 0;
  int           packet_cycles = -1;
  logic         cand_held = 1'b0;
  logic         src_held = 1'b0;
  logic [5:0]   held_cand_address;
  logic [5:0]   held_src_address;
  logic         output_held = 1'b0;
  logic [127:0] held_data;
  logic         held_last;
  logic         taken_last = 1'b0;
  logic [4:0]   taken_regions;

  initial begin
    forever #HALF clk = ~clk;
  end

  mdu_rec_out dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .result_valid    (result_valid),
    .result          (result),
    .result_ready    (result_ready),
    .src_req         (src_req),
    .src_address     (src_address),
    .src_grant       (src_grant),
    .src_read_data   (src_read_data),
    .src_read_valid  (src_read_valid),
    .cand_req        (cand_req),
    .cand_address    (cand_address),
    .cand_grant      (cand_grant),
    .cand_read_data  (cand_read_data),
    .cand_read_valid (cand_read_valid),
    .rec_busy        (rec_busy),
    .rec_tdata       (rec_tdata),
    .rec_tvalid      (rec_tvalid),
    .rec_tlast       (rec_tlast),
    .rec_tready      (rec_tready)
  );

  assign cand_read_valid = cand_valid_pipe[1];
  assign cand_read_data  = cand_data_2;
  assign src_read_valid  = src_valid_pipe[1];
  assign src_read_data   = src_data_2;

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

  function automatic logic [127:0] random_row();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Regions of a result, and the region of each address
  function automatic logic [4:0] regions_of(input mb_result_t r);
    logic [4:0] regions;
    regions = 5'd0;
    if (r.intra) begin
      regions[REGION_CAND_INTRA] = 1'b1;
      regions[r.src_slot ? REGION_SRC_CHROMA1 : REGION_SRC_CHROMA0] = 1'b1;
    end else begin
      regions[r.cand_slot ? REGION_CAND_SLOT1 : REGION_CAND_SLOT0] = 1'b1;
    end
    return regions;
  endfunction

  function automatic int cand_region(input logic [5:0] address);
    if (address >= 6'd48) begin
      return REGION_CAND_INTRA;
    end else if (address >= 6'd24) begin
      return REGION_CAND_SLOT1;
    end else begin
      return REGION_CAND_SLOT0;
    end
  endfunction

  // Write one row as the loop would
  task automatic write_row(input logic cand, input int address, input logic [127:0] data);
    write_enable  = 1'b1;
    write_cand    = cand;
    write_address = 6'(address);
    write_data    = data;
    @(negedge clk);
    write_enable  = 1'b0;
  endtask

  task automatic wait_region(input int region);
    while (rec_busy[region]) begin
      @(negedge clk);
    end
  endtask

  // Write a reconstruction, then hand over its result
  task automatic send_result();
    mb_result_t  r;
    logic [127:0] rows [24];
    r = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    for (int row = 0; row < 24; row++) begin
      rows[row] = random_row();
    end
    @(negedge clk);
    if (r.intra) begin
      wait_region(REGION_CAND_INTRA);
      for (int row = 0; row < 16; row++) begin
        write_row(1'b1, 48 + row, rows[row]);
      end
      wait_region(r.src_slot ? REGION_SRC_CHROMA1 : REGION_SRC_CHROMA0);
      for (int row = 16; row < 24; row++) begin
        write_row(1'b0, 32 * int'(r.src_slot) + 8 + row, rows[row]);
      end
    end else begin
      wait_region(r.cand_slot ? REGION_CAND_SLOT1 : REGION_CAND_SLOT0);
      for (int row = 0; row < 24; row++) begin
        write_row(1'b1, 24 * int'(r.cand_slot) + row, rows[row]);
      end
    end
    repeat ($urandom_range(0, gap_max)) @(negedge clk);
    while (!result_ready || !rst_n) begin
      @(negedge clk);
    end
    result = r;
    result_valid = 1'b1;
    for (int row = 0; row < 24; row++) begin
      expected.push_back({row == 23, rows[row]});
    end
    results_sent++;
    outstanding++;
    @(negedge clk);
    result_valid = 1'b0;
    result = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endtask

  // Grant reads unless the writer holds that memory. The full-rate phase
  // lets both through, to see the output alone.
  always @(negedge clk) begin
    cand_grant = percent(grant_percent) && !(write_enable && write_cand && !check_streaming);
    src_grant  = percent(grant_percent) && !(write_enable && !write_cand && !check_streaming);
    if (stall_length > 0) begin
      rec_tready = 1'b0;
      stall_length--;
    end else begin
      rec_tready = percent(ready_percent);
    end
  end

  always @(posedge clk) begin
    if (write_enable && write_cand) begin
      cand_memory[write_address] <= write_data;
    end
    if (write_enable && !write_cand) begin
      src_memory[write_address] <= write_data;
    end
    cand_valid_pipe <= rst_n ? {cand_valid_pipe[0], cand_req && cand_grant} : 2'b00;
    src_valid_pipe  <= rst_n ? {src_valid_pipe[0], src_req && src_grant} : 2'b00;
    cand_data_1 <= cand_memory[cand_address];
    cand_data_2 <= cand_data_1;
    src_data_1  <= src_memory[src_address];
    src_data_2  <= src_data_1;
  end

  // Check the read clients
  always @(posedge clk) begin
    if (rst_n) begin
      if (cand_held) begin
        check(cand_req && cand_address == held_cand_address, "candidate request held until granted");
      end
      if (src_held) begin
        check(src_req && src_address == held_src_address, "source request held until granted");
      end
      if (cand_req) begin
        check(rec_busy[cand_region(cand_address)], "candidate read inside a busy region");
      end
      if (src_req) begin
        check(src_address[4:3] == 2'b11, "source read inside the chroma words");
        check(rec_busy[src_address[5] ? REGION_SRC_CHROMA1 : REGION_SRC_CHROMA0], "source read inside a busy region");
      end
      check(!(cand_req && src_req), "one read a cycle");
      cand_held <= cand_req && !cand_grant;
      src_held <= src_req && !src_grant;
      held_cand_address <= cand_address;
      held_src_address <= src_address;
      if (taken_last) begin
        check((rec_busy & taken_regions) == taken_regions, "regions busy from the cycle after a take");
      end
      taken_last <= result_valid && result_ready;
      taken_regions <= regions_of(result);
      if (outstanding <= 1) begin
        check(result_ready, "ready while only one result is held");
      end
    end else begin
      cand_held <= 1'b0;
      src_held <= 1'b0;
      taken_last <= 1'b0;
    end
  end

  // Check each beat at the pins
  always @(posedge clk) begin
    beat_t beat;
    if (rst_n) begin
      if (output_held) begin
        check(rec_tvalid && rec_tdata == held_data && rec_tlast == held_last, "beat held until it moves");
      end
      output_held <= rec_tvalid && !rec_tready;
      held_data   <= rec_tdata;
      held_last   <= rec_tlast;
      if (packet_cycles >= 0) begin
        packet_cycles++;
      end
      if (rec_tvalid && rec_tready) begin
        if (expected.size() == 0) begin
          fail("beat with none expected");
        end else begin
          beat = expected.pop_front();
          check(rec_tdata == beat.data && rec_tlast == beat.last, "beat matches");
          if (packet_cycles < 0) begin
            packet_cycles = 0;
          end
          if (beat.last) begin
            if (check_streaming) begin
              check(packet_cycles == 23, $sformatf("packet took %0d cycles after its first beat", packet_cycles));
            end
            packet_cycles = -1;
            outstanding--;
            packets_done++;
          end
        end
      end
    end else begin
      check(!rec_tvalid, "rec_tvalid low in reset");
      output_held <= 1'b0;
      packet_cycles = -1;
    end
  end

  // Produce results until told to stop
  bit producing = 1'b0;
  bit job_active = 1'b0;

  initial begin
    wait (producing);
    forever begin
      if (producing) begin
        job_active = 1'b1;
        send_result();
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
    check(rec_busy == 5'd0, $sformatf("%s: busy clear when idle", name));
    $display("%0t %s: %0d packets so far", $realtime, name, packets_done);
  endtask

  task automatic run_results(input int count);
    int target;
    target = results_sent + count;
    producing = 1'b1;
    while (results_sent < target) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset();
    #($urandom_range(1, 6000) * 0.001);
    rst_n = 1'b0;
    expected.delete();
    outstanding = 0;
    #0.01;
    check(!rec_tvalid, "rec_tvalid falls with the reset");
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
    $display("mdu_rec_out_tb: seed %0d", seed);
    for (int index = 0; index < 64; index++) begin
      cand_memory[index] = random_row();
      src_memory[index] = random_row();
    end
    result = '0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    $display("%0t full rate: one beat a cycle", $realtime);
    check_streaming = 1'b1;
    run_results(60);
    wait_idle("full rate");
    check_streaming = 1'b0;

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

    $display("%0t core reset in mid-packet", $realtime);
    for (int index = 0; index < 40; index++) begin
      producing = 1'b1;
      repeat ($urandom_range(1, 200)) @(posedge clk);
      core_reset();
    end
    run_results(40);
    wait_idle("after resets");

    if (errors == 0) begin
      $display("mdu_rec_out_tb: %0d packets, %0d checks passed", packets_done, checks);
      $display("TEST PASS");
    end else begin
      $display("mdu_rec_out_tb: %0d errors, %0d checks passed", errors, checks);
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("mdu_rec_out_tb: watchdog expired");
    $display("TEST FAIL");
    $finish;
  end

endmodule
