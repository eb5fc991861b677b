// Sign-LMS step of the correction at the end of a group.
module lms_update (
  input  logic        error_clk,
  input  logic [31:0] coef_c12,       // {re, im} that the tone used
  input  logic [1:0]  sum_negative,   // c16, {re, im}
  input  logic [1:0]  sum_zero,
  input  logic [3:0]  step,
  output logic [31:0] coef_word       // c18
);

  logic [31:0] coef [13:16];

  always_ff @(posedge error_clk) begin
    coef[13] <= coef_c12;
    for (int s = 14; s <= 16; s++) begin
      coef[s] <= coef[s-1];
    end
  end

  // STEP
  logic signed [16:0] step_size;
  logic signed [16:0] moved_re;
  logic signed [16:0] moved_im;

  assign step_size = signed'(17'(16'd16384 >> step));

  always_ff @(posedge error_clk) begin
    moved_re <= move(coef[16][31:16], sum_negative[1], sum_zero[1], step_size);
    moved_im <= move(coef[16][15:0], sum_negative[0], sum_zero[0], step_size);
  end

  // SATURATION
  always_ff @(posedge error_clk) begin
    coef_word <= {saturate(moved_re), saturate(moved_im)};
  end

  function automatic logic signed [16:0] move(input logic signed [15:0] value,
                                              input logic negative,
                                              input logic zero,
                                              input logic signed [16:0] size);
    if (zero) begin
      return 17'(value);
    end else if (negative) begin
      return 17'(value) + size;
    end
    return 17'(value) - size;
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end else if (value < -17'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

endmodule
