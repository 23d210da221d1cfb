`timescale 1ns/1ps

module reset_crossing_tb;

  localparam realtime CORE_PERIOD = 7.142ns;
  localparam realtime RING_PERIOD = 50ns;
  localparam int CONFIG_BITS = 227;
  localparam int STATUS_BITS = 225;
  localparam int RING_BITS = CONFIG_BITS + STATUS_BITS;
  localparam int STATUS_CLEAR_BIT = 34;
  localparam int GAIN_3_LSB = 35 + 48 * 3;

  // A late branch of the reset tree is modelled by holding part of a word for this long on
  // each side of the receiving edge, about the 0.6 ns spread of the tree with some margin.
  localparam realtime SPREAD = 1ns;

  // parameter sets 2 and 3 of the snapshot, the manual sets of the configuration
  localparam int STATUS_SPLIT = 129;
  localparam int CONFIG_SPLIT = STATUS_CLEAR_BIT + 1;
  localparam logic [STATUS_BITS-1:0] STATUS_HIGH = {{(STATUS_BITS - STATUS_SPLIT){1'b1}}, {STATUS_SPLIT{1'b0}}};
  localparam logic [CONFIG_BITS-1:0] CONFIG_HIGH = {{(CONFIG_BITS - CONFIG_SPLIT){1'b1}}, {CONFIG_SPLIT{1'b0}}};
  localparam logic [CONFIG_BITS-1:0] CONFIG_LOW = {CONFIG_SPLIT - 1{1'b1}};
  localparam logic [CONFIG_BITS-1:0] CONFIG_FIELDS = CONFIG_HIGH | CONFIG_LOW;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        ring_si = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic [3:0]  out_tvalid;
  logic [3:0]  out_tlast;
  logic        ring_so;
  logic [25:0] scan_out;
  logic [31:0] out_tdata [4];
  logic [7:0]  out_tuser [4];

  // the ring clock starts off the core clock's grid, as it is asynchronous
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3.3ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  azeq_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in0_tdata    (32'd0),
    .in0_tvalid   (1'b0),
    .in0_tlast    (1'b0),
    .in1_tdata    (32'd0),
    .in1_tvalid   (1'b0),
    .in1_tlast    (1'b0),
    .in2_tdata    (32'd0),
    .in2_tvalid   (1'b0),
    .in2_tlast    (1'b0),
    .in3_tdata    (32'd0),
    .in3_tvalid   (1'b0),
    .in3_tlast    (1'b0),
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (26'd0),
    .scan_out     (scan_out)
  );

  string phase = "power-on reset";
  int    checks = 0;
  int    faults = 0;
  int    mixed_status = 0;
  int    mixed_config = 0;
  int    windows = 0;
  int    windows_met = 0;

  task automatic fault(string text);
    faults++;
    if (faults <= 20) $error("%s: %s at %0t", phase, text, $time);
  endtask

  function automatic logic [CONFIG_BITS-1:0] config_word(logic [3:0] tap_shift, logic [15:0] gain_3);
    logic [CONFIG_BITS-1:0] word;
    word = '0;
    word[3:0] = tap_shift;
    word[28:25] = 4'd2;
    word[29] = 1'b1;
    for (int k = 0; k < 4; k++) word[35 + 48 * k +: 16] = 16'd16384;
    word[GAIN_3_LSB +: 16] = gain_3;
    return word;
  endfunction

  logic [CONFIG_BITS-1:0] defaults;

  initial defaults = config_word(4'd4, 16'd16384);

  // words held on either side
  logic [STATUS_BITS-1:0] snapshots [$];
  logic [CONFIG_BITS-1:0] configs [$];

  function automatic void note_snapshot(logic [STATUS_BITS-1:0] word);
    if ($isunknown(word)) return;
    foreach (snapshots[i]) if (snapshots[i] === word) return;
    snapshots.push_back(word);
  endfunction

  function automatic void note_config(logic [CONFIG_BITS-1:0] word);
    if ($isunknown(word)) return;
    foreach (configs[i]) if (configs[i] === word) return;
    configs.push_back(word);
  endfunction

  function automatic int find_snapshot(logic [STATUS_BITS-1:0] word, logic [STATUS_BITS-1:0] mask);
    foreach (snapshots[i]) if (((snapshots[i] ^ word) & mask) === '0) return i;
    return -1;
  endfunction

  function automatic int find_config(logic [CONFIG_BITS-1:0] word, logic [CONFIG_BITS-1:0] mask);
    foreach (configs[i]) if (((configs[i] ^ word) & mask) === '0) return i;
    return -1;
  endfunction

  task automatic check_status(logic [STATUS_BITS-1:0] word, string where);
    int high;
    int low;
    checks++;
    if (find_snapshot(word, '1) >= 0) return;
    high = find_snapshot(word, STATUS_HIGH);
    low = find_snapshot(word, ~STATUS_HIGH);
    if (high >= 0 && low >= 0) begin
      mixed_status++;
      fault($sformatf("%s took a mixed status word %h: bits 224:%0d of snapshot %h, bits %0d:0 of snapshot %h",
                      where, word, STATUS_SPLIT, snapshots[high], STATUS_SPLIT - 1, snapshots[low]));
    end else begin
      fault($sformatf("%s took a status word %h that no snapshot held", where, word));
    end
  endtask

  task automatic check_config(logic [CONFIG_BITS-1:0] word, logic [CONFIG_BITS-1:0] mask, string where);
    int high;
    int low;
    checks++;
    if (find_config(word, mask) >= 0) return;
    high = find_config(word, mask & CONFIG_HIGH);
    low = find_config(word, mask & ~CONFIG_HIGH);
    if (high >= 0 && low >= 0) begin
      mixed_config++;
      fault($sformatf("%s took a mixed configuration %h (tap_shift %0d, manual_gain_3 %0d): bits 226:%0d of %h, bits %0d:0 of %h",
                      where, word, word[3:0], word[GAIN_3_LSB +: 16], CONFIG_SPLIT, configs[high], CONFIG_SPLIT - 1, configs[low]));
    end else begin
      fault($sformatf("%s took a configuration %h that the ring never held", where, word));
    end
  endtask

  function automatic logic [CONFIG_BITS-1:0] core_config();
    logic [CONFIG_BITS-1:0] word;
    word = '0;
    word[3:0] = dut.u_cfg_core.tap_shift;
    word[24:4] = dut.u_cfg_core.power_threshold;
    word[28:25] = dut.u_cfg_core.smooth_shift;
    word[29] = dut.u_cfg_core.fit_enable;
    word[33:30] = dut.u_cfg_core.manual_enable;
    word[CONFIG_BITS-1:CONFIG_SPLIT] = dut.u_cfg_core.manual;
    return word;
  endfunction

  // snapshot monitor
  bit snapshot_forced = 1'b0;

  always @(posedge core_clk) begin
    #10ps;
    if (!snapshot_forced) note_snapshot(dut.u_sts_core.sts_snapshot);
  end

  // Registers that load at one edge can reach cfg_data one after the other within the time
  // step, so the word is read once the step has settled, to avoid recording a passing mix.
  bit config_forced = 1'b0;

  always @(dut.u_ring.cfg_data) begin
    #10ps;
    if (!config_forced) note_config(dut.u_ring.cfg_data);
  end

  // status register against the snapshots
  logic [STATUS_BITS-1:0] status_last;
  bit copy_due = 1'b0;
  bit ring_reset_seen = 1'b0;

  always @(negedge dut.u_ring.ring_rst_n) ring_reset_seen = 1'b1;

  always @(negedge ring_clk) begin
    bit cleared;
    cleared = ring_reset_seen && dut.u_ring.status_q === '0;
    if (copy_due && !cleared) begin
      check_status(dut.u_ring.status_q, "status_q");
    end else if (dut.u_ring.status_q !== status_last && !cleared) begin
      checks++;
      fault($sformatf("status_q changed to %h without a copy", dut.u_ring.status_q));
    end
    status_last = dut.u_ring.status_q;
    copy_due = dut.u_ring.status_change === 1'b1 && dut.u_ring.ring_rst_n === 1'b1;
    ring_reset_seen = 1'b0;
  end

  // core configuration against the ring's words, in the cycle after each take
  bit take_due = 1'b0;

  always @(negedge core_clk) begin
    if (take_due) check_config(core_config(), CONFIG_FIELDS, "core");
    take_due = dut.u_cfg_core.take === 1'b1;
  end

  // ring access through the ports
  task automatic ring_write(logic [CONFIG_BITS-1:0] word);
    logic [RING_BITS-1:0] bits;
    bits = {{STATUS_BITS{1'b0}}, word};
    @(negedge ring_clk);
    ring_shift = 1'b1;
    for (int i = 0; i < RING_BITS; i++) begin
      ring_si = bits[i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_update = 1'b1;

    // The core takes the word within three core cycles of the update edge, so the caller
    // regains control just after that edge.
    @(posedge ring_clk);
    #1ns;
    ring_update = 1'b0;
  endtask

  task automatic ring_read(output logic [RING_BITS-1:0] bits);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    bits[0] = ring_so;
    for (int i = 1; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      bits[i] = ring_so;
    end
    ring_shift = 1'b0;
  endtask

  task automatic check_read(bit expect_defaults);
    logic [RING_BITS-1:0] bits;
    ring_read(bits);
    check_status(bits[RING_BITS-1:CONFIG_BITS], "ring read");
    checks++;
    if (expect_defaults && bits[CONFIG_BITS-1:0] !== defaults) begin
      fault($sformatf("ring read the configuration %h in place of the defaults", bits[CONFIG_BITS-1:0]));
    end else if (find_config(bits[CONFIG_BITS-1:0], '1) < 0) begin
      fault($sformatf("ring read a configuration %h that the ring never held", bits[CONFIG_BITS-1:0]));
    end
  endtask

  task automatic check_window(realtime start, realtime edge_time, realtime finish, bit received, string receiver);
    windows++;
    checks++;
    $display("reset crossing check: %s, held %0.3f to %0.3f ns, edge at %0.3f ns, %s %s",
             phase, start, finish, edge_time, receiver, received ? "received" : "did not receive");
    if (start < edge_time && edge_time - start < 1.5 * SPREAD && finish - edge_time > 0.5 * SPREAD && received) begin
      windows_met++;
    end else begin
      fault("the held window missed the receiving edge");
    end
  endtask

  function automatic bit halves_set(logic [STATUS_BITS-1:0] word);
    return !$isunknown(word) && (word & STATUS_HIGH) != '0 && (word & ~STATUS_HIGH) != '0;
  endfunction

  logic [STATUS_BITS-1:0] snapshot_held;
  logic [CONFIG_BITS-1:CONFIG_SPLIT] config_held;

  task automatic core_reset_case(bit toggle);
    realtime start;
    realtime edge_time;
    realtime finish;
    bit due;
    bit ack_before;
    bit ack_after;
    int cycles = 0;

    phase = $sformatf("core reset, status toggle to %0d", toggle);

    // a snapshot with both halves set, about to be copied on this toggle
    do begin
      @(negedge ring_clk);
      cycles++;
    end while (!(dut.u_ring.status_change === 1'b1 && dut.u_ring.status_sync === toggle
                 && halves_set(dut.u_sts_core.sts_snapshot)) && cycles < 200);
    if (cycles >= 200) begin
      windows++;
      fault("no status toggle with a full snapshot");
      return;
    end
    snapshot_held = dut.u_sts_core.sts_snapshot;

    // reset just ahead of the copying edge, sets 2 and 3 cleared late
    #(RING_PERIOD / 2 - SPREAD);
    start = $realtime;
    due = dut.u_ring.status_change === 1'b1;
    ack_before = dut.u_ring.status_ack_q;
    snapshot_forced = 1'b1;
    force dut.u_sts_core.sts_snapshot[STATUS_BITS-1:STATUS_SPLIT] = snapshot_held[STATUS_BITS-1:STATUS_SPLIT];
    core_rst_n = 1'b0;
    @(posedge ring_clk);
    edge_time = $realtime;
    #(SPREAD);
    ack_after = dut.u_ring.status_ack_q;
    release dut.u_sts_core.sts_snapshot[STATUS_BITS-1:STATUS_SPLIT];
    finish = $realtime;
    check_window(start, edge_time, finish, due && ack_before !== toggle && ack_after === toggle, "ring");

    // A released part of a variable keeps the forced value until the register loads again.
    @(posedge core_clk);
    snapshot_forced = 1'b0;

    repeat (8) @(negedge core_clk);
    #1.3ns;
    core_rst_n = 1'b1;
    phase = $sformatf("after core reset, status toggle to %0d", toggle);

    // the core asks for the configuration again
    repeat (30) @(negedge ring_clk);
    checks++;
    if (((core_config() ^ dut.u_ring.cfg_data) & CONFIG_FIELDS) !== '0) begin
      fault($sformatf("core holds %h, ring holds %h after the core reset", core_config(), dut.u_ring.cfg_data));
    end
    check_read(1'b0);
  endtask

  task automatic ring_reset_case(bit toggle, logic [3:0] tap_shift, logic [15:0] gain_3);
    logic [CONFIG_BITS-1:0] word;
    realtime start;
    realtime edge_time;
    realtime finish;
    bit due;
    bit taken;
    int cycles = 0;

    phase = $sformatf("ring reset, publish toggle to %0d", toggle);
    word = config_word(tap_shift, gain_3);

    // every transfer toggles the publish flag, so a spare write sets its direction
    if (dut.u_ring.cfg_publish === toggle) begin
      ring_write(config_word(~tap_shift, ~gain_3));
      repeat (12) @(negedge ring_clk);
    end
    ring_write(word);

    do begin
      @(negedge core_clk);
      cycles++;
    end while (dut.u_cfg_core.take !== 1'b1 && cycles < 200);
    checks++;
    if (cycles >= 200 || dut.u_ring.cfg_data !== word || dut.u_cfg_core.publish_sync !== toggle) begin
      windows++;
      fault($sformatf("no take of the written configuration %h on this toggle", word));
      return;
    end
    config_held = dut.u_ring.config_high_q;

    // reset just ahead of the taking edge, the manual sets cleared late
    #(CORE_PERIOD / 2 - SPREAD);
    start = $realtime;
    due = dut.u_cfg_core.take === 1'b1 && dut.u_cfg_core.loaded === 1'b0;
    config_forced = 1'b1;
    force dut.u_ring.config_high_q = config_held;
    ring_rst_n = 1'b0;
    @(posedge core_clk);
    edge_time = $realtime;
    #(SPREAD);
    taken = due && dut.u_cfg_core.loaded === 1'b1;
    release dut.u_ring.config_high_q;
    finish = $realtime;
    check_window(start, edge_time, finish, taken, "core");

    @(posedge ring_clk);
    #1ns;
    config_forced = 1'b0;
    note_config(dut.u_ring.cfg_data);

    repeat (5) @(negedge ring_clk);
    #4.4ns;
    ring_rst_n = 1'b1;
    phase = $sformatf("after ring reset, publish toggle to %0d", toggle);

    // the core ends with the defaults
    cycles = 0;
    while (((core_config() ^ defaults) & CONFIG_FIELDS) !== '0 && cycles < 40) begin
      @(negedge ring_clk);
      cycles++;
    end
    checks++;
    if (cycles >= 40) fault($sformatf("core holds %h, not the defaults, after the ring reset", core_config()));
    repeat (10) @(negedge ring_clk);
    check_read(1'b1);
  endtask

  initial begin
    #2ms;
    fault("timed out");
    $display("reset crossing check: %0d checks, %0d faults", checks, faults);
    $finish;
  end

  initial begin
    // both resets from power-up, asserted before the first clock edge
    #0.5ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.5ns;
    repeat (20) @(negedge core_clk);
    @(negedge ring_clk);
    #1.7ns;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = "after power-on reset";
    repeat (20) @(negedge ring_clk);

    core_reset_case(1'b1);
    core_reset_case(1'b0);
    ring_reset_case(1'b1, 4'd9, 16'd12345);
    ring_reset_case(1'b0, 4'd13, 16'd9876);

    phase = "end";
    $display("reset crossing check: %0d of %0d windows met their edge, %0d mixed status words, %0d mixed configurations",
             windows_met, windows, mixed_status, mixed_config);
    if (windows != 4 || windows_met != windows) fault("a case missed its edge");
    $display("reset crossing check: %0d checks, %0d faults", checks, faults);
    if (faults == 0) $display("reset crossing check done");
    $finish;
  end

endmodule
