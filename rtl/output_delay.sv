`default_nettype none

// Placed delay cells between a transmit output's flop and its pad
module output_delay #(
  // At fast a 16 mA pad at 10 pF rises in 1.83 ns and falls in 1.50, so with 5% OCV the data must reach its pad
  // (1.05 + 1.05 * 1.83) / 0.95 - 1.50 = 1.63 ns after the clock: tree 0.20 + flop and mux 0.18 + five cells 1.34 = 1.72.
  // At slow 0.50 + 0.43 + 2.99 = 3.92, and 1.05 * (3.92 + 4.38) - 0.95 * 4.28 = 4.65 ns after the clock, inside 6.73 (RP3).
  // A sixth cell adds about 0.33 ns at fast and 0.73 ns at slow (5.42 ns after the clock, still inside 6.73).
  parameter int STAGES = 5
) (
  input  logic data_in,
  output logic data_out
);

  logic [STAGES:0] chain;

  assign chain[0] = data_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    (* keep *)
    sg13g2_dlygate4sd3_1 u_cell (
      .A(chain[stage]),
      .X(chain[stage + 1])
    );
  end

  assign data_out = chain[STAGES];

endmodule

`default_nettype wire
