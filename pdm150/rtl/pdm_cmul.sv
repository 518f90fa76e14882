// ============================================================================
// pdm_cmul.sv
// Conjugate product of one channel with rounding shift
// ============================================================================

module pdm_cmul
  import pdm_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            in_valid,
  input  logic [2*SAMPLE_WIDTH-1:0]       re_cur,
  input  logic [3*SAMPLE_WIDTH-1:0]       re_digits,
  input  logic [2*SAMPLE_WIDTH-1:0]       im_cur,
  input  logic [3*SAMPLE_WIDTH-1:0]       im_digits,
  input  bin_tag_t                        in_tag,

  output logic                            out_valid,
  output logic signed [PRODUCT_WIDTH-1:0] re,
  output logic signed [PRODUCT_WIDTH-1:0] im,
  output bin_tag_t                        out_tag
);

  localparam int DIGITS       = SAMPLE_WIDTH / 2;
  localparam int TERM_WIDTH   = SAMPLE_WIDTH + 1;
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam int ROWS         = 2 * PRODUCT_ROWS;
  localparam int MAX_SHIFT    = (1 << SHIFT_WIDTH) - 1;

  function automatic logic [PRODUCT_WIDTH-1:0] sign_offset();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total + (PRODUCT_WIDTH'(1) << (TERM_WIDTH - 1 + 2 * k));
    end
    return -total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_OFFSET = sign_offset();

  // Radix-4 Booth rows of x times a recoded multiplier. Each row holds a
  // 17-bit term with its sign bit inverted instead of extended, which adds
  // 2^16 at the row's offset. The correction row takes all of those back and
  // adds the +1 of each complemented term.
  function automatic logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0] product_rows(
    input logic [SAMPLE_WIDTH-1:0] x,
    input logic [3*DIGITS-1:0]     digits
  );
    logic [TERM_WIDTH-1:0]                      single;
    logic [TERM_WIDTH-1:0]                      double;
    logic [TERM_WIDTH-1:0]                      term;
    logic                                       one;
    logic                                       two;
    logic                                       flip;
    logic [PRODUCT_WIDTH-1:0]                   correction;
    logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0] rows;
    single     = TERM_WIDTH'(signed'(x));
    double     = {x, 1'b0};
    correction = SIGN_OFFSET;
    for (int k = 0; k < DIGITS; k++) begin
      one             = digits[3*k];
      two             = digits[3*k + 1];
      flip            = digits[3*k + 2];
      term            = ({TERM_WIDTH{one}} & single) | ({TERM_WIDTH{two}} & double);
      term            = term ^ {TERM_WIDTH{flip}};
      rows[k]         = PRODUCT_WIDTH'({~term[TERM_WIDTH-1], term[TERM_WIDTH-2:0]}) << (2 * k);
      correction[2*k] = flip;
    end
    rows[DIGITS] = correction;
    return rows;
  endfunction

  // 3:2 reduction to two rows. Taking rows first in, first out gives a tree
  // of the least depth.
  function automatic logic [1:0][PRODUCT_WIDTH-1:0] compress(
    input logic [ROWS-1:0][PRODUCT_WIDTH-1:0] rows
  );
    logic [3*ROWS-5:0][PRODUCT_WIDTH-1:0] queue;
    logic [PRODUCT_WIDTH-1:0]             first;
    logic [PRODUCT_WIDTH-1:0]             second;
    logic [PRODUCT_WIDTH-1:0]             third;
    queue[ROWS-1:0] = rows;
    for (int step = 0; step < ROWS - 2; step++) begin
      first                   = queue[3*step];
      second                  = queue[3*step+1];
      third                   = queue[3*step+2];
      queue[ROWS+2*step]      = first ^ second ^ third;
      queue[ROWS+2*step+1]    = ((first & second) | (first & third) | (second & third)) << 1;
    end
    return queue[3*ROWS-5:3*ROWS-6];
  endfunction

  // Floor shift, then round half to even on the bits shifted out
  function automatic logic [PRODUCT_WIDTH-1:0] round_shift(
    input logic [PRODUCT_WIDTH-1:0] value,
    input logic [SHIFT_WIDTH-1:0]   shift
  );
    logic [PRODUCT_WIDTH:0]   scaled;
    logic [PRODUCT_WIDTH-1:0] quotient;
    logic [MAX_SHIFT-1:0]     below_mask;
    logic                     half;
    logic                     sticky;
    scaled     = signed'({value, 1'b0}) >>> shift;
    quotient   = scaled[PRODUCT_WIDTH:1];
    half       = scaled[0];
    below_mask = ~({MAX_SHIFT{1'b1}} << shift);
    sticky     = |({value[MAX_SHIFT-2:0], 1'b0} & below_mask);
    return quotient + PRODUCT_WIDTH'(half && (sticky || quotient[0]));
  endfunction

  logic                          valid_e4_q;
  logic                          valid_e5_q;
  logic                          valid_e6_q;
  logic [PRODUCT_WIDTH-1:0]      re_partial_q;
  logic [PRODUCT_WIDTH-1:0]      re_carry_q;
  logic [PRODUCT_WIDTH-1:0]      im_partial_q;
  logic [PRODUCT_WIDTH-1:0]      im_carry_q;
  logic [PRODUCT_WIDTH-1:0]      re_e5_q;
  logic [PRODUCT_WIDTH-1:0]      im_e5_q;
  logic [PRODUCT_WIDTH-1:0]      re_e6_q;
  logic [PRODUCT_WIDTH-1:0]      im_e6_q;
  bin_tag_t                      tag_e4_q;
  bin_tag_t                      tag_e5_q;
  bin_tag_t                      tag_e6_q;

  logic [SAMPLE_WIDTH-1:0]       re_a;
  logic [SAMPLE_WIDTH-1:0]       re_b;
  logic [DIGITS-1:0][2:0]        re_c;
  logic [DIGITS-1:0][2:0]        re_d;
  logic [SAMPLE_WIDTH-1:0]       im_a;
  logic [SAMPLE_WIDTH-1:0]       im_b;
  logic [DIGITS-1:0][2:0]        im_c;
  logic [DIGITS-1:0][2:0]        im_negated_d;
  logic [1:0][PRODUCT_WIDTH-1:0] re_rows;
  logic [1:0][PRODUCT_WIDTH-1:0] im_rows;
  logic [SHIFT_WIDTH-1:0]        shift;
  logic                          clk_e4;
  logic                          clk_e5;
  logic                          clk_e6;

  // Operands, the multipliers c and d as Booth digits
  assign re_a         = re_cur[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
  assign re_b         = re_cur[SAMPLE_WIDTH-1:0];
  assign re_c         = re_digits[3*SAMPLE_WIDTH-1:3*DIGITS];
  assign re_d         = re_digits[3*DIGITS-1:0];
  assign im_a         = im_cur[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
  assign im_b         = im_cur[SAMPLE_WIDTH-1:0];
  assign im_c         = im_digits[3*SAMPLE_WIDTH-1:3*DIGITS];
  assign im_negated_d = im_digits[3*DIGITS-1:0];

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e4_q <= 1'b0;
      valid_e5_q <= 1'b0;
      valid_e6_q <= 1'b0;
    end else begin
      valid_e4_q <= in_valid;
      valid_e5_q <= valid_e4_q;
      valid_e6_q <= valid_e5_q;
    end
  end

  // E4 keeps re and im in carry-save form and leaves their carry-propagate
  // adds to E5, because a product with its final add leaves too little
  // margin in one cycle at the slow corner.
  assign re_rows = compress({product_rows(re_a, re_c), product_rows(re_b, re_d)});
  assign im_rows = compress({product_rows(im_b, im_c), product_rows(im_a, im_negated_d)});

  ck_gate u_gate_e4 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (clk_e4)
  );

  always_ff @(posedge clk_e4) begin
    re_partial_q <= re_rows[0];
    re_carry_q   <= re_rows[1];
    im_partial_q <= im_rows[0];
    im_carry_q   <= im_rows[1];
    tag_e4_q     <= in_tag;
  end

  // E5 carry-propagate adds
  ck_gate u_gate_e5 (
    .clk         (clk),
    .enable      (valid_e4_q),
    .test_enable (scan_en),
    .gclk        (clk_e5)
  );

  always_ff @(posedge clk_e5) begin
    re_e5_q  <= re_partial_q + re_carry_q;
    im_e5_q  <= im_partial_q + im_carry_q;
    tag_e5_q <= tag_e4_q;
  end

  // E6 rounding shift
  if (CHANNEL == 0) begin : g_shift_x
    assign shift = tag_e5_q.shift_x;
  end else begin : g_shift_y
    assign shift = tag_e5_q.shift_y;
  end

  ck_gate u_gate_e6 (
    .clk         (clk),
    .enable      (valid_e5_q),
    .test_enable (scan_en),
    .gclk        (clk_e6)
  );

  always_ff @(posedge clk_e6) begin
    re_e6_q  <= round_shift(re_e5_q, shift);
    im_e6_q  <= round_shift(im_e5_q, shift);
    tag_e6_q <= tag_e5_q;
  end

  assign out_valid = valid_e6_q;
  assign re        = re_e6_q;
  assign im        = im_e6_q;
  assign out_tag   = tag_e6_q;

endmodule
