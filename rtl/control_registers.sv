// ------------------------------------------------------------------
// control_registers.sv
// Control and status registers and read multiplexer
// ------------------------------------------------------------------

module control_registers #(
  parameter int TAPS = 26
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        access,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  input  logic        init_done,
  input  logic        guard_full,
  input  logic [31:0] table_entry,
  input  logic [21:0] tap_readback,
  output logic        freeze_taps,
  output logic        freeze_levels,
  output logic        invert_error,
  output logic [3:0]  tap_step,
  output logic [15:0] level_step_mask,
  output logic [6:0]  error_delay,
  output logic        delay_write,
  output logic        table_read,
  output logic [5:0]  table_index,
  output logic [5:0]  tap_select,
  output logic [31:0] read_data
);

  // ------------------------------------------------------------------
  // Address map (word addresses)
  // ------------------------------------------------------------------

  localparam logic [13:0] ID_ADDRESS          = 14'h0000;
  localparam logic [13:0] CONTROL_ADDRESS     = 14'h0001;
  localparam logic [13:0] TAP_STEP_ADDRESS    = 14'h0002;
  localparam logic [13:0] LEVEL_STEP_ADDRESS  = 14'h0003;
  localparam logic [13:0] ERROR_DELAY_ADDRESS = 14'h0004;
  localparam logic [13:0] STATUS_ADDRESS      = 14'h0005;
  localparam logic [7:0]  TABLE_PAGE          = 8'h10;
  localparam logic [7:0]  TAP_PAGE            = 8'h20;

  localparam logic [7:0]  TAPS_FIELD          = 8'(TAPS);
  localparam logic [31:0] ID_VALUE            = {16'hec0d, TAPS_FIELD, 8'h01};

  logic [13:0] word_address;
  logic        table_page;
  logic        tap_page;
  logic        register_write;
  logic        control_write;
  logic        tap_step_write;
  logic        level_step_write;
  logic        register_clk;
  logic [3:0]  level_step;
  logic [6:0]  delay_clamped;
  logic        unused_access_address;

  assign word_address = access_address[15:2];
  assign table_page   = access_address[15:8] == TABLE_PAGE;
  assign tap_page     = access_address[15:8] == TAP_PAGE;

  // ------------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------------

  assign register_write   = access & access_write;
  assign control_write    = register_write && word_address == CONTROL_ADDRESS;
  assign tap_step_write   = register_write && word_address == TAP_STEP_ADDRESS;
  assign level_step_write = register_write && word_address == LEVEL_STEP_ADDRESS;
  assign delay_write      = register_write && word_address == ERROR_DELAY_ADDRESS;

  // ERROR_DELAY takes the whole word and clamps it to 1 to 100
  always_comb begin
    if (access_data == 32'd0) begin
      delay_clamped = 7'd1;
    end
    else if (access_data > 32'd100) begin
      delay_clamped = 7'd100;
    end
    else begin
      delay_clamped = access_data[6:0];
    end
  end

  clock_gate register_gate (
    .clk         (clk),
    .enable      (control_write | tap_step_write | level_step_write | delay_write | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      freeze_taps     <= 1'b1;
      freeze_levels   <= 1'b1;
      invert_error    <= 1'b0;
      tap_step        <= 4'd4;
      level_step      <= 4'd8;
      level_step_mask <= 16'h00ff;
      error_delay     <= 7'd100;
    end
    else begin
      if (control_write) begin
        freeze_taps   <= access_data[0];
        freeze_levels <= access_data[1];
        invert_error  <= access_data[2];
      end
      if (tap_step_write) begin
        tap_step <= access_data[3:0];
      end
      // The mask, ones below bit LEVEL_STEP, keeps the decode off the
      // level update path
      if (level_step_write) begin
        level_step      <= access_data[3:0];
        level_step_mask <= ~(16'hffff << access_data[3:0]);
      end
      if (delay_write) begin
        error_delay <= delay_clamped;
      end
    end
  end

  // ------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------

  // Table readback presents its address to the adaptation store in the access cycle
  assign table_read  = access & ~access_write & table_page;
  assign table_index = access_address[7:2];
  assign tap_select  = access_address[7:2];

  always_comb begin
    if (table_page) begin
      read_data = table_entry;
    end
    else if (tap_page) begin
      read_data = {{10{tap_readback[21]}}, tap_readback};
    end
    else begin
      case (word_address)
        ID_ADDRESS:          read_data = ID_VALUE;
        CONTROL_ADDRESS:     read_data = {29'd0, invert_error, freeze_levels, freeze_taps};
        TAP_STEP_ADDRESS:    read_data = {28'd0, tap_step};
        LEVEL_STEP_ADDRESS:  read_data = {28'd0, level_step};
        ERROR_DELAY_ADDRESS: read_data = {25'd0, error_delay};
        STATUS_ADDRESS:      read_data = {30'd0, guard_full, init_done};
        default:             read_data = 32'd0;
      endcase
    end
  end

  assign unused_access_address = ^access_address[1:0];

endmodule
