r10: the ring's cells at their own bits' x
==========================================

Run r9 left 46 ring spans below M7 and 220 ring pins over the slew limit (runs/r9-tile-route.rst).
Its guides showed the cause. The floorplan stacked each group of seven bits at one x, so the
seven spans of a group met in one global routing cell (0.57 um wide, about seven free M7 tracks)
at each end, and where the cell lay under an M7 strap pair it had hardly any. CUGR then sent the
spans that did not fit down the channels on M3 and M5. Where a group's spans did reach M7 they
ran side by side for 200 um, which gave each up to 49 fF of coupling and a slew near 430 ps at
SS.

The floorplan now places each bit's flop, inverter and repeaters at the bit's own x, every
fourteenth bit in a row, so that consecutive spans start 0.27 um apart. A cell whose span pin
would lie within 0.3 um of an M7 strap pair is moved clear of it, which the fourteen rows leave
room for. The first stage's inverter is an INVx6 and the repeaters are BUFx6f. The global route
stage also closes M3 and M5 along the clusters' east edges, 0.8 um that their abstracts leave
open, where r9's spans over the middle channel had run down on M3. The tree stage gives each
register more than 50 um from its leaf buffer a buffer of its own (``u_regs.ld_req_q[1]`` and
``[3]``, 128 and 136 um away).

Global route
------------

Each arrangement was placed, clocked and globally routed at 8 threads (4 for A to C) on the r6
cluster and r9 exchange views. A span counts as off M7 when its guides hold more than 5 um of M3
and M5.

.. list-table::
   :header-rows: 1

   * - arrangement
     - overflow
     - spans off M7 (upper, mid, lower)
   * - r9: groups of seven stacked at one x
     - 2
     - 3, 5, 20
   * - A: groups of eight stacked, five between each pair of straps
     - 219
     - 88, not counted, 99
   * - B: each bit at its own x, seven rows
     - 0
     - 0, not counted, 12
   * - C: as B, twelve rows, pins 0.1 um clear of the straps, east edges closed
     - 0
     - 0, 0, 0
   * - D: as C with INVx6 and BUFx6f and the far-sink buffers
     - 1
     - 0, 1, 2
   * - r10: as D, fourteen rows, pins 0.3 um clear of the straps
     - 1
     - 0, 2, 0

Packing the groups tighter (A) made things far worse, which confirmed that the spans' ends, not
the M7 capacity over the partitions, were the limit. In D two lower spans ended 0.15 um past a
strap pair, in a routing cell that the strap nearly filled, so the clearance was raised to
0.3 um. The two mid spans of r10 have 8.6 um of M3 and M5 at their ends, within the check's
30 um.

A spacing rule that kept one free M7 track beside every span was tried as well. The router then
took 7 min 47 s for the first tenth of its first pass, against 2 min 9 s in r9, and had not
reached the second tenth after 19 minutes, so the rule was dropped and the spans rely on their
spread pins.

Detailed route
--------------

The tile routed with 0 violations at 8 threads in 2,740 s (835, 114, 69, 1, 1 and 0 over the
passes; r9 took 4,173 s). ``checks/ring_stages.tcl`` on the routed database:

.. code-block:: text

   FAIL wires: ring span ring_mid\[78\] has 47.0 um below M7 (M7 186.4 um)
   ep_tile: 1540 ring spans over 50 um tall, 1540 with wires, at most 47.0 um below M7 (allowed 30 um)
   ep_tile: ring 512 of 512 bits pass exactly 2 flops (2 flops on 512 bits), 1024 ring flops traced to their clock and scan enable

One span fails the M7 rule, against 46 in r9, and none runs off M7 over a partition.

On the route's extraction 73 ring pins are over 320 ps at SS (the flow's timing), against 210
in r9, and the worst is 383.7 ps (``u_ring_south.stage[482]$_DFF_P_/D``) against 1.39 ns:

.. list-table::
   :header-rows: 1

   * - slew at the span's load (SS)
     - pins
   * - under 150 ps
     - 1,131
   * - 150 to 250 ps
     - 262
   * - 250 to 320 ps
     - 70
   * - over 320 ps
     - 73

Every span over the limit has another span on both neighbouring M7 tracks for its whole length.
``ring_lower_482`` carries 48.0 fF of coupling in its 54.6 fF, 24.0 fF to each neighbour
(``ring_lower_483`` on one side), where ``ring_lower_100`` carries 9.7 fF of 22.3 fF, all to
``ring_lower_102``. The spread pins did not stop the router from taking neighbouring tracks.

ECO and final
-------------

The ECO ran its two rounds at 8 threads in 6,213 s, on the flow of commit 2aa9f52 (merged to
main as 18d43a6).

.. list-table::
   :header-rows: 1

   * - ECO round (flow, extracted parasitics)
     - setup at SS before / after repair
     - hold at FF before / after repair
     - delay buffers of the routed balance
     - nets rerouted
   * - 1
     - +56.1 / +146.2 ps
     - -23.5 / +17.1 ps
     - 14 (groups 463.9 to 535.7 ps, none on the clusters)
     - 2,160
   * - 2
     - +44.3 / +42.3 ps
     - +19.2 / +26.1 ps
     - 4
     - 158

The final database reads setup +20.9 ps at SS and hold +18.6 ps at FF in the flow.

Partial sign-off and own checks
-------------------------------

As for r9, the final tile was judged by ``--only
timing,electrical,slack,corners,clocks,ir,power,levels,parasitics`` (6 jobs), so it is no
sign-off; DRC, LVS and mutants did not run.

