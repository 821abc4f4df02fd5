# Finke-SISO demapper cluster

Finke-SISO is an eight-lane soft demapper for trellis-coded 16QAM in
ASAP7 at 1.0 GHz. Each lane decodes one continuous trellis of an 8-state,
rate-3/4 code over set-partitioned 16QAM with a windowed max-log
forward-backward recursion, and returns the a posteriori LLRs of the three
information bits of every symbol, one symbol per lane per cycle. The lane
is a hardened partition (`siso_lane`, placed eight times), and the top
level (`siso_cluster`) holds the spine: the south-edge ports, the
configuration parser, noise scaling, bus stations and output clipping.

<img src="runs/siso_cluster_G_route.png" height="420"> <img src="runs/siso_lane_r10_route.png" height="210">

The pictures show the routed top of run G with its ECO, with the eight
partitions outlined in black and their SRAMs in magenta, and the routed
lane of run r11, whose layout is that of run r10 (`make pictures`).

**Release 1.0 (commit 2d84c38) is the signed-off release.** The work
for release 1.1 gives SIGNOFF PASS at the lane (run r11) and at the top
(run G with its second ECO, in a full sign-off run after the synthesized
netlist was restored to the build), and every own check passes on those
layouts. The views check passes with the views of commit 79e912a, which
were written from those layouts after them. Release 1.1 has not been
made: its release run from an empty build folder has not been run
(releases and open items below).

## Targets and results

