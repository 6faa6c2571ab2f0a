`default_nettype none

// CPRI option-1 transmitter. Byte, W, HFN and BFN counters start at reset release and are
// reloaded by the scheduler's hyperframe mark; once aligned they run free, and a later mark
// moves them only when it finds them more than two bytes away or in another hyperframe.
// Every basic frame asks the core for the I/Q of the frame two ahead, takes the matching
// crossing FIFO entry at its first byte, and sends the control word that W selects.
module cpri_tx_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chip_rst_n,
  input  logic         fifo_empty,
  input  logic [135:0] fifo_data,
  output logic         fifo_pop,
  output logic         req_toggle,
  output logic [15:0]  req_pos,
  input  logic         mark_toggle,
  input  logic [7:0]   mark_hfn,
  input  logic [11:0]  mark_bfn,
  output logic         cwbuf_read,
  output logic [7:0]   cwbuf_addr,
  input  logic [15:0]  cwbuf_rdata,
  input  logic [5:0]   cfg_cw_pointer,
  input  logic [7:0]   cfg_l1_version,
  input  logic [7:0]   cfg_l1_startup,
  input  logic         cfg_l1_reset,
  input  logic         cfg_l1_sdi,
  input  logic         rx_lof,
  output logic [7:0]   tx_data,
  output logic         tx_k,
  output logic         aligned
);

  localparam logic [7:0] SYNC_BYTE = 8'hBC;
  localparam logic [7:0] LAST_HFN = 8'd149;

  // The synchronized mark is taken as byte 4 of W = 0. Byte 0 of W = 0 then leaves tx_data at
  // the last edge before the scheduler's toggle, or one edge later when the first synchronizer
  // stage resolves late. Continuing from byte 5, past the request update at byte 4, keeps
  // req_pos steady for at least 11 cycles after any request toggle.
  localparam logic [3:0] MARK_BYTE = 4'd4;
  localparam logic [3:0] REQUEST_BYTE = 4'd4;
  localparam logic [3:0] TOGGLE_BYTE = 4'd8;

  function automatic logic [15:0] position_after(input logic [15:0] position);
    logic [7:0] hfn_next;
    hfn_next = (position[15:8] == LAST_HFN) ? 8'd0 : position[15:8] + 8'd1;
    if (position[7:0] == 8'd255) begin
      return {hfn_next, 8'd0};
    end
    return {position[15:8], position[7:0] + 8'd1};
  endfunction

  // synchronizers
  logic mark_sync;
  logic mark_seen;
  logic [1:0] settle_count;
  logic mark_event;
  logic l1_reset;
  logic l1_sdi;
  logic lof;

  sync_2ff u_mark_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (mark_toggle),
    .q    (mark_sync)
  );

  sync_2ff #(.WIDTH(3), .RESET_VALUE(3'b100)) u_l1_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({rx_lof, cfg_l1_sdi, cfg_l1_reset}),
    .q    ({lof, l1_sdi, l1_reset})
  );

  // The scheduler keeps its toggle through our own reset, so the synchronizer output may
  // change once just after release. Events are ignored until it has settled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_seen <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      mark_seen <= mark_sync;
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  assign mark_event = (settle_count == 2'd3) && (mark_sync != mark_seen);

  // frame counters
  logic [3:0]  byte_index;
  logic [7:0]  basic_frame;
  logic [7:0]  hfn;
  logic [11:0] bfn;
  logic        mark_near;
  logic        reload;

  assign mark_near = (basic_frame == 8'd0)
                  && (byte_index >= MARK_BYTE - 4'd2)
                  && (byte_index <= MARK_BYTE + 4'd2)
                  && (hfn == mark_hfn)
                  && (bfn == mark_bfn);
  assign reload = mark_event && !(aligned && mark_near);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 4'd0;
      basic_frame <= 8'd0;
      hfn <= 8'd0;
      bfn <= 12'd0;
      aligned <= 1'b0;
    end else if (reload) begin
      byte_index <= MARK_BYTE + 4'd1;
      basic_frame <= 8'd0;
      hfn <= mark_hfn;
      bfn <= mark_bfn;
      aligned <= 1'b1;
    end else begin
      byte_index <= byte_index + 4'd1;
      if (byte_index == 4'd15) begin
        basic_frame <= basic_frame + 8'd1;
        if (basic_frame == 8'd255) begin
          if (hfn == LAST_HFN) begin
            hfn <= 8'd0;
            bfn <= bfn + 12'd1;
          end else begin
            hfn <= hfn + 8'd1;
          end
        end
      end
    end
  end

  // I/Q requests
  logic [15:0] following_position;
  logic        request_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      following_position <= 16'd0;
      request_ready <= 1'b0;
    end else begin
      if (reload) begin
        following_position <= {mark_hfn, 8'd1};
      end else if (byte_index == 4'd0) begin
        following_position <= position_after({hfn, basic_frame});
      end
      if (byte_index == REQUEST_BYTE) begin
        request_ready <= 1'b1;
      end else if (byte_index == TOGGLE_BYTE) begin
        request_ready <= 1'b0;
      end
    end
  end

  // Request toggle and position, on the chip reset only, so that a soft reset neither hands the
  // core a request that was never made nor changes the position of one it is reading.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      req_toggle <= 1'b0;
      req_pos <= 16'd0;
    end else begin
      if (byte_index == REQUEST_BYTE) begin
        req_pos <= position_after(following_position);
      end
      if ((byte_index == TOGGLE_BYTE) && request_ready) begin
        req_toggle <= !req_toggle;
      end
    end
  end

  // FIFO entry selection
  // The head is compared with this frame at byte 0 and with the next frame at other bytes.
  // An entry is kept only when it matches or lies at most two frames ahead, which is as far
  // as the requests reach. Anything else, such as entries left from before a reload, is
  // popped, so that no entry can block the head.
  logic [15:0]        target_position;
  logic signed [16:0] position_difference;
  logic               head_matches;
  logic               head_ahead;

  assign target_position = (byte_index == 4'd0) ? {hfn, basic_frame} : following_position;
  assign position_difference = $signed({1'b0, fifo_data[135:120]}) - $signed({1'b0, target_position});
  assign head_matches = (position_difference == 17'sd0);
  assign head_ahead = (position_difference == 17'sd1) || (position_difference == 17'sd2)
                   || (position_difference == -17'sd38399) || (position_difference == -17'sd38398);
  assign fifo_pop = !fifo_empty && !head_ahead && (!head_matches || (byte_index == 4'd0));

  // control word of this frame
  logic [7:0] control_word;
  logic [7:0] next_basic_frame;
  logic       next_is_vendor;
  logic [7:0] l1_control;

  assign l1_control = {3'b000, lof, 1'b0, l1_sdi, lof, l1_reset};

  always_comb begin
    control_word = 8'h00;
    if (basic_frame[5:0] == 6'd0) begin
      case (basic_frame[7:6])
        2'd0: control_word = SYNC_BYTE;
        2'd1: control_word = hfn;
        2'd2: control_word = bfn[7:0];
        default: control_word = {4'b0000, bfn[11:8]};
      endcase
    end else if (basic_frame[5:0] == 6'd2) begin
      case (basic_frame[7:6])
        2'd0: control_word = cfg_l1_version;
        2'd1: control_word = cfg_l1_startup;
        2'd2: control_word = l1_control;
        default: control_word = {2'b00, cfg_cw_pointer};
      endcase
    end
  end

  assign next_basic_frame = basic_frame + 8'd1;
  assign next_is_vendor = (next_basic_frame[5:4] != 2'b00)
                       && ((cfg_cw_pointer == 6'd0) || (next_basic_frame[5:0] < cfg_cw_pointer));

  // control-word buffer read
  // The entry is read in the last byte of the frame before, so its data is on the SRAM
  // output during the cycle in which tx_data loads the control word.
  logic select_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cwbuf_read <= 1'b0;
      cwbuf_addr <= 8'd0;
      select_buffer <= 1'b0;
    end else begin
      cwbuf_read <= (byte_index == 4'd15) && aligned && next_is_vendor;
      if (byte_index == 4'd15) begin
        cwbuf_addr <= next_basic_frame;
      end
      select_buffer <= cwbuf_read && (byte_index == 4'd0);
    end
  end

  // byte staging
  logic [119:0] iq_shift;
  logic [7:0]   staged_byte;
  logic         staged_k;

  always_ff @(posedge clk) begin
    if (byte_index == 4'd0) begin
      iq_shift <= (aligned && !fifo_empty && head_matches) ? fifo_data[119:0] : 120'd0;
    end else begin
      iq_shift <= {iq_shift[111:0], 8'h00};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_byte <= 8'h00;
      staged_k <= 1'b0;
    end else begin
      staged_byte <= (byte_index == 4'd0) ? control_word : iq_shift[119:112];
      staged_k <= (byte_index == 4'd0) && (basic_frame == 8'd0);
    end
  end

  // pad registers
  // The SRAM output reaches tx_data through this one 2:1 select and nothing else, so the
  // buffer read fits one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 8'h00;
      tx_k <= 1'b0;
    end else begin
      tx_data <= select_buffer ? cwbuf_rdata[7:0] : staged_byte;
      tx_k <= staged_k;
    end
  end

endmodule

`default_nettype wire
