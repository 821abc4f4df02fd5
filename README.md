# Finke-SISO demapper cluster

Finke-SISO is an eight-lane soft demapper for trellis-coded 16QAM in
ASAP7 at 1.0 GHz. Each lane decodes one continuous trellis of an 8-state,
rate-3/4 code over set-partitioned 16QAM with a windowed max-log
forward-backward recursion, and returns the a posteriori LLRs of the three
information bits of every symbol, one symbol per lane per cycle. The lane
is a hardened partition (`siso_lane`, placed eight times), and the top
level (`siso_cluster`) holds the spine: the south-edge ports, the
configuration parser, noise scaling, bus stations and output clipping.

<img src="runs/siso_cluster_t1_place.png" height="260"> <img src="runs/siso_lane_r9_route.png" height="260">

The pictures show the placed top (run t1) and the routed lane (run r9).

**The cluster is not signed off.** The lane partition gives SIGNOFF PASS
(run r9, commit df54e6e). The top level has not passed a whole `signoff`
run yet; its open items are listed below and in `signoff/pending`.

## Targets and results

Each figure names the run that made it and the commit it ran on. Runs
are recorded in `runs/`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Lane clock at SS, placed, with scan, gates, 5% OCV, 30 ps uncertainty | slack at least -50 ps | 0.0 ps | lane r7, f640ed3 |
| Lane sign-off, setup at SS and hold at FF, extracted, both modes | 0 ps | +14.8 ps, +12.3 ps | lane r9 sign-off, df54e6e |
| Lane static IR drop | at most 0.8% | 0.63% VDD, 0.59% VSS | lane r9 sign-off, df54e6e |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS | lane r9 sign-off, df54e6e |
| Top clock at SS, placed, ideal clocks | 0 ps | +39.1 ps | top t1, f640ed3 |
| Throughput | 1 symbol per cycle per lane | 1.0 | `signoff --only bench`, 52a8dab |
| Lane size | about 24,000 cells, ceiling 48,000 | 19,439 cells after synthesis | lane r6 |
| Spine size | about 15,000 cells, ceiling 30,000 | 17,935 cells after synthesis | top t1 |
| Cluster size | about 207,000 cells | 173,447 cells with LANES = 8 | lane r6, top t1 |
| Partition utilisation | 52% | 52.4% routed | lane r9 |
| SLVT share | at most 28% at each level | 0% in the lane and in the spine | `make slvt-share`, lane r8 and top placement |
| Spine latency | at most 5 cycles each way, equal on all lanes | 4 in and 4 out on every lane, by simulation of the synthesized top | `make spine-latency`, top synthesis of run t2 |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage,mutants`, 52a8dab |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | same run |
| Top static IR drop | at most 2.2% | not run | |
| Top sign-off | SIGNOFF PASS | not run whole | |

The number of lanes stays at 8. Eight lanes give 173,447 cells after
synthesis and four would give about 87,000, so eight come nearer the
planned 207,000.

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
| `make lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts` | lane flow stages |
| `make lane-check` | lane floorplan and scan targets on the placed database |
| `make top-lane-views`, `top-synth`, `top-floorplan`, `top-place` | top flow stages |
| `make top-check` | top floorplan targets on the placed database |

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

The RTL is frozen at the state that the lane's signed-off run r9 was
built from (commit 976304e). The partition outline (77.76 x 86.40 um),
the spine width (20.304 um) and the die (177.984 x 400.68 um) are fixed
with it and derived in the specification, section 7. A later RTL change
needs a reason from a report, a review or a failing test.

## Names

The lanes are instances `g_lane[0].u_lane` to `g_lane[7].u_lane` of a
generate loop over `LANES`, so that the parameter can still be set to 4.
They are the partitions called `u_lane0` to `u_lane7` elsewhere.

## Open items

- The top level's clock tree, routing and whole `signoff` run.
- Flat timing across both levels, the per-partition budgets rebudgeted
  from it, and the bus plan confirmed by netlist simulation.
- Static IR drop at both levels.
