module azeq_acc (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic [3:0]       tap_valid,
  input  logic [3:0][15:0] tap_data,
  input  logic [3:0][7:0]  tap_bin,
  input  logic [3:0]       tap_first,
  input  logic [3:0]       tap_last,
  input  logic [3:0]       tap_error,

  input  logic             fit_enable,
  input  logic             fit_busy,
  input  logic             fit_read_enable,
  input  logic [7:0]       fit_read_address,
  output logic [159:0]     read_data,
  output logic             fit_start,

  output logic             align_error,
  output logic             burst_error
);

  // tap registers
  logic [3:0]       tap_valid_q;
  logic [3:0][15:0] tap_data_q;
  logic [3:0][7:0]  tap_bin_q;
  logic [3:0]       tap_first_q;
  logic [3:0]       tap_last_q;
  logic [3:0]       tap_error_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_valid_q <= '0;
      tap_data_q  <= '0;
      tap_bin_q   <= '0;
      tap_first_q <= '0;
      tap_last_q  <= '0;
      tap_error_q <= '0;
    end else begin
      tap_valid_q <= tap_valid;
      tap_data_q  <= tap_data;
      tap_bin_q   <= tap_bin;
      tap_first_q <= tap_first;
      tap_last_q  <= tap_last;
      tap_error_q <= tap_error;
    end
  end

  // tap checks
  // Fields other than tap_valid are compared only when channel 0 has a tap, since the
  // partitions leave them undefined between taps.
  logic mismatch;
  logic line_error_now;

  always_comb begin
    mismatch       = 1'b0;
    line_error_now = tap_valid_q[0] && tap_error_q[0];
    for (int channel = 1; channel < 4; channel++) begin
      if (tap_valid_q[channel] != tap_valid_q[0]) begin
        mismatch = 1'b1;
      end
      if (tap_valid_q[0] && (tap_first_q[channel] != tap_first_q[0] ||
                             tap_last_q[channel] != tap_last_q[0] ||
                             tap_bin_q[channel] != tap_bin_q[0])) begin
        mismatch = 1'b1;
      end
      if (tap_valid_q[channel] && tap_error_q[channel]) begin
        line_error_now = 1'b1;
      end
    end
  end

  // burst control
  logic       accumulating_q;
  logic [5:0] line_index_q;
  logic       align_seen_q;
  logic       line_seen_q;
  logic       start_tap;
  logic       engine_idle;
  logic       begin_burst;
  logic       restart;
  logic       in_burst;
  logic       first_line;
  logic       line_end;
  logic       burst_end;
  logic       burst_align;
  logic       burst_line;

  assign start_tap   = tap_valid_q[0] && tap_first_q[0] && tap_bin_q[0] == 8'd0;
  assign engine_idle = !fit_busy && !fit_start;
  assign begin_burst = start_tap && engine_idle && fit_enable;
  assign restart     = start_tap && accumulating_q;
  assign in_burst    = begin_burst || (accumulating_q && !restart);
  assign first_line  = begin_burst || line_index_q == 6'd0;
  assign line_end    = tap_valid_q[0] && tap_last_q[0];
  assign burst_end   = accumulating_q && !restart && line_end && line_index_q == 6'd63;
  assign burst_align = in_burst && (mismatch || (!begin_burst && align_seen_q));
  assign burst_line  = in_burst && (line_error_now || (!begin_burst && line_seen_q));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulating_q <= 1'b0;
      line_index_q   <= '0;
      align_seen_q   <= 1'b0;
      line_seen_q    <= 1'b0;
      fit_start      <= 1'b0;
      align_error    <= 1'b0;
      burst_error    <= 1'b0;
    end else begin
      accumulating_q <= in_burst && !burst_end;
      align_seen_q   <= burst_align;
      line_seen_q    <= burst_line;
      if (begin_burst) begin
        line_index_q <= '0;
      end else if (in_burst && line_end) begin
        line_index_q <= line_index_q + 6'd1;
      end
      fit_start   <= burst_end && !burst_align && !burst_line && fit_enable;
      align_error <= restart || (in_burst && mismatch);
      burst_error <= restart || (burst_end && (burst_align || burst_line));
    end
  end

  // Clock gates stay open in reset, so that their registers also take the reset values at a
  // clock edge when the reset is already low as simulation starts.
  logic in_reset;

  assign in_reset = !core_rst_n;

  // samples
  // The samples wait here for one stage, so that their cross terms meet the bank word that
  // was read for them.
  logic tap_accumulate;
  logic bank_read;

  assign tap_accumulate = tap_valid_q[0] && in_burst;
  assign bank_read      = tap_accumulate && !first_line;

  logic             sample_valid_q;
  logic             sample_first_q;
  logic [7:0]       sample_bin_q;
  logic [3:0][15:0] sample_q;
  logic             sample_clk;

  azeq_clock_gate u_sample_gate (
    .clk         (core_clk),
    .enable      (tap_accumulate || in_reset),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_bin_q <= '0;
      sample_q     <= '0;
    end else begin
      sample_bin_q <= tap_bin_q[0];
      sample_q     <= tap_data_q;
    end
  end

  // cross terms
  logic signed [7:0] sample_real [4];
  logic signed [7:0] sample_imag [4];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      sample_real[channel] = sample_q[channel][7:0];
      sample_imag[channel] = sample_q[channel][15:8];
    end
  end

  logic               term_valid_q;
  logic               term_first_q;
  logic [7:0]         term_bin_q;
  logic signed [16:0] term_real_q [1:3];
  logic signed [16:0] term_imag_q [1:3];
  logic [15:0]        term_power_q;
  logic               term_clk;

  azeq_clock_gate u_term_gate (
    .clk         (core_clk),
    .enable      (sample_valid_q || in_reset),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      term_bin_q   <= '0;
      term_power_q <= '0;
      for (int channel = 1; channel < 4; channel++) begin
        term_real_q[channel] <= '0;
        term_imag_q[channel] <= '0;
      end
    end else begin
      term_bin_q   <= sample_bin_q;
      term_power_q <= 16'(sample_real[0] * sample_real[0] + sample_imag[0] * sample_imag[0]);
      for (int channel = 1; channel < 4; channel++) begin
        term_real_q[channel] <= sample_real[channel] * sample_real[0] + sample_imag[channel] * sample_imag[0];
        term_imag_q[channel] <= sample_imag[channel] * sample_real[0] - sample_real[channel] * sample_imag[0];
      end
    end
  end

  // sums
  logic [159:0] capture_q;
  logic [152:0] sum;
  logic [152:0] sum_q;
  logic [7:0]   write_bin_q;
  logic         write_valid_q;
  logic         sum_clk;

  always_comb begin
    sum = capture_q[152:0];
    if (term_first_q) begin
      sum = '0;
    end
    for (int channel = 1; channel < 4; channel++) begin
      sum[44*channel-44 +: 22] = sum[44*channel-44 +: 22] + 22'(term_real_q[channel]);
      sum[44*channel-22 +: 22] = sum[44*channel-22 +: 22] + 22'(term_imag_q[channel]);
    end
    sum[132 +: 21] = sum[132 +: 21] + 21'(term_power_q);
  end

  // The sum is registered before the write port: hold repair pads the port's data pins, which
  // put 1.6 ns of delay cells behind an unregistered sum and missed setup at sign-off.
  azeq_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (term_valid_q || in_reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_bin_q <= '0;
      sum_q       <= '0;
    end else begin
      write_bin_q <= term_bin_q;
      sum_q       <= sum;
    end
  end

  // stage flags
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid_q <= 1'b0;
      sample_first_q <= 1'b0;
      term_valid_q   <= 1'b0;
      term_first_q   <= 1'b0;
      write_valid_q  <= 1'b0;
    end else begin
      sample_valid_q <= tap_accumulate;
      sample_first_q <= first_line;
      term_valid_q   <= sample_valid_q;
      term_first_q   <= sample_first_q;
      write_valid_q  <= term_valid_q;
    end
  end

  // bank ports
  // Port A belongs to the fit engine while it is busy. Both ports are disabled in scan,
  // so that shifting makes no random accesses.
  logic         test_off;
  logic         read_enable;
  logic [7:0]   read_address;
  logic         write_enable;
  logic [159:0] write_data;
  logic [159:0] bank_data;
  logic         read_done_q;
  logic         capture_clk;

  assign test_off     = !scan_en && !test_mode;
  assign read_enable  = (fit_busy ? fit_read_enable : bank_read) && test_off;
  assign read_address = fit_busy ? fit_read_address : tap_bin_q[0];
  assign write_enable = write_valid_q && test_off;
  assign write_data   = {7'd0, sum_q};

  azeq_sram_2p256x32 u_bank0 (
    .clk     (core_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (bank_data[31:0]),
    .wr_en   (write_enable),
    .wr_addr (write_bin_q),
    .wr_data (write_data[31:0])
  );

  azeq_sram_2p256x32 u_bank1 (
    .clk     (core_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (bank_data[63:32]),
    .wr_en   (write_enable),
    .wr_addr (write_bin_q),
    .wr_data (write_data[63:32])
  );

  azeq_sram_2p256x32 u_bank2 (
    .clk     (core_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (bank_data[95:64]),
    .wr_en   (write_enable),
    .wr_addr (write_bin_q),
    .wr_data (write_data[95:64])
  );

  azeq_sram_2p256x32 u_bank3 (
    .clk     (core_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (bank_data[127:96]),
    .wr_en   (write_enable),
    .wr_addr (write_bin_q),
    .wr_data (write_data[127:96])
  );

  azeq_sram_2p256x32 u_bank4 (
    .clk     (core_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (bank_data[159:128]),
    .wr_en   (write_enable),
    .wr_addr (write_bin_q),
    .wr_data (write_data[159:128])
  );

  // capture registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read_enable;
    end
  end

  azeq_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (read_done_q || in_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= bank_data;
    end
  end

  assign read_data = capture_q;

  // a write never meets a read of the same word
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    write_enable && read_enable |-> write_bin_q != read_address);

endmodule
