altamura-ep tile plan
=====================

The tile evaluates a levelized user netlist as a fixed schedule of LUT4 steps. Four evaluation
clusters each run one step per eval clock, 16 LUT4s a step, so the tile does 64 LUT4 evaluations
a clock (51 G/s at 1.25 ns). The exchange moves result bits between the clusters and to and from
the neighbouring tiles. Everything runs in lockstep on one step count, so the compiler knows every
latency exactly. The ports, registers and the behaviour seen at them are in doc/interface.rst.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
   * - ``ep_tile``
     - top
     - AHB-Lite slave and its crossing, register file and load engine, emulated-cycle controller,
       exchange port registers, the trace ring's two stages, reset synchronizers
   * - ``ep_cluster``
     - ``u_cluster0`` .. ``u_cluster3``
     - schedule (six 256x128), net store (five 128x64 register files), evaluation core, change
       tracker, level sequencer (64x256 and 64x28), load staging
   * - ``ep_exchange``
     - ``u_exchange``
     - exchange schedule (seven 256x128), 128 x 128:1 crossbar

The partitions are hardened once and placed as macros. They see only ``eval_clk``, the reset that
the top has already synchronized, and the scan ports. Every other partition port is registered
inside the partition, so every top-level path between partitions is flop to flop across a channel.
All reset logic is synchronous, the reset synchronizers included. Each clock gate sits behind
``ep_clock_gate`` (ICG cell, test enable from ``scan_en``), which ORs the synchronized reset into
the enable, and each SRAM behind a wrapper.

Partition ports
~~~~~~~~~~~~~~~

``ep_cluster``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``eval_clk``, ``eval_rst_n``
     - in
     - 1
     - clock and synchronized reset (active low, used synchronously)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan
   * - ``ctl_issue``
     - in
     - 1
     - a step is issued
   * - ``ctl_step``
     - in
     - 8
     - its number
   * - ``ctl_first``
     - in
     - 1
     - it is step 0 of a cycle
   * - ``ctl_full``
     - in
     - 1
     - the cycle is a full-evaluation cycle
   * - ``ctl_restart``
     - in
     - 1
     - return the level sequencer to level 0 (one clock, at least 3 clocks before step 0 after
       a halt or an early end)
   * - ``ld_req``
     - in
     - 1
     - a load access for this partition (one clock)
   * - ``ld_write``
     - in
     - 1
     - write when 1
   * - ``ld_addr``
     - in
     - 14
     - word offset in the partition's region (``ahb_haddr[15:2]``)
   * - ``ld_wdata``
     - in
     - 32
     - write data
   * - ``sts_rvalid``
     - out
     - 1
     - the load access has finished (one clock, a fixed 4 clocks after ``ld_req``)
   * - ``sts_rdata``
     - out
     - 32
     - read data, valid with ``sts_rvalid``
   * - ``sts_work``
     - out
     - 1
     - the cluster has work left in this cycle
   * - ``sts_eval``
     - out
     - 1
     - a step that the cluster did not gate is in write-back
   * - ``sts_busy``
     - out
     - 1
     - a step is in the pipeline (used for ``HALTED``)
   * - ``res_out``
     - out
     - 16
     - transmit register: results of the step in write-back
   * - ``rcv_in``
     - in
     - 16
     - received bits, registered inside (receive register)

``ep_exchange``: ``eval_clk``, ``eval_rst_n``, scan (4 chains), ``ctl_issue``, ``ctl_step``,
``ld_req``, ``ld_write``, ``ld_addr``, ``ld_wdata``, ``sts_rvalid``, ``sts_rdata`` as above,
``sts_busy``, and ``res_in`` (64, cluster ``c`` on bits ``16c+15`` to ``16c``), ``port_in`` (64),
``rcv_out`` (64, cluster ``c`` on bits ``16c+15`` to ``16c``) and ``port_out`` (64).

A load access answers with ``sts_rvalid`` exactly 4 clocks after ``ld_req`` for reads and writes
alike, and the top accepts nothing else on the load bus meanwhile.

Step pipeline of a cluster
--------------------------

