# centroider

The centroider is the distortion-corrected subpixel centroid path of an
LED-target tracking camera controller. It takes two 10-bit pixels per clock
from a 1024 x 1024 global-shutter sensor, labels the bright blobs of each
frame, accumulates their moments and Gaussian-edge fit sums in nine SRAM
strips, fits each blob's centroid, removes lens distortion by four Newton
iterations of the Brown model, and sends one 64-bit AXI4-Stream record per
blob. Configuration is AHB-Lite on a separate fabric clock. The block is one
hard macro in IHP SG13G2 with 13 SRAMs, closed at 120 MHz at the slow corner.

![Run 17's clock tree as built: global-route overflow in black where a tile has no capacity, orange where it has some](runs/img/route_run17_tree.png)

## Status

The block is not signed off. The RTL, the testbench, the reference model and
the flow through placement, the clock tree and global routing run on the
full design, and CI runs them through placement. The design is about four
times the 32,000-cell estimate. Run 18 (fce5ba1) takes chains of repair
buffers out after placement and after the tree, and its front end loads
registers only for the pixels that need them: it places at -0.11 ns, and on
its tree as built partial-load power falls to 26.6% of full load, while idle
power rises to 15.0% and misses its limit narrowly. Loading the AHB register
file only on writes (d1b7dea) brings idle at placement from 12.5% to 10.1%;
it has not yet been read on a tree. The tree stage of run 17
ends at -0.56 ns on clock-gating checks, and the built tree's global route
overflows by 5,574, mostly where nets cross the strips above the notch.
Detailed routing, GDS and the full sign-off have not yet been run. The
misses stand in `signoff/pending` and the records in `runs/`. The table
gives every target against its measured figure, with the run that produced
it.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, slow corner | 120 MHz (8.333 ns) | not met: run 18 placed at WNS -0.11 ns, TNS -0.39 ns; run 17's tree stage ends at -0.56 ns, TNS -182 ns, hold +0.02 ns (placement parasitics); no route yet | runs/route_4.rst, run 18 (fce5ba1), run 17 (c42e079) |
| Utilization over the L | 52% | 53.2% after placement | runs/route_4.rst, run 18, fce5ba1 |
| Flops behind clock gates | at least 92% | 99.20% after placement at d1b7dea (97.55% in run 18) | runs/route_4.rst, d1b7dea |
| Global route overflow | none | 5,574 on run 17's tree as built, 7,185 after run 16's tree stage (353 on its placement) | runs/route_4.rst, run 17, c42e079; runs/route_3.rst, run 16, 0f07ad9 |
| SRAM clock lead (review R13) | about 0.7 ns | 0.45 to 0.83 ns on run 15's balanced tree, clk insertion 4.22 to 5.60 ns (mean 4.50 ns), no clock net above 8 loads | runs/route_2.rst, run 15, 5f70362 |
| Saturated blob spacing x LANES / 2 | at most 120 cycles | 105.5 (211 cycles at LANES = 1) | bench run full_load, 73189f2 |
| Unsaturated blob spacing x LANES / 2 | at most 80 cycles | 77.5 (155 cycles at LANES = 1) | bench run partial_load, 73189f2 |
| Undistortion latency | at most 160 cycles | 154 cycles by schedule, RTL assertion holds in every bench run | bench, 73189f2 |
| Cells | about 32,000 | 166,188 at LANES = 1 (first synthesis, no clock-gate inference); 153,980 placed cells in run 18, 175,557 after run 15's clock tree | runs/first_synthesis.rst, 03864c2; runs/route_4.rst, run 18, fce5ba1 |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.47% of branches after the two changes since the freeze | `make coverage` at d1b7dea |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (the front end's change moved the draw) | runs/route_4.rst, d883f73 and d1b7dea |
| Idle power / full load | at most 15% | not met on a tree: 15.0% (5.53 of 36.75 mW) on run 18's tree as built; 10.1% at placement after d1b7dea (12.5% before), no tree yet (placement parasitics) | runs/route_4.rst, run 18 (d883f73), d1b7dea |
| Partial load / full load | at most 35% | 26.6% on run 18's tree as built (placement parasitics), 44.7% on run 15's tree before the front end's load enables | runs/route_4.rst, run 18, d883f73 |
| Static IR drop per rail | at most 2% at 1.25 x full load | not measured yet | |
| Setup and hold, all modes and corners | no violation | not run yet | |
| DRC and LVS | clean | not run yet | |

## RTL freeze

The RTL is frozen at commit 20ca2ee (specification, section 13). Coverage
runs in CI from then on, and every change to `rtl/` needs a reason from a
report, a review finding or a failing test, named in its commit and run
record. Two changes have been made since, both for power misses of the own
power check (`runs/route_4.rst`): load enables in the front end (2c4fdfc to
a025950), for partial load on run 15's tree, and a load enable on the AHB
register file (d1b7dea), for idle power on run 18's tree as built.
Coverage after both is 99.84% of lines and 99.47% of branches.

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
`make signoff` is meant to rebuild the block from a clean checkout to GDS,
write the hand-off views (`make views`: GDS, LEF, Liberty for each corner in
its own session, netlist, SPEF, SDC), run `signoff run` in full and every own
check (`make own-all`); it has not yet been run to its end, because
detailed routing of the full design has not yet finished. The own checks are seen to fail on bad inputs by `make
own-checks-bad` and `make test-pnr-checks`.
