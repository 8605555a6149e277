module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import clock_gate_check::*;

  localparam real PERIOD_NS = 5.0;         // shift mode, 200 MHz
  localparam int STIMULUS_DEPTH = 16384;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         reg_clk_en = 1'b0;
  logic [511:0] band_sample = '0;
  logic [3:0]   band_valid = '0;
  logic [255:0] sym_soft = '0;
  logic [63:0]  sym_decision = '0;
  logic         sym_valid = 1'b0;
  logic [27:0]  rot_code;
  logic         rot_valid;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         scan_en = 1'b1;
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
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // scan_in changes and scan_out is recorded while clk is low, so line n of the trace holds
  // scan_out after n + 1 rising edges.
  logic [7:0] stimulus [STIMULUS_DEPTH];
  string stimulus_path;
  string trace_path;
  int cycles;
  int trace;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL: scan shift testbench needs +stimulus, +trace and +cycles");
      $finish;
    end
    if (cycles > STIMULUS_DEPTH) begin
      $display("FAIL: %0d shift cycles, more than the testbench holds", cycles);
      $finish;
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);
    trace = $fopen(trace_path, "w");

    #(PERIOD_NS);
    arm();
    for (int n = 0; n < cycles; n++) begin
      scan_in = stimulus[n];
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
      #(PERIOD_NS / 100.0);
      $fdisplay(trace, "%b", scan_out);
    end
    $fclose(trace);
    $display("scan shift: %0d cycles, %0d clock gate openings on an unknown enable", cycles, unknown_openings);
    $finish;
  end

endmodule
