// Core read path latency: dl_frame_builder with four sample FIFOs
`timescale 1ns/1ps
`default_nettype none

module read_path_tb;

  localparam real CORE_PERIOD = 7.2338;
  localparam real CPRI_PERIOD = 16.276;
  localparam int  REQUESTS = 24;

  logic core_clk = 1'b0;
  logic cpri_clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  initial begin
    #1.3;
    forever #(CPRI_PERIOD / 2.0) cpri_clk = !cpri_clk;
  end

  logic         req_toggle = 1'b0;
  logic [15:0]  req_pos = 16'd0;
  logic [15:0]  sched_pos = 16'd0;
  logic [5:0]   sched_cycle = 6'd0;
  logic         fifo_rd_en;
  logic [7:0]   fifo_rd_addr;
  logic [3:0]   fifo_rd_valid;
  logic [127:0] fifo_rd_data;
  logic [3:0]   clear_done;
  logic         tx_wr_en;
  logic [135:0] tx_wr_data;
  logic         sample_wr_en = 1'b0;
  logic [7:0]   sample_wr_addr = 8'd0;

  dl_frame_builder dut (
    .clk(core_clk), .free_clk(core_clk), .rst_n(rst_n), .path_enable(1'b1),
    .req_toggle(req_toggle), .req_pos(req_pos),
    .sched_dl_pos(sched_pos), .sched_dl_cycle(sched_cycle), .sched_dl_locked(1'b1), .cfg_carrier_enable(4'hF),
    .fifo_rd_en(fifo_rd_en), .fifo_rd_addr(fifo_rd_addr), .fifo_sweep(),
    .fifo_rd_valid(fifo_rd_valid), .fifo_rd_data(fifo_rd_data),
    .tx_wr_en(tx_wr_en), .tx_wr_data(tx_wr_data), .tx_full(1'b0)
  );

  // samples at the ends of the range, odd and even
  function automatic logic [31:0] sample_value(input int carrier, input logic [7:0] addr);
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = (addr[1:0] == 2'd0) ? 16'h7FFF : (addr[1:0] == 2'd1) ? 16'h8000 : 16'(int'(addr) * 251 + carrier * 1000);
    q_part = 16'(-(int'(addr) * 37 + carrier));
    return {i_part, q_part};
  endfunction

  function automatic logic [14:0] rounded(input logic [15:0] x);
    return (x == 16'h7FFF) ? 15'h3FFF : 15'(($signed(x) + 17'sd1) >>> 1);
  endfunction

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_fifo
    sample_fifo u_fifo (
      .clk(core_clk), .rst_n(rst_n), .clear(1'b0), .clear_done(clear_done[carrier]), .sweep(1'b0),
      .rd_en(fifo_rd_en), .rd_addr(fifo_rd_addr),
      .rd_valid(fifo_rd_valid[carrier]), .rd_data(fifo_rd_data[32 * carrier +: 32]), .stage_low(),
      .wr_en(sample_wr_en), .wr_addr(sample_wr_addr), .wr_data(sample_value(carrier, sample_wr_addr))
    );
  end

  // scheduler position, 36 core cycles a basic frame
  int core_edges = 0;
  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (rst_n) begin
      sched_cycle <= (sched_cycle == 6'd35) ? 6'd0 : sched_cycle + 6'd1;
      if (sched_cycle == 6'd35) sched_pos <= {8'd3, sched_pos[7:0] + 8'd1};
    end
  end

  // Each toggle changes between core edges. The two-flop synchronizer in the builder shows
  // it at the second core edge after the change, which starts the strobe cycle.
  int strobe_edge[$];
  logic [15:0] request_tag[$];
  bit request_may_match[$];
  int measured = 0;
  int zero_words = 0;

  always @(posedge core_clk) begin
    if (tx_wr_en) begin
      if (strobe_edge.size() == 0) begin
        $display("BENCH ERROR write without a request");
      end else begin
        logic [15:0] tag;
        bit may_match;
        $display("read_path_cycles %0d", core_edges + 1 - strobe_edge.pop_front());
        measured++;
        tag = request_tag.pop_front();
        may_match = request_may_match.pop_front();

        // A matching request can still miss when the scheduler steps between its tag and its
        // strobe, so a word with samples counts as served. An unserved word must not carry a
        // position that a later frame can match.
        if (!may_match && tx_wr_data[119:0] != 120'd0)
          $display("BENCH ERROR request %h that cannot match was written with samples", tag);
        if (tx_wr_data[119:0] != 120'd0 && tx_wr_data[135:120] != tag)
          $display("BENCH ERROR served request %h written with tag %h", tag, tx_wr_data[135:120]);
        if (tx_wr_data[119:0] == 120'd0 && tx_wr_data[135:120] != 16'hFFFF)
          $display("BENCH ERROR unserved request %h written with tag %h, not FFFF", tag, tx_wr_data[135:120]);

        if (tx_wr_data[119:0] == 120'd0) zero_words++;
        else begin
          for (int carrier = 0; carrier < 4; carrier++) begin
            logic [31:0] sample;
            sample = sample_value(carrier, tx_wr_data[127:120]);
            if (tx_wr_data[119 - 30 * carrier -: 30] != {rounded(sample[31:16]), rounded(sample[15:0])})
              $display("BENCH ERROR carrier %0d of W %0d: %h", carrier, tx_wr_data[127:120], tx_wr_data[119 - 30 * carrier -: 30]);
          end
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge core_clk);
    #1 rst_n = 1'b1;
    wait (clear_done == 4'hF);

    // samples for the basic frames that the matching requests read
    for (int entry = 0; entry < 256; entry++) begin
      @(negedge core_clk);
      sample_wr_en = 1'b1;
      sample_wr_addr = 8'(entry);
    end
    @(negedge core_clk);
    sample_wr_en = 1'b0;
    repeat (20) @(posedge core_clk);

    // requests in the cpri_tx domain, one per basic frame
    // Every third one does not match: either no position, or a real one two frames further on,
    // as the old timing asks just after the transmitter moves two frames back.
    for (int request = 0; request < REQUESTS; request++) begin
      repeat (16) @(posedge cpri_clk);
      #0.5;
      case (request % 6)
        2: req_pos = 16'hFFFF;
        5: req_pos = {8'd3, sched_pos[7:0] + 8'd4};
        default: req_pos = {8'd3, sched_pos[7:0] + 8'd2};
      endcase
      repeat (4) @(posedge cpri_clk);
      #0.5;
      req_toggle = !req_toggle;
      strobe_edge.push_back(core_edges + 2);
      request_tag.push_back(req_pos);
      request_may_match.push_back(request % 3 != 2);
    end
    repeat (40) @(posedge core_clk);
    if (REQUESTS - zero_words < 8) $display("BENCH ERROR only %0d requests read samples", REQUESTS - zero_words);
    $display("read_path_requests %0d measured %0d zero_words %0d", REQUESTS, measured, zero_words);
    $finish;
  end

endmodule

`default_nettype wire
