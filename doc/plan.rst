Waitsburg-RQS implementation plan
=================================

Waitsburg-RQS is the ray request sorter of a GPU ray-tracing unit. It sits
between four traversal units on the west and the node cache and intersection
units on the east. Requests for BVH nodes arrive one ray at a time. We gather
the rays that want the same node into a bucket, send one node fetch per bucket
and then the bucket's ray list. What is seen at the ports is specified in the
Waitsburg-RQS interface note. This plan gives the structure behind it.

The block is four copies of one hardened partition, the bucket bank
``rqs_bank``, under the top ``rqs_sorter``, whose own logic sits at both ends
of the row. It is built in ASAP7 at 800 MHz (1.25 ns) and signed off at SS
(0.63 V, 100 C) with 5% OCV, with hold also at FF.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (planned)
     - Macros
   * - partition
     - ``rqs_bank``
     - ``u_bank0`` (west) to ``u_bank3`` (east)
     - 17,300 each
     - 4 ``fakeregfile_32x46``, 4 ``fakeregfile_128x64``
   * - top
     - ``rqs_sorter``
     -
     - 13,000 own
     - 2 ``fakeram_256x128``

The requirements estimate 24,000 cells a partition. At ``BUCKETS_PER_BANK``
= 128, the largest setting allowed, the partition synthesizes to about 17,200
cells, so the estimate can't be reached by the parameter, and the planned
partition size is 17,300. Nothing was padded or cut to come near the
estimate. The sign-off ceilings stay at twice the planned sizes.

.. list-table:: Whole design against the requirements' 109,000 cells
   :header-rows: 1

   * - Stage
     - Partition
     - Top's own
     - Whole design
   * - synthesized
     - 17,179
     - 13,190
     - 81,906
   * - final
     - 22,073
     - 25,422
     - 113,714

Counts are standard cells without taps, fillers and macros, as sign-off counts
them (``size`` and ``placement``) on the 1.3 levels in ``make signoff`` on a clean
checkout of 6b8a286. The final counts include the repair, hold and clock tree buffers.

Clocks are ``clk`` (core) and ``pclk`` (APB). Modes are ``func`` and
``shift``. Every SRAM, clock gate and synchronizer is instantiated through a
wrapper (``rqs_ram_tag``, ``rqs_ram_ray``, ``rqs_ram_stage``,
``rqs_clock_gate``, ``rqs_sync``).

``BUCKETS_PER_BANK`` in ``rqs_pkg`` sizes the banks. It is 128 and may be any
multiple of 4 from 64 to 128. It sets the number of sets
(``BUCKETS_PER_BANK / 4``), and the hash reduces the set index modulo that
number. An elaboration assertion holds the range. The macros keep their full
size whatever the setting.

Pipeline
--------

Cycle 0 is the edge at which a request is taken into its west port register.
A stage named at cycle ``n`` is a register loaded at edge ``n``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Register
   * - 0
     - top, west end
     - port register (two-entry skid buffer, registered ready)
   * - 1
     - top, west end
     - bank stream register, after the seeded hash and the 4x4 crossbar grant
   * - 2 + k
     - bank k
     - entry queue; its head drives the tag read address
   * - 3 + k
     - bank k
     - compare stage: tag data out, four-way compare, forwarding, insert,
       open or displacement decision, fill decision, victim read address
   * - 4 + k
     - bank k
     - count, state and order flops written; write stage drives the tag and
       ray writes; a fill enters the node queue and may be granted at once
   * - 5 + k
     - bank k
     - ray store read of the granted bucket (all four macros, one row)
   * - 6 + k
     - bank k
     - issue register holds beat 0 (node, count, slots 0 to 7)
   * - 9
     - bank 3 or its station
     - beat 0 leaves the row (one station per partition passed)
   * - 10
     - top, east end
     - landing queue
   * - 11
     - top, east end
     - fetch register (bypass of the staging when the fetch path is idle)
   * - 12
     - top, east end
     - fetch transfer with ``fetch_ready`` high; first dispatch word register

Every stream takes one cycle for each partition that it passes, in either
direction, so the latency is the same for all four banks. From the port
register to the fetch register a filling request takes 11 cycles, against the
limit of 12. The spare cycle is spent when a displacement's victim read holds
the ray store read port in the cycle of a fill's issue read. No stage may be
added to this path without removing another.

The first dispatch word is loaded into the dispatch register at the edge of
the fetch transfer at the earliest, never before, and leaves within 4 cycles of
it because a fetch is offered only with at most three words ahead of it.

Bank
----

A bank takes its own request stream, holds its buckets and issues their lists
on its own issue stream. It sees no instance number.

Storage
~~~~~~~

Bucket ``b`` of set ``s`` and way ``w`` has index ``b = 4s + w``.

.. list-table::
   :header-rows: 1

   * - What
     - Where
     - Size
   * - tag (node index of the bucket)
     - ``rqs_ram_tag`` of way ``w``, row ``s``, bits 33:0
     - 4 x 32 x 46
   * - rays
     - slot ``j`` of bucket ``b`` in ``rqs_ram_ray`` ``j mod 4``, row ``b``,
       lane ``j / 4`` (bits ``16(j/4)+15 : 16(j/4)``)
     - 4 x 128 x 64
   * - state (free, open, issuing)
     - flops
     - 2 bits a bucket
   * - count (0 to 16)
     - flops
     - 5 bits a bucket
   * - age (0 to 63)
     - flops
     - 6 bits a bucket
   * - opening order of the ways of a set
     - flops, one bit for each pair of ways
     - 6 bits a set

