module azeq_fit_solve (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic        [23:0] s0,
  input  logic signed [30:0] s1,
  input  logic        [36:0] s2,
  input  logic signed [39:0] t0,
  input  logic signed [45:0] t1,
  input  logic        [31:0] magnitude_sum,
  input  logic        [29:0] power_sum,
  input  logic        [15:0] slope_coarse,
  input  logic        [15:0] phase_coarse,
  output logic               done,
  output logic               gain_ok,
  output logic        [15:0] correction_gain,
  output logic        [15:0] correction_phase,
  output logic        [15:0] correction_slope
);

  typedef enum logic [3:0] {
    IDLE,
    DET_FIRST,
    DET_SECOND,
    SLOPE_FIRST,
    SLOPE_SECOND,
    SLOPE_DIVIDE,
    PHASE_FIRST,
    PHASE_SECOND,
    PHASE_DIVIDE,
    GAIN_PRODUCT,
    GAIN_CHECK,
    GAIN_DIVIDE
  } solve_state_t;

  localparam logic [36:0] GAIN_FACTOR = 37'd107922;

  solve_state_t       state;
  logic               launch;
  logic        [61:0] det;
  logic               negative;

  logic               mac_start;
  logic               mac_clear;
  logic               mac_negate;
  logic signed [45:0] mac_multiplicand;
  logic        [36:0] mac_multiplier;
  logic        [5:0]  mac_length;
  logic               mac_signed;
  logic signed [79:0] accumulator;
  logic               mac_done;

  logic               angle_divide;
  logic               numerator_negative;
  logic        [79:0] dividend_first;
  logic        [79:0] dividend_second;
  logic               divide_start;
  logic        [79:0] dividend;
  logic        [62:0] divisor;
  logic        [16:0] quotient;
  logic               overflow;
  logic               divide_done;
  logic               divide_shift;
  logic        [79:0] divide_shifted;
  logic        [15:0] delta;

  function automatic logic [15:0] rounded_quotient(input logic [16:0] magnitude, input logic saturated, input logic sign);
    if (sign) begin
      if (saturated || (magnitude > 17'd32768)) begin
        rounded_quotient = 16'h8000;
      end else begin
        rounded_quotient = 16'(-magnitude);
      end
    end else begin
      if (saturated || (magnitude > 17'd32767)) begin
        rounded_quotient = 16'h7fff;
      end else begin
        rounded_quotient = magnitude[15:0];
      end
    end
  endfunction

  // det = s0*s2 - s1*s1, then the slope and phase numerators, then Q*107922
  always_comb begin
    mac_clear        = 1'b1;
    mac_negate       = 1'b0;
    mac_multiplicand = '0;
    mac_multiplier   = '0;
    mac_length       = 6'd0;
    mac_signed       = 1'b0;
    case (state)
      DET_FIRST: begin
        mac_multiplicand = 46'(s2);
        mac_multiplier   = 37'(s0);
        mac_length       = 6'd24;
      end
      DET_SECOND: begin
        mac_clear        = 1'b0;
        mac_negate       = 1'b1;
        mac_multiplicand = 46'(s1);
        mac_multiplier   = 37'(unsigned'(s1));
        mac_length       = 6'd31;
        mac_signed       = 1'b1;
      end
      SLOPE_FIRST: begin
        mac_multiplicand = t1;
        mac_multiplier   = 37'(s0);
        mac_length       = 6'd24;
      end
      SLOPE_SECOND: begin
        mac_clear        = 1'b0;
        mac_negate       = 1'b1;
        mac_multiplicand = 46'(t0);
        mac_multiplier   = 37'(unsigned'(s1));
        mac_length       = 6'd31;
        mac_signed       = 1'b1;
      end
      PHASE_FIRST: begin
        mac_multiplicand = 46'(t0);
        mac_multiplier   = s2;
        mac_length       = 6'd37;
      end
      PHASE_SECOND: begin
        mac_clear        = 1'b0;
        mac_negate       = 1'b1;
        mac_multiplicand = t1;
        mac_multiplier   = 37'(unsigned'(s1));
        mac_length       = 6'd31;
        mac_signed       = 1'b1;
      end
      GAIN_PRODUCT: begin
        mac_multiplicand = 46'(power_sum);
        mac_multiplier   = GAIN_FACTOR;
        mac_length       = 6'd17;
      end
      default: begin
      end
    endcase
  end

  assign mac_start    = launch && (state inside {DET_FIRST, DET_SECOND, SLOPE_FIRST, SLOPE_SECOND, PHASE_FIRST, PHASE_SECOND, GAIN_PRODUCT});
  assign divide_start = launch && (state inside {SLOPE_DIVIDE, PHASE_DIVIDE, GAIN_DIVIDE});
  assign angle_divide = (state != GAIN_DIVIDE);

  // an angle term divides 2|num| + det by 2 det, which rounds half away from zero;
  // for a negative numerator 2|num| is formed as 2*~num + 1 with a carry in of 1
  assign numerator_negative = accumulator[79];

  always_comb begin
    if (!angle_divide) begin
      dividend_first  = accumulator;
      dividend_second = {47'd0, magnitude_sum, 1'b0};
      divisor         = {29'd0, magnitude_sum, 2'b00};
    end else if (numerator_negative) begin
      dividend_first  = {~accumulator[78:0], 1'b1};
      dividend_second = {18'd0, det};
      divisor         = {det, 1'b0};
    end else begin
      dividend_first  = {accumulator[78:0], 1'b0};
      dividend_second = {18'd0, det};
      divisor         = {det, 1'b0};
    end
  end

  assign dividend = dividend_first + dividend_second + 80'(angle_divide && numerator_negative);
  assign delta    = rounded_quotient(quotient, overflow, negative);

  azeq_fit_mac u_mac (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .start             (mac_start),
    .clear             (mac_clear),
    .negate            (mac_negate),
    .multiplicand      (mac_multiplicand),
    .multiplier        (mac_multiplier),
    .length            (mac_length),
    .signed_multiplier (mac_signed),
    .load              (divide_start),
    .load_value        (dividend),
    .shift             (divide_shift),
    .shifted           (divide_shifted),
    .accumulator       (accumulator),
    .done              (mac_done)
  );

  azeq_fit_divider u_divider (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .start      (divide_start),
    .value      (accumulator),
    .divisor    (divisor),
    .shift      (divide_shift),
    .shifted    (divide_shifted),
    .quotient   (quotient),
    .overflow   (overflow),
    .done       (divide_done)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state            <= IDLE;
      launch           <= 1'b0;
      det              <= '0;
      negative         <= 1'b0;
      done             <= 1'b0;
      gain_ok          <= 1'b0;
      correction_gain  <= '0;
      correction_phase <= '0;
      correction_slope <= '0;
    end else begin
      launch <= 1'b0;
      done   <= 1'b0;
      if (divide_start) begin
        negative <= numerator_negative;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state  <= DET_FIRST;
            launch <= 1'b1;
          end
        end
        DET_FIRST: begin
          if (mac_done) begin
            state  <= DET_SECOND;
            launch <= 1'b1;
          end
        end
        DET_SECOND: begin
          if (mac_done) begin
            det    <= accumulator[61:0];
            state  <= SLOPE_FIRST;
            launch <= 1'b1;
          end
        end
        SLOPE_FIRST: begin
          if (mac_done) begin
            state  <= SLOPE_SECOND;
            launch <= 1'b1;
          end
        end
        SLOPE_SECOND: begin
          if (mac_done) begin
            state  <= SLOPE_DIVIDE;
            launch <= 1'b1;
          end
        end
        SLOPE_DIVIDE: begin
          if (divide_done) begin
            correction_slope <= 16'(16'd0 - (slope_coarse + delta));
            state            <= PHASE_FIRST;
            launch           <= 1'b1;
          end
        end
        PHASE_FIRST: begin
          if (mac_done) begin
            state  <= PHASE_SECOND;
            launch <= 1'b1;
          end
        end
        PHASE_SECOND: begin
          if (mac_done) begin
            state  <= PHASE_DIVIDE;
            launch <= 1'b1;
          end
        end
        PHASE_DIVIDE: begin
          if (divide_done) begin
            correction_phase <= 16'(16'd0 - (phase_coarse + delta));
            state            <= GAIN_PRODUCT;
            launch           <= 1'b1;
          end
        end
        GAIN_PRODUCT: begin
          if (mac_done) begin
            state <= GAIN_CHECK;
          end
        end
        GAIN_CHECK: begin
          gain_ok <= ({magnitude_sum, 18'd0} >= 50'(accumulator));
          state   <= GAIN_DIVIDE;
          launch  <= 1'b1;
        end
        GAIN_DIVIDE: begin
          if (divide_done) begin
            if (overflow || quotient[16]) begin
              correction_gain <= 16'hffff;
            end else begin
              correction_gain <= quotient[15:0];
            end
            done  <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
