// Tone table with the sequencer that broadcasts the next word to the partitions.
module tone_table (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        tone_start,
  input  logic [11:0] tone_index,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic        broadcast_valid,
  output logic [11:0] broadcast_address,
  output logic [31:0] broadcast_data
);

  localparam logic [11:0] TT_WORD0 = 12'h006;
  localparam logic [11:0] TT_NEXT  = 12'h007;

  logic        fetch;
  logic        ring_issue;
  logic        ring_busy;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_wdata;
  logic [31:0] memory_rdata;
  logic [31:0] read_data;
  logic        issued_fetch;
  logic        issued_ring;
  logic        issued_word0;
  logic        access_fetch;
  logic        access_ring;
  logic        access_word0;
  logic        result_fetch;
  logic        result_ring;
  logic        result_word0;

  // ISSUE
  assign fetch      = tone_start && tone_index[3:0] == 4'd0 && tone_index[11:4] != 8'hFF;
  assign ring_issue = request && !ring_busy && !fetch;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      ring_busy <= 1'b0;
      issued_fetch <= 1'b0;
      issued_ring <= 1'b0;
      issued_word0 <= 1'b0;
      access_fetch <= 1'b0;
      access_ring <= 1'b0;
      access_word0 <= 1'b0;
      result_fetch <= 1'b0;
      result_ring <= 1'b0;
      result_word0 <= 1'b0;
    end else begin
      memory_enable <= fetch || ring_issue;
      memory_write <= ring_issue && write;

      if (ring_issue)
        ring_busy <= 1'b1;
      else if (result_ring)
        ring_busy <= 1'b0;

      issued_fetch <= fetch;
      issued_ring <= ring_issue;
      issued_word0 <= ring_issue && write && address == 8'd0;
      access_fetch <= issued_fetch;
      access_ring <= issued_ring;
      access_word0 <= issued_word0;
      result_fetch <= access_fetch;
      result_ring <= access_ring;
      result_word0 <= access_word0;
    end

  always_ff @(posedge clk_core) begin
    if (fetch)
      memory_address <= tone_index[11:4] + 8'd1;
    else if (ring_issue)
      memory_address <= address;

    if (ring_issue)
      memory_wdata <= wdata;
  end

  // MEMORY
  sram_256x32 u_table (
    .clk   (clk_core),
    .enable(memory_enable),
    .write (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .wmask ({32{1'b1}}),
    .rdata (memory_rdata)
  );

  always_ff @(posedge clk_core)
    read_data <= memory_rdata;

  // RESULTS
  assign done              = result_ring;
  assign rdata             = read_data;
  assign broadcast_valid   = result_fetch || result_word0;
  assign broadcast_address = result_fetch ? TT_NEXT : TT_WORD0;
  assign broadcast_data    = result_fetch ? read_data : memory_wdata;

endmodule
