# altamura-ep

altamura-ep is the emulation processor tile of a hardware emulator's processor ASIC, in ASAP7 at
800 MHz. A compiler levelizes the user's netlist into steps of LUT4 evaluations. Four evaluation
clusters (`ep_cluster`, one hardened partition placed four times) each run one step per clock,
16 LUT4s a step, against a schedule held in SRAM, and the exchange partition (`ep_exchange`)
moves result bits between the clusters and to the neighbouring tiles. The top (`ep_tile`) holds
the AHB-Lite slave that loads every memory, the emulated-cycle controller, the exchange port
registers and the trace ring's two flop stages. The tile holds 59 SRAMs.

![placed tile](runs/p2-tile-place.png)

The placed tile (run p2): clusters 0 and 1 north of the exchange band, clusters 2 and 3 south of
it (mirrored), the hub west of the band, ring stage 1 and stage 2 in the north and south strips.

## Targets and results

Revision A is at its first full placement. Nothing is routed yet, so no level is signed off.
Figures come from commit 2439307 unless a row says otherwise; timing is at the slow corner with
placement parasitics and rests on the SRAMs' typical-only views (estimates).

| target | requirement | measured | run |
|---|---|---|---|
| lanes per cluster | planned 16, 12 to 24 accepted | 16 (`LANES`), the count the throughput needs | synthesis, p1 |
| throughput | 64 LUT4 evaluations a clock (51 G/s) | 64.0 a clock, 51.2 G/s | bench `+test=workload`, commit 438d88c |
| eval clock | 1.25 ns at SS with OCV, 38 ps uncertainty | placed WNS: cluster +58.1 ps, exchange +9.0 ps, tile +171.4 ps (TNS 0) | p2 |
| hold | 8 ps uncertainty, checked at FF | not judged before the clock tree | |
| utilization | cluster 46%, exchange 44% (within 2 points) | cluster 45.2%, exchange 44.2% after placement, before the clock tree | p2 |
| outline | height about 1.2 times width | 414.2 x 496.3 um, 1.198 | p2 |
| plain channels | at most 12 um | 11.8 to 12.0 um | p2 |
| south strip | at least 20 um | 20.26 um | p2 |
| SLVT share | at most 28% at every level | cluster 13.8%, exchange 0.03%, tile 3.7% | p2 |
| cells | cluster 20,500, exchange 20,900, top 9,000 (estimates) | 29,818, 32,640, 4,076 after synthesis | p1 |
| exchange latency | at most 6 clocks | 5 clocks | bench `+test=exchange`, commit 438d88c |
| ring | exactly two flop stages | two stages, checked every clock of every bench run | bench, commit 438d88c |
| skew, insertion delay | at most 100 ps, 595 ps | cluster tree alone: 300 ps mean insertion, 70 ps spread (estimate); flat figures not measured | c1, commit d1061dc |
| static IR drop | at most 3% per rail | not run yet | |
| port budgets | exchange 0.5 ns, ring 0.625, AHB 1.125, cycle control 0.625 | constrained (early check passes); slack not judged flat yet | CI |

## Status

Closed at this stage (revision A, trial netlist):
- full-size RTL at 16 lanes, with its specification, reference model and review table;
- the bench passes all ten runs on the RTL (`signoff run signoff/ep_tile.toml --only bench`);
- every level is synthesized and placed on its designed floorplan with scan flops and clock
  gates, and meets setup at the slow corner after placement (run p2);
- the early constraint check (`signoff run ... --early`) passes on every level, and the
  project's floorplan and scan check passes on every placed level.

Open:
- the mutation score of the bench: the drawn set catches 19 of 30 mutants against a bar of 26
  (the control set passes), and the row in `signoff/pending` names the survivors;
- clock trees (tried on the cluster only, run c1: 300 ps mean insertion, 70 ps spread), hold,
  routing, GDS, and every sign-off check after placement (slack with extracted parasitics,
  DRC, LVS, power, IR drop), coverage, the scan shift simulation and flat timing;
- revision B.

The cell counts are above the plan's estimates (29,818, 32,640 and 4,076 after synthesis against
20,500, 20,900 and 9,000); `doc/plan.rst` explains why and corrects the planned sizes. The landing
check `make ci` took 24 to 27 minutes on 15 cores from an empty build folder, most of it the mutation
check.

## Using it

The project needs the `signoff` command (the sign-off tool installed on this machine), OpenROAD,
Yosys, Verilator, KLayout, Python 3 and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform; ImageMagick scales the layout pictures. `build/` is a scratch folder (a link to a
cache folder on a workstation, never committed). The test command is `make ci`, which
`.ci/run` calls.

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): model self-test, bench, mutants, the cluster through placement with its checks, synthesis and the early constraint check of every level, the floorplan check and its fault cases |
| `make place-ep_cluster`, `make place-ep_exchange`, `make place-ep_tile` | one level through placement; each stage reruns only when its inputs' content changed |
| `signoff run signoff/ep_tile.toml` | the sign-off of a level (also `ep_cluster`, `ep_exchange`) |

The specification is in `doc/interface.rst` (ports, registers, behaviour) and `doc/plan.rst`
(partitions, floorplan, clocking, budgets); the review of the plan is `doc/design_review.rst`.
Runs are recorded in `runs/`.
