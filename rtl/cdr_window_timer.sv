// Window counter, window close and its delay line, and the tone commit handshake.
module cdr_window_timer (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [3:0]  band_valid,
  input  logic [3:0]  band_enable,       // CONTROL register
  input  logic [3:0]  window_log2_next,  // WINDOW register
  input  logic        commit_request,    // register domain level
  output logic        commit_ack,
  output logic        commit_taken,      // cycle L of a commit
  output logic [3:0]  band_active,
  output logic        count_flag,
  output logic        config_load,
  output logic        nco_restart,
  output logic        window_end,        // L+4
  output logic        window_write,      // L+5
  output logic        sums_ready,        // L+6
  output logic [3:0]  store,
  output logic [15:0] close_count
);

  logic [9:0] count_q;
  logic       last_count_q;
  logic [3:0] window_log2_q;
  logic [3:0] close_delay_q;
  logic       close;
  logic       commit_now;
  logic       band_join;
  logic       config_clk;

  // COUNTED CYCLE
  // A band that is still active but already disabled no longer holds the count back.
  assign count_flag = &(band_valid | ~(band_active & band_enable));

  assign close = count_flag & last_count_q;
  assign commit_now = close & commit_request & ~commit_ack;
  assign commit_taken = commit_now;
  assign config_load = close | core_reset;
  assign nco_restart = commit_now | core_reset;

  // WINDOW COUNTER
  // last_count_q marks that the next counted cycle ends the window, so the close is one gate after the valids.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_q <= '0;
      last_count_q <= 1'b0;
    end else if (close) begin
      count_q <= '0;
      last_count_q <= 1'b0;
    end else if (count_flag) begin
      count_q <= count_q + 10'd1;
      last_count_q <= ({1'b0, count_q} + 11'd2) == (11'd1 << window_log2_q);
    end
  end

  // CLOSE DELAY LINE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      close_delay_q <= '0;
      window_write <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      close_delay_q <= {close_delay_q[2:0], close};
      window_write <= close_delay_q[3];
      sums_ready <= window_write;
    end
  end

  assign window_end = close_delay_q[3];

  // TONE COMMIT ACKNOWLEDGE
  // A core reset loads the tone words itself, so it acknowledges a raised request.
  always_ff @(posedge clk) begin
    if (core_reset)
      commit_ack <= commit_request;
    else if (commit_now)
      commit_ack <= 1'b1;
    else if (~commit_request)
      commit_ack <= 1'b0;
  end

  // ACTIVE CONFIGURATION
  // A band that becomes active restarts every history, so that the running sums of all bands
  // that store always cover the same windows and a phase shift common to all pilots cancels.
  assign band_join = |(band_enable & ~band_active);

  cdr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_reset) begin
      store <= '0;
      close_count <= '0;
    end else begin
      store <= band_active & band_enable & {4{~commit_now & ~band_join}};
      close_count <= close_count + 16'd1;
    end
    band_active <= band_enable;
    window_log2_q <= window_log2_next;
  end

endmodule
