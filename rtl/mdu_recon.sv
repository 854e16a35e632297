// Reconstruction
module mdu_recon #(
  parameter int DEPTH     = 16,
  parameter int TAG_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    advance,

  // Prediction vectors, eight reserved as a block starts and each pushed a
  // step after it is taken, and offered from the take until the push
  input  logic                    reserve,
  input  logic                    offer,
  input  logic                    push,
  input  logic [63:0]             push_prediction,
  output logic                    block_room,
  output logic                    empty,

  // Residual vectors from the inverse transform, in the same order
  input  logic                    in_valid,
  input  logic [TAG_WIDTH-1:0]    in_tag,
  input  logic signed [14:0]      in_residual [8],

  output logic                    out_valid,
  output logic [TAG_WIDTH-1:0]    out_tag,
  output logic [63:0]             out_row
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [63:0]              prediction [DEPTH];
  logic [DEPTH-1:0]         write_select;
  logic [63:0]              head;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0]   reserved;
  logic [POINTER_WIDTH:0]   stored;
  logic                     pop;

  // Count the vectors from their block's reservation. A block starts only
  // with room for all eight of its vectors, so that no block waits for room
  // half taken, with its elder still held in a transpose behind it. The
  // reservation lands a cycle after the start, and the next start is at
  // least eight cycles later.
  assign pop        = advance && in_valid;
  assign block_room = reserved <= (POINTER_WIDTH + 1)'(DEPTH - 8);
  assign empty      = reserved == '0;

  // Write the place of a one-hot pointer
  // The vector on offer is written in every cycle until its push, which
  // keeps the stall off the store's enables. The place stays free until the
  // push, because every block reserves its places as it starts.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (offer && write_select[i]) begin
        prediction[i] <= push_prediction;
      end
    end
  end

  // Keep the oldest row ready in a register
  // The store is read at the place after the head, chosen by a register, so
  // only the final choice waits for the pop.
  always_ff @(posedge clk) begin
    if (pop) begin
      if (push && write_pointer == read_next) begin
        head <= push_prediction;
      end else begin
        head <= prediction[read_next];
      end
    end else if (push && stored == '0) begin
      head <= push_prediction;
    end
  end

  // Step the pointers
  // The one-hot select and the place after the head are formed again on
  // every cycle from the pointers, so that they hold even where the reset
  // came without a clock.
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] read_pointer_next;

  function automatic logic [POINTER_WIDTH-1:0] step(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign write_pointer_next = push ? step(write_pointer) : write_pointer;
  assign read_pointer_next  = pop ? read_next : read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select  <= DEPTH'(1);
      write_pointer <= '0;
      read_pointer  <= '0;
      read_next     <= POINTER_WIDTH'(1);
      reserved      <= '0;
      stored        <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        write_select[i] <= write_pointer_next == POINTER_WIDTH'(i);
      end
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      read_next     <= step(read_pointer_next);
      reserved      <= reserved + (reserve ? (POINTER_WIDTH + 1)'(8) : '0) - (POINTER_WIDTH + 1)'(pop);
      stored        <= stored + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  // Add the prediction and clip to pixels
  // A residual beyond -256 to 255 clips the pixel exactly as the limit does,
  // so the residual is saturated to 9 bits ahead of the add.
  always_ff @(posedge clk) begin
    if (pop) begin
      for (int k = 0; k < 8; k++) begin
        logic signed [8:0] residual;
        logic signed [9:0] pixel;
        if (in_residual[k] < -15'sd256) begin
          residual = -9'sd256;
        end else if (in_residual[k] > 15'sd255) begin
          residual = 9'sd255;
        end else begin
          residual = 9'(in_residual[k]);
        end
        pixel = signed'({2'b00, head[8 * k +: 8]}) + 10'(residual);
        if (pixel < 0) begin
          out_row[8 * k +: 8] <= 8'd0;
        end else if (pixel > 10'sd255) begin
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
