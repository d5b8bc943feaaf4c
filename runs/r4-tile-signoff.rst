r4 and r5: the tile's ECO, GDS and first whole sign-off
=========================================================

The tile's r3 route was repaired by the ECO stage at commit ebdf861 (incremental global route
of the changed nets only), finished, streamed with the partitions' r3 layouts merged in, and
judged by a whole ``signoff run`` in both modes (8 jobs, ``build/signoff/ep_tile``). The routed
tile is in r4-tile-route.png. A second ECO (r5) that tried to mend the ring's slew failed and
was taken back. The partitions are those of run r3. Slack figures rest on the SRAMs'
typical-only views, so they are estimates.

ECO (r4)
--------

The extraction of the routed tile read setup +153.7 ps at SS and hold -11.1 ps at FF. The
stage repaired 52 slew misses (29 cells resized, 3 buffers) and put in 3 hold buffers, then
rerouted 167 nets. Detailed routing started from 1,199 markers and ended clean after six
passes, in 60 minutes at 8 threads (11.5 GB). The final extraction in the flow read setup
+126.6 ps and hold +11.2 ps at FF.

Sign-off (r4)
-------------

Twenty-four checks pass, among them drc, lvs, routing, equivalence, crossings, bench, gate-level
simulation, coverage, port budgets and the mutants (5,033 s, all and control drawn above their
limits). Four fail on the layout::

    FAIL  electrical   slew/func/SS: 227 pins over; worst u_ring_south.stage[303]$_DFF_P_/D 0.6979 ns
    FAIL  slack        hold/func/FF: -0.004581 ns, xin1[8] to u_xport.in_q[24]$_SDFF_PN0_/D; 32 of 2434 endpoints
    FAIL  clocks       slew/func/TT: 95.057 ps (at most 60), u_regs.ld_req_q[1]$_SDFF_PN0_/CLK; 2 of 1515 pins
    FAIL  ir           drop/VDD: 8.2044 % (at most 2), 57.4 mV at u_exchange (225.144, 254.697)

Setup passes. The drc check of the merged GDS passes. It ran the deck on 420 of the tile's 2,100
windows, as the command draws them, in 9,449 s, and left out 123,296 markers in 20 rules that
stock blocks break too. The levels check fails because both partitions' own runs end in FAIL,
and the record check failed until ``signoff run --only bench --record`` wrote the tile's bench
figures into runs/signoff.csv.

Ring slew. The ring's spans over the partitions should run on M7. Near the middle of the ring,
where the plain channel between the clusters lies, the router takes them down the channel on
M3 instead. ``ring_lower_303`` runs 200 um there at x = 217 um, with 44 fF and about 60 ohm/um,
and its flop sees 698 ps. A stronger driver does not help, since the wire dominates: on the
extracted net a BUFx24 in place of the BUFx4 repeater still gave 616 ps. Spans that stay on M7
reach 150 to 260 ps.

Hold at the inputs. The input budgets count from the register nearest the mean arrival. The
flow picks it once with both corners loaded (a port register, 341 ps at FF), while sign-off
picks it at each corner (a ring flop, 325 ps at FF), so the flow's 10 ps hold margin came out
16 ps optimistic at the exchange inputs.

Clock pin slew. ``u_regs.ld_req_q[1]`` was placed 94 um from its leaf buffer at the hub, which
drives 28 fF of wire.

IR drop. The voltage report gives each partition as one node at its centre, which carries the
partition's whole current (82.5 mW for a cluster, 49.5 mW for the exchange), and those nodes
read the worst drops. The tile's own cells still reach 3.4% next to them, over the top's 2%
share, so the tile's grid is too weak where it joins the partitions as well.

Second ECO (r5, taken back)
---------------------------

The second ECO added three steps for the tile: a BUFx4 halfway along every ring span whose
load read over 300 ps, placed at the channel's centre line, a BUFx12 beside every register
clock pin over 55 ps, and a hold margin of 30 ps. It buffered 329 spans and 4 clock pins and
put in 131 hold buffers, but legalization moved cells by up to 92.9 um, 3,466 nets were
rerouted (75 minutes), and the result was worse:

.. list-table::
   :header-rows: 1

   * - flow, final extraction
     - r4
     - r5
   * - setup at SS
     - +126.6 ps
     - -136.4 ps (u_ring_south.stage[66])
   * - hold at FF
     - +11.2 ps
     - +26.9 ps
   * - slew misses, worst
     - 227, 698 ps
     - 383, 844 ps (at the new repeaters' inputs)

The 300 ps threshold on the pre-ECO extraction also took spans that cross a cluster on M7 far
from the channel (bits 31, 66 and 456), which the new buffer then pulled 50 to 60 um sideways,
and the crowded channel pushed the new cells far from their places. The script change was taken
back and the r4 ECO was run again. It gave the same figures (setup +126.6 ps, hold +11.2 ps,
227 slew misses in the flow's final report), so the tile's database and its hand-off views are
r4's.

Flat checks on r4
-----------------

``make check-flat-timing check-flat-clock`` on the sign-off netlists and parasitics of every
level (about 7 minutes a session):

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - eval_clk insertion, skew
   * - func, SS
     - -7.3 ps (inside each cluster)
     - +15.2 ps
     - 493.3 to 656.8 ps, 163.5 ps
   * - func, FF
     - +361.3 ps
     - -4.6 ps (exchange inputs)
     - 333.1 to 470.0 ps, 136.9 ps
   * - shift, SS
     - +5,574 ps
     - +15.2 ps
     - as func
   * - shift, FF
     - +5,753 ps
     - -4.6 ps
     - as func

The setup miss is the cluster's own (-1.5 ps alone), 6 ps worse in the flat view. The latest
clock sinks are cluster memories and the cluster registers behind the overloaded level-1
branch (up to 657 ps), and the earliest are the south ring flops (493 ps). The worst slew in
the tree is 261 ps at ``u_cluster3/clkbuf_memory_5_feed/A``.

The own checks on the r4 final pass: ring stages (512 of 512 bits through exactly two flops),
plain channels (widest 12.024 um), SLVT share (6.44%) and scan shift (chains of 2,864, 2,869,
2,864, 2,869 and 97 stages, 1,125 s). The summed IR check fails, with 9.07% on VDD and 8.82% on
VSS, the cluster's drop plus the tile's.

Next
----

- Ring: keep the spans on M7 over the partitions at global route, for example by lowering the
  capacity of M2 to M5 in the channel between the clusters, and rebuild the tile from its global
  route.
- Inputs: repair the tile's hold to about 30 ps.
- Clock pins: a leaf buffer beside any register far from its leaf at the tile's tree stage.
- IR: denser M7 over the partitions at the tile.
- Flat clock: the cluster tree fix of run c2 and a faster line to the far clusters.
