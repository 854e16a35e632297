// Estimator testbench
`timescale 1ns / 1ps

module vlc_est_tb;

  localparam int MAX_BLOCKS = 4096;

  logic        clk;
  logic        rst_n;
  logic        intra;
  logic        busy;
  logic        block_valid;
  logic [2:0]  block;
  logic [63:0] mask;
  logic [5:0]  index;
  logic [11:0] level;
  logic        block_done;
  logic [2:0]  result_block;
  logic        result_coded;
  logic [5:0]  result_last;
  logic [11:0] result_bits;

  logic [799:0] records [MAX_BLOCKS];
  logic [11:0]  levels [64];
  int           blocks;
  int           passed;
  int           failed;
  int           pairs;
  int           cycles;
  int           seed;
  string        vectors;

  mdu_vlc_est dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Serve levels as the level buffer does, a cycle after the index
  always @(posedge clk) begin
    level <= levels[index];
  end

  // Count busy cycles, to check the rate of one pair a cycle
  always @(posedge clk) begin
    if (busy) begin
      cycles++;
    end
  end

  task automatic run_block(input logic [799:0] record, input int number);
    logic [11:0] expected_bits;
    logic        expected_coded;
    logic [5:0]  expected_last;
    logic [2:0]  record_block;
    int          nonzero;
    int          gap;
    nonzero = 0;
    for (int position = 0; position < 64; position++) begin
      levels[position] = record[12 * position +: 12];
      if (levels[position] != 12'd0) begin
        nonzero++;
      end
    end
    intra = record[768];
    record_block = record[771:769];
    expected_bits = record[783:772];
    expected_coded = record[784];
    expected_last = record[790:785];
    for (int position = 0; position < 64; position++) begin
      mask[position] = (levels[position] != 12'd0);
    end
    pairs += nonzero;

    // Hold block_valid until block_done, as the loop does
    gap = $urandom_range(0, 3);
    repeat (gap) @(posedge clk);
    block = record_block;
    block_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!block_done);
    block_valid = 1'b0;
    block = 3'bx;

    if (result_bits === expected_bits && result_coded === expected_coded
        && result_last === expected_last && result_block === record_block) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL block %0d (intra %0d, block %0d, %0d levels): bits %0d coded %0d last %0d, model %0d %0d %0d",
                 number, intra, record_block, nonzero, result_bits, result_coded, result_last,
                 expected_bits, expected_coded, expected_last);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "vlc_est.hex";
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 0;
    end
    if (blocks == 0 || blocks > MAX_BLOCKS) begin
      $display("FAIL: give +blocks=N, 1 to %0d", MAX_BLOCKS);
      $finish;
    end
    $readmemh(vectors, records, 0, blocks - 1);
    passed = 0;
    failed = 0;
    pairs = 0;
    cycles = 0;
    block_valid = 1'b0;
    intra = 1'b0;
    block = 3'd0;
    mask = '0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    for (int number = 0; number < blocks; number++) begin
      run_block(records[number], number);
      if (number % 500 == 499) begin
        $display("vlc_est: %0d blocks run, %0d failed", number + 1, failed);
      end
    end
    $display("vlc_est: %0d pairs in %0d busy cycles over %0d blocks", pairs, cycles, blocks);
    $display("vlc_est: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == blocks) begin
      $display("PASS vlc_est");
    end else begin
      $display("FAIL vlc_est");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("FAIL vlc_est: watchdog");
    $finish;
  end

endmodule