An insert is one masked write of one 16-bit lane (valid bit and ray ID) into
one ray macro. An issue reads the bucket's row of all four ray macros, so the
whole bucket is read in one cycle. The slot valid bits of a list come from the
count, never from the macro, so rows need no clearing.

Entry queue and credits
~~~~~~~~~~~~~~~~~~~~~~~

The bank's request arrives on ``req_in[0]`` and enters a 12-entry entry queue.
The west end holds 12 request credits for each bank and spends one for each
request that it sends. The bank returns one on ``req_credit_out[0]`` for each
request that leaves the queue for the compare stage. Twelve credits cover the
round trip to the east-most bank (10 cycles), so one request a cycle reaches
each bank with no credit stall.

Tag read port
~~~~~~~~~~~~~

The four tag macros are read with one set address, once a cycle, for one of:

1. a node lookup for an aged-out bucket (first priority),
2. a replay of the request held in the compare stage,
3. the head of the entry queue.

A lookup takes a cycle from the request stream. A request held in the compare
stage never takes the port from a lookup, so a lookup that would free a bucket
can always run.

Compare stage
~~~~~~~~~~~~~

The compare stage holds one request and the four tags of its set, read in the
previous cycle. It corrects the tags by forwarding: the tag write in the write
stage and the one in the stage after it are both newer than the read (the
macro returns the old word when a row is read and written at one edge), and
replace the way that they write when the set matches. State, count and order
are flops, read directly, and already hold every older request's update.

When both forwarding stages write the same way of the set, the write stage,
which is the newer, wins. The same forwarding corrects the tags of a node
lookup, so a lookup in the cycle after an open sees the new node.

The stage then decides one of:

- hit: an open bucket of the set has the node. The ray goes to slot
  ``count``, the count rises by one, and the bucket starts issuing (fill) if
  the new count is at least the threshold or 16.
- open: the set has a free bucket (lowest way first). The bucket opens with
  count 1 and age 0, its tag is written, and it becomes the youngest of its
  set. It fills at once with a threshold of 1.
- displace: no free bucket, but an open one. The open bucket opened earliest
  is the victim. Its rays are read in this cycle from the ray store and go to
  the victim buffer with its node and count. Its place then opens as above.
- wait: all four buckets issue, or a displacement finds the victim buffer
  full, or a fill finds the node queue full. The request stays in the stage
  and replays its tag read when the port is free, until it can proceed. The
  entry queue does not advance meanwhile.

The fill decision and count update close in this one cycle, so the next
request, in the next cycle, already sees the bucket as issuing.

The write stage drives the tag write (opens) and the ray write (every
request). A ray write is forwarded into any read of its row at the same edge,
so that a victim read or an issue read of that row returns the new ray.

Issue
~~~~~

Buckets that stop taking rays go to one of two queues:

- the victim buffer (2 entries) holds a displaced bucket's node, count and 16
  slots in flops;
- the node queue (16 entries) holds the bucket index and node of a filled
  bucket, pushed by the compare stage, or of an aged-out bucket, pushed after
  its node lookup. The node of a filled bucket comes from the pipeline, so a
  fill needs no lookup.

The issue arbiter grants the victim buffer's head first, else the node queue's
head, when the issue stream is free and its credits cover the list's beats
(one beat for up to 8 rays, two for more). A node queue grant reads the
bucket's row from the ray store; a victim read of the compare stage takes the
read port first and the grant waits one cycle. The bucket is free once its row
has been read. The list leaves as one or two beats on consecutive cycles.

Ages and age-out scan
~~~~~~~~~~~~~~~~~~~~~

One counter ticks every 16 cycles, and every open bucket's age advances at the
tick, stopping at 63. A scan visits one set a cycle in turn. It marks the
lowest open way whose age is at least the age limit, or whose count is at
least the threshold, as issuing, and takes a node lookup of that set; the
bucket enters the node queue the cycle after, with the node read. It only acts
when the node queue has room for the entry, counting the entries already
promised to a lookup in flight and a fill decided in the same cycle, and when
the compare stage is not writing that bucket in the same cycle. The scan
starts at set 0 after reset. It stays on its set for the next cycle after a
mark while another way of the set is eligible, and after a conflict with the
compare stage (see Age-out mark under a same-cycle hit). Otherwise it moves
on, so the eligible buckets of a set are found back to back in one visit.
Each set is visited at least every ``BUCKETS_PER_BANK / 4`` cycles plus one
cycle for each mark.

A node lookup and a compare stage push never meet at one edge: the cycle after
a lookup's read has no request in the compare stage, because the tag port
served the lookup. A bucket that opens at the edge of an age tick starts at
age 0.

Streams between the ends and the banks
--------------------------------------

