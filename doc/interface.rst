altamura-ep tile interface
==========================

The tile is an emulation processor: four evaluation clusters (``ep_cluster``) run a compiled
schedule of LUT4 steps, and the exchange (``ep_exchange``) moves result bits between the clusters
and to the neighbouring tiles. A host loads every memory over AHB-Lite while the tile is halted,
and the chip starts emulated cycles in every tile at once through the cycle-control port. This
document gives what is seen at the tile's ports and registers. The plan (doc/plan.rst) gives the
partitions, the floorplan and the clocking.

Numbers used throughout: ``LANES`` = 16 LUT4 lanes per cluster, 256 schedule steps, 128 net-store
words of 64 bits (256 half-words of 32 bits), 64 levels per cluster.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``eval_clk``
     - in
     - 1
     -
     - eval clock, 1.25 ns
   * - ``eval_rst_n``
     - in
     - 1
     - async
     - eval reset, active low, asynchronous, taken by a synchronizer on each clock
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns, asynchronous to ``eval_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - AHB-Lite reset, active low, asynchronous, taken by a synchronizer
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
   * - ``ahb_haddr``
     - in
     - 20
     - fabric
     - byte address within the tile's 1 MiB window
   * - ``ahb_htrans``
     - in
     - 1
     - fabric
     - HTRANS[1]: 1 for NONSEQ or SEQ, 0 for IDLE or BUSY
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write when 1
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - transfer size, only 3'b010 (32 bits) is accepted
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - HREADY of the bus, the end of the previous data phase
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - 0 while the tile stretches a data phase
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 1 for ERROR
   * - ``cyc_run``
     - in
     - 1
     - eval
     - chip-wide run request, the same in every tile
   * - ``cyc_end_req``
     - in
     - 1
     - eval
     - chip-wide early end request
   * - ``cyc_active``
     - out
     - 1
     - eval
     - an emulated cycle is in progress
   * - ``cyc_idle``
     - out
     - 1
     - eval
     - no cluster has work left in this cycle and no outbound result is in flight
   * - ``cyc_step``
     - out
     - 8
     - eval
     - number of the step issued one clock earlier
   * - ``xin0`` .. ``xin3``
     - in
     - 16 each
     - eval
     - inbound exchange bits (port bits 0 to 63, ``xin0`` holds bits 0 to 15)
   * - ``xout0`` .. ``xout3``
     - out
     - 16 each
     - eval
     - outbound exchange bits
   * - ``ring_in``
     - in
     - 512
     - eval
     - trace ring entry
   * - ``ring_out``
     - out
     - 512
     - eval
     - trace ring exit, ``ring_in`` delayed by exactly two eval clocks
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - scan
     - test mode, 1 during scan shift and capture
   * - ``scan_in``
     - in
     - 5
     - scan
     - chain inputs; chains 0 to 3 are on ``eval_clk``, chain 4 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 5
     - scan
     - chain outputs

All eval-clock ports are registered at the tile edge. AHB outputs come from registers in the
fabric domain. In functional mode ``scan_en`` and ``test_mode`` are held at 0.

Resets
------

Each reset pin may change at any time and is taken by a two-flop synchronizer on each clock
that uses it, so both its assertion and its release reach the logic at a clock edge. The
synchronized reset asserts at the second rising edge of its clock after the pin falls (the third
when the first stage resolves late), the registers take it at the next edge, and it is released
the same number of edges after the pin rises. The logic uses it synchronously, and the clock
gates pass a clock while it is asserted, so every register reaches its reset state even when its
gate is closed. A request and its data, or a memory write and its data, take the reset at the
same edge.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``eval_rst_n``
     - 16 eval clocks
     - Stops any emulated cycle, empties the step pipelines, clears every control register
       (``CTRL``, ``STEPS``, ``HOLDOFF``, ``ENDGUARD``), the counters, the change trackers, the
       load staging registers and the exchange registers, and sets the full-evaluation flag.
       Memory contents are kept. The fabric side takes the pin through a synchronizer of its
       own on ``fabric_clk``. From the third rising edge of ``fabric_clk`` after the pin falls
       (the fourth when the first stage resolves late) it answers the transfer waiting for the
       eval domain, and every transfer that needs the eval domain, with ERROR until the reset has
       been released and synchronized. A transfer acknowledged before that ends with OKAY.
   * - ``fabric_rst_n``
     - 8 fabric clocks
     - Returns the AHB-Lite slave to idle with ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0.
       The eval domain keeps running. A transfer that had been handed to the eval domain is
       carried out there once, or not at all, and its response is lost. The first transfer after
       the reset waits, with ``ahb_hreadyout`` low, until the eval domain has finished any such
       transfer. The slave takes every transfer whose address phase is sampled at the fourth
       rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises, or later.
   * - both together
     - 16 eval clocks and 8 fabric clocks overlapping
     - Both of the above. A transfer handed over before the eval domain is in reset may have
       been carried out, and none is carried out after that.

