// Chain master with one answered request outstanding at a time.
module chain_master (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // tone-table broadcasts, taken in the cycle they are offered
  input  logic        broadcast_valid,
  input  logic [11:0] broadcast_address,
  input  logic [31:0] broadcast_data,

  // pilot loop
  input  logic        loop_request,
  input  logic        loop_write,
  input  logic [1:0]  loop_hops,
  input  logic [11:0] loop_address,
  input  logic [31:0] loop_wdata,
  output logic        loop_sent,
  output logic        loop_answer,

  // ring accesses
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic        ring_broadcast,
  input  logic [1:0]  ring_hops,
  input  logic [11:0] ring_address,
  input  logic [31:0] ring_wdata,
  output logic        ring_sent,
  output logic        ring_answer,

  output logic [31:0] answer_rdata,

  // partition 0
  output logic        dn_valid,
  output logic        dn_write,
  output logic        dn_bcast,
  output logic [1:0]  dn_hops,
  output logic [11:0] dn_addr,
  output logic [31:0] dn_wdata,
  input  logic        up_valid,
  input  logic [31:0] up_rdata
);

  logic outstanding;
  logic owner_ring;
  logic answer_valid;

  // ARBITRATION
  assign loop_sent = !broadcast_valid && loop_request && !outstanding;
  assign ring_sent = !broadcast_valid && !loop_sent && ring_request && (ring_broadcast || !outstanding);

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      dn_valid <= 1'b0;
      outstanding <= 1'b0;
      owner_ring <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      dn_valid <= broadcast_valid || loop_sent || ring_sent;
      answer_valid <= up_valid;
      if (loop_sent || (ring_sent && !ring_broadcast)) begin
        outstanding <= 1'b1;
        owner_ring <= ring_sent;
      end else if (answer_valid) begin
        outstanding <= 1'b0;
      end
    end

  // REQUEST FIELDS
  always_ff @(posedge clk_core) begin
    if (broadcast_valid) begin
      dn_write <= 1'b1;
      dn_bcast <= 1'b1;
      dn_hops <= 2'd0;
      dn_addr <= broadcast_address;
      dn_wdata <= broadcast_data;
    end else if (loop_sent) begin
      dn_write <= loop_write;
      dn_bcast <= 1'b0;
      dn_hops <= loop_hops;
      dn_addr <= loop_address;
      dn_wdata <= loop_wdata;
    end else begin
      dn_write <= ring_write;
      dn_bcast <= ring_broadcast;
      dn_hops <= ring_hops;
      dn_addr <= ring_address;
      dn_wdata <= ring_wdata;
    end
    answer_rdata <= up_rdata;
  end

  // ANSWERS
  assign loop_answer = answer_valid && outstanding && !owner_ring;
  assign ring_answer = answer_valid && outstanding && owner_ring;

endmodule
