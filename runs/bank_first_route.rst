First route of the bucket bank
==============================

This is the first pass of ``rqs_bank`` from its placed database to GDS, hand-off views and a whole
sign-off, on the bank RTL of commit ``e72eae1``. The flow now runs the clock tree, global route, detailed
route with filler cells, a hold ECO on the routed database and the final extraction and GDS merge, each
stage saved and restartable. It was run with::

    make place cts grt route eco final handoff report equiv check-floorplan check-slvt build/rqs_bank/routed.png
    signoff run signoff/rqs_bank.toml --record --out build/signoff/rqs_bank

From the placed database to GDS takes about 1.5 minutes on 8 threads (26 s of it in detailed route), and
a whole sign-off about 9 minutes. SRAM figures rest on the kit's typical-only views and on the SRAM power
that the specification assumes, so they are estimates.

.. image:: bank_routed.png

The picture (``make build/rqs_bank/routed.png``, copied here) shows the routed bank with its clock wires.
The tag column stands at the west edge, the two ray columns in the east half.

Clock tree
----------

The tree is built from the ``clk`` pin at the middle of the south edge with BUFx12f only, its skew held to
30 ps, and clock wires estimated on M5. The 16 SRAM clock pins are taken off ``clk`` before the tree is
built. Hung directly on the nearest leaf net, an SRAM pin (25 fF) raised that leaf's slew to 161 ps and
arrived at 273 ps, against 197 to 217 ps for the registers. Each SRAM clock pin now gets a BUFx6f of its
own, fed from the net above the nearest ungated leaf buffer, so it is clocked one stage after that net as
the registers are.

=====================================  ========================  ========================
Figure (SS, placement estimate)        SRAM pin on a leaf net    SRAM pin on its own buffer
=====================================  ========================  ========================
Latency at a tag SRAM's ``rclk``       272.8 ps                  229.4 ps
Slew at that pin                       161 ps                    44 to 58 ps
=====================================  ========================  ========================

The tree has 203 clock buffers with 162 leaves and 4 to 5 levels. Sign-off measured these on the final
layout:

==================================  ===============================
Figure                              Value
==================================  ===============================
Mean register latency               182 ps SS, 132 ps TT, 105 ps FF
Skew at the registers               22.7 ps
Port registers from the mean        11.6 ps at most
Clock-pin slew at TT                34.2 ps (limit 60)
==================================  ===============================

Port budgets follow the tree: the tree step skips the flow's own repair, and its hook reads
``constraints/rqs_bank.sdc`` again once ``clock_tree_built`` is set, then repairs and legalizes. The
global-route and final-report steps read it again too, because the SDC that the flow writes between steps
has lost the reference pins.

Overflow at the tag column
--------------------------

The trial route of the first placement overflowed on M6 at the tag column. The congestion report put all
but four of the 103 overflowing tracks in a horizontal band over the column, x 15 to 25 um and y 15 to
55 um. The only horizontal layer above a tag SRAM is M6, so every net that crosses the column must use
it, and the west streams already take about half of its tracks there. Counting the route guides that cross
the lower half of the column on M6 showed what else used them::

    328 nets cross: 150 internal nets, 47 buffer nets, 131 port streams

The 16 um channel west of the column, kept so that its rows get taps, held 457 entry queue and 401 bucket
instances and 205 hold buffers, which talk to the compare logic east of the column. We put the column
flush with the west edge (``tag_x`` in ``flow/rqs_bank/plan.tcl``), which the floorplan rules allow, since
short rows beside a macro are then avoided altogether. The pin plan was not changed.

============================================  ====================  ==================
Figure (global route, same tree settings)     Channel west of it    Column flush west
============================================  ====================  ==================
Overflow of the first route (M6)              103 (99)              19 (18)
Overflow after repair                         56                    1
Die above capacity                            0.6%                  0.2%
Nets over the column's lower half on M6       328                   148, all streams
============================================  ====================  ==================

With the later pin and grid changes the first route of the final layout has one track of overflow, and
detailed routing ends with no violation.

Pin access
----------

The first detailed route stopped with DRT-0073: nine west pins on M6 had no access point. Each was the
last slot below a strap pair, and the pin plan had taken the grid's offset as the strap's edge where
pdngen takes it as the first strap's centre, so those pins lay 9 nm from a VSS strap or overlapped it. The
plan now measures from the centre and keeps each pin's centre 0.1 um from a strap, which leaves the wide
metal spacing of 72 nm to the pin's edge.

