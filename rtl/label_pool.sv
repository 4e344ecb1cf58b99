// ----------------------------------------------------------------------------
// label_pool.sv    label states, allocation and close offers
// ----------------------------------------------------------------------------

module label_pool
  import centroider_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // State lookups for the walk
  input  logic [7:0] lookup_label,
  output logic       lookup_root,
  input  logic [7:0] overlap_label,
  output logic       overlap_merged,
  input  logic [7:0] parent_label,
  output logic       parent_merged,

  // Allocation
  output logic       free_any,
  output logic [7:0] free_label,
  input  logic       alloc,

  // Labeler updates
  input  logic       touch,
  input  logic [7:0] touch_label,
  input  logic       merge,
  input  logic [7:0] merge_label,
  input  logic       row_end,
  input  logic       frame_end,

  // Close offers
  input  logic       lost,
  input  logic       offer_ready,
  output logic       offer_valid,
  output logic [7:0] offer_label,
  output logic       offer_lost,
  output logic       offer_drop,
  output logic       closing_any,

  // Word read by the fit unit
  input  logic       release_valid,
  input  logic [7:0] release_label,

  output logic       queued_any
);

  // ==========================================================================
  // States
  // ==========================================================================

  // Only states with bit 0 set age at row and frame ends, and every bit
  // takes part in some aging step. That gives the three flops of a label
  // one enable, so they share one clock gate. An offered label counts as
  // queued from the offer's load, turns QUEUED or FREE in the states as the
  // offer is taken or dropped, and the offer register stands in for it in
  // closing_any.
  localparam logic [2:0] FREE        = 3'b000;
  localparam logic [2:0] MERGED_OLD  = 3'b001;
  localparam logic [2:0] ROOT_UNSEEN = 3'b011;
  localparam logic [2:0] CLOSING     = 3'b100;
  localparam logic [2:0] MERGED_NEW  = 3'b101;
  localparam logic [2:0] QUEUED      = 3'b110;
  localparam logic [2:0] ROOT_SEEN   = 3'b111;

  logic [2:0] state [LABELS];

  // ==========================================================================
  // Lowest set bit of a label vector
  // ==========================================================================

  typedef struct packed {
    logic        any;
    logic [7:0]  label;
    logic [15:0] group;
    logic [15:0] position;
  } lowest_t;

  function automatic logic [15:0] lowest_of_16(input logic [15:0] vector);
    return vector & ~(vector - 16'd1);
  endfunction

  function automatic logic [3:0] encode_16(input logic [15:0] one_hot);
    logic [3:0] number;
    number = '0;
    for (int i = 0; i < 16; i++) begin
      number |= one_hot[i] ? 4'(i) : 4'd0;
    end
    return number;
  endfunction

  // Every group of 16 finds its own lowest bit while the groups are ranked,
  // so that no group number is decoded between the two steps. The group
  // and the position in it also come one-hot.
  function automatic lowest_t lowest(input logic [LABELS-1:0] vector);
    logic [15:0] group_any;
    lowest_t     result;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |vector[16*g +: 16];
    end
    result.group    = lowest_of_16(group_any);
    result.position = '0;
    for (int g = 0; g < 16; g++) begin
      result.position |= result.group[g] ? lowest_of_16(vector[16*g +: 16]) : 16'd0;
    end
    result.any   = |group_any;
    result.label = {encode_16(result.group), encode_16(result.position)};
    return result;
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [LABELS-1:0] free_vector;
  logic [LABELS-1:0] closing_vector;
  logic [LABELS-1:0] merged_vector;
  logic [LABELS-1:0] open_vector;
  logic [LABELS-1:0] offer_hit;

  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      free_vector[i]    = state[i] == FREE;
      closing_vector[i] = state[i] == CLOSING;
      merged_vector[i]  = !state[i][1] && state[i][0];
      open_vector[i]    = state[i][1] && state[i][0];
    end
  end

  lowest_t free_first;
  lowest_t close_first;

  // An offered label is still CLOSING in the states while it sits in the
  // offer register, so it is kept out of the next pick
  assign free_first  = lowest(free_vector);
  assign close_first = lowest(closing_vector & ~offer_hit);
  assign free_any    = free_first.any;
  assign free_label  = free_first.label;
  assign closing_any = (|closing_vector) || offer_valid;

  // ==========================================================================
  // Pending updates
  // ==========================================================================

  logic       pending_root;
  logic [7:0] pending_root_label;
  logic       pending_merge;
  logic [7:0] pending_merge_label;

  // The engine's root and merge updates reach the states a cycle after its
  // decision, so that the 256-way lookup, the engine and the label decode
  // are not in one cycle, and a close reaches them from the offer
  // register. Allocation and touch never come together, so they share one
  // register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_root        <= 1'b0;
      pending_root_label  <= '0;
      pending_merge       <= 1'b0;
      pending_merge_label <= '0;
    end else begin
      pending_root  <= alloc || touch;
      pending_merge <= merge;
      if (alloc || touch) begin
        pending_root_label <= alloc ? free_label : touch_label;
      end
      if (merge) begin
        pending_merge_label <= merge_label;
      end
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  // Both candidate labels are looked up and the labeler picks the flag by
  // its state, so that the state decode stays out of the 256-way select.
  // A merge of the cycle before is not in the states yet, so the overlap
  // lookup takes it from the pending register. A root update changes no
  // merged flag. The parent lookup needs no bypass, because the engine
  // makes no update in the walk cycle between a parent read and its lookup.
  assign overlap_merged = merged_vector[overlap_label] ||
                          (pending_merge && pending_merge_label == overlap_label);
  assign parent_merged  = merged_vector[parent_label];

  function automatic logic open_now(input logic [7:0] label);
    if (pending_root && pending_root_label == label) begin
      return 1'b1;
    end else if (pending_merge && pending_merge_label == label) begin
      return 1'b0;
    end
    return open_vector[label];
  endfunction

  always_comb begin
    lookup_root = open_now(lookup_label);
  end

  // ==========================================================================
  // Offer register
  // ==========================================================================

  logic        offer_load;
  logic [15:0] offer_group;
  logic [15:0] offer_position;

  assign offer_load = close_first.any;
  assign offer_drop = offer_valid && !offer_ready;

  // The offered label is also held as a one-hot group, zero without an
  // offer, and a one-hot position, so that it reaches the label states and
  // the next pick without a decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid    <= 1'b0;
      offer_group    <= '0;
      offer_label    <= '0;
      offer_position <= '0;
      offer_lost     <= 1'b0;
    end else begin
      offer_valid <= offer_load;
      offer_group <= close_first.group;
      if (offer_load) begin
        offer_label    <= close_first.label;
        offer_position <= close_first.position;
        offer_lost     <= lost;
      end
    end
  end

  // ==========================================================================
  // Queued labels
  // ==========================================================================

  logic [8:0] queued_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_count <= '0;
    end else begin
      queued_count <= queued_count + 9'(offer_load) - 9'(offer_drop) - 9'(release_valid);
    end
  end

  assign queued_any = queued_count != 0;

  // ==========================================================================
  // State update
  // ==========================================================================

  logic [LABELS-1:0] root_hit;
  logic [LABELS-1:0] merge_hit;
  logic [LABELS-1:0] release_hit;

  // Each decoder is built from two 16-way predecodes
  function automatic logic [LABELS-1:0] decode(input logic enable, input logic [7:0] label);
    logic [15:0]       high;
    logic [15:0]       low;
    logic [LABELS-1:0] result;
    high = enable ? (16'd1 << label[7:4]) : 16'd0;
    low  = 16'd1 << label[3:0];
    for (int i = 0; i < LABELS; i++) begin
      result[i] = high[i / 16] && low[i % 16];
    end
    return result;
  endfunction

  assign root_hit    = decode(pending_root, pending_root_label);
  assign merge_hit   = decode(pending_merge, pending_merge_label);
  assign release_hit = decode(release_valid, release_label);

  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      offer_hit[i] = offer_group[i / 16] && offer_position[i % 16];
    end
  end

  for (genvar i = 0; i < LABELS; i++) begin : label

    logic [2:0] aged;
    logic [2:0] next;
    logic       hit;
    logic       change;

    // Row and frame ends
    always_comb begin
      aged = state[i];
      if (state[i][0] && frame_end) begin
        aged = {state[i][1], 2'b00};
      end else if (state[i][0] && row_end) begin
        aged = {!state[i][2] && state[i][1], state[i][2] && state[i][1], state[i][2]};
      end
    end

    // At most one event hits a label in a cycle. An offer taken leaves its
    // label queued, and a dropped offer or a release frees it.
    assign hit    = root_hit[i] || merge_hit[i] || offer_hit[i] || release_hit[i];
    assign change = hit || (state[i][0] && (frame_end || row_end));

    always_comb begin
      next = aged;
      if (hit) begin
        next = ({3{root_hit[i]}}                 & ROOT_SEEN) |
               ({3{merge_hit[i]}}                & MERGED_NEW) |
               ({3{offer_hit[i] && offer_ready}} & QUEUED);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[i] <= FREE;
      end else if (change) begin
        state[i] <= next;
      end
    end

  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The free list and the aging read the states as they stand, so no
  // allocation, row end or frame end may meet a pending update
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!alloc || (free_any && free_vector[free_label]));
      assert (!((pending_root || pending_merge) && (alloc || row_end || frame_end)));
      assert (!release_valid || state[release_label] == QUEUED);
      assert (!touch || open_now(touch_label));
      assert (!merge || open_now(merge_label));
      assert (!(alloc && touch));
      assert (!(offer_valid && release_valid && offer_label == release_label));
      assert (offer_hit == decode(offer_valid, offer_label));
      for (int i = 0; i < LABELS; i++) begin
        assert ($onehot0({root_hit[i], merge_hit[i], offer_hit[i], release_hit[i]}));
      end
    end
  end

endmodule
