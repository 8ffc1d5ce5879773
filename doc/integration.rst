Waitsburg-RQS integration notes
===============================

These notes are for the chip team that places ``rqs_sorter`` between the
traversal units and the node cache. The port behaviour is given in the
Waitsburg-RQS interface note, and the structure in the Waitsburg-RQS
implementation plan.

The current releases are 1.3 (800 MHz), 2.2 (the 900 MHz grade) and 3.2 (the
64-bucket derivative). Each is laid out through the whole flow from the
checkout's sources, and none carries an ECO. Figures without another label come
from ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of 6b8a286.

Hand-off views
--------------

``make handoff`` writes the views of both levels of each release from the
final routed databases of the same commit, into ``build/handoff/1.3/``,
``build/handoff/2.2/`` and ``build/handoff/3.2/``, with a folder for each
level (``rqs_bank/`` and ``rqs_sorter/``). Sign-off's extraction of every
corner is put beside the views. The make variables ``BANK_FINAL`` and
``TOP_FINAL`` name the folders that hold the two final databases
(``final.odb``, ``final.v``, ``final.spef``, ``final.gds``); by default they
are the flow's own, ``build/rqs_bank`` and ``build/rqs_sorter``, with the
suffix ``_900mhz`` or ``_64`` for the grade and the derivative.
``BANK_SIGNOFF`` and ``TOP_SIGNOFF`` name the folders of the two levels'
whole sign-off runs, by default ``build/signoff/rqs_bank`` and
``build/signoff/rqs_sorter`` with the same suffixes. The hand-off therefore
needs both whole runs first, and ``make signoff`` makes them before it. At
every release ``make signoff`` then reads every view back
(``check-handoff``), compares the top's Liberty views with flat timing of both
levels (``check-top-views``) and compares the partition's Liberty views with
its netlist (``check-bank-views``).

.. list-table::
   :header-rows: 1

   * - View
     - Partition, in ``rqs_bank/``
     - Top, in ``rqs_sorter/``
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
     - ``rqs_bank_{slow,typical,fast}.lib``
     - ``rqs_sorter_{slow,typical,fast}.lib``
     - Both levels' views are written on sign-off's extraction of the same
       corner. The top's sign-off reads the partition's views. The top's
       synthesis and layout read views of the partition written on the layout
       tool's extraction, which exist before the partition's sign-off and are
       not handed off. ``check-handoff`` reads all six, ``check-top-views``
       holds the top's slow and fast views to flat timing (see Top's views
       against flat timing), and ``check-bank-views`` holds the partition's
       to its netlist (see Release 1.3).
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
       database. The partition's views that the top's layout reads are
       written on it. ``check-handoff`` only.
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
one. On the release 1.0 top, in its third whole sign-off run, it had 9% more
total capacitance than sign-off's over the nets that both annotate, and the
top's views written on it lay up to 18.5 ps (SS) and 7.8 ps (FF) from flat
timing, against 3.4 ps for views written on sign-off's extraction of the same
layout. The handed-off views of every release are therefore written on
sign-off's extraction.

Release 1.3
-----------

The 800 MHz hand-off is release 1.3's, in ``build/handoff/1.3/``. Both levels
are laid out through the whole flow from the checkout's sources, which hold
release 1.2's function and the repaired power-up configuration, so each level
has views, extraction and a bus table of its own (the Waitsburg-RQS bus table
of release 1.3). The views of releases 1.1 and 1.2, with the 1.1 top ECO and
the 1.2 partition edit, are made at commit 8daa8e1 (``git checkout 8daa8e1 &&
make``), which also rebuilds releases 1.0, 2.1 and 3.1. Those releases carry
the power-up fault of the configuration capture that 1.3, 2.2 and 3.2 repair
(Waitsburg-RQS implementation plan, APB and configuration).

