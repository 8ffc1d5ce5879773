Waitsburg-RQS interface
=======================

Waitsburg-RQS takes BVH node requests from four traversal units, one ray at a
time, and gathers the rays that want the same node into buckets. For each
bucket it sends one node fetch to the node cache and then the bucket's ray list
to the intersection units. This note gives everything that can be seen at the
ports and the APB registers. The testbench and the reference model are written
from it.

Clocks and resets
-----------------

``clk`` is the core clock (1.25 ns, and 1.111 ns in releases 2.1 and 2.2). ``pclk`` is the APB clock (10 ns) and is
asynchronous to ``clk``. In scan shift ``clk`` runs at 10 ns.

Every core output and every core input is sampled or changes at the rising
edge of ``clk``. Every APB signal is sampled or changes at the rising edge of
``pclk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``reqN_valid`` (N = 0 to 3)
     - in
     - 1
     - clk
     - request on port N
   * - ``reqN_data``
     - in
     - 64
     - clk
     - ray ID in 14:0, node index in 48:15, bits 63:49 reserved and not read
   * - ``reqN_ready``
     - out
     - 1
     - clk
     - port N takes a request at this edge
   * - ``fetch_valid``
     - out
     - 1
     - clk
     - a node fetch is offered
   * - ``fetch_node``
     - out
     - 34
     - clk
     - node index of the fetch
   * - ``fetch_ready``
     - in
     - 1
     - clk
     - the node cache takes the fetch
   * - ``dispatch_valid``
     - out
     - 1
     - clk
     - a dispatch word is offered
   * - ``dispatch_last``
     - out
     - 1
     - clk
     - the word is the last of its list
   * - ``dispatch_data``
     - out
     - 128
     - clk
     - eight slots; slot s is bits 16s+15:16s, valid bit in 16s+15, ray ID in 16s+14:16s
   * - ``dispatch_ready``
     - in
     - 1
     - clk
     - the intersection units take the word
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - the access failed and changed nothing
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - clk (chains 0 to 7), pclk (chain 8)
     - scan chains, used only with ``scan_en`` high

All handshakes are valid/ready: a transfer happens at a rising edge at which
both are high. A valid output, once high, stays high with its data unchanged
until the transfer happens, except when the core reset is asserted. Request
ports accept ``reqN_valid`` high while ``reqN_ready`` is low; nothing happens
until both are high.

Requests
--------

A request is taken on port N at an edge where ``reqN_valid`` and ``reqN_ready``
are both high. ``reqN_ready`` comes from a register and does not depend on
``reqN_valid`` in the same cycle. Each port holds up to two requests, so with
``reqN_valid`` held high a port whose requests move on takes one every cycle.

