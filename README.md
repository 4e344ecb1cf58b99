# centroider

The centroider is the distortion-corrected subpixel centroid path of an
LED-target tracking camera controller. It takes two 10-bit pixels per clock
from a 1024 x 1024 global-shutter sensor, labels the bright blobs of each
frame, accumulates their moments and Gaussian-edge fit sums in nine SRAM
strips, fits each blob's centroid, removes lens distortion by four Newton
iterations of the Brown model, and sends one 64-bit AXI4-Stream record per
blob. Configuration is AHB-Lite on a separate fabric clock. The block is one
hard macro in IHP SG13G2 with 13 SRAMs, timed at 120 MHz at the slow corner.

![Run 36's final layout](runs/img/route_run36_final.png)

Run 36 (c85f3f9 and its checks): the final layout of the latest closure
run, of d26eeaa's RTL, with the SRAM antenna diodes and the TopMetal2
straps 5 um apart. Run 35's is `runs/img/route_run35_final.png`. Release 1.0 is run 24, `make signoff` from a clean checkout
of 87351a4 (`runs/img/route_run24_final.png`). The placement of run 24,
with each unit's registers in a colour of its own, is
`runs/img/units_run24_place.png`.

## Status

The block is not signed off. Release 1.0 (run 24) is `make signoff` from a
clean checkout of 87351a4 with an empty `build/`: `signoff run
signoff/centroider.toml --release` printed SIGNOFF FAIL with 25 checks
passed (antenna, electrical, slack and clocks open, and record on run 23's
figures), and the sign-off step, repeated alone, SIGNOFF OPEN
(`runs/release_1.rst`, `doc/release.rst`).

Run 36 (`runs/route_21.rst`) is the latest layout: the flow from
synthesis of d26eeaa's RTL (run 35r's) on an empty `build/`, with the
route hook's extractions in a session of their own (c889632), the
TopMetal2 straps 5 um apart and an antenna diode at every SRAM input and
at every gate that an SRAM output drives (c85f3f9). Its global route had
no overflow, its route stage ended with no router violation and no
antenna violation after three rounds of diodes, and the route hook's own
figures at its end are setup -0.74 ns (TNS -2.82 ns) and hold +0.02 ns
(run 35: -0.47 ns, -0.66 ns, +0.03 ns). Run 36 has no sign-off verdict:
its `make signoff` steps, the strict antenna deck and the recommended
TopMetal rules were started on its final database and GDS and had not
finished when the session ended. So it is not yet shown on a layout that
run 35's notches and minimum-area shapes are gone, and the figures of
the table of targets below are still run 32's, of run 32r's RTL.

Run 35 (`runs/route_20.rst`) is the last layout with a sign-off verdict and the first
layout of run 35r's RTL, which holds the commit refusal of run 33r and
the labeler changes of runs 34r and 35r: the flow from synthesis on an
empty `build/` in the labeler branch's worktree, then `make signoff` from
the main checkout at e410c27 on that build folder. Its global route had
no overflow, its route stage ended with no router violation and no
antenna violation, and its sign-off step printed SIGNOFF FAIL with 23 groups passed, routing,
DRC and clocks failed, and mutants, slack and electrical open. Open in it: setup
-0.473 ns at 4 of 46,578 endpoints (TNS -0.663 ns), on one labeler path
from `parent_capture` to `drops_taken` whose data path ends in a chain
of 18 single buffers; 2 slew pins at SRAM inputs; and 7 Metal2 and Metal3 notches of
the kit's spacing rules (M2.b, M3.b) that the router's own check does not
see, which the routing group's own check also reports beside 28,674
shapes under the minimum area on Metal2 to Metal4 (run 32's routing group
passed). Hold is met in every mode and corner.
Clock slew and skew are met (the clocks group's only miss is its pending
row, which is now removed). Three own checks ran on run 35's final
database and netlist: the four-state check passes (567 samples, none
unknown), utilization fails at 64.4% of the L core (run 32: 62.5%), and
the clock tree check fails with clk register arrivals from 3.566 to
5.255 ns (run 32: 3.416 to 4.463 ns). The hand-off views were written
and read back, 13 of 13; the other own checks had not finished when the
session ended.

