# Waitsburg-RQS

Waitsburg-RQS is the ray request sorter of a GPU ray-tracing unit. It takes
BVH node requests from four traversal units, one ray at a time, gathers the
rays that want the same node into buckets, and for each bucket sends one node
fetch to the node cache and then the bucket's ray list to the intersection
units. It is four copies of one hardened bucket-bank partition (`rqs_bank`)
under a top (`rqs_sorter`), built in ASAP7 from SystemVerilog to GDS at
800 MHz, in a 900 MHz grade and in a derivative with 64 buckets a bank.

![Routed 1.3 top: west end, four partitions, east end with the staging SRAMs facing each other](runs/release_1_3_routed.png)

The current releases are 1.3 (800 MHz), 2.2 (the 900 MHz grade) and 3.2 (64
buckets a bank), all built from commit 6b8a286; later commits change
only documents, bus tables and run records. They share one repair: the
core no longer takes a configuration that the APB side sends before its own
reset has acted, which after power-up could open the request ports with
register values that nobody reset or wrote. Each level of each release is laid
out from the checkout's sources through the whole flow, with no ECO. A release
is signed off only when sign-off gives SIGNOFF PASS at each of its levels. All
three are signed off: `make signoff SIGNOFF_ARGS=--release` on a clean
checkout of 6b8a286 gave SIGNOFF PASS at all six configurations under
the release bars, and every own check passed. Releases 1.2, 2.1 and 3.1 carry
the power-up fault and are superseded. Each release is described in the
Waitsburg-RQS release notes (doc/release_notes.rst).

## Targets and results

Every figure comes from that run (122 minutes), whose excerpts are
in `runs/release_1_3`. Figures through an SRAM rest on typical-only views and
are estimates.

