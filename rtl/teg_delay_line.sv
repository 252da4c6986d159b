// Four interleaved SRAM banks holding the last 2048 samples, read as a four-tap window.
module teg_delay_line
  import teg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sample_valid,
  input  logic                 flush,
  input  logic [SAMPLE_W-1:0]  sample_i,
  input  logic [SAMPLE_W-1:0]  sample_q,
  input  logic [POINTER_W-1:0] delay_integer,
  input  logic [1:0]           window_step,  // from the last valid sample to this one
  input  logic                 borrow_possible,
  input  logic                 delay_commit,
  output logic [3:0][SAMPLE_W-1:0] window_i,  // x[b+1], x[b], x[b-1], x[b-2] from the top
  output logic [3:0][SAMPLE_W-1:0] window_q
);

  // WRITE POINTER
  // filled is set once the line has wrapped, so the fill count is 2048 from then on and
  // the write pointer before that.
  logic [POINTER_W-1:0] write_pointer;
  logic                 filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      filled <= 1'b0;
    end else if (flush) begin
      write_pointer <= '0;
      filled <= 1'b0;
    end else if (sample_valid) begin
      write_pointer <= write_pointer + 1'b1;
      filled <= filled | (&write_pointer);
    end
  end

  // READ ADDRESS
  // This is the single-cycle path from the delay select to the B_ADDR pins. The window
  // starts at sample b-2 and bank j holds its sample j - start modulo 4.
  logic [POINTER_W:0]   window_start;  // write pointer - N - 2, signed
  logic [POINTER_W-1:0] bank_sample [4];
  logic [ROW_W-1:0]     read_row [4];
  logic [1:0]           rotate;
  logic [POINTER_W:0]   tap_sample [4];
  logic [3:0]           tap_written;

  assign window_start = {1'b0, write_pointer} - {1'b0, delay_integer} - (POINTER_W + 1)'(2);
  assign rotate = window_start[1:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_sample[bank] = window_start[POINTER_W-1:0] + POINTER_W'(3 - bank);
      read_row[bank] = bank_sample[bank][POINTER_W-1:2];
    end
  end

  // Taps before sample 0 of this stream were never written and read as zero.
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_sample[tap] = window_start + (POINTER_W + 1)'(tap);
      tap_written[tap] = filled | ~tap_sample[tap][POINTER_W];
    end
  end

  // BANK READS
  // The first valid sample after a reset or a flush and a sample that takes a committed
  // delay can move the window anywhere, so they read and capture all four banks. B_MEN has
  // a long setup time, so the read enables come from registers only and cover every bank
  // that the window may enter. The registered step then picks the banks that it enters.
  logic       restart;
  logic [1:0] previous_start;  // window start of the last valid sample, modulo 4
  logic       window_reload;
  logic [3:0] start_bank;
  logic [3:0] second_bank;
  logic [3:0] bank_read;
  logic [3:0] bank_entered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else if (flush) begin
      restart <= 1'b1;
    end else if (sample_valid) begin
      restart <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      previous_start <= rotate;
    end
  end

  assign window_reload = restart | delay_commit;
  assign start_bank = 4'b0001 << previous_start;
  assign second_bank = {start_bank[2:0], start_bank[3]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = sample_valid & (window_reload | start_bank[bank] | (borrow_possible & second_bank[bank]));
      bank_entered[bank] = window_reload | ((window_step != 2'd0) & start_bank[bank]) | ((window_step == 2'd2) & second_bank[bank]);
    end
  end

  // BANKS
  logic [2*SAMPLE_W-1:0] read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    teg_bank u_bank (
      .clk          (clk),
      .write_enable (sample_valid & (write_pointer[1:0] == 2'(bank))),
      .write_address(write_pointer[POINTER_W-1:2]),
      .write_data   ({sample_q, sample_i}),
      .read_enable  (bank_read[bank]),
      .read_address (read_row[bank]),
      .read_data    (read_data[bank])
    );
  end

  // READ REGISTERS
  // Bank outputs are registered with no logic in front, because the SRAM read leaves
  // under a nanosecond of the cycle. The rotation is decoded during the access into one
  // select per tap and bank, with unwritten taps selecting nothing. A bank that the window
  // did not enter keeps its word, which is still the sample that its tap needs.
  logic [2*SAMPLE_W-1:0] read_register [4];
  logic [1:0]            rotate_access;
  logic [3:0]            capture_access;  // window entered the bank
  logic [3:0]            tap_written_access;
  logic [3:0]            tap_select_access [4];
  logic [3:0]            tap_select [4];
  logic [3:0]            read_clk;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      for (int bank = 0; bank < 4; bank++) begin
        tap_select_access[tap][bank] = tap_written_access[tap] & (2'(rotate_access + 2'(tap)) == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    rotate_access <= rotate;
    capture_access <= bank_entered & {4{sample_valid}};
    tap_written_access <= tap_written;
    for (int tap = 0; tap < 4; tap++) begin
      tap_select[tap] <= tap_select_access[tap];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    teg_clock_gate u_gate_read (
      .clk        (clk),
      .enable     (capture_access[bank]),
      .test_enable(scan_en),
      .gated_clk  (read_clk[bank])
    );

    // One register per bank keeps each word on its own gated clock, never a memory.
    logic [2*SAMPLE_W-1:0] read_word;

    always_ff @(posedge read_clk[bank]) begin
      read_word <= read_data[bank];
    end

    assign read_register[bank] = read_word;
  end

  // ROTATE INTO TAP ORDER
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      window_i[tap] = '0;
      window_q[tap] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        window_i[tap] = window_i[tap] | (read_register[bank][SAMPLE_W-1:0] & {SAMPLE_W{tap_select[tap][bank]}});
        window_q[tap] = window_q[tap] | (read_register[bank][2*SAMPLE_W-1:SAMPLE_W] & {SAMPLE_W{tap_select[tap][bank]}});
      end
    end
  end

endmodule
