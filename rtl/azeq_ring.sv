module azeq_ring
  import azeq_cfg_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,

  input  logic                   ring_si,
  output logic                   ring_so,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,

  output logic                   cfg_publish,
  output logic [CONFIG_BITS-1:0] cfg_data,
  input  logic                   cfg_ack,
  input  logic                   cfg_request,

  input  logic                   sts_publish,
  input  logic [STATUS_BITS-1:0] sts_snapshot,
  output logic                   sts_ack
);

  logic [RING_BITS-1:0]   chain_q;
  logic [CONFIG_BITS-1:STATUS_CLEAR_BIT+1] config_high_q;
  logic [STATUS_CLEAR_BIT-1:0]             config_low_q;
  logic [STATUS_BITS-1:0] status_q;
  logic                   status_clear_q;

  // core handshakes
  logic ack_sync;
  logic request_sync;
  logic status_sync;

  azeq_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  azeq_sync u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_request),
    .q     (request_sync)
  );

  azeq_sync u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (sts_publish),
    .q     (status_sync)
  );

  // Clock gates stay open in reset, so that their registers also take the reset values at a
  // clock edge when the reset is already low as simulation starts.
  logic in_reset;

  assign in_reset = !ring_rst_n;

  // shift register
  logic chain_enable;
  logic chain_clk;

  assign chain_enable = ring_capture || ring_shift || in_reset;

  azeq_clock_gate u_chain_gate (
    .clk         (ring_clk),
    .enable      (chain_enable),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      chain_q <= '0;
    end else if (ring_capture) begin
      chain_q <= {status_q, cfg_data};
    end else begin
      chain_q <= {ring_si, chain_q[RING_BITS-1:1]};
    end
  end

  assign ring_so = chain_q[0];

  // configuration transfer
  logic publish_q;
  logic update_pending_q;
  logic resend_pending_q;
  logic quiet_q;
  logic in_flight;
  logic update_now;
  logic want_copy;
  logic want_send;
  logic start;
  logic copy;

  assign in_flight  = publish_q ^ ack_sync;
  assign update_now = ring_update && !ring_capture && !ring_shift;
  assign want_copy  = update_now || update_pending_q;

  // A request is answered only after one idle cycle, because the core drops it together with
  // its acknowledge and the two synchronizers may resolve one cycle apart.
  assign want_send = want_copy || resend_pending_q || (request_sync && quiet_q);
  assign start     = want_send && !in_flight;
  assign copy      = start && want_copy;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      publish_q        <= 1'b0;
      update_pending_q <= 1'b0;
      resend_pending_q <= 1'b1;
      quiet_q          <= 1'b0;
      status_clear_q   <= 1'b0;
    end else begin
      publish_q        <= publish_q ^ start;
      update_pending_q <= want_copy && in_flight;
      resend_pending_q <= resend_pending_q && !start;
      quiet_q          <= !in_flight;
      if (copy) begin
        status_clear_q <= chain_q[STATUS_CLEAR_BIT];
      end else if (!in_flight) begin
        status_clear_q <= 1'b0;
      end
    end
  end

  // configuration register
  logic config_clk;

  azeq_clock_gate u_config_gate (
    .clk         (ring_clk),
    .enable      (copy || in_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_high_q <= CONFIG_DEFAULT[CONFIG_BITS-1:STATUS_CLEAR_BIT+1];
      config_low_q  <= CONFIG_DEFAULT[STATUS_CLEAR_BIT-1:0];
    end else begin
      config_high_q <= chain_q[CONFIG_BITS-1:STATUS_CLEAR_BIT+1];
      config_low_q  <= chain_q[STATUS_CLEAR_BIT-1:0];
    end
  end

  assign cfg_data = {config_high_q, status_clear_q, config_low_q};

  assign cfg_publish = publish_q;

  // status register
  logic status_ack_q;
  logic status_change;
  logic status_clk;

  assign status_change = status_sync ^ status_ack_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack_q <= 1'b0;
    end else begin
      status_ack_q <= status_sync;
    end
  end

  azeq_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_change || in_reset),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= sts_snapshot;
    end
  end

  assign sts_ack = status_ack_q;

endmodule
