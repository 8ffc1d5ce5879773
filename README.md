# Waitsburg-RQS

Waitsburg-RQS is the ray request sorter of a GPU ray-tracing unit. It takes BVH
node requests from four traversal units, one ray at a time, gathers the rays
that want the same node into buckets, and for each bucket sends one node fetch
to the node cache and then the bucket's ray list to the intersection units.
It is four copies of one hardened bucket-bank partition (`rqs_bank`) under a
top (`rqs_sorter`), built in ASAP7 at 800 MHz from SystemVerilog to GDS.

![Routed top: west end, four partitions, east end with the staging SRAMs](runs/top_routed.png)

**Status: not signed off.** The partition gives SIGNOFF PASS. The top gives
SIGNOFF FAIL on two checks, slew and DRC, which stand in `signoff/pending` and
below. The RTL is frozen; the outlines are in the plan's RTL freeze section.

## Targets and results

Figures are from the whole sign-off runs of the partition at commit 5ad4257
(`make bank-signoff`) and of the top at commit 1c0ca66 (`make top-signoff`),
whose excerpts are in `runs/`, unless the row names another run. SRAM timing and power rest on the kit's
typical-only SRAM views, so figures through an SRAM are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | partition +86.1 ps, top +36.7 ps | sign-off `slack` |
| Hold at SS and FF | >= 0 | partition +8.0 ps, top +4.3 ps (FF) | sign-off `slack` |
| Flat timing across both levels | >= 0 | setup +19.9 ps at SS; hold +15.3 ps at SS, +4.3 ps at FF | `make check-flat-timing` |
| Fill to fetch, without contention | <= 12 cycles | 11 | bench `+test=latency` |
| Fetch to first dispatch word | <= 4 cycles | 1 to 4 (worst isolated 1) | bench monitors, every run |
| Sustained throughput | >= 3.99 requests a cycle | 4.000 | bench `+test=workload` |
| SLVT share | <= 32% of cells | 3.5% of 116,807 cells (partition alone 2.1%) | `make check-slvt-all` |
| Partition utilization | 54% | 54.8% | sign-off `placement` |
| Plain channels | <= 10 um | 5 um gaps, 8.64 um south channel | `make check-top-floorplan` |
| Static IR drop, partition | <= 0.5% | 0.31% | sign-off `ir`, `rqs_bank` |
| Static IR drop, top | <= 2.5% | 0.89% | sign-off `ir`, `rqs_sorter` |
| Partition port budgets, one set for four placements | 60% of the period | met | sign-off `sdc`, `slack` |

Random traffic reaches 2.53 requests a cycle and traffic with age-outs 2.96
(both limited by crossbar conflicts and lookups, as expected); the workload is
defined in the interface note.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the bench, its coverage and its mutants on the RTL, takes the partition
through placement with its placement check, equivalence proof and floorplan
check, shows both checks failing on their broken cases in `tests/cases/`, and
runs the early sign-off of both levels. `.ci/run` took 733 s on a clean clone
of commit 0bf7f2b, with the default thread counts.

    make            # every result of both levels, GDS and hand-off views included
    make signoff    # both levels from a clean checkout to GDS, the whole sign-off and the project's own checks
    make bench      # the testbench alone, every run
    make bench-64   # the testbench at 64 buckets a bank

The build writes to `build/`. Tools needed: the sign-off command `signoff`,
the team's synthesis, layout, simulation and equivalence tools, OpenROAD,
OpenROAD-flow-scripts, Yosys, Verilator and KLayout, with the ASAP7 platform.
Which tool runs each step, and their versions, are in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; SRAMs, clock gates and synchronizers behind `rqs_ram_*`, `rqs_clock_gate` and `rqs_sync` |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | testbench and reference model |
| `constraints/` | SDC of each level, by clock and interface, for the flow and both sign-off modes |
| `flow/` | floorplan, pin, macro, grid, scan, clock tree and ECO scripts of each level |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks: floorplan, SLVT share, flat timing, scan shift, reset state, hand-off views |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | run table, run records, layout pictures and sign-off excerpts |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Open items

- Top `electrical`: 54 pins over the 0.32 ns slew limit at SS (worst 0.566 ns),
  3 at TT, on nets from the landing queues to buffers between the two staging
  SRAMs, which the router takes round the first SRAM on M7.
- Top `drc`: 1,987 markers of rule M4.W.3, all inside the partitions' GDS, on
  M4 shapes four times the minimum width at the SRAM pins. The partition's own
  run checks 36 of 99 windows and did not meet them.
- The locked planned sizes are twice the requirements' cell estimates; the
  row `lock-cells` in `signoff/pending` says so. The partition synthesizes to
  17,301 cells against 24,000 estimated, with `BUCKETS_PER_BANK` already at its
  largest allowed value.
- Surviving mutants at or above the bars: in the top's draw an east-end
  landing hold bit, a ray SRAM read enable, one tag forwarding bit, and two
  APB terms; in the partition's draw one ray SRAM write clock and the count of
  a second beat, both judged invisible at the ports (the second beat's count is
  not used by the east end), and one age bit of one bucket that ages it out at
  most two ticks early, inside the interface's bound.
- The SRAMs have typical-only views. Sign-off reads copies of the kit's SRAM
  views without their placeholder clock energy, so that the specified macro
  powers are not counted twice (see the integration notes, Power).
- The `ir` check reads each partition's power from the partition's own run. A
  top run made while the partition's run was rewriting its report read 0.86%
  with no note, against 4.03% on the same layout, so whole runs of the two
  levels are made one after the other (`make signoff` does).
- The reset bypass for `scan_mode` is synthesized with a redundant term through
  which `rst_n` reaches the distribution registers; the top's sign-off lists it
  as an `other` crossing with that reason.
