diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -636,6 +636,34 @@
     sc.write(REG_CTRL, 0x3)
     sc.events()
 
+    # recording off while a first hit waits for its header: no record and no count
+    samples = line.segment(commas(4) + frame_symbols(header, [3, 1, 4], idle=4), gbps, phase)
+    w = [end[0] for end in probe_ends(sc, words_of(samples)) if end[3] and end[2] == K27_7][0]
+    put(samples, w + 1, late[3], spike)
+    words = words_of(samples)
+    # the cut falls after header byte 5
+    cut = w + 16
+    assert [end for end in probe_ends(sc, words[:cut]) if not end[3]][-1][2] == header[5]
+    sc.send(words[:cut], wait=True)
+    sc.write(REG_CTRL, 0x1)
+    sc.wait(10)
+    sc.send(words[cut:])
+    sc.sync()
+    sc.write(REG_CTRL, 0x3)
+
+    # with no pattern enabled the next record still carries every match
+    sc.write(REG_TRIG_CTRL, 0x0)
+    samples = line.segment(commas(4) + frame_symbols(header, [2, 7], idle=4), gbps, phase)
+    w = [end[0] for end in probe_ends(sc, words_of(samples)) if end[3] and end[2] == K27_7][0]
+    put(samples, w + 2, late[3], spike)
+    sc.send(words_of(samples))
+    sc.sync()
+    sc.events()
+    sc.check(REG_FRAME_COUNT)
+    sc.check(REG_EXTRA_HITS)
+    sc.check(REG_LOST_RECORDS)
+    sc.write(REG_TRIG_CTRL, 0xF)
+
     # full event memory: 80 short frames with one hit each
     sc.tready(TREADY_LOW)
     before = len(sc.model.records)
@@ -794,6 +822,25 @@
     sc.cmd(CMD_STOP)
     sc.wait(20)
     sc.dump()
+
+    # both paths on: the integral correction of a word reaches the slot phases with the proportional one,
+    # 14 cycles later, so the histogram of framed traffic 200 ppm fast matches the model bin by bin
+    sc.send([[0] * 32] * 17)
+    sc.write(REG_LOOP_GAIN, 0x0806)
+    sc.write(REG_NCO_FREQ, rate_freq(3))
+    sc.write(REG_NCO_PHASE, 0x1000)
+    sc.cmd(CMD_NCO_LOAD)
+    sc.cmd(CMD_CLEAR)
+    sc.wait(300)
+    sc.cmd(CMD_ARM)
+    stream, _, _, _ = slicer_words(3, 0x1000, 3000, ppm=200, seed=460)
+    sc.send(stream)
+    sc.gap(20)
+    sc.sync(40)
+    sc.cmd(CMD_STOP)
+    sc.wait(20)
+    sc.check(REG_NCO_FREQ_NOW)
+    sc.dump()
     sc.finish()
     return sc
 
@@ -866,10 +913,65 @@
     sc.check_delta(REG_DECODE_ERRORS)
     sc.check(REG_TRIGGER_COUNT)
     sc.check(REG_FRAME_COUNT)
+    if n == 10:
+        two_symbol_words(sc, 0x2, 68)
+        two_symbol_words(sc, 0x3, 78)
     sc.finish()
     return sc
 
 
