// Netlist with a cell of no known library

module foreign_cell (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_L u_invert (.A(a), .Y(n1));
  sky_buf_1 u_buffer (.A(n1), .X(y));
endmodule
