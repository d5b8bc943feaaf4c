v2: clock tree arcs of the tile views
=====================================

The tile's first hand-off views of run r14 gave ``eval_clk`` clock tree arcs of 245.6 to
250.1 ps on the rising edge at SS, less than half of the arrival at the tile's own registers. We
timed the same database, SPEF and SDC in a session set up like the view's, with the derates
unset as ``write_timing_model`` has them, and asked for the latency with and without the
partitions' own trees:

.. code-block:: text

   report_clock_latency -clock eval_clk -include_internal_latency
   rise -> rise
       min     max
    245.57         network latency u_exchange/eval_clk
            250.14 network latency u_exchange/eval_clk
    243.14  335.90 internal clock latency
    488.71  586.04 latency

The arcs are exactly the network part of the latency at the exchange's clock pin. The model
picks the earliest and latest sinks by their whole latency, the exchange's own clock tree arc
included, and then writes the network part alone. The partitions' views never showed it, because
their extremes are registers and SRAMs, which have no clock tree arc of their own.

The hand-off script now writes each clock tree arc again from ``report_clock_latency
-include_internal_latency`` (flow/scripts/clock_tree_arcs.tcl, called from the view session).
It stops if the report has no latency for an arc's edges or if a new value falls below the
written one. Both revisions' tile views were written again from the same databases (r14 and
revb5). Only the changed arcs differ from the first views, and the views of both partitions,
written again as a test, came out byte for byte the same.

.. list-table:: ``eval_clk`` clock tree arcs of revision A's tile view (ps)
   :header-rows: 1

   * - arc
     - SS before
     - SS after
     - TT after
     - FF after
   * - min rise
     - 245.57
     - 488.71
     - 386.65
     - 328.97
   * - max rise
     - 250.14
     - 586.04
     - 476.90
     - 416.94
   * - min fall
     - 279.14
     - 540.19
     - 410.30
     - 340.90
   * - max fall
     - 658.75
     - 658.75
     - 516.22
     - 444.44

The flat clock check of run r14 puts the insertion at 502.9 to 591.7 ps at SS and 335.9 to
417.8 ps at FF, within 14.2 ps and 6.9 ps of the new rise arcs. The ``fabric_clk`` arcs and the
SS max fall arc (the hub register ``u_regs.ld_req_q[3]``) were already whole and stay as they
were. Revision B's tile views take the same values to 0.1 ps.

Not run: the chip-level use of the views, since no chip netlist exists here.
