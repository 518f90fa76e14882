// ============================================================================
// sg13g2_slgcp_1.sv
// Formal model of the scan clock-gate cell
// ============================================================================

// The latch and AND gate of the kit cell are kept so that the proof scripts
// can run formalff -declockgate, which turns each register behind this gate
// into an enable register on the free-running clock. The scripts then fail if
// any latch is left, because the solver would treat it as a wire and every
// gated register would load on every cycle.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
