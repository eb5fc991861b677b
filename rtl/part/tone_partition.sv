// One partition of the symbol aligner, from tone input to tone output.
module tone_partition #(
  parameter int LINES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        tin_valid,
  input  logic        tin_sym,
  input  logic [2:0]  tin_line,
  input  logic [11:0] tin_tone,
  input  logic [15:0] tin_re,
  input  logic [15:0] tin_im,

  output logic        tout_valid,
  output logic [2:0]  tout_line,
  output logic [11:0] tout_tone,
  output logic [15:0] tout_re,
  output logic [15:0] tout_im,

  input  logic        dn_valid_in,
  input  logic        dn_write_in,
  input  logic        dn_bcast_in,
  input  logic [1:0]  dn_hops_in,
  input  logic [11:0] dn_addr_in,
  input  logic [31:0] dn_wdata_in,
  input  logic [2:0]  dn_sync_in,
  output logic        dn_valid_out,
  output logic        dn_write_out,
  output logic        dn_bcast_out,
  output logic [1:0]  dn_hops_out,
  output logic [11:0] dn_addr_out,
  output logic [31:0] dn_wdata_out,
  output logic [2:0]  dn_sync_out,

  input  logic        up_valid_in,
  input  logic [31:0] up_rdata_in,
  output logic        up_valid_out,
  output logic [31:0] up_rdata_out,

  output logic        pos_valid,
  output logic        pos_sym,
  output logic [11:0] pos_tone
);

  localparam logic [31:0] COEF_ONE = {16'sd16384, 16'sd0};

  logic clk;
  logic rst_n;
  logic error_clk;
  logic coef_clk;

  assign clk = clk_core;

  // The chains are stitched by the flow after synthesis.
  assign scan_out = 8'd0;

  // RESET
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // INPUT STAGE
  logic               init_done;
  logic               in_valid;
  logic               in_sym;
  logic [2:0]         in_line;
  logic [11:0]        in_tone;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic               symbol_start;
  logic               break_seen;
  logic               kill_symbol;
  logic               symbol_tag;
  logic               tone_tag;
  logic               tone_write_ok;

  part_input #(
    .LINES (LINES)
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_done     (init_done),
    .tin_valid     (tin_valid),
    .tin_sym       (tin_sym),
    .tin_line      (tin_line),
    .tin_tone      (tin_tone),
    .tin_re        (tin_re),
    .tin_im        (tin_im),
    .in_valid      (in_valid),
    .in_sym        (in_sym),
    .in_line       (in_line),
    .in_tone       (in_tone),
    .in_re         (in_re),
    .in_im         (in_im),
    .symbol_start  (symbol_start),
    .break_seen    (break_seen),
    .kill_symbol   (kill_symbol),
    .symbol_tag    (symbol_tag),
    .tone_tag      (tone_tag),
    .tone_write_ok (tone_write_ok)
  );

  assign pos_valid = in_valid;
  assign pos_sym = in_sym;
  assign pos_tone = in_tone;

  // REGISTER ACCESS
  logic        reg_write;
  logic        reg_read;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        acc_en;
  logic        lms_en;
  logic [3:0]  step;
  logic [14:0] amplitude;
  logic [2:0]  window;
  logic [11:0] pilot_tone;
  logic [31:0] word_first;
  logic [31:0] word_next;
  logic [23:0] delay_pending [LINES];
  logic [23:0] delay_active [LINES];
  logic [23:0] delay_c0;
  logic [31:0] pilot [LINES];
  logic [LINES-1:0] pilot_fresh;

  // REFERENCE QUADRANT
  logic [1:0] quadrant_c1;

  ref_words u_ref_words (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .word_first (word_first),
    .word_next  (word_next),
    .in_valid   (in_valid),
    .in_line    (in_line),
    .in_tone    (in_tone),
    .quadrant   (quadrant_c1)
  );

  // DELAYS
  delay_regs #(
    .LINES (LINES)
  ) u_delay_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .symbol_start (symbol_start),
    .tin_line     (tin_line),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .pending      (delay_pending),
    .active       (delay_active),
    .delay_c0     (delay_c0)
  );

  // PIPELINE CONTROL
  logic        valid [0:12];
  logic [2:0]  line [0:18];
  logic [11:0] tone [0:18];
  logic [1:0]  quadrant [1:12];
  logic [1:0]  u_negative [8:12];
  logic        acc [8:16];
  logic        zero_base [8:15];
  logic        lms [8:18];
  logic        error_write;
  logic        coef_write;
  logic        busy;
  logic        error_active;
  logic        take_class;
  logic [2:0]  sync_pending;
  logic [1:0]  u_negative_c8;

  pipe_control u_pipe_control (
    .clk           (clk),
    .error_clk     (error_clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_sym        (in_sym),
    .in_line       (in_line),
    .in_tone       (in_tone),
    .tone_tag      (tone_tag),
    .tone_write_ok (tone_write_ok),
    .symbol_tag    (symbol_tag),
    .kill_symbol   (kill_symbol),
    .quadrant_c1   (quadrant_c1),
    .u_sign_c8     (u_negative_c8),
    .sync_pending  (sync_pending),
    .acc_en        (acc_en),
    .lms_en        (lms_en),
    .take_class    (take_class),
    .valid         (valid),
    .line          (line),
    .tone          (tone),
    .quadrant      (quadrant),
    .u_sign        (u_negative),
    .acc           (acc),
    .zero_base     (zero_base),
    .lms           (lms),
    .error_write   (error_write),
    .coef_write    (coef_write),
    .busy          (busy),
    .error_active  (error_active)
  );

  // ROTATION
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [16:0] w_sum;

  rotation_gen u_rotation (
    .clk      (clk),
    .tone_c0  (in_tone),
    .delay_c0 (delay_c0),
    .w_re     (w_re),
    .w_im     (w_im),
    .w_sum    (w_sum)
  );

  // The input waits beside the rotation generator.
  logic signed [15:0] x_re [1:4];
  logic signed [15:0] x_im [1:4];
  logic signed [16:0] x_sum;

  always_ff @(posedge clk) begin
    x_re[1] <= in_re;
    x_im[1] <= in_im;
    for (int s = 2; s <= 4; s++) begin
      x_re[s] <= x_re[s-1];
      x_im[s] <= x_im[s-1];
    end
    x_sum <= 17'(x_re[3]) + 17'(x_im[3]);
  end

  // ROTATED INPUT
  logic signed [15:0] u_re;
  logic signed [15:0] u_im;
  logic signed [16:0] u_sum;
  logic signed [15:0] u_next_re;
  logic signed [15:0] u_next_im;

  complex_mult #(
    .SHIFT (15)
  ) u_rotate (
    .clk     (clk),
    .a_re    (x_re[4]),
    .a_im    (x_im[4]),
    .a_sum   (x_sum),
    .b_re    (w_re),
    .b_im    (w_im),
    .b_sum   (w_sum),
    .next_re (u_next_re),
    .next_im (u_next_im),
    .p_re    (u_re),
    .p_im    (u_im),
    .p_sum   (u_sum)
  );

  assign u_negative_c8 = {u_re[15], u_im[15]};

  // CORRECTION
  logic [63:0] coef_raw [2];
  logic [63:0] coef_word;
  logic [31:0] coef_c8;
  logic [31:0] coef_half;
  logic signed [16:0] coef_sum_c8;
  logic signed [16:0] y_sum;
  logic [31:0] coef [9:12];
  logic signed [15:0] y_next_re;
  logic signed [15:0] y_next_im;

  assign coef_word = coef_raw[line[7][0]];

  assign coef_half = tone[7][5] ? coef_word[63:32] : coef_word[31:0];

  always_ff @(posedge coef_clk) begin
    coef_c8 <= coef_half;
    coef_sum_c8 <= 17'(signed'(coef_half[31:16])) + 17'(signed'(coef_half[15:0]));
  end

  always_ff @(posedge clk) begin
    coef[9] <= coef_c8;
    for (int s = 10; s <= 12; s++) begin
      coef[s] <= coef[s-1];
    end
  end

  // The last stage of the correction multiply is the output register.
  complex_mult #(
    .SHIFT (14)
  ) u_correct (
    .clk     (clk),
    .a_re    (u_re),
    .a_im    (u_im),
    .a_sum   (u_sum),
    .b_re    (coef_c8[31:16]),
    .b_im    (coef_c8[15:0]),
    .b_sum   (coef_sum_c8),
    .next_re (y_next_re),
    .next_im (y_next_im),
    .p_re    (tout_re),
    .p_im    (tout_im),
    .p_sum   (y_sum)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tout_valid <= 1'b0;
    end else begin
      tout_valid <= valid[11];
    end
  end

  always_ff @(posedge clk) begin
    tout_line <= line[11];
    tout_tone <= tone[11];
  end

  // PILOT
  pilot_capture #(
    .LINES (LINES)
  ) u_pilot (
    .clk        (clk),
    .rst_n      (rst_n),
    .pilot_tone (pilot_tone),
    .valid_c11  (valid[11]),
    .line_c11   (line[11]),
    .tone_c11   (tone[11]),
    .y_re       (y_next_re),
    .y_im       (y_next_im),
    .read       (reg_read & (reg_addr[11:3] == 9'h004)),
    .read_line  (reg_addr[2:0]),
    .pilot      (pilot),
    .fresh      (pilot_fresh)
  );

  // ACCUMULATOR AND UPDATER
  logic [63:0] error_raw [2];
  logic [31:0] sum_word;
  logic [1:0]  sum_negative;
  logic [1:0]  sum_zero;
  logic [31:0] coef_update;

  error_accum u_error_accum (
    .error_clk     (error_clk),
    .y_re          (tout_re),
    .y_im          (tout_im),
    .quadrant      (quadrant[12]),
    .u_negative    (u_negative[12]),
    .amplitude     (amplitude),
    .window        (window),
    .raw           (error_raw),
    .line_c15      (line[15]),
    .tone_c15      (tone[15]),
    .zero_base_c15 (zero_base[15]),
    .clear_c15     (lms[15]),
    .sum_word      (sum_word),
    .sum_negative  (sum_negative),
    .sum_zero      (sum_zero)
  );

  lms_update u_lms_update (
    .error_clk    (error_clk),
    .coef_c12     (coef[12]),
    .sum_negative (sum_negative),
    .sum_zero     (sum_zero),
    .step         (step),
    .coef_word    (coef_update)
  );

  // BANKS
  // Edges are counted from the input edge of a tone. Lines alternate between
  // the two macros of a pair, so a macro sees a tone access at most every
  // other edge, and each write lands an odd number of edges after the read
  // of its own tone, in a slot that no read uses.
  //
  //   pair          read  read data  write  offset
  //   coefficient     6       7        19     13
  //   error sum      14      15        17      3
  //
  // The sum written at 17 is read back by the same line's next tone at
  // 14 + LINES. Across a symbol boundary the slots hold only when the next
  // symbol starts at least 13 idle cycles after the last tone, which the
  // tone stream gives with room to spare.
  logic        aux_coef;
  logic        aux_error;
  logic [1:0]  aux_banks;
  logic        aux_write;
  logic        aux_init;
  logic [7:0]  aux_word;
  logic        aux_half;
  logic [31:0] aux_data;

  bank_pair #(
    .INIT_ENTRY (COEF_ONE)
  ) u_coef_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .activity    (valid[7]),
    .gated_clk   (coef_clk),
    .read_valid  (valid[5]),
    .read_line   (line[5]),
    .read_tone   (tone[5]),
    .write_valid (coef_write),
    .write_line  (line[18]),
    .write_tone  (tone[18]),
    .write_data  (coef_update),
    .aux_valid   (aux_coef),
    .aux_banks   (aux_banks),
    .aux_write   (aux_write),
    .aux_init    (aux_init),
    .aux_word    (aux_word),
    .aux_half    (aux_half),
    .aux_data    (aux_data),
    .raw         (coef_raw)
  );

  bank_pair #(
    .INIT_ENTRY (32'd0)
  ) u_error_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .activity    (error_active),
    .gated_clk   (error_clk),
    .read_valid  (acc[13]),
    .read_line   (line[13]),
    .read_tone   (tone[13]),
    .write_valid (error_write),
    .write_line  (line[16]),
    .write_tone  (tone[16]),
    .write_data  (sum_word),
    .aux_valid   (aux_error),
    .aux_banks   (aux_banks),
    .aux_write   (aux_write),
    .aux_init    (aux_init),
    .aux_word    (aux_word),
    .aux_half    (aux_half),
    .aux_data    (aux_data),
    .raw         (error_raw)
  );

  // CHAIN
  logic        bank_ready;
  logic        bank_request;
  logic        bank_write;
  logic        bank_answer;
  logic [11:0] bank_addr;
  logic [31:0] bank_wdata;
  logic        bank_done;
  logic [31:0] bank_rdata;

  bank_access u_bank_access (
    .clk            (clk),
    .rst_n          (rst_n),
    .pipeline_busy  (busy),
    .init_done      (init_done),
    .bank_ready     (bank_ready),
    .request        (bank_request),
    .request_write  (bank_write),
    .request_answer (bank_answer),
    .request_addr   (bank_addr),
    .request_wdata  (bank_wdata),
    .done           (bank_done),
    .rdata          (bank_rdata),
    .aux_coef       (aux_coef),
    .aux_error      (aux_error),
    .aux_banks      (aux_banks),
    .aux_write      (aux_write),
    .aux_init       (aux_init),
    .aux_word       (aux_word),
    .aux_half       (aux_half),
    .aux_data       (aux_data),
    .coef_raw       (coef_raw),
    .error_raw      (error_raw)
  );

  chain_node #(
    .LINES (LINES)
  ) u_chain (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_done     (init_done),
    .dn_valid_in   (dn_valid_in),
    .dn_write_in   (dn_write_in),
    .dn_bcast_in   (dn_bcast_in),
    .dn_hops_in    (dn_hops_in),
    .dn_addr_in    (dn_addr_in),
    .dn_wdata_in   (dn_wdata_in),
    .dn_sync_in    (dn_sync_in),
    .dn_valid_out  (dn_valid_out),
    .dn_write_out  (dn_write_out),
    .dn_bcast_out  (dn_bcast_out),
    .dn_hops_out   (dn_hops_out),
    .dn_addr_out   (dn_addr_out),
    .dn_wdata_out  (dn_wdata_out),
    .dn_sync_out   (dn_sync_out),
    .up_valid_in   (up_valid_in),
    .up_rdata_in   (up_rdata_in),
    .up_valid_out  (up_valid_out),
    .up_rdata_out  (up_rdata_out),
    .take_class    (take_class),
    .sync_pending  (sync_pending),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .bank_ready    (bank_ready),
    .bank_request  (bank_request),
    .bank_write    (bank_write),
    .bank_answer   (bank_answer),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_done     (bank_done),
    .bank_rdata    (bank_rdata)
  );

  // REGISTERS
  part_regs #(
    .LINES (LINES)
  ) u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .init_done     (init_done),
    .break_seen    (break_seen),
    .word_first    (word_first),
    .word_next     (word_next),
    .delay_pending (delay_pending),
    .delay_active  (delay_active),
    .pilot         (pilot),
    .pilot_fresh   (pilot_fresh),
    .acc_en        (acc_en),
    .lms_en        (lms_en),
    .step          (step),
    .amplitude     (amplitude),
    .pilot_tone    (pilot_tone),
    .window        (window)
  );

endmodule
