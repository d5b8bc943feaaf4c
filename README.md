# altamura-ep

altamura-ep is the emulation processor tile of a hardware emulator's processor ASIC, in ASAP7 at
800 MHz. A compiler levelizes the user's netlist into steps of LUT4 evaluations. Four evaluation
clusters (`ep_cluster`, one hardened partition placed four times) each run one step per clock,
16 LUT4s a step, against a schedule held in SRAM, and the exchange partition (`ep_exchange`)
moves result bits between the clusters and to the neighbouring tiles. The top (`ep_tile`) holds
the AHB-Lite slave that loads every memory, the emulated-cycle controller, the exchange port
registers and the trace ring's two flop stages. The tile holds 59 SRAMs.

![routed tile](runs/r15-tile-final.png)

The final tile of run r15, laid out from the present RTL: clusters 0 and 1 north of the exchange
band, clusters 2 and 3 south of it (mirrored), the hub west of the band, the port registers east
of it, ring stage 1 and stage 2 in the north and south strips, and the ring's 512 bits crossing
the partitions on M7 (pink). Revision B's tile of run revb6, with the ring exit moved to the east
third of the south edge, is in runs/revb6-tile-final.png, and the routed cluster of run r15 in
runs/r15-cluster-final.png. Pictures of earlier runs (r6 to r14, revb2 to revb5) stay in runs/.

## Targets and results

