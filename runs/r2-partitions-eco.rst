r2: partition ECO with slew repair, and a memory clock move that was taken back
============================================================================

The routed databases of run r1 were repaired again by the ECO stage, now with slew repair
ahead of timing repair and a hold margin of 10 ps (8 threads, both partitions side by side).
Two attempts also tried to cure the cluster's port-register skew on the routed database. Both
were taken back, and the third attempt (run r3) is the ECO without them. Slack figures rest on
the SRAMs' typical-only views, so they are estimates.

Cause of the port skew
----------------------

In the r1 sign-off, 75 registers of the cluster came about 70 ps after the mean arrival. All of
them sit below one branch buffer, ``clkbuf_2_3__f_eval_clk_regs``. The net that feeds it,
``clknet_1_1_0_eval_clk_regs``, also carries the feed buffers of eight memories, which the tree
stage hangs two levels above their nearest leaf buffer. That gave the net 52 fF and a slew of
154 ps at the branch buffer::

    clkbuf_1_1_0_eval_clk_regs/Y    cap 51.70  slew 34.16   1466.41
    clkbuf_2_3__f_eval_clk_regs/A          slew 154.28  1509.39   (43 ps of wire)
    clkbuf_2_3__f_eval_clk_regs/Y   cap 36.76  delay 45.34  1554.73

The memories arrive late too, about 90 ps after the registers at FF (a feed buffer alone took
99.5 ps in the r1 sign-off), which the r1 ECO had repaired on extracted parasitics.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change in the ECO
     - result after extraction (flow)
   * - r2a
     - memory feeds of each loaded net moved to a new buffer at the feeds' centroid, driven
       from the net one level up; hold cells freed before slew repair
     - cluster registers 270.9 to 334.9 ps, mean 292.6 (port skew would pass); memories up to
       375 ps. Cluster setup -9.2 ps, hold FF -17.4 ps. Exchange setup -331.9 ps
   * - r2b
     - as r2a, with the changed clock nets renamed so that the extraction could not annotate
       them, placement estimates for them, and hold cells freed only for hold repair
     - cluster setup +17.3 ps, hold FF -52.3 ps (TNS -2,240 ps) at memory inputs; exchange
       setup -34.1 ps, hold FF -12.1 ps

In r2a the slew repair took the hold cell ``HB1xp67`` as a long-wire buffer, with an 840 ps slew
and 323 ps of delay on an exchange data path. Hold cells are now freed only for hold repair. In
both attempts the repair judged the moved clock nets on estimates: the estimate put the hub
buffer's branch of the cluster's memories well short of the 103 ps that extraction found
between ``clkbuf_memory_hub_0`` and ``clkbuf_memory_11_feed`` at FF, so the memory inputs were
left 52 ps short of hold. A clock change on a routed database needs its own routing and
extraction before timing repair, which costs a second detailed route.

The cure belongs in the tree stage: the memory feeds should hang on a clone of the level-one
buffer, placed beside it, so that the register branches lose the load and the memories keep
their stage count. That needs the cluster to be routed again from the tree, and it stays open
with the port-skew row in signoff/pending.
