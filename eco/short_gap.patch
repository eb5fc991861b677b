diff -ruN a/rtl/part/part_input.sv b/rtl/part/part_input.sv
--- a/rtl/part/part_input.sv
+++ b/rtl/part/part_input.sv
@@ -5,6 +5,7 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic               init_done,
+  input  logic               write_tail,    // c16 holds a writing tone of this symbol
 
   input  logic               tin_valid,
   input  logic               tin_sym,
@@ -68,6 +69,7 @@
   logic gap;
   logic inside_start;
   logic last_position;
+  logic short_gap;
 
   assign start = in_valid & in_sym;
   assign start_good = start & (in_line == 3'd0) & (in_tone == 12'd0);
@@ -77,12 +79,15 @@
   assign gap = ~in_valid & in_symbol;
   assign inside_start = start & in_symbol;
   assign last_position = (expected_line == LAST_LINE) & (expected_tone == 12'd4095);
+  assign short_gap = start & write_tail;
 
   // The break is taken from the input register, so a bank write already
   // registered for the next edge still lands. Every later write of the
-  // broken symbol is dropped through its tag.
-  assign break_seen = mismatch | outside | gap | inside_start | (start & ~start_good);
-  assign kill_symbol = mismatch | gap | inside_start;
+  // broken symbol is dropped through its tag. A start that comes while the
+  // earlier symbol's tones are still short of their bank writes drops those
+  // writes the same way, so that the new symbol never meets them.
+  assign break_seen = mismatch | outside | gap | inside_start | short_gap | (start & ~start_good);
+  assign kill_symbol = mismatch | gap | inside_start | short_gap;
 
   assign tone_tag = start ? ~symbol_tag : symbol_tag;
   assign tone_write_ok = in_valid & (start ? start_good : ~(broken | mismatch | outside));
diff -ruN a/rtl/part/pipe_control.sv b/rtl/part/pipe_control.sv
--- a/rtl/part/pipe_control.sv
+++ b/rtl/part/pipe_control.sv
@@ -12,6 +12,7 @@
   input  logic        tone_write_ok,
   input  logic        symbol_tag,
   input  logic        kill_symbol,
+  output logic        write_tail,       // c16 holds a writing tone of the current symbol
 
   input  logic [1:0]  quadrant_c1,
   input  logic [1:0]  u_sign_c8,
@@ -98,6 +99,10 @@
     end
   end
 
+  // A good symbol is contiguous, so c16 holds one of its writing tones
+  // exactly while fewer than 16 idle cycles have followed its last tone.
+  assign write_tail = write_ok[16] & (tag[16] == symbol_tag);
+
   // BANK WRITE ENABLES
   // The write enables are registers of their own, so that the macro enable
   // and write pins see no logic beyond the bank select.
diff -ruN a/rtl/part/tone_partition.sv b/rtl/part/tone_partition.sv
--- a/rtl/part/tone_partition.sv
+++ b/rtl/part/tone_partition.sv
@@ -81,6 +81,7 @@
   logic               symbol_tag;
   logic               tone_tag;
   logic               tone_write_ok;
+  logic               write_tail;
 
   part_input #(
     .LINES (LINES)
@@ -88,6 +89,7 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .init_done     (init_done),
+    .write_tail    (write_tail),
     .tin_valid     (tin_valid),
     .tin_sym       (tin_sym),
     .tin_line      (tin_line),
@@ -194,6 +196,7 @@
     .tone_write_ok (tone_write_ok),
     .symbol_tag    (symbol_tag),
     .kill_symbol   (kill_symbol),
+    .write_tail    (write_tail),
     .quadrant_c1   (quadrant_c1),
     .u_sign_c8     (u_negative_c8),
     .sync_pending  (sync_pending),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,9 +30,23 @@
 the same reason a request sent in the first four ``clk_ring`` cycles after a
 ring reset may vanish, and the peer sends it again.
 
+A short gap is exact instead. The interface note of release 1.1 gives the
+edge of every write: a tone captured at edge k writes its sum at edge k + 17
+and its correction at edge k + 19, and a start at edge b that comes fewer than
+16 idle cycles after the last tone of a good symbol drops every write of that
+symbol that would land after edge b + 1. The model undoes exactly those
+writes and keeps the others, so every entry stays known. A ``WINDOW`` write
+changes the clip of the terms that reach c14 after it lands, which the bench
+cannot time from the ring, so terms formed while one is on its way, and the
+writes of the 16 edges before it was sent, are unknown until read back.
+
+A symbol ends with its last beat, and the idle count of a symbol is the
+exact number of idle cycles before the next one starts.
+
 The case runs also compare the bench's own model with every checksum,
 register value and NCO word of the case, so the two models check each other.
-All nine runs take about 13 s together on RTL.
+All twelve runs take about 31 s together on RTL, of which the three short-gap
+runs take about 18 s.
 
 Build and runs
 --------------
@@ -108,6 +122,34 @@
        strobe in the gap and one inside a symbol set ``strobe_error`` and
        send no code. ``SYNCS``, ``SYMBOLS`` and the window count follow four
        windows of W = 2, including a ``WINDOW`` write that restarts one.
+   * - ``short_gap``
+     - Replay of ``tests/cases/short_gap``: gaps of 12, 1, 15 and 5 idle
+       cycles at W = 1, written by the model of release 1.1 (E3).
+   * - ``short_gap_sweep``
+     - Every gap from 0 to 17 after the last sync symbol of a window, first
+       at W = 0 and then at W = 1, where each follower is the first sync
+       symbol of the next window, so the gap of 1 puts its first error bank
+       read against the earlier symbol's writes (E2, E3, E4). P0 and P1 run
+       the updater, P2 has ``acc_en`` 0 and P3 ``lms_en`` 0. Each full
+       symbol is followed by its gap and a follower of 1,024 beats, in which
+       ``STATUS`` of every partition is read. Group 127 of every line and
+       partition, which holds every write that a gap can drop, is read back
+       after each follower. At the gap of 13 at W = 0 a read of P2, held for
+       the gap, must be answered within 400 beats of the follower's start.
+   * - ``short_gap_cases``
+     - The loop runs on all 32 lines with its pilot tone at 3000 and sends an
+       NCO word in every full symbol, all of them followed by short gaps. A
+       gap of 13 after a data symbol serves a bank read of P1 held for it
+       and sets ``seq_error`` (E1). A bank read of P0 waits through a gap of
+       6 after a sync symbol and its follower, and returns the dropped sum.
+       A start 3 cycles after a symbol that P1 and P3 broke sets no
+       ``seq_error`` there and drops nothing, and P3 then starts with a bad
+       ``tin_sym`` 5 cycles after a good symbol. A ``WINDOW`` write is
+       answered 700 beats before a gap of 2, and the follower, cut short,
+       is followed by a start 3 cycles later. A core reset of 200 ns is
+       asserted 3 beats before the last tone, 4 cycles into a gap of 10 and
+       3 beats after the start, and the first symbol after init must leave
+       ``seq_error`` clear.
 
 Partition chain bench
 ---------------------
@@ -295,3 +337,23 @@
   after that symbol. Both are correct, and every access still sees and lands
   its data in the right order, so the bench cannot fail the mutant without a
   rule that the interface note does not give.
+
+With the short-gap patch, a sign-off run of the partition's design, bench,
+coverage and mutants groups (``signoff/tone_partition_eco.toml``) draws the
+same mutants and gives the same figures: 28 of 30 over all modules and 17 of
+20 in control logic, 16 of 20 by ``symbol_aligner_tb`` alone, with the five
+survivors above (``error_active`` is number 27 in this draw). None of them is
+in the changed logic. The one mutant drawn there, number 2 (``symbol_tag``
+stuck at 0 in ``write_tail``), is caught by ``short_gap``. At the top level
+(``signoff/symbol_aligner_eco.toml``) all 30 and all 20 are caught.
+
+We also applied eight mutants of the changed logic by hand: ``short_gap``
+held at 0, ``short_gap`` left out of ``break_seen`` or of ``kill_symbol``,
+``write_tail`` taken from stage c15 or c17, its tag compare inverted or
+dropped, and the start qualified by ``start_good``. The short-gap runs catch
+all but the dropped tag compare. That one changes nothing at any port: a
+writing tone in c16 whose tag differs from the current symbol's would belong
+to the symbol before the current one, whose start came fewer than 16 cycles
+after it. That start was itself a short gap or a break and cleared the tone's
+write permission in every stage up to c16, so ``write_ok[16]`` is never high
+with a stale tag.
diff -ruN a/tb/symbol_aligner_tb.sv b/tb/symbol_aligner_tb.sv
--- a/tb/symbol_aligner_tb.sv
+++ b/tb/symbol_aligner_tb.sv
@@ -12,6 +12,10 @@
   localparam int RING_FORWARD_EDGES = 0;  // the output register takes the frame at its capture edge
   localparam int LAND_MIN = 13;           // edges from a tone's input before its bank write can land
   localparam int LAND_MAX = 40;           // edges after which it has surely landed
+  localparam int SUM_LANDS = 17;          // edges from a tone's input to its sum write
+  localparam int CORR_LANDS = 19;         // edges from a tone's input to its correction write
+  localparam int SHORT_GAP = 16;          // fewer idle cycles after a good symbol make the next start a short gap
+  localparam int FOLLOWER_BEATS = 1024;
   localparam real RING_PERIOD = 50.0;
   localparam real AFE_PERIOD  = 28.3;
   localparam real RESET_MIN   = 200.0;
@@ -168,6 +172,8 @@
   bit          started [4];
   bit          in_symbol [4];
   bit          broken [4];
+  bit          ended_good [4];
+  longint      last_tone_edge [4];
   int          expected_beat [4];
   logic [2:0]  pending_code [4];
   logic [2:0]  symbol_class [4];
@@ -233,6 +239,8 @@
   int          latency_min = 1 << 30;
   longint      outputs_checked = 0;
   int          beat_now = 0;
+  int          symbol_count = 0;
+  int          symbol_beat = 0;
 
   // ROTATION AND DATAPATH
   function automatic void rotation(input int k, input logic [23:0] delay, output int w_re, output int w_im);
@@ -277,6 +285,18 @@
       void'(write_log[p].pop_front());
   endfunction
 
+  function automatic void undo_write(int p, bank_write_t entry);
+    if (entry.is_corr) begin
+      c_re[p][entry.line][entry.group] = entry.old_re;
+      c_im[p][entry.line][entry.group] = entry.old_im;
+      c_unknown[p][entry.line][entry.group] = entry.old_unknown;
+    end else begin
+      es_re[p][entry.line][entry.group] = entry.old_re;
+      es_im[p][entry.line][entry.group] = entry.old_im;
+      es_unknown[p][entry.line][entry.group] = entry.old_unknown;
+    end
+  endfunction
+
   // Writes of tones that entered in the last LAND_MIN edges cannot have landed and are undone.
   // Older ones may or may not have landed, so their entries become unknown until read back.
   function automatic void suppress_writes(int p);
@@ -284,19 +304,8 @@
     int uncertain [$];
     for (int i = write_log[p].size() - 1; i >= 0; i--) begin
       entry = write_log[p][i];
-      if (entry.edge_no > core_edge - LAND_MIN) begin
-        if (entry.is_corr) begin
-          c_re[p][entry.line][entry.group] = entry.old_re;
-          c_im[p][entry.line][entry.group] = entry.old_im;
-          c_unknown[p][entry.line][entry.group] = entry.old_unknown;
-        end else begin
-          es_re[p][entry.line][entry.group] = entry.old_re;
-          es_im[p][entry.line][entry.group] = entry.old_im;
-          es_unknown[p][entry.line][entry.group] = entry.old_unknown;
-        end
-      end else begin
-        uncertain.push_back(i);
-      end
+      if (entry.edge_no > core_edge - LAND_MIN) undo_write(p, entry);
+      else uncertain.push_back(i);
     end
     foreach (uncertain[n]) begin
       entry = write_log[p][uncertain[n]];
@@ -306,6 +315,30 @@
     write_log[p].delete();
   endfunction
 
+  // A start after a short gap drops exactly the writes that would land after the edge that follows it.
+  function automatic void drop_late_writes(int p);
+    bank_write_t entry;
+    for (int i = write_log[p].size() - 1; i >= 0; i--) begin
+      entry = write_log[p][i];
+      if (entry.edge_no + (entry.is_corr ? CORR_LANDS : SUM_LANDS) > core_edge + 1) undo_write(p, entry);
+    end
+    write_log[p].delete();
+  endfunction
+
+  // A WINDOW write changes the term's clip for every tone that reaches c14 after it lands,
+  // so terms formed while one is on its way are not known.
+  bit window_unsure = 1'b0;
+
+  function automatic void window_write_issued();
+    window_unsure = 1'b1;
+    for (int p = 0; p < 4; p++)
+      foreach (write_log[p][i])
+        if (write_log[p][i].edge_no > core_edge - 16) begin
+          if (write_log[p][i].is_corr) c_unknown[p][write_log[p][i].line][write_log[p][i].group] = 1'b1;
+          else es_unknown[p][write_log[p][i].line][write_log[p][i].group] = 1'b1;
+        end
+  endfunction
+
   // ACCUMULATOR AND UPDATER
   function automatic void accumulate(int p, int l, int k, int u_re, int u_im, int y_re, int y_im, bit value_known);
     int g = k / 32;
@@ -322,7 +355,7 @@
     bit fresh_start = symbol_class[p][1] && (k % 32 == 0);
     int base_re = fresh_start ? 0 : es_re[p][l][g];
     int base_im = fresh_start ? 0 : es_im[p][l][g];
-    bit unknown = !value_known || !code_known || (!fresh_start && es_unknown[p][l][g]);
+    bit unknown = !value_known || !code_known || (!fresh_start && es_unknown[p][l][g]) || window_unsure;
     int mu;
 
     log_write(p, 1'b0, l, g);
@@ -371,10 +404,14 @@
 
     if (v && s) begin
       took_sym = 1'b1;
-      if (in_symbol[p] || l != 0 || k != 0) begin
+      if (ended_good[p] && core_edge - last_tone_edge[p] <= SHORT_GAP) begin
+        p_seq_error[p] = 1'b1;
+        drop_late_writes(p);
+      end else if (in_symbol[p] || l != 0 || k != 0) begin
         p_seq_error[p] = 1'b1;
         suppress_writes(p);
       end
+      ended_good[p] = 1'b0;
       for (int line = 0; line < LINES; line++)
         delay_active[p][line] = delay_pending[p][line];
       symbol_class[p] = pending_code[p];
@@ -396,7 +433,11 @@
         end else begin
           good = 1'b1;
           expected_beat[p]++;
-          if (expected_beat[p] == SYMBOL_BEATS) in_symbol[p] = 1'b0;
+          if (expected_beat[p] == SYMBOL_BEATS) begin
+            in_symbol[p] = 1'b0;
+            ended_good[p] = 1'b1;
+            last_tone_edge[p] = core_edge;
+          end
         end
       end else if (!broken[p]) begin
         brk = 1'b1;
@@ -585,6 +626,7 @@
       started[p] = 1'b0;
       in_symbol[p] = 1'b0;
       broken[p] = 1'b0;
+      ended_good[p] = 1'b0;
       pending_code[p] = '0;
       symbol_class[p] = '0;
       write_log[p].delete();
@@ -1163,6 +1205,8 @@
     int         restart_beats;
     logic [3:0] restart_parts;
     int         strobe_beat;
+    int         late_beat;
+    logic [3:0] late_parts;
   } symbol_t;
 
   logic [31:0] case_x [0:4*SYMBOL_BEATS-1];
@@ -1184,6 +1228,8 @@
     s.restart_beats = 0;
     s.restart_parts = '0;
     s.strobe_beat = -1;
+    s.late_beat = 0;
+    s.late_parts = '0;
     return s;
   endfunction
 
@@ -1215,14 +1261,22 @@
     end
   endtask
 
+  // The symbol ends with its last beat, so that s.idle counts every idle cycle before the next one.
   task automatic drive_symbol(symbol_t s);
-    int next [4] = '{0, 0, 0, 0};
+    int next [4];
+    int first [4];
     bit gapped [4] = '{0, 0, 0, 0};
     bit restarted [4] = '{0, 0, 0, 0};
     int last [4] = '{s.beats, s.beats, s.beats, s.beats};
     bit busy = 1'b1;
     int n, line, tone;
     logic [31:0] x;
+    for (int p = 0; p < 4; p++) begin
+      first[p] = s.late_parts[p] ? s.late_beat : 0;
+      next[p] = first[p];
+    end
+    symbol_count++;
+    symbol_beat = 0;
     while (busy) begin
       @(negedge clk_core);
       busy = 1'b0;
@@ -1232,31 +1286,34 @@
         if (s.restart_parts[p] && !restarted[p] && n == s.restart_beat) begin
           restarted[p] = 1'b1;
           last[p] = s.restart_beats;
+          first[p] = 0;
           n = 0;
         end
         if (s.gap_parts[p] && !gapped[p] && n == s.gap_beat) begin
           gapped[p] = 1'b1;
           drive_idle_fields(p);
-          busy = 1'b1;
         end else if (n < last[p]) begin
           line = n % LINES;
           tone = n / LINES;
           if (s.wrong_parts[p] && n == s.wrong_beat) tone = tone + 1;
           x = s.from_case ? case_x[p * SYMBOL_BEATS + n] : tone_data(s.seed, p, n);
           tin_valid[p] = 1'b1;
-          tin_sym[p] = (n == 0) || (s.sym_parts[p] && n == s.sym_beat);
+          tin_sym[p] = (n == first[p]) || (s.sym_parts[p] && n == s.sym_beat);
           tin_line[p] = 3'(line);
           tin_tone[p] = 12'(tone);
           tin_re[p] = x[31:16];
           tin_im[p] = x[15:0];
-          if (p == 0) sf_strobe = (n == 0 && s.strobe) || (n == s.strobe_beat);
+          if (p == 0) sf_strobe = (n == first[p] && s.strobe) || (n == s.strobe_beat);
           next[p] = n + 1;
-          busy = 1'b1;
         end else begin
           drive_idle_fields(p);
         end
+        if (next[p] < last[p] || (s.gap_parts[p] && !gapped[p] && next[p] == s.gap_beat)
+            || (s.restart_parts[p] && !restarted[p] && next[p] == s.restart_beat))
+          busy = 1'b1;
       end
       beat_now = next[0];
+      symbol_beat = next[0];
     end
     idle(s.idle);
   endtask
@@ -1280,6 +1337,11 @@
     wait (beat_now >= beat);
   endtask
 
+  // Waits for a beat of the symbol that is driven as the given one since the start of the run.
+  task automatic wait_symbol_beat(int count, int beat);
+    wait (symbol_count > count || (symbol_count == count && symbol_beat >= beat));
+  endtask
+
   // START-UP AND CONFIGURATION
   task automatic wait_init();
     logic [31:0] value;
@@ -2054,6 +2116,243 @@
     reg_read(REG_NCO_COUNT, value);
   endtask
 
+  // SHORT GAPS
+  task automatic read_last_groups();
+    for (int p = 0; p < 4; p++)
+      for (int l = 0; l < LINES; l++) read_entries(p, l, GROUPS - 1);
+  endtask
+
+  // Entries that a break left unknown are read once, so that later checks are exact again.
+  task automatic learn_unknown_entries();
+    logic [31:0] value;
+    for (int p = 0; p < 4; p++)
+      for (int l = 0; l < LINES; l++)
+        for (int g = 0; g < GROUPS; g++) begin
+          if (c_unknown[p][l][g]) reg_read(part_addr(p, PREG_C + 128 * l + g), value);
+          if (es_unknown[p][l][g]) reg_read(part_addr(p, PREG_ESUM + 128 * l + g), value);
+        end
+  endtask
+
+  // STATUS must be read while the follower runs, before its own end breaks it.
+  task automatic read_seq_errors(int count, int beats);
+    logic [31:0] value;
+    wait_symbol_beat(count, 2);
+    for (int p = 0; p < 4; p++) reg_read(part_addr(p, PREG_STATUS), value);
+    if (symbol_count != count || symbol_beat >= beats)
+      fail($sformatf("bench: STATUS read after the end of symbol %0d", count));
+  endtask
+
+  // A bank read sent near the end of symbol `count` must be answered while the next symbol is
+  // between beats `first` and `last`. The read is checked against the model when it is answered.
+  task automatic held_read(int addr, int count, int first, int last, string what);
+    finished_t done;
+    wait_symbol_beat(count, SYMBOL_BEATS - 400);
+    done.write = 1'b0;
+    done.addr = addr;
+    done.data = '0;
+    done.check = 1'b1;
+    done.epoch = core_epoch;
+    ring_access(1'b0, addr, 0, done.result);
+    finished.push_back(done);
+    wait (finished.size() == 0);
+    if (symbol_count != count + 1 || symbol_beat < first || symbol_beat > last)
+      fail($sformatf("bank read %h %s answered in beat %0d of symbol %0d", addr, what, symbol_beat, symbol_count));
+  endtask
+
+  // A full symbol, a gap of the given length and a short follower. seq_error is read in the
+  // follower, and group 127 of every line and partition once the follower has drained.
+  // A read of P2, whose accumulator is off, may be held for the gap.
+  task automatic short_gap_step(symbol_t earlier, int gap, symbol_t follower, bit held = 1'b0);
+    int count = symbol_count + 1;
+    earlier.idle = gap;
+    follower.idle = 100;
+    fork
+      begin
+        run_symbol(earlier);
+        run_symbol(follower);
+      end
+      begin
+        if (held) held_read(part_addr(2, PREG_C + 128 * 3 + 127), count, 0, 400, "held for the gap");
+        read_seq_errors(count + 1, follower.beats);
+      end
+    join
+    read_last_groups();
+    learn_unknown_entries();
+    broadcast(PREG_STATUS, 2);
+  endtask
+
+  task automatic short_gap_setup(int seed);
+    load_table(seed);
+    broadcast(PREG_AMP, 7000);
+    broadcast(PREG_STEP, 3);
+    broadcast(PREG_PILOT_TONE, 100);
+    reg_write(part_addr(0, PREG_CTRL), 3);
+    reg_write(part_addr(1, PREG_CTRL), 3);
+    reg_write(part_addr(2, PREG_CTRL), 0);
+    reg_write(part_addr(3, PREG_CTRL), 1);
+  endtask
+
+  // Every gap from 0 to 17 after the last sync symbol of a window, for W = 0 and W = 1.
+  // With W = 1 each follower is the first sync symbol of the next window, so the gap of one
+  // cycle puts the follower's first error bank read against the earlier symbol's writes.
+  task automatic test_short_gap_sweep();
+    start_up();
+    short_gap_setup(61);
+    reg_write(REG_WINDOW, 0);
+    for (int gap = 0; gap <= 17; gap++)
+      short_gap_step(plain_symbol(SYMBOL_BEATS, 1'b1, 100 + gap), gap,
+                     plain_symbol(FOLLOWER_BEATS, 1'b0, 200 + gap), gap == 13);
+
+    reg_write(REG_WINDOW, 1);
+    run_symbol(plain_symbol(FOLLOWER_BEATS, 1'b1, 300, 300));
+    learn_unknown_entries();
+    for (int gap = 0; gap <= 17; gap++)
+      short_gap_step(plain_symbol(SYMBOL_BEATS, 1'b1, 400 + gap), gap,
+                     plain_symbol(FOLLOWER_BEATS, 1'b1, 500 + gap));
+    read_status_all();
+  endtask
+
+  // A core reset a few cycles before the last tone, inside the gap, or after the start.
+  task automatic reset_near_short_gap(int where);
+    int count = symbol_count + 1;
+    fork
+      begin
+        run_symbol(plain_symbol(SYMBOL_BEATS, 1'b0, 900 + where, 10));
+        run_symbol(plain_symbol(FOLLOWER_BEATS, 1'b0, 910 + where, 600));
+      end
+      begin
+        case (where)
+          0: wait_symbol_beat(count, SYMBOL_BEATS - 3);
+          1: begin
+            wait_symbol_beat(count, SYMBOL_BEATS);
+            repeat (4) @(negedge clk_core);
+          end
+          default: wait_symbol_beat(count + 1, 3);
+        endcase
+        #1;
+        core_reset_pulse(RESET_MIN);
+      end
+    join
+
+    // the first symbol after init starts clean
+    wait_init();
+    broadcast(PREG_AMP, 7000);
+    broadcast(PREG_CTRL, 3);
+    count = symbol_count + 1;
+    fork
+      run_symbol(plain_symbol(FOLLOWER_BEATS, 1'b0, 920 + where, 300));
+      read_seq_errors(count, FOLLOWER_BEATS);
+    join
+    broadcast(PREG_STATUS, 2);
+    for (int p = 0; p < 4; p++) read_entries(p, 7 - where, GROUPS - 1);
+  endtask
+
+  task automatic test_short_gap_cases();
+    symbol_t s;
+    int count;
+    logic [31:0] value;
+
+    start_up();
+    bg_percent = 10;
+    short_gap_setup(71);
+    reg_write(REG_WINDOW, 0);
+    reg_write(REG_LOOP_PILOT, 3000);
+    broadcast(PREG_PILOT_TONE, 3000);
+    reg_write(REG_NCO_ACC, 32'h00_2000);
+    setup_loop(32'hFFFF_FFFF, 32'h0004_0102, 2'd1);
+
+    // After a data symbol a gap of 13 leaves one free cycle, and a bank read held for the gap is
+    // served in it. The loop has finished long before the read is sent.
+    run_symbol(plain_symbol(SYMBOL_BEATS, 1'b1, 1, 2000));
+    count = symbol_count + 1;
+    fork
+      begin
+        run_symbol(plain_symbol(SYMBOL_BEATS, 1'b0, 2, 13));
+        run_symbol(plain_symbol(FOLLOWER_BEATS, 1'b0, 3, 2000));
+      end
+      begin
+        wait_symbol_beat(count, 500);
+        broadcast(PREG_STATUS, 2);
+        held_read(part_addr(1, PREG_C + 128 * 5 + 127), count, 0, 400, "held for a gap of 13 after a data symbol");
+        read_seq_errors(count + 1, FOLLOWER_BEATS);
+      end
+    join
+    broadcast(PREG_STATUS, 2);
+    expect_nco_latest("data symbol before a gap of 13");
+
+    // After a sync symbol with the accumulator on, a bank read waits through a gap of 6 and the
+    // follower, and then sees the dropped writes.
+    count = symbol_count + 1;
+    fork
+      begin
+        run_symbol(plain_symbol(SYMBOL_BEATS, 1'b1, 4, 6));
+        run_symbol(plain_symbol(FOLLOWER_BEATS, 1'b0, 5, 1000));
+      end
+      held_read(part_addr(0, PREG_ESUM + 128 * 7 + 127), count, FOLLOWER_BEATS, FOLLOWER_BEATS,
+                "held for a gap of 6 after a sync symbol");
+    join
+    read_last_groups();
+    broadcast(PREG_STATUS, 2);
+
+    // A start 3 cycles after a broken symbol is no short gap. P1 and P3 break on a wrong tone.
+    // The next symbol is followed by a gap of 5, and P3 then starts with a bad tin_sym.
+    s = plain_symbol(SYMBOL_BEATS, 1'b1, 6, 3);
+    s.wrong_beat = 30000;
+    s.wrong_parts = 4'b1010;
+    count = symbol_count + 1;
+    fork
+      begin
+        run_symbol(s);
+        run_symbol(plain_symbol(SYMBOL_BEATS, 1'b1, 7, 5));
+        s = plain_symbol(FOLLOWER_BEATS, 1'b0, 8, 400);
+        s.late_beat = 2;
+        s.late_parts = 4'b1000;
+        run_symbol(s);
+      end
+      begin
+        wait_symbol_beat(count, 30200);
+        broadcast(PREG_STATUS, 2);
+        wait_symbol_beat(count + 1, 100);
+        for (int p = 0; p < 4; p++) reg_read(part_addr(p, PREG_STATUS), value);
+        broadcast(PREG_STATUS, 2);
+        if (symbol_count != count + 1) fail("bench: STATUS read after the symbol that follows the broken one");
+        read_seq_errors(count + 2, FOLLOWER_BEATS);
+      end
+    join
+    read_last_groups();
+    learn_unknown_entries();
+    broadcast(PREG_STATUS, 2);
+    expect_nco_latest("broken symbol and bad start");
+
+    // WINDOW write just before a gap of 2. The follower is cut short, and the next start
+    // comes 3 cycles after it.
+    count = symbol_count + 1;
+    fork
+      begin
+        run_symbol(plain_symbol(SYMBOL_BEATS, 1'b1, 9, 2));
+        run_symbol(plain_symbol(FOLLOWER_BEATS, 1'b1, 10, 3));
+        run_symbol(plain_symbol(FOLLOWER_BEATS, 1'b0, 11, 400));
+      end
+      begin
+        wait_symbol_beat(count, SYMBOL_BEATS - 700);
+        window_write_issued();
+        reg_write(REG_WINDOW, 1);
+        window_unsure = 1'b0;
+        if (symbol_count != count || symbol_beat >= SYMBOL_BEATS)
+          fail("bench: WINDOW write answered after the symbol");
+        read_seq_errors(count + 1, FOLLOWER_BEATS);
+      end
+    join
+    read_last_groups();
+    learn_unknown_entries();
+    broadcast(PREG_STATUS, 2);
+    read_status_all();
+
+    bg_percent = 0;
+    for (int where = 0; where < 3; where++) reset_near_short_gap(where);
+    read_status_all();
+  endtask
+
   // MAIN
   real watchdog_us = 4000.0;
 
@@ -2088,6 +2387,9 @@
       "resets_alone":  test_resets_alone();
       "resets_min":    test_resets_min();
       "sync_init":     test_sync_init();
+      "short_gap":     run_case("short_gap", 1'b0);
+      "short_gap_sweep": test_short_gap_sweep();
+      "short_gap_cases": test_short_gap_cases();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2101,6 +2403,8 @@
   end
 
   initial begin
+    string name;
+    if ($value$plusargs("test=%s", name) && name == "short_gap_sweep") watchdog_us = 12000.0;
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
     #(watchdog_us * 1000.0);
     fail("watchdog expired");
diff -ruN a/model/aligner_model.py b/model/aligner_model.py
--- a/model/aligner_model.py
+++ b/model/aligner_model.py
@@ -18,6 +18,15 @@
 # testbench should check only groups well clear of a break.
 WRITE_LAG = 16
 
+# A start fewer than SHORT_GAP idle cycles after the last tone of a good
+# symbol drops every write of that symbol that would land after the edge
+# that follows the start. A tone's sum write lands SUM_WRITE_EDGE edges after
+# its input edge and its correction write CORRECTION_WRITE_EDGE edges after.
+SHORT_GAP = 16
+SUM_WRITE_EDGE = 17
+CORRECTION_WRITE_EDGE = 19
+TAIL_TONES = CORRECTION_WRITE_EDGE - 3
+
 STATUS_DONE = 0
 STATUS_ERROR = 1
 
@@ -114,6 +123,12 @@
     return saturate(c_re - sign(sum_re) * mu, 16), saturate(c_im - sign(sum_im) * mu, 16)
 
 
+def tail_write_lands(write_edge, distance, gap):
+    # The tone is `distance` places before the symbol's last tone, the start
+    # is gap + 1 edges after that tone, and its kill acts one edge later.
+    return write_edge - distance <= gap + 2
+
+
 # PILOT LOOP
 
 def loop_update(y_re, y_im, reference, frequency, delay, kp, ki):
@@ -162,6 +177,8 @@
         self.sync_pending = 0
         self.symbol_class = 0
         self.late_captures = []
+        self.ended_good = False
+        self.tail = []
 
         # init sequence result
         self.c_re = np.full((LINES, GROUPS), ONE, dtype=np.int64)
@@ -248,7 +265,7 @@
     # SYMBOL
 
     def run_symbol(self, x_re, x_im, table, lines=None, tones=None,
-                   loop_tone=TONES, first_lost=None):
+                   loop_tone=TONES, first_lost=None, gap=None):
         if lines is None:
             lines, tones = regular_stream()
         lines = np.asarray(lines, dtype=np.int64)
@@ -256,6 +273,12 @@
         x_re = np.asarray(x_re, dtype=np.int64)
         x_im = np.asarray(x_im, dtype=np.int64)
 
+        # short gap after a good symbol, whatever its class or acc_en
+        if gap is not None and gap < SHORT_GAP and self.ended_good:
+            self.seq_error = 1
+            self.drop_tail(gap)
+        self.tail = []
+
         # symbol start
         self.delay_active = list(self.delay_pending)
         self.symbol_class = self.sync_pending
@@ -291,19 +314,29 @@
             count = len(lines) if first_lost is None else min(first_lost, len(lines))
             codes = self.tone_codes(tones, table)
             self.accumulate(lines[:count], tones[:count], codes[:count],
-                            u_re[:count], u_im[:count], y_re[:count], y_im[:count])
+                            u_re[:count], u_im[:count], y_re[:count], y_im[:count],
+                            len(lines))
+
+        self.ended_good = broken_at is None
 
         # the sequencer's last fetch is word 255
         self.tt_next = table[TABLE_WORDS - 1]
         return y_re, y_im
 
+    def drop_tail(self, gap):
+        banks = {"c": (self.c_re, self.c_im), "e": (self.e_re, self.e_im)}
+        for write_edge, distance, bank, line, group, old_re, old_im in reversed(self.tail):
+            if not tail_write_lands(write_edge, distance, gap):
+                banks[bank][0][line, group] = old_re
+                banks[bank][1][line, group] = old_im
+
     def tone_codes(self, tones, table):
         # from tone 16 on, the current word is the one that the sequencer fetched
         words = np.array(table, dtype=np.int64)[tones >> 4]
         words[tones < 16] = self.tt_word0
         return (words >> (2 * (tones & 0xF))) & 0x3
 
-    def accumulate(self, lines, tones, codes, u_re, u_im, y_re, y_im):
+    def accumulate(self, lines, tones, codes, u_re, u_im, y_re, y_im, length):
         first = bool(self.symbol_class & 0x2)
         update = bool(self.symbol_class & 0x1) and bool(self.ctrl & 0x2)
         used_re = self.c_re.tolist()
@@ -316,10 +349,12 @@
         step = self.step
         rows = zip(lines.tolist(), tones.tolist(), codes.tolist(), u_re.tolist(),
                    u_im.tolist(), y_re.tolist(), y_im.tolist())
+        tail = []
 
-        for line, tone, code, ur, ui, yr, yi in rows:
+        for index, (line, tone, code, ur, ui, yr, yi) in enumerate(rows):
             if line >= LINES:
                 continue
+            distance = length - 1 - index
             group = tone >> 5
             t_re, t_im = error_term(yr, yi, ur, ui, code, amp, self.window)
             if first and tone % GROUP_TONES == 0:
@@ -330,15 +365,22 @@
             sum_im = saturate(base_im + t_im, 16)
 
             if update and tone % GROUP_TONES == GROUP_TONES - 1:
+                if distance <= TAIL_TONES:
+                    tail.append((CORRECTION_WRITE_EDGE, distance, "c", line, group,
+                                 c_re[line][group], c_im[line][group]))
                 c_re[line][group], c_im[line][group] = lms_step(
                     used_re[line][group], used_im[line][group], sum_re, sum_im, step)
                 sum_re, sum_im = 0, 0
+            if distance <= TAIL_TONES:
+                tail.append((SUM_WRITE_EDGE, distance, "e", line, group,
+                             e_re[line][group], e_im[line][group]))
             e_re[line][group], e_im[line][group] = sum_re, sum_im
 
         self.c_re = np.array(c_re, dtype=np.int64)
         self.c_im = np.array(c_im, dtype=np.int64)
         self.e_re = np.array(e_re, dtype=np.int64)
         self.e_im = np.array(e_im, dtype=np.int64)
+        self.tail = tail
 
 
 class Aligner:
@@ -455,7 +497,7 @@
 
     # SYMBOL
 
-    def run_symbol(self, inputs, strobe=False, streams=None):
+    def run_symbol(self, inputs, strobe=False, streams=None, gap=None):
         code = self.sync_code(strobe)
         for part in self.partitions:
             part.take_sync(code)
@@ -466,7 +508,7 @@
         for index, part in enumerate(self.partitions):
             x_re, x_im = inputs[index]
             lines, tones = (None, None) if streams is None else streams[index]
-            outputs.append(part.run_symbol(x_re, x_im, self.table, lines, tones, loop_tone))
+            outputs.append(part.run_symbol(x_re, x_im, self.table, lines, tones, loop_tone, gap=gap))
 
         word = self.run_loop() if loop_on else None
         for part in self.partitions:
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -7,8 +7,9 @@
 import aligner_model as model
 from aligner_model import LINES, PARTITIONS, TONES, GROUPS, ONE, TABLE_WORDS
 
-ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
-CASES = os.path.join(ROOT, "tests", "cases")
+# The cases belong to the checkout that the generator is run from, also when
+# the generator itself is the patched copy under build/eco/src.
+CASES = os.path.join(os.getcwd(), "tests", "cases")
 
 END_WORD = 0xFFFFFFFF
 END_ACCESS = 0xFFFFFFFFFFFF
@@ -105,15 +106,20 @@
             handle.write("%0*x\n" % (digits, value))
 
 
-def write_case(name, writes, inputs, strobes, reads, shared_input=None):
+def write_case(name, writes, inputs, strobes, reads, shared_input=None, gaps=None):
+    # gaps[n] is the number of idle cycles after symbol n, None for the usual 2,560
+    if gaps is None:
+        gaps = [None] * len(strobes)
     aligner = model.Aligner()
     for address, data in writes:
         status, _ = aligner.ring_access(address, True, data)
         assert status == model.STATUS_DONE, hex(address)
 
     sums = []
-    for strobe in strobes:
-        outputs, _ = aligner.run_symbol(inputs, strobe)
+    gap = None
+    for strobe, gap_after in zip(strobes, gaps):
+        outputs, _ = aligner.run_symbol(inputs, strobe, gap=gap)
+        gap = gap_after
         for y_re, y_im in outputs:
             sums.append(model.checksum(y_re, y_im))
 
@@ -130,7 +136,9 @@
 
     write_lines(os.path.join(folder, "regs.hex"),
                 [(address << 32) | data for address, data in writes] + [END_ACCESS], 12)
-    write_lines(os.path.join(folder, "plan.hex"), [int(bool(s)) for s in strobes] + [END_WORD], 8)
+    assert 0 not in gaps, "plan.hex cannot hold a gap of 0"
+    plan = [((gap or 0) << 16) | int(bool(strobe)) for strobe, gap in zip(strobes, gaps)]
+    write_lines(os.path.join(folder, "plan.hex"), plan + [END_WORD], 8)
     write_lines(os.path.join(folder, "expect_sum.hex"), sums + [END_WORD], 8)
     write_lines(os.path.join(folder, "expect_regs.hex"),
                 [(address << 32) | data for address, data in expected] + [END_ACCESS], 12)
@@ -336,6 +344,29 @@
     print("%s: %d sums at a rail" % (name, rails))
 
 
+# SHORT GAPS
+
+def short_gap(table, true_delay, inputs):
+    # W = 1 and the updater on, except P3 whose sums run on without clears.
+    # The gaps are 12 and 15 after a window's last sync symbol, 1 between the
+    # two sync symbols of a window and 5 after a data symbol.
+    writes = common_writes(table, CONVERGE_STEP, CONVERGE_AMP, PILOT_TONE, 0x3)
+    writes += delay_writes(true_delay)
+    writes += [(part_address(3, CTRL), 0x1), (WINDOW, 1), (TOP_CTRL, 0)]
+
+    reads = []
+    for partition, line in global_lines():
+        for group in (0, 126, 127):
+            reads.append(part_address(partition, bank_address(CORRECTION, line, group)))
+            reads.append(part_address(partition, bank_address(ESUM, line, group)))
+    reads += [part_address(partition, STATUS) for partition in range(PARTITIONS)]
+    reads += [SYMBOLS, SYNCS]
+
+    strobes = [1, 1, 1, 1, 0, 1]
+    gaps = [None, 12, 1, 15, 5, None]
+    write_case("short_gap", writes, inputs, strobes, reads, shared_input="converge", gaps=gaps)
+
+
 # README
 
 README = """\
@@ -346,8 +377,16 @@
 
 These cases are written by ``model/make_cases.py`` from the reference model in
 ``model/aligner_model.py``. The generator uses fixed seeds, so a rerun gives
-the same files. To regenerate them, run ``python3 model/make_cases.py`` from
-the top of the checkout (it needs numpy).
+the same files. The case ``short_gap`` needs the model of release 1.1, which
+is in the ECO's patch, so all cases are regenerated with the patched copy.
+From the top of the checkout (it needs numpy)::
+
+    make eco-src
+    python3 build/eco/src/model/make_cases.py
+
+The generator writes into ``tests/cases`` of the folder that it is run from.
+For every other case the patched model gives the same files as the model in
+``model/``.
 
 Files
 -----
@@ -424,6 +463,15 @@
      - 3, all sync
      - W = 2 with ``lms_en`` 0, the first sync symbol and two in the middle of
        a window, on the same input.
+   * - ``short_gap``
+     - 6, sync on 1 to 4 and 6
+     - Short gaps of release 1.1 on the same input, at W = 1 with ``lms_en``
+       1 in P0 to P2 and 0 in P3: 12 idle cycles after the last sync symbol
+       of a window, 1 between the two sync symbols of the next window, 15
+       after its last one and 5 after the data symbol. The outputs of each
+       symbol show which correction updates of the one before landed. It
+       reads back corrections and sums of groups 0, 126 and 127 and
+       ``STATUS``, where ``seq_error`` is set.
 """
 
 
@@ -435,6 +483,8 @@
     converge(table, true_delay, correction, inputs)
     window_sums("window_sums", 1, [0, 1, 1], table, true_delay, inputs)
     window_sums("window_sums_w2", 2, [1, 1, 1], table, true_delay, inputs)
+    short_gap(table, true_delay, inputs)
+    print("short_gap: done")
     with open(os.path.join(CASES, "README.rst"), "w") as handle:
         handle.write(README)
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -149,3 +149,116 @@
     assert aligner.ring_access(0x2000 + 4 * 9 + 2) == (0, 26400)
     assert aligner.ring_access(0x2000 + 4 * 9 + 3) == (0, 2200)
     assert aligner.ring_access(0x000B) == (0, 1)
+
+
+# SHORT GAP
+
+ZERO = np.zeros(LINES * TONES, dtype=np.int64)
+
+
+def ended_sync_symbol(ctrl=0x3, code=0x7):
+    # each tone of a zero input adds -63, so 30 terms of a group are -1890,
+    # 31 are -1953 and 32 are -2016
+    part, table = quiet_partition(500, 0, ctrl=ctrl, step=2)
+    run_quiet(part, table, code)
+    return part, table
+
+
+def last_group(part, bank):
+    return [model.unpack(part.access(bank + 128 * line + 127))[0] for line in range(LINES)]
+
+
+def test_short_gap_by_line():
+    sums = {
+        0: [-1953] + [-1890] * 7,
+        7: [-1953] * 8,
+        8: [0] + [-1953] * 7,
+        12: [0] * 5 + [-1953] * 3,
+        15: [0] * 8,
+        16: [0] * 8,
+    }
+    corrections = {
+        0: [16384] * 8,
+        9: [16384] * 8,
+        10: [20480] + [16384] * 7,
+        12: [20480] * 3 + [16384] * 5,
+        15: [20480] * 6 + [16384] * 2,
+        16: [20480] * 8,
+    }
+    for gap in range(18):
+        part, table = ended_sync_symbol()
+        part.run_symbol(ZERO, ZERO, table, gap=gap)
+        assert part.seq_error == int(gap < 16), gap
+        if gap in sums:
+            assert last_group(part, 0xC00) == sums[gap], gap
+        if gap in corrections:
+            assert last_group(part, 0x800) == corrections[gap], gap
+        # a correction that lands implies that its sum clear landed
+        for line in range(LINES):
+            if part.c_re[line, 127] != 16384:
+                assert part.e_re[line, 127] == 0
+        assert model.unpack(part.access(0xC00 + 128 * 3 + 126)) == (0, 0)
+        assert model.unpack(part.access(0x800 + 128 * 3 + 126)) == (20480, 0)
+
+
+def test_short_gap_any_class():
+    for ctrl, code in ((0x3, 0x0), (0x0, 0x7), (0x1, 0x7)):
+        for gap, flagged in ((15, 1), (16, 0)):
+            part, table = ended_sync_symbol(ctrl, code)
+            before = last_group(part, 0xC00), last_group(part, 0x800)
+            part.run_symbol(ZERO, ZERO, table, gap=gap)
+            assert part.seq_error == flagged
+            if ctrl != 0x1:
+                assert (last_group(part, 0xC00), last_group(part, 0x800)) == before
+
+
+def test_short_gap_without_update():
+    part, table = ended_sync_symbol(ctrl=0x1)
+    part.run_symbol(ZERO, ZERO, table, gap=10)
+    assert last_group(part, 0xC00) == [-2016] * 3 + [-1953] * 5
+    assert last_group(part, 0x800) == [16384] * 8
+
+
+def test_short_gap_inside_window():
+    part, table = ended_sync_symbol(ctrl=0x1, code=0x6)
+    part.access(0x008, True, 1)
+    part.take_sync(0x5)
+    part.run_symbol(ZERO, ZERO, table, gap=3)
+    assert last_group(part, 0xC00) == [-1953 - 2016] * 4 + [-1890 - 2016] * 4
+
+
+def test_long_gap_as_release():
+    part, table = ended_sync_symbol()
+    part.run_symbol(ZERO, ZERO, table)
+    for gap in (16, 17):
+        other, table = ended_sync_symbol()
+        other.run_symbol(ZERO, ZERO, table, gap=gap)
+        assert np.array_equal(other.c_re, part.c_re)
+        assert np.array_equal(other.e_re, part.e_re)
+        assert other.seq_error == 0
+
+
+def test_short_gap_after_broken_symbol():
+    part, table = quiet_partition(500, 0, ctrl=0x3, step=2)
+    lines, tones = model.regular_stream()
+    lines[[32760, 32761]] = lines[[32761, 32760]]
+    part.take_sync(0x7)
+    part.run_symbol(ZERO, ZERO, table, lines, tones)
+    part.access(0x004, True, 0x2)
+    sums = last_group(part, 0xC00)
+    part.run_symbol(ZERO, ZERO, table, gap=0)
+    assert part.seq_error == 0
+    assert last_group(part, 0xC00) == sums
+
+    # the symbol after it is good again
+    part.run_symbol(ZERO, ZERO, table, gap=0)
+    assert part.seq_error == 1
+
+
+def test_bad_start_after_short_gap():
+    part, table = ended_sync_symbol()
+    lines, tones = model.regular_stream()
+    part.run_symbol(ZERO[3:], ZERO[3:], table, lines[3:], tones[3:], gap=12)
+    assert part.seq_error == 1
+    assert last_group(part, 0xC00) == [0] * 5 + [-1953] * 3
+    assert last_group(part, 0x800) == [20480] * 3 + [16384] * 5
