// DMT symbol aligner: four tone partitions under the ring, chain and pilot loop.
module symbol_aligner #(
  parameter int LINES = 8
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        clk_afe,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        rst_afe_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  input  logic        tin0_valid,
  input  logic        tin0_sym,
  input  logic [2:0]  tin0_line,
  input  logic [11:0] tin0_tone,
  input  logic [15:0] tin0_re,
  input  logic [15:0] tin0_im,
  input  logic        tin1_valid,
  input  logic        tin1_sym,
  input  logic [2:0]  tin1_line,
  input  logic [11:0] tin1_tone,
  input  logic [15:0] tin1_re,
  input  logic [15:0] tin1_im,
  input  logic        tin2_valid,
  input  logic        tin2_sym,
  input  logic [2:0]  tin2_line,
  input  logic [11:0] tin2_tone,
  input  logic [15:0] tin2_re,
  input  logic [15:0] tin2_im,
  input  logic        tin3_valid,
  input  logic        tin3_sym,
  input  logic [2:0]  tin3_line,
  input  logic [11:0] tin3_tone,
  input  logic [15:0] tin3_re,
  input  logic [15:0] tin3_im,
  output logic        tout0_valid,
  output logic [2:0]  tout0_line,
  output logic [11:0] tout0_tone,
  output logic [15:0] tout0_re,
  output logic [15:0] tout0_im,
  output logic        tout1_valid,
  output logic [2:0]  tout1_line,
  output logic [11:0] tout1_tone,
  output logic [15:0] tout1_re,
  output logic [15:0] tout1_im,
  output logic        tout2_valid,
  output logic [2:0]  tout2_line,
  output logic [11:0] tout2_tone,
  output logic [15:0] tout2_re,
  output logic [15:0] tout2_im,
  output logic        tout3_valid,
  output logic [2:0]  tout3_line,
  output logic [11:0] tout3_tone,
  output logic [15:0] tout3_re,
  output logic [15:0] tout3_im,

  input  logic        sf_strobe,
  input  logic [3:0]  ring_id,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        nco_valid,
  output logic [23:0] nco_word,
  input  logic        nco_ready
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;
  logic afe_reset_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  reset_sync u_afe_reset (
    .clk       (clk_afe),
    .rst_n_in  (rst_afe_n),
    .test_mode (test_mode),
    .rst_n_out (afe_reset_n)
  );

  // SCAN
  // The flow stitches every chain, so the top's scan outputs are tied low here.
  logic [7:0] partition_scan [4];

  assign partition_scan[0] = scan_in[7:0];
  assign scan_out = 10'd0;

  // RING NODE
  logic        ring_request;
  logic        ring_request_write;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_wdata;
  logic        ring_acknowledge;
  logic        ring_answer_error;
  logic [31:0] ring_answer_rdata;

  ring_node u_ring_node (
    .clk_ring        (clk_ring),
    .rst_ring_n      (ring_reset_n),
    .core_reset_n    (core_reset_n),
    .ring_id         (ring_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_wdata   (ring_request_wdata),
    .acknowledge     (ring_acknowledge),
    .answer_error    (ring_answer_error),
    .answer_rdata    (ring_answer_rdata)
  );

  // REGISTER SPACE
  logic                access_write;
  logic [7:0]          access_offset;
  logic [31:0]         access_wdata;
  logic                table_request;
  logic                table_done;
  logic [31:0]         table_rdata;
  logic                state_request;
  logic                state_done;
  logic [31:0]         state_rdata;
  logic                bridge_chain_request;
  logic                bridge_chain_broadcast;
  logic [1:0]          bridge_chain_hops;
  logic [11:0]         bridge_chain_address;
  logic [31:0]         bridge_chain_wdata;
  logic                bridge_chain_sent;
  logic                bridge_chain_answer;
  logic [31:0]         chain_rdata;
  logic                loop_enable;
  logic                nco_enable;
  logic [2:0]          window_size;
  logic                window_restart;
  logic [11:0]         loop_pilot_tone;
  logic [1:0]          pilot_reference;
  logic [3:0]          gain_kp;
  logic [3:0]          gain_ki;
  logic [4:0]          nco_shift;
  logic [4*LINES-1:0]  line_enable;
  logic                nco_acc_write;
  logic [23:0]         nco_acc;
  logic [31:0]         symbol_count;
  logic [31:0]         sync_count;
  logic                init_done;
  logic                strobe_error;
  logic                strobe_error_clear;
  logic [31:0]         nco_count;

  reg_bridge #(.LINES(LINES)) u_reg_bridge (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .ring_reset_n       (ring_reset_n),
    .request            (ring_request),
    .request_write      (ring_request_write),
    .request_address    (ring_request_address),
    .request_wdata      (ring_request_wdata),
    .acknowledge        (ring_acknowledge),
    .answer_error       (ring_answer_error),
    .answer_rdata       (ring_answer_rdata),
    .access_write       (access_write),
    .access_offset      (access_offset),
    .access_wdata       (access_wdata),
    .table_request      (table_request),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .state_request      (state_request),
    .state_done         (state_done),
    .state_rdata        (state_rdata),
    .chain_request      (bridge_chain_request),
    .chain_broadcast    (bridge_chain_broadcast),
    .chain_hops         (bridge_chain_hops),
    .chain_address      (bridge_chain_address),
    .chain_wdata        (bridge_chain_wdata),
    .chain_sent         (bridge_chain_sent),
    .chain_answer       (bridge_chain_answer),
    .chain_rdata        (chain_rdata),
    .loop_enable        (loop_enable),
    .nco_enable         (nco_enable),
    .window_size        (window_size),
    .window_restart     (window_restart),
    .loop_pilot_tone    (loop_pilot_tone),
    .pilot_reference    (pilot_reference),
    .gain_kp            (gain_kp),
    .gain_ki            (gain_ki),
    .nco_shift          (nco_shift),
    .line_enable        (line_enable),
    .nco_acc_write      (nco_acc_write),
    .nco_acc            (nco_acc),
    .symbol_count       (symbol_count),
    .sync_count         (sync_count),
    .init_done          (init_done),
    .strobe_error       (strobe_error),
    .strobe_error_clear (strobe_error_clear),
    .nco_count          (nco_count)
  );

  // PARTITION CHAIN
  logic        dn_valid [4];
  logic        dn_write [4];
  logic        dn_bcast [4];
  logic [1:0]  dn_hops [4];
  logic [11:0] dn_addr [4];
  logic [31:0] dn_wdata [4];
  logic [2:0]  dn_sync [4];
  logic        up_valid [4];
  logic [31:0] up_rdata [4];
  logic        pos_valid;
  logic        pos_sym;
  logic [11:0] pos_tone;
  logic        broadcast_valid;
  logic [11:0] broadcast_address;
  logic [31:0] broadcast_data;
  logic        loop_chain_request;
  logic        loop_chain_write;
  logic [1:0]  loop_chain_hops;
  logic [11:0] loop_chain_address;
  logic [31:0] loop_chain_wdata;
  logic        loop_chain_sent;
  logic        loop_chain_answer;

  chain_master u_chain_master (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .broadcast_valid   (broadcast_valid),
    .broadcast_address (broadcast_address),
    .broadcast_data    (broadcast_data),
    .loop_request      (loop_chain_request),
    .loop_write        (loop_chain_write),
    .loop_hops         (loop_chain_hops),
    .loop_address      (loop_chain_address),
    .loop_wdata        (loop_chain_wdata),
    .loop_sent         (loop_chain_sent),
    .loop_answer       (loop_chain_answer),
    .ring_request      (bridge_chain_request),
    .ring_write        (access_write),
    .ring_broadcast    (bridge_chain_broadcast),
    .ring_hops         (bridge_chain_hops),
    .ring_address      (bridge_chain_address),
    .ring_wdata        (bridge_chain_wdata),
    .ring_sent         (bridge_chain_sent),
    .ring_answer       (bridge_chain_answer),
    .answer_rdata      (chain_rdata),
    .dn_valid          (dn_valid[0]),
    .dn_write          (dn_write[0]),
    .dn_bcast          (dn_bcast[0]),
    .dn_hops           (dn_hops[0]),
    .dn_addr           (dn_addr[0]),
    .dn_wdata          (dn_wdata[0]),
    .up_valid          (up_valid[0]),
    .up_rdata          (up_rdata[0])
  );

  // SUPERFRAME COUNTER
  superframe_counter u_superframe_counter (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .sf_strobe          (sf_strobe),
    .pos_valid          (pos_valid),
    .pos_sym            (pos_sym),
    .window_size        (window_size),
    .window_restart     (window_restart),
    .strobe_error_clear (strobe_error_clear),
    .dn_sync            (dn_sync[0]),
    .symbol_count       (symbol_count),
    .sync_count         (sync_count),
    .strobe_error       (strobe_error)
  );

  // TONE TABLE
  logic        tone_start;
  logic [11:0] tone_index;

  tone_position u_tone_position (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .pos_valid  (pos_valid),
    .pos_sym    (pos_sym),
    .pos_tone   (pos_tone),
    .tone_start (tone_start),
    .tone_index (tone_index)
  );

  tone_table u_tone_table (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .tone_start        (tone_start),
    .tone_index        (tone_index),
    .request           (table_request),
    .write             (access_write),
    .address           (access_offset),
    .wdata             (access_wdata),
    .done              (table_done),
    .rdata             (table_rdata),
    .broadcast_valid   (broadcast_valid),
    .broadcast_address (broadcast_address),
    .broadcast_data    (broadcast_data)
  );

  // PILOT LOOP
  logic nco_offer;

  pilot_loop #(.LINES(LINES)) u_pilot_loop (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .tone_start      (tone_start),
    .tone_index      (tone_index),
    .loop_enable     (loop_enable),
    .nco_enable      (nco_enable),
    .loop_pilot_tone (loop_pilot_tone),
    .pilot_reference (pilot_reference),
    .gain_kp         (gain_kp),
    .gain_ki         (gain_ki),
    .nco_shift       (nco_shift),
    .line_enable     (line_enable),
    .nco_acc_write   (nco_acc_write),
    .nco_acc_wdata   (access_wdata[23:0]),
    .nco_acc         (nco_acc),
    .nco_offer       (nco_offer),
    .init_done       (init_done),
    .state_request   (state_request),
    .state_write     (access_write),
    .state_address   (access_offset[6:0]),
    .state_wdata     (access_wdata),
    .state_done      (state_done),
    .state_rdata     (state_rdata),
    .chain_request   (loop_chain_request),
    .chain_write     (loop_chain_write),
    .chain_hops      (loop_chain_hops),
    .chain_address   (loop_chain_address),
    .chain_wdata     (loop_chain_wdata),
    .chain_sent      (loop_chain_sent),
    .chain_answer    (loop_chain_answer),
    .chain_rdata     (chain_rdata)
  );

  // NCO WORD
  nco_crossing u_nco_crossing (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .clk_afe    (clk_afe),
    .rst_afe_n  (afe_reset_n),
    .offer      (nco_offer),
    .offer_word (nco_acc),
    .nco_count  (nco_count),
    .nco_valid  (nco_valid),
    .nco_word   (nco_word),
    .nco_ready  (nco_ready)
  );

  // PARTITIONS
  // Tones go straight to each partition, whose input register is the block's west input register.
  tone_partition u_part0 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (partition_scan[0]),
    .scan_out     (partition_scan[1]),
    .tin_valid    (tin0_valid),
    .tin_sym      (tin0_sym),
    .tin_line     (tin0_line),
    .tin_tone     (tin0_tone),
    .tin_re       (tin0_re),
    .tin_im       (tin0_im),
    .tout_valid   (tout0_valid),
    .tout_line    (tout0_line),
    .tout_tone    (tout0_tone),
    .tout_re      (tout0_re),
    .tout_im      (tout0_im),
    .dn_valid_in  (dn_valid[0]),
    .dn_write_in  (dn_write[0]),
    .dn_bcast_in  (dn_bcast[0]),
    .dn_hops_in   (dn_hops[0]),
    .dn_addr_in   (dn_addr[0]),
    .dn_wdata_in  (dn_wdata[0]),
    .dn_sync_in   (dn_sync[0]),
    .dn_valid_out (dn_valid[1]),
    .dn_write_out (dn_write[1]),
    .dn_bcast_out (dn_bcast[1]),
    .dn_hops_out  (dn_hops[1]),
    .dn_addr_out  (dn_addr[1]),
    .dn_wdata_out (dn_wdata[1]),
    .dn_sync_out  (dn_sync[1]),
    .up_valid_in  (up_valid[1]),
    .up_rdata_in  (up_rdata[1]),
    .up_valid_out (up_valid[0]),
    .up_rdata_out (up_rdata[0]),
    .pos_valid    (pos_valid),
    .pos_sym      (pos_sym),
    .pos_tone     (pos_tone)
  );

  tone_partition u_part1 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (partition_scan[1]),
    .scan_out     (partition_scan[2]),
    .tin_valid    (tin1_valid),
    .tin_sym      (tin1_sym),
    .tin_line     (tin1_line),
    .tin_tone     (tin1_tone),
    .tin_re       (tin1_re),
    .tin_im       (tin1_im),
    .tout_valid   (tout1_valid),
    .tout_line    (tout1_line),
    .tout_tone    (tout1_tone),
    .tout_re      (tout1_re),
    .tout_im      (tout1_im),
    .dn_valid_in  (dn_valid[1]),
    .dn_write_in  (dn_write[1]),
    .dn_bcast_in  (dn_bcast[1]),
    .dn_hops_in   (dn_hops[1]),
    .dn_addr_in   (dn_addr[1]),
    .dn_wdata_in  (dn_wdata[1]),
    .dn_sync_in   (dn_sync[1]),
    .dn_valid_out (dn_valid[2]),
    .dn_write_out (dn_write[2]),
    .dn_bcast_out (dn_bcast[2]),
    .dn_hops_out  (dn_hops[2]),
    .dn_addr_out  (dn_addr[2]),
    .dn_wdata_out (dn_wdata[2]),
    .dn_sync_out  (dn_sync[2]),
    .up_valid_in  (up_valid[2]),
    .up_rdata_in  (up_rdata[2]),
    .up_valid_out (up_valid[1]),
    .up_rdata_out (up_rdata[1]),
    .pos_valid    (),
    .pos_sym      (),
    .pos_tone     ()
  );

  tone_partition u_part2 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (partition_scan[2]),
    .scan_out     (partition_scan[3]),
    .tin_valid    (tin2_valid),
    .tin_sym      (tin2_sym),
    .tin_line     (tin2_line),
    .tin_tone     (tin2_tone),
    .tin_re       (tin2_re),
    .tin_im       (tin2_im),
    .tout_valid   (tout2_valid),
    .tout_line    (tout2_line),
    .tout_tone    (tout2_tone),
    .tout_re      (tout2_re),
    .tout_im      (tout2_im),
    .dn_valid_in  (dn_valid[2]),
    .dn_write_in  (dn_write[2]),
    .dn_bcast_in  (dn_bcast[2]),
    .dn_hops_in   (dn_hops[2]),
    .dn_addr_in   (dn_addr[2]),
    .dn_wdata_in  (dn_wdata[2]),
    .dn_sync_in   (dn_sync[2]),
    .dn_valid_out (dn_valid[3]),
    .dn_write_out (dn_write[3]),
    .dn_bcast_out (dn_bcast[3]),
    .dn_hops_out  (dn_hops[3]),
    .dn_addr_out  (dn_addr[3]),
    .dn_wdata_out (dn_wdata[3]),
    .dn_sync_out  (dn_sync[3]),
    .up_valid_in  (up_valid[3]),
    .up_rdata_in  (up_rdata[3]),
    .up_valid_out (up_valid[2]),
    .up_rdata_out (up_rdata[2]),
    .pos_valid    (),
    .pos_sym      (),
    .pos_tone     ()
  );

  tone_partition u_part3 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (partition_scan[3]),
    .scan_out     (),
    .tin_valid    (tin3_valid),
    .tin_sym      (tin3_sym),
    .tin_line     (tin3_line),
    .tin_tone     (tin3_tone),
    .tin_re       (tin3_re),
    .tin_im       (tin3_im),
    .tout_valid   (tout3_valid),
    .tout_line    (tout3_line),
    .tout_tone    (tout3_tone),
    .tout_re      (tout3_re),
    .tout_im      (tout3_im),
    .dn_valid_in  (dn_valid[3]),
    .dn_write_in  (dn_write[3]),
    .dn_bcast_in  (dn_bcast[3]),
    .dn_hops_in   (dn_hops[3]),
    .dn_addr_in   (dn_addr[3]),
    .dn_wdata_in  (dn_wdata[3]),
    .dn_sync_in   (dn_sync[3]),
    .dn_valid_out (),
    .dn_write_out (),
    .dn_bcast_out (),
    .dn_hops_out  (),
    .dn_addr_out  (),
    .dn_wdata_out (),
    .dn_sync_out  (),
    .up_valid_in  (1'b0),
    .up_rdata_in  (32'd0),
    .up_valid_out (up_valid[3]),
    .up_rdata_out (up_rdata[3]),
    .pos_valid    (),
    .pos_sym      (),
    .pos_tone     ()
  );

endmodule
