m2: the four survivors of the tile bench's mutation check
=========================================================

The mutation check of the tile bench passes both bars, but the landing check's run of
``signoff run signoff/ep_tile.toml -j 12 --only lock,design,bench,coverage,mutants`` left four
mutants alive, three of the 30 drawn over all modules and one of the 20 in control logic.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 8 (all)
     - rtl/ep_level_seq.v:37, ``u_cluster0``
     - ``seq_valid`` stuck at 1 in ``seq_valid & seq_first``
   * - 26 (all)
     - rtl/ep_level_scan.v:108, ``u_cluster3``
     - ``~skip`` stuck at 1 in ``evaluate``
   * - 30 (all)
     - rtl/ep_level_decoder.v:22, ``u_cluster1.u_level_seq.u_ev_decoder``
     - ``low_hot[10]`` stuck at 0 in one bit of ``one_hot``
   * - 104 (control)
     - rtl/ep_regs.v:73, ``u_regs``
     - ``req_sync`` stuck at 1 in ``take``

We built each one by hand in a copy of the RTL, switched in for the named instance only, and ran
the bench on it as the sign-off builds it. All four passed every run. Survivors 26 and 30 now
fail the tracker run. Survivors 8 and 104 change no port under any legal input, so they are
explained here and not forced.

Survivor 30: the EV decoder
---------------------------

A level's gate is worked out while its first step is in RD, and the step then in EV has not yet
written its half-word. The EV decoder marks that half-word, so that its old change bit is left
out and its coming change is used instead. With one bit of the decoder stuck at 0, a level that
reads the half-word written just before it takes the old bit. It then stays gated when the
half-word changes after a quiet cycle, and it runs when the half-word stays the same after a
change.

The tool names the low digit (10) but not the high one. The tracker variants put a step that
writes ``h`` right in front of a level start for only 55 to 63 half-words in each cluster, all of
one parity, and in cluster 1 they reach 7 of the 16 half-words with low digit 10. The hand-built
copy with a runtime choice of the bit passed for the other nine (26, 58, 74, 106, 138, 170, 202,
218 and 250).

The new program ``tracker_10``, loaded after ``tracker_9`` in the same run, has levels of one
step from step 4 on. Each reads only the half-word of the step just before it and words that no
step writes, and every step from 4 on changes its received bits in cycle 2 alone. Cycle 1 then
has change bits left from the full cycle with no change, and cycle 2 the reverse, and the bench
reads ``EVALS`` after each cycle. In every cluster steps 4 to 30 write the 16 half-words with
low digit 10 and 11 more that no tracker variant places in front of a level. It reuses the
lanes and the exchange words of ``tracker_9``, so only operand and destination chunks, masks,
level words and the net store are loaded (1,842 writes).

::

   tracker      FAIL BENCH FAIL at 455787.220 ns: EVALS after cycle 1:  read 00014 = 00000810, expected 00000800 (mask ffffffff)

That line is from the copy with ``one_hot[26]`` stuck. All 16 bits of low digit 10 in cluster 1
now fail the tracker run. A model of the fault (the gate taking the old change bit of the
faulty half-word) finds 347 of the 1,024 cluster and half-word pairs caught, against 256 before.

Survivor 26: the work-left scan
-------------------------------

The scan reads one level still to come in each free clock and judges the read a clock later.
When that level has entered EV in the meantime, the result must be dropped. With ``~skip`` stuck
at 1 the scan keeps it, so a level with work that is read just before it enters EV counts as
found. The scan then stops and holds a hit for a level that has already gone by, and the cluster
reports work until a change bit restarts the scan or the final level enters EV. ``cyc_idle``
rises late.

The bench checked that a quiet cycle ends early and that no cycle ends before its last active
step, but never how late a cycle with work may end. A probe on the scan of cluster 3 found the
case in five runs, always in cycles that the bench does not end on ``cyc_idle`` or in which a
later change restarts the scan.

Every cycle of a program that sets the new flag ``FLAG_END_BY`` must now end by the step in its
``late.hex``. The generator takes that step from the interface's rules for ``cyc_idle``: the
hold-off of the last ungated step, its exchange flight, and each cluster's scan over the levels
after its last change, at two clocks a level, plus three clocks of registers and the end
request. The new program ``tracker_11`` keeps the operands of ``tracker_10`` and has levels at
steps 0, 4, 7, 10 and 28, with a hold-off of 4. Step 4 changes its received bits in one cycle of
each cluster, and step 7 reads it, so the scan restarted by that change reads the level at step
7 in the clock before it enters EV. That level runs and changes nothing. Level 0 runs in every
cycle, and its hold-off covers the clocks before the change of step 4 reaches ``cyc_idle``,
which the first version of the program left open. The bench then ended those cycles at step 12,
before a kept result could show.

::

   tracker_11: last step of each cycle: 31 31 16 22 19 22 19 22 19 22 19
   tracker      FAIL BENCH FAIL at 476357.220 ns: cycle 9 ended at step 31, after step 23, by which its work is over

The first line is the RTL, against deadlines of 17, 23 and 20. The second is the copy with the
fault in ``u_cluster3``, whose cycle is 9. A program with deadlines prints no cycle figures, so
the figures in runs/signoff.csv are the same as before.

