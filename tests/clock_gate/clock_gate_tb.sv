// Unit test of clock_gate on the kit cell model
`timescale 1ns/1ps
`default_nettype none

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   errors = 0;
  int   expected_pulses = 0;
  int   pulses = 0;

  clock_gate dut (.*);

  always #3.6169 clk = !clk;

  always @(posedge clk) begin
    if (enable || test_enable) begin
      expected_pulses++;
    end
  end

  // The gated clock may only follow an edge of the clock
  realtime clk_rise_time;
  realtime clk_fall_time;

  always @(posedge clk) clk_rise_time = $realtime;
  always @(negedge clk) clk_fall_time = $realtime;

  always @(posedge gated_clk) begin
    pulses++;
    #0;
    if (!clk || $realtime != clk_rise_time) begin
      $display("gated clock rose apart from a clock rise at %0t", $time);
      errors++;
    end
  end

  always @(negedge gated_clk) begin
    #0;
    if (clk || $realtime != clk_fall_time) begin
      $display("gated clock fell apart from a clock fall at %0t", $time);
      errors++;
    end
  end

  // Enables change at random points of both clock phases, clear of the edges
  initial begin
    logic [31:0] state;
    real         offset;
    state = 32'h1357_9BDF;
    repeat (4000) begin
      state = state * 32'd1664525 + 32'd1013904223;
      offset = 0.2 + 6.8 * $itor(state[31:24]) / 256.0;
      if (offset > 3.5 && offset < 3.75) begin
        offset = 3.8;
      end
      @(posedge clk);
      #(offset);
      if (state[3:0] < 4'd7) enable = !enable;
      if (state[7:4] == 4'd0) test_enable = !test_enable;
    end
    #20;
    if (pulses != expected_pulses) begin
      $display("%0d gated pulses, expected %0d", pulses, expected_pulses);
      errors++;
    end
    $display("%0d gated pulses", pulses);
    if (errors == 0) begin
      $display("clock_gate_tb PASS");
    end else begin
      $display("clock_gate_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

`default_nettype wire
