// COMMIT waits of the sequencer and commit landings in one partition over the full 32-bit count.
`timescale 1ns/1ps

module teg_commit_wait_tb;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_SET = 4'd1;
  localparam logic [3:0] OP_COMMIT = 4'd2;
  localparam logic [3:0] OP_JUMP = 4'd3;
  localparam int FIELD_DELAY = 0;
  localparam int FIELD_GAIN = 6;
  localparam int FIELD_ENABLE = 7;
  localparam int DELAY_MIN = 2;
  localparam int DELAY_MAX = 2045;
  localparam logic [3:0] TARGET = 4'b0001;
  localparam logic [3:0] OTHER_TARGET = 4'b0010;
  localparam logic [31:0] HALF = 32'h8000_0000;

  localparam int RESTART_CYCLES = 160;  // core reset pulse and hold
  localparam int START_AHEAD = 800;
  localparam int WAIT_SPAN = 4000;
  localparam int HELD_SPAN = 3000;
  localparam int CROSS_MARGIN = 300;
  localparam int LAND_MARGIN = 300;
  localparam int HELD_START_AFTER = 300;
  localparam int TAIL = 200;
  localparam int PLAY_LIMIT = 40000;
  localparam int SHOW_LIMIT = 20;

  // CLOCK AND STREAM
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b1;
  logic        sample_valid = 1'b0;
  logic [15:0] in_i = 16'h2000;
  logic [15:0] in_q = 16'hE000;
  bit          stream_enable = 1'b0;

  always #4.25 core_clk = ~core_clk;

  // HOST SIDE
  logic        play = 1'b0;
  logic        stop = 1'b0;
  logic        arm = 1'b0;
  logic        play_table = 1'b0;
  logic [31:0] start_index = '0;
  logic        table_write = 1'b0;
  logic        table_write_select = 1'b0;
  logic [7:0]  table_write_entry = '0;
  logic [63:0] table_write_data = '0;

  // SEQUENCER OUTPUTS
  logic        table_write_stored;
  logic        table_write_refused;
  logic        playing;
  logic        armed;
  logic        play_held;
  logic        current_table;
  logic [7:0]  position;
  logic [31:0] sample_index;
  logic        segment_short_event;
  logic        late_start_event;
  logic [3:0]  par_sel;
  logic        par_wr;
  logic [3:0]  par_field;
  logic [47:0] par_data;
  logic        par_commit;

  // PARTITION OUTPUTS
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        hazard;
  logic        scan_out;

  // The chip feeds sample_valid and the parameter bus to the partitions without a
  // register, and restart is the partitions' flush.
  teg_sequencer #(
    .SAMPLE_STAGES(0),
    .PAR_STAGES   (0)
  ) u_sequencer (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .restart            (restart),
    .sample_valid       (sample_valid),
    .play               (play),
    .stop               (stop),
    .arm                (arm),
    .play_table         (play_table),
    .start_index        (start_index),
    .table_write        (table_write),
    .table_write_select (table_write_select),
    .table_write_entry  (table_write_entry),
    .table_write_data   (table_write_data),
    .table_write_stored (table_write_stored),
    .table_write_refused(table_write_refused),
    .playing            (playing),
    .armed              (armed),
    .play_held          (play_held),
    .current_table      (current_table),
    .position           (position),
    .sample_index       (sample_index),
    .segment_short_event(segment_short_event),
    .late_start_event   (late_start_event),
    .par_sel            (par_sel),
    .par_wr             (par_wr),
    .par_field          (par_field),
    .par_data           (par_data),
    .par_commit         (par_commit)
  );

  teg_target u_target (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (sample_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .flush     (restart),
    .par_sel   (par_sel[0]),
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
  int unsigned seed = 1;
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    logic [63:0] x;
    logic [63:0] product;
    x = random_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state = x;
    product = x * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] word;
    word = random_word();
    return low + int'(word % (high - low + 1));
  endfunction

  // ERRORS
  int     errors = 0;
  int     landing_errors = 0;
  int     early_errors = 0;
  int     held_errors = 0;
  int     sequence_errors = 0;
  int     errors_before = 0;  // at the start of the run
  longint checks = 0;

  localparam int KIND_LANDING = 0;
  localparam int KIND_EARLY = 1;
  localparam int KIND_HELD = 2;
  localparam int KIND_SEQUENCE = 3;

  task automatic report_error(input int kind, input string text);
    errors++;
    case (kind)
      KIND_LANDING: landing_errors++;
      KIND_EARLY: early_errors++;
      KIND_HELD: held_errors++;
      default: sequence_errors++;
    endcase
    if (errors <= SHOW_LIMIT)
      $display("ERROR %0t ns: %s", $realtime, text);
  endtask

  task automatic check(input bit condition, input int kind, input string text);
    checks++;
    if (!condition)
      report_error(kind, text);
  endtask

  // SAMPLE STREAM
  // One valid sample every one or two core cycles, about 100 MSPS against 117.6 MHz.
  always @(posedge core_clk) begin
    #1;
    if (restart || !stream_enable)
      sample_valid = 1'b0;
    else if (!sample_valid)
      sample_valid = 1'b1;
    else
      sample_valid = random_range(0, 99) < 82;
  end

  // TABLES
  logic [63:0] table_entries [2][256];
  int          table_length [2];

  function automatic logic [63:0] make_entry(input logic [3:0] opcode, input logic [3:0] mask,
                                             input int field, input logic [47:0] value);
    return {opcode, mask, 4'(field), 4'd0, value};
  endfunction

  task automatic clear_table(input bit table_select);
    table_length[table_select] = 0;
  endtask

  task automatic add_entry(input bit table_select, input logic [3:0] opcode,
                           input logic [3:0] mask, input int field, input logic [47:0] value);
    table_entries[table_select][table_length[table_select]] = make_entry(opcode, mask, field, value);
    table_length[table_select]++;
  endtask

  task automatic add_set(input bit table_select, input int field, input logic [47:0] value,
                         input logic [3:0] mask = TARGET);
    add_entry(table_select, OP_SET, mask, field, value);
  endtask

  task automatic add_commit(input bit table_select, input logic [31:0] count,
                            input logic [3:0] mask = TARGET);
    add_entry(table_select, OP_COMMIT, mask, 0, {16'h0, count});
  endtask

  function automatic logic [47:0] delay_value(input int whole);
    return {whole[10:0], 37'd0};
  endfunction

  // SEQUENCER MODEL
  // A play is walked through its table from its start sample, which gives every bus
  // write, every commit index and the position that the sequencer holds while it waits.
  localparam logic [1:0] ITEM_SET = 2'd0;
  localparam logic [1:0] ITEM_COMMIT = 2'd1;
  localparam logic [1:0] ITEM_END = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  mask;
    logic [3:0]  field;
    logic [47:0] value;
    logic [31:0] index;
    logic [15:0] entries;
    logic        lengthened;
    logic [7:0]  entry;
  } item_t;

  item_t plan [$];

  task automatic plan_play(input bit table_select, input logic [31:0] start);
    logic [63:0] entry;
    logic [7:0]  address;
    logic [31:0] reference;
    logic [31:0] count;
    logic [31:0] minimum;
    item_t       item;
    int          entries;
    plan.delete();
    address = '0;
    reference = start;
    entries = 0;
    for (int step = 0; step < 1024; step++) begin
      entry = table_entries[table_select][address];
      entries++;
      item = '0;
      item.mask = entry[59:56];
      item.entry = address;
      case (entry[63:60])
        OP_SET: begin
          item.kind = ITEM_SET;
          item.field = entry[55:52];
          item.value = entry[47:0];
          plan.push_back(item);
          address++;
        end
        OP_COMMIT: begin
          count = entry[31:0];
          minimum = 32'(2 * entries + 16);
          item.kind = ITEM_COMMIT;
          item.lengthened = count < minimum;
          reference = reference + (item.lengthened ? minimum : count);
          item.index = reference;
          item.entries = 16'(entries);
          plan.push_back(item);
          entries = 0;
          address++;
        end
        OP_JUMP: begin
          address = entry[7:0];
        end
        default: begin
          item.kind = ITEM_END;
          item.entries = 16'(entries);
          plan.push_back(item);
          return;
        end
      endcase
    end
    report_error(KIND_SEQUENCE, "table walk found no END");
  endtask

  // MONITOR STATE
  localparam int STATE_STOPPED = 0;
  localparam int STATE_PLAYING = 1;
  localparam int STATE_HELD = 2;

  longint      cycle = 0;
  longint      samples_seen = 0;
  logic [31:0] pin_count = '0;    // index of the next sample at the partition pins
  logic [31:0] stage_count = '0;  // index of the next sample in the partition's stage 0
  bit          restart_before = 1'b1;

  int          state = STATE_STOPPED;
  bit          gate_open = 1'b1;
  logic [31:0] gate_index = '0;   // sample c that must pass before the next entry
  longint      gate_cycle = 0;
  longint      deadline = 0;
  bit          deadline_armed = 1'b0;
  bit          outstanding = 1'b0;
  logic [7:0]  wait_position = '0;
  longint      checks_from = 0;
  bit          held_table = 1'b0;
  longint      held_start = -1;
  bit          short_seen = 1'b0;
  int          commits_seen = 0;
  int          plays_ended = 0;
  logic [31:0] last_commit_index = '0;

  // PARTITION MODEL
  // A bus write at the partition pins in cycle n counts for a landing in stage 0 from
  // cycle n + 2 on, through the partition's input and shadow registers.
  typedef struct packed {
    logic        write;
    logic        commit;
    logic [3:0]  field;
    logic [47:0] data;
  } bus_t;

  bus_t        bus_history [2];
  logic [7:0]  marks = '0;
  logic [15:0] shadow_gain = '0;
  logic        shadow_enable = 1'b0;
  int          shadow_delay = DELAY_MIN;
  logic [15:0] model_gain = '0;
  logic        model_enable = 1'b0;
  int          model_delay = DELAY_MIN;
  bit          pending = 1'b0;
  logic [31:0] pending_index = '0;
  int          landings = 0;

  function automatic int clamp_delay(input int whole);
    if (whole < DELAY_MIN)
      return DELAY_MIN;
    if (whole > DELAY_MAX)
      return DELAY_MAX;
    return whole;
  endfunction

  task automatic partition_takes(input bus_t event_in);
    int field;
    field = int'(event_in.field);
    if (event_in.write && field <= FIELD_ENABLE) begin
      marks[field] = 1'b1;
      if (field == FIELD_GAIN)
        shadow_gain = event_in.data[15:0];
      if (field == FIELD_ENABLE)
        shadow_enable = event_in.data[0];
      if (field == FIELD_DELAY)
        shadow_delay = clamp_delay(int'(event_in.data[47:37]));
    end
    if (event_in.commit) begin
      pending = 1'b1;
      pending_index = event_in.data[31:0];
    end
  endtask

  task automatic stage_sample();
    logic [31:0] k;
    logic [7:0]  expected_select;
    logic [7:0]  load_select;
    bit          landing;
    k = stage_count;
    landing = pending && k == pending_index;
    expected_select = landing ? marks : 8'h00;
    if (landing) begin
      if (marks[FIELD_GAIN])
        model_gain = shadow_gain;
      if (marks[FIELD_ENABLE])
        model_enable = shadow_enable;
      if (marks[FIELD_DELAY])
        model_delay = shadow_delay;
      marks = '0;
      pending = 1'b0;
      landings++;
    end
    load_select = u_target.u_trajectory.load_select;
    check(load_select === expected_select, KIND_LANDING,
          $sformatf("sample 0x%h loads fields %b, expected %b", k, load_select, expected_select));
    check(u_target.u_trajectory.sample_gain === model_gain, KIND_LANDING,
          $sformatf("sample 0x%h gain 0x%h, expected 0x%h", k, u_target.u_trajectory.sample_gain,
                    model_gain));
    check(u_target.u_trajectory.sample_enable === model_enable, KIND_LANDING,
          $sformatf("sample 0x%h enable %b, expected %b", k, u_target.u_trajectory.sample_enable,
                    model_enable));
    check(u_target.u_trajectory.delay_integer === 11'(model_delay), KIND_LANDING,
          $sformatf("sample 0x%h delay %0d, expected %0d", k, u_target.u_trajectory.delay_integer,
                    model_delay));
    stage_count = stage_count + 1;
  endtask

  // SEQUENCER CHECKS
  task automatic arm_deadline();
    deadline_armed = 1'b0;
    foreach (plan[i]) begin
      if (plan[i].kind != ITEM_SET) begin
        deadline = gate_cycle + 2 * longint'(plan[i].entries) + 15;
        deadline_armed = 1'b1;
        return;
      end
    end
  endtask

  task automatic start_play(input bit table_select);
    plan_play(table_select, start_index);
    state = STATE_PLAYING;
    gate_open = 1'b0;
    gate_index = start_index;
    deadline_armed = 1'b0;
    wait_position = '0;
    checks_from = cycle + 1;
    short_seen = 1'b0;
  endtask

  task automatic status_checks();
    if (state == STATE_HELD && cycle >= checks_from) begin
      check(playing === 1'b1 && play_held === 1'b1, KIND_HELD,
            $sformatf("held PLAY: playing %b play_held %b", playing, play_held));
      check(position === 8'd0 && current_table === held_table, KIND_HELD,
            $sformatf("held PLAY: position %0d table %b, expected 0 and %b", position,
                      current_table, held_table));
      if (cycle == held_start)
        start_play(held_table);
      return;
    end

    if (state != STATE_PLAYING || cycle < checks_from)
      return;

    check(play_held === 1'b0, KIND_HELD, "play_held set during play");
    if (playing !== 1'b1) begin
      if (gate_open && plan.size() > 0 && plan[0].kind == ITEM_END) begin
        check(position === plan[0].entry, KIND_SEQUENCE,
              $sformatf("play ended at position %0d, expected END at %0d", position, plan[0].entry));
        check(cycle <= deadline, KIND_SEQUENCE, "END executed late");
        void'(plan.pop_front());
        plays_ended++;
      end else begin
        report_error(KIND_SEQUENCE, $sformatf("play ended with %0d entries left", plan.size()));
        plan.delete();
        plays_ended++;
      end
      state = STATE_STOPPED;
      deadline_armed = 1'b0;
      return;
    end

    if (!gate_open) begin
      check(position === wait_position, KIND_EARLY,
            $sformatf("position %0d before sample 0x%h has passed, expected %0d", position,
                      gate_index, wait_position));
    end else if (deadline_armed && cycle > deadline) begin
      report_error(KIND_SEQUENCE, $sformatf("no COMMIT or END within 2 * E + 15 cycles of sample 0x%h",
                                            gate_index));
      deadline_armed = 1'b0;
    end
  endtask

  task automatic bus_checks(input bus_t seen);
    item_t expected;
    string name;
    if (!seen.write && !seen.commit)
      return;
    name = seen.commit ? "COMMIT" : "SET";
    if (state != STATE_PLAYING) begin
      report_error(KIND_EARLY, $sformatf("%s on the bus while the sequencer is %s", name,
                                         state == STATE_HELD ? "held" : "stopped"));
      return;
    end
    check(gate_open, KIND_EARLY, $sformatf("%s on the bus before sample 0x%h has passed", name,
                                           gate_index));
    if (plan.size() == 0 || plan[0].kind == ITEM_END) begin
      report_error(KIND_SEQUENCE, "bus write after the last entry of the table");
      return;
    end
    expected = plan.pop_front();
    if (expected.kind == ITEM_SET) begin
      check(seen.write && !seen.commit && par_sel === expected.mask && seen.field === expected.field
            && seen.data === expected.value, KIND_SEQUENCE,
            $sformatf("entry %0d: bus sel %b wr %b commit %b field %0d data 0x%h, expected SET", expected.entry,
                      par_sel, seen.write, seen.commit, seen.field, seen.data));
      return;
    end
    check(seen.commit && !seen.write && par_sel === expected.mask && seen.data[31:0] === expected.index,
          KIND_SEQUENCE, $sformatf("entry %0d: bus sel %b wr %b commit %b index 0x%h, expected COMMIT at 0x%h",
                                   expected.entry, par_sel, seen.write, seen.commit, seen.data[31:0],
                                   expected.index));
    check(cycle <= deadline, KIND_SEQUENCE, $sformatf("entry %0d: COMMIT later than 2 * E + 15 cycles",
                                                      expected.entry));
    check(short_seen == expected.lengthened, KIND_SEQUENCE,
          $sformatf("entry %0d: SEGMENT_SHORT %b, expected %b", expected.entry, short_seen,
                    expected.lengthened));
    short_seen = 1'b0;
    gate_open = 1'b0;
    gate_index = expected.index;
    deadline_armed = 1'b0;
    outstanding = 1'b1;
    wait_position = expected.entry + 8'd1;
    commits_seen++;
    last_commit_index = expected.index;
  endtask

  task automatic host_checks();
    if (stop) begin
      state = STATE_STOPPED;
      plan.delete();
      deadline_armed = 1'b0;
      checks_from = cycle + 1;
    end else if (play && state == STATE_STOPPED) begin
      if (outstanding) begin
        state = STATE_HELD;
        held_table = play_table;
        held_start = -1;
        checks_from = cycle + 1;
      end else begin
        start_play(play_table);
      end
    end
  endtask

  task automatic stopped_checks();
    if (state != STATE_STOPPED || cycle < checks_from)
      return;
    check(playing === 1'b0 && play_held === 1'b0, KIND_SEQUENCE,
          $sformatf("stopped: playing %b play_held %b", playing, play_held));
  endtask

  // MONITOR
  always @(negedge core_clk) begin
    bus_t seen;
    cycle++;
    if (!rst_n || restart) begin
      pin_count = '0;
      state = STATE_STOPPED;
      plan.delete();
      gate_open = 1'b1;
      deadline_armed = 1'b0;
      outstanding = 1'b0;
      checks_from = cycle + 1;
    end

    // partition stage 0, one cycle behind the pins
    if (!rst_n || restart_before) begin
      stage_count = '0;
      pending = 1'b0;
      marks = '0;
      bus_history[0] = '0;
      bus_history[1] = '0;
    end else begin
      partition_takes(bus_history[1]);
      if (u_target.sample_valid === 1'b1)
        stage_sample();
      else
        check(u_target.sample_valid === 1'b0, KIND_SEQUENCE, "partition sample_valid unknown");
    end
    restart_before = !rst_n || restart;

    if (rst_n && !restart) begin
      check(sample_index === pin_count, KIND_SEQUENCE,
            $sformatf("SAMPLE_INDEX 0x%h, expected 0x%h", sample_index, pin_count));
      check(late_start_event === 1'b0, KIND_SEQUENCE, "LATE_START on a play that starts in time");
      if (segment_short_event === 1'b1)
        short_seen = 1'b1;

      status_checks();
      stopped_checks();

      seen.write = par_wr === 1'b1;
      seen.commit = par_commit === 1'b1;
      seen.field = par_field;
      seen.data = par_data;
      bus_checks(seen);
      seen.write = seen.write && par_sel[0] === 1'b1;
      seen.commit = seen.commit && par_sel[0] === 1'b1;
      bus_history[1] = bus_history[0];
      bus_history[0] = seen;

      // sample at the pins
      if (sample_valid === 1'b1) begin
        if (!gate_open && pin_count == gate_index) begin
          gate_open = 1'b1;
          gate_cycle = cycle;
          outstanding = 1'b0;
          if (state == STATE_HELD)
            held_start = cycle + 2;
          if (state == STATE_PLAYING)
            arm_deadline();
        end
        pin_count = pin_count + 1;
        samples_seen++;
      end

      host_checks();
    end else begin
      bus_history[1] = bus_history[0];
      bus_history[0] = '0;
    end
  end

  // HOST ACTIONS
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic run_samples(input longint count);
    longint target;
    target = samples_seen + count;
    while (samples_seen < target)
      @(posedge core_clk);
    #1;
  endtask

  task automatic load_table(input bit table_select);
    for (int entry = 0; entry < table_length[table_select]; entry++) begin
      @(posedge core_clk);
      #1;
      table_write = 1'b1;
      table_write_select = table_select;
      table_write_entry = 8'(entry);
      table_write_data = table_entries[table_select][entry];
      @(posedge core_clk);
      #1;
      table_write = 1'b0;
      check(table_write_stored === 1'b1 && table_write_refused === 1'b0, KIND_SEQUENCE,
            $sformatf("table %0d entry %0d not stored", table_select, entry));
    end
  endtask

  task automatic host_pulse(input bit play_write, input bit stop_write, input bit table_select);
    @(posedge core_clk);
    #1;
    play = play_write;
    stop = stop_write;
    play_table = table_select;
    @(posedge core_clk);
    #1;
    play = 1'b0;
    stop = 1'b0;
  endtask

  task automatic restart_stream(input int reset_cycles);
    @(posedge core_clk);
    #1;
    stream_enable = 1'b0;
    restart = 1'b1;
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      cycles(reset_cycles);
      rst_n = 1'b1;
    end
    cycles(RESTART_CYCLES);
    restart = 1'b0;
    cycles(random_range(8, 24));
    stream_enable = 1'b1;
  endtask

  task automatic wait_commits(input int count);
    longint limit;
    limit = cycle + PLAY_LIMIT;
    while (commits_seen < count && cycle < limit)
      @(posedge core_clk);
    #1;
    if (commits_seen < count)
      report_error(KIND_SEQUENCE, $sformatf("COMMIT %0d never reached the bus", count));
  endtask

  task automatic wait_play_end(input int count);
    longint limit;
    limit = cycle + PLAY_LIMIT;
    while (plays_ended < count && cycle < limit)
      @(posedge core_clk);
    #1;
    if (plays_ended < count)
      report_error(KIND_SEQUENCE, "play did not reach its END");
  endtask

  // COUNT JUMPS
  // Both sample counts move forward by the same step between clock edges. A jump stops
  // short of the landing index and of the index at which the distance c - count falls from
  // 2^31 to 2^31 - 1, and both points are then run sample by sample, because the design
  // may keep state that changes at either of them.
  int jumps = 0;

  function automatic logic [31:0] remaining(input logic [31:0] landing);
    return landing - pin_count;
  endfunction

  task automatic jump_to_remaining(input logic [31:0] landing, input logic [31:0] left);
    logic [31:0] step;
    logic [31:0] distance;
    @(posedge core_clk);
    #2;
    distance = remaining(landing);
    if (distance <= left)
      return;
    step = distance - left;
    if (distance >= HALF && left < HALF) begin
      report_error(KIND_SEQUENCE, "count jump would pass the 2^31 point");
      return;
    end
    u_sequencer.sample_count = u_sequencer.sample_count + step;
    u_target.u_trajectory.sample_count = u_target.u_trajectory.sample_count + step;
    pin_count = pin_count + step;
    stage_count = stage_count + step;
    jumps++;
  endtask

  task automatic run_to_landing(input logic [31:0] landing);
    longint limit;
    if (remaining(landing) > HALF + CROSS_MARGIN)
      jump_to_remaining(landing, HALF + CROSS_MARGIN);
    limit = samples_seen + 4 * CROSS_MARGIN;
    while (remaining(landing) >= HALF - CROSS_MARGIN && samples_seen < limit)
      @(posedge core_clk);
    #1;
    jump_to_remaining(landing, LAND_MARGIN);
    limit = samples_seen + 4 * LAND_MARGIN;
    while (!gate_open && samples_seen < limit)
      @(posedge core_clk);
    #1;
  endtask

  // RUNS
  int run_number = 0;

  task automatic fill_far_table(input logic [31:0] long_count);
    logic [15:0] base;
    base = 16'(run_number);
    clear_table(0);
    add_set(0, FIELD_GAIN, 48'(16'h7000 + base));
    add_set(0, FIELD_ENABLE, 48'd1);
    add_set(0, FIELD_DELAY, delay_value(2));
    add_commit(0, 100);
    add_set(0, FIELD_GAIN, 48'(16'h1000 + base));
    add_commit(0, long_count);
    add_set(0, FIELD_GAIN, 48'(16'h5000 + base));
    add_set(0, FIELD_DELAY, delay_value(100 + run_number));
    add_commit(0, 50);
    add_entry(0, OP_END, 4'd0, 0, 48'd0);
    load_table(0);
  endtask

  task automatic start_first_play();
    @(posedge core_clk);
    #1;
    start_index = pin_count + START_AHEAD;
    host_pulse(1'b1, 1'b0, 1'b0);
  endtask

  task automatic finish_check(input string name);
    run_samples(TAIL);
    check(plan.size() == 0 && state == STATE_STOPPED, KIND_SEQUENCE,
          $sformatf("%s: play left %0d entries", name, plan.size()));
    check(!pending, KIND_LANDING, $sformatf("%s: a commit never landed at 0x%h", name, pending_index));
    $display("RUN %0d %s: %0d count jumps, %0d errors", run_number, name, jumps, errors - errors_before);
    errors_before = errors;
    jumps = 0;
  endtask

  // The play waits for the long COMMIT, runs through its landing and on to END.
  task automatic run_far(input logic [31:0] long_count);
    logic [31:0] landing;
    run_number++;
    restart_stream(0);
    fill_far_table(long_count);
    start_first_play();
    wait_commits(commits_seen + 2);
    landing = last_commit_index;
    $display("RUN %0d wait W 0x%h lands at 0x%h", run_number, long_count, landing);
    run_samples(WAIT_SPAN);
    run_to_landing(landing);
    wait_play_end(plays_ended + 1);
    finish_check("wait");
  endtask

  // STOP during the wait leaves the long commit outstanding. A PLAY is then held until
  // its sample has passed, and the held play reads SEQ_START as written during the hold.
  task automatic run_held(input logic [31:0] long_count);
    logic [31:0] landing;
    run_number++;
    restart_stream(0);
    fill_far_table(long_count);
    clear_table(1);
    add_set(1, FIELD_GAIN, 48'(16'h3000 + 16'(run_number)));
    add_set(1, FIELD_DELAY, delay_value(200 + run_number));
    add_commit(1, 40);
    add_entry(1, OP_END, 4'd0, 0, 48'd0);
    load_table(1);
    start_first_play();
    wait_commits(commits_seen + 2);
    landing = last_commit_index;
    $display("RUN %0d held W 0x%h lands at 0x%h", run_number, long_count, landing);
    run_samples(1000);
    host_pulse(1'b0, 1'b1, 1'b0);
    run_samples(100);
    host_pulse(1'b1, 1'b0, 1'b1);
    run_samples(HELD_SPAN);

    // A write to the held table is refused.
    @(posedge core_clk);
    #1;
    table_write = 1'b1;
    table_write_select = 1'b1;
    table_write_entry = 8'd200;
    table_write_data = make_entry(OP_END, 4'd0, 0, 48'd0);
    @(posedge core_clk);
    #1;
    table_write = 1'b0;
    check(table_write_refused === 1'b1 && table_write_stored === 1'b0, KIND_HELD,
          "write to the held table was not refused");

    start_index = landing + HELD_START_AFTER;
    run_to_landing(landing);
    wait_play_end(plays_ended + 1);
    finish_check("held");
  endtask

  // Segments at, below and above 2 * E + 16, one with a JUMP over a SET, and a COMMIT
  // with no field written.
  task automatic run_short();
    logic [15:0] base;
    run_number++;
    base = 16'(run_number);
    restart_stream(0);
    clear_table(0);
    add_set(0, FIELD_GAIN, 48'(16'h0100 + base));
    add_commit(0, 0);
    add_set(0, FIELD_GAIN, 48'(16'h0200 + base));
    add_set(0, FIELD_ENABLE, 48'd0);
    add_commit(0, 5);
    add_set(0, FIELD_GAIN, 48'(16'h0300 + base));
    add_commit(0, 20);
    add_set(0, FIELD_GAIN, 48'(16'h0400 + base));
    add_commit(0, 19);
    add_set(0, FIELD_GAIN, 48'(16'h0500 + base));
    add_set(0, FIELD_GAIN, 48'(16'h0F00 + base), OTHER_TARGET);
    add_commit(0, 23);
    add_set(0, FIELD_GAIN, 48'(16'h0600 + base));
    add_entry(0, OP_JUMP, 4'd0, 0, 48'(table_length[0] + 2));
    add_set(0, FIELD_GAIN, 48'h0BAD);
    add_commit(0, 22);
    add_set(0, FIELD_GAIN, 48'(16'h0700 + base));
    add_set(0, FIELD_DELAY, delay_value(1500));
    add_commit(0, 300);
    add_commit(0, 0);
    add_set(0, FIELD_ENABLE, 48'd1);
    add_set(0, FIELD_GAIN, 48'(16'h0800 + base));
    add_commit(0, 1);
    add_entry(0, OP_END, 4'd0, 0, 48'd0);
    load_table(0);
    start_first_play();
    $display("RUN %0d short segments", run_number);
    wait_play_end(plays_ended + 1);
    finish_check("short");
  endtask

  // SEQUENCE
  localparam int FAR_COUNTS = 6;
  localparam logic [31:0] FAR_COUNT [FAR_COUNTS] = '{
    32'h8000_0000, 32'h8000_0011, 32'hFFFF_FFF0, 32'h7FFF_FFFF, 32'h7FFF_FFEF, 32'h8000_05FF
  };

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = {32'h9E37_79B9, seed} ^ 64'h5DEE_CE66_D1CE_4E5B;
    $display("SEED %0d", seed);

    restart_stream(8);
    run_short();
    for (int index = 0; index < FAR_COUNTS; index++) begin
      run_far(FAR_COUNT[index]);
      run_held(FAR_COUNT[index]);
    end

    stream_enable = 1'b0;
    cycles(20);
    finish_run();
  end

  // RESULTS
  task automatic finish_run();
    $display("SAMPLES %0d simulated, %0d landings", samples_seen, landings);
    $display("ERRORS landing %0d early %0d held %0d sequence %0d", landing_errors, early_errors,
             held_errors, sequence_errors);
    $display("CHECKS %0d", checks);
    if (errors == 0 && checks > 0) begin
      $display("PASS commit_wait");
      $finish;
    end else begin
      $display("FAIL commit_wait");
      $fatal(1);
    end
  endtask

  initial begin
    longint limit_ns;
    limit_ns = 20_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1ns);
    $display("ERROR time-out after %0d ns", limit_ns);
    $display("ERRORS landing %0d early %0d held %0d sequence %0d", landing_errors, early_errors,
             held_errors, sequence_errors);
    $display("FAIL commit_wait");
    $fatal(1);
  end

endmodule
