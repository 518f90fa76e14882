// ============================================================================
// pdm_unwrap.sv
// Running-phase store and update
// ============================================================================

module pdm_unwrap
  import pdm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [INC_WIDTH-1:0] increment,
  input  logic [AMP_WIDTH-1:0] amp,
  input  logic                 faded,
  input  seg_tag_t             in_tag,

  output logic                 word_valid,
  output logic [63:0]          word
);

  logic                   read_valid_q;
  logic                   stored_valid_q;
  logic                   word_valid_q;

  logic [INC_WIDTH-1:0]   increment_q;
  logic [AMP_WIDTH-1:0]   amp_q;
  logic                   faded_q;
  logic                   restart_q;
  logic [SEG_WIDTH-1:0]   seg_q;

  logic [PHASE_WIDTH-1:0] stored_q;
  logic [PHASE_WIDTH-1:0] phase_q;

  // Phase-store access
  logic                   segment_in;
  logic                   read_enable;
  logic [PHASE_WIDTH-1:0] read_data;
  logic [7:0]             store_addr;

  assign segment_in  = in_valid && in_tag.emit;
  assign read_enable = segment_in && !in_tag.restart;
  assign store_addr  = word_valid_q ? {1'b0, seg_q} : {1'b0, in_tag.seg};

  // A read (E19) and a write (E22) never share an edge because emitting
  // segments are at least four cycles apart.
  sram_1p_256x32 u_phase_store (
    .clk        (clk),
    .enable     (read_enable || word_valid_q),
    .write      (word_valid_q),
    .addr       (store_addr),
    .write_data (phase_q),
    .read_data  (read_data)
  );

  // E19 segment registers
  // They hold until the next emitting segment, four cycles later at the
  // earliest, and E20 to E22 read them without further copies.
  logic clk_segment;

  ck_gate u_gate_segment (
    .clk         (clk),
    .enable      (segment_in),
    .test_enable (scan_en),
    .gclk        (clk_segment)
  );

  always_ff @(posedge clk_segment) begin
    increment_q <= increment;
    amp_q       <= amp;
    faded_q     <= faded;
    restart_q   <= in_tag.restart;
    seg_q       <= in_tag.seg;
  end

  // E20 read data
  logic clk_stored;

  ck_gate u_gate_stored (
    .clk         (clk),
    .enable      (read_valid_q && !restart_q),
    .test_enable (scan_en),
    .gclk        (clk_stored)
  );

  always_ff @(posedge clk_stored) begin
    stored_q <= read_data;
  end

  // E21 phase update
  logic                   clk_phase;
  logic [PHASE_WIDTH-1:0] phase_base;
  logic [PHASE_WIDTH-1:0] phase_next;

  assign phase_base = restart_q ? '0 : stored_q;
  assign phase_next = phase_base + {{(PHASE_WIDTH - INC_WIDTH){increment_q[INC_WIDTH-1]}}, increment_q};

  ck_gate u_gate_phase (
    .clk         (clk),
    .enable      (stored_valid_q),
    .test_enable (scan_en),
    .gclk        (clk_phase)
  );

  always_ff @(posedge clk_phase) begin
    phase_q <= phase_next;
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q   <= 1'b0;
      stored_valid_q <= 1'b0;
      word_valid_q   <= 1'b0;
    end else begin
      read_valid_q   <= segment_in;
      stored_valid_q <= read_valid_q;
      word_valid_q   <= stored_valid_q;
    end
  end

  assign word_valid = word_valid_q;
  assign word       = {1'b0, seg_q, phase_q, amp_q, faded_q};

endmodule
