`default_nettype none

// CPRI option-1 receiver. Out of sync, any K28.5 is taken as byte 0 of W = 0, and a second
// one exactly 4096 bytes later gives sync; three missing K28.5 in consecutive hyperframes
// lose it. In sync, every control word is written to the uplink buffer at its W, HFN is
// read at W = 64, and once an HFN is known each basic frame goes to the crossing FIFO with
// its position and a hyperframe toggle marks every W = 0. The toggle and the HFN and L1 words
// held beside it are reset by the chip reset alone and keep their values through a soft reset,
// so that the core sees no hyperframe that the line did not bring and reads settled values.
module cpri_rx_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chip_rst_n,
  input  logic [7:0]   rx_data,
  input  logic         rx_k,
  output logic         bf_valid,
  output logic [135:0] bf_word,
  input  logic         fifo_full,
  output logic         hf_toggle,
  output logic [7:0]   hf_hfn,
  output logic         sync,
  output logic         lof,
  output logic         cwbuf_write,
  output logic [7:0]   cwbuf_addr,
  output logic [15:0]  cwbuf_wdata,
  output logic [7:0]   rx_l1_version,
  output logic [7:0]   rx_l1_startup,
  output logic [7:0]   rx_l1_control,
  output logic [5:0]   rx_l1_pointer,
  output logic [7:0]   error_count_gray
);

  localparam logic [7:0] SYNC_BYTE = 8'hBC;
  localparam logic [7:0] LAST_HFN = 8'd149;

  // pad registers
  logic [7:0] pad_data;
  logic       pad_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_data <= 8'h00;
      pad_k <= 1'b0;
    end else begin
      pad_data <= rx_data;
      pad_k <= rx_k;
    end
  end

  // hyperframe sync, on the byte in the pad register
  // position is that of the byte one stage further on, so position + 1 is the place the
  // pad byte takes when the count simply runs on.
  logic [11:0] position;
  logic [11:0] position_next;
  logic        candidate;
  logic [1:0]  misses;
  logic        sync_char;
  logic [7:0]  byte_data;
  logic        byte_k;

  assign position_next = position + 12'd1;
  assign sync_char = pad_k && (pad_data == SYNC_BYTE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 12'd0;
      candidate <= 1'b0;
      sync <= 1'b0;
      lof <= 1'b1;
      misses <= 2'd0;
      byte_data <= 8'h00;
      byte_k <= 1'b0;
    end else begin
      byte_data <= pad_data;
      byte_k <= pad_k;
      position <= position_next;
      if (!sync) begin
        if (sync_char) begin
          position <= 12'd0;
          candidate <= 1'b1;
          if (candidate && (position_next == 12'd0)) begin
            sync <= 1'b1;
            lof <= 1'b0;
            misses <= 2'd0;
          end
        end else if (candidate && (position_next == 12'd0)) begin
          candidate <= 1'b0;
        end
      end else if (position_next == 12'd0) begin
        if (sync_char) begin
          misses <= 2'd0;
        end else if (misses == 2'd2) begin
          sync <= 1'b0;
          lof <= 1'b1;
          candidate <= 1'b0;
        end else begin
          misses <= misses + 2'd1;
        end
      end
    end
  end

  // byte_data holds the byte at position, and the registered sync applies to it
  logic [7:0] basic_frame;
  logic [3:0] byte_index;
  logic       control;

  assign basic_frame = position[11:4];
  assign byte_index = position[3:0];
  assign control = sync && (byte_index == 4'd0);

  // line errors
  logic [7:0] error_count;
  logic       line_error;

  assign line_error = byte_k && ((byte_data != SYNC_BYTE) || (sync && (position != 12'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 8'd0;
      error_count_gray <= 8'd0;
    end else begin
      if (line_error && (error_count != 8'hFF)) begin
        error_count <= error_count + 8'd1;
      end
      error_count_gray <= error_count ^ (error_count >> 1);
    end
  end

  // control words into the uplink buffer
  // Address and data have no reset, so that a soft reset never changes them under a write. The
  // soft reset of this domain is taken at a clock edge (reset_ctrl), so the write enable falls
  // between two write edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cwbuf_write <= 1'b0;
    end else begin
      cwbuf_write <= control;
    end
  end

  always_ff @(posedge clk) begin
    if (control) begin
      cwbuf_addr <= basic_frame;
      cwbuf_wdata <= {8'h00, byte_data};
    end
  end

  // HFN
  // Frames before the HFN byte take the previous HFN plus one. hf_hfn is set at W = 128 to
  // the next hyperframe's HFN, so it is steady long before and after the toggle at W = 0.
  logic [7:0] hfn;
  logic       hfn_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hfn <= 8'd0;
      hfn_known <= 1'b0;
    end else if (!sync) begin
      hfn_known <= 1'b0;
    end else if (control) begin
      if (basic_frame == 8'd0) begin
        hfn <= hf_hfn;
      end
      if (basic_frame == 8'd64) begin
        hfn <= byte_data;
        hfn_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      hf_hfn <= 8'd0;
    end else if (control && basic_frame == 8'd128) begin
      hf_hfn <= (hfn >= LAST_HFN) ? 8'd0 : hfn + 8'd1;
    end
  end

  // Hyperframe toggle, on the chip reset only. A soft reset holds sync low, which stops it.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      hf_toggle <= 1'b0;
    end else if (control && basic_frame == 8'd0 && hfn_known) begin
      hf_toggle <= !hf_toggle;
    end
  end

  // basic frames to the crossing FIFO
  // The word is complete after byte 15 and is written while the next control byte is in.
  logic [119:0] iq;
  logic [15:0]  frame_position;

  always_ff @(posedge clk) begin
    if (byte_index != 4'd0) begin
      iq <= {iq[111:0], byte_data};
    end
    if (byte_index == 4'd15) begin
      frame_position <= {hfn, basic_frame};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_valid <= 1'b0;
    end else begin
      bf_valid <= sync && hfn_known && (byte_index == 4'd15) && !fifo_full;
    end
  end

  assign bf_word = {frame_position, iq};

  // received L1 words, shown once a hyperframe
  logic [7:0] version_word;
  logic [7:0] startup_word;
  logic [7:0] control_word;
  logic [5:0] pointer_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      version_word <= 8'd0;
      startup_word <= 8'd0;
      control_word <= 8'd0;
      pointer_word <= 6'd0;
    end else if (control) begin
      case (basic_frame)
        8'd2: version_word <= byte_data;
        8'd66: startup_word <= byte_data;
        8'd130: control_word <= byte_data;
        8'd194: pointer_word <= byte_data[5:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      rx_l1_version <= 8'd0;
      rx_l1_startup <= 8'd0;
      rx_l1_control <= 8'd0;
      rx_l1_pointer <= 6'd0;
    end else if (control && basic_frame == 8'd255) begin
      rx_l1_version <= version_word;
      rx_l1_startup <= startup_word;
      rx_l1_control <= control_word;
      rx_l1_pointer <= pointer_word;
    end
  end

endmodule

`default_nettype wire
