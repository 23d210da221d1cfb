module azeq_cfg_core
  import azeq_cfg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   cfg_publish,
  input  logic [CONFIG_BITS-1:0] cfg_data,
  output logic                   cfg_ack,
  output logic                   cfg_request,

  output logic [3:0]             tap_shift,
  output logic [20:0]            power_threshold,
  output logic [3:0]             smooth_shift,
  output logic                   fit_enable,
  output logic [3:0]             manual_enable,
  output logic [191:0]           manual,
  output logic                   loaded,
  output logic                   status_clear
);

  logic publish_sync;

  azeq_sync u_publish_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_publish),
    .q     (publish_sync)
  );

  // handshake
  // The ring's side of the handshake is cleared by the core reset too, so after a reset
  // nothing is in flight. The request then makes the ring send the configuration again.
  logic ack_q;
  logic request_q;
  logic take;

  assign take = publish_sync ^ ack_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_q        <= 1'b0;
      request_q    <= 1'b1;
      loaded       <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      loaded       <= take;
      status_clear <= take && cfg_data[STATUS_CLEAR_BIT];
      if (take) begin
        ack_q     <= publish_sync;
        request_q <= 1'b0;
      end
    end
  end

  assign cfg_ack     = ack_q;
  assign cfg_request = request_q;

  // Clock gates stay open in reset, so that their registers also take the reset values at a
  // clock edge when the reset is already low as simulation starts.
  logic in_reset;

  assign in_reset = !core_rst_n;

  // configuration register
  logic config_clk;

  azeq_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (take || in_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_shift       <= CONFIG_DEFAULT[TAP_SHIFT_LSB +: 4];
      power_threshold <= CONFIG_DEFAULT[POWER_THRESHOLD_LSB +: 21];
      smooth_shift    <= CONFIG_DEFAULT[SMOOTH_SHIFT_LSB +: 4];
      fit_enable      <= CONFIG_DEFAULT[FIT_ENABLE_BIT];
      manual_enable   <= CONFIG_DEFAULT[MANUAL_ENABLE_LSB +: 4];
      manual          <= CONFIG_DEFAULT[MANUAL_LSB +: 192];
    end else begin
      tap_shift       <= cfg_data[TAP_SHIFT_LSB +: 4];
      power_threshold <= cfg_data[POWER_THRESHOLD_LSB +: 21];
      smooth_shift    <= cfg_data[SMOOTH_SHIFT_LSB +: 4];
      fit_enable      <= cfg_data[FIT_ENABLE_BIT];
      manual_enable   <= cfg_data[MANUAL_ENABLE_LSB +: 4];
      manual          <= cfg_data[MANUAL_LSB +: 192];
    end
  end

endmodule
