Release 1.1 ECO: reset values of THRESHOLD and AGE_LIMIT
=========================================================

From 1.1 the APB registers come out of ``presetn`` with ``THRESHOLD`` = 8 and ``AGE_LIMIT`` = 16, and the
core's own copy in the west end takes the same values out of ``rst_n``. The change is two constants of the
package (``eco/rtl.patch``). It was taken into the signed-off 1.0 top by an ECO on its final database; the
partitions and their views are 1.0's.

Metal-only or not
-----------------

We decided this from the bits before writing the script. Each copy of the two registers changes seven
reset bits, 14 in all:

==================  ==========  ==========  =======================================
Register            1.0 reset   1.1 reset   Bits that change
==================  ==========  ==========  =======================================
``THRESHOLD``       16 (10000)  8 (01000)   bit 4 from 1 to 0, bit 3 from 0 to 1
``AGE_LIMIT``       63 (111111) 16 (010000) bits 0, 1, 2, 3 and 5 from 1 to 0
==================  ==========  ==========  =======================================

A metal-only change could at best trade the reset terms of ``THRESHOLD`` bits 3 and 4, which swap
values. The five ``AGE_LIMIT`` bits of each copy all go from 1 to 0 and have no partner to trade with,
and each needs a gate that forces a 0 where the layout has one that forces a 1. The 1.0 layout has no
spare cells, and synthesis merged reset, enable and data of each bit into one complex gate (``AO221``,
``AO332``), so not even the threshold bits have a separate reset gate to rewire. A metal-only change
would cover at most 4 of the 14 bits, so we took the placement route: new cells in free sites, no 1.0
cell moved.

Cones
-----

``make eco-cones`` synthesizes the patched RTL with the 1.0 script and constraints and compares it with
the 1.0 top's final netlist (``scripts/eco_cones.py``). Registers keep their names; gates and nets do not,
and the synthesis tool maps the same logic to different gates from one run to the next. Every net of both
netlists is therefore simulated on the same random words at the registers, ports and macro outputs, with
the cells' Liberty functions. A register input changes where its value differs from 1.0's; each changed
input's cone is walked in the patched netlist down to nets that an old net is proved equal to on every
input pattern of their common support (at most 20 inputs).

The result, derived before the layout run:

- 14 changed register inputs, exactly the bits in the table (``u_apb.threshold[3]``, ``[4]``,
  ``u_apb.age_limit[0..3,5]`` and the same seven of ``u_west.cfg_*``);
- 31 new gates: 12 ``AO32``, 5 ``INV``, 3 ``OR5``, 2 each of ``OR2`` and ``AND2``, and one each of
  ``OR4``, ``OR3``, ``OA331``, ``AO332``, ``AO221``, ``AO21`` and ``AND5``. The west end's seven take one gate
  a bit; the APB side's 24 also rebuild the write-select and range terms, whose 1.0 nets have no proved
  equal in the patched netlist;
- 14 1.0 gates left without loads (6 ``AO221``, 6 ``AO332``, 2 ``AO32``), the old root gate of each bit;
- 99 nets whose pins change.

Layout
------

``flow/rqs_sorter_eco/eco_change.tcl`` works on a copy of the 1.0 top's final database. Each new root gate
drives the old input net of its register, the new gates are wired to the reused nets by name, and the
gates left without loads are swept. Each new gate goes to the nearest run of filler cells wide enough for
it, as near as the run allows to the centre of the pins that it connects; the fillers under it go and the
gaps are filled again. All 31 landed between 0.22 and 2.76 um from that centre (median 0.86 um), in the
west end between x = 8.4 and 15.3 um. The 99 nets lose their wires and are routed again, with guides held
to M2 to M5. A hold check on the 14 register inputs then adds a buffer where one has less than 10 ps; none
was needed. Fill, extraction and GDS are the 1.0 final stage's.

.. image:: eco_1_1.png

The picture shows x = 6 to 18 um and y = 0 to 12 um of the west end: 1.0 cells in grey, the 14 removed
gates in blue, the 31 new ones in red.

What was frozen
---------------

The ECO's sign-off configuration (``signoff/rqs_sorter_eco.toml``) starts its ``[frozen]`` table from the
1.0 top's final DEF and keeps ports, pin shapes, pin order, outline, the clock tree, placement (except the
14 removed gates, named in the table with the reason) and the wiring of M7, M8 and M9. Its goals bound
what moved by the cones' figures above:

