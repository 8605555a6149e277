// Core side of the history readback, served between window close accesses.
module cdr_history_readback (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         request,        // register domain level, band and age held with it
  input  logic [1:0]   band,
  input  logic [7:0]   age,
  input  logic         close_busy,     // SRAM cycles of a window close
  input  logic [35:0]  fill_count,     // band b at [9b +: 9]
  input  logic [255:0] read_data,      // band b at [64b +: 64]
  output logic [3:0]   read_strobe,
  output logic         ack,
  output logic [63:0]  data
);

  logic       start;
  logic       stored;
  logic       reading_q;
  logic       data_clk;

  // ACCESS DECISION
  // The age is checked against the fill count of the same cycle as the SRAM read, because a close can clear the history between the request and the read.
  assign start = request & ~ack & ~reading_q & ~close_busy;
  assign stored = {1'b0, age} < fill_count[9*band +: 9];

  always_comb begin
    read_strobe = '0;
    read_strobe[band] = start & stored;
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reading_q <= 1'b0;
      ack <= 1'b0;
    end else begin
      reading_q <= start & stored;
      if ((start & ~stored) | reading_q)
        ack <= 1'b1;
      else if (~request)
        ack <= 1'b0;
    end
  end

  // READ DATA
  cdr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((start & ~stored) | reading_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (core_reset | ~reading_q)
      data <= '0;
    else
      data <= read_data[64*band +: 64];
  end

endmodule
