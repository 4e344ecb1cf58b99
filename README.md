# centroider

The centroider is the distortion-corrected subpixel centroid path of an
LED-target tracking camera controller. It takes two 10-bit pixels per clock
from a 1024 x 1024 global-shutter sensor, labels the bright blobs of each
frame, accumulates their moments and Gaussian-edge fit sums in nine SRAM
strips, fits each blob's centroid, removes lens distortion by four Newton
iterations of the Brown model, and sends one 64-bit AXI4-Stream record per
blob. Configuration is AHB-Lite on a separate fabric clock. The block is one
hard macro in IHP SG13G2 with 13 SRAMs, timed at 120 MHz at the slow corner.

![Run 37's final layout](runs/img/route_run36_final.png)

The picture is the final layout of run 37, of d26eeaa's RTL, with the
SRAM antenna diodes and the TopMetal2 straps 5 um apart (`make flow-image
IMAGE_STAGE=6_final`). Run 36 drew the same picture, byte for byte.
Release 1.0 is run 24 (`runs/img/route_run24_final.png`), and the
placement of run 24 with each unit's registers in a colour of its own is
`runs/img/units_run24_place.png`.

## Status

The block is not signed off. The delivered layout is run 37
(`runs/route_22.rst`): the flow from synthesis of d26eeaa's RTL on the
flow inputs of c85f3f9, from an empty `build/`, and then the steps of
`make signoff` on its final database, GDS and netlist, from a checkout of
63b73e9 with e9705bd's views check. Run 37 repeats run 36 (`runs/route_21.rst`), whose build folder
was lost before its sign-off steps finished, and every figure that both
runs printed is the same. Run 37 has no sign-off verdict: its sign-off
run was started beside the own checks rather than alone, and the system
ended it for memory after 41 minutes, once the groups in the table below
had passed and before its DRC, LVS, routing, timing and power groups had
printed. Run alone afterwards on run 37's final database (`signoff
run --only routing`), the routing group passes, with no rule violation
where run 35's found 16 spacing faults and 28,674 shapes under the
minimum area; the back-end half of the sign-off DRC, which finished on
its own, marks nothing on the kit's main rules where run 35 had 6 M2.b
and 1 M3.b notches. These are partial runs and no sign-off. The route hook's own figures at the end of the route stage are
setup -0.74 ns (TNS -2.82 ns) and hold +0.02 ns (run 35: -0.47 ns,
-0.66 ns, +0.03 ns).

The RTL of this commit is newer than the layout's. Run 37r
(`runs/rtl_rate_4.rst`) changed the labeler so that a run of the row
above that the next run passes, or four runs above that a run joins,
no longer slow it (specification, section 2.6). Its bench, coverage and
mutant figures below are run 37r's. No layout of this RTL has been made,
and the labeler synthesized alone has its worst logic path at 4.91 ns
against 3.81 ns, so its timing after layout is not known. The layout
figures below are run 37's, of d26eeaa's RTL, and `make signoff` at this
commit starts from synthesis of run 37r's.

Release 1.0 is run 24, `make signoff` from a clean checkout of 87351a4
(`runs/release_1.rst`, `doc/release.rst`). Every run since has a record
in `runs/` and a row in `runs/README.rst`.

The scripts of the route-stage trials stay in `scripts/flow/`, outside
the flow and CI. Each runs at the commit that added it, on the database
that its run record names.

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

The ECO stage on the routed database (`flow/eco.tcl`) stays off, and the
kit's extra DRC rules are not run (`signoff/centroider.toml`, `[decks]`).
The design is about four times the 32,000-cell estimate.

Run 37's sign-off run printed the groups below before it ended.

| Group | Run 37, sign-off run ended for memory after 41 minutes |
| --- | --- |
| lock, design, size, structure, bench, placement, equiv, coverage, crossings | pass |
| antenna | pass: no violation after three rounds of diodes in the route stage |
| frozen, rebuilt | not applicable |
| routing | not printed before the run ended; run alone afterwards (`--only routing`), it passes, 6 of 6 items, 0 rule violations |
| drc | not printed; the back-end half of its deck finished after the run ended and its report holds no marker, the front-end half was stopped |
| mutants, gatesim, rtl, macros, grid, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals, faults | not printed before the run ended |

Run 35 (`runs/route_20.rst`, e410c27) is the last layout whose sign-off
step ended: SIGNOFF FAIL, with routing and DRC failed (6 M2.b and 1 M3.b
notches, 28,674 shapes under the minimum area), clocks failed only on a
pending row that covered nothing, slack, electrical and mutants open, and
every other group passed.

The table below gives every target against its measured figure.

| Target | Specification | Measured |
| --- | --- | --- |
| Core clock, slow corner | 120 MHz (8.333 ns) | not measured by sign-off on run 37; its route hook's extraction gives setup -0.74 ns, TNS -2.82 ns. Run 35's sign-off: -0.473 ns at 4 of 46,578 endpoints, TNS -0.663 ns |
| Setup and hold, all modes and corners | no violation | not measured by sign-off on run 37; its route hook's hold figure is +0.02 ns. Run 35's sign-off: hold met in every mode and corner |
| Clock port skew | 0.5 ns (func, mbist), 1.2 ns (shift) | not measured on run 37. Run 35: met |
| Clock slew | at most 150 ps, typical corner | not measured on run 37. Run 35: met, no register clock pin over |
| Slew, capacitance, fanout | library limits | not measured on run 37. Run 35: 2 SRAM input pins over the slew limit at the slow corner, capacitance and fanout met |
| Antenna | no violation | met on run 37 (sign-off antenna group), after three rounds of diodes (479, 18 and 1 nets) |
| Antenna ratio with the SRAMs' own metal and gates | at most 200 (220 stands, see Known issues) | met on run 37 (`make check-antenna-strict`): 30 markers on 6 gates, all within the tolerance of 220, worst 210.1 from Metal4 at two gates in `u_pt.u_macro` |
| DRC and LVS | clean | no verdict on run 37. The back-end half of the sign-off DRC, which finished after its run had ended, marks nothing on the kit's main rules (M2.b and M3.b included), and the routing group run alone passes; the front-end half and LVS were stopped. TM2.bR: 0 markers (`make check-drc-recommended`). Run 35: 6 M2.b and 1 M3.b notches, LVS passes |
| Utilization | 52% over the L core, 4 points of tolerance | not met on run 37: 64.9% (own check; run 35: 64.4%); cells fill 59.7% of the rows |
| Global route overflow | none | met on run 37: none after the first route and after the hook's full route |
| Clock tree (specification, clock tree section) | spread at most 0.5 ns, latest at most 3.5 ns | not met on run 37: clk registers 3.551 to 4.680 ns, spread 1.129 ns; hclk 1.420 to 1.656 ns, spread 0.236 ns (own check; run 35: clk 3.566 to 5.255 ns, spread 1.689 ns) |
| SRAM clock lead | about 0.7 ns ahead of the registers | each SRAM 0.464 to 0.936 ns ahead of its registers on run 37 (own check) |
| Flops behind clock gates | at least 92% | 99.20% on run 37 (22,008 of 22,185 flops, own check) |
| Idle power / full load | at most 15% | not measured on run 37: the own power check reads the activity of the idle-enables simulation, which had not finished. Run 32: 11.3% (4.573 of 40.428 mW of cells) |
| Partial load / full load | at most 35% | not measured on run 37, as above. Run 32: 23.8% |
| Static IR drop per rail | at most 2% at 1.25 x full load | not measured on run 37. Run 32: 0.776% (VDD) and 0.758% (VSS) at 1.25 x |
| Saturated blob spacing x LANES / 2 | at most 120 cycles | 95.5 (191 cycles at LANES = 1 in the bench's full_load run); 189.0, 94.1 and 82.0 cycles at 1, 2 and 4 lanes from one row of spots, on run 37r's RTL as on run 32r's (specification, section 4.5) |
| Unsaturated blob spacing x LANES / 2 | at most 80 cycles | 77.0 (154 cycles at LANES = 1 in partial_load); 154.0, 75.0 and 37.8 cycles at 1, 2 and 4 lanes from one row of spots, on run 37r's RTL |
| Labeler rate | one run every 2 cycles, plus 2 per merge hop | the bench's labeler frames drop no run at 1, 2 and 4 lanes on run 37r's RTL (d26eeaa's, in run 37's layout, dropped 11, 2 and 3 runs in three of them); runs that each join four runs above, back to back, still need one read per run more than the table gives (specification, section 2.6) |
| Undistortion latency | at most 160 cycles | 154 cycles by schedule; the RTL assertion holds in every bench run |
| Cells | about 32,000 (estimate); at most 256,000 in the locked limits | size group passes on run 37's netlist; 130,740 after synthesis of run 32r's RTL, buffers and ties aside |
| Coverage | 90% of lines and branches | 99.86% of lines, 99.40% of branches on run 37r's RTL; the coverage group passes on d26eeaa's in run 37 |
| Mutants | at least 85% of all, 70% in control | met on run 37r's RTL: 86.7% (26 of 30), 90.0% (18 of 20), and each of the 6 survivors leaves every output port unchanged in every bench run (`make mutant-ports`). d26eeaa's RTL, in run 37's layout, gave 83.3% and 90.0% (run 35r) |
| Memory BIST, scan shift, four-state on the final netlist | pass | run 37: scan shift passes (8 chains, 22,173 flops); four-state passes (567 samples over 400 cycles, none unknown); memory BIST on the final netlist and the idle enables had not finished on run 37 (run 32: BIST passes on 13 macros, no enable asserted at idle) |
| Die area (goal) | at most 8,668,800 um2 | 8,668,800 um2, the L of the frozen floorplan (run 35's goals group) |

## Known issues

Faults of the layout against the kit's rules that the sign-off command
does not judge; the own checks `make check-antenna-strict` and `make
check-drc-recommended` measure them on the final GDS.

| Item | State |
| --- | --- |
| `centroider:drc:rule/TM2.bR` | none on run 37's GDS: `make check-drc-recommended` ran the kit's TopMetal1 and TopMetal2 tables with the recommended rules, 5 rules, 0 markers (d26eeaa's layout with the strap pairs 4 um apart had 31) |
| Antenna ratio with the SRAMs' own metal and gates | within the tolerance on run 37's GDS: `make check-antenna-strict` passes with 30 markers on 6 gates, worst 210.1 from Metal4 at two gates in `u_pt.u_macro`, then 203.2 and 201.4 at two delay cells (hold68200, hold77300), none over 220. On d26eeaa's layout, before the SRAM diodes, `u_pt.u_macro/A_ADDR[5]` reached 257 and `A_ADDR[6]` 233 on Metal4 |

## Views

`make signoff` writes the hand-off views into `build/views` and reads
each back (`make views-check`, 13 of 13 in runs 24, 25, 32, 35 and 37). `doc/integration.rst`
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
(`runs/rtl_ports.rst`), run 33r for two more (`runs/rtl_rate.rst`), and
runs 34r, 35r and 37r changed the labeler for runs dropped within its
stated rate, each shown first by failing bench frames
(`runs/rtl_rate_2.rst` to `runs/rtl_rate_4.rst`).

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
