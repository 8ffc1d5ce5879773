Sign-off of the 64-bucket derivative
====================================

``make signoff`` on a clean checkout of commit 849952c rebuilt every level of 1.x, of the grade and of the
derivative and ran the seven whole sign-off runs one after the other, with ``--record``, and every own check.
This record gives the derivative's part. The excerpts of every run are in ``runs/release_3_0``.

Verdicts
--------

================  ================================================================
Level             Verdict
================  ================================================================
rqs_bank_64       SIGNOFF PASS: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
rqs_sorter_64     SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
================  ================================================================

In the same checkout, at the release commit 95de089, both levels ran again with ``--release``: ``rqs_bank_64``
SIGNOFF PASS (28 passed, ``record`` among them) and ``rqs_sorter_64`` SIGNOFF PASS (30 passed).

``record`` is not applicable in a run that writes the figures (``--record``). ``goals`` has nothing to judge at the
partition, because the derivative's limits hold no outline yet.

Figures
-------

=========================================  ==================  ==================
Figure                                     rqs_bank_64         rqs_sorter_64
=========================================  ==================  ==================
outline                                    72.36 x 105.03 um   395.982 x 113.67 um
cells, synthesized (``size``)              12,298              13,176
cells, final                               17,032              25,890
utilization                                53.7%               83.2%
setup slack at SS                          +83.6 ps            +124.9 ps
hold slack                                 +5.8 ps             +10.1 ps
port-register skew                         5.7 ps              22.7 ps
static drop (64x64 power assumed)          0.27%               0.97%
power at TT, workload activity             20.90 mW            102.80 mW
mutants killed (control)                   30 of 30 (19/20)    29 of 30 (19/20)
coverage, lines and branches               100%, 100%          100%, 99.3%
bench runs                                 4 of 4              12 of 12
=========================================  ==================  ==================

The bench measured 4.000 requests a cycle on the sustained workload, 11 cycles from fill to fetch and 1 from
fetch to the first dispatch word, 2.41 requests a cycle on random traffic and 2.97 with age-outs. The
``+test=defaults`` run reads ``THRESHOLD`` 8 and ``AGE_LIMIT`` 16 after both resets and sends lists of 8 and
lists that age out within the limit of 16.

Own checks
----------

========================================  ===========================================================
Check                                     Result
========================================  ===========================================================
flat timing, both modes, SS and FF        setup +77.4 ps (SS), hold +37.0 ps (SS) and +10.1 ps (FF)
partition budgets, four placements        worst share 661.3 ps of 750 ps (issue outputs, ``u_bank3``);
                                          every minimum share at least +14.6 ps
partition minimum period                  1172.6 ps in all four placements, view 1172.6 ps
partition views against netlist           within 9 ps at SS, every port and the minimum period
scan shift                                8 chains of 2,847 to 2,853 flops and the top's of 101
four-state reset                          every control output known; 8, 16 and 0 read after both resets
SLVT share                                partition 3.2%, top 2.2%, whole 3.0% of 94,018 cells
floorplans                                outlines as stated, every pin clear of the macro obstructions
hand-off views                            every view read back; top's views against flat timing
========================================  ===========================================================

Each check failed on its broken case in the same run.

The 128-bucket levels in the same run
-------------------------------------

``rqs_bank`` (28 passed), ``rqs_sorter`` (29), ``rqs_sorter-eco`` (30), ``rqs_bank_900mhz`` (28) and
``rqs_sorter_900mhz`` (29) gave SIGNOFF PASS, and every own check of their tops passed. Against release 2.0.1's
run at 47fc976 we compared 143 files of those five configurations: final DEF, final and synthesized netlists,
final SDC, Liberty views of both extractions, SRAM views, sign-off's extraction of each corner and every hand-off
view. 108 are identical, and the 35 SPEF files differ only in their ``*DATE`` line. The five final GDS are
identical once the date records (BGNLIB, BGNSTR) are masked.

The bus table of release 3.0 names "849952c with local changes". The changes are the run's own: by then it had
rewritten ``runs/signoff.csv`` and the bus tables of 1.0, 1.1 and 2.0, and the generator's list of files that a run
rewrites did not hold the 2.0 table. The tables of 1.0, 1.1 and 2.0 differ from their committed copies only in
the commit and dates that they name.

Mutant survivors
----------------

Three mutants survived: #11 of the top (a ray SRAM's read enable stuck at 1), #92 of the partition (the issue
stage's count register loaded in every cycle) and #109 of the top (the APB side's start allowed during its
reset). Each was applied by hand and traced at every port in every edge of 13 runs, and no port differed. The
design review gives the argument for each.

Not run or partial
------------------

- ``drc`` reads the windows that sign-off draws (36 of the partition's and 96 of the top's), not the whole die.
- The SRAMs have typical-only views, so timing through them is an estimate, and the 64x64 macro's power is an
  assumption.
- The bench checks the eligible bucket's bound at 160 cycles at 16 sets, where the interface note gives 80.
