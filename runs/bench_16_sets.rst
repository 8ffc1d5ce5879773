Testbench at 16 sets: the 64-bucket derivative
==============================================

The derivative sets ``BUCKETS_PER_BANK`` to 64, 16 sets of four buckets a bank, on the 64x64 ray macro
(``derivative/rtl.patch``). The released bench (``tb/`` of c3bae2f, the same as release 2.0.1's) failed three
ways at 16 sets. All three were faults of the bench. The RTL was not changed. At 128 buckets the new bench
prints every run of the four design files line for line as the released one did.

Configurations
--------------

=========================  =============================================================================
Name                       Sources
=========================  =============================================================================
released at 16 sets        c3bae2f's ``rtl/``, ``models/`` and bench, package at 64 buckets as ``make
                           bench-64`` makes it; 1.0 reset values, 128x64 ray macro
derivative at 16 sets      copy of ``rtl/``, ``tb/`` and ``models/`` with ``eco/rtl.patch``,
                           ``eco/tb.patch`` and ``derivative/rtl.patch`` (``patch -p1``); 1.1 reset values,
                           64x64 ray macro; runs of ``design.json`` and ``+test=defaults``
                           (``eco/design.patch``)
released at 128 buckets    the four design files' runs, 29 in all
=========================  =============================================================================

Benches were built with the rules of ``tb/tb.mk`` (``tb_build``: Verilator ``--binary``, 4 threads). Each run
was made two ways: as ``tb_run`` runs it (no ``+verilator+seed``, ``+period_ns=1.25`` after the entry's own
arguments) and as the sign-off harness runs it (``+verilator+seed+1`` first, the design file's ``clk`` period
last). Both ways gave the same verdicts, except D7 below.

D1: held-bank cases at 16 sets
------------------------------

``hold_banks`` sends 20 nodes of each bank, each to a set of its own other than the avoided set. At 16 sets only
15 such sets exist, so the draw of a free set never ends and simulated time stops. ``directed_b`` prints its
last case and then runs with no output until it is killed (60 s of wall time here)::

    cycle 23711: case R8 threshold 2 to 6 on rays held in their bank

``free_set`` would loop the same way once no set of the bank is free in the model. ``hold_banks`` now sends
``HOLD_LISTS`` lists a bank, 20 at 32 sets and, with fewer than 22 sets, one for every set but the avoided one
and one left free, 14 at 16 sets. The free set ends ``free_set``'s draw.

The hold still works at 14. With the dispatch port stopped the east end takes in 55 one-beat lists (the lists
left in the node queues were counted at 14, 15, 16 and 20 lists a bank). With ``4 x 14 = 56`` lists every bank
ends without issue credit, with one list left in one bank's node queue. A scratch build that printed the model's
waiting rays, the node queues and the issue credits showed this in both held-bank cases. At 13 lists a bank the
banks kept credits, and both cases failed on their exact lists. At 32 sets nothing changes: 20 lists, the same
draws.

D6: displacement right after opening, at 16 sets
------------------------------------------------

``R2 displaced right after opening, way w`` holds the banks with ``block_banks``, 20 nodes a bank in random sets
other than the set under test. The model frees a bucket at its list's fetch, and the bank frees it when the list
leaves the bank, so with the dispatch port stopped a fifth node in a set waits in the model but not in the bank.
At 16 sets the way 3 case's draws put five nodes in set 14 of bank 1 and six in set 1 of bank 2, so the model
kept every later request of those banks waiting (8 and 10 waiting rays after ``block_banks``, 14 and 16 at the
count). Those banks' displacements were never predicted::

    released at 16 sets     ERROR cycle 6833: R2 displaced right after opening, way 3: 4 displacements while the banks were held, 8 planned
    derivative at 16 sets   ERROR cycle 6241: R2 displaced right after opening, way 2: 6 displacements while the banks were held, 8 planned

Fewer lists only make a fifth node less likely (tried on a scratch build: 16 lists a bank failed at way 2;
14 passed, but with four nodes in some sets). ``block_banks`` now draws again when a set of the bank already
has four nodes, the rule that ``hold_banks`` keeps by giving every node a set of its own. It still sends 20
lists a bank, so at 16 sets every bank keeps 6 or 7 lists in its node queue with no issue credit, as at 32 sets:
the 55 lists that the east end takes in do not depend on the set count.
At 32 sets no draw meets a set that already has four nodes, so no draw is repeated (checked below).

D7: ready after both resets, resets seed 2
------------------------------------------

``+test=resets +seed=2 +start=short +verilator+rand+reset+2``, released at 16 sets, as ``tb_run`` runs it::

    ERROR cycle 12934: traffic at threshold 3: reqN_ready not high within 400 cycles both resets, round 3
    cycle 12934: ready 401 cycles after rst_n rose (both resets, round 3)

It also fails with ``+verilator+seed+5`` and passes with seeds 1 to 4: the random start moves the first reset's
release (cycle 130 against 159), and with it the traffic and the phases of the two resets in round 3.

A scratch build of the same sources with a bound monitor of the reset and configuration handshake (not kept)
replays the failing run exactly. Times in ns; cycles as the bench counts them; values as sampled at the edge:

============  =======  ======================================================================================
Time          Cycle    Event
============  =======  ======================================================================================
15506.786              ``rst_n`` falls (``core_reset(6.0)``)
15514.286              ``rst_n`` rises; the edge at 15514.375 (cycle 12412) is the first to sample it high
15514.900              ``presetn`` falls, 0.6 ns after ``rst_n`` rose (``apb_reset(12.0)``)
15519.375     12416    west end out of reset, ``config_need`` high
15533.370              ``pclk``: ``config_need`` synchronized while the APB logic is still out of reset, so
                       the transfer starts with the registers' values (``THRESHOLD`` 3, the round's seed).
                       The APB reset takes effect at the same edge.