Run 32 (d5201b7, `runs/route_16.rst`) was the first layout of run 32r's
RTL: the flow from synthesis, whose global-route
hook now ends with one route of every net from scratch, and then `make
signoff` from the main checkout on that build folder (synthesis to the
tree ran from 8db2021, whose flow inputs are the same); it is not a build
from a clean checkout. Its global route had no overflow, its detailed
route ended with no violation, and three antenna rounds left no net. A
second `make signoff` on e048d5e, with `signoff/pending` brought to run
32's figures, printed SIGNOFF OPEN with 26 checks passed and slack,
clocks and electrical open, each under its pending row
(`runs/route_16.rst`, section 9).
Open in it: setup (-0.477 ns at 20 endpoints, TNS -4.39 ns, against run
27's -1.74 ns at 1,132), hold (-0.435 ns at 88 endpoints, worst at an
SRAM address pin), 1 slew and 4 capacitance pins at SRAMs, and clock
slew at 21 pins (`runs/route_16.rst`, section 6).

Run 33 (`runs/route_17.rst`) is a trial of the new repair in the detailed
router's session (`flow/post_drt.tcl`, `flow/eco_repair.tcl`), on run 32's
RTL and global route: the routed design is timed on an extraction in
sign-off's conditions, repaired (clock splits, SRAM output buffers, design,
setup and hold repair, scan chain ends), routed again in the same session
with no violation, and given its antenna rounds. The sign-off groups of
timing on its routed database: hold met at the slow and typical corners
and -0.084 ns at 5 endpoints at the fast one (run 32: -0.435, -0.234 and
-0.151 ns at 88, 105 and 246), no slew or capacitance pin over (run 32: 1
and 4), clock slew at 4 pins, worst 244 ps (run 32: 21, 291 ps), but setup
-0.763 ns at 23 endpoints (run 32: -0.477 ns at 20), since the repair read
the nets it changed on placement estimates. The own four-state check
passes on its final netlist. Main's flow runs this repair; the sign-off
command has not run in full on run 33.

Run 33r (`runs/rtl_rate.rst`) changed the RTL after run 32 for two more
defects, each first shown by a failing bench test: runs dropped when each
run passes a run of the row above, and a commit accepted on the edge that
raises the previous set's request, so that the committed copy could change
while it crossed. The scan stitching now ends every chain on a register
with a reset, for the own four-state check that failed at `scan_out[6]` on
run 32.

Run 34r (`runs/rtl_rate_2.rst`) changed the labeler so that it reads only
the runs of the row above that a run can overlap: each run carries their
index range from the front end, the prefetch skips to it, and while no run
waits it follows the front end's frontier. Runs of the row above that a
run passes now cost no cycle, and the bench's new labeler frames, which
dropped up to 48 runs on a93ce24, drop none. The mutants
group is open under a `tool:` row of `signoff/pending`: the benches catch
25 of the 30 mutants drawn over all modules (the bar is 26), and the own
check `make mutant-ports` shows that each of the seven survivors leaves
every output port unchanged in every bench run, where the command's
proofs stop at a fixed 20 s. Run 34a (`runs/route_18.rst`), the first
flow of this RTL, reached the global route with no overflow but setup at
-1.37 ns, with the labeler's new clock-gate enable and read pointer among
the worst endpoints; a9f4112 mends both.

Run 35r (`runs/rtl_rate_3.rst`) lets the runs of the row above that lead
to a run's own root leave the labeler's prefetch two a cycle, so that a
run joins the carry and four such runs in its two cycles; before, each
join after the second cost a cycle, and bench frames of block runs over
three teeth dropped 2 runs. Coverage, the mutants group and the record
spacing at 1, 2 and 4 lanes are unchanged.

