`default_nettype none

// RP3 address lookup in the 16-entry map, where the lowest valid matching entry wins. The entry
// compares are registered before the priority select, and the select is registered again, so hit
// and carrier follow the address by two cycles.
module address_map (
  input  logic         clk,
  input  logic [255:0] cfg_map,
  input  logic [12:0]  address,
  output logic         hit,
  output logic [1:0]   carrier
);

  logic [15:0] match;
  logic [15:0] below;
  logic [15:0] first;
  logic [1:0]  first_carrier;

  // Entry compares
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      match[e] <= cfg_map[16 * e + 15] && cfg_map[16 * e +: 13] == address;
    end
  end

  // Lowest match
  assign below[0] = 1'b0;
  for (genvar e = 1; e < 16; e++) begin : g_below
    assign below[e] = |match[e - 1:0];
  end

  assign first = match & ~below;

  always_comb begin
    first_carrier = '0;
    for (int e = 0; e < 16; e++) begin
      first_carrier = first_carrier | ({2{first[e]}} & cfg_map[16 * e + 13 +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    hit     <= |match;
    carrier <= first_carrier;
  end

endmodule

`default_nettype wire
