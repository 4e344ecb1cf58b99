// ----------------------------------------------------------------------------
// labeler.sv    run labeling, merges and closes
// ----------------------------------------------------------------------------

module labeler
  import centroider_pkg::*;
#(
  parameter int unsigned FIFO_DEPTH = 20
) (
  input  logic        clk,
  input  logic        rst_n,

  // Run stream
  input  logic        run_valid,
  input  run_kind_t   run_kind,
  input  run_t        run,
  input  logic [9:0]  run_y,
  input  frame_t      run_frame,
  input  frontier_t   frontier,

  // Run table. Port A reads the previous row. Port B writes the current row,
  // and reads the previous row beside port A in cycles without a write.
  output logic        rt_a_en,
  output logic        rt_a_write,
  output logic [8:0]  rt_a_addr,
  output logic [31:0] rt_a_wdata,
  input  logic [31:0] rt_a_rdata,
  output logic        rt_b_en,
  output logic        rt_b_write,
  output logic [8:0]  rt_b_addr,
  output logic [31:0] rt_b_wdata,
  input  logic [31:0] rt_b_rdata,

  // Parent table
  output logic        pt_en,
  output logic        pt_write,
  output logic [7:0]  pt_addr,
  output logic [15:0] pt_wdata,
  input  logic [15:0] pt_rdata,

  // Accumulator commands
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_kind,
  output logic [7:0]  cmd_read_label,
  output logic [7:0]  cmd_write_label,
  output logic [9:0]  cmd_y,
  output run_t        cmd_run,
  input  logic        release_valid,
  input  logic [7:0]  release_label,

  // Close interface
  output logic        close_valid,
  input  logic        close_ready,
  output logic        close_frame_end,
  output logic [7:0]  close_label,
  output frame_t      close_frame,
  output loss_t       close_loss,
  output logic        close_lost,

  // Counter pulses
  output logic        ev_label_short,
  output logic        ev_row_limit,
  output logic        ev_fifo_overflow,
  output logic        ev_fit_drop,

  output logic        wake,
  output logic        busy
);

  // Command codes, shared with the accumulator
  localparam logic [1:0] CMD_UPDATE = 2'd0;
  localparam logic [1:0] CMD_LOAD   = 2'd1;
  localparam logic [1:0] CMD_MERGE  = 2'd2;

  localparam int unsigned PREFETCH = 4;
  localparam int unsigned BACK     = 8;
  localparam int unsigned STAGED   = PREFETCH + 2;

  // Progress entries of an open run use the kind code that the package
  // leaves free
  localparam run_kind_t RK_PROGRESS = run_kind_t'(2'd3);

  // ==========================================================================
  // Run FIFO
  // ==========================================================================

  logic       head_valid;
  run_kind_t  head_kind;
  run_t       head_run;
  logic [9:0] head_y;
  frame_t     head_frame;
  logic [7:0] head_drops;
  logic       pop_head;
  logic       fifo_overflow;
  logic       fifo_empty;
  logic       fifo_in_valid;
  logic       progress_room;
  logic [1:0] progress_held;
  logic [1:0] progress_held_next;
  logic       head_progress;
  logic       head_scan;
  logic       next_valid;
  run_kind_t  next_kind;
  logic [9:0] next_x_start;
  logic [8:0] next_above_first;
  logic [8:0] next_above_end;

  // A progress entry is taken only into an empty FIFO or behind a lone
  // progress entry, so it never costs a run its place, never meets a fold,
  // and its run is never dropped. The room is known from a register, which
  // keeps the test shallow on the FIFO's write enables.
  assign fifo_in_valid = run_valid && !(run_kind == RK_PROGRESS && !progress_room);

  // Entries held while the FIFO holds progress entries only
  always_comb begin
    progress_held_next = progress_held;
    if (fifo_in_valid && run_kind != RK_PROGRESS) begin
      progress_held_next = 2'd0;
    end else if (fifo_in_valid && !(pop_head && progress_held != 2'd0)) begin
      progress_held_next = progress_held + 2'd1;
    end else if (!fifo_in_valid && pop_head && progress_held != 2'd0) begin
      progress_held_next = progress_held - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress_room <= 1'b1;
      progress_held <= '0;
    end else begin
      progress_room <= (fifo_empty && !fifo_in_valid) || (progress_held_next == 2'd1);
      progress_held <= progress_held_next;
    end
  end

  run_fifo #(
    .DEPTH   (FIFO_DEPTH),
    .RESERVE (2)
  ) u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (fifo_in_valid),
    .in_kind      (run_kind),
    .in_run       (run),
    .in_y         (run_y),
    .in_frame     (run_frame),
    .head_valid   (head_valid),
    .head_kind    (head_kind),
    .head_run     (head_run),
    .head_y       (head_y),
    .head_frame   (head_frame),
    .head_drops   (head_drops),
    .pop          (pop_head),
    .next_valid   (next_valid),
    .next_kind    (next_kind),
    .next_x_start (next_x_start),
    .next_above_first (next_above_first),
    .next_above_end   (next_above_end),
    .overflow     (fifo_overflow),
    .empty        (fifo_empty)
  );

  logic [9:0] x_start;
  logic [9:0] x_end;

  assign x_start       = head_run.x_start;
  assign x_end         = head_run.x_end;
  assign head_progress = head_kind == RK_PROGRESS;
  assign head_scan     = head_kind == RK_RUN || head_progress;

  // ==========================================================================
  // Run table banks
  // ==========================================================================

  typedef struct packed {
    logic [7:0] label;
    logic [9:0] x_end;
    logic [9:0] x_start;
  } table_entry_t;

  logic                current_bank;
  logic [8:0]          current_count;
  logic [8:0]          previous_count;
  logic [8:0]          read_pointer;
  logic                previous_valid;
  logic [9:0]          next_y;
  logic                adjacent;
  logic                row_full;

  // The previous row's y is stored already incremented, which keeps the
  // adder off the clock gate enables that adjacent feeds.
  assign adjacent = previous_valid && (next_y == head_y);
  assign row_full = current_count[8];

  // ==========================================================================
  // Previous row prefetch
  // ==========================================================================

  table_entry_t        prefetch [PREFETCH];
  logic [2:0]          prefetch_count;
  table_entry_t        back [BACK];
  logic [2:0]          back_read;
  logic [2:0]          back_write;
  logic [3:0]          back_count;
  logic [3:0]          waiting_count;
  table_entry_t        incoming [2];
  logic [1:0]          incoming_count;
  logic                refill_owed;
  logic                read_issued;
  logic                read_captured;
  logic [31:0]         table_capture;
  logic                prefetch_issue;
  logic                read_two;
  logic                issued_two;
  logic                captured_two;
  logic [31:0]         second_capture;
  logic [2:0]          reads_in_flight;
  logic                write_possible;
  logic                gap_after;
  logic [8:0]          index_after_two;
  logic                after_in_row;
  logic [8:0]          previous_last;
  logic [8:0]          head_last;
  logic                prefetch_pop;
  logic                pop_two;
  logic                prefetch_clear;
  logic                previous_drained;
  logic                head_drained;
  logic                previous_exact;
  logic                row_exact;
  logic                row_exact_next;
  logic                next_scan;
  logic                head_reads;
  logic [8:0]          read_index;
  logic [8:0]          index_after;
  logic                index_in_row;
  logic                skip_head;
  logic                skip_next;
  logic                skip_frontier;
  logic                skip_none;
  logic [8:0]          issued_index;
  logic [8:0]          captured_index;
  logic                head_outstanding;
  logic                frontier_ready;
  logic                frontier_work;
  logic [9:0]          look_x_start;
  logic                marker_at_head;
  table_entry_t        first;
  table_entry_t        second;
  logic                scan_pass;
  logic                lookahead_pass;
  logic                pass_now;
  logic                head_scanning;
  table_entry_t        staged [STAGED];
  logic [STAGED-1:0]   passed_head;
  logic [STAGED-1:0]   passed_next;
  logic [STAGED-1:0]   beyond_head;
  logic [STAGED-1:0]   pass_code;
  logic [STAGED:0]     pass_select;
  logic [STAGED:0]     behind_select;
  logic                leave_after_one;
  logic                leave_after_two;
  logic                pass_behind;
  table_entry_t        passed_shift [PREFETCH];
  table_entry_t        behind_shift [PREFETCH];

  typedef struct packed {
    logic [2:0] count;
    logic [2:0] read;
    logic [3:0] waiting;
  } fill_t;

  fill_t               fill_by_count [STAGED + 1];
  fill_t               fill_passed;
  fill_t               fill_behind;
  fill_t               fill;

  assign marker_at_head   = head_valid && !head_scan;
  assign previous_drained = (read_pointer >= previous_count) && !read_issued && !read_captured &&
                            (back_count == 0);
  assign reads_in_flight  = 3'(read_issued) + 3'(issued_two) + 3'(read_captured) + 3'(captured_two);
  assign prefetch_issue   = !marker_at_head && index_in_row &&
                            (4'(prefetch_count) + back_count + 4'(reads_in_flight) < 4'(PREFETCH + BACK));
  assign first            = prefetch[0];
  assign second           = prefetch[1];

  // Skips over the row above. The front end tags every run with the index
  // range of the runs above that it can overlap, counted from the row
  // above's pixels. Runs above outside every range are never read: the read
  // pointer skips to the head's range, and once the head's range is issued,
  // to the range of the entry after it. The indices match the table only
  // when every run of the row above was written, so a row that lost runs
  // is read in order.
  assign next_scan  = next_valid && (next_kind == RK_RUN || next_kind == RK_PROGRESS);
  assign head_reads = head_valid && head_scan && !scan_done && (read_pointer < head_run.above_end);

  // With no entry waiting, the front end's frontier of the same row stands
  // in for the next entry, so the prefetch keeps up with the pixels and
  // holds the first runs above of a run before it arrives
  assign frontier_ready = previous_exact && !next_valid && (frontier.row == next_y) &&
                          (!head_valid || (head_scan && scan_done));

  // The three skips exclude each other, so each candidate is compared and
  // incremented beside the others and a one-hot select picks the result,
  // which keeps the read address and the pointer's next value shallow
  assign skip_head     = previous_exact && !marker_at_head && head_reads &&
                         (read_pointer < head_run.above_first);
  assign skip_next     = previous_exact && !marker_at_head && !head_reads && next_scan &&
                         (read_pointer < next_above_first);
  assign skip_frontier = frontier_ready && (read_pointer < frontier.first);
  assign skip_none     = !skip_head && !skip_next && !skip_frontier;

  assign read_index   = ({9{skip_none}} & read_pointer) |
                        ({9{skip_head}} & head_run.above_first) |
                        ({9{skip_next}} & next_above_first) |
                        ({9{skip_frontier}} & frontier.first);
  assign index_in_row = (skip_none && read_pointer < previous_count) ||
                        (skip_head && head_run.above_first < previous_count) ||
                        (skip_next && next_above_first < previous_count) ||
                        (skip_frontier && frontier.first < previous_count);
  assign index_after  = ({9{skip_none}} & (read_pointer + 9'd1)) |
                        ({9{skip_head}} & (head_run.above_first + 9'd1)) |
                        ({9{skip_next}} & (next_above_first + 9'd1)) |
                        ({9{skip_frontier}} & (frontier.first + 9'd1));
  assign index_after_two = ({9{skip_none}} & (read_pointer + 9'd2)) |
                           ({9{skip_head}} & (head_run.above_first + 9'd2)) |
                           ({9{skip_next}} & (next_above_first + 9'd2)) |
                           ({9{skip_frontier}} & (frontier.first + 9'd2));
  assign after_in_row    = (skip_none && read_pointer < previous_last) ||
                           (skip_head && head_run.above_first < previous_last) ||
                           (skip_next && next_above_first < previous_last) ||
                           (skip_frontier && frontier.first < previous_last);
  assign previous_last   = previous_count - 9'd1;
  assign head_last       = head_run.above_end - 9'd1;

  // Port B reads the entry after port A's when the prefetch has room for
  // both and no table write can come in the cycle. A write needs the run's
  // root, so the test reads root_valid and not the late write decision, and
  // port B's address never waits for the engine. The second read also stops
  // where the read pointer would skip the runs above between the head's
  // range and the next entry's.
  assign write_possible = head_valid && head_scan && root_valid;
  assign gap_after      = previous_exact && head_reads && next_scan && (read_index == head_last) &&
                          (head_run.above_end < next_above_first);
  assign read_two       = prefetch_issue && !write_possible && !gap_after && after_in_row &&
                          (4'(prefetch_count) + back_count + 4'(reads_in_flight) + 4'd2 <= 4'(PREFETCH + BACK));

  // With exact ranges the head has its last run above once nothing of its
  // range is still to come. An entry in the ring counts as outstanding
  // without a compare, which keeps the ring's read select off the pop
  // decision, and the ring holds entries only while the prefetch is full or
  // is being refilled.
  assign head_outstanding = (read_pointer < head_run.above_end) ||
                            (read_issued && issued_index < head_run.above_end) ||
                            (read_captured && captured_index < head_run.above_end) ||
                            (back_count != 0);
  assign head_drained     = previous_drained || (previous_exact && !head_outstanding);

  assign rt_a_en    = prefetch_issue;
  assign rt_a_write = 1'b0;
  assign rt_a_addr  = {!current_bank, read_index[7:0]};
  assign rt_a_wdata = '0;

  // Read data goes straight into the capture registers at the macro pins.
  // Port B's read always comes with port A's, one index higher, so port A's
  // index and flags also stand for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      read_captured  <= 1'b0;
      issued_two     <= 1'b0;
      captured_two   <= 1'b0;
      table_capture  <= '0;
      second_capture <= '0;
      issued_index   <= '0;
      captured_index <= '0;
    end else begin
      read_issued   <= prefetch_issue;
      read_captured <= read_issued;
      issued_two    <= read_two;
      captured_two  <= issued_two;
      if (prefetch_issue) begin
        issued_index <= read_index;
      end
      if (read_issued) begin
        table_capture  <= rt_a_rdata;
        captured_index <= issued_index;
      end
      if (issued_two) begin
        second_capture <= rt_b_rdata;
      end
    end
  end

  // ==========================================================================
  // Waiting entries
  // ==========================================================================

  // Reads that the prefetch has no room for wait in a ring behind it, in
  // table order and ahead of the captures. The first two waiting entries
  // are offered to the prefetch in every cycle. Every capture is written
  // into the ring, and one that the prefetch takes at once is stepped over,
  // so the ring's write enables never wait for the pop decision.
  assign waiting_count = back_count + 4'(read_captured) + 4'(captured_two);

  always_comb begin
    incoming[0] = back[back_read];
    incoming[1] = back[back_read + 3'd1];
    if (back_count == 0) begin
      incoming[0] = table_capture[27:0];
      incoming[1] = second_capture[27:0];
    end else if (back_count == 1) begin
      incoming[1] = table_capture[27:0];
    end
    incoming_count = (waiting_count >= 4'd2) ? 2'd2 : 2'(waiting_count);
  end

  // Prefetch entries, then the two offered
  always_comb begin
    for (int j = 0; j < PREFETCH; j++) begin
      staged[j] = prefetch[j];
    end
    staged[PREFETCH]     = incoming[0];
    staged[PREFETCH + 1] = incoming[1];
    for (int j = 0; j < STAGED; j++) begin
      for (int k = 0; k < 2; k++) begin
        if (j >= k && 3'(j - k) == prefetch_count) begin
          staged[j] = incoming[k];
        end
      end
    end
  end

  // Entries that stay after the pops fill the prefetch, and the offered
  // ones that do not fit keep waiting. The fill is worked out for every
  // count of pops from registers alone, and the pass and the pop decision
  // only pick one.
  function automatic fill_t fill_after(input logic [2:0] popped, input logic [2:0] front_count,
                                       input logic [1:0] offered, input logic [2:0] ring_read,
                                       input logic [3:0] waiting);
    logic [2:0] room;
    logic [1:0] taken;
    fill_t      result;
    room           = 3'(PREFETCH) - front_count + popped;
    taken          = (room >= 3'(offered)) ? offered : 2'(room);
    result.count   = front_count - popped + 3'(taken);
    result.read    = ring_read + 3'(taken);
    result.waiting = waiting - 4'(taken);
    return result;
  endfunction

  always_comb begin
    for (int j = 0; j <= STAGED; j++) begin
      fill_by_count[j] = fill_after(3'(j), prefetch_count, incoming_count, back_read, waiting_count);
    end
  end

  // A pass and the entries that leave behind the head's last joins each
  // shift by the edge of their own code, and the late decisions only pick
  // among the shifted copies
  always_comb begin
    fill_passed = '0;
    fill_behind = '0;
    for (int j = 0; j <= STAGED; j++) begin
      fill_passed |= pass_select[j] ? fill_by_count[j] : '0;
      fill_behind |= behind_select[j] ? fill_by_count[j] : '0;
    end
  end
  assign fill = pass_now     ? fill_passed :
                pass_behind  ? fill_behind :
                pop_two      ? fill_by_count[2] :
                prefetch_pop ? fill_by_count[1] :
                               fill_by_count[0];

  always_comb begin
    for (int i = 0; i < PREFETCH; i++) begin
      passed_shift[i] = '0;
      behind_shift[i] = '0;
      for (int j = 0; j < STAGED - i; j++) begin
        passed_shift[i] |= pass_select[j] ? staged[i + j] : '0;
        behind_shift[i] |= behind_select[j] ? staged[i + j] : '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
      read_pointer   <= '0;
      back_read      <= '0;
      back_write     <= '0;
      back_count     <= '0;
      for (int i = 0; i < PREFETCH; i++) begin
        prefetch[i] <= '0;
      end
    end else if (prefetch_clear) begin
      prefetch_count <= '0;
      read_pointer   <= '0;
      back_read      <= '0;
      back_write     <= '0;
      back_count     <= '0;
    end else begin
      read_pointer <= !prefetch_issue ? read_index : read_two ? index_after_two : index_after;

      // Shift out the entries that leave, and take the offered ones
      if (pass_now || prefetch_pop || incoming_count != 0) begin
        for (int i = 0; i < PREFETCH; i++) begin
          if (pass_now) begin
            prefetch[i] <= passed_shift[i];
          end else if (pass_behind) begin
            prefetch[i] <= behind_shift[i];
          end else if (pop_two) begin
            prefetch[i] <= staged[i + 2];
          end else if (prefetch_pop) begin
            prefetch[i] <= staged[i + 1];
          end else begin
            prefetch[i] <= staged[i];
          end
        end
      end
      prefetch_count <= fill.count;

      back_read  <= fill.read;
      back_write <= back_write + 3'(read_captured) + 3'(captured_two);
      back_count <= fill.waiting;
    end
  end

  // Ring slots, written from the captures only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BACK; i++) begin
        back[i] <= '0;
      end
    end else begin
      if (read_captured) begin
        back[back_write] <= table_capture[27:0];
      end
      if (captured_two) begin
        back[back_write + 3'd1] <= second_capture[27:0];
      end
    end
  end

  // The clock gate stays open while waiting entries can move up
  assign refill_owed = (back_count != 0) && (prefetch_count != 3'(PREFETCH));

  // ==========================================================================
  // Parent table
  // ==========================================================================

  logic       parent_read;
  logic       parent_read_done;
  logic [7:0] parent_read_label;
  logic       parent_write;
  logic [7:0] parent_write_label;
  logic [7:0] parent_write_value;
  logic [7:0] parent_capture;

  assign pt_en    = parent_read || parent_write;
  assign pt_write = parent_write;
  assign pt_addr  = parent_write ? parent_write_label : parent_read_label;
  assign pt_wdata = {8'd0, parent_write_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parent_read_done <= 1'b0;
      parent_capture   <= '0;
    end else begin
      parent_read_done <= parent_read;
      if (parent_read_done) begin
        parent_capture <= pt_rdata[7:0];
      end
    end
  end

  // ==========================================================================
  // Label pool
  // ==========================================================================

  logic [7:0] lookup_label;
  logic       lookup_root;
  logic       overlap_merged;
  logic       parent_merged;
  logic       free_any;
  logic [7:0] free_label;
  logic       alloc;
  logic       touch;
  logic [7:0] touch_label;
  logic       merge;
  logic [7:0] merge_label;
  logic       row_end;
  logic       frame_end;
  logic       frame_lost;
  logic       loss_seen;
  logic       offer_valid;
  logic [7:0] offer_label;
  logic       offer_lost;
  logic       offer_drop;
  logic       closing_any;
  logic       queued_any;
  logic       token_valid;

  label_pool u_pool (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_label   (lookup_label),
    .lookup_root    (lookup_root),
    .overlap_label  (first.label),
    .overlap_merged (overlap_merged),
    .parent_label   (parent_capture),
    .parent_merged  (parent_merged),
    .free_any       (free_any),
    .free_label     (free_label),
    .alloc          (alloc),
    .touch          (touch),
    .touch_label    (touch_label),
    .merge          (merge),
    .merge_label    (merge_label),
    .row_end        (row_end),
    .frame_end      (frame_end),
    .lost           (loss_seen),
    .offer_ready    (close_ready),
    .offer_valid    (offer_valid),
    .offer_label    (offer_label),
    .offer_lost     (offer_lost),
    .offer_drop     (offer_drop),
    .closing_any    (closing_any),
    .release_valid  (release_valid),
    .release_label  (release_label),
    .queued_any     (queued_any)
  );

  // ==========================================================================
  // Run engine
  // ==========================================================================

  // One flop per state, all clear while scanning. Every state test reads
  // one flop, so no decode sits ahead of the lookup selects and the pop.
  typedef struct packed {
    logic frame_token;
    logic frame_wait;
    logic eval;
    logic walk;
  } engine_state_t;

  localparam engine_state_t ENGINE_SCAN        = 4'b0000;
  localparam engine_state_t ENGINE_WALK        = 4'b0001;
  localparam engine_state_t ENGINE_EVAL        = 4'b0010;
  localparam engine_state_t ENGINE_FRAME_WAIT  = 4'b0100;
  localparam engine_state_t ENGINE_FRAME_TOKEN = 4'b1000;

  engine_state_t engine_state;
  engine_state_t engine_state_next;
  logic          scan_done;
  logic          scan_done_next;
  logic          root_valid;
  logic          root_valid_next;
  logic [7:0]    root;
  logic [7:0]    root_next;
  logic          sums_taken;
  logic          sums_taken_now;
  logic          update_owed;
  logic          update_owed_next;
  logic          progress_done;
  logic          carry_valid;
  logic          carry_valid_next;
  logic [9:0]    carry_x_end;
  logic          carry_hit;
  logic          carry_join;
  logic          carry_joined;
  logic          first_done;
  logic          drops_taken;
  logic          known_valid;
  logic          known_valid_next;
  logic [7:0]    known_label;
  logic [7:0]    known_label_next;
  logic          known_hit;
  logic          known_join;
  logic          first_overlaps;
  logic          second_overlaps;
  logic          first_own;
  logic          second_own;
  logic          lead_popped;
  logic          second_done;

  logic          command_free;
  logic          command_issue;
  logic [1:0]    command_kind;
  logic [7:0]    command_read;
  logic [7:0]    command_write;

  logic          done_now;
  logic          root_hit;
  logic          lookahead_done;
  logic          table_write;
  logic          drop_row_limit;
  logic          drop_label_short;
  logic          token_load;
  logic          token_done;
  logic          lookup_below_root;
  logic          lookup_is_root;
  logic [7:0]    keep_label;
  logic [7:0]    gone_label;

  assign command_free   = !cmd_valid || cmd_ready;
  assign sums_taken_now = sums_taken || (cmd_valid && cmd_ready && cmd_kind != CMD_MERGE);
  assign lookahead_done = (prefetch_count >= 3'd2) ? (second.x_start > x_end)
                                                   : head_drained;
  assign first_done     = (prefetch_count != 3'd0) ? (first.x_start > x_end)
                                                   : head_drained;
  assign second_done    = (prefetch_count >= 3'd3) ? (prefetch[2].x_start > x_end)
                                                   : head_drained;

  // The previous-row run that a run's scan ends on, when it reaches past the
  // run, leaves the prefetch into the carry register. Its root is then the
  // run's root, which stays in root, so the next run joins it without a
  // lookup, or drops it in the same cycle as its first lookup.
  assign carry_hit = carry_valid && (carry_x_end >= x_start);

  // The label of the last run above that was walked to the run's root is
  // kept, so further runs above with that label join without a walk. Later
  // merges only repoint the run's root, which that label still reaches.
  assign known_hit = known_valid && root_valid && (first.label == known_label);

  // Runs above that lead to the run's root without a walk leave two at a
  // time: the carry is joined together with the first entry, and any lead
  // entry together with the second, so a run joins up to four of them in
  // its two cycles. The root compare needs a valid root, except on the
  // carry, whose root is held from the run before.
  assign first_overlaps  = (prefetch_count != 3'd0) && (first.x_start <= x_end);
  assign second_overlaps = (prefetch_count >= 3'd2) && (second.x_start <= x_end);
  assign first_own       = (first.label == root) ||
                           (known_valid && root_valid && (first.label == known_label));
  assign second_own      = (second.label == first.label) ||
                           ((root_valid || carry_hit) && (second.label == root)) ||
                           (known_valid && root_valid && (second.label == known_label));

  // Both candidate labels are compared with the root, and the state picks
  // the results
  assign lookup_label      = engine_state.eval ? parent_capture : first.label;
  assign lookup_below_root = engine_state.eval ? (parent_capture < root) : (first.label < root);
  assign lookup_is_root    = engine_state.eval ? (parent_capture == root) : (first.label == root);
  assign keep_label        = lookup_below_root ? lookup_label : root;
  assign gone_label        = lookup_below_root ? root : lookup_label;

  always_comb begin
    engine_state_next  = engine_state;
    scan_done_next     = scan_done;
    root_valid_next    = root_valid;
    root_next          = root;
    command_issue      = 1'b0;
    command_kind       = CMD_UPDATE;
    command_read       = lookup_label;
    command_write      = lookup_label;
    prefetch_pop       = 1'b0;
    prefetch_clear     = 1'b0;
    parent_read        = 1'b0;
    parent_read_label  = lookup_label;
    parent_write       = 1'b0;
    parent_write_label = gone_label;
    parent_write_value = keep_label;
    update_owed_next   = update_owed;
    progress_done      = 1'b0;
    carry_valid_next   = carry_valid;
    carry_join         = 1'b0;
    carry_joined       = 1'b0;
    known_valid_next   = known_valid;
    known_label_next   = known_label;
    known_join         = 1'b0;
    lead_popped        = 1'b0;
    pop_two            = 1'b0;
    touch              = 1'b0;
    touch_label        = lookup_label;
    merge              = 1'b0;
    merge_label        = gone_label;
    alloc              = 1'b0;
    table_write        = 1'b0;
    pop_head           = 1'b0;
    drop_row_limit     = 1'b0;
    drop_label_short   = 1'b0;
    row_end            = 1'b0;
    frame_end          = 1'b0;
    token_load         = 1'b0;
    token_done         = 1'b0;
    done_now           = 1'b0;
    root_hit           = 1'b0;

    if (head_valid && head_scan) begin

      // Scan the previous row
      if (!scan_done) begin
        if (engine_state.walk) begin
          engine_state_next = ENGINE_EVAL;
        end else if (engine_state.eval) begin
          if (parent_merged) begin
            parent_read       = 1'b1;
            engine_state_next = ENGINE_WALK;
          end else begin
            root_hit = 1'b1;
          end
        end else begin
          if (row_full) begin
            drop_row_limit = !head_progress;
            done_now       = head_progress;
          end else if (!adjacent) begin
            done_now = 1'b1;
          end else if (carry_hit) begin
            carry_join = 1'b1;
          end else if (prefetch_count == 0) begin
            carry_valid_next = 1'b0;
            done_now         = head_drained;
          end else if (scan_pass) begin
            carry_valid_next = 1'b0;
          end else if (first.x_start > x_end) begin
            carry_valid_next = 1'b0;
            done_now         = 1'b1;
          end else if (known_hit) begin
            carry_valid_next = 1'b0;
            known_join       = 1'b1;
          end else if (overlap_merged) begin
            carry_valid_next  = 1'b0;
            parent_read       = 1'b1;
            engine_state_next = ENGINE_WALK;
          end else begin
            carry_valid_next = 1'b0;
            root_hit         = 1'b1;
          end
        end
      end

      // Update of a run whose root a progress entry found
      if (update_owed && !head_progress && command_free) begin
        command_issue    = 1'b1;
        command_kind     = CMD_UPDATE;
        command_read     = root;
        command_write    = root;
        update_owed_next = 1'b0;
      end

      // Join the root of the carried run
      if (carry_join) begin
        if (root_valid) begin
          carry_joined = 1'b1;
        end else if (command_free) begin
          command_issue    = 1'b1;
          command_kind     = CMD_UPDATE;
          command_read     = root;
          command_write    = root;
          root_valid_next  = 1'b1;
          touch            = 1'b1;
          touch_label      = root;
          carry_joined     = 1'b1;
        end
        if (carry_joined) begin
          if (carry_x_end > x_end) begin
            done_now = 1'b1;
          end else if (first_overlaps && first_own) begin
            lead_popped = 1'b1;
          end else begin
            carry_valid_next = 1'b0;
            done_now         = first_done;
          end
        end
      end

      // Join a run above of the known label
      if (known_join) begin
        lead_popped = 1'b1;
      end

      // Join the root of an overlapping run
      if (root_hit && ((command_free && (head_progress || !update_owed)) || (root_valid && lookup_is_root))) begin
        engine_state_next = ENGINE_SCAN;
        if (!root_valid) begin
          command_issue   = 1'b1;
          command_kind    = CMD_UPDATE;
          root_next       = lookup_label;
          root_valid_next = 1'b1;
          touch           = 1'b1;
        end else if (!lookup_is_root) begin
          command_issue   = 1'b1;
          command_kind    = CMD_MERGE;
          command_read    = lookup_label;
          command_write   = keep_label;
          root_next       = keep_label;
          merge           = 1'b1;
          touch           = 1'b1;
          touch_label     = keep_label;
          parent_write    = 1'b1;
        end
        if (engine_state.eval) begin
          known_valid_next = 1'b1;
          known_label_next = first.label;
        end
        lead_popped = 1'b1;
      end

      // Pop the lead entry, and the second with it when it joins too. The
      // last entry popped is carried when it reaches past the run.
      if (lead_popped) begin
        prefetch_pop = 1'b1;
        pop_two      = second_overlaps && second_own;
        if (pop_two ? (second.x_end > x_end) : (first.x_end > x_end)) begin
          carry_valid_next = 1'b1;
          done_now         = 1'b1;
        end else begin
          carry_valid_next = 1'b0;
          done_now         = pop_two ? second_done : lookahead_done;
        end
      end

      // Finish the run. A progress entry leaves its root to the entries of
      // its run that follow, and stays until its command is taken, because
      // the command takes its span from the head.
      if ((scan_done || done_now) && !drop_row_limit) begin
        scan_done_next = 1'b1;
        if (head_progress) begin
          progress_done = command_free && !command_issue;
        end else if (!root_valid && !root_valid_next) begin
          if (!free_any) begin
            drop_label_short = 1'b1;
          end else if (command_free) begin
            command_issue   = 1'b1;
            command_kind    = CMD_LOAD;
            command_read    = free_label;
            command_write   = free_label;
            root_next       = free_label;
            root_valid_next = 1'b1;
            alloc           = 1'b1;
          end
        end else if (root_valid && sums_taken_now && command_free && !command_issue) begin
          table_write = 1'b1;
        end
      end

      pop_head = table_write || drop_row_limit || drop_label_short || progress_done;
    end

    // Row end
    if (head_valid && head_kind == RK_ROW_END && !read_issued && !read_captured) begin
      row_end        = 1'b1;
      prefetch_clear = 1'b1;
      pop_head       = 1'b1;
    end

    // Frame end: close every root, then pass the frame token
    if (head_valid && head_kind == RK_FRAME_END) begin
      if (engine_state.frame_wait) begin
        if (!closing_any) begin
          token_load        = 1'b1;
          engine_state_next = ENGINE_FRAME_TOKEN;
        end
      end else if (engine_state.frame_token) begin
        if (close_ready) begin
          token_done        = 1'b1;
          prefetch_clear    = 1'b1;
          pop_head          = 1'b1;
          engine_state_next = ENGINE_SCAN;
        end
      end else begin
        if (!read_issued && !read_captured) begin
          frame_end         = 1'b1;
          engine_state_next = ENGINE_FRAME_WAIT;
        end
      end
    end
  end

  // ==========================================================================
  // Passed runs of the row above
  // ==========================================================================

  // Runs of the row above that end before a run starts are dropped from
  // the prefetch all at once, together with the reads that arrive. This is
  // done for the entry that the FIFO head loads next while the head's scan
  // is over or the FIFO is empty, so a run finds its first overlap at the
  // front of the prefetch. What is not yet read when the run reaches the
  // head is dropped in its scan cycles, as it arrives.
  assign scan_pass      = head_valid && head_scan && !scan_done && !engine_state.walk && !engine_state.eval &&
                          !row_full && adjacent && !carry_hit &&
                          ((prefetch_count == 0) || (first.x_end < x_start));
  assign lookahead_pass = (!head_valid || (head_scan && scan_done)) && (next_scan || frontier_ready);
  assign look_x_start   = next_valid ? next_x_start : frontier.x;
  assign pass_now       = scan_pass || lookahead_pass;
  assign head_scanning  = head_valid && head_scan && !scan_done;

  // Each compare reads a register, and the results are then lined up
  // behind the valid prefetch entries. An entry offered from the ring
  // counts as not passed, which keeps the ring's read select out of the
  // compares, and it can pass once it is in the prefetch.
  function automatic logic [STAGED-1:0] line_up(input logic [PREFETCH-1:0] front, input logic [1:0] offered,
                                                 input logic [2:0] front_count, input logic [1:0] offered_count);
    logic [STAGED-1:0] line;
    for (int j = 0; j < STAGED; j++) begin
      line[j] = (j < PREFETCH) && (3'(j) < front_count) && front[j % PREFETCH];
      for (int k = 0; k < 2; k++) begin
        if (j >= k && 3'(j - k) == front_count && 2'(k) < offered_count) begin
          line[j] = offered[k];
        end
      end
    end
    return line;
  endfunction

  // Length of a thermometer code as a one-hot code, from its one edge
  function automatic logic [STAGED:0] thermometer_edge(input logic [STAGED-1:0] code);
    logic [STAGED:0] edge_at;
    edge_at[0] = !code[0];
    for (int j = 1; j < STAGED; j++) begin
      edge_at[j] = code[j - 1] && !code[j];
    end
    edge_at[STAGED] = code[STAGED - 1];
    return edge_at;
  endfunction

  logic [PREFETCH-1:0] front_passed_head;
  logic [PREFETCH-1:0] front_passed_next;
  logic [PREFETCH-1:0] front_beyond;
  logic [1:0]          offered_passed_head;
  logic [1:0]          offered_passed_next;
  logic [1:0]          offered_beyond;

  always_comb begin
    for (int i = 0; i < PREFETCH; i++) begin
      front_passed_head[i] = prefetch[i].x_end < x_start;
      front_passed_next[i] = prefetch[i].x_end < look_x_start;
      front_beyond[i]      = prefetch[i].x_start > x_end;
    end
    offered_passed_head[0] = (back_count == 0) && (table_capture[19:10] < x_start);
    offered_passed_next[0] = (back_count == 0) && (table_capture[19:10] < look_x_start);
    offered_beyond[0]      = (back_count == 0) && (table_capture[9:0] > x_end);
    offered_passed_head[1] = (back_count == 0) && (second_capture[19:10] < x_start);
    offered_passed_next[1] = (back_count == 0) && (second_capture[19:10] < look_x_start);
    offered_beyond[1]      = (back_count == 0) && (second_capture[9:0] > x_end);
  end

  // The entries lie in column order, so the passed ones lead and each
  // vector is a thermometer code. Both starts are compared at once and the
  // head's state picks the code after them, to keep the head's wide fanout
  // out of the compares.
  assign passed_head = line_up(front_passed_head, offered_passed_head, prefetch_count, incoming_count);
  assign passed_next = line_up(front_passed_next, offered_passed_next, prefetch_count, incoming_count);
  assign beyond_head = line_up(front_beyond, offered_beyond, prefetch_count, incoming_count);

  // An entry behind the ones that the head pops, which lies wholly between
  // the head and the next entry, leaves with them, together with every
  // entry up to the next entry's first overlap. The tests read registers
  // only, and the pop decision picks the shifted copy.
  assign leave_after_one = passed_next[1] && beyond_head[1];
  assign leave_after_two = passed_next[2] && beyond_head[2];
  assign pass_behind     = next_scan && prefetch_pop && (pop_two ? leave_after_two : leave_after_one);

  assign pass_code     = head_scanning ? passed_head : passed_next;
  assign pass_select   = thermometer_edge(pass_code);
  assign behind_select = thermometer_edge(passed_next);

  // The clock gate opens for work on the row above while no entry waits,
  // which the registered busy cannot announce
  assign frontier_work = frontier_ready && ((read_pointer < frontier.first) || passed_next[0]);
  assign wake          = prefetch_issue || frontier_work;

  // ==========================================================================
  // Engine registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_SCAN;
      scan_done    <= 1'b0;
      root_valid   <= 1'b0;
      root         <= '0;
      sums_taken   <= 1'b0;
      update_owed  <= 1'b0;
      known_valid  <= 1'b0;
      known_label  <= '0;
    end else if (pop_head) begin
      engine_state <= engine_state_next;
      scan_done    <= 1'b0;
      root_valid   <= progress_done && root_valid_next;
      root         <= root_next;
      sums_taken   <= 1'b0;
      update_owed  <= progress_done && root_valid;
      known_valid  <= progress_done && known_valid_next;
      known_label  <= known_label_next;
    end else begin
      engine_state <= engine_state_next;
      scan_done    <= scan_done_next;
      root_valid   <= root_valid_next;
      root         <= root_next;
      sums_taken   <= sums_taken_now;
      update_owed  <= update_owed_next;
      known_valid  <= known_valid_next;
      known_label  <= known_label_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      carry_x_end <= '0;
    end else if (prefetch_clear) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= carry_valid_next;
      if (prefetch_pop) begin
        carry_x_end <= pop_two ? second.x_end : first.x_end;
      end
    end
  end

  // ==========================================================================
  // Accumulator command register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid       <= 1'b0;
      cmd_kind        <= CMD_UPDATE;
      cmd_read_label  <= '0;
      cmd_write_label <= '0;
    end else if (command_issue) begin
      cmd_valid       <= 1'b1;
      cmd_kind        <= command_kind;
      cmd_read_label  <= command_read;
      cmd_write_label <= command_write;
    end else if (cmd_ready) begin
      cmd_valid       <= 1'b0;
    end
  end

  // Sums leave from the FIFO head, which stays until the update is taken.
  // A progress entry's update carries its span without sums, so that the
  // root's word is held for the merges that follow it.
  always_comb begin
    cmd_run = head_run;
    if (head_progress) begin
      cmd_run         = '0;
      cmd_run.x_start = head_run.x_start;
      cmd_run.x_end   = head_run.x_end;
    end
  end
  assign cmd_y   = head_y;

  // ==========================================================================
  // Current row write and bank swap
  // ==========================================================================

  table_entry_t written;

  assign written.label   = root;
  assign written.x_end   = x_end;
  assign written.x_start = x_start;

  assign rt_b_en    = table_write || read_two;
  assign rt_b_write = table_write;
  assign rt_b_addr  = write_possible ? {current_bank, current_count[7:0]} : {!current_bank, index_after[7:0]};
  assign rt_b_wdata = {4'd0, written};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bank   <= 1'b0;
      current_count  <= '0;
      previous_count <= '0;
      previous_valid <= 1'b0;
      next_y         <= 10'd1;
    end else if (token_done) begin
      current_count  <= '0;
      previous_count <= '0;
      previous_valid <= 1'b0;
    end else if (row_end) begin
      current_bank   <= !current_bank;
      current_count  <= '0;
      previous_count <= current_count;
      previous_valid <= 1'b1;
      next_y         <= head_y + 10'd1;
    end else if (table_write) begin
      current_count  <= current_count + 1'b1;
    end
  end

  // ==========================================================================
  // Loss summary
  // ==========================================================================

  logic [7:0] run_drops;
  logic [7:0] fit_drops;
  logic       label_short_seen;
  logic       row_limit_seen;
  logic       overflow_seen;
  logic [8:0] run_drops_sum;
  logic       account_drops;
  logic       drop_seen;

  // A run dropped by the engine is counted from its registered event
  // pulse, a cycle late, which keeps the pop decision off the counter's
  // adder. A frame's token is loaded at least two cycles after its last
  // run left the head, so the trailer still counts every drop. Closes can
  // be offered in the cycle after a drop, so the pulse also goes straight
  // into the loss flag that they read.
  assign drop_seen     = ev_row_limit || ev_label_short;
  assign loss_seen     = frame_lost || drop_seen;
  assign account_drops = head_valid && !drops_taken;
  assign run_drops_sum = {1'b0, run_drops} +
                         (account_drops ? {1'b0, head_drops} : 9'd0) +
                         9'(drop_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_taken      <= 1'b0;
      run_drops        <= '0;
      fit_drops        <= '0;
      label_short_seen <= 1'b0;
      row_limit_seen   <= 1'b0;
      overflow_seen    <= 1'b0;
      frame_lost       <= 1'b0;
    end else if (token_done) begin
      drops_taken      <= 1'b0;
      run_drops        <= '0;
      fit_drops        <= '0;
      label_short_seen <= 1'b0;
      row_limit_seen   <= 1'b0;
      overflow_seen    <= 1'b0;
      frame_lost       <= 1'b0;
    end else begin
      drops_taken <= head_valid && !pop_head;
      run_drops   <= run_drops_sum[8] ? 8'hFF : run_drops_sum[7:0];
      if (offer_drop && fit_drops != 8'hFF) begin
        fit_drops <= fit_drops + 1'b1;
      end
      if (ev_label_short) begin
        label_short_seen <= 1'b1;
      end
      if (ev_row_limit) begin
        row_limit_seen <= 1'b1;
      end
      if (account_drops && head_drops != 0) begin
        overflow_seen <= 1'b1;
      end
      if (drop_seen || (account_drops && head_drops != 0)) begin
        frame_lost <= 1'b1;
      end
    end
  end

  // A row is exact while every one of its runs goes into the table
  assign row_exact_next = row_exact && !drop_label_short && !(account_drops && head_drops != 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_exact      <= 1'b1;
      previous_exact <= 1'b0;
    end else if (token_done) begin
      row_exact      <= 1'b1;
      previous_exact <= 1'b0;
    end else if (row_end) begin
      row_exact      <= 1'b1;
      previous_exact <= row_exact_next;
    end else begin
      row_exact      <= row_exact_next;
    end
  end

  // ==========================================================================
  // Close interface
  // ==========================================================================

  // Blobs close only at row and frame ends, and a frame end waits for its
  // closes, so the frame of the marker in process is the frame of every
  // token that follows it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_frame <= '0;
    end else if (row_end || frame_end) begin
      close_frame <= head_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      close_loss  <= '0;
    end else if (token_load) begin
      token_valid              <= 1'b1;
      close_loss.fit_drops     <= fit_drops;
      close_loss.run_drops     <= run_drops;
      close_loss.label_short   <= label_short_seen;
      close_loss.row_limit     <= row_limit_seen;
      close_loss.fifo_overflow <= overflow_seen;
      close_loss.lost          <= loss_seen;
    end else if (token_done) begin
      token_valid <= 1'b0;
    end
  end

  assign close_valid     = offer_valid || token_valid;
  assign close_frame_end = token_valid;
  assign close_label     = offer_label;
  assign close_lost      = offer_lost;

  // ==========================================================================
  // Counter pulses and busy
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_label_short   <= 1'b0;
      ev_row_limit     <= 1'b0;
      ev_fifo_overflow <= 1'b0;
      ev_fit_drop      <= 1'b0;
      busy             <= 1'b0;
    end else begin
      ev_label_short   <= drop_label_short;
      ev_row_limit     <= drop_row_limit;
      ev_fifo_overflow <= fifo_overflow;
      ev_fit_drop      <= offer_drop;
      busy             <= run_valid || !fifo_empty || cmd_valid || prefetch_issue || read_issued ||
                          read_captured || refill_owed || closing_any || queued_any || offer_valid ||
                          token_valid || fifo_overflow || release_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The pool writes a root or merge update a cycle late, and its parent
  // lookup and free list have no bypass for it. They are not read in the
  // cycle after an update, which is never an eval and keeps the run's root.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(offer_valid && token_valid));
      assert (!root_hit || lookup_root);
      assert (!(parent_read && parent_write));
      assert (!(pass_now && prefetch_pop));
      assert (!pop_two || prefetch_pop);
      assert (!(read_two && table_write));
      assert (!table_write || write_possible);
      assert ($onehot(pass_select));
      assert ($onehot(behind_select));
      assert (back_count <= 4'(BACK));
      assert ((passed_head & (passed_head + 1'b1)) == '0);
      assert ((passed_next & (passed_next + 1'b1)) == '0);
      assert ($onehot({skip_none, skip_head, skip_next, skip_frontier}));
      assert (!(marker_at_head && (root_valid || update_owed)));
      assert (!$past(touch || merge || alloc) || (root_valid && !engine_state.eval));
    end
  end

endmodule
