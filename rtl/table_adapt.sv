// ------------------------------------------------------------------
// table_adapt.sv
// Table initialisation and level adaptation
// ------------------------------------------------------------------

module table_adapt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        level_request,
  input  logic [5:0]  level_index,
  input  logic        level_down,
  input  logic        freeze_levels,
  input  logic [15:0] level_step_mask,
  input  logic        delay_write,
  input  logic        table_read,
  input  logic [5:0]  table_index,
  output logic [31:0] table_entry,
  output logic        init_done,
  output logic        guard_full,
  output logic        adapt_open,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic        written_valid,
  output logic [5:0]  written_address,
  output logic [13:0] written_entry
);

  logic [6:0]  init_count;
  logic [7:0]  guard_count;
  logic        init_write;

  logic        update_accept;
  logic        store_read_enable;
  logic [5:0]  store_read_address;
  logic [63:0] store_data;

  logic        read_stage_clk;
  logic        read_update;
  logic [5:0]  read_index;
  logic        read_down;

  logic        forward_write;
  logic        forward_written;
  logic [23:0] current_accumulator;
  logic [7:0]  current_code;
  logic [21:0] step_low;
  logic [21:0] step_propagate;
  logic [22:0] step_carry;
  logic [21:0] level_toggle;
  logic        band_exit;
  logic [23:0] level_next;

  logic        accumulate_clk;
  logic        accumulator_valid;
  logic [5:0]  accumulator_index;
  logic [23:0] accumulator;
  logic [7:0]  accumulator_code;

  logic [23:0] write_accumulator;
  logic [7:0]  write_code;
  logic [7:0]  nominal_code;

  logic        written_clk;
  logic [23:0] written_accumulator;
  logic [7:0]  written_code;

  logic        unused_store_data;

  // Code rule, sat8(4 * (2 * N(s) - L))
  function automatic logic [7:0] code_rule(input logic [1:0] symbol, input logic [5:0] level);
    logic [7:0] difference;
    logic [9:0] scaled;

    difference = {1'b0, symbol, 5'd0} - 8'd48 - {{2{level[5]}}, level};
    scaled     = {difference, 2'b00};

    if (scaled[9:7] == 3'b000 || scaled[9:7] == 3'b111) begin
      code_rule = scaled[7:0];
    end
    else if (scaled[9]) begin
      code_rule = 8'h80;
    end
    else begin
      code_rule = 8'h7f;
    end
  endfunction

  // ------------------------------------------------------------------
  // Initialisation and guard counts
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end
    else if (!init_done) begin
      init_count <= init_count + 7'd1;
    end
  end

  // Entry 0 is also rewritten while in reset, which keeps rst_n off the write port
  assign init_done  = init_count[6];
  assign init_write = ~init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_count <= '0;
    end
    else if (delay_write) begin
      guard_count <= '0;
    end
    else if (!guard_full) begin
      guard_count <= guard_count + 8'd1;
    end
  end

  assign guard_full = guard_count[7];
  assign adapt_open = init_done & guard_full;

  // ------------------------------------------------------------------
  // Adaptation store
  // ------------------------------------------------------------------

  // A table readback takes the read port and drops this cycle's update
  assign update_accept      = level_request & ~freeze_levels & ~table_read;
  assign store_read_enable  = update_accept | table_read;
  assign store_read_address = table_read ? table_index : level_index;

  sram_64x64_2p store (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (store_read_enable),
    .read_address  (store_read_address),
    .read_data     (store_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ------------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------------

  clock_gate read_stage_gate (
    .clk         (clk),
    .enable      (store_read_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_update <= 1'b0;
    end
    else begin
      read_update <= update_accept;
    end
  end

  // Forwarding from the accumulator (written at the next edge) and from the
  // entry written at this edge, selected a cycle early. The store returns
  // unknown data for the entry written at the edge of its read.
  always_ff @(posedge read_stage_clk) begin
    read_index      <= store_read_address;
    read_down       <= level_down;
    forward_write   <= read_update && read_index == store_read_address;
    forward_written <= write_enable && write_address == store_read_address;
  end

  always_comb begin
    if (forward_write) begin
      current_accumulator = accumulator;
      current_code        = accumulator_code;
    end
    else if (forward_written) begin
      current_accumulator = written_accumulator;
      current_code        = written_code;
    end
    else begin
      current_accumulator = store_data[37:14];
      current_code        = store_data[13:6];
    end
  end

  assign table_entry = {current_code, current_accumulator};

  // The step of 4 << LEVEL_STEP is added or subtracted as an increment or
  // decrement from bit LEVEL_STEP + 2, so that only an AND prefix follows
  // the store read. step_low marks the bits below it.
  assign step_low       = {4'd0, level_step_mask, 2'b11};
  assign step_propagate = step_low | (current_accumulator[21:0] ^ {22{read_down}});
  assign step_carry[0]  = 1'b1;

  for (genvar i = 1; i < 23; i++) begin : carry
    assign step_carry[i] = &step_propagate[i-1:0];
  end

  assign level_toggle = step_carry[21:0] & ~step_low;

  // A[23:22] select the band of the entry's symbol, N(s) - 8 to N(s) + 8,
  // and are never changed. An update that would carry into bit 22 stops at
  // the band edge, which keeps a common scale of the levels positive.
  assign band_exit = step_carry[22];

  always_comb begin
    if (band_exit) begin
      level_next = {current_accumulator[23:22], {22{~read_down}}};
    end
    else begin
      level_next = {current_accumulator[23:22], current_accumulator[21:0] ^ level_toggle};
    end
  end

  // ------------------------------------------------------------------
  // Accumulator register
  // ------------------------------------------------------------------

  clock_gate accumulate_gate (
    .clk         (clk),
    .enable      (read_update | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_valid <= 1'b0;
    end
    else begin
      accumulator_valid <= read_update;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    accumulator_index <= read_index;
    accumulator       <= level_next;
  end

  assign accumulator_code = code_rule(accumulator_index[5:4], accumulator[23:18]);

  // ------------------------------------------------------------------
  // Write port of all six copies
  // ------------------------------------------------------------------

  assign write_enable      = init_write | accumulator_valid;
  assign write_address     = init_write ? init_count[5:0] : accumulator_index;
  assign write_accumulator = init_write ? {{init_count[5:4], 4'd0} - 6'd24, 18'd0} : accumulator;
  assign nominal_code      = {{init_count[5:4], 4'd0} - 6'd24, 2'd0};
  assign write_code        = init_write ? nominal_code : accumulator_code;
  assign write_data        = {26'd0, write_accumulator, write_code, write_accumulator[23:18]};

  // ------------------------------------------------------------------
  // Written entry
  // ------------------------------------------------------------------

  clock_gate written_gate (
    .clk         (clk),
    .enable      (write_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end
    else begin
      written_valid <= write_enable;
    end
  end

  always_ff @(posedge written_clk) begin
    written_address     <= write_address;
    written_accumulator <= write_accumulator;
    written_code        <= write_code;
  end

  assign written_entry = {written_code, written_accumulator[23:18]};

  assign unused_store_data = ^store_data[63:38] ^ ^store_data[5:0];

endmodule
