// Even and odd line bank of 256 x 64 macros behind one clock gate.
module bank_pair #(
  parameter logic [31:0] INIT_ENTRY = 32'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        activity,       // pipeline registers on the gated clock
  output logic        gated_clk,

  input  logic        read_valid,
  input  logic [2:0]  read_line,
  input  logic [11:0] read_tone,

  input  logic        write_valid,
  input  logic [2:0]  write_line,
  input  logic [11:0] write_tone,
  input  logic [31:0] write_data,

  input  logic        aux_valid,
  input  logic [1:0]  aux_banks,
  input  logic        aux_write,
  input  logic        aux_init,
  input  logic [7:0]  aux_word,
  input  logic        aux_half,
  input  logic [31:0] aux_data,

  output logic [63:0] raw [2]
);

  logic [1:0]  enable;
  logic        access_before;
  logic [63:0] rdata [2];

  // CLOCK GATE
  // The gate stays open one edge after each access so that the read data
  // reaches its register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_before <= 1'b0;
    end else begin
      access_before <= |enable;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      ((|enable) | access_before | activity),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MACROS
  logic [63:0] write_mask;
  logic [63:0] aux_mask;

  assign write_mask = write_tone[5] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign aux_mask = aux_init ? {64{1'b1}}
                  : (aux_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        aux_hit;
    logic        write_hit;
    logic        read_hit;
    logic        write;
    logic [7:0]  addr;
    logic [63:0] wdata;
    logic [63:0] wmask;

    assign aux_hit = aux_valid & aux_banks[b];
    assign write_hit = write_valid & (write_line[0] == 1'(b));
    assign read_hit = read_valid & (read_line[0] == 1'(b));
    assign enable[b] = aux_hit | write_hit | read_hit;

    always_comb begin
      if (aux_hit) begin
        write = aux_write;
        addr = aux_word;
        wdata = aux_init ? {INIT_ENTRY, INIT_ENTRY} : {aux_data, aux_data};
        wmask = aux_mask;
      end else if (write_hit) begin
        write = 1'b1;
        addr = {write_line[2:1], write_tone[11:6]};
        wdata = {write_data, write_data};
        wmask = write_mask;
      end else begin
        write = 1'b0;
        addr = {read_line[2:1], read_tone[11:6]};
        wdata = {write_data, write_data};
        wmask = write_mask;
      end
    end

    sram_256x64 u_sram (
      .clk    (gated_clk),
      .enable (enable[b]),
      .write  (write),
      .addr   (addr),
      .wdata  (wdata),
      .wmask  (wmask),
      .rdata  (rdata[b])
    );

    always_ff @(posedge gated_clk) begin
      raw[b] <= rdata[b];
    end
  end

endmodule
