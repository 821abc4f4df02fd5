# Finke-SISO demapper cluster

Finke-SISO is an eight-lane soft demapper for trellis-coded 16QAM in
ASAP7 at 1.0 GHz. Each lane decodes one continuous trellis of an 8-state,
rate-3/4 code over set-partitioned 16QAM with a windowed max-log
forward-backward recursion, and returns the a posteriori LLRs of the three
information bits of every symbol, one symbol per lane per cycle. The lane
is a hardened partition (`siso_lane`, placed eight times), and the top
level (`siso_cluster`) holds the spine: the south-edge ports, the
configuration parser, noise scaling, bus stations and output clipping.

<img src="runs/siso_cluster_H_route.png" height="420"> <img src="runs/siso_lane_r10_route.png" height="210">

The pictures show the routed top of run H with its ECO, whose routed
database is byte for byte that of the release 1.1 build, with the eight
partitions outlined in black and their SRAMs in magenta, and the routed
lane, whose layout is that of runs r10 and r11 and of the release build
(`make pictures`).

**Release 1.1 (commit dd803bc) is the signed-off release.** `make
signoff` ran from an empty build folder in a clean clone of commit
98a51c9 at 8 threads and passed every step in 4 h 48 min, and `signoff
run --release` then gave SIGNOFF PASS at both levels on that build at
dd803bc, which differs from 98a51c9 only in run records, the recorded
sign-off figures and the pending list, now empty (runs, Clean rebuilds
and release runs of each version, section 6). Release 1.0 (commit
2d84c38) came before it.

## Speed grade g12

A second speed grade, g12, runs the cluster at 1.2 GHz (833 ps at SS) as
a drop-in for siso_cluster 1.x, with the same function and latency at
every port, outlines, pins and bump plan. The 1.0 GHz grade, g10, stays
as released in 1.1. One make variable selects the grade (`make
GRADE=g12 ...`, default `g10`), and each grade has its own build folder,
designs, sign-off configurations, constraints and flow settings
(`doc/speed_grade.rst`, section 6). **Grade g12 is not signed off yet.**
Its lane gives SIGNOFF PASS at 0.833 ns (run g5); its top has not yet
been taken through layout and sign-off on the lane g12 views. The 1.0
grade has been rebuilt from an empty build folder under this tree's make
rules, and every step of its `make signoff` passed (build 1.1r below).
The table below gives what has run.

Open items of grade g12, each with its figure and cause:

