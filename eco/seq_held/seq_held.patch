--- a/rtl/teg_chip.sv
+++ b/rtl/teg_chip.sv
@@ -425,6 +425,7 @@
   logic        table_write_refused;
   logic        seq_playing;
   logic        seq_armed;
+  logic        seq_held;
   logic        seq_table;
   logic [7:0]  seq_position;
   logic [31:0] sample_index;
@@ -467,6 +468,7 @@
     .table_write_refused  (table_write_refused),
     .seq_playing          (seq_playing),
     .seq_armed            (seq_armed),
+    .seq_held             (seq_held),
     .seq_table            (seq_table),
     .seq_position         (seq_position),
     .sample_index         (sample_index),
@@ -499,6 +501,7 @@
     .table_write_refused(table_write_refused),
     .playing            (seq_playing),
     .armed              (seq_armed),
+    .play_held          (seq_held),
     .current_table      (seq_table),
     .position           (seq_position),
     .sample_index       (sample_index),
--- a/rtl/teg_regs.sv
+++ b/rtl/teg_regs.sv
@@ -45,6 +45,7 @@
   input  logic        table_write_refused,
   input  logic        seq_playing,
   input  logic        seq_armed,
+  input  logic        seq_held,
   input  logic        seq_table,
   input  logic [7:0]  seq_position,
   input  logic [31:0] sample_index,
@@ -306,7 +307,7 @@
     end
   end
 
