First routed top and its first sign-off
=======================================

This is the first pass of ``rqs_sorter`` from placement to GDS: the clock spine and the trees below it,
global and detailed routing on M2 to M7, a repair on the routed layout's own extraction, fillers, the final
database and the GDS with the partitions' GDS merged. The partitions enter as the partition's hand-off views
(LEF abstract, a Liberty view a corner, netlist, SPEF, GDS) written from its routed database. The chain was
run with::

    make -o build/rqs_bank/views/rqs_bank.lef top-final

From the placed database to GDS it took 1 min 28 s on four threads: the tree 21 s, global routing with its
repairs 22 s, detailed routing 8 s, the final report 4 s and the GDS merge 9 s, the rest being the repair on
the routed layout and the stage copies.

.. image:: top_routed.png

Clock
-----

The spine is a BUFx24 root beside the ``clk`` pin at the middle of the south edge and six branches of five
BUFx12f each, one to the clk pin of each partition and one to each end, in lanes of the south channel. The
tree builder then builds only below the two end taps and on ``pclk``. The two staging SRAMs get a copy of
the nearest ungated leaf buffer of the east tree each. The spine is trimmed at the slow corner so that a
partition's clk pin plus its insertion (the first entry of ``max_clock_tree_path`` in the slow view,
185.6 ps) and the mean arrival at each end's registers agree. Two rounds of BUFx2 delay cells did it:

=========================  ==============  ==============
Branch                     Before trim     After trim
=========================  ==============  ==============
west end registers         350.2 ps        473.6 ps
east end registers         477.5 ps        477.4 ps
u_bank0 (pin + insertion)  359.0 ps        468.0 ps
u_bank1                    338.0 ps        472.4 ps
u_bank2                    326.0 ps        485.1 ps
u_bank3                    344.7 ps        479.0 ps
=========================  ==============  ==============

These are placement estimates from the tree step. Sign-off read, on the extracted layout, a mean latency of
426 ps at the top's registers (SS), 65 ps of skew between registers that share a path, 25 ps of port skew
and 28.9 ps of clock slew.

A first try gave the builder the nets to build on (``-clk_nets``). It then left the gated branches of the
east end (landing entries, descriptors, dispatch queue) apart from the rest: registers there arrived from
219 to 637 ps, and hold repair put in over 4,000 buffers without closing. With the spine's nets skipped
instead (``set_cts_config -skip_nets``), the whole east end arrived within 440 to 480 ps.

What the first routes found
---------------------------

- The partition's abstract closes every layer in use over the whole block, which covers its three pins on
  the south edge (``clk``, ``rst``, ``scan_en``, all M5). Global routing stopped with DRT-0073. The top now
  opens a notch around each of them in a copy of the abstract (``open_pins.tcl``).
- Repair buffered the 3,458 nets that join two partitions across a gap, which has no rows, so the buffers
  stood outside and the gap between u_bank2 and u_bank3 overflowed (682 nets across 226 tracks). Those nets
  are now kept from repair.
- Detailed routing left 62 violations, all on M6 at u_bank0's east edge, where a pair of the top's M5 straps
  stood right at the edge. The M5 offset was moved from 0.3 to 4.3 um, which keeps every gap's straps at
  least 0.95 um from both edges; routing has since been clean.
- The spine's buffers had the names of their nets. Sign-off then found no parasitics on those 33 nets
  (SPEF keeps one name map for both). Buffers are now named ``..._buffer``.
- The reset pins' input delay counted from the registers' mean arrival, 420 ps into the cycle, which left
  -68 ps on ``rst_n`` to ``u_reset.bank_reset[3]``. It counts from the ideal edge now.
- Hold between registers of different gated branches read -8.8 ps at FF at sign-off after the flow's own
  +10 ps. The routed layout is now repaired once more on its own extraction (``eco.tcl``), which gave
  +5.6 ps.

First whole sign-off
--------------------

The first whole run (``signoff run signoff/rqs_sorter.toml``, 16 min, most of it DRC) gave SIGNOFF FAIL. Setup +71.8 ps and
hold +9.6 ps in both modes at all corners, DRC (0 violations beyond the 80,996 stock markers), LVS, routing,
placement, power (247.1 mW), clocks, electrical, sdc and exceptions passed. It failed on:

======================  ============================================================  =====================
Check                   Cause                                                         Now
======================  ============================================================  =====================
ir                      4.03% (VDD), 3.53% (VSS) at u_bank1's centre, against 2.5%    M8 pitch 21.6 to 10.8
                                                                                      um, three bump rows
