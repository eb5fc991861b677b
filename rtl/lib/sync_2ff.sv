// Two-flop synchronizer for one level signal.
module sync_2ff #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  generate
    if (RESET_VALUE) begin : g_set
      logic d_inverted;
      logic first_inverted;
      logic second_q;  // unused true output

      // The kit has no set flop without scan, so the pair holds the inverted
      // level and resets to 0, which reads as 1 at q.
      sg13g2_inv_1 u_invert (
        .A (d),
        .Y (d_inverted)
      );

      sg13g2_dfrbpq_1 u_first (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (d_inverted),
        .Q       (first_inverted)
      );

      sg13g2_dfrbp_1 u_second (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (first_inverted),
        .Q       (second_q),
        .Q_N     (q)
      );
    end else begin : g_clear
      logic first_q;

      sg13g2_dfrbpq_1 u_first (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (d),
        .Q       (first_q)
      );

      sg13g2_dfrbpq_1 u_second (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (first_q),
        .Q       (q)
      );
    end
  endgenerate

endmodule
