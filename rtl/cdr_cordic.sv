// Vectoring CORDIC from a 32-bit I and Q pair to a 16-bit phase, two iterations per stage.
module cdr_cordic (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] x_in,
  input  logic [31:0] y_in,
  output logic [15:0] phase_out,
  output logic        out_valid,
  output logic [15:0] phase_next       // value phase_out takes at the next edge
);

  localparam int WIDTH = 34;
  localparam int PAIRS = 8;

  // floor(atan(2^-i) * 2^16 / (2 * pi) + 0.5)
  function automatic logic [15:0] angle(input int i);
    case (i)
      0: angle = 16'd8192;
      1: angle = 16'd4836;
      2: angle = 16'd2555;
      3: angle = 16'd1297;
      4: angle = 16'd651;
      5: angle = 16'd326;
      6: angle = 16'd163;
      7: angle = 16'd81;
      8: angle = 16'd41;
      9: angle = 16'd20;
      10: angle = 16'd10;
      11: angle = 16'd5;
      12: angle = 16'd3;
      13: angle = 16'd1;
      14: angle = 16'd1;
      15: angle = 16'd0;
      default: angle = 16'd0;
    endcase
  endfunction

  // a + b + carry, with the carry in an extra low bit so the sum stays one two-operand adder
  function automatic logic [WIDTH-1:0] add_with_carry(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic             carry
  );
    logic [WIDTH:0] total;
    total = {a, 1'b1} + {b, carry};
    return total[WIDTH:1];
  endfunction

  // Carry out of the low bits of a + b + carry that a right shift by width drops
  function automatic logic low_carry(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic             carry,
    input int               width
  );
    logic [WIDTH+1:0] total;
    logic [WIDTH-1:0] mask;
    mask = ~({WIDTH{1'b1}} << width);
    total = {1'b0, a & mask, 1'b1} + {1'b0, b & mask, carry};
    return total[width+1];
  endfunction

  // a + b + c + d + first_carry + second_carry + last_carry, all carries at bit 0: a 4:2
  // compressor takes the first, the free low bit of its carry row the second, and the
  // carry-propagate adder the last.
  function automatic logic [WIDTH-1:0] add_rows(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c,
    input logic [WIDTH-1:0] d,
    input logic             first_carry,
    input logic             second_carry,
    input logic             last_carry
  );
    logic [WIDTH-1:0] carry_out;
    logic [WIDTH-1:0] chain;
    logic [WIDTH-1:0] parity;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    carry_out = (a & b) | (a & c) | (b & c);
    chain = {carry_out[WIDTH-2:0], first_carry};
    parity = (a ^ b) ^ (c ^ d);
    sum = parity ^ chain;
    carry = (parity & chain) | (~parity & d);
    return add_with_carry(sum, {carry[WIDTH-2:0], second_carry}, last_carry);
  endfunction

  // VALID BITS
  // Stage 0 is the input register, stage 1 the pre-rotation, stages 2 to 9 the iteration pairs.
  logic [9:0] valid_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[8:0], in_valid};
    end
  end

  assign out_valid = valid_q[9];

  // INPUT REGISTER
  logic        input_clk;
  logic [31:0] x_in_q;
  logic [31:0] y_in_q;

  cdr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (core_reset) begin
      x_in_q <= '0;
      y_in_q <= '0;
    end else begin
      x_in_q <= x_in;
      y_in_q <= y_in;
    end
  end

  // PRE-ROTATION
  // A vector in the left half plane is turned by half a turn, so x starts non-negative.
  logic             rotate_clk;
  logic             left_half;
  logic [WIDTH-1:0] x_extended;
  logic [WIDTH-1:0] y_extended;
  logic [WIDTH-1:0] x_rotated_q;
  logic [WIDTH-1:0] y_rotated_q;
  logic             z_rotated_q;
  logic             y_positive_rotated_q;
  logic [WIDTH-1:0] y_rotated;
  logic [WIDTH-1:0] x_stage [PAIRS - 1];   // register outputs, one entry per stage
  logic [WIDTH-1:0] y_stage [PAIRS - 1];
  logic [15:0]      z_stage [PAIRS];
  logic             y_positive_stage [PAIRS - 1];   // ~y[33] in a flop of its own, halving the sign's fan-out

  assign left_half = x_in_q[31];
  assign x_extended = WIDTH'(signed'(x_in_q));
  assign y_extended = WIDTH'(signed'(y_in_q));
  assign y_rotated = left_half ? WIDTH'(0) - y_extended : y_extended;

  cdr_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (valid_q[0] | core_reset),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    if (core_reset) begin
      x_rotated_q <= '0;
      y_rotated_q <= '0;
      y_positive_rotated_q <= 1'b0;
      z_rotated_q <= 1'b0;
    end else begin
      x_rotated_q <= left_half ? WIDTH'(0) - x_extended : x_extended;
      y_rotated_q <= y_rotated;
      y_positive_rotated_q <= ~y_rotated[WIDTH-1];
      z_rotated_q <= left_half;
    end
  end

  assign x_stage[0] = x_rotated_q;
  assign y_stage[0] = y_rotated_q;
  assign z_stage[0] = {z_rotated_q, 15'd0};
  assign y_positive_stage[0] = y_positive_rotated_q;

  // ITERATION PAIRS
  // With u = x >>> i and v = y >>> i, the first iteration gives X1 = x + A and Y1 = y + B,
  // where A = v ^ s1 plus carry s1 and B = u ^ ~s1 plus carry ~s1 (s1 set when y < 0).
  // The truncating shift of a sum splits exactly into the shifted operands plus the carry out
  // of the bits shifted away: Y1 >>> k = (y >>> k) + (B >>> k) + carry_y, with k = i + 1.
  // The second iteration is therefore a four-row sum of stage inputs, reduced by a 4:2
  // compressor and one carry-propagate adder, formed for both directions and picked by the
  // sign of Y1, which settles while the adders run. The +1 of each negation and the two
  // low carries use the three free inputs at bit 0: the compressor's carry in, the free low
  // bit of its carry row, and the adder's carry in, which takes the late low carry.
  logic y_negative_q;

  for (genvar pair = 0; pair < PAIRS - 1; pair++) begin : g_pair
    localparam int FIRST = 2 * pair;
    localparam int SECOND = 2 * pair + 1;

    logic             pair_clk;
    logic             first_negative;
    logic             first_positive;
    logic             second_negative;
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] x_term;          // A without its carry
    logic [WIDTH-1:0] y_term;          // B without its carry
    logic [WIDTH-1:0] y_first;
    logic             x_low_carry;
    logic [WIDTH-1:0] x_first_shifted;
    logic [WIDTH-1:0] x_term_shifted;
    logic [WIDTH-1:0] y_after_positive;
    logic [WIDTH-1:0] y_after_negative;
    logic [15:0]      z_turn_positive;
    logic [15:0]      z_turn_negative;
    logic [15:0]      z_after_positive;
    logic [15:0]      z_after_negative;

    assign x = x_stage[pair];
    assign y = y_stage[pair];
    assign first_negative = y[WIDTH-1];
    assign first_positive = y_positive_stage[pair];
    assign x_term = WIDTH'($signed(y) >>> FIRST) ^ {WIDTH{first_negative}};
    assign y_term = WIDTH'($signed(x) >>> FIRST) ^ {WIDTH{first_positive}};
    assign x_low_carry = low_carry(x, x_term, first_negative, SECOND);
    assign x_first_shifted = WIDTH'($signed(x) >>> SECOND);
    assign x_term_shifted = WIDTH'($signed(x_term) >>> SECOND);

    // Only the sign of Y1 is used.
    assign y_first = add_with_carry(y, y_term, first_positive);
    assign second_negative = y_first[WIDTH-1];

    assign y_after_positive = add_rows(y, y_term, ~x_first_shifted, ~x_term_shifted, first_positive, 1'b1, ~x_low_carry);
    assign y_after_negative = add_rows(y, y_term, x_first_shifted, x_term_shifted, first_positive, 1'b0, x_low_carry);

    assign z_turn_positive = first_negative ? angle(SECOND) - angle(FIRST) : angle(FIRST) + angle(SECOND);
    assign z_turn_negative = first_negative ? 16'd0 - angle(FIRST) - angle(SECOND) : angle(FIRST) - angle(SECOND);
    assign z_after_positive = z_stage[pair] + z_turn_positive;
    assign z_after_negative = z_stage[pair] + z_turn_negative;

    cdr_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (valid_q[pair+1] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    if (pair < PAIRS - 2) begin : g_full
      logic [WIDTH-1:0] y_shifted;
      logic [WIDTH-1:0] y_term_shifted;
      logic             y_low_carry;
      logic [WIDTH-1:0] x_after_positive;
      logic [WIDTH-1:0] x_after_negative;
      logic [WIDTH-1:0] x_q;
      logic [WIDTH-1:0] y_q;
      logic             y_positive_q;
      logic [15:0]      z_q;
      logic [WIDTH-1:0] y_after;

      assign y_shifted = WIDTH'($signed(y) >>> SECOND);
      assign y_term_shifted = WIDTH'($signed(y_term) >>> SECOND);
      assign y_low_carry = low_carry(y, y_term, first_positive, SECOND);
      assign x_after_positive = add_rows(x, x_term, y_shifted, y_term_shifted, first_negative, 1'b0, y_low_carry);
      assign x_after_negative = add_rows(x, x_term, ~y_shifted, ~y_term_shifted, first_negative, 1'b1, ~y_low_carry);
      assign y_after = second_negative ? y_after_negative : y_after_positive;

      always_ff @(posedge pair_clk) begin
        if (core_reset) begin
          x_q <= '0;
          y_q <= '0;
          y_positive_q <= 1'b0;
          z_q <= '0;
        end else begin
          x_q <= second_negative ? x_after_negative : x_after_positive;
          y_q <= y_after;
          y_positive_q <= ~y_after[WIDTH-1];
          z_q <= second_negative ? z_after_negative : z_after_positive;
        end
      end

      assign x_stage[pair+1] = x_q;
      assign y_stage[pair+1] = y_q;
      assign y_positive_stage[pair+1] = y_positive_q;
      assign z_stage[pair+1] = z_q;
    end else begin : g_sign_only
      // Iterations 12 and 13: the last pair needs only the sign of y.
      logic [15:0] z_q;

      always_ff @(posedge pair_clk) begin
        if (core_reset) begin
          y_negative_q <= 1'b0;
          z_q <= '0;
        end else begin
          y_negative_q <= second_negative ? y_after_negative[WIDTH-1] : y_after_positive[WIDTH-1];
          z_q <= second_negative ? z_after_negative : z_after_positive;
        end
      end

      assign z_stage[pair+1] = z_q;
    end
  end

  // LAST PAIR
  // Iterations 14 and 15 only move z, and atan(2^-15) rounds to zero.
  logic phase_clk;

  assign phase_next = y_negative_q ? z_stage[PAIRS-1] - angle(14) : z_stage[PAIRS-1] + angle(14);

  cdr_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (valid_q[8] | core_reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (core_reset) begin
      phase_out <= '0;
    end else begin
      phase_out <= phase_next;
    end
  end

endmodule
