// Drives the proof wrapper through one full symbol and a short gap.
module write_tail_replay #(
  parameter int GAP = 5
) (
  input  logic clk
);

  localparam int TONES = 8 * 4096;
  localparam int FIRST = 2;
  localparam int FOLLOWER = TONES + GAP;
  localparam int FOLLOWER_TONES = 64;

  logic [16:0] cycle = '0;
  logic [16:0] position;
  logic [16:0] index;
  logic        first_symbol;
  logic        follower;

  always_ff @(posedge clk) begin
    cycle <= cycle + 17'd1;
  end

  // STIMULUS
  assign position = cycle - 17'(FIRST);
  assign first_symbol = (cycle >= 17'(FIRST)) & (position < 17'(TONES));
  assign follower = (position >= 17'(FOLLOWER)) & (position < 17'(FOLLOWER + FOLLOWER_TONES));
  assign index = first_symbol ? position : position - 17'(FOLLOWER);

  write_tail_proof u_proof (
    .clk          (clk),
    .rst_n        (cycle >= 17'(FIRST)),
    .init_done    (1'b1),
    .tin_valid    (first_symbol | follower),
    .tin_sym      ((first_symbol | follower) & (index == 17'd0)),
    .tin_line     (index[2:0]),
    .tin_tone     (index[14:3]),
    .tin_re       (16'd0),
    .tin_im       (16'd0),
    .quadrant_c1  (2'd0),
    .u_sign_c8    (2'd0),
    .sync_pending (3'd0),
    .acc_en       (1'b0),
    .lms_en       (1'b0)
  );

endmodule
