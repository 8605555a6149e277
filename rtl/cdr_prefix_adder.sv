// Sklansky prefix adder whose levels are kept through synthesis.
module cdr_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Left to itself, synthesis maps a plain adder as a carry chain of about 24 cells. The kept
  // nets hold the tree to LEVELS levels.
  (* keep *) logic [WIDTH-1:0] generate_bits [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if ((index / SPAN) % 2 == 1) begin : g_combine
        localparam int SOURCE = (index / SPAN) * SPAN - 1;
        assign generate_bits[level+1][index] = generate_bits[level][index]
                                             | (propagate_bits[level][index] & generate_bits[level][SOURCE]);
        assign propagate_bits[level+1][index] = propagate_bits[level][index] & propagate_bits[level][SOURCE];
      end else begin : g_pass
        assign generate_bits[level+1][index] = generate_bits[level][index];
        assign propagate_bits[level+1][index] = propagate_bits[level][index];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
