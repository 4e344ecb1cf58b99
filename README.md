# centroider

The centroider is the distortion-corrected subpixel centroid path of an
LED-target tracking camera controller. It takes two 10-bit pixels per clock
from a 1024 x 1024 global-shutter sensor, labels the bright blobs of each
frame, accumulates their moments and Gaussian-edge fit sums in nine SRAM
strips, fits each blob's centroid, removes lens distortion by four Newton
iterations of the Brown model, and sends one 64-bit AXI4-Stream record per
blob. Configuration is AHB-Lite on a separate fabric clock. The block is one
hard macro in IHP SG13G2 with 13 SRAMs, timed at 120 MHz at the slow corner.

![Run 27's final layout](runs/img/route_run27_final.png)

Run 27 (745534d): the final layout of the latest closure run. Release 1.0
is run 24, `make signoff` from a clean checkout of 87351a4
(`runs/img/route_run24_final.png`). The placement of both runs, with each
unit's registers in a colour of its own, is `runs/img/units_run24_place.png`.

## Status

The block is not signed off. Release 1.0 (run 24) is `make signoff` from a
clean checkout of 87351a4 with an empty `build/`: `signoff run
signoff/centroider.toml --release` printed SIGNOFF FAIL with 25 checks
passed (antenna, electrical, slack and clocks open, and record on run 23's
figures), and the sign-off step, repeated alone, SIGNOFF OPEN
(`runs/release_1.rst`, `doc/release.rst`).

Run 32r (`runs/rtl_ports.rst`) changed the RTL for eight defects at the
ports, each first shown by a new bench test: frames lost under a long
output stall, Gaussian fits accepted for singular or nearly flat systems,
a loaded set lost around a frame start, runs dropped by the labeler within
its stated rate, the output FIFO capping the record rate at four lanes, a
BIST assertion under a core reset, and the resets of each side reaching
the other side's registers as data. A review of those changes
(`doc/design_review.rst`, section 3) found a ninth, dropped runs charged
to the frame before, which was mended in the same way. The fit schedule was shortened on the
way (a saturated record every 189 cycles at one lane, 82 at four). No
layout has been made of this RTL yet, so every layout figure below is
still run 27's, on older RTL, and the function figures are run 32r's.
Scripts of the route-stage trials stay in `scripts/flow/` and ran at the
commits that their run records name.

Run 27 (745534d) is the latest closure run. It redid the flow from global
routing on run 25's tree, with data edges held to 0.8 ns in the
global-route repair and three rounds of antenna repair, and then ran `make
signoff` on that build folder; it is not a build from a clean checkout. Its
sign-off step printed SIGNOFF OPEN with 25 checks passed: antenna,
electrical, slack and clocks are open items in `signoff/pending`, and
runs/signoff.csv holds its figures. Against run 25, the unit gate's enable
now passes, the slew and load misses at the slow corner fell from 61 to 8
(all at SRAM pins) and the antenna nets from 20 to 1, while setup went from
-1.58 to -1.74 ns and hold stayed at -1.02 ns (`runs/route_12.rst`). Hold
repair on the global route in a session of its own took hold to -0.57 ns
but setup to -4.11 ns once the repaired nets were routed (trial 27h), so
hold is still repaired at the tree stage only.

The label pool writes its states a cycle after the decision since 9bd1756
(run 27r, `runs/rtl_labeler_pool.rst`), which takes the pool's 1,027
failing setup endpoints of runs 25 and 27 out of one cycle; the bench,
coverage and mutant checks pass with it. Run 28 took that RTL through the
flow, but its first global route had an overflow of 1,781 and its
detailed route did not converge (`runs/route_13.rst`).

Runs 29 to 29c (`runs/route_14.rst`) found the cause on run 28's
placement: the placement routes with no overflow, the clock tree as built
gives 1,658, because the tree builder puts buffers on both sides of a
strip, which no wire crosses north-south, and the two ends of the channel
between strips 5 and 6 run out of east-west tracks for the way round. The
tree stage now moves cells to the side of a strip that their nets need
(`flow/strip_crossings.tcl`), and the route stage gives global routing 70%
of Metal3's tracks instead of 50% (`flow/pre_grt.tcl`). Run 29c's first
global route had no overflow, and its global-route stage ended at setup
-1.41 ns (TNS -238 ns) and hold -1.72 ns, against run 27's -2.40 ns (TNS
-2,660 ns) and -1.73 ns at the same stage. Run 29c was stopped in its
scan hold step, which timed the design again after every delay cell;
that step now plans the cells from one timing update (trial 29h).