The partitions are identical, so each stream group shifts by one position at
every partition, and position 0 on a partition's west side is always its own.

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Per stream
     - West side
     - East side
   * - ``req_*``
     - west to east
     - valid, ray 15, node 34, set 5 (55 bits)
     - in, 4 streams
     - out, 3 streams
   * - ``req_credit_*``
     - east to west
     - 1 bit
     - out, 4
     - in, 3
   * - ``issue_*``
     - west to east
     - valid, last, node 34, count 5, 8 slots of 16 bits (169 bits)
     - in, 3
     - out, 4
   * - ``issue_credit_*``
     - east to west
     - 1 bit
     - out, 3
     - in, 4
   * - ``cfg_*``
     - west to east
     - fill threshold 5, age limit 6
     - in
     - out
   * - ``scan_in`` / ``scan_out``
     - west to east
     - 8 chains
     - in
     - out

A partition takes ``req_in[0]``, passes ``req_in[j]`` to ``req_out[j-1]``, and
puts its own issue stream on ``issue_out[0]`` with ``issue_in[j]`` on
``issue_out[j+1]``. Credits shift the other way: its own request credit leaves
on ``req_credit_out[0]`` with ``req_credit_in[j]`` on ``req_credit_out[j+1]``,
and it takes ``issue_credit_in[0]`` and passes ``issue_credit_in[j]`` to
``issue_credit_out[j-1]``. Each passing stream has one register (a station) in
each partition, and the configuration has one too. Unused inputs at the row's
ends are tied inactive by the top.

West end
--------

Each request port has a two-entry skid buffer with a registered ready. A
request is hashed as it enters the skid buffer (the hash of the interface
note), its bank and set are kept with it, and the head is presented to the
crossbar, which grants each bank one port a cycle in
round-robin order, among the ports whose head goes to that bank, while the
bank has a request credit. The granted request is loaded into the bank's
stream register with its set.

The core side of the configuration handshake is here too. It applies a
configuration at one edge, to the hash seed at once and to the ``cfg_*``
stream, which reaches each bank through the stations.

East end
--------

Each issue lane lands in a landing queue of 4 beats, which is also its credit
count. The lanes' lists are taken in round-robin order, one whole list at a
time. While the staging is empty and the fetch register is free, a list goes
straight to the fetch register (bypass). Otherwise it is appended to the
staging.

The staging keeps the words of its lists in the two ``fakeram_256x128`` as one
circular buffer of 512 words, with even word addresses in the first macro and
odd ones in the second, so that a list's words alternate between the macros
and each word costs one write and one read of one macro. The node and count of
each staged list are kept in a 32-entry descriptor queue in flops, which also
bounds the staging to 32 lists. At threshold 8 or more a staged list needs at
most one access per macro per cycle on average in each direction, against two
cycles of dispatch per 16-ray list.

The front end reads the head list's words as the list enters the fetch path,
which is the fetch register with two list entries behind it, and holds them
until the list's fetch transfer releases them into the dispatch queue, whose
head is the dispatch register. The fetch is offered once at most three
dispatch words are still to be sent.
Reads take the single port of a macro before writes; the landing queues
absorb the writes that wait. A list read from the staging but not yet in the
fetch register still counts as staged, so a landing list cannot pass it.

The fetch register is free for the next list in a cycle in which it is empty
or its fetch transfers at the coming edge. A list that finds the staging empty
and the fetch path full waits in its landing queue while that queue has two
free entries behind it (room for a two-beat list), and is appended to the
staging otherwise. Since the descriptor queue bounds the staging to 32 lists,
at most 64 of the 512 words are in use at once.

APB and configuration
---------------------

The APB side keeps the three registers, a pending flag and a snapshot of the
registers for the transfer. The pending flag is set by the APB reset and by
every register write, and is cleared when a snapshot is loaded. A transfer is
a four-phase handshake: the APB side loads the
snapshot and raises its request, the core captures the snapshot when it sees
the synchronized request and raises its acknowledge, the APB side drops the
request when it sees the synchronized acknowledge, and the core then drops the
acknowledge. The snapshot is held steady from before the request rises until
the acknowledge is seen, so the core samples settled data, and it has no reset,
so the APB reset never changes it under the core's sampling. A new transfer
starts when the handshake is idle and the pending flag or the core's
synchronized ``need`` flag is up. Both ends detect the request and the
acknowledge by level, never by edge.

The core raises ``need`` from its reset and drops it when it captures a
configuration. After its reset the core first waits to see the request low:
a request that is already high when the core leaves reset may carry a
snapshot taken before the reset, so the core acknowledges it without
capturing it. Because ``need`` is still up, the APB side then sends a fresh
snapshot, which the core captures.

The APB side acts on ``presetn`` only at ``pclk`` edges, after its
synchronizer, so at power-up it runs from an unknown state for two or three
edges and can start a transfer of registers that were never reset or
written. The core therefore also sees ``presetn`` through a synchronizer of
its own in ``clk`` (``u_reset.u_apb_core_sync``) and captures nothing while it
sees ``presetn`` low. Such a transfer is acknowledged as one from before a
core reset is, and the APB side sends the reset values once its reset ends,
because its reset sets the pending flag. After a core reset with ``presetn``
low the ports therefore stay closed until ``presetn`` has risen. This relies
on ``presetn`` being held for its minimum of 4 ``pclk`` cycles with ``pclk``
running, which withdraws the unknown transfer while the core still refuses
it.

