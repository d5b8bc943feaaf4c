# altamura-ep

altamura-ep is the emulation processor tile of a hardware emulator's processor ASIC, in ASAP7 at
800 MHz. A compiler levelizes the user's netlist into steps of LUT4 evaluations. Four evaluation
clusters (`ep_cluster`, one hardened partition placed four times) each run one step per clock,
16 LUT4s a step, against a schedule held in SRAM, and the exchange partition (`ep_exchange`)
moves result bits between the clusters and to the neighbouring tiles. The top (`ep_tile`) holds
the AHB-Lite slave that loads every memory, the emulated-cycle controller, the exchange port
registers and the trace ring's two flop stages. The tile holds 59 SRAMs.

![routed tile](runs/r14-tile-final.png)

The final tile of run r14, laid out from the RTL before commit 75c3dab: clusters 0 and 1 north of the exchange band, clusters 2 and 3 south
of it (mirrored), the hub west of the band, the port registers east of it, ring stage 1 and
stage 2 in the north and south strips, and the ring's 512 bits crossing the partitions on M7
(pink). Revision B's tile, with the ring exit moved to the east third of the south edge, is in
runs/revb5-tile-final.png. The routed cluster of run r15, the present RTL's, is in runs/r15-cluster-final.png. The final tiles of runs r13, r12 and r11 are in runs/r13-tile-final.png, runs/r12-tile-final.png and runs/r11-tile-final.png, the routed cluster of run r6 is in runs/r6-cluster-route.png, the signed-off exchange of
run r9 in runs/r9-exchange-route.png, and the tile of run r9, routed but before its ECO, in
runs/r9-tile-route.png.

## Targets and results

