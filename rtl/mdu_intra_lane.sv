// Intra prediction lane
module mdu_intra_lane (
  input  logic        clk,

  // Candidate rows and source row
  input  logic        load,
  input  logic [2:0]  operation,
  input  logic [63:0] source,
  input  logic [63:0] vertical,
  input  logic [7:0]  horizontal,
  input  logic [63:0] dc,
  input  logic [63:0] diagonal,
  input  logic [63:0] down_right,

  // Predicted row, its signed difference from the source, and its SAD
  output logic [63:0] prediction,
  output logic [71:0] difference,
  output logic [10:0] row_sad
);

  localparam logic [2:0] OPERATION_VERTICAL   = 3'd0;
  localparam logic [2:0] OPERATION_HORIZONTAL = 3'd1;
  localparam logic [2:0] OPERATION_DC         = 3'd2;
  localparam logic [2:0] OPERATION_DIAGONAL   = 3'd3;

  logic [63:0] selected;

  // Pick the row of this lane's mode
  always_comb begin
    case (operation)
      OPERATION_VERTICAL:   selected = vertical;
      OPERATION_HORIZONTAL: selected = {8{horizontal}};
      OPERATION_DC:         selected = dc;
      OPERATION_DIAGONAL:   selected = diagonal;
      default:              selected = down_right;
    endcase
  end

  // Register the prediction and the residual
  always_ff @(posedge clk) begin
    if (load) begin
      prediction <= selected;
      for (int x = 0; x < 8; x++) begin
        difference[9 * x +: 9] <= {1'b0, source[8 * x +: 8]} - {1'b0, selected[8 * x +: 8]};
      end
    end
  end

  // Sum the magnitudes of the row
  // Negative differences enter as ones' complements plus a count of them,
  // which avoids a negation for each pixel.
  always_ff @(posedge clk) begin
    logic [10:0] total;
    total = '0;
    for (int x = 0; x < 8; x++) begin
      total = total + 11'(difference[9 * x +: 8] ^ {8{difference[9 * x + 8]}});
      total = total + 11'(difference[9 * x + 8]);
    end
    row_sad <= total;
  end

endmodule