Revision A's figures below come from run r15, which laid out every level from the present RTL,
that of commit 75c3dab (runs/r15-repairs.rst): the cluster and the exchange built from that
commit, the cluster's whole sign-off with the bench of commit 1a2caaa, and the tile with its
flow at commit 4d74a40. The section after the table names the runs that revision B's figures
come from. The cluster's, the exchange's and revision B's exchange's whole runs end in SIGNOFF
PASS; the tile's whole run ends in SIGNOFF OPEN on the IR tool row alone, every other group
passing. SRAM timing rests on typical-only views, so every slack is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| lanes per cluster | 12 to 24 | 16, the count the throughput needs | p1 |
| throughput | 64 LUT4 evaluations a clock (51 G/s) | 64.0 a clock | bench, commit 8570e7e |
| eval clock, setup | 1.25 ns at SS, 5% OCV, 38 ps uncertainty | cluster +24.3 ps and exchange +20.3 ps (sign-off); tile +116.9 ps (sign-off timing); flat timing passes all four sessions, +60.0 ps at SS | r15 |
| hold | checked at FF | cluster +10.2 ps, exchange +7.2 ps; tile +17.6 ps; flat +4.3 ps | r15 |
| slew | 320 ps | both partitions and the tile pass sign-off at every corner, the tile's worst 293.2 ps at SS | r15 |
| clock pin slew, port skew | 60 ps at TT, 62.5 ps | both partitions pass sign-off; tile passes, clock pin slew at most 36.8 ps, port skew at most 15.1 ps (FF) | r15 |
| utilization | cluster 46%, exchange 44% (within 2 points) | cluster 46.27%, exchange 44.80% (final databases, own check) | r15 |
| SLVT share | at most 28% at every level | cluster 14.30%, exchange 0.44%, tile 4.25% (own check) | r15 |
| outline, channels, south strip | 1.2 x width, at most 12 um, at least 20 um | 414.2 x 496.3 um, widest plain channel 12.024 um (one site of 0.054 um allowed), south strip 20.25 um | r4 |
| scan | full scan but the reset synchronizers | every flop on a chain, the synchronizers' six included; scan shift passes at the tile (chains of 3,132, 3,134, 3,132, 3,138 and 103 stages, all 1,024 ring flops on chains 0 to 3) | r15 |
| ring | exactly two flop stages, spans on M7 | 512 of 512 bits pass exactly two stages, and the ring check passes | r15 |
| mutants | 26 of 30 and 14 of 20 | tile 29 of 30 and 18 of 20 in its whole run (survivors 8 and 106 argued equivalent in runs/m2-survivors.rst, 103 caught by the directed slave simulation); cluster 28 of 30 and 14 of 20 in its whole run, 16 of 20 with the bench of 37a4aed; exchange passes in its whole run | r15 |
| coverage | 90% of lines and branches | 98.9% and 98.1% (548 of 554 lines, 254 of 259 branches) | r15 (tile sign-off) |
| skew, insertion | at most 100 ps, 595 ps | flat eval_clk passes in all four sessions: skew 83.8 ps and insertion 503.6 to 587.4 ps at SS, skew 79.8 ps at FF | r15 |
| static IR drop | 3% per rail | partitions pass their 1%; tile 0.640% (VDD) and 0.710% (VSS) with the partitions' current spread, 1.506% and 1.616% summed with the cluster's; sign-off's point loads give 3.288% and 3.507% (tool row, signoff 1.6d) | r15 |
| DRC, LVS | clean | cluster, exchange and tile pass (the tile's deck ran on 420 of 2,100 windows; 141,255 markers in 19 rules that stock blocks break too are not judged) | r15 |

Revision B is built as an ECO on revision A's final exchange and tile. Its exchange, rebuilt on
the exchange of run r15, ends its whole run with `--record` in SIGNOFF PASS with revb2's figures
(setup +7.5 ps, hold +7.2 ps). Its tile, run revb6, is the ECO of commit ab56c2c on r15's tile,
with the grid laid over the south strip's reserve, followed by revision A's load slew repair
(commit 7f6c488), which buffered 17 exit loads that the ECO's route had left over 300 ps on M2
(runs/revb6.rst). The tile's whole run with `--record` at commit 7f6c488 ends in SIGNOFF OPEN: 29
groups pass, DRC, LVS, equivalence, mutants, frozen and levels among them, and only the IR drop
stays open, on the same tool row as revision A's tile.

| target | requirement | measured | run |
|---|---|---|---|
| exchange ports | `xin`, `xout` at 690 ps outside | every port path passes sign-off's slack items at every corner; the worst input setup at SS is +113.6 ps (`ring_in[135]`) and the worst output setup +293.2 ps (`ring_out[426]`), so `xin` and `xout` have at least that; worst output hold +44.7 ps at FF (sign-off) | revb6 |
| ring exit | 512 `ring_out` pins on the east third, same order | x = 276.288 to 414.120 um, in order (ring exit check); ring exit setup +293.2 ps at SS (`ring_out[426]`) (sign-off) | revb6 |
| frozen | clock tree, clusters, macros unchanged; at most 3,000 changes | frozen check passes at both levels, 0 changes to clock tree, outline, ports, pins and logic; 1,353 changes at the tile (18 added, 823 moved, 512 resized), none at the exchange (change count check) | revb6 |
| sign-off | SIGNOFF PASS at both levels | exchange: SIGNOFF PASS (setup +7.5 ps, hold +7.2 ps); tile: SIGNOFF OPEN on the IR tool row alone, setup +113.6 ps, hold +17.6 ps, no slew pin over (worst 293.2 ps), power 390.76 mW at TT (estimate) | revb2, revb6 |
| equivalence | revision B netlists equivalent to revision A's RTL | equiv and rtl pass at the tile (scan held off) | revb6 |
| scan, ring | chains and two ring stages | scan shift passes at both levels; ring check passes (two stages on 512 of 512 bits, every span within 21.1 um of M7) | revb6 |
| flat timing and clock, IR | as revision A | flat timing passes all four sessions (+60.0 ps setup at SS, +4.3 ps hold at FF); flat clock passes (503.6 to 587.4 ps, skew 83.8 ps at SS, 79.8 ps at FF); sign-off IR on its tool row (3.288% and 3.507%); own IR 0.760% and 0.710% with spread loads, 1.626% and 1.616% summed with the cluster's | revb6 |

## Status

Closed at the present RTL (commit 75c3dab, with the tests of commit 5f12cfc):
- the three repairs, each with a test of the project's own that fails on the earlier RTL, and
  the two hazards that the synchronous reset assertion brought to light in the bench, repaired
  in the same commit (runs/r15-repairs.rst). The bench passes every run, coverage is 98.9% of
  lines and 98.1% of branches, and the tile's mutants catch 29 of 30 and 18 of 20 in its whole
  run of r15; of the three survivors two are argued equivalent (runs/m2-survivors.rst) and the
  third, a hand-off one clock early that only a late resolving synchronizer shows, is caught by
  the directed slave simulation;
- own checks added and seen to fail on their fault cases: the reset structure of the RTL
  (`make check-reset-sync`, six faults) and the directed slave simulation (`make
  check-slave-split`, three faults), both in CI; the bench's 12 fault cases are all caught
  (`make check-bench-faults`, 2,132 s on 6 threads at commit 862239f);
- the exchange of run r15, built from an empty build folder. Its RTL did not change, and its
  whole run with `--record` ends in SIGNOFF PASS with every layout figure of runs/signoff.csv
  equal to run r9's (setup +20.3 ps, hold +7.2 ps, cell area 3,335.03 um2, wire length
  404,113 um); only the power moved, from 49.4963 to 49.4961 mW, with the bench's activity.
  Revision B's exchange, its ECO run again on it, ends in SIGNOFF PASS with revb2's figures;
