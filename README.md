# centroider

The centroider is the distortion-corrected subpixel centroid path of an
LED-target tracking camera controller. It takes two 10-bit pixels per clock
from a 1024 x 1024 global-shutter sensor, labels the bright blobs of each
frame, accumulates their moments and Gaussian-edge fit sums in nine SRAM
strips, fits each blob's centroid, removes lens distortion by four Newton
iterations of the Brown model, and sends one 64-bit AXI4-Stream record per
blob. Configuration is AHB-Lite on a separate fabric clock. The block is one
hard macro in IHP SG13G2 with 13 SRAMs, closed at 120 MHz at the slow corner.

![Run 20's final layout](runs/img/route_run20_final.png)

## Status

The block is not signed off. Run 19 (RTL of d1b7dea, flow at 5d3bb35) is
the first to reach GDS and a full `signoff run` (`make signoff`): every
check but drc reported, the verdict is a fail, and every miss is listed in
`signoff/pending` with its record in `runs/route_5.rst`. The full run was
repeated on the same files with the completed configuration (3d0f8fa):
equivalence, RTL, structure and crossings then pass, and the drc decks were
again still running when the session landed, so there is no DRC count yet.
Run 19's global route overflowed by 6,109 over the SRAM strips and in the
notch, and its detailed route left 2,806 violations there.

Run 20 (d02fe24) widens the strip field's margin and corridor and the band
at the bend, stitches scan in short stripes and shortens a labeler enable
path. Its global route overflows by 189 and its detailed route ends with no
violation, from synthesis to GDS in 2 h 9 min (`runs/route_6.rst`). Its
final database still misses setup by 7.52 ns at the slow corner (OpenSTA,
extracted), mostly on run-expansion nets that the placer spreads across a
strip and the router leads round it; no sign-off run has been made on it.
The design is about four times the 32,000-cell estimate. The table gives
every target against its measured figure, with the run that produced it.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, slow corner | 120 MHz (8.333 ns) | not met: sign-off setup -11.88 ns (2,501 endpoints) after routing on run 19; OpenSTA on run 20's final SPEF -7.52 ns, TNS -3,489 ns | runs/route_5.rst, run 19, 5d3bb35; runs/route_6.rst, run 20, d02fe24 |
| Utilization | 52% over the L | 55.8% of the free core on the final database (own check, at most 56%); 53.3% over the L after placement | runs/route_5.rst, run 19 |
| Flops behind clock gates | at least 92% | 99.20% of 21,932 on the final database | runs/route_5.rst, run 19 |
| Global route overflow | none | 189 on run 20, whose detailed route left no violation; 6,109 and 2,806 router violations on run 19 | runs/route_6.rst, run 20; runs/route_5.rst, run 19 |
| SRAM clock lead (review R13) | about 0.7 ns | not met on the final database: -0.59 to 1.38 ns (detoured clock nets); 0.63 to 0.78 ns after balancing with placement parasitics | runs/route_5.rst, run 19 |
| Saturated blob spacing x LANES / 2 | at most 120 cycles | 105.5 (211 cycles at LANES = 1) | full sign-off run, run 19 |
| Unsaturated blob spacing x LANES / 2 | at most 80 cycles | 77.5 (155 cycles at LANES = 1) | full sign-off run, run 19 |
| Undistortion latency | at most 160 cycles | 154 cycles by schedule, RTL assertion holds in every bench run | bench, 73189f2 |
| Cells | about 32,000 | 128,870 after synthesis, buffers and ties aside (sign-off size check); 176,653 placed cells on the final database | runs/route_5.rst, run 19 |
| Coverage | 90% of lines and branches | passes in the full sign-off run (14 of 14 items); 99.84% of lines, 99.47% of branches at d1b7dea | run 19; `make coverage` at d1b7dea |
| Mutants | 26 of 30, 14 of 20 in control | pass in the full sign-off run (survivors 4 of 30 and 2 of 20) | run 19 |
| Idle power / full load | at most 15% | 10.8% (4.35 of 40.13 mW) on the final netlist, extracted parasitics | runs/route_5.rst, run 19 |
| Partial load / full load | at most 35% | 23.0% on the final netlist, extracted parasitics | runs/route_5.rst, run 19 |
| Static IR drop per rail | at most 2% at 1.25 x full load | sign-off ir check passes (2 of 2 items); the flow's own estimate 2.43% VDD, 2.19% VSS at its default power | runs/route_5.rst, run 19 |
| Setup and hold, all modes and corners | no violation | not met: slow setup -11.88 ns, hold -8.09 ns; fast hold -5.86 ns | runs/route_5.rst, run 19 |
| DRC and LVS | clean | LVS 5 shorts; DRC not known (check unfinished at the stop); router's checker 2,939 markers | runs/route_5.rst, run 19 |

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
through global placement with its own checks and `signoff run --early` on the
placed database, and the floorplan check's test on a bad input.

`make cases` rebuilds the generated test cases from `model/make_cases.py`.
`make signoff` rebuilds the block from a clean checkout to GDS, then runs
`signoff run` in full (its figures go to `runs/signoff.csv`) and, beside
it, writes the hand-off views (`make views`: GDS, LEF, Liberty for each
corner in its own session, netlist, SPEF, SDC) and runs every own check
(`make own-all`). Run 19 is its first run to the end of the flow. The own checks are seen to fail on bad inputs by `make
own-checks-bad` and `make test-pnr-checks`.
