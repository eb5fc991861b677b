module symbol_aligner_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import aligner_tb_pkg::*;

  localparam int LINES        = 8;
  localparam int ALL_LINES    = 4 * LINES;
  localparam int SYMBOL_BEATS = LINES * TONES;
  localparam int SYMBOL_GAP   = 35328 - SYMBOL_BEATS;
  localparam logic [3:0] NODE_ID = 4'h6;
  localparam logic [3:0] PEER_ID = 4'hB;
  localparam int RING_FORWARD_EDGES = 0;  // the output register takes the frame at its capture edge
  localparam int LAND_MIN = 13;           // edges from a tone's input before its bank write can land
  localparam int LAND_MAX = 40;           // edges after which it has surely landed
  localparam real RING_PERIOD = 50.0;
  localparam real AFE_PERIOD  = 28.3;
  localparam real RESET_MIN   = 200.0;

  // CLOCKS AND RESETS
  real period_ns = 7.0765;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_afe  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_afe_n  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    #1.3;
    forever #(AFE_PERIOD / 2.0) clk_afe = ~clk_afe;
  end

  // PORTS
  logic [3:0]       tin_valid = '0;
  logic [3:0]       tin_sym = '0;
  logic [3:0][2:0]  tin_line = '0;
  logic [3:0][11:0] tin_tone = '0;
  logic [3:0][15:0] tin_re = '0;
  logic [3:0][15:0] tin_im = '0;
  wire  [3:0]       tout_valid;
  wire  [3:0][2:0]  tout_line;
  wire  [3:0][11:0] tout_tone;
  wire  [3:0][15:0] tout_re;
  wire  [3:0][15:0] tout_im;
  logic             sf_strobe = 1'b0;
  logic             ring_in_valid = 1'b0;
  logic [63:0]      ring_in_data = '0;
  wire              ring_out_valid;
  wire  [63:0]      ring_out_data;
  wire              nco_valid;
  wire  [23:0]      nco_word;
  logic             nco_ready = 1'b0;
  wire  [9:0]       scan_out;

  symbol_aligner dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .clk_afe        (clk_afe),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .rst_afe_n      (rst_afe_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'b0),
    .scan_out       (scan_out),
    .tin0_valid     (tin_valid[0]),
    .tin0_sym       (tin_sym[0]),
    .tin0_line      (tin_line[0]),
    .tin0_tone      (tin_tone[0]),
    .tin0_re        (tin_re[0]),
    .tin0_im        (tin_im[0]),
    .tin1_valid     (tin_valid[1]),
    .tin1_sym       (tin_sym[1]),
    .tin1_line      (tin_line[1]),
    .tin1_tone      (tin_tone[1]),
    .tin1_re        (tin_re[1]),
    .tin1_im        (tin_im[1]),
    .tin2_valid     (tin_valid[2]),
    .tin2_sym       (tin_sym[2]),
    .tin2_line      (tin_line[2]),
    .tin2_tone      (tin_tone[2]),
    .tin2_re        (tin_re[2]),
    .tin2_im        (tin_im[2]),
    .tin3_valid     (tin_valid[3]),
    .tin3_sym       (tin_sym[3]),
    .tin3_line      (tin_line[3]),
    .tin3_tone      (tin_tone[3]),
    .tin3_re        (tin_re[3]),
    .tin3_im        (tin_im[3]),
    .tout0_valid    (tout_valid[0]),
    .tout0_line     (tout_line[0]),
    .tout0_tone     (tout_tone[0]),
    .tout0_re       (tout_re[0]),
    .tout0_im       (tout_im[0]),
    .tout1_valid    (tout_valid[1]),
    .tout1_line     (tout_line[1]),
    .tout1_tone     (tout_tone[1]),
    .tout1_re       (tout_re[1]),
    .tout1_im       (tout_im[1]),
    .tout2_valid    (tout_valid[2]),
    .tout2_line     (tout_line[2]),
    .tout2_tone     (tout_tone[2]),
    .tout2_re       (tout_re[2]),
    .tout2_im       (tout_im[2]),
    .tout3_valid    (tout_valid[3]),
    .tout3_line     (tout_line[3]),
    .tout3_tone     (tout_tone[3]),
    .tout3_re       (tout_re[3]),
    .tout3_im       (tout_im[3]),
    .sf_strobe      (sf_strobe),
    .ring_id        (NODE_ID),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .nco_valid      (nco_valid),
    .nco_word       (nco_word),
    .nco_ready      (nco_ready)
  );

  // REPORTING
  int fail_count = 0;
  int max_reports = 40;
  string test_name = "workload";

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= max_reports)
      $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  // MODEL STATE OF THE PARTITIONS
  int          sine [256];
  int          c_re [4][LINES][GROUPS];
  int          c_im [4][LINES][GROUPS];
  bit          c_unknown [4][LINES][GROUPS];
  int          es_re [4][LINES][GROUPS];
  int          es_im [4][LINES][GROUPS];
  bit          es_unknown [4][LINES][GROUPS];
  logic [31:0] p_ctrl [4];
  logic [31:0] p_step [4];
  logic [31:0] p_amp [4];
  logic [31:0] p_pilot_tone [4];
  logic [31:0] p_tt_word0 [4];
  logic [31:0] p_window [4];
  logic [31:0] p_tt_next [4];
  bit          p_tt_next_known [4];
  bit          p_tt_word0_known [4];
  bit          p_seq_error [4];
  logic [23:0] delay_pending [4][LINES];
  logic [23:0] delay_active [4][LINES];
  int          pilot_re [4][LINES];
  int          pilot_im [4][LINES];
  bit          pilot_unknown [4][LINES];
  logic [LINES-1:0] pilot_fresh [4];

  // input stage of each partition
  bit          started [4];
  bit          in_symbol [4];
  bit          broken [4];
  int          expected_beat [4];
  logic [2:0]  pending_code [4];
  logic [2:0]  symbol_class [4];
  int          symbol_index [4] = '{-1, -1, -1, -1};
  bit          init_confirmed = 1'b0;
  longint      core_release_edge = 0;

  typedef struct {
    longint edge_no;
    bit     is_corr;
    int     line;
    int     group;
    int     old_re;
    int     old_im;
    bit     old_unknown;
  } bank_write_t;
  bank_write_t write_log [4][$];

  // MODEL STATE OF THE TOP
  logic [31:0] top_ctrl, window_w, loop_pilot, pilot_ref, loop_gain, line_en;
  logic [31:0] nco_acc, symbols, syncs, nco_count;
  bit          strobe_error;
  bit          nco_count_known = 1'b1;
  int          window_count;
  logic [31:0] tone_table [256];
  bit          table_known [256];
  int          loop_f [ALL_LINES];
  int          loop_q [ALL_LINES];
  int          loop_e [ALL_LINES];
  bit          loop_unknown;
  int          core_epoch = 0;

  // NCO SINK STATE
  int          nco_ready_mode = 0;  // 0 high, 1 low, 2 random
  int          nco_history [$];
  int          nco_next_match = 0;
  bit          nco_strict = 1'b1;
  int          nco_taken [$];
  bit          nco_hold = 1'b0;
  logic [23:0] nco_hold_word;
  bit          nco_take_pending = 1'b0;
  logic [23:0] nco_take_word;
  realtime     nco_last_take_time = 0;

  // SCOREBOARD
  typedef struct {
    longint due;
    longint in_edge;
    int     line;
    int     tone;
    int     y_re;
    int     y_im;
    bit     known;
    int     symbol;
  } expect_t;
  expect_t     expect_q [4][$];
  longint      core_edge = 0;
  logic [31:0] checksum [int];
  logic [31:0] model_checksum [int];
  longint      first_out [int];
  longint      last_out [int];
  int          latency_max = -1;
  int          latency_min = 1 << 30;
  longint      outputs_checked = 0;
  int          beat_now = 0;

  // ROTATION AND DATAPATH
  function automatic void rotation(input int k, input logic [23:0] delay, output int w_re, output int w_im);
    longint product = longint'(k) * longint'(sext(longint'(delay), 24));
    int phase = int'((product >>> 8) & 64'hFFFF);
    int i = (phase >> 6) & 255;
    case (phase >> 14)
      0: begin w_re = sine[255 - i];  w_im = sine[i];        end
      1: begin w_re = -sine[i];       w_im = sine[255 - i];  end
      2: begin w_re = -sine[255 - i]; w_im = -sine[i];       end
      default: begin w_re = sine[i];  w_im = -sine[255 - i]; end
    endcase
  endfunction

  function automatic int quadrant(int p, int k, output bit known);
    logic [31:0] word;
    if (k < 16) begin
      word = p_tt_word0[p];
      known = p_tt_word0_known[p];
    end else begin
      word = tone_table[k / 16];
      known = table_known[k / 16];
    end
    return int'((word >> (2 * (k % 16))) & 3);
  endfunction

  // WRITE LOG FOR BROKEN SYMBOLS
  function automatic void log_write(int p, bit is_corr, int l, int g);
    bank_write_t entry;
    entry.edge_no = core_edge;
    entry.is_corr = is_corr;
    entry.line = l;
    entry.group = g;
    entry.old_re = is_corr ? c_re[p][l][g] : es_re[p][l][g];
    entry.old_im = is_corr ? c_im[p][l][g] : es_im[p][l][g];
    entry.old_unknown = is_corr ? c_unknown[p][l][g] : es_unknown[p][l][g];
    write_log[p].push_back(entry);
  endfunction

  function automatic void retire_writes(int p);
    while (write_log[p].size() > 0 && write_log[p][0].edge_no < core_edge - LAND_MAX)
      void'(write_log[p].pop_front());
  endfunction

  // Writes of tones that entered in the last LAND_MIN edges cannot have landed and are undone.
  // Older ones may or may not have landed, so their entries become unknown until read back.
  function automatic void suppress_writes(int p);
    bank_write_t entry;
    int uncertain [$];
    for (int i = write_log[p].size() - 1; i >= 0; i--) begin
      entry = write_log[p][i];
      if (entry.edge_no > core_edge - LAND_MIN) begin
        if (entry.is_corr) begin
          c_re[p][entry.line][entry.group] = entry.old_re;
          c_im[p][entry.line][entry.group] = entry.old_im;
          c_unknown[p][entry.line][entry.group] = entry.old_unknown;
        end else begin
          es_re[p][entry.line][entry.group] = entry.old_re;
          es_im[p][entry.line][entry.group] = entry.old_im;
          es_unknown[p][entry.line][entry.group] = entry.old_unknown;
        end
      end else begin
        uncertain.push_back(i);
      end
    end
    foreach (uncertain[n]) begin
      entry = write_log[p][uncertain[n]];
      if (entry.is_corr) c_unknown[p][entry.line][entry.group] = 1'b1;
      else es_unknown[p][entry.line][entry.group] = 1'b1;
    end
    write_log[p].delete();
  endfunction

  // ACCUMULATOR AND UPDATER
  function automatic void accumulate(int p, int l, int k, int u_re, int u_im, int y_re, int y_im, bit value_known);
    int g = k / 32;
    bit code_known;
    int code = quadrant(p, k, code_known);
    int amp = int'(p_amp[p] & 32'h7FFF);
    int e_re = y_re - amp * ref_re(code);
    int e_im = y_im - amp * ref_im(code);
    int su_re = (u_re >= 0) ? 1 : -1;
    int su_im = (u_im >= 0) ? 1 : -1;
    int limit = 1023 >> p_window[p][2:0];
    int t_re = error_term(e_re * su_re + e_im * su_im, limit);
    int t_im = error_term(e_im * su_re - e_re * su_im, limit);
    bit fresh_start = symbol_class[p][1] && (k % 32 == 0);
    int base_re = fresh_start ? 0 : es_re[p][l][g];
    int base_im = fresh_start ? 0 : es_im[p][l][g];
    bit unknown = !value_known || !code_known || (!fresh_start && es_unknown[p][l][g]);
    int mu;

    log_write(p, 1'b0, l, g);
    es_re[p][l][g] = int'(sat(longint'(base_re) + t_re, 16));
    es_im[p][l][g] = int'(sat(longint'(base_im) + t_im, 16));
    es_unknown[p][l][g] = unknown;

    if (symbol_class[p][0] && p_ctrl[p][1] && (k % 32 == 31)) begin
      mu = 16384 >> p_step[p][3:0];
      log_write(p, 1'b1, l, g);
      c_re[p][l][g] = int'(sat(longint'(c_re[p][l][g]) - sgn(es_re[p][l][g]) * mu, 16));
      c_im[p][l][g] = int'(sat(longint'(c_im[p][l][g]) - sgn(es_im[p][l][g]) * mu, 16));
      c_unknown[p][l][g] = c_unknown[p][l][g] || unknown;
      log_write(p, 1'b0, l, g);
      es_re[p][l][g] = 0;
      es_im[p][l][g] = 0;
      es_unknown[p][l][g] = 1'b0;
    end
  endfunction

  // INPUT STAGE OF ONE PARTITION
  function automatic bit partition_step(int p, output bit took_sym);
    bit v = tin_valid[p];
    bit s = tin_sym[p];
    int l = int'(tin_line[p]);
    int k = int'(tin_tone[p]);
    int x_re = int'($signed(tin_re[p]));
    int x_im = int'($signed(tin_im[p]));
    bit brk = 1'b0;
    bit good = 1'b0;
    int w_re, w_im, u_re, u_im, y_re, y_im, g;
    bit known;
    expect_t item;

    took_sym = 1'b0;
    retire_writes(p);
    if (!started[p]) begin
      if (!(v && s)) return 1'b0;
      if (!init_confirmed && core_edge < core_release_edge + 250) return 1'b0;
      if (!init_confirmed) begin
        fail($sformatf("bench: tin_sym to P%0d before init was confirmed", p));
        return 1'b0;
      end
      started[p] = 1'b1;
    end

    if (v && s) begin
      took_sym = 1'b1;
      if (in_symbol[p] || l != 0 || k != 0) begin
        p_seq_error[p] = 1'b1;
        suppress_writes(p);
      end
      for (int line = 0; line < LINES; line++)
        delay_active[p][line] = delay_pending[p][line];
      symbol_class[p] = pending_code[p];
      pending_code[p] = 3'b000;
      symbol_index[p]++;
      if (l == 0 && k == 0) begin
        in_symbol[p] = 1'b1;
        broken[p] = 1'b0;
        expected_beat[p] = 1;
        good = 1'b1;
      end else begin
        in_symbol[p] = 1'b0;
        broken[p] = 1'b1;
      end
    end else if (v) begin
      if (in_symbol[p]) begin
        if (l != expected_beat[p] % LINES || k != expected_beat[p] / LINES) begin
          brk = 1'b1;
        end else begin
          good = 1'b1;
          expected_beat[p]++;
          if (expected_beat[p] == SYMBOL_BEATS) in_symbol[p] = 1'b0;
        end
      end else if (!broken[p]) begin
        brk = 1'b1;
      end
    end else if (in_symbol[p]) begin
      brk = 1'b1;
    end

    if (brk) begin
      p_seq_error[p] = 1'b1;
      suppress_writes(p);
      in_symbol[p] = 1'b0;
      broken[p] = 1'b1;
    end

    if (!v) return 1'b0;

    g = k / 32;
    rotation(k, delay_active[p][l], w_re, w_im);
    cmul_round(x_re, x_im, w_re, w_im, 15, u_re, u_im);
    cmul_round(u_re, u_im, c_re[p][l][g], c_im[p][l][g], 14, y_re, y_im);
    known = !c_unknown[p][l][g];

    item.due = core_edge + LATENCY;
    item.in_edge = core_edge;
    item.line = l;
    item.tone = k;
    item.y_re = y_re;
    item.y_im = y_im;
    item.known = known;
    item.symbol = symbol_index[p];
    expect_q[p].push_back(item);

    if (k == int'(p_pilot_tone[p] & 32'hFFF)) begin
      pilot_re[p][l] = y_re;
      pilot_im[p][l] = y_im;
      pilot_unknown[p][l] = !known;
      pilot_fresh[p][l] = 1'b1;
    end

    if (good && symbol_class[p][2] && p_ctrl[p][0])
      accumulate(p, l, k, u_re, u_im, y_re, y_im, known);
    return 1'b1;
  endfunction

  // PILOT LOOP
  function automatic void loop_run();
    longint sum_f = 0;
    int kp = int'(loop_gain[3:0]);
    int ki = int'(loop_gain[11:8]);
    int shift = int'(loop_gain[20:16]);
    int d_re = ref_re(int'(pilot_ref[1:0]));
    int d_im = ref_im(int'(pilot_ref[1:0]));
    int p, l, e;
    for (int g = 0; g < ALL_LINES; g++) begin
      if (!line_en[g]) continue;
      p = g / LINES;
      l = g % LINES;
      e = pilot_re[p][l] * d_im - pilot_im[p][l] * d_re;
      if (pilot_unknown[p][l]) loop_unknown = 1'b1;
      pilot_fresh[p][l] = 1'b0;
      loop_f[g] = int'(sat(longint'(loop_f[g]) + (longint'(e) <<< ki), 32));
      loop_q[g] = int'(sat(longint'(loop_q[g]) + (longint'(e) <<< kp) + longint'(loop_f[g]), 32));
      loop_e[g] = e;
      delay_pending[p][l] = loop_q[g][31:8];
      sum_f += longint'(loop_f[g]);
    end
    if (top_ctrl[1]) begin
      nco_acc = 32'(sat(longint'(sext(longint'(nco_acc), 24)) + (sum_f >>> shift), 24)) & 32'hFFFFFF;
      nco_history.push_back(nco_acc[23:0]);
      if (nco_trace) $display("%0.1f NCO word %0d due: %h", $realtime, nco_history.size() - 1, nco_acc[23:0]);
      nco_count++;
    end
  endfunction

  // CORE EDGE: INPUT REGISTERS AND TOP
  always @(posedge clk_core) begin
    bit took_sym [4];
    bit accepted [4];
    bit p0_sym;
    bit first, last;
    core_edge++;
    if (rst_core_n) begin
      p0_sym = tin_valid[0] && tin_sym[0] && (started[0] || init_confirmed);
      if (!init_confirmed && tin_sym[0] && sf_strobe) fail("bench: strobe before init was confirmed");
      if (p0_sym) symbols++;
      if (sf_strobe && init_confirmed) begin
        if (p0_sym) begin
          first = (window_count == 0);
          last = (window_count == (1 << window_w[2:0]) - 1);
          for (int p = 0; p < 4; p++) pending_code[p] = {1'b1, first, last};
          syncs++;
          window_count = last ? 0 : window_count + 1;
        end else begin
          strobe_error = 1'b1;
        end
      end
      for (int p = 0; p < 4; p++) accepted[p] = partition_step(p, took_sym[p]);
      if (accepted[0] && tin_line[0] == 0 && tin_tone[0][3:0] == 0 && tin_tone[0][11:4] != 255) begin
        for (int p = 0; p < 4; p++) begin
          p_tt_next[p] = tone_table[tin_tone[0][11:4] + 1];
          p_tt_next_known[p] = table_known[tin_tone[0][11:4] + 1];
        end
      end
      if (top_ctrl[0] && accepted[0] && tin_line[0] == 0 && int'(tin_tone[0]) == int'(loop_pilot[11:0]) + 5)
        loop_run();
    end
  end

  // CORE EDGE: OUTPUT CHECK
  always @(negedge clk_core) begin
    expect_t item;
    int key, latency;
    for (int p = 0; p < 4; p++) begin
      if (!rst_core_n) begin
        if (tout_valid[p] !== 1'b0) fail($sformatf("P%0d tout_valid high in core reset", p));
        continue;
      end
      if ($isunknown(tout_valid[p])) fail($sformatf("P%0d tout_valid unknown", p));
      if (expect_q[p].size() > 0 && expect_q[p][0].due == core_edge) begin
        item = expect_q[p].pop_front();
        if (tout_valid[p] !== 1'b1) begin
          fail($sformatf("P%0d line %0d tone %0d missing at edge %0d", p, item.line, item.tone, core_edge));
          continue;
        end
        outputs_checked++;
        latency = int'(core_edge - item.in_edge);
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        key = item.symbol * 4 + p;
        if (!checksum.exists(key)) begin
          checksum[key] = '0;
          model_checksum[key] = '0;
          first_out[key] = core_edge;
        end
        model_checksum[key] = checksum_step(model_checksum[key], item.y_re, item.y_im);
        checksum[key] = checksum_step(checksum[key], int'($signed(tout_re[p])), int'($signed(tout_im[p])));
        last_out[key] = core_edge;
        if (int'(tout_line[p]) != item.line || int'(tout_tone[p]) != item.tone)
          fail($sformatf("P%0d edge %0d: line %0d tone %0d seen, line %0d tone %0d expected",
                         p, core_edge, tout_line[p], tout_tone[p], item.line, item.tone));
        else if (item.known && (int'($signed(tout_re[p])) != item.y_re || int'($signed(tout_im[p])) != item.y_im))
          fail($sformatf("P%0d line %0d tone %0d symbol %0d: y = (%0d, %0d), expected (%0d, %0d)",
                         p, item.line, item.tone, item.symbol, $signed(tout_re[p]), $signed(tout_im[p]),
                         item.y_re, item.y_im));
      end else if (tout_valid[p] !== 1'b0) begin
        fail($sformatf("P%0d tout_valid high with no tone due (line %0d tone %0d, edge %0d)",
                       p, tout_line[p], tout_tone[p], core_edge));
      end
      if (expect_q[p].size() > 0 && expect_q[p][0].due < core_edge) begin
        fail($sformatf("P%0d scoreboard behind at edge %0d", p, core_edge));
        void'(expect_q[p].pop_front());
      end
    end
  end

  // MODEL RESET
  function automatic void model_core_reset();
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < LINES; l++) begin
        for (int g = 0; g < GROUPS; g++) begin
          c_re[p][l][g] = 16384;
          c_im[p][l][g] = 0;
          c_unknown[p][l][g] = 1'b0;
          es_re[p][l][g] = 0;
          es_im[p][l][g] = 0;
          es_unknown[p][l][g] = 1'b0;
        end
        delay_pending[p][l] = '0;
        delay_active[p][l] = '0;
        pilot_re[p][l] = 0;
        pilot_im[p][l] = 0;
        pilot_unknown[p][l] = 1'b0;
      end
      p_ctrl[p] = '0;
      p_step[p] = '0;
      p_amp[p] = '0;
      p_pilot_tone[p] = '0;
      p_tt_word0[p] = '0;
      p_window[p] = '0;
      p_tt_next[p] = '0;
      p_tt_next_known[p] = 1'b1;
      p_tt_word0_known[p] = 1'b1;
      p_seq_error[p] = 1'b0;
      pilot_fresh[p] = '0;
      started[p] = 1'b0;
      in_symbol[p] = 1'b0;
      broken[p] = 1'b0;
      pending_code[p] = '0;
      symbol_class[p] = '0;
      write_log[p].delete();
      expect_q[p].delete();
    end
    {top_ctrl, window_w, loop_pilot, pilot_ref, loop_gain, line_en} = '0;
    {nco_acc, symbols, syncs, nco_count} = '0;
    strobe_error = 1'b0;
    window_count = 0;
    for (int g = 0; g < ALL_LINES; g++) begin
      loop_f[g] = 0;
      loop_q[g] = 0;
      loop_e[g] = 0;
    end
    loop_unknown = 1'b0;
    init_confirmed = 1'b0;
    core_epoch++;
  endfunction

  // MODEL REGISTER SPACE
  function automatic void model_read(input int addr, output logic [1:0] status, output logic [31:0] data,
                                     output bit known);
    int p, a, l, g, word;
    status = STATUS_DONE;
    data = '0;
    known = 1'b1;
    if (addr < 'h100) begin
      case (addr)
        REG_ID:         data = {16'h5341, 8'h01, 8'(LINES)};
        REG_TOP_CTRL:   data = top_ctrl & 32'h3;
        REG_WINDOW:     data = window_w & 32'h7;
        REG_LOOP_PILOT: data = loop_pilot & 32'hFFF;
        REG_PILOT_REF:  data = pilot_ref & 32'h3;
        REG_LOOP_GAIN:  data = loop_gain & 32'h1F0F0F;
        REG_LINE_EN:    data = line_en;
        REG_NCO_ACC:    begin data = nco_acc & 32'hFFFFFF; known = !loop_unknown; end
        REG_SYMBOLS:    data = symbols;
        REG_SYNCS:      data = syncs;
        REG_TOP_STATUS: begin data = {30'b0, strobe_error, 1'b1}; known = init_confirmed; end
        REG_NCO_COUNT:  begin data = nco_count; known = nco_count_known; end
        default:        known = 1'b0;
      endcase
    end else if (addr >= 'h1000 && addr < 'h1100) begin
      data = tone_table[addr & 255];
      known = table_known[addr & 255];
    end else if (addr >= 'h2000 && addr < 'h2080) begin
      word = (addr >> 1) & 63;
      g = word / 2;
      known = !loop_unknown;
      if (word % 2 == 0) data = addr[0] ? 32'b0 : loop_f[g];
      else data = addr[0] ? loop_e[g] : loop_q[g];
    end else if (addr >= 'h4000 && addr < 'h8000) begin
      p = (addr >> 12) & 3;
      a = addr & 'hFFF;
      l = (a >> 7) & 7;
      g = a & 127;
      if (a >= PREG_ESUM) begin
        data = pack_pair(es_re[p][l][g], es_im[p][l][g]);
        known = !es_unknown[p][l][g];
      end else if (a >= PREG_C) begin
        data = pack_pair(c_re[p][l][g], c_im[p][l][g]);
        known = !c_unknown[p][l][g];
      end else begin
        case (a)
          PREG_CTRL:        data = p_ctrl[p] & 32'h3;
          PREG_STEP:        data = p_step[p] & 32'hF;
          PREG_AMP:         data = p_amp[p] & 32'h7FFF;
          PREG_PILOT_TONE:  data = p_pilot_tone[p] & 32'hFFF;
          PREG_STATUS:      data = {30'b0, p_seq_error[p], 1'b1};
          PREG_PILOT_FRESH: data = 32'(pilot_fresh[p]);
          PREG_TT_WORD0:    begin data = p_tt_word0[p]; known = p_tt_word0_known[p]; end
          PREG_TT_NEXT:     begin data = p_tt_next[p]; known = p_tt_next_known[p]; end
          PREG_WINDOW:      data = p_window[p] & 32'h7;
          default: begin
            if (a >= PREG_DELAY_PEND && a < PREG_DELAY_PEND + LINES) data = 32'(delay_pending[p][a - PREG_DELAY_PEND]);
            else if (a >= PREG_DELAY_ACT && a < PREG_DELAY_ACT + LINES) data = 32'(delay_active[p][a - PREG_DELAY_ACT]);
            else if (a >= PREG_PILOT && a < PREG_PILOT + LINES) begin
              data = pack_pair(pilot_re[p][a - PREG_PILOT], pilot_im[p][a - PREG_PILOT]);
              known = !pilot_unknown[p][a - PREG_PILOT];
            end
          end
        endcase
      end
    end else begin
      status = STATUS_ERROR;
    end
  endfunction

  function automatic void partition_write(int p, int a, logic [31:0] data);
    int l = (a >> 7) & 7;
    int g = a & 127;
    if (a >= PREG_ESUM) begin
      es_re[p][l][g] = int'($signed(data[31:16]));
      es_im[p][l][g] = int'($signed(data[15:0]));
      es_unknown[p][l][g] = 1'b0;
    end else if (a >= PREG_C) begin
      c_re[p][l][g] = int'($signed(data[31:16]));
      c_im[p][l][g] = int'($signed(data[15:0]));
      c_unknown[p][l][g] = 1'b0;
    end else begin
      case (a)
        PREG_CTRL:       p_ctrl[p] = data & 32'h3;
        PREG_STEP:       p_step[p] = data & 32'hF;
        PREG_AMP:        p_amp[p] = data & 32'h7FFF;
        PREG_PILOT_TONE: p_pilot_tone[p] = data & 32'hFFF;
        PREG_STATUS:     if (data[1]) p_seq_error[p] = 1'b0;
        PREG_TT_WORD0:   begin p_tt_word0[p] = data; p_tt_word0_known[p] = 1'b1; end
        PREG_WINDOW:     p_window[p] = data & 32'h7;
        PREG_TT_NEXT:    begin p_tt_next[p] = data; p_tt_next_known[p] = 1'b1; end
        default:
          if (a >= PREG_DELAY_PEND && a < PREG_DELAY_PEND + LINES) delay_pending[p][a - PREG_DELAY_PEND] = data[23:0];
      endcase
    end
  endfunction

  function automatic void model_write(int addr, logic [31:0] data);
    int word, g;
    if (addr < 'h100) begin
      case (addr)
        REG_TOP_CTRL:   top_ctrl = data & 32'h3;
        REG_WINDOW: begin
          window_w = data & 32'h7;
          window_count = 0;
          for (int p = 0; p < 4; p++) p_window[p] = data & 32'h7;
        end
        REG_LOOP_PILOT: loop_pilot = data & 32'hFFF;
        REG_PILOT_REF:  pilot_ref = data & 32'h3;
        REG_LOOP_GAIN:  loop_gain = data & 32'h1F0F0F;
        REG_LINE_EN:    line_en = data;
        REG_NCO_ACC:    nco_acc = data & 32'hFFFFFF;
        REG_TOP_STATUS: if (data[1]) strobe_error = 1'b0;
        default: ;
      endcase
    end else if (addr >= 'h1000 && addr < 'h1100) begin
      tone_table[addr & 255] = data;
      table_known[addr & 255] = 1'b1;
      if ((addr & 255) == 0) begin
        for (int p = 0; p < 4; p++) begin
          p_tt_word0[p] = data;
          p_tt_word0_known[p] = 1'b1;
        end
      end
    end else if (addr >= 'h2000 && addr < 'h2080) begin
      word = (addr >> 1) & 63;
      g = word / 2;
      if (word % 2 == 0 && !addr[0]) loop_f[g] = int'(data);
      else if (word % 2 == 1 && !addr[0]) loop_q[g] = int'(data);
      else if (word % 2 == 1) loop_e[g] = int'(data);
    end else if (addr >= 'h4000 && addr < 'h8000) begin
      partition_write((addr >> 12) & 3, addr & 'hFFF, data);
    end else if (addr >= 'h8000 && addr < 'h9000) begin
      for (int p = 0; p < 4; p++) partition_write(p, addr & 'hFFF, data);
    end
  endfunction

  function automatic void model_read_effects(int addr);
    int p, a;
    if (addr >= 'h4000 && addr < 'h8000) begin
      p = (addr >> 12) & 3;
      a = addr & 'hFFF;
      if (a >= PREG_PILOT && a < PREG_PILOT + LINES) pilot_fresh[p][a - PREG_PILOT] = 1'b0;
    end
  endfunction

  // A read of an entry that the model lost after a break teaches the model its value.
  function automatic void model_learn(int addr, logic [31:0] data);
    int a;
    if (addr >= 'h4000 && addr < 'h8000) begin
      a = addr & 'hFFF;
      if (a >= PREG_C) partition_write((addr >> 12) & 3, a, data);
    end
  endfunction

  // RING PEER
  int          bg_percent = 0;
  longint      ring_edge = 0;
  realtime     ring_release_time = 0;
  logic        ring_hist_valid [8];
  logic [63:0] ring_hist_data [8];
  bit          ring_hist_lenient [8];
  bit          req_pending = 1'b0;
  logic [63:0] req_frame;
  logic [3:0]  next_tag = 4'd0;
  bit          tag_outstanding [16];
  bit          tag_aborted [16];
  bit          tag_write [16];
  logic [15:0] tag_addr [16];
  bit          tag_early [16];
  bit          resp_ready [16];
  logic [1:0]  resp_status [16];
  logic [31:0] resp_data [16];
  int          ring_frames_forwarded = 0;
  bit          ring_trace = 1'b0;
  bit          nco_trace = 1'b0;

  always @(posedge clk_ring) begin
    ring_edge++;
    ring_hist_valid[ring_edge % 8] = ring_in_valid;
    ring_hist_data[ring_edge % 8] = ring_in_data;
    ring_hist_lenient[ring_edge % 8] = !rst_ring_n || ($realtime < ring_release_time + 4 * RING_PERIOD);
  end

  function automatic logic [63:0] background_frame();
    logic [3:0] other;
    logic [63:0] frame = {$urandom, $urandom};
    do other = 4'($urandom); while (other == NODE_ID || other == PEER_ID);
    case ($urandom_range(4))
      0: frame[63:52] = {other, 4'($urandom), 2'($urandom_range(1)), 2'b00};
      1: frame[63:54] = {NODE_ID, 4'($urandom), KIND_RESP};
      2: frame[63:54] = {other, 4'($urandom), KIND_NONE};
      3: frame[63:54] = {NODE_ID, 4'($urandom), KIND_NONE};
      default: frame[63:54] = {other, NODE_ID, KIND_RESP};
    endcase
    return frame;
  endfunction

  function automatic void node_frame(logic [63:0] frame, bit slot_request, logic [3:0] slot_tag);
    logic [3:0] tag = frame[51:48];
    logic [1:0] status = frame[53:52];
    if (frame[63:60] != PEER_ID || frame[59:56] != NODE_ID || frame[55:54] != KIND_RESP) begin
      fail($sformatf("ring frame %h neither forwarded nor a response to the peer", frame));
      return;
    end
    if (!tag_outstanding[tag]) begin
      fail($sformatf("ring response %h with no request outstanding", frame));
      return;
    end
    if (frame[47:32] != tag_addr[tag])
      fail($sformatf("ring response %h for address %h", frame, tag_addr[tag]));
    if (status == STATUS_BUSY && !(slot_request && slot_tag == tag))
      fail($sformatf("busy response %h not in the request's own slot", frame));
    if (status == STATUS_DONE && tag_write[tag] && frame[31:0] != 0)
      fail($sformatf("write response %h carries data", frame));
    if (status == 2'd3)
      fail($sformatf("ring response %h with reserved status", frame));
    resp_status[tag] = status;
    resp_data[tag] = frame[31:0];
    resp_ready[tag] = 1'b1;
    tag_outstanding[tag] = 1'b0;
  endfunction

  always @(negedge clk_ring) begin
    int slot;
    bit slot_valid, forward, slot_request;
    logic [63:0] slot_frame;
    slot = int'((ring_edge - RING_FORWARD_EDGES) % 8);
    slot_valid = ring_hist_valid[slot] === 1'b1;
    slot_frame = ring_hist_data[slot];
    forward = slot_valid && (slot_frame[55:54] == KIND_RESP || slot_frame[63:60] != NODE_ID);
    slot_request = slot_valid && slot_frame[63:60] == NODE_ID && slot_frame[55:54] <= KIND_WRITE;

    if (ring_trace && (ring_out_valid === 1'b1 || ring_in_valid === 1'b1))
      $display("%0.1f ring in %b %h out %b %h", $realtime, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);

    // monitor
    if (!rst_ring_n) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
    end else if (ring_edge > RING_FORWARD_EDGES) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (forward) begin
        if (ring_out_valid === 1'b1 && ring_out_data === slot_frame) ring_frames_forwarded++;
        else if (!(ring_hist_lenient[slot] && ring_out_valid === 1'b0))
          fail($sformatf("frame %h not forwarded (out valid %b data %h)", slot_frame, ring_out_valid, ring_out_data));
      end else if (ring_out_valid === 1'b1) begin
        node_frame(ring_out_data, slot_request, slot_frame[51:48]);
      end
    end

    // driver
    if (req_pending && rst_ring_n) begin
      ring_in_valid = 1'b1;
      ring_in_data = req_frame;
      tag_outstanding[req_frame[51:48]] = 1'b1;
      tag_addr[req_frame[51:48]] = req_frame[47:32];
      tag_write[req_frame[51:48]] = req_frame[55:54] == KIND_WRITE;
      tag_early[req_frame[51:48]] = $realtime < ring_release_time + 4 * RING_PERIOD;
      req_pending = 1'b0;
    end else if (bg_percent > 0 && $urandom_range(99) < bg_percent) begin
      ring_in_valid = 1'b1;
      ring_in_data = background_frame();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {$urandom, $urandom};
    end
  end

  typedef struct {
    bit         answered;
    bit         aborted;
    bit         busy;
    logic [1:0] status;
    logic [31:0] data;
  } ring_result_t;

  // RING ACCESS SERVICE
  // Three server processes carry the accesses, for the same reason as the single model process below.
  typedef struct {
    int          id;
    bit          write;
    int          addr;
    logic [31:0] data;
    int          timeout_cycles;
    int          tries;
    bit          quiet;
  } ring_job_t;

  typedef struct {
    bit          write;
    int          addr;
    logic [31:0] data;
    bit          check;
    int          epoch;
    ring_result_t result;
  } finished_t;

  ring_job_t    ring_jobs [$];
  ring_result_t job_results [int];
  int           job_count = 0;
  finished_t    finished [$];
  int           reads_checked = 0;
  int           reads_learned = 0;

  // One access with retries on busy. A timed-out request stays expired, so a late answer fails.
  // A request sent while the node may still be in its reset synchronizer can vanish, so it is sent again.
  task automatic transfer(input ring_job_t job, output ring_result_t result);
    logic [3:0] tag;
    int waited;
    result.answered = 1'b0;
    result.aborted = 1'b0;
    result.busy = 1'b0;
    result.status = STATUS_ERROR;
    result.data = '0;
    for (int attempt = 0; attempt < job.tries; attempt++) begin
      wait (!req_pending);
      tag = next_tag;
      next_tag = next_tag + 1;
      resp_ready[tag] = 1'b0;
      tag_aborted[tag] = 1'b0;
      req_frame = {NODE_ID, PEER_ID, job.write ? KIND_WRITE : KIND_READ, 2'b00, tag, 16'(job.addr), job.data};
      req_pending = 1'b1;
      wait (!req_pending);
      waited = 0;
      while (!resp_ready[tag] && !tag_aborted[tag] && waited < (tag_early[tag] ? 200 : job.timeout_cycles)) begin
        @(negedge clk_ring);
        waited++;
      end
      if (tag_aborted[tag]) begin
        result.aborted = 1'b1;
        return;
      end
      if (!resp_ready[tag]) begin
        tag_outstanding[tag] = 1'b0;
        if (tag_early[tag]) continue;
        if (!job.quiet) fail($sformatf("ring access to %h timed out", job.addr));
        return;
      end
      if (resp_status[tag] == STATUS_BUSY) begin
        result.busy = 1'b1;
        repeat (2) @(negedge clk_ring);
        continue;
      end
      result.busy = 1'b0;
      result.answered = 1'b1;
      result.status = resp_status[tag];
      result.data = resp_data[tag];
      return;
    end
    if (!job.quiet) fail($sformatf("ring access to %h busy %0d times", job.addr, job.tries));
  endtask

  task automatic serve_ring_jobs();
    ring_job_t job;
    ring_result_t result;
    forever begin
      while (ring_jobs.size() == 0) @(negedge clk_ring);
      job = ring_jobs.pop_front();
      transfer(job, result);
      job_results[job.id] = result;
    end
  endtask

  initial serve_ring_jobs();
  initial serve_ring_jobs();
  initial serve_ring_jobs();

  task automatic ring_access(input bit write, input int addr, input logic [31:0] data, output ring_result_t result,
                             input int timeout_cycles = 8000, input int tries = 400, input bit quiet = 1'b0);
    ring_job_t job;
    job.id = job_count++;
    job.write = write;
    job.addr = addr;
    job.data = data;
    job.timeout_cycles = timeout_cycles;
    job.tries = tries;
    job.quiet = quiet;
    ring_jobs.push_back(job);
    while (!job_results.exists(job.id)) @(negedge clk_ring);
    result = job_results[job.id];
    job_results.delete(job.id);
  endtask

  // Model checks of finished accesses run in one process. Verilator copies a task into every
  // caller, and the register model would otherwise be compiled once for each access in the tests.
  function automatic void check_access(finished_t done);
    logic [1:0] status;
    logic [31:0] expected;
    bit known;
    if (!done.result.answered) return;
    model_read(done.addr, status, expected, known);
    if (done.write) begin
      if (done.addr >= 'h8000 && done.addr < 'h9000) status = STATUS_DONE;
      if (core_epoch != done.epoch) begin
        if (done.addr >= 'h1000 && done.addr < 'h1100) begin
          table_known[done.addr & 255] = 1'b0;
          if (done.result.status == STATUS_DONE) model_write(done.addr, done.data);
        end
      end else if (done.result.status != status) begin
        fail($sformatf("write %h <- %h: status %0d, expected %0d", done.addr, done.data, done.result.status, status));
      end else if (done.result.status == STATUS_DONE) begin
        model_write(done.addr, done.data);
      end
    end else if (core_epoch == done.epoch) begin
      if (done.result.status != status) begin
        fail($sformatf("read %h: status %0d, expected %0d", done.addr, done.result.status, status));
      end else if (status == STATUS_DONE) begin
        if (known && done.check && done.result.data != expected)
          fail($sformatf("read %h: %h, expected %h", done.addr, done.result.data, expected));
        if (known && done.check) reads_checked++;
        if (!known) begin
          model_learn(done.addr, done.result.data);
          reads_learned++;
        end
        model_read_effects(done.addr);
      end
    end
  endfunction

  initial forever begin
    wait (finished.size() > 0);
    while (finished.size() > 0) check_access(finished.pop_front());
  end

  task automatic reg_access(input bit write, input int addr, input logic [31:0] data, input bit check,
                            output logic [31:0] value);
    finished_t done;
    done.write = write;
    done.addr = addr;
    done.data = data;
    done.check = check;
    done.epoch = core_epoch;
    ring_access(write, addr, data, done.result);
    value = done.result.data;
    finished.push_back(done);
    wait (finished.size() == 0);
  endtask

  task automatic reg_write(int addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, 1'b1, unused);
  endtask

  task automatic reg_read(input int addr, output logic [31:0] value, input bit check = 1'b1);
    reg_access(1'b0, addr, 0, check, value);
  endtask

  task automatic read_expect(int addr, logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value, 1'b0);
    if (value != expected) fail($sformatf("read %h: %h, expected %h", addr, value, expected));
  endtask

  // NCO SINK

  function automatic void nco_take(logic [23:0] word);
    int j = nco_next_match;
    while (j < nco_history.size() && nco_history[j] != int'(word)) j++;
    if (j == nco_history.size()) begin
      fail($sformatf("NCO word %h taken but not due (repeated, torn or wrong)", word));
    end else begin
      if (nco_strict && j != nco_next_match)
        fail($sformatf("NCO word %h taken after %0d words were lost", word, j - nco_next_match));
      nco_next_match = j + 1;
    end
    nco_taken.push_back(int'(word));
    if (nco_trace) $display("%0.1f NCO word taken: %h", $realtime, word);
    nco_last_take_time = $realtime;
  endfunction

  always @(negedge clk_afe) begin
    if (!rst_afe_n) begin
      if (nco_valid !== 1'b0) fail("nco_valid high in afe reset");
      nco_hold = 1'b0;
    end else begin
      if ($isunknown(nco_valid)) fail("nco_valid unknown");
      if (nco_hold && (nco_valid !== 1'b1 || nco_word !== nco_hold_word))
        fail($sformatf("offered NCO word %h withdrawn or changed to %h before it was taken", nco_hold_word, nco_word));
    end
    case (nco_ready_mode)
      0: nco_ready = 1'b1;
      1: nco_ready = 1'b0;
      default: nco_ready = 1'($urandom_range(1));
    endcase
    nco_take_pending = rst_afe_n && nco_valid === 1'b1 && nco_ready;
    nco_take_word = nco_word;
    nco_hold = rst_afe_n && nco_valid === 1'b1 && !nco_ready;
    nco_hold_word = nco_word;
  end

  always @(posedge clk_afe) begin
    if (nco_take_pending && rst_afe_n) nco_take(nco_take_word);
    nco_take_pending = 1'b0;
  end

  // RESETS
  task automatic core_reset_assert();
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    model_core_reset();
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    core_release_edge = core_edge;
  endtask

  // The reset is asserted at any time and held for exactly the given length.
  task automatic core_reset_pulse(real length);
    rst_core_n = 1'b0;
    model_core_reset();
    #(length);
    rst_core_n = 1'b1;
    core_release_edge = core_edge;
  endtask

  task automatic ring_reset_pulse(real length);
    rst_ring_n = 1'b0;
    if (req_pending) tag_aborted[req_frame[51:48]] = 1'b1;
    req_pending = 1'b0;
    for (int t = 0; t < 16; t++) begin
      if (tag_outstanding[t]) tag_aborted[t] = 1'b1;
      tag_outstanding[t] = 1'b0;
    end
    #(length);
    rst_ring_n = 1'b1;
    ring_release_time = $realtime;
  endtask

  task automatic afe_reset_pulse(real length);
    rst_afe_n = 1'b0;
    nco_hold = 1'b0;
    nco_take_pending = 1'b0;
    nco_count_known = 1'b0;
    #(length);
    rst_afe_n = 1'b1;
    nco_next_match = nco_history.size();
    if (nco_trace) $display("%0.1f afe reset released", $realtime);
  endtask

  // TONE STREAM
  typedef struct {
    int         beats;
    bit         strobe;
    int         idle;
    int         seed;
    bit         from_case;
    int         gap_beat;
    logic [3:0] gap_parts;
    int         wrong_beat;
    logic [3:0] wrong_parts;
    int         sym_beat;
    logic [3:0] sym_parts;
    int         restart_beat;
    int         restart_beats;
    logic [3:0] restart_parts;
    int         strobe_beat;
  } symbol_t;

  logic [31:0] case_x [0:4*SYMBOL_BEATS-1];

  function automatic symbol_t plain_symbol(int beats, bit strobe, int seed, int idle = SYMBOL_GAP);
    symbol_t s;
    s.beats = beats;
    s.strobe = strobe;
    s.idle = idle;
    s.seed = seed;
    s.from_case = 1'b0;
    s.gap_beat = -1;
    s.gap_parts = '0;
    s.wrong_beat = -1;
    s.wrong_parts = '0;
    s.sym_beat = -1;
    s.sym_parts = '0;
    s.restart_beat = -1;
    s.restart_beats = 0;
    s.restart_parts = '0;
    s.strobe_beat = -1;
    return s;
  endfunction

  // Mostly half scale, with a few full-scale values to reach the saturation of both products.
  function automatic logic [31:0] tone_data(int seed, int p, int n);
    logic [31:0] h = hash32(32'(seed) * 32'h9E3779B9 ^ 32'(p << 20) ^ 32'(n));
    logic [31:0] h2 = hash32(h ^ 32'h5bd1e995);
    logic [15:0] re = {h[15], h[15:1]};
    logic [15:0] im = {h2[15], h2[15:1]};
    if (h[31:26] == 0) re = h[25] ? 16'h7FFF : 16'h8000;
    if (h2[31:26] == 0) im = h2[25] ? 16'h7FFF : 16'h8000;
    return {re, im};
  endfunction

  task automatic drive_idle_fields(int p);
    tin_valid[p] = 1'b0;
    tin_sym[p] = 1'b0;
    tin_line[p] = 3'($urandom);
    tin_tone[p] = 12'($urandom);
    tin_re[p] = 16'($urandom);
    tin_im[p] = 16'($urandom);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      sf_strobe = 1'b0;
      for (int p = 0; p < 4; p++) drive_idle_fields(p);
    end
  endtask

  task automatic drive_symbol(symbol_t s);
    int next [4] = '{0, 0, 0, 0};
    bit gapped [4] = '{0, 0, 0, 0};
    bit restarted [4] = '{0, 0, 0, 0};
    int last [4] = '{s.beats, s.beats, s.beats, s.beats};
    bit busy = 1'b1;
    int n, line, tone;
    logic [31:0] x;
    while (busy) begin
      @(negedge clk_core);
      busy = 1'b0;
      sf_strobe = 1'b0;
      for (int p = 0; p < 4; p++) begin
        n = next[p];
        if (s.restart_parts[p] && !restarted[p] && n == s.restart_beat) begin
          restarted[p] = 1'b1;
          last[p] = s.restart_beats;
          n = 0;
        end
        if (s.gap_parts[p] && !gapped[p] && n == s.gap_beat) begin
          gapped[p] = 1'b1;
          drive_idle_fields(p);
          busy = 1'b1;
        end else if (n < last[p]) begin
          line = n % LINES;
          tone = n / LINES;
          if (s.wrong_parts[p] && n == s.wrong_beat) tone = tone + 1;
          x = s.from_case ? case_x[p * SYMBOL_BEATS + n] : tone_data(s.seed, p, n);
          tin_valid[p] = 1'b1;
          tin_sym[p] = (n == 0) || (s.sym_parts[p] && n == s.sym_beat);
          tin_line[p] = 3'(line);
          tin_tone[p] = 12'(tone);
          tin_re[p] = x[31:16];
          tin_im[p] = x[15:0];
          if (p == 0) sf_strobe = (n == 0 && s.strobe) || (n == s.strobe_beat);
          next[p] = n + 1;
          busy = 1'b1;
        end else begin
          drive_idle_fields(p);
        end
      end
      beat_now = next[0];
    end
    idle(s.idle);
  endtask

  symbol_t symbol_job;
  bit      symbol_go = 1'b0;

  initial forever begin
    wait (symbol_go);
    drive_symbol(symbol_job);
    symbol_go = 1'b0;
  end

  task automatic run_symbol(symbol_t s);
    symbol_job = s;
    symbol_go = 1'b1;
    wait (!symbol_go);
  endtask

  task automatic wait_beat(int beat);
    wait (beat_now >= beat);
  endtask

  // START-UP AND CONFIGURATION
  task automatic wait_init();
    logic [31:0] value;
    int tries = 0;
    do begin
      reg_read(REG_TOP_STATUS, value, 1'b0);
      tries++;
    end while (!value[0] && tries < 100);
    if (!value[0]) fail("top init_done never set");
    for (int p = 0; p < 4; p++) begin
      reg_read(part_addr(p, PREG_STATUS), value, 1'b0);
      if (value[1:0] != 2'b01) fail($sformatf("P%0d STATUS %h after init", p, value));
    end
    init_confirmed = 1'b1;
  endtask

  task automatic start_up();
    logic [31:0] value;
    #(RESET_MIN + 100.0);
    rst_ring_n = 1'b1;
    ring_release_time = $realtime;
    rst_afe_n = 1'b1;
    core_reset_release();
    repeat (4) @(negedge clk_ring);
    wait_init();
    reg_read(REG_ID, value);
    if (value[7:0] != LINES) fail($sformatf("ID reports %0d lines, the bench has %0d", value[7:0], LINES));
  endtask

  task automatic load_table(int seed);
    for (int w = 0; w < 256; w++) reg_write('h1000 + w, hash32(32'(seed) ^ 32'(w * 7919)));
  endtask

  task automatic broadcast(int dn_addr, logic [31:0] data);
    reg_write('h8000 + dn_addr, data);
  endtask

  task automatic setup_loop(logic [31:0] lines, logic [31:0] gain, logic [1:0] ref_code);
    reg_write(REG_PILOT_REF, 32'(ref_code));
    reg_write(REG_LOOP_GAIN, gain);
    reg_write(REG_LINE_EN, lines);
    reg_write(REG_TOP_CTRL, 3);
  endtask

  task automatic read_entries(int p, int l, int g);
    logic [31:0] value;
    reg_read(part_addr(p, PREG_C + 128 * l + g), value);
    reg_read(part_addr(p, PREG_ESUM + 128 * l + g), value);
  endtask

  task automatic read_status_all();
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      reg_read(part_addr(p, PREG_STATUS), value);
      reg_read(part_addr(p, PREG_TT_WORD0), value);
      reg_read(part_addr(p, PREG_TT_NEXT), value);
      reg_read(part_addr(p, PREG_WINDOW), value);
    end
    reg_read(REG_TOP_STATUS, value);
    reg_read(REG_SYMBOLS, value);
    reg_read(REG_SYNCS, value);
  endtask

  task automatic expect_nco_latest(string where);
    if (nco_history.size() == 0 || nco_taken.size() == 0 || nco_taken[$] != nco_history[$])
      fail($sformatf("%s: the latest NCO word was not delivered", where));
  endtask

  // CASE REPLAY
  logic [47:0] case_regs [0:8191];
  logic [31:0] case_plan [0:255];
  logic [31:0] case_sum [0:4095];
  logic [47:0] case_expect [0:8191];
  logic [31:0] case_nco [0:1023];

  function automatic bit case_file(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s missing", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic run_case(string name, bit figures);
    string dir = {"tests/cases/", name, "/"};
    logic [31:0] value, plan, expected;
    logic [1:0] status;
    bit known;
    int first_symbol, symbols_run, key, span, span_max;
    symbol_t s;
    bit ok = 1'b1;

    foreach (case_regs[i]) case_regs[i] = '1;
    foreach (case_plan[i]) case_plan[i] = '1;
    foreach (case_sum[i]) case_sum[i] = '1;
    foreach (case_expect[i]) case_expect[i] = '1;
    foreach (case_nco[i]) case_nco[i] = '1;
    ok &= case_file({dir, "regs.hex"});
    ok &= case_file({dir, "plan.hex"});
    ok &= case_file({dir, "expect_sum.hex"});
    ok &= case_file({dir, "expect_regs.hex"});
    ok &= case_file({dir, "expect_nco.hex"});
    for (int p = 0; p < 4; p++) ok &= case_file($sformatf("%sx_p%0d.hex", dir, p));
    if (!ok) return;
    $readmemh({dir, "regs.hex"}, case_regs);
    $readmemh({dir, "plan.hex"}, case_plan);
    $readmemh({dir, "expect_sum.hex"}, case_sum);
    $readmemh({dir, "expect_regs.hex"}, case_expect);
    $readmemh({dir, "expect_nco.hex"}, case_nco);
    for (int p = 0; p < 4; p++)
      $readmemh($sformatf("%sx_p%0d.hex", dir, p), case_x, p * SYMBOL_BEATS, (p + 1) * SYMBOL_BEATS - 1);

    start_up();
    nco_strict = 1'b1;
    nco_ready_mode = 0;
    for (int i = 0; case_regs[i] != 48'hFFFF_FFFF_FFFF; i++)
      reg_write(int'(case_regs[i][47:32]), case_regs[i][31:0]);

    first_symbol = symbol_index[0] + 1;
    symbols_run = 0;
    for (int i = 0; case_plan[i] != 32'hFFFF_FFFF; i++) begin
      plan = case_plan[i];
      s = plain_symbol(SYMBOL_BEATS, plan[0], 0, plan[31:16] == 0 ? SYMBOL_GAP : int'(plan[31:16]));
      s.from_case = 1'b1;
      run_symbol(s);
      symbols_run++;
    end
    idle(3000);

    // checksums by symbol and partition
    for (int i = 0; i < symbols_run * 4; i++) begin
      key = (first_symbol + i / 4) * 4 + i % 4;
      if (case_sum[i] == 32'hFFFF_FFFF) begin
        fail($sformatf("expect_sum.hex has %0d lines for %0d symbols", i, symbols_run));
        break;
      end
      if (!checksum.exists(key))
        fail($sformatf("symbol %0d P%0d gave no output", i / 4, i % 4));
      else if (checksum[key] != case_sum[i])
        fail($sformatf("symbol %0d P%0d checksum %h, expected %h", i / 4, i % 4, checksum[key], case_sum[i]));
      if (model_checksum.exists(key) && model_checksum[key] != case_sum[i])
        fail($sformatf("bench model: symbol %0d P%0d checksum %h, case %h", i / 4, i % 4, model_checksum[key], case_sum[i]));
    end

    for (int i = 0; case_expect[i] != 48'hFFFF_FFFF_FFFF; i++) begin
      model_read(int'(case_expect[i][47:32]), status, expected, known);
      if (known && expected != case_expect[i][31:0])
        fail($sformatf("bench model: read %h gives %h, case %h", case_expect[i][47:32], expected, case_expect[i][31:0]));
      reg_read(int'(case_expect[i][47:32]), value);
      if (value != case_expect[i][31:0])
        fail($sformatf("case read %h: %h, expected %h", case_expect[i][47:32], value, case_expect[i][31:0]));
    end

    #(20 * AFE_PERIOD);
    for (int i = 0; i < nco_history.size() && case_nco[i] != 32'hFFFF_FFFF; i++)
      if (nco_history[i] != int'(case_nco[i][23:0]))
        fail($sformatf("bench model: NCO word %0d %h, case %h", i, nco_history[i], case_nco[i][23:0]));
    for (int i = 0; case_nco[i] != 32'hFFFF_FFFF || i < nco_taken.size(); i++) begin
      if (case_nco[i] == 32'hFFFF_FFFF) begin
        fail($sformatf("NCO word %0d (%h) beyond the case's %0d", i, nco_taken[i], i));
        break;
      end
      if (i >= nco_taken.size()) begin
        fail($sformatf("case NCO word %0d (%h) never taken", i, case_nco[i]));
        break;
      end
      if (nco_taken[i] != int'(case_nco[i][23:0]))
        fail($sformatf("NCO word %0d: %h, expected %h", i, nco_taken[i], case_nco[i][23:0]));
    end

    if (figures) begin
      span_max = 0;
      for (int i = 0; i < symbols_run * 4; i++) begin
        key = (first_symbol + i / 4) * 4 + i % 4;
        if (first_out.exists(key)) begin
          span = int'(last_out[key] - first_out[key]) + 1;
          if (span > span_max) span_max = span;
        end
      end
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      $display("FIGURE symbol_cycles %0d", span_max);
    end
  endtask

  // CHAIN ACCESS IN MID-SYMBOL, DELAYS AND ROTATION
  task automatic test_chain();
    symbol_t s;
    logic [31:0] value;
    ring_result_t probe;
    logic [23:0] delays [4] = '{24'd1020, 24'hFFFFFF, 24'h7FFFF8, 24'h800000};

    start_up();
    bg_percent = 20;
    load_table(11);
    broadcast(PREG_AMP, 6000);
    broadcast(PREG_STEP, 4);
    reg_write(REG_WINDOW, 1);

    // one-LSB delay steps across a table step, a quadrant, zero and full scale
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < LINES; l++)
        reg_write(part_addr(p, PREG_DELAY_PEND + l), p == 1 ? 32'(24'(-(l + 1))) : 32'(delays[p] + 24'(l)));
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < LINES; l++) begin
        reg_write(part_addr(p, PREG_C + 128 * l), hash32(32'(p * 64 + l)) & 32'h7FFF3FFF);
        reg_write(part_addr(p, PREG_C + 128 * l + 127), hash32(32'(p * 64 + l + 9)) & 32'h3FFF7FFF);
      end

    // Pending delays written mid-symbol and a bank write held for the gap
    s = plain_symbol(SYMBOL_BEATS, 1'b0, 1, 9000);
    fork
      run_symbol(s);
      begin
        wait_beat(3000);
        reg_write(part_addr(2, PREG_DELAY_PEND + 1), 32'h123456);
        reg_write(part_addr(0, PREG_DELAY_PEND + 7), 32'hFFF000);
        reg_read(part_addr(2, PREG_DELAY_ACT + 1), value);
        reg_read(part_addr(2, PREG_DELAY_PEND + 1), value);
        reg_read(part_addr(1, PREG_PILOT_FRESH), value);

        // Broadcast bank write held for the gap
        broadcast(PREG_C + 128 * 5 + 3, 32'h3A00_0C00);
        reg_read(part_addr(3, PREG_CTRL), value);
        wait_beat(8000);
        fork
          reg_write(part_addr(0, PREG_C + 128 * 2 + 5), 32'h2000_E000);
          begin
            #(20 * RING_PERIOD);
            ring_access(1'b1, part_addr(1, PREG_C + 128 * 6 + 7), 32'h1234_4321, probe, 8000, 1, 1'b1);
          end
        join
        if (!probe.busy) fail("second request while a bank write was held not answered busy");
        if (beat_now < SYMBOL_BEATS) fail("held bank write answered inside the symbol");
        for (int p = 0; p < 4; p++)
          for (int i = 0; i < 3; i++) begin
            reg_write(part_addr(p, PREG_C + 128 * (2 * i + 1) + 40 + i), hash32(32'(p * 3 + i)) & 32'h7FFF7FFF);
            reg_write(part_addr(p, PREG_ESUM + 128 * (2 * i) + 41 + i), hash32(32'(p * 3 + i + 99)));
          end
        for (int p = 0; p < 4; p++)
          for (int i = 0; i < 3; i++) begin
            reg_read(part_addr(p, PREG_C + 128 * (2 * i + 1) + 40 + i), value);
            reg_read(part_addr(p, PREG_ESUM + 128 * (2 * i) + 41 + i), value);
          end
        reg_read(part_addr(0, PREG_C + 128 * 2 + 5), value);
        reg_read(part_addr(1, PREG_C + 128 * 6 + 7), value);

        // Back-to-back broadcasts in the gap
        broadcast(PREG_C + 128 * 5 + 17, 32'hC600_F400);
        broadcast(PREG_CTRL, 3);
        for (int p = 0; p < 4; p++) begin
          reg_read(part_addr(p, PREG_C + 128 * 5 + 3), value);
          reg_read(part_addr(p, PREG_C + 128 * 5 + 17), value);
          reg_read(part_addr(p, PREG_C + 128 * 6 + 7), value);
          reg_read(part_addr(p, PREG_CTRL), value);
        end
      end
    join

    // First sync symbol of a window, with an ESUM read that waits for the last tone
    s = plain_symbol(SYMBOL_BEATS, 1'b1, 2, 7000);
    fork
      run_symbol(s);
      begin
        wait_beat(2000);
        reg_read(part_addr(2, PREG_DELAY_ACT + 1), value);
        reg_read(part_addr(0, PREG_DELAY_ACT + 7), value);
        wait_beat(SYMBOL_BEATS - 40);
        reg_read(part_addr(3, PREG_ESUM + 128 * 7 + 127), value);
        reg_read(part_addr(2, PREG_ESUM + 128 * 6 + 127), value);
        for (int p = 0; p < 4; p++)
          for (int l = 0; l < LINES; l += 3) begin
            reg_read(part_addr(p, PREG_ESUM + 128 * l), value);
            reg_read(part_addr(p, PREG_ESUM + 128 * l + 64), value);
          end
      end
    join

    // Last sync symbol of the window, so every group updates
    s = plain_symbol(SYMBOL_BEATS, 1'b1, 3, 6000);
    fork
      run_symbol(s);
      begin
        wait_beat(SYMBOL_BEATS - 20);
        reg_read(part_addr(1, PREG_C + 128 * 7 + 127), value);
        for (int p = 0; p < 4; p++)
          for (int l = 0; l < LINES; l += 7) begin
            read_entries(p, l, 0);
            read_entries(p, l, 127);
          end
      end
    join

    // Short symbol on the new corrections
    run_symbol(plain_symbol(640, 1'b0, 4, 3000));
    read_status_all();
  endtask

  // SEQUENCE BREAKS
  task automatic read_break_set();
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < LINES; l += 5)
        for (int g = 0; g < 3; g++) read_entries(p, l, g);
  endtask

  task automatic test_breaks();
    symbol_t s;
    logic [31:0] value;

    start_up();
    bg_percent = 20;
    broadcast(PREG_AMP, 9000);
    broadcast(PREG_STEP, 3);
    broadcast(PREG_PILOT_TONE, 8);
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < LINES; l += 5)
        for (int g = 0; g < 3; g++) begin
          reg_write(part_addr(p, PREG_ESUM + 128 * l + g), hash32(32'(p * 1000 + l * 10 + g)));
          reg_write(part_addr(p, PREG_C + 128 * l + g), hash32(32'(p * 1000 + l * 10 + g + 5)) & 32'h7FFF7FFF);
        end

    // Table loaded and accumulator enabled right before the first symbol
    load_table(21);
    broadcast(PREG_CTRL, 3);
    run_symbol(plain_symbol(640, 1'b1, 1, 2000));
    read_break_set();
    read_status_all();

    // A gap at the fourth beat leaves every sum and correction untouched
    s = plain_symbol(640, 1'b1, 2, 2000);
    s.gap_beat = 3;
    s.gap_parts = 4'b1111;
    run_symbol(s);
    read_break_set();
    broadcast(PREG_STATUS, 1);
    broadcast(PREG_PILOT_TONE, 8);
    read_status_all();
    broadcast(PREG_STATUS, 2);
    read_status_all();

    // Wrong tone in P1, tin_sym inside the symbol in P2 and a strobe without pos
    s = plain_symbol(1024, 1'b1, 3, 2000);
    s.wrong_beat = 300;
    s.wrong_parts = 4'b0010;
    s.sym_beat = 500;
    s.sym_parts = 4'b0100;
    s.strobe_beat = 700;
    run_symbol(s);
    read_break_set();
    read_status_all();
    reg_write(REG_TOP_STATUS, 2);
    read_status_all();

    // After the truncated symbol a full sync symbol takes tones 0 to 15 from TT_WORD0
    broadcast(PREG_CTRL, 1);
    s = plain_symbol(SYMBOL_BEATS, 1'b1, 4, 3000);
    s.gap_beat = 20001;
    s.gap_parts = 4'b1000;
    run_symbol(s);
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < LINES; l++) reg_read(part_addr(p, PREG_ESUM + 128 * l), value);
    for (int l = 0; l < LINES; l++) reg_read(part_addr(3, PREG_ESUM + 128 * l + 127), value);
    read_break_set();
    for (int p = 0; p < 4; p++) begin
      reg_read(part_addr(p, PREG_PILOT_FRESH), value);
      for (int l = p % 2; l < LINES; l += 3) reg_read(part_addr(p, PREG_PILOT + l), value);
      reg_read(part_addr(p, PREG_PILOT_FRESH), value);
      for (int l = 0; l < LINES; l++) reg_read(part_addr(p, PREG_PILOT + l), value);
      reg_read(part_addr(p, PREG_PILOT_FRESH), value);
    end
    read_status_all();

    // New delay on a tin_sym that breaks the symbol
    for (int l = 0; l < LINES; l++) begin
      s = plain_symbol(1024, 1'b0, 5 + l, 600);
      s.sym_beat = 100 * LINES + l;
      s.sym_parts = 4'b1111;
      fork
        run_symbol(s);
        begin
          wait_beat(20);
          broadcast(PREG_DELAY_PEND + l, 32'h0ABCDE + 32'h10101 * l);
          reg_read(part_addr(3, PREG_DELAY_PEND + l), value);
          if (beat_now >= s.sym_beat) fail("bench: pending delay not written before the tin_sym");
        end
      join
      reg_read(part_addr(l % 4, PREG_DELAY_ACT + l), value);
    end
    broadcast(PREG_STATUS, 2);

    // Restart while group 2 is in flight
    // The restart takes the slot of tone 65 line 4, so all twelve tones of group 2 entered
    // within 12 edges of the break and none of their sum writes may land.
    for (int l = 0; l < LINES; l++)
      broadcast(PREG_ESUM + 128 * l + 2, hash32(32'(l + 700)) | 32'h4000_4000);
    s = plain_symbol(LINES * 65 + 4, 1'b1, 6, 2000);
    s.restart_beat = LINES * 65 + 4;
    s.restart_beats = LINES * 32;
    s.restart_parts = 4'b1111;
    run_symbol(s);
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < LINES; l++) begin
        reg_read(part_addr(p, PREG_ESUM + 128 * l + 2), value);
        reg_read(part_addr(p, PREG_ESUM + 128 * l), value);
      end
    read_status_all();
  endtask

  // EACH RESET ALONE IN MID-TRAFFIC
  task automatic test_resets_alone();
    symbol_t s;
    logic [31:0] value;
    ring_result_t held, during;
    logic [23:0] offered;
    realtime released;

    start_up();
    nco_strict = 1'b0;
    bg_percent = 30;
    load_table(41);
    setup_loop(32'hFFFF_FFFF, 32'h0004_0102, 2'd1);
    run_symbol(plain_symbol(128, 1'b0, 1, 2500));
    expect_nco_latest("first loop");

    // Core reset with a bank write held, tones running and an NCO word offered
    nco_ready_mode = 1;
    run_symbol(plain_symbol(128, 1'b0, 2, 2500));
    if (nco_valid !== 1'b1) fail("NCO word not offered while nco_ready is low");
    offered = nco_word;
    s = plain_symbol(4000, 1'b0, 3, 600);
    fork
      run_symbol(s);
      begin
        wait_beat(100);
        ring_access(1'b1, part_addr(2, PREG_C + 128 * 4 + 9), 32'h1111_2222, held);
      end
      begin
        wait_beat(1000);
        core_reset_assert();
        #(RESET_MIN);
        ring_access(1'b0, REG_ID, 0, during);
        if (!during.answered || during.status != STATUS_ERROR) fail("ring request during core reset not answered with error");
        #(10 * RING_PERIOD);
        core_reset_release();
        released = $realtime;
        ring_access(1'b0, REG_TOP_CTRL, 0, during);
        if (!during.answered || !(during.status inside {STATUS_DONE, STATUS_ERROR})
            || (during.status == STATUS_DONE && during.data != 0))
          fail("first ring access after core reset");
        ring_access(1'b0, part_addr(3, PREG_STATUS), 0, during);
        if (!during.answered || during.status != STATUS_DONE || during.data != 1)
          fail($sformatf("partition STATUS after core reset: status %0d data %h", during.status, during.data));
        if ($realtime < released + 256 * period_ns)
          fail("partition access answered before its init could have finished");
      end
    join
    if (!held.answered || held.status != STATUS_ERROR) fail("bank write pending at core reset not answered with error");
    if (nco_valid !== 1'b1 || nco_word !== offered) fail("offered NCO word lost or changed in core reset");
    nco_ready_mode = 0;
    wait_init();
    if (nco_taken.size() == 0 || nco_taken[$] != int'(offered)) fail("NCO word offered across the core reset not taken");
    read_status_all();
    reg_read(part_addr(2, PREG_C + 128 * 4 + 9), value);
    for (int g = 1; g < GROUPS; g += 8) read_entries(2, 4, g);
    run_symbol(plain_symbol(SYMBOL_BEATS, 1'b0, 4, 2000));

    // Ring reset while a partition read is held for the gap
    setup_loop(32'h8421_8421, 32'h0006_0301, 2'd2);
    run_symbol(plain_symbol(128, 1'b0, 9, 2500));
    expect_nco_latest("core reset");
    reg_write(part_addr(1, PREG_C + 128 * 2 + 3), 32'hDEAD_0BEE);
    s = plain_symbol(8000, 1'b0, 5, 2500);
    fork
      run_symbol(s);
      begin
        wait_beat(3000);
        ring_access(1'b0, part_addr(1, PREG_C + 128 * 2 + 3), 0, held);
      end
      begin
        wait_beat(4000);
        @(negedge clk_ring);
        #5;
        ring_reset_pulse(300.0);
        ring_access(1'b0, REG_LOOP_GAIN, 0, during, 40, 1, 1'b1);
        if (!during.answered) ring_access(1'b0, REG_LOOP_GAIN, 0, during);
        if (!during.answered || during.status != STATUS_DONE || during.data != 32'h0006_0301)
          fail($sformatf("first read after ring reset returned %h status %0d", during.data, during.status));
      end
    join
    if (!held.aborted) fail("held read survived the ring reset");
    reg_read(REG_LINE_EN, value);
    reg_read(part_addr(1, PREG_C + 128 * 2 + 3), value);
    expect_nco_latest("ring reset");

    // Afe reset with a word offered, which is dropped so that the next word carries the offset
    nco_ready_mode = 1;
    run_symbol(plain_symbol(128, 1'b0, 6, 2500));
    if (nco_valid !== 1'b1) fail("NCO word not offered before afe reset");
    fork
      run_symbol(plain_symbol(800, 1'b0, 7, 100));
      begin
        wait_beat(200);
        @(negedge clk_afe);
        #5;
        afe_reset_pulse(300.0);
        @(negedge clk_afe);
        nco_ready_mode = 0;
      end
    join
    #2000;
    if (nco_valid === 1'b1) fail("NCO word offered again after afe reset");
    run_symbol(plain_symbol(128, 1'b0, 8, 2500));
    expect_nco_latest("afe reset");
    bg_percent = 0;
    reg_read(REG_NCO_ACC, value);
    read_status_all();
  endtask

  // RESETS AT MINIMUM LENGTH
  // The loop keeps the chain busy, so the reset also meets a request that waits to enter the chain.
  // The assertion moves by one clk_core period a step, which covers every core cycle of the transfer.
  task automatic sweep_ring_reset();
    ring_result_t first, second;
    logic [31:0] old_value, new_value;
    int addr, other;
    for (int p = 0; p < 4; p++) reg_write(part_addr(p, PREG_STEP), 32'(5 + p));
    setup_loop(32'hFFFF_FFFF, 32'h0008_0201, 2'd0);
    for (int j = 0; j < 48; j++) begin
      addr = part_addr(j % 4, PREG_AMP);
      other = part_addr((j + 1) % 4, PREG_STEP);
      old_value = p_amp[j % 4];
      new_value = 32'(100 + 37 * j);
      fork
        run_symbol(plain_symbol(64, 1'b0, 500 + j, 1200));
        begin
          wait_beat(48);
          fork
            ring_access(1'b1, addr, new_value, first);
            begin
              wait (req_pending);
              wait (!req_pending);
              #(5.0 + j * period_ns);
              ring_reset_pulse(RESET_MIN);
            end
          join
          ring_access(1'b0, other, 0, second, 40, 1, 1'b1);
          if (!second.answered) ring_access(1'b0, other, 0, second);
          if (!second.answered || second.status != STATUS_DONE || second.data != p_step[(j + 1) % 4])
            fail($sformatf("ring reset at cycle %0d: first read after release gave %h status %0d",
                           j, second.data, second.status));
          ring_access(1'b0, addr, 0, second);
          if (!second.answered || second.status != STATUS_DONE) begin
            fail($sformatf("ring reset at cycle %0d: no answer after release", j));
          end else if (second.data != old_value && second.data != new_value) begin
            fail($sformatf("ring reset at cycle %0d: AMP %h, neither %h nor %h", j, second.data, old_value, new_value));
          end else begin
            if (first.answered && first.status == STATUS_DONE && second.data != new_value)
              fail($sformatf("ring reset at cycle %0d: answered write lost", j));
            p_amp[j % 4] = second.data;
          end
        end
      join
      read_expect(addr, p_amp[j % 4]);
    end
  endtask

  // A bank read held for the gap meets the reset, and its late answer must not reach the next read.
  task automatic sweep_ring_reset_held();
    ring_result_t first, second;
    int addr, other;
    for (int j = 0; j < 48; j++)
      reg_write(part_addr(j % 4, PREG_C + 128 * (j % LINES) + j), hash32(32'(j + 4242)) | 32'h0100_0100);
    for (int j = 0; j < 48; j++) begin
      addr = part_addr(j % 4, PREG_C + 128 * (j % LINES) + j);
      other = part_addr((j + 2) % 4, PREG_STEP);
      fork
        run_symbol(plain_symbol(600, 1'b0, 700 + j, 1200));
        begin
          wait_beat(100);
          fork
            ring_access(1'b0, addr, 0, first);
            begin
              wait (req_pending);
              wait (!req_pending);
              #(5.0 + j * period_ns);
              ring_reset_pulse(RESET_MIN);
            end
          join
          ring_access(1'b0, other, 0, second, 40, 1, 1'b1);
          if (!second.answered) ring_access(1'b0, other, 0, second);
          if (!second.answered || second.status != STATUS_DONE || second.data != p_step[(j + 2) % 4])
            fail($sformatf("ring reset at %0d periods of a held read: next read gave %h status %0d",
                           j, second.data, second.status));
        end
      join
      read_expect(addr, pack_pair(c_re[j % 4][j % LINES][j], c_im[j % 4][j % LINES][j]));
    end
  endtask

  task automatic sweep_core_reset_ring();
    ring_result_t first, second;
    for (int j = 0; j < 12; j++) begin
      fork
        ring_access(1'b0, part_addr(j % 4, PREG_STATUS), 0, first);
        begin
          wait (req_pending);
          wait (!req_pending);
          repeat (j) @(negedge clk_ring);
          #5;
          core_reset_pulse(RESET_MIN);
          repeat (20) @(negedge clk_core);
          run_symbol(plain_symbol(64, 1'b0, 400 + j, 10));
        end
      join
      if (!first.answered || !(first.status inside {STATUS_DONE, STATUS_ERROR}))
        fail($sformatf("core reset at ring cycle %0d: access not answered once with done or error", j));
      for (int tries = 0; tries < 20; tries++) begin
        ring_access(1'b0, REG_ID, 0, second);
        if (second.status != STATUS_ERROR) break;
        repeat (2) @(negedge clk_ring);
      end
      if (!second.answered || second.status != STATUS_DONE || second.data != {16'h5341, 8'h01, 8'(LINES)})
        fail($sformatf("core reset at ring cycle %0d: ID read after release gave %h", j, second.data));
      wait_init();
    end
  endtask

  task automatic loop_after_core_reset(int base);
    broadcast(PREG_PILOT_TONE, 0);
    reg_write(REG_NCO_ACC, 32'(base));
    setup_loop(32'h0000_0101, 32'h0008_0201, 2'd0);
  endtask

  task automatic sweep_nco(bit core);
    realtime start, offset;
    int calibration = 0;
    for (int j = -1; j < 10; j++) begin
      start = $realtime;
      if (j < 0) begin
        run_symbol(plain_symbol(64, 1'b0, 100, 1500));
        if (nco_last_take_time <= start) fail("NCO word missing in calibration");
        calibration = int'((nco_last_take_time - start) / AFE_PERIOD) - 6;
        continue;
      end
      fork
        run_symbol(plain_symbol(64, 1'b0, 101 + j, 1500));
        begin
          repeat (calibration + j) @(negedge clk_afe);
          #5;
          if (core) core_reset_pulse(RESET_MIN);
          else afe_reset_pulse(RESET_MIN);
        end
      join
      if (core) begin
        wait_init();
        loop_after_core_reset(32'h10_0000 + (j << 16));
      end
      run_symbol(plain_symbol(64, 1'b0, 200 + j, 1500));
      expect_nco_latest($sformatf("%s reset at afe cycle %0d of the NCO transfer", core ? "core" : "afe", j));
    end
  endtask

  task automatic all_resets_together(int round);
    symbol_t s = plain_symbol(2000, 1'b0, 300 + round, 10);
    ring_result_t unused;
    real skew [3];
    fork
      run_symbol(s);
      begin
        wait_beat(200 + 5 * $urandom_range(300));
        fork
          ring_access(1'b0, part_addr(round % 4, PREG_STATUS), 0, unused, 8000, 400, 1'b1);
          begin
            #($urandom_range(400));
            for (int i = 0; i < 3; i++) skew[i] = real'($urandom_range(100));
            fork
              core_reset_pulse(RESET_MIN + skew[0]);
              ring_reset_pulse(RESET_MIN + skew[1]);
              afe_reset_pulse(RESET_MIN + skew[2]);
            join
          end
        join
      end
    join
    if (!(unused.answered || unused.aborted)) fail($sformatf("round %0d: access hung across the resets", round));
    wait_init();
    loop_after_core_reset(32'h20_0000 + (round << 16));
    run_symbol(plain_symbol(64, 1'b0, 310 + round, 1500));
    expect_nco_latest($sformatf("all resets, round %0d", round));
  endtask

  task automatic test_resets_min();
    start_up();
    nco_strict = 1'b0;
    bg_percent = 25;
    sweep_ring_reset();
    sweep_ring_reset_held();
    sweep_core_reset_ring();
    loop_after_core_reset(32'h01_0000);
    sweep_nco(1'b0);
    sweep_nco(1'b1);
    nco_ready_mode = 2;
    for (int round = 0; round < 3; round++) all_resets_together(round);
    nco_ready_mode = 0;
    bg_percent = 0;
    read_status_all();
  endtask

  // LOOP AFTER RESET, STROBES AND WINDOWS
  task automatic test_sync_init();
    symbol_t s;
    logic [31:0] value;

    start_up();
    bg_percent = 20;
    setup_loop(32'hFFFF_FFFF, 32'h0003_0203, 2'd3);
    for (int g = 0; g < ALL_LINES; g += 5) reg_read('h2000 + 4 * g, value);
    run_symbol(plain_symbol(96, 1'b0, 1, 2000));
    for (int g = 0; g < ALL_LINES; g += 3) begin
      reg_read('h2000 + 4 * g, value);
      reg_read('h2000 + 4 * g + 2, value);
      reg_read('h2000 + 4 * g + 3, value);
      reg_read(part_addr(g / LINES, PREG_DELAY_PEND + g % LINES), value);
    end
    reg_read(REG_NCO_ACC, value);
    reg_read(REG_NCO_COUNT, value);

    // error status for unmapped addresses and broadcast reads
    reg_read('h8003, value);
    reg_read('h3000, value);
    reg_read('h2080, value);
    reg_read('h1100, value);
    reg_write('h9000, 32'h1);
    reg_read(part_addr(3, 'h100), value);
    reg_read(part_addr(1, 'h009), value);

    // strobes without pos, in the gap and inside a symbol
    @(negedge clk_core);
    sf_strobe = 1'b1;
    @(negedge clk_core);
    sf_strobe = 1'b0;
    idle(20);
    read_status_all();
    reg_write(REG_PILOT_REF, 3);
    reg_write(REG_TOP_STATUS, 1);
    read_status_all();
    reg_write(REG_TOP_STATUS, 2);
    read_status_all();
    s = plain_symbol(96, 1'b0, 2, 2000);
    s.strobe_beat = 40;
    run_symbol(s);
    read_status_all();
    reg_write(REG_TOP_STATUS, 2);

    // superframe counter over windows of four sync symbols
    load_table(31);
    broadcast(PREG_AMP, 4000);
    broadcast(PREG_STEP, 2);
    broadcast(PREG_CTRL, 3);
    reg_write(REG_WINDOW, 2);
    for (int i = 0; i < 7; i++) begin
      if (i == 5) reg_write(REG_WINDOW, 2);
      run_symbol(plain_symbol(320, i != 2, 10 + i, 2000));
      for (int p = 0; p < 4; p++)
        for (int l = 0; l < LINES; l += 3) read_entries(p, l, 0);
      reg_read(REG_SYNCS, value);
      reg_read(REG_SYMBOLS, value);
    end
    read_status_all();
    reg_read(REG_NCO_COUNT, value);
  endtask

  // MAIN
  real watchdog_us = 4000.0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      sine[i] = sine_entry(i);
      table_known[i] = 1'b0;
    end
    for (int t = 0; t < 16; t++) begin
      tag_outstanding[t] = 1'b0;
      tag_early[t] = 1'b0;
      tag_aborted[t] = 1'b0;
      resp_ready[t] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      ring_hist_valid[i] = 1'b0;
      ring_hist_lenient[i] = 1'b1;
    end
    model_core_reset();
    void'($value$plusargs("test=%s", test_name));
    ring_trace = $test$plusargs("ring_trace");
    nco_trace = $test$plusargs("nco_trace");
    void'($value$plusargs("max_reports=%d", max_reports));

    case (test_name)
      "workload":      run_case("workload", 1'b1);
      "converge":      run_case("converge", 1'b0);
      "window_sums":   run_case("window_sums", 1'b0);
      "window_sums_w2": run_case("window_sums_w2", 1'b0);
      "chain":         test_chain();
      "breaks":        test_breaks();
      "resets_alone":  test_resets_alone();
      "resets_min":    test_resets_min();
      "sync_init":     test_sync_init();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    idle(40);
    $display("%0d tones checked, %0d reads checked, %0d learned, %0d frames forwarded, %0d NCO words taken",
             outputs_checked, reads_checked, reads_learned, ring_frames_forwarded, nco_taken.size());
    if (outputs_checked == 0) fail("no tone output was checked");
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", fail_count);
    $finish;
  end

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    $display("BENCH FAIL %0d checks failed", fail_count);
    $finish;
  end

endmodule
