// Unit testbench of dl_cw_translator: clear, record layout, queue, drops and DL_ENABLE
`timescale 1ns/1ps
`default_nettype none

module dl_cw_translator_tb;

  localparam real CORE_PERIOD = 7.2338;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CORE_PERIOD / 2.0) clk = !clk;

  logic         cw_msg_valid = 1'b0;
  logic         cw_msg_timing = 1'b0;
  logic [5:0]   cw_msg_timestamp = 6'd0;
  logic [127:0] cw_msg_payload = '0;
  logic [15:0]  sched_pos = 16'd0;
  logic [5:0]   sched_cycle = 6'd0;
  logic         locked = 1'b0;
  logic [5:0]   cfg_cw_pointer = 6'd0;
  logic         dl_enable = 1'b1;
  logic         cwbuf_enable;
  logic         cwbuf_write;
  logic [7:0]   cwbuf_addr;
  logic [15:0]  cwbuf_wdata;
  logic         clear_done;
  logic         ev_dl_cw_drop;

  dl_cw_translator dut (
    .clk(clk), .rst_n(rst_n), .chip_rst_n(rst_n),
    .cw_msg_valid(cw_msg_valid), .cw_msg_timing(cw_msg_timing),
    .cw_msg_timestamp(cw_msg_timestamp), .cw_msg_payload(cw_msg_payload),
    .sched_dl_pos(sched_pos), .sched_dl_cycle(sched_cycle), .sched_dl_locked(locked),
    .cfg_cw_pointer(cfg_cw_pointer), .cfg_dl_enable(dl_enable),
    .cwbuf_enable(cwbuf_enable), .cwbuf_write(cwbuf_write), .cwbuf_addr(cwbuf_addr),
    .cwbuf_wdata(cwbuf_wdata), .clear_done(clear_done), .ev_dl_cw_drop(ev_dl_cw_drop)
  );

  // scheduler
  always @(posedge clk) begin
    if (locked) begin
      sched_cycle <= (sched_cycle == 6'd35) ? 6'd0 : sched_cycle + 6'd1;
      if (sched_cycle == 6'd35) sched_pos <= sched_pos + 16'd1;
    end
  end

  int errors = 0;
  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      if (errors < 12) $display("FAIL %s", text);
    end
  endtask

  // buffer writes, reassembled into records in the order they are written
  // messages that may be lost when the direction is turned off are optional
  logic [135:0] expected[$];
  bit           optional[$];
  logic [2:0]   enable_history = 3'b111;
  int           off_descriptors = 0;
  bit           cleared[256];
  int           clear_writes = 0;
  int           drops = 0;
  int           records = 0;
  int           empty_records = 0;
  int           tail_zero_bytes = 0;
  bit           started = 1'b0;
  logic [7:0]   record_bytes[17];

  always @(posedge clk) begin
    enable_history <= {enable_history[1:0], dl_enable};
    if (ev_dl_cw_drop) drops++;
    if (rst_n && cwbuf_write) begin
      check(cwbuf_enable, "write without enable");
      if (!clear_done) begin
        check(cwbuf_wdata == 16'd0, "clear writes data");
        cleared[cwbuf_addr] = 1'b1;
        clear_writes++;
      end else begin
        int pe;
        int ns;
        int v;
        pe = (cfg_cw_pointer == 0) ? 64 : int'(cfg_cw_pointer);
        ns = cwbuf_addr % 64;
        v = (pe - 16) * (cwbuf_addr / 64) + ns - 16;
        check((ns >= 16) && (ns < pe), $sformatf("write of entry %0d, which is not a vendor position", cwbuf_addr));
        check(cwbuf_wdata[15:8] == 8'h00, "upper byte not zero");
        check(8'(sched_pos[7:0] - cwbuf_addr) == 8'd32, "entry not 32 frames behind the scheduler");
        if (v == 0) started = 1'b1;
        if ((v % 17 == 0) && cwbuf_wdata[7] && (enable_history == 3'b000)) off_descriptors++;
        if (started) begin
          if (v >= 17 * ((4 * (pe - 16)) / 17)) begin
            check(cwbuf_wdata == 16'd0, $sformatf("byte %0d after the last record not zero", v));
            tail_zero_bytes++;
          end else begin
            record_bytes[v % 17] = cwbuf_wdata[7:0];
            if (v % 17 == 16) begin
              logic [135:0] record;
              for (int b = 0; b < 17; b++) record[135 - 8 * b -: 8] = record_bytes[b];
              if (record[135]) begin
                records++;
                while (expected.size() > 1 && optional[0] && expected[0] != record) begin
                  void'(expected.pop_front());
                  void'(optional.pop_front());
                end
                if (expected.size() == 0) check(1'b0, "record without a message");
                else begin
                  check(record == expected.pop_front(), $sformatf("record %0d differs from its message: %h", records, record));
                  void'(optional.pop_front());
                end
              end else begin
                empty_records++;
                check(record == 136'd0, "unused record not zero");
              end
            end
          end
        end
      end
    end
  end

  task automatic send(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      cw_msg_valid = 1'b1;
      cw_msg_timing = 1'($urandom);
      cw_msg_timestamp = 6'($urandom);
      cw_msg_payload = {$urandom, $urandom, $urandom, $urandom};
      if (dl_enable && dut.queue_count != 3'd4) begin
        expected.push_back({1'b1, cw_msg_timing, cw_msg_timestamp, cw_msg_payload});
        optional.push_back(1'b0);
      end
    end
    @(negedge clk);
    cw_msg_valid = 1'b0;
  endtask

  task automatic run_pointer(input logic [5:0] pointer, input int messages, input int spacing);
    int sent_drops;
    rst_n = 1'b0;
    locked = 1'b0;
    sched_pos = 16'd0;
    sched_cycle = 6'd0;
    cfg_cw_pointer = pointer;
    started = 1'b0;
    clear_writes = 0;
    drops = 0;
    records = 0;
    empty_records = 0;
    tail_zero_bytes = 0;
    expected.delete();
    optional.delete();
    off_descriptors = 0;
    foreach (cleared[i]) cleared[i] = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (clear_done);
    check(clear_writes == 256, $sformatf("%0d clear writes", clear_writes));
    foreach (cleared[i]) check(cleared[i], $sformatf("entry %0d not cleared", i));
    repeat (10) @(posedge clk);
    locked = 1'b1;

    // spaced messages below the capacity pass without loss
    repeat (36 * 300) @(posedge clk);
    for (int i = 0; i < messages; i++) begin
      send(1);
      repeat (36 * spacing) @(posedge clk);
    end
    check(drops == 0, "drop below the capacity");

    // a burst into the empty queue: four wait and three are dropped
    repeat (36 * 256 * 2) @(posedge clk);
    send(7);
    repeat (2) @(posedge clk);
    check(drops == 3, $sformatf("%0d drops for a burst of 7", drops));
    repeat (36 * 256 * 4) @(posedge clk);
    check(expected.size() == 0, $sformatf("%0d messages never sent", expected.size()));
    check(tail_zero_bytes > 0 || (4 * (pointer == 0 ? 48 : pointer - 16)) % 17 == 0, "no byte after the last record");
    $display("pointer %0d: records %0d, unused records %0d, zero tail bytes %0d, drops %0d",
             pointer, records, empty_records, tail_zero_bytes, drops);
  endtask

  // DL_ENABLE falls while a record is being written: the record must still go out whole,
  // the waiting messages may be dropped, and no new record starts while it is low
  task automatic run_disable(input logic [5:0] pointer, input int turns);
    int cut_turns;
    int first_record;
    cut_turns = 0;
    run_pointer(pointer, 0, 1);
    repeat (36 * 256) @(posedge clk);
    first_record = records;
    for (int t = 0; t < turns; t++) begin
      while (dut.queue_count > 3'd1) @(negedge clk);
      send(2);
      @(negedge clk);
      while (!dut.holding) @(negedge clk);
      repeat ($urandom_range(0, 36 * 8)) @(negedge clk);
      if (dut.holding) cut_turns++;
      dl_enable = 1'b0;
      foreach (optional[i]) optional[i] = 1'b1;
      // messages offered while the direction is off are ignored
      repeat ($urandom_range(36, 36 * 40)) begin
        @(negedge clk);
        cw_msg_valid = ($urandom_range(0, 15) == 0);
        cw_msg_payload = {$urandom, $urandom, $urandom, $urandom};
      end
      cw_msg_valid = 1'b0;
      dl_enable = 1'b1;
      repeat ($urandom_range(0, 36 * 40)) @(negedge clk);
    end
    while (dut.queue_count > 3'd1) @(negedge clk);
    send(3);
    repeat (36 * 256 * 5) @(posedge clk);
    foreach (optional[i]) check(optional[i], "message sent after the last turn never went out");
    check(cut_turns >= turns / 2, $sformatf("only %0d of %0d turns fell inside a record", cut_turns, turns));
    check(off_descriptors == 0, $sformatf("%0d records started while DL_ENABLE was low", off_descriptors));
    check(drops == 3, $sformatf("%0d drops", drops));
    $display("pointer %0d, DL_ENABLE turned off %0d times (%0d inside a record): records %0d",
             pointer, turns, cut_turns, records - first_record);
  endtask

  initial begin
    run_disable(6'd0, 40);
    run_disable(6'd21, 12);
    run_pointer(6'd0, 30, 28);
    check(records == 34, "records at pointer 0");
    run_pointer(6'd21, 5, 300);
    check(records == 9, "records at pointer 21");
    run_pointer(6'd40, 12, 60);
    check(records == 16, "records at pointer 40");
    // 84 vendor bytes: four records and 16 bytes that must stay zero
    run_pointer(6'd37, 8, 80);
    check(records == 12, "records at pointer 37");
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

`default_nettype wire
