// Marks the first accepted line of each tone at partition 0's input.
module tone_position (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pos_valid,
  input  logic        pos_sym,
  input  logic [11:0] pos_tone,
  output logic        tone_start,
  output logic [11:0] tone_index
);

  logic [11:0] last_tone;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      last_tone <= '0;
      tone_start <= 1'b0;
      tone_index <= '0;
    end else begin
      if (pos_valid)
        last_tone <= pos_tone;
      tone_start <= pos_valid && (pos_sym || pos_tone != last_tone);
      tone_index <= pos_tone;
    end

endmodule
