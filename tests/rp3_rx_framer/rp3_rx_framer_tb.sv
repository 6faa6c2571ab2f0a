// Unit testbench of the RP3 receive framer
`timescale 1ns/1ps
`default_nettype none

module rp3_rx_framer_tb;

  logic clk = 1'b0;
  always #6.5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic [7:0]   rx_data = '0;
  logic         rx_k = 1'b0;
  logic         msg_valid;
  logic [167:0] msg_word;
  logic         fifo_full = 1'b0;
  logic         group_toggle;
  logic [10:0]  group_number;
  logic         aligned;
  logic [7:0]   error_count_gray;

  logic         chip_rst_n;
  assign chip_rst_n = rst_n;

  rp3_rx_framer dut (.*);

  int errors = 0;
  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endtask

  function automatic logic [7:0] message_byte(input int group, input int slot, input int index);
    case (index)
      0: return 8'(group >> 3);
      1: return {3'(group), 5'(slot)};
      2: return 8'h5A;
      default: return 8'(group + slot * 7 + index);
    endcase
  endfunction

  task automatic send(input logic [7:0] data, input logic k);
    @(posedge clk);
    rx_data <= data;
    rx_k <= k;
  endtask

  // idle: 0 K28.5, 1 K28.7, 2 data byte; bad_slot gets a K character in byte 7
  task automatic send_group(input int group, input int idle, input int bad_slot);
    for (int slot = 0; slot < 21; slot++) begin
      for (int index = 0; index < 19; index++) begin
        send(message_byte(group, slot, index), slot == bad_slot && index == 7);
      end
    end
    case (idle)
      0: send(8'hBC, 1'b1);
      1: send(8'hFC, 1'b1);
      default: send(8'h00, 1'b0);
    endcase
  endtask

  // Checks run three cycles later, while the next bytes go on
  int snap_pushes;
  logic snap_aligned;
  task automatic settle();
    fork
      begin
        repeat (3) @(posedge clk);
        snap_pushes = pushes;
        snap_aligned = aligned;
      end
    join_none
  endtask

  // Push checker
  int pushes = 0;
  int expect_group = 0;
  int expect_slot = 0;
  bit skip_bad = 0;
  int bad_group = -1;
  int bad_slot = -1;
  always @(posedge clk) begin
    if (msg_valid) begin
      int group;
      int slot;
      group = int'(msg_word[167:157]);
      slot = int'(msg_word[156:152]);
      pushes++;
      if (group == bad_group && slot == bad_slot) fail("message with a K character pushed");
      if (msg_word[151:144] != message_byte(group, slot, 0) || msg_word[143:136] != message_byte(group, slot, 1)
          || msg_word[7:0] != message_byte(group, slot, 18) || msg_word[135:128] != 8'h5A) begin
        fail($sformatf("message content does not match tag %0d/%0d", group, slot));
      end
      if (group != expect_group || slot != expect_slot) begin
        if (!(group == bad_group && expect_slot == bad_slot)) begin
          fail($sformatf("pushed %0d/%0d, expected %0d/%0d", group, slot, expect_group, expect_slot));
        end
      end
      expect_slot = slot + 1;
      expect_group = group;
      if (expect_slot == 21) begin
        expect_slot = 0;
        expect_group = (group + 1) % 1920;
      end
    end
  end

  // Group toggles
  int toggles = 0;
  logic toggle_last = 0;
  always @(posedge clk) begin
    toggle_last <= group_toggle;
    if (group_toggle != toggle_last) begin
      toggles++;
      // the pad register holds byte 0 of the group that starts
      if (dut.pad_data != message_byte(group_number, 0, 0) || dut.slot != 0 || dut.slot_byte != 0) begin
        fail($sformatf("group toggle for %0d not at byte 0", group_number));
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // no alignment from K28.5 alone
    send_group(1917, 0, -1);
    send_group(1918, 0, -1);
    if (aligned || pushes != 0) fail("aligned without K28.7");
    send_group(1919, 1, -1);
    expect_group = 0;
    expect_slot = 0;
    send_group(0, 0, -1);
    if (!aligned) fail("not aligned after K28.7");
    send_group(1, 0, -1);
    settle();
    bad_group = 2;
    bad_slot = 5;
    send_group(2, 0, 5);
    if (snap_pushes != 42) fail($sformatf("%0d pushes after two groups", snap_pushes));

    // a K character inside a message drops it and counts one line error
    settle();
    send_group(3, 0, -1);
    if (snap_pushes != 62) fail($sformatf("%0d pushes after the bad message", snap_pushes));
    if (error_count_gray != 8'h01) fail($sformatf("line error count %h", error_count_gray));

    // three bad idle bytes keep alignment, a fourth loses it
    send_group(4, 2, -1);
    send_group(5, 2, -1);
    send_group(6, 2, -1);
    send_group(7, 0, -1);
    if (!aligned) fail("alignment lost after three non-consecutive misses");
    send_group(8, 2, -1);
    send_group(9, 2, -1);
    send_group(10, 2, -1);
    send_group(11, 2, -1);
    settle();
    send_group(12, 0, -1);
    if (snap_aligned) fail("alignment kept after four misses");
    if (pushes != snap_pushes) fail("pushes while not aligned");

    // K28.7 realigns, group 0 follows whatever the count was
    send_group(1919, 1, -1);
    expect_group = 0;
    expect_slot = 0;
    pushes = 0;
    send_group(0, 0, -1);
    settle();
    send(message_byte(1, 0, 0), 1'b0);
    repeat (4) @(posedge clk);
    if (!aligned || snap_pushes != 21) fail("no realignment at K28.7");

    $display("pushes %0d, toggles %0d", pushes, toggles);
    if (toggles != 14) fail($sformatf("%0d group toggles, expected 14", toggles));
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

`default_nettype wire
