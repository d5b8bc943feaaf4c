v1: release bars at the partitions
==================================

The three levels whose whole runs end in SIGNOFF PASS were run again with ``signoff run
--release`` on the same databases (commit 174323f, the cluster of run r13, the exchange of run
r9 and revision B's exchange of run revb2). A release run holds the same checks to the release
bars, with nothing allowed to stay open and the recorded figures compared with runs/signoff.csv.
Each run wrote to a folder of its own, so the judged runs were kept. All three pass:

.. code-block:: text

   SIGNOFF PASS ep_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ep_exchange: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ep_exchange_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared 66 figures at each level within its 2%. The cluster's run took about
40 minutes on eight jobs, and the two exchange runs about 47 minutes side by side on four jobs
each.

The tiles were not run with ``--release``, since both end in SIGNOFF OPEN on the IR tool row and
a release allows nothing open.
