r11: a free M7 track beside every ring span
============================================

Run r10 left 73 ring spans over the 320 ps slew limit at SS, each with another span on both
neighbouring M7 tracks for its whole 200 um over a cluster (48 fF of its 54.6 fF was coupling),
plus five ECO buffers whose inputs came back from the last round's reroute over the limit, one
span below M7 at its ends, a flat setup miss at cluster 1's reset and one register over the flat
insertion limit (runs/r10-tile-ring.rst). A spacing rule on the spans had made the router 3.6
times slower, so r11 keeps the rule out of the router and shapes the M7 that it sees instead.

Changes
-------

- Over the clusters, every other M7 track in the ring's columns is closed by an obstruction half
  a wire wide (``flow/ep_tile/groute.tcl``), so a wire there always has a free track on at least
  one side. M7 keeps no reserve at global routing.
- The bits no longer move to the edge of a strap pair when their pins would fall in it: each
  bit's spans take one x, the bits sharing out the M7 between the pairs evenly, 0.224 um apart
  (``flow/ep_tile/ring.tcl``).
- A register over 50 um from its leaf buffer gets its own buffer halfway along the wire, fed
  from the net ahead of the leaf buffer (``flow/ep_tile/cts.tcl``).
- The tile's ECO buffers every partition input within 150 ps of its setup limit and over 60 ps
  of slew beside the pin, keeps 30 ps of setup margin, routes again the ring spans that leave M7
  for more than 25 um or miss 300 ps at their load, and runs a third round
  (``flow/scripts/eco.tcl``, ``flow/ep_tile/run_stage.sh``).

Global route
------------

Each form was globally routed at 8 threads on the clock tree of r11. A span counts as off M7
when its guides hold more than 5 um of M3 and M5. The forms A to C counted only the spans over
the exchange and the lower clusters.

.. list-table::
   :header-rows: 1

   * - form
     - overflow
     - spans off M7
   * - r10: no closures
     - 1
     - 0 (2 with 8.6 um at their ends)
   * - A: odd tracks closed over every partition, obstruction one wire wide
     - 7
     - 30 (lower and exchange spans only)
   * - B: as A, half a wire wide
     - 7
     - 30 (lower and exchange spans only)
   * - C: as B, spans spread between the strap pairs
     - 6
     - 6 (lower and exchange spans only)
   * - D: as C, M7 reserve 0.1 instead of 0.2
     - 3
     - 2, both over the upper clusters
   * - E: as D, closures over the clusters only
     - 3
     - 2
   * - F: as E, no M7 reserve
     - 0
     - 3, two of them down the middle channel
   * - r11: as F, closures only within the clusters' x, middle channel open
     - 1
     - 1 (``ring_mid[51]``)
   * - as r11, even tracks closed
     - 2
     - 1 (``ring_mid[51]``)

The spans that the strap pairs had displaced were the ones that did not fit (A and B): they
stood two and three to a routing cell at the pairs' edges, where half the tracks were now gone.
Spreading the bits between the pairs cured most of it (C). Closing the middle channel's M7 as
well, where the hub's vertical nets also run, sent two spans down the channel (F), so it was
left open. ``ring_mid[51]`` went down the west channel with either parity of closed tracks, so
its cause is local to its routing column and was not found. The ECO handles such a span.

Detailed route
--------------

The tile routed with 0 violations at 8 threads in 2,994 s (r10: 2,740 s). ``checks/ring_stages.tcl``
on the routed database:

.. code-block:: text

   FAIL wires: ring span ring_lower_10 has 35.8 um below M7 (M7 200.5 um)
   FAIL wires: ring span ring_mid\[14\] has 37.0 um below M7 (M7 191.2 um)
   FAIL wires: ring span ring_mid\[51\] has 470.9 um below M7 (M7 0.0 um)
   FAIL wires: ring span ring_mid\[52\] has 36.8 um below M7 (M7 185.7 um)
   ep_tile: ring 512 of 512 bits pass exactly 2 flops (2 flops on 512 bits), 1024 ring flops traced to their clock and scan enable

On the route's extraction (the flow's timing at SS), three ring pins are over the limit, against
73 in r10:

.. list-table::
   :header-rows: 1

   * - slew at the span's load (SS)
     - r10
     - r11
   * - under 150 ps
     - 1,131
     - 1,359
   * - 150 to 250 ps
     - 262
     - 156
   * - 250 to 320 ps
     - 70
     - 18
   * - over 320 ps
     - 73
     - 3

The three are ``ring_mid[51]`` (1,033 ps, routed down the west channel) and ``ring_lower_252``
and ``ring_lower_294`` (381 and 391 ps, 54 fF each), which run along the open middle channel
with a span on both sides. The ECO's first round took these three and the four other spans with
more than 25 um below M7 (``ring_lower_10``, ``ring_mid[14]``, ``[15]`` and ``[52]``, 28.2 to
37.0 um) for repair: the closures within 1.5 um of the five over the clusters were taken off and
their wires removed, and the two along the middle channel got a BUFx6f halfway.

ECO
---

The ECO's rounds 1 and 2 ran the script of commit b207f1a at 8 threads. Round 1 took 59 min
and round 2 48 min. The figures are the flow's on each round's extraction:

