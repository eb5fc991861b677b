// Ring node that forwards frames and carries this block's accesses to clk_core.
module ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        core_reset_n,
  input  logic [3:0]  ring_id,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        answer_error,
  input  logic [31:0] answer_rdata
);

  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_UNUSED   = 2'd3;
  localparam logic [1:0] STATUS_DONE   = 2'd0;
  localparam logic [1:0] STATUS_ERROR  = 2'd1;
  localparam logic [1:0] STATUS_BUSY   = 2'd2;

  logic        core_ready;
  logic        acknowledge_sync;
  logic        response_pending;
  logic        request_waiting;    // taken, waiting for the previous acknowledge to fall
  logic [3:0]  response_destination;
  logic [3:0]  response_tag;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  // CROSSING
  sync_2ff #(.RESET_VALUE(1'b0)) u_core_ready_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (core_reset_n),
    .q     (core_ready)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // FRAME DECODE
  logic [3:0]  in_destination;
  logic [3:0]  in_source;
  logic [1:0]  in_kind;
  logic [3:0]  in_tag;
  logic [15:0] in_address;
  logic [31:0] in_data;
  logic        for_node;
  logic        in_request;
  logic        in_dropped;
  logic        node_busy;
  logic        take_request;

  assign in_destination = ring_in_data[63:60];
  assign in_source      = ring_in_data[59:56];
  assign in_kind        = ring_in_data[55:54];
  assign in_tag         = ring_in_data[51:48];
  assign in_address     = ring_in_data[47:32];
  assign in_data        = ring_in_data[31:0];

  assign for_node     = ring_in_valid && in_destination == ring_id;
  assign in_request   = for_node && !in_kind[1];
  assign in_dropped   = for_node && in_kind == KIND_UNUSED;
  assign node_busy    = request || request_waiting || response_pending;
  assign take_request = in_request && !node_busy && core_ready;

  // OUTPUT SLOT AND ACCESS STATE
  always_ff @(posedge clk_ring or negedge rst_ring_n)
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      request <= 1'b0;
      request_waiting <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;
      if (ring_in_valid && !in_request && !in_dropped) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= ring_in_data;
      end else if (in_request && (node_busy || !core_ready)) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= {in_source, ring_id, KIND_RESPONSE, core_ready ? STATUS_BUSY : STATUS_ERROR,
                          in_tag, in_address, 32'd0};
      end else if (response_pending) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= {response_destination, ring_id, KIND_RESPONSE, response_status,
                          response_tag, request_address, response_data};
        response_pending <= 1'b0;
      end

      if (take_request) begin
        request_waiting <= 1'b1;
      end else if (request_waiting && !core_ready) begin
        request_waiting <= 1'b0;
        response_pending <= 1'b1;
      end else if (request_waiting && !acknowledge_sync) begin
        request_waiting <= 1'b0;
        request <= 1'b1;
      end else if (request && (acknowledge_sync || !core_ready)) begin
        request <= 1'b0;
        response_pending <= 1'b1;
      end
    end

  // HELD REQUEST AND RESPONSE
  always_ff @(posedge clk_ring) begin
    if (take_request) begin
      request_write <= in_kind[0];
      request_address <= in_address;
      request_wdata <= in_data;
      response_destination <= in_source;
      response_tag <= in_tag;
    end

    if (request && acknowledge_sync) begin
      response_status <= answer_error ? STATUS_ERROR : STATUS_DONE;
      response_data <= answer_rdata;
    end else if ((request || request_waiting) && !core_ready) begin
      response_status <= STATUS_ERROR;
      response_data <= 32'd0;
    end
  end

endmodule
