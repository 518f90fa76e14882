// ============================================================================
// regs_harness.sv
// Register port handshake and snapshot hold properties
// ============================================================================

module regs_harness
  import pdm_pkg::*;
#(
  // Read value of ID at 0x6: zero in release 1.3, the release's ID in later ones
  parameter logic [31:0] ID_VALUE = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        snap_ack,
  input  logic        need,
  input  logic        status_req,
  input  logic [31:0] status_snap
);

  localparam logic [3:0] ADDR_SEGMENT   = 4'h0;
  localparam logic [3:0] ADDR_SHIFT     = 4'h1;
  localparam logic [3:0] ADDR_THRESHOLD = 4'h2;
  localparam logic [3:0] ADDR_COMMAND   = 4'h3;

  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic [31:0] snap;
  logic        snap_req;
  logic        status_ack;

  pdm_regs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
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

  // Start in reset
  logic first_q = 1'b1;
  logic past_valid_q = 1'b0;

  always_ff @(posedge clk) begin
    first_q      <= 1'b0;
    past_valid_q <= 1'b1;
  end

  always_comb begin
    if (first_q) begin
      assume (!rst_n);
    end
  end

  // Requester holds its access until the acknowledge
  always_ff @(posedge clk) begin
    if (past_valid_q && $past(cfg_req && !cfg_ack)) begin
      assume (cfg_req && cfg_we == $past(cfg_we) && cfg_addr == $past(cfg_addr)
              && cfg_wdata == $past(cfg_wdata));
    end
  end

  // Completed writes
  logic complete_write;
  logic segment_write;
  logic shift_write;
  logic threshold_write;
  logic apply_write;
  logic clear_write;

  assign complete_write  = cfg_req && cfg_ack && cfg_we;
  assign segment_write   = complete_write && cfg_addr == ADDR_SEGMENT;
  assign shift_write     = complete_write && cfg_addr == ADDR_SHIFT;
  assign threshold_write = complete_write && cfg_addr == ADDR_THRESHOLD;
  assign apply_write     = complete_write && cfg_addr == ADDR_COMMAND && cfg_wdata[0];
  assign clear_write     = complete_write && cfg_addr == ADDR_COMMAND && cfg_wdata[1];

  // Register views
  logic [1:0]             segment;
  logic [5:0]             shift;
  logic [AMP_WIDTH-1:0]   threshold;
  logic [AMP_WIDTH+7:0]   settings;
  logic [AMP_WIDTH+7:0]   applied;

  assign segment   = dut.segment_q;
  assign shift     = {dut.shift_y_q, dut.shift_x_q};
  assign threshold = dut.threshold_q;
  assign settings  = {segment, shift, threshold};
  assign applied   = {dut.applied_segment_q, dut.applied_shift_y_q, dut.applied_shift_x_q,
                      dut.applied_threshold_q};

  // Acknowledge
  always_comb begin
    if (!rst_n) begin
      f_ack_reset: assert (!cfg_ack);
    end
    if (!cfg_ack) begin
      f_rdata_zero: assert (cfg_rdata == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (past_valid_q) begin
      f_ack_single: assert (!($past(cfg_ack) && cfg_ack));
      f_ack_answer: assert (cfg_ack == (rst_n && $past(rst_n && cfg_req && !cfg_ack)));
    end
  end

  // Read data
  always_comb begin
    if (cfg_ack && !cfg_we) begin
      case (cfg_addr)
        ADDR_SEGMENT:   f_read_segment: assert (cfg_rdata == {30'd0, segment});
        ADDR_SHIFT:     f_read_shift: assert (cfg_rdata == {25'd0, shift[5:3], 1'b0, shift[2:0]});
        ADDR_THRESHOLD: f_read_threshold: assert (cfg_rdata == {9'd0, threshold});
        4'h6:           f_read_id: assert (cfg_rdata == ID_VALUE);
        ADDR_COMMAND, 4'h7, 4'h8, 4'h9, 4'ha, 4'hb, 4'hc, 4'hd, 4'he, 4'hf:
                        f_read_zero: assert (cfg_rdata == '0);
        default: ;
      endcase
    end
  end

  // Register reset values
  always_comb begin
    if (!rst_n) begin
      f_reset_values: assert (settings == {SEG_LEN_16, 6'd0, 23'd0} && applied == settings
                              && !dut.clear_pending_q && !dut.apply_pending_q && !snap_req);
    end
  end

  // Write timing
  always_ff @(posedge clk) begin
    if (past_valid_q && rst_n && $past(rst_n)) begin
      f_write_segment: assert (segment
        == ($past(segment_write) ? $past(cfg_wdata[1:0]) : $past(segment)));
      f_write_shift: assert (shift
        == ($past(shift_write) ? $past({cfg_wdata[6:4], cfg_wdata[2:0]}) : $past(shift)));
      f_write_threshold: assert (threshold
        == ($past(threshold_write) ? $past(cfg_wdata[AMP_WIDTH-1:0]) : $past(threshold)));
      f_write_apply: assert (applied == ($past(apply_write) ? $past(settings) : $past(applied)));
      if ($past(apply_write)) begin
        f_write_apply_pending: assert (dut.apply_pending_q);
      end
      if ($past(clear_write)) begin
        f_write_clear: assert (dut.clear_pending_q);
      end
      if ($past(dut.clear_pending_q) && !dut.clear_pending_q) begin
        f_clear_sent: assert ($past(!snap_req) && snap_req && snap[31]);
      end
    end
  end

  // Snapshot hold
  // The hold window opens with snap_req and closes in the first cycle after
  // snap_req has fallen in which the synchronized acknowledge is low. A reset
  // that drops snap_req while that acknowledge is low closes it at once, and
  // the minimum reset length covers that case.
  logic ack_wait_q = 1'b0;
  logic hold_window;

  assign hold_window = snap_req || (ack_wait_q && dut.snap_ack_sync);

  always_ff @(posedge clk) begin
    ack_wait_q <= hold_window;
  end

  always_ff @(posedge clk) begin
    if (past_valid_q) begin
      if ($past(hold_window)) begin
        f_snap_frozen: assert (snap == $past(snap));
      end
      if (snap_req && !$past(snap_req)) begin
        f_start_idle: assert ($past(rst_n && !dut.snap_ack_sync));
      end
    end
  end

  // Reachable states
  always_comb begin
    if (rst_n) begin
      f_cover_write_in_transfer: cover (apply_write && snap_req);
      f_cover_transfer_done: cover (ack_wait_q && !snap_req && !dut.snap_ack_sync
                                    && dut.apply_pending_q);
    end
  end

endmodule
