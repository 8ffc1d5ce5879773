# Waitsburg-RQS

Waitsburg-RQS is the ray request sorter of a GPU ray-tracing unit. It takes BVH
node requests from four traversal units, one ray at a time, gathers the rays
that want the same node into buckets, and for each bucket sends one node fetch
to the node cache and then the bucket's ray list to the intersection units.
It is four copies of one hardened bucket-bank partition (`rqs_bank`) under a
top (`rqs_sorter`), built in ASAP7 at 800 MHz from SystemVerilog to GDS, and
from release 2.0 also in a 900 MHz grade. Release 3.0 adds a derivative for
smaller parts with 64 buckets a bank, at 800 MHz. Release 1.2 fixes the age
scan of the 800 MHz partition by an ECO on its signed-off layout, and release
2.1 rebuilds the 900 MHz grade with that fix.

![Routed top: west end, four partitions, east end with the staging SRAMs facing each other](runs/top_routed.png)

**Status: release 2.1, the 900 MHz grade with release 1.2's function, signed
off.** Release 2.0.1 was built from the 1.0 RTL and carried the age scan fault
that release 1.2 fixed, with 1.0's register defaults; release 2.1 builds the
grade's two levels through the whole flow from the 1.2 copy of the sources
and closes them again at 1.111 ns, with no change to the RTL, the layout
scripts or the Vt mix. One `make signoff` from commit 83a68d1 gave SIGNOFF PASS at
all nine configurations (`rqs_bank`, `rqs_sorter`, `rqs_sorter-eco`,
`rqs_bank-eco2`, `rqs_sorter-eco2`, `rqs_bank_900mhz` and `rqs_sorter_900mhz`
as 2.1, `rqs_bank_64`, `rqs_sorter_64`), and every own check passed. Release
2.1 is commit df2ebd7, where both grade levels passed again under the release
bars. The current releases are 1.2 (800 MHz), 2.1 (900 MHz) and 3.0 (64
buckets); 3.0 still carries the age scan fault. Each release is described at
the end.

## Targets and results

