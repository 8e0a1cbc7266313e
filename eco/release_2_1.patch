diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -522,6 +522,57 @@
     return ends
 
 
+def early_end_records(sc, line, gbps, phase, rng):
+    """Frames whose header ends early at a K28.5 or an invalid code group. A first hit after the early
+    end is written at once, and one held by the header is written at the early end, so each record is
+    out during the pause that follows, and recording switched off before the EOF loses neither."""
+    saved = {addr: sc.model.regs[addr] for addr in (REG_MASK_BOX, REG_MASK_LIMIT, REG_CTRL)}
+    open_loop(sc, gbps, phase=phase)
+    sc.write(REG_MASK_BOX, 0x0A080680)
+    sc.write(REG_MASK_LIMIT, 0x0001E818)
+    sc.write(REG_CTRL, 0x3)
+    frames = [
+        ([0xA9, 0x18], "k", False),
+        ([0x3C, 0x5A, 0x96, 0x0F], "error", False),
+        ([0x21, 0x43, 0x65, 0x87, 0xA9, 0xCB], "k", True),
+        ([0x12, 0x34, 0x56, 0x78, 0x9A], "error", True),
+    ]
+    for index, (head, cut, held) in enumerate(frames):
+        symbols = commas(3) + [(K27_7, True)] + [(b, False) for b in head]
+        cut_at = len(symbols)
+        symbols += [(K28_5, True) if cut == "k" else (0xB5, False)]
+        symbols += [(rng.randrange(256), False) for _ in range(60)] + [(K29_7, True)] + commas(2)
+        if cut == "k":
+            samples = line.segment(symbols, gbps, phase)
+        else:
+            samples = line.segment_with_error(symbols, gbps, phase, cut_at)
+        ends = probe_ends(sc, words_of(samples))
+        sof = [i for i, end in enumerate(ends) if end[3] and end[2] == K27_7][0]
+        cut_word = ends[sof + len(head) + 1][0]
+        hit_word = ends[sof][0] + 1 if held else cut_word + 3
+        assert hit_word < cut_word or not held
+        flat = [k for k in range(32) if samples[32 * hit_word + k] in (0x40, 0xC0)]
+        samples[32 * hit_word + flat[0]] = 0x05
+        words = words_of(samples)
+        before = len(sc.model.records)
+        pause_at = max(hit_word, cut_word) + 4
+        sc.send(words[:pause_at])
+        assert len(sc.model.records) == before + 1
+        sc.gap(3000)
+        sc.sync()
+        sc.events()
+        if index % 2:
+            sc.write(REG_CTRL, 0x1)
+        sc.send(words[pause_at:])
+        sc.sync()
+        sc.write(REG_CTRL, 0x3)
+    sc.events()
+    sc.check(REG_EXTRA_HITS)
+    sc.check(REG_LOST_RECORDS)
+    for addr, value in saved.items():
+        sc.write(addr, value)
+
+
 def slot_at(phase, phase6, gbps=None):
     """Slots of an open-loop word whose phase is phase6 (in 1/64 UI), repeated to eight entries."""
     freq = rate_freq(gbps or DECODE_GBPS)
@@ -651,6 +702,8 @@
     sc.sync()
     sc.write(REG_CTRL, 0x3)
 
+    early_end_records(sc, line, gbps, phase, rng)
+
     # with no pattern enabled the next record still carries every match
     sc.write(REG_TRIG_CTRL, 0x0)
     samples = line.segment(commas(4) + frame_symbols(header, [2, 7], idle=4), gbps, phase)
@@ -913,6 +966,7 @@
     sc.check_delta(REG_DECODE_ERRORS)
     sc.check(REG_TRIGGER_COUNT)
     sc.check(REG_FRAME_COUNT)
+    early_end_records(sc, line, n, 0x0800, rng)
     if n == 10:
         two_symbol_words(sc, 0x2, 68)
         two_symbol_words(sc, 0x3, 78)
diff -ruN a/model/kapok_trig_model.py b/model/kapok_trig_model.py
--- a/model/kapok_trig_model.py
+++ b/model/kapok_trig_model.py
@@ -150,7 +150,7 @@
 
 # ID fields
 ID_PREFIX = 0x4B54
-BASE_REVISION = 0x03
+BASE_REVISION = 0x04
 METAL_REVISION = 0x00
 ID_VALUE = ID_PREFIX << 16 | BASE_REVISION << 8 | METAL_REVISION
 
@@ -556,6 +556,7 @@
     def frame_symbol(self, symbol):
         byte, k, error, slot = symbol
         if error:
+            self.end_header()
             return None
         if k and byte == K27_7:
             self.end_frame()
@@ -566,9 +567,10 @@
         if frame is None:
             return None
         if k:
