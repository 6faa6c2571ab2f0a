`default_nettype none

// Sample store of one carrier and direction: a 256x32 SRAM addressed by the sample's
// position in the hyperframe. A read takes the SRAM at once and returns its word three
// cycles later; the entry read is then zeroed. A sweep zeroes the entry in the same way, and
// nobody uses what it reads. Sample writes and these zero writes wait in a staging queue of six
// and drain in order whenever no read holds the SRAM.
// After reset, and on each clear pulse, all 256 entries are zeroed first.

module sample_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  output logic        clear_done,
  input  logic        rd_en,
  input  logic        sweep,
  input  logic [7:0]  rd_addr,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        stage_low,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  localparam int STAGES = 6;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(STAGES - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  logic        clearing_q;
  logic [7:0]  clear_addr_q;
  logic        clear_done_q;
  logic        clear_active;
  logic        access;

  logic [STAGES-1:0][7:0]  stage_addr;
  logic [STAGES-1:0][31:0] stage_data;
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [2:0]  count_q;
  logic        push_zero;
  logic        push_sample;
  logic        pop;
  logic [2:0]  second_slot;
  logic [7:0]  head_addr;
  logic [31:0] head_data;

  logic        sram_enable_q;
  logic        sram_write_q;
  logic        sram_read_q;
  logic [7:0]  sram_addr_q;
  logic [31:0] sram_wdata_q;
  logic [31:0] sram_rdata;

  logic        read_valid1_q;
  logic        read_valid2_q;
  logic        read_zero1_q;
  logic        read_zero2_q;
  logic        rd_valid_q;
  logic        read_keep_q;
  logic [31:0] rd_data_q;

  // Clear sequence
  assign clear_active = clear || clearing_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      clear_addr_q <= 8'd0;
      clear_done_q <= 1'b0;
    end else if (clear) begin
      clearing_q <= 1'b1;
      clear_addr_q <= 8'd0;
      clear_done_q <= 1'b0;
    end else if (clearing_q) begin
      clear_addr_q <= clear_addr_q + 8'd1;
      if (clear_addr_q == 8'hFF) begin
        clearing_q <= 1'b0;
        clear_done_q <= 1'b1;
      end
    end
  end

  assign clear_done = clear_done_q;

  // Staging queue
  assign access = rd_en || sweep;
  assign push_zero = access && !clear_active;
  assign push_sample = wr_en && !clear_active;
  assign pop = !clear_active && !access && (count_q != 3'd0);
  assign stage_low = count_q <= 3'd2;
  assign second_slot = next_slot(tail_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= 3'd0;
      tail_q <= 3'd0;
      count_q <= 3'd0;
    end else if (clear) begin
      head_q <= 3'd0;
      tail_q <= 3'd0;
      count_q <= 3'd0;
    end else begin
      if (pop) begin
        head_q <= next_slot(head_q);
      end
      if (push_zero && push_sample) begin
        tail_q <= next_slot(second_slot);
      end else if (push_zero || push_sample) begin
        tail_q <= second_slot;
      end
      count_q <= count_q + 3'(push_zero) + 3'(push_sample) - 3'(pop);
    end
  end

  // The stage is written and read slot by slot, so that it stays registers with the RTL's names.
  // As a memory, synthesis drops a bit that is always zero (bit 0 on the uplink) and renumbers the rest.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < STAGES; slot++) begin
      if (push_zero && tail_q == 3'(slot)) begin
        stage_addr[slot] <= rd_addr;
        stage_data[slot] <= 32'd0;
      end
      if (push_sample && (push_zero ? second_slot : tail_q) == 3'(slot)) begin
        stage_addr[slot] <= wr_addr;
        stage_data[slot] <= wr_data;
      end
    end
  end

  always_comb begin
    head_addr = 8'd0;
    head_data = 32'd0;
    for (int slot = 0; slot < STAGES; slot++) begin
      if (head_q == 3'(slot)) begin
        head_addr = stage_addr[slot];
        head_data = stage_data[slot];
      end
    end
  end

  // SRAM port: clear, then read, then the oldest staged write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
      sram_read_q <= 1'b0;
    end else begin
      sram_enable_q <= !clear && (clearing_q || access || pop);
      sram_write_q <= !clear && (clearing_q || pop);
      sram_read_q <= !clear_active && access;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing_q) begin
      sram_addr_q <= clear_addr_q;
      sram_wdata_q <= 32'd0;
    end else begin
      sram_addr_q <= access ? rd_addr : head_addr;
      sram_wdata_q <= head_data;
    end
  end

  sram_sp_256x32 u_sram (
    .clk  (clk),
    .enable(sram_enable_q),
    .write(sram_write_q),
    .read (sram_read_q),
    .addr (sram_addr_q),
    .wdata(sram_wdata_q),
    .rdata(sram_rdata)
  );

  // Read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1_q <= 1'b0;
      read_valid2_q <= 1'b0;
      read_zero1_q <= 1'b0;
      read_zero2_q <= 1'b0;
      rd_valid_q <= 1'b0;
      read_keep_q <= 1'b0;
    end else begin
      read_valid1_q <= access;
      read_zero1_q <= clear_active;
      read_valid2_q <= read_valid1_q;
      read_zero2_q <= read_zero1_q;
      rd_valid_q <= read_valid2_q;
      read_keep_q <= read_valid2_q && !read_zero2_q;
    end
  end

  // The SRAM output goes straight into this flop because the macro's slow-corner access
  // leaves about 1.1 ns of the core period. Zeroing is done after the flop.
  always_ff @(posedge clk) begin
    rd_data_q <= sram_rdata;
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = rd_data_q & {32{read_keep_q}};

  // Usage checks
  always_ff @(posedge clk) begin
    if (!clearing_q && !clear) begin
      assert (32'(count_q) + 32'(push_zero) + 32'(push_sample) - 32'(pop) <= STAGES)
        else $error("sample_fifo: staging queue overflow");
    end
  end

  // A read of an entry whose sample is still staged is legal: the sample came after its read
  // and the read's zero write clears it. What must hold is that accesses never keep the port
  // from the queue for longer than the four reads of one uplink message, so that a sample
  // staged ahead of its read by more than that reaches the SRAM first.
  logic [2:0] blocked_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked_count <= 3'd0;
    end else if (!clear_active && access && count_q != 3'd0) begin
      blocked_count <= (blocked_count == 3'd7) ? 3'd7 : blocked_count + 3'd1;
    end else begin
      blocked_count <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    assert (blocked_count <= 3'd4)
      else $error("sample_fifo: staged writes held from the port for %0d cycles", blocked_count);
  end

endmodule

`default_nettype wire
