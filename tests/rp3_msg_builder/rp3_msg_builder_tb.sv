// Unit test of rp3_msg_builder: slot match, sample reads, control slot, empty messages, disabled carriers, epoch tag, UL_ENABLE pauses, carrier bit changes, entry sweep, late frames
`timescale 1ns/1ps
`default_nettype none

module rp3_msg_builder_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_toggle = 1'b0;
  logic [10:0]  req_group = '0;
  logic [4:0]   req_slot = '0;
  logic         req_epoch = 1'b0;
  logic [10:0]  sched_ul_group = '0;
  logic [4:0]   sched_ul_slot = '0;
  logic         sched_ul_locked = 1'b0;
  logic [3:0]   fifo_rd_en;
  logic [7:0]   fifo_rd_addr;
  logic [3:0]   fifo_sweep;
  logic [3:0]   fifo_rd_valid;
  logic [127:0] fifo_rd_data;
  logic         ctrl_valid;
  logic         ctrl_timing;
  logic [5:0]   ctrl_timestamp;
  logic [127:0] ctrl_payload;
  logic         ctrl_pop;
  logic [51:0]  cfg_ul_addr;
  logic [12:0]  cfg_ul_ctrl_addr = 13'h0ACE;
  logic [3:0]   cfg_carrier_enable = 4'hF;
  logic         tx_wr_en;
  logic [168:0] tx_wr_data;
  logic         tx_full = 1'b0;

  logic         path_enable = 1'b1;
  logic         path_clk;
  logic         gate_open = 1'b1;

  logic         fifo_access_next;

  rp3_msg_builder dut (.*, .clk(path_clk), .free_clk(clk));

  always #3.6169 clk = !clk;

  // Clock gate of the uplink path, as the kit's cell: the enable is latched while clk is low
  always_latch begin
    if (!clk) begin
      gate_open = path_enable;
    end
  end

  assign path_clk = clk && gate_open;

  // The core qualifies the builder's pulses with UL_ENABLE
  logic [3:0] read_enable;
  logic       pop_enable;
  logic       write_enable;

  assign read_enable  = fifo_rd_en & {4{path_enable}} & cfg_carrier_enable;
  assign pop_enable   = ctrl_pop && path_enable;
  assign write_enable = tx_wr_en && path_enable;

  assign cfg_ul_addr = {13'h1F00, 13'h0333, 13'h1234, 13'h0007};

  logic [31:0]  memory [4][256];
  logic [3:0]   valid_pipe [3];
  logic [31:0]  data_pipe [3][4];
  logic [134:0] ctrl_queue [$];
  // Bit 169 marks a message that may be missing, for a request cut by a pause. Bit 170 marks
  // one read as its carrier's bit changes: it may be empty, and each sample may be zero.
  logic [170:0] expect_queue [$];
  int           cycle;
  int           errors;
  int           messages_seen;
  int           reads_seen;
  int           reads_expected;
  int           pops_seen;
  int           pops_expected;
  int           reads_cut;

  // Sample FIFO model: data three cycles after rd_en, other lanes carry noise without rd_valid.
  // A carrier that is off stops its FIFO's clock, which holds its lane.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int c = 0; c < 4; c++) begin
      if (cfg_carrier_enable[c]) begin
        valid_pipe[0][c] <= read_enable[c];
        data_pipe[0][c] <= read_enable[c] ? memory[c][fifo_rd_addr] : $urandom;
        valid_pipe[1][c] <= valid_pipe[0][c];
        valid_pipe[2][c] <= valid_pipe[1][c];
        data_pipe[1][c] <= data_pipe[0][c];
        data_pipe[2][c] <= data_pipe[1][c];
      end
    end
    if (rst_n && read_enable != 4'b0000) begin
      reads_seen++;
      if (!$onehot(read_enable)) begin
        $display("fifo_rd_en %b is not one-hot at cycle %0d", read_enable, cycle);
        errors++;
      end
    end
  end

  assign fifo_rd_valid = valid_pipe[2];
  assign fifo_rd_data  = {data_pipe[2][3], data_pipe[2][2], data_pipe[2][1], data_pipe[2][0]};

  // Control queue model, first-word fall-through
  assign ctrl_valid = ctrl_queue.size() != 0;
  assign {ctrl_timing, ctrl_timestamp, ctrl_payload} = ctrl_valid ? ctrl_queue[0] : '0;

  always @(posedge clk) begin
    if (rst_n && pop_enable) begin
      pops_seen++;
      if (!ctrl_valid) begin
        $display("ctrl_pop with no control message at cycle %0d", cycle);
        errors++;
      end else begin
        void'(ctrl_queue.pop_front());
      end
    end
  end

  // Sweep of the slot whose window closes as the scheduler moves on: the four entries of
  // slot + 1 (slot 0 of the next group after slot 20), in order, on that slot's carrier,
  // never beside a read and whatever UL_ENABLE is
  int          sweeps_seen;
  int          sweeps_expected;
  logic [11:0] sweep_queue [$];
  logic [4:0]  slot_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      if (sched_ul_slot != slot_seen) begin
        int closed_group;
        int closed_slot;
        if (sweep_queue.size() != 0) begin
          $display("%0d sweeps missing at cycle %0d", sweep_queue.size(), cycle);
          errors++;
          sweep_queue.delete();
        end
        closed_group = sched_ul_slot == 20 ? (sched_ul_group + 1) % 1920 : sched_ul_group;
        closed_slot  = sched_ul_slot == 20 ? 0 : sched_ul_slot + 1;
        if (sched_ul_locked && closed_slot != 20) begin
          for (int k = 0; k < 4; k++) begin
            sweep_queue.push_back({4'b0001 << (closed_slot % 4), 8'((20 * closed_group + 4 * (closed_slot / 4) + k) % 256)});
          end
          sweeps_expected += 4;
        end
      end
      if (fifo_sweep != 4'b0000) begin
        sweeps_seen++;
        if (fifo_rd_en != 4'b0000) begin
          $display("sweep beside a read at cycle %0d", cycle);
          errors++;
        end
        if (sweep_queue.size() == 0) begin
          $display("unexpected sweep %b of entry %0d at cycle %0d", fifo_sweep, fifo_rd_addr, cycle);
          errors++;
        end else begin
          if ({fifo_sweep, fifo_rd_addr} !== sweep_queue[0]) begin
            $display("sweep %b of entry %0d, expected %h at cycle %0d", fifo_sweep, fifo_rd_addr, sweep_queue[0], cycle);
            errors++;
          end
          void'(sweep_queue.pop_front());
        end
      end
    end
    slot_seen  <= sched_ul_slot;
  end

  // Messages in request order
  always @(posedge clk) begin
    if (rst_n && write_enable) begin
      messages_seen++;
      while (expect_queue.size() != 0 && expect_queue[0][169] && tx_wr_data !== expect_queue[0][168:0]) begin
        void'(expect_queue.pop_front());
      end
      if (expect_queue.size() == 0) begin
        $display("unexpected message %h at cycle %0d", tx_wr_data, cycle);
        errors++;
      end else begin
        if (expect_queue[0][169] && tx_wr_data[156:152] == 5'd20 && tx_wr_data[138:134] != 5'h1F) begin
          pops_expected++;
        end
        if (expect_queue[0][170] && tx_wr_data[168:152] === expect_queue[0][168:152]) begin
          logic loose_match;
          loose_match = tx_wr_data[151:128] === expect_queue[0][151:128]
                        || (tx_wr_data[151:128] === {13'h0, 5'h1F, 6'h0} && tx_wr_data[127:0] === '0);
          for (int k = 0; k < 4; k++) begin
            if (tx_wr_data[32 * k +: 32] !== expect_queue[0][32 * k +: 32] && tx_wr_data[32 * k +: 32] !== '0) begin
              loose_match = 1'b0;
            end
          end
          if (!loose_match) begin
            $display("message %h", tx_wr_data);
            $display("expected %h or zero samples at cycle %0d", expect_queue[0][168:0], cycle);
            errors++;
          end
        end else if (tx_wr_data !== expect_queue[0][168:0]) begin
          $display("message %h", tx_wr_data);
          $display("expected %h at cycle %0d", expect_queue[0][168:0], cycle);
          errors++;
        end
        void'(expect_queue.pop_front());
      end
    end
  end

  // A record leaves the queue exactly with the write of its message
  always @(posedge clk) begin
    if (rst_n && pop_enable != (write_enable && tx_wr_data[156:152] == 5'd20 && tx_wr_data[138:134] != 5'h1F)) begin
      $display("control pop %b with message write %b (%h) at cycle %0d", pop_enable, write_enable, tx_wr_data, cycle);
      errors++;
    end
  end

  // Slot that the scheduler shows two slots before the requested one
  task automatic slot_before(input int group, input int slot, output int before_group, output int before_slot);
    before_slot  = slot - 2;
    before_group = group;
    if (before_slot < 0) begin
      before_slot += 21;
      before_group = (group == 0) ? 1919 : group - 1;
    end
  endtask

  // One request with the scheduler at (scheduler group, slot) and its expected message
  task automatic issue(input int group, input int slot, input int sched_group, input int sched_slot,
                       input logic locked, input logic optional, input logic loose = 1'b0);
    logic        match;
    int          carrier;
    int          sequence_number;
    logic [23:0] header;
    logic [127:0] payload;

    @(negedge clk);
    req_group       = 11'(group);
    req_slot        = 5'(slot);
    req_epoch       = 1'($urandom);
    sched_ul_group  = 11'(sched_group);
    sched_ul_slot   = 5'(sched_slot);
    sched_ul_locked = locked;
    repeat (4) @(negedge clk);
    req_toggle = !req_toggle;

    match    = 1'b0;
    begin
      int before_group;
      int before_slot;
      slot_before(group, slot, before_group, before_slot);
      match = locked && before_group == sched_group && before_slot == sched_slot;
    end
    carrier  = slot % 4;
    sequence_number = slot / 4;
    payload  = '0;
    if (slot == 20) begin
      if (match && ctrl_queue.size() != 0) begin
        header  = {cfg_ul_ctrl_addr, ctrl_queue[0][134] ? 5'h0E : 5'h00, ctrl_queue[0][133:128]};
        payload = ctrl_queue[0][127:0];
        pops_expected++;
      end else begin
        header = {13'h0, 5'h1F, 6'h0};
      end
    end else if (!cfg_carrier_enable[carrier] && !loose) begin
      header = {13'h0, 5'h1F, 6'h0};
    end else begin
      header = {cfg_ul_addr[13 * carrier +: 13], 5'h02, 6'(sequence_number)};
      if (match) begin
        // I[0] holds the HFN parity of the sample: one from another hyperframe goes out as zero
        for (int k = 0; k < 4; k++) begin
          int          position;
          logic [31:0] word;
          position = 20 * group + 4 * sequence_number + k;
          word = memory[carrier][position % 256];
          payload[127 - 32 * k -: 32] = (word[16] == position[8]) ? {word[31:17], 1'b0, word[15:0]} : 32'd0;
        end
        reads_expected += 4;
      end
    end
    if (loose && match && slot != 20) begin
      reads_expected -= 4;
      reads_cut++;
    end
    if (optional) begin
      if (slot == 20 && match && ctrl_queue.size() != 0) begin
        pops_expected--;
      end else if (match && slot != 20 && cfg_carrier_enable[carrier]) begin
        reads_expected -= 4;
        reads_cut++;
      end
    end
    expect_queue.push_back({loose, optional, req_epoch, 11'(group), 5'(slot), header, payload});
  endtask

  task automatic request(input int group, input int slot, input int sched_group, input int sched_slot,
                         input logic locked);
    issue(group, slot, sched_group, sched_slot, locked, 1'b0);
    repeat (30) @(negedge clk);
  endtask

  // A carrier's bit changes a given number of cycles after the toggle of one of its slots
  task automatic carrier_change(input int group, input int slot, input int change_cycle, input logic value);
    int before_group;
    int before_slot;
    slot_before(group, slot, before_group, before_slot);
    issue(group, slot, before_group, before_slot, 1'b1, 1'b0, 1'b1);
    repeat (change_cycle) @(negedge clk);
    cfg_carrier_enable[slot % 4] = value;
    repeat (30 - change_cycle) @(negedge clk);
  endtask

  // A request made while UL_ENABLE is low gets no message
  task automatic paused_toggle(input int group, input int slot);
    @(negedge clk);
    req_group = 11'(group);
    req_slot  = 5'(slot);
    repeat (4) @(negedge clk);
    req_toggle = !req_toggle;
  endtask

  // UL_ENABLE falls a given number of cycles after a matching request and stays low for some
  // requests. Whether the cut request's message is written depends on the cycle, but a record
  // must leave the queue with its message, and the next request must be served alone.
  task automatic pause_after(input int group, input int slot, input int fall_cycle, input int pause_requests);
    int before_group;
    int before_slot;
    slot_before(group, slot, before_group, before_slot);
    issue(group, slot, before_group, before_slot, 1'b1, 1'b1);
    repeat (fall_cycle) @(negedge clk);
    path_enable = 1'b0;
    for (int n = 0; n < pause_requests; n++) begin
      repeat (25) @(negedge clk);
      paused_toggle(group, slot);
    end
    // the sweep follows the scheduler in the pause, one slot later
    repeat (35) @(negedge clk);
    sched_ul_slot = (sched_ul_slot == 5'd20) ? 5'd0 : sched_ul_slot + 5'd1;
    repeat (40) @(negedge clk);
    path_enable = 1'b1;
  endtask

  task automatic matching(input int group, input int slot);
    int before_group;
    int before_slot;
    slot_before(group, slot, before_group, before_slot);
    request(group, slot, before_group, before_slot, 1'b1);
  endtask

  task automatic add_control(input logic timing, input logic [5:0] stamp);
    ctrl_queue.push_back({timing, stamp, $urandom, $urandom, $urandom, $urandom});
  endtask

  initial begin
    int groups [5] = '{0, 1, 12, 777, 1919};

    foreach (memory[c, a]) begin
      memory[c][a] = $urandom;
    end

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Whole groups in step with the scheduler, across the frame wrap
    add_control(1'b0, 6'd5);
    add_control(1'b1, 6'd63);
    foreach (groups[j]) begin
      for (int slot = 0; slot < 21; slot++) begin
        matching(groups[j], slot);
      end
    end
    matching(0, 0);
    matching(0, 1);

    // Requests that do not match the scheduler
    add_control(1'b0, 6'd1);
    request(100, 5, 100, 3, 1'b0);
    request(100, 20, 100, 18, 1'b0);
    request(100, 6, 100, 3, 1'b1);
    request(100, 6, 100, 5, 1'b1);
    request(101, 6, 100, 4, 1'b1);
    request(100, 0, 100, 19, 1'b1);
    request(0, 1, 0, 20, 1'b1);
    request(0, 0, 1918, 19, 1'b1);
    request(100, 20, 100, 17, 1'b1);
    request(1, 20, 0, 18, 1'b1);

    // Control slot with and without a waiting message
    matching(100, 20);
    matching(101, 20);
    add_control(1'b1, 6'd33);
    add_control(1'b0, 6'd0);
    matching(102, 20);
    matching(103, 20);
    matching(104, 20);

    // UL_ENABLE pauses that cut a build, with requests in the pause
    for (int fall = 0; fall < 16; fall++) begin
      add_control(1'(fall), 6'(fall));
      pause_after(200 + fall, 20, fall, fall % 3);
      // Served at once when the enable returns: no stale strobe, and the waiting record goes out
      matching(300 + fall, 20);
      pause_after(400 + fall, 4 * (fall % 5) + fall % 4, fall, fall % 3);
      matching(600 + fall, 4 * (fall % 5) + fall % 4);
    end
    // The enable returns a few cycles before a request
    for (int lead = 0; lead < 8; lead++) begin
      @(negedge clk);
      path_enable = 1'b0;
      paused_toggle(700, 3);
      repeat (30) @(negedge clk);
      path_enable = 1'b1;
      repeat (lead) @(negedge clk);
      matching(701 + lead, 5);
    end

    // A carrier turned off and on around its reads: its slots in between are empty messages
    for (int change = 0; change < 18; change++) begin
      carrier_change(800 + change, 4 * (change % 5) + change % 4, change, 1'b0);
      for (int slot = 0; slot < 20; slot++) begin
        matching(820 + change, slot);
      end
      carrier_change(840 + change, 4 * (change % 5) + change % 4, change, 1'b1);
      matching(860 + change, 4 * (change % 5) + change % 4);
    end

    // Disabled uplink carriers carry empty messages and are not read
    @(negedge clk);
    cfg_carrier_enable = 4'b1010;
    for (int slot = 0; slot < 21; slot++) begin
      matching(500, slot);
    end
    @(negedge clk);
    cfg_carrier_enable = 4'hF;
    matching(501, 2);

    repeat (40) @(negedge clk);
    if (expect_queue.size() != 0) begin
      $display("%0d messages not written", expect_queue.size());
      errors++;
    end
    // A cut build reads none to four entries
    if (reads_seen < reads_expected || reads_seen > reads_expected + 4 * reads_cut) begin
      $display("%0d FIFO reads, expected %0d and up to %0d of cut builds", reads_seen, reads_expected, 4 * reads_cut);
      errors++;
    end
    if (pops_seen != pops_expected) begin
      $display("%0d control pops, expected %0d", pops_seen, pops_expected);
      errors++;
    end
    if (sweeps_seen != sweeps_expected) begin
      $display("%0d sweeps, expected %0d", sweeps_seen, sweeps_expected);
      errors++;
    end
    $display("messages %0d, reads %0d, control pops %0d, sweeps %0d", messages_seen, reads_seen, pops_seen, sweeps_seen);
    if (errors == 0) begin
      $display("rp3_msg_builder_tb PASS");
    end else begin
      $display("rp3_msg_builder_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("rp3_msg_builder_tb FAIL: watchdog");
    $finish;
  end

endmodule

`default_nettype wire
