// ============================================================================
// occupancy_harness.sv
// Output FIFO occupancy bound at the top level
// ============================================================================

module occupancy_harness
  import pdm_pkg::*;
#(
  parameter bit GUIDED = 1'b0
) (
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
  input  logic [7:0]  scan_in
);

  localparam int CORDIC_ITERATIONS = 12;
  localparam int CORDIC_STAGES     = (CORDIC_ITERATIONS + 1) / 2;

  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic [7:0]  scan_out;

  pdm #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
  ) dut (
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
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Start in a core reset
  logic first_q = 1'b1;

  always_ff @(posedge clk_core) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (!rst_core_n);
    end
  end

  // --------------------------------------------------------------------------
  // Credits on their way
  // --------------------------------------------------------------------------

  // Finished emitting segments, one flag per stage register (E0 to E19)
  logic [CORDIC_STAGES-1:0] finished_e11_e16;

  for (genvar k = 0; k < CORDIC_STAGES; k++) begin : g_finished_cordic
    assign finished_e11_e16[k] = dut.u_cordic.g_stage[k].valid_q && dut.u_cordic.g_stage[k].tag_q.emit;
  end

  logic [6:0] finished_e0_e6;
  logic [3:0] finished_e7_e10;
  logic [2:0] finished_e17_e19;

  assign finished_e0_e6 = {
    dut.e0_valid && dut.e0_tag.last && dut.e0_tag.emit,
    dut.u_store.e1_valid_q && dut.u_store.e1_tag_q.last && dut.u_store.e1_tag_q.emit,
    dut.u_store.e2_valid_q && dut.u_store.e2_tag_q.last && dut.u_store.e2_tag_q.emit,
    dut.e3_valid && dut.e3_tag.last && dut.e3_tag.emit,
    dut.u_cmul_x.valid_e4_q && dut.u_cmul_x.tag_e4_q.last && dut.u_cmul_x.tag_e4_q.emit,
    dut.u_cmul_x.valid_e5_q && dut.u_cmul_x.tag_e5_q.last && dut.u_cmul_x.tag_e5_q.emit,
    dut.e6_valid && dut.e6_tag.last && dut.e6_tag.emit
  };

  assign finished_e7_e10 = {
    dut.e7_valid && dut.e7_tag.emit,
    dut.u_norm.valid_e8_q && dut.u_norm.tag_e8_q.emit,
    dut.u_norm.valid_e9_q && dut.u_norm.tag_e9_q.emit,
    dut.e10_valid && dut.e10_tag.emit
  };

  assign finished_e17_e19 = {
    dut.u_unwrap.read_valid_q,
    dut.u_unwrap.stored_valid_q,
    dut.u_unwrap.word_valid_q
  };

  logic [5:0] segments_in_flight;
  logic [5:0] buffer_words;

  assign segments_in_flight = 6'($countones(finished_e0_e6)) + 6'($countones(finished_e7_e10))
                            + 6'($countones(finished_e11_e16)) + 6'($countones(finished_e17_e19));
  assign buffer_words       = 6'(dut.u_outbuf.count_q) + 6'(dut.u_outbuf.out_valid_q);

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  always_comb begin
    f_fifo_occupancy: assert (dut.u_outbuf.count_q <= 3'(CREDITS - 2));
  end

  // --------------------------------------------------------------------------
  // Strengthening invariants
  // --------------------------------------------------------------------------

  always_comb begin
    f_credits_conserved: assert (6'(dut.u_input.credits_q) + 6'(dut.u_input.credit_held_q)
                                 + segments_in_flight + buffer_words
                                 + 6'(dut.u_outbuf.credit_return_q) == 6'(CREDITS));
    f_credit_held: assert (dut.u_input.credit_held_q
                           == (dut.u_input.in_sweep && dut.u_input.emit_q
                               && (dut.u_input.bin_q[3:0] & dut.u_input.offset_mask)
                                  != dut.u_input.offset_mask));
    if (dut.u_input.in_ready_q) begin
      f_ready_credit: assert (dut.u_input.credits_q != '0);
    end
    if (dut.u_input.credits_q == '0) begin
      f_last_credit_held: assert (dut.u_input.credit_held_q);
    end
    if (dut.u_outbuf.count_q != '0) begin
      f_fifo_behind_register: assert (dut.u_outbuf.out_valid_q);
    end
    f_buffer_words: assert (buffer_words <= 6'(CREDITS - 1));
  end

  // --------------------------------------------------------------------------
  // Reachable states
  // --------------------------------------------------------------------------

  always_comb begin
    f_cover_ready: cover (in_ready && rst_core_n);
    f_cover_reference_segment: cover (dut.angle_valid && !dut.angle_tag.emit);
  end

  // --------------------------------------------------------------------------
  // Full FIFO from reset
  // --------------------------------------------------------------------------

  // A full FIFO needs a reference sweep of 512 bins first, which is too deep
  // for a cover with z3. With GUIDED set, the source offers a bin on every
  // cycle and a start flag whenever the input unit is outside a sweep, the
  // settings ask for 4-bin segments and out_ready stays low. The assertion is
  // meant to fail, and its counterexample is the full FIFO.
  if (GUIDED) begin : g_guided
    always_comb begin
      assume (in_valid && !out_ready);
      assume (in_sweep_start == !dut.u_input.in_sweep);
      assume (dut.snap_req && dut.snap[1:0] == SEG_LEN_4);
      if (!first_q) begin
        assume (rst_core_n);
      end
    end
  end

  always_comb begin
    if (GUIDED) begin
      f_fifo_not_full: assert (dut.u_outbuf.count_q != 3'(CREDITS - 2));
    end
  end

endmodule
