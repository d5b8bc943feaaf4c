# altamura-ep

altamura-ep is the emulation processor tile of a hardware emulator's processor ASIC, in ASAP7 at
800 MHz. A compiler levelizes the user's netlist into steps of LUT4 evaluations. Four evaluation
clusters (`ep_cluster`, one hardened partition placed four times) each run one step per clock,
16 LUT4s a step, against a schedule held in SRAM, and the exchange partition (`ep_exchange`)
moves result bits between the clusters and to the neighbouring tiles. The top (`ep_tile`) holds
the AHB-Lite slave that loads every memory, the emulated-cycle controller, the exchange port
registers and the trace ring's two flop stages. The tile holds 59 SRAMs.

![placed tile](runs/p2-tile-place.png)

The routed cluster (run r3) is in runs/r3-cluster-route.png and the routed exchange (run r1) in
runs/r1-exchange-route.png.

The placed tile (run p2): clusters 0 and 1 north of the exchange band, clusters 2 and 3 south of
it (mirrored), the hub west of the band, ring stage 1 and stage 2 in the north and south strips.

## Targets and results

Revision A has been routed to GDS at the partition level and judged twice by a whole
`signoff run`; neither partition is signed off yet. The tile is detailed-routed without
violations, and its ECO, final database, GDS and sign-off are still to come. Figures
of the partitions come from the layout built at commit 8570e7e (run r3, sign-off runs under
`build/signoff/<level>`); the tile's clock and global-route figures from the same commit (run
r3), its placement outline from commit 2439307 (run p2). Commit ebdf861 changed only the tile's
branch of the ECO script, but a rebuild reruns the partitions' ECO too, since the script's
content counts. SRAM timing rests on typical-only
views, so every slack is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| lanes per cluster | 12 to 24 | 16, the count the throughput needs | p1 |
| throughput | 64 LUT4 evaluations a clock (51 G/s) | 64.0 a clock | bench, commit 8570e7e |
| eval clock, setup | 1.25 ns at SS, 5% OCV, 38 ps uncertainty | sign-off: exchange +10.1 ps, cluster -1.5 ps at one endpoint (pending); tile +135.4 ps at global route | r3 |
| hold | checked at FF | sign-off: exchange +1.1 ps, cluster +3.9 ps; tile +3.7 ps at global route | r3 |
| slew | 320 ps | exchange 30 pins over (worst 351 ps), cluster 44 over (worst 426 ps), both pending | r3 |
| utilization | cluster 46%, exchange 44% (within 2 points) | routed: 46.36%, 44.79% (own check) | r3 |
| SLVT share | at most 28% at every level | routed: cluster 13.42%, exchange 0.41%; tile 3.7% placed | r3, p2 |
| outline, channels, south strip | 1.2 x width, at most 12 um, at least 20 um | 414.2 x 496.3 um, 11.8 to 12.0 um, 20.26 um | p2 |
| mutants | 26 of 30 and 14 of 20 | tile bench 27 and 19 (CI, commit 8570e7e); own draws at sign-off: cluster 26 and 14, exchange 29 and 18 | r3 |
| coverage | 90% of lines and branches | 98.7% and 98.0%, in CI | commit 8570e7e |
| skew, insertion | at most 100 ps, 595 ps | cluster port registers up to 96 ps from the mean (pending); tile groups balanced to 548 to 565 ps at SS; flat not measured | r3 |
| static IR drop | 3% per rail | sign-off ir passes on both partitions; summed check not run (the tile has no final database yet) | r3 |
| DRC, LVS | clean | both partitions pass drc, lvs and routing | r3 |

## Status

Closed: RTL freeze at commit 7bdd414 (the RTL itself is unchanged since 53f15db; every later RTL
change needs a reason from a report, a review or a failing test), bench, mutants and coverage in
CI, both partitions routed to GDS with their abstracts and judged by a whole sign-off, their
hold and their own mutant draws, own checks of scan shift, reset X, utilization, SLVT,
channels, ring stages, summed IR and flat timing and clock written and seen to fail on their
fault cases. On the r3 finals the utilization, SLVT and scan-shift checks of both partitions
pass (chains of 661 and 662 stages in the cluster, 123 and 124 in the exchange).

Open (signoff/pending lists each sign-off miss with its figure and cause):
- exchange: 30 slew misses (worst 351 ps); cluster: 44 slew misses (worst 426 ps) behind the
  ECO's hold buffers, one setup miss of 1.5 ps, port-register skew up to 96 ps. The skew comes
  from memory feed buffers on a register branch net and needs a new cluster tree; moving them
  on the routed database was tried and taken back (run r2);
- the tile: its ECO failed in a full CUGR reroute (206 nets overflowed) and now reroutes only
  the changed nets; the ECO, final database, GDS and whole sign-off are still to run, then the
  flat timing, flat clock, channels, ring and summed IR checks and the hand-off views. Its groups
  meet at about 560 ps, so the cluster's latest registers come near 620 ps, over the flat
  insertion limit of 595 ps (an estimate, run r3);
- derived outlines: cells plus macros give 33,654 um2 for 46% in the cluster and 30,132 um2 for
  44% in the exchange, against cores of 33,413 and 29,644 um2 (kept, within 2 points);
- revision B.

The landing check `make ci` passed in 37 minutes at commit ebdf861, at lowered priority beside
the tile's ECO route.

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
