// Resets placed at the line timing's edges, and CW_POINTER written during a CPRI reset, each run
// after the checks of an existing run

  // Interrupt bits cleared, records judged afresh and control traffic on both ways again, as after
  // bring-up. The run before ends with its queues drained and control traffic off.
  task automatic resume_traffic();
    reg_write(REG_IRQ_STATUS, 16'h07FF);
    dl_record_drops_allowed = 1'b0;
    ul_record_drops_allowed = 1'b0;
    ul_realign_losses = 0;
    records_settle(0);
    records_settle(1);
    bb_control_pattern = 1;
    radio_record_mode = 1;
  endtask

  // interrupt bits after a receiver's soft reset: its loss bit, no relock, alignment errors in tolerance
  task automatic expect_no_relock(int loss_bit, string what);
    logic [15:0] value;
    logic [15:0] dl_error;
    logic [15:0] ul_error;
    reg_read(REG_IRQ_STATUS, value);
    if (!value[loss_bit] || value[IRQ_DL_RELOCK] || value[IRQ_UL_RELOCK])
      fail($sformatf("IRQ_STATUS 0x%04x %s, expected bit %0d set and neither DL_RELOCK nor UL_RELOCK (Lock and realignment: a soft reset of a line domain leaves the lock as it was)",
                     value, what, loss_bit));
    reg_read(REG_DL_ALIGN_ERROR, dl_error);
    reg_read(REG_UL_ALIGN_ERROR, ul_error);
    if ($signed(dl_error) < -4 || $signed(dl_error) > 4 || $signed(ul_error) < -4 || $signed(ul_error) > 4)
      fail($sformatf("DL_ALIGN_ERROR %0d and UL_ALIGN_ERROR %0d %s, expected both within 4 core cycles (Lock and realignment)",
                     $signed(dl_error), $signed(ul_error), what));
    reg_write(REG_IRQ_STATUS, 16'h07FF);
  endtask

  // SOFT_RESET.RP3_RX with core edge 0 of the write at the first (late 0) or second (late 1) core
  // edge after slot 20 of a group enters the receive crossing FIFO, three line cycles after its
  // last byte. The idle byte follows, so the next group start is on its way to the core. The
  // downlink must run on: no relock, no move of the CPRI transmitter, and the samples received
  // before the reset leave at their positions, then zero. The hold spans a hyperframe mark.
  task automatic rp3_rx_reset_at_group_start(int late);
    real group_edge;
    real entry;
    real edge_zero;
    real k_edge;
    string which;
    which = "first";
    if (late > 0)
      which = "second";
    wait_group_start();
    group_edge = bb_history_time[(bb_history_count - 1) % 64];
    entry = group_edge + (19.0 * 20.0 + 18.0 + 3.0) * rp3_t;
    edge_zero = edge_after(entry, phase_core, tc) + late * tc;
    rp3_rx_cut = edge_zero;
    rp3_rx_cut_planned = 1'b1;
    $display("note: SOFT_RESET.RP3_RX: slot 20 of RP3 group %0d enters its crossing FIFO at %0.3f ns, core edge 0 of the write at %0.3f ns",
             bb_history_group[(bb_history_count - 1) % 64], entry, edge_zero);
    reg_write_at(edge_zero - 0.5 * tc, REG_SOFT_RESET, 16'h0001);
    #(1.2 * hf_ns);
    reg_expect(REG_STATUS, 16'h0000, 16'h0001, "RP3_RX_ALIGNED while RP3 RX is held in reset");
    expect_no_relock(IRQ_RP3_RX_ALIGN_LOSS, $sformatf("after SOFT_RESET.RP3_RX with core edge 0 at the %s core edge after slot 20 entered", which));

    // release with a K28.7 that restarts the baseband's frame, so this relock is due
    wait_group_start();
    bb_restart_request = 1;
    k_edge = bb_history_time[(bb_history_count - 1) % 64] + 799.0 * rp3_t;
    dl_mode = MODE_REALIGN;
    ctx_realign_allowed = 1'b1;
    dl_record_loose = 1'b1;
    reg_write_at(rise24_for_release(k_edge, rp3_t), REG_SOFT_RESET, 16'h0000);
    dl_wait_in_place(k_edge + 2.0 * bf_ns, 2.3 * hf_ns, "after the RP3 receive reset and the K28.7 that followed");
    #(0.3 * hf_ns);
    records_settle(0);
    reg_write(REG_IRQ_STATUS, 16'h07FF);
  endtask

  // L1 words of the hyperframe that ends just before each CPRI receive reset, unlike the words
  // before them
  logic [7:0] edge_l1_sets [3][4] = '{'{8'h03, 8'h6C, 8'h01, 8'h15}, '{8'h04, 8'h7D, 8'h04, 8'h2A},
                                     '{8'h05, 8'h8E, 8'h11, 8'h33}};

  // SOFT_RESET.CPRI_RX with core edge 2 at one of three consecutive core edges from 55 ns after
  // byte 0 of W = 0 at cpri_rx_data (step 0, 1 or 2), while the core takes that hyperframe start.
  // The uplink must run on: no relock, no move of the RP3 transmitter, the samples received before
  // the reset at their positions, then zero, and the received L1 registers keep the words of the
  // hyperframe that ended just before the reset. Release is at a hyperframe start, and the
  // hyperframe start after the next one then finds the uplink timing where it was.
  task automatic cpri_rx_reset_at_hyperframe_start(int step);
    real k_edge;
    real bit_edge;
    while (rx_state != RX_FORWARD || radio_bf_w < 8 || radio_bf_w > 200)
      wait_bf(4.0);
    radio_l1_next = edge_l1_sets[step];
    radio_l1_own_pointer = 1'b1;
    k_edge = radio_next_hyperframe_edge() + hf_ns;
    bit_edge = edge_after(k_edge + 55.0, phase_core, tc) + step * tc;
    cpri_rx_cut = bit_edge - 2.0 * tc;
    cpri_rx_cut_planned = 1'b1;
    $display("note: SOFT_RESET.CPRI_RX: byte 0 of W = 0 launched at %0.3f ns, core edge 2 of the write %0.2f ns later",
             k_edge, bit_edge - k_edge);
    reg_write_at(bit_edge - 2.5 * tc, REG_SOFT_RESET, 16'h0004);
    #(0.6 * hf_ns);
    reg_expect(REG_STATUS, 16'h0000, 16'h0002, "CPRI_RX_SYNC while CPRI RX is held in reset");
    expect_no_relock(IRQ_CPRI_RX_SYNC_LOSS, $sformatf("after SOFT_RESET.CPRI_RX %0.2f ns after a hyperframe start", bit_edge - k_edge));
    l1_expect($sformatf("after SOFT_RESET.CPRI_RX %0.2f ns after a hyperframe start", bit_edge - k_edge));

    // release at a hyperframe start: sync at the next one, HFN in the hyperframe after it
    k_edge = radio_next_hyperframe_edge();
    if (k_edge - $realtime < 3000.0)
      k_edge += hf_ns;
    reg_write_at(rise24_for_release(k_edge, cpri_t), REG_SOFT_RESET, 16'h0000);
    wait_until(k_edge + 2.0 * hf_ns + 8.0 * bf_ns);
    if (rx_state != RX_FORWARD)
      fail("bench error: the CPRI receiver model did not resynchronize");
    reg_expect(REG_STATUS, 16'h000A, 16'h000A, "CPRI_RX_SYNC and UL_LOCKED after the release");
    l1_expect("after the first hyperframe in sync");
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h07FF, "IRQ_STATUS after the CPRI receiver synchronized again (Lock and realignment: no relock)");
  endtask

  // after reset_rp3_rx
  task automatic run_rp3_rx_reset_edges();
    resume_traffic();
    #(0.3 * hf_ns);
    for (int late = 0; late < 2; late++)
      rp3_rx_reset_at_group_start(late);
    #(0.5 * hf_ns);
    drain_and_account();
    final_registers(16'h0000, 16'h07FF);
  endtask

  // after reset_cpri_tx
  task automatic run_cpri_rx_reset_edges();
    resume_traffic();
    #(0.3 * hf_ns);
    for (int step = 0; step < 3; step++)
      cpri_rx_reset_at_hyperframe_start(step);
    #(0.5 * hf_ns);
    drain_and_account();
    final_registers(16'h0000, 16'h07FF);
  endtask

  // SOFT_RESET.CORE set, and cleared so that C (core edge 4 of the clearing write) comes about
  // 200 BF before a CPRI receive hyperframe start. The scheduler starts 256 core cycles after C
  // and runs from position 0 for over 100 BF, more than five RP3 groups, before the uplink can
  // lock. The downlink locks within a group. Neither transmitter may move at any time, and each
  // direction comes back where it was. Samples are judged loosely until each direction has locked.
  // Run after reset_chip.
  task automatic run_core_reset_marks();
    real hyperframe_edge;
    real release_edge;
    real clear_edge;
    real start;
    real group_zero;
    real dl_event;
    resume_traffic();
    #(0.5 * hf_ns);

    // plan, with no RP3 group start near the scheduler's start
    group_zero = bb_history_time[(bb_history_count - 1) % 64];
    hyperframe_edge = radio_next_hyperframe_edge();
    while (hyperframe_edge - 230.0 * bf_ns < $realtime + 8000.0)
      hyperframe_edge += hf_ns;
    release_edge = edge_after(hyperframe_edge - 200.0 * bf_ns, phase_core, tc);
    repeat (40) begin
      start = release_edge + 256.0 * tc;
      dl_event = group_zero + $ceil((start - 30.0 * tc - group_zero) / group_ns) * group_ns;
      if (dl_event >= start + 15.0 * tc)
        break;
      release_edge -= tc;
    end
    if (dl_event < start + 15.0 * tc)
      fail("bench error: no release edge keeps the RP3 group starts clear of the scheduler's start");
    clear_edge = release_edge - 2.0 * tc;
    core_set_edge = clear_edge - 720.0 * tc;
    core_release_edge = release_edge;
    core_take_rp3 = line_release_edge(clear_edge, phase_rp3_rx + rp3_rx_wander, rp3_t) + rp3_t;
    core_take_cpri = line_release_edge(clear_edge, phase_cpri_rx + cpri_rx_wander, cpri_t) + cpri_t;
    core_lost_from = core_set_edge - 4.0 * tc;
    core_empty_from = core_set_edge + 4.0 * bf_ns;
    core_empty_until = release_edge;
    core_lenient_from = core_set_edge - bf_ns;
    core_lenient_until = hyperframe_edge + group_ns;
    core_clear_end = release_edge + 256.0 * tc;
    core_vendor_from = core_set_edge - bf_ns;
    core_vendor_loose_from = dl_event + 218.0 * bf_ns;
    core_vendor_strict_from = dl_event + 230.0 * bf_ns;
    $display("note: SOFT_RESET.CORE: core edge 2 of the setting write at %0.3f ns, C at %0.3f ns, %0.1f BF before the CPRI receive hyperframe start at %0.3f ns; first RP3 group start after the scheduler's start at %0.3f ns",
             core_set_edge, release_edge, (hyperframe_edge - release_edge) / bf_ns, hyperframe_edge, dl_event);

    // set and clear
    dl_mode = MODE_TRANS;
    ul_mode = MODE_TRANS;
    reg_write_at(core_set_edge - 2.5 * tc, REG_SOFT_RESET, 16'h0010);
    wait_until(core_empty_from);
    entries_set(0, 4'hF, EXPECT_NONE);
    entries_set(1, 4'hF, EXPECT_NONE);
    reg_write_at(clear_edge - 2.5 * tc, REG_SOFT_RESET, 16'h0000);

    // each direction back in place at its own lock, without a move in between
    dl_wait_in_place(dl_event + 2.0 * bf_ns, 1.2 * hf_ns, "after the core reset");
    wait_until(hyperframe_edge + group_ns);
    ul_wait_in_place($realtime, 8.0 * group_ns, "after the core reset");
    reg_expect(REG_STATUS, 16'h003F, 16'h003F, "STATUS after both directions locked again");
    #(1.3 * hf_ns);
    records_settle(0);
    records_settle(1);
    #(hf_ns);
    drain_and_account();
    final_registers(16'h0000, 16'h07FF);
  endtask

  // SOFT_RESET.CPRI_TX and CPRI_RX in mid-hyperframe with a valid record in every record position,
  // CW_POINTER written in the next transaction and the reset cleared one hyperframe later. The
  // records received in the half hyperframe before the reset are still read, with the pointer
  // under which they were received, and every one must reach slot 20.
  task automatic cw_pointer_in_reset(int pointer);
    real k_edge;
    real set_time;
    k_edge = radio_next_hyperframe_edge();
    if (k_edge - $realtime < 3000.0)
      k_edge += hf_ns;
    set_time = k_edge + 128.0 * bf_ns;
    dl_record_loose = 1'b1;
    $display("note: CW_POINTER %0d to %0d with both CPRI domains in reset from W 128", model_cw_pointer, pointer);
    reg_write_at(set_time, REG_SOFT_RESET, 16'h0006);
    dl_mode = MODE_PRE;
    reg_write(REG_CW_POINTER, 16'(pointer));
    radio_pointer_next = pointer;
    reg_write_at(set_time + hf_ns, REG_SOFT_RESET, 16'h0000);
    pointer_change_time = $realtime;
    dl_wait_in_place(last_write_time, 2.3 * hf_ns, $sformatf("after CW_POINTER became %0d", pointer));
    repeat (5 * 256) begin
      if (rx_state == RX_FORWARD)
        break;
      wait_bf(1.0);
    end
    if (rx_state != RX_FORWARD)
      fail("bench error: the CPRI receiver model did not resynchronize");
    wait_until(rx_forward_next_hf + hf_ns);
    dl_records_empty();
  endtask

  // after control_rate
  task automatic run_cw_pointer_reset();
    resume_traffic();
    #(0.5 * hf_ns);
    cw_pointer_in_reset(48);
    cw_pointer_in_reset(0);
    cw_pointer_in_reset(32);
    #(0.5 * hf_ns);
    drain_and_account();
    if (ul_records_seen == 0)
      fail("bench error: no uplink record was judged");
    // The capacity pattern follows the pointer at once, so the downlink queue can overflow while
    // the records are not judged, and DL_CW_DROP is not checked.
    final_registers(16'h0000, 16'h07FF & ~(16'h1 << IRQ_CPRI_RX_SYNC_LOSS) & ~(16'h1 << IRQ_DL_CW_DROP));
  endtask