| Target | Limit | 1.3 at 800 MHz | 2.2 at 900 MHz | 3.2, 64 buckets | Check |
|---|---|---|---|---|---|
| Clock `clk` in `func` | 1.25 ns, 1.111 ns in 2.2 | met | met | met | sign-off `sdc`, `slack` |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | partition +100.8 ps, top +110.6 ps | partition +64.1 ps, top +36.6 ps | partition +67.1 ps, top +103.8 ps | sign-off `slack` |
| Hold at SS and FF | >= 0 | partition +6.5 ps, top +8.1 ps (both at FF) | partition +8.5 ps, top +9.0 ps (both at FF) | partition +5.3 ps, top +10.6 ps (both at FF) | sign-off `slack` |
| Flat timing of both levels, extracted, both modes | >= 0 | setup +100.3 ps at SS, hold +22.4 ps at SS and +8.1 ps at FF | setup +21.2 ps at SS, hold +34.1 ps at SS and +9.0 ps at FF | setup +66.2 ps at SS, hold +33.3 ps at SS and +10.6 ps at FF | `make check-flat-timing` |
| Partition port budgets, one set for all four placements | 60% of the period (750 ps, 666.6 ps in 2.2), minimum 0 | worst share 574.0 ps (`u_bank3` issue outputs), minimum shares >= +15.4 ps | worst share 547.5 ps (`u_bank0` request credits), issue outputs 491.8 ps, minimum shares >= +14.2 ps | worst share 718.6 ps (`u_bank3` issue outputs), minimum shares >= +6.7 ps | `make check-flat-timing` |
| Partition minimum period, flat and in its views | the clock period | 1149.7 ps flat in all four, view 1149.7 ps | 1047.4 ps flat in all four, view 1047.4 ps | 1183.8 ps flat in all four, view 1183.8 ps | `make check-flat-timing`, `make check-bank-views` |
| Port-register skew | 5% of the period or 30 ps | top 20.4 ps, partition 15.2 ps | top 8.5 ps, partition 6.2 ps | top 24.7 ps, partition 9.7 ps | sign-off `clocks` |
| Fill to fetch, without contention | <= 12 cycles | 11 | 11 | 11 | bench `+test=latency` |
| Fetch to first dispatch word | <= 4 cycles | 1 (isolated) | 1 (isolated) | 1 (isolated) | bench monitors, every run |
| Sustained throughput | >= 3.99 requests a cycle | 4.000 | 4.000 | 4.000 | bench `+test=workload` |
| SLVT share, each level and whole | <= 32% of cells | 0.7% of 113,714 (partition 0.6%, top 1.1%) | 0.7% of 116,425 (partition 0.5%, top 1.3%) | 1.2% of 95,089 (partition 0.2%, top 3.7%) | `make check-slvt`, `check-slvt-top`, `check-slvt-all` |
| Partition utilization | 54% | 54.8% | 55.3% | 53.8% | final layout's cell and macro area over the fixed outline; `make check-floorplan` holds 54% +- 3 points |
| Plain channels | <= 10 um | 5.3 um gaps, 8.64 um south channel, 2.3 and 2.2 um strips | the same floorplan | 5.4 um gaps, 8.64 um south channel | `make check-top-floorplan` |
| Static IR drop of 3% a rail, partition share | <= 0.5% | 0.31% | 0.35% | 0.27% (64x64 power assumed) | sign-off `ir` |
| Static IR drop of 3% a rail, top share | <= 2.5% | 1.01% | 1.15% | 0.97% (64x64 power assumed) | sign-off `ir` |
| Power at TT with the workload's activity | none (macros at 1.2 mW a 32x46, 2.5 mW a 128x64 and 5 mW a 256x128, scaled to 1.35, 2.8125 and 5.625 mW in 2.2, 3.2's 64x64 assumed at 2.5 mW) | partition 22.27 mW, top 108.33 mW at TT | partition 24.93 mW, top 121.37 mW at TT | partition 20.87 mW, top 102.84 mW at TT (64x64 power assumed) | sign-off `power`, `ir` |
| DRC and LVS as a stock block | 0 violations, LVS clean | DRC 0 and LVS clean at both levels | DRC 0 and LVS clean at both levels | DRC 0 and LVS clean at both levels | sign-off `drc`, `lvs` |
| Scan shift | every chain | all nine chains | all nine chains | all nine chains | `make check-scan-shift` |
| Four-state reset check | every control output known, 1.1 values | passed (8 and 16), and the power-up case | passed (8 and 16), and the power-up case | passed (8 and 16), and the power-up case | `make check-reset-x` |
| Bench | every run passes | top 12 of 12, partition 5 of 5 | top 12 of 12, partition 5 of 5 | top 12 of 12, partition 5 of 5 | sign-off `bench` |
| Coverage, lines and branches | 90% each | top 100% and 98.9%, partition 100% and 100% | top 100% and 98.9%, partition 100% and 100% | top 100% and 98.9%, partition 100% and 100% | sign-off `coverage` |
| Mutants killed | sign-off bars | top 29 of 30 (control 20 of 20), partition 29 of 30 (19 of 20) | top 29 of 30 (control 20 of 20), partition 29 of 30 (19 of 20) | top 29 of 30 (control 19 of 20), partition 30 of 30 (control 19 of 20) | sign-off `mutants` |
| Partition size | 9,240 to 9,250 um2, 7,595 to 7,605 um2 in 3.2 | 9,244.7 um2 | 9,244.7 um2 | 7,600 um2 | sign-off `goals` |
| Die size | 52,090 to 52,100 um2, 45,005 to 45,015 um2 in 3.2 | 52,094.7 um2 | 52,094.7 um2 | 45,011 um2 | sign-off `goals` |
| Cells, partition | at most 34,600, 28,000 in 3.2 | 17,179 synthesized, 22,073 final | 17,720 synthesized, 22,820 final | 12,281 synthesized, 16,941 final | sign-off `size` |
| Cells, whole design | about 109,000 | 81,906 synthesized (4 x 17,179 + 13,190), 113,714 final | 84,051 synthesized (4 x 17,720 + 13,171), 116,425 final | 62,483 synthesized (4 x 12,281 + 13,359), 95,089 final | plan, Levels and names |

Random traffic reaches 2.56 requests a cycle and traffic with age-outs
2.88 in 1.3 (2.50 and 2.91 in 2.2, 2.41 and 2.97 in 3.2),
both limited by crossbar conflicts and lookups. The workload is defined in the
interface note.

## Building and testing

CI runs `make -j3 ci` on every landing. It runs the bench, its coverage and
its mutants on the RTL, the partition through placement with its placement,
equivalence and floorplan checks and their broken cases, and the early
sign-off of both levels. The grade and the derivative each run their lock,
design and bench checks, their partition through placement with its checks,
and the early sign-off of both levels, on their own copies. `.ci/run` took
911 s on a clean clone of 6b8a286, beside the
clean `make signoff`.

    make                          # every level of every release, whole sign-off, own checks, hand-off views
    make signoff                  # the same from a clean checkout
    make handoff                  # hand-off views and bus tables, after the sign-off runs
    make GRADE=900mhz top-final   # any target of the 900 MHz grade, in its own build folders
    make DERIVATIVE=64 top-final  # the same for the 64-bucket derivative
    make bench                    # the testbench, every run, and 32 more power-up starts
    make trace-survivors          # the grade's mutant survivors traced at every sorter port (fails, see Notes)
    make DERIVATIVE=64 trace-survivors  # the same for the derivative's survivors (fails, see Notes)

