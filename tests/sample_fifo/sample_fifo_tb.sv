// Unit test of sample_fifo: clear after reset, reads, zero after read, staging, clear pulse
`timescale 1ns/1ps
`default_nettype none

module sample_fifo_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        clear_done;
  logic        rd_en = 1'b0;
  logic        sweep = 1'b0;
  logic        stage_low;
  logic [7:0]  rd_addr = '0;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        wr_en = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;

  sample_fifo dut (.*);

  always #3.6169 clk = !clk;

  logic [31:0] model [256];
  int          last_write [256];
  logic [31:0] pending_data [$];
  int          pending_cycle [$];
  int          cycle;
  int          errors;
  int          reads_checked;
  int          nonzero_reads;
  int          max_staged;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Expected read data and its cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rd_valid) begin
      if (pending_data.size() == 0) begin
        $display("rd_valid without a read at cycle %0d", cycle);
        errors++;
      end else begin
        if (pending_cycle[0] + 3 != cycle) begin
          $display("read of cycle %0d returned at cycle %0d", pending_cycle[0], cycle);
          errors++;
        end
        if (rd_data !== pending_data[0]) begin
          $display("read of cycle %0d returned %h, expected %h", pending_cycle[0], rd_data, pending_data[0]);
          errors++;
        end
        if (rd_data != 0) begin
          nonzero_reads++;
        end
        reads_checked++;
        void'(pending_data.pop_front());
        void'(pending_cycle.pop_front());
      end
    end
    if (32'(dut.count_q) > max_staged) begin
      max_staged = 32'(dut.count_q);
    end
  end

  // One cycle of stimulus, applied after the clock edge
  task automatic step(input logic do_read, input logic [7:0] read_addr, input logic do_write,
                      input logic [7:0] write_addr, input logic [31:0] write_data, input logic do_clear);
    logic clearing;
    clearing = dut.clearing_q || do_clear;
    rd_en <= do_read;
    rd_addr <= read_addr;
    wr_en <= do_write;
    wr_addr <= write_addr;
    wr_data <= write_data;
    clear <= do_clear;
    if (do_read) begin
      pending_data.push_back(clearing ? 32'd0 : model[read_addr]);
      pending_cycle.push_back(cycle);
      if (!clearing) begin
        model[read_addr] = 32'd0;
      end
    end
    if (do_write && !clearing) begin
      model[write_addr] = write_data;
      last_write[write_addr] = cycle;
    end
    if (do_clear) begin
      foreach (model[entry]) model[entry] = 32'd0;
    end
    @(posedge clk);
    #0.5;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0, 8'd0, 1'b0, 8'd0, 32'd0, 1'b0);
  endtask

  initial begin
    errors = 0;
    reads_checked = 0;
    nonzero_reads = 0;
    max_staged = 0;
    random_state = 32'hC0FF_EE01;
    foreach (model[entry]) model[entry] = 32'd0;
    foreach (last_write[entry]) last_write[entry] = -100;
    #20;
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;

    // Reads and dropped writes during the clear after reset
    step(1'b1, 8'd5, 1'b0, 8'd0, 32'd0, 1'b0);
    step(1'b1, 8'd200, 1'b1, 8'd7, 32'hDEAD_BEEF, 1'b0);
    idle(10);
    if (clear_done) begin
      $display("clear_done high during the clear after reset");
      errors++;
    end
    idle(250);
    if (!clear_done) begin
      $display("clear_done low 262 cycles after reset");
      errors++;
    end
    step(1'b1, 8'd7, 1'b0, 8'd0, 32'd0, 1'b0);
    idle(4);

    // Writes, then reads of each entry twice: the second read gives zero
    for (int entry = 0; entry < 16; entry++) begin
      step(1'b0, 8'd0, 1'b1, 8'(entry * 3), 32'h1000_0000 + 32'(entry), 1'b0);
    end
    idle(10);
    for (int entry = 0; entry < 16; entry++) begin
      step(1'b1, 8'(entry * 3), 1'b0, 8'd0, 32'd0, 1'b0);
      if (entry % 4 == 3) begin
        idle(6);
      end
    end
    idle(10);
    for (int entry = 0; entry < 16; entry++) begin
      step(1'b1, 8'(entry * 3), 1'b0, 8'd0, 32'd0, 1'b0);
      if (entry % 4 == 3) begin
        idle(6);
      end
    end
    idle(10);

    // Staging: downlink pattern (four writes in a row, one read in 36 cycles), then uplink
    // pattern (four reads in a row, one write in 36 cycles), at random offsets
    for (int window = 0; window < 240; window++) begin
      logic        uplink;
      int          read_start;
      int          write_start;
      int          read_count;
      int          write_count;
      logic [7:0]  read_base;
      logic [7:0]  write_base;
      uplink = window >= 120;
      read_start = uplink ? 0 : int'(next_random() % 36);
      write_start = int'(next_random() % 33);
      read_count = uplink ? 4 : 1;
      write_count = uplink ? 1 : 4;
      read_base = 8'(next_random());
      write_base = 8'(next_random());
      for (int slot = 0; slot < 36; slot++) begin
        logic       do_read;
        logic       do_write;
        logic [7:0] read_addr;
        logic [7:0] write_addr;
        do_read = slot >= read_start && slot < read_start + read_count;
        do_write = slot >= write_start && slot < write_start + write_count;
        read_addr = read_base + 8'(slot - read_start);
        write_addr = write_base + 8'(slot - write_start);
        if (do_read && (cycle - last_write[read_addr]) < 16) begin
          do_read = 1'b0;
        end
        step(do_read, read_addr, do_write, write_addr, next_random(), 1'b0);
      end
    end
    idle(20);

    // Clear pulse with data present
    for (int entry = 0; entry < 8; entry++) begin
      step(1'b0, 8'd0, 1'b1, 8'(100 + entry), 32'h2000_0000 + 32'(entry), 1'b0);
    end
    step(1'b0, 8'd0, 1'b0, 8'd0, 32'd0, 1'b1);
    idle(2);
    if (clear_done) begin
      $display("clear_done high during a clear");
      errors++;
    end
    idle(260);
    if (!clear_done) begin
      $display("clear_done low after a clear");
      errors++;
    end
    for (int entry = 0; entry < 8; entry++) begin
      step(1'b1, 8'(100 + entry), 1'b0, 8'd0, 32'd0, 1'b0);
      if (entry % 4 == 3) begin
        idle(6);
      end
    end
    idle(10);

    if (pending_data.size() != 0) begin
      $display("%0d reads never returned", pending_data.size());
      errors++;
    end
    if (max_staged < 4) begin
      $display("the staging queue never held more than %0d writes", max_staged);
      errors++;
    end
    $display("%0d reads checked, %0d with data, staging up to %0d", reads_checked, nonzero_reads, max_staged);
    if (errors == 0) begin
      $display("sample_fifo_tb PASS");
    end else begin
      $display("sample_fifo_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1_000_000;
    $display("sample_fifo_tb FAIL, watchdog");
    $finish;
  end

endmodule

`default_nettype wire
