// ----------------------------------------------------------------------------
// undistort_slot.sv    one blob on one arithmetic lane
// ----------------------------------------------------------------------------

module undistort_slot (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         start_bank,
  input  logic [31:0]  start_xc,
  input  logic [31:0]  start_yc,
  input  logic [63:0]  start_beat2,
  input  logic [63:0]  start_beat3,

  // multiplicand and addend constants of both banks
  input  logic [42:0]  bank_multiplicands [0:1][0:7],
  input  logic [54:0]  bank_addends       [0:1][0:10],

  output logic         busy,
  output logic         bank,
  output logic         finish,
  output logic [255:0] record
);

  localparam int LATENCY_LIMIT = 160;

  // source codes, as in undistort_program
  localparam logic [5:0] ZERO    = 6'd0;
  localparam logic [5:0] FORWARD = 6'd1;
  localparam logic [5:0] OUTPUT  = 6'd2;
  localparam logic [5:0] R0      = 6'd3;
  localparam logic [5:0] R9      = 6'd12;
  localparam logic [5:0] DX      = 6'd13;
  localparam logic [5:0] DY      = 6'd14;
  localparam logic [5:0] FX      = 6'd15;
  localparam logic [5:0] P2X2    = 6'd22;
  localparam logic [5:0] P1X2    = 6'd21;
  localparam logic [5:0] ONE     = 6'd23;
  localparam logic [5:0] CY      = 6'd32;

  localparam logic [3:0] TO_XU   = 4'd10;
  localparam logic [3:0] TO_YU   = 4'd11;

  // ==========================================================================
  // Blob registers
  // ==========================================================================

  logic [7:0]  step;
  logic [31:0] xc;
  logic [31:0] yc;
  logic [63:0] beat2;
  logic [63:0] beat3;
  logic [42:0] dx;
  logic [42:0] dy;
  logic [31:0] xu;
  logic        clip_x;
  logic [31:0] centre_x;
  logic [31:0] centre_y;

  // Both differences are formed side by side, so no negation follows the
  // subtraction. The result holds the sign in bit 42 and the magnitude below.
  function automatic logic [42:0] offset_magnitude(input logic [31:0] centroid, input logic [31:0] centre);
    logic signed [33:0] difference;
    logic signed [33:0] reverse;
    difference = 34'(signed'(centroid)) - 34'(signed'({1'b0, centre}));
    reverse    = 34'(signed'({1'b0, centre})) - 34'(signed'(centroid));
    return {difference[33], 8'd0, (difference[33] ? reverse : difference)};
  endfunction

  // Halved when over 32 bits, dropping the lowest bit.
  function automatic logic [42:0] offset_operand(input logic [42:0] offset);
    if (offset[32])
      return {offset[42], 10'd17, offset[32:1]};
    else
      return {offset[42], 10'd15, offset[31:0]};
  endfunction

  // The offset registers take the bank's principal point in step 0, the
  // signed difference in step 1 and the lane operand in step 2, because the
  // bank select arrives late from the fit unit. The program reads them from
  // step 3 on.
  assign centre_x = bank_addends[bank][8][31:0];
  assign centre_y = bank_addends[bank][9][31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      step  <= '0;
      bank  <= 1'b0;
      xc    <= '0;
      yc    <= '0;
      beat2 <= '0;
      beat3 <= '0;
      dx    <= '0;
      dy    <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      step  <= '0;
      bank  <= start_bank;
      xc    <= start_xc;
      yc    <= start_yc;
      beat2 <= start_beat2;
      beat3 <= start_beat3;
    end else if (busy) begin
      busy <= !finish;
      step <= step + 8'd1;
      if (step == 8'd0) begin
        dx <= 43'(centre_x);
        dy <= 43'(centre_y);
      end
      if (step == 8'd1) begin
        dx <= offset_magnitude(xc, dx[31:0]);
        dy <= offset_magnitude(yc, dy[31:0]);
      end
      if (step == 8'd2) begin
        dx <= offset_operand(dx);
        dy <= offset_operand(dy);
      end
    end
  end

  // ==========================================================================
  // Program and operand selection
  // ==========================================================================

  logic [26:0] entry;
  logic        issue;
  logic [1:0]  operation;
  logic        negate_product;
  logic        negate_addend;
  logic [5:0]  source_a;
  logic [5:0]  source_b;
  logic [5:0]  source_c;
  logic [3:0]  destination;

  undistort_program schedule (
    .step  (step),
    .entry (entry)
  );

  assign {issue, operation, negate_product, negate_addend, source_a, source_b, source_c, destination} = entry;

  logic [42:0] registers [0:9];
  logic [42:0] lane_result;
  logic        lane_valid;
  logic [42:0] operand_a;
  logic [42:0] operand_b;
  logic [54:0] operand_c;

  always_comb begin
    if (source_a == OUTPUT)
      operand_a = lane_result;
    else if (source_a >= R0 && source_a <= R9)
      operand_a = registers[4'(source_a - R0)];
    else if (source_a == DX)
      operand_a = dx;
    else if (source_a == DY)
      operand_a = dy;
    else if (source_a >= FX && source_a <= P2X2)
      operand_a = bank_multiplicands[bank][3'(source_a - FX)];
    else
      operand_a = '0;
  end

  // Port b only ever reads results and the focal lengths.
  always_comb begin
    if (source_b == OUTPUT)
      operand_b = lane_result;
    else if (source_b >= R0 && source_b <= R9)
      operand_b = registers[4'(source_b - R0)];
    else if (source_b >= FX && source_b <= P2X2)
      operand_b = bank_multiplicands[bank][3'(source_b - FX)];
    else
      operand_b = '0;
  end

  // P1X2 as an addend is the integer 2 P1, not the multiplicand form.
  always_comb begin
    if (source_c == OUTPUT)
      operand_c = {lane_result, 12'd0};
    else if (source_c >= R0 && source_c <= R9)
      operand_c = {registers[4'(source_c - R0)], 12'd0};
    else if (source_c == P1X2)
      operand_c = bank_addends[bank][10];
    else if (source_c >= ONE && source_c <= CY)
      operand_c = bank_addends[bank][4'(source_c - ONE)];
    else
      operand_c = '0;
  end

  // ==========================================================================
  // Lane
  // ==========================================================================

  arith_lane lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (busy && issue),
    .in_op          (operation),
    .in_neg_product (negate_product),
    .in_neg_addend  (negate_addend),
    .in_a           (operand_a),
    .in_b           (operand_b),
    .in_c           (operand_c),
    .in_forward_a   (source_a == FORWARD),
    .in_forward_b   (source_b == FORWARD),
    .in_forward_c   (source_c == FORWARD),
    .out_valid      (lane_valid),
    .out_result     (lane_result)
  );

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // destinations follow their operations through the lane
  logic [3:0] pending [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 4; i++)
        pending[i] <= 4'd15;
    end else begin
      pending[1] <= (busy && issue) ? destination : 4'd15;
      for (int i = 2; i <= 4; i++)
        pending[i] <= pending[i - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 10; i++)
        registers[i] <= '0;
      xu     <= '0;
      clip_x <= 1'b0;
    end else if (lane_valid) begin
      if (pending[4] < 4'd10)
        registers[pending[4]] <= lane_result;
      if (pending[4] == TO_XU) begin
        xu     <= lane_result[31:0];
        clip_x <= lane_result[42];
      end
    end
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  logic clip;

  assign finish = busy && lane_valid && (pending[4] == TO_YU);
  assign clip   = clip_x | lane_result[42];
  assign record = {beat3, beat2 | (64'(clip) << 61), yc, xc, lane_result[31:0], xu};

  // offsets are read only after step 2
  always @(posedge clk) begin
    if (rst_n && busy && issue && step <= 8'd2)
      assert (source_a != DX && source_a != DY)
        else $error("offset read before it is formed");
  end

  // elapsed cycles from acceptance to the output register
  always @(posedge clk) begin
    if (rst_n && busy)
      assert (int'(step) + 1 <= LATENCY_LIMIT)
        else $error("undistortion exceeds %0d cycles", LATENCY_LIMIT);
  end

endmodule
