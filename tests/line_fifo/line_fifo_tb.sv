// Standalone test of line_fifo at several depths and clock ratios
`timescale 1ns/1ps
`default_nettype none

module line_fifo_check #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 24,
  parameter int WORDS = 3000
) (
  input  logic wr_clk,
  input  logic rd_clk,
  input  logic wr_rst_n,
  input  logic rd_rst_n,
  input  int   write_percent,
  input  int   read_percent,
  input  int   seed,
  output logic done,
  output int   errors
);

  localparam int GRAY_WIDTH = $clog2(2 * DEPTH);

  logic             wr_en;
  logic [WIDTH-1:0] wr_data;
  logic             wr_full;
  logic             rd_en;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;

  line_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) dut (
    .wr_clk  (wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_en   (wr_en),
    .wr_data (wr_data),
    .wr_full (wr_full),
    .rd_clk  (rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_en   (rd_en),
    .rd_data (rd_data),
    .rd_empty(rd_empty)
  );

  // Random source
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0]      wr_random;
  logic [31:0]      rd_random;
  logic             want_write;
  logic             want_read;
  logic [WIDTH-1:0] expected [$];
  int               writes;
  int               reads;
  int               max_fill;
  int               full_cycles;
  int               empty_cycles;
  int               wr_gray_changes;
  int               rd_gray_changes;
  int               wr_wraps;
  logic [GRAY_WIDTH-1:0] wr_gray_last;
  logic [GRAY_WIDTH-1:0] rd_gray_last;
  logic [GRAY_WIDTH-1:0] gray_reset;

  assign wr_en = want_write && !wr_full && writes < WORDS;
  assign rd_en = want_read && !rd_empty;
  assign done = reads == WORDS;

  initial begin
    errors = 0;
    writes = 0;
    reads = 0;
    max_fill = 0;
    full_cycles = 0;
    empty_cycles = 0;
    wr_gray_changes = 0;
    rd_gray_changes = 0;
    wr_wraps = 0;
    want_write = 1'b0;
    want_read = 1'b0;
    wr_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ DEPTH;
    rd_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B) ^ DEPTH;
    wr_data = '0;
  end

  // Writer and its pointer
  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (wr_en) begin
        expected.push_back(wr_data);
        writes++;
        if (writes - reads > DEPTH) begin
          $display("DEPTH %0d: overflow, %0d words in a FIFO of %0d at %0t", DEPTH, writes - reads, DEPTH, $time);
          errors++;
        end
        if (writes - reads > max_fill) begin
          max_fill = writes - reads;
        end
        wr_data <= WIDTH'(xorshift(wr_random ^ 32'h5A5A_0000));
      end
      if (wr_full) begin
        full_cycles++;
      end
      if (dut.wr_gray_q != wr_gray_last) begin
        wr_gray_changes++;
        if ($countones(dut.wr_gray_q ^ wr_gray_last) != 1) begin
          $display("DEPTH %0d: write Gray pointer %b -> %b changes %0d bits at %0t", DEPTH, wr_gray_last,
                   dut.wr_gray_q, $countones(dut.wr_gray_q ^ wr_gray_last), $time);
          errors++;
        end
        if (dut.wr_gray_q == gray_reset) begin
          wr_wraps++;
        end
      end
      wr_gray_last = dut.wr_gray_q;
      wr_random = xorshift(wr_random);
      want_write <= (wr_random % 100) < 32'(write_percent);
    end else begin
      gray_reset = dut.wr_gray_q;
      wr_gray_last = dut.wr_gray_q;
    end
  end

  // Reader and its pointer
  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      if (rd_en) begin
        if (expected.size() == 0) begin
          $display("DEPTH %0d: underflow, read from an empty FIFO at %0t", DEPTH, $time);
          errors++;
        end else begin
          if (rd_data !== expected[0]) begin
            $display("DEPTH %0d: word %0d read %h, expected %h at %0t", DEPTH, reads, rd_data, expected[0], $time);
            errors++;
          end
          void'(expected.pop_front());
        end
        reads++;
      end
      if (rd_empty) begin
        empty_cycles++;
      end
      if (dut.rd_gray_q != rd_gray_last) begin
        rd_gray_changes++;
        if ($countones(dut.rd_gray_q ^ rd_gray_last) != 1) begin
          $display("DEPTH %0d: read Gray pointer %b -> %b changes %0d bits at %0t", DEPTH, rd_gray_last,
                   dut.rd_gray_q, $countones(dut.rd_gray_q ^ rd_gray_last), $time);
          errors++;
        end
      end
      rd_gray_last = dut.rd_gray_q;
      rd_random = xorshift(rd_random);
      want_read <= (rd_random % 100) < 32'(read_percent);
    end else begin
      rd_gray_last = dut.rd_gray_q;
    end
  end

  // Summary
  task automatic report();
    if (writes != WORDS || reads != WORDS) begin
      $display("DEPTH %0d: only %0d words written and %0d read of %0d", DEPTH, writes, reads, WORDS);
      errors++;
    end
    if (max_fill != DEPTH) begin
      $display("DEPTH %0d: the FIFO never held more than %0d words", DEPTH, max_fill);
      errors++;
    end
    if (wr_gray_changes != writes || rd_gray_changes != reads) begin
      $display("DEPTH %0d: %0d write and %0d read pointer changes for %0d words", DEPTH, wr_gray_changes,
               rd_gray_changes, WORDS);
      errors++;
    end
    if (wr_wraps < 2) begin
      $display("DEPTH %0d: the write pointer wrapped only %0d times", DEPTH, wr_wraps);
      errors++;
    end
    $display("DEPTH %2d: %0d words, fill up to %0d, %0d full and %0d empty cycles, %0d wraps, %0d errors", DEPTH,
             reads, max_fill, full_cycles, empty_cycles, wr_wraps, errors);
  endtask

