// Delay line windows and bank reads of one partition against the sample stream.
`timescale 1ns/1ps

module teg_delay_line_tb;

  localparam int FIELD_DELAY = 0;
  localparam int FIELD_RATE = 1;
  localparam int FIELD_ACCEL = 2;
  localparam int FIELD_PHASE = 3;
  localparam int FIELD_GAIN = 6;
  localparam int DELAY_MIN = 2;
  localparam int DELAY_MAX = 2045;
  localparam int SHOW_LIMIT = 10;
  localparam int LONG_GAP = 256;
  localparam int BURST = 64;
  localparam int MIN_COMPARED = 400000;

  // PORTS
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        flush = 1'b0;
  logic        par_sel = 1'b0;
  logic        par_wr = 1'b0;
  logic [3:0]  par_field = '0;
  logic [47:0] par_data = '0;
  logic        par_commit = 1'b0;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        hazard;
  logic        scan_out;

  always #4.25 core_clk = ~core_clk;

  teg_target u_dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .flush     (flush),
    .par_sel   (par_sel),
    .par_wr    (par_wr),
    .par_field (par_field),
    .par_data  (par_data),
    .par_commit(par_commit),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .hazard    (hazard),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (1'b0),
    .scan_out  (scan_out)
  );

  // RANDOM NUMBERS
  // Traffic and program draw from separate generators, so that the order in which the
  // simulator runs the two processes cannot change the stimulus of a seed.
  localparam int TRAFFIC = 0;
  localparam int PROGRAM = 1;

  int unsigned seed = 1;
  logic [63:0] random_state [2];

  function automatic logic [31:0] random_word(input int source);
    logic [63:0] x;
    logic [63:0] product;
    x = random_state[source];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state[source] = x;
    product = x * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int random_range(input int source, input int low, input int high);
    logic [31:0] word;
    word = random_word(source);
    return low + int'(word % (high - low + 1));
  endfunction

  function automatic logic [47:0] random_48(input int source);
    logic [31:0] high;
    logic [31:0] low;
    high = random_word(source);
    low = random_word(source);
    return {high[15:0], low};
  endfunction

  // ERRORS AND SCENARIOS
  int errors = 0;
  int window_errors = 0;
  int unknown_taps = 0;
  int delay_errors = 0;
  int step_errors = 0;
  int stream_errors = 0;
  int read_errors = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= SHOW_LIMIT)
      $display("ERROR %0t ns: %s", $realtime, text);
  endtask

  localparam int SC_STEP_0 = 0;
  localparam int SC_STEP_1 = 1;
  localparam int SC_STEP_2 = 2;
  localparam int SC_BORROW = 3;
  localparam int SC_CLAMP_LOW = 4;
  localparam int SC_CLAMP_HIGH = 5;
  localparam int SC_CARRY_CLAMPED = 6;
  localparam int SC_HOLD_LOW = 7;
  localparam int SC_HOLD_HIGH = 8;
  localparam int SC_HOLD_CLEARED = 9;
  localparam int SC_COMMIT_UP = 10;
  localparam int SC_COMMIT_DOWN = 11;
  localparam int SC_COMMIT_SAME = 12;
  localparam int SC_COMMIT_BY_4 = 13;
  localparam int SC_COMMIT_AT_4 = 14;
  localparam int SC_COMMIT_AT_2048 = 15;
  localparam int SC_COMMIT_OTHER = 16;
  localparam int SC_RISE_2_COMMIT = 17;
  localparam int SC_RISE_2045_COMMIT = 18;
  localparam int SC_RISE_2_ACCEL = 19;
  localparam int SC_RISE_2045_ACCEL = 20;
  localparam int SC_FLUSH = 21;
  localparam int SC_RESET = 22;
  localparam int SC_COMMIT_DROPPED = 23;
  localparam int SC_FILL_MASK = 24;
  localparam int SC_WRAP = 25;
  localparam int SC_LONG_GAP = 26;
  localparam int SC_BACK_TO_BACK = 27;
  localparam int SC_COUNT = 28;

  int    reached [SC_COUNT];
  string scenario_name [SC_COUNT];

  initial begin
    scenario_name[SC_STEP_0] = "step_0";
    scenario_name[SC_STEP_1] = "step_1";
    scenario_name[SC_STEP_2] = "step_2";
    scenario_name[SC_BORROW] = "borrow";
    scenario_name[SC_CLAMP_LOW] = "clamp_low";
    scenario_name[SC_CLAMP_HIGH] = "clamp_high";
    scenario_name[SC_CARRY_CLAMPED] = "carry_while_clamped";
    scenario_name[SC_HOLD_LOW] = "hold_low_rate_running";
    scenario_name[SC_HOLD_HIGH] = "hold_high_rate_running";
    scenario_name[SC_HOLD_CLEARED] = "hold_cleared_by_commit";
    scenario_name[SC_COMMIT_UP] = "commit_up";
    scenario_name[SC_COMMIT_DOWN] = "commit_down";
    scenario_name[SC_COMMIT_SAME] = "commit_same_n";
    scenario_name[SC_COMMIT_BY_4] = "commit_by_multiple_of_4";
    scenario_name[SC_COMMIT_AT_4] = "commit_at_multiple_of_4";
    scenario_name[SC_COMMIT_AT_2048] = "commit_at_multiple_of_2048";
    scenario_name[SC_COMMIT_OTHER] = "commit_without_delay";
    scenario_name[SC_RISE_2_COMMIT] = "rise_through_2_commit";
    scenario_name[SC_RISE_2045_COMMIT] = "rise_through_2045_commit";
    scenario_name[SC_RISE_2_ACCEL] = "rise_through_2_accel";
    scenario_name[SC_RISE_2045_ACCEL] = "rise_through_2045_accel";
    scenario_name[SC_FLUSH] = "flush_mid_traffic";
    scenario_name[SC_RESET] = "reset_mid_traffic";
    scenario_name[SC_COMMIT_DROPPED] = "commit_dropped_by_flush";
    scenario_name[SC_FILL_MASK] = "fill_mask";
    scenario_name[SC_WRAP] = "pointer_wrap";
    scenario_name[SC_LONG_GAP] = "long_gap";
    scenario_name[SC_BACK_TO_BACK] = "back_to_back";
  end

  // TRAJECTORY MODEL
  logic [63:0] model_delay;
  logic [63:0] model_rate;
  logic [47:0] model_accel;
  logic        model_hold;
  logic [47:0] shadow [16];
  logic [15:0] marked;
  logic        commit_pending;
  logic [31:0] commit_index;
  int          last_whole;

  task automatic model_reset();
    model_delay = 64'd2 << 53;
    model_rate = '0;
    model_accel = '0;
    model_hold = 1'b0;
    marked = '0;
    commit_pending = 1'b0;
    last_whole = DELAY_MIN;
  endtask

  function automatic int clamp_delay(input int whole);
    if (whole < DELAY_MIN)
      return DELAY_MIN;
    if (whole > DELAY_MAX)
      return DELAY_MAX;
    return whole;
  endfunction

  task automatic model_step();
    logic signed [65:0] increment;
    logic signed [65:0] sum;
    increment = $signed(model_rate) >>> 16;
    sum = $signed({2'b00, model_delay}) + increment;
    if (!model_hold) begin
      if (sum[65]) begin
        model_delay = '0;
        model_hold = 1'b1;
      end else if (sum[64]) begin
        model_delay = '1;
        model_hold = 1'b1;
      end else begin
        model_delay = sum[63:0];
      end
    end
    model_rate = model_rate + {{16{model_accel[47]}}, model_accel};
  endtask

  // DRIVEN SAMPLES
  // Every sample driven outside a flush is queued with the stream generation it belongs
  // to. A flush or reset starts a new generation, and the monitor drops older entries.
  logic [63:0] driven [$];
  int generation = 0;
  int pin_count = 0;

  // TRAFFIC
  int  duty = 100;
  int  duty_left = 0;
  int  flush_left = 0;
  int  reset_left = 0;
  bit  flush_active = 1'b0;
  bit  after_reset = 1'b0;
  bit  traffic_enable = 1'b0;

  task automatic choose_duty();
    int pick;
    pick = random_range(TRAFFIC, 0, 99);
    if (pick < 30)
      duty = 100;
    else if (pick < 45)
      duty = 95;
    else if (pick < 60)
      duty = 80;
    else if (pick < 75)
      duty = 50;
    else if (pick < 85)
      duty = 20;
    else if (pick < 90)
      duty = 3;
    else
      duty = 0;
    if (duty == 0)
      duty_left = random_range(TRAFFIC, LONG_GAP, 1500);
    else
      duty_left = random_range(TRAFFIC, 40, 1500);
  endtask

  task automatic drive_traffic();
    logic [31:0] data;
    bit          take;
    in_valid = 1'b0;
    flush = 1'b0;
    data = random_word(TRAFFIC);
    in_i = data[15:0];
    in_q = data[31:16];

    if (reset_left > 0) begin
      if (rst_n)
        generation++;
      rst_n = 1'b0;
      driven.delete();
      pin_count = 0;
      reset_left--;
      after_reset = 1'b1;
      return;
    end
    rst_n = 1'b1;

    // Samples driven with flush are dropped, so they are not queued.
    if (flush_left > 0) begin
      if (!flush_active)
        generation++;
      flush_active = 1'b1;
      flush = 1'b1;
      in_valid = random_word(TRAFFIC) % 2;
      pin_count = 0;
      flush_left--;
      return;
    end
    flush_active = 1'b0;

    if (!traffic_enable)
      return;
    if (duty_left == 0)
      choose_duty();
    duty_left--;
    take = after_reset || random_range(TRAFFIC, 1, 100) <= duty;
    after_reset = 1'b0;
    if (take) begin
      in_valid = 1'b1;
      driven.push_back({32'(generation), data});
      pin_count++;
    end
  endtask

  always @(posedge core_clk) begin
    #1;
    drive_traffic();
  end

  // MONITOR
  logic [31:0] stream [$];
  int          monitor_generation = 0;
  int          sample_count = 0;
  int          total_samples = 0;
  int          compared = 0;
  int          skipped = 0;
  int          dropped = 0;
  bit          flush_seen = 1'b0;
  bit          have_previous = 1'b0;
  int          previous_start;
  int          idle_cycles = 0;
  int          burst_cycles = 0;
  longint      cycle = 4;
  longint      reads [4];
  longint      reads_between = 0;

  bit          expect_valid [4];
  int          expect_sample [4];
  int          expect_delay [4];
  logic [31:0] expect_tap [4][4];

  task automatic clear_expected();
    for (int slot = 0; slot < 4; slot++)
      expect_valid[slot] = 1'b0;
  endtask

  task automatic check_window(input int slot);
    logic [15:0] tap_i;
    logic [15:0] tap_q;
    if (!expect_valid[slot])
      return;
    compared++;
    for (int tap = 0; tap < 4; tap++) begin
      tap_i = u_dut.u_delay_line.window_i[tap];
      tap_q = u_dut.u_delay_line.window_q[tap];
      if ($isunknown({tap_q, tap_i}))
        unknown_taps++;
      if ({tap_q, tap_i} !== expect_tap[slot][tap]) begin
        window_errors++;
        report_error($sformatf("sample %0d N %0d tap %0d (x[%0d]): window %h %h, expected %h %h",
                               expect_sample[slot], expect_delay[slot], tap,
                               expect_sample[slot] - expect_delay[slot] - 2 + tap, tap_q, tap_i,
                               expect_tap[slot][tap][31:16], expect_tap[slot][tap][15:0]));
      end
    end
  endtask

  task automatic apply_commit(input int k, output bit delay_loaded);
    int old_delay;
    int old_whole;
    int new_delay;
    int new_whole;
    delay_loaded = marked[FIELD_DELAY];
    old_whole = model_delay[63:53];
    old_delay = clamp_delay(old_whole);
    if (delay_loaded && model_hold)
      reached[SC_HOLD_CLEARED]++;
    if (marked[FIELD_DELAY]) begin
      model_delay = {shadow[FIELD_DELAY], 16'h0000};
      model_hold = 1'b0;
    end
    if (marked[FIELD_RATE])
      model_rate = {shadow[FIELD_RATE], 16'h0000};
    if (marked[FIELD_ACCEL])
      model_accel = shadow[FIELD_ACCEL];
    marked = '0;
    commit_pending = 1'b0;

    if (k % 4 == 0)
      reached[SC_COMMIT_AT_4]++;
    if (k > 0 && k % 2048 == 0)
      reached[SC_COMMIT_AT_2048]++;
    if (!delay_loaded) begin
      reached[SC_COMMIT_OTHER]++;
      return;
    end
    new_whole = model_delay[63:53];
    new_delay = clamp_delay(new_whole);
    if (new_delay > old_delay)
      reached[SC_COMMIT_UP]++;
    if (new_delay < old_delay)
      reached[SC_COMMIT_DOWN]++;
    if (new_delay == old_delay)
      reached[SC_COMMIT_SAME]++;
    if (new_delay != old_delay && (new_delay - old_delay) % 4 == 0)
      reached[SC_COMMIT_BY_4]++;
    if (old_whole <= 1 && new_whole >= 2)
      reached[SC_RISE_2_COMMIT]++;
    if (old_whole <= 2045 && new_whole >= 2046)
      reached[SC_RISE_2045_COMMIT]++;
  endtask

  task automatic take_sample(input int slot);
    logic [63:0] entry;
    logic [31:0] data;
    bit          delay_loaded;
    int          k;
    int          whole;
    int          model_n;
    int          probed_n;
    int          start;
    int          step;
    logic [3:0]  entered;
    logic [3:0]  read_now;

    // sample data
    while (driven.size() > 0 && int'(driven[0][63:32]) < monitor_generation) begin
      entry = driven.pop_front();
      dropped++;
    end
    if (driven.size() == 0 || int'(driven[0][63:32]) != monitor_generation) begin
      stream_errors++;
      report_error($sformatf("stage-0 sample %0d has no driven input", sample_count));
      data = 'x;
    end else begin
      entry = driven.pop_front();
      data = entry[31:0];
    end
    stream.push_back(data);
    k = sample_count;
    total_samples++;

    // commit and delay
    delay_loaded = 1'b0;
    if (commit_pending && commit_index == k)
      apply_commit(k, delay_loaded);
    whole = model_delay[63:53];
    model_n = clamp_delay(whole);
    if ($isunknown(u_dut.u_trajectory.delay_integer)) begin
      delay_errors++;
      report_error($sformatf("sample %0d: delay_integer unknown", k));
      probed_n = model_n;
    end else begin
      probed_n = u_dut.u_trajectory.delay_integer;
    end
    if (probed_n != model_n) begin
      delay_errors++;
      report_error($sformatf("sample %0d: delay_integer %0d, expected %0d", k, probed_n, model_n));
    end

    // expected window
    start = k - probed_n - 2;
    expect_valid[slot] = 1'b1;
    expect_sample[slot] = k;
    expect_delay[slot] = probed_n;
    for (int tap = 0; tap < 4; tap++)
      expect_tap[slot][tap] = start + tap < 0 ? 32'h0 : stream[start + tap];
    if (start < 0)
      reached[SC_FILL_MASK]++;
    if (k >= 2048)
      reached[SC_WRAP]++;

    // window step
    entered = 4'b1111;
    if (have_previous && !delay_loaded) begin
      step = start - previous_start;
      if (step >= 0 && step <= 2) begin
        reached[SC_STEP_0 + step]++;
      end else begin
        step_errors++;
        report_error($sformatf("sample %0d: window step %0d", k, step));
      end
      entered = '0;
      for (int sample = previous_start + 4; sample < start + 4; sample++)
        entered[sample & 3] = 1'b1;
      if (whole == last_whole - 1 && !model_hold)
        reached[SC_BORROW]++;
      if (whole != last_whole && model_n == clamp_delay(last_whole))
        reached[SC_CARRY_CLAMPED]++;
      if (model_accel != 0 && last_whole <= 1 && whole >= 2)
        reached[SC_RISE_2_ACCEL]++;
      if (model_accel != 0 && last_whole <= 2045 && whole >= 2046)
        reached[SC_RISE_2045_ACCEL]++;
    end
    have_previous = 1'b1;
    previous_start = start;

    // Every bank that the window enters must be read in this cycle.
    read_now = {u_dut.u_delay_line.g_bank[3].u_bank.u_sram.B_MEN,
                u_dut.u_delay_line.g_bank[2].u_bank.u_sram.B_MEN,
                u_dut.u_delay_line.g_bank[1].u_bank.u_sram.B_MEN,
                u_dut.u_delay_line.g_bank[0].u_bank.u_sram.B_MEN};
    if ((entered & ~read_now) != 0) begin
      read_errors++;
      report_error($sformatf("sample %0d: window enters banks %b, read %b", k, entered, read_now));
    end

    // clamps and holds
    if (model_hold && model_accel != 0 && model_delay == 0)
      reached[SC_HOLD_LOW]++;
    if (model_hold && model_accel != 0 && model_delay != 0)
      reached[SC_HOLD_HIGH]++;
    if (!model_hold && whole < DELAY_MIN)
      reached[SC_CLAMP_LOW]++;
    if (!model_hold && whole > DELAY_MAX)
      reached[SC_CLAMP_HIGH]++;

    last_whole = whole;
    model_step();
    sample_count++;
  endtask

  always @(negedge core_clk) begin
    int slot;
    cycle++;
    slot = int'(cycle % 4);
    if (!rst_n) begin
      if (sample_count > 0)
        reached[SC_RESET]++;
      clear_expected();
      stream.delete();
      sample_count = 0;
      have_previous = 1'b0;
      monitor_generation = generation;
      flush_seen = 1'b0;
      model_reset();
    end else begin
      // Samples whose window is still in the pipeline when flush arrives are not
      // compared, because flush clears the valid pipeline behind them.
      if (u_dut.flush_in === 1'b1) begin
        if (!flush_seen) begin
          monitor_generation++;
          if (sample_count > 0)
            reached[SC_FLUSH]++;
          if (commit_pending)
            reached[SC_COMMIT_DROPPED]++;
        end
        flush_seen = 1'b1;
        for (int back = 1; back <= 2; back++) begin
          if (expect_valid[int'((cycle - back) % 4)])
            skipped++;
          expect_valid[int'((cycle - back) % 4)] = 1'b0;
        end
        stream.delete();
        sample_count = 0;
        have_previous = 1'b0;
        marked = '0;
        commit_pending = 1'b0;
      end else begin
        flush_seen = 1'b0;
      end

      check_window(int'((cycle - 2) % 4));
      expect_valid[slot] = 1'b0;

      if (u_dut.sample_valid === 1'b1) begin
        take_sample(slot);
        if (idle_cycles >= LONG_GAP)
          reached[SC_LONG_GAP]++;
        idle_cycles = 0;
        burst_cycles++;
        if (burst_cycles == BURST)
          reached[SC_BACK_TO_BACK]++;
      end else begin
        if (u_dut.sample_valid !== 1'b0)
          report_error("sample_valid unknown");
        idle_cycles++;
        burst_cycles = 0;
      end

      // bank reads
      if (u_dut.u_delay_line.g_bank[0].u_bank.u_sram.B_MEN === 1'b1)
        reads[0]++;
      if (u_dut.u_delay_line.g_bank[1].u_bank.u_sram.B_MEN === 1'b1)
        reads[1]++;
      if (u_dut.u_delay_line.g_bank[2].u_bank.u_sram.B_MEN === 1'b1)
        reads[2]++;
      if (u_dut.u_delay_line.g_bank[3].u_bank.u_sram.B_MEN === 1'b1)
        reads[3]++;
      if (u_dut.sample_valid !== 1'b1 &&
          (u_dut.u_delay_line.g_bank[0].u_bank.u_sram.B_MEN === 1'b1 ||
           u_dut.u_delay_line.g_bank[1].u_bank.u_sram.B_MEN === 1'b1 ||
           u_dut.u_delay_line.g_bank[2].u_bank.u_sram.B_MEN === 1'b1 ||
           u_dut.u_delay_line.g_bank[3].u_bank.u_sram.B_MEN === 1'b1))
        reads_between++;
    end
  end

  // PROGRAM
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_samples(input int count);
    int target;
    target = total_samples + count;
    while (total_samples < target)
      @(posedge core_clk);
  endtask

  task automatic write_field(input int field, input logic [47:0] value, input bit selected = 1'b1);
    @(posedge core_clk);
    #1;
    par_sel = selected;
    par_wr = 1'b1;
    par_field = field[3:0];
    par_data = value;
    if (selected) begin
      shadow[field] = value;
      marked[field] = 1'b1;
    end
    @(posedge core_clk);
    #1;
    par_sel = 1'b0;
    par_wr = 1'b0;
    par_data = random_48(PROGRAM);
  endtask

  // The commit index lies at least four samples beyond the last sample driven, so
  // it is pending in the partition before that sample reaches the input registers.
  task automatic commit_at(input int ahead, input int align, input bit wait_landing = 1'b1);
    int index;
    @(posedge core_clk);
    #1;
    index = pin_count + (ahead < 4 ? 4 : ahead);
    if (align > 1)
      index = (index + align - 1) / align * align;
    par_sel = 1'b1;
    par_commit = 1'b1;
    par_data = random_48(PROGRAM);
    par_data[31:0] = index;
    commit_index = index;
    commit_pending = 1'b1;
    @(posedge core_clk);
    #1;
    par_sel = 1'b0;
    par_commit = 1'b0;
    if (wait_landing) begin
      while (commit_pending)
        @(posedge core_clk);
      cycles(2);
    end
  endtask

  task automatic do_flush(input int length);
    cycles(4);
    flush_left = length;
    @(posedge core_clk);
    while (flush_left > 0 || flush_active)
      @(posedge core_clk);
    cycles(4);
  endtask

  task automatic do_reset(input int length);
    cycles(2);
    reset_left = length;
    @(posedge core_clk);
    while (reset_left > 0)
      @(posedge core_clk);
    cycles(4);
  endtask

  // Field values. DELAY has its LSB at 2^-37 sample, RATE at 2^-53 sample per sample.
  function automatic logic [47:0] delay_value(input int whole, input logic [36:0] fraction);
    return {whole[10:0], fraction};
  endfunction

  function automatic logic [47:0] rate_power(input bit negative, input int power);
    logic [47:0] magnitude;
    magnitude = power <= 6 ? 48'h7FFF_FFFF_FFFF : 48'd1 << (53 - power);
    return negative ? -magnitude : magnitude;
  endfunction

  localparam logic [36:0] HALF = 37'd1 << 36;
  localparam logic [36:0] QUARTER = 37'd1 << 35;
  localparam logic [47:0] ACCEL_MAX = 48'h7FFF_FFFF_FFFF;

  task automatic program_delay(input int whole, input logic [36:0] fraction,
                               input logic [47:0] rate, input logic [47:0] accel,
                               input int ahead = 16, input int align = 1);
    write_field(FIELD_DELAY, delay_value(whole, fraction));
    write_field(FIELD_RATE, rate);
    write_field(FIELD_ACCEL, accel);
    commit_at(ahead, align);
  endtask

  // RANDOM SEGMENTS
  function automatic logic [47:0] random_rate();
    int          pick;
    int          power;
    logic [47:0] magnitude;
    pick = random_range(PROGRAM, 0, 99);
    if (pick < 20)
      return '0;
    if (pick < 25)
      return 48'h8000_0000_0000;
    power = pick < 70 ? random_range(PROGRAM, 6, 10) : random_range(PROGRAM, 11, 24);
    magnitude = random_48(PROGRAM) & ((48'd1 << (53 - power)) - 1);
    magnitude = magnitude | (48'd1 << (52 - power));
    return random_word(PROGRAM) % 2 ? -magnitude : magnitude;
  endfunction

  function automatic logic [47:0] random_accel();
    int          power;
    logic [47:0] magnitude;
    if (random_range(PROGRAM, 0, 1) == 0)
      return '0;
    power = random_range(PROGRAM, 20, 47);
    magnitude = random_48(PROGRAM) & ((48'd1 << power) - 1);
    magnitude = magnitude | (48'd1 << (power - 1));
    return random_word(PROGRAM) % 2 ? -magnitude : magnitude;
  endfunction

  function automatic logic [47:0] random_delay();
    int          pick;
    int          whole;
    logic [47:0] fraction;
    pick = random_range(PROGRAM, 0, 99);
    if (pick < 20)
      whole = random_range(PROGRAM, 0, 6);
    else if (pick < 40)
      whole = random_range(PROGRAM, 2040, 2047);
    else
      whole = random_range(PROGRAM, 0, 2047);
    fraction = random_48(PROGRAM);
    if (random_range(PROGRAM, 0, 4) == 0)
      fraction = fraction & 48'h0000_1FFF_FFFF;
    return delay_value(whole, fraction[36:0]);
  endfunction

  task automatic random_segment();
    int pick;
    int align;
    int length;
    pick = random_range(PROGRAM, 0, 99);
    if (pick < 50) begin
      write_field(FIELD_DELAY, random_delay());
      write_field(FIELD_RATE, random_rate());
      write_field(FIELD_ACCEL, random_accel());
    end else if (pick < 65) begin
      write_field(FIELD_RATE, random_rate());
    end else if (pick < 75) begin
      write_field(FIELD_ACCEL, random_accel());
    end else if (pick < 90) begin
      write_field(FIELD_DELAY, random_delay());
    end else begin
      write_field(FIELD_GAIN, random_48(PROGRAM));
      write_field(FIELD_PHASE, random_48(PROGRAM));
    end
    if (random_range(PROGRAM, 0, 9) == 0)
      write_field(FIELD_DELAY, random_delay(), 1'b0);

    pick = random_range(PROGRAM, 0, 99);
    align = pick < 70 ? 1 : pick < 95 ? 4 : 2048;
    commit_at(random_range(PROGRAM, 4, 600), align);

    length = random_range(PROGRAM, 100, 2500);
    pick = random_range(PROGRAM, 0, 99);
    if (pick < 10) begin
      wait_samples(random_range(PROGRAM, 1, length));
      do_flush(random_range(PROGRAM, 1, 4));
    end else if (pick < 15) begin
      wait_samples(random_range(PROGRAM, 1, length));
      do_reset(random_range(PROGRAM, 2, 10));
    end
    wait_samples(length);
  endtask

  // SEQUENCE
  initial begin
    int segments;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    segments = 300;
    void'($value$plusargs("segments=%d", segments));
    random_state[TRAFFIC] = {32'h9E37_79B9, seed} ^ 64'h5DEE_CE66_D1CE_4E5B;
    random_state[PROGRAM] = {seed, 32'h7F4A_7C15} ^ 64'hA076_1D64_78BD_642F;
    $display("SEED %0d", seed);
    model_reset();

    // reset and static start
    do_reset(8);
    traffic_enable = 1'b1;
    wait_samples(200);

    // receding targets
    program_delay(10, QUARTER, rate_power(0, 7), 0);
    wait_samples(700);
    program_delay(100, HALF, rate_power(0, 6), 0, 20, 4);
    wait_samples(300);

    // approaching targets with borrows
    program_delay(40, 37'd1 << 28, rate_power(1, 8), 0);
    wait_samples(1100);
    program_delay(300, 37'd1, 48'h8000_0000_0000, 0);
    wait_samples(700);

    // commits both ways and by multiples of 4
    program_delay(500, HALF, rate_power(0, 12), 0, 8, 4);
    wait_samples(60);
    program_delay(504, HALF, 0, 0, 8, 4);
    wait_samples(60);
    program_delay(496, HALF, rate_power(1, 10), 0, 8, 4);
    wait_samples(60);
    program_delay(495, QUARTER * 3, 0, 0, 8);
    wait_samples(60);
    program_delay(2036, HALF, rate_power(1, 9), 0, 8, 4);
    wait_samples(60);
    program_delay(4, HALF, 0, 0, 8, 4);
    wait_samples(60);
    program_delay(2044, 0, 0, 0, 8);
    wait_samples(60);
    program_delay(1000, 37'd1 << 20, rate_power(1, 7), 0, 8, 2048);
    wait_samples(200);
    program_delay(1100, 0, rate_power(0, 7), 0, 8, 2048);
    wait_samples(200);

    // through 2 and 2045 by commits
    program_delay(1, HALF, 0, 0);
    wait_samples(100);
    program_delay(0, QUARTER, rate_power(1, 9), 0);
    wait_samples(100);
    program_delay(3, HALF, 0, 0);
    wait_samples(100);
    program_delay(2044, HALF, 0, 0);
    wait_samples(100);
    program_delay(2046, HALF, rate_power(0, 9), 0);
    wait_samples(100);
    program_delay(2047, QUARTER * 3, 0, 0);
    wait_samples(100);
    program_delay(2000, 0, 0, 0);
    wait_samples(100);

    // through 2 and 2045 by acceleration
    program_delay(0, HALF, 0, ACCEL_MAX);
    wait_samples(4700);
    program_delay(2, HALF, rate_power(1, 10), ACCEL_MAX);
    wait_samples(8000);
    program_delay(2045, HALF, 0, ACCEL_MAX);
    wait_samples(5000);

    // The hold at 2048 continues with the acceleration still running.
    wait_samples(500);
    write_field(FIELD_RATE, rate_power(1, 8));
    commit_at(16, 1);
    wait_samples(200);
    program_delay(2040, 0, rate_power(1, 7), 0);
    wait_samples(300);

    // hold at zero with the rate running
    program_delay(1, HALF, rate_power(1, 7), -(48'd1 << 40));
    wait_samples(600);
    write_field(FIELD_RATE, rate_power(0, 8));
    commit_at(16, 1);
    wait_samples(200);
    program_delay(6, HALF, rate_power(0, 8), 0);
    wait_samples(300);

    // flush with a commit pending, then a commit with no marked field
    write_field(FIELD_DELAY, delay_value(700, 0));
    commit_at(3000, 1, 1'b0);
    wait_samples(100);
    do_flush(2);
    wait_samples(50);
    commit_at(30, 1);
    wait_samples(100);
    program_delay(700, HALF, rate_power(1, 8), 0);
    wait_samples(300);

    // resets and flushes in mid-traffic
    do_flush(1);
    wait_samples(300);
    do_reset(3);
    wait_samples(300);
    do_flush(3);
    do_reset(5);
    wait_samples(100);

    // random programs
    for (int segment = 0; segment < segments; segment++)
      random_segment();

    traffic_enable = 1'b0;
    cycles(20);
    finish_run();
  end

  // RESULTS
  task automatic finish_run();
    longint total_reads;
    int     missing;
    total_reads = reads[0] + reads[1] + reads[2] + reads[3];
    $display("SAMPLES %0d compared %0d skipped at flush %0d dropped %0d", total_samples, compared,
             skipped, dropped);
    $display("READS bank0 %0d bank1 %0d bank2 %0d bank3 %0d", reads[0], reads[1], reads[2],
             reads[3]);
    $display("READS_PER_SAMPLE %0.3f", real'(total_reads) / real'(total_samples));
    $display("READS_BETWEEN_SAMPLES %0d", reads_between);
    missing = 0;
    for (int scenario = 0; scenario < SC_COUNT; scenario++) begin
      $display("REACHED %-28s %0d", scenario_name[scenario], reached[scenario]);
      if (reached[scenario] == 0)
        missing++;
    end
    if (reads_between > 0)
      report_error($sformatf("%0d bank reads without a stage-0 sample", reads_between));
    $display("ERRORS window %0d unknown taps %0d delay %0d step %0d reads %0d stream %0d",
             window_errors, unknown_taps, delay_errors, step_errors, read_errors, stream_errors);
    if (missing > 0)
      $display("NOT REACHED %0d scenarios", missing);
    if (compared < MIN_COMPARED)
      $display("TOO FEW compared windows: %0d below %0d", compared, MIN_COMPARED);
    if (errors == 0 && missing == 0 && compared >= MIN_COMPARED) begin
      $display("PASS delay_line");
      $finish;
    end else begin
      $display("FAIL delay_line");
      $fatal(1);
    end
  endtask

  initial begin
    longint limit_ns;
    limit_ns = 200_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1ns);
    $display("ERROR time-out after %0d ns", limit_ns);
    $display("FAIL delay_line");
    $fatal(1);
  end

endmodule