The ``ctl_`` input register is the first stage. A step moves one stage a clock.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - SEQ
     - ``ctl_step`` addresses the six schedule macros. The level sequencer marks the step's level
       and whether it is the level's first step.
   * - SCH
     - The 741 used schedule bits leave the macros and are registered.
   * - RD
     - ``op0`` .. ``op3`` address net-store copies 0 to 3, and ``dst[7:1]`` addresses copy 4 (the
       old value). Forwarding is decoded: each 32-bit half of the five words is marked to come
       from the macro, from step s-1 or from step s-2. Select fields are recoded for the
       forwarding pick.
   * - EV
     - Operand select (128:1 for each of the 64 LUT inputs), LUT4, level gate, result register.
   * - WB
     - The half-word is written into all five copies through the bit mask, the change bit is
       written, and the results leave in the transmit register.

A write at the end of WB is not visible to a read issued in the same clock, so steps s+1 and s+2
take the half-word that step s writes by forwarding. The loop from the result register through
the 16:1 forwarding pick, the 3:1 source pick and the LUT4 back to the result register must close
in one clock. All selects in it are decoded a stage early and registered, so only data runs in it.
Pipelining the loop would halve throughput, because consecutive levels depend on each other.

The level gate of a level is decided in EV of its first step, from the change tracker and the
change of the step then in WB (its registered results and received bits against its old value),
and chooses LUT outputs or old values at the result register. Later steps of the level use the
registered gate. RD enables the operand reads of a level's first step conservatively, when the
mask meets the tracker, the destination of the step in WB or the destination of the step in EV.

Level sequencer
~~~~~~~~~~~~~~~

The sequencer holds the mask and word of the level of the step in RD, and fetches each level's
mask and word from the macros while the level's first step is in SEQ, one level per clock at
most, so levels of one step follow each other without a gap. Step 0 of a cycle fetches level 0
in the same way, so the next cycle follows the final level with no gap. After ``ctl_restart`` it
fetches level 0 again.

The levels still to come are those after the level whose first step was last in EV, and every level
until step 0 of the cycle gets there. From the clock in which step 0 is in SCH, the sequencer scans
the next of them for work left in each clock in which the macros fetch no level, and while a scan
runs the cluster reports work. The scan stops at a level that it finds with work, and the cluster
reports work, until that level's first step reaches EV. The schedule leaves destinations in any
order, so the cluster checks the order in every full-evaluation cycle, which runs every step. Where
the destinations increase from step to step, a set change bit of half-word ``h`` counts for level
``l`` only when ``h`` is at or below the destination of the latest write-back in this cycle
(already written) or at or above ``first_dst`` of ``l`` (a feedback input). Other set bits date
from the last cycle and will be rewritten before the level starts, and whenever a change bit is set
the scan begins again at the first level still to come in the next clock. Where they do not
increase, a half-word's number cannot tell whether a step still to come will rewrite it before the
level starts, so every set change bit counts, and a bit left over from the last cycle holds the
cycle until its rewrite. The scan then also restarts at a write-back that finds its bit set, so a
stale bit stops counting as soon as its rewrite has cleared it.

Exchange
--------

Sources are the 64 cluster result bits and the 64 inbound port bits. Each of the 128
destinations has a 7-bit select, so the schedule word is 896 bits in seven 256x128 macros, read
with the step number delayed to meet the results of that step. The crossbar is 128 mux trees of
128:1 and one register stage.

Latency from a result register to another cluster's net-store write, in eval clocks: cluster
transmit register (1), exchange input register (2), crossbar register (3), cluster receive
register (4), net-store write (5). The requirement allows 6, so one stage is spare for a channel
repeater flop if the floorplan needs it.

Top
---

