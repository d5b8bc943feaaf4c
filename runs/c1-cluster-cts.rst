c1: clock tree and global route of the cluster
==============================================

A first pass of the two stages after placement, on ``ep_cluster`` alone, at 4 threads, from the
p2 placement. It decides how the SRAM clocks are fed and shows the hold that is left.

The 18 SRAM clock pins are taken off ``eval_clk`` before the tree is built, and the tree is
BUFx12 (SLVT) with the clock wire estimated on M5. Hanging each memory on the nearest ungated
leaf net gave 544 ps of clock slew, because the schedule macros are 75 to 129 um from any leaf
buffer. One buffer per memory met slew on the placement estimate, but its long input wire took
133 ps once routed, and fast-corner hold at global route was -27 ps (TNS -1.27 ns) after 2,989
hold buffers. Each memory now gets two BUFx12, one halfway and one at its pin, fed from the
tree net two levels above its nearest leaf buffer, so it sees as many buffer stages as the
registers. LVT tree buffers gave 340 ps of insertion at the slow corner, and SLVT 300 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - register insertion, min / max / mean
     - 277.7 / 347.9 / 300.4 ps
     - 173.8 / 228.2 / 189.9 ps
   * - SRAM insertion, mean
     - 328.4 ps
     - 213.0 ps
   * - spread over all sinks
     - 70.2 ps
     - 54.4 ps
   * - setup WNS after the tree (placement RC)
     - +12.7 ps
     - +193.7 ps
   * - hold WNS after the tree (placement RC)
     - +30.3 ps
     - +13.0 ps
   * - setup WNS at global route
     - +5.9 ps
     - +204.1 ps
   * - hold WNS at global route
     - +8.5 ps
     - -11.6 ps (7 endpoints, TNS -20.9 ps)

Global route on M2 to M6 (clock on M4 to M6, adjustments 0.5 on M2, 0.35 on M3, 0.2 above)
has no overflow, and M3 is the busiest layer at 30.3%. The evaluation core is the hot area in
the congestion map (c1-cluster-congestion.png). The hold repair added 2,730 buffers, and
utilization rose from 45.2% to 46.1%. The worst clock-pin slew is 53.9 ps.

The seven hold misses are inputs of schedule macros 0 and 2, whose clock branch is fed from
212 um away. Next: an incremental hold repair inside global routing, a shorter feed for that
branch, and the HB delay cells for hold repair. Not checked: the clock slew at the typical
corner (the sign-off limit is 60 ps), shift mode on the new tree, and abstracts from the tree.
