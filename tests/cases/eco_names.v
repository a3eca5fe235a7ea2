// Netlist of the ECO electrical-mend test (tests/eco_names.tcl), written by hand. Every
// cell and net but the ports has a name that the database keeps with escapes.
module eco_names (a, b, y, z);
  input a;
  input b;
  output [9:0] y;
  output z;
  wire \u_x.mem[3][5] ;
  wire \u_y/slash ;
  sg13g2_buf_1 \u_x.drv[0]  (.A(a), .X(\u_x.mem[3][5] ));
  sg13g2_buf_1 \u_y.ld[0]  (.A(\u_x.mem[3][5] ), .X(y[0]));
  sg13g2_buf_1 \u_y.ld[1]  (.A(\u_x.mem[3][5] ), .X(y[1]));
  sg13g2_buf_1 \u_y.ld[2]  (.A(\u_x.mem[3][5] ), .X(y[2]));
  sg13g2_buf_1 \u_y.ld[3]  (.A(\u_x.mem[3][5] ), .X(y[3]));
  sg13g2_buf_1 \u_y.ld[4]  (.A(\u_x.mem[3][5] ), .X(y[4]));
  sg13g2_buf_1 \u_y.ld[5]  (.A(\u_x.mem[3][5] ), .X(y[5]));
  sg13g2_buf_1 \u_y.ld[6]  (.A(\u_x.mem[3][5] ), .X(y[6]));
  sg13g2_buf_1 \u_y.ld[7]  (.A(\u_x.mem[3][5] ), .X(y[7]));
  sg13g2_buf_1 \u_y.ld[8]  (.A(\u_x.mem[3][5] ), .X(y[8]));
  sg13g2_buf_1 \u_y.ld[9]  (.A(\u_x.mem[3][5] ), .X(y[9]));
  sg13g2_buf_1 \u_z/src[1]  (.A(b), .X(\u_y/slash ));
  sg13g2_buf_1 \u_z.q[1][2]  (.A(\u_y/slash ), .X(z));
endmodule
