// ----------------------------------------------------------------------------
// centroider_tb_fold.svh    run drops across frames in flight
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Drops against a full frame-end store
  // ==========================================================================

  // Seven frames are sent behind a held output. The blocks of the first
  // frame hold its records in the output and its token in the fit queue,
  // the next three fill the token store, and the labeler then waits with
  // the fifth frame end at the run FIFO head. The sixth frame fills the FIFO
  // to its run limit and drops the rest. The seventh frame drops all of row
  // 0, whose row end meets the sixth frame end at the FIFO tail. The output
  // is released in the seventh frame's long row blanking, so its row 1 is
  // taken. Every count, flag and LOST must stay with its own frame.
  localparam int FOLD_FRAMES      = 7;
  localparam int FOLD_ROWS        = 3;
  localparam int FOLD_HEAD_BLOCKS = 8;
  localparam int FOLD_RUNS        = 24;
  localparam int FOLD_TAIL_BLOCKS = 3;
  localparam int FOLD_BLANK       = 600;
  localparam int FOLD_LAST_LINE   = 3_000;
  localparam int FOLD_RELEASE     = 40;

  task automatic fold_across_frames();
    logic [31:0] data;
    logic [7:0]  frame_byte;
    int          overflow_before;
    int          skips_before;
    int          overflow_rise;
    int          offset;
    int          number;
    int          drops [FOLD_FRAMES];
    bit          overflowed [FOLD_FRAMES];
    int          records [FOLD_FRAMES];
    int          lost [FOLD_FRAMES];
    int          total;

    write_ok(CONTROL, 32'h1);
    write_set(0, FOLD_ROWS, 100, 1023, 0);
    write_ok(COMMIT, 32'h1);
    wait_commit_done();
    wait_bank_loaded();
    frame_offset(offset);
    read_ok(FIFO_OVERFLOW, data);
    overflow_before = int'(data[15:0]);
    read_ok(FRAME_SKIP, data);
    skips_before = int'(data[15:0]);

    // scene by frame
    scene_clear();
    for (int b = 0; b < FOLD_HEAD_BLOCKS; b++)
      scene_block(0, 10 + 100 * b, 0, 3, 2, 400);
    for (int i = 0; i < FOLD_RUNS; i++) begin
      scene_block(5, 1 + 4 * i, 0, 1, 1, 400);
      scene_block(6, 1 + 4 * i, 0, 1, 1, 400);
    end
    for (int b = 0; b < FOLD_TAIL_BLOCKS; b++)
      scene_block(6, 200 + 100 * b, 1, 3, 1, 400);
    scene_load(FOLD_FRAMES, FOLD_ROWS, LINE_MIN);
    u_pixels.frames[FOLD_FRAMES] = {16'(FOLD_ROWS), 16'd0, 16'(FOLD_LAST_LINE), 16'd0};

    for (int f = 0; f < FOLD_FRAMES; f++)
      expect_any_records(offset + f);
    allow_cycles(longint'(FOLD_FRAMES) * (FOLD_ROWS * LINE_MIN + FOLD_BLANK) + FOLD_ROWS * FOLD_LAST_LINE +
                 DRAIN_CYCLES * 2);
    capture_start();
    @(negedge clk);
    hold = 1'b1;
    for (int f = 0; f < FOLD_FRAMES - 1; f++) begin
      u_pixels.send_rows(f, 1 << 30);
      u_pixels.idle(FOLD_BLANK);
    end

    // row 0 of the last frame leaves the front end during its row 1
    fork
      u_pixels.send_rows(FOLD_FRAMES - 1, 1 << 30);
      begin
        repeat (FOLD_LAST_LINE + LINE_MIN + FOLD_RELEASE) @(posedge clk);
        @(negedge clk);
        hold = 1'b0;
      end
    join
    u_pixels.idle(FOLD_BLANK);
    wait_trailers(DRAIN_CYCLES);
    capture_on = 1'b0;

    read_ok(FIFO_OVERFLOW, data);
    overflow_rise = int'(data[15:0]) - overflow_before;
    read_ok(FRAME_SKIP, data);
    if (int'(data[15:0]) != skips_before)
      fail($sformatf("FRAME_SKIP rose by %0d with seven frames in flight", int'(data[15:0]) - skips_before));

    // trailers
    if (captured_trailers.size() != FOLD_FRAMES) begin
      fail($sformatf("%0d trailers from %0d frames", captured_trailers.size(), FOLD_FRAMES));
      return;
    end
    total = 0;
    for (int f = 0; f < FOLD_FRAMES; f++) begin
      drops[f]      = int'(captured_trailers[f][47:40]);
      overflowed[f] = captured_trailers[f][50];
      records[f]    = 0;
      lost[f]       = 0;
      total += drops[f];
      $display("fold: frame %0d trailer %016h, %0d runs dropped, FIFO overflow %0b", offset + f,
               captured_trailers[f], drops[f], overflowed[f]);
    end

    // records by frame
    foreach (captured_records[i]) begin
      frame_byte = captured_records[i][255:248];
      number     = (int'(frame_byte) - offset) & 8'hFF;
      if (number >= FOLD_FRAMES) begin
        fail($sformatf("record of frame byte %0d outside the seven frames", frame_byte));
        continue;
      end
      records[number]++;
      if (captured_records[i][128 + 60])
        lost[number]++;
    end

    // frames with nothing dropped
    for (int f = 0; f < FOLD_FRAMES - 2; f++)
      if (drops[f] != 0 || overflowed[f] || lost[f] != 0)
        fail($sformatf("frame %0d dropped nothing, trailer shows %0d runs dropped and FIFO overflow %0b, %0d LOST records",
                       offset + f, drops[f], overflowed[f], lost[f]));
    if (records[0] != FOLD_HEAD_BLOCKS)
      fail($sformatf("%0d records from the %0d blocks of frame %0d", records[0], FOLD_HEAD_BLOCKS, offset));

    // frame with its run FIFO filled
    if (drops[5] == 0 || drops[5] >= FOLD_RUNS || !overflowed[5])
      fail($sformatf("frame %0d dropped part of its %0d runs, trailer shows %0d and FIFO overflow %0b",
                     offset + 5, FOLD_RUNS, drops[5], overflowed[5]));
    if (records[5] + drops[5] != FOLD_RUNS || lost[5] != records[5])
      fail($sformatf("frame %0d: %0d records, %0d of them LOST, and %0d runs dropped of %0d",
                     offset + 5, records[5], lost[5], drops[5], FOLD_RUNS));

    // frame whose row 0 folded into the frame end ahead
    if (drops[6] != FOLD_RUNS || !overflowed[6])
      fail($sformatf("frame %0d dropped its %0d row 0 runs, trailer shows %0d and FIFO overflow %0b",
                     offset + 6, FOLD_RUNS, drops[6], overflowed[6]));
    if (records[6] != FOLD_TAIL_BLOCKS || lost[6] != records[6])
      fail($sformatf("frame %0d: %0d records of its %0d row 1 blocks, %0d of them LOST",
                     offset + 6, records[6], FOLD_TAIL_BLOCKS, lost[6]));

    $display("fold: trailers show %0d runs dropped, FIFO_OVERFLOW rose by %0d", total, overflow_rise);
    if (total != overflow_rise)
      fail($sformatf("trailers show %0d runs dropped, FIFO_OVERFLOW rose by %0d", total, overflow_rise));
  endtask
