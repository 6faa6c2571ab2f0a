// Unit testbench of the RP3 transmit framer, looped back into the receive framer
`timescale 1ns/1ps
`default_nettype none

module rp3_tx_framer_tb;

  logic clk = 1'b0;
  always #6.5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         chip_rst_n;
  logic         fifo_empty;
  logic [168:0] fifo_data;
  logic         fifo_pop;
  logic         req_toggle;
  logic [10:0]  req_group;
  logic [4:0]   req_slot;
  logic         req_epoch;
  logic         mark_toggle = 1'b0;
  logic [10:0]  mark_group = '0;
  logic [7:0]   tx_data;
  logic         tx_k;
  logic         aligned;

  assign chip_rst_n = rst_n;

  rp3_tx_framer dut (.*);

  logic         rx_valid;
  logic [167:0] rx_word;
  logic         rx_group_toggle;
  logic [10:0]  rx_group_number;
  logic         rx_aligned;
  logic [7:0]   rx_errors;

  rp3_rx_framer u_rx (
    .clk (clk), .rst_n (rst_n), .chip_rst_n (rst_n), .rx_data (tx_data), .rx_k (tx_k),
    .msg_valid (rx_valid), .msg_word (rx_word), .fifo_full (1'b0),
    .group_toggle (rx_group_toggle), .group_number (rx_group_number),
    .aligned (rx_aligned), .error_count_gray (rx_errors)
  );

  int errors = 0;
  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endtask

  function automatic logic [151:0] tagged_message(input logic [10:0] group, input logic [4:0] slot);
    return {group, 2'b0, 5'h02, 1'b0, slot, {8{group, slot}}};
  endfunction

  // Crossing FIFO model, answering each request six cycles later
  logic [168:0] queue[$];
  bit stale_next = 0;
  int stale_pushed = 0;
  assign fifo_empty = queue.size() == 0;
  assign fifo_data = fifo_empty ? '0 : queue[0];

  logic req_last = 0;
  always @(posedge clk) begin
    req_last <= req_toggle;
    if (fifo_pop) begin
      if (fifo_empty) fail("pop while empty");
      else void'(queue.pop_front());
    end
    if (rst_n && req_toggle != req_last) begin
      logic [10:0] group;
      logic [4:0] slot;
      logic epoch;
      group = req_group;
      slot = req_slot;
      epoch = req_epoch;
      fork
        begin
          repeat (6) @(posedge clk);
          if (stale_next) begin
            queue.push_back({epoch, 11'(group - 1), slot, tagged_message(11'(group - 1), slot)});
            stale_next = 0;
            stale_pushed++;
          end
          queue.push_back({epoch, group, slot, tagged_message(group, slot)});
        end
      join_none
    end
  end

  // Messages seen by the receiver carry their own group and slot
  int rx_messages = 0;
  bit check_rx = 1;
  always @(posedge clk) begin
    if (rx_valid && check_rx) begin
      rx_messages++;
      if (rx_word[151:0] != tagged_message(rx_word[167:157], rx_word[156:152])) begin
        fail($sformatf("received slot %0d/%0d carries %h", rx_word[167:157], rx_word[156:152], rx_word[151:128]));
      end
    end
  end

  // Idle bytes every 400 bytes; K28.7 in group 1919
  int byte_count = 0;
  int last_idle = -1;
  int reload_age = 1000;
  int idle_count = 0;
  always @(posedge clk) begin
    byte_count++;
    if (rst_n && tx_k) begin
      if (tx_data != 8'hBC && tx_data != 8'hFC) fail($sformatf("K character %h", tx_data));
      if (last_idle >= 0 && byte_count - last_idle != 400 && reload_age > 408) begin
        fail($sformatf("idle bytes %0d apart", byte_count - last_idle));
      end
      if ((tx_data == 8'hFC) != (dut.group == 0)) begin
        fail("K28.7 outside group 1919");
      end
      last_idle = byte_count;
      idle_count++;
    end
  end

  // The idle byte spacing that spans a reload is not checked.
  int reloads = 0;
  always @(posedge clk) begin
    reload_age = (reload_age < 1000) ? reload_age + 1 : reload_age;
    if (dut.reload) begin
      reloads++;
      last_idle = -1;
      reload_age = 0;
    end
  end

  // The toggle changes at the edge that starts byte `late` of the mark's group (negative: before
  // it), where the counter of a framer in place moves to that byte.
  bit mark_request = 0;
  bit mark_any_group = 0;
  int mark_before = 0;
  always @(posedge clk) begin
    if (mark_request && (mark_any_group || dut.group == 11'(mark_before >= 0 ? mark_group : mark_group - 1))
        && int'(dut.slot) * 19 + int'(dut.slot_byte) == (mark_before >= 0 ? mark_before : 400 + mark_before)) begin
      mark_toggle <= ~mark_toggle;
      mark_request = 0;
    end
  end

  task automatic send_mark(input logic [10:0] group, input int late, input bit any_group = 0);
    mark_group <= group;
    mark_any_group = any_group;
    mark_before = late - 1;
    repeat (5) @(posedge clk);
    mark_request = 1;
    wait (!mark_request);
    repeat (10) @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    if (aligned) fail("aligned before a mark");

    // first mark loads the counters
    send_mark(11'd1915, 0, 1);
    if (!aligned || reloads != 1) fail("first mark not taken");
    if (dut.group != 1915 || dut.slot != 0 || dut.slot_byte < 5'd9 || dut.slot_byte > 5'd11) begin
      fail($sformatf("reload to %0d/%0d/%0d", dut.group, dut.slot, dut.slot_byte));
    end

    // the receiver aligns at the K28.7 of group 1919 and takes every slot from group 0 on
    wait (dut.group == 11'd2 && dut.slot == 5'd0);
    if (!rx_aligned) fail("receiver not aligned on the transmitted stream");
    if (rx_messages < 21) fail($sformatf("%0d messages received", rx_messages));

    // a stale entry ahead of a request is discarded
    stale_next = 1;
    wait (dut.group == 11'd3 && dut.slot == 5'd0);

    // an early answer up to four slots ahead waits for its slot, one more than four ahead is popped
    wait (dut.group == 11'd3 && dut.slot == 5'd5 && dut.slot_byte == 5'd12);
    check_rx = 0;
    queue.push_front({dut.epoch, 11'd3, 5'd14, {152{1'b1}}});
    queue.push_front({dut.epoch, 11'd3, 5'd8, tagged_message(11'd3, 5'd8) ^ 152'd1});
    wait (dut.group == 11'd3 && dut.slot == 5'd8 && dut.slot_byte == 5'd1);
    if (dut.next_message != (tagged_message(11'd3, 5'd8) ^ 152'd1))
      fail("an answer two slots ahead of the lookup was not kept for its slot");
    wait (dut.group == 11'd3 && dut.slot == 5'd14 && dut.slot_byte == 5'd1);
    if (dut.next_message != tagged_message(11'd3, 5'd14))
      fail($sformatf("slot 14 carries %h after an answer five slots ahead of its lookup", dut.next_message[151:128]));
    wait (dut.group == 11'd4 && dut.slot == 5'd0);
    check_rx = 1;

    // marks in place, two bytes late and two bytes early leave an aligned framer alone
    send_mark(11'd5, 0);
    if (reloads != 1) fail("aligned framer reloaded by a mark in place");
    send_mark(11'd10, 2);
    if (reloads != 1) fail("aligned framer reloaded by a mark two bytes late");
    send_mark(11'd15, -2);
    if (reloads != 1) fail("aligned framer reloaded by a mark two bytes early");

    wait (dut.group == 11'd16 && dut.slot == 5'd0);
    if (rx_errors != 0 || !rx_aligned) fail("receiver saw errors");
    if (stale_pushed != 1 || queue.size() > 3) fail("stale entry not discarded");

    // three bytes late or early reloads; the receiver then loses the stream for a while
    check_rx = 0;
    send_mark(11'd20, 3);
    if (reloads != 2) fail("mark three bytes late did not reload");
    send_mark(11'd25, -3);
    if (reloads != 3) fail("mark three bytes early did not reload");

    // an answer of the old timing, ahead of the new timing's answer for the same slot, is dropped
    send_mark(11'd35, 3);
    if (reloads != 4) fail("mark three bytes late did not reload");
    queue.push_front({~dut.epoch, 11'd35, 5'd2, {152{1'b1}}});
    wait (dut.group == 11'd35 && dut.slot == 5'd2);
    if (dut.next_message != tagged_message(11'd35, 5'd2))
      fail($sformatf("slot 2 after the reload carries %h, not the new timing's answer", dut.next_message[151:128]));

    $display("messages %0d, idle bytes %0d, reloads %0d", rx_messages, idle_count, reloads);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule

`default_nettype wire
