Release 3.1 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 7f15867 rebuilt every level of 1.x, of both
ECOs, of the 900 MHz grade and of the 64-bucket derivative (now from the 1.2 copy of the sources), ran the nine
whole sign-off runs one after the other and every own check, and wrote and read back the hand-off views of
every current release, in 116 minutes. Its excerpts are in ``runs/release_3_1``. Both derivative levels then
ran again under the release bars in that checkout at 29ef692, which holds the recorded figures:
``rqs_bank_64`` SIGNOFF PASS with 29 passed and ``rqs_sorter_64`` SIGNOFF PASS with 30 passed, ``record``
passing at both (``runs/release_3_1/rqs_*_64_release.txt``).

========================  ================================  ===========================================
Configuration             Verdict                           Figures of note
========================  ================================  ===========================================
``rqs_bank``              SIGNOFF PASS, 28 passed           as release 2.1's run
``rqs_sorter``            SIGNOFF PASS, 29 passed           as release 2.1's run
``rqs_sorter-eco``        SIGNOFF PASS, 30 passed           as release 2.1's run
``rqs_bank-eco2``         SIGNOFF PASS, 29 passed           as release 2.1's run, with the changed age
                                                            scan checks in its bench
``rqs_sorter-eco2``       SIGNOFF PASS, 30 passed           as release 2.1's run, with the changed age
                                                            scan checks in its bench
``rqs_bank_900mhz``       SIGNOFF PASS, 28 passed           as release 2.1's run, with the changed
                                                            checks
``rqs_sorter_900mhz``     SIGNOFF PASS, 29 passed           as release 2.1's run, with the changed
                                                            checks
``rqs_bank_64``           SIGNOFF PASS, 28 passed           3.1: setup +67.1 ps SS, hold +5.3 ps FF
``rqs_sorter_64``         SIGNOFF PASS, 29 passed           3.1: setup +93.9 ps SS, hold +7.8 ps FF
========================  ================================  ===========================================

Lines from the derivative's excerpts::

    PASS  slack        36 of 36 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 326 s
            note: survivor 92 (control): ../build/derivative_64/src/rtl/rqs_bank_issue.sv:96: u_issue.grant stuck at 1 as the condition of 'if (grant) begin', in the logic of u_issue.read_count_q
    PASS  ir           2 of 2 items passed, 358 s
    SIGNOFF PASS rqs_bank_64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
            note: survivor 11 (all): ../build/derivative_64/src/rtl/rqs_bank_ray_store.sv:54: u_bank1.u_ray_store.g_ray[0].u_ray.read_enable stuck at 1
            note: survivor 109 (control): ../build/derivative_64/src/rtl/rqs_apb.sv:126: '~reset' stuck at 1 in '~reset & idle', in the logic of u_apb.start
    SIGNOFF PASS rqs_sorter_64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The derivative, 3.0 (83a68d1's run) against 3.1, as the build record and the release notes give them: setup
+83.6 / +124.9 ps against +67.1 / +93.9 ps (partition / top), flat setup +77.4 against +66.2 ps, worst budget
share 661.3 against 566.4 ps of 750 ps, partition minimum period 1172.6 against 1183.8 ps flat and in the view,
cells synthesized 12,298 / 13,176 against 12,281 / 13,633, final 17,032 / 25,890 against 16,941 / 25,455,
partition utilization 53.7% against 53.8%.

Own checks of the derivative, each passing with its broken case failing in the same run: flat timing of both
levels in both modes at SS and FF with the per-instance budget report, the partition's minimum period in all
four placements against its view, the partition's views against its netlist (within 9 ps at SS and 7 ps at
FF) and the top's against flat timing, the hand-off read-back of ``build/handoff/3.1``, scan shift through all
nine chains, the four-state reset check with the 1.1 values, the SLVT share of each level and of the whole,
the floorplan checks of both levels, the bus table and ``make DERIVATIVE=64 changed-paths``. The age scan
checks' broken copies (``make check-bench-age-scan-bad``, four copies) each failed with their expected lines.

Byte for byte: the layouts and views of the seven other configurations were compared with 83a68d1's run (the
synthesis netlists, final DEF, netlists, constraints, layout extraction and databases, GDS, the partitions'
views on both extractions and the tops' copies, the SRAM views, 1.1's cones, sign-off's netlists and
extraction of every corner, and every hand-off view of 1.0, 1.1, 1.2 and 2.1): of 240 files, 177 are
identical, the 45 SPEF files that differ differ only in their date line, and the 18 GDS are identical once
their date records are masked. The bus tables of 1.0, 1.1, 1.2 and 2.1 differ only in the commit and dates
that they name. The derivative's synthesis netlists and final DEF of both levels are byte for byte those of
the development build, from which the routed picture of the 3.1 top (``runs/derivative_3_1_routed.png``) was
drawn.
