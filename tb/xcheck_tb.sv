// ============================================================================
// xcheck_tb.sv
// Four-state reset check of the demodulator ports
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_cfg;
  logic        rst_cfg_n;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        in_sweep_start;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        cfg_req;
  logic        cfg_we;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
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

  localparam int CORE_RESET_CYCLES = 20;
  localparam int CFG_RESET_CYCLES  = 4;
  localparam int SETTINGS_WAIT_MAX = 200;

  integer core_edge;
  integer cfg_edge;
  integer words_seen;
  integer beats_sent;
  integer random_state;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    #1.0;
    forever begin
      clk_core = 1'b1;
      #3.703;
      clk_core = 1'b0;
      #3.704;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    #3.142;
    forever begin
      clk_cfg = 1'b1;
      #10.0;
      clk_cfg = 1'b0;
      #10.0;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string reason);
    $display("XCHECK FAIL %0.3f ns, core edge %0d, cfg edge %0d: %s", $realtime, core_edge, cfg_edge, reason);
    $finish;
  endtask

  function automatic integer next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state;
  endfunction

  // ==========================================================================
  // Checks on every edge
  // ==========================================================================

  // Values are sampled as the edge arrives, so edge n checks what edge n-1
  // left. The first edge of each clock is where the resets first act.
  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    if (core_edge > 1) begin
      if ($isunknown(in_ready))
        fail("in_ready unknown");
      if ($isunknown(out_valid))
        fail("out_valid unknown");
      if (out_valid === 1'b1 && $isunknown(out_data))
        fail($sformatf("out_data %h unknown while out_valid is high", out_data));
      if (out_valid === 1'b1 && out_ready === 1'b1)
        words_seen = words_seen + 1;
    end
  end

  always @(posedge clk_cfg) begin
    cfg_edge = cfg_edge + 1;
    if (cfg_edge > 1) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if ($isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata %h unknown with cfg_ack %b", cfg_rdata, cfg_ack));
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic cfg_access(input logic write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    integer waited;
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    waited    = 0;
    @(posedge clk_cfg);
    while (cfg_ack !== 1'b1 && waited < 20) begin
      @(posedge clk_cfg);
      waited = waited + 1;
    end
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %h", address));
    read_data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
  endtask

  // ==========================================================================
  // Input stream
  // ==========================================================================

  task automatic send_beat(input logic start);
    @(negedge clk_core);
    in_valid       = 1'b1;
    in_sweep_start = start;
    in_data        = {next_random(), next_random()};
    @(posedge clk_core);
    while (in_ready !== 1'b1)
      @(posedge clk_core);
    beats_sent = beats_sent + 1;
    #1.0;
    in_valid       = 1'b0;
    in_sweep_start = 1'b0;
  endtask

  task automatic send_sweep();
    send_beat(1'b1);
    repeat (511)
      send_beat(1'b0);
  endtask

  // every third cycle the output is held
  always @(negedge clk_core)
    out_ready = (core_edge % 3) != 0;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    integer      waited;

    core_edge    = 0;
    cfg_edge     = 0;
    words_seen   = 0;
    beats_sent   = 0;
    random_state = 1;

    // ports known from power-up, every register unknown
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    in_valid       = 1'b0;
    in_data        = '0;
    in_sweep_start = 1'b0;
    out_ready      = 1'b0;
    cfg_req        = 1'b0;
    cfg_we         = 1'b0;
    cfg_addr       = '0;
    cfg_wdata      = '0;
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // both resets at their minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES)
          @(posedge clk_core);
        #1.8;
        rst_core_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES)
          @(posedge clk_cfg);
        #5.0;
        rst_cfg_n = 1'b1;
      end
    join

    // settings after the reset
    waited = 0;
    while (in_ready !== 1'b1 && waited < SETTINGS_WAIT_MAX) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (in_ready !== 1'b1)
      fail("in_ready never rose after the reset");

    // register accesses during a reference sweep
    fork
      send_sweep();
      begin
        cfg_access(1'b1, 4'h0, 32'h0, data);
        cfg_access(1'b1, 4'h1, 32'h33, data);
        cfg_access(1'b1, 4'h3, 32'h1, data);
        cfg_access(1'b0, 4'h0, 32'h0, data);
        if (data !== 32'h0)
          fail($sformatf("SEGMENT read %h", data));
        cfg_access(1'b0, 4'h4, 32'h0, data);
        cfg_access(1'b0, 4'h5, 32'h0, data);
      end
    join

    // an emitting sweep and the start of the next one
    send_sweep();
    send_beat(1'b1);
    repeat (63)
      send_beat(1'b0);
    repeat (60)
      @(posedge clk_core);
    cfg_access(1'b0, 4'h5, 32'h0, data);

    if (words_seen == 0)
      fail("no output word seen");
    $display("xcheck: %0d core edges, %0d cfg edges, %0d beats, %0d words, SWEEPS %h", core_edge, cfg_edge,
             beats_sent, words_seen, data);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