Every figure comes from `make signoff` on a clean checkout of commit 83a68d1
(the whole sign-off runs of the 1.x partition, the 1.0 top, the 1.1 top, both
1.2 levels, the grade's two levels and the derivative's two levels, one after
the other, and the project's checks of every top), whose excerpts are in
`runs/release_2_1`. The table gives the current releases; the figures of 1.0,
1.1 and 2.0.1 are in their sections. The seven configurations other than the
grade came out byte for byte as in release 1.2's run at f44f1ec, so their
figures are unchanged. SRAM timing and power rest on the kit's typical-only
SRAM views, so figures through an SRAM are estimates, and the derivative's
power and static drop also rest on the 64x64 macro's assumed 2.5 mW.

Random traffic reaches 2.53 requests a cycle and traffic with age-outs 2.96
(2.50 and 2.91 in 2.1, 2.41 and 2.97 in the derivative), both limited by
crossbar conflicts and lookups, as expected; the workload is
defined in the interface note.

## Using the repository

The test command, which CI runs on every landing:

    make -j3 ci

It runs the bench, its coverage and its mutants on the RTL, the 1.1 ECO's bench
on its patched copy of the sources, both 1.2 levels' benches on theirs and the
1.2 edit's equivalence proof (with the partition's flow to its final database
and the unedited netlist's failing proof), takes the partition through placement with
its placement check, equivalence proof and floorplan check, shows both checks
failing on their broken cases in `tests/cases/`, and runs the early sign-off of
both levels. Beside it, the 900 MHz grade (on its copy of the 1.2 sources)
and the 64-bucket derivative each run their levels' lock, design and bench
checks, their partition through placement with its placement and floorplan
checks and equivalence proof, and the early sign-off of both levels. `.ci/run`
took 689 s on a clean clone of 482db73 with an empty HOME (1,130 s on 08789cc
at a lower priority, while the whole `make signoff` of 83a68d1 ran beside it).

    make             # every result: both levels of 1.x, of the grade and of the derivative, both ECOs, their whole sign-off, own checks, hand-off views
    make signoff     # the same from a clean checkout
    make handoff     # the hand-off views of 1.0, 1.1, 1.2, 2.1 and 3.0 and the bus tables (needs the sign-off runs)
    make GRADE=900mhz top-final    # any target of the 900 MHz grade alone, in its own build folders
    make GRADE=900mhz changed-paths   # the paths that 1.2 changed, at SS on both extractions
    make DERIVATIVE=64 top-final   # the same for the 64-bucket derivative
    make bench       # the testbench alone, every run
    make bench-64    # the testbench at 64 buckets a bank
    make check-bench-fill-bad   # the bench must fail on a bank that fills one ray past the threshold
    make eco-final   # the 1.1 top: patched sources, synthesis, cones, ECO on the 1.0 database, final stage
    make eco-bench   # the testbench of the patched sources, every run
    make eco2-final  # the 1.2 partition: patched sources, the netlist edit on rqs_bank's final database, final stage
    make eco2-equiv  # the edited netlist proved equal to the 1.2 RTL (eco2-equiv-bad: the unedited one is not)
    make eco2-bench  # the testbench of the 1.2 sources, every run of both design files
    make check-bench-age-scan-bad   # the age scan cases must fail on a scan that marks a tick early and on a deeper node queue
    make trace-survivors   # the 2.1 survivors traced at every sorter port against the unchanged design
    make eco2-top    # the 1.2 top: 1.1's final layout with the 1.2 partition's GDS merged

`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change
that moves the recorded figures, and `SIGNOFF_ARGS=--release` applies the
release bars to every level's run. The build writes to `build/`. Tools needed:
the sign-off command `signoff`, the team's synthesis, layout, simulation and
equivalence tools, OpenROAD, OpenROAD-flow-scripts, Yosys, Verilator, KLayout,
ImageMagick and patch, with the ASAP7 platform. Which tool runs each step, and
their versions, are in `tools/README.rst`.

## The 1.1 ECO

The 1.0 RTL, testbench, constraints, layout scripts and the make rules that
build the 1.0 databases are unchanged, so `make` still rebuilds those databases
and signs off both 1.0 levels; only the hand-off rules and some of the own
checks changed in 1.1, for the findings on the 1.0 hand-off. The
change stands in `eco/` as patches (the package's two reset constants, the
bench and its model, the four-state reset check and the bench's run list),
which make applies to a copy of the sources under `build/rqs_sorter_eco/src`.
The patched RTL is synthesized with the 1.0 script, its changed registers'
fan-in cones are found against the 1.0 top's final netlist
(`scripts/eco_cones.py`) and put into the 1.0 top's final database by
`flow/rqs_sorter_eco/eco_change.tcl`: 31 new gates in filler sites beside their
registers, 14 dead gates removed, no 1.0 cell moved, 102 nets routed again.
`signoff/rqs_sorter_eco.toml` signs off the result with the same locked limits,
a `[frozen]` table on the 1.0 final layout and bounds on what moved. The run
record is `runs/eco_1_1.rst`, with the reasons why the change could not be
made in metal alone.

## The 1.2 ECO

Release 1.2 fixes the age scan's loss of a bucket that a request hits in the
cycle that the scan wants to mark it (plan, Age-out mark under a same-cycle
hit; interface note, Buckets). After such a meeting the scan stays on its set
and the next request is compared a cycle later, so the scan marks the bucket
then, with the hit's ray as its last; after a mark the scan stays only while
another way of the set is eligible, so the bound of 160 cycles holds. The
plan's fill of such a bucket missed the compare stage's one-cycle loop by
339 ps and was not taken (design review, E7 and E8). The change stands in
`eco2/` as patches applied after 1.1's to a copy of the sources under
`build/rqs_bank_eco2/src`, and reaches `rqs_bank`'s final database as a
netlist edit written by hand (`flow/rqs_bank_eco2/edit.tcl`): ten gates on nets
of the final netlist in free sites beside the gates that they drive, no cell
moved or resized, the 23 nets that the edit names routed again (26 with three
neighbours that the router took up). It could not be made in metal alone: the
partition has no spare cells. `make eco2-equiv` proves the edited netlist equal
to the patched RTL, and `make eco2-equiv-bad` shows the unedited one
different. The top is 1.1's final layout, unchanged, with the 1.2 partition in
all four placements; only its merged GDS is built again.
`signoff/rqs_bank_eco2.toml` and `signoff/rqs_sorter_eco2.toml` sign off both
levels with the locked limits of `rqs_bank` and `rqs_sorter`, `[frozen]` tables
against `rqs_bank`'s and 1.1's final layouts and bounds on what changed. The
run records are `runs/eco_1_2.rst` (the edit, the metal-only answer, the
paths before and after, the attempts that failed) and
`runs/eco_1_2_bench.rst` (the bench cases, failing on the released sources).

![The 1.2 partition around the edit: the ten new gates in red](runs/eco_1_2.png)

## The 900 MHz grade

The grade is release 1.2's function with `clk` at 1.111 ns; the interface
delays stay in picoseconds, so the top's port budgets are 500, 600, 550 and
650 ps as before. `make GRADE=900mhz` builds both levels in
`build/rqs_bank_900mhz` and `build/rqs_sorter_900mhz` from a copy of the
sources under `build/grade_900mhz/src` (`flow/grade_sources.mk`): the 1.0 RTL
and bench with release 1.1's patches from `eco/` and then release 1.2's from
`eco2/`, as the 1.2 ECO's copy is made, so the grade has 1.1's register
defaults and 1.2's age scan. The scripts are the 1.x ones with the settings in
`flow/grade_900mhz.mk` and each level's `grade_900mhz.mk`: the constraints
read the period from the grade's settings, and the layout settings include
the 1.x ones and change only the top's placement. The sign-off configurations
`signoff/rqs_bank_900mhz.toml` and `signoff/rqs_sorter_900mhz.toml` include
the grade's locked limits and share the 1.x configurations' common parts;
their design files (`designs/`) run every run of the 1.2 design files at
1.111 ns, `age_scan` and the 1.1 defaults case included.

Release 2.0 closed the grade without an RTL change and without leaving the Vt
cap, after two placement changes at the top, one for a reset path that global
placement had stretched across the die and one that holds the east end's
logic in a region during global placement instead of moving it back
afterwards. Release 2.1 met at its first layout with the same scripts and
settings: the four paths that 1.2 changed kept +63 ps or more at SS on
sign-off's extraction (`make GRADE=900mhz changed-paths`; plan, 900 MHz
grade). The partition's Liberty views are written on sign-off's extraction
for the top's sign-off and the hand-off, and `make check-bank-views` holds
them to the partition's netlist. The run records are
`runs/grade_900mhz_trial.rst`, `runs/grade_900mhz_east_end.rst` and
`runs/grade_900mhz_signoff.rst` for 2.0 and `runs/grade_2_1.rst` for 2.1; the
integration notes give the grade's budgets, clocks, Vt share and power.

![The 2.1 top: clock wires of the west end, the four partitions and the east end](runs/grade_2_1_routed.png)

## The 64-bucket derivative

The derivative is the same design with 64 buckets a bank (16 sets of four) at
800 MHz, which the specification accepts with the throughput unchanged, and
with release 1.1's register defaults (`THRESHOLD` 8, `AGE_LIMIT` 16). `make
DERIVATIVE=64` builds it in `build/rqs_bank_64` and `build/rqs_sorter_64` from
a patched copy of the sources under `build/derivative_64/src`: release 1.1's
patches from `eco/` and then `derivative/rtl.patch`, which sets the package to
64 buckets with 4-bit set and 6-bit bucket indexes and puts the ray store on
four `fakeregfile_64x64` a bank. The 128-bucket RTL is untouched, so releases
1.0, 1.1 and 2.0.1 rebuild byte for byte from the same checkout. The settings
are in `flow/derivative_64.mk` and each level's `derivative_64.mk`, and the
sign-off configurations `signoff/rqs_bank_64.toml` and
`signoff/rqs_sorter_64.toml` include the derivative's locked limits; the
128-bucket levels' supply points and ray macro moved to
`signoff/rqs_*_128_buckets.toml` so that the rest is shared.

The partition keeps its height of 105.03 um and is 72.36 um wide (1340
sites), which the cells, taps and macros fill to 53.7% on the final layout
against the target of 54%; the top keeps its 20 um west
and 70 um east ends, 5 um gaps and 8.64 um south channel, so the die is
395.982 by 113.67 um (about 3.5:1). The plan derives both outlines, and the
floorplan checks hold them. The partition's edge pins give up M4 over every
macro column at an edge, and the floorplan check holds every pin clear of the
macro obstructions on its layer. At the top the M5 and M7 strap offsets
follow the new partition step (`runs/derivative_64_first_pass.rst`). The
64x64 macro's power is taken as the 128x64 figure, 2.5 mW, an upper bound,
since the specification gives none; every power and static-drop figure of the
derivative rests on that assumption.

The bench was sized from the set count for this job and a bench fault after
both resets was fixed (`runs/bench_16_sets.rst`, design review D1, D6, D7); at
128 buckets every run of the four design files prints the same lines as
release 2.0.1's bench.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; SRAMs, clock gates and synchronizers behind `rqs_ram_*`, `rqs_clock_gate` and `rqs_sync` |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | testbench and reference model |
| `constraints/` | SDC of each level, by clock and interface, for the flow and both sign-off modes |
| `flow/` | floorplan, pin, macro, grid, scan, clock tree and ECO scripts of each level, the settings of the 900 MHz grade and of the 64-bucket derivative (`flow/grade_900mhz.mk`, `flow/derivative_64.mk`, and one of each a level), the make rules of the grade's patched sources (`flow/grade_sources.mk`), the 1.1 ECO's script (`flow/rqs_sorter_eco`) and the 1.2 netlist edit and its layout script (`flow/rqs_bank_eco2`) |
| `eco/` | the 1.1 change as patches, and its make rules |
| `eco2/` | the 1.2 change as patches (RTL, bench, the partition's design file), and its make rules |
| `derivative/` | the 64-bucket derivative's patch and the make rules of its patched sources |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks: placement, floorplan, SLVT share, flat timing and budgets, bus table, scan shift, reset state, hand-off views, the top's views against flat timing and the partition's against its netlist; the ECO's cone finder; the worst paths by cause, the paths that 1.2 changed and the Vt share by unit |
| `signoff/` | sign-off configurations of the 1.x levels, both ECOs, the grade and the derivative, and the locked limits |
| `designs/` | design files of the partition and of both levels of the grade and of the derivative (the 1.x top's is `design.json`) |
| `doc/` | plan, interface, design review, integration notes and the generated bus tables of every release |
| `runs/` | run table, run records, layout pictures and sign-off excerpts |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Notes

- Four kinds of mutant survive the draws of releases 2.0.1, 1.2, 2.1 and 3.0,
  none of which any port can see in any sequence:
  - the read enable of a ray SRAM stuck at 1 (the 1.x top's, the ECO's, the
    grade top's and the derivative top's draws): the read data is used only
    in the cycle after a grant or a displacement, and in both the correct
    design read the same row at the edge before;
  - a ray SRAM's write clock inverted (both 128-bucket partition draws): the
    write's enable, address, data and mask are registered and steady all
    cycle, so the memory is the same after every cycle, and the one read that
    could see the early word already takes the same ray from the
    written-stage forwarding;
  - the load enable of the issue stage's count register (every partition
    draw, control): the second beat's count is zero, and the first beat's
    count is loaded at the grant either way;
  - the APB side's start allowed during its reset (the derivative top's
    draw, control): it only reloads the snapshot while no request is up, and
    the next request loads the same values.
  With each of them applied by hand, in one bank and in all four, every core
  port of every bench run matched the unchanged design in every cycle (design
  review). For release 2.1 the three survivors of its draws (the first three
  kinds) are patches in `tests/cases/survivors`, and `make trace-survivors`
  traces every sorter port at every edge of both grade design files' runs
  against the unchanged design; it takes about a quarter of an hour, and
  `make signoff` leaves it out. `make bench` also checks, at every partition's issue lanes, that a
  second beat repeats its node and carries a zero count; the sign-off bench
  may not look inside the design, so that check runs in `make bench` only.
- The SRAMs have typical-only views and no layout. Sign-off reads copies of the
  kit's SRAM views without their placeholder clock energy, so that the
  specified macro powers are not counted twice (see the integration notes,
  Power).
- Sign-off's DRC reads 111 of the top's 552 windows and 36 of the partition's
  99. A partition marker that the partition's windows missed (rule M4.W.3) was
  found by the top's windows and fixed (`runs/bank_m4_pads.rst`).
- The `ir` check reads each partition's power from the partition's own run, so
  whole runs of the two levels are made one after the other, as `make signoff`
  does.
- Release 2.0's bench bounded a list by the thresholds in force when its rays
  were taken, while the interface note counts the threshold when a ray enters
  its bucket. Under backpressure a ray can enter many cycles after its take,
  so the grade's run `random` with seed 3 and `+changes=1` failed at 1.111 ns.
  Release 2.0.1 fixes the bench (design review, B1). Under held ports the
  fixed bound can only be loose, because the window runs to the list's first
  fetch offer; the held-bank cases therefore also predict their lists exactly.
- Until release 3.0 the bench began its wait for ready after both resets only
  after the APB reset and its first access, and traffic could by then keep a
  port full at every edge, although every port had been ready soon after the
  core reset. At 128 buckets this failed `+test=resets` with seeds 4 and 5, and
  seed 7 with the short start, under some simulator seeds, none of them a run
  of the design files; the design meets the interface note there. The bench of
  release 3.0 counts the first edge at which every port was ready (design
  review, D7).
- A request that hits an aged-out bucket in the cycle that the scan visits its
  set left the bucket unmarked for another round in releases 1.0 to 3.0, so the
  bound for an eligible bucket (160 cycles at 32 sets, 80 at 16) was exceeded
  under repeated hits: lists offered up to 491 edges after their tick in the
  1.2 bench's `age_scan` cases (`runs/eco_1_2_bench.rst`). Release 1.2 fixes
  it, and release 2.1 brings the fix to the 900 MHz grade. Release 3.0 still
  carries the fault until a release of the derivative takes the fix, and the
  derivative's released bench still checks 160 cycles at 16 sets.
- The released benches keep their reset wait, which ends at once when every
  `reqN_ready` was high at some edge since the core reset acted and does not
  compare that edge with the bound counted from `rst_n`'s rise; the 1.2 bench
  does (design review, Review of the release 1.2 ECO).
- The reset bypass for `scan_mode` is synthesized with a redundant term through
  which `rst_n` reaches the distribution registers; the top's sign-off lists it
  as an `other` crossing with that reason.

## Release 1.0

Release 1.0 is commit 02d9bbb. Its design files are those of 632a869, at which
`make signoff` rebuilt both levels and passed; 02d9bbb adds the recorded
figures and the regenerated bus table. `make signoff` at 632a869 also wrote
the hand-off views and read them back (`make check-handoff`). From 02d9bbb,
`make bank-signoff top-signoff SIGNOFF_ARGS=--release` ran both levels' whole
sign-off under the release bars, the partition first:

| Run | Verdict | Excerpt |
|---|---|---|
| `rqs_bank`, `--release` | SIGNOFF PASS, 29 passed | `runs/rqs_bank_release.txt` |
| `rqs_sorter`, `--release` | SIGNOFF PASS, 30 passed | `runs/rqs_sorter_release.txt` |
| both levels, `make signoff` with `--record` at 632a869 | SIGNOFF PASS at both, every own check passed | `runs/final_signoff.rst` |

Views delivered, for each level in `build/handoff/<level>/` (the integration
notes, Hand-off views, say what reads each): GDS (the top's with the
partitions merged), LEF abstract with supply pins, Liberty at the slow,
typical and fast corners, the netlist with scan chains stitched, SPEF (one
extraction serves every corner, since ASAP7 has one set of RC rules), and SDC
for `func` and `shift`. The bus table was `doc/bus_table.rst`, generated at
632a869. Release 1.1 changed the SPEF and the bus table's provenance (see
below).

Checks that were not applicable, skipped or partial:

- `frozen`, `rebuilt`: the configuration freezes nothing and commits no views.
- `antenna`: the kit has no antenna rules.
- `levels` at the partition: it holds no hardened block.
- `faults`: no fault is listed; every own check is instead seen failing on
  its own broken case in `tests/cases/`.
- `drc` reads the windows that sign-off draws (111 of 552 at the top, 36 of 99
  in the partition), not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The second issue beat's count is checked by `make bench` only, as the
  sign-off bench may not look inside the design.
- The top's own abstract, Liberty views, SPEF and mode SDC are read back by
  `make check-handoff` only.

## Release 1.1

Release 1.1 is commit fd4c968. Its design files and checks are those of
8479bd8, at which `make signoff` on a clean checkout rebuilt the partition, the
1.0 top and the ECO, ran the three whole sign-off runs and every own check,
and wrote and read back the hand-off views of both releases, in 35 minutes;
fd4c968 adds the bus tables generated there and the run record. In that
checkout, at fd4c968, `signoff run signoff/rqs_sorter_eco.toml --release` ran
the ECO configuration's whole sign-off under the release bars, against the
partition's run of the same `make signoff`:

| Run | Verdict | Excerpt |
|---|---|---|
| `rqs_sorter-eco`, `--release` | SIGNOFF PASS, 31 passed | `runs/rqs_sorter_eco_release.txt` |
| `make signoff` on a clean checkout of 8479bd8 | SIGNOFF PASS at `rqs_bank`, `rqs_sorter` and `rqs_sorter-eco`, every own check passed | `runs/eco_1_1.rst`, `runs/rqs_sorter_eco_signoff.txt` |

The ECO's own checks, each run by `make signoff` on the 1.1 top with the four
unchanged partitions: flat timing in both modes at SS and FF with the
per-instance budget report, scan shift through all nine chains, the four-state
reset check expecting 8 and 16 (and failing on the 1.0 netlist, which reads 16
and 63), SLVT share, floorplan and routing layers, the hand-off read-back and
the top's views against flat timing.

Views delivered for 1.1, in `build/handoff/1.1/`: the top's GDS with the
partitions merged, LEF abstract, Liberty at the slow, typical and fast corners
written on sign-off's extraction of the same corner, the netlist, sign-off's
SPEF of each corner, and SDC for `func` and `shift`; the partition's views
there are copies of 1.0's, with sign-off's SPEF of each corner beside them.
`build/handoff/` holds the 1.0 views, now also with sign-off's SPEF. The bus
tables are `doc/bus_table.rst` (1.0 top) and `doc/bus_table_1_1.rst` (1.1 top,
whose configuration bus leaves the west end on rerouted wires), both with the
slack of the flat timing check on sign-off's extraction.

Checks that were not applicable, skipped or partial in the ECO configuration:

- `rebuilt`: no view is committed.
- `antenna`: the kit has no antenna rules.
- `faults`: no fault is listed; every own check is seen failing on its own
  broken case in `tests/cases/`, the 1.1 reset check on the 1.0 netlist.
- `frozen` holds M7 to M9 only: the changed nets' new wires lie on M1 to M5,
  and in one run the router put two vias on M6.
- `drc` reads the windows that sign-off draws (111 of 552), not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The core's own copy of the configuration after `rst_n` can't be seen at the
  ports (ready stays low until the APB side has sent the registers' values),
  so its reset value is checked by equivalence with the patched RTL only.

Figures of releases 1.0 and 1.1, from `make signoff` on a clean checkout of
f44f1ec, whose layouts of both came out byte for byte as in their releases'
runs (1.0 / 1.1 where they differ):

| Target | Limit | 1.0 / 1.1 measured |
|---|---|---|
| Clock `clk` in `func` | 1.25 ns | met |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | partition +83.4 ps, top +108.7 / +107.6 ps |
| Hold at SS and FF | >= 0 | partition +11.8 ps, top +8.9 / +8.9 ps (all FF) |
| Flat timing across both levels | >= 0 | setup +83.2 ps at SS; hold +35.8 ps at SS, +8.9 ps at FF |
| Partition port budgets, one set for four placements | 750 ps max, 0 min | worst share 653.5 ps (issue outputs, `u_bank3`); minimum shares >= +16.3 ps |
| Partition minimum period in each placement | 1.25 ns | view 1178.8 ps (layout's extraction) |
| Port-register skew | 5% of the period or 30 ps | 15 ps (top), 5 ps (partition) |
| Fill to fetch, without contention | <= 12 cycles | 11 |
| Fetch to first dispatch word | <= 4 cycles | 1 to 4 (worst isolated 1) |
| Sustained throughput | >= 3.99 requests a cycle | 4.000 |
| Partition size | 9,240 to 9,250 um2 | 9,244.7 um2 |
| Die size | 52,090 to 52,100 um2 | 52,094.7 um2 |
| Cells, partition | at most 34,600 | 17,250 synthesized, 22,503 final |
| Cells, whole design | about 109,000 | 82,625 / 82,654 synthesized |
| SLVT share, each level and whole | <= 32% of cells | 0.8% of 115,222 / 115,239 (partition 0.2%, top 2.8%) |
| Partition utilization | 54% | 54.9% |
| Plain channels | <= 10 um | 5.3 um gaps, 8.64 um south channel, 2.3 and 2.2 um strips |
| Static IR drop, partition | <= 0.5% | 0.31% |
| Static IR drop, top | <= 2.5% | 1.01% / 1.01% |
| DRC | 0 | 0 at every level (on the windows that sign-off draws) |
| Mutants killed | sign-off bars | top 29 of 30 (control 20 of 20), partition 29 of 30 (19 of 20) |
| Coverage, lines and branches | 90% each | top 100% and 99.3%, partition 100% and 100% |
| Bench | every run passes | top 11 of 11, partition 4 of 4 |
| ECO: cells moved | 0 | 1.1: 0 (31 added, 14 removed, 102 nets routed again) |


## Release 2.0

Release 2.0 is the 900 MHz grade at commit f30492d. Its design files
and checks are those of d9e7cd3, at which `make signoff` on a clean
checkout rebuilt every level of 1.x and of the grade, ran the five whole
sign-off runs one after the other and every own check, and wrote and read back
the hand-off views of all three releases, in 60 minutes. f30492d adds the
bus table of release 2.0 generated there and the run records. In that
checkout, both grade configurations' whole sign-off ran again under the
release bars:

| Run | Verdict | Excerpt |
|---|---|---|
| `rqs_bank_900mhz`, `--release` | SIGNOFF PASS, 29 passed | `runs/rqs_bank_900mhz_release.txt` |
| `rqs_sorter_900mhz`, `--release` | SIGNOFF FAIL, 26 passed; failed: bench, coverage, mutants, gatesim | `runs/rqs_sorter_900mhz_release.txt` |
| `make signoff` on a clean checkout of d9e7cd3 | SIGNOFF PASS at `rqs_bank`, `rqs_sorter`, `rqs_sorter-eco` and `rqs_bank_900mhz`; SIGNOFF OPEN at `rqs_sorter_900mhz` (26 passed); every own check passed | `runs/grade_900mhz_signoff.rst`, `runs/rqs_*_900mhz_signoff.txt` |

Release 2.0 is not signed off: `rqs_sorter_900mhz` ends SIGNOFF OPEN, and
under the release bars SIGNOFF FAIL, on the one bench run and the three checks
that stop on it, which stood in the open items with their reason until the
bench was fixed in release 2.0.1 (see Notes). Every other check of both grade
levels passes.

The own checks of the grade's top, each run by `make signoff`: flat timing of
both levels in both modes at SS and FF with the per-instance budget report and
each partition's minimum period against its view, scan shift through all nine
chains, the four-state reset check, SLVT share of each level and of the whole
design, floorplan and routing layers, the hand-off read-back, the top's views
against flat timing and the partition's views against its netlist. Each is
seen failing on its broken case in `tests/cases/`.

Views delivered for 2.0, in `build/handoff/2.0/`: for each level the GDS (the
top's with the partitions merged), LEF abstract, Liberty at the slow, typical
and fast corners written on sign-off's extraction of the same corner, the
netlist, sign-off's SPEF of each corner and SDC for `func` and `shift`; the
partition's folder also holds the layout tool's SPEF, on which the views that
the top's layout read were written. The bus table is `doc/bus_table_2_0.rst`.

Checks that were not applicable, skipped, partial or unmet at the grade:

- `bench`, `coverage`, `mutants`, `gatesim` at `rqs_sorter_900mhz`: unmet, as
  above. Mutants and coverage of the grade's top were therefore not judged in
  release 2.0; release 2.0.1 judges both.
- `record` of both grade configurations passed against the figures recorded
  before the release run (`runs/signoff.csv`).
- `rebuilt`: no view is committed. `antenna`: the kit has no antenna rules.
  `frozen`: the grade freezes nothing. `levels` at the partition: it holds no
  hardened block. `faults`: none listed; every own check is seen failing on
  its own broken case.
- `drc` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The partition's views check compares no pulse width values and no typical
  corner.

## Release 2.0.1

Release 2.0.1 is superseded by release 2.1 and is no longer built at the
head. It was built from the 1.0 RTL, so it carries the age scan fault that
release 1.2 fixed (the 1.2 bench's `age_scan` cases fail on its sources with
32 ERROR lines, `runs/eco_1_2_bench.rst`) and 1.0's register defaults. The
last `make signoff` that built and signed it off is that of f44f1ec, which gave
SIGNOFF PASS at both grade levels with the figures below; to rebuild it, check
out f44f1ec and run `make GRADE=900mhz` (or `make signoff` for every release
of that commit).

Release 2.0.1 is the 900 MHz grade at commit 24bf300, with the testbench
fixed. Its design files and checks are those of 47fc976, at which `make
signoff` on a clean checkout rebuilt every level of 1.x and of the grade, ran
the five whole sign-off runs one after the other and every own check, and
wrote and read back the hand-off views of all three earlier releases, in
59 minutes. 24bf300 adds the figures recorded there
(`runs/signoff.csv`) and the run records. In that checkout, both grade
configurations' whole sign-off ran again under the release bars:

| Run | Verdict | Excerpt |
|---|---|---|
| `rqs_bank_900mhz`, `--release` | SIGNOFF PASS, 29 passed | `runs/release_2_0_1/rqs_bank_900mhz_release.txt` |
| `rqs_sorter_900mhz`, `--release` | SIGNOFF PASS, 30 passed | `runs/release_2_0_1/rqs_sorter_900mhz_release.txt` |
| `make signoff` on a clean checkout of 47fc976 | SIGNOFF PASS at `rqs_bank`, `rqs_sorter`, `rqs_sorter-eco`, `rqs_bank_900mhz` and `rqs_sorter_900mhz`; every own check passed | `runs/bench_list_bound.rst`, `runs/release_2_0_1/*_signoff.txt` |

The grade is signed off. The own checks of the grade's top are those listed
for release 2.0, run again by the same `make signoff`, with the bench's
bad-design check beside them.

What changed is the testbench alone, with the interface note's rule for it.
The RTL, constraints, layout scripts and make rules of every database are
those of release 2.0, and the 1.x and grade DEF, netlists, extractions and
views came out byte for byte as in release 2.0's run (but for the date line
of each SPEF and the dates in the GDS). The hand-off views of release 2.0
(`build/handoff/2.0/`) therefore serve 2.0.1, and `doc/bus_table_2_0.rst`,
made again in that run, differs only in the commit and dates that it names.
The changes:

- The model bounds a list by the highest threshold that may have applied from
  the take of its earliest ray to its first fetch offer, as the interface note
  now states (APB registers), where it took the thresholds at each ray's take.
  The fill-to-fetch figure counts only lists that are certainly fills.
- The bench's clock is exactly 1.111 ns (it was 1.112 ns), and every run
  prints the period that it measured.
- Two cases in `directed_b` raise and lower the threshold while rays wait in a
  held bank. The raising case fails on release 2.0's model at both clocks.
  `make check-bench-fill-bad`, part of `make signoff`, shows the bench failing
  on a bank that fills one ray past the threshold, at both clocks.
- Tests for three mutants that survived release 2.0's draws or the grade top's
  first draw (an age bit, an opening-order bit, an age's saturation), and
  arguments for three that no port can see; the design review lists each.
- The partition's design file runs `random` with seed 6 and threshold changes
  at 1.25 ns, which failed on release 2.0's bench. The 1.x top's design file
  keeps its 11 runs, because sign-off takes at most 12 and the 1.1 ECO adds
  one; the ECO's bench patch was made again with the same changed lines.
- The open items of release 2.0 no longer fail, so `signoff/pending` is gone.

The run record is `runs/bench_list_bound.rst`, and the design review's row B1
and its mutant table give the runs that cover each change.

Checks that were not applicable, skipped or partial at the grade:

- `rebuilt`: no view is committed. `antenna`: the kit has no antenna rules.
  `frozen`: the grade freezes nothing. `levels` at the partition: it holds no
  hardened block. `faults`: none listed; every own check is seen failing on
  its own broken case.
- `record` was not applicable in the `make signoff` run, which wrote the
  figures with `--record`; the release runs passed it against them.
- `drc` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The partition's views check compares no pulse width values and no typical
  corner.
- Mutant survivors that no port can see remain in the draws (see Notes).

Figures of release 2.0.1, from `make signoff` on a clean checkout of f44f1ec:

| Target | Limit | 2.0.1 measured |
|---|---|---|
| Clock `clk` in `func` | 1.111 ns | met |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | partition +34.7 ps, top +65.6 ps |
| Hold at SS and FF | >= 0 | partition +11.4 ps, top +7.9 ps (both FF) |
| Flat timing across both levels | >= 0 | setup +34.5 ps at SS; hold +31.0 ps at SS, +7.9 ps at FF |
| Partition port budgets, one set for four placements | 666.6 ps max, 0 min | worst share 587.0 ps (reset, `u_bank3`), issue outputs 495.6 ps; minimum shares >= +8.3 ps |
| Partition minimum period in each placement | 1.111 ns | 1076.5 ps flat in all four, view 1076.8 ps |
| Port-register skew | 5% or 30 ps | 12.6 ps (top), 5 ps (partition) |
| Fill to fetch, without contention | <= 12 | 11 |
| Fetch to first dispatch word | <= 4 | 1 (isolated) |
| Sustained throughput | >= 3.99 | 4.000 |
| Partition size | 9,240 to 9,250 um2 | 9,244.7 um2 |
| Die size | 52,090 to 52,100 um2 | 52,094.7 um2 |
| Cells, partition | at most 34,600 | 17,004 synthesized, 21,930 final |
| Cells, whole design | about 109,000 | 81,645 synthesized (4 x 17,004 + 13,629) |
| SLVT share, each level and whole | <= 32% | 0.9% of 112,477 (partition 0.5%, top 2.4%) |
| Partition utilization | 54% | 54.6% |
| Plain channels | <= 10 um | 5.3 um gaps, 8.64 um south channel, 2.3 and 2.2 um strips |
| Static IR drop, partition | <= 0.5% | 0.35% |
| Static IR drop, top | <= 2.5% | 1.14% |
| DRC | 0 | 0 at both levels |
| Mutants killed | sign-off bars | top 29 of 30 (20 of 20), partition 29 of 30 (19 of 20) |
| Coverage, lines and branches | 90% each | top 100% and 99.3%, partition 100% and 100% |
| Bench | every run passes | top 11 of 11, partition 3 of 3 |

## Release 3.0

Release 3.0 is the 64-bucket derivative at commit 95de089. Its design files
and checks are those of 849952c, at which `make signoff` on a clean checkout
rebuilt every level of 1.x, of the grade and of the derivative, ran the seven
whole sign-off runs one after the other and every own check, and wrote and
read back the hand-off views of all four earlier releases and of 3.0, in
78 minutes. 95de089 adds the figures recorded there
(`runs/signoff.csv`), the derivative's bus table and the run records. In that
checkout, both derivative configurations' whole sign-off ran again under the
release bars:

| Run | Verdict | Excerpt |
|---|---|---|
| `rqs_bank_64`, `--release` | SIGNOFF PASS, 28 passed | `runs/release_3_0/rqs_bank_64_release.txt` |
| `rqs_sorter_64`, `--release` | SIGNOFF PASS, 30 passed | `runs/release_3_0/rqs_sorter_64_release.txt` |
| `make signoff` on a clean checkout of 849952c | SIGNOFF PASS at all seven configurations; every own check passed | `runs/release_3_0/*_signoff.txt`, `runs/derivative_64_signoff.rst` |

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
identical but for their date records. The bus tables of 1.0, 1.1 and 2.0,
made again in that run, differ only in the commit and dates that they name.
The 3.0 table (`doc/bus_table_3_0.rst`) names "849952c with local changes":
the changes are those tables and the recorded figures, which the run had
rewritten before it, because the generator's list of files that a run
rewrites did not hold the 2.0 table; it now lists every release's table.
Their RTL, constraints, layout scripts and the rules that build their
databases changed only where the derivative needed a setting (the pin
keep-out rule, the M5 and M7 strap offsets, the macro names, the bumps of a
die with an unpaired strap), each written so that the 1.x values stay.

Changes to `tb/` against c3bae2f, each for a cause that the derivative's
review found (design review, D1, D6, D7):

- `hold_banks` sends one list to each set but the avoided one and one left
  free, at most 20, so that its draw and `free_set`'s end at 16 sets (D1).
- `block_banks` never puts a fifth node in a set, because the model frees a
  bucket later than the bank and a fifth node would wait in the model alone
  (D6).
- `wait_ready` counts the first edge since the core reset acted at which every
  port was ready, which traffic could hide before the wait began (D7). No bound
  changed.

`eco/tb.patch` was made again against the new bench with the same changed
lines. At 128 buckets every run of the four design files prints the same
lines as release 2.0.1's bench (`runs/bench_16_sets.rst`).

Checks that were not applicable, skipped or partial at the derivative:

- `rebuilt`: no view is committed. `antenna`: the kit has no antenna rules.
  `frozen`: the derivative freezes nothing. `levels` at the partition: it
  holds no hardened block. `goals`: the derivative's limits hold no outline
  yet; the floorplan checks hold the outlines that the plan states. `faults`:
  none listed; every own check is seen failing on its own broken case.
- `record` was not applicable in the `make signoff` run, which wrote the
  figures with `--record`; the release runs passed it against them.
- `drc` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates, and
  the 64x64 macro's power is an assumption (2.5 mW, the 128x64 figure).
- The bench checks the 160-cycle bound for an eligible bucket at 16 sets too,
  where the interface note gives 80, because the bench was open for D1, D6
  and D7 alone (design review).
- Mutant survivors that no port can see remain in the draws (see Notes).

## Release 1.2

Release 1.2 is the age scan's fix at commit 3a4b57f. Its design files and
checks are those of f44f1ec, at which `make signoff` on a clean checkout
rebuilt every level of 1.x, of both ECOs, of the grade and of the derivative,
ran the nine whole sign-off runs one after the other and every own check, and
wrote and read back the hand-off views of 1.0, 1.1, 1.2, 2.0 and 3.0, in
93 minutes. 3a4b57f adds the figures recorded there
(`runs/signoff.csv`), the 1.2 bus table and the run records. In that
checkout, both 1.2 configurations' whole sign-off ran again under the release
bars:

| Run | Verdict | Excerpt |
|---|---|---|
| `rqs_bank-eco2`, `--release` | SIGNOFF PASS, 30 passed | `runs/release_1_2/rqs_bank_eco2_release.txt` |
| `rqs_sorter-eco2`, `--release` | SIGNOFF PASS, 31 passed | `runs/release_1_2/rqs_sorter_eco2_release.txt` |
| `make signoff` on a clean checkout of f44f1ec | SIGNOFF PASS at all nine configurations; every own check passed | `runs/release_1_2/*_signoff.txt`, `runs/eco_1_2_signoff.rst` |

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

Changes to `tb/`: none. The 1.2 bench is `eco2/tb.patch`, applied to the 1.2
copy after 1.1's patch: the `age_scan` test (design review, E1, E3, E5, E6),
its call at the end of `directed_b` (the top's design file holds the 12 runs
that sign-off takes at most), the reset wait judged from the rise of `rst_n`,
and every age-out bound taken from the set count (the two findings on 3.0).
`eco2/design.patch` adds `+test=age_scan` to the partition's design file.

Checks that were not applicable, skipped or partial at 1.2:

- `rebuilt`: no view is committed. `antenna`: the kit has no antenna rules.
  `levels` at the partition: it holds no hardened block. `faults`: none
  listed; every own check is seen failing on its own broken case.
- `record` was not applicable in the `make signoff` run, which wrote the
  figures with `--record`; the release runs passed it against them.
- `drc` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The bound on nets routed again (33) was set after the first layout run had
  shown the router taking up three neighbours of the new wires; the edit names
  23 nets (runs/eco_1_2.rst).
- The mutant survivors of the 1.2 draws (partition #13 and #92, top #10) are
  the 1.x draws' survivors with the same arguments (Notes, design review); the
  hand traces at the ports were made on the 1.x and derivative sources, not
  repeated on the 1.2 copy.
- The 1.2 cases were not run at 16 sets or at 1.111 ns, as neither had a 1.2
  copy; releases 2.0.1 and 3.0 carry the fault. Release 2.1 runs them at
  1.111 ns on its own copy.

## Release 2.1

Release 2.1 is the 900 MHz grade with release 1.2's function, at commit df2ebd7.
Its design files and checks are those of 83a68d1, at which `make signoff` on a
clean checkout rebuilt every level of 1.x, of both ECOs, of the grade and of
the derivative, ran the nine whole sign-off runs one after the other and every
own check, and wrote and read back the hand-off views of 1.0, 1.1, 1.2, 2.1
and 3.0, in 101 minutes. df2ebd7 adds the figures recorded there
(`runs/signoff.csv`), the 2.1 bus table and the run records; between the two
commits only documents and the survivor trace rule (`make trace-survivors`,
which `make signoff` does not run) changed. In that
checkout, both grade configurations' whole sign-off ran again under the
release bars:

| Run | Verdict | Excerpt |
|---|---|---|
| `rqs_bank_900mhz`, `--release` | SIGNOFF PASS, 29 passed | `runs/release_2_1/rqs_bank_900mhz_release.txt` |
| `rqs_sorter_900mhz`, `--release` | SIGNOFF PASS, 30 passed | `runs/release_2_1/rqs_sorter_900mhz_release.txt` |
| `make signoff` on a clean checkout of 83a68d1 | SIGNOFF PASS at all nine configurations; every own check passed | `runs/release_2_1/*_signoff.txt`, `runs/grade_2_1_signoff.rst` |

The grade's own checks, on the 2.1 layouts: flat timing of both levels in
both modes at SS and FF with the per-instance budget report and one set of
60% budgets, the partition's minimum period in every placement against its
view, the partition's views against its netlist and the top's against flat
timing, every hand-off view read back, scan shift through every chain of the
assembled netlist, the four-state reset check with the 1.1 values, the SLVT
share of each level and of the whole, the floorplan checks of both levels
(outline, utilization, keep-outs, pin sides, macro orientation, chains,
routing layers) and the bus table; each is seen failing on its broken case in
the same run. `make GRADE=900mhz changed-paths` reports the four paths that
1.2 changed on both extractions (plan, 900 MHz grade).

Views delivered for 2.1, in `build/handoff/2.1/`: for each level the GDS (the
top's with the partitions merged), LEF abstract, Liberty at the slow, typical
and fast corners written on sign-off's extraction of the same corner, the
netlist, sign-off's SPEF of each corner and SDC for `func` and `shift`. The
bus table is `doc/bus_table_2_1.rst`.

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
and full queue checks, which the 1.2 levels' sign-off benches run, and `make
signoff` also builds the two broken age scan copies.

What changed for the grade against 2.0.1 (`runs/grade_2_1.rst`):

- Sources: the 1.2 copy (1.1's and 1.2's patches) in place of the 1.0 RTL, so
  the grade has 1.1's register defaults and 1.2's age scan; the design files
  run the 1.2 design files' runs at 1.111 ns; the four-state reset check
  expects 8 and 16.
- Layout: the same scripts and settings; the grade met at its first layout.
- Bench (`eco2/tb.patch`, for every configuration that runs the 1.2 bench):
  the window's start is checked and the full queue case shows the queue full
  at the ports; `make check-bench-age-scan-bad` shows each new check failing
  (design review, F3). The interface note states what a core reset does to the
  scan (F2).
- Mutant survivors: partition #13 and #92 and top #10, as in 1.2, traced at
  every sorter port on the 2.1 sources (`make trace-survivors`); no port
  differed, and each keeps its argument (design review, F1).

Checks that were not applicable, skipped or partial at 2.1:

- `rebuilt`: no view is committed. `antenna`: the kit has no antenna rules.
  `frozen`: the grade freezes nothing. `levels` at the partition: it holds no
  hardened block. `faults`: none listed; every own check is seen failing on
  its own broken case.
- `record` was not applicable in the `make signoff` run, which wrote the
  figures with `--record`; the release runs passed it against them.
- `drc` reads the windows that sign-off draws, not the whole die.
- Figures through the SRAMs rest on typical-only views and are estimates.
- The partition's views check compares no pulse width values and no typical
  corner.
- The age scan cases' start check was seen failing at limit 2 only (design
  review, F3, and the 1.2 bench record).
