# altamura-ep

altamura-ep is the emulation processor tile of a hardware emulator's processor ASIC, in ASAP7 at
800 MHz. A compiler levelizes the user's netlist into steps of LUT4 evaluations. Four evaluation
clusters (`ep_cluster`, one hardened partition placed four times) each run one step per clock,
16 LUT4s a step, against a schedule held in SRAM, and the exchange partition (`ep_exchange`)
moves result bits between the clusters and to the neighbouring tiles. The top (`ep_tile`) holds
the AHB-Lite slave that loads every memory, the emulated-cycle controller, the exchange port
registers and the trace ring's two flop stages. The tile holds 59 SRAMs.

![placed tile](runs/p2-tile-place.png)

The routed exchange (run r1) is in runs/r1-exchange-route.png.

The placed tile (run p2): clusters 0 and 1 north of the exchange band, clusters 2 and 3 south of
it (mirrored), the hub west of the band, ring stage 1 and stage 2 in the north and south strips.

## Targets and results

Revision A has been routed to GDS at the partition level. The cluster and the exchange are routed,
repaired by ECO on their extracted parasitics, filled and streamed, and each has had one whole
`signoff run`; the tile is not routed yet, so no level is signed off. Figures of the routed
partitions come from the layout built at commit 7bdd414 (runs r1, signoff runs under
`build/signoff/<level>`); placement figures of the tile from commit 2439307 (run p2). SRAM timing
rests on typical-only views, so every slack is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| lanes per cluster | 12 to 24 | 16, the count the throughput needs | p1 |
| throughput | 64 LUT4 evaluations a clock (51 G/s) | 64.0 a clock | bench, commit 7bdd414 |
| eval clock, setup | 1.25 ns at SS, 5% OCV, 38 ps uncertainty | routed: cluster +0.3 ps, exchange +16.0 ps (flow extraction); sign-off setup passes on both | r1 |
| hold | checked at FF | cluster -0.9 ps at 3 endpoints, exchange -3.5 ps at 1 (sign-off), listed as pending | r1 |
| utilization | cluster 46%, exchange 44% (within 2 points) | routed: 46.33%, 44.73% (own check) | r1 |
| SLVT share | at most 28% at every level | routed: cluster 13.45%, exchange 0.41%; tile 3.7% placed | r1, p2 |
| outline, channels, south strip | 1.2 x width, at most 12 um, at least 20 um | 414.2 x 496.3 um, 11.8 to 12.0 um, 20.26 um | p2 |
| mutants | 26 of 30 and 14 of 20 | tile bench: 27 of 30 and 19 of 20 (CI); own draws: cluster 23 and 13, exchange 25 of 30 | commit 7bdd414, r1 |
| coverage | 90% of lines and branches | 98.7% and 98.0%, in CI | commit 7bdd414 |
| skew, insertion | at most 100 ps, 595 ps | cluster tree 300 ps mean insertion; cluster port registers up to 95 ps from the mean (pending); flat not measured | r1 |
| static IR drop | 3% per rail | sign-off ir passes on both partitions; summed check not run (tile not routed) | r1 |
| DRC, LVS | clean | both partitions pass drc, lvs and routing | r1 |

## Status

Closed: RTL freeze at commit 7bdd414 (the RTL itself is unchanged since 53f15db; every later RTL
change needs a reason from a report, a review or a failing test), bench and mutants in CI, coverage in CI, both partitions routed to GDS with their
abstracts, own checks of scan shift, reset X, utilization, SLVT, channels, ring stages, summed
IR and flat timing and clock written and seen to fail on their fault cases.

Open (signoff/pending lists each miss with its figure):
- exchange: 165 slew misses after routing (worst 548 ps), one hold miss of 3.5 ps, its own
  mutant draw at 25 of 30; cluster: hold -0.9 ps at three endpoints, port-register skew up to
  95 ps; the ECO stage now repairs slew and keeps 10 ps of hold, and has not been rerun;
- both partitions' own mutant draws are below the bar (cluster 23 of 30 and 13 of 20, exchange 25 of 30);
- the tile: clock lines, CUGR global route and ECO written and tried on trial views (run t1), not
  yet routed; flat timing, flat clock, channels, ring and summed IR checks not yet run on finals;
- derived outlines: cells plus macros give 33,654 um2 for 46% in the cluster and 30,132 um2 for
  44% in the exchange, against cores of 33,413 and 29,644 um2 (kept, within 2 points);
- revision B.

The landing check `make ci` passed in 31 minutes at commit 7bdd414 on a loaded machine.

## Using it

The project needs the `signoff` command (the sign-off tool installed on this machine), OpenROAD,
Yosys, Verilator, KLayout, Python 3 and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform; ImageMagick scales the layout pictures. `build/` is a scratch folder (a link to a
cache folder on a workstation, never committed). The test command is `make ci`, which
`.ci/run` calls.

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): model self-test, bench, mutants, the cluster through placement with its checks, synthesis and the early constraint check of every level, the floorplan check and its fault cases |
| `make gds-ep_cluster`, `make gds-ep_exchange`, `make gds-ep_tile` | one level to GDS; each stage reruns only when its inputs' content changed |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in build/handoff |
| `make signoff` | every level rebuilt, signed off, then the project's own checks |
| `signoff run signoff/ep_tile.toml` | the sign-off of a level (also `ep_cluster`, `ep_exchange`) |

The specification is in `doc/interface.rst` (ports, registers, behaviour) and `doc/plan.rst`
(partitions, floorplan, clocking, budgets); the review of the plan is `doc/design_review.rst`.
Runs are recorded in `runs/`.
