// Enable pauses, carrier switches and the uplink backlog, with writes placed at chosen core edges,
// each run after the checks of an existing run

  // depth of the crossing FIFOs in the build, for the frames that wait out an UL_ENABLE pause
  int line_fifo_depth = 6;

  initial
    void'($value$plusargs("line_fifo_depth=%d", line_fifo_depth));

  // first core edge at or after t
  function automatic real core_edge_from(real t);
    return phase_core + $ceil((t - phase_core) / tc - 1.0e-6) * tc;
  endfunction

  // a write whose core edge 2 is the given core edge
  task automatic reg_write_edge(real edge2, int address, logic [15:0] value);
    reg_write_at(edge2 - 2.5 * tc, address, value);
    if (absolute(write_effect_edge(last_write_time) - edge2) > 0.01)
      fail($sformatf("bench error: write to 0x%02x takes effect at %0.3f ns, planned for %0.3f ns",
                     address, write_effect_edge(last_write_time), edge2));
  endtask

  // launching edge of byte 0 of the CPRI transmit basic frame at a position
  function automatic real dl_frame_start(int position);
    int j;
    int n;
    j = (bb_history_count - 1) % 64;
    n = modulo(position - (20 * bb_history_group[j] - model_dl_offset), FRAME_BF);
    if (n > FRAME_BF / 2)
      n -= FRAME_BF;
    return bb_history_time[j] + dl_lref + n * bf_ns;
  endfunction

  // A CPRI basic frame enters the receive crossing FIFO four line cycles after its byte 15 is
  // launched. A write placed half a basic frame after one such byte is far from both entries
  // around it, so the frame before it is on the old side of the change and the one after on the new.
  function automatic real radio_mid_entry(real after);
    real t;
    t = radio_bf_edge + 15.0 * cpri_t + 0.5 * bf_ns;
    return t + $ceil((after - t) / bf_ns) * bf_ns;
  endfunction

  // radio frames with their samples as the uplink FIFOs store them
  bit radio_log_on = 1'b0;
  int radio_log_position [$];
  real radio_log_time [$];
  logic [127:0] radio_log_values [$];

  always @(posedge cpri_rx_clk) begin : radio_log
    logic [127:0] values;
    #(7.0);
    if (radio_log_on && radio_byte == 1 && radio_slip == 0) begin
      for (int c = 0; c < 4; c++)
        values[127 - 32 * c -: 32] = {radio_i[c], 1'b0, radio_q[c], 1'b0};
      radio_log_position.push_back(radio_position);
      radio_log_time.push_back(radio_bf_edge + 15.0 * cpri_t);
      radio_log_values.push_back(values);
    end
  end

  // uplink expectations kept across an UL_ENABLE write
  int kept_kind [4][256];
  logic [31:0] kept_value [4][256];
  int kept_position [4][256];
  real kept_time [4][256];

  function automatic void ul_entries_keep();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 256; i++) begin
        kept_kind[c][i] = entry_kind[1][c][i];
        kept_value[c][i] = entry_value[1][c][i];
        kept_position[c][i] = entry_position[1][c][i];
        kept_time[c][i] = entry_time[1][c][i];
      end
  endfunction

  // expectations taken just before a write at a planned 24th rising edge
  task automatic ul_entries_keep_at(real write_time);
    fork
      begin
        #(write_time - 0.001 - $realtime);
        ul_entries_keep();
      end
    join_none
  endtask

  // entries that the write did not touch since get their expectations back
  function automatic void ul_entries_restore(real write_time);
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 256; i++)
        if (entry_time[1][c][i] < write_time + 0.01) begin
          entry_kind[1][c][i] = kept_kind[c][i];
          entry_value[1][c][i] = kept_value[c][i];
          entry_position[1][c][i] = kept_position[c][i];
          entry_time[1][c][i] = kept_time[c][i];
        end
  endfunction

  // A slot is requested at byte 9 of the slot two before it. The slots whose request may have
  // reached the core before a write of UL_ENABLE took effect may carry zero samples.
  function automatic void ul_slots_soften(real change);
    int group;
    int position;
    int index;
    real start;
    real request;
    group = ul_group_at(change) - 1;
    for (int g = group; g < group + 3; g++)
      for (int i = 0; i < 20; i++) begin
        start = ul_group_edge(modulo(g, FRAME_GROUPS)) + 19.0 * i * rp3_t;
        request = start - ((i < 2) ? 30.0 : 29.0) * rp3_t;
        if (start < change - 19.0 * rp3_t || request > change + 3.0 * tc)
          continue;
        for (int k = 0; k < 4; k++) begin
          position = modulo(20 * g + 4 * (i / 4) + k, FRAME_BF);
          index = position % 256;
          if (entry_kind[1][i % 4][index] == EXPECT_VALUE && entry_position[1][i % 4][index] == position)
            entry_kind[1][i % 4][index] = EXPECT_MAYBE;
        end
      end
  endfunction

  // DL_ENABLE low for 13 basic frames, so that the CPRI transmitter makes an odd number of
  // requests while the path clock is stopped, and back a chosen number of core cycles after a
  // basic frame starts at cpri_tx_data, just before the next request reaches the core. A frame
  // whose request may have come before the return carries zero I/Q or its own samples, and every
  // later one carries its own samples.
  task automatic dl_odd_pause(int cycles);
    int position;
    real frame_start;
    real fall;
    real back;
    position = dl_position_after($realtime + 3000.0, frame_start);
    fall = core_edge_from(frame_start + cycles * tc);
    back = fall + 13.0 * bf_ns;
    reg_write_edge(fall, REG_CONTROL, 16'h0002);
    reg_write_edge(back, REG_CONTROL, 16'h0003);

    // a frame is requested at byte 8 of the frame two before it
    dl_pause_until = back;
    position = dl_position_after(back, frame_start);
    while (frame_start - 2.0 * bf_ns + 8.0 * cpri_t < back + 3.0 * tc) begin
      for (int c = 0; c < 4; c++)
        if (entry_kind[0][c][position % 256] == EXPECT_VALUE && entry_position[0][c][position % 256] == position)
          entry_kind[0][c][position % 256] = EXPECT_MAYBE;
      position = modulo(position + 1, FRAME_BF);
      frame_start += bf_ns;
    end
    note($sformatf("DL_ENABLE back at core edge 2 %0d core cycles after a basic frame starts at cpri_tx_data, after 13 basic frames", cycles));
    #(12.0 * bf_ns);
  endtask

  // UL_ENABLE low for about two hyperframes. The entries left unread at the fall have the parity
  // of the positions read just after the return. The frames of the pause are stored, so every
  // position read after the return carries the sample of its own hyperframe, never one that
  // arrived 512 positions earlier.
  task automatic ul_long_pause();
    int length;
    real fall;
    real back;
    length = 500 + $urandom % 25;
    ul_record_loose = 1'b1;
    ul_record_drops_allowed = 1'b1;
    reg_write(REG_CONTROL, 16'h0001);
    fall = last_write_time;
    back = radio_mid_entry(fall + length * bf_ns);
    reg_write_at(back, REG_CONTROL, 16'h0003);
    ul_slots_soften(write_effect_edge(back));
    note($sformatf("UL_ENABLE low for %0.1f basic frames", (back - fall) / bf_ns));
    #(0.5 * hf_ns);
  endtask

  // CW_POINTER 21, one record a hyperframe, written with both CPRI domains in soft reset
  task automatic pointer_one_record();
    real k_edge;
    dl_record_loose = 1'b1;
    ul_record_loose = 1'b1;
    reg_write(REG_SOFT_RESET, 16'h0006);
    dl_mode = MODE_PRE;
    reg_write(REG_CW_POINTER, 16'd21);
    radio_pointer_next = 21;
    k_edge = radio_next_hyperframe_edge();
    if (k_edge - $realtime < 3000.0)
      k_edge += hf_ns;
    reg_write_at(rise24_for_release(k_edge, cpri_t), REG_SOFT_RESET, 16'h0000);
    pointer_change_time = $realtime;
    dl_wait_in_place(last_write_time, 2.3 * hf_ns, "after CW_POINTER was written");
    wait_until(k_edge + 1.5 * hf_ns);
    if (rx_state != RX_FORWARD)
      fail("bench error: the CPRI receiver model did not resynchronize");
    records_settle(0);
    records_settle(1);
  endtask

  // With CW_POINTER 21 the record of a hyperframe is complete at W = 209 and enters the queue
  // half a hyperframe later. UL_ENABLE falls with its core edge 2 a chosen number of core cycles
  // after the next slot-20 request leaves rp3_tx_data (byte 351 of the group) and returns 30 basic
  // frames later, and the first slot 20 requested after the return must carry the record. A trial
  // whose timing leaves it unclear which slot 20 takes the record is skipped.
  task automatic ul_record_pause(int cycles, output bit taken);
    record_t record;
    real queued;
    real request;
    real fall;
    int group;
    int target;
    logic [23:0] header;
    logic [127:0] payload;
    taken = 1'b0;
    while (radio_bf_w == 210)
      wait_bf(0.5);
    while (radio_bf_w != 210)
      wait_bf(0.5);
    record = radio_record[0];
    if (!radio_record_valid[0]) begin
      fail("bench error: the radio sent no record in this hyperframe");
      return;
    end
    queued = radio_bf_edge + (256 + 81 + 1 - radio_bf_w) * bf_ns;
    group = ul_group_at(queued) - 1;
    request = ul_group_edge(group) + 351.0 * rp3_t;
    while (request < queued + 2.0 * bf_ns) begin
      group = modulo(group + 1, FRAME_GROUPS);
      request = ul_group_edge(group) + 351.0 * rp3_t;
    end
    if (request - 20.0 * bf_ns > queued - 2.0 * bf_ns) begin
      note("slot-20 requests too close to the record's arrival in the queue; trial skipped");
      return;
    end

    // the slot 20 before must still be without the record
    wait_until(ul_group_edge(modulo(group - 1, FRAME_GROUPS)) + 401.0 * rp3_t + 12.0);
    for (int b = 0; b < 16; b++)
      payload[127 - 8 * b -: 8] = rtx_buf[383 + b];
    if (payload == record.payload) begin
      note("the record left in the slot 20 before the planned pause; trial skipped");
      return;
    end

    fall = core_edge_from(request + cycles * tc);
    reg_write_edge(fall, REG_CONTROL, 16'h0001);
    reg_write_edge(fall + 30.0 * bf_ns, REG_CONTROL, 16'h0003);
    taken = 1'b1;

    // first slot 20 requested after the return
    target = modulo(group + 2, FRAME_GROUPS);
    wait_until(ul_group_edge(target) + 401.0 * rp3_t + 12.0);
    header = {rtx_buf[380], rtx_buf[381], rtx_buf[382]};
    for (int b = 0; b < 16; b++)
      payload[127 - 8 * b -: 8] = rtx_buf[383 + b];
    if (header != {model_ul_ctrl_addr, record.descriptor[6] ? 5'h0E : 5'h00, record.descriptor[5:0]} || payload != record.payload)
      fail($sformatf("RP3 transmit group %0d slot 20, the first requested after UL_ENABLE returned, carries header %h payload %h; the record %h was waiting when UL_ENABLE fell %0d core cycles after the slot-20 request (Shared resources: the waiting records go out first when UL_ENABLE returns)",
                     target, header, payload, record, cycles));
    else
      note($sformatf("the waiting record went out in group %0d slot 20 after UL_ENABLE fell %0d core cycles after the slot-20 request", target, cycles));
  endtask

  // after workload
  task automatic run_enable_pauses();
    bit taken;
    int trials;
    resume_traffic();
    #(0.3 * hf_ns);

    // uplink: a pause of about two hyperframes
    ul_long_pause();

    // uplink: UL_ENABLE falls just after a slot-20 request while a record waits
    pointer_one_record();
    ul_record_loose = 1'b1;
    for (int cycles = 1; cycles <= 4; cycles++) begin
      trials = 0;
      taken = 1'b0;
      while (!taken && trials < 5) begin
        ul_record_pause(cycles, taken);
        trials++;
      end
      if (!taken)
        fail($sformatf("bench error: no record could be placed at a slot-20 request in %0d hyperframes", trials));
    end
    #(0.3 * hf_ns);

    // uplink: odd numbers of slot requests in the pause
    for (int cycles = 4; cycles <= 16; cycles++)
      ul_odd_pause(cycles);
    for (int cycles = 4; cycles <= 16; cycles += 4)
      ul_pause_at_group_end(cycles);
    #(1.2 * hf_ns);
    records_settle(1);

    // downlink: odd numbers of requests in the pause, returns at seven core edges; this comes
    // last because the RTL assertion that it may trip stops the run
    dl_pause_model = 1'b1;
    for (int cycles = 12; cycles <= 18; cycles++)
      dl_odd_pause(cycles);
    dl_pause_model = 1'b0;
    #(0.3 * hf_ns);
    records_settle(0);
    drain_and_account();
    // The capacity pattern drops to one message a hyperframe at once when CW_POINTER becomes 21,
    // so the messages queued at the old rate can overflow the downlink queue while the records are
    // not judged, and DL_CW_DROP is not checked.
    final_registers(16'h0000, 16'h07FF & ~(16'h1 << IRQ_CPRI_RX_SYNC_LOSS) & ~(16'h1 << IRQ_UL_CW_DROP)
                    & ~(16'h1 << IRQ_DL_CW_DROP));
  endtask

  // Uplink carrier 0 goes off with its core edge 2 a chosen number of core cycles after the slot-4
  // request is launched, so that its FIFO's clock stops while the samples of the slot come back,
  // and comes on again 30 basic frames later. The carrier's slots in between are empty messages
  // with a zero payload.
  task automatic ul_carrier_switch(int cycles);
    int group;
    real request;
    group = modulo(ul_group_at($realtime) + 2, FRAME_GROUPS);
    request = ul_group_edge(group) + (19.0 * 2.0 + 9.0) * rp3_t;
    reg_write_edge(core_edge_from(request + 0.01) + cycles * tc, REG_CARRIER_ENABLE, 16'h00EF);
    reg_write_at(last_write_time + 30.0 * bf_ns, REG_CARRIER_ENABLE, 16'h00FF);
    note($sformatf("uplink carrier 0 off %0d core cycles after the slot-4 request of group %0d", cycles, group));
    #(256.0 * tc + 6.0 * bf_ns);
  endtask

  // Downlink carrier 0 goes off and on again, each time with its core edge 2 a chosen number of
  // core cycles after a CPRI transmit request is launched (byte 8 of a basic frame), so that the
  // FIFO's clock stops as a read returns and starts as a word is rounded.
  task automatic dl_carrier_switch(int cycles);
    int position;
    real frame_start;
    position = dl_position_after($realtime + 3000.0, frame_start);
    reg_write_edge(core_edge_from(frame_start + 8.0 * cpri_t + 0.01) + cycles * tc, REG_CARRIER_ENABLE, 16'h00FE);
    position = dl_position_after(last_write_time + 30.0 * bf_ns, frame_start);
    reg_write_edge(core_edge_from(frame_start + 8.0 * cpri_t + 0.01) + cycles * tc, REG_CARRIER_ENABLE, 16'h00FF);
    note($sformatf("downlink carrier 0 off and on %0d core cycles after a request", cycles));
    #(256.0 * tc + 6.0 * bf_ns);
  endtask

  // after control_words
  task automatic run_carrier_toggle();
    resume_traffic();
    #(0.3 * hf_ns);
    for (int cycles = 6; cycles <= 13; cycles++)
      ul_carrier_switch(cycles);
    for (int cycles = 0; cycles <= 7; cycles++)
      dl_carrier_switch(cycles);
    #(0.3 * hf_ns);
    drain_and_account();
    final_registers(16'h0000, 16'h07FF);
  endtask

  // UL_ENABLE off and on again with the 24th rising edges given. The uplink keeps storing the
  // received frames while UL_ENABLE is low, so every frame of the pause and after it is written
  // at its position, whatever the depth of the crossing FIFO.
  task automatic ul_pause_modelled(real fall, real back, output int stored);
    radio_log_position.delete();
    radio_log_time.delete();
    radio_log_values.delete();
    radio_log_on = 1'b1;
    ul_entries_keep_at(fall);
    reg_write_at(fall, REG_CONTROL, 16'h0001);
    ul_entries_restore(fall);
    ul_entries_keep_at(back);
    reg_write_at(back, REG_CONTROL, 16'h0003);
    ul_entries_restore(back);
    radio_log_on = 1'b0;

    stored = 0;
    for (int n = 0; n < radio_log_position.size(); n++) begin
      if (radio_log_time[n] < fall)
        continue;
      if (radio_log_time[n] < back)
        stored++;
      for (int c = 0; c < 4; c++)
        entry_write(1, c, radio_log_position[n], radio_log_values[n][127 - 32 * c -: 32], 1'b1);
    end
    ul_unsure_until = $realtime;
    ul_slots_soften(write_effect_edge(back));
  endtask

  // At UL_OFFSET 8 the reads after the return come within a few core cycles for frames that
  // arrived during the pause. Each goes out at its position if its slot is still ahead.
  task automatic ul_backlog_pause(int length);
    real fall;
    int stored;
    fall = radio_mid_entry($realtime + 2500.0);
    ul_pause_modelled(fall, fall + length * bf_ns, stored);
    note($sformatf("UL_ENABLE low for %0d basic frames, %0d frames stored in the pause", length, stored));
    #(30.0 * bf_ns);
  endtask

  // UL_ENABLE low while the RP3 transmitter makes 11 slot requests, and back a chosen number of
  // core cycles before the next request leaves rp3_tx_data. The slot of that request and the three
  // after it are sample messages with their own samples.
  task automatic ul_odd_pause(int cycles);
    int group;
    int stored;
    real fall;
    real back;
    logic [23:0] header;
    group = modulo(ul_group_at($realtime) + 2, FRAME_GROUPS);
    fall = core_edge_from(ul_group_edge(group) + (19.0 * 1.0 + 9.0) * rp3_t - cycles * tc);
    back = core_edge_from(ul_group_edge(group) + (19.0 * 12.0 + 9.0) * rp3_t - cycles * tc);
    ul_pause_modelled(fall - 2.5 * tc, back - 2.5 * tc, stored);
    note($sformatf("UL_ENABLE back %0d core cycles before the slot-14 request of group %0d, after 11 requests", cycles, group));
    wait_until(ul_group_edge(group) + (19.0 * 18.0 + 1.0) * rp3_t + 12.0);
    for (int i = 14; i < 18; i++) begin
      header = {rtx_buf[19 * i], rtx_buf[19 * i + 1], rtx_buf[19 * i + 2]};
      if (header != {model_ul_addr[i % 4], 5'h02, 6'(i / 4)})
        fail($sformatf("RP3 transmit group %0d slot %0d header %h, expected %h: the slot was requested after UL_ENABLE returned %0d core cycles before the slot-14 request (Enables)",
                       group, i, header, {model_ul_addr[i % 4], 5'h02, 6'(i / 4)}, cycles));
    end
    #(20.0 * bf_ns);
  endtask

  // The same across a group end: UL_ENABLE low for the 11 requests from byte 9 of slot 9 and back a
  // chosen number of core cycles before the request of slot 20, which asks for slot 1 of the next
  // group. Slot 0 of that group has no message, and the transmitter looks for it until the idle
  // byte has passed, while the message of slot 1 may already wait behind. Slots 1 to 4 of the next
  // group are sample messages with their own samples.
  task automatic ul_pause_at_group_end(int cycles);
    int group;
    int stored;
    real fall;
    real back;
    logic [23:0] header;
    group = modulo(ul_group_at($realtime) + 2, FRAME_GROUPS);
    fall = core_edge_from(ul_group_edge(group) + (19.0 * 9.0 + 9.0) * rp3_t - cycles * tc);
    back = core_edge_from(ul_group_edge(group) + (19.0 * 20.0 + 9.0) * rp3_t - cycles * tc);
    ul_pause_modelled(fall - 2.5 * tc, back - 2.5 * tc, stored);
    note($sformatf("UL_ENABLE back %0d core cycles before the slot-20 request of group %0d, after 11 requests", cycles, group));
    group = modulo(group + 1, FRAME_GROUPS);
    wait_until(ul_group_edge(group) + (19.0 * 5.0 + 1.0) * rp3_t + 12.0);
    for (int i = 1; i < 5; i++) begin
      header = {rtx_buf[19 * i], rtx_buf[19 * i + 1], rtx_buf[19 * i + 2]};
      if (header != {model_ul_addr[i % 4], 5'h02, 6'(i / 4)})
        fail($sformatf("RP3 transmit group %0d slot %0d header %h, expected %h: the slot was requested after UL_ENABLE returned %0d core cycles before the slot-20 request of the group before (Enables)",
                       group, i, header, {model_ul_addr[i % 4], 5'h02, 6'(i / 4)}, cycles));
    end
    #(20.0 * bf_ns);
  endtask

  // DL_ENABLE falls just before a sample message enters the receive crossing FIFO, and returns so
  // that the parser writes the message's first sample about when the core reads that position for
  // the CPRI transmitter. The sample is then lost, which is legal, and no assertion may fire.
  task automatic dl_waiting_read(int lead);
    int slot;
    int position;
    real group_time;
    real entry;
    real read_edge;
    slot = -1;
    while (slot < 0) begin
      wait_group_start();
      for (int i = 10; i < 21 && slot < 0; i++)
        if (bb_slot_kind[i] == MSG_SAMPLE)
          slot = i;
    end
    group_time = bb_history_time[(bb_history_count - 1) % 64];
    entry = group_time + (19.0 * slot + 21.0) * rp3_t;
    position = modulo(20 * bb_slots_group + 4 * bb_slot_sequence[slot], FRAME_BF);
    read_edge = core_edge_from(dl_frame_start(modulo(position - 2, FRAME_BF)) + 8.0 * cpri_t + 0.01) + tc;
    reg_write_edge(core_edge_from(entry - 10.0 * rp3_t), REG_CONTROL, 16'h0002);
    reg_write_edge(read_edge - lead * tc, REG_CONTROL, 16'h0003);
    #(4.0 * bf_ns);
  endtask

  // after line_errors
  task automatic run_ul_backlog();
    int lengths [7] = '{10, 13, 16, 20, 25, 32, 40};
    resume_traffic();
    #(0.3 * hf_ns);
    change_offsets(model_dl_offset, 8);
    ul_record_loose = 1'b1;
    ul_record_drops_allowed = 1'b1;
    foreach (lengths[i])
      ul_backlog_pause(lengths[i]);

    dl_record_loose = 1'b1;
    for (int lead = 2; lead <= 17; lead++)
      dl_waiting_read(lead);
    #(1.2 * hf_ns);
    records_settle(0);
    drain_and_account();
    final_registers(16'h0000, 16'h07FF & ~(16'h1 << IRQ_UL_RELOCK) & ~(16'h1 << IRQ_UL_CW_DROP));
  endtask
