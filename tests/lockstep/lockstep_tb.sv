// Two tone_partition copies on the same inputs, compared at every port.
module tone_partition_lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  LINES            = 8;
  localparam int  TONES            = 4096;
  localparam int  GROUPS           = 128;
  localparam int  SYMBOL_BEATS     = LINES * TONES;
  localparam int  LONG_GAP         = 35328 - SYMBOL_BEATS;
  localparam real PERIOD_NS        = 7.0765;
  localparam int  RESET_MIN_CYCLES = 29;     // 200 ns
  localparam int  INIT_CYCLES      = 300;    // synchronizer, 256 init writes and margin
  localparam int  QUIET_CYCLES     = 40;     // edges without a tone after which every bank write has landed
  localparam int  ANSWER_IDLE      = 400;    // idle edges within which every request is answered

  // CLOCK
  logic   clk_core = 1'b0;
  longint cycle = 0;                         // rising edges so far

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core) cycle <= cycle + 1;

  // INPUTS
  // The core reset is low from time zero, as the power-on reset holds it.
  // With random start values a copy's synchronized reset can start low as
  // well and then never falls, so a flop with an asynchronous reset takes it
  // only if its clock runs during the reset. Whether that happens depends on
  // the seed, so the start of each copy is reported.
  logic        rst_core_n = 1'b0;
  logic        powered_up = 1'b0;           // the power-on reset has been released
  logic [7:0]  scan_in = '0;
  logic        tin_valid = 1'b0;
  logic        tin_sym = 1'b0;
  logic [2:0]  tin_line = '0;
  logic [11:0] tin_tone = '0;
  logic [15:0] tin_re = '0;
  logic [15:0] tin_im = '0;
  logic        dn_valid_in = 1'b0;
  logic        dn_write_in = 1'b0;
  logic        dn_bcast_in = 1'b0;
  logic [1:0]  dn_hops_in = '0;
  logic [11:0] dn_addr_in = '0;
  logic [31:0] dn_wdata_in = '0;
  logic [2:0]  dn_sync_in = '0;
  logic        up_valid_in = 1'b0;
  logic [31:0] up_rdata_in = '0;

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic        tout_valid;
    logic [2:0]  tout_line;
    logic [11:0] tout_tone;
    logic [15:0] tout_re;
    logic [15:0] tout_im;
    logic        dn_valid_out;
    logic        dn_write_out;
    logic        dn_bcast_out;
    logic [1:0]  dn_hops_out;
    logic [11:0] dn_addr_out;
    logic [31:0] dn_wdata_out;
    logic [2:0]  dn_sync_out;
    logic        up_valid_out;
    logic [31:0] up_rdata_out;
    logic        pos_valid;
    logic        pos_sym;
    logic [11:0] pos_tone;
    logic [7:0]  scan_out;
  } ports_t;

  wire ports_t reference;                    // release 1.3
  wire ports_t candidate;                    // release 2.0

