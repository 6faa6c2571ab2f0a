`default_nettype none

// Mode 0 SPI slave sampled by the core clock. The three pins are synchronized and the
// clock edges found in the core domain; a frame is a command byte (read flag and address)
// and 16 data bits, MSB first. A read fetches the register when the address is complete and
// shifts it out from the 8th falling edge on; a write is issued at the 24th rising edge.

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic        sclk_sync;
  logic        cs_n_sync;
  logic        mosi_sync;
  logic        sclk_last_q;
  logic        sclk_rise;
  logic        sclk_fall;
  logic [4:0]  bit_count_q;
  logic [14:0] shift_in_q;
  logic        read_cmd_q;
  logic        reg_read_q;
  logic        load_q;
  logic [6:0]  reg_addr_q;
  logic [15:0] shift_out_q;
  logic        miso_q;

  // Pin synchronizers
  sync_2ff #(
    .WIDTH      (3),
    .RESET_VALUE(3'b010)
  ) u_pin_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({spi_sclk, spi_cs_n, spi_mosi}),
    .q    ({sclk_sync, cs_n_sync, mosi_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last_q <= 1'b0;
    end else begin
      sclk_last_q <= sclk_sync;
    end
  end

  assign sclk_rise = sclk_sync && !sclk_last_q && !cs_n_sync;
  assign sclk_fall = !sclk_sync && sclk_last_q && !cs_n_sync;

  // Receive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count_q <= 5'd0;
      read_cmd_q <= 1'b0;
      reg_read_q <= 1'b0;
      reg_addr_q <= 7'd0;
    end else begin
      reg_read_q <= 1'b0;
      if (cs_n_sync) begin
        bit_count_q <= 5'd0;
        read_cmd_q <= 1'b0;
      end else if (sclk_rise && bit_count_q != 5'd24) begin
        bit_count_q <= bit_count_q + 5'd1;
        if (bit_count_q == 5'd7) begin
          read_cmd_q <= shift_in_q[6];
          reg_read_q <= shift_in_q[6];
          reg_addr_q <= {shift_in_q[5:0], mosi_sync};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sclk_rise) begin
      shift_in_q <= {shift_in_q[13:0], mosi_sync};
    end
  end

  // The write leaves in the cycle that sees the 24th rising edge, not a cycle later, so
  // that it takes effect within four core cycles of the edge at the pin.
  assign reg_write = sclk_rise && bit_count_q == 5'd23 && !read_cmd_q;
  assign reg_wdata = {shift_in_q, mosi_sync};
  assign reg_read = reg_read_q;
  assign reg_addr = reg_addr_q;

  // Transmit: reg_file returns the word one cycle after reg_read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      miso_q <= 1'b0;
    end else begin
      load_q <= reg_read_q;
      if (cs_n_sync) begin
        miso_q <= 1'b0;
      end else if (sclk_fall) begin
        miso_q <= read_cmd_q && bit_count_q >= 5'd8 && bit_count_q <= 5'd23 && shift_out_q[15];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_q) begin
      shift_out_q <= reg_rdata;
    end else if (sclk_fall && bit_count_q >= 5'd8) begin
      shift_out_q <= {shift_out_q[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_q;

endmodule

`default_nettype wire
