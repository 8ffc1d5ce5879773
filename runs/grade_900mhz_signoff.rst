900 MHz grade: full pass and sign-off
=====================================

One ``make signoff`` on a clean checkout of commit ``d9e7cd3`` built every level from its sources and
ran the five whole sign-off runs one after the other: the 1.x partition, the 1.0 top, the 1.1 top, then the
grade's partition and the grade's top, each followed by the project's own checks of that top. It took
60 minutes on this machine. The 1.x DEF, netlists, extractions and views came out byte for byte as in the 1.1
release run, the GDS but for the dates written in it, and the 1.x bus tables differ only in the commit and
dates that they name.

.. image:: grade_900mhz_routed.png

The picture is the grade's routed top, clock wires only.

Verdicts
--------

=======================  ======================  =================================================
Run                      Verdict                 Failed or open
=======================  ======================  =================================================
``rqs_bank``             SIGNOFF PASS, 29        none
``rqs_sorter``           SIGNOFF PASS, 30        none
``rqs_sorter-eco``       SIGNOFF PASS, 31        none
``rqs_bank_900mhz``      SIGNOFF PASS, 29        none
``rqs_sorter_900mhz``    SIGNOFF OPEN, 26        ``bench`` (one run), ``coverage``, ``mutants``,
                                                 ``gatesim`` (two items), all in ``signoff/pending``
=======================  ======================  =================================================

The grade's top fails nothing but the checks that stop on one bench run, ``random`` with seed 3 and threshold
changes, whose model allows a list the threshold in force when its rays were taken while the interface
counts it when a ray enters its bucket (design review, B1). Sign-off's lines::

    OPEN  bench        14 of 15 items passed
            fail run/test=random,seed=3,threshold=8,changes=1,period_ns=1.111: BENCH FAIL: 1 errors, after:
            ERROR cycle 3410: list of node 030f7b8b3 holds 4 rays above the threshold 2
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      20 of 22 items passed

Figures
-------

==================================  ============================  ============================
Figure                              Trial (routed, 1.x scripts)   Sign-off (d9e7cd3)
==================================  ============================  ============================
Partition setup at SS / hold at FF  +34.7 / +11.4 ps              +34.7 / +11.4 ps
Top setup at SS                     -25.7 ps (one endpoint)       +65.6 ps
Top hold at FF                      +10.4 ps                      +7.9 ps
Flat setup at SS, hold at FF        -50.7 ps, not judged          +34.5 ps, +7.9 ps
Partition minimum period            1084.5 ps (view on the        1076.5 ps flat in each
                                    layout's extraction)          placement, view 1076.8 ps
Issue outputs' outside share        not judged                    495.6 of 666.6 ps
Static IR drop, partition / top     not run                       0.35% / 1.14%
SLVT, partition / top / whole       0.5% / not counted            0.5% / 2.4% / 0.9%
Bench throughput, latencies         not run                       4.000, 11 cycles, 1 cycle
==================================  ============================  ============================

Worst paths
-----------

====================================  ==========  ===========================================================
Check                                 Slack       Path
====================================  ==========  ===========================================================
Partition setup, SS                   +34.7 ps    ``u_scan.scan_set_q[0]`` to ``u_node_queue.used_q[4]``,
                                                  the eviction arbiter's age-out scan
Partition hold, FF                    +11.4 ps    ``issue_in_slots[34]`` to its station register
Top setup, SS                         +65.6 ps    ``req3_data[17]`` to ``u_west.g_port[3].u_port.head[49]``
Top hold, FF                          +7.9 ps     ``u_east.g_descriptor[23].entry_node[22]`` to a scan input
                                                  in the descriptor queue
Flat setup, SS                        +34.5 ps    the partition's scan path above, in ``u_bank2``
Flat hold, FF                         +7.9 ps     the top's hold path above
====================================  ==========  ===========================================================

The partition's worst path is the one that its view hands the top as minimum period; the grade leaves the
top 34 ps there. The top's worst setup path is one of the request ports that the grade's review expected to
be short; it met with +65.6 ps.

Own checks of the grade's top
-----------------------------

All passed in that run, and each was also seen failing on its broken case: floorplan and routing layers,
SLVT share of the top alone and of both levels, scan shift through all nine chains, the four-state reset
check, flat timing of both levels in both modes at SS and FF with the per-instance budget report and each
partition's minimum period against its view, the hand-off read-back of both levels, the top's views against
flat timing and the partition's views against its netlist.

Not checked
-----------

The grade's top has no mutant score and no coverage figure, since both stop on the failing bench run; the
RTL is the 1.x RTL, whose runs at 1.25 ns pass both. DRC reads the windows that sign-off draws. Figures
through the SRAMs rest on typical-only views.
