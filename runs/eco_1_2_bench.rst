Testbench of release 1.2: age scan cases
========================================

Release 1.2 changes the age scan of each bank. In the released design a request in the compare stage that
writes the bucket that the scan wants in that cycle makes the scan leave it for a whole round, and a hit at
each later visit keeps it waiting. At threshold 16 a one-ray bucket can be hit 14 times, so an aged-out list
can wait about 450 cycles against the bound of 160 (80 at 16 sets) in the interface note (Waitsburg-RQS
interface, Buckets and 64-bucket derivative). In 1.2 such a request ends the bucket's list, and the scan stays
one more cycle on the set. The 1.2 bench adds the test ``+test=age_scan`` to show the fault on the released
sources and to hold 1.2 to the note. It is ``eco2/tb.patch``, applied after the 1.1 patches, and
``eco2/design.patch`` adds the run to the partition's design file.

Test
----

The scan's position is not visible at the ports, so every case is repeated with its hits at each offset of a
scan round, one sub-case an offset. Each sub-case starts with a core reset, which restarts the age counter and
the scan, and a case keeps its buckets in the same sets. The scan then meets them at the same edges in every
sub-case, so the offsets cover the whole round in each bank. Lists are not predicted, because a request for the
node of an eligible bucket may join its list or open a new bucket. The bench watches the list of the bucket
under test X at the fetch port and checks that every list of X's node holds the node's next rays in the order
sent. The scoreboard's own checks (each ray once, one node, bank and set a list, slots, threshold bound) stay
on, and every sub-case ends with all rays dispatched.

For each X the bench measures its first fetch offer from the edge that made it eligible. It must be no later
than the window's upper end, ``8 - k + sets`` edges, and no later than the eligible-bucket bound. A bucket
marked ``c`` cycles after the tick is offered ``8 - k + c`` edges after it, so the bound at the fetch port is
``ELIGIBLE_CYCLES + 8 - k`` edges, with ``ELIGIBLE_CYCLES`` a scan round and a cycle for each bucket of the
bank (160 at 32 sets, 80 at 16). Both ends get one edge for each other list whose fetch transfers in that time.
A miss is one ERROR line with the case, the offset, the bank and the figure. Each case prints its latest first
offer.

==========================  ==========================================================  =================
Case                        Stimulus                                                    Sub-cases
==========================  ==========================================================  =================
X hit, limit 2              one-ray X in each bank, hit once a round at one offset      sets + 9 offsets
                            from 8 edges before its tick, up to 14 hits, threshold 16
lower way hit, limit 2      X above a one-ray bucket W of its set, W hit as X was       sets + 9 offsets
X hit, limit 0              as at limit 2, eligible from the open (taken as the 8th     sets + 2 offsets
                            edge after the take)
lower way hit, limit 0      as at limit 2, from the open                                sets + 2 offsets
stream below X, limit 0     N, two fillers and X in the four ways of a set, fillers     4 phases
                            filled and gone, port k sends N every cycle (600 requests)
                            and the age limit is written to 0 under the stream
held sets, limit 2          X in bank 0 and a one-ray bucket in each of the 10 sets     sets offsets
                            after it (5 at 16 sets), port 0 sends 15 rays to each in
                            turn
full issue queue            fetch port held, backlog of 62 two-ray buckets (60 at 16    sets + 9 offsets
                            sets) made eligible by a threshold of 2 fills the node
                            queue and the east end, threshold back to 16, X ages out
                            at 63 alone, fetch port released a round later, X hit
                            once a round from 8 edges before its tick
==========================  ==========================================================  =================

The stream case has no tick. Its reference is the end of the age limit write and 12 ``pclk`` cycles, the
latest edge at which the core can apply it. The full issue queue case counts the bound from the edge at which
``fetch_ready`` rises, with an edge for each other fetch, since the queue gains room as the lists ahead of X
leave. Its window is not checked, because the fetch port was held at the tick.

The 1.2 bench also changes two older checks:

* The wait for ``reqN_ready`` after a core reset ended at once when every port had been ready at some edge
  since the reset acted, and never compared that edge with the 200-cycle bound counted from the rise of
  ``rst_n``. Both waits (``wait_ready`` and ``after_core_reset``) now check that edge against their bound.
* Every age-out bound of the bench is ``ELIGIBLE_CYCLES``, taken from the set count. The released
  derivative's bench checked 160 cycles at 16 sets.

