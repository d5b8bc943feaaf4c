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
   * - ``ep_tile`` revision B
     - ECO 5,141 s, final 81 s, GDS 103 s
     - revb5
     - final DEF and netlist identical

The tile's three ECO rounds ran in one stage here, where r14's had been run in parts (its second
round was started again after a stop), and they gave r14's figures to the digit, ending at
setup 86.3 ps and hold 53.9 ps at SS and hold 26.0 ps at FF after the third round's slew repair.

Revision B's tile was built by ``make gds-ep_tile_revb`` in the same checkout, brought forward to
commit 723841b, which changes only the order of the sign-off runs, on all 15 cores beside a run
of the landing check; its ECO reports the same change count as revb5 (3 cells added, 824 moved,
512 resized) and the same 1,541 nets rerouted. Every GDS was streamed again by the GDS writer
without time stamps. ``make signoff`` was then started in the same checkout and folder, where it
finds every stage up to date and writes the hand-off views, the sign-off runs and the own checks.

Sign-off runs and own checks
----------------------------

``make signoff`` at commit 723841b (log lines below from its output) found every build stage of
both revisions up to date, wrote the hand-off views of both revisions, and started the three
partitions' whole runs with ``--record`` side by side on five jobs each, with the own checks that
read no sign-off run beside them. Each partition run ends in SIGNOFF PASS with the figures of the
runs that it repeats, and runs/signoff.csv, which each run rewrote, came out unchanged:

.. code-block:: text

   SIGNOFF PASS ep_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ep_exchange: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ep_exchange_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power at TT (estimate)
     - whole run
   * - ``ep_cluster``
     - +38.5 ps
     - +10.1 ps
     - 82.45 mW
     - about 62 minutes (mutants last, at 3,660 s)
   * - ``ep_exchange``
     - +20.3 ps
     - +7.2 ps
     - 49.50 mW
     - about 49 minutes
   * - ``ep_exchange`` revision B
     - +7.5 ps
     - +7.2 ps
     - 49.50 mW
     - about 48 minutes

The own checks beside them passed: the floorplan checks of all three levels and all 7 of their
fault cases, scan shift at every level (chains of 661, 662, 661, 662 stages in the cluster, 123,
124, 123, 124 in the exchange, and 3,120, 3,125, 3,120, 3,125 and 97 in the tile with all 1,024
ring flops), all 8 scan fault cases, the reset X check and both its fault cases, and both bench
fault cases (692 s).
