module dsv_slice (a, b, c, d);
 input a;
 input b;
 output c;
 output d;
 wire n1;
 wire n2;
 wire n3;
 wire spare_00_00_tie_lo;

 INVx2_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
 NAND2xp33_ASAP7_75t_L u_nand (.A(n1), .B(b), .Y(n2));
 DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(a), .D(n2), .QN(n3));
 DHLx1_ASAP7_75t_SL u_latch (.CLK(a), .D(n3), .Q(c));
 SDFHx1_ASAP7_75t_L u_scan (.CLK(a), .D(n3), .SE(b), .SI(n1), .QN(d));
 fakeram7_128x64 u_bank0 ();
 TIELOx1_ASAP7_75t_L spare_00_00_tie (.L(spare_00_00_tie_lo));
 OR2x2_ASAP7_75t_L spare_00_00_or2_0 (.A(spare_00_00_tie_lo), .B(spare_00_00_tie_lo), .Y());
 SDFHx1_ASAP7_75t_SL spare_00_00_sdfh_0 (.CLK(a), .D(spare_00_00_tie_lo), .SE(b), .SI(spare_00_00_tie_lo), .QN());
endmodule
