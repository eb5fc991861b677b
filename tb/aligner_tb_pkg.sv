package aligner_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TONES  = 4096;
  localparam int GROUPS = 128;
  localparam int LATENCY = 12;


  // RING FRAME FIELDS
  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESP  = 2'd2;
  localparam logic [1:0] KIND_NONE  = 2'd3;

  localparam logic [1:0] STATUS_DONE  = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY  = 2'd2;

  // TOP REGISTERS
  localparam int REG_ID         = 'h000;
  localparam int REG_TOP_CTRL   = 'h001;
  localparam int REG_WINDOW     = 'h002;
  localparam int REG_LOOP_PILOT = 'h003;
  localparam int REG_PILOT_REF  = 'h004;
  localparam int REG_LOOP_GAIN  = 'h005;
  localparam int REG_LINE_EN    = 'h006;
  localparam int REG_NCO_ACC    = 'h007;
  localparam int REG_SYMBOLS    = 'h008;
  localparam int REG_SYNCS      = 'h009;
  localparam int REG_TOP_STATUS = 'h00A;
  localparam int REG_NCO_COUNT  = 'h00B;

  // PARTITION REGISTERS
  localparam int PREG_CTRL        = 'h000;
  localparam int PREG_STEP        = 'h001;
  localparam int PREG_AMP         = 'h002;
  localparam int PREG_PILOT_TONE  = 'h003;
  localparam int PREG_STATUS      = 'h004;
  localparam int PREG_PILOT_FRESH = 'h005;
  localparam int PREG_TT_WORD0    = 'h006;
  localparam int PREG_TT_NEXT     = 'h007;
  localparam int PREG_WINDOW      = 'h008;
  localparam int PREG_DELAY_PEND  = 'h010;
  localparam int PREG_DELAY_ACT   = 'h018;
  localparam int PREG_PILOT       = 'h020;
  localparam int PREG_C           = 'h800;
  localparam int PREG_ESUM        = 'hC00;

  function automatic int part_addr(int p, int dn_addr);
    return 'h4000 + (p << 12) + dn_addr;
  endfunction

  function automatic longint sat(longint x, int bits);
    longint hi = (64'sd1 <<< (bits - 1)) - 1;
    longint lo = -(64'sd1 <<< (bits - 1));
    if (x > hi) return hi;
    if (x < lo) return lo;
    return x;
  endfunction

  function automatic int sgn(int x);
    return (x > 0) ? 1 : (x < 0) ? -1 : 0;
  endfunction

  function automatic int sext(longint x, int bits);
    longint m = (64'sd1 <<< bits) - 1;
    longint v = x & m;
    if (v >= (64'sd1 <<< (bits - 1))) v = v - (64'sd1 <<< bits);
    return int'(v);
  endfunction

  // QUARTER-WAVE TABLE
  function automatic int sine_entry(int i);
    real v = 32767.0 * $sin((2.0 * i + 1.0) * 3.14159265358979323846 / 1024.0);
    return $rtoi(v + 0.5);
  endfunction

  function automatic void cmul_round(input int a_re, input int a_im, input int b_re, input int b_im,
                                     input int shift, output int r_re, output int r_im);
    longint half = 64'sd1 <<< (shift - 1);
    longint p_re = longint'(a_re) * b_re - longint'(a_im) * b_im;
    longint p_im = longint'(a_re) * b_im + longint'(a_im) * b_re;
    r_re = int'(sat((p_re + half) >>> shift, 16));
    r_im = int'(sat((p_im + half) >>> shift, 16));
  endfunction

  // REFERENCE POINT SIGNS
  function automatic int ref_re(int code);
    return (code == 0 || code == 3) ? 1 : -1;
  endfunction

  function automatic int ref_im(int code);
    return (code < 2) ? 1 : -1;
  endfunction

  function automatic int error_term(int s, int limit);
    longint t = (longint'(s) + 7 + (s >= 0 ? 1 : 0)) >>> 4;
    if (t > limit) return limit;
    if (t < -limit) return -limit;
    return int'(t);
  endfunction

  function automatic logic [31:0] checksum_step(logic [31:0] chk, int y_re, int y_im);
    return {chk[30:0], chk[31]} ^ {y_re[15:0], y_im[15:0]};
  endfunction

  function automatic logic [31:0] pack_pair(int a, int b);
    return {a[15:0], b[15:0]};
  endfunction

  function automatic logic [31:0] hash32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

endpackage
