module azeq_chan (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,

  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  output logic [7:0]  out_tuser,

  output logic        tap_valid,
  output logic [15:0] tap_data,
  output logic [7:0]  tap_bin,
  output logic        tap_first,
  output logic        tap_last,
  output logic        tap_error,

  input  logic [15:0] prm_gain,
  input  logic [15:0] prm_phase,
  input  logic [15:0] prm_slope,
  input  logic        prm_load,

  input  logic [3:0]  cfg_tap_shift,
  output logic        sts_line_error,

  output logic [5:0]  line_count,
  input  logic [5:0]  sync_count,
  input  logic        sync_load,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

endmodule
