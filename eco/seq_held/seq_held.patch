diff -ruN a/rtl/teg_chip.sv b/rtl/teg_chip.sv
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
diff -ruN a/rtl/teg_regs.sv b/rtl/teg_regs.sv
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
diff -ruN a/rtl/teg_sequencer.sv b/rtl/teg_sequencer.sv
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
