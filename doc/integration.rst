Waitsburg-RQS integration notes
===============================

These notes are for the chip team that places ``rqs_sorter`` between the
traversal units and the node cache. The port behaviour is given in the
Waitsburg-RQS interface note, and the structure in the Waitsburg-RQS
implementation plan.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the final routed
database of the same commit, each level into a folder of its own, and puts
sign-off's extraction of every corner beside them. The make variables
``BANK_FINAL`` and ``TOP_FINAL`` name the folders that hold the two final
databases (``final.odb``, ``final.v``, ``final.spef``, ``final.gds``); by
default they are the flow's own, ``build/rqs_bank`` and ``build/rqs_sorter``.
``BANK_SIGNOFF`` and ``TOP_SIGNOFF`` name the folders of the two levels'
whole sign-off runs, by default ``build/signoff/rqs_bank`` and
``build/signoff/rqs_sorter``. The hand-off therefore needs both whole runs
first, and ``make signoff`` makes them before it. ``make check-handoff`` then
reads every view back, and ``make check-top-views`` compares the top's
Liberty views with flat timing of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Partition, in ``build/handoff/rqs_bank/``
     - Top, in ``build/handoff/rqs_sorter/``
     - Read by
   * - GDS
     - ``rqs_bank.gds``
     - ``rqs_sorter.gds``, the four partitions merged
     - The top's flow merges the partition's GDS, and the top's sign-off
       reads both (its ``[[macro]]`` and its ``[files]``) from the flow's
       folders. ``check-handoff`` finds the level's top structure and checks
       that the top holds the partition as the partition's own GDS has it.
   * - LEF abstract
     - ``rqs_bank.lef``
     - ``rqs_sorter.lef``
     - The top's flow and sign-off read the partition's abstract, opened at
       its south pins. ``check-handoff`` reads both. Nothing reads the top's
       abstract yet.
   * - Liberty, slow, typical and fast
     - ``rqs_bank_{slow,typical,fast}.lib``, written on the layout's
       extraction
     - ``rqs_sorter_{slow,typical,fast}.lib``, written on sign-off's
       extraction of the same corner
     - The top's synthesis, flow and sign-off read the partition's views.
       ``check-handoff`` reads all six, and ``check-top-views`` holds the
       top's slow and fast views to flat timing (see Top's views against
       flat timing).
   * - Netlist, scan chains stitched
     - ``rqs_bank.v``
     - ``rqs_sorter.v``
     - The assembled-netlist simulations and ``check-slvt-all`` read the
       flow's copies, and the flat timing script reads sign-off's.
       ``check-handoff`` links both against the abstracts and views.
   * - SPEF, one file a corner
     - ``rqs_bank_{slow,typical,fast}.spef``
     - ``rqs_sorter_{slow,typical,fast}.spef``
     - Sign-off's own extraction (its ``SS``, ``TT`` and ``FF`` files),
       on which every signed-off and flat figure rests. The flat timing
       script, the bus table and ``check-top-views`` read the same files from
       the sign-off folders. ``check-handoff`` checks that each is sign-off's
       file unchanged and that it annotates every loaded net.
   * - SPEF of the layout
     - ``rqs_bank.spef``
     -
     - The layout tool's extraction, written by the flow with the final
       database. The partition's Liberty views are written on it, because
       they are inputs of the top's layout and stay as the 1.0 layouts were
       built from them. ``check-handoff`` only.
   * - SDC, one file a mode
     - ``rqs_bank_{func,shift}.sdc``
     - ``rqs_sorter_{func,shift}.sdc``
     - ``check-handoff`` only. Sign-off reads the constraints in
       ``constraints/`` with the mode set.

The Liberty views time every port as the routed level does, with propagated
clocks and extracted wires, from the level's constraints without a mode and
without driving cells. A driving cell on the clock port would be counted into
every arc of the model. Each corner is written in a layout-tool session of its
own, because with several corners loaded the fast view got the slow corner's
clock-to-output delay, which hides hold misses at the next level. The top's
views are written with the partition's views of the same corner. Without a mode
the constraints leave the scan enables free, so the views keep the scan arcs.
The top's ``scan_mode`` is false in that case, because it is only set with the
clocks stopped, so it has no arc in the top's views. The SRAM timing inside
both levels rests on the kit's typical-only SRAM views with a 10% derate, so
every figure that passes through an SRAM is an estimate.

The SDC files are the constraints as each sign-off mode reads them
(``SIGNOFF_MODE`` set to ``func`` or ``shift``), read behind the built trees
and written out with every port budget resolved against the layout. The
reference register of each clock is the one nearest its mean arrival at both
the slow and the fast corner. The files carry no comments, so the reasons for
the exceptions are the ones in ``constraints/``. They name the layout's
registers, so they hold for the layout of the same commit only.