The AHB-Lite slave runs on ``fabric_clk``. Each transfer crosses to the eval domain by a
four-phase request and acknowledge handshake: address, data and direction are held in fabric
registers while the request is high, and the eval side takes them once it sees the synchronized
request. The eval side holds the read data and the response while its acknowledge is high, and
an eval reset leaves them as they are, because the fabric side may still take them with its
synchronized acknowledge. A write is handed over three fabric clocks after its data is taken, so
a fabric reset that reached the pin before that, when the master no longer drives valid data,
has reached the slave first. The
eval side accepts a new request only after it has seen the request low, so a transfer is never
carried out twice, and it comes out of reset in that state. The fabric side sees the eval reset
as ``eval_up``, taken from ``eval_rst_n`` by a two-flop synchronizer of its own on
``fabric_clk``. It answers with ERROR from the third rising edge of ``fabric_clk`` after
``eval_rst_n`` falls (the fourth when the first stage resolves late), and the request is high
only in the state that waits for the acknowledge.

Each reset pin is taken by two-flop synchronizers on the clocks that use it, with no
asynchronous clear, so both its assertion and its release reach the logic at a clock edge.
Every register and memory write that takes a reset then sees it at the same edge, and a request
and its data, or a memory write and its data, cannot take the reset in different clocks.

The controller issues steps and broadcasts ``ctl_*`` to every partition with equal register depth,
counts cycles, evaluations and clocks, and drives ``cyc_*``. The exchange port registers sit at the
east edge. The trace ring passes ``ring_in`` through two flop stages to ``ring_out``.

Sizes
-----

The lane count sets the size. Throughput is ``4 x LANES`` LUT4 evaluations a clock, and the
required 64 a clock (51 G/s at 1.25 ns) needs 16 lanes, so ``LANES`` = 16. At 16 the schedule
word (36 + 44 x 16 = 740 of 768 bits, plus ``rcv_en``), the net-store half-word and the exchange
select (128 sources) are all full. Fewer lanes would come nearer the planned cell counts but
miss the throughput, and more would need wider macros.

Measured at the first synthesis (ORFS, slow corner, run p1 in runs/):

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - of them ABC buffers
     - placed cells (no taps)
   * - ``ep_cluster``
     - 20,500
     - 29,818
     - 3,498
     - 28,916
   * - ``ep_exchange``
     - 20,900
     - 32,640
     - 4,991
     - 30,798
   * - ``ep_tile`` (own)
     - 9,000
     - 4,076
     - 
     - 6,701

The planned sizes are corrected to these figures: a cluster is about 29,000 cells, the exchange
about 31,000 and the top about 6,700 of its own once placed, so the tile holds about 154,000
cells and 59 SRAMs. The exchange is larger than planned because its 128 select trees of 128:1
come to about 16,000 two-input mux equivalents before ABC adds inverters and buffers. The top is
smaller, because its logic is mostly the 1,024 ring flops and their inverters.

Floorplan
---------

Utilization is standard cells (with taps, clock and repair buffers, no fill or decap) plus
macros, over the core. A cluster has 11,475 um2 of macros and about 3,600 um2 of cells and taps
once placed, so 46% needs a core of about 33,000 um2. The outline is 194.0 x 176.3 um (core 33,413 um2), which places
at about 45% and leaves about one point for the clock tree and the SRAM input hold buffers. The
exchange has 9,831 um2 of macros and about 3,260 um2 of cells, so 44% needs about 29,700 um2. Its
macros are 84 um tall, so the band is 90 um tall and 340 um wide.

The tile stacks, from north to south, a north strip with ring stage 1, clusters 0 and 1 (R0), a
channel, the exchange band with the hub west of it and the port registers east of it, a channel,
clusters 2 and 3 (MX, so their exchange pins face north), and the south strip with ring stage 2.
With 12 um channels and a vertical channel west of each cluster (their control pins face west),
the outline is about 414 x 496 um, 1.2 times as tall as wide.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - north strip
     - 7.35 um
     - ring stage 1, fourteen rows of flops beside the ``ring_in`` pins
   * - south strip
     - 20.26 um
     - ring stage 2, and 14 um of M4 and M6 tracks east of it for the revision B exit move
   * - channels
     - at most 12 um
     - repeaters and the ``res``/``rcv`` buses; the ring crosses the partitions on M7 only
   * - port strip
     - 18 um
     - rows under 14 um beside a macro get no taps

