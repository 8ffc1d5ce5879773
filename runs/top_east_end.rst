Second east end: staging SRAMs facing their logic
=================================================

The top's whole sign-off at commit 1c0ca66 failed ``electrical`` with 54 pins over the 0.32 ns slew limit at
SS (3 at TT)::

    fail slew/func/SS: 54 pins over; worst rebuffer21856/A 0.5656 ns (at most 0.32),
         u_east.g_lane[0].u_landing.g_entry[3].entry_value[40]$_DFF_P_/QN 0.5486 ns (at most 0.32)

In that east end a 14 um landing column stood against ``u_bank3`` and both staging SRAMs were mirrored with
their pins east. The first SRAM's pins therefore faced away from the landing registers that write it, and
their nets ran round its 84 um length on M7.

.. image:: east_end_before.png

Redesign
--------

We followed the data from ``u_bank3``'s east edge to the east pins: landing queues, lane select, staging
write, staging read, dispatch queue, fetch register, east pins. The first SRAM stays mirrored (pins east)
and the second is placed as drawn (pins west), so that both face one logic column between them, and the
whole east end's logic stands in that column and in the rows under the SRAMs. The issue streams now cross
the first SRAM on M6 from ``u_bank3`` to the landing registers, and the fetch and dispatch ports cross the
second one. The strips beside the SRAMs hold no cells.

Trials
------

====  ==========================================================  ==============================================
Run   Change                                                      Result
====  ==========================================================  ==============================================
1     SRAMs facing each other, 4.3 um strips, 27.8 um column      About 450 landing registers and their muxes
                                                                  placed in the empty west end; 8,216 repair
                                                                  buffers at global route, setup -320.8 ps and
                                                                  hold -202.7 ps after repair there
2     Region holding every ``u_east`` cell during placement       Detailed placement failed (DPL-0036): the flat
                                                                  netlist's combinational cells carry no module
                                                                  name, so they and the port buffers stayed out
                                                                  of the region, 400 um away; 19,194 buffers
3     Run 2 with the port buffers moved back to their ports       Same failure; the region was dropped
4     Strips of 2.3 and 2.2 um, 32.1 um column                    About 270 landing registers still in the west
                                                                  end after global placement
5     Run 4 with the cells moved back after global placement      1,918 cells moved back; 268 repair buffers at
                                                                  placement; setup +65.3 ps and hold +10.0 ps
                                                                  at global route; +71.6 ps and +8.5 ps routed
====  ==========================================================  ==============================================

Plain global placement, with or without timing, at a density of 0.80 or 0.95, left whole groups of landing
entries (about 36 registers each, with their muxes) in the west end, joined to the east end only by their
data inputs from ``u_bank3`` and their outputs to the lane select. Nothing but those nets ties them, so the
fix in run 5 moves each such cell to the mean place of the pins that it meets in the east end
(``flow/rqs_sorter/east_return.tcl``); detailed placement legalizes them from there.

.. image:: east_end_after.png

Figures
-------

===============================  ==============================  ==============================
Top                              Before (1c0ca66)                After (a468bad)
===============================  ==============================  ==============================
Pins over the slew limit, SS     54 (worst 0.566 ns)             0 (least slack +71.8 ps, at
                                                                 ``u_bank2/issue_in_node[12]``)
Pins over the slew limit, TT     3                               0
Setup slack, SS                  +36.7 ps                        +89.8 ps (``req3_valid`` to a
                                                                 west port's skid register)
Hold slack, FF                   +4.3 ps                         +7.9 ps
Signal wire length               351,302 um                      210,330 um
Cell area                        4,404.4 um2                     4,092.9 um2
===============================  ==============================  ==============================

The after column is the top's whole sign-off on the run 5 layout, which also passed ``drc`` with no marker
(see the partition's M4 pads record). Its ``electrical`` and ``drc`` checks failed only because the two
pending rows no longer had anything under them, and ``record`` because the figures above moved. The worst
setup path no longer touches the east end.
