// Display driver chip: pad ring around the core.
module ddic (
  // WEST EDGE
  input  logic [15:0] link_d,
  input  logic        link_clk,
  input  logic        link_valid,
  output logic        te,

  // EAST EDGE
  output logic [23:0] pix_d,
  output logic        pix_hs,
  output logic        pix_vs,
  output logic        pix_de,
  output logic        pix_clk,

  // NORTH EDGE
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_frame,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic [15:0] link_d_core;
  logic        link_clk_core;
  logic        link_valid_core;
  logic        te_core;
  logic [23:0] pix_d_core;
  logic        pix_hs_core;
  logic        pix_vs_core;
  logic        pix_de_core;
  logic        pix_clk_core;
  logic        core_clk_core;
  logic        ring_clk_core;
  logic        rst_n_core;
  logic        ring_frame_core;
  logic        ring_in_core;
  logic        ring_out_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [1:0]  scan_in_core;
  logic [1:0]  scan_out_core;

  // WEST PADS
  pad_in  u_pad_link_d_0 (.pad(link_d[0]), .p2c(link_d_core[0]));
  pad_in  u_pad_link_d_1 (.pad(link_d[1]), .p2c(link_d_core[1]));
  pad_in  u_pad_link_d_2 (.pad(link_d[2]), .p2c(link_d_core[2]));
  pad_in  u_pad_link_d_3 (.pad(link_d[3]), .p2c(link_d_core[3]));
  pad_in  u_pad_link_d_4 (.pad(link_d[4]), .p2c(link_d_core[4]));
  pad_in  u_pad_link_d_5 (.pad(link_d[5]), .p2c(link_d_core[5]));
  pad_in  u_pad_link_d_6 (.pad(link_d[6]), .p2c(link_d_core[6]));
  pad_in  u_pad_link_d_7 (.pad(link_d[7]), .p2c(link_d_core[7]));
  pad_in  u_pad_link_d_8 (.pad(link_d[8]), .p2c(link_d_core[8]));
  pad_in  u_pad_link_d_9 (.pad(link_d[9]), .p2c(link_d_core[9]));
  pad_in  u_pad_link_d_10 (.pad(link_d[10]), .p2c(link_d_core[10]));
  pad_in  u_pad_link_d_11 (.pad(link_d[11]), .p2c(link_d_core[11]));
  pad_in  u_pad_link_d_12 (.pad(link_d[12]), .p2c(link_d_core[12]));
  pad_in  u_pad_link_d_13 (.pad(link_d[13]), .p2c(link_d_core[13]));
  pad_in  u_pad_link_d_14 (.pad(link_d[14]), .p2c(link_d_core[14]));
  pad_in  u_pad_link_d_15 (.pad(link_d[15]), .p2c(link_d_core[15]));
  pad_in  u_pad_link_clk (.pad(link_clk), .p2c(link_clk_core));
  pad_in  u_pad_link_valid (.pad(link_valid), .p2c(link_valid_core));
  pad_out u_pad_te (.pad(te), .c2p(te_core));
  (* keep *) pad_vdd u_pad_vdd_w ();
  (* keep *) pad_vss u_pad_vss_w ();
  (* keep *) pad_iovdd u_pad_iovdd_w ();
  (* keep *) pad_iovss u_pad_iovss_w ();

  // EAST PADS
  pad_out u_pad_pix_d_0 (.pad(pix_d[0]), .c2p(pix_d_core[0]));
  pad_out u_pad_pix_d_1 (.pad(pix_d[1]), .c2p(pix_d_core[1]));
  pad_out u_pad_pix_d_2 (.pad(pix_d[2]), .c2p(pix_d_core[2]));
  pad_out u_pad_pix_d_3 (.pad(pix_d[3]), .c2p(pix_d_core[3]));
  pad_out u_pad_pix_d_4 (.pad(pix_d[4]), .c2p(pix_d_core[4]));
  pad_out u_pad_pix_d_5 (.pad(pix_d[5]), .c2p(pix_d_core[5]));
  pad_out u_pad_pix_d_6 (.pad(pix_d[6]), .c2p(pix_d_core[6]));
  pad_out u_pad_pix_d_7 (.pad(pix_d[7]), .c2p(pix_d_core[7]));
  pad_out u_pad_pix_d_8 (.pad(pix_d[8]), .c2p(pix_d_core[8]));
  pad_out u_pad_pix_d_9 (.pad(pix_d[9]), .c2p(pix_d_core[9]));
  pad_out u_pad_pix_d_10 (.pad(pix_d[10]), .c2p(pix_d_core[10]));
  pad_out u_pad_pix_d_11 (.pad(pix_d[11]), .c2p(pix_d_core[11]));
  pad_out u_pad_pix_d_12 (.pad(pix_d[12]), .c2p(pix_d_core[12]));
  pad_out u_pad_pix_d_13 (.pad(pix_d[13]), .c2p(pix_d_core[13]));
  pad_out u_pad_pix_d_14 (.pad(pix_d[14]), .c2p(pix_d_core[14]));
  pad_out u_pad_pix_d_15 (.pad(pix_d[15]), .c2p(pix_d_core[15]));
  pad_out u_pad_pix_d_16 (.pad(pix_d[16]), .c2p(pix_d_core[16]));
  pad_out u_pad_pix_d_17 (.pad(pix_d[17]), .c2p(pix_d_core[17]));
  pad_out u_pad_pix_d_18 (.pad(pix_d[18]), .c2p(pix_d_core[18]));
  pad_out u_pad_pix_d_19 (.pad(pix_d[19]), .c2p(pix_d_core[19]));
  pad_out u_pad_pix_d_20 (.pad(pix_d[20]), .c2p(pix_d_core[20]));
  pad_out u_pad_pix_d_21 (.pad(pix_d[21]), .c2p(pix_d_core[21]));
  pad_out u_pad_pix_d_22 (.pad(pix_d[22]), .c2p(pix_d_core[22]));
  pad_out u_pad_pix_d_23 (.pad(pix_d[23]), .c2p(pix_d_core[23]));
  pad_out u_pad_pix_hs (.pad(pix_hs), .c2p(pix_hs_core));
  pad_out u_pad_pix_vs (.pad(pix_vs), .c2p(pix_vs_core));
  pad_out u_pad_pix_de (.pad(pix_de), .c2p(pix_de_core));
  pad_out u_pad_pix_clk (.pad(pix_clk), .c2p(pix_clk_core));
  (* keep *) pad_vdd u_pad_vdd_e ();
  (* keep *) pad_vss u_pad_vss_e ();
  (* keep *) pad_iovdd u_pad_iovdd_e ();
  (* keep *) pad_iovss u_pad_iovss_e ();

  // NORTH PADS
  pad_in  u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  pad_in  u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
  pad_in  u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  pad_in  u_pad_ring_frame (.pad(ring_frame), .p2c(ring_frame_core));
  pad_in  u_pad_ring_in (.pad(ring_in), .p2c(ring_in_core));
  pad_out u_pad_ring_out (.pad(ring_out), .c2p(ring_out_core));
  pad_in  u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  pad_in  u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  pad_in  u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  pad_in  u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  pad_out u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  pad_out u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  (* keep *) pad_vdd u_pad_vdd_n0 ();
  (* keep *) pad_vdd u_pad_vdd_n1 ();
  (* keep *) pad_vss u_pad_vss_n0 ();
  (* keep *) pad_vss u_pad_vss_n1 ();

  // SOUTH PADS
  (* keep *) pad_vdd u_pad_vdd_s0 ();
  (* keep *) pad_vdd u_pad_vdd_s1 ();
  (* keep *) pad_vss u_pad_vss_s0 ();
  (* keep *) pad_vss u_pad_vss_s1 ();

  // CORE
  ddic_core u_core (
    .link_d     (link_d_core),
    .link_clk   (link_clk_core),
    .link_valid (link_valid_core),
    .te         (te_core),
    .pix_d      (pix_d_core),
    .pix_hs     (pix_hs_core),
    .pix_vs     (pix_vs_core),
    .pix_de     (pix_de_core),
    .pix_clk    (pix_clk_core),
    .core_clk   (core_clk_core),
    .ring_clk   (ring_clk_core),
    .rst_n      (rst_n_core),
    .ring_frame (ring_frame_core),
    .ring_in    (ring_in_core),
    .ring_out   (ring_out_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core)
  );

endmodule