Each bit's flop and inverter, and its repeater in each channel, are placed so that all of the
bit's span pins lie at one x, every fourteenth bit in a row. The bits take the M7 between the
strap pairs of the middle third in equal shares, 0.224 um apart, so no span has to move clear of
a strap. With the cells stacked seven to an x, a group's seven spans met in one global routing
cell and the router sent the surplus down the channels on M3 and M5 (run r9,
runs/r10-tile-ring.rst). Where spans were instead moved to the edge of a strap pair, they piled
up beside the pair (run r11, runs/r11-tile-spacing.rst).

A span over a cluster is about 200 um of M7, which an INVx6 or a BUFx6f drives within the slew
limit unless neighbouring spans couple onto it along its whole length: 73 spans with another
span on both neighbouring tracks reached up to 384 ps at SS (run r10). Over the clusters every
other M7 track in the ring's columns is therefore closed by an obstruction half a wire wide, so
that every wire there keeps a free track on at least one side, and M7 keeps no reserve at global
routing. Over the exchange the spans are half as long and the band is left open. In one
routing column over cluster 0 the global router took none of the open tracks and sent two spans
around (run r11). With that column's closures taken off it routed both straight on M7, so the
global routing stage checks every tall span's guides and routes the tile again with the columns
of any span under 80% on M7 left open. The ECO routes again a span that leaves M7 for more than
25 um or misses 300 ps at its load, with the closures within 1.5 um of it taken off, and a span
along the middle channel between the clusters, which is not closed, gets a repeater halfway.

Revision B moves the 512 exit pins a third of the width east. M5 and M7 run vertically, so the
move must use M4 and M6, which give 36.5 tracks per um of strip height together: 512 bits need
14 um. The south strip is therefore at least 20 um tall, and M4 and M6 are blocked for other top
routes east of the stage 2 flops. The block is for signal routes only. Revision B puts the 512
exit port buffers in the strip's lowest rows, so the grid's M5 and M6 straps must reach them.
In revision A's flow the block is made in the floorplan, before the grid, and pdngen leaves the
strip's east part without those straps. Revision A places no cell there, but revision B read 179%
of drop at its exit buffers (run revb4). Revision B's ECO therefore lifts the block and lays the
grid again from the grid stage's definition before it routes (run revb5). On the routed tile
pdngen leaves out any shape that a routed wire stands in the way of, so every shape of revision
A's grid that the new grid lacks is put back, and the grid only gains the reserve's straps and
vias.

Clock and scan
--------------

The flat targets are a skew of at most 100 ps and an insertion delay of at most 595 ps.

Each partition builds its own eval tree to a stated mean register arrival of 300 ps at the slow
corner (within 30 ps, or the stage fails). The SRAM clock pins are taken off the clock net before
the tree is built and hung on the register tree afterwards, so that the SRAMs are clocked with the
registers and not on a coarsely balanced macro tree of their own. Each SRAM gets two buffers, one
halfway and one at its pin. The branches start on a copy of a tree buffer placed beside the
original, never on the tree's own nets: eight branches on one level-1 net of the cluster gave it
52 fF and a 261 ps slew, and the 75 registers below it came 70 ps late (runs r3 and c2). In the
cluster the copy is of the root buffer, one level higher than the registers' own path, because the
schedule SRAMs lie up to 200 um from it. In the exchange the SRAMs are close to their registers,
so the branch has as many stages as a register's path.

The insertion budget at the slow corner is shared as follows. The numbers are per sink, each
taken midway between its early and late arrival, as the flat check takes them.

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - basis
   * - partition tree, latest sink
     - 345 ps
     - 300 ps mean, and the latest register 40 ps after it (run c2)
   * - top line to a partition pin
     - 220 ps
     - the longest line, to ``u_cluster3``, with its buffers every 80 um
   * - margin
     - 30 ps
     - routing against the tree stage's estimate
   * - total
     - 595 ps
     - the flat limit

