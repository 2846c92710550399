module dsv_top (req_valid, req_ready, apb_psel);
 input req_valid;
 output req_ready;
 input apb_psel;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire spare_00_00_tie_lo;

 dsv_slice u_slice0 (.a(req_valid), .b(apb_psel));
 dsv_slice u_slice1 (.a(req_valid), .b(apb_psel));
 dsv_slice u_slice2 (.a(req_valid), .b(apb_psel));
 dsv_slice u_slice3 (.a(req_valid), .b(apb_psel));
 fakeram_256x64 u_meta_way0 (.clk(n4), .ce_in(req_valid));
 INVxp33_ASAP7_75t_R u_inv (.A(req_valid), .Y(n1));
 SDFHx1_ASAP7_75t_SL u_flop (.CLK(n4), .D(n1), .SE(apb_psel), .SI(n1), .QN(n2));
 ICGx1_ASAP7_75t_SL u_gate (.CLK(req_valid), .ENA(n2), .SE(apb_psel), .GCLK(n4));
 BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L u_out (.A(n3), .Y(req_ready));
 TIELOx1_ASAP7_75t_SL spare_00_00_tie (.L(spare_00_00_tie_lo));
 INVxp33_ASAP7_75t_R spare_00_00_inv_0 (.A(spare_00_00_tie_lo), .Y());
 OR2x2_ASAP7_75t_SL spare_00_00_or2_0 (.A(spare_00_00_tie_lo), .B(spare_00_00_tie_lo), .Y());
 DFFHQNx1_ASAP7_75t_L spare_00_00_dffhqn_0 (.CLK(n4), .D(spare_00_00_tie_lo), .QN());
endmodule
