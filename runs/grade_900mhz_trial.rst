900 MHz grade, trial: synthesis and placement at 1.111 ns
=========================================================

The trial took the frozen 1.x RTL and the 1.x layout scripts, with only the functional period changed to
1111 ps (``make GRADE=900mhz``), through synthesis and placement of both levels on the 1.x floorplan. The
grade's partition views for the top came from the partition's own run to GDS, which took one minute, so we
carried both levels on to GDS in the same trial and ran sign-off's timing checks on them
(``signoff run ... --only timing``). Commit ``861f50b`` holds the grade's settings as they were after the
trial, with the two placement changes that it led to (below).

Timing at placement is at SS with ideal clocks, placement parasitics, scan flops and clock gates in, 5% OCV
and 35 ps setup uncertainty, read by ``scripts/worst_paths.tcl`` in the functional mode (scan_en and
scan_mode held low). The staging SRAMs and the partition's SRAMs have a typical view only, so paths through
them are estimates.

Figures
-------

==================================  ======================  ======================  =====================
Figure                              Partition, 1.x (1.25)   Partition, trial        Top, trial
==================================  ======================  ======================  =====================
Cells after synthesis               17,258                  17,012                  13,635 (1.x 13,631)
Synthesis estimate                  +4 ps                   +1 ps                   +1 ps
Cells after placement               20,244                  20,047                  17,463
SLVT share after placement          1.1%                    11.4%                   8.9%
Worst setup, placed, all paths      +95.9 ps                +50.0 ps                -296.4 ps
Worst setup, placed, registers      not recorded            +97.9 ps                -18.4 ps
Worst setup, layout's final report  +71.2 ps                +26.7 ps                -50.7 ps
Sign-off setup / hold               +86.1 / +8.0 ps         +34.7 / +11.4 ps        -25.7 / +10.4 ps
==================================  ======================  ======================  =====================

The sign-off row of the trial is ``signoff run --only timing`` on the trial's GDS and sign-off's own
extraction. At the top it failed on one endpoint of 15,130; every other item of ``slack``, ``clocks``,
``electrical``, ``sdc``, ``constrained`` and ``exceptions`` passed at both levels.

Worst paths by cause
--------------------

The 20 worst setup paths of each level at placement, one per endpoint, sorted by cause:

==============================================  =========  ===============  ===================================
Cause                                           Paths      Worst            Example
==============================================  =========  ===============  ===================================
Partition: port paths                           9          +50.0 ps         ``issue_credit_in[0]`` to
                                                                            ``u_issue.credits_q[2]``
Partition: SRAM reads                           2          +97.9 ps         tag SRAM ``rdata_out[14]`` to
                                                                            ``u_node_queue.entries_q[4]``
Partition: eviction arbiter scan to issue       2          +107.1 ps        ``u_scan.scan_set_q[0]`` to
                                                                            ``u_node_queue.used_q[4]``
Partition: compare stage to the bucket ages     7          +133.0 ps        ``u_compare.compare_set_q[2]`` to
                                                                            ``u_buckets...age_q[1]``
Partition: stations and feedthroughs            0          above +150 ps
Top: reset bound (60% of the period)            1          -296.4 ps        ``rst_n`` to ``u_reset.east_reset``
Top: staging SRAM write in the east end         9          -18.4 ps         ``u_east.list_bypass`` to
                                                                            ``u_stage.u_macro/wd_in[119]``
Top: port paths                                 10         +11.1 ps         ``dispatch_ready`` to
                                                                            ``u_dispatch.dispatch_data[105]``
Top: crossbar and west ports                    0          above +45 ps
Top: partition minimum period                   0          +26.5 ps         view's minimum period 1084.5 ps
==============================================  =========  ===============  ===================================

In the flow's own mode, which leaves scan_en free and times it at 40% of the functional period, every top
path in the list was scan_en, at -614 ps; sign-off times scan_en only in shift mode (10 ns), so that list is
not the functional picture. The partition's minimum period is the one that its view (on the layout's
extraction) gives the top, 1111 - 1084.5 ps.

After the routed run the picture shifts. At the partition the eviction arbiter's age-out scan
(``u_scan.scan_set_q`` to ``u_node_queue.used_q`` and the buckets' ``issuing_q``) holds 15 of the 20 worst
paths, at +26.7 to +33.8 ps, and the compare stage the other five; port paths and SRAM reads are no longer
among them. At the top the west ports' request paths (``req*_data`` into the skid registers) come next
after the reset path, at +40.1 ps, and the dispatch port at +51.7 ps. The estimate that the grade would
leave ``req*_data`` about 5 ps short and ``dispatch_ready`` about 4 ps short did not hold: both met with
more than 40 ps.

The one failing path
--------------------

``rst_n`` reaches the reset distribution registers through the scan_mode bypass multiplexer as well as
through ``u_reset.u_core_sync``, and the functional mode bounds that path at 60% of the period, 666.6 ps.
In the trial's layout global placement put ``u_reset.east_reset`` at the east end (x = 404 um), beside its
loads in ``u_east``, while the synchronizer and the multiplexer stayed in the west end. The path crossed the
die twice::

    rst_n (in)                                  10.2
    _19464_/Y (OA222x2_ASAP7_75t_R)            264.8   west end
    8 buffers across the south channel         676.9
    u_reset.east_reset$_DFF_P_/D               679.8   east end
    max_delay 666.6, setup 37.5                 -50.7  slack (VIOLATED), layout's extraction

In 1.0 the same register had stood in the west end (x = 7 um) and the path took 262 ps. The flow times
rst_n at the shift bound, because it leaves scan_mode free and so also times the bypass to every reset
register, which only shift uses; nothing in the flow held ``east_reset`` near its source. The grade's top
now places the six distribution registers beside the synchronizer's second stage after global placement
(``flow/rqs_sorter/after_global_place.tcl``); their loads have a whole cycle. In the layout of ``861f50b``
the reset paths meet with +315 ps or more, and ``slack`` passes at sign-off.

The trial's top placement also left 321 landing registers of the east end in the west end, which the 1.x
hook ``east_return.tcl`` moved back. The grade replaces that hook, as recorded in the grade's east end
record.

Not checked in the trial
------------------------

The bench, equivalence, DRC, LVS, IR drop and power were not run on the trial's layouts, and no flat
timing of both levels was judged against the budgets (the first flat run read -50.7 ps on the same reset
path and no budget miss).
