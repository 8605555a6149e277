// Proportional-integral loop filter and joint phase accumulator.
module cdr_loop_filter (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [15:0] error,
  input  logic        error_valid,
  input  logic [7:0]  kp,
  input  logic [7:0]  ki,
  input  logic        loop_freeze,
  output logic [15:0] joint_phase,
  output logic        phase_valid
);

  localparam logic signed [24:0] IntegratorMax = 25'sd8388607;
  localparam logic signed [24:0] IntegratorMin = -25'sd8388608;

  logic signed [23:0] error_wide;
  logic signed [23:0] kp_wide;
  logic signed [23:0] ki_wide;
  logic signed [23:0] proportional_q;
  logic signed [23:0] integral_q;
  logic signed [23:0] integrator_q;
  logic signed [24:0] integrator_sum;
  logic signed [23:0] integrator_next;
  logic [15:0]        step_q;
  logic               products_valid_q;
  logic               step_valid_q;
  logic               products_clk;
  logic               integrator_clk;
  logic               step_clk;
  logic               phase_clk;

  // GAIN PRODUCTS
  assign error_wide = 24'($signed(error));
  assign kp_wide = {16'd0, kp};
  assign ki_wide = {16'd0, ki};

  cdr_clock_gate u_products_gate (
    .clk         (clk),
    .enable      (error_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (products_clk)
  );

  always_ff @(posedge products_clk) begin
    if (core_reset) begin
      proportional_q <= '0;
      integral_q <= '0;
    end else begin
      proportional_q <= error_wide * kp_wide;
      integral_q <= error_wide * ki_wide;
    end
  end

  // INTEGRATOR AND STEP
  assign integrator_sum = 25'(integrator_q) + 25'(integral_q);

  always_comb begin
    if (loop_freeze)
      integrator_next = integrator_q;
    else if (integrator_sum > IntegratorMax)
      integrator_next = IntegratorMax[23:0];
    else if (integrator_sum < IntegratorMin)
      integrator_next = IntegratorMin[23:0];
    else
      integrator_next = integrator_sum[23:0];
  end

  cdr_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      ((products_valid_q & ~loop_freeze) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (integrator_clk)
  );

  always_ff @(posedge integrator_clk) begin
    if (core_reset)
      integrator_q <= '0;
    else
      integrator_q <= integrator_next;
  end

  cdr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (products_valid_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (core_reset)
      step_q <= '0;
    else
      step_q <= 16'((26'(proportional_q) + 26'(integrator_next) + 26'sd512) >>> 10);
  end

  // JOINT PHASE
  cdr_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      ((step_valid_q & ~loop_freeze) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (core_reset)
      joint_phase <= '0;
    else
      joint_phase <= joint_phase + step_q;
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      products_valid_q <= 1'b0;
      step_valid_q <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      products_valid_q <= error_valid;
      step_valid_q <= products_valid_q;
      phase_valid <= step_valid_q;
    end
  end

endmodule