The top's design file has 12 runs, the most that sign-off takes, so ``directed_b`` calls the age scan cases at
its end in the 1.2 copy. It then runs 244 us of simulated time in 3.3 s.

Sources
-------

=====================  ============================================================================  =========
Source                 Copy                                                                          Clock
=====================  ============================================================================  =========
release 1.1            ``make eco-sources`` (1.0 sources and ``eco/*.patch``), then our patch        1.25 ns
900 MHz grade          ``rtl/``, ``tb/`` and ``models/`` of the checkout (1.0 function), then        1.111 ns
                       ``eco/tb.patch`` and our patch
derivative, 16 sets    ``make DERIVATIVE=64 derivative-sources``, then our patch                     1.25 ns
release 1.2            ``make eco2-sources`` (``eco/*.patch`` and ``eco2/*.patch``)                  1.25 ns
=====================  ============================================================================  =========

The 1.0 function resets ``THRESHOLD`` to 16 and ``AGE_LIMIT`` to 63 where the 1.1 bench expects 8 and 16.
The age scan cases write both registers over APB before they send a request, and a core reset reloads the
written values, so the 1.1 bench is fair on the 1.0 RTL for this test. We built the released benches in
scratch copies with the flags of ``tb/tb.mk`` (``--binary``, one thread a build) and the 1.2 bench with ``make
eco2-bench``, and ran ``+test=age_scan`` once on each source.

Results
-------

Latest first offer of X in edges after the reference, with the window's end and the bound of that sub-case.
In each failing hit case every bank misses at one offset (bank 0 of the lower way case at limit 2 on 1.1 at
offsets 3 and 35, one round apart), and the full issue queue case misses at one offset.

========================  ====================  ====================  ====================  ===================
Case                      1.1, 1.25 ns          900 MHz, 1.111 ns     derivative, 16 sets   1.2, 1.25 ns
========================  ====================  ====================  ====================  ===================
X hit, limit 2            475 (42, 170) FAIL    471 (45, 173) FAIL    242 (30, 94) FAIL     28 (42, 170) pass
lower way hit, limit 2    490 (48, 176) FAIL    485 (47, 175) FAIL    248 (33, 97) FAIL     33 (46, 174) pass
X hit, limit 0            482 (44, 172) FAIL    480 (44, 172) FAIL    241 (27, 91) FAIL     27 (43, 171) pass
lower way hit, limit 0    483 (47, 175) FAIL    476 (47, 175) FAIL    246 (32, 96) FAIL     36 (46, 174) pass
stream below X, limit 0   491 (161, 289) FAIL   476 (157, 285) FAIL   477 (144, 208) FAIL   -49 (38, 166) pass
held sets, limit 2        17 (40, 168) pass     39 (45, 173) pass     28 (29, 93) pass      24 (41, 169) pass
full issue queue          439 (-, 220) FAIL     430 (-, 220) FAIL     225 (-, 140) FAIL     54 (-, 220) pass
ERROR lines               34                    32                    32                    0
========================  ====================  ====================  ====================  ===================

The stream case's windows are wide because the four banks stream together and each bank's N lists count as
other fetches (116 to 123 at 32 sets). On 1.2 X left before the latest edge at which the write could apply,
hence the negative figure. In the stream case every bank missed at every phase on 1.1. On the grade bank 0
at phase 12 and on the derivative bank 2 at phase 4 offered X before the write could have applied everywhere
(-87 and -74), the phase at which an open of N meets the scan's visit.

Lines from the 1.1 run::

    ERROR cycle 3560: age scan X hit, limit 2, offset 5: bank 2: list of node 276dac7bb first offered 458 edges after the tick, after the window's end at 41 (8 - 2 + 32 sets) and over the bound of 169 (160 cycles and 8 - 2), with 3 other fetches
    ERROR cycle 41709: age scan lower way hit, limit 2, offset 35: bank 0: list of node 0ce1169d6 first offered 490 edges after the tick, after the window's end at 48 (8 - 0 + 32 sets) and over the bound of 176 (160 cycles and 8 - 0), with 8 other fetches
    ERROR cycle 45492: age scan X hit, limit 0, offset 0: bank 3: list of node 3a99f0871 first offered 454 edges after the open, after the window's end at 42 (8 - 3 + 32 sets) and over the bound of 170 (160 cycles and 8 - 3), with 5 other fetches
    ERROR cycle 83863: age scan stream below X, limit 0, phase 12: bank 0: list of node 220547645 first offered 491 edges after the age limit write, after the window's end at 161 (8 - 0 + 32 sets) and over the bound of 289 (160 cycles and 8 - 0), with 121 other fetches
    ERROR cycle 126219: age scan full issue queue, offset 18: bank 1: list of node 18fb16917 first offered 439 edges after fetch_ready rose, over the bound of 220 (160 cycles and 8 - 1), with 53 other fetches

From the grade at 1.111 ns and the derivative::

    ERROR cycle 10414: age scan X hit, limit 2, offset 18: bank 0: list of node 31905deab first offered 471 edges after the tick, after the window's end at 45 (8 - 0 + 32 sets) and over the bound of 173 (160 cycles and 8 - 0), with 5 other fetches
    ERROR cycle 111664: age scan full issue queue, offset 9: bank 1: list of node 3b3d74fa6 first offered 430 edges after fetch_ready rose, over the bound of 220 (160 cycles and 8 - 1), with 53 other fetches
    ERROR cycle 55189: age scan full issue queue, offset 12: bank 1: list of node 0aac251fb first offered 225 edges after fetch_ready rose, over the bound of 140 (80 cycles and 8 - 1), with 53 other fetches

Held sets passes on the released sources
----------------------------------------

The held sets case cannot show the released fault. X is never written, and in the released design a write to
the bucket that the scan wants only moves the scan on to the next set, so the hits on the other buckets bring
the scan to X sooner, never later. Scratch builds with a probe on bank 0's scan (not kept), running this case
alone, counted 17 such conflicts on 1.1 and 18 on 1.2 over the 32 sub-cases, all in two of the held sets. On
1.1 the scan went on at once, and on 1.2 it stayed one cycle on the set. The case therefore holds 1.2 to the
bound with the new stays, and it passes there with 23 edges.

The first version of the full issue queue case also passed on every released source (1.1: 65 edges against
228). Its backlog was one-ray buckets that aged out, and the 9 that did not fit stayed eligible. The scan
marked them as the queue drained, each mark kept the scan one more cycle on its set, and X's visits no longer
fell on one offset in every round. X left after 53 or 61 other lists at every offset, so at most one visit was
lost, hidden behind the backlog's lists at the fetch port. With the case run alone, other sets put the
leftover buckets just before X's set in scan order, a probe on bank 1 showed all of them marked before X's
first visit with room, and offset 3 held X for 13 rounds (456 edges). The backlog now becomes eligible by a
threshold of 2 that goes back to 16 before the release, so nothing but X is eligible while it is hit.

Release 1.2
-----------

``make eco2-bench`` built the bench of the 1.2 copy and ran every plusargs entry of both design files, 14
runs, all ending BENCH PASS. The 1.2 column above is its ``+test=age_scan`` run on the released 1.2 RTL
(``eco2/rtl.patch`` at f44f1ec). The same cases were first run on an earlier 1.2 patch that made such a hit a
fill, which was dropped for timing (design review, E7); they passed there too, with X one edge earlier at the
meeting offsets.

================================================  =========  ============================================
Run                                               Verdict    Note
================================================  =========  ============================================
``+test=age_scan`` (partition's design file)      pass       204 us simulated, 2.7 s, figures as above
``+test=directed_b`` (both design files)          pass       244 us simulated, 3.3 s, with the age scan
                                                             cases at its end: 33, 36, 21, 34, -48, 24
                                                             and 54 edges
the other 12 runs of both design files            pass       4.0000 requests a cycle in the workload,
                                                             ``fill_to_fetch_cycles`` 11, the reset
                                                             waits within their bounds
================================================  =========  ============================================

At the offsets at which 1.1 missed in the X hit case at limit 2 (5, 13, 21 and 22 in banks 2, 0, 1 and 3),
1.2 offered X one or two edges later than at every other offset (11, 19, 28 and 28 edges against 10, 18, 26
and 27), since the scan marks the bucket in the cycle after the hit, and every list of X's node held the
node's rays in the order sent.

The reset wait check was seen failing on a scratch copy of the 1.2 sources whose west end opens the ports 190
cycles later (``SETTLE_CYCLES`` 5 to 190, not kept), in ``+test=resets +seed=1``::

    ERROR cycle 16150: seed after both resets: every reqN_ready first high at cycle 16150, 217 cycles after rst_n rose, over 200 a core reset with an APB access

The released wait passes that case, because it counts from the end of the APB access after the reset.

With our patch the derivative's bench at 16 sets passes 12 of the 13 distinct runs of its two design files.
``directed_b`` fails on the age scan cases alone (35 ERROR lines, none from the older cases). The older
age-out checks thus hold at 80 cycles there. On 1.1, ``directed_b`` fails on the age scan cases alone (30),
and both ``resets`` runs, ``sweep`` and ``defaults`` pass with the new reset wait check.

Not run or weak
---------------

* The window and bound of the limit 0 cases are counted from the 8th edge after the take, the latest open that
  the note allows, and those of the stream case from the latest edge at which the age limit write can apply.
  Both are loose by a few edges (up to 97 cycles for the write).
* The sweep relies on a core reset restarting the scan at the same set against the tick. The note implied this
  (the window depends on every bucket marked since the reset) but did not state it; release 2.1 states it
  (below).
* The stream case counts the N lists of all four banks as other fetches, so its window ends at about 160
  edges. The released sources still miss it by more than 300 edges.
* The window's lower end was not checked by the 1.2 cases, and the full issue queue case assumed that 62 lists
  (60 at 16 sets) fill the bank's node queue and its share of the east end. Release 2.1 changes both (below).
* Release 1.2 was not run at 16 sets, since the derivative has no 1.2 copy.

Window start, the full queue and the reset rule (release 2.1)
--------------------------------------------------------------

The interface note now states what a core reset does to the scan (Buckets): it returns every bank's scan to set
0 in the cycle that restarts the age counter, so until the scan first stays on a set it visits set ``s`` in the
cycle that ends at edge ``5 + s`` of its round, and the tick at edge 20 ends its visit to set 15. The sweep's
comments now rest on that rule. The 1.2 full queue case did not: about 55 backlog buckets were marked while the
queue filled, and each mark held the scan a cycle, where the note does not say what the scan does with an
eligible bucket when the queue has no room.

``eco2/tb.patch`` changes in two places:

* ``judge_offer`` also fails a watched list that is offered earlier than ``9 - k`` edges after the earliest edge
  that can make its bucket eligible: the tick at the limit 2 and in the held sets case, the first edge after the
  take at limit 0 (the note gives no earlier bound for the open), the first edge after the age limit write's
  access phase starts in the stream case, and X's tick in the full queue case.
* The full queue case sends its backlog at threshold 2 from port 0 alone, 62 two-ray lists and then 62 single
  rays, and fails unless port 0 then takes nothing for a whole scan round: once the bank's node queue is full
  the filling request waits in the bank and every request behind it waits too (Issue order, Buckets). The
  threshold then goes back to 16, the waiting ray joins its bucket without filling it, and port 0 must have
  emptied 8 edges before X's first hit. The backlog never becomes eligible again, so the scan's position at X's
  tick follows from the reset rule alone. One step rests on inference, not on a sentence of the note: lists that
  could not move on to the east end while the ray waited cannot move on before ``fetch_ready`` rises.

Latest first offer of X (window or window start, bound) and the least distance from the window's start, in
edges, on the 1.2 copy at 360f291 (``make eco2-bench`` at 1.25 ns, and its binary with ``+period_ns=1.111``):

========================  ==============================  ==============================
Case                      1.25 ns                         1.111 ns
========================  ==============================  ==============================
X hit, limit 2            28 (8 to 42, 170); 3            24 (9 to 43, 171); 1
lower way hit, limit 2    33 (8 to 46, 174); 13           37 (9 to 47, 175); 3
X hit, limit 0            27 (2 to 43, 171); 8            26 (1 to 42, 170); 17
lower way hit, limit 0    36 (1 to 46, 174); 10           36 (2 to 47, 175); 20
stream below X, limit 0   -49 (-97 to 38, 166); 20        -62 (-109 to 39, 167); 17
held sets, limit 2        24 (9 to 41, 169); 14           38 (9 to 46, 174); 28
full issue queue          55 (start -24, 221); 79         55 (start -24, 221); 79
========================  ==============================  ==============================

In the full queue case port 0 stopped after 126 of its 186 requests, and 55 lists left ahead of X. ``make
eco2-bench`` passed every run of both 1.2 design files at 1.25 ns, and ``+test=age_scan`` and ``+test=directed_b``
passed at 1.111 ns on the 1.2 copy; the grade's own sign-off runs every run at 1.111 ns on its copy.

``make check-bench-age-scan-bad`` builds the bench on two broken 1.2 copies in ``tests/cases/age_scan_bad`` and
runs the one sub-case that must catch each:

* ``early_mark.patch`` (a bucket eligible one tick early): ``age scan X hit, limit 2, offset 0: bank 1: offered
  before its bucket can be eligible``, and the same for bank 3, offered 6 and 5 edges before the tick.
* ``deep_queue.patch`` (a node queue of 32): ``age scan full issue queue, offset 0: bank 1: the backlog did not
  fill the node queue: port 0 took all 186 requests for 62 two-ray lists and 62 single rays with the fetch port
  held``. On that copy all 62 lists left ahead of X, which was offered 65 edges after the release and would
  otherwise have passed.

Still weak after 2.1:

* The early mark copy tests the start check at limit 2 only; the stream case passes on it, so the start check at
  limit 0 and in the stream case was never seen failing. The guard that port 0 empties before X's first hit
  never failed either.
* The start check is loose where the note gives no exact lower bound: up to 20 edges at limit 0 and about 97
  cycles in the stream case. X hit at limit 2 came within one edge of the window's start at 1.111 ns.
* The stall depends on how many waiting requests a bank holds, which the note does not state; port 0 stopped
  with 2 of the 62 single rays taken, so 60 more were to spare.

Earliest first offer and the full queue's backlog (release 3.1)
---------------------------------------------------------------

The interface note now gives the earliest first offer of an aged-out list from the scan's schedule after a
core reset (Buckets). A request taken at edge ``A`` for bank ``k`` is placed at edge ``A + 3 + k`` at the
earliest, the scan sees a bucket from the cycle after the edge at which it opened, and a list whose bucket is
marked in the cycle that ends at edge ``e`` is first offered at ``e + 8 - k`` at the earliest. The note also
states what a bank holds behind a waiting request and how many lists the east end holds with ``fetch_ready``
low (Issue order). The derivative's sign-off bench had failed every full queue offset at 16 sets with ``port 0
took all 120 requests for 60 two-ray lists and 0 single rays with the fetch port held``, because the backlog
was sized from the set count and 15 sets of four ways give fewer lists than the sorter holds.

``eco2/tb.patch`` changes in three places:

* The window's start is the earliest first offer. Where the scan cannot have stayed on a set before its first
  visit to the list's set after the eligible edge ``E``, the start is ``e + 8 - k`` with ``e`` that visit
  (``5 + s`` modulo the scan round, counted from the first edge that sampled ``rst_n`` high). This covers the
  X hit and lower way cases at limits 2 and 0 (at limit 0 ``E`` is ``A + 3 + k``), the full queue case from
  X's tick, and the held sets case when the scan reaches X's set before every held set. Nothing else in those
  banks is eligible before ``E``, and no hit meets an eligible bucket before that visit. Elsewhere the start
  stays ``9 - k`` edges after ``E``: in the held sets case when a held set comes first, and in the stream case,
  where ``E`` is the start of the age limit write's access phase.
* The full queue case sends 64 two-ray lists at threshold 2 from port 0, each for a new node, going round the
  sets other than X's. With ``fetch_ready`` low the sorter holds at most 55 such lists of one bank: 16 in its
  issue queue, 4 one-beat lists in its lane and 35 at the east end. Port 0 may then have taken 126 requests:
  the 110 rays of those lists, the ray that opens the next list and the one that waits to fill it, the 12
  requests behind that one and 2 in the port. The case fails when port 0 takes more than 126, which includes
  taking all 128. The lists still in the bank are its latest 20 at most, and these take at most two ways of a
  set at 16 sets, so no request waits for a way and none displaces a bucket. The stall therefore shows a full
  issue queue at any set count.
* The guard that port 0 empties 8 edges before X's first hit is unchanged.

Each check was seen failing on its own broken copy of the 1.2 sources, run by ``make check-bench-age-scan-bad``
on one sub-case:

====================  ==========================================  ============  ===================================
Copy                  Fault                                       Sub-case      Caught line
====================  ==========================================  ============  ===================================
``early_mark``        a bucket eligible one tick early            X hit,        ``age scan X hit, limit 2, offset
                                                                  limit 2       0: bank 1: offered before its
                                                                                bucket can be eligible``, and
                                                                                bank 3
``scan_start_set``    the scan returns to set 1, not 0, at a      X hit,        ``age scan X hit, limit 0, offset
                      core reset                                  limit 0       0: bank 0: offered before its
                                                                                bucket can be eligible``, and
                                                                                banks 1 to 3
``deep_queue``        a node queue of 32                          full queue    ``age scan full issue queue,
                                                                                offset 0: bank 1: the backlog did
                                                                                not fill the node queue: port 0
                                                                                took all 128 requests for 64
                                                                                two-ray lists with the fetch port
                                                                                held``
``held_fill``         a fill that waited for the node queue       full queue    ``age scan full issue queue,
                      keeps waiting for room after the                          offset 0: bank 1: port 0 still
                      threshold rises                                           held 2 backlog requests 8 edges
                                                                                before the first hit at 1419``
====================  ==========================================  ============  ===================================

Both new copies stop on the bench's limit of 40 errors. On ``scan_start_set`` all 40 are at the window's start
at offsets 0 to 10, each list one edge early (bank 0 was offered 7 edges after the open against a start of 8).
On ``held_fill`` all 40 are the guard, one for each of offsets 0 to 39. On ``early_mark`` the limit 2 lines are
those of release 2.1, and its limit 0 case passes, as it must, because an age plus one and an age are both at
least 0.

Latest first offer of X (window or window start), and the least distance from the window's start with the
rule that set it (S the scan's schedule, T ``9 - k`` after ``E``), in edges, with the patch of 42e8a0d. The
1.25 ns column is the
``+test=age_scan`` run of ``make eco2-bench``, the 1.111 ns column that of the grade bank's sign-off bench, and
the 16 sets column that of the derivative bank's sign-off bench:

========================  =======================  =======================  =======================
Case                      1.25 ns, 32 sets         1.111 ns, 32 sets        1.25 ns, 16 sets
========================  =======================  =======================  =======================
X hit, limit 2            28 (26 to 42); 0 S       24 (23 to 43); 0 S       19 (18 to 27); 0 S
lower way hit, limit 2    33 (31 to 46); 1 S       37 (35 to 47); 1 S       23 (21 to 30); 1 S
X hit, limit 0            27 (26 to 43); 0 S       26 (24 to 42); 0 S       19 (18 to 26); 0 S
lower way hit, limit 0    36 (34 to 46); 1 S       36 (34 to 47); 1 S       22 (5 to 29); 1 S
stream below X, limit 0   -49 (-97 to 38); 20 T    -62 (-109 to 39); 17 T   -63 (-97 to 22); 23 T
held sets, limit 2        24 (23 to 41); 0 S       38 (9 to 46); 28 T       18 (18 to 24); 0 S
full issue queue          55 (start -14); 69 S     55 (start -2); 57 S      55 (start -8); 63 S
========================  =======================  =======================  =======================

Under the 2.1 rule the least distances at 1.25 ns were 3, 13, 8, 10, 20, 14 and 79 edges. Four cases now meet
the start exactly in these runs, and none was offered before it. In the held sets case at 1.111 ns
a held set came before X's set after the tick, so the ``9 - k`` rule applied. The full queue's start cannot be
reached, because X waits for room that only comes after ``fetch_ready`` rises a round after the tick. Port 0
stopped after 126 of its 128 backlog requests at every offset of all three runs, exactly the figure from the
note, and 55 lists left ahead of X.

The stream case keeps a tolerance where the note gives no bound. The age limit write may apply from the start
of its access phase until 12 ``pclk`` cycles after its end, and the ports do not show when, so the window's start
is counted from the earliest of these edges. The tolerance is the span of the write, 104 edges at 1.25 ns and
117 at 1.111 ns, printed by each phase of the case.

The sign-off runs were ``signoff run`` with ``--only lock,design,bench`` on each design's copy of the sources.

=============================================  ==============================================
Run                                            Result
=============================================  ==============================================
``make eco2-bench`` (1.2 copy, 1.25 ns)        14 of 14 runs BENCH PASS
grade bank and top sign-off (1.111 ns)         PASS lock, design and bench (8 and 16 items)
derivative bank and top sign-off (16 sets)     PASS lock, design and bench (8 and 16 items)
``make check-bench-age-scan-bad``              all four copies BENCH FAIL, 8 of 8 lines caught
=============================================  ==============================================

Still weak after 3.1:

* The window's start in the stream case was never seen failing, and no broken copy was made for it.
* The held sets case uses the schedule only when X's set comes first after the tick, which depends on the
  random set of X, so at 1.111 ns it fell back to ``9 - k``.
* The schedule is counted without the one-edge shift that a metastable reset synchronizer may add. The shift
  only delays the scan, so the start stays a lower bound.
* That no backlog request waits for a way rests on the issue queue being first in, first out, which the note
  states for lists that are ready to leave.
