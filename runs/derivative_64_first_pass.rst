First pass of the 64-bucket derivative
======================================

The derivative's first pass took ``rqs_bank_64`` and ``rqs_sorter_64`` from the patched sources to GDS with
the 1.x scripts, changed only where the smaller partition needed it. Each level's flow is fast here (the
partition from synthesis to its final database in about 1 minute on 8 threads, the top in about 3 minutes on 4),
so every idea below was judged on a whole layout. Timing in this record is the layout tool's, on its own
extraction, and figures through an SRAM rest on the kit's typical-only views, so they are estimates.

Partition outline
-----------------

The plan's estimate was about 75 um. We sized the width from the first synthesis instead (12,416 cells, of
which 4,213 registers, area 3,259.1 um2 with the macros), scaling the 1.x partition's growth from synthesis
to the final layout. The first trial at 1307 sites (70.578 um) placed at 52.7% and ended at 55.4% on the
final layout, so the width was set to 1340 sites (72.36 um), which ended at 54.4%.

==========================  ============  ============  =========  =========  ======
Run                         Width         Placed util.  Final      Setup      Hold
==========================  ============  ============  =========  =========  ======
trial, 1307 sites           70.578 um     52.7%         55.4%      +40.1 ps   +9.1 ps
1340 sites, 5-bit sets      72.360 um     51.5%         54.4%      +73.6 ps   +8.3 ps
1340 sites, 4-bit sets      72.360 um     51.5%         53.7%      +68.3 ps   +9.3 ps
==========================  ============  ============  =========  =========  ======

The west ray column at 1307 sites stood with its left edge 1.6 um west of the middle, which the floorplan check
read as "not in the east half". The check now takes each ray SRAM's centre, which still keeps the ray
columns east of the bank pipeline.

Equivalence at 16 sets
----------------------

With the package at 64 buckets and nothing else changed, the proof of the placed partition ended without an
answer::

    Verdict: INCONCLUSIVE (exit 2): golden-x no relation between the registers was found

Synthesis of the RTL had warned five times that a read of the bucket state arrays (``set_open``,
``set_issuing``, ``set_count``, ``set_order``, ``set_age``) "can pass the end of [0:15]". The set index kept the
5 bits of 32 sets, so the RTL gives x for indexes 16 to 31, which the proof may not take as any value. The
derivative's patch now sets a 4-bit set index and a 6-bit bucket index, and the ray wrapper takes 6-bit rows.
The proof then passes (``Verdict: EQUIVALENT``) in under a minute. The partition synthesized to 12,306 cells
(4,175 registers), and its edges carry 7 fewer pins (the set fields of the request streams).

Top: routing violations at two partition edges
----------------------------------------------

The first routed top kept 163 violations after detailed routing, and the final report stopped on them::

    Violations left: 64 Short on M6, 61 Metal Spacing on M4, 34 Metal Spacing on M6, 29 Lef58EolKeepOut on M6, ...
    [ERROR RCX-0577] 65 faults of the layout; no parasitics are kept.

All of them stood at x = 175.7 um and x = 325.9 um, the west edge of ``u_bank2`` and the east edge of
``u_bank3``. At the 1.x M7 offset of 2.0 um an M7 strap pair straddled each of these edges, and the grid's M6
to M7 vias beside the edge met the edge pins' wires on M4 and M6. With the partitions 77.76 um apart, the eight
partition edges stand at phases 1.08 or 2.16 um apart against the 10.8 um M7 pitch. At an offset of 3.656 um the
1.44 um pair sits in the middle of a 2.16 um space, 0.36 um from the nearest edge. The next route ended with no
violation.

The M5 offset was set by the same reasoning before the first route. The gaps take four phases against the 5.4 um
M5 pitch, and an offset of 4.0 um keeps every gap's pair at least 0.91 um from both partition edges, where 4.3 um
(1.x) would leave 0.63 um in the third gap.

================================  ==========================  ===========
Top run                           Detailed route violations   Final stage
================================  ==========================  ===========
M7 offset 2.0 um (1.x)            163                         stopped (RCX-0577)
M7 offset 3.656 um                0                           GDS
================================  ==========================  ===========

The top's timing after the tree met with +10.0 ps at the tree's own repair, and global routing ended with 8
overflowing edges on M6, as in 1.x.

Supply bumps
------------

At 395.982 um the die holds 19 VSS and 18 VDD M9 straps, the last VSS strap at the east end without its partner,
and the bump script stopped on the mismatch. It now leaves such a last VSS strap without a bump. The 1.x dies
have none, so their bumps are unchanged. The derivative's top carries 27 VDD and 27 VSS bumps in three rows.

Not done in this pass
---------------------

The bench at 16 sets still failed three runs (see the record of the bench at 16 sets), so this pass ran no
bench, coverage, mutants or gate-level simulation. Sign-off of both levels is in the derivative's sign-off
record.
