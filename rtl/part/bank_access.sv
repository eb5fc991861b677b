// Init sequence and chain accesses to the coefficient and error banks.
module bank_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipeline_busy,

  output logic        init_done,
  output logic        bank_ready,
  input  logic        request,
  input  logic        request_write,
  input  logic        request_answer,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        done,
  output logic [31:0] rdata,

  output logic        aux_coef,      // access this cycle
  output logic        aux_error,
  output logic [1:0]  aux_banks,
  output logic        aux_write,
  output logic        aux_init,
  output logic [7:0]  aux_word,
  output logic        aux_half,
  output logic [31:0] aux_data,

  input  logic [63:0] coef_raw [2],
  input  logic [63:0] error_raw [2]
);

  logic       init_active;
  logic [7:0] init_count;
  logic       aux_answer;
  logic       access_d1;
  logic       access_d2;
  logic       answer_d1;
  logic       answer_d2;
  logic       write_d1;
  logic       write_d2;
  logic       error_d1;
  logic       error_d2;
  logic       bank_d1;
  logic       bank_d2;
  logic       half_d1;
  logic       half_d2;

  assign bank_ready = init_done & ~pipeline_busy & ~(aux_coef | aux_error)
                    & ~access_d1 & ~access_d2;

  // INIT AND CHAIN ACCESS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_count <= 8'd0;
      init_done <= 1'b0;
      aux_coef <= 1'b0;
      aux_error <= 1'b0;
      aux_banks <= 2'b00;
      aux_write <= 1'b0;
      aux_init <= 1'b0;
      aux_answer <= 1'b0;
    end else if (init_active) begin
      aux_coef <= 1'b1;
      aux_error <= 1'b1;
      aux_banks <= 2'b11;
      aux_write <= 1'b1;
      aux_init <= 1'b1;
      aux_answer <= 1'b0;
      init_count <= init_count + 8'd1;
      if (init_count == 8'd255) begin
        init_active <= 1'b0;
      end
    end else begin
      init_done <= init_done | (aux_init & (aux_word == 8'd255));
      aux_coef <= request & ~request_addr[10];
      aux_error <= request & request_addr[10];
      aux_banks <= request_addr[7] ? 2'b10 : 2'b01;
      aux_write <= request_write;
      aux_init <= 1'b0;
      aux_answer <= request & request_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      aux_word <= init_count;
    end else if (request) begin
      aux_word <= {request_addr[9:8], request_addr[6:1]};
      aux_half <= request_addr[0];
      aux_data <= request_wdata;
    end
  end

  // ANSWER
  // Read data reaches the raw register one edge after the macro access, so
  // the answer leaves two edges after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_d1 <= 1'b0;
      access_d2 <= 1'b0;
      answer_d1 <= 1'b0;
      answer_d2 <= 1'b0;
    end else begin
      access_d1 <= (aux_coef | aux_error) & ~aux_init;
      access_d2 <= access_d1;
      answer_d1 <= aux_answer;
      answer_d2 <= answer_d1;
    end
  end

  always_ff @(posedge clk) begin
    write_d1 <= aux_write;
    write_d2 <= write_d1;
    error_d1 <= aux_error;
    error_d2 <= error_d1;
    bank_d1 <= aux_banks[1];
    bank_d2 <= bank_d1;
    half_d1 <= aux_half;
    half_d2 <= half_d1;
  end

  logic [63:0] raw;

  assign raw = error_d2 ? error_raw[bank_d2] : coef_raw[bank_d2];
  assign done = answer_d2;
  assign rdata = write_d2 ? 32'd0 : (half_d2 ? raw[63:32] : raw[31:0]);

endmodule
