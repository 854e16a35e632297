// Reconstruction
module mdu_recon #(
  parameter int DEPTH     = 28,
  parameter int TAG_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    advance,

  // Prediction rows, as the blocks enter
  input  logic                    push,
  input  logic [63:0]             push_prediction,
  output logic                    room,
  output logic                    empty,

  // Residual rows from the inverse transform, in the same order
  input  logic                    in_valid,
  input  logic [TAG_WIDTH-1:0]    in_tag,
  input  logic signed [14:0]      in_residual [8],

  output logic                    out_valid,
  output logic [TAG_WIDTH-1:0]    out_tag,
  output logic [63:0]             out_row
);

  localparam int POINTER_WIDTH = 5;

  logic [63:0]              prediction [DEPTH];
  logic [63:0]              head;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] next_read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     pop;
  logic                     full;

  // A row that leaves in this cycle frees its place for the row entering
  assign pop               = advance && in_valid;
  assign full              = count == (POINTER_WIDTH + 1)'(DEPTH);
  assign room              = !full || pop;
  assign empty             = count == '0;
  assign next_read_pointer = !pop ? read_pointer :
                             (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  // Write the free place on every cycle and move on only with a push
  // The enables of the store then do not wait for the entry handshake.
  always_ff @(posedge clk) begin
    if (room) begin
      prediction[write_pointer] <= push_prediction;
    end
  end

  // Keep the oldest row ready in a register
  always_ff @(posedge clk) begin
    if (push && write_pointer == next_read_pointer) begin
      head <= push_prediction;
    end else begin
      head <= prediction[next_read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= next_read_pointer;
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Add the prediction and clip to pixels
  always_ff @(posedge clk) begin
    if (pop) begin
      for (int k = 0; k < 8; k++) begin
        logic signed [15:0] pixel;
        pixel = 16'(signed'({1'b0, head[8 * k +: 8]})) + 16'(in_residual[k]);
        if (pixel < 0) begin
          out_row[8 * k +: 8] <= 8'd0;
        end else if (pixel > 16'sd255) begin
          out_row[8 * k +: 8] <= 8'd255;
        end else begin
          out_row[8 * k +: 8] <= pixel[7:0];
        end
      end
      out_tag <= in_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

endmodule
