// One moving target: delay line, trajectory, Farrow interpolator, NCO and mixer.
module teg_target
  import teg_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [SAMPLE_W-1:0] in_i,
  input  logic [SAMPLE_W-1:0] in_q,
  input  logic                flush,
  input  logic                par_sel,
  input  logic                par_wr,
  input  logic [3:0]          par_field,
  input  logic [PARAM_W-1:0]  par_data,
  input  logic                par_commit,
  output logic                out_valid,
  output logic [SAMPLE_W-1:0] out_i,
  output logic [SAMPLE_W-1:0] out_q,
  output logic                hazard,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                scan_in,
  output logic                scan_out
);

  // Scan chains are stitched by the flow, and test_mode has no use inside the partition.
  assign scan_out = 1'b0;

  // STAGE NUMBERS
  // Stage 0 holds the input registers. The taps leave the read registers in stage 2, the
  // Farrow result is registered into stage 7 with the phasor, and stage 9 applies the gain.
  localparam int STAGE_TAPS = 2;
  localparam int STAGE_PHASOR = 6;
  localparam int STAGE_GAIN = 9;

  // INPUT REGISTERS
  logic                sample_valid_in;
  logic                flush_in;
  logic [SAMPLE_W-1:0] sample_i;
  logic [SAMPLE_W-1:0] sample_q;
  logic                par_sel_in;
  logic                par_wr_in;
  logic                par_commit_in;
  logic [3:0]          par_field_in;
  logic [PARAM_W-1:0]  par_data_in;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_in <= 1'b0;
      flush_in <= 1'b0;
      par_sel_in <= 1'b0;
      par_wr_in <= 1'b0;
      par_commit_in <= 1'b0;
    end else begin
      sample_valid_in <= in_valid;
      flush_in <= flush;
      par_sel_in <= par_sel;
      par_wr_in <= par_wr;
      par_commit_in <= par_commit;
    end
  end

  always_ff @(posedge core_clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
    par_field_in <= par_field;
    par_data_in <= par_data;
  end

  // A sample that arrives with flush is dropped.
  logic sample_valid;

  assign sample_valid = sample_valid_in & ~flush_in;

  // TRAJECTORY
  logic [POINTER_W-1:0]     delay_integer;
  logic [FRAC_W-1:0]        delay_fraction;
  logic                     delay_hazard;
  logic [PHASE_INDEX_W-1:0] phase_index;
  logic [GAIN_W-1:0]        sample_gain;
  logic                     sample_enable;
  logic [1:0]               window_step;
  logic                     borrow_possible;
  logic                     delay_commit;

  teg_trajectory u_trajectory (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .flush          (flush_in),
    .par_sel        (par_sel_in),
    .par_wr         (par_wr_in),
    .par_field      (par_field_in),
    .par_data       (par_data_in),
    .par_commit     (par_commit_in),
    .delay_integer  (delay_integer),
    .delay_fraction (delay_fraction),
    .delay_hazard   (delay_hazard),
    .phase_index    (phase_index),
    .sample_gain    (sample_gain),
    .sample_enable  (sample_enable),
    .window_step    (window_step),
    .borrow_possible(borrow_possible),
    .delay_commit   (delay_commit)
  );

  // DELAY LINE
  logic [3:0][SAMPLE_W-1:0] window_i;
  logic [3:0][SAMPLE_W-1:0] window_q;

  teg_delay_line u_delay_line (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .flush          (flush_in),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .delay_integer  (delay_integer),
    .window_step    (window_step),
    .borrow_possible(borrow_possible),
    .delay_commit   (delay_commit),
    .window_i       (window_i),
    .window_q       (window_q)
  );

  // SIDE PIPELINES
  // Valid bits take the reset and the flush. The rest travel as plain data beside them.
  logic [STAGE_GAIN:1]                      valid_stage;
  logic [STAGE_GAIN:1]                      hazard_stage;
  logic [STAGE_TAPS:1][FRAC_W-1:0]          fraction_stage;
  logic [STAGE_PHASOR:1][PHASE_INDEX_W-1:0] phase_stage;
  logic [STAGE_GAIN:1][GAIN_W-1:0]          gain_stage;
  logic [STAGE_GAIN:1]                      enable_stage;
  logic [STAGE_GAIN:1]                      valid_before;  // valid bit of the stage before
  logic [STAGE_GAIN:1]                      side_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else if (flush_in) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGE_GAIN-1:1], sample_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    hazard_stage <= {hazard_stage[STAGE_GAIN-1:1], delay_hazard};
  end

  // A stage of side data loads only when the stage before holds a valid sample.
  assign valid_before = {valid_stage[STAGE_GAIN-1:1], sample_valid};

  for (genvar stage = 1; stage <= STAGE_GAIN; stage++) begin : g_side
    teg_clock_gate u_gate_side (
      .clk        (core_clk),
      .enable     (valid_before[stage]),
      .test_enable(scan_en),
      .gated_clk  (side_clk[stage])
    );
  end

  always_ff @(posedge side_clk[1]) begin
    fraction_stage[1] <= delay_fraction;
    phase_stage[1] <= phase_index;
    gain_stage[1] <= sample_gain;
    enable_stage[1] <= sample_enable;
  end

  for (genvar stage = 2; stage <= STAGE_GAIN; stage++) begin : g_side_data
    always_ff @(posedge side_clk[stage]) begin
      gain_stage[stage] <= gain_stage[stage-1];
      enable_stage[stage] <= enable_stage[stage-1];
    end

    if (stage <= STAGE_TAPS) begin : g_fraction
      always_ff @(posedge side_clk[stage]) begin
        fraction_stage[stage] <= fraction_stage[stage-1];
      end
    end

    if (stage <= STAGE_PHASOR) begin : g_phase
      always_ff @(posedge side_clk[stage]) begin
        phase_stage[stage] <= phase_stage[stage-1];
      end
    end
  end

  // INTERPOLATION
  logic [FARROW_W-1:0] farrow_i;
  logic [FARROW_W-1:0] farrow_q;

  teg_farrow u_farrow_i (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .stage_valid(valid_stage[STAGE_PHASOR:STAGE_TAPS]),
    .window     (window_i),
    .fraction   (fraction_stage[STAGE_TAPS]),
    .result     (farrow_i)
  );

  teg_farrow u_farrow_q (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .stage_valid(valid_stage[STAGE_PHASOR:STAGE_TAPS]),
    .window     (window_q),
    .fraction   (fraction_stage[STAGE_TAPS]),
    .result     (farrow_q)
  );

  // DOPPLER AND GAIN
  logic [SAMPLE_W-1:0] cosine;
  logic [SAMPLE_W-1:0] sine;
  logic [SAMPLE_W-1:0] mixed_i;
  logic [SAMPLE_W-1:0] mixed_q;

  teg_nco u_nco (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .stage_valid(valid_stage[STAGE_PHASOR]),
    .phase_index(phase_stage[STAGE_PHASOR]),
    .cosine     (cosine),
    .sine       (sine)
  );

  teg_mixer u_mixer (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .stage_valid  (valid_stage[STAGE_GAIN-1:STAGE_PHASOR+1]),
    .farrow_i     (farrow_i),
    .farrow_q     (farrow_q),
    .cosine       (cosine),
    .sine         (sine),
    .gain         (gain_stage[STAGE_GAIN]),
    .target_enable(enable_stage[STAGE_GAIN]),
    .mixed_i      (mixed_i),
    .mixed_q      (mixed_q)
  );

  // OUTPUT REGISTERS
  // The output words hold between samples. hazard is high only with out_valid. The gate
  // is open during reset like those of the trajectory.
  logic output_clk;

  teg_clock_gate u_gate_output (
    .clk        (core_clk),
    .enable     (valid_stage[STAGE_GAIN] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= mixed_i;
      out_q <= mixed_q;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hazard <= 1'b0;
    end else if (flush_in) begin
      out_valid <= 1'b0;
      hazard <= 1'b0;
    end else begin
      out_valid <= valid_stage[STAGE_GAIN];
      hazard <= valid_stage[STAGE_GAIN] & hazard_stage[STAGE_GAIN];
    end
  end

endmodule
