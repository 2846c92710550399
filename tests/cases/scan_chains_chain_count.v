// expect: 3 chains, 2 expected
// exit: 1
// args: --top scan_case --expect-chains 2 --rtl tests/cases/scan_case.sv rtl/dsv_sync.sv rtl/dsv_clock_gate.sv
module scan_case (clk_a,
    clk_b,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk_a;
 input clk_b;
 input scan_en;
 input data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clk_a_leaf;
 wire clk_a_gated;
 wire clk_b_n;
 wire clk_b_leaf;
 wire se;
 wire a0;
 wire a0_hold;
 wire a1;
 wire a2;
 wire b0;
 wire b0_n;
 wire b1;
 wire sync_d;
 wire sync_0;
 wire sync_0_n;
 wire sync_1;

 BUFx4_ASAP7_75t_L clkbuf_a (.A(clk_a),
    .Y(clk_a_leaf));
 ICGx1_ASAP7_75t_L \u_gate.u_icg  (.CLK(clk_a_leaf),
    .ENA(data_in),
    .SE(se),
    .GCLK(clk_a_gated));
 CKINVDCx5p33_ASAP7_75t_R clkinv_b0 (.A(clk_b),
    .Y(clk_b_n));
 CKINVDCx5p33_ASAP7_75t_R clkinv_b1 (.A(clk_b_n),
    .Y(clk_b_leaf));
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se));
 SDFHx1_ASAP7_75t_L \shift_a[0]$_DFF_P_  (.CLK(clk_a_gated),
    .QN(a0),
    .D(data_in),
    .SE(se),
    .SI(scan_in[0]));
 HB1xp67_ASAP7_75t_L hold_0 (.A(a0),
    .Y(a0_hold));
 SDFHx1_ASAP7_75t_L \shift_a[1]$_DFF_P_  (.CLK(clk_a_gated),
    .QN(a1),
    .D(a0),
    .SE(se),
    .SI(a0_hold));
 SDFHx2_ASAP7_75t_L \shift_a[2]$_DFF_P_  (.CLK(clk_a_gated),
    .QN(a2),
    .D(a1),
    .SE(se),
    .SI(a1));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(a2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \shift_b[0]$_DFF_P_  (.CLK(clk_b_leaf),
    .QN(b0),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R scan_inverter_1 (.A(b0),
    .Y(b0_n));
 SDFHx1_ASAP7_75t_L \shift_b[1]$_DFF_P_  (.CLK(clk_b_leaf),
    .QN(b1),
    .D(b0),
    .SE(scan_en),
    .SI(b0_n));
 assign scan_out[1] = b1;
 assign scan_out[2] = scan_in[2];
 XNOR2x1_ASAP7_75t_R sync_input (.A(a2),
    .B(b1),
    .Y(sync_d));
 SDFHx1_ASAP7_75t_L \u_sync.first_stage$_DFF_P_  (.CLK(clk_b_leaf),
    .QN(sync_0),
    .D(sync_d),
    .SE(se),
    .SI(sync_d));
 INVx1_ASAP7_75t_L sync_inverter (.A(sync_0),
    .Y(sync_0_n));
 SDFHx1_ASAP7_75t_L \u_sync.second_stage$_DFF_P_  (.CLK(clk_b_leaf),
    .QN(sync_1),
    .D(sync_0_n),
    .SE(se),
    .SI(sync_0_n));
 INVx1_ASAP7_75t_L data_out_inverter (.A(sync_1),
    .Y(data_out));
endmodule
