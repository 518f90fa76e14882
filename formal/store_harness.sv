// ============================================================================
// store_harness.sv
// Single-port prior-sweep store schedule properties
// ============================================================================

module store_harness
  import pdm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 e0_valid,
  input  logic [63:0]          e0_data,
  input  logic [BIN_WIDTH-1:0] e0_bin,
  input  bin_tag_t             e0_tag
);

  localparam logic [BIN_WIDTH-1:0] LAST_BIN = BIN_WIDTH'(BINS_PER_SWEEP - 1);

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

  pdm_store dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  // Radix-4 Booth digits {sign, two, one} of a 16-bit multiplier, written
  // from the digit value -2*b[2k+1] + b[2k] + b[2k-1]
  function automatic logic [23:0] booth(input logic [15:0] value, input logic negate);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      booth[3*k]     = bits[2*k+1] != bits[2*k];
      booth[3*k + 1] = (bits[2*k+1] == bits[2*k]) && (bits[2*k+2] != bits[2*k+1]);
      booth[3*k + 2] = bits[2*k+2] ^ negate;
    end
  endfunction

  // Start in reset
  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (!rst_n);
    end
  end

  // Macro pins
  logic [7:0] tracked;
  logic       pins_access;
  logic       pins_read;
  logic       pins_write;
  logic       read_tracked;
  logic       write_tracked;

  assign tracked       = dut.u_store_x.u_macro.tracked_address_q;
  assign pins_access   = dut.u_store_x.u_macro.A_MEN;
  assign pins_read     = pins_access && dut.u_store_x.u_macro.A_REN && !dut.u_store_x.u_macro.A_WEN;
  assign pins_write    = pins_access && dut.u_store_x.u_macro.A_WEN && !dut.u_store_x.u_macro.A_REN;
  assign read_tracked  = pins_read && dut.u_store_x.u_macro.A_ADDR == tracked;
  assign write_tracked = pins_write && dut.u_store_x.u_macro.A_ADDR == tracked;

  // Both models follow the same word
  always_comb begin
    assume (dut.u_store_y.u_macro.tracked_address_q == tracked);
  end

  // Input unit
  // Processed bins of a sweep are consecutive from bin 0 with any number of
  // idle cycles between them. A start flag can come at any time, and after
  // bin 511 or a core reset only a start flag is processed.
  logic                 processed_q = 1'b0;
  logic                 in_sweep_q = 1'b0;
  logic [BIN_WIDTH-1:0] last_bin_q;
  logic [63:0]          last_data_q;
  logic [2:0]           idle_q;
  logic                 start;
  logic                 tracked_bin;

  assign start       = e0_valid && e0_bin == '0;
  assign tracked_bin = e0_valid && e0_bin[8:1] == tracked;

  always_comb begin
    if (!rst_n) begin
      assume (!e0_valid);
    end
    if (e0_valid) begin
      assume (e0_bin == '0 || (in_sweep_q && e0_bin == last_bin_q + 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    if (e0_valid) begin
      processed_q <= 1'b1;
      last_bin_q  <= e0_bin;
      last_data_q <= e0_data;
      idle_q      <= '0;
    end else if (idle_q != '1) begin
      idle_q <= idle_q + 1'b1;
    end
    if (!rst_n) begin
      in_sweep_q <= 1'b0;
    end else if (e0_valid) begin
      in_sweep_q <= e0_bin != LAST_BIN;
    end
  end

  // Shadow of the tracked word
  // The odd bin of the tracked word writes its own value and that of the
  // bin before it, which is its even bin.
  logic        shadow_valid_q = 1'b0;
  logic [63:0] shadow_x_q;
  logic [63:0] shadow_y_q;

  always_ff @(posedge clk) begin
    if (tracked_bin && e0_bin[0]) begin
      shadow_valid_q <= 1'b1;
      shadow_x_q     <= {e0_data[63:32], last_data_q[63:32]};
      shadow_y_q     <= {e0_data[31:0], last_data_q[31:0]};
    end
  end

  // Sweep record of the tracked word
  logic written_current_q = 1'b0;
  logic written_previous_q = 1'b0;
  logic complete_previous_q = 1'b0;
  logic read_open_q = 1'b0;
  logic written_previous;
  logic complete_previous;

  assign written_previous  = start ? written_current_q : written_previous_q;
  assign complete_previous = start ? (processed_q && last_bin_q == LAST_BIN) : complete_previous_q;

  always_ff @(posedge clk) begin
    written_previous_q  <= written_previous;
    complete_previous_q <= complete_previous;
    written_current_q   <= !start && (written_current_q || write_tracked);
    if (read_tracked) begin
      read_open_q <= 1'b1;
    end else if (write_tracked || start) begin
      read_open_q <= 1'b0;
    end
  end

  // Bins in flight, E1 to E3
  typedef struct packed {
    logic        start;
    logic        odd;
    logic        tracked;
    logic        known;
    logic        previous;
    logic [2:0]  idle;
    logic [31:0] prior_x;
    logic [31:0] prior_y;
    logic [63:0] data;
  } flight_t;

  flight_t flight_e0;
  flight_t flight_e1_q;
  flight_t flight_e2_q;
  flight_t flight_e3_q;
  logic    valid_e1_q;
  logic    valid_e2_q;
  logic    valid_e3_q;

  assign flight_e0 = '{
    start:    start,
    odd:      e0_bin[0],
    tracked:  tracked_bin,
    known:    shadow_valid_q,
    previous: written_previous,
    idle:     idle_q,
    prior_x:  e0_bin[0] ? shadow_x_q[63:32] : shadow_x_q[31:0],
    prior_y:  e0_bin[0] ? shadow_y_q[63:32] : shadow_y_q[31:0],
    data:     e0_data
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e1_q <= 1'b0;
      valid_e2_q <= 1'b0;
      valid_e3_q <= 1'b0;
    end else begin
      valid_e1_q <= e0_valid;
      valid_e2_q <= valid_e1_q;
      valid_e3_q <= valid_e2_q;
    end
  end

  always_ff @(posedge clk) begin
    flight_e1_q <= flight_e0;
    flight_e2_q <= flight_e1_q;
    flight_e3_q <= flight_e2_q;
  end

  // Capture of the last processed bin
  // Set on the edge after its E1 cycle, which a core reset in that cycle
  // prevents.
  logic captured_last_q = 1'b0;

  always_ff @(posedge clk) begin
    if (e0_valid) begin
      captured_last_q <= 1'b0;
    end else if (valid_e1_q) begin
      captured_last_q <= 1'b1;
    end
  end

  // Port access
  // Every processed bin makes exactly one access on its E1 edge, an even bin
  // a read of its word and an odd bin a write of it, and an idle cycle none.
  // Both macros take the same command and the full bit mask, with the BIST
  // port off.
  always_comb begin
    f_enable: assert (dut.u_store_x.u_macro.A_MEN == e0_valid
                      && dut.u_store_y.u_macro.A_MEN == e0_valid);
    f_one_access: assert (!(dut.u_store_x.u_macro.A_WEN && dut.u_store_x.u_macro.A_REN)
                          && !(dut.u_store_y.u_macro.A_WEN && dut.u_store_y.u_macro.A_REN));
    if (e0_valid) begin
      f_bin_address: assert (dut.u_store_x.u_macro.A_ADDR == e0_bin[8:1]
                             && dut.u_store_y.u_macro.A_ADDR == e0_bin[8:1]);
      f_bin_read: assert (pins_read == !e0_bin[0] && dut.u_store_y.u_macro.A_REN == !e0_bin[0]);
      f_bin_write: assert (pins_write == e0_bin[0] && dut.u_store_y.u_macro.A_WEN == e0_bin[0]);
    end
    f_full_mask: assert (dut.u_store_x.u_macro.A_BM == '1 && dut.u_store_y.u_macro.A_BM == '1);
    f_bist_off: assert (!dut.u_store_x.u_macro.A_BIST_EN && !dut.u_store_y.u_macro.A_BIST_EN);
  end

  // Read before rewrite
  always_comb begin
    if (write_tracked) begin
      f_read_before_write: assert (read_open_q);
    end
  end

  // Complete sweeps
  // A sweep that reached bin 511 wrote every word, so a sweep after it reads
  // only words that it wrote in full.
  always_comb begin
    if (read_tracked && complete_previous) begin
      f_complete_sweep_wrote: assert (written_previous);
    end
  end

  // Stored word
  always_comb begin
    if (shadow_valid_q) begin
      f_stored_word: assert (dut.u_store_x.u_macro.tracked_word_q == shadow_x_q
                             && dut.u_store_y.u_macro.tracked_word_q == shadow_y_q);
    end
    if (processed_q) begin
      f_even_value_held: assert (dut.e1_data_q == last_data_q);
    end
  end

  // Read data
  // A_DOUT keeps the tracked word from its read until the next read, so a
  // capture on any edge between the two loads the same word.
  logic last_read_tracked_q = 1'b0;

  always_ff @(posedge clk) begin
    if (pins_read) begin
      last_read_tracked_q <= read_tracked;
    end
  end

  always_comb begin
    if (last_read_tracked_q && processed_q && last_bin_q == {tracked, 1'b0} && shadow_valid_q) begin
      f_read_data_pair: assert (dut.u_store_x.u_macro.A_DOUT == shadow_x_q
                                && dut.u_store_y.u_macro.A_DOUT == shadow_y_q);
    end
    if (last_read_tracked_q && valid_e1_q && flight_e1_q.odd && flight_e1_q.tracked && flight_e1_q.known) begin
      f_read_data_half: assert (dut.u_store_x.u_macro.A_DOUT[63:32] == flight_e1_q.prior_x
                                && dut.u_store_y.u_macro.A_DOUT[63:32] == flight_e1_q.prior_y);
    end
  end

  // Held pair
  // From the even bin's capture the pair waits in prior_pair_*_q, through
  // any stall, until the odd bin's E3 edge.
  always_comb begin
    if (processed_q && last_bin_q == {tracked, 1'b0} && captured_last_q && shadow_valid_q) begin
      f_held_pair: assert (dut.prior_pair_x_q == shadow_x_q && dut.prior_pair_y_q == shadow_y_q);
    end
    if (valid_e1_q && flight_e1_q.odd && flight_e1_q.tracked && flight_e1_q.known) begin
      f_held_half_e1: assert (dut.prior_pair_x_q[63:32] == flight_e1_q.prior_x
                              && dut.prior_pair_y_q[63:32] == flight_e1_q.prior_y);
    end
    if (valid_e2_q && flight_e2_q.odd && flight_e2_q.tracked && flight_e2_q.known) begin
      f_held_half_e2: assert (dut.prior_pair_x_q[63:32] == flight_e2_q.prior_x
                              && dut.prior_pair_y_q[63:32] == flight_e2_q.prior_y);
    end
  end

  // Operands at E3
  // The prior value is the half last written to the word before the even
  // bin's read. Where the sweep before wrote the word, that is its value of
  // the same bin.
  always_comb begin
    f_e3_valid: assert (e3_valid == valid_e3_q);
    if (valid_e3_q) begin
      f_current: assert (e3_cur_x_re == flight_e3_q.data[63:32] && e3_cur_x_im == flight_e3_q.data[63:32]
                         && e3_cur_y_re == flight_e3_q.data[31:0] && e3_cur_y_im == flight_e3_q.data[31:0]);
    end
    if (valid_e3_q && flight_e3_q.tracked && flight_e3_q.known) begin
      f_prior_x_re: assert (e3_digits_x_re
                            == {booth(flight_e3_q.prior_x[31:16], 1'b0), booth(flight_e3_q.prior_x[15:0], 1'b0)});
      f_prior_x_im: assert (e3_digits_x_im
                            == {booth(flight_e3_q.prior_x[31:16], 1'b0), booth(flight_e3_q.prior_x[15:0], 1'b1)});
      f_prior_y_re: assert (e3_digits_y_re
                            == {booth(flight_e3_q.prior_y[31:16], 1'b0), booth(flight_e3_q.prior_y[15:0], 1'b0)});
      f_prior_y_im: assert (e3_digits_y_im
                            == {booth(flight_e3_q.prior_y[31:16], 1'b0), booth(flight_e3_q.prior_y[15:0], 1'b1)});
    end
  end

  // Harness state
  always_comb begin
    if (in_sweep_q) begin
      f_sweep_state: assert (processed_q && last_bin_q != LAST_BIN);
    end
    f_written_current: assert (written_current_q == (processed_q && last_bin_q >= {tracked, 1'b1}));
    f_read_open: assert (read_open_q == (processed_q && last_bin_q == {tracked, 1'b0}));
    f_last_read: assert (last_read_tracked_q == (processed_q && last_bin_q[8:1] == tracked));
    if (complete_previous_q) begin
      f_complete_written: assert (written_previous_q);
    end
    if (rst_n && in_sweep_q && !valid_e1_q) begin
      f_captured_last: assert (captured_last_q);
    end
  end

  // Reachable states
  logic prior_checked;

  assign prior_checked = valid_e3_q && flight_e3_q.tracked && flight_e3_q.known;

  always_comb begin
    f_cover_odd_stall_1: cover (prior_checked && flight_e3_q.odd && flight_e3_q.idle == 3'd1);
    f_cover_odd_stall_5: cover (prior_checked && flight_e3_q.odd && flight_e3_q.idle == 3'd5);
    f_cover_even_after_odd: cover (prior_checked && !flight_e3_q.odd && !flight_e3_q.start
                                   && flight_e3_q.idle == 3'd0 && flight_e3_q.previous);
    f_cover_cut_even: cover (start && processed_q && !last_bin_q[0] && last_bin_q != '0);
    f_cover_cut_odd: cover (start && processed_q && last_bin_q[0] && last_bin_q != LAST_BIN);
    f_cover_two_starts: cover (start && processed_q && last_bin_q == '0 && idle_q == '0);
    f_cover_reset_in_flight: cover (!rst_n && !first_q && idle_q == '0 && processed_q);
  end

endmodule
