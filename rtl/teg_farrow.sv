// Cubic Lagrange interpolation of one channel by Horner's rule in the fractional delay.
module teg_farrow
  import teg_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [4:0]               stage_valid,  // valid bit ahead of each register stage
  input  logic [3:0][SAMPLE_W-1:0] window,  // x[b+1], x[b], x[b-1], x[b-2] from the top
  input  logic [FRAC_W-1:0]        fraction,
  output logic [FARROW_W-1:0]      result
);

  localparam int COEF_W = 20;
  localparam int HORNER_W = 21;
  localparam int PRODUCT_W = HORNER_W + FRAC_W + 1;
  localparam int SCALED_W = HORNER_W + 16;

  // STAGE CLOCKS
  logic coefficient_clk;
  logic square_clk;
  logic linear_clk;
  logic constant_clk;
  logic result_clk;

  teg_clock_gate u_gate_coefficients (
    .clk        (clk),
    .enable     (stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk  (coefficient_clk)
  );

  teg_clock_gate u_gate_square (
    .clk        (clk),
    .enable     (stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  teg_clock_gate u_gate_linear (
    .clk        (clk),
    .enable     (stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk  (linear_clk)
  );

  teg_clock_gate u_gate_constant (
    .clk        (clk),
    .enable     (stage_valid[3]),
    .test_enable(scan_en),
    .gated_clk  (constant_clk)
  );

  teg_clock_gate u_gate_result (
    .clk        (clk),
    .enable     (stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  // COEFFICIENTS
  // Six times the Lagrange coefficients, so every weight is an integer.
  logic signed [COEF_W-1:0] tap_early;  // x[b-2]
  logic signed [COEF_W-1:0] tap_before;  // x[b-1]
  logic signed [COEF_W-1:0] tap_centre;  // x[b]
  logic signed [COEF_W-1:0] tap_after;  // x[b+1]
  logic signed [COEF_W-1:0] linear;
  logic signed [COEF_W-1:0] square;
  logic signed [COEF_W-1:0] cubic;

  assign tap_early = COEF_W'(signed'(window[0]));
  assign tap_before = COEF_W'(signed'(window[1]));
  assign tap_centre = COEF_W'(signed'(window[2]));
  assign tap_after = COEF_W'(signed'(window[3]));

  assign linear = COEF_W'(6) * tap_before - COEF_W'(3) * tap_centre - COEF_W'(2) * tap_after - tap_early;
  assign square = COEF_W'(3) * (tap_after + tap_before) - COEF_W'(6) * tap_centre;
  assign cubic = tap_early - tap_after + COEF_W'(3) * (tap_centre - tap_before);

  logic signed [COEF_W-1:0] linear_coef;
  logic signed [COEF_W-1:0] square_coef;
  logic signed [COEF_W-1:0] cubic_coef;
  logic [3:0][SAMPLE_W-1:0] centre;
  logic [2:0][FRAC_W-1:0]   mu;

  always_ff @(posedge coefficient_clk) begin
    linear_coef <= linear;
    square_coef <= square;
    cubic_coef <= cubic;
    centre[0] <= tap_centre[SAMPLE_W-1:0];
    mu[0] <= fraction;
  end

  // HORNER STEPS
  // Each step adds the next coefficient above the fraction bits before the floor shift,
  // which gives the same result as adding it after the shift and keeps the sum inside
  // the multiplier's adder tree. mu is unsigned and gets a zero sign bit.
  logic signed [PRODUCT_W-1:0] mu_wide [3];
  logic signed [PRODUCT_W-1:0] square_product;
  logic signed [PRODUCT_W-1:0] linear_product;
  logic signed [PRODUCT_W-1:0] constant_product;
  logic signed [HORNER_W-1:0]  square_sum;
  logic signed [HORNER_W-1:0]  linear_sum;
  logic signed [HORNER_W-1:0]  constant_sum;
  logic signed [COEF_W-1:0]    linear_hold;

  assign mu_wide[0] = PRODUCT_W'(mu[0]);
  assign mu_wide[1] = PRODUCT_W'(mu[1]);
  assign mu_wide[2] = PRODUCT_W'(mu[2]);

  assign square_product = PRODUCT_W'(cubic_coef) * mu_wide[0] + (PRODUCT_W'(square_coef) <<< FRAC_W);

  always_ff @(posedge square_clk) begin
    square_sum <= HORNER_W'(square_product >>> FRAC_W);
    linear_hold <= linear_coef;
    centre[1] <= centre[0];
    mu[1] <= mu[0];
  end

  assign linear_product = PRODUCT_W'(square_sum) * mu_wide[1] + (PRODUCT_W'(linear_hold) <<< FRAC_W);

  always_ff @(posedge linear_clk) begin
    linear_sum <= HORNER_W'(linear_product >>> FRAC_W);
    centre[2] <= centre[1];
    mu[2] <= mu[1];
  end

  assign constant_product = PRODUCT_W'(linear_sum) * mu_wide[2];

  always_ff @(posedge constant_clk) begin
    constant_sum <= HORNER_W'(constant_product >>> FRAC_W);
    centre[3] <= centre[2];
  end

  // SCALE BY ONE SIXTH
  // 10923 / 2^16 stands for 1/6, rounded half up. The centre tap joins the same sum.
  logic signed [SCALED_W-1:0] scaled;

  assign scaled = SCALED_W'(constant_sum) * SCALED_W'(10923) + (SCALED_W'(signed'(centre[3])) <<< 16) + SCALED_W'(32768);

  always_ff @(posedge result_clk) begin
    result <= FARROW_W'(scaled >>> 16);
  end

endmodule
