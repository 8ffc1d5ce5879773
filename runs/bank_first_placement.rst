First placement of the bucket bank
==================================

This is the first run of ``rqs_bank`` on its full RTL (bank RTL at commit ``efc1847``) through synthesis,
floorplan, power grid, scan swap, global placement, scan stitch and detailed placement, at 1.25 ns with
5% OCV, 35 ps setup uncertainty and the slow (SS) and fast (FF) corners. It was run with::

    make place views report early equiv check-floorplan check-floorplan-bad build/rqs_bank/placed.png

From an empty build folder the whole chain took 1 min 57 s on 8 threads, of which synthesis took 5 s, the
floorplan steps 10 s and placement 15 s. The rest went to the DEF of each stage, the reports, the early
sign-off run (65 s), the equivalence proof (31 s) and the floorplan check. A second run from scratch gave
the same figures.
Timing below is with ideal clocks and placement parasitics, and the SRAM arcs rest on the kit's
typical-only view with a 10% derate, so every figure that involves a macro is an estimate.

Synthesis
---------

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Cells                                   17,309
Registers                               5,141 (all DFFHQN, no DFFHQx4)
Clock gates                             30 (instantiated ICGx1)
Macros                                  4 fakeregfile_32x46, 4 fakeregfile_128x64
Area                                    4,089.1 um2, of which 1,430.4 um2 macros
Timing estimate                         clock met with 3 ps to spare (FLOW-040)
======================================  ==========================================

The plain timing report of synthesis reads -162.8 ps, because 46 nets that drive 16 or more register
pins are left unbuffered for the layout. The estimate with buffers meets the clock.

``BUCKETS_PER_BANK`` is already 128, the largest setting the plan allows, so the count of 24,000 cells a
partition can't be reached by the parameter. We keep 128. The bank comes to 20,266 cells after placement
and about 21,100 behind a trial clock tree.

Placement
---------

==============================  ===============  =================================
Figure                          Value            Note
==============================  ===============  =================================
Setup WNS at SS                 +97.1 ps         no endpoint misses, TNS 0
Hold, worst corner (FF)         -10.8 ps         before the tree, 80 ps TNS
Utilization                     52.7%            cells, taps and macros over core
Core                            88.02 x 105.03   9,244.7 um2
Cells after placement           20,266           taps and macros excluded
SLVT share                      3.0%             limit 32%
Global placement overflow       0.099
Scan                            8 chains         5,141 flops, 642 to 643 a chain
==============================  ===============  =================================

No path misses, so there is nothing to hand back to the RTL. The worst path (97 ps of slack) runs from
``u_compare.compare_set_q[2]`` through a high-fanout decode into an adder of full-adder cells and ends at
``u_node_queue.entries_q[4]``. The next ones end on the age counters of ``u_buckets``. The early sign-off
run on ``build/rqs_bank/placed.def`` ended in SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passing. The floorplan check passed and rejected its broken copy. The placed netlist,
scan flops included, was proved equal to the RTL with ``scan_en`` held at 0. A sign-off run of only
placement, grid and macros, from a scratch copy of the configuration whose DEF was the placed one, passed
all three (legal placement and taps, every supply pin on a fed net, macro LEF, Liberty and model pins in
agreement).

Outline
-------

The first outline was kept. Sizing for 54% on the final layout has to allow for the clock tree and the hold
buffers, so we took a trial clock tree on a copy of the placed database:

===============================  ==============  ==============
Figure                           Placed          Trial tree
===============================  ==============  ==============
Utilization                      52.7%           53.6%
Setup WNS at SS                  +97.1 ps        +41.5 ps
Worst hold                       -10.8 ps        +3.3 ps
Hold buffers                                     498
Clock buffers                                    278
===============================  ==============  ==============

The trial lands within half a point of 54%, so the outline stays at 1630 sites by 389 rows.

The first trial tree used the flow's own repair, which times port delays against the ideal clock edge
because the written SDC has lost the reference pin. It found 6,032 hold violations and inserted 4,544
hold buffers, which would have put utilization at 58.1%. The constraints are now read again after the
tree (``flow/rqs_bank/cts.tcl``), which brought the hold buffers down to 498.

A trial global route on the same copy left an overflow of 90, 76 of it on M6, with 0.8% of the die above
capacity. The tightest spots are at the south-west corner of the tag column, where the west streams
climb to M6 to cross it. This is small enough for the router, but it is the first place to look if
detailed routing leaves violations.

Scan stitch
-----------

The first stitch ordered each chain's band by x alone. A band is about 13 um tall, so each hop also ran up
to 13 um up or down. We changed the stitch to thread each band as a serpentine of an odd number of strips
about 2.7 um tall (5 or 7), so that the chain still ends on the east edge:

=============================================  ===============  ===============
Figure                                         Band by x        Serpentine
=============================================  ===============  ===============
HPWL of nets that load an SI pin               37,515 um        25,447 um
HPWL after detailed placement                  188,550 um       176,474 um
Setup WNS at SS                                +97.1 ps         +98.4 ps
Worst hold                                     -10.8 ps         -10.8 ps
=============================================  ===============  ===============

Utilization, cell count and SLVT share did not change. The early sign-off run, the equivalence proof and
the floorplan check passed again on the new placement. A second trial tree and global route on it gave
720 hold buffers (498 before, as the shorter scan hops need more hold delay in shift), 53.9% utilization
and a global-route overflow of 53 (90 before), 47 of it on M6.

Not run or not checked
----------------------

- Clock tree, routing and the final sign-off were not run as part of this record. The trial tree and route
  were run on a copy and are not saved stages.
- The trial tree used the stock tree builder without the wire and macro-clock settings that the top will
  need; its hold and skew figures are indicative only.
- Static IR drop of the M5 and M6 grid was not measured. The partition's share of the limit is 0.5%, and
  the straps are the platform's pitch of 5.4 um, so this is the first figure to measure once a workload
  and a routed layout exist.
