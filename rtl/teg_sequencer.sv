// Trajectory sequencer playing entries from two tables onto the parameter bus.
module teg_sequencer #(
  parameter int SAMPLE_STAGES = 1,  // registers from sample_valid to the partitions' in_valid pins
  parameter int PAR_STAGES = 1      // registers from par_* to the partitions' par_* pins
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,             // any reset or stream start in progress
  input  logic        sample_valid,        // a sample broadcast to the partitions

  // HOST CONTROL
  input  logic        play,
  input  logic        stop,
  input  logic        arm,
  input  logic        play_table,
  input  logic [31:0] start_index,

  // TABLE LOADING
  input  logic        table_write,
  input  logic        table_write_select,
  input  logic [7:0]  table_write_entry,
  input  logic [63:0] table_write_data,
  output logic        table_write_stored,  // one cycle after the write
  output logic        table_write_refused, // one cycle after the write

  // STATE
  output logic        playing,
  output logic        armed,
  output logic        play_held,           // a PLAY waits for an outstanding commit
  output logic        current_table,
  output logic [7:0]  position,
  output logic [31:0] sample_index,
  output logic        segment_short_event,
  output logic        late_start_event,

  // PARAMETER BUS
  output logic [3:0]  par_sel,
  output logic        par_wr,
  output logic [3:0]  par_field,
  output logic [47:0] par_data,
  output logic        par_commit
);

  localparam logic [3:0] OP_SET = 4'd1;
  localparam logic [3:0] OP_COMMIT = 4'd2;
  localparam logic [3:0] OP_JUMP = 4'd3;

  // The shortest segment for E entries is 2 * E + 16 samples. The register below
  // holds that figure for the next COMMIT, counting the COMMIT itself.
  localparam logic [31:0] FIRST_MIN_LENGTH = 32'd18;

  // Entries wait until the partitions have taken sample c. The count below lags
  // sample_valid so that the first parameter write after the wait reaches the
  // partition pins at least one cycle after sample c.
  localparam int PASS_DELAY = (SAMPLE_STAGES > PAR_STAGES + 2) ? SAMPLE_STAGES - PAR_STAGES - 2 : 0;

  // SAMPLE COUNT
  logic        counted_valid;
  logic [31:0] sample_count;
  logic        sample_count_clk;

  if (PASS_DELAY == 0) begin : g_no_delay
    assign counted_valid = sample_valid;
  end else begin : g_delay
    logic [PASS_DELAY-1:0] valid_delay;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_delay <= '0;
      end else begin
        valid_delay[0] <= sample_valid;
        for (int stage = 1; stage < PASS_DELAY; stage++) begin
          valid_delay[stage] <= valid_delay[stage-1];
        end
      end
    end

    assign counted_valid = valid_delay[PASS_DELAY-1];
  end

  teg_clock_gate u_gate_sample_count (
    .clk        (core_clk),
    .enable     (restart | counted_valid),
    .test_enable(scan_en),
    .gated_clk  (sample_count_clk)
  );

  always_ff @(posedge sample_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (restart) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 1'b1;
    end
  end

  assign sample_index = sample_count;

  // REFERENCE SAMPLE
  // The distance to sample c is registered, so it is stale for one cycle after c
  // is written. Sample c has passed once the count has gone beyond it.
  logic [31:0] reference;
  logic [31:0] reference_next;
  logic        reference_write;
  logic        reference_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] distance;  // only its sign is kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic        beyond;
  logic        distance_stale;
  logic        far;
  logic        far_write;
  logic        passed;

  teg_clock_gate u_gate_reference (
    .clk        (core_clk),
    .enable     (reference_write),
    .test_enable(scan_en),
    .gated_clk  (reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else begin
      reference <= reference_next;
    end
  end

  assign distance = reference - sample_count;

  // A COMMIT's W' may reach 2^32 - 1, and the sign then reads its sample as passed. Such
  // a commit sets far, which holds passed low until the distance falls below 2^31. The
  // sign is right from there on, and the distance falls by one a sample, so it cannot
  // skip the point.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      beyond <= 1'b0;
      distance_stale <= 1'b1;
      far <= 1'b0;
    end else begin
      beyond <= distance[31];
      distance_stale <= reference_write;
      far <= reference_write ? far_write : far & distance[31];
    end
  end

  assign passed = ~distance_stale & beyond & ~far;

  // PLAY compares the start index with the count directly, in its own cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] start_distance;  // only its sign is used
  /* verilator lint_on UNUSEDSIGNAL */

  assign start_distance = start_index - sample_count;

  // ENTRY
  logic [63:0] table_data [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] entry;  // bits 51:48 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  opcode;
  logic [3:0]  mask;
  logic [3:0]  field;
  logic [47:0] value;
  logic [31:0] count;
  logic        is_set;
  logic        is_commit;
  logic        is_jump;
  logic        is_end;

  assign entry = table_data[current_table];
  assign opcode = entry[63:60];
  assign mask = entry[59:56];
  assign field = entry[55:52];
  assign value = entry[47:0];
  assign count = entry[31:0];

  assign is_set = opcode == OP_SET;
  assign is_commit = opcode == OP_COMMIT;
  assign is_jump = opcode == OP_JUMP;
  assign is_end = ~is_set & ~is_commit & ~is_jump;

  // CONTROL
  // An entry read in one cycle is in the read registers two cycles later, and the
  // next read leaves in the cycle that executes it, so every entry takes two
  // cycles. After a COMMIT the next entry waits in the read registers.
  logic       halt;
  logic       commit_outstanding;
  logic       commit_waiting;
  logic       play_accept;
  logic       play_start;
  logic       start_table;
  logic       read_issue;
  logic       read_select;
  logic [7:0] read_address;
  logic       entry_valid;
  logic       read_pending;
  logic       waiting;
  logic       start_passed;
  logic       execute;
  logic       late;
  logic       swap;
  logic       finish;

  assign halt = stop | restart;

  // A commit issued before a STOP may still be pending in the partitions. A PLAY
  // in that time counts as playing but reads nothing until the commit's sample
  // has passed, so the commit cannot load a SET of the new play.
  assign commit_waiting = commit_outstanding & ~passed;
  assign play_accept = play & ~playing & ~halt;
  assign play_start = (play_accept | play_held) & ~halt & ~commit_waiting;
  assign start_table = play_held ? current_table : play_table;

  assign start_passed = start_distance[31];
  assign late = play_start & start_passed;
  assign execute = playing & ~halt & entry_valid & (~waiting | passed);
  assign swap = execute & is_end & armed;
  assign finish = execute & is_end & ~armed;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      playing <= 1'b0;
      play_held <= 1'b0;
      armed <= 1'b0;
      current_table <= 1'b0;
      read_pending <= 1'b0;
      entry_valid <= 1'b0;
      waiting <= 1'b0;
    end else if (halt) begin
      playing <= 1'b0;
      play_held <= 1'b0;
      armed <= 1'b0;
      read_pending <= 1'b0;
      entry_valid <= 1'b0;
      waiting <= 1'b0;
    end else begin
      read_pending <= read_issue;
      entry_valid <= read_pending | (entry_valid & ~execute);
      play_held <= (play_accept | play_held) & commit_waiting;

      if (play_accept) begin
        playing <= 1'b1;
        current_table <= play_table;
      end else if (finish) begin
        playing <= 1'b0;
      end else if (swap) begin
        current_table <= ~current_table;
      end

      if (finish) begin
        armed <= 1'b0;
      end else if (arm & playing) begin
        armed <= 1'b1;
      end else if (swap) begin
        armed <= 1'b0;
      end

      if ((play_start & ~start_passed) | (execute & is_commit)) begin
        waiting <= 1'b1;
      end else if (play_start | execute) begin
        waiting <= 1'b0;
      end
    end
  end

  // A start index that the stream has already passed when PLAY is written starts
  // play at once, with the current count as c.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_start_event <= 1'b0;
    end else begin
      late_start_event <= late;
    end
  end

  // SEGMENT LENGTH
  logic [31:0] min_length;
  logic [31:0] commit_length;
  logic [3:0]  commit_mask;
  logic        commit_stage;
  logic        lengthen;
  logic        min_length_clk;
  logic        commit_clk;

  assign lengthen = count < min_length;

  teg_clock_gate u_gate_min_length (
    .clk        (core_clk),
    .enable     (play_start | execute),
    .test_enable(scan_en),
    .gated_clk  (min_length_clk)
  );

  always_ff @(posedge min_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_length <= FIRST_MIN_LENGTH;
    end else if (play_start | is_commit) begin
      min_length <= FIRST_MIN_LENGTH;
    end else if (min_length[31:1] != '1) begin
      min_length <= min_length + 32'd2;
    end
  end

  teg_clock_gate u_gate_commit (
    .clk        (core_clk),
    .enable     (execute & is_commit),
    .test_enable(scan_en),
    .gated_clk  (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_length <= '0;
      commit_mask <= '0;
    end else begin
      commit_length <= lengthen ? min_length : count;
      commit_mask <= mask;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_stage <= 1'b0;
      segment_short_event <= 1'b0;
    end else begin
      commit_stage <= execute & is_commit;
      segment_short_event <= execute & is_commit & lengthen;
    end
  end

  // The commit index is added in the cycle after the COMMIT, and a STOP in that
  // cycle lets it through, because the COMMIT has already executed.
  logic [31:0] commit_index;

  assign commit_index = reference + commit_length;

  always_comb begin
    reference_write = 1'b0;
    reference_next = commit_index;
    far_write = 1'b0;
    if (late) begin
      reference_write = 1'b1;
      reference_next = sample_count;
    end else if (play_start) begin
      reference_write = 1'b1;
      reference_next = start_index;
    end else if (commit_stage) begin
      reference_write = 1'b1;
      far_write = commit_length[31];
    end
  end

  // TABLE ACCESS
  // A host write is refused when it addresses the playing table or the table
  // that this cycle starts to read, so a table never sees a read and a write
  // together.
  logic       write_refused;
  logic [1:0] table_read;
  logic [1:0] table_store;

  always_comb begin
    read_issue = 1'b0;
    read_select = current_table;
    read_address = position + 1'b1;
    if (play_start) begin
      read_issue = 1'b1;
      read_select = start_table;
      read_address = '0;
    end else if (execute) begin
      read_issue = ~finish;
      if (is_jump) begin
        read_address = value[7:0];
      end else if (swap) begin
        read_select = ~current_table;
        read_address = '0;
      end
    end
  end

  assign write_refused = (playing & (table_write_select == current_table))
                       | (read_issue & (table_write_select == read_select));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      table_write_stored <= 1'b0;
      table_write_refused <= 1'b0;
    end else begin
      if (read_issue) begin
        position <= read_address;
      end else if (play_accept) begin
        position <= '0;
      end
      table_write_stored <= table_write & ~write_refused;
      table_write_refused <= table_write & write_refused;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_table
    assign table_read[index] = read_issue & (read_select == 1'(index));
    assign table_store[index] = table_write & ~write_refused & (table_write_select == 1'(index));

    teg_table u_table (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .read      (table_read[index]),
      .write     (table_store[index]),
      .address   (table_read[index] ? read_address : table_write_entry),
      .write_data(table_write_data),
      .read_data (table_data[index])
    );
  end

  // PARAMETER BUS
  logic set_stage;
  logic commit_issue;
  logic par_data_clk;

  assign set_stage = execute & is_set;
  assign commit_issue = commit_stage & ~restart;

  // While a commit is outstanding the reference holds its index, because no PLAY
  // starts and no COMMIT executes until it has passed.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_outstanding <= 1'b0;
    end else if (restart) begin
      commit_outstanding <= 1'b0;
    end else if (commit_issue) begin
      commit_outstanding <= 1'b1;
    end else if (passed) begin
      commit_outstanding <= 1'b0;
    end
  end

  teg_clock_gate u_gate_par_data (
    .clk        (core_clk),
    .enable     (set_stage | commit_stage),
    .test_enable(scan_en),
    .gated_clk  (par_data_clk)
  );

  always_ff @(posedge par_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      par_field <= '0;
      par_data <= '0;
    end else if (commit_stage) begin
      par_data <= {15'd0, far_write, commit_index};
    end else begin
      par_field <= field;
      par_data <= value;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      par_sel <= '0;
      par_wr <= 1'b0;
      par_commit <= 1'b0;
    end else begin
      par_wr <= set_stage;
      par_commit <= commit_issue;
      if (commit_issue) begin
        par_sel <= commit_mask;
      end else if (set_stage) begin
        par_sel <= mask;
      end else begin
        par_sel <= '0;
      end
    end
  end

endmodule