.. list-table::
   :header-rows: 1

   * - group or check
     - r9
     - r10
   * - slack
     - setup +111.0 ps, hold +20.2 ps
     - setup +20.9 ps, hold +17.4 ps
   * - electrical, slew at SS
     - 220 pins, worst 1.39 ns
     - 78 pins, worst 383.7 ps
   * - clocks
     - 66.6 ps at TT on one clock pin
     - every item passes
   * - ir (sign-off's point loads)
     - 3.29% and 3.51%
     - 3.29% and 3.51%
   * - power
     - 389.9 mW
     - 389.4 mW
   * - ring check
     - 46 spans below M7
     - 1 span, ``ring_mid[78]`` with 47.0 um below M7 at its ends

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 161 s
           fail slew/func/SS: 78 pins over; worst u_ring_south.stage[482]$_DFF_P_/D 0.3837 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed, 255 s
           fail pending/slew/*/TT: nothing fails under the pending row ep_tile:clocks:slew/*/TT: remove the row
   figures: power_mw=389.37 period_ns=1.25 setup_slack_ns=0.020871 hold_slack_ns=0.017409
   FAIL setup: WNS -39.0 ps, worst paths:
         -39.0 ps  u_eval_rst_sync.stage2$_DFF_PN0_/QN -> u_cluster1/u_level_seq.u_scan.hit_level[0]$_DFFE_PP_/D
   FAIL insertion: eval_clk: 612.5 ps at the latest sink, the limit is 595 ps; 1 of 12571 sinks over
   scan shift: PASS ep_tile, chains of 3120, 3125, 3120, 3125, 97 stages in 333 s

The own checks read this run's netlist and parasitics for the tile and the partitions' signed-off
runs:

.. list-table::
   :header-rows: 1

   * - check
     - r9
     - r10
   * - flat timing
     - passes in all four sessions
     - fails func at SS: setup -39.0 ps on six paths from ``u_eval_rst_sync.stage2`` into
       ``u_cluster1``'s level sequencer; the other three sessions pass (hold +3.3 ps at FF)
   * - flat clock at SS
     - insertion 504.7 to 609.8 ps, skew 105.1 ps
     - insertion 503.2 to 612.5 ps, skew 109.3 ps
   * - flat clock at FF
     - passes, skew 79.8 ps
     - passes, skew 80.6 ps
   * - scan shift
     - passes
     - 1,024 of 1,024 ring flops traced on the chains
   * - tile IR, spread loads
     - 0.740% and 0.840%
     - 0.640% and 0.720%
   * - summed IR
     - 1.606% and 1.746%
     - 1.506% and 1.626%

The flat setup miss is the cluster's reset. In the tile's own timing with the cluster's view the
same path reads +20.9 ps (``u_eval_rst_sync.stage2`` to ``u_cluster1/eval_rst_n``), with a
195 ps slew at the pin from an ECO buffer on a long wire. In r9 it passed flat. The cluster's slow view
gives the pin's setup as one scalar figure (317.6 ps rising, 338.8 ps falling), so the tile's
timing cannot see that a slow edge at the pin slows the cluster's internal path. The ECO must
therefore hold the slew at partition pins near what the views assume, or the views must carry
slew-indexed checks.

The flat clock now has one sink over the insertion limit, ``u_regs.ld_req_q[3]`` at 612.5 ps.
Its own buffer mended its pin slew but not the latency of the 130 um wire to it. Without it the
latest sink is ``u_regs.ld_req_q[1]`` at 593.1 ps and the skew 89.9 ps, both within the limits.
The routed balance this time put no delay buffer on the clusters, whose latest sinks (cluster 3,
589.9 ps) stay under 595 ps.

Ring spans routed again with a spacing rule
-------------------------------------------

A second ECO on the same route gave the spans over 300 ps at their load (73 of them) a rule with
twice the M7 spacing, defined for M7 alone, removed their wires and routed them again with the
round's other changed nets. The router went through 5,287, 240, 174, 45 and 0 violations, 1 h
53 min for the round against 51 min without the rule, and then stopped on a segmentation fault
while it wrote its wires back (``odb::dbWireEncoder::newPath`` under ``drt::io::Writer::updateDbConn``),
most likely on a wire of a ruled net on a layer that the rule does not define. The earlier trial
of the rule on every span defined all layers, and it was stopped before it wrote anything back. No database came of it, and the
ECO is not part of the flow.

The tile's final picture is runs/r10-tile-final.png (the flow's picture of ``6_final.odb``, scaled
down): the ring's spans cross the middle third on M7 in pink, with their cells in the north and
south strips and the two channels.

Whole sign-off
--------------

The final tile of r10 then had a whole ``signoff run`` (4 jobs on 4 cores, alongside run r11),
the first since r4. It ends in SIGNOFF FAIL, on ``record`` alone: the run's main figures were
not in runs/signoff.csv, which only a run with ``--record`` writes. Every other group passes or
fails only on a pending row.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2081 s
   PASS  lvs          7 of 7 items passed, 2593 s
   PASS  mutants      2 of 2 items passed, 9131 s
   PASS  drc          3 of 3 items passed, 12760 s
           note: the deck ran on 420 of the die's 2100 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   FAIL  record       54 of 55 items passed, 0 s
           fail listed: 14 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, ...
   SIGNOFF FAIL ep_tile (not signed off): 27 passed; failed: record; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

Slack (36 items), clocks (16), corners, parasitics, equiv, rtl, gatesim, bench, coverage,
crossings, constrained, exceptions, sdc, placement, macros, grid, routing, power, size,
structure and goals pass. ``electrical`` holds the 78 slew misses and ``ir`` the tool row, both
as before. DRC set the run's length: 3 h 33 min on four shared cores.