Sign-off times each mode at a slow corner with maximum RC and a fast corner
with minimum RC, and also at the typical corner. ASAP7 has one set of RC rules
(``rcx_patterns.rules``), so sign-off's three extractions of a level have the
same content, and each is handed off under its own corner's name. The layout
tool's extraction, which the flow writes with the final database, is another
one: on the top's layout that the third whole sign-off of the top read, it
had 9% more total capacitance than sign-off's over the nets that both
annotate. The top's 1.0 views, written on it, lay up to 18.5 ps (SS) and
7.8 ps (FF) from flat timing, where the views written on sign-off's
extraction lie within 3.4 ps (see Top's views against flat timing).

Release 1.1 views
-----------------

Release 1.1 changes only the reset values of two APB registers, by an ECO on
the 1.0 top's final database. Its top has a final folder of its own
(``build/rqs_sorter_eco``) and a whole sign-off run of its own
(``build/signoff/rqs_sorter_eco``). ``make handoff`` writes its views with the
same rules into ``build/handoff/1.1/``, beside 1.0's, and ``make signoff`` reads
them back and holds its Liberty views to flat timing as for 1.0. The
partition's views in that folder are copies of 1.0's, as the ECO does not
touch the partitions. The 1.1 top has the same outline, pins, pin order and
clock tree as 1.0 (sign-off's ``frozen`` check), so the budgets, clocks and
scan figures below hold for both releases.

Release 1.2 views
-----------------

Release 1.2 changes the partition's age scan by an ECO on ``rqs_bank``'s final
database and keeps 1.1's top layout. Its partition has a final folder of its
own (``build/rqs_bank_eco2``) and whole sign-off runs of its own
(``build/signoff/rqs_bank_eco2`` and ``build/signoff/rqs_sorter_eco2``).
``make handoff`` writes both levels' views with the same rules into
``build/handoff/1.2/``, beside 1.0's and 1.1's, with the partition's Liberty
views on sign-off's extraction, and ``make signoff`` reads them back, holds the
top's views to flat timing and the partition's views to its netlist
(``check-handoff``, ``check-top-views``, ``check-bank-views``).

The 1.2 partition has 1.0's outline, pins, pin order and clock tree, and the
1.2 top has every cell and wire of 1.1 (sign-off's ``frozen`` check at both
levels), so the budgets, clocks and scan figures below hold for 1.2. The
partition's boundary timing does not change, because the edit is inside the
age scan and the compare stage. Its internal setup slack falls by about 13 ps
(the figures are in the README's targets table), and the minimum period in its
Liberty views follows.

900 MHz grade
-------------

Release 2.1 is release 1.2's function with ``clk`` at 1.111 ns in functional
mode, built through the whole flow from the 1.2 copy of the sources, and
replaces release 2.0.1, which was built from the 1.0 RTL. The interface
delays stay in picoseconds (500 ps in and 600 ps out at the request ports,
550 ps at the fetch port, 650 ps at the dispatch port), and APB, scan shift
and the outlines, pins and floorplan are as in 1.x. Its levels are
``rqs_bank_900mhz`` and ``rqs_sorter_900mhz``; ``make GRADE=900mhz`` builds
them in ``build/rqs_bank_900mhz`` and ``build/rqs_sorter_900mhz``, and plain
``make``, ``make signoff`` and ``make handoff`` include them. The views are in
``build/handoff/2.1/``, with the same files and checks as 1.0's, and the bus
table of release 2.1 lists the grade's hops. The registers reset to 1.1's
values (``THRESHOLD`` 8, ``AGE_LIMIT`` 16), where 2.0.1 had 1.0's. Every
figure in this section comes from ``make signoff`` on a clean checkout of
commit 83a68d1; 2.0.1's figures are in the Waitsburg-RQS release notes,
Release 2.0.1.

The partition's Liberty views in the hand-off are written on sign-off's
extraction of each corner, and the top's sign-off times the partition with
them. The top's layout read the same views written on the layout tool's
extraction, which exists before the partition's sign-off; those are not
handed off. ``make check-bank-views`` times the partition's netlist with
sign-off's extraction and the view in a one-cell netlist under the same
constraints, with no port delay, and compares each port's setup and hold
constraints and clock-to-output delays and the minimum period at ``clk``. The
tolerance is the top's (9 ps at SS, 7 ps at FF). In 2.1 every figure lay
within 6.1 ps (SS) and 2.4 ps (FF), the largest at the setup constraint of
``issue_credit_in[0]``. The minimum period is 1047.4 ps in the view and in the
netlist at SS, and flat timing of both levels finds 1047.4 ps inside each of
the four partitions, so the top has 64 ps of minimum-period slack (2.0.1:
1076.5 ps). The views check does not compare the pulse width values, only
that the view has them.

Port budgets at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets stay one set of 60% of the period for every port,
666.6 ps in ``func``. The plan's derivation holds at the shorter period: a
station-to-station path keeps 40% (444.4 ps) inside each partition and 20%
(222.2 ps) for the gap and the skew between the trees. Worst share over the
four placements in the grade's flat timing:

.. list-table::
   :header-rows: 1

   * - Port group
     - Input max, SS (of 666.6 ps)
     - Output max, SS (of 666.6 ps)
     - Input min, FF (of 0)
     - Output min, FF (of 0)
   * - request
     - 257.9 (``u_bank2``)
     - 340.5 (``u_bank1``)
     - 24.0 (``u_bank0``)
     - 25.2 (``u_bank2``)
   * - request credit
     - 238.8 (``u_bank0``)
     - 520.7 (``u_bank0``)
     - 49.8 (``u_bank1``)
     - 28.3 (``u_bank2``)
   * - issue
     - 294.6 (``u_bank2``)
     - 501.9 (``u_bank3``)
     - 39.7 (``u_bank3``)
     - 15.2 (``u_bank2``)
   * - issue credit
     - 262.2 (``u_bank0``)
     - 361.0 (``u_bank1``)
     - 31.1 (``u_bank3``)
     - 32.8 (``u_bank2``)
   * - configuration
     - 338.9 (``u_bank2``)
     - 214.5 (``u_bank1``)
     - 31.2 (``u_bank0``)
     - 25.2 (``u_bank2``)
   * - scan
     - 242.5 (``u_bank2``)
     - 194.8 (``u_bank1``)
     - 26.5 (``u_bank0``)
     - 18.4 (``u_bank3``)
   * - reset (``rst``)
     - 484.9 (``u_bank3``)
     -
     - 46.6 (``u_bank0``)
     -

The request credit outputs of ``u_bank0`` now have the largest share:
``req_credit_out[1]`` runs from the partition's station register to the west
end's credit register ``u_west.credit[6]``, and 452.8 ps of its 520.7 ps lie at
the top level (2.0.1: 327.1 ps of 372.9 ps), because the top's placement of
the west end's credit registers moved with the new netlists. It keeps
145.9 ps of its budget. The issue outputs of ``u_bank3`` take 501.9 ps
(2.0.1: 495.6 ps), and the reset input 484.9 ps (2.0.1: 587.0 ps). ``rst``
comes from the distribution register ``u_reset.bank_reset[3]`` in the west
end, which the grade places beside the core reset synchronizer (the reset path
from ``rst_n`` has a bound of 60% of the period in ``func``), so its net
crosses three partitions' length to ``u_bank3``.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

From the grade's flat timing (the partitions' registers against the top's,
mean arrival at each register):

.. list-table::
   :header-rows: 1

   * - Registers
     - Mean insertion, SS
     - Skew to the top's, SS
     - Mean insertion, FF
     - Skew to the top's, FF
   * - top (west and east ends)
     - 305.1 ps
     -
     - 186.6 ps
     -
   * - ``u_bank0``
     - 309.3 ps
     - +4.2 ps
     - 192.3 ps
     - +5.7 ps
   * - ``u_bank1``
     - 325.6 ps
     - +20.6 ps
     - 197.2 ps
     - +10.5 ps
   * - ``u_bank2``
     - 316.8 ps
     - +11.7 ps
     - 190.0 ps
     - +3.4 ps
   * - ``u_bank3``
     - 328.7 ps
     - +23.6 ps
     - 199.5 ps
     - +12.9 ps

Sign-off's own figures for the top's registers: insertion 305 ps, skew 34 ps,
port registers within 16.7 ps of the mean, against the limit of 5% of the
period (55.6 ps) or 30 ps. In the partition the port registers lie within
6.2 ps of the mean.

Threshold-voltage plan
~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps with all three flavours at SS and gives the registers RVT
(the scan flops ``SDFHx1`` are RVT). The clock trees are LVT
(``BUFx12f`` in the partition). Repair may take LVT or SLVT cells only where a
path misses, so most cells stay RVT. The cap is 32% SLVT at each level and
over the whole design; the own checks (``check-slvt``, ``check-slvt-top``,
``check-slvt-all``) measure the final netlists, and ``make vt-share`` lists
where the faster cells are:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - LVT
     - SLVT
     - Where the LVT and SLVT cells are
   * - ``rqs_bank_900mhz``
     - 22,820
     - 4.2%
     - 0.5%
     - synthesis logic (324 LVT, 74 SLVT), the compare stage's registers and
       gates (269 LVT), clock tree (200 LVT), repair (126 LVT, 34 SLVT)
   * - ``rqs_sorter_900mhz``
     - 24,964
     - 6.9%
     - 0.8%
     - repair, hold and port buffers (968 LVT, 108 SLVT), synthesis logic
       (451 LVT, 94 SLVT), clock tree (311 LVT)
   * - Whole design
     - 116,244
     - 4.8%
     - 0.6%
     -

Release 2.0.1 had 0.5% SLVT in the partition, 2.4% at the top and 0.9% over
the whole design.

Power at 900 MHz
~~~~~~~~~~~~~~~~

Sign-off's power at its default corner (TT), with the sustained workload's
activity and the SRAM powers scaled with the clock (1.35, 2.8125 and
5.625 mW):

.. list-table::
   :header-rows: 1

   * - Level
     - 2.0.1 total
     - 2.0.1 leakage
     - 2.1 total
     - 2.1 leakage
   * - Partition (each)
     - 25.12 mW
     - 1.038 mW
     - 24.93 mW
     - 1.038 mW
   * - Top, partitions included
     - 121.91 mW
     - 0.277 mW (own cells)
     - 121.28 mW
     - 0.268 mW (own cells)

Most of the power is the SRAMs' (116.1 mW of the top's 121.3 mW). The static
drop is 0.35% in the partition and 1.14% at the top, against the split of
0.5% and 2.5%.

64-bucket derivative
--------------------

Release 3.1 has 64 buckets a bank and runs ``clk`` at 1.25 ns. Its ports,
protocol and registers are release 1.1's and its age scan is release 1.2's,
and the interface note gives the figures that change with the number of sets
(64-bucket derivative). It replaces release 3.0, whose views in
``build/handoff/3.0/`` are no longer made at the head. Its levels
are ``rqs_bank_64`` and ``rqs_sorter_64``. ``make DERIVATIVE=64`` builds them in
``build/rqs_bank_64`` and ``build/rqs_sorter_64``, and plain ``make``, ``make
signoff`` and ``make handoff`` include them after the grade. The implementation
plan derives the outlines (64-bucket derivative).

Its figures come from ``make signoff`` on a clean checkout of commit 7f15867.

Views
~~~~~

``make handoff`` writes the derivative's views into ``build/handoff/3.1/``,
with the same files and checks as the grade's. The final databases are in
``build/rqs_bank_64`` and ``build/rqs_sorter_64``, and the whole sign-off runs
in ``build/signoff/rqs_bank_64`` and ``build/signoff/rqs_sorter_64``.

.. list-table::
   :header-rows: 1

   * - View
     - Partition, in ``build/handoff/3.1/rqs_bank/``
     - Top, in ``build/handoff/3.1/rqs_sorter/``
   * - GDS
     - ``rqs_bank.gds``
     - ``rqs_sorter.gds``, the four partitions merged
   * - LEF abstract
     - ``rqs_bank.lef``
     - ``rqs_sorter.lef``
   * - Liberty, SS, TT and FF
     - ``rqs_bank_{slow,typical,fast}.lib``
     - ``rqs_sorter_{slow,typical,fast}.lib``
   * - Netlist, scan chains stitched
     - ``rqs_bank.v``
     - ``rqs_sorter.v``
   * - SPEF, one file a corner
     - ``rqs_bank_{slow,typical,fast}.spef``
     - ``rqs_sorter_{slow,typical,fast}.spef``
   * - SPEF of the layout
     - ``rqs_bank.spef``
     -
   * - SDC, one file a mode
     - ``rqs_bank_{func,shift}.sdc``
     - ``rqs_sorter_{func,shift}.sdc``

The Liberty views of both levels are written on sign-off's extraction.
``make signoff`` reads every view back (``check-handoff``), holds the top's
views to flat timing (``check-top-views``) and the partition's views to its
netlist (``check-bank-views``). ``make handoff`` also writes the Waitsburg-RQS
bus table of release 3.1.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 395.982 by 113.67 um, as tall as 1.x and 62.3 um shorter. The
partitions are 72.36 by 105.03 um, placed at x = 20.304, 98.064, 175.824 and
253.584 um and y = 8.64 um.

The partition has the ports of 1.x but for the set fields of the request
streams, which take 4 bits at 16 sets: 749 pins on the west edge, 864 on the
east edge and ``clk``, ``rst`` and ``scan_en`` on the south edge, on the same
layers and in the same order along each edge. The heights of the edge pins
change, because the M4 keep-out beside the macro columns now spans the tag
column and the pin script spreads the pins over the slots that remain. A west
pin and the east pin that it continues keep one height, so abutting
partitions still meet. The south pins stay around the middle of the narrower
edge (``clk`` at x = 36.204 um).

The top has the ports of 1.x on the same edges and in the same regions. The
pin placer chooses each pin's place within its region, so the positions and
the order along each edge differ from 1.x, and they must be taken from the
3.1 abstract.

Budgets and clocks
~~~~~~~~~~~~~~~~~~

The top's port budgets are the specification's, as in Top's port budgets
below. The partition keeps one set of budgets for all four placements, 60% of
the period at every port against its mean clock arrival (750 ps in ``func``,
6 ns in ``shift``), with minimum delays of 0. The plan's derivation holds,
since the period and the 5 um gaps are those of 1.x.

Flat timing of both levels holds the budgets in all four placements in both
modes at SS and FF. The worst share is that of ``u_bank3``'s issue outputs,
566.4 ps of 750 ps at SS (3.0: 661.3 ps), and every minimum share is at least
+13.1 ps at FF. Each partition's minimum period is 1183.8 ps in all four
placements, as its view gives, on the age scan's set counter. Flat setup
slack is +66.2 ps at SS, hold slack +32.6 ps at SS and +7.7 ps at FF.
Port-register skew is 9.7 ps in the partition and 9.8 ps at the top.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Sign-off adds 1.2 mW per 32x46 macro and 5 mW per 256x128 macro, as
specified. The specification gives no power for the 64x64 macro, and sign-off
takes the 128x64 macro's 2.5 mW for it as an upper bound, because the word
width and access rate are the same and the bit line is half as long. This is
an assumption, and the derivative's power and static drop figures rest on it.
The static drop shares are 0.5% for a partition and 2.5% for the top, as in
1.x. The bumps keep the pad grid of 1.x over the shorter die, and ``make
top-bumps`` writes sign-off's feed points from the final layout.

At TT with the sustained workload's activity a partition draws 20.87 mW and
the whole block 102.71 mW. The static drop is 0.27% in the partition and
0.97% at the top. Both rest on the 64x64 macro's assumed power. SLVT cells are
0.2% of the partition's, 2.8% of the top's and 0.9% of the whole block's
93,219.

Scan
~~~~

Each partition holds 4,175 scan flops on its eight chains. In the assembled
netlist the eight chains through the four partitions and the top hold 2,847
to 2,853 flops each, and the top's own chain 101 (``check-scan-shift``).

Limits
~~~~~~

- The 64x64 macro's power is assumed, as above.
- The SRAM timing rests on the kit's typical-only views with a 10% derate, as
  in 1.x, so every timing figure through an SRAM is an estimate.

Top's views against flat timing
-------------------------------

``make check-top-views`` times the boundary paths of every port of the top
twice at each of SS and FF: through the top's Liberty view of that corner,
and flat through both levels' netlists with sign-off's extraction, loaded as
the flat timing script loads them. Both sides read the top's constraints
without a mode, as the views are written, with propagated clocks and the
constraints' own derates, driving cells and loads. Every port delay is then
set to 0 against the edge of its clock at the clock port, and the clock
uncertainty to 0. At an input the figure is the setup or hold constraint
(from the port to the first register, less the clock latency to it), and at an
output the latest or earliest clock-to-output delay (from the clock port
through the register to the port). The view is timed as one instance in a
netlist of its own and is derated like every other cell.

The reset pins are bounded by ``set_max_delay -ignore_clock_latency``, which
an arc of a view can't carry. Both sides therefore time them as other inputs.
With the bound kept, the views came out optimistic by the block's clock
insertion: 288.4 ps (SS) and 170.4 ps (FF) at ``rst_n``, 45.5 ps and 27.8 ps at
``presetn``. A chip that bounds these pins from the pin must count that
insertion itself.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Clock
     - Figures
   * - request
     - ``req*_valid``, ``req*_data*``
     - ``clk``
     - setup, hold
   * - ready
     - ``req*_ready``
     - ``clk``
     - clock-to-output
   * - fetch ready, dispatch ready
     - ``fetch_ready``, ``dispatch_ready``
     - ``clk``
     - setup, hold
   * - fetch
     - ``fetch_valid``, ``fetch_node*``
     - ``clk``
     - clock-to-output
   * - dispatch
     - ``dispatch_valid``, ``dispatch_last``, ``dispatch_data*``
     - ``clk``
     - clock-to-output
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr*``,
       ``apb_pwdata*``; ``apb_prdata*``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - setup, hold; clock-to-output
   * - scan
     - ``scan_in[7:0]``; ``scan_out[7:0]``
     - ``clk``
     - setup, hold; clock-to-output
   * - APB scan
     - ``scan_in[8]``; ``scan_out[8]``
     - ``pclk``
     - setup, hold; clock-to-output
   * - scan enable
     - ``scan_en``
     - ``clk`` and ``pclk``
     - setup, hold
   * - test mode
     - ``scan_mode``
     - ``clk``
     - none on either side, as the constraints without a mode make it false
   * - core reset, APB reset
     - ``rst_n``; ``presetn``
     - ``clk``; ``pclk``
     - setup (hold is false on both sides)

A figure fails when the view lies further from flat timing than the
tolerance, and so does a port without an arc where flat timing has a path
(or the other way round), a group without a timed port, a port in no group or
in two, and a table of the view whose rows do not match its template. The
layout tool reads such a table without a warning.

Tolerance
~~~~~~~~~

The view and the flat design are timed by the same engine under the same
constraints, so they differ only where the model can't follow the layout. We
measured each source on the release 1.0 layouts by taking it out of both sides
in turn, and took the largest difference over all ports that it makes:

.. list-table::
   :header-rows: 1

   * - Source
     - SS (ps)
     - FF (ps)
   * - The view's own tables: one arc a pin and edge, interpolation between
       index points, and the partitions' views inside the top's (``scan_en``
       reaches the partitions). Measured without any driving cell, the
       condition the views are written in.
     - 1.5
     - 0.4
   * - Driving cell at a data input: the view shows the driver one lumped
       pin capacitance, the flat design the port's wire (largest at
       ``scan_in[7:0]``).
     - 3.6
     - 3.4
   * - Driving cell at the clock ports: the same for the clock pin, which
       enters every arc.
     - 0.3
     - 0.2
   * - Output load, interpolated between the tables' load points (4 and
       10 fF).
     - 0.5
     - 0.3
   * - OCV derates, with the constraints' own 5% (10% on the SRAMs) on
       both sides.
     - 0
     - 0
   * - Sum
     - 5.9
     - 4.3
   * - Tolerance: the sum and half again for a changed layout, rounded up
     - 9
     - 7

