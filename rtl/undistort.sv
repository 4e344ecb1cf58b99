// ----------------------------------------------------------------------------
// undistort.sv    Brown model inversion, one blob per lane
// ----------------------------------------------------------------------------

module undistort #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         und_valid,
  output logic         und_ready,
  input  logic         und_trailer,
  input  logic         und_bank,
  input  logic [31:0]  und_xc,
  input  logic [31:0]  und_yc,
  input  logic [63:0]  und_beat2,
  input  logic [63:0]  und_beat3,

  input  centroider_pkg::cal_t cal0,
  input  centroider_pkg::cal_t cal1,
  input  centroider_pkg::cal_magnitude_t magnitude0,
  input  centroider_pkg::cal_magnitude_t magnitude1,

  // Output space
  output logic         reserve_record,
  output logic         reserve_trailer,
  input  logic         room_record,
  input  logic         room_trailer,

  output logic         out_valid,
  output logic         out_trailer,
  output logic [255:0] out_data,
  output logic         out_bank,
  output logic         busy
);

  import centroider_pkg::*;

  // ==========================================================================
  // Calibration constants of both banks
  // ==========================================================================

  logic [42:0] bank_multiplicands [0:1][0:7];
  logic [54:0] bank_addends       [0:1][0:10];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    cal_t           calibration;
    cal_magnitude_t magnitude;
    logic [31:0]    k1_magnitude;
    logic [31:0]    k2_magnitude;
    logic [31:0]    k3_magnitude;
    logic [31:0]    p1_magnitude;
    logic [31:0]    p2_magnitude;
    logic [32:0]    k3_tripled;

    // The magnitudes are formed where the bank loads.
    assign calibration = (b == 0) ? cal0 : cal1;
    assign magnitude   = (b == 0) ? magnitude0 : magnitude1;

    assign k1_magnitude = magnitude.k1;
    assign k2_magnitude = magnitude.k2;
    assign k3_magnitude = magnitude.k3;
    assign p1_magnitude = magnitude.p1;
    assign p2_magnitude = magnitude.p2;
    assign k3_tripled   = magnitude.k3_tripled;

    // multiplicands: Q16.16 with exponent 15, Q4.28 with exponent 3
    assign bank_multiplicands[b][0] = {1'b0, 10'd15, calibration.fx};
    assign bank_multiplicands[b][1] = {1'b0, 10'd15, calibration.fy};
    assign bank_multiplicands[b][2] = {calibration.k3[31], 10'd3, k3_magnitude};
    assign bank_multiplicands[b][3] = {calibration.k3[31], 10'd5, k3_tripled[32:1]};
    assign bank_multiplicands[b][4] = {calibration.p1[31], 10'd3, p1_magnitude};
    assign bank_multiplicands[b][5] = {calibration.p2[31], 10'd3, p2_magnitude};
    assign bank_multiplicands[b][6] = {calibration.p1[31], 10'd4, p1_magnitude};
    assign bank_multiplicands[b][7] = {calibration.p2[31], 10'd4, p2_magnitude};

    // addends: Q4.28 integers with exponent 15, Q16.16 with exponent 27
    assign bank_addends[b][0]  = {1'b0, 10'd0, 1'b1, 43'd0};
    assign bank_addends[b][1]  = {1'b0, 10'd1, 1'b1, 43'd0};
    assign bank_addends[b][2]  = {calibration.k1[31], 10'd15, 12'd0, k1_magnitude};
    assign bank_addends[b][3]  = {calibration.k1[31], 10'd15, 11'd0, k1_magnitude, 1'b0};
    assign bank_addends[b][4]  = {calibration.k2[31], 10'd15, 12'd0, k2_magnitude};
    assign bank_addends[b][5]  = {calibration.k2[31], 10'd15, 10'd0, k2_magnitude, 2'b00};
    assign bank_addends[b][6]  = {calibration.p1[31], 10'd15, 10'd0, p1_magnitude, 2'b00};
    assign bank_addends[b][7]  = {calibration.p2[31], 10'd15, 10'd0, p2_magnitude, 2'b00};
    assign bank_addends[b][8]  = {1'b0, 10'd27, 12'd0, calibration.cx};
    assign bank_addends[b][9]  = {1'b0, 10'd27, 12'd0, calibration.cy};
    assign bank_addends[b][10] = {calibration.p1[31], 10'd15, 11'd0, p1_magnitude, 1'b0};
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [LANES-1:0] slot_busy;
  logic [LANES-1:0] slot_bank;
  logic [LANES-1:0] slot_finish;
  logic [LANES-1:0] slot_start;
  logic [255:0]     slot_record [0:LANES-1];
  logic             accept;
  logic             accept_trailer;

  // lowest free slot
  always_comb begin
    slot_start = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (!slot_busy[i])
        slot_start = LANES'(1) << i;
    end
    if (!reserve_record)
      slot_start = '0;
  end

  // A trailer waits until every record before it has left. Output space is
  // reserved as a result is accepted, because a slot cannot stall.
  assign und_ready       = und_trailer ? (slot_busy == '0) && room_trailer :
                                         (slot_busy != '1) && room_record;
  assign accept          = und_valid && und_ready;
  assign accept_trailer  = accept && und_trailer;
  assign reserve_record  = accept && !und_trailer;
  assign reserve_trailer = accept_trailer;

  for (genvar i = 0; i < LANES; i++) begin : g_slot
    undistort_slot slot (
      .clk                (clk),
      .rst_n              (rst_n),
      .start              (slot_start[i]),
      .start_bank         (und_bank),
      .start_xc           (und_xc),
      .start_yc           (und_yc),
      .start_beat2        (und_beat2),
      .start_beat3        (und_beat3),
      .bank_multiplicands (bank_multiplicands),
      .bank_addends       (bank_addends),
      .busy               (slot_busy[i]),
      .bank               (slot_bank[i]),
      .finish             (slot_finish[i]),
      .record             (slot_record[i])
    );
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Slots start in different cycles and run a fixed schedule, so at most one
  // finishes per cycle, and never while a trailer is accepted.
  logic [255:0] finished_record;
  logic         finished_bank;

  always_comb begin
    finished_record = '0;
    finished_bank   = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (slot_finish[i]) begin
        finished_record = slot_record[i];
        finished_bank   = slot_bank[i];
      end
    end
  end

  logic [LANES-1:0] slot_busy_next;

  assign slot_busy_next = slot_start | (slot_busy & ~slot_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_trailer <= 1'b0;
      out_data    <= '0;
      out_bank    <= 1'b0;
      busy        <= 1'b0;
    end else begin
      out_valid   <= accept_trailer || (slot_finish != '0);
      out_trailer <= accept_trailer;
      if (accept_trailer) begin
        out_data <= {192'd0, und_beat2};
        out_bank <= und_bank;
      end else if (slot_finish != '0) begin
        out_data <= finished_record;
        out_bank <= finished_bank;
      end
      busy <= (slot_busy_next != '0) || accept_trailer || (slot_finish != '0);
    end
  end

  always @(posedge clk) begin
    if (rst_n)
      assert ((slot_finish & (slot_finish - 1'b1)) == '0)
        else $error("two undistortion slots finished together");
  end

endmodule