Commit 75c3dab repairs three faults of the RTL that revision A and revision B had been laid out
from: an early end that skipped a level when destinations do not increase along the schedule,
an eval reset that could leave the AHB request high and hang the bus, and resets that reached
a request and its data, or a memory write and its data, in different clocks
(runs/r15-repairs.rst). Every level is therefore being laid out again from that RTL, as run r15.
The cluster of run r15 and the exchange, whose RTL did not change, are routed to GDS, and
revision B's exchange is rebuilt on the new exchange. The cluster's, the exchange's and revision B's exchange's
whole runs end in SIGNOFF PASS, the cluster's with the bench of commit 1a2caaa, which runs the
tracker programs at the cluster too. The tile has been laid out from the new RTL through
detailed route and into its ECO, so revision A's and revision B's tiles are not signed off at
this RTL. Partition figures below come from the layout runs of r15 at commit 75c3dab. Tile figures below are those of runs r14 and revb5, laid out from the earlier RTL, and they
describe that layout, not the present RTL. SRAM timing rests on typical-only views, so every
slack is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| lanes per cluster | 12 to 24 | 16, the count the throughput needs | p1 |
| throughput | 64 LUT4 evaluations a clock (51 G/s) | 64.0 a clock | bench, commit 8570e7e |
| eval clock, setup | 1.25 ns at SS, 5% OCV, 38 ps uncertainty | cluster +24.3 ps and exchange +20.3 ps (sign-off); tile +75.5 ps (sign-off timing); flat timing passes all four sessions, +35.8 ps at SS | r15, r14 |
| hold | checked at FF | cluster +10.2 ps, exchange +7.2 ps; tile +21.2 ps; flat +2.5 ps | r15, r14 |
| slew | 320 ps | both partitions and the tile pass sign-off at every corner, the tile's worst 291.3 ps at SS | r15, r14 |
| clock pin slew, port skew | 60 ps at TT, 62.5 ps | both partitions pass sign-off; tile passes, clock pin slew at most 31.8 ps, port skew at most 16.0 ps (FF) | r15, r14 |
| utilization | cluster 46%, exchange 44% (within 2 points) | cluster 46% after routing (flow) | r6 |
| SLVT share | at most 28% at every level | cluster 13.42%, exchange 0.41%, tile 6.44% | r3, r4 |
| outline, channels, south strip | 1.2 x width, at most 12 um, at least 20 um | 414.2 x 496.3 um, widest plain channel 12.024 um (one site of 0.054 um allowed), south strip 20.25 um | r4 |
| scan | full scan but the reset synchronizers | every flop now on a chain, the synchronizers' six included; scan shift passed on r14 (chains of 3,120, 3,125, 3,120, 3,125 and 97 stages with all 1,024 ring flops, the synchronizers off the chains); the tile of r15 stitches chains of 353, 354, 353, 354 and 103 of its own flops at placement | r14, r15 |
| ring | exactly two flop stages, spans on M7 | 512 of 512 bits pass exactly two stages, and every span is within 20.8 um below M7 (six failed in r12, four in r11) | r14 |
| mutants | 26 of 30 and 14 of 20 | tile: the bench catches 29 of 30 and 17 of 20 at commit 75c3dab, two survivors shown equivalent (runs/m2-survivors.rst) and two given tests at commit 5f12cfc (runs/r15-repairs.rst); exchange: pass in its whole run; cluster: 28 of 30 and 14 of 20 in its whole run | commit 75c3dab, r15 (cluster with the bench of 1a2caaa) |
| coverage | 90% of lines and branches | 98.9% and 98.1% | commit 75c3dab |
| skew, insertion | at most 100 ps, 595 ps | flat eval_clk passes in all four sessions: skew 88.8 ps and insertion 502.9 to 591.7 ps at SS, skew 81.9 ps at FF | r14 |
| static IR drop | 3% per rail | partitions pass their 1%; tile 0.630% (VDD) and 0.700% (VSS) with the partitions' current spread, 1.496% and 1.606% summed with the cluster's; sign-off's point loads give 3.286% and 3.505% (tool row, signoff 1.6d) | r14 |
| DRC, LVS | clean | cluster, exchange and tile pass (the tile's deck ran on 420 of 2,100 windows; 142,726 markers in 21 rules that stock blocks break too are not judged) | r15, r14 |

Revision B is built as an ECO on revision A's final exchange and tile. Its exchange, rebuilt on
the exchange of run r15, ends its whole run with `--record` in SIGNOFF PASS with revb2's figures
(setup +7.5 ps, hold +7.2 ps). The rest of this table is run revb5's, on the earlier RTL. Run revb5 (the ECO of
commit ab56c2c, with the tile's steps on 8 threads) built it on the r14 tile and on revision B's
exchange of run revb2, whose whole run with `--record` ends in SIGNOFF PASS. The ECO lays the
tile's grid over the south strip's reserve, which revision A's grid stage had left without M5 and
M6 straps (runs/revb5.rst). The tile's whole run with `--record` ends in SIGNOFF OPEN: 29 groups
pass, DRC, LVS, equivalence, mutants, frozen and levels among them, and only the IR drop stays
open, on the same tool row as revision A's tile (run at commit ab56c2c).

| target | requirement | measured | run |
|---|---|---|---|
| exchange ports | `xin`, `xout` at 690 ps outside | `xin` +116.6 ps and `xout` +345.6 ps at SS, `xin` hold +49.7 ps and `xout` hold +48.9 ps at FF (sign-off) | revb5 |
| ring exit | 512 `ring_out` pins on the east third, same order | moved east by 138.048 to 138.096 um, to x = 276.288 to 414.120 um, in order; ring exit +294.8 ps at SS, hold +103.1 ps at FF (sign-off) | revb5 |
| frozen | clock tree, clusters, macros unchanged; at most 3,000 changes | frozen check passes at both levels, clock tree unchanged; 1,339 changes at the tile (3 added, 824 moved, 512 resized), none at the exchange (change count check) | revb5 |
| sign-off | SIGNOFF PASS at both levels | exchange: SIGNOFF PASS (setup +7.5 ps, hold +7.2 ps); tile: SIGNOFF OPEN on the IR tool row alone, setup +75.5 ps, hold +21.2 ps, no slew pin over (worst 291.2 ps), power 390.73 mW at TT (estimate) | revb2, revb5 |
| equivalence | revision B netlists equivalent to revision A's RTL | equiv and rtl pass at the tile (scan held off) | revb5 |
| scan, ring | chains and two ring stages | scan shift passes at both levels; ring check passes (two stages on 512 of 512 bits, every span within 20.8 um of M7) | revb5 |
| flat timing and clock, IR | as revision A | flat timing passes all four sessions (+35.9 ps setup at SS, +2.5 ps hold at FF); flat clock passes (502.9 to 591.7 ps, skew 88.8 ps at SS, 81.9 ps at FF); sign-off IR on its tool row (3.286% and 3.505%, the exit buffers at 0.6985 V); own IR 0.800% and 0.770% with spread loads, 1.666% and 1.676% summed with the cluster's | revb5 |

## Status

Closed at the present RTL (commit 75c3dab, with the tests of commit 5f12cfc):
- the three repairs, each with a test of the project's own that fails on the earlier RTL, and
  the two hazards that the synchronous reset assertion brought to light in the bench, repaired
  in the same commit (runs/r15-repairs.rst). The bench passes every run, coverage is 98.9% of
  lines and 98.1% of branches, and the mutants pass both bars (29 of 30 and 17 of 20 at commit
  75c3dab). The two new survivors of that run are caught by the tests of commit 5f12cfc, one in
  the bench and one, which only a late resolving synchronizer shows, in the directed slave
  simulation;
- own checks added and seen to fail on their fault cases: the reset structure of the RTL
  (`make check-reset-sync`, six faults) and the directed slave simulation (`make
  check-slave-split`, three faults), both in CI;
- the exchange of run r15, built from an empty build folder. Its RTL did not change, and its
  whole run with `--record` ends in SIGNOFF PASS with every layout figure of runs/signoff.csv
  equal to run r9's (setup +20.3 ps, hold +7.2 ps, cell area 3,335.03 um2, wire length
  404,113 um); only the power moved, from 49.4963 to 49.4961 mW, with the bench's activity.
  Revision B's exchange, its ECO run again on it, ends in SIGNOFF PASS with revb2's figures;
