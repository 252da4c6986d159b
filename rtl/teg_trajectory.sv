// Delay and phase recursions of one target, with shadow fields and sample-timed commits.
module teg_trajectory
  import teg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     sample_valid,
  input  logic                     flush,
  input  logic                     par_sel,
  input  logic                     par_wr,
  input  logic [3:0]               par_field,
  input  logic [PARAM_W-1:0]       par_data,
  input  logic                     par_commit,
  output logic [POINTER_W-1:0]     delay_integer,
  output logic [FRAC_W-1:0]        delay_fraction,
  output logic                     delay_hazard,
  output logic [PHASE_INDEX_W-1:0] phase_index,
  output logic [GAIN_W-1:0]        sample_gain,
  output logic                     sample_enable,
  output logic [1:0]               window_step,  // window start step to the next valid sample
  output logic                     borrow_possible,
  output logic                     delay_commit
);

  // Every clock gate is also open while rst_n is low, so each gated register sees clock
  // edges during reset. A simulation whose reset never falls still loads reset values.
  logic in_reset;

  assign in_reset = ~rst_n;

  // SHADOW FIELDS
  logic                     write_strobe;
  logic [FIELD_COUNT-1:0]   field_write;
  logic [FIELD_COUNT-1:0]   field_written;  // written since the last commit
  logic [PARAM_W-1:0]       delay_shadow;
  logic [PARAM_W-1:0]       rate_shadow;
  logic [PARAM_W-1:0]       acceleration_shadow;
  logic [PARAM_W-1:0]       phase_shadow;
  logic [PARAM_W-1:0]       frequency_shadow;
  logic [PARAM_W-1:0]       ramp_shadow;
  logic [GAIN_W-1:0]        gain_shadow;
  logic                     enable_shadow;
  logic                     delay_shadow_clk;
  logic                     rate_shadow_clk;
  logic                     acceleration_shadow_clk;
  logic                     phase_shadow_clk;
  logic                     frequency_shadow_clk;
  logic                     ramp_shadow_clk;
  logic                     gain_shadow_clk;

  assign write_strobe = par_sel & par_wr;

  always_comb begin
    for (int field = 0; field < FIELD_COUNT; field++) begin
      field_write[field] = write_strobe & (par_field == 4'(field));
    end
  end

  teg_clock_gate u_gate_delay_shadow (
    .clk        (clk),
    .enable     (field_write[FIELD_DELAY] | in_reset),
    .test_enable(scan_en),
    .gated_clk  (delay_shadow_clk)
  );

  teg_clock_gate u_gate_rate_shadow (
    .clk        (clk),
    .enable     (field_write[FIELD_RATE] | in_reset),
    .test_enable(scan_en),
    .gated_clk  (rate_shadow_clk)
  );

  teg_clock_gate u_gate_acceleration_shadow (
    .clk        (clk),
    .enable     (field_write[FIELD_ACCEL] | in_reset),
    .test_enable(scan_en),
    .gated_clk  (acceleration_shadow_clk)
  );

  teg_clock_gate u_gate_phase_shadow (
    .clk        (clk),
    .enable     (field_write[FIELD_PHASE] | in_reset),
    .test_enable(scan_en),
    .gated_clk  (phase_shadow_clk)
  );

  teg_clock_gate u_gate_frequency_shadow (
    .clk        (clk),
    .enable     (field_write[FIELD_FREQ] | in_reset),
    .test_enable(scan_en),
    .gated_clk  (frequency_shadow_clk)
  );

  teg_clock_gate u_gate_ramp_shadow (
    .clk        (clk),
    .enable     (field_write[FIELD_RAMP] | in_reset),
    .test_enable(scan_en),
    .gated_clk  (ramp_shadow_clk)
  );

  teg_clock_gate u_gate_gain_shadow (
    .clk        (clk),
    .enable     (field_write[FIELD_GAIN] | in_reset),
    .test_enable(scan_en),
    .gated_clk  (gain_shadow_clk)
  );

  always_ff @(posedge delay_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_shadow <= '0;
    end else begin
      delay_shadow <= par_data;
    end
  end

  always_ff @(posedge rate_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_shadow <= '0;
    end else begin
      rate_shadow <= par_data;
    end
  end

  always_ff @(posedge acceleration_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      acceleration_shadow <= '0;
    end else begin
      acceleration_shadow <= par_data;
    end
  end

  always_ff @(posedge phase_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_shadow <= '0;
    end else begin
      phase_shadow <= par_data;
    end
  end

  always_ff @(posedge frequency_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_shadow <= '0;
    end else begin
      frequency_shadow <= par_data;
    end
  end

  always_ff @(posedge ramp_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_shadow <= '0;
    end else begin
      ramp_shadow <= par_data;
    end
  end

  always_ff @(posedge gain_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_shadow <= '0;
    end else begin
      gain_shadow <= par_data[GAIN_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_shadow <= 1'b0;
    end else if (field_write[FIELD_ENABLE]) begin
      enable_shadow <= par_data[0];
    end
  end

  // COMMIT TIMING
  // Whether the next valid sample takes a commit is decided a cycle ahead, so the sample
  // that a commit lands on sees only registered selects. The distance is taken from the
  // current count, and a sample in this cycle moves it on by one.
  logic                   commit_strobe;
  logic                   commit_now;
  logic                   commit_pending;
  logic                   commit_pending_next;
  logic                   commit_ready;
  logic                   commit_ready_next;
  logic                   commit_reached;
  logic                   commit_far;  // the pending commit lies 2^31 or more ahead
  logic                   commit_far_held;
  logic                   commit_far_next;
  logic [INDEX_W-1:0]     commit_index;
  logic [INDEX_W-1:0]     commit_index_next;
  logic [INDEX_W-1:0]     held_distance;
  logic [INDEX_W-1:0]     new_distance;
  logic [INDEX_W-1:0]     commit_distance;
  logic [INDEX_W-1:0]     sample_count;  // index of the next valid sample
  logic [INDEX_W-1:0]     sample_count_next;
  logic [FIELD_COUNT-1:0] field_written_next;
  logic [FIELD_COUNT-1:0] load_select;  // fields the next valid sample loads
  logic                   commit_index_clk;
  logic                   sample_count_clk;

  assign commit_strobe = par_sel & par_commit;
  assign commit_now = sample_valid & commit_ready;

  always_comb begin
    if (flush) begin
      sample_count_next = '0;
    end else if (sample_valid) begin
      sample_count_next = sample_count + 1'b1;
    end else begin
      sample_count_next = sample_count;
    end
  end

  always_comb begin
    if (flush) begin
      commit_pending_next = 1'b0;
    end else if (commit_strobe) begin
      commit_pending_next = 1'b1;
    end else if (commit_now) begin
      commit_pending_next = 1'b0;
    end else begin
      commit_pending_next = commit_pending;
    end
  end

  assign commit_index_next = commit_strobe ? par_data[INDEX_W-1:0] : commit_index;

  // Both distances are formed before the select, so the strobe stays off the carry chain.
  assign held_distance = sample_count - commit_index;
  assign new_distance = sample_count - par_data[INDEX_W-1:0];
  assign commit_distance = commit_strobe ? new_distance : held_distance;

  // The commit is due once the next sample index has reached it, modulo 2^32, so a
  // commit whose sample has already passed lands on the next sample.
  always_comb begin
    if (sample_valid) begin
      commit_reached = (~commit_distance[INDEX_W-1] & ~(&commit_distance[INDEX_W-2:0])) | (&commit_distance);
    end else begin
      commit_reached = ~commit_distance[INDEX_W-1];
    end
  end

  // A commit index 2^31 or more samples ahead reads as reached by the sign. The sequencer
  // marks such a commit on par_data[32], and the mark holds it back for as long as the
  // sign reads reached. The count moves by one a sample, so the sign turns right exactly
  // when the index comes within 2^31 and the mark clears.
  assign commit_far_held = commit_strobe ? par_data[INDEX_W] : commit_far;
  assign commit_far_next = commit_far_held & commit_reached & ~flush;

  assign commit_ready_next = commit_pending_next & commit_reached & ~commit_far_held;

  // Marks set by a write in the commit's own cycle belong to the next commit.
  always_comb begin
    if (flush) begin
      field_written_next = '0;
    end else if (commit_now) begin
      field_written_next = field_write;
    end else begin
      field_written_next = field_written | field_write;
    end
  end

  teg_clock_gate u_gate_sample_count (
    .clk        (clk),
    .enable     (sample_valid | flush | in_reset),
    .test_enable(scan_en),
    .gated_clk  (sample_count_clk)
  );

  teg_clock_gate u_gate_commit_index (
    .clk        (clk),
    .enable     (commit_strobe | in_reset),
    .test_enable(scan_en),
    .gated_clk  (commit_index_clk)
  );

  always_ff @(posedge sample_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count_next;
    end
  end

  always_ff @(posedge commit_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_index <= '0;
    end else begin
      commit_index <= commit_index_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_ready <= 1'b0;
      commit_far <= 1'b0;
      field_written <= '0;
      load_select <= '0;
    end else begin
      commit_pending <= commit_pending_next;
      commit_ready <= commit_ready_next;
      commit_far <= commit_far_next;
      field_written <= field_written_next;
      load_select <= field_written_next & {FIELD_COUNT{commit_ready_next}};
    end
  end

  // VALUES SEEN BY THIS SAMPLE
  logic [STATE_W-1:0]     delay;
  logic                   delay_hold;
  logic [STATE_W-1:0]     rate;
  logic [PARAM_W-1:0]     acceleration;
  logic [STATE_W-1:0]     phase;
  logic [STATE_W-1:0]     frequency;
  logic [PARAM_W-1:0]     ramp;
  logic [GAIN_W-1:0]      gain;
  logic                   target_enable;
  logic [STATE_W-1:0]     delay_use;
  logic                   delay_hold_use;
  logic [STATE_W-1:0]     rate_use;
  logic [PARAM_W-1:0]     acceleration_use;
  logic [STATE_W-1:0]     phase_use;
  logic [STATE_W-1:0]     frequency_use;
  logic [PARAM_W-1:0]     ramp_use;

  assign delay_use = load_select[FIELD_DELAY] ? {delay_shadow, GUARD_W'(0)} : delay;
  assign delay_hold_use = load_select[FIELD_DELAY] ? 1'b0 : delay_hold;
  assign rate_use = load_select[FIELD_RATE] ? {rate_shadow, GUARD_W'(0)} : rate;
  assign acceleration_use = load_select[FIELD_ACCEL] ? acceleration_shadow : acceleration;
  assign phase_use = load_select[FIELD_PHASE] ? {phase_shadow, GUARD_W'(0)} : phase;
  assign frequency_use = load_select[FIELD_FREQ] ? {frequency_shadow, GUARD_W'(0)} : frequency;
  assign ramp_use = load_select[FIELD_RAMP] ? ramp_shadow : ramp;
  assign sample_gain = load_select[FIELD_GAIN] ? gain_shadow : gain;
  assign sample_enable = load_select[FIELD_ENABLE] ? enable_shadow : target_enable;
  assign delay_commit = load_select[FIELD_DELAY];

  // DELAY TAPS
  logic [POINTER_W-1:0] delay_whole;
  logic                 delay_low;
  logic                 delay_high;

  assign delay_whole = delay_use[STATE_W-1 -: POINTER_W];
  assign delay_low = delay_whole < POINTER_W'(DELAY_MIN);
  assign delay_high = delay_whole > POINTER_W'(DELAY_MAX);
  assign delay_hazard = delay_hold_use | delay_low | delay_high;

  always_comb begin
    if (delay_low) begin
      delay_integer = POINTER_W'(DELAY_MIN);
    end else if (delay_high) begin
      delay_integer = POINTER_W'(DELAY_MAX);
    end else begin
      delay_integer = delay_whole;
    end
  end

  assign delay_fraction = delay_hazard ? '0 : delay_use[STATE_W-POINTER_W-1 -: FRAC_W];
  assign phase_index = phase_use[STATE_W-1 -: PHASE_INDEX_W];

  // STATE STEP
  // The rate step is under 2^-6 samples, so its whole part is 0 or -1 and the next whole
  // delay is N - 1, N or N + 1. Those are formed beside the fraction add and picked by its
  // carry, which keeps the carry chain to the 53 fraction bits.
  localparam int FRACTION_W = STATE_W - POINTER_W;

  logic [FRACTION_W-1:0] rate_step;  // fraction part of the sign-extended step
  logic                  step_negative;
  logic [FRACTION_W:0]   fraction_sum;
  logic                  fraction_carry;
  logic [POINTER_W-1:0]  whole_up;
  logic [POINTER_W-1:0]  whole_down;
  logic [POINTER_W-1:0]  whole_next;
  logic                  delay_over;
  logic                  delay_under;
  logic [STATE_W-1:0]    delay_next;
  logic                  delay_hold_next;
  logic [STATE_W-1:0]    rate_next;
  logic [STATE_W-1:0]    phase_next;
  logic [STATE_W-1:0]    frequency_next;

  assign step_negative = rate_use[STATE_W-1];
  assign rate_step = {{(FRACTION_W - STATE_W + GUARD_W){step_negative}}, rate_use[STATE_W-1:GUARD_W]};
  assign fraction_sum = {1'b0, delay_use[FRACTION_W-1:0]} + {1'b0, rate_step};
  assign fraction_carry = fraction_sum[FRACTION_W];
  assign whole_up = delay_whole + 1'b1;
  assign whole_down = delay_whole - 1'b1;

  always_comb begin
    case ({step_negative, fraction_carry})
      2'b01: whole_next = whole_up;
      2'b10: whole_next = whole_down;
      default: whole_next = delay_whole;
    endcase
  end

  // The delay leaves its range only from the top or bottom whole sample, and then sticks
  // at that end.
  assign delay_over = ~step_negative & fraction_carry & (&delay_whole);
  assign delay_under = step_negative & ~fraction_carry & ~(|delay_whole);
  assign delay_hold_next = delay_hold_use | delay_over | delay_under;

  always_comb begin
    if (delay_hold_use) begin
      delay_next = delay_use;
    end else if (delay_over) begin
      delay_next = '1;
    end else if (delay_under) begin
      delay_next = '0;
    end else begin
      delay_next = {whole_next, fraction_sum[FRACTION_W-1:0]};
    end
  end

  assign rate_next = rate_use + {{GUARD_W{acceleration_use[PARAM_W-1]}}, acceleration_use};
  assign phase_next = phase_use + frequency_use;
  assign frequency_next = frequency_use + {{GUARD_W{ramp_use[PARAM_W-1]}}, ramp_use};

  // WINDOW STEP
  // The next window start moves by 1 - (N' - N) on the clamped delays. Each carry choice
  // gets its own candidate, clamped from its own whole part, because outside 2 to 2045 the
  // carry moves the whole part while N stays.
  logic [1:0] step_up;
  logic [1:0] step_down;
  logic [1:0] window_step_next;
  logic       borrow_possible_next;

  assign step_up = (delay_whole >= POINTER_W'(DELAY_MIN) && delay_whole <= POINTER_W'(DELAY_MAX - 1)) ? 2'd0 : 2'd1;
  assign step_down = (delay_whole >= POINTER_W'(DELAY_MIN + 1) && delay_whole <= POINTER_W'(DELAY_MAX)) ? 2'd2 : 2'd1;

  always_comb begin
    if (delay_hold_use | delay_over | delay_under) begin
      window_step_next = 2'd1;
    end else begin
      case ({step_negative, fraction_carry})
        2'b01: window_step_next = step_up;
        2'b10: window_step_next = step_down;
        default: window_step_next = 2'd1;
      endcase
    end
  end

  // A borrow needs a fraction below the step, and every step is under 2^-6 sample.
  assign borrow_possible_next = step_negative & ~(|delay_use[FRACTION_W-1 -: 6]);

  // STATE REGISTERS
  logic delay_clk;
  logic rate_clk;
  logic phase_clk;
  logic frequency_clk;
  logic acceleration_clk;
  logic ramp_clk;
  logic gain_clk;

  teg_clock_gate u_gate_delay (
    .clk        (clk),
    .enable     (sample_valid | in_reset),
    .test_enable(scan_en),
    .gated_clk  (delay_clk)
  );

  teg_clock_gate u_gate_rate (
    .clk        (clk),
    .enable     (sample_valid | in_reset),
    .test_enable(scan_en),
    .gated_clk  (rate_clk)
  );

  teg_clock_gate u_gate_phase (
    .clk        (clk),
    .enable     (sample_valid | in_reset),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  teg_clock_gate u_gate_frequency (
    .clk        (clk),
    .enable     (sample_valid | in_reset),
    .test_enable(scan_en),
    .gated_clk  (frequency_clk)
  );

  teg_clock_gate u_gate_acceleration (
    .clk        (clk),
    .enable     ((sample_valid & load_select[FIELD_ACCEL]) | in_reset),
    .test_enable(scan_en),
    .gated_clk  (acceleration_clk)
  );

  teg_clock_gate u_gate_ramp (
    .clk        (clk),
    .enable     ((sample_valid & load_select[FIELD_RAMP]) | in_reset),
    .test_enable(scan_en),
    .gated_clk  (ramp_clk)
  );

  teg_clock_gate u_gate_gain (
    .clk        (clk),
    .enable     ((sample_valid & load_select[FIELD_GAIN]) | in_reset),
    .test_enable(scan_en),
    .gated_clk  (gain_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= DELAY_RESET;
      delay_hold <= 1'b0;
      window_step <= '0;
      borrow_possible <= 1'b0;
    end else begin
      delay <= delay_next;
      delay_hold <= delay_hold_next;
      window_step <= window_step_next;
      borrow_possible <= borrow_possible_next;
    end
  end

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= rate_next;
    end
  end

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else begin
      frequency <= frequency_next;
    end
  end

  always_ff @(posedge acceleration_clk or negedge rst_n) begin
    if (!rst_n) begin
      acceleration <= '0;
    end else begin
      acceleration <= acceleration_shadow;
    end
  end

  always_ff @(posedge ramp_clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp <= '0;
    end else begin
      ramp <= ramp_shadow;
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else begin
      gain <= gain_shadow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_enable <= 1'b0;
    end else if (sample_valid & load_select[FIELD_ENABLE]) begin
      target_enable <= enable_shadow;
    end
  end

endmodule
