module azeq_fit (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         busy,

  output logic         bank_rd_en,
  output logic [7:0]   bank_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0] bank_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [20:0]  cfg_power_threshold,
  input  logic [3:0]   cfg_smooth_shift,
  input  logic [3:0]   cfg_manual_enable,
  input  logic [191:0] cfg_manual,
  input  logic         cfg_loaded,

  output logic [191:0] prm_set,
  output logic         prm_load,

  output logic [3:1]   fit_skip,
  output logic [7:0]   fit_count,
  output logic [15:0]  fit_cycles
);

  typedef enum logic [3:0] {
    IDLE,
    PASS_NEIGHBOUR,
    ANGLE_SLOPE,
    PASS_PHASE,
    ANGLE_PHASE,
    PASS_RESIDUAL,
    SOLVE,
    COMMIT,
    HANDOFF
  } fit_state_t;

  // pass cycle in which the last sum of a pass is complete, counted from its first read
  localparam logic [11:0] CROSS_PASS_END    = 12'd519;
  localparam logic [11:0] RESIDUAL_PASS_END = 12'd2316;

  fit_state_t         state;
  logic               launch;
  logic               running;
  logic [1:0]         channel;
  logic [20:0]        threshold;
  logic [3:0]         smooth_shift;
  logic [15:0]        cycle_count;
  logic               pair_found;
  logic [15:0]        slope_coarse;
  logic [15:0]        phase_coarse;
  logic [15:0]        phase_reference;

  logic               in_pass;
  logic               cross_pass;
  logic               residual_pass;
  logic               angle_state;
  logic [11:0]        pass_cycle;
  logic [3:0]         issue_phase;
  logic [3:0]         issue_last;
  logic [8:0]         bin_count;
  logic               issue;
  logic [11:0]        pass_end;

  logic               read_valid_1;
  logic               read_valid_2;

  logic [43:0]        channel_field;
  logic signed [21:0] bank_real;
  logic signed [21:0] bank_imag;
  logic [20:0]        bank_power;
  logic               bank_usable;

  logic               bin_valid;
  logic               bin_second;
  logic signed [21:0] bin_real;
  logic signed [21:0] bin_imag;
  logic [20:0]        bin_power;
  logic               bin_usable;
  logic [7:0]         bin_f;
  logic [15:0]        bin_reference;
  logic signed [21:0] previous_real;
  logic signed [21:0] previous_imag;
  logic               previous_usable;

  logic [5:0]         rho_index;
  logic [23:0]        rho;
  logic signed [21:0] other_real;
  logic signed [21:0] other_imag;
  logic               term_valid;
  logic signed [23:0] term_real;
  logic signed [23:0] term_imag;

  logic [15:0]        pending_weight;
  logic               pending_usable;
  logic [7:0]         pending_f;

  logic               residual_valid;
  logic [25:0]        residual_magnitude;
  logic               power_valid;
  logic [20:0]        usable_power;
  logic [15:0]        theta;

  logic               cross_first;
  logic               cross_second;
  logic               moment_first;
  logic               moment_second;
  logic signed [23:0] operand_0a;
  logic signed [21:0] operand_0b;
  logic signed [23:0] operand_1a;
  logic signed [21:0] operand_1b;
  logic [3:0]         operand_tag;
  logic [3:0]         product_tag;
  logic signed [45:0] product_0;
  logic signed [45:0] product_1;

  logic               scale_ready;
  logic signed [25:0] x_scaled;
  logic signed [25:0] y_scaled;
  logic               cordic_start;
  logic signed [25:0] cordic_x;
  logic signed [25:0] cordic_y;
  logic        [15:0] cordic_offset;
  logic               cordic_done;
  logic [15:0]        cordic_angle;
  logic signed [25:0] cordic_magnitude;

  logic [23:0]        s0;
  logic signed [30:0] s1;
  logic [36:0]        s2;
  logic signed [39:0] t0;
  logic signed [45:0] t1;
  logic [31:0]        magnitude_sum;
  logic [29:0]        power_sum;

  logic               solve_done;
  logic               gain_ok;
  logic [15:0]        correction_gain;
  logic [15:0]        correction_phase;
  logic [15:0]        correction_slope;

  logic               commit;
  logic [152:0]       smoothed;
  logic [3:1]         fitted_flags;

  function automatic logic [10:0] sine_quarter(input logic [4:0] index);
    case (index)
      5'd0:    sine_quarter = 11'd0;
      5'd1:    sine_quarter = 11'd100;
      5'd2:    sine_quarter = 11'd200;
      5'd3:    sine_quarter = 11'd297;
      5'd4:    sine_quarter = 11'd392;
      5'd5:    sine_quarter = 11'd483;
      5'd6:    sine_quarter = 11'd569;
      5'd7:    sine_quarter = 11'd650;
      5'd8:    sine_quarter = 11'd724;
      5'd9:    sine_quarter = 11'd792;
      5'd10:   sine_quarter = 11'd851;
      5'd11:   sine_quarter = 11'd903;
      5'd12:   sine_quarter = 11'd946;
      5'd13:   sine_quarter = 11'd980;
      5'd14:   sine_quarter = 11'd1004;
      5'd15:   sine_quarter = 11'd1019;
      default: sine_quarter = 11'd1024;
    endcase
  endfunction

  // cosine in [23:12] and sine in [11:0] of 2*pi*index/64, at a scale of 1024
  function automatic logic [23:0] rotation(input logic [5:0] index);
    logic [11:0] near;
    logic [11:0] far;
    near = {1'b0, sine_quarter({1'b0, index[3:0]})};
    far  = {1'b0, sine_quarter(5'd16 - {1'b0, index[3:0]})};
    case (index[5:4])
      2'd0:    rotation = {far, near};
      2'd1:    rotation = {-near, far};
      2'd2:    rotation = {-far, -near};
      default: rotation = {near, -far};
    endcase
  endfunction

  assign in_pass       = (state == PASS_NEIGHBOUR) || (state == PASS_PHASE) || (state == PASS_RESIDUAL);
  assign cross_pass    = (state == PASS_NEIGHBOUR) || (state == PASS_PHASE);
  assign residual_pass = (state == PASS_RESIDUAL);
  assign angle_state   = (state == ANGLE_SLOPE) || (state == ANGLE_PHASE);
  assign issue_last    = residual_pass ? 4'd8 : 4'd1;
  assign pass_end      = residual_pass ? RESIDUAL_PASS_END : CROSS_PASS_END;
  assign issue         = in_pass && !bin_count[8] && (issue_phase == 4'd0);

  // bank word of the channel being fitted
  always_comb begin
    case (channel)
      2'd1:    channel_field = bank_rd_data[43:0];
      2'd2:    channel_field = bank_rd_data[87:44];
      default: channel_field = bank_rd_data[131:88];
    endcase
  end

  assign bank_real   = channel_field[21:0];
  assign bank_imag   = channel_field[43:22];
  assign bank_power  = bank_rd_data[152:132];
  assign bank_usable = (bank_power >= 21'd32) && (bank_power >= threshold);

  // The capture registers hold a bin from the cycle after its read until the next read
  // lands, two cycles at least, so the bin is used from there without a copy.
  assign bin_valid  = read_valid_2;
  assign bin_real   = bank_real;
  assign bin_imag   = bank_imag;
  assign bin_power  = bank_power;
  assign bin_usable = bank_usable;

  // second operands of the cross passes
  assign rho_index = bin_reference[15:10] + {5'd0, bin_reference[9]};
  assign rho       = rotation(rho_index);

  always_comb begin
    if (state == PASS_NEIGHBOUR) begin
      other_real = previous_real;
      other_imag = previous_imag;
      term_valid = bin_usable && previous_usable && (bin_f != 8'h80);
    end else begin
      other_real = {{10{rho[23]}}, rho[23:12]};
      other_imag = {{10{rho[11]}}, rho[11:0]};
      term_valid = bin_usable;
    end
    if (term_valid) begin
      term_real = {{2{bin_real[21]}}, bin_real};
      term_imag = {{2{bin_imag[21]}}, bin_imag};
    end else begin
      term_real = '0;
      term_imag = '0;
    end
  end

  assign cross_first   = bin_valid && cross_pass;
  assign cross_second  = bin_second && cross_pass;
  assign moment_first  = residual_valid;
  assign moment_second = product_tag[2];

  // sequencer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= IDLE;
      launch       <= 1'b0;
      channel      <= 2'd1;
      threshold    <= '0;
      smooth_shift <= '0;
      running      <= 1'b0;
      cycle_count  <= '0;
      slope_coarse <= '0;
      phase_coarse <= '0;
      fit_skip     <= '0;
      fit_count    <= '0;
      fit_cycles   <= '0;
    end else begin
      launch <= 1'b0;
      if (running && (cycle_count != 16'hffff)) begin
        cycle_count <= cycle_count + 16'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            threshold    <= cfg_power_threshold;
            smooth_shift <= (cfg_smooth_shift > 4'd8) ? 4'd8 : cfg_smooth_shift;
            channel      <= 2'd1;
            running      <= 1'b1;
            cycle_count  <= 16'd2;
            state        <= PASS_NEIGHBOUR;
            launch       <= 1'b1;
          end
        end
        PASS_NEIGHBOUR: begin
          if (pass_cycle == pass_end) begin
            state  <= ANGLE_SLOPE;
            launch <= 1'b1;
          end
        end
        ANGLE_SLOPE: begin
          if (cordic_done) begin
            slope_coarse <= cordic_angle;
            state        <= PASS_PHASE;
            launch       <= 1'b1;
          end
        end
        PASS_PHASE: begin
          if (pass_cycle == pass_end) begin
            state  <= ANGLE_PHASE;
            launch <= 1'b1;
          end
        end
        ANGLE_PHASE: begin
          if (cordic_done) begin
            phase_coarse <= cordic_angle;
            state        <= PASS_RESIDUAL;
            launch       <= 1'b1;
          end
        end
        PASS_RESIDUAL: begin
          if (pass_cycle == pass_end) begin
            state  <= SOLVE;
            launch <= 1'b1;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            if (channel == 2'd3) begin
              channel <= 2'd1;
              state   <= COMMIT;
            end else begin
              channel <= channel + 2'd1;
              state   <= PASS_NEIGHBOUR;
            end
            launch <= 1'b1;
          end
        end
        COMMIT: begin
          if (channel == 2'd3) begin
            state <= HANDOFF;
          end else begin
            channel <= channel + 2'd1;
          end
        end
        HANDOFF: begin
          if (prm_load) begin
            running    <= 1'b0;
            fit_skip   <= ~fitted_flags;
            fit_count  <= fit_count + 8'd1;
            fit_cycles <= cycle_count;
            state      <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bank reads, every 2 cycles in the cross passes and every 9 in the residual pass
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_cycle     <= '0;
      issue_phase    <= '0;
      bin_count      <= '0;
      bank_rd_en     <= 1'b0;
      bank_rd_addr   <= '0;
      read_valid_1   <= 1'b0;
      read_valid_2   <= 1'b0;
    end else begin
      if (in_pass) begin
        pass_cycle <= pass_cycle + 12'd1;
        if (issue_phase == issue_last) begin
          issue_phase <= 4'd0;
        end else begin
          issue_phase <= issue_phase + 4'd1;
        end
        if (issue) begin
          bin_count <= bin_count + 9'd1;
        end
      end else begin
        pass_cycle  <= '0;
        issue_phase <= '0;
        bin_count   <= '0;
      end
      bank_rd_en <= issue;
      if (issue) begin
        bank_rd_addr <= {~bin_count[7], bin_count[6:0]};
      end
      read_valid_1 <= bank_rd_en;
      read_valid_2 <= read_valid_1;
    end
  end

  // bin index, previous bin and the running reference s_c*f (+ phi_c)
  // Every pass reads all 256 bins from f = -128 on, so bin_f counts the bins and is back at
  // 127 when a pass ends; its reset value stands for the bin before the first.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bin_second      <= 1'b0;
      bin_f           <= 8'h7f;
      bin_reference   <= '0;
      previous_real   <= '0;
      previous_imag   <= '0;
      previous_usable <= 1'b0;
      phase_reference <= '0;
      pair_found      <= 1'b0;
    end else begin
      bin_second <= bin_valid;
      if (bin_second) begin
        previous_real   <= bin_real;
        previous_imag   <= bin_imag;
        previous_usable <= bin_usable;
      end
      if (read_valid_1) begin
        bin_f           <= bin_f + 8'd1;
        bin_reference   <= phase_reference;
        phase_reference <= phase_reference + slope_coarse;
      end else if ((state == ANGLE_SLOPE) && cordic_done) begin
        phase_reference <= 16'd0 - {cordic_angle[8:0], 7'd0};
      end else if ((state == ANGLE_PHASE) && cordic_done) begin
        phase_reference <= cordic_angle - {slope_coarse[8:0], 7'd0};
      end
      if (launch && (state == PASS_NEIGHBOUR)) begin
        pair_found <= 1'b0;
      end else if (cross_first && (state == PASS_NEIGHBOUR) && term_valid) begin
        pair_found <= 1'b1;
      end
    end
  end

  // residual pass: a bin waits in pending while its angle is computed
  // The CORDIC starts from -(s_c*f + phi_c), so that its angle is the residual itself, and the
  // power is summed as the bin arrives.
  assign residual_valid     = cordic_done && residual_pass;
  assign residual_magnitude = pending_usable ? cordic_magnitude : 26'd0;
  assign theta              = cordic_angle;
  assign power_valid        = bin_valid && residual_pass;
  assign usable_power       = bin_usable ? bin_power : 21'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_weight <= '0;
      pending_usable <= 1'b0;
      pending_f      <= '0;
    end else begin
      if (power_valid) begin
        pending_weight <= usable_power[20:5];
        pending_usable <= bin_usable;
        pending_f      <= bin_f;
      end
    end
  end

  // multiplier issue, tagged so that the sums know what arrives a cycle later
  // The second moment products keep f and theta as the first left them, since nothing else
  // is issued between the two.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      operand_0a  <= '0;
      operand_0b  <= '0;
      operand_1a  <= '0;
      operand_1b  <= '0;
      operand_tag <= '0;
      product_tag <= '0;
    end else begin
      operand_tag <= {moment_second, moment_first, cross_second, cross_first};
      product_tag <= operand_tag;
      if (cross_first) begin
        operand_0a <= term_real;
        operand_0b <= other_real;
        operand_1a <= term_imag;
        operand_1b <= other_imag;
      end else if (cross_second) begin
        operand_0a <= term_imag;
        operand_0b <= other_real;
        operand_1a <= term_real;
        operand_1b <= other_imag;
      end else if (moment_first) begin
        operand_0a <= {8'd0, pending_weight};
        operand_0b <= {{14{pending_f[7]}}, pending_f};
        operand_1a <= {8'd0, pending_weight};
        operand_1b <= {{6{theta[15]}}, theta};
      end else if (moment_second) begin
        operand_0a <= product_0[23:0];
        operand_1a <= product_0[23:0];
      end
    end
  end

  azeq_fit_multiplier u_multiplier_0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .operand_a  (operand_0a),
    .operand_b  (operand_0b),
    .product    (product_0)
  );

  azeq_fit_multiplier u_multiplier_1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .operand_a  (operand_1a),
    .operand_b  (operand_1b),
    .product    (product_1)
  );

  // the cross sums hold T_0 and T_1 in the residual pass
  azeq_fit_cross_sum u_cross_sum (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .clear       (launch && in_pass),
    .cross_pass  (cross_pass),
    .real_valid  (product_tag[0] || product_tag[2]),
    .imag_valid  (product_tag[1] || product_tag[3]),
    .product_a   (product_0),
    .product_b   (product_1),
    .scale_start (launch && angle_state),
    .scale_ready (scale_ready),
    .x_scaled    (x_scaled),
    .y_scaled    (y_scaled),
    .t0          (t0),
    .t1          (t1)
  );

  assign cordic_start  = residual_pass ? bin_valid : (scale_ready && angle_state);
  assign cordic_x      = residual_pass ? {{4{bin_real[21]}}, bin_real} : x_scaled;
  assign cordic_y      = residual_pass ? {{4{bin_imag[21]}}, bin_imag} : y_scaled;
  assign cordic_offset = residual_pass ? 16'd0 - bin_reference : 16'd0;

  azeq_fit_cordic u_cordic (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .start      (cordic_start),
    .x_in       (cordic_x),
    .y_in       (cordic_y),
    .angle_in   (cordic_offset),
    .done       (cordic_done),
    .angle      (cordic_angle),
    .magnitude  (cordic_magnitude)
  );

  azeq_fit_moments u_moments (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .clear         (launch && residual_pass),
    .bin_valid     (residual_valid),
    .weight        (pending_weight),
    .magnitude     (residual_magnitude),
    .power_valid   (power_valid),
    .power         (usable_power),
    .first_valid   (product_tag[2]),
    .second_valid  (product_tag[3]),
    .product       (product_0[36:0]),
    .s0            (s0),
    .s1            (s1),
    .s2            (s2),
    .magnitude_sum (magnitude_sum),
    .power_sum     (power_sum)
  );

  azeq_fit_solve u_solve (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .start            (launch && (state == SOLVE)),
    .s0               (s0),
    .s1               (s1),
    .s2               (s2),
    .t0               (t0),
    .t1               (t1),
    .magnitude_sum    (magnitude_sum),
    .power_sum        (power_sum),
    .slope_coarse     (slope_coarse),
    .phase_coarse     (phase_coarse),
    .done             (solve_done),
    .gain_ok          (gain_ok),
    .correction_gain  (correction_gain),
    .correction_phase (correction_phase),
    .correction_slope (correction_slope)
  );

  // busy already in the start cycle, so the accumulator never starts a burst next to it
  assign busy   = running || start;
  assign commit = (state == COMMIT);

  azeq_fit_state u_state (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .write        (solve_done),
    .commit       (commit),
    .channel      (channel),
    .fitted       (pair_found && gain_ok),
    .gain         (correction_gain),
    .phase        (correction_phase),
    .slope        (correction_slope),
    .smooth_shift (smooth_shift),
    .smoothed     (smoothed),
    .fitted_flags (fitted_flags)
  );

  azeq_fit_compose u_compose (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .request       (commit || cfg_loaded),
    .manual_enable (cfg_manual_enable),
    .manual        (cfg_manual),
    .smoothed      (smoothed),
    .prm_set       (prm_set),
    .prm_load      (prm_load)
  );

  // a bin holds in the capture registers for its second cycle, and nothing is issued
  // between the two moment products of a bin
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    bin_second |-> $stable(bank_rd_data));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    moment_first |=> !(cross_first || cross_second || moment_first));

endmodule
