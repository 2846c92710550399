// expect: SCAN CHAINS PASS
// exit: 0
// args: --top scan_parent --expect-chains 2 --slice-netlist tests/cases/scan_chains_block_good.v
module scan_part (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 SDFHx1_ASAP7_75t_L part_0 (.CLK(clk),
    .QN(scan_out[0]),
    .D(scan_in[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L part_1 (.CLK(clk),
    .QN(scan_out[1]),
    .D(scan_in[0]),
    .SE(scan_en),
    .SI(scan_in[1]));
endmodule

module scan_parent (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire head_0;
 wire head_1;

 SDFHx1_ASAP7_75t_L own_0 (.CLK(clk),
    .QN(head_0),
    .D(scan_in[1]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L own_1 (.CLK(clk),
    .QN(head_1),
    .D(scan_in[0]),
    .SE(scan_en),
    .SI(scan_in[1]));
 scan_part u_part (.clk(clk),
    .scan_en(scan_en),
    .scan_in({head_1,
    head_0}),
    .scan_out({scan_out[1],
    scan_out[0]}));
endmodule
