// ----------------------------------------------------------------------------
// centroider.sv    centroid path top level
// ----------------------------------------------------------------------------

module centroider #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  input  logic [19:0] pix_data,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  import centroider_pkg::*;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Chains are stitched after synthesis, so the RTL drives the scan outputs low
  assign scan_out = '0;

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================

  logic front_wake;
  logic label_busy;
  logic accum_busy;
  logic fit_busy;
  logic undist_busy;
  logic out_busy;
  logic bist_running;
  logic mem_hold;

  logic run_valid;
  logic cmd_valid;
  logic release_valid;
  logic rd_req_valid;
  logic close_valid;
  logic und_valid;
  logic out_valid;
  logic reserve_record;
  logic reserve_trailer;

  logic ev_label_short;
  logic ev_row_limit;
  logic ev_fifo_overflow;
  logic ev_fit_drop;
  logic ev_record;
  logic trailer_sent;
  logic rd_valid;

  logic label_enable;
  logic label_wake;
  logic label_woken;
  logic accum_enable;
  logic fit_enable;
  logic undist_enable;
  logic out_enable;

  // Every gate is open during the core reset, so that the gated registers
  // also see the reset level on clock edges and leave reset together.
  // A unit's own pulse outputs keep its gate open for one more edge, which
  // ends the pulse before free-running logic could count it twice.
  logic in_reset;

  assign in_reset = ~core_rst_n;

  // The labeler's wake is read from its stopped registers, so it is taken
  // into a register of the free clock first, like the other enables' busy
  // terms, and opens the gate a cycle later
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      label_woken <= 1'b0;
    end else begin
      label_woken <= label_wake;
    end
  end

  assign label_enable = run_valid | release_valid | label_busy | label_woken | in_reset
                      | cmd_valid | close_valid
                      | ev_label_short | ev_row_limit | ev_fifo_overflow | ev_fit_drop;

  assign accum_enable = cmd_valid | rd_req_valid | accum_busy | in_reset
                      | release_valid | rd_valid;

  assign fit_enable = close_valid | fit_busy | in_reset
                    | rd_valid | rd_req_valid | und_valid;

  assign undist_enable = und_valid | undist_busy | in_reset
                       | out_valid;

  assign out_enable = out_valid | reserve_record | reserve_trailer | out_busy | in_reset
                    | trailer_sent | ev_record;

  logic front_clk;
  logic label_clk;
  logic accum_clk;
  logic fit_clk;
  logic undist_clk;
  logic out_clk;

  clock_gate u_gate_front (
    .clk         (clk),
    .enable      (front_wake | in_reset),
    .test_enable (test_mode),
    .gated_clk   (front_clk)
  );

  clock_gate u_gate_label (
    .clk         (clk),
    .enable      (label_enable),
    .test_enable (test_mode),
    .gated_clk   (label_clk)
  );

  clock_gate u_gate_accum (
    .clk         (clk),
    .enable      (accum_enable),
    .test_enable (test_mode),
    .gated_clk   (accum_clk)
  );

  clock_gate u_gate_fit (
    .clk         (clk),
    .enable      (fit_enable),
    .test_enable (test_mode),
    .gated_clk   (fit_clk)
  );

  clock_gate u_gate_undist (
    .clk         (clk),
    .enable      (undist_enable),
    .test_enable (test_mode),
    .gated_clk   (undist_clk)
  );

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  // ==========================================================================
  // Macro clock gates
  // ==========================================================================

  // Each macro group has its own gate, so the tree can clock the macros
  // ahead of their registers while sharing the unit's enable.
  logic line_mem_clk;
  logic label_mem_clk;
  logic strip_mem_clk;

  clock_gate u_gate_line_mem (
    .clk         (clk),
    .enable      (front_wake | bist_running | mem_hold),
    .test_enable (test_mode),
    .gated_clk   (line_mem_clk)
  );

  clock_gate u_gate_label_mem (
    .clk         (clk),
    .enable      (label_enable | bist_running | mem_hold),
    .test_enable (test_mode),
    .gated_clk   (label_mem_clk)
  );

  clock_gate u_gate_strip_mem (
    .clk         (clk),
    .enable      (accum_enable | bist_running | mem_hold),
    .test_enable (test_mode),
    .gated_clk   (strip_mem_clk)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic  frame_enable;
  logic  frame_start;
  logic  active_bank;
  cal_t  cal;
  cal_t  cal0;
  cal_t  cal1;
  cal_magnitude_t magnitude0;
  cal_magnitude_t magnitude1;
  logic  trailer_bank;
  logic  ev_frame_skip;
  logic  [12:0] mbist_result;

  config_regs #(
    .LANES (LANES)
  ) u_config (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .test_mode        (test_mode),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .frame_enable     (frame_enable),
    .frame_start      (frame_start),
    .active_bank      (active_bank),
    .cal              (cal),
    .cal0             (cal0),
    .cal1             (cal1),
    .magnitude0       (magnitude0),
    .magnitude1       (magnitude1),
    .trailer_sent     (trailer_sent),
    .trailer_bank     (trailer_bank),
    .ev_label_short   (ev_label_short),
    .ev_row_limit     (ev_row_limit),
    .ev_fifo_overflow (ev_fifo_overflow),
    .ev_fit_drop      (ev_fit_drop),
    .ev_record        (ev_record),
    .ev_frame_skip    (ev_frame_skip),
    .mbist_result     (mbist_result),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_running    (bist_running)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  bist_bus_t   bist;
  logic [12:0] bist_fail;

  mbist_ctrl u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .mbist_en    (mbist_en),
    .mbist_start (mbist_start),
    .bist        (bist),
    .fail        (bist_fail),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .result      (mbist_result),
    .running     (bist_running),
    .mem_hold    (mem_hold)
  );

  // ==========================================================================
  // Pixel front end and line buffers
  // ==========================================================================

  logic        lb0_a_en;
  logic        lb0_a_write;
  logic [8:0]  lb0_a_addr;
  logic [31:0] lb0_a_wdata;
  logic [31:0] lb0_a_rdata;
  logic        lb0_b_en;
  logic        lb0_b_write;
  logic [8:0]  lb0_b_addr;
  logic [31:0] lb0_b_wdata;
  logic [31:0] lb0_b_rdata;
  logic        lb1_a_en;
  logic        lb1_a_write;
  logic [8:0]  lb1_a_addr;
  logic [31:0] lb1_a_wdata;
  logic [31:0] lb1_a_rdata;
  logic        lb1_b_en;
  logic        lb1_b_write;
  logic [8:0]  lb1_b_addr;
  logic [31:0] lb1_b_wdata;
  logic [31:0] lb1_b_rdata;

  run_kind_t   run_kind;
  run_t        run;
  logic [9:0]  run_y;
  frame_t      run_frame;
  frontier_t   frontier;

  pixel_front u_front (
    .clk_free        (clk),
    .clk             (front_clk),
    .rst_n           (core_rst_n),
    .pix_valid       (pix_valid),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pix_data        (pix_data),
    .frame_enable    (frame_enable),
    .frame_start     (frame_start),
    .ev_frame_skip   (ev_frame_skip),
    .active_bank     (active_bank),
    .cal             (cal),
    .wake            (front_wake),
    .lb0_a_en        (lb0_a_en),
    .lb0_a_write     (lb0_a_write),
    .lb0_a_addr      (lb0_a_addr),
    .lb0_a_wdata     (lb0_a_wdata),
    .lb0_a_rdata     (lb0_a_rdata),
    .lb0_b_en        (lb0_b_en),
    .lb0_b_write     (lb0_b_write),
    .lb0_b_addr      (lb0_b_addr),
    .lb0_b_wdata     (lb0_b_wdata),
    .lb0_b_rdata     (lb0_b_rdata),
    .lb1_a_en        (lb1_a_en),
    .lb1_a_write     (lb1_a_write),
    .lb1_a_addr      (lb1_a_addr),
    .lb1_a_wdata     (lb1_a_wdata),
    .lb1_a_rdata     (lb1_a_rdata),
    .lb1_b_en        (lb1_b_en),
    .lb1_b_write     (lb1_b_write),
    .lb1_b_addr      (lb1_b_addr),
    .lb1_b_wdata     (lb1_b_wdata),
    .lb1_b_rdata     (lb1_b_rdata),
    .run_valid       (run_valid),
    .run_kind        (run_kind),
    .run             (run),
    .run_y           (run_y),
    .run_frame       (run_frame),
    .frontier        (frontier)
  );

  sram_2p_512x32 u_lb0 (
    .clk       (line_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .a_en      (lb0_a_en),
    .a_write   (lb0_a_write),
    .a_addr    (lb0_a_addr),
    .a_wdata   (lb0_a_wdata),
    .a_rdata   (lb0_a_rdata),
    .b_en      (lb0_b_en),
    .b_write   (lb0_b_write),
    .b_addr    (lb0_b_addr),
    .b_wdata   (lb0_b_wdata),
    .b_rdata   (lb0_b_rdata),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  sram_2p_512x32 u_lb1 (
    .clk       (line_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .a_en      (lb1_a_en),
    .a_write   (lb1_a_write),
    .a_addr    (lb1_a_addr),
    .a_wdata   (lb1_a_wdata),
    .a_rdata   (lb1_a_rdata),
    .b_en      (lb1_b_en),
    .b_write   (lb1_b_write),
    .b_addr    (lb1_b_addr),
    .b_wdata   (lb1_b_wdata),
    .b_rdata   (lb1_b_rdata),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  // ==========================================================================
  // Labeler, run table and parent table
  // ==========================================================================

  logic        rt_a_en;
  logic        rt_a_write;
  logic [8:0]  rt_a_addr;
  logic [31:0] rt_a_wdata;
  logic [31:0] rt_a_rdata;
  logic        rt_b_en;
  logic        rt_b_write;
  logic [8:0]  rt_b_addr;
  logic [31:0] rt_b_wdata;
  logic [31:0] rt_b_rdata;
  logic        pt_en;
  logic        pt_write;
  logic [7:0]  pt_addr;
  logic [15:0] pt_wdata;
  logic [15:0] pt_rdata;

  logic        cmd_ready;
  logic [1:0]  cmd_kind;
  logic [7:0]  cmd_read_label;
  logic [7:0]  cmd_write_label;
  logic [9:0]  cmd_y;
  run_t        cmd_run;
  logic [7:0]  release_label;

  logic        close_ready;
  logic        close_frame_end;
  logic [7:0]  close_label;
  frame_t      close_frame;
  loss_t       close_loss;
  logic        close_lost;

  labeler u_labeler (
    .clk              (label_clk),
    .rst_n            (core_rst_n),
    .run_valid        (run_valid),
    .run_kind         (run_kind),
    .run              (run),
    .run_y            (run_y),
    .run_frame        (run_frame),
    .frontier         (frontier),
    .rt_a_en          (rt_a_en),
    .rt_a_write       (rt_a_write),
    .rt_a_addr        (rt_a_addr),
    .rt_a_wdata       (rt_a_wdata),
    .rt_a_rdata       (rt_a_rdata),
    .rt_b_en          (rt_b_en),
    .rt_b_write       (rt_b_write),
    .rt_b_addr        (rt_b_addr),
    .rt_b_wdata       (rt_b_wdata),
    .rt_b_rdata       (rt_b_rdata),
    .pt_en            (pt_en),
    .pt_write         (pt_write),
    .pt_addr          (pt_addr),
    .pt_wdata         (pt_wdata),
    .pt_rdata         (pt_rdata),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_read_label   (cmd_read_label),
    .cmd_write_label  (cmd_write_label),
    .cmd_y            (cmd_y),
    .cmd_run          (cmd_run),
    .release_valid    (release_valid),
    .release_label    (release_label),
    .close_valid      (close_valid),
    .close_ready      (close_ready),
    .close_frame_end  (close_frame_end),
    .close_label      (close_label),
    .close_frame      (close_frame),
    .close_loss       (close_loss),
    .close_lost       (close_lost),
    .ev_label_short   (ev_label_short),
    .ev_row_limit     (ev_row_limit),
    .ev_fifo_overflow (ev_fifo_overflow),
    .ev_fit_drop      (ev_fit_drop),
    .wake             (label_wake),
    .busy             (label_busy)
  );

  sram_2p_512x32 u_rt (
    .clk       (label_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .a_en      (rt_a_en),
    .a_write   (rt_a_write),
    .a_addr    (rt_a_addr),
    .a_wdata   (rt_a_wdata),
    .a_rdata   (rt_a_rdata),
    .b_en      (rt_b_en),
    .b_write   (rt_b_write),
    .b_addr    (rt_b_addr),
    .b_wdata   (rt_b_wdata),
    .b_rdata   (rt_b_rdata),
    .bist      (bist),
    .bist_fail (bist_fail[2])
  );

  sram_1p_256x16 u_pt (
    .clk       (label_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .en        (pt_en),
    .write     (pt_write),
    .addr      (pt_addr),
    .wdata     (pt_wdata),
    .rdata     (pt_rdata),
    .bist      (bist),
    .bist_fail (bist_fail[3])
  );

  // ==========================================================================
  // Accumulator and strips
  // ==========================================================================

  logic [STRIPS-1:0]       st_en;
  logic [STRIPS-1:0]       st_write;
  logic [STRIPS-1:0][7:0]  st_addr;
  logic [STRIPS-1:0][63:0] st_wdata;
  logic [STRIPS-1:0][63:0] st_rdata;

  logic        rd_req_ready;
  logic [7:0]  rd_req_label;
  logic [3:0]  rd_lane;
  logic [63:0] rd_data;

  accumulator u_accum (
    .clk             (accum_clk),
    .rst_n           (core_rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_kind        (cmd_kind),
    .cmd_read_label  (cmd_read_label),
    .cmd_write_label (cmd_write_label),
    .cmd_y           (cmd_y),
    .cmd_run         (cmd_run),
    .release_valid   (release_valid),
    .release_label   (release_label),
    .st_en           (st_en),
    .st_write        (st_write),
    .st_addr         (st_addr),
    .st_wdata        (st_wdata),
    .st_rdata        (st_rdata),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_label    (rd_req_label),
    .rd_valid        (rd_valid),
    .rd_lane         (rd_lane),
    .rd_data         (rd_data),
    .busy            (accum_busy)
  );

  sram_1p_256x64 u_strip_0 (
    .clk       (strip_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .en        (st_en[0]),
    .write     (st_write[0]),
    .addr      (st_addr[0]),
    .wdata     (st_wdata[0]),
    .rdata     (st_rdata[0]),
    .bist      (bist),
    .bist_fail (bist_fail[4])
  );

  sram_1p_256x64 u_strip_1 (
    .clk       (strip_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .en        (st_en[1]),
    .write     (st_write[1]),
    .addr      (st_addr[1]),
    .wdata     (st_wdata[1]),
    .rdata     (st_rdata[1]),
    .bist      (bist),
    .bist_fail (bist_fail[5])
  );

  sram_1p_256x64 u_strip_2 (
    .clk       (strip_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .en        (st_en[2]),
    .write     (st_write[2]),
    .addr      (st_addr[2]),
    .wdata     (st_wdata[2]),
    .rdata     (st_rdata[2]),
    .bist      (bist),
    .bist_fail (bist_fail[6])
  );

  sram_1p_256x64 u_strip_3 (
    .clk       (strip_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .en        (st_en[3]),
    .write     (st_write[3]),
    .addr      (st_addr[3]),
    .wdata     (st_wdata[3]),
    .rdata     (st_rdata[3]),
    .bist      (bist),
    .bist_fail (bist_fail[7])
  );

  sram_1p_256x64 u_strip_4 (
    .clk       (strip_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .en        (st_en[4]),
    .write     (st_write[4]),
    .addr      (st_addr[4]),
    .wdata     (st_wdata[4]),
    .rdata     (st_rdata[4]),
    .bist      (bist),
    .bist_fail (bist_fail[8])
  );

  sram_1p_256x64 u_strip_5 (
    .clk       (strip_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .en        (st_en[5]),
    .write     (st_write[5]),
    .addr      (st_addr[5]),
    .wdata     (st_wdata[5]),
    .rdata     (st_rdata[5]),
    .bist      (bist),
    .bist_fail (bist_fail[9])
  );

  sram_1p_256x64 u_strip_6 (
    .clk       (strip_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .en        (st_en[6]),
    .write     (st_write[6]),
    .addr      (st_addr[6]),
    .wdata     (st_wdata[6]),
    .rdata     (st_rdata[6]),
    .bist      (bist),
    .bist_fail (bist_fail[10])
  );

  sram_1p_256x64 u_strip_7 (
    .clk       (strip_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .en        (st_en[7]),
    .write     (st_write[7]),
    .addr      (st_addr[7]),
    .wdata     (st_wdata[7]),
    .rdata     (st_rdata[7]),
    .bist      (bist),
    .bist_fail (bist_fail[11])
  );

  sram_1p_256x64 u_strip_8 (
    .clk       (strip_mem_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .en        (st_en[8]),
    .write     (st_write[8]),
    .addr      (st_addr[8]),
    .wdata     (st_wdata[8]),
    .rdata     (st_rdata[8]),
    .bist      (bist),
    .bist_fail (bist_fail[12])
  );

  // ==========================================================================
  // Fit and undistortion
  // ==========================================================================

  logic        room_record;
  logic        room_trailer;
  logic        und_ready;
  logic        und_trailer;
  logic        und_bank;
  logic [31:0] und_xc;
  logic [31:0] und_yc;
  logic [63:0] und_beat2;
  logic [63:0] und_beat3;

  fit_unit #(
    .LANES (LANES)
  ) u_fit (
    .clk             (fit_clk),
    .rst_n           (core_rst_n),
    .close_valid     (close_valid),
    .close_ready     (close_ready),
    .close_frame_end (close_frame_end),
    .close_label     (close_label),
    .close_frame     (close_frame),
    .close_loss      (close_loss),
    .close_lost      (close_lost),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_label    (rd_req_label),
    .rd_valid        (rd_valid),
    .rd_lane         (rd_lane),
    .rd_data         (rd_data),
    .cal0            (cal0),
    .cal1            (cal1),
    .und_valid       (und_valid),
    .und_ready       (und_ready),
    .und_trailer     (und_trailer),
    .und_bank        (und_bank),
    .und_xc          (und_xc),
    .und_yc          (und_yc),
    .und_beat2       (und_beat2),
    .und_beat3       (und_beat3),
    .busy            (fit_busy)
  );

  logic         out_trailer;
  logic [255:0] out_data;
  logic         out_bank;

  undistort #(
    .LANES (LANES)
  ) u_undistort (
    .clk             (undist_clk),
    .rst_n           (core_rst_n),
    .und_valid       (und_valid),
    .und_ready       (und_ready),
    .und_trailer     (und_trailer),
    .und_bank        (und_bank),
    .und_xc          (und_xc),
    .und_yc          (und_yc),
    .und_beat2       (und_beat2),
    .und_beat3       (und_beat3),
    .cal0            (cal0),
    .cal1            (cal1),
    .magnitude0      (magnitude0),
    .magnitude1      (magnitude1),
    .reserve_record  (reserve_record),
    .reserve_trailer (reserve_trailer),
    .room_record     (room_record),
    .room_trailer    (room_trailer),
    .out_valid       (out_valid),
    .out_trailer     (out_trailer),
    .out_data        (out_data),
    .out_bank        (out_bank),
    .busy            (undist_busy)
  );

  // ==========================================================================
  // Stream output
  // ==========================================================================

  stream_out #(
    .LANES (LANES)
  ) u_stream (
    .clk             (out_clk),
    .rst_n           (core_rst_n),
    .in_valid        (out_valid),
    .in_trailer      (out_trailer),
    .in_data         (out_data),
    .in_bank         (out_bank),
    .reserve_record  (reserve_record),
    .reserve_trailer (reserve_trailer),
    .room_record     (room_record),
    .room_trailer    (room_trailer),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .trailer_sent    (trailer_sent),
    .trailer_bank    (trailer_bank),
    .ev_record       (ev_record),
    .busy            (out_busy)
  );

endmodule
