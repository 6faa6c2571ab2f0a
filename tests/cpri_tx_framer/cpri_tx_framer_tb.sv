// Unit testbench of cpri_tx_framer: byte stream, marks, stale entries
`timescale 1ns/1ps
`default_nettype none

module cpri_tx_framer_tb;

  localparam real CPRI_PERIOD = 16.276;
  localparam real CORE_PERIOD = 7.2338;

  logic clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CPRI_PERIOD / 2.0) clk = !clk;
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  logic         fifo_empty = 1'b1;
  logic [135:0] fifo_data = 136'd0;
  logic         fifo_pop;
  logic         req_toggle;
  logic [15:0]  req_pos;
  logic         mark_toggle = 1'b0;
  logic [7:0]   mark_hfn = 8'd0;
  logic [11:0]  mark_bfn = 12'd0;
  logic         cwbuf_read;
  logic [7:0]   cwbuf_addr;
  logic [15:0]  cwbuf_rdata;
  logic [5:0]   cfg_cw_pointer = 6'd0;
  logic [7:0]   tx_data;
  logic         tx_k;
  logic         aligned;
  logic         fill_write = 1'b0;
  logic [7:0]   fill_addr = 8'd0;
  logic [15:0]  fill_data = 16'd0;

  cpri_tx_framer dut (
    .clk(clk), .rst_n(rst_n), .chip_rst_n(rst_n),
    .fifo_empty(fifo_empty), .fifo_data(fifo_data), .fifo_pop(fifo_pop),
    .req_toggle(req_toggle), .req_pos(req_pos),
    .mark_toggle(mark_toggle), .mark_hfn(mark_hfn), .mark_bfn(mark_bfn),
    .cwbuf_read(cwbuf_read), .cwbuf_addr(cwbuf_addr), .cwbuf_rdata(cwbuf_rdata),
    .cfg_cw_pointer(cfg_cw_pointer), .cfg_l1_version(8'h11), .cfg_l1_startup(8'h22),
    .cfg_l1_reset(1'b1), .cfg_l1_sdi(1'b1), .rx_lof(1'b0),
    .tx_data(tx_data), .tx_k(tx_k), .aligned(aligned)
  );

  logic [15:0] unused_rdata;

  sram_dp_256x16 u_cwbuf (
    .a_clk(core_clk), .a_enable(fill_write), .a_write(fill_write), .a_read(1'b0),
    .a_addr(fill_addr), .a_wdata(fill_data), .a_rdata(unused_rdata),
    .b_clk(clk), .b_enable(cwbuf_read), .b_write(1'b0), .b_read(cwbuf_read),
    .b_addr(cwbuf_addr), .b_wdata(16'h0000), .b_rdata(cwbuf_rdata)
  );

  function automatic logic [7:0] buffer_byte(input int entry);
    return 8'(entry * 7 + 3);
  endfunction

  function automatic logic [119:0] pattern(input logic [15:0] position);
    return {position, ~position, position ^ 16'h1234, position + 16'd7,
            position, ~position, position ^ 16'h5555, position[7:0]};
  endfunction

  // crossing FIFO model, first word fall-through
  logic [135:0] entries[$];
  int           answer_edge[$];
  logic [15:0]  answer_pos[$];
  bit           supplied[int];
  int           edge_count = 0;
  int           request_count = 0;
  int           discarded = 0;
  int           max_fill = 0;
  logic         toggle_seen = 1'b0;
  bit           answering = 1'b1;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (fifo_pop) begin
      if (entries.size() == 0) $error("pop of an empty FIFO");
      else begin
        if (entries[0][119:0] != pattern(entries[0][135:120])) discarded++;
        void'(entries.pop_front());
      end
    end
    if (rst_n && (req_toggle != toggle_seen)) begin
      toggle_seen <= req_toggle;
      if (answering) begin
        answer_edge.push_back(edge_count + 6);
        answer_pos.push_back(req_pos);
      end
    end
    if ((answer_edge.size() != 0) && (answer_edge[0] == edge_count)) begin
      logic [15:0] position;
      position = answer_pos.pop_front();
      void'(answer_edge.pop_front());
      request_count++;
      if (request_count % 3 == 0) entries.push_back({position - 16'd3, {15{8'hEE}}});
      if (request_count % 5 == 0) entries.push_back({position + 16'd100, {15{8'hDD}}});
      entries.push_back({position, pattern(position)});
      supplied[int'(position)] = 1'b1;
    end
    if (entries.size() > max_fill) max_fill = entries.size();
    fifo_empty <= (entries.size() == 0);
    fifo_data <= (entries.size() == 0) ? 136'd0 : entries[0];
  end

  // reference byte stream, indexed by the edge that launches tx_data
  int          model_byte;
  int          model_w;
  int          model_hfn;
  int          model_bfn;
  bit          model_aligned;
  bit          model_active = 1'b0;
  bit          mask_iq = 1'b0;
  int          reload_edge = -1;
  int          reload_hfn;
  int          reload_bfn;
  int          errors = 0;
  int          checked = 0;
  int          vendor_checked = 0;
  int          iq_checked = 0;
  logic [119:0] model_iq;

  function automatic logic [7:0] control_byte(input int w, input int hfn, input int bfn, input bit is_aligned);
    int ns;
    int xs;
    int pe;
    ns = w % 64;
    xs = w / 64;
    pe = (cfg_cw_pointer == 0) ? 64 : int'(cfg_cw_pointer);
    if (ns == 0) return (xs == 0) ? 8'hBC : (xs == 1) ? 8'(hfn) : (xs == 2) ? 8'(bfn) : 8'(bfn >> 8);
    if (ns == 2) return (xs == 0) ? 8'h11 : (xs == 1) ? 8'h22 : (xs == 2) ? 8'h05 : {2'b00, cfg_cw_pointer};
    if ((ns >= 16) && (ns < pe) && is_aligned) return buffer_byte(w);
    return 8'h00;
  endfunction

  always @(negedge clk) begin
    if (model_active) begin
      logic [7:0] expected;
      if (edge_count == reload_edge) begin
        model_w = 0;
        model_byte = 5;
        model_hfn = reload_hfn;
        model_bfn = reload_bfn;
        model_aligned = 1'b1;
        mask_iq = 1'b1;
      end
      // the frame in which a reload lands keeps the I/Q of the old timeline
      if (model_byte == 0) mask_iq = 1'b0;
      if (model_byte == 0) begin
        int position;
        position = model_hfn * 256 + model_w;
        model_iq = (model_aligned && supplied.exists(position)) ? pattern(16'(position)) : 120'd0;
        expected = control_byte(model_w, model_hfn, model_bfn, model_aligned);
        if ((model_w % 64 >= 16) && model_aligned) vendor_checked++;
      end else begin
        expected = mask_iq ? tx_data : model_iq[119 - 8 * (model_byte - 1) -: 8];
        if (expected != 0) iq_checked++;
      end
      checked++;
      if ((tx_data !== expected) || (tx_k !== ((model_byte == 0) && (model_w == 0)))) begin
        errors++;
        if (errors < 10) $display("MISMATCH edge %0d hfn %0d w %0d byte %0d: got %h k %b, expected %h",
                                  edge_count, model_hfn, model_w, model_byte, tx_data, tx_k, expected);
      end
      model_byte++;
      if (model_byte == 16) begin
        model_byte = 0;
        model_w++;
        if (model_w == 256) begin
          model_w = 0;
          model_hfn++;
          if (model_hfn == 150) begin
            model_hfn = 0;
            model_bfn = (model_bfn + 1) % 4096;
          end
        end
      end
    end
  end

  // A mark toggles 1 ns after edge n; a reload shows at tx_data from edge n + 5 on.
  task automatic send_mark(input int hfn, input int bfn, input bit expect_reload);
    mark_hfn = 8'(hfn);
    mark_bfn = 12'(bfn);
    #1;
    mark_toggle = !mark_toggle;
    if (expect_reload) begin
      reload_edge = edge_count + 5;
      reload_hfn = hfn;
      reload_bfn = bfn;
    end
  endtask

  // waits until the edge where tx_data launches byte 0 of W = 0, plus some bytes
  task automatic wait_frame_start(input int bytes_after);
    do @(posedge clk); while (!((model_w == 0) && (model_byte == 0)));
    repeat (bytes_after) @(posedge clk);
  endtask

  function automatic int position_step(input int position, input int frames);
    return (position + frames + 38400) % 38400;
  endfunction

  function automatic logic [15:0] position_word(input int position);
    return {8'(position / 256), 8'(position % 256)};
  endfunction

  // One entry, alone in the FIFO, shows first while the framer is at byte at_byte of frame W and
  // carries the tag W + ahead. At byte 0 the framer takes the entry of W itself and keeps those
  // one or two frames ahead; at any other byte it looks at W + 1 and keeps that frame and the two
  // after it. A kept entry goes out in its own frame, and any other is popped at once.
  int selection_cases = 0;

  task automatic inject_entry(input int at_byte, input int ahead);
    int frame;
    int tag;
    bit kept;
    do @(negedge clk); while (dut.byte_index != 4'((at_byte + 15) % 16));
    frame = int'(dut.hfn) * 256 + int'(dut.basic_frame);
    if (at_byte == 0) frame = position_step(frame, 1);
    tag = position_step(frame, ahead);
    kept = (at_byte == 0) ? (ahead >= 0 && ahead <= 2) : (ahead >= 1 && ahead <= 3);
    if (kept) supplied[tag] = 1'b1;
    else supplied.delete(tag);
    entries.push_back({position_word(tag), pattern(position_word(tag))});
    repeat (2) @(posedge clk);
    @(negedge clk);
    if (!kept) check(entries.size() == 0, $sformatf("entry %0d frames ahead at byte %0d was kept", ahead, at_byte));
    repeat (16 * (ahead + 2) + 4) @(posedge clk);
    check(entries.size() == 0, $sformatf("entry %0d frames ahead at byte %0d still in the FIFO after its frame", ahead, at_byte));
    selection_cases++;
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      $display("FAIL %s", text);
    end
  endtask

  always @(posedge clk) begin
    if (cwbuf_read && !aligned) begin
      errors++;
      $display("FAIL buffer read before alignment");
    end
  end

  initial begin
    #(CORE_PERIOD * 3);
    for (int entry = 0; entry < 256; entry++) begin
      @(negedge core_clk);
      fill_write = 1'b1;
      fill_addr = 8'(entry);
      fill_data = {8'h00, buffer_byte(entry)};
    end
    @(negedge core_clk);
    fill_write = 1'b0;

    // release between edges; byte 0 of W = 0 leaves at the second edge
    @(negedge clk);
    rst_n = 1'b1;
    model_w = 0;
    model_byte = 255;
    model_hfn = 0;
    model_bfn = 0;
    model_aligned = 1'b0;
    @(posedge clk);
    @(posedge clk);
    model_byte = 0;
    model_active = 1'b1;
    repeat (5000) @(posedge clk);
    check(!aligned, "aligned without a mark");

    // first mark
    send_mark(5, 12'h123, 1'b1);
    repeat (10) @(posedge clk);
    check(aligned, "not aligned after the first mark");
    repeat (9000) @(posedge clk);

    // marks on time and up to two bytes late leave the counters alone
    wait_frame_start(0);
    send_mark(model_hfn, model_bfn, 1'b0);
    wait_frame_start(2);
    send_mark(model_hfn, model_bfn, 1'b0);
    wait_frame_start(0);
    repeat (4094) @(posedge clk);
    send_mark(model_hfn + 1, model_bfn, 1'b0);
    repeat (200) @(posedge clk);

    // three bytes away, or another hyperframe number, reloads
    wait_frame_start(3);
    send_mark(model_hfn, model_bfn, 1'b1);
    repeat (5000) @(posedge clk);
    wait_frame_start(0);
    send_mark(model_hfn + 7, model_bfn, 1'b1);
    repeat (5000) @(posedge clk);

    // entry selection at every byte of a frame, with the core's answers held back
    answering = 1'b0;
    repeat (100) @(posedge clk);
    check(entries.size() == 0, "FIFO not empty before the selection cases");
    for (int at_byte = 0; at_byte < 16; at_byte++)
      for (int ahead = -1; ahead <= 4; ahead++)
        inject_entry(at_byte, ahead);
    answering = 1'b1;
    repeat (200) @(posedge clk);

    check(selection_cases == 96, "selection cases missing");
    check(checked > 30000, "too few bytes checked");
    check(vendor_checked > 300, "too few vendor words checked");
    check(iq_checked > 20000, "too few I/Q bytes checked");
    check(discarded > 400, "stale entries were not popped");
    check(max_fill <= 6, $sformatf("FIFO grew to %0d entries", max_fill));
    $display("bytes %0d, vendor words %0d, I/Q bytes %0d, entries discarded %0d, FIFO fill at most %0d, selection cases %0d",
             checked, vendor_checked, iq_checked, discarded, max_fill, selection_cases);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

`default_nettype wire
