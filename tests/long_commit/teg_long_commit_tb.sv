// Chip bench for a COMMIT whose count W reaches 2^31 or more, seen only at the chip's pins.
`timescale 1ns / 1ps

module teg_long_commit_tb;

  // REGISTER MAP
  localparam bit [14:0] ADDR_ID = 15'h000;
  localparam bit [14:0] ADDR_STATUS = 15'h002;
  localparam bit [14:0] ADDR_SAMPLE_INDEX = 15'h006;
  localparam bit [14:0] ADDR_SEQ_CONTROL = 15'h010;
  localparam bit [14:0] ADDR_SEQ_START = 15'h011;
  localparam bit [14:0] ADDR_SEQ_POSITION = 15'h012;
  localparam bit [14:0] ADDR_TABLE_ADDR = 15'h013;
  localparam bit [14:0] ADDR_TABLE_DATA_LO = 15'h014;
  localparam bit [14:0] ADDR_TABLE_DATA_HI = 15'h015;

  localparam bit [31:0] SEQ_PLAY = 32'h01;
  localparam bit [31:0] SEQ_STOP = 32'h02;
  localparam bit [31:0] SEQ_TABLE_1 = 32'h10;

  localparam bit [31:0] STICKY_MASK = 32'h0000_F1FF;
  localparam int STREAM_RUNNING = 16;
  localparam int SEQ_PLAYING = 17;
  localparam int SEQ_TABLE = 18;
  localparam int SEQ_ARMED = 19;
  localparam int SEQ_HELD = 20;

  localparam bit [3:0] OPCODE_END = 4'd0;
  localparam bit [3:0] OPCODE_SET = 4'd1;
  localparam bit [3:0] OPCODE_COMMIT = 4'd2;
  localparam bit [3:0] FIELD_DELAY = 4'd0;
  localparam bit [3:0] FIELD_GAIN = 4'd6;
  localparam bit [3:0] FIELD_ENABLE = 4'd7;
  // Every entry addresses all four targets, because a fault in one partition must still
  // move the sum at the DAC pins.
  localparam bit [3:0] TARGETS = 4'b1111;
  localparam int TARGET_COUNT = 4;

  localparam int ADC_I = 400;
  localparam int ADC_Q = -240;
  localparam int GAIN_FIRST = 'h7000;
  localparam int GAIN_LONG = 'h1000;
  localparam int GAIN_AFTER = 'h5000;
  localparam int GAIN_HELD = 'h3000;

  localparam int START_AHEAD = 800;
  localparam int FIRST_WAIT = 100;
  localparam int AFTER_WAIT = 50;
  localparam int SPAN = 4000;
  localparam int STOP_AFTER = 300;
  localparam int ERROR_LIMIT = 20;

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
  real core_period;
  bit [31:0] long_count;
  bit stop_run;
  int errors;
  int reported;

  function automatic void fail(string text);
    errors++;
    reported++;
    if (reported <= ERROR_LIMIT) $display("[%0t] ERROR %s", $time, text);
  endfunction

  // The ADC words never change, so they need no timing against adc_dco.
  initial begin
    core_clk = 0;
    adc_dco = 0;
    rst_n = 1;
    spi_sck = 0;
    spi_cs_n = 0;
    spi_mosi = 0;
    adc_i = 12'(ADC_I);
    adc_q = 12'(ADC_Q);
    adc_i_ovr = 0;
    adc_q_ovr = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    errors = 0;
    reported = 0;
    long_count = 0;
    stop_run = $test$plusargs("stop");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.5;
    if (!$value$plusargs("long=%h", long_count)) fail("no +long=<count in hex> given");
    // The SPI frame reset acts on the rising edge of the select, so it rises once here.
    #1;
    spi_cs_n = 1;
  end

  // CLOCKS
  initial begin
    #1.3;
    forever begin
      #(core_period / 2.0) core_clk = 1;
      #(core_period / 2.0) core_clk = 0;
    end
  end

  int adc_cycle;
  initial adc_cycle = 0;

  initial begin
    #3.0;
    forever begin
      adc_dco = 1;
      adc_cycle++;
      #5.0 adc_dco = 0;
      #5.0;
    end
  end

  // EXPECTED ECHO
  // Delay 2.0 and phase 0 give the phasor (32767, 101), the table's half-step offset.
  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic bit [23:0] echo_word(int gain);
    longint x_i = longint'(ADC_I) * 16;
    longint x_q = longint'(ADC_Q) * 16;
    longint mixed_i = x_i * 32767 - x_q * 101;
    longint mixed_q = x_i * 101 + x_q * 32767;
    longint rounded_i = (mixed_i + 16384) >>> 15;
    longint rounded_q = (mixed_q + 16384) >>> 15;
    longint out_i = saturate((rounded_i * gain + 16384) >>> 15, 16);
    longint out_q = saturate((rounded_q * gain + 16384) >>> 15, 16);
    longint code_i = saturate((TARGET_COUNT * out_i + 8) >>> 4, 12);
    longint code_q = saturate((TARGET_COUNT * out_q + 8) >>> 4, 12);
    return {12'(code_q), 12'(code_i)};
  endfunction

  bit [23:0] echo_expected;
  initial echo_expected = echo_word(GAIN_FIRST);

  // DAC MONITOR
  // Every word is 0 until the first commit lands and the gain 0x7000 echo after it. A run of
  // equal wrong words is reported once, so that the register errors still show.
  bit watching;
  bit echo_seen;
  real echo_time;
  int echo_cycle;
  int echo_words;
  int wrong_words;
  bit [23:0] wrong_word;
  initial begin
    watching = 0;
    echo_seen = 0;
    echo_time = 0.0;
    echo_cycle = 0;
    echo_words = 0;
    wrong_words = 0;
    wrong_word = 0;
  end

  always @(posedge dac_clk) begin
    if (watching) begin
      if ($isunknown({dac_q, dac_i})) begin
        fail($sformatf("unknown DAC bits: dac_i %b dac_q %b", dac_i, dac_q));
      end else if (echo_seen) begin
        if ({dac_q, dac_i} == echo_expected) begin
          wrong_words = 0;
        end else if (wrong_words == 0 || {dac_q, dac_i} != wrong_word) begin
          fail($sformatf("DAC word %0d after the first commit's echo reads I %0d Q %0d, expected I %0d Q %0d",
                         echo_words, $signed(dac_i), $signed(dac_q), $signed(echo_expected[11:0]),
                         $signed(echo_expected[23:12])));
          wrong_words = 1;
          wrong_word = {dac_q, dac_i};
        end else begin
          errors++;
          wrong_words++;
        end
        echo_words++;
      end else if ({dac_q, dac_i} == echo_expected) begin
        $display("[%0t] first commit's echo: I %0d Q %0d", $time, $signed(dac_i), $signed(dac_q));
        echo_seen = 1;
        echo_time = $realtime;
        echo_cycle = adc_cycle;
        echo_words = 1;
      end else if ({dac_q, dac_i} != 0) begin
        fail($sformatf("DAC reads I %0d Q %0d before the first commit's echo", $signed(dac_i), $signed(dac_q)));
      end
    end
  end

  // SPI HOST
  real edge_time[56];
  int edge_cycle[56];

  task automatic spi_frame(bit read, bit [14:0] address, bit [31:0] data, output bit [31:0] result);
    bit [47:0] bits = {read, address, data};
    int total = read ? 56 : 48;
    result = 0;
    #100.0;
    spi_cs_n = 0;
    for (int e = 0; e < total; e++) begin
      spi_mosi = (e < 48) ? bits[47 - e] : 1'b0;
      #20.0;
      if (read && e >= 24) result[55 - e] = spi_miso;
      spi_sck = 1;
      edge_time[e] = $realtime;
      edge_cycle[e] = adc_cycle;
      #20.0;
      spi_sck = 0;
    end
    #20.0;
    spi_cs_n = 1;
    spi_mosi = 0;
  endtask

  task automatic reg_write(bit [14:0] address, bit [31:0] data);
    bit [31:0] ignored;
    spi_frame(0, address, data, ignored);
  endtask

  task automatic reg_read(bit [14:0] address, output bit [31:0] data);
    spi_frame(1, address, 0, data);
    if ($isunknown(data)) fail($sformatf("register 0x%03h reads unknown bits %b", address, data));
  endtask

  task automatic reg_expect(bit [14:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  // TABLES
  function automatic bit [63:0] entry(bit [3:0] opcode, bit [3:0] field, bit [47:0] value);
    return {opcode, TARGETS, field, 4'h0, value};
  endfunction

  task automatic load_table(bit table_select, bit [63:0] entries[$]);
    reg_write(ADDR_TABLE_ADDR, {23'h0, table_select, 8'h00});
    foreach (entries[i]) begin
      reg_write(ADDR_TABLE_DATA_LO, entries[i][31:0]);
      reg_write(ADDR_TABLE_DATA_HI, entries[i][63:32]);
    end
  endtask

  // STATUS AND POSITION
  // The held PLAY is of table 0, and table 1 plays otherwise.
  task automatic check_status(bit held);
    bit [31:0] data;
    reg_read(ADDR_STATUS, data);
    if ((data & STICKY_MASK) != 0) fail($sformatf("STATUS has sticky flags set: 0x%08h", data));
    if (!data[STREAM_RUNNING]) fail($sformatf("STATUS.STREAM_RUNNING reads 0 (STATUS 0x%08h)", data));
    if (!data[SEQ_PLAYING]) fail($sformatf("STATUS.SEQ_PLAYING reads 0 (STATUS 0x%08h)", data));
    if (data[SEQ_ARMED]) fail($sformatf("STATUS.SEQ_ARMED reads 1 (STATUS 0x%08h)", data));
    if (data[SEQ_HELD] != held) fail($sformatf("STATUS.SEQ_HELD reads %0d, expected %0d (STATUS 0x%08h)", data[SEQ_HELD], held, data));
    if (data[SEQ_TABLE] == held) fail($sformatf("STATUS.SEQ_TABLE reads %0d, expected %0d (STATUS 0x%08h)", data[SEQ_TABLE], !held, data));
  endtask

  // SAMPLE_INDEX must keep pace with adc_dco between reads.
  bit [31:0] last_index;
  int last_index_cycle;
  int index_reads;
  initial index_reads = 0;

  task automatic check_index();
    bit [31:0] data;
    int advance;
    reg_read(ADDR_SAMPLE_INDEX, data);
    if (index_reads > 0) begin
      advance = int'(data - last_index) - (edge_cycle[15] - last_index_cycle);
      if (advance < -4 || advance > 4)
        fail($sformatf("SAMPLE_INDEX moves from %0d to %0d over %0d adc_dco periods", last_index, data,
                       edge_cycle[15] - last_index_cycle));
    end
    last_index = data;
    last_index_cycle = edge_cycle[15];
    index_reads++;
  endtask

  int position_reads;
  initial position_reads = 0;

  // Position, STATUS and SAMPLE_INDEX in turn for a span of samples.
  task automatic watch_span(int from_cycle, bit held, bit [31:0] position);
    while (adc_cycle - from_cycle < SPAN) begin
      reg_expect(ADDR_SEQ_POSITION, position, "SEQ_POSITION");
      position_reads++;
      check_status(held);
      check_index();
    end
  endtask

  // RUN
  task automatic run();
    bit [63:0] entries[$];
    bit [31:0] index;
    bit [31:0] status;
    int unsigned start;
    real first_commit_due;
    int play_cycle;

    // Chip reset
    rst_n = 0;
    #500.0;
    rst_n = 1;
    watching = 1;
    #1000.0;
    reg_expect(ADDR_ID, 32'h5445_4731, "ID");

    // Tables
    entries.push_back(entry(OPCODE_SET, FIELD_GAIN, 48'(GAIN_FIRST)));
    entries.push_back(entry(OPCODE_SET, FIELD_ENABLE, 48'h1));
    entries.push_back(entry(OPCODE_SET, FIELD_DELAY, 48'h0040_0000_0000));
    entries.push_back(entry(OPCODE_COMMIT, 4'h0, 48'(FIRST_WAIT)));
    entries.push_back(entry(OPCODE_SET, FIELD_GAIN, 48'(GAIN_LONG)));
    entries.push_back(entry(OPCODE_COMMIT, 4'h0, {16'h0, long_count}));
    entries.push_back(entry(OPCODE_SET, FIELD_GAIN, 48'(GAIN_AFTER)));
    entries.push_back(entry(OPCODE_COMMIT, 4'h0, 48'(AFTER_WAIT)));
    entries.push_back(entry(OPCODE_END, 4'h0, 48'h0));
    load_table(1, entries);
    if (stop_run) begin
      entries.delete();
      entries.push_back(entry(OPCODE_SET, FIELD_GAIN, 48'(GAIN_HELD)));
      entries.push_back(entry(OPCODE_COMMIT, 4'h0, 48'h0));
      entries.push_back(entry(OPCODE_END, 4'h0, 48'h0));
      load_table(0, entries);
    end

    // Play table 1
    // The position read lands about 640 samples after the SAMPLE_INDEX read, which keeps it
    // clear of both the PLAY write and SEQ_START.
    reg_read(ADDR_SAMPLE_INDEX, index);
    if (index == 0) fail("SAMPLE_INDEX reads 0 after the stream start");
    start = index + START_AHEAD;
    first_commit_due = edge_time[15] + real'(START_AHEAD + FIRST_WAIT) * 10.0;
    reg_write(ADDR_SEQ_START, start);
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | SEQ_TABLE_1);
    reg_expect(ADDR_SEQ_POSITION, 32'h100, "SEQ_POSITION before SEQ_START");
    check_status(0);

    // First commit
    // The echo of sample c0 leaves the DAC pins within the 36-period latency bound, and the
    // SAMPLE_INDEX read places c0 to within a few periods.
    while (!echo_seen && $realtime < first_commit_due + 1000.0) @(posedge adc_dco);
    if (!echo_seen) begin
      fail($sformatf("no echo at gain 0x%04h on the DAC pins by %0t", GAIN_FIRST, $realtime));
      return;
    end
    if (echo_time < first_commit_due - 150.0 || echo_time > first_commit_due + 450.0)
      fail($sformatf("first echo at %0t, sample %0d is due at the ADC pins at %0t", echo_time, start + FIRST_WAIT,
                     first_commit_due));
    repeat (40) @(posedge adc_dco);

    // Long commit waits
    if (!stop_run) begin
      watch_span(echo_cycle, 0, 32'h106);
      return;
    end

    // Held PLAY
    while (adc_cycle - echo_cycle < STOP_AFTER) @(posedge adc_dco);
    reg_write(ADDR_SEQ_CONTROL, SEQ_STOP);
    reg_read(ADDR_STATUS, status);
    if (status[SEQ_PLAYING] || status[SEQ_HELD])
      fail($sformatf("STATUS reads 0x%08h after STOP, expected SEQ_PLAYING and SEQ_HELD 0", status));
    reg_expect(ADDR_SEQ_POSITION, 32'h106, "SEQ_POSITION after STOP");
    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY);
    play_cycle = adc_cycle;
    watch_span(play_cycle, 1, 32'h000);
  endtask

  // WATCHDOG
  initial begin
    #400.0e3;
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

  string mode;

  initial begin
    // POWER-UP
    // One reset pulse first, so that the reset synchronisers see a falling edge later.
    #1;
    rst_n = 0;
    #200;
    rst_n = 1;
    #(60.0 + 6.0 * core_period);
    if (errors == 0) run();
    if (stop_run) mode = "STOP and a held PLAY";
    else mode = "play running on";
    $display("long commit 0x%08h, %s: %0d echo words held, %0d SEQ_POSITION reads", long_count, mode, echo_words,
             position_reads);
    if (echo_words < SPAN) fail($sformatf("only %0d echo words checked, expected %0d", echo_words, SPAN));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
