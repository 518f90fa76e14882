// ============================================================================
// pdm_outbuf.sv
// Output register, word FIFO and credit return
// ============================================================================

module pdm_outbuf
  import pdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [63:0] word,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  output logic        credit_return
);

  // Six entries are enough. The segment that takes the last credit holds
  // in_ready low until a word leaves, so at most seven words wait, one in the
  // output register and six here.
  localparam int FIFO_DEPTH = CREDITS - 2;

  logic [63:0] entry [FIFO_DEPTH];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [2:0]  count_q;

  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        credit_return_q;

  // Output register load and FIFO moves
  logic        fifo_empty;
  logic        out_free;
  logic        load;
  logic        push;
  logic        pop;
  logic [63:0] load_word;

  assign fifo_empty = (count_q == '0);
  assign out_free   = !out_valid_q || out_ready;
  assign load       = out_free && (word_valid || !fifo_empty);
  assign push       = word_valid && !(out_free && fifo_empty);
  assign pop        = out_free && !fifo_empty;
  assign load_word  = fifo_empty ? word : entry[read_ptr_q];

  function automatic logic [2:0] advance(input logic [2:0] ptr);
    return (ptr == 3'(FIFO_DEPTH - 1)) ? 3'd0 : ptr + 3'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q     <= '0;
      read_ptr_q      <= '0;
      count_q         <= '0;
      out_valid_q     <= 1'b0;
      credit_return_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= advance(write_ptr_q);
      end
      if (pop) begin
        read_ptr_q <= advance(read_ptr_q);
      end
      count_q         <= count_q + 3'(push) - 3'(pop);
      out_valid_q     <= load || !out_free;
      credit_return_q <= out_valid_q && out_ready;
    end
  end

  // FIFO entries
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic        clk_entry;
    logic [63:0] entry_q;

    ck_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && write_ptr_q == 3'(i)),
      .test_enable (scan_en),
      .gclk        (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_q <= word;
    end

    assign entry[i] = entry_q;
  end

  // Output register
  // The gate is also enabled by the reset. A simulation in which rst_n starts
  // low gives this register no falling edge, and only clock edges during the
  // reset clear it.
  logic clk_out;

  ck_gate u_gate_out (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_out)
  );

  always_ff @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else begin
      out_data_q <= load_word;
    end
  end

  assign out_valid     = out_valid_q;
  assign out_data      = out_data_q;
  assign credit_return = credit_return_q;

endmodule