Run 37r (`runs/rtl_rate_4.rst`) mends the two costs that section 2.6 of
the specification still listed. A run of the row above that the prefetch
had read ahead and that the next run passes now leaves with the last join
of the run before, and port B of the run table reads beside port A
whenever no table write can come, into a ring of eight entries behind the
four-entry prefetch. Three frames of the bench's `overflow` run, which had
run only outside CI, dropped 11, 2 and 3 runs on the earlier labeler and
drop none now, at 1, 2 and 4 lanes. On 211c12d the mutants group passes
(26 of 30, 18 of 20), coverage is 99.86% of lines and 99.40% of branches,
and the record spacing at 1, 2 and 4 lanes is unchanged. The labeler
synthesized alone (`scripts/labeler_synth.tcl`) has its worst logic path
at 4.91 ns against 3.81 ns and 16% more cell area, so the flow's timing
of this RTL is still to be seen.

Run 34 (`runs/route_19.rst`), the flow from synthesis on a9f4112's RTL,
reached the global route with no overflow and setup at -1.09 ns (TNS -230
ns, hold -0.46 ns) on the hook's figures, and its first detailed route
ended with no violation. Its route stage then stopped twice with signal 11
in the detailed router's pin access, in the incremental global route after
the first repair round, which had removed four buffers; repeated in a
session of its own with the router's pin access built, the round stopped
so with the removals and ended without them, at the same slack. From
e3c3ca6 the round removes no buffer. Run again on e3c3ca6, the stage
went past that point and through its second round and route (no
violation), at setup -0.58 ns, TNS -1.08 ns and hold +0.05 ns on the
hook's figures, and was stopped in its antenna rounds. Run 34 has not
reached a final database, and run 35 took its place.

Trial 34h (`runs/route_18.rst`, section 4) ran the route hook with judged
clock splits and a second repair round after its first new route, on run
32's global route. By the sign-off groups of timing on its final database,
hold is met at every corner, no register clock pin is over the clock slew
bar, slew, capacitance and fanout are met, and setup is -0.624 ns at 22
endpoints (run 33: -0.763 ns at 23), on the accumulator's `factor_sx`
paths. Main's flow runs this hook.

Run 32r (`runs/rtl_ports.rst`) changed the RTL for eight defects at the
ports, each first shown by a new bench test: frames lost under a long
output stall, Gaussian fits accepted for singular or nearly flat systems,
a loaded set lost around a frame start, runs dropped by the labeler within
its stated rate, the output FIFO capping the record rate at four lanes, a
BIST assertion under a core reset, and the resets of each side reaching
the other side's registers as data. A review of those changes
(`doc/design_review.rst`, section 3) found a ninth, dropped runs charged
to the frame before, which was mended in the same way. The fit schedule
was shortened on the way (a saturated record every 189 cycles at one
lane, 82 at four). The scripts of the route-stage trials stay in
`scripts/flow/`, outside the flow and CI. Each runs at the commit that
added it, on the database that its run record names.

| Script | Commit | Run record |
| --- | --- | --- |
| `wire_cap_fit.py` | ebc9050 | `runs/route_11.rst` |
| `grt_hold_trial.tcl` | 3c46918 | `runs/route_11.rst`, `runs/route_12.rst` |
| `first_route_trial.tcl`, `channel_blockage_trial.tcl` | d10c19e | `runs/route_14.rst` |
| `scan_hold_trial.tcl` | a022994 | `runs/route_14.rst` |
| `eco_session_trial.tcl` | ec296fb | `runs/route_15.rst` |
| `full_reroute_trial.tcl` | c026dfe | `runs/route_16.rst` |
| `eco_repair_trial.tcl` | e048d5e | `runs/route_17.rst` |
| `eco_second_trial.tcl` | a863323 | `runs/route_18.rst` |
| `pin_access_trial.tcl` | e3c3ca6 | `runs/route_19.rst` |

Runs 28 to 31 (`runs/route_13.rst` to `runs/route_15.rst`) took the label
pool change of run 27r through the flow on the older RTL and found the
causes of their overflow: tree buffers on both sides of a strip, which
the tree stage now moves (`flow/strip_crossings.tcl`), and too few Metal3
tracks for global routing (`flow/pre_grt.tcl`); the scan hold step of the
global-route hook now plans its cells from one timing update and
legalizes only them. None of them reached sign-off. Trial 30e, the ECO
stage with the untouched wires kept, took hold from -0.95 to -0.21 ns on
run 27's routed database by its own figures, but its route ended the
first pass at 1,850,301 violations, so the stage stays off; inside the
router's session (trial 31e) the second route started over on every net
and was stopped unfinished.

