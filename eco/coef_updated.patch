diff -ruN a/model/aligner_model.py b/model/aligner_model.py
--- a/model/aligner_model.py
+++ b/model/aligner_model.py
@@ -168,6 +168,9 @@
         self.pilot_tone = 0
         self.window = 0
         self.seq_error = 0
+        # init rewrites every correction, so the first access reads the flag set
+        self.coef_updated = 1
+        self.coef_updated_before = 1
         self.pilot_fresh = 0
         self.tt_word0 = 0
         self.tt_next = 0
@@ -179,6 +182,7 @@
         self.late_captures = []
         self.ended_good = False
         self.tail = []
+        self.coef_writes = 0
 
         # init sequence result
         self.c_re = np.full((LINES, GROUPS), ONE, dtype=np.int64)
@@ -229,8 +233,11 @@
                 self.amp = data & 0x7FFF
             elif address == 0x003:
                 self.pilot_tone = data & 0xFFF
-            elif address == 0x004 and data & 0x2:
-                self.seq_error = 0
+            elif address == 0x004:
+                if data & 0x2:
+                    self.seq_error = 0
+                if data & 0x4:
+                    self.coef_updated = 0
             elif address == 0x006:
                 self.tt_word0 = data
             elif address == 0x007:
@@ -244,7 +251,7 @@
             0x001: self.step,
             0x002: self.amp,
             0x003: self.pilot_tone,
-            0x004: 1 | (self.seq_error << 1),
+            0x004: 1 | (self.seq_error << 1) | (self.coef_updated << 2),
             0x005: self.pilot_fresh,
             0x006: self.tt_word0,
             0x007: self.tt_next,
@@ -278,6 +285,8 @@
             self.seq_error = 1
             self.drop_tail(gap)
         self.tail = []
+        self.coef_writes = 0
+        self.coef_updated_before = self.coef_updated
 
         # symbol start
         self.delay_active = list(self.delay_pending)
@@ -329,6 +338,13 @@
             if not tail_write_lands(write_edge, distance, gap):
                 banks[bank][0][line, group] = old_re
                 banks[bank][1][line, group] = old_im
+        # The flag stays as it was when the gap dropped every correction write of the symbol.
+        if self.coef_writes and self.coef_writes == self.coef_tail_dropped(gap):
+            self.coef_updated = self.coef_updated_before
+
+    def coef_tail_dropped(self, gap):
+        return sum(1 for write_edge, distance, bank, *_ in self.tail
+                   if bank == "c" and not tail_write_lands(write_edge, distance, gap))
 
     def tone_codes(self, tones, table):
         # from tone 16 on, the current word is the one that the sequencer fetched
@@ -350,6 +366,7 @@
         rows = zip(lines.tolist(), tones.tolist(), codes.tolist(), u_re.tolist(),
                    u_im.tolist(), y_re.tolist(), y_im.tolist())
         tail = []
+        coef_writes = 0
 
         for index, (line, tone, code, ur, ui, yr, yi) in enumerate(rows):
             if line >= LINES:
@@ -370,6 +387,7 @@
                                  c_re[line][group], c_im[line][group]))
                 c_re[line][group], c_im[line][group] = lms_step(
                     used_re[line][group], used_im[line][group], sum_re, sum_im, step)
