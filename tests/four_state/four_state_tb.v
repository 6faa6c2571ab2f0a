`timescale 1ns/1ps

// Unknown and floating chip outputs around the chip reset
module four_state_tb;

  // Timing (ns)
  localparam real CORE_PERIOD = 7.2338;
  localparam real RP3_PERIOD = 13.0208;
  localparam real CPRI_PERIOD = 16.276;

  // The chip reset reaches every flop asynchronously, so the outputs are checked from the first clock edge on.
  localparam real RESET_FALL = 1.0;
  localparam real NO_CLOCK_PROBE = 5.0;
  localparam real CLOCK_START = 10.0;
  localparam real CHECK_START = CLOCK_START;
  localparam real RESET_RELEASE = 1000.3;

  localparam integer WATCHED = 22;

  reg core_clk = 1'b0;
  reg rp3_rx_clk = 1'b0;
  reg rp3_tx_clk = 1'b0;
  reg cpri_rx_clk = 1'b0;
  reg cpri_tx_clk = 1'b0;
  reg rst_n = 1'b1;

  // Line inputs and SPI idle, scan off
  reg [7:0] rp3_rx_data = 8'h00;
  reg rp3_rx_k = 1'b0;
  reg [7:0] cpri_rx_data = 8'h00;
  reg cpri_rx_k = 1'b0;
  reg spi_sclk = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;

  wire rp3_tx_fwd_clk;
  wire [7:0] rp3_tx_data;
  wire rp3_tx_k;
  wire cpri_tx_fwd_clk;
  wire [7:0] cpri_tx_data;
  wire cpri_tx_k;
  wire spi_miso;
  wire irq;

  bonobo_iwf dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .rp3_rx_clk     (rp3_rx_clk),
    .rp3_rx_data    (rp3_rx_data),
    .rp3_rx_k       (rp3_rx_k),
    .rp3_tx_clk     (rp3_tx_clk),
    .rp3_tx_fwd_clk (rp3_tx_fwd_clk),
    .rp3_tx_data    (rp3_tx_data),
    .rp3_tx_k       (rp3_tx_k),
    .cpri_rx_clk    (cpri_rx_clk),
    .cpri_rx_data   (cpri_rx_data),
    .cpri_rx_k      (cpri_rx_k),
    .cpri_tx_clk    (cpri_tx_clk),
    .cpri_tx_fwd_clk(cpri_tx_fwd_clk),
    .cpri_tx_data   (cpri_tx_data),
    .cpri_tx_k      (cpri_tx_k),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en)
  );

  // Clocks
  // The phases are arbitrary and keep the edges of the five clocks apart.
  initial begin #(CLOCK_START + 0.0); forever begin core_clk = 1'b1; #(CORE_PERIOD / 2); core_clk = 1'b0; #(CORE_PERIOD / 2); end end
  initial begin #(CLOCK_START + 1.3); forever begin rp3_rx_clk = 1'b1; #(RP3_PERIOD / 2); rp3_rx_clk = 1'b0; #(RP3_PERIOD / 2); end end
  initial begin #(CLOCK_START + 2.9); forever begin cpri_rx_clk = 1'b1; #(CPRI_PERIOD / 2); cpri_rx_clk = 1'b0; #(CPRI_PERIOD / 2); end end
  initial begin #(CLOCK_START + 4.1); forever begin rp3_tx_clk = 1'b1; #(RP3_PERIOD / 2); rp3_tx_clk = 1'b0; #(RP3_PERIOD / 2); end end
  initial begin #(CLOCK_START + 5.6); forever begin cpri_tx_clk = 1'b1; #(CPRI_PERIOD / 2); cpri_tx_clk = 1'b0; #(CPRI_PERIOD / 2); end end

  // Watched outputs
  wire [WATCHED-1:0] watched = {rp3_tx_fwd_clk, cpri_tx_fwd_clk, irq, spi_miso,
                                rp3_tx_k, rp3_tx_data, cpri_tx_k, cpri_tx_data};

  // Outputs that the interface requires low while rst_n is low
  wire [WATCHED-1:0] low_in_reset = {2'b00, {(WATCHED - 2){1'b1}}};

  function integer group_of;
    input integer index;
    begin
      if (index >= 17) group_of = index - 14;
      else if (index >= 9) group_of = 2;
      else if (index == 8) group_of = 1;
      else group_of = 0;
    end
  endfunction

  function [8 * 16 - 1:0] group_name;
    input integer group;
    begin
      case (group)
        7: group_name = "rp3_tx_fwd_clk";
        6: group_name = "cpri_tx_fwd_clk";
        5: group_name = "irq";
        4: group_name = "spi_miso";
        3: group_name = "rp3_tx_k";
        2: group_name = "rp3_tx_data";
        1: group_name = "cpri_tx_k";
        default: group_name = "cpri_tx_data";
      endcase
    end
  endfunction

  function integer bit_offset;
    input integer index;
    begin
      if (index >= 9 && index <= 16) bit_offset = index - 9;
      else if (index <= 7) bit_offset = index;
      else bit_offset = -1;
    end
  endfunction

  // Sampling
  real last_unknown [0:WATCHED-1];
  integer unknown_errors [0:WATCHED-1];
  integer value_errors [0:WATCHED-1];
  real group_last [0:7];
  integer group_unknown [0:7];
  integer group_low [0:7];
  integer errors;
  integer index;
  integer group;
  reg checking;
  reg released;

  task report_bit;
    input integer index;
    input [8 * 40 - 1:0] what;
    begin
      if (bit_offset(index) >= 0)
        $display("ERROR %0.3f ns %0s[%0d] %0s (%b)", $realtime, group_name(group_of(index)), bit_offset(index), what, watched[index]);
      else
        $display("ERROR %0.3f ns %0s %0s (%b)", $realtime, group_name(group_of(index)), what, watched[index]);
    end
  endtask

  task sample;
    integer i;
    begin
      for (i = 0; i < WATCHED; i = i + 1) begin
        if (watched[i] === 1'bx || watched[i] === 1'bz) begin
          last_unknown[i] = $realtime;
          if (checking) begin
            if (unknown_errors[i] < 3) report_bit(i, "unknown or floating");
            unknown_errors[i] = unknown_errors[i] + 1;
          end
        end else if (checking && !released && low_in_reset[i] && watched[i] !== 1'b0) begin
          if (value_errors[i] < 3) report_bit(i, "not low in reset");
          value_errors[i] = value_errors[i] + 1;
        end
      end
    end
  endtask

  // A change is sampled 1 ps later, after the zero-delay cell models have settled in that time step.
  always @(watched) begin
    #0.001;
    sample;
  end

  always begin
    #0.25;
    sample;
  end

  // Activity after release
  // The first RP3 idle byte leaves 399 byte clocks (5.2 us) after the release, so a run lasts at least 6 us.
  // A run of +run_ns=70000 covers the first hyperframe with its vendor control words.
  integer run_ns;
  integer rp3_k_count = 0;
  integer cpri_k_count = 0;
  integer rp3_clock_count = 0;
  integer cpri_clock_count = 0;

  always @(posedge rp3_tx_k) if (released) rp3_k_count = rp3_k_count + 1;
  always @(posedge cpri_tx_k) if (released) cpri_k_count = cpri_k_count + 1;
  always @(posedge rp3_tx_fwd_clk) if (released) rp3_clock_count = rp3_clock_count + 1;
  always @(posedge cpri_tx_fwd_clk) if (released) cpri_clock_count = cpri_clock_count + 1;

  // Sequence
  initial begin
    for (index = 0; index < WATCHED; index = index + 1) begin
      last_unknown[index] = -1.0;
      unknown_errors[index] = 0;
      value_errors[index] = 0;
    end
    checking = 1'b0;
    released = 1'b0;
    if (!$value$plusargs("run_ns=%d", run_ns) || run_ns < 6000) run_ns = 6000;

    // A falling edge on rst_n, which an RTL flop needs to see its asynchronous reset before any clock edge
    #(RESET_FALL);
    rst_n = 1'b0;

    #(NO_CLOCK_PROBE - RESET_FALL);
    $display("rst_n low, no clock edge yet, %0.1f ns: outputs %b", $realtime, watched);

    #(CHECK_START - NO_CLOCK_PROBE);
    checking = 1'b1;
    sample;

    #(RESET_RELEASE - CHECK_START);
    rst_n = 1'b1;
    released = 1'b1;
    $display("rst_n released at %0.3f ns", $realtime);

    #(run_ns);
    sample;

    errors = 0;
    for (group = 0; group < 8; group = group + 1) begin
      group_last[group] = -1.0;
      group_unknown[group] = 0;
      group_low[group] = 0;
    end
    for (index = 0; index < WATCHED; index = index + 1) begin
      group = group_of(index);
      if (last_unknown[index] > group_last[group]) group_last[group] = last_unknown[index];
      group_unknown[group] = group_unknown[group] + unknown_errors[index];
      group_low[group] = group_low[group] + value_errors[index];
      errors = errors + unknown_errors[index] + value_errors[index];
    end

    $display("%-16s %14s %8s %8s", "output", "last unknown", "unknown", "not low");
    for (group = 7; group >= 0; group = group - 1) begin
      if (group_last[group] < 0.0)
        $display("%-16s %14s %8d %8d", group_name(group), "never", group_unknown[group], group_low[group]);
      else
        $display("%-16s %11.3f ns %8d %8d", group_name(group), group_last[group], group_unknown[group], group_low[group]);
    end
    $display("after release: %0d RP3 and %0d CPRI K characters, %0d and %0d forwarded clock edges",
             rp3_k_count, cpri_k_count, rp3_clock_count, cpri_clock_count);
    if (rp3_k_count == 0 || cpri_k_count == 0 || rp3_clock_count == 0 || cpri_clock_count == 0) begin
      $display("ERROR a transmitter or forwarded clock stayed idle");
      errors = errors + 1;
    end

    $display("checked from %0.1f ns to %0.1f ns, rst_n low until %0.3f ns", CHECK_START, $realtime, RESET_RELEASE);
    if (errors == 0)
      $display("four_state_tb PASS");
    else
      $display("four_state_tb FAIL: %0d errors", errors);
    $finish;
  end

endmodule