=================  =======================================  ==========  ==========
Figure             Bound from the cones                     Bound       Measured
=================  =======================================  ==========  ==========
``cells_moved``    none                                     0           0
``cells_resized``  none                                     0           0
``cells_added``    31 gates, one hold buffer a changed bit  45          31
``cells_removed``  14 gates                                 14          14
``nets_rerouted``  99 nets, one net a possible buffer       113         102
=================  =======================================  ==========  ==========

The changed nets' wires on M1 to M6 differ from 1.0, M7 to M9 are unchanged. The three nets beyond the 99
are neighbours that the detailed router adjusted.

Timing before and after
-----------------------

Both columns come from one ``make signoff`` on a clean checkout of commit 8479bd8, which rebuilt every
layout and ran the whole sign-off of the partition, the 1.0 top and the ECO configuration, one after the
other, in 35 minutes with exit 0 (an earlier clean run at 0489f84, before the own checks lost their
settings headers, gave the same figures)::

    SIGNOFF PASS rqs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqs_sorter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rqs_sorter-eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO configuration's figures had been written to ``runs/signoff.csv`` by an earlier ``make signoff
SIGNOFF_ARGS=--record`` on the same files, and the clean run's ``record`` check held all three levels to
them. The excerpt is ``rqs_sorter_eco_signoff.txt``.

=======================================  ===================  ===================
Figure                                   1.0 top              1.1 top (ECO)
=======================================  ===================  ===================
Setup, SS, sign-off                      +108.7 ps            +107.6 ps
Hold, FF, sign-off                       +8.9 ps              +8.9 ps
Flat setup, SS                           +83.2 ps             +83.2 ps
Flat hold, SS / FF                       +35.8 / +8.9 ps      +35.8 / +8.9 ps
Static drop, top                         1.01%                1.01%
Power, workload                          108.92 mW            108.89 mW
Synthesized cells, top's own             13,625               13,654
Cell area, top's own                     4,090.7 um2          4,091.8 um2
SLVT share, both levels                  0.8% of 115,222      0.8% of 115,239
Sign-off verdict                         SIGNOFF PASS         SIGNOFF PASS
=======================================  ===================  ===================

The worst setup path is the same in both (``req0_valid`` to ``u_west.g_port[0].u_port.skid[13]``). It lost
1.0 ps because the constraints take each port's budget from the register nearest the clock's mean arrival:
the changed wires in the west end moved that mean slightly, sign-off picked another reference register
(``u_east.g_lane[2].u_landing.g_entry[1].entry_value[135]`` for ``u_east.g_lane[3]...entry_value[18]``),
and the input delays moved 1.0 ps later. The worst hold path is the 1.0 one, in the east end. At the layout tool's fast corner the seven
changed APB register inputs kept 20.5 to 24.5 ps of hold and the west end's seven 48.5 ps or more.

Failed attempts
---------------

- Matching by random words alone. The first layout reused old nets whose values matched on 12,288 random
  words. The whole sign-off of that layout failed ``equiv`` (6 of 6,229 registers' next states differ:
  ``u_apb.age_limit[0..3,5]`` and ``u_apb.threshold[4]``) and ``gatesim`` (the APB reads 0 after a write of
  16). The APB side's new gates had taken the old net of the APB reset term for the patched netlist's
  term "reset or a write to this register", and the two differ only while an APB write selects that
  register, which no random word hit. Every reused net is now proved on all input patterns, which added
  14 gates; ``equiv`` then passed.
- The patched netlist against the 1.0 synthesized netlist. Its nets are the layout's only where repair
  left them, and the new gates then read the APB ports before their input buffers. Hold at
  ``u_apb.threshold[3]`` fell to 1.9 ps at the layout tool's fast corner, and seven hold buffers were needed.
  Against the 1.0 final netlist the new gates read the buffered nets, as the 1.0 gates did, and every
  changed input kept 20 ps or more.
- A detailed router limited to M5. It found no access to the partitions' pins (DRT-0073) and would have
  routed again the 5,777 nets with wires above M5. Only the global route's layers are now limited.
- Sign-off's ``frozen`` check also held M6 in one run; in the next, with the same script, the router put
  two vias on M6 for two changed nets, so M6 is no longer held.

The project's own checks of the 1.1 top in the same run all passed: flat timing of both levels in both
modes at SS and FF with every partition budget met, scan shift through all nine chains, the four-state
reset check reading 8, 16 and 0 (and failing on the 1.0 netlist with "THRESHOLD is 16 after both resets,
expected 8"), SLVT share, floorplan and routing layers, the hand-off read-back and the top's views within
7 to 9 ps of flat timing. Not checked: DRC outside the 111 windows that sign-off draws, and anything
through the SRAMs beyond their typical-only views.
