// AXI4-Lite register file on the register clock.
module cdr_regfile #(
  parameter int PILOT_SAMPLES = 2
) (
  input  logic         reg_clk,
  input  logic         reg_reset,
  input  logic         scan_en,

  // AXI4-LITE SLAVE
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  s_axi_wdata,       // no register has a field in byte 3
  input  logic [3:0]   s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // CONFIGURATION
  output logic [3:0]   band_enable,
  output logic         loop_freeze,
  output logic [3:0]   window_log2,
  output logic [3:0]   lane_offset,
  output logic [95:0]  tone_word,         // band b at [24b +: 24]
  output logic [7:0]   kp,
  output logic [7:0]   ki,
  output logic [47:0]  skew_scale,        // band b (1 to 3) at [16(b-1) +: 16]

  // TONE COMMIT AND HISTORY READBACK
  output logic         commit_request,
  input  logic         commit_ack,
  input  logic         commit_taken,
  output logic         hist_request,
  output logic [1:0]   hist_band,
  output logic [7:0]   hist_age,
  input  logic         hist_ack,
  input  logic [63:0]  hist_data,

  // CORE STATUS
  input  logic         core_reset,
  input  logic [3:0]   band_active,
  input  logic         reference_valid,
  input  logic [15:0]  close_count,
  input  logic [35:0]  fill_count,        // band b at [9b +: 9]
  input  logic [3:0]   saturated,
  input  logic [63:0]  phase,             // band b at [16b +: 16]
  input  logic [47:0]  skew,              // band b (1 to 3) at [16(b-1) +: 16]
  input  logic [15:0]  joint_phase,
  input  logic [27:0]  rot_code
);

  localparam int TapStep = 16 / PILOT_SAMPLES;
  localparam int LaneOffsetMax = 15 - (PILOT_SAMPLES - 1) * TapStep;

  localparam logic [11:0] AddrControl     = 12'h000;
  localparam logic [11:0] AddrWindow      = 12'h004;
  localparam logic [11:0] AddrLaneOffset  = 12'h008;
  localparam logic [11:0] AddrToneCommit  = 12'h00C;
  localparam logic [11:0] AddrToneWord    = 12'h010;  // to 0x01C
  localparam logic [11:0] AddrLoopGain    = 12'h020;
  localparam logic [11:0] AddrSkewScale   = 12'h024;  // to 0x02C, bands 1 to 3
  localparam logic [11:0] AddrStatus      = 12'h040;
  localparam logic [11:0] AddrBandStatus  = 12'h050;  // to 0x05C
  localparam logic [11:0] AddrPhase       = 12'h060;  // to 0x06C
  localparam logic [11:0] AddrSkew        = 12'h074;  // to 0x07C, bands 1 to 3
  localparam logic [11:0] AddrJointPhase  = 12'h080;
  localparam logic [11:0] AddrRotCode     = 12'h084;
  localparam logic [11:0] AddrHistSelect  = 12'h090;
  localparam logic [11:0] AddrHistI       = 12'h094;
  localparam logic [11:0] AddrHistQ       = 12'h098;

  localparam logic [1:0] RespOkay   = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;
  localparam logic [1:0] RespDecerr = 2'b11;

  logic [11:0] awaddr_q;
  logic [23:0] wdata_q;
  logic [2:0]  wstrb_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        aw_handshake;
  logic        w_handshake;
  logic        have_address;
  logic        have_data;
  logic        write_fire;
  logic [11:0] write_address;
  logic [23:0] write_data;
  logic [2:0]  write_strobe;
  logic        write_mapped;
  logic        write_read_only;
  logic        write_illegal;
  logic [1:0]  write_response;
  logic        bvalid_next;

  logic        ar_handshake;
  logic [11:0] read_address;
  logic        read_mapped;
  logic        hist_start;
  logic        hist_done;
  logic        read_load;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic [1:0]  read_response;

  logic        commit_pending;
  logic        commit_write;
  logic        commit_served;
  logic        commit_pending_next;
  logic [1:0]  hist_band_select;
  logic [7:0]  hist_age_select;

  logic        control_write;
  logic        window_write;
  logic        lane_offset_write;
  logic        loop_gain_write;
  logic        hist_select_write;
  logic        control_clk;
  logic        window_clk;
  logic        lane_offset_clk;
  logic        loop_gain_clk;
  logic        hist_select_clk;
  logic        awaddr_clk;
  logic        wdata_clk;
  logic        bresp_clk;
  logic        rdata_clk;
  logic        hist_q_clk;
  logic        hist_request_clk;
  logic [31:0] hist_q;

  // WRITE CHANNEL
  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake = s_axi_wvalid & s_axi_wready;
  assign have_address = aw_held_q | aw_handshake;
  assign have_data = w_held_q | w_handshake;
  assign write_fire = have_address & have_data;
  assign bvalid_next = write_fire | (s_axi_bvalid & ~s_axi_bready);

  assign write_address = aw_held_q ? awaddr_q : s_axi_awaddr;
  assign write_data = w_held_q ? wdata_q : s_axi_wdata[23:0];
  assign write_strobe = w_held_q ? wstrb_q : s_axi_wstrb[2:0];

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      aw_held_q <= have_address & ~write_fire;
      w_held_q <= have_data & ~write_fire;
      s_axi_awready <= ~(have_address & ~write_fire) & ~bvalid_next;
      s_axi_wready <= ~(have_data & ~write_fire) & ~bvalid_next;
      s_axi_bvalid <= bvalid_next;
    end
  end

  cdr_clock_gate u_awaddr_gate (
    .clk         (reg_clk),
    .enable      ((aw_handshake & ~have_data) | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (awaddr_clk)
  );

  always_ff @(posedge awaddr_clk) begin
    if (reg_reset)
      awaddr_q <= '0;
    else
      awaddr_q <= s_axi_awaddr;
  end

  cdr_clock_gate u_wdata_gate (
    .clk         (reg_clk),
    .enable      ((w_handshake & ~have_address) | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (reg_reset) begin
      wdata_q <= '0;
      wstrb_q <= '0;
    end else begin
      wdata_q <= s_axi_wdata[23:0];
      wstrb_q <= s_axi_wstrb[2:0];
    end
  end

  // WRITE DECODE AND RESPONSE
  always_comb begin
    write_mapped = 1'b1;
    write_read_only = 1'b0;
    case (write_address)
      AddrControl, AddrWindow, AddrLaneOffset, AddrToneCommit,
      AddrToneWord, AddrToneWord + 12'd4, AddrToneWord + 12'd8, AddrToneWord + 12'd12,
      AddrLoopGain, AddrSkewScale, AddrSkewScale + 12'd4, AddrSkewScale + 12'd8,
      AddrHistSelect: write_read_only = 1'b0;
      AddrStatus,
      AddrBandStatus, AddrBandStatus + 12'd4, AddrBandStatus + 12'd8, AddrBandStatus + 12'd12,
      AddrPhase, AddrPhase + 12'd4, AddrPhase + 12'd8, AddrPhase + 12'd12,
      AddrSkew, AddrSkew + 12'd4, AddrSkew + 12'd8,
      AddrJointPhase, AddrRotCode, AddrHistI, AddrHistQ: write_read_only = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  assign write_illegal = write_strobe[0]
                       & (((write_address == AddrWindow) & ((write_data[3:0] < 4'd4) | (write_data[3:0] > 4'd10)))
                       | ((write_address == AddrLaneOffset) & (int'(write_data[3:0]) > LaneOffsetMax)));

  always_comb begin
    if (~write_mapped)
      write_response = RespDecerr;
    else if (write_read_only | write_illegal)
      write_response = RespSlverr;
    else
      write_response = RespOkay;
  end

  cdr_clock_gate u_bresp_gate (
    .clk         (reg_clk),
    .enable      (write_fire | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (bresp_clk)
  );

  always_ff @(posedge bresp_clk) begin
    if (reg_reset)
      s_axi_bresp <= RespOkay;
    else
      s_axi_bresp <= write_response;
  end

  // CONTROL, WINDOW, LANE_OFFSET
  assign control_write = write_fire & (write_address == AddrControl) & (write_strobe[0] | write_strobe[1]);
  assign window_write = write_fire & (write_address == AddrWindow) & write_strobe[0] & ~write_illegal;
  assign lane_offset_write = write_fire & (write_address == AddrLaneOffset) & write_strobe[0] & ~write_illegal;

  cdr_clock_gate u_control_gate (
    .clk         (reg_clk),
    .enable      (control_write | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reg_reset) begin
      band_enable <= '0;
      loop_freeze <= 1'b0;
    end else begin
      if (write_strobe[0])
        band_enable <= write_data[3:0];
      if (write_strobe[1])
        loop_freeze <= write_data[8];
    end
  end

  cdr_clock_gate u_window_gate (
    .clk         (reg_clk),
    .enable      (window_write | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reg_reset)
      window_log2 <= 4'd10;
    else
      window_log2 <= write_data[3:0];
  end

  cdr_clock_gate u_lane_offset_gate (
    .clk         (reg_clk),
    .enable      (lane_offset_write | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (lane_offset_clk)
  );

  always_ff @(posedge lane_offset_clk) begin
    if (reg_reset)
      lane_offset <= '0;
    else
      lane_offset <= write_data[3:0];
  end

  // TONE COMMIT
  // The request is a level that stays high until the core acknowledges it, and a new one waits
  // until the acknowledge has fallen. The core takes a request in the cycle of its close, so the
  // request is served at the edge that ends that cycle, and a write landing at that edge is a new one.
  assign commit_write = write_fire & (write_address == AddrToneCommit) & write_strobe[0] & write_data[0];
  assign commit_served = commit_request & (commit_ack | commit_taken);
  assign commit_pending_next = commit_write | (commit_pending & ~commit_served);

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      commit_pending <= commit_pending_next;
      commit_request <= commit_pending_next & ~commit_served & (commit_request | ~commit_ack);
    end
  end

  // TONE WORDS
  for (genvar b = 0; b < 4; b++) begin : g_tone
    logic        tone_write;
    logic        tone_clk;
    logic [23:0] word_q;

    assign tone_write = write_fire & (write_address == AddrToneWord + 12'(4 * b)) & (|write_strobe[2:0]);

    cdr_clock_gate u_gate (
      .clk         (reg_clk),
      .enable      (tone_write | reg_reset),
      .test_enable (scan_en),
      .gated_clk   (tone_clk)
    );

    always_ff @(posedge tone_clk) begin
      if (reg_reset) begin
        word_q <= '0;
      end else begin
        if (write_strobe[0])
          word_q[7:0] <= write_data[7:0];
        if (write_strobe[1])
          word_q[15:8] <= write_data[15:8];
        if (write_strobe[2])
          word_q[23:16] <= write_data[23:16];
      end
    end

    assign tone_word[24*b +: 24] = word_q;
  end

  // LOOP GAIN
  assign loop_gain_write = write_fire & (write_address == AddrLoopGain) & (write_strobe[0] | write_strobe[1]);

  cdr_clock_gate u_loop_gain_gate (
    .clk         (reg_clk),
    .enable      (loop_gain_write | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (loop_gain_clk)
  );

  always_ff @(posedge loop_gain_clk) begin
    if (reg_reset) begin
      kp <= 8'h10;
      ki <= 8'h01;
    end else begin
      if (write_strobe[0])
        kp <= write_data[7:0];
      if (write_strobe[1])
        ki <= write_data[15:8];
    end
  end

  // SKEW SCALES
  for (genvar b = 1; b < 4; b++) begin : g_skew_scale
    logic        scale_write;
    logic        scale_clk;
    logic [15:0] scale_q;

    assign scale_write = write_fire & (write_address == AddrSkewScale + 12'(4 * (b - 1))) & (write_strobe[0] | write_strobe[1]);

    cdr_clock_gate u_gate (
      .clk         (reg_clk),
      .enable      (scale_write | reg_reset),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      if (reg_reset) begin
        scale_q <= 16'h1000;
      end else begin
        if (write_strobe[0])
          scale_q[7:0] <= write_data[7:0];
        if (write_strobe[1])
          scale_q[15:8] <= write_data[15:8];
      end
    end

    assign skew_scale[16*(b-1) +: 16] = scale_q;
  end

  // HISTORY SELECT
  assign hist_select_write = write_fire & (write_address == AddrHistSelect) & (write_strobe[0] | write_strobe[1]);

  cdr_clock_gate u_hist_select_gate (
    .clk         (reg_clk),
    .enable      (hist_select_write | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (hist_select_clk)
  );

  always_ff @(posedge hist_select_clk) begin
    if (reg_reset) begin
      hist_age_select <= '0;
      hist_band_select <= '0;
    end else begin
      if (write_strobe[0])
        hist_age_select <= write_data[7:0];
      if (write_strobe[1])
        hist_band_select <= write_data[9:8];
    end
  end

  // READ CHANNEL
  assign ar_handshake = s_axi_arvalid & s_axi_arready;
  assign read_address = s_axi_araddr;
  assign hist_start = ar_handshake & (read_address == AddrHistI) & ~core_reset;
  assign hist_done = hist_request & (hist_ack | core_reset);
  assign read_load = (ar_handshake & ~hist_start) | hist_done;
  assign rvalid_next = read_load | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      hist_request <= 1'b0;
    end else begin
      s_axi_arready <= ~rvalid_next & ~(hist_start | (hist_request & ~hist_done));
      s_axi_rvalid <= rvalid_next;
      hist_request <= hist_start | (hist_request & ~hist_done);
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_address)
      AddrControl: read_value = {23'd0, loop_freeze, 4'd0, band_enable};
      AddrWindow: read_value = {28'd0, window_log2};
      AddrLaneOffset: read_value = {28'd0, lane_offset};
      AddrToneCommit: read_value = {31'd0, commit_pending};
      AddrToneWord: read_value = {8'd0, tone_word[23:0]};
      AddrToneWord + 12'd4: read_value = {8'd0, tone_word[47:24]};
      AddrToneWord + 12'd8: read_value = {8'd0, tone_word[71:48]};
      AddrToneWord + 12'd12: read_value = {8'd0, tone_word[95:72]};
      AddrLoopGain: read_value = {16'd0, ki, kp};
      AddrSkewScale: read_value = {16'd0, skew_scale[15:0]};
      AddrSkewScale + 12'd4: read_value = {16'd0, skew_scale[31:16]};
      AddrSkewScale + 12'd8: read_value = {16'd0, skew_scale[47:32]};
      AddrStatus: read_value = {close_count, 9'd0, core_reset, commit_pending, reference_valid, band_active};
      AddrBandStatus: read_value = {15'd0, saturated[0], 7'd0, fill_count[8:0]};
      AddrBandStatus + 12'd4: read_value = {15'd0, saturated[1], 7'd0, fill_count[17:9]};
      AddrBandStatus + 12'd8: read_value = {15'd0, saturated[2], 7'd0, fill_count[26:18]};
      AddrBandStatus + 12'd12: read_value = {15'd0, saturated[3], 7'd0, fill_count[35:27]};
      AddrPhase: read_value = {16'd0, phase[15:0]};
      AddrPhase + 12'd4: read_value = {16'd0, phase[31:16]};
      AddrPhase + 12'd8: read_value = {16'd0, phase[47:32]};
      AddrPhase + 12'd12: read_value = {16'd0, phase[63:48]};
      AddrSkew: read_value = {16'd0, skew[15:0]};
      AddrSkew + 12'd4: read_value = {16'd0, skew[31:16]};
      AddrSkew + 12'd8: read_value = {16'd0, skew[47:32]};
      AddrJointPhase: read_value = {16'd0, joint_phase};
      AddrRotCode: read_value = {4'd0, rot_code};
      AddrHistSelect: read_value = {22'd0, hist_band_select, hist_age_select};
      AddrHistI: read_value = '0;
      AddrHistQ: read_value = hist_q;
      default: read_mapped = 1'b0;
    endcase
  end

  always_comb begin
    if (~read_mapped)
      read_response = RespDecerr;
    else if ((read_address == AddrHistI) & core_reset)
      read_response = RespSlverr;
    else
      read_response = RespOkay;
  end

  // READ RESPONSE
  cdr_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (read_load | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reg_reset) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RespOkay;
    end else if (hist_done) begin
      s_axi_rdata <= core_reset ? 32'd0 : hist_data[31:0];
      s_axi_rresp <= core_reset ? RespSlverr : RespOkay;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_response;
    end
  end

  // HISTORY READBACK
  // The band and age are held for the core while the request is high, so a write to HIST_SELECT in the meantime cannot change the read.
  cdr_clock_gate u_hist_request_gate (
    .clk         (reg_clk),
    .enable      (hist_start | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (hist_request_clk)
  );

  always_ff @(posedge hist_request_clk) begin
    if (reg_reset) begin
      hist_band <= '0;
      hist_age <= '0;
    end else begin
      hist_band <= hist_band_select;
      hist_age <= hist_age_select;
    end
  end

  cdr_clock_gate u_hist_q_gate (
    .clk         (reg_clk),
    .enable      (hist_done | (ar_handshake & (read_address == AddrHistI) & core_reset) | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (hist_q_clk)
  );

  always_ff @(posedge hist_q_clk) begin
    if (reg_reset | core_reset)
      hist_q <= '0;
    else
      hist_q <= hist_data[63:32];
  end

endmodule
