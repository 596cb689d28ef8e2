// ----------------------------------------------------------------------------
// yaffle_roc.sv  Die top with pad ring and core
// ----------------------------------------------------------------------------

module yaffle_roc (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       train_pre,
  input  logic       train_start,
  input  logic       train_end,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic       link0_clk,
  input  logic       link0_frame,
  input  logic [3:0] link0_data,

  input  logic       link1_clk,
  input  logic       link1_frame,
  input  logic [3:0] link1_data,

  input  logic       link2_clk,
  input  logic       link2_frame,
  input  logic [3:0] link2_data,

  input  logic       link3_clk,
  input  logic       link3_frame,
  input  logic [3:0] link3_data,

  output logic       olink_clk,
  output logic       olink_frame,
  output logic [7:0] olink_data,

  output logic       fe_pwr_analog,
  output logic       fe_pwr_digital,
  output logic       fe_shutter,
  output logic       fe_time_reset,
  output logic       fe_drain,
  output logic       fe_inject
);

  // ---------------------------------------------------------------------------
  // Core-side nets
  // ---------------------------------------------------------------------------
  logic       clk_in;
  logic       rst_n_in;
  logic       train_pre_in;
  logic       train_start_in;
  logic       train_end_in;
  logic       spi_sclk_in;
  logic       spi_cs_n_in;
  logic       spi_mosi_in;
  logic       spi_miso_out;
  logic       test_mode_in;
  logic       scan_en_in;
  logic [3:0] scan_in_in;
  logic [3:0] scan_out_out;
  logic [3:0] link_clk_in;
  logic [3:0] link_frame_in;
  logic [15:0] link_data_in;
  logic       olink_clk_out;
  logic       olink_frame_out;
  logic [7:0] olink_data_out;
  logic       fe_pwr_analog_out;
  logic       fe_pwr_digital_out;
  logic       fe_shutter_out;
  logic       fe_time_reset_out;
  logic       fe_drain_out;
  logic       fe_inject_out;

  // ---------------------------------------------------------------------------
  // North side signal pads
  // ---------------------------------------------------------------------------
  (* keep *)
  sg13g2_IOPadIn u_pad_clk (
    .pad   (clk),
    .p2c   (clk_in)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rst_n (
    .pad   (rst_n),
    .p2c   (rst_n_in)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_train_pre (
    .pad   (train_pre),
    .p2c   (train_pre_in)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_train_start (
    .pad   (train_start),
    .p2c   (train_start_in)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_train_end (
    .pad   (train_end),
    .p2c   (train_end_in)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad   (spi_sclk),
    .p2c   (spi_sclk_in)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad   (spi_cs_n),
    .p2c   (spi_cs_n_in)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad   (spi_mosi),
    .p2c   (spi_mosi_in)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad   (spi_miso),
    .c2p   (spi_miso_out)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode (
    .pad   (test_mode),
    .p2c   (test_mode_in)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (
    .pad   (scan_en),
    .p2c   (scan_en_in)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad   (scan_in[0]),
    .p2c   (scan_in_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad   (scan_in[1]),
    .p2c   (scan_in_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad   (scan_in[2]),
    .p2c   (scan_in_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad   (scan_in[3]),
    .p2c   (scan_in_in[3])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad   (scan_out[0]),
    .c2p   (scan_out_out[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad   (scan_out[1]),
    .c2p   (scan_out_out[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad   (scan_out[2]),
    .c2p   (scan_out_out[2])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad   (scan_out[3]),
    .c2p   (scan_out_out[3])
  );

  // ---------------------------------------------------------------------------
  // West side link pads
  // ---------------------------------------------------------------------------
  (* keep *)
  sg13g2_IOPadIn u_pad_link0_clk (
    .pad   (link0_clk),
    .p2c   (link_clk_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link0_frame (
    .pad   (link0_frame),
    .p2c   (link_frame_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link0_data_0 (
    .pad   (link0_data[0]),
    .p2c   (link_data_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link0_data_1 (
    .pad   (link0_data[1]),
    .p2c   (link_data_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link0_data_2 (
    .pad   (link0_data[2]),
    .p2c   (link_data_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link0_data_3 (
    .pad   (link0_data[3]),
    .p2c   (link_data_in[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link1_clk (
    .pad   (link1_clk),
    .p2c   (link_clk_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link1_frame (
    .pad   (link1_frame),
    .p2c   (link_frame_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link1_data_0 (
    .pad   (link1_data[0]),
    .p2c   (link_data_in[4])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link1_data_1 (
    .pad   (link1_data[1]),
    .p2c   (link_data_in[5])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link1_data_2 (
    .pad   (link1_data[2]),
    .p2c   (link_data_in[6])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link1_data_3 (
    .pad   (link1_data[3]),
    .p2c   (link_data_in[7])
  );

  // ---------------------------------------------------------------------------
  // South side link pads
  // ---------------------------------------------------------------------------
  (* keep *)
  sg13g2_IOPadIn u_pad_link2_clk (
    .pad   (link2_clk),
    .p2c   (link_clk_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link2_frame (
    .pad   (link2_frame),
    .p2c   (link_frame_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link2_data_0 (
    .pad   (link2_data[0]),
    .p2c   (link_data_in[8])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link2_data_1 (
    .pad   (link2_data[1]),
    .p2c   (link_data_in[9])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link2_data_2 (
    .pad   (link2_data[2]),
    .p2c   (link_data_in[10])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link2_data_3 (
    .pad   (link2_data[3]),
    .p2c   (link_data_in[11])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link3_clk (
    .pad   (link3_clk),
    .p2c   (link_clk_in[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link3_frame (
    .pad   (link3_frame),
    .p2c   (link_frame_in[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link3_data_0 (
    .pad   (link3_data[0]),
    .p2c   (link_data_in[12])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link3_data_1 (
    .pad   (link3_data[1]),
    .p2c   (link_data_in[13])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link3_data_2 (
    .pad   (link3_data[2]),
    .p2c   (link_data_in[14])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_link3_data_3 (
    .pad   (link3_data[3]),
    .p2c   (link_data_in[15])
  );

  // ---------------------------------------------------------------------------
  // East side output link and front-end pads
  // ---------------------------------------------------------------------------
  (* keep *)
  sg13g2_IOPadOut30mA u_pad_olink_clk (
    .pad   (olink_clk),
    .c2p   (olink_clk_out)
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_olink_frame (
    .pad   (olink_frame),
    .c2p   (olink_frame_out)
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_olink_data_0 (
    .pad   (olink_data[0]),
    .c2p   (olink_data_out[0])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_olink_data_1 (
    .pad   (olink_data[1]),
    .c2p   (olink_data_out[1])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_olink_data_2 (
    .pad   (olink_data[2]),
    .c2p   (olink_data_out[2])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_olink_data_3 (
    .pad   (olink_data[3]),
    .c2p   (olink_data_out[3])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_olink_data_4 (
    .pad   (olink_data[4]),
    .c2p   (olink_data_out[4])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_olink_data_5 (
    .pad   (olink_data[5]),
    .c2p   (olink_data_out[5])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_olink_data_6 (
    .pad   (olink_data[6]),
    .c2p   (olink_data_out[6])
  );

  (* keep *)
  sg13g2_IOPadOut30mA u_pad_olink_data_7 (
    .pad   (olink_data[7]),
    .c2p   (olink_data_out[7])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_fe_pwr_analog (
    .pad   (fe_pwr_analog),
    .c2p   (fe_pwr_analog_out)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_fe_pwr_digital (
    .pad   (fe_pwr_digital),
    .c2p   (fe_pwr_digital_out)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_fe_shutter (
    .pad   (fe_shutter),
    .c2p   (fe_shutter_out)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_fe_time_reset (
    .pad   (fe_time_reset),
    .c2p   (fe_time_reset_out)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_fe_drain (
    .pad   (fe_drain),
    .c2p   (fe_drain_out)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_fe_inject (
    .pad   (fe_inject),
    .c2p   (fe_inject_out)
  );

  // ---------------------------------------------------------------------------
  // Supply pads
  // ---------------------------------------------------------------------------
  // Pad supply pins are left open here and joined by the power grid. The
  // supply pads drive no signal, so the keep attribute holds them through
  // synthesis.

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------
  roc_core u_core (
    .clk            (clk_in),
    .rst_n          (rst_n_in),
    .test_mode      (test_mode_in),
    .scan_en        (scan_en_in),
    .scan_in        (scan_in_in),
    .scan_out       (scan_out_out),
    .link_clk       (link_clk_in),
    .link_frame     (link_frame_in),
    .link_data      (link_data_in),
    .train_pre      (train_pre_in),
    .train_start    (train_start_in),
    .train_end      (train_end_in),
    .spi_sclk       (spi_sclk_in),
    .spi_cs_n       (spi_cs_n_in),
    .spi_mosi       (spi_mosi_in),
    .spi_miso       (spi_miso_out),
    .olink_clk      (olink_clk_out),
    .olink_frame    (olink_frame_out),
    .olink_data     (olink_data_out),
    .fe_pwr_analog  (fe_pwr_analog_out),
    .fe_pwr_digital (fe_pwr_digital_out),
    .fe_shutter     (fe_shutter_out),
    .fe_time_reset  (fe_time_reset_out),
    .fe_drain       (fe_drain_out),
    .fe_inject      (fe_inject_out)
  );

endmodule
