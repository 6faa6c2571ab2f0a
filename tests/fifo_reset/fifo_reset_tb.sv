// Unit test of the line FIFO resets behind SOFT_RESET, the CORE bit included, counted in clock edges from the SPI write
`timescale 1ns/1ps
`default_nettype none

module fifo_reset_tb;

  localparam real CORE_PERIOD = 7.2338;
  localparam real RP3_PERIOD = 13.0208;
  localparam real CPRI_PERIOD = 16.276;

  logic         core_clk = 1'b0;
  logic         rp3_rx_clk = 1'b0;
  logic         cpri_tx_clk = 1'b0;
  logic         cpri_rx_clk = 1'b0;
  logic         rp3_tx_clk = 1'b0;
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
  logic [4:0]   cfg_soft_reset;
  logic         core_rst_n;
  logic         core_path_rst_n;
  logic         rp3_rx_rst_n;
  logic         cpri_tx_rst_n;
  logic         cpri_rx_rst_n;
  logic         rp3_tx_rst_n;
  logic [3:0]   fifo_line_rst_n;
  logic [3:0]   fifo_core_rst_n;
  int           errors = 0;

  initial begin #0.9; forever begin core_clk = 1'b1; #(CORE_PERIOD / 2.0); core_clk = 1'b0; #(CORE_PERIOD / 2.0); end end
  initial begin #3.1; forever begin rp3_rx_clk = 1'b1; #(RP3_PERIOD / 2.0); rp3_rx_clk = 1'b0; #(RP3_PERIOD / 2.0); end end
  initial begin #7.7; forever begin cpri_tx_clk = 1'b1; #(CPRI_PERIOD / 2.0); cpri_tx_clk = 1'b0; #(CPRI_PERIOD / 2.0); end end
  initial begin #1.9; forever begin cpri_rx_clk = 1'b1; #(CPRI_PERIOD / 2.0); cpri_rx_clk = 1'b0; #(CPRI_PERIOD / 2.0); end end
  initial begin #11.3; forever begin rp3_tx_clk = 1'b1; #(RP3_PERIOD / 2.0); rp3_tx_clk = 1'b0; #(RP3_PERIOD / 2.0); end end

  // configuration port and resets as iwf_core connects them
  spi_slave u_spi (
    .clk(core_clk), .rst_n(core_rst_n),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .reg_write(reg_write), .reg_read(reg_read), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata)
  );

  reg_file u_reg_file (
    .clk(core_clk), .rst_n(core_rst_n),
    .reg_write(reg_write), .reg_read(reg_read), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .cfg_dl_enable(), .cfg_ul_enable(), .cfg_carrier_enable(), .cfg_soft_reset(cfg_soft_reset),
    .cfg_dl_offset(), .cfg_ul_offset(), .cfg_cw_pointer(), .cfg_l1_version(), .cfg_l1_startup(),
    .cfg_l1_reset(), .cfg_l1_sdi(), .cfg_ul_ctrl_addr(), .cfg_ul_addr(), .cfg_map(),
    .st_rp3_rx_aligned(1'b0), .st_cpri_rx_sync(1'b0), .st_dl_locked(1'b0), .st_ul_locked(1'b0),
    .st_cpri_tx_aligned(1'b0), .st_rp3_tx_aligned(1'b0), .st_dl_align_error(8'd0), .st_ul_align_error(8'd0),
    .st_rp3_rx_errors_gray(8'd0), .st_cpri_rx_errors_gray(8'd0), .rx_hf_strobe(1'b0),
    .rx_l1_version(8'd0), .rx_l1_startup(8'd0), .rx_l1_control(8'd0), .rx_l1_pointer(6'd0),
    .ev_dl_cw_drop(1'b0), .ev_ul_cw_drop(1'b0), .ev_unmapped(1'b0), .ev_malformed(1'b0),
    .ev_dl_relock(1'b0), .ev_ul_relock(1'b0), .irq()
  );

  reset_ctrl u_reset_ctrl (
    .rst_n(rst_n), .test_mode(1'b0), .core_clk(core_clk),
    .rp3_rx_clk(rp3_rx_clk), .cpri_tx_clk(cpri_tx_clk), .cpri_rx_clk(cpri_rx_clk), .rp3_tx_clk(rp3_tx_clk),
    .soft_reset(cfg_soft_reset), .core_rst_n(core_rst_n), .core_path_rst_n(core_path_rst_n),
    .rp3_rx_rst_n(rp3_rx_rst_n), .cpri_tx_rst_n(cpri_tx_rst_n), .cpri_rx_rst_n(cpri_rx_rst_n), .rp3_tx_rst_n(rp3_tx_rst_n),
    .rp3_rx_chip_rst_n(), .cpri_tx_chip_rst_n(), .cpri_rx_chip_rst_n(), .rp3_tx_chip_rst_n(),
    .fifo_line_rst_n(fifo_line_rst_n), .fifo_core_rst_n(fifo_core_rst_n)
  );

  // a receive FIFO, read by the core, and a transmit FIFO, written by the core
  logic        rx_wr_en = 1'b0;
  logic        rx_full;
  logic        rx_empty;
  logic [7:0]  rx_data;
  logic        tx_wr_en = 1'b0;
  logic        tx_full;
  logic        tx_empty;
  logic [7:0]  tx_data;

  line_fifo #(.WIDTH(8), .DEPTH(6)) u_rx_fifo (
    .wr_clk(rp3_rx_clk), .wr_rst_n(fifo_line_rst_n[0]), .wr_en(rx_wr_en), .wr_data(8'hA5), .wr_full(rx_full),
    .rd_clk(core_clk), .rd_rst_n(fifo_core_rst_n[0]), .rd_en(1'b0), .rd_data(rx_data), .rd_empty(rx_empty)
  );

  line_fifo #(.WIDTH(8), .DEPTH(6)) u_tx_fifo (
    .wr_clk(core_clk), .wr_rst_n(fifo_core_rst_n[1]), .wr_en(tx_wr_en), .wr_data(8'h5A), .wr_full(tx_full),
    .rd_clk(cpri_tx_clk), .rd_rst_n(fifo_line_rst_n[1]), .rd_en(1'b0), .rd_data(tx_data), .rd_empty(tx_empty)
  );

  // edge counters
  int core_edges = 0;
  int line_edges [4] = '{0, 0, 0, 0};
  logic [3:0] line_clk;
  logic [3:0] line_rst_n;
  assign line_clk = {rp3_tx_clk, cpri_rx_clk, cpri_tx_clk, rp3_rx_clk};
  assign line_rst_n = {rp3_tx_rst_n, cpri_rx_rst_n, cpri_tx_rst_n, rp3_rx_rst_n};

  always @(posedge core_clk) core_edges++;
  for (genvar line = 0; line < 4; line++) begin : g_count
    always @(posedge line_clk[line]) line_edges[line]++;
  end

  // SPI master, mode 0 at 10 MHz, with the 24th rising edge of spi_sclk at a given time
  task automatic spi_write(input int address, input logic [15:0] value, input real rise24);
    logic [23:0] frame;
    frame = {1'b0, 7'(address), value};
    #(rise24 - 2360.0 - $realtime);
    spi_cs_n = 1'b0;
    spi_mosi = frame[23];
    #60.0;
    for (int i = 0; i < 24; i++) begin
      spi_sclk = 1'b1;
      #50.0;
      spi_sclk = 1'b0;
      #5.0;
      spi_mosi = (i < 23) ? frame[22 - i] : 1'b0;
      #45.0;
    end
    #10.0;
    spi_cs_n = 1'b1;
    #110.0;
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      $display("FAIL %s", text);
    end
  endtask

  // Edge 0 is the first core edge after the 24th rising edge of spi_sclk. The bit changes at edge 2;
  // on a set, the line side is in reset from then on and the core side from edge 3.
  int edges_at_write;
  int edge_of_bit;
  int edge_of_core_reset;
  bit rx_empty_before;
  bit rx_empty_after;

  task automatic set_and_clear(input int line, input real fraction);
    real rise24;
    int line_edges_at_bit;
    int line_edge_of_release;
    int line_edge_first;
    int core_edges_at_line;
    int edge_of_core_release;
    logic [15:0] bit_value;
    bit_value = 16'h1 << line;

    // two words wait in the FIFO of line 0 or 1
    if (line == 0) begin
      @(negedge rp3_rx_clk);
      rx_wr_en = 1'b1;
      repeat (2) @(negedge rp3_rx_clk);
      rx_wr_en = 1'b0;
    end
    if (line == 1) begin
      @(negedge core_clk);
      tx_wr_en = 1'b1;
      repeat (2) @(negedge core_clk);
      tx_wr_en = 1'b0;
    end
    repeat (20) @(posedge core_clk);
    check(line != 0 || !rx_empty, "words not seen across the receive FIFO before the reset");
    check(line != 1 || !tx_empty, "words not seen across the transmit FIFO before the reset");

    // set, with the 24th rising edge a chosen fraction of a cycle before a core edge
    rise24 = 0.9 + ($floor(($realtime + 2500.0 - 0.9) / CORE_PERIOD) + 1.0) * CORE_PERIOD - fraction * CORE_PERIOD;
    fork
      spi_write(3, bit_value, rise24);
      begin
        wait ($realtime >= rise24);
        edges_at_write = core_edges;
        @(cfg_soft_reset);
        edge_of_bit = core_edges - edges_at_write - 1;
        #0.1;
        // a receive domain takes its bit at its own clock edges, checked below
        check(line == 0 || line == 2 || line_rst_n[line] == 1'b0, $sformatf("line %0d not in reset when its bit rises", line));
        check(fifo_core_rst_n[line] == 1'b1, $sformatf("core side %0d in reset with its bit", line));
        @(negedge core_clk);
        rx_empty_before = rx_empty;
        @(fifo_core_rst_n[line]);
        edge_of_core_reset = core_edges - edges_at_write - 1;
        #0.1;
        rx_empty_after = rx_empty;
      end
    join
    check(edge_of_bit == 2, $sformatf("SOFT_RESET bit %0d changes at core edge %0d, not 2", line, edge_of_bit));
    check(edge_of_core_reset == 3, $sformatf("core side of line %0d enters reset at core edge %0d, not 3", line, edge_of_core_reset));
    check(fifo_core_rst_n == ~bit_value[3:0], $sformatf("core side resets %b with bit %0d", fifo_core_rst_n, line));
    if (line == 0) begin
      check(!rx_empty_before, "receive FIFO empty to the core before edge 3");
      check(rx_empty_after, "receive FIFO not empty to the core at edge 3");
    end
    repeat (40) @(posedge core_clk);
    check(line_rst_n[line] == 1'b0, $sformatf("line %0d not in reset 40 core cycles after its bit rises", line));

    // clear: the line side leaves reset at its second edge after the bit falls, and the core side
    // at the third core edge after the first line edge out of reset
    rise24 = 0.9 + ($floor(($realtime + 2500.0 - 0.9) / CORE_PERIOD) + 1.0) * CORE_PERIOD - fraction * CORE_PERIOD;
    fork
      spi_write(3, 16'h0000, rise24);
      begin
        wait ($realtime >= rise24);
        edges_at_write = core_edges;
        @(cfg_soft_reset);
        edge_of_bit = core_edges - edges_at_write - 1;
        line_edges_at_bit = line_edges[line];
        @(posedge line_rst_n[line]);
        line_edge_of_release = line_edges[line] - line_edges_at_bit;
        @(posedge line_clk[line]);
        line_edge_first = line_edges[line];
        core_edges_at_line = core_edges;
        @(posedge fifo_core_rst_n[line]);
        edge_of_core_release = core_edges - core_edges_at_line;
      end
    join
    check(edge_of_bit == 2, $sformatf("SOFT_RESET bit %0d clears at core edge %0d, not 2", line, edge_of_bit));
    check(line_edge_of_release == 2, $sformatf("line %0d leaves reset at its edge %0d after the bit clears, not 2", line, line_edge_of_release));
    check(edge_of_core_release == 3, $sformatf("core side of line %0d leaves reset at core edge %0d after the line's first edge, not 3", line, edge_of_core_release));
    check(rx_empty && tx_empty, "FIFOs not empty after the reset");
    repeat (40) @(posedge core_clk);
  endtask

  // CORE: the core datapath and every FIFO's core side enter reset at core edge 2, each line side at
  // once after it, and the line domains stay out of reset. The datapath leaves reset at edge C, the
  // fourth core edge of the clearing write, and each core side at the third core edge after its
  // line side's first edge out of reset, or at C + 3 if that is later.
  int edge_of_path_release;
  int line_edge_first [4];
  int core_edge_of_fifo [4];
  bit line_released_seen [4];

  for (genvar line = 0; line < 4; line++) begin : g_release
    always @(posedge fifo_line_rst_n[line]) line_released_seen[line] = 1'b1;
    always @(posedge line_clk[line]) begin
      if (line_released_seen[line]) begin
        line_edge_first[line] = core_edges;
        line_released_seen[line] = 1'b0;
      end
    end
    always @(posedge fifo_core_rst_n[line]) core_edge_of_fifo[line] = core_edges;
  end

  task automatic core_set_and_clear(input real fraction);
    real rise24;

    @(negedge rp3_rx_clk);
    rx_wr_en = 1'b1;
    repeat (2) @(negedge rp3_rx_clk);
    rx_wr_en = 1'b0;
    @(negedge core_clk);
    tx_wr_en = 1'b1;
    repeat (2) @(negedge core_clk);
    tx_wr_en = 1'b0;
    repeat (20) @(posedge core_clk);
    check(!rx_empty && !tx_empty, "words not seen across the FIFOs before the core reset");

    rise24 = 0.9 + ($floor(($realtime + 2500.0 - 0.9) / CORE_PERIOD) + 1.0) * CORE_PERIOD - fraction * CORE_PERIOD;
    fork
      spi_write(3, 16'h0010, rise24);
      begin
        wait ($realtime >= rise24);
        edges_at_write = core_edges;
        @(cfg_soft_reset);
        edge_of_bit = core_edges - edges_at_write - 1;
        #0.1;
        check(core_path_rst_n == 1'b0, "core datapath not in reset when CORE rises");
        check(fifo_core_rst_n == 4'h0, $sformatf("core sides %b not all in reset when CORE rises", fifo_core_rst_n));
        check(fifo_line_rst_n == 4'b1010, $sformatf("line sides %b when CORE rises: receive sides at once, transmit sides at their own clock edges", fifo_line_rst_n));
        check(line_rst_n == 4'hF && core_rst_n, "a line domain or the register file reset by CORE");
        check(rx_empty, "receive FIFO not empty at once after CORE rises");
        fork
          repeat (2) @(posedge cpri_tx_clk);
          repeat (2) @(posedge rp3_tx_clk);
        join
        #0.1;
        check(fifo_line_rst_n == 4'h0, $sformatf("line sides %b not all in reset two line edges after CORE rises", fifo_line_rst_n));
        check(rx_empty && tx_empty, "FIFOs not empty two line edges after CORE rises");
      end
    join
    check(edge_of_bit == 2, $sformatf("CORE changes at core edge %0d, not 2", edge_of_bit));
    repeat (40) @(posedge core_clk);

    rise24 = 0.9 + ($floor(($realtime + 2500.0 - 0.9) / CORE_PERIOD) + 1.0) * CORE_PERIOD - fraction * CORE_PERIOD;
    fork
      spi_write(3, 16'h0000, rise24);
      begin
        wait ($realtime >= rise24);
        edges_at_write = core_edges;
        @(posedge core_path_rst_n);
        edge_of_path_release = core_edges - edges_at_write - 1;
      end
    join
    check(edge_of_path_release == 4, $sformatf("core datapath leaves reset at core edge %0d, not C = 4", edge_of_path_release));
    for (int line = 0; line < 4; line++) begin
      int expected;
      expected = line_edge_first[line] + 3;
      if (expected < edges_at_write + 1 + 4 + 3) expected = edges_at_write + 1 + 4 + 3;
      check(core_edge_of_fifo[line] == expected,
            $sformatf("core side %0d leaves reset at core edge %0d of the write, not %0d", line,
                      core_edge_of_fifo[line] - edges_at_write - 1, expected - edges_at_write - 1));
    end
    check(rx_empty && tx_empty, "FIFOs not empty after the core reset");
    repeat (40) @(posedge core_clk);
  endtask

  initial begin
    #50.3;
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    check(core_rst_n && fifo_core_rst_n == 4'hF, "resets not released after rst_n");
    for (int line = 0; line < 4; line++)
      for (int k = 0; k < 3; k++)
        set_and_clear(line, 0.2 + 0.3 * k);
    for (int k = 0; k < 3; k++)
      core_set_and_clear(0.2 + 0.3 * k);
    if (errors == 0) $display("fifo_reset_tb PASS");
    else $display("fifo_reset_tb FAIL, %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