-  assign status = {12'd0, seq_armed, seq_table, seq_playing, stream_running, sticky};
+  assign status = {11'd0, seq_held, seq_armed, seq_table, seq_playing, stream_running, sticky};
 
   // OVERRANGE COUNTERS
   // A write clears both counters. An overrange sample in the same cycle is
--- a/rtl/teg_sequencer.sv
+++ b/rtl/teg_sequencer.sv
@@ -27,6 +27,7 @@
   // STATE
   output logic        playing,
   output logic        armed,
+  output logic        play_held,           // a PLAY waits for an outstanding commit
   output logic        current_table,
   output logic [7:0]  position,
   output logic [31:0] sample_index,
@@ -182,7 +183,6 @@
   logic       commit_outstanding;
   logic       commit_waiting;
   logic       play_accept;
-  logic       play_held;
   logic       play_start;
   logic       start_table;
   logic       read_issue;
--- a/tb/teg_chip_tb.sv
+++ b/tb/teg_chip_tb.sv
@@ -366,16 +366,27 @@
     end
     if (address == ADDR_CONTROL && data[0]) start_core_reset(edge_time[47]);
     case (address)
-      ADDR_CONTROL: if (data[1:0] != 0) check.soft_reset($realtime);
+      ADDR_CONTROL: begin
+        if (data[1:0] != 0) begin
+          check.soft_reset($realtime);
+          hold_tracked = 0;
+        end
+      end
       ADDR_STATUS: check.status_clear(data, low, high);
       ADDR_OVR_COUNT: check.count_clear(low, high);
       ADDR_RX_OFFSET: check.set_offset(longint'($signed(data[15:0])), longint'($signed(data[31:16])));
       ADDR_SUM_SHIFT: check.set_shift(int'(data[2:0]));
       ADDR_SEQ_CONTROL: begin
         seq_control_mirror[4] = data[4];
-        if (data[1]) check.sequencer_request(0);
-        else if (data[0]) begin
+        if (data[1]) begin
+          check.sequencer_request(0);
+          hold_tracked = 0;
+        end else if (data[0]) begin
           if (check.play(data[4], seq_start_mirror)) check.add_host_event(FLAG_LATE_START, low, high + 300.0, 1);
+          if (check.locked != null && check.locked.model.held) begin
+            hold_tracked = 1;
+            hold_commit = check.locked.model.commit_at;
+          end
         end
         if (data[2] && !data[1] && !data[0]) check.sequencer_request(1);
       end
@@ -401,6 +412,46 @@
   bit [31:0] seq_start_mirror;
   initial seq_start_mirror = 0;
 
+  // HELD PLAY
+  // The model drops its hold when it takes sample c', ahead of SAMPLE_INDEX, so the last held
+  // PLAY is kept here to judge reads around the start.
+  bit hold_tracked;
+  int unsigned hold_commit;             // c' of that PLAY
+  initial begin
+    hold_tracked = 0;
+    hold_commit = 0;
+  end
+
+  // Pin time of a sample of the aligned stream, ahead of time while adc_dco runs without slips.
+  function automatic real sample_time(int unsigned sample);
+    int cycle = check.locked.start + int'(sample);
+    int last = check.now_cycle();
+    if (cycle <= last) return check.edge_time[cycle];
+    return check.edge_time[last] + real'(cycle - last) * dco_period;
+  endfunction
+
+  // SEQ_HELD for a read whose access lies between two times: 1, 0, or 2 when either is right.
+  // SAMPLE_INDEX passes c' at the earliest one converter period after sample c' reaches the pins,
+  // and at the latest 4 periods plus 200 ns after sample c' + 1 does, the bounds that SAMPLE_INDEX
+  // reads are held to. SEQ_HELD falls two core cycles later.
+  function automatic int held_expected(real low, real high);
+    stream_model group[$];
+    int expected = -1;
+    real arrival;
+    check.deciding_models(group);
+    foreach (group[i]) begin
+      if (expected >= 0 && int'(group[i].held) != expected) return 2;
+      expected = int'(group[i].held);
+    end
+    if (expected < 0) return 2;
+    if (expected == 1 || !hold_tracked || check.locked == null) return expected;
+    if (int'(check.locked.model.count - hold_commit) <= 0) return 2;
+    arrival = sample_time(hold_commit);
+    if (high < arrival + check.period + core_period) return 1;
+    if (low > arrival + 5.0 * check.period + 200.0 + 3.0 * core_period) return 0;
+    return 2;
+  endfunction
+
   task automatic reg_read(bit [14:0] address, output bit [31:0] data);
     spi_frame(1, address, 0, data);
     last_refused = refused_at(edge_time[15]);
@@ -419,12 +470,17 @@
   endtask
 
   // STATUS against the model
+  bit [31:0] status_read;
+  bit [31:0] index_read;
+
   task automatic check_status(bit [31:0] sticky_mask = 32'h0000F1FF);
     bit [31:0] data;
     real low, high;
     bit playing, table_select, armed, known;
     bit [7:0] position;
+    int held;
     reg_read(ADDR_STATUS, data);
+    status_read = data;
     if (last_refused) return;
     low = edge_time[15];
     high = edge_time[23];
@@ -442,7 +498,10 @@
       if (data[18] != table_select) fail($sformatf("STATUS.SEQ_TABLE reads %0d, expected %0d", data[18], table_select));
       if (data[19] != armed) fail($sformatf("STATUS.SEQ_ARMED reads %0d, expected %0d", data[19], armed));
     end
-    if (data[31:20] != 0 || data[11:9] != 0) fail($sformatf("STATUS reserved bits set: 0x%08h", data));
+    // The access itself comes within five core cycles of edge 15, when the acknowledge has toggled
+    held = held_expected(low, low + 5.0 * core_period);
+    if (held != 2 && data[20] != held[0]) fail($sformatf("STATUS.SEQ_HELD reads %0d, expected %0d", data[20], held));
+    if (data[31:21] != 0 || data[11:9] != 0) fail($sformatf("STATUS reserved bits set: 0x%08h", data));
 
     // Position of a stopped sequencer
     if (known && !playing) begin
@@ -480,6 +539,7 @@
     bit [31:0] data;
     int unsigned least, most;
     reg_read(ADDR_SAMPLE_INDEX, data);
+    index_read = data;
     if (last_refused) return;
     if (check.sample_index_range(edge_time[15], edge_time[23], least, most))
       if (data < least || data > most)
@@ -1298,8 +1358,8 @@
     if (mismatches > 0) fail($sformatf("%0d DAC words differ from the vector set", mismatches));
   endtask
 
-  // PLAY after STOP while the COMMIT issued before the STOP is outstanding, in three rounds: a late
-  // start, a start on time at c' + 2 and a held PLAY that STOP cancels. The new play's first COMMIT
+  // PLAY after STOP while the COMMIT issued before the STOP is outstanding: a late start, a start
+  // on time at c' + 2, and held PLAYs that STOP and each reset cancel. The new play's first COMMIT
   // goes to target 2, which stays disabled, so that its SETs wait in targets 0 and 1 for 300 samples
   // after c' while the outputs are still known after a late start.
   function automatic void stopped_program(ref bit [63:0] entries[$], input int round, input int unsigned wait_count);
@@ -1323,7 +1383,14 @@
     bit [63:0] entries[$];
     stopped_program(entries, round, wait_count);
     load_table(0, entries);
+    stop_with_commit(wait_count, outstanding);
+  endtask
+
+  // Table 0 as loaded, stopped between its two commits. The PLAY starts at once, so SEQ_HELD
+  // stays 0.
+  task automatic stop_with_commit(int unsigned wait_count, output int unsigned outstanding);
     play_table(0);
+    check_status();
     wait_lock();
     outstanding = seq_start_mirror + 100 + wait_count;
     wait_sample(seq_start_mirror + 100 + 400);
@@ -1331,6 +1398,54 @@
     check_status();
   endtask
 
+  task automatic held_play();
+    reg_write(ADDR_SEQ_START, sample_now() + 600);
+    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | 32'h10);
+    check_status();
+  endtask
+
+  // STATUS and SAMPLE_INDEX in turn through the start of a held PLAY. One STATUS read is placed
+  // with its edge 15 at offset ns from the pin time of sample c', just outside the window in
+  // which the bench expects the start. A frame takes about 280 core cycles and the bench knows
+  // SAMPLE_INDEX to within about 30 cycles only, so no read can be placed at the start cycle,
+  // and SEQ_HELD falling a few cycles early or late goes unseen. The order of the accesses is
+  // exact: SEQ_HELD reads 1 only before any SAMPLE_INDEX past c', and once it reads 0 it stays
+  // 0 with SEQ_PLAYING 1 and SAMPLE_INDEX reads past c'.
+  task automatic poll_held_start(int unsigned commit_sample, real offset);
+    real lead = gap_ns + 620.0;         // frame start to edge 15
+    int highs = 0;
+    int lows = 0;
+    bit passed = 0;
+    for (int slot = -2; slot <= 3 && lows < 2; slot++) begin
+      real due = sample_time(commit_sample) + offset + 4800.0 * slot - lead;
+      if (due < $realtime) fail("testbench: STATUS poll behind its schedule");
+      else #(due - $realtime);
+      check_status();
+      if (last_refused) fail("testbench: STATUS read refused during a held PLAY");
+      if (check.verbose)
+        $display("[%0t] held PLAY: STATUS 0x%08h, edge 15 at %0.1f ns from sample c', expected SEQ_HELD %0d", $time,
+                 status_read, edge_time[15] - sample_time(commit_sample), held_expected(edge_time[15], edge_time[15] + 5.0 * core_period));
+      if (status_read[20]) begin
+        if (lows > 0) fail("STATUS.SEQ_HELD rises again after the held PLAY has started");
+        if (passed) fail($sformatf("STATUS.SEQ_HELD reads 1 after SAMPLE_INDEX %0d, past c' %0d", index_read, commit_sample));
+        highs++;
+      end else begin
+        if (highs == 0) fail("STATUS.SEQ_HELD reads 0 before the held PLAY has started");
+        lows++;
+      end
+      if (!status_read[17]) fail("STATUS.SEQ_PLAYING reads 0 around the start of a held PLAY");
+      if (lows == 2) break;
+      check_sample_index();
+      if (check.verbose) $display("[%0t] held PLAY: SAMPLE_INDEX %0d, c' %0d", $time, index_read, commit_sample);
+      if (int'(index_read - commit_sample) > 0) passed = 1;
+      if (lows > 0 && int'(index_read - commit_sample) <= 0)
+        fail($sformatf("STATUS.SEQ_HELD read 0 before SAMPLE_INDEX passed c' %0d (it reads %0d)", commit_sample, index_read));
+    end
+    if (highs < 2 || lows < 2)
+      fail($sformatf("STATUS.SEQ_HELD read 1 in %0d and then 0 in %0d reads around c' %0d, expected at least 2 of each",
+                     highs, lows, commit_sample));
+  endtask
+
   task automatic test_stop_play();
     bit [63:0] entries[$];
     int unsigned outstanding;
@@ -1344,7 +1459,7 @@
     entries.push_back(set_entry(4'b0011, FIELD_PHASE, 48'h6000_0000_0000));
     entries.push_back(commit_entry(4'b0100, 300));
     entries.push_back(set_entry(4'b0010, FIELD_GAIN, 16'h1800));
-    entries.push_back(commit_entry(4'b0011, 150));
+    entries.push_back(commit_entry(4'b0011, 1200));
     entries.push_back(end_entry());
     load_table(1, entries);
     reg_write(ADDR_SEQ_START, sample_now() + 600);
@@ -1358,9 +1473,8 @@
     reg_expect(ADDR_TABLE_ADDR, 32'h106);
     reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY);
     check_status();
-    wait_sample(outstanding + 200);
-    check_status();
-    wait_sample(outstanding + 300 + 150 + 200);
+    poll_held_start(outstanding, 290.0);
+    wait_sample(outstanding + 300 + 1200 + 200);
     check_status();
     reg_write(ADDR_STATUS, 32'h0000_01C0);
 
@@ -1370,17 +1484,34 @@
     reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | 32'h10);
     reg_write(ADDR_SEQ_START, outstanding + 2);
     check_status();
-    wait_sample(outstanding + 300 + 150 + 200);
+    poll_held_start(outstanding, -40.0);
+    wait_sample(outstanding + 300 + 1200 + 200);
     check_status();
 
     // STOP cancels a held PLAY
     stop_round(2, 3000, outstanding);
-    reg_write(ADDR_SEQ_START, sample_now() + 600);
-    reg_write(ADDR_SEQ_CONTROL, SEQ_PLAY | 32'h10);
+    held_play();
+    check_status();
     reg_write(ADDR_SEQ_CONTROL, SEQ_STOP);
+    check_status();
     wait_sample(outstanding + 600);
     check_status();
     reg_expect(ADDR_SEQ_POSITION, 32'h100);
+
+    // Each reset cancels a held PLAY
+    stop_with_commit(3000, outstanding);
+    held_play();
+    soft_reset(2'b01);
+    reg_expect(ADDR_ID, 32'h54454731);
+    check_status();
+    stop_with_commit(3000, outstanding);
+    held_play();
+    soft_reset(2'b10);
+    check_status();
+    stop_with_commit(3000, outstanding);
+    held_play();
+    chip_reset();
+    check_status();
   endtask
 
   task automatic run_test();
