t1: clock tree and global route of the tile
============================================

Trials of the tile's clock tree and global route on the p2 placement of the top, with the
partitions' views written from their clock-tree databases (``4_cts``, placement parasitics).
They decide how the tile's eval clock is built and which global router the tile uses. The
figures are estimates: the views came from an unrouted stage, whose clock latency reads about
90 ps short at the slow corner (see below), and the SRAMs' timing is typical-only.

Stock tree
----------

With the partitions' clock pins left on ``eval_clk``, the tool builds a macro tree to the five
pins and a register tree to the tile's 1,238 free-running sinks, then inserts 38 delay buffers to
balance the two. The tile's registers came out between 517 and 711 ps at the slow corner, and the
latency report spans 296 ps. With the partition pins taken off the net, the register tree alone
still spanned 265 ps (383 to 648 ps), with nine or ten buffer levels and one leaf buffer 111 ps
behind its parent::

    clkbuf_3_1_1_eval_clk_regs/Y   28.37   397.68
    clkbuf_leaf_0_eval_clk_regs/Y 111.62   547.85

The H-tree spans the whole core, and its branch points fall over the partitions, where no cell
can stand, so legalization pulls the buffers into the channels and leaves long, uneven wires.

Clock lines
-----------

The stage now builds one buffered line from a root buffer at the pin to each group of sinks, in
the channels and strips only (``flow/ep_tile/cts.tcl``), builds local trees below the line ends,
and delays every early group until it meets the latest. Two balancing passes:

.. list-table::
   :header-rows: 1

   * - group
     - after the trees (ps)
     - delay buffers
     - after balancing (ps)
     - after repair (ps)
   * - hub registers
     - 199.4
     - 12 + 1
     - 451.5
     - 437.8
   * - hub clock gates
     - 205.4
     - 11 + 2
     - 457.3
     - 459.3
   * - port registers
     - 347.4
     - 5
     - 444.3
     - 445.3
   * - ring north
     - 345.6
     - 5
     - 442.5
     - 460.8
   * - ring south
     - 409.6
     - 2
     - 448.3
     - 465.9
   * - ``u_cluster0`` to ``u_cluster3``
     - 318.1 to 452.9
     - 0 to 6 + 1
     - 437.8 to 457.2
     - 444.4 to 451.0
   * - ``u_exchange``
     - 240.8
     - 10 + 1
     - 454.1
     - 455.4

The partitions' figures are the arrival at the pin plus the middle of the view's min and max
clock tree path. The group means span 28 ps after repair, against 265 ps for the stock tree.

Hold on the ring inputs
-----------------------

Every ``ring_in`` bit missed hold by up to 65 ps at the slow corner::

    u_ring_north.stage[5]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  522.46  457.45  -65.02 (VIOLATED)

The input's minimum delay of 0 counts from the port registers' mean arrival, and with 5% OCV each
way a 450 ps tree is 45 ps later on the capture side than on the launch side. Hold repair with
buffers alone stopped at its buffer limit (RSZ-0060, 2,048 buffers). With the platform's HB delay
cells allowed for hold and no buffer limit, 1,207 cells closed it: setup +102.6 ps and hold
+40.6 ps at the slow corner, hold +14.6 ps at the fast corner.

Partition views before routing
------------------------------

The views read the clock wires with the platform's estimate, which for the cluster gives a
clock tree path of 167.8 to 247.2 ps at the slow corner, while the same database with the
clock on M5 (as the tree was sized) gives 228 to 331 ps. The tile is therefore built only
from views written from the routed partitions with their extracted parasitics.

Global route
------------

FastRoute left 331,403 gcells of overflow after two iterations, nearly all with zero capacity
over the partitions: broadcast nets such as ``ld_wdata[17]`` drive the west-edge pins of a
western and an eastern cluster, and their straight route crosses the western one. Fifty extra
iterations at about two minutes each had not cleared it after 18. CUGR (``global_route
-use_cugr``) routed all 9,167 nets in 18 s with no wire overflow, through the channels. The
resizer cannot build its trees from CUGR's routes (RSZ-0074), so the tile is not repaired at
global route; it is repaired after the clock tree and again on the routed database.

Not checked here: detailed routing of the tile, the fast corner of the balancing (the groups
are balanced at the slow corner only), and the flat skew with routed views.
