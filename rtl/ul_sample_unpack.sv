`default_nettype none

// Uplink basic frames from the crossing FIFO to the four sample FIFOs, at the frame's W
module ul_sample_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_empty,
  input  logic [135:0] fifo_data,
  output logic         fifo_pop,
  input  logic         sample_busy,
  input  logic [3:0]   cfg_carrier_enable,
  output logic [3:0]   sample_wr_en,
  output logic [7:0]   sample_wr_addr,
  output logic [127:0] sample_wr_data
);

  // The unpacker runs on the free clock, so basic frames are stored while UL_ENABLE is low too.
  // A basic frame is popped as soon as the crossing FIFO shows it, so it leaves the FIFO before
  // a receiver's soft reset can empty it. Its write goes out in the next cycle in which no sample
  // FIFO is read or swept, none will be in the one after, and every staging queue holds at most
  // two writes, so the four zero writes of a read or sweep find at most two queued. Until then the
  // frame waits in the write register, for up to 13 cycles, well within the 36 cycles between
  // two basic frames.
  logic pop;
  logic held;
  logic write;

  assign pop      = !fifo_empty && !held;
  assign write    = (pop || held) && !sample_busy;
  assign fifo_pop = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held         <= 1'b0;
      sample_wr_en <= 4'd0;
    end else begin
      held         <= (pop || held) && sample_busy;
      sample_wr_en <= {4{write}} & cfg_carrier_enable;
    end
  end

  // 15-bit I and Q become 16 bits with a zero below. Until the sample is read,
  // the LSB of I holds the parity of its HFN, so that the builder can tell a
  // sample of this hyperframe from one left over from the last.
  always_ff @(posedge clk) begin
    if (pop) begin
      sample_wr_addr <= fifo_data[127:120];
      for (int carrier = 0; carrier < 4; carrier++) begin
        sample_wr_data[32 * carrier +: 32] <= {fifo_data[119 - 30 * carrier -: 15], fifo_data[128],
                                               fifo_data[104 - 30 * carrier -: 15], 1'b0};
      end
    end
  end

endmodule

`default_nettype wire
