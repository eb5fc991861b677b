// Superframe counter that sends the sync code down the partition chain.
module superframe_counter (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        sf_strobe,
  input  logic        pos_valid,
  input  logic        pos_sym,
  input  logic [2:0]  window_size,
  input  logic        window_restart,
  input  logic        strobe_error_clear,
  output logic [2:0]  dn_sync,
  output logic [31:0] symbol_count,
  output logic [31:0] sync_count,
  output logic        strobe_error
);

  logic       strobe;          // registered with the partitions' input registers
  logic [6:0] window_count;
  logic [6:0] window_end;
  logic       symbol_start;
  logic       send;
  logic       first;
  logic       last;

  assign window_end   = ~(7'h7F << window_size);
  assign symbol_start = pos_valid && pos_sym;
  assign send         = strobe && symbol_start;
  assign first        = window_count == 7'd0;
  assign last         = window_count == window_end;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      strobe <= 1'b0;
      dn_sync <= 3'd0;
      window_count <= '0;
      symbol_count <= '0;
      sync_count <= '0;
      strobe_error <= 1'b0;
    end else begin
      strobe <= sf_strobe;
      dn_sync <= send ? {1'b1, first, last} : 3'd0;

      if (window_restart)
        window_count <= '0;
      else if (send)
        window_count <= last ? 7'd0 : window_count + 7'd1;

      if (symbol_start)
        symbol_count <= symbol_count + 32'd1;

      if (send)
        sync_count <= sync_count + 32'd1;

      if (strobe && !symbol_start)
        strobe_error <= 1'b1;
      else if (strobe_error_clear)
        strobe_error <= 1'b0;
    end

endmodule
