// ----------------------------------------------------------------------------
// run_fifo.sv    run and marker queue ahead of the labeler
// ----------------------------------------------------------------------------

module run_fifo
  import centroider_pkg::*;
#(
  parameter int unsigned DEPTH   = 20,
  parameter int unsigned RESERVE = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  run_kind_t   in_kind,
  input  run_t        in_run,
  input  logic [9:0]  in_y,
  input  frame_t      in_frame,

  output logic        head_valid,
  output run_kind_t   head_kind,
  output run_t        head_run,
  output logic [9:0]  head_y,
  output frame_t      head_frame,
  output logic [7:0]  head_drops,
  input  logic        pop,

  // Entry that the head register loads next
  output logic        next_valid,
  output run_kind_t   next_kind,
  output logic [9:0]  next_x_start,
  output logic [8:0]  next_above_first,
  output logic [8:0]  next_above_end,

  output logic        overflow,
  output logic        empty
);

  // ==========================================================================
  // Entry layout
  // ==========================================================================

  localparam int unsigned FRAME_BITS = $bits(frame_t);
  localparam int unsigned PTR_BITS   = $clog2(DEPTH);
  localparam int unsigned COUNT_BITS = $clog2(DEPTH + 1);

  // The pixel count of a run equals its length, so it is not stored
  typedef struct packed {
    logic [8:0]  above_first;
    logic [8:0]  above_end;
    logic [9:0]  x_start;
    logic [9:0]  x_end;
    logic [19:0] sw;
    logic [29:0] swx;
    logic [10:0] sat;
    logic [10:0] e;
    logic [19:0] sx;
    logic [29:0] sxx;
    logic [33:0] sxxx;
    logic [35:0] sxxxx;
    logic [21:0] sl;
    logic [31:0] sxl;
    logic [34:0] sxxl;
  } payload_t;

  typedef struct packed {
    run_kind_t  kind;
    logic [9:0] y;
    payload_t   payload;
  } entry_t;

  // Markers carry their frame in the low payload bits, and the rest of a
  // marker payload is never read
  entry_t incoming;

  always_comb begin
    incoming.kind            = in_kind;
    incoming.y               = in_y;
    incoming.payload.above_first = in_run.above_first;
    incoming.payload.above_end   = in_run.above_end;
    incoming.payload.x_start     = in_run.x_start;
    incoming.payload.x_end       = in_run.x_end;
    incoming.payload.sw          = in_run.sw;
    incoming.payload.swx         = in_run.swx;
    incoming.payload.sat         = in_run.sat;
    incoming.payload.e           = in_run.e;
    incoming.payload.sx          = in_run.sx;
    incoming.payload.sxx         = in_run.sxx;
    incoming.payload.sxxx        = in_run.sxxx;
    incoming.payload.sxxxx       = in_run.sxxxx;
    incoming.payload.sl          = in_run.sl;
    incoming.payload.sxl         = in_run.sxl;
    incoming.payload.sxxl        = in_run.sxxl;
    if (in_kind != RK_RUN) begin
      incoming.payload.sxxl[FRAME_BITS-1:0] = in_frame;
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   tail_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [7:0]            pending_drops;
  run_kind_t             tail_kind;

  assign empty      = count == 0;
  assign head_valid = !empty;
  assign tail_ptr   = (write_ptr == 0) ? PTR_BITS'(DEPTH - 1) : write_ptr - 1'b1;

  // ==========================================================================
  // Admission
  // ==========================================================================

  // Runs stop RESERVE entries short of full so that row and frame markers
  // always find room. Near full, a row end is folded into a marker that is
  // still waiting at the tail, and a frame end replaces a waiting row end,
  // because the labeler gives the same result for the folded sequence. The
  // tail must be at least two entries behind the head to be folded.
  // Frame ends never fold into each other. The frame admission limit keeps
  // at most three of them here while the labeler waits at a full token store.
  // A row end that folds into a frame end belongs to the next frame, so its
  // dropped runs stay pending for the next entry written.
  logic       near_full;
  logic       is_marker;
  logic       tail_marker;
  logic       fold;
  logic       fold_frame;
  logic       fold_drops;
  logic       write_entry;
  logic       drop_run;
  logic       taken;

  assign near_full   = count >= COUNT_BITS'(DEPTH - RESERVE);
  assign is_marker   = in_kind != RK_RUN;
  assign tail_marker = (count >= 3) && (tail_kind != RK_RUN);
  assign fold        = in_valid && is_marker && near_full && tail_marker &&
                       !(in_kind == RK_FRAME_END && tail_kind == RK_FRAME_END);
  assign fold_frame  = fold && (in_kind == RK_FRAME_END);
  assign fold_drops  = fold && (tail_kind == RK_ROW_END);
  assign drop_run    = in_valid && !is_marker && near_full;
  assign write_entry = in_valid && !fold && !drop_run && (count < COUNT_BITS'(DEPTH));
  assign taken       = pop && (count != 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      count     <= '0;
      tail_kind <= RK_RUN;
    end else begin
      if (write_entry) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        tail_kind <= in_kind;
      end else if (fold_frame) begin
        tail_kind <= RK_FRAME_END;
      end

      case ({write_entry, taken})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Entries and their drop counts are written with an enable only. A folded
  // frame end rewrites the tail entry with the incoming marker, so every
  // entry has a single data source.
  entry_t           store [DEPTH];
  logic [7:0]       drops [DEPTH];
  logic [DEPTH-1:0] entry_writes;
  logic [DEPTH-1:0] drops_writes;
  logic [8:0]       drops_sum;
  logic [7:0]       drops_written;

  assign drops_sum     = {1'b0, drops[tail_ptr]} + {1'b0, pending_drops};
  assign drops_written = !fold_drops ? pending_drops :
                         drops_sum[8] ? 8'hFF : drops_sum[7:0];

  for (genvar i = 0; i < DEPTH; i++) begin : slot

    logic entry_write;
    logic drops_write;

    assign entry_write = (write_entry && write_ptr == PTR_BITS'(i)) ||
                         (fold_frame && tail_ptr == PTR_BITS'(i));
    assign drops_write = (write_entry && write_ptr == PTR_BITS'(i)) ||
                         (fold_drops && tail_ptr == PTR_BITS'(i));

    assign entry_writes[i] = entry_write;
    assign drops_writes[i] = drops_write;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store[i] <= '0;
      end else if (entry_write) begin
        store[i] <= incoming;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drops[i] <= '0;
      end else if (drops_write) begin
        drops[i] <= drops_written;
      end
    end

  end

  // ==========================================================================
  // Dropped runs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_drops <= '0;
      overflow      <= 1'b0;
    end else begin
      overflow <= drop_run;
      if (drop_run) begin
        pending_drops <= (pending_drops == 8'hFF) ? 8'hFF : pending_drops + 1'b1;
      end else if (write_entry || fold_drops) begin
        pending_drops <= '0;
      end
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  // The head is a copy of the entry at the read pointer, loaded a cycle
  // ahead from the entry after it, so the labeler sees only register
  // outputs. A write into the slot that becomes the head is taken from the
  // input instead, because the store only holds it at the next edge.
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] next_select;
  entry_t           next_entry;
  logic [7:0]       next_drops;
  entry_t           head;
  logic [10:0]      head_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (taken) begin
      read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      read_select[i] = read_ptr == PTR_BITS'(i);
      next_select[i] = read_ptr == PTR_BITS'((i + DEPTH - 1) % DEPTH);
    end
  end

  always_comb begin
    next_entry = '0;
    next_drops = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_entry = next_entry | (store[i] & {$bits(entry_t){next_select[i]}});
      next_drops = next_drops | (drops[i] & {8{next_select[i]}});
    end
  end

  // Head candidates
  entry_t      head_candidate;
  logic [10:0] length_candidate;
  logic [7:0]  drops_candidate;
  logic [10:0] incoming_length;
  logic [10:0] next_length;
  logic        take_incoming;
  logic        head_load;

  assign incoming_length = {1'b0, incoming.payload.x_end} - {1'b0, incoming.payload.x_start} + 11'd1;
  assign next_length     = {1'b0, next_entry.payload.x_end} - {1'b0, next_entry.payload.x_start} + 11'd1;

  // The pop decision arrives late, so it only enables the load and the
  // candidate is chosen from the occupancy. With one entry, an input always
  // lands in the slot after the head, because folds and drops need a nearly
  // full FIFO.
  assign take_incoming = empty || (count == COUNT_BITS'(1) && in_valid);
  assign head_load     = taken || (empty && in_valid);

  always_comb begin
    if (take_incoming) begin
      head_candidate   = incoming;
      length_candidate = incoming_length;
      drops_candidate  = drops_written;
    end else begin
      head_candidate   = next_entry;
      length_candidate = next_length;
      drops_candidate  = next_drops;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      head_length <= '0;
      head_drops  <= '0;
    end else if (head_load) begin
      head        <= head_candidate;
      head_length <= length_candidate;
      head_drops  <= drops_candidate;
    end
  end

  // ==========================================================================
  // Entry after the head
  // ==========================================================================

  // The kind, start and row-above bounds of the entry after the head are
  // kept in a register beside the head, loaded the same way, so that the
  // labeler compares them without the store's select in its path. With no
  // such entry the input stands in for it.
  typedef struct packed {
    logic [8:0] above_first;
    logic [8:0] above_end;
    logic [9:0] x_start;
  } bounds_t;

  function automatic bounds_t bounds_of(input payload_t payload);
    bounds_of.above_first = payload.above_first;
    bounds_of.above_end   = payload.above_end;
    bounds_of.x_start     = payload.x_start;
  endfunction

  logic [DEPTH-1:0] far_select;
  logic [1:0]       far_kind;
  bounds_t          far_bounds;
  logic             after_valid;
  run_kind_t        after_kind;
  bounds_t          after_bounds;
  logic             hold_valid;
  run_kind_t        hold_kind;
  bounds_t          hold_bounds;
  logic             shift_valid;
  run_kind_t        shift_kind;
  bounds_t          shift_bounds;

  always_comb begin
    far_kind   = '0;
    far_bounds = '0;
    for (int i = 0; i < DEPTH; i++) begin
      far_select[i] = read_ptr == PTR_BITS'((i + DEPTH - 2) % DEPTH);
      far_kind      = far_kind | (store[i].kind & {2{far_select[i]}});
      far_bounds    = far_bounds | (bounds_of(store[i].payload) & {$bits(bounds_t){far_select[i]}});
    end
  end

  // Without a pop the entry after the head stays, and with one it moves up
  always_comb begin
    hold_valid   = 1'b0;
    hold_kind    = incoming.kind;
    hold_bounds  = bounds_of(incoming.payload);
    shift_valid  = 1'b0;
    shift_kind   = incoming.kind;
    shift_bounds = bounds_of(incoming.payload);
    if (count >= COUNT_BITS'(2)) begin
      hold_valid  = 1'b1;
      hold_kind   = next_entry.kind;
      hold_bounds = bounds_of(next_entry.payload);
    end else if (count == COUNT_BITS'(1)) begin
      hold_valid  = in_valid;
    end
    if (count >= COUNT_BITS'(3)) begin
      shift_valid  = 1'b1;
      shift_kind   = run_kind_t'(far_kind);
      shift_bounds = far_bounds;
    end else if (count == COUNT_BITS'(2)) begin
      shift_valid  = in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_valid  <= 1'b0;
      after_kind   <= RK_RUN;
      after_bounds <= '0;
    end else if (taken) begin
      after_valid  <= shift_valid;
      after_kind   <= shift_kind;
      after_bounds <= shift_bounds;
    end else begin
      after_valid  <= hold_valid;
      after_kind   <= hold_kind;
      after_bounds <= hold_bounds;
    end
  end

  assign next_valid       = after_valid || in_valid;
  assign next_kind        = after_valid ? after_kind : in_kind;
  assign next_x_start     = after_valid ? after_bounds.x_start : in_run.x_start;
  assign next_above_first = after_valid ? after_bounds.above_first : in_run.above_first;
  assign next_above_end   = after_valid ? after_bounds.above_end : in_run.above_end;

  // ==========================================================================
  // Head outputs
  // ==========================================================================

  assign head_kind  = head.kind;
  assign head_y     = head.y;
  assign head_frame = head.payload.sxxl[FRAME_BITS-1:0];

  always_comb begin
    head_run             = '0;
    head_run.above_first = head.payload.above_first;
    head_run.above_end   = head.payload.above_end;
    head_run.x_start     = head.payload.x_start;
    head_run.x_end       = head.payload.x_end;
    head_run.n           = head_length;
    head_run.sw          = head.payload.sw;
    head_run.swx         = head.payload.swx;
    head_run.sat         = head.payload.sat;
    head_run.e           = head.payload.e;
    head_run.sx          = head.payload.sx;
    head_run.sxx         = head.payload.sxx;
    head_run.sxxx        = head.payload.sxxx;
    head_run.sxxxx       = head.payload.sxxxx;
    head_run.sl          = head.payload.sl;
    head_run.sxl         = head.payload.sxl;
    head_run.sxxl        = head.payload.sxxl;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && is_marker) || write_entry || fold)
        else $error("run_fifo: %s marker lost", in_kind == RK_FRAME_END ? "frame-end" : "row-end");
      assert (head_load == (taken || (entry_writes & read_select) != 0));
      assert (head_load == (taken || (drops_writes & read_select) != 0));
      assert (empty || take_incoming == ((entry_writes & next_select) != 0));
      assert (empty || take_incoming == ((drops_writes & next_select) != 0));
      assert (!(in_valid && !is_marker) ||
              in_run.n == {1'b0, in_run.x_end} - {1'b0, in_run.x_start} + 11'd1);
      assert (after_valid == (count >= COUNT_BITS'(2)));
      assert (!after_valid || (after_kind == next_entry.kind && after_bounds == bounds_of(next_entry.payload)));
    end
  end

endmodule
