# centroider

The centroider is the distortion-corrected subpixel centroid path of an
LED-target tracking camera controller. It takes two 10-bit pixels per clock
from a 1024 x 1024 global-shutter sensor, labels the bright blobs of each
frame, accumulates their moments and Gaussian-edge fit sums in nine SRAM
strips, fits each blob's centroid, removes lens distortion by four Newton
iterations of the Brown model, and sends one 64-bit AXI4-Stream record per
blob. Configuration is AHB-Lite on a separate fabric clock. The block is one
hard macro in IHP SG13G2 with 13 SRAMs, closed at 120 MHz at the slow corner.

![Placed L-shaped block](runs/img/placed.png)

## Status

The block is not signed off. The RTL, the testbench, the reference model and
the flow through placement, the clock tree and a global route run on the full
design, and CI runs them through placement. The placement of run 14, with
the reworked labeler engine, meets the placement target of -0.42 ns
(-0.417 ns), the design is about four
times the 32,000-cell estimate, and the mutant check catches one mutant too
few. The clock tree of run 12 is balanced by the project's own script to
about 4.4 ns with the SRAMs clocked 0.7 to 0.9 ns ahead, and that stage ends
at -1.49 ns, mostly on the labeler's run engine, whose RTL has since been
reworked (20ca2ee, runs/rtl_labeler_engine.rst) and taken through placement
only. Global routing overflows, most of it in tiles without capacity
over the SRAMs and in the notch, and the global route of run 12's tree did
not converge while its clock nets kept their non-default rule. Detailed
routing, GDS and the full sign-off have not yet been run. The misses stand in `signoff/pending` and the records in `runs/`. The
table gives every target against its measured figure, with the run that
produced it.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, slow corner | 120 MHz (8.333 ns) | not met: placed WNS -0.417 ns, TNS -31.7 ns (stage target -0.42 ns met); on run 11's placement, after the clock tree -1.49 ns, TNS -650 ns, hold +0.02 ns (placement parasitics); no route yet | runs/rtl_labeler_engine.rst, run 14, cddc501; runs/clock_tree_2.rst, run 12, 1785f40 |
| Utilization over the L | 52% | 53.1% after placement | runs/rtl_labeler_engine.rst, run 14, cddc501 |
| Flops behind clock gates | at least 92% | 97.55% (21,383 of 21,920) after placement | runs/placement_4.rst, run 11, 73189f2 |
| Global route overflow | none | 5,462 (892 in tiles with capacity), -6.25 ns on the routed estimate | runs/placement_4.rst, run 11, 73189f2 |
| SRAM clock lead (review R13) | about 0.7 ns | 0.68 to 0.89 ns on the balanced tree, clk insertion 4.13 to 5.67 ns (mean 4.39 ns), no clock net above 8 loads | runs/clock_tree_2.rst, run 12, 1785f40 |
| Saturated blob spacing x LANES / 2 | at most 120 cycles | 105.5 (211 cycles at LANES = 1) | bench run full_load, 73189f2 |
| Unsaturated blob spacing x LANES / 2 | at most 80 cycles | 77.5 (155 cycles at LANES = 1) | bench run partial_load, 73189f2 |
| Undistortion latency | at most 160 cycles | 154 cycles by schedule, RTL assertion holds in every bench run | bench, 73189f2 |
| Cells | about 32,000 | 166,188 at LANES = 1 (first synthesis, no clock-gate inference); 153,369 placed cells in run 11 | runs/first_synthesis.rst, 03864c2; run 11, 73189f2 |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.46% of branches at the frozen RTL | `make coverage` at 5f70362 (RTL 20ca2ee) |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 17 of 20 | runs/bench_third_pass.rst, f06bb3f |
| Idle power / full load | at most 15% | not measured yet (no final netlist) | |
| Partial load / full load | at most 35% | not measured yet (no final netlist) | |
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