Closed in run 32: function (bench, coverage, mutants, gate-level
simulation, equivalence with the synthesized netlist and with the RTL),
structure, crossings, placement, the power grid, power, DRC on the kit's
main rules, LVS, routing, antenna, macros, parasitics and the corner
checks; the own checks and the remaining sign-off groups are in the table
below and in section 6 of the run record. The ECO stage on the routed
database (`flow/eco.tcl`) stays off, and the kit's extra DRC rules were
not run (`signoff/centroider.toml`, `[decks]`). The design is about four
times the 32,000-cell estimate.

Run 35's sign-off step reported the groups below. Its `make signoff`
wrote and read back the 13 hand-off views, and its own checks had not
finished when the session that ran it ended.

| Group | Run 35 (e410c27), sign-off step of `make signoff` |
| --- | --- |
| lock, design, size, structure, bench, equiv, coverage | pass |
| mutants | open under its `tool:` row: 25 of 30 and 18 of 20, as on run 35r |
| placement, grid, gatesim, crossings, rtl, corners, parasitics, power, exceptions, constrained, sdc | pass |
| antenna | pass: no violation after two rounds of diodes in the route stage |
| drc | fail: 6 M2.b and 1 M3.b notches of 0.10 to 0.19 um against 0.21 um on the kit's main rules; extra rules and density not run |
| lvs | pass |
| slack | open: func and mbist setup -0.473 ns at the slow corner, 4 of 46,578 endpoints, TNS -0.663 ns; hold met in every mode and corner |
| electrical | open: 2 SRAM input pins over the slew limit at the slow corner (worst `u_strip_5.u_macro/A_BIST_WEN`, 0.651 ns against 0.595 ns), 1 at the typical and fast corners; capacitance and fanout met |
| clocks | every clock item passes; the group fails only because its pending row had nothing left to cover |
| ir, macros, goals | pass |
| routing | fail: the 16 spacing faults of the DRC, and 24,205 Metal2, 3,494 Metal3 and 975 Metal4 shapes under the minimum area |

The table below gives every target against its measured figure in run 32
(the sign-off step of its `make signoff`, and its own checks), on run
32r's RTL, the last run whose `make signoff` finished.

