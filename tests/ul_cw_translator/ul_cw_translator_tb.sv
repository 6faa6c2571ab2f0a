// Unit testbench of ul_cw_translator: records sent on a CPRI line, received by
// cpri_rx_framer into the uplink buffer, and parsed back into messages, across sync
// losses and receiver resets
`timescale 1ns/1ps
`default_nettype none

module ul_cw_translator_tb;

  localparam real CPRI_PERIOD = 16.276;
  localparam real CORE_PERIOD = 7.2338;
  localparam int  RECORDS = 11;

  logic cpri_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_rst_n = 1'b1;
  always #(CPRI_PERIOD / 2.0) cpri_clk = !cpri_clk;
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  logic [7:0]   rx_data = 8'h00;
  logic         rx_k = 1'b0;
  logic         hf_toggle;
  logic [7:0]   hf_hfn;
  logic         sync;
  logic         cwbuf_write_rx;
  logic [7:0]   cwbuf_addr_rx;
  logic [15:0]  cwbuf_wdata_rx;
  logic         cwbuf_enable;
  logic         cwbuf_write;
  logic         cwbuf_read;
  logic [7:0]   cwbuf_addr;
  logic [15:0]  cwbuf_wdata;
  logic [15:0]  cwbuf_rdata;
  logic [15:0]  unused_rdata;
  logic         ctrl_valid;
  logic         ctrl_timing;
  logic [5:0]   ctrl_timestamp;
  logic [127:0] ctrl_payload;
  logic         ctrl_pop = 1'b0;
  logic         clear_done;
  logic         ev_ul_cw_drop;
  logic         rx_hf_strobe;
  logic         rx_sync;
  logic [5:0]   cw_pointer = 6'd0;

  cpri_rx_framer u_rx (
    .clk(cpri_clk), .rst_n(rst_n && rx_rst_n), .chip_rst_n(rst_n), .rx_data(rx_data), .rx_k(rx_k),
    .bf_valid(), .bf_word(), .fifo_full(1'b0),
    .hf_toggle(hf_toggle), .hf_hfn(hf_hfn), .sync(sync), .lof(),
    .cwbuf_write(cwbuf_write_rx), .cwbuf_addr(cwbuf_addr_rx), .cwbuf_wdata(cwbuf_wdata_rx),
    .rx_l1_version(), .rx_l1_startup(), .rx_l1_control(), .rx_l1_pointer(), .error_count_gray()
  );

  sram_dp_256x16 u_cwbuf (
    .a_clk(cpri_clk), .a_enable(cwbuf_write_rx), .a_write(cwbuf_write_rx), .a_read(1'b0),
    .a_addr(cwbuf_addr_rx), .a_wdata(cwbuf_wdata_rx), .a_rdata(unused_rdata),
    .b_clk(core_clk), .b_enable(cwbuf_enable), .b_write(cwbuf_write), .b_read(cwbuf_read),
    .b_addr(cwbuf_addr), .b_wdata(cwbuf_wdata), .b_rdata(cwbuf_rdata)
  );

  ul_cw_translator dut (
    .clk(core_clk), .rst_n(rst_n), .chip_rst_n(rst_n), .rx_hf_strobe(rx_hf_strobe), .rx_sync(rx_sync),
    .cfg_cw_pointer(cw_pointer),
    .cwbuf_enable(cwbuf_enable), .cwbuf_write(cwbuf_write), .cwbuf_read(cwbuf_read),
    .cwbuf_addr(cwbuf_addr), .cwbuf_wdata(cwbuf_wdata), .cwbuf_rdata(cwbuf_rdata),
    .ctrl_valid(ctrl_valid), .ctrl_timing(ctrl_timing), .ctrl_timestamp(ctrl_timestamp),
    .ctrl_payload(ctrl_payload), .ctrl_pop(ctrl_pop),
    .clear_done(clear_done), .ev_ul_cw_drop(ev_ul_cw_drop)
  );

  // the scheduler's share: synchronized hyperframe strobe and sync level
  logic [2:0] toggle_sync = 3'd0;
  logic [1:0] sync_sync = 2'd0;
  always @(posedge core_clk) begin
    toggle_sync <= {toggle_sync[1:0], hf_toggle};
    sync_sync <= {sync_sync[0], sync};
  end
  assign rx_hf_strobe = toggle_sync[2] != toggle_sync[1];
  assign rx_sync = sync_sync[1];

  // records on the line: record r of hyperframe h is valid unless h + r is a multiple of 4
  function automatic bit record_used(input int hfn, input int r);
    return ((hfn + r) % 4) != 0;
  endfunction

  function automatic logic [135:0] record_of(input int hfn, input int r);
    logic [135:0] record;
    record[135:128] = {1'b1, 1'(r), 6'((hfn * 11 + r) % 64)};
    record[127:120] = 8'(hfn);
    record[119:112] = 8'(r);
    for (int i = 3; i <= 16; i++) record[135 - 8 * i -: 8] = 8'(hfn * 5 + r * 17 + i * 3);
    return record;
  endfunction

  function automatic logic [7:0] line_byte(input int hfn, input int w, input int b);
    int ns;
    int v;
    logic [135:0] record;
    if (b != 0) return 8'(w + b);
    if (w == 0) return 8'hBC;
    if (w == 64) return 8'(hfn);
    ns = w % 64;
    if (ns < 16) return 8'h00;
    v = 48 * (w / 64) + ns - 16;
    // bytes after the last whole record carry a valid-looking descriptor that must be ignored
    if (v >= 17 * RECORDS) return 8'hC5;
    if (!record_used(hfn, v / 17)) return 8'h00;
    record = record_of(hfn, v / 17);
    return record[135 - 8 * (v % 17) -: 8];
  endfunction

  // W of the last byte of record r
  function automatic int record_end_w(input int r);
    int v;
    v = 17 * r + 16;
    return 64 * (v / 48) + 16 + v % 48;
  endfunction

  // Records that may be missing after a sync loss: those of window_optional up to
  // window_from may or may not come out, and those from window_from up to window_to must
  // not (not received in sync, cut, or before the first hyperframe after HFN).
  int  window_optional[$];
  int  window_from[$];
  int  window_to[$];
  int  misses = 0;
  bit  await_candidate = 1'b0;

  function automatic int window_of(input int index);
    for (int i = 0; i < window_from.size(); i++)
      if (index >= window_optional[i] && index < window_to[i]) return i;
    return -1;
  endfunction

  int  line_hfn = 20;
  int  line_w = 0;
  int  line_b = 0;
  bit  drop_sync = 1'b0;

  always @(posedge cpri_clk) begin
    #1;
    rx_data = line_byte(line_hfn, line_w, line_b);
    rx_k = (line_w == 0) && (line_b == 0);
    if (drop_sync && rx_k) begin
      rx_data = 8'h00;
      rx_k = 1'b0;
      misses++;
      // the third miss loses sync, and hyperframes before it were received in sync
      if (misses == 3) begin
        window_optional.push_back(line_hfn * RECORDS);
        window_from.push_back(line_hfn * RECORDS);
        window_to.push_back(1 << 30);
      end
    end
    // records are used from the hyperframe after the one whose HFN is read first
    if (rx_k && await_candidate && rx_rst_n) begin
      await_candidate = 1'b0;
      window_to[window_to.size() - 1] = (line_hfn + 2) * RECORDS;
    end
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

  int errors = 0;
  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      if (errors < 12) $display("FAIL %0t %s", $time, text);
    end
  endtask

  // messages out: each is the next used record, except for records reported as dropped
  int  messages = 0;
  int  drops = 0;
  int  pending_drops = 0;
  int  last_index = -1;
  bit  hold_pop = 1'b0;
  int  pop_wait = 0;

  always @(posedge core_clk) begin
    if (ev_ul_cw_drop) begin
      drops++;
      pending_drops++;
    end
    ctrl_pop <= 1'b0;
    if (ctrl_valid && !ctrl_pop && !hold_pop) begin
      pop_wait++;
      if (pop_wait == 40) begin
        int hfn;
        int r;
        int index;
        int skipped;
        pop_wait = 0;
        ctrl_pop <= 1'b1;
        messages++;
        hfn = ctrl_payload[127:120];
        r = ctrl_payload[119:112];
        check({1'b1, ctrl_timing, ctrl_timestamp, ctrl_payload} == record_of(hfn, r),
              $sformatf("message from record %0d.%0d", hfn, r));
        index = hfn * RECORDS + r;
        if (window_of(index) >= 0)
          check(index < window_from[window_of(index)], $sformatf("record %0d.%0d was not received whole in a used hyperframe", hfn, r));
        if (last_index >= 0) begin
          skipped = 0;
          for (int i = last_index + 1; i < index; i++) begin
            if (record_used(i / RECORDS, i % RECORDS) && window_of(i) < 0) skipped++;
          end
          check(index > last_index, "record out of order");
          check(skipped <= pending_drops, $sformatf("%0d records missing, %0d dropped", skipped, pending_drops));
          pending_drops = (skipped > pending_drops) ? 0 : pending_drops - skipped;
        end
        last_index = index;
      end
    end
  end

  initial begin
    repeat (4) @(posedge core_clk);
    #1 rst_n = 1'b1;
    repeat (4096 * 8) @(posedge cpri_clk);
    check(messages > 25, $sformatf("%0d messages", messages));
    check(drops == 0, "drops while the queue is served");

    // an unserved queue fills with four and drops the rest
    hold_pop = 1'b1;
    repeat (4096 * 2) @(posedge cpri_clk);
    hold_pop = 1'b0;
    check(drops >= 10, $sformatf("%0d drops while the queue was held", drops));
    repeat (4096 * 4) @(posedge cpri_clk);
    check(pending_drops == 0, $sformatf("%0d drops not matched by missing records", pending_drops));

    // Sync loss at the third missing K28.5: the reader still delivers the records of the
    // last hyperframe received in sync, then starts again after the next acquisition.
    drop_sync = 1'b1;
    misses = 0;
    wait (misses == 3);
    drop_sync = 1'b0;
    await_candidate = 1'b1;
    @(posedge cpri_clk);
    check(rx_sync, "sync lost before the third missing K28.5");
    repeat (100) @(posedge cpri_clk);
    check(!rx_sync, "sync not lost");
    messages = 0;
    repeat (4096 * 6) @(posedge cpri_clk);
    check(messages > 15, $sformatf("%0d messages after the new acquisition", messages));
    check(window_to[0] < (1 << 30), "no K28.5 after the sync loss");
    check(last_index >= window_to[0], "no record from the hyperframes after the new acquisition");

    // Receiver reset in mid-hyperframe, up to three basic frames before the last byte of a
    // used record, or in the first bytes of that basic frame: records that ended at least
    // two basic frames before it are delivered, and the record it cuts never comes out.
    // In the last four, CW_POINTER is 48 for most of the reset: the drain must still parse
    // the last hyperframe with pointer 0, also across the reader's wrap (cuts below W 128).
    for (int k = 0; k < 8; k++) begin
      int reset_w;
      int reset_b;
      int record_first;
      int cut;
      wait (line_w == 0);
      if (k < 4) begin
        do cut = $urandom_range(1, RECORDS - 1); while (!record_used(line_hfn, cut));
      end else if (k < 6) begin
        do cut = $urandom_range(1, 4); while (!record_used(line_hfn, cut));
      end else begin
        do cut = $urandom_range(5, RECORDS - 1); while (!record_used(line_hfn, cut));
      end
      reset_w = record_end_w(cut) - ((k % 2 == 0) ? 0 : $urandom_range(1, 3));
      reset_b = (k % 2 == 0) ? k / 2 : $urandom_range(0, 15);
      wait (line_w == reset_w && line_b == reset_b);
      record_first = 0;
      while (record_first < RECORDS && record_end_w(record_first) < reset_w - 2) record_first++;
      window_optional.push_back(line_hfn * RECORDS + record_first);
      while (record_first < RECORDS && record_end_w(record_first) <= reset_w) record_first++;
      window_from.push_back(line_hfn * RECORDS + record_first);
      window_to.push_back(1 << 30);
      rx_rst_n = 1'b0;
      if (k >= 4) begin
        repeat (4) @(posedge core_clk);
        cw_pointer = 6'd48;
        repeat (4096 + 2048 - 16) @(posedge cpri_clk);
        cw_pointer = 6'd0;
        repeat (8) @(posedge cpri_clk);
      end else begin
        repeat (4096 + 2048) @(posedge cpri_clk);
      end
      rx_rst_n = 1'b1;
      await_candidate = 1'b1;
      messages = 0;
      repeat (4096 * 5) @(posedge cpri_clk);
      check(messages > 8, $sformatf("%0d messages after the receiver reset at W %0d", messages, reset_w));
      check(last_index >= window_to[window_to.size() - 1], "no record after the receiver reset");
    end

    $display("drops %0d, last record %0d", drops, last_index);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

`default_nettype wire