- the cluster of run r15 (routed to GDS, setup +24.3 ps at SS and hold +10.2 ps at FF in
  sign-off, cell area 3,874.04 um2, power 82.49 mW). Its whole run with `--record` ends in
  SIGNOFF PASS with the bench of commit 1a2caaa, the mutants catching 28 of 30 and 14 of 20. The
  cluster's bench had left out the tracker run, which now runs, and the new program
  `tracker_13` reaches the ordered rule's edges that three earlier survivors sat on
  (runs/r15-repairs.rst);

Open (signoff/pending lists each miss with its figure and cause):
- the cluster's mutant survivors of the signed-off run: `tracker_14` now reaches two of the
  control draw's (a run of the bench and mutants groups alone at commit 37a4aed catches 28 of 30
  and 16 of 20), and the other six are judged equivalent from the RTL and not proved
  (runs/r15-repairs.rst);
- the tile of run r15. It has been laid out from the present RTL through detailed route (4,595
  s, no violation left), its three ECO rounds (53 hold buffers, 201 load slew buffers, 22 delay
  buffers of the routed balance; the last round routed clean) and the clock trim, which changed
  nothing. Before the slew stage the flow reads setup +114.0 ps and hold +50.9 ps at SS, hold
  +17.6 ps at FF on the trimmed tile's extraction. The slew stage was buffering two long nets
  (net5917 and net4931, routed 217.4 and 257.4 um to their farthest loads) when this was
  written. Its final, GDS and sign-off have not run, nor revision B's tile ECO on it, so neither tile is signed off at the present RTL, and
  the own checks that read a tile (scan shift, ring, flat timing and clock, IR, revision B's
  change count and ring exit) have not run on it. Hand-off views at the present RTL exist only
  for the partitions;