- Top g12 sign-off: not run. Run g5's top layout (one `make GRADE=g12
  signoff` at 8 threads from an empty build folder, clean clone of
  commit bfb33cb with the lane configuration of ed6ff71) reached
  -4.3 ps setup and +25.0 ps hold in the flow's constraints at global
  route (hold with its 25 ps margin), and was in detailed routing when
  this was written; its ECO, sign-off, flat timing, views check and
  hand-off have not run.
- Release 1.2 runs (`signoff run --release` at both g12 levels, DRC
  with two further seeds): not run, since the top is not signed off.
- Grade g10 under this tree's make rules: the 1.1 release build was
  lost with its machine. Build 1.1r lays the release layouts again from
  an empty build folder at 8 threads and runs `make signoff` at commit
  905663a: every step passed, both levels SIGNOFF PASS with the lock
  check passing, and both sign-off runs give the figures recorded for
  release 1.1 (runs, Flat timing of the release layouts with every
  loaded net annotated). The check that the 1.1 build reruns no layout
  stage (`make -n` in a copy of that build) was made once, before the
  first g12 change (`doc/speed_grade.rst`), and cannot be repeated
  without that build. `signoff run --release` was not run on build 1.1r.
- One make invocation that lays both levels from an empty build folder
  (`make lane-final lane-views top-final top-eco`) reads the lane's GDS
  name in `flow/siso_cluster.mk` before the lane exists, so its top GDS
  leaves the lane cell empty; the next invocation finds the final stamp
  changed and lays the top's final stage and ECO again. `make signoff`
  lays each level in an invocation of its own and does not meet this.
  The rule is unchanged.
- The lane sign-off runs in the clean clones find no locked limits
  beside them, so their lock check is N/A there; `signoff lock` in the
  project passes on its own.
- CI time: 24 min at 8 threads, 19 of 19 steps passed (`.ci/run` with
  an empty HOME in a clean clone of commit 59d1cc9, where `signoff lock`
  finds no locked files beside it and is N/A), against the 20-minute
  aim. At 4 threads (run ci6, commit bfb33cb) it took 59 min with 15 of
  19 steps passing: the g12 lane's early run failed on the sign-off
  configuration's constraints (fixed in ed6ff71), and the g12 lane's
  clock tree step crashed (signal 11 in OpenSTA's path-end property
  lookup, `sta::Properties::getProperty`) in the grade's post-tree
  script (`flow/scripts/lane_post_cts_g12.tcl`), with hold at -72.2 ps
  before repair, which stopped the lane views and so the top's synthesis
  and early run. At 8 threads that step passed in run g5 and in the
  24-minute run. The script's property reads of path ends are still to
  be guarded and the crash at 4 threads reproduced; not done yet.

| Figure | g10 (release 1.1) | g12 | g12 run, commit |
|---|---|---|---|
| Period, mode func | 1000 ps | 833 ps | |
| Release 1.1 layouts timed at 833 ps | | lane -155.1 ps (467 of 3,597 endpoints), top -144.0 ps (131 of 4,565) | STA at 833 ps, 827331a |
| ACS loop, worst path, SS | +23.8 ps as laid out | -143.2 ps as laid out, +162.8 ps with its cells in SLVT | STA at 833 ps, 827331a |
| Lane sign-off at 833 ps | SIGNOFF PASS (1000 ps) | SIGNOFF PASS, 27 checks (lock N/A in the clone) | run g5 so, bfb33cb with ed6ff71's lane configuration |
| Lane setup at SS, hold at FF, extracted | +11.9 ps, +12.1 ps | +10.8 ps, +7.9 ps | run g5 so |
| Lane power (signoff's power corner), cells after synthesis | see Targets and results | 60.9 mW, 19,340 cells | run g5 so |
| Top at global route, flow's constraints | | setup -4.3 ps, hold +25.0 ps (25 ps margin) | run g5 top layout, bfb33cb |
| Lane grid drop at 1.2 times 1.1's power | 0.75% VDD, 0.68% VSS (1.1 grid) | 0.41% VDD, 0.50% VSS (g12 grid) | grid study, a99be68 |

## Targets and results

Each figure names the run that made it and the commit it ran on. Runs
are recorded in `runs/`, and "so" marks a run of the `signoff` command.
"1.1 build" is the release build: one `make signoff` from an empty
build folder at commit 98a51c9, at 8 threads. "1.1r build" lays the
same layouts again from an empty build folder on a new machine and runs
`make signoff` at commit 905663a, at 8 threads (runs, Flat timing of
the release layouts with every loaded net annotated); its sign-off
figures equal those recorded for the 1.1 build. Its lane repeats run r11
(the same views, byte for byte) and its top repeats run H with its ECO
(the same routed database, byte for byte). The sign-off figures of both
levels are recorded in `runs/signoff.csv`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release run SIGNOFF PASS | 1.1 build so, 98a51c9; release run at dd803bc |
| Lane setup at SS and hold at FF, extracted, both modes | 0 ps | +11.9 ps, +12.1 ps | 1.1 build so, 98a51c9 |
| Lane static IR drop | at most 0.8% | 0.70% VDD, 0.60% VSS, fed where the top's straps land | 1.1r build so, 905663a |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS | 1.1 build so, 98a51c9; release run at dd803bc |
| Top setup at SS and hold at FF, extracted, both modes | 0 ps | +23.0 ps, +10.3 ps | 1.1 build so, 98a51c9 |
| Top static IR drop | at most 2.2% | 0.85% VDD, 0.96% VSS | 1.1 build so, 98a51c9 |
| Top clock-pin slew at TT, port skew | slew at most 60 ps, port skew at most 50 ps | 32.5 ps, 10.3 ps (FF; 9.3 ps at SS) | 1.1 build so, 98a51c9 |
| Top DRC (ASAP7: no class beyond a stock block's), LVS, routing | none | 0 markers in the 148 windows drawn, LVS and routing pass; 0 markers in 269 of the 738 windows over three draws | 1.1 build so, 98a51c9; seeds 2 and 3 on run H's GDS (runs, Clean rebuilds and release runs of each version, section 5.2) |
| Flat timing across both levels, mode func | 0 ps | +11.9 ps setup at SS, +11.4 ps hold at FF, every register clocked, every driver of a loaded net annotated (0 without parasitics, 0 with part of them; 898 dummy loads of the clock trees without loads left out); ports counted from the spine's registers as in sign-off (566.5 ps at SS): +170.8 ps in and +259.4 ps out at SS, +24.9 and +51.0 ps hold at FF; counted from every register (580.9 ps): +149.9 and +280.3 ps, +47.7 and +28.2 ps | `make flat-timing` in the 1.1r build, 905663a (runs, Flat timing of the release layouts with every loaded net annotated) |
| Flat timing across both levels, mode shift | 0 ps | +3,323.5 ps setup at SS, +11.4 ps hold at FF, every register clocked, every driver of a loaded net annotated (0 and 0; 898 left out) | `make flat-timing-shift` in the 1.1r build, 905663a |
| Liberty views against flat timing | no port group optimistic, at most about 10 ps pessimistic | PASS at both levels: 0 of 3,804 cluster and 0 of 6,144 lane pin checks optimistic; view minus flat -9.3 to -2.1 ps at the cluster, -7.9 to -0.6 ps at the lanes (views with transition tables, port wires and a 4 ps guard) | `make views-check` in the 1.1 build, 98a51c9 (runs, Liberty views against flat port timing) |
| Stations where the bus plan puts them | every station in its box | S3, S4 and O1 of every lane beside its pins, O2 in the strip; hop table in the bus plan, section 6 | `make bus-report` on run H with its ECO and its sign-off, the same layout and figures as the 1.1 build |
| Throughput | 1 symbol per cycle per lane | 1.0 | bench workload, every so run |
| Lane size | about 24,000 cells, ceiling 48,000 | 19,340 after synthesis, 19,672 logic cells routed | 1.1 build so; `make slvt-share` |
| Spine size | about 15,000 cells, ceiling 30,000 | 17,935 after synthesis, 20,914 logic cells routed with repair and hold buffers | 1.1 build so; `make slvt-share` |
| Cluster size | about 207,000 cells | 172,655 after synthesis | 1.1 build so |
| Partition utilisation | 52% | 52.2% routed | 1.1 build so |
| SLVT share | at most 28% at each level | 0% in the lane and in the spine | `make slvt-share` in the 1.1 build |
| Spine latency | at most 5 cycles each way, equal on all lanes | 4 in and 4 out on every lane, routed netlist | `make spine-latency` in the 1.1 build |
| Scan | every register on a chain | 4 chains through lanes 0 to 7 (408, 408, 408 and 405 flops a lane) and then 518 spine flops each, 3,782, 3,782, 3,782 and 3,758 flops, flushed | `make scan-flush-top scan-flush-lane` in the 1.1r build, 905663a |
| Coverage | 90% of lines and branches | 100% and 100% | 1.1 build so |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | 1.1 build so |
| Power at 1.0 GHz, workload | | 49.8 mW a lane, 411.1 mW the cluster (estimate, typical SRAM views) | 1.1 build so |

The number of lanes stays at 8. Eight lanes give 172,655 cells after
synthesis; four would give about 87,000, so eight come nearer the
planned 207,000. Every figure that involves the SRAMs rests on their
typical-only views and is an estimate.

## Releases

A checkout of this repository carries no tags, so each release is named
by its commit.

| Release | Commit | Tag | Record |
|---|---|---|---|
| 1.0 | 2d84c38 | `v1.0` | runs, Clean rebuilds and release runs of each version, sections 1 to 4 |
| 1.1 | dd803bc (its `make signoff` ran at 98a51c9) | none made | runs, Clean rebuilds and release runs of each version, sections 5 and 6 |

**Release 1.0** (commit 2d84c38) was signed off on a clean rebuild: `make
signoff` from a clean clone of commit 562c345 at 6 threads (run C) rebuilt
both levels, and `signoff run --release` then gave SIGNOFF PASS at both
levels on that build. `make signoff` later ran again on 2d84c38 in the
same clone, kept the stages whose inputs had not changed, and passed every
step. A `make signoff` from a clean clone of 2a9d3d3 (the 1.0 commit with
its records) in an empty build folder at 8 threads passed every step and
reproduced every 1.0 figure in 4 h 51 min.

**Since 1.0** the repository has changed as follows. The RTL, the bench
and the lane's layout are unchanged.

- The Liberty views of both levels carry the derates in their check arcs,
  give each clock-to-output arc with its late and early delay, and give
  the clock tree path as the arrival range of the port registers. Their
  check arcs are tables over the clock and data pin transitions, they
  hold the wires of the port nets, which the writer drops, and they
  carry a guard of 4 ps (design review, P7 and P10). `make views-check`
  compares them with flat timing at both levels.
- The sign-off constraints of mode `shift` leave `scan_en` and `test_mode`
  free, so that every register behind a clock gate is clocked in that
  mode (design review, P6).
- The bus plan places the stations. The top's placement holds each
  lane's pair, lane and clip stations beside its pins and the outbound
  pair station in the south strip, and global routing keeps the long hops
  off M3 over the spine.
- The top ECO also gives each RVT logic cell on a path within 20 ps of
  setup its LVT twin, whose layout differs only in the threshold layer.
- Stages rerun only when the content of their inputs changes, and flat
  timing counts the port budgets from the spine's registers, as the
  top's sign-off does, and fails on any register without a clock.
- The views are checked against flat timing (`make views-check`), which
  `make handoff` and `make signoff` run, and are written again only when
  the content of their inputs changes.
- The top ECO routes the whole top again from its global routes once its
  buffers are in, as the flow's routing stage does. Routing only the
  touched nets on top of the flow's wires stopped in run H with pins
  that had lost their access points (DRT-1231) on nets the ECO had not
  touched (runs, Top run H, sections 2 and 3).
- The top is laid out on the corrected lane views. Against release 1.0
  (run F), setup at SS is +23.0 ps (+24.9 ps) and hold at FF +10.3 ps
  (+15.2 ps). The worst hold path runs between two spine registers of
  lane 2 (scaler to pair station), where the views' guard does not act;
  the cause of its margin is given under open items.

**Release 1.1** (commit dd803bc) was signed off on a clean rebuild:
`make signoff` from an empty build folder in a clean clone of commit
98a51c9 at 8 threads passed every step in 4 h 48 min, and `signoff run
--release` gave SIGNOFF PASS at both levels on that build at dd803bc.
The figures above come from that build.

## Using it

The project needs the `signoff` command (the project's sign-off, on
PATH), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, OpenROAD and
Python 3. `build/` holds every generated file and may be a link to a
cache folder.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff lock`, the model's self-tests, the function checks of
both levels (`signoff run --only lock,design,bench`, with coverage and
mutants at the top), the four-state reset run, the lane flow through
placement with its floorplan check, the top synthesis, and
`signoff run --early` at both levels, first for grade g10 and then the
bench, lane placement, views, top synthesis and early checks of grade
g12. It ends with a line `ci: N passed, M failed`.

