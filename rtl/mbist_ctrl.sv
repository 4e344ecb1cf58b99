// ----------------------------------------------------------------------------
// mbist_ctrl.sv    March C- controller for all 13 macros
// ----------------------------------------------------------------------------

module mbist_ctrl (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      mbist_en,
  input  logic                      mbist_start,
  output centroider_pkg::bist_bus_t bist,
  input  logic [12:0]               fail,
  output logic                      mbist_done,
  output logic                      mbist_fail,
  output logic [12:0]               result,
  output logic                      running,
  output logic                      mem_hold
);

  import centroider_pkg::*;

  // ==========================================================================
  // Pin synchronizers
  // ==========================================================================

  logic enable_sync;
  logic start_sync;

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (enable_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_start (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_start),
    .q     (start_sync)
  );

  // ==========================================================================
  // Mode sequence
  // ==========================================================================

  // Every change of BIST_EN is wrapped in GUARD_CYCLES cycles with all macro
  // enables low, because the macro allows no access in the cycle before or
  // after it. Two cycles leave one cycle of margin on each side.
  localparam int GUARD_CYCLES = 2;
  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [2:0] {
    S_IDLE,
    S_ENTER_HOLD,
    S_ENTER_BIST,
    S_READY,
    S_MARCH,
    S_DRAIN,
    S_EXIT_BIST,
    S_EXIT_HOLD
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic       wait_over;
  logic       march_last;
  logic       start_used;
  logic       start_request;

  // One run per high phase of mbist_start, which may rise before entry ends
  assign wait_over     = (wait_count == 3'd0);
  assign start_request = (state == S_READY) && enable_sync && start_sync && !start_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_used <= 1'b0;
    end else if (!start_sync) begin
      start_used <= 1'b0;
    end else if (start_request) begin
      start_used <= 1'b1;
    end
  end

  // Reset enters the exit sequence, so that a reset in mid-run keeps the
  // functional enables low for a guard time after BIST_EN has dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_EXIT_HOLD;
      wait_count <= 3'(GUARD_CYCLES - 1);
    end else begin
      if (!wait_over) begin
        wait_count <= wait_count - 3'd1;
      end

      case (state)
        S_IDLE: begin
          if (enable_sync) begin
            state      <= S_ENTER_HOLD;
            wait_count <= 3'(GUARD_CYCLES - 1);
          end
        end

        S_ENTER_HOLD: begin
          if (wait_over) begin
            state      <= S_ENTER_BIST;
            wait_count <= 3'(GUARD_CYCLES - 1);
          end
        end

        S_ENTER_BIST: begin
          if (wait_over) begin
            state <= S_READY;
          end
        end

        S_READY: begin
          if (!enable_sync) begin
            state      <= S_EXIT_BIST;
            wait_count <= 3'(GUARD_CYCLES - 1);
          end else if (start_request) begin
            state <= S_MARCH;
          end
        end

        S_MARCH: begin
          if (!enable_sync) begin
            state      <= S_EXIT_BIST;
            wait_count <= 3'(GUARD_CYCLES - 1);
          end else if (march_last) begin
            state      <= S_DRAIN;
            wait_count <= 3'(DRAIN_CYCLES - 1);
          end
        end

        S_DRAIN: begin
          if (wait_over) begin
            state <= S_READY;
          end
        end

        S_EXIT_BIST: begin
          if (wait_over) begin
            state      <= S_EXIT_HOLD;
            wait_count <= 3'(GUARD_CYCLES - 1);
          end
        end

        S_EXIT_HOLD: begin
          if (wait_over) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0
  logic [2:0] element;
  logic [8:0] address;
  logic       second;
  logic       element_single;
  logic       element_down;
  logic       op_read;
  logic       op_value;
  logic       address_last;
  logic       step_last;

  assign element_single = (element == 3'd0) || (element == 3'd5);
  assign element_down   = (element == 3'd3) || (element == 3'd4);
  assign op_read        = (element != 3'd0) && !second;
  assign address_last   = element_down ? (address == 9'd0) : (address == 9'd511);
  assign step_last      = element_single || second;
  assign march_last     = (element == 3'd5) && address_last;

  // Read value is the background of the element, a write stores its inverse
  always_comb begin
    case (element)
      3'd0:    op_value = 1'b0;
      3'd1:    op_value = second;
      3'd2:    op_value = !second;
      3'd3:    op_value = second;
      3'd4:    op_value = !second;
      default: op_value = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      address <= 9'd0;
      second  <= 1'b0;
    end else if (state != S_MARCH) begin
      element <= 3'd0;
      address <= 9'd0;
      second  <= 1'b0;
    end else if (!step_last) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (address_last) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
      end else if (element_down) begin
        address <= address - 9'd1;
      end else begin
        address <= address + 9'd1;
      end
    end
  end

  // ==========================================================================
  // BIST bus
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist      <= '0;
      bist.hold <= 1'b1;
    end else begin
      bist.hold         <= (state != S_IDLE);
      bist.bist_en      <= (state == S_ENTER_BIST) || (state == S_READY) ||
                           (state == S_MARCH) || (state == S_DRAIN) ||
                           (state == S_EXIT_BIST);
      bist.men          <= (state == S_MARCH) && enable_sync;
      bist.write        <= !op_read;
      bist.read         <= op_read;
      bist.addr         <= address;
      bist.data         <= op_value;
      bist.compare      <= bist.men && bist.read;
      bist.expected     <= bist.data;
      bist.compare_high <= bist.addr[8];
      bist.clear        <= start_request;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result     <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      running    <= 1'b0;
    end else begin
      if (start_request) begin
        running    <= 1'b1;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
        result     <= '0;
      end else if (state == S_DRAIN && wait_over) begin
        running    <= 1'b0;
        mbist_done <= 1'b1;
        mbist_fail <= |fail;
        result     <= fail;
      end else if (state == S_EXIT_BIST) begin
        running <= 1'b0;
      end
    end
  end

  assign mem_hold = bist.hold;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic quiet;

  assign quiet = bist.hold && !bist.men;

  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(bist.bist_en) != $past(bist.bist_en, 2)) -> (quiet && $past(quiet) && $past(quiet, 2)))
    else $error("mbist_ctrl: macro access next to a BIST_EN change");

endmodule
