revb2: revision B through its ECO to final databases
=====================================================

Revision B tightens the tile's exchange ports to 690 ps and moves the 512 ``ring_out`` pins to
the east third of the south edge. This run took revision A's final databases of the exchange
(run r9) and the tile (run r10) through ``eco/revb.mk`` on three threads, with the exchange
scripts at commit bb5cb3c and the tile scripts at commit 2b0f455. Both levels reached their
final databases and GDS, and the exchange its views. Slack figures rest on the SRAMs'
typical-only views, so they are estimates.

Routing the changed nets
------------------------

Run revb1 routed only the changed nets, with every other net held as special wiring, in a
session read from DEF. It never reached a database. The router crashed, removed the held
wiring at write-back or spent eight minutes a pass on a handful of nets. The ECO now routes as
revision A's own ECO does (``flow/scripts/eco.tcl``). In the repair session the wiring of every
net at an added, moved or resized cell is removed, ``global_route -end_incremental`` gives them
guides, and a plain ``detailed_route`` runs over the whole die before fill, the placement check
and ``write_db``. ``eco/reroute_prep.tcl`` and ``eco/reroute.tcl`` are gone. ``eco/run.sh``
runs the session again with a net routed from scratch if the router stops on a pin without an
access point (DRT-1231), which did not happen here. Two guards were added, because the route
costs hours. A repair that leaves setup or hold negative stops the session before the route,
and when no net has changed the router does not run at all.

Exchange
--------

Revision A's exchange already meets revision B's port budgets in the flow: setup +7.2 ps at
``port_out[27]`` and hold +10.7 ps at FF, above the ECO's margins of 5 and 10 ps. The repair
found two slew nets within their margins and changed nothing, so the router was skipped. The
ECO took 113 s, final 104 s, GDS 16 s and the three views 128 s.

.. list-table::
   :header-rows: 1

   * - exchange
     - revision A layout, revision B budgets (flow)
     - final extraction (flow)
     - sign-off
   * - setup at SS
     - +7.2 ps (``port_out[27]``)
     - +7.2 ps
     - +7.5 ps
   * - hold at FF
     - +10.7 ps
     - +10.7 ps
     - +7.2 ps
   * - slew pins over 320 ps
     - 0
     - 0
     - 0

Tile
----

Run revb1 left three open points, which are now fixed in ``eco/tile.tcl``:

- Reading the extraction replaces every parasitic of a corner, so the exit nets, which
  ``eco/spef_drop.py`` leaves out of it, had none. The 2,048 nets of the exit cells are now
  estimated again after ``read_spef``. Before repair the stage 2 inverter drives 26.5 fF with a
  120.8 ps slew, against 0.52 fF in revb1.
- The M4 and M6 reserve was removed after ``global_route -start_incremental``, which reads the
  routing capacities once when it starts, so the exit nets met a blocked south strip. On
  overflow the incremental route rips up the routed nets around it and routes them again, up to
  30 times, which we take to be the 30 minutes spent under the hold repair. The pins and the
  reserve now go before the incremental route starts, and any overflow is left to the detailed
  router (``grt::set_allow_congestion``). The session outside the detailed route, from reading
  the database to writing it, took 3.7 minutes.
- Hold is repaired to the tile's 26 ps margin, as in revision A's ECO (altamura-ep tile plan,
  section Margins between levels).
  The ``xin`` registers read +63.1 ps at FF on revision A's layout, so none needed a cell. The
  hold repair found 26 endpoints under the margin, the worst a scan input in ``u_regs``, added
  5 hold buffers and left hold at +22.8 ps.

The detailed route took 1,556 nets and ended with no violation after six passes (712, 61, 45,
11, 11 and 0), in 2 h 4 min on three threads (6 h 6 min of CPU, 11.9 GB peak). The whole ECO
session took 2 h 8 min, final 51 s and GDS 51 s.

.. list-table::
   :header-rows: 1

   * - tile (flow)
     - revision A layout, revision B budgets, exit nets estimated
     - final extraction
   * - setup at SS
     - +20.9 ps
     - +22.7 ps (sign-off +22.7 ps)
   * - hold at FF
     - +18.6 ps
     - +19.3 ps (sign-off +19.3 ps)
   * - ring exit, setup at SS
     - +282.2 ps (``ring_out[254]``)
     - +261.4 ps (``ring_out[216]``)
   * - ring exit, hold at FF
     - not read
     - +87.4 ps (``ring_out[460]``)
   * - ``xin`` setup at SS
     - +97.4 ps (``u_xport.in_q[34]``)
     - +93.1 ps (``u_xport.in_q[34]``)
   * - ``xout`` setup at SS
     - +328.7 ps (``xout2[13]``)
     - +333.0 ps (``xout2[13]``)
   * - ``xin`` hold at FF
     - +63.1 ps (``u_xport.in_q[51]``)
     - +65.6 ps (``u_xport.in_q[51]``)
   * - slew pins over 320 ps at SS
     - 73 (after repair, all on the ring)
     - 127

Every ``ring_out`` pin moved east by 138.048 to 138.096 um, on M5 and in revision A's order
(``reports/ring_pins.txt``):

