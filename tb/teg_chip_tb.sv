`timescale 1ns / 1ps

module teg_chip_tb;
  import teg_ref_pkg::*;
  import teg_check_pkg::*;

  // REGISTER MAP
  localparam bit [14:0] ADDR_ID = 15'h000;
  localparam bit [14:0] ADDR_CONTROL = 15'h001;
  localparam bit [14:0] ADDR_STATUS = 15'h002;
  localparam bit [14:0] ADDR_OVR_COUNT = 15'h003;
  localparam bit [14:0] ADDR_RX_OFFSET = 15'h004;
  localparam bit [14:0] ADDR_SUM_SHIFT = 15'h005;
  localparam bit [14:0] ADDR_SAMPLE_INDEX = 15'h006;
  localparam bit [14:0] ADDR_SEQ_CONTROL = 15'h010;
  localparam bit [14:0] ADDR_SEQ_START = 15'h011;
  localparam bit [14:0] ADDR_SEQ_POSITION = 15'h012;
  localparam bit [14:0] ADDR_TABLE_ADDR = 15'h013;
  localparam bit [14:0] ADDR_TABLE_DATA_LO = 15'h014;
  localparam bit [14:0] ADDR_TABLE_DATA_HI = 15'h015;

  localparam bit [31:0] SEQ_PLAY = 32'h1;
  localparam bit [31:0] SEQ_STOP = 32'h2;
  localparam bit [31:0] SEQ_ARM = 32'h4;

  localparam int ADC_ZERO = 0;
  localparam int ADC_RANDOM = 1;
  localparam int ADC_SMALL = 2;
  localparam int ADC_IMPULSE = 3;
  localparam int ADC_CLIPPED = 4;
  localparam int ADC_CASE = 5;

  // PINS
  logic core_clk;
  logic adc_dco;
  logic rst_n;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic adc_i_ovr;
  logic adc_q_ovr;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [11:0] dac_i;
  wire [11:0] dac_q;
  wire dac_clk;
  wire spi_miso;
  wire [3:0] scan_out;

  teg_chip dut (
    .adc_i(adc_i),
    .adc_i_ovr(adc_i_ovr),
    .adc_q(adc_q),
    .adc_q_ovr(adc_q_ovr),
    .adc_dco(adc_dco),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_clk(dac_clk),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SETTINGS
  string test_name;
  int seed;
  real core_period;
  real dco_period;
  real dco_slip;
  bit reset_acted;
  stream_checker check;
  int errors;

  function void fail(string text);
    errors++;
    if (errors <= 20) $display("[%0t] ERROR %s", $time, text);
  endfunction

  // Bench state is set here, because gate-level runs fill uninitialised variables at random.
  initial begin
    core_clk = 0;
    adc_dco = 0;
    rst_n = 1;
    spi_sck = 0;
    spi_cs_n = 0;
    spi_mosi = 0;
    adc_i = 0;
    adc_q = 0;
    adc_i_ovr = 0;
    adc_q_ovr = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    reset_acted = 0;
    errors = 0;
    dco_slip = 0.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0) random_state = 32'h2545F491;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.5;
    if (!$value$plusargs("dco_ns=%f", dco_period)) dco_period = 10.0;
    check = new(teg_pkg::FRAC_W, dco_period);
    check.verbose = $test$plusargs("verbose");
    // The SPI frame reset is asynchronous and acts on its edge in simulation, so the
    // select rises once here to give registers that start at random a reset.
    #1;
    spi_cs_n = 1;
  end

  // RANDOM NUMBERS
  // A private generator keeps each run the same for one set of plusargs, whatever seeds the simulator.
  bit [31:0] random_state;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // CLOCKS
  bit core_clock_held;
  initial core_clock_held = 0;

  initial begin
    #1.3;
    forever begin
      #(core_period / 2.0) core_clk = !core_clock_held;
      #(core_period / 2.0) core_clk = 0;
    end
  end

  int adc_cycle;
  initial adc_cycle = -1;

  initial begin
    #3.0;
    forever begin
      adc_dco = 1;
      #(dco_period / 2.0) adc_dco = 0;
      #(dco_period / 2.0 + dco_slip);
      dco_slip = 0.0;
    end
  end

  // ADC MODEL
  int adc_mode;
  int impulse_spacing;
  int impulse_i;
  int impulse_q;
  int last_impulse;
  int ovr_spacing;
  int small_amplitude;
  int case_first;
  int case_count;
  bit [31:0] case_adc[16384];
  bit [31:0] case_dac[16384];
  bit [31:0] case_info[8];
  bit [95:0] case_program[512];
  initial begin
    adc_mode = ADC_ZERO;
    impulse_spacing = 97;
    impulse_i = 1000;
    impulse_q = -700;
    last_impulse = -1;
    ovr_spacing = 0;
    small_amplitude = 1023;
    case_first = 0;
    case_count = 0;
  end

  function automatic bit [25:0] adc_word(int cycle);
    int value_i = 0;
    int value_q = 0;
    bit over_i = 0;
    bit over_q = 0;
    case (adc_mode)
      ADC_RANDOM: begin
        value_i = random_range(-2048, 2047);
        value_q = random_range(-2048, 2047);
      end
      ADC_SMALL: begin
        value_i = random_range(-small_amplitude, small_amplitude);
        value_q = random_range(-small_amplitude, small_amplitude);
      end
      ADC_IMPULSE: begin
        if (cycle % impulse_spacing == 0) begin
          value_i = impulse_i;
          value_q = impulse_q;
          last_impulse = cycle;
        end
      end
      ADC_CLIPPED: begin
        value_i = (cycle % 4 < 2) ? 2047 : -2048;
        value_q = ((cycle + 1) % 4 < 2) ? 2047 : -2048;
      end
      ADC_CASE: begin
        if (check.locked != null) begin
          int sample = cycle - check.locked.start;
          if (sample >= case_first && sample < case_first + case_count) begin
            bit [31:0] line = case_adc[sample - case_first];
            value_i = int'($signed(line[11:0]));
            value_q = int'($signed(line[27:16]));
            over_i = line[12];
            over_q = line[28];
          end
        end
      end
      default: ;
    endcase
    // A spacing of 1 sets both overrange bits on every sample
    if (ovr_spacing == 1) begin
      over_i = 1;
      over_q = 1;
    end else if (ovr_spacing > 0 && cycle % ovr_spacing == 0) begin
      over_i = 1;
      over_q = (cycle / ovr_spacing) % 2 == 0;
    end
    return {over_q, over_i, 12'(value_q), 12'(value_i)};
  endfunction

  // Words change 0.5 to 4.5 ns after the rising edge, at a new point in that range each cycle.
  always @(posedge adc_dco) begin
    bit [25:0] word;
    real settle;
    adc_cycle++;
    word = adc_word(adc_cycle);
    check.adc_edge($realtime, int'($signed(word[11:0])), int'($signed(word[23:12])), word[24], word[25]);
    settle = 0.5 + real'(next_random() % 4001) / 1000.0;
    #(settle);
    adc_i = word[11:0];
    adc_q = word[23:12];
    adc_i_ovr = word[24];
    adc_q_ovr = word[25];
  end

  // DAC MODEL
  int echo_cycle;
  int dac_nonzero;
  initial begin
    echo_cycle = -1;
    dac_nonzero = 0;
  end

  always @(posedge dac_clk) begin
    if (reset_acted) begin
      if ($isunknown({dac_i, dac_q})) begin
        fail($sformatf("DAC cycle %0d: unknown bits on dac_i %b dac_q %b", adc_cycle, dac_i, dac_q));
      end else begin
        check.dac_edge(adc_cycle, int'($signed(dac_i)), int'($signed(dac_q)));
        if (dac_i != 0 || dac_q != 0) begin
          dac_nonzero++;
          echo_cycle = adc_cycle;
        end
      end
    end
  end

  always @(posedge adc_dco) begin
    if (reset_acted && spi_cs_n && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b outside a frame", spi_miso));
  end

  // SPI HOST
  real edge_time[64];
  real gap_ns;
  bit [31:0] seq_control_mirror;
  bit [8:0] table_addr_mirror;
  bit [31:0] table_lo_mirror;
  bit table_lo_known;
  int frames;
  initial begin
    gap_ns = 100.0;
    seq_control_mirror = 0;
    table_addr_mirror = 0;
    table_lo_mirror = 0;
    table_lo_known = 0;
    frames = 0;
  end

  // One mode 0 frame. Edges counts the rising edges sent and stop_after_edge lets chip select
  // rise 10 ns after that edge, with spi_sck still high.
  task automatic spi_frame(bit read, bit [14:0] address, bit [31:0] data, output bit [31:0] result,
                           input int edges = -1, input int stop_after_edge = -1);
    bit [47:0] bits = {read, address, data};
    int total = (edges >= 0) ? edges : (read ? 56 : 48);
    result = 0;
    frames++;
    #(gap_ns);
    spi_cs_n = 0;
    for (int e = 0; e < total; e++) begin
      if (read) spi_mosi = (e < 16) ? bits[47 - e] : 1'b0;
      else spi_mosi = (e < 48) ? bits[47 - e] : 1'b0;
      #20.0;
      if ($isunknown(spi_miso)) fail($sformatf("spi_miso unknown at edge %0d", e));
      if (read && e >= 24 && e <= 55) result[55 - e] = spi_miso;
      else if (spi_miso !== 1'b0) fail($sformatf("spi_miso is %b at edge %0d outside read data", spi_miso, e));
      spi_sck = 1;
      edge_time[e] = $realtime;
      if (e == stop_after_edge) begin
        #10.0;
        spi_cs_n = 1;
        spi_sck = 0;
        spi_mosi = 0;
        return;
      end
      #20.0;
      spi_sck = 0;
    end
    #20.0;
    spi_cs_n = 1;
    spi_mosi = 0;
  endtask

  // CORE RESET WINDOW
  // An access whose request reaches the core during the 128-cycle core reset is refused. Requests
  // near either end of the pulse could go either way, so the tests keep clear of them.
  real core_reset_from;
  real core_reset_to;
  bit last_refused;
  initial begin
    core_reset_from = -1.0;
    core_reset_to = -1.0;
    last_refused = 0;
  end

  function automatic bit refused_at(real access);
    if (access >= core_reset_from + 60.0 && access <= core_reset_to - 60.0) return 1;
    if (access > core_reset_from - 20.0 && access < core_reset_to + 250.0)
      fail($sformatf("testbench: SPI access at %0t meets the end of a core reset", $realtime));
    return 0;
  endfunction

  function automatic void start_core_reset(real from);
    core_reset_from = from;
    core_reset_to = from + 128.0 * core_period;
  endfunction

  // Host view of each write: the model learns what the chip must do with it.
  task automatic reg_write(bit [14:0] address, bit [31:0] data, input int stop_after_edge = -1);
    bit [31:0] ignored;
    real low, high;
    spi_frame(0, address, data, ignored, -1, stop_after_edge);
    if (stop_after_edge >= 0 && stop_after_edge < 47) return;
    low = edge_time[47];
    high = edge_time[47] + 300.0;
    last_refused = refused_at(edge_time[47]);
    if (last_refused) begin
      check.add_host_event(FLAG_SPI_REFUSED, low, high, 1);
      return;
    end
    if (address == ADDR_CONTROL && data[0]) start_core_reset(edge_time[47]);
    case (address)
      ADDR_CONTROL: begin
        if (data[1:0] != 0) begin
          check.soft_reset($realtime);
          hold_tracked = 0;
        end
      end
      ADDR_STATUS: check.status_clear(data, low, high);
      ADDR_OVR_COUNT: check.count_clear(low, high);
      ADDR_RX_OFFSET: check.set_offset(longint'($signed(data[15:0])), longint'($signed(data[31:16])));
      ADDR_SUM_SHIFT: check.set_shift(int'(data[2:0]));
      ADDR_SEQ_CONTROL: begin
        seq_control_mirror[4] = data[4];
        if (data[1]) begin
          check.sequencer_request(0);
          hold_tracked = 0;
        end else if (data[0]) begin
          if (check.play(data[4], seq_start_mirror)) check.add_host_event(FLAG_LATE_START, low, high + 300.0, 1);
          if (check.locked != null && check.locked.model.held) begin
            hold_tracked = 1;
            hold_commit = check.locked.model.commit_at;
          end
        end
        if (data[2] && !data[1] && !data[0]) check.sequencer_request(1);
      end
      ADDR_SEQ_START: begin
        seq_start_mirror = data;
        check.start_write(data);
      end
      ADDR_TABLE_ADDR: table_addr_mirror = data[8:0];
      ADDR_TABLE_DATA_LO: begin
        table_lo_mirror = data;
        table_lo_known = 1;
      end
      ADDR_TABLE_DATA_HI: begin
        if (check.table_write(table_addr_mirror[8], table_addr_mirror[7:0], {data, table_lo_mirror}))
          check.add_host_event(FLAG_TABLE_REFUSED, low, high, 1);
        else
          table_addr_mirror[7:0]++;
      end
      default: ;
    endcase
  endtask

  bit [31:0] seq_start_mirror;
  initial seq_start_mirror = 0;

  // HELD PLAY
  // The model drops its hold when it takes sample c', ahead of SAMPLE_INDEX, so the last held
  // PLAY is kept here to judge reads around the start.
  bit hold_tracked;
  int unsigned hold_commit;             // c' of that PLAY
  initial begin
    hold_tracked = 0;
    hold_commit = 0;
  end

  // Pin time of a sample of the aligned stream, ahead of time while adc_dco runs without slips.
  function automatic real sample_time(int unsigned sample);
    int cycle = check.locked.start + int'(sample);
    int last = check.now_cycle();
    if (cycle <= last) return check.edge_time[cycle];
    return check.edge_time[last] + real'(cycle - last) * dco_period;
  endfunction

  // SEQ_HELD for a read whose access lies between two times: 1, 0, or 2 when either is right.
  // SAMPLE_INDEX passes c' at the earliest one converter period after sample c' reaches the pins,
  // and at the latest 4 periods plus 200 ns after sample c' + 1 does, the bounds that SAMPLE_INDEX
  // reads are held to. SEQ_HELD falls two core cycles later.
  function automatic int held_expected(real low, real high);
    stream_model group[$];
    int expected = -1;
    real arrival;
    check.deciding_models(group);
    foreach (group[i]) begin
      if (expected >= 0 && int'(group[i].held) != expected) return 2;
      expected = int'(group[i].held);
    end
    if (expected < 0) return 2;
    if (expected == 1 || !hold_tracked || check.locked == null) return expected;
    if (int'(check.locked.model.count - hold_commit) <= 0) return 2;
    arrival = sample_time(hold_commit);
    if (high < arrival + check.period + core_period) return 1;
    if (low > arrival + 5.0 * check.period + 200.0 + 3.0 * core_period) return 0;
    return 2;
  endfunction

  task automatic reg_read(bit [14:0] address, output bit [31:0] data);
    spi_frame(1, address, 0, data);
    last_refused = refused_at(edge_time[15]);
    if (last_refused) begin
      check.add_host_event(FLAG_SPI_REFUSED, edge_time[15], edge_time[15] + 300.0, 1);
      if (data != 0) fail($sformatf("refused read of 0x%03h returns 0x%08h", address, data));
    end
  endtask

  task automatic reg_expect(bit [14:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(address, data);
    if (last_refused) return;
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
  endtask

  // STATUS against the model
  bit [31:0] status_read;
  bit [31:0] index_read;

  task automatic check_status(bit [31:0] sticky_mask = 32'h0000F1FF);
    bit [31:0] data;
    real low, high;
    bit playing, table_select, armed, known;
    bit [7:0] position;
    int held;
    reg_read(ADDR_STATUS, data);
    status_read = data;
    if (last_refused) return;
    low = edge_time[15];
    high = edge_time[23];
    for (int flag = 0; flag < 16; flag++) begin
      int expected;
      if (!sticky_mask[flag]) continue;
      expected = check.flag_expected(flag, low, high);
      if (expected != 2 && data[flag] != expected[0])
        fail($sformatf("STATUS bit %0d reads %0d, expected %0d (STATUS 0x%08h)", flag, data[flag], expected, data));
    end
    if (check.locked != null && data[16] !== 1'b1) fail($sformatf("STATUS.STREAM_RUNNING reads 0 in a running stream"));
    known = check.sequencer_state(playing, table_select, armed, position);
    if (known) begin
      if (data[17] != playing) fail($sformatf("STATUS.SEQ_PLAYING reads %0d, expected %0d", data[17], playing));
      if (data[18] != table_select) fail($sformatf("STATUS.SEQ_TABLE reads %0d, expected %0d", data[18], table_select));
      if (data[19] != armed) fail($sformatf("STATUS.SEQ_ARMED reads %0d, expected %0d", data[19], armed));
    end
    // The access itself comes within five core cycles of edge 15, when the acknowledge has toggled
    held = held_expected(low, low + 5.0 * core_period);
    if (held != 2 && data[20] != held[0]) fail($sformatf("STATUS.SEQ_HELD reads %0d, expected %0d", data[20], held));
    if (data[31:21] != 0 || data[11:9] != 0) fail($sformatf("STATUS reserved bits set: 0x%08h", data));

    // Position of a stopped sequencer
    if (known && !playing) begin
      reg_read(ADDR_SEQ_POSITION, data);
      if (!last_refused && data != {23'h0, table_select, position})
        fail($sformatf("SEQ_POSITION reads 0x%03h, expected 0x%03h", data, {table_select, position}));
    end
  endtask

  task automatic check_ovr_count();
    bit [31:0] data;
    int least_i, most_i, least_q, most_q;
    reg_read(ADDR_OVR_COUNT, data);
    if (last_refused) return;
    check.count_expected(FLAG_I_OVR, edge_time[15], edge_time[23], least_i, most_i);
    check.count_expected(FLAG_Q_OVR, edge_time[15], edge_time[23], least_q, most_q);
    if (int'(data[15:0]) < least_i || int'(data[15:0]) > most_i)
      fail($sformatf("OVR_COUNT I reads %0d, expected %0d to %0d", data[15:0], least_i, most_i));
    if (int'(data[31:16]) < least_q || int'(data[31:16]) > most_q)
      fail($sformatf("OVR_COUNT Q reads %0d, expected %0d to %0d", data[31:16], least_q, most_q));
  endtask

  // Reads leave the counts as they are
  task automatic check_ovr_count_kept();
    bit [31:0] first;
    bit [31:0] second;
    reg_read(ADDR_OVR_COUNT, first);
    reg_read(ADDR_OVR_COUNT, second);
    if (first[15:0] == 0 || first[31:16] == 0)
      fail($sformatf("OVR_COUNT reads 0x%08h after overrange samples on both lanes", first));
    if (second != first) fail($sformatf("OVR_COUNT reads 0x%08h, then 0x%08h with no overrange between", first, second));
  endtask

  task automatic check_sample_index();
    bit [31:0] data;
    int unsigned least, most;
    reg_read(ADDR_SAMPLE_INDEX, data);
    index_read = data;
    if (last_refused) return;
    if (check.sample_index_range(edge_time[15], edge_time[23], least, most))
      if (data < least || data > most)
        fail($sformatf("SAMPLE_INDEX reads %0d, expected %0d to %0d", data, least, most));
  endtask

  // SEQUENCER TABLES
  function automatic bit [63:0] set_entry(int mask, int field, longint value);
    return entry(OPCODE_SET, mask, field, 48'(value));
  endfunction

  function automatic bit [63:0] commit_entry(int mask, int unsigned count);
    return entry(OPCODE_COMMIT, mask, 0, 48'(count));
  endfunction

  function automatic bit [63:0] jump_entry(int index);
    return entry(OPCODE_JUMP, 0, 0, 48'(index));
  endfunction

  function automatic bit [63:0] end_entry();
    return entry(OPCODE_END, 0, 0, 48'h0);
  endfunction

  function automatic longint delay_value(real samples);
    return longint'(samples * 137438953472.0);
  endfunction

  // TABLE_DATA_LO is written only when it changes, which halves the load time of most tables.
  task automatic load_table(bit table_select, bit [63:0] entries[$], int first = 0);
    reg_write(ADDR_TABLE_ADDR, {23'h0, table_select, 8'(first)});
    foreach (entries[i]) begin
      if (!table_lo_known || table_lo_mirror != entries[i][31:0]) reg_write(ADDR_TABLE_DATA_LO, entries[i][31:0]);
      reg_write(ADDR_TABLE_DATA_HI, entries[i][63:32]);
    end
  endtask

  // PLAY far enough ahead that the request lands before SEQ_START on every guess of sample 0.
  task automatic play_table(bit table_select, int extra = 0);
    int unsigned start = check.safe_start(check.cycles(4600.0) + 48 + extra);
    reg_write(ADDR_SEQ_START, start);
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | (32'(table_select) << 4));
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge adc_dco);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic wait_lock(int limit = 3000);
    int waited = 0;
    while (check.locked == null && waited < limit) begin
      @(posedge adc_dco);
      waited++;
    end
    if (check.locked == null) begin
      fail($sformatf("stream not aligned after %0d cycles, %0d guesses left", limit, check.live.size()));
      if (check.live.size() > 0)
        $display("first guess: sample 0 at %0d, latencies %b, known %h %h %h %h, dac known %0d", check.live[0].start,
                 check.live[0].latency, check.live[0].model.target[0].known, check.live[0].model.target[1].known,
                 check.live[0].model.target[2].known, check.live[0].model.target[3].known, check.live[0].model.dac_known);
      if (check.verbose && check.live.size() > 0)
        for (int t = 0; t < 4; t++)
          $display("target %0d: delay from %0d to %0d until sample %0d, hold %0d", t, check.live[0].model.target[t].delay_low,
                   check.live[0].model.target[t].delay_high, check.live[0].model.target[t].bound_until, check.live[0].model.target[t].hold);
    end
  endtask

  task automatic wait_sample(int unsigned sample);
    while (check.locked == null || int'(check.locked.model.count - sample) < 0) @(posedge adc_dco);
  endtask

  function automatic int unsigned sample_now();
    return (check.locked == null) ? 0 : check.locked.model.count;
  endfunction

  // RESETS
  task automatic chip_reset(real length = 500.0);
    rst_n = 0;
    check.chip_reset_begin($realtime);
    #(length);
    rst_n = 1;
    reset_acted = 1;
    check.chip_reset_end($realtime);
    start_core_reset($realtime);
    seq_control_mirror = 0;
    seq_start_mirror = 0;
    table_addr_mirror = 0;
    table_lo_mirror = 0;
    table_lo_known = 1;
    #1000.0;
  endtask

  task automatic soft_reset(bit [1:0] which);
    reg_write(ADDR_CONTROL, {30'h0, which});
  endtask

  // TARGET PROGRAMS
  // Target 0 echoes at two samples with gain 1.0, the others stay off.
  function automatic void echo_program(ref bit [63:0] entries[$], input int target, input real delay,
                                       input int unsigned wait_count);
    entries.push_back(set_entry(1 << target, FIELD_DELAY, delay_value(delay)));
    entries.push_back(set_entry(1 << target, FIELD_GAIN, 16'h8000));
    entries.push_back(set_entry(1 << target, FIELD_ENABLE, 1));
    entries.push_back(commit_entry(1 << target, wait_count));
  endfunction

  task automatic bring_up(int target = 0, real delay = 2.0);
    bit [63:0] entries[$];
    echo_program(entries, target, delay, 0);
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0);
  endtask

  // TESTS

  // Moving targets: every field of every target, so the state is fully known after the commit.
  function automatic void motion_program(ref bit [63:0] entries[$], input int unsigned first_wait,
                                         input int unsigned second_wait);
    entries.push_back(set_entry(4'b0001, FIELD_DELAY, delay_value(90.5)));
    entries.push_back(set_entry(4'b0010, FIELD_DELAY, delay_value(300.25)));
    entries.push_back(set_entry(4'b0100, FIELD_DELAY, delay_value(1200.0)));
    entries.push_back(set_entry(4'b1000, FIELD_DELAY, delay_value(2.0)));
    entries.push_back(set_entry(4'b0001, FIELD_RATE, 48'sh0080_0000_0000));
    entries.push_back(set_entry(4'b0010, FIELD_RATE, -48'sh0123_0000_0000));
    entries.push_back(set_entry(4'b0100, FIELD_RATE, 48'sh0041_0000_0000));
    entries.push_back(set_entry(4'b1000, FIELD_RATE, 0));
    entries.push_back(set_entry(4'b0101, FIELD_ACCEL, 48'sh1000_0000_0000));
    entries.push_back(set_entry(4'b1010, FIELD_ACCEL, 0));
    entries.push_back(set_entry(4'b1111, FIELD_PHASE, 0));
    entries.push_back(set_entry(4'b0001, FIELD_FREQ, 48'sh0290_0000_0000));
    entries.push_back(set_entry(4'b0010, FIELD_FREQ, -48'sh0733_0000_0000));
    entries.push_back(set_entry(4'b0100, FIELD_FREQ, 48'sh1999_0000_0000));
    entries.push_back(set_entry(4'b1000, FIELD_FREQ, 0));
    entries.push_back(set_entry(4'b0011, FIELD_RAMP, 48'sh0040_0000_0000));
    entries.push_back(set_entry(4'b1100, FIELD_RAMP, 0));
    entries.push_back(set_entry(4'b0111, FIELD_GAIN, 16'h5000));
    entries.push_back(set_entry(4'b1000, FIELD_GAIN, 16'h8000));
    entries.push_back(set_entry(4'b1111, FIELD_ENABLE, 1));
    entries.push_back(commit_entry(4'b1111, first_wait));
    entries.push_back(set_entry(4'b0001, FIELD_RATE, -48'sh0100_0000_0000));
    entries.push_back(set_entry(4'b0100, FIELD_FREQ, -48'sh2000_0000_0000));
    entries.push_back(commit_entry(4'b0101, second_wait));
  endfunction

  task automatic test_workload();
    bit [63:0] entries[$];
    bit [63:0] second[$];
    int measured = -1;
    int first_cycle, last_cycle;
    chip_reset();
    adc_mode = ADC_SMALL;
    bring_up();
    wait_lock();
    adc_mode = ADC_IMPULSE;

    // Latency from an impulse at the ADC pins to its echo at the DAC pins
    repeat (2) begin
      int impulse;
      while (adc_cycle % impulse_spacing != 0) @(posedge adc_dco);
      impulse = adc_cycle;
      wait_cycles(60);
      if (echo_cycle > impulse) measured = echo_cycle - impulse;
    end
    $display("FIGURE latency_samples %0d", measured);
    if (measured != check.latency_reference + 2)
      fail($sformatf("impulse echo after %0d periods, stream latency says %0d", measured, check.latency_reference + 2));
    if (measured > 36) fail($sformatf("latency %0d periods is over 36", measured));

    // Four moving targets, a swap to the second table
    adc_mode = ADC_SMALL;
    motion_program(entries, 120, 3200);
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0);
    second.push_back(set_entry(4'b1111, FIELD_RATE, 48'sh0020_0000_0000));
    second.push_back(set_entry(4'b0010, FIELD_ACCEL, -48'sh2000_0000_0000));
    second.push_back(commit_entry(4'b1111, 1000));
    // Target 3 sits one step below an NCO index boundary, so that the lowest FREQ bits turn its phasor
    second.push_back(set_entry(4'b1000, FIELD_PHASE, 48'h003F_FFFF_FFFC));
    second.push_back(set_entry(4'b1000, FIELD_FREQ, 4));
    second.push_back(commit_entry(4'b1000, 1500));
    second.push_back(end_entry());
    load_table(1, second);
    reg_write(ADDR_SEQ_CONTROL, SEQ_ARM);
    check_status();

    first_cycle = adc_cycle;
    check.counting = 1;
    wait_sample(seq_start_mirror + 120 + 3200 + 1000 + 1500 + 200);
    check.counting = 0;
    last_cycle = adc_cycle;
    $display("FIGURE msps %0.2f", real'(check.counted) * 1000.0 / (real'(last_cycle - first_cycle) * dco_period));
    if (check.counted < (last_cycle - first_cycle) - 2)
      fail($sformatf("%0d outputs over %0d periods", check.counted, last_cycle - first_cycle));
    check_status();
    check_sample_index();
    reg_expect(ADDR_SEQ_POSITION, 32'h100, 32'h100);
  endtask

  task automatic test_registers();
    bit [63:0] entries[$];
    bit [31:0] data;
    chip_reset();

    // Reset values
    reg_expect(ADDR_ID, 32'h54454731);
    reg_expect(ADDR_CONTROL, 0);
    reg_expect(ADDR_OVR_COUNT, 0);
    reg_expect(ADDR_RX_OFFSET, 0);
    reg_expect(ADDR_SUM_SHIFT, 0);
    reg_expect(ADDR_SEQ_CONTROL, 0);
    reg_expect(ADDR_SEQ_START, 0);
    reg_expect(ADDR_SEQ_POSITION, 0);
    reg_expect(ADDR_TABLE_ADDR, 0);
    reg_expect(ADDR_TABLE_DATA_LO, 0);
    reg_expect(ADDR_TABLE_DATA_HI, 0);
    check_status();

    // Read and write, reserved bits
    reg_write(ADDR_RX_OFFSET, 32'hA5A5_5A5A);
    reg_expect(ADDR_RX_OFFSET, 32'hA5A5_5A5A);
    reg_write(ADDR_RX_OFFSET, 32'h0000_0000);
    reg_write(ADDR_SUM_SHIFT, 32'hFFFF_FFFF);
    reg_expect(ADDR_SUM_SHIFT, 32'h7);
    reg_write(ADDR_SUM_SHIFT, 32'h0);
    reg_write(ADDR_SEQ_START, 32'hDEAD_BEEF);
    reg_expect(ADDR_SEQ_START, 32'hDEAD_BEEF);
    reg_write(ADDR_SEQ_CONTROL, 32'hFFFF_FFF8);
    reg_expect(ADDR_SEQ_CONTROL, 32'h10);
    reg_write(ADDR_SEQ_CONTROL, 32'h0);
    reg_expect(ADDR_SEQ_CONTROL, 32'h0);
    reg_write(ADDR_TABLE_ADDR, 32'hFFFF_FFFF);
    reg_expect(ADDR_TABLE_ADDR, 32'h1FF);
    reg_write(ADDR_TABLE_DATA_LO, 32'h1234_5678);
    reg_expect(ADDR_TABLE_DATA_LO, 32'h1234_5678);
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, 32'h54454731);
    for (int i = 0; i < 5; i++) begin
      bit [14:0] unused[5] = '{15'h007, 15'h00F, 15'h016, 15'h0FF, 15'h7FFF};
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 0);
    end
    check_status();

    // Frames cut short, ended at once and with extra clocks
    reg_write(ADDR_SEQ_START, 32'h0000_1111, 40);
    reg_expect(ADDR_SEQ_START, 32'hDEAD_BEEF);
    reg_write(ADDR_SEQ_START, 32'h0000_2222, 47);
    reg_expect(ADDR_SEQ_START, 32'h0000_2222);
    spi_frame(0, ADDR_SEQ_START, 32'h0000_3333, data, 60);
    reg_expect(ADDR_SEQ_START, 32'h0000_3333);
    spi_frame(1, ADDR_SEQ_START, 0, data, 10);
    spi_frame(1, ADDR_SEQ_START, 0, data, 64);
    if (data != 32'h3333) fail($sformatf("read with extra clocks gave 0x%08h", data));

    // A stream with one echo
    adc_mode = ADC_SMALL;
    bring_up();
    wait_lock();
    check_sample_index();
    reg_write(ADDR_SEQ_CONTROL, SEQ_ARM);
    check_status();

    // Table 0 plays, table 1 is armed and taken at its END
    entries.delete();
    entries.push_back(set_entry(4'b0010, FIELD_GAIN, 16'h2000));
    entries.push_back(commit_entry(4'b0010, 100));
    entries.push_back(end_entry());
    load_table(1, entries);
    entries.delete();
    entries.push_back(set_entry(4'b0010, FIELD_DELAY, delay_value(7.75)));
    entries.push_back(set_entry(4'b0010, FIELD_GAIN, 16'h4000));
    entries.push_back(set_entry(4'b0010, FIELD_ENABLE, 1));
    entries.push_back(set_entry(4'b0001, FIELD_GAIN, 16'h6000));
    entries.push_back(commit_entry(4'b0011, 5000));
    entries.push_back(set_entry(4'b0010, FIELD_GAIN, 16'h7FFF));
    entries.push_back(commit_entry(4'b0010, 40));
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0);
    wait_cycles(300);
    check_status();
    reg_expect(ADDR_SEQ_POSITION, 32'h000, 32'h100);

    // Refused and accepted table writes while table 0 plays
    reg_write(ADDR_TABLE_ADDR, 32'h002);
    reg_write(ADDR_TABLE_DATA_LO, 32'h0000_8000);
    reg_write(ADDR_TABLE_DATA_HI, 32'h1260_0000);
    reg_expect(ADDR_TABLE_ADDR, 32'h002);
    check_status();
    reg_write(ADDR_TABLE_ADDR, 32'h1FF);
    reg_write(ADDR_TABLE_DATA_LO, 32'h0);
    reg_write(ADDR_TABLE_DATA_HI, 32'h0);
    reg_expect(ADDR_TABLE_ADDR, 32'h100);
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | 32'h10);
    reg_write(ADDR_SEQ_CONTROL, SEQ_ARM);
    check_status();
    wait_sample(seq_start_mirror + 5000 + 400);
    check_status();
    reg_expect(ADDR_SEQ_POSITION, 32'h100, 32'h100);

    // STOP between commits: the issued commit still lands, the next does not
    entries.delete();
    entries.push_back(set_entry(4'b0010, FIELD_GAIN, 16'h5000));
    entries.push_back(commit_entry(4'b0010, 2500));
    entries.push_back(set_entry(4'b0010, FIELD_GAIN, 16'h1000));
    entries.push_back(commit_entry(4'b0010, 40));
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0);
    wait_sample(seq_start_mirror + 1200);
    reg_write(ADDR_SEQ_CONTROL, SEQ_STOP);
    check_status();
    wait_sample(seq_start_mirror + 2500 + 300);
    check_status();

    // PLAY and STOP together, a late start, a short segment, W1C
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | SEQ_STOP);
    check_status();
    entries.delete();
    entries.push_back(end_entry());
    load_table(1, entries);
    reg_write(ADDR_SEQ_START, 32'h0000_0010);
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | 32'h10);
    wait_cycles(100);
    check_status();
    entries.delete();
    entries.push_back(set_entry(4'b0100, FIELD_DELAY, delay_value(1.25)));
    entries.push_back(set_entry(4'b0100, FIELD_GAIN, 16'h2000));
    entries.push_back(set_entry(4'b0100, FIELD_ENABLE, 1));
    entries.push_back(commit_entry(4'b0100, 5));
    entries.push_back(set_entry(4'b0100, FIELD_DELAY, delay_value(3.5)));
    entries.push_back(commit_entry(4'b0100, 300));
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0);
    ovr_spacing = 37;
    wait_sample(seq_start_mirror + 600);
    ovr_spacing = 0;
    wait_cycles(200);
    check_status();
    check_ovr_count();
    check_ovr_count_kept();
    reg_write(ADDR_STATUS, 32'h0000_00C0);
    check_status();
    reg_write(ADDR_STATUS, 32'h0000_0000);
    check_status();
    reg_write(ADDR_OVR_COUNT, 32'h0);
    check_ovr_count();
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status();
    check_sample_index();
  endtask

  // Each reset alone and together in mid-traffic, with a frame right after it.
  task automatic test_resets();
    bit [63:0] entries[$];
    bit [1:0] kinds[4] = '{2'b01, 2'b10, 2'b11, 2'b00};
    chip_reset();
    adc_mode = ADC_SMALL;
    motion_program(entries, 80, 6000);
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0);
    wait_lock();
    for (int i = 0; i < 4; i++) begin
      wait_sample(seq_start_mirror + 400 + 37 * i);
      if (kinds[i] == 0) begin
        chip_reset();
      end else begin
        soft_reset(kinds[i]);
      end
      reg_expect(ADDR_ID, 32'h54454731);
      reg_expect(ADDR_SEQ_START, (kinds[i] == 0) ? 0 : seq_start_mirror);
      check_status();
      play_table(0);
      wait_lock();
      wait_sample(seq_start_mirror + 200);
      check_status();
    end
    check_sample_index();
  endtask

  // ID reads whose request follows that of a core reset write by about 128 core cycles. Both
  // requests pass the same synchroniser, so a read up to 128 cycles behind is refused, and one
  // more than 130 cycles behind is served. The two cycles between are the synchroniser's
  // uncertainty and the cycle in which the write takes effect.
  task automatic reset_end_sweep();
    real distances[8] = '{127.7, 127.85, 127.95, 128.8, 129.6, 130.1, 130.5, 131.0};
    foreach (distances[i]) begin
      bit [31:0] data;
      real control_request;
      real distance;
      bit refused;
      reg_write(ADDR_CONTROL, 32'h1);
      control_request = edge_time[47];
      gap_ns = distances[i] * core_period - 660.0;
      spi_frame(1, ADDR_ID, 0, data);
      gap_ns = 100.0;
      distance = (edge_time[15] - control_request) / core_period;
      refused = data == 0;
      if (check.verbose) $display("core reset end: request %0.2f cycles after, %s", distance, refused ? "refused" : "served");
      if (refused) check.add_host_event(FLAG_SPI_REFUSED, edge_time[15], edge_time[15] + 300.0, 1);
      else if (data != 32'h54454731) fail($sformatf("ID reads 0x%08h near the end of a core reset", data));
      if (!refused && distance <= 128.0)
        fail($sformatf("read %0.2f core cycles after a core reset write is served", distance));
      if (refused && distance > 130.0)
        fail($sformatf("read %0.2f core cycles after a core reset write is refused", distance));
    end
    wait_lock();
  endtask

  // Minimum-length resets from varied states and at every phase of a transfer between clocks.
  task automatic test_sweep();
    bit [63:0] entries[$];
    chip_reset();
    adc_mode = ADC_SMALL;
    echo_program(entries, 3, 2.0, 0);
    entries.push_back(set_entry(4'b0001, FIELD_DELAY, delay_value(20.5)));
    entries.push_back(set_entry(4'b0001, FIELD_GAIN, 16'h3000));
    entries.push_back(set_entry(4'b0001, FIELD_ENABLE, 1));
    entries.push_back(commit_entry(4'b0001, 100));
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0);
    wait_lock();

    // Chip reset of minimum length, its start swept over a write frame and over the converter cycle
    for (int i = 0; i < 8; i++) begin
      fork
        begin
          bit [31:0] ignored;
          spi_frame(0, ADDR_SEQ_START, 32'h5555_0000 + i, ignored);
        end
        begin
          wait_ns(100.0 + 20.0 + 40.0 * (6 * i) + 1.3 * i);
          rst_n = 0;
          check.chip_reset_begin($realtime);
          #500.0;
          rst_n = 1;
          check.chip_reset_end($realtime);
          start_core_reset($realtime);
        end
      join
      spi_cs_n = 1;
      spi_sck = 0;
      #1000.0;
      seq_start_mirror = 0;
      table_lo_known = 0;
      reg_expect(ADDR_SEQ_START, 0);
      if (i % 4 == 3) begin
        play_table(0);
        wait_lock();
        wait_sample(seq_start_mirror + 150);
      end
    end

    // Soft resets, each followed by a frame whose start is swept across the pulse
    for (int i = 0; i < 9; i++) begin
      bit [1:0] which = 2'(1 + i % 3);
      dco_slip = 0.7 * i;
      wait_cycles(random_range(3, 40));
      soft_reset(which);
      gap_ns = 100.0 + 17.0 * i;
      reg_expect(ADDR_ID, 32'h54454731);
      gap_ns = 100.0;
      wait_lock();
      wait_cycles(100);
    end

    // End of the core reset pulse
    reset_end_sweep();

    // Converter reset written while its own pulse runs
    reg_write(ADDR_CONTROL, 32'h2);
    gap_ns = 0.0;
    reg_write(ADDR_CONTROL, 32'h2);
    gap_ns = 100.0;
    wait_lock();

    // Chip reset while a soft reset pulse runs
    reg_write(ADDR_CONTROL, 32'h3);
    chip_reset();
    play_table(0);
    wait_lock();
    wait_sample(seq_start_mirror + 150);
    check_status();
  endtask

  // Delay limits, clamps and saturation of the recursion at both ends.
  task automatic test_hazard();
    bit [63:0] entries[$];
    chip_reset();
    adc_mode = ADC_SMALL;
    echo_program(entries, 3, 2.0, 0);
    entries.push_back(set_entry(4'b0001, FIELD_DELAY, delay_value(2045.0)));
    entries.push_back(set_entry(4'b0001, FIELD_GAIN, 16'h6000));
    entries.push_back(set_entry(4'b0011, FIELD_ENABLE, 1));
    entries.push_back(set_entry(4'b0010, FIELD_DELAY, delay_value(1.5)));
    entries.push_back(set_entry(4'b0010, FIELD_GAIN, 16'h4000));
    entries.push_back(set_entry(4'b0100, FIELD_DELAY, delay_value(2046.0)));
    entries.push_back(set_entry(4'b0100, FIELD_ENABLE, 0));
    entries.push_back(commit_entry(4'b0111, 2300));
    // Run below 0 and above 2048, then hold
    entries.push_back(set_entry(4'b0010, FIELD_DELAY, delay_value(3.0)));
    entries.push_back(set_entry(4'b0010, FIELD_RATE, -48'sh7FFF_0000_0000));
    entries.push_back(set_entry(4'b0001, FIELD_DELAY, delay_value(2047.25)));
    entries.push_back(set_entry(4'b0001, FIELD_RATE, 48'sh4000_0000_0000));
    entries.push_back(set_entry(4'b0001, FIELD_ACCEL, 48'sh0100_0000_0000));
    entries.push_back(commit_entry(4'b0011, 600));
    // A new rate alone keeps the hold
    entries.push_back(set_entry(4'b0011, FIELD_RATE, 0));
    entries.push_back(set_entry(4'b0011, FIELD_ACCEL, 0));
    entries.push_back(commit_entry(4'b0011, 300));
    // A new delay clears it
    entries.push_back(set_entry(4'b0001, FIELD_DELAY, delay_value(1000.375)));
    entries.push_back(set_entry(4'b0010, FIELD_DELAY, delay_value(2.5)));
    entries.push_back(commit_entry(4'b0011, 300));
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0);
    wait_lock();
    wait_sample(seq_start_mirror + 1500);
    check_status();
    reg_write(ADDR_STATUS, 32'h0000_F000);
    wait_cycles(200);
    check_status();
    wait_sample(seq_start_mirror + 2300 + 700);
    reg_write(ADDR_STATUS, 32'h0000_F000);
    wait_cycles(100);
    check_status();
    wait_sample(seq_start_mirror + 2300 + 900 + 400);
    reg_write(ADDR_STATUS, 32'h0000_F000);
    wait_cycles(150);
    check_status();
  endtask

  // core_clk stopped in mid-stream, right after a chip reset so that the FIFO pointers still run
  // from their reset values.
  task automatic clock_stop();
    bit [63:0] entries[$];
    bit [31:0] data;
    real stopped;
    real resumed;
    chip_reset();
    adc_mode = ADC_SMALL;
    echo_program(entries, 0, 4.25, 0);
    entries.push_back(set_entry(4'b0100, FIELD_DELAY, delay_value(37.625)));
    entries.push_back(set_entry(4'b0100, FIELD_PHASE, 48'h5000_0000_0000));
    entries.push_back(set_entry(4'b0100, FIELD_GAIN, 16'h7000));
    entries.push_back(set_entry(4'b0100, FIELD_ENABLE, 1));
    entries.push_back(commit_entry(4'b0100, 100));
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0);
    wait_lock();
    wait_sample(seq_start_mirror + 300);
    check_status();

    // Stop for about 3 us, with a read frame that the core cannot answer
    @(negedge core_clk);
    core_clock_held = 1;
    stopped = $realtime;
    check.core_clock_stop();
    wait_ns(400.0);
    spi_frame(1, ADDR_ID, 0, data);
    if (data != 0 && data != 32'h54454731) fail($sformatf("ID read with core_clk stopped returns 0x%08h", data));
    wait_ns(400.0);
    core_clock_held = 0;
    resumed = $realtime;
    check.core_clock_start();
    check.add_host_event(FLAG_RX_OVERFLOW, stopped, resumed + 1000.0, 1);
    check.add_host_event(FLAG_TX_UNDERRUN, stopped, resumed + 1000.0, 1);
    wait_ns(1200.0);
    if (check.stop_zeros < 200)
      fail($sformatf("%0d DAC codes of 0 over %0.0f ns with core_clk stopped", check.stop_zeros, resumed - stopped));
    reg_expect(ADDR_ID, 32'h54454731);
    check_status();

    // A core reset brings the stream back at its latency, with no new FIFO flags
    soft_reset(2'b01);
    wait_lock();
    wait_sample(sample_now() + 300);
    check_status();
    reg_write(ADDR_STATUS, 32'h0000_001C);
    wait_cycles(100);
    check_status();
    check_sample_index();
  endtask

  // Farrow overshoot, mixer and summer saturation, offset saturation.
  task automatic test_overflow();
    bit [63:0] entries[$];
    clock_stop();
    chip_reset();
    adc_mode = ADC_SMALL;
    echo_program(entries, 3, 2.0, 0);
    entries.push_back(set_entry(4'b0111, FIELD_DELAY, delay_value(9.5)));
    entries.push_back(set_entry(4'b1111, FIELD_PHASE, 48'h2000_0000_0000));
    entries.push_back(set_entry(4'b1111, FIELD_GAIN, 16'hFFFF));
    entries.push_back(set_entry(4'b0111, FIELD_ENABLE, 1));
    entries.push_back(commit_entry(4'b1111, 200));
    entries.push_back(set_entry(4'b0101, FIELD_FREQ, 48'h0100_0000_0000));
    entries.push_back(commit_entry(4'b0101, 300));
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0);
    wait_lock();
    adc_mode = ADC_CLIPPED;
    wait_sample(seq_start_mirror + 700);
    for (int s = 1; s <= 7; s += 3) begin
      reg_write(ADDR_SUM_SHIFT, s);
      wait_cycles(300);
    end
    adc_mode = ADC_RANDOM;
    reg_write(ADDR_RX_OFFSET, 32'h8000_7FF0);
    wait_cycles(300);
    reg_write(ADDR_RX_OFFSET, 32'h7FFF_8001);
    reg_write(ADDR_SUM_SHIFT, 0);
    wait_cycles(300);
    reg_write(ADDR_RX_OFFSET, 0);
    soft_reset(2'b10);
    wait_lock();
    wait_cycles(300);
    check_status();
  endtask

  // Commits at exact samples from many clock phases, a kept delay after a converter reset, and
  // lengthened segments.
  task automatic phase_round(int index);
    dco_slip = 0.85 * (index % 10) + 0.37;
    soft_reset(2'b10);
    wait_lock();
    play_table(0);
    wait_sample(seq_start_mirror + 700);
    check_status();
    reg_write(ADDR_STATUS, 32'h0000_0080);
  endtask

  task automatic test_commit(int rounds);
    bit [63:0] entries[$];
    chip_reset();
    adc_mode = ADC_SMALL;
    echo_program(entries, 3, 2.0, 0);
    entries.push_back(end_entry());
    load_table(1, entries);
    reg_write(ADDR_SEQ_START, check.safe_start(check.cycles(4600.0) + 48));
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | 32'h10);
    wait_lock();

    // Segments of 40 and 2 samples, lengthened to 2E+16
    entries.delete();
    entries.push_back(set_entry(4'b0001, FIELD_DELAY, delay_value(30.125)));
    entries.push_back(set_entry(4'b0001, FIELD_GAIN, 16'h6000));
    entries.push_back(set_entry(4'b0001, FIELD_ENABLE, 1));
    entries.push_back(commit_entry(4'b0001, 40));
    entries.push_back(set_entry(4'b0001, FIELD_PHASE, 48'h4000_0000_0000));
    entries.push_back(commit_entry(4'b0001, 2));
    entries.push_back(set_entry(4'b0001, FIELD_GAIN, 16'h2000));
    entries.push_back(jump_entry(9));
    entries.push_back(set_entry(4'b0001, FIELD_GAIN, 16'h7000));
    entries.push_back(commit_entry(4'b0001, 25));
    entries.push_back(set_entry(4'b0001, FIELD_RATE, 48'sh0800_0000_0000));
    entries.push_back(commit_entry(4'b0001, 200));
    entries.push_back(set_entry(4'b0001, FIELD_RATE, 0));
    entries.push_back(commit_entry(4'b0001, 100));
    entries.push_back(set_entry(4'b0001, FIELD_DELAY, delay_value(500.0)));
    entries.push_back(commit_entry(4'b0001, 32'h7FFF_FFFF));
    entries.push_back(end_entry());
    load_table(0, entries);
    for (int i = 0; i < rounds; i++) phase_round(i);

    // Written delay cut off by a converter reset, then a table that sets only the acceleration
    entries.delete();
    entries.push_back(set_entry(4'b0001, FIELD_ACCEL, 48'sh0400_0000_0000));
    entries.push_back(commit_entry(4'b0001, 0));
    entries.push_back(set_entry(4'b0001, FIELD_ACCEL, 0));
    entries.push_back(commit_entry(4'b0001, 400));
    entries.push_back(end_entry());
    load_table(1, entries);
    soft_reset(2'b10);
    wait_lock();
    reg_write(ADDR_SEQ_START, check.safe_start(check.cycles(4600.0) + 48));
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | 32'h10);
    wait_sample(seq_start_mirror + 800);
    check_status();

    // Overrange counts saturate at 0xFFFF
    reg_write(ADDR_OVR_COUNT, 0);
    ovr_spacing = 1;
    wait_sample(sample_now() + 65600);
    check_ovr_count();
    ovr_spacing = 0;
    wait_cycles(100);
    check_ovr_count();
    reg_write(ADDR_OVR_COUNT, 0);
    wait_cycles(100);
    check_ovr_count();
    check_status();
  endtask

  // 10 MHz converter clock after a converter reset, same latency in periods.
  task automatic test_slow();
    bit [63:0] entries[$];
    chip_reset();
    adc_mode = ADC_SMALL;
    motion_program(entries, 60, 900);
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0);
    wait_lock();
    wait_sample(seq_start_mirror + 200);
    dco_period = 100.0;
    check.period = 100.0;
    soft_reset(2'b10);
    wait_lock();
    play_table(0);
    wait_sample(seq_start_mirror + 1100);
    test_commit_slow();
    check_status();
  endtask

  task automatic test_commit_slow();
    bit [63:0] entries[$];
    entries.push_back(set_entry(4'b0101, FIELD_ENABLE, 0));
    entries.push_back(set_entry(4'b0010, FIELD_DELAY, delay_value(12.5)));
    entries.push_back(set_entry(4'b0010, FIELD_RATE, 0));
    entries.push_back(set_entry(4'b0010, FIELD_ACCEL, 0));
    entries.push_back(set_entry(4'b0010, FIELD_FREQ, 0));
    entries.push_back(set_entry(4'b0010, FIELD_RAMP, 0));
    entries.push_back(set_entry(4'b0010, FIELD_GAIN, 16'h3000));
    entries.push_back(set_entry(4'b0010, FIELD_ENABLE, 1));
    entries.push_back(commit_entry(4'b0111, 3));
    entries.push_back(set_entry(4'b0010, FIELD_PHASE, 48'h8000_0000_0000));
    entries.push_back(commit_entry(4'b0010, 31));
    entries.push_back(end_entry());
    load_table(1, entries);
    for (int i = 0; i < 3; i++) begin
      dco_slip = 13.0 * i + 2.1;
      soft_reset(2'b10);
      wait_lock();
      reg_write(ADDR_SEQ_START, check.safe_start(check.cycles(4600.0) + 8));
      reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | 32'h10);
      wait_sample(seq_start_mirror + 120);
    end
  endtask

  // Replay of the reference model's vector set.
  task automatic test_cases();
    bit [63:0] entries[$];
    int mismatches = 0;
    $readmemh("tests/cases/four_targets_info.hex", case_info);
    $readmemh("tests/cases/four_targets_spi.hex", case_program);
    $readmemh("tests/cases/four_targets_adc.hex", case_adc);
    $readmemh("tests/cases/four_targets_dac.hex", case_dac);
    case_first = case_info[1];
    case_count = case_info[2];
    if (case_count > 16384 || case_info[3] > 512) fail("vector set larger than the testbench arrays");
    if (case_info[0] != teg_pkg::FRAC_W)
      fail($sformatf("vector set made with FRAC_W %0d, RTL has %0d", case_info[0], teg_pkg::FRAC_W));
    chip_reset();

    // Align first: a short echo on target 0, then back to its reset state
    adc_mode = ADC_SMALL;
    entries.push_back(set_entry(4'b0001, FIELD_GAIN, 16'h8000));
    entries.push_back(set_entry(4'b0001, FIELD_ENABLE, 1));
    entries.push_back(commit_entry(4'b0001, 0));
    entries.push_back(set_entry(4'b0001, FIELD_ENABLE, 0));
    entries.push_back(set_entry(4'b0001, FIELD_GAIN, 0));
    entries.push_back(commit_entry(4'b0001, 300));
    entries.push_back(end_entry());
    load_table(0, entries);
    play_table(0, 0);
    wait_lock();
    adc_mode = ADC_ZERO;
    wait_sample(seq_start_mirror + 400);
    if (sample_now() + 2100 > case_first) fail("alignment took too long for the vector set");
    adc_mode = ADC_CASE;

    // Host host_program
    for (int i = 0; i < int'(case_info[3]); i++) begin
      bit [3:0] command = case_program[i][95:92];
      bit [14:0] address = case_program[i][78:64];
      bit [31:0] mask = case_program[i][63:32];
      bit [31:0] value = case_program[i][31:0];
      if (command == 0) break;
      case (command)
        1: reg_write(address, value);
        2: reg_expect(address, value, mask);
        3: wait_sample(value + 1);
        default: fail($sformatf("host_program line %0d has command %0d", i, command));
      endcase
    end

    // Expected words from the vector set, beside the bench's own model
    while (check.locked != null && adc_cycle < check.locked.start + check.locked_latency + case_first + case_count + 2) begin
      @(posedge dac_clk);
      if (reset_acted && check.locked != null) begin
        int k = adc_cycle - check.locked.start - check.locked_latency;
        if (k >= case_first && k < case_first + case_count) begin
          bit [31:0] line = case_dac[k - case_first];
          if (dac_i != line[11:0] || dac_q != line[27:16]) begin
            mismatches++;
            if (mismatches <= 5)
              fail($sformatf("vector output %0d: DAC I %0d Q %0d, vector set I %0d Q %0d", k, $signed(dac_i),
                             $signed(dac_q), $signed(line[11:0]), $signed(line[27:16])));
          end
        end
      end
    end
    if (mismatches > 0) fail($sformatf("%0d DAC words differ from the vector set", mismatches));
  endtask

  // PLAY after STOP while the COMMIT issued before the STOP is outstanding: a late start, a start
  // on time at c' + 2, and held PLAYs that STOP and each reset cancel. The new play's first COMMIT
  // goes to target 2, which stays disabled, so that its SETs wait in targets 0 and 1 for 300 samples
  // after c' while the outputs are still known after a late start.
  function automatic void stopped_program(ref bit [63:0] entries[$], input int round, input int unsigned wait_count);
    entries.delete();
    entries.push_back(set_entry(4'b0001, FIELD_DELAY, delay_value(4.5 + round)));
    entries.push_back(set_entry(4'b0001, FIELD_GAIN, 16'h6000));
    entries.push_back(set_entry(4'b0011, FIELD_ENABLE, 1));
    entries.push_back(set_entry(4'b0010, FIELD_DELAY, delay_value(30.25)));
    entries.push_back(set_entry(4'b0010, FIELD_GAIN, 16'h4000));
    entries.push_back(set_entry(4'b0011, FIELD_PHASE, 0));
    entries.push_back(commit_entry(4'b0011, 100));
    entries.push_back(set_entry(4'b0001, FIELD_GAIN, 16'h7000 - 16'h1000 * round));
    entries.push_back(set_entry(4'b0010, FIELD_PHASE, 48'h2000_0000_0000 + 48'h1000_0000_0000 * round));
    entries.push_back(commit_entry(4'b0011, wait_count));
    entries.push_back(set_entry(4'b0011, FIELD_ENABLE, 0));
    entries.push_back(commit_entry(4'b0011, 40));
    entries.push_back(end_entry());
  endfunction

  task automatic stop_round(int round, int unsigned wait_count, output int unsigned outstanding);
    bit [63:0] entries[$];
    stopped_program(entries, round, wait_count);
    load_table(0, entries);
    stop_with_commit(wait_count, outstanding);
  endtask

  // Table 0 as loaded, stopped between its two commits. The PLAY starts at once, so SEQ_HELD
  // stays 0.
  task automatic stop_with_commit(int unsigned wait_count, output int unsigned outstanding);
    play_table(0);
    check_status();
    wait_lock();
    outstanding = seq_start_mirror + 100 + wait_count;
    wait_sample(seq_start_mirror + 100 + 400);
    reg_write(ADDR_SEQ_CONTROL, SEQ_STOP);
    check_status();
  endtask

  task automatic held_play();
    reg_write(ADDR_SEQ_START, sample_now() + 600);
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | 32'h10);
    check_status();
  endtask

  // STATUS and SAMPLE_INDEX in turn through the start of a held PLAY. One STATUS read is placed
  // with its edge 15 at offset ns from the pin time of sample c', just outside the window in
  // which the bench expects the start. A frame takes about 280 core cycles and the bench knows
  // SAMPLE_INDEX to within about 30 cycles only, so no read can be placed at the start cycle,
  // and SEQ_HELD falling a few cycles early or late goes unseen. The order of the accesses is
  // exact: SEQ_HELD reads 1 only before any SAMPLE_INDEX past c', and once it reads 0 it stays
  // 0 with SEQ_PLAYING 1 and SAMPLE_INDEX reads past c'.
  task automatic poll_held_start(int unsigned commit_sample, real offset);
    real lead = gap_ns + 620.0;         // frame start to edge 15
    int highs = 0;
    int lows = 0;
    bit passed = 0;
    for (int slot = -2; slot <= 3 && lows < 2; slot++) begin
      real due = sample_time(commit_sample) + offset + 4800.0 * slot - lead;
      if (due < $realtime) fail("testbench: STATUS poll behind its schedule");
      else #(due - $realtime);
      check_status();
      if (last_refused) fail("testbench: STATUS read refused during a held PLAY");
      if (check.verbose)
        $display("[%0t] held PLAY: STATUS 0x%08h, edge 15 at %0.1f ns from sample c', expected SEQ_HELD %0d", $time,
                 status_read, edge_time[15] - sample_time(commit_sample), held_expected(edge_time[15], edge_time[15] + 5.0 * core_period));
      if (status_read[20]) begin
        if (lows > 0) fail("STATUS.SEQ_HELD rises again after the held PLAY has started");
        if (passed) fail($sformatf("STATUS.SEQ_HELD reads 1 after SAMPLE_INDEX %0d, past c' %0d", index_read, commit_sample));
        highs++;
      end else begin
        if (highs == 0) fail("STATUS.SEQ_HELD reads 0 before the held PLAY has started");
        lows++;
      end
      if (!status_read[17]) fail("STATUS.SEQ_PLAYING reads 0 around the start of a held PLAY");
      if (lows == 2) break;
      check_sample_index();
      if (check.verbose) $display("[%0t] held PLAY: SAMPLE_INDEX %0d, c' %0d", $time, index_read, commit_sample);
      if (int'(index_read - commit_sample) > 0) passed = 1;
      if (lows > 0 && int'(index_read - commit_sample) <= 0)
        fail($sformatf("STATUS.SEQ_HELD read 0 before SAMPLE_INDEX passed c' %0d (it reads %0d)", commit_sample, index_read));
    end
    if (highs < 2 || lows < 2)
      fail($sformatf("STATUS.SEQ_HELD read 1 in %0d and then 0 in %0d reads around c' %0d, expected at least 2 of each",
                     highs, lows, commit_sample));
  endtask

  task automatic test_stop_play();
    bit [63:0] entries[$];
    int unsigned outstanding;
    chip_reset();
    adc_mode = ADC_SMALL;

    // Late start: SEQ_START lies before c'
    stop_round(0, 8000, outstanding);
    entries.push_back(set_entry(4'b0001, FIELD_DELAY, delay_value(12.375)));
    entries.push_back(set_entry(4'b0001, FIELD_GAIN, 16'h2800));
    entries.push_back(set_entry(4'b0011, FIELD_PHASE, 48'h6000_0000_0000));
    entries.push_back(commit_entry(4'b0100, 300));
    entries.push_back(set_entry(4'b0010, FIELD_GAIN, 16'h1800));
    entries.push_back(commit_entry(4'b0011, 1200));
    entries.push_back(end_entry());
    load_table(1, entries);
    reg_write(ADDR_SEQ_START, sample_now() + 600);
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | 32'h10);

    // Held: playing at entry 0, the table refuses writes, a second PLAY is ignored
    check_status();
    reg_expect(ADDR_SEQ_POSITION, 32'h100);
    reg_write(ADDR_TABLE_ADDR, 32'h106);
    reg_write(ADDR_TABLE_DATA_HI, 32'h0);
    reg_expect(ADDR_TABLE_ADDR, 32'h106);
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY);
    check_status();
    poll_held_start(outstanding, 290.0);
    wait_sample(outstanding + 300 + 1200 + 200);
    check_status();
    reg_write(ADDR_STATUS, 32'h0000_01C0);

    // On time at c' + 2, from a SEQ_START written while the PLAY is held
    stop_round(1, 3000, outstanding);
    reg_write(ADDR_SEQ_START, sample_now() + 600);
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | 32'h10);
    reg_write(ADDR_SEQ_START, outstanding + 2);
    check_status();
    poll_held_start(outstanding, -40.0);
    wait_sample(outstanding + 300 + 1200 + 200);
    check_status();

    // STOP cancels a held PLAY
    stop_round(2, 3000, outstanding);
    held_play();
    check_status();
    reg_write(ADDR_SEQ_CONTROL, SEQ_STOP);
    check_status();
    wait_sample(outstanding + 600);
    check_status();
    reg_expect(ADDR_SEQ_POSITION, 32'h100);

    // Each reset cancels a held PLAY
    stop_with_commit(3000, outstanding);
    held_play();
    soft_reset(2'b01);
    reg_expect(ADDR_ID, 32'h54454731);
    check_status();
    stop_with_commit(3000, outstanding);
    held_play();
    soft_reset(2'b10);
    check_status();
    stop_with_commit(3000, outstanding);
    held_play();
    chip_reset();
    check_status();

    // A COMMIT of 2^31 samples or more is waited out in full in every partition: the gain
    // set before it stays unloaded, and a PLAY after STOP is held behind it.
    entries.delete();
    for (int t = 0; t < 4; t++) begin
      entries.push_back(set_entry(1 << t, FIELD_DELAY, delay_value(3.5 + 7.0 * t)));
      entries.push_back(set_entry(1 << t, FIELD_GAIN, 16'h1800 + 16'h0800 * t));
      entries.push_back(set_entry(1 << t, FIELD_PHASE, 48'h1000_0000_0000 * t));
    end
    entries.push_back(set_entry(4'b1111, FIELD_ENABLE, 1));
    entries.push_back(commit_entry(4'b1111, 100));
    entries.push_back(set_entry(4'b1111, FIELD_GAIN, 16'h7000));
    entries.push_back(commit_entry(4'b1111, 32'h8000_0011));
    entries.push_back(set_entry(4'b1111, FIELD_ENABLE, 0));
    entries.push_back(commit_entry(4'b1111, 40));
    entries.push_back(end_entry());
    load_table(0, entries);
    stop_with_commit(32'h8000_0011, outstanding);
    held_play();
    wait_sample(sample_now() + 4000);
    check_status();
    reg_expect(ADDR_SEQ_POSITION, 32'h100);
    reg_write(ADDR_SEQ_CONTROL, SEQ_STOP);
    check_status();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "resets": test_resets();
      "sweep": test_sweep();
      "hazard": test_hazard();
      "overflow": test_overflow();
      "commit": test_commit(10);
      "slow": test_slow();
      "cases": test_cases();
      "stop_play": test_stop_play();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // WATCHDOG
  initial begin
    #(test_name == "slow" ? 3.0e6 : 1.5e6);
    $display("BENCH FAIL watchdog at %0t in test %s", $time, test_name);
    $finish;
  end

  initial begin
    #1;
    // POWER-UP
    // Asynchronous resets act on their edge in simulation. One pulse before the test
    // raises the reset synchronisers, so that every later assertion reaches the
    // registers behind them as a falling edge, whatever state they start in.
    rst_n = 0;
    #200;
    rst_n = 1;
    #(6 * dco_period + 6 * core_period);
    run_test();
    errors += check.errors;
    $display("test %s: %0d DAC words compared, %0d of them known, %0d stream alignments, %0d SPI frames", test_name,
             check.compared, check.compared_known, check.locks, frames);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
