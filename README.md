# centroider

The centroider is the distortion-corrected subpixel centroid path of an
LED-target tracking camera controller. It takes two 10-bit pixels per clock
from a 1024 x 1024 global-shutter sensor, labels the bright blobs of each
frame, accumulates their moments and Gaussian-edge fit sums in nine SRAM
strips, fits each blob's centroid, removes lens distortion by four Newton
iterations of the Brown model, and sends one 64-bit AXI4-Stream record per
blob. Configuration is AHB-Lite on a separate fabric clock. The block is one
hard macro in IHP SG13G2 with 13 SRAMs, closed at 120 MHz at the slow corner.

![Run 16 after the clock tree: global-route overflow in black where a tile has no capacity, orange where it has some](runs/img/route_run16.png)

## Status

The block is not signed off. The RTL, the testbench, the reference model and
the flow through placement, the clock tree and global routing run on the
full design, and CI runs them through placement. The RTL is frozen. The
design is about four times the 32,000-cell estimate, and the mutant check
catches one mutant too few. Run 16 (0f07ad9) keeps standard cells out of
the gaps behind the strip pairs and global placement out of the corridor,
which brought the global-route overflow of the placement from 3,470 to 353
and that after the tree from 15,723 to 7,185. The tree stage ends at
-1.22 ns on a chain of 45 repair buffers, and hold is met. Detailed routing,
GDS and the full sign-off have not yet been run, and partial-load power
misses its limit on the tree database (44.7% of full load, 43.3% with
smaller tree buffers). The misses stand in `signoff/pending` and the records
in `runs/`. The table gives every target against its measured figure, with
the run that produced it.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, slow corner | 120 MHz (8.333 ns) | not met: placed WNS -0.47 ns, TNS -61.1 ns; after the clock tree -1.22 ns, TNS -225 ns, hold +0.02 ns (placement parasitics); no route yet | runs/route_3.rst, run 16, 0f07ad9 |
| Utilization over the L | 52% | 53.1% after placement | runs/route_3.rst, run 16, 0f07ad9 |
| Flops behind clock gates | at least 92% | 97.55% (21,382 of 21,919) after the clock tree | runs/own_checks_1.rst, run 15, 5f70362 |
| Global route overflow | none | 7,185 after the clock tree (353 on the placement) | runs/route_3.rst, run 16, 0f07ad9 |
| SRAM clock lead (review R13) | about 0.7 ns | 0.45 to 0.83 ns on run 15's balanced tree, clk insertion 4.22 to 5.60 ns (mean 4.50 ns), no clock net above 8 loads | runs/route_2.rst, run 15, 5f70362 |
| Saturated blob spacing x LANES / 2 | at most 120 cycles | 105.5 (211 cycles at LANES = 1) | bench run full_load, 73189f2 |
| Unsaturated blob spacing x LANES / 2 | at most 80 cycles | 77.5 (155 cycles at LANES = 1) | bench run partial_load, 73189f2 |
| Undistortion latency | at most 160 cycles | 154 cycles by schedule, RTL assertion holds in every bench run | bench, 73189f2 |
| Cells | about 32,000 | 166,188 at LANES = 1 (first synthesis, no clock-gate inference); 154,121 placed cells in run 16, 175,557 after run 15's clock tree | runs/first_synthesis.rst, 03864c2; runs/route_3.rst, run 16, 0f07ad9 |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.46% of branches at the frozen RTL | `make coverage` at 5f70362 (RTL 20ca2ee) |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 17 of 20 | runs/bench_third_pass.rst, f06bb3f |
| Idle power / full load | at most 15% | 12.6% on run 15's tree database (placement parasitics), not yet on a final netlist | runs/own_checks_1.rst, run 15c, af62156 |
| Partial load / full load | at most 35% | not met: 44.7% on run 15's tree database, 43.3% with the trial tree of run 16b (placement parasitics) | runs/own_checks_1.rst, runs/route_3.rst |
| Static IR drop per rail | at most 2% at 1.25 x full load | not measured yet | |
| Setup and hold, all modes and corners | no violation | not run yet | |
| DRC and LVS | clean | not run yet | |

## RTL freeze

The RTL is frozen at commit 20ca2ee (specification, section 13). Coverage
runs in CI from then on, and every change to `rtl/` needs a reason from a
report, a review finding or a failing test, named in its commit and run
record.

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
