Final sign-off of both levels
=============================

``make signoff SIGNOFF_ARGS=--record`` at commit 632a869, from the layouts that the same command rebuilt,
ran the partition's whole sign-off, then the top's, then the project's own checks, one after the other. It
ended with exit 0 in about 20 minutes::

    SIGNOFF PASS rqs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqs_sorter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because the run wrote the figures of both levels to ``runs/signoff.csv`` after
the closure changes had moved them; the release runs compare against them. The excerpts are
``rqs_bank_signoff.txt`` and ``rqs_sorter_signoff.txt``.

================================  ==================  ==================
Figure                            ``rqs_bank``        ``rqs_sorter``
================================  ==================  ==================
Setup slack, SS                   +83.4 ps            +108.7 ps
Hold slack, FF                    +11.8 ps            +8.9 ps
Hold slack, SS                    +30.4 ps            +35.8 ps
Static IR drop (worse rail)       0.31%               1.01%
Utilization                       54.9%               84.3%
Synthesized cells                 17,250              13,625
DRC violations                    0                   0
Mutants, all and control          29/30, 19/20        29/30, 20/20
Line and branch coverage          100%, 100%          100%, 99.3%
================================  ==================  ==================

The project's own checks in the same run, each with its broken case failing as expected: SLVT share 0.8% of
115,222 cells over both levels (0.2% in the partition); floorplan and routing layers of both levels; scan
shift through all nine chains (3,333 to 3,338 flops in chains 0 to 7, 102 in chain 8); the four-state reset
check; hand-off views read back at both levels; flat timing of both levels in both modes at SS and FF (setup
+83.2 ps, hold +35.8 ps at SS and +8.9 ps at FF) with every partition port budget met in all four
placements; the bus table's own failure cases.

Not checked: sign-off's DRC read 111 of the top's 552 windows and 36 of the partition's 99, as it draws
them. The SRAMs' timing and power rest on typical-only views.

Release runs
------------

At commit 02d9bbb, whose design files are those of 632a869 and which adds the recorded figures,
``make bank-signoff top-signoff SIGNOFF_ARGS=--release`` ran both levels under the release bars, the
partition first. Both gave SIGNOFF PASS (29 and 30 checks passed), ``record`` passed against the figures
written by the run above, and every figure came out the same. The excerpts are ``rqs_bank_release.txt`` and
``rqs_sorter_release.txt``.
