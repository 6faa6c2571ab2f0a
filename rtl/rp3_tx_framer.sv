`default_nettype none

// RP3 transmitter: group and frame format, slot requests and message selection.
//
// The counters start at reset release and are reloaded by the scheduler's mark, which arrives
// every five groups; once aligned they run free and a later mark moves them only when it finds
// them more than two bytes away. At byte 9 of each slot we ask the core for the slot two ahead,
// and from byte 10 on we look for the next slot's message at the head of the crossing FIFO,
// popping entries that are stale. A slot with no matching entry carries an empty message.
// Each reload starts a new timing epoch. Requests carry the epoch and the core writes it back
// into the message tag, so the answers to requests of the old timing, still on their way when
// the frame moves, are dropped as stale instead of standing in for the new timing's answers.
// The request toggle and the request beside it are reset by the chip reset alone and keep their
// values through a soft reset.
module rp3_tx_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chip_rst_n,
  input  logic         fifo_empty,
  input  logic [168:0] fifo_data,
  output logic         fifo_pop,
  output logic         req_toggle,
  output logic [10:0]  req_group,
  output logic [4:0]   req_slot,
  output logic         req_epoch,
  input  logic         mark_toggle,
  input  logic [10:0]  mark_group,
  output logic [7:0]   tx_data,
  output logic         tx_k,
  output logic         aligned
);

  localparam logic [7:0]   K28_5 = 8'hBC;
  localparam logic [7:0]   K28_7 = 8'hFC;
  localparam logic [4:0]   IDLE_SLOT = 5'd21;
  localparam logic [10:0]  LAST_GROUP = 11'd1919;
  localparam logic [151:0] EMPTY_MESSAGE = {13'd0, 5'h1F, 6'd0, 128'd0};

  // A reload restarts at byte 3 of slot 0: the mark spends three byte clocks in the
  // synchronizer and the event cycle, so byte 0 leaves within one byte clock of the core's
  // group start.
  localparam logic [4:0] RELOAD_BYTE = 5'd3;
  localparam logic [4:0] REQUEST_LOAD_BYTE = 5'd5;
  localparam logic [4:0] REQUEST_BYTE = 5'd9;
  localparam logic [4:0] LOOKUP_BYTE = 5'd10;

  // Mark synchronizer
  // The edge detector takes the synchronized level as it is for three cycles after reset, so a
  // toggle left high by the core is not taken as a mark.
  logic       mark_sync;
  logic       mark_seen;
  logic [1:0] settle_count;
  logic       mark_event;

  sync_2ff u_mark_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mark_toggle),
    .q     (mark_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      mark_seen    <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      mark_seen <= mark_sync;
    end
  end

  assign mark_event = settle_count == 2'd3 && mark_sync != mark_seen;

  // Position counters of the byte that tx_data takes at the next edge
  logic [10:0] group;
  logic [4:0]  slot;
  logic [4:0]  slot_byte;
  logic        mark_near;
  logic        reload;
  logic [10:0] group_next;

  assign group_next = (group == LAST_GROUP) ? 11'd0 : group + 11'd1;

  // Within two bytes of the reload position one cycle on; its lower end, byte 0, needs no compare.
  assign mark_near = group == mark_group && slot == 5'd0 && slot_byte <= RELOAD_BYTE + 5'd1;
  assign reload    = mark_event && !(aligned && mark_near);

  logic epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group     <= '0;
      slot      <= '0;
      slot_byte <= '0;
      aligned   <= 1'b0;
      epoch     <= 1'b0;
    end else if (reload) begin
      group     <= mark_group;
      slot      <= '0;
      slot_byte <= RELOAD_BYTE;
      aligned   <= 1'b1;
      epoch     <= ~epoch;
    end else if (slot == IDLE_SLOT) begin
      group <= group_next;
      slot  <= '0;
    end else if (slot_byte == 5'd18) begin
      slot_byte <= '0;
      slot      <= slot + 5'd1;
    end else begin
      slot_byte <= slot_byte + 5'd1;
    end
  end

  // Slot requests, two slots ahead. A reload sets the byte back to 3, so the request of a
  // slot always carries the epoch of the timing that toggles it.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      req_group  <= '0;
      req_slot   <= '0;
      req_epoch  <= 1'b0;
    end else if (slot != IDLE_SLOT && slot_byte == REQUEST_LOAD_BYTE) begin
      req_epoch <= epoch;
      if (slot >= 5'd19) begin
        req_group <= group_next;
        req_slot  <= slot - 5'd19;
      end else begin
        req_group <= group;
        req_slot  <= slot + 5'd2;
      end
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      req_toggle <= 1'b0;
    end else if (slot != IDLE_SLOT && slot_byte == REQUEST_BYTE && !reload) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Message lookup for the next slot
  logic [10:0]  target_group;
  logic [10:0]  target_group_next;
  logic [4:0]   target_slot;
  logic         lookup_active;
  logic         lookup_start;
  logic [10:0]  head_group;
  logic [4:0]   head_slot;
  logic         head_current;
  logic         head_match;
  logic         head_ahead;
  logic [151:0] next_message;

  assign lookup_start = slot != IDLE_SLOT && slot_byte == LOOKUP_BYTE;
  // An entry of another epoch answers a request of an earlier timing and is popped unread.
  assign head_current = fifo_data[168] == epoch;
  assign head_group   = fifo_data[167:157];
  assign head_slot    = fifo_data[156:152];
  assign head_match   = head_current && head_group == target_group && head_slot == target_slot;
  assign head_ahead   = head_current
                        && ((head_group == target_group && head_slot > target_slot
                             && head_slot <= target_slot + 5'd4)
                            || (head_group == target_group_next && head_slot + 5'd17 <= target_slot));
  assign fifo_pop     = lookup_active && !fifo_empty && !head_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_active <= 1'b0;
    end else if (reload || (slot != IDLE_SLOT && slot_byte == 5'd0)) begin
      lookup_active <= 1'b0;
    end else if (lookup_start) begin
      lookup_active <= 1'b1;
    end else if (fifo_pop && head_match) begin
      lookup_active <= 1'b0;
    end
  end

  // The first slot after a reset goes out before any lookup, so the message
  // register starts as an empty message.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_message <= EMPTY_MESSAGE;
    end else if (lookup_start) begin
      next_message <= EMPTY_MESSAGE;
    end else if (fifo_pop && head_match) begin
      next_message <= fifo_data[151:0];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      if (slot == 5'd20) begin
        target_group      <= group_next;
        target_group_next <= (group_next == LAST_GROUP) ? 11'd0 : group_next + 11'd1;
        target_slot       <= '0;
      end else begin
        target_group      <= group;
        target_group_next <= group_next;
        target_slot       <= slot + 5'd1;
      end
    end
  end

  // Byte stream
  // After a reload the rest of the slot goes out as zero payload bytes.
  logic [143:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_k    <= 1'b0;
      shift   <= '0;
    end else begin
      if (slot == IDLE_SLOT) begin
      tx_data <= (group == LAST_GROUP) ? K28_7 : K28_5;
      tx_k    <= 1'b1;
      end else if (slot_byte == 5'd0) begin
        tx_data <= next_message[151:144];
        tx_k    <= 1'b0;
        shift   <= next_message[143:0];
      end else begin
        tx_data <= shift[143:136];
        tx_k    <= 1'b0;
        shift   <= {shift[135:0], 8'd0};
      end
      if (reload) begin
        shift <= '0;
      end
    end
  end

endmodule

`default_nettype wire
