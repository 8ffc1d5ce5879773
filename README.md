# Waitsburg-RQS

Waitsburg-RQS is the ray request sorter of a GPU ray-tracing unit. It takes
BVH node requests from four traversal units, one ray at a time, gathers the
rays that want the same node into buckets, and for each bucket sends one node
fetch to the node cache and then the bucket's ray list to the intersection
units. It is four copies of one hardened bucket-bank partition (`rqs_bank`)
under a top (`rqs_sorter`), built in ASAP7 from SystemVerilog to GDS at
800 MHz, in a 900 MHz grade and in a derivative with 64 buckets a bank.

![Routed top: west end, four partitions, east end with the staging SRAMs facing each other](runs/top_routed.png)

The current releases are 1.2 (800 MHz, the 1.1 top with the partition changed
by an ECO, commit 3a4b57f), 2.1 (the 900 MHz grade, commit df2ebd7) and 3.1
(64 buckets a bank with release 1.2's function, commit 29ef692). A release is
signed off only when sign-off gives SIGNOFF PASS at each of its levels. All
three are signed off: `make signoff` on a clean checkout of 7f15867 gave
SIGNOFF PASS at all nine configurations and every own check passed, and both
3.1 levels passed again under the release bars at 29ef692. Release 3.1
replaces 3.0, which carried the age scan fault. Each release is described in
the Waitsburg-RQS release notes (doc/release_notes.rst).

## Targets and results

Every figure comes from `make signoff` on a clean checkout of commit 7f15867
(116 minutes), whose excerpts are in `runs/release_3_1`. The layouts and views
of the 1.x, ECO and grade configurations came out byte for byte as in 2.1's
run at 83a68d1, date records aside. Figures through an SRAM rest on
typical-only views and are estimates.

| Target | Limit | 1.2 at 800 MHz | 2.1 at 900 MHz | 3.1, 64 buckets | Check |
|---|---|---|---|---|---|
| Clock `clk` in `func` | 1.25 ns, 1.111 ns in 2.1 | met | met | met | sign-off `sdc`, `slack` |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | partition +70.4 ps, top +107.6 ps | partition +64.1 ps, top +51.3 ps | partition +67.1 ps, top +93.9 ps | sign-off `slack` |
| Hold at SS and FF | >= 0 | partition +11.8 ps, top +8.9 ps (both at FF) | partition +8.5 ps, top +8.6 ps (both at FF) | partition +5.3 ps, top +7.8 ps (both at FF) | sign-off `slack` |
| Flat timing of both levels, extracted, both modes | >= 0 | setup +70.1 ps at SS, hold +35.8 ps at SS and +8.9 ps at FF | setup +27.9 ps at SS, hold +33.0 ps at SS and +8.6 ps at FF | setup +66.2 ps at SS, hold +32.6 ps at SS and +7.7 ps at FF | `make check-flat-timing` |
| Partition port budgets, one set for all four placements | 60% of the period (750 ps, 666.6 ps in 2.1), minimum 0 | worst share 653.5 ps (`u_bank3` issue outputs), minimum shares >= +16.3 ps | worst share 520.7 ps (`u_bank0` request credits), issue outputs 501.9 ps, minimum shares >= +15.2 ps | worst share 566.4 ps (`u_bank3` issue outputs), minimum shares >= +13.1 ps | `make check-flat-timing` |
| Partition minimum period, flat and in its views | the clock period | 1179.9 ps flat in all four, view 1179.9 ps | 1047.4 ps flat in all four, view 1047.4 ps | 1183.8 ps flat in all four, view 1183.8 ps | `make check-flat-timing`, `make check-bank-views` |
| Port-register skew | 5% of the period or 30 ps | top 15.2 ps, partition 5.0 ps | top 16.7 ps, partition 6.2 ps | top 9.8 ps, partition 9.7 ps | sign-off `clocks` |
| Fill to fetch, without contention | <= 12 cycles | 11 | 11 | 11 | bench `+test=latency` |
| Fetch to first dispatch word | <= 4 cycles | 1 (isolated) | 1 (isolated) | 1 (isolated) | bench monitors, every run |
| Sustained throughput | >= 3.99 requests a cycle | 4.000 | 4.000 | 4.000 | bench `+test=workload` |
| SLVT share, each level and whole | <= 32% of cells | 0.8% of 115,279 (partition 0.2%, top 2.8%) | 0.6% of 116,244 (partition 0.5%, top 0.8%) | 0.9% of 93,219 (partition 0.2%, top 2.8%) | `make check-slvt`, `check-slvt-top`, `check-slvt-all` |
| Partition utilization | 54% | 54.9% | 55.3% | 53.8% | final layout's cell and macro area over the fixed outline; `make check-floorplan` holds 54% +- 3 points |
| Plain channels | <= 10 um | 5.3 um gaps, 8.64 um south channel, 2.3 and 2.2 um strips | the same floorplan | 5.4 um gaps, 8.64 um south channel | `make check-top-floorplan` |
| Static IR drop of 3% a rail, partition share | <= 0.5% | 0.31% | 0.35% | 0.27% (64x64 power assumed) | sign-off `ir` |
| Static IR drop of 3% a rail, top share | <= 2.5% | 1.01% | 1.14% | 0.97% (64x64 power assumed) | sign-off `ir` |
| Power at TT with the workload's activity | none (macros at 1.2 mW a 32x46, 2.5 mW a 128x64 and 5 mW a 256x128, scaled to 1.35, 2.8125 and 5.625 mW in 2.1, 3.1's 64x64 assumed at 2.5 mW) | partition 22.37 mW, top 108.81 mW at TT | partition 24.93 mW, top 121.28 mW at TT | partition 20.87 mW, top 102.71 mW at TT (64x64 power assumed) | sign-off `power`, `ir` |
| DRC and LVS as a stock block | 0 violations, LVS clean | DRC 0 and LVS clean at both levels | DRC 0 and LVS clean at both levels | DRC 0 and LVS clean at both levels | sign-off `drc`, `lvs` |
| Scan shift | every chain | all nine chains | all nine chains | all nine chains | `make check-scan-shift` |
| Four-state reset check | every register known, 1.1 values | passed (8 and 16) | passed (8 and 16) | passed (8 and 16) | `make check-reset-x` |
| Bench | every run passes | top 12 of 12, partition 5 of 5 | top 12 of 12, partition 5 of 5 | top 12 of 12, partition 5 of 5 | sign-off `bench` |
| Coverage, lines and branches | 90% each | top 100% and 99.3%, partition 100% and 100% | top 100% and 99.3%, partition 100% and 100% | top 100% and 99.3%, partition 100% and 100% | sign-off `coverage` |
| Mutants killed | sign-off bars | top 29 of 30 (control 20 of 20), partition 29 of 30 (19 of 20) | top 29 of 30 (control 20 of 20), partition 29 of 30 (19 of 20) | top 29 of 30 (control 19 of 20), partition 30 of 30 (control 19 of 20) | sign-off `mutants` |
| Partition size | 9,240 to 9,250 um2, 7,595 to 7,605 um2 in 3.1 | 9,244.7 um2 | 9,244.7 um2 | 7,600 um2 | sign-off `goals` |
| Die size | 52,090 to 52,100 um2, 45,005 to 45,015 um2 in 3.1 | 52,094.7 um2 | 52,094.7 um2 | 45,011 um2 | sign-off `goals` |
| Cells, partition | at most 34,600, 28,000 in 3.1 | 22,513 final (1.0's 22,503 and 10 ECO gates) | 17,720 synthesized, 22,820 final | 12,281 synthesized, 16,941 final | sign-off `size` |
| Cells, whole design | about 109,000 | 82,328 (4 x 17,169 + 13,652, sign-off's count) | 84,523 synthesized (4 x 17,720 + 13,643) | 62,757 synthesized (4 x 12,281 + 13,633), 93,219 final | plan, Levels and names |
| ECO: cells moved | 0 | partition 0 (10 added, 0 removed, 26 nets routed again), top 0 (nothing added, removed or routed again) | no ECO | no ECO | sign-off `frozen`, `goals` |

Random traffic reaches 2.56 requests a cycle and traffic with age-outs 2.88 in
1.2 (2.50 and 2.91 in 2.1, 2.41 and 2.97 in 3.1), both limited by crossbar conflicts and
lookups. The workload is defined in the interface note.

## Building and testing

CI runs `make -j3 ci` on every landing. It runs the bench, its coverage and
its mutants on the RTL, the benches of the 1.1 and 1.2 copies of the sources,
the 1.2 netlist edit's equivalence proof and its failing case, the partition
through placement with its placement, equivalence and floorplan checks and
their broken cases, and the early sign-off of both levels. The grade and the
derivative each run their lock, design and bench checks, their partition
through placement with its checks, and the early sign-off of both levels, on
their own copies. `.ci/run` took 729 s on a clean clone of 9d04de8.

    make                          # every level of every release, the ECOs, whole sign-off, own checks, hand-off views
    make signoff                  # the same from a clean checkout
    make handoff                  # hand-off views and bus tables, after the sign-off runs
    make GRADE=900mhz top-final   # any target of the 900 MHz grade, in its own build folders
    make DERIVATIVE=64 top-final  # the same for the 64-bucket derivative
    make bench                    # the testbench, every run
    make eco2-final eco2-top      # the 1.2 partition's netlist edit and the 1.2 top
    make eco2-equiv               # the edited netlist against the 1.2 RTL
    make trace-survivors          # the 2.1 survivors traced at every sorter port
    make DERIVATIVE=64 trace-survivors  # the same for the 3.1 survivors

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
| `flow/` | layout and ECO scripts of each level, settings of the grade and the derivative |
| `eco/`, `eco2/` | the 1.1 and 1.2 changes as patches, with their make rules |
| `derivative/` | the 64-bucket patch and its make rules |
| `tools/` | everything specific to the synthesis tool, router, simulator and equivalence checker |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design files of the partition, the grade and the derivative (the 1.x top's is `design.json`) |
| `doc/` | plan, interface note, design review, integration notes, release notes and bus tables |
| `runs/` | run table, run records, layout pictures and sign-off excerpts |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Notes

- DRC reads only the windows that sign-off draws, 111 of the top's 552 and 36
  of the partition's 99, and markers in rules that stock blocks break too are
  not judged. A partition marker that the partition's windows missed (rule
  M4.W.3) was found by the top's and fixed.
- The SRAMs have typical-only views and no layout, so every figure through an
  SRAM is an estimate. Sign-off reads copies of the kit's SRAM views without
  their placeholder clock energy, so that the specified macro powers are not
  counted twice (integration notes, Power).
- The specification gives no power for 3.1's 64x64 macro. It is assumed at
  2.5 mW, the 128x64 figure, and every power and static drop figure of 3.1
  rests on that assumption.
- The kit has no LVS deck. LVS traces the GDS's metal and vias to the cells'
  pins and extracts no device.
- `make check-bank-views` compares no pulse width values and no typical corner.
- `antenna` (the kit has no rules), `rebuilt` (no view is committed) and
  `faults` (none listed) do not apply at any level. Each own check is instead
  seen failing on its own broken case in `tests/cases/`. `levels` does not
  apply to the partition, and `frozen` not to the grade or the derivative.
  `record` does not apply in the `make signoff` run, which writes the figures
  with `--record`.
- The `ir` check reads each partition's power from the partition's own run, so
  the whole runs of the two levels are made one after the other, as `make
  signoff` does.
- The bound of 33 nets routed again by the 1.2 edit was set after its first
  layout run had shown the router taking up three neighbours of the 23 nets
  that the edit names.
- The core's copy of the configuration after `rst_n` can't be seen at the
  ports of the 1.1 top, which 1.2 keeps. Its reset value is checked by
  equivalence with the patched RTL only.
- The age scan cases' window start is the interface note's earliest first
  offer wherever the scan cannot have stayed first. In the stream case, whose
  eligibility comes from an APB write, it stays 9 - k edges after the start
  of the write's access phase, a tolerance of the write's span (104 edges at
  1.25 ns), and that start was never seen failing (design review, G3).
- Three mutants survive the draws of 1.2 and 2.1: partition #13 (a ray SRAM's
  write clock inverted), #92 (the issue stage's count register loaded every
  cycle) and top #10 (a ray SRAM's read enable stuck at 1). No port can see
  them (release notes, Mutant survivors). `make trace-survivors` traced them
  at every sorter port in the grade's design files, on the 2.1 copy of the
  sources, and no port differed. It was not run at 1.25 ns, and `make signoff`
  leaves it out. The 3.1 draws leave partition #92, top #11 (the same read
  enable) and top #109 (the APB side's start allowed in reset), and `make
  DERIVATIVE=64 trace-survivors` found no port differing on the 3.1 copy
  (design review, G1). The traces cover neither scan unload nor changes
  between edges. The second issue
  beat's zero count is checked by `make bench` only, because the sign-off
  bench may not look inside the design.
- The reset bypass for `scan_mode` is synthesized with a redundant term
  through which `rst_n` reaches the distribution registers. The top's sign-off
  lists it as an `other` crossing with that reason and does not verify it.
