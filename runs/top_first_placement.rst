First placement of the top
==========================

This is the first run of ``rqs_sorter`` on its full RTL (commit ``a2bcc01``) through synthesis, floorplan,
power grid, scan swap, global placement, scan stitch and detailed placement, at 1.25 ns with 5% OCV and
35 ps setup uncertainty at the slow (SS) and fast (FF) corners. The four partitions enter as black boxes:
a LEF abstract and one Liberty view a corner, written from the partition's placed database (the one of the
first placement of the bucket bank). It was run from an empty build folder of a clean export of that
commit with::

    make -f Makefile -f tools/rqs_sorter/rules.mk -o build/rqs_bank/placed.odb top

The chain took 1 min 23 s on 4 threads: 11 s for the three partition views and synthesis, 10 s for the
floorplan steps, 22 s for placement, 4 s for the report and the picture, and 36 s for the early sign-off
run. Timing is with ideal clocks and placement parasitics. The partition's views come from a database
without a clock tree, and the staging SRAMs have a typical view only, so every figure below that passes
through a partition or an SRAM is an estimate.

Results
-------

======================================  =================================================
Figure                                  Value
======================================  =================================================
Cells after synthesis                   11,023, of which 4,904 registers and 24 ICGx1
Own cell area after synthesis           2,120 um2 (partitions and SRAMs excluded)
Own cell area after placement           2,738 um2 (taps included)
Synthesis timing                        -62.1 ps plain report, met by 5 ps in the estimate
Die                                     458.298 x 113.67 um
Setup WNS at SS, placed                 +59.1 ps, TNS 0
Worst hold, placed (FF, before tree)    -9.8 ps (pclk), -3.1 ps (clk)
Cells after placement                   13,194 (taps and macros excluded)
SLVT share                              0.4%
Utilization (cells, taps, macros)       81.6% of the core
Top's own rows filled                   30% west end, 1% south channel, 45% east end
Global route trial                      no overflow, tightest spot 91%
Scan                                    chains 0 to 7: 92 or 93 west flops, the partitions,
                                        507 or 508 east flops; chain 8: 102 pclk flops
Early sign-off on the netlist           SIGNOFF PARTIAL (sdc, constrained, exceptions pass)
======================================  =================================================

No RTL path misses after placement. The plain synthesis report reads -62 ps from ``u_east.reset`` to
``dispatch_valid`` and on the ``fetch_ready`` decode into ``u_east``, because high-fanout nets are left
unbuffered for the layout; placement and repair close them. The worst placed paths are::

    u_reset.bank_reset[3]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R) 1123.5 1064.5   59.1 (MET)
    u_bank3/scan_en (rqs_bank)                             884.3  812.8   71.5 (MET)
    u_east.u_dispatch.g_entry[3].entry_value[49]$_DFF_P_/D 1150.9 1041.3  109.6 (MET)

The first two are the scan enable, which the flow times at 1.25 ns although it only switches in shift
mode. Each partition's view asks for ``scan_en`` 750 ps before the edge, which leaves the top 250 ps from
its port to every partition's pin. The first functional path is the dispatch queue's load from the
staging SRAMs.

Floorplan
---------

The plan's outline (west end 25 um, east end 55 um, the two SRAMs against ``u_bank3``, placement density
0.6) did not hold the east end. Four runs led to the outline above:

=========================  ==========================  ===========  ============  ============
Run                        Change                      WNS (ps)     TNS (ns)      GR overflow
=========================  ==========================  ===========  ============  ============
A, plan outline            (none)                      +14.1        0             5,805
B                          east end 62, south channel  -955.1       -616.1        395
                           soft-blocked
C                          stitch after global place,  -809.5       -111.9        9
                           east end 70, west end 20
D, kept                    14 um landing column,       +59.1        0             0
                           density 0.8
=========================  ==========================  ===========  ============  ============

Runs A to C were made on a draft of the top RTL a few commits before ``a2bcc01``, so their slack is only a
guide. In run A the landing logic, which takes the issue streams from ``u_bank3``'s east edge, found no
rows beside that edge, because the first SRAM covered it. It spilled into the south channel under
``u_bank3``, and global route reported::

    [WARNING GRT-1285] 430 nets must cross the edge of the area from (0.0, 0.0) to (392.2, 113.7) um,
    but at these settings the router counts 326 tracks across it

In run B a soft blockage kept the channel free, and the same logic drifted across the die into the empty
west end instead: 682 cells of ``u_east``, among them whole bits of the landing entries, which put the
staging write data 0.9 ns late. Moving the scan stitch after the final global placement and widening the
east end (run C) left 188 such cells. Turning timing-driven or routability-driven placement off changed
nothing, so the cause is the density spreading itself. An inclusive region around the east end did not
serve: the placer kept every other cell out of it, including the east ports' buffers, and repair then
inserted 31,461 buffers.

In run D a 14 um column of rows stands between ``u_bank3`` and the first SRAM, so the landing queues sit
against the edge that feeds them, and the density target is 0.8. Every ``u_east`` cell then stays in the
east end. The issue streams no longer cross the SRAMs; the staging write data does instead. The south
channel keeps its soft blockage and holds only taps and tie cells after placement.

Not run or not checked
----------------------

- Clock tree, routing, IR drop and the full sign-off were not run. The global route above was a trial on a
  copy of the placed database and is not a saved stage.
- The partition views carry the unbuffered clock net of a database without a tree. Their clock pin asks
  for a pulse width of 1.66 ns, more than half the period, which the full run's pulse-width check will
  fail until the views come from a partition with a tree.
- The flow's scan enable and reset bypass are timed in a mode of their own (``scan_en`` and
  ``scan_mode`` free). Shift mode itself was only checked by the early run's constraint checks.
- The top's floorplan and scan targets (pin sides, macro orientation, chains, routing layers) have no
  check script yet. The chain counts above are the stitch script's own report.
