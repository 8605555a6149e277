// Rotator coder: per-band targets and slew-limited 7-bit codes.
module cdr_rotator_coder (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [15:0] joint_phase,
  input  logic        phase_valid,
  input  logic [47:0] skew,          // band b (1 to 3) at [16(b-1) +: 16]
  input  logic        skew_update,
  output logic [27:0] rot_code,
  output logic        rot_valid
);

  logic        update;
  logic        code_valid_q;
  logic [63:0] band_skew;
  logic [27:0] target_q;
  logic        target_clk;
  logic        code_clk;

  assign update = phase_valid | skew_update;
  assign band_skew = {skew, 16'd0};

  // TARGETS
  cdr_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (update | core_reset),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_target
    always_ff @(posedge target_clk) begin
      if (core_reset)
        target_q[7*b +: 7] <= '0;
      else
        target_q[7*b +: 7] <= 7'((joint_phase + band_skew[16*b +: 16] + 16'd256) >> 9);
    end
  end

  // CODES
  cdr_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (code_valid_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_code
    logic [6:0] distance;

    // The distance is taken modulo 128, so a code crosses the 127 to 0 seam the short way.
    assign distance = target_q[7*b +: 7] - rot_code[7*b +: 7];

    always_ff @(posedge code_clk) begin
      if (core_reset)
        rot_code[7*b +: 7] <= '0;
      else if (distance == 7'd0)
        rot_code[7*b +: 7] <= rot_code[7*b +: 7];
      else if (distance[6] & (distance != 7'd64))
        rot_code[7*b +: 7] <= rot_code[7*b +: 7] - 7'd1;
      else
        rot_code[7*b +: 7] <= rot_code[7*b +: 7] + 7'd1;
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      code_valid_q <= 1'b0;
      rot_valid <= 1'b0;
    end else begin
      code_valid_q <= update;
      rot_valid <= code_valid_q;
    end
  end

endmodule
