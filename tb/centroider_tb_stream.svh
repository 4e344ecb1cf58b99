// ----------------------------------------------------------------------------
// centroider_tb_stream.svh    stall, bank, spacing and BIST reset tests
// ----------------------------------------------------------------------------

  localparam logic [11:0] SAT_LEVEL_ADDR = 12'h114;

  // ==========================================================================
  // Scenes
  // ==========================================================================

  // Pixel values by frame, row and column, loaded into the pixel source as
  // frames of equal size
  int scene [longint];

  function automatic longint scene_key(input int frame, input int x, input int y);
    return (longint'(frame) << 20) | (longint'(y) << 10) | longint'(x);
  endfunction

  task automatic scene_clear();
    scene.delete();
  endtask

  task automatic scene_block(input int frame, input int left, input int top, input int width, input int height,
                             input int value);
    for (int y = top; y < top + height; y++)
      for (int x = left; x < left + width; x++)
        scene[scene_key(frame, x, y)] = value;
  endtask

  // Gaussian spot, clipped at full scale
  task automatic scene_spot(input int frame, input real x_centre, input real y_centre, input real sigma,
                            input real peak);
    real distance;
    int  value;
    for (int y = int'($floor(y_centre)) - 4; y <= int'($floor(y_centre)) + 5; y++)
      for (int x = int'($floor(x_centre)) - 4; x <= int'($floor(x_centre)) + 5; x++) begin
        distance = (x - x_centre) * (x - x_centre) + (y - y_centre) * (y - y_centre);
        value    = int'(peak * $exp(-distance / (2.0 * sigma * sigma)));
        if (value > 1023)
          value = 1023;
        if (value > 0 && x >= 0 && x < 1024 && y >= 0 && y < 1024)
          scene[scene_key(frame, x, y)] = value;
      end
  endtask

  task automatic scene_load(input int frame_total, input int rows, input int line);
    longint      pair;
    longint      last_pair;
    int          count;
    int          x;

    for (int f = 0; f < frame_total; f++)
      u_pixels.frames[f + 1] = {16'(rows), 16'd0, 16'(line), 16'd0};
    u_pixels.frames[0] = 64'(frame_total);
    u_pixels.frame_count = frame_total;

    count     = 0;
    last_pair = -1;
    foreach (scene[key]) begin
      pair = key >> 1;
      x    = int'(key & 1023);
      if (pair != last_pair) begin
        count++;
        u_pixels.pixels[count] = {8'(key >> 20), 6'd0, 10'(key >> 10), 7'd0, 9'(x >> 1), 24'd0};
        last_pair = pair;
      end
      if (x % 2 == 0)
        u_pixels.pixels[count][9:0] = 10'(scene[key]);
      else
        u_pixels.pixels[count][19:10] = 10'(scene[key]);
    end
    u_pixels.pixels[0]   = 64'(count);
    u_pixels.pixel_count = count;
    u_pixels.next_pixel  = 1;
  endtask

  // ==========================================================================
  // Stream capture
  // ==========================================================================

  bit           capture_on = 1'b0;
  logic [255:0] captured_records  [$];
  longint       captured_cycles   [$];
  logic [63:0]  captured_trailers [$];

  always @(posedge clk)
    if (capture_on && item_valid) begin
      if (item_trailer) begin
        captured_trailers.push_back(item_data[63:0]);
      end else begin
        captured_records.push_back(item_data);
        captured_cycles.push_back(item_cycle);
      end
    end

  task automatic capture_start();
    captured_records.delete();
    captured_cycles.delete();
    captured_trailers.delete();
    capture_on = 1'b1;
  endtask

  function automatic int record_sw(input logic [255:0] data);
    return int'(data[128 +: 30]);
  endfunction

  function automatic int record_pixels(input logic [255:0] data);
    return int'(data[160 +: 21]);
  endfunction

  function automatic int record_ymax(input logic [255:0] data);
    return int'(data[222 +: 10]);
  endfunction

  function automatic int record_saturated(input logic [255:0] data);
    return int'(data[232 +: 14]);
  endfunction

  // A frame whose records are read here rather than matched
  task automatic expect_any_records(input int number);
    u_records.expect_empty(number, 1'b1, 1'b0);
    u_records.set_loose(u_records.frames - 1);
  endtask

  task automatic write_set(input int top, input int height, input int threshold, input int saturation,
                              input int black);
    write_ok(WIN_X0, 32'd0);
    write_ok(WIN_Y0, 32'(top));
    write_ok(WIN_W, 32'd1024);
    write_ok(WIN_H, 32'(height));
    write_ok(THRESHOLD, 32'(threshold));
    write_ok(SAT_LEVEL_ADDR, 32'(saturation));
    write_ok(BLACK_LEVEL, 32'(black));
  endtask

  // ==========================================================================
  // Long output stall across many frames
  // ==========================================================================

  // Every frame start while enabled gives a trailer or a FRAME_SKIP count,
  // whichever the block chooses, and the banks come free once the stream
  // drains. Ten frames overrun every frame-end store behind a held output.
  localparam int STALL_FRAMES       = 10;
  localparam int STALL_ROWS         = 4;
  localparam int STALL_AFTER_CYCLES = 1_000;
  localparam int STATUS_POLLS       = 50;

  task automatic long_stall_frames();
    logic [31:0] data;
    int          offset;
    int          skips_before;
    int          skipped;
    int          taken;
    int          number;
    bit          idle;

    write_ok(CONTROL, 32'h1);
    write_set(0, STALL_ROWS, 100, 1023, 0);
    write_ok(COMMIT, 32'h1);
    wait_commit_done();
    wait_bank_loaded();
    frame_offset(offset);
    read_ok(FRAME_SKIP, data);
    skips_before = int'(data[15:0]);

    // three 3 x 2 blocks per frame, moving along the rows
    scene_clear();
    for (int f = 0; f < STALL_FRAMES; f++)
      for (int b = 0; b < 3; b++)
        scene_block(f, 100 * b + 10 * f, 1, 3, 2, 400);
    scene_load(STALL_FRAMES, STALL_ROWS, LINE_MIN);

    allow_cycles(longint'(STALL_FRAMES) * STALL_ROWS * LINE_MIN + STALL_AFTER_CYCLES + DRAIN_CYCLES * 2);
    @(negedge clk);
    hold = 1'b1;
    for (int f = 0; f < STALL_FRAMES; f++)
      u_pixels.send_rows(f, 1 << 30);
    repeat (STALL_AFTER_CYCLES) @(posedge clk);

    read_ok(FRAME_SKIP, data);
    skipped = int'(data[15:0]) - skips_before;
    taken   = STALL_FRAMES - skipped;
    $display("stall: %0d frame starts, %0d skipped", STALL_FRAMES, skipped);
    if (skipped < 0 || taken < 1)
      fail($sformatf("FRAME_SKIP rose by %0d over %0d frame starts", skipped, STALL_FRAMES));

    // trailers in frame order from the offset, one per taken start
    for (int i = 0; i < taken; i++)
      expect_any_records(offset + i);
    allow_cycles(DRAIN_CYCLES * 2);
    capture_start();
    @(negedge clk);
    hold = 1'b0;
    wait_trailers(DRAIN_CYCLES);
    capture_on = 1'b0;
    if (captured_trailers.size() != taken)
      fail($sformatf("%0d trailers after %0d taken frame starts", captured_trailers.size(), taken));

    idle = 1'b0;
    for (int i = 0; i < STATUS_POLLS && !idle; i++) begin
      read_ok(STATUS, data);
      idle = !data[2];
    end
    if (!idle)
      fail("STATUS shows a frame in progress after the stream drained");
    expect_read(FRAME_COUNT, 32'(offset + taken), '1);

    // both banks take a new set again
    number = offset + taken;
    for (int n = 0; n < 2; n++) begin
      allow_cycles(DRAIN_CYCLES * 2);
      write_ok(THRESHOLD, 32'(120 + 20 * n));
      write_ok(COMMIT, 32'h1);
      wait_commit_done();
      u_records.expect_empty(number + n, 1'b1, 1'b0);
      u_pixels.send_stripes(STALL_ROWS, 0, 0, LINE_MIN);
      wait_trailers(DRAIN_CYCLES);
    end
  endtask

  // ==========================================================================
  // Marker folding in a full run FIFO
  // ==========================================================================

  // Behind a held output, the blobs of the first frame and the frame ends
  // of the dark frames after it fill the token places, so the labeler
  // waits at a frame end. The seventh frame is striped on rows 1 and 2 and
  // fills the run FIFO, so its later row ends and its frame end fold into
  // the marker at the tail. The eighth frame start is skipped. Every run of
  // row 1 that found room gives a one-pixel record.
  localparam int FOLD_BLOBS       = 8;
  localparam int FOLD_DARK_FRAMES = 5;
  localparam int FOLD_STRIPED     = 2;
  localparam int FOLD_TAKEN       = 7;
  localparam int FOLD_RUN_ROOM    = 18;

  task automatic marker_folding_frames();
    logic [11:0] counter [4] = '{LABEL_SHORT, ROW_LIMIT, FIFO_OVERFLOW, FIT_DROP};
    logic [31:0] start_counts [4];
    logic [31:0] counts [4];
    logic [31:0] data;
    logic [63:0] trailer;
    int          offset;
    int          skips_before;
    int          starts;
    int          taken;
    int          entered;
    int          striped_frame;
    int          striped_records;

    write_ok(CONTROL, 32'h1);
    write_set(0, STALL_ROWS, 100, 1023, 0);
    write_ok(COMMIT, 32'h1);
    wait_commit_done();
    wait_bank_loaded();
    frame_offset(offset);
    read_ok(FRAME_SKIP, data);
    skips_before = int'(data[15:0]);
    for (int i = 0; i < 4; i++)
      read_ok(counter[i], start_counts[i]);

    scene_clear();
    for (int b = 0; b < FOLD_BLOBS; b++)
      scene_block(0, 20 + 100 * b, 1, 3, 2, 400);
    scene_load(1 + FOLD_DARK_FRAMES, STALL_ROWS, LINE_MIN);

    // frames back to back behind the held output
    starts = 1 + FOLD_DARK_FRAMES + FOLD_STRIPED;
    allow_cycles(longint'(starts) * STALL_ROWS * LINE_MIN + STALL_AFTER_CYCLES + DRAIN_CYCLES * 2);
    @(negedge clk);
    hold = 1'b1;
    for (int f = 0; f <= FOLD_DARK_FRAMES; f++)
      u_pixels.send_rows(f, 1 << 30);
    for (int f = 0; f < FOLD_STRIPED; f++)
      u_pixels.send_stripes(STALL_ROWS, 1, 3, LINE_MIN);
    repeat (STALL_AFTER_CYCLES) @(posedge clk);

    read_ok(FRAME_SKIP, data);
    taken = starts - (int'(data[15:0]) - skips_before);
    if (taken != FOLD_TAKEN)
      fail($sformatf("folding: %0d of %0d frame starts taken behind the held output, expected %0d", taken, starts,
                     FOLD_TAKEN));

    for (int i = 0; i < taken; i++)
      expect_any_records(offset + i);
    allow_cycles(DRAIN_CYCLES * 2);
    capture_start();
    @(negedge clk);
    hold = 1'b0;
    wait_trailers(DRAIN_CYCLES);
    capture_on = 1'b0;
    repeat (20) @(posedge hclk);
    for (int i = 0; i < 4; i++)
      read_ok(counter[i], counts[i]);

    // runs of the striped frame that found room, against the drops counted
    entered = 1024 - int'(counts[2] - start_counts[2]);
    striped_frame = offset + FOLD_DARK_FRAMES + 1;
    striped_records = 0;
    foreach (captured_records[i])
      if (int'(captured_records[i][255:248]) == (striped_frame & 8'hFF)) begin
        striped_records++;
        if (record_pixels(captured_records[i]) != 1 || record_saturated(captured_records[i]) != 1 ||
            captured_records[i][212 +: 10] != 1 || record_ymax(captured_records[i]) != 1 ||
            !captured_records[i][128 + 60])
          fail($sformatf("folding: record %064h of the striped frame", captured_records[i]));
      end
    $display("folding: %0d frames taken, %0d runs of the striped frame entered, %0d records, FIFO_OVERFLOW %0d",
             taken, entered, striped_records, counts[2]);
    if (entered < 1 || entered > FOLD_RUN_ROOM || striped_records != entered)
      fail($sformatf("folding: %0d runs dropped at the run FIFO, %0d records of the striped frame",
                     1024 - entered, striped_records));
    if (counts[0] != start_counts[0] || counts[1] != start_counts[1] || counts[3] != start_counts[3])
      fail("folding: LABEL_SHORT, ROW_LIMIT or FIT_DROP rose");

    // trailers in frame order, only the striped one with losses
    if (captured_trailers.size() != taken)
      fail($sformatf("folding: %0d trailers after %0d taken frame starts", captured_trailers.size(), taken));
    foreach (captured_trailers[i]) begin
      trailer = captured_trailers[i];
      if (int'(trailer[15:0]) != offset + i)
        fail($sformatf("folding: trailer %0d of frame %0d", i, trailer[15:0]));
      else if (offset + i == striped_frame) begin
        if (trailer[50:40] != 11'h4FF || trailer[39:32] != 0 || int'(trailer[31:16]) != striped_records)
          fail($sformatf("folding: trailer %016h of the striped frame", trailer));
      end else if (trailer[50:32] != 0 || int'(trailer[31:16]) != (i == 0 ? FOLD_BLOBS : 0))
        fail($sformatf("folding: trailer %016h", trailer));
    end
    expect_read(FRAME_COUNT, 32'(offset + taken), '1);
  endtask

  // ==========================================================================
  // A loaded set against the next set and a frame start
  // ==========================================================================

  // Set A is loaded well before the frame start, and set B is committed a
  // few cycles before it, so that B reaches the core just before or during
  // the frame start. The sets differ only in THRESHOLD, which a blob's SW
  // shows. Each step moves the frame start one cycle later, so the sweep
  // runs from frames that take A to frames that take B.
  localparam int SET_SWEEP_FIRST = 1;
  localparam int SET_SWEEP_LAST  = 6;
  localparam int SET_BLOCK_VALUE = 600;
  localparam int SET_BLOCK_SIZE  = 6;
  localparam int SET_ROWS        = 2;
  localparam int SET_LOADED_MIN  = 200;

  function automatic int set_threshold(input int set);
    return 100 + 10 * (set % 40);
  endfunction

  function automatic int set_sw(input int set);
    return SET_BLOCK_SIZE * (SET_BLOCK_VALUE - set_threshold(set));
  endfunction

  task automatic set_frame(input int offset, input int delay, output int sw);
    expect_any_records(offset);
    capture_start();
    u_pixels.rewind();
    repeat (delay) @(posedge clk);
    u_pixels.send_rows(0, 1 << 30);
    wait_trailers(DRAIN_CYCLES);
    capture_on = 1'b0;
    sw = -1;
    if (captured_records.size() != 1 || record_pixels(captured_records[0]) != SET_BLOCK_SIZE)
      fail($sformatf("%0d records from the one-block frame", captured_records.size()));
    else
      sw = record_sw(captured_records[0]);
  endtask

  task automatic set_around_frame_start();
    int offset;
    int loaded;
    int newer;
    int sw;
    int took_loaded;
    int took_newer;

    scene_clear();
    scene_block(0, 500, 0, 3, 2, SET_BLOCK_VALUE);
    scene_load(1, SET_ROWS, LINE_MIN);
    allow_cycles(20_000 * (SET_SWEEP_LAST - SET_SWEEP_FIRST + 2));

    // set 0 becomes active
    write_set(0, SET_ROWS, set_threshold(0), 1023, 0);
    write_ok(COMMIT, 32'h1);
    wait_commit_done();
    frame_offset(offset);
    set_frame(offset, 0, sw);
    if (sw != set_sw(0))
      fail($sformatf("frame with SW %0d, set 0 gives %0d", sw, set_sw(0)));

    took_loaded = 0;
    took_newer  = 0;
    for (int delay = SET_SWEEP_FIRST; delay <= SET_SWEEP_LAST; delay++) begin
      loaded = 2 * (delay - SET_SWEEP_FIRST) + 1;
      newer  = loaded + 1;
      write_ok(THRESHOLD, 32'(set_threshold(loaded)));
      write_ok(COMMIT, 32'h1);
      wait_commit_done();
      repeat (SET_LOADED_MIN) @(posedge clk);

      frame_offset(offset);
      write_ok(THRESHOLD, 32'(set_threshold(newer)));
      write_ok(COMMIT, 32'h1);
      set_frame(offset, delay, sw);
      if (sw == set_sw(loaded))
        took_loaded++;
      else if (sw == set_sw(newer))
        took_newer++;
      else
        fail($sformatf("frame %0d cycles after a commit has SW %0d, neither the loaded set's %0d nor the new set's %0d",
                       delay, sw, set_sw(loaded), set_sw(newer)));
      wait_commit_done();
    end
    $display("sets: %0d frames took the loaded set, %0d the newer one", took_loaded, took_newer);
  endtask

  // ==========================================================================
  // Record spacing of a row of spots
  // ==========================================================================

  // Spots close in one row, and their records leave at the sustained
  // spacing of specification section 4.5 for the build's LANES. Ten spots
  // show it at one lane. Wider builds need thirty (+spots=30) to fill the
  // undistortion slots and the output FIFO. The rows are sent outside the
  // full_load and partial_load runs, whose whole activity gives power.
  localparam int  SPOT_COUNT   = 10;
  localparam int  SPOT_ROWS    = 10;
  localparam real SPOT_SIGMA   = 1.2;
  localparam real SPOT_ROW     = 4.5;

  // Cycles per record by LANES. A saturated record takes the fit figure,
  // which exceeds the undistortion figure at every width. An unsaturated
  // record takes the undistortion figure at 1 and 2 lanes and the goal at
  // 3 and 4 lanes, where the undistortion figure is a fraction of a cycle
  // below it.
  function automatic real spacing_limit(input int lanes, input bit saturated);
    real saturated_limit [4]   = '{189.0, 94.5, 82.0, 82.0};
    real unsaturated_limit [4] = '{154.0, 77.0, 53.3, 40.0};
    return saturated ? saturated_limit[lanes - 1] : unsaturated_limit[lanes - 1];
  endfunction

  task automatic spot_row_spacing(input bit saturated);
    logic [31:0] data;
    real         spacing;
    real         limit;
    int          lanes;
    int          offset;
    int          count;
    int          spots;
    string       kind;

    spots = SPOT_COUNT;
    void'($value$plusargs("spots=%d", spots));
    read_ok(LANES_REG, data);
    lanes = int'(data[2:0]);
    limit = spacing_limit(lanes, saturated);
    kind  = saturated ? "saturated" : "unsaturated";

    write_set(0, SPOT_ROWS, 64, 1000, 16);
    write_ok(COMMIT, 32'h1);
    wait_commit_done();

    scene_clear();
    for (int i = 0; i < spots; i++)
      scene_spot(0, 20.0 + 33.0 * i + 0.1 * (i % 10), SPOT_ROW, SPOT_SIGMA, saturated ? 2500.0 : 700.0);
    scene_load(1, SPOT_ROWS, LINE_MIN);

    allow_cycles(longint'(SPOT_ROWS) * LINE_MIN + DRAIN_CYCLES * 2);
    frame_offset(offset);
    expect_any_records(offset);
    capture_start();
    u_pixels.send_rows(0, 1 << 30);
    wait_trailers(DRAIN_CYCLES);
    capture_on = 1'b0;

    count = captured_records.size();
    for (int i = 0; i < count; i++)
      if (record_ymax(captured_records[i]) != record_ymax(captured_records[0]) ||
          (record_saturated(captured_records[i]) != 0) != saturated)
        fail($sformatf("spot record %0d not of the row or not %s", i, kind));
    if (count != spots || count < 2) begin
      fail($sformatf("%0d records from %0d %s spots", count, spots, kind));
      return;
    end

    spacing = real'(captured_cycles[count - 1] - captured_cycles[0]) / real'(count - 1);
    $display("spots: %0d %s records at %0d lanes, mean spacing %0.1f cycles, limit %0.1f",
             count, kind, lanes, spacing, limit);
    if (spacing > limit)
      fail($sformatf("%s records %0.1f cycles apart at %0d lanes, specification %0.1f", kind, spacing, lanes, limit));
  endtask

  // ==========================================================================
  // Core reset during a BIST run
  // ==========================================================================

  // A few blobs in the window's first rows, one of them saturated, give the
  // records that the frame after the reset must repeat
  localparam int BIST_SCENE_ROWS = 4;

  task automatic bist_scene_frame();
    int offset;
    frame_offset(offset);
    expect_any_records(offset);
    capture_start();
    u_pixels.rewind();
    u_pixels.send_rows(0, 1 << 30);
    wait_trailers(DRAIN_CYCLES);
    capture_on = 1'b0;
  endtask

  task automatic core_reset_in_bist();
    logic [255:0] reference [$];
    logic [255:0] mask;
    int           matched;
    int           found;

    allow_cycles(BIST_CYCLES + 20 * BIST_SCENE_ROWS * LINE_MIN + DRAIN_CYCLES);
    write_ok(CONTROL, 32'h1);
    write_set(0, BIST_SCENE_ROWS, 100, 1000, 0);
    write_ok(COMMIT, 32'h1);
    wait_commit_done();
    wait_bank_loaded();

    scene_clear();
    scene_block(0, 40, 0, 3, 2, 400);
    scene_block(0, 201, 1, 5, 3, 250);
    scene_spot(0, 600.3, 1.6, SPOT_SIGMA, 2500.0);
    scene_load(1, BIST_SCENE_ROWS, LINE_MIN);
    bist_scene_frame();
    reference = captured_records;

    // BIST entry and start, then rst_n at its minimum length in the run
    @(posedge clk);
    mbist_en <= #(SKEW) 1'b1;
    repeat (16) @(posedge clk);
    mbist_start <= #(SKEW) 1'b1;
    repeat ($urandom_range(100, 400)) @(posedge clk);
    core_reset_assert();
    @(negedge clk);
    u_records.abandon();
    mbist_start = 1'b0;
    core_reset_release();

    repeat (16) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail high after a core reset in the run");
    @(posedge clk);
    mbist_en <= #(SKEW) 1'b0;
    repeat (32) @(posedge clk);

    // the committed set crosses again, and the frame repeats its records
    wait_bank_loaded();
    expect_read(MBIST, 32'h0, '1);
    bist_scene_frame();
    mask = '1;
    mask[255:248] = '0;
    mask[246]     = 1'b0;
    matched = 0;
    foreach (captured_records[i]) begin
      found = -1;
      for (int r = 0; r < reference.size() && found < 0; r++)
        if (((captured_records[i] ^ reference[r]) & mask) == 0)
          found = r;
      if (found >= 0) begin
        reference.delete(found);
        matched++;
      end
    end
    if (matched != captured_records.size() || reference.size() != 0)
      fail($sformatf("frame after a core reset in BIST: %0d of %0d records as before, %0d missing",
                     matched, captured_records.size(), reference.size()));
  endtask
