// =============================================================================
// checks_scan_no_top.v
// Netlist that lacks the top module
// =============================================================================
// expect: no module jota_cpc

module jota_cpc_core (core_clk, scan_in, scan_out);
  input core_clk;
  input [15:0] scan_in;
  output [15:0] scan_out;

  BUFx2_ASAP7_75t_R u_buffer (.A(scan_in[0]), .Y(scan_out[0]));
endmodule