``make check-bank-views`` times the partition's netlist with sign-off's
extraction, and the view in a one-cell netlist under the same constraints, with
no port delay. It compares each port's setup and hold constraints and
clock-to-output delays and the minimum period at ``clk``. The tolerance is the
top's (9 ps at SS, 7 ps at FF). It does not compare the pulse width values,
only that the view has them. In 1.3 every figure lay within 0.5 ps (SS) and
0.3 ps (FF), the largest at clock-to-output delays of the request, issue, issue
credit and scan outputs. The minimum period is 1149.7 ps in the view and
1149.7 ps in the netlist at SS, and flat timing of both levels finds 1149.7 ps
inside each of the four partitions, so the top has 100.3 ps of minimum-period
slack.

SLVT cells are 0.6% of the 1.3 partition's 22,073 cells, 1.1% of the top's
25,422 and 0.7% of the whole block's 113,714 (``make vt-share``,
``check-slvt-top``, ``check-slvt-all``).

900 MHz grade
-------------

Release 2.2 is the 800 MHz design with ``clk`` at 1.111 ns in functional mode,
built through the whole flow from a copy of the checkout's sources. The
interface delays stay in picoseconds (500 ps in and 600 ps out at the request
ports, 550 ps at the fetch port, 650 ps at the dispatch port), and APB, scan
shift and the outlines, pins and floorplan are as at 800 MHz. Its levels are
``rqs_bank_900mhz`` and ``rqs_sorter_900mhz``. ``make GRADE=900mhz`` builds
them in ``build/rqs_bank_900mhz`` and ``build/rqs_sorter_900mhz``, and plain
``make``, ``make signoff`` and ``make handoff`` include them. The views are in
``build/handoff/2.2/``, with the same files and checks as 1.3's, and the
Waitsburg-RQS bus table of release 2.2 lists the grade's hops. The registers
reset to ``THRESHOLD`` 8 and ``AGE_LIMIT`` 16. Every figure in this section
comes from ``make signoff`` on a clean checkout of 6b8a286.

The grade's top repairs without the partition output budgets that the 1.3
and 3.2 tops hold (Waitsburg-RQS implementation plan, Port budgets), because
its region placement keeps the shares within them.

``check-bank-views`` found every figure of the 2.2 partition within 6.1 ps (SS)
and 2.4 ps (FF), the largest at the setup constraint of ``issue_credit_in[0]``
at both corners. The minimum period is 1047.4 ps in the view and 1047.4 ps in
the netlist at SS, and flat timing of both levels finds 1047.4 ps inside each
of the four partitions, so the top has 63.6 ps of minimum-period slack.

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
     - 270.1 (``u_bank0``)
     - 340.5 (``u_bank1``)
     - 25.9 (``u_bank0``)
     - 24.7 (``u_bank2``)
   * - request credit
     - 237.3 (``u_bank0``)
     - 547.5 (``u_bank0``)
     - 49.8 (``u_bank1``)
     - 28.3 (``u_bank2``)
   * - issue
     - 294.6 (``u_bank2``)
     - 491.8 (``u_bank3``)
     - 39.2 (``u_bank3``)
     - 14.7 (``u_bank2``)
   * - issue credit
     - 260.7 (``u_bank0``)
     - 359.6 (``u_bank1``)
     - 26.2 (``u_bank3``)
     - 32.8 (``u_bank2``)
   * - configuration
     - 338.9 (``u_bank2``)
     - 214.5 (``u_bank1``)
     - 28.9 (``u_bank0``)
     - 24.7 (``u_bank2``)
   * - scan
     - 242.5 (``u_bank2``)
     - 194.8 (``u_bank1``)
     - 34.5 (``u_bank3``)
     - 14.2 (``u_bank3``)
   * - reset (``rst``)
     - 450.7 (``u_bank3``)
     -
     - 63.9 (``u_bank0``)
     -
   * - scan enable (``scan_en``)
     - constant in both modes
     -
     - constant in both modes
     -

