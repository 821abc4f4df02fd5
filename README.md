# Finke-SISO demapper cluster

Finke-SISO is an eight-lane soft demapper for trellis-coded 16QAM in
ASAP7 at 1.0 GHz. Each lane decodes one continuous trellis of an 8-state,
rate-3/4 code over set-partitioned 16QAM with a windowed max-log
forward-backward recursion, and returns the a posteriori LLRs of the three
information bits of every symbol, one symbol per lane per cycle. The lane
is a hardened partition (`siso_lane`, placed eight times), and the top
level (`siso_cluster`) holds the spine: the south-edge ports, the
configuration parser, noise scaling, bus stations and output clipping.

<img src="runs/siso_cluster_tA_place.png" height="260"> <img src="runs/siso_lane_r9_route.png" height="260">

The pictures show the top placed with its south strip fenced (run A) and
the routed lane (run r9).

**The cluster is not signed off.** The lane partition gives SIGNOFF PASS
(run r9, commit 2fba4f1). The top level has been routed to GDS, with an
ECO for its last slew misses, but its `signoff` run still fails on static
IR drop, on the scan order at lane 0 (equivalence), and on one DRC rule.
Each open item stands in `signoff/pending` with its figure.

## Targets and results

Each figure names the run that made it and the commit it ran on. Runs
are recorded in `runs/`, and "so" marks a run of the `signoff` command.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS | lane r9 so, 2fba4f1 |
| Lane setup at SS and hold at FF, extracted, both modes | 0 ps | +14.8 ps, +12.3 ps | lane r9 so, 2fba4f1 |
| Lane placed, with scan, gates, 5% OCV, 30 ps uncertainty | at least -50 ps | 0.0 ps | lane r7, f640ed3 |
| Lane static IR drop | at most 0.8% | 0.63% VDD, 0.59% VSS | lane r9 so, 2fba4f1 |
| Top setup at SS and hold at FF, extracted | 0 ps | +28.6 ps, +14.6 ps | top E with ECO, so, 52f0de8 |
| Flat timing across both levels | 0 ps | +14.3 ps setup at SS, +0.4 ps hold at FF | `make flat-timing` on top E and lane r9 |
| Top static IR drop | at most 2.2% | 4.58% VDD, 4.57% VSS (not met) | top E with ECO, so, 52f0de8 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, equiv, rtl, ir and drc open in `signoff/pending` | top E with ECO, so, 52f0de8 |
| Throughput | 1 symbol per cycle per lane | 1.0 | bench workload, every so run |
| Lane size | about 24,000 cells, ceiling 48,000 | 19,433 cells after synthesis | lane r9 so |
| Spine size | about 15,000 cells, ceiling 30,000 | 17,935 cells after synthesis | top E with ECO, so, 52f0de8 |
| Cluster size | about 207,000 cells | 173,399 cells with LANES = 8 | lane r9, top E |
| Partition utilisation | 52% | 52.4% routed | lane r9 |
| SLVT share | at most 28% at each level | 0% in the lane and in the spine | `make slvt-share` |
| Spine latency | at most 5 cycles each way, equal on all lanes | 4 in and 4 out on every lane | `make spine-latency` |
| Scan | every register on a chain | 4 chains of up to 3,783 flops flushed at the top, 4 of up to 408 in the lane | `make scan-flush-lane scan-flush-top` |
| Coverage | 90% of lines and branches | 100% and 100% | lane r9 so |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | lane r9 so |
| Power at 1.0 GHz, workload | | 50.1 mW a lane, 412 mW the cluster (estimate, typical SRAM views) | lane r9 so, top E so |

The number of lanes stays at 8. Eight lanes give 173,399 cells after
synthesis and four would give about 87,000, so eight come nearer the
planned 207,000. Every figure that involves the SRAMs rests on their
typical-only views and is an estimate.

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
| `make flat-timing` | flat timing across both levels at SS and FF |
| `make top-views`, `make handoff` | the cluster's LEF and Liberty at each corner, and GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `signoff run signoff/siso_lane.toml`, then `signoff/siso_cluster.toml` | the sign-off of each level |

Stages rerun only when the content of their inputs changes.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | specification: code, arithmetic, schedule, spine, floorplan and clocking |
| `doc/interface.rst` | ports, registers, latency and ordering at both levels |
| `doc/design_review.rst` | faults found in the plan, their fixes and covering runs |
| `doc/verification.rst` | model, bench runs, own checks and what is not verified |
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

- Top static IR drop of 4.58% against the 2.2% share. The grid from the
  bumps down to the lanes' M5 straps needs to be redesigned.
- Top scan order: each top chain runs through the spine before the
  lanes, so lane 0's `scan_in` is driven by a spine flop where the RTL
  has the `scan_in` port, which the equivalence checks report. The chains
  are to run through the lanes first and end in the spine.
- 50 markers of DRC rule M4.W.3 at the SRAM pin edge of lane 5 at the
  top, not explained yet. The lane's own deck passes on every window.
- The routed lane was built before the assertion-arming change, so the
  lane's stage stamps no longer match its sources, and the next `make`
  of a lane or top stage rebuilds the lane and then the top from the
  committed files. The sign-off runs above read the current RTL, which
  differs from the layout's only in assertion code that synthesis
  removes.
- The per-partition budgets were rebudgeted from flat timing at the
  maximum. The input minimum of -20 ps that flat timing asks for waits
  for the next implementation of the lane.
