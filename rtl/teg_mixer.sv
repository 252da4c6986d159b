// Complex rotation by the NCO phasor, then gain, rounding and saturation to 16 bits.
module teg_mixer
  import teg_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic [1:0]          stage_valid,  // valid bits of the samples, then of the products
  input  logic [FARROW_W-1:0] farrow_i,
  input  logic [FARROW_W-1:0] farrow_q,
  input  logic [SAMPLE_W-1:0] cosine,
  input  logic [SAMPLE_W-1:0] sine,
  input  logic [GAIN_W-1:0]   gain,  // two cycles after the samples
  input  logic                target_enable,  // with the gain
  output logic [SAMPLE_W-1:0] mixed_i,
  output logic [SAMPLE_W-1:0] mixed_q
);

  localparam int MIX_W = FARROW_W + SAMPLE_W + 1;
  localparam int ROUND_W = MIX_W - 15;
  localparam int GAINED_W = ROUND_W + GAIN_W + 1;
  localparam int SCALED_W = GAINED_W - 15;

  // STAGE CLOCKS
  logic product_clk;
  logic rounding_clk;

  teg_clock_gate u_gate_products (
    .clk        (clk),
    .enable     (stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  teg_clock_gate u_gate_rounding (
    .clk        (clk),
    .enable     (stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (rounding_clk)
  );

  // ROTATE
  // The four products are registered before they are summed, because two of them and
  // the sum do not fit one cycle.
  localparam int PRODUCT_W = FARROW_W + SAMPLE_W;

  logic signed [PRODUCT_W-1:0] sample_i;
  logic signed [PRODUCT_W-1:0] sample_q;
  logic signed [PRODUCT_W-1:0] phasor_cosine;
  logic signed [PRODUCT_W-1:0] phasor_sine;
  logic signed [PRODUCT_W-1:0] i_cosine;
  logic signed [PRODUCT_W-1:0] q_sine;
  logic signed [PRODUCT_W-1:0] i_sine;
  logic signed [PRODUCT_W-1:0] q_cosine;
  logic signed [MIX_W-1:0]     rotated_i;
  logic signed [MIX_W-1:0]     rotated_q;
  logic signed [ROUND_W-1:0]   round_i;
  logic signed [ROUND_W-1:0]   round_q;

  assign sample_i = PRODUCT_W'(signed'(farrow_i));
  assign sample_q = PRODUCT_W'(signed'(farrow_q));
  assign phasor_cosine = PRODUCT_W'(signed'(cosine));
  assign phasor_sine = PRODUCT_W'(signed'(sine));

  always_ff @(posedge product_clk) begin
    i_cosine <= sample_i * phasor_cosine;
    q_sine <= sample_q * phasor_sine;
    i_sine <= sample_i * phasor_sine;
    q_cosine <= sample_q * phasor_cosine;
  end

  assign rotated_i = MIX_W'(i_cosine) - MIX_W'(q_sine) + MIX_W'(16384);
  assign rotated_q = MIX_W'(i_sine) + MIX_W'(q_cosine) + MIX_W'(16384);

  always_ff @(posedge rounding_clk) begin
    round_i <= ROUND_W'(rotated_i >>> 15);
    round_q <= ROUND_W'(rotated_q >>> 15);
  end

  // GAIN
  logic signed [GAINED_W-1:0] gain_wide;
  logic signed [GAINED_W-1:0] gained_i;
  logic signed [GAINED_W-1:0] gained_q;
  logic signed [SCALED_W-1:0] scaled_i;
  logic signed [SCALED_W-1:0] scaled_q;

  assign gain_wide = GAINED_W'(gain);
  assign gained_i = GAINED_W'(round_i) * gain_wide + GAINED_W'(16384);
  assign gained_q = GAINED_W'(round_q) * gain_wide + GAINED_W'(16384);
  assign scaled_i = SCALED_W'(gained_i >>> 15);
  assign scaled_q = SCALED_W'(gained_q >>> 15);

  // SATURATE
  localparam logic [SAMPLE_W-1:0] MOST_POSITIVE = {1'b0, {(SAMPLE_W - 1){1'b1}}};
  localparam logic [SAMPLE_W-1:0] MOST_NEGATIVE = {1'b1, {(SAMPLE_W - 1){1'b0}}};

  logic in_range_i;
  logic in_range_q;

  assign in_range_i = (&scaled_i[SCALED_W-1:SAMPLE_W-1]) | ~(|scaled_i[SCALED_W-1:SAMPLE_W-1]);
  assign in_range_q = (&scaled_q[SCALED_W-1:SAMPLE_W-1]) | ~(|scaled_q[SCALED_W-1:SAMPLE_W-1]);

  always_comb begin
    if (!target_enable) begin
      mixed_i = '0;
    end else if (in_range_i) begin
      mixed_i = scaled_i[SAMPLE_W-1:0];
    end else if (scaled_i[SCALED_W-1]) begin
      mixed_i = MOST_NEGATIVE;
    end else begin
      mixed_i = MOST_POSITIVE;
    end
  end

  always_comb begin
    if (!target_enable) begin
      mixed_q = '0;
    end else if (in_range_q) begin
      mixed_q = scaled_q[SAMPLE_W-1:0];
    end else if (scaled_q[SCALED_W-1]) begin
      mixed_q = MOST_NEGATIVE;
    end else begin
      mixed_q = MOST_POSITIVE;
    end
  end

endmodule
