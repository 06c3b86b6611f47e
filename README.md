# Starogard-PNR

Starogard-PNR is the telemetry postcard normalizer of an 800 Gb/s collector NIC.
It takes postcards and drop reports from fabric switches on a 512-bit
AXI4-Stream input, merges them by packet in four reassembly banks, checks each
flow's packet sequence, and sends one report per packet on a 512-bit
AXI4-Stream output. It is one flat ASAP7 block, `starogard`, at 1.20 GHz, with
twenty fakeram macros.

![Layout of the finished base, hold1: make picture-final drew it byte for byte as close1's](runs/close-1.png)

## Targets and results

The base revision is signed off: the whole sign-off run on its finished
database (hold1, f20d1f7) gave SIGNOFF PASS, 28 checks passed and 6 not
applicable (runs/rebuild-3.rst), and the project's own checks pass on the
same database. Two things changed since mend4b's SIGNOFF PASS (runs/mend-4.rst).
The core reset synchronizer has a shared second stage behind its first
(doc/plan.rst, Resets), so that sign-off's crossings check holds the core
reset to its `reset` scheme; and power and IR drop are judged at the
specification's corner, SS. The base netlist stays frozen: its synthesis
reads the synchronizer as it was frozen (flow/frozen/), and the flow's reset
stage adds the second stage to the routed database by ECO (flow/reset.tcl,
runs/reset-1.rst). At SS the grid as mend4 built it dropped 2.15% on VSS in a
probe, so the power-grid stage lays two VDD/VSS pairs of M8 straps in each
12.8 um period in place of one (flow/pdn.tcl, runs/ir-1.rst). The base was
rebuilt from synthesis with both (rebuild-3). After the reset stage a close
stage (flow/close.tcl) makes 52 cells on the paths under 8 ps SLVT and puts
a repeater before bank 0's clock gate, and a hold stage (flow/hold.tcl)
repairs, on the close stage's extraction, the 17 hold misses at FF that the
repeater's move of bank 0's gated clock made (-1.47 ps in close1's sign-off).
On hold1 sign-off reads setup at SS +2.09 ps, hold at FF +4.93 ps, no pin
over 100 ps, and IR at SS 1.64% on VSS. The ECO revision was rebuilt on
this base (eco6, runs/eco-6.rst): four rounds and a steer stage that blocks
the first track beside a macro's edge for its route end with 0 router
violations, setup and hold are met at 10 ps of uncertainty at every corner
and mode, and no data pin is over 75 ps; its sign-off run was cut off by the
machine's shutdown before lvs, routing, power and IR drop at SS and its
verdict, so the ECO revision is not signed off. The new machine came up
with an empty build folder, and the base is being built again from
synthesis (rebuild-4). One `make signoff` from a clean checkout
has not been run.

RTL freeze is declared: the RTL is frozen as it
stands at commit 0e18643, with the outline fixed at a core of 250.0 by 351.0
um (doc/plan.rst, RTL freeze). One change to the report assembler has been
made since, for the worst placed path (commit bbc3d56, runs/place-11.rst), and one to the reset synchronizer, which the layout takes by ECO;
with it and setup repair at the end of placement, placed timing meets its
target (place-11f). The full pass full-4 ran `make signoff` in a clean clone
of 459e098 (the freeze RTL) to a whole sign-off verdict, SIGNOFF FAIL
(runs/full-4.rst). The routed base then went through the post-route stage
(post4, runs/post-4.rst), the last fix, which routes every net again (post5
and post6, runs/post-5.rst, runs/post-6.rst), and now the mend, a post-route
ECO that repairs on the routed database's own extraction and reroutes only
what it touched (mend1 to mend4, runs/mend-1.rst to runs/mend-4.rst). Mend4
(flow of ed2f694) routes with no router violation, and in the flow's view
meets setup at SS (+1.85 ps on core_clk), hold at FF (+5.0 ps) and the 100 ps
transition limit on every pin; at 10 ps of hold uncertainty no endpoint
fails at SS or FF. Its whole sign-off run (mend4b, 1 h 40 min) passed every
check, routing, clocks and sdc among them (runs/mend-4.rst). Figures name the run and commit that made them;
runs/README.rst has the run table.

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
| Static IR drop at the bump sites, at SS | at most 2% | met at SS: sign-off's ir check passes (2 of 2) on the finished base with two M8 pairs in each period, VSS 10.3 mV (1.64%), VDD 7.76 mV (1.23%), from its static analysis logs (close1 the same); on the old grid a probe at SS failed on VSS (2.15%, 13.6 mV at the block's top-left corner), and mend4b's 1.84% was at TT | hold1 sign-off, f20d1f7; ir probe, runs/ir-1.rst |
| Power on the sustained workload | not in the specification | 174.7 mW at SS, sign-off's figure on the finished base (its power check passes, 4 of 4; macros 78.1 mW, clock 22.9 mW); mend4b at TT: 192.5 mW | hold1 sign-off, f20d1f7; mend4b sign-off, ed2f694 |
| Core reset crossing, sign-off scheme `reset` | the raw reset reaches only synchronizer chains | met: sign-off's crossings check passes (7 of 7) on the finished base with the reset stage's shared second stage; its equiv check proves the layout equal to the frozen synthesis with the same edit (6 of 6) and its rtl check passes against the changed RTL (7 of 7; 16 of 106,193 compare points, all in the dispatcher's hash and target registers, rest on 20,000 random cycles rather than a proof); the frozen synchronizer fails the scheme (stage 1 feeds the fourteen copies, runs/reset-1.rst) | hold1 sign-off, f20d1f7; close1 sign-off, 77fb60c |
| Sign-off verdict, base revision | SIGNOFF PASS | SIGNOFF PASS: hold1's whole run, 28 checks passed (slack, electrical, routing, drc, lvs, crossings, power and ir at SS among them) and 6 not applicable, and it wrote runs/signoff.csv; close1 before the hold stage gave SIGNOFF FAIL on slack (hold at FF); not yet from one `make signoff` in a clean checkout | hold1 sign-off, f20d1f7; close1 sign-off, 77fb60c |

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
| `make cts`, `make grt`, `make route`, `make post`, `make fix`, `make mend`, `make reset`, `make close`, `make hold`, `make final`, `make gds`, `make views` | The later stages of the base revision, each from the stage before it. `post` extracts the routed database in a session of its own, repairs transition, setup and hold on that extraction with new and resized cells kept out of the eight channel mouths, saves the repaired database, and then routes every signal net again, globally with the global-route stage's capacities and in detail (the router's incremental mode stopped on DRT-1231 in post2, and a detailed reroute on old guides stalled at bank 1's east mouth in post3: runs/post-2.rst, runs/post-3.rst); `fix`, the base's last scripted stage, takes the wires off every signal net, routes them globally, repairs transition, setup and hold on the global routes' parasitics with new and resized cells kept out of the mouths, and routes every net again in detail (runs/post-5.rst, runs/post-6.rst); `mend`, the base's post-route ECO, repairs in two passes on the routed database's own extraction (the first also puts a repeater on each macro clock branch over 100 ps, the second, without repair_design, makes the driver of each data net over 88 ps SLVT, buffers a net still over at its driver, repairs setup by Vt, upsizing and pin swaps, and moves the cell beside a lasting router violation), routes only the nets that each pass touched, in the router's incremental mode (a route that stops on DRT-1231 runs again with that pin's net as well, as the ECO rounds' do), and then routes the nets of the last router report again, globally with their layer at a fifth of its capacity around each violation and in detail (the steer stage) (runs/mend-1.rst to runs/mend-4.rst); `reset` adds the reset synchronizer's shared second stage beside its first stage on the mend's extraction, pads its two short paths for hold, and routes the nets that it touched (runs/reset-1.rst); `close`, on the reset stage's extraction, makes every LVT or RVT logic cell on the paths under 8 ps of setup slack SLVT (the swaps keep their wires) and puts a BUFx12 halfway to each clock gate whose CLK is over 100 ps, then routes the nets that it touched; `hold` repairs hold with buffers on the close stage's extraction and routes the nets that they touch (runs/rebuild-3.rst); `views` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode into build/flow/views |
| `make eco`, `make eco-final`, `make eco-gds`, `make eco-views` | The ECO revision (eco/), a scripted repair on the finished base database with the late change's 10 ps hold uncertainty and 75 ps transition in four rounds, each routing only the nets that it touched in the router's incremental mode (the first on the base's extraction, the second on the first round's own, the third on the second's, taking stacked slew buffers off the paths that miss setup, the fourth on the third's, putting a repeater halfway along each data net still over 75 ps, then a steer stage that routes the nets of the fourth round's lasting router violations again globally around their spots and in detail, with the first track beside a macro's edge blocked there for that route; Vt swaps are made before the incremental global route opens, so that their nets keep their wires, and a route that stops on DRT-1231 runs again with that pin's net as well; eco/README.rst, runs/eco-4.rst, runs/eco-5.rst), then its fill, GDS and views under build/eco |
| `make signoff` | Every stage of both revisions to GDS and the views, the full `signoff run` of each (signoff/starogard.toml, signoff/starogard_eco.toml), then on each the scan shift simulation, the four-state reset simulation, the targets that sign-off does not measure and the hold count at 10 ps; on the ECO revision also the comparison of macro places and supply shapes with the base and the count of added and moved cells against 3% of the base's instances |
| `make bench`, `make bench-depths` | The top-level testbench, and the workload at `QUEUE_DEPTH` 2 and 4 |
| `make picture`, `make picture-final` | The placed layout, and the finished one, as a PNG |
| `make synth-reset` | The frozen synthesis with the reset stage's edit, the netlist that sign-off compares the final layout with |
| `make bump-sources` | The IR-drop feed points at the bump sites, from the power grid |

The detailed router's result depends on its thread count, so each stage from
the clock tree on runs at the count that made mend4's database, whatever
`FLOW_THREADS` says: twelve threads, the extractions of the fix, the mend,
the reset stage and the close stage at four, the finish at fourteen
(flow/flow.mk). Synthesis and placement run at
`FLOW_THREADS`, 6 by default, as in CI. The ECO revision's stages are pinned
the same way (two threads for its repairs and extractions, twelve for its
routes and finish).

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
within the aim of 20 minutes. Clean runs of ce47966 (ci-24) and eed72d3
(ci-25), each beside a detailed route at 12 threads, passed in 20 min 50 s
and 30 min 43 s; ci-25 shared the cores with the route's first rounds for
its whole length. Clean runs of acf7fff (ci-26), beside the mend's
incremental route at 12 threads, and of ed2f694 (ci-27), beside a sign-off
run at 14 jobs and the own checks, passed in 22 min 13 s and 22 min 42 s; a
clean run of a5f3cc9 (ci-28), beside the end of that sign-off run, in 19 min
44 s. Clean runs of d15415d (ci-29), beside the ECO revision's detailed
route at 12 threads, and of f15d3a4 (ci-30), beside its sign-off run at 14
jobs, passed in 21 min 10 s and 22 min 12 s, and one of 1c5714c (ci-31),
beside eco4's sign-off run at 14 jobs, in 20 min 36 s, and one of 3850302
(ci-32), with only short probes beside it, in 20 min 58 s. A clean run of
07be68a (ci-33), beside the rebuild's detailed route at 12 threads in a second
checkout, passed in 27 min 15 s, over the aim. A clean run of 840b6fe
(ci-35), beside the first rounds of rebuild-2's detailed route at 12 threads,
passed in 44 min 47 s, over the aim. A clean run of d5d7142 (ci-36), beside
rebuild-3's placement, clock tree and global route at 6 and 12 threads,
passed in 23 min 52 s, over the aim, and one of ef6a698 (ci-37), beside
rebuild-3's fix route at 12 threads, in 26 min 35 s. Clean runs of 2e37727
(ci-38), beside the mend's route at 12 threads, and of 77fb60c (ci-39) and
f1e6ced (ci-40), each beside close1's sign-off run at 14 jobs, passed in 27
min 42 s, 23 min 43 s and 21 min 7 s, over the aim. A clean run of f20d1f7
(ci-41), beside the last hour of hold1's sign-off run, passed in 23 min 19
s, and one of f19dd27 (ci-42), beside the ECO's third-round repair and
route at 2 and 12 threads, in 28 min 15 s, both over the aim. The CI time has not been measured on an idle machine.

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

The last fix stage (`make fix`) takes the wires off every signal net so
that the router never runs in its incremental mode. Post5 repaired on
post4's extraction (939 cells added, 353 resized), raised the leaf clock
buffer of the one port register over its skew limit, and routed every net
again along its guide: 0 violations after 17 rounds in 57 minutes, the
first clean route of the frozen netlist, with hold met at both corners; but
setup fell to -86.7 ps and 679 pins missed the transition limit, at buffers
that the repair had put on nets which, new, carried no parasitics while it
ran (runs/post-5.rst). Post6 routes every net globally first and repairs on
those routes' parasitics, outside the incremental global route, which is
opened only around legalization (inside it the repair stopped on EST-0104);
setup repair skips the flow-only scan_en paths into tod_clk registers, on
which it had spent 370 passes without gain. Its estimate met setup (+3.9
ps) and hold (+5.0 ps) with 19 rule misses; after the detailed route (2
violations) the extraction reads core_clk setup -16.6 ps on 5 endpoints,
hold met, 53 rule misses, the worst the inputs of the macro clock buffers
of banks 0 and 2 (runs/post-6.rst).

The mend (`make mend`) is the base's post-route ECO on the last fix's
routed database, in the router's incremental mode. Its first pass (mend1)
reads the extraction ahead of the constraints, so that the port budgets are
sign-off's, puts a BUFx12 repeater halfway along the macro clock branches of
banks 0 to 2 (their BUFx6f inputs were at 190 to 211 ps on 27 fF of wire),
repairs on the extraction and reroutes the 498 touched nets: setup from -16.6
to -2.2 ps, slew misses from 53 to 21, 1 router violation, no DRT-1231 (moving
cells keep a site clear on each side; the stage takes no wire off a Vt swap's nets, though the
incremental global route does, runs/eco-2.rst)
(runs/mend-1.rst). A second pass with repair_design (mend2) made things
worse: its buffers on nets across bank 1's mouths were legalized 15 um out of
the mouths' keep-out boxes, and setup fell to -104 ps with pins at 370 ps
(runs/mend-2.rst). The second pass now leaves repair_design out: the drivers
of nets over 88 ps become SLVT, 16 nets get a BUFx6f at their driver, and
setup repair swaps Vt, upsizes and swaps pins only (mend3): setup +1.85 ps,
hold +5.0 ps at FF and no pin over 100 ps in the flow's view, with 4 router
violations on one net at the VDD via column at x 196 um (runs/mend-3.rst).
The steer stage routes that net again globally, with M3 at a fifth of its
capacity around the violations, and in detail (mend4): 0 violations
(runs/mend-4.rst). Weaknesses left: flow/mend.tcl keeps inline copies of
procedures that flow/rework.tcl now holds (folding them runs the first pass
again); the steer stage's log counts list elements, 28 for 4 violations; and
the worst transition at sign-off is a clock pin at 99.8 ps against 100.

Rebuild-3 and the close stage (runs/rebuild-3.rst) add these weaknesses: the
reset, close and hold stages and the mend's later pass open a routed
database with the same preamble, written again in each (folding it runs the
stages again); an extraction that runs again on unchanged inputs writes a new
date into its SPEF, so the stage after it runs again; the mend's second pass
and the close stage's first try both timed nets that they had made without
wires and were misled by it; the first detailed route on the new grid left 7
violations where the old grid's left 4 (three are the old grid's own, and
four new ones lie together at bank 1's data2 macro's lower edge), and why
has not been found.

The ECO revision (`make eco`, eco/README.rst) is a script on mend4's finished
database. Its first runs routed the touched nets in the router's incremental
mode, which stopped on DRT-1231 (eco2), and then every data net again, which
cost setup (-12.3 ps) and left 4 router violations (eco3, runs/eco-3.rst).
Eco4 (runs/eco-4.rst) makes the repair's Vt swaps before the incremental
global route opens, so that only the 4,265 nets whose pins changed lose their
wires (19,854 in eco2), and reruns a route that stops on DRT-1231 with that
pin's net taken off too (two stops, both at SDFHx1 scan inputs, then 0
violations). A second round repairs on the first round's extraction (setup
there -14.0 ps, 281 pins over 75 ps), and a third takes off the ECO's own
slew buffers where each round had put a BUFx6f behind a driver that was one
already, and makes the BUFx6f and BUFx8 drivers of slow nets BUFx12f; that
left 6 data nets (17 pins) over 75 ps at SS, each behind an SLVT buffer.
Eco5 (runs/eco-5.rst) adds a fourth round: a slow buffer driver becomes a
BUFx12f, and each net still over gets a BUFx12f repeater halfway to its far
slow pins (one of them, _013488_, had been given a route of 124 um for loads
within 15 um). Every route ended with 0 violations. Eco5's sign-off run
(SIGNOFF OPEN, 28 passed) meets setup (+2.6 ps at SS) and hold (+3.0 ps at
FF) at 10 ps of uncertainty at every corner in both modes and passes drc,
lvs, routing, frozen and equivalence; no data pin is over 75 ps. Its slew
items fail only on pins of the frozen clock network, which sign-off holds to
the data-net limit (a tool item in signoff/pending), and one of those, the
bank 0 clock gate's CLK, is at 100.15 ps at SS, over the base's 100 ps (99.84
ps in the base): the ECO's data wires beside its net added 0.30 fF of
coupling. A fifth round that cleared the tracks beside that net took 9 fF off
it, moved the bank 0 gated clock 6.8 ps earlier and broke hold at FF on 55
endpoints, so it was taken out. On the rebuilt base that clock gate sits
behind the close stage's repeater, and in eco6 no clock pin is over 100 ps
(worst 89.9 ps at SS, own count). Weakness: the first round's rule, a BUFx6f at the driver of
each slow net, does nothing for a net whose driver is already a strong
buffer; the third round undoes it only on paths under 5 ps of setup slack.
On the rebuilt base (eco6, runs/eco-6.rst) every round's route left 2 or 3
violations, jogs of data nets across the pin edges of bank 1's data2 and
bank 3's data0 macros from vias on the first track beside each edge, 16 and
29 nm from it, whose enclosures reach the macros' obstructions. A steer
stage (eco/eco_steer.tcl) follows the fourth round: it routes those nets
again globally with the layer's capacity lowered around each violation,
which alone left both violations where they were, and blocks the first
track beside the macro's edge over the violation and the net's run on it
for the detailed route (eco/eco_steer_route.tcl), which then left 0
violations; the blockages come off before the database is written. The
stage repeats the middle of the base's flow/steer.tcl, which was left as it
is, since changing it would run the base again from its steer stage on.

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
instances). On post5's and post6's finished databases they
passed as well (runs/post-5.rst, runs/post-6.rst); on post6 the hold
buffers are 0.91% of cell area, SLVT 8.11% of instances, and at 10 ps of
hold uncertainty 0 endpoints at SS and 90 at FF fail, against an allowance
of 6,013 (3% of 200,448 instances). On mend4's finished database they all
pass (runs/mend-4.rst): the bank bench at depths 2, 3, 4 and 8, 16 chains
shifted, the three control outputs known after reset, the targets (hold
buffers 0.94% of cell area, SLVT 8.21% of instances), and at 10 ps of hold
uncertainty 0 endpoints fail at SS and 0 at FF, against an allowance of
6,020 (3% of 200,687 instances). On hold1's finished database, the base
that is signed off now, they all pass again (runs/rebuild-3.rst): the bank
bench at depths 2, 3, 4 and 8, 16 chains shifted, the three control outputs
known after reset, the targets (hold buffers 0.98% of cell area, SLVT 8.20%
of instances), and at 10 ps of hold uncertainty 0 endpoints fail at SS and 1
at FF (-0.1 ps), against an allowance of 6,022 (3% of 200,741 instances). The data-net transition count
(flow/data_slew.tcl, `make data-slew`), which traces the clock network in the
database, finds 2,701 data nets between 75 and 100 ps at SS on mend4 (6 at
TT, 5 at FF) and 13 clock pins on 5 nets; it fails there, as it should
against the late change's 75 ps.
