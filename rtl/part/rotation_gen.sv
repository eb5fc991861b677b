// Rotation from tone index and line delay through the quarter-wave table.
module rotation_gen (
  input  logic               clk,
  input  logic [11:0]        tone_c0,
  input  logic [23:0]        delay_c0,
  output logic signed [15:0] w_re,     // c4
  output logic signed [15:0] w_im,
  output logic signed [16:0] w_sum     // w_re + w_im
);

  // PHASE
  // Only bits [23:0] of the 36-bit product reach the phase, so the delay is
  // multiplied as an unsigned number, and each slice product is cut to the
  // bits that land below bit 24.
  logic [23:0] product_low;
  logic [19:0] product_mid;
  logic [15:0] product_high;
  logic [15:0] phase;

  always_ff @(posedge clk) begin
    product_low <= 24'(tone_c0[3:0] * delay_c0);
    product_mid <= 20'(tone_c0[7:4] * delay_c0[19:0]);
    product_high <= 16'(tone_c0[11:8] * delay_c0[15:0]);
  end

  always_ff @(posedge clk) begin
    phase <= 16'((product_low + {product_mid, 4'd0} + {product_high, 8'd0}) >> 8);
  end

  // TABLE
  logic [14:0] sine_near;
  logic [14:0] sine_far;
  logic [14:0] sine_near_q;
  logic [14:0] sine_far_q;
  logic [1:0]  quarter;

  sine_table u_near (
    .index (phase[13:6]),
    .value (sine_near)
  );

  sine_table u_far (
    .index (~phase[13:6]),
    .value (sine_far)
  );

  always_ff @(posedge clk) begin
    sine_near_q <= sine_near;
    sine_far_q <= sine_far;
    quarter <= phase[15:14];
  end

  // QUADRANT FOLDING
  logic signed [15:0] near;
  logic signed [15:0] far;
  logic signed [16:0] far_plus_near;
  logic signed [16:0] far_minus_near;

  assign near = signed'({1'b0, sine_near_q});
  assign far = signed'({1'b0, sine_far_q});
  assign far_plus_near = 17'(far) + 17'(near);
  assign far_minus_near = 17'(far) - 17'(near);

  always_ff @(posedge clk) begin
    case (quarter)
      2'd0: begin
        w_re <= far;
        w_im <= near;
        w_sum <= far_plus_near;
      end
      2'd1: begin
        w_re <= -near;
        w_im <= far;
        w_sum <= far_minus_near;
      end
      2'd2: begin
        w_re <= -far;
        w_im <= -near;
        w_sum <= -far_plus_near;
      end
      default: begin
        w_re <= near;
        w_im <= -far;
        w_sum <= -far_minus_near;
      end
    endcase
  end

endmodule
