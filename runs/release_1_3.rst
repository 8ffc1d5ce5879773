Releases 1.3, 2.2 and 3.2: the power-up configuration
=====================================================

After power-up the APB side runs from its power-up state until ``presetn`` has
passed its ``pclk`` synchronizer, two or three ``pclk`` edges. In that time it
could start a configuration transfer of registers that nobody reset or wrote.
The core, out of reset after its 4-cycle minimum, took the transfer and opened
the request ports with it while ``presetn`` was still low. The repair
synchronizes ``presetn`` into ``clk`` as well (``u_reset.u_apb_core_sync``) and
lets the core capture nothing while it sees it low, so such a transfer is
acknowledged and dropped, and the reset values follow once the APB reset ends
(interface note, Resets; plan, APB and configuration; design review, T8).
Releases 1.2, 2.1 and 3.1 share the files, so all three are built again.

The checkout's sources were release 1.0's with the 1.1 and 1.2 changes as
patches. Those patches are now applied to ``rtl/``, ``tb/``, the reset check and
the design files, and release 1.3 lays out both 800 MHz levels from them, so
the design is laid out once and no ECO is made. The grade copies the sources
without a patch, the derivative applies only its own.

The bench
---------

The testbench gained a power-up start (``+start=power_up``): both resets at
their minimum lengths from time 0, from the random state that the simulator
gives every flop, with ``pclk`` running or started 1 to 40 cycles after ``rst_n``
rises (``+pclk=late``). Port 0 then sends 16 requests for one new node, which
must leave as two lists of 8 rays at the reset values. The check that
``reqN_ready`` stays low while the APB reset that was asserted when ``rst_n``
rose is still asserted is back, in every run. The sign-off bench takes at most
12 runs, so ten of the twelve design-file runs of each top begin with the
power-up start, each from its own seed, and ``make bench`` runs 32 more starts.
The four-state reset check gained the power-up case with the 16 requests.

On a copy with the three unrepaired files (``rqs_west``, ``rqs_reset`` and
``rqs_sorter`` of 88d6666):

=======================================  =========================  ================
Run                                      Failed                     With wrong lists
=======================================  =========================  ================
300 starts, ``pclk`` running, 1.25 ns    52                         15
300 starts, ``pclk`` late, 1.25 ns       74                         37
200 starts, ``pclk`` running, 1.111 ns   31                         6
200 starts, ``pclk`` late, 1.111 ns      53                         28
design-file runs, both periods           2 of 10 (seeds 5 and 6)    0
``make bench`` starts                    11 of 32                   some
=======================================  =========================  ================

::

    ERROR cycle 21: power-up: reqN_ready rose while the APB reset was still asserted
    list of node 0068e3a22 holds 16 rays above the threshold 8
    RESET FAIL req0_ready is 0000000x after 16 core cycles

The last line is the four-state case on a synthesized netlist of the unrepaired
top; the RTL passes it there, because RTL simulation takes a known branch on an
unknown condition. On the repaired sources every one of the 1,000 starts, the
12 runs of each top's design file and all four cases of the reset check pass.
A single start catches the fault about one time in four with ``pclk`` late and
one in six with it running, so the ten starts of the sign-off bench would miss
a fault of this kind about once in 13; ``make bench`` adds 32, which CI does not
run.

The first sign-off of the 1.3 top, before the bench change, left the repair's
own mutant alive (``u_reset.u_apb_core_sync.second_stage stuck at 1``, which
undoes the repair). With the power-up starts the 1.3 draw kills it.

The 800 MHz top's output budget
-------------------------------

The 1.3 partition closed at its first layout. The 1.3 top, laid out with 1.2's
scripts and settings, met setup by 105 ps and passed its whole sign-off, but
the flat check failed the partition's output budget::

    FAIL budget u_bank3 issue out max: share 792.6 ps against a budget of 750.0 ps in func at the slow
    corner, 758.4 ps of the path at the top level

