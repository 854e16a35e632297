// Mode-decision types
package mdu_pkg;

  // Picture types
  localparam logic [1:0] PIC_I = 2'd0;
  localparam logic [1:0] PIC_P = 2'd1;
  localparam logic [1:0] PIC_B = 2'd2;

  // Candidate shapes, also the inter macroblock types
  localparam logic [2:0] SHAPE_16X16     = 3'd0;
  localparam logic [2:0] SHAPE_16X8      = 3'd1;
  localparam logic [2:0] SHAPE_8X16      = 3'd2;
  localparam logic [2:0] SHAPE_8X8       = 3'd3;
  localparam logic [2:0] SHAPE_SKIP      = 3'd4;
  localparam logic [2:0] SHAPE_DIRECT    = 3'd5;
  localparam logic [2:0] SHAPE_SYMMETRIC = 3'd6;

  localparam logic [3:0] MB_TYPE_INTRA = 4'd8;

  // Luma intra modes
  localparam logic [2:0] LUMA_VERTICAL   = 3'd0;
  localparam logic [2:0] LUMA_HORIZONTAL = 3'd1;
  localparam logic [2:0] LUMA_DC         = 3'd2;
  localparam logic [2:0] LUMA_DOWN_LEFT  = 3'd3;
  localparam logic [2:0] LUMA_DOWN_RIGHT = 3'd4;

  // Chroma intra modes
  localparam logic [1:0] CHROMA_DC         = 2'd0;
  localparam logic [1:0] CHROMA_HORIZONTAL = 2'd1;
  localparam logic [1:0] CHROMA_VERTICAL   = 2'd2;
  localparam logic [1:0] CHROMA_PLANE      = 2'd3;

  // Source header beat
  typedef struct packed {
    logic [2:0]  pic_count;
    logic [15:0] mb_addr;
    logic [6:0]  mb_y;
    logic [6:0]  mb_x;
    logic        field_pic;
    logic [1:0]  pic_type;
    logic [5:0]  qp;
  } mb_header_t;

  // Working copy of the register settings, taken with each header
  typedef struct packed {
    logic        scan_field;
    logic [3:0]  chroma_en;
    logic [6:0]  shape_en;
    logic [15:0] lambda_inter;
    logic [15:0] lambda_intra;
  } mb_settings_t;

  typedef struct packed {
    logic signed [10:0] y;
    logic signed [10:0] x;
  } mv_t;

  // Motion of one partition
  typedef struct packed {
    logic [1:0] ref_bwd;
    logic [1:0] ref_fwd;
    mv_t        bwd;
    mv_t        fwd;
  } part_motion_t;

  // One block through the transform loop
  typedef struct packed {
    logic       intra;
    logic [2:0] block;
    logic [5:0] qp;
    logic       scan_field;
    logic       src_slot;
    logic       cand_slot;
    logic       lvl_mem;
    logic       zero_levels;
  } loop_cmd_t;

  // Tag of a reconstructed column leaving the loop
  typedef struct packed {
    logic       intra;
    logic [2:0] block;
    logic [2:0] column;
  } rec_tag_t;

  // Decided macroblock, from the decision to both outputs
  typedef struct packed {
    mb_header_t          header;
    logic                scan_field;
    logic                intra;
    logic [2:0]          shape;
    logic [3:0][2:0]     luma_mode;
    logic [1:0]          chroma_mode;
    logic [5:0]          cbp;
    logic [5:0][5:0]     last_index;
    part_motion_t [3:0]  motion;
    logic                lvl_mem;
    logic                cand_slot;
    logic                src_slot;
  } mb_result_t;

  // Regions that the reconstruction output reads
  localparam int REGION_CAND_SLOT0    = 0;
  localparam int REGION_CAND_SLOT1    = 1;
  localparam int REGION_CAND_INTRA    = 2;
  localparam int REGION_SRC_CHROMA0   = 3;
  localparam int REGION_SRC_CHROMA1   = 4;

  // Partitions of a shape
  function automatic logic [2:0] partition_count(input logic [2:0] shape);
    case (shape)
      SHAPE_16X8,
      SHAPE_8X16: return 3'd2;
      SHAPE_8X8:  return 3'd4;
      default:    return 3'd1;
    endcase
  endfunction

  // Chroma QP of a luma QP, the standard's mapping table
  function automatic logic [5:0] chroma_qp(input logic [5:0] qp);
    case (qp)
      6'd42: return 6'd42;
      6'd43: return 6'd42;
      6'd44: return 6'd43;
      6'd45: return 6'd43;
      6'd46: return 6'd44;
      6'd47: return 6'd44;
      6'd48: return 6'd45;
      6'd49: return 6'd45;
      6'd50: return 6'd46;
      6'd51: return 6'd46;
      6'd52: return 6'd47;
      6'd53: return 6'd47;
      6'd54: return 6'd48;
      6'd55: return 6'd48;
      6'd56: return 6'd48;
      6'd57: return 6'd49;
      6'd58: return 6'd49;
      6'd59: return 6'd49;
      6'd60: return 6'd50;
      6'd61: return 6'd50;
      6'd62: return 6'd50;
      6'd63: return 6'd51;
      default: return qp;
    endcase
  endfunction

  // Exp-Golomb code length of an unsigned value, ue(v)
  function automatic logic [5:0] ue_length(input logic [15:0] value);
    logic [16:0] biased;
    logic [4:0]  msb;
    biased = {1'b0, value} + 17'd1;
    msb = 5'd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (biased[bit_index]) begin
        msb = 5'(bit_index);
      end
    end
    return {msb, 1'b0} + 6'd1;
  endfunction

  // Exp-Golomb code length of a signed value, se(v)
  function automatic logic [5:0] se_length(input logic signed [15:0] value);
    logic [15:0] mapped;
    if (value > 0) begin
      mapped = 16'(value) * 16'd2 - 16'd1;
    end else begin
      mapped = 16'(-value) * 16'd2;
    end
    return ue_length(mapped);
  endfunction

endpackage