- the cluster of run r15 (routed to GDS, setup +24.3 ps at SS and hold +10.2 ps at FF in
  sign-off, cell area 3,874.04 um2, power 82.49 mW). Its whole run with `--record` ends in
  SIGNOFF PASS with the bench of commit 1a2caaa, the mutants catching 28 of 30 and 14 of 20
  (runs/r15-repairs.rst);
- the tile of run r15, laid out from the present RTL to GDS: detailed route, three ECO rounds,
  clock trim, the slew stage (two buffers) and final (runs/r15-repairs.rst). Its whole run with
  `--record` passes 28 groups, DRC, LVS, equivalence, crossings, bench, mutants and slack among
  them, and ends in SIGNOFF OPEN on the IR tool row alone. Every own check that reads the tile
  passes: scan shift, ring, channels, SLVT, flat timing and flat clock in all four sessions, and
  the spread-load IR check, with their fault cases (7 flat, 24 physical) caught. Hand-off views
  of both revisions were written from r15 and revb6 (`make handoff`);
- revision B's tile of run revb6 on r15, with the slew step after its ECO (runs/revb6.rst): its
  whole run with `--record` passes 29 groups and ends in SIGNOFF OPEN on the IR tool row alone,
  and every own check of revision B passes (change count, ring exit, ring, scan shift at both
  levels, flat timing and clock, spread-load IR). The change count check was run once before
  the sign-off report it reads existed and failed for that; run again after it, it passes.

Open (signoff/pending lists each miss with its figure and cause):
- neither tile is signed off: both tiles' IR figure from sign-off is a tool row. The solver puts
  each partition's whole current on one node at its centre; tried again on r15 with signoff
  1.6d, it reads 3.288% and 3.507% at the same nodes as in r9 to r14. The own spread-load check
  stands in (revision A 1.506% and 1.616% summed with the cluster's, revision B 1.626% and 1.616%);
- the cluster's mutant survivors of the signed-off run: `tracker_14` now reaches two of the
  control draw's (a run of the bench and mutants groups alone at commit 37a4aed catches 28 of 30
  and 16 of 20), and the other six are judged equivalent from the RTL and not proved
  (runs/r15-repairs.rst);
- weaknesses found and left as they are: revision B's ECO still puts some exit nets mostly on M2
  (109 of 512 on r15's tile, none on r14's), and why the router's layer choice differs was not
  traced; the slew step buffers the loads that this leaves over 300 ps; the routed clock
  balance rounds each group to the nearest delay buffer, which raised the tile's mean arrival by
  25 ps over r13's three ECO rounds; the partitions' own ECO script places a load slew buffer
  from the driver cell's origin (both partitions pass sign-off with it); synthesis writes the
  checkout's absolute path into each netlist's source attributes, so a stage after synthesis
  keeps its key only in the checkout that synthesized it; the bench's runs take 47 s together at
  the tile and 54 s at the cluster (commit 37a4aed), over the 40 s that the sign-off tool asks
  for, mostly the order case's load of 9,200 words; the order case's end deadlines are about 11
  steps looser than the design, so its faults are caught by the active-step checks; the bench's
  master starts a transfer at the third fabric edge after a fabric reset is released, where the
  interface promises the fourth; the reset structure check reads the RTL, not the netlists; and
  a zero-delay bench cannot show a synchronizer that resolves late, which only the directed
  slave simulation places;
- release 1.0 is not made.

The landing check `make ci` passed on a clean checkout of commit 723841b in about 37 minutes on 8
of the 15 cores, the tile's bench, coverage and mutants part taking 2,182 s. At the present RTL
every part of the landing check passed on a clean checkout of commit 5f12cfc, and the
revision B step key test at commit 7f6c488.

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
| `make revb`, `make signoff-revb`, `make check-revb`, `make check-revb-flat`, `make check-revb-ir` | revision B as an ECO on revision A's final databases (`REVB_START=FOLDER` reads a copy of them), its sign-off and its own checks (runs/revb6.rst); each step reruns only when its inputs' content or the thread count changed |
| `make test-revb-keys` | revision B's steps on stand-in tools in a scratch copy: unchanged content or new file dates skip a step, changed content runs it, a missing input fails it |

The specification is in `doc/interface.rst` (ports, registers, behaviour) and `doc/plan.rst`
(partitions, floorplan, clocking, budgets); the review of the plan is `doc/design_review.rst`.
Runs are recorded in `runs/`.
