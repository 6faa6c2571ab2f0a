`default_nettype none

// RP3 address lookup in the 16-entry map; the lowest valid matching entry wins.
module address_map (
  input  logic [255:0] cfg_map,
  input  logic [12:0]  address,
  output logic         hit,
  output logic [1:0]   carrier
);

  logic [15:0] match;
  logic [15:0] first;
  logic [15:0] below;

  // Entry compares
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      match[e] = cfg_map[16 * e + 15] && cfg_map[16 * e +: 13] == address;
    end
  end

  // Lowest match, then an AND-OR select so the depth stays logarithmic
  assign below[0] = 1'b0;
  for (genvar e = 1; e < 16; e++) begin : g_below
    assign below[e] = |match[e - 1:0];
  end

  assign first = match & ~below;

  always_comb begin
    carrier = '0;
    for (int e = 0; e < 16; e++) begin
      carrier = carrier | ({2{first[e]}} & cfg_map[16 * e + 13 +: 2]);
    end
  end

  assign hit = |match;

endmodule

`default_nettype wire
