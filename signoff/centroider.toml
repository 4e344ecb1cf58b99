# ------------------------------------------------------------------------------
# centroider.toml    sign-off configuration of the centroider
# ------------------------------------------------------------------------------

include = "signoff/centroider.limits.toml"
design  = "design.json"

# The flow's results folder; another run's folder is read with
# -D results=PATH.
[vars]
results = "build/flow/results/ihp-sg13g2/centroider/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The flow swaps every register but the synchronizers' first stages for a
# scan flop and stitches the chains by placement (flow/scan_stitch.tcl);
# the RTL ties scan_out low. The netlists are compared in functional mode.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in and stitched by the flow after synthesis"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# clk and hclk are unrelated (specification, section on clocks and resets).
# Levels cross through two-flop synchronizers (rtl/sync_2ff.sv); data cross
# held, and load on the far side once the synchronized request arrives.

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.clear_acknowledge", "u_config.clear_request", "u_config.u_ahb.enable",
          "u_config.u_commit.acknowledge", "u_config.u_commit.request",
          "u_config.u_status.acknowledge", "u_config.u_status.request"]
reason = "request and acknowledge levels of the four-phase handshakes, and the block enable, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.sync"]
reason = "the core reset is asserted asynchronously and released through its two-flop reset synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_config.u_host_seen.meta"]
reason = "a host reset is data on clk, where it clears the core half of the handshakes, so it is sampled as a level by a two-flop synchronizer and asserts and releases on clk edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.sync"]
to     = ["u_config.u_core_seen.meta"]
reason = "a core reset is data on hclk, where it refuses core-side accesses and clears the host half of the handshakes and the status copy, so it is sampled as a level by a two-flop synchronizer and asserts and releases on hclk edges"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_status.snapshot"]
to     = ["u_config.u_status.data_out"]
reason = "the core holds its status snapshot while its request is up; the mirror loads once the synchronized request arrives and before the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_commit.committed", "u_config.u_commit.committed_magnitude"]
to     = ["u_config.u_commit.cal0", "u_config.u_commit.cal1",
          "u_config.u_commit.magnitude0", "u_config.u_commit.magnitude1"]
reason = "the host holds the committed set while its request is up; a calibration bank loads from it once the synchronized request starts a load"

# ------------------------------------------------------------------------------
# Allowed structures
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite: a transfer is taken when HTRANS[1] is set, and NONSEQ and SEQ are served alike; IDLE and BUSY both leave HTRANS[1] low and get the same zero-wait OKAY"

# ------------------------------------------------------------------------------
# Layout decks
# ------------------------------------------------------------------------------

# The kit's extra DRC rules are left out, as a release leaves them out for a
# block of over 10,000 cells; the command prints this on every run. On run
# 19 (8.67 mm2 die) two extra decks were still running on one thread each
# after 2 h 40 min, so that the full run gave no drc verdict (runs/route_5.rst).
# The main rules run in full.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "commit_transfer"
text   = ["default: begin"]
reason = "load_state has three states in two bits, and no transition leads to the fourth code"

[[coverage.exclude]]
module = "fit_engine"
text   = ["default: state <= IDLE;"]
reason = "state has six states in three bits, and no transition leads to codes 6 and 7"

[[coverage.exclude]]
module = "fit_reref"
text   = ["default: ;"]
reason = "load_lane is the lane of the word read, 0 to 8, and every lane has its own item"

[[coverage.exclude]]
module = "fit_reref_program"
text   = ["default : entry = '0;"]
reason = "the program counter stops at the last step, 49, so steps 50 to 63 are never read"

[[coverage.exclude]]
module = "fit_solve_program"
text   = ["default : entry = '0;"]
reason = "the program counter stops at the last step, 132, so steps 133 to 255 are never read"

[[coverage.exclude]]
module = "fit_sequencer"
text   = ["C_RESULT: in_c", "default: in_c = '0;"]
reason = "no step of the solve program made by model/fit_schedule.py has addend kind 3 or a kind above 10"

[[coverage.exclude]]
module = "log_lookup"
text   = ["default: exponent_part"]
reason = "the exponent is the position of the leading one of a 10-bit value, so it is at most 9"

[[coverage.exclude]]
module = "mbist_collar"
text   = ["end else if (check_q && |mismatch_q) begin"]
reason = "fail is set only by a macro that returns other data than was written, which the fault-free macro models never do"

[[coverage.exclude]]
module = "pixel_front"
text   = [": (row_count == 11'd2047) ? row_count", "pair_count <= in_index[9] ? in_index : in_index + 10'd1;"]
reason = "a frame has at most 1,024 lines of exactly 512 pairs, so the row count never reaches 2047 and no pair follows pair 511 before the next line start"
