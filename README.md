# Starogard-PNR

Starogard-PNR is the telemetry postcard normalizer of an 800 Gb/s collector NIC.
It takes postcards and drop reports from fabric switches on a 512-bit
AXI4-Stream input, merges them by packet in four reassembly banks, checks each
flow's packet sequence, and sends one report per packet on a 512-bit
AXI4-Stream output. It is one flat ASAP7 block, `starogard`, at 1.20 GHz, with
twenty fakeram macros.

![Layout of the finished base, hold1: make picture-final drew it byte for byte as close1's](runs/close-1.png)

## Status

The base revision is signed off. Its finished database, hold1 (flow of
commit f20d1f7, on the frozen netlist of commit 0529062 with the reset
stage's edit), gave SIGNOFF PASS in a whole sign-off run, 28 checks passed and
6 not applicable, and that run wrote runs/signoff.csv (runs/rebuild-3.rst).
On it sign-off reads setup at SS +2.09 ps, hold at FF +4.93 ps, no pin over
100 ps, static IR drop at SS 1.64% on VSS and 1.23% on VDD, 174.7 mW at SS,
and the core reset's crossing under the `reset` scheme (7 of 7); the
project's own checks pass on the same database.

The ECO revision is not signed off. Eco6 (ECO scripts of commit 2305a8d, on
hold1) routes with 0 router violations after its steer stage, meets setup and
hold with 10 ps of hold uncertainty at every corner in both modes, and has no
data pin over 75 ps; its own checks pass. Its sign-off run was cut off by the
machine's shutdown about two hours in, after 19 checks had passed (crossings,
slack, equiv, frozen, rtl and drc among them) and with electrical open on
clock-network pins only, a tool item; lvs, routing, clocks, power, ir and the
verdict were not reached (runs/eco-6.rst).

The machine that now runs the project came up with an empty build folder, so
neither database is at hand. The base is being built again from synthesis
(rebuild-4, commit 2305a8d, runs/rebuild-4.rst): it has reached the
post-route stage, with every figure so far as rebuild-3's, and the later
base stages, the ECO rounds and the sign-off runs follow from their stamps
over the next sessions. Neither revision has yet been
built by one `make signoff` from a clean checkout. signoff/pending lists what
is open; the misses and weaknesses are listed at the end of this file.

## Targets and results

Figures name the run and commit that made them; runs/README.rst has the run
table and a record of each run. The RTL is frozen as it stands at commit
0e18643, with the outline fixed at a core of 250.0 by 351.0 um
(Starogard-PNR specification, section RTL freeze); since then the report
assembler has changed once, for the worst placed path (commit bbc3d56,
runs/place-11.rst), and the reset synchronizer once, which the layout takes
by ECO (Flow, below).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained postcards per 1,000 cycles, uniform keys | at least 990 on average | 999 (depth 3; 995 at depth 2, 1,000 at depth 4); 998.4 over 16 seeds at depth 3, least 1,000-cycle window 983, and 1,000 in every window at depth 8 | bench, full-4 sign-off; bench-depths, function-4; 645f6d5; measure-1 |
| Single-hop frames per 1,000 cycles, at ingress and at the report port | at least 990 on average | 994 (depth 3); 994.1 at ingress and 993.7 at the report port over 64 seeds at depth 3 (least seed 990.3, least 1,000-cycle window 968), limited mostly by the sequence checker's write buffers | full-4 sign-off, 645f6d5; measure-1 |
| Bank read-modify-write, queue head to write-back | at most 6 cycles | 6 | unit-bank in ci-12, 2414777 |
| Write-to-merge bypass | one cycle | 1 | unit-bank in ci-12, 2414777 |
| Coverage, lines and branches | at least 90% | 100% and 99.6% | full-4 sign-off, 645f6d5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 in control | full-4 sign-off (645f6d5) and ci-12 (2414777) |
| Cells after synthesis | about 52,000 (estimate) | 145,033 at depth 3, 133,706 without buffers and ties (size check passes below 156,000) | place-11f, 0529062 |
| Outline at RTL freeze | 1.4 times as tall as wide, 50% at floorplan | core 250.0 by 351.0 um, 49.9% at floorplan, 56% after placement | full-4, 459e098 |
| Setup WNS at 1.20 GHz, SS, after placement | at least -42 ps at this stage | -2.7 ps, TNS -0.02 ns (-509 ps in full-4 before the report change and placement's setup repair) | place-11f, 0529062 |
| Setup WNS after the clock tree and its repair, SS | 0 | -51.2 ps (grt-11f: -47.6 ps, 116 endpoints; full-4: -273 ps) | full-5, d08a2ea |
| Hold after the clock tree, SS and FF | met | met, 3,124 hold buffers, 0.8% of cell area | grt-11f, 0529062 |
| SLVT share of instances | at most 35% | 7.6% after the tree | grt-11f, 0529062 |
| Global-route overflow | none | none; setup SS -100.0 ps (408 endpoints), hold FF -15.3 ps (77) (full-5: -101.2 ps, -10.2 ps) | full-6, 4180921 |
| Detailed-routing violations | none | hold1: 0 (the hold stage's route: 0 after 4 rounds; the close stage's 0 after 2; rebuild-3's first route 7, post route 2, fix route 1, every later route 0); sign-off's routing (6 of 6), drc and lvs pass on the new grid (mend4: 0) | hold1, f20d1f7; hold1 sign-off; mend4b sign-off, ed2f694 |
| ECO revision: hold at 10 ps, data-net transition 75 ps, at most 3% of instances added or moved, setup still met | met | not signed off (eco6, on hold1): no data pin over 75 ps at SS, TT or FF (own count); setup and hold met with 10 ps of uncertainty at every corner and mode (sign-off's slack check, 36 of 36; flow view core_clk +5.30 ps at SS, hold +8.01 ps at FF; own hold count 0 endpoints at SS and FF); clock-network pins up to 89.9 ps at SS, under the base's 100 ps, which sign-off's slew items hold to the data-net limit (a tool item); 0 router violations after the steer stage (every round before it left 2 or 3 at two data macros' pin edges); 202,963 instances against the base's 200,741 (2,222 more, 1.11%), the ECO count, which reads the sign-off report, not run; frozen, equivalence, rtl, drc, crossings and the macro and supply comparison pass; its sign-off run was cut off before lvs, routing, clocks, power, ir and the verdict (runs/eco-6.rst). Eco5 on the old base: SIGNOFF OPEN on electrical and record (runs/eco-5.rst) | eco6, 2305a8d, its cut-off sign-off run and own checks; eco5, f477b46 |
| Clock insertion and skew, core_clk at SS, routed | not in the specification | 450.1 ps mean, registers from 378.9 to 482.4 ps (flow/clock_report.py); macros of banks 0 to 2 ahead of their launching registers by 51.7 to 87.8 ps, bank 0's by 75.8 to 87.8 ps, about 20 ps more than before the close stage, since bank 0's gated registers now sit behind the repeater; the hold stage left the tree as it was (mend4: 448.9 ps, 377.3 to 480.6 ps, macros 53 to 67 ps ahead) | hold1 and close1, f20d1f7 and 77fb60c; mend4, ed2f694 |
| Port skew, clock slew | port registers within 5% of the period of the mean (41.65 ps); clock slew at most 60 ps at TT | met: sign-off's clocks check passes (16 of 16), port skew 26.0 ps, clock slew 39.5 ps (mend4b: 28.8 ps at SS, 40.0 ps at TT) | hold1 sign-off, f20d1f7; mend4b sign-off, ed2f694 |
| Data-net transition after extraction | at most 100 ps | met: no pin over at SS, TT or FF in both modes (sign-off's electrical passes, 13 of 13); the worst is _235986_/C at 97.8 ps at SS; bank 0's clock gate CLK, 105.4 ps at the end of rebuild-3's chain, is behind the close stage's repeater (mend4: worst 99.8 ps, the same clock gate; 75 to 100 ps census at SS on mend4: 2,701 data nets and 13 clock pins on 5 nets) | hold1 sign-off, f20d1f7; data-slew census, c712e65 |
| Setup and hold after extraction, every mode and corner | not negative | met: setup at SS +2.09 ps (func; shift +621.5 ps); hold +12.80 ps at SS, +7.92 ps at TT and +4.93 ps at FF in both modes, after the hold stage's 105 buffers (close1: -1.47 ps at FF on 17 endpoints); at 10 ps of hold uncertainty 0 endpoints at SS and 1 at FF (own count, against 6,022) (mend4b: setup +1.9 ps, hold FF +5.0 ps) | hold1 sign-off and own checks, f20d1f7; close1 sign-off, 77fb60c; mend4b sign-off, ed2f694 |
| Static IR drop at the bump sites, at SS | at most 2% | met at SS: sign-off's ir check passes (2 of 2) on the finished base with two M8 pairs in each period, VSS 10.3 mV (1.64%), VDD 7.76 mV (1.23%), from its static analysis logs (close1 the same); on the old grid a probe at SS failed on VSS (2.15%, 13.6 mV at the block's top-left corner), and mend4b's 1.84% was at TT; the ECO revision's drop at SS was not reached (eco6's sign-off run was cut off) | hold1 sign-off, f20d1f7; ir probe, runs/ir-1.rst |
| Power on the sustained workload | not in the specification | 174.7 mW at SS, sign-off's figure on the finished base (its power check passes, 4 of 4; macros 78.1 mW, clock 22.9 mW); mend4b at TT: 192.5 mW | hold1 sign-off, f20d1f7; mend4b sign-off, ed2f694 |
| Core reset crossing, sign-off scheme `reset` | the raw reset reaches only synchronizer chains | met: sign-off's crossings check passes (7 of 7) on the finished base with the reset stage's shared second stage; its equiv check proves the layout equal to the frozen synthesis with the same edit (6 of 6) and its rtl check passes against the changed RTL (7 of 7; 16 of 106,193 compare points, all in the dispatcher's hash and target registers, rest on 20,000 random cycles rather than a proof); the frozen synchronizer fails the scheme (stage 1 feeds the fourteen copies, runs/reset-1.rst); on eco6 the crossings check passes too (7 of 7) | hold1 sign-off, f20d1f7; close1 sign-off, 77fb60c; eco6 sign-off, 2305a8d |
| Sign-off verdict, base revision | SIGNOFF PASS | SIGNOFF PASS: hold1's whole run, 28 checks passed (slack, electrical, routing, drc, lvs, crossings, power and ir at SS among them) and 6 not applicable, and it wrote runs/signoff.csv; close1 before the hold stage gave SIGNOFF FAIL on slack (hold at FF); not yet from one `make signoff` in a clean checkout | hold1 sign-off, f20d1f7; close1 sign-off, 77fb60c |
| Sign-off verdict, ECO revision | SIGNOFF PASS | not given: eco6's sign-off run was cut off by the machine's shutdown after 19 checks passed, with electrical open on clock-network pins only (a tool item); eco5 on the old base gave SIGNOFF OPEN (runs/eco-5.rst) | eco6 sign-off, 2305a8d; eco5 sign-off, f477b46 |

## Contents

| Folder | Contents |
|---|---|
| doc/ | Specification (plan.rst), interface, integration notes, design review |
| eco/ | The ECO revision's stages and make rules; eco/retired/ holds scripts that the chain no longer runs |
| model/ | Reference model in Python, its tests, and the bench's vector generator |
| rtl/ | SystemVerilog, one module per file |
| tb/ | Top-level testbench, its vectors and simulation models of the kit cells |
| tests/ | Unit benches and test inputs |
| constraints/ | SDC by mode |
| flow/ | Synthesis settings and the flow's own Tcl stages |
| signoff/ | Sign-off configuration, the locked limits and open items |
| runs/ | Run table, run records, CI runs and the layout pictures |

## Tools

The project needs the tools installed on the machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (for synthesis), Verilator, KLayout, Python
3 with pytest, and the `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS from that command is signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, unit benches, `signoff run signoff/starogard.toml --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check with its failure cases, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid and placement, ending in setup repair, into build/flow/ |
| `make cts`, `make grt`, `make route`, `make post`, `make fix`, `make mend`, `make reset`, `make close`, `make hold`, `make final`, `make gds`, `make views` | The later stages of the base revision, each from the stage before it (Flow, below); `views` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode into build/flow/views |
| `make eco`, `make eco-final`, `make eco-gds`, `make eco-views`, `make eco-picture` | The ECO revision (ECO revision, below; eco/README.rst): four repair rounds and a steer stage on the finished base database, then its fill, GDS, views and picture under build/eco |
| `make signoff` | Every stage of both revisions to GDS and the views, the full `signoff run` of each (signoff/starogard.toml, signoff/starogard_eco.toml), then on each the scan shift simulation, the four-state reset simulation, the targets that sign-off does not measure and the hold count at 10 ps; on the ECO revision also the comparison of macro places and supply shapes with the base and the count of added and moved cells against 3% of the base's instances  (`make eco-signoff` does the ECO revision's part alone) |
| `make bench`, `make bench-depths` | The top-level testbench, and the workload at `QUEUE_DEPTH` 2 and 4 |
| `make picture`, `make picture-final` | The placed layout, and the finished one, as a PNG |
| `make synth-reset` | The frozen synthesis with the reset stage's edit, the netlist that sign-off compares the final layout with |
| `make bump-sources` | The IR-drop feed points at the bump sites, from the power grid |

The detailed router's result depends on its thread count, so each stage from
the clock tree on runs at the count that made mend4's database, whatever
`FLOW_THREADS` says: twelve threads, the extractions of the fix, the mend,
the reset stage and the close stage at four, the finish at fourteen
(flow/flow.mk). Synthesis and placement run at `FLOW_THREADS`, 6 by default,
as in CI. The ECO revision's stages are pinned the same way (two threads for
its repairs and extractions, twelve for its routes and finish). A stage runs
again only when the hash of one of its inputs changes.

`.ci/run` installs what the test needs (Icarus Verilog and make from the
distribution when they are missing) and calls `make ci`, four jobs at a
time, with the placement chain first. Its aim is 20 minutes, which it misses
beside a router or a sign-off run: clean runs of ff0abe0 (ci-44), beside
rebuild-4's synthesis and placement, and of abfa509 (ci-45), beside its
post-route detailed route at 12 threads, passed in 32 min 26 s and 43 min
57 s (runs/ci.rst has every clean run). The time has not been measured on an idle
machine.

## Flow

The base netlist is frozen: synthesis reads the reset synchronizer as it was
frozen (flow/frozen/), and `make synth-reset` gives the same synthesis with
the reset stage's edit, which sign-off's equiv check compares the layout
with. The floorplan keeps the outline of RTL freeze, eight channel mouths in
front of the macro pins and 13 bands of M7 left to the chip's routes
(Starogard-PNR integration, section Routing layers). The power grid lays two VDD/VSS pairs of M8 straps in
each 12.8 um period, so that static IR drop at SS stays under 2% (one pair
dropped 2.15% on VSS in a probe, runs/ir-1.rst). Placement ends in setup
repair. Global routing lowers M3 and M5 capacity by 0.3 over the eight mouths
(boxes kept off edges of zero capacity, where the global router wraps round,
GRT-0114, which the stage stops on), and detailed routing goes on up to its
25th round (runs/channels-1.rst, runs/full-5.rst, runs/full-6.rst).

After the first detailed route:

- `post` extracts the routed database in a session of its own (extraction
  rewrites the wires it reads, runs/post-1.rst), repairs transition, setup
  and hold on that extraction with new and resized cells kept out of the
  mouths, and routes every signal net again, globally with the global-route
  stage's capacities and in detail (runs/post-2.rst to runs/post-4.rst).
- `fix` takes the wires off every signal net, routes them globally, repairs
  on the global routes' parasitics outside the incremental global route,
  skipping the flow-only scan_en paths into tod_clk registers, and routes
  every net again in detail, so that the router never runs in its
  incremental mode on this many nets (runs/post-5.rst, runs/post-6.rst).
- `mend`, the base's post-route ECO, repairs in two passes on the routed
  database's own extraction, read ahead of the constraints so that the port
  budgets are sign-off's. The first pass also puts a repeater halfway along
  each macro clock branch over 100 ps; the second, without repair_design,
  makes the driver of each data net over 88 ps SLVT, buffers a net still
  over at its driver, repairs setup by Vt, upsizing and pin swaps, and moves
  the cell beside a lasting router violation. Each pass routes only the nets
  it touched, in the router's incremental mode; a route that stops on
  DRT-1231 runs again with that pin's net as well. A steer stage then routes
  the nets of the last router report again, globally with their layer at a
  fifth of its capacity around each violation, and in detail
  (runs/mend-1.rst to runs/mend-4.rst).
- `reset` adds the reset synchronizer's shared second stage beside its first
  stage on the mend's extraction, pads its short paths for hold where they
  need it, and routes the nets that it touched (runs/reset-1.rst).
- `close`, on the reset stage's extraction, makes every LVT or RVT logic cell
  on the paths under 8 ps of setup slack SLVT (the swaps keep their wires)
  and puts a BUFx12 halfway to each clock gate whose CLK is over 100 ps, then
  routes the nets that it touched; `hold` repairs hold with buffers on the
  close stage's extraction and routes the nets that they touch
  (runs/rebuild-3.rst).
- `final` fills, renames the cells and nets whose names begin with a digit,
  and writes the database, DEF, netlist and SPEF; `gds` and `views` follow.

## ECO revision

The late change raises the hold uncertainty to 10 ps and limits data-net
transition to 75 ps; the frozen clock tree keeps the base's 100 ps. The ECO
revision is a scripted repair on the finished base database in four rounds,
each on the extraction of the round before and each routing only the nets
it touched in the router's incremental mode: a BUFx6f at the driver of each
slow net and Vt swaps, then setup and hold; the same on the first round's
extraction, with the cells beside its lasting router violations moved;
stacked ECO buffers taken off the paths under 5 ps and slow buffer drivers
made BUFx12f; and a BUFx12f repeater halfway along each data net still over
75 ps. Vt swaps are made before the incremental global route opens, so that
their nets keep their wires. A steer stage follows: it routes the nets of
the fourth round's lasting router violations again globally around their
spots, and in detail with the first track beside a macro's edge blocked
there for that route, since on the rebuilt base every round left jogs across
two data macros' pin edges from vias on that track (runs/eco-6.rst). The
clock tree, macros, pins and power grid are left alone; eco/README.rst has
the details.

## Own checks

After each sign-off run, `make signoff` runs the project's own checks on
the same database: the bank bench at depths 2, 3, 4 and 8, the scan shift
through all sixteen chains, the four-state reset in Icarus (the three
control outputs known after reset), the targets that sign-off does not
measure (hold-buffer area, SLVT share) and the hold count at 10 ps of
uncertainty at SS and FF against 3% of the instances; on the ECO revision
also the data-net transition count at 75 ps (flow/data_slew.tcl, which
traces the clock network in the database), the comparison of macro places
and supply shapes with the base, and the count of added and moved cells.
`make final` writes the clock report and `make views` checks that the LEF
leaves the M7 bands open. Each check was run once on a bad input
(tests/cases/, the `-catches` targets; the data-net count on mend4 against
75 ps) and failed as it should.

On hold1 they all pass (runs/rebuild-3.rst): the bank bench at depths 2, 3,
4 and 8, 16 chains shifted, the control outputs known after reset, hold
buffers 0.98% of cell area and SLVT 8.20% of instances, and at 10 ps of hold
uncertainty 0 endpoints at SS and 1 at FF (-0.1 ps) against an allowance of
6,022 (3% of 200,741 instances). On eco6 they pass as well
(runs/eco-6.rst): hold buffers 1.11%, SLVT 11.93% of 202,963 instances, 0
endpoints at SS and FF at 10 ps, no data pin over 75 ps at SS, TT or FF,
the macros and supply shapes as in the base; the ECO count, which reads the
sign-off run's report, was not run.

## Misses and weaknesses

- Neither revision has been built and signed off by one `make signoff` from
  a clean checkout; hold1 reached its sign-off from stamps over three
  sessions, and the build folder is now empty (rebuild-4 has reached the
  post-route stage).
- The ECO revision is not signed off: eco6's sign-off run was cut off before
  lvs, routing, clocks, power, ir and its verdict, and runs/signoff.csv has
  no row for it.
- tool: sign-off holds the frozen clock network's pins to the ECO's 75 ps
  data-net limit (even a `set_max_transition -data_path` limit), so its slew
  items fail on clock pins under the base's 100 ps (eco6: 7 at SS, worst
  89.9 ps); flow/data_slew.tcl stands in for data nets (signoff/pending).
- The rtl check rests 16 of 106,193 compare points, all in the dispatcher's
  hash and target registers, on 20,000 random cycles rather than a proof.
- Rebuild-3's first detailed route on the new grid left 7 violations where
  the old grid's left 4, four of them together at bank 1's data2 macro's
  lower edge; the cause has not been found (eco6's violations at that edge
  came from vias on the first track beside it, which is plausible here too
  but not shown).
- In eco6's third round, removing 2 of 7 stacked ECO buffers inside the
  incremental global route stopped on GRT-0703, and why those two has not
  been found; the round now removes them before the route opens.
- The ECO first round's rule, a BUFx6f at the driver of each slow net, does
  nothing for a net whose driver is already a strong buffer; the third round
  undoes it only on paths under 5 ps of setup slack.
- The ECO steer stage's detailed route has no DRT-1231 retry.
- Repeated code: eco/eco_steer.tcl repeats the middle of flow/steer.tcl;
  flow/mend.tcl keeps inline copies of procedures that flow/rework.tcl
  holds; the reset, close and hold stages and the mend's later pass open a
  routed database with the same preamble, written again in each. Folding
  any of them would run the base again from that stage on.
- The base's steer stage logs a count of list elements (28 for 4
  violations), not of violations.
- An extraction that runs again on unchanged inputs writes a new date into
  its SPEF, so the stage after it runs again.
- The mend's second pass and the close stage's first try timed nets that
  they had made without wires and were misled by it.
- The base's census of data nets between 75 and 100 ps was run on mend4, not
  on hold1.
- build/flow/scan_chains.txt is written at placement and does not list the
  reset stage's flop.
- The measurement of single-hop throughput (measure-1) did not run depths 4
  to 7, and its harness repeats parts of itself and of the top-level bench.
- The probe that added the second M8 pair to a routed database was never
  committed (eco/retired/README.rst).
- Antenna is not checked: the kit has no antenna rules.
- CI misses its 20-minute aim beside a router or a sign-off run.
