module azeq_fit_state (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic         commit,
  input  logic [1:0]   channel,
  input  logic         fitted,
  input  logic [15:0]  gain,
  input  logic [15:0]  phase,
  input  logic [15:0]  slope,
  input  logic [3:0]   smooth_shift,
  output logic [152:0] smoothed,
  output logic [3:1]   fitted_flags
);

  localparam logic [23:0] IDENTITY_GAIN = 24'd4194304;

  logic [71:0]        state_value [3];
  logic [47:0]        result [3];

  logic [71:0]        current;
  logic [47:0]        target;
  logic signed [24:0] gain_step;
  logic signed [23:0] phase_step;
  logic signed [23:0] slope_step;
  logic signed [24:0] gain_shifted;
  logic signed [23:0] phase_shifted;
  logic signed [23:0] slope_shifted;
  logic [71:0]        updated;

  // one shared smoothing step, for the channel being committed
  always_comb begin
    case (channel)
      2'd1: begin
        current = state_value[0];
        target  = result[0];
      end
      2'd2: begin
        current = state_value[1];
        target  = result[1];
      end
      default: begin
        current = state_value[2];
        target  = result[2];
      end
    endcase
  end

  assign gain_step     = $signed({1'b0, target[15:0], 8'd0}) - $signed({1'b0, current[23:0]});
  assign phase_step    = $signed({target[31:16], 8'd0} - current[47:24]);
  assign slope_step    = $signed({target[47:32], 8'd0} - current[71:48]);
  assign gain_shifted  = gain_step >>> smooth_shift;
  assign phase_shifted = phase_step >>> smooth_shift;
  assign slope_shifted = slope_step >>> smooth_shift;

  assign updated[23:0]  = 24'({1'b0, current[23:0]} + gain_shifted);
  assign updated[47:24] = current[47:24] + phase_shifted;
  assign updated[71:48] = current[71:48] + slope_shifted;

  // Results wait here until all three channels are fitted, so that the state changes at once.
  // Channel 3 is solved last, and its result and fitted flag still stand at the inputs when it
  // is committed, since the solver and the neighbour pass start again only with the next fit.
  for (genvar k = 0; k < 3; k++) begin : g_channel
    logic        state_clk;
    logic [47:0] result_value;
    logic        result_fitted;
    logic [71:0] value;

    if (k < 2) begin : g_result
      logic result_clk;

      // gates stay open in reset, so that a simulation without a reset edge still resets
      // the registers behind them
      azeq_clock_gate u_gate_result (
        .clk         (core_clk),
        .enable      (!core_rst_n || (write && (channel == 2'(k + 1)))),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
      );

      always_ff @(posedge result_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          result_value  <= '0;
          result_fitted <= 1'b0;
        end else begin
          result_value  <= {slope, phase, gain};
          result_fitted <= fitted;
        end
      end
    end else begin : g_last
      assign result_value  = {slope, phase, gain};
      assign result_fitted = fitted;
    end

    azeq_clock_gate u_gate_state (
      .clk         (core_clk),
      .enable      (!core_rst_n || (commit && (channel == 2'(k + 1)) && result_fitted)),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= {48'd0, IDENTITY_GAIN};
      end else begin
        value <= updated;
      end
    end

    assign result[k]             = result_value;
    assign state_value[k]        = value;
    assign smoothed[51*k +: 51]  = {value[71:55], value[47:31], value[23:7]};
    assign fitted_flags[k + 1]   = result_fitted;
  end

  // channel 3's result holds from its write through the commits
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    commit |-> $stable({slope, phase, gain, fitted}));

endmodule
