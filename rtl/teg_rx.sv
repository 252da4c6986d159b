// ADC capture, receive FIFO and DC offset removal.
module teg_rx (
  input  logic        scan_en,

  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        adc_go,           // synchronised stream-go
  input  logic [11:0] adc_i,
  input  logic        adc_i_ovr,
  input  logic [11:0] adc_q,
  input  logic        adc_q_ovr,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        restart,
  input  logic [15:0] offset_i,
  input  logic [15:0] offset_q,
  output logic        sample_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        i_ovr_event,
  output logic        q_ovr_event,
  output logic        overflow_event
);

  localparam int WORD_W = 26;

  // CAPTURE
  // The lanes are sampled on the falling edge and taken over on the next
  // rising edge.
  logic [WORD_W-1:0] captured;
  logic [WORD_W-1:0] held;
  logic              fifo_full;
  logic              overflow;

  always_ff @(negedge adc_clk) begin
    captured <= {adc_i_ovr, adc_i, adc_q_ovr, adc_q};
  end

  always_ff @(posedge adc_clk) begin
    held <= captured;
  end

  // OVERFLOW FLAG
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      overflow <= 1'b0;
    end else if (!adc_go) begin
      overflow <= 1'b0;
    end else if (fifo_full) begin
      overflow <= 1'b1;
    end
  end

  // RECEIVE FIFO
  // The core side reads whenever a word is waiting and drops the words read
  // during restart. Draining one word at a time keeps the read pointer
  // Gray-coded, so the converter side never sees a false full.
  logic [WORD_W-1:0] fifo_word;
  logic              fifo_empty;

  teg_cdc_fifo #(
    .DEPTH(8),
    .WIDTH(WORD_W)
  ) u_fifo (
    .scan_en (scan_en),
    .wr_clk  (adc_clk),
    .wr_rst_n(adc_rst_n),
    .wr_en   (adc_go),
    .wr_data (held),
    .wr_full (fifo_full),
    .rd_clk  (core_clk),
    .rd_rst_n(core_rst_n),
    .rd_flush(1'b0),
    .rd_en   (1'b1),
    .rd_data (fifo_word),
    .rd_empty(fifo_empty)
  );

  // WORD REGISTER
  logic              word_valid;
  logic [WORD_W-1:0] word;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ~restart & ~fifo_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    word <= fifo_word;
  end

  // OFFSET COPY
  // The offset register sits in the north band, far from this column, so the
  // subtraction takes a local copy. A write reaches the samples one cycle later.
  logic [15:0] offset_copy_i;
  logic [15:0] offset_copy_q;

  always_ff @(posedge core_clk) begin
    offset_copy_i <= offset_i;
    offset_copy_q <= offset_q;
  end

  // OFFSET AND SATURATION
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic        [15:0] limited_i;
  logic        [15:0] limited_q;

  assign difference_i = {word[24], word[24:13], 4'b0000} - {offset_copy_i[15], offset_copy_i};
  assign difference_q = {word[11], word[11:0], 4'b0000} - {offset_copy_q[15], offset_copy_q};

  always_comb begin
    limited_i = difference_i[15:0];
    if (difference_i[16] != difference_i[15]) begin
      limited_i = {difference_i[16], {15{~difference_i[16]}}};
    end
  end

  always_comb begin
    limited_q = difference_q[15:0];
    if (difference_q[16] != difference_q[15]) begin
      limited_q = {difference_q[16], {15{~difference_q[16]}}};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      i_ovr_event <= 1'b0;
      q_ovr_event <= 1'b0;
    end else begin
      sample_valid <= word_valid & ~restart;
      i_ovr_event <= word_valid & ~restart & word[25];
      q_ovr_event <= word_valid & ~restart & word[12];
    end
  end

  always_ff @(posedge core_clk) begin
    sample_i <= limited_i;
    sample_q <= limited_q;
  end

  // OVERFLOW CROSSING
  logic overflow_sync;
  logic overflow_seen;

  teg_sync u_overflow_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (overflow),
    .q    (overflow_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_seen <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow_event <= overflow_sync & ~overflow_seen;
    end
  end

endmodule
