// Band phases from the running sums and the skews of bands 1 to 3 against band 0.
module cdr_delay_estimator (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         sums_ready,
  input  logic [3:0]   stored,
  input  logic [127:0] sum_i,
  input  logic [127:0] sum_q,
  input  logic [47:0]  skew_scale,
  output logic [47:0]  skew,
  output logic         skew_update,
  output logic [63:0]  phase,
  output logic         reference_valid
);

  // CLOSE SEQUENCE
  // step_q counts the cycles after sums_ready: it reads k in cycle L+6+k for k = 1 to 15 and
  // rests at zero. Band b loads the CORDIC input register at the end of step b, its PHASE
  // register and phase_out at the end of step 9+b, and the difference register at the end of
  // step 10+b. The skews load at the end of step 15. Closes are at least 16 cycles apart, so
  // the count is back at zero before the next sums_ready.
  logic       step_clk;
  logic [3:0] step_q;
  logic       stored_clk;
  logic [3:0] stored_q;
  logic [3:1] update;

  cdr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (sums_ready | (step_q != 4'd0) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (core_reset) begin
      step_q <= '0;
    end else begin
      step_q <= step_q + 4'd1;
    end
  end

  cdr_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (sums_ready | core_reset),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    if (core_reset) begin
      stored_q <= '0;
    end else begin
      stored_q <= stored;
    end
  end

  // A skew moves only when band 0 gave the reference at the same close.
  for (genvar band = 1; band < 4; band++) begin : g_update
    assign update[band] = stored_q[0] & stored_q[band];
  end

  // CORDIC FEED
  // Bands enter in consecutive cycles, band 0 first. A band that did not store is not sent.
  logic [3:0]  feed;
  logic [3:0]  feed_stored;
  logic        feed_valid;
  logic [31:0] feed_i;
  logic [31:0] feed_q;

  assign feed[0] = sums_ready;
  assign feed_stored[0] = stored[0];

  for (genvar band = 1; band < 4; band++) begin : g_feed
    assign feed[band] = step_q == 4'(band);
    assign feed_stored[band] = stored_q[band];
  end

  assign feed_valid = |(feed & feed_stored);

  always_comb begin
    feed_i = '0;
    feed_q = '0;
    for (int band = 0; band < 4; band++) begin
      feed_i = feed_i | (sum_i[32*band +: 32] & {32{feed[band]}});
      feed_q = feed_q | (sum_q[32*band +: 32] & {32{feed[band]}});
    end
  end

  logic [15:0] phase_out;
  logic [15:0] phase_next;
  logic        cordic_valid;

  cdr_cordic u_cordic (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .in_valid   (feed_valid),
    .x_in       (feed_i),
    .y_in       (feed_q),
    .phase_out  (phase_out),
    .out_valid  (cordic_valid),
    .phase_next (phase_next)
  );

  // PHASE REGISTERS
  // Each loads at the edge that also loads the CORDIC output register with its band.
  for (genvar band = 0; band < 4; band++) begin : g_phase
    logic        phase_clk;
    logic [15:0] phase_q;

    cdr_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (((step_q == 4'(9 + band)) & stored_q[band]) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      if (core_reset) begin
        phase_q <= '0;
      end else begin
        phase_q <= phase_next;
      end
    end

    assign phase[16*band +: 16] = phase_q;
  end

  // DIFFERENCE
  // Bands 1 to 3 leave the CORDIC one after the other and pass here with the scale of the
  // band beside the difference. Band 0 leaves at step 10 and only serves as the reference.
  logic        difference_enable;
  logic        difference_clk;
  logic        difference_valid_q;
  logic [15:0] difference_q;
  logic [15:0] scale_q;
  logic [15:0] band_scale;

  assign difference_enable = cordic_valid & stored_q[0] & (step_q >= 4'd11) & (step_q <= 4'd13);

  assign band_scale = step_q == 4'd11 ? skew_scale[15:0] : step_q == 4'd12 ? skew_scale[31:16] : skew_scale[47:32];

  cdr_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    if (core_reset) begin
      difference_q <= '0;
      scale_q <= '0;
    end else begin
      difference_q <= phase_out - phase[15:0];
      scale_q <= band_scale;
    end
  end

  // SCALE, FIRST STAGE
  // Baugh-Wooley partial products of the signed 16x16 product: the products that carry one
  // sign bit are inverted, and the two correction bits (2^16 and 2^31) and the rounding bit
  // 2^11 sit in free places of rows 0, 15 and 12. Three levels of 4:2 compressors leave a
  // sum and a carry row for the second stage.
  function automatic logic [63:0] compress(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c,
    input logic [31:0] d
  );
    logic [31:0] carry_out;
    logic [31:0] chain;
    logic [31:0] parity;
    logic [31:0] sum;
    logic [31:0] carry;
    carry_out = (a & b) | (a & c) | (b & c);
    chain = {carry_out[30:0], 1'b0};
    parity = (a ^ b) ^ (c ^ d);
    sum = parity ^ chain;
    carry = (parity & chain) | (~parity & d);
    return {carry[30:0], 1'b0, sum};
  endfunction

  function automatic logic [63:0] scale_rows(input logic [15:0] a, input logic [15:0] b);
    logic [31:0] rows [16];
    logic [31:0] level_8 [8];
    logic [31:0] level_4 [4];
    for (int row = 0; row < 16; row++) begin
      rows[row] = '0;
      for (int column = 0; column < 16; column++) begin
        rows[row][row+column] = (a[column] & b[row]) ^ ((row == 15) != (column == 15));
      end
    end
    rows[0][16] = 1'b1;
    rows[15][31] = 1'b1;
    rows[12][11] = 1'b1;
    for (int group = 0; group < 4; group++) begin
      {level_8[2*group+1], level_8[2*group]} = compress(rows[4*group], rows[4*group+1], rows[4*group+2], rows[4*group+3]);
    end
    for (int group = 0; group < 2; group++) begin
      {level_4[2*group+1], level_4[2*group]} = compress(level_8[4*group], level_8[4*group+1], level_8[4*group+2], level_8[4*group+3]);
    end
    return compress(level_4[0], level_4[1], level_4[2], level_4[3]);
  endfunction

  logic        product_clk;
  logic        product_valid_q;
  logic [31:0] product_sum_q;
  logic [31:0] product_carry_q;

  cdr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (difference_valid_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (core_reset) begin
      product_sum_q <= '0;
      product_carry_q <= '0;
    end else begin
      {product_carry_q, product_sum_q} <= scale_rows(difference_q, scale_q);
    end
  end

  // SCALE, SECOND STAGE
  // (difference * scale + 2^11) >> 12, saturated to 16 bits
  logic [31:0] product;
  logic [19:0] rounded;
  logic        too_high;
  logic        too_low;
  logic [15:0] scaled;

  assign product = product_sum_q + product_carry_q;
  assign rounded = product[31:12];

  assign too_high = ~rounded[19] & (|rounded[18:15]);
  assign too_low = rounded[19] & ~(&rounded[18:15]);
  assign scaled = too_high ? 16'h7fff : too_low ? 16'h8000 : rounded[15:0];

  // PENDING SKEWS
  // Bands 1 and 2 leave the scale before band 3 and wait here, so all three load together.
  logic [15:0] pending [1:2];

  for (genvar band = 1; band < 3; band++) begin : g_pending
    logic        pending_clk;
    logic [15:0] pending_q;

    cdr_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      ((product_valid_q & (step_q == 4'(12 + band))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (core_reset) begin
        pending_q <= '0;
      end else begin
        pending_q <= scaled;
      end
    end

    assign pending[band] = pending_q;
  end

  // SKEWS
  for (genvar band = 1; band < 4; band++) begin : g_skew
    logic        skew_clk;
    logic [15:0] skew_q;

    cdr_clock_gate u_skew_gate (
      .clk         (clk),
      .enable      (((step_q == 4'd15) & update[band]) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (skew_clk)
    );

    logic [15:0] skew_next;

    if (band == 3) begin : g_last
      assign skew_next = scaled;
    end else begin : g_waiting
      assign skew_next = pending[band];
    end

    always_ff @(posedge skew_clk) begin
      if (core_reset) begin
        skew_q <= '0;
      end else begin
        skew_q <= skew_next;
      end
    end

    assign skew[16*(band-1) +: 16] = skew_q;
  end

  // REFERENCE STATUS
  logic reference_clk;

  cdr_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      ((step_q == 4'd15) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (core_reset) begin
      reference_valid <= 1'b0;
    end else begin
      reference_valid <= stored_q[0];
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      difference_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      skew_update <= 1'b0;
    end else begin
      difference_valid_q <= difference_enable;
      product_valid_q <= difference_valid_q;
      skew_update <= (step_q == 4'd15) & (|update);
    end
  end

endmodule