15538.125     12431    the core has taken the snapshot (threshold 3); 5 cycles to settle follow
15545.625     12437    every ``reqN_ready`` high, 25 cycles after ``rst_n`` rose; again at 12438
15548.125     12439    the ports fill under the traffic. From here to the end of the wait at most three
                       ``reqN_ready`` are high at any edge (two of them at 148 edges, one at 324, none at 158)
15634.900              ``presetn`` rises, 12 ``pclk`` cycles after it fell
15663.370              ``pclk``: the APB logic is out of reset, the reset values are sent
15665.625     12533    the first APB access after the reset has ended; ``after_core_reset`` starts its wait
                       of 400 cycles
15668.125     12535    the core has taken ``THRESHOLD`` 16, 3.3 ``pclk`` cycles after ``presetn`` rose
============  =======  ======================================================================================

The design does what the interface note says (Resets). ``presetn`` was high when ``rst_n`` rose, and ready rose
25 cycles later, within 200. The core reset ended before the APB reset had taken effect, so the core took
requests with the configuration that the registers held before it, as the note allows. The first requests saw
the registers' values at 15533 ns, after the reset began. The core ended with the reset values 3.3 ``pclk``
cycles after the later release, within 12.

The bench was at fault. It looked for the rise only after the APB reset and its first access, 96 cycles after
ready had risen. It also needs all four ports high at one edge, which ports that the traffic keeps full do not
show again. ``wait_ready`` now also counts the first edge since the core reset acted (five edges after ``rst_n``
fell, with ``rst_n`` high) at which every ``reqN_ready`` was high. When that edge lies before the wait, the wait
ends at once and notes it::

    cycle 12533: every reqN_ready was high at cycle 12437, 25 cycles after rst_n rose, before the wait (both resets, round 3)
    cycle 12533: ready 0 cycles after rst_n rose (both resets, round 3)

