module startup_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import clock_gate_check::*;

  localparam real PERIOD_NS = 0.941;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 2400;      // two idle windows of 1,024 cycles and their drain
  localparam int RESPONSE_LIMIT = 64;      // core cycles for one register transfer
  localparam int LATE_READ_CYCLE = CHECK_CYCLES - 100;

  localparam logic [11:0] ADDR_LOOP_GAIN = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_HIST_I = 12'h094;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_clk_en = 1'b0;
  logic [511:0] band_sample = '0;
  logic [3:0]   band_valid = '0;
  logic [255:0] sym_soft = '0;
  logic [63:0]  sym_decision = '0;
  logic         sym_valid = 1'b0;
  logic [27:0]  rot_code;
  logic         rot_valid;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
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

  // CLOCK
  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  // UNKNOWN OUTPUTS
  int  cycle;
  int  unknown_outputs;
  int  failures;
  bit  reported [10];

  function automatic void expect_known(input int index, input string name, input logic [31:0] value);
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      unknown_outputs++;
      $display("FAIL: %s unknown %0d cycles after reset release", name, cycle);
    end
  endfunction

  task automatic check_outputs();
    expect_known(0, "rot_valid", rot_valid);
    expect_known(1, "rot_code", rot_code);
    expect_known(2, "s_axi_awready", s_axi_awready);
    expect_known(3, "s_axi_wready", s_axi_wready);
    expect_known(4, "s_axi_arready", s_axi_arready);
    expect_known(5, "s_axi_bvalid", s_axi_bvalid);
    expect_known(6, "s_axi_rvalid", s_axi_rvalid);
    expect_known(7, "scan_out", scan_out);
    if (s_axi_bvalid === 1'b1)
      expect_known(8, "s_axi_bresp", s_axi_bresp);
    if (s_axi_rvalid === 1'b1)
      expect_known(9, "s_axi_rresp", s_axi_rresp);
  endtask

  // REGISTER PORT MASTER
  // One transfer runs at a time: a write of LOOP_GAIN with its reset value, reads of STATUS and
  // HIST_I, and near the end a second STATUS read, which must count the idle window closes.
  typedef enum {WAIT_READY, WRITE, READ, WAIT_LATE_READ, DONE} master_state_t;

  master_state_t state = WAIT_READY;
  int   reads;
  int   transfer_cycles;
  logic awready_before;
  logic wready_before;
  logic arready_before;

  task automatic report_response(input string transfer, input logic [1:0] response);
    $display("%s answered with response %b after %0d cycles", transfer, response, transfer_cycles);
  endtask

  task automatic start_read(input logic [11:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    state = READ;
    transfer_cycles = 0;
  endtask

  task automatic finish_read();
    reads++;
    case (reads)
      1: begin
        report_response("STATUS read", s_axi_rresp);
        $display("STATUS reads %h", s_axi_rdata);
        if ($isunknown(s_axi_rdata) || s_axi_rdata[6]) begin
          $display("FAIL: STATUS reads %h after reset, not a core out of reset", s_axi_rdata);
          failures++;
        end
        start_read(ADDR_HIST_I);
      end
      2: begin
        report_response("HIST_I read", s_axi_rresp);
        state = WAIT_LATE_READ;
      end
      default: begin
        report_response("late STATUS read", s_axi_rresp);
        $display("STATUS reads %h", s_axi_rdata);
        if ($isunknown(s_axi_rdata) || s_axi_rdata[31:16] < 16'd2) begin
          $display("FAIL: STATUS reads %h, not two window closes", s_axi_rdata);
          failures++;
        end
        state = DONE;
      end
    endcase
  endtask

  task automatic register_edge();
    case (state)
      WAIT_READY: begin
        if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
          s_axi_awaddr = ADDR_LOOP_GAIN;
          s_axi_wdata = 32'h0000_0110;
          s_axi_wstrb = 4'b0011;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          state = WRITE;
          transfer_cycles = 0;
        end
      end
      WRITE: begin
        if (s_axi_awvalid && awready_before === 1'b1)
          s_axi_awvalid = 1'b0;
        if (s_axi_wvalid && wready_before === 1'b1)
          s_axi_wvalid = 1'b0;
        if (!s_axi_awvalid && !s_axi_wvalid && s_axi_bvalid === 1'b1) begin
          report_response("LOOP_GAIN write", s_axi_bresp);
          start_read(ADDR_STATUS);
        end
      end
      READ: begin
        if (s_axi_arvalid && arready_before === 1'b1)
          s_axi_arvalid = 1'b0;
        if (!s_axi_arvalid && s_axi_rvalid === 1'b1)
          finish_read();
      end
      WAIT_LATE_READ: begin
        if (cycle >= LATE_READ_CYCLE)
          start_read(ADDR_STATUS);
      end
      default: ;
    endcase
  endtask

  // SEQUENCE
  bit released;
  bit register_clock_edge;
  bit enable_sampled;

  initial begin
    released = 1'b0;
    enable_sampled = 1'b0;
    cycle = -RESET_CYCLES;
    while (cycle < CHECK_CYCLES) begin
      @(posedge clk);
      register_clock_edge = enable_sampled;
      enable_sampled = reg_clk_en;
      #(PERIOD_NS / 4.0);
      cycle++;

      if (released) begin
        check_outputs();
        if (register_clock_edge)
          register_edge();
        if (state == WRITE || state == READ)
          transfer_cycles++;
        if (state != DONE && transfer_cycles > RESPONSE_LIMIT) begin
          $display("FAIL: register transfer in state %s had no answer within %0d cycles", state.name(), RESPONSE_LIMIT);
          failures++;
          state = DONE;
        end
        awready_before = s_axi_awready;
        wready_before = s_axi_wready;
        arready_before = s_axi_arready;
      end

      // Both resets are released together, a quarter period after a core edge.
      if (cycle == 0) begin
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        released = 1'b1;
        arm();
      end

      reg_clk_en = ~reg_clk_en;
    end

    if (state != DONE) begin
      $display("FAIL: register transfers did not finish, master in state %s", state.name());
      failures++;
    end
    failures += unknown_outputs + unknown_openings;
    if (failures == 0)
      $display("PASS: start-up, no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    else
      $display("FAIL: start-up, %0d failures after reset", failures);
    $finish;
  end

endmodule
