// ============================================================================
// pdm.sv
// Polarization-diversity phase demodulator top
// ============================================================================

module pdm
  import pdm_pkg::*;
#(
  parameter int CORDIC_ITERATIONS = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_sweep_start,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Clocks and resets
  logic clk;
  logic rst_n;
  logic rst_cfg_sync_n;

  ck_mux2 u_clk_mux (
    .clk0   (clk_core),
    .clk1   (clk_cfg),
    .select (scan_mode),
    .clk    (clk)
  );

  rst_sync u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  rst_sync u_rst_sync_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  // Register port
  logic [31:0] snap;
  logic        snap_req;
  logic        snap_ack;
  logic        need;
  logic        status_req;
  logic [31:0] status_snap;
  logic        status_ack;

  pdm_regs u_regs (
    .clk         (clk_cfg),
    .rst_n       (rst_cfg_sync_n),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .snap        (snap),
    .snap_req    (snap_req),
    .snap_ack    (snap_ack),
    .need        (need),
    .status_req  (status_req),
    .status_snap (status_snap),
    .status_ack  (status_ack)
  );

  // Core side of the crossings
  logic                   settings_valid;
  logic [1:0]             seg_len;
  logic [SHIFT_WIDTH-1:0] shift_x;
  logic [SHIFT_WIDTH-1:0] shift_y;
  logic [AMP_WIDTH-1:0]   threshold;
  logic                   clear_pulse;
  logic                   sweep_started;
  logic                   sweep_malformed;

  pdm_cfg_rx u_cfg_rx (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .snap            (snap),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .need            (need),
    .settings_valid  (settings_valid),
    .seg_len         (seg_len),
    .shift_x         (shift_x),
    .shift_y         (shift_y),
    .threshold       (threshold),
    .clear_pulse     (clear_pulse),
    .sweep_started   (sweep_started),
    .sweep_malformed (sweep_malformed),
    .status_req      (status_req),
    .status_snap     (status_snap),
    .status_ack      (status_ack)
  );

  // E0 input
  logic                 credit_return;
  logic                 e0_valid;
  logic [63:0]          e0_data;
  logic [BIN_WIDTH-1:0] e0_bin;
  bin_tag_t             e0_tag;

  pdm_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_sweep_start  (in_sweep_start),
    .settings_valid  (settings_valid),
    .seg_len         (seg_len),
    .shift_x         (shift_x),
    .shift_y         (shift_y),
    .threshold       (threshold),
    .clear_pulse     (clear_pulse),
    .credit_return   (credit_return),
    .e0_valid        (e0_valid),
    .e0_data         (e0_data),
    .e0_bin          (e0_bin),
    .e0_tag          (e0_tag),
    .sweep_started   (sweep_started),
    .sweep_malformed (sweep_malformed)
  );

  // E1 to E3 prior-sweep store
  logic        e3_valid;
  logic [31:0] e3_cur_x_re;
  logic [47:0] e3_digits_x_re;
  logic [31:0] e3_cur_x_im;
  logic [47:0] e3_digits_x_im;
  logic [31:0] e3_cur_y_re;
  logic [47:0] e3_digits_y_re;
  logic [31:0] e3_cur_y_im;
  logic [47:0] e3_digits_y_im;
  bin_tag_t    e3_tag;

  pdm_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .e0_valid       (e0_valid),
    .e0_data        (e0_data),
    .e0_bin         (e0_bin),
    .e0_tag         (e0_tag),
    .e3_valid       (e3_valid),
    .e3_cur_x_re    (e3_cur_x_re),
    .e3_digits_x_re (e3_digits_x_re),
    .e3_cur_x_im    (e3_cur_x_im),
    .e3_digits_x_im (e3_digits_x_im),
    .e3_cur_y_re    (e3_cur_y_re),
    .e3_digits_y_re (e3_digits_y_re),
    .e3_cur_y_im    (e3_cur_y_im),
    .e3_digits_y_im (e3_digits_y_im),
    .e3_tag         (e3_tag)
  );

  // E4 to E6 conjugate products
  logic                            e6_valid;
  logic signed [PRODUCT_WIDTH-1:0] e6_x_re;
  logic signed [PRODUCT_WIDTH-1:0] e6_x_im;
  logic signed [PRODUCT_WIDTH-1:0] e6_y_re;
  logic signed [PRODUCT_WIDTH-1:0] e6_y_im;
  bin_tag_t                        e6_tag;

  pdm_cmul #(
    .CHANNEL (0)
  ) u_cmul_x (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (e3_valid),
    .re_cur    (e3_cur_x_re),
    .re_digits (e3_digits_x_re),
    .im_cur    (e3_cur_x_im),
    .im_digits (e3_digits_x_im),
    .in_tag    (e3_tag),
    .out_valid (e6_valid),
    .re        (e6_x_re),
    .im        (e6_x_im),
    .out_tag   (e6_tag)
  );

  // Channel Y runs in step with channel X, whose valid and tag serve both
  pdm_cmul #(
    .CHANNEL (1)
  ) u_cmul_y (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (e3_valid),
    .re_cur    (e3_cur_y_re),
    .re_digits (e3_digits_y_re),
    .im_cur    (e3_cur_y_im),
    .im_digits (e3_digits_y_im),
    .in_tag    (e3_tag),
    .out_valid (),
    .re        (e6_y_re),
    .im        (e6_y_im),
    .out_tag   ()
  );

  // E7 segment accumulator
  logic                        e7_valid;
  logic signed [SUM_WIDTH-1:0] e7_sum_re;
  logic signed [SUM_WIDTH-1:0] e7_sum_im;
  seg_tag_t                    e7_tag;
  logic [AMP_WIDTH-1:0]        e7_threshold;

  pdm_accum u_accum (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (e6_valid),
    .x_re          (e6_x_re),
    .x_im          (e6_x_im),
    .y_re          (e6_y_re),
    .y_im          (e6_y_im),
    .in_tag        (e6_tag),
    .seg_valid     (e7_valid),
    .sum_re        (e7_sum_re),
    .sum_im        (e7_sum_im),
    .seg_tag       (e7_tag),
    .seg_threshold (e7_threshold)
  );

  // E8 to E10 normalization
  logic                           e10_valid;
  logic signed [CORDIC_WIDTH-1:0] e10_x;
  logic signed [CORDIC_WIDTH-1:0] e10_y;
  logic [ANGLE_WIDTH-1:0]         e10_z;
  logic [AMP_WIDTH-1:0]           e10_amp;
  logic                           e10_faded;
  seg_tag_t                       e10_tag;

  pdm_norm u_norm (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (e7_valid),
    .sum_re       (e7_sum_re),
    .sum_im       (e7_sum_im),
    .in_tag       (e7_tag),
    .in_threshold (e7_threshold),
    .out_valid    (e10_valid),
    .x            (e10_x),
    .y            (e10_y),
    .z            (e10_z),
    .amp          (e10_amp),
    .faded        (e10_faded),
    .out_tag      (e10_tag)
  );

  // E11 onwards, angle by CORDIC
  logic                 angle_valid;
  logic [INC_WIDTH-1:0] angle_increment;
  logic [AMP_WIDTH-1:0] angle_amp;
  logic                 angle_faded;
  seg_tag_t             angle_tag;

  pdm_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (e10_valid),
    .x         (e10_x),
    .y         (e10_y),
    .z         (e10_z),
    .amp       (e10_amp),
    .faded     (e10_faded),
    .in_tag    (e10_tag),
    .out_valid (angle_valid),
    .increment (angle_increment),
    .out_amp   (angle_amp),
    .out_faded (angle_faded),
    .out_tag   (angle_tag)
  );

  // Running phase and output word
  logic        word_valid;
  logic [63:0] word;

  pdm_unwrap u_unwrap (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (angle_valid),
    .increment  (angle_increment),
    .amp        (angle_amp),
    .faded      (angle_faded),
    .in_tag     (angle_tag),
    .word_valid (word_valid),
    .word       (word)
  );

  pdm_outbuf u_outbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word          (word),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .credit_return (credit_return)
  );

endmodule
