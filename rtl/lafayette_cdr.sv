// Timing recovery and inter-band skew estimator of one receiver lane.
module lafayette_cdr #(
  parameter int PILOT_SAMPLES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         reg_clk_en,

  // BAND SAMPLES
  input  logic [511:0] band_sample,
  input  logic [3:0]   band_valid,

  // SYMBOLS
  input  logic [255:0] sym_soft,
  input  logic [63:0]  sym_decision,
  input  logic         sym_valid,

  // ROTATOR CODES
  output logic [27:0]  rot_code,
  output logic         rot_valid,

  // REGISTER PORT
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,          // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         core_reset_n;
  logic         core_reset;
  logic         reg_reset_n;
  logic         reg_reset;
  logic         reg_clk_en_q;
  logic         reg_clk;

  logic [3:0]   band_enable;
  logic         loop_freeze;
  logic [3:0]   window_log2;
  logic [3:0]   lane_offset;
  logic [95:0]  tone_word;
  logic [7:0]   kp;
  logic [7:0]   ki;
  logic [47:0]  skew_scale;
  logic         commit_request;
  logic         commit_ack;
  logic         commit_taken;
  logic         hist_request;
  logic [1:0]   hist_band;
  logic [7:0]   hist_age;
  logic         hist_ack;
  logic [63:0]  hist_data;

  logic [3:0]   band_active;
  logic         count_flag;
  logic         config_load;
  logic         nco_restart;
  logic         window_end;
  logic         window_write;
  logic         sums_ready;
  logic [3:0]   store;
  logic [15:0]  close_count;

  logic [3:0]   readback_read;
  logic [255:0] read_data;
  logic [127:0] sum_i;
  logic [127:0] sum_q;
  logic [35:0]  fill_count;
  logic [3:0]   saturated;

  logic [47:0]  skew;
  logic         skew_update;
  logic [63:0]  phase;
  logic         reference_valid;
  logic [15:0]  error;
  logic         error_valid;
  logic [15:0]  joint_phase;
  logic         phase_valid;

  assign scan_out = '0;

  // RESETS AND REGISTER CLOCK
  cdr_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // The register clock phase keeps running through a core reset, so this flop has no reset.
  always_ff @(posedge clk) begin
    reg_clk_en_q <= reg_clk_en;
  end

  cdr_clock_gate u_reg_clock_gate (
    .clk         (clk),
    .enable      (reg_clk_en_q),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

  cdr_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .async_in (reg_rst_n),
    .sync_out (reg_reset_n)
  );

  assign reg_reset = ~reg_reset_n;

  // REGISTER FILE
  cdr_regfile #(
    .PILOT_SAMPLES (PILOT_SAMPLES)
  ) u_regfile (
    .reg_clk         (reg_clk),
    .reg_reset       (reg_reset),
    .scan_en         (scan_en),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .band_enable     (band_enable),
    .loop_freeze     (loop_freeze),
    .window_log2     (window_log2),
    .lane_offset     (lane_offset),
    .tone_word       (tone_word),
    .kp              (kp),
    .ki              (ki),
    .skew_scale      (skew_scale),
    .commit_request  (commit_request),
    .commit_ack      (commit_ack),
    .commit_taken    (commit_taken),
    .hist_request    (hist_request),
    .hist_band       (hist_band),
    .hist_age        (hist_age),
    .hist_ack        (hist_ack),
    .hist_data       (hist_data),
    .core_reset      (core_reset),
    .band_active     (band_active),
    .reference_valid (reference_valid),
    .close_count     (close_count),
    .fill_count      (fill_count),
    .saturated       (saturated),
    .phase           (phase),
    .skew            (skew),
    .joint_phase     (joint_phase),
    .rot_code        (rot_code)
  );

  // WINDOW TIMER
  cdr_window_timer u_window (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .band_valid       (band_valid),
    .band_enable      (band_enable),
    .window_log2_next (window_log2),
    .commit_request   (commit_request),
    .commit_ack       (commit_ack),
    .commit_taken     (commit_taken),
    .band_active      (band_active),
    .count_flag       (count_flag),
    .config_load      (config_load),
    .nco_restart      (nco_restart),
    .window_end       (window_end),
    .window_write     (window_write),
    .sums_ready       (sums_ready),
    .store            (store),
    .close_count      (close_count)
  );

  // BAND SLICES
  for (genvar b = 0; b < 4; b++) begin : g_band
    logic [23:0] result_i;
    logic [23:0] result_q;
    logic        result_saturated;

    cdr_band_correlator #(
      .PILOT_SAMPLES (PILOT_SAMPLES)
    ) u_correlator (
      .clk              (clk),
      .core_reset       (core_reset),
      .scan_en          (scan_en),
      .sample           (band_sample[128*b +: 128]),
      .sample_valid     (band_valid[b]),
      .active           (band_active[b]),
      .count_flag       (count_flag),
      .config_load      (config_load),
      .nco_restart      (nco_restart),
      .lane_offset_next (lane_offset),
      .tone_next        (tone_word[24*b +: 24]),
      .window_end       (window_end),
      .result_i         (result_i),
      .result_q         (result_q),
      .result_saturated (result_saturated)
    );

    cdr_history u_history (
      .clk              (clk),
      .core_reset       (core_reset),
      .scan_en          (scan_en),
      .window_end       (window_end),
      .window_write     (window_write),
      .store            (store[b]),
      .result_i         (result_i),
      .result_q         (result_q),
      .result_saturated (result_saturated),
      .readback_read    (readback_read[b]),
      .readback_age     (hist_age),
      .read_data        (read_data[64*b +: 64]),
      .sum_i            (sum_i[32*b +: 32]),
      .sum_q            (sum_q[32*b +: 32]),
      .fill_count       (fill_count[9*b +: 9]),
      .saturated        (saturated[b])
    );
  end

  // HISTORY READBACK
  cdr_history_readback u_history_readback (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .request     (hist_request),
    .band        (hist_band),
    .age         (hist_age),
    .close_busy  (window_end | window_write),
    .fill_count  (fill_count),
    .read_data   (read_data),
    .read_strobe (readback_read),
    .ack         (hist_ack),
    .data        (hist_data)
  );

  // DELAY ESTIMATOR
  cdr_delay_estimator u_delay_estimator (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .sums_ready      (sums_ready),
    .stored          (store),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .skew_scale      (skew_scale),
    .skew            (skew),
    .skew_update     (skew_update),
    .phase           (phase),
    .reference_valid (reference_valid)
  );

  // SYMBOL LOOP
  cdr_mm_detector u_mm_detector (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .sym_soft     (sym_soft),
    .sym_decision (sym_decision),
    .sym_valid    (sym_valid),
    .error        (error),
    .error_valid  (error_valid)
  );

  cdr_loop_filter u_loop_filter (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .error       (error),
    .error_valid (error_valid),
    .kp          (kp),
    .ki          (ki),
    .loop_freeze (loop_freeze),
    .joint_phase (joint_phase),
    .phase_valid (phase_valid)
  );

  cdr_rotator_coder u_rotator_coder (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .joint_phase (joint_phase),
    .phase_valid (phase_valid),
    .skew        (skew),
    .skew_update (skew_update),
    .rot_code    (rot_code),
    .rot_valid   (rot_valid)
  );

endmodule
