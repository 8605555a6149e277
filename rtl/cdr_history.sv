// History of one band: SRAM of window results, write pointer, fill count and running sums.
module cdr_history (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        window_end,        // L+4, SRAM read of the oldest word
  input  logic        window_write,      // L+5, SRAM write and sum update
  input  logic        store,
  input  logic [23:0] result_i,
  input  logic [23:0] result_q,
  input  logic        result_saturated,
  input  logic        readback_read,
  input  logic [7:0]  readback_age,
  output logic [63:0] read_data,
  output logic [31:0] sum_i,
  output logic [31:0] sum_q,
  output logic [8:0]  fill_count,
  output logic        saturated
);

  logic [7:0]  write_pointer;
  logic        full;
  logic        close_read;
  logic        close_write;
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] new_word;
  logic [31:0] oldest_i;
  logic [31:0] oldest_q;
  logic [31:0] sum_next_i;
  logic [31:0] sum_next_q;
  logic        ram_clk;
  logic        sums_clk;

  assign full = fill_count[8];
  assign new_word = {{8{result_q[23]}}, result_q, {8{result_i[23]}}, result_i};

  // SRAM ACCESS
  assign close_read = window_end & store;
  assign close_write = window_write & store;
  assign ram_enable = close_read | close_write | readback_read;
  assign ram_address = readback_read ? write_pointer - 8'd1 - readback_age : write_pointer;

  cdr_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ram_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  cdr_history_ram u_ram (
    .clk          (ram_clk),
    .chip_enable  (ram_enable),
    .write_enable (close_write),
    .address      (ram_address),
    .write_data   (new_word),
    .read_data    (read_data)
  );

  // RUNNING SUMS
  // The SRAM's read data comes late. A carry-save stage takes the three operands, with the
  // subtraction's +1 in the free low carry bit, and one prefix adder follows the read data.
  function automatic logic [63:0] save_three(
    input logic [31:0] sum,
    input logic [31:0] added,
    input logic [31:0] removed
  );
    logic [31:0] inverted;
    logic [31:0] save;
    logic [31:0] carry;
    inverted = ~removed;
    save = sum ^ added ^ inverted;
    carry = {(sum[30:0] & added[30:0]) | (sum[30:0] & inverted[30:0]) | (added[30:0] & inverted[30:0]),
             1'b1};
    return {carry, save};
  endfunction

  logic [31:0] save_i;
  logic [31:0] carry_i;
  logic [31:0] save_q;
  logic [31:0] carry_q;

  assign oldest_i = full ? read_data[31:0] : 32'd0;
  assign oldest_q = full ? read_data[63:32] : 32'd0;
  assign {carry_i, save_i} = save_three(sum_i, new_word[31:0], oldest_i);
  assign {carry_q, save_q} = save_three(sum_q, new_word[63:32], oldest_q);

  cdr_prefix_adder #(.WIDTH(32)) u_adder_i (
    .a   (save_i),
    .b   (carry_i),
    .sum (sum_next_i)
  );

  cdr_prefix_adder #(.WIDTH(32)) u_adder_q (
    .a   (save_q),
    .b   (carry_q),
    .sum (sum_next_q)
  );

  cdr_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (window_write | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (core_reset) begin
      sum_i <= '0;
      sum_q <= '0;
      write_pointer <= '0;
      fill_count <= '0;
      saturated <= 1'b0;
    end else if (store) begin
      sum_i <= sum_next_i;
      sum_q <= sum_next_q;
      write_pointer <= write_pointer + 8'd1;
      fill_count <= full ? fill_count : fill_count + 9'd1;
      saturated <= result_saturated;
    end else begin
      sum_i <= '0;
      sum_q <= '0;
      write_pointer <= '0;
      fill_count <= '0;
    end
  end

endmodule