The request credit outputs of ``u_bank0`` have the largest share.
``req_credit_out[1]`` runs from the partition's station register to the west
end's credit register ``u_west.credit[6]``, and 491.6 ps of its 547.5 ps lie at
the top level, which leaves 119.1 ps of its budget. The issue outputs of
``u_bank3`` take 491.8 ps, and the reset input 450.7 ps. ``rst`` comes from the
distribution register ``u_reset.bank_reset[3]`` in the west end, which the
grade places beside the core reset synchronizer (the reset path from ``rst_n``
has a bound of 60% of the period in ``func``), so its net crosses three
partitions' length to ``u_bank3``. Every minimum share is at least +14.2 ps at
FF (scan outputs of ``u_bank3``). Flat setup slack is +21.2 ps at SS, and hold
slack +34.1 ps at SS and +9.0 ps at FF.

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
     - 313.2 ps
     -
     - 190.0 ps
     -
   * - ``u_bank0``
     - 310.7 ps
     - -2.5 ps
     - 193.2 ps
     - +3.1 ps
   * - ``u_bank1``
     - 325.6 ps
     - +12.4 ps
     - 197.1 ps
     - +7.1 ps
   * - ``u_bank2``
     - 316.7 ps
     - +3.5 ps
     - 190.0 ps
     - 0.0 ps
   * - ``u_bank3``
     - 329.4 ps
     - +16.2 ps
     - 200.0 ps
     - +10.0 ps

Sign-off's own figures for the top's registers are an insertion of 313.2 ps, a
skew of 26.4 ps and port registers within 8.5 ps of the mean, against the limit
of 5% of the period (55.6 ps) or 30 ps. In the partition the port registers lie
within 6.2 ps of the mean.

Threshold-voltage plan
~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps with all three flavours at SS and gives the registers RVT
(the scan flops ``SDFHx1`` are RVT). The clock trees are LVT
(``BUFx12f`` in the partition). Repair may take LVT or SLVT cells only where a
path misses, so most cells stay RVT. The cap is 32% SLVT at each level and
over the whole design. The own checks (``check-slvt``, ``check-slvt-top``,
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
       gates (269 LVT, 5 SLVT), clock tree (200 LVT), repair, hold and port
       buffers (126 LVT, 34 SLVT)
   * - ``rqs_sorter_900mhz``
     - 25,145
     - 7.8%
     - 1.3%
     - repair, hold and port buffers (1,024 LVT, 205 SLVT), synthesis logic
       (488 LVT, 124 SLVT), clock tree (430 LVT), the east end's registers and
       gates (10 LVT)
   * - Whole design
     - 116,425
     - 4.9%
     - 0.7%
     -

Power at 900 MHz
~~~~~~~~~~~~~~~~

Sign-off's power at its default corner (TT), with the sustained workload's
activity and the SRAM powers scaled with the clock (1.35, 2.8125 and
5.625 mW):

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Leakage
   * - Partition (each)
     - 24.93 mW
     - 1.038 mW
   * - Top, partitions included
     - 121.37 mW
     - 0.271 mW (own cells)

Most of the power is the SRAMs' (116.1 mW of the top's 121.4 mW). The static
drop is 0.35% in the partition and 1.15% at the top, against the split of 0.5%
and 2.5%.

64-bucket derivative
--------------------

Release 3.2 has 64 buckets a bank and runs ``clk`` at 1.25 ns. It is the
800 MHz design with the derivative's patch, built through the whole flow from a
patched copy of the checkout's sources, and the interface note gives the
figures that change with the number of sets (64-bucket derivative). Its levels
are ``rqs_bank_64`` and ``rqs_sorter_64``. ``make DERIVATIVE=64`` builds them
in ``build/rqs_bank_64`` and ``build/rqs_sorter_64``, and plain ``make``,
``make signoff`` and ``make handoff`` include them after the grade. The
implementation plan derives the outlines (64-bucket derivative). Every figure
in this section comes from ``make signoff`` on a clean checkout of 6b8a286.

Views
~~~~~

``make handoff`` writes the derivative's views into ``build/handoff/3.2/``,
with the same files and checks as 1.3's (see Hand-off views). The final
databases are in ``build/rqs_bank_64`` and ``build/rqs_sorter_64``, and the
whole sign-off runs in ``build/signoff/rqs_bank_64`` and
``build/signoff/rqs_sorter_64``. ``make handoff`` also writes the
Waitsburg-RQS bus table of release 3.2.

