// ----------------------------------------------------------------------------
// run_expand.sv    run sums times powers of y, aligned to lanes
// ----------------------------------------------------------------------------

module run_expand
  import centroider_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    load,
  input  run_t                    run,
  input  logic [9:0]              y,

  output logic [STRIPS-1:0][63:0] operand
);

  // A run takes three steps after its load: products of y (first), products
  // of those (second) and the e terms (third). Loads come at most every
  // second cycle, so the first and third steps of neighbouring runs share a
  // cycle and the second step always falls in the other one. Each multiplier
  // serves one job of the second step and one of the first or third, with
  // its operands chosen by second_valid. Sums kept modulo 2^k only need
  // their factors modulo 2^k, so products are truncated to the field width.

  // ==========================================================================
  // Run register
  // ==========================================================================

  logic       first_valid;
  logic       second_valid;
  logic       third_valid;
  logic [9:0] row;
  run_t       sums;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
      row          <= '0;
      sums         <= '0;
    end else begin
      first_valid  <= load;
      second_valid <= first_valid;
      third_valid  <= second_valid;
      if (load) begin
        row  <= y;
        sums <= run;
      end
    end
  end

  // ==========================================================================
  // Product and sum
  // ==========================================================================

  // Kogge-Stone carries, written out because a plain add of these sums
  // maps to a ripple chain that misses the cycle
  function automatic logic [35:0] prefix_add(input logic [35:0] a, input logic [35:0] b);
    logic [35:0] generate_bits;
    logic [35:0] propagate_bits;
    logic [35:0] group_generate;
    logic [35:0] group_propagate;
    group_generate  = a & b;
    group_propagate = a ^ b;
    propagate_bits  = a ^ b;
    for (int span = 1; span < 36; span = span * 2) begin
      generate_bits = group_generate;
      for (int i = 35; i >= span; i--) begin
        group_generate[i]  = generate_bits[i] | (group_propagate[i] & generate_bits[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    return propagate_bits ^ {group_generate[34:0], 1'b0};
  endfunction

  // wide * narrow + addend, modulo 2^36, with size the used width of
  // narrow. The partial products are reduced by rows of full adders before
  // the one carry-propagate add, because the default mapping of a multiply
  // chains one adder per row. Unused high bits fold away at each call.
  localparam int unsigned ROWS = 21;

  function automatic logic [35:0] multiply_add(input logic [35:0] wide,
                                               input logic [19:0] narrow,
                                               input logic [35:0] addend,
                                               input int          size);
    logic [35:0] rows [ROWS];
    logic [35:0] reduced [ROWS];
    int          count;
    int          groups;
    int          rest;
    for (int i = 0; i < ROWS; i++) begin
      rows[i] = 36'd0;
    end
    for (int i = 0; i < 20; i++) begin
      if (i < size) begin
        rows[i] = narrow[i] ? (wide << i) : 36'd0;
      end
    end
    rows[size] = addend;
    count = size + 1;
    while (count > 2) begin
      groups = count / 3;
      rest   = count % 3;
      for (int i = 0; i < ROWS; i++) begin
        reduced[i] = 36'd0;
      end
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < groups) begin
          reduced[2*g]     = rows[3*g] ^ rows[3*g + 1] ^ rows[3*g + 2];
          reduced[2*g + 1] = ((rows[3*g] & rows[3*g + 1]) |
                              (rows[3*g] & rows[3*g + 2]) |
                              (rows[3*g + 1] & rows[3*g + 2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < rest) begin
          reduced[2*groups + r] = rows[3*groups + r];
        end
      end
      count = 2*groups + rest;
      for (int i = 0; i < ROWS; i++) begin
        rows[i] = reduced[i];
      end
    end
    return prefix_add(rows[0], rows[1]);
  endfunction

  // ==========================================================================
  // Shared multipliers
  // ==========================================================================

  logic [19:0] y_square;
  logic [20:0] y_e;
  logic [29:0] y_sx;
  logic [31:0] y_sl;
  logic [34:0] y_sxx;
  logic [29:0] y_cube;
  logic [35:0] y_fourth;
  logic [10:0] e_held;

  logic [35:0] square_or_sw;
  logic [35:0] e_or_ye;
  logic [35:0] sx_or_sxr2;
  logic [35:0] sl_or_sr2l;
  logic [35:0] sxx_or_sr4;
  logic [35:0] cube_or_syr2;
  logic [35:0] y_fourth_next;
  logic [35:0] sr4;

  // First step (y times run sums) or second step (y times first products,
  // plus the run sum that completes the field)
  assign square_or_sw = multiply_add(second_valid ? 36'(sums.sw) : 36'(row), 20'(row), 36'd0, 10);
  assign e_or_ye      = multiply_add(second_valid ? 36'(y_e) : 36'(sums.e), 20'(row), 36'd0, 10);
  assign sx_or_sxr2   = multiply_add(second_valid ? 36'(y_sx) : 36'(sums.sx), 20'(row),
                                     second_valid ? 36'(sums.sxxx) : 36'd0, 10);
  assign sl_or_sr2l   = multiply_add(second_valid ? 36'(y_sl) : 36'(sums.sl), 20'(row),
                                     second_valid ? 36'(sums.sxxl) : 36'd0, 10);
  assign sxx_or_sr4   = multiply_add(second_valid ? {y_sxx, 1'b0} : 36'(sums.sxx), 20'(row),
                                     second_valid ? sums.sxxxx : 36'd0, 10);

  // Second step (y cubed) or third step (y sxx plus e times y cubed)
  assign cube_or_syr2 = multiply_add(second_valid ? 36'(y_square) : 36'(y_cube),
                                     second_valid ? 20'(row) : 20'(e_held),
                                     second_valid ? 36'd0 : 36'(y_sxx), 11);

  // Unshared: y to the fourth, then e times it
  assign y_fourth_next = multiply_add(36'(y_square), y_square, 36'd0, 20);
  assign sr4           = multiply_add(y_fourth, 20'(e_held), operand[L_SR4][B_SR4 +: W_SR4], 11);

  // ==========================================================================
  // First step
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_square <= '0;
      y_e      <= '0;
      y_sx     <= '0;
      y_sl     <= '0;
      y_sxx    <= '0;
      e_held   <= '0;
    end else if (first_valid) begin
      y_square <= 20'(square_or_sw);
      y_e      <= 21'(e_or_ye);
      y_sx     <= 30'(sx_or_sxr2);
      y_sl     <= 32'(sl_or_sr2l);
      y_sxx    <= 35'(sxx_or_sr4);
      e_held   <= sums.e;
    end
  end

  // ==========================================================================
  // Second and third steps
  // ==========================================================================

  logic [9:0] e_clamped;

  assign e_clamped = sums.e[10] ? 10'h3FF : sums.e[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_cube   <= '0;
      y_fourth <= '0;
    end else if (second_valid) begin
      y_cube   <= 30'(cube_or_syr2);
      y_fourth <= y_fourth_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else if (second_valid) begin
      operand[L_SWX][B_SWX +: W_SWX]    <= W_SWX'(sums.swx);
      operand[L_SX][B_SX +: W_SX]       <= W_SX'(sums.sx);
      operand[L_FLAG][B_FLAG + F_EOVF]  <= sums.e[10];
      operand[L_SWY][B_SWY +: W_SWY]    <= W_SWY'(square_or_sw);
      operand[L_SY][B_SY +: W_SY]       <= W_SY'(y_e);
      operand[L_SXR2][B_SXR2 +: W_SXR2] <= W_SXR2'(sx_or_sxr2);
      operand[L_SW][B_SW +: W_SW]       <= W_SW'(sums.sw);
      operand[L_SXX][B_SXX +: W_SXX]    <= W_SXX'(sums.sxx);
      operand[L_SXL][B_SXL +: W_SXL]    <= W_SXL'(sums.sxl);
      operand[L_SYL][B_SYL +: W_SYL]    <= W_SYL'(y_sl);
      operand[L_SXY][B_SXY +: W_SXY]    <= W_SXY'(y_sx);
      operand[L_SYY][B_SYY +: W_SYY]    <= W_SYY'(e_or_ye);
      operand[L_SR4][B_SR4 +: W_SR4]    <= W_SR4'(sxx_or_sr4);
      operand[L_SL][B_SL +: W_SL]       <= W_SL'(sums.sl);
      operand[L_SR2L][B_SR2L +: W_SR2L] <= W_SR2L'(sl_or_sr2l);
      operand[L_N][B_N +: W_N]          <= W_N'(sums.n);
      operand[L_SAT][B_SAT +: W_SAT]    <= W_SAT'(sums.sat);
      operand[L_E][B_E +: W_E]          <= e_clamped;
      operand[L_XMIN][B_XMIN +: W_XMIN] <= sums.x_start;
      operand[L_XMAX][B_XMAX +: W_XMAX] <= sums.x_end;
      operand[L_YMIN][B_YMIN +: W_YMIN] <= row;
      operand[L_YMAX][B_YMAX +: W_YMAX] <= row;
    end else if (third_valid) begin
      operand[L_SYR2][B_SYR2 +: W_SYR2] <= W_SYR2'(cube_or_syr2);
      operand[L_SR4][B_SR4 +: W_SR4]    <= W_SR4'(sr4);
    end
  end

endmodule
