// Partition register map.
module part_regs #(
  parameter int LINES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  input  logic             init_done,
  input  logic             break_seen,
  input  logic [31:0]      word_first,
  input  logic [31:0]      word_next,
  input  logic [23:0]      delay_pending [LINES],
  input  logic [23:0]      delay_active [LINES],
  input  logic [31:0]      pilot [LINES],
  input  logic [LINES-1:0] pilot_fresh,

  output logic             acc_en,
  output logic             lms_en,
  output logic [3:0]       step,
  output logic [14:0]      amplitude,
  output logic [11:0]      pilot_tone,
  output logic [2:0]       window
);

  logic seq_error;

  // WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_en <= 1'b0;
      lms_en <= 1'b0;
      step <= 4'd0;
      amplitude <= 15'd0;
      pilot_tone <= 12'd0;
      window <= 3'd0;
    end else if (reg_write) begin
      case (reg_addr)
        12'h000: begin
          acc_en <= reg_wdata[0];
          lms_en <= reg_wdata[1];
        end
        12'h001: step <= reg_wdata[3:0];
        12'h002: amplitude <= reg_wdata[14:0];
        12'h003: pilot_tone <= reg_wdata[11:0];
        12'h008: window <= reg_wdata[2:0];
        default: ;
      endcase
    end
  end

  // A break in the same cycle as the clear wins, so no break is missed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_error <= 1'b0;
    end else if (break_seen) begin
      seq_error <= 1'b1;
    end else if (reg_write & (reg_addr == 12'h004) & reg_wdata[1]) begin
      seq_error <= 1'b0;
    end
  end

  // READS
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      12'h000: reg_rdata = {30'd0, lms_en, acc_en};
      12'h001: reg_rdata = {28'd0, step};
      12'h002: reg_rdata = {17'd0, amplitude};
      12'h003: reg_rdata = {20'd0, pilot_tone};
      12'h004: reg_rdata = {30'd0, seq_error, init_done};
      12'h005: reg_rdata = 32'(pilot_fresh);
      12'h006: reg_rdata = word_first;
      12'h007: reg_rdata = word_next;
      12'h008: reg_rdata = {29'd0, window};
      default: ;
    endcase
    for (int l = 0; l < LINES; l++) begin
      if (reg_addr == 12'h010 + 12'(l)) begin
        reg_rdata = {8'd0, delay_pending[l]};
      end
      if (reg_addr == 12'h018 + 12'(l)) begin
        reg_rdata = {8'd0, delay_active[l]};
      end
      if (reg_addr == 12'h020 + 12'(l)) begin
        reg_rdata = pilot[l];
      end
    end
  end

endmodule
