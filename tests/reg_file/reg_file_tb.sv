// Unit test of spi_slave and reg_file through the SPI pins at 10 MHz
`timescale 1ns/1ps
`default_nettype none

module reg_file_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         spi_sclk = 1'b0;
  logic         spi_cs_n = 1'b1;
  logic         spi_mosi = 1'b0;
  logic         spi_miso;
  logic         reg_write;
  logic         reg_read;
  logic [6:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic [15:0]  reg_rdata;
  logic         cfg_dl_enable;
  logic         cfg_ul_enable;
  logic [7:0]   cfg_carrier_enable;
  logic [4:0]   cfg_soft_reset;
  logic [7:0]   cfg_dl_offset;
  logic [7:0]   cfg_ul_offset;
  logic [5:0]   cfg_cw_pointer;
  logic [7:0]   cfg_l1_version;
  logic [7:0]   cfg_l1_startup;
  logic         cfg_l1_reset;
  logic         cfg_l1_sdi;
  logic [12:0]  cfg_ul_ctrl_addr;
  logic [51:0]  cfg_ul_addr;
  logic [255:0] cfg_map;
  logic         st_rp3_rx_aligned = 1'b0;
  logic         st_cpri_rx_sync = 1'b0;
  logic         st_dl_locked = 1'b0;
  logic         st_ul_locked = 1'b0;
  logic         st_cpri_tx_aligned = 1'b0;
  logic         st_rp3_tx_aligned = 1'b0;
  logic [7:0]   st_dl_align_error = 8'd0;
  logic [7:0]   st_ul_align_error = 8'd0;
  logic [7:0]   st_rp3_rx_errors_gray = 8'd0;
  logic [7:0]   st_cpri_rx_errors_gray = 8'd0;
  logic         rx_hf_strobe = 1'b0;
  logic [7:0]   rx_l1_version = 8'd0;
  logic [7:0]   rx_l1_startup = 8'd0;
  logic [7:0]   rx_l1_control = 8'd0;
  logic [5:0]   rx_l1_pointer = 6'd0;
  logic         ev_dl_cw_drop;
  logic         ev_ul_cw_drop = 1'b0;
  logic         ev_unmapped = 1'b0;
  logic         ev_malformed = 1'b0;
  logic         ev_dl_relock = 1'b0;
  logic         ev_ul_relock = 1'b0;
  logic         irq;
  logic         drop_pulse = 1'b0;
  logic [7:0]   drop_with_write = 8'hFF;

  // An event can be placed in the cycle of a write to a given address
  assign ev_dl_cw_drop = drop_pulse || (reg_write && {1'b0, reg_addr} == drop_with_write);

  spi_slave u_spi (
    .clk, .rst_n, .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .reg_write, .reg_read, .reg_addr, .reg_wdata, .reg_rdata);

  reg_file u_regs (.*);

  always #3.6169 clk = !clk;

  int errors = 0;
  int checks = 0;
  realtime last_rise;

  // 10 MHz mode 0 transaction; the master samples spi_miso on each rising edge
  task automatic transfer(input logic read, input logic [6:0] addr, input logic [15:0] data,
                          output logic [15:0] received, input int bits = 24);
    logic [23:0] frame;
    frame = {read, addr, data};
    received = '0;
    spi_cs_n = 1'b0;
    #60;
    for (int index = 0; index < bits; index++) begin
      spi_mosi = frame[23-index];
      #50;
      spi_sclk = 1'b1;
      last_rise = $realtime;
      if (index >= 8) begin
        received = {received[14:0], spi_miso};
      end else if (spi_miso !== 1'b0) begin
        $display("spi_miso high in command bit %0d", index);
        errors++;
      end
      #50;
      spi_sclk = 1'b0;
      if (index >= 7 && index < 23 && read) begin
        logic expected_bit;
        #45;
        expected_bit = spi_miso;
        #4;
        if (spi_miso !== expected_bit) begin
          $display("spi_miso changed later than 45 ns after a falling edge");
          errors++;
        end
        #1;
        spi_mosi = frame[22-index];
        #0;
      end
      #0;
    end
    #60;
    if (spi_miso !== 1'b0) begin
      $display("spi_miso high after the data bits");
      errors++;
    end
    spi_cs_n = 1'b1;
    #120;
  endtask

  task automatic write_register(input logic [6:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    transfer(1'b0, addr, data, unused);
  endtask

  task automatic expect_register(input logic [6:0] addr, input logic [15:0] expected, input string name);
    logic [15:0] value;
    transfer(1'b1, addr, 16'h0000, value);
    checks++;
    if (value !== expected) begin
      $display("%s (0x%02h) read %04h, expected %04h", name, addr, value, expected);
      errors++;
    end
  endtask

  task automatic pulse(ref logic signal_to_pulse, input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
      signal_to_pulse = 1'b1;
      @(posedge clk);
      #1;
      signal_to_pulse = 1'b0;
    end
  endtask

  task automatic expect_true(input logic condition, input string what);
    checks++;
    if (!condition) begin
      $display("%s", what);
      errors++;
    end
  endtask

  // The specification allows four core cycles from the 24th rising edge to the write taking
  // effect. Without metastability in simulation the design needs three, which is checked here.
  always @(cfg_dl_offset or cfg_map or cfg_ul_addr) begin
    if (rst_n && $realtime - last_rise > 3 * 7.2338 + 0.5) begin
      $display("configuration changed %.1f ns after the last rising edge", $realtime - last_rise);
      errors++;
    end
  end

  initial begin
    logic [15:0] unused;
    #30;
    rst_n = 1'b1;
    #100;

    // Reset values
    expect_register(7'h00, 16'hB01F, "ID");
    expect_register(7'h01, 16'h0003, "CONTROL");
    expect_register(7'h02, 16'h00FF, "CARRIER_ENABLE");
    expect_register(7'h04, 16'd40, "DL_OFFSET");
    expect_register(7'h05, 16'd40, "UL_OFFSET");
    expect_register(7'h07, 16'h0001, "L1_TX_VERSION_STARTUP");
    expect_register(7'h12, 16'h0001, "IRQ_ENABLE");
    expect_register(7'h0E, 16'h0000, "unlisted");
    expect_true(!irq, "irq high after reset");

    // Plain registers
    write_register(7'h25, 16'hA123);
    expect_register(7'h25, 16'hA123, "MAP5");
    expect_true(cfg_map[16*5 +: 16] == 16'hA123, "cfg_map entry 5");
    write_register(7'h0C, 16'hFFFF);
    expect_register(7'h0C, 16'h1FFF, "UL_ADDR2");
    expect_true(cfg_ul_addr[26 +: 13] == 13'h1FFF && cfg_ul_addr[0 +: 26] == '0 && cfg_ul_addr[39 +: 13] == '0,
                "cfg_ul_addr carrier 2");
    write_register(7'h08, 16'hFFFF);
    expect_register(7'h08, 16'h0005, "L1_TX_CONTROL");
    write_register(7'h00, 16'h1234);
    expect_register(7'h00, 16'hB01F, "ID after a write");

    // Range checks
    write_register(7'h04, 16'd23);
    expect_register(7'h04, 16'd40, "DL_OFFSET after 23");
    expect_register(7'h11, 16'h0002, "IRQ_STATUS after a reject");
    expect_true(!irq, "irq high with CONFIG_REJECT disabled");
    write_register(7'h12, 16'h0002);
    repeat (3) @(posedge clk);
    expect_true(irq, "irq low with CONFIG_REJECT enabled");
    write_register(7'h11, 16'h0002);
    repeat (3) @(posedge clk);
    expect_true(!irq, "irq high after the RW1C clear");
    expect_register(7'h11, 16'h0000, "IRQ_STATUS after a clear");
    write_register(7'h04, 16'd24);
    expect_register(7'h04, 16'd24, "DL_OFFSET 24");
    write_register(7'h04, 16'd237);
    expect_register(7'h04, 16'd24, "DL_OFFSET after 237");
    write_register(7'h04, 16'd236);
    expect_register(7'h04, 16'd236, "DL_OFFSET 236");
    write_register(7'h05, 16'd7);
    write_register(7'h05, 16'd251);
    expect_register(7'h05, 16'd40, "UL_OFFSET after 7 and 251");
    write_register(7'h05, 16'd8);
    expect_register(7'h05, 16'd8, "UL_OFFSET 8");
    write_register(7'h05, 16'd250);
    expect_register(7'h05, 16'd250, "UL_OFFSET 250");
    write_register(7'h06, 16'd20);
    write_register(7'h06, 16'd19);
    expect_register(7'h06, 16'd20, "CW_POINTER after 19");
    write_register(7'h06, 16'd63);
    write_register(7'h06, 16'd0);
    expect_register(7'h06, 16'd0, "CW_POINTER 0");
    write_register(7'h06, 16'd1);
    expect_register(7'h06, 16'd0, "CW_POINTER after 1");
    expect_register(7'h11, 16'h0002, "IRQ_STATUS after rejects");
    write_register(7'h11, 16'hFFFF);

    // A transaction cut short writes nothing
    transfer(1'b0, 7'h01, 16'h0000, unused, 20);
    expect_register(7'h01, 16'h0003, "CONTROL after a short write");

    // Counters: count, saturate, clear
    pulse(ev_unmapped, 3);
    expect_register(7'h15, 16'd3, "UNMAPPED_COUNT");
    write_register(7'h15, 16'h1234);
    expect_register(7'h15, 16'd0, "UNMAPPED_COUNT after a clear");
    @(posedge clk);
    #1;
    ev_malformed = 1'b1;
    repeat (65540) @(posedge clk);
    #1;
    ev_malformed = 1'b0;
    expect_register(7'h1B, 16'hFFFF, "MALFORMED_COUNT saturated");
    expect_register(7'h11, 16'h0030, "IRQ_STATUS after events");
    write_register(7'h11, 16'h0010);
    expect_register(7'h11, 16'h0020, "IRQ_STATUS after a partial clear");

    // Event in the cycle of its clear: the event wins
    pulse(drop_pulse, 1);
    expect_register(7'h11, 16'h0021, "IRQ_STATUS with DL_CW_DROP");
    drop_with_write = 8'h11;
    write_register(7'h11, 16'h0021);
    drop_with_write = 8'hFF;
    expect_register(7'h11, 16'h0001, "IRQ_STATUS after a clear with an event");
    expect_register(7'h13, 16'd2, "DL_CW_DROPS");

    // Clear of a counter in the cycle of an increment: the clear wins
    drop_with_write = 8'h13;
    write_register(7'h13, 16'h0000);
    drop_with_write = 8'hFF;
    expect_register(7'h13, 16'd0, "DL_CW_DROPS after a clear with an event");

    // Status inputs
    st_rp3_rx_aligned = 1'b1;
    st_cpri_rx_sync = 1'b1;
    st_ul_locked = 1'b1;
    st_rp3_tx_aligned = 1'b1;
    st_dl_align_error = 8'hF9;
    st_ul_align_error = 8'd5;
    write_register(7'h11, 16'hFFFF);
    expect_register(7'h10, 16'h002B, "STATUS");
    expect_register(7'h16, 16'hFFF9, "DL_ALIGN_ERROR");
    expect_register(7'h17, 16'h0005, "UL_ALIGN_ERROR");
    st_rp3_rx_aligned = 1'b0;
    st_rp3_rx_errors_gray = 8'b0000_0111;
    st_cpri_rx_errors_gray = 8'b1000_0000;
    repeat (3) @(posedge clk);
    expect_register(7'h1A, 16'hFF05, "LINE_ERRORS");
    expect_register(7'h11, 16'h0204 | 16'h0400, "IRQ_STATUS after line events");
    rx_l1_version = 8'h12;
    rx_l1_startup = 8'h34;
    rx_l1_control = 8'h56;
    rx_l1_pointer = 6'h2A;
    pulse(rx_hf_strobe, 1);
    rx_l1_version = 8'h00;
    expect_register(7'h18, 16'h3412, "RX_L1_VERSION_STARTUP");
    expect_register(7'h19, 16'h2A56, "RX_L1_CONTROL");

    $display("%0d register checks", checks);
    if (errors == 0) begin
      $display("reg_file_tb PASS");
    end else begin
      $display("reg_file_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("reg_file_tb FAIL, watchdog");
    $finish;
  end

endmodule

`default_nettype wire
