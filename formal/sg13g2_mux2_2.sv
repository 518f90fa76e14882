// ============================================================================
// sg13g2_mux2_2.sv
// Formal model of the test clock multiplexer cell
// ============================================================================

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
