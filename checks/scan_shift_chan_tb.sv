`timescale 1ns/1ps

module scan_shift_chan_tb;

  logic       clk;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  scan_shift_driver #(.CHAINS(5)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift mode as the tester applies it, with the reset held inactive
  azeq_chan dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .in_tdata       (32'd0),
    .in_tvalid      (1'b0),
    .in_tlast       (1'b0),
    .out_tdata      (),
    .out_tvalid     (),
    .out_tlast      (),
    .out_tuser      (),
    .tap_valid      (),
    .tap_data       (),
    .tap_bin        (),
    .tap_first      (),
    .tap_last       (),
    .tap_error      (),
    .prm_gain       (16'd0),
    .prm_phase      (16'd0),
    .prm_slope      (16'd0),
    .prm_load       (1'b0),
    .cfg_tap_shift  (4'd0),
    .sts_line_error (),
    .line_count     (),
    .sync_count     (6'd0),
    .sync_load      (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
