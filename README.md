# Starogard-PNR

Starogard-PNR is the telemetry postcard normalizer of an 800 Gb/s collector NIC.
It takes postcards and drop reports from fabric switches on a 512-bit
AXI4-Stream input, merges them by packet in four reassembly banks, checks each
flow's packet sequence, and sends one report per packet on a 512-bit
AXI4-Stream output. It is one flat ASAP7 block, `starogard`, at 1.20 GHz, with
twenty fakeram macros.

![Layout of the RTL freeze netlist, placed (place-10d)](runs/layout.png)

## Targets and results

The block is not signed off. RTL freeze is declared: the RTL is frozen as it
stands at commit 0e18643, with the outline fixed at a core of 250.0 by 351.0
um (doc/plan.rst, RTL freeze). The first full pass (full-3) ran `make signoff`
in a clean clone on the RTL before the last changes; its results are in
runs/full-3.rst. Placed timing still misses. Figures name the run and commit
that made them; runs/README.rst has the run table.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained postcards per 1,000 cycles, uniform keys | at least 990 | 999 (depth 3; 995 at depth 2, 999 at depth 4) | function-4, 5d5d808 |
| Single-hop frames per 1,000 cycles | full rate | 994 | function-4, 5d5d808 |
| Bank read-modify-write, queue head to write-back | at most 6 cycles | 6 | unit-bank, 5d5d808 |
| Write-to-merge bypass | one cycle | 1 | unit-bank, 5d5d808 |
| Coverage, lines and branches | at least 90% | passed | function-4, 5d5d808 |
| Mutants caught | 26 of 30, 14 of 20 in control | 24 of 30, missed; control passed | function-4, 5d5d808 |
| Cells after synthesis | about 52,000 planned | 132,153 at depth 3 | place-8, 5d5d808 |
| Outline | 1.4 times as tall as wide, 50% at floorplan | core 243.2 by 340.5 um, 56.7% after placement, densest channel 55.5% | place-8, 5d5d808 |
| Setup WNS at 1.20 GHz, SS, after placement | at least -42 ps at this stage | -279 ps, TNS -28.4 ns, missed | place-8, 5d5d808 |
| Clock insertion and skew, core_clk at SS | not in the specification | 461 ps mean, 72 ps skew (place-6 netlist) | full-1, 868c5ab |
| Hold after the clock tree, SS and FF | met | met, 3,344 hold buffers, 1.0% of cell area (place-6 netlist) | full-1, 868c5ab |
| SLVT share of instances | at most 35% | 9.1% (place-6 netlist, after the tree) | full-1, 868c5ab |
| Setup WNS after the clock tree and its repair, SS | 0 | -207 ps, TNS -70.6 ns (place-6 netlist) | full-1, 868c5ab |
| Global-route overflow | none | 8,312 after five rounds, in the bank channels (place-6 netlist) | full-1, 868c5ab |
| Setup WNS after routing, transition, IR drop | see the specification | not run | |

## Contents

| Folder | Contents |
|---|---|
| doc/ | Specification (plan.rst), interface, design review |
| model/ | Reference model in Python, its tests, and the bench's vector generator |
| rtl/ | SystemVerilog, one module per file |
| tb/ | Top-level testbench, its vectors and simulation models of the kit cells |
| tests/ | Unit benches and test inputs |
| constraints/ | SDC by mode |
| flow/ | Synthesis settings and the flow's own Tcl stages |
| signoff/ | Sign-off configuration, the locked limits and open items |
| runs/ | Run table, run records and the layout picture |

## Tools

The project needs the tools installed on the machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (for synthesis), Verilator, KLayout, Python
3 with pytest, and the `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS from that command is signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, unit benches, `signoff run signoff/starogard.toml --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check with its failure cases, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid and placement into build/flow/ |
| `make cts`, `make grt`, `make route`, `make final`, `make gds`, `make views` | The later stages, each from the stage before it |
| `make signoff` | Every stage to GDS and the views, the full `signoff run signoff/starogard.toml`, then the scan shift simulation, the four-state reset simulation, the targets that sign-off does not measure and the hold count at 10 ps |
| `make bench`, `make bench-depths` | The top-level testbench, and the workload at `QUEUE_DEPTH` 2 and 4 |
| `make picture` | The placed layout as a PNG |
| `make bump-sources` | The IR-drop feed points at the bump sites, from the power grid |

`.ci/run` installs what the test needs and calls `make ci`, three jobs at a
time. A clean run of commit 246543c took 32 minutes (46 in series at 8d45c66),
against an aim of 20.

The project's own checks beside sign-off (scan shift, four-state reset in
Icarus, targets, hold count, clock report, LEF bands) were each run once on a
bad input and failed as they should. They have run on the placed and
clock-tree databases of the trial netlist only, since no routed database exists
yet.
