Release 2.1 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 83a68d1 rebuilt every level of 1.x, of both
ECOs, of the 900 MHz grade (now from the 1.2 copy of the sources) and of the 64-bucket derivative, ran the nine
whole sign-off runs one after the other and every own check, and wrote and read back the hand-off views of
every release, in 101 minutes. Its excerpts are in ``runs/release_2_1``. Both grade levels then ran again
under the release bars in that checkout at df2ebd7, which holds the recorded figures: ``rqs_bank_900mhz``
SIGNOFF PASS with 29 passed and ``rqs_sorter_900mhz`` SIGNOFF PASS with 30 passed, ``record`` passing at both
(``runs/release_2_1/rqs_*_900mhz_release.txt``).

========================  ================================  ===========================================
Configuration             Verdict                           Figures of note
========================  ================================  ===========================================
``rqs_bank``              SIGNOFF PASS, 28 passed           as release 1.2's run
``rqs_sorter``            SIGNOFF PASS, 29 passed           as release 1.2's run
``rqs_sorter-eco``        SIGNOFF PASS, 30 passed           as release 1.2's run
``rqs_bank-eco2``         SIGNOFF PASS, 29 passed           as release 1.2's run, with the new age scan
                                                            checks in its bench
``rqs_sorter-eco2``       SIGNOFF PASS, 30 passed           as release 1.2's run, with the new age scan
                                                            checks in its bench
``rqs_bank_900mhz``       SIGNOFF PASS, 28 passed           2.1: setup +64.1 ps SS, hold +8.5 ps FF
``rqs_sorter_900mhz``     SIGNOFF PASS, 29 passed           2.1: setup +51.3 ps SS, hold +8.6 ps FF
``rqs_bank_64``           SIGNOFF PASS, 28 passed           as release 1.2's run
``rqs_sorter_64``         SIGNOFF PASS, 29 passed           as release 1.2's run
========================  ================================  ===========================================

The grade, 2.0.1 (f44f1ec's run) against 2.1:

=========================================  =============================  =========================
Figure                                     2.0.1                          2.1
=========================================  =============================  =========================
partition setup at SS / hold at FF         +34.7 / +11.4 ps               +64.1 / +8.5 ps
top setup at SS / hold at FF               +65.6 / +7.9 ps                +51.3 / +8.6 ps
flat setup at SS; hold at SS and FF        +34.5; +31.0, +7.9 ps          +27.9; +33.0, +8.6 ps
worst budget share (of 666.6 ps)           587.0 ps (reset)               520.7 ps (request credit)
issue outputs' share (``u_bank3``)         495.6 ps                       501.9 ps
least minimum share                        +8.3 ps                        +15.2 ps
partition minimum period, flat and view    1076.5 / 1076.8 ps             1047.4 / 1047.4 ps
port-register skew, top / partition        12.6 / 5.3 ps                  16.7 / 6.2 ps
static drop, partition / top               0.35% / 1.14%                  0.35% / 1.14%
power at TT, partition / top               25.12 / 121.91 mW              24.93 / 121.28 mW
cells synthesized, partition / top         17,004 / 13,629                17,720 / 13,643
cells final, partition / top               21,930 / 24,757                22,820 / 24,964
SLVT, partition / top / whole              0.5% / 2.4% / 0.9%             0.5% / 0.8% / 0.6%
partition utilization                      54.6%                          55.3%
mutants killed, partition (control) / top  29 of 30 (19) / 29 of 30 (20)  the same
bench runs, partition / top                3 of 3 / 11 of 11              5 of 5 / 12 of 12
=========================================  =============================  =========================

Mutant survivors of the 2.1 draws: partition #13 (a ray SRAM's write clock inverted) and #92 (control, the
issue stage's count register loaded every cycle), top #10 (a ray SRAM's read enable stuck at 1), as in 1.2.
``make trace-survivors`` traced each at every sorter port on the 2.1 copy, and no port differed (design
review, F1).

The age scan cases at 1.111 ns, in the grade's sign-off bench (``age_scan`` in the partition's design file and
at the end of ``directed_b`` in the top's): every run ended with BENCH PASS.

Own checks of the grade, each passing with its broken case failing in the same run: flat timing of both levels
in both modes at SS and FF with the per-instance budget report, the partition's minimum period in all four
placements against its view, the partition's views against its netlist (within 6.1 ps at SS and 2.4 ps at
FF) and the top's against flat timing, the hand-off read-back, scan shift through all nine chains, the
four-state reset check with the 1.1 values, the SLVT share of each level and of the whole, the floorplan
checks of both levels and the bus table. ``make GRADE=900mhz changed-paths`` gave the four changed paths at
SS as the build record states.

Byte for byte: the layouts and views of the seven other configurations were compared with f44f1ec's run
(the synthesis netlists, final DEF, netlists, constraints, layout extraction and databases, GDS, the partitions'
views on both extractions and the tops' copies of them, the SRAM views, 1.1's cones, sign-off's netlists and
extraction of every corner, and every hand-off view of 1.0, 1.1, 1.2 and 3.0): of 240 files, 177 are identical,
the 45 SPEF files that differ differ only in their date line, and the 18 GDS are identical once their date
records are masked. The bus tables of 1.0, 1.1, 1.2 and 3.0, made again in this run, differ only in the commit
and dates that they name.

The routed picture of the 2.1 top (``runs/grade_2_1_routed.png``) was drawn from the development build, whose
final DEF of both grade levels is byte for byte the clean run's.