`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release`
applies the release bars. The build writes to `build/`. The project needs the
machine's sign-off command `signoff`, the team's synthesis tool, router,
simulator and equivalence checker, OpenROAD, OpenROAD-flow-scripts, Yosys,
Verilator, KLayout, ImageMagick and patch, with the ASAP7 platform. Which tool
runs each step, and its version, is given in Tools (tools/README.rst).

## Repository layout

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | testbench and reference model |
| `constraints/` | SDC of each level for the flow and both sign-off modes |
| `flow/` | layout scripts of each level, settings of the grade and the derivative |
| `derivative/` | the 64-bucket patch and its make rules |
| `eco/`, `eco2/` | the 1.1 and 1.2 ECOs as they were built, with their sign-off configurations; they run at commit 8daa8e1 (`git checkout 8daa8e1 && make`) and no longer in make or CI |
| `tools/` | everything specific to the synthesis tool, router, simulator and equivalence checker |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design files of the partition, the grade and the derivative (the 800 MHz top's is `design.json`) |
| `doc/` | plan, interface note, design review, integration notes, release notes and bus tables |
| `runs/` | run table, run records, layout pictures and sign-off excerpts |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Notes

- DRC reads only the windows that sign-off draws, 111 of the top's 552 and 36
  of the partition's 99 (96 of 480 and 36 of 88 in 3.2), and markers in rules
  that stock blocks break too are not judged.
- The SRAMs have typical-only views and no layout, so every figure through an
  SRAM is an estimate. Sign-off reads copies of the kit's SRAM views without
  their placeholder clock energy, so that the specified macro powers are not
  counted twice (integration notes, Power).
- The specification gives no power for 3.2's 64x64 macro. It is assumed at
  2.5 mW, the 128x64 figure, and every power and static drop figure of 3.2
  rests on that assumption.
- The kit has no LVS deck. LVS traces the GDS's metal and vias to the cells'
  pins and extracts no device.
- `make check-bank-views` compares no pulse width values and no typical corner.
- `antenna` (the kit has no rules), `rebuilt` (no view is committed),
  `frozen` (no release freezes a layout) and `faults` (none listed) do not
  apply at any level. Each own check is instead seen failing on its own broken
  case in `tests/cases/`. `levels` does not apply to the partition.
- The `ir` check reads each partition's power from the partition's own run, so
  the whole runs of the two levels are made one after the other, as `make
  signoff` does.
- The sign-off bench takes at most 12 runs, so the power-up start (both resets
  at their minimum lengths from a random state, `pclk` running or started
  late) goes ahead of ten of each top's twelve runs. One start catches the
  power-up fault about one time in four to six, so ten starts miss a fault of
  that kind about once in 13; `make bench` runs 32 more, which CI does not.
- The 1.3 and 3.2 tops hold every partition output that only top cells load to
  its budget during repair; the grade's top repairs without those limits
  (release notes, Releases 1.3, 2.2 and 3.2).
- The core's copy of the configuration takes the reset values at `rst_n`, but
  the ports open only after a configuration transfer, so that copy can't be
  seen at the ports. Its reset value is checked by equivalence with the RTL only.
- The age scan cases' window start is the interface note's earliest first
  offer wherever the scan cannot have stayed first. In the stream case, whose
  eligibility comes from an APB write, it stays 9 - k edges after the start
  of the write's access phase, a tolerance of the write's span (104 edges at
  1.25 ns), and that start was never seen failing (design review, G3).
- The mutant draws leave partition #13 (a ray SRAM's write clock inverted) and
  #92 (the issue stage's count register loaded every cycle) and top #10 (a ray
  SRAM's read enable stuck at 1) in 1.3 and 2.2, and partition #92, top #11
  (the same read enable) and #109 (the APB side's start allowed in reset) in
  3.2, the mutants that `make trace-survivors` and `make DERIVATIVE=64
  trace-survivors` traced with no port differing on the 2.1 and 3.1 copies of
  the sources (design review, F1 and G1). On the current sources both end
  TRACE FAIL, a listed miss: in the runs that start from a random power-up
  state, the builds with a mutant in one bank start from another random state
  than the reference and differ at a port before the core reset has acted.
  The traces cover neither scan unload nor changes between edges. The second
  issue beat's zero count is checked by `make bench` only, because the
  sign-off bench may not look inside the design.
- The reset bypass for `scan_mode` is synthesized with a redundant term
  through which `rst_n` reaches the distribution registers. The top's sign-off
  lists it as an `other` crossing with that reason and does not verify it.
