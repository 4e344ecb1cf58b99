// ----------------------------------------------------------------------------
// centroider_tb_ports.svh    fit rejection, labeler rate and reset tests
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Beats and responses at the ports
  // ==========================================================================

  bit           port_capture = 1'b0;
  logic [255:0] port_records  [$];
  logic [63:0]  port_trailers [$];

  always @(posedge clk)
    if (port_capture && item_valid) begin
      if (item_trailer)
        port_trailers.push_back(item_data[63:0]);
      else
        port_records.push_back(item_data);
    end

  // Accepted transfers have no wait state, so HREADYOUT is low only in the
  // first cycle of an ERROR
  always @(negedge hclk)
    if (hresetn && ahb_hreadyout === 1'b0 && ahb_hresp !== 1'b1)
      fail("ahb_hreadyout low without ahb_hresp");

  // ==========================================================================
  // Frames built by the test
  // ==========================================================================

  // Pairs keyed by row and pair index, and the above pixels of the window
  logic [19:0] built_pairs [bit [18:0]];
  bit          built_above [bit [19:0]];
  int          built_x0;
  int          built_y0;
  int          built_x1;
  int          built_y1;
  int          built_threshold;
  int          built_saturation;

  typedef struct {
    int     n;
    longint sw;
    longint swx;
    longint swy;
    int     sat;
    int     xmin;
    int     xmax;
    int     ymin;
    int     ymax;
    bit     merged;
    bit     lost;
    int     pixel_x     [$];
    int     pixel_y     [$];
    int     pixel_value [$];
  } blob_t;

  // The whole set is written, with the intrinsics at their reset values
  // and no distortion
  task automatic write_window(input int x0, input int y0, input int width, input int height,
                              input int threshold, input int saturation, input int black);
    int values [7];
    values = '{x0, y0, width, height, threshold, saturation, black};
    for (int i = 0; i < RW_COUNT; i++)
      write_ok(RW_ADDR[i], i < 7 ? 32'(values[i]) : RW_RESET[i]);

    built_x0         = x0;
    built_y0         = y0;
    built_x1         = (x0 + width > 1024 ? 1024 : x0 + width) - 1;
    built_y1         = (y0 + height > 1024 ? 1024 : y0 + height) - 1;
    built_threshold  = threshold;
    built_saturation = saturation;
  endtask

  task automatic commit_window(input int x0, input int y0, input int width, input int height,
                               input int threshold, input int saturation, input int black);
    write_window(x0, y0, width, height, threshold, saturation, black);
    write_ok(COMMIT, 32'h1);
    wait_commit_done();
  endtask

  task automatic frame_clear();
    built_pairs.delete();
    built_above.delete();
    port_records.delete();
    port_trailers.delete();
    port_capture = 1'b1;
  endtask

  task automatic pixel_put(input int x, input int y, input int value);
    bit [18:0]   key;
    logic [19:0] pair;
    key  = {10'(y), 9'(x / 2)};
    pair = built_pairs.exists(key) ? built_pairs[key] : 20'h0;
    if (x % 2 == 1)
      pair[19:10] = 10'(value);
    else
      pair[9:0] = 10'(value);
    built_pairs[key] = pair;
    if (value > built_threshold && x >= built_x0 && x <= built_x1 && y >= built_y0 && y <= built_y1)
      built_above[{10'(y), 10'(x)}] = 1'b1;
  endtask

  function automatic blob_t blob_new();
    blob_t blob;
    blob.n      = 0;
    blob.sw     = 0;
    blob.swx    = 0;
    blob.swy    = 0;
    blob.sat    = 0;
    blob.xmin   = 1 << 20;
    blob.xmax   = -1;
    blob.ymin   = 1 << 20;
    blob.ymax   = -1;
    blob.merged = 1'b0;
    blob.lost   = 1'b0;
    return blob;
  endfunction

  // Every pixel of a blob is above the threshold and inside the window
  task automatic blob_put(ref blob_t blob, input int x, input int y, input int value);
    pixel_put(x, y, value);
    blob.n++;
    blob.sw  += value - built_threshold;
    blob.swx += longint'(value - built_threshold) * x;
    blob.swy += longint'(value - built_threshold) * y;
    if (value >= built_saturation)
      blob.sat++;
    if (x < blob.xmin) blob.xmin = x;
    if (x > blob.xmax) blob.xmax = x;
    if (y < blob.ymin) blob.ymin = y;
    if (y > blob.ymax) blob.ymax = y;
    blob.pixel_x.push_back(x);
    blob.pixel_y.push_back(y);
    blob.pixel_value.push_back(value);
  endtask

  function automatic bit is_above(input int x, input int y);
    if (x < 0 || y < 0 || x > 1023 || y > 1023)
      return 1'b0;
    return built_above.exists({10'(y), 10'(x)});
  endfunction

  function automatic int fit_pixels(input blob_t blob);
    int count;
    int x;
    int y;
    count = 0;
    foreach (blob.pixel_x[i]) begin
      x = blob.pixel_x[i];
      y = blob.pixel_y[i];
      if (blob.pixel_value[i] < built_saturation &&
          !(is_above(x - 1, y) && is_above(x + 1, y) && is_above(x, y - 1) && is_above(x, y + 1)))
        count++;
    end
    return count;
  endfunction

  // The built pairs replace the loaded case in the pixel source as frame 0
  task automatic frame_send(input int rows, input int line);
    int count;
    count = 0;
    foreach (built_pairs[key]) begin
      count++;
      u_pixels.pixels[count] = {8'd0, 6'd0, key[18:9], 7'd0, key[8:0], 4'd0, built_pairs[key]};
    end
    u_pixels.pixel_count = count;
    u_pixels.frames[1]   = {16'(rows), 16'(LINE_MIN - 512), 16'(line), 16'd0};
    u_pixels.frame_count = 1;
    u_pixels.next_pixel  = 1;
    allow_cycles(longint'(rows) * line + DRAIN_CYCLES);
    u_pixels.send_rows(0, 1 << 30);
    u_pixels.idle(u_pixels.blank(0));
  endtask

  // The record checker matches only the trailer's number and count, and the
  // record fields are checked here
  task automatic expect_built_frame(input int number);
    u_records.expect_empty(number, 1'b1, 1'b0);
    u_records.set_loose(u_records.frames - 1);
  endtask

  // ==========================================================================
  // Record checks
  // ==========================================================================

  localparam int RECORD_XC       = 64;
  localparam int RECORD_YC       = 96;
  localparam int RECORD_SW       = 128;
  localparam int RECORD_N        = 160;
  localparam int RECORD_FLAGS    = 181;
  localparam int RECORD_XMIN     = 192;
  localparam int RECORD_XMAX     = 202;
  localparam int RECORD_YMIN     = 212;
  localparam int RECORD_YMAX     = 222;
  localparam int RECORD_SAT      = 232;

  localparam int FLAG_GAUSS      = 0;
  localparam int FLAG_FALLBACK   = 1;
  localparam int FLAG_OVERSIZE   = 2;
  localparam int FLAG_EOVF       = 3;
  localparam int FLAG_MERGED     = 5;
  localparam int FLAG_BORDER     = 6;
  localparam int FLAG_LOST       = 7;

  function automatic int record_field(input logic [255:0] record, input int low, input int bits);
    return int'((record >> low) & ((256'b1 << bits) - 1));
  endfunction

  // The intensity centroid is SWX times the reciprocal of SW plus half a
  // Q16.16 step, truncated. The reciprocal's error is far below one step at
  // any coordinate, so the result is the rounded quotient or one step off.
  function automatic longint intensity_q16(input longint moment, input longint weight);
    return (moment * 131072 + weight) / (2 * weight);
  endfunction

  function automatic logic [10:0] blob_flags(input blob_t blob);
    logic [10:0] want;
    want = '0;
    want[FLAG_FALLBACK] = (blob.sat != 0);
    want[FLAG_OVERSIZE] = (blob.xmax - blob.xmin >= 64) || (blob.ymax - blob.ymin >= 64);
    want[FLAG_EOVF]     = (fit_pixels(blob) > 1023);
    want[FLAG_MERGED]   = blob.merged;
    want[FLAG_BORDER]   = (blob.xmin == built_x0) || (blob.xmax == built_x1) ||
                          (blob.ymin == built_y0) || (blob.ymax == built_y1);
    want[FLAG_LOST]     = blob.lost;
    return want;
  endfunction

  // The record of a blob is the one of its frame with its box
  task automatic find_record(input string name, input blob_t blob, input int frame, output logic [255:0] record,
                             output int hits);
    hits   = 0;
    record = '0;
    foreach (port_records[i])
      if (record_field(port_records[i], 248, 8) == (frame & 8'hFF) &&
          record_field(port_records[i], RECORD_XMIN, 10) == blob.xmin &&
          record_field(port_records[i], RECORD_XMAX, 10) == blob.xmax &&
          record_field(port_records[i], RECORD_YMIN, 10) == blob.ymin &&
          record_field(port_records[i], RECORD_YMAX, 10) == blob.ymax) begin
        record = port_records[i];
        hits++;
      end
    if (hits != 1)
      fail($sformatf("%s: %0d records with box %0d..%0d x %0d..%0d", name, hits, blob.xmin, blob.xmax,
                     blob.ymin, blob.ymax));
  endtask

  task automatic check_blob(input string name, input blob_t blob, input int frame);
    logic [255:0] record;
    logic [10:0]  flags;
    logic [10:0]  want;
    int           hits;
    longint       xc;
    longint       yc;
    longint       x_want;
    longint       y_want;

    find_record(name, blob, frame, record, hits);
    if (hits != 1)
      return;

    if (record_field(record, RECORD_N, 21) != blob.n || longint'(record_field(record, RECORD_SW, 30)) != blob.sw ||
        record_field(record, RECORD_SAT, 14) != blob.sat)
      fail($sformatf("%s: N %0d, SW %0d, SAT %0d, expected %0d, %0d, %0d", name, record_field(record, RECORD_N, 21),
                     record_field(record, RECORD_SW, 30), record_field(record, RECORD_SAT, 14), blob.n, blob.sw,
                     blob.sat));

    // the intensity centroid for every blob that these tests build
    want  = blob_flags(blob);
    flags = record[RECORD_FLAGS +: 11];
    if (flags != want)
      fail($sformatf("%s: flags %03h, expected %03h (GAUSS is bit 0, FALLBACK bit 1, LOST bit 7)", name, flags,
                     want));

    xc     = longint'($signed(record[RECORD_XC +: 32]));
    yc     = longint'($signed(record[RECORD_YC +: 32]));
    x_want = intensity_q16(blob.swx, blob.sw);
    y_want = intensity_q16(blob.swy, blob.sw);
    $display("%s: XC %0.4f YC %0.4f flags %03h, intensity centroid %0.4f %0.4f", name, real'(xc) / 65536.0,
             real'(yc) / 65536.0, flags, real'(x_want) / 65536.0, real'(y_want) / 65536.0);
    if (xc < longint'(blob.xmin) * 65536 || xc > longint'(blob.xmax) * 65536 ||
        yc < longint'(blob.ymin) * 65536 || yc > longint'(blob.ymax) * 65536)
      fail($sformatf("%s: centroid %0.4f %0.4f outside the box %0d..%0d x %0d..%0d", name, real'(xc) / 65536.0,
                     real'(yc) / 65536.0, blob.xmin, blob.xmax, blob.ymin, blob.ymax));
    if (xc - x_want > 1 || x_want - xc > 1 || yc - y_want > 1 || y_want - yc > 1)
      fail($sformatf("%s: centroid %08h %08h, intensity centroid %08h %08h", name, xc[31:0], yc[31:0],
                     x_want[31:0], y_want[31:0]));
  endtask

  function automatic logic [63:0] last_trailer();
    if (port_trailers.size() == 0)
      return '0;
    return port_trailers[port_trailers.size() - 1];
  endfunction

  // ==========================================================================
  // Gaussian fit of a singular or flat system
  // ==========================================================================

  // Three saturated blobs in one frame of 16 rows, each of which must get
  // FALLBACK. The circle has four fit pixels on one circle beside a
  // saturated column, so its r² pivot is exactly zero. The line has six
  // collinear fit pixels along a saturated block, a zero y pivot. The rim
  // rings a saturated block within a few counts, so d is barely negative.
  localparam int FIT_ROWS = 16;

  task automatic test_fit_rejects();
    blob_t circle;
    blob_t line;
    blob_t rim;
    int    number;
    int    rim_top    [6] = '{404, 404, 404, 404, 403, 404};
    int    rim_bottom [6] = '{403, 403, 401, 402, 400, 401};
    int    rim_left   [3] = '{404, 402, 403};
    int    rim_right  [3] = '{404, 403, 400};
    int    row_values [6] = '{300, 400, 500, 600, 700, 800};

    commit_window(0, 0, 1024, FIT_ROWS, 100, 900, 10);
    frame_clear();

    circle = blob_new();
    for (int y = 1; y <= 12; y++)
      blob_put(circle, 539, y, 1000);
    for (int y = 13; y <= 14; y++)
      for (int x = 537; x <= 541; x++)
        blob_put(circle, x, y, 1000);
    blob_put(circle, 536, 13, 333);
    blob_put(circle, 542, 13, 444);
    blob_put(circle, 536, 14, 555);
    blob_put(circle, 542, 14, 666);

    line = blob_new();
    for (int x = 212; x <= 217; x++) begin
      blob_put(line, x, 3, row_values[x - 212]);
      blob_put(line, x, 4, 1000);
      blob_put(line, x, 5, 1000);
    end

    rim = blob_new();
    for (int x = 301; x <= 306; x++) begin
      blob_put(rim, x, 4, rim_top[x - 301]);
      blob_put(rim, x, 8, rim_bottom[x - 301]);
    end
    for (int y = 5; y <= 7; y++) begin
      blob_put(rim, 301, y, rim_left[y - 5]);
      blob_put(rim, 306, y, rim_right[y - 5]);
      for (int x = 302; x <= 305; x++)
        blob_put(rim, x, y, 1000);
    end

    number = u_records.last_number + 1;
    expect_built_frame(number);
    frame_send(FIT_ROWS, LINE_MIN);
    wait_trailers(DRAIN_CYCLES);

    check_blob("fit, four fit pixels on a circle", circle, number);
    check_blob("fit, collinear fit pixels", line, number);
    check_blob("fit, flat rim", rim, number);
    if (port_records.size() != 3)
      fail($sformatf("fit: %0d records, expected 3", port_records.size()));
  endtask

  // ==========================================================================
  // Pixel classes at the levels
  // ==========================================================================

  // Each set places pixels at and next to THRESHOLD, SAT_LEVEL and
  // BLACK_LEVEL, with levels of both parities, one set with THRESHOLD equal
  // to BLACK_LEVEL and one with SAT_LEVEL below THRESHOLD. The blobs are
  // found from the placed pixels by the class rules alone.
  localparam int CLASS_SETS  = 4;
  localparam int CLASS_X0    = 20;
  localparam int CLASS_Y0    = 2;
  localparam int CLASS_W     = 80;
  localparam int CLASS_H     = 8;
  localparam int CLASS_ROWS  = 12;

  localparam int CLASS_LEVELS [CLASS_SETS][3] = '{
    '{100, 901,  99},
    '{101, 900, 101},
    '{511, 512, 511},
    '{600, 300,  10}
  };

  function automatic int pixel_value(input int x, input int y);
    bit [18:0]   key;
    logic [19:0] pair;
    key = {10'(y), 9'(x / 2)};
    if (!built_pairs.exists(key))
      return 0;
    pair = built_pairs[key];
    return (x % 2 == 1) ? int'(pair[19:10]) : int'(pair[9:0]);
  endfunction

  // 4-connected components of the above pixels
  task automatic find_blobs(ref blob_t blobs [$]);
    bit    seen [bit [19:0]];
    int    queue_x [$];
    int    queue_y [$];
    int    x;
    int    y;
    int    dx [4] = '{1, -1, 0, 0};
    int    dy [4] = '{0, 0, 1, -1};
    blob_t blob;

    blobs.delete();
    foreach (built_above[key]) begin
      if (seen.exists(key))
        continue;
      blob = blob_new();
      seen[key] = 1'b1;
      queue_x.push_back(int'(key[9:0]));
      queue_y.push_back(int'(key[19:10]));
      while (queue_x.size() != 0) begin
        x = queue_x.pop_front();
        y = queue_y.pop_front();
        blob_put(blob, x, y, pixel_value(x, y));
        for (int k = 0; k < 4; k++)
          if (is_above(x + dx[k], y + dy[k]) && !seen.exists({10'(y + dy[k]), 10'(x + dx[k])})) begin
            seen[{10'(y + dy[k]), 10'(x + dx[k])}] = 1'b1;
            queue_x.push_back(x + dx[k]);
            queue_y.push_back(y + dy[k]);
          end
      end
      blobs.push_back(blob);
    end
  endtask

  task automatic class_frame(input int threshold, input int saturation, input int black);
    blob_t       blobs [$];
    int          number;
    int          fit;
    int          outside_x [4] = '{CLASS_X0 - 1, 40, CLASS_X0 + CLASS_W, 40};
    int          outside_y [4] = '{6, CLASS_Y0 - 1, 6, CLASS_Y0 + CLASS_H};
    int          levels [5];
    logic [63:0] trailer;
    string       name;

    commit_window(CLASS_X0, CLASS_Y0, CLASS_W, CLASS_H, threshold, saturation, black);
    frame_clear();

    // single pixels, then a run across the saturation level
    pixel_put(24, 3, saturation);
    pixel_put(28, 3, saturation - 1);
    pixel_put(32, 3, threshold + 1);
    pixel_put(36, 3, saturation - 1);
    pixel_put(37, 3, saturation);
    pixel_put(38, 3, saturation + 1);
    pixel_put(39, 3, threshold + 1);

    // a run and a column split by a pixel at and one below the threshold
    pixel_put(44, 3, saturation - 1);
    pixel_put(45, 3, threshold);
    pixel_put(46, 3, saturation - 1);
    pixel_put(70, 5, saturation - 1);
    pixel_put(70, 6, threshold - 1);
    pixel_put(70, 7, saturation - 1);

    // lone pixels around both levels
    levels = '{threshold, threshold - 1, black, black - 1, black + 1};
    foreach (levels[i])
      pixel_put(50 + 4 * i, 3, levels[i]);
    pixel_put(74, 5, saturation);
    pixel_put(74, 6, threshold + 1);
    pixel_put(30, 7, 1023);
    pixel_put(40, 8, saturation + 1);
    pixel_put(44, 8, threshold + 2);

    // full-scale pixels just outside the window
    for (int i = 0; i < 4; i++)
      pixel_put(outside_x[i], outside_y[i], 1023);

    find_blobs(blobs);
    foreach (blobs[i]) begin
      fit = fit_pixels(blobs[i]);
      if (blobs[i].sat != 0 && fit >= 4)
        $fatal(1, "classes: blob %0d would get a Gaussian fit", i);
    end

    number = u_records.last_number + 1;
    expect_built_frame(number);
    frame_send(CLASS_ROWS, LINE_MIN);
    wait_trailers(DRAIN_CYCLES);

    foreach (blobs[i]) begin
      name = $sformatf("classes, T %0d S %0d B %0d, blob at %0d %0d", threshold, saturation, black, blobs[i].xmin,
                       blobs[i].ymin);
      check_blob(name, blobs[i], number);
    end
    if (port_records.size() != blobs.size())
      fail($sformatf("classes, T %0d S %0d B %0d: %0d records, expected %0d", threshold, saturation, black,
                     port_records.size(), blobs.size()));
    trailer = last_trailer();
    if (port_trailers.size() != 1 || int'(trailer[31:16]) != blobs.size() || trailer[50:32] != 0)
      fail($sformatf("classes, T %0d S %0d B %0d: %0d trailers, last %016h", threshold, saturation, black,
                     port_trailers.size(), trailer));
  endtask

  task automatic test_pixel_classes();
    for (int i = 0; i < CLASS_SETS; i++)
      class_frame(CLASS_LEVELS[i][0], CLASS_LEVELS[i][1], CLASS_LEVELS[i][2]);
  endtask

  task automatic test_shapes();
    run_case("shapes", 1 << 30);
    test_fit_rejects();
    test_pixel_classes();
  endtask

  // ==========================================================================
  // Labeler rate: a bar across many runs of the row above
  // ==========================================================================

  localparam int BAR_VALUE   = 300;
  localparam int RUN_PITCH   = 4;
  localparam int LADDER_ROWS = 12;
  localparam int LADDER_LINE = 586;
  localparam int STEP_ROWS   = 6;
  localparam int STEP_LINE   = 612;

  task automatic build_bar(ref blob_t blob, input int y);
    for (int x = 0; x < 1024; x++)
      blob_put(blob, x, y, BAR_VALUE);
  endtask

  task automatic build_runs(ref blob_t blob, input int y);
    for (int x = 0; x < 1024; x += RUN_PITCH)
      blob_put(blob, x, y, BAR_VALUE);
  endtask

  task automatic check_no_drops(input string name, input int number);
    logic [63:0] trailer;
    trailer = last_trailer();
    if (port_trailers.size() != 1 || int'(trailer[15:0]) != number)
      fail($sformatf("%s: %0d trailers, last for frame %0d", name, port_trailers.size(), trailer[15:0]));
    else if (trailer[50:40] != 0)
      fail($sformatf("%s: trailer shows %0d runs dropped and loss flags %03b", name, trailer[47:40], trailer[50:48]));
  endtask

  task automatic check_rate_frame(input string name, input int number, input int records,
                                  input logic [31:0] start_count);
    logic [31:0] count;

    check_no_drops(name, number);
    if (port_records.size() != records)
      fail($sformatf("%s: %0d records, expected %0d", name, port_records.size(), records));

    repeat (20) @(posedge hclk);
    read_ok(FIFO_OVERFLOW, count);
    if (count != start_count)
      fail($sformatf("%s: FIFO_OVERFLOW rose from %0d to %0d", name, start_count, count));
  endtask

  task automatic run_ladder(input string name, input int rows, input int line, input int first_bar,
                            input int last_bar, input int first_runs, input int last_runs);
    blob_t       blob;
    int          number;
    logic [31:0] start_count;

    commit_window(0, 0, 1024, rows, 100, 1023, 0);
    read_ok(FIFO_OVERFLOW, start_count);
    frame_clear();
    blob = blob_new();
    for (int y = first_bar; y <= last_bar; y += 2)
      build_bar(blob, y);
    for (int y = first_runs; y <= last_runs; y += 2)
      build_runs(blob, y);

    // runs above the first bar are separate roots until the bar merges them
    blob.merged = (first_runs < first_bar);

    number = u_records.last_number + 1;
    expect_built_frame(number);
    frame_send(rows, line);
    wait_trailers(DRAIN_CYCLES);

    check_rate_frame(name, number, 1, start_count);
    check_blob(name, blob, number);
  endtask

  // A bar with 256 teeth hanging down to row 4, then 200 runs on row 5 that
  // fall between the teeth and join nothing above, merged by a bar on row 6.
  // Each run of row 5 passes one tooth and costs no hop.
  localparam int GAP_RUNS = 200;

  task automatic run_gap_runs();
    blob_t       comb;
    blob_t       runs;
    int          number;
    logic [31:0] start_count;
    string       name;

    name = "labeler, runs between the teeth of a comb";
    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    read_ok(FIFO_OVERFLOW, start_count);
    frame_clear();

    comb = blob_new();
    build_bar(comb, 1);
    for (int y = 2; y <= 4; y++)
      build_runs(comb, y);

    runs = blob_new();
    for (int i = 0; i < GAP_RUNS; i++)
      blob_put(runs, RUN_PITCH / 2 + RUN_PITCH * i, 5, BAR_VALUE);
    build_bar(runs, 6);
    runs.merged = 1'b1;

    number = u_records.last_number + 1;
    expect_built_frame(number);
    frame_send(LADDER_ROWS, LADDER_LINE);
    wait_trailers(DRAIN_CYCLES);

    check_rate_frame(name, number, 2, start_count);
    check_blob({name, ", comb"}, comb, number);
    check_blob({name, ", merged runs"}, runs, number);
  endtask

  // ==========================================================================
  // Labeler rate: passed runs, bursts and a lossy row
  // ==========================================================================

  localparam int GROUP_COLUMNS = 128;
  localparam int GROUP_TEETH   = 31;
  localparam int GROUPS        = 1024 / GROUP_COLUMNS;
  localparam int MERGE_STEPS   = 4;
  localparam int JOIN_PITCH    = 28;
  localparam int JOIN_BURST    = 31;
  localparam int LOSSY_TEETH   = 40;
  localparam int BURST_HELD    = 33;

  task automatic build_span(ref blob_t blob, input int y, input int first, input int last);
    for (int x = first; x <= last; x++)
      blob_put(blob, x, y, BAR_VALUE);
  endtask

  task automatic build_teeth(ref blob_t blob, input int y, input int first, input int last, input int pitch);
    for (int x = first; x <= last; x += pitch)
      blob_put(blob, x, y, BAR_VALUE);
  endtask

  task automatic send_rate_frame(input string name, input int records, ref blob_t blobs [$],
                                 input int line = LADDER_LINE);
    int          number;
    logic [31:0] start_count;
    logic [63:0] trailer;

    read_ok(FIFO_OVERFLOW, start_count);
    number = u_records.last_number + 1;
    expect_built_frame(number);
    frame_send(LADDER_ROWS, line);
    wait_trailers(DRAIN_CYCLES);

    // printed also once the bench stops printing errors
    trailer = last_trailer();
    $display("%s: trailer shows %0d runs dropped and loss flags %03b, %0d records", name, trailer[47:40],
             trailer[50:48], port_records.size());
    check_rate_frame(name, number, records, start_count);
    foreach (blobs[i])
      check_blob($sformatf("%s, blob %0d", name, i), blobs[i], number);
  endtask

  // Each 128-column group of row 2 holds 31 teeth at a 2-pixel pitch and
  // then a bar, so that the row keeps within the run FIFO's burst limit.
  // Row 3 has a run every 4 columns. Over the teeth each run passes two of
  // them and joins nothing, and over the bar each joins it. A bar on row 4
  // under the runs over the teeth merges them group by group.
  task automatic run_two_passed();
    blob_t blobs [$];
    blob_t comb;
    blob_t runs;
    int    base;

    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    frame_clear();
    comb = blob_new();
    build_bar(comb, 1);
    for (int g = 0; g < GROUPS; g++) begin
      base = g * GROUP_COLUMNS;
      build_teeth(comb, 2, base, base + 2 * GROUP_TEETH - 2, 2);
      build_span(comb, 2, base + 64, base + GROUP_COLUMNS - 3);
      build_teeth(comb, 3, base + 65, base + GROUP_COLUMNS - 3, RUN_PITCH);

      runs = blob_new();
      build_teeth(runs, 3, base + 1, base + 61, RUN_PITCH);
      build_span(runs, 4, base + 1, base + 61);
      runs.merged = 1'b1;
      blobs.push_back(runs);
    end
    blobs.push_back(comb);
    send_rate_frame("labeler, runs that pass two runs each", GROUPS + 1, blobs);
  endtask

  // A comb on the left half, and on row 3 runs every 4 columns of the
  // right half. The first of them passes every run of row 2.
  task automatic run_gap_row();
    blob_t blobs [$];
    blob_t comb;
    blob_t runs;

    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    frame_clear();
    comb = blob_new();
    build_span(comb, 1, 0, 510);
    build_teeth(comb, 2, 0, 508, RUN_PITCH);
    runs = blob_new();
    build_teeth(runs, 3, 512, 1020, RUN_PITCH);
    build_span(runs, 4, 512, 1023);
    runs.merged = 1'b1;
    blobs.push_back(comb);
    blobs.push_back(runs);
    send_rate_frame("labeler, first run past the whole row above", 2, blobs);
  endtask

  // A pixel at column 1022 is merged four times over with a bar of columns
  // 0 to 1018 by a run on the row below the bar, which also holds a run
  // every 4 columns. Every bar after the first lies under runs of the
  // merged label.
  task automatic run_merged_label();
    blob_t blobs [$];
    blob_t blob;
    int    y;

    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    frame_clear();
    blob = blob_new();
    blob_put(blob, 1022, 1, BAR_VALUE);
    for (int step = 0; step < MERGE_STEPS; step++) begin
      y = 2 + 2 * step;
      build_span(blob, y, 0, 1018);
      blob_put(blob, 1022, y, BAR_VALUE);
      build_teeth(blob, y + 1, 0, 1016, RUN_PITCH);
      build_span(blob, y + 1, 1018, 1022);
    end
    build_bar(blob, 2 + 2 * MERGE_STEPS);
    blob.merged = 1'b1;
    blobs.push_back(blob);
    send_rate_frame("labeler, bars under runs of a merged label", 1, blobs);
  endtask

  // A comb of 256 teeth. Each run of row 3 passes six or seven teeth and
  // joins the next. The first is followed by a burst of 31 one-pixel runs
  // on odd columns, 32 runs in consecutive pairs, which a bar on row 4
  // merges.
  task automatic run_pass_and_join();
    blob_t blobs [$];
    blob_t comb;
    blob_t burst;
    int    burst_end;

    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    frame_clear();
    burst_end = 27 + 2 * (JOIN_BURST - 1);
    comb = blob_new();
    build_bar(comb, 1);
    build_runs(comb, 2);
    build_span(comb, 3, 21, 24);
    for (int x = 113; x + 3 < 1024; x += JOIN_PITCH)
      build_span(comb, 3, x, x + 3);
    burst = blob_new();
    build_teeth(burst, 3, 27, burst_end, 2);
    build_span(burst, 4, 27, burst_end);
    burst.merged = 1'b1;
    blobs.push_back(comb);
    blobs.push_back(burst);
    send_rate_frame("labeler, runs that pass several runs and join one", 2, blobs);
  endtask

  // Bursts of 33 one-pixel teeth at a 2-pixel pitch, the most that the run
  // FIFO holds: under a bar, with nothing above, and between the teeth of
  // a comb at a 4-pixel pitch. Bars on the row below merge the last two.
  task automatic run_teeth_bursts();
    blob_t blobs [$];
    blob_t blob;
    int    burst_end;

    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    frame_clear();
    burst_end = 2 * (BURST_HELD - 1);

    blob = blob_new();
    build_span(blob, 1, 0, burst_end + 1);
    build_teeth(blob, 2, 0, burst_end, 2);
    blobs.push_back(blob);

    blob = blob_new();
    build_teeth(blob, 4, 0, burst_end, 2);
    build_span(blob, 5, 0, burst_end);
    blob.merged = 1'b1;
    blobs.push_back(blob);

    blob = blob_new();
    build_span(blob, 7, 0, 2 * burst_end);
    build_teeth(blob, 8, 0, 2 * burst_end, RUN_PITCH);
    blobs.push_back(blob);

    blob = blob_new();
    build_teeth(blob, 9, 1, burst_end + 1, 2);
    build_span(blob, 10, 1, burst_end + 1);
    blob.merged = 1'b1;
    blobs.push_back(blob);

    send_rate_frame("labeler, bursts of 33 one-pixel teeth", 4, blobs);
  endtask

  // A comb of 33 teeth at a 2-pixel pitch under a bar. Row 3 has a run on
  // every other tooth, so that each run joins one tooth and the next run's
  // range starts past the tooth between them, and then a burst of 30
  // one-pixel runs with nothing above, which a bar on row 4 merges. A run
  // is done once its own range has come, without waiting for the read of
  // the next range.
  task automatic run_join_and_skip();
    blob_t blobs [$];
    blob_t comb;
    blob_t burst;
    int    comb_end;

    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    frame_clear();
    comb_end = 2 * (BURST_HELD - 1);
    comb = blob_new();
    build_span(comb, 1, 0, comb_end + 1);
    build_teeth(comb, 2, 0, comb_end, 2);
    build_teeth(comb, 3, 0, comb_end, RUN_PITCH);
    burst = blob_new();
    build_teeth(burst, 3, comb_end + 6, comb_end + 64, 2);
    build_span(burst, 4, comb_end + 6, comb_end + 64);
    burst.merged = 1'b1;
    blobs.push_back(comb);
    blobs.push_back(burst);
    send_rate_frame("labeler, runs that join a tooth and skip the next", 2, blobs);
  endtask

  // Under a bar, row 2 holds a run from 0 to 61 and then blocks of pitch
  // columns from column 64, each with block_teeth one-pixel teeth at a
  // 2-pixel pitch. Row 3 has 30 one-pixel runs under the first run, which
  // leave about 15 entries in the run FIFO, and in each block a run from x0
  // to x0 + block_end over the teeth and a run at x0 + pitch - 2 that joins
  // nothing. A second run of row 2 and a burst of tail_runs one-pixel runs
  // under it may follow the blocks. A bar on row 4 merges the new blobs.
  // The block runs join teeth of their own root only, so the FIFO must not
  // grow. The frame is 12 rows of 586 cycles like its neighbours.
  localparam int BLOCKS       = 14;
  localparam int BLOCK_START  = 64;
  localparam int BLOCK_PITCH  = 8;
  localparam int LEFT_RUNS    = 30;
  localparam int DRAIN_PITCH  = 12;
  localparam int DRAIN_BLOCKS = 13;
  localparam int TAIL_RUNS    = 28;

  task automatic run_block_joins(input string name, input int block_teeth, input int block_end,
                                 input int pitch = BLOCK_PITCH, input int blocks = BLOCKS,
                                 input int tail_runs = 0);
    blob_t blobs [$];
    blob_t blob;
    int    x0;

    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    frame_clear();
    blob = blob_new();
    build_bar(blob, 1);
    build_span(blob, 2, 0, 2 * LEFT_RUNS + 1);
    build_teeth(blob, 3, 0, 2 * LEFT_RUNS - 2, 2);
    for (int j = 0; j < blocks; j++) begin
      x0 = BLOCK_START + pitch * j;
      build_teeth(blob, 2, x0, x0 + 2 * block_teeth - 2, 2);
      build_span(blob, 3, x0, x0 + block_end);
      blob_put(blob, x0 + pitch - 2, 3, BAR_VALUE);
    end

    if (tail_runs > 0) begin
      x0 = BLOCK_START + pitch * blocks;
      build_span(blob, 2, x0, x0 + 2 * tail_runs + 1);
      build_teeth(blob, 3, x0, x0 + 2 * tail_runs - 2, 2);
    end

    build_bar(blob, 4);
    blob.merged = 1'b1;
    blobs.push_back(blob);
    send_rate_frame(name, 1, blobs);
  endtask

  task automatic run_joins_of_own_root();
    run_block_joins("labeler, block runs that join three teeth of their own root", 3, 4);
    run_block_joins("labeler, block runs that join two teeth and pass a third", 3, 2);
    run_block_joins("labeler, block runs that join two teeth of their own root", 2, 4);

    // At 2 cycles a run a 12-column block (6 pairs) costs 8 cycles on row 2
    // and 4 on row 3, so row 2 peaks near 15 of the 18 FIFO entries, 13 blocks
    // drain row 3's first burst and its 28 runs from column 220 peak near 16,
    // which 3 cycles for the run after each block would raise to about 23.
    run_block_joins("labeler, block runs that join three teeth with nothing passed", 3, 4,
                    DRAIN_PITCH, DRAIN_BLOCKS, TAIL_RUNS);

    // The fourth tooth of each block lies between the block run and the
    // one-pixel run after it, so the one-pixel run passes it at no cost
    run_block_joins("labeler, block runs that join three teeth before a passed fourth", 4, 4,
                    DRAIN_PITCH, DRAIN_BLOCKS, TAIL_RUNS);
  endtask

  // Under a bar, row 2 holds a run from 0 to 61, 28 one-pixel teeth at a
  // 2-pixel pitch from column 64 and a run from column 122 over the 18
  // pairs after them. Row 3 has 30 one-pixel runs under the first run, with
  // tooth_runs a run from x0 to x0 + run_end at every fourth tooth (x0 = 64
  // + 8k), and 18 one-pixel runs under the last run of row 2. Every run
  // joins the bar's root, so at 2 cycles a run the second burst peaks near
  // 16 of the 18 FIFO entries and no run may be dropped.
  localparam int TOOTH_GROUPS = 7;
  localparam int SPAN_RUNS    = 18;

  task automatic run_tooth_joins(input string name, input bit tooth_runs, input int run_end = 0);
    blob_t blobs [$];
    blob_t blob;
    int    x0;

    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    frame_clear();
    blob = blob_new();
    build_bar(blob, 1);
    build_span(blob, 2, 0, 2 * LEFT_RUNS + 1);
    build_teeth(blob, 3, 0, 2 * LEFT_RUNS - 2, 2);

    for (int k = 0; k < TOOTH_GROUPS; k++) begin
      x0 = BLOCK_START + BLOCK_PITCH * k;
      build_teeth(blob, 2, x0, x0 + BLOCK_PITCH - 2, 2);
      if (tooth_runs)
        build_span(blob, 3, x0, x0 + run_end);
    end

    x0 = BLOCK_START + BLOCK_PITCH * TOOTH_GROUPS + 2;
    build_span(blob, 2, x0, x0 + 2 * SPAN_RUNS + 1);
    build_teeth(blob, 3, x0, x0 + 2 * SPAN_RUNS - 2, 2);

    build_bar(blob, 4);
    blobs.push_back(blob);
    send_rate_frame(name, 1, blobs);
  endtask

  task automatic run_teeth_before_burst();
    run_tooth_joins("labeler, burst past teeth that no run joins", 1'b0);

    // The teeth are read ahead while the first burst is labeled, so each
    // run of the groups keeps its 2 cycles, whether it passes three teeth
    // or joins four of its own root
    run_tooth_joins("labeler, runs that join a tooth and pass three before a burst", 1'b1, 0);
    run_tooth_joins("labeler, runs that join four teeth of their own root before a burst", 1'b1,
                    BLOCK_PITCH - 2);
  endtask

  // The blob lost some of its one-pixel teeth at a 2-pixel pitch from
  // x_first to x_last on row y. Its record must hold the rest, and its
  // centroid lies between those without the lowest and without the
  // highest of them.
  task automatic check_lossy_blob(input string name, input blob_t blob, input int frame, input int missing,
                                  input int x_first, input int x_last, input int y);
    logic [255:0] record;
    logic [10:0]  flags;
    int           hits;
    int           weight;
    longint       low_sum;
    longint       high_sum;
    longint       sw;
    longint       xc;
    longint       yc;
    longint       x_low;
    longint       x_high;
    longint       y_want;

    find_record(name, blob, frame, record, hits);
    if (hits != 1)
      return;

    weight   = BAR_VALUE - built_threshold;
    sw       = blob.sw - longint'(weight) * missing;
    low_sum  = 0;
    high_sum = 0;
    for (int i = 0; i < missing; i++) begin
      low_sum  += x_first + 2 * i;
      high_sum += x_last - 2 * i;
    end
    x_low  = intensity_q16(blob.swx - weight * high_sum, sw);
    x_high = intensity_q16(blob.swx - weight * low_sum, sw);
    y_want = intensity_q16(blob.swy - longint'(weight) * missing * y, sw);

    if (record_field(record, RECORD_N, 21) != blob.n - missing || longint'(record_field(record, RECORD_SW, 30)) != sw)
      fail($sformatf("%s: N %0d, SW %0d, expected %0d, %0d with %0d runs lost", name,
                     record_field(record, RECORD_N, 21), record_field(record, RECORD_SW, 30), blob.n - missing, sw,
                     missing));
    flags = record[RECORD_FLAGS +: 11];
    if (flags != blob_flags(blob))
      fail($sformatf("%s: flags %03h, expected %03h (LOST is bit 7)", name, flags, blob_flags(blob)));

    xc = longint'($signed(record[RECORD_XC +: 32]));
    yc = longint'($signed(record[RECORD_YC +: 32]));
    $display("%s: N %0d, XC %0.4f YC %0.4f flags %03h", name, record_field(record, RECORD_N, 21),
             real'(xc) / 65536.0, real'(yc) / 65536.0, flags);
    if (xc < x_low - 1 || xc > x_high + 1 || yc - y_want > 1 || y_want - yc > 1)
      fail($sformatf("%s: centroid %08h %08h, expected x from %08h to %08h and y %08h", name, xc[31:0], yc[31:0],
                     x_low[31:0], x_high[31:0], y_want[31:0]));
  endtask

  // Row 2 opens with a burst of 40 teeth under a bar, so the run FIFO drops
  // some of the teeth after the 33rd. Row 3 joins and passes what is left
  // of them, and on the right half it passes and joins the teeth of a
  // second comb, whose row-3 runs a bar on row 4 merges. Every blob closes
  // after the drops.
  task automatic run_after_lossy_row();
    blob_t       lossy;
    blob_t       single;
    blob_t       comb;
    logic [11:0] counter [3] = '{LABEL_SHORT, ROW_LIMIT, FIFO_OVERFLOW};
    logic [31:0] start_counts [3];
    logic [31:0] counts [3];
    logic [63:0] trailer;
    int          number;
    int          dropped;
    string       name;

    name = "labeler, rows after a row with FIFO drops";
    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    for (int i = 0; i < 3; i++)
      read_ok(counter[i], start_counts[i]);
    frame_clear();

    lossy = blob_new();
    build_span(lossy, 1, 0, 2 * LOSSY_TEETH - 1);
    build_teeth(lossy, 2, 0, 2 * LOSSY_TEETH - 2, 2);
    build_span(lossy, 3, 20, 24);
    build_span(lossy, 3, 30, 64);
    lossy.lost = 1'b1;

    single = blob_new();
    blob_put(single, 2 * LOSSY_TEETH + 1, 3, BAR_VALUE);
    single.lost = 1'b1;

    comb = blob_new();
    build_span(comb, 1, 512, 1023);
    build_teeth(comb, 2, 512, 1020, RUN_PITCH);
    for (int x = 512; x < 1024; x += 4 * RUN_PITCH) begin
      blob_put(comb, x + 6, 3, BAR_VALUE);
      build_span(comb, 3, x + 11, x + 12);
    end
    build_span(comb, 4, 512, 1023);
    comb.merged = 1'b1;
    comb.lost   = 1'b1;

    number = u_records.last_number + 1;
    expect_built_frame(number);
    frame_send(LADDER_ROWS, LADDER_LINE);
    wait_trailers(DRAIN_CYCLES);

    // drops of the burst alone, each counted once
    trailer = last_trailer();
    dropped = int'(trailer[47:40]);
    if (port_trailers.size() != 1 || int'(trailer[15:0]) != number)
      fail($sformatf("%s: %0d trailers, last for frame %0d", name, port_trailers.size(), trailer[15:0]));
    if (trailer[50:48] != 3'b100 || dropped < 1 || dropped > LOSSY_TEETH - BURST_HELD)
      fail($sformatf("%s: trailer shows %0d runs dropped and loss flags %03b, expected 1 to %0d and a FIFO overflow",
                     name, dropped, trailer[50:48], LOSSY_TEETH - BURST_HELD));
    if (int'(trailer[31:16]) != 3 || port_records.size() != 3)
      fail($sformatf("%s: trailer counts %0d records, %0d seen, expected 3", name, trailer[31:16],
                     port_records.size()));
    repeat (20) @(posedge hclk);
    for (int i = 0; i < 3; i++)
      read_ok(counter[i], counts[i]);
    $display("%s: %0d runs dropped, counters rose by %0d label, %0d row, %0d fifo", name, dropped,
             counts[0] - start_counts[0], counts[1] - start_counts[1], counts[2] - start_counts[2]);
    if (counts[0] != start_counts[0] || counts[1] != start_counts[1] || int'(counts[2] - start_counts[2]) != dropped)
      fail($sformatf("%s: counters do not match %0d runs dropped at a full FIFO", name, dropped));

    check_lossy_blob({name, ", comb with lost teeth"}, lossy, number, dropped, 2 * BURST_HELD,
                     2 * LOSSY_TEETH - 2, 2);
    check_blob({name, ", run past the lost teeth"}, single, number);
    check_blob({name, ", comb passed and joined"}, comb, number);
  endtask

  // ==========================================================================
  // Labeler rate: runs behind a row end, merged labels and a folded frame end
  // ==========================================================================

  // Shortest line in which a row of 256 runs keeps one run every 2 cycles
  localparam int RUN_ROW_LINE = 2 * 256 + 5;

  localparam int HEAD_TEETH  = 32;
  localparam int HEAD_COMB   = 40;
  localparam int HEAD_RUN    = 46;
  localparam int FOLD_MERGES = 24;
  localparam int FOLD_TEETH  = 16;
  localparam int FOLD_BEYOND = 8;

  // Row 2 holds teeth every 4 columns up to column 40 under a bar, a run
  // from 44 to 52, and ends with a burst of 32 teeth at a 2-pixel pitch
  // under a bar. In 517-cycle rows the burst keeps the row-2 marker in the
  // run FIFO until the first run of row 3 (46 to 48) is queued behind it,
  // so that run reaches the head with the read pointer back at the start of
  // row 2. It passes the 11 teeth and joins the run after them. A bar on
  // row 3 joins the burst.
  task automatic run_behind_row_end();
    blob_t blobs [$];
    blob_t blob;
    int    burst_start;

    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    frame_clear();
    burst_start = 1022 - 2 * (HEAD_TEETH - 1);

    blob = blob_new();
    build_span(blob, 1, 0, HEAD_COMB);
    build_teeth(blob, 2, 0, HEAD_COMB, RUN_PITCH);
    blobs.push_back(blob);

    blob = blob_new();
    build_span(blob, 2, HEAD_RUN - 2, HEAD_RUN + 6);
    build_span(blob, 3, HEAD_RUN, HEAD_RUN + 2);
    blobs.push_back(blob);

    blob = blob_new();
    build_span(blob, 1, burst_start, 1022);
    build_teeth(blob, 2, burst_start, 1022, 2);
    build_span(blob, 3, burst_start, 1022);
    blobs.push_back(blob);

    send_rate_frame("labeler, first run of a row queued behind its row end", 3, blobs, RUN_ROW_LINE);
  endtask

  // A bar on row 2 and a run at 500 to 510 on rows 1 and 2 are separate
  // blobs until the run from 45 to 505 on row 3 merges them, after the runs
  // at 10 to 12 and 20 to 40 under the bar were written with the bar's
  // label. The run from 11 to 25 on row 4 walks that label to the root at
  // its first run above and joins the second, which reaches past it, by
  // the label alone. The run from 30 to 35 then joins that second run.
  task automatic run_known_label_past();
    blob_t blobs [$];
    blob_t blob;

    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    frame_clear();
    blob = blob_new();
    build_span(blob, 1, 500, 510);
    build_span(blob, 2, 10, 50);
    build_span(blob, 2, 500, 510);
    build_span(blob, 3, 10, 12);
    build_span(blob, 3, 20, 40);
    build_span(blob, 3, 45, 505);
    build_span(blob, 4, 11, 25);
    build_span(blob, 4, 30, 35);
    blob.merged = 1'b1;
    blobs.push_back(blob);
    send_rate_frame("labeler, run past a second run above of a walked label", 1, blobs);
  endtask

  // The last window row ends with a run that merges 24 one-pixel blobs of
  // the row above, 16 teeth under a bar and a one-pixel run under one
  // pixel. The merges hold the run FIFO at 18 runs and the row-end marker
  // when the frame-end marker arrives, which then takes the row end's place.
  // The row above goes on past the last run with 8 pixels under a bar, so
  // it is still being read when the frame end reaches the head.
  task automatic run_frame_end_folded();
    blob_t blobs [$];
    blob_t blob;
    int    y;
    int    merge_start;
    int    last_x;

    commit_window(0, 0, 1024, LADDER_ROWS, 100, 1023, 0);
    frame_clear();
    y           = LADDER_ROWS - 1;
    merge_start = 958 - 2 * (FOLD_MERGES - 1);
    last_x      = 960 + 2 * FOLD_TEETH;

    blob = blob_new();
    build_teeth(blob, y - 1, merge_start, 958, 2);
    build_span(blob, y, merge_start, 958);
    blob.merged = 1'b1;
    blobs.push_back(blob);

    blob = blob_new();
    build_span(blob, y - 1, 960, last_x - 2);
    build_teeth(blob, y, 960, last_x - 2, 2);
    blobs.push_back(blob);

    blob = blob_new();
    blob_put(blob, last_x, y - 1, BAR_VALUE);
    blob_put(blob, last_x, y, BAR_VALUE);
    blobs.push_back(blob);

    blob = blob_new();
    build_span(blob, y - 2, last_x + 2, last_x + 2 * FOLD_BEYOND);
    build_teeth(blob, y - 1, last_x + 2, last_x + 2 * FOLD_BEYOND, 2);
    blobs.push_back(blob);

    send_rate_frame("labeler, frame end folded behind the last run", 4, blobs);
  endtask

  // Full-width bars on the even rows 2 to 10 and 256 one-pixel runs on the
  // odd rows 3 to 11, in 586-cycle rows. Then, in 612-cycle rows, bars on
  // rows 1 and 3 with runs on rows 2 and 4, and a bar on row 2 that merges
  // the 256 separate runs of row 1, with runs again on row 3, which is
  // repeated in 517-cycle rows. The same bar with a second bar on row 4
  // over the runs of the merged label, the runs between the teeth of a comb
  // and the frames of runs that pass runs of the row above come in
  // 586-cycle rows, all but the first run queued behind its row end.
  task automatic test_bar_over_runs();
    run_ladder("labeler, ladder of bars and runs", LADDER_ROWS, LADDER_LINE, 2, 10, 3, 11);
    run_ladder("labeler, two bars and two rows of runs", STEP_ROWS, STEP_LINE, 1, 3, 2, 4);
    run_ladder("labeler, bar merging a row of runs", STEP_ROWS, STEP_LINE, 2, 2, 1, 3);
    run_ladder("labeler, bar merging a row of runs in 517-cycle rows", STEP_ROWS, RUN_ROW_LINE, 2, 2, 1, 3);
    run_ladder("labeler, bar over the runs of a merged label", STEP_ROWS, LADDER_LINE, 2, 4, 1, 3);
    run_gap_runs();
    run_two_passed();
    run_gap_row();
    run_merged_label();
    run_pass_and_join();
    run_teeth_bursts();
    run_join_and_skip();
    run_joins_of_own_root();
    run_teeth_before_burst();
    run_after_lossy_row();
    run_behind_row_end();
    run_known_label_past();
    run_frame_end_folded();
  endtask

  // ==========================================================================
  // A reset of one side across the other side's transfers
  // ==========================================================================

  // rst_n falls this long before the hclk edge that ends the address phase
  // of a read of FRAME_COUNT or a write to COMMIT, around each of the three
  // edges before it. Negative values fall in the data phase.
  localparam int  CORE_PHASES = 10;
  localparam real CORE_PHASE_NS [CORE_PHASES] = '{60.5, 40.05, 39.95, 20.05, 19.95, 10.0, 1.5, 0.05, -0.05, -12.0};
  localparam int  TRANSFER_DELAY = 3;

  // hresetn falls this long after the hclk edge that ends the data phase of
  // a write to COMMIT or of a counter clear. The set is copied and checked
  // about 40 to 70 ns after its commit, and the clear is taken about 20 ns
  // after its write.
  localparam int  FABRIC_PHASES = 5;
  localparam real COMMIT_PHASE_NS [FABRIC_PHASES] = '{-2.0, 45.0, 58.0, 66.0, 90.0};
  localparam real CLEAR_PHASE_NS  [FABRIC_PHASES] = '{-2.0, 12.0, 19.0, 25.0, 40.0};

  localparam int PROBE_X     = 10;
  localparam int PROBE_VALUE = 400;

  realtime reset_fall;

  task automatic core_reset_at(input real before_ns);
    @(posedge hclk);
    #((TRANSFER_DELAY + 1) * HCLK_PERIOD * 1ns - before_ns * 1ns);
    rst_n = 1'b0;
    reset_fall = $realtime;
  endtask

  task automatic core_reset_end();
    realtime left;
    u_records.abandon();
    left = reset_fall + RESET_MIN - $realtime;
    if (left > 0)
      #(left);
    rst_n = 1'b1;
    wait_commit_done();
    wait_bank_loaded();
  endtask

  // hresetn is asserted at any time and released on an hclk edge
  task automatic fabric_reset_at(input real after_ns);
    repeat (2) @(posedge hclk);
    #(HCLK_PERIOD * 1ns + after_ns * 1ns);
    hresetn = 1'b0;
    reset_fall = $realtime;
    do
      @(posedge hclk);
    while ($realtime < reset_fall + RESET_MIN);
    hresetn <= #(SKEW) 1'b1;
  endtask

  // One window row with a probe pixel, which is above the threshold of the
  // set committed first and below that of the second
  task automatic probe_frame(input int number, output int records);
    frame_clear();
    pixel_put(PROBE_X, 0, PROBE_VALUE);
    expect_built_frame(number);
    frame_send(1, LINE_MIN);
    wait_trailers(DRAIN_CYCLES);
    records = port_records.size();
  endtask

  task automatic core_reset_sweep();
    logic [31:0] previous;
    logic [31:0] data;
    logic        read_error;
    logic        commit_error;
    int          records;

    commit_window(0, 0, 1024, 1, 100, 1023, 0);
    for (int p = 0; p < CORE_PHASES; p++) begin
      allow_cycles(40_000);

      // a read answered OKAY returns the whole value before the reset or 0,
      // and a refused one returns 0
      read_ok(FRAME_COUNT, previous);
      fork
        begin
          repeat (TRANSFER_DELAY) @(posedge hclk);
          u_ahb.read(FRAME_COUNT, data, read_error);
        end
        core_reset_at(CORE_PHASE_NS[p]);
      join
      if (!read_error && data != previous && data != 0)
        fail($sformatf("FRAME_COUNT read %08h across a core reset, %08h before it", data, previous));
      if (read_error && data != 0)
        fail($sformatf("FRAME_COUNT read answered ERROR with data %08h", data));
      core_reset_end();

      // a commit answered ERROR is not taken, and one answered OKAY is
      write_ok(THRESHOLD, 32'(PROBE_VALUE + 100));
      fork
        begin
          repeat (TRANSFER_DELAY) @(posedge hclk);
          u_ahb.write(COMMIT, 32'h1, commit_error);
        end
        core_reset_at(CORE_PHASE_NS[p]);
      join
      core_reset_end();
      probe_frame(0, records);
      $display("resets: rst_n %0.2f ns before the address phase ends, FRAME_COUNT read %s, COMMIT %s, %0d records",
               CORE_PHASE_NS[p], read_error ? "ERROR" : "OKAY", commit_error ? "ERROR" : "OKAY", records);
      if (records != (commit_error ? 1 : 0))
        fail($sformatf("COMMIT answered %s across a core reset, but the frame ran on the %s set",
                       commit_error ? "ERROR" : "OKAY", records == 1 ? "old" : "new"));
      write_ok(THRESHOLD, 32'd100);
      write_ok(COMMIT, 32'h1);
      wait_commit_done();
      if (errors != 0)
        return;
    end
  endtask

  // The set first committed holds the whole image at THRESHOLD 100, the
  // second only the right half at THRESHOLD 300. A pixel of 200 in the
  // right half and one of 400 in the left half show which window and which
  // threshold the frame took.
  localparam int SPLIT_X     = 512;
  localparam int LEFT_PROBE  = 300;
  localparam int RIGHT_PROBE = 600;

  task automatic write_split(input bit right);
    if (right)
      write_window(SPLIT_X, 0, 1024 - SPLIT_X, 1, 300, 1023, 0);
    else
      write_window(0, 0, 1024, 1, 100, 1023, 0);
  endtask

  task automatic split_frame(input int number, output bit right_window, output bit low_threshold);
    repeat (8) @(posedge clk);
    frame_clear();
    built_threshold = 0;
    pixel_put(RIGHT_PROBE, 0, 200);
    pixel_put(LEFT_PROBE, 0, 400);
    expect_built_frame(number);
    frame_send(1, LINE_MIN);
    wait_trailers(DRAIN_CYCLES);
    right_window  = 1'b1;
    low_threshold = 1'b0;
    foreach (port_records[i]) begin
      if (record_field(port_records[i], RECORD_XMIN, 10) == LEFT_PROBE)
        right_window = 1'b0;
      if (record_field(port_records[i], RECORD_XMIN, 10) == RIGHT_PROBE)
        low_threshold = 1'b1;
    end
  endtask

  task automatic fabric_reset_sweep();
    logic [31:0] frames_before;
    logic [31:0] records_before;
    logic [31:0] frames_after;
    logic [31:0] records_after;
    logic        error;
    bit          right;
    bit          taken;
    bit          right_window;
    bit          low_threshold;
    int          number;

    number = u_records.last_number + 1;
    write_split(1'b0);
    write_ok(COMMIT, 32'h1);
    wait_commit_done();
    split_frame(number, right_window, low_threshold);
    right = 1'b0;

    for (int p = 0; p < FABRIC_PHASES; p++) begin
      allow_cycles(40_000);

      // a set copied while hresetn falls is taken whole or not at all
      number++;
      write_split(!right);
      fork
        u_ahb.write(COMMIT, 32'h1, error);
        fabric_reset_at(COMMIT_PHASE_NS[p]);
      join
      expect_read(COMMIT, 32'h0, '1);
      write_ok(CONTROL, 32'h1);
      split_frame(number, right_window, low_threshold);
      if (right_window != !low_threshold)
        fail($sformatf("frame took the %s window with the %s threshold after hresetn across a commit",
                       right_window ? "right" : "whole", low_threshold ? "low" : "high"));
      taken = (right_window != right);
      right = right_window;

      // a counter clear cut by hresetn clears every counter or none
      read_ok(FRAME_COUNT, frames_before);
      read_ok(RECORD_COUNT, records_before);
      fork
        u_ahb.write(CONTROL, 32'h3, error);
        fabric_reset_at(CLEAR_PHASE_NS[p]);
      join
      write_ok(CONTROL, 32'h1);
      repeat (16) @(posedge hclk);
      read_ok(FRAME_COUNT, frames_after);
      read_ok(RECORD_COUNT, records_after);
      $display("resets: hresetn %0.1f ns after a commit, frame on the %s set, %0.1f ns after a clear, counters %0d %0d -> %0d %0d",
               COMMIT_PHASE_NS[p], taken ? "new" : "old", CLEAR_PHASE_NS[p], frames_before, records_before,
               frames_after, records_after);
      if (!(frames_after == frames_before && records_after == records_before) &&
          !(frames_after == 0 && records_after == 0))
        fail($sformatf("counters %0d %0d after hresetn across a clear, %0d %0d before", frames_after, records_after,
                       frames_before, records_before));
      if (errors != 0)
        return;
    end
  endtask

  // ==========================================================================
  // Commit on the edge that starts a transfer
  // ==========================================================================

  // A commit whose data phase ends on e1 starts its transfer on e2 unless a
  // second commit is then in its data phase. A commit whose address phase
  // ends on e2 must therefore be refused. Between the two the block sees
  // either an idle cycle (a transfer to another subordinate) or a write to
  // THRESHOLD, which the refused set would carry.
  task automatic commit_on_transfer_start(input bit threshold_between);
    string name;
    int    records;

    name = threshold_between ? "a THRESHOLD write" : "an idle cycle";
    write_ok(CONTROL, 32'h1);
    commit_window(0, 0, 1024, 1, PROBE_VALUE + 100, 1023, 0);
    write_ok(THRESHOLD, 32'd100);
    expect_read(COMMIT, 32'h0, '1);

    u_ahb.list_write[0] = 1'b1;
    u_ahb.list_addr[0]  = COMMIT;
    u_ahb.list_wdata[0] = 32'h1;
    u_ahb.list_size[0]  = 3'd2;
    u_ahb.list_write[1] = threshold_between;
    u_ahb.list_addr[1]  = THRESHOLD;
    u_ahb.list_wdata[1] = 32'(PROBE_VALUE + 100);
    u_ahb.list_size[1]  = 3'd2;
    u_ahb.list_other[1] = !threshold_between;
    u_ahb.list_write[2] = 1'b1;
    u_ahb.list_addr[2]  = COMMIT;
    u_ahb.list_wdata[2] = 32'h1;
    u_ahb.list_size[2]  = 3'd2;
    u_ahb.run_list(3);
    $display("regs: COMMIT, %s, COMMIT answered %s, %s, %s", name, u_ahb.list_error[0] ? "ERROR" : "OKAY",
             u_ahb.list_error[1] ? "ERROR" : "OKAY", u_ahb.list_error[2] ? "ERROR" : "OKAY");
    if (u_ahb.list_error[0] || u_ahb.list_error[1])
      fail($sformatf("regs: first COMMIT or the transfer after it answered ERROR, with %s between", name));
    if (!u_ahb.list_error[2])
      fail($sformatf("regs: COMMIT on the edge that starts the previous transfer answered OKAY, with %s between",
                     name));

    // frames run on the first set until the second is committed again
    wait_commit_done();
    probe_frame(u_records.last_number + 1, records);
    if (records != 1)
      fail($sformatf("regs: frame after a refused COMMIT gave %0d records, the first set gives 1", records));
    write_ok(THRESHOLD, 32'(PROBE_VALUE + 100));
    write_ok(COMMIT, 32'h1);
    wait_commit_done();
    probe_frame(u_records.last_number + 1, records);
    if (records != 0)
      fail($sformatf("regs: frame after the second COMMIT gave %0d records, that set gives 0", records));
  endtask

  task automatic test_commit_crossing();
    allow_cycles(40_000);
    commit_on_transfer_start(1'b0);
    commit_on_transfer_start(1'b1);
  endtask

  // After a core reset the committed copy is sent again on the first hclk
  // edge after the hclk side has seen the release. In this simulation the
  // core leaves reset on the second clk edge after rst_n rises and the hclk
  // side sees that on the second hclk edge after it, so the copy is sent on
  // the third. rst_n rises only where the core's release lies at least
  // RELEASE_MARGIN from an hclk edge, so that the count holds. A commit
  // whose address phase ends on that edge or on the next must be refused,
  // and one an edge earlier may go either way.
  localparam real RELEASE_MARGIN = 2.0;
  localparam int  RELEASE_EDGE   = 3;

  realtime hclk_rise = 0;

  always @(posedge hclk)
    hclk_rise = $realtime;

  task automatic commit_at_release(input int offset);
    realtime core_out;
    real     phase;
    logic    error;
    int      records;

    write_ok(CONTROL, 32'h1);
    commit_window(0, 0, 1024, 1, 100, 1023, 0);
    write_ok(THRESHOLD, 32'(PROBE_VALUE + 100));
    core_reset_assert();
    @(negedge clk);
    u_records.abandon();
    core_reset_wait();

    // release where the core's release is clear of the hclk edges
    do begin
      @(posedge clk);
      core_out = $realtime + 2.0 * period_ns * 1ns;
      phase    = (core_out - hclk_rise) / 1ns;
      while (phase >= HCLK_PERIOD)
        phase -= HCLK_PERIOD;
    end while (phase < RELEASE_MARGIN || phase > HCLK_PERIOD - RELEASE_MARGIN);
    rst_n <= #(SKEW) 1'b1;
    repeat (2) @(posedge clk);

    // the write's address phase ends two hclk edges after it is called
    repeat (RELEASE_EDGE - 2 + offset) @(posedge hclk);
    u_ahb.write(COMMIT, 32'h1, error);
    wait_commit_done();
    wait_bank_loaded();

    probe_frame(0, records);
    $display("resets: COMMIT on hclk edge %0d after the core's release answered %s, %0d records", RELEASE_EDGE + offset,
             error ? "ERROR" : "OKAY", records);
    if (records != (error ? 1 : 0))
      fail($sformatf("COMMIT answered %s at the core's release, but the frame ran on the %s set",
                     error ? "ERROR" : "OKAY", records == 1 ? "old" : "new"));
    if (offset >= 0 && !error)
      fail($sformatf("COMMIT on hclk edge %0d after the core's release, with the copy crossing, answered OKAY",
                     RELEASE_EDGE + offset));
  endtask

  // Commits written while the hclk side sees the core in reset are taken,
  // and the last of them crosses after the release. The writes begin after
  // the fourth hclk edge after rst_n falls and end before it rises. Two
  // probe pixels show which threshold the frame took.
  localparam int RESET_SEEN_EDGES = 4;
  localparam int LOW_PROBE        = 250;

  task automatic commit_in_reset(input int commits);
    int   thresholds [2] = '{300, 500};
    logic error;
    int   last;
    int   want;

    write_ok(CONTROL, 32'h1);
    commit_window(0, 0, 1024, 1, 100, 1023, 0);
    wait_bank_loaded();

    core_reset_assert();
    @(negedge clk);
    u_records.abandon();
    repeat (RESET_SEEN_EDGES) @(posedge hclk);
    for (int i = 0; i < commits; i++) begin
      write_ok(THRESHOLD, 32'(thresholds[i]));
      u_ahb.write(COMMIT, 32'h1, error);
      if (error)
        fail($sformatf("resets: COMMIT %0d of %0d during a core reset answered ERROR", i + 1, commits));
      expect_read(COMMIT, 32'h1, 32'h1);
    end
    core_reset_release();
    wait_commit_done();
    wait_bank_loaded();

    frame_clear();
    pixel_put(PROBE_X, 0, PROBE_VALUE);
    pixel_put(PROBE_X + 10, 0, LOW_PROBE);
    expect_built_frame(0);
    frame_send(1, LINE_MIN);
    wait_trailers(DRAIN_CYCLES);
    last = thresholds[commits - 1];
    want = int'(PROBE_VALUE > last) + int'(LOW_PROBE > last);
    $display("resets: %0d COMMIT writes during a core reset, %0d records, THRESHOLD %0d gives %0d", commits,
             port_records.size(), last, want);
    if (port_records.size() != want)
      fail($sformatf("resets: frame after %0d COMMIT writes during a core reset gave %0d records, expected %0d",
                     commits, port_records.size(), want));
  endtask

  task automatic test_reset_crossings();
    core_reset_sweep();
    fabric_reset_sweep();
    allow_cycles(40_000);
    for (int offset = -1; offset <= 1; offset++)
      commit_at_release(offset);
    commit_in_reset(1);
    commit_in_reset(2);
  endtask
