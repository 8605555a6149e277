// Holds an input bus at zero while its valid is low, ahead of its first logic.
module cdr_isolate #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] data,
  input  logic             enable,
  output logic [WIDTH-1:0] isolated
);

  // The kept net stops synthesis from moving the AND gates behind the logic that follows,
  // where they would no longer hold that logic still.
  (* keep *) logic [WIDTH-1:0] held;

  assign held = data & {WIDTH{enable}};
  assign isolated = held;

endmodule
