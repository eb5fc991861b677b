// Per-stage tone tags, write permissions and symbol class.
module pipe_control (
  input  logic        clk,
  input  logic        error_clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_sym,
  input  logic [2:0]  in_line,
  input  logic [11:0] in_tone,
  input  logic        tone_tag,
  input  logic        tone_write_ok,
  input  logic        symbol_tag,
  input  logic        kill_symbol,

  input  logic [1:0]  quadrant_c1,
  input  logic [1:0]  u_sign_c8,
  input  logic [2:0]  sync_pending,
  input  logic        acc_en,
  input  logic        lms_en,
  output logic        take_class,

  output logic        valid [0:12],
  output logic [2:0]  line [0:18],
  output logic [11:0] tone [0:18],
  output logic [1:0]  quadrant [1:12],
  output logic [1:0]  u_sign [8:12],
  output logic        acc [8:16],       // tone of an accumulating sync symbol
  output logic        zero_base [8:15], // first tone of a group in a window's first symbol
  output logic        lms [8:18],       // last tone of a group with an update due
  output logic        error_write,      // c16, sum write at the next edge
  output logic        coef_write,       // c18, correction write at the next edge
  output logic        busy,
  output logic        error_active
);

  logic        sym [1:7];
  logic        tag [1:17];
  logic        write_ok [1:17];
  logic [17:1] kill;
  logic [2:0]  symbol_class;
  logic [2:0]  tone_class;
  logic        valid_stage [1:12];
  logic [1:0]  quadrant_stage [2:12];
  logic [1:0]  u_sign_stage [9:12];

  // STAGE OUTPUTS
  assign valid[0] = in_valid;
  assign line[0] = in_line;
  assign tone[0] = in_tone;
  assign quadrant[1] = quadrant_c1;
  assign u_sign[8] = u_sign_c8;

  for (genvar s = 1; s <= 12; s++) begin : g_valid
    assign valid[s] = valid_stage[s];
  end

  for (genvar s = 2; s <= 12; s++) begin : g_quadrant
    assign quadrant[s] = quadrant_stage[s];
  end

  for (genvar s = 9; s <= 12; s++) begin : g_u_sign
    assign u_sign[s] = u_sign_stage[s];
  end

  // VALID, TAG AND WRITE PERMISSION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 12; s++) begin
        valid_stage[s] <= 1'b0;
      end
      for (int s = 1; s <= 7; s++) begin
        sym[s] <= 1'b0;
      end
      for (int s = 1; s <= 17; s++) begin
        tag[s] <= 1'b0;
      end
      for (int s = 1; s <= 17; s++) begin
        write_ok[s] <= 1'b0;
      end
    end else begin
      valid_stage[1] <= in_valid;
      sym[1] <= in_valid & in_sym;
      tag[1] <= tone_tag;
      write_ok[1] <= tone_write_ok;
      for (int s = 2; s <= 12; s++) begin
        valid_stage[s] <= valid_stage[s-1];
      end
      for (int s = 2; s <= 7; s++) begin
        sym[s] <= sym[s-1];
      end
      for (int s = 2; s <= 17; s++) begin
        tag[s] <= tag[s-1];
      end
      for (int s = 2; s <= 17; s++) begin
        write_ok[s] <= write_ok[s-1] & ~kill[s-1];
      end
    end
  end

  // BANK WRITE ENABLES
  // The write enables are registers of their own, so that the macro enable
  // and write pins see no logic beyond the bank select.
  always_comb begin
    for (int s = 1; s <= 17; s++) begin
      kill[s] = kill_symbol & (tag[s] == symbol_tag);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_write <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      error_write <= acc[15] & write_ok[15] & ~kill[15];
      coef_write <= lms[17] & write_ok[17] & ~kill[17];
    end
  end

  // SYMBOL CLASS AT C8
  assign take_class = valid[7] & sym[7];
  assign tone_class = take_class ? sync_pending : symbol_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_class <= 3'd0;
      for (int s = 8; s <= 16; s++) begin
        acc[s] <= 1'b0;
      end
      for (int s = 8; s <= 15; s++) begin
        zero_base[s] <= 1'b0;
      end
      for (int s = 8; s <= 18; s++) begin
        lms[s] <= 1'b0;
      end
    end else begin
      if (take_class) begin
        symbol_class <= sync_pending;
      end
      acc[8] <= valid[7] & tone_class[2] & acc_en;
      zero_base[8] <= tone_class[1] & (tone[7][4:0] == 5'd0);
      lms[8] <= valid[7] & tone_class[2] & tone_class[0] & acc_en & lms_en
              & (tone[7][4:0] == 5'd31);
      for (int s = 9; s <= 16; s++) begin
        acc[s] <= acc[s-1];
      end
      for (int s = 9; s <= 15; s++) begin
        zero_base[s] <= zero_base[s-1];
      end
      for (int s = 9; s <= 18; s++) begin
        lms[s] <= lms[s-1];
      end
    end
  end

  // CARRIED FIELDS
  logic [2:0]  line_main [1:12];
  logic [11:0] tone_main [1:12];
  logic [2:0]  line_error [13:18];
  logic [11:0] tone_error [13:18];

  always_ff @(posedge clk) begin
    line_main[1] <= in_line;
    tone_main[1] <= in_tone;
    for (int s = 2; s <= 12; s++) begin
      line_main[s] <= line_main[s-1];
      tone_main[s] <= tone_main[s-1];
    end
    quadrant_stage[2] <= quadrant_c1;
    for (int s = 3; s <= 12; s++) begin
      quadrant_stage[s] <= quadrant_stage[s-1];
    end
    u_sign_stage[9] <= u_sign_c8;
    for (int s = 10; s <= 12; s++) begin
      u_sign_stage[s] <= u_sign_stage[s-1];
    end
  end

  // From c13 on, line and tone only serve the accumulator and updater, so
  // they run on the gated clock of the error banks.
  always_ff @(posedge error_clk) begin
    line_error[13] <= line_main[12];
    tone_error[13] <= tone_main[12];
    for (int s = 14; s <= 18; s++) begin
      line_error[s] <= line_error[s-1];
      tone_error[s] <= tone_error[s-1];
    end
  end

  for (genvar s = 1; s <= 12; s++) begin : g_main
    assign line[s] = line_main[s];
    assign tone[s] = tone_main[s];
  end

  for (genvar s = 13; s <= 18; s++) begin : g_error
    assign line[s] = line_error[s];
    assign tone[s] = tone_error[s];
  end

  // ACTIVITY
  always_comb begin
    busy = lms[17] | lms[18];
    for (int s = 0; s <= 12; s++) begin
      busy = busy | valid[s];
    end
    for (int s = 8; s <= 16; s++) begin
      busy = busy | acc[s];
    end
  end

  assign error_active = acc[12] | acc[13] | acc[14] | acc[15] | acc[16] | lms[17];

endmodule
