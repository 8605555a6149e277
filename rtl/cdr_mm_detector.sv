// Mueller-Muller timing error detector over the 32 symbols of each cycle.
module cdr_mm_detector (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [255:0] sym_soft,
  input  logic [63:0]  sym_decision,
  input  logic         sym_valid,
  output logic [15:0]  error,
  output logic         error_valid
);

  localparam int SYMBOLS = 32;
  localparam int TERM_WIDTH = 11;
  localparam int SUM_WIDTH = 16;
  localparam int PARTIAL_ROWS = 4;

  // Difference of two PAM4 codes, -3 to 3, written as a table so it maps to plain logic.
  function automatic logic [2:0] code_difference(input logic [3:0] codes);
    case (codes)
      4'b00_00: code_difference = 3'b000;
      4'b00_01: code_difference = 3'b111;
      4'b00_10: code_difference = 3'b110;
      4'b00_11: code_difference = 3'b101;
      4'b01_00: code_difference = 3'b001;
      4'b01_01: code_difference = 3'b000;
      4'b01_10: code_difference = 3'b111;
      4'b01_11: code_difference = 3'b110;
      4'b10_00: code_difference = 3'b010;
      4'b10_01: code_difference = 3'b001;
      4'b10_10: code_difference = 3'b000;
      4'b10_11: code_difference = 3'b111;
      4'b11_00: code_difference = 3'b011;
      4'b11_01: code_difference = 3'b010;
      4'b11_10: code_difference = 3'b001;
      4'b11_11: code_difference = 3'b000;
      default: code_difference = 3'b000;
    endcase
  endfunction

  // VALID BITS
  logic capture_valid_q;
  logic term_valid_q;
  logic partial_valid_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      capture_valid_q <= sym_valid;
      term_valid_q <= capture_valid_q;
      partial_valid_q <= term_valid_q;
      error_valid <= partial_valid_q;
    end
  end

  // SYMBOL CAPTURE
  logic         capture_clk;
  logic [255:0] soft_isolated;
  logic [63:0]  decision_isolated;
  logic [255:0] soft_q;
  logic [63:0]  decision_q;

  // The equalizer may keep the symbol pins switching while sym_valid is low.
  cdr_isolate #(.WIDTH(256)) u_soft_isolate (
    .data     (sym_soft),
    .enable   (sym_valid),
    .isolated (soft_isolated)
  );

  cdr_isolate #(.WIDTH(64)) u_decision_isolate (
    .data     (sym_decision),
    .enable   (sym_valid),
    .isolated (decision_isolated)
  );

  cdr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (sym_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (core_reset) begin
      soft_q <= '0;
      decision_q <= '0;
    end else begin
      soft_q <= soft_isolated;
      decision_q <= decision_isolated;
    end
  end

  // TERMS
  // Symbol n adds y[n] * (d[n-1] - d[n+1]). Inside the cycle the difference is 2 * k with
  // k = code[n-1] - code[n+1], and at the two ends it is -d[1] or d[30], so k lies in -3 to 3.
  // y * k is one addition of a multiple of 4y and a multiple of y or 2y. A negative multiple
  // is inverted and its +1 goes on the carry input, and no weight needs two of them.
  // Each row is kept with 1024 added so that the tree sees unsigned rows. The 32 offsets add
  // up to 2^15, which the last stage removes by inverting the top bit.
  logic [TERM_WIDTH-1:0] term_row [SYMBOLS];

  for (genvar n = 0; n < SYMBOLS; n++) begin : g_term
    logic signed [2:0] weight;
    logic signed [9:0] soft_value;
    logic [9:0]        four_term;
    logic [9:0]        one_term;
    logic              carry_in;
    logic [10:0]       product_wide;
    logic signed [9:0] product;
    logic signed [TERM_WIDTH-1:0] weighted;

    // -d[1] = 3 - 2 * code[1] and d[30] = 2 * code[30] - 3
    if (n == 0) begin : g_first
      assign weight = {decision_q[3], ~decision_q[2], 1'b1};
    end else if (n == SYMBOLS - 1) begin : g_last
      assign weight = {~decision_q[2*n-1], decision_q[2*n-2], 1'b1};
    end else begin : g_inner
      assign weight = code_difference({decision_q[2*n-2 +: 2], decision_q[2*n+2 +: 2]});
    end

    assign soft_value = 10'(signed'(soft_q[8*n +: 8]));

    always_comb begin
      four_term = '0;
      one_term = '0;
      carry_in = 1'b0;
      case (weight)
        3'sd1: begin
          one_term = soft_value;
        end
        3'sd2: begin
          one_term = soft_value <<< 1;
        end
        3'sd3: begin
          four_term = soft_value <<< 2;
          one_term = ~soft_value;
          carry_in = 1'b1;
        end
        -3'sd1: begin
          one_term = ~soft_value;
          carry_in = 1'b1;
        end
        -3'sd2: begin
          one_term = ~(soft_value <<< 1);
          carry_in = 1'b1;
        end
        -3'sd3: begin
          four_term = ~(soft_value <<< 2);
          one_term = soft_value;
          carry_in = 1'b1;
        end
        default: begin
        end
      endcase
    end

    // The carry input rides in an extra low bit, so the sum stays a two-operand adder.
    assign product_wide = {four_term, 1'b1} + {one_term, carry_in};
    assign product = product_wide[10:1];

    if (n == 0 || n == SYMBOLS - 1) begin : g_single
      assign weighted = TERM_WIDTH'(product);
    end else begin : g_double
      assign weighted = {product, 1'b0};
    end

    assign term_row[n] = {~weighted[TERM_WIDTH-1], weighted[TERM_WIDTH-2:0]};
  end

  logic                  term_clk;
  logic [TERM_WIDTH-1:0] term_q [SYMBOLS];

  cdr_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (capture_valid_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    for (int n = 0; n < SYMBOLS; n++) begin
      if (core_reset) begin
        term_q[n] <= '0;
      end else begin
        term_q[n] <= term_row[n];
      end
    end
  end

  // SUM TREE
  // 4:2 compressors halve the rows at each level, from 32 rows to the 4 in the carry-save
  // register, then to 2 for the carry-propagate adder. A compressor's carry to the next bit
  // comes from its first three inputs only, so nothing ripples along a row.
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

  logic [SUM_WIDTH-1:0] rows_16 [16];
  logic [SUM_WIDTH-1:0] rows_8 [8];
  logic [SUM_WIDTH-1:0] rows_4 [4];

  for (genvar group = 0; group < 8; group++) begin : g_level_16
    assign {rows_16[2*group+1], rows_16[2*group]} = compress(
      SUM_WIDTH'(term_q[4*group]),
      SUM_WIDTH'(term_q[4*group+1]),
      SUM_WIDTH'(term_q[4*group+2]),
      SUM_WIDTH'(term_q[4*group+3])
    );
  end

  for (genvar group = 0; group < 4; group++) begin : g_level_8
    assign {rows_8[2*group+1], rows_8[2*group]} = compress(
      rows_16[4*group],
      rows_16[4*group+1],
      rows_16[4*group+2],
      rows_16[4*group+3]
    );
  end

  for (genvar group = 0; group < 2; group++) begin : g_level_4
    assign {rows_4[2*group+1], rows_4[2*group]} = compress(
      rows_8[4*group],
      rows_8[4*group+1],
      rows_8[4*group+2],
      rows_8[4*group+3]
    );
  end

  logic                 partial_clk;
  logic [SUM_WIDTH-1:0] partial_q [PARTIAL_ROWS];

  cdr_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (term_valid_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int row = 0; row < PARTIAL_ROWS; row++) begin
      if (core_reset) begin
        partial_q[row] <= '0;
      end else begin
        partial_q[row] <= rows_4[row];
      end
    end
  end

  logic [SUM_WIDTH-1:0] last_sum;
  logic [SUM_WIDTH-1:0] last_carry;

  assign {last_carry, last_sum} = compress(partial_q[0], partial_q[1], partial_q[2], partial_q[3]);

  logic [SUM_WIDTH-1:0] total;
  logic                 error_clk;

  assign total = last_sum + last_carry;

  cdr_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (partial_valid_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (core_reset) begin
      error <= '0;
    end else begin
      error <= {~total[SUM_WIDTH-1], total[SUM_WIDTH-2:0]};   // remove the 2^15 of offsets
    end
  end

endmodule