``check-bank-views`` found every figure of the 3.2 partition within 7.7 ps (SS)
and 4.4 ps (FF), the largest at the setup constraint of ``issue_credit_in[0]``
at both corners. The minimum period is 1183.8 ps in the view and 1183.8 ps in
the netlist at SS.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 395.982 by 113.67 um, as tall as the 128-bucket block and 62.3 um
shorter. The partitions are 72.36 by 105.03 um, placed at x = 20.304, 98.064,
175.824 and 253.584 um and y = 8.64 um.

The partition has the ports of the 128-bucket partition but for the set fields
of the request streams, which take 4 bits at 16 sets: 749 pins on the west
edge, 864 on the east edge and ``clk``, ``rst`` and ``scan_en`` on the south
edge, on the same layers and in the same order along each edge. The heights of
the edge pins differ, because the M4 keep-out beside the macro columns spans
the tag column and the pin script spreads the pins over the slots that remain.
A west pin and the east pin that it continues keep one height, so abutting
partitions still meet. The south pins stay around the middle of the narrower
edge (``clk`` at x = 36.204 um).

The top has the ports of the 128-bucket top on the same edges and in the same
regions. The pin placer chooses each pin's place within its region, so the
positions and the order along each edge differ, and they must be taken from
the 3.2 abstract.

Budgets and clocks
~~~~~~~~~~~~~~~~~~

The top's port budgets are the specification's, as in Top's port budgets
below. The partition keeps one set of budgets for all four placements, 60% of
the period at every port against its mean clock arrival (750 ps in ``func``,
6 ns in ``shift``), with minimum delays of 0. The plan's derivation holds,
since the period and the 5 um gaps are those of 1.3. The top's repair holds
every partition output that only top cells load to its budget outside the
partition, as 1.3's does.

Flat timing of both levels holds the budgets in all four placements in both
modes at SS and FF. The worst share is that of ``u_bank3``'s issue outputs,
718.6 ps of 750 ps at SS, and every minimum share is at least +6.7 ps at FF
(scan outputs of ``u_bank3``). Each partition's minimum period is 1183.8 ps in
all four placements, as its view gives, on the age scan's set counter. Flat
setup slack is +66.2 ps at SS, hold slack +33.3 ps at SS and +10.6 ps at FF.
Port-register skew is 9.7 ps in the partition and 24.7 ps at the top.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Sign-off adds 1.2 mW per 32x46 macro and 5 mW per 256x128 macro, as
specified. The specification gives no power for the 64x64 macro, and sign-off
takes the 128x64 macro's 2.5 mW for it as an upper bound, because the word
width and access rate are the same and the bit line is half as long. This is
an assumption, and the derivative's power and static drop figures rest on it.
The static drop shares are 0.5% for a partition and 2.5% for the top, as at
128 buckets. The bumps keep the pad grid of the 128-bucket block over the
shorter die, and ``make top-bumps`` writes sign-off's feed points from the
final layout.

At TT with the sustained workload's activity a partition draws 20.87 mW and the
whole block 102.84 mW. The static drop is 0.27% in the partition and 0.97% at
the top. Both rest on the 64x64 macro's assumed power. SLVT cells are 0.2% of
the partition's, 3.7% of the top's and 1.2% of the whole block's 95,089.

Scan
~~~~

Each partition holds 4,175 scan flops on its eight chains. In the assembled
netlist the eight chains through the four partitions and the top hold 2,848 to
2,854 flops each, and the top's own chain 101 (``check-scan-shift``).

Limits
~~~~~~

- The 64x64 macro's power is assumed, as above.
- The SRAM timing rests on the kit's typical-only views with a 10% derate, as
  at 128 buckets, so every timing figure through an SRAM is an estimate.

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
With the bound kept, the views of the release 1.0 layouts came out optimistic
by the block's clock insertion: 288.4 ps (SS) and 170.4 ps (FF) at ``rst_n``,
45.5 ps and 27.8 ps at ``presetn``. A chip that bounds these pins from the pin
must count that insertion itself.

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

