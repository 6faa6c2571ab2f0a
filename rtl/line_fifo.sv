`default_nettype none

// Asynchronous FIFO for one line crossing. The words are held in DEPTH flop entries of the
// write clock and leave through a read mux in the read clock, first word falling through.
// Each side counts 2*DEPTH pointer states as an entry index and a lap bit and hands the
// pointer to the other side as a registered Gray code. The code is taken from the centred
// part of the reflected Gray sequence, so the wrap back to the first state changes one bit
// at any depth, not only at powers of two.

module line_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  // Depth range
  // An elaboration $fatal is only a warning in a Verilator build that runs with -Wno-fatal,
  // so the branch also instantiates a module that does not exist, which stops every tool.
  if (DEPTH < 4 || DEPTH > 16) begin : g_depth_check
    $fatal(1, "line_fifo: DEPTH %0d is outside 4 to 16", DEPTH);
    line_fifo_depth_outside_4_to_16 u_depth_check ();
  end

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int GRAY_WIDTH = $clog2(2 * DEPTH);
  localparam int GRAY_OFFSET = 2 ** (GRAY_WIDTH - 1) - DEPTH;
  localparam logic [GRAY_WIDTH-1:0] GRAY_RESET = GRAY_WIDTH'(GRAY_OFFSET ^ (GRAY_OFFSET >> 1));

  // Pointer codes
  function automatic logic [GRAY_WIDTH-1:0] pointer_gray(input logic lap, input logic [INDEX_WIDTH-1:0] index);
    logic [GRAY_WIDTH-1:0] code;
    code = GRAY_WIDTH'(index) + GRAY_WIDTH'(GRAY_OFFSET) + (lap ? GRAY_WIDTH'(DEPTH) : '0);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [INDEX_WIDTH:0] gray_pointer(input logic [GRAY_WIDTH-1:0] gray);
    logic [GRAY_WIDTH-1:0] code;
    logic [GRAY_WIDTH-1:0] step;
    code[GRAY_WIDTH-1] = gray[GRAY_WIDTH-1];
    for (int bit_index = GRAY_WIDTH - 2; bit_index >= 0; bit_index--) begin
      code[bit_index] = code[bit_index+1] ^ gray[bit_index];
    end
    step = code - GRAY_WIDTH'(GRAY_OFFSET);
    if (step >= GRAY_WIDTH'(DEPTH)) begin
      return {1'b1, INDEX_WIDTH'(step - GRAY_WIDTH'(DEPTH))};
    end
    return {1'b0, INDEX_WIDTH'(step)};
  endfunction

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [INDEX_WIDTH-1:0] wr_index_q;
  logic                   wr_lap_q;
  logic [GRAY_WIDTH-1:0]  wr_gray_q;
  logic [INDEX_WIDTH-1:0] wr_index_next;
  logic                   wr_lap_next;
  logic [GRAY_WIDTH-1:0]  rd_gray_wr;
  logic [INDEX_WIDTH-1:0] rd_index_wr_q;
  logic                   rd_lap_wr_q;
  logic [INDEX_WIDTH-1:0] rd_index_q;
  logic                   rd_lap_q;
  logic [GRAY_WIDTH-1:0]  rd_gray_q;
  logic [INDEX_WIDTH-1:0] rd_index_next;
  logic                   rd_lap_next;
  logic [GRAY_WIDTH-1:0]  wr_gray_rd;
  logic [INDEX_WIDTH-1:0] wr_index_rd_q;
  logic                   wr_lap_rd_q;

  // Write pointer
  always_comb begin
    if (wr_index_q == INDEX_WIDTH'(DEPTH - 1)) begin
      wr_index_next = '0;
      wr_lap_next = !wr_lap_q;
    end else begin
      wr_index_next = wr_index_q + 1'b1;
      wr_lap_next = wr_lap_q;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_index_q <= '0;
      wr_lap_q <= 1'b0;
      wr_gray_q <= GRAY_RESET;
    end else if (wr_en) begin
      wr_index_q <= wr_index_next;
      wr_lap_q <= wr_lap_next;
      wr_gray_q <= pointer_gray(wr_lap_next, wr_index_next);
    end
  end

  // Storage
  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[wr_index_q] <= wr_data;
    end
  end

  // Read pointer seen by the writer
  sync_2ff #(
    .WIDTH      (GRAY_WIDTH),
    .RESET_VALUE(GRAY_RESET)
  ) u_rd_gray_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray_q),
    .q    (rd_gray_wr)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      {rd_lap_wr_q, rd_index_wr_q} <= '0;
    end else begin
      {rd_lap_wr_q, rd_index_wr_q} <= gray_pointer(rd_gray_wr);
    end
  end

  assign wr_full = (wr_index_q == rd_index_wr_q) && (wr_lap_q != rd_lap_wr_q);

  // Read pointer
  always_comb begin
    if (rd_index_q == INDEX_WIDTH'(DEPTH - 1)) begin
      rd_index_next = '0;
      rd_lap_next = !rd_lap_q;
    end else begin
      rd_index_next = rd_index_q + 1'b1;
      rd_lap_next = rd_lap_q;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_index_q <= '0;
      rd_lap_q <= 1'b0;
      rd_gray_q <= GRAY_RESET;
    end else if (rd_en) begin
      rd_index_q <= rd_index_next;
      rd_lap_q <= rd_lap_next;
      rd_gray_q <= pointer_gray(rd_lap_next, rd_index_next);
    end
  end

  // Write pointer seen by the reader
  sync_2ff #(
    .WIDTH      (GRAY_WIDTH),
    .RESET_VALUE(GRAY_RESET)
  ) u_wr_gray_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray_q),
    .q    (wr_gray_rd)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      {wr_lap_rd_q, wr_index_rd_q} <= '0;
    end else begin
      {wr_lap_rd_q, wr_index_rd_q} <= gray_pointer(wr_gray_rd);
    end
  end

  assign rd_empty = (rd_index_q == wr_index_rd_q) && (rd_lap_q == wr_lap_rd_q);
  assign rd_data = storage[rd_index_q];

  // Usage checks
  always_ff @(posedge wr_clk) begin
    assert (!(wr_en && wr_full)) else $error("line_fifo: write while full");
  end

  always_ff @(posedge rd_clk) begin
    assert (!(rd_en && rd_empty)) else $error("line_fifo: read while empty");
  end

endmodule

`default_nettype wire