| Target | Specification | Measured in run 32 (d5201b7) |
| --- | --- | --- |
| Core clock, slow corner | 120 MHz (8.333 ns) | not met: func setup -0.477 ns, 20 of 45,071 endpoints, TNS -4.39 ns (run 27: -1.74 ns at 1,132) |
| Setup and hold, all modes and corners | no violation | not met: func hold -0.435, -0.234 and -0.151 ns (slow, typical, fast; 88, 105 and 246 endpoints); recovery and removal met; shift hold -0.223 ns at the slow corner, -0.148 ns at the fast corner |
| Clock port skew | 0.5 ns (func, mbist), 1.2 ns (shift) | met: clk 0.29 ns, hclk 0.32 ns at the slow corner (hclk's bar in the locked limits is 0.6 ns) |
| Clock slew | at most 150 ps, typical corner | not met: 21 of 21,433 register clock pins over, worst 291 ps (run 27: 174, worst 1.00 ns) |
| Slew, capacitance, fanout | library limits | not met: 1 slew and 4 capacitance pins over at the slow corner, 0 and 2 at the typical, 0 and 1 at the fast, all at SRAM pins; fanout met |
| Antenna | no violation | met: no violation after three rounds of diodes (701, 16 and 2) |
| DRC and LVS | clean | clean on the kit's main rules, LVS passes; extra rules and density not run |
| Utilization | 52% over the L core, 4 points of tolerance | not met: 62.5% (own check; run 27: 62.9%) |
| Global route overflow | none | met: none after the first route and after the hook's full route |
| Clock tree (specification, clock tree section) | spread at most 0.5 ns, latest at most 3.5 ns | not met: clk registers 3.416 to 4.463 ns, spread 1.047 ns; hclk 1.421 to 1.954 ns, spread 0.533 ns (own check; run 27: clk 3.64 to 5.80 ns, hclk 0.238 ns) |
| SRAM clock lead | about 0.7 ns ahead of the registers | met: every SRAM 0.59 to 0.93 ns ahead of its registers (own check) |
| Flops behind clock gates | at least 92% | 99.18% |
| Idle power / full load | at most 15% | 11.3% (4.573 of 40.428 mW of cells) |
| Partial load / full load | at most 35% | 23.8% |
| Static IR drop per rail | at most 2% at 1.25 x full load | 0.776% (VDD) and 0.758% (VSS) at 1.25 x; 0.62% and 0.61% at full load (sign-off limit 1.6% at full load) |
| Saturated blob spacing x LANES / 2 | at most 120 cycles | 95.5 (191 cycles at LANES = 1 in the bench's full_load run, run 32r); 189.0, 94.1 and 82.0 cycles at 1, 2 and 4 lanes from one row of spots (specification, section 4.5) |
| Unsaturated blob spacing x LANES / 2 | at most 80 cycles | 77.0 (154 cycles at LANES = 1 in partial_load, run 32r); 154.0, 75.0 and 37.8 cycles at 1, 2 and 4 lanes from one row of spots |
| Undistortion latency | at most 160 cycles | 154 cycles by schedule; the RTL assertion holds in every bench run |
| Cells | about 32,000 (estimate); at most 256,000 in the locked limits | 130,740 after synthesis of run 32r's RTL, buffers and ties aside (size check passes; run 24's netlist had 128,220) |
| Coverage | 90% of lines and branches | 99.86% of lines, 99.40% of branches (run 37r; run 35r: 99.86% and 99.45%) |
| Mutants | at least 85% of all, 70% in control | met on run 37r's RTL: 86.7% (26 of 30), 90.0% (18 of 20); each of the 6 survivors leaves every output port unchanged in every bench run (`make mutant-ports`, 7 of 7 listed); the `tool:` pending row of runs 34r and 35r (83.3%, 25 of 30) now covers nothing (run 32r: 86.7%, 85.0%) |
| Memory BIST, scan shift, four-state on the final netlist | pass | scan shift passes (8 chains, 21,421 flops); four-state fails: scan_out[6] unknown at 6 of 567 samples after reset, chain 6 ending on u_config.u_status.snapshot[156]; memory BIST passes on 13 macros; no enable of the 13 macros asserted in the idle run |
| Die area (goal) | at most 8,668,800 um2 | 8,668,800 um2 |

## Known issues

Faults of the layout against the kit's rules that the sign-off command
does not judge; the own checks `make check-antenna-strict` and `make
check-drc-recommended` measure them on the final GDS.

| Item | State |
| --- | --- |
| `centroider:drc:rule/TM2.bR` | none on run 36's GDS: `make check-drc-recommended` ran the kit's TopMetal1 and TopMetal2 tables with the recommended rules, 5 rules, 0 markers (d26eeaa's layout had 31, at the strap pairs 4 um apart) |
| Antenna ratio with the SRAMs' own metal and gates | not measured on run 36: `make check-antenna-strict` had not finished when the session ended. On d26eeaa's layout, before the SRAM diodes, `u_pt.u_macro/A_ADDR[5]` (net41211) reached 257 and `A_ADDR[6]` (net41212) 233 on Metal4, against 200 |

## Views

`make signoff` writes the hand-off views into `build/views` and reads
each back (`make views-check`, 13 of 13 in runs 24, 25, 32 and 35). `doc/integration.rst`
describes them, and section 10 there gives the target that rebuilds each
one from the final database.

| View | File |
| --- | --- |
| Layout | `centroider.gds` |
| Abstract | `centroider.lef` |
| Timing, one session a corner | `centroider_slow.lib`, `centroider_typ.lib`, `centroider_fast.lib` |
| Netlist, with supply pins | `centroider.v`, `centroider_pg.v` |
| Parasitics | `centroider.spef` |
| Constraints by mode | `centroider_func.sdc`, `centroider_shift.sdc`, `centroider_mbist.sdc` |
| Pin order | `centroider_pins.csv` |
| Power and IR drop | `centroider_power.rpt`, `centroider_ir.rpt`, `centroider_ir_VDD.png`, `centroider_ir_VSS.png` |

## RTL freeze

The RTL is frozen at commit 20ca2ee (specification, section 13). Coverage
runs in CI from then on, and every change to `rtl/` needs a reason from a
report, a review finding or a failing test, named in its commit and run
record. Two changes have been made since, both for power misses of the own
power check (`runs/route_4.rst`): load enables in the front end (2c4fdfc to
a025950), for partial load on run 15's tree, and a load enable on the AHB
register file (d1b7dea), for idle power on run 18's tree as built. A third
stores the labeler's previous row number already incremented, for the
clock-gate enable path of run 19's tree stage, on which the increment took
1.5 ns of 6.6 ns (`runs/route_5.rst`, section 2).
Coverage after the first two is 99.84% of lines and 99.47% of branches.
The label pool's states are written a cycle after the decision since
9bd1756 (`runs/rtl_labeler_pool.rst`), run 32r changed the RTL for
eight defects at the ports, each shown first by a failing bench test
(`runs/rtl_ports.rst`), and run 33r for two more (`runs/rtl_rate.rst`).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-accurate Python reference model and the case generator |
| `tests/cases/` | generated test cases (`make cases`) and check inputs |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | ORFS settings and the project's own Tcl stages |
| `scripts/` | the project's own checks: gate-level simulations (`gatesim/`) and layout checks (`owncheck/`) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also needs Verilator, Yosys
with `read_slang`, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP
SG13G2 kit (`$PDK_ROOT`), KLayout and Python 3 with NumPy and the `klayout`
module.

## Test command

    bash .ci/run

which runs `make ci`: the model's self-check and case check, `signoff run
signoff/centroider.toml --only lock,design,bench`, the coverage check, the mutant check, the own
check that stands in for the mutant check's cut-off proofs (`make mutant-ports`: every surviving
mutant must leave the output ports unchanged on every edge of every bench run), the flow
through placement with its own checks and `signoff run --early` on the
placed database, the floorplan check's test on a bad input, and the kit
rule checks' test on drawn layouts (`make test-kit-rules`). CI's
placement is a variant of its own (`build/flow/.../ci`) that leaves out
timing-driven placement and timing repair, because the step checks
constraints, macros and supplies, not timing (`runs/ci_1.rst`).

`make cases` rebuilds the generated test cases from `model/make_cases.py`.
`make signoff` rebuilds the block from a clean checkout to GDS, then runs
`signoff run` in full with the machine to itself (its figures go to
`runs/signoff.csv`), then writes the hand-off views (`make views`: GDS,
LEF, Liberty for each corner in its own session, netlist with and without
supply pins, SPEF, one SDC per mode, pin order) beside every own check
(`make own-all`), and last the power report and the static drop report
with a drop map per rail (`make views-reports`, from the own power check
and the sign-off run's node voltages). Run 19 is its first run to the end
of the flow, run 21 its first with a full sign-off verdict, run 23 its
first with a clean DRC, and run 24 release 1.0 from a clean checkout. The
sign-off run needs the machine to itself: beside a second sign-off run, the
system ended it for memory in run 24. The own checks are seen to fail on bad inputs by
`make own-checks-bad`, `make test-pnr-checks`, `make test-kit-rules` and
`make mutant-ports-bad`. Two own checks read the final GDS for kit rules
that the sign-off command does not judge: `make check-antenna-strict` (the
kit's antenna deck with a diode counted only from the metal that joins it,
over the macros' own metal and gates; a ratio up to 220 against the limit
of 200 stands) and `make check-drc-recommended` (the kit's TopMetal1 and
TopMetal2 tables with the recommended rules, TM2.bR among them, in a
run-time copy of the deck whose TM2.bR separation is made transparent,
since the shipped deck marks no pair of 6 um lines 4 um apart).

The locked limits hold one goal, `die_area_um2` (at most 8,668,800 um2,
the bounding box of the frozen L), which only a run that reads the layout
measures: `--only lock,design,bench,goals` stops with "this run measured no
figure die_area_um2". CI's bench step therefore runs `--only
lock,design,bench`, and the goals are judged by the full run of `make
signoff`.
