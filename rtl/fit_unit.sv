// ----------------------------------------------------------------------------
// fit_unit.sv    fit queue, word reads and centroid engines
// ----------------------------------------------------------------------------

module fit_unit #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Closed blobs and frame ends from the labeler
  input  logic        close_valid,
  output logic        close_ready,
  input  logic        close_frame_end,
  input  logic [7:0]  close_label,
  input  centroider_pkg::frame_t close_frame,
  input  centroider_pkg::loss_t  close_loss,
  input  logic        close_lost,

  // Word reads from the accumulator
  output logic        rd_req_valid,
  input  logic        rd_req_ready,
  output logic [7:0]  rd_req_label,
  input  logic        rd_valid,
  input  logic [3:0]  rd_lane,
  input  logic [63:0] rd_data,

  input  centroider_pkg::cal_t cal0,
  input  centroider_pkg::cal_t cal1,

  // Records and trailers to undistort
  output logic        und_valid,
  input  logic        und_ready,
  output logic        und_trailer,
  output logic        und_bank,
  output logic [31:0] und_xc,
  output logic [31:0] und_yc,
  output logic [63:0] und_beat2,
  output logic [63:0] und_beat3,

  output logic        busy
);

  import centroider_pkg::*;

  localparam int EW = (LANES > 1) ? $clog2(LANES) : 1;

  // ==========================================================================
  // Fit queue
  // ==========================================================================

  logic        head_valid;
  logic        head_frame_end;
  logic [7:0]  head_label;
  logic        head_lost;
  frame_t      head_frame;
  loss_t       head_loss;
  logic        pop;
  logic        queue_empty;

  fit_queue #(
    .DEPTH       (32),
    .TOKEN_DEPTH (4)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .push_valid     (close_valid),
    .push_ready     (close_ready),
    .push_frame_end (close_frame_end),
    .push_label     (close_label),
    .push_lost      (close_lost),
    .push_frame     (close_frame),
    .push_loss      (close_loss),
    .head_valid     (head_valid),
    .head_frame_end (head_frame_end),
    .head_label     (head_label),
    .head_lost      (head_lost),
    .head_frame     (head_frame),
    .head_loss      (head_loss),
    .pop            (pop),
    .empty          (queue_empty)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [LANES-1:0] engine_busy;
  logic [LANES-1:0] engine_free;
  logic [LANES-1:0] engine_assign;
  logic [EW-1:0]    free_index;
  logic             any_free;
  logic             reading;
  logic             trailer_valid;
  logic             issue_blob;
  logic             issue_trailer;
  logic             reref_free;

  always_comb begin
    engine_free = ~engine_busy;
    free_index  = '0;
    any_free    = 1'b0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (engine_free[i]) begin
        free_index = EW'(i);
        any_free   = 1'b1;
      end
    end
  end

  // A trailer leaves the queue only when every engine is idle, so each record
  // of its frame is already in the output register or beyond.
  assign issue_blob    = head_valid && !head_frame_end && any_free && !reading && reref_free;
  assign issue_trailer = head_valid && head_frame_end && (engine_busy == '0) && !reading && !trailer_valid;

  assign pop = issue_blob || issue_trailer;

  always_comb begin
    engine_assign = '0;
    if (issue_blob) begin
      engine_assign[free_index] = 1'b1;
    end
  end

  // ==========================================================================
  // Word read
  // ==========================================================================

  logic [EW-1:0] target;
  logic          word_valid;
  logic [3:0]    word_lane;
  logic [63:0]   word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      rd_req_label <= '0;
      reading      <= 1'b0;
      target       <= '0;
    end else begin
      if (issue_blob) begin
        rd_req_valid <= 1'b1;
        rd_req_label <= head_label;
        reading      <= 1'b1;
        target       <= free_index;
      end else if (rd_req_ready) begin
        rd_req_valid <= 1'b0;
      end
      if (word_valid && word_lane == 4'(STRIPS - 1)) begin
        reading <= 1'b0;
      end
    end
  end

  // Read data is registered at the unit edge, because the strips are far away
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_lane  <= '0;
      word_data  <= '0;
    end else begin
      word_valid <= rd_valid;
      if (rd_valid) begin
        word_lane <= rd_lane;
        word_data <= rd_data;
      end
    end
  end

  // ==========================================================================
  // Re-reference, shared by the engines
  // ==========================================================================

  // Every word is loaded into the re-reference registers, so a blob is issued
  // only when the previous owner reads its last local sum or has no fit.
  logic [LANES-1:0]        reref_start;
  logic [LANES-1:0]        reref_release;
  logic [LANES-1:0][4:0]   sum_index;
  logic [LANES-1:0][9:0]   reref_centre_x;
  logic [LANES-1:0][9:0]   reref_centre_y;
  logic [EW-1:0]           reref_owner;
  logic                    reref_busy;
  logic [35:0]             sum_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reref_free  <= 1'b1;
      reref_owner <= '0;
    end else if (issue_blob) begin
      reref_free  <= 1'b0;
      reref_owner <= free_index;
    end else if (reref_release[reref_owner]) begin
      reref_free  <= 1'b1;
    end
  end

  fit_reref u_reref (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_enable (word_valid),
    .load_lane   (word_lane),
    .load_data   (word_data),
    .start       (reref_start[reref_owner]),
    .centre_x    (reref_centre_x[reref_owner]),
    .centre_y    (reref_centre_y[reref_owner]),
    .busy        (reref_busy),
    .read_index  (sum_index[reref_owner]),
    .read_value  (sum_value)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0]        result_ready;
  logic [LANES-1:0][31:0]  result_xc;
  logic [LANES-1:0][31:0]  result_yc;
  logic [LANES-1:0][63:0]  result_beat2;
  logic [LANES-1:0][63:0]  result_beat3;
  logic [LANES-1:0]        result_bank;

  for (genvar i = 0; i < LANES; i++) begin : g_engine
    fit_engine u_engine (
      .clk          (clk),
      .rst_n        (rst_n),
      .assign_valid (engine_assign[i]),
      .assign_lost  (head_lost),
      .assign_frame (head_frame.number[7:0]),
      .assign_bank  (head_frame.bank),
      .load_enable  (word_valid && (target == EW'(i))),
      .load_lane    (word_lane),
      .load_data    (word_data),
      .reref_start  (reref_start[i]),
      .reref_busy   (reref_busy),
      .reref_release(reref_release[i]),
      .sum_index    (sum_index[i]),
      .sum_value    (sum_value),
      .centre_x     (reref_centre_x[i]),
      .centre_y     (reref_centre_y[i]),
      .cal0         (cal0),
      .cal1         (cal1),
      .result_valid (result_valid[i]),
      .result_ready (result_ready[i]),
      .result_xc    (result_xc[i]),
      .result_yc    (result_yc[i]),
      .result_beat2 (result_beat2[i]),
      .result_beat3 (result_beat3[i]),
      .result_bank  (result_bank[i]),
      .busy         (engine_busy[i])
    );
  end

  // ==========================================================================
  // Trailer
  // ==========================================================================

  logic [15:0] frame_records;
  logic [63:0] trailer_word;
  logic        trailer_bank;
  logic        trailer_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_records <= '0;
      trailer_valid <= 1'b0;
      trailer_word  <= '0;
      trailer_bank  <= 1'b0;
    end else begin
      if (issue_blob) begin
        frame_records <= frame_records + 1'b1;
      end else if (issue_trailer) begin
        frame_records <= '0;
      end
      if (issue_trailer) begin
        trailer_valid       <= 1'b1;
        trailer_bank        <= head_frame.bank;
        trailer_word        <= '0;
        trailer_word[15:0]  <= head_frame.number;
        trailer_word[31:16] <= frame_records;
        trailer_word[39:32] <= head_loss.fit_drops;
        trailer_word[47:40] <= head_loss.run_drops;
        trailer_word[48]    <= head_loss.label_short;
        trailer_word[49]    <= head_loss.row_limit;
        trailer_word[50]    <= head_loss.fifo_overflow;
        trailer_word[51]    <= head_frame.bank;
        trailer_word[63:56] <= TRAILER_MARK;
      end else if (trailer_taken) begin
        trailer_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic          output_load;
  logic          any_result;
  logic [EW-1:0] result_index;

  always_comb begin
    any_result   = 1'b0;
    result_index = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (result_valid[i]) begin
        any_result   = 1'b1;
        result_index = EW'(i);
      end
    end
  end

  // The trailer goes first, because every record still in an engine was
  // issued after it and belongs to a later frame.
  assign output_load   = !und_valid || und_ready;
  assign trailer_taken = output_load && trailer_valid;

  always_comb begin
    result_ready = '0;
    if (output_load && !trailer_valid && any_result) begin
      result_ready[result_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      und_valid   <= 1'b0;
      und_trailer <= 1'b0;
      und_bank    <= 1'b0;
      und_xc      <= '0;
      und_yc      <= '0;
      und_beat2   <= '0;
      und_beat3   <= '0;
    end else if (output_load) begin
      und_valid <= trailer_valid || any_result;
      if (trailer_valid) begin
        und_trailer <= 1'b1;
        und_bank    <= trailer_bank;
        und_xc      <= '0;
        und_yc      <= '0;
        und_beat2   <= trailer_word;
        und_beat3   <= '0;
      end else if (any_result) begin
        und_trailer <= 1'b0;
        und_bank    <= result_bank[result_index];
        und_xc      <= result_xc[result_index];
        und_yc      <= result_yc[result_index];
        und_beat2   <= result_beat2[result_index];
        und_beat3   <= result_beat3[result_index];
      end
    end
  end

  // ==========================================================================
  // Busy
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= close_valid || !queue_empty || (engine_busy != '0) || reading ||
              trailer_valid || und_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_blob && issue_trailer));
      assert (!(word_valid && !reading));
    end
  end

endmodule