+                coef_writes += 1
                 sum_re, sum_im = 0, 0
             if distance <= TAIL_TONES:
                 tail.append((SUM_WRITE_EDGE, distance, "e", line, group,
@@ -381,6 +399,9 @@
         self.e_re = np.array(e_re, dtype=np.int64)
         self.e_im = np.array(e_im, dtype=np.int64)
         self.tail = tail
+        self.coef_writes = coef_writes
+        if coef_writes:
+            self.coef_updated = 1
 
 
 class Aligner:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -108,9 +108,9 @@
     part.run_symbol(zero, zero, table, lines, tones)
     assert model.unpack(part.access(0xC00 + 128 * 3)) == (-2016, 0)
     assert part.access(0xC00 + 128 * 3 + 20) == 0
-    assert part.access(0x004) == 0x3
+    assert part.access(0x004) == 0x7
     part.access(0x004, True, 0x2)
-    assert part.access(0x004) == 0x1
+    assert part.access(0x004) == 0x5
 
 
 # UPDATER
@@ -262,3 +262,55 @@
     assert part.seq_error == 1
     assert last_group(part, 0xC00) == [0] * 5 + [-1953] * 3
     assert last_group(part, 0x800) == [20480] * 3 + [16384] * 5
+
+
+# CORRECTION-UPDATE FLAG
+
+def test_flag_set_after_init():
+    part = model.Partition()
+    assert part.access(0x004) == 0x5
+    part.access(0x004, True, 0x2)
+    assert part.access(0x004) == 0x5
+    part.access(0x004, True, 0x4)
+    assert part.access(0x004) == 0x1
+
+
+def test_flag_by_window():
+    for ctrl, code, flagged in ((0x3, 0x7, 1), (0x1, 0x7, 0), (0x3, 0x6, 0), (0x3, 0x0, 0)):
+        part, table = quiet_partition(500, 0, ctrl=ctrl, step=2)
+        part.access(0x004, True, 0x4)
+        run_quiet(part, table, code)
+        assert part.coef_updated == flagged, (ctrl, code)
+
+
+def test_flag_kept_by_chain_writes():
+    part = model.Partition()
+    part.access(0x004, True, 0x4)
+    part.access(0x800 + 128 * 2 + 5, True, model.pack(100, -100))
+    part.access(0xC00 + 128 * 2 + 5, True, model.pack(7, 7))
+    part.access(0x004, True, 0x3)
+    assert part.access(0x004) == 0x1
+
+
+def test_flag_after_short_gap():
+    # groups 0 to 126 land long before any gap, so a short gap keeps the flag
+    for gap in (0, 12, 16):
+        part, table = ended_sync_symbol()
+        part.run_symbol(ZERO, ZERO, table, gap=gap)
+        assert part.coef_updated == 1, gap
+
+
+def test_flag_only_from_dropped_writes():
+    # a stream of group 127 alone, whose updates a gap of 0 drops every one of
+    part, table = quiet_partition(500, 0, ctrl=0x3, step=2)
+    part.access(0x004, True, 0x4)
+    lines, tones = model.regular_stream()
+    tail = slice(LINES * (TONES - 32), None)
+    part.symbol_class = 0x7
+    part.accumulate(lines[tail], tones[tail], np.zeros(LINES * 32, dtype=np.int64),
+                    ZERO[tail], ZERO[tail], ZERO[tail], ZERO[tail], LINES * 32)
+    assert part.coef_updated == 1
+    part.coef_updated_before = 0
+    part.ended_good = True
+    part.run_symbol(ZERO, ZERO, table, gap=0)
+    assert part.coef_updated == 0
diff -ruN a/rtl/part/part_regs.sv b/rtl/part/part_regs.sv
--- a/rtl/part/part_regs.sv
+++ b/rtl/part/part_regs.sv
@@ -12,6 +12,7 @@
 
   input  logic             init_done,
   input  logic             break_seen,
+  input  logic             coef_write,
   input  logic [31:0]      word_first,
   input  logic [31:0]      word_next,
   input  logic [23:0]      delay_pending [LINES],
@@ -28,6 +29,7 @@
 );
 
   logic seq_error;
+  logic coef_updated;
 
   // WRITES
   always_ff @(posedge clk or negedge rst_n) begin
@@ -64,6 +66,17 @@
     end
   end
 
+  // Init rewrites every correction, so the flag is held set until it is done.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      coef_updated <= 1'b0;
+    end else if (coef_write | ~init_done) begin
+      coef_updated <= 1'b1;
+    end else if (reg_write & (reg_addr == 12'h004) & reg_wdata[2]) begin
+      coef_updated <= 1'b0;
+    end
+  end
+
   // READS
   always_comb begin
     reg_rdata = 32'd0;
@@ -72,7 +85,7 @@
       12'h001: reg_rdata = {28'd0, step};
       12'h002: reg_rdata = {17'd0, amplitude};
       12'h003: reg_rdata = {20'd0, pilot_tone};
