`default_nettype none

// Reset of every clock domain. The chip reset is asserted at once everywhere and released
// through a synchronizer in each domain; a line domain is also held by its soft reset bit, and
// the core datapath by the CORE bit. Each crossing FIFO's line side has its own reset, which
// both its line domain's bit and the CORE bit assert, so the FIFO empties on both sides when
// either end is reset. The core side of a FIFO leaves reset only after its line side has been
// released and that has been reported back into the core. Each line domain also has a reset
// that only the chip reset asserts, for its toggles to the core. In test mode every reset
// follows rst_n directly.
//
// A soft reset of a receive domain, and the CORE bit on a transmit FIFO's line side, are taken
// at an edge of the line clock, through the synchronizer's data input. Those domains write the
// control-word buffer or load registers that outlive the reset, and an asynchronous assertion
// could land inside the setup or hold window of such a write. If the line clock is stopped, the
// bit asserts the reset at once after it has been high for eight core cycles, by which time a
// running clock has already taken it.

module reset_ctrl (
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       core_clk,
  input  logic       rp3_rx_clk,
  input  logic       cpri_tx_clk,
  input  logic       cpri_rx_clk,
  input  logic       rp3_tx_clk,
  input  logic [4:0] soft_reset,
  output logic       core_rst_n,
  output logic       core_path_rst_n,
  output logic       rp3_rx_rst_n,
  output logic       cpri_tx_rst_n,
  output logic       cpri_rx_rst_n,
  output logic       rp3_tx_rst_n,
  output logic       rp3_rx_chip_rst_n,
  output logic       cpri_tx_chip_rst_n,
  output logic       cpri_rx_chip_rst_n,
  output logic       rp3_tx_chip_rst_n,
  output logic [3:0] fifo_line_rst_n,
  output logic [3:0] fifo_core_rst_n
);

  // Receive domains take their own bit, and transmit FIFOs' line sides the CORE bit, at a line
  // clock edge
  localparam logic [3:0] LINE_SOFT_AT_EDGE = 4'b0101;
  localparam logic [3:0] FIFO_CORE_AT_EDGE = 4'b1010;

  logic       core_sync_rst_n;
  logic       core_path_raw_rst_n;
  logic       core_path_sync_rst_n;
  logic       core_soft_reset;
  logic [3:0] line_clk;
  logic [3:0] line_raw_rst_n;
  logic [3:0] line_sync_rst_n;
  logic [3:0] line_rst_n;
  logic [3:0] line_chip_sync_rst_n;
  logic [3:0] line_chip_rst_n;
  logic [3:0] fifo_line_raw_rst_n;
  logic [3:0] fifo_line_sync_rst_n;
  logic [7:0] core_soft_held;
  logic [3:0][7:0] line_soft_held;
  logic [3:0] line_released_q;
  logic [3:0] line_released_core;
  logic [3:0] fifo_core_rst_n_q;

  // Core
  sync_2ff #(
    .WIDTH(1)
  ) u_core_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (core_sync_rst_n)
  );

  assign core_rst_n = test_mode ? rst_n : core_sync_rst_n;

  // Core datapath
  assign core_soft_reset = soft_reset[4];
  assign core_path_raw_rst_n = rst_n && (test_mode || !core_soft_reset);

  sync_2ff #(
    .WIDTH(1)
  ) u_core_path_sync (
    .clk  (core_clk),
    .rst_n(core_path_raw_rst_n),
    .d    (1'b1),
    .q    (core_path_sync_rst_n)
  );

  assign core_path_rst_n = test_mode ? rst_n : core_path_sync_rst_n;

  // Stopped-clock fallback
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_soft_held <= '0;
    end else begin
      core_soft_held <= {core_soft_held[6:0], core_soft_reset};
    end
  end

  // Line domains, in the bit order of soft_reset
  assign line_clk = {rp3_tx_clk, cpri_rx_clk, cpri_tx_clk, rp3_rx_clk};

  for (genvar line = 0; line < 4; line++) begin : g_line
    logic line_soft_async;
    logic line_soft_sync;
    logic core_soft_async;
    logic core_soft_sync;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_soft_held[line] <= '0;
      end else begin
        line_soft_held[line] <= {line_soft_held[line][6:0], soft_reset[line]};
      end
    end

    if (LINE_SOFT_AT_EDGE[line]) begin : g_line_soft_at_edge
      assign line_soft_async = soft_reset[line] && line_soft_held[line][7];
      assign line_soft_sync  = soft_reset[line];
    end else begin : g_line_soft_at_once
      assign line_soft_async = soft_reset[line];
      assign line_soft_sync  = 1'b0;
    end

    if (FIFO_CORE_AT_EDGE[line]) begin : g_core_at_edge
      assign core_soft_async = core_soft_reset && core_soft_held[7];
      assign core_soft_sync  = core_soft_reset;
    end else begin : g_core_at_once
      assign core_soft_async = core_soft_reset;
      assign core_soft_sync  = 1'b0;
    end

    assign line_raw_rst_n[line] = rst_n && (test_mode || !line_soft_async);

    sync_2ff #(
      .WIDTH(1)
    ) u_sync (
      .clk  (line_clk[line]),
      .rst_n(line_raw_rst_n[line]),
      .d    (test_mode || !line_soft_sync),
      .q    (line_sync_rst_n[line])
    );

    assign line_rst_n[line] = test_mode ? rst_n : line_sync_rst_n[line];

    sync_2ff #(
      .WIDTH(1)
    ) u_chip_sync (
      .clk  (line_clk[line]),
      .rst_n(rst_n),
      .d    (1'b1),
      .q    (line_chip_sync_rst_n[line])
    );

    assign line_chip_rst_n[line] = test_mode ? rst_n : line_chip_sync_rst_n[line];

    // Line side of the crossing FIFO
    assign fifo_line_raw_rst_n[line] = rst_n && (test_mode || !(soft_reset[line] || core_soft_async));

    sync_2ff #(
      .WIDTH(1)
    ) u_fifo_sync (
      .clk  (line_clk[line]),
      .rst_n(fifo_line_raw_rst_n[line]),
      .d    (test_mode || !core_soft_sync),
      .q    (fifo_line_sync_rst_n[line])
    );

    assign fifo_line_rst_n[line] = test_mode ? rst_n : fifo_line_sync_rst_n[line];

    // Release report
    always_ff @(posedge line_clk[line] or negedge fifo_line_rst_n[line]) begin
      if (!fifo_line_rst_n[line]) begin
        line_released_q[line] <= 1'b0;
      end else begin
        line_released_q[line] <= 1'b1;
      end
    end

    sync_2ff #(
      .WIDTH(1)
    ) u_released_sync (
      .clk  (core_clk),
      .rst_n(core_path_rst_n),
      .d    (line_released_q[line]),
      .q    (line_released_core[line])
    );

    always_ff @(posedge core_clk or negedge core_path_rst_n) begin
      if (!core_path_rst_n) begin
        fifo_core_rst_n_q[line] <= 1'b0;
      end else begin
        fifo_core_rst_n_q[line] <= line_released_core[line] && !soft_reset[line];
      end
    end

    assign fifo_core_rst_n[line] = test_mode ? rst_n : fifo_core_rst_n_q[line];
  end

  assign rp3_rx_rst_n = line_rst_n[0];
  assign cpri_tx_rst_n = line_rst_n[1];
  assign cpri_rx_rst_n = line_rst_n[2];
  assign rp3_tx_rst_n = line_rst_n[3];

  assign rp3_rx_chip_rst_n = line_chip_rst_n[0];
  assign cpri_tx_chip_rst_n = line_chip_rst_n[1];
  assign cpri_rx_chip_rst_n = line_chip_rst_n[2];
  assign rp3_tx_chip_rst_n = line_chip_rst_n[3];

endmodule

`default_nettype wire
