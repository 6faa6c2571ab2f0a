// Unit testbench of the scheduler
`timescale 1ns/1fs
`default_nettype none

module scheduler_tb;

  // clocks in the exact ratio 9:5:4
  logic core_clk = 1'b0;
  logic rp3_clk = 1'b0;
  logic cpri_clk = 1'b0;
  always #3.6168 core_clk = ~core_clk;
  always #6.51024 rp3_clk = ~rp3_clk;
  always #8.1378 cpri_clk = ~cpri_clk;

  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        rp3_group_toggle = 1'b0;
  logic [10:0] rp3_group_number = '0;
  logic        rp3_rx_aligned = 1'b0;
  logic        cpri_hf_toggle = 1'b0;
  logic [7:0]  cpri_hf_hfn = '0;
  logic        cpri_rx_sync = 1'b0;
  logic [7:0]  cfg_dl_offset = 8'd40;
  logic [7:0]  cfg_ul_offset = 8'd40;

  logic        dl_mark_toggle;
  logic [7:0]  dl_mark_hfn;
  logic [11:0] dl_mark_bfn;
  logic [15:0] dl_pos;
  logic [5:0]  dl_cycle;
  logic        dl_locked;
  logic        ul_mark_toggle;
  logic [10:0] ul_mark_group;
  logic [10:0] ul_group;
  logic [4:0]  ul_slot;
  logic        ul_locked;
  logic        rx_hf_strobe;
  logic        rx_sync;
  logic        rx_aligned;
  logic [7:0]  dl_align_error;
  logic [7:0]  ul_align_error;
  logic        ev_dl_relock;
  logic        ev_ul_relock;

  scheduler dut (.clk(core_clk), .chip_rst_n(rst_n), .*);

  int errors = 0;
  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endtask

  // RP3 receive emulation: a group toggle every 400 byte clocks, shifted by dl_shift bytes once
  int dl_shift = 0;
  int dl_group_jump = 0;
  int rp3_count = 0;
  int rp3_next = 100;
  realtime dl_toggle_time;
  int dl_toggle_group;
  int dl_events = 0;
  always @(posedge rp3_clk) begin
    rp3_count <= rp3_count + 1;
    if (rp3_count == rp3_next) begin
      rp3_rx_aligned <= 1'b1;
      rp3_group_toggle <= ~rp3_group_toggle;
      dl_toggle_group = (rp3_group_number + 1 + dl_group_jump) % 1920;
      dl_group_jump = 0;
      rp3_group_number <= 11'(dl_toggle_group);
      dl_toggle_time = $realtime;
      dl_events++;
      rp3_next <= rp3_next + 400 + dl_shift;
      dl_shift = 0;
    end
  end

  // CPRI receive emulation: a hyperframe toggle every 4,096 byte clocks
  int ul_shift = 0;
  int cpri_count = 0;
  int cpri_next = 300;
  realtime ul_toggle_time;
  int ul_toggle_hfn = 149;
  int ul_events = 0;
  always @(posedge cpri_clk) begin
    cpri_count <= cpri_count + 1;
    if (cpri_count == cpri_next) begin
      cpri_rx_sync <= 1'b1;
      cpri_hf_toggle <= ~cpri_hf_toggle;
      ul_toggle_hfn = (ul_toggle_hfn + 1) % 150;
      cpri_hf_hfn <= 8'(ul_toggle_hfn);
      ul_toggle_time = $realtime;
      ul_events++;
      cpri_next <= cpri_next + 4096 + ul_shift;
      ul_shift = 0;
    end
  end

  // Downlink phase: basic frame P = 20 G - offset starts 12 cycles after the event cycle, which
  // itself comes 1 to 2 cycles after the toggle.
  int dl_expect_pos;
  realtime dl_delay;
  bit dl_check_phase = 0;
  always @(posedge core_clk) begin
    if (dl_check_phase && dl_locked && dl_cycle == 0) begin
      dl_expect_pos = (20 * dl_toggle_group - cfg_dl_offset + 38400) % 38400;
      if (dl_pos == 16'(dl_expect_pos)) begin
        dl_delay = $realtime - 7.2336 - dl_toggle_time;
        if (dl_delay < 13 * 7.2336 || dl_delay > 14 * 7.2336 + 0.01) begin
          fail($sformatf("downlink frame %0d starts %0.2f ns after its group toggle", dl_expect_pos, dl_delay));
        end
      end
    end
  end

  // Uplink phase: the counter passes cycle 36 X of the frame 9 cycles after the event cycle
  int ul_x;
  int ul_delay_cycles;
  realtime ul_delay;
  bit ul_check_phase = 0;
  always @(posedge core_clk) begin
    if (ul_check_phase && ul_locked) begin
      ul_x = (256 * ul_toggle_hfn - cfg_ul_offset + 38400) % 38400;
      if (ul_group == 11'(ul_x / 20) && dut.ul_cycle == 10'((ul_x % 20) * 36)) begin
        ul_delay = $realtime - 7.2336 - ul_toggle_time;
        if (ul_delay > 1000.0) begin
          // an earlier frame's pass
        end else if (ul_delay < 10 * 7.2336 || ul_delay > 11 * 7.2336 + 0.01) begin
          fail($sformatf("uplink group %0d starts %0.2f ns after the hyperframe toggle", ul_x / 20, ul_delay));
        end
      end
    end
  end

  // Slot in progress: the largest i up to 20 with 171 i <= 5 c
  int slot_checks = 0;
  always @(posedge core_clk) begin
    if (rst_n && dut.started && !dut.ul_reload && !$past(dut.ul_reload)) begin
      if (int'(ul_slot) != ((dut.ul_cycle >= 10'd718) ? 20 : (5 * int'(dut.ul_cycle)) / 171)) begin
        fail($sformatf("slot %0d at group cycle %0d", ul_slot, dut.ul_cycle));
      end
      slot_checks++;
    end
  end

  // Marks
  logic dl_mark_last = 0;
  logic ul_mark_last = 0;
  int dl_marks = 0;
  int ul_marks = 0;
  always @(posedge core_clk) begin
    dl_mark_last <= dl_mark_toggle;
    ul_mark_last <= ul_mark_toggle;
    if (rst_n && dl_mark_toggle != dl_mark_last) begin
      dl_marks++;
      if (dl_cycle != 0 || dl_pos[7:0] != 0 || dl_mark_hfn != dl_pos[15:8] || dl_mark_bfn != dut.dl_bfn) begin
        fail($sformatf("downlink mark at pos %h cycle %0d with hfn %0d", dl_pos, dl_cycle, dl_mark_hfn));
      end
      if ($past(dl_mark_hfn, 4) != dl_mark_hfn) fail("downlink mark HFN not held");
    end
    if (rst_n && ul_mark_toggle != ul_mark_last) begin
      ul_marks++;
      if (dut.ul_cycle != 0 || ul_group % 5 != 0 || ul_mark_group != ul_group) begin
        fail($sformatf("uplink mark at group %0d cycle %0d with group %0d", ul_group, dut.ul_cycle, ul_mark_group));
      end
      if ($past(ul_mark_group, 4) != ul_mark_group) fail("uplink mark group not held");
    end
  end

  int dl_relocks = 0;
  int ul_relocks = 0;
  always @(posedge core_clk) begin
    if (ev_dl_relock) dl_relocks++;
    if (ev_ul_relock) ul_relocks++;
  end

  task automatic wait_dl_events(input int count);
    int target;
    target = dl_events + count;
    wait (dl_events >= target);
    repeat (20) @(posedge core_clk);
  endtask

  task automatic wait_ul_events(input int count);
    int target;
    target = ul_events + count;
    wait (ul_events >= target);
    repeat (40) @(posedge core_clk);
  endtask

  task automatic expect_error(input string name, input logic [7:0] value, input int low, input int high);
    if ($signed(value) < low || $signed(value) > high) begin
      fail($sformatf("%s align error %0d, expected %0d to %0d", name, $signed(value), low, high));
    end
  endtask

  initial begin
    repeat (5) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    start = 1'b1;

    // lock both directions
    wait_dl_events(1);
    if (!dl_locked) fail("downlink not locked after its first event");
    if (dl_relocks != 0) fail("first lock counted as a relock");
    dl_check_phase = 1;
    wait_dl_events(3);
    expect_error("downlink", dl_align_error, -1, 1);
    if (dl_relocks != 0) fail("downlink relocked in steady state");

    // one byte late: about +1.8 cycles, kept
    dl_check_phase = 0;
    dl_shift = 1;
    wait_dl_events(2);
    expect_error("downlink", dl_align_error, 1, 3);
    if (dl_relocks != 0) fail("downlink relocked within tolerance");
    // two bytes late: about +3.6 cycles, still kept
    dl_shift = 1;
    wait_dl_events(2);
    expect_error("downlink", dl_align_error, 3, 4);
    if (dl_relocks != 0) fail("downlink relocked within tolerance");
    // three more bytes: about +9 cycles in total, relocked
    dl_shift = 3;
    wait_dl_events(2);
    if (dl_relocks != 1) fail($sformatf("downlink relocks %0d, expected 1", dl_relocks));
    expect_error("downlink", dl_align_error, 8, 10);
    dl_check_phase = 1;
    wait_dl_events(2);
    expect_error("downlink", dl_align_error, -1, 1);
    if (dl_relocks != 1) fail("downlink relocked again");

    // a jump in group number saturates the error
    dl_check_phase = 0;
    dl_group_jump = 700;
    wait_dl_events(1);
    if (dl_relocks != 2) fail("downlink not relocked after a group jump");
    expect_error("downlink", dl_align_error, -127, -127);
    dl_check_phase = 1;
    wait_dl_events(2);
    expect_error("downlink", dl_align_error, -1, 1);

    // uplink; a shift set now applies from the second event on
    wait (ul_locked);
    ul_check_phase = 1;
    wait_ul_events(2);
    expect_error("uplink", ul_align_error, -1, 1);
    if (ul_relocks != 0) fail("uplink relocked in steady state");
    ul_check_phase = 0;
    ul_shift = -1;
    wait_ul_events(2);
    expect_error("uplink", ul_align_error, -3, -1);
    if (ul_relocks != 0) fail("uplink relocked within tolerance");
    ul_shift = -3;
    wait_ul_events(2);
    if (ul_relocks != 1) fail("uplink not relocked outside tolerance");
    expect_error("uplink", ul_align_error, -10, -8);
    ul_check_phase = 1;
    cfg_ul_offset = 8'd250;
    wait_ul_events(1);
    if (ul_relocks != 2) fail("uplink not relocked after an offset change");
    expect_error("uplink", ul_align_error, 127, 127);
    wait_ul_events(2);
    expect_error("uplink", ul_align_error, -1, 1);

    // timing runs on without a reference
    cpri_rx_sync = 1'b0;
    rp3_rx_aligned = 1'b0;
    repeat (3000) @(posedge core_clk);

    $display("dl marks %0d, ul marks %0d, slot checks %0d, relocks %0d/%0d", dl_marks, ul_marks, slot_checks,
             dl_relocks, ul_relocks);
    if (dl_marks < 5 || ul_marks < 20) fail("too few marks");
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule

`default_nettype wire
