`default_nettype none

// Frame timing of both transmit links in core cycles.
//
// We run two counters from `start` on: the downlink CPRI timing ({hfn, w} and the cycle within the
// basic frame) and the uplink RP3 timing (group and the cycle within its 720 cycles). Every
// synchronized reference event turns into the expected counter value over a short pipeline, which
// is compared with a snapshot of the counter taken in the event cycle. The first event loads the
// counter, later ones reload it only when the error exceeds four cycles, and otherwise it runs
// free. Marks with held HFN/BFN or group carry the timing to the transmit framers.
module scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic        start,
  input  logic        rp3_group_toggle,
  input  logic [10:0] rp3_group_number,
  input  logic        rp3_rx_aligned,
  input  logic        cpri_hf_toggle,
  input  logic [7:0]  cpri_hf_hfn,
  input  logic        cpri_rx_sync,
  input  logic [7:0]  cfg_dl_offset,
  input  logic [7:0]  cfg_ul_offset,
  output logic        dl_mark_toggle,
  output logic [7:0]  dl_mark_hfn,
  output logic [11:0] dl_mark_bfn,
  output logic [15:0] dl_pos,
  output logic [5:0]  dl_cycle,
  output logic        dl_locked,
  output logic        ul_mark_toggle,
  output logic [10:0] ul_mark_group,
  output logic [10:0] ul_group,
  output logic [4:0]  ul_slot,
  output logic        ul_locked,
  output logic        rx_hf_strobe,
  output logic        rx_sync,
  output logic        rx_aligned,
  output logic [7:0]  dl_align_error,
  output logic [7:0]  ul_align_error,
  output logic        ev_dl_relock,
  output logic        ev_ul_relock
);

  // Counter phase at the reference event, in core cycles relative to the start of the basic frame
  // (downlink P) or group (uplink g) that the event names. Negative means that frame starts after
  // the event: -12 and -9 put L_DL and L_UL near the middle of their 0 to 260 ns window.
  localparam int DL_EVENT_PHASE = -12;
  localparam int UL_EVENT_PHASE = -9;

  localparam int DL_POS_BACK     = (DL_EVENT_PHASE < 0) ? 1 : 0;
  localparam int DL_EXPECT_CYCLE = DL_EVENT_PHASE + 36 * DL_POS_BACK;
  localparam int UL_POS_BACK     = (UL_EVENT_PHASE < 0) ? 1 : 0;
  localparam int UL_EXPECT_CYCLE = UL_EVENT_PHASE + 36 * UL_POS_BACK;

  // Cycles from the event cycle to the first cycle that runs on a reloaded value.
  localparam int DL_RELOAD_DELAY = 10;
  localparam int UL_RELOAD_DELAY = 25;
  localparam int DL_LOAD_CYCLE   = DL_EXPECT_CYCLE + DL_RELOAD_DELAY;

  localparam int TOLERANCE = 4;

  if (DL_EXPECT_CYCLE < 0 || DL_EXPECT_CYCLE > 35 || DL_LOAD_CYCLE > 35) begin : g_dl_phase_check
    $error("DL_EVENT_PHASE leaves the reload outside its basic frame");
  end
  if (UL_EXPECT_CYCLE < 0 || UL_EXPECT_CYCLE > 35) begin : g_ul_phase_check
    $error("UL_EVENT_PHASE out of range");
  end

  // Reference synchronizers
  // These and the marks below take the chip reset only. A core reset must not show the register
  // file a receiver that lost its alignment, nor give a transmitter one more mark.
  logic rp3_toggle_sync;
  logic rp3_aligned_sync;
  logic cpri_toggle_sync;
  logic cpri_sync_sync;

  sync_2ff #(.WIDTH(2)) u_rp3_sync (
    .clk   (clk),
    .rst_n (chip_rst_n),
    .d     ({rp3_rx_aligned, rp3_group_toggle}),
    .q     ({rp3_aligned_sync, rp3_toggle_sync})
  );

  sync_2ff #(.WIDTH(2)) u_cpri_sync (
    .clk   (clk),
    .rst_n (chip_rst_n),
    .d     ({cpri_rx_sync, cpri_hf_toggle}),
    .q     ({cpri_sync_sync, cpri_toggle_sync})
  );

  // Edge detect
  // The detectors take the synchronized level as it is for three cycles after reset, so that a
  // toggle left high by a line domain does not count as an event.
  logic [1:0] prime_count;
  logic       primed;
  logic       rp3_toggle_seen;
  logic       cpri_toggle_seen;
  logic       rp3_edge;
  logic       cpri_edge;
  logic       started;

  assign primed = prime_count == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_count      <= '0;
      rp3_toggle_seen  <= 1'b0;
      cpri_toggle_seen <= 1'b0;
      started          <= 1'b0;
    end else begin
      if (!primed) begin
        prime_count <= prime_count + 2'd1;
      end
      rp3_toggle_seen  <= rp3_toggle_sync;
      cpri_toggle_seen <= cpri_toggle_sync;
      if (start) begin
        started <= 1'b1;
      end
    end
  end

  assign rp3_edge  = primed && (rp3_toggle_sync != rp3_toggle_seen);
  assign cpri_edge = primed && (cpri_toggle_sync != cpri_toggle_seen);

  // The register file's status bits come from these synchronizers too, so that they fall in the
  // same core cycles as the qualifiers of the reference events.
  assign rx_hf_strobe = cpri_edge;
  assign rx_sync      = cpri_sync_sync;
  assign rx_aligned   = rp3_aligned_sync;

  // Downlink counter
  logic [7:0]  dl_w;
  logic [7:0]  dl_hfn;
  logic [11:0] dl_bfn;
  logic        dl_reload;
  logic [15:0] dl_expect_pos;

  assign dl_pos = {dl_hfn, dl_w};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_cycle <= '0;
      dl_w     <= '0;
      dl_hfn   <= '0;
    end else if (dl_reload) begin
      dl_cycle <= 6'(DL_LOAD_CYCLE);
      dl_w     <= dl_expect_pos[7:0];
      dl_hfn   <= dl_expect_pos[15:8];
    end else if (started) begin
      if (dl_cycle == 6'd35) begin
        dl_cycle <= '0;
        dl_w     <= dl_w + 8'd1;
        if (dl_w == 8'd255) begin
          if (dl_hfn == 8'd149) begin
            dl_hfn <= '0;
          end else begin
            dl_hfn <= dl_hfn + 8'd1;
          end
        end
      end else begin
        dl_cycle <= dl_cycle + 6'd1;
      end
    end
  end

  // BFN runs on across a core reset, so that the transmitter's next mark finds the same BFN.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      dl_bfn <= '0;
    end else if (!dl_reload && started && dl_cycle == 6'd35 && dl_w == 8'd255 && dl_hfn == 8'd149) begin
      dl_bfn <= dl_bfn + 12'd1;
    end
  end

  // Downlink mark
  // HFN and BFN are loaded 25 cycles ahead of the toggle. A reload in between disarms the mark,
  // because the held values may no longer belong to the next hyperframe. While the RP3 receiver
  // is aligned, marks wait for the lock, so that a timing that still runs from position 0 after
  // a core reset never moves the transmitter; without a reference they align it there.
  logic dl_mark_armed;
  logic dl_mark_allowed;
  logic dl_mark_load;
  logic dl_mark_fire;

  // A reload just after a mark could load the next one while the transmitter still reads the
  // last, so loads wait 16 cycles after each mark.
  logic [3:0] dl_mark_quiet;

  assign dl_mark_allowed = (dl_locked || !rp3_aligned_sync) && dl_mark_quiet == 4'd0;
  assign dl_mark_load    = !dl_reload && started && dl_mark_allowed && dl_w == 8'd255 && dl_cycle == 6'd10;
  assign dl_mark_fire = !dl_reload && started && dl_w == 8'd255 && dl_cycle == 6'd35 && dl_mark_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_mark_armed <= 1'b0;
    end else if (dl_reload || dl_mark_fire) begin
      dl_mark_armed <= 1'b0;
    end else if (dl_mark_load) begin
      dl_mark_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_mark_quiet <= '0;
    end else if (dl_mark_fire) begin
      dl_mark_quiet <= 4'd15;
    end else if (dl_mark_quiet != 4'd0) begin
      dl_mark_quiet <= dl_mark_quiet - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      dl_mark_toggle <= 1'b0;
      dl_mark_hfn    <= '0;
      dl_mark_bfn    <= '0;
    end else begin
      if (dl_mark_load) begin
        if (dl_hfn == 8'd149) begin
          dl_mark_hfn <= '0;
          dl_mark_bfn <= dl_bfn + 12'd1;
        end else begin
          dl_mark_hfn <= dl_hfn + 8'd1;
          dl_mark_bfn <= dl_bfn;
        end
      end
      if (dl_mark_fire) begin
        dl_mark_toggle <= ~dl_mark_toggle;
      end
    end
  end

  // Downlink reference pipeline
  // step[n] marks the cycle n + 1 after the event. The group number is sampled two cycles after
  // the event, because the receiver changes it in the same cycle as its toggle.
  logic [8:0]        dl_step;
  logic [15:0]       dl_snap_pos;
  logic [5:0]        dl_snap_cycle;
  logic [7:0]        dl_offset;
  logic [10:0]       dl_group;
  logic [15:0]       dl_twenty;
  logic [16:0]       dl_diff;
  logic [16:0]       dl_pos_diff;
  logic signed [6:0] dl_cycle_diff;
  logic              dl_near;
  logic              dl_ahead;
  logic signed [3:0] dl_pos_step;
  logic signed [9:0] dl_error;
  logic              dl_event;
  logic              dl_out_of_tolerance;
  logic signed [7:0] dl_error_limited;

  assign dl_event = rp3_edge && rp3_aligned_sync && started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_step <= '0;
    end else if (dl_event) begin
      dl_step <= 9'd1;
    end else begin
      dl_step <= {dl_step[7:2], dl_step[1] && rp3_aligned_sync, dl_step[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (dl_event) begin
      dl_snap_pos   <= dl_pos;
      dl_snap_cycle <= dl_cycle;
      dl_offset     <= cfg_dl_offset;
    end

    // cycle 2: group number
    if (dl_step[1]) begin
      dl_group <= rp3_group_number;
    end

    // cycles 3 to 5: P = 20 G - offset, modulo the radio frame
    if (dl_step[2]) begin
      dl_twenty <= {1'b0, dl_group, 4'b0} + {3'b0, dl_group, 2'b0};
    end
    if (dl_step[3]) begin
      dl_diff <= {1'b0, dl_twenty} - 17'(dl_offset) - 17'(DL_POS_BACK);
    end
    if (dl_step[4]) begin
      dl_expect_pos <= dl_diff[16] ? dl_diff[15:0] + 16'd38400 : dl_diff[15:0];
    end

    // cycle 6: raw differences
    if (dl_step[5]) begin
      dl_pos_diff   <= {1'b0, dl_snap_pos} - {1'b0, dl_expect_pos};
      dl_cycle_diff <= $signed({1'b0, dl_snap_cycle}) - $signed(7'(DL_EXPECT_CYCLE));
    end

    // cycle 7: wrap the position difference; 38400 is a multiple of 16, so the low bits stand
    if (dl_step[6]) begin
      dl_near     <= ($signed(dl_pos_diff) >= -17'sd4 && $signed(dl_pos_diff) <= 17'sd4)
                     || $signed(dl_pos_diff) >= 17'sd38396
                     || $signed(dl_pos_diff) <= -17'sd38396;
      dl_ahead    <= ($signed(dl_pos_diff) > 17'sd0 && $signed(dl_pos_diff) <= 17'sd19200)
                     || $signed(dl_pos_diff) < -17'sd19200;
      dl_pos_step <= $signed(dl_pos_diff[3:0]);
    end

    // cycle 8: error in cycles
    if (dl_step[7]) begin
      dl_error <= 10'(dl_pos_step) * 10'sd36 + 10'(dl_cycle_diff);
    end
  end

  // cycle 9: decision
  assign dl_out_of_tolerance = !dl_near || dl_error > 10'(TOLERANCE) || dl_error < -10'(TOLERANCE);
  assign dl_reload           = dl_step[8] && (!dl_locked || dl_out_of_tolerance);

  always_comb begin
    if (!dl_near) begin
      dl_error_limited = dl_ahead ? 8'sd127 : -8'sd127;
    end else if (dl_error > 10'sd127) begin
      dl_error_limited = 8'sd127;
    end else if (dl_error < -10'sd127) begin
      dl_error_limited = -8'sd127;
    end else begin
      dl_error_limited = dl_error[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_locked      <= 1'b0;
      dl_align_error <= '0;
      ev_dl_relock   <= 1'b0;
    end else begin
      ev_dl_relock <= dl_reload && dl_locked;
      if (dl_step[8]) begin
        dl_locked      <= 1'b1;
        dl_align_error <= dl_error_limited;
      end
    end
  end

  // Uplink counter
  logic [9:0]  ul_cycle;
  logic        ul_reload;
  logic [10:0] ul_load_group;
  logic [9:0]  ul_load_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_group <= '0;
      ul_cycle <= '0;
    end else if (ul_reload) begin
      ul_group <= ul_load_group;
      ul_cycle <= ul_load_cycle;
    end else if (started) begin
      if (ul_cycle == 10'd719) begin
        ul_cycle <= '0;
        ul_group <= (ul_group == 11'd1919) ? 11'd0 : ul_group + 11'd1;
      end else begin
        ul_cycle <= ul_cycle + 10'd1;
      end
    end
  end

  // Slot in progress
  // Slot i starts at the first cycle c with 171 i <= 5 c (34.2 cycles a slot). The compares look
  // one cycle ahead so that the encoded slot matches ul_cycle; after a reload it is wrong for one
  // cycle.
  logic [20:1] slot_reached;
  logic [21:1] slot_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_reached <= '0;
    end else begin
      for (int i = 1; i <= 20; i++) begin
        slot_reached[i] <= ul_cycle != 10'd719 && ul_cycle >= 10'((171 * i + 4) / 5 - 1);
      end
    end
  end

  assign slot_bound = {1'b0, slot_reached};

  always_comb begin
    ul_slot = '0;
    for (int i = 1; i <= 20; i++) begin
      if (slot_bound[i] && !slot_bound[i + 1]) begin
        ul_slot = ul_slot | 5'(i);
      end
    end
  end

  // Uplink mark
  // The group after this one is checked for a multiple of five over three cycles, using 16 = 1
  // (mod 5) on its nibbles, and the group is held 17 cycles before the toggle. Marks wait for the
  // lock while the CPRI receiver is in sync, and for 16 cycles after the last mark, as downlink
  // marks do.
  logic [10:0] mark_next_group;
  logic [5:0]  mark_nibble_sum;
  logic [1:0]  mark_step;
  logic        ul_mark_armed;
  logic        ul_mark_allowed;
  logic        ul_mark_load;
  logic        ul_mark_fire;
  logic [3:0]  ul_mark_quiet;

  assign ul_mark_allowed = (ul_locked || !cpri_sync_sync) && ul_mark_quiet == 4'd0;
  assign ul_mark_load = !ul_reload && mark_step[1] && ul_mark_allowed
                     && (mark_nibble_sum == 6'd0 || mark_nibble_sum == 6'd5
                         || mark_nibble_sum == 6'd10 || mark_nibble_sum == 6'd15
                         || mark_nibble_sum == 6'd20 || mark_nibble_sum == 6'd25
                         || mark_nibble_sum == 6'd30 || mark_nibble_sum == 6'd35);
  assign ul_mark_fire = !ul_reload && started && ul_cycle == 10'd719 && ul_mark_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_step     <= '0;
      ul_mark_armed <= 1'b0;
    end else if (ul_reload) begin
      mark_step     <= '0;
      ul_mark_armed <= 1'b0;
    end else begin
      mark_step <= {mark_step[0], started && ul_cycle == 10'd700};
      if (ul_mark_load) begin
        ul_mark_armed <= 1'b1;
      end
      if (ul_mark_fire) begin
        ul_mark_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_mark_quiet <= '0;
    end else if (ul_mark_fire) begin
      ul_mark_quiet <= 4'd15;
    end else if (ul_mark_quiet != 4'd0) begin
      ul_mark_quiet <= ul_mark_quiet - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      ul_mark_toggle <= 1'b0;
      ul_mark_group  <= '0;
    end else begin
      if (ul_mark_load) begin
        ul_mark_group <= mark_next_group;
      end
      if (ul_mark_fire) begin
        ul_mark_toggle <= ~ul_mark_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (started && ul_cycle == 10'd700) begin
      mark_next_group <= (ul_group == 11'd1919) ? 11'd0 : ul_group + 11'd1;
    end
    if (mark_step[0]) begin
      mark_nibble_sum <= 6'(mark_next_group[10:8]) + 6'(mark_next_group[7:4]) + 6'(mark_next_group[3:0]);
    end
  end

  // Uplink reference pipeline
  // X = 256 h - offset is divided by 20 one quotient bit a cycle. HF events are 9,216 cycles
  // apart, so the 16 cycles of the divider cost nothing.
  logic [3:0]         ul_step;
  logic [10:0]        ul_snap_group;
  logic [9:0]         ul_snap_cycle;
  logic [7:0]         ul_offset;
  logic [7:0]         ul_hfn;
  logic [16:0]        ul_diff;
  logic [15:0]        div_dividend;
  logic [4:0]         div_remainder;
  logic [10:0]        div_quotient;
  logic [4:0]         div_count;
  logic               div_busy;
  logic               div_done;
  logic [5:0]         div_trial;
  logic [10:0]        ul_expect_group;
  logic [9:0]         ul_expect_cycle;
  logic [2:0]         ul_late_step;
  logic signed [11:0] ul_group_diff;
  logic signed [11:0] ul_cycle_diff;
  logic [10:0]        ul_load_sum;
  logic               ul_near;
  logic               ul_ahead;
  logic signed [11:0] ul_error;
  logic               ul_event;
  logic               ul_out_of_tolerance;
  logic signed [7:0]  ul_error_limited;

  assign ul_event  = cpri_edge && cpri_sync_sync && started;
  assign div_trial = {div_remainder, div_dividend[15]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_step      <= '0;
      div_busy     <= 1'b0;
      div_count    <= '0;
      div_done     <= 1'b0;
      ul_late_step <= '0;
    end else if (ul_event) begin
      ul_step      <= 4'd1;
      div_busy     <= 1'b0;
      div_done     <= 1'b0;
      ul_late_step <= '0;
    end else begin
      ul_step  <= {ul_step[2], ul_step[1] && cpri_sync_sync, ul_step[0], 1'b0};
      div_done <= 1'b0;
      if (ul_step[3]) begin
        div_busy  <= 1'b1;
        div_count <= '0;
      end else if (div_busy) begin
        div_count <= div_count + 5'd1;
        if (div_count == 5'd15) begin
          div_busy <= 1'b0;
          div_done <= 1'b1;
        end
      end
      ul_late_step <= {ul_late_step[1:0], div_done};
    end
  end

  always_ff @(posedge clk) begin
    if (ul_event) begin
      ul_snap_group <= ul_group;
      ul_snap_cycle <= ul_cycle;
      ul_offset     <= cfg_ul_offset;
    end

    // cycle 2: HFN
    if (ul_step[1]) begin
      ul_hfn <= cpri_hf_hfn;
    end

    // cycles 3 and 4: X = 256 h - offset, modulo the radio frame
    if (ul_step[2]) begin
      ul_diff <= {1'b0, ul_hfn, 8'b0} - 17'(ul_offset) - 17'(UL_POS_BACK);
    end
    if (ul_step[3]) begin
      div_dividend  <= ul_diff[16] ? ul_diff[15:0] + 16'd38400 : ul_diff[15:0];
      div_remainder <= '0;
      div_quotient  <= '0;
    end

    // cycles 5 to 20: restoring division by 20
    if (div_busy) begin
      div_dividend <= {div_dividend[14:0], 1'b0};
      if (div_trial >= 6'd20) begin
        div_remainder <= 5'(div_trial - 6'd20);
        div_quotient  <= {div_quotient[9:0], 1'b1};
      end else begin
        div_remainder <= div_trial[4:0];
        div_quotient  <= {div_quotient[9:0], 1'b0};
      end
    end

    // cycle 21: expected group and cycle within it
    if (div_done) begin
      ul_expect_group <= div_quotient;
      ul_expect_cycle <= {div_remainder, 5'b0} + {3'b0, div_remainder, 2'b0} + 10'(UL_EXPECT_CYCLE);
    end

    // cycle 22: raw differences and the reload value before its wrap
    if (ul_late_step[0]) begin
      ul_group_diff <= $signed({1'b0, ul_snap_group}) - $signed({1'b0, ul_expect_group});
      ul_cycle_diff <= $signed({2'b0, ul_snap_cycle}) - $signed({2'b0, ul_expect_cycle});
      ul_load_sum   <= {1'b0, ul_expect_cycle} + 11'(UL_RELOAD_DELAY);
    end

    // cycle 23: group difference modulo the frame, error in cycles, reload value
    if (ul_late_step[1]) begin
      ul_near  <= 1'b1;
      ul_error <= ul_cycle_diff;
      if (ul_group_diff == 12'sd1 || ul_group_diff == -12'sd1919) begin
        ul_error <= ul_cycle_diff + 12'sd720;
      end else if (ul_group_diff == -12'sd1 || ul_group_diff == 12'sd1919) begin
        ul_error <= ul_cycle_diff - 12'sd720;
      end else if (ul_group_diff != 12'sd0) begin
        ul_near <= 1'b0;
      end
      ul_ahead <= (ul_group_diff > 12'sd0 && ul_group_diff <= 12'sd960) || ul_group_diff < -12'sd960;
      if (ul_load_sum >= 11'd720) begin
        ul_load_cycle <= 10'(ul_load_sum - 11'd720);
        ul_load_group <= (ul_expect_group == 11'd1919) ? 11'd0 : ul_expect_group + 11'd1;
      end else begin
        ul_load_cycle <= ul_load_sum[9:0];
        ul_load_group <= ul_expect_group;
      end
    end
  end

  // cycle 24: decision
  assign ul_out_of_tolerance = !ul_near || ul_error > 12'(TOLERANCE) || ul_error < -12'(TOLERANCE);
  assign ul_reload           = ul_late_step[2] && (!ul_locked || ul_out_of_tolerance);

  always_comb begin
    if (!ul_near) begin
      ul_error_limited = ul_ahead ? 8'sd127 : -8'sd127;
    end else if (ul_error > 12'sd127) begin
      ul_error_limited = 8'sd127;
    end else if (ul_error < -12'sd127) begin
      ul_error_limited = -8'sd127;
    end else begin
      ul_error_limited = ul_error[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_locked      <= 1'b0;
      ul_align_error <= '0;
      ev_ul_relock   <= 1'b0;
    end else begin
      ev_ul_relock <= ul_reload && ul_locked;
      if (ul_late_step[2]) begin
        ul_locked      <= 1'b1;
        ul_align_error <= ul_error_limited;
      end
    end
  end

endmodule

`default_nettype wire
