// Read path across DL_ENABLE pauses and CARRIER_ENABLE changes, with the core's clock gates
`timescale 1ns/1ps
`default_nettype none

module enable_tb;

  localparam real CORE_PERIOD = 7.2338;
  localparam real CPRI_PERIOD = 16.276;
  localparam int  PAUSES = 80;
  localparam int  CARRIER_CHANGES = 400;

  logic core_clk = 1'b0;
  logic cpri_clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  initial begin
    #2.9;
    forever #(CPRI_PERIOD / 2.0) cpri_clk = !cpri_clk;
  end

  // enables, written on the core clock like the register file's
  logic       path_enable = 1'b1;
  logic [3:0] carrier_enable = 4'hF;
  logic [3:0] carrier_enable_q = 4'hF;
  logic [3:0] carrier_clear;

  always @(posedge core_clk) carrier_enable_q <= carrier_enable;
  assign carrier_clear = carrier_enable & ~carrier_enable_q;

  // latch-based clock gates, as the kit's cell
  logic       path_latch = 1'b1;
  logic [3:0] carrier_latch = 4'hF;
  logic       path_clk;
  logic [3:0] carrier_clk;

  always @(core_clk or path_enable) if (!core_clk) path_latch = path_enable;
  always @(core_clk or carrier_enable) if (!core_clk) carrier_latch = carrier_enable;
  assign path_clk = core_clk & path_latch;
  assign carrier_clk = {4{core_clk}} & carrier_latch;

  logic         req_toggle = 1'b0;
  logic [15:0]  req_pos = 16'd0;
  logic [15:0]  sched_pos = 16'h0300;
  logic [5:0]   sched_cycle = 6'd0;
  logic         fifo_rd_en;
  logic [7:0]   fifo_rd_addr;
  logic         fifo_sweep;
  logic [3:0]   fifo_rd_valid;
  logic [127:0] fifo_rd_data;
  logic [3:0]   clear_done;
  logic         tx_wr_en;
  logic [135:0] tx_wr_data;
  logic         sample_wr_en = 1'b0;
  logic [7:0]   sample_wr_addr = 8'd0;

  dl_frame_builder dut (
    .clk(path_clk), .free_clk(core_clk), .rst_n(rst_n), .path_enable(path_enable),
    .req_toggle(req_toggle), .req_pos(req_pos),
    .sched_dl_pos(sched_pos), .sched_dl_cycle(sched_cycle), .sched_dl_locked(1'b1),
    .cfg_carrier_enable(carrier_enable),
    .fifo_rd_en(fifo_rd_en), .fifo_rd_addr(fifo_rd_addr), .fifo_sweep(fifo_sweep),
    .fifo_rd_valid(fifo_rd_valid), .fifo_rd_data(fifo_rd_data),
    .tx_wr_en(tx_wr_en), .tx_wr_data(tx_wr_data), .tx_full(1'b0)
  );

  function automatic logic [31:0] sample_value(input int carrier, input logic [7:0] addr);
    return {16'(int'(addr) * 251 + carrier * 1000 + 5), 16'(-(int'(addr) * 37 + carrier + 1))};
  endfunction

  function automatic logic [14:0] rounded(input logic [15:0] x);
    return (x == 16'h7FFF) ? 15'h3FFF : 15'(($signed(x) + 17'sd1) >>> 1);
  endfunction

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_fifo
    sample_fifo u_fifo (
      .clk(carrier_clk[carrier]), .rst_n(rst_n), .clear(carrier_clear[carrier]),
      .clear_done(clear_done[carrier]), .sweep(fifo_sweep & carrier_enable[carrier]),
      .rd_en(fifo_rd_en & path_enable & carrier_enable[carrier]), .rd_addr(fifo_rd_addr),
      .rd_valid(fifo_rd_valid[carrier]), .rd_data(fifo_rd_data[32 * carrier +: 32]), .stage_low(),
      .wr_en(sample_wr_en & path_enable & carrier_enable[carrier]), .wr_addr(sample_wr_addr),
      .wr_data(sample_value(carrier, sample_wr_addr))
    );
  end

  // scheduler, 36 core cycles a basic frame; each position's sample is written two frames
  // before its read
  always @(posedge core_clk) begin
    if (rst_n) begin
      sched_cycle <= (sched_cycle == 6'd35) ? 6'd0 : sched_cycle + 6'd1;
      if (sched_cycle == 6'd35) sched_pos <= {8'd3, sched_pos[7:0] + 8'd1};
    end
    sample_wr_en <= rst_n && sched_cycle == 6'd10;
    sample_wr_addr <= sched_pos[7:0] + 8'd4;
  end

  // requests, one per basic frame, in the cpri_tx domain
  int requests = 0;
  bit requesting = 1'b0;

  initial begin
    wait (requesting);
    forever begin
      repeat (12) @(posedge cpri_clk);
      #0.5 req_pos = {8'd3, sched_pos[7:0] + 8'd2};
      repeat (4) @(posedge cpri_clk);
      #0.5 req_toggle = !req_toggle;
      requests++;
    end
  end

  // every written word: tags in increasing order, so at most one word per position, and
  // each carrier its own sample or zero
  int  errors = 0;
  int  served = 0;
  int  words = 0;
  int  last_w = -1;

  always @(posedge core_clk) begin
    if (tx_wr_en && path_enable) begin
      words++;
      if (tx_wr_data[135:120] != 16'hFFFF) begin
        logic [7:0] w;
        w = tx_wr_data[127:120];
        if (last_w >= 0 && (8'(w - 8'(last_w)) == 8'd0 || 8'(w - 8'(last_w)) > 8'd127)) begin
          errors++;
          $display("BENCH ERROR word for W %0d after one for W %0d", w, last_w);
        end
        last_w = w;
        if (tx_wr_data[119:0] != 120'd0) served++;
        for (int carrier = 0; carrier < 4; carrier++) begin
          logic [31:0] sample;
          logic [29:0] field;
          sample = sample_value(carrier, w);
          field = tx_wr_data[119 - 30 * carrier -: 30];
          if (field != 30'd0 && field != {rounded(sample[31:16]), rounded(sample[15:0])}) begin
            errors++;
            $display("BENCH ERROR carrier %0d of W %0d carries %h", carrier, w, field);
          end
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge core_clk);
    #1 rst_n = 1'b1;
    wait (clear_done == 4'hF);
    repeat (300) @(posedge core_clk);
    requesting = 1'b1;
    repeat (20 * 36) @(posedge core_clk);

    // DL_ENABLE pauses of 1 to 4 basic frames, ending at any cycle of a basic frame
    for (int pause = 0; pause < PAUSES; pause++) begin
      @(posedge core_clk);
      #1 path_enable = 1'b0;
      repeat ($urandom_range(30, 150)) @(posedge core_clk);
      #1 path_enable = 1'b1;
      repeat ($urandom_range(40, 200)) @(posedge core_clk);
    end
    if (served < PAUSES) begin
      errors++;
      $display("BENCH ERROR only %0d words with samples after the pauses", served);
    end

    // One carrier at a time goes off within a few cycles of a read and comes back on 1 to 60
    // cycles later, mostly around the next read.
    for (int change = 0; change < CARRIER_CHANGES; change++) begin
      automatic int carrier = change % 4;
      automatic int off_at = $urandom_range(0, 4);
      wait (fifo_rd_en);
      repeat (off_at) @(posedge core_clk);
      #1 carrier_enable[carrier] = 1'b0;
      repeat ((change % 3 == 0) ? $urandom_range(1, 60) : $urandom_range(30, 40)) @(posedge core_clk);
      #1 carrier_enable[carrier] = 1'b1;
      repeat (300 + $urandom_range(0, 40)) @(posedge core_clk);
    end

    $display("enable test: %0d requests, %0d words, %0d with samples, %0d errors", requests, words, served, errors);
    if (errors == 0) $display("enable test PASS");
    $finish;
  end

endmodule

`default_nettype wire
