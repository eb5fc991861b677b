diff -ruN a/rtl/part/bank_access.sv b/rtl/part/bank_access.sv
--- a/rtl/part/bank_access.sv
+++ b/rtl/part/bank_access.sv
@@ -2,6 +2,7 @@
 module bank_access (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        pipeline_busy,
 
   output logic        init_done,
@@ -50,7 +51,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       init_active <= 1'b1;
-      init_count <= 8'd0;
       init_done <= 1'b0;
       aux_coef <= 1'b0;
       aux_error <= 1'b0;
@@ -65,7 +65,6 @@
       aux_write <= 1'b1;
       aux_init <= 1'b1;
       aux_answer <= 1'b0;
-      init_count <= init_count + 8'd1;
       if (init_count == 8'd255) begin
         init_active <= 1'b0;
       end
@@ -80,16 +79,60 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (init_active) begin
-      aux_word <= init_count;
-    end else if (request) begin
-      aux_word <= {request_addr[9:8], request_addr[6:1]};
-      aux_half <= request_addr[0];
-      aux_data <= request_wdata;
+  // INIT COUNT
+  logic init_clk;
+
+  // Open during reset as well, so that the count is cleared without a reset
+  // edge.
+  clock_gate u_init_gate (
+    .clk         (clk),
+    .enable      (init_active | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (init_clk)
+  );
+
+  always_ff @(posedge init_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      init_count <= 8'd0;
+    end else begin
+      init_count <= init_count + 8'd1;
     end
   end
 
+  // REQUEST WORD AND DATA
+  // A request is served only after init, so the half and data registers
+  // load on the request alone.
+  logic aux_word_load;
+  logic aux_data_load;
+  logic aux_word_clk;
+  logic aux_data_clk;
+
+  assign aux_word_load = init_active | request;
+  assign aux_data_load = request;
+
+  clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (aux_word_load),
+    .test_enable (scan_en),
+    .gated_clk   (aux_word_clk)
+  );
+
+  clock_gate u_data_gate (
+    .clk         (clk),
+    .enable      (aux_data_load),
+    .test_enable (scan_en),
+    .gated_clk   (aux_data_clk)
+  );
+
+  always_ff @(posedge aux_word_clk) begin
+    aux_word <= init_active ? init_count : {request_addr[9:8], request_addr[6:1]};
+  end
+
+  always_ff @(posedge aux_data_clk) begin
+    aux_half <= request_addr[0];
+    aux_data <= request_wdata;
+  end
+
   // ANSWER
   // Read data reaches the raw register one edge after the macro access, so
   // the answer leaves two edges after it.
diff -ruN a/rtl/part/chain_node.sv b/rtl/part/chain_node.sv
--- a/rtl/part/chain_node.sv
+++ b/rtl/part/chain_node.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        init_done,
 
   input  logic        dn_valid_in,
@@ -104,6 +105,12 @@
   logic        serve_unicast_reg;
   logic        serve_cast_bank;
   logic        serve_unicast_bank;
+  logic        unicast_load;
+  logic        cast_reg_load;
+  logic        cast_bank_load;
+  logic        unicast_clk;
+  logic        cast_reg_clk;
+  logic        cast_bank_clk;
 
   assign arrival_bank = dn_addr_in[11] & (int'(dn_addr_in[9:7]) < LINES);
   assign unicast_bank = unicast_addr[11] & (int'(unicast_addr[9:7]) < LINES);
@@ -113,23 +120,27 @@
   assign serve_cast_bank = bank_ready & cast_bank_valid;
   assign serve_unicast_bank = bank_ready & unicast_valid & unicast_bank & ~cast_bank_valid;
 
+  assign unicast_load = take;
+  assign cast_reg_load = take_broadcast & ~arrival_bank;
+  assign cast_bank_load = take_broadcast & arrival_bank;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       unicast_valid <= 1'b0;
       cast_reg_valid <= 1'b0;
       cast_bank_valid <= 1'b0;
     end else begin
-      if (take) begin
+      if (unicast_load) begin
         unicast_valid <= 1'b1;
       end else if (serve_unicast_reg | serve_unicast_bank) begin
         unicast_valid <= 1'b0;
       end
-      if (take_broadcast & ~arrival_bank) begin
+      if (cast_reg_load) begin
         cast_reg_valid <= 1'b1;
       end else if (serve_cast_reg) begin
         cast_reg_valid <= 1'b0;
       end
-      if (take_broadcast & arrival_bank) begin
+      if (cast_bank_load) begin
         cast_bank_valid <= 1'b1;
       end else if (serve_cast_bank) begin
         cast_bank_valid <= 1'b0;
@@ -137,20 +148,42 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (take) begin
-      unicast_write <= dn_write_in;
-      unicast_addr <= dn_addr_in;
-      unicast_wdata <= dn_wdata_in;
-    end
-    if (take_broadcast & ~arrival_bank) begin
-      cast_reg_addr <= dn_addr_in;
-      cast_reg_wdata <= dn_wdata_in;
-    end
-    if (take_broadcast & arrival_bank) begin
-      cast_bank_addr <= dn_addr_in;
-      cast_bank_wdata <= dn_wdata_in;
-    end
+  // SLOT CONTENTS
+  clock_gate u_unicast_gate (
+    .clk         (clk),
+    .enable      (unicast_load),
+    .test_enable (scan_en),
+    .gated_clk   (unicast_clk)
+  );
+
+  clock_gate u_cast_reg_gate (
+    .clk         (clk),
+    .enable      (cast_reg_load),
+    .test_enable (scan_en),
+    .gated_clk   (cast_reg_clk)
+  );
+
+  clock_gate u_cast_bank_gate (
+    .clk         (clk),
+    .enable      (cast_bank_load),
+    .test_enable (scan_en),
+    .gated_clk   (cast_bank_clk)
+  );
+
+  always_ff @(posedge unicast_clk) begin
+    unicast_write <= dn_write_in;
+    unicast_addr <= dn_addr_in;
+    unicast_wdata <= dn_wdata_in;
+  end
+
+  always_ff @(posedge cast_reg_clk) begin
+    cast_reg_addr <= dn_addr_in;
+    cast_reg_wdata <= dn_wdata_in;
+  end
+
+  always_ff @(posedge cast_bank_clk) begin
+    cast_bank_addr <= dn_addr_in;
+    cast_bank_wdata <= dn_wdata_in;
   end
 
   // REGISTER ACCESS
diff -ruN a/rtl/part/delay_regs.sv b/rtl/part/delay_regs.sv
--- a/rtl/part/delay_regs.sv
+++ b/rtl/part/delay_regs.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        symbol_start,
   input  logic [2:0]  tin_line,
   input  logic        reg_write,
@@ -14,20 +15,47 @@
   output logic [23:0] delay_c0        // delay of the tone in the input register
 );
 
+  // PENDING DELAYS
+  logic [LINES-1:0] pending_load;
+
+  for (genvar l = 0; l < LINES; l++) begin : g_pending
+    logic        pending_clk;
+    logic [23:0] value;
+
+    assign pending_load[l] = reg_write & (reg_addr == 12'h010 + 12'(l));
+
+    // The gate also opens during reset. A two-state simulation that starts
+    // with the reset low sees no reset edge, so these registers would keep
+    // their start values without a clock.
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (pending_load[l] | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (pending_clk)
+    );
+
+    always_ff @(posedge pending_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        value <= 24'd0;
+      end else begin
+        value <= reg_wdata[23:0];
+      end
+    end
+
+    assign pending[l] = value;
+  end
+
+  // ACTIVE DELAYS
+  // The active delays stay on the free clock, because symbol_start comes
+  // from the tone ports late in the cycle, too late for a clock gate.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int l = 0; l < LINES; l++) begin
-        pending[l] <= 24'd0;
         active[l] <= 24'd0;
       end
-    end else begin
+    end else if (symbol_start) begin
       for (int l = 0; l < LINES; l++) begin
-        if (reg_write & (reg_addr == 12'h010 + 12'(l))) begin
-          pending[l] <= reg_wdata[23:0];
-        end
-        if (symbol_start) begin
-          active[l] <= pending[l];
-        end
+        active[l] <= pending[l];
       end
     end
   end
diff -ruN a/rtl/part/part_regs.sv b/rtl/part/part_regs.sv
--- a/rtl/part/part_regs.sv
+++ b/rtl/part/part_regs.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
 
   input  logic             reg_write,
   input  logic [11:0]      reg_addr,
@@ -37,8 +38,6 @@
       acc_en <= 1'b0;
       lms_en <= 1'b0;
       step <= 4'd0;
-      amplitude <= 15'd0;
-      pilot_tone <= 12'd0;
       window <= 3'd0;
     end else if (reg_write) begin
       case (reg_addr)
@@ -47,14 +46,53 @@
           lms_en <= reg_wdata[1];
         end
         12'h001: step <= reg_wdata[3:0];
-        12'h002: amplitude <= reg_wdata[14:0];
-        12'h003: pilot_tone <= reg_wdata[11:0];
         12'h008: window <= reg_wdata[2:0];
         default: ;
       endcase
     end
   end
 
+  // WIDE FIELDS
+  logic amplitude_load;
+  logic pilot_tone_load;
+  logic amplitude_clk;
+  logic pilot_tone_clk;
+
+  assign amplitude_load = reg_write & (reg_addr == 12'h002);
+  assign pilot_tone_load = reg_write & (reg_addr == 12'h003);
+
+  // Both gates open during reset as well, so that the reset takes effect
+  // without a reset edge.
+  clock_gate u_amplitude_gate (
+    .clk         (clk),
+    .enable      (amplitude_load | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (amplitude_clk)
+  );
+
+  clock_gate u_pilot_tone_gate (
+    .clk         (clk),
+    .enable      (pilot_tone_load | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (pilot_tone_clk)
+  );
+
+  always_ff @(posedge amplitude_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      amplitude <= 15'd0;
+    end else begin
+      amplitude <= reg_wdata[14:0];
+    end
+  end
+
+  always_ff @(posedge pilot_tone_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pilot_tone <= 12'd0;
+    end else begin
+      pilot_tone <= reg_wdata[11:0];
+    end
+  end
+
   // A break in the same cycle as the clear wins, so no break is missed.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/part/pilot_capture.sv b/rtl/part/pilot_capture.sv
--- a/rtl/part/pilot_capture.sv
+++ b/rtl/part/pilot_capture.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               scan_en,
   input  logic [11:0]        pilot_tone,
   input  logic               valid_c11,
   input  logic [2:0]         line_c11,
@@ -34,18 +35,33 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int l = 0; l < LINES; l++) begin
-        pilot[l] <= 32'd0;
-      end
-    end else begin
-      for (int l = 0; l < LINES; l++) begin
-        if (capture & (line_c11 == 3'(l))) begin
-          pilot[l] <= {y_re, y_im};
-        end
+  // CAPTURE REGISTERS
+  logic [LINES-1:0] pilot_load;
+
+  for (genvar l = 0; l < LINES; l++) begin : g_pilot
+    logic        pilot_clk;
+    logic [31:0] value;
+
+    assign pilot_load[l] = capture & (line_c11 == 3'(l));
+
+    // Open during reset as well, so that the reset takes effect without a
+    // reset edge.
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (pilot_load[l] | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (pilot_clk)
+    );
+
+    always_ff @(posedge pilot_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        value <= 32'd0;
+      end else begin
+        value <= {y_re, y_im};
       end
     end
+
+    assign pilot[l] = value;
   end
 
 endmodule
diff -ruN a/rtl/part/pipe_control.sv b/rtl/part/pipe_control.sv
--- a/rtl/part/pipe_control.sv
+++ b/rtl/part/pipe_control.sv
@@ -20,6 +20,7 @@
   input  logic        acc_en,
   input  logic        lms_en,
   output logic        take_class,
+  output logic        write_ok_c5,      // c5 holds a tone of a good symbol
 
   output logic        valid [0:12],
   output logic [2:0]  line [0:18],
@@ -99,6 +100,8 @@
     end
   end
 
+  assign write_ok_c5 = write_ok[5];
+
   // A good symbol is contiguous, so c16 holds one of its writing tones
   // exactly while fewer than 16 idle cycles have followed its last tone.
   assign write_tail = write_ok[16] & (tag[16] == symbol_tag);
diff -ruN a/rtl/part/ref_words.sv b/rtl/part/ref_words.sv
--- a/rtl/part/ref_words.sv
+++ b/rtl/part/ref_words.sv
@@ -2,6 +2,7 @@
 module ref_words (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        reg_write,
   input  logic [11:0] reg_addr,
@@ -17,20 +18,47 @@
 
   logic [31:0] word_current;
   logic        word_change;
+  logic        word_current_clk;
   logic [31:0] word_used;
 
   // REGISTERS
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic word_first_load;
+  logic word_next_load;
+  logic word_first_clk;
+  logic word_next_clk;
+
+  assign word_first_load = reg_write & (reg_addr == 12'h006);
+  assign word_next_load = reg_write & (reg_addr == 12'h007);
+
+  // Every gate here opens during reset as well, so that the reset takes
+  // effect without a reset edge.
+  clock_gate u_first_gate (
+    .clk         (clk),
+    .enable      (word_first_load | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (word_first_clk)
+  );
+
+  clock_gate u_next_gate (
+    .clk         (clk),
+    .enable      (word_next_load | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (word_next_clk)
+  );
+
+  always_ff @(posedge word_first_clk or negedge rst_n) begin
     if (!rst_n) begin
       word_first <= 32'd0;
+    end else begin
+      word_first <= reg_wdata;
+    end
+  end
+
+  always_ff @(posedge word_next_clk or negedge rst_n) begin
+    if (!rst_n) begin
       word_next <= 32'd0;
-    end else if (reg_write) begin
-      if (reg_addr == 12'h006) begin
-        word_first <= reg_wdata;
-      end
-      if (reg_addr == 12'h007) begin
-        word_next <= reg_wdata;
-      end
+    end else begin
+      word_next <= reg_wdata;
     end
   end
 
@@ -50,10 +78,17 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  clock_gate u_current_gate (
+    .clk         (clk),
+    .enable      (word_change | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (word_current_clk)
+  );
+
+  always_ff @(posedge word_current_clk or negedge rst_n) begin
     if (!rst_n) begin
       word_current <= 32'd0;
-    end else if (word_change) begin
+    end else begin
       word_current <= word_next;
     end
   end
diff -ruN a/rtl/part/tone_partition.sv b/rtl/part/tone_partition.sv
--- a/rtl/part/tone_partition.sv
+++ b/rtl/part/tone_partition.sv
@@ -140,6 +140,7 @@
   ref_words u_ref_words (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .reg_write  (reg_write),
     .reg_addr   (reg_addr),
     .reg_wdata  (reg_wdata),
@@ -157,6 +158,7 @@
   ) u_delay_regs (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .symbol_start (symbol_start),
     .tin_line     (tin_line),
     .reg_write    (reg_write),
@@ -181,6 +183,7 @@
   logic        busy;
   logic        error_active;
   logic        take_class;
+  logic        write_ok_c5;
   logic [2:0]  sync_pending;
   logic [1:0]  u_negative_c8;
 
@@ -203,6 +206,7 @@
     .acc_en        (acc_en),
     .lms_en        (lms_en),
     .take_class    (take_class),
+    .write_ok_c5   (write_ok_c5),
     .valid         (valid),
     .line          (line),
     .tone          (tone),
@@ -276,7 +280,14 @@
   logic [63:0] coef_raw [2];
   logic [63:0] coef_word;
   logic [31:0] coef_c8;
+  logic [31:0] coef_read;
   logic [31:0] coef_half;
+  logic [31:0] coef_held [LINES];
+  logic [LINES-1:0] coef_load;
+  logic        coef_hit;          // c5, the tone takes its line's held word
+  logic        coef_miss;         // c5, the tone reads the bank
+  logic        coef_hit_c6;
+  logic        coef_hit_c7;
   logic signed [16:0] coef_sum_c8;
   logic signed [16:0] y_sum;
   logic [31:0] coef [9:12];
@@ -285,7 +296,53 @@
 
   assign coef_word = coef_raw[line[7][0]];
 
-  assign coef_half = tone[7][5] ? coef_word[63:32] : coef_word[31:0];
+  assign coef_read = tone[7][5] ? coef_word[63:32] : coef_word[31:0];
+
+  // CORRECTION HELD PER LINE
+  // In a good symbol the tones of a line and group follow one another every
+  // LINES cycles, and nothing writes their entry between the group's first
+  // tone and its last, because the updater writes it only after the last
+  // tone and chain and init accesses wait for a gap, which breaks the
+  // symbol. The first tone of each line and group reads the bank and leaves
+  // the word in its line's register, and the other 31 take it from there at
+  // c7, where a bank read's data arrives. Tones of a broken symbol and tones
+  // outside a symbol read the bank.
+  assign coef_hit = write_ok_c5 & (tone[5][4:0] != 5'd0);
+  assign coef_miss = valid[5] & ~coef_hit;
+
+  always_ff @(posedge clk) begin
+    coef_hit_c6 <= coef_hit;
+    coef_hit_c7 <= coef_hit_c6;
+  end
+
+  for (genvar l = 0; l < LINES; l++) begin : g_coef_line
+    logic        coef_line_clk;
+    logic [31:0] value;
+
+    assign coef_load[l] = valid[7] & ~coef_hit_c7 & (line[7] == 3'(l));
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (coef_load[l]),
+      .test_enable (scan_en),
+      .gated_clk   (coef_line_clk)
+    );
+
+    always_ff @(posedge coef_line_clk) begin
+      value <= coef_read;
+    end
+
+    assign coef_held[l] = value;
+  end
+
+  always_comb begin
+    coef_half = coef_read;
+    for (int l = 0; l < LINES; l++) begin
+      if (coef_hit_c7 & (line[7] == 3'(l))) begin
+        coef_half = coef_held[l];
+      end
+    end
+  end
 
   always_ff @(posedge coef_clk) begin
     coef_c8 <= coef_half;
@@ -337,6 +394,7 @@
   ) u_pilot (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .pilot_tone (pilot_tone),
     .valid_c11  (valid[11]),
     .line_c11   (line[11]),
@@ -414,7 +472,7 @@
     .scan_en     (scan_en),
     .activity    (valid[7]),
     .gated_clk   (coef_clk),
-    .read_valid  (valid[5]),
+    .read_valid  (coef_miss),
     .read_line   (line[5]),
     .read_tone   (tone[5]),
     .write_valid (coef_write),
@@ -469,6 +527,7 @@
   bank_access u_bank_access (
     .clk            (clk),
     .rst_n          (rst_n),
+    .scan_en        (scan_en),
     .pipeline_busy  (busy),
     .init_done      (init_done),
     .bank_ready     (bank_ready),
@@ -496,6 +555,7 @@
   ) u_chain (
     .clk           (clk),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .init_done     (init_done),
     .dn_valid_in   (dn_valid_in),
     .dn_write_in   (dn_write_in),
@@ -538,6 +598,7 @@
   ) u_regs (
     .clk           (clk),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .reg_write     (reg_write),
     .reg_addr      (reg_addr),
     .reg_wdata     (reg_wdata),
