// Deliberately bad netlist for the size table: sg13g2_and2_8 is no cell of the kit's library.
module srch (clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire d;

  sg13g2_and2_8 _00001_ (.A(a), .B(b), .X(d));
  sg13g2_dfrbpq_1 \u_capture.sample_valid$_DFF_PN0_  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(y));
endmodule
