# Waitsburg-RQS

Waitsburg-RQS is the ray request sorter of a GPU ray-tracing unit. It takes BVH
node requests from four traversal units, one ray at a time, gathers the rays
that want the same node into buckets, and for each bucket sends one node fetch
to the node cache and then the bucket's ray list to the intersection units.
It is four copies of one hardened bucket-bank partition (`rqs_bank`) under a
top (`rqs_sorter`), built in ASAP7 at 800 MHz from SystemVerilog to GDS, and
from release 2.0 also in a 900 MHz grade.

![Routed top: west end, four partitions, east end with the staging SRAMs facing each other](runs/top_routed.png)

**Status: release 2.0.1, the 900 MHz grade, signed off.** Release 2.0.1 runs
the same design with `clk` at 1.111 ns. It changes only the testbench, whose
model bounded a list more tightly than the interface note allows under
threshold changes (release 2.0 left the grade's top open on that). One `make
signoff` from commit 47fc976 gave SIGNOFF PASS at `rqs_bank`, `rqs_sorter`,
`rqs_sorter-eco`, `rqs_bank_900mhz` and `rqs_sorter_900mhz`, and every own
check passed. Releases 1.0, 1.1 and 2.0 are unchanged and rebuilt from the same
checkout. Each release is described at the end.

## Targets and results

Every figure comes from `make signoff` on a clean checkout of commit 47fc976
(the whole sign-off runs of the 1.x partition, the 1.0 top, the 1.1 top, the
grade's partition and the grade's top, one after the other, and the project's
checks of every top), whose excerpts are in `runs/release_2_0_1`. Every level
came out byte for byte as in release 2.0's run at d9e7cd3 and the 1.1 release
run before it, so the layout figures are unchanged; where 1.0 and 1.1 differ,
both are given as 1.0 / 1.1. SRAM timing and power rest on the kit's
typical-only SRAM views, so figures through an SRAM are estimates.

| Target | 1.x limit | 1.x measured | 2.0 limit | 2.0 measured | Check |
|---|---|---|---|---|---|
| Clock `clk` in `func` | 1.25 ns | met | 1.111 ns | met | sign-off `sdc`, `slack` |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | partition +83.4 ps, top +108.7 / +107.6 ps | >= 0 | partition +34.7 ps, top +65.6 ps | sign-off `slack` |
| Hold at SS and FF | >= 0 | partition +11.8 ps, top +8.9 / +8.9 ps (all FF) | >= 0 | partition +11.4 ps, top +7.9 ps (both FF) | sign-off `slack` |
| Flat timing across both levels | >= 0 | setup +83.2 ps at SS; hold +35.8 ps at SS, +8.9 ps at FF | >= 0 | setup +34.5 ps at SS; hold +31.0 ps at SS, +7.9 ps at FF | `make check-flat-timing` |
| Partition port budgets, one set for four placements | 750 ps max, 0 min | worst share 653.5 ps (issue outputs, `u_bank3`); minimum shares >= +16.3 ps | 666.6 ps max, 0 min | worst share 587.0 ps (reset, `u_bank3`), issue outputs 495.6 ps; minimum shares >= +8.3 ps | `make check-flat-timing` |
| Partition minimum period in each placement | 1.25 ns | view 1178.8 ps (layout's extraction) | 1.111 ns | 1076.5 ps flat in all four, view 1076.8 ps | flat timing, `make check-bank-views` |
| Port-register skew | 5% of the period or 30 ps | 15 ps (top), 5 ps (partition) | 5% or 30 ps | 12.6 ps (top), 5 ps (partition) | sign-off `clocks` |
| Fill to fetch, without contention | <= 12 cycles | 11 | <= 12 | 11 | bench `+test=latency` |
| Fetch to first dispatch word | <= 4 cycles | 1 to 4 (worst isolated 1) | <= 4 | 1 (isolated) | bench monitors, every run |
| Sustained throughput | >= 3.99 requests a cycle | 4.000 | >= 3.99 | 4.000 | bench `+test=workload` |
| Partition size | 9,240 to 9,250 um2 | 9,244.7 um2 | same | 9,244.7 um2 | sign-off `goals` |
| Die size | 52,090 to 52,100 um2 | 52,094.7 um2 | same | 52,094.7 um2 | sign-off `goals` |
| Cells, partition | at most 34,600 | 17,250 synthesized, 22,503 final | same | 17,004 synthesized, 21,930 final | sign-off `size` |
| Cells, whole design | about 109,000 | 82,625 / 82,654 synthesized | about 109,000 | 81,645 synthesized (4 x 17,004 + 13,629) | plan, Levels and names |
| SLVT share, each level and whole | <= 32% of cells | 0.8% of 115,222 / 115,239 (partition 0.2%, top 2.8%) | <= 32% | 0.9% of 112,477 (partition 0.5%, top 2.4%) | `make check-slvt`, `check-slvt-top`, `check-slvt-all` |
| Partition utilization | 54% | 54.9% | 54% | 54.6% | sign-off `placement` |
| Plain channels | <= 10 um | 5.3 um gaps, 8.64 um south channel, 2.3 and 2.2 um strips | same | the same floorplan | `make check-top-floorplan` |
| Static IR drop, partition | <= 0.5% | 0.31% | <= 0.5% | 0.35% | sign-off `ir` |
| Static IR drop, top | <= 2.5% | 1.01% / 1.01% | <= 2.5% | 1.14% | sign-off `ir` |
| DRC | 0 | 0 at every level (on the windows that sign-off draws) | 0 | 0 at both levels | sign-off `drc` |
| Mutants killed | sign-off bars | top 29 of 30 (control 20 of 20), partition 29 of 30 (19 of 20) | same | top 29 of 30 (20 of 20), partition 29 of 30 (19 of 20) | sign-off `mutants` |
| Coverage, lines and branches | 90% each | top 100% and 99.3%, partition 100% and 100% | same | the same | sign-off `coverage` |
| Bench | every run passes | top 11 of 11, partition 4 of 4 | every run passes | top 11 of 11, partition 3 of 3 | sign-off `bench` |
| ECO: 1.0 cells moved | 0 | 0 (31 added, 14 removed, 102 nets routed again) | | | sign-off `frozen`, `goals`, `rqs_sorter-eco` |

Random traffic reaches 2.53 requests a cycle and traffic with age-outs 2.96
(both limited by crossbar conflicts and lookups, as expected); the workload is
defined in the interface note.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the bench, its coverage and its mutants on the RTL, the 1.1 ECO's bench
on its patched copy of the sources, takes the partition through placement with
its placement check, equivalence proof and floorplan check, shows both checks
failing on their broken cases in `tests/cases/`, and runs the early sign-off of
both levels. It then does the same for the 900 MHz grade: the grade's lock,
design and bench checks of both levels, the grade's partition through
placement with its checks and equivalence proof, and the early sign-off of
both grade levels. `.ci/run` took 804 s on a clean clone of commit 267c62c,
with an empty HOME (1,014 s at 47fc976 with a whole `make signoff` running
beside it).

    make             # every result: both levels of 1.x and of the grade, the ECO, their whole sign-off, own checks, hand-off views
    make signoff     # the same from a clean checkout
    make handoff     # the hand-off views of 1.0, 1.1 and 2.0 and the bus tables (needs the sign-off runs)
    make GRADE=900mhz top-final    # any target of the 900 MHz grade alone, in its own build folders
    make bench       # the testbench alone, every run
    make bench-64    # the testbench at 64 buckets a bank
    make check-bench-fill-bad   # the bench must fail on a bank that fills one ray past the threshold
    make eco-final   # the 1.1 top: patched sources, synthesis, cones, ECO on the 1.0 database, final stage
    make eco-bench   # the testbench of the patched sources, every run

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

## The 900 MHz grade

The grade is the same RTL and testbench with `clk` at 1.111 ns; the interface
delays stay in picoseconds, so the top's port budgets are 500, 600, 550 and
650 ps as before. `make GRADE=900mhz` builds both levels in
`build/rqs_bank_900mhz` and `build/rqs_sorter_900mhz` from the 1.x sources and
scripts with the settings in `flow/grade_900mhz.mk` and each level's
`grade_900mhz.mk`: the constraints read the period from the grade's settings,
and the layout settings include the 1.x ones and change only the top's
placement. The 1.x databases, netlists, GDS and views come out byte for byte as
before. The sign-off configurations `signoff/rqs_bank_900mhz.toml` and
`signoff/rqs_sorter_900mhz.toml` include the grade's locked limits and share the
1.x configurations' common parts; their design files (`designs/`) run the
1.x bench runs at 1.111 ns, except the partition's `random` run with seed 6,
which release 2.0.1 added at 1.25 ns only.

The grade closed without an RTL change and without leaving the Vt cap: the
partition met with +34.7 ps at its first layout, and the top after two
placement changes, one for a reset path that global placement had stretched
across the die and one that holds the east end's logic in a region during
global placement instead of moving it back afterwards. The partition's Liberty
views are written on sign-off's extraction for the top's sign-off and the
hand-off, and `make check-bank-views` holds them to the partition's netlist.
The run records are `runs/grade_900mhz_trial.rst`,
`runs/grade_900mhz_east_end.rst` and `runs/grade_900mhz_signoff.rst`; the
integration notes give the grade's budgets, clocks, Vt share and power.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; SRAMs, clock gates and synchronizers behind `rqs_ram_*`, `rqs_clock_gate` and `rqs_sync` |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | testbench and reference model |
| `constraints/` | SDC of each level, by clock and interface, for the flow and both sign-off modes |
| `flow/` | floorplan, pin, macro, grid, scan, clock tree and ECO scripts of each level, the 900 MHz grade's settings (`flow/grade_900mhz.mk`, and a `grade_900mhz.mk` a level) and the 1.1 ECO's script (`flow/rqs_sorter_eco`) |
| `eco/` | the 1.1 change as patches, and its make rules |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks: placement, floorplan, SLVT share, flat timing and budgets, bus table, scan shift, reset state, hand-off views, the top's views against flat timing and the partition's against its netlist; the ECO's cone finder; the worst paths by cause and the Vt share by unit |
| `signoff/` | sign-off configurations of the 1.x levels, the ECO and the grade, and the locked limits |
| `designs/` | design files of the partition and of both grade levels (the 1.x top's is `design.json`) |
| `doc/` | plan, interface, design review, integration notes and the generated bus tables of every release |
| `runs/` | run table, run records, layout pictures and sign-off excerpts |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Notes

- Three mutants survive the draws of release 2.0.1, none of which any port
  can see in any sequence:
  - the read enable of a ray SRAM stuck at 1 (the 1.x top's, the ECO's and
    the grade top's draws): the read data is used only in the cycle after a
    grant or a displacement, and in both the correct design read the same row
    at the edge before;
  - a ray SRAM's write clock inverted (both partition draws): the write's
    enable, address, data and mask are registered and steady all cycle, so
    the memory is the same after every cycle, and the one read that could see
    the early word already takes the same ray from the written-stage
    forwarding;
  - the load enable of the issue stage's count register (both partition
    draws, control): since the closure change the second beat's count is
    zero, and the first beat's count is loaded at the grant either way.
  With each of them applied by hand, in one bank and in all four, every core
  port of all 11 bench runs at both clocks matched the unchanged design in
  every cycle. `make bench` also checks,
  at every partition's issue lanes, that a second beat repeats its node and
  carries a zero count; the sign-off bench may not look inside the design, so
  that check runs in `make bench` only.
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
