// Error term and saturating sum of the sync-symbol accumulator.
module error_accum (
  input  logic               error_clk,
  input  logic signed [15:0] y_re,          // c12
  input  logic signed [15:0] y_im,
  input  logic [1:0]         quadrant,      // c12
  input  logic [1:0]         u_negative,    // c12, {re, im}
  input  logic [14:0]        amplitude,
  input  logic [2:0]         window,

  input  logic [63:0]        raw [2],       // c15
  input  logic [2:0]         line_c15,
  input  logic [11:0]        tone_c15,
  input  logic               zero_base_c15,
  input  logic               clear_c15,

  output logic [31:0]        sum_word,      // c16, {re, im}
  output logic [1:0]         sum_negative,  // c16, {re, im}
  output logic [1:0]         sum_zero
);

  // ERROR FROM THE REFERENCE
  logic signed [16:0] error_re;
  logic signed [16:0] error_im;
  logic [1:0]         u_negative_c13;
  logic signed [16:0] reference;

  assign reference = signed'({2'b00, amplitude});

  always_ff @(posedge error_clk) begin
    error_re <= (quadrant[0] ^ quadrant[1]) ? 17'(y_re) + reference : 17'(y_re) - reference;
    error_im <= quadrant[1] ? 17'(y_im) + reference : 17'(y_im) - reference;
    u_negative_c13 <= u_negative;
  end

  // TERM ALONG THE SIGNS OF U
  logic signed [17:0] term_re;
  logic signed [17:0] term_im;
  logic signed [17:0] along_re;
  logic signed [17:0] along_im;
  logic signed [17:0] across_re;
  logic signed [17:0] across_im;

  assign along_re = u_negative_c13[1] ? -18'(error_re) : 18'(error_re);
  assign along_im = u_negative_c13[0] ? -18'(error_im) : 18'(error_im);
  assign across_re = u_negative_c13[0] ? -18'(error_re) : 18'(error_re);
  assign across_im = u_negative_c13[1] ? -18'(error_im) : 18'(error_im);

  always_ff @(posedge error_clk) begin
    term_re <= along_re + along_im;
    term_im <= across_im - across_re;
  end

  // ROUNDED AND CLIPPED TERM
  // The clip to 1023 >> W keeps a whole window of 32 x 2^W terms within the
  // 16-bit sum, so the sum's sign is exact at every W.
  logic signed [11:0] step_re;
  logic signed [11:0] step_im;
  logic signed [11:0] limit;

  assign limit = signed'({2'b00, 10'(10'h3ff >> window)});

  always_ff @(posedge error_clk) begin
    step_re <= round_term(term_re, limit);
    step_im <= round_term(term_im, limit);
  end

  // SUM
  logic [63:0] raw_word;
  logic [31:0] base;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;

  assign raw_word = raw[line_c15[0]];
  assign base = zero_base_c15 ? 32'd0 : (tone_c15[5] ? raw_word[63:32] : raw_word[31:0]);
  assign sum_re = add_saturate(base[31:16], step_re);
  assign sum_im = add_saturate(base[15:0], step_im);

  always_ff @(posedge error_clk) begin
    sum_word <= clear_c15 ? 32'd0 : {sum_re, sum_im};
    sum_negative <= {sum_re[15], sum_im[15]};
    sum_zero <= {sum_re == 16'sd0, sum_im == 16'sd0};
  end

  function automatic logic signed [11:0] round_term(input logic signed [17:0] term,
                                                    input logic signed [11:0] bound);
    logic signed [18:0] biased;
    logic signed [14:0] scaled;
    biased = 19'(term) + (term[17] ? 19'sd7 : 19'sd8);
    scaled = 15'(biased >>> 4);
    if (scaled > 15'(bound)) begin
      return bound;
    end else if (scaled < -15'(bound)) begin
      return -bound;
    end
    return scaled[11:0];
  endfunction

  function automatic logic signed [15:0] add_saturate(input logic signed [15:0] sum,
                                                      input logic signed [11:0] step);
    logic signed [16:0] total;
    total = 17'(sum) + 17'(step);
    if (total > 17'sd32767) begin
      return 16'sd32767;
    end else if (total < -17'sd32768) begin
      return -16'sd32768;
    end
    return total[15:0];
  endfunction

endmodule
