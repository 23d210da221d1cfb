module azeq_twiddle #(
  parameter int PAIR = 1,
  parameter int WIDTH = 14,
  parameter int POSITION_WIDTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  input  logic [1:0]              in_tag,
  input  logic [9-2*PAIR:0]       in_position,
  output logic signed [WIDTH:0]   out_real,
  output logic signed [WIDTH:0]   out_imag,
  output logic [1:0]              out_tag,
  output logic [POSITION_WIDTH-1:0] out_position
);

  localparam int DATA_WIDTH = WIDTH + 1;
  localparam int PART_WIDTH = DATA_WIDTH + 9;
  localparam int SUM_WIDTH = WIDTH + 16;

  // A twiddle has |c| + |d| of at most 23170, so the rounded product stays within
  // 1.415 times the largest input and never needs the saturation to WIDTH + 1 bits.
  function automatic logic signed [WIDTH:0] reduce(input logic signed [SUM_WIDTH-1:0] value);
    return (WIDTH+1)'((value + SUM_WIDTH'(8192)) >>> 14);
  endfunction

  function automatic logic signed [PART_WIDTH-1:0] high(input logic signed [DATA_WIDTH-1:0] data,
                                                       input logic signed [7:0] upper);
    return data * upper;
  endfunction

  function automatic logic signed [PART_WIDTH-1:0] low(input logic signed [DATA_WIDTH-1:0] data,
                                                      input logic [7:0] lower);
    return data * signed'({1'b0, lower});
  endfunction

  logic [1:0]                   turns;
  logic [31:0]                  twiddle;
  logic signed [15:0]           twiddle_real;
  logic signed [15:0]           twiddle_imag;
  logic signed [WIDTH-1:0]      data_real;
  logic signed [WIDTH-1:0]      data_imag;
  logic signed [DATA_WIDTH-1:0] data_sum;
  logic signed [15:0]           factor_real;
  logic signed [15:0]           factor_difference;
  logic signed [15:0]           factor_sum;
  logic [1:0]                   tag_1;
  logic signed [PART_WIDTH-1:0] part_real_high;
  logic signed [PART_WIDTH-1:0] part_imag_high;
  logic signed [PART_WIDTH-1:0] part_real_low;
  logic signed [PART_WIDTH-1:0] part_imag_low;
  logic [1:0]                   tag_2;
  logic signed [SUM_WIDTH-1:0]  sum_real;
  logic signed [SUM_WIDTH-1:0]  sum_imag;

  azeq_twiddle_rom #(
    .PAIR (PAIR)
  ) u_rom (
    .position (in_position),
    .turns    (turns),
    .twiddle  (twiddle)
  );

  // the table's first-quadrant twiddle times (-j)^turns
  always_comb begin
    case (turns)
      2'd1: begin
        twiddle_real = signed'(twiddle[15:0]);
        twiddle_imag = -signed'(twiddle[31:16]);
      end
      2'd2: begin
        twiddle_real = -signed'(twiddle[31:16]);
        twiddle_imag = -signed'(twiddle[15:0]);
      end
      default: begin
        twiddle_real = signed'(twiddle[31:16]);
        twiddle_imag = signed'(twiddle[15:0]);
      end
    endcase
  end

  // The product takes three multipliers: with data a + jb and twiddle c + jd,
  // ac - bd = c(a + b) - b(c + d) and ad + bc = c(a + b) + a(d - c).
  // |c + d| and |d - c| stay below 23171, so both fit 16 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_real <= '0;
      data_imag <= '0;
      data_sum <= '0;
      factor_real <= '0;
      factor_difference <= '0;
      factor_sum <= '0;
      tag_1 <= '0;
    end else begin
      data_real <= in_real;
      data_imag <= in_imag;
      data_sum <= DATA_WIDTH'(in_real) + DATA_WIDTH'(in_imag);
      factor_real <= twiddle_real;
      factor_difference <= twiddle_imag - twiddle_real;
      factor_sum <= twiddle_real + twiddle_imag;
      tag_1 <= in_tag;
    end
  end

  // Each twiddle term is split into a signed upper byte and an unsigned lower byte, whose
  // products are added a stage later, because a full product does not fit one period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_real_high <= '0;
      part_imag_high <= '0;
      part_real_low <= '0;
      part_imag_low <= '0;
      tag_2 <= '0;
    end else begin
      part_real_high <= high(data_sum, factor_real[15:8]) - high(DATA_WIDTH'(data_imag), factor_sum[15:8]);
      part_imag_high <= high(data_sum, factor_real[15:8]) + high(DATA_WIDTH'(data_real), factor_difference[15:8]);
      part_real_low <= low(data_sum, factor_real[7:0]) - low(DATA_WIDTH'(data_imag), factor_sum[7:0]);
      part_imag_low <= low(data_sum, factor_real[7:0]) + low(DATA_WIDTH'(data_real), factor_difference[7:0]);
      tag_2 <= tag_1;
    end
  end

  assign sum_real = (SUM_WIDTH'(part_real_high) <<< 8) + SUM_WIDTH'(part_real_low);
  assign sum_imag = (SUM_WIDTH'(part_imag_high) <<< 8) + SUM_WIDTH'(part_imag_low);

  // rounded product with guard bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_real <= '0;
      out_imag <= '0;
      out_tag <= '0;
      out_position <= '0;
    end else begin
      out_real <= reduce(sum_real);
      out_imag <= reduce(sum_imag);
      out_tag <= tag_2;
      out_position <= tag_2[1] ? '0 : out_position + POSITION_WIDTH'(1);
    end
  end

endmodule
