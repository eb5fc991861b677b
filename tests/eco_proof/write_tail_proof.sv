// Input stage and pipeline control of one partition, with the c16 tag property.
module write_tail_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        tin_valid,
  input  logic        tin_sym,
  input  logic [2:0]  tin_line,
  input  logic [11:0] tin_tone,
  input  logic [15:0] tin_re,
  input  logic [15:0] tin_im,

  input  logic [1:0]  quadrant_c1,
  input  logic [1:0]  u_sign_c8,
  input  logic [2:0]  sync_pending,
  input  logic        acc_en,
  input  logic        lms_en
);

  logic        in_valid;
  logic        in_sym;
  logic [2:0]  in_line;
  logic [11:0] in_tone;
  logic        kill_symbol;
  logic        symbol_tag;
  logic        tone_tag;
  logic        tone_write_ok;
  logic        write_tail;

  // DESIGN
  // Release 1.0 has no write_tail port. The proof's fault run reads that RTL
  // with ECO_RELEASE_RTL defined.
  part_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_done     (init_done),
`ifndef ECO_RELEASE_RTL
    .write_tail    (write_tail),
`endif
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
    .in_re         (),
    .in_im         (),
    .symbol_start  (),
    .break_seen    (),
    .kill_symbol   (kill_symbol),
    .symbol_tag    (symbol_tag),
    .tone_tag      (tone_tag),
    .tone_write_ok (tone_write_ok)
  );

  // The line and tone registers of c13 to c18 run on the error banks' gated
  // clock. They are clocked by clk here, which is sound because the property
  // does not depend on them.
  pipe_control u_pipe_control (
    .clk           (clk),
    .error_clk     (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_sym        (in_sym),
    .in_line       (in_line),
    .in_tone       (in_tone),
    .tone_tag      (tone_tag),
    .tone_write_ok (tone_write_ok),
    .symbol_tag    (symbol_tag),
    .kill_symbol   (kill_symbol),
`ifndef ECO_RELEASE_RTL
    .write_tail    (write_tail),
`endif
    .quadrant_c1   (quadrant_c1),
    .u_sign_c8     (u_sign_c8),
    .sync_pending  (sync_pending),
    .acc_en        (acc_en),
    .lms_en        (lms_en),
    .take_class    (),
    .valid         (),
    .line          (),
    .tone          (),
    .quadrant      (),
    .u_sign        (),
    .acc           (),
    .zero_base     (),
    .lms           (),
    .error_write   (),
    .coef_write    (),
    .busy          (),
    .error_active  ()
  );

  // RESET IN THE FIRST CYCLE
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // NO STALE WRITING TONE IN C16
  always_comb begin
    if (u_pipe_control.write_ok[16]) begin
      assert (u_pipe_control.tag[16] == symbol_tag);
    end
  end

  // START MEETS A WRITING TONE IN C16
  always_comb begin
    cover (in_valid & in_sym & u_pipe_control.write_ok[16]);
  end

endmodule
