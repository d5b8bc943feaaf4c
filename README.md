# altamura-ep

altamura-ep is the emulation processor tile of a hardware emulator's processor ASIC, in ASAP7 at
800 MHz. A compiler levelizes the user's netlist into steps of LUT4 evaluations. Four evaluation
clusters (`ep_cluster`, one hardened partition placed four times) each run one step per clock,
16 LUT4s a step, against a schedule held in SRAM, and the exchange partition (`ep_exchange`)
moves result bits between the clusters and to the neighbouring tiles. The top (`ep_tile`) holds
the AHB-Lite slave that loads every memory, the emulated-cycle controller, the exchange port
registers and the trace ring's two flop stages. The tile holds 59 SRAMs.

![routed tile](runs/r14-tile-final.png)

The final tile of run r14: clusters 0 and 1 north of the exchange band, clusters 2 and 3 south
of it (mirrored), the hub west of the band, the port registers east of it, ring stage 1 and
stage 2 in the north and south strips, and the ring's 512 bits crossing the partitions on M7
(pink). Revision B's tile, with the ring exit moved to the east third of the south edge, is in
runs/revb5-tile-final.png. The final tiles of runs r13, r12 and r11 are in runs/r13-tile-final.png, runs/r12-tile-final.png and runs/r11-tile-final.png, the routed cluster of run r6 is in runs/r6-cluster-route.png, the signed-off exchange of
run r9 in runs/r9-exchange-route.png, and the tile of run r9, routed but before its ECO, in
runs/r9-tile-route.png.

## Targets and results

Revision A has been routed to GDS at every level and judged by whole `signoff run`s. Both
partitions are signed off with the committed flow. The cluster of run r13 (the partitions' ECO script of
commit ec9f700) ends its whole run with `--record` in SIGNOFF PASS, and the same flow rebuilt the
exchange of run r9 byte for byte, whose whole run with `--record` again ends in SIGNOFF PASS
(runs/r13-partitions.rst). The tile of run r14 is run r13's tile (built on the new cluster views,
stages to routing at commit fdab3e4, ECO and trim at a139e9c) with a slew stage added after the
trim at commit 80e0d1c (runs/r14-tile-slew.rst). Its whole run with `--record` ends in SIGNOFF OPEN: 28 groups pass,
DRC, LVS, equivalence and mutants among them, and only the IR drop stays open, on its tool row
(build of commit 80e0d1c, run at e395f0f). Tile figures below are r14's
unless they name another run. SRAM timing rests on typical-only views, so every slack is an
estimate.

