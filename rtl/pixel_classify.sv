// ----------------------------------------------------------------------------
// pixel_classify.sv    pixel classes, run bounds and row markers
// ----------------------------------------------------------------------------

module pixel_classify (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_frame_end,
  input  logic [8:0]  in_col,
  input  logic [9:0]  in_row,
  input  logic        in_center,
  input  logic        in_up_mask,
  input  logic [1:0]  in_down,
  input  logic        in_lit,
  input  centroider_pkg::frame_t in_frame,
  input  logic [9:0]  in_threshold,
  input  logic [9:0]  in_black,
  input  logic [31:0] word0,
  input  logic [31:0] word1,

  output logic        out_valid,
  output centroider_pkg::run_kind_t out_kind,
  output logic [9:0]  out_row,
  output logic [37:0] out_tag,
  output logic [8:0]  out_col,
  output logic [1:0]  out_above,
  output logic [1:0]  out_sat,
  output logic [1:0]  out_fit,
  output logic        out_lit,
  output logic        out_start,
  output logic        out_end,
  output logic [9:0]  out_weight_even,
  output logic [9:0]  out_weight_odd,
  output logic [9:0]  out_signal_even,
  output logic [9:0]  out_signal_odd,
  output centroider_pkg::frontier_t frontier,
  output logic        busy
);

  import centroider_pkg::*;

  // ==========================================================================
  // New column from the line buffers
  // ==========================================================================

  logic [31:0] center_word;
  logic [31:0] up_word;
  logic        pair_arrival;
  logic        row_start;

  // Word layout: [9:0] even value, [10] even above, [11] even saturated,
  // [21:12] odd value, [22] odd above, [23] odd saturated
  assign center_word  = in_center ? word1 : word0;
  assign up_word      = in_center ? word0 : word1;
  assign pair_arrival = in_valid & !in_frame_end;
  assign row_start    = pair_arrival & (in_col == 9'd0);

  // ==========================================================================
  // Column being classified
  // ==========================================================================

  logic        current_valid;
  logic [8:0]  current_col;
  logic [9:0]  current_row;
  logic [1:0]  current_above;
  logic [1:0]  current_sat;
  logic [9:0]  current_value_even;
  logic [9:0]  current_value_odd;
  logic [1:0]  current_up;
  logic [1:0]  current_down;
  logic        current_lit;
  logic        current_left;
  logic [9:0]  current_threshold;
  logic [9:0]  current_black;
  frame_t      current_frame;

  logic        tail;
  logic        inner;
  logic        classify;
  logic        right;
  logic        context_change;

  // A column without a right neighbour is classified on its own in the next
  // cycle, whether or not the first column of the next row arrives with it.
  assign tail     = current_valid & ((current_col == 9'd511) | row_start);
  assign inner    = current_valid & !tail & pair_arrival;
  assign classify = tail | inner;
  assign right    = inner & center_word[10];

  // Row and frame fields load only when they change
  assign context_change = (in_row != current_row) | (in_threshold != current_threshold)
                        | (in_black != current_black) | (in_frame != current_frame);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid      <= 1'b0;
      current_col        <= '0;
      current_row        <= '0;
      current_above      <= '0;
      current_sat        <= '0;
      current_value_even <= '0;
      current_value_odd  <= '0;
      current_up         <= '0;
      current_down       <= '0;
      current_lit        <= 1'b0;
      current_left       <= 1'b0;
      current_threshold  <= '0;
      current_black      <= '0;
      current_frame      <= '0;
    end else begin
      if (pair_arrival) begin
        current_valid      <= 1'b1;
        current_col        <= in_col;
        current_above      <= {center_word[22], center_word[10]};
        current_sat        <= {center_word[23], center_word[11]};
        current_up         <= in_up_mask ? 2'b00 : {up_word[22], up_word[10]};
        current_down       <= in_down;
        current_lit        <= in_lit;
        current_left       <= inner & current_above[1];
        if (context_change) begin
          current_row       <= in_row;
          current_threshold <= in_threshold;
          current_black     <= in_black;
          current_frame     <= in_frame;
        end
      end else if (tail) begin
        current_valid <= 1'b0;
      end

      // values only of above pixels
      if (pair_arrival & center_word[10])
        current_value_even <= center_word[9:0];
      if (pair_arrival & center_word[22])
        current_value_odd <= center_word[21:12];
    end
  end

  // ==========================================================================
  // Classes and run bounds
  // ==========================================================================

  logic [1:0] edge_pixel;
  logic [1:0] fit;
  logic       run_start;
  logic       run_end;
  logic [9:0] x_start;
  logic [9:0] x_end;

  assign edge_pixel[0] = current_above[0] & !(current_left & current_above[1] & current_up[0] & current_down[0]);
  assign edge_pixel[1] = current_above[1] & !(current_above[0] & right & current_up[1] & current_down[1]);
  assign fit           = edge_pixel & ~current_sat;

  assign run_start = (current_above[0] & !current_left) | (!current_above[0] & current_above[1]);
  assign run_end   = (current_above[0] & !current_above[1]) | (current_above[1] & !right);
  assign x_start   = {current_col, !current_above[0]};
  assign x_end     = {current_col, current_above[1]};

  // ==========================================================================
  // Runs of the row above
  // ==========================================================================

  // The row above is counted from its above bits in the line buffer, which
  // are the bits its runs were built from. A run is tagged with the number
  // of runs above that end before its start and the number that start at or
  // before its end, so the labeler reads only the runs above in between.
  logic       up_left;
  logic       up_before;
  logic [9:0] up_ends;
  logic [9:0] up_starts;
  logic [9:0] ends_base;
  logic [9:0] starts_base;
  logic       end_before;
  logic       end_even;
  logic       start_even;
  logic       start_odd;
  logic [9:0] ends_to_even;
  logic [9:0] ends_to_odd;
  logic [9:0] starts_to_even;
  logic [9:0] starts_to_odd;
  logic [8:0] above_first;
  logic [8:0] above_end;

  function automatic logic [8:0] run_index(input logic [9:0] count);
    run_index = (count > 10'd256) ? 9'd256 : count[8:0];
  endfunction

  assign up_before      = (current_col != 9'd0) & up_left;
  assign ends_base      = (current_col == 9'd0) ? 10'd0 : up_ends;
  assign starts_base    = (current_col == 9'd0) ? 10'd0 : up_starts;
  assign end_before     = up_before & !current_up[0];
  assign end_even       = current_up[0] & !current_up[1];
  assign start_even     = current_up[0] & !up_before;
  assign start_odd      = current_up[1] & !current_up[0];
  assign ends_to_even   = ends_base + 10'(end_before);
  assign ends_to_odd    = ends_to_even + 10'(end_even);
  assign starts_to_even = starts_base + 10'(start_even);
  assign starts_to_odd  = starts_to_even + 10'(start_odd);
  assign above_first    = run_index(current_above[0] ? ends_to_even : ends_to_odd);
  assign above_end      = run_index(current_above[1] ? starts_to_odd : starts_to_even);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_left   <= 1'b0;
      up_ends   <= '0;
      up_starts <= '0;
    end else if (classify) begin
      up_left   <= current_up[1];
      up_ends   <= ends_to_odd;
      up_starts <= starts_to_odd;
    end
  end

  // ==========================================================================
  // Frontier
  // ==========================================================================

  // A run still open after this pair holds the frontier at its own start.
  // Otherwise the next run starts two columns on at the earliest, and the
  // runs above that end at this pair's odd pixel are not yet counted.
  logic       run_open;
  logic [8:0] open_first;
  logic [9:0] open_start;
  logic [9:0] next_column;

  assign run_open    = current_above[1] & right;
  assign next_column = (current_col == 9'd511) ? 10'd1023 : {current_col + 9'd1, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_first <= '0;
      open_start <= '0;
      frontier   <= '0;
    end else if (classify) begin
      if (run_start) begin
        open_first <= above_first;
        open_start <= x_start;
      end
      frontier.row <= current_row;
      if (run_open) begin
        frontier.first <= run_start ? above_first : open_first;
        frontier.x     <= run_start ? x_start : open_start;
      end else begin
        frontier.first <= run_index(ends_to_odd);
        frontier.x     <= next_column;
      end
    end
  end

  // ==========================================================================
  // Markers
  // ==========================================================================

  logic       row_end_pending;
  logic [9:0] row_end_row;
  frame_t     row_end_frame;
  logic       frame_end_waiting;
  frame_t     frame_end_tag;
  logic       frame_end_request;
  logic       frame_end_ready;
  logic       emit_row_end;
  logic       emit_pair;
  logic       emit_frame_end;

  // A frame end arrives after the row end of its last row has been queued.
  // Only that row end goes first, and any column classified meanwhile
  // belongs to the next frame, so it waits.
  assign frame_end_request = in_valid & in_frame_end;
  assign frame_end_ready   = frame_end_waiting | frame_end_request;
  assign emit_row_end      = row_end_pending;
  assign emit_frame_end    = !row_end_pending & frame_end_ready;
  assign emit_pair         = !row_end_pending & !emit_frame_end & classify;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end_pending   <= 1'b0;
      row_end_row       <= '0;
      row_end_frame     <= '0;
      frame_end_waiting <= 1'b0;
      frame_end_tag     <= '0;
    end else begin
      row_end_pending   <= tail;
      frame_end_waiting <= frame_end_waiting ? (frame_end_request | !emit_frame_end)
                                             : (frame_end_request & !emit_frame_end);
      if (tail) begin
        row_end_row   <= current_row;
        row_end_frame <= current_frame;
      end
      if (frame_end_request & (frame_end_waiting | !emit_frame_end))
        frame_end_tag <= in_frame;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_kind        <= RK_RUN;
      out_row         <= '0;
      out_tag         <= '0;
      out_col         <= '0;
      out_above       <= '0;
      out_sat         <= '0;
      out_fit         <= '0;
      out_lit         <= 1'b0;
      out_start       <= 1'b0;
      out_end         <= 1'b0;
      out_weight_even <= '0;
      out_weight_odd  <= '0;
      out_signal_even <= '0;
      out_signal_odd  <= '0;
    end else begin
      out_valid <= emit_row_end | emit_pair | emit_frame_end;

      if (emit_row_end) begin
        out_kind <= RK_ROW_END;
        out_row  <= row_end_row;
        out_tag  <= 38'(row_end_frame);
      end else if (emit_pair) begin
        out_kind  <= RK_RUN;
        out_above <= current_above;
        out_lit   <= current_lit;
        if (current_row != out_row)
          out_row <= current_row;
        // the run builder reads the other fields of a pair only with an above pixel
        if (|current_above) begin
          out_tag   <= {above_first, above_end, x_start, x_end};
          out_col   <= current_col;
          out_sat   <= current_sat & current_above;
          out_fit   <= fit;
          out_start <= run_start;
          out_end   <= run_end;
        end
      end else if (emit_frame_end) begin
        out_kind <= RK_FRAME_END;
        out_tag  <= 38'(frame_end_waiting ? frame_end_tag : in_frame);
      end

      // operand isolation: values load only for pixels that use them
      if (emit_pair & current_above[0])
        out_weight_even <= current_value_even - current_threshold;
      if (emit_pair & current_above[1])
        out_weight_odd <= current_value_odd - current_threshold;
      if (emit_pair & fit[0])
        out_signal_even <= current_value_even - current_black;
      if (emit_pair & fit[1])
        out_signal_odd <= current_value_odd - current_black;
    end
  end

  assign busy = current_valid | row_end_pending | frame_end_waiting | out_valid;

  // A classified column lost to a marker means the line timing was broken
  always @(posedge clk) begin
    assert (!(classify & (emit_row_end | emit_frame_end)))
      else $error("pixel_classify: column of row %0d lost to a marker", current_row);
  end

endmodule
