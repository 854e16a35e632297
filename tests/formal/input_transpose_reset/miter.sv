// Input transpose reset miter
module input_transpose_miter #(
  parameter int WIDTH = 1
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 advance,
  input logic                 in_valid,
  input logic [8*WIDTH-1:0]   in_word
);

  logic signed [WIDTH-1:0] in_value [8];
  logic                    original_pending;
  logic                    original_valid;
  logic [2:0]              original_index;
  logic signed [WIDTH-1:0] original_value [8];
  logic                    changed_pending;
  logic                    changed_valid;
  logic [2:0]              changed_index;
  logic signed [WIDTH-1:0] changed_value [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      in_value[k] = in_word[WIDTH * k +: WIDTH];
    end
  end

  // Both copies see the same clock, reset and rows, as in the loop
  // The script takes the reset off the changed copy's register. The loop's
  // copy is 16 bits wide, but no data bit steers the shifts or the counts,
  // so one bit stands for each of them. At 16 bits the proof did not finish
  // in 15 minutes.
  mdu_transpose8 #(
    .WIDTH      (WIDTH),
    .EARLY_STEP (1'b1)
  ) u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .in_valid    (in_valid),
    .in_value    (in_value),
    .out_pending (original_pending),
    .out_valid   (original_valid),
    .out_index   (original_index),
    .out_value   (original_value)
  );

  mdu_transpose8 #(
    .WIDTH      (WIDTH),
    .EARLY_STEP (1'b1)
  ) u_changed (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .in_valid    (in_valid),
    .in_value    (in_value),
    .out_pending (changed_pending),
    .out_valid   (changed_valid),
    .out_index   (changed_index),
    .out_value   (changed_value)
  );

  // Hold the reset through the first clock edge
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    settled <= 1'b1;
  end

  always_comb begin
    if (!settled) begin
      assume (!rst_n);
    end
  end

  // Compare the outputs, the columns only where they are valid
  // The loop reads the columns only with out_valid, into its skid register
  // or its entry, so a column outside those cycles is not compared.
  always_comb begin
    assert (original_valid == changed_valid);
    assert (original_pending == changed_pending);
    assert (original_index == changed_index);
`ifdef EVERY_CYCLE
    if (1'b1) begin
`else
    if (original_valid) begin
`endif
      for (int k = 0; k < 8; k++) begin
        assert (original_value[k] == changed_value[k]);
      end
    end
  end

endmodule
