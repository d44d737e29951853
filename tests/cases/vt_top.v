// A top netlist in RVT alone, with its four planes and one SRAM as macros
module cresset (a, b, y);
  input a;
  input b;
  output [3:0] y;
  wire n1;

  AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(n1));
  cresset_plane u_plane0 (.a(n1), .b(b), .y(y[0]));
  cresset_plane u_plane1 (.a(n1), .b(b), .y(y[1]));
  cresset_plane u_plane2 (.a(n1), .b(b), .y(y[2]));
  cresset_plane u_plane3 (.a(n1), .b(b), .y(y[3]));
  fakeram_256x64 u_ctx_ram0 ();
endmodule
