Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases was checked against the plan later, and the plan as changed by
those cases was reviewed again in the same way. Each row gives the failing
case, its severity, the fix that the plan took, and the test or run that
covers it. Test names are the testbench's runs (``+test=NAME``) and cases
within them. The directed cases are split between two runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``directed_a``
     - R1, R2, R3, R5, R15, the set folding of R16, T1, T2, T14, victim order
       in every set, seed change
   * - ``directed_b``
     - R4, R7, R8, S1, S2, S4, T5, ages of every bucket, 1,000-cycle holds
   * - ``resets``
     - R9, R10, S3, T6, T8 (seed 2, from a random start), T12
   * - ``power_up``
     - T8 at power-up
   * - ``sweep``
     - T7, a reset in each cycle of a configuration transfer
   * - ``workload``
     - R6, S5, T3, T10
   * - ``random``
     - T9, T15, backpressure

R16's 64-bucket build is ``make bench-64``. R11 to R14 are covered by sign-off
and the floorplan check.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Threshold 8, one node every cycle. Request 8 is compared in the cycle
       in which request 7 fills the bucket, still sees it open and writes slot
       8 into a list issued with 8 rays. At threshold 16, slot 16 wraps onto
       slot 0.
     - serious
     - The fill is decided in the compare stage from the count flops, which
       every older request has already updated, so the next request sees the
       bucket issuing.
     - directed: 20 requests to one node every cycle on one port and on four
       ports, thresholds 1, 8 and 16
   * - R2
     - An insert into the oldest bucket and a displacement of that bucket one
       cycle later read and write its row at one edge, and the macro returns
       the old lane. Same for an age-out granted in the cycle of an insert,
       and a bucket opened and displaced back to back.
     - serious
     - The ray write of the write stage is forwarded into any read of its row
       at the same edge. The victim is the bucket opened earliest, by an
       opening-order record per set.
     - directed: each sequence, with the scoreboard checking every ray once
   * - R3
     - A fill's issue read and a displacement's victim read need the single
       ray read port in one cycle.
     - serious
     - The victim read goes first and the grant waits one cycle, which gives
       12 cycles to the fetch register, at the limit.
     - directed: fill and displacement two cycles apart, both lists and the
       latency checked; an assertion on the read port in the bank
   * - R4
     - An aged-out bucket's node is only in its tag way, whose read port
       serves a request every cycle.
     - serious
     - A node lookup takes one request cycle. Fills and displacements take
       their node from the pipeline and need none.
     - directed: age-out of a one-ray bucket under traffic to other sets;
       workload run reports throughput with age-outs
   * - R5
     - Eight 16-ray lists from four banks at once: the later lists' first
       words follow their fetches by 5 to 7 cycles.
     - serious
     - A fetch is offered only with at most three dispatch words ahead.
     - directed burst; a monitor on every fetch of every run
   * - R6
     - Random hashing gives four distinct banks 9% of the time, so random
       traffic cannot reach four requests a cycle.
     - serious
     - The sustained workload is defined as one request per bank per cycle
       under the hash, each node receiving the threshold of requests.
     - workload run, ``FIGURE requests_per_cycle``; random traffic reported
       beside it
   * - R7
     - Threshold 1, issue credits exhausted, then five nodes to one set: all
       four buckets issue and no bucket can be displaced.
     - serious
     - The request waits in the compare stage while the arbiter, read port and
       issue stream run on.
     - directed case, and random runs with ``fetch_ready`` or
       ``dispatch_ready`` low for 1,000 cycles at thresholds 1 and 16
   * - R8
     - The threshold lowered below a bucket's count never fires an equality
       test, and the 17th ray wraps. Same for a write of 0 or 17 to 31, and an
       age limit lowered below a bucket's age.
     - serious
     - Full at a count at least the threshold or 16, aged out at an age at
       least the limit, and the age scan also issues a bucket whose count has
       reached a lowered threshold. Out-of-range writes fail with
       ``apb_pslverr``.
     - directed: threshold 16 to 8 with 18 rays, a write of 20, age limit 50
       to 30
   * - R9
     - A core reset alone returns the core's copy of the configuration to its
       default while the APB register keeps the written value.
     - serious
     - The core raises ``need`` from reset and the APB side sends the
       registers again; ``reqN_ready`` waits for it.
     - resets run: write 4, pulse ``rst_n`` alone, one list of 4
   * - R10
     - The core reset falls shortly before an edge while a request is offered
       and ready is high; the core drops a transfer that the sender counts.
     - serious
     - Superseded by S3: the reset is synchronized for assertion too, and the
       same clocked signal resets the port logic and gates ready and valid.
     - resets run: reset at random points within a cycle, with a monitor that
       fails any transfer after the reset takes effect
   * - R11
     - The macros alone draw 69 mW over 0.05 mm2; a 2% share for the top
       fails at the kit's drop per bump.
     - serious
     - Share 0.5% for a partition and 2.5% for the top; bumps feed over their
       pad footprint.
     - sign-off ``ir`` at both levels with the bump map
   * - R12
     - The first outline gave 59.5% by OpenROAD's measure, not 54%.
     - serious
     - Utilization is OpenROAD's measure on the final layout; first outline
       88 x 105 um.
     - floorplan check script in CI; final layout's figure in the run record
   * - R13
     - An oldest-first search over 128 ages in one cycle is about 35 logic
       levels.
     - minor
     - No search at all: fills and displacements queue in order, and a scan
       finds aged-out buckets one set a cycle.
     - placed timing of the bank at SS
   * - R14
     - With ``scan_en`` held at 1 in the flow's SDC, clock gates pass no edge
       in the timer, so shift paths get no hold repair.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free.
     - sign-off hold in ``shift`` at the fast corner
   * - R15
     - A bucket reopened in a row that held 16 rays ages out with 3; valid
       bits from the macro would send 13 old rays.
     - minor
     - Slot valid bits come from the count.
     - directed case
   * - R16
     - 100 buckets give 25 sets, and a 5-bit set index reaches sets with no
       state.
     - minor
     - The set index is reduced modulo the set count; an elaboration
       assertion holds the range.
     - ``make bench-64``, outside the sign-off bench

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A request stalled at the bank's entry holds the tag read port that the
       lookups of waiting buckets need, so the bucket and the request wait
       for each other.
     - serious
     - A held request replays its tag read only when no lookup wants the
       port; lookups have first priority. With fills carrying their node,
       only age-outs need lookups at all.
     - directed: one set filled and waiting with issue credit exhausted, then
       a request to that set, then credit returned
   * - S2
     - With ``fetch_ready`` low, a bypassed list's first dispatch word leaves
       before its fetch transfer.
     - serious
     - A list's words enter the dispatch queue only at its fetch transfer,
       and the limit of 4 cycles is measured from that transfer.
     - directed case with ``fetch_ready`` low for 20 cycles; a monitor on
       every list that no word precedes its fetch
   * - S3
     - The asynchronously asserted reset pulls ready low inside the
       neighbours' setup window.
     - serious
     - Both resets are synchronized for assertion and release, and the
       clocked reset gates ready and valid in the same cycle as it resets the
       port logic.
     - resets run: mid-traffic core reset with a transfer monitor
   * - S4
     - Saturated ages with a fixed index tie-break starve one bucket while
       lower buckets keep refilling.
     - serious
     - No tie-break by index remains: queues are first in, first out, and
       the age scan visits every set in turn.
     - directed: a one-ray bucket ages out under refilling traffic with a
       slow fetch port
   * - S5
     - With nodes interleaved, lookups for waiting full buckets cost request
       cycles and throughput falls to about 3.78.
     - serious
     - The node queue holds the nodes of filled buckets, so their issue needs
       no lookup; the workload interleaves nodes.
     - workload run with interleaved nodes

