Partition port budgets in flat timing
=====================================

The flat timing script now reports, for each of ``u_bank0`` to ``u_bank3``, each port group, corner and
mode, the share of the worst boundary path that lies outside the partition, against the budget that the
partition's SDC gives the port (750 ps for input and output delay, 0 for the minimum delays, all from the
partition's mean clock arrival). Runs were made with ``make check-flat-timing FLAT_FROM=final`` on the
layouts' own final netlists and extraction.

First findings
--------------

On the top routed before the east end was redone (commit 1c0ca66), the issue stream failed its setup
budgets by up to 220 ps::

    FAIL budget u_bank1 issue in max: share 970.1 ps against a budget of 750.0 ps in func at the slow corner

By hand on that path, u_bank0's data left its output pin 221 to 236 ps after u_bank0's mean clock arrival,
well inside its own check, and 745.7 ps went to 21 repeaters of the top's between the two partition pins.
On the new east end's layout these nets join the pins directly, and every setup budget passes.

That layout failed the minimum output budgets of ``u_bank3`` instead::

    FAIL budget u_bank3 issue out min: share -34.1 ps against a budget of 0.0 ps in func at the slow corner
    FAIL budget u_bank3 scan out min: share -16.6 ps against a budget of 0.0 ps in func at the slow corner

The receivers, the east end's landing registers, sit behind clock gates and were clocked up to 34 ps after
``u_bank3``'s mean at SS (18 ps at FF). Flat hold on those paths was +90 ps, all of it from the partition's
own internal delay, which the budget does not let the top count on.

Attempts
--------

================================================  ==============================================================
Attempt                                           Result
================================================  ==============================================================
Partition outputs held 50 ps past the mean        Budgets passed, but the partition took 3,233 hold buffers
(minimum output delay -50 ps)                     and the top's routed repair saw 1,712 pins over their slew
                                                  limit at the partitions' inputs; not kept
Spine trimmed to the landing registers' mean      The skew stayed as it was (share -34.1 ps at SS)
rather than the east end's mean
Three BUFx2 on each net from ``u_bank3``'s        Passes: issue out min +65.1 ps (SS), +23.9 ps (FF); scan out
issue and scan outputs, placed at the loads       min +51.1 ps, +18.9 ps; issue out max 709.7 of 750 ps
================================================  ==============================================================

The last is kept (``flow/rqs_sorter/cts.tcl``, 684 nets, 2,052 buffers). It leaves 40 ps of setup budget on
the issue outputs of ``u_bank3``.

Clock insertion after the fix, at SS: the top's registers 326.8 ps on average (281.4 to 385.3 ps), the
partitions 314.6, 331.5, 345.2 and 334.9 ps, so the partitions' skew against the top's registers is -12.3,
+4.6, +18.4 and +8.1 ps. The final run's figures are in the Waitsburg-RQS release notes (Release 1.1,
the figures of releases 1.0 and 1.1).
