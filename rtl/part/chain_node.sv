// Partition chain hop, request slots and sync code.
module chain_node #(
  parameter int LINES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        dn_valid_in,
  input  logic        dn_write_in,
  input  logic        dn_bcast_in,
  input  logic [1:0]  dn_hops_in,
  input  logic [11:0] dn_addr_in,
  input  logic [31:0] dn_wdata_in,
  input  logic [2:0]  dn_sync_in,
  output logic        dn_valid_out,
  output logic        dn_write_out,
  output logic        dn_bcast_out,
  output logic [1:0]  dn_hops_out,
  output logic [11:0] dn_addr_out,
  output logic [31:0] dn_wdata_out,
  output logic [2:0]  dn_sync_out,

  input  logic        up_valid_in,
  input  logic [31:0] up_rdata_in,
  output logic        up_valid_out,
  output logic [31:0] up_rdata_out,

  input  logic        take_class,
  output logic [2:0]  sync_pending,

  output logic        reg_write,
  output logic        reg_read,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,

  input  logic        bank_ready,
  output logic        bank_request,
  output logic        bank_write,
  output logic        bank_answer,
  output logic [11:0] bank_addr,
  output logic [31:0] bank_wdata,
  input  logic        bank_done,
  input  logic [31:0] bank_rdata
);

  // HOP
  logic take;
  logic pass;
  logic take_broadcast;

  assign take = dn_valid_in & ~dn_bcast_in & (dn_hops_in == 2'd0);
  assign pass = dn_valid_in & (dn_bcast_in | (dn_hops_in != 2'd0));
  assign take_broadcast = dn_valid_in & dn_bcast_in & dn_write_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_valid_out <= 1'b0;
      dn_sync_out <= 3'd0;
    end else begin
      dn_valid_out <= pass;
      dn_sync_out <= dn_sync_in;
    end
  end

  always_ff @(posedge clk) begin
    dn_write_out <= dn_write_in;
    dn_bcast_out <= dn_bcast_in;
    dn_hops_out <= dn_bcast_in ? dn_hops_in : dn_hops_in - 2'd1;
    dn_addr_out <= dn_addr_in;
    dn_wdata_out <= dn_wdata_in;
  end

  // SYNC CODE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pending <= 3'd0;
    end else if (dn_sync_in[2]) begin
      sync_pending <= dn_sync_in;
    end else if (take_class) begin
      sync_pending <= 3'd0;
    end
  end

  // REQUEST SLOTS
  // Broadcast register writes and broadcast bank writes have slots of their
  // own, so that the tone-table broadcasts never wait behind a bank write
  // that is held for the end of the symbol.
  logic        unicast_valid;
  logic        unicast_write;
  logic [11:0] unicast_addr;
  logic [31:0] unicast_wdata;
  logic        cast_reg_valid;
  logic [11:0] cast_reg_addr;
  logic [31:0] cast_reg_wdata;
  logic        cast_bank_valid;
  logic [11:0] cast_bank_addr;
  logic [31:0] cast_bank_wdata;

  logic        arrival_bank;
  logic        unicast_bank;
  logic        serve_cast_reg;
  logic        serve_unicast_reg;
  logic        serve_cast_bank;
  logic        serve_unicast_bank;

  assign arrival_bank = dn_addr_in[11] & (int'(dn_addr_in[9:7]) < LINES);
  assign unicast_bank = unicast_addr[11] & (int'(unicast_addr[9:7]) < LINES);

  assign serve_cast_reg = init_done & cast_reg_valid;
  assign serve_unicast_reg = init_done & unicast_valid & ~unicast_bank & ~serve_cast_reg;
  assign serve_cast_bank = bank_ready & cast_bank_valid;
  assign serve_unicast_bank = bank_ready & unicast_valid & unicast_bank & ~cast_bank_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unicast_valid <= 1'b0;
      cast_reg_valid <= 1'b0;
      cast_bank_valid <= 1'b0;
    end else begin
      if (take) begin
        unicast_valid <= 1'b1;
      end else if (serve_unicast_reg | serve_unicast_bank) begin
        unicast_valid <= 1'b0;
      end
      if (take_broadcast & ~arrival_bank) begin
        cast_reg_valid <= 1'b1;
      end else if (serve_cast_reg) begin
        cast_reg_valid <= 1'b0;
      end
      if (take_broadcast & arrival_bank) begin
        cast_bank_valid <= 1'b1;
      end else if (serve_cast_bank) begin
        cast_bank_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      unicast_write <= dn_write_in;
      unicast_addr <= dn_addr_in;
      unicast_wdata <= dn_wdata_in;
    end
    if (take_broadcast & ~arrival_bank) begin
      cast_reg_addr <= dn_addr_in;
      cast_reg_wdata <= dn_wdata_in;
    end
    if (take_broadcast & arrival_bank) begin
      cast_bank_addr <= dn_addr_in;
      cast_bank_wdata <= dn_wdata_in;
    end
  end

  // REGISTER ACCESS
  assign reg_addr = serve_cast_reg ? cast_reg_addr : unicast_addr;
  assign reg_wdata = serve_cast_reg ? cast_reg_wdata : unicast_wdata;
  assign reg_write = serve_cast_reg | (serve_unicast_reg & unicast_write);
  assign reg_read = serve_unicast_reg & ~unicast_write;

  // BANK ACCESS
  assign bank_request = serve_cast_bank | serve_unicast_bank;
  assign bank_write = serve_cast_bank | unicast_write;
  assign bank_answer = ~serve_cast_bank;
  assign bank_addr = serve_cast_bank ? cast_bank_addr : unicast_addr;
  assign bank_wdata = serve_cast_bank ? cast_bank_wdata : unicast_wdata;

  // ANSWERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid_out <= 1'b0;
    end else begin
      up_valid_out <= up_valid_in | serve_unicast_reg | bank_done;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_unicast_reg) begin
      up_rdata_out <= unicast_write ? 32'd0 : reg_rdata;
    end else if (bank_done) begin
      up_rdata_out <= bank_rdata;
    end else begin
      up_rdata_out <= up_rdata_in;
    end
  end

endmodule
