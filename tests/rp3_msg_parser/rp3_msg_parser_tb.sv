// Unit test of rp3_msg_parser: sample positions, address map priority, drops, events, control messages
`timescale 1ns/1ps
`default_nettype none

module rp3_msg_parser_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fifo_empty;
  logic [167:0] fifo_data;
  logic         fifo_pop;
  logic [255:0] cfg_map = '0;
  logic [3:0]   cfg_carrier_enable = 4'hF;
  logic         sample_wr_en;
  logic [1:0]   sample_wr_carrier;
  logic [7:0]   sample_wr_addr;
  logic [31:0]  sample_wr_data;
  logic         cw_msg_valid;
  logic         cw_msg_timing;
  logic [5:0]   cw_msg_timestamp;
  logic [127:0] cw_msg_payload;
  logic         ev_unmapped;
  logic         ev_malformed;

  rp3_msg_parser dut (.*);

  always #3.6169 clk = !clk;

  // Addresses of the map
  localparam logic [12:0] ADDR_C0     = 13'h0101;
  localparam logic [12:0] ADDR_C1     = 13'h1ABC;
  localparam logic [12:0] ADDR_C2     = 13'h0002;
  localparam logic [12:0] ADDR_C3     = 13'h1FFF;
  localparam logic [12:0] ADDR_SHARED = 13'h0777;
  localparam logic [12:0] ADDR_OFF    = 13'h0555;
  localparam logic [12:0] ADDR_NONE   = 13'h0100;

  logic [167:0] line_queue [$];
  logic [41:0]  write_queue [$];
  logic [134:0] cw_queue [$];
  int           cycle;
  int           errors;
  int           writes_seen;
  int           cw_seen;
  int           unmapped_seen;
  int           malformed_seen;
  int           unmapped_expected;
  int           malformed_expected;
  int           max_backlog;
  int           burst_index;
  int           last_write_cycle;

  // Crossing FIFO model, first-word fall-through
  assign fifo_empty = line_queue.size() == 0;
  assign fifo_data  = fifo_empty ? {168{1'bx}} : line_queue[0];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fifo_pop) begin
      if (fifo_empty) begin
        $display("pop of an empty FIFO at cycle %0d", cycle);
        errors++;
      end else begin
        void'(line_queue.pop_front());
      end
    end
  end

  // Sample writes in order, four on consecutive cycles
  always @(posedge clk) begin
    if (rst_n && sample_wr_en) begin
      if (write_queue.size() == 0) begin
        $display("unexpected write carrier %0d addr %0d data %h at cycle %0d",
                 sample_wr_carrier, sample_wr_addr, sample_wr_data, cycle);
        errors++;
      end else begin
        if ({sample_wr_carrier, sample_wr_addr, sample_wr_data} !== write_queue[0]) begin
          $display("write carrier %0d addr %0d data %h, expected carrier %0d addr %0d data %h at cycle %0d",
                   sample_wr_carrier, sample_wr_addr, sample_wr_data,
                   write_queue[0][41:40], write_queue[0][39:32], write_queue[0][31:0], cycle);
          errors++;
        end
        if (writes_seen % 4 != 0 && last_write_cycle != cycle - 1) begin
          $display("sample %0d of a message not on the cycle after the previous one (cycle %0d)",
                   writes_seen % 4, cycle);
          errors++;
        end
        void'(write_queue.pop_front());
      end
      writes_seen++;
      last_write_cycle = cycle;
    end
  end

  // Control and timing messages
  always @(posedge clk) begin
    if (rst_n && cw_msg_valid) begin
      if (cw_queue.size() == 0) begin
        $display("unexpected control message at cycle %0d", cycle);
        errors++;
      end else begin
        if ({cw_msg_timing, cw_msg_timestamp, cw_msg_payload} !== cw_queue[0]) begin
          $display("control message %h, expected %h at cycle %0d",
                   {cw_msg_timing, cw_msg_timestamp, cw_msg_payload}, cw_queue[0], cycle);
          errors++;
        end
        void'(cw_queue.pop_front());
      end
      cw_seen++;
    end
    if (rst_n && ev_unmapped) begin
      unmapped_seen++;
    end
    if (rst_n && ev_malformed) begin
      malformed_seen++;
    end
  end

  function automatic logic [167:0] make_word(input logic [10:0] group, input logic [4:0] slot,
                                             input logic [12:0] address, input logic [4:0] kind,
                                             input logic [5:0] stamp, input logic [127:0] payload);
    return {group, slot, address, kind, stamp, payload};
  endfunction

  function automatic logic [127:0] random_payload();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Carrier of an address as the map below gives it, -1 when unmapped
  function automatic int carrier_of(input logic [12:0] address);
    case (address)
      ADDR_C0:     return 0;
      ADDR_C1:     return 1;
      ADDR_C2:     return 2;
      ADDR_C3:     return 3;
      ADDR_SHARED: return 1;
      default:     return -1;
    endcase
  endfunction

  // Message with its expected outcome
  task automatic send(input logic [10:0] group, input logic [4:0] slot, input logic [12:0] address,
                      input logic [4:0] kind, input logic [5:0] stamp);
    logic [127:0] payload;
    int           carrier;
    int           position;
    @(negedge clk);
    payload = random_payload();
    carrier = carrier_of(address);
    line_queue.push_back(make_word(group, slot, address, kind, stamp, payload));
    case (kind)
      5'h02: begin
        if (stamp > 4) begin
          malformed_expected++;
        end else if (carrier < 0) begin
          unmapped_expected++;
        end else if (cfg_carrier_enable[carrier]) begin
          for (int k = 0; k < 4; k++) begin
            position = (20 * int'(group) + 4 * int'(stamp) + k) % 256;
            write_queue.push_back({2'(carrier), 8'(position), payload[127 - 32 * k -: 32]});
          end
        end
      end
      5'h00, 5'h0E: cw_queue.push_back({kind == 5'h0E, stamp, payload});
      5'h1F: ;
      default: malformed_expected++;
    endcase
  endtask

  // One message every 34 cycles; the previous one must be gone by then
  task automatic send_paced(input logic [10:0] group, input logic [4:0] slot, input logic [12:0] address,
                            input logic [4:0] kind, input logic [5:0] stamp);
    if (line_queue.size() > max_backlog) begin
      max_backlog = line_queue.size();
    end
    send(group, slot, address, kind, stamp);
    repeat (34) @(posedge clk);
  endtask

  task automatic set_entry(input int entry, input logic valid, input logic [1:0] carrier,
                           input logic [12:0] address);
    cfg_map[16 * entry +: 16] = {valid, carrier, address};
  endtask

  initial begin
    int groups [6] = '{0, 1, 13, 51, 1000, 1919};
    int slot;

    // Map: an invalid entry ahead of each address, ADDR_SHARED in entries 6 (carrier 1) and 9
    // (carrier 3), ADDR_OFF only in an invalid entry
    set_entry(0, 1'b0, 2'd3, ADDR_C0);
    set_entry(1, 1'b0, 2'd0, ADDR_OFF);
    set_entry(2, 1'b1, 2'd0, ADDR_C0);
    set_entry(4, 1'b0, 2'd2, ADDR_C1);
    set_entry(6, 1'b1, 2'd1, ADDR_SHARED);
    set_entry(9, 1'b1, 2'd3, ADDR_SHARED);
    set_entry(11, 1'b1, 2'd1, ADDR_C1);
    set_entry(14, 1'b1, 2'd2, ADDR_C2);
    set_entry(15, 1'b1, 2'd3, ADDR_C3);

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Every carrier, time stamps 0 to 4, in several groups
    foreach (groups[j]) begin
      slot = 0;
      for (int m = 0; m < 5; m++) begin
        send_paced(11'(groups[j]), 5'(slot), ADDR_C0, 5'h02, 6'(m));
        send_paced(11'(groups[j]), 5'(slot + 1), ADDR_C1, 5'h02, 6'(m));
        send_paced(11'(groups[j]), 5'(slot + 2), ADDR_C2, 5'h02, 6'(m));
        send_paced(11'(groups[j]), 5'(slot + 3), ADDR_C3, 5'h02, 6'(m));
        slot += 4;
      end
      send_paced(11'(groups[j]), 5'd20, 13'h0, 5'h00, 6'(j));
    end

    // Lowest valid entry, unmapped addresses, drops and control messages
    send_paced(11'd7, 5'd0, ADDR_SHARED, 5'h02, 6'd2);
    send_paced(11'd7, 5'd1, ADDR_NONE, 5'h02, 6'd0);
    send_paced(11'd7, 5'd2, ADDR_OFF, 5'h02, 6'd1);
    send_paced(11'd7, 5'd3, ADDR_C1, 5'h02, 6'd5);
    send_paced(11'd7, 5'd4, ADDR_C2, 5'h02, 6'd63);
    send_paced(11'd7, 5'd5, ADDR_NONE, 5'h02, 6'd9);
    send_paced(11'd7, 5'd6, ADDR_C0, 5'h01, 6'd0);
    send_paced(11'd7, 5'd7, ADDR_C0, 5'h1E, 6'd0);
    send_paced(11'd7, 5'd8, ADDR_C0, 5'h03, 6'd2);
    send_paced(11'd7, 5'd9, ADDR_C0, 5'h1F, 6'd0);
    send_paced(11'd7, 5'd10, 13'h0, 5'h1F, 6'd0);
    send_paced(11'd7, 5'd11, 13'h1234, 5'h0E, 6'd17);
    send_paced(11'd7, 5'd12, 13'h0042, 5'h00, 6'd63);
    send_paced(11'd7, 5'd13, ADDR_C3, 5'h0E, 6'd4);

    // Disabled carriers are dropped without an event
    @(negedge clk);
    cfg_carrier_enable = 4'b0101;
    for (int m = 0; m < 5; m++) begin
      send_paced(11'd300, 5'(4 * m), ADDR_C0, 5'h02, 6'(m));
      send_paced(11'd300, 5'(4 * m + 1), ADDR_C1, 5'h02, 6'(m));
      send_paced(11'd300, 5'(4 * m + 2), ADDR_C2, 5'h02, 6'(m));
      send_paced(11'd300, 5'(4 * m + 3), ADDR_C3, 5'h02, 6'(m));
    end
    @(negedge clk);
    cfg_carrier_enable = 4'hF;

    // A full group queued at once, mixed with control and empty messages
    for (burst_index = 0; burst_index < 21; burst_index++) begin
      case (burst_index % 6)
        0: send(11'd1234, 5'(burst_index), ADDR_C0, 5'h02, 6'(burst_index % 5));
        1: send(11'd1234, 5'(burst_index), ADDR_C3, 5'h02, 6'(burst_index % 5));
        2: send(11'd1234, 5'(burst_index), 13'h0, 5'h0E, 6'(burst_index));
        3: send(11'd1234, 5'(burst_index), ADDR_C2, 5'h02, 6'(burst_index % 5));
        4: send(11'd1234, 5'(burst_index), 13'h0, 5'h1F, 6'd0);
        default: send(11'd1234, 5'(burst_index), ADDR_SHARED, 5'h02, 6'(burst_index % 5));
      endcase
    end
    repeat (300) @(posedge clk);

    if (max_backlog != 0) begin
      $display("paced messages backed up to %0d in the FIFO", max_backlog);
      errors++;
    end
    if (line_queue.size() != 0 || write_queue.size() != 0 || cw_queue.size() != 0) begin
      $display("left over: %0d messages, %0d writes, %0d control messages",
               line_queue.size(), write_queue.size(), cw_queue.size());
      errors++;
    end
    if (unmapped_seen != unmapped_expected) begin
      $display("ev_unmapped %0d, expected %0d", unmapped_seen, unmapped_expected);
      errors++;
    end
    if (malformed_seen != malformed_expected) begin
      $display("ev_malformed %0d, expected %0d", malformed_seen, malformed_expected);
      errors++;
    end
    $display("writes %0d, control messages %0d, unmapped %0d, malformed %0d",
             writes_seen, cw_seen, unmapped_seen, malformed_seen);
    if (errors == 0) begin
      $display("rp3_msg_parser_tb PASS");
    end else begin
      $display("rp3_msg_parser_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("rp3_msg_parser_tb FAIL: watchdog");
    $finish;
  end

endmodule

`default_nettype wire