The skew limit of 100 ps covers the spread inside each partition (about 60 ps) and what is left
between the tile's groups after balancing. The tile balances its groups twice: at the tree stage
on placement estimates, and again in the ECO on the extracted parasitics, since the routed lines
came out up to 86 ps earlier than their estimate (the south ring flops, run r4).

The ECO's balancing adds whole delay buffers of about 22 ps, rounding each gap to the nearest
one, so a group can end up to half a buffer after the latest. In run r11 its second round put
cluster 0 one buffer later, and the cluster's schedule SRAM came 3.3 ps over the limit (598.3
ps). A trim stage after the ECO therefore takes the latest register of each group at the slow
corner, and where that is over 590 ps it changes the group's delay buffers from BUFx12 to BUFx6f
one at a time, each about 6.5 ps faster, until it is under. For a partition the latest register
is its pin's arrival plus the longest clock path in its view, plus 15 ps for a cluster. The views
are written without a driver on the clock pin, and flat timing of run r11 read each cluster's
latest register 13.6 to 14.8 ps after the view's figure (the exchange's 2.8 ps before it). On
run r11's database the trim took cluster 0 from 598.5 to 585.4 ps with two buffers.

The partitions cover most of the tile, so a tree built by the stock tool over the whole core puts
its branch points over them and ends up deep and uneven (265 ps between the tile's registers in a
trial). The tile's eval clock is therefore designed by hand. From the west-edge pin, a root buffer
drives one buffered line for each group of sinks: the north ring strip, the south ring strip, the
port registers east of the exchange, the hub's free-running registers, the hub's clock gates, and
the clock pin of each partition. The lines run only in the west channel, the strips, the channels
above and below the exchange band and the channel between the east and west clusters, with a
buffer every 80 um. Below the end of each line the tool builds a local tree. A register left more than 50 um from
its leaf buffer (two hub registers at the east clusters' pins) gets a buffer of its own, halfway
along its wire and fed from the net ahead of the leaf buffer, since beside the register it left
that register 17.5 ps over the flat insertion limit (run r10). Each group is then
measured at the slow corner: the mean arrival at its registers, or for a partition the arrival at
its pin plus the middle of the min and max clock tree latency that its view gives. Every group
that arrives early gets delay buffers in front of the last buffer of its line, in two passes,
until all groups meet at the latest one's mean (about 450 ps, since a partition's own 300 ps
comes on top of its line). The fabric clock reaches only the hub and gets a plain tree.

Port budgets count from the mean clock arrival at the port registers, so insertion delay does
not use up output time. Revision B's 690 ps exchange budgets leave 1250 - 690 - 38 = 522 ps for
clock-to-output and the path from an ``xout`` register to its pin.

Scan is full. Every flop is a scan flop (SDFH) on a chain, the six stages of the reset
synchronizers included. In test mode the synchronizers are bypassed, so their stages only shift
and capture. Each partition has
four chains, stitched by placement. The top threads chain ``i`` (``scan_in[i]`` to
``scan_out[i]``, ``i`` = 0 to 3) through ``u_cluster0`` to ``u_cluster3`` and ``u_exchange``, then
through its own eval flops, and ends at the west edge. Chain 4 holds the fabric-clock flops, so
no chain mixes clock domains.

The trace ring's 1,024 flops come first among the top's own flops, 256 on each eval chain. Chains 0
and 1 take bits 0 to 255 and 256 to 511 of stage 1 in the north strip, and chains 2 and 3 the same
halves of stage 2 in the south strip. The middle of the ring lies at the channel between the east
and west clusters, so each half is stitched out from the middle and back, and the hops from the
exchange to the strip and from the strip to the hub both start there. The hub's and the port
registers' flops follow, split into four bands by height, so each chain's own part is the same
length to within one flop.

In functional mode ``scan_en`` is low and the scan mux inside each ring flop selects ``D``, so
``ring_out`` still follows ``ring_in`` through exactly two flop stages. While the chains shift,
the ring flops hold chain data and ``ring_out`` shows it, so the ring carries no trace data
during shift. A later revision can move ring flops and restitch them into the same chains
without changing any port.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - partitions
     - trace ring
     - other top flops
     - stages
   * - 0, 2
     - ``eval_clk``
     - 2,767
     - 256
     - 97
     - 3,120
   * - 1, 3
     - ``eval_clk``
     - 2,772
     - 256
     - 97
     - 3,125
   * - 4
     - ``fabric_clk``
     -
     -
     - 97
     - 97

