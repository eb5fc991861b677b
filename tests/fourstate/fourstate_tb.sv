// Four-state check that no control output of the block is unknown after any reset.
`timescale 1ns/1ps

module fourstate_tb;

  localparam int LINES = 8;
  localparam int SYMBOL_TONES = 48;           // short symbols, each ends in a sequence break
  localparam int SYMBOL_GAP = 96;
  localparam logic [3:0] NODE = 4'd3;
  localparam realtime RESET_LENGTH = 250ns;   // above the 200 ns minimum of every reset

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_afe = 1'b0;

  always #3.538 clk_core = ~clk_core;
  always #25.0 clk_ring = ~clk_ring;
  always #14.15 clk_afe = ~clk_afe;

  // DUT
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        rst_afe_n = 1'b1;
  logic [9:0]  scan_out;
  logic        tin_valid [4];
  logic        tin_sym [4];
  logic [2:0]  tin_line [4];
  logic [11:0] tin_tone [4];
  logic [15:0] tin_re [4];
  logic [15:0] tin_im [4];
  logic        tout_valid [4];
  logic [2:0]  tout_line [4];
  logic [11:0] tout_tone [4];
  logic [15:0] tout_re [4];
  logic [15:0] tout_im [4];
  logic        sf_strobe;
  logic        ring_in_valid;
  logic [63:0] ring_in_data;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic        nco_valid;
  logic [23:0] nco_word;
  logic        nco_ready;

  symbol_aligner #(.LINES(LINES)) dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .clk_afe        (clk_afe),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .rst_afe_n      (rst_afe_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .tin0_valid     (tin_valid[0]),
    .tin0_sym       (tin_sym[0]),
    .tin0_line      (tin_line[0]),
    .tin0_tone      (tin_tone[0]),
    .tin0_re        (tin_re[0]),
    .tin0_im        (tin_im[0]),
    .tin1_valid     (tin_valid[1]),
    .tin1_sym       (tin_sym[1]),
    .tin1_line      (tin_line[1]),
    .tin1_tone      (tin_tone[1]),
    .tin1_re        (tin_re[1]),
    .tin1_im        (tin_im[1]),
    .tin2_valid     (tin_valid[2]),
    .tin2_sym       (tin_sym[2]),
    .tin2_line      (tin_line[2]),
    .tin2_tone      (tin_tone[2]),
    .tin2_re        (tin_re[2]),
    .tin2_im        (tin_im[2]),
    .tin3_valid     (tin_valid[3]),
    .tin3_sym       (tin_sym[3]),
    .tin3_line      (tin_line[3]),
    .tin3_tone      (tin_tone[3]),
    .tin3_re        (tin_re[3]),
    .tin3_im        (tin_im[3]),
    .tout0_valid    (tout_valid[0]),
    .tout0_line     (tout_line[0]),
    .tout0_tone     (tout_tone[0]),
    .tout0_re       (tout_re[0]),
    .tout0_im       (tout_im[0]),
    .tout1_valid    (tout_valid[1]),
    .tout1_line     (tout_line[1]),
    .tout1_tone     (tout_tone[1]),
    .tout1_re       (tout_re[1]),
    .tout1_im       (tout_im[1]),
    .tout2_valid    (tout_valid[2]),
    .tout2_line     (tout_line[2]),
    .tout2_tone     (tout_tone[2]),
    .tout2_re       (tout_re[2]),
    .tout2_im       (tout_im[2]),
    .tout3_valid    (tout_valid[3]),
    .tout3_line     (tout_line[3]),
    .tout3_tone     (tout_tone[3]),
    .tout3_re       (tout_re[3]),
    .tout3_im       (tout_im[3]),
    .sf_strobe      (sf_strobe),
    .ring_id        (NODE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .nco_valid      (nco_valid),
    .nco_word       (nco_word),
    .nco_ready      (nco_ready)
  );

  // TONE SOURCE
  // Data inputs are unknown whenever their valid is low, so control logic that
  // looks at idle data shows up as an unknown output.
  int symbol_cycle = 0;
  int symbol_count = 0;

  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (symbol_cycle < SYMBOL_TONES * LINES) begin
        tin_valid[p] <= 1'b1;
        tin_sym[p]   <= symbol_cycle == 0;
        tin_line[p]  <= 3'(symbol_cycle % LINES);
        tin_tone[p]  <= 12'(symbol_cycle / LINES);
        tin_re[p]    <= 16'($urandom);
        tin_im[p]    <= 16'($urandom);
      end else begin
        tin_valid[p] <= 1'b0;
        tin_sym[p]   <= 1'b0;
        tin_line[p]  <= 'x;
        tin_tone[p]  <= 'x;
        tin_re[p]    <= 'x;
        tin_im[p]    <= 'x;
      end
    end
    sf_strobe <= symbol_cycle == 0 && symbol_count % 2 == 0;

    if (symbol_cycle == SYMBOL_TONES * LINES + SYMBOL_GAP - 1) begin
      symbol_cycle <= 0;
      symbol_count <= symbol_count + 1;
    end else begin
      symbol_cycle <= symbol_cycle + 1;
    end
  end

  // RING SOURCE
  // Reads of ID, writes that turn on the loop and NCO for every line, and
  // frames for another node, one every few ring cycles.
  function automatic logic [63:0] frame(logic [3:0] destination, logic [1:0] kind,
                                        logic [3:0] tag, logic [15:0] address,
                                        logic [31:0] data);
    return {destination, 4'd1, kind, 2'd0, tag, address, data};
  endfunction

  // Release 1.3 reads STATUS of each partition in turn, so that bit 2 of
  // every copy is seen after each reset.
  function automatic logic [15:0] status_address(int count);
`ifdef COEF_UPDATED
    return 16'h4004 + 16'((count / 5) % 4) * 16'h1000;
