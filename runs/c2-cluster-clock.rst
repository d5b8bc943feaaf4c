c2: cluster clock tree with the memory feeds on a branch of their own (trial)
===========================================================================

The cluster's port-register skew (96 ps at sign-off, run r3) and the late sinks of the flat
clock check (up to 657 ps, run r4) come from one place. The tree stage hangs the thirteen
memory feed buffers on the net two levels above their nearest leaf buffer, and for eight of
them that is the level-1 net ``clknet_1_1_0_eval_clk_regs``. The feeds put 52 fF on it, its
slew reaches 154 ps at the placement estimate and 261 ps on the extraction, and the 75
registers below it come some 70 ps late.

This trial rebuilt the cluster from its r3 placement with one change to the tree stage: for
each net that feeds memories, a copy of the net's driving buffer is placed beside the driver,
on the same input net, and the feeds hang on the copy's output. The register branches then
keep their own load, and the memories keep their stage count. It ran in a scratch copy at 7
threads, so it is not in the repository's flow yet. The figures are placement estimates at the
tree stage and the flow's estimates at global route.

.. list-table::
   :header-rows: 1

   * - figure
     - r3 tree
     - c2 tree
   * - registers at SS, min to max (mean)
     - 280.0 to 367.9 ps (301.5)
     - 280.0 to 339.6 ps (298.8)
   * - registers at FF, min to max
     - 174.5 to 240.0 ps
     - 174.5 to 223.6 ps
   * - memories at SS, min to max
     - 330.7 to 359.7 ps
     - 335.9 to 359.7 ps
   * - hold buffers at the tree stage
     - 3,130
     - 3,243
   * - global route, setup SS / hold FF before repair
     - -8.6 / -15.5 ps
     - -17.3 / -7.3 ps
   * - global route, after repair and legalization
     - -9.9 / -26.8 ps (432 hold buffers)
     - +30.1 / +9.2 ps (252 hold buffers)

The latest register now comes 41 ps after the mean instead of 66, inside the 62.5 ps that the
port budgets allow. The memories still come about 45 ps after the registers' mean, so the flat
insertion limit needs their branches shortened too. The trial's detailed route was still
running when this record was written, so its slew, hold and sign-off figures are not known.
