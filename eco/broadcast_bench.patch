diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -53,10 +53,26 @@
 A symbol ends with its last beat, and the idle count of a symbol is the
 exact number of idle cycles before the next one starts.
 
+Since release 2.1 a broadcast write, and the copy of a ``WINDOW`` write,
+is followed by an answered read of each partition, and the ring answers it
+only after partition 3's read. A broadcast bank write sent in a
+symbol therefore holds the ring until the gap, and a request that meets it
+is answered busy and sent again. The model applies every write when it is
+answered. A held request keeps its tag, so the peer gives each new request
+a tag that no outstanding request holds.
+
 The case runs also compare the bench's own model with every checksum,
 register value and NCO word of the case, so the two models check each other.
-All twelve runs take about 38 s together on RTL on a busy build machine,
-of which the three short-gap runs take about 21 s.
+In a sign-off run of the design and bench groups on release 2.1's RTL, on a
+build machine with a load of about 10 on 15 cores, the twelve runs took
+69 s together, of which ``short_gap_sweep`` took 24 s. That is over
+sign-off's 40 s. Release 2.0's bench on release 2.0's RTL took 62 s in the
+same kind of run. The release 2.1 tests add about 0.6 ms of simulated time:
+one more symbol in ``chain``, and 0.33 ms of broadcasts cut by a ring reset,
+which take ``resets_min`` from 1.92 ms to 2.24 ms. In the same kind of run
+with that sweep, the twelve runs took 84 s, with ``short_gap_sweep`` at 36 s
+and ``resets_min`` at 5 s, so the machine's load moves the total far more
+than the sweep does.
 
 Build and runs
 --------------
@@ -95,12 +111,18 @@
      - Pending delays written mid-symbol apply from the next symbol. A bank
        write held in mid-symbol makes a second request busy and is answered
        only in the gap, followed by writes and reads to every partition (R3).
-       A broadcast correction write sent in mid-symbol waits for the gap while
-       other requests pass, and a second one in the gap is followed at once by
-       a broadcast register write. Both are read back from every partition.
-       An ESUM read issued near the end of a sync symbol returns the last
-       tone's sum (R14). One-LSB delay steps across a table step, a quadrant
-       change, zero and full scale are checked at every tone up to 4095 (R2).
+       Two broadcast correction writes in the gap are followed at once by a
+       broadcast register write, and all three are read back from every
+       partition. An ESUM read issued near the end of a sync symbol returns
+       the last tone's sum (R14). One-LSB delay steps across a table step, a
+       quadrant change, zero and full scale are checked at every tone up to
+       4095 (R2).
+       In a data symbol, two broadcast bank writes are sent 60 cycles apart
+       from beat 2,000, and eight more from one sender from beat 4,000, the
+       last of them to the entry of the third again. The first is answered
+       only in the gap. Every written entry of every partition is then read
+       back with the later value where two hit one entry, and a short symbol
+       must use the new corrections.
    * - ``breaks``
      - The table is loaded and the accumulator enabled right before the first
        symbol. A gap, a wrong tone and ``tin_sym`` inside a sync symbol set
@@ -119,6 +141,11 @@
        abandons a held read, whose answer must not reach the next read. An
        afe reset drops the offered word, and the next symbol's word carries
        the offset. Each is followed by an access in the first cycle after it.
+       After a last core reset alone, broadcast writes of ``AMP`` and
+       ``STEP`` and a ``WINDOW`` write are sent as soon as ``ID`` reads done,
+       inside the partitions' init. The first must not be answered before
+       init could have finished, and all three must read back from every
+       partition.
    * - ``resets_min``
      - Resets of 200 ns: the ring reset and the core reset in each cycle of a
        ring transfer, the afe reset and the core reset in each cycle of an
@@ -127,6 +154,15 @@
        loop keeps the chain busy and while a bank read is held for the gap.
        No transfer may be lost, repeated or torn, and none may hang (R6).
        Tones sent during the init that follows a core reset are dropped.
+       A ring reset also cuts a broadcast of ``AMP``, or a write of table
+       word 0, sent in the init that follows a core reset. The reset moves
+       from the ring request through decode, the broadcast or table write and
+       the first read, and from ``init_done`` through every cycle of the four
+       reads, which the two kinds share on alternate cycles. A broadcast of
+       ``STEP`` follows from ring edge 5 and must read back in every
+       partition. ``AMP`` must read the written or the old value, the same in
+       all four, and ``TT_WORD0`` must equal table word 0 in every partition
+       where that word changed, and stay 0 in all four where it did not.
    * - ``sync_init``
      - The loop enabled right after reset runs from cleared state (R8). A
        strobe in the gap and one inside a symbol set ``strobe_error`` and
