p1: first placement of the partitions
=====================================

Both partitions ran from ORFS synthesis (``CORNER = WC``, empty adder map, ABC speed script at
1250 ps) through our own floorplan, power grid, scan swap and placement stages at 8 threads.

Synthesis gave 29,818 cells for ``ep_cluster`` and 32,640 for ``ep_exchange``, of which 3,498
and 4,991 are ABC buffers that the floorplan stage removes. The plan had 20,500 and 20,900.
ABC's area script made the cluster larger (33,546 cells), so the speed script stays. The
exchange is larger than planned because its 128 select trees of 128:1 alone come to about
16,000 two-input mux equivalents, and ABC maps them with inverters and buffers.

The cluster's first outline of 180 x 170 um placed at 49%, so it became 190 x 180 um, which
placed at 45.2% and leaves room for the clock tree and the SRAM input hold buffers. The
exchange at 306 x 90 um placed at 49% and became 340 x 90 um (44.2%). ABC put 46% of the
exchange's cells in SLVT, so the exchange maps to LVT and RVT only.

Worst paths after placement:

.. code-block:: text

   ep_cluster   eval_rst_n -> u_level_seq.u_scan.hit_level[*]       +43.7 ps  (reset tree, 500 ps outside)
   ep_cluster   u_core.ev_second_half[3] -> u_core.wb_results[9]   +136 ps   (evaluation loop)
   ep_cluster   net-store macro -> u_core.wb_results                +152 ps
   ep_exchange  eval_rst_n -> u_xbar.routed_q[90]                   +9.0 ps   (reset across 340 um)
   ep_exchange  u_xbar.routed_q[125] -> port_out[61]               +14.5 ps  (875 ps outside)

The evaluation loop, the path the plan names as the risk, has 136 ps to spare at placement. The
tightest paths are the synchronous reset trees, which span the whole partition.

Not judged here: hold (no clock tree yet), routing, and anything after placement.

.. list-table::
   :header-rows: 1

   * - figure
     - ep_cluster
     - ep_exchange
   * - cells after synthesis
     - 29,818
     - 32,640
   * - cells after placement, no taps
     - 28,916
     - 30,798
   * - SLVT share after placement
     - 13.8%
     - 0.03%
   * - scan chains
     - 661, 662, 661, 662
     - 123, 124, 123, 124
   * - utilization after placement
     - 45.2%
     - 44.2%
