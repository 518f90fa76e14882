// ============================================================================
// outbuf_harness.sv
// Output buffer order, hold and credit properties
// ============================================================================

module outbuf_harness
  import pdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        out_ready,
  input  logic        pick,
  input  logic [63:0] tracked_word
);

  localparam int FIFO_DEPTH = CREDITS - 2;

  logic        out_valid;
  logic [63:0] out_data;
  logic        credit_return;

  pdm_outbuf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word          (word),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .credit_return (credit_return)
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

  // Words held and credits outstanding
  logic       depart;
  logic [3:0] inside_q;
  logic [3:0] outstanding_q;

  assign depart = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inside_q      <= '0;
      outstanding_q <= '0;
    end else begin
      inside_q      <= inside_q + 4'(word_valid) - 4'(depart);
      outstanding_q <= outstanding_q + 4'(word_valid) - 4'(credit_return);
    end
  end

  // Words inside after this edge
  // The occupancy proof of the whole block shows that at most CREDITS - 1
  // words are inside (f_buffer_words), and this proof assumes no more. A
  // bound taken from the credits alone would allow CREDITS words, one more
  // than the output register and the FIFO can hold.
  always_comb begin
    assume (5'(inside_q) + 5'(word_valid) <= 5'(CREDITS - 1) + 5'(depart));
  end

  // Tracked word
  // One word, chosen by pick, is followed from its arrival. Its distance to
  // the head of the buffer is the number of words that arrived before it and
  // are still inside.
  logic       tracking_q;
  logic [3:0] ahead_q;
  logic       start_tracking;

  assign start_tracking = pick && word_valid && !tracking_q;

  always_comb begin
    if (start_tracking) begin
      assume (word == tracked_word);
    end
  end

  always_ff @(posedge clk) begin
    if (past_valid_q) begin
      assume (tracked_word == $past(tracked_word));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_q <= 1'b0;
      ahead_q    <= '0;
    end else if (tracking_q && depart && ahead_q == '0) begin
      tracking_q <= 1'b0;
    end else if (start_tracking) begin
      tracking_q <= 1'b1;
      ahead_q    <= inside_q - 4'(depart);
    end else if (tracking_q && depart) begin
      ahead_q <= ahead_q - 4'd1;
    end
  end

  // Reset
  always_comb begin
    if (!rst_n) begin
      f_reset_quiet: assert (!out_valid && !credit_return && out_data == '0);
    end
  end

  // Stream hold
  always_ff @(posedge clk) begin
    if (past_valid_q && rst_n && $past(rst_n)) begin
      if ($past(out_valid && !out_ready)) begin
        f_hold: assert (out_valid && out_data == $past(out_data));
      end
      if (!out_valid) begin
        f_data_idle: assert (out_data == $past(out_data));
      end
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (past_valid_q) begin
      f_credit_return: assert (credit_return == (rst_n && $past(depart)));
    end
  end

  // Order, loss and duplication
  always_comb begin
    if (rst_n) begin
      f_valid_when_held: assert (out_valid == (inside_q != '0));
      if (tracking_q && ahead_q == '0) begin
        f_word_order: assert (out_data == tracked_word);
      end
    end
  end

  // Overflow
  always_comb begin
    if (rst_n) begin
      f_no_overflow: assert (!(dut.push && !dut.pop && dut.count_q == 3'(FIFO_DEPTH)));
    end
  end

  // Buffer state
  logic [2:0] tracked_slot;

  assign tracked_slot = 3'((4'(dut.read_ptr_q) + ahead_q - 4'd1) % FIFO_DEPTH);

  always_comb begin
    if (rst_n) begin
      f_occupancy: assert (4'(dut.count_q) + 4'(dut.out_valid_q) == inside_q);
      f_outstanding: assert (outstanding_q == inside_q + 4'(credit_return));
      f_pointers: assert (dut.read_ptr_q < 3'(FIFO_DEPTH) && dut.write_ptr_q < 3'(FIFO_DEPTH)
                          && 4'(dut.write_ptr_q)
                             == (4'(dut.read_ptr_q) + 4'(dut.count_q)) % FIFO_DEPTH);
      if (tracking_q) begin
        f_tracked_inside: assert (ahead_q < inside_q);
        if (ahead_q != '0) begin
          f_tracked_entry: assert (dut.entry[tracked_slot] == tracked_word);
        end
      end
    end
  end

  // Reachable states
  always_comb begin
    if (rst_n) begin
      f_cover_full: cover (dut.count_q == 3'(FIFO_DEPTH) && tracking_q
                           && ahead_q == 4'(FIFO_DEPTH));
      f_cover_leave: cover (tracking_q && ahead_q == '0 && depart && word_valid && credit_return);
    end
  end

endmodule
