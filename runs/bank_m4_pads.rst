M4 pads of the partition's SRAM supply vias
===========================================

The top's whole sign-off at commit 1c0ca66 failed ``drc`` on rule M4.W.3 (an M4 shape's vertical width may
not be an even multiple of the 24 nm minimum) with 1,987 markers. All of them lay inside the partitions'
GDS, about 6 um (tag column) and 79 to 83 um (ray columns) from each partition's west edge, at the SRAMs'
supply pins::

    fail rule/M4.W.3: 1987 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         at (22.97, 89.38) in rqs_sorter, (23.18, 89.38) in rqs_sorter, (24.05, 89.38) in rqs_sorter and 1984 more

Cause
-----

The markers come in pairs 0.216 um apart, 0.096 um tall, on a 0.768 um pitch in y. That is the pitch of
the SRAMs' M4 supply pins and the width of the partition's M5 macro straps. A scan of the partition's GDS
for M4 shapes 0.096 um tall found one kind only, the M4 layer of ``VIA_via4_5_216_96_2_1_250_58``: the grid
generator sizes an M4-M5 via's pad to the intersection of the strap and the pin, and the pins of
``fakeregfile_128x64`` and ``fakeregfile_32x46`` are 0.096 um tall. The kit's SRAMs have no layout, so in
the partition's GDS these pads stand alone. The partition's own sign-off takes its SRAMs as their LEF pins,
which cover the pads, and checks 36 of its 99 windows; the top's sign-off takes only its own SRAMs that
way, so it met the pads bare.

The first top run on an older partition had no such markers. Before commit 23802cd, which added the macro
straps for the partition's static drop, only the core's 0.12 um M5 straps crossed the SRAMs; on such straps
the generator uses ``VIA45_1_2_58_58``, whose M4 pad is 0.024 um tall, as the top's grid still shows at its
own SRAMs.

Fix
---

A hook after the grid generator (``flow/rqs_bank/pdn_vias.tcl``) replaces every M4-M5 supply via whose M4
pad is an even multiple of 24 nm tall by a one-cut via with a 0.072 um pad (three times the minimum),
centred on the pin. The pad is legal alone and lies inside the pin where an SRAM's layout is present. It
replaced 3,235 vias in the partition and stops the flow if it finds none. The top's own SRAMs get
``VIA45_1_2_58_58``, whose M4 pad is 0.024 um tall, and need no change.

================================  ==============================  ==============================
Figure                            Before (top at 1c0ca66)         After (a468bad, 804e2e8)
================================  ==============================  ==============================
M4.W.3 markers at the top         1,987                           0
M4 shapes 0.096 um tall, bank     3,235 via pads                  none
Partition drc                     pass (36 of 99 windows)         pass (36 of 99 windows)
Partition static drop             0.31%                           0.31% (VSS), 0.27% (VDD)
Partition setup, hold             +86.1 ps, +8.0 ps               +70.8 ps, +8.2 ps
================================  ==============================  ==============================

The after column is the partition's whole sign-off at commit 804e2e8 and the top's at a468bad. Both top
runs checked the same 111 of the die's 552 windows; no run checked every window.
