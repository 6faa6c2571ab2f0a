// Unit test of rp3_msg_builder: slot match, sample reads, control slot, empty messages, disabled carriers, epoch tag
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

  rp3_msg_builder dut (.*);

  always #3.6169 clk = !clk;

  assign cfg_ul_addr = {13'h1F00, 13'h0333, 13'h1234, 13'h0007};

  logic [31:0]  memory [4][256];
  logic [3:0]   valid_pipe [3];
  logic [31:0]  data_pipe [3][4];
  logic [134:0] ctrl_queue [$];
  logic [168:0] expect_queue [$];
  int           cycle;
  int           errors;
  int           messages_seen;
  int           reads_seen;
  int           reads_expected;
  int           pops_seen;
  int           pops_expected;

  // Sample FIFO model: data three cycles after rd_en, other lanes carry noise without rd_valid
  always @(posedge clk) begin
    cycle <= cycle + 1;
    valid_pipe[0] <= fifo_rd_en;
    for (int c = 0; c < 4; c++) begin
      data_pipe[0][c] <= fifo_rd_en[c] ? memory[c][fifo_rd_addr] : $urandom;
    end
    valid_pipe[1] <= valid_pipe[0];
    valid_pipe[2] <= valid_pipe[1];
    data_pipe[1] <= data_pipe[0];
    data_pipe[2] <= data_pipe[1];
    if (rst_n && fifo_rd_en != 4'b0000) begin
      reads_seen++;
      if (!$onehot(fifo_rd_en)) begin
        $display("fifo_rd_en %b is not one-hot at cycle %0d", fifo_rd_en, cycle);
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
    if (rst_n && ctrl_pop) begin
      pops_seen++;
      if (!ctrl_valid) begin
        $display("ctrl_pop with no control message at cycle %0d", cycle);
        errors++;
      end else begin
        void'(ctrl_queue.pop_front());
      end
    end
  end

  // Messages in request order
  always @(posedge clk) begin
    if (rst_n && tx_wr_en) begin
      messages_seen++;
      if (expect_queue.size() == 0) begin
        $display("unexpected message %h at cycle %0d", tx_wr_data, cycle);
        errors++;
      end else begin
        if (tx_wr_data !== expect_queue[0]) begin
          $display("message %h", tx_wr_data);
          $display("expected %h at cycle %0d", expect_queue[0], cycle);
          errors++;
        end
        void'(expect_queue.pop_front());
      end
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

  // One request with the scheduler at (scheduler group, slot), then the expected message
  task automatic request(input int group, input int slot, input int sched_group, input int sched_slot,
                         input logic locked);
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
    end else if (!cfg_carrier_enable[carrier]) begin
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
    expect_queue.push_back({req_epoch, 11'(group), 5'(slot), header, payload});
    repeat (30) @(negedge clk);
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
    if (reads_seen != reads_expected) begin
      $display("%0d FIFO reads, expected %0d", reads_seen, reads_expected);
      errors++;
    end
    if (pops_seen != pops_expected) begin
      $display("%0d control pops, expected %0d", pops_seen, pops_expected);
      errors++;
    end
    $display("messages %0d, reads %0d, control pops %0d", messages_seen, reads_seen, pops_seen);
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
