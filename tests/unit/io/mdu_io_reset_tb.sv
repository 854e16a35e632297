// Four-state reset check of the stream units
`timescale 1ns / 1ps

module mdu_io_reset_tb;
  import mdu_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  int           checks = 0;
  int           errors = 0;

  // Source input
  logic [63:0]  src_tdata = 'x;
  logic         src_tvalid = 1'b0;
  logic         src_tlast = 'x;
  logic         src_tready;
  mb_settings_t settings = 'x;
  logic [1:0]   slot_full;
  mb_header_t   slot_header [2];
  mb_settings_t slot_settings [2];
  logic         resync;
  logic         src_req;
  logic [5:0]   src_address;
  logic [127:0] src_write_data;
  logic [1:0]   src_mask;

  // Both outputs
  mb_result_t   result = 'x;
  logic         ent_result_ready;
  logic         lvl_req;
  logic         lvl_select;
  logic [7:0]   lvl_address;
  logic [1:0]   ent_busy;
  logic [63:0]  ent_tdata;
  logic         ent_tvalid;
  logic         ent_tlast;
  logic         rec_result_ready;
  logic         rec_src_req;
  logic [5:0]   rec_src_address;
  logic         rec_cand_req;
  logic [5:0]   rec_cand_address;
  logic [4:0]   rec_busy;
  logic [127:0] rec_tdata;
  logic         rec_tvalid;
  logic         rec_tlast;
  logic         tready = 1'b0;

  always #3.571 clk = ~clk;

  mdu_src_in u_src_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (rst_n),
    .src_tdata      (src_tdata),
    .src_tvalid     (src_tvalid),
    .src_tlast      (src_tlast),
    .src_tready     (src_tready),
    .settings       (settings),
    .slot_full      (slot_full),
    .slot_header    (slot_header),
    .slot_settings  (slot_settings),
    .slot_release   (2'b00),
    .resync         (resync),
    .src_req        (src_req),
    .src_address    (src_address),
    .src_write_data (src_write_data),
    .src_mask       (src_mask),
    .src_grant      (1'b0)
  );

  mdu_ent_out u_ent_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (1'b0),
    .result         (result),
    .result_ready   (ent_result_ready),
    .lvl_req        (lvl_req),
    .lvl_select     (lvl_select),
    .lvl_address    (lvl_address),
    .lvl_grant      (1'b0),
    .lvl_read_data  (32'bx),
    .lvl_read_valid (1'b0),
    .ent_busy       (ent_busy),
    .ent_tdata      (ent_tdata),
    .ent_tvalid     (ent_tvalid),
    .ent_tlast      (ent_tlast),
    .ent_tready     (tready)
  );

  mdu_rec_out u_rec_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .result_valid    (1'b0),
    .result          (result),
    .result_ready    (rec_result_ready),
    .src_req         (rec_src_req),
    .src_address     (rec_src_address),
    .src_grant       (1'b0),
    .src_read_data   (128'bx),
    .src_read_valid  (1'b0),
    .cand_req        (rec_cand_req),
    .cand_address    (rec_cand_address),
    .cand_grant      (1'b0),
    .cand_read_data  (128'bx),
    .cand_read_valid (1'b0),
    .rec_busy        (rec_busy),
    .rec_tdata       (rec_tdata),
    .rec_tvalid      (rec_tvalid),
    .rec_tlast       (rec_tlast),
    .rec_tready      (tready)
  );

  task automatic known(input logic [63:0] value, input string name);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("%0t ERROR %s unknown after reset", $realtime, name);
      end
    end else begin
      checks++;
    end
  endtask

  // Check every control output while idle after reset
  initial begin
    #20;
    rst_n = 1'b1;
    $display("%0t idle after reset, data inputs unknown", $realtime);
    repeat (40) begin
      @(negedge clk);
      tready = $urandom_range(0, 1);
      known(src_tready, "src_tready");
      known(slot_full, "slot_full");
      known(resync, "resync");
      known(src_req, "src_req");
      known(ent_result_ready, "ent_out result_ready");
      known(lvl_req, "lvl_req");
      known(ent_busy, "ent_busy");
      known(ent_tvalid, "ent_tvalid");
      known(ent_tlast, "ent_tlast");
      known(rec_result_ready, "rec_out result_ready");
      known(rec_src_req, "rec_out src_req");
      known(rec_cand_req, "rec_out cand_req");
      known(rec_busy, "rec_busy");
      known(rec_tvalid, "rec_tvalid");
      known(rec_tlast, "rec_tlast");
    end
    if (errors == 0) begin
      $display("mdu_io_reset_tb: %0d checks passed", checks);
      $display("TEST PASS");
    end else begin
      $display("mdu_io_reset_tb: %0d errors, %0d checks passed", errors, checks);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
