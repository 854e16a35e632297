// Estimator testbench
`timescale 1ns / 1ps

module vlc_est_tb;

  localparam int MAX_BLOCKS = 4096;

  logic        clk;
  logic        rst_n;
  logic        busy;
  logic        block_valid;
  logic        block_intra;
  logic [2:0]  block;
  logic [63:0] mask;
  logic [5:0]  index;
  logic [11:0] level;
  logic        block_done;
  logic        result_valid;
  logic        result_intra;
  logic [2:0]  result_block;
  logic        result_coded;
  logic [5:0]  result_last;
  logic [11:0] result_bits;

  logic [799:0] records [MAX_BLOCKS];
  logic [11:0]  levels [2][64];
  logic         serving;
  int           blocks;
  int           results;
  int           passed;
  int           failed;
  int           pairs;
  int           cycles;
  int           period_checked;
  int           period_failed;
  string        vectors;

  mdu_vlc_est dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Serve levels as the level buffer does, a cycle after the index, from
  // the buffer of the block on offer
  always @(posedge clk) begin
    level <= levels[serving][index];
  end

  // Count busy cycles, to check the rate of one pair a cycle, and the
  // blocks without levels that finish without an end marker
  int quick_blocks;

  always @(posedge clk) begin
    if (busy) begin
      cycles++;
    end
    if (dut.quick) begin
      quick_blocks++;
    end
  end

  function automatic int positions_of(input logic [799:0] record);
    int count;
    count = 0;
    for (int position = 0; position < 64; position++) begin
      count += (record[12 * position +: 12] != 12'd0) ? 1 : 0;
    end
    return count;
  endfunction

  // Check each block's period when the next one was offered at once, a
  // cycle a nonzero level and one more, two for an empty block
  int start_cycle;
  int start_number;
  int clock_count;
  bit back_to_back [MAX_BLOCKS];

  always @(posedge clk) begin
    clock_count++;
    if (dut.start) begin
      if (start_number > 0 && back_to_back[start_number]) begin
        int positions;
        int expected;
        positions = positions_of(records[start_number - 1]);
        expected = (positions == 0) ? 2 : positions + 1;
        period_checked++;
        if (clock_count - start_cycle != expected) begin
          period_failed++;
          if (period_failed <= 5) begin
            $display("FAIL block %0d started %0d cycles after block %0d with %0d levels, expected %0d",
                     start_number, clock_count - start_cycle, start_number - 1, positions, expected);
          end
        end
      end
      start_cycle = clock_count;
      start_number++;
    end
  end

  // Check the results in block order
  always @(posedge clk) begin
    if (result_valid) begin
      logic [799:0] record;
      logic [11:0]  expected_bits;
      logic         expected_coded;
      logic [5:0]   expected_last;
      logic [2:0]   record_block;
      logic         record_intra;
      record = records[results];
      record_intra = record[768];
      record_block = record[771:769];
      expected_bits = record[783:772];
      expected_coded = record[784];
      expected_last = record[790:785];
      if (result_bits === expected_bits && result_coded === expected_coded && result_last === expected_last &&
          result_block === record_block && result_intra === record_intra) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL block %0d (intra %0d, block %0d, %0d levels): intra %0d block %0d bits %0d coded %0d last %0d, model bits %0d coded %0d last %0d",
                   results, record_intra, record_block, positions_of(record), result_intra, result_block, result_bits,
                   result_coded, result_last, expected_bits, expected_coded, expected_last);
        end
      end
      results++;
    end
  end

  // Offer a block and hold it until block_done, as the level buffer does
  task automatic offer_block(input int number);
    logic [799:0] record;
    int           gap;
    record = records[number];
    for (int position = 0; position < 64; position++) begin
      levels[number % 2][position] = record[12 * position +: 12];
      mask[position] = record[12 * position +: 12] != 12'd0;
    end
    pairs += positions_of(record);

    // Offer half of the blocks in the cycle after the previous done, and
    // some after the pipeline has drained
    // The bench drives and samples at the falling edge, so that nothing it
    // sets races the rising edge's updates in either simulator.
    gap = $urandom_range(0, 9);
    gap = (gap < 5) ? 0 : (gap < 8) ? $urandom_range(1, 3) : $urandom_range(6, 9);
    back_to_back[number] = gap == 0;
    repeat (gap) @(negedge clk);
    serving     = 1'(number % 2);
    block_valid = 1'b1;
    block_intra = record[768];
    block       = record[771:769];
    do begin
      @(negedge clk);
    end while (!block_done);
    @(negedge clk);
    block_valid = 1'b0;
    block_intra = 1'bx;
    block       = 3'bx;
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
    results = 0;
    pairs = 0;
    cycles = 0;
    quick_blocks = 0;
    period_checked = 0;
    period_failed = 0;
    start_number = 0;
    clock_count = 0;
    serving = 1'b0;
    block_valid = 1'b0;
    block_intra = 1'b0;
    block = 3'd0;
    mask = '0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int number = 0; number < blocks; number++) begin
      offer_block(number);
      if (number % 500 == 499) begin
        $display("vlc_est: %0d blocks run, %0d failed", number + 1, failed);
      end
    end
    repeat (10) @(posedge clk);
    $display("vlc_est: %0d pairs in %0d busy cycles over %0d blocks", pairs, cycles, blocks);
    $display("vlc_est: %0d block periods checked after an offer at once, %0d wrong", period_checked, period_failed);
    $display("vlc_est: %0d passed, %0d failed, %0d results for %0d blocks, %0d empty blocks finished at once",
             passed, failed, results, blocks, quick_blocks);
    if (failed == 0 && passed == blocks && results == blocks && period_failed == 0 && period_checked > 0 &&
        quick_blocks > 0) begin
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