-      12'h004: reg_rdata = {30'd0, seq_error, init_done};
+      12'h004: reg_rdata = {29'd0, coef_updated, seq_error, init_done};
       12'h005: reg_rdata = 32'(pilot_fresh);
       12'h006: reg_rdata = word_first;
       12'h007: reg_rdata = word_next;
diff -ruN a/rtl/part/tone_partition.sv b/rtl/part/tone_partition.sv
--- a/rtl/part/tone_partition.sv
+++ b/rtl/part/tone_partition.sv
@@ -544,6 +544,7 @@
     .reg_rdata     (reg_rdata),
     .init_done     (init_done),
     .break_seen    (break_seen),
+    .coef_write    (coef_write),
     .word_first    (word_first),
     .word_next     (word_next),
     .delay_pending (delay_pending),
diff -ruN a/tb/symbol_aligner_tb.sv b/tb/symbol_aligner_tb.sv
--- a/tb/symbol_aligner_tb.sv
+++ b/tb/symbol_aligner_tb.sv
@@ -161,6 +161,7 @@
   bit          p_tt_next_known [4];
   bit          p_tt_word0_known [4];
   bit          p_seq_error [4];
+  bit          p_coef_updated [4];
   logic [23:0] delay_pending [4][LINES];
   logic [23:0] delay_active [4][LINES];
   logic [23:0] delay_before [4][LINES];   // pending delay before the loop's last run
@@ -374,6 +375,9 @@
 
     if (symbol_class[p][0] && p_ctrl[p][1] && (k % 32 == 31)) begin
       mu = 16384 >> p_step[p][3:0];
+      // Groups 0 to 126 land long before a break or gap can drop a write, and no run clears
+      // the flag inside a window, so the flag is set when the write is logged.
+      p_coef_updated[p] = 1'b1;
       log_write(p, 1'b1, l, g);
       c_re[p][l][g] = int'(sat(longint'(c_re[p][l][g]) - sgn(es_re[p][l][g]) * mu, 16));
       c_im[p][l][g] = int'(sat(longint'(c_im[p][l][g]) - sgn(es_im[p][l][g]) * mu, 16));
@@ -672,6 +676,7 @@
       p_tt_next_known[p] = 1'b1;
       p_tt_word0_known[p] = 1'b1;
       p_seq_error[p] = 1'b0;
+      p_coef_updated[p] = 1'b1;
       pilot_fresh[p] = '0;
       started[p] = 1'b0;
       in_symbol[p] = 1'b0;
@@ -746,7 +751,7 @@
           PREG_STEP:        data = p_step[p] & 32'hF;
           PREG_AMP:         data = p_amp[p] & 32'h7FFF;
           PREG_PILOT_TONE:  data = p_pilot_tone[p] & 32'hFFF;
-          PREG_STATUS:      data = {30'b0, p_seq_error[p], 1'b1};
+          PREG_STATUS:      data = {29'b0, p_coef_updated[p], p_seq_error[p], 1'b1};
           PREG_PILOT_FRESH: data = 32'(pilot_fresh[p]);
           PREG_TT_WORD0:    begin data = p_tt_word0[p]; known = p_tt_word0_known[p]; end
           PREG_TT_NEXT:     begin data = p_tt_next[p]; known = p_tt_next_known[p]; end
@@ -786,7 +791,10 @@
         PREG_STEP:       p_step[p] = data & 32'hF;
         PREG_AMP:        p_amp[p] = data & 32'h7FFF;
         PREG_PILOT_TONE: p_pilot_tone[p] = data & 32'hFFF;
-        PREG_STATUS:     if (data[1]) p_seq_error[p] = 1'b0;
+        PREG_STATUS: begin
+          if (data[1]) p_seq_error[p] = 1'b0;
+          if (data[2]) p_coef_updated[p] = 1'b0;
+        end
         PREG_TT_WORD0:   begin p_tt_word0[p] = data; p_tt_word0_known[p] = 1'b1; end
         PREG_WINDOW:     p_window[p] = data & 32'h7;
         PREG_TT_NEXT:    begin p_tt_next[p] = data; p_tt_next_known[p] = 1'b1; end
