// ============================================================================
// cdc_sync2.sv
// Two-stage synchronizer
// ============================================================================

module cdc_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset: both stages keep sampling through either domain's reset, so the
  // synchronized value is true again as soon as the reset ends.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
