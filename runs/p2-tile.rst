p2: the tile placed with the partitions' abstracts
==================================================

The partitions' abstracts (LEF, and a Liberty view per corner written in a session of its own
from the functional SDC without the clock driver) came from their placed databases. The tile
was synthesized with the partitions as black boxes and placed on the planned floorplan.

The first tile outline, derived from a 190 x 180 um cluster, was 406.2 x 503.6 um, 1.240 times
as tall as wide, with every channel already at 12 um. The cluster was reshaped to the same area
at 194.0 x 176.3 um, and the tile became 414.2 x 496.3 um (1.198).

.. code-block:: text

   floorplan: north strip                  7.35 um
   floorplan: channel under clusters 0, 1  11.81 um
   floorplan: channel over clusters 2, 3   11.98 um
   floorplan: south strip                  20.26 um
   floorplan: hub                          46.01 um wide
   floorplan: port strip                   18.02 um wide

The port strip is 18 um and not 12 because tapcell removes rows under 14 um. At 12 um the port
registers were placed in the lower channel, 30 to 60 um from their pins.

The first partition views gave the unbuilt partition clock 2.36 ns of tree delay, which the top
read as insertion delay. The abstract script leaves those arcs out until the source database has
a clock tree. The partitions' ``scan_en`` pins had 3.3 pF behind them and showed 0.7 to 1.66 ns
of slew at the top, because functional case analysis hides the net from repair. The partition
placement now buffers it with the case analysis lifted, and the pin is 1.3 fF.

.. list-table::
   :header-rows: 1

   * - figure
     - before (190 x 180 cluster)
     - after (p2)
   * - tile outline
     - 406.2 x 503.6 um (1.240)
     - 414.2 x 496.3 um (1.198)
   * - tile setup WNS, slow
     - +189.7 ps
     - +171.4 ps
   * - tile hold WNS, fast, ideal clocks
     - -5.2 ps (512 ``ring_in`` paths)
     - -5.2 ps
   * - cluster ``scan_en`` worst SE slew
     - 30,386 ps
     - 120 ps

Still open: 13 slew violations of up to 9 ps on the load-bus broadcast buffers toward clusters 2
and 3, hold (no clock tree), and routing. The ring's 1,024 flops each drive an inverter because
the kit's flops have only QN outputs.
