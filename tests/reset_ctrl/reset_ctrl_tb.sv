// Unit test of reset_ctrl: release order, soft resets, the core datapath reset, chip-only line resets, a stopped line clock, test bypass
`timescale 1ns/1ps
`default_nettype none

module reset_ctrl_tb;

  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       core_clk = 1'b0;
  logic       rp3_rx_clk = 1'b0;
  logic       cpri_tx_clk = 1'b0;
  logic       cpri_rx_clk = 1'b0;
  logic       rp3_tx_clk = 1'b0;
  logic [4:0] soft_reset = 5'h00;
  logic       core_rst_n;
  logic       core_path_rst_n;
  logic       rp3_rx_rst_n;
  logic       cpri_tx_rst_n;
  logic       cpri_rx_rst_n;
  logic       rp3_tx_rst_n;
  logic       rp3_rx_chip_rst_n;
  logic       cpri_tx_chip_rst_n;
  logic       cpri_rx_chip_rst_n;
  logic       rp3_tx_chip_rst_n;
  logic [3:0] fifo_line_rst_n;
  logic [3:0] fifo_core_rst_n;
  logic [3:0] line_stopped = 4'h0;
  int         errors = 0;

  reset_ctrl dut (.*);

  always #3.6169 core_clk = !core_clk;
  initial begin #1.1; forever #6.5104 rp3_rx_clk = !rp3_rx_clk || line_stopped[0]; end
  initial begin #2.3; forever #8.1380 cpri_tx_clk = !cpri_tx_clk || line_stopped[1]; end
  initial begin #5.9; forever #8.1380 cpri_rx_clk = !cpri_rx_clk || line_stopped[2]; end
  initial begin #0.4; forever #6.5104 rp3_tx_clk = !rp3_tx_clk || line_stopped[3]; end

  logic [3:0] line_clk;
  logic [3:0] line_rst_n;
  assign line_clk = {rp3_tx_clk, cpri_rx_clk, cpri_tx_clk, rp3_rx_clk};
  assign line_rst_n = {rp3_tx_rst_n, cpri_rx_rst_n, cpri_tx_rst_n, rp3_rx_rst_n};

  // chip-only resets: asserted with rst_n, never by a soft reset
  logic [3:0] chip_rst_n;
  assign chip_rst_n = {rp3_tx_chip_rst_n, cpri_rx_chip_rst_n, cpri_tx_chip_rst_n, rp3_rx_chip_rst_n};

  always @(negedge chip_rst_n[0] or negedge chip_rst_n[1] or negedge chip_rst_n[2] or negedge chip_rst_n[3]) begin
    #0.01;
    if (rst_n) begin
      $display("chip-only line reset %b asserted while rst_n is high", chip_rst_n);
      errors++;
    end
  end

  // Release after exactly two edges of the domain's own clock
  int core_edges;
  int line_edges [4];

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) core_edges <= 0;
    else core_edges <= core_edges + 1;
  end

  always @(posedge core_rst_n) begin
    if (!test_mode && core_edges != 2) begin
      $display("core_rst_n released after %0d core edges", core_edges);
      errors++;
    end
  end

  // The core datapath leaves reset at the second core edge after rst_n rises or CORE clears.
  int core_path_edges;

  always @(posedge core_clk or negedge rst_n or posedge soft_reset[4]) begin
    if (!rst_n || soft_reset[4]) core_path_edges <= 0;
    else core_path_edges <= core_path_edges + 1;
  end

  always @(posedge core_path_rst_n) begin
    if (!test_mode && core_path_edges != 2) begin
      $display("core_path_rst_n released after %0d core edges", core_path_edges);
      errors++;
    end
  end

  always @(negedge core_rst_n) begin
    #0.01;
    if (rst_n) begin
      $display("core_rst_n asserted while rst_n is high");
      errors++;
    end
  end

  for (genvar line = 0; line < 4; line++) begin : g_line
    always @(posedge line_clk[line] or negedge rst_n or posedge soft_reset[line]) begin
      if (!rst_n || soft_reset[line]) line_edges[line] <= 0;
      else line_edges[line] <= line_edges[line] + 1;
    end

    int fifo_line_edges;

    always @(posedge line_clk[line] or negedge rst_n or posedge soft_reset[line] or posedge soft_reset[4]) begin
      if (!rst_n || soft_reset[line] || soft_reset[4]) fifo_line_edges <= 0;
      else fifo_line_edges <= fifo_line_edges + 1;
    end

    always @(posedge fifo_line_rst_n[line]) begin
      if (!test_mode && fifo_line_edges != 2) begin
        $display("FIFO line reset %0d released after %0d line edges", line, fifo_line_edges);
        errors++;
      end
    end

    always @(posedge fifo_core_rst_n[line]) begin
      if (!test_mode && (!fifo_line_rst_n[line] || !core_path_rst_n)) begin
        $display("FIFO core reset %0d released before its line side or the core datapath", line);
        errors++;
      end
    end

    always @(posedge line_rst_n[line]) begin
      if (!test_mode && line_edges[line] != 2) begin
        $display("line %0d reset released after %0d line edges", line, line_edges[line]);
        errors++;
      end
    end

    always @(posedge fifo_core_rst_n[line]) begin
      if (!test_mode && !line_rst_n[line]) begin
        $display("FIFO core reset %0d released before its line domain", line);
        errors++;
      end
    end
  end

  task automatic expect_levels(input logic core, input logic [3:0] line, input logic [3:0] fifo, input string when);
    if (core_rst_n !== core || line_rst_n !== line || fifo_core_rst_n !== fifo) begin
      $display("%s: core %b line %b fifo %b, expected %b %b %b", when, core_rst_n, line_rst_n, fifo_core_rst_n,
               core, line, fifo);
      errors++;
    end
  endtask

  task automatic expect_path(input logic path, input logic [3:0] fifo_line, input string when);
    if (core_path_rst_n !== path || fifo_line_rst_n !== fifo_line) begin
      $display("%s: core path %b FIFO line sides %b, expected %b %b", when, core_path_rst_n, fifo_line_rst_n,
               path, fifo_line);
      errors++;
    end
  endtask

  task automatic set_soft_reset(input logic [4:0] value);
    @(posedge core_clk);
    #0.3;
    soft_reset = value;
  endtask

  initial begin
    #0.5;
    expect_levels(1'b0, 4'h0, 4'h0, "in reset");
    #40.3;
    rst_n = 1'b1;
    #1;
    expect_levels(1'b0, 4'h0, 4'h0, "just after rst_n rises");
    #200;
    expect_levels(1'b1, 4'hF, 4'hF, "200 ns after rst_n rises");
    if (chip_rst_n !== 4'hF) begin
      $display("chip-only line resets %b 200 ns after rst_n rises", chip_rst_n);
      errors++;
    end

    // Soft reset of cpri_tx: its line and FIFO side only
    set_soft_reset(5'b00010);
    #0.2;
    expect_levels(1'b1, 4'b1101, 4'hF, "at a soft reset");
    expect_path(1'b1, 4'b1101, "at a soft reset");
    #16;
    expect_levels(1'b1, 4'b1101, 4'b1101, "two core cycles into a soft reset");
    #300;
    set_soft_reset(5'b00000);
    #1;
    expect_levels(1'b1, 4'b1101, 4'b1101, "just after a soft reset ends");
    #200;
    expect_levels(1'b1, 4'hF, 4'hF, "200 ns after a soft reset");

    // Soft reset of rp3_rx released while its clock is stopped
    set_soft_reset(5'b00001);
    #50;
    line_stopped[0] = 1'b1;
    #50;
    set_soft_reset(5'b00000);
    #500;
    expect_levels(1'b1, 4'b1110, 4'b1110, "line clock stopped");
    line_stopped[0] = 1'b0;
    #300;
    expect_levels(1'b1, 4'hF, 4'hF, "line clock running again");

    // Core datapath reset: every FIFO empties on both sides, the transmit FIFOs' line sides at
    // their next clock edges, the line domains and the chip-only resets stay released
    set_soft_reset(5'b10000);
    #0.2;
    expect_levels(1'b1, 4'hF, 4'h0, "at a core reset");
    expect_path(1'b0, 4'b1010, "at a core reset");
    if (chip_rst_n !== 4'hF) begin
      $display("chip-only line resets %b at a core reset", chip_rst_n);
      errors++;
    end
    #40;
    expect_path(1'b0, 4'h0, "40 ns into a core reset");
    #260;
    set_soft_reset(5'b00000);
    #1;
    expect_path(1'b0, 4'h0, "just after a core reset ends");
    #200;
    expect_levels(1'b1, 4'hF, 4'hF, "200 ns after a core reset");
    expect_path(1'b1, 4'hF, "200 ns after a core reset");

    // Core reset released while cpri_rx is still in its own reset
    set_soft_reset(5'b10100);
    #300;
    set_soft_reset(5'b00100);
    #200;
    expect_levels(1'b1, 4'b1011, 4'b1011, "core released, cpri_rx still held");
    expect_path(1'b1, 4'b1011, "core released, cpri_rx still held");
    set_soft_reset(5'b00000);
    #200;
    expect_levels(1'b1, 4'hF, 4'hF, "after both resets");
    expect_path(1'b1, 4'hF, "after both resets");

    // Soft reset of cpri_rx: the domain takes it at its own clock edges, its FIFO line side at once
    set_soft_reset(5'b00100);
    #0.2;
    expect_levels(1'b1, 4'hF, 4'hF, "at a receive soft reset");
    expect_path(1'b1, 4'b1011, "at a receive soft reset");
    #40;
    expect_levels(1'b1, 4'b1011, 4'b1011, "40 ns into a receive soft reset");
    set_soft_reset(5'b00000);
    #200;
    expect_levels(1'b1, 4'hF, 4'hF, "after a receive soft reset");

    // The same with its clock stopped: asserted eight core cycles after the bit
    line_stopped[2] = 1'b1;
    #50;
    set_soft_reset(5'b00100);
    #20;
    expect_levels(1'b1, 4'hF, 4'b1011, "20 ns into a receive soft reset, clock stopped");
    #50;
    expect_levels(1'b1, 4'b1011, 4'b1011, "70 ns into a receive soft reset, clock stopped");
    set_soft_reset(5'b00000);
    #50;
    line_stopped[2] = 1'b0;
    #200;
    expect_levels(1'b1, 4'hF, 4'hF, "after a receive soft reset with its clock stopped");

    // Chip reset in mid-run
    #3.3;
    rst_n = 1'b0;
    #0.2;
    expect_levels(1'b0, 4'h0, 4'h0, "at a chip reset");
    expect_path(1'b0, 4'h0, "at a chip reset");
    if (chip_rst_n !== 4'h0) begin
      $display("chip-only line resets %b at a chip reset", chip_rst_n);
      errors++;
    end
    #50;
    rst_n = 1'b1;
    #200;
    expect_levels(1'b1, 4'hF, 4'hF, "after a chip reset");

    // Test mode follows rst_n and ignores soft resets
    test_mode = 1'b1;
    set_soft_reset(5'b11111);
    #100;
    expect_levels(1'b1, 4'hF, 4'hF, "test mode with soft resets");
    expect_path(1'b1, 4'hF, "test mode with soft resets");
    rst_n = 1'b0;
    #0.2;
    expect_levels(1'b0, 4'h0, 4'h0, "test mode, rst_n low");
    expect_path(1'b0, 4'h0, "test mode, rst_n low");
    #20;
    rst_n = 1'b1;
    #0.2;
    expect_levels(1'b1, 4'hF, 4'hF, "test mode, rst_n high");

    if (errors == 0) begin
      $display("reset_ctrl_tb PASS");
    end else begin
      $display("reset_ctrl_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

`default_nettype wire
