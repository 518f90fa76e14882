// ============================================================================
// scan_clock_gate.sv
// Clock gate cell model for the scan testbench
// ============================================================================

// Yosys drops this cell when it reads the kit's Liberty, because its latch is
// given only as a statetable, so the table is written out here.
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
