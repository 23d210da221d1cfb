module azeq_top (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] in0_tdata,
  input  logic        in0_tvalid,
  input  logic        in0_tlast,
  input  logic [31:0] in1_tdata,
  input  logic        in1_tvalid,
  input  logic        in1_tlast,
  input  logic [31:0] in2_tdata,
  input  logic        in2_tvalid,
  input  logic        in2_tlast,
  input  logic [31:0] in3_tdata,
  input  logic        in3_tvalid,
  input  logic        in3_tlast,

  output logic [31:0] out0_tdata,
  output logic        out0_tvalid,
  output logic        out0_tlast,
  output logic [7:0]  out0_tuser,
  output logic [31:0] out1_tdata,
  output logic        out1_tvalid,
  output logic        out1_tlast,
  output logic [7:0]  out1_tuser,
  output logic [31:0] out2_tdata,
  output logic        out2_tvalid,
  output logic        out2_tlast,
  output logic [7:0]  out2_tuser,
  output logic [31:0] out3_tdata,
  output logic        out3_tvalid,
  output logic        out3_tlast,
  output logic [7:0]  out3_tuser,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [25:0] scan_in,
  output logic [25:0] scan_out
);

endmodule
