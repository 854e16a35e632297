// Two-stage synchronizer
module mdu_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1   <= 1'b0;
      data_out <= 1'b0;
    end else begin
      stage1   <= data_in;
      data_out <= stage1;
    end
  end

endmodule