Review of the changed plan
--------------------------

The plan as changed by the second review (node queue, victim buffer, age
scan, staging, synchronized resets) was reviewed again from the requirements
and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Age limit 0: the scan marks a bucket in the cycle after it opened and
       its lookup reads the tag row at the edge of the tag write, so the list
       leaves with the previous node.
     - serious
     - Tag forwarding corrects lookups as it corrects requests.
     - directed: age limit 0 with opens every cycle, node of every list
       checked
   * - T2
     - With 15 entries, a fill and a scan decision in one cycle both see room
       and push 17 entries into 16.
     - serious
     - The scan counts promised entries and a same-cycle fill.
     - assertion on the node queue; directed: threshold 1 with age limit 0
   * - T3
     - Staging with word 1 and the descriptor in one macro serves a quarter
       of a list a cycle, below the demand at thresholds 9 to 15.
     - serious
     - Words alternate between the macros; descriptors are in a 32-entry
       flop queue.
     - workload run at thresholds 8, 12 and 16
   * - T4
     - Two lists from two banks in one cycle: the second is staged and misses
       12 cycles, and the figure as defined takes every list.
     - serious
     - Without contention is defined as a list alone in the sorter; a list
       waits in its landing queue for the fetch register rather than being
       staged when it can.
     - latency run, isolated lists only
   * - T5
     - Four buckets of one set age out together; the scan issues one a visit,
       so the last waits over 64 cycles.
     - minor
     - The bound is stated as 160 cycles.
     - directed age-out case
   * - T6
     - An APB reset after a write returns the registers to values equal to
       what was last sent, so nothing is sent and the core keeps the write.
     - serious
     - A pending flag set by the APB reset and every write starts the
       transfer.
     - resets run: write 4, APB reset alone, one list of 16
   * - T7
     - A transfer in flight at a core reset carries a snapshot older than a
       later write, and the core takes requests with it.
     - minor
     - After reset the core acknowledges a request that is already high
       without capturing it, and captures the next.
     - resets run: core reset during each phase of a transfer
   * - T8
     - Both resets together, with the core reset shorter: the core leaves
       reset first and takes the old values. At power-up the APB side runs
       from its power-up state until ``presetn`` has passed its ``pclk``
       synchronizer, so the old values are registers that nobody reset or
       wrote, and the ports open with them while ``presetn`` is still low.
     - serious
     - ``presetn`` is synchronized into ``clk`` as well, and the core takes
       no configuration while it sees ``presetn`` low. A transfer that
       arrives then is acknowledged without being taken, so after a core
       reset the ports open only with a configuration sent after the APB
       reset has ended, or taken before the core saw ``presetn`` fall. The
       snapshot has no reset, so it never changes under the core's
       sampling.
     - ``power_up`` run: many random start states, both resets at their
       minimum lengths, with ``pclk`` running and with ``pclk`` starting
       after ``rst_n`` has risen; the power-up case of the four-state reset
       check (``make check-reset-x``); resets run: both resets at minimum
       length from a random start
   * - T9
     - A request taken before a seed change but hashed after it lands in the
       other mapping.
     - minor
     - The specification names the instant of hashing and the window in
       which a checker accepts either seed.
     - random run with seed writes
   * - T10
     - The throughput claim cannot hold below threshold 4 (one fetch a
       cycle) or with buckets held past the age limit.
     - minor
     - The claim is stated for thresholds 8 to 16 with no age-outs.
     - workload run
   * - T11
     - The port budget text gave 60% inside each partition.
     - minor
     - Corrected to 40% inside each, 20% for the gap and skew.
     - sign-off slack of the partition and flat timing of the top
   * - T12
     - Synchronizer and distribution depths make a bound of 4 edges for the
       outputs to fall unreachable.
     - minor
     - The depths are stated and the bound is 5 edges.
     - resets run: a monitor on the edge at which outputs fall
   * - T13
     - The east ray SRAM column, and the second staging SRAM, face the back
       of their neighbour with no room for pin access.
     - minor
     - A pin-access channel of at least 5 um between them.
     - floorplan check script
   * - T14
     - Both forwarding stages write one way (open, then displace back to
       back); if the older wins, a ray joins the wrong list.
     - serious
     - The newer stage wins.
     - directed: open, displace and hit of one way on consecutive cycles
   * - T15
     - A list read from the staging but not yet in the fetch register is
       passed by a list that finds the staging "empty".
     - minor
     - A list in flight from the staging counts as staged.
     - random run with fetch and dispatch backpressure

The same review asked how the order of aged-out lists, the age at an open on
a tick, the sampling of resets and the detection of the handshake should be
read; the specification now states each. It also asked which reading of
"oldest first" holds. We read it as the choice of the displaced bucket, and
issue ready lists first in, first out; the interface note says so.

Closure review
--------------

