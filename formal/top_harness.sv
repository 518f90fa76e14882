// ============================================================================
// top_harness.sv
// Port behavior of the block while in reset
// ============================================================================

module top_harness
  import pdm_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_sweep_start,
  input  logic        out_ready,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in
);

  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic [7:0]  scan_out;

  pdm dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_sweep_start (in_sweep_start),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_ack        (cfg_ack),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Start with both resets asserted
  logic first_q = 1'b1;

  always_ff @(posedge clk_core) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (!rst_core_n && !rst_cfg_n);
    end
  end

  // Settings received since the core reset
  logic settings_loaded_q;

  always_ff @(posedge dut.clk or negedge dut.rst_n) begin
    if (!dut.rst_n) begin
      settings_loaded_q <= 1'b0;
    end else if (dut.u_cfg_rx.snap_load) begin
      settings_loaded_q <= 1'b1;
    end
  end

  // Ports in reset
  always_comb begin
    if (!rst_core_n) begin
      f_in_ready_reset: assert (!in_ready);
      f_out_valid_reset: assert (!out_valid);
    end
    if (!rst_cfg_n) begin
      f_cfg_ack_reset: assert (!cfg_ack);
    end
  end

  // in_ready after the settings
  always_comb begin
    f_settings_flag: assert (settings_loaded_q == !dut.u_cfg_rx.need_q);
    if (in_ready) begin
      f_ready_after_settings: assert (settings_loaded_q);
    end
  end

  // Reachable states
  always_comb begin
    f_cover_ready: cover (in_ready && rst_core_n);
  end

endmodule
