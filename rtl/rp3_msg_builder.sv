`default_nettype none

// Uplink RP3 message builder.
//
// Each synchronized request from the RP3 transmitter names a group and slot. We compare it with
// the scheduler's slot in progress advanced by two, and only on a match read the carrier's four
// samples at (20 g + 4 m + k) mod 256 or take the oldest control message for slot 20. Otherwise
// the slot gets zero samples, or an empty message in slot 20, and the control queue is left alone.
// Every request taken writes exactly one message, 12 cycles after its strobe. The message tag carries
// the request's group, slot and timing epoch back to the transmitter, which drops a message whose
// epoch is not its own. The request detector and the pipeline control run on the free clock and
// drop a build in any cycle with UL_ENABLE low, so a pause never finishes a build late. After
// each slot's read window the builder also sweeps that slot's four entries, read or not, so that
// no sample outlives its hyperframe.
module rp3_msg_builder (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         path_enable,
  input  logic         req_toggle,
  input  logic [10:0]  req_group,
  input  logic [4:0]   req_slot,
  input  logic         req_epoch,
  input  logic [10:0]  sched_ul_group,
  input  logic [4:0]   sched_ul_slot,
  input  logic         sched_ul_locked,
  output logic [3:0]   fifo_rd_en,
  output logic [7:0]   fifo_rd_addr,
  output logic [3:0]   fifo_sweep,
  output logic         fifo_access_next,
  input  logic [3:0]   fifo_rd_valid,
  input  logic [127:0] fifo_rd_data,
  input  logic         ctrl_valid,
  input  logic         ctrl_timing,
  input  logic [5:0]   ctrl_timestamp,
  input  logic [127:0] ctrl_payload,
  output logic         ctrl_pop,
  input  logic [51:0]  cfg_ul_addr,
  input  logic [12:0]  cfg_ul_ctrl_addr,
  input  logic [3:0]   cfg_carrier_enable,
  output logic         tx_wr_en,
  output logic [168:0] tx_wr_data,
  input  logic         tx_full
);

  localparam logic [4:0]  TYPE_CONTROL = 5'h00;
  localparam logic [4:0]  TYPE_SAMPLE  = 5'h02;
  localparam logic [4:0]  TYPE_TIMING  = 5'h0E;
  localparam logic [23:0] EMPTY_HEADER = {13'd0, 5'h1F, 6'd0};
  localparam logic [10:0] LAST_GROUP   = 11'd1919;

  // Request synchronizer
  // The edge detector takes the synchronized level as it is for three cycles after reset.
  // It runs on the free clock, so a request made while UL_ENABLE is low is seen then and
  // dropped instead of showing up when the path clock returns.
  logic       req_sync;
  logic       req_seen;
  logic [1:0] settle_count;
  logic       strobe;
  logic       take;

  sync_2ff u_req_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      req_seen     <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      req_seen <= req_sync;
    end
  end

  // step[n] is high in cycle n + 1 after the strobe
  logic [10:0] step;

  // Requests are 34 cycles apart, and at least 13 across a reload of the transmitter, so the
  // idle check never drops one in use. The step flops clear in a cycle with UL_ENABLE low,
  // because the data flops on the path clock miss that edge.
  assign strobe = settle_count == 2'd3 && req_sync != req_seen;
  assign take   = strobe && path_enable && step == '0;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= path_enable ? {step[9:0], take} : '0;
    end
  end

  // Cycle 0: request and scheduler snapshot
  logic [10:0] slot_group;
  logic [4:0]  slot_index;
  logic        slot_epoch;
  logic [10:0] sched_group;
  logic [4:0]  sched_slot;
  logic        sched_locked;

  always_ff @(posedge clk) begin
    if (take) begin
      slot_group   <= req_group;
      slot_index   <= req_slot;
      slot_epoch   <= req_epoch;
      sched_group  <= sched_ul_group;
      sched_slot   <= sched_ul_slot;
      sched_locked <= sched_ul_locked;
    end
  end

  // Cycles 1 and 2: scheduler slot plus two, compare, FIFO base address
  logic [10:0] expect_group;
  logic [4:0]  expect_slot;
  logic        slot_match;
  logic [5:0]  base_quad;
  logic        hfn_parity;
  logic [1:0]  carrier;
  logic        is_control_slot;

  assign carrier = slot_index[1:0];

  always_ff @(posedge clk) begin
    if (step[0]) begin
      if (sched_slot >= 5'd19) begin
        expect_group <= (sched_group == LAST_GROUP) ? 11'd0 : sched_group + 11'd1;
        expect_slot  <= sched_slot - 5'd19;
      end else begin
        expect_group <= sched_group;
        expect_slot  <= sched_slot + 5'd2;
      end
      // 20 g + 4 m is 4 (5 g + m); its bit 8, the HFN parity, is bit 6 of 5 g + m
      {hfn_parity, base_quad} <= {slot_group[4:0], 2'b0} + slot_group[6:0] + {4'b0, slot_index[4:2]};
      is_control_slot <= slot_index == 5'd20;
    end
    if (step[1]) begin
      slot_match <= sched_locked && expect_group == slot_group && expect_slot == slot_index;
    end
  end

  // Cycle 3: decision
  logic read_go;
  logic control_go;
  logic carrier_on;

  assign carrier_on = cfg_carrier_enable[carrier];
  assign read_go    = step[2] && slot_match && !is_control_slot && carrier_on;
  assign control_go = step[2] && slot_match && is_control_slot && ctrl_valid;

  // Cycles 4 to 7: reads, data back in cycles 7 to 10
  logic [1:0] read_index;
  logic       reading;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_index <= '0;
      fifo_rd_en <= '0;
    end else if (!path_enable) begin
      reading    <= 1'b0;
      fifo_rd_en <= '0;
    end else begin
      if (read_go) begin
        reading    <= 1'b1;
        read_index <= '0;
        fifo_rd_en <= 4'b0001 << carrier;
      end else if (reading) begin
        read_index <= read_index + 2'd1;
        if (read_index == 2'd3) begin
          reading    <= 1'b0;
          fifo_rd_en <= '0;
        end
      end
    end
  end

  // Entry sweep
  // The read window of slot s closes as the scheduler enters slot s - 1. Thirteen cycles later,
  // when the last read of slot s has left the FIFO's staging queue, its four entries are
  // zeroed like reads whose data nobody uses. Slot 0 of the next group follows slot 20, and its
  // quad 5 (g + 1) is 5 g + 21 div 4; 5 x 1920 is a multiple of 64, so the frame wrap needs no
  // case. A sweep waits while a read holds the shared address.
  logic [4:0] slot_seen;
  logic [4:0] closed_slot;
  logic [5:0] sweep_quad;
  logic [1:0] sweep_carrier;
  logic [3:0] sweep_timer;
  logic       sweep_issue;
  logic       read_busy;

  assign closed_slot = sched_ul_slot + 5'd1;
  assign read_busy   = read_go || reading;
  assign sweep_issue = sweep_timer != 4'd0 && sweep_timer <= 4'd4 && !read_busy;
  assign fifo_access_next = read_busy || sweep_issue;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_seen   <= '0;
      sweep_timer <= '0;
      fifo_sweep  <= '0;
    end else begin
      slot_seen  <= sched_ul_slot;
      fifo_sweep <= sweep_issue ? 4'b0001 << sweep_carrier : 4'b0000;
      if (sched_ul_locked && sched_ul_slot != slot_seen && sched_ul_slot != 5'd19) begin
        sweep_timer <= 4'd15;
      end else if (sweep_timer != 4'd0 && (sweep_timer > 4'd4 || !read_busy)) begin
        sweep_timer <= sweep_timer - 4'd1;
      end
    end
  end

  always_ff @(posedge free_clk) begin
    if (sched_ul_slot != slot_seen) begin
      sweep_quad    <= {sched_ul_group[3:0], 2'd0} + sched_ul_group[5:0] + {3'd0, closed_slot[4:2]};
      sweep_carrier <= (sched_ul_slot == 5'd20) ? 2'd0 : closed_slot[1:0];
    end
  end

  always_ff @(posedge free_clk) begin
    if (read_go) begin
      fifo_rd_addr <= {base_quad, 2'd0};
    end else if (reading) begin
      fifo_rd_addr <= {base_quad, read_index + 2'd1};
    end else if (sweep_issue) begin
      fifo_rd_addr <= {sweep_quad, 2'(4'd4 - sweep_timer)};
    end
  end

  // Message assembly
  // Samples are shifted in as they return, and a missing rd_valid leaves a zero sample. The
  // control slot skips the shift to keep the control payload.
  // A sample is taken only in a slot that read it and only while its carrier has stayed on,
  // because CARRIER_ENABLE stops the FIFO's clock and freezes rd_valid and rd_data.
  logic [23:0]  header;
  logic [127:0] payload;
  logic [31:0]  sample;
  logic         sample_valid;
  logic         control_taken;
  logic         samples_live;

  // A sample whose HFN parity is not the slot's came from the last hyperframe, written after
  // its entry's sweep, so it goes out as zero.
  assign sample       = {fifo_rd_data[32 * carrier + 17 +: 15], 1'b0, fifo_rd_data[32 * carrier +: 16]};
  assign sample_valid = samples_live && carrier_on && fifo_rd_valid[carrier]
                        && fifo_rd_data[32 * carrier + 16] == hfn_parity;

  always_ff @(posedge clk) begin
    if (step[2]) begin
      samples_live <= read_go;
    end else if (!carrier_on) begin
      samples_live <= 1'b0;
    end
    if (step[2]) begin
      control_taken <= control_go;
      payload <= '0;
      if (is_control_slot) begin
        header <= EMPTY_HEADER;
        if (control_go) begin
          header  <= {cfg_ul_ctrl_addr, ctrl_timing ? TYPE_TIMING : TYPE_CONTROL, ctrl_timestamp};
          payload <= ctrl_payload;
        end
      end else if (carrier_on) begin
        header <= {cfg_ul_addr[13 * carrier +: 13], TYPE_SAMPLE, 3'b0, slot_index[4:2]};
      end else begin
        header <= EMPTY_HEADER;
      end
    end
    if ((step[6] || step[7] || step[8] || step[9]) && !is_control_slot) begin
      payload <= {payload[95:0], sample_valid ? sample : 32'd0};
    end
  end

  // Cycle 11: write
  // The control record leaves the queue with the write of its message, so a build dropped
  // by a pause or a full FIFO leaves the record for the next slot 20.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_wr_en <= 1'b0;
      ctrl_pop <= 1'b0;
    end else begin
      tx_wr_en <= path_enable && step[10] && !tx_full;
      ctrl_pop <= path_enable && step[10] && !tx_full && control_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (step[10]) begin
      tx_wr_data <= {slot_epoch, slot_group, slot_index, header, payload};
    end
  end

endmodule

`default_nettype wire
