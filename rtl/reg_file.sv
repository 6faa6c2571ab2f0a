`default_nettype none

// Configuration and status registers behind the SPI port. Writes and reads come from
// spi_slave one cycle wide; read data is registered. Offsets and the control-word pointer
// keep their value on an illegal write and raise CONFIG_REJECT instead. Interrupt status
// bits are set by one-cycle events, cleared by writing ones, and an event in the cycle of
// that write keeps its bit set.

module reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_write,
  input  logic         reg_read,
  input  logic [6:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,
  output logic         cfg_dl_enable,
  output logic         cfg_ul_enable,
  output logic [7:0]   cfg_carrier_enable,
  output logic [4:0]   cfg_soft_reset,
  output logic [7:0]   cfg_dl_offset,
  output logic [7:0]   cfg_ul_offset,
  output logic [5:0]   cfg_cw_pointer,
  output logic [7:0]   cfg_l1_version,
  output logic [7:0]   cfg_l1_startup,
  output logic         cfg_l1_reset,
  output logic         cfg_l1_sdi,
  output logic [12:0]  cfg_ul_ctrl_addr,
  output logic [51:0]  cfg_ul_addr,
  output logic [255:0] cfg_map,
  input  logic         st_rp3_rx_aligned,
  input  logic         st_cpri_rx_sync,
  input  logic         st_dl_locked,
  input  logic         st_ul_locked,
  input  logic         st_cpri_tx_aligned,
  input  logic         st_rp3_tx_aligned,
  input  logic [7:0]   st_dl_align_error,
  input  logic [7:0]   st_ul_align_error,
  input  logic [7:0]   st_rp3_rx_errors_gray,
  input  logic [7:0]   st_cpri_rx_errors_gray,
  input  logic         rx_hf_strobe,
  input  logic [7:0]   rx_l1_version,
  input  logic [7:0]   rx_l1_startup,
  input  logic [7:0]   rx_l1_control,
  input  logic [5:0]   rx_l1_pointer,
  input  logic         ev_dl_cw_drop,
  input  logic         ev_ul_cw_drop,
  input  logic         ev_unmapped,
  input  logic         ev_malformed,
  input  logic         ev_dl_relock,
  input  logic         ev_ul_relock,
  output logic         irq
);

  // Register addresses
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_CARRIER_ENABLE = 7'h02;
  localparam logic [6:0] ADDR_SOFT_RESET = 7'h03;
  localparam logic [6:0] ADDR_DL_OFFSET = 7'h04;
  localparam logic [6:0] ADDR_UL_OFFSET = 7'h05;
  localparam logic [6:0] ADDR_CW_POINTER = 7'h06;
  localparam logic [6:0] ADDR_L1_TX_VERSION_STARTUP = 7'h07;
  localparam logic [6:0] ADDR_L1_TX_CONTROL = 7'h08;
  localparam logic [6:0] ADDR_UL_CTRL_ADDR = 7'h09;
  localparam logic [6:0] ADDR_UL_ADDR0 = 7'h0A;
  localparam logic [6:0] ADDR_STATUS = 7'h10;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h11;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h12;
  localparam logic [6:0] ADDR_DL_CW_DROPS = 7'h13;
  localparam logic [6:0] ADDR_UL_CW_DROPS = 7'h14;
  localparam logic [6:0] ADDR_UNMAPPED_COUNT = 7'h15;
  localparam logic [6:0] ADDR_DL_ALIGN_ERROR = 7'h16;
  localparam logic [6:0] ADDR_UL_ALIGN_ERROR = 7'h17;
  localparam logic [6:0] ADDR_RX_L1_VERSION_STARTUP = 7'h18;
  localparam logic [6:0] ADDR_RX_L1_CONTROL = 7'h19;
  localparam logic [6:0] ADDR_LINE_ERRORS = 7'h1A;
  localparam logic [6:0] ADDR_MALFORMED_COUNT = 7'h1B;
  localparam logic [6:0] ADDR_MAP0 = 7'h20;

  localparam logic [15:0] ID_VALUE = 16'hB01F;

  // Interrupt status bits
  localparam int IRQ_DL_CW_DROP = 0;
  localparam int IRQ_CONFIG_REJECT = 1;
  localparam int IRQ_RP3_RX_ALIGN_LOSS = 2;
  localparam int IRQ_CPRI_RX_SYNC_LOSS = 3;
  localparam int IRQ_UNMAPPED = 4;
  localparam int IRQ_MALFORMED = 5;
  localparam int IRQ_DL_RELOCK = 6;
  localparam int IRQ_UL_RELOCK = 7;
  localparam int IRQ_UL_CW_DROP = 8;
  localparam int IRQ_RP3_RX_LINE_ERROR = 9;
  localparam int IRQ_CPRI_RX_LINE_ERROR = 10;

  function automatic logic [15:0] count_step(input logic [15:0] count, input logic clear, input logic event_pulse);
    if (clear) begin
      return 16'd0;
    end
    if (event_pulse && count != 16'hFFFF) begin
      return count + 16'd1;
    end
    return count;
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [1:0]  control_q;
  logic [7:0]  carrier_enable_q;
  logic [4:0]  soft_reset_q;
  logic [7:0]  dl_offset_q;
  logic [7:0]  ul_offset_q;
  logic [5:0]  cw_pointer_q;
  logic [15:0] l1_version_startup_q;
  logic        l1_reset_q;
  logic        l1_sdi_q;
  logic [12:0] ul_ctrl_addr_q;
  logic [12:0] ul_addr_q [4];
  logic [15:0] map_q [16];
  logic [10:0] irq_status_q;
  logic [10:0] irq_enable_q;
  logic [15:0] dl_cw_drops_q;
  logic [15:0] ul_cw_drops_q;
  logic [15:0] unmapped_count_q;
  logic [15:0] malformed_count_q;
  logic [15:0] rx_l1_version_startup_q;
  logic [13:0] rx_l1_control_q;
  logic [7:0]  rp3_rx_errors_q;
  logic [7:0]  cpri_rx_errors_q;
  logic [7:0]  rp3_rx_errors_gray_q;
  logic [7:0]  cpri_rx_errors_gray_q;
  logic        rp3_rx_aligned_q;
  logic        cpri_rx_sync_q;
  logic        irq_q;
  logic [15:0] reg_rdata_q;

  logic        write_dl_offset;
  logic        write_ul_offset;
  logic        write_cw_pointer;
  logic        dl_offset_legal;
  logic        ul_offset_legal;
  logic        cw_pointer_legal;
  logic        config_reject;
  logic [10:0] irq_events;
  logic [10:0] irq_clear;
  logic [15:0] read_value;

  // Write decode and range checks
  assign write_dl_offset = reg_write && reg_addr == ADDR_DL_OFFSET;
  assign write_ul_offset = reg_write && reg_addr == ADDR_UL_OFFSET;
  assign write_cw_pointer = reg_write && reg_addr == ADDR_CW_POINTER;
  assign dl_offset_legal = reg_wdata[7:0] >= 8'd24 && reg_wdata[7:0] <= 8'd236;
  assign ul_offset_legal = reg_wdata[7:0] >= 8'd8 && reg_wdata[7:0] <= 8'd250;
  assign cw_pointer_legal = reg_wdata[5:0] == 6'd0 || reg_wdata[5:0] >= 6'd20;
  assign config_reject = (write_dl_offset && !dl_offset_legal) || (write_ul_offset && !ul_offset_legal)
                      || (write_cw_pointer && !cw_pointer_legal);

  // Configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= 2'b11;
      carrier_enable_q <= 8'hFF;
      soft_reset_q <= 5'h00;
      dl_offset_q <= 8'd40;
      ul_offset_q <= 8'd40;
      cw_pointer_q <= 6'd0;
      l1_version_startup_q <= 16'h0001;
      l1_reset_q <= 1'b0;
      l1_sdi_q <= 1'b0;
      ul_ctrl_addr_q <= 13'd0;
      irq_enable_q <= 11'h001;
      for (int carrier = 0; carrier < 4; carrier++) begin
        ul_addr_q[carrier] <= 13'd0;
      end
      for (int entry = 0; entry < 16; entry++) begin
        map_q[entry] <= 16'd0;
      end
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_CONTROL: control_q <= reg_wdata[1:0];
        ADDR_CARRIER_ENABLE: carrier_enable_q <= reg_wdata[7:0];
        ADDR_SOFT_RESET: soft_reset_q <= reg_wdata[4:0];
        ADDR_DL_OFFSET: if (dl_offset_legal) dl_offset_q <= reg_wdata[7:0];
        ADDR_UL_OFFSET: if (ul_offset_legal) ul_offset_q <= reg_wdata[7:0];
        ADDR_CW_POINTER: if (cw_pointer_legal) cw_pointer_q <= reg_wdata[5:0];
        ADDR_L1_TX_VERSION_STARTUP: l1_version_startup_q <= reg_wdata;
        ADDR_L1_TX_CONTROL: begin
          l1_reset_q <= reg_wdata[0];
          l1_sdi_q <= reg_wdata[2];
        end
        ADDR_UL_CTRL_ADDR: ul_ctrl_addr_q <= reg_wdata[12:0];
        ADDR_IRQ_ENABLE: irq_enable_q <= reg_wdata[10:0];
        default: begin
          if (reg_addr >= ADDR_UL_ADDR0 && reg_addr <= ADDR_UL_ADDR0 + 7'd3) begin
            ul_addr_q[reg_addr[1:0] - 2'd2] <= reg_wdata[12:0];
          end
          if (reg_addr[6:4] == ADDR_MAP0[6:4]) begin
            map_q[reg_addr[3:0]] <= reg_wdata;
          end
        end
      endcase
    end
  end

  assign cfg_dl_enable = control_q[0];
  assign cfg_ul_enable = control_q[1];
  assign cfg_carrier_enable = carrier_enable_q;
  assign cfg_soft_reset = soft_reset_q;
  assign cfg_dl_offset = dl_offset_q;
  assign cfg_ul_offset = ul_offset_q;
  assign cfg_cw_pointer = cw_pointer_q;
  assign cfg_l1_version = l1_version_startup_q[7:0];
  assign cfg_l1_startup = l1_version_startup_q[15:8];
  assign cfg_l1_reset = l1_reset_q;
  assign cfg_l1_sdi = l1_sdi_q;
  assign cfg_ul_ctrl_addr = ul_ctrl_addr_q;

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_ul_addr
    assign cfg_ul_addr[13*carrier +: 13] = ul_addr_q[carrier];
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_map
    assign cfg_map[16*entry +: 16] = map_q[entry];
  end

  // Received status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_l1_version_startup_q <= 16'd0;
      rx_l1_control_q <= 14'd0;
      rp3_rx_errors_q <= 8'd0;
      cpri_rx_errors_q <= 8'd0;
      rp3_rx_errors_gray_q <= 8'd0;
      cpri_rx_errors_gray_q <= 8'd0;
      rp3_rx_aligned_q <= 1'b0;
      cpri_rx_sync_q <= 1'b0;
    end else begin
      if (rx_hf_strobe && st_cpri_rx_sync) begin
        rx_l1_version_startup_q <= {rx_l1_startup, rx_l1_version};
        rx_l1_control_q <= {rx_l1_pointer, rx_l1_control};
      end
      rp3_rx_errors_q <= gray_to_binary(st_rp3_rx_errors_gray);
      cpri_rx_errors_q <= gray_to_binary(st_cpri_rx_errors_gray);
      rp3_rx_errors_gray_q <= st_rp3_rx_errors_gray;
      cpri_rx_errors_gray_q <= st_cpri_rx_errors_gray;
      rp3_rx_aligned_q <= st_rp3_rx_aligned;
      cpri_rx_sync_q <= st_cpri_rx_sync;
    end
  end

  // Interrupt status, the event wins over a clear in the same cycle
  always_comb begin
    irq_events = '0;
    irq_events[IRQ_DL_CW_DROP] = ev_dl_cw_drop;
    irq_events[IRQ_CONFIG_REJECT] = config_reject;
    irq_events[IRQ_RP3_RX_ALIGN_LOSS] = rp3_rx_aligned_q && !st_rp3_rx_aligned;
    irq_events[IRQ_CPRI_RX_SYNC_LOSS] = cpri_rx_sync_q && !st_cpri_rx_sync;
    irq_events[IRQ_UNMAPPED] = ev_unmapped;
    irq_events[IRQ_MALFORMED] = ev_malformed;
    irq_events[IRQ_DL_RELOCK] = ev_dl_relock;
    irq_events[IRQ_UL_RELOCK] = ev_ul_relock;
    irq_events[IRQ_UL_CW_DROP] = ev_ul_cw_drop;
    irq_events[IRQ_RP3_RX_LINE_ERROR] = rp3_rx_errors_gray_q != st_rp3_rx_errors_gray;
    irq_events[IRQ_CPRI_RX_LINE_ERROR] = cpri_rx_errors_gray_q != st_cpri_rx_errors_gray;
  end

  assign irq_clear = (reg_write && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata[10:0] : 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= 11'd0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // Counters, a clear by write wins over an increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_cw_drops_q <= 16'd0;
      ul_cw_drops_q <= 16'd0;
      unmapped_count_q <= 16'd0;
      malformed_count_q <= 16'd0;
    end else begin
      dl_cw_drops_q <= count_step(dl_cw_drops_q, reg_write && reg_addr == ADDR_DL_CW_DROPS, ev_dl_cw_drop);
      ul_cw_drops_q <= count_step(ul_cw_drops_q, reg_write && reg_addr == ADDR_UL_CW_DROPS, ev_ul_cw_drop);
      unmapped_count_q <= count_step(unmapped_count_q, reg_write && reg_addr == ADDR_UNMAPPED_COUNT, ev_unmapped);
      malformed_count_q <= count_step(malformed_count_q, reg_write && reg_addr == ADDR_MALFORMED_COUNT, ev_malformed);
    end
  end

  // Read mux
  always_comb begin
    read_value = 16'd0;
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {14'd0, control_q};
      ADDR_CARRIER_ENABLE: read_value = {8'd0, carrier_enable_q};
      ADDR_SOFT_RESET: read_value = {11'd0, soft_reset_q};
      ADDR_DL_OFFSET: read_value = {8'd0, dl_offset_q};
      ADDR_UL_OFFSET: read_value = {8'd0, ul_offset_q};
      ADDR_CW_POINTER: read_value = {10'd0, cw_pointer_q};
      ADDR_L1_TX_VERSION_STARTUP: read_value = l1_version_startup_q;
      ADDR_L1_TX_CONTROL: read_value = {13'd0, l1_sdi_q, 1'b0, l1_reset_q};
      ADDR_UL_CTRL_ADDR: read_value = {3'd0, ul_ctrl_addr_q};
      ADDR_STATUS: read_value = {10'd0, st_rp3_tx_aligned, st_cpri_tx_aligned, st_ul_locked, st_dl_locked,
                                 st_cpri_rx_sync, st_rp3_rx_aligned};
      ADDR_IRQ_STATUS: read_value = {5'd0, irq_status_q};
      ADDR_IRQ_ENABLE: read_value = {5'd0, irq_enable_q};
      ADDR_DL_CW_DROPS: read_value = dl_cw_drops_q;
      ADDR_UL_CW_DROPS: read_value = ul_cw_drops_q;
      ADDR_UNMAPPED_COUNT: read_value = unmapped_count_q;
      ADDR_DL_ALIGN_ERROR: read_value = {{8{st_dl_align_error[7]}}, st_dl_align_error};
      ADDR_UL_ALIGN_ERROR: read_value = {{8{st_ul_align_error[7]}}, st_ul_align_error};
      ADDR_RX_L1_VERSION_STARTUP: read_value = rx_l1_version_startup_q;
      ADDR_RX_L1_CONTROL: read_value = {2'd0, rx_l1_control_q};
      ADDR_LINE_ERRORS: read_value = {cpri_rx_errors_q, rp3_rx_errors_q};
      ADDR_MALFORMED_COUNT: read_value = malformed_count_q;
      default: begin
        if (reg_addr >= ADDR_UL_ADDR0 && reg_addr <= ADDR_UL_ADDR0 + 7'd3) begin
          read_value = {3'd0, ul_addr_q[reg_addr[1:0] - 2'd2]};
        end
        if (reg_addr[6:4] == ADDR_MAP0[6:4]) begin
          read_value = map_q[reg_addr[3:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata_q <= 16'd0;
    end else if (reg_read) begin
      reg_rdata_q <= read_value;
    end
  end

  assign reg_rdata = reg_rdata_q;

endmodule

`default_nettype wire