The second line is ``after_core_reset``'s, which counts the cycles of the wait. Its wording belongs to lines
that ``eco/tb.patch`` replaces, so it was left alone. No bound changed: the limits stay 200 and 400 cycles from
the start of the wait, and a rise before the wait lies within them. In the 1.1 bench, ``eco/tb.patch`` already
counts ready from the first edge at which every port showed it, so the derivative at 16 sets passed this run
before the change. There the new monitor serves only ``start_up``, where no traffic runs and nothing changes.

The same cause exists at 32 sets. The released bench at 128 buckets fails the same way in runs that no design
file lists. ``+test=resets`` with ``+seed=4`` or ``+seed=5`` fails for every Verilator seed tried (none, 1 to
40). ``+seed=7 +start=short +verilator+rand+reset+2`` fails with no Verilator seed and with seeds 5, 6, 26, 30,
31 and 38. Of 656 runs (bench seeds 1 to 8, both starts, 41 Verilator seeds), 89 failed: 82 in round 3 and 7 in
round 0. With the new bench all 656 pass. In 130 of them ready rose 24 to 26 cycles after ``rst_n``, before the
wait. 41 runs that passed on the released bench print other lines now, because the old wait found a later edge
by chance, for example ``ready 360 cycles after rst_n rose (both resets, round 2)`` where every port had been
ready 24 cycles after ``rst_n`` rose. None of them is a design file's run.

Changes to ``tb/``
------------------

``git diff c3bae2f -- tb/``; ``rqs_model.sv`` and ``tb.mk`` are unchanged:

================================================  ==========================================================
Function or block                                 Change and reason
================================================  ==========================================================
``rqs_tb.sv``: ``all_ready_edge`` (declaration,   First edge since the core reset acted with every
``always @(negedge rst_n)``, ``core_monitor()``)  ``reqN_ready`` high; cleared when ``rst_n`` falls (D7).
``rqs_tb.sv``: ``wait_ready()``                   Ends at once when that edge lies before the wait, and notes
                                                  the edge and its distance from ``rst_n`` rising (D7). Where
                                                  the edge comes during the wait, all four ports are high at
                                                  it, so the wait ends where it ended before.
``rqs_tb.sv``: ``block_banks()``                  No set of a bank takes a fifth node (D6).
``rqs_tb.sv``: ``HOLD_LISTS``, ``hold_banks()``   Lists a bank from the set count, leaving a free set: 20 at
                                                  32 sets, 14 at 16 (D1).
================================================  ==========================================================

``eco/tb.patch`` no longer applied: two hunks add lines beside the new monitor. It was made again by merging it
into the new bench. Its 155 changed lines are the same lines in the same order; only context and line numbers
moved, and one hunk became two. It applies without offset or fuzz forward to the new ``tb/`` and in reverse to
the patched copy (``patch -p1 --dry-run``), and ``make eco-sources`` applies all four ECO patches.

Runs at 16 sets
---------------

Derivative at 16 sets, ``design.json``'s runs and ``+test=defaults`` at 1.25 ns, before the change (c3bae2f's
bench with the former ``eco/tb.patch``) and after it. The same verdicts both ways of running:

===================================================  ========================  ==========
Run                                                  Before (c3bae2f bench)    After
===================================================  ========================  ==========
``+test=workload``                                   pass                      pass
``+test=latency``                                    pass                      pass
``+test=directed_a``                                 FAIL (D6, way 2)          pass
``+test=directed_b``                                 no end (D1)               pass
``+test=random +seed=1 +threshold=16``               pass                      pass
``+test=random +seed=2 +threshold=1``                pass                      pass
``+test=random +seed=3 +threshold=8 +changes=1``     pass                      pass
``+test=resets +seed=1``                             pass                      pass
``+test=resets +seed=2 +start=short ...``            pass                      pass
``+test=sweep +seed=4``                              pass                      pass
``+test=apb +seed=5``                                pass                      pass
``+test=defaults``                                   pass                      pass
===================================================  ========================  ==========

