// Pilot tone capture of every line.
module pilot_capture #(
  parameter int LINES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [11:0]        pilot_tone,
  input  logic               valid_c11,
  input  logic [2:0]         line_c11,
  input  logic [11:0]        tone_c11,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic               read,
  input  logic [2:0]         read_line,
  output logic [31:0]        pilot [LINES],
  output logic [LINES-1:0]   fresh
);

  logic capture;

  assign capture = valid_c11 & (tone_c11 == pilot_tone);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (capture & (line_c11 == 3'(l))) begin
          fresh[l] <= 1'b1;
        end else if (read & (read_line == 3'(l))) begin
          fresh[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LINES; l++) begin
        pilot[l] <= 32'd0;
      end
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (capture & (line_c11 == 3'(l))) begin
          pilot[l] <= {y_re, y_im};
        end
      end
    end
  end

endmodule
