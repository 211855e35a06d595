// ----------------------------------------------------------------------------
// scan_out_gate.sv - scan output held low outside scan test
// ----------------------------------------------------------------------------

module scan_out_gate (
  input  logic chain,
  input  logic scan_mode,
  output logic scan_out
);

  sg13g2_and2_1 u_and (
    .A (chain),
    .B (scan_mode),
    .X (scan_out)
  );

endmodule
