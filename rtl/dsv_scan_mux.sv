module dsv_scan_mux (
  input  logic scan_mode,
  input  logic functional,
  input  logic bypass,
  output logic selected
);

  logic functional_mode;

  // kit cells, which synthesis keeps, so that case analysis on scan_mode stops the bypass input at the AO22
  INVx1_ASAP7_75t_L u_select (
    .A(scan_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1(bypass),
    .A2(scan_mode),
    .B1(functional),
    .B2(functional_mode),
    .Y (selected)
  );

endmodule