The layouts, checks and repository as they stood after the first whole
sign-off runs were read again for closure. Each finding, what we found at its
cause and what was done:

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix
     - Evidence
   * - C1. The top's ``drc`` failed rule M4.W.3 with 1,987 markers inside
       the partitions' GDS; the partition's own run, on 36 of 99 windows,
       passed.
     - The grid generator sized the pads of the M4-M5 vias on the SRAM
       supply pins to the pins, 0.096 um tall. The kit's SRAMs have no
       layout, so the pads stood alone in the partition's GDS.
     - A hook after the grid generator gives those vias one cut and a
       0.072 um pad.
     - No M4.W.3 marker in the top's run; record of the partition's M4 pads.
   * - C2. 54 pins over the slew limit at SS at the top.
     - The first staging SRAM faced away from the landing registers that
       write it, and their nets ran round it on M7.
     - The SRAMs face each other, with the whole east end's logic between
       and under them; the cells that global placement pushed into the west
       end are moved back.
     - No slew miss; record of the second east end.
   * - C3. Surviving mutants: two APB terms, the landing hold bit, a ray
       SRAM read enable, a tag forwarding bit, an age bit, a write clock and
       the count of a second issue beat.
     - The bench never met the cases that show them: an APB error response
       checked only with ``pready``, two APB accesses back to back, the
       east end's turn with the fetch path held, forwarding in ways 1 to 3,
       and age-outs judged to the tick. The second beat's count is read by
       nothing.
     - New directed cases, each checking a rule that the interface note now
       states. The second beat's count field is zero (RTL change for this
       finding), so the count crosses the partitions once a list.
     - Final draws: top 29 of 30 (control 20 of 20), partition 29 of 30
       (control 19 of 20). The survivors (a ray SRAM read enable, a ray
       SRAM write clock, the count register's load enable) can't be seen at
       any port; the Waitsburg-RQS release notes give why (Mutant survivors).
   * - C4. The top's make rules and a second README stood in ``tools/``.
     - The top's rules were written there with its synthesis script.
     - The top's stages, checks and sign-off rules are in the root Makefile,
       call the tools through ``tools/flow.mk``, and one synthesis script
       serves both levels; ``tools/README.rst`` is the only README there.
     - Both levels' netlists came out byte for byte as before.
   * - C5. CI's placement run did not fail on an unconstrained endpoint or
       an SDC line that matches nothing, and missed a macro off the row
       grid.
     - Only the floorplan check read the placed partition, and it reads the
       DEF, not the timing.
     - ``make place`` runs a placement check in the layout tool: the SDC
       read again with warnings as errors, ``check_setup``,
       ``check_placement``, macro grid, core and overlap, and supply pins.
     - ``make check-place-bad``, in CI, fails on each of four cases in
       ``tests/cases/place_bad``.
   * - C6. No check measured one set of partition budgets in all four
       placements.
     - The budgets were checked only in the partition's own sign-off.
     - The flat timing script reports each partition's share of every port
       group at each corner and mode, and the clock insertion and skew of
       both levels. It found 21 repeaters between two abutting partitions on
       the old top, and the east end's landing registers clocked 34 ps after
       ``u_bank3``; the top now meets that hold budget with buffers on
       ``u_bank3``'s outputs.
     - ``make check-flat-timing`` and its three broken cases; record of the
       partition port budgets.
   * - C7. The README's figures came from two commits.
     - The levels were signed off at different times.
     - One ``make signoff`` on one commit makes every figure in the README,
       and the README names it.
     - README, run records of the final sign-off.

Review of the 900 MHz grade
---------------------------

The plan's faster grade was reviewed once from the requirements, the plan,
the grade's limits and the released repository, looking for faults against
the budgets and limits. The plan first proposed 1 GHz with the interface
delays scaled with the period. Both findings changed the plan before the
grade's layouts were made.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1. At 1.0 ns the partition's 60% port budget is 600 ps, while the
       released flat run measured 653.5 ps outside ``u_bank3``'s issue
       outputs, most of it the three hold buffers on each issue net. The
       budget report fails on 684 nets by about 54 ps.
     - serious
     - The grade is 900 MHz (1.111 ns), where 60% is 666.6 ps, and the
       issue outputs' outside share must not grow. The budgets stay one
       set of 60% for every port.
     - Flat timing of the grade with the per-partition budget report in
       both modes at SS and FF: the issue outputs' share is 495.6 ps at
       ``u_bank3``.
   * - G2. The specification gives the neighbours' delays in picoseconds.
       Scaled to 400 to 520 ps at 1.0 ns, they would let sign-off pass a
       top that misses the specified interface by up to 116 ps
       (``req*_data``, ``dispatch_ready``), because a neighbour's
       clock-to-output and the flight to the distant intersection units do
       not shrink with the clock.
     - serious
     - The grade keeps 500, 600, 550 and 650 ps at 1.111 ns.
     - Sign-off ``slack`` and ``sdc`` of ``rqs_sorter_900mhz`` with the
       locked port delays: the worst setup path of the top is
       ``req3_data[17]`` into its port register, +65.6 ps at SS.

Two findings on release 1.1 were carried into the grade, and the grade's
first sign-off found a third. The figures are those of ``make signoff`` on a
clean checkout of commit d9e7cd3.

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix
     - Evidence
   * - F1. The 1.x top needs ``east_return.tcl`` to move about 1,900 east
       end cells back after global placement, and why the placer spreads
       them west was not known.
     - Landing queue slices (one bit of a lane's four entries and their read
       multiplexer) are tied to the east end by two nets only. Where the
       landing logic fills the rows beside ``u_bank3``'s issue pins, the
       spreading pushes them out, and between the ends the only free rows
       are in the west end.
     - The grade holds the east end's logic, found through its nets, in a
       region for global placement only, with timing-driven placement off;
       the hook is not run. The 1.x top keeps it.
     - Record of the grade's east end: no east end cell in the west end,
       and a third less wire after global placement.
   * - F2. The partition's Liberty views were written on the layout's
       extraction and nothing held them to the netlist; the top's views
       check compares neither minimum period nor pulse width.
     - The views are inputs of the top's layout, which runs before the
       partition's sign-off.
     - The grade also writes the partition's views on sign-off's
       extraction, which the top's sign-off and the hand-off read. A new
       check holds them to the partition's netlist, port group by group
       and at the minimum period, and flat timing holds each placement's
       minimum period to the view's. The views on the layout's extraction
       still feed the top's layout.
     - ``make check-bank-views`` (within 7.5 ps at SS and 4.9 ps at FF; the
       layout's views would miss by 15 ps at SS) and its broken view; flat
       timing: 1076.5 ps in each placement against the view's 1076.8 ps.
   * - B1. The grade's bench run ``random`` with seed 3 and threshold
       changes fails: a list of 4 rays where the bench allows 2.
     - The bench's model bounds a list by the threshold in force when each
       ray was taken. The interface counts the threshold when a ray enters
       its bucket, and under backpressure a ray can enter 54 to 68 cycles
       after it was taken, after a write has raised the threshold. The core
       applied the write in every bank 7 cycles after its end.
     - Fixed in release 2.0.1, in the testbench only. A list may hold as
       many rays as the highest threshold that may have applied from the
       take of its earliest ray to its first fetch offer (Waitsburg-RQS
       interface, APB registers). The changed functions and blocks of the
       testbench against release 2.0 (``git diff f30492d -- tb/``):
       the per-ray bound in ``take()`` removed; ``threshold_from``,
       ``threshold_begin()`` and ``oldest_take()`` keep each value's window
       for as long as an outstanding ray needs it; ``highest_threshold()``
       in ``finish_list()`` bounds the list; ``only_threshold()`` in
       ``latency()`` measures only certain fills, where it took the last
       threshold written; the clock generator makes the period exact to
       1 ps and ``finish_run()`` prints it (it was 1.112 ns); the held-bank
       cases (``hold_banks()``, ``hold_set()``, ``expect_waiting()``,
       ``test_held_banks()``) in ``directed_b``; the mutant cases in the
       rows below.
     - The two held-bank cases in ``directed_b`` at 1.25 and 1.111 ns; the
       raising case fails on release 2.0's model at both clocks. Seed 3 at
       1.111 ns and seed 6 at 1.25 ns (a new run of the partition's
       bench) pass; release 2.0's seed 3 sequence, replayed with its
       1.112 ns clock, passes on the new model. ``make
       check-bench-fill-bad``: a bank that fills one ray past the
       threshold fails at both clocks. Run record of the bench fix.

Release 2.0's mutant draws left the survivors below. Each was traced to the
ports with the mutant applied by hand in one bank and in all four, comparing
every core port in every cycle of every bench run at both clocks. The numbers
are the draws' own. Release 2.0.1 answers them in the testbench; the design
and the draws are unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the ports see
     - Answer
     - Run
   * - #18 of the grade's partition: bit 0 of the age of bank 0, set 17,
       way 3 inverted at every reader, the register's own hold included.
     - The bit toggles every cycle, so the scan sees the age one high in
       alternate cycles and the bucket can age out up to two ticks early,
       before the earliest edge that the interface allows (Buckets). The
       existing age-out cases saw it only when the scan happened to meet
       set 17 in the right cycles, as at 1.25 ns but not at 1.111 ns.
     - Test: ``age-out at the tick, four orders of the sets`` in
       ``directed_a``, every bucket alone at limit 4, the sets in four
       orders at both parities of the take, so that one order meets each
       set in the interval before its limit.
     - Caught in ``directed_a`` at 1.111 ns (8 lists fetched 3 to 15
       cycles early). With the scan's reset position swept over all 32
       values at both clocks, the hand mutant failed 64 of 64 runs and the
       design passed 64 of 64.
   * - #22 of the grade's partition: bit 3 of the new opening order of
       set 5 inverted.
     - After an odd number of opens in set 5 the second displacement takes
       way 2 while way 1 was opened earlier, so the wrong list is displaced
       (Buckets, Issue order).
     - Test: ``R2 open and displace back to back, every set`` in
       ``directed_a``, eight nodes twice to every set of every bank, every
       displaced list predicted with its rays and order.
     - Caught in ``directed_a`` at both clocks.
   * - #13 of both partition draws: the write clock of ray SRAM 2 inverted.
     - Nothing. The write inputs come from registers and are steady all
       cycle, so the same word is written half a cycle early. The one read
       that can see it, of the same row at the write's edge, takes that
       slot from the ray store's forwarding.
     - Argument; no test can see it.
     - Every run passed in both draws; port traces of all 11 runs at both
       clocks equal the design's, with the mutant in one bank and in all.
   * - #92 of both partition draws (control): the issue stage's count
       register loaded in every cycle.
     - Nothing. The register is read only in the cycle after a grant,
       where both hold the same count; otherwise it changes only beats
       whose valid is low, which the east end never stores.
     - Argument; no test can see it.
     - As for #13.
   * - #10 of the 1.x top, the ECO and the grade's top: the read enable of
       ``u_bank1``'s ray SRAM 0 stuck at 1.
     - Nothing. The read data is taken only in the cycle after a real
       read, whose enable was high in both designs.
     - Argument; no test can see it.
     - As for #13, in the 1.x top's and the grade top's draws. In the
       ECO's draw every run passed too; the port traces were not repeated
       on the ECO's sources, whose patch changes only reset values, which
       the argument does not use.
   * - #94 of the grade's top (control): the saturation test of the age
       of ``u_bank2``, set 0, way 1 stuck at 1, so the age wraps from 63
       to 0.
     - A bucket that waits at age 63 for room in its bank's issue queue
       loses its eligibility at the next tick and ages out 63 ticks late,
       far past the 160 cycles that the interface allows once the bank has
       room (Buckets). In ``age of every bucket`` this bucket is among the
       first to reach 63 and was marked before a tick at 1.111 ns, though
       not at 1.25 ns.
     - Test: ``every bucket held at age 63`` in ``directed_b``, the fetch
       port held from the first request so that every bank's queue fills
       and every bucket of every bank, in one of two passes, waits
       unmarked at 63 across a tick.
     - Caught in ``directed_b`` at 1.111 ns by the grade top's draw. By
       hand at both clocks in bank 2, set 0, way 1, and at 1.111 ns in
       every way of sets 0, 1, 15, 30 and 31 of all four banks (80 of 80
       runs failed).

Review of the 64-bucket derivative
----------------------------------

The derivative's plan (64 buckets a bank, 800 MHz) was reviewed once from the
requirements, the plan, the interface and integration notes, the released
sources and the derivative's limits, looking for faults in ordinary operation,
at limits and mode changes, and against the budgets. The released testbench
was also run once at 16 sets, which gave D6 and D7 and confirmed D1. The
testbench was open for D1, D6 and D7 alone. At 128 buckets every run of the
four design files prints the same lines as release 2.0.1's bench (c3bae2f),
which the run record of the bench at 16 sets shows.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1. ``directed_b`` at 16 sets: ``hold_banks`` puts 20 nodes of each
       bank in 20 distinct sets other than one, and only 15 exist, so the
       draw never ends and simulated time stops. ``free_set`` has the same
       hazard.
     - serious
     - ``hold_banks`` sends one list to each set but the avoided one and
       one left free, at most 20 (14 at 16 sets, 20 at 32). The free set
       ends ``free_set``'s draw. With the dispatch port stopped the east
       end takes in 55 lists, so 56 still leave every bank without issue
       credit.
     - ``directed_b`` passes at 16 sets in the benches of ``rqs_sorter_64``
       and ``rqs_bank_64``; its logs at 128 buckets are those of 2.0.1.
   * - D2. The partition's M4 pin keep-out was taken from the ray column
       alone. At 64 buckets the tag column, flush with the west edge, is
       12.5 um taller, and about 125 west M4 slots would lie over the tag
       macros' M4 obstruction.
     - serious
     - M4 is given up over every macro column that meets either edge,
       since a slot holds a west and an east pin at one height. The 1.x
       partition keeps its frozen rule, which covers its tag column within
       the 0.5 um margin.
     - The floorplan check holds every pin clear of the macros'
       obstructions on its layer along its escape, and fails on the broken
       case with a west M4 pin beside a tag SRAM. Sign-off ``placement``
       and ``routing`` of ``rqs_bank_64``; no routing violation.
   * - D3. ``BUCKETS_PER_BANK`` and the ray macro cannot be chosen by make
       settings. A generate block would rename the 128-bucket ray macros,
       and a patch beside the ECO's would reach the 1.1 top too.
     - serious
     - The derivative is built from a copy of the sources with the 1.1
       patches and its own patch, which stands apart from the ECO's in
       ``derivative/``.
     - ``make signoff`` on a clean checkout: the 1.0, 1.1 and 2.0.1
       netlists, databases and views against those of 47fc976's run (the
       Waitsburg-RQS release notes, Release 3.0, give the result).
   * - D4. The 1.1 defaults case lived only in the ECO's design patch, so a
       run list copied from the 128-bucket design files would ship
       ``THRESHOLD`` 8 and ``AGE_LIMIT`` 16 untested.
     - minor
     - The derivative's top runs ``+test=defaults``.
     - That run in the bench of ``rqs_sorter_64``.
   * - D5. The interface note stated 32 sets; the plan's tag flop count used
       46 bits; the pin derivation assumed every third track; the die
       comes out at 3.5:1 against 1.x's 4:1.
     - minor
     - The interface note gives the 16-set figures; the plan's figures are
       corrected; the row's height is kept for the neighbours that abut it
       and the length follows the partitions.
     - The interface note's and the plan's sections on the derivative, and
       the outline that the floorplan checks hold.
   * - D6. ``directed_a`` at 16 sets: "R2 displaced right after opening,
       way 3: 4 displacements while the banks were held, 8 planned".
     - serious
     - The cause was a fifth node in a set of ``block_banks``' random
       draws: the model frees a bucket at its list's fetch, later than the
       bank, so those banks' later requests waited in the model but not in
       the bank. ``block_banks`` now draws again when a set already has
       four nodes. At 32 sets no draw is repeated.
     - ``directed_a`` passes at 16 sets; its logs at 128 buckets are those
       of 2.0.1.
   * - D7. ``resets`` seed 2 with the short start at 16 sets: "reqN_ready
       not high within 400 cycles both resets, round 3".
     - serious
     - A fault of the bench, not the design. Every ``reqN_ready`` was high
       25 cycles after ``rst_n`` rose, but the bench began its wait only
       after the APB reset and its first access, 96 cycles later, when the
       traffic kept at least one port full at every edge. The design meets
       the interface note (Resets). ``wait_ready`` now counts the first
       edge since the core reset acted at which every port was ready, and
       notes it. No bound changed.
     - That run passes at 16 sets. The same cause exists at 128 buckets:
       the released bench fails ``+test=resets +seed=4`` and ``+seed=5``,
       and ``+seed=7 +start=short``, under some simulator seeds, none of
       them a run of the design files. It is an open finding of the
       released benches, not of the released netlists, which do not change.

Two more findings came out of the derivative's own work:

- With the 32-set index width of 5 bits, the bucket state arrays of 16 sets
  could be read past their end, which is x in the RTL, and the equivalence
  proof of the placed partition ended INCONCLUSIVE. The derivative's patch
  sets 4-bit set and 6-bit bucket indexes, and the proof passes.
- Read from the RTL and not simulated: a request that hits an aged-out bucket
  in the cycle that the scan visits its set can leave the bucket unmarked for
  another round, so the interface note's bound for an eligible bucket (160
  cycles at 32 sets, 80 at 16) may be exceeded under repeated hits. The bench
  still checks 160 cycles at 16 sets, where the note gives 80, because the
  bench was open for D1, D6 and D7 alone. Both stand open.

