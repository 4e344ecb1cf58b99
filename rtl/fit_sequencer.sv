// ----------------------------------------------------------------------------
// fit_sequencer.sv    lane program for the centroid solve
// ----------------------------------------------------------------------------

module fit_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        gauss,
  input  logic [9:0]  centre_x,
  input  logic [9:0]  centre_y,
  input  logic [9:0]  x_min,
  input  logic [9:0]  x_max,
  input  logic [9:0]  y_min,
  input  logic [9:0]  y_max,
  input  logic [29:0] sw,
  input  logic [39:0] swx,
  input  logic [39:0] swy,

  output logic [4:0]  sum_index,
  input  logic [35:0] sum_value,

  output logic        sums_read,
  output logic        done,
  output logic        failed,
  output logic [31:0] xc,
  output logic [31:0] yc
);

  import centroider_pkg::*;

  localparam int REGISTERS = 17;

  // ==========================================================================
  // Step table
  // ==========================================================================

  // Operand codes below REGISTERS name a register. The table from
  // model/fit_schedule.py reads a producer at the lane's forward distance
  // through the forward path, and at the lane's latency from its result.
  localparam logic [4:0] S_PIVOT_SCALE = 5'd27;
  localparam logic [4:0] S_ZERO        = 5'd28;
  localparam logic [4:0] S_ONE         = 5'd29;
  localparam logic [4:0] S_RESULT      = 5'd30;
  localparam logic [4:0] S_INTSIGN     = 5'd31;

  localparam logic [3:0] C_REG      = 4'd0;
  localparam logic [3:0] C_ZERO     = 4'd1;
  localparam logic [3:0] C_ONE      = 4'd2;
  localparam logic [3:0] C_RESULT   = 4'd3;
  localparam logic [3:0] C_SUM      = 4'd4;
  localparam logic [3:0] C_SW       = 4'd5;
  localparam logic [3:0] C_SWX      = 4'd6;
  localparam logic [3:0] C_SWY      = 4'd7;
  localparam logic [3:0] C_XR       = 4'd8;
  localparam logic [3:0] C_YR       = 4'd9;
  localparam logic [3:0] C_HALF_LSB = 4'd10;

  localparam logic [1:0] TO_XC = 2'd1;
  localparam logic [1:0] TO_YC = 2'd2;
  localparam logic [1:0] CHECK_POSITIVE = 2'd1;
  localparam logic [1:0] CHECK_NEGATIVE = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [1:0] op;
    logic       neg_product;
    logic       neg_addend;
    logic [4:0] a;
    logic       a_forward;
    logic [4:0] b;
    logic       b_forward;
    logic       b_halve;
    logic [3:0] c_kind;
    logic [4:0] c;
    logic       c_forward;
    logic       write;
    logic [4:0] dst;
    logic [1:0] fix_to;
    logic [1:0] check;
  } step_t;

  localparam step_t IDLE_STEP = '0;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [7:0] pc;
  logic       running;
  logic       in_gauss;
  logic [2:0] drain;
  step_t      step;
  step_t      program_entry;
  logic [7:0] gauss_first;
  logic       program_last;
  logic       sums_done;

  fit_solve_program u_program (
    .step        (pc),
    .gauss_first (gauss_first),
    .last        (program_last),
    .sums_done   (sums_done),
    .entry       (program_entry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc       <= '0;
      running  <= 1'b0;
      in_gauss <= 1'b0;
      drain    <= '0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        pc       <= gauss ? gauss_first : 8'd0;
        in_gauss <= gauss;
        running  <= 1'b1;
      end else if (running) begin
        if (!program_last) begin
          pc <= pc + 1'b1;
        end else begin
          running <= 1'b0;
          drain   <= 3'd6;
        end
      end else if (drain != '0) begin
        drain <= drain - 1'b1;
        if (drain == 3'd1) begin
          if (in_gauss && failed) begin
            pc       <= 8'd0;
            in_gauss <= 1'b0;
            running  <= 1'b1;
          end else begin
            done <= 1'b1;
          end
        end
      end
    end
  end

  // Fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE_STEP;
    end else if (running) begin
      step <= program_entry;
    end else begin
      step <= IDLE_STEP;
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  localparam logic [42:0] LANE_ZERO        = '0;
  localparam logic [42:0] LANE_ONE         = {1'b0, 10'd0, 32'h8000_0000};
  // -2^36, added to a negative local sum read as an unsigned 36-bit number
  localparam logic [42:0] LANE_WRAP        = {1'b1, 10'd36, 32'h8000_0000};
  // 2^20, by which a pivot must still exceed its column's local diagonal sum
  localparam logic [42:0] LANE_PIVOT_SCALE = {1'b0, 10'd20, 32'h8000_0000};

  logic [REGISTERS-1:0][42:0] regs;
  logic [42:0] out_result;
  logic        out_valid;
  logic [42:0] in_a;
  logic [42:0] in_b;
  logic [54:0] in_c;

  function automatic logic [42:0] operand(input logic [4:0] code, input logic [REGISTERS-1:0][42:0] file,
                                          input logic [42:0] result, input logic sum_negative);
    case (code)
      S_PIVOT_SCALE: return LANE_PIVOT_SCALE;
      S_ZERO:        return LANE_ZERO;
      S_ONE:         return LANE_ONE;
      S_RESULT:      return result;
      S_INTSIGN:     return sum_negative ? LANE_WRAP : LANE_ZERO;
      default:       return file[code];
    endcase
  endfunction

  logic [42:0] b_value;

  // The last local sum is read in the next cycle, when the next blob can be
  // issued, because its first word reaches the re-reference registers later
  assign sums_read = running && in_gauss && sums_done;

  assign sum_index = step.c;
  assign in_a      = operand(step.a, regs, out_result, sum_value[35]);
  assign b_value   = operand(step.b, regs, out_result, sum_value[35]);
  assign in_b      = step.b_halve ? {b_value[42], b_value[41:32] - 10'd1, b_value[31:0]} : b_value;

  always_comb begin
    case (step.c_kind)
      C_REG:      in_c = {regs[step.c], 12'b0};
      C_ZERO:     in_c = '0;
      C_ONE:      in_c = {1'b0, 10'd0, 44'h800_0000_0000};
      C_RESULT:   in_c = {out_result, 12'b0};
      C_SUM:      in_c = {1'b0, 10'd43, 8'b0, sum_value};
      C_SW:       in_c = {1'b0, 10'd43, 14'b0, sw};
      C_SWX:      in_c = {1'b0, 10'd43, 4'b0, swx};
      C_SWY:      in_c = {1'b0, 10'd43, 4'b0, swy};
      C_XR:       in_c = {1'b0, 10'd11, 2'b0, centre_x, 32'b0};
      C_YR:       in_c = {1'b0, 10'd11, 2'b0, centre_y, 32'b0};
      C_HALF_LSB: in_c = {1'b0, 10'd26, 44'd1};
      default:    in_c = '0;
    endcase
  end

  // ==========================================================================
  // Lane
  // ==========================================================================

  arith_lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (step.valid),
    .in_op          (step.op),
    .in_neg_product (step.neg_product),
    .in_neg_addend  (step.neg_addend),
    .in_a           (in_a),
    .in_b           (in_b),
    .in_c           (in_c),
    .in_forward_a   (step.a_forward),
    .in_forward_b   (step.b_forward),
    .in_forward_c   (step.c_forward),
    .out_valid      (out_valid),
    .out_result     (out_result)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  // Destination of each step in flight, aligned with the lane's result
  logic [3:0]       tag_write;
  logic [3:0][4:0]  tag_dst;
  logic [3:0][1:0]  tag_fix_to;
  logic [3:0][1:0]  tag_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write  <= '0;
      tag_dst    <= '0;
      tag_fix_to <= '0;
      tag_check  <= '0;
    end else begin
      tag_write  <= {tag_write[2:0], step.valid && step.write};
      tag_dst    <= {tag_dst[2:0], step.dst};
      tag_fix_to <= {tag_fix_to[2:0], step.valid ? step.fix_to : 2'd0};
      tag_check  <= {tag_check[2:0], step.valid ? step.check : 2'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regs <= '0;
    end else if (tag_write[3]) begin
      regs[tag_dst[3]] <= out_result;
    end
  end

  logic result_zero;
  logic result_negative;

  assign result_zero     = (out_result[31:0] == '0);
  assign result_negative = out_result[42] && !result_zero;

  // Box check of the fitted centre, one coordinate per FIX result, with
  // each edge half a pixel out
  logic [9:0]         box_low;
  logic [9:0]         box_high;
  logic signed [31:0] fixed_result;
  logic signed [31:0] low_edge;
  logic signed [31:0] high_edge;
  logic               outside_box;

  assign box_low      = (tag_fix_to[3] == TO_XC) ? x_min : y_min;
  assign box_high     = (tag_fix_to[3] == TO_XC) ? x_max : y_max;
  assign fixed_result = out_result[31:0];
  assign low_edge     = $signed({6'b0, box_low, 16'b0}) - 32'sh8000;
  assign high_edge    = $signed({6'b0, box_high, 16'h8000});
  assign outside_box  = (fixed_result < low_edge) || (fixed_result > high_edge);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
      xc     <= '0;
      yc     <= '0;
    end else begin
      if (start) begin
        failed <= 1'b0;
      end else if (tag_check[3] == CHECK_POSITIVE && (result_zero || result_negative)) begin
        failed <= 1'b1;
      end else if (tag_check[3] == CHECK_NEGATIVE && !result_negative) begin
        failed <= 1'b1;
      end else if (in_gauss && tag_fix_to[3] != '0 && outside_box) begin
        failed <= 1'b1;
      end
      if (tag_fix_to[3] == TO_XC) begin
        xc <= out_result[31:0];
      end
      if (tag_fix_to[3] == TO_YC) begin
        yc <= out_result[31:0];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!tag_write[3] || out_valid);
    end
  end

endmodule
