// ----------------------------------------------------------------------------
// column_powers.sv    powers of a pixel column by forward differences
// ----------------------------------------------------------------------------

module column_powers #(
  parameter bit ODD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        advance,
  output logic [19:0] square,
  output logic [29:0] cube,
  output logic [35:0] fourth
);

  // ==========================================================================
  // Differences at column 0, pixel x = 2c + ODD, step of 2 in x
  // ==========================================================================

  localparam logic [12:0] SQUARE_STEP   = ODD ? 13'd8  : 13'd4;
  localparam logic [22:0] CUBE_STEP     = ODD ? 23'd26 : 23'd8;
  localparam logic [14:0] CUBE_STEP2    = ODD ? 15'd72 : 15'd48;
  localparam logic [33:0] FOURTH_STEP   = ODD ? 34'd80 : 34'd16;
  localparam logic [25:0] FOURTH_STEP2  = ODD ? 26'd464 : 26'd224;
  localparam logic [17:0] FOURTH_STEP3  = ODD ? 18'd768 : 18'd576;
  localparam logic [19:0] SQUARE_START  = ODD ? 20'd1 : 20'd0;
  localparam logic [29:0] CUBE_START    = ODD ? 30'd1 : 30'd0;
  localparam logic [35:0] FOURTH_START  = ODD ? 36'd1 : 36'd0;

  logic [12:0] square_step;
  logic [22:0] cube_step;
  logic [14:0] cube_step2;
  logic [33:0] fourth_step;
  logic [25:0] fourth_step2;
  logic [17:0] fourth_step3;

  // After column 511 the registers take one more step, where the top values
  // wrap. That step is never used before the restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square       <= SQUARE_START;
      square_step  <= SQUARE_STEP;
      cube         <= CUBE_START;
      cube_step    <= CUBE_STEP;
      cube_step2   <= CUBE_STEP2;
      fourth       <= FOURTH_START;
      fourth_step  <= FOURTH_STEP;
      fourth_step2 <= FOURTH_STEP2;
      fourth_step3 <= FOURTH_STEP3;
    end else if (restart) begin
      square       <= SQUARE_START;
      square_step  <= SQUARE_STEP;
      cube         <= CUBE_START;
      cube_step    <= CUBE_STEP;
      cube_step2   <= CUBE_STEP2;
      fourth       <= FOURTH_START;
      fourth_step  <= FOURTH_STEP;
      fourth_step2 <= FOURTH_STEP2;
      fourth_step3 <= FOURTH_STEP3;
    end else if (advance) begin
      square       <= square + 20'(square_step);
      square_step  <= square_step + 13'd8;

      cube         <= cube + 30'(cube_step);
      cube_step    <= cube_step + 23'(cube_step2);
      cube_step2   <= cube_step2 + 15'd48;

      fourth       <= fourth + 36'(fourth_step);
      fourth_step  <= fourth_step + 34'(fourth_step2);
      fourth_step2 <= fourth_step2 + 26'(fourth_step3);
      fourth_step3 <= fourth_step3 + 18'd384;
    end
  end

endmodule
