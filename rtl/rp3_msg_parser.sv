`default_nettype none

// Downlink RP3 message parser.
//
// We take one message at a time from the receive crossing FIFO and hold it while the address map
// looks it up over two cycles. The cycle after that decides: a mapped sample message for an
// enabled carrier writes its four samples to entries (20 g + 4 m + k) mod 256 on four consecutive
// cycles, and a control or timing message goes to the control-word translator as a pulse.
module rp3_msg_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_empty,
  input  logic [167:0] fifo_data,
  output logic         fifo_pop,
  input  logic [255:0] cfg_map,
  input  logic [3:0]   cfg_carrier_enable,
  output logic         sample_wr_en,
  output logic [1:0]   sample_wr_carrier,
  output logic [7:0]   sample_wr_addr,
  output logic [31:0]  sample_wr_data,
  output logic         cw_msg_valid,
  output logic         cw_msg_timing,
  output logic [5:0]   cw_msg_timestamp,
  output logic [127:0] cw_msg_payload,
  output logic         ev_unmapped,
  output logic         ev_malformed
);

  localparam logic [4:0] TYPE_CONTROL = 5'h00;
  localparam logic [4:0] TYPE_SAMPLE  = 5'h02;
  localparam logic [4:0] TYPE_TIMING  = 5'h0E;
  localparam logic [4:0] TYPE_EMPTY   = 5'h1F;

  logic [5:0]   word_group;
  logic [151:0] word_message;
  logic [12:0]  word_address;
  logic [4:0]   word_type;
  logic [5:0]   word_timestamp;
  logic [127:0] word_payload;

  logic         busy;
  logic [2:0]   step;
  logic         writing;
  logic [1:0]   write_index;
  logic         write_start;
  logic         write_last;
  logic         done;

  // Pop and hold
  // busy is a flop of its own so that the pop, which enables every word flop, stays shallow.
  assign fifo_pop = !fifo_empty && !busy;

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      word_group   <= fifo_data[162:157];
      word_message <= fifo_data[151:0];
    end
  end

  assign word_address   = word_message[151:139];
  assign word_type      = word_message[138:134];
  assign word_timestamp = word_message[133:128];
  assign word_payload   = word_message[127:0];

  // Lookup, two cycles
  logic       map_hit;
  logic [1:0] map_carrier;
  logic [5:0] base_quad;

  address_map u_address_map (
    .clk     (clk),
    .cfg_map (cfg_map),
    .address (word_address),
    .hit     (map_hit),
    .carrier (map_carrier)
  );

  // 20 g + 4 m is a multiple of four, so only (5 g + m) mod 64 is kept.
  always_ff @(posedge clk) begin
    if (step[0]) begin
      base_quad <= {word_group[3:0], 2'b0} + word_group + word_timestamp;
    end
  end

  // Decision
  logic is_sample;
  logic is_cw;
  logic is_known;
  logic stamp_legal;
  logic decide;

  assign decide      = step[2];
  assign is_sample   = word_type == TYPE_SAMPLE;
  assign is_cw       = word_type == TYPE_CONTROL || word_type == TYPE_TIMING;
  assign is_known    = is_sample || is_cw || word_type == TYPE_EMPTY;
  assign stamp_legal = word_timestamp <= 6'd4;
  assign write_start = decide && is_sample && stamp_legal && map_hit && cfg_carrier_enable[map_carrier];
  assign write_last  = writing && write_index == 2'd3;
  assign done        = (decide && !write_start) || write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      step         <= '0;
      writing      <= 1'b0;
      write_index  <= '0;
      cw_msg_valid <= 1'b0;
      ev_unmapped  <= 1'b0;
      ev_malformed <= 1'b0;
      sample_wr_en <= 1'b0;
    end else begin
      busy         <= fifo_pop || (busy && !done);
      step         <= {step[1:0], fifo_pop};
      cw_msg_valid <= decide && is_cw;
      ev_malformed <= decide && (!is_known || (is_sample && !stamp_legal));
      ev_unmapped  <= decide && is_sample && stamp_legal && !map_hit;
      sample_wr_en <= writing;
      if (write_start) begin
        writing     <= 1'b1;
        write_index <= '0;
      end else if (writing) begin
        write_index <= write_index + 2'd1;
        if (write_last) begin
          writing <= 1'b0;
        end
      end
    end
  end

  // Sample writes, sample k in payload bytes 4k to 4k + 3
  logic [1:0] write_carrier;

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_carrier <= map_carrier;
    end
    if (writing) begin
      sample_wr_carrier <= write_carrier;
      sample_wr_addr    <= {base_quad, write_index};
      sample_wr_data    <= word_payload[127 - 32 * write_index -: 32];
    end
  end

  // Control and timing messages, held in word_message while the pulse is high
  always_ff @(posedge clk) begin
    if (decide) begin
      cw_msg_timing    <= word_type == TYPE_TIMING;
      cw_msg_timestamp <= word_timestamp;
    end
  end

  assign cw_msg_payload = word_payload;

  // No pop before the held message has been used
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fifo_pop && (step != 3'b000 || writing)))
        else $error("message popped while the previous one is in use");
    end
  end

endmodule

`default_nettype wire
