module azeq_fft (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic signed [11:0] in_real,
  input  logic signed [11:0] in_imag,
  input  logic [1:0]         in_tag,
  input  logic               in_block,
  input  logic               good_end,
  output logic [7:0]         ahead_position,
  output logic               ahead_first,
  output logic               ahead_burst,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_burst,
  output logic               out_good,
  output logic [7:0]         out_position
);

  logic               front_clk;
  logic               middle_clk;
  logic               back_clk;
  logic               memory_enable;

  logic [7:0]         write_address_1;
  logic [31:0]        write_data_1;
  logic [7:0]         read_address_1;
  logic [31:0]        read_data_1;
  logic [7:0]         write_address_2;
  logic [31:0]        write_data_2;
  logic [7:0]         read_address_2;
  logic [31:0]        read_data_2;

  logic signed [12:0] stage1_real;
  logic signed [12:0] stage1_imag;
  logic [1:0]         stage1_tag;
  logic signed [13:0] stage2_real;
  logic signed [13:0] stage2_imag;
  logic [1:0]         stage2_tag;
  logic [7:0]         stage2_position;
  logic signed [14:0] twiddle1_real;
  logic signed [14:0] twiddle1_imag;
  logic [1:0]         twiddle1_tag;
  logic signed [14:0] stage3_real;
  logic signed [14:0] stage3_imag;
  logic [1:0]         stage3_tag;
  logic signed [15:0] stage4_real;
  logic signed [15:0] stage4_imag;
  logic [1:0]         stage4_tag;
  logic [5:0]         stage4_position;
  logic signed [16:0] twiddle2_real;
  logic signed [16:0] twiddle2_imag;
  logic [1:0]         twiddle2_tag;
  logic signed [15:0] stage5_real;
  logic signed [15:0] stage5_imag;
  logic [1:0]         ahead_tag;
  logic signed [15:0] stage6_real;
  logic signed [15:0] stage6_imag;
  logic [1:0]         stage6_tag;
  logic [3:0]         stage6_position;
  logic signed [16:0] twiddle3_real;
  logic signed [16:0] twiddle3_imag;
  logic [1:0]         twiddle3_tag;
  logic signed [15:0] stage7_real;
  logic signed [15:0] stage7_imag;
  logic [1:0]         stage7_tag;
  logic [1:0]         stage7_position;
  logic [1:0]         stage8_tag;
  logic [16:0]        good_delay;
  logic               line_good;
  logic               line_burst;

  // the lower bits of these positions only feed the counters that produce them
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]         stage1_position;
  logic [5:0]         twiddle1_position;
  logic [5:0]         stage3_position;
  logic [3:0]         twiddle2_position;
  logic [1:0]         twiddle3_position;
  /* verilator lint_on UNUSEDSIGNAL */

  // clock gates by region
  azeq_clock_gate u_clock_gate_front (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  azeq_clock_gate u_clock_gate_middle (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  azeq_clock_gate u_clock_gate_back (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // The macros run on the free clock and are enabled only in advance cycles, so that a stall
  // leaves DOUT holding the word that the capture register still has to take.
  assign memory_enable = advance & ~scan_en & ~test_mode;

  azeq_sram_2p256x32 u_delay128 (
    .clk     (core_clk),
    .rd_en   (memory_enable),
    .rd_addr (read_address_1),
    .rd_data (read_data_1),
    .wr_en   (memory_enable),
    .wr_addr (write_address_1),
    .wr_data (write_data_1)
  );

  azeq_sram_2p256x32 u_delay64 (
    .clk     (core_clk),
    .rd_en   (memory_enable),
    .rd_addr (read_address_2),
    .rd_data (read_data_2),
    .wr_en   (memory_enable),
    .wr_addr (write_address_2),
    .wr_data (write_data_2)
  );

  // stages 1 and 2
  azeq_fft_stage_memory #(
    .STAGE     (1),
    .IN_WIDTH  (12),
    .OUT_WIDTH (13),
    .SHIFT     (0),
    .ROTATE    (1'b0)
  ) u_stage1 (
    .clk           (front_clk),
    .rst_n         (rst_n),
    .in_real       (in_real),
    .in_imag       (in_imag),
    .in_tag        (in_tag),
    .in_block      (in_block),
    .write_address (write_address_1),
    .write_data    (write_data_1),
    .read_address  (read_address_1),
    .read_data     (read_data_1),
    .out_real      (stage1_real),
    .out_imag      (stage1_imag),
    .out_tag       (stage1_tag),
    .out_position  (stage1_position)
  );

  azeq_fft_stage_memory #(
    .STAGE     (2),
    .IN_WIDTH  (13),
    .OUT_WIDTH (14),
    .SHIFT     (0),
    .ROTATE    (1'b1)
  ) u_stage2 (
    .clk           (front_clk),
    .rst_n         (rst_n),
    .in_real       (stage1_real),
    .in_imag       (stage1_imag),
    .in_tag        (stage1_tag),
    .in_block      (stage1_position[7:6]),
    .write_address (write_address_2),
    .write_data    (write_data_2),
    .read_address  (read_address_2),
    .read_data     (read_data_2),
    .out_real      (stage2_real),
    .out_imag      (stage2_imag),
    .out_tag       (stage2_tag),
    .out_position  (stage2_position)
  );

  // first twiddle, stages 3 and 4
  azeq_twiddle #(
    .PAIR           (1),
    .WIDTH          (14),
    .POSITION_WIDTH (6)
  ) u_twiddle1 (
    .clk          (middle_clk),
    .rst_n        (rst_n),
    .in_real      (stage2_real),
    .in_imag      (stage2_imag),
    .in_tag       (stage2_tag),
    .in_position  (stage2_position),
    .out_real     (twiddle1_real),
    .out_imag     (twiddle1_imag),
    .out_tag      (twiddle1_tag),
    .out_position (twiddle1_position)
  );

  azeq_fft_stage #(
    .STAGE          (3),
    .IN_WIDTH       (15),
    .OUT_WIDTH      (15),
    .SHIFT          (1),
    .ROTATE         (1'b0),
    .POSITION_WIDTH (6),
    .BANKS          (4)
  ) u_stage3 (
    .clk          (middle_clk),
    .free_clk     (core_clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .in_real      (twiddle1_real),
    .in_imag      (twiddle1_imag),
    .in_tag       (twiddle1_tag),
    .in_block     (twiddle1_position[5]),
    .out_real     (stage3_real),
    .out_imag     (stage3_imag),
    .out_tag      (stage3_tag),
    .out_position (stage3_position)
  );

  azeq_fft_stage #(
    .STAGE          (4),
    .IN_WIDTH       (15),
    .OUT_WIDTH      (16),
    .SHIFT          (0),
    .ROTATE         (1'b1),
    .POSITION_WIDTH (6),
    .BANKS          (4)
  ) u_stage4 (
    .clk          (middle_clk),
    .free_clk     (core_clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .in_real      (stage3_real),
    .in_imag      (stage3_imag),
    .in_tag       (stage3_tag),
    .in_block     (stage3_position[5:4]),
    .out_real     (stage4_real),
    .out_imag     (stage4_imag),
    .out_tag      (stage4_tag),
    .out_position (stage4_position)
  );

  // second twiddle, stages 5 and 6
  azeq_twiddle #(
    .PAIR           (2),
    .WIDTH          (16),
    .POSITION_WIDTH (4)
  ) u_twiddle2 (
    .clk          (back_clk),
    .rst_n        (rst_n),
    .in_real      (stage4_real),
    .in_imag      (stage4_imag),
    .in_tag       (stage4_tag),
    .in_position  (stage4_position),
    .out_real     (twiddle2_real),
    .out_imag     (twiddle2_imag),
    .out_tag      (twiddle2_tag),
    .out_position (twiddle2_position)
  );

  azeq_fft_stage #(
    .STAGE          (5),
    .IN_WIDTH       (17),
    .OUT_WIDTH      (16),
    .SHIFT          (2),
    .ROTATE         (1'b0),
    .POSITION_WIDTH (8),
    .BANKS          (2)
  ) u_stage5 (
    .clk          (back_clk),
    .free_clk     (core_clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .in_real      (twiddle2_real),
    .in_imag      (twiddle2_imag),
    .in_tag       (twiddle2_tag),
    .in_block     (twiddle2_position[3]),
    .out_real     (stage5_real),
    .out_imag     (stage5_imag),
    .out_tag      (ahead_tag),
    .out_position (ahead_position)
  );

  azeq_fft_stage #(
    .STAGE          (6),
    .IN_WIDTH       (16),
    .OUT_WIDTH      (16),
    .SHIFT          (1),
    .ROTATE         (1'b1),
    .POSITION_WIDTH (4),
    .BANKS          (1)
  ) u_stage6 (
    .clk          (back_clk),
    .free_clk     (core_clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .in_real      (stage5_real),
    .in_imag      (stage5_imag),
    .in_tag       (ahead_tag),
    .in_block     (ahead_position[3:2]),
    .out_real     (stage6_real),
    .out_imag     (stage6_imag),
    .out_tag      (stage6_tag),
    .out_position (stage6_position)
  );

  // third twiddle, stages 7 and 8
  azeq_twiddle_constant u_twiddle3 (
    .clk          (back_clk),
    .rst_n        (rst_n),
    .in_real      (stage6_real),
    .in_imag      (stage6_imag),
    .in_tag       (stage6_tag),
    .in_position  (stage6_position),
    .out_real     (twiddle3_real),
    .out_imag     (twiddle3_imag),
    .out_tag      (twiddle3_tag),
    .out_position (twiddle3_position)
  );

  azeq_fft_stage #(
    .STAGE          (7),
    .IN_WIDTH       (17),
    .OUT_WIDTH      (16),
    .SHIFT          (2),
    .ROTATE         (1'b0),
    .POSITION_WIDTH (2),
    .BANKS          (1)
  ) u_stage7 (
    .clk          (back_clk),
    .free_clk     (core_clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .in_real      (twiddle3_real),
    .in_imag      (twiddle3_imag),
    .in_tag       (twiddle3_tag),
    .in_block     (twiddle3_position[1]),
    .out_real     (stage7_real),
    .out_imag     (stage7_imag),
    .out_tag      (stage7_tag),
    .out_position (stage7_position)
  );

  azeq_fft_stage #(
    .STAGE          (8),
    .IN_WIDTH       (16),
    .OUT_WIDTH      (16),
    .SHIFT          (1),
    .ROTATE         (1'b1),
    .POSITION_WIDTH (8),
    .BANKS          (1)
  ) u_stage8 (
    .clk          (back_clk),
    .free_clk     (core_clk),
    .advance      (advance),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .in_real      (stage7_real),
    .in_imag      (stage7_imag),
    .in_tag       (stage7_tag),
    .in_block     (stage7_position),
    .out_real     (out_real),
    .out_imag     (out_imag),
    .out_tag      (stage8_tag),
    .out_position (out_position)
  );

  // A good line ends 255 slots after its first beat, and that beat leaves the FFT 272 slots
  // after it, so the end pulse delayed by 17 slots meets the first bin of the same line.
  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      good_delay <= '0;
      line_good <= 1'b0;
      line_burst <= 1'b0;
    end else begin
      good_delay <= {good_delay[15:0], good_end};
      line_good <= out_good;
      line_burst <= out_burst;
    end
  end

  assign out_good = out_first ? good_delay[16] : line_good;

  // tags of the output slot
  assign out_valid = stage8_tag[1] | stage8_tag[0];
  assign out_first = stage8_tag[1];

  // The burst is held from the line's first bin, because the tag carries it only there.
  // An empty slot keeps the previous line's burst, which the tap never reads.
  assign out_burst = out_first ? stage8_tag[0] : line_burst;

  // the swap reads the burst only together with the first bin
  assign ahead_first = ahead_tag[1];
  assign ahead_burst = ahead_tag[0];

endmodule
