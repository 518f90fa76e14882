// ============================================================================
// pdm_norm.sv
// Segment magnitude, amplitude code and normalized vector
// ============================================================================

module pdm_norm
  import pdm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           in_valid,
  input  logic signed [SUM_WIDTH-1:0]    sum_re,
  input  logic signed [SUM_WIDTH-1:0]    sum_im,
  input  seg_tag_t                       in_tag,
  input  logic [AMP_WIDTH-1:0]           in_threshold,

  output logic                           out_valid,
  output logic signed [CORDIC_WIDTH-1:0] x,
  output logic signed [CORDIC_WIDTH-1:0] y,
  output logic [ANGLE_WIDTH-1:0]         z,
  output logic [AMP_WIDTH-1:0]           amp,
  output logic                           faded,
  output seg_tag_t                       out_tag
);

  localparam int MANTISSA_WIDTH = 18;
  localparam int EXPONENT_WIDTH = AMP_WIDTH - MANTISSA_WIDTH;
  localparam int COUNT_WIDTH    = 5;
  localparam int MAX_COUNT      = 18;

  logic                          valid_e8_q;
  logic                          valid_e9_q;
  logic                          valid_e10_q;

  logic [SUM_WIDTH-1:0]          sum_re_q;
  logic [SUM_WIDTH-1:0]          sum_im_q;
  seg_tag_t                      tag_e8_q;
  logic [AMP_WIDTH-1:0]          threshold_e8_q;

  logic [MAG_WIDTH-1:0]          magnitude_q;
  logic [NORM_WIDTH-1:0]         norm_x_q;
  logic [NORM_WIDTH-1:0]         norm_y_q;
  seg_tag_t                      tag_e9_q;
  logic [AMP_WIDTH-1:0]          threshold_e9_q;

  logic [CORDIC_WIDTH-1:0]       x_q;
  logic [CORDIC_WIDTH-1:0]       y_q;
  logic                          negative_q;
  logic [AMP_WIDTH-1:0]          amp_q;
  logic                          faded_q;
  seg_tag_t                      tag_e10_q;

  logic [MAG_WIDTH-1:0]          abs_re;
  logic [MAG_WIDTH-1:0]          abs_im;
  logic [MAG_WIDTH-1:0]          magnitude_re_major;
  logic [MAG_WIDTH-1:0]          magnitude_im_major;
  logic [MAG_WIDTH-1:0]          magnitude;
  logic [SUM_WIDTH-2:0]          redundant;
  logic [COUNT_WIDTH-1:0]        count;
  logic [NORM_WIDTH-1:0]         norm_x;
  logic [NORM_WIDTH-1:0]         norm_y;

  logic [EXPONENT_WIDTH-1:0]     exponent;
  logic [MANTISSA_WIDTH-1:0]     mantissa;
  logic [AMP_WIDTH-1:0]          amp_code;
  logic                          negative;
  logic [CORDIC_WIDTH-1:0]       scaled_x;
  logic [CORDIC_WIDTH-1:0]       scaled_y;

  logic                          clk_e8;
  logic                          clk_e9;
  logic                          clk_e10;

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e8_q  <= 1'b0;
      valid_e9_q  <= 1'b0;
      valid_e10_q <= 1'b0;
    end else begin
      valid_e8_q  <= in_valid;
      valid_e9_q  <= valid_e8_q;
      valid_e10_q <= valid_e9_q;
    end
  end

  // E8 segment capture
  ck_gate u_gate_e8 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (clk_e8)
  );

  always_ff @(posedge clk_e8) begin
    sum_re_q       <= sum_re;
    sum_im_q       <= sum_im;
    tag_e8_q       <= in_tag;
    threshold_e8_q <= in_threshold;
  end

  // Magnitude estimate
  assign abs_re = sum_re_q[SUM_WIDTH-1] ? -sum_re_q : sum_re_q;
  assign abs_im = sum_im_q[SUM_WIDTH-1] ? -sum_im_q : sum_im_q;

  // Both candidates are formed ahead of the compare to keep it off the adders
  assign magnitude_re_major = abs_re + (abs_im >> 1);
  assign magnitude_im_major = abs_im + (abs_re >> 1);
  assign magnitude          = (abs_re >= abs_im) ? magnitude_re_major : magnitude_im_major;

  // Normalization count from the redundant sign bits of both sums
  assign redundant = (sum_re_q[SUM_WIDTH-2:0] ^ {(SUM_WIDTH-1){sum_re_q[SUM_WIDTH-1]}})
                   | (sum_im_q[SUM_WIDTH-2:0] ^ {(SUM_WIDTH-1){sum_im_q[SUM_WIDTH-1]}});

  always_comb begin
    count = COUNT_WIDTH'(MAX_COUNT);
    for (int i = MAX_COUNT - 1; i >= 0; i--) begin
      if (redundant[SUM_WIDTH-2-i]) begin
        count = COUNT_WIDTH'(i);
      end
    end
  end

  assign norm_x = NORM_WIDTH'((sum_re_q << count) >> (SUM_WIDTH - NORM_WIDTH));
  assign norm_y = NORM_WIDTH'((sum_im_q << count) >> (SUM_WIDTH - NORM_WIDTH));

  // E9 magnitude and normalized vector
  ck_gate u_gate_e9 (
    .clk         (clk),
    .enable      (valid_e8_q),
    .test_enable (scan_en),
    .gclk        (clk_e9)
  );

  always_ff @(posedge clk_e9) begin
    magnitude_q    <= magnitude;
    norm_x_q       <= norm_x;
    norm_y_q       <= norm_y;
    tag_e9_q       <= tag_e8_q;
    threshold_e9_q <= threshold_e8_q;
  end

  // Amplitude code
  always_comb begin
    exponent = '0;
    for (int i = 0; i < MAG_WIDTH - MANTISSA_WIDTH; i++) begin
      if (magnitude_q[MANTISSA_WIDTH+i]) begin
        exponent = EXPONENT_WIDTH'(i + 1);
      end
    end
  end

  assign mantissa = MANTISSA_WIDTH'(magnitude_q >> exponent);
  assign amp_code = {exponent, mantissa};

  // Quadrant step, two fraction bits
  assign negative = norm_x_q[NORM_WIDTH-1];
  assign scaled_x = CORDIC_WIDTH'(signed'({norm_x_q, 2'b00}));
  assign scaled_y = CORDIC_WIDTH'(signed'({norm_y_q, 2'b00}));

  // E10 registers
  ck_gate u_gate_e10 (
    .clk         (clk),
    .enable      (valid_e9_q),
    .test_enable (scan_en),
    .gclk        (clk_e10)
  );

  always_ff @(posedge clk_e10) begin
    x_q        <= negative ? -scaled_x : scaled_x;
    y_q        <= negative ? -scaled_y : scaled_y;
    negative_q <= negative;
    amp_q      <= amp_code;
    faded_q    <= (magnitude_q == '0) || (amp_code < threshold_e9_q);
    tag_e10_q  <= tag_e9_q;
  end

  assign out_valid = valid_e10_q;
  assign x         = x_q;
  assign y         = y_q;
  assign z         = {negative_q, {(ANGLE_WIDTH-1){1'b0}}};
  assign amp       = amp_q;
  assign faded     = faded_q;
  assign out_tag   = tag_e10_q;

endmodule
