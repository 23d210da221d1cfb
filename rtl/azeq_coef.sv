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
  logic [15:0]              ramp;
  logic [15:0]              theta;
  logic [15:0]              gain_held;
  logic [15:0]              theta_delayed;
  logic [15:0]              gain_delayed;
  logic [17:0]              start;
  logic                     negative_real;
  logic                     negative_imag;
  logic signed [13:0]       start_angle;
  logic [17:0]              start_held;
  logic                     negative_real_held;
  logic                     negative_imag_held;
  logic signed [15:0]       angle_turned;
  logic                     first_turn;
  logic signed [13:0]       angle_first;
  logic signed [18:0]       first_real;
  logic signed [18:0]       first_imag;
  logic signed [18:0]       x_first;
  logic signed [18:0]       y_first;
  logic signed [19:0]       x [1:STEPS];
  logic signed [19:0]       y [1:STEPS];
  logic [1:0]               turn [1:STEPS-1];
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

  // Only the phase modulo one turn is needed, so s·f keeps 16 bits, with the sign bit of f
  // taken as -128.
  assign ramp = 16'(slope * 16'(index[6:0])) - (index[7] ? 16'(slope << 7) : 16'd0);

  // The gain only moves at a swap, so it is carried as it is and the start vector is
  // formed one register before the quarter turn.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      gain_held <= '0;
      theta_delayed <= '0;
      gain_delayed <= '0;
    end else begin
      theta <= phase + ramp;
      gain_held <= gain;
      theta_delayed <= theta;
      gain_delayed <= gain_held;
    end
  end

  // The quarter turn and the first iteration only set the signs of (g/K, g/K), which follow
  // from the top three bits of theta.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
      negative_real <= 1'b0;
      negative_imag <= 1'b0;
      start_angle <= '0;
    end else begin
      start <= 18'((32'(gain_delayed) * 32'(INVERSE_GAIN) + 32'd8192) >> 14);
      negative_real <= theta_delayed[15] ^ theta_delayed[14];
      negative_imag <= theta_delayed[15];
      start_angle <= signed'(theta_delayed[13:0]);
    end
  end

  // first stage: iteration 1 on the signed start vector, and the angle for the next stage
  assign angle_turned = start_angle >= 0 ? 16'(start_angle) - arctangent(0) : 16'(start_angle) + arctangent(0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held <= '0;
      negative_real_held <= 1'b0;
      negative_imag_held <= 1'b0;
      first_turn <= 1'b0;
      angle_first <= '0;
    end else begin
      start_held <= start;
      negative_real_held <= negative_real;
      negative_imag_held <= negative_imag;
      first_turn <= angle_turned >= 0;
      angle_first <= 14'(angle_turned >= 0 ? angle_turned - arctangent(1) : angle_turned + arctangent(1));
    end
  end

  assign first_real = negative_real_held ? -signed'({1'b0, start_held}) : signed'({1'b0, start_held});
  assign first_imag = negative_imag_held ? -signed'({1'b0, start_held}) : signed'({1'b0, start_held});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_first <= '0;
      y_first <= '0;
    end else if (first_turn) begin
      x_first <= first_real - (first_imag >>> 1);
      y_first <= first_imag + (first_real >>> 1);
    end else begin
      x_first <= first_real + (first_imag >>> 1);
      y_first <= first_imag - (first_real >>> 1);
    end
  end

  assign x[1] = 20'(x_first);
  assign y[1] = 20'(y_first);
  assign angle[0] = 16'(angle_first);

  // The angle runs one stage ahead of the vector and hands it the two turn directions of each
  // stage, so that no stage holds the angle's carry chains in series with the vector's.
  for (genvar step = 1; step < STEPS; step++) begin : rotation
    localparam int FIRST = 2 * step;
    localparam int SECOND = 2 * step + 1;

    logic signed [15:0] angle_in;
    logic signed [15:0] angle_middle;
    logic signed [19:0] x_middle;
    logic signed [19:0] y_middle;

    assign angle_in = angle[step-1];
    assign angle_middle = angle_in >= 0 ? angle_in - arctangent(FIRST) : angle_in + arctangent(FIRST);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn[step] <= '0;
      end else begin
        turn[step] <= {angle_middle >= 0, angle_in >= 0};
      end
    end

    // The angle left after the last two iterations is not needed. After the iterations up to
    // i the angle lies within plus or minus A_i, so each stage keeps two bits fewer.
    if (step < STEPS - 1) begin : next_angle
      localparam int KEPT = 14 - 2 * step;

      logic signed [KEPT-1:0] angle_kept;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          angle_kept <= '0;
        end else if (angle_middle >= 0) begin
          angle_kept <= KEPT'(angle_middle - arctangent(SECOND));
        end else begin
          angle_kept <= KEPT'(angle_middle + arctangent(SECOND));
        end
      end

      assign angle[step] = 16'(angle_kept);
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

    // Up to six iterations the vector stays below 262,105, the gain of six iterations on the
    // largest start plus the truncation of each iteration, so those registers keep 19 bits.
    localparam int VECTOR = step < 3 ? 19 : 20;

    logic signed [VECTOR-1:0] x_kept;
    logic signed [VECTOR-1:0] y_kept;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_kept <= '0;
        y_kept <= '0;
      end else if (turn[step][1]) begin
        x_kept <= VECTOR'(x_middle - (y_middle >>> SECOND));
        y_kept <= VECTOR'(y_middle + (x_middle >>> SECOND));
      end else begin
        x_kept <= VECTOR'(x_middle + (y_middle >>> SECOND));
        y_kept <= VECTOR'(y_middle - (x_middle >>> SECOND));
      end
    end

    assign x[step+1] = 20'(x_kept);
    assign y[step+1] = 20'(y_kept);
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
