// ----------------------------------------------------------------------------
// run_builder.sv    run sums from classified pixel pairs
// ----------------------------------------------------------------------------

module run_builder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  centroider_pkg::run_kind_t in_kind,
  input  logic [9:0]  in_row,
  input  logic [37:0] in_tag,
  input  logic [8:0]  in_col,
  input  logic [1:0]  in_above,
  input  logic [1:0]  in_sat,
  input  logic [1:0]  in_fit,
  input  logic        in_lit,
  input  logic        in_start,
  input  logic        in_end,
  input  logic [9:0]  in_weight_even,
  input  logic [9:0]  in_weight_odd,
  input  logic [9:0]  in_signal_even,
  input  logic [9:0]  in_signal_odd,

  output logic        run_valid,
  output centroider_pkg::run_kind_t run_kind,
  output centroider_pkg::run_t run,
  output logic [9:0]  run_y,
  output centroider_pkg::frame_t run_frame,
  output logic        busy
);

  import centroider_pkg::*;

  // Progress entries use the kind code that the package leaves free
  localparam run_kind_t RK_PROGRESS = run_kind_t'(2'd3);

  // The tag holds {above_first, above_end, x_start, x_end} with a pair and
  // the frame with a marker
  typedef struct packed {
    logic        valid;
    run_kind_t   kind;
    logic [9:0]  row;
    logic [37:0] tag;
    logic [8:0]  col;
    logic        any;
    logic        lit;
    logic        run_start;
    logic        run_end;
    logic        progress;
    logic [1:0]  fit;
  } control_t;

  // Row, tag, column, run bounds and fit bits are read only for markers and
  // for pairs with an above pixel, so only those load them
  function automatic control_t follow(input control_t held, input control_t next);
    follow       = held;
    follow.valid = next.valid;
    follow.kind  = next.kind;
    follow.any   = next.any;
    follow.lit   = next.lit;
    if (next.valid & ((next.kind != RK_RUN) | next.any))
      follow = next;
  endfunction

  function automatic logic [9:0] normalize(input logic [9:0] value);
    casez (value)
      10'b1?????????: normalize = {4'd9, value[8:3]};
      10'b01????????: normalize = {4'd8, value[7:2]};
      10'b001???????: normalize = {4'd7, value[6:1]};
      10'b0001??????: normalize = {4'd6, value[5:0]};
      10'b00001?????: normalize = {4'd5, value[4:0], 1'b0};
      10'b000001????: normalize = {4'd4, value[3:0], 2'b0};
      10'b0000001???: normalize = {4'd3, value[2:0], 3'b0};
      10'b00000001??: normalize = {4'd2, value[1:0], 4'b0};
      10'b000000001?: normalize = {4'd1, value[0], 5'b0};
      default:        normalize = 10'd0;
    endcase
  endfunction

  // ==========================================================================
  // Stage 1: weights, counts, log operands
  // ==========================================================================

  control_t    in_control;
  control_t    pair_control;
  logic        in_load;
  logic [10:0] pair_sw;
  logic [9:0]  pair_weight_odd;
  logic [1:0]  pair_n;
  logic [1:0]  pair_sat;
  logic [1:0]  pair_e;
  logic [9:0]  pair_log_even;
  logic [9:0]  pair_log_odd;

  assign in_control.valid     = in_valid;
  assign in_control.kind      = in_kind;
  assign in_control.row       = in_row;
  assign in_control.tag       = in_tag;
  assign in_control.col       = in_col;
  assign in_control.any       = |in_above;
  assign in_control.lit       = in_lit;
  assign in_control.run_start = in_start;
  assign in_control.run_end   = in_end;
  assign in_control.progress  = in_above[1] & !in_end & (in_col[4:0] == 5'd31);
  assign in_control.fit       = in_fit;
  assign in_load              = in_valid & (in_kind == RK_RUN) & (|in_above);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_control    <= '0;
      pair_sw         <= '0;
      pair_weight_odd <= '0;
      pair_n          <= '0;
      pair_sat        <= '0;
      pair_e          <= '0;
      pair_log_even   <= '0;
      pair_log_odd    <= '0;
    end else begin
      pair_control <= follow(pair_control, in_control);
      if (in_load) begin
        pair_sw         <= (in_above[0] ? 11'(in_weight_even) : 11'd0) + (in_above[1] ? 11'(in_weight_odd) : 11'd0);
        pair_weight_odd <= in_above[1] ? in_weight_odd : 10'd0;
        pair_n          <= 2'(in_above[0]) + 2'(in_above[1]);
        pair_sat        <= 2'(in_sat[0]) + 2'(in_sat[1]);
        pair_e          <= 2'(in_fit[0]) + 2'(in_fit[1]);
        pair_log_even   <= in_fit[0] ? normalize(in_signal_even) : 10'd0;
        pair_log_odd    <= in_fit[1] ? normalize(in_signal_odd) : 10'd0;
      end
    end
  end

  // ==========================================================================
  // Column powers, aligned with stage 1
  // ==========================================================================

  logic        powers_restart;
  logic        powers_advance;
  logic [19:0] square_even;
  logic [29:0] cube_even;
  logic [35:0] fourth_even;
  logic [19:0] square_odd;
  logic [29:0] cube_odd;
  logic [35:0] fourth_odd;

  // Every column of a row passes in order, and a row end follows each row.
  // The powers step only in rows with an above pixel, because no other row
  // reads them, and the row end restarts them in every row.
  assign powers_restart = pair_control.valid & (pair_control.kind != RK_RUN);
  assign powers_advance = pair_control.valid & (pair_control.kind == RK_RUN) & pair_control.lit;

  column_powers #(.ODD(1'b0)) u_powers_even (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (powers_restart),
    .advance (powers_advance),
    .square  (square_even),
    .cube    (cube_even),
    .fourth  (fourth_even)
  );

  column_powers #(.ODD(1'b1)) u_powers_odd (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (powers_restart),
    .advance (powers_advance),
    .square  (square_odd),
    .cube    (cube_odd),
    .fourth  (fourth_odd)
  );

  // ==========================================================================
  // Stage 2: log values, w x, power sums
  // ==========================================================================

  control_t    log_control;
  logic        pair_load;
  logic [11:0] table_even;
  logic [11:0] table_odd;
  logic [10:0] log_sw;
  logic [20:0] log_swx;
  logic [1:0]  log_n;
  logic [1:0]  log_sat;
  logic [1:0]  log_e;
  logic [11:0] log_value_even;
  logic [11:0] log_value_odd;
  logic [10:0] log_sx;
  logic [20:0] log_sxx;
  logic [30:0] log_sxxx;
  logic [35:0] log_sxxxx;
  logic [19:0] log_square_even;
  logic [19:0] log_square_odd;

  log_lookup u_log_even (
    .exponent (pair_log_even[9:6]),
    .mantissa (pair_log_even[5:0]),
    .value    (table_even)
  );

  log_lookup u_log_odd (
    .exponent (pair_log_odd[9:6]),
    .mantissa (pair_log_odd[5:0]),
    .value    (table_odd)
  );

  logic [19:0] square_even_used;
  logic [19:0] square_odd_used;
  logic [20:0] square_pair;
  logic [30:0] cube_pair;
  logic [35:0] fourth_pair;

  assign pair_load        = pair_control.valid & (pair_control.kind == RK_RUN) & pair_control.any;
  assign square_even_used = pair_control.fit[0] ? square_even : 20'd0;
  assign square_odd_used  = pair_control.fit[1] ? square_odd : 20'd0;

  // Both columns are added unconditionally and the fit bits select after the
  // adders, so their fanout runs beside the carry chains.
  assign square_pair = 21'(square_even) + 21'(square_odd);
  assign cube_pair   = 31'(cube_even) + 31'(cube_odd);
  assign fourth_pair = fourth_even + fourth_odd;

  function automatic logic [35:0] pick(input logic [1:0]  fit,
                                       input logic [35:0] even,
                                       input logic [35:0] odd,
                                       input logic [35:0] both);
    case (fit)
      2'b01:   pick = even;
      2'b10:   pick = odd;
      2'b11:   pick = both;
      default: pick = 36'd0;
    endcase
  endfunction

  // w x over the pair is (w0 + w1) x0 + w1, because x1 = x0 + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_control     <= '0;
      log_sw          <= '0;
      log_swx         <= '0;
      log_n           <= '0;
      log_sat         <= '0;
      log_e           <= '0;
      log_value_even  <= '0;
      log_value_odd   <= '0;
      log_sx          <= '0;
      log_sxx         <= '0;
      log_sxxx        <= '0;
      log_sxxxx       <= '0;
      log_square_even <= '0;
      log_square_odd  <= '0;
    end else begin
      log_control <= follow(log_control, pair_control);
      if (pair_load) begin
        log_sw          <= pair_sw;
        log_swx         <= pair_sw * {pair_control.col, 1'b0} + 21'(pair_weight_odd);
        log_n           <= pair_n;
        log_sat         <= pair_sat;
        log_e           <= pair_e;
        log_value_even  <= pair_control.fit[0] ? table_even : 12'd0;
        log_value_odd   <= pair_control.fit[1] ? table_odd : 12'd0;
        log_sx          <= 11'(pick(pair_control.fit, 36'({pair_control.col, 1'b0}),
                                     36'({pair_control.col, 1'b1}), 36'({pair_control.col, 2'b01})));
        log_sxx         <= 21'(pick(pair_control.fit, 36'(square_even), 36'(square_odd), 36'(square_pair)));
        log_sxxx        <= 31'(pick(pair_control.fit, 36'(cube_even), 36'(cube_odd), 36'(cube_pair)));
        log_sxxxx       <= pick(pair_control.fit, fourth_even, fourth_odd, fourth_pair);
        log_square_even <= square_even_used;
        log_square_odd  <= square_odd_used;
      end
    end
  end

  // ==========================================================================
  // Stage 3: x^2 l partial products
  // ==========================================================================

  control_t    partial_control;
  logic        log_load;
  logic [10:0] partial_sw;
  logic [20:0] partial_swx;
  logic [1:0]  partial_n;
  logic [1:0]  partial_sat;
  logic [1:0]  partial_e;
  logic [10:0] partial_sx;
  logic [20:0] partial_sxx;
  logic [30:0] partial_sxxx;
  logic [35:0] partial_sxxxx;
  logic [12:0] partial_sl;
  logic [11:0] partial_log_odd;
  logic [21:0] partial_even_low;
  logic [21:0] partial_even_high;
  logic [21:0] partial_odd_low;
  logic [21:0] partial_odd_high;

  assign log_load = log_control.valid & (log_control.kind == RK_RUN) & log_control.any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_control   <= '0;
      partial_sw        <= '0;
      partial_swx       <= '0;
      partial_n         <= '0;
      partial_sat       <= '0;
      partial_e         <= '0;
      partial_sx        <= '0;
      partial_sxx       <= '0;
      partial_sxxx      <= '0;
      partial_sxxxx     <= '0;
      partial_sl        <= '0;
      partial_log_odd   <= '0;
      partial_even_low  <= '0;
      partial_even_high <= '0;
      partial_odd_low   <= '0;
      partial_odd_high  <= '0;
    end else begin
      partial_control <= follow(partial_control, log_control);
      if (log_load) begin
        partial_sw        <= log_sw;
        partial_swx       <= log_swx;
        partial_n         <= log_n;
        partial_sat       <= log_sat;
        partial_e         <= log_e;
        partial_sx        <= log_sx;
        partial_sxx       <= log_sxx;
        partial_sxxx      <= log_sxxx;
        partial_sxxxx     <= log_sxxxx;
        partial_sl        <= 13'(log_value_even) + 13'(log_value_odd);
        partial_log_odd   <= log_value_odd;
        partial_even_low  <= log_value_even * log_square_even[9:0];
        partial_even_high <= log_value_even * log_square_even[19:10];
        partial_odd_low   <= log_value_odd * log_square_odd[9:0];
        partial_odd_high  <= log_value_odd * log_square_odd[19:10];
      end
    end
  end

  // ==========================================================================
  // Stage 4: x l, x^2 l
  // ==========================================================================

  control_t    product_control;
  logic        partial_load;
  logic [10:0] product_sw;
  logic [20:0] product_swx;
  logic [1:0]  product_n;
  logic [1:0]  product_sat;
  logic [1:0]  product_e;
  logic [10:0] product_sx;
  logic [20:0] product_sxx;
  logic [30:0] product_sxxx;
  logic [35:0] product_sxxxx;
  logic [12:0] product_sl;
  logic [22:0] product_sxl;
  logic [34:0] product_sxxl;

  assign partial_load = partial_control.valid & (partial_control.kind == RK_RUN) & partial_control.any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_control <= '0;
      product_sw      <= '0;
      product_swx     <= '0;
      product_n       <= '0;
      product_sat     <= '0;
      product_e       <= '0;
      product_sx      <= '0;
      product_sxx     <= '0;
      product_sxxx    <= '0;
      product_sxxxx   <= '0;
      product_sl      <= '0;
      product_sxl     <= '0;
      product_sxxl    <= '0;
    end else begin
      product_control <= follow(product_control, partial_control);
      if (partial_load) begin
        product_sw    <= partial_sw;
        product_swx   <= partial_swx;
        product_n     <= partial_n;
        product_sat   <= partial_sat;
        product_e     <= partial_e;
        product_sx    <= partial_sx;
        product_sxx   <= partial_sxx;
        product_sxxx  <= partial_sxxx;
        product_sxxxx <= partial_sxxxx;
        product_sl    <= partial_sl;
        product_sxl   <= partial_sl * {partial_control.col, 1'b0} + 23'(partial_log_odd);
        product_sxxl  <= 35'(partial_even_low) + {3'd0, partial_even_high, 10'd0}
                       + 35'(partial_odd_low) + {3'd0, partial_odd_high, 10'd0};
      end
    end
  end

  // ==========================================================================
  // Stage 5: run accumulation and output
  // ==========================================================================

  logic  product_load;
  logic  progress_emit;
  logic  emit;
  run_t  open_run;
  run_t  product;
  run_t  sum;
  run_t  total;

  // A run still open at the last column of a 64-pixel block is also sent as
  // a progress entry with its span so far. The labeler scans the row above
  // with it while the run goes on, and the run itself follows as usual.
  assign product_load  = product_control.valid & (product_control.kind == RK_RUN) & product_control.any;
  assign progress_emit = (product_control.kind == RK_RUN) & product_control.progress;
  assign emit          = product_control.valid
                       & ((product_control.kind != RK_RUN)
                          | (product_control.any & (product_control.run_end | product_control.progress)));

  // pair sums as a run
  always_comb begin
    product         = '0;
    product.above_first = product_control.tag[37:29];
    product.above_end   = product_control.tag[28:20];
    product.x_start     = product_control.tag[19:10];
    product.x_end       = product_control.tag[9:0];
    product.n       = 11'(product_n);
    product.sw      = 20'(product_sw);
    product.swx     = 30'(product_swx);
    product.sat     = 11'(product_sat);
    product.e       = 11'(product_e);
    product.sx      = 20'(product_sx);
    product.sxx     = 30'(product_sxx);
    product.sxxx    = 34'(product_sxxx);
    product.sxxxx   = product_sxxxx;
    product.sl      = 22'(product_sl);
    product.sxl     = 32'(product_sxl);
    product.sxxl    = product_sxxl;
  end

  always_comb begin
    sum           = open_run;
    sum.x_end     = product.x_end;
    sum.above_end = product.above_end;
    sum.n         = open_run.n + product.n;
    sum.sw        = open_run.sw + product.sw;
    sum.swx       = open_run.swx + product.swx;
    sum.sat       = open_run.sat + product.sat;
    sum.e         = open_run.e + product.e;
    sum.sx        = open_run.sx + product.sx;
    sum.sxx       = open_run.sxx + product.sxx;
    sum.sxxx      = open_run.sxxx + product.sxxx;
    sum.sxxxx     = open_run.sxxxx + product.sxxxx;
    sum.sl        = open_run.sl + product.sl;
    sum.sxl       = open_run.sxl + product.sxl;
    sum.sxxl      = open_run.sxxl + product.sxxl;
  end

  // The run start selects after the adders, so its wide fanout runs beside
  // the carry chains instead of ahead of them.
  assign total = product_control.run_start ? product : sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_run  <= '0;
      run_valid <= 1'b0;
      run_kind  <= RK_RUN;
      run_y     <= '0;
      run_frame <= '0;
    end else begin
      run_valid <= emit;
      if (emit) begin
        run_kind <= progress_emit ? RK_PROGRESS : product_control.kind;
        run_y    <= product_control.row;
      end
      if (product_load)
        open_run <= total;
      if (product_control.valid & (product_control.kind != RK_RUN))
        run_frame <= product_control.tag[16:0];
    end
  end

  // The run is read in the cycle of run_valid only, so the open run register
  // drives it directly
  assign run = open_run;

  assign busy = pair_control.valid | log_control.valid | partial_control.valid
              | product_control.valid | run_valid;

endmodule
