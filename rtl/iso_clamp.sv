// ----------------------------------------------------------------------------
// iso_clamp.sv - isolation clamp to zero on a switched output
// ----------------------------------------------------------------------------

module iso_clamp (
  input  logic signal,
  input  logic iso_n,
  output logic clamped
);

  sg13g2_and2_1 u_and (
    .A (signal),
    .B (iso_n),
    .X (clamped)
  );

endmodule
