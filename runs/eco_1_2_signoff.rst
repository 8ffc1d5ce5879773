Release 1.2 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of f44f1ec rebuilt every level of 1.x, of both
ECOs, of the 900 MHz grade and of the 64-bucket derivative, ran the nine whole sign-off runs one after the
other and every own check, and wrote and read back the hand-off views of every release. Its excerpts are in
``runs/release_1_2``. Both 1.2 levels then ran again under the release bars in that checkout at 3a4b57f, which
holds the recorded figures: ``rqs_bank-eco2`` SIGNOFF PASS with 30 passed and ``rqs_sorter-eco2`` SIGNOFF PASS
with 31 passed, ``record`` passing at both.

========================  ================================  ===========================================
Configuration             Verdict                           Figures of note
========================  ================================  ===========================================
``rqs_bank``              SIGNOFF PASS, 28 passed           as release 3.0's run
``rqs_sorter``            SIGNOFF PASS, 29 passed           as release 3.0's run
``rqs_sorter-eco``        SIGNOFF PASS, 30 passed           as release 3.0's run
``rqs_bank-eco2``         SIGNOFF PASS, 29 passed           setup +70.4 ps SS, hold +11.8 ps FF; 10 cells
                                                            added, 0 moved, removed or resized, 26 nets
                                                            routed again
``rqs_sorter-eco2``       SIGNOFF PASS, 30 passed           setup +107.6 ps SS, hold +8.9 ps FF; frozen
                                                            17 of 17, nothing added or routed again
``rqs_bank_900mhz``       SIGNOFF PASS, 28 passed           as release 3.0's run
``rqs_sorter_900mhz``     SIGNOFF PASS, 29 passed           as release 3.0's run
``rqs_bank_64``           SIGNOFF PASS, 28 passed           as release 3.0's run, and the outline goal
``rqs_sorter_64``         SIGNOFF PASS, 29 passed           as release 3.0's run, and the outline goal
========================  ================================  ===========================================

The 1.2 partition against ``rqs_bank`` in the same run:

=============================================  ===============  ===============
Figure                                          ``rqs_bank``     ``rqs_bank-eco2``
=============================================  ===============  ===============
setup slack at SS                               +83.4 ps         +70.4 ps
hold slack at FF                                +11.8 ps         +11.8 ps
minimum period, flat in all four placements     1166.8 ps       1179.9 ps
port-register skew                              5.0 ps           5.0 ps
static drop                                     0.31%            0.31%
power at TT (workload activity)                 22.39 mW         22.37 mW
placed cells                                    22,503           22,513
mutants killed (control)                        29 of 30 (19)    29 of 30 (19)
bench runs                                      4 of 4           5 of 5
=============================================  ===============  ===============

The 1.2 top: flat timing of both levels +70.1 ps setup at SS, +35.8 ps hold at SS and +8.9 ps at FF in both
modes; one set of 60% budgets in all four placements, worst share 653.5 ps of 750 ps (``u_bank3``'s issue
outputs) and every minimum share at least +16.3 ps, as in 1.1; the partition's minimum period 1179.9 ps in
every placement and in its view; static drop 1.01%; power 108.81 mW (1.1: 108.89 mW); SLVT 0.8% of 115,279
cells; scan shift through all nine chains; the four-state reset check with the 1.1 values. The partition's
setup loss is the scan's mark path, whose driver now also feeds the new gates (runs/eco_1_2.rst).

Mutant survivors: partition #13 (a ray SRAM's write clock inverted) and #92 (control, the issue stage's count
register loaded every cycle), top #10 (a ray SRAM's read enable stuck at 1), the same as the 1.x draws, whose
arguments the design review gives. The hand traces were not repeated on the 1.2 copy.

Byte for byte: the layouts of the seven earlier configurations (synthesis netlists, final DEF, netlists,
constraints and layout extraction, databases, GDS with their date records masked, the partitions' views and
the tops' copies of them, the SRAM views) were compared with the same files built from 849952c in this
session: of 105 files, 95 are identical and the 10 GDS are identical once their date records are masked (runs/release_1_2 holds the sign-off excerpts).