The path from ``issue_out_slots[459]`` to a landing register of lane 3 had 230 ps
of slack and ran through nine BUFx2 in series that timing-driven global placement
had put on the net, and the landing registers of lanes 2 and 3 had been
legalized at the east end's south edge, 85 um below u_bank3's issue pins. The
1.0 top, laid out again at 8daa8e1, holds every landing register within 3 um of
the pins' row, with a worst top-level delay of 578 ps on these outputs. The
placement follows small changes of the netlist, and the top's clock check does
not see the partition's budget, so neither placement nor repair keeps it. The
derivative's first layout failed the same way (761.4 ps, 728.1 ps at the top).

Shares on the layout's own extraction (``make check-flat-timing FLAT_FROM=final``):

=====================================================  ===================  ===================
Attempt                                                1.3 worst share      3.2 worst share
=====================================================  ===================  ===================
1.2's placement (move-back after global placement)     764 ps (fail)        761.4 ps (fail)
the grade's east end region, no timing-driven placing  726.7 ps             937.4 ps (fail)
move-back without timing-driven placing                not run              741.4 ps, and a
                                                                            scan output minimum
                                                                            share of -0.6 ps
repair held to the output budgets                      582.8 ps             732.2 ps
=====================================================  ===================  ===================

With the region the derivative's landing nets got chains of up to 19 slew
buffers within 15 um, and the move-back without timing-driven placing broke a
hold budget, so neither placement serves both tops. The repair now gives every
partition output that only top cells load a maximum delay from its launch that
ends where its 60% budget ends (``flow/rqs_sorter/partition_timing.tcl``, called
from ``cts.tcl`` and ``eco.tcl``). The share is read through the partition's
view, 43 ps above the flat reading, so the limit holds with a margin. The
grade's top keeps its repair without the limits: its region placement left its
worst share at 548 ps of 667 ps, and with the limits its own worst setup slack
fell from +25.9 to +16.6 ps and the flat one on its extraction was +6.0 ps.

Results
-------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of 6b8a286 (122
minutes) gave SIGNOFF PASS at all six configurations under the release bars,
and every own check passed. Its sign-off figures, flat timing lines and final
DEF were those of the development build at every level:

==========================================  ================  ================  ================
Figure                                      1.3               2.2               3.2
==========================================  ================  ================  ================
sign-off, partition / top                   PASS / PASS       PASS / PASS       PASS / PASS
setup at SS, partition / top                +100.8 / +110.6   +64.1 / +36.6     +67.1 / +103.8
hold at FF, partition / top                 +6.5 / +8.1       +8.5 / +9.0       +5.3 / +10.6
flat setup at SS                            +100.3            +21.2             +66.2
flat hold at SS / FF                        +22.4 / +8.1      +34.1 / +9.0      +33.3 / +10.6
worst output share (budget)                 574.0 (750)       547.5 (666.6)     718.6 (750)
worst issue output share                    574.0             491.8             718.6
least minimum share                         +15.4             +14.2             +6.7
partition minimum period                    1149.7            1047.4            1183.8
==========================================  ================  ================  ================

Slacks, shares and periods in ps. The 2.2 top is the same layout as the grade
had before the repair limits were added, since it repairs without them; its
final DEF was the same byte for byte after the change. The paths that 1.2
changed, in the 1.3 partition at SS on sign-off's extraction (``make
changed-paths``): compare loop +146.3 ps, scan set counter +168.1 ps, scan
mark +137.1 ps, fresh flag +237.2 ps.

``make trace-survivors`` (16.9 minutes) and ``make DERIVATIVE=64
trace-survivors`` (10.0 minutes) ended TRACE FAIL on these sources: in six of
the ten power-up runs the builds with a mutant in one bank, which start from
another random state than the reference, differed at a port before the core
reset had acted::

    FAIL ray_write_clock_bank0: a port differs in test-directed_a_start-power_up_verilator_rand_reset_2_verilator_seed_2_period_ns-1.111 at 556 ps (dispatch_last dispatch_data)

No port differed in the builds with the mutant in all four banks, in the runs
from a fixed start or for the APB mutant. The comparison does not follow random
starts, and this stays a listed miss. The power-up fault's chance of escaping
ten starts is about one in 13 (see The bench).
