// ----------------------------------------------------------------------------
// fit_engine.sv    one blob from accumulator word to record
// ----------------------------------------------------------------------------

module fit_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        assign_valid,
  input  logic        assign_lost,
  input  logic [7:0]  assign_frame,
  input  logic        assign_bank,

  input  logic        load_enable,
  input  logic [3:0]  load_lane,
  input  logic [63:0] load_data,

  input  centroider_pkg::cal_t cal0,
  input  centroider_pkg::cal_t cal1,

  output logic        reref_start,
  input  logic        reref_busy,
  output logic        reref_release,
  output logic [4:0]  sum_index,
  input  logic [35:0] sum_value,
  output logic [9:0]  centre_x,
  output logic [9:0]  centre_y,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_xc,
  output logic [31:0] result_yc,
  output logic [63:0] result_beat2,
  output logic [63:0] result_beat3,
  output logic        result_bank,

  output logic        busy
);

  import centroider_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DECIDE,
    REREF,
    SOLVE,
    RESULT
  } state_t;

  state_t state;

  // ==========================================================================
  // Word capture
  // ==========================================================================

  logic [39:0] swx;
  logic [39:0] swy;
  logic [29:0] sw;
  logic [20:0] n;
  logic [13:0] sat;
  logic [9:0]  e;
  logic [9:0]  x_min;
  logic [9:0]  x_max;
  logic [9:0]  y_min;
  logic [9:0]  y_max;
  logic [3:0]  flags;
  logic        lost;
  logic [7:0]  frame;
  logic        bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swx   <= '0;
      swy   <= '0;
      sw    <= '0;
      n     <= '0;
      sat   <= '0;
      e     <= '0;
      x_min <= '0;
      x_max <= '0;
      y_min <= '0;
      y_max <= '0;
      flags <= '0;
    end else if (load_enable) begin
      case (int'(load_lane))
        L_SWX: begin
          swx   <= load_data[B_SWX +: W_SWX];
          flags <= load_data[B_FLAG +: W_FLAG];
        end
        L_SWY: swy <= load_data[B_SWY +: W_SWY];
        L_SW:  sw  <= load_data[B_SW +: W_SW];
        L_N:   n   <= load_data[B_N +: W_N];
        L_SAT: begin
          sat   <= load_data[B_SAT +: W_SAT];
          e     <= load_data[B_E +: W_E];
          x_min <= load_data[B_XMIN +: W_XMIN];
          x_max <= load_data[B_XMAX +: W_XMAX];
          y_min <= load_data[B_YMIN +: W_YMIN];
          y_max <= load_data[B_YMAX +: W_YMAX];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost  <= 1'b0;
      frame <= '0;
      bank  <= 1'b0;
    end else if (assign_valid) begin
      lost  <= assign_lost;
      frame <= assign_frame;
      bank  <= assign_bank;
    end
  end

  // ==========================================================================
  // Fit decision
  // ==========================================================================

  logic [10:0] box_x_sum;
  logic [10:0] box_y_sum;
  logic        oversize;
  logic        saturated;
  logic        fit_allowed;

  assign box_x_sum   = {1'b0, x_min} + {1'b0, x_max};
  assign box_y_sum   = {1'b0, y_min} + {1'b0, y_max};
  assign centre_x    = box_x_sum[10:1];
  assign centre_y    = box_y_sum[10:1];
  assign oversize    = ((x_max - x_min) >= 10'd64) || ((y_max - y_min) >= 10'd64);
  assign saturated   = (sat != '0);
  assign fit_allowed = saturated && (e >= 10'd4) && !flags[F_EOVF] && !oversize;

  // ==========================================================================
  // Solve
  // ==========================================================================

  logic        solve_start;
  logic        solve_gauss;
  logic        solve_done;
  logic        solve_failed;
  logic        sums_read;
  logic [31:0] xc;
  logic [31:0] yc;

  fit_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (solve_start),
    .gauss       (solve_gauss),
    .centre_x    (centre_x),
    .centre_y    (centre_y),
    .x_min       (x_min),
    .x_max       (x_max),
    .y_min       (y_min),
    .y_max       (y_max),
    .sw          (sw),
    .swx         (swx),
    .swy         (swy),
    .sum_index   (sum_index),
    .sum_value   (sum_value),
    .sums_read   (sums_read),
    .done        (solve_done),
    .failed      (solve_failed),
    .xc          (xc),
    .yc          (yc)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  assign reref_start = (state == DECIDE) && fit_allowed;
  assign solve_start = ((state == DECIDE) && !fit_allowed) || ((state == REREF) && !reref_busy);
  assign solve_gauss = (state == REREF);

  assign reref_release = ((state == DECIDE) && !fit_allowed) || sums_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (assign_valid) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_enable && load_lane == 4'(STRIPS - 1)) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (fit_allowed) begin
            state <= REREF;
          end else begin
            state <= SOLVE;
          end
        end
        REREF: begin
          if (solve_start) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (result_ready) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Record beats
  // ==========================================================================

  cal_t        window;
  logic [11:0] x_end;
  logic [11:0] y_end;
  logic [9:0]  x_last;
  logic [9:0]  y_last;
  logic        border;
  logic        gauss_used;
  logic        fallback;

  // Window edges of the frame's bank, clipped at the sensor edge
  assign window = bank ? cal1 : cal0;
  assign x_end  = {2'b0, window.win_x0} + {1'b0, window.win_w};
  assign y_end  = {2'b0, window.win_y0} + {1'b0, window.win_h};
  assign x_last = (x_end >= 12'd1024) ? 10'd1023 : 10'(x_end - 12'd1);
  assign y_last = (y_end >= 12'd1024) ? 10'd1023 : 10'(y_end - 12'd1);
  assign border = (x_min == window.win_x0) || (x_max == x_last) ||
                  (y_min == window.win_y0) || (y_max == y_last);

  assign gauss_used = fit_allowed && !solve_failed;
  assign fallback   = saturated && !gauss_used;

  always_comb begin
    result_beat2             = '0;
    result_beat2[29:0]       = sw;
    result_beat2[52:32]      = n;
    result_beat2[R_GAUSS]    = gauss_used;
    result_beat2[R_FALLBACK] = fallback;
    result_beat2[R_OVERSIZE] = oversize;
    result_beat2[R_EOVF]     = flags[F_EOVF];
    result_beat2[R_SOVF]     = flags[F_SOVF];
    result_beat2[R_MERGED]   = flags[F_MERGED];
    result_beat2[R_BORDER]   = border;
    result_beat2[R_LOST]     = lost;
  end

  always_comb begin
    result_beat3        = '0;
    result_beat3[9:0]   = x_min;
    result_beat3[19:10] = x_max;
    result_beat3[29:20] = y_min;
    result_beat3[39:30] = y_max;
    result_beat3[53:40] = sat;
    result_beat3[54]    = bank;
    result_beat3[63:56] = frame;
  end

  assign result_valid = (state == RESULT);
  assign result_xc    = xc;
  assign result_yc    = yc;
  assign result_bank  = bank;
  assign busy         = (state != IDLE);

endmodule