- the tiles' IR figure from sign-off was a tool row at both revisions of the earlier layout: the
  solver puts each partition's whole current on one node at its centre (r9 to r14 and revb5,
  the last five with signoff 1.6d), so the own spread-load check stood in (revision A 1.496% and
  1.606% summed, revision B 1.666% and 1.676%). It is to be tried again on the new tile;
- weaknesses found and left as they are: the routed clock balance rounds each group to the
  nearest delay buffer, which raised the tile's mean arrival by 25 ps over r13's three ECO rounds;
  the partitions' own ECO script places a load slew buffer from the driver cell's origin (both
  partitions pass sign-off with it); synthesis writes the checkout's absolute path into each
  netlist's source attributes, so a stage after synthesis keeps its key only in the checkout that
  synthesized it; the bench's runs took 45 s together at the tile before `tracker_13` and take 54 s at the cluster (commit 37a4aed), over
  the 40 s that the sign-off tool asks for, mostly the order case's load of 9,200 words; the order case's end deadlines are about
  11 steps looser than the design, so its faults are caught by the active-step checks; the
  bench's master starts a transfer at the third fabric edge after a fabric reset is released,
  where the interface promises the fourth; the reset structure check reads the RTL, not the
  netlists; and a zero-delay bench cannot show a synchronizer that resolves late, which only the
  directed slave simulation places;
- release 1.0 is not made.

The landing check `make ci` passed on a clean checkout of commit 723841b in about 37 minutes on 8
of the 15 cores, the tile's bench, coverage and mutants part taking 2,182 s. At the present RTL
the tile's bench, coverage and mutants ran at commit 75c3dab on 4 jobs beside the partitions'
layout runs (mutants 2,796 s), and every other part of the landing check passed on a clean
checkout of commit 5f12cfc beside the tile's route and the cluster's sign-off.

## Using it

The project needs the `signoff` command (the sign-off tool installed on this machine), OpenROAD,
Yosys, Verilator, KLayout, Python 3 and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform; ImageMagick scales the layout pictures. `build/` is a scratch folder (a link to a
cache folder on a workstation, never committed). The test command is `make ci`, which
`.ci/run` calls.

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): model self-test, the revision B step key test, bench, mutants, the cluster through placement with its checks, synthesis and the early constraint check of every level, the floorplan check and its fault cases |
| `make gds-ep_cluster`, `make gds-ep_exchange`, `make gds-ep_tile` | one level to GDS; each stage reruns only when its inputs' content changed |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of every level of both revisions in build/handoff |
| `make signoff` | every level of both revisions rebuilt and signed off (figures recorded in runs/signoff.csv), then the project's own checks |
| `signoff run signoff/ep_tile.toml` | the sign-off of a level (also `ep_cluster`, `ep_exchange`) |
| `make revb-headroom` | revision A's final tile timed under revision B's budgets, with an estimate of the longer exit wire |
| `make revb`, `make signoff-revb`, `make check-revb`, `make check-revb-flat`, `make check-revb-ir` | revision B as an ECO on revision A's final databases (`REVB_START=FOLDER` reads a copy of them), its sign-off and its own checks (runs/revb5.rst); each step reruns only when its inputs' content or the thread count changed |
| `make test-revb-keys` | revision B's steps on stand-in tools in a scratch copy: unchanged content or new file dates skip a step, changed content runs it, a missing input fails it |

The specification is in `doc/interface.rst` (ports, registers, behaviour) and `doc/plan.rst`
(partitions, floorplan, clocking, budgets); the review of the plan is `doc/design_review.rst`.
Runs are recorded in `runs/`.
