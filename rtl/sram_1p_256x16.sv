// ----------------------------------------------------------------------------
// sram_1p_256x16.sv    single-port 256x16 macro with BIST collar
// ----------------------------------------------------------------------------

module sram_1p_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata,
  input  centroider_pkg::bist_bus_t bist,
  output logic        bist_fail
);

  import centroider_pkg::*;

  // ==========================================================================
  // Enables
  // ==========================================================================

  logic men;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [7:0]  bist_addr;
  logic [15:0] bist_din;

  assign men = en & !scan_en & !bist.hold;

  // ==========================================================================
  // BIST collar
  // ==========================================================================

  mbist_collar #(
    .WIDTH     (16),
    .ADDR_BITS (8),
    .GROUP     (8)
  ) u_collar (
    .clk       (clk),
    .scan_en   (scan_en),
    .bist      (bist),
    .dout      (rdata),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .fail      (bist_fail)
  );

  // ==========================================================================
  // Macro
  // ==========================================================================

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (en & write),
    .A_REN       (en & !write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({16{1'b1}})
  );

  // ==========================================================================
  // Idle around a BIST_EN change
  // ==========================================================================

  // The macro allows no access in the cycle before and after BIST_EN
  // changes. A core reset may clear BIST_EN next to an access and is left
  // out, because the contents are undefined after a reset during BIST.
  logic idle;

  assign idle = !men && !bist_men;

  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(bist.bist_en) != $past(bist.bist_en, 2)) -> (idle && $past(idle) && $past(idle, 2)))
    else $error("sram_1p_256x16: access next to a BIST_EN change");

endmodule
