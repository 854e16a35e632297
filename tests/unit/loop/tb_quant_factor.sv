// Quantization factor testbench
`timescale 1ns/1ps
module tb_quant_factor;

  logic [127:0]     expected [64];
  logic             clk = 1'b0;
  logic             rst_n;
  logic             load;
  logic [5:0]       load_qp;
  logic             loaded;
  logic [5:0]       loaded_qp;
  logic             ready;
  logic [15:0]      scale;
  logic [3:0]       shift;
  logic [5:0][15:0] factor;
  int               errors;
  int               checked;

  always #5 clk = !clk;

  mdu_quant_factor dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (load),
    .load_qp   (load_qp),
    .loaded    (loaded),
    .loaded_qp (loaded_qp),
    .ready     (ready),
    .scale     (scale),
    .shift     (shift),
    .factor    (factor)
  );

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/loop/vectors_1";
    end
    $readmemh({folder, "/factors.hex"}, expected);
    rst_n   = 1'b0;
    load    = 1'b0;
    load_qp = 6'd0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Load every QP, in a shuffled order, and wait for the factors
    for (int step = 0; step < 64; step++) begin
      int qp;
      int cycles;
      qp = (step * 37 + 11) % 64;
      load    <= 1'b1;
      load_qp <= 6'(qp);
      @(posedge clk);
      load <= 1'b0;
      cycles = 0;
      do begin
        @(posedge clk);
        cycles++;
      end while (!ready && cycles < 40);
      if (cycles > 11) begin
        $display("ERROR qp %0d: factors took %0d cycles", qp, cycles);
        errors++;
      end
      if (!loaded || loaded_qp != 6'(qp) || scale != expected[qp][111:96] || shift != expected[qp][115:112] ||
          factor != expected[qp][95:0]) begin
        $display("ERROR qp %0d: got %h %h %h, expected %h", qp, scale, shift, factor, expected[qp]);
        errors++;
      end
      checked++;
    end
    $display("tb: factors of %0d QPs checked", checked);
    if (errors == 0 && checked == 64) begin
      $display("FACTOR PASS");
    end else begin
      $display("FACTOR FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