`else
    return 16'h4004;
`endif
  endfunction

  int ring_cycle = 0;
  int frame_count = 0;

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_cycle % 6 == 0) begin
      ring_in_valid <= 1'b1;
      case (frame_count % 5)
        0: ring_in_data <= frame(NODE, 2'd1, 4'(frame_count), 16'h0006, 32'hFFFF_FFFF);
        1: ring_in_data <= frame(NODE, 2'd1, 4'(frame_count), 16'h0001, 32'h0000_0003);
        2: ring_in_data <= frame(NODE, 2'd0, 4'(frame_count), 16'h0000, 32'h0);
        3: ring_in_data <= frame(4'd9, 2'd0, 4'(frame_count), 16'h0008, 32'h0);
        default: ring_in_data <= frame(NODE, 2'd0, 4'(frame_count), status_address(frame_count), 32'h0);
      endcase
      frame_count <= frame_count + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 'x;
    end
  end

  // NCO SINK
  always @(posedge clk_afe)
    nco_ready <= 1'($urandom % 3 == 0);

  // MONITOR
  bit armed = 1'b0;
  int errors = 0;
  int tout_cycles [4] = '{0, 0, 0, 0};
  int ring_cycles = 0;
  int nco_cycles = 0;
  int status_reads [4] = '{0, 0, 0, 0};

  task automatic flag(string name, logic [63:0] value);
    errors++;
    if (errors <= 20)
      $display("%t  unknown %s = %h", $realtime, name, value);
  endtask

  always @(negedge clk_core) begin
    if (armed) begin
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(tout_valid[p]))
          flag($sformatf("tout%0d_valid", p), 64'(tout_valid[p]));
        else if (tout_valid[p]) begin
          tout_cycles[p]++;
          if ($isunknown({tout_line[p], tout_tone[p], tout_re[p], tout_im[p]}))
            flag($sformatf("tout%0d data", p), {tout_line[p], tout_tone[p], tout_re[p], tout_im[p]});
        end
      end
      if ($isunknown(scan_out))
        flag("scan_out", 64'(scan_out));
    end
  end

  // STATUS.coef_updated
  // Init sets the bit and nothing in this run clears it, so every completed
  // STATUS read of a partition must return it as 1.
  task automatic check_status(logic [63:0] response);
    logic [15:0] address = response[47:32];
    int p = address[13:12];
    if (response[55:54] != 2'd2 || response[53:52] != 2'd0 || address[15:14] != 2'b01
        || address[11:0] != 12'h004)
      return;
    status_reads[p]++;
    if (response[2] !== 1'b1) begin
      errors++;
      if (errors <= 20)
        $display("%t  partition %0d STATUS.coef_updated = %b, expected 1", $realtime, p, response[2]);
    end
  endtask

  always @(negedge clk_ring) begin
    if (armed) begin
      if ($isunknown(ring_out_valid))
        flag("ring_out_valid", 64'(ring_out_valid));
      else if (ring_out_valid) begin
        ring_cycles++;
        if ($isunknown(ring_out_data))
          flag("ring_out_data", ring_out_data);
`ifdef COEF_UPDATED
        check_status(ring_out_data);
`endif
      end
    end
  end

  always @(negedge clk_afe) begin
    if (armed) begin
      if ($isunknown(nco_valid))
        flag("nco_valid", 64'(nco_valid));
      else if (nco_valid) begin
        nco_cycles++;
        if ($isunknown(nco_word))
          flag("nco_word", 64'(nco_word));
      end
    end
  end

  // RESET SEQUENCE
  task automatic pulse(string which);
    $display("%t  %s reset", $realtime, which);
    if (which == "core" || which == "every")
      rst_core_n = 1'b0;
    if (which == "ring" || which == "every")
      rst_ring_n = 1'b0;
    if (which == "afe" || which == "every")
      rst_afe_n = 1'b0;
    #(RESET_LENGTH + 1ns * $urandom_range(0, 50));
    if (which == "core" || which == "every")
      rst_core_n = 1'b1;
    if (which == "ring" || which == "every")
      rst_ring_n = 1'b1;
    if (which == "afe" || which == "every")
      rst_afe_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // Every flop starts unknown, with the clocks running and no reset yet.
    #300ns;

    pulse("every");
    armed = 1'b1;
    #24us;

    pulse("ring");
    #8us;
    pulse("afe");
    #8us;
    pulse("core");
    #16us;

    // Overlapping resets released in a different order.
    fork
      pulse("afe");
      begin #70ns; pulse("core"); end
      begin #140ns; pulse("ring"); end
    join
    #16us;

    $display("valid cycles: tout %0d %0d %0d %0d, ring_out %0d, nco %0d",
             tout_cycles[0], tout_cycles[1], tout_cycles[2], tout_cycles[3], ring_cycles, nco_cycles);
    if (tout_cycles[0] == 0 || tout_cycles[1] == 0 || tout_cycles[2] == 0 || tout_cycles[3] == 0
        || ring_cycles == 0 || nco_cycles == 0) begin
      $display("an output valid never rose, so its data went unchecked");
      errors++;
    end
`ifdef COEF_UPDATED
    $display("STATUS reads: partition %0d %0d %0d %0d", status_reads[0], status_reads[1], status_reads[2],
             status_reads[3]);
    if (status_reads[0] == 0 || status_reads[1] == 0 || status_reads[2] == 0 || status_reads[3] == 0) begin
      $display("a partition's STATUS was never read, so its coef_updated went unchecked");
      errors++;
    end
`endif

    if (errors != 0)
      $fatal(1, "FOURSTATE FAIL: %0d unknown or unchecked outputs", errors);
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
