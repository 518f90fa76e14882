// ============================================================================
// sweeps_release.sv
// SWEEPS load after each register-port reset
// ============================================================================

module sweeps_release (
  input logic clk_cfg,
  input logic rst_cfg_n,
  input logic clk_core,
  input logic rst_core_n,
  input logic scan_mode,
  input logic status_load,
  input logic status_start
);

  realtime release_time = 0.0;
  realtime snap_time    = 0.0;
  bit      waiting      = 1'b0;
  bit      core_reset   = 1'b0;
  int      edges        = 0;
  int      worst        = 0;
  int      releases     = 0;
  int      stale        = 0;
  int      skipped      = 0;

  // Only a port reset alone in functional mode counts. With a core reset in
  // the window the counts restart from zero, and in scan mode the core runs
  // on clk_cfg.
  always @(negedge rst_cfg_n) begin
    waiting    = 1'b0;
    core_reset = !rst_core_n;
  end

  always @(negedge rst_core_n) core_reset = 1'b1;

  always @(posedge rst_cfg_n) begin
    release_time = $realtime;
    edges        = 0;
    if (scan_mode || core_reset) begin
      skipped++;
    end else begin
      waiting = 1'b1;
      releases++;
    end
  end

  always @(posedge clk_core) begin
    if (status_start) snap_time = $realtime;
  end

  // status_load is read before the edge's own updates, as the clock gate
  // latches it
  always @(posedge clk_cfg) begin
    if (waiting && rst_cfg_n) begin
      edges++;
      if (core_reset || scan_mode) begin
        waiting = 1'b0;
        releases--;
        skipped++;
      end else if (status_load) begin
        waiting = 1'b0;
        if (snap_time < release_time) stale++;
        if (edges > worst) worst = edges;
        $display("SWEEPS RELEASE load on clk_cfg edge %0d after the release at %0.3f ns, counts taken %0.3f ns %s it",
                 edges, release_time, snap_time, (snap_time < release_time) ? "before" : "after");
      end
    end
  end

  final begin
    $display("SWEEPS RELEASE SUMMARY releases %0d worst %0d stale %0d skipped %0d", releases, worst, stale, skipped);
  end

endmodule

bind pdm sweeps_release u_sweeps_release (
  .clk_cfg      (clk_cfg),
  .rst_cfg_n    (rst_cfg_n),
  .clk_core     (clk_core),
  .rst_core_n   (rst_core_n),
  .scan_mode    (scan_mode),
  .status_load  (u_regs.status_load),
  .status_start (u_cfg_rx.status_start)
);
