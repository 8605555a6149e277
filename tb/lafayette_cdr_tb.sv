module lafayette_cdr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CASE FILE FORMATS
  localparam int CONTROL_DEPTH = 4096;
  localparam int CODE_DEPTH = 16384;
  localparam int AXI_DEPTH = 2048;
  localparam int TABLE_DEPTH = 24 * 64;
  localparam int COSINE_DEPTH = 1024;
  localparam logic [31:0] MAGIC = 32'hC0DE_C0DE;
  localparam logic [31:0] LAST = 32'hFFFF_FFFF;

  localparam int F_RST_N = 0;
  localparam int F_REG_RST_N = 1;
  localparam int F_BAND_MODE = 2;
  localparam int F_BAND_THRESHOLD = 3;
  localparam int F_SYM_MODE = 4;
  localparam int F_SYM_THRESHOLD = 5;
  localparam int F_TABLE = 6;
  localparam int F_SHIFT = 10;
  localparam int F_BAND_NOISE = 14;
  localparam int F_SYM_AMPLITUDE = 15;
  localparam int F_SYM_ISI = 16;
  localparam int F_SYM_NOISE = 17;
  localparam int F_MARK = 18;
  localparam int F_BAND_SEED = 20;
  localparam int F_SYM_SEED = 21;
  localparam int F_VALID_SEED = 22;
  localparam int F_END = 30;
  localparam int F_PILOT_TONE = 32;
  localparam int F_PILOT_PHASE = 36;

  localparam int MARK_WINDOW_LATENCY = 1;
  localparam int MARK_SYMBOL_LATENCY = 2;
  localparam int MARK_POWER_FROM = 3;
  localparam int MARK_POWER_TO = 4;
  localparam int MARK_BURST_END = 5;
  localparam int MARK_RATE_FROM = 7;
  localparam int MARK_RATE_TO = 8;

  localparam int OP_READ = 1;
  localparam int OP_HIST_I = 2;
  localparam int OP_HIST_Q = 3;
  localparam int OP_WRITE = 4;
  localparam int OP_WRITE_ABANDON = 5;
  localparam int OP_READ_ABANDON = 6;

  localparam int RULE_KEEP = 1;
  localparam int RULE_FIELD = 2;
  localparam int RULE_NEAR = 3;

  localparam int HIST_LIMIT = 18;        // core cycles from the address edge to a history response
  localparam int ABANDON_LIMIT = 60;     // core cycles an abandoned transfer may wait for its reset
  localparam int ERROR_LIMIT = 40;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic         reg_clk_en;
  logic [511:0] band_sample;
  logic [3:0]   band_valid;
  logic [255:0] sym_soft;
  logic [63:0]  sym_decision;
  logic         sym_valid;
  logic [27:0]  rot_code;
  logic         rot_valid;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  lafayette_cdr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .reg_clk_en    (reg_clk_en),
    .band_sample   (band_sample),
    .band_valid    (band_valid),
    .sym_soft      (sym_soft),
    .sym_decision  (sym_decision),
    .sym_valid     (sym_valid),
    .rot_code      (rot_code),
    .rot_valid     (rot_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE DATA
  logic [71:0]  control_mem [CONTROL_DEPTH];
  logic [63:0]  code_mem [CODE_DEPTH];
  logic [255:0] axi_mem [AXI_DEPTH];
  logic [7:0]   table_mem [TABLE_DEPTH];
  logic [7:0]   cosine_mem [COSINE_DEPTH];

  string test_name;
  real   period_ns;
  int    cycle;
  int    end_cycle;
  int    errors;
  bit    loaded;

  // CLOCK
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #((real'(end_cycle) + 2000.0) * period_ns);
    $display("BENCH FAIL watchdog at cycle %0d of %0d", cycle, end_cycle);
    $finish;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // STIMULUS GENERATOR

  logic [31:0] band_rng;
  logic [31:0] sym_rng;
  logic [31:0] valid_rng;
  logic [7:0]  band_mode;
  logic [7:0]  band_threshold;
  logic [1:0]  sym_mode;
  logic [7:0]  sym_threshold;
  int          table_select [4];
  int          table_shift [4];
  logic [23:0] pilot_tone [4];
  logic [23:0] pilot_phase [4];
  logic [4:0]  band_noise;
  logic [3:0]  sym_noise;
  int          sym_amplitude;
  int          sym_isi;
  int          previous_level;
  int          control_pointer;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic int sext4(input logic [3:0] nibble);
    return nibble[3] ? int'(nibble) - 16 : int'(nibble);
  endfunction

  function automatic logic [7:0] sat8(input int value);
    if (value > 127) return 8'h7F;
    if (value < -128) return 8'h80;
    return value[7:0];
  endfunction

  // marks
  int  window_mark;
  int  symbol_mark;
  int  burst_mark;
  int  burst_last;
  int  rate_from;
  int  rate_valid;
  bit  rate_on;

  task automatic apply_control(input int field, input logic [31:0] value);
    case (field)
      F_RST_N:          rst_n = value[0];
      F_REG_RST_N:      reg_rst_n = value[0];
      F_BAND_MODE:      band_mode = value[7:0];
      F_BAND_THRESHOLD: band_threshold = value[7:0];
      F_SYM_MODE:       sym_mode = value[1:0];
      F_SYM_THRESHOLD:  sym_threshold = value[7:0];
      F_BAND_NOISE:     band_noise = value[4:0];
      F_SYM_AMPLITUDE:  sym_amplitude = int'($signed(value[7:0]));
      F_SYM_ISI:        sym_isi = int'($signed(value[7:0]));
      F_SYM_NOISE:      sym_noise = value[3:0];
      F_BAND_SEED:      band_rng = value;
      F_SYM_SEED:       sym_rng = value;
      F_VALID_SEED:     valid_rng = value;
      F_END:            end_cycle = int'(value);
      F_MARK:           mark(int'(value));
      default: begin
        if (field >= F_TABLE && field < F_TABLE + 4) begin
          table_select[field - F_TABLE] = int'(value);
        end else if (field >= F_SHIFT && field < F_SHIFT + 4) begin
          table_shift[field - F_SHIFT] = int'(value);
        end else if (field >= F_PILOT_TONE && field < F_PILOT_TONE + 4) begin
          pilot_tone[field - F_PILOT_TONE] = value[23:0];
          pilot_phase[field - F_PILOT_TONE] = '0;
        end else if (field >= F_PILOT_PHASE && field < F_PILOT_PHASE + 4) begin
          pilot_phase[field - F_PILOT_PHASE] += value[23:0];
        end else begin
          fail($sformatf("unknown control field %0d", field));
        end
      end
    endcase
  endtask

  task automatic mark(input int kind);
    case (kind)
      MARK_WINDOW_LATENCY: window_mark = cycle;
      MARK_SYMBOL_LATENCY: symbol_mark = cycle;
      MARK_BURST_END: begin
        burst_mark = cycle;
        burst_last = -1;
      end
      MARK_POWER_FROM: $display("FIGURE power_from_ns %0d", longint'($realtime));
      MARK_POWER_TO: $display("FIGURE power_to_ns %0d", longint'($realtime));
      MARK_RATE_FROM: begin
        rate_from = cycle;
        rate_valid = 0;
        rate_on = 1'b1;
      end
      MARK_RATE_TO: begin
        rate_on = 1'b0;
        // each rot_valid of the stretch carries the 32 symbols of one cycle
        $display("FIGURE symbols_per_cycle %0d", 32 * rate_valid / (cycle - rate_from));
      end
      default: ;
    endcase
  endtask

  task automatic drive_inputs();
    logic [31:0] valid_a;
    logic [31:0] valid_b;
    logic [31:0] band_word [8];
    logic [31:0] noise_word [32];
    logic [31:0] sym_word [6];
    logic [23:0] phase;
    logic [1:0]  decision;
    int          level;
    int          last_level;
    int          noise;
    int          pilot;
    int          index;
    bit          bit_valid;

    while (control_mem[control_pointer][71:40] == cycle) begin
      apply_control(int'(control_mem[control_pointer][39:32]), control_mem[control_pointer][31:0]);
      control_pointer++;
    end
    if (control_mem[control_pointer][71:40] < cycle) begin
      fail("control events out of order");
    end

    valid_rng = xorshift(valid_rng);
    valid_a = valid_rng;
    valid_rng = xorshift(valid_rng);
    valid_b = valid_rng;
    for (int i = 0; i < 8; i++) begin
      band_rng = xorshift(band_rng);
      band_word[i] = band_rng;
    end
    if (band_noise[4]) begin
      for (int i = 0; i < 32; i++) begin
        band_rng = xorshift(band_rng);
        noise_word[i] = band_rng;
      end
    end
    for (int i = 0; i < 6; i++) begin
      sym_rng = xorshift(sym_rng);
      sym_word[i] = sym_rng;
    end

    // band samples
    for (int b = 0; b < 4; b++) begin
      case (band_mode[2 * b +: 2])
        2'd1: bit_valid = 1'b1;
        2'd2: bit_valid = valid_a[8 * b +: 8] < band_threshold;
        2'd3: bit_valid = valid_a[7:0] < band_threshold;
        default: bit_valid = 1'b0;
      endcase
      band_valid[b] = bit_valid;
      for (int k = 0; k < 16; k++) begin
        noise = 0;
        if (band_noise[4]) begin
          // binomial over 16 random bits, a deviation of 2 LSB
          noise = $countones(noise_word[8 * b + k / 2][16 * (k % 2) +: 16]) - 8;
        end else if (band_noise[3]) begin
          noise = sext4(band_word[2 * b + k / 8][4 * (k % 8) +: 4]) <<< band_noise[2:0];
        end
        if (pilot_tone[b] != '0) begin
          phase = pilot_phase[b] + 24'(k) * pilot_tone[b] + 24'h00_2000;
          pilot = int'($signed(cosine_mem[phase[23:14]]));
        end else begin
          index = table_select[b] * 64 + ((16 * cycle + k + table_shift[b]) & 63);
          pilot = int'($signed(table_mem[index]));
        end
        band_sample[128 * b + 8 * k +: 8] = sat8(pilot + noise);
      end
      pilot_phase[b] += {pilot_tone[b][19:0], 4'b0000};
    end

    // symbols
    case (sym_mode)
      2'd1: sym_valid = 1'b1;
      2'd2: sym_valid = valid_b[7:0] < sym_threshold;
      default: sym_valid = 1'b0;
    endcase
    last_level = previous_level;
    for (int n = 0; n < 32; n++) begin
      decision = sym_word[n / 16][2 * (n % 16) +: 2];
      level = 2 * int'(decision) - 3;
      noise = 0;
      if (sym_noise[3]) begin
        noise = sext4(sym_word[2 + n / 8][4 * (n % 8) +: 4]) <<< sym_noise[2:0];
      end
      sym_soft[8 * n +: 8] = sat8(sym_amplitude * level + sym_isi * last_level + noise);
      sym_decision[2 * n +: 2] = decision;
      last_level = level;
    end
    previous_level = last_level;
  endtask

  // CODE CHECK

  int          code_pointer;
  int          check_from;
  logic        expected_valid;
  logic [27:0] expected_code;

  task automatic check_codes();
    while (code_pointer < CODE_DEPTH && code_mem[code_pointer][63:32] == cycle) begin
      expected_valid = code_mem[code_pointer][28];
      expected_code = code_mem[code_pointer][27:0];
      code_pointer++;
    end
    if (cycle < check_from) begin
      return;
    end
    if (rot_valid !== expected_valid || rot_code !== expected_code) begin
      fail($sformatf("rot_valid %b rot_code %07h, expected %b %07h", rot_valid, rot_code,
                     expected_valid, expected_code));
    end

    // figures measured at the pins
    if (rot_valid === 1'b1) begin
      if (window_mark >= 0 && cycle > window_mark) begin
        $display("FIGURE window_latency_cycles %0d", cycle - window_mark);
        window_mark = -1;
      end
      if (symbol_mark >= 0 && cycle > symbol_mark) begin
        $display("FIGURE symbol_latency_cycles %0d", cycle - symbol_mark);
        symbol_mark = -1;
      end
      if (burst_mark >= 0 && cycle > burst_mark) begin
        burst_last = cycle;
      end
      if (rate_on) begin
        rate_valid++;
      end
    end
    if (window_mark >= 0 && cycle > window_mark + 64) begin
      fail("no code update after the marked window close");
      window_mark = -1;
    end
    if (symbol_mark >= 0 && cycle > symbol_mark + 64) begin
      fail("no code update after the marked symbol cycle");
      symbol_mark = -1;
    end
    if (burst_mark >= 0 && cycle == burst_mark + 40) begin
      if (burst_last < 0) begin
        fail("no code update after the burst end");
      end else begin
        $display("FIGURE burst_end_latency_cycles %0d", burst_last - burst_mark);
      end
      burst_mark = -1;
    end
  endtask

  // AXI MASTER AND CHECKS

  typedef enum int {IDLE, ADDRESS, RESPONSE, WAIT_RESET} channel_state_t;

  typedef struct {
    int          cycle;
    int          kind;
    logic [3:0]  strobe;
    logic [11:0] address;
    int          lag;
    int          ready_lag;
    int          wait_edges;
    logic [1:0]  response;
    bit          follow;                 // raised as soon as the channel is free, from its cycle on
    int          rule;
    int          slot;
    logic [31:0] data;
    logic [31:0] expected [4];
  } op_t;

  function automatic op_t decode_op(input logic [255:0] word);
    op_t op;
    op.cycle = int'(word[255:224]);
    op.kind = int'(word[223:220]);
    op.strobe = word[219:216];
    op.address = word[215:204];
    op.lag = int'($signed(word[203:200]));
    op.ready_lag = int'(word[199:196]);
    op.wait_edges = int'(word[195:192]);
    op.response = word[191:190];
    op.follow = word[189];
    op.rule = int'(word[188:185]);
    op.slot = int'(word[184:181]);
    op.data = word[159:128];
    for (int i = 0; i < 4; i++) begin
      op.expected[i] = word[127 - 32 * i -: 32];
    end
    return op;
  endfunction

  function automatic bit is_read(input int kind);
    return kind == OP_READ || kind == OP_HIST_I || kind == OP_HIST_Q || kind == OP_READ_ABANDON;
  endfunction

  // register clock phase and register reset synchronizer
  logic reg_clk_en_d1;
  logic reset_stage1;
  logic reset_stage2;
  int   reg_edges;
  bit   reg_in_reset;            // outputs must be low in this register cycle
  bit   read_grace;
  bit   write_grace;

  // read channel
  channel_state_t read_state;
  op_t  read_op;
  int   read_pointer;
  int   read_accept;
  int   read_ready_count;
  bit   read_seen;
  logic [31:0] hist_q;
  bit   have_read_response;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;

  // write channel
  channel_state_t write_state;
  op_t  write_op;
  int   write_pointer;
  int   write_accept;
  int   write_ready_count;
  int   address_edge;
  int   data_edge;
  bit   address_done;
  bit   data_done;
  bit   have_write_response;
  logic [1:0] last_bresp;

  // previous samples of the outputs
  logic        previous_awready;
  logic        previous_wready;
  logic        previous_arready;
  logic        previous_bvalid;
  logic [1:0]  previous_bresp;
  logic        previous_rvalid;
  logic [31:0] previous_rdata;
  logic [1:0]  previous_rresp;

  logic [31:0] idle_rng;

  function automatic int next_op(input int from, input bit read);
    int pointer;
    pointer = from;
    while (axi_mem[pointer][255:224] != LAST && is_read(int'(axi_mem[pointer][223:220])) != read) begin
      pointer++;
    end
    return pointer;
  endfunction

  task automatic abandon_transfers();
    if (read_state != IDLE) begin
      if (read_op.kind != OP_READ_ABANDON) begin
        fail($sformatf("register reset met a read of %03h", read_op.address));
      end
      read_state = IDLE;
      read_pointer = next_op(read_pointer + 1, 1'b1);
    end
    if (write_state != IDLE) begin
      if (write_op.kind != OP_WRITE_ABANDON) begin
        fail($sformatf("register reset met a write of %03h", write_op.address));
      end
      write_state = IDLE;
      write_pointer = next_op(write_pointer + 1, 1'b0);
    end
    address_done = 1'b0;
    data_done = 1'b0;
    have_read_response = 1'b0;
    have_write_response = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  function automatic bit read_matches(input logic [31:0] data);
    if (read_op.kind == OP_HIST_I) begin
      return data == read_op.expected[0] || data == read_op.expected[2];
    end
    if (read_op.kind == OP_HIST_Q) begin
      return data == hist_q;
    end
    return data == read_op.expected[0];
  endfunction

  // READ RULES

  logic [31:0] kept [16];
  bit          kept_valid [16];

  // Rules state what the specification requires of a read, so they hold apart from the model's values.
  task automatic check_rule(input logic [31:0] data);
    logic [15:0] difference;
    int          distance;

    case (read_op.rule)
      RULE_KEEP: begin
        kept[read_op.slot] = data;
        kept_valid[read_op.slot] = 1'b1;
      end
      RULE_FIELD: begin
        if ((data & read_op.data) !== read_op.expected[1]) begin
          fail($sformatf("read of %03h: %08h under mask %08h, required %08h", read_op.address, data,
                         read_op.data, read_op.expected[1]));
        end
      end
      RULE_NEAR: begin
        difference = data[15:0] - kept[read_op.slot][15:0];
        distance = int'($signed(difference));
        $display("read of %03h: %0d, %0d from kept %0d", read_op.address, int'($signed(data[15:0])),
                 distance, int'($signed(kept[read_op.slot][15:0])));
        if (!kept_valid[read_op.slot]) begin
          fail($sformatf("read of %03h compared with slot %0d, which holds no value", read_op.address,
                         read_op.slot));
        end else if (distance > int'(read_op.data) || distance < -int'(read_op.data)) begin
          fail($sformatf("read of %03h: %0d is %0d from the kept %0d, beyond %0d", read_op.address,
                         int'($signed(data[15:0])), distance, int'($signed(kept[read_op.slot][15:0])),
                         read_op.data));
        end
      end
      default: ;
    endcase
  endtask

  // handshakes at a register clock edge, from the outputs sampled before it
  task automatic register_edge();
    int edge_cycle;
    bit seen_now;
    bit seen_next;

    edge_cycle = cycle - 1;
    reg_edges++;
    seen_now = !reset_stage2;
    seen_next = !reset_stage1;
    reset_stage2 = reset_stage1;
    reset_stage1 = reg_rst_n;
    if (seen_now) begin
      abandon_transfers();
      reg_in_reset = seen_next;
      if (!seen_next) begin
        read_grace = 1'b1;
        write_grace = 1'b1;
      end
      return;
    end
    reg_in_reset = 1'b0;

    // read address
    if (read_state == ADDRESS && s_axi_arvalid && previous_arready) begin
      if (edge_cycle < read_op.cycle || edge_cycle > read_op.cycle + 2 * read_op.wait_edges) begin
        fail($sformatf("read of %03h accepted at cycle %0d, scheduled %0d", read_op.address, edge_cycle,
                       read_op.cycle));
      end
      read_state = read_op.kind == OP_READ_ABANDON ? WAIT_RESET : RESPONSE;
      read_accept = edge_cycle;
      read_ready_count = read_op.ready_lag;
      read_seen = 1'b0;
      read_grace = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = read_op.kind != OP_READ_ABANDON && read_ready_count == 0;
    end else if (read_state == ADDRESS && s_axi_arvalid
                 && edge_cycle >= read_op.cycle + 2 * read_op.wait_edges) begin
      fail($sformatf("read of %03h not accepted by cycle %0d", read_op.address, edge_cycle));
      read_state = RESPONSE;
      read_accept = edge_cycle;
      s_axi_arvalid = 1'b0;
    end

    // read response
    if (read_state == RESPONSE && edge_cycle > read_accept && s_axi_rready && previous_rvalid) begin
      if (previous_rresp !== read_op.response || !read_matches(previous_rdata)) begin
        fail($sformatf("read of %03h at the handshake: rresp %0d rdata %08h", read_op.address,
                       previous_rresp, previous_rdata));
      end
      if (read_op.kind == OP_HIST_I) begin
        hist_q = previous_rdata == read_op.expected[0] ? read_op.expected[1] : read_op.expected[3];
      end
      if (read_op.kind == OP_READ) begin
        check_rule(previous_rdata);
      end
      have_read_response = 1'b1;
      last_rdata = previous_rdata;
      last_rresp = previous_rresp;
      read_state = IDLE;
      read_pointer = next_op(read_pointer + 1, 1'b1);
    end
    if (read_state == RESPONSE && edge_cycle > read_accept && read_ready_count > 0) begin
      read_ready_count--;
      s_axi_rready = read_ready_count == 0;
    end
    if (read_state == IDLE) begin
      s_axi_rready = 1'b0;
    end

    // write address and data
    if (write_state == ADDRESS) begin
      if (s_axi_awvalid && previous_awready) begin
        if (edge_cycle < address_edge || edge_cycle > address_edge + 2 * write_op.wait_edges) begin
          fail($sformatf("write address %03h accepted at cycle %0d, scheduled %0d", write_op.address,
                         edge_cycle, address_edge));
        end
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end else if (s_axi_awvalid && edge_cycle >= address_edge + 2 * write_op.wait_edges) begin
        fail($sformatf("write address %03h not accepted by cycle %0d", write_op.address, edge_cycle));
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && previous_wready) begin
        if (edge_cycle < data_edge || edge_cycle > data_edge + 2 * write_op.wait_edges) begin
          fail($sformatf("write data of %03h accepted at cycle %0d, scheduled %0d", write_op.address,
                         edge_cycle, data_edge));
        end
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end else if (s_axi_wvalid && edge_cycle >= data_edge + 2 * write_op.wait_edges) begin
        fail($sformatf("write data of %03h not accepted by cycle %0d", write_op.address, edge_cycle));
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (address_done || data_done) begin
        write_grace = 1'b0;
      end
      if (write_op.kind == OP_WRITE_ABANDON && address_done) begin
        write_state = WAIT_RESET;
        write_accept = edge_cycle;
      end else if (address_done && data_done) begin
        write_state = RESPONSE;
        write_accept = edge_cycle;
        write_ready_count = write_op.ready_lag;
        s_axi_bready = write_ready_count == 0;
      end
    end

    // write response
    if (write_state == RESPONSE && edge_cycle > write_accept && s_axi_bready && previous_bvalid) begin
      if (previous_bresp !== write_op.response) begin
        fail($sformatf("write of %03h: bresp %0d, expected %0d", write_op.address, previous_bresp,
                       write_op.response));
      end
      have_write_response = 1'b1;
      last_bresp = previous_bresp;
      address_done = 1'b0;
      data_done = 1'b0;
      write_state = IDLE;
      write_pointer = next_op(write_pointer + 1, 1'b0);
    end
    if (write_state == RESPONSE && edge_cycle > write_accept && write_ready_count > 0) begin
      write_ready_count--;
      s_axi_bready = write_ready_count == 0;
    end
    if (write_state != RESPONSE) begin
      s_axi_bready = 1'b0;
    end
  endtask

  // new requests, raised right after the register edge that precedes their slot
  task automatic start_transfers();
    op_t op;
    int  first_edge;

    if (read_state == IDLE && axi_mem[read_pointer][255:224] != LAST) begin
      op = decode_op(axi_mem[read_pointer]);
      if (cycle == op.cycle - 1 || (op.follow && cycle > op.cycle - 1)) begin
        read_op = op;
        read_state = ADDRESS;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = op.address;
      end else if (cycle > op.cycle - 1) begin
        fail($sformatf("read of %03h missed its slot at cycle %0d", op.address, op.cycle));
        read_pointer = next_op(read_pointer + 1, 1'b1);
      end
    end
    if (read_state == IDLE) begin
      idle_rng = xorshift(idle_rng);
      s_axi_araddr = idle_rng[11:0];
    end

    if (write_state == IDLE && axi_mem[write_pointer][255:224] != LAST) begin
      op = decode_op(axi_mem[write_pointer]);
      address_edge = op.cycle - (op.lag > 0 ? 2 * op.lag : 0);
      data_edge = op.cycle - (op.lag < 0 ? -2 * op.lag : 0);
      first_edge = address_edge < data_edge ? address_edge : data_edge;
      if (cycle == first_edge - 1) begin
        write_op = op;
        write_state = ADDRESS;
        address_done = 1'b0;
        data_done = 1'b0;
      end else if (cycle > first_edge - 1) begin
        fail($sformatf("write of %03h missed its slot at cycle %0d", op.address, op.cycle));
        write_pointer = next_op(write_pointer + 1, 1'b0);
      end
    end
    if (write_state == ADDRESS) begin
      if (!address_done && cycle >= address_edge - 1 && !s_axi_awvalid) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = write_op.address;
      end
      if (!data_done && cycle >= data_edge - 1 && !s_axi_wvalid && write_op.kind == OP_WRITE) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = write_op.data;
        s_axi_wstrb = write_op.strobe;
      end
    end
    if (!s_axi_awvalid) begin
      idle_rng = xorshift(idle_rng);
      s_axi_awaddr = idle_rng[11:0];
    end
    if (!s_axi_wvalid) begin
      idle_rng = xorshift(idle_rng);
      s_axi_wdata = idle_rng;
      s_axi_wstrb = idle_rng[3:0];
    end
  endtask

  // outputs of the register port in this cycle
  task automatic check_register_port(input bit reg_edge_now);
    bit read_open;
    bit write_open;

    if (reg_edges < 3) begin
      return;
    end
    if (!reg_edge_now) begin
      if (s_axi_awready !== previous_awready || s_axi_wready !== previous_wready
          || s_axi_arready !== previous_arready || s_axi_bvalid !== previous_bvalid
          || s_axi_bresp !== previous_bresp || s_axi_rvalid !== previous_rvalid
          || s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp) begin
        fail("register port output changed between register clock edges");
      end
    end
    if (reg_in_reset) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail("READY or VALID high while the register reset is asserted");
      end
      return;
    end

    // read channel
    read_open = read_state == RESPONSE || read_state == WAIT_RESET;
    if (!read_grace && s_axi_arready !== !read_open) begin
      fail($sformatf("arready %b with a read %s", s_axi_arready, read_open ? "open" : "not open"));
    end
    if (!read_open) begin
      if (s_axi_rvalid !== 1'b0) begin
        fail("rvalid high with no read open");
      end
    end else if (read_op.kind == OP_HIST_I && !read_seen) begin
      if (s_axi_rvalid === 1'b1) begin
        read_seen = 1'b1;
      end else if (cycle > read_accept + HIST_LIMIT) begin
        fail($sformatf("no history response %0d cycles after the address", HIST_LIMIT));
        read_seen = 1'b1;
      end
    end else begin
      read_seen = 1'b1;
    end
    if (read_open && read_seen) begin
      if (s_axi_rvalid !== 1'b1) begin
        fail($sformatf("rvalid low for the read of %03h accepted at cycle %0d", read_op.address,
                       read_accept));
      end else if (s_axi_rresp !== read_op.response || !read_matches(s_axi_rdata)) begin
        fail($sformatf("read of %03h: rresp %0d rdata %08h, expected %0d %08h (or %08h)", read_op.address,
                       s_axi_rresp, s_axi_rdata, read_op.response,
                       read_op.kind == OP_HIST_Q ? hist_q : read_op.expected[0], read_op.expected[2]));
      end
    end
    if (s_axi_rvalid === 1'b0 && have_read_response) begin
      if (s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp) begin
        fail("rdata or rresp changed while rvalid is low");
      end
    end

    // write channel
    write_open = write_state == RESPONSE;
    if (!write_grace) begin
      if (s_axi_awready !== !(address_done || write_open)) begin
        fail($sformatf("awready %b with the write address %s", s_axi_awready,
                       address_done ? "held" : "not held"));
      end
      if (s_axi_wready !== !(data_done || write_open)) begin
        fail($sformatf("wready %b with the write data %s", s_axi_wready, data_done ? "held" : "not held"));
      end
    end
    if (!write_open) begin
      if (s_axi_bvalid !== 1'b0) begin
        fail("bvalid high with no write open");
      end
    end else if (s_axi_bvalid !== 1'b1) begin
      fail($sformatf("bvalid low for the write of %03h accepted at cycle %0d", write_op.address,
                     write_accept));
    end else if (s_axi_bresp !== write_op.response) begin
      fail($sformatf("write of %03h: bresp %0d, expected %0d", write_op.address, s_axi_bresp,
                     write_op.response));
    end
    if (s_axi_bvalid === 1'b0 && have_write_response && s_axi_bresp !== last_bresp) begin
      fail("bresp changed while bvalid is low");
    end

    // abandoned transfers wait for the register reset
    if (read_state == WAIT_RESET && cycle > read_accept + ABANDON_LIMIT) begin
      fail("no register reset for an abandoned read");
      read_state = IDLE;
    end
    if (write_state == WAIT_RESET && cycle > write_accept + ABANDON_LIMIT) begin
      fail("no register reset for an abandoned write");
      write_state = IDLE;
    end
  endtask

  // MAIN

  // every scheduled transfer and expected output was met
  task automatic final_checks();
    if (axi_mem[read_pointer][255:224] != LAST || axi_mem[write_pointer][255:224] != LAST) begin
      fail("register transfers left over at the end");
    end
    if (read_state != IDLE || write_state != IDLE) begin
      fail("a register transfer is still open at the end");
    end
    if (code_mem[code_pointer][63:32] != LAST) begin
      fail($sformatf("expected code events left over at the end, from cycle %0d",
                     code_mem[code_pointer][63:32]));
    end
    if (window_mark >= 0 || symbol_mark >= 0 || burst_mark >= 0) begin
      fail("a latency mark was not resolved");
    end
  endtask

  task automatic load_cases();
    string prefix;
    for (int i = 0; i < CONTROL_DEPTH; i++) control_mem[i] = '1;
    for (int i = 0; i < CODE_DEPTH; i++) code_mem[i] = '1;
    for (int i = 0; i < AXI_DEPTH; i++) axi_mem[i] = '1;
    for (int i = 0; i < TABLE_DEPTH; i++) table_mem[i] = '0;
    for (int i = 0; i < COSINE_DEPTH; i++) cosine_mem[i] = '0;
    control_mem[0] = '0;
    code_mem[0] = '0;
    axi_mem[0] = '0;
    prefix = {"tests/cases/", test_name};
    $readmemh({prefix, "_control.mem"}, control_mem);
    $readmemh({prefix, "_codes.mem"}, code_mem);
    $readmemh({prefix, "_axi.mem"}, axi_mem);
    $readmemh("tests/cases/pilot_tables.mem", table_mem);
    $readmemh("tests/cases/pilot_cosine.mem", cosine_mem);
    if (control_mem[0][71:40] != MAGIC || code_mem[0][63:32] != MAGIC || axi_mem[0][255:224] != MAGIC) begin
      $display("BENCH FAIL case files of %s missing or unreadable", test_name);
      $finish;
    end
    end_cycle = -1;
    for (int i = 1; i < CONTROL_DEPTH && control_mem[i][71:40] != LAST; i++) begin
      if (int'(control_mem[i][39:32]) == F_END) end_cycle = int'(control_mem[i][31:0]);
    end
    if (end_cycle < 0) begin
      $display("BENCH FAIL case %s has no end", test_name);
      $finish;
    end
    check_from = int'(code_mem[0][31:0]);
  endtask

  initial begin
    bit reg_edge_now;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    load_cases();

    errors = 0;
    cycle = 0;
    control_pointer = 1;
    code_pointer = 1;
    read_pointer = next_op(1, 1'b1);
    write_pointer = next_op(1, 1'b0);
    expected_valid = 1'b0;
    expected_code = '0;
    band_mode = '0;
    band_threshold = '0;
    sym_mode = '0;
    sym_threshold = '0;
    band_noise = '0;
    sym_noise = '0;
    sym_amplitude = 0;
    sym_isi = 0;
    previous_level = 0;
    for (int b = 0; b < 4; b++) begin
      table_select[b] = 0;
      table_shift[b] = 0;
      pilot_tone[b] = '0;
      pilot_phase[b] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      kept[i] = '0;
      kept_valid[i] = 1'b0;
    end
    window_mark = -1;
    symbol_mark = -1;
    burst_mark = -1;
    rate_on = 1'b0;
    idle_rng = 32'h1357_9BDF;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_clk_en = 1'b0;
    reg_clk_en_d1 = 1'b0;
    reset_stage1 = 1'b0;
    reset_stage2 = 1'b0;
    reg_edges = 0;
    reg_in_reset = 1'b1;
    read_grace = 1'b1;
    write_grace = 1'b1;
    read_state = IDLE;
    write_state = IDLE;
    address_done = 1'b0;
    data_done = 1'b0;
    have_read_response = 1'b0;
    have_write_response = 1'b0;
    hist_q = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    drive_inputs();
    loaded = 1'b1;

    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      cycle++;

      // the register clock passes this edge when reg_clk_en was high two cycles ago
      reg_edge_now = reg_clk_en_d1;
      if (reg_edge_now) begin
        register_edge();
      end

      check_codes();
      check_register_port(reg_edge_now);
      previous_awready = s_axi_awready;
      previous_wready = s_axi_wready;
      previous_arready = s_axi_arready;
      previous_bvalid = s_axi_bvalid;
      previous_bresp = s_axi_bresp;
      previous_rvalid = s_axi_rvalid;
      previous_rdata = s_axi_rdata;
      previous_rresp = s_axi_rresp;

      if (cycle == end_cycle) begin
        final_checks();
        break;
      end

      if (reg_edge_now && !reg_in_reset) begin
        start_transfers();
      end
      reg_clk_en_d1 = reg_clk_en;
      reg_clk_en = cycle[0];
      if (reg_clk_en && reg_clk_en_d1) begin
        fail("reg_clk_en high in two consecutive cycles");
      end
      drive_inputs();
      if (errors > ERROR_LIMIT) begin
        break;
      end
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test=%s", errors, test_name);
    end
    $finish;
  end

endmodule
