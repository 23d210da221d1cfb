module azeq_chan (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // bits 15:12 and 31:28 of in_tdata carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] in_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        in_tvalid,
  input  logic        in_tlast,

  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  output logic [7:0]  out_tuser,

  output logic        tap_valid,
  output logic [15:0] tap_data,
  output logic [7:0]  tap_bin,
  output logic        tap_first,
  output logic        tap_last,
  output logic        tap_error,

  input  logic [15:0] prm_gain,
  input  logic [15:0] prm_phase,
  input  logic [15:0] prm_slope,
  input  logic        prm_load,

  input  logic [3:0]  cfg_tap_shift,
  output logic        sts_line_error,

  output logic [5:0]  line_count,
  input  logic [5:0]  sync_count,
  input  logic        sync_load,

  input  logic        scan_en,
  input  logic        test_mode,
  // the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out
);

  logic signed [11:0] beat_real;
  logic signed [11:0] beat_imag;
  logic               beat_valid;
  logic               beat_last;
  logic [15:0]        gain_pin;
  logic [15:0]        phase_pin;
  logic [15:0]        slope_pin;
  logic               load_pin;
  logic [15:0]        pending_gain;
  logic [15:0]        pending_phase;
  logic [15:0]        pending_slope;
  logic [3:0]         tap_shift;
  logic [5:0]         load_count;
  logic               load;

  logic               advance;
  logic signed [11:0] sample_real;
  logic signed [11:0] sample_imag;
  logic [1:0]         sample_tag;
  logic               sample_block;
  logic               good_end;
  logic               bad_end;

  logic [7:0]         ahead_position;
  logic               ahead_first;
  logic               ahead_burst;
  logic signed [15:0] spectrum_real;
  logic signed [15:0] spectrum_imag;
  logic               spectrum_valid;
  logic               spectrum_first;
  logic               spectrum_burst;
  logic               spectrum_good;
  logic [7:0]         spectrum_position;

  logic signed [17:0] coef_real;
  logic signed [17:0] coef_imag;
  logic signed [15:0] corrected_real;
  logic signed [15:0] corrected_imag;
  logic               corrected_beat;
  logic [7:0]         corrected_position;

  // west pin registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_real <= '0;
      beat_imag <= '0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_real <= in_tdata[11:0];
      beat_imag <= in_tdata[27:16];
      beat_valid <= in_tvalid;
      beat_last <= in_tlast;
    end
  end

  // east pin registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gain_pin <= '0;
      phase_pin <= '0;
      slope_pin <= '0;
      load_pin <= 1'b0;
      tap_shift <= '0;
      load_count <= '0;
      load <= 1'b0;
    end else begin
      gain_pin <= prm_gain;
      phase_pin <= prm_phase;
      slope_pin <= prm_slope;
      load_pin <= prm_load;
      tap_shift <= cfg_tap_shift;
      load_count <= sync_count;
      load <= sync_load;
    end
  end

  // The pending set is held on the free clock, so a load that arrives during a stall is kept.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_gain <= 16'd16384;
      pending_phase <= '0;
      pending_slope <= '0;
    end else if (load_pin) begin
      pending_gain <= gain_pin;
      pending_phase <= phase_pin;
      pending_slope <= slope_pin;
    end
  end

  azeq_chan_framing u_framing (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .beat_real    (beat_real),
    .beat_imag    (beat_imag),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .load_count   (load_count),
    .load         (load),
    .advance      (advance),
    .sample_real  (sample_real),
    .sample_imag  (sample_imag),
    .sample_tag   (sample_tag),
    .sample_block (sample_block),
    .good_end     (good_end),
    .bad_end      (bad_end),
    .line_count   (line_count)
  );

  azeq_fft u_fft (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .advance        (advance),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .in_real        (sample_real),
    .in_imag        (sample_imag),
    .in_tag         (sample_tag),
    .in_block       (sample_block),
    .good_end       (good_end),
    .ahead_position (ahead_position),
    .ahead_first    (ahead_first),
    .ahead_burst    (ahead_burst),
    .out_real       (spectrum_real),
    .out_imag       (spectrum_imag),
    .out_valid      (spectrum_valid),
    .out_first      (spectrum_first),
    .out_burst      (spectrum_burst),
    .out_good       (spectrum_good),
    .out_position   (spectrum_position)
  );

  azeq_tap u_tap (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .advance     (advance),
    .shift       (tap_shift),
    .in_real     (spectrum_real),
    .in_imag     (spectrum_imag),
    .in_valid    (spectrum_valid),
    .in_burst    (spectrum_burst),
    .in_good     (spectrum_good),
    .in_position (spectrum_position),
    .tap_valid   (tap_valid),
    .tap_data    (tap_data),
    .tap_bin     (tap_bin),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .tap_error   (tap_error)
  );

  azeq_coef u_coef (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .advance       (advance),
    .scan_en       (scan_en),
    .position      (ahead_position),
    .first         (ahead_first),
    .burst         (ahead_burst),
    .pending_gain  (pending_gain),
    .pending_phase (pending_phase),
    .pending_slope (pending_slope),
    .coef_real     (coef_real),
    .coef_imag     (coef_imag)
  );

  azeq_correct u_correct (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .advance      (advance),
    .scan_en      (scan_en),
    .in_real      (spectrum_real),
    .in_imag      (spectrum_imag),
    .in_beat      (spectrum_valid & spectrum_good),
    .in_first     (spectrum_first),
    .coef_real    (coef_real),
    .coef_imag    (coef_imag),
    .out_real     (corrected_real),
    .out_imag     (corrected_imag),
    .out_beat     (corrected_beat),
    .out_position (corrected_position)
  );

  // The east registers run on the free clock and count a beat only in the advance cycle
  // that moves it on, because a stalled gated register would otherwise be seen again.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_tdata <= '0;
      out_tvalid <= 1'b0;
      out_tlast <= 1'b0;
      out_tuser <= '0;
      sts_line_error <= 1'b0;
    end else begin
      out_tdata <= {corrected_imag, corrected_real};
      out_tvalid <= advance & corrected_beat;
      out_tlast <= advance & corrected_beat & (corrected_position == 8'd255);
      out_tuser <= {corrected_position[0], corrected_position[1], corrected_position[2], corrected_position[3], corrected_position[4], corrected_position[5], corrected_position[6], corrected_position[7]};
      sts_line_error <= advance & bad_end;
    end
  end

  assign scan_out = '0;

endmodule
