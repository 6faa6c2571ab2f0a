// Changes of the received CPRI timing that relock the uplink, and CPRI receive resets that cut just
// after a basic frame entered its crossing FIFO, each run after the checks of an existing run

  // The radio renumbers its hyperframes: the HFN byte of the next hyperframe is six less than the
  // one due, and the hyperframes after it count on from there. The uplink relocks at the hyperframe
  // start after the new HFN is seen and the RP3 transmitter moves at the next mark (Lock and
  // realignment). Every basic frame arrives in sync with its HFN known, so after the move each slot
  // carries the samples of its position in the new numbering (RP3 transmit link), up to three
  // messages excepted. Run in offsets, at UL_OFFSET 250.
  task automatic ul_hfn_jump();
    logic [15:0] value;
    int write_index;
    int count;
    int due;
    int jumped;
    real limit;
    while (rx_state != RX_FORWARD || radio_bf_w < 100 || radio_bf_w > 200)
      wait_bf(4.0);
    reg_write(REG_IRQ_STATUS, 16'h1 << IRQ_UL_RELOCK);
    ul_mode = MODE_TRANS;
    rtx_realign_allowed = 1'b1;
    ul_record_loose = 1'b1;
    due = (radio_hfn + 1) % 150;
    jumped = modulo(due - 6, 150);
    radio_hfn_jump = jumped;
    count = rtx_realigns;
    write_index = rtx_raw_count;
    limit = radio_next_hyperframe_edge() + 2.0 * hf_ns + 7.0 * group_ns;
    while (rtx_realigns == count && $realtime < limit)
      #(rp3_t);
    if (rtx_realigns == count) begin
      fail($sformatf("the RP3 transmit frame did not move within two hyperframes and seven groups of the received HFN jumping from %0d to %0d (Lock and realignment)",
                     due, jumped));
      return;
    end
    ul_judge_move(write_index, $sformatf("after the received HFN jumped from %0d to %0d", due, jumped));
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_UL_RELOCK])
      fail("bench error: the jump of the received HFN raised no IRQ_STATUS.UL_RELOCK");
    reg_write(REG_IRQ_STATUS, 16'h1 << IRQ_UL_RELOCK);
  endtask

  // SOFT_RESET.CPRI_RX, and the radio link back with its hyperframes 124 BF later than they were.
  // The receiver finds sync and HFN, the next hyperframe start relocks the uplink and the RP3
  // transmitter moves at the next mark. After the move each slot carries the samples of its position
  // or, where its basic frame came before the receiver forwarded again, zero, up to three messages
  // excepted (RP3 transmit link; Lock and realignment).
  task automatic ul_relock_after_receive_reset();
    logic [15:0] value;
    int write_index;
    int count;
    real limit;
    while (rx_state != RX_FORWARD || radio_bf_w < 8 || radio_bf_w > 200)
      wait_bf(4.0);
    reg_write(REG_IRQ_STATUS, 16'h07FF);
    ul_mode = MODE_TRANS;
    rtx_realign_allowed = 1'b1;
    ul_record_loose = 1'b1;
    count = rtx_realigns;
    write_index = rtx_raw_count;
    cpri_rx_reset_cut();
    radio_slip = 124 * 16;
    while (radio_slip > 0)
      wait_bf(1.0);
    #(2.0 * bf_ns);
    reg_write(REG_SOFT_RESET, 16'h0000);
    limit = $realtime + 3.0 * hf_ns + 7.0 * group_ns;
    while (rtx_realigns == count && $realtime < limit)
      #(rp3_t);
    if (rtx_realigns == count) begin
      fail("the RP3 transmit frame did not move within three hyperframes and seven groups of a CPRI receive link back 124 BF later (Lock and realignment)");
      return;
    end
    ul_judge_move(write_index, "after SOFT_RESET.CPRI_RX and a link back 124 BF later");
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_UL_RELOCK] || !value[IRQ_CPRI_RX_SYNC_LOSS])
      fail($sformatf("bench error: IRQ_STATUS 0x%04x after a CPRI receive link back 124 BF later, expected UL_RELOCK and CPRI_RX_SYNC_LOSS", value));
    reg_write(REG_IRQ_STATUS, 16'h07FF);
  endtask

  // SOFT_RESET.CPRI_RX with core edge 0 of the write at the first core edge after the basic frame of
  // W = w enters its crossing FIFO, the fourth cpri_rx_clk edge after its byte 15. That frame entered
  // before edge 0, so its samples leave at their positions (Reset timing), whether or not an uplink
  // sample FIFO is read or swept as the core takes it; each w meets the reads at another phase.
  // Release at a hyperframe start, with no relock.
  task automatic cpri_rx_reset_after_entry(int w);
    real entry;
    real edge_zero;
    real k_edge;
    int ahead;
    while (rx_state != RX_FORWARD || modulo(w - radio_bf_w, 256) < 12 || modulo(w - radio_bf_w, 256) > 40)
      wait_bf(1.0);
    ahead = modulo(w - radio_bf_w, 256);
    entry = radio_bf_edge + (ahead * 16.0 + 15.0 + 4.0) * cpri_t;
    edge_zero = edge_after(entry, phase_core, tc);
    cpri_rx_cut = edge_zero;
    cpri_rx_cut_planned = 1'b1;
    $display("note: SOFT_RESET.CPRI_RX: the basic frame of W = %0d enters its crossing FIFO at %0.3f ns, core edge 0 of the write at %0.3f ns",
             w, entry, edge_zero);
    reg_write_at(edge_zero - 0.5 * tc, REG_SOFT_RESET, 16'h0004);
    #(0.3 * hf_ns);
    expect_no_relock(IRQ_CPRI_RX_SYNC_LOSS, $sformatf("after SOFT_RESET.CPRI_RX just after the basic frame of W = %0d entered", w));
    k_edge = radio_next_hyperframe_edge();
    if (k_edge - $realtime < 3000.0)
      k_edge += hf_ns;
    reg_write_at(rise24_for_release(k_edge, cpri_t), REG_SOFT_RESET, 16'h0000);
    wait_until(k_edge + 2.0 * hf_ns + 8.0 * bf_ns);
    if (rx_state != RX_FORWARD)
      fail("bench error: the CPRI receiver model did not resynchronize");
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h07FF, "IRQ_STATUS after the CPRI receiver synchronized again (Lock and realignment: no relock)");
  endtask

  // after reset_rp3_tx
  int reset_entry_w [5] = '{255, 44, 101, 158, 217};

  task automatic run_cpri_rx_resets_in_reads();
    resume_traffic();
    #(0.3 * hf_ns);
    foreach (reset_entry_w[i])
      cpri_rx_reset_after_entry(reset_entry_w[i]);
    ul_relock_after_receive_reset();
    #(0.5 * hf_ns);
    drain_and_account();
    final_registers(16'h0000, 16'h07FF & ~(16'h1 << IRQ_UL_CW_DROP) & ~(16'h1 << IRQ_DL_CW_DROP));
  endtask
