`timescale 1ns/1ps

module scan_shift_top_tb;

  logic        clk;
  logic [25:0] scan_in;
  logic [25:0] scan_out;

  scan_shift_driver #(.CHAINS(26)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // both clocks shift together at the tester's rate, resets held inactive
  azeq_top dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .in0_tdata    (32'd0),
    .in0_tvalid   (1'b0),
    .in0_tlast    (1'b0),
    .in1_tdata    (32'd0),
    .in1_tvalid   (1'b0),
    .in1_tlast    (1'b0),
    .in2_tdata    (32'd0),
    .in2_tvalid   (1'b0),
    .in2_tlast    (1'b0),
    .in3_tdata    (32'd0),
    .in3_tvalid   (1'b0),
    .in3_tlast    (1'b0),
    .out0_tdata   (),
    .out0_tvalid  (),
    .out0_tlast   (),
    .out0_tuser   (),
    .out1_tdata   (),
    .out1_tvalid  (),
    .out1_tlast   (),
    .out1_tuser   (),
    .out2_tdata   (),
    .out2_tvalid  (),
    .out2_tlast   (),
    .out2_tuser   (),
    .out3_tdata   (),
    .out3_tvalid  (),
    .out3_tlast   (),
    .out3_tuser   (),
    .ring_clk     (clk),
    .ring_rst_n   (1'b1),
    .ring_si      (1'b0),
    .ring_so      (),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
