.. ----------------------------------------------------------------------------
.. interface.rst    ports, registers and ordering rules
.. ----------------------------------------------------------------------------

==================================
Centroider interface
==================================

1 Ports
=======

The block has the ports below. Inputs marked with a clock are sampled on its
rising edge, and outputs marked with a clock change only after that edge.

.. table:: Ports

   ==========================  ====  ======  =========  ==========================================
   Port                        Dir   Clock   Edge       Function
   ==========================  ====  ======  =========  ==========================================
   ``clk``                     in            notch      core clock, 120 MHz
   ``rst_n``                   in            notch      core reset, asynchronous, active low
   ``pix_valid``               in    clk     notch      a pixel pair is present
   ``pix_frame_start``         in    clk     notch      first pair of a frame
   ``pix_line_start``          in    clk     notch      first pair of a line
   ``pix_data[19:0]``          in    clk     notch      even pixel in [9:0], odd pixel in [19:10]
   ``m_axis_tdata[63:0]``      out   clk     north      record and trailer beats
   ``m_axis_tvalid``           out   clk     north      beat valid
   ``m_axis_tlast``            out   clk     north      high on the trailer beat
   ``m_axis_tready``           in    clk     north      sink ready
   ``hclk``                    in            north      fabric clock, 50 MHz, asynchronous to ``clk``
   ``hresetn``                 in    hclk    north      fabric reset, active low, released on ``hclk``
   ``ahb_hsel``                in    hclk    north      AHB-Lite select
   ``ahb_haddr[11:0]``         in    hclk    north      byte address
   ``ahb_htrans[1:0]``         in    hclk    north      transfer type
   ``ahb_hwrite``              in    hclk    north      write
   ``ahb_hsize[2:0]``          in    hclk    north      size, only word (2) is accepted
   ``ahb_hwdata[31:0]``        in    hclk    north      write data
   ``ahb_hready``              in    hclk    north      previous transfer done
   ``ahb_hrdata[31:0]``        out   hclk    north      read data
   ``ahb_hreadyout``           out   hclk    north      transfer done
   ``ahb_hresp``               out   hclk    north      ERROR response
   ``test_mode``               in    static  east       test mode, bypasses the core reset synchronizer
   ``scan_en``                 in    static  east       scan shift enable
   ``scan_in[7:0]``            in    clk     east       scan chain inputs, chain 7 on ``hclk``
   ``scan_out[7:0]``           out   clk     east       scan chain outputs, chain 7 on ``hclk``
   ``mbist_en``                in    static  east       memory BIST mode, synchronized inside
   ``mbist_start``             in    clk     east       starts a BIST run
   ``mbist_done``              out   clk     east       BIST run finished
   ``mbist_fail``              out   clk     east       at least one macro failed
   ==========================  ====  ======  =========  ==========================================