.. list-table::
   :header-rows: 1

   * - ECO round
     - setup at SS before / after repair
     - hold at FF before / after repair
     - cells added
     - nets rerouted
   * - 1
     - +145.2 / +72.1 ps
     - -2.7 / +26.0 ps
     - 16 delay buffers of the routed balance, 1 partition input buffer
       (``u_cluster3/eval_rst_n``), 2 ring repeaters, 160 slew buffers, hold buffers
     - 2,285
   * - 2
     - +66.4 / +46.3 ps
     - +18.1 / +26.0 ps
     - 6 delay buffers, 1 partition input buffer (``u_cluster1/eval_rst_n``), 52 slew buffers
     - 176

The two spans along the middle channel came out of round 1 with their repeaters and passed.
The five spans over the clusters came back exactly as before: removing a span's wire does not
make the incremental global route redo the net, so the router followed its old guides. With
one of the span's pins taken off and put back, a trial on round 1's database gave the four
spans that dip at their ends new guides on M7 with 2.3 um of M3 and M5, and ``ring_mid[51]``
new guides on M7 only after its end cells had moved one routing column east (176.7 um of M7
and 16.0 um of M3 and M5). Round 2 itself found the five spans unchanged.

Round 2's session wrote its database and then stopped on a script error, because the script
file had been edited while the session ran (the interpreter reads its script as it goes). The
third round ran with the script of commit cf1876b, which carries both changes above. Its
reroute of 53 nets ended with no violation, but the final placement check failed: the ring
inverter that the span repair had moved was locked where it stood, over two input buffers,
because the lock kept every cell whose master had not changed (DPL-0033). No database came of
that round. The lock now also requires an unchanged place (commit 42b32d8), which has not run
yet. The final database of r11 is therefore round 2's, taken through final and GDS.

Partial sign-off and own checks
-------------------------------

The final tile was judged by ``--only
timing,electrical,slack,corners,clocks,ir,power,levels,parasitics`` (6 jobs), so it is no
sign-off; DRC, LVS and mutants did not run on r11 (they pass on r10, runs/r10-tile-ring.rst).

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 135 s
           fail slew/func/SS: 7 pins over; worst u_ring_upper_repeater_51/A 0.8523 ns (at most 0.32), eco_slew_105/A 0.4592 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 136 s
   PASS  clocks       16 of 16 items passed, 217 s
   OPEN  ir           0 of 2 items passed, 642 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: power_mw=388.87 period_ns=1.25 setup_slack_ns=0.062304 hold_slack_ns=0.020785

.. list-table::
   :header-rows: 1

   * - check
     - r10
     - r11
   * - setup at SS, hold at FF (sign-off)
     - +20.9 ps, +17.4 ps
     - +62.3 ps, +20.8 ps
   * - slew at SS
     - 78 pins, worst 383.7 ps (73 ring spans)
     - 7 pins, worst 852.3 ps (``ring_mid[51]``; six ECO buffer inputs up to 459.2 ps)
   * - ring spans over 320 ps at their load (flow)
     - 73
     - 1
   * - ring check, spans below M7
     - 1
     - 4 (``ring_mid[51]`` 470.9 um; three at 35.8 to 36.8 um)
   * - flat timing
     - func at SS fails, setup -39.0 ps
     - passes in all four sessions (setup +29.1 ps at SS, hold +3.5 ps at FF)
   * - flat clock at SS
     - 503.2 to 612.5 ps, skew 109.3 ps
     - 502.9 to 598.3 ps, skew 95.4 ps
   * - flat clock at FF
     - passes, skew 80.6 ps
     - passes, skew 79.8 ps
   * - scan shift
     - passes
     - passes, 1,024 ring flops on the chains
   * - tile IR with spread loads, summed IR
     - 0.640% and 0.720%, 1.506% and 1.626%
     - 0.630% and 0.700%, 1.496% and 1.606%
   * - sign-off IR (point loads, tool row)
     - 3.29% and 3.51%
     - 3.29% and 3.51%
   * - power
     - 389.4 mW
     - 388.9 mW

The closures did what they were for: of the spans on M7, none is over the limit. The flat setup
miss is gone, and the reset into cluster 1 now passes through the buffer that round 2 put beside
its pin. The far hub register no longer sets the insertion, and skew is within its limit, but
two sinks of cluster 0 came 3.3 and 0.4 ps over 595 ps (the schedule SRAM's clock in
``u_sched.g_macro[5]`` and ``sts_work``).

What is still open, each with its cause:

- ``ring_mid[51]`` runs down the west channel on M3 (852 ps at its load). The global router
  sends it there whatever the closures around it; with its end cells one routing column east it
  took M7 in a trial. The ECO that does this has not completed a round.
- Six buffers that round 2 put on long nets are over the limit at their inputs (up to 459 ps),
  as five were in r10, since no round checked the second round's wires. The third round exists
  for them and was the one that stopped.
- Three spans dip below M7 for 35.8 to 36.8 um at their ends. New guides were drawn for them in
  the trial, which did not go on to detailed routing.
- Cluster 0's two latest sinks are 3.3 ps and 0.4 ps over the insertion limit.

The picture is runs/r11-tile-final.png (the flow's picture of ``6_final.odb``, scaled down).
