`default_nettype none

// Downlink basic-frame builder. Each request from the CPRI transmitter reads the four
// sample FIFOs at the requested W, provided the scheduler is locked and the request is two
// frames ahead of the scheduler's own position, rounds the samples to 15 bits and writes
// one word to the transmit crossing FIFO. Every request gives a word with the same fixed
// latency. Where nothing was read the word has zero I/Q and a tag that names no position.
// In the last cycle of each basic frame's read window the builder also sweeps the entry of
// that window, read or not, so that no sample outlives its basic frame.
module dl_frame_builder (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         path_enable,
  input  logic         req_toggle,
  input  logic [15:0]  req_pos,
  input  logic [15:0]  sched_dl_pos,
  input  logic [5:0]   sched_dl_cycle,
  input  logic         sched_dl_locked,
  input  logic [3:0]   cfg_carrier_enable,
  output logic         fifo_rd_en,
  output logic [7:0]   fifo_rd_addr,
  output logic         fifo_sweep,
  input  logic [3:0]   fifo_rd_valid,
  input  logic [127:0] fifo_rd_data,
  output logic         tx_wr_en,
  output logic [135:0] tx_wr_data,
  input  logic         tx_full
);

  localparam logic [7:0] LAST_HFN = 8'd149;
  localparam logic [15:0] NO_POSITION = 16'hFFFF;

  function automatic logic [14:0] round_sample(input logic [15:0] sample);
    if (sample == 16'h7FFF) begin
      return 15'h3FFF;
    end
    return sample[15:1] + {14'd0, sample[0]};
  endfunction

  // request strobe
  // The detector takes the synchronized level as it is for three cycles after reset, because a
  // core reset leaves the transmitter's toggle where it was. It runs on the free clock so that
  // a request made while DL_ENABLE is low is seen then and dropped, rather than appearing when
  // the clock returns beside the next one.
  logic       request_sync;
  logic       request_seen;
  logic [1:0] settle_count;
  logic       strobe;
  logic       take;

  sync_2ff u_request_sync (
    .clk  (free_clk),
    .rst_n(rst_n),
    .d    (req_toggle),
    .q    (request_sync)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      request_seen <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      request_seen <= request_sync;
    end
  end

  assign strobe = settle_count == 2'd3 && request_sync != request_seen;
  assign take = strobe && path_enable;

  // expected request
  // The scheduler position plus two is registered, so the compare in the strobe cycle is a
  // plain equality. Requests land near the middle of a basic frame, so the one cycle of
  // lag at the frame boundary never matters. These registers run on the free clock, because
  // the sweep follows the scheduler while DL_ENABLE is low too.
  logic [15:0] expected_pos;
  logic        locked;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_pos <= 16'd0;
      locked <= 1'b0;
    end else begin
      locked <= sched_dl_locked;
      if (sched_dl_pos[7:1] == 7'h7F) begin
        expected_pos[15:8] <= (sched_dl_pos[15:8] == LAST_HFN) ? 8'd0 : sched_dl_pos[15:8] + 8'd1;
      end else begin
        expected_pos[15:8] <= sched_dl_pos[15:8];
      end
      expected_pos[7:0] <= sched_dl_pos[7:0] + 8'd2;
    end
  end

  // sample FIFO read, cycle 0
  // req_pos is held by the transmitter from four of its cycles before the toggle, so it is
  // taken here in the strobe cycle without a register of its own.
  // A read names the same entry through either, since its tag equals expected_pos.
  assign fifo_rd_en = take && locked && (req_pos == expected_pos);
  assign fifo_rd_addr = expected_pos[7:0];

  // entry sweep
  // The window of entry W + 2 ends in cycle 0 of basic frame W + 1, the last cycle in which
  // expected_pos still holds W + 2. The sweep zeroes it there like a read whose data nobody uses.
  // It is registered from cycle 35 of the basic frame before, so that its long wires to the
  // FIFOs start at a flop; the count runs 34, 35, 0 after a load, so only a load in cycle 35
  // gives a sweep in a cycle other than 0, of the entry that expected_pos then names.
  logic sweep_q;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= 1'b0;
    end else begin
      sweep_q <= sched_dl_locked && sched_dl_cycle == 6'd35;
    end
  end

  assign fifo_sweep = sweep_q;

  // pipeline control, cycles 1 to 4
  // A request that is not served gets NO_POSITION (HFN 255) as its tag, so the transmitter
  // discards the word. With its own tag, the answer to a request made under the old timing
  // can match a frame after a move of two frames back and displace the real answer behind it.
  // The tag is replaced in cycle 1 to keep the compare off the crossing path into word_pos.
  // These flops run on the free clock and drop every word in flight in a cycle with DL_ENABLE
  // low, because the rounding flop misses that edge. A word that is written therefore had the
  // path clock in each of its cycles, and nothing is left in the pipeline after a pause.
  logic [4:1]  stage_valid;
  logic [3:1]  stage_read;
  logic [15:0] word_pos;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      stage_read <= 3'd0;
      word_pos <= 16'd0;
    end else begin
      stage_valid <= path_enable ? {stage_valid[3:1], take} : 4'd0;
      stage_read <= {stage_read[2:1], fifo_rd_en};
      // W comes from expected_pos, like the FIFO address: a served tag equals it, and an unserved
      // one is replaced in cycle 1 before it is written.
      if (take) begin
        word_pos <= {req_pos[15:8], expected_pos[7:0]};
      end else if (stage_valid[1] && !stage_read[1]) begin
        word_pos <= NO_POSITION;
      end
    end
  end

  // carrier bits held over the read
  // A carrier's bit stops its FIFO's clock, which freezes rd_valid and rd_data, and a FIFO
  // that starts again shifts out a read it took before the stop. Its data is used only when
  // the bit was set in cycles 0 to 3, so that the word returned is this read's.
  logic [3:0] carrier_on1;
  logic [3:0] carrier_on2;
  logic [3:0] carrier_on3;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_on1 <= 4'd0;
      carrier_on2 <= 4'd0;
      carrier_on3 <= 4'd0;
    end else begin
      carrier_on1 <= cfg_carrier_enable;
      carrier_on2 <= carrier_on1 & cfg_carrier_enable;
      carrier_on3 <= carrier_on2 & cfg_carrier_enable;
    end
  end

  // rounding, cycle 3 into the flop of cycle 4
  logic [119:0] rounded_iq;

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (stage_read[3] && fifo_rd_valid[carrier] && cfg_carrier_enable[carrier] && carrier_on3[carrier]) begin
        rounded_iq[119 - 30 * carrier -: 30] <= {round_sample(fifo_rd_data[32 * carrier + 16 +: 16]),
                                                 round_sample(fifo_rd_data[32 * carrier +: 16])};
      end else begin
        rounded_iq[119 - 30 * carrier -: 30] <= 30'd0;
      end
    end
  end

  // transmit FIFO write, stored at the edge that ends cycle 4
  assign tx_wr_en = stage_valid[4] && !tx_full;
  assign tx_wr_data = {word_pos, rounded_iq};

  // Requests come 36 cycles apart, so one word_pos register serves the whole pipeline.
  // The write must follow its strobe by exactly five edges: the core read path latency is
  // fixed for CPRI delay calibration and the specification allows at most 8 cycles.
  // A strobe taken with the path on in all of its cycles must reach the transmit FIFO.
  always_ff @(posedge free_clk) begin
    if (rst_n && $past(rst_n, 5)) begin
      assert (!strobe || (stage_valid == 4'd0))
        else $error("request strobe while the previous word is in the pipeline");
      assert (!tx_wr_en || $past(take, 4))
        else $error("transmit FIFO write not five cycles after its strobe");
      assert (!($past(take, 4) && $past(path_enable, 3) && $past(path_enable, 2) && $past(path_enable, 1))
              || tx_wr_en || tx_full)
        else $error("request strobe without its transmit FIFO write");
    end
  end

endmodule

`default_nettype wire
