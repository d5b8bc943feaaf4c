rel1: the build from a clean checkout
=====================================

``make signoff`` was started from a fresh clone of commit ab56c2c into an empty build folder,
held to 7 of the 15 cores (CPUS=0-6) with the committed thread counts. From the middle of the
tile's ECO on, its processes were given all 15 cores while nothing else ran, which changes the
run time and not the result, since the thread count stays at 8. A session's end stops
it, and the next ``make signoff`` in the same checkout and folder goes on from the content keys,
redoing only the stage that was cut off. The checkout was brought forward to commit 1af79e6
between stages. The commits in between change the hand-off views, the GDS writer and the order
of the sign-off runs, and no input of a stage before the GDS.

Each level's result was compared with the one that the records in runs/ come from, on the final
DEF and netlist with the header lines and the netlists' source attributes left out, since those
name the checkout's path.

.. list-table::
   :header-rows: 1

   * - level
     - stages, run time
     - compared with
     - result
   * - ``ep_cluster``
     - synthesis to final, route 3,349 s, ECO 2,225 s
     - r13
     - final DEF and netlist identical
   * - ``ep_exchange``
     - synthesis to final, route 3,086 s, ECO 3,829 s
     - r9
     - final DEF and netlist identical
   * - ``ep_exchange`` revision B
     - ECO 140 s, final 154 s
     - revb2
     - final DEF and netlist identical
   * - ``ep_tile``
     - synthesis to GDS, route 4,356 s, ECO 11,834 s, trim 3,977 s, slew 3,790 s
     - r14
     - final DEF and netlist identical

The tile's three ECO rounds ran in one stage here, where r14's had been run in parts (its second
round was started again after a stop), and they gave r14's figures to the digit, ending at
setup 86.3 ps and hold 53.9 ps at SS and hold 26.0 ps at FF after the third round's slew repair.

Not yet run from this checkout: revision B's tile, the hand-off views, every sign-off run and the
own checks. The GDS of the partitions and of revision B's exchange were streamed before the GDS
writer dropped its time stamps, so they will be streamed again.
