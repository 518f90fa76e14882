// ============================================================================
// pdm_store.sv
// Prior-sweep store and bank mux
// ============================================================================

module pdm_store
  import pdm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 e0_valid,
  input  logic [63:0]          e0_data,
  input  logic [BIN_WIDTH-1:0] e0_bin,
  input  bin_tag_t             e0_tag,

  output logic                 e3_valid,
  output logic [31:0]          e3_cur_x,
  output logic [31:0]          e3_prior_x,
  output logic [31:0]          e3_cur_y,
  output logic [31:0]          e3_prior_y,
  output bin_tag_t             e3_tag
);

  logic                 e1_valid_q;
  logic [63:0]          e1_data_q;
  logic [BIN_WIDTH-1:0] e1_bin_q;
  bin_tag_t             e1_tag_q;

  logic                 e2_valid_q;
  logic [63:0]          e2_data_q;
  logic                 e2_bank_q;
  bin_tag_t             e2_tag_q;

  logic [31:0]          prior_x0_q;
  logic [31:0]          prior_x1_q;
  logic [31:0]          prior_y0_q;
  logic [31:0]          prior_y1_q;

  logic                 e3_valid_q;
  logic [31:0]          e3_cur_x_q;
  logic [31:0]          e3_prior_x_q;
  logic [31:0]          e3_cur_y_q;
  logic [31:0]          e3_prior_y_q;
  bin_tag_t             e3_tag_q;

  // Port enables by bank
  logic read_bank0;
  logic read_bank1;
  logic write_bank0;
  logic write_bank1;

  assign read_bank0  = e0_valid && !e0_bin[8];
  assign read_bank1  = e0_valid && e0_bin[8];
  assign write_bank0 = e1_valid_q && !e1_bin_q[8];
  assign write_bank1 = e1_valid_q && e1_bin_q[8];

  // SRAMs
  logic [31:0] read_x0;
  logic [31:0] read_x1;
  logic [31:0] read_y0;
  logic [31:0] read_y1;

  sram_2p_256x32 u_store_x0 (
    .clk          (clk),
    .write_enable (write_bank0),
    .write_addr   (e1_bin_q[7:0]),
    .write_data   (e1_data_q[63:32]),
    .read_enable  (read_bank0),
    .read_addr    (e0_bin[7:0]),
    .read_data    (read_x0)
  );

  sram_2p_256x32 u_store_x1 (
    .clk          (clk),
    .write_enable (write_bank1),
    .write_addr   (e1_bin_q[7:0]),
    .write_data   (e1_data_q[63:32]),
    .read_enable  (read_bank1),
    .read_addr    (e0_bin[7:0]),
    .read_data    (read_x1)
  );

  sram_2p_256x32 u_store_y0 (
    .clk          (clk),
    .write_enable (write_bank0),
    .write_addr   (e1_bin_q[7:0]),
    .write_data   (e1_data_q[31:0]),
    .read_enable  (read_bank0),
    .read_addr    (e0_bin[7:0]),
    .read_data    (read_y0)
  );

  sram_2p_256x32 u_store_y1 (
    .clk          (clk),
    .write_enable (write_bank1),
    .write_addr   (e1_bin_q[7:0]),
    .write_data   (e1_data_q[31:0]),
    .read_enable  (read_bank1),
    .read_addr    (e0_bin[7:0]),
    .read_data    (read_y1)
  );

  // E1 registers
  logic clk_e1;

  ck_gate u_gate_e1 (
    .clk         (clk),
    .enable      (e0_valid),
    .test_enable (scan_en),
    .gclk        (clk_e1)
  );

  always_ff @(posedge clk_e1) begin
    e1_data_q <= e0_data;
    e1_bin_q  <= e0_bin;
    e1_tag_q  <= e0_tag;
  end

  // E2 read capture at the SRAM pins
  logic clk_capture_x0;
  logic clk_capture_x1;
  logic clk_capture_y0;
  logic clk_capture_y1;

  ck_gate u_gate_capture_x0 (
    .clk         (clk),
    .enable      (write_bank0),
    .test_enable (scan_en),
    .gclk        (clk_capture_x0)
  );

  ck_gate u_gate_capture_x1 (
    .clk         (clk),
    .enable      (write_bank1),
    .test_enable (scan_en),
    .gclk        (clk_capture_x1)
  );

  ck_gate u_gate_capture_y0 (
    .clk         (clk),
    .enable      (write_bank0),
    .test_enable (scan_en),
    .gclk        (clk_capture_y0)
  );

  ck_gate u_gate_capture_y1 (
    .clk         (clk),
    .enable      (write_bank1),
    .test_enable (scan_en),
    .gclk        (clk_capture_y1)
  );

  always_ff @(posedge clk_capture_x0) begin
    prior_x0_q <= read_x0;
  end

  always_ff @(posedge clk_capture_x1) begin
    prior_x1_q <= read_x1;
  end

  always_ff @(posedge clk_capture_y0) begin
    prior_y0_q <= read_y0;
  end

  always_ff @(posedge clk_capture_y1) begin
    prior_y1_q <= read_y1;
  end

  // E2 current bin
  logic clk_e2;

  ck_gate u_gate_e2 (
    .clk         (clk),
    .enable      (e1_valid_q),
    .test_enable (scan_en),
    .gclk        (clk_e2)
  );

  always_ff @(posedge clk_e2) begin
    e2_data_q <= e1_data_q;
    e2_bank_q <= e1_bin_q[8];
    e2_tag_q  <= e1_tag_q;
  end

  // E3 bank mux
  logic clk_e3;

  ck_gate u_gate_e3 (
    .clk         (clk),
    .enable      (e2_valid_q),
    .test_enable (scan_en),
    .gclk        (clk_e3)
  );

  always_ff @(posedge clk_e3) begin
    e3_cur_x_q   <= e2_data_q[63:32];
    e3_cur_y_q   <= e2_data_q[31:0];
    e3_prior_x_q <= e2_bank_q ? prior_x1_q : prior_x0_q;
    e3_prior_y_q <= e2_bank_q ? prior_y1_q : prior_y0_q;
    e3_tag_q     <= e2_tag_q;
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid_q <= 1'b0;
      e2_valid_q <= 1'b0;
      e3_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= e0_valid;
      e2_valid_q <= e1_valid_q;
      e3_valid_q <= e2_valid_q;
    end
  end

  assign e3_valid   = e3_valid_q;
  assign e3_cur_x   = e3_cur_x_q;
  assign e3_prior_x = e3_prior_x_q;
  assign e3_cur_y   = e3_cur_y_q;
  assign e3_prior_y = e3_prior_y_q;
  assign e3_tag     = e3_tag_q;

endmodule