+def two_symbol_words(sc, enabled, seed):
+    """Slot 0 sits just inside its window at 10 Gb/s, and the proportional path moves it across the edge
+    now and then, so a word carries 11 bits and two header bytes can end in one word, at slots 0 and 31.
+    Pattern 0 ends at byte 2 and pattern 1 at byte 3. With pattern 1 enabled alone every trigger takes the
+    slot of byte 3, and with both enabled the slot of byte 2."""
+    rng = random.Random(seed)
+    freq = rate_freq(10)
+    phase = (0x8000 + freq // 2 - 0x0080) & 0xFFFF
+    ends = [2, 3, 6, 7]
+    values = [0x3A, 0xC5, 0x96, 0x69]
+    for p in range(4):
+        value = [0] * 8
+        mask = [0] * 8
+        value[ends[p]] = values[p]
+        mask[ends[p]] = 0xFF
+        pattern_regs(sc, p, value, mask)
+    sc.write(REG_TRIG_CTRL, enabled)
+    sc.write(REG_TRIG_HOLDOFF, 0)
+    sc.cmd(CMD_ARM)
+    sc.snap(REG_HOLDOFF_DROPS)
+    pairs = []
+
+    def on_word(out, samples):
+        slots = [slot for byte, k, error, slot in out["symbols"] if not k]
+        frame = sc.model.frame
+        if len(slots) == 2 and frame is not None and len(frame.bytes) == ends[1] + 1:
+            pairs.append(slots)
+
+    # one more idle bit ahead of the stream in each run
+    for run in range(10):
+        sc.write(REG_LOOP_GAIN, 0x0F06)
+        sc.write(REG_THRESHOLD, 0x0880)
+        sc.write(REG_NCO_FREQ, freq)
+        sc.write(REG_NCO_PHASE, phase)
+        sc.cmd(CMD_NCO_LOAD)
+        symbols = commas(6)
+        for f in range(28):
+            header = [rng.randrange(256) for _ in range(8)]
+            for p in range(4):
+                header[ends[p]] = values[p]
+            symbols += frame_symbols(header, [rng.randrange(256) for _ in range(3)], idle=2)
+        bits = [0] * (run + 1) + encode_stream(symbols + commas(4), -1)
+        sc.on_word = on_word
+        sc.send(words_of(Line().samples(bits, 10, phase)))
+        sc.on_word = None
+        sc.sync(60)
+    assert len(pairs) >= 2, pairs
+    sc.triggers()
+    sc.check(REG_TRIGGER_COUNT)
+    sc.check_delta(REG_HOLDOFF_DROPS)
+
+
 def case_stop_full():
     sc = Scenario("stop_full")
     rng = random.Random(12)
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
 
@@ -460,8 +460,12 @@
             event = self.frame_symbol(symbol)
             if event is not None:
                 matches.append(event)
-        for slot, patterns in matches:
-            self.trigger(index, slot, patterns)
+        # symbols of one word form one match event with the earlier slot
+        if matches:
+            patterns = 0
+            for slot, fired in matches:
+                patterns |= fired
+            self.trigger(index, matches[0][0], patterns)
         out["matches"] = matches
 
         # mask test and records
@@ -572,19 +576,20 @@
         frame.bytes.append(byte)
         if b == 7:
             frame.header_open = False
-        enabled = self.field(REG_TRIG_CTRL, 0, 4)
-        fired = 0
+        matched = 0
         lasts = self.patterns_last()
         for p in range(4):
-            if lasts[p] != b or not enabled >> p & 1:
+            if lasts[p] != b:
                 continue
             values = self.pattern_bytes(p, 0)
             masks = self.pattern_bytes(p, 8)
             if all(((frame.bytes[i] ^ values[i]) & masks[i]) == 0 for i in range(b + 1)):
-                fired |= 1 << p
-        frame.flags |= fired
+                matched |= 1 << p
+        # records carry every match, the trigger only enabled ones
+        frame.flags |= matched
         if b == 7:
             self.flush_record(frame)
+        fired = matched & self.field(REG_TRIG_CTRL, 0, 4)
         return (slot, fired) if fired else None
 
     def end_frame(self):
@@ -650,6 +655,9 @@
         if frame.first_hit is None or frame.recorded:
             return
         frame.recorded = True
+        # a held record released while recording is off is dropped
+        if not self.field(REG_CTRL, 1, 1):
+            return
         byte0 = frame.bytes[0] if len(frame.bytes) > 0 else 0
         byte1 = frame.bytes[1] if len(frame.bytes) > 1 else 0
         self.write_record(frame.count, byte0, byte1, frame.flags, len(frame.bytes) == 8, frame.first_hit)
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
@@ -906,7 +906,7 @@
 
   task automatic load_case(input string name);
     string base;
-    base = {"build/eco12/src/tests/cases/", name};
+    base = {"build/src/tests/cases/", name};
     $readmemh({base, ".ops.hex"}, op_mem);
     $readmemh({base, ".words.hex"}, word_mem);
     $readmemh({base, ".trig.hex"}, trig_mem);
@@ -2889,7 +2889,7 @@
     logic [31:0] pattern;
     logic [1:0] resp;
     int rows;
-    $readmemh("build/eco12/src/tests/cases/registers.hex", reg_mem);
+    $readmemh("build/src/tests/cases/registers.hex", reg_mem);
     rows = int'(reg_mem[0][15:0]);
     // reset values
     for (int i = 1; i < 2 * rows + 1; i += 2) begin
