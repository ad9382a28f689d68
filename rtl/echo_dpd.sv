// ------------------------------------------------------------------
// echo_dpd.sv
// Echo canceller and transmit-DAC predistorter
// ------------------------------------------------------------------

module echo_dpd #(
  parameter int TAPS = 26
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pcs_valid,
  input  logic [9:0]  pcs_symbol,
  output logic        afe_dac_valid,
  output logic [39:0] afe_dac_code,
  input  logic        afe_adc_valid,
  input  logic [49:0] afe_adc_sample,
  output logic        eq_cancel_valid,
  output logic [59:0] eq_cancel_sample,
  input  logic        eq_error_valid,
  input  logic [4:0]  eq_error_sign,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int HISTORY = TAPS + 4;

  logic                  core_rst_n;
  logic                  reg_rst_n;

  logic                  init_done;
  logic                  guard_full;
  logic                  adapt_open;
  logic                  write_enable;
  logic [5:0]            write_address;
  logic [63:0]           write_data;
  logic                  written_valid;
  logic [5:0]            written_address;
  logic [13:0]           written_entry;
  logic [31:0]           table_entry;

  logic                  block_valid;
  logic [29:0]           block_indices;
  logic [29:0]           block_references;
  logic [HISTORY*6-1:0]  history;
  logic [119:0]          sums;

  logic                  ring_valid;
  logic [29:0]           ring_indices;
  logic [29:0]           ring_references;
  logic [TAPS*12-1:0]    taps;
  logic                  level_request;
  logic [5:0]            level_index;
  logic                  level_down;
  logic [21:0]           tap_readback;

  logic                  access;
  logic                  access_write;
  logic [15:0]           access_address;
  logic [31:0]           access_data;
  logic [31:0]           read_data;
  logic                  freeze_taps;
  logic                  freeze_levels;
  logic                  invert_error;
  logic [3:0]            tap_step;
  logic [15:0]           level_step_mask;
  logic [6:0]            error_delay;
  logic                  delay_write;
  logic                  table_read;
  logic [5:0]            table_index;
  logic [5:0]            tap_select;

  logic                  unused_scan_in;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  reset_synchronizer core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  reset_synchronizer reg_reset (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_n       (reg_rst_n)
  );

  // ------------------------------------------------------------------
  // Pattern table and level adaptation
  // ------------------------------------------------------------------

  pattern_table pattern_table (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .init_done        (init_done),
    .pcs_valid        (pcs_valid),
    .pcs_symbol       (pcs_symbol),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .written_valid    (written_valid),
    .written_address  (written_address),
    .written_entry    (written_entry),
    .dac_valid        (afe_dac_valid),
    .dac_code         (afe_dac_code),
    .block_valid      (block_valid),
    .block_indices    (block_indices),
    .block_references (block_references)
  );

  table_adapt table_adapt (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .level_request   (level_request),
    .level_index     (level_index),
    .level_down      (level_down),
    .freeze_levels   (freeze_levels),
    .level_step_mask (level_step_mask),
    .delay_write     (delay_write),
    .table_read      (table_read),
    .table_index     (table_index),
    .table_entry     (table_entry),
    .init_done       (init_done),
    .guard_full      (guard_full),
    .adapt_open      (adapt_open),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .written_valid   (written_valid),
    .written_address (written_address),
    .written_entry   (written_entry)
  );

  // ------------------------------------------------------------------
  // Canceller
  // ------------------------------------------------------------------

  reference_history #(
    .TAPS (TAPS)
  ) reference_history (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .block_references (block_references),
    .history          (history)
  );

  // Phase p, tap j takes history index 4 - p + j
  for (genvar p = 0; p < 5; p++) begin : phase
    phase_reduction #(
      .TAPS (TAPS)
    ) phase_reduction (
      .clk        (clk_core),
      .references (history[6*(4-p) +: 6*TAPS]),
      .taps       (taps),
      .sum        (sums[24*p +: 24])
    );
  end

  cancel_output cancel_output (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .adc_valid     (afe_adc_valid),
    .adc_sample    (afe_adc_sample),
    .sums          (sums),
    .cancel_valid  (eq_cancel_valid),
    .cancel_sample (eq_cancel_sample)
  );

  // ------------------------------------------------------------------
  // Tap adaptation
  // ------------------------------------------------------------------

  reference_delay reference_delay (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .error_delay      (error_delay),
    .block_valid      (block_valid),
    .block_indices    (block_indices),
    .block_references (block_references),
    .ring_valid       (ring_valid),
    .ring_indices     (ring_indices),
    .ring_references  (ring_references)
  );

  tap_adapt #(
    .TAPS (TAPS)
  ) tap_adapt (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .ring_valid      (ring_valid),
    .ring_references (ring_references),
    .ring_indices    (ring_indices),
    .error_valid     (eq_error_valid),
    .error_sign      (eq_error_sign),
    .invert_error    (invert_error),
    .adapt_open      (adapt_open),
    .freeze_taps     (freeze_taps),
    .tap_step        (tap_step),
    .taps            (taps),
    .level_request   (level_request),
    .level_index     (level_index),
    .level_down      (level_down),
    .tap_select      (tap_select),
    .tap_readback    (tap_readback)
  );

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  register_bridge register_bridge (
    .clk_reg        (clk_reg),
    .rst_reg_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .init_done      (init_done),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  control_registers #(
    .TAPS (TAPS)
  ) control_registers (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .init_done       (init_done),
    .guard_full      (guard_full),
    .table_entry     (table_entry),
    .tap_readback    (tap_readback),
    .freeze_taps     (freeze_taps),
    .freeze_levels   (freeze_levels),
    .invert_error    (invert_error),
    .tap_step        (tap_step),
    .level_step_mask (level_step_mask),
    .error_delay     (error_delay),
    .delay_write     (delay_write),
    .table_read      (table_read),
    .table_index     (table_index),
    .tap_select      (tap_select),
    .read_data       (read_data)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // Chains are stitched after synthesis
  assign scan_out       = 8'd0;
  assign unused_scan_in = ^scan_in;

endmodule
