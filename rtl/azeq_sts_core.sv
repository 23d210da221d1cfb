module azeq_sts_core
  import azeq_cfg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,

  input  logic [3:0]             line_error,
  input  logic                   align_error,
  input  logic                   burst_error,
  input  logic                   status_clear,

  input  logic [3:1]             fit_skip,
  input  logic [7:0]             fit_count,
  input  logic [15:0]            fit_cycles,
  input  logic [191:0]           prm_set,

  output logic                   sts_publish,
  output logic [STATUS_BITS-1:0] sts_snapshot,
  input  logic                   sts_ack
);

  // sticky bits
  logic [5:0] sticky_q;
  logic [5:0] sticky_set;

  assign sticky_set = {burst_error, align_error, line_error};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~{6{status_clear}}) | sticky_set;
    end
  end

  // handshake
  // The status handshake is cleared by the ring reset (ring_rst_n, synchronized to core_clk),
  // as the ring's side of it is, so a core reset never changes what the ring sees. The
  // publish toggle changes one cycle after a refresh, and only if announce_q, which the core
  // reset clears, still holds it. A core reset that meets the refresh therefore never sends
  // the snapshot that it loaded.
  logic ack_sync;
  logic announce_q;
  logic publish_q;
  logic refresh;

  azeq_sync u_ack_sync (
    .clk   (core_clk),
    .rst_n (ring_rst_n),
    .d     (sts_ack),
    .q     (ack_sync)
  );

  assign refresh = !announce_q && (ack_sync == publish_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      announce_q <= 1'b0;
    end else begin
      announce_q <= refresh;
    end
  end

  always_ff @(posedge core_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      publish_q <= 1'b0;
    end else begin
      publish_q <= publish_q ^ announce_q;
    end
  end

  assign sts_publish = publish_q;

  // snapshot
  // The snapshot has no reset, and its clock gate opens only while no snapshot is in flight.
  logic snapshot_clk;

  azeq_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (refresh),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    sts_snapshot <= {prm_set, fit_cycles, fit_count, fit_skip, sticky_q};
  end

endmodule
