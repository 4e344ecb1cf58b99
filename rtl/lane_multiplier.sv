// ----------------------------------------------------------------------------
// lane_multiplier.sv    32x32 Booth multiplier to carry-save form
// ----------------------------------------------------------------------------

module lane_multiplier (
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic [65:0] sum,
  output logic [65:0] carry
);

  // ==========================================================================
  // Radix-4 Booth partial products
  // ==========================================================================

  // Each partial product keeps 34 bits with its sign bit inverted, and row 17
  // adds the constant that restores the sign extensions, together with the +1
  // of every negated partial product.
  localparam int          PARTIALS      = 17;
  localparam logic [65:0] SIGN_CONSTANT = 66'h1_5555_5556_0000_0000;

  logic [33:0] extended;
  logic [65:0] rows [0:PARTIALS];

  assign extended = {2'b00, multiplier};

  always_comb begin
    rows[PARTIALS] = SIGN_CONSTANT;
    for (int i = 0; i < PARTIALS; i++) begin
      logic high;
      logic middle;
      logic low;
      logic one;
      logic two;
      logic [33:0] magnitude;
      logic [33:0] partial;

      high   = extended[2 * i + 1];
      middle = extended[2 * i];
      low    = (i == 0) ? 1'b0 : extended[2 * i - 1];

      one = middle ^ low;
      two = (high & ~middle & ~low) | (~high & middle & low);

      magnitude = '0;
      if (one)
        magnitude = {2'b00, multiplicand};
      else if (two)
        magnitude = {1'b0, multiplicand, 1'b0};

      partial = high ? ~magnitude : magnitude;
      rows[i] = {32'd0, ~partial[33], partial[32:0]} << (2 * i);
      rows[PARTIALS][2 * i] = high;
    end
  end

  // ==========================================================================
  // Carry-save tree, 18 rows to 2 in six levels of 3:2 counters
  // ==========================================================================

  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int count;
    count = 18;
    for (int l = 0; l < level; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  // Every level has its own row array, because Verilator evaluates one array
  // built level by level as circular logic.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);

    logic [65:0] row [0:COUNT-1];

    if (l == 0) begin : g_input
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[r];
      end
    end else begin : g_reduce
      localparam int GROUPS = rows_at(l - 1) / 3;
      localparam int REST   = rows_at(l - 1) % 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_counter
        logic [65:0] x;
        logic [65:0] y;
        logic [65:0] z;
        logic [65:0] majority;
        assign x = g_level[l - 1].row[3 * g];
        assign y = g_level[l - 1].row[3 * g + 1];
        assign z = g_level[l - 1].row[3 * g + 2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign row[2 * g]     = x ^ y ^ z;
        assign row[2 * g + 1] = {majority[64:0], 1'b0};
      end

      for (genvar p = 0; p < REST; p++) begin : g_pass
        assign row[2 * GROUPS + p] = g_level[l - 1].row[3 * GROUPS + p];
      end
    end
  end

  assign sum   = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
