diff -ruN a/model/kapok_trig_model.py b/model/kapok_trig_model.py
--- a/model/kapok_trig_model.py
+++ b/model/kapok_trig_model.py
@@ -150,7 +150,7 @@
 
 # ID fields
 ID_PREFIX = 0x4B54
-BASE_REVISION = 0x02
+BASE_REVISION = 0x03
 METAL_REVISION = 0x00
 ID_VALUE = ID_PREFIX << 16 | BASE_REVISION << 8 | METAL_REVISION
 
diff -ruN a/rtl/cdr_loop.sv b/rtl/cdr_loop.sv
--- a/rtl/cdr_loop.sv
+++ b/rtl/cdr_loop.sv
@@ -98,8 +98,8 @@
     return rows[2*WIDTH-1:0];
   endfunction
 
-  // oscillator, the slot phases follow the loop frequency one cycle later
-  // with its multiples registered beside it
+  // oscillator, with the slot frequency and its multiples registered from
+  // the corrected frequency at the edge that takes the proportional correction
   logic [15:0] phase_q;
   logic [15+FRACTION:0] freq_q;
   logic [15:0] slot_freq_q;
@@ -108,6 +108,7 @@
   logic [20:0] minus_triple_q;
   logic [15:0] prop_q;
   logic [15+FRACTION:0] integ_q;
+  logic [15+FRACTION:0] freq_next;
   logic        flush;
   logic [15:0] freq_source;
   logic [15:0] step;
@@ -115,7 +116,8 @@
   logic [15:0] phase_carry;
 
   assign flush = rst | nco_load;
-  assign freq_source = flush ? nco_freq : freq_q[15+FRACTION:FRACTION];
+  assign freq_next = freq_q + integ_q;
+  assign freq_source = flush ? nco_freq : freq_next[15+FRACTION:FRACTION];
   assign step = word_valid ? {slot_freq_q[10:0], 5'd0} : 16'd0;
   assign phase_save = phase_q ^ step ^ prop_q;
   assign phase_carry = {(phase_q[14:0] & step[14:0]) | (phase_q[14:0] & prop_q[14:0])
@@ -127,7 +129,7 @@
       freq_q <= {nco_freq, FRACTION'(0)};
     end else begin
       phase_q <= phase_save + phase_carry;
-      freq_q <= freq_q + integ_q;
+      freq_q <= freq_next;
     end
   end
 
diff -ruN a/rtl/csr_axil.sv b/rtl/csr_axil.sv
--- a/rtl/csr_axil.sv
+++ b/rtl/csr_axil.sv
@@ -61,7 +61,7 @@
 );
 
   localparam logic [15:0] ID_PREFIX = 16'h4B54;
-  localparam logic [7:0] BASE_REVISION = 8'h02;
+  localparam logic [7:0] BASE_REVISION = 8'h03;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CONFIG = 10'h001;
diff -ruN a/rtl/event_recorder.sv b/rtl/event_recorder.sv
--- a/rtl/event_recorder.sv
+++ b/rtl/event_recorder.sv
@@ -111,7 +111,8 @@
     hold_load_live = 1'b0;
     new_dropped    = 1'b0;
     if (hold_release) begin
-      write_req      = 1'b1;
+      // a release while recording is off writes nothing
+      write_req      = event_en;
       write_record   = hold_out;
       hold_load      = new_now | new_held;
       hold_load_live = new_held;
diff -ruN a/rtl/field_match.sv b/rtl/field_match.sv
--- a/rtl/field_match.sv
+++ b/rtl/field_match.sv
@@ -11,6 +11,7 @@
 
   input  logic [255:0] pattern_value,
   input  logic [255:0] pattern_mask,
+  input  logic [3:0]   pattern_en,
 
   output logic [3:0]   match_pattern,
   output logic [4:0]   match_slot,
@@ -197,9 +198,11 @@
     end
   end
 
-  // match of both symbols in one cycle reports the first
+  // Where both symbols of a cycle match, the first one's slot is taken only
+  // when it completes an enabled pattern, since the trigger fires on enabled
+  // patterns alone.
   always_ff @(posedge clk) begin
-    if (fire[0] != 4'd0) begin
+    if ((fire[0] & pattern_en) != 4'd0) begin
       match_slot <= slot_q[4:0];
       match_tag  <= count_step[1][15:0];
     end else begin
diff -ruN a/rtl/kapok_trig.sv b/rtl/kapok_trig.sv
--- a/rtl/kapok_trig.sv
+++ b/rtl/kapok_trig.sv
@@ -512,6 +512,7 @@
     .sym_slot        (sym_slot),
     .pattern_value   (pattern_value),
     .pattern_mask    (pattern_mask),
+    .pattern_en      (pattern_en),
     .match_pattern   (match_pattern),
     .match_slot      (match_slot),
     .match_tag       (match_tag),
diff -ruN a/tb/kapok_trig_tb.sv b/tb/kapok_trig_tb.sv
--- a/tb/kapok_trig_tb.sv
+++ b/tb/kapok_trig_tb.sv
@@ -74,7 +74,7 @@
 
   // ID fields
   localparam logic [15:0] ID_PREFIX = 16'h4B54;
-  localparam logic [7:0] BASE_REVISION = 8'h02;
+  localparam logic [7:0] BASE_REVISION = 8'h03;
   localparam logic [7:0] METAL_REVISION = 8'h00;
 
   localparam logic [31:0] CMD_ARM = 32'h01;
