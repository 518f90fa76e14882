// ============================================================================
// pdm_cordic.sv
// Vectoring CORDIC, two iterations per stage
// ============================================================================

module pdm_cordic
  import pdm_pkg::*;
#(
  parameter int ITERATIONS = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           in_valid,
  input  logic signed [CORDIC_WIDTH-1:0] x,
  input  logic signed [CORDIC_WIDTH-1:0] y,
  input  logic [ANGLE_WIDTH-1:0]         z,
  input  logic [AMP_WIDTH-1:0]           amp,
  input  logic                           faded,
  input  seg_tag_t                       in_tag,

  output logic                           out_valid,
  output logic signed [INC_WIDTH-1:0]    increment,
  output logic [AMP_WIDTH-1:0]           out_amp,
  output logic                           out_faded,
  output seg_tag_t                       out_tag
);

  localparam int STAGES = (ITERATIONS + 1) / 2;

  typedef struct packed {
    logic signed [CORDIC_WIDTH-1:0] x;
    logic signed [CORDIC_WIDTH-1:0] y;
    logic [ANGLE_WIDTH-1:0]         z;
  } vector_t;

  // One iteration, which leaves a vector on the X axis unchanged. Both
  // directions are summed in parallel and picked by and-or gates to keep the
  // late sign and zero decisions behind the adders. The caller supplies the
  // test of Y for zero.
  function automatic vector_t rotate(
    input vector_t                value,
    input int                     step,
    input logic [ANGLE_WIDTH-1:0] offset,
    input logic                   zero
  );
    logic [CORDIC_WIDTH-1:0] shifted_x;
    logic [CORDIC_WIDTH-1:0] shifted_y;
    logic [CORDIC_WIDTH-1:0] x_up;
    logic [CORDIC_WIDTH-1:0] x_down;
    logic [CORDIC_WIDTH-1:0] y_up;
    logic [CORDIC_WIDTH-1:0] y_down;
    logic [ANGLE_WIDTH-1:0]  z_up;
    logic [ANGLE_WIDTH-1:0]  z_down;
    logic [ANGLE_WIDTH-1:0]  z_same;
    logic                    negative;
    logic                    positive;
    vector_t                 result;

    shifted_x = value.x >>> step;
    shifted_y = value.y >>> step;
    x_up      = value.x + shifted_y;
    x_down    = value.x - shifted_y;
    y_up      = value.y - shifted_x;
    y_down    = value.y + shifted_x;
    z_up      = value.z + (offset + atan_table(step));
    z_down    = value.z + (offset - atan_table(step));
    z_same    = value.z + offset;

    negative = value.y[CORDIC_WIDTH-1];
    positive = !negative && !zero;

    // With Y at zero the X sum adds nothing and Y itself is zero
    result.x = ({CORDIC_WIDTH{negative}} & x_down) | ({CORDIC_WIDTH{!negative}} & x_up);
    result.y = ({CORDIC_WIDTH{negative}} & y_down) | ({CORDIC_WIDTH{positive}} & y_up);
    result.z = ({ANGLE_WIDTH{negative}} & z_down) | ({ANGLE_WIDTH{positive}} & z_up)
             | ({ANGLE_WIDTH{zero}} & z_same);
    return result;
  endfunction

  // Two iterations. The zero test of the first result is taken from the
  // operands of both of its candidate adders, so that the second decision
  // does not wait for the carries and the first select.
  function automatic vector_t rotate_twice(
    input vector_t                value,
    input int                     step,
    input logic [ANGLE_WIDTH-1:0] offset
  );
    logic [CORDIC_WIDTH-1:0] shifted_x;
    vector_t                 first;
    logic                    up_zero;
    logic                    down_zero;
    logic                    negative;
    logic                    zero;
    logic                    first_zero;

    shifted_x = value.x >>> step;
    negative  = value.y[CORDIC_WIDTH-1];
    zero      = (value.y == '0);

    // A sum a + b is zero when each bit of a ^ b equals the next lower bit
    // of a | b, with zero below bit 0.
    up_zero    = (value.y == shifted_x);
    down_zero  = ((value.y ^ shifted_x) == ((value.y | shifted_x) << 1));
    first_zero = zero || (negative ? down_zero : up_zero);

    first = rotate(value, step, '0, zero);
    return rotate(first, step + 1, offset, first_zero);
  endfunction

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic                   source_valid;
    vector_t                source_vector;
    logic [AMP_WIDTH-1:0]   source_amp;
    logic                   source_faded;
    seg_tag_t               source_tag;

    vector_t                turned;
    logic                   valid_q;
    logic [AMP_WIDTH-1:0]   amp_q;
    logic                   faded_q;
    seg_tag_t               tag_q;
    logic                   clk_stage;

    if (k == 0) begin : g_from_input
      assign source_valid  = in_valid;
      assign source_vector = {x, y, z};
      assign source_amp    = amp;
      assign source_faded  = faded;
      assign source_tag    = in_tag;
    end else begin : g_from_stage
      assign source_valid  = g_stage[k-1].valid_q;
      assign source_vector = g_stage[k-1].g_carry.vector_q;
      assign source_amp    = g_stage[k-1].amp_q;
      assign source_faded  = g_stage[k-1].faded_q;
      assign source_tag    = g_stage[k-1].tag_q;
    end

    // Iterations 2k and 2k+1. The last iteration adds the rounding constant
    // of the increment with its table entry, so no adder follows its late
    // decision.
    localparam logic [ANGLE_WIDTH-1:0] OFFSET = (k == STAGES - 1) ? ANGLE_WIDTH'(2) : '0;

    if (2 * k + 1 < ITERATIONS) begin : g_two
      assign turned = rotate_twice(source_vector, 2 * k, OFFSET);
    end else begin : g_one
      assign turned = rotate(source_vector, 2 * k, OFFSET, source_vector.y == '0);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= source_valid;
      end
    end

    ck_gate u_gate_stage (
      .clk         (clk),
      .enable      (source_valid),
      .test_enable (scan_en),
      .gclk        (clk_stage)
    );

    always_ff @(posedge clk_stage) begin
      amp_q   <= source_amp;
      faded_q <= source_faded;
      tag_q   <= source_tag;
    end

    if (k < STAGES - 1) begin : g_carry
      vector_t vector_q;

      always_ff @(posedge clk_stage) begin
        vector_q <= turned;
      end
    end else begin : g_round
      logic [INC_WIDTH-1:0] increment_q;

      always_ff @(posedge clk_stage) begin
        increment_q <= turned.z[ANGLE_WIDTH-1:ANGLE_WIDTH-INC_WIDTH];
      end
    end
  end

  assign out_valid = g_stage[STAGES-1].valid_q;
  assign increment = g_stage[STAGES-1].g_round.increment_q;
  assign out_amp   = g_stage[STAGES-1].amp_q;
  assign out_faded = g_stage[STAGES-1].faded_q;
  assign out_tag   = g_stage[STAGES-1].tag_q;

endmodule