These are the lengths of the placed tile of run s1, taken from placement (not routed). The five
extra stages of chains 1 and 3 come from the partitions' own chains.

Partition port budgets
----------------------

Every partition port except clock, reset and scan meets a register just inside, so each port
keeps 70% of the period (875 ps) outside the partition and the partition 337 ps for the flop,
its wire to the pin and setup. A path from one partition to another then leaves at least 40% of
the period (500 ps) to the channel. The synchronized reset fans out unregistered inside a
partition, so it keeps 60% inside and leaves 500 ps outside. In the exchange the placement
repair made that fan-out a chain of 18 buffers across the 340 um band, 700 ps long, so the
exchange's placement replaces it with a two-level tree: one buffer for each 45 um tile of the
core at its loads' centroid, and one for each column of tiles. In shift mode every port keeps 70%
of 10 ns outside.

Margins between levels
----------------------

Each partition closes setup and hold with 10 ps of its own in the ECO. Flat timing of run r4
read setup 5.8 ps and hold 3.4 ps worse inside a cluster than the cluster alone, and sign-off
read hold 3.5 ps under the flow's own figure, so 10 ps covers both with a few ps to spare.

The partitions' ECO runs three rounds, each repairing on the extraction of the round before.
The tile's ECO has a script of its own, so a change made for the tile leaves the partitions'
databases as they are (the cluster had to be built again when it did not, run r13).
Only new and resized cells are legalized, with every other cell locked, so a round reroutes
only the nets at those cells. When every cell was free to move, the exchange's first round
rerouted 1,589 nets, and long nets among them came back with far more wire delay than their
estimate (setup -86.4 ps after that round, run r9). Hold repair keeps the setup margin too.

The tile's ECO keeps 30 ps of setup margin and runs three rounds, the last to mend what the
second round's reroute left. A partition's view gives the setup and hold at each input as one
figure, found with a BUFx4 driving the pin, so a slow edge at the pin lengthens the partition's
internal path where the tile's timing cannot see it. Flat timing read the reset into cluster 1
39 ps short with 195 ps of slew at its pin, while the tile read +20.9 ps (run r10). The ECO
therefore puts a buffer beside every partition input that is within 150 ps of its setup limit
and over 60 ps of slew (in run r10, the three ``eval_rst_n`` pins), and the setup margin covers
what remains.

A load pin still over 300 ps of slew after the resizer's repair gets a buffer of its own. The
scan hops leave clusters 0 and 2 at their west edges for the west edges of clusters 1 and 3, so
they cross a whole cluster (206 um), and the cluster's own output buffer reads 402 ps at the
pin and 620 ps at the far end (run r13, first ECO round). A partition output therefore gets its
buffer beside the pin, just outside the partition. Any other buffer goes on the line from its
driver to its loads, at the point nearest halfway that is on a row and clear of the partitions,
or, where that line runs over a partition, off the partition by the shortest way. The channels
between the clusters have rows only where they cross the channels along the exchange. A net
that got a buffer keeps its old extracted wire until the next round, so it is not buffered
again in the same round. The first round of run r13, before these rules, had put five buffers
in a row beside one cluster pin.

The tile's ECO keeps 26 ps of hold margin. Its input budgets count from the register nearest the
mean clock arrival, which sign-off picks at each corner and the flow once for both. In run r4 the
two were a south ring flop at 325 ps and a port register at 341 ps at the fast corner, and
sign-off read hold at the ``xin`` registers 15.8 ps under the flow (-4.6 against +11.2 ps). The
margin is that difference plus 10 ps. Balancing the tile's groups on the routed parasitics also
brings the candidate registers closer together.

Power
-----

