module SDFHx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  // nonblocking, so that a zero-delay netlist shifts without races along the clock tree
  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
