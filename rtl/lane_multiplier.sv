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

  logic [65:0] tree [0:LEVELS][0:17];

  for (genvar r = 0; r < 18; r++) begin : g_input
    assign tree[0][r] = rows[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int GROUPS = rows_at(l) / 3;
    localparam int REST   = rows_at(l) % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_counter
      logic [65:0] x;
      logic [65:0] y;
      logic [65:0] z;
      logic [65:0] majority;
      assign x = tree[l][3 * g];
      assign y = tree[l][3 * g + 1];
      assign z = tree[l][3 * g + 2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign tree[l + 1][2 * g]     = x ^ y ^ z;
      assign tree[l + 1][2 * g + 1] = {majority[64:0], 1'b0};
    end

    for (genvar p = 0; p < REST; p++) begin : g_pass
      assign tree[l + 1][2 * GROUPS + p] = tree[l][3 * GROUPS + p];
    end

    for (genvar u = rows_at(l + 1); u < 18; u++) begin : g_unused
      assign tree[l + 1][u] = '0;
    end
  end

  assign sum   = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