| target | requirement | measured | run |
|---|---|---|---|
| lanes per cluster | 12 to 24 | 16, the count the throughput needs | p1 |
| throughput | 64 LUT4 evaluations a clock (51 G/s) | 64.0 a clock | bench, commit 8570e7e |
| eval clock, setup | 1.25 ns at SS, 5% OCV, 38 ps uncertainty | cluster +38.5 ps and exchange +20.3 ps (sign-off); tile +75.5 ps (sign-off timing); flat timing passes all four sessions, +35.8 ps at SS | r14, r13, r9 |
| hold | checked at FF | cluster +10.1 ps, exchange +7.2 ps; tile +21.2 ps; flat +2.5 ps | r14, r13, r9 |
| slew | 320 ps | both partitions and the tile pass sign-off at every corner, the tile's worst 291.3 ps at SS (1 pin over in r13, 7 in r12, 78 in r10) | r14, r13, r9 |
| clock pin slew, port skew | 60 ps at TT, 62.5 ps | both partitions pass sign-off; tile passes, clock pin slew at most 31.8 ps, port skew at most 16.0 ps (FF) | r14 |
| utilization | cluster 46%, exchange 44% (within 2 points) | cluster 46% after routing (flow) | r6 |
| SLVT share | at most 28% at every level | cluster 13.42%, exchange 0.41%, tile 6.44% | r3, r4 |
| outline, channels, south strip | 1.2 x width, at most 12 um, at least 20 um | 414.2 x 496.3 um, widest plain channel 12.024 um (one site of 0.054 um allowed), south strip 20.25 um | r4 |
| scan | full scan but the reset synchronizers | scan shift passes: chains of 3,120, 3,125, 3,120, 3,125 and 97 stages with all 1,024 ring flops | r14 |
| ring | exactly two flop stages, spans on M7 | 512 of 512 bits pass exactly two stages, and every span is within 20.8 um below M7 (six failed in r12, four in r11) | r14 |
| mutants | 26 of 30 and 14 of 20 | pass in the tile's whole run and in both partitions'; the tile bench catches 29 of 30 and 19 of 20, the two survivors shown equivalent (runs/m2-survivors.rst) | r14, r13, r9, m2 |
| coverage | 90% of lines and branches | 98.7% and 98.0%, in CI | commit 8570e7e |
| skew, insertion | at most 100 ps, 595 ps | flat eval_clk passes in all four sessions: skew 88.8 ps and insertion 502.9 to 591.7 ps at SS, skew 81.9 ps at FF | r14 |
| static IR drop | 3% per rail | partitions pass their 1%; tile 0.630% (VDD) and 0.700% (VSS) with the partitions' current spread, 1.496% and 1.606% summed with the cluster's; sign-off's point loads give 3.286% and 3.505% (tool row, signoff 1.6d) | r14 |
| DRC, LVS | clean | cluster, exchange and tile pass (the tile's deck ran on 420 of 2,100 windows; 142,726 markers in 21 rules that stock blocks break too are not judged) | r13, r9, r14 |

Revision B is built as an ECO on revision A's final exchange and tile. Run revb5 (the ECO of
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

Closed: RTL freeze at commit 7bdd414, bench, mutants and coverage in CI, every level of both
revisions routed to GDS, both partitions and revision B's exchange signed off with the committed
flow, and own checks of scan shift, reset X, utilization, SLVT, channels, ring stages (with the
M7 rule), summed IR (with the tile's spread-load figure), flat timing and clock, the bench's
fault cases and revision B's change count and ring exit, each seen to fail on its fault cases.
The tile of run r14 passes every sign-off group but IR drop in its whole run (DRC, LVS,
equivalence, mutants, timing, slew, clocks and levels among them), which ends in SIGNOFF OPEN on
the IR tool row alone, and it passes every own check. Revision B's tile of run revb5 does the
same: its whole run passes 29 groups and ends in SIGNOFF OPEN on the same IR tool row, and it
passes every own check of revision B. `signoff run --release` passes at `ep_cluster`,
`ep_exchange` and `ep_exchange_revb` (runs/v1-release-bars.rst). Hand-off views of every level of both revisions are
written by `make handoff` (the tile's from r14 and revb5) and doc/integration.rst gives their
figures. Every GDS is written without time stamps, so the same DEF gives the same bytes and a
partition streamed again still matches its own sign-off run (each GDS had carried the time it
was written, and a restreamed partition failed the top's levels check). The tile views' `eval_clk` clock tree arcs now include the partitions' own trees, which
`write_timing_model` leaves out (488.7 to 586.0 ps on the rising edge at SS, where the first
views read 245.6 to 250.1 ps; runs/v2-tile-views.rst).

Open (signoff/pending lists each miss with its figure and cause):
- the tiles' IR figure from sign-off is a tool row at both revisions: the solver puts each
  partition's whole current on one node at its centre (seen again on r9 to r14 and revb5, the
  last five with signoff 1.6d), so the own spread-load check stands in (revision A 1.496% and
  1.606% summed, revision B 1.666% and 1.676%);
- weaknesses found and left as they are: the routed clock balance rounds each group to the
  nearest delay buffer, which raised the tile's mean arrival by 25 ps over r13's three ECO rounds;
  the partitions' own ECO script places a load slew buffer from the driver cell's origin (both
  partitions pass sign-off with it); synthesis writes the checkout's absolute path into each
  netlist's source attributes, so a stage after synthesis keeps its key only in the checkout that
  synthesized it;
- release 1.0 is not made. Neither tile is signed off (the IR tool row), and the one
  `make signoff` from a clean checkout has not finished. That build, started in an empty build
  folder from a clean checkout of commit ab56c2c and brought forward to commit 723841b between
  stages (the commits in between change no input of a stage before the GDS, and every GDS was
  streamed again after the GDS writer's change), built every level of both
  revisions identical to the runs that the tables above come from: runs r13, r9 and revb2 for
  the partitions and revision B's exchange, r14 for revision A's tile and revb5 for revision B's
  (final DEF and netlist). Its `make signoff` at commit 723841b found every stage up to date,
  wrote the hand-off views, and gave SIGNOFF PASS at `ep_cluster`, `ep_exchange` and
  `ep_exchange_revb` with runs/signoff.csv unchanged, and every own check that reads no sign-off
  run passed (runs/rel1-clean-build.rst). The two tiles' whole runs and the own checks that read
  them were still running when this was written. `make signoff` runs the three partition runs
  side by side with those own checks, then both tiles, then the remaining own checks beside
  revision B's: about five hours on 15 cores, since the two tiles' runs side by side had reached 310 and 287
  of their 420 DRC windows after 2 hours 20 minutes, which puts them near three hours.

The landing check `make ci` passed on a clean checkout of commit 723841b in about 37 minutes on 8 of
the 15 cores beside revision B's tile ECO, the tile's bench, coverage and mutants part taking
2,182 s. It passed on a clean checkout of commit 33df6d8 in about 34 minutes,
held to 8 of the 15 cores beside the clean build's tile route and ECO, the tile's bench,
coverage and mutants part taking 2,032 s. It passed on a clean checkout of commit ab56c2c in about 37 minutes,
held to 7 of the 15 cores beside revision B's ECO, the tile's bench, coverage and mutants part
taking 1,867 s. It passed on a clean checkout of commit b433c6d in about 26 minutes on an
otherwise idle machine, that part taking 1,548 s. Before
that, on a clean checkout of commit 80e0d1c, held to 7 of the 15 cores beside two sign-off runs, every
part of the landing check passed but the model part, whose revision B key test failed three cases
because the tile's steps had just been given a thread count of their own; with the test brought
to that setting (commit a7024e6) the model part passes on a clean checkout. The tile's
bench, coverage and mutants part took 2,397 s there. The landing check `make ci` passed in 21.0 minutes on a
clean checkout of commit 85adb1f with no other runs on the machine, and in 27.3 minutes at commit 5296411 beside the tile's route and the
exchange's whole sign-off, and in 34.1 minutes at commit 0998dd6 held to 7 of the 15 cores
beside the tile's ECO. The tile's bench, coverage and mutants part (1,261 s at 85adb1f, 1,637 s
at 5296411, 2,048 s at 0998dd6) sets its length.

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
