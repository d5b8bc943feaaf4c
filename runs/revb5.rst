revb5: revision B with the grid over the reserve
================================================

Run revb5 builds revision B's tile again on run r14's final tile, with the ECO of commit ab56c2c.
Its only change from revb4 is the grid over the reserve in the south strip. Revision B's
exchange is the database and GDS of revb2, which its own whole run signed off, so its steps did
not run. The tile's steps ran on 8 threads. Slack figures rest on the SRAMs' typical-only views,
so they are estimates.

.. image:: revb5-tile-final.png

Grid over the reserve
---------------------

In revb4 the 512 exit port buffers read 178.82% of drop, because revision A's grid stage ran
with the reserve's M4 and M6 obstructions in place and left the strip's east part without M5 and
M6 straps (runs/revb4.rst). The ECO now lifts the obstructions and builds the grid again from
the grid stage's own definition (flow/ep_tile/grid.tcl, which the grid stage sources too and
with which it writes the same 71,801 shapes as before), ahead of the incremental global route.

A first trial of this on a copy of r14's final database showed that pdngen, run on a routed
tile, leaves out every shape that a routed wire stands in the way of. Outside the reserve it
dropped 2,132 of revision A's vias (1,638 from M6 to M7, 384 from M7 to M8 and 110 from M5 to
M6) and 86 strap pieces, among them whole M7 straps over the ring's spans. The trial of revb4, which
kept none of them, read 12.54% of drop elsewhere. The ECO therefore puts back, as it was, every
shape of revision A's grid that the new grid lacks, and stops if one is still missing. A second
lesson was that the grid has to be rebuilt before the timing graph exists. With it built after
the constraints were read, the session stopped with ORD-2008 right after pdngen.

.. code-block:: text

   eco: grid shapes over the reserve before: {VDD M1} 34 {VDD M2} 34 {VDD M7} 13 {VDD M8} 1
        {VDD M9} 6 {VDD via} 19 ...
   eco: grid of 71801 shapes built again as 76825, 2252 of revision A's put back, 79077 in all
   eco: grid shapes over the reserve after: {VDD M1} 34 {VDD M2} 34 {VDD M3} 850 {VDD M5} 25
        {VDD M6} 4 {VDD M7} 26 {VDD M8} 1 {VDD M9} 6 {VDD via} 2721 ...

The straps and vias that pdngen built over the reserve stand clear of revision A's routed wires,
since it left out any that met one. The exit nets were then routed around them.

ECO and route
-------------

The repair made the same changes as in revb4. The exit nets' guides moved a little from M6 to
M4, and the first pass of the detailed router found more violations where the new vias meet
revision A's wires, but it converged in five passes.

.. code-block:: text

   eco: 3 cells added, 824 moved, 512 resized
   eco: exit nets by layer of their longest horizontal guide: M2 0 M4 216 M6 296
   eco: exit net slew from the guides, worst five:
     output2353/A 188.3 ps
   eco: 1541 nets to reroute
   [INFO DRT-0199]   Number of violations = 1550.   (then 103, 59, 1, 1, 0)
   ep_tile revision B eco: done in 3332 s          (21.4 GB peak)

Final took 48 s, GDS 49 s and the picture 9 s.

Sign-off
--------

The whole run with ``--record`` (eight jobs, 6,483 s for its longest group, DRC on 420 of the
die's 2,100 windows) ends in SIGNOFF OPEN: 29 groups pass, among them drc, lvs, equiv, rtl,
mutants, frozen, timing, clocks, levels and power, and only IR drop stays open, on its tool row.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.2861 % (at most 2), 23 mV at u_cluster2 (110.115, 109.263)
           fail drop/VSS: 3.5051 % (at most 2), 24.5 mV at u_cluster1 (316.131, 399.321)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 6483 s
   PASS  levels       2 of 2 items passed
   SIGNOFF OPEN ep_tile_revb (not signed off): 29 passed; open: ir

The IR drop is now revision A's figure to the last digit, and its worst nodes are again the
single M1 nodes at the clusters' centres where the solver loads each partition's whole current
(the tool row of revision A's tile). The exit buffers read 0.6985 V on VDD (``output2562`` at
412.911, 1.35 um, 0.22% of drop) and 1.2 mV on VSS, against -0.332 V and 820 mV in revb4. The
pending row for revision B's IR drop is now the same tool row as revision A's, with the
project's own IR check standing in.

.. list-table::
   :header-rows: 1

   * - figure
     - revb4
     - revb5
   * - setup at SS
     - +75.5 ps
     - +75.5 ps (reset into cluster 3)
   * - hold at FF
     - +21.2 ps
     - +21.2 ps
   * - ``xin`` setup at SS
     - +116.9 ps
     - +116.6 ps (``xin0[9]`` to ``u_xport.in_q[9]``)
   * - ``xout`` setup at SS
     - +345.2 ps
     - +345.6 ps (``xout0[8]``)
   * - ring exit setup at SS
     - +286.1 ps
     - +294.8 ps (``ring_out[252]``)
   * - ``xin`` hold at FF
     - +49.2 ps
     - +49.7 ps (``xin3[14]``)
   * - ring exit hold at FF
     - +104.1 ps
     - +103.1 ps (``ring_out[1]``)
   * - slew pins over 320 ps
     - 0 (worst 291.2 ps)
     - 0 (worst ``wire2801/A``, 291.2 ps at SS)
   * - exit buffer supply (VDD)
     - -0.332 V
     - 0.6985 V
   * - IR drop (sign-off)
     - 178.82% and 117.14%
     - 3.286% and 3.505% (tool row)
   * - power at TT
     - 341.24 mW (exchange by its Liberty only)
     - 390.73 mW

Own checks
----------

Every own check of revision B passes on revb5:

.. code-block:: text

   PASS change count                 (1,339 at the tile: 3 added, 824 moved, 512 resized; none at the exchange)
   PASS ring exit: 512 pins on the east third of the south edge in revision A's order
   ep_tile: ring 512 of 512 bits pass exactly 2 flops, every span at most 20.8 um below M7
   scan shift: PASS ep_exchange, chains of 123, 124, 123, 124 stages
   scan shift: PASS ep_tile, chains of 3120, 3125, 3120, 3125, 97 stages
   PASS flat timing (func and shift, slow and fast): setup +35.9 ps at SS, hold +2.5 ps at FF
   eval_clk: insertion 502.9 to 591.7 ps (mean 549.8), skew 88.8 ps at SS; 81.9 ps at FF
   ep_tile VDD: 0.800% (5.58 mV), worst at clkbuf_1_0__f_clkline_ring_south_7_net (171.94, 2.97)
   ep_tile VSS: 0.770% (5.39 mV), worst at clkdelay_routed_ring_south_2 (208.60, 3.78)
   VDD: ep_cluster 0.866% + ep_tile (spread loads) 0.800% = 1.666% (at most 3%)
   VSS: ep_cluster 0.906% + ep_tile (spread loads) 0.770% = 1.676% (at most 3%)

The spread-load drop of revision B's tile is higher than revision A's (0.63% and 0.70% in r14),
and its worst nodes moved from the north ring strip to the south one, west of the reserve. The
512 stage 2 inverters that the ECO took to INVx5 stand in those rows, which is a likely cause,
but it was not traced further.

Hand-off views of revision B were written again from revb5 (``make handoff-revb``). The LEF's
exit pins run from x = 276.300 to 414.108 um at their centres, and the tile view's ``eval_clk``
arcs match revb4's within 0.1 ps.

Not run
-------

``signoff run --release``, since the run is not SIGNOFF PASS.