structure               five output buffers on dangling nets named ``scan_out[k]``,   stitch drives the
                        left when the stitch moved the ports; reserved request bits   port's buffer; bits
                        63:49 unread                                                  listed as unread
crossings               ``rst_n`` reaches the distribution registers through the      listed as ``other``
                        consensus term of the bypass multiplexer (OA222)              with its reason
equiv, rtl              u_bank0's scan inputs come from the west end's chains after   held at 0 under
                        the stitch                                                    ``[[inserted]]``
gatesim, coverage       the partition's RTL assertions fire from a random start       open (RTL)
                        state before the reset reaches them
levels                  the partition's own whole run says FAIL                       open (partition)
======================  ============================================================  =====================

An M7 pitch of 5.4 um was tried too. At that pitch a pair of M7 straps stands over some partition edge
wherever it starts, and 39 edge pins lost their access, so M7 stays at 10.8 um.

The second layout passed structure, equiv, crossings, rtl, slack, parasitics and electrical with
``--only``. Its first ``ir`` read 0.86% because the partition's own run was rewriting its report at the
time, and the partitions' power was left out without a word, so that figure does not count.

Second whole sign-off
---------------------

The partition's hand-off views changed while the second layout was built (its grid at the SRAMs and its
edge pins), and the top was built again on them, with the revised east end of the RTL. Global routing then
read -7 ps, but the routed layout read -133 ps on its own extraction, on paths from the landing lanes to the
dispatch queue. The routed-layout repair stopped after one round under its default rule; with every gaining
round kept (``-all_gains``, 20 rounds, 12 min) it reached +16.6 ps. The second whole run
(``signoff run signoff/rqs_sorter.toml --record``, 16 min) gave SIGNOFF FAIL with 26 checks passed:

=======================  ================================  ================================
Figure                   First whole run                   Second whole run
=======================  ================================  ================================
setup slack (SS)         +71.8 ps                          +36.7 ps
hold slack (FF)          +9.6 ps                           +4.3 ps
static drop              4.03% VDD, 3.53% VSS              0.89% (M8 at 10.8 um, 3 bump rows)
power                    247.1 mW                          109.0 mW
clock latency, skew      426 ps, 65 ps                     443 ps, 128 ps
port skew, clock slew    25 ps, 28.9 ps                    44 ps, 49.9 ps
cell area, placed cells  4,336 um2, 27,619                 4,404 um2, 28,554
wire length              255,412 um                        351,302 um
=======================  ================================  ================================

The power fell because the partition's own run, whose figure each copy takes, now reads 23 mW a copy. Still
failing:

- electrical: 54 pins over the 0.32 ns slew limit at SS (worst ``rebuffer21856/A``, 0.566 ns; 3 at TT). They
  are nets from landing registers to buffers in the channel between the two staging SRAMs, which the router
  takes round the south end of the first SRAM instead of over it on M6 (``_03870_`` runs 150 um on M7 for a
  hop of 26 um). The layout tool's extraction, as the repair scripts called it, was not handed to its timer,
  so those nets read as bare pins (29 ps) there. A plain ``repair_design`` with an incremental route on the
  right extraction added 1,336 buffers and left 2,801 routing violations, so it was not kept.
- drc: 1,987 markers of rule M4.W.3, all inside the partitions' GDS, within 5 um of a partition's west
  edge and 79 to 83 um from it (first at 22.97, 89.38 in ``u_bank0``). The first whole run, on the
  partition's earlier GDS, had none.
- levels: the partition's own whole run says FAIL.

A third whole run on the same layout, after the partition's own run had passed, gave the same figures with
levels passed: 27 checks pass, and only electrical (the slews above) and drc (the markers in the
partition's GDS) fail. Flat timing of both levels on the netlists and parasitics of those two runs
(``scripts/flat_timing.tcl``) passed in both modes: setup +19.9 ps at SS, hold +15.3 ps at SS and +4.3 ps
at FF. The worst path out of a partition has +100.7 ps (``u_bank0`` issue register to ``u_bank1``'s
station), and into one +100.7 ps as well, on the same path.

Not run or not checked
----------------------

- The partitions are timed at the top by their Liberty views. Flat timing across both levels is the
  project's own check (``make check-flat-timing``); on the first layout it read +40.6 ps setup at SS and
  +5.6 ps hold at FF, and +19.9 ps and +4.3 ps on the final one.
- The SRAMs' timing rests on the kit's typical-only view with a 10% derate.
- A register of the landing queues (``u_east.g_lane[1].u_landing.g_entry[0].entry_value[46]``) was placed
  in the west end, 380 um from its lane, which costs nothing in timing but a long scan hop.
