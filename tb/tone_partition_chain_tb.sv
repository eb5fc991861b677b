module tone_partition_chain_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import aligner_tb_pkg::*;

  localparam int LINES        = 8;
  localparam int SYMBOL_BEATS = LINES * TONES;
  localparam real RESET_MIN   = 200.0;
  localparam int SYNC_EDGES   = 2;      // edges of the partition's reset synchronizer
  localparam int INIT_CYCLES  = 256;
  localparam int INIT_SLACK   = 16;     // edges after init before a held access counts as late
  localparam int REG_ANSWER_MAX  = 4;   // edges from a register access to its answer
  localparam int BANK_ANSWER_MAX = 32;  // free edges within which a held bank access is answered
  localparam int ACCESS_LIMIT = SYMBOL_BEATS + 2000;

  // CLOCK AND RESET
  real period_ns = 7.0765;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // PORTS
  logic        tin_valid = 1'b0;
  logic        tin_sym = 1'b0;
  logic [2:0]  tin_line = '0;
  logic [11:0] tin_tone = '0;
  logic [15:0] tin_re = '0;
  logic [15:0] tin_im = '0;
  wire         tout_valid;
  wire  [2:0]  tout_line;
  wire  [11:0] tout_tone;
  wire  [15:0] tout_re;
  wire  [15:0] tout_im;
  logic        dn_valid_in = 1'b0;
  logic        dn_write_in = 1'b0;
  logic        dn_bcast_in = 1'b0;
  logic [1:0]  dn_hops_in = '0;
  logic [11:0] dn_addr_in = '0;
  logic [31:0] dn_wdata_in = '0;
  logic [2:0]  dn_sync_in = '0;
  wire         dn_valid_out;
  wire         dn_write_out;
  wire         dn_bcast_out;
  wire  [1:0]  dn_hops_out;
  wire  [11:0] dn_addr_out;
  wire  [31:0] dn_wdata_out;
  wire  [2:0]  dn_sync_out;
  logic        up_valid_in = 1'b0;
  logic [31:0] up_rdata_in = '0;
  wire         up_valid_out;
  wire  [31:0] up_rdata_out;
  wire         pos_valid;
  wire         pos_sym;
  wire  [11:0] pos_tone;
  wire  [7:0]  scan_out;

  tone_partition dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .tin_valid    (tin_valid),
    .tin_sym      (tin_sym),
    .tin_line     (tin_line),
    .tin_tone     (tin_tone),
    .tin_re       (tin_re),
    .tin_im       (tin_im),
    .tout_valid   (tout_valid),
    .tout_line    (tout_line),
    .tout_tone    (tout_tone),
    .tout_re      (tout_re),
    .tout_im      (tout_im),
    .dn_valid_in  (dn_valid_in),
    .dn_write_in  (dn_write_in),
    .dn_bcast_in  (dn_bcast_in),
    .dn_hops_in   (dn_hops_in),
    .dn_addr_in   (dn_addr_in),
    .dn_wdata_in  (dn_wdata_in),
    .dn_sync_in   (dn_sync_in),
    .dn_valid_out (dn_valid_out),
    .dn_write_out (dn_write_out),
    .dn_bcast_out (dn_bcast_out),
    .dn_hops_out  (dn_hops_out),
    .dn_addr_out  (dn_addr_out),
    .dn_wdata_out (dn_wdata_out),
    .dn_sync_out  (dn_sync_out),
    .up_valid_in  (up_valid_in),
    .up_rdata_in  (up_rdata_in),
    .up_valid_out (up_valid_out),
    .up_rdata_out (up_rdata_out),
    .pos_valid    (pos_valid),
    .pos_sym      (pos_sym),
    .pos_tone     (pos_tone)
  );

  // REPORTING
  int fail_count = 0;
  int max_reports = 40;
  string test_name = "requests";

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= max_reports)
      $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  // MODEL OF THE REGISTER AND BANK SPACE
  int          sine [256];
  logic [31:0] bank_c [LINES][GROUPS];
  logic [31:0] bank_e [LINES][GROUPS];
  logic [31:0] symbol_c [LINES][GROUPS];  // corrections as they stood at the symbol's first tone
  logic [1:0]  r_ctrl;
  logic [3:0]  r_step;
  logic [14:0] r_amp;
  logic [11:0] r_pilot_tone;
  logic [31:0] r_tt_word0;
  logic [31:0] r_tt_next;
  logic [2:0]  r_window;
  bit          seq_error;
  logic [23:0] delay_pending [LINES];
  logic [23:0] delay_active [LINES];
  logic [31:0] pilot [LINES];
  logic [LINES-1:0] pilot_fresh;

  function automatic bit is_bank(int addr);
    return addr[11] && int'(addr[9:7]) < LINES;
  endfunction

  function automatic void model_reset();
    for (int l = 0; l < LINES; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        bank_c[l][g] = {16'd16384, 16'd0};
        bank_e[l][g] = '0;
      end
      delay_pending[l] = '0;
      delay_active[l] = '0;
      pilot[l] = '0;
    end
    r_ctrl = '0;
    r_step = '0;
    r_amp = '0;
    r_pilot_tone = '0;
    r_tt_word0 = '0;
    r_tt_next = '0;
    r_window = '0;
    seq_error = 1'b0;
    pilot_fresh = '0;
  endfunction

  // A read of PILOT[l] clears its flag, so every modelled read goes through here once.
  function automatic logic [31:0] model_read(int addr);
    if (is_bank(addr))
      return addr[10] ? bank_e[addr[9:7]][addr[6:0]] : bank_c[addr[9:7]][addr[6:0]];
    if (addr >= 'h010 && addr < 'h010 + LINES) return 32'(delay_pending[addr - 'h010]);
    if (addr >= 'h018 && addr < 'h018 + LINES) return 32'(delay_active[addr - 'h018]);
    if (addr >= 'h020 && addr < 'h020 + LINES) begin
      pilot_fresh[addr - 'h020] = 1'b0;
      return pilot[addr - 'h020];
    end
    case (addr)
      PREG_CTRL:        return 32'(r_ctrl);
      PREG_STEP:        return 32'(r_step);
      PREG_AMP:         return 32'(r_amp);
      PREG_PILOT_TONE:  return 32'(r_pilot_tone);
      PREG_STATUS:      return {30'd0, seq_error, 1'b1};
      PREG_PILOT_FRESH: return 32'(pilot_fresh);
      PREG_TT_WORD0:    return r_tt_word0;
      PREG_TT_NEXT:     return r_tt_next;
      PREG_WINDOW:      return 32'(r_window);
      default:          return '0;
    endcase
  endfunction

  function automatic void model_write(int addr, logic [31:0] data);
    if (is_bank(addr)) begin
      if (addr[10]) bank_e[addr[9:7]][addr[6:0]] = data;
      else bank_c[addr[9:7]][addr[6:0]] = data;
      return;
    end
    if (addr >= 'h010 && addr < 'h010 + LINES) begin
      delay_pending[addr - 'h010] = data[23:0];
      return;
    end
    case (addr)
      PREG_CTRL:       r_ctrl = data[1:0];
      PREG_STEP:       r_step = data[3:0];
      PREG_AMP:        r_amp = data[14:0];
      PREG_PILOT_TONE: r_pilot_tone = data[11:0];
      PREG_STATUS:     if (data[1]) seq_error = 1'b0;
      PREG_TT_WORD0:   r_tt_word0 = data;
      PREG_TT_NEXT:    r_tt_next = data;
      PREG_WINDOW:     r_window = data[2:0];
      default: ;
    endcase
  endfunction

  // DATAPATH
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

  // MONITOR STATE
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        bcast;
    logic [1:0]  hops;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  sync;
  } request_pins_t;

  typedef struct {
    longint      arrived;
    bit          write;
    int          addr;
    logic [31:0] wdata;
    bit          bank;
    logic [31:0] expected;
    bit          free_seen;
    bit          free_before;
    int          free_edges;
  } held_t;

  typedef struct {
    longint      due;
    logic [31:0] rdata;
  } below_answer_t;

  typedef struct {
    longint due;
    int     line;
    int     tone;
    int     y_re;
    int     y_im;
  } tone_expect_t;

  longint        core_edge = 0;
  int            high_edges = 0;
  longint        release_edge = 0;
  longint        init_bound = 0;
  bit            active = 1'b0;
  request_pins_t arrived;
  logic          below_valid;
  logic [31:0]   below_rdata;
  held_t         held [$];
  below_answer_t below_q [$];
  tone_expect_t  tone_q [$];
  bit            init_known = 1'b0;
  bit            started = 1'b0;
  bit            in_symbol = 1'b0;
  int            beat = 0;
  longint        last_accept_edge = -1000;
  bit            pos_expect_valid;
  bit            pos_expect_sym;
  logic [11:0]   pos_expect_tone;
  int            settled = 0;
  int            reset_count = 0;

  // counts for the summary
  longint tones_checked = 0;
  longint taken_count = 0;
  longint answered_count = 0;
  longint passed_count = 0;
  longint broadcast_count = 0;
  longint below_count = 0;
  longint sync_count = 0;
  longint bank_held_count = 0;

  // INPUT EDGE
  function automatic void take_tone();
    bit accepted;
    int w_re, w_im, u_re, u_im, c_re, c_im, y_re, y_im;
    logic [31:0] c;

    if (!init_known) begin
      if (tin_valid && tin_sym && core_edge - release_edge >= INIT_CYCLES)
        fail("bench: symbol started after init without init_done read");
      pos_expect_valid = 1'b0;
      return;
    end
    if (!started && tin_valid && tin_sym) started = 1'b1;
    accepted = started && tin_valid;

    if (started) begin
      if (tin_valid && tin_sym && tin_line == 0 && tin_tone == 0) begin
        if (in_symbol) seq_error = 1'b1;
        in_symbol = 1'b1;
        beat = 0;
        for (int l = 0; l < LINES; l++) delay_active[l] = delay_pending[l];
        symbol_c = bank_c;
      end else if (tin_valid) begin
        if (!in_symbol || tin_sym || int'(tin_line) != beat % LINES || int'(tin_tone) != beat / LINES) begin
          seq_error = 1'b1;
          in_symbol = 1'b0;
        end
      end else if (in_symbol) begin
        seq_error = 1'b1;
        in_symbol = 1'b0;
      end
      if (in_symbol) begin
        beat++;
        if (beat == SYMBOL_BEATS) in_symbol = 1'b0;
      end
    end

    pos_expect_valid = accepted;
    pos_expect_sym = tin_sym;
    pos_expect_tone = tin_tone;
    if (!accepted) return;

    last_accept_edge = core_edge;
    rotation(int'(tin_tone), delay_active[tin_line], w_re, w_im);
    cmul_round(int'($signed(tin_re)), int'($signed(tin_im)), w_re, w_im, 15, u_re, u_im);
    c = symbol_c[tin_line][tin_tone / 32];
    c_re = int'($signed(c[31:16]));
    c_im = int'($signed(c[15:0]));
    cmul_round(u_re, u_im, c_re, c_im, 14, y_re, y_im);
    tone_q.push_back('{core_edge + LATENCY, int'(tin_line), int'(tin_tone), y_re, y_im});
  endfunction

  function automatic void take_request();
    held_t h;
    if (arrived.sync[2]) sync_count++;
    if (!arrived.valid) return;
    if (arrived.bcast) begin
      if (!arrived.write) fail("bench: broadcast read sent");
      model_write(int'(arrived.addr), arrived.wdata);
      broadcast_count++;
      return;
    end
    if (arrived.hops != 2'd0) return;
    h.arrived = core_edge;
    h.write = arrived.write;
    h.addr = int'(arrived.addr);
    h.wdata = arrived.wdata;
    h.bank = is_bank(h.addr);
    h.expected = '0;
    h.free_seen = 1'b0;
    h.free_before = 1'b0;
    h.free_edges = 0;
    // Register accesses are served on arrival, bank accesses when answered.
    if (!h.bank) begin
      if (h.write) model_write(h.addr, h.wdata);
      else h.expected = model_read(h.addr);
    end
    held.push_back(h);
    taken_count++;
  endfunction

  always @(posedge clk_core) begin
    bit free;
    core_edge++;
    if (!rst_core_n) begin
      high_edges = 0;
    end else begin
      high_edges++;
      if (high_edges == 1) begin
        release_edge = core_edge;
        init_bound = core_edge + SYNC_EDGES + INIT_CYCLES + INIT_SLACK;
      end
    end
    active = high_edges > SYNC_EDGES;
    arrived = '{dn_valid_in, dn_write_in, dn_bcast_in, dn_hops_in, dn_addr_in, dn_wdata_in, dn_sync_in};
    below_valid = up_valid_in;
    below_rdata = up_rdata_in;
    pos_expect_valid = 1'b0;
    if (active) begin
      take_tone();
      take_request();
      // a tone keeps a bank access off from its input edge until it is in the output register
      free = core_edge - last_accept_edge > LATENCY;
      foreach (held[i]) begin
        held[i].free_before = held[i].free_seen;
        if (free) held[i].free_seen = 1'b1;
        if (free && core_edge >= init_bound) held[i].free_edges++;
      end
    end
  end

  // OUTPUT EDGE
  function automatic string request_text(logic write, logic bcast, logic [1:0] hops, logic [11:0] addr,
                                         logic [31:0] data);
    return $sformatf("(write %b bcast %b hops %0d addr %h data %h)", write, bcast, hops, addr, data);
  endfunction

  function automatic string access_kind(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic void check_down();
    bit passed = arrived.valid && (arrived.bcast || arrived.hops != 2'd0);
    if (dn_valid_out !== passed) begin
      if (passed)
        fail($sformatf("request %s not passed on", request_text(arrived.write, arrived.bcast, arrived.hops,
                                                                  arrived.addr, arrived.wdata)));
      else if (arrived.valid)
        fail($sformatf("request %s taken here and also passed on", request_text(arrived.write, arrived.bcast,
                                                                                 arrived.hops, arrived.addr,
                                                                                 arrived.wdata)));
      else
        fail($sformatf("request %s left with none arriving", request_text(dn_write_out, dn_bcast_out,
                                                                           dn_hops_out, dn_addr_out,
                                                                           dn_wdata_out)));
    end else if (passed) begin
      if (dn_write_out !== arrived.write || dn_bcast_out !== arrived.bcast || dn_addr_out !== arrived.addr
          || dn_wdata_out !== arrived.wdata || (!arrived.bcast && dn_hops_out !== arrived.hops - 2'd1))
        fail($sformatf("request %s passed on as %s",
                       request_text(arrived.write, arrived.bcast, arrived.hops, arrived.addr, arrived.wdata),
                       request_text(dn_write_out, dn_bcast_out, dn_hops_out, dn_addr_out, dn_wdata_out)));
      passed_count++;
      // the partition below answers after a few edges, now and then after a long hold
      if (!arrived.bcast)
        below_q.push_back('{core_edge + 2 * arrived.hops + 1 + (($urandom % 8 == 0) ? $urandom % 300 : $urandom % 6),
                            $urandom});
    end
    if (arrived.sync[2] ? dn_sync_out !== arrived.sync : dn_sync_out[2] !== 1'b0)
      fail($sformatf("dn_sync %b passed on as %b", arrived.sync, dn_sync_out));
  endfunction

  function automatic void own_answer();
    held_t h;
    logic [31:0] expected;
    if (held.size() == 0) begin
      fail($sformatf("answer %h with no access taken here", up_rdata_out));
      return;
    end
    h = held.pop_front();
    answered_count++;
    if (core_edge - release_edge < INIT_CYCLES)
      fail($sformatf("access to %h answered %0d edges after release, during init", h.addr,
                     core_edge - release_edge));
    expected = h.expected;
    if (h.bank) begin
      bank_held_count += (core_edge - h.arrived > 8);
      if (!h.free_before)
        fail($sformatf("bank access to %h answered with a tone in the pipeline in every cycle since it arrived",
                       h.addr));
      if (h.write) model_write(h.addr, h.wdata);
      else expected = model_read(h.addr);
    end
    if (up_rdata_out !== expected)
      fail($sformatf("%s of %h answered %h, expected %h", access_kind(h.write), h.addr, up_rdata_out, expected));
    if (!h.write && h.addr == PREG_STATUS && up_rdata_out[0] === 1'b1) init_known = 1'b1;
  endfunction

  function automatic void check_up();
    if (below_valid === 1'b1) begin
      if (up_valid_out !== 1'b1 || up_rdata_out !== below_rdata)
        fail($sformatf("answer %h from below not passed up (up_valid_out %b up_rdata_out %h)", below_rdata,
                       up_valid_out, up_rdata_out));
      below_count++;
      settled++;
    end else if (up_valid_out === 1'b1) begin
      own_answer();
      settled++;
    end else if (up_valid_out !== 1'b0) begin
      fail("up_valid_out unknown");
    end
  endfunction

  function automatic void check_tones();
    tone_expect_t e;
    if (pos_valid !== pos_expect_valid)
      fail($sformatf("pos_valid %b, expected %b", pos_valid, pos_expect_valid));
    else if (pos_expect_valid && (pos_sym !== pos_expect_sym || pos_tone !== pos_expect_tone))
      fail($sformatf("pos_sym %b pos_tone %0d, expected %b %0d", pos_sym, pos_tone, pos_expect_sym,
                     pos_expect_tone));

    if (tone_q.size() > 0 && tone_q[0].due == core_edge) begin
      e = tone_q.pop_front();
      if (int'(r_pilot_tone) == e.tone) begin
        pilot[e.line] = {e.y_re[15:0], e.y_im[15:0]};
        pilot_fresh[e.line] = 1'b1;
      end
      if (tout_valid !== 1'b1) begin
        fail($sformatf("line %0d tone %0d missing at edge %0d", e.line, e.tone, core_edge));
      end else begin
        tones_checked++;
        if (int'(tout_line) != e.line || int'(tout_tone) != e.tone)
          fail($sformatf("line %0d tone %0d seen, line %0d tone %0d expected", tout_line, tout_tone, e.line,
                         e.tone));
        else if (int'($signed(tout_re)) != e.y_re || int'($signed(tout_im)) != e.y_im)
          fail($sformatf("line %0d tone %0d: y = (%0d, %0d), expected (%0d, %0d)", e.line, e.tone,
                         $signed(tout_re), $signed(tout_im), e.y_re, e.y_im));
      end
    end else if (tout_valid !== 1'b0) begin
      fail($sformatf("tout_valid %b with no tone due (line %0d tone %0d)", tout_valid, tout_line, tout_tone));
    end
  endfunction

  function automatic void check_deadlines();
    longint start;
    if (held.size() == 0) return;
    start = (held[0].arrived > init_bound) ? held[0].arrived : init_bound;
    if ((!held[0].bank && core_edge > start + REG_ANSWER_MAX) || (held[0].bank && held[0].free_edges > BANK_ANSWER_MAX)) begin
      fail($sformatf("%s of %h taken at edge %0d never answered", access_kind(held[0].write), held[0].addr,
                     held[0].arrived));
      void'(held.pop_front());
      settled++;
    end
  endfunction

  always @(negedge clk_core) begin
    below_answer_t answer;
    if (!rst_core_n || !active) begin
      if (dn_valid_out !== 1'b0 || up_valid_out !== 1'b0 || tout_valid !== 1'b0 || pos_valid !== 1'b0
          || dn_sync_out[2] !== 1'b0)
        fail($sformatf("output valid in reset (dn %b up %b tout %b pos %b sync %b)", dn_valid_out, up_valid_out,
                       tout_valid, pos_valid, dn_sync_out));
    end else begin
      check_down();
      check_up();
      check_tones();
      check_deadlines();
    end

    // partition below
    if (below_q.size() > 0 && below_q[0].due <= core_edge + 1) begin
      answer = below_q.pop_front();
      up_valid_in = 1'b1;
      up_rdata_in = answer.rdata;
    end else begin
      up_valid_in = 1'b0;
      up_rdata_in = $urandom;
    end
  end

  always @(negedge rst_core_n) begin
    model_reset();
    held.delete();
    below_q.delete();
    tone_q.delete();
    init_known = 1'b0;
    started = 1'b0;
    in_symbol = 1'b0;
    reset_count++;
  end

  // REQUEST AND SYNC DRIVERS
  typedef struct {
    bit          write;
    bit          bcast;
    int          hops;
    int          addr;
    logic [31:0] data;
  } request_t;

  request_t   request_q [$];
  logic [2:0] sync_q [$];

  always @(negedge clk_core) begin
    request_t r;
    if (request_q.size() > 0) begin
      r = request_q.pop_front();
      dn_valid_in = 1'b1;
      dn_write_in = r.write;
      dn_bcast_in = r.bcast;
      dn_hops_in = 2'(r.hops);
      dn_addr_in = 12'(r.addr);
      dn_wdata_in = r.data;
    end else begin
      dn_valid_in = 1'b0;
      dn_write_in = 1'($urandom);
      dn_bcast_in = 1'($urandom);
      dn_hops_in = 2'($urandom);
      dn_addr_in = 12'($urandom);
      dn_wdata_in = $urandom;
    end
    // codes with bit 2 clear are ignored, so the idle value may carry any of them
    if (sync_q.size() > 0) dn_sync_in = sync_q.pop_front();
    else dn_sync_in = ($urandom % 4 == 0) ? {1'b0, 2'($urandom)} : 3'd0;
  end

  task automatic post(bit write, bit bcast, int hops, int addr, logic [31:0] data);
    request_q.push_back('{write, bcast, hops, addr, data});
  endtask

  task automatic wait_sent();
    wait (request_q.size() == 0);
    @(posedge clk_core);
  endtask

  // One answered request at a time, as the chain master keeps it.
  task automatic access(bit write, int hops, int addr, logic [31:0] data);
    longint start = core_edge;
    int settled_before = settled;
    int resets = reset_count;
    post(write, 1'b0, hops, addr, data);
    while (settled == settled_before && reset_count == resets) begin
      @(posedge clk_core);
      if (core_edge - start > ACCESS_LIMIT) begin
        fail($sformatf("no answer to %s of %h with dn_hops %0d", access_kind(write), addr, hops));
        break;
      end
    end
  endtask

  task automatic broadcast(int addr, logic [31:0] data);
    post(1'b1, 1'b1, $urandom % 4, addr, data);
  endtask

  task automatic send_sync(logic [2:0] code);
    sync_q.push_back(code);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // TONE DRIVER
  int tone_beats = 0;
  int tone_next = 0;
  int tone_seed = 0;

  function automatic logic [31:0] tone_data(int seed, int n);
    logic [31:0] h = hash32(32'(seed) * 32'h9E3779B9 ^ 32'(n));
    logic [31:0] h2 = hash32(h ^ 32'h5bd1e995);
    logic [15:0] re = h[15:0];
    logic [15:0] im = h2[15:0];
    if (h[31:27] == 0) re = h[26] ? 16'h7FFF : 16'h8000;
    if (h2[31:27] == 0) im = h2[26] ? 16'h7FFF : 16'h8000;
    return {re, im};
  endfunction

  always @(negedge clk_core) begin
    logic [31:0] x;
    if (tone_next < tone_beats) begin
      x = tone_data(tone_seed, tone_next);
      tin_valid = 1'b1;
      tin_sym = tone_next == 0;
      tin_line = 3'(tone_next % LINES);
      tin_tone = 12'(tone_next / LINES);
      tin_re = x[31:16];
      tin_im = x[15:0];
      tone_next++;
    end else begin
      tin_valid = 1'b0;
      tin_sym = 1'($urandom);
      tin_line = 3'($urandom);
      tin_tone = 12'($urandom);
      tin_re = 16'($urandom);
      tin_im = 16'($urandom);
    end
  end

  task automatic start_symbol(int beats, int seed);
    tone_seed = seed;
    tone_next = 0;
    tone_beats = beats;
  endtask

  task automatic wait_beat(int n);
    wait (tone_next >= n || tone_next >= tone_beats);
  endtask

  // Returns once the last tone has left the pipeline and every bank write could have landed.
  task automatic wait_symbol_end();
    wait (tone_next >= tone_beats);
    idle(LATENCY + 40);
  endtask

  // RESET AND INIT
  task automatic reset_and_init();
    rst_core_n = 1'b0;
    #(RESET_MIN);
    rst_core_n = 1'b1;
    wait_init();
  endtask

  // The first request reaches the partition at the first edge after its synchronizer has released it.
  task automatic wait_init();
    wait (high_edges == SYNC_EDGES);
    access(1'b0, 0, PREG_STATUS, '0);
    if (!init_known) fail("STATUS.init_done not read after init");
  endtask

  // SEQUENCE HELPERS
  function automatic int random_register();
    case ($urandom % 10)
      0, 1, 2: return $urandom % 9;
      3, 4:    return 'h010 + $urandom % LINES;
      5:       return 'h018 + $urandom % LINES;
      6:       return 'h020 + $urandom % LINES;
      7:       return 'h009 + $urandom % 7;
      8:       return 'h028 + $urandom % ('h800 - 'h028);
      default: return PREG_STATUS;
    endcase
  endfunction

  function automatic int random_entry();
    return ($urandom % 2 ? PREG_ESUM : PREG_C) + 128 * ($urandom % LINES) + $urandom % GROUPS;
  endfunction

  function automatic logic [31:0] random_correction();
    logic [15:0] re = 16'($urandom % 32768) - 16'd16384;
    logic [15:0] im = 16'($urandom % 32768) - 16'd16384;
    if ($urandom % 8 == 0) re = 16'h8000;
    if ($urandom % 8 == 0) im = 16'h7FFF;
    return {re, im};
  endfunction

  task automatic read_registers();
    for (int a = 0; a < 'h028; a++) access(1'b0, 0, a, '0);
  endtask

  task automatic random_op();
    int a;
    case ($urandom % 16)
      0, 1: access(1'b1, 0, random_register(), $urandom);
      2, 3: access(1'b0, 0, random_register(), '0);
      4, 5: access(1'b1, 0, random_entry(), $urandom);
      6, 7: access(1'b0, 0, random_entry(), '0);
      8, 9, 10: begin
        a = ($urandom % 2) ? random_entry() : random_register();
        access(1'($urandom), 1 + $urandom % 3, a, $urandom);
      end
      11: begin
        // broadcast in the cycle right after a register read and before the answer
        post(1'b0, 1'b0, 0, PREG_TT_NEXT, '0);
        broadcast(PREG_TT_WORD0 + $urandom % 3, $urandom);
        wait_sent();
        idle(REG_ANSWER_MAX + 2);
      end
      12: begin
        // The interface note leaves open when a held broadcast lands against later
        // accesses, so we wait for it before touching the banks again.
        broadcast(random_entry(), $urandom);
        wait_sent();
        idle(BANK_ANSWER_MAX + LATENCY + 4);
      end
      13: begin
        send_sync({1'b1, 2'($urandom)});
        if ($urandom % 2) access(1'b0, 0, random_register(), '0);
      end
      14: begin
        a = random_entry();
        access(1'b1, 0, a, $urandom);
        access(1'b0, 0, a ^ 1, '0);
        access(1'b0, 0, a, '0);
      end
      default: idle($urandom % 6);
    endcase
  endtask

  // RUNS
  task automatic test_requests();
    reset_and_init();
    read_registers();
    for (int a = 'h028; a < 'h800; a += 'h0F3) access(1'b0, 0, a, '0);
    for (int i = 0; i < 64; i++) access(1'b0, 0, random_entry(), '0);

    // every hop count, read and write, register and bank
    for (int hops = 0; hops < 4; hops++) begin
      access(1'b1, hops, PREG_AMP, 32'h1234_5678 + hops);
      access(1'b0, hops, PREG_AMP, '0);
      access(1'b1, hops, PREG_C + 128 * hops + 2 * hops, 32'hCAFE_0000 + hops);
      access(1'b0, hops, PREG_C + 128 * hops + 2 * hops, '0);
      access(1'b0, hops, PREG_C + 128 * hops + 2 * hops + 1, '0);
    end

    // broadcasts back to back, then read back
    broadcast(PREG_CTRL, 32'h3);
    broadcast(PREG_STEP, 32'h5);
    broadcast(PREG_WINDOW, 32'hF);
    broadcast(PREG_DELAY_PEND + 3, 32'hFF80_0001);
    wait_sent();
    for (int a = 0; a < 'h018; a++) access(1'b0, 0, a, '0);
    broadcast(PREG_ESUM + 5, 32'h8000_7FFF);
    wait_sent();
    idle(BANK_ANSWER_MAX + LATENCY + 4);
    access(1'b0, 0, PREG_ESUM + 5, '0);
    access(1'b0, 0, PREG_ESUM + 4, '0);

    // every sync code, also in the same cycle as a request
    for (int code = 0; code < 8; code++) begin
      send_sync(3'(code));
      access(1'b0, code % 4, PREG_WINDOW, '0);
    end

    repeat (700) random_op();
    access(1'b1, 0, PREG_STATUS, 32'h3);
    read_registers();
  endtask

  task automatic setup_symbol(int first_group, int last_group);
    for (int l = 0; l < LINES; l++) begin
      access(1'b1, 0, PREG_DELAY_PEND + l, $urandom);
      for (int g = first_group; g <= last_group; g++) access(1'b1, 0, PREG_C + 128 * l + g, random_correction());
    end
  endtask

  task automatic read_pilots();
    access(1'b0, 0, PREG_PILOT_FRESH, '0);
    for (int l = 0; l < LINES; l++) begin
      access(1'b0, 0, PREG_PILOT + l, '0);
      access(1'b0, 0, PREG_DELAY_ACT + l, '0);
    end
    access(1'b0, 0, PREG_PILOT_FRESH, '0);
  endtask

  task automatic test_symbols();
    int l, g;
    reset_and_init();
    access(1'b1, 0, PREG_PILOT_TONE, 3);

    // Short symbols stop after 40 tones. The stop is a break, which the accumulator
    // would see, but with CTRL at 0 no bank write of the pipeline is due.
    for (int s = 0; s < 3; s++) begin
      setup_symbol(0, 1);
      send_sync({1'b1, 2'(s)});
      idle(20);
      start_symbol(40 * LINES, 100 + s);
      wait_beat(20);
      access(1'b0, 0, PREG_DELAY_ACT + s, '0);
      access(1'b0, 1 + s, PREG_C + s, '0);
      broadcast(PREG_TT_NEXT, $urandom);
      access(1'b1, 0, PREG_DELAY_PEND + s, $urandom);
      wait_beat(100);
      // held until the last tone has left the pipeline
      access(1'b0, 0, PREG_C + 128 * s + 1, '0);
      wait_symbol_end();
      read_pilots();
      access(1'b0, 0, PREG_STATUS, '0);
      access(1'b1, 0, PREG_STATUS, 32'h2);
      access(1'b0, 0, PREG_STATUS, '0);
      access(1'b1, 0, PREG_PILOT_TONE, 7 + 13 * s);
    end

    // One whole symbol with traffic through it
    setup_symbol(0, 1);
    for (int i = 0; i < 24; i++) access(1'b1, 0, PREG_C + 128 * (i % LINES) + 2 + $urandom % (GROUPS - 2),
                                        random_correction());
    access(1'b1, 0, PREG_PILOT_TONE, 4000);
    start_symbol(SYMBOL_BEATS, 200);
    for (int i = 0; i < 40; i++) begin
      wait_beat(200 + 700 * i);
      random_register_op();
    end
    wait_beat(29000);
    fork
      begin
        access(1'b1, 0, PREG_C + 128 * 2, random_correction());
        if (tone_next < tone_beats) fail("bench: bank write answered before the symbol ended");
      end
      begin
        // broadcasts while the bank write is held
        wait_beat(30000);
        broadcast(PREG_C + 128 * 5 + 1, random_correction());
        broadcast(PREG_TT_NEXT, $urandom);
        send_sync(3'b110);
      end
    join
    wait_symbol_end();
    idle(BANK_ANSWER_MAX);
    read_pilots();
    access(1'b0, 0, PREG_STATUS, '0);
    access(1'b0, 0, PREG_C + 128 * 5 + 1, '0);
    access(1'b0, 0, PREG_C + 128 * 2, '0);

    // the next symbol uses the corrections written in the last one
    start_symbol(40 * LINES, 300);
    wait_symbol_end();
    access(1'b0, 0, PREG_STATUS, '0);
  endtask

  // Register and passed-on accesses in mid-symbol, none of which can race a pilot capture or a symbol start.
  task automatic random_register_op();
    int a;
    case ($urandom % 6)
      0: access(1'b1, 0, PREG_DELAY_PEND + $urandom % LINES, $urandom);
      1: access(1'b0, 0, PREG_DELAY_ACT + $urandom % LINES, '0);
      2: access(1'($urandom), 1 + $urandom % 3, random_entry(), $urandom);
      3: begin
        broadcast(PREG_TT_NEXT, $urandom);
        access(1'b0, 0, PREG_TT_NEXT, '0);
      end
      4: begin
        a = ($urandom % 2) ? PREG_AMP : PREG_WINDOW;
        access(1'b1, 0, a, $urandom);
        access(1'b0, 0, a, '0);
      end
      default: send_sync({1'b1, 2'($urandom)});
    endcase
  endtask

  task automatic read_all_entries();
    for (int l = 0; l < LINES; l++)
      for (int g = 0; g < GROUPS; g++) begin
        access(1'b0, 0, PREG_C + 128 * l + g, '0);
        access(1'b0, 0, PREG_ESUM + 128 * l + g, '0);
      end
  endtask

  task automatic test_resets();
    reset_and_init();
    for (int a = 0; a < 'h018; a++) access(1'b1, 0, a, $urandom);
    for (int i = 0; i < 32; i++) access(1'b1, 0, random_entry(), $urandom);

    // core reset in mid-symbol with a bank write held and an answer due from below
    start_symbol(600 * LINES, 400);
    wait_beat(300);
    access(1'b1, 2, PREG_STEP, 1);
    fork
      access(1'b1, 0, PREG_C + 128 * 3 + 9, 32'h1111_2222);
      begin
        wait_beat(900);
        broadcast(PREG_ESUM + 7, 32'h5555_AAAA);
        send_sync(3'b111);
        wait_sent();
        #(period_ns * 1.3);
        rst_core_n = 1'b0;
        #(RESET_MIN);
        rst_core_n = 1'b1;
      end
    join
    // tones of the same symbol keep arriving through init and must be dropped
    wait_init();
    wait_symbol_end();
    read_registers();
    read_all_entries();

    // a second reset in the middle of init
    idle(10);
    rst_core_n = 1'b0;
    #(RESET_MIN);
    rst_core_n = 1'b1;
    wait (high_edges == SYNC_EDGES);
    post(1'b0, 1'b0, 0, PREG_STATUS, '0);
    idle(100);
    rst_core_n = 1'b0;
    #(RESET_MIN);
    rst_core_n = 1'b1;
    fork
      wait_init();
      begin
        // a whole short symbol inside init, so every tone is dropped
        wait (high_edges == SYNC_EDGES + 40);
        start_symbol(20 * LINES, 600);
      end
    join
    wait_symbol_end();
    read_registers();
    for (int i = 0; i < 64; i++) access(1'b0, 0, random_entry(), '0);
    setup_symbol(0, 1);
    start_symbol(40 * LINES, 500);
    wait_symbol_end();
    access(1'b0, 0, PREG_STATUS, '0);
  endtask

  // MAIN
  real watchdog_us = 2000.0;

  initial begin
    for (int i = 0; i < 256; i++) sine[i] = sine_entry(i);
    model_reset();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_reports=%d", max_reports));

    case (test_name)
      "requests": test_requests();
      "symbols":  test_symbols();
      "resets":   test_resets();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    idle(400);
    $display("%0d tones checked, %0d requests taken, %0d answered, %0d passed on, %0d broadcasts, %0d answers from below, %0d sync codes, %0d bank accesses held",
             tones_checked, taken_count, answered_count, passed_count, broadcast_count, below_count, sync_count,
             bank_held_count);
    if (held.size() != 0) fail($sformatf("%0d taken requests never answered", held.size()));
    if (below_q.size() != 0) fail("bench: answers from below still queued");
    if (taken_count == 0 || answered_count == 0 || passed_count == 0 || below_count == 0)
      fail("no chain traffic was checked");
    if (test_name != "requests" && tones_checked == 0) fail("no tone output was checked");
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