The 16 eval clocks cover, with margin, the top's two-flop synchronizer, which puts the eval
logic in reset two or three clocks after the pin falls, the clock gates that the reset opens, and
the fabric side's synchronizer, which sees the eval reset only if the pin stays low for more than
one fabric clock. From the synchronizer the reset reaches every register and clock gate of the
partitions unregistered.

In test mode (``test_mode`` = 1) the synchronizers are bypassed and each reset pin acts on its
logic directly, so the logic behind it is reset at its next clock edge and released at once.
The minimum lengths of the table apply in test mode too.

AHB-Lite slave
--------------

The slave takes one transfer at a time. A transfer is accepted in its address phase when
``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` are 1. Every accepted transfer, except one that is
refused at once, is handed to the eval domain by a four-phase request and acknowledge handshake,
and the data phase is stretched with ``ahb_hreadyout`` = 0 until the acknowledge returns. A
read takes about 12 fabric clocks. Write data is taken in the first clock of the data phase, and
a write is handed over three fabric clocks later than a read, once a fabric reset that reached
the pin before the data was taken would have reached the slave.

ERROR is the usual two-cycle response (``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0, then with
``ahb_hreadyout`` = 1). A transfer ends with ERROR when:

* ``ahb_hsize`` is not 3'b010 or ``ahb_haddr[1:0]`` is not 0 (refused in the fabric domain,
  with nothing handed over),
* the fabric side sees an eval reset while the transfer waits (its write may or may not have
  taken effect),
* the address is not in the map below,
* it writes a read-only register,
* it reaches a memory while the tile is not halted.

A transfer that ends with ERROR has no effect, except that a write cut by an eval reset may have
taken effect. IDLE and BUSY transfers get a zero-wait OKAY response.

Address map
-----------

``ahb_haddr[19:16]`` selects a region and ``ahb_haddr[15:0]`` is the byte offset in it.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - 0
     - control registers
   * - 1 to 4
     - memories of cluster 0 to 3 (``u_cluster0`` to ``u_cluster3``)
   * - 5
     - memories of the exchange
   * - 6 to 15
     - unmapped, ERROR

Control registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: cycles may start. [1] ``CLEAR``: write 1 to clear ``CYCLES``, ``EVALS``
       and ``CLOCKS``, reads 0.
   * - 0x04
     - ``STATUS``
     - RO
     - 0x5
     - [0] ``HALTED``. [1] ``ACTIVE``, as ``cyc_active``. [2] ``FULL``: the next cycle to start is
       a full-evaluation cycle. [3] ``IDLE``, as ``cyc_idle``.
   * - 0x08
     - ``STEPS``
     - RW
     - 0
     - [7:0] number of the last step of an emulated cycle (steps per cycle minus one)
   * - 0x0C
     - ``HOLDOFF``
     - RW
     - 0
     - [7:0] hold-off count. ``cyc_idle`` can be 1 from clock ``HOLDOFF`` + 8 of the last step
       that some cluster did not gate (see Early end).
   * - 0x10
     - ``CYCLES``
     - RO
     - 0
     - [31:0] emulated cycles completed, early ends included, wrapping
   * - 0x14
     - ``EVALS``
     - RO
     - 0
     - [31:0] LUT4 evaluations: 16 for every step that a cluster did not gate, wrapping
   * - 0x18
     - ``CLOCKS``
     - RO
     - 0
     - [31:0] eval clocks in which a step was issued, wrapping
   * - 0x1C
     - ``ENDGUARD``
     - RW
     - 0
     - [7:0] first step number ``k`` at which ``cyc_end_req`` is taken (see Early end)

Offsets above 0x1C in region 0 are unmapped. Register bits not listed read 0 and writes to them
are ignored, and reads of a write-only field return 0. ``HALTED`` is 1 when ``ENABLE`` is 0, no
cycle is in progress and the last issued step has finished its write-back and exchange flight.
In the design this is 11 clocks after the clock that issues the last step, and a STATUS read
taken earlier returns 0. ``CYCLES``, ``EVALS`` and ``CLOCKS`` are exact while ``HALTED`` is 1
(the clock in which each counts a step is given in Emulated cycle).
Throughput over a window is ``EVALS`` / ``CLOCKS``, 64 when every step of every cluster is active.

Cluster memories (regions 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Wide words are written 32 bits at a time into a staging register in the partition. The write of
a word's last 32-bit chunk writes the whole staged word into the memory, and the other chunks
may be written in any order before it. Each partition has one staging register, so all chunks
of one wide word must be written before any chunk of the next wide word of the same partition.
Net-store and level-word writes and reads may come in between. Chunk ``q`` holds bits ``32q+31``
to ``32q`` of the word. A read returns one chunk straight from the memory. All memories are read
and written only while the tile is halted.

.. list-table::
   :header-rows: 1

   * - offset
     - memory
     - word and chunk
     - last chunk
   * - 0x0000 to 0x5FFF
     - schedule, six 256x128 macros, macro ``m`` holds schedule bits ``128m+127`` to ``128m``
     - ``0x1000 m + 16 a + 4 q`` for step ``a``, chunk ``q`` of 4
     - ``q`` = 3
   * - 0x6000 to 0x63FF
     - net store, 128 words of 64 bits
     - ``0x6000 + 8 w + 4 q``, chunk ``q`` of 2 is half-word ``2w + q``
     - each chunk is written on its own into all five copies
   * - 0x7000 to 0x77FF
     - level dependency masks, 64 words of 256 bits
     - ``0x7000 + 32 l + 4 q``, chunk ``q`` of 8
     - ``q`` = 7
   * - 0x7800 to 0x78FF
     - level words, 64 words of 28 bits
     - ``0x7800 + 4 l``, bits 31 to 28 read 0
     - the only chunk

Every write to a memory address of any partition, a chunk that is only staged included, sets
the full-evaluation flag and clears every change tracker at the start of the next cycle.

Exchange memories (region 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - memory
     - word and chunk
     - last chunk
   * - 0x0000 to 0x6FFF
     - exchange schedule, seven 256x128 macros, macro ``m`` holds word bits ``128m+127`` to ``128m``
     - ``0x1000 m + 16 a + 4 q`` for word ``a``, chunk ``q`` of 4
     - ``q`` = 3

Schedule word of a cluster
--------------------------

One 768-bit word per step. Bits not listed are written as zero and not used.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0, 13:7, 20:14, 27:21
     - ``op0`` .. ``op3``
     - net-store word addresses, ``op0`` and ``op1`` form pair A, ``op2`` and ``op3`` pair B
   * - 35:28
     - ``dst``
     - destination half-word, ``dst[7:1]`` is the word and ``dst[0]`` the half
   * - 483:36
     - ``sel``
     - 64 fields of 7 bits, field ``4i+j`` at bit ``36 + 7(4i+j)`` picks LUT input ``j`` of lane ``i``
   * - 739:484
     - ``tt``
     - 16 truth tables of 16 bits, lane ``i`` at bit ``484 + 16i``
   * - 740
     - ``rcv_en``
     - write the received half and compare it

Operand pair A is the 128-bit value {word ``op1``, word ``op0``}, so a select value ``v`` below 64
picks bit ``v`` of word ``op0`` and a value of 64 or more picks bit ``v - 64`` of word ``op1``.
Inputs 0 and 1 of a lane pick from pair A and inputs 2 and 3 from pair B. Lane ``i`` computes
``tt_i[{in3, in2, in1, in0}]``.

A half-word holds the 16 lane results in bits 15 to 0 and the 16 received bits in bits 31 to 16.
Half ``dst[0]`` = 0 is bits 31 to 0 of the word, and 1 is bits 63 to 32.

Operand reads see every earlier step's write-back, including the two steps just before, as if
each step completed before the next began.

Level word of a cluster
-----------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``first``
     - first step of the level
   * - 15:8
     - ``last``
     - last step of the level
   * - 23:16
     - ``first_dst``
     - destination of the level's first step
   * - 24
     - ``final``
     - the last level of the schedule
   * - 25
     - ``always``
     - the level runs in every cycle
   * - 27:26
     - reserved
     - written as 0

Level 0 starts at step 0, and each level starts at the step after the last step of the one
before. The final level ends at step ``STEPS``. Level ``l`` has the dependency mask word ``l``:
bit ``h`` set means that the level reads half-word ``h``.

Exchange schedule word
----------------------

One 896-bit word ``k`` per step: 128 fields of 7 bits, field ``d`` at bit ``7d``. Destinations
``d`` = 0 to 63 are the received bits (cluster ``d / 16``, received bit ``d mod 16``), and
``d`` = 64 to 127 are the outbound port bits ``d - 64``. A field value ``v`` below 64 picks
result bit ``v mod 16`` of cluster ``v / 16``, and ``v`` of 64 or more picks inbound port bit
``v - 64``.

Emulated cycle
--------------

Normal operation. The host loads every memory and writes ``STEPS``, ``HOLDOFF`` and
``ENDGUARD``, then sets ``ENABLE``. These three registers, like the memories, are written only
while the tile is halted. While ``ENABLE`` is 1 and ``cyc_run`` is 1, the tile starts an emulated
cycle and issues steps 0 to ``STEPS``, one a clock. Each cluster runs each step through its
pipeline, and every step writes its destination half-word. After a cycle ends at step
``STEPS``, the next cycle follows with no gap while ``cyc_run`` is still 1. For this, ``cyc_run``
is sampled at the edge that begins the clock in which step ``STEPS`` is issued. ``cyc_active`` is
described below.

Timing, in eval clocks. Step ``s`` is issued in clock 0, and "end of clock n" is the rising
edge that ends clock n.

.. list-table::
   :header-rows: 1

   * - event
     - when
   * - ``cyc_step`` shows ``s``
     - clock 1
   * - inbound bits that exchange word ``s`` routes are sampled from ``xin``
     - end of clock 5
   * - the step's destination is written and its change bit updated
     - end of clock 5
   * - its results are written into the other clusters' net stores, with step ``s+4``'s
       write-back
     - end of clock 9
   * - the outbound bits of exchange word ``s`` are on ``xout``, which is defined only in clock 9
       of a step
     - clock 9
   * - ``CLOCKS`` counts the step, and ``CYCLES`` counts the cycle if the step is its last
     - clock 1
   * - ``EVALS`` counts the step's evaluations
     - clock 8

So a result of step ``s`` in one tile is routed by exchange word ``s+4`` of a neighbouring tile in
lockstep, and lands there with step ``s+8``'s write-back. Within a tile, exchange word ``s``
routes the results of step ``s`` to the received bits of step ``s+4``. Steps 0 to 3 of a cycle
have no received bits of their own cycle, so the compiler clears ``rcv_en`` in them; a step with
``rcv_en`` = 0 keeps the stored received half and compares only its results.

Start after a halt or an early end. If ``cyc_run`` is sampled high with ``ENABLE`` = 1 at edge
E, and no step has been issued in the three clocks before, step 0 is issued in the fourth clock
after E, so ``cyc_step`` shows 0 from edge E+5. The lead-in lets the level sequencers read level 0.
``cyc_active`` is 1 in exactly the clocks in which a step is issued, so it stays 1 across
back-to-back cycles and is 0 during a lead-in. After an early end whose last step was issued in
clock t, the next step 0 comes no earlier than clock t+8.

Level gating. A level runs when ``always`` is set, when the cycle is a full-evaluation cycle, or
when its dependency mask meets a half-word that changed at its last write. A half-word's change
bit is written by every write-back: 1 when the new value differs from the old one in the bits
written. A gated level's steps keep the old results and still write their received bits.

Full-evaluation cycle. After an eval reset and after any memory write, the next cycle to start
runs every level, clears every change tracker at its start, holds ``cyc_idle`` at 0 and ignores
``cyc_end_req``. ``STATUS.FULL`` is 1 until that cycle starts.

Early end. ``cyc_idle`` is 1 while a cycle is in progress, it is not a full-evaluation cycle,
the step being issued is step 4 or later, no cluster has work left and the hold-off count is
zero. The clusters' work of a new cycle is known from its step 4 on, so ``cyc_idle`` is 0 in the
clocks that issue steps 0 to 3. A cluster has work left while a step that it
did not gate is in its pipeline or in exchange flight, while it has not finished scanning the
levels still to come, and while one of them has ``always`` set or a mask that meets a set
change bit. Each cluster checks in every full-evaluation cycle whether the destinations of its
steps increase from step to step. If they do, a change bit of half-word ``h`` counts for level
``l`` only when ``h`` is at or below the destination of the cluster's latest write-back in this
cycle or at or above ``first_dst`` of ``l``, because any other set bit belongs to a step that will
rewrite it before ``l`` starts, and a write-back that sets a change bit restarts the scan. If they
do not, every set bit counts, so a bit left over from the last cycle counts until the step that
rewrites it has written back, and a write-back that sets a change bit or finds its bit set
restarts the scan. The levels still to come are those after the level whose first step was last in
clock 4, and every level until step 0 of the cycle gets there. From clock 2 of step 0 the scan
reads the next of them in each clock except clock 1 of a level's first step, when the level
memories fetch that level. It stops at a level that it finds with work until that level's first
step reaches clock 4. A write-back that restarts the scan makes it begin again at the first level
still to come in the next clock. With levels of several steps, ``cyc_idle`` rises at most 8 clocks
after the scan has read the final level, unless another rule holds it low. With levels of one step
each the scan gets no clock, and such a cycle does not end early. The hold-off count holds
``HOLDOFF`` from clock 7 of every step that some cluster did not gate and counts down by one each
clock. ``cyc_idle`` can be 1 from the clock after it reaches zero, which is clock ``HOLDOFF`` + 8
of the last such step. The compiler sets ``HOLDOFF`` to cover a result's landing in the farthest
tile that reads it, plus the 6 clocks from a landing write-back to ``cyc_idle`` falling in that
tile. A level whose reason to run is written back less than 6 clocks before its first step is
issued counts as work only from 6 clocks after that write-back, and ``cyc_idle`` can be 1 in the
clocks before. With ``HOLDOFF`` set in this way, the hold-off of the step whose result it is
covers those clocks.

The chip combines the idle outputs of every tile and returns ``cyc_end_req`` to all tiles in the
same clock. If ``cyc_end_req`` is sampled high at the edge at which ``cyc_step`` changes to ``k``,
step ``k + 1`` is the last step of the cycle. A request outside a cycle, in a full-evaluation
cycle, with ``k`` below ``ENDGUARD``, or that would end the cycle at or after step ``STEPS``
changes nothing. The chip's round trip from ``cyc_idle`` to ``cyc_end_req`` can carry an idle seen
in the last steps of one cycle into the first steps of the next, so the host sets ``ENDGUARD`` to
that round trip in clocks. A request then always belongs to the cycle in which it is taken. After
an early end the next cycle starts as after a halt.

Halting. Clearing ``ENABLE`` lets the cycle in progress finish, and no new cycle starts. A cycle
start while a cycle runs does not exist: ``cyc_run`` is only sampled between cycles.

Trace ring
----------

``ring_out[i]`` equals ``ring_in[i]`` two eval clocks earlier, for every bit, in every state of the
tile, reset included, while ``scan_en`` is low. The tile neither reads nor changes the ring.

The ring's flops are on scan chains 0 to 3, so while ``scan_en`` is high they shift chain data
and ``ring_out`` carries it. A chip must not take ring data from a tile whose chains shift.
