// Soft reset pulses and the stream start sequence in core_clk.
module teg_stream (
  input  logic core_clk,
  input  logic rst_n,
  input  logic core_reset_write,       // CONTROL[0] written with 1
  input  logic converter_reset_write,  // CONTROL[1] written with 1
  input  logic sample_valid,
  output logic restart,
  output logic core_reset_active,
  output logic stream_go,
  output logic stream_running
);

  // Restart is the reset pulse followed by a hold of 32 cycles. The hold is
  // needed because stream-go can take three adc_dco periods (300 ns at 10 MHz)
  // to fall on the converter side, and words written until then must be
  // drained before the stream starts. The core reset pulse is 128 cycles
  // (1.09 us), longer than the shortest gap from the CONTROL write to the request
  // of a read on edge 15 (about 0.74 us at 25 MHz), so a read that follows at once
  // is refused and flagged. A write's request on edge 47 comes after the pulse.
  localparam int HOLD_CYCLES = 32;
  localparam int CONVERTER_PULSE_CYCLES = 32;
  localparam int CORE_PULSE_CYCLES = 128;
  localparam int COUNT_WIDTH = $clog2(CORE_PULSE_CYCLES + HOLD_CYCLES);

  logic [COUNT_WIDTH-1:0] remaining;
  logic                   reset_write;

  assign reset_write = core_reset_write | converter_reset_write;

  // RESET PULSE AND HOLD
  // The chip reset leaves the core reset sequence behind it.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
      remaining <= COUNT_WIDTH'(CORE_PULSE_CYCLES + HOLD_CYCLES - 1);
    end else if (core_reset_write) begin
      restart <= 1'b1;
      remaining <= COUNT_WIDTH'(CORE_PULSE_CYCLES + HOLD_CYCLES - 1);
    end else if (converter_reset_write) begin
      restart <= 1'b1;
      remaining <= COUNT_WIDTH'(CONVERTER_PULSE_CYCLES + HOLD_CYCLES - 1);
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end else begin
      restart <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_active <= 1'b1;
    end else if (core_reset_write) begin
      core_reset_active <= 1'b1;
    end else if (remaining == COUNT_WIDTH'(HOLD_CYCLES)) begin
      core_reset_active <= 1'b0;
    end
  end

  // STREAM GO
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_go <= 1'b0;
      stream_running <= 1'b0;
    end else begin
      stream_go <= ~restart & ~reset_write;
      stream_running <= ~restart & ~reset_write & (stream_running | sample_valid);
    end
  end

endmodule
