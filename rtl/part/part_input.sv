// Tone input register, acceptance and sequence check.
module part_input #(
  parameter int LINES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               init_done,

  input  logic               tin_valid,
  input  logic               tin_sym,
  input  logic [2:0]         tin_line,
  input  logic [11:0]        tin_tone,
  input  logic signed [15:0] tin_re,
  input  logic signed [15:0] tin_im,

  output logic               in_valid,      // c0, accepted tone
  output logic               in_sym,
  output logic [2:0]         in_line,
  output logic [11:0]        in_tone,
  output logic signed [15:0] in_re,
  output logic signed [15:0] in_im,

  output logic               symbol_start,  // tin_sym accepted at this edge
  output logic               break_seen,
  output logic               kill_symbol,   // break of the symbol in flight
  output logic               symbol_tag,
  output logic               tone_tag,
  output logic               tone_write_ok
);

  localparam logic [2:0] LAST_LINE = 3'(LINES - 1);

  logic       started;
  logic       accept;
  logic       in_symbol;
  logic       broken;
  logic [2:0] expected_line;
  logic [11:0] expected_tone;

  // ACCEPTANCE
  assign symbol_start = tin_valid & tin_sym & init_done;
  assign accept = tin_valid & init_done & (started | tin_sym);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      in_valid <= 1'b0;
      in_sym <= 1'b0;
    end else begin
      started <= started | symbol_start;
      in_valid <= accept;
      in_sym <= symbol_start;
    end
  end

  always_ff @(posedge clk) begin
    in_line <= tin_line;
    in_tone <= tin_tone;
    in_re <= tin_re;
    in_im <= tin_im;
  end

  // SEQUENCE CHECK
  logic start;
  logic start_good;
  logic mismatch;
  logic outside;
  logic gap;
  logic inside_start;
  logic last_position;

  assign start = in_valid & in_sym;
  assign start_good = start & (in_line == 3'd0) & (in_tone == 12'd0);
  assign mismatch = in_valid & ~in_sym & in_symbol
                  & ((in_line != expected_line) | (in_tone != expected_tone));
  assign outside = in_valid & ~in_sym & ~in_symbol;
  assign gap = ~in_valid & in_symbol;
  assign inside_start = start & in_symbol;
  assign last_position = (expected_line == LAST_LINE) & (expected_tone == 12'd4095);

  // The break is taken from the input register, so a bank write already
  // registered for the next edge still lands. Every later write of the
  // broken symbol is dropped through its tag.
  assign break_seen = mismatch | outside | gap | inside_start | (start & ~start_good);
  assign kill_symbol = mismatch | gap | inside_start;

  assign tone_tag = start ? ~symbol_tag : symbol_tag;
  assign tone_write_ok = in_valid & (start ? start_good : ~(broken | mismatch | outside));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_symbol <= 1'b0;
      broken <= 1'b0;
      symbol_tag <= 1'b0;
      expected_line <= 3'd0;
      expected_tone <= 12'd0;
    end else if (start) begin
      in_symbol <= 1'b1;
      broken <= ~start_good;
      symbol_tag <= ~symbol_tag;
      expected_line <= 3'd1;
      expected_tone <= 12'd0;
    end else if (in_valid & in_symbol) begin
      broken <= broken | mismatch;
      if (last_position) begin
        in_symbol <= 1'b0;
      end
      if (expected_line == LAST_LINE) begin
        expected_line <= 3'd0;
        expected_tone <= expected_tone + 12'd1;
      end else begin
        expected_line <= expected_line + 3'd1;
      end
    end else if (outside | gap) begin
      // A gap ends the symbol, because a symbol is one contiguous run.
      in_symbol <= 1'b0;
      broken <= 1'b1;
    end
  end

endmodule
