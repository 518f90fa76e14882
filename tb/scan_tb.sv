// ============================================================================
// scan_tb.sv
// Scan shift testbench of the demodulator netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int      CHAINS      = 8;
  localparam int      EXTRA_BITS  = 128;
  localparam int      MAX_CYCLES  = 16384;
  localparam int      MATCH_BITS  = 64;
  localparam realtime SHIFT_HALF  = 20.0;
  localparam realtime CORE_HALF   = 3.7035;

  logic        clk_core       = 1'b0;
  logic        rst_core_n     = 1'b0;
  logic        clk_cfg        = 1'b0;
  logic        rst_cfg_n      = 1'b0;
  logic        in_valid       = 1'b0;
  logic        in_ready;
  logic [63:0] in_data        = '0;
  logic        in_sweep_start = 1'b0;
  logic        out_valid;
  logic        out_ready      = 1'b0;
  logic [63:0] out_data;
  logic        cfg_req        = 1'b0;
  logic        cfg_we         = 1'b0;
  logic [3:0]  cfg_addr       = '0;
  logic [31:0] cfg_wdata      = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic        scan_mode      = 1'b1;
  logic        scan_en        = 1'b1;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  pdm dut (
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
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // clk_core keeps running, so a test clock mux that fails to select clk_cfg
  // shows up as a wrong shift count.
  always #(CORE_HALF)  clk_core = ~clk_core;
  always #(SHIFT_HALF) clk_cfg  = ~clk_cfg;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent   [CHAINS][MAX_CYCLES];
  bit seen   [CHAINS][MAX_CYCLES];

  int longest;
  int bits;
  int cycles;
  int failures;

  // Output delay, from 0 up, under which the last bits of a chain match
  function automatic int matching_length(int chain);
    for (int delay = 0; delay + MATCH_BITS <= cycles; delay++) begin
      bit match = 1'b1;
      for (int k = delay; k < cycles && match; k++) begin
        match = seen[chain][k] == (sent[chain][k - delay] ^ invert[chain]);
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int value;
    logic [15:0] lfsr;

    // Chain lengths from the netlist trace
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $display("SHIFT FAIL +length%0d not given", i);
        $finish;
      end
      invert[i] = $value$plusargs($sformatf("invert%0d=%%d", i), value) && value != 0;
      longest = length[i] > longest ? length[i] : longest;
    end
    bits   = longest + EXTRA_BITS;
    cycles = bits + longest;
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL a chain of %0d flops exceeds the testbench", longest);
      $finish;
    end

    // Patterns: header 0011, then a 16-bit LFSR seeded per chain
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = 16'hACE1 ^ 16'(i * 16'h1F35);
      for (int k = 0; k < cycles; k++) begin
        if (k < 4) begin
          sent[i][k] = k >= 2;
        end else begin
          sent[i][k] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end

    // Reset release in scan mode
    repeat (4) @(negedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (2) @(negedge clk_cfg);

    // Shift
    // Each bit is sampled on the falling edge before the next one is driven,
    // so scan_out[i] repeats scan_in[i] exactly length[i] cycles later.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_cfg);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][k] = scan_out[i];
        scan_in[i] = sent[i][k];
      end
    end

    // Compare
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int wrong;
      int found;
      wrong = 0;
      for (int k = length[i]; k < length[i] + bits; k++) begin
        wrong += int'(seen[i][k] != (sent[i][k - length[i]] ^ invert[i]));
      end
      if (length[i] > 0 && wrong == 0) begin
        $display("chain %0d  length %4d  PASS", i, length[i]);
      end else begin
        failures++;
        found = matching_length(i);
        if (found < 0) begin
          $display("chain %0d  length %4d  FAIL  %0d of %0d bits wrong, scan_out matches no length",
                   i, length[i], wrong, bits);
        end else begin
          $display("chain %0d  length %4d  FAIL  %0d of %0d bits wrong, scan_out matches length %0d",
                   i, length[i], wrong, bits, found);
        end
      end
    end
    $display("shifted %0d cycles at %0.0f ns, %0d bits checked per chain", cycles, 2 * SHIFT_HALF, bits);
    $display("SHIFT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
