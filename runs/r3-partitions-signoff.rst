r3: partition ECO and second whole sign-off; the tile's first detailed route
===========================================================================

Both partitions were repaired again from their r1 routes by the ECO stage at commit 8570e7e
(placement estimates under the extracted parasitics, slew repair, setup repair to 0 ps, then
hold repair to 10 ps with the hold cells freed), filled, extracted and streamed, and each was
judged by a whole ``signoff run`` (8 jobs, ``build/signoff/<level>``). The routed cluster is in
r3-cluster-route.png. The bench had gained the
programs ``exchange_5`` and ``quiet_1``. Slack figures rest on the SRAMs' typical-only views, so
they are estimates.

ECO
---

.. list-table::
   :header-rows: 1

   * - figure
     - ep_cluster
     - ep_exchange
   * - before repair, setup SS / hold FF (flow)
     - -11.1 / -46.1 ps
     - -5.0 / -11.3 ps
   * - slew misses found, hold buffers
     - 5, 202
     - 86, 13
   * - nets rerouted, final markers
     - 1,877, 0
     - 1,164, 0
   * - stage time (two side by side, 8 threads each)
     - 62 min
     - 49 min
   * - final setup SS / hold FF (flow)
     - -1.5 / +2.4 ps
     - +9.4 / +8.4 ps

Sign-off
--------

The exchange passes 24 checks and fails only electrical (as pending) and record::

    OPEN  electrical   slew/func/SS: 30 pins over; worst place7060/A 0.3506 ns (at most 0.32)
    PASS  slack        setup +10.1 ps, hold +1.1 ps
    PASS  mutants      all: 29 of 30; control: 18 of 20 (the pending row then failed as stale)

The cluster passes 23 checks::

    FAIL  slack        setup/func/SS: -0.001545 ns, u_net.g_operand[0].u_copy.u_macro/rdata_out[28]
                       to u_core.wb_results[4]$_DFF_P_/D; 1 of 7155 endpoints
    FAIL  electrical   slew/func/SS: 44 pins over; worst place5623/A 0.4259 ns (at most 0.32)
    OPEN  clocks       port_skew/func/SS/eval_clk: 0.095623 ns (at most 0.0625), 70 of 698
    PASS  mutants      all: 26 of 30; control: 14 of 20

Hold now passes at both partitions (cluster +3.9 ps, exchange +1.1 ps at FF), and so do both
partitions' own mutant draws, so those pending rows are gone. In both runs the record check
failed only because the 13 figures of the new ``quiet_1`` program were not yet in
runs/signoff.csv. ``signoff run --only bench --record`` then wrote them.

The cluster's new slew misses come from the ECO itself. The worst pin is driven by a hold
buffer (``hold7344``, BUFx2) on a net that the flow's final extraction also reads at 426 ps,
and no slew repair follows the hold repair. The exchange's 30 pins are what remained of 165
after one slew repair. Both need one more repair round on the routed database, with slew
repair after hold repair.

Own checks on the finals
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ep_cluster
     - ep_exchange
   * - utilization (46% and 44%, within 2 points)
     - 46.36%, pass
     - 44.79%, pass
   * - SLVT share (at most 28%)
     - 13.42%, pass
     - 0.41%, pass

Tile
----

From the partitions' new finals, the tile was rebuilt through placement, its clock lines and
global route (8 threads). The groups were balanced at the slow corner to 548 to 565 ps, about
110 ps later than in run t1, because the final views carry the partitions' routed clock
latency. Hold repair added 1,226 buffers. CUGR left no overflow. Setup WNS is +135.4 ps at SS and
hold WNS +3.7 ps at FF on global-route estimates. The detailed route's first pass left 813
markers, and the route was clean after five more passes (58 minutes in all, on a machine
that also ran both sign-offs).

The tile's ECO read setup +153.7 ps and hold -11.1 ps at FF on its extraction, repaired 23 nets
and added 3 hold buffers. It then failed in its global route, which rerouted the whole routed
tile by CUGR::

    Total wire overflow:   206
    [ERROR GRT-0076] Net cyc_end_req does not have route guides.

The tile's ECO now reroutes only the changed nets by incremental global route, as the
partitions' does (commit ebdf861). Its detailed route was still running when this record was
written, so the tile has no final database, GDS or sign-off yet.

The flat insertion delay is likely over its limit. A partition's pin is balanced on the middle
of its view's earliest and latest clock latency, and the cluster's registers spread over 119 ps
(its sign-off clock skew), so its latest registers come about 60 ps after the balanced 560 ps,
near 620 ps against 595 ps. This is an estimate from those figures; the flat clock check has
not run. The cluster's new tree (memory feeds off the register branches, which takes out most
of the spread) and a faster clock line to the far clusters are the two levers.