@@ -166,6 +202,27 @@
        3 beats after the start, and the first symbol after init must leave
        ``seq_error`` clear.
 
+Fewer lines
+-----------
+
+Sign-off builds the bench at ``LINES`` = 8 only, and the run ``fewer_lines``
+fails there. ``make bench-lines6`` builds the bench with ``LINES`` = 6 as its
+top parameter (``-GLINES=6``) and runs it. The bench leaves the design's
+parameters alone, so the design's top is compiled from a copy whose default
+is 6, and the partitions get ``LINES`` from the top only. ``BENCH_LINES_SRC``
+names the source folder, release 2.1's copy by default.
+
+The run enables the accumulator (``CTRL`` = 1) and sends one sync symbol of
+six lines a tone at W = 0. It must leave ``seq_error`` clear in every
+partition, and ``ESUM[l][0]`` and ``ESUM[l][127]`` of every line and
+partition must read the sums that the bench's model predicts. A sum that
+the model does not know, or predicts as 0, fails the run. Every address of
+lines 6 and 7 (``DELAY_PENDING``, ``DELAY_ACTIVE``, ``PILOT``, ``C`` and
+``ESUM``) is then written by broadcast with a non-zero value. A data symbol
+follows, which takes the pending delays and shows the corrections of lines
+0 to 5 at the outputs, and each of those addresses must then read 0 in every
+partition. ``LINE_EN`` must keep only its 24 bits. The run takes about 7 s.
+
 Partition chain bench
 ---------------------
 
diff -ruN a/tb/symbol_aligner_tb.sv b/tb/symbol_aligner_tb.sv
--- a/tb/symbol_aligner_tb.sv
+++ b/tb/symbol_aligner_tb.sv
@@ -1,9 +1,10 @@
-module symbol_aligner_tb;
+module symbol_aligner_tb #(
+  parameter int LINES = 8   // the design's default; the fewer-lines build sets it with -G
+);
   timeunit 1ns;
   timeprecision 1ps;
   import aligner_tb_pkg::*;
 
-  localparam int LINES        = 8;
   localparam int ALL_LINES    = 4 * LINES;
   localparam int SYMBOL_BEATS = LINES * TONES;
   localparam int SYMBOL_GAP   = 35328 - SYMBOL_BEATS;
@@ -16,6 +17,8 @@
   localparam int CORR_LANDS = 19;         // edges from a tone's input to its correction write
   localparam int SHORT_GAP = 16;          // fewer idle cycles after a good symbol make the next start a short gap
   localparam int FOLLOWER_BEATS = 1024;
+  localparam int HELD_TRIES = 4000;       // busy answers taken while a write waits for the gap
+  localparam int INIT_DONE_EDGE = 259;    // edge that sets init_done, from the first after the core reset
   localparam real RING_PERIOD = 50.0;
   localparam real AFE_PERIOD  = 28.3;
   localparam real RESET_MIN   = 200.0;
@@ -739,7 +742,9 @@
       a = addr & 'hFFF;
       l = (a >> 7) & 7;
       g = a & 127;
-      if (a >= PREG_ESUM) begin
+      if (a >= PREG_C && l >= LINES) begin
+        data = '0;
+      end else if (a >= PREG_ESUM) begin
         data = pack_pair(es_re[p][l][g], es_im[p][l][g]);
         known = !es_unknown[p][l][g];
       end else if (a >= PREG_C) begin
@@ -777,6 +782,7 @@
   function automatic void partition_write(int p, int a, logic [31:0] data);
     int l = (a >> 7) & 7;
     int g = a & 127;
+    if (a >= PREG_C && l >= LINES) return;
     if (a >= PREG_ESUM) begin
       es_re[p][l][g] = int'($signed(data[31:16]));
       es_im[p][l][g] = int'($signed(data[15:0]));
@@ -817,7 +823,7 @@
         REG_LOOP_PILOT: loop_pilot = data & 32'hFFF;
         REG_PILOT_REF:  pilot_ref = data & 32'h3;
         REG_LOOP_GAIN:  loop_gain = data & 32'h1F0F0F;