The derates need both sides alike. The views' setup and hold arcs keep the
derates that they were written with, while their clock-to-output arcs keep
none and take the instance's derate at the next level like any cell. With the
derates set to 1 on both sides, the constraints came out up to 51.5 ps (SS) and
24.9 ps (FF) above flat timing, and the clock-to-output delays within 0.7 ps.
A chip that times the top with other derates must allow for those in the
views' setup and hold arcs.

``make check-top-views`` on the release 1.0 layouts, with sign-off's
extraction from a parasitics-only sign-off run of each level, found the views
written on that extraction this close to flat timing, where ``view - flat`` is
the range over the group's ports:

.. list-table::
   :header-rows: 1

   * - Group
     - Figure
     - Flat, SS (ps)
     - View - flat, SS (ps)
     - Flat, FF (ps)
     - View - flat, FF (ps)
   * - request
     - setup constraint
     - -57.2 to 276.0
     - -0.2 to +0.1
     - -64.6 to 103.2
     - -0.1 to +0.2
   * - request
     - hold constraint
     - 158.0 to 203.2
     - 0.0 to +0.2
     - 118.8 to 139.7
     - 0.0 to +0.1
   * - ready
     - latest clock-to-output
     - 670.1 to 733.8
     - +0.5 to +0.7
     - 364.5 to 396.5
     - +0.3 to +0.4
   * - ready
     - earliest clock-to-output
     - 437.6 to 459.3
     - 0.0 to +0.1
     - 242.6 to 251.9
     - -0.1 to 0.0
   * - fetch ready
     - setup constraint
     - 156.0
     - -0.1
     - 64.2
     - -0.1
   * - fetch ready
     - hold constraint
     - 205.2
     - +0.2
     - 141.1
     - +0.1
   * - fetch
     - latest clock-to-output
     - 477.0 to 684.2
     - +0.5 to +0.6
     - 269.3 to 379.7
     - +0.2 to +0.3
   * - fetch
     - earliest clock-to-output
     - 400.5 to 422.6
     - +0.1
     - 230.9 to 240.4
     - -0.1 to +0.1
   * - dispatch ready
     - setup constraint
     - 124.9
     - -0.3
     - 48.2
     - -0.1
   * - dispatch ready
     - hold constraint
     - 216.1
     - +0.6
     - 146.2
     - +0.3
   * - dispatch
     - latest clock-to-output
     - 489.4 to 711.2
     - +0.2 to +0.7
     - 275.7 to 394.6
     - +0.1 to +0.4
   * - dispatch
     - earliest clock-to-output
     - 409.3 to 518.1
     - -0.4 to +0.1
     - 237.3 to 287.2
     - -0.2 to +0.1
   * - APB
     - setup constraint
     - 610.0 to 1023.7
     - -0.2
     - 295.5 to 482.1
     - -0.1 to 0.0
   * - APB
     - hold constraint
     - -88.2 to -6.3
     - +0.3
     - -36.9 to 4.0
     - +0.2
   * - APB
     - latest clock-to-output
     - 208.0 to 389.8
     - +0.4 to +0.6
     - 104.1 to 191.2
     - +0.3 to +0.4
   * - APB
     - earliest clock-to-output
     - 173.3 to 248.1
     - +0.2
     - 89.0 to 124.7
     - +0.1 to +0.2
   * - scan
     - setup constraint
     - -89.3 to -68.3
     - +1.0 to +3.4
     - -75.4 to -66.1
     - +0.9 to +3.3
   * - scan
     - hold constraint
     - 164.6 to 189.2
     - -2.7 to -0.8
     - 120.8 to 131.1
     - -2.8 to -0.7
   * - scan
     - latest clock-to-output
     - 544.8 to 707.9
     - +0.2 to +0.5
     - 303.4 to 384.7
     - +0.1 to +0.5
   * - scan
     - earliest clock-to-output
     - 466.1 to 610.0
     - -0.3 to +0.1
     - 261.5 to 333.8
     - -0.2 to 0.0
   * - APB scan
     - setup constraint
     - 51.0
     - -0.2
     - 17.7
     - -0.1
   * - APB scan
     - hold constraint
     - -3.5
     - +0.2
     - 9.9
     - +0.2
   * - APB scan
     - latest clock-to-output
     - 197.7
     - +0.4
     - 98.8
     - +0.3
   * - APB scan
     - earliest clock-to-output
     - 164.9
     - +0.2
     - 84.3
     - +0.1
   * - scan enable, ``clk``
     - setup constraint
     - 241.1
     - +1.6
     - 120.8
     - +0.3
   * - scan enable, ``clk``
     - hold constraint
     - 178.4
     - -0.1
     - 110.4
     - 0.0
   * - scan enable, ``pclk``
     - setup constraint
     - 198.4
     - +0.1
     - 123.3
     - +0.2
   * - scan enable, ``pclk``
     - hold constraint
     - -77.4
     - 0.0
     - -55.2
     - -0.1
   * - core reset
     - setup constraint
     - 9.1
     - +0.7
     - -17.5
     - +0.6
   * - APB reset
     - setup constraint
     - 701.4
     - -0.2
     - 339.8
     - -0.1