The derivative's mutant draws (``make signoff`` at 849952c) left three
survivors. Each was applied by hand to the derivative's sources, and every
sorter port was traced at every ``clk`` and ``pclk`` edge of the 12 runs of the
derivative top's design file and the partition's seed 6 run, at 1.25 ns, and
compared with the unchanged derivative.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the ports see
     - Test or argument
     - Runs
   * - #11 of ``rqs_sorter_64``: the read enable of ``u_bank1``'s ray SRAM 0
       stuck at 1.
     - Nothing. The read data is taken only in the cycle after a real read
       (a displacement or a grant), whose enable was high in both designs;
       other reads change only issue beats whose valid is low, which the
       east end never stores.
     - Argument; no test can see it.
     - No port differed in any edge of the 13 runs, with the mutant in
       ``u_bank1`` and in all four banks, although the SRAM's read data
       differed in 169,843 cycles.
   * - #92 of ``rqs_bank_64`` (control): the issue stage's count register
       loaded in every cycle.
     - Nothing, as for #92 of the 128-bucket partition: the register is read
       only in the cycle after a grant, where both designs hold the count
       loaded at the grant.
     - Argument; no test can see it.
     - No port differed, with the mutant in ``u_bank0`` and in all four
       banks (the register differed in 88,284 and 124,410 cycles).
   * - #109 of ``rqs_sorter_64`` (control): ``start`` of the APB side allowed
       while it is in reset.
     - Nothing. In reset the request, the dirty bit and the registers are
       held, so the mutant only reloads the snapshot at edges where no
       request is up. The core takes the snapshot in the first cycle in
       which it sees a request rise, about three ``clk`` cycles after the
       start that loaded it, and a reset can drop that request two ``pclk``
       cycles later at the earliest. The next request loads the same values
       in both designs.
     - Argument; no test can see it. It rests on the clock ratio of the
       interface (a capture within four ``clk`` cycles comes before two
       ``pclk`` cycles).
     - No port differed in the 13 runs, nor in 128 scratch cases that swept
       an APB reset in quarter-``pclk`` steps around a core reset, a
       configuration transfer and a write in flight; the snapshot differed
       on 1,378 ``pclk`` edges and the core's configuration never.