endmodule

module line_fifo_tb;

  real wr_period_ns;
  real rd_period_ns;
  real jitter_ns;
  int  seed;
  int  write_percent;
  int  read_percent;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;

  logic [4:0] done;
  int         errors [5];

  initial begin
    if (!$value$plusargs("wr_period_ns=%f", wr_period_ns)) wr_period_ns = 13.0208;
    if (!$value$plusargs("rd_period_ns=%f", rd_period_ns)) rd_period_ns = 7.2338;
    if (!$value$plusargs("jitter_ns=%f", jitter_ns)) jitter_ns = 0.02;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    write_percent = 100;
    read_percent = 100;
  end

  // Clocks with a little jitter on every half period
  initial begin
    int unsigned random_state;
    random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    #(0.31);
    forever begin
      random_state = random_state * 32'd1664525 + 32'd1013904223;
      #(wr_period_ns / 2.0 + jitter_ns * ($itor(random_state[31:16]) / 32768.0 - 1.0));
      wr_clk = !wr_clk;
    end
  end

  initial begin
    int unsigned random_state;
    random_state = 32'(seed) * 32'd40503 + 32'd7;
    #(1.17);
    forever begin
      random_state = random_state * 32'd1664525 + 32'd1013904223;
      #(rd_period_ns / 2.0 + jitter_ns * ($itor(random_state[31:16]) / 32768.0 - 1.0));
      rd_clk = !rd_clk;
    end
  end

  // Resets released apart
  initial begin
    #(40.0);
    @(posedge wr_clk);
    wr_rst_n = 1'b1;
    #(23.0);
    @(posedge rd_clk);
    rd_rst_n = 1'b1;
  end

  // Enable phases: streaming, writer stalled, reader stalled, random mixes
  initial begin
    int write_table [8] = '{100, 100, 50, 0, 30, 90, 100, 15};
    int read_table [8] = '{100, 0, 50, 100, 90, 30, 25, 15};
    int phase;
    phase = 0;
    forever begin
      write_percent = write_table[phase % 8];
      read_percent = read_table[phase % 8];
      phase++;
      #(3000.0);
    end
  end

  line_fifo_check #(.DEPTH(10)) u_depth10 (
    .wr_clk, .rd_clk, .wr_rst_n, .rd_rst_n, .write_percent, .read_percent, .seed,
    .done(done[0]), .errors(errors[0]));
  line_fifo_check #(.DEPTH(5)) u_depth5 (
    .wr_clk, .rd_clk, .wr_rst_n, .rd_rst_n, .write_percent, .read_percent, .seed,
    .done(done[1]), .errors(errors[1]));
  line_fifo_check #(.DEPTH(8)) u_depth8 (
    .wr_clk, .rd_clk, .wr_rst_n, .rd_rst_n, .write_percent, .read_percent, .seed,
    .done(done[2]), .errors(errors[2]));
  line_fifo_check #(.DEPTH(4)) u_depth4 (
    .wr_clk, .rd_clk, .wr_rst_n, .rd_rst_n, .write_percent, .read_percent, .seed,
    .done(done[3]), .errors(errors[3]));
  line_fifo_check #(.DEPTH(16)) u_depth16 (
    .wr_clk, .rd_clk, .wr_rst_n, .rd_rst_n, .write_percent, .read_percent, .seed,
    .done(done[4]), .errors(errors[4]));

  // End of run and watchdog
  initial begin
    int total;
    fork
      wait (&done);
      #(2_000_000.0);
    join_any
    #(200.0);
    u_depth10.report();
    u_depth5.report();
    u_depth8.report();
    u_depth4.report();
    u_depth16.report();
    total = errors[0] + errors[1] + errors[2] + errors[3] + errors[4];
    if (total == 0) begin
      $display("line_fifo_tb PASS wr %.4f ns rd %.4f ns", wr_period_ns, rd_period_ns);
    end else begin
      $display("line_fifo_tb FAIL wr %.4f ns rd %.4f ns, %0d errors", wr_period_ns, rd_period_ns, total);
    end
    $finish;
  end

endmodule

`default_nettype wire