A fast view with the slow corner's clock-to-output delays, one hold arc taken
out and one table row cut short fails the check on each of the three.

Outline and pins
----------------

The block is a rectangle of about 458 by 114 um with the traversal units on
its west edge and the node cache and intersection units on its east edge.
Requests and ``reqN_ready`` are on the west edge. The fetch and dispatch ports
are on the east edge. ``clk`` is at the middle of the south edge. ``rst_n``,
``scan_en``, ``scan_mode`` and the scan ports are on the south edge, and the APB
port with ``pclk`` and ``presetn`` is on the south edge at the west end.
Signals route M1 to M7. M8 and M9 carry the supply mesh.

Top's port budgets
------------------

The top's port budgets are the specification's. All delays count from the
mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Load
   * - ``req*``
     - 500 ps
     - 600 ps
     - 4 fF
   * - ``fetch*``
     - 550 ps
     - 550 ps
     - 4 fF
   * - ``dispatch*``
     - 650 ps
     - 650 ps
     - 10 fF
   * - ``apb_*``
     - 45% of ``pclk``
     - 45% of ``pclk``
     - 4 fF
   * - every port in ``shift``
     - 40%
     - 40%
     - 4 fF

Drivers are taken as ``BUFx4_ASAP7_75t_R``. Minimum delays are 0.
``rst_n`` and ``presetn`` are asynchronous and go through synchronizers
inside the block. ``scan_en`` and ``scan_mode`` are static in functional
operation.

