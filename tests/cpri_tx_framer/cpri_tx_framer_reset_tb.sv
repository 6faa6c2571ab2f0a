// Unit testbench of cpri_tx_framer behind its crossing FIFO: SOFT_RESET.CORE set between clock edges
`timescale 1ns/1ps
`default_nettype none

module cpri_tx_framer_reset_tb;

  localparam real CORE_PERIOD = 7.2338;
  localparam real RP3_PERIOD = 13.0208;
  localparam real CPRI_PERIOD = 16.276;

  logic core_clk = 1'b0;
  logic rp3_rx_clk = 1'b0;
  logic cpri_tx_clk = 1'b0;
  logic cpri_rx_clk = 1'b0;
  logic rp3_tx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [4:0] soft_reset = 5'b00000;

  initial begin #0.9; forever begin core_clk = 1'b1; #(CORE_PERIOD / 2.0); core_clk = 1'b0; #(CORE_PERIOD / 2.0); end end
  initial begin #3.1; forever begin rp3_rx_clk = 1'b1; #(RP3_PERIOD / 2.0); rp3_rx_clk = 1'b0; #(RP3_PERIOD / 2.0); end end
  initial begin #7.7; forever begin cpri_tx_clk = 1'b1; #(CPRI_PERIOD / 2.0); cpri_tx_clk = 1'b0; #(CPRI_PERIOD / 2.0); end end
  initial begin #1.9; forever begin cpri_rx_clk = 1'b1; #(CPRI_PERIOD / 2.0); cpri_rx_clk = 1'b0; #(CPRI_PERIOD / 2.0); end end
  initial begin #11.3; forever begin rp3_tx_clk = 1'b1; #(RP3_PERIOD / 2.0); rp3_tx_clk = 1'b0; #(RP3_PERIOD / 2.0); end end

  // resets, transmit FIFO and framer as iwf_core connects them
  logic       core_path_rst_n;
  logic       cpri_tx_rst_n;
  logic       cpri_tx_chip_rst_n;
  logic [3:0] fifo_line_rst_n;
  logic [3:0] fifo_core_rst_n;

  reset_ctrl u_reset_ctrl (
    .rst_n(rst_n), .test_mode(1'b0), .core_clk(core_clk),
    .rp3_rx_clk(rp3_rx_clk), .cpri_tx_clk(cpri_tx_clk), .cpri_rx_clk(cpri_rx_clk), .rp3_tx_clk(rp3_tx_clk),
    .soft_reset(soft_reset), .core_rst_n(), .core_path_rst_n(core_path_rst_n),
    .rp3_rx_rst_n(), .cpri_tx_rst_n(cpri_tx_rst_n), .cpri_rx_rst_n(), .rp3_tx_rst_n(),
    .rp3_rx_chip_rst_n(), .cpri_tx_chip_rst_n(cpri_tx_chip_rst_n), .cpri_rx_chip_rst_n(), .rp3_tx_chip_rst_n(),
    .fifo_line_rst_n(fifo_line_rst_n), .fifo_core_rst_n(fifo_core_rst_n)
  );

  logic         write_enable = 1'b0;
  logic [135:0] write_word = '0;
  logic         fifo_full;
  logic         fifo_empty;
  logic [135:0] fifo_data;
  logic         fifo_pop;

  line_fifo #(.WIDTH(136), .DEPTH(6)) u_fifo (
    .wr_clk(core_clk), .wr_rst_n(fifo_core_rst_n[1]), .wr_en(write_enable), .wr_data(write_word), .wr_full(fifo_full),
    .rd_clk(cpri_tx_clk), .rd_rst_n(fifo_line_rst_n[1]), .rd_en(fifo_pop), .rd_data(fifo_data), .rd_empty(fifo_empty)
  );

  logic        req_toggle;
  logic [15:0] req_pos;
  logic        mark_toggle = 1'b0;
  logic        cwbuf_read;
  logic [7:0]  cwbuf_addr;
  logic [7:0]  tx_data;
  logic        tx_k;
  logic        aligned;

  cpri_tx_framer dut (
    .clk(cpri_tx_clk), .rst_n(cpri_tx_rst_n), .chip_rst_n(cpri_tx_chip_rst_n),
    .fifo_empty(fifo_empty), .fifo_data(fifo_data), .fifo_pop(fifo_pop),
    .req_toggle(req_toggle), .req_pos(req_pos),
    .mark_toggle(mark_toggle), .mark_hfn(8'd5), .mark_bfn(12'h123),
    .cwbuf_read(cwbuf_read), .cwbuf_addr(cwbuf_addr), .cwbuf_rdata(16'h0000),
    .cfg_cw_pointer(6'd0), .cfg_l1_version(8'h01), .cfg_l1_startup(8'h00),
    .cfg_l1_reset(1'b0), .cfg_l1_sdi(1'b0), .rx_lof(1'b0),
    .tx_data(tx_data), .tx_k(tx_k), .aligned(aligned)
  );

  function automatic logic [119:0] pattern(input logic [15:0] position);
    return {position, ~position, position ^ 16'h1234, position + 16'd7,
            position, ~position, position ^ 16'h5555, position[7:0]};
  endfunction

  int errors = 0;
  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("FAIL %0.3f ns: %s", $realtime, text);
    end
  endtask

  // core: each request answered with the I/Q of its position five core cycles after it is seen,
  // while the core datapath is out of reset
  logic [2:0] request_sync;
  int answer_due [$];
  logic [15:0] answer_position [$];
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    request_sync <= {request_sync[1:0], req_toggle};
    write_enable <= 1'b0;
    if (!core_path_rst_n) begin
      answer_due.delete();
      answer_position.delete();
    end else begin
      if (request_sync[2] != request_sync[1]) begin
        answer_due.push_back(core_cycle + 5);
        answer_position.push_back(req_pos);
      end
      if (answer_due.size() > 0 && answer_due[0] == core_cycle) begin
        void'(answer_due.pop_front());
        write_word <= {answer_position[0], pattern(answer_position[0])};
        write_enable <= !fifo_full;
        void'(answer_position.pop_front());
      end
    end
  end

  // The word the framer can load into its I/Q register, the FIFO head, changes only at a
  // cpri_tx_clk edge, and so do the outputs.
  real last_edge = -1.0;
  bit watch = 1'b0;
  logic [136:0] head = '0;
  int head_changes = 0;

  always @(posedge cpri_tx_clk) last_edge = $realtime;

  always @(fifo_empty or fifo_data) begin
    if (watch && ({fifo_empty, fifo_empty ? 136'd0 : fifo_data} !== head)) begin
      head_changes++;
      check($realtime == last_edge,
            $sformatf("transmit FIFO head seen by the framer changed %0.3f ns after a cpri_tx_clk edge: empty %b, word %h",
                      $realtime - last_edge, fifo_empty, fifo_data[135:120]));
    end
    head = {fifo_empty, fifo_empty ? 136'd0 : fifo_data};
  end

  always @(tx_data or tx_k) begin
    if (watch)
      check($realtime == last_edge, $sformatf("tx_data changed %0.3f ns after a cpri_tx_clk edge", $realtime - last_edge));
  end

  // every basic frame carries the I/Q of its own position or zero I/Q, counted from the first K28.5
  // after the mark
  int out_w = -1;
  int out_byte = 0;
  logic [119:0] out_iq;
  int frames_with_iq = 0;
  int frames_zero = 0;

  always @(negedge cpri_tx_clk) begin
    if (tx_k) begin
      out_w = 0;
      out_byte = 0;
    end
    if (out_w >= 0) begin
      if (out_byte > 0) out_iq[119 - 8 * (out_byte - 1) -: 8] = tx_data;
      if (out_byte == 15 && watch) begin
        if (out_iq == 120'd0) begin
          frames_zero++;
        end else begin
          frames_with_iq++;
          check(out_iq == pattern(out_iq[119:104]) && out_iq[111:104] == 8'(out_w),
                $sformatf("basic frame W %0d carries I/Q %h, neither zero nor the I/Q of its position", out_w, out_iq));
        end
      end
      out_byte++;
      if (out_byte == 16) begin
        out_byte = 0;
        out_w = (out_w + 1) % 256;
      end
    end
  end

  // Sets CORE at a core edge in the cycle in which the framer is at byte `at_byte` (0: the cycle
  // that ends with the load of the frame's I/Q), with the FIFO holding words.
  int resets_loading = 0;

  task automatic core_reset_between_edges(input int at_byte, input int core_edge);
    real cycle_start;
    int frames_before;
    do begin
      @(posedge cpri_tx_clk);
      cycle_start = $realtime;
      #0.1;
    end while (!(dut.byte_index == 4'(at_byte) && !fifo_empty));
    repeat (core_edge + 1) @(posedge core_clk);
    if (at_byte == 0) resets_loading++;
    soft_reset[4] = 1'b1;
    #0.01;
    check(!fifo_empty, $sformatf("FIFO head went empty %0.3f ns after a cpri_tx_clk edge as CORE was set, before the next edge", $realtime - cycle_start));
    repeat (40) @(posedge core_clk);
    soft_reset[4] = 1'b0;
    frames_before = frames_with_iq;
    repeat (300) @(posedge core_clk);
    check(frames_with_iq > frames_before, "no I/Q after the core reset");
  endtask

  initial begin
    #20.0;
    rst_n = 1'b1;
    repeat (100) @(posedge cpri_tx_clk);
    #1.0;
    mark_toggle = 1'b1;
    out_w = -1;
    repeat (40 * 16) @(posedge cpri_tx_clk);
    check(aligned, "framer not aligned by the mark");
    wait (out_w >= 0);
    watch = 1'b1;
    repeat (20 * 16) @(posedge cpri_tx_clk);
    check(frames_with_iq > 10, $sformatf("only %0d basic frames with I/Q before the resets", frames_with_iq));

    for (int at_byte = 0; at_byte < 16; at_byte += 5)
      for (int core_edge = 0; core_edge < 2; core_edge++)
        core_reset_between_edges(at_byte, core_edge);

    check(resets_loading == 2, "no reset in a loading cycle");
    check(head_changes > 50, $sformatf("only %0d changes of the FIFO head seen", head_changes));
    $display("resets 8, of which in the cycle of an I/Q load %0d; FIFO head changes %0d; basic frames with I/Q %0d, zero %0d",
             resets_loading, head_changes, frames_with_iq, frames_zero);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2_000_000.0;
    $display("TEST FAIL (time-out)");
    $finish;
  end

endmodule

`default_nettype wire
