// ----------------------------------------------------------------------------
// gate_model.sv    latch clock gate of the kit for simulation
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
