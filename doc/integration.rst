Waitsburg-RQS integration notes
===============================

These notes are for the chip team that places ``rqs_sorter`` between the
traversal units and the node cache. The port behaviour is given in the
Waitsburg-RQS interface note, and the structure in the Waitsburg-RQS
implementation plan.

Hand-off views
--------------

``make`` builds every view from the repository. The files land in ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - Partition ``rqs_bank``
     - Top ``rqs_sorter``
   * - GDS
     - ``build/rqs_bank/final.gds``
     - ``build/rqs_sorter/final.gds`` (partitions merged)
   * - LEF abstract
     - ``build/rqs_bank/views/rqs_bank.lef``
     -
   * - Liberty, one file a corner
     - ``build/rqs_bank/views/rqs_bank_{slow,typical,fast}.lib``
     -
   * - netlist
     - ``build/rqs_bank/final.v``
     - ``build/rqs_sorter/final.v``
   * - SPEF
     - ``build/rqs_bank/final.spef``
     - ``build/rqs_sorter/final.spef``
   * - SDC
     - ``constraints/rqs_bank.sdc``
     - ``constraints/rqs_sorter.sdc``

The partition's Liberty views are written one corner per session, from its
SDC without driving cells, so that the fast view carries the fast
clock-to-output delay. The SRAM timing inside them rests on the kit's
typical-only SRAM views with a 10% derate, so every figure that passes
through an SRAM is an estimate.

Outline and pins
----------------

The block is a rectangle of about 458 by 114 um with the traversal units on
its west edge and the node cache and intersection units on its east edge.
Requests and ``reqN_ready`` are on the west edge. The fetch and dispatch ports
are on the east edge. ``clk`` is at the middle of the south edge. ``rst_n``,
``scan_en``, ``scan_mode`` and the scan ports are on the south edge, and the APB
port with ``pclk`` and ``presetn`` is on the south edge at the west end.
Signals route M1 to M7. M8 and M9 carry the supply mesh.

Budgets
-------

All delays count from the mean clock arrival at the block's registers.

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

Clocks and resets
-----------------

``clk`` is 1.25 ns in functional mode and 10 ns in scan shift. ``pclk`` is
10 ns and asynchronous to ``clk``. The clock reaches the partitions through a
spine in the south channel that is balanced against the partitions' own
insertion, so the whole core, partitions included, sees one mean arrival.
Each reset is held low for at least 4 cycles of its own clock; the interface
note gives what each does.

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

Scan
----

Chains 0 to 7 run on ``clk`` from the west end through the four partitions to
the east end. Chain 8 holds the ``pclk`` flops. Scan flops have inverting
outputs. ``make check-scan-shift`` shifts a pattern through every chain of the
assembled netlists and gives each chain's length and polarity.
