`default_nettype none

// Uplink vendor-specific control words to RP3 control and timing messages. The receiver's
// W is tracked from its hyperframe strobe, and after each sync acquisition the buffer is
// read from entry 0 when the receiver reaches entry 128, one entry per basic frame. When
// sync is lost, the reader drains what the receiver wrote in sync and then waits for the
// next acquisition. The read bytes are parsed into 17-byte records, and each valid record
// waits in a queue of four for the message builder.
module ul_cw_translator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chip_rst_n,
  input  logic         rx_hf_strobe,
  input  logic         rx_sync,
  input  logic [5:0]   cfg_cw_pointer,
  output logic         cwbuf_enable,
  output logic         cwbuf_write,
  output logic         cwbuf_read,
  output logic [7:0]   cwbuf_addr,
  output logic [15:0]  cwbuf_wdata,
  input  logic [15:0]  cwbuf_rdata,
  output logic         ctrl_valid,
  output logic         ctrl_timing,
  output logic [5:0]   ctrl_timestamp,
  output logic [127:0] ctrl_payload,
  input  logic         ctrl_pop,
  output logic         clear_done,
  output logic         ev_ul_cw_drop
);

  localparam logic [5:0] LAST_CYCLE = 6'd35;
  localparam logic [7:0] READ_DISTANCE = 8'd128;
  localparam int QUEUE_DEPTH = 4;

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

  // sync loss
  // After a loss the reader goes on up to the entry before the tracked writer position.
  // Normally the loss comes at W = 0 with the tracker at entry 255, which never holds a
  // record byte. After a soft reset in mid-hyperframe the tracked entry may be one whose
  // write was cut off, and its old contents must not complete a record.
  logic       sync_seen;
  logic       sync_fall;
  logic       drain_start;
  logic       draining;
  logic [7:0] drain_last;
  logic       drain_hit;
  logic       drain_end;
  logic       idle;
  logic       tracking;
  logic [7:0] rx_entry;
  logic [5:0] rx_cycle;
  logic       reading;
  logic [7:0] read_entry;
  logic       issue;

  assign sync_fall = sync_seen && !rx_sync;
  assign drain_start = sync_fall && tracking && (reading || ((rx_entry != 8'd0) && !rx_entry[7]));
  assign drain_end = draining && (rx_sync || drain_hit);
  assign idle = !rx_sync && !sync_seen && !draining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_seen <= 1'b0;
      draining <= 1'b0;
      drain_last <= 8'd0;
      drain_hit <= 1'b0;
    end else begin
      sync_seen <= rx_sync;
      drain_hit <= draining && issue && (read_entry == drain_last);
      if (drain_start) begin
        draining <= 1'b1;
        drain_last <= rx_entry - 8'd1;
      end else if (drain_end) begin
        draining <= 1'b0;
      end
    end
  end

  // receiver position
  // The count runs on through a drain as the estimate of the stopped writer.
  // CW_POINTER changes only while the receiver is in soft reset, so the value at a hyperframe
  // strobe is the one that hyperframe was received under.
  logic [5:0] rx_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      rx_entry <= 8'd0;
      rx_cycle <= 6'd0;
      rx_pointer <= 6'd0;
    end else begin
      if (rx_sync && rx_hf_strobe) begin
        tracking <= 1'b1;
        rx_entry <= 8'd0;
        rx_cycle <= 6'd1;
        rx_pointer <= cfg_cw_pointer;
      end else if (rx_cycle == LAST_CYCLE) begin
        rx_entry <= rx_entry + 8'd1;
        rx_cycle <= 6'd0;
      end else begin
        rx_cycle <= rx_cycle + 6'd1;
      end
      if (idle || drain_end) begin
        tracking <= 1'b0;
      end
    end
  end

  // reader
  // The reader keeps its own counters, so that a strobe that moves by a cycle never skips
  // or repeats an entry. It restarts when a strobe finds it more than one entry off.
  // At entry 0 it takes the pointer of the hyperframe it starts, which the receiver reached
  // 128 entries before. A drain reads the last hyperframe with that hyperframe's pointer, even
  // when CW_POINTER was written during the soft reset that stopped it.
  logic [5:0] read_cycle;
  logic [5:0] read_pointer;
  logic       start;
  logic       reader_off;

  assign start = !reading && tracking && clear_done && (rx_sync || draining) && !rx_hf_strobe
              && (rx_entry == READ_DISTANCE) && (rx_cycle == 6'd0);
  assign reader_off = (read_entry < READ_DISTANCE - 8'd1) || (read_entry > READ_DISTANCE + 8'd1);
  assign issue = reading && (read_cycle == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_entry <= 8'd0;
      read_cycle <= 6'd0;
      read_pointer <= 6'd0;
    end else if (idle || drain_end || (reading && rx_sync && rx_hf_strobe && reader_off)) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      read_entry <= 8'd0;
      read_cycle <= 6'd0;
      read_pointer <= rx_pointer;
    end else if (reading) begin
      if (read_cycle == LAST_CYCLE) begin
        read_entry <= read_entry + 8'd1;
        read_cycle <= 6'd0;
        if (read_entry == 8'hFF) begin
          read_pointer <= rx_pointer;
        end
      end else begin
        read_cycle <= read_cycle + 6'd1;
      end
    end
  end

  // record grid, counted in read order from entry 0
  // A record cut off by the end of the vendor bytes never reaches its byte 16, because the
  // count starts again at entry 0, so no separate capacity check is needed.
  logic       vendor;
  logic [4:0] grid_byte;
  logic       entry_vendor;
  logic [4:0] entry_byte;

  assign vendor = (read_entry[5:4] != 2'b00) && ((read_pointer == 6'd0) || (read_entry[5:0] < read_pointer));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_byte <= 5'd0;
      entry_vendor <= 1'b0;
      entry_byte <= 5'd0;
    end else if (issue) begin
      entry_vendor <= vendor;
      entry_byte <= grid_byte;
      if (read_entry == 8'd0) begin
        grid_byte <= 5'd0;
      end else if (vendor) begin
        grid_byte <= (grid_byte == 5'd16) ? 5'd0 : grid_byte + 5'd1;
      end
    end
  end

  // buffer port
  logic read_stage;
  logic data_valid;
  logic [7:0] read_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cwbuf_write <= 1'b0;
      cwbuf_read <= 1'b0;
      cwbuf_addr <= 8'd0;
      read_stage <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      cwbuf_write <= !clear_count[8];
      cwbuf_read <= issue;
      if (!clear_count[8]) begin
        cwbuf_addr <= clear_count[7:0];
      end else if (issue) begin
        cwbuf_addr <= read_entry;
      end
      read_stage <= cwbuf_read;
      data_valid <= read_stage;
    end
  end

  assign cwbuf_enable = cwbuf_write || cwbuf_read;
  assign cwbuf_wdata = 16'd0;

  // The SRAM output goes straight into this flop.
  always_ff @(posedge clk) begin
    if (read_stage) begin
      read_byte <= cwbuf_rdata[7:0];
    end
  end

  // record assembly
  logic         record_valid;
  logic         record_timing;
  logic [5:0]   record_timestamp;
  logic [119:0] record_payload;
  logic         record_done;

  assign record_done = data_valid && entry_vendor && (entry_byte == 5'd16) && record_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_timing <= 1'b0;
      record_timestamp <= 6'd0;
    end else if (data_valid && entry_vendor && (entry_byte == 5'd0)) begin
      record_valid <= read_byte[7];
      record_timing <= read_byte[6];
      record_timestamp <= read_byte[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && entry_vendor && (entry_byte != 5'd0)) begin
      record_payload <= {record_payload[111:0], read_byte};
    end
  end

  // record queue
  logic [134:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;

  assign queue_push = record_done && (queue_count != 3'(QUEUE_DEPTH));
  assign queue_pop = ctrl_pop && (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= {record_timing, record_timestamp, record_payload, read_byte};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      ev_ul_cw_drop <= 1'b0;
    end else begin
      ev_ul_cw_drop <= record_done && (queue_count == 3'(QUEUE_DEPTH));
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  assign ctrl_valid = queue_count != 3'd0;
  assign {ctrl_timing, ctrl_timestamp, ctrl_payload} = queue_entry[queue_head];

  // The receiver writes entry W while the core reads 128 behind, so both stay at least 16
  // entries apart.
  always_ff @(posedge clk) begin
    if (rst_n && issue) begin
      assert (tracking && ((rx_entry - read_entry) >= 8'd16) && ((rx_entry - read_entry) <= 8'd240))
        else $error("control-word buffer read of entry %0d too close to receiver W %0d", read_entry, rx_entry);
    end
  end

  // A new acquisition needs two K28.5 a hyperframe apart, and a drain lasts at most 128
  // entries, so the drain is always over when sync returns.
  always_ff @(posedge clk) begin
    if (rst_n && draining) begin
      assert (!rx_sync)
        else $error("sync acquired again while the reader still drains up to entry %0d", drain_last);
    end
  end

endmodule

`default_nettype wire
