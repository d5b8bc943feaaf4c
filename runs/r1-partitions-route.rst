r1: routing, ECO and first whole sign-off of the partitions
============================================================

Both partitions were taken from placement to GDS with the flow at commit 7bdd414 (8 threads,
two detailed routes side by side) and judged by one whole ``signoff run`` each. Slack figures
rest on the SRAMs' typical-only views, so they are estimates.

Failed attempts
---------------

The first cluster route ran 97 minutes and then stopped at fill placement::

    [ERROR DPL-0050] No fillers found for LVTN.

Only R fillers were offered, while the rows hold L, R and SL cells, each with its own implant.
Nothing was saved, since the database was written after fill. The route stage now writes
``5_2_route.odb`` before fill and offers every flavour's fillers. The same route had left one
marker from iteration 17 to 64::

    violation type: Metal Spacing
        srcs: inst:u_level_seq.u_mask_memory.u_macro net:lvl_rd_word\[0\]

The level-word memory sat flush on the mask memory, and its lowest pin lies 48 nm above its
edge, so the M4 wire to it broke spacing to the mask's obstruction. It now keeps two rows off.

In the exchange, every one of the 20 worst paths at global route started at ``eval_rst_n`` and
ran through a chain of 18 buffers across the band (-97 ps before repair, -62 ps after). The
placement now replaces that chain with a two-level tree (run t1 has the tile's trials).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ep_cluster
     - ep_exchange
   * - setup WNS at global route, after repair (flow)
     - -9.9 ps
     - -35.0 ps
   * - detailed route, markers by iteration
     - 12,850 / 2,211 / 1,833 / 0
     - 14,144 / 2,219 / 1,914 / 0
   * - ECO on extracted parasitics: before (setup / hold FF)
     - -11.1 / -46.1 ps
     - -5.0 / -11.3 ps
   * - ECO nets rerouted
     - 1,105
     - 305 (1 resize, 22 hold cells)
   * - final setup WNS SS / hold WNS FF (flow)
     - +0.3 / -0.9 ps
     - +16.0 / +3.7 ps
   * - utilization, SLVT (own checks)
     - 46.33%, 13.45%
     - 44.73%, 0.41%

Sign-off (``build/signoff/ep_cluster``, ``build/signoff/ep_exchange``): both pass lock, size,
design, bench, coverage, equiv, rtl, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, sdc, constrained, exceptions and gatesim. Exchange clocks pass.
The failures::

    ep_exchange  FAIL structure   unread_input: test_mode
    ep_exchange  FAIL electrical  slew/func/SS: 165 pins over; worst place8180/A 0.5484 ns (at most 0.32)
    ep_exchange  FAIL slack       hold/func/FF: -0.003463 ns, scan_in[0] to u_xbar.routed_q[6]$_SDFF_PN0_/SI
    ep_exchange  FAIL mutants     all: 25 of 30 caught
    ep_cluster   FAIL structure   unread_input: test_mode
    ep_cluster   FAIL slack       hold/func/FF: -0.000857 ns, 3 of 7155 endpoints
    ep_cluster   FAIL clocks      port_skew/func/SS/eval_clk: 0.094768 ns (at most 0.0625), 70 of 698 port registers over
    ep_cluster   FAIL mutants     all: 23 of 30; control: 13 of 20

The unread ``test_mode`` is now listed under [[allow]] in both configurations. The ECO stage
now repairs slew before timing and keeps 10 ps of hold; it has not been rerun, so the slew
and hold rows stay in signoff/pending with the other misses. The flow's own final report had
shown the same slew misses, which no stage judged. The own scan shift check passed on the
exchange's final netlist (chains of 123, 124, 123 and 124 stages); it was not run on the
cluster's. Not run: flat timing and flat clock (the tile is not routed) and the summed IR check.
