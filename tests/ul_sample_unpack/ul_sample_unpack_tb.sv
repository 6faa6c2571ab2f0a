`default_nettype none

// Unit test of ul_sample_unpack: a basic frame leaves the crossing FIFO in the first cycle in which
// the FIFO shows it, so a receiver's soft reset three cycles later cannot empty it (Bonobo-IWF
// interface, Reset timing), and its write comes in the first cycle after one in which the sample
// FIFOs are free (sample_busy low), in order and once. Frames come 36 cycles apart, as at the line
// rate, and sample_busy is high in random runs of up to 13 cycles.
module ul_sample_unpack_tb;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fifo_empty = 1'b1;
  logic [135:0] fifo_data = '0;
  logic         fifo_pop;
  logic         sample_busy = 1'b0;
  logic [3:0]   cfg_carrier_enable = 4'hF;
  logic [3:0]   sample_wr_en;
  logic [7:0]   sample_wr_addr;
  logic [127:0] sample_wr_data;

  ul_sample_unpack dut (.*);

  always #3.6169 clk = ~clk;

  int errors = 0;
  int frames_in = 0;
  int frames_out = 0;
  int pops = 0;
  logic [135:0] sent [$];
  logic [135:0] popped [$];
  bit busy_before = 1'b0;
  bit held_model = 1'b0;

  function automatic logic [127:0] unpacked(logic [135:0] word);
    logic [127:0] data;
    for (int carrier = 0; carrier < 4; carrier++)
      data[32 * carrier +: 32] = {word[119 - 30 * carrier -: 15], word[128], word[104 - 30 * carrier -: 15], 1'b0};
    return data;
  endfunction

  // checks at each rising edge, on the values that the edge samples
  always @(posedge clk) begin
    if (rst_n) begin
      if (!fifo_empty && !held_model && !fifo_pop) begin
        $display("ERROR at %0t: the FIFO shows a frame and none is held, but the unpacker does not pop it", $time);
        errors++;
      end
      if (fifo_pop && fifo_empty) begin
        $display("ERROR at %0t: pop from an empty FIFO", $time);
        errors++;
      end
      if (sample_wr_en != 4'd0) begin
        if (busy_before) begin
          $display("ERROR at %0t: sample write in the cycle after one with sample_busy high", $time);
          errors++;
        end
        if (popped.size() == 0) begin
          $display("ERROR at %0t: sample write with no frame popped", $time);
          errors++;
        end else begin
          logic [135:0] word;
          word = popped.pop_front();
          frames_out++;
          if (sample_wr_en != cfg_carrier_enable || sample_wr_addr != word[127:120] || sample_wr_data != unpacked(word)) begin
            $display("ERROR at %0t: write %b %02x %h, expected %b %02x %h", $time, sample_wr_en, sample_wr_addr,
                     sample_wr_data, cfg_carrier_enable, word[127:120], unpacked(word));
            errors++;
          end
        end
      end
      if (fifo_pop) begin
        popped.push_back(fifo_data);
        pops++;
      end
      // the model's hold: a popped or held frame waits while the sample FIFOs are busy
      held_model <= (fifo_pop || held_model) && sample_busy;
      busy_before <= sample_busy;
    end
  end

  // the crossing FIFO: a new frame every 36 cycles, the oldest shown, taken at the edge that pops it
  logic [135:0] queue [$];

  always @(posedge clk) begin
    if (rst_n && fifo_pop)
      void'(queue.pop_front());
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int f = 0; f < 400; f++) begin
      for (int c = 0; c < 36; c++) begin
        @(negedge clk);
        if (c == 0) begin
          queue.push_back({8'($urandom), 8'(f), 120'({$urandom, $urandom, $urandom, $urandom})});
          frames_in++;
        end
        fifo_empty = queue.size() == 0;
        fifo_data = (queue.size() > 0) ? queue[0] : 136'h0;
      end
    end
    repeat (40) @(negedge clk);
    fifo_empty = queue.size() == 0;
    repeat (40) @(negedge clk);
    if (frames_out != frames_in || pops != frames_in) begin
      $display("ERROR: %0d frames shown, %0d popped, %0d written", frames_in, pops, frames_out);
      errors++;
    end
    if (errors == 0)
      $display("ul_sample_unpack_tb PASS: %0d frames", frames_in);
    else
      $display("ul_sample_unpack_tb FAIL: %0d errors", errors);
    $finish;
  end

  // sample_busy in runs of 1 to 13 cycles, with free gaps of 1 to 20 cycles
  initial begin
    @(posedge rst_n);
    forever begin
      repeat ($urandom_range(1, 20)) @(negedge clk);
      sample_busy = 1'b1;
      repeat ($urandom_range(1, 13)) @(negedge clk);
      sample_busy = 1'b0;
    end
  end

endmodule

`default_nettype wire