The crossing signals are the request (into ``clk``), the acknowledge and
``need`` (into ``pclk``), each through ``rqs_sync``, ``presetn`` into both
clocks, and the snapshot, which is held data qualified by the synchronized
request.

Clocks, resets and test
-----------------------

``clk`` runs at 1.25 ns in ``func`` and 10 ns in ``shift``. ``pclk`` runs at
10 ns in both and is asynchronous to ``clk``. Uncertainty is 35 ps for setup
and 8 ps for hold on every clock. No multicycle path is planned.

Each reset pin is synchronized to its own clock by ``rqs_sync`` for both
assertion and release. Core flops use the synchronized reset synchronously,
because no ASAP7 scan flop has an asynchronous reset. The same clocked reset
signal resets the port logic and gates ``reqN_ready``, ``fetch_valid`` and
``dispatch_valid`` low in the same cycle, so that the outputs change only at a
clock edge and within their output budgets. The core reset reaches the
partitions through a pipeline in the south channel, with the same depth to
the partitions and to both ends, so the whole core leaves reset at one edge.
``reqN_ready`` stays low until the configuration has been applied and has
passed the last partition's station. The core reset passes two flops of the
synchronizer (three edges when the first goes metastable), the distribution
flop and the destination's local flop, so the outputs are gated low within
five edges of ``rst_n`` falling. With ``scan_mode`` high the reset pins
bypass the synchronizers.

Scan flops are ``SDFH*`` (inverting output, so chains invert). Chains 0 to 7
start in the west end, run through ``u_bank0`` to ``u_bank3`` by abutting
``scan_in`` and ``scan_out`` pins, and finish in the east end. Chain 8 holds
the ``pclk`` flops. No chain mixes clocks or ends on a synchronizer's first
stage. Clock gates are ``ICGx*`` with their test enable on ``scan_en``. The
sign-off SDC holds ``scan_en`` and ``scan_mode`` at 1 in ``shift`` and at 0 in
``func``. The flow's SDC leaves them free, so that shift paths through clock
gates get hold repair.

Floorplan
---------

Utilization is measured as OpenROAD reports it: standard cells with taps plus
macros, over the core area, on the final layout. A partition is about
3,400 um2 of cells after scan and repair, 65 um2 of taps and 1,532 um2 of
macros (4 x 6.08 x 16.8 plus 4 x 8.36 x 33.6). At 54% it needs about
9,250 um2, so the first outline is 88 um wide by 105 um tall. The row is four
partitions with 5 um gaps, about 367 um. A 10 um channel along the south edge
carries the clock spine, the core reset, ``scan_en`` and ``scan_mode``. The
west end (skid buffers, hash, crossbar, APB and synchronizers) is about 25 um
wide. The east end (landing, staging in two 16.72 x 84 um SRAMs, fetch and
dispatch) is about 55 um wide. The die is then about 457 um by 115 um, close to
4:1. The outline is redone from the first synthesis count and fixed at RTL
freeze.

RTL freeze
~~~~~~~~~~

The RTL was frozen at the commit that first brought both levels to GDS and a
whole sign-off run, with ``BUCKETS_PER_BANK`` at 128, and the outlines were
fixed there. The utilization is that of the 1.3 final layouts (clean run
at 6b8a286).

.. list-table::
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Area
     - Utilization
   * - partition
     - 88.02 um
     - 105.03 um
     - 9,244.7 um2
     - 54.8%
   * - top (die)
     - 458.30 um
     - 113.67 um
     - 52,094.7 um2
     - 84.4% with partitions and SRAMs

Later RTL changes need a reason from a report, a review or a failing test.

In a partition the request and issue streams enter on the west edge and leave
on the east edge. The four tag SRAMs stand in one column in the west half with
their pins facing east, and the ray SRAMs stand in two columns of two in the
east half with their pins facing west, so the bank pipeline runs from west to
east between them. The east column of ray SRAMs faces the back of the west
column, so a pin-access channel of at least 5 um stands between them. The tag
column stands flush with the west edge: with a channel west of it, the entry
queue and bucket logic filled that channel and its nets crossed the column on
M6 beside the west streams, which overflowed global routing at the column's
corners (the first route of the partition). Both columns are 67.2 um tall. The
stations of passing streams stand near the middle of the width. Edge pins are
on M4 and M6, each output opposite the input that it continues. A partition has
753 signal pins on its west edge and 867 on its east edge. On 105 um that is
one pin every 0.12 um, against track pitches of 0.048 um (M4) and 0.064 um
(M6), so one pin on every third M4 track and every third M6 track is enough.
The ``clk`` pin is at the middle of the south edge. Macros are flush with core
edges where they meet them, because short rows beside a macro get no taps.

In the east end the two staging SRAMs stand flush with the north edge with
their pins facing each other: the first, next to ``u_bank3``, is mirrored so
that its pins face east, and the second, next to the east edge, keeps its pins
on its west side. The landing queues, the staging write and read, the dispatch
queue and the fetch register stand in the 32.1 um column between them and in
the rows under them, so every SRAM pin faces the logic that writes and reads
it. The issue streams cross the first SRAM on M6 from ``u_bank3``'s east edge,
and the fetch and dispatch ports cross the second on their way to the east
edge. The strips beside the SRAMs (2.3 um west of the first, 2.2 um east of
the second) keep no cells and carry only those wires and the pins' escapes.