Each figure names the run that made it and the commit it ran on. Runs
are recorded in `runs/`, and "so" marks a run of the `signoff` command.
Lane run r11 was laid out and its views written at commit 0e21642 (its
sources are unchanged since 341d4e0, and its layout repeats run r10's),
and signed off at 36c0ed9. Top run G was laid out at 0e21642, its
second ECO ran at 66b642a, and its full sign-off run at 32edcfd. Every run used 8 threads. The sign-off figures
of both levels are recorded in `runs/signoff.csv`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane r11 so, 36c0ed9 |
| Lane setup at SS and hold at FF, extracted, both modes | 0 ps | +11.9 ps, +12.1 ps | lane r11 so, 36c0ed9 |
| Lane static IR drop | at most 0.8% | 0.64% VDD, 0.57% VSS | lane r11 so, 36c0ed9 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in a full run after the synthesized netlist was restored to the build (runs, Top run G, section 3) | run G ECO 2 so, 66b642a |
| Top setup at SS and hold at FF, extracted, both modes | 0 ps | +31.5 ps, +14.7 ps | run G ECO 2 so, 66b642a |
| Top static IR drop | at most 2.2% | 0.85% VDD, 0.96% VSS | run G ECO 2 so, 66b642a |
| Top clock-pin slew at TT, port skew | slew at most 60 ps, port skew at most 50 ps | 29.3 ps, 15.2 ps | run G ECO 2 so, 66b642a |
| Top DRC (ASAP7: no class beyond a stock block's), LVS, routing | none | 0 markers in the 148 windows drawn, LVS and routing pass | run G ECO 2 so, 66b642a |
| Flat timing across both levels, mode func | 0 ps | +11.9 ps setup at SS, +12.1 ps hold at FF, every register clocked; ports counted from the spine's registers as in sign-off (565.8 ps at SS): +110.6 ps in and +256.4 ps out at SS, +26.1 and +52.4 ps hold at FF; counted from every register (578.0 ps): +92.4 and +274.6 ps, +46.8 and +31.7 ps | `make flat-timing` on run G ECO 2 and lane r11, 66b642a |
| Flat timing across both levels, mode shift | 0 ps | +3,287.0 ps setup at SS, +12.1 ps hold at FF, every register clocked | `make flat-timing-shift` on run G ECO 2 and lane r11, 66b642a |
| Liberty views against flat timing | no port group optimistic, at most about 10 ps pessimistic | PASS at both levels: 0 of 3,804 cluster and 0 of 6,144 lane pin checks optimistic; view minus flat -9.4 to -2.1 ps at the cluster, -8.1 to -0.4 ps at the lanes (views with transition tables, port wires and a 4 ps guard) | `make views-check` on views written at 79e912a from run G ECO 2 and lane r11 (runs, Liberty views against flat port timing) |
| Stations where the bus plan puts them | every station in its box | S3, S4 and O1 of every lane beside its pins, O2 in the strip; hop table in the bus plan, section 6 | `make bus-report` on run G ECO 2 |
| Throughput | 1 symbol per cycle per lane | 1.0 | bench workload, every so run |
| Lane size | about 24,000 cells, ceiling 48,000 | 19,340 after synthesis | lane r11 so |
| Spine size | about 15,000 cells, ceiling 30,000 | 17,935 after synthesis, 24,342 placed with repair and hold buffers | run G so |
| Cluster size | about 207,000 cells | 172,655 after synthesis | lane r11 so, run G so |
| Partition utilisation | 52% | 52.2% routed | lane r11 so |
| SLVT share | at most 28% at each level | 0% in the lane and in the spine | `make slvt-share` on run G and lane r11 |
| Spine latency | at most 5 cycles each way, equal on all lanes | 4 in and 4 out on every lane, routed netlist | `make spine-latency` on run G |
| Scan | every register on a chain | 4 chains through lanes 0 to 7 and then 518 spine flops each, flushed | `make scan-flush-top scan-flush-lane` on run G and lane r11 |
| Coverage | 90% of lines and branches | 100% and 100% | run G so |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | run G so |
| Power at 1.0 GHz, workload | | 49.8 mW a lane, 411 mW the cluster (estimate, typical SRAM views) | lane r11 so, run G ECO 2 so |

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
| 1.1 | not yet made | | runs, Clean rebuilds and release runs of each version, section 5 |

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

**Release 1.1** is not made yet. Its release run, one `make signoff` from
an empty build folder on the release commit followed by `signoff run
--release` at both levels, has not been run (open items). The figures above come from lane run r11 and top run
G, which were laid out from an empty build folder by separate stage
targets, each named with its commit.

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
`signoff run --early` at both levels. It ends with a line
`ci: N passed, M failed`.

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
| `make top-views`, `make handoff` | the cluster's LEF and Liberty at each corner, and GDS, LEF, Liberty, netlist, SPEF of each corner and SDC of each mode and corner, of both levels, in `build/handoff/`, then the views check |
| `make pictures` | the routed top and lane as PNG in `build/pictures/` |
| `signoff run signoff/siso_lane.toml`, then `signoff/siso_cluster.toml` | the sign-off of each level |
| `make views-check`, `make views-check-bad` | the Liberty views of both levels against flat timing, every port group, setup and hold, at SS, TT and FF, modes func and shift; and the same check on the views as the writer left them, where it must fail |
| `make bus-report BUS_RUN=NAME` | the bus plan's tables of stations, hops and layers in `doc/generated/`, from the routed top and its sign-off run |
| `make signoff` | both levels from the checkout to GDS with the top ECO, both sign-off runs, every own check, flat timing in both modes, the hand-off views and the views check, at a fixed thread count (`SIGNOFF_CORES`, 8), with one verdict line each in `build/signoff_logs/verdicts.txt`; from an empty build folder it took 4 h 51 min at 8 threads on commit 2a9d3d3 |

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
flat timing run.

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

- Release 1.1 has not been made. Its release run, one `make signoff`
  from an empty build folder on the release commit and then `signoff run
  --release` at both levels, is the next work; the figures above come
  from separate stage runs of this work (lane r11, top run G). The views
  of commit 79e912a change the lane's timing views, which every top stage
  reads, so the top of the release build is laid out afresh on them. Run
  H lays the top out on them in the build of r11 and G (runs, Top run H);
  its ECO stops on DRT-1231, a pin without access point on a net it
  had not touched. The retry of commits 9c258b1 and 9c49250 removes that
  net's wires and routes again, and in run H the next flop of the same
  clip station then lost its access point; the run was stopped with no
  routed ECO (runs, Top run H, section 2). The release run's top ECO
  will meet the same unless the cause is found first. Expect the release run to take about 5.5 hours at 8
  threads: layout stages as in run H, the views written once a level
  (about 5 minutes for the lane and 20 for the cluster), and the views
  check (about 12 minutes).
- The top ECO does not limit detailed routing to the nets it touches.
  OpenROAD's `detailed_route` takes no net list and no region, so every
  iteration visits the whole die (run G's first ECO: 49 min 35 s for
  four nets), and routing only the touched nets on the flow's wires lost
  pin access on untouched nets in run H. The ECO therefore routes the
  whole top from its global routes, which took 45 min 28 s in run H.
- The Liberty views pass `make views-check` with a guard of 4 ps, which
  covers what the abstraction leaves out (the input pin as one lumped
  capacitance, tables read between their points): without it the lane's
  views were up to 3.6 ps optimistic. The guard rests on one pair of
  layouts (run G, lane r11), and the views check judges each new one
  (runs, Liberty views against flat port timing, section 3.4).
- A second `make signoff` in a built folder has not been timed. Rerunning
  `make lane-final lane-views top-final top-eco` on the build of lane r11
  and run G rewrote the lane's views and ran no layout stage
  (runs, Clean rebuilds and release runs of each version, section 5).
- `make checks` without database arguments takes each level's newest
  stage database by file date. After a stage has rerun with the same
  results, its database is newer than the later ones, and the checks
  then read it in place of the final one. `make signoff` names the final
  databases and is not affected.
- The ECO's `6_final.sdc` is copied from its `6_1_fill.sdc` by a make
  rule that compares dates, and the ECO writes `6_1_fill.sdc` as a copy
  that keeps the date of the flow's `6_final.sdc`. A build whose files
  were restored with older dates could keep a stale copy, which `make
  top-views` reads. The sign-off reads the committed constraints, not
  this copy. Found after the release run had started, in run H's build,
  where the copy held run G's constraints until `make top-views` renewed
  it; an empty build folder is not affected.
- The sign-off's DRC deck judges a sample of 10 um windows: 60 of the
  lane's 72 in seven draws, and 148 of the top's 738 in one
  (runs, Clean rebuilds and release runs of each version, section 5).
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
