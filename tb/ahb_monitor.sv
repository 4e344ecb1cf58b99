// ----------------------------------------------------------------------------
// ahb_monitor.sv    AHB-Lite response protocol checks
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ahb_monitor (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        check_x,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  int errors       = 0;
  int error_cycles = 0;

  logic data_phase  = 1'b0;
  logic data_write  = 1'b0;
  logic error_first = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR: ahb monitor: %s at %t", text, $time);
  endtask

  // ==========================================================================
  // Response checks, sampled mid-cycle
  // ==========================================================================

  always @(negedge hclk) begin
    if (check_x && ($isunknown(hreadyout) || $isunknown(hresp)))
      fail("unknown hreadyout or hresp");

    if (!hresetn) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("response other than OKAY ready during reset");
      data_phase  = 1'b0;
      error_first = 1'b0;
    end else begin
      if (error_first && !(hresp && hreadyout))
        fail("ERROR response not held for its second cycle");
      if (hresp && hreadyout && !error_first)
        fail("ERROR response one cycle long");
      if (hresp && !data_phase)
        fail("ERROR response outside a data phase");
      if (!hreadyout && !data_phase)
        fail("hreadyout low outside a data phase");
      if (check_x && data_phase && hreadyout && !hresp && !data_write && $isunknown(hrdata))
        fail("unknown read data");
      if (hresp && hreadyout)
        error_cycles++;

      error_first = hresp && !hreadyout;

      if (hreadyout) begin
        data_phase = hsel && htrans[1] && hready;
        data_write = hwrite;
      end
    end
  end

endmodule
