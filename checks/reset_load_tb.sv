`timescale 1ns/1ps

module reset_load_tb;

  localparam realtime CORE_PERIOD = 7.142ns;
  localparam realtime RING_PERIOD = 50ns;
  localparam int CONFIG_BITS = 227;
  localparam int STATUS_BITS = 225;
  localparam int RING_BITS = CONFIG_BITS + STATUS_BITS;
  localparam int STATUS_CLEAR_BIT = 34;
  localparam logic [47:0] IDENTITY = {16'd0, 16'd0, 16'd16384};

  // The reset tree's spread is modelled by forcing the early registers to their reset values
  // this long before the loading edge, while the real reset reaches the rest this long after it.
  localparam realtime SPREAD = 1ns;

  // snapshot: sticky bits 5:0, fit fields 32:6, parameter sets from 33, sets 2 and 3 from 129
  localparam int SETS_LSB = 33;
  localparam int STATUS_SPLIT = SETS_LSB + 96;
  localparam int CONFIG_SPLIT = STATUS_CLEAR_BIT + 1;
  localparam logic [CONFIG_BITS-1:0] CONFIG_FIELDS = ~(CONFIG_BITS'(1) << STATUS_CLEAR_BIT);

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        ring_si = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic [31:0] in_tdata = '0;
  logic        in_tvalid = 1'b0;
  logic        in_tlast = 1'b0;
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

  // every channel gets the same beats
  azeq_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in0_tdata    (in_tdata),
    .in0_tvalid   (in_tvalid),
    .in0_tlast    (in_tlast),
    .in1_tdata    (in_tdata),
    .in1_tvalid   (in_tvalid),
    .in1_tlast    (in_tlast),
    .in2_tdata    (in_tdata),
    .in2_tvalid   (in_tvalid),
    .in2_tlast    (in_tlast),
    .in3_tdata    (in_tdata),
    .in3_tvalid   (in_tvalid),
    .in3_tlast    (in_tlast),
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
  int    windows = 0;
  int    windows_met = 0;
  int    sweeps = 0;
  int    sweeps_met = 0;
  int    mixed_status_reads = 0;
  int    mixed_config_takes = 0;
  int    lost_errors = 0;
  int    wrong_clears = 0;

  task automatic fault(string text);
    faults++;
    if (faults <= 40) $error("%s: %s at %0t", phase, text, $time);
  endtask

  // words
  function automatic logic [CONFIG_BITS-1:0] make_config(int seed, bit clear);
    logic [CONFIG_BITS-1:0] word;
    word = '0;
    word[3:0] = 4'(1 + seed % 15);
    word[24:4] = 21'(12345 * (seed + 1));
    word[28:25] = 4'(1 + (seed + 3) % 8);
    word[29] = 1'b1;
    word[33:30] = 4'hf;
    word[STATUS_CLEAR_BIT] = clear;
    for (int k = 0; k < 4; k++) begin
      word[CONFIG_SPLIT + 48 * k +: 16] = 16'(12000 + 1000 * k + 37 * seed);
      word[CONFIG_SPLIT + 48 * k + 16 +: 16] = 16'(4096 * (k + 1) + 11 * seed);
      word[CONFIG_SPLIT + 48 * k + 32 +: 16] = 16'(100 * (k + 1) + 7 * seed);
    end
    return word;
  endfunction

  logic [CONFIG_BITS-1:0] defaults;

  initial begin
    defaults = '0;
    defaults[3:0] = 4'd4;
    defaults[28:25] = 4'd2;
    defaults[29] = 1'b1;
    for (int k = 0; k < 4; k++) defaults[CONFIG_SPLIT + 48 * k +: 48] = IDENTITY;
  end

  // the update's word with the shift register's bits 34:0 cleared
  function automatic logic [CONFIG_BITS-1:0] mixed_config(logic [CONFIG_BITS-1:0] word);
    return {word[CONFIG_BITS-1:CONFIG_SPLIT], {CONFIG_SPLIT{1'b0}}};
  endfunction

  // a snapshot with its sticky bits, fit fields and sets 0 and 1 cleared
  function automatic logic [STATUS_BITS-1:0] mixed_status(logic [STATUS_BITS-1:0] word);
    return {word[STATUS_BITS-1:STATUS_SPLIT], IDENTITY, IDENTITY, {SETS_LSB{1'b0}}};
  endfunction

  function automatic bit full_status(logic [STATUS_BITS-1:0] word);
    return !$isunknown(word) && word[3:0] != 4'd0 && word[SETS_LSB +: 96] != {IDENTITY, IDENTITY}
           && word[STATUS_SPLIT +: 96] != {IDENTITY, IDENTITY};
  endfunction

  // configuration as the partitions and the fit engine see it
  function automatic logic [CONFIG_BITS-1:0] core_config();
    logic [CONFIG_BITS-1:0] word;
    word = '0;
    word[3:0] = dut.cfg_tap_shift;
    word[24:4] = dut.cfg_power_threshold;
    word[28:25] = dut.cfg_smooth_shift;
    word[29] = dut.cfg_fit_enable;
    word[33:30] = dut.cfg_manual_enable;
    word[CONFIG_BITS-1:CONFIG_SPLIT] = dut.cfg_manual;
    return word;
  endfunction

  function automatic bit same_fields(logic [CONFIG_BITS-1:0] left, logic [CONFIG_BITS-1:0] right);
    return ((left ^ right) & CONFIG_FIELDS) === '0;
  endfunction

  // published snapshots
  // The snapshot is read once the time step has settled, so that a toggle and its load at one
  // edge are both seen. Snapshots published inside a forced window are not recorded.
  logic [STATUS_BITS-1:0] published [$];
  logic [STATUS_BITS-1:0] last_published = 'x;
  bit recording = 1'b1;

  always @(dut.sts_publish) begin
    #10ps;
    if (recording && dut.ring_reset_n === 1'b1 && dut.core_reset_n === 1'b1
        && !$isunknown(dut.sts_snapshot)) begin
      last_published = dut.sts_snapshot;
      if (!(last_published inside {published})) published.push_back(last_published);
    end
  end

  // core configuration against the words that the ring may send
  logic [CONFIG_BITS-1:0] allowed [$];
  logic [CONFIG_BITS-1:0] loaded_word;
  bit watching = 1'b0;
  bit watch_reported = 1'b0;

  always @(negedge core_clk) begin
    logic [CONFIG_BITS-1:0] word;
    bit known;
    if (watching) begin
      word = core_config();
      known = 1'b0;
      foreach (allowed[i]) if (same_fields(word, allowed[i])) known = 1'b1;
      checks++;
      if (!known && !watch_reported) begin
        watch_reported = 1'b1;
        if (same_fields(word, mixed_config(loaded_word))) begin
          mixed_config_takes++;
          fault($sformatf("core took a mixed configuration %h (tap_shift %0d, fit_enable %0d, manual_enable %h with the new manual sets)",
                          word, word[3:0], word[29], word[33:30]));
        end else if (same_fields(word, loaded_word)) begin
          fault($sformatf("core took the configuration %h that the ring loaded as its reset arrived", word));
        end else begin
          fault($sformatf("core took a configuration %h that the ring never sent", word));
        end
      end
    end
  end

  // status_clear pulses at the core
  bit counting = 1'b0;
  int clears = 0;

  always @(posedge core_clk) begin
    if (counting && dut.status_clear === 1'b1) clears++;
  end

  // ring access through the ports
  task automatic shift_in(logic [CONFIG_BITS-1:0] word);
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
  endtask

  task automatic ring_write(logic [CONFIG_BITS-1:0] word);
    shift_in(word);
    ring_update = 1'b1;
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

  // a short line on every channel, from a falling core_clk edge
  task automatic bad_line(int beats);
    for (int i = 0; i < beats; i++) begin
      in_tvalid = 1'b1;
      in_tlast = i == beats - 1;
      in_tdata = {4'd0, 12'(100 + i), 4'd0, 12'(200 + i)};
      @(negedge core_clk);
    end
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    in_tdata = '0;
  endtask

  task automatic wait_defaults(int limit);
    int cycles = 0;
    while (!same_fields(core_config(), defaults) && cycles < limit) begin
      @(negedge ring_clk);
      cycles++;
    end
    checks++;
    if (cycles >= limit) fault($sformatf("core holds %h, not the defaults, after the ring reset", core_config()));
  endtask

  task automatic check_window(realtime start, realtime edge_time, realtime finish, bit met, string what);
    windows++;
    checks++;
    $display("reset load check: %s, early registers forced at %0.3f ns, edge at %0.3f ns, reset at %0.3f ns, %s %s",
             phase, start, edge_time, finish, what, met ? "loaded at the edge" : "not loaded at the edge");
    if (edge_time - start > 0.5 * SPREAD && edge_time - start < 1.5 * SPREAD
        && finish - edge_time > 0.5 * SPREAD && finish - edge_time < 1.5 * SPREAD && met) begin
      windows_met++;
    end else begin
      fault("the forced window missed the loading edge");
    end
  endtask

  // core reset against the refresh of the status snapshot
  logic [191:0] sets_held;

  task automatic core_reset_case(bit toggle);
    logic [STATUS_BITS-1:0] expected;
    logic [RING_BITS-1:0] bits;
    logic [STATUS_BITS-1:0] status;
    realtime start;
    realtime edge_time;
    realtime finish;
    bit due;
    bit loaded;
    int cycles = 0;

    phase = $sformatf("core reset at a snapshot refresh, status toggle to %0d", toggle);

    // a refresh whose toggle goes the asked way, after a published snapshot with every group set
    do begin
      @(negedge core_clk);
      cycles++;
    end while (!(dut.u_sts_core.refresh === 1'b1 && dut.sts_publish === !toggle && full_status(last_published))
               && cycles < 4000);
    if (cycles >= 4000) begin
      windows++;
      fault("no refresh after a full published snapshot");
      return;
    end
    expected = last_published;

    // Early group cleared ahead of the refresh edge. prm_set is forced whole, with sets 2 and 3
    // at the values they hold, to avoid forcing part of a variable.
    #(CORE_PERIOD / 2 - SPREAD);
    start = $realtime;
    due = dut.u_sts_core.refresh === 1'b1 && dut.core_reset_n === 1'b1;
    recording = 1'b0;
    sets_held = dut.u_fit.u_compose.prm_set;
    force dut.u_sts_core.sticky_q = '0;
    force dut.u_fit.fit_skip = '0;
    force dut.u_fit.fit_count = '0;
    force dut.u_fit.fit_cycles = '0;
    force dut.u_fit.u_compose.prm_set = {sets_held[191:96], IDENTITY, IDENTITY};
    @(posedge core_clk);
    edge_time = $realtime;
    due = due && dut.core_reset_n === 1'b1;

    // The released registers keep their forced values until the reset reaches them.
    #(SPREAD / 2);
    release dut.u_sts_core.sticky_q;
    release dut.u_fit.fit_skip;
    release dut.u_fit.fit_count;
    release dut.u_fit.fit_cycles;
    release dut.u_fit.u_compose.prm_set;
    loaded = dut.u_sts_core.sts_snapshot === mixed_status(expected);
    #(SPREAD / 2);
    core_rst_n = 1'b0;
    finish = $realtime;
    #1ps;
    check_window(start, edge_time, finish, due && loaded && dut.core_reset_n === 1'b0, "snapshot");

    // read in the reset, once a snapshot sent at the edge would have reached the ring
    repeat (6) @(negedge ring_clk);
    ring_read(bits);
    status = bits[RING_BITS-1:CONFIG_BITS];
    checks++;
    if (status === expected) begin
      $display("reset load check: %s, read in the reset: the last published snapshot (line_error %h)",
               phase, status[3:0]);
    end else if (status === mixed_status(expected)) begin
      mixed_status_reads++;
      $display("reset load check: %s, read in the reset: a mixed snapshot", phase);
      fault($sformatf("status read in the core reset returned a mixed snapshot %h: sets 2 and 3 of %h, the rest cleared",
                      status, expected));
    end else begin
      $display("reset load check: %s, read in the reset: a word the core never published", phase);
      fault($sformatf("status read in the core reset returned %h, not the last published snapshot %h",
                      status, expected));
    end

    @(negedge core_clk);
    #1.3ns;
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    recording = 1'b1;
    phase = $sformatf("after core reset, status toggle to %0d", toggle);

    // sticky bits set again for the next case
    repeat (30) @(negedge ring_clk);
    @(negedge core_clk);
    bad_line(3);
  endtask

  // ring reset against the load of an update
  logic [RING_BITS-1:0] chain_held;

  task automatic ring_reset_case(bit toggle, int seed);
    logic [CONFIG_BITS-1:0] old_word;
    logic [RING_BITS-1:0] bits;
    realtime start;
    realtime edge_time;
    realtime finish;
    bit due;
    bit loaded;

    phase = $sformatf("ring reset at an update load, publish toggle to %0d", toggle);
    old_word = make_config(seed, 1'b0);
    loaded_word = make_config(seed + 1, 1'b0);

    // the core holds the old word, and the publish flag stands where this load toggles it from
    ring_write(old_word);
    repeat (12) @(negedge ring_clk);
    if (dut.cfg_publish !== !toggle) begin
      ring_write(old_word);
      repeat (12) @(negedge ring_clk);
    end
    checks++;
    if (!same_fields(core_config(), old_word) || dut.cfg_publish !== !toggle) begin
      windows++;
      fault($sformatf("core holds %h, not the old word %h, before the update", core_config(), old_word));
      return;
    end

    shift_in(loaded_word);
    ring_update = 1'b1;
    #10ps;
    due = dut.u_ring.copy === 1'b1 && dut.u_ring.load === 1'b1;

    // early bits of the shift register cleared ahead of the loading edge
    #(RING_PERIOD / 2 - SPREAD - 10ps);
    start = $realtime;
    due = due && dut.u_ring.copy === 1'b1 && dut.ring_reset_n === 1'b1;
    chain_held = dut.u_ring.chain_q;
    force dut.u_ring.chain_q = {chain_held[RING_BITS-1:CONFIG_SPLIT], {CONFIG_SPLIT{1'b0}}};
    allowed = '{old_word, defaults};
    watch_reported = 1'b0;
    watching = 1'b1;
    @(posedge ring_clk);
    edge_time = $realtime;
    due = due && dut.ring_reset_n === 1'b1;
    #(SPREAD / 2);
    release dut.u_ring.chain_q;
    loaded = dut.u_ring.cfg_data === mixed_config(loaded_word);
    #(SPREAD / 2);
    ring_rst_n = 1'b0;
    ring_update = 1'b0;
    finish = $realtime;
    #1ps;
    check_window(start, edge_time, finish, due && loaded && dut.ring_reset_n === 1'b0, "configuration register");

    // reset held for four ring cycles and a part
    repeat (4) @(negedge ring_clk);
    #7.3ns;
    ring_rst_n = 1'b1;
    phase = $sformatf("after ring reset at an update load, publish toggle to %0d", toggle);

    wait_defaults(60);
    repeat (10) @(negedge ring_clk);
    watching = 1'b0;
    $display("reset load check: %s, core held %s until the defaults", phase,
             watch_reported ? "another word" : "the old word");

    ring_read(bits);
    checks++;
    if (bits[CONFIG_BITS-1:0] !== defaults) begin
      fault($sformatf("ring read the configuration %h in place of the defaults", bits[CONFIG_BITS-1:0]));
    end
    checks++;
    if (bits[RING_BITS-1:CONFIG_BITS] !== '0 && !(bits[RING_BITS-1:CONFIG_BITS] inside {published})) begin
      fault($sformatf("ring read a status word %h that the core never published", bits[RING_BITS-1:CONFIG_BITS]));
    end
  endtask

  // ring reset after the core has taken an update with status_clear
  // A bad line registers its sticky bits at T+6 (three beats from T+2) or at T+2 (one beat at
  // T), where T is the edge of the take; set_at 0 sends no line.
  task automatic status_clear_case(bit toggle, int delay, int set_at, int seed);
    logic [CONFIG_BITS-1:0] word;
    logic [RING_BITS-1:0] bits;
    logic [3:0] line_error;
    logic [3:0] expected;
    realtime take_time;
    realtime reset_time;
    int clear_cycle;
    int set_cycle;
    int cycles;
    bit ack_seen;
    bit taken;

    phase = $sformatf("status clear, publish toggle to %0d, %s, %s", toggle,
                      delay > 0 ? $sformatf("ring reset %0d core cycles after the take", delay) : "no ring reset",
                      set_at > 0 ? $sformatf("bad line set at T+%0d", set_at) : "no bad line");
    word = make_config(seed, 1'b1);
    expected = set_at > 0 ? 4'hf : 4'h0;

    // sticky bits set, and the publish flag where this transfer toggles it from
    @(negedge core_clk);
    bad_line(3);
    if (dut.cfg_publish !== !toggle) begin
      ring_write(defaults);
      repeat (12) @(negedge ring_clk);
    end
    checks++;
    if (dut.u_sts_core.sticky_q[3:0] !== 4'hf || dut.cfg_publish !== !toggle) begin
      sweeps++;
      fault("no sticky line_error bits or publish flag before the update");
      return;
    end

    shift_in(word);
    allowed = '{core_config(), word, defaults};
    loaded_word = word;
    watch_reported = 1'b0;
    clears = 0;
    counting = 1'b1;
    ring_update = 1'b1;
    @(posedge ring_clk);
    #1ns;
    ring_update = 1'b0;
    watching = 1'b1;

    // the take: edge T follows the falling edge at which take is seen
    cycles = 0;
    while (dut.u_cfg_core.take !== 1'b1 && cycles < 100) begin
      @(negedge core_clk);
      cycles++;
    end
    taken = cycles < 100;
    take_time = $realtime + CORE_PERIOD / 2;
    clear_cycle = -1;
    set_cycle = -1;
    ack_seen = 1'b0;
    reset_time = 0;

    fork
      if (set_at == 6) begin
        @(negedge core_clk);
        @(negedge core_clk);
        bad_line(3);
      end else if (set_at == 2) begin
        bad_line(1);
      end
      if (delay > 0) begin
        #(CORE_PERIOD / 2 + delay * CORE_PERIOD + 2ns);
        ack_seen = dut.u_ring.in_flight === 1'b0;
        reset_time = $realtime;
        ring_rst_n = 1'b0;
        #(4 * RING_PERIOD + (delay % 5) * 10ns);
        ring_rst_n = 1'b1;
      end
      // edges at which the sticky bits were cleared and set again, counted from T
      for (int k = 0; k <= 30; k++) begin
        @(posedge core_clk);
        #10ps;
        if (clear_cycle < 0 && dut.u_sts_core.sticky_q[3:0] === 4'h0) clear_cycle = k;
        if (clear_cycle >= 0 && set_cycle < 0 && dut.u_sts_core.sticky_q[3:0] === 4'hf) set_cycle = k;
      end
    join

    if (delay > 0) wait_defaults(80);
    repeat (20) @(negedge ring_clk);
    ring_read(bits);
    watching = 1'b0;
    counting = 1'b0;
    line_error = bits[CONFIG_BITS +: 4];

    sweeps++;
    checks++;
    if (taken && clear_cycle == 1 && (set_at == 0 || set_cycle == set_at)
        && (delay == 0 || reset_time > take_time)) begin
      sweeps_met++;
    end else begin
      fault($sformatf("timing not met: take %0d, clear at T+%0d, set at T+%0d", taken, clear_cycle, set_cycle));
    end
    $display("reset load check: %s, cleared at T+%0d, %s, %0d status_clear pulses, read line_error %h",
             phase, clear_cycle,
             delay == 0 ? "no reset" : ack_seen ? "reset after the ring saw the acknowledge"
                                                : "reset before the ring saw the acknowledge",
             clears, line_error);
    checks++;
    if (line_error !== expected) begin
      lost_errors++;
      if (set_at > 0) begin
        fault($sformatf("status read after the ring reset lost line_error: read %h, expected %h", line_error, expected));
      end else begin
        fault($sformatf("status read kept line_error %h through status_clear", line_error));
      end
    end

    // one clear for the update, whatever reset follows
    checks++;
    if (taken && clears != 1) begin
      wrong_clears++;
      fault($sformatf("core gave %0d status_clear pulses for one update with status_clear", clears));
    end
  endtask

  initial begin
    #12ms;
    fault("timed out");
    $display("reset load check: %0d checks, %0d faults", checks, faults);
    $finish;
  end

  int set_times [2] = '{6, 2};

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

    // manual sets on every channel and line_error set, so that every group of the status differs
    ring_write(make_config(40, 1'b0));
    repeat (40) @(negedge ring_clk);
    @(negedge core_clk);
    bad_line(3);

    core_reset_case(1'b1);
    core_reset_case(1'b0);
    ring_reset_case(1'b1, 50);
    ring_reset_case(1'b0, 60);

    foreach (set_times[i]) begin
      for (int toggle = 1; toggle >= 0; toggle--) begin
        for (int delay = 1; delay <= 23; delay++) status_clear_case(toggle, delay, set_times[i], 70 + delay);
      end
    end
    status_clear_case(1'b1, 0, 6, 100);
    status_clear_case(1'b1, 9, 0, 101);

    phase = "end";
    $display("reset load check: %0d of %0d windows met their edge, %0d of %0d status clear runs met their timing",
             windows_met, windows, sweeps_met, sweeps);
    $display("reset load check: %0d mixed status words, %0d mixed configurations, %0d lost line_error reads, %0d wrong status_clear pulse counts",
             mixed_status_reads, mixed_config_takes, lost_errors, wrong_clears);
    if (windows != 4 || windows_met != windows || sweeps != 94 || sweeps_met != sweeps) fault("a case missed its timing");
    $display("reset load check: %0d checks, %0d faults", checks, faults);
    if (faults == 0) $display("reset load check done");
    $finish;
  end

endmodule
