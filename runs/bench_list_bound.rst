Testbench: list bound under threshold changes
=============================================

Release 2.0 left the grade's top SIGNOFF OPEN on one bench run, ``random`` with seed 3 and threshold changes
at 1.111 ns, and on the coverage, mutant and gate-level checks that stop on it. The design was right and the
bench's model was wrong (design review, B1). Release 2.0.1 changes the testbench only. The RTL, constraints
and layout scripts are those of release 2.0.

Cause
-----

The scoreboard fixed each ray's bound when the ray was taken at its port, from the thresholds that could
apply at that edge, and bounded a list by the highest bound among its rays. A bank compares the count with
the threshold when a ray enters its bucket. With the fetch and dispatch ports holding a bank back, a ray
waits at the bank's entry and enters many cycles after its take. In the failing run three rays of bank 2
waited 54 to 68 cycles while ``THRESHOLD`` went from 2 to 13, and their bucket later aged out with 4 rays::

    cycle 75: case random threshold 8
    ERROR cycle 3410: list of node 030f7b8b3 holds 4 rays above the threshold 2
    BENCH FAIL: 1 errors

Seed 6 of the same run fails at 1.25 ns in the same way on release 2.0's sign-off bench
(``ERROR cycle 3254: list of node 1ed7a2c59 holds 2 rays above the threshold 1``), so the 1.x runs passed
only because no list happened to grow past an old threshold.

Fix
---

The interface note now states the rule for a checker at the ports (Waitsburg-RQS interface, APB registers).
A list may hold as many rays as the highest threshold that may have applied from the edge that took its
earliest ray to the first edge at which its fetch is offered, and never more than 16. A written value may
apply from the start of its access phase, and the old one until 12 ``pclk`` cycles after the access ends.
The fill-to-fetch figure counts a list as a fill only when it holds 16 rays or the one threshold that may
have applied over that whole time.

Changes to ``tb/`` against release 2.0 (``git diff f30492d -- tb/``):

================================================  ==========================================================
Function or block                                 Change and reason
================================================  ==========================================================
``rqs_model.sv``: ``ray_threshold``, ``take()``   Per-ray bound at the take removed. It was the fault.
``rqs_model.sv``: ``threshold_from``,             Each threshold value keeps the first cycle at which it
``threshold_begin()``, ``oldest_take()``          may apply. Old values are dropped only once they ended
                                                  before the take of every outstanding ray, not after 8
                                                  writes, so a waiting list keeps the values it needs.
``rqs_model.sv``: ``highest_threshold()``,        The list bound over the list's own window, as above.
``finish_list()``                                 Every other list check is unchanged.
``rqs_model.sv``: ``only_threshold()``,           Fill-to-fetch picked its lists by the last threshold
``latency()``                                     written. It now measures only lists that are certainly
                                                  fills.
``rqs_tb.sv``: clock generator, ``finish_run()``  The period is exact to 1 ps (high for the floor of half
                                                  the period, low for the rest). ``#(period_ns / 2.0)``
                                                  rounded both halves of 1.111 ns up, to 1.112 ns. Every
                                                  run prints the period that it measured.
``rqs_tb.sv``: ``free_set()``, ``hold_banks()``,  Two cases with rays held in their bank across a
``hold_set()``, ``expect_waiting()``,             threshold write, called from ``directed_b`` and also
``test_held_banks()``, ``+test=held_banks``       runnable alone for the bad-design check below.
``rqs_tb.sv``: ``directed_a``                     Two cases for mutants that survived release 2.0's
                                                  draws (see Mutants).
``rqs_tb.sv``: ``directed_b``                     One case added for the grade top's saturated-age
                                                  mutant (see Mutants).
================================================  ==========================================================

The partition's design file gained the run ``random`` with seed 6 and threshold changes at 1.25 ns. The 1.x
top's design file keeps 11 runs, because the 1.1 ECO's patch adds a twelfth and sign-off takes at most
twelve. The ECO's bench patch was made again against the new bench, with the same changed lines.

Directed cases
--------------

Both cases hold ``dispatch_ready`` low until every bank is out of issue credit, then ``fetch_ready``, fill
the four buckets of one set of the bank under test, and send rays that must wait at the bank's entry. The
threshold is written with both ports held, and then both are released. Rays, lists and their order are
predicted exactly.

* ``R8 threshold 2 to 6 on rays held in their bank`` (bank 2): 4 held rays of a node of the full set must
  leave in one list of 4 when it ages out, and 7 held rays of a node in a free set in a fill of exactly 6
  and a list of 1. Both lists lie between the old and the new threshold.
* ``R8 threshold 6 to 2 on rays held in their bank`` (bank 1): a bucket open with 4 rays must issue with
  them at the write, and 5 held rays must leave as lists of 2, 2 and 1.

