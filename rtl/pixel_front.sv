// ----------------------------------------------------------------------------
// pixel_front.sv    pixel input, line buffers and run stream
// ----------------------------------------------------------------------------

module pixel_front (
  input  logic        clk_free,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  input  logic [19:0] pix_data,

  input  logic        frame_enable,
  output logic        frame_start,
  output logic        ev_frame_skip,
  input  logic        active_bank,
  input  centroider_pkg::cal_t cal,
  output logic        wake,

  output logic        lb0_a_en,
  output logic        lb0_a_write,
  output logic [8:0]  lb0_a_addr,
  output logic [31:0] lb0_a_wdata,
  input  logic [31:0] lb0_a_rdata,
  output logic        lb0_b_en,
  output logic        lb0_b_write,
  output logic [8:0]  lb0_b_addr,
  output logic [31:0] lb0_b_wdata,
  input  logic [31:0] lb0_b_rdata,
  output logic        lb1_a_en,
  output logic        lb1_a_write,
  output logic [8:0]  lb1_a_addr,
  output logic [31:0] lb1_a_wdata,
  input  logic [31:0] lb1_a_rdata,
  output logic        lb1_b_en,
  output logic        lb1_b_write,
  output logic [8:0]  lb1_b_addr,
  output logic [31:0] lb1_b_wdata,
  input  logic [31:0] lb1_b_rdata,

  output logic        run_valid,
  output centroider_pkg::run_kind_t run_kind,
  output centroider_pkg::run_t run,
  output logic [9:0]  run_y,
  output centroider_pkg::frame_t run_frame,
  output centroider_pkg::frontier_t frontier
);

  import centroider_pkg::*;

  // ==========================================================================
  // Pin registers and frame-start detector, free-running clock
  // ==========================================================================

  logic        pin_valid;
  logic        pin_frame_start;
  logic        pin_line_start;
  logic [19:0] pin_data;
  logic        start_seen;
  logic        start_taken;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid       <= 1'b0;
      pin_frame_start <= 1'b0;
      pin_line_start  <= 1'b0;
      pin_data        <= '0;
    end else begin
      pin_valid       <= pix_valid;
      pin_frame_start <= pix_frame_start;
      pin_line_start  <= pix_line_start;
      pin_data        <= pix_data;
    end
  end

  // frame_enable lags the frames-in-flight count by one start, so a start
  // right after a taken one is refused like any other
  assign start_seen  = pin_valid & pin_frame_start;
  assign start_taken = start_seen & frame_enable & !frame_start;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      frame_start   <= 1'b0;
      ev_frame_skip <= 1'b0;
    end else begin
      frame_start   <= start_taken;
      ev_frame_skip <= start_seen & !start_taken;
    end
  end

  // ==========================================================================
  // Delay line and clock wake-up
  // ==========================================================================

  logic        delay1_valid;
  logic        delay1_frame_start;
  logic        delay1_line_start;
  logic        delay1_taken;
  logic [19:0] delay1_data;
  logic        delay2_valid;
  logic        delay2_frame_start;
  logic        delay2_line_start;
  logic        delay2_taken;
  logic [19:0] delay2_data;
  logic        busy;

  // Two stages cover the gate: wake rises one edge after the detector, the
  // gated clock runs from the next edge, and the frame's bank and calibration
  // are valid one cycle after frame_start. The first pair of the frame thus
  // reaches the gated logic together with a valid calibration.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      delay1_valid       <= 1'b0;
      delay1_frame_start <= 1'b0;
      delay1_line_start  <= 1'b0;
      delay1_taken       <= 1'b0;
      delay1_data        <= '0;
      delay2_valid       <= 1'b0;
      delay2_frame_start <= 1'b0;
      delay2_line_start  <= 1'b0;
      delay2_taken       <= 1'b0;
      delay2_data        <= '0;
      wake               <= 1'b0;
    end else begin
      delay1_valid       <= pin_valid;
      delay1_frame_start <= pin_frame_start;
      delay1_line_start  <= pin_line_start;
      delay1_taken       <= start_taken;
      if (pin_valid)
        delay1_data <= pin_data;

      delay2_valid       <= delay1_valid;
      delay2_frame_start <= delay1_frame_start;
      delay2_line_start  <= delay1_line_start;
      delay2_taken       <= delay1_taken;
      if (delay1_valid)
        delay2_data <= delay1_data;

      wake <= start_taken | delay1_taken | delay2_taken | busy;
    end
  end

  // ==========================================================================
  // Input stage, gated clock
  // ==========================================================================

  logic        in_valid;
  logic        in_frame_start;
  logic        in_line_start;
  logic        in_taken;
  logic [19:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_frame_start <= 1'b0;
      in_line_start  <= 1'b0;
      in_taken       <= 1'b0;
      in_data        <= '0;
    end else begin
      in_valid       <= delay2_valid;
      in_frame_start <= delay2_frame_start;
      in_line_start  <= delay2_line_start;
      in_taken       <= delay2_taken;
      if (delay2_valid)
        in_data <= delay2_data;
    end
  end

  // ==========================================================================
  // Frame context, latched at a taken frame start
  // ==========================================================================

  logic [11:0] x_sum;
  logic [11:0] y_sum;
  logic [10:0] x_limit;
  logic [10:0] y_limit;
  logic        in_take;
  logic [15:0] frame_count;

  logic [9:0]  context_x0;
  logic [10:0] context_x_end;
  logic [9:0]  context_y0;
  logic [10:0] context_y_second;
  logic [10:0] context_y_end;
  logic [10:0] context_y_last;
  logic        context_empty;
  logic [9:0]  context_threshold;
  logic [9:0]  context_saturation;
  logic [9:0]  context_black;
  frame_t      context_frame;

  assign in_take = in_valid & in_taken;
  assign x_sum   = {2'd0, cal.win_x0} + {1'b0, cal.win_w};
  assign y_sum   = {2'd0, cal.win_y0} + {1'b0, cal.win_h};
  assign x_limit = (x_sum > 12'd1024) ? 11'd1024 : x_sum[10:0];
  assign y_limit = (y_sum > 12'd1024) ? 11'd1024 : y_sum[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count        <= '0;
      context_x0         <= '0;
      context_x_end      <= '0;
      context_y0         <= '0;
      context_y_second   <= '0;
      context_y_end      <= '0;
      context_y_last     <= '0;
      context_empty      <= 1'b1;
      context_threshold  <= '0;
      context_saturation <= '0;
      context_black      <= '0;
      context_frame      <= '0;
    end else if (in_take) begin
      frame_count        <= frame_count + 16'd1;
      context_x0         <= cal.win_x0;
      context_x_end      <= x_limit;
      context_y0         <= cal.win_y0;
      context_y_second   <= {1'b0, cal.win_y0} + 11'd1;
      context_y_end      <= y_limit;
      context_y_last     <= y_limit - 11'd1;
      context_empty      <= (cal.win_h == 11'd0);
      context_threshold  <= cal.threshold;
      context_saturation <= cal.sat_level;
      context_black      <= cal.black_level;
      context_frame      <= {frame_count, active_bank};
    end
  end

  // ==========================================================================
  // Rows and pairs
  // ==========================================================================

  logic        frame_open;
  logic        window_done;
  logic        early_end;
  logic        open_next;
  logic [10:0] row_count;
  logic [9:0]  pair_count;
  logic [10:0] in_row;
  logic [9:0]  in_index;

  logic        pair_valid;
  logic        pair_taken;
  logic [10:0] pair_row;
  logic [9:0]  pair_index;
  logic [19:0] pair_data;

  // A frame start while the window is still open ends that frame there
  assign early_end = in_valid & in_frame_start & frame_open & !window_done;
  assign open_next = in_take | (frame_open & !window_done & !(in_valid & in_frame_start));

  assign in_row = !in_line_start ? row_count
                : in_frame_start ? 11'd0
                : (row_count == 11'd2047) ? row_count
                : row_count + 11'd1;
  assign in_index = in_line_start ? 10'd0 : pair_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      row_count  <= '0;
      pair_count <= '0;
      pair_valid <= 1'b0;
      pair_taken <= 1'b0;
      pair_row   <= '0;
      pair_index <= '0;
      pair_data  <= '0;
    end else begin
      frame_open <= open_next;
      pair_valid <= in_valid & open_next;
      pair_taken <= in_take;
      if (in_valid) begin
        row_count  <= in_row;
        pair_count <= in_index[9] ? in_index : in_index + 10'd1;
        pair_row   <= in_row;
        pair_index <= in_index;
        pair_data  <= in_data;
      end
    end
  end

  // ==========================================================================
  // Window and pixel thresholds
  // ==========================================================================

  logic [9:0] value_even;
  logic [9:0] value_odd;
  logic       row_inside;
  logic       first_row;
  logic       up_masked;
  logic       last_row;
  logic       inside_even;
  logic       inside_odd;
  logic       above_even;
  logic       above_odd;
  logic       sat_even;
  logic       sat_odd;
  logic       write_step;
  logic       read_step;

  assign value_even  = pair_data[9:0];
  assign value_odd   = pair_data[19:10];
  assign row_inside  = pair_valid & (pair_row >= {1'b0, context_y0}) & (pair_row < context_y_end) & !pair_index[9];
  assign first_row   = pair_row == {1'b0, context_y0};
  assign up_masked   = pair_row == context_y_second;
  assign last_row    = pair_row == context_y_last;
  assign inside_even = ({1'b0, pair_index[8:0], 1'b0} >= {1'b0, context_x0}) & ({1'b0, pair_index[8:0], 1'b0} < context_x_end);
  assign inside_odd  = ({1'b0, pair_index[8:0], 1'b1} >= {1'b0, context_x0}) & ({1'b0, pair_index[8:0], 1'b1} < context_x_end);
  assign above_even  = row_inside & inside_even & (value_even > context_threshold);
  assign above_odd   = row_inside & inside_odd & (value_odd > context_threshold);
  assign sat_even    = above_even & (value_even >= context_saturation);
  assign sat_odd     = above_odd & (value_odd >= context_saturation);

  // Every window row is written, and each row after the first also reads the
  // two rows above it to classify the previous row
  assign write_step  = row_inside;
  assign read_step   = row_inside & !first_row;
  assign window_done = (row_inside & last_row & (pair_index == 10'd511))
                     | (pair_valid & pair_taken & context_empty);

  // ==========================================================================
  // Rows with an above pixel
  // ==========================================================================

  logic first_pair;
  logic row_lit;
  logic prior_lit;
  logic center_lit;

  // The run builder steps its column powers only in rows that hold an above
  // pixel. The flag of the row being written passes on at the next row's
  // first pair, where that row starts to be read as the centre row.
  assign first_pair = pair_index == 10'd0;
  assign center_lit = first_pair ? row_lit : prior_lit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_lit   <= 1'b0;
      prior_lit <= 1'b0;
    end else if (write_step) begin
      row_lit <= (!first_pair & row_lit) | above_even | above_odd;
      if (first_pair)
        prior_lit <= row_lit;
    end
  end

  // ==========================================================================
  // Last row of a frame, classified against an empty row below
  // ==========================================================================

  typedef struct packed {
    logic       rows;
    logic [9:0] row;
    logic       up_mask;
    logic [9:0] threshold;
    logic [9:0] black;
    frame_t     frame;
  } flush_t;

  logic [9:0]  last_row_seen;
  logic        row_seen;
  logic        read_issued;
  flush_t      request;
  flush_t      pending;
  flush_t      flush;
  logic        pending_valid;
  logic        flush_active;
  logic        flush_gap;
  logic [8:0]  flush_col;
  logic        flush_step;
  logic        flush_end;
  logic        flush_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row_seen <= '0;
      row_seen      <= 1'b0;
      read_issued   <= 1'b0;
    end else begin
      read_issued <= read_step;
      if (in_take) begin
        row_seen <= 1'b0;
      end else if (write_step) begin
        row_seen <= 1'b1;
        if (pair_row[9:0] != last_row_seen)
          last_row_seen <= pair_row[9:0];
      end
    end
  end

  assign request.rows      = window_done ? row_inside : row_seen;
  assign request.row       = window_done ? pair_row[9:0] : last_row_seen;
  assign request.up_mask   = window_done ? first_row : (last_row_seen == context_y0);
  assign request.threshold = context_threshold;
  assign request.black     = context_black;
  assign request.frame     = context_frame;

  // The flush starts two cycles after the last row's final read at the
  // earliest, so that row's end marker finds a free output slot. It then
  // reads one column per cycle and stays ahead of the next frame's writes.
  // The frame end follows two cycles after the last column, behind that
  // column's row end, and the next flush may load in the same cycle.
  assign flush_step = flush_active & flush.rows & !read_step & !read_issued;
  assign flush_end  = flush_active & !flush.rows & !flush_gap & !read_step;
  assign flush_free = !flush_active | flush_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush         <= '0;
      pending       <= '0;
      pending_valid <= 1'b0;
      flush_active  <= 1'b0;
      flush_gap     <= 1'b0;
      flush_col     <= '0;
    end else begin
      flush_gap <= flush_step & (flush_col == 9'd511);
      if (flush_step) begin
        flush_col <= flush_col + 9'd1;
        if (flush_col == 9'd511)
          flush.rows <= 1'b0;
      end

      if (flush_free & (pending_valid | window_done | early_end)) begin
        flush_active  <= 1'b1;
        flush_col     <= '0;
        flush         <= pending_valid ? pending : request;
        pending       <= request;
        pending_valid <= pending_valid & (window_done | early_end);
      end else if (window_done | early_end) begin
        pending       <= request;
        pending_valid <= 1'b1;
      end else if (flush_free) begin
        flush_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Line-buffer access
  // ==========================================================================

  logic        issue_valid;
  logic        issue_frame_end;
  logic [8:0]  issue_col;
  logic [9:0]  issue_row;
  logic        issue_center;
  logic        issue_up_mask;
  logic [1:0]  issue_down;
  logic        issue_lit;
  frame_t      issue_frame;
  logic        reading;
  logic        next_center;
  logic        next_up_mask;
  logic [8:0]  read_addr;
  logic [9:0]  issue_threshold;
  logic [9:0]  issue_black;
  logic        issue_fresh;
  logic [9:0]  next_row;
  logic [9:0]  next_threshold;
  logic [9:0]  next_black;
  frame_t      next_frame;
  logic        row_change;
  logic        frame_change;

  logic        write_valid;
  logic        write_buffer;
  logic [8:0]  write_addr;
  logic [23:0] write_data;
  logic [8:0]  port_b_addr;
  logic [23:0] port_b_data;

  // Incoming rows have priority on the read port, the flush takes free cycles
  assign reading      = read_step | flush_step;
  assign next_center  = read_step ? !pair_row[0] : flush.row[0];
  assign next_up_mask = read_step ? up_masked : flush.up_mask;

  assign next_row       = read_step ? pair_row[9:0] - 10'd1 : flush.row;
  assign next_threshold = read_step ? context_threshold : flush.threshold;
  assign next_black     = read_step ? context_black : flush.black;
  assign next_frame     = read_step ? context_frame : flush.frame;

  // Row and frame fields change once per row or frame. They load only when
  // the new value differs, and each stage behind copies them only in the
  // cycle after the stage ahead took a new value (issue_fresh, mid_fresh).
  assign row_change   = reading & ((next_row != issue_row) | (next_threshold != issue_threshold)
                                  | (next_black != issue_black));
  assign frame_change = (reading | flush_end) & (next_frame != issue_frame);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid     <= 1'b0;
      issue_frame_end <= 1'b0;
      issue_col       <= '0;
      issue_row       <= '0;
      issue_center    <= 1'b0;
      issue_up_mask   <= 1'b0;
      issue_down      <= '0;
      issue_lit       <= 1'b0;
      issue_frame     <= '0;
      lb0_a_en        <= 1'b0;
      lb1_a_en        <= 1'b0;
      read_addr       <= '0;
      issue_threshold <= '0;
      issue_black     <= '0;
      issue_fresh     <= 1'b0;
    end else begin
      issue_valid     <= reading | flush_end;
      issue_frame_end <= flush_end;
      issue_fresh     <= row_change | frame_change;
      lb0_a_en        <= reading & (!next_center | !next_up_mask);
      lb1_a_en        <= reading & (next_center | !next_up_mask);
      if (reading) begin
        issue_col     <= read_step ? pair_index[8:0] : flush_col;
        issue_center  <= next_center;
        issue_up_mask <= next_up_mask;
        issue_down    <= read_step ? {above_odd, above_even} : 2'b00;
        issue_lit     <= read_step ? center_lit : 1'b1;
        read_addr     <= read_step ? pair_index[8:0] : flush_col;
      end
      if (row_change) begin
        issue_row       <= next_row;
        issue_threshold <= next_threshold;
        issue_black     <= next_black;
      end
      if (frame_change)
        issue_frame <= next_frame;
    end
  end

  // The write trails the read of the same word by one cycle, because the
  // macro has no collision handling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_buffer <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
      lb0_b_en     <= 1'b0;
      lb1_b_en     <= 1'b0;
      port_b_addr  <= '0;
      port_b_data  <= '0;
    end else begin
      write_valid <= write_step;
      if (write_step) begin
        write_buffer      <= pair_row[0];
        write_addr        <= pair_index[8:0];
        write_data[23:22] <= {sat_odd, above_odd};
        write_data[11:10] <= {sat_even, above_even};
      end

      // A value is read back only with its above bit set, so the value of a
      // pixel that is not above is not written and the word keeps an older one
      if (above_even)
        write_data[9:0] <= value_even;
      if (above_odd)
        write_data[21:12] <= value_odd;

      lb0_b_en <= write_valid & !write_buffer;
      lb1_b_en <= write_valid & write_buffer;
      if (write_valid) begin
        port_b_addr        <= write_addr;
        port_b_data[23:22] <= write_data[23:22];
        port_b_data[11:10] <= write_data[11:10];
      end
      if (write_valid & write_data[10])
        port_b_data[9:0] <= write_data[9:0];
      if (write_valid & write_data[22])
        port_b_data[21:12] <= write_data[21:12];
    end
  end

  assign lb0_a_write = 1'b0;
  assign lb1_a_write = 1'b0;
  assign lb0_a_addr  = read_addr;
  assign lb1_a_addr  = read_addr;
  assign lb0_a_wdata = '0;
  assign lb1_a_wdata = '0;
  assign lb0_b_write = 1'b1;
  assign lb1_b_write = 1'b1;
  assign lb0_b_addr  = port_b_addr;
  assign lb1_b_addr  = port_b_addr;
  assign lb0_b_wdata = {8'd0, port_b_data};
  assign lb1_b_wdata = {8'd0, port_b_data};

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        mid_valid;
  logic        mid_frame_end;
  logic [8:0]  mid_col;
  logic [9:0]  mid_row;
  logic        mid_center;
  logic        mid_up_mask;
  logic [1:0]  mid_down;
  logic        mid_lit;
  frame_t      mid_frame;
  logic [9:0]  mid_threshold;
  logic [9:0]  mid_black;
  logic        mid_fresh;

  logic        read_valid;
  logic        read_frame_end;
  logic [8:0]  read_col;
  logic [9:0]  read_row;
  logic        read_center;
  logic        read_up_mask;
  logic [1:0]  read_down;
  logic        read_lit;
  frame_t      read_frame;
  logic [9:0]  read_threshold;
  logic [9:0]  read_black;
  logic [31:0] read_word0;
  logic [31:0] read_word1;

  // Read data is registered at the macro pins with no logic in front. Its
  // load enable drives the register group's clock gate, not a multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid      <= 1'b0;
      mid_fresh      <= 1'b0;
      mid_frame_end  <= 1'b0;
      mid_col        <= '0;
      mid_row        <= '0;
      mid_center     <= 1'b0;
      mid_up_mask    <= 1'b0;
      mid_down       <= '0;
      mid_lit        <= 1'b0;
      mid_frame      <= '0;
      mid_threshold  <= '0;
      mid_black      <= '0;
      read_valid     <= 1'b0;
      read_frame_end <= 1'b0;
      read_col       <= '0;
      read_row       <= '0;
      read_center    <= 1'b0;
      read_up_mask   <= 1'b0;
      read_down      <= '0;
      read_lit       <= 1'b0;
      read_frame     <= '0;
      read_threshold <= '0;
      read_black     <= '0;
      read_word0     <= '0;
      read_word1     <= '0;
    end else begin
      mid_valid      <= issue_valid;
      mid_frame_end  <= issue_frame_end;
      mid_fresh      <= issue_fresh;
      read_valid     <= mid_valid;
      read_frame_end <= mid_frame_end;

      if (issue_valid) begin
        mid_col     <= issue_col;
        mid_center  <= issue_center;
        mid_up_mask <= issue_up_mask;
        mid_down    <= issue_down;
        mid_lit     <= issue_lit;
      end
      if (issue_fresh) begin
        mid_row       <= issue_row;
        mid_frame     <= issue_frame;
        mid_threshold <= issue_threshold;
        mid_black     <= issue_black;
      end

      if (mid_valid) begin
        read_col          <= mid_col;
        read_center       <= mid_center;
        read_up_mask      <= mid_up_mask;
        read_down         <= mid_down;
        read_lit          <= mid_lit;
        read_word0[11:10] <= lb0_a_rdata[11:10];
        read_word0[31:22] <= lb0_a_rdata[31:22];
        read_word1[11:10] <= lb1_a_rdata[11:10];
        read_word1[31:22] <= lb1_a_rdata[31:22];
      end

      // Pixel values are used only from the centre word, and only in a row
      // with an above pixel
      if (mid_valid & !mid_center & mid_lit) begin
        read_word0[9:0]   <= lb0_a_rdata[9:0];
        read_word0[21:12] <= lb0_a_rdata[21:12];
      end
      if (mid_valid & mid_center & mid_lit) begin
        read_word1[9:0]   <= lb1_a_rdata[9:0];
        read_word1[21:12] <= lb1_a_rdata[21:12];
      end
      if (mid_fresh) begin
        read_row       <= mid_row;
        read_frame     <= mid_frame;
        read_threshold <= mid_threshold;
        read_black     <= mid_black;
      end
    end
  end

  // ==========================================================================
  // Classes and runs
  // ==========================================================================

  logic        class_valid;
  run_kind_t   class_kind;
  logic [9:0]  class_row;
  logic [37:0] class_tag;
  frontier_t   class_frontier;
  logic [8:0]  class_col;
  logic [1:0]  class_above;
  logic [1:0]  class_sat;
  logic [1:0]  class_fit;
  logic        class_lit;
  logic        class_start;
  logic        class_end;
  logic [9:0]  class_weight_even;
  logic [9:0]  class_weight_odd;
  logic [9:0]  class_signal_even;
  logic [9:0]  class_signal_odd;
  logic        classify_busy;
  logic        builder_busy;

  pixel_classify u_classify (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (read_valid),
    .in_frame_end     (read_frame_end),
    .in_col           (read_col),
    .in_row           (read_row),
    .in_center        (read_center),
    .in_up_mask       (read_up_mask),
    .in_down          (read_down),
    .in_lit           (read_lit),
    .in_frame         (read_frame),
    .in_threshold     (read_threshold),
    .in_black         (read_black),
    .word0            (read_word0),
    .word1            (read_word1),
    .out_valid        (class_valid),
    .out_kind         (class_kind),
    .out_row          (class_row),
    .out_tag          (class_tag),
    .out_col          (class_col),
    .out_above        (class_above),
    .out_sat          (class_sat),
    .out_fit          (class_fit),
    .out_lit          (class_lit),
    .out_start        (class_start),
    .out_end          (class_end),
    .out_weight_even  (class_weight_even),
    .out_weight_odd   (class_weight_odd),
    .out_signal_even  (class_signal_even),
    .out_signal_odd   (class_signal_odd),
    .frontier         (class_frontier),
    .busy             (classify_busy)
  );

  // The frontier follows the run builder's five stages, so that every run
  // classified before it has reached the run FIFO when the labeler reads it
  frontier_t frontier_delay [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        frontier_delay[i] <= '0;
      end
    end else begin
      frontier_delay[0] <= class_frontier;
      for (int i = 1; i < 5; i++) begin
        frontier_delay[i] <= frontier_delay[i - 1];
      end
    end
  end

  assign frontier = frontier_delay[4];

  run_builder u_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (class_valid),
    .in_kind          (class_kind),
    .in_row           (class_row),
    .in_tag           (class_tag),
    .in_col           (class_col),
    .in_above         (class_above),
    .in_sat           (class_sat),
    .in_fit           (class_fit),
    .in_lit           (class_lit),
    .in_start         (class_start),
    .in_end           (class_end),
    .in_weight_even   (class_weight_even),
    .in_weight_odd    (class_weight_odd),
    .in_signal_even   (class_signal_even),
    .in_signal_odd    (class_signal_odd),
    .run_valid        (run_valid),
    .run_kind         (run_kind),
    .run              (run),
    .run_y            (run_y),
    .run_frame        (run_frame),
    .busy             (builder_busy)
  );

  // ==========================================================================
  // Busy, held in the gated domain
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= delay2_taken | in_take | frame_open | pair_valid | flush_active | pending_valid
            | issue_valid | write_valid | lb0_b_en | lb1_b_en | mid_valid | read_valid
            | classify_busy | builder_busy;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    assert (!(lb0_a_en & lb0_b_en & (lb0_a_addr == lb0_b_addr)))
      else $error("pixel_front: line buffer 0 read and write at %0d", lb0_a_addr);
    assert (!(lb1_a_en & lb1_b_en & (lb1_a_addr == lb1_b_addr)))
      else $error("pixel_front: line buffer 1 read and write at %0d", lb1_a_addr);
  end

endmodule
