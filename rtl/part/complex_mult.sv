// Complex 16 x 16 multiply with rounding and saturation, four stages.
module complex_mult #(
  parameter int SHIFT = 15
) (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [16:0] a_sum,    // a_re + a_im
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [16:0] b_sum,    // b_re + b_im
  output logic signed [15:0] next_re,  // value that p_re takes at the next edge
  output logic signed [15:0] next_im,
  output logic signed [15:0] p_re,
  output logic signed [15:0] p_im,
  output logic signed [16:0] p_sum     // p_re + p_im
);

  localparam logic signed [34:0] ROUND = 35'sd1 <<< (SHIFT - 1);

  // SLICE PRODUCTS
  // Three real products replace four: the imaginary part is
  // (a_re + a_im)(b_re + b_im) - a_re b_re - a_im b_im. The operand sums
  // come from the stage before. The second operand of each product is cut
  // into slices of six bits so that one stage holds only a 17 x 7 array.
  logic signed [22:0] re_low;
  logic signed [22:0] re_mid;
  logic signed [19:0] re_high;
  logic signed [22:0] im_low;
  logic signed [22:0] im_mid;
  logic signed [19:0] im_high;
  logic signed [23:0] sum_low;
  logic signed [23:0] sum_mid;
  logic signed [21:0] sum_high;

  always_ff @(posedge clk) begin
    re_low <= a_re * signed'({1'b0, b_re[5:0]});
    re_mid <= a_re * signed'({1'b0, b_re[11:6]});
    re_high <= a_re * signed'(b_re[15:12]);
    im_low <= a_im * signed'({1'b0, b_im[5:0]});
    im_mid <= a_im * signed'({1'b0, b_im[11:6]});
    im_high <= a_im * signed'(b_im[15:12]);
    sum_low <= a_sum * signed'({1'b0, b_sum[5:0]});
    sum_mid <= a_sum * signed'({1'b0, b_sum[11:6]});
    sum_high <= a_sum * signed'(b_sum[16:12]);
  end

  // PRODUCTS
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [33:0] product_sum;

  always_ff @(posedge clk) begin
    product_re <= (32'(re_high) <<< 12) + (32'(re_mid) <<< 6) + 32'(re_low);
    product_im <= (32'(im_high) <<< 12) + (32'(im_mid) <<< 6) + 32'(im_low);
    product_sum <= (34'(sum_high) <<< 12) + (34'(sum_mid) <<< 6) + 34'(sum_low);
  end

  // TOTALS
  logic signed [34:0] total_re;
  logic signed [34:0] total_im;

  always_ff @(posedge clk) begin
    total_re <= 35'(product_re) - 35'(product_im) + ROUND;
    total_im <= 35'(product_sum) - 35'(product_re) - 35'(product_im) + ROUND;
  end

  // SATURATION
  assign next_re = saturate(total_re >>> SHIFT);
  assign next_im = saturate(total_im >>> SHIFT);

  always_ff @(posedge clk) begin
    p_re <= next_re;
    p_im <= next_im;
    p_sum <= 17'(next_re) + 17'(next_im);
  end

  function automatic logic signed [15:0] saturate(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'sd32767;
    end else if (value < -35'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

endmodule