Global placement pushes part of the landing queues out of the east end, along
the south channel and into the empty west end, even at a low density
(1,873 cells in the 1.3 top, clean run at 6b8a286). After global
placement the flow moves every such cell back to the mean place of the pins
that it meets in the east end, and legalizes from there. The netlist is flat,
so the cells are found by their nets rather than their names.

The SRAMs face each other to keep the landing wires short. With a 14 um landing
column against ``u_bank3`` and both SRAMs' pins east, the landing registers
wrote the first SRAM round its 84 um length on M7, and 54 pins missed the slew
limit at SS. With the SRAMs against ``u_bank3``, the landing logic found no
rows beside the lanes, spilled into the south channel and overflowed global
routing. The ends are 20 um (west) and 70 um (east), and the south channel is
8.64 um, the step that lines the rows up with the edge-pin tracks.

Routing and power
-----------------

Partitions route M1 to M6, and their supply stops at M6. Inside a partition M5
straps run over every SRAM and every 2.7 um over the rows, which took the
partition's static drop from 2.1% to 0.3% at the specified macro powers. The
top routes M1 to M7 and uses only M7 over the partitions. M8 and M9 carry
power. The top's grid is an M8 and M9 mesh over the whole die, with M7 straps
down to the partitions' M6 supply pins. Sign-off feeds it at bump points on M9,
over each pad's footprint, at a pitch that the integration notes state.

The static drop limit of 3% a rail is shared between the levels, because their
drops add: 0.5% for a partition and 2.5% for the top. The macros alone draw
4 x (4 x 1.2 + 4 x 2.5) + 2 x 5 = 69.2 mW, and the top's mesh carries all of it.

Port budgets
------------

The partition's port budgets are one set for all four placements: input and
output delays of 60% of the period (750 ps) against the mean clock arrival.
A path from a station register in one partition to the next partition's
station then has 40% of the period (500 ps) inside the driving partition and
40% inside the receiving one, which leaves 20% of the period (250 ps) for the
gap between them and the skew between their trees. The minimum delays are 0,
so each partition holds its own hold margin at its pins, and the top must
give every path from a partition's output at least the skew by which its
receiver is clocked after that partition.

The east end's landing registers sit behind clock gates and came up to 34 ps
after ``u_bank3``'s mean at SS (18 ps at FF) in flat timing before the hold
buffers below were added. Neither trimming the spine to the landing registers'
mean nor holding the partition's outputs 50 ps past its mean served: the trim
left the skew as it was, and the hold reserve cost 3,233 hold buffers in the
partition and 1,712 slew misses at the top. The top therefore puts three BUFx2
on each of the 684 nets from ``u_bank3``'s issue and scan outputs. In 1.3 this
leaves the hold share of the issue outputs at +62.6 ps (SS) and +21.5 ps (FF)
in flat timing (clean run at 6b8a286).

