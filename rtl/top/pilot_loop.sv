// Pilot phase detector, loop filter and NCO accumulator with the loop state memory.
module pilot_loop #(
  parameter int LINES = 8
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                tone_start,
  input  logic [11:0]         tone_index,

  // settings
  input  logic                loop_enable,
  input  logic                nco_enable,
  input  logic [11:0]         loop_pilot_tone,
  input  logic [1:0]          pilot_reference,
  input  logic [3:0]          gain_kp,
  input  logic [3:0]          gain_ki,
  input  logic [4:0]          nco_shift,
  input  logic [4*LINES-1:0]  line_enable,
  input  logic                nco_acc_write,
  input  logic [23:0]         nco_acc_wdata,
  output logic [23:0]         nco_acc,
  output logic                nco_offer,
  output logic                init_done,

  // ring access to the loop state
  input  logic                state_request,
  input  logic                state_write,
  input  logic [6:0]          state_address,
  input  logic [31:0]         state_wdata,
  output logic                state_done,
  output logic [31:0]         state_rdata,

  // chain
  output logic                chain_request,
  output logic                chain_write,
  output logic [1:0]          chain_hops,
  output logic [11:0]         chain_address,
  output logic [31:0]         chain_wdata,
  input  logic                chain_sent,
  input  logic                chain_answer,
  input  logic [31:0]         chain_rdata
);

  localparam int GLOBAL_LINES = 4 * LINES;

  localparam logic [11:0] DELAY_PENDING = 12'h010;
  localparam logic [11:0] PILOT         = 12'h020;

  typedef enum logic [4:0] {
    IDLE,
    WAIT_LINE,
    LOAD_FREQUENCY,
    LOAD_DELAY,
    WAIT_PILOT,
    ERROR,
    SHIFT,
    FREQUENCY_LOW,
    FREQUENCY,
    DELAY_LOW,
    DELAY,
    STORE_FREQUENCY,
    STORE_DELAY,
    NCO_SHIFT,
    NCO_LOW,
    NCO_ADD,
    NCO_WRITE,
    NCO_OFFER
  } state_t;

  state_t state;

  // SATURATION
  function automatic logic [31:0] saturate_32(input logic [34:0] value);
    if (value[34:31] == 4'b0000 || value[34:31] == 4'b1111)
      return value[31:0];
    return value[34] ? 32'h8000_0000 : 32'h7FFF_FFFF;
  endfunction

  function automatic logic [23:0] saturate_24(input logic [37:0] value);
    if (value[37:23] == '0 || value[37:23] == '1)
      return value[23:0];
    return value[37] ? 24'h80_0000 : 24'h7F_FFFF;
  endfunction

  // LINE COUNTERS
  // The pilot of the next enabled line is read while the current line is
  // computed, so the chain stays busy and the loop takes about two chain
  // round trips a line.
  logic [1:0]  part;            // line being computed
  logic [2:0]  line;
  logic [4:0]  global_line;
  logic [1:0]  read_part;       // next line to read
  logic [2:0]  read_line;
  logic [4:0]  read_global;
  logic        reads_done;
  logic        read_selected;
  logic        slot_assigned;   // pilot read issued for the next line
  logic        slot_filled;
  logic [31:0] slot_pilot;
  logic [1:0]  slot_part;
  logic [2:0]  slot_line;
  logic [4:0]  slot_global;
  logic        chain_busy;
  logic        chain_waiting;
  logic        chain_reading;
  logic [1:0]  write_part;
  logic [2:0]  write_line;
  logic [23:0] write_data;
  logic        write_pending;
  logic        issue_write;
  logic        issue_read;
  logic        read_skip;

  assign read_selected = line_enable[read_global];

  // START
  logic [12:0] trigger_tone;
  logic        loop_start;

  assign loop_start = state == IDLE && tone_start && {1'b0, tone_index} == trigger_tone && loop_enable && init_done;

  // LOOP REGISTERS
  logic [31:0] pilot;
  logic        reference_re_negative;
  logic        reference_im_negative;
  logic [17:0] pilot_re;
  logic [17:0] pilot_im;
  logic [17:0] error;
  logic [32:0] integral_step;
  logic [32:0] proportional_step;
  logic [31:0] frequency;
  logic [33:0] partial;
  logic [31:0] delay;
  logic [36:0] frequency_sum;
  logic [36:0] nco_step;
  logic [23:0] nco_result;
  logic        nco_written;

  // MEMORY PORT
  logic [5:0]  init_count;
  logic        init_active;
  logic        state_busy;
  logic        state_issue;
  logic        read_frequency;
  logic        read_delay;
  logic        store_frequency;
  logic        store_delay;
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] memory_wmask;
  logic [63:0] memory_rdata;
  logic [63:0] read_data;
  logic [2:0]  frequency_stage;
  logic [2:0]  delay_stage;
  logic [2:0]  ring_stage;

  assign read_frequency  = state == LOAD_FREQUENCY;
  assign read_delay      = state == LOAD_DELAY;
  assign store_frequency = state == STORE_FREQUENCY;
  assign store_delay     = state == STORE_DELAY;
  assign state_issue     = state_request && !state_busy && !init_active && state == IDLE && !loop_start;

  assign init_done = !init_active;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      init_count <= '0;
      init_active <= 1'b1;
      state_busy <= 1'b0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      frequency_stage <= '0;
      delay_stage <= '0;
      ring_stage <= '0;
    end else begin
      if (init_active) begin
        init_count <= init_count + 6'd1;
        init_active <= init_count != 6'd63;
      end

      if (state_issue)
        state_busy <= 1'b1;
      else if (ring_stage[2])
        state_busy <= 1'b0;

      memory_enable <= init_active || read_frequency || read_delay || store_frequency || store_delay || state_issue;
      memory_write <= init_active || store_frequency || store_delay || (state_issue && state_write);

      frequency_stage <= {frequency_stage[1:0], read_frequency};
      delay_stage <= {delay_stage[1:0], read_delay};
      ring_stage <= {ring_stage[1:0], state_issue};
    end

  always_ff @(posedge clk_core) begin
    memory_wmask <= '1;
    if (init_active) begin
      memory_address <= init_count;
      memory_wdata <= '0;
    end else if (state == IDLE) begin
      memory_address <= state_address[6:1];
      memory_wdata <= {state_wdata, state_wdata};
      memory_wmask <= state_address[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else begin
      memory_address <= {global_line, read_delay || store_delay};
      memory_wdata <= store_delay ? {{14{error[17]}}, error, delay} : {32'd0, frequency};
    end
  end

  sram_64x64 u_state (
    .clk   (clk_core),
    .enable(memory_enable),
    .write (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .wmask (memory_wmask),
    .rdata (memory_rdata)
  );

  always_ff @(posedge clk_core)
    read_data <= memory_rdata;

  assign state_done  = ring_stage[2];
  assign state_rdata = state_address[0] ? read_data[63:32] : read_data[31:0];

  // LOOP ARITHMETIC
  assign reference_re_negative = pilot_reference[0] ^ pilot_reference[1];
  assign reference_im_negative = pilot_reference[1];
  assign pilot_re = {{2{pilot[31]}}, pilot[31:16]};
  assign pilot_im = {{2{pilot[15]}}, pilot[15:0]};

  // Every wide sum is split at bit 17 over two states, low half with its
  // carry first, so that no carry chain is longer than 21 bits in one cycle.
  logic [17:0] frequency_high;
  logic [17:0] integral_high;
  logic [16:0] delay_high;
  logic [16:0] proportional_high;
  logic [17:0] partial_high;
  logic [19:0] frequency_term_high;
  logic [20:0] nco_acc_high;
  logic [20:0] nco_step_high;
  logic [17:0] low_first;
  logic [17:0] low_second;

  assign frequency_high      = {{3{frequency[31]}}, frequency[31:17]};
  assign integral_high       = {{2{integral_step[32]}}, integral_step[32:17]};
  assign delay_high          = {{2{delay[31]}}, delay[31:17]};
  assign proportional_high   = {proportional_step[32], proportional_step[32:17]};
  assign partial_high        = {partial[33], partial[33:17]};
  assign frequency_term_high = {{5{frequency[31]}}, frequency[31:17]};
  assign nco_acc_high        = {{14{nco_acc[23]}}, nco_acc[23:17]};
  assign nco_step_high       = {nco_step[36], nco_step[36:17]};

  always_ff @(posedge clk_core) begin
    if (frequency_stage[2])
      frequency <= read_data[31:0];
    if (delay_stage[2])
      delay <= read_data[31:0];

    case (state)
      WAIT_PILOT:
        pilot <= slot_pilot;
      ERROR:
        error <= (reference_im_negative ? -pilot_re : pilot_re) + (reference_re_negative ? pilot_im : -pilot_im);
      SHIFT: begin
        integral_step <= {{15{error[17]}}, error} << gain_ki;
        proportional_step <= {{15{error[17]}}, error} << gain_kp;
      end
      FREQUENCY_LOW: begin
        low_first <= {1'b0, frequency[16:0]} + {1'b0, integral_step[16:0]};
        low_second <= {1'b0, delay[16:0]} + {1'b0, proportional_step[16:0]};
      end
      FREQUENCY: begin
        frequency <= saturate_32({frequency_high + integral_high + 18'(low_first[17]), low_first[16:0]});
        partial <= {delay_high + proportional_high + 17'(low_second[17]), low_second[16:0]};
      end
      DELAY_LOW: begin
        low_first <= {1'b0, partial[16:0]} + {1'b0, frequency[16:0]};
        low_second <= {1'b0, frequency_sum[16:0]} + {1'b0, frequency[16:0]};
      end
      DELAY: begin
        delay <= saturate_32({partial_high + frequency_high + 18'(low_first[17]), low_first[16:0]});
        frequency_sum <= {frequency_sum[36:17] + frequency_term_high + 20'(low_second[17]), low_second[16:0]};
      end
      NCO_SHIFT:
        nco_step <= $signed(frequency_sum) >>> nco_shift;
      NCO_LOW:
        low_first <= {1'b0, nco_acc[16:0]} + {1'b0, nco_step[16:0]};
      NCO_ADD:
        nco_result <= saturate_24({nco_acc_high + nco_step_high + 21'(low_first[17]), low_first[16:0]});
      default: ;
    endcase

    if (loop_start)
      frequency_sum <= '0;
  end

  // SEQUENCE
  logic        line_ready;
  logic        loop_done;

  assign line_ready = slot_filled && frequency_stage == '0 && delay_stage == '0 && !write_pending;
  assign loop_done  = reads_done && !slot_assigned && !write_pending && !chain_busy;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      state <= IDLE;
      part <= '0;
      line <= '0;
      global_line <= '0;
      trigger_tone <= '0;
    end else begin
      trigger_tone <= {1'b0, loop_pilot_tone} + 13'd5;

      case (state)
        IDLE:
          if (loop_start)
            state <= WAIT_LINE;
        WAIT_LINE:
          if (slot_assigned) begin
            part <= slot_part;
            line <= slot_line;
            global_line <= slot_global;
            state <= LOAD_FREQUENCY;
          end else if (loop_done && nco_enable) begin
            state <= NCO_SHIFT;
          end else if (loop_done) begin
            state <= IDLE;
          end
        LOAD_FREQUENCY:
          state <= LOAD_DELAY;
        LOAD_DELAY:
          state <= WAIT_PILOT;
        WAIT_PILOT:
          if (line_ready)
            state <= ERROR;
        ERROR:
          state <= SHIFT;
        SHIFT:
          state <= FREQUENCY_LOW;
        FREQUENCY_LOW:
          state <= FREQUENCY;
        FREQUENCY:
          state <= DELAY_LOW;
        DELAY_LOW:
          state <= DELAY;
        DELAY:
          state <= STORE_FREQUENCY;
        STORE_FREQUENCY:
          state <= STORE_DELAY;
        STORE_DELAY:
          state <= WAIT_LINE;
        NCO_SHIFT:
          state <= NCO_LOW;
        NCO_LOW:
          state <= NCO_ADD;
        NCO_ADD:
          state <= NCO_WRITE;
        NCO_WRITE:
          state <= NCO_OFFER;
        NCO_OFFER:
          state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  // CHAIN ACCESSES
  assign chain_busy  = chain_request || chain_waiting;
  assign issue_write = write_pending && !chain_busy;
  assign issue_read  = state != IDLE && !reads_done && read_selected && !slot_assigned && !write_pending && !chain_busy;
  assign read_skip   = state != IDLE && !reads_done && !read_selected;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      read_part <= '0;
      read_line <= '0;
      read_global <= '0;
      reads_done <= 1'b1;
      slot_assigned <= 1'b0;
      slot_filled <= 1'b0;
      write_pending <= 1'b0;
      chain_request <= 1'b0;
      chain_waiting <= 1'b0;
      chain_reading <= 1'b0;
    end else begin
      if (loop_start) begin
        read_part <= '0;
        read_line <= '0;
        read_global <= '0;
        reads_done <= 1'b0;
      end else if (issue_read || read_skip) begin
        read_global <= read_global + 5'd1;
        read_line <= read_line == 3'(LINES - 1) ? 3'd0 : read_line + 3'd1;
        read_part <= read_line == 3'(LINES - 1) ? read_part + 2'd1 : read_part;
        reads_done <= read_global == 5'(GLOBAL_LINES - 1);
      end

      if (issue_read)
        slot_assigned <= 1'b1;
      else if (state == WAIT_PILOT && line_ready)
        slot_assigned <= 1'b0;

      if (chain_answer && chain_reading)
        slot_filled <= 1'b1;
      else if (state == WAIT_PILOT && line_ready)
        slot_filled <= 1'b0;

      if (state == STORE_FREQUENCY)
        write_pending <= 1'b1;
      else if (issue_write)
        write_pending <= 1'b0;

      if (issue_write || issue_read) begin
        chain_request <= 1'b1;
        chain_reading <= issue_read;
      end else if (chain_sent) begin
        chain_request <= 1'b0;
      end

      if (chain_sent)
        chain_waiting <= 1'b1;
      else if (chain_answer)
        chain_waiting <= 1'b0;
    end

  always_ff @(posedge clk_core) begin
    if (state == STORE_FREQUENCY) begin
      write_part <= part;
      write_line <= line;
      write_data <= delay[31:8];
    end

    if (issue_read) begin
      slot_part <= read_part;
      slot_line <= read_line;
      slot_global <= read_global;
    end

    if (chain_answer && chain_reading)
      slot_pilot <= chain_rdata;

    if (issue_write) begin
      chain_write <= 1'b1;
      chain_hops <= write_part;
      chain_address <= DELAY_PENDING + 12'(write_line);
      chain_wdata <= {8'd0, write_data};
    end else if (issue_read) begin
      chain_write <= 1'b0;
      chain_hops <= read_part;
      chain_address <= PILOT + 12'(read_line);
      chain_wdata <= 32'd0;
    end
  end

  // NCO ACCUMULATOR
  // A ring write of NCO_ACC while the loop is adding to it wins, because
  // software sets an absolute offset.
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      nco_acc <= '0;
      nco_written <= 1'b0;
    end else begin
      if (nco_acc_write)
        nco_acc <= nco_acc_wdata;
      else if (state == NCO_WRITE && !nco_written)
        nco_acc <= nco_result;

      if (state == NCO_SHIFT)
        nco_written <= 1'b0;
      else if (nco_acc_write)
        nco_written <= 1'b1;
    end

  assign nco_offer = state == NCO_OFFER;

endmodule
