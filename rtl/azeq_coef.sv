module azeq_coef (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               scan_en,
  input  logic [7:0]         position,
  input  logic               first,
  input  logic               burst,
  input  logic [15:0]        pending_gain,
  input  logic [15:0]        pending_phase,
  input  logic [15:0]        pending_slope,
  output logic signed [17:0] coef_real,
  output logic signed [17:0] coef_imag
);

  localparam int STEPS = 7;
  localparam logic [15:0] INVERSE_GAIN = 16'd39797;

  function automatic logic signed [15:0] arctangent(input int index);
    case (index)
      0: return 16'sd8192;
      1: return 16'sd4836;
      2: return 16'sd2555;
      3: return 16'sd1297;
      4: return 16'sd651;
      5: return 16'sd326;
      6: return 16'sd163;
      7: return 16'sd81;
      8: return 16'sd41;
      9: return 16'sd20;
      10: return 16'sd10;
      11: return 16'sd5;
      12: return 16'sd3;
      default: return 16'sd1;
    endcase
  endfunction

  logic                     clk;
  logic                     swap;
  logic [15:0]              gain;
  logic [15:0]              phase;
  logic [15:0]              slope;
  logic [7:0]               index;
  logic [15:0]              slope_low_product;
  logic [11:0]              slope_high_product;
  logic [15:0]              phase_held;
  logic [23:0]              gain_high_product;
  logic [23:0]              gain_low_product;
  logic [15:0]              theta;
  logic [31:0]              gain_product;
  logic [17:0]              start;
  logic [1:0]               quadrant;
  logic signed [15:0]       start_angle;
  logic signed [19:0]       x [STEPS+1];
  logic signed [19:0]       y [STEPS+1];
  logic [1:0]               turn [STEPS];
  logic signed [15:0]       angle [STEPS-1];

  azeq_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // parameter swap at the first bin of a line with count 0
  assign swap = first & burst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 16'd16384;
      phase <= '0;
      slope <= '0;
      index <= '0;
    end else begin
      if (swap) begin
        gain <= pending_gain;
        phase <= pending_phase;
        slope <= pending_slope;
      end
      index <= {position[0], position[1], position[2], position[3], position[4], position[5], position[6], position[7]};
    end
  end

  // Only the phase modulo one turn is needed, so the slope product keeps 16 bits of the
  // lower nibble and 12 bits of the signed upper nibble of f.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_low_product <= '0;
      slope_high_product <= '0;
      phase_held <= '0;
      gain_high_product <= '0;
      gain_low_product <= '0;
    end else begin
      slope_low_product <= slope * {12'd0, index[3:0]};
      slope_high_product <= slope[11:0] * {{8{index[7]}}, index[7:4]};
      phase_held <= phase;
      gain_high_product <= gain[15:8] * INVERSE_GAIN;
      gain_low_product <= gain[7:0] * INVERSE_GAIN;
    end
  end

  // phase and gain sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      gain_product <= '0;
    end else begin
      theta <= phase_held + slope_low_product + {slope_high_product, 4'd0};
      gain_product <= {gain_high_product, 8'd0} + {8'd0, gain_low_product};
    end
  end

  // start vector g/K and quadrant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
      quadrant <= '0;
      start_angle <= '0;
    end else begin
      start <= 18'((gain_product + 32'd8192) >> 14);
      quadrant <= theta[15:14] + {1'b0, theta[13]};
      start_angle <= signed'({theta[13], theta[13], theta[13:0]});
    end
  end

  // quarter turns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x[0] <= '0;
      y[0] <= '0;
    end else begin
      case (quadrant)
        2'd0: begin
          x[0] <= signed'({2'd0, start});
          y[0] <= '0;
        end
        2'd1: begin
          x[0] <= '0;
          y[0] <= signed'({2'd0, start});
        end
        2'd2: begin
          x[0] <= -signed'({2'd0, start});
          y[0] <= '0;
        end
        default: begin
          x[0] <= '0;
          y[0] <= -signed'({2'd0, start});
        end
      endcase
    end
  end

  // The angle runs one stage ahead of the vector and hands it the two turn directions of each
  // stage, so that no stage holds the angle's carry chains in series with the vector's.
  for (genvar step = 0; step < STEPS; step++) begin : rotation
    localparam int FIRST = 2 * step;
    localparam int SECOND = 2 * step + 1;

    logic signed [15:0] angle_in;
    logic signed [15:0] angle_middle;
    logic signed [19:0] x_middle;
    logic signed [19:0] y_middle;

    if (step == 0) begin : from_quadrant
      assign angle_in = start_angle;
    end else begin : from_angle
      assign angle_in = angle[step-1];
    end

    assign angle_middle = angle_in >= 0 ? angle_in - arctangent(FIRST) : angle_in + arctangent(FIRST);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn[step] <= '0;
      end else begin
        turn[step] <= {angle_middle >= 0, angle_in >= 0};
      end
    end

    // the angle left after the last two iterations is not needed
    if (step < STEPS - 1) begin : next_angle
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          angle[step] <= '0;
        end else if (angle_middle >= 0) begin
          angle[step] <= angle_middle - arctangent(SECOND);
        end else begin
          angle[step] <= angle_middle + arctangent(SECOND);
        end
      end
    end

    always_comb begin
      if (turn[step][0]) begin
        x_middle = x[step] - (y[step] >>> FIRST);
        y_middle = y[step] + (x[step] >>> FIRST);
      end else begin
        x_middle = x[step] + (y[step] >>> FIRST);
        y_middle = y[step] - (x[step] >>> FIRST);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x[step+1] <= '0;
        y[step+1] <= '0;
      end else if (turn[step][1]) begin
        x[step+1] <= x_middle - (y_middle >>> SECOND);
        y[step+1] <= y_middle + (x_middle >>> SECOND);
      end else begin
        x[step+1] <= x_middle + (y_middle >>> SECOND);
        y[step+1] <= y_middle - (x_middle >>> SECOND);
      end
    end
  end

  // coefficient at Q2.14
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_real <= '0;
      coef_imag <= '0;
    end else begin
      coef_real <= 18'((x[STEPS] + 20'sd2) >>> 2);
      coef_imag <= 18'((y[STEPS] + 20'sd2) >>> 2);
    end
  end

endmodule