``make check-top-views`` on the 1.3 layouts in ``make signoff`` on a clean checkout of 6b8a286
found the views this close to flat timing, within 3.4 ps at SS and 3.1 ps at
FF, where ``view - flat`` is the range over the group's ports:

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
     - -84.2 to 267.1
     - -0.2 to +1.1
     - -75.7 to 103.4
     - -0.1 to +0.7
   * - request
     - hold constraint
     - 176.7 to 228.4
     - -0.3 to +0.2
     - 128.4 to 151.1
     - -0.2 to +0.1
   * - ready
     - latest clock-to-output
     - 662.7 to 697.4
     - +0.4 to +0.7
     - 368.5 to 385.2
     - +0.4
   * - ready
     - earliest clock-to-output
     - 457.7 to 482.5
     - 0.0 to +0.1
     - 251.4 to 262.3
     - 0.0
   * - fetch ready
     - setup constraint
     - 158.1
     - +0.1
     - 49.3
     - +0.1
   * - fetch ready
     - hold constraint
     - 221.4
     - -0.1
     - 147.9
     - -0.1
   * - fetch
     - latest clock-to-output
     - 488.1 to 759.6
     - +0.3 to +0.6
     - 273.6 to 413.3
     - +0.1 to +0.4
   * - fetch
     - earliest clock-to-output
     - 411.4 to 428.9
     - -0.1 to +0.1
     - 235.6 to 243.7
     - -0.1 to +0.1
   * - dispatch ready
     - setup constraint
     - 84.8
     - -0.3
     - 15.6
     - -0.2
   * - dispatch ready
     - hold constraint
     - 239.0
     - +0.4
     - 154.6
     - +0.2
   * - dispatch
     - latest clock-to-output
     - 480.3 to 704.1
     - +0.3 to +0.7
     - 274.6 to 387.2
     - +0.1 to +0.4
   * - dispatch
     - earliest clock-to-output
     - 404.6 to 493.9
     - -0.3 to +0.1
     - 237.0 to 274.4
     - -0.2 to +0.1
   * - APB
     - setup constraint
     - 649.1 to 1060.7
     - -0.3 to -0.2
     - 320.5 to 503.6
     - -0.2 to -0.1
   * - APB
     - hold constraint
     - -86.4 to -5.1
     - +0.3
     - -37.1 to 3.8
     - +0.2
   * - APB
     - latest clock-to-output
     - 211.0 to 348.9
     - +0.5
     - 105.1 to 172.6
     - +0.3 to +0.4
   * - APB
     - earliest clock-to-output
     - 175.9 to 280.6
     - +0.2
     - 90.0 to 144.1
     - +0.2
   * - scan
     - setup constraint
     - -138.0 to -74.7
     - +1.1 to +3.4
     - -97.3 to -69.7
     - +1.1 to +3.1
   * - scan
     - hold constraint
     - 178.4 to 232.7
     - -2.8 to -0.9
     - 126.1 to 150.8
     - -2.7 to -1.0
   * - scan
     - latest clock-to-output
     - 558.6 to 651.6
     - +0.2 to +0.6
     - 310.5 to 359.6
     - +0.1 to +0.3
   * - scan
     - earliest clock-to-output
     - 481.4 to 564.3
     - -0.3 to +0.1
     - 270.0 to 313.6
     - -0.2 to 0.0
   * - APB scan
     - setup constraint
     - 50.2
     - -0.2
     - 17.2
     - -0.1
   * - APB scan
     - hold constraint
     - -2.4
     - +0.3
     - 10.5
     - +0.2
   * - APB scan
     - latest clock-to-output
     - 202.4
     - +0.4
     - 101.4
     - +0.3
   * - APB scan
     - earliest clock-to-output
     - 169.9
     - +0.2
     - 87.2
     - +0.2
   * - scan enable, ``clk``
     - setup constraint
     - 224.4
     - -1.1
     - 112.6
     - -0.5
   * - scan enable, ``clk``
     - hold constraint
     - 192.8
     - -0.4
     - 122.9
     - -0.4
   * - scan enable, ``pclk``
     - setup constraint
     - 223.5
     - +0.4
     - 130.9
     - +0.5
   * - scan enable, ``pclk``
     - hold constraint
     - -77.6
     - -0.3
     - -53.5
     - -0.3
   * - core reset
     - setup constraint
     - 45.2
     - +0.7
     - -2.1
     - +0.6
   * - APB reset
     - setup constraint
     - 830.2
     - -0.1
     - 409.6
     - 0.0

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
``u_bank3``'s issue and scan outputs. The top's repair also holds every
partition output that only top cells load to its budget outside the
partition, at 1.3 and 3.2 (Waitsburg-RQS implementation plan, Port budgets).