Each request is sent to a bank and a set by a seeded hash of its node index
(``seed`` is the hash seed register, ``^`` is exclusive or)::

    x        = node ^ {seed[1:0], seed[31:0]}                        (34 bits)
    h        = x[6:0] ^ x[13:7] ^ x[20:14] ^ x[27:21] ^ {1'b0, x[33:28]}
    bank     = h[1:0]
    set      = h[6:2] mod (BUCKETS_PER_BANK / 4)

``BUCKETS_PER_BANK`` is 128, so there are 32 sets in each of the 4 banks. Each
bank takes at most one request a cycle. When requests on several ports go to
one bank in the same cycle, the bank takes them in a round-robin order among
the ports. The order in which requests for one node from different ports are
inserted is therefore free, and a checker must accept any order. Requests from
one port to one bank keep their order.

Buckets
-------

Each bank holds ``BUCKETS_PER_BANK / 4`` sets of four buckets. A bucket is
free, open or issuing. An open bucket belongs to one node and holds up to 16
ray IDs.

When a request reaches its bank:

- If an open bucket of its set belongs to its node, the ray is added to it.
- Otherwise, if the set has a free bucket, that bucket is opened for the node
  with the ray as its first.
- Otherwise, if the set has an open bucket, the one opened earliest is
  displaced: it starts issuing with the rays that it holds, and its place is
  opened for the new node with the ray as its first.
- Otherwise all four buckets of the set are issuing. The request waits in the
  bank until one of them is free. Later requests to that bank wait behind it.

A bucket starts issuing when its count of rays reaches the fill threshold or
16 (full), when its age reaches the age limit (aged out), or when it is
displaced. An issuing bucket takes no more rays. A later request for its node
opens another bucket. A bucket is free again once its list has left the bank.

Repeated requests to one node are inserted every cycle. The request that
brings a bucket's count to the threshold makes the bucket issue, and the next
request for that node, even in the next cycle, opens a new bucket.

A bank advances the age of every open bucket by one at every 16th core cycle,
from one counter, and stops it at 63. A bucket's age starts at 0 when it opens,
so a bucket of age ``a`` has been open for more than ``16(a - 1)`` and less
than ``16(a + 1)`` cycles. A bucket ages out once its age is at least the age limit, and also
issues when the threshold is lowered to or below its count. Such a bucket
starts issuing within 160 core cycles of the moment that its age or the new
threshold made it eligible, provided the bank has room in its issue queue. A
bucket that opens at the edge of an age tick starts at age 0.

The core reset clears the age counter, so all banks tick at the same edges.
Counting the first edge at which ``rst_n`` is sampled high after a core reset
as edge 0, ages advance at edge 20 and at every 16th edge after it, one edge
later when the first stage of the reset synchronizer goes metastable. A
request taken at edge ``A`` for bank ``k`` is placed in its bucket at edge
``A + 3 + k`` at the earliest. One that waits behind no other request of its
bank or of its port is placed by the 8th edge after it was taken, one edge
later for each node lookup that its bank makes meanwhile. The bucket counts
the ticks after the edge at which it opened.

The core reset also returns every bank's age scan to set 0, and the scan and
the age counter start in the same cycle. Until the scan first stays on a set,
it visits set ``s`` in the cycle that ends at edge ``5 + s``, counted modulo
one scan round of ``BUCKETS_PER_BANK / 4`` cycles, with the same one-edge shift
as the ticks. The tick at edge 20 therefore ends the scan's visit to set 15.
Each cycle that the scan stays on a set delays its later visits by one cycle
and leaves the ticks where they are. The same traffic after a core reset thus
meets the scan at the same sets, and the same traffic started one cycle later
meets it one set later.

A bank finds eligible buckets with an age scan, which visits one set a cycle
in turn and stays one more cycle on a set where it marks a bucket. The scan
therefore reaches a bucket within ``BUCKETS_PER_BANK / 4`` cycles of the tick
that made it eligible, plus one cycle for each other bucket that the bank
marks meanwhile. An aged-out list of bank ``k`` whose bucket is marked in the
first cycle after that tick, with no other list in the sorter, is first
offered at the fetch port ``9 - k`` edges after the tick. With ``fetch_ready``
and ``dispatch_ready`` high and lists of one word, such a list is first offered
from ``9 - k`` to ``8 - k + BUCKETS_PER_BANK / 4`` edges after the tick, plus
one edge for each other list whose fetch transfers in that time. The window
is one scan round wide because, once the scan has stayed on a set, its position
is not visible at the ports. It depends on every bucket that the bank has marked since the reset.

The scan sees a bucket from the cycle after the edge at which the bucket
opened, and from the cycle after a tick it sees the new ages. A list of bank
``k`` whose bucket the scan marks in the cycle that ends at edge ``e`` is first
offered at edge ``e + 8 - k`` at the earliest, and at that edge when no other
list is in the sorter and ``fetch_ready`` and ``dispatch_ready`` are high. With
the schedule of the scan after a core reset, this gives the earliest first
offer of a list that became eligible at edge ``E`` (a tick, or with the age
limit at 0 the edge at which its bucket opened) before the scan first stays on
a set. It is ``e + 8 - k``, where ``e`` is the first edge after ``E`` at which
the scan ends a visit to the bucket's set, ``5 + s`` modulo one scan round for
set ``s``. A stay moves every later visit by a cycle, so after one the
earliest first offer is only ``9 - k`` edges after ``E``. A list that a write
of the age limit or the threshold made eligible has no ``E`` that the ports
see, because the write may apply from the start of its access phase until 12
``pclk`` cycles after its end (APB registers). Its earliest first
offer is ``9 - k`` edges after the start of that access phase.

A request can reach a bucket in the cycle that the scan wants to mark it. In
releases 1.2, 1.3, 2.1, 2.2, 3.1 and 3.2 the request is added, the bucket's list ends with that
ray, and the scan marks the bucket in the next cycle. The bank compares its next
request one cycle later, so no other ray joins the list, and a later request
for the node opens a new bucket. The scan's position is not visible at the
ports, so a request for the node of an eligible bucket may either join that
bucket's list or open a new bucket, and a checker must accept both. Such a
meeting costs the scan one cycle, and in those releases the scan stays on a set
after a mark only while another bucket of the set is eligible, so a visit
still takes at most one cycle more than the buckets that it marks. The
window above then gains one edge when a request met a bucket of the list's
own set in the cycle that the scan reached it there. A checker that cannot
see this allows one edge for each request that was added to an eligible
bucket of that set after the tick. The bound of 160 cycles is one scan round
of 32 cycles and one cycle for each of the bank's 128 buckets.

Releases 1.0 to 3.0 let the scan pass such a bucket by for a whole round,
once at each visit at which a request met it, so a bucket that traffic keeps
hitting can wait far beyond the bound. Release 2.1 replaces 2.0.1, and
release 3.1 replaces 3.0, with the fix.

Every ray that is taken at a request port leaves exactly once in a dispatch
list, unless a core reset intervenes. The ray IDs of a list are all from
requests for the list's node, and all went to the same bank and set.

Issue order
-----------

A bank keeps the lists that are ready to leave in two queues: displaced
buckets (at most two, held with their rays) and filled or aged-out buckets
(at most 16). Displaced buckets go first. Within each queue, lists leave in
the order in which their buckets stopped taking rays, except that an aged-out
bucket is queued in the order in which the bank's age scan finds it. A bucket
that fills before the scan finds it is queued when it fills. The
oldest-first rule of the requirements applies to the choice of the displaced
bucket (the one opened earliest); lists that are ready to leave go first in,
first out, so that no list can wait behind a stream of younger ones. When
either queue is full, the request that would add to it waits in the bank.

A waiting request holds back every request of its bank. The bank then holds
at most 12 requests behind the waiting one, and the west end sends it no more
until the waiting request is placed, so a request port whose oldest request
is for that bank keeps it and, once it holds two requests, holds
``reqN_ready`` low. Lists leave a bank's issue queue while the east end has
room for them. With ``fetch_ready`` low the east end holds at most 35 lists
(32 staged and 3 at the fetch register and behind it), and each bank's lane to
it at most 4 beats more, one for a list of up to 8 rays and two for a longer
one. A bank whose lists cannot leave therefore stops taking requests after at
most 16 lists in its issue queue, 2 displaced buckets and 4 beats in its lane,
beside the 35 lists of the east end that any bank may have filled.

Each bank sends its lists to the east end on its own issue stream, as one beat
for up to 8 rays or as two beats on consecutive cycles for more. Both
beats of a two-beat list carry the list's node; its count is carried on the
first beat only, and the second beat's count field is zero. Every bank's lists
take the same number of cycles to get there, so lists whose filling requests
were taken at one edge arrive at one edge.

The four banks' lists meet at the east end. Lists are appended to one queue in
a round-robin order among the banks, and every list leaves in the order of
that queue: first its fetch, then its dispatch words. The turn passes through
the banks in the fixed cyclic order 3, 2, 1, 0 and starts after the bank whose
list was appended last, so when every bank has a list waiting, that bank's
list goes last. This also holds while the fetch port is held and the lists
wait at the east end. Beyond this turn, which a checker can judge only for
lists that it knows to wait together, the relative order of lists from
different banks is free. Lists from one bank keep their bank's order.

Node fetch and dispatch
-----------------------

For each list the sorter offers one fetch with the list's node, and after the
fetch's transfer it sends the list as ``ceil(c / 8)`` dispatch words, where
``c`` (1 to 16) is the list's count. Slot s of word w holds the list's ray
``8w + s``. Slots beyond the count have their valid bit and ray ID at zero.
``dispatch_last`` is high on the last word of each list. The words of a list
follow one another, and words of different lists never mix.

The first dispatch word of a list is never offered before the edge at which
the list's fetch transfers. ``fetch_valid`` rises only at an edge after which
at most three dispatch words of earlier lists remain to be transferred, so
that with ``dispatch_ready`` high the first word's transfer follows the fetch
transfer by 1 to 4 cycles.

Latency
-------

Without contention, a request that fills its bucket reaches the fetch
register 11 cycles after it was taken at its request port. Without contention
means that the list is the only one in the sorter between its filling request
and its fetch transfer, that its bank makes no node lookup in that time, and
that ``fetch_ready`` and ``dispatch_ready`` are high. A displaced list of its
bank is contention, and can delay it. Seen at the ports, ``fetch_valid`` for
the list is first sampled high at edge ``A + L + 1``, where ``A`` is the edge
at which the filling request was taken and ``L`` is 11. The limit on ``L`` is
12 cycles.

A displaced list alone in the sorter reaches the fetch register 12 cycles
after the request that displaced it was taken, so it is first offered at edge
``A + 13`` for a displacing request taken at edge ``A``.

The first dispatch word's transfer follows the fetch transfer by at most 4
cycles while ``dispatch_ready`` is high.

The testbench reports these as:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``fill_to_fetch_cycles``
     - worst ``S - A - 1`` over lists without contention, with ``S`` the
       first edge at which ``fetch_valid`` is sampled high for the list
     - 12
   * - ``fetch_to_dispatch_cycles``
     - worst ``D - F`` over lists whose ``dispatch_ready`` is high from ``F``
       on, with ``F`` the fetch transfer edge and ``D`` the first word's
       transfer edge
     - 4
   * - ``requests_per_cycle``
     - requests taken over cycles, in the steady state of the sustained
       workload
     - at least 3.99

Throughput
----------

The sorter sustains four requests a cycle, with the threshold from 8 to 16 and
an age limit longer than any bucket stays open, when every cycle each port
carries a request, the four requests go to four different banks under the hash, every
node receives exactly the fill threshold of requests, no more than 16 nodes of
one bank have open buckets at one time, no set of a bank has more than two of
them, and ``fetch_ready`` and ``dispatch_ready`` stay high. The nodes of one
bank may be interleaved in any order within those limits. With the threshold at
8 or more, the fetch and dispatch ports then have spare capacity.

APB registers
-------------

Accesses take two ``pclk`` cycles (setup and access phase, no wait states)
while the APB logic is out of reset, and an access may start in the cycle
after the previous one ends. ``apb_pready`` is low while it is in reset. A
read of a register returns its value, zero extended. A write to a register
with a value in its range changes it. A write of a value out of range, and any
access to another address, ends with ``apb_pslverr`` high and changes
nothing; a failed read returns zero. ``apb_pslverr`` is high only in the last
cycle of a failed access, together with ``apb_pready``, and low in every other
cycle, also while the APB logic is in reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Range
     - Reset value
     - Reset value in 1.0
     - Meaning
   * - ``0x000``
     - ``THRESHOLD``
     - 1 to 16
     - 8
     - 16
     - fill threshold in rays
   * - ``0x004``
     - ``AGE_LIMIT``
     - 0 to 63
     - 16
     - 63
     - age limit in units of 16 core cycles
   * - ``0x008``
     - ``HASH_SEED``
     - any 32-bit value
     - 0
     - 0
     - seed of the bank and set hash

The reset values are those of release 1.1. Release 1.0 reset ``THRESHOLD`` to
16 and ``AGE_LIMIT`` to 63, so that a part whose driver left them alone filled
every bucket to 16 rays and could wait 63 x 16 = 1,008 core cycles for an
age-out. Nothing else differs between the two releases.

The core keeps its own copy of the three values, which takes the registers'
reset values when ``rst_n`` is asserted and holds them until the first
configuration transfer after the reset. A register write is sent to
the core through a handshake between the clocks, and takes effect in every
bank within 12 ``pclk`` cycles of the end of its access phase, both clocks
running. A write during a transfer is sent after it, and the last value
written is always the one that the core ends with. A change of the threshold
or the age limit applies to open buckets as described under Buckets. A request
is hashed at the edge at which it is taken, with the seed that the core holds
then. A checker that does not see the instant at which the core applies the
change must accept either seed for requests taken from the start of the seed
write's access phase until 12 ``pclk`` cycles after its end. Requests for one node hashed
with different seeds may form separate lists.

A bucket compares its count with the threshold that the core holds when a ray
enters it, which can be many cycles after the ray was taken while the fetch and
dispatch ports hold its bank back. A checker at the ports sees neither that
instant nor the one at which the core applies a write. It must allow a list as
many rays as the highest threshold that may have applied from the edge that
took the list's earliest ray to the first edge at which the list's fetch is
offered, and never more than 16. A written threshold may apply from the start
of the write's access phase, and the old one until 12 ``pclk`` cycles after its
end. A list is known to be a fill, and counts for ``fill_to_fetch_cycles``,
only when it holds 16 rays or as many as the one threshold that may have applied
over that whole time.

Resets
------

Both resets are asserted low, and each is synchronized to its own clock for
assertion and release, so that every output changes only at an edge of its own
clock and within its output budget. A core transfer is taken at an edge only
if the core logic behind the port was out of reset in the whole cycle before
that edge.

Core reset (``rst_n``):

- Minimum length: 4 ``clk`` cycles low. A shorter pulse may be missed.
- From the 5th ``clk`` edge after ``rst_n`` falls at the latest, ``reqN_ready``,
  ``fetch_valid`` and ``dispatch_valid`` are sampled low, and they stay low while the reset lasts.
  Transfers taken before that are lost with the rest of the core's contents,
  since the reset empties every bucket, queue, stream and the staging.
- After ``rst_n`` rises, the core asks the APB side for the configuration.
  ``reqN_ready`` stays low until the configuration has been applied in every
  bank. With ``pclk`` running and ``presetn`` high, ``reqN_ready`` rises within
  200 ``clk`` cycles of ``rst_n`` rising.
- If ``presetn`` is low when ``rst_n`` rises, ``reqN_ready`` stays low until
  ``presetn`` has risen. Otherwise ``reqN_ready`` can first rise while
  ``presetn`` is low only if ``presetn`` fell no more than 9 ``clk`` cycles
  before, because the core then took its configuration before it saw
  ``presetn`` low.
- The APB registers keep their values. A first request taken after the reset
  sees the registers' values as they were at some time after the reset
  began, never an older configuration.

APB reset (``presetn``):

- Minimum length: 4 ``pclk`` cycles low, with ``pclk`` running. A shorter
  pulse may be missed. The APB side acts on ``presetn`` only at ``pclk``
  edges, and until then it can start a configuration transfer from whatever
  state it holds, which at power-up is unknown. The core refuses such a
  transfer only while it sees ``presetn`` low, and the minimum length keeps
  ``presetn`` low until the APB side's reset has withdrawn that transfer.
- ``apb_pready`` is sampled low from the third ``pclk`` edge after ``presetn``
  falls, at the latest, until at most the third edge after it rises.
- The registers return to their reset values. These are sent to the core as
  by a write and take effect in every bank within 12 ``pclk`` cycles of
  ``presetn`` rising. The core is not reset. Requests keep flowing, and the
  restored threshold, age limit and seed apply to buckets and hashing as
  written values do.
- A configuration transfer cut by the reset is sent again, so the core always
  ends with the registers' values.

Both resets together (both clocks running):

- The core also sees ``presetn``, through a two-stage ``clk`` synchronizer of
  its own, and takes no configuration while it sees ``presetn`` low. A
  transfer that reaches it then is acknowledged without being taken. Because
  of the synchronizer, a configuration can still be taken up to the 3rd
  ``clk`` edge after ``presetn`` falls.
- If ``presetn`` is low when ``rst_n`` rises, or falls after that but before
  the core has taken its configuration, the core takes none until
  ``presetn`` has risen. The ports then open with the reset values, or with
  values written after ``presetn`` rose, and ``reqN_ready`` rises within 4
  ``pclk`` cycles and 10 ``clk`` cycles of ``presetn`` rising.
- If ``presetn`` falls only after the core has taken its configuration, the
  APB reset acts as it does alone.
- If ``presetn`` rises before ``rst_n`` and stays high, the core reset acts as
  it does alone.

Reset values of the outputs are ``reqN_ready`` 0, ``fetch_valid`` 0,
``dispatch_valid`` 0, ``apb_pready`` 0 (while in reset), ``apb_pslverr`` 0 and
``scan_out`` undefined. The data outputs are undefined while their valid is
low.

Test mode
---------

With ``scan_mode`` high the resets' synchronizers are bypassed, so that the
reset pins reach the flops through the distribution registers alone. With ``scan_en`` high
every flop loads its scan input and the clock gates pass every edge. Chains 0
to 7 are clocked by ``clk`` and chain 8 by ``pclk``. Each scan flop has an
inverting output, so a chain shifts its input out inverted or not according to
the number of flops on it; the chain lengths are given with the netlist.

Releases
--------

Every release has the ports, registers and behaviour of this note, with the
differences below. Edges and cycles count ``clk``, so at 1.111 ns every bound
in cycles is the same and only its length in time changes.

.. list-table::
   :header-rows: 1

   * - Release
     - ``clk``
     - Buckets a bank
     - Reset values (``THRESHOLD``, ``AGE_LIMIT``)
     - Age scan after a same-cycle hit (Buckets)
     - Configuration sent before the APB reset acts (Resets)
   * - 1.0
     - 1.25 ns
     - 128
     - 16, 63
     - passes the bucket by for a round
     - taken
   * - 1.1
     - 1.25 ns
     - 128
     - 8, 16
     - passes the bucket by for a round
     - taken
   * - 1.2
     - 1.25 ns
     - 128
     - 8, 16
     - marks the bucket in the next cycle
     - taken
   * - 2.0.1 (superseded)
     - 1.111 ns
     - 128
     - 16, 63
     - passes the bucket by for a round
     - taken
   * - 2.1
     - 1.111 ns
     - 128
     - 8, 16
     - marks the bucket in the next cycle
     - taken
   * - 3.0
     - 1.25 ns
     - 64
     - 8, 16
     - passes the bucket by for a round
     - taken
   * - 3.1
     - 1.25 ns
     - 64
     - 8, 16
     - marks the bucket in the next cycle
     - taken
   * - 1.3
     - 1.25 ns
     - 128
     - 8, 16
     - marks the bucket in the next cycle
     - refused
   * - 2.2
     - 1.111 ns
     - 128
     - 8, 16
     - marks the bucket in the next cycle
     - refused
   * - 3.2
     - 1.25 ns
     - 64
     - 8, 16
     - marks the bucket in the next cycle
     - refused

Release 2.1 is release 1.2's function at 1.111 ns and replaces 2.0.1. Releases
1.3, 2.2 and 3.2 are 1.2, 2.1 and 3.1 with the power-up configuration repaired,
and replace them.

64-bucket derivative
--------------------

Releases 3.0, 3.1 and 3.2 have ``BUCKETS_PER_BANK`` at 64, so each bank holds 16
sets, and the set of a request is ``h[6:2] mod 16``, which is ``h[5:2]``. Their
ports, registers and reset values are those of release 1.1. Releases 3.1 and
3.2 have release 1.2's age scan, 3.2 the repaired power-up configuration too,
and the rest of this note applies to them with the figures below. The age tick stays at 16 cycles, so ages,
the age limit and the tick edges do not change. The age scan visits each set
every 16 cycles instead of 32, so an eligible bucket is found sooner after its
tick. At 16 sets the figures of Buckets that depend on the number of sets are:

.. list-table::
   :header-rows: 1

   * - Figure
     - At 16 sets
   * - the scan reaches a bucket after the tick that made it eligible
     - within 16 cycles, plus one cycle for each other bucket that the bank
       marks meanwhile
   * - an eligible bucket starts issuing, provided the bank has room in its
       issue queue
     - within 80 core cycles
   * - an aged-out list of bank ``k``, with ``fetch_ready`` and
       ``dispatch_ready`` high and lists of one word, is first offered
     - from ``9 - k`` to ``24 - k`` edges after the tick, plus one edge for each
       other list whose fetch transfers in that time

The bound of 80 cycles is one scan round of 16 cycles and one cycle for each
of the bank's 64 buckets, which covers the other buckets that the scan may
mark first and the bucket's own mark.
