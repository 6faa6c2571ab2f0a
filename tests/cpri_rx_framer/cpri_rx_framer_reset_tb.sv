// Unit testbench of cpri_rx_framer: SOFT_RESET.CPRI_RX set between clock edges, through reset_ctrl
`timescale 1ns/1ps
`default_nettype none

module cpri_rx_framer_reset_tb;

  localparam real CORE_PERIOD = 7.2338;
  localparam real RP3_PERIOD = 13.0208;
  localparam real CPRI_PERIOD = 16.276;

  logic core_clk = 1'b0;
  logic rp3_rx_clk = 1'b0;
  logic cpri_tx_clk = 1'b0;
  logic cpri_rx_clk = 1'b0;
  logic rp3_tx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [4:0] soft_reset = 5'b00000;

  initial begin #0.9; forever begin core_clk = 1'b1; #(CORE_PERIOD / 2.0); core_clk = 1'b0; #(CORE_PERIOD / 2.0); end end
  initial begin #3.1; forever begin rp3_rx_clk = 1'b1; #(RP3_PERIOD / 2.0); rp3_rx_clk = 1'b0; #(RP3_PERIOD / 2.0); end end
  initial begin #7.7; forever begin cpri_tx_clk = 1'b1; #(CPRI_PERIOD / 2.0); cpri_tx_clk = 1'b0; #(CPRI_PERIOD / 2.0); end end
  initial begin #1.9; forever begin cpri_rx_clk = 1'b1; #(CPRI_PERIOD / 2.0); cpri_rx_clk = 1'b0; #(CPRI_PERIOD / 2.0); end end
  initial begin #11.3; forever begin rp3_tx_clk = 1'b1; #(RP3_PERIOD / 2.0); rp3_tx_clk = 1'b0; #(RP3_PERIOD / 2.0); end end

  // resets as iwf_core connects them
  logic cpri_rx_rst_n;
  logic cpri_rx_chip_rst_n;

  reset_ctrl u_reset_ctrl (
    .rst_n(rst_n), .test_mode(1'b0), .core_clk(core_clk),
    .rp3_rx_clk(rp3_rx_clk), .cpri_tx_clk(cpri_tx_clk), .cpri_rx_clk(cpri_rx_clk), .rp3_tx_clk(rp3_tx_clk),
    .soft_reset(soft_reset), .core_rst_n(), .core_path_rst_n(),
    .rp3_rx_rst_n(), .cpri_tx_rst_n(), .cpri_rx_rst_n(cpri_rx_rst_n), .rp3_tx_rst_n(),
    .rp3_rx_chip_rst_n(), .cpri_tx_chip_rst_n(), .cpri_rx_chip_rst_n(cpri_rx_chip_rst_n), .rp3_tx_chip_rst_n(),
    .fifo_line_rst_n(), .fifo_core_rst_n()
  );

  logic [7:0]   rx_data = 8'h00;
  logic         rx_k = 1'b0;
  logic         bf_valid;
  logic [135:0] bf_word;
  logic         hf_toggle;
  logic [7:0]   hf_hfn;
  logic         sync;
  logic         lof;
  logic         cwbuf_write;
  logic [7:0]   cwbuf_addr;
  logic [15:0]  cwbuf_wdata;
  logic [7:0]   rx_l1_version;
  logic [7:0]   rx_l1_startup;
  logic [7:0]   rx_l1_control;
  logic [5:0]   rx_l1_pointer;
  logic [7:0]   error_count_gray;

  cpri_rx_framer dut (
    .clk(cpri_rx_clk), .rst_n(cpri_rx_rst_n), .chip_rst_n(cpri_rx_chip_rst_n), .rx_data(rx_data), .rx_k(rx_k),
    .bf_valid(bf_valid), .bf_word(bf_word), .fifo_full(1'b0),
    .hf_toggle(hf_toggle), .hf_hfn(hf_hfn), .sync(sync), .lof(lof),
    .cwbuf_write(cwbuf_write), .cwbuf_addr(cwbuf_addr), .cwbuf_wdata(cwbuf_wdata),
    .rx_l1_version(rx_l1_version), .rx_l1_startup(rx_l1_startup),
    .rx_l1_control(rx_l1_control), .rx_l1_pointer(rx_l1_pointer),
    .error_count_gray(error_count_gray)
  );

  int errors = 0;
  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("FAIL %0.3f ns: %s", $realtime, text);
    end
  endtask

  // line: hyperframes in order, every control word non-zero
  int line_hfn = 20;
  int line_w = 0;
  int line_b = 0;

  function automatic logic [7:0] line_byte(input int hfn, input int w, input int b);
    if (b != 0) return 8'(hfn * 31 + w * 7 + b * 13);
    if (w == 64) return 8'(hfn);
    return 8'(w ^ 8'h5A);
  endfunction

  always @(posedge cpri_rx_clk) begin
    #1;
    rx_data = line_byte(line_hfn, line_w, line_b);
    rx_k = (line_w == 0) && (line_b == 0);
    if (rx_k) rx_data = 8'hBC;
    line_b++;
    if (line_b == 16) begin
      line_b = 0;
      line_w++;
      if (line_w == 256) begin
        line_w = 0;
        line_hfn = (line_hfn + 1) % 150;
      end
    end
  end

  task automatic wait_line(input int w, input int b);
    do @(posedge cpri_rx_clk); while (!((line_w == w) && (line_b == b)));
  endtask

  // The buffer's write port changes only at a cpri_rx_clk edge, reset or not.
  real last_edge = -1.0;
  bit   port_watch = 1'b0;
  int   port_changes = 0;

  always @(posedge cpri_rx_clk) last_edge = $realtime;

  always @(cwbuf_write or cwbuf_addr or cwbuf_wdata) begin
    if (port_watch) begin
      port_changes++;
      check($realtime == last_edge,
            $sformatf("control-word buffer port changed between cpri_rx_clk edges (%0.3f ns after the edge): write %b, address %0d, data %h",
                      $realtime - last_edge, cwbuf_write, cwbuf_addr, cwbuf_wdata));
    end
  end

  // Sets CPRI_RX at a core edge inside the cpri_rx_clk cycle `cycle` edges after the edge that
  // launches byte `b` of W = w, and checks that the port holds what it had until the next edge.
  // A write of entry W is in flight in the cycle three edges after its control byte is launched.
  int resets = 0;
  int resets_in_write = 0;

  task automatic reset_between_edges(input int w, input int b, input int cycle, input int core_edge);
    real cycle_start;
    bit write_then;
    logic [7:0] address_then;
    logic [15:0] data_then;
    wait_line(w, b);
    repeat (cycle) @(posedge cpri_rx_clk);
    cycle_start = $realtime;
    repeat (core_edge + 1) @(posedge core_clk);
    write_then = cwbuf_write;
    address_then = cwbuf_addr;
    data_then = cwbuf_wdata;
    resets++;
    if (write_then) resets_in_write++;
    soft_reset[2] = 1'b1;
    #0.01;
    check((cwbuf_write === write_then) && (cwbuf_addr === address_then) && (cwbuf_wdata === data_then),
          $sformatf("SOFT_RESET.CPRI_RX set %0.3f ns after a cpri_rx_clk edge (W %0d): buffer port went from write %b, address %0d, data %h to write %b, address %0d, data %h before the next edge",
                    $realtime - cycle_start, w, write_then, address_then, data_then, cwbuf_write, cwbuf_addr, cwbuf_wdata));
    #(cycle_start + CPRI_PERIOD - 0.05 - $realtime);
    check((cwbuf_write === write_then) && (cwbuf_addr === address_then) && (cwbuf_wdata === data_then),
          $sformatf("buffer port changed before the first cpri_rx_clk edge after SOFT_RESET.CPRI_RX (W %0d)", w));
    repeat (4) @(posedge cpri_rx_clk);
    check(!sync, "still in sync four cycles after SOFT_RESET.CPRI_RX");

    // release, and sync again from the next two K28.5
    repeat (20) @(posedge core_clk);
    soft_reset[2] = 1'b0;
    wait (sync);
    wait_line(70, 0);
  endtask

  initial begin
    #20.0;
    rst_n = 1'b1;
    wait (sync);
    wait_line(70, 0);
    port_watch = 1'b1;

    // in the cycle of a write of an L1 word, HFN, a vendor word and the last entry, at each of the
    // core edges that fall in it; then between writes
    reset_between_edges(2, 0, 3, 0);
    reset_between_edges(64, 0, 3, 1);
    reset_between_edges(130, 0, 3, 0);
    reset_between_edges(201, 0, 3, 1);
    reset_between_edges(255, 0, 3, 0);
    reset_between_edges(100, 6, 1, 0);
    reset_between_edges(180, 9, 2, 1);

    check(resets_in_write == 5, $sformatf("only %0d resets fell in a write cycle", resets_in_write));
    check(port_changes > 100, $sformatf("only %0d changes of the buffer port seen", port_changes));
    $display("resets %0d, of which in a write cycle %0d; buffer port changes %0d", resets, resets_in_write, port_changes);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5_000_000.0;
    $display("TEST FAIL (time-out)");
    $finish;
  end

endmodule

`default_nettype wire
