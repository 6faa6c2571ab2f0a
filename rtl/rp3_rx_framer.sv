`default_nettype none

// RP3 receiver: pad capture, group and frame alignment, message assembly.
//
// After reset we look for K28.7 in any position; the byte after it is byte 0 of group 0. Once
// aligned, the counters describe the byte held in the pad register. The idle position must carry
// a K character (K28.7 restarts the frame, K28.5 continues it), and four data bytes there in
// consecutive groups lose alignment. Each 19-byte message is pushed with its group and slot when
// its last byte is in, unless it contains a K character. The group toggle and the group number
// beside it are reset by the chip reset alone and keep their values through a soft reset, so that
// the core sees no group start that the line did not bring and reads a settled number.
module rp3_rx_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chip_rst_n,
  input  logic [7:0]   rx_data,
  input  logic         rx_k,
  output logic         msg_valid,
  output logic [167:0] msg_word,
  input  logic         fifo_full,
  output logic         group_toggle,
  output logic [10:0]  group_number,
  output logic         aligned,
  output logic [7:0]   error_count_gray
);

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_7 = 8'hFC;
  localparam logic [4:0] IDLE_SLOT = 5'd21;

  // Pad registers
  logic [7:0] pad_data;
  logic       pad_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_data <= '0;
      pad_k    <= 1'b0;
    end else begin
      pad_data <= rx_data;
      pad_k    <= rx_k;
    end
  end

  // Character decode
  logic is_frame_end;
  logic is_idle;
  logic is_bad_k;

  assign is_frame_end = pad_k && pad_data == K28_7;
  assign is_idle      = pad_k && pad_data == K28_5;
  assign is_bad_k     = pad_k && !is_frame_end && !is_idle;

  // Position of the byte in the pad register
  logic [4:0] slot;
  logic [4:0] slot_byte;
  logic [1:0] idle_misses;
  logic       at_idle;
  logic       at_last_byte;

  logic       alignment_lost;
  logic       group_start;

  assign at_idle        = slot == IDLE_SLOT;
  assign at_last_byte   = slot_byte == 5'd18;
  assign alignment_lost = !is_frame_end && !is_idle && idle_misses == 2'd3;
  // A group starts at the first K28.7, and then at every idle position that keeps alignment.
  assign group_start    = aligned ? at_idle && !alignment_lost : is_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      slot        <= '0;
      slot_byte   <= '0;
      idle_misses <= '0;
    end else if (!aligned) begin
      if (is_frame_end) begin
        aligned     <= 1'b1;
        slot        <= '0;
        slot_byte   <= '0;
        idle_misses <= '0;
      end
    end else if (at_idle) begin
      slot      <= '0;
      slot_byte <= '0;
      if (is_frame_end || is_idle) begin
        idle_misses <= '0;
      end else begin
        idle_misses <= idle_misses + 2'd1;
      end
      if (alignment_lost) begin
        aligned <= 1'b0;
      end
    end else if (at_last_byte) begin
      slot_byte <= '0;
      slot      <= slot + 5'd1;
    end else begin
      slot_byte <= slot_byte + 5'd1;
    end
  end

  // Group toggle and number, on the chip reset only. The number changes only with the toggle, and
  // a soft reset clears aligned and the pad register, which stops both.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      group_toggle <= 1'b0;
      group_number <= '0;
    end else if (group_start) begin
      group_toggle <= ~group_toggle;
      if (is_frame_end) begin
        group_number <= '0;
      end else begin
        group_number <= (group_number == 11'd1919) ? 11'd0 : group_number + 11'd1;
      end
    end
  end

  // Message assembly
  logic [151:0] message;
  logic         message_has_k;
  logic [4:0]   message_slot;
  logic [10:0]  message_group;
  logic         message_done;

  always_ff @(posedge clk) begin
    message <= {message[143:0], pad_data};
    if (at_last_byte) begin
      message_slot  <= slot;
      message_group <= group_number;
    end
  end

  assign message_done = aligned && !at_idle && at_last_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_has_k <= 1'b0;
      msg_valid     <= 1'b0;
    end else begin
      if (slot_byte == 5'd0) begin
        message_has_k <= pad_k;
      end else if (pad_k) begin
        message_has_k <= 1'b1;
      end
      msg_valid     <= message_done && !message_has_k && !pad_k && !fifo_full;
    end
  end

  assign msg_word = {message_group, message_slot, message};

  // Line errors
  // A message with a K character counts once, and so does a wrong K character outside messages.
  logic [7:0] error_count;
  logic       line_error;

  assign line_error = (message_done && (message_has_k || pad_k)) || (is_bad_k && (!aligned || at_idle));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count      <= '0;
      error_count_gray <= '0;
    end else begin
      if (line_error && error_count != 8'hFF) begin
        error_count <= error_count + 8'd1;
      end
      error_count_gray <= error_count ^ (error_count >> 1);
    end
  end

endmodule

`default_nettype wire