Partition port budgets
----------------------

One set of budgets serves all four placements of ``rqs_bank``, in
``constraints/rqs_bank.sdc``. Every input and output delay is 60% of the
period against the partition's mean clock arrival (750 ps in ``func``, 6 ns in
``shift``), and every minimum delay is 0. The plan derives them: a path from a
station in one partition to the next has 40% of the period inside each
partition and 20% for the gap and the skew between their trees. The top must
give a path from a partition's output at least the skew by which its receiver
is clocked after the partition, and does so with three BUFx2 on each of
``u_bank3``'s issue and scan outputs (see the plan, Port budgets).

The share is the input or output delay that would give the partition's own
check the flat arrival or required time at the port, counted from the
partition's mean clock arrival in flat timing. The table gives the worst share
over the four placements and the partition where it occurs, in ``func`` from
the flat timing run of the final sign-off (``make check-flat-timing`` at
commit 632a869). The ``shift`` shares are the same paths against 6 ns.

.. list-table::
   :header-rows: 1

   * - Port group
     - Input max, SS (of 750 ps)
     - Output max, SS (of 750 ps)
     - Input min, FF (of 0)
     - Output min, FF (of 0)
   * - request (``req_in_*``, ``req_out_*``)
     - 262.9 (``u_bank0``)
     - 357.0 (``u_bank1``)
     - 25.4 (``u_bank0``)
     - 23.3 (``u_bank2``)
   * - request credit (``req_credit_*``)
     - 241.7 (``u_bank0``)
     - 509.3 (``u_bank0``)
     - 44.3 (``u_bank1``)
     - 43.3 (``u_bank2``)
   * - issue (``issue_in_*``, ``issue_out_*``)
     - 274.0 (``u_bank2``)
     - 653.5 (``u_bank3``)
     - 39.9 (``u_bank3``)
     - 21.6 (``u_bank2``)
   * - issue credit (``issue_credit_*``)
     - 246.6 (``u_bank0``)
     - 368.5 (``u_bank1``)
     - 21.3 (``u_bank3``)
     - 53.7 (``u_bank2``)
   * - configuration (``cfg_in_*``, ``cfg_out_*``)
     - 340.4 (``u_bank2``)
     - 195.1 (``u_bank1``)
     - 28.4 (``u_bank0``)
     - 18.0 (``u_bank2``)
   * - scan (``scan_in*``, ``scan_out*``)
     - 229.3 (``u_bank2``)
     - 188.5 (``u_bank1``)
     - 22.7 (``u_bank0``)
     - 16.3 (``u_bank2``)
   * - reset (``rst``)
     - 437.2 (``u_bank3``)
     -
     - 27.6 (``u_bank0``)
     -
   * - scan enable (``scan_en``)
     - constant in both modes
     -
     - constant in both modes
     -

