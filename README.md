# Starogard-PNR

Starogard-PNR is the telemetry postcard normalizer of an 800 Gb/s collector NIC.
It takes postcards and drop reports from fabric switches on a 512-bit
AXI4-Stream input, merges them by packet in four reassembly banks, checks each
flow's packet sequence, and sends one report per packet on a 512-bit
AXI4-Stream output. It is one flat ASAP7 block, `starogard`, at 1.20 GHz, with
twenty fakeram macros.

![Layout of the frozen netlist after the post-route stage (post4)](runs/post-4.png)

## Targets and results

The block is not signed off. RTL freeze is declared: the RTL is frozen as it
stands at commit 0e18643, with the outline fixed at a core of 250.0 by 351.0
um (doc/plan.rst, RTL freeze). One change to the report assembler has been
made since, for the worst placed path (commit bbc3d56, runs/place-11.rst);
with it and setup repair at the end of placement, placed timing meets its
target (place-11f). The full pass full-4 ran `make signoff` in a
clean clone of 459e098 (the freeze RTL) to GDS, the views and a whole
sign-off verdict, SIGNOFF FAIL, with 21 checks passed and rtl, routing, drc,
lvs, slack, clocks, electrical and record failed (runs/full-4.rst; each miss
is a row in signoff/pending). Post4 (flow of b422a3d, from synthesis) is
the first routed database of the frozen netlist through the post-route
stage: routed to 4 router violations, it passes sign-off's lvs, drc,
parasitics, corners, sdc, constrained and exceptions, and misses slack
(setup SS -34.8 ps, hold FF -8.8 ps), electrical (678 slew pins at SS),
one clocks item (port skew 43.9 ps against 41.65 ps) and one routing item
(the router's four M3 spacing misses); the clock slew limit now holds
(runs/post-4.rst). Figures name the
run and commit that made them; runs/README.rst has the run table.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained postcards per 1,000 cycles, uniform keys | at least 990 | 999 (depth 3; 995 at depth 2, 1,000 at depth 4) | bench, full-4 sign-off; bench-depths, function-4; 645f6d5 |
| Single-hop frames per 1,000 cycles | full rate | 994 | full-4 sign-off, 645f6d5 |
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
| Detailed-routing violations | none | 4 after 25 rounds of the post-route stage's route of every net, M3 spacing to rails beside bank 1's east mouth; missed by the router, while sign-off's drc and lvs pass on that layout (full-6: 4; post3, on old guides: 2,939 after round 9; full-5 without the mouth adjustment: 1,357 after round 12) | post4 and its sign-off, b422a3d |
| ECO revision: hold at 10 ps, data-net transition 75 ps, at most 3% of instances added or moved | met | not built: the ECO starts from the finished base, which has not closed | none |
| Clock insertion and skew, core_clk at SS, routed | not in the specification | 449.8 ps mean, registers from 363.0 to 497.3 ps (flow/clock_report.py; full-4: 460 ps mean, 94.3 ps skew) | post4, b422a3d |
| Data-net transition after extraction | at most 100 ps | 678 pins over at SS, 95 at TT, 29 at FF, worst 367 ps at SS; missed (full-4: 4,070, worst 279 ps) | post4 sign-off, b422a3d |
| Setup and hold after extraction, every mode and corner | not negative | setup SS -34.8 ps on 53 endpoints (func), output setup SS -3.5 ps on 2 report bits; hold FF -8.8 ps on 37 and TT -2.4 ps on 2, scan inputs, both modes; missed (full-4: setup SS -308 ps, hold FF -7.0 ps; before the post-route repair: -120.2 ps and -17.1 ps) | post4 sign-off, b422a3d |
| Static IR drop at the bump sites | at most 2% | VSS 1.92%, VDD 1.50% (full-4: 1.86%) | f7 sign-off (routed database before the post-route repair), b422a3d |
| Power on the sustained workload | not in the specification | 190.8 mW | full-4 sign-off, 459e098 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (full-4, whole run); post4 was signed off in part (12 checks): lvs, drc, parasitics, corners, sdc, constrained and exceptions pass; slack, electrical, clocks (one port-skew item) and routing (4 spacing misses) stay open | full-4 sign-off, 459e098; post4 sign-off, b422a3d |

## Contents

| Folder | Contents |
|---|---|
| doc/ | Specification (plan.rst), interface, integration notes, design review |
| eco/ | The ECO revision's stage and make rules |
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
| `make place` | Synthesis, floorplan, power grid and placement, ending in setup repair, into build/flow/ |
| `make cts`, `make grt`, `make route`, `make post`, `make fix`, `make final`, `make gds`, `make views` | The later stages of the base revision, each from the stage before it. `post` extracts the routed database in a session of its own, repairs transition, setup and hold on that extraction with new and resized cells kept out of the eight channel mouths, saves the repaired database, and then routes every signal net again, globally with the global-route stage's capacities and in detail (the router's incremental mode stopped on DRT-1231 in post2, and a detailed reroute on old guides stalled at bank 1's east mouth in post3: runs/post-2.rst, runs/post-3.rst); `fix`, the base's last scripted stage, takes the wires off every signal net, routes them globally, repairs transition, setup and hold on the global routes' parasitics with new and resized cells kept out of the mouths, and routes every net again in detail (runs/post-5.rst, runs/post-6.rst); `views` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode into build/flow/views |
| `make eco`, `make eco-final`, `make eco-gds`, `make eco-views` | The ECO revision (eco/), a scripted stage on the finished base database with the late change's 10 ps hold uncertainty and 75 ps transition, then its fill, GDS and views under build/eco |
| `make signoff` | Every stage of both revisions to GDS and the views, the full `signoff run` of each (signoff/starogard.toml, signoff/starogard_eco.toml), then on each the scan shift simulation, the four-state reset simulation, the targets that sign-off does not measure and the hold count at 10 ps; on the ECO revision also the comparison of macro places and supply shapes with the base and the count of added and moved cells against 3% of the base's instances |
| `make bench`, `make bench-depths` | The top-level testbench, and the workload at `QUEUE_DEPTH` 2 and 4 |
| `make picture`, `make picture-final` | The placed layout, and the finished one, as a PNG |
| `make bump-sources` | The IR-drop feed points at the bump sites, from the power grid |

`.ci/run` installs what the test needs (Icarus Verilog and make from the
distribution when they are missing) and calls `make ci`, four jobs at a time,
with the placement chain first. A clean run of commit 985c0cd (ci-17) passed
in 27 minutes, against an aim of 20 (missed); the setup repair at the end of
placement added about 8 minutes (ci-13, before it, took 15). Its placement
gave the same slack as place-11f (-2.72 ps, TNS -0.02 ns). Later clean runs,
each at low priority beside a router or a repair: 52d3751 (ci-18) in 33
minutes, a8e909f (ci-19) in 26, b422a3d (ci-20) in 24 min 34 s, where
synthesis waited 2.5 minutes for the model and unit benches and the four
floorplan failure cases ran one after another for 3.2 minutes after
placement. Commit 42fa960 starts the placement chain first and runs the
cases side by side (54 s); its clean run (ci-21), beside the first round of a
detailed route, took 25 min 31 s, with placement at 14.5 minutes and the early
sign-off (3.4 minutes) the last job. A clean run of b85fe0d (ci-22), beside a
sign-off run at six jobs, passed in 20 min 40 s, and one of 0ae71eb (ci-23),
beside the end of that sign-off run and a routing probe, in 19 min 41 s,
within the aim of 20 minutes. The CI time has not been measured on an idle
machine.

The channel mouths were measured on grt-11f: the vertical tracks in front of
the macro pins were 95 to 100% used on M3 and M5, and rows at 24 um and deeper
hardly held a violation (runs/channels-1.rst). Wider channels (fp2) lowered
that only on M5 and M7 and failed the floorplan check, so they were not kept
(design review, Floorplan change: wider channels). The ECO stage's earlier
failure came from extraction rewriting the wires in the same session; a small
change without it rerouted incrementally (runs/post-1.rst).

Detailed routing now goes on past its fifth round (up to the 25th). In
full-5 the count fell from 4,106 after round 4 to 1,357 after round 12, and
every mouth but two cleared round by round; what is left gathers at the
bottom right corner of bank 1's data2 macro (and less at bank 3's), where
that macro's data pins leave into the channel under the key macro and M3,
M5 and M7 are 93 to 98% used in front of them. Layer and region adjustments
in global routing did not empty those rows, since the nets that fill them
are the pins' own (runs/full-5.rst). The later rounds took up to 19 minutes
each. Full-6 then lowered M3 and M5 capacity by 0.3 in global routing over
the eight mouths (boxes kept off edges of zero capacity, where the global
router wraps round, GRT-0114, which the stage now stops on): the rows just
below the mouths lost half their M5 traffic, and detailed routing ended
after 1 h 22 min with 4 violations (289 at round 7, against 3,007 in
full-5) (runs/full-6.rst).

