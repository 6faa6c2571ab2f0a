`default_nettype none

// Bonobo-IWF top: the pad ring around iwf_core
module bonobo_iwf #(
  parameter int LINE_FIFO_DEPTH = 6
) (
  input  logic       core_clk,
  input  logic       rst_n,

  input  logic       rp3_rx_clk,
  input  logic [7:0] rp3_rx_data,
  input  logic       rp3_rx_k,

  input  logic       rp3_tx_clk,
  output logic       rp3_tx_fwd_clk,
  output logic [7:0] rp3_tx_data,
  output logic       rp3_tx_k,

  input  logic       cpri_rx_clk,
  input  logic [7:0] cpri_rx_data,
  input  logic       cpri_rx_k,

  input  logic       cpri_tx_clk,
  output logic       cpri_tx_fwd_clk,
  output logic [7:0] cpri_tx_data,
  output logic       cpri_tx_k,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,

  input  logic       test_mode,
  input  logic       scan_en
);

  // core side of the pads
  logic       core_clk_in;
  logic       rst_n_in;
  logic       rp3_rx_clk_in;
  logic [7:0] rp3_rx_data_in;
  logic       rp3_rx_k_in;
  logic       rp3_tx_clk_in;
  logic       cpri_rx_clk_in;
  logic [7:0] cpri_rx_data_in;
  logic       cpri_rx_k_in;
  logic       cpri_tx_clk_in;
  logic       spi_sclk_in;
  logic       spi_cs_n_in;
  logic       spi_mosi_in;
  logic       test_mode_in;
  logic       scan_en_in;

  logic [7:0] rp3_tx_data_core;
  logic       rp3_tx_k_core;
  logic [7:0] cpri_tx_data_core;
  logic       cpri_tx_k_core;
  logic       spi_miso_core;
  logic       irq_core;

  // core
  iwf_core #(
    .LINE_FIFO_DEPTH(LINE_FIFO_DEPTH)
  ) u_core (
    .core_clk    (core_clk_in),
    .rp3_rx_clk  (rp3_rx_clk_in),
    .cpri_rx_clk (cpri_rx_clk_in),
    .rp3_tx_clk  (rp3_tx_clk_in),
    .cpri_tx_clk (cpri_tx_clk_in),
    .rst_n       (rst_n_in),
    .test_mode   (test_mode_in),
    .scan_en     (scan_en_in),
    .rp3_rx_data (rp3_rx_data_in),
    .rp3_rx_k    (rp3_rx_k_in),
    .cpri_rx_data(cpri_rx_data_in),
    .cpri_rx_k   (cpri_rx_k_in),
    .rp3_tx_data (rp3_tx_data_core),
    .rp3_tx_k    (rp3_tx_k_core),
    .cpri_tx_data(cpri_tx_data_core),
    .cpri_tx_k   (cpri_tx_k_core),
    .spi_sclk    (spi_sclk_in),
    .spi_cs_n    (spi_cs_n_in),
    .spi_mosi    (spi_mosi_in),
    .spi_miso    (spi_miso_core),
    .irq         (irq_core)
  );

  // scan-out muxes
  // The tie cells hold the scan-out nets until the scan stitch connects the chain ends in their place.
  logic [7:0] scan_out;
  logic [7:0] rp3_tx_data_muxed;
  logic [7:0] cpri_tx_data_muxed;

  (* keep *) sg13g2_tielo u_scan_out_tie_0 (.L_LO(scan_out[0]));
  (* keep *) sg13g2_tielo u_scan_out_tie_1 (.L_LO(scan_out[1]));
  (* keep *) sg13g2_tielo u_scan_out_tie_2 (.L_LO(scan_out[2]));
  (* keep *) sg13g2_tielo u_scan_out_tie_3 (.L_LO(scan_out[3]));
  (* keep *) sg13g2_tielo u_scan_out_tie_4 (.L_LO(scan_out[4]));
  (* keep *) sg13g2_tielo u_scan_out_tie_5 (.L_LO(scan_out[5]));
  (* keep *) sg13g2_tielo u_scan_out_tie_6 (.L_LO(scan_out[6]));
  (* keep *) sg13g2_tielo u_scan_out_tie_7 (.L_LO(scan_out[7]));

  assign rp3_tx_data_muxed = test_mode_in ? {rp3_tx_data_core[7:4], scan_out[3:0]} : rp3_tx_data_core;
  assign cpri_tx_data_muxed = test_mode_in ? {cpri_tx_data_core[7:4], scan_out[7:4]} : cpri_tx_data_core;

  // transmit output delays
  // The RP3 outputs take six cells: with five their output hold at fast came to 0.147 to 0.161 ns, against
  // the 0.15 ns that the specification plans (TX output hold).
  logic [7:0] rp3_tx_data_delayed;
  logic       rp3_tx_k_delayed;
  logic [7:0] cpri_tx_data_delayed;
  logic       cpri_tx_k_delayed;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_tx_delay
    output_delay #(.STAGES(6)) u_rp3_tx_data (
      .data_in (rp3_tx_data_muxed[bit_index]),
      .data_out(rp3_tx_data_delayed[bit_index])
    );

    output_delay u_cpri_tx_data (
      .data_in (cpri_tx_data_muxed[bit_index]),
      .data_out(cpri_tx_data_delayed[bit_index])
    );
  end

  output_delay #(.STAGES(6)) u_rp3_tx_k_delay (
    .data_in (rp3_tx_k_core),
    .data_out(rp3_tx_k_delayed)
  );

  output_delay u_cpri_tx_k_delay (
    .data_in (cpri_tx_k_core),
    .data_out(cpri_tx_k_delayed)
  );

  // input pads
  sg13g2_IOPadIn u_pad_core_clk       (.pad(core_clk),       .p2c(core_clk_in));
  sg13g2_IOPadIn u_pad_rst_n          (.pad(rst_n),          .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_rp3_rx_clk     (.pad(rp3_rx_clk),     .p2c(rp3_rx_clk_in));
  sg13g2_IOPadIn u_pad_rp3_rx_k       (.pad(rp3_rx_k),       .p2c(rp3_rx_k_in));
  sg13g2_IOPadIn u_pad_rp3_tx_clk     (.pad(rp3_tx_clk),     .p2c(rp3_tx_clk_in));
  sg13g2_IOPadIn u_pad_cpri_rx_clk    (.pad(cpri_rx_clk),    .p2c(cpri_rx_clk_in));
  sg13g2_IOPadIn u_pad_cpri_rx_k      (.pad(cpri_rx_k),      .p2c(cpri_rx_k_in));
  sg13g2_IOPadIn u_pad_cpri_tx_clk    (.pad(cpri_tx_clk),    .p2c(cpri_tx_clk_in));
  sg13g2_IOPadIn u_pad_spi_sclk       (.pad(spi_sclk),       .p2c(spi_sclk_in));
  sg13g2_IOPadIn u_pad_spi_cs_n       (.pad(spi_cs_n),       .p2c(spi_cs_n_in));
  sg13g2_IOPadIn u_pad_spi_mosi       (.pad(spi_mosi),       .p2c(spi_mosi_in));
  sg13g2_IOPadIn u_pad_test_mode      (.pad(test_mode),      .p2c(test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en        (.pad(scan_en),        .p2c(scan_en_in));

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_rx_pad
    sg13g2_IOPadIn u_pad_rp3_rx_data  (.pad(rp3_rx_data[bit_index]),  .p2c(rp3_rx_data_in[bit_index]));
    sg13g2_IOPadIn u_pad_cpri_rx_data (.pad(cpri_rx_data[bit_index]), .p2c(cpri_rx_data_in[bit_index]));
  end

  // output pads
  // A forwarded clock leaves straight from its reference pad, without the line tree, and uses the same cell as its data.
  sg13g2_IOPadOut16mA u_pad_rp3_tx_fwd_clk  (.pad(rp3_tx_fwd_clk),  .c2p(rp3_tx_clk_in));
  sg13g2_IOPadOut16mA u_pad_rp3_tx_k        (.pad(rp3_tx_k),        .c2p(rp3_tx_k_delayed));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_fwd_clk (.pad(cpri_tx_fwd_clk), .c2p(cpri_tx_clk_in));
  sg13g2_IOPadOut16mA u_pad_cpri_tx_k       (.pad(cpri_tx_k),       .c2p(cpri_tx_k_delayed));
  sg13g2_IOPadOut4mA  u_pad_spi_miso        (.pad(spi_miso),        .c2p(spi_miso_core));
  sg13g2_IOPadOut4mA  u_pad_irq             (.pad(irq),             .c2p(irq_core));

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_tx_pad
    sg13g2_IOPadOut16mA u_pad_rp3_tx_data  (.pad(rp3_tx_data[bit_index]),  .c2p(rp3_tx_data_delayed[bit_index]));
    sg13g2_IOPadOut16mA u_pad_cpri_tx_data (.pad(cpri_tx_data[bit_index]), .c2p(cpri_tx_data_delayed[bit_index]));
  end

  // supply pads
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east ();

endmodule

`default_nettype wire