On release 2.0's model with the new stimulus (a scratch build, not kept), ``directed_b`` fails in the raising
case at both clocks and passes the lowering case, whose rays were taken under the higher threshold::

    1.25 ns    ERROR cycle 24685: list of node 3ccd1b66a holds 6 rays above the threshold 2
               ERROR cycle 24790: list of node 204bb1bd0 holds 4 rays above the threshold 2
    1.111 ns   ERROR cycle 25440: list of node 0a46831d8 holds 6 rays above the threshold 2
               ERROR cycle 25564: list of node 2f2017a3c holds 4 rays above the threshold 2

The seed 3 run is unchanged. Because the bench's clock is now exactly 1.111 ns, the run meets the APB
accesses at other edges and no longer repeats release 2.0's sequence. We therefore also built the new model
with release 2.0's clock generator (a scratch build): it replays the failing sequence exactly (9,945 requests
and 5,077 lists, as in release 2.0) and ends in BENCH PASS.

Bad design
----------

``make check-bench-fill-bad`` patches a copy of the bank's insert compare (``tests/cases/bench_fill_bad``) so
that a bucket fills one ray past the threshold, builds the bench on it and runs ``+test=held_banks`` at both
clocks. It passes only when each run fails with the list bound's error, and fails when the patch does not
apply or a run passes (both tried). ``make signoff`` runs it::

    fails at 1.25 ns as expected: ERROR cycle 701: list of node 1b31d6d1e holds 7 rays above the threshold 6
    fails at 1.111 ns as expected: ERROR cycle 687: list of node 09909ba4d holds 7 rays above the threshold 6

Mutants
-------

Each survivor of release 2.0's draws, and of the grade top's first draw on the fixed bench, was traced to the
ports with the mutant applied by hand, and answered by a test where a port can see it. The design review's
mutant table gives the trace and the argument for each.

=======================================================  ===========  ============================
Mutant                                                   Release 2.0  Release 2.0.1
=======================================================  ===========  ============================
#18, age bit of bank 0, set 17, way 3 (grade partition)  survived     caught, ``directed_a``
#22, opening order bit of set 5 (grade partition)        survived     caught, ``directed_a``
#94, saturation of an age of ``u_bank2`` (grade top)     not drawn    caught, ``directed_b``
#13, write clock of a ray SRAM (both partitions)         survived     survives, no port can see it
#92, issue count load enable (both partitions)           survived     survives, no port can see it
#10, read enable of a ray SRAM (every top)               survived     survives, no port can see it
=======================================================  ===========  ============================

The grade top's bench failed in release 2.0, so its mutants were not drawn then.

Results
-------

Both columns come from one ``make signoff`` on a clean checkout (59 minutes for release 2.0.1), which built
every level of 1.x and of the grade, ran the five whole sign-off runs and every own check. All five
configurations ended SIGNOFF PASS in release 2.0.1. The 1.x and grade DEF, netlists, sign-off extractions,
Liberty views and hand-off views came out byte for byte as in release 2.0's run, but for the date line of
each SPEF, and the GDS but for their dates. The sign-off excerpts are in ``runs/release_2_0_1``.

======================================  =======================  =======================
Figure                                  Release 2.0 (d9e7cd3)    Release 2.0.1 (47fc976)
======================================  =======================  =======================
``rqs_sorter_900mhz`` verdict           SIGNOFF OPEN, 26 passed  SIGNOFF PASS, 29 passed
Grade top bench runs                    10 of 11                 11 of 11
Grade top gate-level runs               20 of 22                 22 of 22
Grade top coverage, lines / branches    not taken                100% / 99.3%
Grade top mutants, all / control        not drawn                29 of 30 / 20 of 20
Grade partition mutants                 27 of 30 / 19 of 20      29 of 30 / 19 of 20
1.x top, ECO, 1.x partition mutants     29 / 29 / 29 of 30       29 / 29 / 29 of 30
Partition bench runs (1.x / grade)      3 / 3                    4 / 3
Bench clock in the grade                1.112 ns                 1.111 ns
Grade random traffic, requests a cycle  2.563                    2.4995
Grade power, partition / top            25.06 / 121.66 mW        25.12 / 121.91 mW
Bench time, grade top, all runs         5.0 s                    5.1 s
======================================  =======================  =======================

The bench runs at exactly 1.111 ns now, so the grade's runs meet the APB accesses at other edges than in
release 2.0. That moves the random-traffic figure and the power, which takes its activity from the workload
run. The mutant draws are the same draws, since the RTL did not change.

Not run or weak
---------------

* The window runs to the first fetch offer, since the issue is not visible at the ports. With the ports held,
  a write after the issue widens the bound. On the bad design the lowering case is caught by the exact list
  check, not by the bound.
* The bad design has one fault, in the insert compare. A fault in the age scan's threshold test alone was not
  tried.
* In the two held-bank cases the lists that hold the banks are not order-checked. On the bad design their
  order errors filled the error limit before the lists under test left. The lists under test are ordered.