Static IR drop is at most 3% per rail for a cell, shared as 1% in each partition and 2% in the
top, since the drops add. The partitions keep their supply pins on M6, and the top's mesh on M8
and M9 joins them through M7. The stated macro powers (4.0 mW per 256x128, 2.5 mW per 128x64,
3.0 mW per 64x256 and 0.8 mW per 64x28) are used for the IR analysis.

Tile grid
~~~~~~~~~

The top's 2% is 14 mV per rail at 0.7 V. The loads are the partitions' own sign-off powers and
the top's cells from the tile's workload (run r4):

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current
     - area
     - density
   * - ``ep_cluster``, each of four
     - 82.5 mW
     - 117.8 mA
     - 194.0 x 176.3 um
     - 3.45 uA/um2
   * - ``ep_exchange``
     - 49.5 mW
     - 70.7 mA
     - 340 x 90 um
     - 2.31 uA/um2
   * - the top's own cells
     - 10.0 mW
     - 14.3 mA
     - strips and channels
     - mostly the ring flops

A cluster is the densest load, so it sizes the grid. Its current reaches the tile through 33
M6 pin stripes a rail, 0.288 um wide at a 5.4 um pitch, and from there goes up M7, M8 and M9 to
the tile's M9 pins. Each layer collects a uniform current per length ``q`` from the one below
and carries it to the nearest feed of the one above. Between two feeds a distance ``L`` apart
its middle drops ``q r L^2 / 8``, with ``r`` the sheet resistance over the width (0.38 ohm/sq on
M6 and 0.401 on M7 to M9, as sign-off takes them). A stripe end that runs a length ``c`` past
its last feed drops ``q r c^2 / 2``. A crossing carries the current of one pitch by the other,
through cuts of 8.2 ohm (V6, V7) or 6.3 ohm (V8).

.. list-table::
   :header-rows: 1

   * - path, cluster load
     - r4 grid
     - drop
     - new grid
     - drop
   * - M6 pin stripe between M7 straps (1.32 ohm/um, 18.6 uA/um)
     - M7 at 21.6 um
     - 1.4 mV
     - M7 at 10.8 um
     - 0.4 mV
   * - M6 stripe end past the last M7 strap
     - up to 21.1 um
     - 5.5 mV
     - up to 7.4 um
     - 0.7 mV
   * - V6, one crossing
     - 28 cuts, 0.40 mA
     - 0.1 mV
     - 6 cuts, 0.20 mA
     - 0.3 mV
   * - M7, 0.544 um (0.737 ohm/um), between M8 straps
     - 74.5 uA/um, M8 at 43.2 um
     - 12.8 mV
     - 37.3 uA/um, M8 at 21.6 um
     - 1.6 mV
   * - V7, one crossing (147 cuts)
     - 3.2 mA
     - 0.2 mV
     - 0.8 mA
     - 0.05 mV
   * - M8, 1.6 um (0.251 ohm/um), between M9 straps
     - 149 uA/um, M9 at 43.2 um
     - 8.7 mV
     - 74.5 uA/um, M9 at 21.6 um
     - 1.1 mV
   * - V8, one crossing (196 cuts)
     - 6.4 mA
     - 0.2 mV
     - 1.6 mA
     - 0.05 mV
   * - sum
     -
     - 29 mV (4.1%)
     -
     - 4.2 mV (0.6%)