-        REG_LINE_EN:    line_en = data;
+        REG_LINE_EN:    line_en = data & 32'((64'd1 << ALL_LINES) - 1);
         REG_NCO_ACC:    nco_acc = data & 32'hFFFFFF;
         REG_TOP_STATUS: if (data[1]) strobe_error = 1'b0;
         default: ;
@@ -1034,7 +1040,9 @@
     for (int attempt = 0; attempt < job.tries; attempt++) begin
       wait (!req_pending);
       tag = next_tag;
-      next_tag = next_tag + 1;
+      // A request held for the gap keeps its tag while other senders retry on busy.
+      for (int skip = 0; skip < 16 && tag_outstanding[tag]; skip++) tag = tag + 1;
+      next_tag = tag + 1;
       resp_ready[tag] = 1'b0;
       tag_aborted[tag] = 1'b0;
       req_frame = {NODE_ID, PEER_ID, job.write ? KIND_WRITE : KIND_READ, 2'b00, tag, 16'(job.addr), job.data};
@@ -1142,22 +1150,22 @@
   end
 
   task automatic reg_access(input bit write, input int addr, input logic [31:0] data, input bit check,
-                            output logic [31:0] value);
+                            output logic [31:0] value, input int tries = 400);
     finished_t done;
     done.write = write;
     done.addr = addr;
     done.data = data;
     done.check = check;
     done.epoch = core_epoch;
-    ring_access(write, addr, data, done.result);
+    ring_access(write, addr, data, done.result, 8000, tries);
     value = done.result.data;
     finished.push_back(done);
     wait (finished.size() == 0);
   endtask
 
-  task automatic reg_write(int addr, logic [31:0] data);
+  task automatic reg_write(int addr, logic [31:0] data, int tries = 400);
     logic [31:0] unused;
