// ============================================================================
// pdm_cfg_rx.sv
// Core side of the crossings and status counters
// ============================================================================

module pdm_cfg_rx
  import pdm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [31:0]            snap,
  input  logic                   snap_req,
  output logic                   snap_ack,
  output logic                   need,

  output logic                   settings_valid,
  output logic [1:0]             seg_len,
  output logic [SHIFT_WIDTH-1:0] shift_x,
  output logic [SHIFT_WIDTH-1:0] shift_y,
  output logic [AMP_WIDTH-1:0]   threshold,
  output logic                   clear_pulse,

  input  logic                   sweep_started,
  input  logic                   sweep_malformed,

  output logic                   status_req,
  output logic [31:0]            status_snap,
  input  logic                   status_ack
);

  logic        snap_ack_q;
  logic        need_q;
  logic        loaded_q;
  logic [31:0] config_q;

  logic [15:0] started_count_q;
  logic [15:0] malformed_count_q;

  logic        status_req_q;
  logic [31:0] status_snap_q;

  // Synchronizers
  logic snap_req_sync;
  logic status_ack_sync;

  cdc_sync2 u_sync_snap_req (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  cdc_sync2 u_sync_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // Snapshot load
  logic snap_load;
  logic clk_config;

  assign snap_load = snap_req_sync && !snap_ack_q;

  ck_gate u_gate_config (
    .clk         (clk),
    .enable      (snap_load),
    .test_enable (scan_en),
    .gclk        (clk_config)
  );

  always_ff @(posedge clk_config) begin
    config_q <= snap;
  end

  // Acknowledge and need
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack_q <= 1'b0;
      need_q     <= 1'b1;
      loaded_q   <= 1'b0;
    end else begin
      snap_ack_q <= snap_req_sync;
      loaded_q   <= snap_load;
      if (snap_load) begin
        need_q <= 1'b0;
      end
    end
  end

  // Status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_count_q   <= '0;
      malformed_count_q <= '0;
    end else begin
      started_count_q   <= started_count_q + 16'(sweep_started);
      malformed_count_q <= malformed_count_q + 16'(sweep_malformed);
    end
  end

  // Status transfer
  logic status_start;
  logic clk_status;

  // No transfer starts in reset, so that a reset in mid-transfer never
  // changes a value that the register port may still be loading.
  assign status_start = rst_n && !status_req_q && !status_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req_q <= 1'b0;
    end else begin
      if (status_start) begin
        status_req_q <= 1'b1;
      end else if (status_ack_sync) begin
        status_req_q <= 1'b0;
      end
    end
  end

  // Status holding register, without reset
  ck_gate u_gate_status (
    .clk         (clk),
    .enable      (status_start),
    .test_enable (scan_en),
    .gclk        (clk_status)
  );

  always_ff @(posedge clk_status) begin
    status_snap_q <= {malformed_count_q, started_count_q};
  end

  assign snap_ack       = snap_ack_q;
  assign need           = need_q;
  assign settings_valid = !need_q;
  assign seg_len        = config_q[1:0];
  assign shift_x        = config_q[4:2];
  assign shift_y        = config_q[7:5];
  assign threshold      = config_q[30:8];
  assign clear_pulse    = loaded_q && config_q[31];
  assign status_req     = status_req_q;
  assign status_snap    = status_snap_q;

endmodule
