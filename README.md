# centroider

The centroider is the distortion-corrected subpixel centroid path of an
LED-target tracking camera controller. It takes two 10-bit pixels per clock
from a 1024 x 1024 global-shutter sensor, labels the bright blobs of each
frame, accumulates their moments and Gaussian-edge fit sums in nine SRAM
strips, fits each blob's centroid, removes lens distortion by four Newton
iterations of the Brown model, and sends one 64-bit AXI4-Stream record per
blob. Configuration is AHB-Lite on a separate fabric clock. The block is one
hard macro in IHP SG13G2 with 13 SRAMs, timed at 120 MHz at the slow corner.

![Run 24's final layout](runs/img/route_run24_final.png)

Release 1.0 (run 24): the final layout of `make signoff` from a clean
checkout of 87351a4. Its placement, with each unit's registers in a colour
of its own, is `runs/img/units_run24_place.png`.

## Status

Release 1.0 is not signed off. Run 24 rebuilt the block with `make
signoff` from a clean checkout of 87351a4 with an empty `build/`, and
`signoff run signoff/centroider.toml --release` on its database printed
SIGNOFF FAIL with 25 checks passed. Antenna, electrical, slack and clocks
fail on their open items, and record fails because `runs/signoff.csv`
held run 23's figures. The sign-off step inside `make signoff` was ended
by the system for memory after the `--release` run had been started beside
it. Repeated alone on the same database, it printed SIGNOFF OPEN (every
failing check is an open item in `signoff/pending`) with the same figures,
and wrote them to `runs/signoff.csv` (`runs/release_1.rst`,
`doc/release.rst`).

Closed at release 1.0: function (bench, coverage, mutants, gate-level
simulation, equivalence), structure, crossings, placement, the power grid
and IR drop, DRC on the kit's main rules, LVS, routing, macros, the
constraint checks, shift timing and the clock port skew in every mode,
the port buffers, and the own checks of scan shift, four-state, idle
enables, memory BIST, gating share and power ratios. Open: setup and hold
(the routed detours that nothing after global routing repairs, and a
clock tree balanced on placement estimates), clock slew at 191 pins,
slew and capacitance limits, 22 antenna nets, utilization and the own
clock tree targets. The ECO stage on the routed database
(`flow/eco.tcl`) stays off, because its own route stalled near 400
violations (`runs/route_10.rst`), and the kit's extra DRC rules were not
run (`signoff/centroider.toml`, `[decks]`). The design is about four
times the 32,000-cell estimate.

The table gives every target against its measured figure in run 24.

| Target | Specification | Measured in run 24 (87351a4) |
| --- | --- | --- |
| Core clock, slow corner | 120 MHz (8.333 ns) | not met: func setup -3.07 ns, 1,362 of 46,072 endpoints |
| Setup and hold, all modes and corners | no violation | not met: func hold -2.11, -1.14 and -0.67 ns (slow, typical, fast), recovery -0.84 ns, removal -0.007 ns (fast); shift setup +5.75 ns, shift hold -0.94 ns |
| Clock port skew | 0.5 ns (func, mbist), 1.2 ns (shift) | met: clk 0.39 ns, hclk 0.16 ns at the slow corner |
| Clock slew | at most 150 ps, typical corner | not met: 191 of 21,932 register clock pins over, worst 1.33 ns |
| Slew, capacitance, fanout | library limits | not met: 303 slew and 148 capacitance pins over at the slow corner; fanout met |
| Antenna | no violation | not met: 22 nets, worst ratio 478 on Metal3 |
| DRC and LVS | clean | clean on the kit's main rules, LVS passes; extra rules not run |
| Utilization | 52% over the L core, 4 points of tolerance | not met: 62.0% (own check) |
| Global route overflow | none | not met: 111 |
| Clock tree (specification, clock tree section) | spread at most 0.5 ns, latest at most 3.5 ns | not met: clk registers 3.62 to 5.42 ns (own check); hclk 1.46 to 1.69 ns |
| SRAM clock lead | about 0.7 ns ahead of the registers | not met at one pin: -0.03 to 0.77 ns, `u_rt` B_CLK 0.03 ns after its registers |
| Flops behind clock gates | at least 92% | 99.20% |
| Idle power / full load | at most 15% | 11.0% |
| Partial load / full load | at most 35% | 23.5% |
| Static IR drop per rail | at most 2% at 1.25 x full load | 0.649% at full load, 0.81% at 1.25 x (sign-off limit 1.6% at full load) |
| Saturated blob spacing x LANES / 2 | at most 120 cycles | 105.5 (211 cycles at LANES = 1) |
| Unsaturated blob spacing x LANES / 2 | at most 80 cycles | 77.5 (155 cycles at LANES = 1) |
| Undistortion latency | at most 160 cycles | 154 cycles by schedule; the RTL assertion holds in every bench run |
| Cells | about 32,000 (estimate); at most 256,000 in the locked limits | 128,220 after synthesis, buffers and ties aside (size check passes) |
| Coverage | 90% of lines and branches | 99.85% of lines, 99.47% of branches |
| Mutants | at least 85% of all, 70% in control | 86.7% (26 of 30), 90.0% (18 of 20) |
| Memory BIST, scan shift, four-state on the final netlist | pass | pass: 13 macros, 8 chains, every control output known |
| Die area (goal) | at most 8,668,800 um2 | 8,668,800 um2 |

## Views

`make signoff` writes the hand-off views into `build/views` and reads
each back (`make views-check`, 13 of 13 in run 24). `doc/integration.rst`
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