Clocks and resets
-----------------

``clk`` is 1.25 ns in functional mode and 10 ns in scan shift. ``pclk`` is
10 ns and asynchronous to ``clk``. The clock reaches the partitions through a
spine in the south channel that is trimmed against the partitions' own
insertion, so the whole core, partitions included, sees one mean arrival.
Sign-off's own figures count one level's registers; the flat timing run of
the final sign-off gives both levels together:

.. list-table::
   :header-rows: 1

   * - Registers
     - Mean insertion, SS
     - Skew to the top's, SS
     - Mean insertion, FF
     - Skew to the top's, FF
   * - top (west and east ends)
     - 305.4 ps
     -
     - 186.4 ps
     -
   * - ``u_bank0``
     - 314.5 ps
     - +9.1 ps
     - 195.0 ps
     - +8.6 ps
   * - ``u_bank1``
     - 331.8 ps
     - +26.4 ps
     - 200.5 ps
     - +14.1 ps
   * - ``u_bank2``
     - 322.3 ps
     - +16.9 ps
     - 192.8 ps
     - +6.4 ps
   * - ``u_bank3``
     - 334.1 ps
     - +28.7 ps
     - 202.2 ps
     - +15.8 ps

Each reset is held low for at least 4 cycles of its own clock; the interface
note gives what each does. The core reset reaches the partitions through a
pipelined distribution in the south channel, one hop a partition, which the
Waitsburg-RQS bus table lists with the other long buses.

