// Unit testbench of cpri_rx_framer: sync, loss, HFN, basic frames, control words
`timescale 1ns/1ps
`default_nettype none

module cpri_rx_framer_tb;

  localparam real CPRI_PERIOD = 16.276;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CPRI_PERIOD / 2.0) clk = !clk;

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
    .clk(clk), .rst_n(rst_n), .chip_rst_n(rst_n), .rx_data(rx_data), .rx_k(rx_k),
    .bf_valid(bf_valid), .bf_word(bf_word), .fifo_full(1'b0),
    .hf_toggle(hf_toggle), .hf_hfn(hf_hfn), .sync(sync), .lof(lof),
    .cwbuf_write(cwbuf_write), .cwbuf_addr(cwbuf_addr), .cwbuf_wdata(cwbuf_wdata),
    .rx_l1_version(rx_l1_version), .rx_l1_startup(rx_l1_startup),
    .rx_l1_control(rx_l1_control), .rx_l1_pointer(rx_l1_pointer),
    .error_count_gray(error_count_gray)
  );

  function automatic logic [7:0] line_byte(input int hfn, input int w, input int b);
    if (b != 0) return 8'(hfn * 31 + w * 7 + b * 13);
    if (w == 64) return 8'(hfn);
    if (w == 2) return 8'h31;
    if (w == 66) return 8'h42;
    if (w == 130) return 8'h10;
    if (w == 194) return 8'h28;
    return 8'(w ^ 8'h5A);
  endfunction

  int errors = 0;
  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      if (errors < 12) $display("FAIL %0t %s", $time, text);
    end
  endtask

  // line: hyperframes in order; drop_sync makes byte 0 of W = 0 a data byte
  int  line_hfn = 10;
  int  line_w = 0;
  int  line_b = 0;
  bit  drop_sync = 1'b0;
  bit  inject_k = 1'b0;
  int  bytes_sent = 0;

  always @(posedge clk) begin
    #1;
    rx_data = line_byte(line_hfn, line_w, line_b);
    rx_k = (line_w == 0) && (line_b == 0) && !drop_sync;
    if ((line_w == 0) && (line_b == 0) && !drop_sync) rx_data = 8'hBC;
    if (inject_k && (line_w == 100) && (line_b == 3)) rx_k = 1'b1;
    if (inject_k && (line_w == 100) && (line_b == 9)) begin
      rx_k = 1'b1;
      rx_data = 8'hBC;
    end
    bytes_sent++;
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

  // outputs against the line
  int  words = 0;
  int  toggles = 0;
  int  control_writes = 0;
  logic toggle_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && bf_valid) begin
      int hfn;
      int w;
      hfn = bf_word[135:128];
      w = bf_word[127:120];
      words++;
      for (int b = 1; b < 16; b++) begin
        if (!((w == 100) && ((b == 3) || (b == 9))))
          check(bf_word[119 - 8 * (b - 1) -: 8] == line_byte(hfn, w, b), $sformatf("I/Q byte %0d of frame %0d.%0d", b, hfn, w));
      end
    end
    if (rst_n && cwbuf_write) begin
      control_writes++;
      check(cwbuf_wdata == {8'h00, ((cwbuf_addr == 0) && !drop_sync ? 8'hBC : line_byte(0, cwbuf_addr, 0))} || (cwbuf_addr == 64),
            $sformatf("control word of W %0d", cwbuf_addr));
    end
    if (rst_n && (hf_toggle != toggle_seen)) begin
      toggle_seen <= hf_toggle;
      toggles++;
      check((hf_hfn == line_hfn) && (line_w == 0), $sformatf("hyperframe toggle with HFN %0d at line %0d.%0d", hf_hfn, line_hfn, line_w));
    end
  end

  // a frame received at line position W lands at bf_word with that W and the line's HFN
  always @(posedge clk) begin
    if (rst_n && bf_valid) begin
      int expected_hfn;
      expected_hfn = (line_w == 0) ? (line_hfn + 149) % 150 : line_hfn;
      check((bf_word[135:128] == 8'(expected_hfn)) && (bf_word[127:120] == 8'(line_w - 1)),
            $sformatf("frame position %0d.%0d, line at %0d.%0d", bf_word[135:128], bf_word[127:120], line_hfn, line_w));
    end
  end

  task automatic wait_line(input int w, input int b);
    do @(posedge clk); while (!((line_w == w) && (line_b == b)));
  endtask

  initial begin
    repeat (3) @(posedge clk);
    // start in the middle of a hyperframe
    wait_line(77, 5);
    #3 rst_n = 1'b1;

    // sync at the second K28.5, no frames before HFN is read
    wait_line(0, 0);
    repeat (10) @(posedge clk);
    check(!sync && lof, "sync after one K28.5");
    wait_line(0, 0);
    repeat (6) @(posedge clk);
    check(sync && !lof, "no sync after the second K28.5");
    check(words == 0, "frames forwarded before HFN");
    wait_line(64, 0);
    repeat (40) @(posedge clk);
    check(words > 0, "no frame after HFN");
    wait_line(255, 15);
    repeat (4) @(posedge clk);
    check((rx_l1_version == 8'h31) && (rx_l1_startup == 8'h42) && (rx_l1_control == 8'h10) && (rx_l1_pointer == 6'd40),
          "received L1 words");
    repeat (4096 * 3) @(posedge clk);

    // a K on a data byte and a K28.5 off its place are line errors and keep sync
    inject_k = 1'b1;
    wait_line(101, 0);
    inject_k = 1'b0;
    repeat (10) @(posedge clk);
    check(error_count_gray == 8'b11, $sformatf("line error count (Gray) %b", error_count_gray));
    check(sync, "sync lost on a misplaced K28.5");

    // two misses keep sync, three lose it
    wait_line(255, 10);
    drop_sync = 1'b1;
    repeat (4096 * 2) @(posedge clk);
    drop_sync = 1'b0;
    repeat (4096) @(posedge clk);
    check(sync, "sync lost after two misses");
    wait_line(255, 10);
    drop_sync = 1'b1;
    repeat (4096 * 2 - 20) @(posedge clk);
    check(sync, "sync lost after two misses");
    repeat (4096) @(posedge clk);
    check(!sync && lof, "sync kept after three misses");
    drop_sync = 1'b0;
    repeat (4096 * 2 + 100) @(posedge clk);
    check(sync, "no sync after the line came back");
    repeat (4096 * 2) @(posedge clk);

    check(toggles >= 6, $sformatf("%0d hyperframe toggles", toggles));
    check(words > 256 * 8, $sformatf("%0d frames", words));
    $display("frames %0d, toggles %0d, control writes %0d, line errors %0d", words, toggles, control_writes, error_count_gray);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

`default_nettype wire
