// Transmit FIFO, fixed-latency launch to the DAC and the forwarded DAC clock.
module teg_tx (
  input  logic        scan_en,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        restart,
  input  logic        sum_valid,
  input  logic [11:0] sum_i,
  input  logic [11:0] sum_q,
  output logic        overflow_event,
  output logic        underrun_event,

  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        adc_go,           // synchronised stream-go
  output logic [11:0] dac_i,
  output logic [11:0] dac_q,
  output logic        dac_clk
);

  // LAUNCH DELAY
  // Output k pops L_TX adc_dco cycles after sample k is written on the receive
  // side. The worst transit in core_clk cycles is three for the pointer
  // synchroniser, two in the receive path, the partition, four in the summer and
  // one for the write. Two adc_dco periods for the write pointer's synchroniser
  // and the cycle of the receive write come on top, and two periods are margin.
  // With a partition latency of 11 this gives 23, and 28 at the limit of 16.
  localparam int CORE_TRANSIT = 10 + teg_pkg::LATENCY;
  localparam int TRANSIT_NS_X10 = CORE_TRANSIT * 85 + 200;
  localparam int L_TX = (TRANSIT_NS_X10 + 99) / 100 + 1 + 2;
  localparam int COUNT_W = $clog2(L_TX + 1);

  // TRANSMIT FIFO
  logic        write;
  logic        fifo_full;
  logic [23:0] fifo_word;
  logic        fifo_empty;
  logic        due;

  assign write = sum_valid & ~restart;

  teg_cdc_fifo #(
    .DEPTH(32),
    .WIDTH(24)
  ) u_fifo (
    .scan_en (scan_en),
    .wr_clk  (core_clk),
    .wr_rst_n(core_rst_n),
    .wr_en   (write),
    .wr_data ({sum_i, sum_q}),
    .wr_full (fifo_full),
    .rd_clk  (adc_clk),
    .rd_rst_n(adc_rst_n),
    .rd_flush(~adc_go),
    .rd_en   (due),
    .rd_data (fifo_word),
    .rd_empty(fifo_empty)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= write & fifo_full;
    end
  end

  // LAUNCH COUNTER
  // The counter starts in the adc_dco cycle in which stream-go arrives, the
  // same cycle in which the receive side writes sample 0.
  logic [COUNT_W-1:0] count;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      count <= '0;
    end else if (!adc_go) begin
      count <= '0;
    end else if (!due) begin
      count <= count + 1'b1;
    end
  end

  assign due = adc_go && count == COUNT_W'(L_TX);

  // LAUNCH REGISTERS
  // Code 0 goes out before output 0 is due, during a reset and on an underrun.
  logic underrun;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      dac_i <= '0;
      dac_q <= '0;
    end else if (due && !fifo_empty) begin
      dac_i <= fifo_word[23:12];
      dac_q <= fifo_word[11:0];
    end else begin
      dac_i <= '0;
      dac_q <= '0;
    end
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      underrun <= 1'b0;
    end else if (!adc_go) begin
      underrun <= 1'b0;
    end else if (due && fifo_empty) begin
      underrun <= 1'b1;
    end
  end

  // UNDERRUN CROSSING
  // The core side stops writing as soon as a reset starts, while stream-go
  // takes up to three adc_dco periods to fall when its synchroniser resolves
  // late, so an underrun can appear in that gap. Such a rise is dropped while
  // restart is high.
  logic underrun_sync;
  logic underrun_seen;

  teg_sync u_underrun_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (underrun),
    .q    (underrun_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      underrun_seen <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      underrun_seen <= underrun_sync;
      underrun_event <= underrun_sync & ~underrun_seen & ~restart;
    end
  end

  // FORWARDED CLOCK
  // dac_clk is the inverted adc_dco, delayed so that the launch registers'
  // data sit inside the DAC's window.
  teg_clock_delay u_dac_clock_delay (
    .clk_in (~adc_clk),
    .clk_out(dac_clk)
  );

endmodule