Buses
-----

The Waitsburg-RQS bus table gives, for every long bus and every hop from the
west end through the partitions to the east end, its width, stations, layers,
length, repeaters and worst flat slack. ``make bus-table`` (part of ``make
handoff``) writes it from the final databases and the logs of ``make
check-flat-timing``, so its slacks rest on sign-off's netlists and extraction
like the flat timing figures. It names the commit it was made at, marked
``with local changes`` where the working tree differed from it in anything but
the recorded figures and the table itself.

Power
-----

The supply enters at bumps on M9. The pads are 16 um square on a 21.6 um grid
in three rows 37.9 um apart, with the two rails alternating along a row and
between rows, so each rail's bumps are 43.2 um apart along a row (32 VDD and
31 VSS pads). Each pad feeds its rail's M9 strap over its footprint. The
static drop is shared between the levels: 0.5% of the supply for a partition
and 2.5% for the top, against a total of 3% a rail. Sign-off adds the
specified SRAM powers (1.2 mW per 32x46, 2.5 mW per 128x64 and 5 mW per
256x128 macro) to each macro. The kit's SRAM views carry a placeholder clock
energy of their own, which would count the SRAMs twice, so sign-off reads
copies of those views without it (``scripts/macro_power_view.py``); their
timing tables are unchanged.

