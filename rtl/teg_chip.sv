// Peregrine-TEG chip: pad ring, clocks and resets, data path, control and four targets.
module teg_chip (
  input  logic [11:0] adc_i,
  input  logic        adc_i_ovr,
  input  logic [11:0] adc_q,
  input  logic        adc_q_ovr,
  input  logic        adc_dco,
  output wire  [11:0] dac_i,
  output wire  [11:0] dac_q,
  output wire         dac_clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output wire  [3:0]  scan_out
);

  // INPUT PADS
  // The pad pin of an input pad is an inout. Each port reaches it through a
  // plain net, because simulators refuse an input port on an inout pin.
  wire        adc_i_ovr_pin;
  wire        adc_q_ovr_pin;
  wire        adc_dco_pin;
  wire        core_clk_pin;
  wire        rst_n_pin;
  wire        spi_sck_pin;
  wire        spi_cs_n_pin;
  wire        spi_mosi_pin;
  wire        test_mode_pin;
  wire        scan_en_pin;

  assign adc_i_ovr_pin = adc_i_ovr;
  assign adc_q_ovr_pin = adc_q_ovr;
  assign adc_dco_pin = adc_dco;
  assign core_clk_pin = core_clk;
  assign rst_n_pin = rst_n;
  assign spi_sck_pin = spi_sck;
  assign spi_cs_n_pin = spi_cs_n;
  assign spi_mosi_pin = spi_mosi;
  assign test_mode_pin = test_mode;
  assign scan_en_pin = scan_en;

  logic [11:0] adc_i_core;
  logic        adc_i_ovr_core;
  logic [11:0] adc_q_core;
  logic        adc_q_ovr_core;
  logic        adc_dco_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        spi_sck_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [3:0]  scan_in_core;

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_pad_adc
    wire adc_i_pin;
    wire adc_q_pin;

    assign adc_i_pin = adc_i[bit_index];
    assign adc_q_pin = adc_q[bit_index];

    sg13g2_IOPadIn u_pad_adc_i (.pad(adc_i_pin), .p2c(adc_i_core[bit_index]));
    sg13g2_IOPadIn u_pad_adc_q (.pad(adc_q_pin), .p2c(adc_q_core[bit_index]));
  end

  sg13g2_IOPadIn u_pad_adc_i_ovr (.pad(adc_i_ovr_pin), .p2c(adc_i_ovr_core));
  sg13g2_IOPadIn u_pad_adc_q_ovr (.pad(adc_q_ovr_pin), .p2c(adc_q_ovr_core));
  sg13g2_IOPadIn u_pad_adc_dco   (.pad(adc_dco_pin),   .p2c(adc_dco_core));
  sg13g2_IOPadIn u_pad_core_clk  (.pad(core_clk_pin),  .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n_pin),     .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_spi_sck   (.pad(spi_sck_pin),   .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n  (.pad(spi_cs_n_pin),  .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi  (.pad(spi_mosi_pin),  .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode_pin), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en_pin),   .p2c(scan_en_core));

  for (genvar chain = 0; chain < 4; chain++) begin : g_pad_scan_in
    wire scan_in_pin;

    assign scan_in_pin = scan_in[chain];

    sg13g2_IOPadIn u_pad_scan_in (.pad(scan_in_pin), .p2c(scan_in_core[chain]));
  end

  // OUTPUT PADS
  logic [11:0] dac_i_core;
  logic [11:0] dac_q_core;
  logic        dac_clk_core;
  logic        spi_miso_core;
  logic [3:0]  scan_out_core;

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_pad_dac
    sg13g2_IOPadOut30mA u_pad_dac_i (.pad(dac_i[bit_index]), .c2p(dac_i_core[bit_index]));
    sg13g2_IOPadOut30mA u_pad_dac_q (.pad(dac_q[bit_index]), .c2p(dac_q_core[bit_index]));
  end

  sg13g2_IOPadOut30mA u_pad_dac_clk  (.pad(dac_clk),  .c2p(dac_clk_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));

  // Scan chains are stitched after synthesis, which rewires these pads.
  assign scan_out_core = '0;

  for (genvar chain = 0; chain < 4; chain++) begin : g_pad_scan_out
    sg13g2_IOPadOut16mA u_pad_scan_out (.pad(scan_out[chain]), .c2p(scan_out_core[chain]));
  end

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  // CLOCKS
  // In shift mode the adc_dco and spi_sck trees run from the core_clk pad.
  logic adc_clk;
  logic spi_clk;

  teg_clock_mux u_adc_clock_mux (
    .clk_func (adc_dco_core),
    .clk_test (core_clk_core),
    .test_mode(test_mode_core),
    .clk_out  (adc_clk)
  );

  teg_clock_mux u_spi_clock_mux (
    .clk_func (spi_sck_core),
    .clk_test (core_clk_core),
    .test_mode(test_mode_core),
    .clk_out  (spi_clk)
  );

  // RESETS
  logic core_rst_n;
  logic adc_rst_n;

  teg_reset_sync u_core_reset_sync (
    .clk       (core_clk_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .rst_sync_n(core_rst_n)
  );

  teg_reset_sync u_adc_reset_sync (
    .clk       (adc_clk),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .rst_sync_n(adc_rst_n)
  );

  // STREAM START
  logic core_reset_write;
  logic converter_reset_write;
  logic restart;
  logic core_reset_active;
  logic stream_go;
  logic stream_running;
  logic adc_go;
  logic sample_valid;

  teg_stream u_stream (
    .core_clk             (core_clk_core),
    .rst_n                (core_rst_n),
    .core_reset_write     (core_reset_write),
    .converter_reset_write(converter_reset_write),
    .sample_valid         (sample_valid),
    .restart              (restart),
    .core_reset_active    (core_reset_active),
    .stream_go            (stream_go),
    .stream_running       (stream_running)
  );

  teg_sync u_stream_go_sync (
    .clk  (adc_clk),
    .rst_n(adc_rst_n),
    .d    (stream_go),
    .q    (adc_go)
  );

  // RECEIVE
  logic [15:0] rx_offset_i;
  logic [15:0] rx_offset_q;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        i_ovr_event;
  logic        q_ovr_event;
  logic        rx_overflow_event;

  teg_rx u_rx (
    .scan_en       (scan_en_core),
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_go        (adc_go),
    .adc_i         (adc_i_core),
    .adc_i_ovr     (adc_i_ovr_core),
    .adc_q         (adc_q_core),
    .adc_q_ovr     (adc_q_ovr_core),
    .core_clk      (core_clk_core),
    .core_rst_n    (core_rst_n),
    .restart       (restart),
    .offset_i      (rx_offset_i),
    .offset_q      (rx_offset_q),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .i_ovr_event   (i_ovr_event),
    .q_ovr_event   (q_ovr_event),
    .overflow_event(rx_overflow_event)
  );

  // TARGETS
  logic [3:0]       par_sel;
  logic             par_wr;
  logic [3:0]       par_field;
  logic [47:0]      par_data;
  logic             par_commit;
  logic [3:0]       target_valid;
  logic [3:0][15:0] target_i;
  logic [3:0][15:0] target_q;
  logic [3:0]       target_hazard;
  logic [3:0]       target_scan_out;

  teg_target u_target0 (
    .core_clk  (core_clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (sample_valid),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .flush     (restart),
    .par_sel   (par_sel[0]),
    .par_wr    (par_wr),
    .par_field (par_field),
    .par_data  (par_data),
    .par_commit(par_commit),
    .out_valid (target_valid[0]),
    .out_i     (target_i[0]),
    .out_q     (target_q[0]),
    .hazard    (target_hazard[0]),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_in   (scan_in_core[0]),
    .scan_out  (target_scan_out[0])
  );

  teg_target u_target1 (
    .core_clk  (core_clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (sample_valid),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .flush     (restart),
    .par_sel   (par_sel[1]),
    .par_wr    (par_wr),
    .par_field (par_field),
    .par_data  (par_data),
    .par_commit(par_commit),
    .out_valid (target_valid[1]),
    .out_i     (target_i[1]),
    .out_q     (target_q[1]),
    .hazard    (target_hazard[1]),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_in   (scan_in_core[1]),
    .scan_out  (target_scan_out[1])
  );

  teg_target u_target2 (
    .core_clk  (core_clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (sample_valid),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .flush     (restart),
    .par_sel   (par_sel[2]),
    .par_wr    (par_wr),
    .par_field (par_field),
    .par_data  (par_data),
    .par_commit(par_commit),
    .out_valid (target_valid[2]),
    .out_i     (target_i[2]),
    .out_q     (target_q[2]),
    .hazard    (target_hazard[2]),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_in   (scan_in_core[2]),
    .scan_out  (target_scan_out[2])
  );

  teg_target u_target3 (
    .core_clk  (core_clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (sample_valid),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .flush     (restart),
    .par_sel   (par_sel[3]),
    .par_wr    (par_wr),
    .par_field (par_field),
    .par_data  (par_data),
    .par_commit(par_commit),
    .out_valid (target_valid[3]),
    .out_i     (target_i[3]),
    .out_q     (target_q[3]),
    .hazard    (target_hazard[3]),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_in   (scan_in_core[3]),
    .scan_out  (target_scan_out[3])
  );

  // SUMMER
  logic [2:0]  sum_shift;
  logic [3:0]  hazard_event;
  logic        sum_valid;
  logic [11:0] sum_i;
  logic [11:0] sum_q;

  teg_summer u_summer (
    .core_clk     (core_clk_core),
    .rst_n        (core_rst_n),
    .restart      (restart),
    .shift        (sum_shift),
    .target_valid (target_valid),
    .target_i     (target_i),
    .target_q     (target_q),
    .target_hazard(target_hazard),
    .hazard_event (hazard_event),
    .sum_valid    (sum_valid),
    .sum_i        (sum_i),
    .sum_q        (sum_q)
  );

  // TRANSMIT
  logic tx_overflow_event;
  logic tx_underrun_event;

  teg_tx u_tx (
    .scan_en       (scan_en_core),
    .core_clk      (core_clk_core),
    .core_rst_n    (core_rst_n),
    .restart       (restart),
    .sum_valid     (sum_valid),
    .sum_i         (sum_i),
    .sum_q         (sum_q),
    .overflow_event(tx_overflow_event),
    .underrun_event(tx_underrun_event),
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_go        (adc_go),
    .dac_i         (dac_i_core),
    .dac_q         (dac_q_core),
    .dac_clk       (dac_clk_core)
  );

  // SPI PORT
  logic        request_toggle;
  logic        request_write;
  logic [14:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_data;

  teg_spi u_spi (
    .rst_n             (rst_n_core),
    .test_mode         (test_mode_core),
    .scan_en           (scan_en_core),
    .spi_sck           (spi_clk),
    .spi_cs_n          (spi_cs_n_core),
    .spi_mosi          (spi_mosi_core),
    .spi_miso          (spi_miso_core),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_data  (acknowledge_data)
  );

  // REGISTERS
  logic        seq_play;
  logic        seq_stop;
  logic        seq_arm;
  logic        seq_play_table;
  logic [31:0] seq_start_index;
  logic        table_write;
  logic        table_write_select;
  logic [7:0]  table_write_entry;
  logic [63:0] table_write_data;
  logic        table_write_stored;
  logic        table_write_refused;
  logic        seq_playing;
  logic        seq_armed;
  logic        seq_held;
  logic        seq_table;
  logic [7:0]  seq_position;
  logic [31:0] sample_index;
  logic        segment_short_event;
  logic        late_start_event;

  teg_regs u_regs (
    .core_clk             (core_clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en_core),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .acknowledge_data     (acknowledge_data),
    .core_reset_active    (core_reset_active),
    .stream_running       (stream_running),
    .core_reset_write     (core_reset_write),
    .converter_reset_write(converter_reset_write),
    .rx_offset_i          (rx_offset_i),
    .rx_offset_q          (rx_offset_q),
    .sum_shift            (sum_shift),
    .i_ovr_event          (i_ovr_event),
    .q_ovr_event          (q_ovr_event),
    .rx_overflow_event    (rx_overflow_event),
    .tx_underrun_event    (tx_underrun_event),
    .tx_overflow_event    (tx_overflow_event),
    .hazard_event         (hazard_event),
    .seq_play             (seq_play),
    .seq_stop             (seq_stop),
    .seq_arm              (seq_arm),
    .seq_play_table       (seq_play_table),
    .seq_start_index      (seq_start_index),
    .table_write          (table_write),
    .table_write_select   (table_write_select),
    .table_write_entry    (table_write_entry),
    .table_write_data     (table_write_data),
    .table_write_stored   (table_write_stored),
    .table_write_refused  (table_write_refused),
    .seq_playing          (seq_playing),
    .seq_armed            (seq_armed),
    .seq_held             (seq_held),
    .seq_table            (seq_table),
    .seq_position         (seq_position),
    .sample_index         (sample_index),
    .segment_short_event  (segment_short_event),
    .late_start_event     (late_start_event)
  );

  // SEQUENCER
  // sample_valid is the partitions' in_valid itself, and the parameter bus
  // runs to the partitions' pins without a register.
  teg_sequencer #(
    .SAMPLE_STAGES(0),
    .PAR_STAGES   (0)
  ) u_sequencer (
    .core_clk           (core_clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en_core),
    .restart            (restart),
    .sample_valid       (sample_valid),
    .play               (seq_play),
    .stop               (seq_stop),
    .arm                (seq_arm),
    .play_table         (seq_play_table),
    .start_index        (seq_start_index),
    .table_write        (table_write),
    .table_write_select (table_write_select),
    .table_write_entry  (table_write_entry),
    .table_write_data   (table_write_data),
    .table_write_stored (table_write_stored),
    .table_write_refused(table_write_refused),
    .playing            (seq_playing),
    .armed              (seq_armed),
    .play_held          (seq_held),
    .current_table      (seq_table),
    .position           (seq_position),
    .sample_index       (sample_index),
    .segment_short_event(segment_short_event),
    .late_start_event   (late_start_event),
    .par_sel            (par_sel),
    .par_wr             (par_wr),
    .par_field          (par_field),
    .par_data           (par_data),
    .par_commit         (par_commit)
  );

endmodule
