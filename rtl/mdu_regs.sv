// Register file
module mdu_regs
  import mdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,

  output mb_settings_t settings,
  input  logic         mb_decided,
  input  logic         resync
);

  localparam logic [7:0]  ADDRESS_ID           = 8'h00;
  localparam logic [7:0]  ADDRESS_LAMBDA_INTRA = 8'h01;
  localparam logic [7:0]  ADDRESS_LAMBDA_INTER = 8'h02;
  localparam logic [7:0]  ADDRESS_SCAN         = 8'h03;
  localparam logic [7:0]  ADDRESS_ENABLE       = 8'h04;
  localparam logic [7:0]  ADDRESS_STATUS       = 8'h05;

  localparam logic [31:0] IDENTIFIER = 32'h4D44_0041;

  logic [15:0] lambda_intra;
  logic [15:0] lambda_inter;
  logic        scan_field;
  logic [6:0]  shape_enable;
  logic [3:0]  chroma_enable;
  logic [15:0] decided_count;
  logic [31:0] selected;

  // Write the settings from the register port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_intra  <= 16'h0040;
      lambda_inter  <= 16'h0040;
      scan_field    <= 1'b0;
      shape_enable  <= 7'h7F;
      chroma_enable <= 4'hF;
    end else if (access && write) begin
      case (address)
        ADDRESS_LAMBDA_INTRA: lambda_intra <= write_data[15:0];
        ADDRESS_LAMBDA_INTER: lambda_inter <= write_data[15:0];
        ADDRESS_SCAN:         scan_field <= write_data[0];
        ADDRESS_ENABLE: begin
          shape_enable  <= write_data[6:0];
          chroma_enable <= write_data[11:8];
        end
        default: ;
      endcase
    end
  end

  // Count decided macroblocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_count <= 16'd0;
    end else if (mb_decided) begin
      decided_count <= decided_count + 16'd1;
    end
  end

  // Select the addressed register
  always_comb begin
    case (address)
      ADDRESS_ID:           selected = IDENTIFIER;
      ADDRESS_LAMBDA_INTRA: selected = {16'd0, lambda_intra};
      ADDRESS_LAMBDA_INTER: selected = {16'd0, lambda_inter};
      ADDRESS_SCAN:         selected = {31'd0, scan_field};
      ADDRESS_ENABLE:       selected = {20'd0, chroma_enable, 1'b0, shape_enable};
      ADDRESS_STATUS:       selected = {15'd0, resync, decided_count};
      default:              selected = 32'd0;
    endcase
  end

  // Hold read data for the crossing
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= selected;
    end
  end

  // Drive the live settings, with chroma DC always allowed
  assign settings.scan_field   = scan_field;
  assign settings.chroma_en    = {chroma_enable[3:1], 1'b1};
  assign settings.shape_en     = shape_enable;
  assign settings.lambda_inter = lambda_inter;
  assign settings.lambda_intra = lambda_intra;

endmodule
