// ----------------------------------------------------------------------------
// askim_chip.sv  Askim-DPP chip with pad ring
// ----------------------------------------------------------------------------

// Pad instances are named u_pad_<edge><index>_<signal>. The index counts from
// the west end on the north and south edges and from the north end on the east
// and west edges, so sorting the names of one edge gives its pad order.

module askim_chip #(
  parameter int TAIL_DEPTH = 1
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        adc_dclk,
  input  logic [5:0]  adc_data0,
  input  logic [5:0]  adc_data1,
  input  logic [5:0]  adc_data2,
  input  logic [5:0]  adc_data3,
  input  logic [5:0]  adc_data4,
  input  logic [5:0]  adc_data5,
  input  logic [5:0]  adc_data6,
  input  logic [5:0]  adc_data7,
  output logic [15:0] evt_data,
  output logic        evt_clk,
  input  logic        evt_hold,
  input  logic        ring_clk,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  input  logic        test_mode,
  input  logic        scan_en
);

  // ---------------------------------------------------------------------------
  // Core side of the pads
  // ---------------------------------------------------------------------------

  logic        clk_core_core;
  logic        rst_n_core;
  logic        adc_dclk_core;
  logic [47:0] adc_data_core;
  logic [15:0] evt_data_core;
  logic [15:0] evt_data_pad;
  logic        evt_clk_core;
  logic        evt_hold_core;
  logic        ring_clk_core;
  logic        ring_din_core;
  logic        ring_load_core;
  logic        ring_dout_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [15:0] scan_out;

  askim_core #(
    .TAIL_DEPTH (TAIL_DEPTH)
  ) u_core (
    .clk_core  (clk_core_core),
    .rst_n     (rst_n_core),
    .adc_dclk  (adc_dclk_core),
    .adc_data  (adc_data_core),
    .evt_data  (evt_data_core),
    .evt_clk   (evt_clk_core),
    .evt_hold  (evt_hold_core),
    .ring_clk  (ring_clk_core),
    .ring_din  (ring_din_core),
    .ring_load (ring_load_core),
    .ring_dout (ring_dout_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_out  (scan_out)
  );

  // scan outputs in test mode
  assign evt_data_pad = test_mode_core ? scan_out : evt_data_core;

  // ---------------------------------------------------------------------------
  // North edge, west to east
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_n00_adc_data0_0 (.pad (adc_data0[0]), .p2c (adc_data_core[0]));
  sg13g2_IOPadIn      u_pad_n01_adc_data0_1 (.pad (adc_data0[1]), .p2c (adc_data_core[1]));
  sg13g2_IOPadIn      u_pad_n02_adc_data0_2 (.pad (adc_data0[2]), .p2c (adc_data_core[2]));
  sg13g2_IOPadIn      u_pad_n03_adc_data0_3 (.pad (adc_data0[3]), .p2c (adc_data_core[3]));
  sg13g2_IOPadIn      u_pad_n04_adc_data0_4 (.pad (adc_data0[4]), .p2c (adc_data_core[4]));
  sg13g2_IOPadIn      u_pad_n05_adc_data0_5 (.pad (adc_data0[5]), .p2c (adc_data_core[5]));
  sg13g2_IOPadIn      u_pad_n06_adc_data1_0 (.pad (adc_data1[0]), .p2c (adc_data_core[6]));
  sg13g2_IOPadIn      u_pad_n07_adc_data1_1 (.pad (adc_data1[1]), .p2c (adc_data_core[7]));
  sg13g2_IOPadIn      u_pad_n08_adc_data1_2 (.pad (adc_data1[2]), .p2c (adc_data_core[8]));
  sg13g2_IOPadIn      u_pad_n09_adc_data1_3 (.pad (adc_data1[3]), .p2c (adc_data_core[9]));
  sg13g2_IOPadIn      u_pad_n10_adc_data1_4 (.pad (adc_data1[4]), .p2c (adc_data_core[10]));
  sg13g2_IOPadIn      u_pad_n11_adc_data1_5 (.pad (adc_data1[5]), .p2c (adc_data_core[11]));
  (* keep *)
  sg13g2_IOPadVdd     u_pad_n12_vdd         ();
  (* keep *)
  sg13g2_IOPadVss     u_pad_n13_vss         ();
  sg13g2_IOPadIn      u_pad_n14_adc_data2_0 (.pad (adc_data2[0]), .p2c (adc_data_core[12]));
  sg13g2_IOPadIn      u_pad_n15_adc_data2_1 (.pad (adc_data2[1]), .p2c (adc_data_core[13]));
  sg13g2_IOPadIn      u_pad_n16_adc_data2_2 (.pad (adc_data2[2]), .p2c (adc_data_core[14]));
  sg13g2_IOPadIn      u_pad_n17_adc_data2_3 (.pad (adc_data2[3]), .p2c (adc_data_core[15]));
  sg13g2_IOPadIn      u_pad_n18_adc_data2_4 (.pad (adc_data2[4]), .p2c (adc_data_core[16]));
  sg13g2_IOPadIn      u_pad_n19_adc_data2_5 (.pad (adc_data2[5]), .p2c (adc_data_core[17]));
  sg13g2_IOPadIn      u_pad_n20_adc_data3_0 (.pad (adc_data3[0]), .p2c (adc_data_core[18]));
  sg13g2_IOPadIn      u_pad_n21_adc_data3_1 (.pad (adc_data3[1]), .p2c (adc_data_core[19]));
  sg13g2_IOPadIn      u_pad_n22_adc_data3_2 (.pad (adc_data3[2]), .p2c (adc_data_core[20]));
  sg13g2_IOPadIn      u_pad_n23_adc_data3_3 (.pad (adc_data3[3]), .p2c (adc_data_core[21]));
  sg13g2_IOPadIn      u_pad_n24_adc_data3_4 (.pad (adc_data3[4]), .p2c (adc_data_core[22]));
  sg13g2_IOPadIn      u_pad_n25_adc_data3_5 (.pad (adc_data3[5]), .p2c (adc_data_core[23]));

  // ---------------------------------------------------------------------------
  // East edge, north to south
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_e00_adc_dclk    (.pad (adc_dclk),     .p2c (adc_dclk_core));
  sg13g2_IOPadIn      u_pad_e01_adc_data4_0 (.pad (adc_data4[0]), .p2c (adc_data_core[24]));
  sg13g2_IOPadIn      u_pad_e02_adc_data4_1 (.pad (adc_data4[1]), .p2c (adc_data_core[25]));
  sg13g2_IOPadIn      u_pad_e03_adc_data4_2 (.pad (adc_data4[2]), .p2c (adc_data_core[26]));
  sg13g2_IOPadIn      u_pad_e04_adc_data4_3 (.pad (adc_data4[3]), .p2c (adc_data_core[27]));
  sg13g2_IOPadIn      u_pad_e05_adc_data4_4 (.pad (adc_data4[4]), .p2c (adc_data_core[28]));
  sg13g2_IOPadIn      u_pad_e06_adc_data4_5 (.pad (adc_data4[5]), .p2c (adc_data_core[29]));
  sg13g2_IOPadIn      u_pad_e07_adc_data5_0 (.pad (adc_data5[0]), .p2c (adc_data_core[30]));
  sg13g2_IOPadIn      u_pad_e08_adc_data5_1 (.pad (adc_data5[1]), .p2c (adc_data_core[31]));
  sg13g2_IOPadIn      u_pad_e09_adc_data5_2 (.pad (adc_data5[2]), .p2c (adc_data_core[32]));
  sg13g2_IOPadIn      u_pad_e10_adc_data5_3 (.pad (adc_data5[3]), .p2c (adc_data_core[33]));
  sg13g2_IOPadIn      u_pad_e11_adc_data5_4 (.pad (adc_data5[4]), .p2c (adc_data_core[34]));
  sg13g2_IOPadIn      u_pad_e12_adc_data5_5 (.pad (adc_data5[5]), .p2c (adc_data_core[35]));
  (* keep *)
  sg13g2_IOPadVdd     u_pad_e13_vdd         ();
  (* keep *)
  sg13g2_IOPadVss     u_pad_e14_vss         ();
  sg13g2_IOPadIn      u_pad_e15_adc_data6_0 (.pad (adc_data6[0]), .p2c (adc_data_core[36]));
  sg13g2_IOPadIn      u_pad_e16_adc_data6_1 (.pad (adc_data6[1]), .p2c (adc_data_core[37]));
  sg13g2_IOPadIn      u_pad_e17_adc_data6_2 (.pad (adc_data6[2]), .p2c (adc_data_core[38]));
  sg13g2_IOPadIn      u_pad_e18_adc_data6_3 (.pad (adc_data6[3]), .p2c (adc_data_core[39]));
  sg13g2_IOPadIn      u_pad_e19_adc_data6_4 (.pad (adc_data6[4]), .p2c (adc_data_core[40]));
  sg13g2_IOPadIn      u_pad_e20_adc_data6_5 (.pad (adc_data6[5]), .p2c (adc_data_core[41]));
  sg13g2_IOPadIn      u_pad_e21_adc_data7_0 (.pad (adc_data7[0]), .p2c (adc_data_core[42]));
  sg13g2_IOPadIn      u_pad_e22_adc_data7_1 (.pad (adc_data7[1]), .p2c (adc_data_core[43]));
  sg13g2_IOPadIn      u_pad_e23_adc_data7_2 (.pad (adc_data7[2]), .p2c (adc_data_core[44]));
  sg13g2_IOPadIn      u_pad_e24_adc_data7_3 (.pad (adc_data7[3]), .p2c (adc_data_core[45]));
  sg13g2_IOPadIn      u_pad_e25_adc_data7_4 (.pad (adc_data7[4]), .p2c (adc_data_core[46]));
  sg13g2_IOPadIn      u_pad_e26_adc_data7_5 (.pad (adc_data7[5]), .p2c (adc_data_core[47]));

  // ---------------------------------------------------------------------------
  // West edge, north to south
  // ---------------------------------------------------------------------------

  (* keep *)
  sg13g2_IOPadIOVdd   u_pad_w00_iovdd       ();
  (* keep *)
  sg13g2_IOPadIOVss   u_pad_w01_iovss       ();
  sg13g2_IOPadOut16mA u_pad_w02_evt_data15  (.pad (evt_data[15]), .c2p (evt_data_pad[15]));
  sg13g2_IOPadOut16mA u_pad_w03_evt_data14  (.pad (evt_data[14]), .c2p (evt_data_pad[14]));
  sg13g2_IOPadOut16mA u_pad_w04_evt_data13  (.pad (evt_data[13]), .c2p (evt_data_pad[13]));
  sg13g2_IOPadOut16mA u_pad_w05_evt_data12  (.pad (evt_data[12]), .c2p (evt_data_pad[12]));
  sg13g2_IOPadOut16mA u_pad_w06_evt_data11  (.pad (evt_data[11]), .c2p (evt_data_pad[11]));
  sg13g2_IOPadOut16mA u_pad_w07_evt_data10  (.pad (evt_data[10]), .c2p (evt_data_pad[10]));
  (* keep *)
  sg13g2_IOPadIOVdd   u_pad_w08_iovdd       ();
  (* keep *)
  sg13g2_IOPadIOVss   u_pad_w09_iovss       ();
  sg13g2_IOPadOut16mA u_pad_w10_evt_data9   (.pad (evt_data[9]),  .c2p (evt_data_pad[9]));
  sg13g2_IOPadOut16mA u_pad_w11_evt_data8   (.pad (evt_data[8]),  .c2p (evt_data_pad[8]));
  sg13g2_IOPadOut16mA u_pad_w12_evt_data7   (.pad (evt_data[7]),  .c2p (evt_data_pad[7]));
  sg13g2_IOPadOut16mA u_pad_w13_evt_data6   (.pad (evt_data[6]),  .c2p (evt_data_pad[6]));
  sg13g2_IOPadOut16mA u_pad_w14_evt_data5   (.pad (evt_data[5]),  .c2p (evt_data_pad[5]));
  (* keep *)
  sg13g2_IOPadVdd     u_pad_w15_vdd         ();
  (* keep *)
  sg13g2_IOPadVss     u_pad_w16_vss         ();
  sg13g2_IOPadOut16mA u_pad_w17_evt_data4   (.pad (evt_data[4]),  .c2p (evt_data_pad[4]));
  sg13g2_IOPadOut16mA u_pad_w18_evt_data3   (.pad (evt_data[3]),  .c2p (evt_data_pad[3]));
  sg13g2_IOPadOut16mA u_pad_w19_evt_data2   (.pad (evt_data[2]),  .c2p (evt_data_pad[2]));
  sg13g2_IOPadOut16mA u_pad_w20_evt_data1   (.pad (evt_data[1]),  .c2p (evt_data_pad[1]));
  sg13g2_IOPadOut16mA u_pad_w21_evt_data0   (.pad (evt_data[0]),  .c2p (evt_data_pad[0]));
  (* keep *)
  sg13g2_IOPadIOVdd   u_pad_w22_iovdd       ();
  (* keep *)
  sg13g2_IOPadIOVss   u_pad_w23_iovss       ();
  sg13g2_IOPadOut16mA u_pad_w24_evt_clk     (.pad (evt_clk),      .c2p (evt_clk_core));
  sg13g2_IOPadIn      u_pad_w25_evt_hold    (.pad (evt_hold),     .p2c (evt_hold_core));

  // ---------------------------------------------------------------------------
  // South edge, west to east
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_s00_clk_core    (.pad (clk_core),     .p2c (clk_core_core));
  (* keep *)
  sg13g2_IOPadVdd     u_pad_s01_vdd         ();
  (* keep *)
  sg13g2_IOPadVss     u_pad_s02_vss         ();
  sg13g2_IOPadIn      u_pad_s03_rst_n       (.pad (rst_n),        .p2c (rst_n_core));
  sg13g2_IOPadIn      u_pad_s04_ring_clk    (.pad (ring_clk),     .p2c (ring_clk_core));
  sg13g2_IOPadIn      u_pad_s05_ring_din    (.pad (ring_din),     .p2c (ring_din_core));
  sg13g2_IOPadIn      u_pad_s06_ring_load   (.pad (ring_load),    .p2c (ring_load_core));
  sg13g2_IOPadOut16mA u_pad_s07_ring_dout   (.pad (ring_dout),    .c2p (ring_dout_core));
  (* keep *)
  sg13g2_IOPadIOVdd   u_pad_s08_iovdd       ();
  (* keep *)
  sg13g2_IOPadIOVss   u_pad_s09_iovss       ();
  sg13g2_IOPadIn      u_pad_s10_test_mode   (.pad (test_mode),    .p2c (test_mode_core));
  sg13g2_IOPadIn      u_pad_s11_scan_en     (.pad (scan_en),      .p2c (scan_en_core));
  (* keep *)
  sg13g2_IOPadVdd     u_pad_s12_vdd         ();
  (* keep *)
  sg13g2_IOPadVss     u_pad_s13_vss         ();

endmodule
