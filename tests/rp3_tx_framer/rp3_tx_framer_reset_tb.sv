// Unit testbench of rp3_tx_framer behind its crossing FIFO: SOFT_RESET.CORE set between clock edges
`timescale 1ns/1ps
`default_nettype none

module rp3_tx_framer_reset_tb;

  localparam real CORE_PERIOD = 7.2338;
  localparam real RP3_PERIOD = 13.0208;
  localparam real CPRI_PERIOD = 16.276;
  localparam logic [151:0] EMPTY_MESSAGE = {13'd0, 5'h1F, 6'd0, 128'd0};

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
  logic       rp3_tx_rst_n;
  logic       rp3_tx_chip_rst_n;
  logic [3:0] fifo_line_rst_n;
  logic [3:0] fifo_core_rst_n;

  reset_ctrl u_reset_ctrl (
    .rst_n(rst_n), .test_mode(1'b0), .core_clk(core_clk),
    .rp3_rx_clk(rp3_rx_clk), .cpri_tx_clk(cpri_tx_clk), .cpri_rx_clk(cpri_rx_clk), .rp3_tx_clk(rp3_tx_clk),
    .soft_reset(soft_reset), .core_rst_n(), .core_path_rst_n(core_path_rst_n),
    .rp3_rx_rst_n(), .cpri_tx_rst_n(), .cpri_rx_rst_n(), .rp3_tx_rst_n(rp3_tx_rst_n),
    .rp3_rx_chip_rst_n(), .cpri_tx_chip_rst_n(), .cpri_rx_chip_rst_n(), .rp3_tx_chip_rst_n(rp3_tx_chip_rst_n),
    .fifo_line_rst_n(fifo_line_rst_n), .fifo_core_rst_n(fifo_core_rst_n)
  );

  logic         write_enable = 1'b0;
  logic [168:0] write_word = '0;
  logic         fifo_full;
  logic         fifo_empty;
  logic [168:0] fifo_data;
  logic         fifo_pop;

  line_fifo #(.WIDTH(169), .DEPTH(6)) u_fifo (
    .wr_clk(core_clk), .wr_rst_n(fifo_core_rst_n[3]), .wr_en(write_enable), .wr_data(write_word), .wr_full(fifo_full),
    .rd_clk(rp3_tx_clk), .rd_rst_n(fifo_line_rst_n[3]), .rd_en(fifo_pop), .rd_data(fifo_data), .rd_empty(fifo_empty)
  );

  logic        req_toggle;
  logic [10:0] req_group;
  logic [4:0]  req_slot;
  logic        req_epoch;
  logic        mark_toggle = 1'b0;
  logic [7:0]  tx_data;
  logic        tx_k;
  logic        aligned;

  rp3_tx_framer dut (
    .clk(rp3_tx_clk), .rst_n(rp3_tx_rst_n), .chip_rst_n(rp3_tx_chip_rst_n),
    .fifo_empty(fifo_empty), .fifo_data(fifo_data), .fifo_pop(fifo_pop),
    .req_toggle(req_toggle), .req_group(req_group), .req_slot(req_slot), .req_epoch(req_epoch),
    .mark_toggle(mark_toggle), .mark_group(11'd100),
    .tx_data(tx_data), .tx_k(tx_k), .aligned(aligned)
  );

  function automatic logic [151:0] tagged_message(input logic [10:0] group, input logic [4:0] slot);
    return {group, 2'b0, 5'h02, 1'b0, slot, {8{group, slot}}};
  endfunction

  int errors = 0;
  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("FAIL %0.3f ns: %s", $realtime, text);
    end
  endtask

  // core: each request answered with a message tagged with its group and slot twelve core cycles
  // after it is seen, while the core datapath is out of reset
  logic [2:0] request_sync;
  int answer_due [$];
  logic [16:0] answer_tag [$];
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    request_sync <= {request_sync[1:0], req_toggle};
    write_enable <= 1'b0;
    if (!core_path_rst_n) begin
      answer_due.delete();
      answer_tag.delete();
    end else begin
      if (request_sync[2] != request_sync[1]) begin
        answer_due.push_back(core_cycle + 12);
        answer_tag.push_back({req_epoch, req_group, req_slot});
      end
      if (answer_due.size() > 0 && answer_due[0] == core_cycle) begin
        void'(answer_due.pop_front());
        write_word <= {answer_tag[0], tagged_message(answer_tag[0][15:5], answer_tag[0][4:0])};
        write_enable <= !fifo_full;
        void'(answer_tag.pop_front());
      end
    end
  end

  // The message the framer can load into its message register, the FIFO head, changes only at an
  // rp3_tx_clk edge, and so do the outputs.
  real last_edge = -1.0;
  bit watch = 1'b0;
  logic [169:0] head = '0;
  int head_changes = 0;

  always @(posedge rp3_tx_clk) last_edge = $realtime;

  always @(fifo_empty or fifo_data) begin
    if (watch && ({fifo_empty, fifo_empty ? 169'd0 : fifo_data} !== head)) begin
      head_changes++;
      check($realtime == last_edge,
            $sformatf("transmit FIFO head seen by the framer changed %0.3f ns after an rp3_tx_clk edge: empty %b, group %0d, slot %0d",
                      $realtime - last_edge, fifo_empty, fifo_data[167:157], fifo_data[156:152]));
    end
    head = {fifo_empty, fifo_empty ? 169'd0 : fifo_data};
  end

  always @(tx_data or tx_k) begin
    if (watch)
      check($realtime == last_edge, $sformatf("tx_data changed %0.3f ns after an rp3_tx_clk edge", $realtime - last_edge));
  end

  // every slot carries its own message or an empty message, counted from the first idle byte
  // after the mark
  int out_byte = -1;
  logic [151:0] out_message;
  int messages_tagged = 0;
  int messages_empty = 0;

  always @(negedge rp3_tx_clk) begin
    if (tx_k) begin
      out_byte = 0;
    end else if (out_byte >= 0) begin
      out_message[151 - 8 * (out_byte % 19) -: 8] = tx_data;
      if (out_byte % 19 == 18 && watch) begin
        if (out_message == EMPTY_MESSAGE) begin
          messages_empty++;
        end else begin
          messages_tagged++;
          check(out_message == tagged_message(out_message[151:141], out_message[132:128]) && int'(out_message[132:128]) == out_byte / 19,
                $sformatf("slot %0d carries %h, neither an empty message nor its own", out_byte / 19, out_message));
        end
      end
      out_byte++;
    end
  end

  // Sets CORE at a core edge of an rp3_tx_clk cycle in which the FIFO holds a message, either while
  // the framer looks for its next slot's message (loading) or at any other time.
  int resets_loading = 0;

  task automatic core_reset_between_edges(input bit loading, input int core_edge);
    real cycle_start;
    int messages_before;
    // a second core edge falls in the same cycle only when the first comes early in it
    do begin
      do begin
        @(posedge rp3_tx_clk);
        cycle_start = $realtime;
        #0.1;
      end while (!(!fifo_empty && (!loading || (dut.lookup_active && fifo_data[156:152] == dut.target_slot))));
      repeat (core_edge + 1) @(posedge core_clk);
    end while ($realtime > cycle_start + RP3_PERIOD);
    if (loading) resets_loading++;
    soft_reset[4] = 1'b1;
    #0.01;
    check(!fifo_empty, $sformatf("FIFO head went empty %0.3f ns after an rp3_tx_clk edge as CORE was set, before the next edge", $realtime - cycle_start));
    repeat (40) @(posedge core_clk);
    soft_reset[4] = 1'b0;
    messages_before = messages_tagged;
    repeat (600) @(posedge core_clk);
    check(messages_tagged > messages_before, "no message after the core reset");
  endtask

  initial begin
    #20.0;
    rst_n = 1'b1;
    repeat (100) @(posedge rp3_tx_clk);
    #1.0;
    mark_toggle = 1'b1;
    out_byte = -1;
    repeat (40) @(posedge rp3_tx_clk);
    check(aligned, "framer not aligned by the mark");
    wait (out_byte >= 0);
    watch = 1'b1;
    repeat (800) @(posedge rp3_tx_clk);
    check(messages_tagged > 30, $sformatf("only %0d messages before the resets", messages_tagged));

    for (int loading = 0; loading < 2; loading++)
      for (int core_edge = 0; core_edge < 2; core_edge++)
        repeat (2) core_reset_between_edges(loading, core_edge);

    check(resets_loading == 4, "no reset while the framer loads a message");
    check(head_changes > 50, $sformatf("only %0d changes of the FIFO head seen", head_changes));
    $display("resets 8, of which while a message loads %0d; FIFO head changes %0d; messages %0d, empty %0d",
             resets_loading, head_changes, messages_tagged, messages_empty);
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