Every flow target takes `GRADE=g10` (the default) or `GRADE=g12`. Grade
g10 builds in `build/`, as release 1.1 did, and grade g12 in `build/g12/`;
the sign-off runs write `build/signoff/NAME/` for each level of each
grade (`siso_lane`, `siso_cluster`, `siso_lane_g12`, `siso_cluster_g12`).

Other targets:

| Target | What it does |
|---|---|
| `make model` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make model-check` | runs the model's self-tests |
| `make fourstate` | four-state Icarus run from all-X registers through several resets |
| `make lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts`, `lane-route`, `lane-final` | lane flow stages, to `6_final.odb` and GDS |
| `make lane-views` | the lane's LEF and its Liberty at each corner, one session a corner |
| `make lane-check` | lane floorplan and scan targets on the placed database |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top flow stages |
| `make top-eco` | the top's scripted ECO on its routed database |
| `make top-check` | top floorplan targets on the placed database |
| `make checks` | scan flush, SLVT share, partition outlines and spine latency |
| `make checks-bad` | each own check on a damaged input, where it must fail |
| `make flat-timing`, `make flat-timing-shift` | flat timing across both levels at SS and FF, modes func and shift |
| `make flat-timing-bad`, `flat-timing-bad-spine`, `flat-timing-bad-sdc`, `flat-timing-bad-clocks`, `flat-timing-bad-annotation` | flat timing on a damaged input, where it must fail: a lane SPEF that does not exist, a clock that reaches no spine register, an SDC that stores its port reference under another name, test mode held high in shift, and lane 3 read with a SPEF from which one loaded net is gone |
| `make top-views`, `make handoff` | the cluster's LEF and Liberty at each corner, and GDS, LEF, Liberty, netlist, SPEF of each corner and SDC of each mode and corner, of both levels, in `build/handoff/`, then the views check |
| `make pictures` | the routed top and lane as PNG in `build/pictures/` |
| `signoff run signoff/siso_lane.toml`, then `signoff/siso_cluster.toml` | the sign-off of each level |
| `make views-check`, `make views-check-bad` | the Liberty views of both levels against flat timing, every port group, setup and hold, at SS, TT and FF, modes func and shift; and the same check on the views as the writer left them, where it must fail |
| `make bus-report BUS_RUN=NAME` | the bus plan's tables of stations, hops and layers in `doc/generated/`, from the routed top and its sign-off run |
| `make signoff` | both levels from the checkout to GDS with the top ECO, both sign-off runs, every own check, flat timing in both modes, the hand-off views and the views check, at a fixed thread count (`SIGNOFF_CORES`, 8), with one verdict line each in `build/signoff_logs/verdicts.txt`; from an empty build folder it took 4 h 48 min at 8 threads on commit 98a51c9 (release 1.1), and 4 h 51 min on 2a9d3d3 (release 1.0) |

Stages rerun only when the content of their inputs changes. A stage's
stamp hashes the level's settings and constraints, the stage's own
scripts and the results of the stage before it, and the stage calls the
flow's `do-` targets, which compare no file dates. A stage that reruns
with the same results therefore leaves the later stages alone. `make -n`
lists the stages whose inputs changed and every stage after them, and
`make -t` with a stage target takes the present build as current without
running anything.

The generated files in `doc/generated/` come from `flow/scripts/pin_table.py`,
`bus_report.py` and `boundary_table.py` on the final databases and the
flat timing run. In this version the pin and bus tables come from run
H's ECO database and sign-off, whose database is the release build's,
and the boundary tables from the release build's flat timing.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | specification: code, arithmetic, schedule, spine, floorplan and clocking |
| `doc/interface.rst` | ports, registers, latency and ordering at both levels |
| `doc/design_review.rst` | faults found in the plan, their fixes and covering runs |
| `doc/verification.rst` | model, bench runs, own checks and what is not verified |
| `doc/bus_plan.rst` | buses, stations, routed layers and latency of every lane |
| `doc/budgets.rst` | cluster and partition port budgets, and the margins of every lane |
| `doc/integration.rst` | integration notes for the chip: pins, clock, reset, power, views, scan |
| `runs/runs.rst` | table of implementation runs, with a record of each |

## RTL freeze

The RTL is frozen, with the partition outline (77.76 x 86.40 um), the
spine width (20.304 um) and the die (177.984 x 400.68 um), which the
specification derives in section 7. One change followed the freeze, for
a failing test: the top's gate-level runs start the lanes from random
states, and the lane's assertions fired before reset had acted, so a
code that reset loads now arms them (commit 2fba4f1). It changes no
logic that synthesis keeps.

## Names

The lanes are instances `g_lane[0].u_lane` to `g_lane[7].u_lane` of a
generate loop over `LANES`, so that the parameter can still be set to 4.
They are the partitions called `u_lane0` to `u_lane7` elsewhere.

## Open items

- The top ECO does not limit detailed routing to the nets it touches.
  OpenROAD's `detailed_route` takes no net list and no region, so every
  iteration visits the whole die (run G's first ECO: 49 min 35 s for
  four nets), and routing only the touched nets on the flow's wires lost
  pin access on untouched nets in run H. The ECO therefore routes the
  whole top from its global routes, which took 45 min 28 s in run H.
- The Liberty views pass `make views-check` with a guard of 4 ps, which
  covers what the abstraction leaves out (the input pin as one lumped
  capacitance, tables read between their points): without it the lane's
  views were up to 3.6 ps optimistic. The guard rests on two top layouts
  (runs G and H, with lane r11), and the views check judges each new one
  (runs, Liberty views against flat port timing, section 3.4).
- A second `make signoff` in the release build folder, at 98a51c9,
  reran no layout stage: its lane-layout and top-layout steps ended in
  under a minute, with the views kept and every database untouched
  (runs, Clean rebuilds and release runs of each version, section 6.3).
  The whole second run passed every step in 64 min, its sign-off runs,
  checks, hand-off and views check included.
- The sign-off's DRC deck judges a sample of 10 um windows: 60 of the
  lane's 72 in seven draws, and 269 of the top's 738 in three; 469 of
  the top's windows have not been judged in any draw (runs, Clean
  rebuilds and release runs of each version, section 5.2).
- The worst hold path of the top (+10.3 ps at FF, lane 2's scaler to its
  pair station) is not release 1.0's worst path, and no 1.0 database
  remains, so the 4.9 ps compare two paths. Against run G the same path
  lost 17.1 ps, 8.3 ps of it on one 55 um M3 net that lost a coupling
  neighbour in H's routing (runs, Top hold study).

- Own checks leave out: timing in the spine-latency simulation (cycle
  counts only); in the bus report, scan and test nets shared by lanes are
  counted in each lane, a hop's wire length includes the whole of every
  net it shares with another hop, and hold buffers are told by their
  names; the layout picture tells supply from signal wires by shape.
- The top's interim lane views (`make top-lane-views`, used by CI before
  a lane is routed) are written without the corrections of the final
  views.
- Every figure that involves the SRAMs rests on their typical-only views
  and is an estimate. No check has been run on two clusters placed edge
  to edge.