The top's clock check times a partition output against the top's own registers
and does not see the partition's output budget, so repair can leave a path that
meets setup at the top and still takes more than 60% of the period outside the
partition. With the 1.2 scripts the first 1.3 top met setup by 230 ps on
``u_bank3``'s issue outputs and took 792.6 ps of the 750 ps outside the
partition (flat, sign-off's extraction). Timing-driven global placement had put
nine BUFx2 in series on one net, and the landing registers of two lanes were
legalized at the east end's south edge, 85 um from the issue pins. The top's
repair therefore gives every partition output that only top cells load a
maximum delay from its launch that ends where its 60% budget ends
(``flow/rqs_sorter/partition_timing.tcl``, run by the clock tree and ECO
scripts when ``HOLD_OUTPUT_BUDGETS`` is set in ``flow/rqs_sorter/config.mk``).
The launch is read through the partition's view, which came out 43 ps more
pessimistic than flat timing on sign-off's extraction in the 1.3 top layouts
that set this up, so repair holds the budget with a margin. The limits are in
the flow's constraints only, and sign-off reads the top's constraints without
them.

The 1.3 and 3.2 tops use the limits. The grade's top does not
(``HOLD_OUTPUT_BUDGETS`` = 0 in ``flow/rqs_sorter/grade_900mhz.mk``): its
region placement keeps its worst share at 548 ps of 667 ps without them, and
with them its own worst setup slack fell in a trial layout from +25.9 to
+16.6 ps. Two placement changes were tried first, on the layout's extraction.
The grade's east-end region for global placement gave a worst issue output
share of 726.7 ps at 1.3 but 937.4 ps in the derivative. The move-back with
timing-driven placement off gave 741.4 ps in the derivative but a scan output
minimum share of -0.6 ps. With the limits, the worst issue output share is
582.8 ps at 1.3 and 732.2 ps in the derivative on the layout's extraction. In
flat timing on sign-off's extraction it is 574.0 ps at 1.3 and 718.6 ps in the
derivative (clean run at 6b8a286).

The top's port budgets are the locked limits: 500 ps input on the requests,
600 ps output on ready, 550 ps on the fetch port, 650 ps on the dispatch port
and 45% of the period on APB, all against the mean clock arrival.

Latency budget
--------------

.. list-table::
   :header-rows: 1

   * - Segment
     - Cycles
   * - port register to bank stream register
     - 1
   * - stream register to bank k's entry queue
     - 1 + k
   * - entry to compare, compare to write stage and node queue
     - 2
   * - grant to ray read, ray read to issue register
     - 2
   * - issue register to the row's east edge
     - 3 - k
   * - landing queue, fetch register
     - 2
   * - total to the fetch register
     - 11

The victim read priority adds one cycle in the worst case, giving 12.

900 MHz grade
-------------

The grade runs ``clk`` at 1.111 ns in ``func`` with the RTL, outlines, pins
and floorplan of the 800 MHz design, and the specification's interface delays
in picoseconds. A neighbour's clock-to-output and the flight to the distant
intersection units don't shrink with the clock, so the top's port budgets stay
500, 600, 550 and 650 ps. The grade's levels are ``rqs_bank_900mhz`` and
``rqs_sorter_900mhz``. The constraints of both levels read the period from the
grade's settings (``flow/grade_900mhz.mk``), and each level's layout settings
for the grade include its 800 MHz settings and change only what the grade
needs. The grade is built from a copy of the checkout's sources with no patch
applied (``flow/grade_sources.mk``, in ``build/grade_900mhz/src``).

The partition's budgets stay 60% of the period for every port, 666.6 ps, which
leaves 444.4 ps inside each partition and 222.2 ps for a gap and the skew
between trees. The three hold buffers on each of ``u_bank3``'s issue and scan
output nets stay.

The grade's top differs from the 800 MHz top in placement and repair. Global
placement holds the east end's logic east of the row in a region, which is
removed before detailed placement, instead of moving it back afterwards, and
places the reset distribution registers beside the core reset synchronizer,
since ``rst_n`` reaches them through the scan_mode bypass as well and ``func``
bounds that path at 60% of the period. Its repair does not hold the partition
output budgets (``HOLD_OUTPUT_BUDGETS`` = 0, see Port budgets).

Release 2.2
~~~~~~~~~~~

Release 2.2 is the current design at 1.111 ns, laid out through the whole
flow from the grade's copy of the sources with the scripts, settings and
constraints above. The grade's bench is the 800 MHz bench at 1.111 ns.

The age scan's stay after a conflict and after a mark with a second eligible
way feeds the scan set counter's enable, and the conflict also feeds the
compare stage's fresh flag (see Age-out mark under a same-cycle hit). The
compare stage's loop is not touched. All four paths end at registers inside
the partition. At SS on the 2.2 partition's final layout, in ``make signoff``
on a clean checkout of 6b8a286:

.. list-table::
   :header-rows: 1

   * - Path
     - Layout's extraction
     - Sign-off's extraction
   * - compare loop (count update, fill detect, forwarding)
     - +58.2 ps
     - +65.8 ps
   * - scan set counter
     - +61.8 ps
     - +70.5 ps
   * - scan mark into the bucket state
     - +52.4 ps
     - +63.6 ps
   * - compare stage's fresh flag
     - +140.3 ps
     - +149.5 ps

The scan mark is the tightest of the four, and its path from the scan's set
counter into a bucket's state is also the partition's worst setup path in
sign-off (+64.1 ps). The set counter's worst path runs through the selection of
the set's state and the eligibility compares into the counter's enable
(26 cells). The fresh flag keeps over 140 ps with the conflict term.

64-bucket derivative
--------------------

The derivative builds each bank with ``BUCKETS_PER_BANK`` = 64, which is 16
sets of four buckets, at 800 MHz. The specification allows 64 to 128 buckets a
bank with the throughput unchanged. The function is the 800 MHz design's, with
``THRESHOLD`` at 8 and ``AGE_LIMIT`` at 16 out of reset. The levels are
``rqs_bank_64`` and ``rqs_sorter_64``, and ``make DERIVATIVE=64`` builds them in
folders of their own. The pipeline keeps every stage, so a filling request
still reaches the fetch register 11 cycles after its port register. The age
scan visits each set every 16 cycles instead of 32, and the interface note
gives the figures that follow from it (64-bucket derivative).

The derivative is built from a copy of the checkout's sources
(``derivative/derivative.mk``, in ``build/derivative_64/src``) with one patch
applied, ``derivative/rtl.patch``, which sets the package to 64 buckets and
puts ``rqs_ram_ray`` on ``fakeregfile_64x64``. The checkout's RTL keeps 128
buckets. We did not choose the macro in a generate block, because the block
would rename the ray macro instances of the 128-bucket partition.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - What
     - Macro and rows
     - Size
     - Count
   * - tag
     - ``fakeregfile_32x46``, row ``s``, rows 16 to 31 unused
     - 6.08 x 16.8 um
     - 4 a bank
   * - rays
     - ``fakeregfile_64x64``, row ``b = 4s + w``
     - 8.36 x 28.0 um
     - 4 a bank
   * - staging
     - ``fakeram_256x128``, as at 128 buckets
     - 16.72 x 84.0 um
     - 2 at the top

That makes 34 macros. The 64x64 macro has the 64-bit word, the bit mask and
the two ports of the 128x64, so slot ``j`` of a bucket stays in lane ``j / 4``
of ray macro ``j mod 4`` and an insert is still one masked write of a 16-bit
lane. The bucket index and the ray macro's address have 6 bits (see Cell
counts).