`define LOCKSTEP_COPY(MODULE, INSTANCE, PORTS) \
  MODULE INSTANCE ( \
    .clk_core     (clk_core), \
    .rst_core_n   (rst_core_n), \
    .test_mode    (1'b0), \
    .scan_en      (1'b0), \
    .scan_in      (scan_in), \
    .scan_out     (PORTS.scan_out), \
    .tin_valid    (tin_valid), \
    .tin_sym      (tin_sym), \
    .tin_line     (tin_line), \
    .tin_tone     (tin_tone), \
    .tin_re       (tin_re), \
    .tin_im       (tin_im), \
    .tout_valid   (PORTS.tout_valid), \
    .tout_line    (PORTS.tout_line), \
    .tout_tone    (PORTS.tout_tone), \
    .tout_re      (PORTS.tout_re), \
    .tout_im      (PORTS.tout_im), \
    .dn_valid_in  (dn_valid_in), \
    .dn_write_in  (dn_write_in), \
    .dn_bcast_in  (dn_bcast_in), \
    .dn_hops_in   (dn_hops_in), \
    .dn_addr_in   (dn_addr_in), \
    .dn_wdata_in  (dn_wdata_in), \
    .dn_sync_in   (dn_sync_in), \
    .dn_valid_out (PORTS.dn_valid_out), \
    .dn_write_out (PORTS.dn_write_out), \
    .dn_bcast_out (PORTS.dn_bcast_out), \
    .dn_hops_out  (PORTS.dn_hops_out), \
    .dn_addr_out  (PORTS.dn_addr_out), \
    .dn_wdata_out (PORTS.dn_wdata_out), \
    .dn_sync_out  (PORTS.dn_sync_out), \
    .up_valid_in  (up_valid_in), \
    .up_rdata_in  (up_rdata_in), \
    .up_valid_out (PORTS.up_valid_out), \
    .up_rdata_out (PORTS.up_rdata_out), \
    .pos_valid    (PORTS.pos_valid), \
    .pos_sym      (PORTS.pos_sym), \
    .pos_tone     (PORTS.pos_tone) \
  );

  `LOCKSTEP_COPY(r13_tone_partition, u_reference, reference)
  `LOCKSTEP_COPY(r20_tone_partition, u_candidate, candidate)

  // RANDOM NUMBERS
  // Each process draws from a generator of its own, so that the order in
  // which the simulator runs processes of one time step never changes a draw.
  function automatic logic [31:0] draw(inout logic [63:0] state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int below(inout logic [63:0] state, input int limit);
    return int'(draw(state) % 32'(limit));
  endfunction

  function automatic logic [63:0] stream_seed(longint seed, int stream);
    logic [63:0] mixed;
    mixed = 64'(seed) + 64'h9e37_79b9_7f4a_7c15 * 64'(stream + 1);
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    mixed = mixed ^ (mixed >> 31);
    return mixed == 64'd0 ? 64'd1 : mixed;
  endfunction

  longint      seed = 1;
  logic [63:0] scenario_random;
  logic [63:0] chain_random;
  logic [63:0] reset_random;
  logic [63:0] chain_noise;
  logic [63:0] tone_noise;

  // SETTINGS
  string  reference_name = "1.3";
  string  candidate_name = "2.0";
  string  cases_dir = "tests/cases";
  string  cases = "workload,converge,window_sums,window_sums_w2,short_gap";
  longint random_cycles = 600000;
  int     case_symbols = 0;                  // 0: every symbol of the plan
  logic   require_coverage = 1'b1;
  logic   outside_tail = 1'b0;               // tones without tin_sym right after a whole symbol

  // RUN STATE SHARED BY THE PROCESSES
  logic   replaying = 1'b0;
  logic   tones_running = 1'b0;              // the stream is inside a symbol
  logic   next_start_sync = 1'b0;            // the top marks the next start as a sync symbol
  int     sync_delay = 2;                    // edges from pos_sym to the code at this partition
  int     partition = 0;
  longint init_ready = INIT_CYCLES;          // first edge at which init is surely done
  longint last_tone = 0;                     // last edge with pos_valid
  int     window = 0;                        // W of the top's copy
  int     window_count = 0;
  logic   lms_on = 1'b0;                     // scenario's view of CTRL.lms_en
  logic   acc_on = 1'b0;
  logic [31:0] tone_table [256];

  // COUNTS
  longint tones_out = 0;
  longint starts = 0;
  longint full_symbols = 0;
  longint sync_codes = 0;
  longint update_windows = 0;
  longint answers_own = 0;
  longint answers_passed = 0;
  longint answers_lost = 0;
  longint broadcasts = 0;
  longint resets = 0;
  longint resets_in_symbol = 0;
  longint resets_in_access = 0;
  longint first_accesses = 0;
  longint undefined_cycles = 0;
  string  undefined_first = "";
  logic [15:0] short_gaps_seen = '0;         // gap G of 0 to 15 after a good symbol
  longint short_gaps = 0;
  longint breaks [6];                        // by kind, see break_name


  // Checksum of each symbol's outputs, as the cases give it
  logic [31:0] output_sum = 32'd0;
  int          output_count = 0;
  logic [31:0] replay_sums [64];
  int          symbol_sums = 0;

  // COMPARISON
  // Defined outputs are compared in every cycle that defines them, the rest
  // only counted, so that a copy that differs where the interface leaves an
  // output free is seen without failing.
  logic  mismatch = 1'b0;
  string mismatch_text;
  logic  differs_undefined;

  function automatic void compare(string port, logic [31:0] first, logic [31:0] second, logic defined);
    logic [31:0] difference;
    int bit_index;
    difference = first ^ second;
    if (difference == 32'd0) return;
    if (!defined) begin
      if (!differs_undefined && undefined_first == "")
        undefined_first = $sformatf("cycle %0d %s", cycle, port);
      differs_undefined = 1'b1;
      return;
    end
    if (mismatch) return;
    bit_index = 0;
    while (!difference[bit_index]) bit_index++;
    mismatch = 1'b1;
    mismatch_text = $sformatf("cycle %0d %s bit %0d: %s 0x%0h, %s 0x%0h", cycle, port, bit_index,
                              reference_name, first, candidate_name, second);
  endfunction

  always @(negedge clk_core) begin
    if (powered_up) begin
      differs_undefined = 1'b0;
      compare("tout_valid", 32'(reference.tout_valid), 32'(candidate.tout_valid), 1'b1);
      compare("tout_line", 32'(reference.tout_line), 32'(candidate.tout_line), reference.tout_valid);
      compare("tout_tone", 32'(reference.tout_tone), 32'(candidate.tout_tone), reference.tout_valid);
      compare("tout_re", 32'(reference.tout_re), 32'(candidate.tout_re), reference.tout_valid);
      compare("tout_im", 32'(reference.tout_im), 32'(candidate.tout_im), reference.tout_valid);
      compare("pos_valid", 32'(reference.pos_valid), 32'(candidate.pos_valid), 1'b1);
      compare("pos_sym", 32'(reference.pos_sym), 32'(candidate.pos_sym), reference.pos_valid);
      compare("pos_tone", 32'(reference.pos_tone), 32'(candidate.pos_tone), reference.pos_valid);
      compare("dn_valid_out", 32'(reference.dn_valid_out), 32'(candidate.dn_valid_out), 1'b1);
      compare("dn_write_out", 32'(reference.dn_write_out), 32'(candidate.dn_write_out), reference.dn_valid_out);
      compare("dn_bcast_out", 32'(reference.dn_bcast_out), 32'(candidate.dn_bcast_out), reference.dn_valid_out);
      compare("dn_hops_out", 32'(reference.dn_hops_out), 32'(candidate.dn_hops_out),
              reference.dn_valid_out & ~reference.dn_bcast_out);
      compare("dn_addr_out", 32'(reference.dn_addr_out), 32'(candidate.dn_addr_out), reference.dn_valid_out);
      compare("dn_wdata_out", reference.dn_wdata_out, candidate.dn_wdata_out, reference.dn_valid_out);
      compare("dn_sync_out[2]", 32'(reference.dn_sync_out[2]), 32'(candidate.dn_sync_out[2]), 1'b1);
      compare("dn_sync_out[1:0]", 32'(reference.dn_sync_out[1:0]), 32'(candidate.dn_sync_out[1:0]),
              reference.dn_sync_out[2]);
      compare("up_valid_out", 32'(reference.up_valid_out), 32'(candidate.up_valid_out), 1'b1);
      compare("up_rdata_out", reference.up_rdata_out, candidate.up_rdata_out, reference.up_valid_out);
      if (differs_undefined) undefined_cycles++;
      if (reference.tout_valid) begin
        tones_out++;
        output_sum = {output_sum[30:0], output_sum[31]} ^ {reference.tout_re, reference.tout_im};
        output_count++;
        if (output_count == SYMBOL_BEATS) begin
          if (replaying && symbol_sums < 64) replay_sums[symbol_sums++] = output_sum;
          output_sum = 32'd0;
          output_count = 0;
        end
      end
      if (reference.pos_valid) last_tone = cycle;
      if (mismatch) begin
        $display("LOCKSTEP FAIL %s (%s)", mismatch_text, phase_text());
        $finish;
      end
    end
  end

  // CHAIN MASTER, TOP AND PARTITION BELOW
  // The master keeps one answered request outstanding. Broadcasts and sync
  // codes go at any time, but a broadcast bank write is sent only when the
  // previous one has surely landed, because the interface leaves a second
  // held one unordered. The top's tone-table words and sync codes follow
  // the stream as the top would send them.
  typedef struct packed {
    logic        bcast;
    logic        write;
    logic [1:0]  hops;
    logic [11:0] addr;
    logic [31:0] data;
  } request_t;

  localparam int KINDS = 3;                  // read, write, broadcast
  localparam int CLASSES = 7;

  request_t script_queue [$];                // the scenario's accesses, in order
  request_t table_queue [$];                 // the top's tone-table broadcasts
  logic     outstanding = 1'b0;
  logic     outstanding_bank = 1'b0;
  logic [11:0] outstanding_addr;
  longint   outstanding_since = 0;
  logic     outstanding_passed = 1'b0;
  longint   release_cycle = 0;               // edges before the last release of rst_core_n
  logic     bank_cast_held = 1'b0;
  logic [11:0] bank_cast_addr;
  longint   lower_answer_at = -1;
  longint   sync_at = -1;
  logic [2:0] sync_code;
  longint   first_access_at = -1;            // negedge at which the access after a reset is driven
  int       background_rate = 6;             // one request in N free cycles
  logic     background_writes = 1'b0;        // reads only until the power-on checks are done
  logic     reset_on_access = 1'b0;
  longint   coverage [KINDS][4][CLASSES][2];
  longint   register_hits [2][40];           // reads and writes taken here, by register address
  int       coverage_cursor = 0;
  logic [11:0] last_pos_tone = '0;

  function automatic string class_name(int index);
    case (index)
      0: return "register";
      1: return "DELAY_PENDING";
      2: return "DELAY_ACTIVE";
      3: return "PILOT";
      4: return "unmapped";
      5: return "C";
      default: return "ESUM";
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "read";
      1: return "write";
      default: return "broadcast";
    endcase
  endfunction

  function automatic string phase_place(int phase);
    if (phase == 1) return "in a symbol";
    return "between symbols";
  endfunction

  function automatic int class_of(logic [11:0] address);
    if (address[11]) return address[10] ? 6 : 5;
    if (address <= 12'h008) return 0;
    if (address >= 12'h010 && address <= 12'h017) return 1;
    if (address >= 12'h018 && address <= 12'h01f) return 2;
    if (address >= 12'h020 && address <= 12'h027) return 3;
    return 4;
  endfunction

  // Bank addresses favour the groups where a held correction is reused: the
  // first groups of a symbol, the last one and the group the stream is in.
  function automatic logic [11:0] bank_address(inout logic [63:0] state, input logic error_bank);
    logic [2:0] line;
    logic [6:0] group;
    line = 3'(below(state, LINES));
    case (below(state, 6))
      0: group = 7'd0;
      1: group = 7'(below(state, 3));
      2: group = 7'd127;
      3: group = last_pos_tone[11:5];
      default: group = 7'(below(state, GROUPS));
    endcase
    return {1'b1, error_bank, line, group};
  endfunction

  function automatic logic [11:0] class_address(inout logic [63:0] state, input int index);
    case (index)
      0: return 12'(below(state, 9));
      1: return 12'h010 + 12'(below(state, LINES));
      2: return 12'h018 + 12'(below(state, LINES));
      3: return 12'h020 + 12'(below(state, LINES));
      4: return below(state, 2) == 0 ? 12'h009 + 12'(below(state, 7)) : 12'h028 + 12'(below(state, 12'h7d8));
      5: return bank_address(state, 1'b0);
      default: return bank_address(state, 1'b1);
    endcase
  endfunction

  function automatic logic [31:0] register_data(inout logic [63:0] state, input logic [11:0] address);
    logic [31:0] value;
    value = draw(state);
    case (address)
      12'h000: value = {30'd0, below(state, 4) != 0, below(state, 5) != 0};
      12'h001: value = 32'(below(state, 7));
      12'h004: value = 32'(below(state, 8)) << below(state, 2);
      12'h008: value = 32'(below(state, 3));
      default: ;
    endcase
    if (address >= 12'h010 && address <= 12'h017 && below(state, 2) == 0) value = 32'(signed'(value[13:0]));
    return value;
  endfunction

  // A request of a coverage bin that is still empty, or any request.
  function automatic request_t background_request(inout logic [63:0] state);
    request_t request;
    int kind;
    int hops;
    int index;
    int phase;
    logic found;
    phase = tones_running ? 1 : 0;
    found = 1'b0;
    if (below(state, 2) == 0) begin
      for (int step = 0; step < KINDS * 4 * CLASSES && !found; step++) begin
        coverage_cursor = (coverage_cursor + 1) % (KINDS * 4 * CLASSES);
        kind = coverage_cursor / (4 * CLASSES);
        hops = (coverage_cursor / CLASSES) % 4;
        index = coverage_cursor % CLASSES;
        found = coverage[kind][hops][index][phase] == 0 && (kind == 0 || background_writes);
      end
    end
    if (!found) begin
      kind = below(state, 20) < 9 ? 0 : (below(state, 11) < 7 ? 1 : 2);
      if (!background_writes) kind = 0;
      hops = below(state, 5) < 3 ? 0 : 1 + below(state, 3);
      index = below(state, CLASSES);
      // A bank access at this partition in a symbol holds the chain to the gap.
      if (tones_running && hops == 0 && kind != 2 && index >= 5 && below(state, 8) != 0)
        index = below(state, 5);
    end
    request.bcast = kind == 2;
    request.write = kind != 0;
    request.hops = 2'(hops);
    request.addr = class_address(state, index);
    request.data = request.addr[11] ? draw(state) : register_data(state, request.addr);
    return request;
  endfunction

  function automatic logic may_send(request_t request, logic init_over);
    logic bank;
    bank = request.addr[11];
    if (request.bcast) begin
      if (!init_over) return 1'b0;
      if (bank && (bank_cast_held || (outstanding_bank && outstanding_addr == request.addr))) return 1'b0;
      return 1'b1;
    end
    if (outstanding) return 1'b0;
    if (bank && bank_cast_held && request.addr == bank_cast_addr && request.hops == 2'd0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic send(request_t request, inout logic [63:0] state);
    int kind;
    kind = request.bcast ? 2 : (request.write ? 1 : 0);
    coverage[kind][request.hops][class_of(request.addr)][tones_running ? 1 : 0]++;
    if (kind < 2 && request.hops == 2'd0 && request.addr < 12'd40) register_hits[kind][request.addr]++;
    dn_valid_in = 1'b1;
    dn_write_in = request.write;
    dn_bcast_in = request.bcast;
    dn_hops_in = request.hops;
    dn_addr_in = request.addr;
    dn_wdata_in = request.data;
    if (request.bcast) begin
      broadcasts++;
      if (request.addr[11]) begin
        bank_cast_held = 1'b1;
        bank_cast_addr = request.addr;
      end
      if (request.addr == 12'h008) begin
        window = int'(request.data[2:0]);
        window_count = 0;
      end
    end else if (cycle + 1 < release_cycle + 3) begin
      // The synchronizer still holds the partition in reset at this edge.
      answers_lost++;
    end else begin
      outstanding = 1'b1;
      outstanding_bank = request.addr[11] && request.hops == 2'd0;
      outstanding_passed = request.hops != 2'd0;
      outstanding_addr = request.addr;
      outstanding_since = cycle;
      if (reset_on_access) begin
        reset_on_access = 1'b0;
        schedule_reset(cycle + (below(state, 10) < 6 ? below(state, 4) : 4 + below(state, 3000)));
      end
    end
  endtask

  // The master runs just after the falling edge, so that it sees what the
  // stream process drove at that edge.
  always @(negedge clk_core) begin
    logic init_over;
    logic live;
    logic sent;
    logic [31:0] noise;
    request_t request;

    #(0.1);

    // idle fields carry noise
    noise = draw(chain_noise);
    dn_valid_in = 1'b0;
    dn_write_in = noise[0];
    dn_bcast_in = noise[1];
    dn_hops_in = noise[3:2];
    dn_addr_in = noise[15:4];
    dn_sync_in = {1'b0, noise[17:16]};
    scan_in = noise[25:18];
    up_valid_in = 1'b0;
    up_rdata_in = draw(chain_noise);
    dn_wdata_in = draw(chain_noise);

    // reset drops every transfer in flight
    live = rst_core_n && powered_up;
    if (!live) begin
      outstanding = 1'b0;
      outstanding_bank = 1'b0;
      bank_cast_held = 1'b0;
      lower_answer_at = -1;
      sync_at = -1;
    end
    init_over = cycle >= init_ready;
    if (bank_cast_held && init_over && cycle - last_tone >= QUIET_CYCLES && !tones_running)
      bank_cast_held = 1'b0;

    // answers
    if (reference.up_valid_out && live) begin
      if (!outstanding) begin
        $display("LOCKSTEP FAIL cycle %0d up_valid_out: an answer without a request (%s)", cycle, phase_text());
        $finish;
      end
      if (outstanding_passed) answers_passed++;
      else answers_own++;
      outstanding = 1'b0;
      outstanding_bank = 1'b0;
    end
    // A held bank access may wait through several symbols joined by short
    // gaps, but never through a long stretch without tones.
    if (outstanding && cycle - outstanding_since > ANSWER_IDLE && cycle - last_tone > ANSWER_IDLE
        && cycle > init_ready) begin
      $display("LOCKSTEP FAIL cycle %0d up_valid_out: no answer to the request of cycle %0d (%s)",
               cycle, outstanding_since, phase_text());
      $finish;
    end

    // partition below
    if (reference.dn_valid_out && !reference.dn_bcast_out && live)
      lower_answer_at = cycle + (below(chain_random, 50) == 0 ? 1 + below(chain_random, 300) : 1 + below(chain_random, 12));
    if (lower_answer_at >= 0 && cycle >= lower_answer_at) begin
      lower_answer_at = -1;
      up_valid_in = 1'b1;
    end

    // top: sync code and tone-table word
    if (live && reference.pos_valid && reference.pos_sym) begin
      starts++;
      if (next_start_sync) begin
        next_start_sync = 1'b0;
        sync_code = {1'b1, window_count == 0, window_count == (1 << window) - 1};
        if (sync_code[0] && lms_on && acc_on) update_windows++;
        window_count = sync_code[0] ? 0 : window_count + 1;
        sync_at = cycle + sync_delay;
      end
    end
    if (live && reference.pos_valid && reference.pos_tone[3:0] == 4'd0 && reference.pos_tone[11:4] != 8'd255
        && (reference.pos_sym || reference.pos_tone != last_pos_tone))
      table_queue.push_back({1'b1, 1'b1, 2'd0, 12'h007, tone_table[reference.pos_tone[11:4] + 8'd1]});
    if (live && reference.pos_valid) last_pos_tone = reference.pos_tone;
    if (sync_at >= 0 && cycle >= sync_at) begin
      sync_at = -1;
      dn_sync_in = sync_code;
      sync_codes++;
    end else if (!replaying && below(chain_random, 4000) == 0) begin
      dn_sync_in = {1'b1, 2'(draw(chain_random))};
      sync_codes++;
    end

    // one request a cycle: the access right after a reset, the top's table
    // words, the scenario's accesses, then background traffic
    sent = 1'b0;
    if (live && first_access_at >= 0 && cycle >= first_access_at) begin
      first_access_at = -1;
      if (!outstanding) begin
        request = background_request(chain_random);
        request.bcast = 1'b0;
        if (cycle + 1 == release_cycle + 3) first_accesses++;
        send(request, chain_random);
        sent = 1'b1;
      end
    end
    if (!sent && live && table_queue.size() > 0 && init_over) begin
      send(table_queue.pop_front(), chain_random);
      sent = 1'b1;
    end
    if (!sent && live && script_queue.size() > 0 && may_send(script_queue[0], init_over)) begin
      send(script_queue.pop_front(), chain_random);
      sent = 1'b1;
    end
    if (!sent && live && script_queue.size() == 0 && below(chain_random, background_rate) == 0) begin
      request = background_request(chain_random);
      if (replaying && (request.bcast || (request.write && request.hops == 2'd0))) request.write = 1'b0;
      if (replaying) request.bcast = 1'b0;
      if (may_send(request, init_over)) send(request, chain_random);
    end
  end

  // CORE RESET
  // Asserted at any point of a cycle away from the edges, held for at least
  // the minimum length and released between a rising and a falling edge.
  longint reset_at = -1;
  int     reset_length = RESET_MIN_CYCLES;

  function automatic void schedule_reset(longint when);
    if (reset_at < 0) reset_at = when;
  endfunction

  initial begin
    real offset;

    // power-on reset, drawn after the first edge so that the seed is set
    @(negedge clk_core);
    repeat (reset_length + below(reset_random, 40)) @(negedge clk_core);
    #(PERIOD_NS / 2.0 + 0.3 + (PERIOD_NS / 2.0 - 0.6) * real'(below(reset_random, 1000)) / 1000.0);
    rst_core_n = 1'b1;
    powered_up = 1'b1;
    release_cycle = cycle;
    init_ready = cycle + INIT_CYCLES;

    forever begin
      @(negedge clk_core);
      if (reset_at >= 0 && cycle >= reset_at) begin
        reset_at = -1;
        offset = 0.3 + (PERIOD_NS - 0.6) * real'(below(reset_random, 1000)) / 1000.0;
        if (offset > PERIOD_NS / 2.0 - 0.3 && offset < PERIOD_NS / 2.0 + 0.3) offset = offset + 0.6;
        #(offset);
        rst_core_n = 1'b0;
        resets++;
        last_was_full = 1'b0;
        if (tones_running) resets_in_symbol++;
        if (outstanding) resets_in_access++;
        repeat (reset_length + below(reset_random, 40)) @(negedge clk_core);
        #(PERIOD_NS / 2.0 + 0.3 + (PERIOD_NS / 2.0 - 0.6) * real'(below(reset_random, 1000)) / 1000.0);
        rst_core_n = 1'b1;
        release_cycle = cycle;
        init_ready = cycle + INIT_CYCLES;
        // The access lands on the first, second or third edge after the
        // release. Only the third finds the synchronizer released.
        first_access_at = cycle + below(reset_random, 3);
      end
    end
  end

  function automatic string level_name(logic value);
    return value ? "high" : "low";
  endfunction

  // Sampled before the first clock edge, when the synchronizers still hold
  // their start values.
  initial begin
    #(PERIOD_NS / 4.0);
    $display("LOCKSTEP power-on: synchronized reset started %s in release %s and %s in release %s",
             level_name(u_reference.rst_n), reference_name, level_name(u_candidate.rst_n), candidate_name);
  end

  // TONE STREAM
  logic [31:0] case_input [SYMBOL_BEATS];
  logic        have_case_input = 1'b0;
  logic        last_was_full = 1'b0;         // the symbol before the gap was whole and good
  int          gap_length = 0;
  string       phase_name = "start";

  function automatic string phase_text();
    return $sformatf("%s, seed %0d", phase_name, seed);
  endfunction

  function automatic string break_name(int kind);
    case (kind)
      0: return "wrong tone";
      1: return "wrong line";
      2: return "missing valid";
      3: return "tin_sym inside";
      4: return "tone outside a symbol";
      default: return "bad start";
    endcase
  endfunction

  function automatic logic [31:0] sample(int beat);
    logic [31:0] value;
    if (replaying || (have_case_input && below(scenario_random, 4) != 0)) return case_input[beat % SYMBOL_BEATS];
    value = draw(scenario_random);
    case (below(scenario_random, 8))
      0: value = {value[31] ? 16'h8000 : 16'h7fff, value[15] ? 16'h8000 : 16'h7fff};
      1: value = {16'(signed'(value[27:16])), 16'(signed'(value[11:0]))};
      default: ;
    endcase
    return value;
  endfunction

  task automatic tone(logic sym, logic [2:0] line, logic [11:0] index, logic [31:0] value);
    @(negedge clk_core);
    if (sym && last_was_full && gap_length < 16) begin
      short_gaps++;
      short_gaps_seen[gap_length] = 1'b1;
    end
    if (sym) last_was_full = 1'b0;
    gap_length = 0;
    tin_valid = 1'b1;
    tin_sym = sym;
    tin_line = line;
    tin_tone = index;
    tin_re = value[31:16];
    tin_im = value[15:0];
  endtask

  task automatic idle(int cycles);
    logic [31:0] noise;
    tones_running = 1'b0;
    repeat (cycles) begin
      @(negedge clk_core);
      gap_length++;
      noise = draw(tone_noise);
      tin_valid = 1'b0;
      tin_sym = noise[0];
      tin_line = noise[3:1];
      tin_tone = noise[15:4];
      {tin_re, tin_im} = draw(tone_noise);
    end
  endtask

  // A symbol in stream order from its first tone, cut after length tones,
  // with a break of the given kind at beat break_at (or none when negative).
  task automatic symbol(int length, int break_at, int break_kind);
    logic [2:0]  line;
    logic [11:0] index;
    longint      resets_before;
    resets_before = resets;
    tones_running = 1'b1;
    for (int beat = 0; beat < length; beat++) begin
      line = 3'(beat % LINES);
      index = 12'(beat / LINES);
      if (beat == break_at) begin
        breaks[break_kind]++;
        case (break_kind)
          0: index = index + 12'(1 + below(scenario_random, 40));
          1: line = line + 3'(1 + below(scenario_random, LINES - 1));
          2: begin
            idle(1);
            tones_running = 1'b1;
          end
          3: begin
            tone(1'b1, line, index, sample(beat));
            continue;
          end
          default: ;
        endcase
      end
      tone(beat == 0, line, index, sample(beat));
    end
    if (length == SYMBOL_BEATS && break_at < 0 && resets == resets_before) begin
      full_symbols++;
      last_was_full = 1'b1;
    end
  endtask

  // Tones of any line and tone index around a moving centre, so that lines
  // and groups change in every pattern that a broken stream can give.
  task automatic wander(int length, int centre);
    tones_running = 1'b1;
    for (int beat = 0; beat < length; beat++) begin
      if (below(scenario_random, 8) == 0) centre = centre + below(scenario_random, 97) - 48;
      if (centre < 0) centre = 0;
      if (centre > TONES - 1) centre = TONES - 1;
      tone(1'b0, 3'(below(scenario_random, LINES)), 12'(centre), sample(beat));
      if (below(scenario_random, 64) == 0) centre = 32 * below(scenario_random, GROUPS) + 31;
    end
  endtask

  task automatic wait_for_chain(int limit);
    int waited;
    waited = 0;
    while ((script_queue.size() > 0 || outstanding) && waited < limit) begin
      idle(1);
      waited++;
    end
  endtask

  // CONFIGURATION
  task automatic queue_write(logic bcast, logic [11:0] address, logic [31:0] data);
    request_t request;
    request.bcast = bcast;
    request.write = 1'b1;
    request.hops = bcast ? 2'(below(scenario_random, 4)) : 2'd0;
    request.addr = address;
    request.data = data;
    script_queue.push_back(request);
  endtask

  task automatic queue_read(logic [11:0] address);
    request_t request;
    request.bcast = 1'b0;
    request.write = 1'b0;
    request.hops = 2'd0;
    request.addr = address;
    request.data = draw(scenario_random);
    script_queue.push_back(request);
  endtask

  task automatic configure();
    logic [31:0] value;
    acc_on = below(scenario_random, 5) != 0;
    lms_on = below(scenario_random, 4) != 0;
    queue_write(below(scenario_random, 2) == 0, 12'h000, {30'd0, lms_on, acc_on});
    queue_write(1'b0, 12'h001, 32'(below(scenario_random, 7)));
    queue_write(1'b0, 12'h002, 32'(below(scenario_random, 32768)));
    queue_write(1'b0, 12'h003, 32'(below(scenario_random, 2) == 0 ? below(scenario_random, TONES) : below(scenario_random, 64)));
    queue_write(1'b1, 12'h008, 32'(below(scenario_random, 3)));
    for (int word = 0; word < 256; word++) tone_table[word] = draw(scenario_random);
    queue_write(1'b1, 12'h006, tone_table[0]);
    queue_write(1'b0, 12'h007, tone_table[1]);
    for (int line = 0; line < LINES; line++) begin
      value = draw(scenario_random);
      queue_write(1'b0, 12'h010 + 12'(line), below(scenario_random, 2) == 0 ? 32'(signed'(value[13:0])) : value);
    end

    // corrections differ between neighbouring groups and lines
    for (int line = 0; line < LINES; line++) begin
      for (int slot = 0; slot < 6; slot++) begin
        int group;
        group = slot < 3 ? slot : (slot == 3 ? 127 : below(scenario_random, GROUPS));
        value = {16'(16384 + below(scenario_random, 8192) - 4096), 16'(below(scenario_random, 8192) - 4096)};
        queue_write(1'b0, {2'b10, 3'(line), 7'(group)}, value);
      end
      queue_write(1'b0, {2'b11, 3'(line), 7'(below(scenario_random, GROUPS))}, draw(scenario_random));
    end
    queue_write(1'b1, {2'b10, 3'(below(scenario_random, LINES)), 7'd0}, 32'h2000_1000);
  endtask

  // REPLAY OF A CASE
  // Partition p of the case: its own accesses with hops 0, accesses for the
  // partitions below with the hops to reach them, broadcasts, and the top's
  // WINDOW and tone table. The top's loop is not run. Background traffic is
  // reads and passed-on writes only, so that the case stays as written.
  logic [47:0] case_regs [4096];
  logic [31:0] case_plan [64];
  logic [31:0] case_sums [512];

  task automatic replay(string name);
    string folder;
    int    symbols;
    int    matching;
    logic  loop_on;
    logic [15:0] address;
    logic [31:0] data;
    request_t request;

    folder = {cases_dir, "/", name};
    partition = below(scenario_random, 4);
    foreach (case_regs[index]) case_regs[index] = '1;
    foreach (case_plan[index]) case_plan[index] = '1;
    foreach (case_sums[index]) case_sums[index] = '1;
    $readmemh({folder, "/regs.hex"}, case_regs);
    $readmemh({folder, "/plan.hex"}, case_plan);
    $readmemh({folder, "/expect_sum.hex"}, case_sums);
    case_input[SYMBOL_BEATS - 1] = 32'hdead_beef;
    $readmemh($sformatf("%s/x_p%0d.hex", folder, partition), case_input);
    if (case_regs[0] === 48'hffff_ffff_ffff || case_plan[0] === 32'hffff_ffff || case_input[SYMBOL_BEATS - 1] === 32'hdead_beef) begin
      $display("LOCKSTEP FAIL case %s could not be read from %s", name, folder);
      $finish;
    end
    have_case_input = 1'b1;
    phase_name = $sformatf("replay %s on partition %0d", name, partition);
    $display("LOCKSTEP %s", phase_name);

    replaying = 1'b1;
    sync_delay = 2 + partition;
    core_reset_now();
    loop_on = 1'b0;
    for (int index = 0; case_regs[index] !== 48'hffff_ffff_ffff; index++) begin
      address = case_regs[index][47:32];
      data = case_regs[index][31:0];
      if (address == 16'h0001) loop_on = data[0];
      request.write = 1'b1;
      request.data = data;
      request.bcast = 1'b0;
      request.hops = 2'd0;
      request.addr = address[11:0];
      if (address == 16'h0002) begin
        request.bcast = 1'b1;
        request.addr = 12'h008;
        window = int'(data[2:0]);
        script_queue.push_back(request);
      end else if (address[15:8] == 8'h10) begin
        tone_table[address[7:0]] = data;
        if (address[7:0] == 8'd0) begin
          request.bcast = 1'b1;
          request.addr = 12'h006;
          script_queue.push_back(request);
        end
      end else if (address[15:14] == 2'b01 && int'(address[13:12]) >= partition) begin
        request.hops = 2'(int'(address[13:12]) - partition);
        script_queue.push_back(request);
      end else if (address[15:12] == 4'h8) begin
        request.bcast = 1'b1;
        script_queue.push_back(request);
      end
    end
    wait_for_chain(200000);
    acc_on = 1'b1;
    lms_on = 1'b1;

    symbols = 0;
    symbol_sums = 0;
    output_sum = 32'd0;
    output_count = 0;
    for (int index = 0; case_plan[index] !== 32'hffff_ffff; index++) begin
      if (case_symbols > 0 && symbols >= case_symbols) break;
      next_start_sync = case_plan[index][0];
      symbol(SYMBOL_BEATS, -1, 0);
      symbols++;
      idle(case_plan[index][31:16] == 16'd0 ? LONG_GAP : int'(case_plan[index][31:16]));
    end
    wait_for_chain(8 * SYMBOL_BEATS);
    replaying = 1'b0;

    // Without the top's loop the delays stay as written, so the outputs must
    // be the case's own. This shows that the replay drives what the case says.
    matching = 0;
    for (int index = 0; index < symbols; index++)
      if (index < symbol_sums && replay_sums[index] == case_sums[4 * index + partition]) matching++;
    if (loop_on)
      $display("LOCKSTEP replay %s: %0d of %0d symbol checksums as in the case (loop on, not required)",
               name, matching, symbols);
    else
      $display("LOCKSTEP replay %s: %0d of %0d symbol checksums as in the case", name, matching, symbols);
    if (!loop_on && matching != symbols) begin
      $display("LOCKSTEP FAIL replay %s does not give the case's outputs on partition %0d, seed %0d", name, partition, seed);
      $finish;
    end
  endtask

  task automatic core_reset_now();
    longint resets_before;
    resets_before = resets;
    schedule_reset(cycle);
    while (resets == resets_before) idle(1);
    while (!rst_core_n) idle(1);
    idle(below(scenario_random, 2) == 0 ? below(scenario_random, 40) : INIT_CYCLES);
  endtask

  // RANDOM STREAM
  // Each item starts after a gap, which after a whole good symbol is often
  // shorter than 16 idle cycles. Resets fall in a symbol or on an access.
  task automatic random_item(int item);
    int choice;
    int length;
    int gap;

    if (last_was_full && (item < 12 || below(scenario_random, 2) == 0)) gap = below(scenario_random, 16);
    else if (below(scenario_random, 4) == 0) gap = 16 + below(scenario_random, 3);
    else gap = 16 + below(scenario_random, below(scenario_random, 3) == 0 ? LONG_GAP : 400);
    choice = item < 12 ? item : below(scenario_random, 12);

    // Tones without tin_sym fewer than 16 idle cycles after a whole symbol
    // meet its last correction writes in the macros, and release 1.3 then
    // corrects a tone with the word of an earlier read. The interface defines
    // the short gap for a start only, so this is left out unless asked for.
    if (choice == 6 && last_was_full && gap < 16 && !outside_tail) gap = 16 + below(scenario_random, 3);
    next_start_sync = below(scenario_random, 3) != 0;
    sync_delay = 1 + below(scenario_random, 6);
    phase_name = $sformatf("random item %0d kind %0d", item, choice);
    idle(gap);

    case (choice)
      0, 1: begin
        if (below(scenario_random, 6) == 0) schedule_reset(cycle + 2 + below(scenario_random, SYMBOL_BEATS));
        symbol(SYMBOL_BEATS, -1, 0);
      end
      2: begin
        // A bad start, often right after a whole symbol and in its last group.
        breaks[5]++;
        tones_running = 1'b1;
        if (below(scenario_random, 2) == 0) begin
          length = 32 * 127 + below(scenario_random, 32);
          tone(1'b1, 3'(below(scenario_random, LINES)), 12'(length), sample(0));
          wander(1 + below(scenario_random, 200), length);
        end else begin
          tone(1'b1, 3'(1 + below(scenario_random, LINES - 1)), 12'(below(scenario_random, TONES)), sample(0));
          wander(1 + below(scenario_random, 400), below(scenario_random, TONES));
        end
      end
      3: symbol(1 + below(scenario_random, below(scenario_random, 2) == 0 ? 300 : SYMBOL_BEATS), -1, 0);
      4, 5: begin
        length = 1 + below(scenario_random, below(scenario_random, 2) == 0 ? 600 : SYMBOL_BEATS);
        symbol(length + 64, length, below(scenario_random, 4));
        if (below(scenario_random, 2) == 0) wander(below(scenario_random, 400), below(scenario_random, TONES));
      end
      6: begin
        breaks[4]++;
        tones_running = 1'b1;
        wander(1 + below(scenario_random, 100), below(scenario_random, TONES));
      end
      7: begin
        reset_on_access = 1'b1;
        symbol(1 + below(scenario_random, SYMBOL_BEATS / 4), -1, 0);
        idle(200 + below(scenario_random, 2000));
        reset_on_access = 1'b0;
      end
      8: begin
        schedule_reset(cycle + 2 + below(scenario_random, 300));
        symbol(SYMBOL_BEATS / 8, -1, 0);
      end
      9: begin
        // A short symbol then a write to a held correction in the gap.
        symbol(1 + below(scenario_random, 64), -1, 0);
        idle(20);
        queue_write(1'b0, {2'b10, 3'(below(scenario_random, LINES)), 7'd0}, draw(scenario_random));
        queue_write(1'b0, {2'b10, 3'(below(scenario_random, LINES)), 7'd1}, draw(scenario_random));
        wait_for_chain(4000);
        next_start_sync = 1'b0;
        idle(20);
        symbol(1 + below(scenario_random, 600), -1, 0);
      end
      10: configure();
      default: begin
        idle(below(scenario_random, 3000));
        symbol(SYMBOL_BEATS, -1, 0);
      end
    endcase
  endtask

  // MAIN
  initial begin
    string  list;
    string  name;
    longint start;
    longint resets_before;
    int     item;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("cases_dir=%s", cases_dir));
    void'($value$plusargs("case_symbols=%d", case_symbols));
    void'($value$plusargs("reference=%s", reference_name));
    void'($value$plusargs("candidate=%s", candidate_name));
    if ($test$plusargs("no_coverage")) require_coverage = 1'b0;
    if ($test$plusargs("outside_tail")) outside_tail = 1'b1;
    if (cases == "none") cases = "";
    scenario_random = stream_seed(seed, 0);
    chain_random = stream_seed(seed, 1);
    reset_random = stream_seed(seed, 2);
    chain_noise = stream_seed(seed, 3);
    tone_noise = stream_seed(seed, 4);
    foreach (coverage[kind, hops, index, phase]) coverage[kind][hops][index][phase] = 0;
    foreach (register_hits[kind, address]) register_hits[kind][address] = 0;
    foreach (breaks[kind]) breaks[kind] = 0;
    foreach (tone_table[word]) tone_table[word] = 32'd0;
    $display("LOCKSTEP seed %0d, release %s against release %s", seed, candidate_name, reference_name);

    // POWER-ON
    // Every mapped register and a bank word of each line is read, and a
    // whole symbol runs on the values that the power-on reset left. The
    // background traffic stays at reads until then.
    phase_name = "power-on";
    while (!powered_up) idle(1);
    idle(INIT_CYCLES);
    for (int address = 0; address < 40; address++)
      if (class_of(12'(address)) != 4) queue_read(12'(address));
    for (int line = 0; line < LINES; line++) begin
      queue_read({2'b10, 3'(line), 7'(below(scenario_random, GROUPS))});
      queue_read({2'b11, 3'(line), 7'(below(scenario_random, GROUPS))});
    end
    wait_for_chain(20000);
    next_start_sync = 1'b0;
    symbol(SYMBOL_BEATS, -1, 0);
    idle(100);
    background_writes = 1'b1;

    // REPLAY
    list = cases;
    while (list.len() > 0) begin
      int comma;
      comma = 0;
      while (comma < list.len() && list[comma] != ",") comma++;
      name = list.substr(0, comma - 1);
      list = comma < list.len() ? list.substr(comma + 1, list.len() - 1) : "";
      replay(name);
    end

    // RANDOM
    phase_name = "random start";
    $display("LOCKSTEP random stream of %0d cycles", random_cycles);
    core_reset_now();
    configure();
    wait_for_chain(20000);
    start = cycle;
    item = 0;
    while (cycle - start < random_cycles) begin
      resets_before = resets;
      random_item(item);
      item++;
      if (resets != resets_before) begin
        while (!rst_core_n) idle(1);
        configure();
      end
    end
    tones_running = 1'b0;
    idle(200);
    background_rate = 1 << 30;
    wait_for_chain(8 * SYMBOL_BEATS);
    idle(100);
    report();
    $finish;
  end

  // SUMMARY
  task automatic report();
    int covered;
    int bin_count;
    string missing;
    covered = 0;
    bin_count = 0;
    missing = "";
    foreach (coverage[kind, hops, index, phase]) begin
      bin_count++;
      if (coverage[kind][hops][index][phase] > 0) covered++;
      else if (missing == "")
        missing = $sformatf("%s with hops %0d to %s %s", kind_name(kind), hops, class_name(index),
                            phase_place(phase));
    end
    $display("LOCKSTEP cycles %0d, tones out %0d, starts %0d, whole symbols %0d, sync codes %0d, update windows %0d",
             cycle, tones_out, starts, full_symbols, sync_codes, update_windows);
    $display("LOCKSTEP short gaps %0d, G = 15 down to 0 seen %b", short_gaps, short_gaps_seen);
    foreach (breaks[kind]) $display("LOCKSTEP breaks by %s: %0d", break_name(kind), breaks[kind]);
    $display("LOCKSTEP answers %0d own and %0d passed, %0d requests lost in reset, broadcasts %0d, chain bins %0d of %0d",
             answers_own, answers_passed, answers_lost, broadcasts, covered, bin_count);
    $display("LOCKSTEP resets %0d, in a symbol %0d, on an access %0d, accesses right after a reset %0d",
             resets, resets_in_symbol, resets_in_access, first_accesses);
    if (undefined_cycles > 0)
      $display("LOCKSTEP cycles where only undefined bits differ: %0d (first at %s)", undefined_cycles, undefined_first);
    else
      $display("LOCKSTEP cycles where only undefined bits differ: 0");
    foreach (register_hits[kind, address])
      if (class_of(12'(address)) != 4 && register_hits[kind][address] == 0 && missing == "")
        missing = $sformatf("%s of register 0x%03h", kind_name(kind), address);
    if (require_coverage) begin
      if (tones_out == 0 || full_symbols == 0 || sync_codes == 0 || update_windows == 0) begin
        $display("LOCKSTEP FAIL coverage: no tone, whole symbol, sync code or update window was driven");
        return;
      end
      if (missing != "") begin
        $display("LOCKSTEP FAIL coverage: no %s", missing);
        return;
      end
      if (resets_in_symbol == 0 || resets_in_access == 0 || first_accesses == 0) begin
        $display("LOCKSTEP FAIL coverage: a reset in a symbol, on an access or an access right after it is missing");
        return;
      end
      if (short_gaps == 0 || breaks[0] == 0 || breaks[1] == 0 || breaks[2] == 0 || breaks[3] == 0
          || breaks[4] == 0 || breaks[5] == 0) begin
        $display("LOCKSTEP FAIL coverage: a short gap or a kind of break is missing");
        return;
      end
    end
    $display("LOCKSTEP PASS");
  endtask

endmodule