Survivor 8: ``seq_valid`` in the level sequencer
------------------------------------------------

The cycle controller raises ``ctl_first`` only in a clock that also issues a step
(``first_q <= new_cycle``, and ``new_cycle`` is a term of ``issue_next``), and both are cleared by
the same reset. The cluster registers them side by side, so out of reset ``seq_first`` is never 1
without ``seq_valid``. Only ``seq_valid`` is reset, though, so in the first clock of an eval
reset that falls just after step 0 was issued, ``seq_first`` can be 1 alone. In that clock the
mutant reads level 0 from both level memories, while the sequencer's control registers, the
tracker and the scan are held in reset. After the reset, the level registers are not used until
step 0 loads them from a read of its own, the scan uses the memory outputs only in the clock
after its own read, and the load port reads its own address. No port can change, and this is
the tool's own class of reads that no output uses, which its analysis does not finish on the
tile.

Port traces of all 11 runs match the RTL's exactly. A counter bound into the copy saw
``seq_first`` without ``seq_valid`` in no clock, in or out of reset.

Survivor 104: the capture gate in ``ep_regs``
---------------------------------------------

With ``req_sync`` stuck at 1 the capture registers also load in READY while no request is
there, from the fabric's held registers. READY is left only through DECODE, on the edge at which
the RTL loads them too, so both hold the same transfer in DECODE, LOAD and ACKED, the only
states that use it (register write, memory write, ``ld_req`` and the response). In READY the
values reach ``ld_addr``, ``ld_write`` and ``ld_wdata``, but every partition acts on them only
with ``ld_req``. The mutant costs clock power and nothing else. Its copy loaded the registers
17,790 times more in the load run and 128,862 times more in the tracker run, and the port traces
of all 11 runs match the RTL's.

Cost and results
----------------

The whole mutants group, run once at 4a0dcb0 with 4 jobs, drew the same mutants and caught
survivors 26 and 30 in the tracker run with the lines above::

   PASS  mutants      2 of 2 items passed, 2676 s
           note: survivor 8 (all): rtl/ep_level_seq.v:37: u_cluster0.seq_valid stuck at 1 in 'seq_valid & seq_first', in the logic of u_cluster0.u_level_seq.seq_cycle_first
           note: survivor 104 (control): rtl/ep_regs.v:73: u_regs.req_sync stuck at 1 in '(state == READY) & req_sync', in the logic of u_regs.take
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (4a0dcb0)
   * - mutants caught, all and control
     - 27 of 30, 19 of 20 (landing check)
     - 29 of 30, 19 of 20
   * - hand-built survivors caught
     - 0 of 4 (e9ed9b6)
     - 2 of 4, the other two equivalent
   * - EV decoder faults caught, model estimate
     - 256 of 1,024 (e9ed9b6)
     - 347 of 1,024
   * - tracker run, simulated time
     - 405.4 us (e9ed9b6)
     - 477.0 us
   * - all 11 runs, simulated time
     - 1,751 us (e9ed9b6)
     - 1,823 us
   * - bench check at 4 jobs
     - 127 s, 15 of 15 passed (e9ed9b6)
     - 122 s, 15 of 15 passed
   * - coverage, lines and branches
     - 98.7% and 98.0% (e9ed9b6)
     - 98.7% and 98.0%

A bench run stops at its first failing program, so only mutants that reach ``tracker_10`` pay
for the two programs. In this draw those are the two survivors and mutants 26 and 30. The netlist
copy ran at 5.2 us of simulated time a second (survivor 104's tracker run took 93 s), so the
programs add about 14 s to each of them, under 1% of the check's 145 CPU minutes. The mutants
group was not run at 4 jobs before the change, so there is no measured time to compare.

At 4a0dcb0 ``make ci-model`` passes in 67 s, and the benches of both partitions pass (cluster
83 s, exchange 94 s, 2 jobs each). Both faults are kept as cases in
tests/cases/bench_faults/tracker/, and ``make check-bench-faults`` (one of the own checks of
``make signoff``) builds the bench on each patched copy and requires its failure line. It takes
351 s on 4 threads, mostly two Verilator builds, so it stays out of the landing check.

Open
----

The EV decoder is still covered for about a third of its bits, and the tracker's own decoder was
not measured. Covering every bit would take about seven more programs like ``tracker_10``, some
400 us of simulated time. The deadline applies only to ``tracker_11``. The quiet programs and
``holdoff`` hold their ends for a modelled far tile, which the deadline does not include, and in
``always`` the hold-off of the level at step 20 reaches past step 31 in every cycle.

Each ``tracker_11`` cycle ends exactly one clock before its deadline, so an RTL change that adds
one clock to ``cyc_idle`` would fail it. While the program was built, ``cyc_idle`` was seen to go
high for one clock before a change to a gated step's received bits reaches the port. The
interface's six-clock latency rule allows this, and the sending tile's hold-off covers it in a
chip, but programs without the far-tile model do not cover that case. ``tracker_11`` runs level
0 in every cycle so that its hold-off covers that clock.
