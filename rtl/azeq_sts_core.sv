module azeq_sts_core
  import azeq_cfg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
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
  // The acknowledge is compared only once its synchronizer holds a value sampled after the
  // reset, so that a snapshot is never refreshed while the ring may still be copying it.
  logic       ack_sync;
  logic [1:0] settle_q;
  logic       publish_q;
  logic       refresh;

  azeq_sync u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (sts_ack),
    .q     (ack_sync)
  );

  assign refresh = settle_q[1] && (ack_sync == publish_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_q  <= '0;
      publish_q <= 1'b0;
    end else begin
      settle_q  <= {settle_q[0], 1'b1};
      publish_q <= publish_q ^ refresh;
    end
  end

  assign sts_publish = publish_q;

  // snapshot
  // The snapshot has no reset, and its clock gate opens only on a refresh, so a core reset
  // never changes it while the ring may be copying it. The first refresh after a reset
  // loads the cleared status.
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