The tags stay in the 32x46 macros with half their rows unused, because the
kit has no shallower two-port macro. In flops the tags of 16 sets would take
16 x 4 x 34 = 2,176 scan flops, 793 um2 of ``SDFHx1`` before any read
multiplexer, against 408.6 um2 for the four macros.

Cell counts
~~~~~~~~~~~

Counts are standard cells without taps, fillers and macros, as the 3.2
sign-off runs count them (``size`` and ``placement``) in ``make signoff`` on
a clean checkout of 6b8a286.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top's own
     - Whole design
   * - planned
     - 14,000
     - 13,000
     - 69,000
   * - synthesized
     - 12,281
     - 13,359
     - 62,483
   * - final
     - 16,941
     - 27,325
     - 95,089

The partition synthesizes under the planned 14,000 cells, and nothing was
padded to reach the plan. The sign-off ceilings are twice the planned sizes,
28,000 and 26,000. The partition holds 4,175 scan flops. Its set index has 4
bits and its bucket index 6, where the 128-bucket design keeps 5 and 7: with 5
bits the bucket state arrays of 16 sets could be read past their end, which is
x in the RTL, and the equivalence proof of the placed partition gave no answer.

Outlines
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Area
     - Utilization
   * - partition
     - 72.36 um (1340 sites)
     - 105.03 um (389 rows)
     - 7,600.0 um2
     - 53.8% final
   * - top (die)
     - 395.982 um
     - 113.67 um
     - 45,011.3 um2
     - 83.4% final, with partitions and SRAMs

The partition keeps its height of 105.03 um. The die's height is the row's,
the traversal units and the node cache abut it, and the top's ends, south
channel, bumps and pin-track alignment are built on it. The edges need the
height too. With pins on every other M4 and M6 track, clear of the M4
keep-out and the M6 straps, an edge has 1,046 slots (364 on M4, 682 on M6) for
923 rows of pins, where a row takes a west pin and an east pin at one height.
On every third track it would have 699 slots, too few for the 867 east pins.

Only the width is chosen, so that cells, taps and macros fill 54% of the
partition on the final layout:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - macros, 4 x 6.08 x 16.8 + 4 x 8.36 x 28.0
     - 1,344.9 um2 (4 x 102.1 + 4 x 234.1)
   * - cells, taps and macros on the final layout of a 1307-site trial
       (70.578 um, 55.4% final, 52.7% placed)
     - 4,106.7 um2
   * - area at 54%
     - 7,605.0 um2
   * - width at 105.03 um
     - 72.41 um, 1,340.9 sites
   * - chosen width
     - 1340 sites, 72.36 um
   * - cells, taps and macros on the 3.2 final layout
     - 4,086.6 um2, 53.8%

The macro columns stand as in the 128-bucket partition. The tag column is flush
with the west edge with its pins east, 68.64 um tall at a pitch of 17.28 um.
The ray SRAMs stand in two columns of two, 56.08 um tall at a pitch of
28.08 um, with their pins west, facing the tag column across the bank pipeline.
The east ray column is flush with the east edge at x = 64.0 um, and the west
one stands at x = 35.478 um, which leaves the 20.16 um channel of the
128-bucket partition between them. All three columns start at y = 17.28 um.

The edge pins' M4 keep-out covers every macro column that meets an edge. At 128
buckets it is taken from the ray column, which spans the tag column within the
keep-out's 0.5 um margin. The 64x64 ray column is 12.56 um shorter than the tag
column, so a keep-out from the ray column alone would have put 125 west M4 pin
slots over the tag macros' M4 obstruction. The floorplan check holds every pin
clear of the macro obstructions on its layer.

The top keeps its west end (20 um), east end (70 um), 5 um gaps and the
8.64 um south channel, so the partitions move west and the die shortens:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - first partition's x
     - 20 um rounded up to 0.432 um
     - 20.304 um
   * - partition pitch
     - 72.36 + 5 um rounded up to 0.432 um
     - 77.76 um
   * - east edge of ``u_bank3``
     - 20.304 + 3 x 77.76 + 72.36 um
     - 325.944 um
   * - die width
     - 325.944 + 70 um rounded up to a site
     - 395.982 um
   * - die height
     - 8.64 + 105.03 um rounded up to a row
     - 113.67 um

The final layouts have this die and the partitions at x = 20.304, 98.064,
175.824 and 253.584 um. The die's aspect ratio is about 3.5:1, against 4.0:1
for the 128-bucket die (458.298 um), because the height is kept for the
neighbours that abut it and the length follows the partitions.

The top's M5 straps start at 4.0 um instead of 4.3 um, and its M7 straps at
3.656 um instead of 2.0 um. The partitions step by 77.76 um, which moves each
gap by 2.16 um against the 5.4 um M5 pitch, so the four gaps meet the M5 straps
at four phases. At 4.0 um the pair of M5 straps in each gap stands at least
0.91 um from both partition edges, where 4.3 um would leave 0.63 um in the
third gap. Against the 10.8 um M7 pitch the eight partition edges stand at
phases 1.08 or 2.16 um apart. At 2.0 um an M7 pair straddled the west edge of
``u_bank2`` and the east edge of ``u_bank3``, and the first routed top kept 163
violations beside the edge pins there. At 3.656 um the 1.44 um pair stands in
the middle of a 2.16 um space, 0.36 um from the nearest edge, and the top
routes clean. The partition's supply feed points in sign-off follow the new M7
straps.

