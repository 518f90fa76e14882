// ============================================================================
// pdm_accum.sv
// Segment accumulator of both channels' products
// ============================================================================

module pdm_accum
  import pdm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            in_valid,
  input  logic signed [PRODUCT_WIDTH-1:0] x_re,
  input  logic signed [PRODUCT_WIDTH-1:0] x_im,
  input  logic signed [PRODUCT_WIDTH-1:0] y_re,
  input  logic signed [PRODUCT_WIDTH-1:0] y_im,
  input  bin_tag_t                        in_tag,

  output logic                            seg_valid,
  output logic signed [SUM_WIDTH-1:0]     sum_re,
  output logic signed [SUM_WIDTH-1:0]     sum_im,
  output seg_tag_t                        seg_tag,
  output logic [AMP_WIDTH-1:0]            seg_threshold
);

  // Kogge-Stone carry network, written out so that the loop keeps its
  // logarithmic depth whatever adder mapping synthesis uses
  function automatic logic [SUM_WIDTH-1:0] prefix_add(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b
  );
    logic [SUM_WIDTH-1:0] group_generate;
    logic [SUM_WIDTH-1:0] group_propagate;
    group_generate  = a & b;
    group_propagate = a ^ b;
    for (int span = 1; span < SUM_WIDTH; span = span * 2) begin
      group_generate  = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & (group_propagate << span);
    end
    return a ^ b ^ (group_generate << 1);
  endfunction

  logic                 seg_valid_q;
  logic [SUM_WIDTH-1:0] sum_re_q;
  logic [SUM_WIDTH-1:0] sum_im_q;
  seg_tag_t             seg_tag_q;
  logic [AMP_WIDTH-1:0] threshold_q;

  logic [SUM_WIDTH-1:0] held_re;
  logic [SUM_WIDTH-1:0] held_im;
  logic [SUM_WIDTH-1:0] x_re_wide;
  logic [SUM_WIDTH-1:0] x_im_wide;
  logic [SUM_WIDTH-1:0] y_re_wide;
  logic [SUM_WIDTH-1:0] y_im_wide;
  logic [SUM_WIDTH-1:0] partial_re;
  logic [SUM_WIDTH-1:0] partial_im;
  logic [SUM_WIDTH-1:0] carry_re;
  logic [SUM_WIDTH-1:0] carry_im;
  logic [SUM_WIDTH-1:0] next_re;
  logic [SUM_WIDTH-1:0] next_im;
  logic                 clk_sum;

  // Segment start clears the loop
  assign held_re = in_tag.first ? '0 : sum_re_q;
  assign held_im = in_tag.first ? '0 : sum_im_q;

  assign x_re_wide = SUM_WIDTH'(x_re);
  assign x_im_wide = SUM_WIDTH'(x_im);
  assign y_re_wide = SUM_WIDTH'(y_re);
  assign y_im_wide = SUM_WIDTH'(y_im);

  // Carry-save stage
  assign partial_re = held_re ^ x_re_wide ^ y_re_wide;
  assign partial_im = held_im ^ x_im_wide ^ y_im_wide;
  assign carry_re   = {(held_re[SUM_WIDTH-2:0] & x_re_wide[SUM_WIDTH-2:0])
                     | (held_re[SUM_WIDTH-2:0] & y_re_wide[SUM_WIDTH-2:0])
                     | (x_re_wide[SUM_WIDTH-2:0] & y_re_wide[SUM_WIDTH-2:0]), 1'b0};
  assign carry_im   = {(held_im[SUM_WIDTH-2:0] & x_im_wide[SUM_WIDTH-2:0])
                     | (held_im[SUM_WIDTH-2:0] & y_im_wide[SUM_WIDTH-2:0])
                     | (x_im_wide[SUM_WIDTH-2:0] & y_im_wide[SUM_WIDTH-2:0]), 1'b0};

  // Carry-propagate add
  assign next_re = prefix_add(partial_re, carry_re);
  assign next_im = prefix_add(partial_im, carry_im);

  // E7 registers
  ck_gate u_gate_sum (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    sum_re_q          <= next_re;
    sum_im_q          <= next_im;
    seg_tag_q.emit    <= in_tag.emit;
    seg_tag_q.restart <= in_tag.restart;
    seg_tag_q.seg     <= in_tag.seg;
    threshold_q       <= in_tag.threshold;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid_q <= 1'b0;
    end else begin
      seg_valid_q <= in_valid && in_tag.last;
    end
  end

  assign seg_valid     = seg_valid_q;
  assign sum_re        = sum_re_q;
  assign sum_im        = sum_im_q;
  assign seg_tag       = seg_tag_q;
  assign seg_threshold = threshold_q;

endmodule
