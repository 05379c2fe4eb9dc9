// tonopah_sre.v    Small stand-in netlist for the read-back tests
module tonopah_sre (clk, rst_n, tap_valid, tap_data, res_valid, ahb_hsel, scan_in, scan_out);
  input clk;
  input rst_n;
  input tap_valid;
  input [1:0] tap_data;
  output res_valid;
  input ahb_hsel;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire tap_d;
  wire tap_q;
  wire res_d;
  wire res_q;
  AND2x2_ASAP7_75t_R u_and (.A(tap_valid), .B(tap_data[0]), .Y(tap_d));
  DFFHQNx1_ASAP7_75t_R u_tap_reg (.CLK(clk), .D(tap_d), .QN(tap_q));
  XOR2x1_ASAP7_75t_R u_xor (.A(tap_q), .B(tap_data[1]), .Y(res_d));
  DFFHQNx1_ASAP7_75t_R u_res_reg (.CLK(clk), .D(res_d), .QN(res_q));
  BUFx2_ASAP7_75t_R u_res_buf (.A(res_q), .Y(res_valid));
  BUFx2_ASAP7_75t_R u_scan_buf (.A(scan_in[0]), .Y(scan_out[0]));
endmodule
