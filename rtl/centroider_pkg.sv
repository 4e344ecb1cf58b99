// ----------------------------------------------------------------------------
// centroider_pkg.sv    shared types and constants
// ----------------------------------------------------------------------------

package centroider_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int unsigned LINE_PAIRS   = 512;
  localparam int unsigned LABELS       = 256;
  localparam int unsigned RUNS_PER_ROW = 256;
  localparam int unsigned STRIPS       = 9;
  localparam int unsigned RECORD_BEATS = 4;

  // ==========================================================================
  // Run stream, front end to labeler
  // ==========================================================================

  typedef enum logic [1:0] {
    RK_RUN       = 2'd0,
    RK_ROW_END   = 2'd1,
    RK_FRAME_END = 2'd2
  } run_kind_t;

  // above_first and above_end bound the runs of the row above that a run
  // can overlap, as indices into that row's runs
  typedef struct packed {
    logic [8:0]  above_first;
    logic [8:0]  above_end;
    logic [9:0]  x_start;
    logic [9:0]  x_end;
    logic [10:0] n;
    logic [19:0] sw;
    logic [29:0] swx;
    logic [10:0] sat;
    logic [10:0] e;
    logic [19:0] sx;
    logic [29:0] sxx;
    logic [33:0] sxxx;
    logic [35:0] sxxxx;
    logic [21:0] sl;
    logic [31:0] sxl;
    logic [34:0] sxxl;
  } run_t;

  // Front end's progress through a row: no run still to come from row
  // starts before column x, nor overlaps a run of the row above below
  // index first
  typedef struct packed {
    logic [9:0] row;
    logic [8:0] first;
    logic [9:0] x;
  } frontier_t;

  // Frame-end marker contents, carried from the front end to the output
  typedef struct packed {
    logic [15:0] number;
    logic        bank;
  } frame_t;

  // Per-frame loss summary, from the labeler to the trailer
  typedef struct packed {
    logic [7:0] fit_drops;
    logic [7:0] run_drops;
    logic       label_short;
    logic       row_limit;
    logic       fifo_overflow;
    logic       lost;
  } loss_t;

  // ==========================================================================
  // Calibration and window set
  // ==========================================================================

  typedef struct packed {
    logic [9:0]  win_x0;
    logic [9:0]  win_y0;
    logic [10:0] win_w;
    logic [10:0] win_h;
    logic [9:0]  threshold;
    logic [9:0]  sat_level;
    logic [9:0]  black_level;
    logic [31:0] fx;
    logic [31:0] fy;
    logic [31:0] cx;
    logic [31:0] cy;
    logic [31:0] k1;
    logic [31:0] k2;
    logic [31:0] k3;
    logic [31:0] p1;
    logic [31:0] p2;
  } cal_t;

  // Magnitudes of the signed distortion terms and three times k3, formed
  // when a bank loads
  typedef struct packed {
    logic [31:0] k1;
    logic [31:0] k2;
    logic [31:0] k3;
    logic [31:0] p1;
    logic [31:0] p2;
    logic [32:0] k3_tripled;
  } cal_magnitude_t;

  // ==========================================================================
  // Accumulator lane map: lane index and lowest bit of each field
  // ==========================================================================

  localparam int unsigned L_SWX  = 0;  localparam int unsigned B_SWX  = 0;   localparam int unsigned W_SWX  = 40;
  localparam int unsigned L_SX   = 0;  localparam int unsigned B_SX   = 40;  localparam int unsigned W_SX   = 20;
  localparam int unsigned L_FLAG = 0;  localparam int unsigned B_FLAG = 60;  localparam int unsigned W_FLAG = 4;
  localparam int unsigned L_SWY  = 1;  localparam int unsigned B_SWY  = 0;   localparam int unsigned W_SWY  = 40;
  localparam int unsigned L_SY   = 1;  localparam int unsigned B_SY   = 40;  localparam int unsigned W_SY   = 20;
  localparam int unsigned L_SXR2 = 2;  localparam int unsigned B_SXR2 = 0;   localparam int unsigned W_SXR2 = 34;
  localparam int unsigned L_SW   = 2;  localparam int unsigned B_SW   = 34;  localparam int unsigned W_SW   = 30;
  localparam int unsigned L_SYR2 = 3;  localparam int unsigned B_SYR2 = 0;   localparam int unsigned W_SYR2 = 34;
  localparam int unsigned L_SXX  = 3;  localparam int unsigned B_SXX  = 34;  localparam int unsigned W_SXX  = 30;
  localparam int unsigned L_SXL  = 4;  localparam int unsigned B_SXL  = 0;   localparam int unsigned W_SXL  = 32;
  localparam int unsigned L_SYL  = 4;  localparam int unsigned B_SYL  = 32;  localparam int unsigned W_SYL  = 32;
  localparam int unsigned L_SXY  = 5;  localparam int unsigned B_SXY  = 0;   localparam int unsigned W_SXY  = 30;
  localparam int unsigned L_SYY  = 5;  localparam int unsigned B_SYY  = 30;  localparam int unsigned W_SYY  = 30;
  localparam int unsigned L_SR4  = 6;  localparam int unsigned B_SR4  = 0;   localparam int unsigned W_SR4  = 36;
  localparam int unsigned L_SL   = 6;  localparam int unsigned B_SL   = 36;  localparam int unsigned W_SL   = 22;
  localparam int unsigned L_SR2L = 7;  localparam int unsigned B_SR2L = 0;   localparam int unsigned W_SR2L = 35;
  localparam int unsigned L_N    = 7;  localparam int unsigned B_N    = 35;  localparam int unsigned W_N    = 21;
  localparam int unsigned L_SAT  = 8;  localparam int unsigned B_SAT  = 0;   localparam int unsigned W_SAT  = 14;
  localparam int unsigned L_E    = 8;  localparam int unsigned B_E    = 14;  localparam int unsigned W_E    = 10;
  localparam int unsigned L_XMIN = 8;  localparam int unsigned B_XMIN = 24;  localparam int unsigned W_XMIN = 10;
  localparam int unsigned L_XMAX = 8;  localparam int unsigned B_XMAX = 34;  localparam int unsigned W_XMAX = 10;
  localparam int unsigned L_YMIN = 8;  localparam int unsigned B_YMIN = 44;  localparam int unsigned W_YMIN = 10;
  localparam int unsigned L_YMAX = 8;  localparam int unsigned B_YMAX = 54;  localparam int unsigned W_YMAX = 10;

  // Flag bits inside the flag field of lane 0
  localparam int unsigned F_EOVF   = 0;
  localparam int unsigned F_SOVF   = 1;
  localparam int unsigned F_MERGED = 2;

  // ==========================================================================
  // Record flags, bit positions inside beat 2
  // ==========================================================================

  localparam int unsigned R_GAUSS    = 53;
  localparam int unsigned R_FALLBACK = 54;
  localparam int unsigned R_OVERSIZE = 55;
  localparam int unsigned R_EOVF     = 56;
  localparam int unsigned R_SOVF     = 57;
  localparam int unsigned R_MERGED   = 58;
  localparam int unsigned R_BORDER   = 59;
  localparam int unsigned R_LOST     = 60;
  localparam int unsigned R_CLIP     = 61;

  localparam logic [7:0] TRAILER_MARK = 8'hA5;

  // ==========================================================================
  // Memory BIST bus, controller to the 13 collars
  // ==========================================================================

  // Read data is checked one cycle after its read, so compare, expected and
  // compare_high travel one cycle behind read and addr.
  typedef struct packed {
    logic       bist_en;        // A_BIST_EN and B_BIST_EN level
    logic       hold;           // functional MEN forced low
    logic       men;            // A_BIST_MEN
    logic       write;          // A_BIST_WEN
    logic       read;           // A_BIST_REN
    logic [8:0] addr;           // 256-word macros idle while addr[8] is set
    logic       data;           // write background, every bit
    logic       compare;        // check the read data of this cycle
    logic       expected;       // expected background of that read
    logic       compare_high;   // addr[8] of that read
    logic       clear;          // clear the sticky fail bits
  } bist_bus_t;

endpackage
