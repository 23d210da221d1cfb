module azeq_chan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 16384;
  localparam int STIM_BITS  = 104;
  localparam int PORT_BITS  = 84;
  localparam int FIELDS     = 13;
  localparam int SCAN_FIELD = 12;
  localparam int FAIL_LIMIT = 12;
  localparam int WATCHDOG_MARGIN = 100;

  // reset codes of a stimulus word
  localparam logic [1:0] RUN    = 2'd0;
  localparam logic [1:0] HELD   = 2'd1;
  localparam logic [1:0] PULSE  = 2'd2;

  logic        core_clk;
  logic        core_rst_n;
  logic [31:0] in_tdata;
  logic        in_tvalid;
  logic        in_tlast;
  wire  [31:0] out_tdata;
  wire         out_tvalid;
  wire         out_tlast;
  wire  [7:0]  out_tuser;
  wire         tap_valid;
  wire  [15:0] tap_data;
  wire  [7:0]  tap_bin;
  wire         tap_first;
  wire         tap_last;
  wire         tap_error;
  logic [15:0] prm_gain;
  logic [15:0] prm_phase;
  logic [15:0] prm_slope;
  logic        prm_load;
  logic [3:0]  cfg_tap_shift;
  wire         sts_line_error;
  wire  [5:0]  line_count;
  logic [5:0]  sync_count;
  logic        sync_load;
  logic        scan_en;
  logic        test_mode;
  logic [4:0]  scan_in;
  wire  [4:0]  scan_out;

  azeq_chan dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_tdata       (in_tdata),
    .in_tvalid      (in_tvalid),
    .in_tlast       (in_tlast),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .tap_bin        (tap_bin),
    .tap_first      (tap_first),
    .tap_last       (tap_last),
    .tap_error      (tap_error),
    .prm_gain       (prm_gain),
    .prm_phase      (prm_phase),
    .prm_slope      (prm_slope),
    .prm_load       (prm_load),
    .cfg_tap_shift  (cfg_tap_shift),
    .sts_line_error (sts_line_error),
    .line_count     (line_count),
    .sync_count     (sync_count),
    .sync_load      (sync_load),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic [31:0]          counts [1];
  logic [STIM_BITS-1:0] stim [MAX_CYCLES];
  logic [PORT_BITS-1:0] expected [MAX_CYCLES];
  string                case_name;
  string                case_dir;
  int                   cycles;
  int                   cycle;
  int                   errors;
  bit                   finished;
  real                  period_ns;
  int                   high_ps;
  int                   low_ps;

  string                field_name [FIELDS];
  int                   field_lsb [FIELDS];
  int                   field_width [FIELDS];

  task automatic add_field(input int index, input string name, input int lsb, input int width);
    field_name[index] = name;
    field_lsb[index] = lsb;
    field_width[index] = width;
  endtask

  initial begin
    add_field(0, "out_tdata", 0, 32);
    add_field(1, "out_tvalid", 32, 1);
    add_field(2, "out_tlast", 33, 1);
    add_field(3, "out_tuser", 34, 8);
    add_field(4, "tap_valid", 42, 1);
    add_field(5, "tap_data", 43, 16);
    add_field(6, "tap_bin", 59, 8);
    add_field(7, "tap_first", 67, 1);
    add_field(8, "tap_last", 68, 1);
    add_field(9, "tap_error", 69, 1);
    add_field(10, "sts_line_error", 70, 1);
    add_field(11, "line_count", 71, 6);
    add_field(12, "scan_out", 77, 5);
  end

  function automatic logic [PORT_BITS-1:0] ports;
    return {2'b00, scan_out, line_count, sts_line_error, tap_error, tap_last, tap_first, tap_bin,
            tap_data, tap_valid, out_tuser, out_tlast, out_tvalid, out_tdata};
  endfunction

  function automatic logic [31:0] field(input logic [PORT_BITS-1:0] word, input int index);
    return 32'((word >> field_lsb[index]) & ((PORT_BITS'(1) << field_width[index]) - 1));
  endfunction

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL case=%s cycle=%0d %s", case_name, cycle, message);
    if (errors >= FAIL_LIMIT)
      finish_run();
  endtask

  task automatic finish_run;
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("bench: case %s, every port compared in %0d cycles", case_name, cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL case=%s, %0d errors", case_name, errors);
    end
    $finish;
  endtask

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(output bit ok);
    string path;
    ok = 0;
    case_dir = {"tests/cases/", case_name, "/"};
    foreach (stim[index])
      stim[index] = '1;
    foreach (expected[index])
      expected[index] = '1;
    path = {case_dir, "count.hex"};
    if (!readable(path)) begin
      fail({"cannot read ", path});
      return;
    end
    $readmemh(path, counts);
    cycles = counts[0];
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      fail($sformatf("case of %0d cycles, at most %0d are taken", cycles, MAX_CYCLES));
      return;
    end
    path = {case_dir, "stim.hex"};
    if (!readable(path)) begin
      fail({"cannot read ", path});
      return;
    end
    $readmemh(path, stim, 0, cycles - 1);
    path = {case_dir, "exp.hex"};
    if (!readable(path)) begin
      fail({"cannot read ", path});
      return;
    end
    $readmemh(path, expected, 0, cycles - 1);

    // a word left at its fill value means that a file ended early
    for (int index = 0; index < cycles; index++) begin
      if (stim[index][STIM_BITS-1:101] != '0 || stim[index][100:99] == 2'd3 ||
          expected[index][PORT_BITS-1:82] != '0) begin
        fail($sformatf("word %0d of stim.hex or exp.hex is missing or out of range", index));
        return;
      end
    end
    ok = 1;
  endtask

  task automatic drive(input logic [STIM_BITS-1:0] word);
    in_tdata = word[31:0];
    in_tvalid = word[32];
    in_tlast = word[33];
    prm_gain = word[49:34];
    prm_phase = word[65:50];
    prm_slope = word[81:66];
    prm_load = word[82];
    cfg_tap_shift = word[86:83];
    sync_count = word[92:87];
    sync_load = word[93];
    scan_in = word[98:94];
  endtask

  // scan_out ends the scan chains once they are stitched, so it is defined only in reset
  task automatic compare(input logic [PORT_BITS-1:0] want, input bit in_reset);
    logic [PORT_BITS-1:0] seen;
    string                message;
    seen = ports();
    for (int index = 0; index < FIELDS; index++) begin
      if (index == SCAN_FIELD && !in_reset)
        continue;
      if (field(seen, index) !== field(want, index)) begin
        message = $sformatf("%s is %0h, expected %0h", field_name[index], field(seen, index),
                            field(want, index));
        if (in_reset)
          message = {message, " in reset"};
        fail(message);
      end
    end
  endtask

  initial begin
    errors = 0;
    finished = 0;
    cycle = -1;
    cycles = 0;
    core_clk = 1'b1;
    core_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    drive('0);

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "(none)";
      fail("no +case=NAME given");
    end else begin
      bit ok;
      load_case(ok);
    end
    if (errors == 0)
      $display("bench: case %s, %0d cycles, core_clk %0d ps", case_name, cycles, high_ps + low_ps);
    else
      cycles = 0;

    // Inputs and core_rst_n change a quarter period after the rising edge and outputs are
    // compared at three quarters, so a reset shows in the cycle in which it falls. A pulse
    // rises again at five eighths, so that no edge meets it.
    for (cycle = 0; cycle < cycles && !finished; cycle++) begin
      #((high_ps / 2) * 1ps);
      drive(stim[cycle]);
      core_rst_n = stim[cycle][100:99] == RUN;
      #((high_ps - high_ps / 2) * 1ps);
      core_clk = 1'b0;
      #((low_ps / 4) * 1ps);
      if (stim[cycle][100:99] == PULSE)
        core_rst_n = 1'b1;
      #((low_ps / 2 - low_ps / 4) * 1ps);
      compare(expected[cycle], stim[cycle][100:99] != RUN);
      #((low_ps - low_ps / 2) * 1ps);
      core_clk = 1'b1;
    end
    finish_run();
  end

  initial begin
    #1;
    #((cycles + WATCHDOG_MARGIN) * period_ns * 1ns);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL case=%s watchdog after %0d cycles", case_name, cycles + WATCHDOG_MARGIN);
      $finish;
    end
  end

endmodule