Hold and the ECO
----------------

The first whole layout met setup and hold in the flow's estimates, but sign-off found one miss::

    fail hold/func/FF: -0.001777 ns (at least 0), issue_in_slots[122] to u_stations.issue_out_slots[122]$_DFF_P_/D

The port delays have a minimum of 0, so every input needs its own hold delay, and the flow's repair works
on global-route parasitics. An ECO stage (``flow/rqs_bank/eco.tcl``) now extracts the routed database,
repairs hold with 5 ps in hand at both corners, legalizes, removes the wires of every net on a new, moved or
resized cell and routes them again. On the final layout it found 13 ends under the margin, inserted 446
buffers, rerouted 2,143 nets and ended with no violation. In all, the tree step inserts 767 hold buffers,
global route 1,004 and the ECO 446. Electrical checks also failed on the eight ``scan_out`` ports, which
the last flop of each chain drove directly; the scan stitch now puts a buffer at each of them.

Power grid
----------

The first whole sign-off failed the static drop at the tag SRAMs. The feed points are where the top's M7
straps (10.8 um pitch) cross the partition's M6 straps, for the copy at ``u_bank0``.

====================================================  ========  ========  ================
Grid, SRAM power                                      VDD       VSS       Worst cell
====================================================  ========  ========  ================
Core straps only (M5 0.12 um every 5.4 um)            2.08%     2.04%     3.7 mV
Own M5 straps over each macro (0.12 um every 1.08)    0.88%     0.92%     4.9 mV
Macro straps 0.216 um, core M5 pairs every 2.7 um     0.69%     0.81%     1.9 mV
Same, trial feed from M7 straps every 5.4 um          0.61%     < 0.5%
Same, SRAMs at the specification's power              0.31%     < 0.5%    pass
====================================================  ========  ========  ================

The first three rows are successive grids, each run through the flow and ``--only power,ir``. The
remaining drop sat in the SRAMs, whose current enters at their M4 pins. Their Liberty views give each SRAM
4.3 mW of clock-pin energy at 800 MHz, which sign-off counts in addition to the 1.2 and 2.5 mW that the
specification assumes, so the SRAMs drew 50.4 mW of the bank's 56.7 mW. Sign-off now reads the kit's views
without that placeholder energy (``scripts/macro_power_view.py``, timing tables unchanged), and the SRAMs
draw the specified power. The fourth row was a trial with a scratch configuration and was not kept.

Sign-off
--------

Excerpts of the final whole run (run 4)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 99 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    FAIL  gatesim      0 of 2 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3: %Error: rqs_west.sv:142: Assertion failed in
            rqs_tb.dut.u_west.g_bank[1].credit_within_start
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught

=================================  ======================  =====================
Figure                             First layout (run 2)    Final layout (run 4)
=================================  ======================  =====================
Setup slack, SS                    +46.1 ps                +86.1 ps
Hold slack, FF                     +9.1 ps                 +8.0 ps
Static drop, worst rail            2.08%                   0.31%
Power of the workload              56.8 mW                 22.2 mW
Utilization                        54.8%                   54.8%
Placed cells                       22,650                  22,814
SLVT share                         1.2%                    2.1%
DRC, LVS, routing                  pass                    pass
=================================  ======================  =====================

Run 4 ended in SIGNOFF FAIL with 25 checks passed and gatesim and mutants failed. Both belong on the
project's one list of open items, which is ``tb/pending``. Run 1 built the bench without the staging SRAM model and was superseded by run 2. The gate-level failure
happens at the first clock edge from every random start: the west end's assertion is guarded by the
synchronized reset, which itself starts at random, so it judges credits before the reset has acted. The
all-ones start passes. The bench and the mutants belong to the testbench.

Hand-off views
--------------

``make handoff`` writes into ``build/rqs_bank/views``: the LEF abstract, one Liberty view a corner (slow,
typical, fast), each written in a session with only that corner loaded and from the SDC without its
driving cells, the final netlist, the SPEF of the final extraction and the GDS.

Not run or not checked
----------------------

- DRC ran on 36 of the 99 windows of 10 um, as sign-off draws them. ASAP7 has no antenna rules, so antenna
  repair did nothing.
- The SDC sets no clock slew limit, so no own clock-slew check was written; sign-off's limit of 60 ps at TT
  holds.
- The feed points are those of ``u_bank0``. The other copies see the top's M7 straps shifted along x and
  were not analysed.
- Flat timing with the top was not run. The views were not read back into a timing session of their own.
