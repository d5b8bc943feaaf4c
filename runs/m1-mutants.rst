m1: mutation check of the tile bench
====================================

``signoff run signoff/ep_tile.toml --only mutants`` draws 30 mutants over all modules (bar 26)
and 20 in control logic (bar 14), and runs the bench on a netlist-level copy of the RTL with the
mutant switched in. That copy simulates about six times slower than the RTL (4.4 us of
simulated time a second against about 28), so the bench's load traffic sets the check's time.

The first draw, on the bench of commit cd7188a, caught 18 of 30 and took 62 minutes in a landing
check. The survivors sat in the change tracker and its decoders, the work-left scan, the
exchange busy flag, a crossbar select bit and the AHB request capture. Two changes followed.
The programs were shortened (workload to 32 steps, net-store words loaded only where a step
reads or writes them), and the runs were ordered short first. The quiet program was rewritten
to spread destinations over the half-word range with levels gated on single change bits, a moved
copy reruns it in the upper net store, and every run now checks that ``cyc_idle`` stays low for
``HOLDOFF`` clocks after an ungated step. Hand-built copies of the survivors for half-words that
the programs reach (72, 127, 43) are caught by the new runs.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1451 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent, 1 set aside)

With the row in signoff/pending the check reads OPEN, and the landing check passes.

.. list-table::
   :header-rows: 1

   * - figure
     - first draw (cd7188a)
     - after (438d88c)
   * - drawn mutants caught
     - 18 of 30
     - 19 of 30
   * - control mutants
     - failed
     - passed
   * - mutation check time
     - 3,719 s at 4 jobs
     - 1,451 s at 8 jobs
   * - landing check, empty build folder
     - 62 min
     - 24 min, and 27 min at commit a39c553

The tool's mutants fall on half-words and select values that the programs still do not reach.
A model estimate finds that a change bit stuck at 0 alters the results for only 80 of the 256
half-words. The score stays pending until the programs cover the whole half-word range.

The same landing check showed ORFS running its synthesis script twice at once for the exchange
under the parallel make, racing on ``mem.json``. The stage runner now calls ORFS with one make
job.