-            frame.header_open = False
             if byte == K29_7:
                 self.end_frame()
+            else:
+                self.end_header()
             return None
         if not frame.header_open:
             return None
@@ -592,6 +594,12 @@
         fired = matched & self.field(REG_TRIG_CTRL, 0, 4)
         return (slot, fired) if fired else None
 
+    def end_header(self):
+        frame = self.frame
+        if frame is not None and frame.header_open:
+            frame.header_open = False
+            self.flush_record(frame)
+
     def end_frame(self):
         frame = self.frame
         if frame is not None and not frame.ended:
@@ -648,7 +656,7 @@
             self.counters["extra"] = sat32(self.counters["extra"] + 1)
             return
         frame.first_hit = hit
-        if frame.ended or len(frame.bytes) == 8:
+        if not frame.header_open:
             self.flush_record(frame)
 
     def flush_record(self, frame):
diff -ruN a/rtl/csr_axil.sv b/rtl/csr_axil.sv
--- a/rtl/csr_axil.sv
+++ b/rtl/csr_axil.sv
@@ -61,7 +61,7 @@
 );
 
   localparam logic [15:0] ID_PREFIX = 16'h4B54;
-  localparam logic [7:0] BASE_REVISION = 8'h03;
+  localparam logic [7:0] BASE_REVISION = 8'h04;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CONFIG = 10'h001;
diff -ruN a/rtl/event_recorder.sv b/rtl/event_recorder.sv
--- a/rtl/event_recorder.sv
+++ b/rtl/event_recorder.sv
@@ -16,6 +16,7 @@
   input  logic [3:0]  frame_flags,
   input  logic        frame_complete,
   input  logic        frame_ended,
+  input  logic        header_open,
   input  logic [15:0] closed_header,
   input  logic [3:0]  closed_flags,
   input  logic        closed_complete,
@@ -46,7 +47,7 @@
   assign seen_now   = seen_q & ~frame_start;
   assign first_hit  = hit_taken & ~no_frame & ~seen_now;
   assign extra_hit  = hit_taken & ~no_frame & seen_now;
-  assign frame_done = frame_complete | frame_ended;
+  assign frame_done = frame_complete | frame_ended | ~header_open;
 
   // before the first frame the header fields stay zero
   always_comb begin
diff -ruN a/rtl/field_match.sv b/rtl/field_match.sv
--- a/rtl/field_match.sv
+++ b/rtl/field_match.sv
@@ -23,6 +23,7 @@
   output logic [3:0]   frame_flags,
   output logic         frame_complete,
   output logic         frame_ended,
+  output logic         header_open,
   output logic [15:0]  closed_header,
   output logic [3:0]   closed_flags,
   output logic         closed_complete,
@@ -229,6 +230,7 @@
   assign frame_flags    = flags_q;
   assign frame_complete = complete_q;
   assign frame_ended    = ended_q;
+  assign header_open    = in_header_q;
 
   // decode error counter, saturating
   logic [32:0] errors_sum;
diff -ruN a/rtl/kapok_trig.sv b/rtl/kapok_trig.sv
--- a/rtl/kapok_trig.sv
+++ b/rtl/kapok_trig.sv
@@ -168,6 +168,7 @@
   logic [3:0]  frame_flags;
   logic        frame_complete;
   logic        frame_ended;
+  logic        header_open;
   logic [15:0] closed_header;
   logic [3:0]  closed_flags;
   logic        closed_complete;
@@ -522,6 +523,7 @@
     .frame_flags     (frame_flags),
     .frame_complete  (frame_complete),
     .frame_ended     (frame_ended),
+    .header_open     (header_open),
     .closed_header   (closed_header),
     .closed_flags    (closed_flags),
     .closed_complete (closed_complete),
@@ -595,6 +597,7 @@
     .frame_flags     (frame_flags),
     .frame_complete  (frame_complete),
     .frame_ended     (frame_ended),
+    .header_open     (header_open),
     .closed_header   (closed_header),
     .closed_flags    (closed_flags),
     .closed_complete (closed_complete),
diff -ruN a/tb/kapok_trig_tb.sv b/tb/kapok_trig_tb.sv
--- a/tb/kapok_trig_tb.sv
+++ b/tb/kapok_trig_tb.sv
@@ -74,7 +74,7 @@
 
   // ID fields
   localparam logic [15:0] ID_PREFIX = 16'h4B54;
-  localparam logic [7:0] BASE_REVISION = 8'h03;
+  localparam logic [7:0] BASE_REVISION = 8'h04;
   localparam logic [7:0] METAL_REVISION = 8'h00;
 
   localparam logic [31:0] CMD_ARM = 32'h01;
