// Pilot tone correlator of one band, from lane select to the window result.
module cdr_band_correlator #(
  parameter int PILOT_SAMPLES = 2
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [127:0] sample,
  input  logic         sample_valid,
  input  logic         active,
  input  logic         count_flag,
  input  logic         config_load,
  input  logic         nco_restart,
  input  logic [3:0]   lane_offset_next,
  input  logic [23:0]  tone_next,
  input  logic         window_end,
  output logic [23:0]  result_i,
  output logic [23:0]  result_q,
  output logic         result_saturated
);

  localparam int TAPS = PILOT_SAMPLES;
  localparam int STEP = 16 / TAPS;
  localparam int LAST_OFFSET = 15 - (TAPS - 1) * STEP;
  localparam int OFFSET_WIDTH = $clog2(LAST_OFFSET + 1);
  localparam int SUM_WIDTH = 25;
  localparam logic [SUM_WIDTH-1:0] HALF_STEP = SUM_WIDTH'(24'h008000);   // rounds the phase to 8 bits

  // 4:2 compressor over four rows: returns {carry, sum}. The carry out to the next bit depends
  // on the first three rows only, so nothing ripples along the row.
  function automatic logic [2*SUM_WIDTH-1:0] compress(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c,
    input logic [SUM_WIDTH-1:0] d
  );
    logic [SUM_WIDTH-1:0] carry_out;
    logic [SUM_WIDTH-1:0] carry_in;
    logic [SUM_WIDTH-1:0] parity;
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    carry_out = (a & b) | (a & c) | (b & c);
    carry_in = {carry_out[SUM_WIDTH-2:0], 1'b0};
    parity = (a ^ b) ^ (c ^ d);
    sum = parity ^ carry_in;
    carry = (parity & carry_in) | (~parity & d);
    return {carry[SUM_WIDTH-2:0], 1'b0, sum};
  endfunction

  // 3:2 carry-save adder: returns {carry, sum}
  function automatic logic [2*SUM_WIDTH-1:0] add_three(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    logic [SUM_WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[SUM_WIDTH-2:0], 1'b0, a ^ b ^ c};
  endfunction

  // lane * tone + 2^15 modulo 2^24, as four shifted tone rows and the constant
  function automatic logic [23:0] lane_phase(input logic [3:0] lane, input logic [23:0] tone);
    logic [SUM_WIDTH-1:0] rows [4];
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    logic [SUM_WIDTH-1:0] last_sum;
    logic [SUM_WIDTH-1:0] last_carry;
    logic [SUM_WIDTH-1:0] total;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      rows[bit_index] = lane[bit_index] ? SUM_WIDTH'(tone) << bit_index : '0;
    end
    {carry, sum} = compress(rows[0], rows[1], rows[2], rows[3]);
    {last_carry, last_sum} = add_three(sum, carry, HALF_STEP);
    total = last_sum + last_carry;
    return total[23:0];
  endfunction

  // Signed 8x8 product, Baugh-Wooley: the partial products that carry one sign bit are
  // inverted, and the two correction bits (2^8 and 2^15) sit in free places of rows 0 and 7.
  function automatic logic [15:0] multiply(input logic [7:0] a, input logic [7:0] b);
    logic [SUM_WIDTH-1:0] rows [8];
    logic [SUM_WIDTH-1:0] sum_low;
    logic [SUM_WIDTH-1:0] carry_low;
    logic [SUM_WIDTH-1:0] sum_high;
    logic [SUM_WIDTH-1:0] carry_high;
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    logic [SUM_WIDTH-1:0] total;
    for (int row = 0; row < 8; row++) begin
      rows[row] = '0;
      for (int column = 0; column < 8; column++) begin
        rows[row][row+column] = (a[column] & b[row]) ^ ((row == 7) != (column == 7));
      end
    end
    rows[0][8] = 1'b1;
    rows[7][15] = 1'b1;
    {carry_low, sum_low} = compress(rows[0], rows[1], rows[2], rows[3]);
    {carry_high, sum_high} = compress(rows[4], rows[5], rows[6], rows[7]);
    {carry, sum} = compress(sum_low, carry_low, sum_high, carry_high);
    total = sum + carry;
    return total[15:0];
  endfunction

  // VALID BITS
  logic capture_valid_q;
  logic operand_valid_q;
  logic product_valid_q;
  logic capture_valid;
  logic operand_valid;

  assign capture_valid = sample_valid & active;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid_q <= 1'b0;
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= capture_valid;
      operand_valid_q <= operand_valid;
      product_valid_q <= operand_valid_q;
    end
  end

  // TONE AND NCO
  logic        tone_clk;
  logic [23:0] tone_active_q;
  logic [23:0] nco_q;

  cdr_clock_gate u_tone_gate (
    .clk         (clk),
    .enable      (nco_restart),
    .test_enable (scan_en),
    .gated_clk   (tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    tone_active_q <= tone_next;
  end

  always_ff @(posedge clk) begin
    if (nco_restart) begin
      nco_q <= '0;
    end else begin
      nco_q <= nco_q + {tone_active_q[19:0], 4'b0000};
    end
  end

  // TAP CONFIGURATION
  // The offsets are formed for both candidate tones and picked by nco_restart at the end,
  // because the restart and the load come late in the close cycle.
  logic                    config_clk;
  logic [OFFSET_WIDTH-1:0] lane_offset_q;
  logic [23:0]             tap_offset_q [TAPS];
  logic [23:0]             tap_offset [TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_offset
    logic [3:0]  lane;
    logic [23:0] offset_next_tone;
    logic [23:0] offset_active_tone;

    assign lane = 4'(lane_offset_next[OFFSET_WIDTH-1:0]) + 4'(tap * STEP);
    assign offset_next_tone = lane_phase(lane, tone_next);
    assign offset_active_tone = lane_phase(lane, tone_active_q);
    assign tap_offset[tap] = nco_restart ? offset_next_tone : offset_active_tone;
  end

  cdr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    lane_offset_q <= lane_offset_next[OFFSET_WIDTH-1:0];
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_offset_q[tap] <= tap_offset[tap];
    end
  end

  // INPUT CAPTURE
  logic         capture_clk;
  logic [127:0] sample_isolated;
  logic [7:0]   lane_sample [TAPS];
  logic [7:0]   table_address [TAPS];
  logic [7:0]   sample_q [TAPS];
  logic [7:0]   address_q [TAPS];
  logic         count_q;

  // The ADC may keep the sample pins switching while the band is idle or disabled, and the
  // lane multiplexers would follow them.
  cdr_isolate #(.WIDTH(128)) u_sample_isolate (
    .data     (sample),
    .enable   (capture_valid),
    .isolated (sample_isolated)
  );

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_lane
    logic [7:0]  candidate [2**OFFSET_WIDTH];
    logic [23:0] phase;

    // Offsets past the legal range never occur; they repeat the last lane.
    for (genvar offset = 0; offset < 2**OFFSET_WIDTH; offset++) begin : g_candidate
      localparam int LANE = (offset > LAST_OFFSET ? LAST_OFFSET : offset) + tap * STEP;
      assign candidate[offset] = sample_isolated[8*LANE +: 8];
    end

    assign lane_sample[tap] = candidate[lane_offset_q];
    assign phase = nco_q + tap_offset_q[tap];
    assign table_address[tap] = phase[23:16];
  end

  cdr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (core_reset) begin
      count_q <= 1'b0;
    end else begin
      count_q <= count_flag;
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      if (core_reset) begin
        sample_q[tap] <= '0;
        address_q[tap] <= '0;
      end else begin
        sample_q[tap] <= lane_sample[tap];
        address_q[tap] <= table_address[tap];
      end
    end
  end

  // OPERANDS
  // Only counted samples go on, so the multipliers hold still between them.
  logic       operand_clk;
  logic [7:0] reference_i [TAPS];
  logic [7:0] reference_q [TAPS];
  logic [7:0] operand_sample_q [TAPS];
  logic [7:0] operand_i_q [TAPS];
  logic [7:0] operand_q_q [TAPS];

  assign operand_valid = capture_valid_q & count_q;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_reference
    cdr_sine_table u_cosine (
      .phase (address_q[tap] + 8'd64),
      .value (reference_i[tap])
    );

    cdr_sine_table u_negative_sine (
      .phase ({~address_q[tap][7], address_q[tap][6:0]}),
      .value (reference_q[tap])
    );
  end

  cdr_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (core_reset) begin
        operand_sample_q[tap] <= '0;
        operand_i_q[tap] <= '0;
        operand_q_q[tap] <= '0;
      end else begin
        operand_sample_q[tap] <= sample_q[tap];
        operand_i_q[tap] <= reference_i[tap];
        operand_q_q[tap] <= reference_q[tap];
      end
    end
  end

  // PRODUCTS
  logic        product_clk;
  logic [15:0] product_i_q [TAPS];
  logic [15:0] product_q_q [TAPS];

  cdr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (core_reset) begin
        product_i_q[tap] <= '0;
        product_q_q[tap] <= '0;
      end else begin
        product_i_q[tap] <= multiply(operand_sample_q[tap], operand_i_q[tap]);
        product_q_q[tap] <= multiply(operand_sample_q[tap], operand_q_q[tap]);
      end
    end
  end

  // ACCUMULATORS
  // The window end clears the base. The gate opens without valid products only for a window
  // end or a reset, and both load zero, so the valid bit acts after the adder, off the
  // products' path. Channel 0 is I, channel 1 is Q.
  logic        accumulator_clk;
  logic [15:0] channel_product [2][TAPS];
  logic [23:0] accumulator_q [2];
  logic [23:0] accumulator_next [2];
  logic        overflow [2];
  logic        saturated_q;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_channel_product
    assign channel_product[0][tap] = product_i_q[tap];
    assign channel_product[1][tap] = product_q_q[tap];
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [SUM_WIDTH-1:0] base;
    logic [SUM_WIDTH-1:0] product [TAPS];
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    logic [SUM_WIDTH-1:0] total;
    logic                 clamp;
    logic [23:0]          clamped;

    assign base = window_end ? '0 : SUM_WIDTH'(signed'(accumulator_q[channel]));

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_product
      assign product[tap] = SUM_WIDTH'(signed'(channel_product[channel][tap]));
    end

    // carry-save reduction to two rows
    if (TAPS == 1) begin : g_one_tap
      assign sum = base;
      assign carry = product[0];
    end else if (TAPS == 2) begin : g_two_taps
      assign {carry, sum} = add_three(base, product[0], product[1]);
    end else if (TAPS == 3) begin : g_three_taps
      assign {carry, sum} = compress(base, product[0], product[1], product[2]);
    end else begin : g_four_taps
      logic [SUM_WIDTH-1:0] product_sum;
      logic [SUM_WIDTH-1:0] product_carry;

      assign {product_carry, product_sum} = compress(product[0], product[1], product[2], product[3]);
      assign {carry, sum} = add_three(base, product_sum, product_carry);
    end

    assign total = sum + carry;
    assign clamp = total[SUM_WIDTH-1] ^ total[SUM_WIDTH-2];
    assign clamped = clamp ? {total[SUM_WIDTH-1], {23{~total[SUM_WIDTH-1]}}} : total[23:0];
    assign overflow[channel] = product_valid_q & clamp;
    assign accumulator_next[channel] = product_valid_q ? clamped : '0;
  end

  cdr_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid_q | window_end | core_reset),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (core_reset) begin
      accumulator_q[0] <= '0;
      accumulator_q[1] <= '0;
      saturated_q <= 1'b0;
    end else begin
      accumulator_q[0] <= accumulator_next[0];
      accumulator_q[1] <= accumulator_next[1];
      saturated_q <= (saturated_q & ~window_end) | overflow[0] | overflow[1];
    end
  end

  // WINDOW RESULT
  logic result_clk;

  cdr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (window_end | core_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (core_reset) begin
      result_i <= '0;
      result_q <= '0;
      result_saturated <= 1'b0;
    end else begin
      result_i <= accumulator_q[0];
      result_q <= accumulator_q[1];
      result_saturated <= saturated_q;
    end
  end

endmodule
