// ============================================================================
// rst_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan shift must never reset a chain, so the port drives the domain reset
  // directly while scan_mode is high.
  assign rst_out_n = scan_mode ? rst_in_n : stage2_q;

endmodule