Scan unload was not simulated with these mutants; in the netlist a scan
unload would show the differing count register and snapshot.

Review of the release 1.2 ECO
-----------------------------

The plan of release 1.2 was reviewed by one reviewer with the requirements,
the plan, the released sources, the interface note and the 1.1 ECO's scripts
and configuration, hunting faults in ordinary operation, at limits and mode
changes, and against the budgets. Nothing was run in that review. Its first
fix, which held the scan on a conflict, was replaced by a fill of the bucket
that the scan wanted (E1), and E6 was found while checking that. Building the
fill then gave E7 and E8, and release 1.2 takes neither the held scan nor the
fill (plan, Age-out mark under a same-cycle hit). The 1.2 bench's cases are
``+test=age_scan``, run by the partition's design file and at the end of
``directed_b`` in the top's.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1. With the scan held on a conflict, threshold 16 and age limit 2,
       single-ray buckets X in one set and Y in ten later sets age out at one
       tick and port 0 then sends 15 rays to each Y in turn. The scan is held
       15 cycles on each Y's set and reaches X about 171 cycles after it
       became eligible, against 160 (five held sets exceed 80 at 16 sets).
     - serious
     - The scan is held one cycle after a conflict, in which it marks the
       bucket, and the request behind the conflicting one is compared a cycle
       later, so no held set costs more than one cycle beyond its marks.
       After a mark the scan stays only while another way of the set is
       eligible, so a visit still takes at most one cycle more than its
       marks and the bound stays 160.
     - ``age scan held sets`` at 32 and 16 sets; the 1.2 partition's and
       top's sign-off benches.
   * - E2. The cone extraction of 1.1 reuses a net only where it proves it on
       at most 20 inputs, and every net of this change depends on hundreds of
       flops, so it would copy the scanned set's selection and compares as
       new gates.
     - serious
     - The edit is written by hand, ten gates on nets of the final netlist
       (``flow/rqs_bank_eco2/edit.tcl``), and proved equal to the patched RTL
       by the equivalence checker (``make eco2-equiv``), which also shows the
       unedited netlist different (``make eco2-equiv-bad``).
     - ``rqs_bank-eco2``'s ``equiv``, ``rtl``, ``frozen`` and ``goals``;
       the ECO run record.
   * - E3. The interface note gives neither the scan's phase against the tick
       nor the take-to-compare latency, so a case that times one hit per
       visit and is one cycle off passes on the released design.
     - minor
     - Every case sends its hits at each offset of a round, one sub-case an
       offset.
     - ``age_scan`` on the released 1.1, 2.0.1 and 3.0 sources, where it
       fails (run record "Testbench of release 1.2: age scan cases", Results).
   * - E4. The plan says the scan moves on every cycle whether it acted or
       not; the released RTL stays on a set after a mark.
     - minor
     - The plan's scan description (Ages and age-out scan) and the interface
       note (Buckets) are corrected and give 1.2's rule.
     - The 1.2 documents.
   * - E5. A lower eligible way hit at each visit hides a higher eligible
       way, and at the age limit 0 a reopened way 0 does so as long as the
       traffic lasts.
     - serious
     - Covered by the fix of E1: after the conflict the scan marks the lower
       way and stays, since another way is eligible, and marks the higher
       one next.
     - ``age scan lower way hit`` at the age limits 2 and 0 and ``age scan
       stream below X`` (a port sends one node every cycle while X waits).
   * - E6. ``proceed`` depends on the fill decision through the node queue's
       room, so a fill term built from ``compare_conflict`` closes a
       combinational loop.
     - serious
     - No fill term: the compare stage's decision is unchanged. The conflict
       only enters registers (the scan's set counter and the compare stage's
       fresh flag), so no loop can form.
     - Synthesis and sign-off ``structure`` of ``rqs_bank-eco2``; ``age scan
       full issue queue`` (a conflict with the node queue full).
   * - E7. Found while building the fill: the scan's way reaches the compare
       stage at 1132 ps at SS on the final layout, after a 32-to-1 selection,
       the eligibility compares and a priority, while the compare stage's
       fill must be known at 873 ps. The fill term built as a netlist edit
       missed setup by 339 ps.
     - serious
     - The fill is dropped for the hold and the deferred request (E1).
     - The ECO run record (the fill edit's path, and the edit as built:
       setup +58.3 ps at the layout's extraction, the compare loop +74.1 ps
       as before).
   * - E8. Found with E7: a fill alone, with the scan moving on, leaves E5's
       age limit 0 case open. A node's bucket that is refilled in a lower way
       and hit at each visit keeps the scan from a higher way indefinitely.
     - serious
     - The scan stays on the set after the conflict (E1's fix).
     - ``age scan stream below X`` at the age limit 0.
   * - Release 3.0's reset wait ends at once when every ``reqN_ready`` was
       high at some edge since the core reset acted, and never compares that
       edge with the interface note's bound counted from ``rst_n``'s rise.
     - minor
     - The 1.2 bench checks that edge against the bound. The released benches
       keep theirs.
     - Every run of the 1.2 benches that resets the core.
   * - The derivative's bench checks 160 cycles at 16 sets where the interface
       note gives 80.
     - minor
     - The 1.2 cases take the bound from the set count. The released
       derivative's bench stays as it is, and the fault stays open for 3.0
       until its own release takes the fix.
     - ``age_scan`` on the derivative's sources at 16 sets.

Reading of release 1.2 for release 2.1
--------------------------------------

Release 2.1 gives the 900 MHz grade release 1.2's function (plan, 900 MHz
grade). Release 1.2 was read again for it, against its RTL patch, its bench
patch and the interface note, and three findings were made. The grade's
closure added no finding: it met at its first layout with the same scripts.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1. The mutant survivors of the 1.2 draws (partition #13 and #92, top
       #10) kept the arguments made on the 1.x and derivative sources and
       were never traced at the ports on 1.2's.
     - minor
     - Each was applied to the 2.1 copy as a patch
       (``tests/cases/survivors``), in one bank and in all four, and every
       sorter port was traced at every ``clk`` and ``pclk`` edge of the 14
       runs of both grade design files at 1.111 ns against two builds of the
       unchanged copy (``make trace-survivors``). No port differed, so each
       keeps its argument, re-read on the 2.1 sources in the table below.
     - ``make trace-survivors`` (TRACE PASS) and ``make
       trace-survivors-bad``, which fails on six broken traces.
   * - F2. The ``age_scan`` sweep covers every offset of a scan round only
       because a core reset restarts the scan and the age tick together,
       which the interface note implied but did not state. A design whose
       scan kept its set through a reset would meet the bench's hits at
       other offsets and could pass unswept.
     - minor
     - The interface note states it (Buckets): a core reset returns every
       bank's scan to set 0 in the cycle that restarts the age counter, so
       until the scan first stays on a set it visits set ``s`` in the cycle
       that ends at edge ``5 + s`` of its round, and the tick at edge 20
       ends its visit to set 15. The bench's sweep rests on that sentence;
       the full queue case no longer lets backlog marks move the scan
       before X's tick.
     - ``age_scan`` on the 1.2 copy at 1.25 ns and on the 2.1 copy at
       1.111 ns (the grade's sign-off bench).
   * - F3. The ``age_scan`` cases checked only the end of the offer window,
       so a scan that marks a bucket before it can be eligible passed; and
       the full queue case assumed that 62 lists fill the node queue, which
       a deeper queue would not, passing without ever testing a full queue.
     - serious
     - Each watched list must also be offered no earlier than ``9 - k``
       edges after the earliest edge that can make its bucket eligible. The
       full queue case sends its backlog from port 0 alone and requires
       port 0 to take nothing for a whole scan round once the queue is
       full, which the ports show because a filling request that finds the
       queue full waits in the bank with every request behind it.
     - ``make check-bench-age-scan-bad`` (part of ``make signoff``): a scan
       that marks a bucket a tick early fails X hit at limit 2 ("offered
       before its bucket can be eligible"), and a node queue of 32 fails the
       full queue case ("the backlog did not fill the node queue"). Both
       1.2 levels and both 2.1 levels pass with the new checks.

The survivors of release 2.1's draws, traced as F1 says (``make
trace-survivors`` on the working tree of 08789cc, TRACE PASS). The numbers
are the draws' own; the line numbers are those of the 2.1 copy of the
sources.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the ports see
     - Test or argument
     - Runs
   * - #13 of the grade's partition: the write clock of ray SRAM 2
       (``u_ray_store.g_ray[2].u_ray.u_macro``) inverted.
     - Nothing. The write inputs come from the compare stage's write
       registers (``rqs_bank_compare`` lines 300 to 330) through
       ``rqs_bank_ray_store`` lines 40 to 46 and 57 to 60, so they hold all
       cycle and the same word is written half a cycle early. The macro
       reads at the rising edge (``rqs_ram_ray`` line 21). A read of the
       written row at the write's edge differs only in the slot written,
       and the ray store takes that slot from its forwarding
       (``rqs_bank_ray_store`` lines 71 to 81, with the written registers
       one edge behind the write registers, ``rqs_bank_compare`` lines 309
       and 320 to 324).
     - Argument; no test can see it.
     - No port differed at any edge of the 14 runs (the top's 12 and the
       partition's seed 6 and ``age_scan`` runs), with the mutant in
       ``u_bank0`` and in all four banks. The word at the write address
       differed at 11,111 and 31,512 falling edges and the read data in
       14,173 and 24,956 cycles.
   * - #92 of the grade's partition (control): ``grant`` stuck at 1 in the
       load of ``u_issue.read_count_q``, so the count register is loaded in
       every cycle.
     - Nothing. The count reaches a valid beat only in the cycle after a
       grant (``rqs_bank_issue`` lines 91, 124, 132 and 133), when both
       designs hold the count loaded at the grant, or as the second beat
       from ``second_slots_q``, loaded in that cycle (lines 125 and 134).
       Other beats have valid low, and the east end stores a beat only with
       its valid (``rqs_east_landing`` lines 50, 72 and 78).
     - Argument; no test can see it.
     - No port differed in the 14 runs, with the mutant in ``u_bank0`` and
       in all four banks (the register differed in 170,335 and 432,067
       cycles).
   * - #10 of the grade's top: the read enable of ``u_bank1``'s ray SRAM 0
       stuck at 1.
     - Nothing. The read data is taken only in the cycle after a real read,
       whose enable (``rqs_bank_ray_store`` line 54) was high in both
       designs: by a victim entry after a displacement
       (``rqs_bank_victim_buffer`` lines 44 and 70) and by the issue stage
       after a node grant (``rqs_bank_issue`` lines 106 and 133). Other
       reads reach only ``second_slots_q`` (line 134), which changes only
       beats whose valid is low.
     - Argument; no test can see it.
     - No port differed in the 14 runs, with the mutant in ``u_bank1`` and
       in all four banks, although the read data differed in 462,848 and
       543,131 cycles.

The same three survive the 1.2 draws of ``rqs_bank-eco2`` and
``rqs_sorter-eco2`` (numbered alike), whose RTL and bench are the same; the
traces were made at 2.1's 1.111 ns only, not at 1.2's 1.25 ns. Not covered by the
traces: scan unload (a netlist scan unload would show the differing count
register), changes between edges, and in ``resets`` with seed 2 and the
short start the one-bank builds began from another random state than the
reference (no port differed there either, and the activity figures above
leave that run out). The mutants are hand-written patches that follow the
draws' descriptions, not the draws' own code.

Reading of release 2.1 for release 3.1
--------------------------------------

Release 3.1 gives the 64-bucket derivative release 1.2's function (plan,
64-bucket derivative). Release 2.1 was read for it from what had landed, and
the 3.1 plan combines two changes that were each reviewed before, in
different files, with the 1.2 bound argument written in the set count (80
cycles at 16 sets). No separate review was held for the combination. The
derivative's first sign-off run added G5.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1. The derivative's mutant survivors were traced on the 3.0 sources
       only, so their arguments were never checked at the ports on the
       sources that 3.1 ships.
     - minor
     - The survivors of the 3.1 draws are patches on the 3.1 copy
       (``tests/cases/survivors_64``), in one bank and in all four, traced
       at every sorter port by ``make DERIVATIVE=64 trace-survivors``. No
       port differed, and each keeps an argument re-read on the 3.1 copy
       (table below).
     - ``make DERIVATIVE=64 trace-survivors`` and ``make DERIVATIVE=64
       trace-survivors-bad``.
   * - G2. The full queue case's guard that port 0 has emptied 8 edges
       before X's first hit had never been seen failing, so a design whose
       waiting fill stayed stuck after the threshold rose could pass with
       the case's premise broken.
     - minor
     - A broken copy (``held_fill``) keeps a fill waiting for room in the
       node queue after the threshold rises.
     - ``make check-bench-age-scan-bad``: "port 0 still held 2 backlog
       requests 8 edges before the first hit" at every offset.
   * - G3. The window start check failed only at limit 2. At limit 0 and in
       the stream case the note gave no earliest offer, and the check
       allowed up to 20 edges at limit 0 and about 97 cycles in the stream,
       so a scan one set out of step passed.
     - serious
     - The interface note gives the earliest placement (edge ``A + 3 + k``),
       that the scan sees a bucket from the cycle after it opened, and the
       earliest first offer ``e + 8 - k`` from the scan's schedule after a
       core reset (Buckets). The bench takes the window's start from it
       wherever the scan cannot have stayed first. After a possible stay and
       in the stream case, whose eligibility comes from an APB write that
       the ports do not time, the start stays ``9 - k`` edges after the
       earliest edge. The stream case's tolerance is the write's span, 104
       edges at 1.25 ns and 117 at 1.111 ns, because the write may apply
       from the start of its access phase until 12 ``pclk`` cycles after
       its end.
     - ``make check-bench-age-scan-bad``: a scan that returns to set 1 at a
       core reset (``scan_start_set``) fails X hit at limit 0 in every bank,
       each list one edge early; ``early_mark`` still fails at limit 2. The
       stream case's start has no broken copy.
   * - G4. The full queue case stalled port 0 through a bank's capacity for
       waiting requests, which the interface note did not give.
     - minor
     - The note states it as the ports see it (Issue order): a bank holds at
       most 12 requests behind a waiting one, the port then keeps
       ``reqN_ready`` low once it holds two, and with ``fetch_ready`` low the
       east end holds at most 35 lists and a bank's lane 4 beats beside its
       16-list issue queue. The case sizes its backlog from these figures and
       fails when port 0 takes more than the 126 requests that they allow.
     - The 1.2 bench at 1.25 ns, 1.111 ns and 16 sets (port 0 stopped after
       126 of 128 at every offset); ``deep_queue`` fails the case.
   * - G5. Found by 3.1's first sign-off run: at 16 sets the full queue
       case's backlog, sized from the set count, offered 60 lists, fewer
       than the sorter holds of one bank with the fetch port held, so port 0
       never stalled and every offset failed ("the backlog did not fill the
       node queue: port 0 took all 120 requests").
     - serious (bench)
     - G4's fix: 64 two-ray lists going round the sets other than X's,
       whatever the set count.
     - The derivative's sign-off bench, ``age_scan`` in the partition's
       runs and at the end of ``directed_b`` in both levels'.
   * - G6. The README lost its targets table in the 2.1 documents, and its
       text still referred to "the table".
     - minor
     - The README is short again and opens with the design, the picture and
       the targets table of 1.2, 2.1 and 3.1 from one ``make signoff`` run.
       The release sections moved to the release notes.
     - The README.

The survivors of release 3.1's draws
------------------------------------

Release 3.1's mutant draws (sign-off's mutants check on ``rqs_bank_64`` and
``rqs_sorter_64``) left the three survivors below, numbered as the
derivative's earlier draws numbered them. Each was written as a patch on the
3.1 copy of the sources (``tests/cases/survivors_64``). The bank mutants are
placed in the bank that the draw names, bank 0 for the partition's, and in all
four banks. The APB mutant exists once. Every sorter port was traced at every
``clk`` and ``pclk`` edge of the 14 runs of both derivative design files at
1.25 ns and compared with two builds of the unchanged copy (``make
DERIVATIVE=64 trace-survivors`` on the working tree of 8ab3ed5, with the 1.2
bench of G3 to G5, 6.9 minutes, TRACE PASS). The numbers are the draws' own,
and the line numbers are those of the 3.1 copy.

No port differed in any run of any mutant, and every run of the unchanged
copy ended with BENCH PASS. A first trace at 58a04ff, before the bench's fix
of G5, gave the same result at the ports but ended TRACE FAIL because the
unchanged copy's ``directed_b`` and ``age_scan`` runs failed the full queue
case.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the ports see
     - Test or argument
     - Runs
   * - #92 of ``rqs_bank_64`` (control): ``grant`` stuck at 1 as the
       condition at ``rqs_bank_issue`` line 96, so ``u_issue.read_count_q``
       is loaded in every cycle.
     - Nothing. The count reaches a valid beat only in the cycle after a
       grant (``rqs_bank_issue`` lines 91, 124, 132 and 133), when both
       designs hold the count loaded at the grant, or as the second beat
       from ``second_slots_q``, loaded in that cycle (lines 125 and 134).
       Other beats have valid low, and the east end stores a beat only with
       its valid (``rqs_east_landing`` lines 50, 72 and 78).
     - Argument; no test can see it.
     - No port differed in the 14 runs, with the mutant in ``u_bank0`` and
       in all four banks. The register differed in 195,918 and 254,324
       cycles.
   * - #11 of ``rqs_sorter_64``: the read enable of ``u_bank1``'s ray SRAM 0
       (``rqs_bank_ray_store`` line 54) stuck at 1.
     - Nothing. The read data is taken only in the cycle after a real read,
       whose enable was high in both designs: by a victim entry after a
       displacement (``rqs_bank_victim_buffer`` lines 44 and 70) and by the
       issue stage after a node grant (``rqs_bank_issue`` lines 106 and
       133). Other reads reach only ``second_slots_q`` (line 134), which
       changes only beats whose valid is low. The 64-row macro reads as the
       128-row one does.
     - Argument; no test can see it.
     - No port differed in the 14 runs, with the mutant in ``u_bank1`` and
       in all four banks, although the read data differed in 278,173 and
       332,361 cycles.
   * - #109 of ``rqs_sorter_64`` (control): ``~reset`` stuck at 1 in
       ``~reset & idle``, the start of the APB side (``rqs_apb`` line 126).
     - Nothing. Out of reset the mutant's start is the design's. In reset
       the request and the dirty bit are held (lines 129 to 132), so the
       mutant only loads the snapshot (lines 148 to 154), and only at an
       edge where ``idle`` holds, which means the request has been low for
       a whole ``pclk`` cycle. The core captures only while its synchronized
       request is high (``rqs_west`` lines 153 to 162 and 183 to 195), and
       the synchronizer follows the request's fall within three ``clk``
       cycles, so no capture sees a reloaded snapshot. The reset keeps the
       request low, and the start that raises it again loads the snapshot
       from the same registers in both designs (lines 96 to 98 and 145 to
       152).
     - Argument; no test can see it. It rests on the clock ratio: three
       ``clk`` cycles (3.75 ns) are shorter than a ``pclk`` cycle (10 ns in
       the testbench).
     - No port differed in the 14 runs. ``u_apb.start`` differed at 371
       rising ``pclk`` edges (6 in the reset at the start of every run, up
       to 189 in ``sweep``) and the snapshot at 331.

The traces do not cover scan unload, where a netlist would show the differing
count register and snapshot, nor changes between edges. In ``resets`` with
seed 2 and the short start, the one-bank builds began from another random
state than the reference. No port differed there either, and the one-bank
figures above leave that run out (with it, 206,160 cycles for #92 and 292,583
for #11). The mutants are hand-written patches that follow the draws'
descriptions, not the draws' own code. ``make DERIVATIVE=64
trace-survivors-bad`` fails the comparison on six broken copies of the
``latency`` traces and on a clk period of 1 ns, with every reason listed.
The grade's form, run again at 58a04ff (``make trace-survivors``, 6.7
minutes), gave TRACE PASS with the figures of the 2.1 table above, and its
``trace-survivors-bad`` passed.

The survivors of releases 1.3, 2.2 and 3.2
------------------------------------------

The draws of ``rqs_bank`` and ``rqs_sorter`` (1.3) and of the grade (2.2) left
partition #13 and #92 and top #10, and those of the derivative (3.2) left
partition #92 and top #11 and #109. Each is the mutant of the same number in
the tables above, at the same line of the same file (``rqs_ram_ray`` line 13,
``rqs_bank_issue`` line 96, ``rqs_bank_ray_store`` line 54, ``rqs_apb`` line
126), and its argument holds on the repaired sources. The argument for #109
now reads ``rqs_west`` lines 154 to 165 and 186 to 198, and the repair only
adds a condition under which the core captures nothing. The repair's own
mutant, ``u_reset.u_apb_core_sync.second_stage`` stuck at 1, survived the
1.3 and 2.2 top draws with the bench of 1.2 and is killed by the power-up
starts.

The traces were made again on these sources (``make trace-survivors`` for the
grade, 16.9 minutes, and ``make DERIVATIVE=64 trace-survivors``, 10.0 minutes,
on the working tree at c116af3, whose sources are those of 6b8a286), and both
ended TRACE FAIL. In six of the ten
runs that start from a random power-up state, the builds with the mutant in
one bank differed from the reference at a port at 556 to 1,667 ps (625 and
1,875 ps in the derivative), before the core reset had acted, where the
outputs still come from the random start: those builds start from another
random state than the reference. The comparison reports only a run's first
difference, so it does not show whether those runs differ later. No port
differed in any run of the builds with the mutant in all four banks, in any
run that starts from a fixed state, or in any run of the APB mutant. The trace
comparison does not yet follow random starts.
