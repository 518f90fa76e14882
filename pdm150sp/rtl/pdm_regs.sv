// ============================================================================
// pdm_regs.sv
// Register port and clk_cfg side of the crossings
// ============================================================================

module pdm_regs
  import pdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  output logic [31:0] snap,
  output logic        snap_req,
  input  logic        snap_ack,
  input  logic        need,

  input  logic        status_req,
  input  logic [31:0] status_snap,
  output logic        status_ack
);

  localparam logic [3:0] ADDR_SEGMENT   = 4'h0;
  localparam logic [3:0] ADDR_SHIFT     = 4'h1;
  localparam logic [3:0] ADDR_THRESHOLD = 4'h2;
  localparam logic [3:0] ADDR_COMMAND   = 4'h3;
  localparam logic [3:0] ADDR_STATUS    = 4'h4;
  localparam logic [3:0] ADDR_SWEEPS    = 4'h5;
  localparam logic [3:0] ADDR_ID        = 4'h6;

  // Block code, base-layer release 3.0, metal revision 0
  localparam logic [31:0] ID_VALUE = {16'h000A, 8'h30, 8'h00};

  logic                   cfg_ack_q;
  logic [31:0]            cfg_rdata_q;

  logic [1:0]             segment_q;
  logic [SHIFT_WIDTH-1:0] shift_x_q;
  logic [SHIFT_WIDTH-1:0] shift_y_q;
  logic [AMP_WIDTH-1:0]   threshold_q;

  logic [1:0]             applied_segment_q;
  logic [SHIFT_WIDTH-1:0] applied_shift_x_q;
  logic [SHIFT_WIDTH-1:0] applied_shift_y_q;
  logic [AMP_WIDTH-1:0]   applied_threshold_q;

  logic                   apply_pending_q;
  logic                   clear_pending_q;
  logic                   core_request_q;
  logic                   snap_req_q;
  logic [31:0]            snap_q;

  logic                   status_ack_q;
  logic [31:0]            core_status_q;

  // Synchronizers
  logic snap_ack_sync;
  logic need_sync;
  logic status_req_sync;

  cdc_sync2 u_sync_snap_ack (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  cdc_sync2 u_sync_need (
    .clk (clk),
    .d   (need),
    .q   (need_sync)
  );

  cdc_sync2 u_sync_status_req (
    .clk (clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  // Access decode
  logic access;
  logic write;
  logic write_segment;
  logic write_shift;
  logic write_threshold;
  logic apply;
  logic clear;

  assign access          = cfg_req && !cfg_ack_q;
  assign write           = cfg_req && cfg_ack_q && cfg_we;
  assign write_segment   = write && (cfg_addr == ADDR_SEGMENT);
  assign write_shift     = write && (cfg_addr == ADDR_SHIFT);
  assign write_threshold = write && (cfg_addr == ADDR_THRESHOLD);
  assign apply           = write && (cfg_addr == ADDR_COMMAND) && cfg_wdata[0];
  assign clear           = write && (cfg_addr == ADDR_COMMAND) && cfg_wdata[1];

  // Transfer state
  logic transfer_busy;
  logic transfer_pending;
  logic transfer_start;

  assign transfer_busy    = snap_req_q || snap_ack_sync;
  assign transfer_pending = apply_pending_q || (core_request_q && !transfer_busy);
  assign transfer_start   = !transfer_busy && (apply_pending_q || core_request_q || clear_pending_q);

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    case (cfg_addr)
      ADDR_SEGMENT:   read_value = {30'd0, segment_q};
      ADDR_SHIFT:     read_value = {25'd0, shift_y_q, 1'b0, shift_x_q};
      ADDR_THRESHOLD: read_value = {9'd0, threshold_q};
      ADDR_STATUS:    read_value = {29'd0, clear_pending_q, transfer_pending, transfer_busy};
      ADDR_SWEEPS:    read_value = core_status_q;
      ADDR_ID:        read_value = ID_VALUE;
      default:        read_value = '0;
    endcase
  end

  // Acknowledge and read data
  // Gates in front of reset flops are also enabled by the reset. A simulation
  // in which rst_n starts low gives those flops no falling edge, and only
  // clock edges during the reset clear them.
  logic clk_rdata;

  ck_gate u_gate_rdata (
    .clk         (clk),
    .enable      (cfg_req || cfg_ack_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata_q <= '0;
    end else begin
      cfg_rdata_q <= (access && !cfg_we) ? read_value : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= access;
    end
  end

  // Setting registers
  logic clk_segment;
  logic clk_shift;
  logic clk_threshold;

  ck_gate u_gate_segment (
    .clk         (clk),
    .enable      (write_segment || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_segment)
  );

  ck_gate u_gate_shift (
    .clk         (clk),
    .enable      (write_shift || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_shift)
  );

  ck_gate u_gate_threshold (
    .clk         (clk),
    .enable      (write_threshold || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_threshold)
  );

  always_ff @(posedge clk_segment or negedge rst_n) begin
    if (!rst_n) begin
      segment_q <= SEG_LEN_16;
    end else begin
      segment_q <= cfg_wdata[1:0];
    end
  end

  always_ff @(posedge clk_shift or negedge rst_n) begin
    if (!rst_n) begin
      shift_x_q <= '0;
      shift_y_q <= '0;
    end else begin
      shift_x_q <= cfg_wdata[2:0];
      shift_y_q <= cfg_wdata[6:4];
    end
  end

  always_ff @(posedge clk_threshold or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= '0;
    end else begin
      threshold_q <= cfg_wdata[AMP_WIDTH-1:0];
    end
  end

  // Applied set
  logic clk_applied;

  ck_gate u_gate_applied (
    .clk         (clk),
    .enable      (apply || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_applied)
  );

  always_ff @(posedge clk_applied or negedge rst_n) begin
    if (!rst_n) begin
      applied_segment_q   <= SEG_LEN_16;
      applied_shift_x_q   <= '0;
      applied_shift_y_q   <= '0;
      applied_threshold_q <= '0;
    end else begin
      applied_segment_q   <= segment_q;
      applied_shift_x_q   <= shift_x_q;
      applied_shift_y_q   <= shift_y_q;
      applied_threshold_q <= threshold_q;
    end
  end

  // Pending flags and request
  // An apply or clear on the edge that starts a transfer stays pending for
  // the next one, because the snapshot takes the values from before the edge.
  // The core request follows need through a reset flop, so that no transfer
  // starts and no snapshot is loaded while this domain is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending_q <= 1'b0;
      clear_pending_q <= 1'b0;
      core_request_q  <= 1'b0;
      snap_req_q      <= 1'b0;
    end else begin
      core_request_q <= need_sync;

      if (transfer_start) begin
        apply_pending_q <= apply;
        clear_pending_q <= clear;
      end else begin
        apply_pending_q <= apply_pending_q || apply;
        clear_pending_q <= clear_pending_q || clear;
      end

      if (transfer_start) begin
        snap_req_q <= 1'b1;
      end else if (snap_ack_sync) begin
        snap_req_q <= 1'b0;
      end
    end
  end

  // Snapshot holding register
  // Left without reset, because a register-port reset in mid-transfer must
  // not change a snapshot that the core may still be loading.
  logic clk_snap;

  ck_gate u_gate_snap (
    .clk         (clk),
    .enable      (transfer_start),
    .test_enable (scan_en),
    .gclk        (clk_snap)
  );

  always_ff @(posedge clk_snap) begin
    snap_q <= {clear_pending_q, applied_threshold_q, applied_shift_y_q,
               applied_shift_x_q, applied_segment_q};
  end

  // Core status
  // A request that waited through a port reset carries counts from before
  // it. It is acknowledged without a load, and the loads start once the
  // synchronized request has been seen low after the reset.
  logic status_open_q;
  logic status_load;
  logic clk_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_open_q <= 1'b0;
    end else if (!status_req_sync) begin
      status_open_q <= 1'b1;
    end
  end

  assign status_load = status_req_sync && !status_ack_q && status_open_q;

  ck_gate u_gate_status (
    .clk         (clk),
    .enable      (status_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_status)
  );

  always_ff @(posedge clk_status or negedge rst_n) begin
    if (!rst_n) begin
      core_status_q <= '0;
    end else begin
      core_status_q <= status_snap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_sync;
    end
  end

  assign cfg_ack    = cfg_ack_q;
  assign cfg_rdata  = cfg_rdata_q;
  assign snap       = snap_q;
  assign snap_req   = snap_req_q;
  assign status_ack = status_ack_q;

endmodule
