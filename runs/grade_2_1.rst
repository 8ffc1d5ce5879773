Release 2.1: the 900 MHz grade built from release 1.2's function
=================================================================

Release 2.0.1 was built from the 1.0 RTL, so it carried the age scan fault that release 1.2 fixed and 1.0's
register defaults. Release 2.1 builds both grade levels through the whole flow again from the 1.2 copy of the
sources: the 1.0 RTL and bench with ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/reset_check.patch`` and then
``eco2/rtl.patch`` and ``eco2/tb.patch``, copied to ``build/grade_900mhz/src`` by ``flow/grade_sources.mk``.
The ECOs' design file patches are left out, since the grade has design files of its own; those now run every
run of the 1.2 design files at 1.111 ns (12 at the top, ``age_scan`` at the end of ``directed_b`` and the 1.1
defaults case among them, and 5 in the partition's, ``age_scan`` among them). The floorplan, grid, pin, clock
and repair scripts, the layout settings and the constraints are 2.0.1's. Figures in this record come from the
development run on the working tree of 2b9792c to d7a82f5 (``make GRADE=900mhz top-final``, then ``make
GRADE=900mhz signoff SIGNOFF_ARGS=--record``). The clean ``make signoff`` at 83a68d1 rebuilt both grade levels
with the same final DEF and gave the same sign-off figures, flat timing results and changed paths.

What changed against 2.0.1
--------------------------

============================================  ==================  ==================
Figure                                        2.0.1 (f44f1ec)     2.1
============================================  ==================  ==================
partition cells, synthesized (sign-off)       17,004              17,720
partition cells, final                        21,930              22,820
top cells, synthesized (sign-off)             13,629              13,643
top cells, final                              24,757              24,964
partition setup at SS / hold at FF            +34.7 / +11.4 ps    +64.1 / +8.5 ps
top setup at SS / hold at FF                  +65.6 / +7.9 ps     +51.3 / +8.6 ps
flat setup at SS                              +34.5 ps            +27.9 ps
partition minimum period, flat and view       1076.5 / 1076.8 ps  1047.4 / 1047.4 ps
partition utilization, final                  54.6%               55.3%
============================================  ==================  ==================

Synthesis of the patched RTL at 1.111 ns gave 716 more partition cells than 2.0.1's, and its own estimate of
the layout met the clock with 7 ps to spare, against 1 ps for 2.0.1. The 1.2 change itself is a few gates; the
rest is a different mapping of the scan's set selection and the compare stage, which the same synthesis at
1.25 ns does not show (17,187 cells for the 1.2 copy against 17,258 for 1.0, in synthesis's own count).

The paths that 1.2 changed
--------------------------

``make GRADE=900mhz changed-paths`` (``scripts/changed_paths.tcl``) reports the worst setup path at SS of each
group, from the compare stage's registers and tag SRAMs to the bucket state (compare loop), into the scan set
counter, from the scan's registers to the bucket state (the mark) and into ``compare_fresh_q``. The 2.0.1
figures come from the same script on f44f1ec's grade layout and sign-off extraction:

==================  ============  ============  ==============  ==============
Path at SS          2.0.1 layout  2.1 layout    2.0.1 sign-off  2.1 sign-off
==================  ============  ============  ==============  ==============
compare loop        +30.4 ps      +58.2 ps      +42.6 ps        +65.8 ps
scan set counter    +61.2 ps      +61.8 ps      +69.9 ps        +70.5 ps
scan mark           +28.0 ps      +52.4 ps      +35.6 ps        +63.6 ps
fresh flag          +185.0 ps     +140.3 ps     +192.0 ps       +149.5 ps
==================  ============  ============  ==============  ==============

The fresh flag lost 45 ps to the conflict term, which reaches it from the scan's set register through the set
selection, the eligibility compares and the way priority::

    u_scan.scan_set_q[4]$_SDFFE_PP0P_/QN -> u_compare.compare_fresh_q$_SDFF_PP0_/D   slack +149.5 ps

The set counter's worst path (26 cells, from ``scan_set_q[0]`` to ``scan_set_q[4]`` through the eligibility
and the counter's enable) kept its slack with the conflict and the second eligible way in its enable. The
partition's worst path is now the scan's mark, +63.6 ps at sign-off, where 2.0.1's was the same class at
+35.6 ps. No closure step was needed: placement, sizing, the Vt mix and the RTL are as the flow made them,
and no timing exception was added.

The script was seen failing on a missing extraction ("FAIL input PATHS_SPEF is not given or not readable").

Top
---

The top's own paths met at the layout's extraction with +36.9 ps (``req0_data[16]`` into the west port's
head register) and +51.3 ps at sign-off. Flat timing of both levels has +27.9 ps at SS on the same port path
(2.0.1: +34.5 ps on a like path); the port paths are the grade's tightest, as the plan expected. The request
credit outputs of ``u_bank0`` now take the largest partition budget share, 520.7 ps of 666.6 ps, of which
452.8 ps lie at the top level (2.0.1: 327.1 ps of 372.9 ps), because the west end's credit registers were
placed further from ``u_bank0`` with the new netlists.

What was not done
-----------------

- The layout was not tuned further; the margins above are the flow's first result.
- The 2.0.1 figures of the changed paths come from the f44f1ec run's layout and extraction on this machine,
  which were byte for byte 2.0.1's release run.
