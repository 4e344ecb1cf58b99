// ----------------------------------------------------------------------------
// centroider_tb_timing.svh    lone spot latency and clear timing tests
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Latency of a lone spot
  // ==========================================================================

  // A spot of the spacing row, with the block otherwise idle, gives beat 0
  // of its record a fixed number of edges after the edge that takes pair
  // 511 of the second row below the blob, at one lane and at four alike
  localparam int LONE_SPOT_UNSATURATED = 222;
  localparam int LONE_SPOT_SATURATED   = 365;
  localparam int LONE_SPOT_ROWS        = 10;

  longint last_pair_cycle [int];
  int     pin_row  = 0;
  int     pin_pair = 0;

  // edge counts of the sink, which stamps beat 0 the same way
  always @(posedge clk)
    if (pix_valid) begin
      if (pix_frame_start)
        pin_row = 0;
      else if (pix_line_start)
        pin_row++;
      pin_pair = pix_line_start ? 0 : pin_pair + 1;
      if (pin_pair == 511)
        last_pair_cycle[pin_row] = u_sink.cycle;
    end

  task automatic lone_spot_latency(input bit saturated);
    int     offset;
    int     below;
    longint latency;
    int     want;
    string  kind;

    kind = saturated ? "saturated" : "unsaturated";
    want = saturated ? LONE_SPOT_SATURATED : LONE_SPOT_UNSATURATED;

    write_ok(CONTROL, 32'h1);
    write_set(0, LONE_SPOT_ROWS, 64, 1000, 16);
    write_ok(COMMIT, 32'h1);
    wait_commit_done();
    wait_bank_loaded();

    scene_clear();
    scene_spot(0, 20.4, SPOT_ROW, SPOT_SIGMA, saturated ? 2500.0 : 700.0);
    scene_load(1, LONE_SPOT_ROWS, LINE_MIN);

    allow_cycles(longint'(LONE_SPOT_ROWS) * LINE_MIN + DRAIN_CYCLES * 2);
    frame_offset(offset);
    expect_any_records(offset);
    last_pair_cycle.delete();
    capture_start();
    u_pixels.send_rows(0, 1 << 30);
    wait_trailers(DRAIN_CYCLES);
    capture_on = 1'b0;

    if (captured_records.size() != 1 || (record_saturated(captured_records[0]) != 0) != saturated) begin
      fail($sformatf("lone spot: %0d records from one %s spot", captured_records.size(), kind));
      return;
    end
    below = record_ymax(captured_records[0]) + 2;
    if (!last_pair_cycle.exists(below)) begin
      fail($sformatf("lone spot: the %s spot ends on row %0d, with no second row below it", kind, below - 2));
      return;
    end
    latency = captured_cycles[0] - last_pair_cycle[below];
    $display("lone spot: %s record, beat 0 %0d cycles after pair 511 of row %0d", kind, latency, below);
    if (latency != want)
      fail($sformatf("lone spot: beat 0 of the %s record %0d cycles after pair 511 of row %0d, specification %0d",
                     kind, latency, below, want));
  endtask

  // ==========================================================================
  // Counter clear just ahead of a fabric reset
  // ==========================================================================

  // A clear takes effect when hresetn falls two clk periods or more after
  // the end of its data phase. The core takes it on the third clk edge
  // after that end, so the write is placed where the first of those edges
  // comes late, and hresetn falls just past the two periods, ahead of the
  // core's edge.
  localparam real CLEAR_RESET_MARGIN_NS = 0.1;
  localparam int  CLEAR_PHASE_TRIES     = 16;

  realtime clk_rise = 0;

  always @(posedge clk)
    clk_rise = $realtime;

  task automatic clear_before_fabric_reset();
    logic [11:0] counter [3] = '{FRAME_COUNT, RECORD_COUNT, FRAME_SKIP};
    logic [31:0] data;
    logic        error;
    realtime     data_end;
    realtime     first_edge;
    int          tries;

    allow_cycles(20_000);

    // a skipped frame start, so that FRAME_SKIP is not zero
    write_ok(CONTROL, 32'h0);
    repeat (8) @(posedge hclk);
    u_pixels.send_stripes(1, 0, 0, LINE_MIN);
    repeat (16) @(posedge hclk);
    read_ok(FRAME_SKIP, data);
    if (data == 0)
      fail("clear: FRAME_SKIP did not count a frame start with ENABLE clear");

    // the write's data phase ends three hclk edges after the one found here
    tries = 0;
    do begin
      @(posedge hclk);
      data_end   = $realtime + 3 * HCLK_PERIOD * 1ns;
      first_edge = clk_rise;
      while (first_edge <= data_end)
        first_edge += period_ns * 1ns;
      tries++;
    end while ((first_edge - data_end) < period_ns / 2.0 * 1ns && tries < CLEAR_PHASE_TRIES);

    fork
      u_ahb.write(CONTROL, 32'h3, error);
      fabric_reset_at(2.0 * period_ns + CLEAR_RESET_MARGIN_NS);
    join
    if (error)
      fail("clear: CONTROL write ahead of hresetn answered ERROR");

    repeat (16) @(posedge hclk);
    for (int i = 0; i < 3; i++) begin
      read_ok(counter[i], data);
      if (data != 0)
        fail($sformatf("clear: counter at %03h reads %0d after a clear %0.2f ns ahead of hresetn", counter[i], data,
                       2.0 * period_ns + CLEAR_RESET_MARGIN_NS));
    end
    $display("clear: hresetn %0.2f ns after the data phase, first clk edge %0.2f ns after it", 2.0 * period_ns +
             CLEAR_RESET_MARGIN_NS, (first_edge - data_end) / 1ns);
  endtask
