module azeq_fit_compose (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [3:0]   manual_enable,
  input  logic [191:0] manual,
  input  logic [152:0] smoothed,
  output logic [191:0] prm_set,
  output logic         prm_load
);

  localparam logic [47:0] IDENTITY = {16'd0, 16'd0, 16'd16384};

  logic         running;
  logic [4:0]   step;
  logic         publish;
  logic [47:0]  reference;
  logic [191:0] composed;
  logic         product_clk;
  logic         publish_clk;

  assign publish        = running && step[4] && !request;
  assign composed[47:0] = reference;

  // a request restarts the sequence, so no set mixes old and new inputs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running  <= 1'b0;
      step     <= '0;
      prm_load <= 1'b0;
    end else begin
      if (request) begin
        running <= 1'b1;
        step    <= '0;
      end else if (publish) begin
        running <= 1'b0;
      end else if (running) begin
        step <= step + 5'd1;
      end
      prm_load <= publish;
    end
  end

  // Channel 0's set is read from the configuration as it stands. The configuration register
  // changes only at the edge that raises cfg_loaded, and that request restarts the sequence.
  assign reference = manual_enable[0] ? manual[47:0] : IDENTITY;

  // gates stay open in reset, so that a simulation without a reset edge still resets
  // the registers behind them
  azeq_clock_gate u_gate_product (
    .clk         (core_clk),
    .enable      (!core_rst_n || request || (running && !step[4])),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar k = 1; k < 4; k++) begin : g_channel
    logic [50:0] value;
    logic [16:0] gain_rounded;
    logic [15:0] gain;
    logic [15:0] product_high;
    logic [2:0]  product_low;
    logic [16:0] partial;
    logic [18:0] rounded;
    logic [47:0] channel_set;

    // bits 23:7 of each smoothed value, rounded here to the driven 16 bits
    assign value        = smoothed[51*(k - 1) +: 51];
    assign gain_rounded = {1'b0, value[16:1]} + {16'd0, value[0]};
    assign gain         = gain_rounded[16] ? 16'hffff : gain_rounded[15:0];
    assign partial      = {1'b0, product_high} + (gain[step[3:0]] ? {1'b0, reference[15:0]} : 17'd0);

    // gain times the reference gain, one bit of gain per cycle; of the low half
    // only bits 15:13 are kept, which is all that the rounding by 14 bits needs
    always_ff @(posedge product_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        product_high <= '0;
        product_low  <= '0;
      end else if (request) begin
        product_high <= '0;
        product_low  <= '0;
      end else begin
        product_high <= partial[16:1];
        product_low  <= {partial[0], product_low[2:1]};
      end
    end

    assign rounded = {1'b0, product_high, product_low[2:1]} + {18'd0, product_low[0]};

    always_comb begin
      if (manual_enable[k]) begin
        channel_set = manual[48*k +: 48];
      end else begin
        channel_set[15:0]  = (rounded[18:16] != 3'd0) ? 16'hffff : rounded[15:0];
        channel_set[31:16] = value[33:18] + reference[31:16] + {15'd0, value[17]};
        channel_set[47:32] = value[50:35] + reference[47:32] + {15'd0, value[34]};
      end
    end

    assign composed[48*k +: 48] = channel_set;
  end

  azeq_clock_gate u_gate_publish (
    .clk         (core_clk),
    .enable      (!core_rst_n || publish),
    .test_enable (scan_en),
    .gated_clk   (publish_clk)
  );

  always_ff @(posedge publish_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prm_set <= {4{IDENTITY}};
    end else begin
      prm_set <= composed;
    end
  end

  // the configuration changes only with a request
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !request |-> $stable({manual_enable, manual}));

endmodule
