// ============================================================================
// pdm_store.sv
// Prior-sweep store on single-port pairs, Booth recoding
// ============================================================================

module pdm_store
  import pdm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 e0_valid,
  input  logic [63:0]          e0_data,
  input  logic [BIN_WIDTH-1:0] e0_bin,
  input  bin_tag_t             e0_tag,

  output logic                 e3_valid,
  output logic [31:0]          e3_cur_x_re,
  output logic [47:0]          e3_digits_x_re,
  output logic [31:0]          e3_cur_x_im,
  output logic [47:0]          e3_digits_x_im,
  output logic [31:0]          e3_cur_y_re,
  output logic [47:0]          e3_digits_y_re,
  output logic [31:0]          e3_cur_y_im,
  output logic [47:0]          e3_digits_y_im,
  output bin_tag_t             e3_tag
);

  localparam int DIGITS = SAMPLE_WIDTH / 2;

  // Radix-4 Booth digits of a multiplier, each {flip, two, one}. Flip is the
  // digit's sign, inverted when the product is subtracted.
  function automatic logic [DIGITS-1:0][2:0] recode(
    input logic [SAMPLE_WIDTH-1:0] value,
    input logic                    negate
  );
    logic [SAMPLE_WIDTH:0]   recode_bits;
    logic [2:0]              triple;
    logic [3*DIGITS-1:0]     digits;
    recode_bits = {value, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      triple          = recode_bits[2*k +: 3];
      digits[3*k]     = triple[1] ^ triple[0];
      digits[3*k + 1] = (triple == 3'b100) || (triple == 3'b011);
      digits[3*k + 2] = triple[2] ^ negate;
    end
    return digits;
  endfunction

  logic                 e1_valid_q;
  logic [63:0]          e1_data_q;
  logic                 e1_odd_q;
  bin_tag_t             e1_tag_q;

  logic                 e2_valid_q;
  logic [63:0]          e2_data_q;
  logic                 e2_odd_q;
  bin_tag_t             e2_tag_q;

  logic [63:0]          prior_pair_x_q;
  logic [63:0]          prior_pair_y_q;

  logic                 e3_valid_q;
  logic [31:0]          e3_cur_x_re_q;
  logic [47:0]          e3_digits_x_re_q;
  logic [31:0]          e3_cur_x_im_q;
  logic [47:0]          e3_digits_x_im_q;
  logic [31:0]          e3_cur_y_re_q;
  logic [47:0]          e3_digits_y_re_q;
  logic [31:0]          e3_cur_y_im_q;
  logic [47:0]          e3_digits_y_im_q;
  bin_tag_t             e3_tag_q;

  // Word bin[8:1] holds bins 2m (low half) and 2m+1 (high half). An even bin
  // reads its word, and the odd bin after it writes the word back with its
  // own value and the even bin's, which e1_data_q still holds: e1_data_q
  // loads only on processed bins, and an odd bin always follows its even bin.
  // So every access is issued from E0 and the port takes at most one a cycle.
  logic store_write;
  logic capture_pair;

  assign store_write  = e0_bin[0];
  assign capture_pair = e1_valid_q && !e1_odd_q;

  // SRAMs
  logic [63:0] read_pair_x;
  logic [63:0] read_pair_y;

  sram_1p_256x64 u_store_x (
    .clk        (clk),
    .enable     (e0_valid),
    .write      (store_write),
    .addr       (e0_bin[8:1]),
    .write_data ({e0_data[63:32], e1_data_q[63:32]}),
    .read_data  (read_pair_x)
  );

  sram_1p_256x64 u_store_y (
    .clk        (clk),
    .enable     (e0_valid),
    .write      (store_write),
    .addr       (e0_bin[8:1]),
    .write_data ({e0_data[31:0], e1_data_q[31:0]}),
    .read_data  (read_pair_y)
  );

  // E1 registers
  logic clk_e1;

  ck_gate u_gate_e1 (
    .clk         (clk),
    .enable      (e0_valid),
    .test_enable (scan_en),
    .gclk        (clk_e1)
  );

  always_ff @(posedge clk_e1) begin
    e1_data_q <= e0_data;
    e1_odd_q  <= e0_bin[0];
    e1_tag_q  <= e0_tag;
  end

  // E2 read capture at the SRAM pins
  // Both halves of an even bin's word load on the same edge. The high half
  // then waits for the odd bin, which reaches E3 no later than the next even
  // bin's capture edge, so it is never overwritten before its use.
  logic clk_capture_x;
  logic clk_capture_y;

  ck_gate u_gate_capture_x (
    .clk         (clk),
    .enable      (capture_pair),
    .test_enable (scan_en),
    .gclk        (clk_capture_x)
  );

  ck_gate u_gate_capture_y (
    .clk         (clk),
    .enable      (capture_pair),
    .test_enable (scan_en),
    .gclk        (clk_capture_y)
  );

  always_ff @(posedge clk_capture_x) begin
    prior_pair_x_q <= read_pair_x;
  end

  always_ff @(posedge clk_capture_y) begin
    prior_pair_y_q <= read_pair_y;
  end

  // E2 current bin
  logic clk_e2;

  ck_gate u_gate_e2 (
    .clk         (clk),
    .enable      (e1_valid_q),
    .test_enable (scan_en),
    .gclk        (clk_e2)
  );

  always_ff @(posedge clk_e2) begin
    e2_data_q <= e1_data_q;
    e2_odd_q  <= e1_odd_q;
    e2_tag_q  <= e1_tag_q;
  end

  // E3 half select and Booth recoding
  logic [31:0] prior_x;
  logic [31:0] prior_y;
  logic [47:0] digits_x;
  logic [47:0] digits_y;
  logic [47:0] digits_x_negated;
  logic [47:0] digits_y_negated;

  assign prior_x          = e2_odd_q ? prior_pair_x_q[63:32] : prior_pair_x_q[31:0];
  assign prior_y          = e2_odd_q ? prior_pair_y_q[63:32] : prior_pair_y_q[31:0];
  assign digits_x         = {recode(prior_x[31:16], 1'b0), recode(prior_x[15:0], 1'b0)};
  assign digits_y         = {recode(prior_y[31:16], 1'b0), recode(prior_y[15:0], 1'b0)};
  assign digits_x_negated = {recode(prior_x[31:16], 1'b0), recode(prior_x[15:0], 1'b1)};
  assign digits_y_negated = {recode(prior_y[31:16], 1'b0), recode(prior_y[15:0], 1'b1)};

  logic clk_e3;

  ck_gate u_gate_e3 (
    .clk         (clk),
    .enable      (e2_valid_q),
    .test_enable (scan_en),
    .gclk        (clk_e3)
  );

  always_ff @(posedge clk_e3) begin
    e3_tag_q <= e2_tag_q;
  end

  // One copy of every operand for each product, so that a register drives
  // the rows of one product only. Synthesis merges registers with equal
  // inputs unless they are kept.
  (* keep *)
  always_ff @(posedge clk_e3) begin
    e3_cur_x_re_q    <= e2_data_q[63:32];
    e3_cur_y_re_q    <= e2_data_q[31:0];
    e3_digits_x_re_q <= digits_x;
    e3_digits_y_re_q <= digits_y;
  end

  (* keep *)
  always_ff @(posedge clk_e3) begin
    e3_cur_x_im_q    <= e2_data_q[63:32];
    e3_cur_y_im_q    <= e2_data_q[31:0];
    e3_digits_x_im_q <= digits_x_negated;
    e3_digits_y_im_q <= digits_y_negated;
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid_q <= 1'b0;
      e2_valid_q <= 1'b0;
      e3_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= e0_valid;
      e2_valid_q <= e1_valid_q;
      e3_valid_q <= e2_valid_q;
    end
  end

  assign e3_valid       = e3_valid_q;
  assign e3_cur_x_re    = e3_cur_x_re_q;
  assign e3_digits_x_re = e3_digits_x_re_q;
  assign e3_cur_x_im    = e3_cur_x_im_q;
  assign e3_digits_x_im = e3_digits_x_im_q;
  assign e3_cur_y_re    = e3_cur_y_re_q;
  assign e3_digits_y_re = e3_digits_y_re_q;
  assign e3_cur_y_im    = e3_cur_y_im_q;
  assign e3_digits_y_im = e3_digits_y_im_q;
  assign e3_tag         = e3_tag_q;

endmodule
