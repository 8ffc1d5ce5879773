Release 3.1: the 64-bucket derivative built from release 1.2's function
=======================================================================

Release 3.0 was built from the 1.0 RTL with 1.1's patches and the derivative's own patch, so it carried the
age scan fault that release 1.2 fixed, and its released bench checked the 32-set bound of 160 cycles where 16
sets give 80. Release 3.1 builds both derivative levels through the whole flow again from the 1.2 copy of the
sources: the 1.0 RTL and bench with ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/reset_check.patch``, then
``eco2/rtl.patch`` and ``eco2/tb.patch``, then ``derivative/rtl.patch`` last, copied to
``build/derivative_64/src`` by ``derivative/derivative.mk``. The two changes touch different files (the
package and the ray SRAM wrapper against the bank, compare stage and scan), and every patch applies with no
fuzz. The floorplan, grid, pin, clock and repair scripts, the layout settings, the constraints and the locked
outlines are 3.0's. The partition's design file gains ``age_scan``; the top's already ran ``directed_b``,
which calls it at its end in the 1.2 bench, and the 1.1 defaults case.

Figures in this record come from the development run on the working tree of ec1ff9c (``make DERIVATIVE=64
top-final``, then the sign-off runs of both levels and the project's checks). The clean ``make signoff`` at
7f15867 rebuilt both derivative levels with the same synthesis netlists and final DEF and gave the same
sign-off figures, flat timing results and changed paths. The 3.0 figures come from ``make signoff`` on a clean
checkout of 83a68d1, whose derivative builds were byte for byte 3.0's release run.

What changed against 3.0
------------------------

============================================  ==================  ==================
Figure                                        3.0 (83a68d1)       3.1
============================================  ==================  ==================
partition cells, synthesized (sign-off)       12,298              12,281
partition cells, final                        17,032              16,941
top cells, synthesized (sign-off)             13,176              13,633
top cells, final                              25,890              25,455
partition setup at SS / hold at FF            +83.6 / +5.8 ps     +67.1 / +5.3 ps
top setup at SS / hold at FF                  +124.9 / +10.1 ps   +93.9 / +7.8 ps
flat setup at SS / hold at SS and FF          +77.4 / +37.0 /     +66.2 / +32.6 /
                                              +10.1 ps            +7.7 ps
worst partition budget share (60%, 750 ps)    661.3 ps            566.4 ps
partition minimum period, flat and view       1172.6 / 1172.6 ps  1183.8 / 1183.8 ps
port-register skew, partition / top           5.7 / 22.7 ps       9.7 / 9.8 ps
partition utilization, final                  53.7%               53.8%
============================================  ==================  ==================

The partition's cell count barely moved: the 1.2 change adds a few gates to the scan and the compare stage,
and at 16 sets the scan's set selection is half as wide as the grade's, where synthesis mapped 716 more cells.
Final area is 4,087 um2 against 4,083 um2, 53.8% of the fixed 7,600 um2 outline against the 54% target
(3.0: 53.7%). The top's own logic did not change, but its synthesis reads the partition's timing view, and
the new partition's port timing led synthesis to map the west and east ends differently (more inverters
and AO21 cells, fewer AOI21 and AO221): 457 more cells synthesized, and 435 fewer after layout, with 89 um2
less cell area.

The paths that 1.2 changed
--------------------------

``make DERIVATIVE=64 changed-paths`` (``scripts/changed_paths.tcl``, now run by the derivative's ``make
signoff`` too) reports the worst setup path at SS of each group. The 3.0 figures come from the same script on
83a68d1's derivative layout and sign-off extraction:

==================  ============  ============  ==============  ==============
Path at SS          3.0 layout    3.1 layout    3.0 sign-off    3.1 sign-off
==================  ============  ============  ==============  ==============
compare loop        +143.5 ps     +70.5 ps      +155.6 ps       +80.3 ps
scan set counter    +226.4 ps     +56.4 ps      +236.1 ps       +66.2 ps
scan mark           +146.6 ps     +61.6 ps      +156.6 ps       +73.6 ps
fresh flag          +297.5 ps     +222.4 ps     +304.5 ps       +233.6 ps
==================  ============  ============  ==============  ==============

The scan set counter is now the partition's worst path. The 1.2 change puts the conflict (a compare-stage
write of the bucket that the scan wants) and a second eligible way into the counter's enable, so the path
runs from ``scan_set_q[3]`` through the set selection, the eligibility compares, the way priority and the
conflict compare back into the counter (27 cells)::

    u_scan.scan_set_q[3]$_SDFFE_PP0P_/QN -> u_scan.scan_set_q[3]$_SDFFE_PP0P_/D   slack +66.2 ps (sign-off)

It lost 170 ps against 3.0, where the counter's enable did not depend on the eligibility. The scan's mark
passes the same selection and compares (about 900 ps, as in 3.0) and then the conflict compare and the mark
decision, four to five stages more before the bucket state, and ``scan_set_q`` now drives more load (126 ps
clock to output against 89 ps). The compare loop reaches the compare stage's decision at 919 ps (3.0: 978 ps)
and then spends 360 ps into a bucket's age register, where 3.0's worst spent 240 ps into an issuing flag. The
fresh flag lost 75 ps to the conflict term and keeps over 220 ps. The partition's minimum period rose from
1172.6 to 1183.8 ps, on the same set counter, within the 1,250 ps clock. No closure step was needed: placement, sizing, the Vt mix and the RTL are as the flow made
them, and no timing exception was added.

Top and flat timing
-------------------

Flat timing of both levels (``check-flat-timing``) has +66.2 ps at SS, on the partition's set counter in
every placement, and holds one set of 60% budgets in all four placements in both modes. The worst share is
still ``u_bank3``'s issue outputs, 566.4 ps of 750 ps (3.0: 661.3 ps), and the least minimum share is
+13.1 ps at FF on ``u_bank2``'s issue outputs. The top's own setup fell from +124.9 to +93.9 ps with the new
mapping. SLVT is 0.2% of the partition's cells, 2.8% of the top's and 0.9% of the whole 93,219.

Bench
-----

The first sign-off run of the 3.1 sources failed its bench in one case only: ``age scan full issue queue``
failed at every offset, in the partition's ``age_scan`` and in ``directed_b`` of both levels, with "bank 1:
the backlog did not fill the node queue: port 0 took all 120 requests for 60 two-ray lists and 0 single
rays with the fetch port held". At 16 sets the backlog, sized from the set count, offers 60 lists, and the
sorter takes in up to 55 lists of one bank with the fetch port held, besides 13 requests in the bank and two
at the port, so the port never stalled. This is a fault of the bench's case, not of the design, and the
1.2 bench now sizes the backlog from the capacities that the interface note states (1.2 bench record). Every
other run passed, ``age_scan``'s other cases included.

What was not done
-----------------

- The layout was not tuned further; the margins above are the flow's first result.
- The 3.0 figures of the changed paths come from the 83a68d1 run's layout and extraction on this machine.
