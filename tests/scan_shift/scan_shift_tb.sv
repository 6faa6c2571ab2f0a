// Scan shift bench of bonobo_iwf: every clock at the 20 MHz shift rate in phase, test mode, shift enabled
`timescale 1ns/1ps
`default_nettype none

module scan_shift_tb;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] rp3_tx_data;
  wire  [7:0] cpri_tx_data;
  wire        rp3_tx_fwd_clk;
  wire        cpri_tx_fwd_clk;
  wire        rp3_tx_k;
  wire        cpri_tx_k;
  wire        spi_miso;
  wire        irq;

  always #25 clock = !clock;

  bonobo_iwf dut (
    .core_clk       (clock),
    .rst_n          (1'b1),
    .rp3_rx_clk     (clock),
    .rp3_rx_data    ({4'b0000, scan_in[3:0]}),
    .rp3_rx_k       (1'b0),
    .rp3_tx_clk     (clock),
    .rp3_tx_fwd_clk (rp3_tx_fwd_clk),
    .rp3_tx_data    (rp3_tx_data),
    .rp3_tx_k       (rp3_tx_k),
    .cpri_rx_clk    (clock),
    .cpri_rx_data   ({4'b0000, scan_in[7:4]}),
    .cpri_rx_k      (1'b0),
    .cpri_tx_clk    (clock),
    .cpri_tx_fwd_clk(cpri_tx_fwd_clk),
    .cpri_tx_data   (cpri_tx_data),
    .cpri_tx_k      (cpri_tx_k),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .irq            (irq),
    .test_mode      (1'b1),
    .scan_en        (1'b1)
  );

  // One stimulus line per rising edge, chain 7 first. Scan-in changes 5 ns after the falling
  // edge, and scan-out is sampled 5 ns before the rising edge, so a bit that enters at edge t
  // shows at sample t + N on a chain of N flops.
  initial begin
    string      stimulus_path;
    string      response_path;
    int         stimulus;
    int         response;
    int         cycles;
    logic [7:0] bits;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "scan_shift_tb: +stimulus=FILE and +response=FILE are required");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s or %s", stimulus_path, response_path);
    end

    cycles = 0;
    while ($fscanf(stimulus, "%b\n", bits) == 1) begin
      #5 scan_in = bits;
      #15 $fwrite(response, "%b\n", {cpri_tx_data[3:0], rp3_tx_data[3:0]});
      #30;
      cycles++;
    end

    $fclose(stimulus);
    $fclose(response);
    $display("scan_shift_tb: %0d shift cycles", cycles);
    $finish;
  end

endmodule

`default_nettype wire
