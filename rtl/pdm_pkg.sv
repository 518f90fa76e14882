// ============================================================================
// pdm_pkg.sv
// Shared widths, codes and item bundles
// ============================================================================

package pdm_pkg;

  // --------------------------------------------------------------------------
  // Sweep and segment geometry
  // --------------------------------------------------------------------------
  localparam int BINS_PER_SWEEP = 512;
  localparam int BIN_WIDTH      = 9;
  localparam int SEG_WIDTH      = 7;

  localparam logic [1:0] SEG_LEN_4  = 2'd0;
  localparam logic [1:0] SEG_LEN_8  = 2'd1;
  localparam logic [1:0] SEG_LEN_16 = 2'd2;

  // --------------------------------------------------------------------------
  // Datapath widths
  // --------------------------------------------------------------------------
  localparam int SAMPLE_WIDTH  = 16;
  localparam int PRODUCT_WIDTH = 33;
  localparam int SUM_WIDTH     = 38;
  localparam int MAG_WIDTH     = 38;
  localparam int AMP_WIDTH     = 23;
  localparam int NORM_WIDTH    = 20;
  localparam int CORDIC_WIDTH  = 24;
  localparam int ANGLE_WIDTH   = 20;
  localparam int INC_WIDTH     = 18;
  localparam int PHASE_WIDTH   = 32;
  localparam int SHIFT_WIDTH   = 3;

  // --------------------------------------------------------------------------
  // Output flow control
  // --------------------------------------------------------------------------
  localparam int CREDITS      = 8;
  localparam int CREDIT_WIDTH = 4;

  // --------------------------------------------------------------------------
  // Per-bin bundle, E0 to E7
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                   first;
    logic                   last;
    logic                   emit;
    logic                   restart;
    logic [SEG_WIDTH-1:0]   seg;
    logic [SHIFT_WIDTH-1:0] shift_x;
    logic [SHIFT_WIDTH-1:0] shift_y;
    logic [AMP_WIDTH-1:0]   threshold;
  } bin_tag_t;

  // --------------------------------------------------------------------------
  // Per-segment bundle, E8 onwards
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                 emit;
    logic                 restart;
    logic [SEG_WIDTH-1:0] seg;
  } seg_tag_t;

  // --------------------------------------------------------------------------
  // CORDIC arctangent table, units of 2^-20 turn
  // --------------------------------------------------------------------------
  function automatic logic [ANGLE_WIDTH-1:0] atan_table(input int index);
    case (index)
      0:       atan_table = 20'd131072;
      1:       atan_table = 20'd77376;
      2:       atan_table = 20'd40884;
      3:       atan_table = 20'd20753;
      4:       atan_table = 20'd10417;
      5:       atan_table = 20'd5213;
      6:       atan_table = 20'd2607;
      7:       atan_table = 20'd1304;
      8:       atan_table = 20'd652;
      9:       atan_table = 20'd326;
      10:      atan_table = 20'd163;
      11:      atan_table = 20'd81;
      12:      atan_table = 20'd41;
      13:      atan_table = 20'd20;
      14:      atan_table = 20'd10;
      15:      atan_table = 20'd5;
      16:      atan_table = 20'd3;
      17:      atan_table = 20'd1;
      default: atan_table = 20'd0;
    endcase
  endfunction

endpackage