The share is the input or output delay that would give the partition's own
check the flat arrival or required time at the port, counted from the
partition's mean clock arrival in flat timing. The table gives the worst share
over the four placements and the partition where it occurs, in ``func`` from
the flat timing of the 1.3 levels (``make check-flat-timing``) in the
clean run at 6b8a286. The ``shift`` shares are the same paths against
6 ns.

.. list-table::
   :header-rows: 1

   * - Port group
     - Input max, SS (of 750 ps)
     - Output max, SS (of 750 ps)
     - Input min, FF (of 0)
     - Output min, FF (of 0)
   * - request (``req_in_*``, ``req_out_*``)
     - 331.2 (``u_bank0``)
     - 353.5 (``u_bank1``)
     - 36.0 (``u_bank3``)
     - 24.8 (``u_bank2``)
   * - request credit (``req_credit_*``)
     - 238.2 (``u_bank0``)
     - 450.1 (``u_bank0``)
     - 47.3 (``u_bank1``)
     - 27.0 (``u_bank2``)
   * - issue (``issue_in_*``, ``issue_out_*``)
     - 287.1 (``u_bank2``)
     - 574.0 (``u_bank3``)
     - 38.0 (``u_bank3``)
     - 15.4 (``u_bank2``)
   * - issue credit (``issue_credit_*``)
     - 275.7 (``u_bank0``)
     - 396.4 (``u_bank1``)
     - 46.2 (``u_bank1``)
     - 49.1 (``u_bank2``)
   * - configuration (``cfg_in_*``, ``cfg_out_*``)
     - 332.0 (``u_bank2``)
     - 196.4 (``u_bank1``)
     - 38.7 (``u_bank0``)
     - 26.4 (``u_bank2``)
   * - scan (``scan_in*``, ``scan_out*``)
     - 226.6 (``u_bank0``)
     - 213.1 (``u_bank1``)
     - 33.6 (``u_bank3``)
     - 18.2 (``u_bank3``)
   * - reset (``rst``)
     - 453.1 (``u_bank3``)
     -
     - 62.2 (``u_bank0``)
     -
   * - scan enable (``scan_en``)
     - constant in both modes
     -
     - constant in both modes
     -

The issue outputs of ``u_bank3`` take the largest share, 574.0 ps, of which
510.0 ps lie at the top level, and keep 176.0 ps of their budget. The request
credit outputs of ``u_bank0`` come next at 450.1 ps: ``req_credit_out[1]`` runs
from the partition's station register to the west end's credit register
``u_west.credit[6]``, and 423.4 ps of it lie at the top level. Every minimum
share is at least +15.4 ps at FF (issue outputs of ``u_bank2``). Flat setup
slack is +100.3 ps at SS, and hold slack +22.4 ps at SS and +8.1 ps at FF.

Clocks and resets
-----------------

``clk`` is 1.25 ns in functional mode and 10 ns in scan shift. ``pclk`` is
10 ns and asynchronous to ``clk``. The clock reaches the partitions through a
spine in the south channel that is trimmed against the partitions' own
insertion, so the whole core, partitions included, sees one mean arrival.
Sign-off's own figures count one level's registers. The flat timing of the 1.3
levels in ``make signoff`` on a clean checkout of 6b8a286 gives both levels together:

