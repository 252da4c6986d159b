// Register map in core_clk, served from the SPI toggle handshake.
module teg_regs (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SPI REQUESTS
  input  logic        request_toggle,         // spi_sck
  input  logic        request_write,          // spi_sck, held
  input  logic [14:0] request_address,        // spi_sck, held
  input  logic [31:0] request_data,           // spi_sck, held
  output logic        acknowledge_toggle,
  output logic [31:0] acknowledge_data,

  // RESETS AND STREAM
  input  logic        core_reset_active,
  input  logic        stream_running,
  output logic        core_reset_write,       // one cycle
  output logic        converter_reset_write,  // one cycle

  // DATA PATH SETTINGS
  output logic [15:0] rx_offset_i,
  output logic [15:0] rx_offset_q,
  output logic [2:0]  sum_shift,              // 0 to 6

  // STATUS EVENTS
  input  logic        i_ovr_event,            // one per sample
  input  logic        q_ovr_event,
  input  logic        rx_overflow_event,
  input  logic        tx_underrun_event,
  input  logic        tx_overflow_event,
  input  logic [3:0]  hazard_event,

  // SEQUENCER
  output logic        seq_play,               // one cycle
  output logic        seq_stop,               // one cycle
  output logic        seq_arm,                // one cycle
  output logic        seq_play_table,
  output logic [31:0] seq_start_index,
  output logic        table_write,            // one cycle
  output logic        table_write_select,
  output logic [7:0]  table_write_entry,
  output logic [63:0] table_write_data,
  input  logic        table_write_stored,
  input  logic        table_write_refused,
  input  logic        seq_playing,
  input  logic        seq_armed,
  input  logic        seq_held,
  input  logic        seq_table,
  input  logic [7:0]  seq_position,
  input  logic [31:0] sample_index,
  input  logic        segment_short_event,
  input  logic        late_start_event
);

  // ADDRESSES
  localparam logic [14:0] ADDR_ID = 15'h000;
  localparam logic [14:0] ADDR_CONTROL = 15'h001;
  localparam logic [14:0] ADDR_STATUS = 15'h002;
  localparam logic [14:0] ADDR_OVR_COUNT = 15'h003;
  localparam logic [14:0] ADDR_RX_OFFSET = 15'h004;
  localparam logic [14:0] ADDR_SUM_SHIFT = 15'h005;
  localparam logic [14:0] ADDR_SAMPLE_INDEX = 15'h006;
  localparam logic [14:0] ADDR_SEQ_CONTROL = 15'h010;
  localparam logic [14:0] ADDR_SEQ_START = 15'h011;
  localparam logic [14:0] ADDR_SEQ_POSITION = 15'h012;
  localparam logic [14:0] ADDR_TABLE_ADDR = 15'h013;
  localparam logic [14:0] ADDR_TABLE_DATA_LO = 15'h014;
  localparam logic [14:0] ADDR_TABLE_DATA_HI = 15'h015;

  localparam logic [31:0] ID_VALUE = 32'h5445_4731;  // "TEG1"

  // REQUEST CAPTURE
  // The held command and data are taken only in the cycle after the synchronised
  // toggle has moved, when they have been stable for at least two cycles.
  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic        access_valid;
  logic        access_write;
  logic [14:0] access_address;
  logic [31:0] access_data;
  logic        access_clk;

  teg_sync u_sync_request (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  assign request_new = request_sync != request_seen;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_valid <= request_new;
    end
  end

  teg_clock_gate u_gate_access (
    .clk        (core_clk),
    .enable     (request_new),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // DECODE
  // An access while the core reset runs is refused: writes are dropped and
  // reads return 0.
  logic refused;
  logic write_strobe;
  logic write_control;
  logic write_status;
  logic write_ovr_count;
  logic write_rx_offset;
  logic write_sum_shift;
  logic write_seq_control;
  logic write_seq_start;
  logic write_table_addr;
  logic write_table_data_lo;
  logic write_table_data_hi;

  assign refused = access_valid & core_reset_active;
  assign write_strobe = access_valid & access_write & ~core_reset_active;

  assign write_control = write_strobe & (access_address == ADDR_CONTROL);
  assign write_status = write_strobe & (access_address == ADDR_STATUS);
  assign write_ovr_count = write_strobe & (access_address == ADDR_OVR_COUNT);
  assign write_rx_offset = write_strobe & (access_address == ADDR_RX_OFFSET);
  assign write_sum_shift = write_strobe & (access_address == ADDR_SUM_SHIFT);
  assign write_seq_control = write_strobe & (access_address == ADDR_SEQ_CONTROL);
  assign write_seq_start = write_strobe & (access_address == ADDR_SEQ_START);
  assign write_table_addr = write_strobe & (access_address == ADDR_TABLE_ADDR);
  assign write_table_data_lo = write_strobe & (access_address == ADDR_TABLE_DATA_LO);
  assign write_table_data_hi = write_strobe & (access_address == ADDR_TABLE_DATA_HI);

  // COMMAND PULSES
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_write <= 1'b0;
      converter_reset_write <= 1'b0;
      seq_play <= 1'b0;
      seq_stop <= 1'b0;
      seq_arm <= 1'b0;
      table_write <= 1'b0;
    end else begin
      core_reset_write <= write_control & access_data[0];
      converter_reset_write <= write_control & access_data[1];
      seq_play <= write_seq_control & access_data[0];
      seq_stop <= write_seq_control & access_data[1];
      seq_arm <= write_seq_control & access_data[2];
      table_write <= write_table_data_hi;
    end
  end

  // SETTINGS
  logic [31:0] rx_offset;
  logic [2:0]  sum_shift_value;
  logic [31:0] table_data_lo;
  logic        rx_offset_clk;
  logic        seq_start_clk;
  logic        table_data_lo_clk;

  teg_clock_gate u_gate_rx_offset (
    .clk        (core_clk),
    .enable     (write_rx_offset),
    .test_enable(scan_en),
    .gated_clk  (rx_offset_clk)
  );

  teg_clock_gate u_gate_seq_start (
    .clk        (core_clk),
    .enable     (write_seq_start),
    .test_enable(scan_en),
    .gated_clk  (seq_start_clk)
  );

  teg_clock_gate u_gate_table_data_lo (
    .clk        (core_clk),
    .enable     (write_table_data_lo),
    .test_enable(scan_en),
    .gated_clk  (table_data_lo_clk)
  );

  always_ff @(posedge rx_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_offset <= '0;
    end else begin
      rx_offset <= access_data;
    end
  end

  always_ff @(posedge seq_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_start_index <= '0;
    end else begin
      seq_start_index <= access_data;
    end
  end

  always_ff @(posedge table_data_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data_lo <= '0;
    end else begin
      table_data_lo <= access_data;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_shift_value <= '0;
      seq_play_table <= 1'b0;
    end else begin
      if (write_sum_shift) begin
        sum_shift_value <= access_data[2:0];
      end
      if (write_seq_control) begin
        seq_play_table <= access_data[4];
      end
    end
  end

  assign rx_offset_i = rx_offset[15:0];
  assign rx_offset_q = rx_offset[31:16];

  // A shift of 7 reads back as written but acts as 6.
  assign sum_shift = (sum_shift_value == 3'd7) ? 3'd6 : sum_shift_value;

  // TABLE ADDRESS
  // A stored entry moves the address on within its table. The host cannot write
  // TABLE_ADDR again before the sequencer has answered.
  logic [8:0] table_address;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_address <= '0;
    end else if (write_table_addr) begin
      table_address <= access_data[8:0];
    end else if (table_write_stored) begin
      table_address[7:0] <= table_address[7:0] + 1'b1;
    end
  end

  // The upper word is still held in access_data while table_write is high.
  assign table_write_select = table_address[8];
  assign table_write_entry = table_address[7:0];
  assign table_write_data = {access_data, table_data_lo};

  // EVENT INPUTS
  logic       i_ovr;
  logic       q_ovr;
  logic       rx_overflow;
  logic       tx_underrun;
  logic       tx_overflow;
  logic [3:0] hazard;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_ovr <= 1'b0;
      q_ovr <= 1'b0;
      rx_overflow <= 1'b0;
      tx_underrun <= 1'b0;
      tx_overflow <= 1'b0;
      hazard <= '0;
    end else begin
      i_ovr <= i_ovr_event;
      q_ovr <= q_ovr_event;
      rx_overflow <= rx_overflow_event;
      tx_underrun <= tx_underrun_event;
      tx_overflow <= tx_overflow_event;
      hazard <= hazard_event;
    end
  end

  // STATUS
  // An event in the cycle of a write-one-to-clear leaves its flag set.
  logic [15:0] sticky;
  logic [15:0] sticky_set;
  logic [15:0] sticky_clear;
  logic [31:0] status;

  assign sticky_set = {hazard, 3'b000, late_start_event, segment_short_event, table_write_refused,
                       refused, tx_overflow, tx_underrun, rx_overflow, q_ovr, i_ovr};
  assign sticky_clear = write_status ? access_data[15:0] : '0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  assign status = {11'd0, seq_held, seq_armed, seq_table, seq_playing, stream_running, sticky};

  // OVERRANGE COUNTERS
  // A write clears both counters. An overrange sample in the same cycle is
  // counted after the clear.
  logic [15:0] ovr_count_i;
  logic [15:0] ovr_count_q;
  logic        ovr_count_clk;

  teg_clock_gate u_gate_ovr_count (
    .clk        (core_clk),
    .enable     (i_ovr | q_ovr | write_ovr_count),
    .test_enable(scan_en),
    .gated_clk  (ovr_count_clk)
  );

  always_ff @(posedge ovr_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ovr_count_i <= '0;
      ovr_count_q <= '0;
    end else if (write_ovr_count) begin
      ovr_count_i <= {15'd0, i_ovr};
      ovr_count_q <= {15'd0, q_ovr};
    end else begin
      if (i_ovr && ovr_count_i != '1) begin
        ovr_count_i <= ovr_count_i + 1'b1;
      end
      if (q_ovr && ovr_count_q != '1) begin
        ovr_count_q <= ovr_count_q + 1'b1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_STATUS:        read_value = status;
      ADDR_OVR_COUNT:     read_value = {ovr_count_q, ovr_count_i};
      ADDR_RX_OFFSET:     read_value = rx_offset;
      ADDR_SUM_SHIFT:     read_value = {29'd0, sum_shift_value};
      ADDR_SAMPLE_INDEX:  read_value = sample_index;
      ADDR_SEQ_CONTROL:   read_value = {27'd0, seq_play_table, 4'd0};
      ADDR_SEQ_START:     read_value = seq_start_index;
      ADDR_SEQ_POSITION:  read_value = {23'd0, seq_table, seq_position};
      ADDR_TABLE_ADDR:    read_value = {23'd0, table_address};
      ADDR_TABLE_DATA_LO: read_value = table_data_lo;
      default:            read_value = '0;
    endcase
  end

  // ACKNOWLEDGE
  // The data are held from the toggle's move until the next access, which the
  // SPI side loads only once it has seen the toggle through its synchroniser.
  logic acknowledge_clk;

  teg_clock_gate u_gate_acknowledge (
    .clk        (core_clk),
    .enable     (access_valid),
    .test_enable(scan_en),
    .gated_clk  (acknowledge_clk)
  );

  always_ff @(posedge acknowledge_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_data <= '0;
    end else begin
      acknowledge_data <= refused ? '0 : read_value;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (access_valid) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

endmodule
