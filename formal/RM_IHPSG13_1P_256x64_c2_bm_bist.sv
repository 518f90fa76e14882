// ============================================================================
// RM_IHPSG13_1P_256x64_c2_bm_bist.sv
// Formal model of the single-port 256x64 SRAM macro
// ============================================================================

// Only the word at tracked_address_q is stored. The register has no reset and
// loads itself, so the solver picks its value once. A read of any other word
// returns other_word, which is left undriven and so becomes a free value on
// every cycle. The access rules are those of the kit's behavioural model on
// the functional port: a write under the bit mask with A_MEN and A_WEN (with
// A_REN also high, A_DOUT takes the new word), a read with A_MEN and A_REN
// alone, and A_DOUT held otherwise. The BIST port is left out, and the store
// harness checks that the wrapper holds it off.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [7:0]  tracked_address_q;
  logic [63:0] tracked_word_q;
  logic [63:0] other_word;
  logic [63:0] read_data_q;
  logic [63:0] stored_word;
  logic [63:0] written_word;
  logic        tracked;

  assign tracked      = A_ADDR == tracked_address_q;
  assign stored_word  = tracked ? tracked_word_q : other_word;
  assign written_word = (stored_word & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK) begin
    tracked_address_q <= tracked_address_q;
  end

  // Write, read and write-through
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (tracked) begin
        tracked_word_q <= written_word;
      end
      if (A_REN) begin
        read_data_q <= written_word;
      end
    end else if (A_MEN && A_REN) begin
      read_data_q <= stored_word;
    end
  end

  assign A_DOUT = read_data_q;

endmodule