The r4 grid spent its whole share on M7 and M8 alone. M7 cannot be made wider, since 0.544 um
is the widest width of the technology's width table, so it only gains by pitch. M8 and M9 carry
no signals (the tile routes up to M7), so they are made dense instead, and keep the 1.6 um width
and 0.4 um spacing that passed the deck in run r4. We aim the partitions' path at about half the
share, because a partition's current is not uniform (its SRAMs draw 0.8 to 4 mW each on a small
area) and the top's own cells need their part. The grid is therefore:

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch a rail
     - offset
     - vias to the layer below
   * - M7 (vertical)
     - 0.544 um
     - 10.8 um
     - 8.2 um
     - V6 at a cut pitch of 0.34 x 0.08 um, 3 x 2 cuts a crossing
   * - M8 (horizontal)
     - 1.6 um
     - 21.6 um
     - 13.0 um
     - V7 at pdngen's default, 21 x 7 cuts
   * - M9 (vertical, the tile's pins)
     - 1.6 um
     - 21.6 um
     - 5.0 um
     - V8 at a cut pitch of 0.114 um, 14 x 14 cuts

VDD and VSS straps of a layer stand side by side, 0.096 um apart on M7 and 0.4 um on M8 and M9.
The M7 offset puts no strap across the end of a pin stripe, so the stripe ends run at most
7.4 um past the last via and no via is cut to a sliver. The M8 offset puts the last pair in
the north strip, whose ring flops were otherwise about 10 um of M7 beyond the last M8 strap. The core
grid stops 1 um from a partition: with the rows' 2 um halo the M5 straps ended short of the rail
under the first row above the exchange, and pdngen dropped its 63 vias (PDN-0195), which left
that row fed along its M1 and M2 rails.

M7 tracks
~~~~~~~~~

M7 has a 0.064 um track pitch, and a VDD and VSS pair of straps with the wide-wire spacing of
0.072 um blocks 21 or 22 tracks. The new grid takes 808 of the tile's 6,472 M7 tracks (12.5%),
against 420 for the r4 grid. In the middle third, which the 512-bit trace ring crosses on M7
alone, it takes 276 of 2,157, which leaves 1,881 for the ring and the other buses.

Via and extraction rules
~~~~~~~~~~~~~~~~~~~~~~~~

pdngen's vias between M6 and M7 straps stand 34 nm apart, where the deck wants 45 nm (V6.S).
Every ``add_pdn_connect`` between M6 and M7, in the partitions' macro grid too, takes
``-cut_pitch {0.34 0.08}``, which gives cuts 48 nm apart. Between M8 and M9 it takes
``-cut_pitch 0.114`` (74 nm apart, the deck wants 57). The platform gives M8 and M9 no
resistance, so an ``analyze_power_grid`` run inside the flow stops with PSM-0021 unless
``set_layer_rc`` first gives them the extraction rules' values (8.4e-3 and 8.9e-3). Our own drop
check sets the sheet resistances above on the technology layers itself.

Drop analysis
~~~~~~~~~~~~~

Sign-off's solver gives an instance one current node at its centre and ties it without
resistance to the middle of each of its pin shapes. For a partition that means the whole
current enters the tile grid along one vertical line. In run r4 the 117.8 mA of ``u_cluster1``
entered all 33 M6 stripes at x = 316.13 um, and 78 mA of it went up through the two M7 straps
either side of that line (x = 306.1 and 327.7 um). The sign-off figure is then set by M6 from
the stripes' middles to the nearest straps and does not show the grid's strength.

``make check-ir-tile`` (``checks/ir_tile.py``) therefore stands in for the top's figure. It
takes the tile's final database, the top's cells at their sign-off powers and each partition
at its own sign-off power, and replaces every partition by load blocks that cover its M6 pin
stripes in pieces of about 5.4 um (the partition's own M5 strap pitch), each carrying its share
of the partition's current by length. It solves both rails with OpenROAD from the tile's M9
pins, as sign-off does, and fails above 2%. ``make check-ir`` adds that figure to the worst
partition's sign-off drop. In the table, the r4 database was solved as it is and with its grid
rebuilt by the new ``flow/ep_tile/pdn.tcl`` (run g1, no new routing):

.. list-table::
   :header-rows: 1

   * - model
     - r4 grid, VDD / VSS
     - new grid, VDD / VSS
   * - point load (sign-off's solver)
     - 8.20% / 7.91%
     - 3.29% / 3.51%
   * - spread load (``check-ir-tile``)
     - 4.35% / 4.12%
     - 0.70% / 0.71%

The point-load figures of the r4 grid equal those of the r4 sign-off. With the spread loads,
the worst partition node of the new grid drops 3.3 mV (VDD) and 3.6 mV (VSS), and the worst
node overall is a ring flop in the north strip at 4.9 and 5.0 mV. Added to the cluster's 0.87%
and 0.91%, the sum is about 1.6% a rail against the 3% limit.
