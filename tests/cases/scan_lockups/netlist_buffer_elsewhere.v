// Two scan flops on different clocks joined by one lockup latch
module lockup_case (core_clk, line_clk, scan_in, scan_en, scan_out);
  input core_clk;
  input line_clk;
  input scan_in;
  input scan_en;
  output scan_out;
  wire line_q;
  wire lockup_q;
  wire lockup_far;
  wire lockup_stray;
  wire high;
  wire low;

  sg13g2_sdfrbpq_1 \u_line.data_q[0]$_DFF_P_  (.CLK(line_clk),
    .D(low),
    .RESET_B(high),
    .SCD(scan_in),
    .SCE(scan_en),
    .Q(line_q));
  sg13g2_dllrq_1 scan_lockup_0_0 (.D(line_q),
    .GATE_N(line_clk),
    .RESET_B(high),
    .Q(lockup_q));
  sg13g2_sdfrbpq_1 \u_core.data_q[0]$_DFF_P_  (.CLK(core_clk),
    .D(low),
    .RESET_B(high),
    .SCD(lockup_far),
    .SCE(scan_en),
    .Q(scan_out));
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_buf_2 wire_0 (.A(lockup_stray),
    .X(lockup_far));
endmodule
