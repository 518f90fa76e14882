// ============================================================================
// sram_states.sv
// Clock edges in each enable state of an SRAM port
// ============================================================================

module sram_states #(
  parameter string PORT = "A"
) (
  input logic clock,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  real    from_ns = 0.0;
  real    to_ns   = -1.0;
  longint edges   = 0;
  longint count [8];

  initial begin
    void'($value$plusargs("sram_from_ns=%f", from_ns));
    void'($value$plusargs("sram_to_ns=%f", to_ns));
  end

  // Pins are read at the rising edge before the edge's own updates, as the
  // macro latches them. The index is {MEN, WEN, REN}.
  always @(posedge clock) begin
    if ($realtime > from_ns && (to_ns < 0.0 || $realtime <= to_ns)) begin
      edges++;
      count[{memory_enable, write_enable, read_enable}]++;
    end
  end

  final begin
    $display("SRAM STATES %m %s %.3f %.3f %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             PORT, from_ns, to_ns < 0.0 ? $realtime : to_ns, edges,
             count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7]);
  end

endmodule

// ----------------------------------------------------------------------------
// Wrappers
// ----------------------------------------------------------------------------

bind sram_2p_256x32 sram_states #(.PORT("A")) u_states_a (
  .clock         (u_macro.A_CLK),
  .memory_enable (u_macro.A_MEN),
  .write_enable  (u_macro.A_WEN),
  .read_enable   (u_macro.A_REN)
);

bind sram_2p_256x32 sram_states #(.PORT("B")) u_states_b (
  .clock         (u_macro.B_CLK),
  .memory_enable (u_macro.B_MEN),
  .write_enable  (u_macro.B_WEN),
  .read_enable   (u_macro.B_REN)
);

bind sram_1p_256x32 sram_states #(.PORT("A")) u_states_a (
  .clock         (u_macro.A_CLK),
  .memory_enable (u_macro.A_MEN),
  .write_enable  (u_macro.A_WEN),
  .read_enable   (u_macro.A_REN)
);

bind sram_1p_256x64 sram_states #(.PORT("A")) u_states_a (
  .clock         (u_macro.A_CLK),
  .memory_enable (u_macro.A_MEN),
  .write_enable  (u_macro.A_WEN),
  .read_enable   (u_macro.A_REN)
);
