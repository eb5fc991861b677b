// Core side of the ring handshake, register space decode and the top registers.
module reg_bridge #(
  parameter int LINES = 8
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 ring_reset_n,

  // ring handshake
  input  logic                 request,
  input  logic                 request_write,
  input  logic [15:0]          request_address,
  input  logic [31:0]          request_wdata,
  output logic                 acknowledge,
  output logic                 answer_error,
  output logic [31:0]          answer_rdata,

  // access to the units
  output logic                 access_write,
  output logic [7:0]           access_offset,
  output logic [31:0]          access_wdata,
  output logic                 table_request,
  input  logic                 table_done,
  input  logic [31:0]          table_rdata,
  output logic                 state_request,
  input  logic                 state_done,
  input  logic [31:0]          state_rdata,
  output logic                 chain_request,
  output logic                 chain_broadcast,
  output logic [1:0]           chain_hops,
  output logic [11:0]          chain_address,
  output logic [31:0]          chain_wdata,
  input  logic                 chain_sent,
  input  logic                 chain_answer,
  input  logic [31:0]          chain_rdata,

  // top registers
  output logic                 loop_enable,
  output logic                 nco_enable,
  output logic [2:0]           window_size,
  output logic                 window_restart,
  output logic [11:0]          loop_pilot_tone,
  output logic [1:0]           pilot_reference,
  output logic [3:0]           gain_kp,
  output logic [3:0]           gain_ki,
  output logic [4:0]           nco_shift,
  output logic [4*LINES-1:0]   line_enable,
  output logic                 nco_acc_write,
  input  logic [23:0]          nco_acc,
  input  logic [31:0]          symbol_count,
  input  logic [31:0]          sync_count,
  input  logic                 init_done,
  input  logic                 strobe_error,
  output logic                 strobe_error_clear,
  input  logic [31:0]          nco_count
);

  localparam logic [31:0] IDENTITY = {16'h5341, 8'h01, 8'(LINES)};
  localparam logic [11:0] PARTITION_WINDOW = 12'h008;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_UNIT,
    WAIT_SEND,
    WAIT_ANSWER,
    DRAIN,
    ANSWER
  } state_t;

  state_t      state;
  logic [15:0] access_address;
  logic        request_sync;
  logic        ring_ready;

  // CROSSING
  sync_2ff #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_ring_ready_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (ring_reset_n),
    .q     (ring_ready)
  );

  // ADDRESS DECODE
  logic top_region;
  logic table_region;
  logic state_region;
  logic partition_region;
  logic broadcast_region;
  logic top_write;
  logic window_write;

  assign top_region       = access_address[15:8] == 8'h00;
  assign table_region     = access_address[15:8] == 8'h10;
  assign state_region     = access_address[15:7] == 9'h040;
  assign partition_region = access_address[15:14] == 2'b01;
  assign broadcast_region = access_address[15:12] == 4'h8;
  assign top_write        = state == DECODE && top_region && access_write;
  assign window_write     = top_region && access_write && access_address[7:0] == 8'h02;

  // TOP REGISTER READ
  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = 32'd0;
    case (access_address[7:0])
      8'h00: top_rdata = IDENTITY;
      8'h01: top_rdata[1:0] = {nco_enable, loop_enable};
      8'h02: top_rdata[2:0] = window_size;
      8'h03: top_rdata[11:0] = loop_pilot_tone;
      8'h04: top_rdata[1:0] = pilot_reference;
      8'h05: top_rdata = {11'd0, nco_shift, 4'd0, gain_ki, 4'd0, gain_kp};
      8'h06: top_rdata[4*LINES-1:0] = line_enable;
      8'h07: top_rdata[23:0] = nco_acc;
      8'h08: top_rdata = symbol_count;
      8'h09: top_rdata = sync_count;
      8'h0A: top_rdata[1:0] = {strobe_error, init_done};
      8'h0B: top_rdata = nco_count;
      default: top_rdata = 32'd0;
    endcase
  end

  // HANDSHAKE STATE
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      table_request <= 1'b0;
      state_request <= 1'b0;
      chain_request <= 1'b0;
    end else if (!ring_ready) begin
      // A chain access that has left the top still gets its answer, which is dropped here.
      if ((state == WAIT_ANSWER || state == DRAIN) && !chain_answer)
        state <= DRAIN;
      else if (state == WAIT_SEND && chain_sent && !chain_broadcast)
        state <= DRAIN;
      else
        state <= IDLE;
      acknowledge <= 1'b0;
      table_request <= 1'b0;
      state_request <= 1'b0;
      chain_request <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (request_sync)
            state <= DECODE;
        DECODE:
          if (table_region) begin
            table_request <= 1'b1;
            state <= WAIT_UNIT;
          end else if (state_region) begin
            state_request <= 1'b1;
            state <= WAIT_UNIT;
          end else if (partition_region || (broadcast_region && access_write) || window_write) begin
            chain_request <= 1'b1;
            state <= WAIT_SEND;
          end else begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        WAIT_UNIT:
          if (table_done || state_done) begin
            table_request <= 1'b0;
            state_request <= 1'b0;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        WAIT_SEND:
          if (chain_sent) begin
            chain_request <= 1'b0;
            if (chain_broadcast) begin
              acknowledge <= 1'b1;
              state <= ANSWER;
            end else begin
              state <= WAIT_ANSWER;
            end
          end
        WAIT_ANSWER:
          if (chain_answer) begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        DRAIN:
          if (chain_answer)
            state <= IDLE;
        ANSWER:
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        default:
          state <= IDLE;
      endcase
    end

  // HELD ACCESS AND ANSWER
  always_ff @(posedge clk_core) begin
    if (state == IDLE && request_sync) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end

    case (state)
      DECODE: begin
        answer_error <= !(top_region || (broadcast_region && access_write));
        answer_rdata <= top_rdata;
      end
      WAIT_UNIT: begin
        answer_error <= 1'b0;
        answer_rdata <= table_done ? table_rdata : state_rdata;
      end
      WAIT_ANSWER: begin
        answer_error <= 1'b0;
        answer_rdata <= chain_rdata;
      end
      default: ;
    endcase

    // Writes answer 0, whatever the unit returns.
    if (access_write)
      answer_rdata <= 32'd0;
  end

  // CHAIN REQUEST
  // A WINDOW write is copied to every partition by broadcast before it is answered.
  assign chain_broadcast = access_address[15] || window_write;
  assign chain_hops      = access_address[13:12];
  assign chain_address   = window_write ? PARTITION_WINDOW : access_address[11:0];
  assign chain_wdata     = window_write ? {29'd0, access_wdata[2:0]} : access_wdata;

  assign access_offset = access_address[7:0];

  // TOP REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      loop_enable <= 1'b0;
      nco_enable <= 1'b0;
      window_size <= '0;
      loop_pilot_tone <= '0;
      pilot_reference <= '0;
      gain_kp <= '0;
      gain_ki <= '0;
      nco_shift <= '0;
      line_enable <= '0;
    end else if (top_write) begin
      case (access_address[7:0])
        8'h01: {nco_enable, loop_enable} <= access_wdata[1:0];
        8'h02: window_size <= access_wdata[2:0];
        8'h03: loop_pilot_tone <= access_wdata[11:0];
        8'h04: pilot_reference <= access_wdata[1:0];
        8'h05: begin
          gain_kp <= access_wdata[3:0];
          gain_ki <= access_wdata[11:8];
          nco_shift <= access_wdata[20:16];
        end
        8'h06: line_enable <= access_wdata[4*LINES-1:0];
        default: ;
      endcase
    end

  assign window_restart     = top_write && access_address[7:0] == 8'h02;
  assign nco_acc_write      = top_write && access_address[7:0] == 8'h07;
  assign strobe_error_clear = top_write && access_address[7:0] == 8'h0A && access_wdata[1];

endmodule
