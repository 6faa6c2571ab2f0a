`default_nettype none

// Downlink control and timing messages to vendor-specific control words. After reset the
// buffer is cleared. Then, once per basic frame, the entry 32 frames behind the scheduler is
// rewritten: a vendor position gets its byte of the 17-byte record grid, taken from the
// oldest waiting message at the record's first byte, or zero. Messages wait in a queue of
// four, and a message that finds the queue full is dropped and reported.
module dl_cw_translator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chip_rst_n,
  input  logic         cw_msg_valid,
  input  logic         cw_msg_timing,
  input  logic [5:0]   cw_msg_timestamp,
  input  logic [127:0] cw_msg_payload,
  input  logic [15:0]  sched_dl_pos,
  input  logic [5:0]   sched_dl_cycle,
  input  logic         sched_dl_locked,
  input  logic [5:0]   cfg_cw_pointer,
  input  logic         cfg_dl_enable,
  output logic         cwbuf_enable,
  output logic         cwbuf_write,
  output logic [7:0]   cwbuf_addr,
  output logic [15:0]  cwbuf_wdata,
  output logic         clear_done,
  output logic         ev_dl_cw_drop
);

  localparam logic [7:0] WRITE_DISTANCE = 8'd32;
  localparam int QUEUE_DEPTH = 4;
  localparam logic [4:0] LAST_STEP = 5'd16;

  // message queue
  logic [134:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic [134:0] head_entry;
  logic         keep_head;

  assign queue_push = cw_msg_valid && cfg_dl_enable && (queue_count != 3'(QUEUE_DEPTH));
  assign head_entry = queue_entry[queue_head];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= {cw_msg_timing, cw_msg_timestamp, cw_msg_payload};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      ev_dl_cw_drop <= 1'b0;
    end else begin
      ev_dl_cw_drop <= cw_msg_valid && cfg_dl_enable && (queue_count == 3'(QUEUE_DEPTH));
      // Turning the direction off drops the waiting messages but keeps the one whose
      // descriptor is already in the buffer, so that its record still goes out whole.
      if (!cfg_dl_enable) begin
        queue_head <= queue_head + 2'(queue_pop);
        queue_tail <= queue_head + 2'(queue_pop) + 2'(keep_head);
        queue_count <= 3'(keep_head);
      end else begin
        if (queue_push) begin
          queue_tail <= queue_tail + 2'd1;
        end
        if (queue_pop) begin
          queue_head <= queue_head + 2'd1;
        end
        queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      end
    end
  end

  // clear after reset
  // Only the chip reset clears the buffer. After a core reset the line domain is still using it,
  // and a clear would meet its accesses on the same entry.
  logic [8:0] clear_count;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      clear_count <= 9'd0;
      clear_done <= 1'b0;
    end else begin
      if (!clear_count[8]) begin
        clear_count <= clear_count + 9'd1;
      end
      clear_done <= clear_count[8];
    end
  end

  // record position of the entry
  // The byte number v within the hyperframe is divided by 17 by repeated subtraction over
  // the spare cycles of the basic frame, so no step is deeper than an 8-bit add.
  logic [4:0] step;
  logic       running;
  logic [7:0] entry;
  logic [7:0] entry_frame;
  logic [5:0] vendor_count;
  logic       vendor;
  logic [7:0] partial;
  logic [7:0] remainder;
  logic [3:0] record;
  logic [7:0] record_start;
  logic [7:0] vendor_bytes;
  logic       whole;
  logic [7:0] payload_byte;
  logic [3:0] payload_slot;

  assign payload_slot = remainder[3:0] - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
      running <= 1'b0;
      entry <= 8'd0;
      entry_frame <= 8'd0;
      vendor_count <= 6'd0;
      vendor <= 1'b0;
      partial <= 8'd0;
      remainder <= 8'd0;
      record <= 4'd0;
      record_start <= 8'd0;
      vendor_bytes <= 8'd0;
      whole <= 1'b0;
      payload_byte <= 8'd0;
    end else begin
      if (running) begin
        step <= step + 5'd1;
      end
      if (step == LAST_STEP) begin
        running <= 1'b0;
      end
      if (clear_count[8] && sched_dl_locked && (sched_dl_cycle == 6'd0)) begin
        running <= 1'b1;
        step <= 5'd1;
        entry <= sched_dl_pos[7:0] - WRITE_DISTANCE;
        entry_frame <= sched_dl_pos[7:0];
        vendor_count <= (cfg_cw_pointer == 6'd0) ? 6'd48 : cfg_cw_pointer - 6'd16;
      end
      if (step == 5'd1) begin
        vendor <= (entry[5:4] != 2'b00) && ((cfg_cw_pointer == 6'd0) || (entry[5:0] < cfg_cw_pointer));
        partial <= (entry[7] ? {1'b0, vendor_count, 1'b0} : 8'd0) + {2'b00, entry[5:0]} - 8'd16;
        vendor_bytes <= {vendor_count, 2'b00};
      end
      if (step == 5'd2) begin
        remainder <= partial + (entry[6] ? {2'b00, vendor_count} : 8'd0);
        record <= 4'd0;
        record_start <= 8'd0;
      end
      if ((step >= 5'd3) && (step <= 5'd14) && (remainder >= 8'd17)) begin
        remainder <= remainder - 8'd17;
        record <= record + 4'd1;
        record_start <= record_start + 8'd17;
      end
      if (step == 5'd15) begin
        whole <= ({1'b0, record_start} + 9'd17) <= {1'b0, vendor_bytes};
        payload_byte <= head_entry[127 - 8 * payload_slot -: 8];
      end
    end
  end

  // record bytes
  // A message is taken at its record's descriptor byte and popped after byte 16. Should the
  // scheduler jump in between, its bytes no longer match the taken record number, so they
  // are written as zero and the message goes out whole in a later record.
  logic       holding;
  logic [3:0] holding_record;
  logic       decide;
  logic       matched;

  assign decide = (step == LAST_STEP) && vendor && sched_dl_locked && (sched_dl_pos[7:0] == entry_frame);
  assign matched = holding && (holding_record == record);
  assign queue_pop = decide && whole && (remainder == 8'd16) && matched && (queue_count != 3'd0);
  assign keep_head = holding && !queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      holding_record <= 4'd0;
      cwbuf_write <= 1'b0;
      cwbuf_addr <= 8'd0;
      cwbuf_wdata <= 16'd0;
    end else begin
      cwbuf_write <= !clear_count[8] || decide;
      if (!clear_count[8]) begin
        cwbuf_addr <= clear_count[7:0];
        cwbuf_wdata <= 16'd0;
      end else if (decide) begin
        cwbuf_addr <= entry;
        cwbuf_wdata <= 16'd0;
        if (whole && (remainder == 8'd0)) begin
          holding <= queue_count != 3'd0;
          holding_record <= record;
          if (queue_count != 3'd0) begin
            cwbuf_wdata <= {8'h00, 1'b1, head_entry[134:128]};
          end
        end else if (whole && matched) begin
          cwbuf_wdata <= {8'h00, payload_byte};
          if (remainder == 8'd16) begin
            holding <= 1'b0;
          end
        end
      end
    end
  end

  assign cwbuf_enable = cwbuf_write;

  // The transmitter reads entry W at the end of basic frame W - 1, so the writer stays
  // 16 to 240 entries behind the scheduler position that it took the entry from.
  logic [7:0] decided_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_frame <= 8'd0;
    end else begin
      decided_frame <= sched_dl_pos[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && clear_done && cwbuf_write) begin
      assert (((decided_frame - cwbuf_addr) >= 8'd16) && ((decided_frame - cwbuf_addr) <= 8'd240))
        else $error("control-word buffer write of entry %0d too close to W %0d", cwbuf_addr, decided_frame);
    end
  end

endmodule

`default_nettype wire
