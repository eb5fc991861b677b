// Pending and active delay of every line.
module delay_regs #(
  parameter int LINES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        symbol_start,
  input  logic [2:0]  tin_line,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [23:0] pending [LINES],
  output logic [23:0] active [LINES],
  output logic [23:0] delay_c0        // delay of the tone in the input register
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LINES; l++) begin
        pending[l] <= 24'd0;
        active[l] <= 24'd0;
      end
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (reg_write & (reg_addr == 12'h010 + 12'(l))) begin
          pending[l] <= reg_wdata[23:0];
        end
        if (symbol_start) begin
          active[l] <= pending[l];
        end
      end
    end
  end

  // DELAY OF THE INCOMING TONE
  // The line's delay is selected from the tone port, beside the input
  // register, so that the first rotation stage starts from a register. A
  // symbol's first tone takes the pending value that becomes active at the
  // same edge.
  logic [23:0] delay_next;

  always_comb begin
    delay_next = 24'd0;
    for (int l = 0; l < LINES; l++) begin
      if (tin_line == 3'(l)) begin
        delay_next = symbol_start ? pending[l] : active[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_c0 <= delay_next;
  end

endmodule
