// Tone-table words and the reference quadrant of each tone.
module ref_words (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] word_first,   // TT_WORD0
  output logic [31:0] word_next,    // TT_NEXT

  input  logic        in_valid,
  input  logic [2:0]  in_line,
  input  logic [11:0] in_tone,
  output logic [1:0]  quadrant      // c1
);

  logic [31:0] word_current;
  logic        word_change;
  logic [31:0] word_used;

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first <= 32'd0;
      word_next <= 32'd0;
    end else if (reg_write) begin
      if (reg_addr == 12'h006) begin
        word_first <= reg_wdata;
      end
      if (reg_addr == 12'h007) begin
        word_next <= reg_wdata;
      end
    end
  end

  // WORD OF THE TONE
  // Line 0 of the first tone of a word takes the next word directly, in the
  // same cycle as the current word is loaded from it.
  assign word_change = in_valid & (in_line == 3'd0) & (in_tone[3:0] == 4'd0)
                     & (in_tone[11:4] != 8'd0);

  always_comb begin
    if (in_tone[11:4] == 8'd0) begin
      word_used = word_first;
    end else if (word_change) begin
      word_used = word_next;
    end else begin
      word_used = word_current;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_current <= 32'd0;
    end else if (word_change) begin
      word_current <= word_next;
    end
  end

  always_ff @(posedge clk) begin
    quadrant <= word_used[{in_tone[3:0], 1'b0} +: 2];
  end

endmodule