Macro power
~~~~~~~~~~~

The specification gives no power for the 64x64 macro. We take the 128x64
macro's 2.5 mW as an upper bound, because the 64x64 has the same word width and
access rate and half the bit line. This is an assumption, and every power and
static drop figure of the derivative rests on it. With it the macros draw
4 x (4 x 1.2 + 4 x 2.5) + 2 x 5 = 69.2 mW, as at 128 buckets, and the static
drop shares stay 0.5% for a partition and 2.5% for the top.

Release 3.2
~~~~~~~~~~~

Release 3.2 is the current design with 64 buckets a bank, laid out through
the whole flow from the derivative's copy of the sources. The age scan is
written in the set count, and the bound of Age-out mark under a same-cycle hit
holds at 16 sets: one round of 16 cycles and a cycle for each of the bank's 64
buckets, 80 cycles. The floorplan, grid, pin, clock and repair scripts, the
settings, the constraints and the locked outlines are those above, and the
bench is the 800 MHz bench with every bound taken from the set count.

The four paths of the age scan's stay and conflict end at registers inside
the partition. At SS on the 3.2 partition's final layout, in ``make signoff``
on a clean checkout of 6b8a286:

.. list-table::
   :header-rows: 1

   * - Path
     - Layout's extraction
     - Sign-off's extraction
   * - compare loop (count update, fill detect, forwarding)
     - +70.5 ps
     - +80.3 ps
   * - scan set counter
     - +56.4 ps
     - +66.2 ps
   * - scan mark into the bucket state
     - +61.6 ps
     - +73.6 ps
   * - compare stage's fresh flag
     - +222.4 ps
     - +233.6 ps

The scan set counter is the partition's worst path (+66.2 ps on sign-off's
extraction), because its enable takes the conflict and a second eligible way,
which both depend on the scan's set selection and eligibility compares. The
mark takes the conflict compare after the same selection. The partition's
minimum period is 1183.8 ps on the set counter, in its view and in flat timing
of all four placements.

Age-out mark under a same-cycle hit
-----------------------------------

Releases 1.0 to 3.0 share a fault of the age scan, which release 1.2 fixed. The
scan tries the lowest eligible way of the set that it visits. When the request
in the compare stage writes that bucket in the same cycle, the compare stage
has it first, and their scan moves on to the next set without a mark. A
hit neither resets a bucket's age nor issues it below the threshold, so an
aged-out bucket that is hit at each visit waits a whole round for each hit, up
to 14 rounds at the threshold 16. A lower eligible way that is hit at each
visit hides the higher ones in the same way, and at the age limit 0 a way
that reopens is eligible at once, so a set can be held as long as its traffic
lasts. The 1.2 bench's ``age_scan`` cases show it on the released sources:
lists offered about 458 edges after their tick at 32 sets, against the bound
of 160 cycles (run record "Testbench of release 1.2: age scan cases", Results).

Fix
~~~

The plan was to make such a hit a fill, so that the bucket issues in that
cycle. It cannot close timing. The scan's way comes from a 32-to-1 selection
of the set's ages and counts, a comparison with the age limit and threshold
and a priority, and reaches the compare stage at 1132 ps at SS on the final
layout, where the compare stage's fill must be known at 873 ps for the count
update, fill and forwarding loop to close in one cycle. Built as a netlist
edit, the fill term missed setup by 339 ps. Nor is a fill enough alone: a set
at the age limit 0 whose lower way is refilled and hit at each visit keeps the
scan from its higher ways as before, because the scan still moves on.

The compare stage's decision is kept as it is, and the scan is changed:

- After a conflict the scan stays on its set for the next cycle, and the
  request behind the conflicting one is compared one cycle later (its tag read
  is taken again). In that cycle no request can write the set, so the scan
  marks the bucket that it wanted, now holding the conflicting request's ray,
  and that ray ends the list.
- After a mark the scan stays on its set only while another way of the set is
  eligible. The scan of releases 1.0 to 3.0 stayed after every mark, which
  cost one cycle a visit even when nothing was left, and that cycle now pays
  for the conflict.

A visit of a set with ``m`` eligible buckets takes ``max(1, m)`` cycles, and
one more after a conflict, which needs ``m`` of at least 1. At most one
conflict falls in a visit, in its first cycle, because every mark takes the
tag read port and leaves the next cycle without a fresh request. A visit
therefore still takes at most ``1 + m`` cycles, and the interface note's bound
of one round plus one cycle for each of the bank's buckets (160 cycles at 32
sets, 80 at 16) holds. The scan's paths from the eligible ways to the set
counter and to the compare stage's fresh flag are new but end at registers,
and the compare stage's loop is not touched.

ECO
~~~

Release 1.2 took the change as a netlist edit of the partition's final
database, which is rebuilt at commit 8daa8e1. The RTL holds the change, and
both levels of every current release are laid out from it.