Figures after the change: ``requests_per_cycle`` 4.0000 (4.0000 at thresholds 12 and 8),
``fill_to_fetch_cycles`` 11, ``fetch_to_dispatch_cycles`` 1, random traffic 2.4065 requests a cycle.

The derivative's bench also passes every run of ``designs/rqs_bank.json`` and both ``*_900mhz.json`` files (18
runs). Released at 16 sets, the new bench passes all 29 runs of the four design files both ways (58 runs).
Before the change, ``directed_a`` failed (D6, way 3) and ``directed_b`` never ended (D1) in ``design.json`` and
``rqs_bank.json``, and ``resets`` seed 2 failed as ``tb_run`` runs it (D7). ``make bench-64`` passes its three
runs.

Line for line at 128 buckets
----------------------------

The new bench (``make bench TB_BUILD=build/tb128``) and c3bae2f's bench, built the same way in a scratch
folder, ran every plusargs entry of the four design files, the ``*_900mhz`` ones with ``+period_ns=1.111`` as
listed. Each log was compared with ``diff`` three ways: new against c3bae2f run as the harness runs them, new
against c3bae2f run as ``tb_run`` runs them, and new against the sign-off logs of the clean run in
``/var/cache/rqs/final7/build/signoff/<level>/bench``.

The sign-off logs differ only in lines that are not the bench's. The harness's probe prints a blank line and a
``SIGNOFF`` line for the placement, each clock and the reset after ``$finish``: 4 lines at the top, 12 at the
partition (one set for each bank instance). Verilator's report lines (``- ...``) differ in the ``$finish`` path
(absolute in the harness) and in wall time, CPU time and memory. The comparison leaves out blank lines and lines
that start with ``-`` and a space or with ``SIGNOFF``. The c3bae2f bench run as the harness runs it matched the
sign-off logs in every remaining line.

=====================  ====  =================================================================  ===========
Level                  Runs  Lines per run                                                      Result
=====================  ====  =================================================================  ===========
``rqs_sorter``         11    apb 4, directed_a 46, directed_b 32, latency 10, random 5 each,    equal, 317
                             resets 26 each, sweep 137, workload 21                             lines
``rqs_bank``           4     directed_a 46, directed_b 32, random 5, workload 21                equal, 104
``rqs_sorter_900mhz``  11    as ``rqs_sorter``, but sweep 149                                   equal, 329
``rqs_bank_900mhz``    3     directed_a 46, directed_b 32, workload 21                          equal, 99
=====================  ====  =================================================================  ===========

All 87 comparisons (29 logs, three ways) were equal, and every run ended BENCH PASS. The 1.1 bench at 128
buckets (``make eco-bench``, with the regenerated patch) passes its 12 runs, and its logs, run as the harness
runs them, equal the sign-off's ``rqs_sorter_eco`` logs line for line (325 lines). Printing the generator's
state at the end of each of the 29 runs (scratch builds of both benches) gave the same value for the old and the
new bench: the new code draws the same numbers in the same order at 32 sets.

``make check-bench-fill-bad`` still fails the bad bank at both clocks with the same lines as in release 2.0.1::

    fails at 1.25 ns as expected: ERROR cycle 701: list of node 1b31d6d1e holds 7 rays above the threshold 6
    fails at 1.111 ns as expected: ERROR cycle 687: list of node 09909ba4d holds 7 rays above the threshold 6

Not run or weak
---------------

* The held-bank cases at 16 sets hold the banks with one list to spare (56 lists, 55 taken in by the east end).
  A larger east end would leave a bank with credit. The cases would then fail on their exact lists, not pass
  unnoticed.
* ``after_core_reset`` still prints the cycles of its wait as "after rst_n rose". In the released bench this
  line is 0 when ready rose before the wait, and the new note line gives the true distance. The 1.1 bench prints
  the true distance itself.
* No gate-level run, coverage or mutant draw was made at 16 sets, and no sign-off run was made.
