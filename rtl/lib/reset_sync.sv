// Reset synchronizer, asserted at once and released after two edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_q;
  logic second_q;

  sg13g2_dfrbpq_1 u_first (
    .CLK     (clk),
    .RESET_B (rst_n_in),
    .D       (1'b1),
    .Q       (first_q)
  );

  sg13g2_dfrbpq_1 u_second (
    .CLK     (clk),
    .RESET_B (rst_n_in),
    .D       (first_q),
    .Q       (second_q)
  );

  // Scan test drives the reset port straight through, so the bypass is a kit
  // cell that synthesis keeps.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_q),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