In the final sign-off the static drop was 0.31% of the supply in the
partition and 1.01% at the top, with the bumps above as the only sources.

Scan
----

Chains 0 to 7 run on ``clk`` from the west end through the four partitions to
the east end. Chain 8 holds the ``pclk`` flops. Scan flops have inverting
outputs. ``make check-scan-shift`` shifts a pattern through every chain of the
assembled netlists and gives each chain's length and polarity. In the final
layouts chains 0 to 7 hold 3,333 to 3,338 flops each and chain 8 holds 102.

Known limits
------------

- The kit's SRAMs have typical-only timing views and no layout. Every timing
  figure through an SRAM is an estimate, and the GDS of both levels holds
  empty SRAM cells, which sign-off reads as their LEF pins.
- ASAP7 has one set of RC rules, so the slow and fast corners share one
  extraction.
- The top's own abstract, SPEF and mode SDC are read back by ``make
  check-handoff`` only, and its Liberty views are also held to flat timing by
  ``make check-top-views``; no level above reads them here.
- The 1.x partition's Liberty views are written on the layout's extraction,
  and no check holds them to its netlist. The grade's hand-off views are
  written on sign-off's extraction and ``make check-bank-views`` holds them to
  the partition's netlist, but the grade's top layout read the views on the
  layout's extraction.
- ``make check-top-views`` compares the setup, hold and clock-to-output arcs
  only, not the views' minimum period or pulse width. ``make
  check-bank-views`` compares the minimum period too, and only checks that a
  pulse width constraint is there; neither compares the typical corner.
- Release 2.0's bench clock ran at 1.112 ns, because the bench's 1 ps time
  precision rounded each half period of 0.5555 ns up. From release 2.0.1 the
  two phases are 555 and 556 ps, so the bench runs at 1.111 ns, as the layouts
  are timed, and every run prints the period that it measured.
- Sign-off's DRC reads 111 of the top's 552 windows and 36 of the
  partition's 99. No run checked every window.
- The 1.1 top differs from 1.0 in 31 added and 14 removed cells in the west
  end and in the wiring of 102 nets on M1 to M6. Its views, extraction and bus
  table are its own (``build/handoff/1.1/``, the Waitsburg-RQS bus table of
  release 1.1); the 1.0 views do not describe it.

