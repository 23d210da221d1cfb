module azeq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS       = 4;
  localparam int MAX_CYCLES     = 131072;
  localparam int MAX_BEATS      = 131072;
  localparam int MAX_OPS        = 256;
  localparam int RING_BITS      = 452;
  localparam int STIM_BITS      = 136;
  localparam int OP_BITS        = 944;
  localparam int BEAT_BITS      = 41;
  localparam int LINE_QUEUE     = 16;
  localparam int DRAIN_CYCLES   = 600;
  localparam int GLOBAL_LIMIT   = 400000;
  localparam int FIT_BUDGET     = 12288;
  localparam int MISMATCH_PRINT = 5;
  localparam int FAIL_PRINT     = 40;
  localparam int FIELDS         = 36;

  // ring phase in ps: at the default period core_clk falls on even picoseconds
  // and every ring_clk edge lands on an odd one
  localparam int RING_OFFSET_PS = 17317;
  localparam int RING_HALF_PS   = 25000;

  logic        core_clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_si;
  logic        ring_shift;
  logic        ring_capture;
  logic        ring_update;
  wire         ring_so;
  logic        scan_en;
  logic        test_mode;
  logic [25:0] scan_in;
  wire  [25:0] scan_out;

  logic [31:0] in_tdata  [CHANNELS];
  logic        in_tvalid [CHANNELS];
  logic        in_tlast  [CHANNELS];
  wire  [31:0] out_tdata  [CHANNELS];
  wire         out_tvalid [CHANNELS];
  wire         out_tlast  [CHANNELS];
  wire  [7:0]  out_tuser  [CHANNELS];

  azeq_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in0_tdata    (in_tdata[0]),
    .in0_tvalid   (in_tvalid[0]),
    .in0_tlast    (in_tlast[0]),
    .in1_tdata    (in_tdata[1]),
    .in1_tvalid   (in_tvalid[1]),
    .in1_tlast    (in_tlast[1]),
    .in2_tdata    (in_tdata[2]),
    .in2_tvalid   (in_tvalid[2]),
    .in2_tlast    (in_tlast[2]),
    .in3_tdata    (in_tdata[3]),
    .in3_tvalid   (in_tvalid[3]),
    .in3_tlast    (in_tlast[3]),
    .out0_tdata   (out_tdata[0]),
    .out0_tvalid  (out_tvalid[0]),
    .out0_tlast   (out_tlast[0]),
    .out0_tuser   (out_tuser[0]),
    .out1_tdata   (out_tdata[1]),
    .out1_tvalid  (out_tvalid[1]),
    .out1_tlast   (out_tlast[1]),
    .out1_tuser   (out_tuser[1]),
    .out2_tdata   (out_tdata[2]),
    .out2_tvalid  (out_tvalid[2]),
    .out2_tlast   (out_tlast[2]),
    .out2_tuser   (out_tuser[2]),
    .out3_tdata   (out_tdata[3]),
    .out3_tvalid  (out_tvalid[3]),
    .out3_tlast   (out_tlast[3]),
    .out3_tuser   (out_tuser[3]),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case contents
  string             case_name;
  string             case_dir;
  logic [31:0]       counts [8];
  logic [STIM_BITS-1:0] stim [MAX_CYCLES];
  logic [OP_BITS-1:0]   ops [MAX_OPS];
  logic [BEAT_BITS-1:0] expected [CHANNELS * MAX_BEATS];
  int                stim_count;
  int                op_count;
  int                expected_count [CHANNELS];
  int                watchdog_limit;

  int                core_reset_ops [MAX_OPS];
  int                ring_reset_ops [MAX_OPS];
  int                ring_ops [MAX_OPS];
  int                core_reset_op_count;
  int                ring_reset_op_count;
  int                ring_op_count;

  // run state
  real               period_ns;
  bit                case_ok;
  int                high_ps;
  int                low_ps;
  int                cycle;
  bit                running;
  bit                finished;
  int                errors;
  int                printed;
  int                done_cycle;

  // core reset ops
  int                core_reset_next;
  bit                core_reset_active;
  int                core_reset_end;
  int                core_released_edges;

  // ring reset ops
  int                ring_reset_next;
  bit                ring_reset_armed;
  bit                ring_reset_active;
  int                ring_reset_left;
  int                ring_released_edges;

  // ring transfers
  int                ring_next;
  bit                ring_armed;
  bit                ring_active;
  int                ring_step;
  int                ring_op;
  logic [RING_BITS-1:0] ring_data;
  logic [RING_BITS-1:0] ring_mask;
  logic [RING_BITS-1:0] ring_seen;
  int                fit_cycles_max;
  bit                fit_cycles_seen;

  // input framing, per channel
  bit                in_line [CHANNELS];
  bit                in_drop [CHANNELS];
  int                in_beats [CHANNELS];
  int                in_start [CHANNELS];
  int                in_gaps_before [CHANNELS];
  bit                in_back_to_back [CHANNELS];
  int                gap_count [CHANNELS];
  bit                last_ok [CHANNELS];
  int                last_start [CHANNELS];

  // good lines waiting for their output
  int                queue_start [CHANNELS][LINE_QUEUE];
  int                queue_gaps_before [CHANNELS][LINE_QUEUE];
  bit                queue_back_to_back [CHANNELS][LINE_QUEUE];
  int                queue_head [CHANNELS];
  int                queue_size [CHANNELS];

  // output checking, per channel
  int                beat_index [CHANNELS];
  int                out_position [CHANNELS];
  int                mismatches [CHANNELS];
  bit                previous_clean [CHANNELS];
  int                previous_bin0 [CHANNELS];
  int                latency_max [CHANNELS];
  int                latency_min [CHANNELS];
  int                latency_lines [CHANNELS];
  int                line_cycles_max;
  int                line_intervals;

  // ring fields
  string             field_name [FIELDS];
  int                field_lsb [FIELDS];
  int                field_width [FIELDS];

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      bitrev8[i] = value[7 - i];
  endfunction

  function automatic int op_cycle(input int index);
    return ops[index][943:912];
  endfunction

  function automatic int op_length(input int index);
    return ops[index][487:456];
  endfunction

  function automatic logic [3:0] op_code(input int index);
    return ops[index][911:908];
  endfunction

  function automatic logic [RING_BITS-1:0] op_data(input int index);
    return ops[index][907:456];
  endfunction

  function automatic logic [RING_BITS-1:0] op_mask(input int index);
    return ops[index][455:4];
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (printed < FAIL_PRINT) begin
      printed++;
      if (cycle < -2)
        $display("BENCH FAIL case=%s %s", case_name, message);
      else
        $display("BENCH FAIL case=%s cycle=%0d %s", case_name, cycle, message);
    end
  endfunction

  task automatic add_field(input int index, input string name, input int lsb, input int width);
    field_name[index]  = name;
    field_lsb[index]   = lsb;
    field_width[index] = width;
  endtask

  task automatic build_fields;
    int index;
    add_field(0, "tap_shift", 0, 4);
    add_field(1, "power_threshold", 4, 21);
    add_field(2, "smooth_shift", 25, 4);
    add_field(3, "fit_enable", 29, 1);
    add_field(4, "manual_enable", 30, 4);
    add_field(5, "status_clear", 34, 1);
    index = 6;
    for (int k = 0; k < CHANNELS; k++) begin
      add_field(index, $sformatf("manual_gain_%0d", k), 35 + 48 * k, 16);
      add_field(index + 1, $sformatf("manual_phase_%0d", k), 51 + 48 * k, 16);
      add_field(index + 2, $sformatf("manual_slope_%0d", k), 67 + 48 * k, 16);
      index += 3;
    end
    add_field(18, "line_error", 227, 4);
    add_field(19, "align_error", 231, 1);
    add_field(20, "burst_error", 232, 1);
    add_field(21, "fit_skip", 233, 3);
    add_field(22, "fit_count", 236, 8);
    add_field(23, "fit_cycles", 244, 16);
    index = 24;
    for (int k = 0; k < CHANNELS; k++) begin
      add_field(index, $sformatf("prm_gain_%0d", k), 260 + 48 * k, 16);
      add_field(index + 1, $sformatf("prm_phase_%0d", k), 276 + 48 * k, 16);
      add_field(index + 2, $sformatf("prm_slope_%0d", k), 292 + 48 * k, 16);
      index += 3;
    end
  endtask

  function automatic logic [31:0] ring_field(input logic [RING_BITS-1:0] bits, input int index);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < field_width[index]; i++)
      value[i] = bits[field_lsb[index] + i];
    return value;
  endfunction

  // counts the data lines of a hex file, and -1 for a missing file or a line
  // that $readmemh would take in another way (comments, addresses, long words)
  function automatic int count_lines(input string path, input int digits);
    int    fd;
    int    lines;
    int    width;
    string text;
    byte   symbol;
    bit    bad;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    bad = 0;
    while ($fgets(text, fd) != 0) begin
      width = 0;
      for (int i = 0; i < text.len(); i++) begin
        symbol = text.getc(i);
        if ((symbol >= "0" && symbol <= "9") || (symbol >= "a" && symbol <= "f") || (symbol >= "A" && symbol <= "F"))
          width++;
        else if (symbol != " " && symbol != "\t" && symbol != "\n" && symbol != "\r")
          bad = 1;
      end
      if (width > digits)
        bad = 1;
      if (width > 0)
        lines++;
    end
    $fclose(fd);
    return bad ? -1 : lines;
  endfunction

  function automatic bit check_file(input string path, input int digits, input int lines);
    int found;
    found = count_lines(path, digits);
    if (found < 0) begin
      fail($sformatf("cannot read %s (missing, or a line that is not a plain hex word of at most %0d digits)", path, digits));
      return 0;
    end
    if (found != lines) begin
      fail($sformatf("%s holds %0d words, count.hex gives %0d", path, found, lines));
      return 0;
    end
    return 1;
  endfunction

  task automatic load_case(output bit ok);
    string path;
    ok = 0;
    case_dir = {"tests/cases/", case_name, "/"};

    path = {case_dir, "count.hex"};
    if (!check_file(path, 8, 8))
      return;
    $readmemh(path, counts, 0, 7);

    stim_count = counts[0];
    op_count = counts[1];
    for (int k = 0; k < CHANNELS; k++)
      expected_count[k] = counts[2 + k];
    watchdog_limit = counts[7];
    if (counts[0] > MAX_CYCLES || counts[1] > MAX_OPS) begin
      fail($sformatf("case too large: %0d cycles, %0d ops", counts[0], counts[1]));
      return;
    end
    for (int k = 0; k < CHANNELS; k++)
      if (counts[2 + k] > MAX_BEATS) begin
        fail($sformatf("case too large: %0d beats on channel %0d", counts[2 + k], k));
        return;
      end
    if (watchdog_limit == 0) begin
      fail("count.hex gives no watchdog limit");
      return;
    end
    if (watchdog_limit > GLOBAL_LIMIT)
      watchdog_limit = GLOBAL_LIMIT;

    path = {case_dir, "stim.hex"};
    if (!check_file(path, STIM_BITS / 4, stim_count))
      return;
    if (stim_count > 0)
      $readmemh(path, stim, 0, stim_count - 1);

    path = {case_dir, "ops.hex"};
    if (!check_file(path, OP_BITS / 4, op_count))
      return;
    if (op_count > 0)
      $readmemh(path, ops, 0, op_count - 1);

    for (int k = 0; k < CHANNELS; k++) begin
      path = {case_dir, $sformatf("exp_out%0d.hex", k)};
      if (!check_file(path, (BEAT_BITS + 3) / 4, expected_count[k]))
        return;
      if (expected_count[k] > 0)
        $readmemh(path, expected, k * MAX_BEATS, k * MAX_BEATS + expected_count[k] - 1);
    end

    ok = sort_ops();
  endtask

  function automatic bit sort_ops;
    int status_checks;
    bit ok;
    ok = 1;
    status_checks = 0;
    core_reset_op_count = 0;
    ring_reset_op_count = 0;
    ring_op_count = 0;
    for (int i = 0; i < op_count; i++) begin
      if (i > 0 && op_cycle(i) < op_cycle(i - 1)) begin
        fail($sformatf("op %0d is out of cycle order", i));
        ok = 0;
      end
      if (ops[i][3:0] != 4'd0) begin
        fail($sformatf("op %0d has nonzero bits 3:0", i));
        ok = 0;
      end
      case (op_code(i))
        4'd1, 4'd2, 4'd5: begin
          ring_ops[ring_op_count] = i;
          ring_op_count++;
          if (op_code(i) == 4'd2)
            status_checks++;
        end
        4'd3, 4'd4: begin
          if (op_length(i) <= 0) begin
            fail($sformatf("op %0d is a reset of zero cycles", i));
            ok = 0;
          end
          if (op_code(i) == 4'd3) begin
            core_reset_ops[core_reset_op_count] = i;
            core_reset_op_count++;
          end else begin
            ring_reset_ops[ring_reset_op_count] = i;
            ring_reset_op_count++;
          end
        end
        default: begin
          fail($sformatf("op %0d has unknown opcode %0d", i, op_code(i)));
          ok = 0;
        end
      endcase
    end
    if (status_checks != counts[6]) begin
      fail($sformatf("ops.hex holds %0d status checks, count.hex gives %0d", status_checks, counts[6]));
      ok = 0;
    end
    return ok;
  endfunction

  task automatic drive_idle;
    for (int k = 0; k < CHANNELS; k++) begin
      in_tdata[k]  = '0;
      in_tvalid[k] = 1'b0;
      in_tlast[k]  = 1'b0;
    end
  endtask

  task automatic drive_stim(input int index);
    for (int k = 0; k < CHANNELS; k++) begin
      in_tdata[k]  = stim[index][34 * k +: 32];
      in_tvalid[k] = stim[index][34 * k + 32];
      in_tlast[k]  = stim[index][34 * k + 33];
    end
  endtask

  task automatic clear_channels;
    for (int k = 0; k < CHANNELS; k++) begin
      in_line[k] = 0;
      in_drop[k] = 0;
      in_beats[k] = 0;
      last_ok[k] = 0;
      queue_head[k] = 0;
      queue_size[k] = 0;
      out_position[k] = 0;
      previous_clean[k] = 0;
    end
  endtask

  initial begin
    running = 0;
    case_ok = 0;
    finished = 0;
    errors = 0;
    printed = 0;
    cycle = -1000;
    done_cycle = -1;
    core_reset_next = 0;
    core_reset_active = 0;
    core_reset_end = 0;
    core_released_edges = 0;
    ring_reset_next = 0;
    ring_reset_armed = 0;
    ring_reset_active = 0;
    ring_reset_left = 0;
    ring_released_edges = 0;
    ring_next = 0;
    ring_armed = 0;
    ring_active = 0;
    ring_step = 0;
    ring_op = 0;
    fit_cycles_max = 0;
    fit_cycles_seen = 0;
    line_cycles_max = 0;
    line_intervals = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      gap_count[k] = 0;
      beat_index[k] = 0;
      mismatches[k] = 0;
      latency_max[k] = 0;
      latency_min[k] = 0;
      latency_lines[k] = 0;
      in_start[k] = 0;
      in_gaps_before[k] = 0;
      in_back_to_back[k] = 0;
      last_start[k] = 0;
      previous_bin0[k] = 0;
    end
    clear_channels();
    build_fields();

    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    drive_idle();

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "(none)";
      fail("no +case=NAME given");
    end else begin
      load_case(case_ok);
    end
    $display("bench: case %s, %0d stimulus cycles, %0d ops, beats %0d %0d %0d %0d, watchdog %0d, core_clk %0d ps",
             case_name, stim_count, op_count, expected_count[0], expected_count[1], expected_count[2],
             expected_count[3], watchdog_limit, high_ps + low_ps);
    if (!case_ok)
      finish_run();

    // both resets are asserted after time zero, so that asynchronous resets see an edge
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    running = 1;
    repeat (10) @(posedge core_clk);
    repeat (2) @(posedge ring_clk);

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    // core_rst_n rises two cycles before stim[0], which is then sampled at the
    // third core_clk edge after the rise, the first edge that takes a beat
    @(negedge core_clk);
    cycle = -2;
    core_rst_n = 1'b1;
    forever begin
      @(negedge core_clk);
      core_cycle();
    end
  end

  initial begin
    #1;
    forever begin
      #(low_ps * 1ps);
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(RING_OFFSET_PS * 1ps);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_PS * 1ps);
      ring_clk = 1'b0;
      #(RING_HALF_PS * 1ps);
    end
  end

  task automatic core_cycle;
    int index;
    cycle++;

    if (cycle >= 0 && cycle < stim_count)
      drive_stim(cycle);
    else
      drive_idle();

    // core resets
    if (core_reset_active && cycle >= core_reset_end) begin
      core_rst_n = 1'b1;
      core_reset_active = 0;
    end
    while (core_reset_next < core_reset_op_count && op_cycle(core_reset_ops[core_reset_next]) <= cycle) begin
      index = core_reset_ops[core_reset_next];
      if (op_cycle(index) < cycle)
        fail($sformatf("core reset op %0d for cycle %0d started late", index, op_cycle(index)));
      core_rst_n = 1'b0;
      if (!core_reset_active || cycle + op_length(index) > core_reset_end)
        core_reset_end = cycle + op_length(index);
      core_reset_active = 1;
      core_reset_next++;
    end

    // ring ops start at the next ring_clk falling edge
    if (!ring_reset_armed && !ring_reset_active && ring_reset_next < ring_reset_op_count &&
        op_cycle(ring_reset_ops[ring_reset_next]) <= cycle) begin
      ring_reset_armed = 1;
      if (op_cycle(ring_reset_ops[ring_reset_next]) < cycle)
        fail($sformatf("ring reset op %0d for cycle %0d waited for the one before it",
                       ring_reset_ops[ring_reset_next], op_cycle(ring_reset_ops[ring_reset_next])));
    end
    if (!ring_armed && !ring_active && ring_next < ring_op_count && op_cycle(ring_ops[ring_next]) <= cycle) begin
      ring_armed = 1;
      if (op_cycle(ring_ops[ring_next]) < cycle)
        fail($sformatf("ring op %0d for cycle %0d waited for the one before it",
                       ring_ops[ring_next], op_cycle(ring_ops[ring_next])));
    end

    // end of run
    if (done_cycle < 0 && cycle >= stim_count && all_done())
      done_cycle = cycle;
    if (done_cycle >= 0 && (cycle >= done_cycle + DRAIN_CYCLES || cycle >= watchdog_limit)) begin
      finish_run();
    end else if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog at cycle %0d: %s", cycle, progress()));
      finish_run();
    end
  endtask

  function automatic bit all_done;
    if (core_reset_next < core_reset_op_count || core_reset_active)
      return 0;
    if (ring_reset_next < ring_reset_op_count || ring_reset_active)
      return 0;
    if (ring_next < ring_op_count || ring_active)
      return 0;
    for (int k = 0; k < CHANNELS; k++)
      if (beat_index[k] < expected_count[k])
        return 0;
    return 1;
  endfunction

  function automatic string progress;
    string text;
    text = "beats seen/expected";
    for (int k = 0; k < CHANNELS; k++)
      text = {text, $sformatf(" %0d/%0d", beat_index[k], expected_count[k])};
    text = {text, $sformatf(", ring ops done %0d/%0d, core resets %0d/%0d, ring resets %0d/%0d",
                            ring_next, ring_op_count, core_reset_next, core_reset_op_count,
                            ring_reset_next, ring_reset_op_count)};
    return text;
  endfunction

  // core_clk monitor: inputs and outputs are sampled at the rising edge, as the design takes them
  always @(posedge core_clk) begin
    if (running && !finished) begin
      bit held;
      bit taken;
      held = !core_rst_n || core_released_edges <= 2;
      taken = core_rst_n && core_released_edges >= 2;
      if (!core_rst_n)
        core_released_edges = 0;
      else if (core_released_edges < 3)
        core_released_edges++;

      if (!core_rst_n)
        clear_channels();

      for (int k = 0; k < CHANNELS; k++) begin
        if (taken)
          frame_input(k);
        if (held) begin
          if (out_tvalid[k] !== 1'b0)
            fail($sformatf("out%0d_tvalid is %b while the core is in reset", k, out_tvalid[k]));
        end else if ($isunknown(out_tvalid[k])) begin
          fail($sformatf("out%0d_tvalid is unknown", k));
        end else if (out_tvalid[k]) begin
          check_beat(k);
        end
      end
    end
  end

  task automatic frame_input(input int k);
    if (in_line[k]) begin
      if (in_tvalid[k]) begin
        in_beats[k]++;
        if (in_tlast[k] || in_beats[k] == 256) begin
          end_line(k, in_tlast[k] && in_beats[k] == 256);
          if (!in_tlast[k])
            in_drop[k] = 1;
        end
      end else begin
        gap_count[k]++;
      end
    end else if (in_tvalid[k]) begin
      if (in_drop[k]) begin
        if (in_tlast[k])
          in_drop[k] = 0;
      end else begin
        in_line[k] = 1;
        in_beats[k] = 1;
        in_back_to_back[k] = last_ok[k] && cycle == last_start[k] + 256;
        in_start[k] = cycle;
        in_gaps_before[k] = gap_count[k];
        if (in_tlast[k])
          end_line(k, 0);
      end
    end
  endtask

  task automatic end_line(input int k, input bit good);
    int slot;
    in_line[k] = 0;
    last_ok[k] = good && gap_count[k] == in_gaps_before[k];
    last_start[k] = in_start[k];
    if (good) begin
      if (queue_size[k] == LINE_QUEUE) begin
        fail($sformatf("channel %0d: %0d good lines in flight without output", k, LINE_QUEUE));
      end else begin
        slot = (queue_head[k] + queue_size[k]) % LINE_QUEUE;
        queue_start[k][slot] = in_start[k];
        queue_gaps_before[k][slot] = in_gaps_before[k];
        queue_back_to_back[k][slot] = in_back_to_back[k];
        queue_size[k]++;
      end
    end
  endtask

  task automatic check_beat(input int k);
    logic [BEAT_BITS-1:0] seen;
    logic [BEAT_BITS-1:0] want;
    int index;
    seen = {out_tlast[k], out_tuser[k], out_tdata[k]};
    index = beat_index[k];

    if ($isunknown(seen))
      fail($sformatf("channel %0d beat %0d has unknown bits: %h", k, index, seen));
    if (out_tuser[k] !== bitrev8(out_position[k][7:0]))
      fail($sformatf("channel %0d beat %0d: tuser %0d at line position %0d, expected %0d",
                     k, index, out_tuser[k], out_position[k], bitrev8(out_position[k][7:0])));
    if (out_tlast[k] && out_tuser[k] !== 8'd255)
      fail($sformatf("channel %0d beat %0d: tlast with tuser %0d", k, index, out_tuser[k]));
    if (out_tlast[k] !== (out_position[k] == 255))
      fail($sformatf("channel %0d beat %0d: tlast %b at line position %0d", k, index, out_tlast[k], out_position[k]));

    if (index >= expected_count[k]) begin
      fail($sformatf("channel %0d: beat %0d after the %0d expected: tlast %b tuser %0d tdata %h",
                     k, index, expected_count[k], out_tlast[k], out_tuser[k], out_tdata[k]));
    end else begin
      want = expected[k * MAX_BEATS + index];
      if (seen !== want) begin
        mismatches[k]++;
        if (mismatches[k] <= MISMATCH_PRINT)
          fail($sformatf("channel %0d beat %0d: expected tlast %b tuser %0d tdata %h, seen tlast %b tuser %0d tdata %h",
                         k, index, want[40], want[39:32], want[31:0], seen[40], seen[39:32], seen[31:0]));
        else
          errors++;
      end
    end
    beat_index[k]++;

    if (out_position[k] == 0)
      measure_line(k);
    out_position[k] = (out_position[k] + 1) % 256;
  endtask

  // latency counts from the edge that takes a line's first beat to the edge
  // that takes its bin 0; lines whose window holds a gap on that channel are left out
  task automatic measure_line(input int k);
    int  slot;
    int  latency;
    bit  clean;
    if (queue_size[k] == 0) begin
      fail($sformatf("channel %0d: output line with no good input line", k));
      previous_clean[k] = 0;
      return;
    end
    slot = queue_head[k];
    queue_head[k] = (queue_head[k] + 1) % LINE_QUEUE;
    queue_size[k]--;

    clean = gap_count[k] == queue_gaps_before[k][slot];
    if (clean) begin
      latency = cycle - queue_start[k][slot];
      if (latency_lines[k] == 0 || latency > latency_max[k])
        latency_max[k] = latency;
      if (latency_lines[k] == 0 || latency < latency_min[k])
        latency_min[k] = latency;
      latency_lines[k]++;
      if (queue_back_to_back[k][slot] && previous_clean[k]) begin
        if (cycle - previous_bin0[k] > line_cycles_max)
          line_cycles_max = cycle - previous_bin0[k];
        line_intervals++;
      end
    end
    previous_clean[k] = clean;
    previous_bin0[k] = cycle;
  endtask

  // ring_clk: sampled at the rising edge, driven at the falling edge; the
  // core process arms each op at its cycle, and with the ring phase above
  // no core falling edge meets a ring edge
  always @(posedge ring_clk) begin
    if (running && !finished) begin
      if ((!ring_rst_n || ring_released_edges <= 2) && ring_so !== 1'b0)
        fail($sformatf("ring_so is %b while the ring is in reset", ring_so));
      if (!ring_rst_n)
        ring_released_edges = 0;
      else if (ring_released_edges < 3)
        ring_released_edges++;

      if (ring_active && op_code(ring_op) != 4'd1 && ring_step >= 1 && ring_step <= RING_BITS)
        ring_seen[ring_step - 1] = ring_so;
    end
  end

  always @(negedge ring_clk) begin
    if (running && !finished) begin
      if (ring_reset_active) begin
        ring_reset_left--;
        if (ring_reset_left == 0) begin
          ring_rst_n = 1'b1;
          ring_reset_active = 0;
          ring_reset_next++;
        end
      end else if (ring_reset_armed) begin
        ring_rst_n = 1'b0;
        ring_reset_left = op_length(ring_reset_ops[ring_reset_next]);
        ring_reset_active = 1;
        ring_reset_armed = 0;
        if (ring_active)
          $display("bench: ring reset op %0d lands in ring op %0d", ring_reset_ops[ring_reset_next], ring_op);
      end

      // a transfer waits until the ring has left reset, so that its first
      // control is sampled at the first edge that acts on one
      if (ring_active) begin
        ring_step++;
        ring_drive();
      end else if (ring_armed && ring_rst_n && ring_released_edges >= 2) begin
        ring_armed = 0;
        ring_active = 1;
        ring_step = 0;
        ring_op = ring_ops[ring_next];
        ring_data = op_data(ring_op);
        ring_mask = op_mask(ring_op);
        ring_seen = '0;
        ring_drive();
      end
    end
  end

  task automatic ring_drive;
    if (op_code(ring_op) == 4'd1) begin
      ring_shift = ring_step < RING_BITS;
      ring_si = ring_step < RING_BITS ? ring_data[ring_step] : 1'b0;
      ring_update = ring_step == RING_BITS;
    end else begin
      ring_capture = ring_step == 0;
      ring_shift = ring_step >= 1 && ring_step <= RING_BITS;
      ring_si = 1'b0;
    end
    if (ring_step == RING_BITS + 1) begin
      ring_shift = 1'b0;
      ring_capture = 1'b0;
      ring_update = 1'b0;
      ring_active = 0;
      ring_next++;
      if (op_code(ring_op) == 4'd2)
        check_capture();
      else if (op_code(ring_op) == 4'd5)
        report_fit();
    end
  endtask

  task automatic check_capture;
    logic [31:0] want;
    logic [31:0] seen;
    logic [31:0] mask;
    int          errors_before;
    errors_before = errors;
    if ($isunknown(ring_seen))
      fail($sformatf("ring op %0d (cycle %0d): unknown bits in the capture", ring_op, op_cycle(ring_op)));
    for (int f = 0; f < FIELDS; f++) begin
      want = ring_field(ring_data, f);
      seen = ring_field(ring_seen, f);
      mask = ring_field(ring_mask, f);
      if (((want ^ seen) & mask) != 0)
        fail($sformatf("ring op %0d (cycle %0d): %s [%0d:%0d] expected %h seen %h mask %h",
                       ring_op, op_cycle(ring_op), field_name[f], field_lsb[f] + field_width[f] - 1,
                       field_lsb[f], want & mask, seen, mask));
    end
    if (errors == errors_before)
      $display("bench: ring op %0d (cycle %0d) matches on %0d checked bits", ring_op, op_cycle(ring_op),
               $countones(ring_mask));
  endtask

  task automatic report_fit;
    int fit;
    fit = {16'd0, ring_seen[259:244]};
    $display("bench: ring op %0d (cycle %0d) reads fit_cycles %0d, fit_count %0d, fit_skip %b",
             ring_op, op_cycle(ring_op), fit, ring_seen[243:236], ring_seen[235:233]);
    if ($isunknown(ring_seen[259:244]))
      fail($sformatf("ring op %0d: fit_cycles is unknown", ring_op));
    if (fit > FIT_BUDGET)
      fail($sformatf("ring op %0d: fit_cycles %0d over the %0d-cycle budget", ring_op, fit, FIT_BUDGET));
    if (!fit_cycles_seen || fit > fit_cycles_max)
      fit_cycles_max = fit;
    fit_cycles_seen = 1;
  endtask

  task automatic finish_run;
    int worst;
    int best;
    bit measured;
    finished = 1;

    for (int k = 0; k < CHANNELS; k++) begin
      if (mismatches[k] > 0)
        $display("bench: channel %0d has %0d mismatching beats", k, mismatches[k]);
      if (queue_size[k] > 0 && done_cycle >= 0)
        fail($sformatf("channel %0d: %0d good input lines never came out", k, queue_size[k]));
      if (latency_lines[k] > 0)
        $display("bench: channel %0d latency %0d to %0d cycles over %0d lines",
                 k, latency_min[k], latency_max[k], latency_lines[k]);
    end

    measured = 1;
    for (int k = 0; k < CHANNELS; k++)
      if (latency_lines[k] == 0)
        measured = 0;
    if (measured) begin
      worst = latency_max[0];
      best = latency_max[0];
      for (int k = 1; k < CHANNELS; k++) begin
        if (latency_max[k] > worst)
          worst = latency_max[k];
        if (latency_max[k] < best)
          best = latency_max[k];
      end
      $display("FIGURE latency_cycles %0d", worst);
      $display("FIGURE latency_spread_cycles %0d", worst - best);
    end else if (case_name == "workload") begin
      fail("workload: latency not measured on every channel");
    end
    if (line_intervals > 0)
      $display("FIGURE line_cycles %0d", line_cycles_max);
    else if (case_name == "workload")
      fail("workload: no back-to-back lines to measure line_cycles");
    if (fit_cycles_seen)
      $display("FIGURE fit_cycles %0d", fit_cycles_max);

    if (errors == 0) begin
      $display("bench: case %s ends at cycle %0d", case_name, cycle);
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL case=%s %0d errors, %s", case_name, errors, progress());
    end
    $finish;
  endtask

endmodule