.. list-table::
   :header-rows: 1

   * - Registers
     - Mean insertion, SS
     - Skew to the top's, SS
     - Mean insertion, FF
     - Skew to the top's, FF
   * - top (west and east ends)
     - 311.2 ps
     -
     - 189.9 ps
     -
   * - ``u_bank0``
     - 299.9 ps
     - -11.3 ps
     - 185.5 ps
     - -4.4 ps
   * - ``u_bank1``
     - 317.6 ps
     - +6.4 ps
     - 191.1 ps
     - +1.2 ps
   * - ``u_bank2``
     - 308.2 ps
     - -3.0 ps
     - 183.6 ps
     - -6.3 ps
   * - ``u_bank3``
     - 319.7 ps
     - +8.5 ps
     - 192.9 ps
     - +3.0 ps

Sign-off's own figures for the 1.3 top's registers are an insertion of
311.2 ps, a skew of 35.3 ps and port registers within 20.4 ps of the mean,
against the limit of 5% of the period (62.5 ps) or 30 ps. In the partition the
port registers lie within 15.2 ps of the mean.

Each reset is held low for at least 4 cycles of its own clock; the interface
note gives what each does. The core reset reaches the partitions through a
pipelined distribution in the south channel, one hop a partition, which the
Waitsburg-RQS bus table lists with the other long buses.

Buses
-----

The Waitsburg-RQS bus table of each release (1.3, 2.2 and 3.2) gives, for
every long bus and every hop from the west end through the partitions to the
east end, its width, stations, layers, length, repeaters and worst flat slack.
``make bus-table`` (part of ``make handoff``) writes it from the final
databases and the logs of ``make check-flat-timing``, so its slacks rest on
sign-off's netlists and extraction like the flat timing figures. It names the
commit it was made at, marked ``with local changes`` where the working tree
differed from it in anything but the recorded figures and the table itself.
The tables of older releases stay as their releases' records and are no longer
made.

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
copies of those views without it (``scripts/macro_power_view.py``). Their
timing tables are unchanged.

Sign-off's power of release 1.3 at TT, with the sustained workload's activity,
in ``make signoff`` on a clean checkout of 6b8a286:

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Leakage
   * - Partition (each)
     - 22.27 mW
     - 1.038 mW
   * - Top, partitions included
     - 108.33 mW
     - 0.269 mW (own cells)

The SRAMs draw 103.6 mW of the top's 108.3 mW. The static drop is 0.31% of the
supply in the partition and 1.01% at the top, with the bumps above as the only
sources.

Scan
----

Chains 0 to 7 run on ``clk`` from the west end through the four partitions to
the east end. Chain 8 holds the ``pclk`` flops. Scan flops have inverting
outputs. ``make check-scan-shift`` shifts a pattern through every chain of the
assembled netlists and gives each chain's length and polarity. In the 1.3
layouts chains 0 to 7 hold 3,333 to 3,339 flops each and chain 8 holds 102.

Known limits
------------

- The kit's SRAMs have typical-only timing views and no layout. Every timing
  figure through an SRAM is an estimate, and the GDS of both levels holds
  empty SRAM cells, which sign-off reads as their LEF pins.
- ASAP7 has one set of RC rules, so the slow and fast corners share one
  extraction.
- The top's own abstract, SPEF and mode SDC are read back by ``make
  check-handoff`` only, and its Liberty views are also held to flat timing by
  ``make check-top-views``. No level above reads them here.
- The top's layout reads the partition's views on the layout tool's
  extraction at every release. Its sign-off and the hand-off read the views on
  sign-off's extraction, which ``make check-bank-views`` holds to the
  partition's netlist. Read through the layout's view, a partition output's
  share outside the partition came out 43 ps above the flat figure on
  sign-off's extraction in the 1.3 top layouts made while the top's repair of
  the output budgets was set up.
- ``make check-top-views`` compares the setup, hold and clock-to-output arcs
  only, not the views' minimum period or pulse width. ``make
  check-bank-views`` compares the minimum period too, and only checks that a
  pulse width constraint is there. Neither compares the typical corner.
- The grade's bench clock has phases of 555 and 556 ps, because the bench's
  1 ps time precision can't halve 1.111 ns. Every run prints the period that
  it measured.
- Sign-off's DRC reads only the windows that it draws: 111 of the top's 552
  and 36 of the partition's 99 at 1.3 and 2.2, and 96 of the top's 480 and 36
  of the partition's 88 in 3.2. No run checked every window.
