module azeq_ring
  import azeq_cfg_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   core_rst_n,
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
  // The configuration handshake is cleared by the core reset (core_rst_n, synchronized to
  // ring_clk), as the core's side of it is, so a ring reset never changes what the core sees.
  logic ack_sync;
  logic request_sync;
  logic status_sync;

  azeq_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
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

  // configuration transfer
  // The configuration register and status_clear_q have no reset. The publish toggle changes
  // one cycle after the register is loaded, and only if announce_q, which the ring reset
  // clears, still holds the start. A ring reset that meets the load therefore never sends
  // the word. The transfer that a ring reset leaves pending loads the defaults, unless an
  // update copies the shift register in it.
  // A core reset clears the publish toggle and the acknowledge's synchronizer at any time, so
  // every transfer decision reads idle_q, registered a cycle before, and only that register
  // can meet the clear. Without it, a core reset near an edge could load part of the
  // configuration register, or count an update as started that the register never took.
  logic publish_q;
  logic announce_q;
  logic idle_q;
  logic update_pending_q;
  logic resend_pending_q;
  logic in_flight;
  logic update_now;
  logic want_copy;
  logic want_send;
  logic start;
  logic copy;
  logic load;

  assign in_flight  = (publish_q ^ ack_sync) || announce_q;
  assign update_now = ring_update && !ring_capture && !ring_shift && !in_reset;
  assign want_copy  = update_now || update_pending_q;

  // A request is answered only after one idle cycle (idle_q), because the core drops it
  // together with its acknowledge and the two synchronizers may resolve one cycle apart.
  assign want_send = want_copy || resend_pending_q || request_sync;
  assign start     = want_send && idle_q;
  assign copy      = start && want_copy;
  assign load      = copy || (start && resend_pending_q);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      announce_q       <= 1'b0;
      idle_q           <= 1'b0;
      update_pending_q <= 1'b0;
      resend_pending_q <= 1'b1;
    end else begin
      announce_q       <= start;
      idle_q           <= !in_flight && !start;
      update_pending_q <= want_copy && !start;
      resend_pending_q <= resend_pending_q && !start;
    end
  end

  always_ff @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      publish_q <= 1'b0;
    end else begin
      publish_q <= publish_q ^ announce_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load) begin
      status_clear_q <= copy && chain_q[STATUS_CLEAR_BIT];
    end else if (idle_q) begin
      status_clear_q <= 1'b0;
    end
  end

  // configuration register
  logic config_clk;

  azeq_clock_gate u_config_gate (
    .clk         (ring_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (copy) begin
      config_high_q <= chain_q[CONFIG_BITS-1:STATUS_CLEAR_BIT+1];
      config_low_q  <= chain_q[STATUS_CLEAR_BIT-1:0];
    end else begin
      config_high_q <= CONFIG_DEFAULT[CONFIG_BITS-1:STATUS_CLEAR_BIT+1];
      config_low_q  <= CONFIG_DEFAULT[STATUS_CLEAR_BIT-1:0];
    end
  end

  assign cfg_data = {config_high_q, status_clear_q, config_low_q};

  assign cfg_publish = publish_q;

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

  // Until the transfer that a ring reset leaves pending starts, a capture reads the defaults
  // in place of the configuration register, which is loaded with them at that start.
  logic [CONFIG_BITS-1:0] config_read;

  assign config_read = resend_pending_q ? CONFIG_DEFAULT : cfg_data;

  always_ff @(posedge chain_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      chain_q <= '0;
    end else if (ring_capture) begin
      chain_q <= {status_q, config_read};
    end else begin
      chain_q <= {ring_si, chain_q[RING_BITS-1:1]};
    end
  end

  assign ring_so = chain_q[0];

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
