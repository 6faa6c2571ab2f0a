`default_nettype none

// Core of the converter: the four line domains with their crossing FIFOs, the
// core-clock datapath in both directions, the memories and the configuration
// port. Each direction's datapath and each carrier's sample FIFO run on a gated
// clock, so pulses that leave a gated unit are qualified by the same enable.

module iwf_core #(
  parameter int LINE_FIFO_DEPTH = 6
) (
  input  logic       core_clk,
  input  logic       rp3_rx_clk,
  input  logic       cpri_rx_clk,
  input  logic       rp3_tx_clk,
  input  logic       cpri_tx_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] rp3_rx_data,
  input  logic       rp3_rx_k,
  input  logic [7:0] cpri_rx_data,
  input  logic       cpri_rx_k,
  output logic [7:0] rp3_tx_data,
  output logic       rp3_tx_k,
  output logic [7:0] cpri_tx_data,
  output logic       cpri_tx_k,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq
);

  // resets
  logic       core_rst_n;
  logic       core_path_rst_n;
  logic       rp3_rx_rst_n;
  logic       cpri_tx_rst_n;
  logic       cpri_rx_rst_n;
  logic       rp3_tx_rst_n;
  logic [3:0] fifo_line_rst_n;
  logic [3:0] fifo_core_rst_n;
  logic       rp3_rx_chip_rst_n;
  logic       cpri_tx_chip_rst_n;
  logic       cpri_rx_chip_rst_n;
  logic       rp3_tx_chip_rst_n;
  logic [4:0] cfg_soft_reset;

  reset_ctrl u_reset_ctrl (
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .core_clk       (core_clk),
    .rp3_rx_clk     (rp3_rx_clk),
    .cpri_tx_clk    (cpri_tx_clk),
    .cpri_rx_clk    (cpri_rx_clk),
    .rp3_tx_clk     (rp3_tx_clk),
    .soft_reset     (cfg_soft_reset),
    .core_rst_n     (core_rst_n),
    .core_path_rst_n(core_path_rst_n),
    .rp3_rx_rst_n   (rp3_rx_rst_n),
    .cpri_tx_rst_n  (cpri_tx_rst_n),
    .cpri_rx_rst_n  (cpri_rx_rst_n),
    .rp3_tx_rst_n   (rp3_tx_rst_n),
    .rp3_rx_chip_rst_n (rp3_rx_chip_rst_n),
    .cpri_tx_chip_rst_n(cpri_tx_chip_rst_n),
    .cpri_rx_chip_rst_n(cpri_rx_chip_rst_n),
    .rp3_tx_chip_rst_n (rp3_tx_chip_rst_n),
    .fifo_line_rst_n(fifo_line_rst_n),
    .fifo_core_rst_n(fifo_core_rst_n)
  );

  // configuration port
  logic         reg_write;
  logic         reg_read;
  logic [6:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic [15:0]  reg_rdata;
  logic         cfg_dl_enable;
  logic         cfg_ul_enable;
  logic [7:0]   cfg_carrier_enable;
  logic [7:0]   cfg_dl_offset;
  logic [7:0]   cfg_ul_offset;
  logic [5:0]   cfg_cw_pointer;
  logic [7:0]   cfg_l1_version;
  logic [7:0]   cfg_l1_startup;
  logic         cfg_l1_reset;
  logic         cfg_l1_sdi;
  logic [12:0]  cfg_ul_ctrl_addr;
  logic [51:0]  cfg_ul_addr;
  logic [255:0] cfg_map;

  spi_slave u_spi_slave (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .reg_write(reg_write),
    .reg_read (reg_read),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // clock gates
  logic dl_path_clk;
  logic ul_path_clk;
  logic [3:0] dl_carrier_clk;
  logic [3:0] ul_carrier_clk;

  clock_gate u_gate_dl_path (
    .clk        (core_clk),
    .enable     (cfg_dl_enable),
    .test_enable(scan_en),
    .gated_clk  (dl_path_clk)
  );

  clock_gate u_gate_ul_path (
    .clk        (core_clk),
    .enable     (cfg_ul_enable),
    .test_enable(scan_en),
    .gated_clk  (ul_path_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_carrier_gate
    clock_gate u_gate_dl_carrier (
      .clk        (core_clk),
      .enable     (cfg_carrier_enable[c]),
      .test_enable(scan_en),
      .gated_clk  (dl_carrier_clk[c])
    );

    clock_gate u_gate_ul_carrier (
      .clk        (core_clk),
      .enable     (cfg_carrier_enable[4+c]),
      .test_enable(scan_en),
      .gated_clk  (ul_carrier_clk[c])
    );
  end

  // A carrier that is turned on again clears its FIFO first.
  logic [7:0] carrier_enable_q;
  logic [7:0] carrier_clear;

  always_ff @(posedge core_clk or negedge core_path_rst_n) begin
    if (!core_path_rst_n) begin
      carrier_enable_q <= 8'hFF;
    end else begin
      carrier_enable_q <= cfg_carrier_enable;
    end
  end

  assign carrier_clear = cfg_carrier_enable & ~carrier_enable_q;

  // status from the line domains
  logic       rp3_rx_aligned;
  logic       cpri_tx_aligned;
  logic       rp3_tx_aligned;
  logic [7:0] rp3_rx_errors_gray;
  logic [7:0] cpri_rx_errors_gray;
  logic       st_rp3_rx_aligned;
  logic       st_cpri_tx_aligned;
  logic       st_rp3_tx_aligned;
  logic [7:0] st_rp3_rx_errors_gray;
  logic [7:0] st_cpri_rx_errors_gray;

  sync_2ff #(.WIDTH(2)) u_sync_status (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    ({cpri_tx_aligned, rp3_tx_aligned}),
    .q    ({st_cpri_tx_aligned, st_rp3_tx_aligned})
  );

  sync_2ff #(.WIDTH(8)) u_sync_rp3_rx_errors (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (rp3_rx_errors_gray),
    .q    (st_rp3_rx_errors_gray)
  );

  sync_2ff #(.WIDTH(8)) u_sync_cpri_rx_errors (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (cpri_rx_errors_gray),
    .q    (st_cpri_rx_errors_gray)
  );

  // scheduler
  logic        rp3_group_toggle;
  logic [10:0] rp3_group_number;
  logic        cpri_hf_toggle;
  logic [7:0]  cpri_hf_hfn;
  logic        cpri_rx_sync;
  logic        cpri_rx_lof;
  logic        dl_mark_toggle;
  logic [7:0]  dl_mark_hfn;
  logic [11:0] dl_mark_bfn;
  logic [15:0] dl_pos;
  logic [5:0]  dl_cycle;
  logic        dl_locked;
  logic        ul_mark_toggle;
  logic [10:0] ul_mark_group;
  logic [10:0] ul_group;
  logic [4:0]  ul_slot;
  logic        ul_locked;
  logic        rx_hf_strobe;
  logic        rx_sync;
  logic [7:0]  dl_align_error;
  logic [7:0]  ul_align_error;
  logic        ev_dl_relock;
  logic        ev_ul_relock;
  logic        clears_done;

  scheduler u_scheduler (
    .clk             (core_clk),
    .rst_n           (core_path_rst_n),
    .chip_rst_n      (core_rst_n),
    .start           (clears_done),
    .rp3_group_toggle(rp3_group_toggle),
    .rp3_group_number(rp3_group_number),
    .rp3_rx_aligned  (rp3_rx_aligned),
    .cpri_hf_toggle  (cpri_hf_toggle),
    .cpri_hf_hfn     (cpri_hf_hfn),
    .cpri_rx_sync    (cpri_rx_sync),
    .cfg_dl_offset   (cfg_dl_offset),
    .cfg_ul_offset   (cfg_ul_offset),
    .dl_mark_toggle  (dl_mark_toggle),
    .dl_mark_hfn     (dl_mark_hfn),
    .dl_mark_bfn     (dl_mark_bfn),
    .dl_pos          (dl_pos),
    .dl_cycle        (dl_cycle),
    .dl_locked       (dl_locked),
    .ul_mark_toggle  (ul_mark_toggle),
    .ul_mark_group   (ul_mark_group),
    .ul_group        (ul_group),
    .ul_slot         (ul_slot),
    .ul_locked       (ul_locked),
    .rx_hf_strobe    (rx_hf_strobe),
    .rx_sync         (rx_sync),
    .rx_aligned      (st_rp3_rx_aligned),
    .dl_align_error  (dl_align_error),
    .ul_align_error  (ul_align_error),
    .ev_dl_relock    (ev_dl_relock),
    .ev_ul_relock    (ev_ul_relock)
  );

  // downlink: RP3 receive
  logic         rp3_rx_msg_valid;
  logic [167:0] rp3_rx_msg_word;
  logic         rp3_rx_fifo_full;
  logic         rp3_rx_fifo_empty;
  logic [167:0] rp3_rx_fifo_data;
  logic         parser_pop;

  rp3_rx_framer u_rp3_rx_framer (
    .clk             (rp3_rx_clk),
    .rst_n           (rp3_rx_rst_n),
    .chip_rst_n      (rp3_rx_chip_rst_n),
    .rx_data         (rp3_rx_data),
    .rx_k            (rp3_rx_k),
    .msg_valid       (rp3_rx_msg_valid),
    .msg_word        (rp3_rx_msg_word),
    .fifo_full       (rp3_rx_fifo_full),
    .group_toggle    (rp3_group_toggle),
    .group_number    (rp3_group_number),
    .aligned         (rp3_rx_aligned),
    .error_count_gray(rp3_rx_errors_gray)
  );

  line_fifo #(.WIDTH(168), .DEPTH(LINE_FIFO_DEPTH)) u_rp3_rx_fifo (
    .wr_clk  (rp3_rx_clk),
    .wr_rst_n(fifo_line_rst_n[0]),
    .wr_en   (rp3_rx_msg_valid),
    .wr_data (rp3_rx_msg_word),
    .wr_full (rp3_rx_fifo_full),
    .rd_clk  (core_clk),
    .rd_rst_n(fifo_core_rst_n[0]),
    .rd_en   (parser_pop & cfg_dl_enable),
    .rd_data (rp3_rx_fifo_data),
    .rd_empty(rp3_rx_fifo_empty)
  );

  // downlink: message parser and sample FIFOs
  logic         parser_wr_en;
  logic [1:0]   parser_wr_carrier;
  logic [7:0]   parser_wr_addr;
  logic [31:0]  parser_wr_data;
  logic         cw_msg_valid;
  logic         cw_msg_timing;
  logic [5:0]   cw_msg_timestamp;
  logic [127:0] cw_msg_payload;
  logic         parser_ev_unmapped;
  logic         parser_ev_malformed;

  rp3_msg_parser u_rp3_msg_parser (
    .clk               (dl_path_clk),
    .rst_n             (core_path_rst_n),
    .fifo_empty        (rp3_rx_fifo_empty),
    .fifo_data         (rp3_rx_fifo_data),
    .fifo_pop          (parser_pop),
    .cfg_map           (cfg_map),
    .cfg_carrier_enable(cfg_carrier_enable[3:0]),
    .sample_wr_en      (parser_wr_en),
    .sample_wr_carrier (parser_wr_carrier),
    .sample_wr_addr    (parser_wr_addr),
    .sample_wr_data    (parser_wr_data),
    .cw_msg_valid      (cw_msg_valid),
    .cw_msg_timing     (cw_msg_timing),
    .cw_msg_timestamp  (cw_msg_timestamp),
    .cw_msg_payload    (cw_msg_payload),
    .ev_unmapped       (parser_ev_unmapped),
    .ev_malformed      (parser_ev_malformed)
  );

  logic         dl_rd_en;
  logic [7:0]   dl_rd_addr;
  logic         dl_sweep;
  logic [3:0]   dl_rd_valid;
  logic [127:0] dl_rd_data;
  logic [3:0]   dl_clear_done;
  logic [3:0]   ul_clear_done;

  for (genvar c = 0; c < 4; c++) begin : g_dl_fifo
    sample_fifo u_dl_fifo (
      .clk       (dl_carrier_clk[c]),
      .rst_n     (core_path_rst_n),
      .clear     (carrier_clear[c]),
      .clear_done(dl_clear_done[c]),
      .rd_en     (dl_rd_en & cfg_dl_enable & cfg_carrier_enable[c]),
      .sweep     (dl_sweep & cfg_carrier_enable[c]),
      .rd_addr   (dl_rd_addr),
      .rd_valid  (dl_rd_valid[c]),
      .rd_data   (dl_rd_data[32*c +: 32]),
      .stage_low (),
      .wr_en     (parser_wr_en & cfg_dl_enable & cfg_carrier_enable[c] & (parser_wr_carrier == 2'(c))),
      .wr_addr   (parser_wr_addr),
      .wr_data   (parser_wr_data)
    );
  end

  // downlink: frame builder and CPRI transmit
  logic         builder_wr_en;
  logic [135:0] builder_wr_data;
  logic         cpri_tx_fifo_full;
  logic         cpri_tx_fifo_empty;
  logic [135:0] cpri_tx_fifo_data;
  logic         cpri_tx_fifo_pop;
  logic         cpri_tx_req_toggle;
  logic [15:0]  cpri_tx_req_pos;

  dl_frame_builder u_dl_frame_builder (
    .clk               (dl_path_clk),
    .free_clk          (core_clk),
    .rst_n             (core_path_rst_n),
    .path_enable       (cfg_dl_enable),
    .req_toggle        (cpri_tx_req_toggle),
    .req_pos           (cpri_tx_req_pos),
    .sched_dl_pos      (dl_pos),
    .sched_dl_cycle    (dl_cycle),
    .sched_dl_locked   (dl_locked),
    .cfg_carrier_enable(cfg_carrier_enable[3:0]),
    .fifo_rd_en        (dl_rd_en),
    .fifo_rd_addr      (dl_rd_addr),
    .fifo_sweep        (dl_sweep),
    .fifo_rd_valid     (dl_rd_valid),
    .fifo_rd_data      (dl_rd_data),
    .tx_wr_en          (builder_wr_en),
    .tx_wr_data        (builder_wr_data),
    .tx_full           (cpri_tx_fifo_full)
  );

  line_fifo #(.WIDTH(136), .DEPTH(LINE_FIFO_DEPTH)) u_cpri_tx_fifo (
    .wr_clk  (core_clk),
    .wr_rst_n(fifo_core_rst_n[1]),
    .wr_en   (builder_wr_en & cfg_dl_enable),
    .wr_data (builder_wr_data),
    .wr_full (cpri_tx_fifo_full),
    .rd_clk  (cpri_tx_clk),
    .rd_rst_n(fifo_line_rst_n[1]),
    .rd_en   (cpri_tx_fifo_pop),
    .rd_data (cpri_tx_fifo_data),
    .rd_empty(cpri_tx_fifo_empty)
  );

  // downlink control words
  logic        dl_cwbuf_enable;
  logic        dl_cwbuf_write;
  logic [7:0]  dl_cwbuf_addr;
  logic [15:0] dl_cwbuf_wdata;
  logic [15:0] dl_cwbuf_unused_rdata;
  logic        dl_cwbuf_read;
  logic [7:0]  dl_cwbuf_read_addr;
  logic [15:0] dl_cwbuf_rdata;
  logic        dl_cw_clear_done;
  logic        ev_dl_cw_drop;

  dl_cw_translator u_dl_cw_translator (
    .clk             (core_clk),
    .rst_n           (core_path_rst_n),
    .chip_rst_n      (core_rst_n),
    .cw_msg_valid    (cw_msg_valid & cfg_dl_enable),
    .cw_msg_timing   (cw_msg_timing),
    .cw_msg_timestamp(cw_msg_timestamp),
    .cw_msg_payload  (cw_msg_payload),
    .sched_dl_pos    (dl_pos),
    .sched_dl_cycle  (dl_cycle),
    .sched_dl_locked (dl_locked),
    .cfg_cw_pointer  (cfg_cw_pointer),
    .cfg_dl_enable   (cfg_dl_enable),
    .cwbuf_enable    (dl_cwbuf_enable),
    .cwbuf_write     (dl_cwbuf_write),
    .cwbuf_addr      (dl_cwbuf_addr),
    .cwbuf_wdata     (dl_cwbuf_wdata),
    .clear_done      (dl_cw_clear_done),
    .ev_dl_cw_drop   (ev_dl_cw_drop)
  );

  sram_dp_256x16 u_dl_cwbuf (
    .a_clk   (core_clk),
    .a_enable(dl_cwbuf_enable),
    .a_write (dl_cwbuf_write),
    .a_read  (1'b0),
    .a_addr  (dl_cwbuf_addr),
    .a_wdata (dl_cwbuf_wdata),
    .a_rdata (dl_cwbuf_unused_rdata),
    .b_clk   (cpri_tx_clk),
    .b_enable(dl_cwbuf_read),
    .b_write (1'b0),
    .b_read  (dl_cwbuf_read),
    .b_addr  (dl_cwbuf_read_addr),
    .b_wdata (16'h0000),
    .b_rdata (dl_cwbuf_rdata)
  );

  cpri_tx_framer u_cpri_tx_framer (
    .clk           (cpri_tx_clk),
    .rst_n         (cpri_tx_rst_n),
    .chip_rst_n    (cpri_tx_chip_rst_n),
    .fifo_empty    (cpri_tx_fifo_empty),
    .fifo_data     (cpri_tx_fifo_data),
    .fifo_pop      (cpri_tx_fifo_pop),
    .req_toggle    (cpri_tx_req_toggle),
    .req_pos       (cpri_tx_req_pos),
    .mark_toggle   (dl_mark_toggle),
    .mark_hfn      (dl_mark_hfn),
    .mark_bfn      (dl_mark_bfn),
    .cwbuf_read    (dl_cwbuf_read),
    .cwbuf_addr    (dl_cwbuf_read_addr),
    .cwbuf_rdata   (dl_cwbuf_rdata),
    .cfg_cw_pointer(cfg_cw_pointer),
    .cfg_l1_version(cfg_l1_version),
    .cfg_l1_startup(cfg_l1_startup),
    .cfg_l1_reset  (cfg_l1_reset),
    .cfg_l1_sdi    (cfg_l1_sdi),
    .rx_lof        (cpri_rx_lof),
    .tx_data       (cpri_tx_data),
    .tx_k          (cpri_tx_k),
    .aligned       (cpri_tx_aligned)
  );

  // uplink: CPRI receive
  logic         cpri_rx_bf_valid;
  logic [135:0] cpri_rx_bf_word;
  logic         cpri_rx_fifo_full;
  logic         cpri_rx_fifo_empty;
  logic [135:0] cpri_rx_fifo_data;
  logic         unpack_pop;
  logic         ul_cwbuf_write;
  logic [7:0]   ul_cwbuf_write_addr;
  logic [15:0]  ul_cwbuf_write_data;
  logic [15:0]  ul_cwbuf_unused_rdata;
  logic [7:0]   rx_l1_version;
  logic [7:0]   rx_l1_startup;
  logic [7:0]   rx_l1_control;
  logic [5:0]   rx_l1_pointer;

  cpri_rx_framer u_cpri_rx_framer (
    .clk             (cpri_rx_clk),
    .rst_n           (cpri_rx_rst_n),
    .chip_rst_n      (cpri_rx_chip_rst_n),
    .rx_data         (cpri_rx_data),
    .rx_k            (cpri_rx_k),
    .bf_valid        (cpri_rx_bf_valid),
    .bf_word         (cpri_rx_bf_word),
    .fifo_full       (cpri_rx_fifo_full),
    .hf_toggle       (cpri_hf_toggle),
    .hf_hfn          (cpri_hf_hfn),
    .sync            (cpri_rx_sync),
    .lof             (cpri_rx_lof),
    .cwbuf_write     (ul_cwbuf_write),
    .cwbuf_addr      (ul_cwbuf_write_addr),
    .cwbuf_wdata     (ul_cwbuf_write_data),
    .rx_l1_version   (rx_l1_version),
    .rx_l1_startup   (rx_l1_startup),
    .rx_l1_control   (rx_l1_control),
    .rx_l1_pointer   (rx_l1_pointer),
    .error_count_gray(cpri_rx_errors_gray)
  );

  line_fifo #(.WIDTH(136), .DEPTH(LINE_FIFO_DEPTH)) u_cpri_rx_fifo (
    .wr_clk  (cpri_rx_clk),
    .wr_rst_n(fifo_line_rst_n[2]),
    .wr_en   (cpri_rx_bf_valid),
    .wr_data (cpri_rx_bf_word),
    .wr_full (cpri_rx_fifo_full),
    .rd_clk  (core_clk),
    .rd_rst_n(fifo_core_rst_n[2]),
    .rd_en   (unpack_pop),
    .rd_data (cpri_rx_fifo_data),
    .rd_empty(cpri_rx_fifo_empty)
  );

  // uplink: sample unpack and sample FIFOs
  logic [3:0]   unpack_wr_en;
  logic [7:0]   unpack_wr_addr;
  logic [127:0] unpack_wr_data;
  logic [3:0]   ul_rd_en;
  logic [7:0]   ul_rd_addr;
  logic [3:0]   ul_sweep;
  logic [3:0]   ul_stage_low;
  logic         ul_access_next;
  logic [3:0]   ul_rd_valid;
  logic [127:0] ul_rd_data;

  // The unpacker keeps the free clock while UL_ENABLE is low and pops each basic frame as soon as
  // the crossing FIFO shows it, so no received frame waits in the FIFO: its reads can come within a
  // few cycles of the enable's return, and a CPRI_RX soft reset cannot empty it.
  ul_sample_unpack u_ul_sample_unpack (
    .clk               (core_clk),
    .rst_n             (core_path_rst_n),
    .fifo_empty        (cpri_rx_fifo_empty),
    .fifo_data         (cpri_rx_fifo_data),
    .fifo_pop          (unpack_pop),
    .sample_busy       ((|(ul_rd_en | ul_sweep)) || ul_access_next || !(&(ul_stage_low | ~cfg_carrier_enable[7:4]))),
    .cfg_carrier_enable(cfg_carrier_enable[7:4]),
    .sample_wr_en      (unpack_wr_en),
    .sample_wr_addr    (unpack_wr_addr),
    .sample_wr_data    (unpack_wr_data)
  );

  for (genvar c = 0; c < 4; c++) begin : g_ul_fifo
    sample_fifo u_ul_fifo (
      .clk       (ul_carrier_clk[c]),
      .rst_n     (core_path_rst_n),
      .clear     (carrier_clear[4+c]),
      .clear_done(ul_clear_done[c]),
      .rd_en     (ul_rd_en[c] & cfg_ul_enable & cfg_carrier_enable[4+c]),
      .sweep     (ul_sweep[c] & cfg_carrier_enable[4+c]),
      .rd_addr   (ul_rd_addr),
      .rd_valid  (ul_rd_valid[c]),
      .rd_data   (ul_rd_data[32*c +: 32]),
      .stage_low (ul_stage_low[c]),
      .wr_en     (unpack_wr_en[c] & cfg_carrier_enable[4+c]),
      .wr_addr   (unpack_wr_addr),
      .wr_data   (unpack_wr_data[32*c +: 32])
    );
  end

  // uplink control words
  logic         ul_cwbuf_enable;
  logic         ul_cwbuf_core_write;
  logic         ul_cwbuf_read;
  logic [7:0]   ul_cwbuf_addr;
  logic [15:0]  ul_cwbuf_wdata;
  logic [15:0]  ul_cwbuf_rdata;
  logic         ctrl_valid;
  logic         ctrl_timing;
  logic [5:0]   ctrl_timestamp;
  logic [127:0] ctrl_payload;
  logic         builder_ctrl_pop;
  logic         ul_cw_clear_done;
  logic         ev_ul_cw_drop;

  sram_dp_256x16 u_ul_cwbuf (
    .a_clk   (cpri_rx_clk),
    .a_enable(ul_cwbuf_write),
    .a_write (ul_cwbuf_write),
    .a_read  (1'b0),
    .a_addr  (ul_cwbuf_write_addr),
    .a_wdata (ul_cwbuf_write_data),
    .a_rdata (ul_cwbuf_unused_rdata),
    .b_clk   (core_clk),
    .b_enable(ul_cwbuf_enable),
    .b_write (ul_cwbuf_core_write),
    .b_read  (ul_cwbuf_read),
    .b_addr  (ul_cwbuf_addr),
    .b_wdata (ul_cwbuf_wdata),
    .b_rdata (ul_cwbuf_rdata)
  );

  ul_cw_translator u_ul_cw_translator (
    .clk           (core_clk),
    .rst_n         (core_path_rst_n),
    .chip_rst_n    (core_rst_n),
    .rx_hf_strobe  (rx_hf_strobe),
    .rx_sync       (rx_sync),
    .cfg_cw_pointer(cfg_cw_pointer),
    .cwbuf_enable  (ul_cwbuf_enable),
    .cwbuf_write   (ul_cwbuf_core_write),
    .cwbuf_read    (ul_cwbuf_read),
    .cwbuf_addr    (ul_cwbuf_addr),
    .cwbuf_wdata   (ul_cwbuf_wdata),
    .cwbuf_rdata   (ul_cwbuf_rdata),
    .ctrl_valid    (ctrl_valid),
    .ctrl_timing   (ctrl_timing),
    .ctrl_timestamp(ctrl_timestamp),
    .ctrl_payload  (ctrl_payload),
    .ctrl_pop      (builder_ctrl_pop & cfg_ul_enable),
    .clear_done    (ul_cw_clear_done),
    .ev_ul_cw_drop (ev_ul_cw_drop)
  );

  // uplink: message builder and RP3 transmit
  logic         msg_builder_wr_en;
  logic [168:0] msg_builder_wr_data;
  logic         rp3_tx_fifo_full;
  logic         rp3_tx_fifo_empty;
  logic [168:0] rp3_tx_fifo_data;
  logic         rp3_tx_fifo_pop;
  logic         rp3_tx_req_toggle;
  logic [10:0]  rp3_tx_req_group;
  logic [4:0]   rp3_tx_req_slot;
  logic         rp3_tx_req_epoch;

  rp3_msg_builder u_rp3_msg_builder (
    .clk               (ul_path_clk),
    .free_clk          (core_clk),
    .rst_n             (core_path_rst_n),
    .path_enable       (cfg_ul_enable),
    .req_toggle        (rp3_tx_req_toggle),
    .req_group         (rp3_tx_req_group),
    .req_slot          (rp3_tx_req_slot),
    .req_epoch         (rp3_tx_req_epoch),
    .sched_ul_group    (ul_group),
    .sched_ul_slot     (ul_slot),
    .sched_ul_locked   (ul_locked),
    .fifo_rd_en        (ul_rd_en),
    .fifo_rd_addr      (ul_rd_addr),
    .fifo_sweep        (ul_sweep),
    .fifo_access_next  (ul_access_next),
    .fifo_rd_valid     (ul_rd_valid),
    .fifo_rd_data      (ul_rd_data),
    .ctrl_valid        (ctrl_valid),
    .ctrl_timing       (ctrl_timing),
    .ctrl_timestamp    (ctrl_timestamp),
    .ctrl_payload      (ctrl_payload),
    .ctrl_pop          (builder_ctrl_pop),
    .cfg_ul_addr       (cfg_ul_addr),
    .cfg_ul_ctrl_addr  (cfg_ul_ctrl_addr),
    .cfg_carrier_enable(cfg_carrier_enable[7:4]),
    .tx_wr_en          (msg_builder_wr_en),
    .tx_wr_data        (msg_builder_wr_data),
    .tx_full           (rp3_tx_fifo_full)
  );

  line_fifo #(.WIDTH(169), .DEPTH(LINE_FIFO_DEPTH)) u_rp3_tx_fifo (
    .wr_clk  (core_clk),
    .wr_rst_n(fifo_core_rst_n[3]),
    .wr_en   (msg_builder_wr_en & cfg_ul_enable),
    .wr_data (msg_builder_wr_data),
    .wr_full (rp3_tx_fifo_full),
    .rd_clk  (rp3_tx_clk),
    .rd_rst_n(fifo_line_rst_n[3]),
    .rd_en   (rp3_tx_fifo_pop),
    .rd_data (rp3_tx_fifo_data),
    .rd_empty(rp3_tx_fifo_empty)
  );

  rp3_tx_framer u_rp3_tx_framer (
    .clk        (rp3_tx_clk),
    .rst_n      (rp3_tx_rst_n),
    .chip_rst_n (rp3_tx_chip_rst_n),
    .fifo_empty (rp3_tx_fifo_empty),
    .fifo_data  (rp3_tx_fifo_data),
    .fifo_pop   (rp3_tx_fifo_pop),
    .req_toggle (rp3_tx_req_toggle),
    .req_group  (rp3_tx_req_group),
    .req_slot   (rp3_tx_req_slot),
    .req_epoch  (rp3_tx_req_epoch),
    .mark_toggle(ul_mark_toggle),
    .mark_group (ul_mark_group),
    .tx_data    (rp3_tx_data),
    .tx_k       (rp3_tx_k),
    .aligned    (rp3_tx_aligned)
  );

  // The scheduler starts once every memory has been cleared after reset. A
  // carrier that is turned off does not hold it back.
  assign clears_done = dl_cw_clear_done
                     & ul_cw_clear_done
                     & (&(dl_clear_done | ~cfg_carrier_enable[3:0]))
                     & (&(ul_clear_done | ~cfg_carrier_enable[7:4]));

  // registers and interrupt
  reg_file u_reg_file (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .reg_write             (reg_write),
    .reg_read              (reg_read),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .cfg_dl_enable         (cfg_dl_enable),
    .cfg_ul_enable         (cfg_ul_enable),
    .cfg_carrier_enable    (cfg_carrier_enable),
    .cfg_soft_reset        (cfg_soft_reset),
    .cfg_dl_offset         (cfg_dl_offset),
    .cfg_ul_offset         (cfg_ul_offset),
    .cfg_cw_pointer        (cfg_cw_pointer),
    .cfg_l1_version        (cfg_l1_version),
    .cfg_l1_startup        (cfg_l1_startup),
    .cfg_l1_reset          (cfg_l1_reset),
    .cfg_l1_sdi            (cfg_l1_sdi),
    .cfg_ul_ctrl_addr      (cfg_ul_ctrl_addr),
    .cfg_ul_addr           (cfg_ul_addr),
    .cfg_map               (cfg_map),
    .st_rp3_rx_aligned     (st_rp3_rx_aligned),
    .st_cpri_rx_sync       (rx_sync),
    .st_dl_locked          (dl_locked),
    .st_ul_locked          (ul_locked),
    .st_cpri_tx_aligned    (st_cpri_tx_aligned),
    .st_rp3_tx_aligned     (st_rp3_tx_aligned),
    .st_dl_align_error     (dl_align_error),
    .st_ul_align_error     (ul_align_error),
    .st_rp3_rx_errors_gray (st_rp3_rx_errors_gray),
    .st_cpri_rx_errors_gray(st_cpri_rx_errors_gray),
    .rx_hf_strobe          (rx_hf_strobe),
    .rx_l1_version         (rx_l1_version),
    .rx_l1_startup         (rx_l1_startup),
    .rx_l1_control         (rx_l1_control),
    .rx_l1_pointer         (rx_l1_pointer),
    .ev_dl_cw_drop         (ev_dl_cw_drop),
    .ev_ul_cw_drop         (ev_ul_cw_drop),
    .ev_unmapped           (parser_ev_unmapped & cfg_dl_enable),
    .ev_malformed          (parser_ev_malformed & cfg_dl_enable),
    .ev_dl_relock          (ev_dl_relock),
    .ev_ul_relock          (ev_ul_relock),
    .irq                   (irq)
  );

endmodule

`default_nettype wire
