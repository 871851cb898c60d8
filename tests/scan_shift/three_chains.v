// Three stitched scan chains

module three_chains (clk, cfg_clk, scan_en, scan_mode, scan_in, scan_out, data_in, data_out);
  input clk;
  input cfg_clk;
  input scan_en;
  input scan_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input [1:0] data_in;
  output data_out;
  wire scan_in0_buffered;
  wire gated_clk;
  wire scan_enable_buffered;
  wire q0;
  wire q1;
  wire q1_inverted;
  wire q2;
  wire q3;
  wire q4;
  wire q5;
  wire q6;
  wire q7;
  wire q8;
  wire d1;
  wire d3;

  // Chain 0 on clk, with a buffer and an inverter on the way
  BUFx2_ASAP7_75t_L u_scan_in0_buffer (.A(scan_in[0]), .Y(scan_in0_buffered));
  SDFHx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in0_buffered), .QN(q0));
  NAND2xp5_ASAP7_75t_L u_logic1 (.A(q0), .B(data_in[1]), .Y(d1));
  SDFHx2_ASAP7_75t_L u_flop1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_L u_scan_invert (.A(q1), .Y(q1_inverted));
  SDFHx1_ASAP7_75t_L u_flop2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1_inverted), .QN(q2));
  XOR2xp5_ASAP7_75t_L u_logic3 (.A(q2), .B(q0), .Y(d3));
  SDFHx1_ASAP7_75t_L u_flop3 (.CLK(clk), .D(d3), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_L u_scan_out0 (.A(q3), .Y(scan_out[0]));

  // Chain 1 behind a clock gate on clk
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(data_in[1]), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_flop4 (.CLK(gated_clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[1]), .QN(q4));
  SDFHx1_ASAP7_75t_L u_flop5 (.CLK(gated_clk), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
  SDFHx3_ASAP7_75t_L u_flop6 (.CLK(gated_clk), .D(q5), .SE(scan_en), .SI(q5), .QN(q6));
  BUFx2_ASAP7_75t_L u_scan_out1 (.A(q6), .Y(scan_out[1]));

  // Chain 2 on cfg_clk, with a buffered enable and a functional load on the last flop
  BUFx2_ASAP7_75t_L u_enable_buffer (.A(scan_en), .Y(scan_enable_buffered));
  SDFHx1_ASAP7_75t_L u_flop7 (.CLK(cfg_clk), .D(data_in[1]), .SE(scan_enable_buffered), .SI(scan_in[2]), .QN(q7));
  SDFHx1_ASAP7_75t_L u_flop8 (.CLK(cfg_clk), .D(q7), .SE(scan_enable_buffered), .SI(q7), .QN(q8));
  INVx1_ASAP7_75t_L u_data_out (.A(q8), .Y(data_out));
  BUFx2_ASAP7_75t_L u_scan_out2 (.A(q8), .Y(scan_out[2]));
endmodule
