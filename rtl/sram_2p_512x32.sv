// ----------------------------------------------------------------------------
// sram_2p_512x32.sv    two-port 512x32 macro with BIST collar
// ----------------------------------------------------------------------------

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_en,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,
  input  centroider_pkg::bist_bus_t bist,
  output logic        bist_fail
);

  import centroider_pkg::*;

  // ==========================================================================
  // Enables
  // ==========================================================================

  logic a_men;
  logic b_men;
  logic a_bist_men;
  logic a_bist_wen;
  logic a_bist_ren;
  logic [8:0]  a_bist_addr;
  logic [31:0] a_bist_din;

  assign a_men = a_en & !scan_en & !bist.hold;
  assign b_men = b_en & !scan_en & !bist.hold;

  // ==========================================================================
  // BIST collar, port A only
  // ==========================================================================

  mbist_collar #(
    .WIDTH     (32),
    .ADDR_BITS (9),
    .GROUP     (4)
  ) u_collar (
    .clk       (clk),
    .scan_en   (scan_en),
    .bist      (bist),
    .dout      (a_rdata),
    .bist_men  (a_bist_men),
    .bist_wen  (a_bist_wen),
    .bist_ren  (a_bist_ren),
    .bist_addr (a_bist_addr),
    .bist_din  (a_bist_din),
    .fail      (bist_fail)
  );

  // ==========================================================================
  // Macro
  // ==========================================================================

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_en & a_write),
    .A_REN       (a_en & !a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_en & b_write),
    .B_REN       (b_en & !b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist.bist_en),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // ==========================================================================
  // Idle around a BIST_EN change
  // ==========================================================================

  // The macro allows no access in the cycle before and after BIST_EN
  // changes. A core reset may clear BIST_EN next to an access and is left
  // out, because the contents are undefined after a reset during BIST.
  logic idle;

  assign idle = !a_men && !b_men && !a_bist_men;

  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(bist.bist_en) != $past(bist.bist_en, 2)) -> (idle && $past(idle) && $past(idle, 2)))
    else $error("sram_2p_512x32: access next to a BIST_EN change");

endmodule
