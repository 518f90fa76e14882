// ============================================================================
// pdm_input.sv
// Input register, sweep state and credits
// ============================================================================

module pdm_input
  import pdm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [63:0]            in_data,
  input  logic                   in_sweep_start,

  input  logic                   settings_valid,
  input  logic [1:0]             seg_len,
  input  logic [SHIFT_WIDTH-1:0] shift_x,
  input  logic [SHIFT_WIDTH-1:0] shift_y,
  input  logic [AMP_WIDTH-1:0]   threshold,
  input  logic                   clear_pulse,
  input  logic                   credit_return,

  output logic                   e0_valid,
  output logic [63:0]            e0_data,
  output logic [BIN_WIDTH-1:0]   e0_bin,
  output bin_tag_t               e0_tag,
  output logic                   sweep_started,
  output logic                   sweep_malformed
);

  typedef enum logic [1:0] {
    OUT_OF_SYNC  = 2'd0,
    IN_SWEEP     = 2'd1,
    END_OF_SWEEP = 2'd2
  } sweep_state_t;

  sweep_state_t            state_q;
  logic [BIN_WIDTH-1:0]    bin_q;
  logic [1:0]              seg_len_q;
  logic                    emit_q;
  logic                    restart_q;
  logic                    clear_pending_q;
  logic                    credit_held_q;
  logic [CREDIT_WIDTH-1:0] credits_q;
  logic                    in_ready_q;
  logic                    sweep_started_q;
  logic                    sweep_malformed_q;

  logic [SHIFT_WIDTH-1:0]  shift_x_q;
  logic [SHIFT_WIDTH-1:0]  shift_y_q;
  logic [AMP_WIDTH-1:0]    threshold_q;

  logic                    e0_valid_q;
  logic [63:0]             e0_data_q;
  logic [BIN_WIDTH-1:0]    e0_bin_q;
  bin_tag_t                e0_tag_q;

  // Next bin of the current sweep
  logic                 in_sweep;
  logic [BIN_WIDTH-1:0] next_index;
  logic [3:0]           offset_mask;
  logic                 next_first;
  logic                 next_last;
  logic [SEG_WIDTH-1:0] next_seg;
  bin_tag_t             next_tag;

  assign in_sweep    = (state_q == IN_SWEEP);
  assign next_index  = bin_q + 1'b1;
  assign offset_mask = (seg_len_q == SEG_LEN_4) ? 4'b0011
                     : (seg_len_q == SEG_LEN_8) ? 4'b0111
                     : 4'b1111;
  assign next_first  = ((next_index[3:0] & offset_mask) == 4'b0000);
  assign next_last   = ((next_index[3:0] & offset_mask) == offset_mask);
  assign next_seg    = (seg_len_q == SEG_LEN_4) ? next_index[8:2]
                     : (seg_len_q == SEG_LEN_8) ? {1'b0, next_index[8:3]}
                     : {2'b00, next_index[8:4]};

  always_comb begin
    next_tag.first     = next_first;
    next_tag.last      = next_last;
    next_tag.emit      = emit_q;
    next_tag.restart   = restart_q;
    next_tag.seg       = next_seg;
    next_tag.shift_x   = shift_x_q;
    next_tag.shift_y   = shift_y_q;
    next_tag.threshold = threshold_q;
  end

  // Bin 0 of a sweep that starts here
  logic [1:0] start_seg_len;
  logic       start_emit;
  logic       start_restart;
  bin_tag_t   start_tag;

  // Code 3 acts as 16 bins and is held as code 2, to avoid a restart between
  // two sweeps that differ only in the code.
  assign start_seg_len = (seg_len == SEG_LEN_4 || seg_len == SEG_LEN_8) ? seg_len : SEG_LEN_16;
  assign start_emit    = (state_q == END_OF_SWEEP);
  assign start_restart = start_emit
                      && (!emit_q || (start_seg_len != seg_len_q) || clear_pending_q || clear_pulse);

  always_comb begin
    start_tag.first     = 1'b1;
    start_tag.last      = 1'b0;
    start_tag.emit      = start_emit;
    start_tag.restart   = start_restart;
    start_tag.seg       = '0;
    start_tag.shift_x   = shift_x;
    start_tag.shift_y   = shift_y;
    start_tag.threshold = threshold;
  end

  // Credits after this edge for each kind of beat
  logic [CREDIT_WIDTH-1:0] credits_idle;
  logic [CREDIT_WIDTH-1:0] credits_start;
  logic [CREDIT_WIDTH-1:0] credits_plain;

  assign credits_idle  = credits_q + CREDIT_WIDTH'(credit_return);
  assign credits_start = credits_idle + CREDIT_WIDTH'(credit_held_q) - CREDIT_WIDTH'(start_emit);
  assign credits_plain = credits_idle - CREDIT_WIDTH'(in_sweep && emit_q && next_first);

  // Beat selection
  // in_valid and in_sweep_start arrive late in the cycle (3.3 ns of input
  // delay). Every register is prepared for each kind of beat from registered
  // state, and these two inputs only select among the results.
  logic accept;
  logic start;
  logic plain;
  logic take_bin;

  assign accept   = in_valid && in_ready_q;
  assign start    = accept && in_sweep_start;
  assign plain    = accept && !in_sweep_start;
  assign take_bin = start || (plain && in_sweep);

  // Sweep state, kind and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q           <= OUT_OF_SYNC;
      bin_q             <= '0;
      seg_len_q         <= SEG_LEN_16;
      emit_q            <= 1'b0;
      restart_q         <= 1'b0;
      clear_pending_q   <= 1'b0;
      credit_held_q     <= 1'b0;
      credits_q         <= CREDIT_WIDTH'(CREDITS);
      in_ready_q        <= 1'b0;
      sweep_started_q   <= 1'b0;
      sweep_malformed_q <= 1'b0;
    end else begin
      if (start) begin
        state_q         <= IN_SWEEP;
        bin_q           <= '0;
        credit_held_q   <= start_emit;
        seg_len_q       <= start_seg_len;
        emit_q          <= start_emit;
        restart_q       <= start_restart;
        clear_pending_q <= 1'b0;
        credits_q       <= credits_start;
        in_ready_q      <= settings_valid && (credits_start != '0);
      end else if (plain) begin
        if (in_sweep && next_index == BIN_WIDTH'(BINS_PER_SWEEP - 1)) begin
          state_q <= END_OF_SWEEP;
        end else if (!in_sweep) begin
          state_q <= OUT_OF_SYNC;
        end
        if (in_sweep) begin
          bin_q         <= next_index;
          credit_held_q <= emit_q && !next_last;
        end
        clear_pending_q <= clear_pending_q || clear_pulse;
        credits_q       <= credits_plain;
        in_ready_q      <= settings_valid && (credits_plain != '0);
      end else begin
        clear_pending_q <= clear_pending_q || clear_pulse;
        credits_q       <= credits_idle;
        in_ready_q      <= settings_valid && (credits_idle != '0);
      end

      sweep_started_q   <= start;
      sweep_malformed_q <= (start && in_sweep) || (plain && start_emit);
    end
  end

  // Live settings and E0 registers
  // Both clock gates open on in_ready_q, which every accepted beat needs, and
  // the late stream inputs only select the data, because their input delay
  // leaves too little time to reach a gate enable. Outside accepted beats the
  // E0 registers load data that e0_valid marks as empty.
  logic clk_settings;

  ck_gate u_gate_settings (
    .clk         (clk),
    .enable      (in_ready_q),
    .test_enable (scan_en),
    .gclk        (clk_settings)
  );

  always_ff @(posedge clk_settings) begin
    if (start) begin
      shift_x_q   <= shift_x;
      shift_y_q   <= shift_y;
      threshold_q <= threshold;
    end
  end

  logic clk_e0;

  ck_gate u_gate_e0 (
    .clk         (clk),
    .enable      (in_ready_q),
    .test_enable (scan_en),
    .gclk        (clk_e0)
  );

  always_ff @(posedge clk_e0) begin
    e0_data_q <= in_data;
    e0_bin_q  <= in_sweep_start ? '0 : next_index;
    e0_tag_q  <= in_sweep_start ? start_tag : next_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_valid_q <= 1'b0;
    end else begin
      e0_valid_q <= take_bin;
    end
  end

  assign in_ready        = in_ready_q;
  assign e0_valid        = e0_valid_q;
  assign e0_data         = e0_data_q;
  assign e0_bin          = e0_bin_q;
  assign e0_tag          = e0_tag_q;
  assign sweep_started   = sweep_started_q;
  assign sweep_malformed = sweep_malformed_q;

endmodule
