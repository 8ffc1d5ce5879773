Waitsburg-RQS integration notes
===============================

These notes are for the chip team that places ``rqs_sorter`` between the
traversal units and the node cache. The port behaviour is given in the
Waitsburg-RQS interface note, and the structure in the Waitsburg-RQS
implementation plan.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the final routed
database of the same commit, each level into a folder of its own. The make
variables ``BANK_FINAL`` and ``TOP_FINAL`` name the folders that hold the two
final databases (``final.odb``, ``final.v``, ``final.spef``, ``final.gds``);
by default they are the flow's own, ``build/rqs_bank`` and
``build/rqs_sorter``. ``make check-handoff`` then reads every view back.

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
     - ``rqs_bank_{slow,typical,fast}.lib``
     - ``rqs_sorter_{slow,typical,fast}.lib``
     - The top's synthesis, flow and sign-off read the partition's views.
       ``check-handoff`` reads all six. Nothing reads the top's views yet.
   * - Netlist, scan chains stitched
     - ``rqs_bank.v``
     - ``rqs_sorter.v``
     - The assembled-netlist simulations and ``check-slvt-all`` read the
       flow's copies, and the flat timing script reads sign-off's.
       ``check-handoff`` links both against the abstracts and views.
   * - SPEF
     - ``rqs_bank.spef``
     - ``rqs_sorter.spef``
     - ``check-handoff`` only. The flat timing script reads sign-off's own
       extraction instead.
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
(``rcx_patterns.rules``), so all three extractions are the same, and the
partition's sign-off writes three identical SPEF files. One SPEF a level
therefore serves every corner. It is the layout tool's extraction that the
flow writes with the final database. Sign-off extracts afresh with its own
extractor, and on the top's layout that the third whole sign-off of the top
read, the two differ by 9% in total capacitance over the nets that both
annotate. The flat timing figures come from sign-off's extraction.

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
handoff``) writes it from the final databases and its own flat timing
sessions on the handed-off netlists and SPEF.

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
- The top's own abstract, Liberty views, SPEF and mode SDC are read back by
  ``make check-handoff`` only; no level above reads them here.
- Sign-off's DRC reads 111 of the top's 552 windows and 36 of the
  partition's 99. No run checked every window.