The post-route stage repairs on the routed database's extraction and then
routes every net again. Post2 rerouted only the touched nets and stopped on
the router's DRT-1231 in incremental mode; post3 rerouted every net in
detail on old guides and stalled at 2,939 violations in bank 1's east mouth,
where the touched nets' guides, made under other capacities, and 64 new
cells had crowded it (runs/post-2.rst, runs/post-3.rst). Post4 keeps new and
resized cells out of the eight mouths and routes every net globally with
the global-route stage's capacities before the detailed route: 4 violations
after 25 rounds, the same as the first route, with setup at SS from -120.2 to
-34.8 ps and 4,197 rule misses down to 678 (runs/post-4.rst). The repair's
own estimate was optimistic, since its new nets carried no parasitics. A
second repair on post4's extraction (probe fix1) touched 2,551 nets; its
incremental route stopped on DRT-1231 at two scan inputs in round 2, and a
second try with those nets' wires taken off (fix2) stopped the same way at
a third.

The project's own checks beside sign-off (scan shift, four-state reset in
Icarus, targets, hold count, clock report, LEF bands) were each run once on a
bad input and failed as they should. On full-4's routed database all of
them passed (runs/full-4.rst): 16 chains shifted, the control outputs known
after reset, the targets met, and 305 hold endpoints at FF with 10 ps of
uncertainty against an allowance of 5,824. On post4's finished database
they passed again (runs/post-4.rst): the bank bench (14 phases at each
depth, read-modify-write 6 cycles, bypass 1), 16 chains shifted, the three
control outputs known after reset, the targets met (hold buffers 0.88% of
cell area, SLVT 8.0%), and at 10 ps of hold uncertainty 1 endpoint at SS
and 303 at FF fail, against an allowance of 5,971 (3% of 199,047
instances).
