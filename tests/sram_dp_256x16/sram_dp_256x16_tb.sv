// Unit test of the two SRAM wrappers on the kit's functional models
`timescale 1ns/1ps
`default_nettype none

module sram_dp_256x16_tb;

  logic        a_clk = 1'b0;
  logic        a_enable = 1'b0;
  logic        a_write = 1'b0;
  logic        a_read = 1'b0;
  logic [7:0]  a_addr = '0;
  logic [15:0] a_wdata = '0;
  logic [15:0] a_rdata;
  logic        b_clk = 1'b0;
  logic        b_enable = 1'b0;
  logic        b_write = 1'b0;
  logic        b_read = 1'b0;
  logic [7:0]  b_addr = '0;
  logic [15:0] b_wdata = '0;
  logic [15:0] b_rdata;
  logic        sp_enable = 1'b0;
  logic        sp_write = 1'b0;
  logic        sp_read = 1'b0;
  logic [7:0]  sp_addr = '0;
  logic [31:0] sp_wdata = '0;
  logic [31:0] sp_rdata;
  int          errors = 0;

  sram_dp_256x16 u_dp (.*);

  sram_sp_256x32 u_sp (
    .clk  (a_clk),
    .enable(sp_enable),
    .write(sp_write),
    .read (sp_read),
    .addr (sp_addr),
    .wdata(sp_wdata),
    .rdata(sp_rdata)
  );

  always #3.6169 a_clk = !a_clk;
  initial begin #1.7; forever #8.1380 b_clk = !b_clk; end

  function automatic logic [15:0] pattern(input logic [7:0] addr);
    return {addr ^ 8'h5A, ~addr};
  endfunction

  initial begin
    // Port A writes the two-port macro, the single-port one is written alongside
    for (int addr = 0; addr < 256; addr++) begin
      @(posedge a_clk);
      #0.5;
      a_enable = 1'b1;
      a_write = 1'b1;
      a_addr = 8'(addr);
      a_wdata = pattern(8'(addr));
      sp_enable = 1'b1;
      sp_write = 1'b1;
      sp_addr = 8'(addr);
      sp_wdata = {pattern(8'(addr)), ~pattern(8'(addr))};
    end
    @(posedge a_clk);
    #0.5;
    a_enable = 1'b0;
    a_write = 1'b0;
    sp_write = 1'b0;

    // Port B reads in its own clock; data follows the capturing edge
    for (int addr = 255; addr >= 0; addr -= 7) begin
      @(posedge b_clk);
      #0.5;
      b_enable = 1'b1;
      b_read = 1'b1;
      b_addr = 8'(addr);
      @(posedge b_clk);
      #0.5;
      b_enable = 1'b0;
      b_read = 1'b0;
      if (b_rdata !== pattern(8'(addr))) begin
        $display("port B read %04h at %0d, expected %04h", b_rdata, addr, pattern(8'(addr)));
        errors++;
      end
    end

    // Single-port reads
    for (int addr = 3; addr < 256; addr += 11) begin
      @(posedge a_clk);
      #0.5;
      sp_read = 1'b1;
      sp_addr = 8'(addr);
      @(posedge a_clk);
      #0.5;
      sp_read = 1'b0;
      if (sp_rdata !== {pattern(8'(addr)), ~pattern(8'(addr))}) begin
        $display("single-port read %08h at %0d", sp_rdata, addr);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("sram_dp_256x16_tb PASS");
    end else begin
      $display("sram_dp_256x16_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

`default_nettype wire
