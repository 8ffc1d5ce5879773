Waitsburg-RQS release notes
===========================

Waitsburg-RQS is the ray request sorter of a GPU ray-tracing unit. It is four
copies of the hardened bucket-bank partition ``rqs_bank`` under the top
``rqs_sorter``, built in ASAP7 at 800 MHz, in a 900 MHz grade and in a
derivative with 64 buckets a bank.

Releases 1.3, 2.2 and 3.2
-------------------------

Releases 1.3 (800 MHz), 2.2 (the 900 MHz grade) and 3.2 (64 buckets a bank)
are the function of 1.2, 2.1 and 3.1 with one repair, at commit
6b8a286. After power-up the APB side runs from its power-up state
until ``presetn`` has passed its ``pclk`` synchronizer, and it could send the
core a configuration of registers that nobody reset or wrote. The core took
it and opened the request ports with it while ``presetn`` was still low
(design review, T8). The core now sees ``presetn`` through a synchronizer of
its own and takes no configuration while it sees it low (interface note,
Resets; plan, APB and configuration).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
       6b8a286 (122 minutes)
     - SIGNOFF PASS at all six configurations under the release bars
       (``rqs_bank`` 29 passed, ``rqs_sorter`` 30, ``rqs_bank_900mhz`` 29, ``rqs_sorter_900mhz`` 30, ``rqs_bank_64`` 29, ``rqs_sorter_64`` 30, ``record`` passed at each); every own check passed and failed on its broken case
     - ``runs/release_1_3/*_release.txt``, run record "Releases 1.3, 2.2 and
       3.2: the power-up configuration"

The figures that the release bars' ``record`` check compares
(``runs/signoff.csv`` at 6b8a286) were recorded by sign-off runs of the same
layouts in the development build.

What changed against 1.2, 2.1 and 3.1:

- The checkout's sources hold release 1.2's function, because the 1.1 and 1.2
  patches are applied to ``rtl/``, ``tb/``, the reset check and the design
  files. Both 800 MHz levels are laid out from them through the whole flow,
  so no release has an ECO. The ECO files stay in ``eco/`` and ``eco2/``
  (see The 1.1 ECO). The grade copies the sources without a patch, and the
  derivative applies only its own.
- The repair adds ``u_reset.u_apb_core_sync`` (two flops in ``clk``) and one
  term of the core's capture.
- The testbench starts ten of each top's twelve runs from a random power-up
  state with both resets at their minimum lengths, with ``pclk`` running or
  started after ``rst_n`` has risen, and checks again that ``reqN_ready`` stays
  low while an APB reset that was asserted when ``rst_n`` rose lasts. ``make
  bench`` runs 32 more power-up starts, and the four-state reset check has a
  power-up case. On the unrepaired sources two of the ten starts fail, and 11
  of the 32.
- The 1.3 and 3.2 tops' repair holds every partition output that only top
  cells load to its budget outside the partition
  (``flow/rqs_sorter/partition_timing.tcl``). Laid out with 1.2's scripts,
  the 1.3 top took 792.6 ps of the 750 ps budget on ``u_bank3``'s issue
  outputs, and the derivative's top 761.4 ps. The grade's top repairs
  without the limits.
- The interface note corrects the placement bound of a request and the fill
  latency's definition, and gives the queueing of a bucket that fills before
  the scan finds it, the banks' cyclic order, the instant of the fetch offer,
  a displaced list's latency and the APB reset's bound.
- The hand-off views are written into ``build/handoff/1.3``, ``2.2`` and
  ``3.2``, and the bus tables are those of 1.3, 2.2 and 3.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (1.2)
     - 2.2 (2.1)
     - 3.2 (3.1)
   * - cells synthesized, partition / top
     - 17,179 / 13,190 (17,179 / 13,654)
     - 17,720 / 13,171 (17,720 / 13,643)
     - 12,281 / 13,359 (12,281 / 13,633)
   * - cells final, partition / top
     - 22,073 / 25,422 (partition 22,513)
     - 22,820 / 25,145 (22,820 / 24,964)
     - 16,941 / 27,325 (16,941 / 25,455)
   * - setup at SS, partition / top
     - +100.8 / +110.6 ps (+70.4 / +107.6 ps)
     - +64.1 / +36.6 ps (+64.1 / +51.3 ps)
     - +67.1 / +103.8 ps (+67.1 / +93.9 ps)
   * - hold at FF, partition / top
     - +6.5 / +8.1 ps (+11.8 / +8.9 ps)
     - +8.5 / +9.0 ps (+8.5 / +8.6 ps)
     - +5.3 / +10.6 ps (+5.3 / +7.8 ps)
   * - flat setup at SS; hold at SS and FF
     - +100.3; +22.4, +8.1 ps (+70.1; +35.8, +8.9 ps)
     - +21.2; +34.1, +9.0 ps (+27.9; +33.0, +8.6 ps)
     - +66.2; +33.3, +10.6 ps (+66.2; +32.6, +7.7 ps)
   * - worst budget share; least minimum share
     - 574.0 of 750 ps; +15.4 ps (653.5; +16.3 ps)
     - 547.5 of 666.6 ps; +14.2 ps (520.7; +15.2 ps)
     - 718.6 of 750 ps; +6.7 ps (566.4; +13.1 ps)
   * - partition minimum period, flat and view
     - 1149.7 ps (1179.9 ps)
     - 1047.4 ps (1047.4 ps)
     - 1183.8 ps (1183.8 ps)
   * - port-register skew, partition / top
     - 15.2 / 20.4 ps (5.0 / 15.2 ps)
     - 6.2 / 8.5 ps (6.2 / 16.7 ps)
     - 9.7 / 24.7 ps (9.7 / 9.8 ps)
   * - static drop, partition / top
     - 0.31% / 1.01% (0.31% / 1.01%)
     - 0.35% / 1.15% (0.35% / 1.14%)
     - 0.27% / 0.97% (0.27% / 0.97%)
   * - power at TT, partition / top
     - 22.27 / 108.33 mW (22.37 / 108.81 mW)
     - 24.93 / 121.37 mW (24.93 / 121.28 mW)
     - 20.87 / 102.84 mW (20.87 / 102.71 mW)
   * - SLVT, whole design
     - 0.7% of 113,714 (0.8% of 115,279)
     - 0.7% of 116,425 (0.6% of 116,244)
     - 1.2% of 95,089 (0.9% of 93,219)
   * - mutants killed, partition / top (control)
     - 29 of 30 (19 of 20) / 29 of 30 (20 of 20)
     - 29 of 30 (19 of 20) / 29 of 30 (20 of 20)
     - 30 of 30 (19 of 20) / 29 of 30 (19 of 20)

The 1.3 partition is laid out for the first time from 1.2's RTL at 800 MHz
(1.2 was the 1.0 layout with a netlist edit), and the grade's and the
derivative's partitions are the same as in 2.1 and 3.1, since their sources
did not change. The bench measured 4.000 requests a cycle on the sustained
workload in every release, 11 cycles from fill to fetch and 1 from fetch to
the first dispatch word.

The survivors of the draws are partition #13 and #92 and top #10 in 1.3 and
2.2, and partition #92 and top #11 and #109 in 3.2, the mutants that the 2.1
and 3.1 traces followed (see Mutant survivors); the traces do not pass on the
new sources. The repair's own mutant
(``u_reset.u_apb_core_sync.second_stage`` stuck at 1) survived the first
sign-off of the 1.3 and 2.2 tops, before the bench's power-up starts, and is
killed with them.

Checks that were not applicable, skipped or partial:

- ``rebuilt``: no view is committed. ``antenna``: the kit has no antenna rules.
  ``frozen``: no release freezes a layout. ``levels`` at the partition: it
  holds no hardened block. ``faults``: none listed; every own check is seen
  failing on its own broken case.
- ``drc`` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates, and
  the 64x64 macro's power is an assumption (2.5 mW, the 128x64 figure).
- The survivor traces end TRACE FAIL on these releases' sources, because the
  comparison does not follow the bench's random power-up starts (see Mutant
  survivors).
- The stream case of ``age_scan`` keeps its tolerance of the write's span, and
  that window start was never seen failing on a broken copy.
- ``check-bank-views`` compares no pulse-width values and no typical corner.


Release 3.1
-----------

Release 3.1 is superseded by 3.2, because it carries the power-up
configuration fault (see Releases 1.3, 2.2 and 3.2). It was last signed off
by the runs below, and ``git checkout 8daa8e1 && make DERIVATIVE=64`` rebuilds
it.

Release 3.1 is release 1.2's function with 64 buckets a bank, at 800 MHz, at
commit 29ef692. It replaces release 3.0, which carried the age scan fault and
whose bench checked the 32-set bound of 160 cycles. Its design files and
checks are those of 7f15867, at which ``make signoff`` on a clean checkout
rebuilt every level of 1.x, of both ECOs, of the grade and of the derivative,
ran the nine whole sign-off runs one after the other and every own check, and
wrote and read back the hand-off views of 1.0, 1.1, 1.2, 2.1 and 3.1, in 116
minutes. 29ef692 adds the figures recorded there (``runs/signoff.csv``), the
bus tables made again and the excerpts. In that checkout both derivative
configurations ran again under the release bars:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``make signoff`` on a clean checkout of 7f15867
     - SIGNOFF PASS at all nine configurations (``rqs_bank`` 28 passed,
       ``rqs_sorter`` 29, ``rqs_sorter-eco`` 30, ``rqs_bank-eco2`` 29,
       ``rqs_sorter-eco2`` 30, ``rqs_bank_900mhz`` 28, ``rqs_sorter_900mhz``
       29, ``rqs_bank_64`` 28, ``rqs_sorter_64`` 29); every own check passed
       and failed on its broken case
     - ``runs/release_3_1/*_signoff.txt``, run record "Release 3.1
       sign-off"
   * - ``rqs_bank_64``, ``--release``
     - SIGNOFF PASS, 29 passed (``record`` passed)
     - ``runs/release_3_1/rqs_bank_64_release.txt``
   * - ``rqs_sorter_64``, ``--release``
     - SIGNOFF PASS, 30 passed (``record`` passed)
     - ``runs/release_3_1/rqs_sorter_64_release.txt``

What changed against 3.0:

- The derivative is built from the 1.2 copy of the sources with its own patch
  applied last (``derivative/derivative.mk``). The layout scripts, settings,
  constraints and locked outlines are 3.0's. The partition's design file runs
  ``age_scan``, and the top's ``directed_b`` calls it at its end, with every
  bound taken from the set count (80 cycles for an eligible bucket).
- The interface note gives the earliest placement of a request, the earliest
  first offer of an aged-out list from the scan's schedule after a core reset,
  and what a bank and the east end hold while a request waits for room in the
  issue queue (Buckets, Issue order). The 1.2 bench checks the offer window's
  start from it, sizes the full queue case's backlog from those capacities,
  and each changed check fails on a broken copy (design review, G2 to G5). The
  1.2 and 2.1 configurations run the same bench and pass.
- ``make DERIVATIVE=64 changed-paths`` and ``make DERIVATIVE=64
  trace-survivors`` are the derivative's forms of the grade's targets, and the
  derivative's ``make signoff`` runs the first.

Figures, 3.0 (83a68d1's run) against 3.1 (7f15867's run):

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0
     - 3.1
   * - cells synthesized, partition / top
     - 12,298 / 13,176
     - 12,281 / 13,633
   * - cells final, partition / top
     - 17,032 / 25,890
     - 16,941 / 25,455
   * - partition utilization, final
     - 53.7%
     - 53.8%
   * - setup at SS, partition / top
     - +83.6 / +124.9 ps
     - +67.1 / +93.9 ps
   * - hold at FF, partition / top
     - +5.8 / +10.1 ps
     - +5.3 / +7.8 ps
   * - flat setup at SS; hold at SS and FF
     - +77.4; +37.0, +10.1 ps
     - +66.2; +32.6, +7.7 ps
   * - worst budget share (of 750 ps); least minimum share
     - 661.3 ps; +14.6 ps
     - 566.4 ps; +13.1 ps
   * - partition minimum period, flat and view
     - 1172.6 / 1172.6 ps
     - 1183.8 / 1183.8 ps
   * - port-register skew, partition / top
     - 5.7 / 22.7 ps
     - 9.7 / 9.8 ps
   * - static drop, partition / top (64x64 power assumed)
     - 0.27% / 0.97%
     - 0.27% / 0.97%
   * - power at TT, partition / top (64x64 power assumed)
     - 20.90 / 102.80 mW
     - 20.87 / 102.71 mW
   * - SLVT, partition / top / whole
     - 3.2% / 2.2% / 3.0% of 94,018
     - 0.2% / 2.8% / 0.9% of 93,219
   * - mutants killed, partition / top (control)
     - 30 of 30 (19 of 20) / 29 of 30 (19 of 20)
     - 30 of 30 (19 of 20) / 29 of 30 (19 of 20)
   * - bench runs, partition / top
     - 4 of 4 / 12 of 12
     - 5 of 5 / 12 of 12

The four paths that release 1.2 changed met at the first layout with no
change to placement, sizing, the Vt mix or the RTL and no timing exception.
The scan set counter is now the partition's worst path, +56.4 ps on the
layout's extraction and +66.2 ps on sign-off's (3.0: +226.4 and +236.1 ps),
because its enable takes the conflict and a second eligible way (run record
"Release 3.1: the 64-bucket derivative built from release 1.2's function").
The bench measured 4.000 requests a cycle on the sustained workload, 11 cycles
from fill to fetch, 1 from fetch to the first dispatch word, 2.41 requests a
cycle on random traffic and 2.97 with age-outs. Every age scan case passed at
16 sets.

The seven other configurations came out byte for byte as in 83a68d1's run: of
240 files (synthesis netlists, final DEF, netlists, constraints, layout
extraction and databases, GDS, the partitions' views on both extractions and
the tops' copies, the SRAM views, 1.1's cones, sign-off's netlists and
extraction of every corner, and every hand-off view of 1.0, 1.1, 1.2 and
2.1), 177 are identical, the 45 SPEF files that differ differ only in their
date line, and the 18 GDS are identical once their date records are masked.
The bus tables of 1.0, 1.1, 1.2 and 2.1, made again in this run, differ only
in the commit and dates that they name.

The survivors of the 3.1 draws are ``rqs_bank_64`` #92 (the issue stage's
count register loaded every cycle) and ``rqs_sorter_64`` #11 (a ray SRAM's
read enable stuck at 1) and #109 (the APB side's start allowed in reset).
``make DERIVATIVE=64 trace-survivors`` traced each at every sorter port on the
3.1 copy, in one bank and in all four, and no port differed (design review,
G1 and the 3.1 survivor table).

Checks that were not applicable, skipped or partial at 3.1:

- ``rebuilt``: no view is committed. ``antenna``: the kit has no antenna rules.
  ``frozen``: the derivative freezes nothing. ``levels`` at the partition: it
  holds no hardened block. ``faults``: none listed; every own check is seen
  failing on its own broken case.
- ``record`` was not applicable in the ``make signoff`` run, which wrote the
  figures with ``--record``; the release runs passed it against them.
- ``drc`` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates, and
  the 64x64 macro's power is an assumption (2.5 mW, the 128x64 figure).
- The stream case of ``age_scan`` keeps a window start of ``9 - k`` edges after
  the start of the age limit write's access phase, a tolerance of the write's
  span (104 edges at 1.25 ns), because the ports do not show when a write
  applies; that start was never seen failing on a broken copy.
- The survivor traces do not cover scan unload or changes between edges, and
  the mutants are hand-written patches that follow the draws' descriptions.
- ``check-bank-views`` compares no pulse-width values and no typical corner.

Release 3.0
-----------

Release 3.0 is superseded by release 3.1 and is no longer built at the head.
It was built from release 1.1's function, so it carries the age scan fault
that release 1.2 fixed. The last ``make signoff`` that built and signed it off
is that of 83a68d1, which gave SIGNOFF PASS at both derivative levels. To
rebuild it, run ``git checkout 83a68d1 && make DERIVATIVE=64`` (or ``make
signoff`` for every release of that commit).

Release 3.0 is the 64-bucket derivative at commit 95de089. Its design files
and checks are those of 849952c, at which ``make signoff`` on a clean checkout
rebuilt every level of 1.x, of the grade and of the derivative, ran the seven
whole sign-off runs one after the other and every own check, and wrote and
read back the hand-off views of all four earlier releases and of 3.0, in
78 minutes. 95de089 adds the figures recorded there
(``runs/signoff.csv``), the derivative's bus table and the run records. In that
checkout, both derivative configurations' whole sign-off ran again under the
release bars:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``rqs_bank_64``, ``--release``
     - SIGNOFF PASS, 28 passed
     - ``runs/release_3_0/rqs_bank_64_release.txt``
   * - ``rqs_sorter_64``, ``--release``
     - SIGNOFF PASS, 30 passed
     - ``runs/release_3_0/rqs_sorter_64_release.txt``
   * - ``make signoff`` on a clean checkout of 849952c
     - SIGNOFF PASS at all seven configurations; every own check passed
     - ``runs/release_3_0/*_signoff.txt``, run record "Sign-off of the 64-bucket derivative"

The derivative's own checks are those of the grade, on the derivative's
layouts: flat timing of both levels in both modes at SS and FF with the
per-instance budget report, the partition's views against its netlist and the
top's against flat timing, every hand-off view read back, scan shift through
every chain of the assembled netlist, the four-state reset check with the 1.1
values, the SLVT share of each level and of the whole, the floorplan checks of
both levels (outline, utilization, keep-outs, pin sides and clearance, macro
orientation, chains, routing layers), and the bus table; each is seen failing
on its broken case in the same run.

The 1.x and grade levels came out byte for byte as in 47fc976's run: of 143
files of those five configurations (final DEF, netlists, SDC, Liberty and SRAM
views, sign-off's extraction and every hand-off view) 108 are identical and
the 35 SPEF files differ only in their date line, and the five GDS are
identical but for their date records. The bus tables of 1.0, 1.1 and 2.0, made
again in that run, differ only in the commit and dates that they name. The 3.0
table (Waitsburg-RQS bus table, release 3.0) names "849952c with local
changes": the changes are those tables and the recorded figures, which the run
had rewritten before it, because the generator's list of files that a run
rewrites did not hold the 2.0 table; it now lists every release's table. Their
RTL, constraints, layout scripts and the rules that build their databases
changed only where the derivative needed a setting (the pin keep-out rule, the
M5 and M7 strap offsets, the macro names, the bumps of a die with an unpaired
strap), each written so that the 1.x values stay.

Changes to ``tb/`` against c3bae2f, each for a cause that the derivative's
review found (design review, D1, D6, D7):

- ``hold_banks`` sends one list to each set but the avoided one and one left
  free, at most 20, so that its draw and ``free_set``'s end at 16 sets (D1).
- ``block_banks`` never puts a fifth node in a set, because the model frees a
  bucket later than the bank and a fifth node would wait in the model alone
  (D6).
- ``wait_ready`` counts the first edge since the core reset acted at which every
  port was ready, which traffic could hide before the wait began (D7). No bound
  changed.

``eco/tb.patch`` was made again against the new bench with the same changed
lines. At 128 buckets every run of the four design files prints the same
lines as release 2.0.1's bench (run record "Testbench at 16 sets: the 64-bucket
derivative").

Checks that were not applicable, skipped or partial at the derivative:

- ``rebuilt``: no view is committed. ``antenna``: the kit has no antenna rules.
  ``frozen``: the derivative freezes nothing. ``levels`` at the partition: it
  holds no hardened block. ``goals``: the derivative's limits hold no outline
  yet; the floorplan checks hold the outlines that the plan states. ``faults``:
  none listed; every own check is seen failing on its own broken case.
- ``record`` was not applicable in the ``make signoff`` run, which wrote the
  figures with ``--record``; the release runs passed it against them.
- ``drc`` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates, and
  the 64x64 macro's power is an assumption (2.5 mW, the 128x64 figure).
- The bench checks the 160-cycle bound for an eligible bucket at 16 sets too,
  where the interface note gives 80, because the bench was open for D1, D6
  and D7 alone (design review).
- Mutant survivors that no port can see remain in the draws (see Mutant
  survivors).

Until release 3.0 the bench began its wait for ready after both resets only
after the APB reset and its first access, and traffic could by then keep a
port full at every edge, although every port had been ready soon after the
core reset. At 128 buckets this failed ``+test=resets`` with seeds 4 and 5, and
seed 7 with the short start, under some simulator seeds, none of them a run
of the design files; the design meets the interface note there. The bench of
release 3.0 counts the first edge at which every port was ready (design
review, D7).


Release 2.1
-----------

Release 2.1 is superseded by 2.2, because it carries the power-up
configuration fault. ``make signoff`` on a clean checkout of 7f15867 signed it
off last, with every grade file byte for byte as below, and ``git checkout
8daa8e1 && make GRADE=900mhz`` rebuilds it.

Release 2.1 is the 900 MHz grade with release 1.2's function, at commit df2ebd7.
Its design files and checks are those of 83a68d1, at which ``make signoff`` on a
clean checkout rebuilt every level of 1.x, of both ECOs, of the grade and of
the derivative, ran the nine whole sign-off runs one after the other and every
own check, and wrote and read back the hand-off views of 1.0, 1.1, 1.2, 2.1
and 3.0, in 101 minutes. df2ebd7 adds the figures recorded there
(``runs/signoff.csv``), the 2.1 bus table and the run records; between the two
commits only documents and the survivor trace rule (``make trace-survivors``,
which ``make signoff`` does not run) changed. In that
checkout, both grade configurations' whole sign-off ran again under the
release bars:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``rqs_bank_900mhz``, ``--release``
     - SIGNOFF PASS, 29 passed
     - ``runs/release_2_1/rqs_bank_900mhz_release.txt``
   * - ``rqs_sorter_900mhz``, ``--release``
     - SIGNOFF PASS, 30 passed
     - ``runs/release_2_1/rqs_sorter_900mhz_release.txt``
   * - ``make signoff`` on a clean checkout of 83a68d1
     - SIGNOFF PASS at all nine configurations; every own check passed
     - ``runs/release_2_1/*_signoff.txt``, run record "Release 2.1 sign-off"

The grade's own checks, on the 2.1 layouts: flat timing of both levels in
both modes at SS and FF with the per-instance budget report and one set of
60% budgets, the partition's minimum period in every placement against its
view, the partition's views against its netlist and the top's against flat
timing, every hand-off view read back, scan shift through every chain of the
assembled netlist, the four-state reset check with the 1.1 values, the SLVT
share of each level and of the whole, the floorplan checks of both levels
(outline, utilization, keep-outs, pin sides, macro orientation, chains,
routing layers) and the bus table; each is seen failing on its broken case in
the same run. ``make GRADE=900mhz changed-paths`` reports the four paths that
1.2 changed on both extractions (plan, 900 MHz grade).

Views delivered for 2.1, in ``build/handoff/2.1/``: for each level the GDS (the
top's with the partitions merged), LEF abstract, Liberty at the slow, typical
and fast corners written on sign-off's extraction of the same corner, the
netlist, sign-off's SPEF of each corner and SDC for ``func`` and ``shift``. The
bus table is the Waitsburg-RQS bus table, release 2.1.

The seven other configurations came out byte for byte as in f44f1ec's run:
of 240 files (synthesis netlists, final DEF, netlists, constraints, layout
extraction and databases, GDS, the partitions' views and the tops' copies of
them, SRAM views, 1.1's cones, sign-off's netlists and extraction of every
corner, and every hand-off view of 1.0, 1.1, 1.2 and 3.0), 177 are identical,
the 45 SPEF files that differ do so only in their date line, and the 18 GDS
are identical once their date records are masked. The bus tables of 1.0, 1.1,
1.2 and 3.0, made again in that run, differ only in the commit and dates that
they name. Their RTL, constraints, layout scripts and the rules that build
their databases did not change. The 1.2 bench patch gained the window start
and full queue checks, which the 1.2 levels' sign-off benches run, and ``make
signoff`` also builds the two broken age scan copies.

What changed for the grade against 2.0.1 (run record "Release 2.1: the 900 MHz
grade built from release 1.2's function"):

- Sources: the 1.2 copy (1.1's and 1.2's patches) in place of the 1.0 RTL, so
  the grade has 1.1's register defaults and 1.2's age scan; the design files
  run the 1.2 design files' runs at 1.111 ns; the four-state reset check
  expects 8 and 16.
- Layout: the same scripts and settings; the grade met at its first layout.
- Bench (``eco2/tb.patch``, for every configuration that runs the 1.2 bench):
  the window's start is checked and the full queue case shows the queue full
  at the ports; ``make check-bench-age-scan-bad`` shows each new check failing
  (design review, F3). The interface note states what a core reset does to the
  scan (F2).
- Mutant survivors: partition #13 and #92 and top #10, as in 1.2, traced at
  every sorter port on the 2.1 sources (``make trace-survivors``); no port
  differed, and each keeps its argument (design review, F1).

Checks that were not applicable, skipped or partial at 2.1:

- ``rebuilt``: no view is committed. ``antenna``: the kit has no antenna rules.
  ``frozen``: the grade freezes nothing. ``levels`` at the partition: it holds no
  hardened block. ``faults``: none listed; every own check is seen failing on
  its own broken case.
- ``record`` was not applicable in the ``make signoff`` run, which wrote the
  figures with ``--record``; the release runs passed it against them.
- ``drc`` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The partition's views check compares no pulse width values and no typical
  corner.
- The age scan cases' start check was seen failing at limit 2 only (design
  review, F3, and the 1.2 bench record).


Release 2.0.1
-------------

Release 2.0.1 is superseded by release 2.1 and is no longer built at the head.
It was built from the 1.0 RTL, so it carries the age scan fault that release
1.2 fixed (the 1.2 bench's ``age_scan`` cases fail on its sources with 32
ERROR lines, run record "Testbench of release 1.2: age scan cases") and 1.0's
register defaults. The last ``make signoff`` that built and signed it off is
that of f44f1ec, which gave SIGNOFF PASS at both grade levels with the figures
below; to rebuild it, check out f44f1ec and run ``make GRADE=900mhz`` (or
``make signoff`` for every release of that commit).

Release 2.0.1 is the 900 MHz grade at commit 24bf300, with the testbench
fixed. Its design files and checks are those of 47fc976, at which ``make
signoff`` on a clean checkout rebuilt every level of 1.x and of the grade, ran
the five whole sign-off runs one after the other and every own check, and
wrote and read back the hand-off views of all three earlier releases, in
59 minutes. 24bf300 adds the figures recorded there
(``runs/signoff.csv``) and the run records. In that checkout, both grade
configurations' whole sign-off ran again under the release bars:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``rqs_bank_900mhz``, ``--release``
     - SIGNOFF PASS, 29 passed
     - ``runs/release_2_0_1/rqs_bank_900mhz_release.txt``
   * - ``rqs_sorter_900mhz``, ``--release``
     - SIGNOFF PASS, 30 passed
     - ``runs/release_2_0_1/rqs_sorter_900mhz_release.txt``
   * - ``make signoff`` on a clean checkout of 47fc976
     - SIGNOFF PASS at ``rqs_bank``, ``rqs_sorter``, ``rqs_sorter-eco``, ``rqs_bank_900mhz`` and ``rqs_sorter_900mhz``; every own check passed
     - run record "Testbench: list bound under threshold changes", ``runs/release_2_0_1/*_signoff.txt``

The grade is signed off. The own checks of the grade's top are those listed
for release 2.0, run again by the same ``make signoff``, with the bench's
bad-design check beside them.

What changed is the testbench alone, with the interface note's rule for it.
The RTL, constraints, layout scripts and make rules of every database are
those of release 2.0, and the 1.x and grade DEF, netlists, extractions and
views came out byte for byte as in release 2.0's run (but for the date line of
each SPEF and the dates in the GDS). The hand-off views of release 2.0
(``build/handoff/2.0/``) therefore serve 2.0.1, and the Waitsburg-RQS bus
table, release 2.0, made again in that run, differs only in the commit and
dates that it names. The changes:

- The model bounds a list by the highest threshold that may have applied from
  the take of its earliest ray to its first fetch offer, as the interface note
  now states (APB registers), where it took the thresholds at each ray's take.
  The fill-to-fetch figure counts only lists that are certainly fills.
- The bench's clock is exactly 1.111 ns (it was 1.112 ns), and every run
  prints the period that it measured.
- Two cases in ``directed_b`` raise and lower the threshold while rays wait in a
  held bank. The raising case fails on release 2.0's model at both clocks.
  ``make check-bench-fill-bad``, part of ``make signoff``, shows the bench failing
  on a bank that fills one ray past the threshold, at both clocks.
- Tests for three mutants that survived release 2.0's draws or the grade top's
  first draw (an age bit, an opening-order bit, an age's saturation), and
  arguments for three that no port can see; the design review lists each.
- The partition's design file runs ``random`` with seed 6 and threshold changes
  at 1.25 ns, which failed on release 2.0's bench. The 1.x top's design file
  keeps its 11 runs, because sign-off takes at most 12 and the 1.1 ECO adds
  one; the ECO's bench patch was made again with the same changed lines.
- The open items of release 2.0 no longer fail, so ``signoff/pending`` is gone.

The run record is "Testbench: list bound under threshold changes", and the
design review's row B1 and its mutant table give the runs that cover each
change.

Checks that were not applicable, skipped or partial at the grade:

- ``rebuilt``: no view is committed. ``antenna``: the kit has no antenna rules.
  ``frozen``: the grade freezes nothing. ``levels`` at the partition: it holds no
  hardened block. ``faults``: none listed; every own check is seen failing on
  its own broken case.
- ``record`` was not applicable in the ``make signoff`` run, which wrote the
  figures with ``--record``; the release runs passed it against them.
- ``drc`` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The partition's views check compares no pulse width values and no typical
  corner.
- Mutant survivors that no port can see remain in the draws (see Mutant
  survivors).

Figures of release 2.0.1, from ``make signoff`` on a clean checkout of f44f1ec:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 2.0.1 measured
   * - Clock ``clk`` in ``func``
     - 1.111 ns
     - met
   * - Setup at SS, 0.63 V, 100 C, 5% OCV
     - >= 0
     - partition +34.7 ps, top +65.6 ps
   * - Hold at SS and FF
     - >= 0
     - partition +11.4 ps, top +7.9 ps (both FF)
   * - Flat timing across both levels
     - >= 0
     - setup +34.5 ps at SS; hold +31.0 ps at SS, +7.9 ps at FF
   * - Partition port budgets, one set for four placements
     - 666.6 ps max, 0 min
     - worst share 587.0 ps (reset, ``u_bank3``), issue outputs 495.6 ps; minimum shares >= +8.3 ps
   * - Partition minimum period in each placement
     - 1.111 ns
     - 1076.5 ps flat in all four, view 1076.8 ps
   * - Port-register skew
     - 5% or 30 ps
     - 12.6 ps (top), 5 ps (partition)
   * - Fill to fetch, without contention
     - <= 12
     - 11
   * - Fetch to first dispatch word
     - <= 4
     - 1 (isolated)
   * - Sustained throughput
     - >= 3.99
     - 4.000
   * - Partition size
     - 9,240 to 9,250 um2
     - 9,244.7 um2
   * - Die size
     - 52,090 to 52,100 um2
     - 52,094.7 um2
   * - Cells, partition
     - at most 34,600
     - 17,004 synthesized, 21,930 final
   * - Cells, whole design
     - about 109,000
     - 81,645 synthesized (4 x 17,004 + 13,629)
   * - SLVT share, each level and whole
     - <= 32%
     - 0.9% of 112,477 (partition 0.5%, top 2.4%)
   * - Partition utilization
     - 54%
     - 54.6%
   * - Plain channels
     - <= 10 um
     - 5.3 um gaps, 8.64 um south channel, 2.3 and 2.2 um strips
   * - Static IR drop, partition
     - <= 0.5%
     - 0.35%
   * - Static IR drop, top
     - <= 2.5%
     - 1.14%
   * - DRC
     - 0
     - 0 at both levels
   * - Mutants killed
     - sign-off bars
     - top 29 of 30 (20 of 20), partition 29 of 30 (19 of 20)
   * - Coverage, lines and branches
     - 90% each
     - top 100% and 99.3%, partition 100% and 100%
   * - Bench
     - every run passes
     - top 11 of 11, partition 3 of 3


Release 2.0
-----------

Release 2.0 is the 900 MHz grade at commit f30492d. Its design files
and checks are those of d9e7cd3, at which ``make signoff`` on a clean
checkout rebuilt every level of 1.x and of the grade, ran the five whole
sign-off runs one after the other and every own check, and wrote and read back
the hand-off views of all three releases, in 60 minutes. f30492d adds the
bus table of release 2.0 generated there and the run records. In that
checkout, both grade configurations' whole sign-off ran again under the
release bars:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``rqs_bank_900mhz``, ``--release``
     - SIGNOFF PASS, 29 passed
     - ``runs/rqs_bank_900mhz_release.txt``
   * - ``rqs_sorter_900mhz``, ``--release``
     - SIGNOFF FAIL, 26 passed; failed: bench, coverage, mutants, gatesim
     - ``runs/rqs_sorter_900mhz_release.txt``
   * - ``make signoff`` on a clean checkout of d9e7cd3
     - SIGNOFF PASS at ``rqs_bank``, ``rqs_sorter``, ``rqs_sorter-eco`` and ``rqs_bank_900mhz``; SIGNOFF OPEN at ``rqs_sorter_900mhz`` (26 passed); every own check passed
     - run record "900 MHz grade: full pass and sign-off", ``runs/rqs_*_900mhz_signoff.txt``

Release 2.0 is not signed off: ``rqs_sorter_900mhz`` ends SIGNOFF OPEN, and
under the release bars SIGNOFF FAIL, on the one bench run and the three checks
that stop on it, which stood in the open items with their reason until the
bench was fixed in release 2.0.1 (see the end of this section). Every other
check of both grade levels passes.

The own checks of the grade's top, each run by ``make signoff``: flat timing of
both levels in both modes at SS and FF with the per-instance budget report and
each partition's minimum period against its view, scan shift through all nine
chains, the four-state reset check, SLVT share of each level and of the whole
design, floorplan and routing layers, the hand-off read-back, the top's views
against flat timing and the partition's views against its netlist. Each is
seen failing on its broken case in ``tests/cases/``.

Views delivered for 2.0, in ``build/handoff/2.0/``: for each level the GDS
(the top's with the partitions merged), LEF abstract, Liberty at the slow,
typical and fast corners written on sign-off's extraction of the same corner,
the netlist, sign-off's SPEF of each corner and SDC for ``func`` and
``shift``; the partition's folder also holds the layout tool's SPEF, on which
the views that the top's layout read were written. The bus table is the
Waitsburg-RQS bus table, release 2.0.

Checks that were not applicable, skipped, partial or unmet at the grade:

- ``bench``, ``coverage``, ``mutants``, ``gatesim`` at ``rqs_sorter_900mhz``:
  unmet, as above. Mutants and coverage of the grade's top were therefore not
  judged in release 2.0; release 2.0.1 judges both.
- ``record`` of both grade configurations passed against the figures recorded
  before the release run (``runs/signoff.csv``).
- ``rebuilt``: no view is committed. ``antenna``: the kit has no antenna
  rules. ``frozen``: the grade freezes nothing. ``levels`` at the partition:
  it holds no hardened block. ``faults``: none listed; every own check is seen
  failing on its own broken case.
- ``drc`` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The partition's views check compares no pulse width values and no typical
  corner.

Release 2.0's bench bounded a list by the thresholds in force when its rays
were taken, while the interface note counts the threshold when a ray enters
its bucket. Under backpressure a ray can enter many cycles after its take,
so the grade's run ``random`` with seed 3 and ``+changes=1`` failed at 1.111 ns.
Release 2.0.1 fixes the bench (design review, B1). Under held ports the
fixed bound can only be loose, because the window runs to the list's first
fetch offer; the held-bank cases therefore also predict their lists exactly.


Release 1.2
-----------

Release 1.2 is superseded by 1.3, because it carries the power-up
configuration fault. ``make signoff`` on a clean checkout of 7f15867 signed it
off last, with every 1.x file byte for byte as below, and ``git checkout
8daa8e1 && make`` rebuilds it with both ECOs.

Release 1.2 is the age scan's fix at commit 3a4b57f. Its design files and
checks are those of f44f1ec, at which ``make signoff`` on a clean checkout
rebuilt every level of 1.x, of both ECOs, of the grade and of the derivative,
ran the nine whole sign-off runs one after the other and every own check, and
wrote and read back the hand-off views of 1.0, 1.1, 1.2, 2.0 and 3.0, in
93 minutes. 3a4b57f adds the figures recorded there
(``runs/signoff.csv``), the 1.2 bus table and the run records. In that
checkout, both 1.2 configurations' whole sign-off ran again under the release
bars:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``rqs_bank-eco2``, ``--release``
     - SIGNOFF PASS, 30 passed
     - ``runs/release_1_2/rqs_bank_eco2_release.txt``
   * - ``rqs_sorter-eco2``, ``--release``
     - SIGNOFF PASS, 31 passed
     - ``runs/release_1_2/rqs_sorter_eco2_release.txt``
   * - ``make signoff`` on a clean checkout of f44f1ec
     - SIGNOFF PASS at all nine configurations; every own check passed
     - ``runs/release_1_2/*_signoff.txt``, run record "Release 1.2 sign-off"

The 1.2 levels' own checks: the edited netlist's equivalence proof and its
failing case on the unedited netlist, flat timing of both levels in both modes
at SS and FF with the per-instance budget report and one set of 60% budgets,
the partition's views against its netlist and the top's against flat timing,
every hand-off view read back, scan shift through every chain of the assembled
netlist, the four-state reset check with the 1.1 values, the SLVT share of the
partition and of the whole, the top's floorplan check with the 1.2 abstract
(outline, gaps and channels, macros, pin sides, routing layers) and the bus
table; each is seen failing on its broken case in the same run.

The seven earlier configurations came out byte for byte as in 849952c's
layouts, rebuilt from that commit in this session: of 105 files (synthesis
netlists, final DEF, netlists, constraints, layout extraction and databases,
GDS, the partitions' views and the tops' copies of them, SRAM views and 1.1's
cones), 95 are identical and the 10 GDS are identical once their date records
are masked. The earlier session's own run of 849952c was not on this machine,
so its sign-off extraction and hand-off views were not compared. The earlier
configurations' RTL, bench, constraints and layout scripts did not change. The
make rules changed only in names (the views' stamps, the top's partition
views) that give the same files; the equivalence script now tells a refuted
proof from an undecided one, the design file script also moves a partition
design file's macro models, and the ECO picture takes the new cells' name
prefix. The derivative's outline goals, locked since release 3.0, passed at
both its levels.

Changes to ``tb/``: none. The 1.2 bench is ``eco2/tb.patch``, applied to the 1.2
copy after 1.1's patch: the ``age_scan`` test (design review, E1, E3, E5, E6),
its call at the end of ``directed_b`` (the top's design file holds the 12 runs
that sign-off takes at most), the reset wait judged from the rise of ``rst_n``,
and every age-out bound taken from the set count (the two findings on 3.0).
``eco2/design.patch`` adds ``+test=age_scan`` to the partition's design file.

Checks that were not applicable, skipped or partial at 1.2:

- ``rebuilt``: no view is committed. ``antenna``: the kit has no antenna
  rules. ``levels`` at the partition: it holds no hardened block. ``faults``:
  none listed; every own check is seen failing on its own broken case.
- ``record`` was not applicable in the ``make signoff`` run, which wrote the
  figures with ``--record``; the release runs passed it against them.
- ``drc`` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The bound on nets routed again (33) was set after the first layout run had
  shown the router taking up three neighbours of the new wires; the edit names
  23 nets (run record "Release 1.2 ECO: the age scan after a same-cycle hit").
- The mutant survivors of the 1.2 draws (partition #13 and #92, top #10) are
  the 1.x draws' survivors with the same arguments (Mutant survivors; design
  review); the hand traces at the ports were made on the 1.x and derivative
  sources, not repeated on the 1.2 copy.
- The 1.2 cases were not run at 16 sets or at 1.111 ns, as neither had a 1.2
  copy; releases 2.0.1 and 3.0 carry the fault. Release 2.1 runs them at 1.111
  ns on its own copy.

A request that hits an aged-out bucket in the cycle that the scan visits its
set left the bucket unmarked for another round in releases 1.0 to 3.0, so the
bound for an eligible bucket (160 cycles at 32 sets, 80 at 16) was exceeded
under repeated hits: lists offered up to 491 edges after their tick in the
1.2 bench's ``age_scan`` cases (run record "Testbench of release 1.2: age scan
cases"). Release 1.2 fixes it, and release 2.1 brings the fix to the 900 MHz
grade. Release 3.0 carries the fault, and its released bench still checks
160 cycles at 16 sets. Release 3.1 takes the fix.

The benches of the earlier releases keep their reset wait, which ends at once
when every ``reqN_ready`` was high at some edge since the core reset acted and
does not compare that edge with the bound counted from ``rst_n``'s rise; the
1.2 bench does (design review, Review of the release 1.2 ECO).


Release 1.1
-----------

Release 1.1 is commit fd4c968. Its design files and checks are those of
8479bd8, at which ``make signoff`` on a clean checkout rebuilt the partition, the
1.0 top and the ECO, ran the three whole sign-off runs and every own check,
and wrote and read back the hand-off views of both releases, in 35 minutes;
fd4c968 adds the bus tables generated there and the run record. In that
checkout, at fd4c968, ``signoff run signoff/rqs_sorter_eco.toml --release`` ran
the ECO configuration's whole sign-off under the release bars, against the
partition's run of the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``rqs_sorter-eco``, ``--release``
     - SIGNOFF PASS, 31 passed
     - ``runs/rqs_sorter_eco_release.txt``
   * - ``make signoff`` on a clean checkout of 8479bd8
     - SIGNOFF PASS at ``rqs_bank``, ``rqs_sorter`` and ``rqs_sorter-eco``, every own check passed
     - run record "Release 1.1 ECO: reset values of THRESHOLD and AGE_LIMIT", ``runs/rqs_sorter_eco_signoff.txt``

The ECO's own checks, each run by ``make signoff`` on the 1.1 top with the four
unchanged partitions: flat timing in both modes at SS and FF with the
per-instance budget report, scan shift through all nine chains, the four-state
reset check expecting 8 and 16 (and failing on the 1.0 netlist, which reads 16
and 63), SLVT share, floorplan and routing layers, the hand-off read-back and
the top's views against flat timing.

Views delivered for 1.1, in ``build/handoff/1.1/``: the top's GDS with the
partitions merged, LEF abstract, Liberty at the slow, typical and fast corners
written on sign-off's extraction of the same corner, the netlist, sign-off's
SPEF of each corner, and SDC for ``func`` and ``shift``; the partition's views
there are copies of 1.0's, with sign-off's SPEF of each corner beside them.
``build/handoff/`` holds the 1.0 views, now also with sign-off's SPEF. The bus
tables are the Waitsburg-RQS bus tables of release 1.0 (1.0 top) and release
1.1 (1.1 top, whose configuration bus leaves the west end on rerouted wires),
both with the slack of the flat timing check on sign-off's extraction.

Checks that were not applicable, skipped or partial in the ECO configuration:

- ``rebuilt``: no view is committed.
- ``antenna``: the kit has no antenna rules.
- ``faults``: no fault is listed; every own check is seen failing on its own
  broken case in ``tests/cases/``, the 1.1 reset check on the 1.0 netlist.
- ``frozen`` holds M7 to M9 only: the changed nets' new wires lie on M1 to M5,
  and in one run the router put two vias on M6.
- ``drc`` reads the windows that sign-off draws (111 of 552), not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The core's own copy of the configuration after ``rst_n`` can't be seen at the
  ports (ready stays low until the APB side has sent the registers' values),
  so its reset value is checked by equivalence with the patched RTL only.

Figures of releases 1.0 and 1.1, from ``make signoff`` on a clean checkout of
f44f1ec, whose layouts of both came out byte for byte as in their releases'
runs (1.0 / 1.1 where they differ):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0 / 1.1 measured
   * - Clock ``clk`` in ``func``
     - 1.25 ns
     - met
   * - Setup at SS, 0.63 V, 100 C, 5% OCV
     - >= 0
     - partition +83.4 ps, top +108.7 / +107.6 ps
   * - Hold at SS and FF
     - >= 0
     - partition +11.8 ps, top +8.9 / +8.9 ps (all FF)
   * - Flat timing across both levels
     - >= 0
     - setup +83.2 ps at SS; hold +35.8 ps at SS, +8.9 ps at FF
   * - Partition port budgets, one set for four placements
     - 750 ps max, 0 min
     - worst share 653.5 ps (issue outputs, ``u_bank3``); minimum shares >= +16.3 ps
   * - Partition minimum period in each placement
     - 1.25 ns
     - view 1178.8 ps (layout's extraction)
   * - Port-register skew
     - 5% of the period or 30 ps
     - 15 ps (top), 5 ps (partition)
   * - Fill to fetch, without contention
     - <= 12 cycles
     - 11
   * - Fetch to first dispatch word
     - <= 4 cycles
     - 1 to 4 (worst isolated 1)
   * - Sustained throughput
     - >= 3.99 requests a cycle
     - 4.000
   * - Partition size
     - 9,240 to 9,250 um2
     - 9,244.7 um2
   * - Die size
     - 52,090 to 52,100 um2
     - 52,094.7 um2
   * - Cells, partition
     - at most 34,600
     - 17,250 synthesized, 22,503 final
   * - Cells, whole design
     - about 109,000
     - 82,625 / 82,654 synthesized
   * - SLVT share, each level and whole
     - <= 32% of cells
     - 0.8% of 115,222 / 115,239 (partition 0.2%, top 2.8%)
   * - Partition utilization
     - 54%
     - 54.9%
   * - Plain channels
     - <= 10 um
     - 5.3 um gaps, 8.64 um south channel, 2.3 and 2.2 um strips
   * - Static IR drop, partition
     - <= 0.5%
     - 0.31%
   * - Static IR drop, top
     - <= 2.5%
     - 1.01% / 1.01%
   * - DRC
     - 0
     - 0 at every level (on the windows that sign-off draws)
   * - Mutants killed
     - sign-off bars
     - top 29 of 30 (control 20 of 20), partition 29 of 30 (19 of 20)
   * - Coverage, lines and branches
     - 90% each
     - top 100% and 99.3%, partition 100% and 100%
   * - Bench
     - every run passes
     - top 11 of 11, partition 4 of 4
   * - ECO: cells moved
     - 0
     - 1.1: 0 (31 added, 14 removed, 102 nets routed again)


Release 1.0
-----------

Release 1.0 is commit 02d9bbb. Its design files are those of 632a869, at which
``make signoff`` rebuilt both levels and passed; 02d9bbb adds the recorded
figures and the regenerated bus table. ``make signoff`` at 632a869 also wrote
the hand-off views and read them back (``make check-handoff``). From 02d9bbb,
``make bank-signoff top-signoff SIGNOFF_ARGS=--release`` ran both levels' whole
sign-off under the release bars, the partition first:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Excerpt
   * - ``rqs_bank``, ``--release``
     - SIGNOFF PASS, 29 passed
     - ``runs/rqs_bank_release.txt``
   * - ``rqs_sorter``, ``--release``
     - SIGNOFF PASS, 30 passed
     - ``runs/rqs_sorter_release.txt``
   * - both levels, ``make signoff`` with ``--record`` at 632a869
     - SIGNOFF PASS at both, every own check passed
     - run record "Final sign-off of both levels"

Views delivered, for each level in ``build/handoff/<level>/`` (the integration
notes, Hand-off views, say what reads each): GDS (the top's with the
partitions merged), LEF abstract with supply pins, Liberty at the slow,
typical and fast corners, the netlist with scan chains stitched, SPEF (one
extraction serves every corner, since ASAP7 has one set of RC rules), and SDC
for ``func`` and ``shift``. The bus table was the Waitsburg-RQS bus table of
release 1.0, generated at 632a869. Release 1.1 changed the SPEF and the bus
table's provenance (Release 1.1).

Checks that were not applicable, skipped or partial:

- ``frozen``, ``rebuilt``: the configuration freezes nothing and commits no views.
- ``antenna``: the kit has no antenna rules.
- ``levels`` at the partition: it holds no hardened block.
- ``faults``: no fault is listed; every own check is instead seen failing on
  its own broken case in ``tests/cases/``.
- ``drc`` reads the windows that sign-off draws (111 of 552 at the top, 36 of 99
  in the partition), not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The second issue beat's count is checked by ``make bench`` only, as the
  sign-off bench may not look inside the design.
- The top's own abstract, Liberty views, SPEF and mode SDC are read back by
  ``make check-handoff`` only.


The 1.1 ECO
-----------

Releases 1.1 and 1.2 were made by ECOs on the 1.0 databases, with the 1.0 RTL
and scripts left as they were, and the Makefile of commit 8daa8e1 is the last
that builds them. The checkout's sources now hold both changes, and release
1.3 lays out both levels from them, so the ECO files stay in ``eco/``,
``eco2/``, ``flow/rqs_sorter_eco`` and ``flow/rqs_bank_eco2``, with their
sign-off configurations, outside the build and CI.

The 1.1 change stood in ``eco/`` as patches (the package's two reset
constants, the bench and its model, the four-state reset check and the bench's
run list), applied to a copy of the sources under ``build/rqs_sorter_eco/src``.
The patched RTL was synthesized with the 1.0 script, its changed registers'
fan-in cones were found against the 1.0 top's final netlist
(``scripts/eco_cones.py``) and put into the 1.0 top's final database by
``flow/rqs_sorter_eco/eco_change.tcl``: 31 new gates in filler sites beside
their registers, 14 dead gates removed, no 1.0 cell moved, 102 nets routed
again. Its sign-off configuration had the same locked limits, a ``[frozen]``
table on the 1.0 final layout and bounds on what moved. The run record is
"Release 1.1 ECO: reset values of THRESHOLD and AGE_LIMIT", with the reasons
why the change could not be made in metal alone.


The 1.2 ECO
-----------

Release 1.2 fixes the age scan's loss of a bucket that a request hits in the
cycle that the scan wants to mark it (plan, Age-out mark under a same-cycle
hit; interface note, Buckets). After such a meeting the scan stays on its set
and the next request is compared a cycle later, so the scan marks the bucket
then, with the hit's ray as its last; after a mark the scan stays only while
another way of the set is eligible, so the bound of 160 cycles holds. The
plan's fill of such a bucket missed the compare stage's one-cycle loop by 339
ps and was not taken (design review, E7 and E8). At 8daa8e1 the change stood
in ``eco2/`` as patches applied after 1.1's to a copy of the sources under
``build/rqs_bank_eco2/src``, and reached ``rqs_bank``'s final database as a
netlist edit written by hand (``flow/rqs_bank_eco2/edit.tcl``): ten gates on
nets of the final netlist in free sites beside the gates that they drive, no
cell moved or resized, the 23 nets that the edit names routed again (26 with
three neighbours that the router took up). It could not be made in metal
alone: the partition has no spare cells. ``make eco2-equiv`` proved the edited
netlist equal to the patched RTL, and ``make eco2-equiv-bad`` showed the
unedited one different. The top was 1.1's final layout, unchanged, with the 1.2
partition in all four placements; only its merged GDS was built again.
``rqs_bank_eco2.toml`` and ``rqs_sorter_eco2.toml`` signed off
both levels with the locked limits of ``rqs_bank`` and ``rqs_sorter``,
``[frozen]`` tables against ``rqs_bank``'s and 1.1's final layouts and bounds
on what changed. The run records are "Release 1.2 ECO: the age scan after a
same-cycle hit" (the edit, the metal-only answer, the paths before and after,
the attempts that failed) and "Testbench of release 1.2: age scan cases" (the
bench cases, failing on the released sources).

.. figure:: ../runs/eco_1_2.png

   The 1.2 partition around the edit: the ten new gates in red


The 900 MHz grade
-----------------

The grade is the 800 MHz design with ``clk`` at 1.111 ns; the interface
delays stay in picoseconds, so the top's port budgets are 500, 600, 550 and
650 ps as before. ``make GRADE=900mhz`` builds both levels in
``build/rqs_bank_900mhz`` and ``build/rqs_sorter_900mhz`` from a copy of the
checkout's sources under ``build/grade_900mhz/src`` (``flow/grade_sources.mk``),
with no patch. The scripts are the 1.x ones with the settings in
``flow/grade_900mhz.mk`` and each level's ``grade_900mhz.mk``: the constraints
read the period from the grade's settings, and the layout settings include
the 1.x ones and change only the top's placement. The sign-off configurations
``signoff/rqs_bank_900mhz.toml`` and ``signoff/rqs_sorter_900mhz.toml`` include
the grade's locked limits and share the 1.x configurations' common parts;
their design files (``designs/``) run every run of the 1.2 design files at
1.111 ns, ``age_scan`` and the 1.1 defaults case included.

Release 2.0 closed the grade without an RTL change and without leaving the Vt
cap, after two placement changes at the top, one for a reset path that global
placement had stretched across the die and one that holds the east end's
logic in a region during global placement instead of moving it back
afterwards. Release 2.1 met at its first layout with the same scripts and
settings: the four paths that 1.2 changed kept +63 ps or more at SS on
sign-off's extraction (``make GRADE=900mhz changed-paths``; plan, 900 MHz
grade). Release 2.2 went through the whole flow again with the repaired
sources and the same settings; its top repairs without the partition output
budget limits that the 800 MHz and derivative tops take (see Releases 1.3, 2.2
and 3.2). The partition's Liberty views are written on sign-off's extraction
for the top's sign-off and the hand-off, and ``make check-bank-views`` holds
them to the partition's netlist. The run records are
"900 MHz grade, trial: synthesis and placement at 1.111 ns", "900 MHz grade:
the east end without the move-back hook" and "900 MHz grade: full pass and
sign-off" for 2.0 and "Release 2.1: the 900 MHz grade built from release 1.2's
function" for 2.1; the
integration notes give the grade's budgets, clocks, Vt share and power.

.. figure:: ../runs/grade_2_1_routed.png

   The 2.1 top: clock wires of the west end, the four partitions and the east end


The 64-bucket derivative
------------------------

The derivative is the same design with 64 buckets a bank (16 sets of four) at
800 MHz, which the specification accepts with the throughput unchanged, and
with release 1.1's register defaults (``THRESHOLD`` 8, ``AGE_LIMIT`` 16). ``make
DERIVATIVE=64`` builds it in ``build/rqs_bank_64`` and ``build/rqs_sorter_64`` from
a copy of the checkout's sources under ``build/derivative_64/src`` with
``derivative/rtl.patch`` applied, which sets the package to 64 buckets with
4-bit set and 6-bit bucket indexes and puts the ray store on four
``fakeregfile_64x64`` a bank. The 128-bucket RTL is untouched. The settings
are in ``flow/derivative_64.mk`` and each level's ``derivative_64.mk``, and the
sign-off configurations ``signoff/rqs_bank_64.toml`` and
``signoff/rqs_sorter_64.toml`` include the derivative's locked limits; the
128-bucket levels' supply points and ray macro moved to
``signoff/rqs_*_128_buckets.toml`` so that the rest is shared.

The partition keeps its height of 105.03 um and is 72.36 um wide (1340 sites),
which the cells, taps and macros fill to 53.7% on the final layout against the
target of 54%; the top keeps its 20 um west and 70 um east ends, 5 um gaps and
8.64 um south channel, so the die is 395.982 by 113.67 um (about 3.5:1). The
plan derives both outlines, and the floorplan checks hold them. The
partition's edge pins give up M4 over every macro column at an edge, and the
floorplan check holds every pin clear of the macro obstructions on its layer.
At the top the M5 and M7 strap offsets follow the new partition step (run
record "First pass of the 64-bucket derivative"). The 64x64 macro's power is
taken as the 128x64 figure, 2.5 mW, an upper bound, since the specification
gives none; every power and static-drop figure of the derivative rests on that
assumption.

The bench was sized from the set count for the derivative and a bench fault
after both resets was fixed (run record "Testbench at 16 sets: the 64-bucket
derivative", design review D1, D6, D7); at 128 buckets every run of the four
design files prints the same lines as release 2.0.1's bench.


Mutant survivors
----------------

Four kinds of mutant survive the draws of releases 2.0.1 to 3.2, none of which
any port can see in any sequence:

- the read enable of a ray SRAM stuck at 1 (the 1.x top's, the ECO's, the
  grade top's and the derivative top's draws): the read data is used only in
  the cycle after a grant or a displacement, and in both the correct design
  read the same row at the edge before;
- a ray SRAM's write clock inverted (both 128-bucket partition draws): the
  write's enable, address, data and mask are registered and steady all cycle,
  so the memory is the same after every cycle, and the one read that could see
  the early word already takes the same ray from the written-stage forwarding;
- the load enable of the issue stage's count register (every partition draw,
  control): the second beat's count is zero, and the first beat's count is
  loaded at the grant either way;
- the APB side's start allowed during its reset (the derivative top's draw,
  control): it only reloads the snapshot while no request is up, and the next
  request loads the same values.

With each of them applied by hand, in one bank and in all four, every core
port of every bench run matched the unchanged design in every cycle (design
review). For release 2.1 the three survivors of its draws (the first three
kinds) are patches in ``tests/cases/survivors``, and ``make trace-survivors``
traces every sorter port at every edge of both grade design files' runs
against the unchanged design; it takes about a quarter of an hour, and ``make
signoff`` leaves it out. ``make bench`` also checks, at every partition's issue
lanes, that a second beat repeats its node and carries a zero count; the
sign-off bench may not look inside the design, so that check runs in ``make
bench`` only.

The traces passed on the 2.1 and 3.1 copies of the sources. On the sources of
2.2 and 3.2, whose bench starts ten of each top's runs from a random power-up
state, both forms end TRACE FAIL: the builds with a mutant in one bank start
from another random state than the reference and differ at a port before the
core reset has acted, and the comparison does not follow random starts
(design review, The survivors of releases 1.3, 2.2 and 3.2). The mutants are
the same lines of the same files, and the arguments in the design review hold
for them.