Runs 30 and 31 (`runs/route_15.rst`) are the route stage of main's inputs
on run 29b's tree. In run 30 the scan hold step took 75 minutes, because
each delay cell on route estimates ran the global router again, and its
legalization moved the whole design, after which setup read -11.85 ns on
the global route; it was stopped. The step now puts its cells in on
estimates read back from a SPEF and legalizes only them (618c29a). Run 31,
with that step, ended its global-route stage in 68 minutes at setup -2.39
ns (TNS -388 ns) and hold -1.28 ns: hold gained 0.44 ns, setup lost 0.98
ns through nets that the last incremental route led far round (overflow
592 in its last congestion report, against none after the first route).
Its detailed route stalled near 90 violations, Metal4 shorts against the
grid at the east end of strip 5, where that overflow lies, and was stopped
after 18 passes with no database written. No sign-off has run on main's flow inputs yet: the
figures below are run 27's. Trial 30e, the ECO stage with the untouched
wires kept, took hold from -0.95 to -0.21 ns on run 27's routed database
by its own figures, but its route ended the first pass at 1,850,301
violations, so the stage stays off; inside the router's session (trial
31e) the second route started over on every net and was stopped
unfinished.

Closed in run 27, on its older RTL: function (bench, coverage, mutants,
gate-level simulation, equivalence), structure, crossings, placement, the power grid and IR drop,
DRC on the kit's main rules, LVS, routing, macros, the constraint checks,
recovery, shift setup and the clock port skew in every mode,
the port buffers, the SRAM clock lead, and the own checks of scan shift,
four-state, idle enables, memory BIST, gating share and power ratios.
Open: setup (the label pool's paths, and repair buffers strung on long
nets) and hold (tree nets that routing leads round the strips), removal
at one register at the fast corner, clock slew at 174 pins, 5 slew and 3
capacitance pins at SRAMs at the slow corner, 1 antenna net, utilization
and the own clock tree targets. The ECO stage on the routed database (`flow/eco.tcl`) stays
off, because its own route stalled near 400 violations
(`runs/route_10.rst`) and, with the untouched wires kept, ended its first
pass at 1,850,301 (trial 30e, `runs/route_15.rst`), and the kit's extra DRC rules were not run
(`signoff/centroider.toml`, `[decks]`). On run 32r's RTL the bench,
coverage and mutant checks pass, and the crossings check passed on its
synthesized netlist; gate-level simulation, equivalence and every layout
check have not run on it. The design is about four times the
32,000-cell estimate.

The table gives every target against its measured figure in run 27 (the
sign-off step of its `make signoff`, and its own checks), on run 24's
netlist, before the label pool change.