-    reg_access(1'b1, addr, data, 1'b1, unused);
+    reg_access(1'b1, addr, data, 1'b1, unused, tries);
   endtask
 
   task automatic reg_read(input int addr, output logic [31:0] value, input bit check = 1'b1);
@@ -1447,8 +1455,8 @@
     for (int w = 0; w < 256; w++) reg_write('h1000 + w, hash32(32'(seed) ^ 32'(w * 7919)));
   endtask
 
-  task automatic broadcast(int dn_addr, logic [31:0] data);
-    reg_write('h8000 + dn_addr, data);
+  task automatic broadcast(int dn_addr, logic [31:0] data, int tries = 400);
+    reg_write('h8000 + dn_addr, data, tries);
   endtask
 
   task automatic setup_loop(logic [31:0] lines, logic [31:0] gain, logic [1:0] ref_code);
@@ -1641,9 +1649,6 @@
         reg_read(part_addr(2, PREG_DELAY_ACT + 1), value);
         reg_read(part_addr(2, PREG_DELAY_PEND + 1), value);
         reg_read(part_addr(1, PREG_PILOT_FRESH), value);
-
-        // Broadcast bank write held for the gap
-        broadcast(PREG_C + 128 * 5 + 3, 32'h3A00_0C00);
         reg_read(part_addr(3, PREG_CTRL), value);
         wait_beat(8000);
         fork
@@ -1669,6 +1674,7 @@
         reg_read(part_addr(1, PREG_C + 128 * 6 + 7), value);
 
         // Back-to-back broadcasts in the gap
+        broadcast(PREG_C + 128 * 5 + 3, 32'h3A00_0C00);
         broadcast(PREG_C + 128 * 5 + 17, 32'hC600_F400);
         broadcast(PREG_CTRL, 3);
         for (int p = 0; p < 4; p++) begin
@@ -1727,6 +1733,56 @@
     // Short symbol on the new corrections
     run_symbol(plain_symbol(640, 1'b0, 4, 3000));
     read_status_all();
+
+    held_broadcasts();
+  endtask
+
+  // BROADCAST BANK WRITES IN MID-SYMBOL
+  // Two writes 60 cycles apart, and eight more from one sender that starts at beat 4000. The
+  // entries are in groups that the symbol has passed, and the last write hits the entry of the
+  // third again. A broadcast is answered only once partition 3 has taken it, so a write that
+  // meets a held one is answered busy and sent again until the gap.
+  task automatic held_broadcasts();
+    int entry [10];
+    logic [31:0] data [10];
+    int written [int];
+
+    entry[0] = PREG_C + 1;
+    entry[1] = PREG_C + 2;
+    entry[2] = PREG_C + 128;
+    entry[3] = PREG_ESUM + 128 * 2 + 1;
+    entry[4] = PREG_C + 128 * 3 + 2;
+    entry[5] = PREG_ESUM + 128 * 4;
+    entry[6] = PREG_C + 128 * 5 + 1;
+    entry[7] = PREG_C + 128 * 6 + 2;
+    entry[8] = PREG_ESUM + 128 * 7 + 1;
+    entry[9] = PREG_C + 128 * 3 + 2;
+    data[0] = 32'h1111_1111;
+    data[1] = 32'h2222_2222;
+    for (int i = 2; i < 10; i++) data[i] = hash32(32'(i + 900)) & 32'h7FFF_7FFF;
+
+    fork
+      run_symbol(plain_symbol(SYMBOL_BEATS, 1'b0, 5, 3000));
+      begin
+        wait_beat(2000);
+        broadcast(entry[0], data[0], HELD_TRIES);
+        if (beat_now < SYMBOL_BEATS) fail("broadcast bank write answered inside the symbol");
+      end
+      begin
+        wait_beat(2060);
+        broadcast(entry[1], data[1], HELD_TRIES);
+      end
+      begin
+        wait_beat(4000);
+        for (int i = 2; i < 10; i++) broadcast(entry[i], data[i], HELD_TRIES);
+      end
+    join
+
+    // every entry of every partition, the later write where two hit one
+    for (int i = 0; i < 10; i++) written[entry[i]] = i;
+    foreach (written[a])
+      for (int p = 0; p < 4; p++) read_expect(part_addr(p, a), data[written[a]]);
+    run_symbol(plain_symbol(640, 1'b0, 6, 2000));
   endtask
 
   // SEQUENCE BREAKS
@@ -1945,6 +2001,30 @@
     if (nco_valid === 1'b1) fail("NCO word offered again after afe reset");
     run_symbol(plain_symbol(128, 1'b0, 8, 2500));
     expect_nco_latest("afe reset");
+
+    // Broadcast register writes in the init that follows a core reset alone
+    core_reset_pulse(RESET_MIN);
+    released = $realtime;
+    for (int tries = 0; tries < 20; tries++) begin
+      ring_access(1'b0, REG_ID, 0, during);
+      if (during.status == STATUS_DONE) break;
+      repeat (2) @(negedge clk_ring);
+    end
+    if (during.status != STATUS_DONE) fail("ID read after core reset never answered done");
+    $display("%0.1f ns first broadcast sent %0.0f cycles after the core reset", $realtime, ($realtime - released) / period_ns);
+    if ($realtime > released + 200 * period_ns) fail("bench: broadcast writes sent after the partitions' init");
+    broadcast(PREG_AMP, 32'h73A1);
+    if ($realtime < released + 256 * period_ns)
+      fail("broadcast register write answered before the partitions' init could have finished");
+    broadcast(PREG_STEP, 5);
+    reg_write(REG_WINDOW, 3);
+    wait_init();
+    for (int p = 0; p < 4; p++) begin
+      read_expect(part_addr(p, PREG_AMP), 32'h73A1);
+      read_expect(part_addr(p, PREG_STEP), 5);
+      read_expect(part_addr(p, PREG_WINDOW), 3);
+    end
+
     bg_percent = 0;
     reg_read(REG_NCO_ACC, value);
     read_status_all();
@@ -2059,6 +2139,115 @@
     end
   endtask
 
+  // BROADCAST CUT BY A RING RESET IN INIT
+  // A broadcast of AMP or a write of table word 0 is sent in the partitions' init, a ring reset
+  // of 200 ns follows, and a broadcast of STEP is sent from ring edge 5, so that a first
+  // broadcast left without its reads would be replaced. The delay counts clk_core edges from
+  // the first edge that can sample the ring request (from the ring edge that raises it when
+  // negative), or from the edge that sets init_done.
+  int cut_trials = 0;
+  int cut_landed = 0;
+
+  task automatic cut_broadcast(bit table_word, bit from_init, int delay);
+    ring_result_t first, probe;
+    logic [31:0] first_data, second_data, table_value;
+    logic [31:0] seen [4];
+    logic [31:0] value;
+    longint sample_edge;
+    int first_addr = table_word ? 'h1000 : 'h8000 + PREG_AMP;
+    string kind = "AMP broadcast";
+    string anchor = "the request";
+    string where;
+
+    if (table_word) kind = "table word 0";
+    if (from_init) anchor = "init_done";
+    where = $sformatf("%s, ring reset %0d edges after %s", kind, delay, anchor);
+
+    core_reset_pulse(RESET_MIN);
+    for (int tries = 0; tries < 20; tries++) begin
+      ring_access(1'b0, REG_ID, 0, probe);
+      if (probe.status == STATUS_DONE) break;
+      repeat (2) @(negedge clk_ring);
+    end
+    if (probe.status != STATUS_DONE) fail("ID read after core reset never answered done");
+
+    first_data = table_word ? hash32(32'(cut_trials + 7100)) : 32'(1000 + 97 * cut_trials);
+    second_data = 32'(1 + cut_trials % 15);
+    cut_trials++;
+    fork
+      ring_access(1'b1, first_addr, first_data, first);
+      begin
+        wait (ring_in_valid === 1'b1 && ring_in_data[63:54] == {NODE_ID, PEER_ID, KIND_WRITE}
+              && ring_in_data[47:32] == 16'(first_addr));
+        if (from_init) begin
+          wait (core_edge >= core_release_edge + INIT_DONE_EDGE + delay);
+          #1;
+        end else if (delay < 0) begin
+          #(1.5 * RING_PERIOD + 1.0 + delay * period_ns);
+        end else begin
+          repeat (2) @(posedge clk_ring);
+          sample_edge = core_edge + 1;
+          wait (core_edge >= sample_edge + delay);
+          #1;
+        end
+        ring_reset_pulse(RESET_MIN);
+      end
+    join
+
+    // second broadcast
+    repeat (4) @(posedge clk_ring);
+    broadcast(PREG_STEP, second_data);
+
+    // both registers in every partition
+    if (table_word) begin
+      reg_read('h1000, table_value, 1'b0);
+      tone_table[0] = table_value;
+      table_known[0] = 1'b1;
+    end
+    for (int p = 0; p < 4; p++) reg_read(part_addr(p, table_word ? PREG_TT_WORD0 : PREG_AMP), seen[p], 1'b0);
+    for (int p = 0; p < 4; p++) begin
+      reg_read(part_addr(p, PREG_STEP), value, 1'b0);
+      if (value != second_data)
+        fail($sformatf("%s: P%0d STEP %h, the second broadcast wrote %h", where, p, value, second_data));
+      p_step[p] = value;
+    end
+
+    // in every partition or in none
+    // A table word 0 that changed shows that its write had started, so TT_WORD0 must follow it.
+    for (int p = 1; p < 4; p++)
+      if (seen[p] != seen[0]) fail($sformatf("%s: P%0d reads %h, P0 %h", where, p, seen[p], seen[0]));
+    if (table_word && table_value == first_data && seen[0] != first_data)
+      fail($sformatf("%s: table word 0 written, TT_WORD0 %h", where, seen[0]));
+    if (table_word && table_value != first_data && seen[0] != 0)
+      fail($sformatf("%s: table word 0 not written, TT_WORD0 %h", where, seen[0]));
+    if (!table_word && seen[0] != first_data && seen[0] != 0)
+      fail($sformatf("%s: AMP %h, neither %h nor 0", where, seen[0], first_data));
+    if (first.answered && first.status == STATUS_DONE && seen[0] != first_data)
+      fail($sformatf("%s: answered write lost", where));
+    if (seen[0] == first_data) cut_landed++;
+    for (int p = 0; p < 4; p++) begin
+      if (table_word) p_tt_word0[p] = seen[p];
+      else p_amp[p] = seen[p];
+    end
+  endtask
+
+  // From the request: the node, the crossing, decode, the broadcast or the table write, and the
+  // first read, then a reset after which the next request reaches the node long before init
+  // ends, and one after which it arrives during the reads. From init_done the two kinds take
+  // alternate edges, so that together they meet every cycle of the four reads and the answer.
+  task automatic sweep_cut_broadcast();
+    int register_delays [] = '{-1, 0, 1, 2, 3, 60};
+    int table_delays [] = '{0, 1, 2, 3, 4, 5};
+
+    foreach (register_delays[i]) cut_broadcast(1'b0, 1'b0, register_delays[i]);
+    foreach (table_delays[i]) cut_broadcast(1'b1, 1'b0, table_delays[i]);
+    cut_broadcast(1'b0, 1'b1, -40);
+    for (int delay = 0; delay <= 29; delay++) cut_broadcast(delay[0], 1'b1, delay);
+    $display("%0.1f ns %0d broadcasts cut by a ring reset, %0d landed in every partition", $realtime,
+             cut_trials, cut_landed);
+    wait_init();
+  endtask
+
   task automatic loop_after_core_reset(int base);
     broadcast(PREG_PILOT_TONE, 0);
     reg_write(REG_NCO_ACC, 32'(base));
@@ -2130,6 +2319,7 @@
     sweep_ring_reset();
     sweep_ring_reset_held();
     sweep_core_reset_ring();
+    sweep_cut_broadcast();
     loop_after_core_reset(32'h01_0000);
     sweep_nco(1'b0);
     sweep_nco(1'b1);
@@ -2473,6 +2663,65 @@
     read_status_all();
   endtask
 
+  // FEWER LINES
+  // Only a build with LINES below 8 runs this. The sums of a sync symbol come from the bench's
+  // model, and reads that it cannot predict fail rather than teach it.
+  task automatic test_fewer_lines();
+    logic [31:0] value, expected;
+    logic [1:0] status;
+    bit known;
+    int unmapped [$];
+
+    if (LINES >= 8) begin
+      fail($sformatf("bench: built with LINES = %0d, and this run needs fewer", LINES));
+      return;
+    end
+    start_up();
+    bg_percent = 10;
+    load_table(81);
+    broadcast(PREG_AMP, 5000);
+    broadcast(PREG_CTRL, 1);
+    reg_write(REG_WINDOW, 0);
+
+    // one sync symbol of LINES lines a tone
+    run_symbol(plain_symbol(SYMBOL_BEATS, 1'b1, 1, 3000));
+    for (int p = 0; p < 4; p++) begin
+      reg_read(part_addr(p, PREG_STATUS), value);
+      if (value[1]) fail($sformatf("P%0d STATUS %h: seq_error set by a symbol of %0d lines", p, value, LINES));
+    end
+    for (int p = 0; p < 4; p++)
+      for (int l = 0; l < LINES; l++)
+        for (int g = 0; g < GROUPS; g += 127) begin
+          model_read(part_addr(p, PREG_ESUM + 128 * l + g), status, expected, known);
+          if (!known || expected == 0)
+            fail($sformatf("bench: P%0d ESUM[%0d][%0d] not predicted as a sum", p, l, g));
+          reg_read(part_addr(p, PREG_ESUM + 128 * l + g), value);
+          if (p == 0 && l == 0 && g == 0)
+            $display("%0.1f ns P0 ESUM[0][0] reads %h, the model's %h", $realtime, value, expected);
+        end
+
+    // every address of the lines above LINES, written by broadcast
+    for (int l = LINES; l < 8; l++) begin
+      unmapped.push_back(PREG_DELAY_PEND + l);
+      unmapped.push_back(PREG_DELAY_ACT + l);
+      unmapped.push_back(PREG_PILOT + l);
+      for (int g = 0; g < GROUPS; g++) begin
+        unmapped.push_back(PREG_C + 128 * l + g);
+        unmapped.push_back(PREG_ESUM + 128 * l + g);
+      end
+    end
+    foreach (unmapped[i]) broadcast(unmapped[i], hash32(32'(i + 5000)) | 32'h0001_0001);
+    reg_write(REG_LINE_EN, 32'hFFFF_FFFF);
+    reg_read(REG_LINE_EN, value);
+
+    // a data symbol takes the pending delays and shows the corrections of every line
+    run_symbol(plain_symbol(SYMBOL_BEATS, 1'b0, 2, 2000));
+    foreach (unmapped[i])
+      for (int p = 0; p < 4; p++) read_expect(part_addr(p, unmapped[i]), 32'h0);
+    for (int p = 0; p < 4; p++) reg_read(part_addr(p, PREG_PILOT_FRESH), value);
+    read_status_all();
+  endtask
+
   // MAIN
   real watchdog_us = 4000.0;
 
@@ -2510,6 +2759,7 @@
       "short_gap":     run_case("short_gap", 1'b0);
       "short_gap_sweep": test_short_gap_sweep();
       "short_gap_cases": test_short_gap_cases();
+      "fewer_lines":   test_fewer_lines();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
 
