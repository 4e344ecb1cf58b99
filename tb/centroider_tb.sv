// ----------------------------------------------------------------------------
// centroider_tb.sv    self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module centroider_tb;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  // Inputs change after the edge that samples them
  localparam realtime SKEW = 1ns;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE  = 3.217;

  // Line period with pairs back to back and the minimum blanking
  localparam int LINE_MIN = 514;

  // Minimum length of either reset, alone or together
  localparam realtime RESET_MIN         = 60ns;
  localparam int      FABRIC_RESET_HCLK = int'($ceil(RESET_MIN / HCLK_PERIOD));

  // Register map
  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] LANES_REG     = 12'h004;
  localparam logic [11:0] CONTROL       = 12'h008;
  localparam logic [11:0] STATUS        = 12'h00C;
  localparam logic [11:0] COMMIT        = 12'h010;
  localparam logic [11:0] FRAME_COUNT   = 12'h014;
  localparam logic [11:0] RECORD_COUNT  = 12'h018;
  localparam logic [11:0] LABEL_SHORT   = 12'h020;
  localparam logic [11:0] ROW_LIMIT     = 12'h024;
  localparam logic [11:0] FIFO_OVERFLOW = 12'h028;
  localparam logic [11:0] FIT_DROP      = 12'h02C;
  localparam logic [11:0] FRAME_SKIP    = 12'h030;
  localparam logic [11:0] MBIST         = 12'h040;
  localparam logic [11:0] WIN_X0        = 12'h100;
  localparam logic [11:0] WIN_Y0        = 12'h104;
  localparam logic [11:0] WIN_W         = 12'h108;
  localparam logic [11:0] WIN_H         = 12'h10C;
  localparam logic [11:0] THRESHOLD     = 12'h110;
  localparam logic [11:0] BLACK_LEVEL   = 12'h118;

  localparam logic [31:0] ID_VALUE = 32'h43454E54;

  // ==========================================================================
  // Ports and clocks
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pix_valid;
  logic        pix_frame_start;
  logic        pix_line_start;
  logic [19:0] pix_data;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  real period_ns = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // A second subordinate on the bus inserts other_waits wait states, so the
  // block also sees address phases while ahb_hready is low
  int   other_waits = 0;
  int   other_left  = 0;
  logic other_phase = 1'b0;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      other_phase <= 1'b0;
      other_left  <= 0;
    end else if (ahb_hready) begin
      other_phase <= !ahb_hsel && ahb_htrans[1];
      other_left  <= other_waits;
    end else if (other_left > 0) begin
      other_left <= other_left - 1;
    end

  assign ahb_hready = other_phase ? (other_left == 0) : ahb_hreadyout;

  // ==========================================================================
  // Design and bench units
  // ==========================================================================

  centroider dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_valid       (pix_valid),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pix_data        (pix_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_en        (mbist_en),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  logic         check_x     = 1'b0;
  int           gap_percent = 0;
  int           ready_max   = 1;
  int           stall_max   = 0;
  logic         hold        = 1'b0;
  logic         item_valid;
  logic         item_trailer;
  logic [255:0] item_data;
  longint       item_cycle;

  pixel_source u_pixels (
    .clk             (clk),
    .gap_percent     (gap_percent),
    .pix_valid       (pix_valid),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pix_data        (pix_data)
  );

  ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hrdata  (ahb_hrdata),
    .hready  (ahb_hready),
    .hresp   (ahb_hresp)
  );

  ahb_monitor u_ahb_monitor (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .check_x   (check_x),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  axis_sink u_sink (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_x      (check_x),
    .tdata        (m_axis_tdata),
    .tvalid       (m_axis_tvalid),
    .tlast        (m_axis_tlast),
    .tready       (m_axis_tready),
    .ready_max    (ready_max),
    .stall_max    (stall_max),
    .hold         (hold),
    .item_valid   (item_valid),
    .item_trailer (item_trailer),
    .item_data    (item_data),
    .item_cycle   (item_cycle)
  );

  record_checker u_records (
    .clk          (clk),
    .item_valid   (item_valid),
    .item_trailer (item_trailer),
    .item_data    (item_data),
    .item_cycle   (item_cycle)
  );

  // ==========================================================================
  // Checks on the other outputs
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s at %t", text, $time);
  endtask

  always @(negedge clk)
    if (check_x && ($isunknown(mbist_done) || $isunknown(mbist_fail) || $isunknown(scan_out)))
      fail("unknown mbist_done, mbist_fail or scan_out");

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  realtime deadline = 1ms;

  task automatic allow_cycles(input longint cycles);
    deadline = $realtime + cycles * period_ns * 1ns;
  endtask

  initial
    forever begin
      #10us;
      if ($realtime > deadline) begin
        $display("ERROR: watchdog expired at %t", $time);
        $display("BENCH FAIL");
        $finish;
      end
    end

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime core_reset_start = 0;

  task automatic core_reset_assert();
    @(posedge clk);
    rst_n <= #(SKEW) 1'b0;
    core_reset_start = $realtime;
  endtask

  task automatic core_reset_wait();
    realtime left;
    left = core_reset_start + RESET_MIN - $realtime;
    if (left > 0)
      #(left);
  endtask

  // rst_n is released asynchronously, so its length is exact
  task automatic core_reset_release();
    core_reset_wait();
    rst_n <= #(SKEW) 1'b1;
  endtask

  // hresetn is released on an edge of hclk, as AMBA requires
  task automatic fabric_reset();
    @(posedge hclk);
    hresetn <= #(SKEW) 1'b0;
    repeat (FABRIC_RESET_HCLK) @(posedge hclk);
    hresetn <= #(SKEW) 1'b1;
  endtask

  // Records are dropped only once rst_n is low, since a beat may still be
  // taken on the edge that asserts it
  task automatic core_reset();
    core_reset_assert();
    @(negedge clk);
    u_records.abandon();
    core_reset_release();
  endtask

  task automatic both_resets();
    fork
      core_reset();
      fabric_reset();
    join
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    u_ahb.write(addr, data, error);
    if (error)
      fail($sformatf("write of %08h to %03h answered ERROR", data, addr));
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    u_ahb.read(addr, data, error);
    if (error)
      fail($sformatf("read of %03h answered ERROR", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] data;
    logic        error;
    u_ahb.read(addr, data, error);
    if (error)
      fail($sformatf("read of %03h answered ERROR", addr));
    else if (((data ^ want) & mask) != 0)
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", addr, data, want, mask));
  endtask

  task automatic expect_error(input logic write_not_read, input logic [11:0] addr, input logic [2:0] size);
    logic [31:0] data;
    logic        error;
    string       kind;
    kind = "read";
    if (write_not_read)
      kind = "write";
    u_ahb.transfer(write_not_read, addr, 32'h5A5A_5A5A, size, data, error);
    if (!error)
      fail($sformatf("%s of %03h with size %0d answered OKAY", kind, addr, size));
  endtask

  task automatic wait_bank_loaded();
    logic [31:0] data;
    logic        error;
    for (int i = 0; i < 200; i++) begin
      u_ahb.read(STATUS, data, error);
      if (!error && data[0])
        return;
      repeat (4) @(posedge hclk);
    end
    fail("STATUS never showed a loaded bank");
  endtask

  task automatic wait_commit_done();
    logic [31:0] data;
    logic        error;
    for (int i = 0; i < 200; i++) begin
      u_ahb.read(COMMIT, data, error);
      if (!error && !data[0])
        return;
      repeat (4) @(posedge hclk);
    end
    fail("COMMIT transfer never completed");
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int REG_WORDS = 4096;

  string       cases = "tests/cases";
  logic [63:0] regs [REG_WORDS];
  int          reg_count = 0;

  function automatic string case_path(input string name);
    return {cases, "/", name};
  endfunction

  // Writes tagged with a frame index in bits 47:32 are made in the blanking
  // before that frame, and the last write of each group is its COMMIT.
  task automatic load_case(input string name);
    $readmemh({case_path(name), "/regs.hex"}, regs);
    reg_count = int'(regs[0]);
    if (reg_count <= 0 || reg_count >= REG_WORDS)
      $fatal(1, "bad word count in %s/regs.hex", case_path(name));
    u_pixels.load(case_path(name));
  endtask

  function automatic bit has_writes(input int frame);
    for (int i = 1; i <= reg_count; i++)
      if (int'(regs[i][47:32]) == frame)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic program_writes(input int frame);
    for (int i = 1; i <= reg_count; i++)
      if (int'(regs[i][47:32]) == frame)
        write_ok(regs[i][59:48], regs[i][31:0]);
  endtask

  task automatic program_case();
    write_ok(CONTROL, 32'h1);
    program_writes(0);
    wait_commit_done();
    wait_bank_loaded();
  endtask

  // Frame numbers continue across a fabric reset and restart after a core reset
  task automatic frame_offset(output int offset);
    logic [31:0] data;
    read_ok(FRAME_COUNT, data);
    offset = int'(data);
  endtask

  // A frame of 256 saturated blobs that all close at its end drains in
  // about 53,000 cycles at one lane
  localparam int DRAIN_CYCLES = 60_000;

  // Sends frames first to last-1 of the loaded case and waits for their trailers
  task automatic send_frames(input int first, input int last);
    for (int f = first; f < last; f++) begin
      allow_cycles(longint'(u_pixels.rows(f)) * u_pixels.line(f) * 2 + u_pixels.blank(f) + DRAIN_CYCLES * 2);
      u_pixels.send_rows(f, 1 << 30);
      fork
        u_pixels.idle(u_pixels.blank(f));
        if (f + 1 < last && has_writes(f + 1)) begin
          program_writes(f + 1);
          wait_commit_done();
        end
      join
    end
    wait_trailers(DRAIN_CYCLES);
  endtask

  task automatic wait_trailers(input int cycles);
    int waited;
    for (waited = 0; waited < cycles && !u_records.done(); waited++)
      @(posedge clk);
    if (!u_records.done())
      fail($sformatf("trailers missing %0d cycles after the last frame", cycles));
    else
      $display("records: last trailer %0d cycles after the last frame", waited);
    repeat (20) @(posedge clk);
  endtask

  task automatic run_case(input string name, input int frame_limit);
    int frames;
    load_case(name);
    program_case();
    frames = u_pixels.frame_count < frame_limit ? u_pixels.frame_count : frame_limit;
    u_records.load(case_path(name), 0, 1'b0, frames);
    send_frames(0, frames);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic print_spacing(input string figure, input bit saturated);
    real spacing;
    int  size;
    u_records.burst_spacing(saturated, spacing, size);
    if (size < 2)
      fail($sformatf("no burst of records closed in one row for %s", figure));
    else begin
      $display("%s: %0d records closed in one row", figure, size);
      $display("FIGURE %s %0d", figure, int'(spacing));
    end
  endtask

  task automatic print_lanes();
    logic [31:0] data;
    read_ok(LANES_REG, data);
    if (data[2:0] < 1 || data[2:0] > 4 || data[31:3] != 0)
      fail($sformatf("LANES reads %08h", data));
    $display("FIGURE lanes %0d", data[2:0]);
  endtask

  // ==========================================================================
  // Workloads
  // ==========================================================================

  task automatic print_window(input string edge_name);
    $display("FIGURE %s %0d", edge_name, longint'($realtime / 1ns));
  endtask

  task automatic test_full_load();
    run_workload("full_load");
    print_spacing("sat_blob_cycles", 1'b1);
    print_lanes();
  endtask

  task automatic test_partial_load();
    run_workload("partial_load");
    print_spacing("unsat_blob_cycles", 1'b0);
  endtask

  task automatic run_workload(input string name);
    load_case(name);
    program_case();
    u_records.load(case_path(name), 0, 1'b0, u_pixels.frame_count);
    print_window("window_from_ns");
    send_frames(0, u_pixels.frame_count);
    print_window("window_to_ns");
  endtask

  // Clocks run, the block is enabled with a bank loaded, and no frame comes
  task automatic test_idle();
    load_case("partial_load");
    program_case();
    print_window("window_from_ns");
    repeat (4000) @(posedge clk);
    print_window("window_to_ns");

    if (u_sink.beats != 0)
      fail($sformatf("%0d stream beats while idle", u_sink.beats));
    expect_read(STATUS, 32'h1, 32'hD);
    expect_read(FRAME_COUNT, 32'h0, '1);
    expect_read(RECORD_COUNT, 32'h0, '1);
    expect_read(FRAME_SKIP, 32'h0, '1);
  endtask

  // ==========================================================================
  // Memory BIST, then a frame without reset
  // ==========================================================================

  localparam int BIST_CYCLES       = 5_127;
  localparam int START_HELD_CYCLES = 200;

  task automatic test_mbist();
    logic [31:0] data;
    int          cycles;

    allow_cycles(BIST_CYCLES * 6);
    @(posedge clk);
    mbist_en <= #(SKEW) 1'b1;
    repeat (16) @(posedge clk);
    if (mbist_done !== 1'b0)
      fail("mbist_done high before the start");

    // start held high through the run and after it
    @(posedge clk);
    mbist_start <= #(SKEW) 1'b1;

    repeat (64) @(posedge clk);
    if (!mbist_done) begin
      read_ok(STATUS, data);
      if (!data[3] && !mbist_done)
        fail($sformatf("STATUS reads %08h while BIST runs", data));
    end

    cycles = 0;
    while (!mbist_done && cycles < BIST_CYCLES * 2) begin
      @(posedge clk);
      cycles++;
    end
    if (!mbist_done)
      fail("mbist_done never rose");
    else
      $display("mbist: done after about %0d cycles", cycles + 66);
    if (mbist_fail !== 1'b0)
      fail("mbist_fail high");
    repeat (8) @(posedge hclk);
    expect_read(MBIST, 32'h0001_0000, 32'h0003_1FFF);

    // one run per high phase of mbist_start, and done clears at the next
    repeat (START_HELD_CYCLES) begin
      @(posedge clk);
      if (!mbist_done)
        fail("mbist_done fell while mbist_start stayed high");
    end
    mbist_start <= #(SKEW) 1'b0;
    repeat (16) @(posedge clk);
    mbist_start <= #(SKEW) 1'b1;
    @(posedge clk);
    mbist_start <= #(SKEW) 1'b0;
    cycles = 0;
    while (mbist_done && cycles < 64) begin
      @(posedge clk);
      cycles++;
    end
    if (mbist_done)
      fail("a second high phase of mbist_start started no run");
    cycles = 0;
    while (!mbist_done && cycles < BIST_CYCLES * 2) begin
      @(posedge clk);
      cycles++;
    end
    if (!mbist_done || mbist_fail !== 1'b0)
      fail("second BIST run did not pass");

    @(posedge clk);
    mbist_en <= #(SKEW) 1'b0;
    repeat (32) @(posedge clk);
    run_case("calibration", 1);
    core_reset_in_bist();
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam int RW_COUNT = 16;

  localparam logic [11:0] RW_ADDR [RW_COUNT] = '{
    12'h100, 12'h104, 12'h108, 12'h10C, 12'h110, 12'h114, 12'h118, 12'h120,
    12'h124, 12'h128, 12'h12C, 12'h130, 12'h134, 12'h138, 12'h13C, 12'h140
  };

  localparam logic [31:0] RW_MASK [RW_COUNT] = '{
    32'h3FF, 32'h3FF, 32'h7FF, 32'h7FF, 32'h3FF, 32'h3FF, 32'h3FF, '1,
    '1,      '1,      '1,      '1,      '1,      '1,      '1,      '1
  };

  localparam logic [31:0] RW_RESET [RW_COUNT] = '{
    32'd0,        32'd0,        32'd1024,     32'd1024,     32'd512,      32'd1023,     32'd0, 32'h0400_0000,
    32'h0400_0000, 32'h0200_0000, 32'h0200_0000, 32'd0,     32'd0,        32'd0,        32'd0, 32'd0
  };

  localparam int RO_COUNT = 13;

  localparam logic [11:0] RO_ADDR [RO_COUNT] = '{
    ID, CONTROL, STATUS, COMMIT, FRAME_COUNT, RECORD_COUNT, LABEL_SHORT, ROW_LIMIT,
    FIFO_OVERFLOW, FIT_DROP, FRAME_SKIP, MBIST, LANES_REG
  };

  localparam logic [31:0] RO_RESET [RO_COUNT] = '{
    ID_VALUE, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'd0,    32'd0, 32'd0, 32'd0, 32'd0
  };

  localparam logic [31:0] RO_MASK [RO_COUNT] = '{
    '1, '1, 32'hF, '1, '1, '1, '1, '1,
    '1, '1, '1, 32'h0003_1FFF, 32'hFFFF_FFF8
  };

  localparam int UNMAPPED_COUNT = 12;

  localparam logic [11:0] UNMAPPED [UNMAPPED_COUNT] = '{
    12'h01C, 12'h034, 12'h038, 12'h03C, 12'h044, 12'h080,
    12'h0FC, 12'h11C, 12'h144, 12'h200, 12'h800, 12'hFFC
  };

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic        write_error;
    logic        read_error;

    allow_cycles(100_000);

    // reset values
    for (int i = 0; i < RO_COUNT; i++)
      expect_read(RO_ADDR[i], RO_RESET[i], RO_MASK[i]);
    for (int i = 0; i < RW_COUNT; i++)
      expect_read(RW_ADDR[i], RW_RESET[i], '1);
    print_lanes();

    // write and read back, also in the next address phase
    for (int i = 0; i < RW_COUNT; i++) begin
      write_ok(RW_ADDR[i], '1);
      expect_read(RW_ADDR[i], RW_MASK[i], '1);
      for (int n = 0; n < 4; n++) begin
        value = $urandom;
        u_ahb.write_read(RW_ADDR[i], value, data, write_error, read_error);
        if (write_error || read_error)
          fail($sformatf("write and read of %03h answered ERROR", RW_ADDR[i]));
        else if (data != (value & RW_MASK[i]))
          fail($sformatf("read right after writing %08h to %03h gave %08h", value, RW_ADDR[i], data));
      end
      write_ok(RW_ADDR[i], '0);
      expect_read(RW_ADDR[i], '0, '1);
      write_ok(RW_ADDR[i], RW_RESET[i]);
    end

    // control, clear bit reads 0
    write_ok(CONTROL, 32'h1);
    expect_read(CONTROL, 32'h1, '1);
    write_ok(CONTROL, 32'h3);
    expect_read(CONTROL, 32'h1, '1);
    write_ok(CONTROL, 32'h0);
    expect_read(CONTROL, 32'h0, '1);

    // read-only registers keep their value
    for (int i = 0; i < RO_COUNT; i++) begin
      if (RO_ADDR[i] == CONTROL || RO_ADDR[i] == COMMIT)
        continue;
      u_ahb.write(RO_ADDR[i], '1, write_error);
      expect_read(RO_ADDR[i], RO_RESET[i], RO_MASK[i]);
    end

    // unmapped addresses and other sizes
    for (int i = 0; i < UNMAPPED_COUNT; i++) begin
      expect_error(1'b0, UNMAPPED[i], 3'd2);
      expect_error(1'b1, UNMAPPED[i], 3'd2);
    end
    for (int size = 0; size < 2; size++) begin
      expect_error(1'b0, ID, 3'(size));
      expect_error(1'b0, WIN_X0, 3'(size));
      expect_error(1'b1, WIN_X0, 3'(size));
    end
    expect_read(WIN_X0, 32'h0, '1);

    // ERROR response with the next address phase waiting
    u_ahb.list_write[0] = 1'b1;
    u_ahb.list_addr[0]  = 12'h01C;
    u_ahb.list_wdata[0] = 32'h1234;
    u_ahb.list_size[0]  = 3'd2;
    u_ahb.list_write[1] = 1'b0;
    u_ahb.list_addr[1]  = ID;
    u_ahb.list_size[1]  = 3'd2;
    u_ahb.run_list(2);
    if (!u_ahb.list_error[0] || u_ahb.list_error[1] || u_ahb.list_rdata[1] != ID_VALUE)
      fail("read of ID behind an ERROR response went wrong");

    // wait states of another subordinate stretch the address phases of a
    // write, a refused read and a read
    other_waits = 3;
    for (int i = 0; i < 6; i++) begin
      u_ahb.list_write[i] = 1'b0;
      u_ahb.list_addr[i]  = ID;
      u_ahb.list_size[i]  = 3'd2;
      u_ahb.list_other[i] = (i % 2 == 0);
    end
    u_ahb.list_write[1] = 1'b1;
    u_ahb.list_addr[1]  = WIN_X0;
    u_ahb.list_wdata[1] = 32'h155;
    u_ahb.list_addr[3]  = 12'h01C;
    u_ahb.list_addr[5]  = WIN_X0;
    u_ahb.run_list(6);
    other_waits = 0;
    if (u_ahb.list_error[1] || !u_ahb.list_error[3] || u_ahb.list_error[5])
      fail("wrong responses behind another subordinate's wait states");
    else if (u_ahb.list_rdata[5] != 32'h155)
      fail($sformatf("read behind wait states gave %08h", u_ahb.list_rdata[5]));
    write_ok(WIN_X0, 32'h0);

    // commit is refused while THRESHOLD is below BLACK_LEVEL
    write_ok(BLACK_LEVEL, 32'd100);
    write_ok(THRESHOLD, 32'd50);
    expect_error(1'b1, COMMIT, 3'd2);
    expect_read(COMMIT, 32'h0, 32'h1);
    repeat (40) @(posedge hclk);
    expect_read(STATUS, 32'h0, 32'h1);
    write_ok(THRESHOLD, 32'd100);
    write_ok(COMMIT, 32'h1);
    wait_commit_done();
    wait_bank_loaded();
    expect_read(THRESHOLD, 32'd100, '1);
    expect_read(BLACK_LEVEL, 32'd100, '1);

    test_commit_crossing();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int SWEEP_CYCLES = 32;

  string reset_case    = "calibration";
  string overflow_case = "calibration";

  // Reads during a core reset, then the reset ends after its minimum length
  // or after the reads, whichever is later
  task automatic core_reset_with_reads();
    core_reset_assert();
    @(negedge clk);
    u_records.abandon();
    fork
      core_reset_wait();
      begin
        // the hclk side sees the core reset on its second or third edge
        repeat (3) @(posedge hclk);
        expect_error(1'b0, STATUS, 3'd2);
        expect_error(1'b0, FRAME_COUNT, 3'd2);
        expect_read(ID, ID_VALUE, '1);
        expect_read(RW_ADDR[2], RW_RESET[2], 32'h0);
      end
    join
    rst_n <= #(SKEW) 1'b1;
  endtask

  // hresetn ends with a write in its first cycle, which must take effect
  task automatic fabric_reset_with_write();
    logic error;
    @(posedge hclk);
    hresetn <= #(SKEW) 1'b0;
    repeat (FABRIC_RESET_HCLK - 1) @(posedge hclk);
    fork
      begin
        @(posedge hclk);
        hresetn <= #(SKEW) 1'b1;
      end
      u_ahb.write(WIN_X0, 32'h2A5, error);
    join
    if (error)
      fail("write in the first cycle after hresetn answered ERROR");
    expect_read(WIN_X0, 32'h2A5, '1);
  endtask

  task automatic reset_kind(input int kind);
    case (kind)
      0: core_reset();
      1: fabric_reset();
      default: both_resets();
    endcase
  endtask

  task automatic replay_frame(input bit any_bank);
    int offset;
    frame_offset(offset);
    u_pixels.rewind();
    u_records.load(case_path(reset_case), offset, any_bank, 1);
    send_frames(0, 1);
  endtask

  // The first edge after rst_n rises is still inside the core reset, unless
  // test_mode bypasses the synchronizer. No bank has crossed yet, so a frame
  // start taken there is skipped and counted. test_mode changes only while
  // rst_n is low.
  task automatic frame_start_after_reset(input bit bypass);
    allow_cycles(20_000);
    core_reset_assert();
    @(negedge clk);
    u_records.abandon();
    test_mode = bypass;
    core_reset_wait();
    @(posedge clk);
    rst_n <= #(SKEW) 1'b1;
    u_pixels.send_stripes(1, 0, 0, LINE_MIN);
    wait_bank_loaded();
    repeat (20) @(posedge hclk);
    expect_read(FRAME_SKIP, 32'(bypass), '1);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic        error;
    int          rows;
    int          cut;
    string       kind_name [3] = '{"core", "fabric", "both"};

    void'($value$plusargs("case=%s", reset_case));
    load_case(reset_case);
    program_case();
    rows = u_pixels.rows(0);

    // core reset in mid-frame, reads while it lasts
    u_records.load(case_path(reset_case), 0, 1'b0, 1);
    u_records.set_cut_last();
    cut = rows / 3 + $urandom_range(rows / 3);
    allow_cycles(longint'(rows) * u_pixels.line(0) * 2 + 100_000);
    fork
      u_pixels.send_rows(0, cut + 4);
      begin
        repeat (cut * u_pixels.line(0)) @(posedge clk);
        core_reset_with_reads();
      end
    join

    // a read in the first hclk cycle after the release may see the core in
    // reset or out of it
    u_ahb.read(STATUS, data, error);
    if (!error && data[2])
      fail("STATUS shows a frame in progress right after a core reset");
    u_pixels.idle(u_pixels.blank(0));
    wait_bank_loaded();
    expect_read(FRAME_COUNT, 32'h0, '1);

    // fabric reset in mid-frame: the frame completes on its own bank
    frame_offset(cut);
    u_pixels.rewind();
    u_records.load(case_path(reset_case), cut, 1'b1, 1);
    allow_cycles(longint'(rows) * u_pixels.line(0) * 2 + DRAIN_CYCLES * 2);
    fork
      u_pixels.send_rows(0, rows);
      begin
        repeat (rows * u_pixels.line(0) / 2 + $urandom_range(u_pixels.line(0))) @(posedge clk);
        fabric_reset_with_write();
      end
    join
    u_pixels.idle(u_pixels.blank(0));
    wait_trailers(DRAIN_CYCLES);
    program_case();

    // both resets at minimum length from a random point in a frame
    frame_offset(cut);
    u_records.load(case_path(reset_case), cut, 1'b1, 1);
    u_records.set_cut_last();
    cut = 1 + $urandom_range(rows - 2);
    u_pixels.rewind();
    fork
      u_pixels.send_rows(0, cut + 2);
      begin
        repeat ($urandom_range(cut * u_pixels.line(0))) @(posedge clk);
        both_resets();
      end
    join
    u_pixels.idle(u_pixels.blank(0));
    program_case();

    // each reset alone and both, in each cycle around a commit transfer
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < SWEEP_CYCLES; k++) begin
        allow_cycles(20_000);
        program_writes(0);
        fork
          begin
            repeat (k) @(posedge clk);
            reset_kind(kind);
          end
          u_ahb.write(COMMIT, 32'h1, error);
        join
        if (kind != 0) begin
          write_ok(CONTROL, 32'h1);
          program_writes(0);
        end
        wait_commit_done();
        wait_bank_loaded();
        if (errors != 0) begin
          $display("resets: failed after a %s reset %0d cycles into a commit", kind_name[kind], k);
          return;
        end
      end

    // a frame start on the first edge after the release, with and without
    // the synchronizer bypass
    frame_start_after_reset(1'b1);
    frame_start_after_reset(1'b0);

    // the core still runs on the committed set
    replay_frame(1'b1);

    test_reset_crossings();
    clear_before_fabric_reset();
  endtask

  // ==========================================================================
  // Stalls, overload and random traffic
  // ==========================================================================

  // The hold outlasts the frame by far, so the fit unit must stop issuing
  // once the output FIFO has no room for a whole record
  localparam int LONG_STALL_CYCLES = 6_000;

  // A core value enters the hclk copy only after its request has passed two
  // hclk flops, and a read returns the copy as it stood at its address
  // phase, so no read may show a record transferred less than three hclk
  // periods earlier. The upper bound is several refresh periods.
  localparam realtime STATUS_AGE_MIN = 3 * HCLK_PERIOD * 1ns;
  localparam realtime STATUS_AGE_MAX = 500ns;
  localparam int      POLL_READS     = 8;

  task automatic poll_record_count(ref bit stop);
    int      low;
    int      high;
    int      value;
    int      reads;
    realtime taken;

    reads = 0;
    while (!stop) begin
      for (int i = 0; i < POLL_READS; i++) begin
        u_ahb.list_write[i] = 1'b0;
        u_ahb.list_addr[i]  = RECORD_COUNT;
        u_ahb.list_size[i]  = 3'd2;
      end
      u_ahb.run_list(POLL_READS);

      for (int i = 0; i < POLL_READS; i++) begin
        taken = u_ahb.list_time[i];
        value = int'(u_ahb.list_rdata[i]);
        low   = u_sink.records_by(taken - STATUS_AGE_MAX, period_ns / 2.0 * 1ns);
        high  = u_sink.records_by(taken - STATUS_AGE_MIN, period_ns / 2.0 * 1ns);
        if (u_ahb.list_error[i])
          fail("RECORD_COUNT read answered ERROR");
        else if (value < low || value > high)
          fail($sformatf("RECORD_COUNT reads %0d at %t, records sent by then are %0d to %0d",
                         value, taken, low, high));
        reads++;
      end
    end
    $display("backpressure: %0d RECORD_COUNT reads against the stream", reads);
  endtask

  task automatic test_backpressure();
    int offset;
    bit stop;

    // records leave in bursts, read back while they leave
    ready_max = 40;
    stall_max = 400;
    load_case("full_load");
    program_case();
    u_records.load(case_path("full_load"), 0, 1'b0, u_pixels.frame_count);
    stop = 1'b0;
    fork
      begin
        send_frames(0, u_pixels.frame_count);
        stop = 1'b1;
      end
      poll_record_count(stop);
    join

    // the eight blobs of a frame close during one long stall
    ready_max = 1;
    stall_max = 0;
    load_case("partial_load");
    program_case();
    frame_offset(offset);
    u_records.load(case_path("partial_load"), offset, 1'b1, 1);
    hold = 1'b1;
    fork
      send_frames(0, 1);
      begin
        repeat (u_pixels.rows(0) * u_pixels.line(0) + LONG_STALL_CYCLES) @(posedge clk);
        hold = 1'b0;
      end
    join
    spot_row_spacing(1'b1);
    spot_row_spacing(1'b0);
    lone_spot_latency(1'b0);
    lone_spot_latency(1'b1);
    long_stall_frames();
    fold_across_frames();
    marker_folding_frames();
  endtask

  // The overload frame has the size of the case's first frame, with stripes
  // in its first rows, and is sent while tready is held low, so that runs,
  // labels, the run FIFO and the fit queue all overflow. The stripes close
  // in the window's dark rows, while the output is still held. The real
  // frame after it must be exact.
  localparam int STRIPE_ROWS    = 8;
  localparam int END_COMB_PAIRS = 256;
  localparam int END_COMB_TEETH = 80;

  task automatic test_overflow();
    logic [31:0] counts [5];
    logic [31:0] start_counts [5];
    logic [11:0] counter [5] = '{LABEL_SHORT, ROW_LIMIT, FIFO_OVERFLOW, FIT_DROP, FRAME_SKIP};
    logic [31:0] top;
    logic [31:0] height;
    logic [31:0] left;
    logic [31:0] width;
    int          offset;
    int          dropped;

    load_case(overflow_case);
    program_case();
    for (int i = 0; i < 5; i++)
      read_ok(counter[i], start_counts[i]);
    u_records.expect_overload(0);
    read_ok(WIN_Y0, top);

    allow_cycles(longint'(u_pixels.rows(0)) * u_pixels.line(0) * 2 + DRAIN_CYCLES * 2);
    hold = 1'b1;
    u_pixels.send_stripes(u_pixels.rows(0), 0, int'(top) + STRIPE_ROWS, u_pixels.line(0));
    u_pixels.idle(u_pixels.blank(0));
    hold = 1'b0;
    wait_trailers(DRAIN_CYCLES);

    for (int i = 0; i < 5; i++)
      read_ok(counter[i], counts[i]);
    $display("overflow: counters %0d label, %0d row, %0d fifo, %0d fit, %0d skip, trailer flags %03b, %0d fit drops, %0d run drops",
             counts[0], counts[1], counts[2], counts[3], counts[4], u_records.loss_flags, u_records.fit_drops,
             u_records.run_drops);
    if (counts[0] == 0 || counts[1] == 0 || counts[3] == 0)
      fail("LABEL_SHORT, ROW_LIMIT or FIT_DROP did not rise");
    if (u_records.loss_flags[1:0] != 2'b11 || u_records.fit_drops == 0)
      fail("the trailer does not show the label, row and fit losses");
    if (u_records.loss_flags[0] && counts[0] == 0)
      fail("a trailer shows an unavailable label but LABEL_SHORT is 0");
    if (u_records.loss_flags[1] && counts[1] == 0)
      fail("a trailer shows a row over the limit but ROW_LIMIT is 0");
    if (u_records.loss_flags[2] && counts[2] == 0)
      fail("a trailer shows a FIFO overflow but FIFO_OVERFLOW is 0");

    // runs dropped in the trailer, saturated, against the run counters
    dropped = int'(counts[0] - start_counts[0]) + int'(counts[1] - start_counts[1]) + int'(counts[2] - start_counts[2]);
    if (dropped > 255)
      dropped = 255;
    if (int'(u_records.last_run_drops) != dropped)
      fail($sformatf("trailer shows %0d runs dropped, counters rose by %0d", u_records.last_run_drops, dropped));

    // A few dozen runs dropped in a row behind a long merge, so that the
    // trailer's count is below saturation. Then a merge of 200 teeth with
    // two striped rows after the bar. A striped row of the 960-pixel window
    // holds 480 runs, and the row limit alone drops 224 of them, so the
    // count passes 255 at any labeler rate.
    check_burst_drops(int'(top), COMB_TEETH, BURST_RUNS, 0, 1'b0);
    check_burst_drops(int'(top), LONG_COMB_TEETH, BURST_RUNS, 2, 1'b1);

    // the comb and burst on the last two window rows, so the frame end
    // meets a full run FIFO with the row end waiting at its tail
    read_ok(WIN_H, height);
    read_ok(WIN_X0, left);
    read_ok(WIN_W, width);
    frame_offset(offset);
    u_records.expect_overload(offset);
    u_pixels.send_comb_burst(u_pixels.rows(0), int'(top + height) - 2, int'(left + width) / 2 - END_COMB_PAIRS,
                             END_COMB_TEETH, END_COMB_PAIRS - 2 * END_COMB_TEETH - 1, 0, u_pixels.line(0));
    u_pixels.idle(u_pixels.blank(0));
    wait_trailers(DRAIN_CYCLES);
    if (u_records.last_number != offset || !u_records.last_loss_flags[2])
      fail("no FIFO overflow in the frame with the comb on its last window rows");

    // the next frame is exact
    frame_offset(offset);
    u_records.load(case_path(overflow_case), offset, 1'b1, 1);
    send_frames(0, 1);

    // counters clear
    write_ok(CONTROL, 32'h3);
    repeat (20) @(posedge hclk);
    for (int i = 0; i < 4; i++)
      expect_read(counter[i], 32'h0, '1);

    test_bar_over_runs();
  endtask

  localparam int COMB_TEETH      = 48;
  localparam int LONG_COMB_TEETH = 200;
  localparam int BURST_RUNS      = 42;

  task automatic check_burst_drops(input int top, input int teeth, input int burst, input int striped_rows,
                                   input bit saturated);
    logic [31:0] counts [3];
    logic [31:0] start_counts [3];
    logic [11:0] counter [3] = '{LABEL_SHORT, ROW_LIMIT, FIFO_OVERFLOW};
    logic [31:0] left;
    int          frame;
    int          dropped;

    for (int i = 0; i < 3; i++)
      read_ok(counter[i], start_counts[i]);
    read_ok(WIN_X0, left);
    frame_offset(frame);
    u_records.expect_overload(frame);

    allow_cycles(longint'(u_pixels.rows(0)) * u_pixels.line(0) * 2 + DRAIN_CYCLES * 2);
    u_pixels.send_comb_burst(u_pixels.rows(0), top, int'(left) / 2, teeth, burst, striped_rows, u_pixels.line(0));
    u_pixels.idle(u_pixels.blank(0));
    wait_trailers(DRAIN_CYCLES);

    for (int i = 0; i < 3; i++)
      read_ok(counter[i], counts[i]);
    dropped = 0;
    for (int i = 0; i < 3; i++)
      dropped += int'(counts[i] - start_counts[i]);
    $display("overflow: %0d runs dropped behind the comb, trailer shows %0d", dropped, u_records.last_run_drops);
    if (counts[2] == start_counts[2] || (saturated ? dropped < 256 : dropped > 254))
      fail($sformatf("the comb and burst dropped %0d runs, FIFO_OVERFLOW unchanged or saturation not as planned",
                     dropped));
    if (int'(u_records.last_run_drops) != (dropped > 255 ? 255 : dropped))
      fail($sformatf("trailer shows %0d runs dropped, counters rose by %0d", u_records.last_run_drops, dropped));
  endtask

  // ==========================================================================
  // Bank switch against the set check
  // ==========================================================================

  localparam int DARK_ROWS = 2;

  task automatic wait_trailer_at_port(input int number);
    for (int i = 0; i < DRAIN_CYCLES; i++) begin
      @(negedge clk);
      if (m_axis_tvalid && m_axis_tlast) begin
        if (int'(m_axis_tdata[15:0]) != number)
          fail($sformatf("trailer of frame %0d waits, expected frame %0d", m_axis_tdata[15:0], number));
        return;
      end
    end
    fail($sformatf("trailer of frame %0d never reached the port", number));
  endtask

  // Frame f0 runs on bank P and its trailer is held at the port. Frame f1
  // takes a new set in the other bank, and a third set then waits for P.
  // The trailer's transfer on edge T releases P, the set is copied on the
  // second edge after it and checked on the next two, so a frame start
  // taken on edge T + 2 keeps f1's bank and one on T + 3 takes P.
  task automatic bank_switch(input int offset, input bit takes_new);
    int   number;
    logic bank;

    number = u_records.last_number + 1;
    allow_cycles(DRAIN_CYCLES * 2);
    hold = 1'b1;
    u_records.expect_empty(number, 1'b1, 1'b0);
    u_pixels.send_stripes(DARK_ROWS, 0, 0, LINE_MIN);
    wait_trailer_at_port(number);
    bank = m_axis_tdata[51];

    write_ok(COMMIT, 32'h1);
    wait_commit_done();
    u_records.expect_empty(number + 1, 1'b0, !bank);
    u_pixels.send_stripes(DARK_ROWS, 0, 0, LINE_MIN);
    write_ok(COMMIT, 32'h1);
    repeat (40) @(posedge hclk);
    expect_read(COMMIT, 32'h1, 32'h1);

    @(posedge clk);
    hold <= #(SKEW) 1'b0;
    repeat (offset) @(posedge clk);
    u_records.expect_empty(number + 2, 1'b0, takes_new ? bank : !bank);
    if (!takes_new)
      u_records.expect_empty(number + 3, 1'b0, bank);
    u_pixels.send_stripes(DARK_ROWS, 0, 0, LINE_MIN);
    if (!takes_new)
      u_pixels.send_stripes(DARK_ROWS, 0, 0, LINE_MIN);
    wait_trailers(DRAIN_CYCLES);
  endtask

  task automatic test_frames();
    run_case("frames", 1 << 30);

    // dark frames close their own window
    write_ok(WIN_Y0, 32'h0);
    write_ok(WIN_H, 32'(DARK_ROWS));
    write_ok(COMMIT, 32'h1);
    wait_commit_done();
    u_records.expect_empty(u_records.last_number + 1, 1'b1, 1'b0);
    u_pixels.send_stripes(DARK_ROWS, 0, 0, LINE_MIN);
    wait_trailers(DRAIN_CYCLES);

    bank_switch(2, 1'b0);
    bank_switch(3, 1'b1);
    set_around_frame_start();
  endtask

  `include "centroider_tb_stream.svh"

  `include "centroider_tb_timing.svh"

  task automatic test_random();
    gap_percent = 5;
    ready_max   = 24;
    stall_max   = 24;
    run_case("random", 1 << 30);
  endtask

  `include "centroider_tb_ports.svh"

  `include "centroider_tb_fold.svh"

  initial begin
    string test;
    int    seed;

    test = "full_load";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($urandom(seed));
    $display("bench: test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    // both resets fall after time 0, so that every asynchronous reset sees
    // its edge, and last their minimum from the random start state
    #(SKEW);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(RESET_MIN);
        rst_n = 1'b1;
      end
      begin
        do
          @(posedge hclk);
        while ($realtime < RESET_MIN);
        hresetn <= #(SKEW) 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    check_x = 1'b1;

    case (test)
      "full_load":    test_full_load();
      "partial_load": test_partial_load();
      "idle":         test_idle();
      "mbist":        test_mbist();
      "regs":         test_regs();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "overflow":     test_overflow();
      "frames":       test_frames();
      "shapes":       test_shapes();
      "random":       test_random();
      default:        run_case(test, 1 << 30);
    endcase

    finish_run();
  end

  task automatic finish_run();
    int total;
    u_records.report();
    $display("FIGURE cycles %0d", u_sink.cycle);
    total = errors + u_pixels.errors + u_ahb.errors + u_ahb_monitor.errors + u_sink.errors + u_records.errors;
    $display("bench: %0d errors, %0d AHB transfers, %0d stream beats, %0d stalled cycles",
             total, u_ahb.transfers, u_sink.beats, u_sink.stall_cycles);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
