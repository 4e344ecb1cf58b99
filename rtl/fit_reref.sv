// ----------------------------------------------------------------------------
// fit_reref.sv    exact re-reference of the fit sums
// ----------------------------------------------------------------------------

module fit_reref (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_enable,
  input  logic [3:0]  load_lane,
  input  logic [63:0] load_data,

  input  logic        start,
  input  logic [9:0]  centre_x,
  input  logic [9:0]  centre_y,
  output logic        busy,

  input  logic [4:0]  read_index,
  output logic [35:0] read_value
);

  import centroider_pkg::*;

  localparam int REGISTERS = 19;

  // ==========================================================================
  // Step table
  // ==========================================================================

  // Every step is dst = (f << f_shift) +- ((k * g) << g_shift) modulo 2^36.
  // The table from model/fit_schedule.py never lets a step read a result of
  // the two steps before it, because a result is written three cycles after
  // its read.
  typedef struct packed {
    logic       valid;
    logic [4:0] dst;
    logic [4:0] f;
    logic       f_zero;
    logic [1:0] f_shift;
    logic [4:0] g;
    logic [1:0] k;
    logic [1:0] g_shift;
    logic       negate;
    logic [1:0] extend;
  } step_t;

  localparam step_t IDLE_STEP = '0;
  localparam logic [1:0] K_X = 2'd0;
  localparam logic [1:0] K_Y = 2'd1;
  localparam logic [1:0] EXTEND_35 = 2'd1;
  localparam logic [1:0] EXTEND_34 = 2'd2;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [5:0] pc;
  logic       running;
  step_t      program_entry;
  logic       program_last;

  fit_reref_program u_program (
    .step  (pc),
    .last  (program_last),
    .entry (program_entry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc      <= '0;
      running <= 1'b0;
    end else if (start) begin
      pc      <= '0;
      running <= 1'b1;
    end else if (running) begin
      if (!program_last) begin
        pc <= pc + 1'b1;
      end else begin
        running <= 1'b0;
      end
    end
  end

  // The solve starts with the last step while the last results are still
  // in the pipeline. Its first read of a local sum comes two cycles after
  // the last fetch, and the generator checks that every sum it reads is
  // already written.
  assign busy = running && !program_last;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [REGISTERS-1:0][35:0] regs;
  step_t       fetched;
  logic        write_enable;
  logic [4:0]  write_index;
  logic [35:0] write_value;

  // Field of each sum in the accumulator word, zero-extended to 36 bits
  function automatic logic [35:0] field(input logic [63:0] data, input int unsigned lsb, input int unsigned width);
    logic [35:0] value;
    value = '0;
    for (int i = 0; i < 36; i++) begin
      if (i < width) begin
        value[i] = data[lsb + i];
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regs <= '0;
    end else if (load_enable) begin
      case (int'(load_lane))
        L_SX:   regs[1]  <= field(load_data, B_SX, W_SX);
        L_SY:   regs[2]  <= field(load_data, B_SY, W_SY);
        L_SXR2: regs[9]  <= field(load_data, B_SXR2, W_SXR2);
        L_SXX: begin
          regs[10] <= field(load_data, B_SYR2, W_SYR2);
          regs[3]  <= field(load_data, B_SXX, W_SXX);
        end
        L_SXL: begin
          regs[7]  <= field(load_data, B_SXL, W_SXL);
          regs[8]  <= field(load_data, B_SYL, W_SYL);
        end
        L_SXY: begin
          regs[4]  <= field(load_data, B_SXY, W_SXY);
          regs[5]  <= field(load_data, B_SYY, W_SYY);
        end
        L_SR4: begin
          regs[11] <= field(load_data, B_SR4, W_SR4);
          regs[6]  <= field(load_data, B_SL, W_SL);
        end
        L_SR2L: regs[12] <= field(load_data, B_SR2L, W_SR2L);
        L_E:    regs[0]  <= field(load_data, B_E, W_E);
        default: ;
      endcase
    end else if (write_enable) begin
      regs[write_index] <= write_value;
    end
  end

  // The g port serves the solve's reads once the steps are done
  logic [4:0]  g_index;
  logic [35:0] g_value;

  assign g_index    = fetched.valid ? fetched.g : read_index;
  assign g_value    = regs[g_index];
  assign read_value = g_value;

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  // Fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= IDLE_STEP;
    end else if (running) begin
      fetched <= program_entry;
    end else begin
      fetched <= IDLE_STEP;
    end
  end

  // Operand read
  logic        read_valid;
  logic [4:0]  read_dst;
  logic [35:0] read_f;
  logic [35:0] read_g;
  logic [9:0]  coefficient;
  logic [10:0] read_k;
  logic [1:0]  read_g_shift;
  logic [1:0]  read_extend;

  assign coefficient = (fetched.k == K_X) ? centre_x : ((fetched.k == K_Y) ? centre_y : 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_dst     <= '0;
      read_f       <= '0;
      read_g       <= '0;
      read_k       <= '0;
      read_g_shift <= '0;
      read_extend  <= '0;
    end else begin
      read_valid <= fetched.valid;
      if (fetched.valid) begin
        read_dst     <= fetched.dst;
        read_f       <= fetched.f_zero ? 36'd0 : (regs[fetched.f] << fetched.f_shift);
        read_g       <= g_value;
        read_k       <= fetched.negate ? -{1'b0, coefficient} : {1'b0, coefficient};
        read_g_shift <= fetched.g_shift;
        read_extend  <= fetched.extend;
      end
    end
  end

  // Multiply
  logic        product_valid;
  logic [4:0]  product_dst;
  logic [35:0] product_f;
  logic [35:0] product;
  logic [1:0]  product_extend;
  logic [47:0] full_product;

  // The coefficient is negated a stage early, so the product already carries
  // the sign of the step and the sum needs a single adder
  assign full_product = $signed({1'b0, read_g}) * $signed(read_k);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_dst    <= '0;
      product_f      <= '0;
      product        <= '0;
      product_extend <= '0;
    end else begin
      product_valid <= read_valid;
      if (read_valid) begin
        product_dst    <= read_dst;
        product_f      <= read_f;
        product        <= full_product[35:0] << read_g_shift;
        product_extend <= read_extend;
      end
    end
  end

  // Sum and write
  logic [35:0] sum;

  assign sum = product_f + product;

  always_comb begin
    write_enable = product_valid;
    write_index  = product_dst;
    case (product_extend)
      EXTEND_35: write_value = {{1{sum[34]}}, sum[34:0]};
      EXTEND_34: write_value = {{2{sum[33]}}, sum[33:0]};
      default:   write_value = sum;
    endcase
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_enable && write_enable));
      assert (!(start && (running || fetched.valid || read_valid || product_valid)));
    end
  end

endmodule
