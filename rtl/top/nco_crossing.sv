// NCO word handshake from clk_core to the clk_afe output stage.
module nco_crossing (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_afe,
  input  logic        rst_afe_n,
  input  logic        offer,
  input  logic [23:0] offer_word,
  output logic [31:0] nco_count,
  output logic        nco_valid,
  output logic [23:0] nco_word,
  input  logic        nco_ready
);

  logic        request;
  logic [23:0] held_word;
  logic        acknowledge;
  logic        afe_ready;
  logic        acknowledge_sync;
  logic        core_ready;
  logic        request_sync;

  // CORE SIDE
  sync_2ff #(.RESET_VALUE(1'b0)) u_afe_ready_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_afe_n),
    .q     (afe_ready)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      request <= 1'b0;
      nco_count <= '0;
    end else if (!afe_ready) begin
      request <= 1'b0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
      nco_count <= nco_count + 32'd1;
    end else if (offer && !request && !acknowledge_sync) begin
      request <= 1'b1;
    end

  always_ff @(posedge clk_core)
    if (offer && !request && !acknowledge_sync)
      held_word <= offer_word;

  // AFE SIDE
  sync_2ff #(.RESET_VALUE(1'b0)) u_core_ready_sync (
    .clk   (clk_afe),
    .rst_n (rst_afe_n),
    .d     (rst_core_n),
    .q     (core_ready)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk_afe),
    .rst_n (rst_afe_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk_afe or negedge rst_afe_n)
    if (!rst_afe_n) begin
      acknowledge <= 1'b0;
      nco_valid <= 1'b0;
      nco_word <= '0;
    end else begin
      if (!core_ready) begin
        acknowledge <= 1'b0;
      end else if (!acknowledge && request_sync && !nco_valid) begin
        acknowledge <= 1'b1;
        nco_valid <= 1'b1;
        nco_word <= held_word;
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end

      if (nco_valid && nco_ready)
        nco_valid <= 1'b0;
    end

endmodule
