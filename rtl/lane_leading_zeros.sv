// ----------------------------------------------------------------------------
// lane_leading_zeros.sv    leading-zero count, binary tree
// ----------------------------------------------------------------------------

module lane_leading_zeros (
  input  logic [127:0] value,
  output logic [6:0]   count,
  output logic         zero
);

  // Level l holds one count of l bits per block of 2^l bits, block 0 at the top.
  logic [127:0] found [0:7];
  logic [6:0]   zeros [0:7][0:127];

  for (genvar i = 0; i < 128; i++) begin : g_leaf
    assign found[0][i] = value[127 - i];
    assign zeros[0][i] = '0;
  end

  for (genvar l = 0; l < 7; l++) begin : g_level
    localparam int BLOCKS = 128 >> (l + 1);

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
      logic upper_found;
      logic lower_found;
      assign upper_found    = found[l][2 * b];
      assign lower_found    = found[l][2 * b + 1];
      assign found[l + 1][b] = upper_found | lower_found;
      assign zeros[l + 1][b] = upper_found ? zeros[l][2 * b] : (zeros[l][2 * b + 1] | 7'(1 << l));
    end

    for (genvar u = BLOCKS; u < 128; u++) begin : g_unused
      assign found[l + 1][u] = 1'b0;
      assign zeros[l + 1][u] = '0;
    end
  end

  assign count = zeros[7][0];
  assign zero  = !found[7][0];

endmodule
