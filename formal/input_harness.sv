// ============================================================================
// input_harness.sv
// Credit, in_ready and bin order properties of the input unit
// ============================================================================

module input_harness
  import pdm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [63:0]            in_data,
  input  logic                   in_sweep_start,
  input  logic                   settings_valid,
  input  logic [1:0]             seg_len,
  input  logic [SHIFT_WIDTH-1:0] shift_x,
  input  logic [SHIFT_WIDTH-1:0] shift_y,
  input  logic [AMP_WIDTH-1:0]   threshold,
  input  logic                   clear_pulse,
  input  logic                   credit_return
);

  logic                 in_ready;
  logic                 e0_valid;
  logic [63:0]          e0_data;
  logic [BIN_WIDTH-1:0] e0_bin;
  bin_tag_t             e0_tag;
  logic                 sweep_started;
  logic                 sweep_malformed;

  pdm_input dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  // Segments seen at E0
  // A bin of an emitting segment leaves the segment open unless it is the
  // last one. A finished segment holds its credit until credit_return.
  logic       open_q;
  logic       open_now;
  logic       finished_now;
  logic [3:0] pipeline_q;
  logic       settings_seen_q;

  assign open_now     = e0_valid ? (e0_tag.emit && !e0_tag.last) : open_q;
  assign finished_now = e0_valid && e0_tag.emit && e0_tag.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q          <= 1'b0;
      pipeline_q      <= '0;
      settings_seen_q <= 1'b0;
    end else begin
      open_q          <= open_now;
      pipeline_q      <= pipeline_q + 4'(finished_now) - 4'(credit_return);
      settings_seen_q <= settings_seen_q || settings_valid;
    end
  end

  // Abstract pipeline and output buffer
  // A credit may come back at any time after its segment has finished, which
  // covers every pipeline latency and every out_ready pattern.
  always_comb begin
    if (credit_return) begin
      assume (rst_n && pipeline_q != '0);
    end
  end

  // in_ready
  always_comb begin
    if (!rst_n) begin
      f_ready_reset: assert (!in_ready);
    end
    if (in_ready) begin
      f_ready_settings: assert (settings_seen_q);
      f_ready_credit: assert (dut.credits_q != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (past_valid_q) begin
      f_ready_rule: assert (in_ready
                            == (rst_n && $past(rst_n && settings_valid) && dut.credits_q != '0));
    end
  end

  // Credit count
  always_comb begin
    if (rst_n) begin
      f_credit_range: assert (dut.credits_q <= CREDIT_WIDTH'(CREDITS));
      f_credit_balance: assert (6'(dut.credits_q) + 6'(open_now) + 6'(pipeline_q) + 6'(finished_now)
                                == 6'(CREDITS));
      f_credit_held: assert (dut.credit_held_q == open_now);
      f_credit_held_state: assert (dut.credit_held_q == (dut.in_sweep && dut.emit_q
                                   && (dut.bin_q[3:0] & dut.offset_mask) != dut.offset_mask));
    end
  end

  // Cut segment
  // A start flag accepted inside an open segment ends an emitting sweep early.
  // The new sweep is a reference sweep and takes no credit.
  logic cut;

  assign cut = in_valid && in_ready && in_sweep_start && open_now;

  always_ff @(posedge clk) begin
    if (past_valid_q && rst_n && $past(rst_n) && $past(cut)) begin
      f_cut_credit: assert (dut.credits_q
                            == $past(dut.credits_q) + CREDIT_WIDTH'($past(credit_return)) + 1'b1);
    end
  end

  // Bin order at E0
  // A processed bin is bin 0 or the bin after the last processed one, and
  // after bin 511 or a core reset only bin 0 is processed. The record is
  // written in the same form as the input rule of the derivative's store
  // proof, so that this proof discharges that rule.
  localparam logic [BIN_WIDTH-1:0] LAST_BIN = BIN_WIDTH'(BINS_PER_SWEEP - 1);

  logic                 in_sweep_q = 1'b0;
  logic [BIN_WIDTH-1:0] last_bin_q;
  logic                 idle_q = 1'b0;
  logic                 in_sweep_now;
  logic [BIN_WIDTH-1:0] last_bin_now;

  assign in_sweep_now = e0_valid ? e0_bin != LAST_BIN : in_sweep_q;
  assign last_bin_now = e0_valid ? e0_bin : last_bin_q;

  always_ff @(posedge clk) begin
    last_bin_q <= last_bin_now;
    idle_q     <= !e0_valid;
    if (!rst_n) begin
      in_sweep_q <= 1'b0;
    end else begin
      in_sweep_q <= in_sweep_now;
    end
  end

  always_comb begin
    if (!rst_n) begin
      f_bin_idle_in_reset: assert (!e0_valid);
    end
    if (e0_valid) begin
      f_bin_order: assert (e0_bin == '0 || (in_sweep_q && e0_bin == last_bin_q + 1'b1));
    end
    if (rst_n) begin
      f_bin_sweep_state: assert (in_sweep_now == dut.in_sweep);
    end
    if (rst_n && dut.in_sweep) begin
      f_bin_count: assert (last_bin_now == dut.bin_q);
    end
  end

  // Reachable states
  always_comb begin
    if (rst_n) begin
      f_cover_start: cover (in_valid && in_ready && in_sweep_start);
      f_cover_segment: cover (e0_valid && e0_tag.last && !e0_tag.emit && e0_bin == 9'd7);
      f_cover_stall: cover (e0_valid && e0_bin != '0 && idle_q);
      f_cover_cut_even: cover (e0_valid && e0_bin == '0 && in_sweep_q && !last_bin_q[0] && last_bin_q != '0);
      f_cover_cut_odd: cover (e0_valid && e0_bin == '0 && in_sweep_q && last_bin_q[0]);
      f_cover_two_starts: cover (e0_valid && e0_bin == '0 && in_sweep_q && last_bin_q == '0 && !idle_q);
    end
    f_cover_reset_in_sweep: cover (!rst_n && in_sweep_q && !first_q);
  end

endmodule
