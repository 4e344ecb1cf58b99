// ----------------------------------------------------------------------------
// port_trace.sv    output ports of the block, written every edge
// ----------------------------------------------------------------------------

module port_trace (
  input logic        clk,
  input logic        hclk,
  input logic [63:0] m_axis_tdata,
  input logic        m_axis_tvalid,
  input logic        m_axis_tlast,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [7:0]  scan_out,
  input logic        mbist_done,
  input logic        mbist_fail
);

  int    file;
  string path;

  initial begin
    if (!$value$plusargs("port_trace=%s", path))
      path = "port_trace.txt";
    file = $fopen(path, "w");
  end

  always @(posedge clk)
    $fwrite(file, "%0t c %h %b %b %b %b %h\n", $time, m_axis_tdata, m_axis_tvalid, m_axis_tlast,
            mbist_done, mbist_fail, scan_out);

  always @(posedge hclk)
    $fwrite(file, "%0t h %h %b %b\n", $time, ahb_hrdata, ahb_hreadyout, ahb_hresp);

  final
    $fclose(file);

endmodule

bind centroider port_trace u_port_trace (.*);