.. list-table::
   :header-rows: 1

   * - pin
     - revision A x
     - revision B x
   * - ``ring_out[0]``
     - 138.204 um
     - 276.300 um
   * - ``ring_out[1]``
     - 138.492 um
     - 276.540 um
   * - ``ring_out[511]``
     - 276.012 um
     - 414.108 um

Changes
-------

Counts from the frozen check of each sign-off run. The kinds come from the netlists and DEF of
revision A and B.

.. list-table::
   :header-rows: 1

   * - level
     - added
     - moved
     - resized
     - removed
     - nets rerouted
   * - ep_exchange
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ep_tile
     - 10: 5 long-wire buffers (4 BUFx16f, 1 BUFx12f), 5 HB4xp67 hold buffers
     - 774: 512 port buffers (BUFx2), 262 stage 2 inverters shifted by legalization
     - 512: stage 2 inverters INVx1 to INVx3
     - 0
     - 1,505

The frozen check passed both levels on every item, with 0 changes to the clock tree, outline,
ports and logic. The tile's picture is ``revb2-tile-final.png`` (run revb2, scripts at
2b0f455), with the exit pins at the east end of the south edge.

Sign-off and own checks
-----------------------

Neither level is signed off. The exchange first ran
``timing,electrical,slack,corners,clocks,frozen,equiv,levels,parasitics`` (``REVB_ONLY``), and
every group passed in 446 s. Its whole run followed on three jobs and took 2,833 s::

    PASS  lvs          7 of 7 items passed, 384 s
    PASS  frozen       6 of 6 items passed, 463 s
    PASS  electrical   13 of 13 items passed, 989 s
    PASS  slack        36 of 36 items passed, 989 s
    PASS  gatesim      20 of 20 items passed, 2242 s
    PASS  drc          3 of 3 items passed, 2624 s
    PASS  mutants      2 of 2 items passed, 2833 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ep_exchange_revb: run once with --record, and commit it
    figures: ... power_mw=49.496 period_ns=1.25 setup_slack_ns=0.007488 hold_slack_ns=0.007188
    SIGNOFF FAIL ep_exchange_revb (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every group but record passed. The row for revision B in ``runs/signoff.csv`` comes from a run
with ``--record``, which takes as long again and did not run.

The tile ran the partial groups and power (``REVB_ONLY``) in 490 s::

    PASS  equiv        6 of 6 items passed, 81 s
    PASS  frozen       7 of 7 items passed, 150 s
    FAIL  electrical   7 of 13 items passed, 310 s
            fail slew/func/SS: 127 pins over; worst eco_slew_108/A 0.4818 ns (at most 0.32), output2243/A 0.4109 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 311 s
    PASS  power        4 of 4 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 489 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail ep_exchange: no run of its own has judged this GDS; see 'signoff help levels'
    figures: power_mw=341.41 period_ns=1.25 setup_slack_ns=0.022713 hold_slack_ns=0.01931
    SIGNOFF FAIL ep_tile_revb (not signed off): 10 passed; failed: electrical, levels

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - change count
     - passes, 1,296 changes against 3,000 (after the fix below)
   * - ring exit
     - passes, 512 pins on the east third in revision A's order
   * - ring stages
     - fails on one span, ``ring_mid[78]`` with 47.0 um below M7, as in run r10; 512 of 512 bits
       pass the two-flop rule
   * - scan shift, exchange
     - passes, chains of 123, 124, 123 and 124 stages
   * - scan shift, tile
     - passes, chains of 3,120, 3,125, 3,120, 3,125 and 97 stages, with the 1,024 ring flops
   * - fault cases (``make check-revb-faults``)
     - all 8 faults caught, the good reports pass

``make check-revb`` ran every own check once. The change count at first failed the real
reports, since sign-off gives each figure as an object with a ``value`` field and the check and
its cases had bare numbers. The check now reads
the field, and a fifth case with a bare number must fail. ``make check-revb-faults`` had also
run the shared ``_def.py`` module of the ring exit cases as a case of its own.

What failed or did not run
--------------------------

- Slew at the exit buffers. 52 port buffer inputs are over 320 ps at SS, the worst 410.9 ps at
  ``output2243/A``. The estimate takes the tile's nets as M4 and M5, but 38 of these 52 nets
  run most of their 138 um on M2 and 14 on M4. ``net2243`` has 136.6 um of M2 and 25.8 um of
  M3, and 32.9 fF in its extraction, where the worst exit net had 26.5 fF of load before repair.
  A trial on the final extraction that swapped the 512 stage 2 inverters to SLVT still left 26
  over (worst 376.0 ps), so it was not applied. The exit nets need a repeater, or must be kept
  on M4 and M6, and either means another ECO round with a plain detailed route of about two
  hours on three threads. It did not run.
- The other 75 slew pins are revision A's: 73 on the ring spans and two of its four load pin
  buffers, ``eco_slew_108`` (376.4 ps in r10, now 481.8 ps) and ``eco_slew_110`` (353.2 ps,
  now 377.1 ps).
- The tile's ``levels`` needs a run of the exchange that passes on the same GDS, and the
  exchange's whole run fails on record alone.
- The exchange's run with ``--record``, and the tile's whole run (drc, lvs, IR drop, mutants
  and the other groups).
