// ------------------------------------------------------------------
// tap_adapt.sv
// Sign-error LMS update of the tap accumulators
// ------------------------------------------------------------------

module tap_adapt #(
  parameter int TAPS = 26
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               ring_valid,
  input  logic [29:0]        ring_references,
  input  logic [29:0]        ring_indices,
  input  logic               error_valid,
  input  logic [4:0]         error_sign,
  input  logic               invert_error,
  input  logic               adapt_open,
  input  logic               freeze_taps,
  input  logic [3:0]         tap_step,
  output logic [TAPS*12-1:0] taps,
  output logic               level_request,
  output logic [5:0]         level_index,
  output logic               level_down,
  input  logic [5:0]         tap_select,
  output logic [21:0]        tap_readback
);

  logic [4:0]             phase;
  logic                   phase_sign;
  logic                   captured_valid;
  logic                   captured_sign;
  logic [29:0]            newest_references;
  logic [(TAPS+4)*6-1:0]  history;
  logic [(TAPS-1)*6-1:0]  delayed;
  logic                   newest_valid;
  logic [5:0]             newest_index;
  logic                   update_enable;
  logic [11:0]            first_tap;
  logic                   reference_entry;
  logic [21:0]            accumulators [64];

  // ------------------------------------------------------------------
  // Phase count and error capture
  // ------------------------------------------------------------------

  // One-hot phase, phase 0 in the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 5'b00001;
    end
    else begin
      phase <= {phase[3:0], phase[4]};
    end
  end

  // Polarity is applied ahead of the capture, so taps and levels see
  // the same sign
  assign phase_sign = (|(error_sign & phase)) ^ invert_error;

  always_ff @(posedge clk) begin
    captured_valid <= error_valid;
    captured_sign  <= phase_sign;
  end

  // ------------------------------------------------------------------
  // Delayed history
  // ------------------------------------------------------------------

  // Phase 4 is the newest reference and takes position 0
  for (genvar p = 0; p < 5; p++) begin : reorder
    assign newest_references[6*(4-p) +: 6] = ring_references[6*p +: 6];
  end

  // The history as it stands after the next edge. The newest block comes
  // straight from the ring, so only the older references are stored.
  assign history = {delayed, newest_references};

  // A delay line that must stay in step with the ring's read address,
  // so it shifts every cycle and is neither gated nor reset.
  always_ff @(posedge clk) begin
    delayed <= history[(TAPS-1)*6-1:0];
  end

  // ------------------------------------------------------------------
  // Phase select
  // ------------------------------------------------------------------

  // The reference and pattern index of the error's phase are selected
  // at the error's capture, which keeps the select out of the update.
  always_ff @(posedge clk) begin
    newest_valid <= ring_valid;
    newest_index <= ({6{phase[0]}} & ring_indices[5:0])
                  | ({6{phase[1]}} & ring_indices[11:6])
                  | ({6{phase[2]}} & ring_indices[17:12])
                  | ({6{phase[3]}} & ring_indices[23:18])
                  | ({6{phase[4]}} & ring_indices[29:24]);
  end

  // ------------------------------------------------------------------
  // Tap accumulators
  // ------------------------------------------------------------------

  assign update_enable = captured_valid & newest_valid & adapt_open & ~freeze_taps;

  for (genvar j = 0; j < TAPS; j++) begin : tap
    logic        gated_clk;
    logic [5:0]  flipped;
    logic [36:0] extended;
    logic [21:0] operand;
    logic [22:0] total;
    logic [21:0] saturated;
    logic [21:0] accumulator;

    // Phase p uses reference 4 - p + j of the history. A negative error
    // sign subtracts: the reference is inverted here, the vacated low bits
    // of the shift are filled with ones, and the carry in adds one.
    always_ff @(posedge clk) begin
      flipped <= {6{phase_sign}}
               ^ (({6{phase[0]}} & history[6*(j+4) +: 6])
                | ({6{phase[1]}} & history[6*(j+3) +: 6])
                | ({6{phase[2]}} & history[6*(j+2) +: 6])
                | ({6{phase[3]}} & history[6*(j+1) +: 6])
                | ({6{phase[4]}} & history[6*j +: 6]));
    end

    assign extended  = {{16{flipped[5]}}, flipped, {15{captured_sign}}};
    assign operand   = extended[6'd15 - 6'(tap_step) +: 22];
    assign total     = {accumulator[21], accumulator} + {operand[21], operand} + 23'(captured_sign);
    assign saturated = (total[22] == total[21]) ? total[21:0]
                     : {total[22], {21{~total[22]}}};

    clock_gate accumulator_gate (
      .clk         (clk),
      .enable      (update_enable | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        accumulator <= '0;
      end
      else begin
        accumulator <= saturated;
      end
    end

    assign taps[12*j +: 12] = accumulator[21:10];
    assign accumulators[j]  = accumulator;
  end

  // ------------------------------------------------------------------
  // Level update request
  // ------------------------------------------------------------------

  assign first_tap     = accumulators[0][21:10];
  assign level_index   = newest_index;
  // Patterns 003, 030, 300 and 333 keep their nominal levels as the
  // reference of gain and intersymbol terms
  assign reference_entry = newest_index == 6'd3
                         | newest_index == 6'd12
                         | newest_index == 6'd48
                         | newest_index == 6'd63;
  assign level_request   = captured_valid & newest_valid & adapt_open & (first_tap != '0) & ~reference_entry;
  assign level_down    = captured_sign ^ first_tap[11];

  // ------------------------------------------------------------------
  // Readback
  // ------------------------------------------------------------------

  for (genvar j = TAPS; j < 64; j++) begin : absent_tap
    assign accumulators[j] = '0;
  end

  assign tap_readback = accumulators[tap_select];

endmodule
