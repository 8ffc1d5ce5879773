900 MHz grade: the east end without the move-back hook
======================================================

The 1.x top moves about 1,900 east end cells back after global placement (``flow/rqs_sorter/east_return.tcl``,
see the record of the second east end). The trial of the grade needed it too: the hook moved 1,881 cells.
This record gives the cause and the fix in the grade's top, which no longer runs the hook.

What the placer does
--------------------

We ran the grade's global placement alone, without the hook, and read the result's density by region and
the nets of every ``u_east`` register that it left west of the east end.

.. image:: grade_900mhz_east_end.png

The upper picture is that plain placement (density 0.80, timing-driven off). 329 landing registers stand
west of the east end, 240 of them within 20 um of the west edge, with their read multiplexers. The east end
column keeps a hole in its middle: the east strip's free rows are 47% filled, the west end's 32%.

Each stray group is a slice of a landing queue: one bit of the four entries of a lane and the 4:1
multiplexer that reads them. Its nets are

- D, one net from ``u_bank3``'s issue output pin at x = 388 um to the four entries,
- QN, the four entries into the multiplexer, whose output goes to the lane select in the east end,
- CLK, the entry's gated clock, 168 pins in the east end,
- SE, the scan enable, 6,289 pins over the whole die.

Only the D net and the multiplexer's output tie a slice to the east end; the clock and scan enable nets are
too wide to pull one cell. Where the landing logic fills the rows beside ``u_bank3``'s issue pins, the
spreading pushes such slices out. Between the ends the die is all partitions, blocked gaps and the
soft-blocked south channel, so the only other free rows are in the west end, and there the slices stay,
400 um from both their nets' other ends. The same happened with timing-driven placement on (321 registers
at the west edge) and at a density of 0.90 (124).

Attempts
--------

====  ==============================================================  ==========================================
Run   Change                                                          Result
====  ==============================================================  ==========================================
1     Density 0.95, no hook                                           No slice in the west end, but global
                                                                      routing stopped on congestion
                                                                      (GRT-0232)
2     Region over the east strip holding the ``u_east`` registers     Registers stayed east, the unnamed logic
                                                                      between them was put outside the region;
                                                                      timing-driven repair added 3,859 um2
3     Region holding the registers and their logic, found             No east end cell in the west end; but the
      through the nets (10,183 cells), timing-driven on               buffers that timing-driven placement adds
                                                                      join no group and were put outside the
                                                                      region, one at x = 4 um on a net of
                                                                      ``u_east.first_pending``
4     Run 3 with timing-driven placement off                          Adopted
====  ==============================================================  ==========================================

Run 3's placed timing showed the stray buffers: its worst path at placement went from
``u_east.first_pending`` through a chain of buffers along the south channel to ``rebuffer1406`` at
x = 4 um and back to ``u_east.u_dispatch.g_entry[3].entry_value[57]``, -690.7 ps before repair. In run 4 the
worst path at placement stays inside the east end (``u_east.in_list`` to a dispatch entry, -404.2 ps on a
net of 128 loads that repair buffers later), and the routed worst path is +50.8 ps from ``req3_data[17]``
into a west port register; the worst between registers is +65.4 ps, from a landing queue's occupancy to the
fetch register.

The region is an ``INCLUSIVE`` one over the east strip (x from 388.26 um to the east edge), built before
global placement by ``flow/rqs_sorter/east_region.tcl``. The netlist is flat, so its members are found from
the named ``u_east`` registers through nets of at most 64 pins, stopping at other units' registers and at
the partitions. ``flow/rqs_sorter/after_global_place.tcl`` removes the region right after global placement,
so detailed placement, the clock tree and repair are free of it. The 1.x record tried a region for
detailed placement and failed there (DPL-0036), because its unnamed cells and port buffers were outside it;
here the region holds the unnamed cells and binds global placement only.

Timing-driven placement is off in the grade's top. Timing repair follows the tree in ``cts.tcl``, as in
1.x, and the layout closed without it (below).

Figures
-------

=========================================  =========================  =========================
Grade's top                                Plain placement (run 0)    Region (run 4)
=========================================  =========================  =========================
East end registers west of the east end    329                        0
Fill of the east strip's free rows         47%                        50%
West end cell area                         747 um2                    641 um2
Wire length after global placement         157,644 um                 105,893 um
=========================================  =========================  =========================

After run 4 the routed top of ``861f50b`` has no east end cell west of the east end, and its worst setup
path in the layout's own final report is +50.8 ps at a west request port; the trial's layout, with the hook,
had +40.1 ps on the same class of path. The 1.x top keeps the hook, since its layout must stay as released.

The runs were made in a scratch copy of the grade's top flow from its floorplan, with the stock scripts'
``PRE_GLOBAL_PLACE_TCL`` and ``POST_GLOBAL_PLACE_TCL`` hooks; only run 4's settings are in the repository.