@@ -1417,7 +1425,7 @@
     if (!value[0]) fail("top init_done never set");
     for (int p = 0; p < 4; p++) begin
       reg_read(part_addr(p, PREG_STATUS), value, 1'b0);
-      if (value[1:0] != 2'b01) fail($sformatf("P%0d STATUS %h after init", p, value));
+      if (value[2:0] != 3'b101) fail($sformatf("P%0d STATUS %h after init", p, value));
     end
     init_confirmed = 1'b1;
   endtask
@@ -1493,7 +1501,7 @@
 
   task automatic run_case(string name, bit figures);
     string dir = {"tests/cases/", name, "/"};
-    logic [31:0] value, plan, expected;
+    logic [31:0] value, plan, expected, case_value;
     logic [1:0] status;
     bit known;
     int first_symbol, symbols_run, key, span, span_max;
@@ -1552,13 +1560,18 @@
         fail($sformatf("bench model: symbol %0d P%0d checksum %h, case %h", i / 4, i % 4, model_checksum[key], case_sum[i]));
     end
 
+    // The cases are written by release 1.1's generator, so bit 2 of a partition's STATUS
+    // is taken from the bench model.
     for (int i = 0; case_expect[i] != 48'hFFFF_FFFF_FFFF; i++) begin
       model_read(int'(case_expect[i][47:32]), status, expected, known);
-      if (known && expected != case_expect[i][31:0])
-        fail($sformatf("bench model: read %h gives %h, case %h", case_expect[i][47:32], expected, case_expect[i][31:0]));
+      case_value = case_expect[i][31:0];
+      if (case_expect[i][47:44] inside {4'h4, 4'h5, 4'h6, 4'h7} && case_expect[i][43:32] == 12'(PREG_STATUS))
+        case_value[2] = expected[2];
+      if (known && expected != case_value)
+        fail($sformatf("bench model: read %h gives %h, case %h", case_expect[i][47:32], expected, case_value));
       reg_read(int'(case_expect[i][47:32]), value);
-      if (value != case_expect[i][31:0])
-        fail($sformatf("case read %h: %h, expected %h", case_expect[i][47:32], value, case_expect[i][31:0]));
+      if (value != case_value)
+        fail($sformatf("case read %h: %h, expected %h", case_expect[i][47:32], value, case_value));
     end
 
     #(20 * AFE_PERIOD);
@@ -1686,7 +1699,17 @@
       end
     join
 
-    // Last sync symbol of the window, so every group updates
+    // Answers of P1 to P3 pass through P0 while its request address still holds STATUS
+    broadcast(PREG_STATUS, 4);
+    for (int p = 1; p < 4; p++) begin
+      reg_read(part_addr(0, PREG_STATUS), value);
+      reg_write(part_addr(p, PREG_AMP), 6000);
+      reg_read(part_addr(0, PREG_STATUS), value);
+      reg_read(part_addr(p, PREG_AMP), value);
+      reg_read(part_addr(p, PREG_STATUS), value);
+    end
+
+    // Last sync symbol of the window, so every group updates and sets coef_updated
     s = plain_symbol(SYMBOL_BEATS, 1'b1, 3, 6000);
     fork
       run_symbol(s);
@@ -1858,7 +1881,8 @@
             || (during.status == STATUS_DONE && during.data != 0))
           fail("first ring access after core reset");
         ring_access(1'b0, part_addr(3, PREG_STATUS), 0, during);
-        if (!during.answered || during.status != STATUS_DONE || during.data != 1)
+        // init sets coef_updated, so the first access after it reads the flag set
+        if (!during.answered || during.status != STATUS_DONE || during.data != 32'h5)
           fail($sformatf("partition STATUS after core reset: status %0d data %h", during.status, during.data));
         if ($realtime < released + 256 * period_ns)
           fail("partition access answered before its init could have finished");
diff -ruN a/tb/tone_partition_chain_tb.sv b/tb/tone_partition_chain_tb.sv
--- a/tb/tone_partition_chain_tb.sv
+++ b/tb/tone_partition_chain_tb.sv
@@ -12,6 +12,8 @@
   localparam int REG_ANSWER_MAX  = 4;   // edges from a register access to its answer
   localparam int BANK_ANSWER_MAX = 32;  // free edges within which a held bank access is answered
   localparam int ACCESS_LIMIT = SYMBOL_BEATS + 2000;
+  localparam int CORR_LANDS   = 19;     // edges from a tone's input to its correction write
+  localparam int SHORT_GAP    = 16;     // fewer idle cycles after a good symbol make the next start a short gap
 
   // CLOCK AND RESET
   real period_ns = 7.0765;
@@ -127,6 +129,15 @@
   logic [23:0] delay_active [LINES];
   logic [31:0] pilot [LINES];
   logic [LINES-1:0] pilot_fresh;
+  bit          coef_updated;
+  longint      coef_lands [$];           // edges at which correction writes land
+  longint      coef_clear_edge;
+  logic [2:0]  sync_pending;
+  logic [2:0]  symbol_class;
+  longint      class_edge;
+  bit          ended_good;
+  longint      last_tone_edge;
+  longint      symbol_first_edge;
 
   function automatic bit is_bank(int addr);
     return addr[11] && int'(addr[9:7]) < LINES;
@@ -151,6 +162,13 @@
     r_window = '0;
     seq_error = 1'b0;
     pilot_fresh = '0;
+    coef_updated = 1'b1;
+    coef_lands.delete();
+    coef_clear_edge = -1;
+    sync_pending = '0;
+    symbol_class = '0;
+    class_edge = -1;
+    ended_good = 1'b0;
   endfunction
 
   // A read of PILOT[l] clears its flag, so every modelled read goes through here once.
@@ -168,7 +186,7 @@
       PREG_STEP:        return 32'(r_step);
       PREG_AMP:         return 32'(r_amp);
       PREG_PILOT_TONE:  return 32'(r_pilot_tone);
-      PREG_STATUS:      return {30'd0, seq_error, 1'b1};
+      PREG_STATUS:      return {29'd0, coef_updated, seq_error, 1'b1};
       PREG_PILOT_FRESH: return 32'(pilot_fresh);
       PREG_TT_WORD0:    return r_tt_word0;
       PREG_TT_NEXT:     return r_tt_next;
@@ -192,7 +210,10 @@
       PREG_STEP:       r_step = data[3:0];
       PREG_AMP:        r_amp = data[14:0];
       PREG_PILOT_TONE: r_pilot_tone = data[11:0];
-      PREG_STATUS:     if (data[1]) seq_error = 1'b0;
+      PREG_STATUS: begin
+        if (data[1]) seq_error = 1'b0;
+        if (data[2]) coef_clear_edge = core_edge + 1;
+      end
       PREG_TT_WORD0:   r_tt_word0 = data;
       PREG_TT_NEXT:    r_tt_next = data;
       PREG_WINDOW:     r_window = data[2:0];
@@ -259,6 +280,8 @@
   logic [31:0]   below_rdata;
   held_t         held [$];
   below_answer_t below_q [$];
+  logic [31:0]   below_data_q [$];     // data of the next answers from below, else random
+  logic [31:0]   last_answer;
   tone_expect_t  tone_q [$];
   bit            init_known = 1'b0;
   bit            started = 1'b0;
@@ -281,6 +304,27 @@
   longint sync_count = 0;
   longint bank_held_count = 0;
 
+  // CORRECTION-UPDATE FLAG AND SYMBOL CLASS
+  // A register write taken at edge n acts at n + 1, and a correction write lands 19 edges
+  // after its tone's input edge. When both fall on one edge the flag is set.
+  function automatic void flag_edge();
+    bit set = 1'b0;
+    while (coef_lands.size() > 0 && coef_lands[0] <= core_edge) begin
+      if (coef_lands[0] == core_edge) set = 1'b1;
+      void'(coef_lands.pop_front());
+    end
+    coef_updated = set | (coef_updated & (coef_clear_edge != core_edge));
+    if (class_edge == core_edge) begin
+      symbol_class = sync_pending;
+      sync_pending = '0;
+    end
+  endfunction
+
+  // A break or a short gap at edge b drops every write that would land after b + 1.
+  function automatic void drop_writes();
+    while (coef_lands.size() > 0 && coef_lands[$] > core_edge + 1) void'(coef_lands.pop_back());
+  endfunction
+
   // INPUT EDGE
   function automatic void take_tone();
     bit accepted;
@@ -298,23 +342,38 @@
 
     if (started) begin
       if (tin_valid && tin_sym && tin_line == 0 && tin_tone == 0) begin
-        if (in_symbol) seq_error = 1'b1;
+        if (in_symbol || (ended_good && core_edge - last_tone_edge <= SHORT_GAP)) begin
+          seq_error = 1'b1;
+          drop_writes();
+        end
         in_symbol = 1'b1;
+        ended_good = 1'b0;
+        symbol_first_edge = core_edge;
+        class_edge = core_edge + 8;
         beat = 0;
         for (int l = 0; l < LINES; l++) delay_active[l] = delay_pending[l];
         symbol_c = bank_c;
       end else if (tin_valid) begin
         if (!in_symbol || tin_sym || int'(tin_line) != beat % LINES || int'(tin_tone) != beat / LINES) begin
           seq_error = 1'b1;
+          if (in_symbol) drop_writes();
           in_symbol = 1'b0;
+          ended_good = 1'b0;
         end
       end else if (in_symbol) begin
         seq_error = 1'b1;
+        drop_writes();
         in_symbol = 1'b0;
       end
       if (in_symbol) begin
+        if (tin_tone[4:0] == 5'd31 && symbol_class[2] && symbol_class[0] && r_ctrl == 2'b11)
+          coef_lands.push_back(core_edge + CORR_LANDS);
         beat++;
-        if (beat == SYMBOL_BEATS) in_symbol = 1'b0;
+        if (beat == SYMBOL_BEATS) begin
+          in_symbol = 1'b0;
+          ended_good = 1'b1;
+          last_tone_edge = core_edge;
+        end
       end
     end
 
@@ -335,7 +394,10 @@
 
   function automatic void take_request();
     held_t h;
-    if (arrived.sync[2]) sync_count++;
+    if (arrived.sync[2]) begin
+      sync_count++;
+      sync_pending = arrived.sync;
+    end
     if (!arrived.valid) return;
     if (arrived.bcast) begin
       if (!arrived.write) fail("bench: broadcast read sent");
@@ -380,6 +442,7 @@
     below_rdata = up_rdata_in;
     pos_expect_valid = 1'b0;
     if (active) begin
+      flag_edge();
       take_tone();
       take_request();
       // a tone keeps a bank access off from its input edge until it is in the output register
@@ -427,7 +490,7 @@
       // the partition below answers after a few edges, now and then after a long hold
       if (!arrived.bcast)
         below_q.push_back('{core_edge + 2 * arrived.hops + 1 + (($urandom % 8 == 0) ? $urandom % 300 : $urandom % 6),
-                            $urandom});
+                            (below_data_q.size() > 0) ? below_data_q.pop_front() : $urandom});
     end
     if (arrived.sync[2] ? dn_sync_out !== arrived.sync : dn_sync_out[2] !== 1'b0)
       fail($sformatf("dn_sync %b passed on as %b", arrived.sync, dn_sync_out));
@@ -454,6 +517,7 @@
       if (h.write) model_write(h.addr, h.wdata);
       else expected = model_read(h.addr);
     end
+    last_answer = up_rdata_out;
     if (up_rdata_out !== expected)
       fail($sformatf("%s of %h answered %h, expected %h", access_kind(h.write), h.addr, up_rdata_out, expected));
     if (!h.write && h.addr == PREG_STATUS && up_rdata_out[0] === 1'b1) init_known = 1'b1;
@@ -627,6 +691,11 @@
   int tone_beats = 0;
   int tone_next = 0;
   int tone_seed = 0;
+  int idle_driven = 0;
+  bit follow_pending = 1'b0;   // a symbol to start exactly follow_gap idle cycles after this one
+  int follow_gap;
+  int follow_beats;
+  int follow_seed;
 
   function automatic logic [31:0] tone_data(int seed, int n);
     logic [31:0] h = hash32(32'(seed) * 32'h9E3779B9 ^ 32'(n));
@@ -640,6 +709,12 @@
 
   always @(negedge clk_core) begin
     logic [31:0] x;
+    if (follow_pending && tone_next >= tone_beats && idle_driven == follow_gap) begin
+      follow_pending = 1'b0;
+      tone_seed = follow_seed;
+      tone_next = 0;
+      tone_beats = follow_beats;
+    end
     if (tone_next < tone_beats) begin
       x = tone_data(tone_seed, tone_next);
       tin_valid = 1'b1;
@@ -649,7 +724,9 @@
       tin_re = x[31:16];
       tin_im = x[15:0];
       tone_next++;
+      idle_driven = 0;
     end else begin
+      idle_driven++;
       tin_valid = 1'b0;
       tin_sym = 1'($urandom);
       tin_line = 3'($urandom);
@@ -665,6 +742,13 @@
     tone_beats = beats;
   endtask
 
+  task automatic start_after(int gap, int beats, int seed);
+    follow_gap = gap;
+    follow_beats = beats;
+    follow_seed = seed;
+    follow_pending = 1'b1;
+  endtask
+
   task automatic wait_beat(int n);
     wait (tone_next >= n || tone_next >= tone_beats);
   endtask
@@ -963,6 +1047,139 @@
     access(1'b0, 0, PREG_STATUS, '0);
   endtask
 
+  // CORRECTION-UPDATE FLAG RUN
+  // A STATUS write taken at edge n acts at edge n + 1, and a read taken at edge n returns
+  // the flag as it stands after that edge. With a the input edge of a symbol's last tone,
+  // the correction of line l, tone k lands at a - 8 (4095 - k) - (7 - l) + 19: the window's
+  // last one (line 7, tone 4095) at a + 19, the one before the last tone 4095 at a - 237.
+  // A start at edge b after a short gap drops every write that would land after b + 1.
+  task automatic read_flag(bit flag, string what);
+    access(1'b0, 0, PREG_STATUS, '0);
+    if (last_answer[2] !== flag) fail($sformatf("%s: STATUS %h, coef_updated expected %b", what, last_answer, flag));
+  endtask
+
+  task automatic clear_flag();
+    access(1'b1, 0, PREG_STATUS, 32'h4);
+  endtask
+
+  // The request is driven after edge n - 2, taken at n - 1 and acts at n.
+  task automatic clear_flag_at(longint n);
+    if (core_edge >= n - 2 || request_q.size() != 0) fail($sformatf("bench: clear for edge %0d placed too late", n));
+    wait (core_edge == n - 2);
+    clear_flag();
+  endtask
+
+  task automatic wait_edge(longint n);
+    wait (core_edge >= n);
+  endtask
+
+  task automatic short_symbol(int seed);
+    send_sync(3'b111);
+    idle(20);
+    start_symbol(64 * LINES, seed);
+    wait_symbol_end();
+  endtask
+
+  task automatic test_coef_updated();
+    longint first_edge, last_edge;
+    reset_and_init();
+    read_flag(1'b1, "first access after init");
+
+    // STEP 15 makes every update step zero, so the corrections and outputs stay known.
+    access(1'b1, 0, PREG_STEP, 15);
+    access(1'b1, 0, PREG_AMP, 3000);
+    access(1'b1, 0, PREG_CTRL, 3);
+
+    // Update window. Its 64 tones land groups 0 and 1 before the break at their end.
+    clear_flag();
+    read_flag(1'b0, "after the clear");
+    short_symbol(800);
+    read_flag(1'b1, "after an update window");
+
+    // answers from the partitions below keep their own bit 2 after a STATUS read here
+    for (int hops = 1; hops < 4; hops++) begin
+      read_flag(1'b1, "before answers from below");
+      below_data_q.push_back(32'h0000_0000);
+      access(1'b1, hops, PREG_AMP, 32'h10 + hops);
+      read_flag(1'b1, "before answers from below");
+      below_data_q.push_back(32'hFFFF_FFFB);
+      access(1'b0, hops, PREG_STATUS, '0);
+      below_data_q.push_back(32'h0000_0001);
+      access(1'b0, hops, PREG_C + 128 * hops, '0);
+    end
+
+    // accumulate-only window
+    access(1'b1, 0, PREG_CTRL, 1);
+    clear_flag();
+    short_symbol(801);
+    read_flag(1'b0, "after an accumulate-only window");
+
+    // chain and broadcast writes of C and ESUM
+    access(1'b1, 0, PREG_CTRL, 3);
+    access(1'b1, 0, PREG_C + 128 * 3 + 7, {16'd16384, 16'd0});
+    access(1'b1, 0, PREG_ESUM + 128 * 5 + 9, $urandom);
+    broadcast(PREG_C + 128 * 6 + 1, {16'd16384, 16'd0});
+    broadcast(PREG_ESUM + 128 * 2 + 4, $urandom);
+    wait_sent();
+    idle(BANK_ANSWER_MAX + LATENCY + 4);
+    access(1'b0, 0, PREG_C + 128 * 3 + 7, '0);
+    access(1'b0, 0, PREG_ESUM + 128 * 5 + 9, '0);
+    read_flag(1'b0, "after chain writes of C and ESUM");
+
+    // Symbol S1, then a gap of 12: lines 0 to 2 of tone 4095 land at a + 12 to a + 14, and
+    // lines 3 to 7 are dropped. The clear acts at a + 15, with line 3's dropped write.
+    clear_flag();
+    send_sync(3'b111);
+    idle(20);
+    start_symbol(SYMBOL_BEATS, 810);
+    wait_beat(100);
+    first_edge = symbol_first_edge;
+    last_edge = first_edge + SYMBOL_BEATS - 1;
+    send_sync(3'b111);
+    start_after(12, SYMBOL_BEATS, 811);
+    clear_flag_at(last_edge + 15);
+    wait_edge(last_edge + 24);
+    read_flag(1'b0, "clear racing a dropped write");
+
+    // S2, then a gap of 0: its last landed write is at a - 237 and its first dropped
+    // one at a + 12. The clear acts at a - 100.
+    first_edge = last_edge + 13;
+    if (symbol_first_edge != first_edge) fail($sformatf("bench: S2 started at %0d, not %0d", symbol_first_edge, first_edge));
+    last_edge = first_edge + SYMBOL_BEATS - 1;
+    wait_edge(first_edge + 100);
+    send_sync(3'b111);
+    start_after(0, SYMBOL_BEATS, 812);
+    clear_flag_at(last_edge - 100);
+    wait_edge(last_edge + 24);
+    read_flag(1'b0, "clear between the last landed and the first dropped write");
+
+    // S3, then a long gap. The clear acts at a + 19, with the window's last landed write.
+    first_edge = last_edge + 1;
+    last_edge = first_edge + SYMBOL_BEATS - 1;
+    clear_flag_at(last_edge + 19);
+    wait_symbol_end();
+    if (symbol_first_edge != first_edge) fail($sformatf("bench: S3 started at %0d, not %0d", symbol_first_edge, first_edge));
+    read_flag(1'b1, "clear racing the last landed write");
+
+    // core reset alone in mid-symbol
+    access(1'b1, 0, PREG_CTRL, 0);
+    clear_flag();
+    read_flag(1'b0, "before the core reset");
+    start_symbol(600 * LINES, 820);
+    wait_beat(300);
+    rst_core_n = 1'b0;
+    #(RESET_MIN);
+    rst_core_n = 1'b1;
+    wait_init();
+    if (last_answer[2] !== 1'b1) fail($sformatf("first access after a core reset: STATUS %h, coef_updated not set", last_answer));
+    wait_symbol_end();
+    read_flag(1'b1, "after the core reset");
+    setup_symbol(0, 1);
+    start_symbol(40 * LINES, 821);
+    wait_symbol_end();
+    access(1'b0, 0, PREG_STATUS, '0);
+  endtask
+
   // MAIN
   real watchdog_us = 2000.0;
 
@@ -976,6 +1193,7 @@
       "requests": test_requests();
       "symbols":  test_symbols();
       "resets":   test_resets();
+      "coef_updated": test_coef_updated();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
