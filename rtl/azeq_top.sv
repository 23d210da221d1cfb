module azeq_top (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] in0_tdata,
  input  logic        in0_tvalid,
  input  logic        in0_tlast,
  input  logic [31:0] in1_tdata,
  input  logic        in1_tvalid,
  input  logic        in1_tlast,
  input  logic [31:0] in2_tdata,
  input  logic        in2_tvalid,
  input  logic        in2_tlast,
  input  logic [31:0] in3_tdata,
  input  logic        in3_tvalid,
  input  logic        in3_tlast,

  output logic [31:0] out0_tdata,
  output logic        out0_tvalid,
  output logic        out0_tlast,
  output logic [7:0]  out0_tuser,
  output logic [31:0] out1_tdata,
  output logic        out1_tvalid,
  output logic        out1_tlast,
  output logic [7:0]  out1_tuser,
  output logic [31:0] out2_tdata,
  output logic        out2_tvalid,
  output logic        out2_tlast,
  output logic [7:0]  out2_tuser,
  output logic [31:0] out3_tdata,
  output logic        out3_tvalid,
  output logic        out3_tlast,
  output logic [7:0]  out3_tuser,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [25:0] scan_in,
  output logic [25:0] scan_out
);

  // resets
  // Each handshake between the domains is cleared by the reset of the side that receives its
  // data, so each reset has a synchronizer in the other clock domain too.
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset_ring_n;
  logic ring_reset_core_n;

  azeq_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  azeq_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  azeq_reset_sync u_core_reset_ring_sync (
    .clk       (ring_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_ring_n)
  );

  azeq_reset_sync u_ring_reset_core_sync (
    .clk       (core_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_core_n)
  );

  // partition wiring
  logic [3:0][31:0] in_tdata;
  logic [3:0]       in_tvalid;
  logic [3:0]       in_tlast;
  logic [3:0][31:0] chan_tdata;
  logic [3:0]       chan_tvalid;
  logic [3:0]       chan_tlast;
  logic [3:0][7:0]  chan_tuser;
  logic [3:0][31:0] out_tdata;
  logic [3:0]       out_tvalid;
  logic [3:0]       out_tlast;
  logic [3:0][7:0]  out_tuser;
  logic [3:0]       tap_valid;
  logic [3:0][15:0] tap_data;
  logic [3:0][7:0]  tap_bin;
  logic [3:0]       tap_first;
  logic [3:0]       tap_last;
  logic [3:0]       tap_error;
  logic [3:0]       sts_line_error;

  // only channel 0's line count is used
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][5:0]  line_count;
  // verilator lint_on UNUSEDSIGNAL

  assign in_tdata  = {in3_tdata, in2_tdata, in1_tdata, in0_tdata};
  assign in_tvalid = {in3_tvalid, in2_tvalid, in1_tvalid, in0_tvalid};
  assign in_tlast  = {in3_tlast, in2_tlast, in1_tlast, in0_tlast};

  assign out0_tdata  = out_tdata[0];
  assign out0_tvalid = out_tvalid[0];
  assign out0_tlast  = out_tlast[0];
  assign out0_tuser  = out_tuser[0];
  assign out1_tdata  = out_tdata[1];
  assign out1_tvalid = out_tvalid[1];
  assign out1_tlast  = out_tlast[1];
  assign out1_tuser  = out_tuser[1];
  assign out2_tdata  = out_tdata[2];
  assign out2_tvalid = out_tvalid[2];
  assign out2_tlast  = out_tlast[2];
  assign out2_tuser  = out_tuser[2];
  assign out3_tdata  = out_tdata[3];
  assign out3_tvalid = out_tvalid[3];
  assign out3_tlast  = out_tlast[3];
  assign out3_tuser  = out_tuser[3];

  // configuration and fit results
  logic [3:0]   cfg_tap_shift;
  logic [20:0]  cfg_power_threshold;
  logic [3:0]   cfg_smooth_shift;
  logic         cfg_fit_enable;
  logic [3:0]   cfg_manual_enable;
  logic [191:0] cfg_manual;
  logic         cfg_loaded;
  logic         status_clear;
  logic [191:0] prm_set;
  logic         prm_load;
  logic [3:1]   fit_skip;
  logic [7:0]   fit_count;
  logic [15:0]  fit_cycles;

  // burst position resync
  logic [5:0] reference_line_q;
  logic       at_middle_q;
  logic       sync_load_q;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reference_line_q <= '0;
      at_middle_q      <= 1'b0;
      sync_load_q      <= 1'b0;
    end else begin
      reference_line_q <= line_count[0];
      at_middle_q      <= reference_line_q == 6'd32;
      sync_load_q      <= reference_line_q == 6'd32 && !at_middle_q;
    end
  end

  // partitions
  azeq_chan u_chan0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .in_tdata       (in_tdata[0]),
    .in_tvalid      (in_tvalid[0]),
    .in_tlast       (in_tlast[0]),
    .out_tdata      (chan_tdata[0]),
    .out_tvalid     (chan_tvalid[0]),
    .out_tlast      (chan_tlast[0]),
    .out_tuser      (chan_tuser[0]),
    .tap_valid      (tap_valid[0]),
    .tap_data       (tap_data[0]),
    .tap_bin        (tap_bin[0]),
    .tap_first      (tap_first[0]),
    .tap_last       (tap_last[0]),
    .tap_error      (tap_error[0]),
    .prm_gain       (prm_set[15:0]),
    .prm_phase      (prm_set[31:16]),
    .prm_slope      (prm_set[47:32]),
    .prm_load       (prm_load),
    .cfg_tap_shift  (cfg_tap_shift),
    .sts_line_error (sts_line_error[0]),
    .line_count     (line_count[0]),
    .sync_count     (6'd32),
    .sync_load      (sync_load_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0])
  );

  azeq_chan u_chan1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .in_tdata       (in_tdata[1]),
    .in_tvalid      (in_tvalid[1]),
    .in_tlast       (in_tlast[1]),
    .out_tdata      (chan_tdata[1]),
    .out_tvalid     (chan_tvalid[1]),
    .out_tlast      (chan_tlast[1]),
    .out_tuser      (chan_tuser[1]),
    .tap_valid      (tap_valid[1]),
    .tap_data       (tap_data[1]),
    .tap_bin        (tap_bin[1]),
    .tap_first      (tap_first[1]),
    .tap_last       (tap_last[1]),
    .tap_error      (tap_error[1]),
    .prm_gain       (prm_set[63:48]),
    .prm_phase      (prm_set[79:64]),
    .prm_slope      (prm_set[95:80]),
    .prm_load       (prm_load),
    .cfg_tap_shift  (cfg_tap_shift),
    .sts_line_error (sts_line_error[1]),
    .line_count     (line_count[1]),
    .sync_count     (6'd32),
    .sync_load      (sync_load_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5])
  );

  azeq_chan u_chan2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .in_tdata       (in_tdata[2]),
    .in_tvalid      (in_tvalid[2]),
    .in_tlast       (in_tlast[2]),
    .out_tdata      (chan_tdata[2]),
    .out_tvalid     (chan_tvalid[2]),
    .out_tlast      (chan_tlast[2]),
    .out_tuser      (chan_tuser[2]),
    .tap_valid      (tap_valid[2]),
    .tap_data       (tap_data[2]),
    .tap_bin        (tap_bin[2]),
    .tap_first      (tap_first[2]),
    .tap_last       (tap_last[2]),
    .tap_error      (tap_error[2]),
    .prm_gain       (prm_set[111:96]),
    .prm_phase      (prm_set[127:112]),
    .prm_slope      (prm_set[143:128]),
    .prm_load       (prm_load),
    .cfg_tap_shift  (cfg_tap_shift),
    .sts_line_error (sts_line_error[2]),
    .line_count     (line_count[2]),
    .sync_count     (6'd32),
    .sync_load      (sync_load_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10])
  );

  azeq_chan u_chan3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .in_tdata       (in_tdata[3]),
    .in_tvalid      (in_tvalid[3]),
    .in_tlast       (in_tlast[3]),
    .out_tdata      (chan_tdata[3]),
    .out_tvalid     (chan_tvalid[3]),
    .out_tlast      (chan_tlast[3]),
    .out_tuser      (chan_tuser[3]),
    .tap_valid      (tap_valid[3]),
    .tap_data       (tap_data[3]),
    .tap_bin        (tap_bin[3]),
    .tap_first      (tap_first[3]),
    .tap_last       (tap_last[3]),
    .tap_error      (tap_error[3]),
    .prm_gain       (prm_set[159:144]),
    .prm_phase      (prm_set[175:160]),
    .prm_slope      (prm_set[191:176]),
    .prm_load       (prm_load),
    .cfg_tap_shift  (cfg_tap_shift),
    .sts_line_error (sts_line_error[3]),
    .line_count     (line_count[3]),
    .sync_count     (6'd32),
    .sync_load      (sync_load_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15])
  );

  // the flow stitches the top's own chains onto bits 20 to 25
  // verilator lint_off UNUSEDSIGNAL
  logic [25:20] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in     = scan_in[25:20];
  assign scan_out[25:20] = '0;

  // output registers

  azeq_out_stage u_out0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .in_tdata   (chan_tdata[0]),
    .in_tvalid  (chan_tvalid[0]),
    .in_tlast   (chan_tlast[0]),
    .in_tuser   (chan_tuser[0]),
    .out_tdata  (out_tdata[0]),
    .out_tvalid (out_tvalid[0]),
    .out_tlast  (out_tlast[0]),
    .out_tuser  (out_tuser[0])
  );

  azeq_out_stage u_out1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .in_tdata   (chan_tdata[1]),
    .in_tvalid  (chan_tvalid[1]),
    .in_tlast   (chan_tlast[1]),
    .in_tuser   (chan_tuser[1]),
    .out_tdata  (out_tdata[1]),
    .out_tvalid (out_tvalid[1]),
    .out_tlast  (out_tlast[1]),
    .out_tuser  (out_tuser[1])
  );

  azeq_out_stage u_out2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .in_tdata   (chan_tdata[2]),
    .in_tvalid  (chan_tvalid[2]),
    .in_tlast   (chan_tlast[2]),
    .in_tuser   (chan_tuser[2]),
    .out_tdata  (out_tdata[2]),
    .out_tvalid (out_tvalid[2]),
    .out_tlast  (out_tlast[2]),
    .out_tuser  (out_tuser[2])
  );

  azeq_out_stage u_out3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .in_tdata   (chan_tdata[3]),
    .in_tvalid  (chan_tvalid[3]),
    .in_tlast   (chan_tlast[3]),
    .in_tuser   (chan_tuser[3]),
    .out_tdata  (out_tdata[3]),
    .out_tvalid (out_tvalid[3]),
    .out_tlast  (out_tlast[3]),
    .out_tuser  (out_tuser[3])
  );

  // accumulator
  logic         fit_start;
  logic         fit_busy;
  logic         fit_read_enable;
  logic [7:0]   fit_read_address;
  logic [159:0] bank_read_data;
  logic         align_error;
  logic         burst_error;

  azeq_acc u_acc (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .tap_valid        (tap_valid),
    .tap_data         (tap_data),
    .tap_bin          (tap_bin),
    .tap_first        (tap_first),
    .tap_last         (tap_last),
    .tap_error        (tap_error),
    .fit_enable       (cfg_fit_enable),
    .fit_busy         (fit_busy),
    .fit_read_enable  (fit_read_enable),
    .fit_read_address (fit_read_address),
    .read_data        (bank_read_data),
    .fit_start        (fit_start),
    .align_error      (align_error),
    .burst_error      (burst_error)
  );

  // fit engine
  azeq_fit u_fit (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .start               (fit_start),
    .busy                (fit_busy),
    .bank_rd_en          (fit_read_enable),
    .bank_rd_addr        (fit_read_address),
    .bank_rd_data        (bank_read_data),
    .cfg_power_threshold (cfg_power_threshold),
    .cfg_smooth_shift    (cfg_smooth_shift),
    .cfg_manual_enable   (cfg_manual_enable),
    .cfg_manual          (cfg_manual),
    .cfg_loaded          (cfg_loaded),
    .prm_set             (prm_set),
    .prm_load            (prm_load),
    .fit_skip            (fit_skip),
    .fit_count           (fit_count),
    .fit_cycles          (fit_cycles)
  );

  // configuration and status crossings
  logic         cfg_publish;
  logic [226:0] cfg_data;
  logic         cfg_ack;
  logic         cfg_request;
  logic         sts_publish;
  logic [224:0] sts_snapshot;
  logic         sts_ack;

  azeq_cfg_core u_cfg_core (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .cfg_publish     (cfg_publish),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .cfg_request     (cfg_request),
    .tap_shift       (cfg_tap_shift),
    .power_threshold (cfg_power_threshold),
    .smooth_shift    (cfg_smooth_shift),
    .fit_enable      (cfg_fit_enable),
    .manual_enable   (cfg_manual_enable),
    .manual          (cfg_manual),
    .loaded          (cfg_loaded),
    .status_clear    (status_clear)
  );

  azeq_sts_core u_sts_core (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .ring_rst_n   (ring_reset_core_n),
    .scan_en      (scan_en),
    .line_error   (sts_line_error),
    .align_error  (align_error),
    .burst_error  (burst_error),
    .status_clear (status_clear),
    .fit_skip     (fit_skip),
    .fit_count    (fit_count),
    .fit_cycles   (fit_cycles),
    .prm_set      (prm_set),
    .sts_publish  (sts_publish),
    .sts_snapshot (sts_snapshot),
    .sts_ack      (sts_ack)
  );

  // register ring
  azeq_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_reset_n),
    .core_rst_n   (core_reset_ring_n),
    .scan_en      (scan_en),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .cfg_publish  (cfg_publish),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .cfg_request  (cfg_request),
    .sts_publish  (sts_publish),
    .sts_snapshot (sts_snapshot),
    .sts_ack      (sts_ack)
  );

endmodule
