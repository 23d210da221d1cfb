module azeq_fit_cordic (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [25:0] x_in,
  input  logic signed [25:0] y_in,
  input  logic        [15:0] angle_in,
  output logic               done,
  output logic        [15:0] angle,
  output logic signed [25:0] magnitude
);

  logic signed [25:0] x;
  logic signed [25:0] y;
  logic        [15:0] z;
  logic        [2:0]  step;
  logic               active;
  logic               gated_clk;

  logic        [3:0]  even_index;
  logic        [3:0]  odd_index;
  logic signed [25:0] x_middle;
  logic signed [25:0] y_middle;
  logic        [15:0] z_middle;
  logic signed [25:0] x_next;
  logic signed [25:0] y_next;
  logic        [15:0] z_next;

  function automatic logic [15:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      4'd13:   arctangent = 16'd1;
      4'd14:   arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  endfunction

  // two iterations per cycle
  assign even_index = {step, 1'b0};
  assign odd_index  = {step, 1'b1};

  always_comb begin
    if (!y[25]) begin
      x_middle = x + (y >>> even_index);
      y_middle = y - (x >>> even_index);
      z_middle = z + arctangent(even_index);
    end else begin
      x_middle = x - (y >>> even_index);
      y_middle = y + (x >>> even_index);
      z_middle = z - arctangent(even_index);
    end
    if (!y_middle[25]) begin
      x_next = x_middle + (y_middle >>> odd_index);
      y_next = y_middle - (x_middle >>> odd_index);
      z_next = z_middle + arctangent(odd_index);
    end else begin
      x_next = x_middle - (y_middle >>> odd_index);
      y_next = y_middle + (x_middle >>> odd_index);
      z_next = z_middle - arctangent(odd_index);
    end
  end

  // the gate stays open in reset, so that a simulation without a reset edge still
  // resets the registers behind it
  azeq_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || start || active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      x      <= '0;
      y      <= '0;
      z      <= '0;
      step   <= '0;
      active <= 1'b0;
    end else if (start) begin
      if (x_in[25]) begin
        x <= -x_in;
        y <= -y_in;
        z <= {~angle_in[15], angle_in[14:0]};
      end else begin
        x <= x_in;
        y <= y_in;
        z <= angle_in;
      end
      step   <= '0;
      active <= 1'b1;
    end else begin
      x      <= x_next;
      y      <= y_next;
      z      <= z_next;
      step   <= step + 3'd1;
      active <= (step != 3'd7);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done <= 1'b0;
    end else begin
      done <= active && (step == 3'd7) && !start;
    end
  end

  assign angle     = z;
  assign magnitude = x;

endmodule
