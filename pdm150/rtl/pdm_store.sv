// ============================================================================
// pdm_store.sv
// Prior-sweep store, bank mux and Booth recoding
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
  logic [BIN_WIDTH-1:0] e1_bin_q;
  bin_tag_t             e1_tag_q;

  logic                 e2_valid_q;
  logic [63:0]          e2_data_q;
  logic                 e2_bank_q;
  bin_tag_t             e2_tag_q;

  logic [31:0]          prior_x0_q;
  logic [31:0]          prior_x1_q;
  logic [31:0]          prior_y0_q;
  logic [31:0]          prior_y1_q;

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

  // Port enables by bank
  logic read_bank0;
  logic read_bank1;
  logic write_bank0;
  logic write_bank1;

  assign read_bank0  = e0_valid && !e0_bin[8];
  assign read_bank1  = e0_valid && e0_bin[8];
  assign write_bank0 = e1_valid_q && !e1_bin_q[8];
  assign write_bank1 = e1_valid_q && e1_bin_q[8];

  // SRAMs
  logic [31:0] read_x0;
  logic [31:0] read_x1;
  logic [31:0] read_y0;
  logic [31:0] read_y1;

  sram_2p_256x32 u_store_x0 (
    .clk          (clk),
    .write_enable (write_bank0),
    .write_addr   (e1_bin_q[7:0]),
    .write_data   (e1_data_q[63:32]),
    .read_enable  (read_bank0),
    .read_addr    (e0_bin[7:0]),
    .read_data    (read_x0)
  );

  sram_2p_256x32 u_store_x1 (
    .clk          (clk),
    .write_enable (write_bank1),
    .write_addr   (e1_bin_q[7:0]),
    .write_data   (e1_data_q[63:32]),
    .read_enable  (read_bank1),
    .read_addr    (e0_bin[7:0]),
    .read_data    (read_x1)
  );

  sram_2p_256x32 u_store_y0 (
    .clk          (clk),
    .write_enable (write_bank0),
    .write_addr   (e1_bin_q[7:0]),
    .write_data   (e1_data_q[31:0]),
    .read_enable  (read_bank0),
    .read_addr    (e0_bin[7:0]),
    .read_data    (read_y0)
  );

  sram_2p_256x32 u_store_y1 (
    .clk          (clk),
    .write_enable (write_bank1),
    .write_addr   (e1_bin_q[7:0]),
    .write_data   (e1_data_q[31:0]),
    .read_enable  (read_bank1),
    .read_addr    (e0_bin[7:0]),
    .read_data    (read_y1)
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
    e1_bin_q  <= e0_bin;
    e1_tag_q  <= e0_tag;
  end

  // E2 read capture at the SRAM pins
  logic clk_capture_x0;
  logic clk_capture_x1;
  logic clk_capture_y0;
  logic clk_capture_y1;

  ck_gate u_gate_capture_x0 (
    .clk         (clk),
    .enable      (write_bank0),
    .test_enable (scan_en),
    .gclk        (clk_capture_x0)
  );

  ck_gate u_gate_capture_x1 (
    .clk         (clk),
    .enable      (write_bank1),
    .test_enable (scan_en),
    .gclk        (clk_capture_x1)
  );

  ck_gate u_gate_capture_y0 (
    .clk         (clk),
    .enable      (write_bank0),
    .test_enable (scan_en),
    .gclk        (clk_capture_y0)
  );

  ck_gate u_gate_capture_y1 (
    .clk         (clk),
    .enable      (write_bank1),
    .test_enable (scan_en),
    .gclk        (clk_capture_y1)
  );

  always_ff @(posedge clk_capture_x0) begin
    prior_x0_q <= read_x0;
  end

  always_ff @(posedge clk_capture_x1) begin
    prior_x1_q <= read_x1;
  end

  always_ff @(posedge clk_capture_y0) begin
    prior_y0_q <= read_y0;
  end

  always_ff @(posedge clk_capture_y1) begin
    prior_y1_q <= read_y1;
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
    e2_bank_q <= e1_bin_q[8];
    e2_tag_q  <= e1_tag_q;
  end

  // E3 bank mux and Booth recoding
  logic [31:0] prior_x;
  logic [31:0] prior_y;
  logic [47:0] digits_x;
  logic [47:0] digits_y;
  logic [47:0] digits_x_negated;
  logic [47:0] digits_y_negated;

  assign prior_x          = e2_bank_q ? prior_x1_q : prior_x0_q;
  assign prior_y          = e2_bank_q ? prior_y1_q : prior_y0_q;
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