| Target | Specification | Measured in run 27 (745534d) |
| --- | --- | --- |
| Core clock, slow corner | 120 MHz (8.333 ns) | not met: func setup -1.74 ns, 1,132 of 46,072 endpoints |
| Setup and hold, all modes and corners | no violation | not met: func hold -1.02, -0.88 and -0.82 ns (slow, typical, fast); removal -0.039 ns at one register at the fast corner, recovery met; shift setup +6.76 ns, shift hold -1.02 ns |
| Clock port skew | 0.5 ns (func, mbist), 1.2 ns (shift) | met: clk 0.40 ns, hclk 0.17 ns at the slow corner |
| Clock slew | at most 150 ps, typical corner | not met: 174 of 21,932 register clock pins over, worst 1.00 ns |
| Slew, capacitance, fanout | library limits | not met: 5 slew and 3 capacitance pins over at the slow corner, 3 and 1 at the typical, 3 and 0 at the fast, all at SRAM pins; fanout met |
| Antenna | no violation | not met: 1 net, ratio 214 on Metal2 (limit 200) |
| DRC and LVS | clean | clean on the kit's main rules, LVS passes; extra rules not run |
| Utilization | 52% over the L core, 4 points of tolerance | not met: 62.9% (own check) |
| Global route overflow | none | not met: 115 (run 24: 111) |
| Clock tree (specification, clock tree section) | spread at most 0.5 ns, latest at most 3.5 ns | not met: clk registers 3.64 to 5.80 ns (own check); hclk 1.45 to 1.69 ns |
| SRAM clock lead | about 0.7 ns ahead of the registers | met: every SRAM 0.38 to 0.97 ns ahead of its registers (own check) |
| Flops behind clock gates | at least 92% | 99.20% |
| Idle power / full load | at most 15% | 11.0% |
| Partial load / full load | at most 35% | 23.4% |
| Static IR drop per rail | at most 2% at 1.25 x full load | 0.650% at full load, 0.81% at 1.25 x (sign-off limit 1.6% at full load) |
| Saturated blob spacing x LANES / 2 | at most 120 cycles | 95.5 (191 cycles at LANES = 1 in the bench's full_load run, run 32r); 189.0, 94.1 and 82.0 cycles at 1, 2 and 4 lanes from one row of spots (specification, section 4.5) |
| Unsaturated blob spacing x LANES / 2 | at most 80 cycles | 77.0 (154 cycles at LANES = 1 in partial_load, run 32r); 154.0, 75.0 and 37.8 cycles at 1, 2 and 4 lanes from one row of spots |
| Undistortion latency | at most 160 cycles | 154 cycles by schedule; the RTL assertion holds in every bench run |
| Cells | about 32,000 (estimate); at most 256,000 in the locked limits | 130,740 after synthesis of run 32r's RTL, buffers and ties aside (size check passes; run 24's netlist had 128,220) |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.43% of branches (run 32r) |
| Mutants | at least 85% of all, 70% in control | 86.7% (26 of 30), 85.0% (17 of 20) (run 32r) |
| Memory BIST, scan shift, four-state on the final netlist | pass | pass: 13 macros, 8 chains, every control output known |
| Die area (goal) | at most 8,668,800 um2 | 8,668,800 um2 |

## Views

`make signoff` writes the hand-off views into `build/views` and reads
each back (`make views-check`, 13 of 13 in runs 24 and 25). `doc/integration.rst`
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
9bd1756 (`runs/rtl_labeler_pool.rst`), and run 32r changed the RTL for
eight defects at the ports, each shown first by a failing bench test
(`runs/rtl_ports.rst`).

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
SG13G2 kit (`$PDK_ROOT`), KLayout and Python 3 with NumPy.

## Test command

    bash .ci/run

which runs `make ci`: the model's self-check and case check, `signoff run
signoff/centroider.toml --only lock,design,bench`, the coverage check, the mutant check, the flow
through placement with its own checks and `signoff run --early` on the
placed database, and the floorplan check's test on a bad input. CI's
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
`make own-checks-bad` and `make test-pnr-checks`.

The locked limits hold one goal, `die_area_um2` (at most 8,668,800 um2,
the bounding box of the frozen L), which only a run that reads the layout
measures: `--only lock,design,bench,goals` stops with "this run measured no
figure die_area_um2". CI's bench step therefore runs `--only
lock,design,bench`, and the goals are judged by the full run of `make
signoff`.
