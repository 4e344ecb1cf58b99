// ----------------------------------------------------------------------------
// acc_lane.sv    one accumulator lane with its update operators
// ----------------------------------------------------------------------------

module acc_lane
  import centroider_pkg::*;
#(
  parameter int unsigned LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Strip read data
  input  logic        capture_load,
  input  logic [63:0] rdata,
  output logic [63:0] capture,

  // Fit read-out chain
  input  logic        shift,
  input  logic [63:0] shift_in,

  // Update
  input  logic [63:0] operand,
  input  logic        op_valid,
  input  logic        op_bypass,
  input  logic        op_merge,
  input  logic        op_load,

  // Count overflow, from lane L_E to lane L_FLAG
  input  logic [1:0]  overflow_in,
  output logic [1:0]  overflow,

  output logic [63:0] wdata
);

  // ==========================================================================
  // Field checks
  // ==========================================================================

  if (B_SWX + W_SWX > 64 || B_SX + W_SX > 64 || B_FLAG + W_FLAG > 64 ||
      B_SWY + W_SWY > 64 || B_SY + W_SY > 64 || B_SXR2 + W_SXR2 > 64 ||
      B_SW + W_SW > 64 || B_SYR2 + W_SYR2 > 64 || B_SXX + W_SXX > 64 ||
      B_SXL + W_SXL > 64 || B_SYL + W_SYL > 64 || B_SXY + W_SXY > 64 ||
      B_SYY + W_SYY > 64 || B_SR4 + W_SR4 > 64 || B_SL + W_SL > 64 ||
      B_SR2L + W_SR2L > 64 || B_N + W_N > 64 || B_SAT + W_SAT > 64 ||
      B_E + W_E > 64 || B_XMIN + W_XMIN > 64 || B_XMAX + W_XMAX > 64 ||
      B_YMIN + W_YMIN > 64 || B_YMAX + W_YMAX > 64) begin : field_crosses_lane
    $error("a field of the lane map crosses a lane boundary");
  end

  // The operators below assume the saturating counts sit in one lane
  if (L_SAT != L_E || L_XMIN != L_E || L_XMAX != L_E || L_YMIN != L_E ||
      L_YMAX != L_E) begin : count_lane_split
    $error("counts and box must share one lane");
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [63:0] result;
  logic [63:0] held;
  logic [63:0] left;
  logic [63:0] right;
  logic [63:0] patch;
  logic [1:0]  overflow_next;

  // The capture register sits at the strip pins and is also one stage of
  // the fit read-out chain, so read data never crosses the die in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else if (capture_load) begin
      capture <= rdata;
    end else if (shift) begin
      capture <= shift_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held     <= '0;
      overflow <= '0;
    end else if (op_valid) begin
      held     <= result;
      overflow <= op_load ? 2'b00 : overflow_next;
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // The count lane reports saturation one cycle late, so the flag lane ORs
  // it into the held word on its way to the strip and into the bypass.
  assign patch = (LANE != L_FLAG) ? '0 :
                 ((64'(overflow_in[F_EOVF]) << (B_FLAG + F_EOVF)) |
                  (64'(overflow_in[F_SOVF]) << (B_FLAG + F_SOVF)));

  assign wdata = held | patch;
  assign left  = (op_bypass || op_merge) ? wdata : capture;
  assign right = op_merge ? capture : operand;

  // ==========================================================================
  // Operators
  // ==========================================================================

  function automatic logic [63:0] add_field(input logic [63:0] word,
                                            input logic [63:0] a,
                                            input logic [63:0] b,
                                            input int unsigned base,
                                            input int unsigned width);
    logic [63:0] mask;
    logic [63:0] sum;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    sum  = ((a >> base) & mask) + ((b >> base) & mask);
    return word | ((sum & mask) << base);
  endfunction

  logic [10:0] e_sum;
  logic [14:0] sat_sum;
  logic [9:0]  x_min;
  logic [9:0]  x_max;
  logic [9:0]  y_min;
  logic [9:0]  y_max;

  assign e_sum   = {1'b0, left[B_E +: W_E]}     + {1'b0, right[B_E +: W_E]};
  assign sat_sum = {1'b0, left[B_SAT +: W_SAT]} + {1'b0, right[B_SAT +: W_SAT]};
  assign x_min   = (left[B_XMIN +: 10] < right[B_XMIN +: 10]) ? left[B_XMIN +: 10] : right[B_XMIN +: 10];
  assign x_max   = (left[B_XMAX +: 10] > right[B_XMAX +: 10]) ? left[B_XMAX +: 10] : right[B_XMAX +: 10];
  assign y_min   = (left[B_YMIN +: 10] < right[B_YMIN +: 10]) ? left[B_YMIN +: 10] : right[B_YMIN +: 10];
  assign y_max   = (left[B_YMAX +: 10] > right[B_YMAX +: 10]) ? left[B_YMAX +: 10] : right[B_YMAX +: 10];

  always_comb begin
    logic [63:0] combined;
    logic [3:0]  flags;

    combined      = '0;
    flags         = '0;
    overflow_next = '0;

    // Sums, modulo their width
    if (LANE == L_SWX)  combined = add_field(combined, left, right, B_SWX, W_SWX);
    if (LANE == L_SX)   combined = add_field(combined, left, right, B_SX, W_SX);
    if (LANE == L_SWY)  combined = add_field(combined, left, right, B_SWY, W_SWY);
    if (LANE == L_SY)   combined = add_field(combined, left, right, B_SY, W_SY);
    if (LANE == L_SXR2) combined = add_field(combined, left, right, B_SXR2, W_SXR2);
    if (LANE == L_SW)   combined = add_field(combined, left, right, B_SW, W_SW);
    if (LANE == L_SYR2) combined = add_field(combined, left, right, B_SYR2, W_SYR2);
    if (LANE == L_SXX)  combined = add_field(combined, left, right, B_SXX, W_SXX);
    if (LANE == L_SXL)  combined = add_field(combined, left, right, B_SXL, W_SXL);
    if (LANE == L_SYL)  combined = add_field(combined, left, right, B_SYL, W_SYL);
    if (LANE == L_SXY)  combined = add_field(combined, left, right, B_SXY, W_SXY);
    if (LANE == L_SYY)  combined = add_field(combined, left, right, B_SYY, W_SYY);
    if (LANE == L_SR4)  combined = add_field(combined, left, right, B_SR4, W_SR4);
    if (LANE == L_SL)   combined = add_field(combined, left, right, B_SL, W_SL);
    if (LANE == L_SR2L) combined = add_field(combined, left, right, B_SR2L, W_SR2L);
    if (LANE == L_N)    combined = add_field(combined, left, right, B_N, W_N);

    // Flags
    if (LANE == L_FLAG) begin
      flags           = left[B_FLAG +: W_FLAG] | right[B_FLAG +: W_FLAG];
      flags[F_MERGED] = flags[F_MERGED] || op_merge;
      flags[3]        = 1'b0;
      combined[B_FLAG +: W_FLAG] = flags;
    end

    // Saturating counts and box
    if (LANE == L_E) begin
      combined[B_SAT +: W_SAT]   = sat_sum[W_SAT] ? '1 : sat_sum[W_SAT-1:0];
      combined[B_E +: W_E]       = e_sum[W_E] ? '1 : e_sum[W_E-1:0];
      combined[B_XMIN +: W_XMIN] = x_min;
      combined[B_XMAX +: W_XMAX] = x_max;
      combined[B_YMIN +: W_YMIN] = y_min;
      combined[B_YMAX +: W_YMAX] = y_max;
      overflow_next[F_EOVF]      = e_sum[W_E];
      overflow_next[F_SOVF]      = sat_sum[W_SAT];
    end

    result = op_load ? operand : combined;
  end

endmodule
