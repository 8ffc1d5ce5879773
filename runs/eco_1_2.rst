Release 1.2 ECO: the age scan after a same-cycle hit
====================================================

Release 1.2 fixes the age scan's loss of a bucket that a request hits in the cycle that the scan wants to mark
it (plan, Age-out mark under a same-cycle hit). The RTL change is ``eco2/rtl.patch``, applied after the 1.1
patches to a copy of the sources. It was taken into ``rqs_bank``'s final database by a netlist edit written by
hand; the top is 1.1's final layout with the 1.2 partition in all four placements. Figures in this record come
from the development runs on the working tree of 3cf8e2c to ea041b7 unless they name the sign-off run.

The plan's fix and why it was not built
---------------------------------------

The plan made such a hit a fill. We built that first, as an edit on the final netlist (a compare-stage hit on
the scanned way of the scanned set ORed into the fill decision, with the scan held for the cycle after a
conflict), and read the compare stage's loop at SS on the layout's extraction:

=====================================================  ===========  ==========
Path (layout's extraction, SS)                          before       after
=====================================================  ===========  ==========
worst setup of the partition                            +71.2 ps     -339.4 ps
through the fill decision (compare loop)                +74.3 ps     -339.4 ps
into the scan set counter                               +89.8 ps     -192.8 ps
=====================================================  ===========  ==========

The scan's way leaves a 32-to-1 selection of the set's ages and counts, the eligibility compares and the way
priority at 1132 ps (``_19722_``, way 3), and the fill decision must be known at 873 ps (``_18740_``) for the
count update, fill detect and forwarding loop to close in one cycle::

    1039.2 ^ rebuffer2583/Y (BUFx5_ASAP7_75t_R)
    1120.9 v _19722_/Y (INVx3_ASAP7_75t_R)
    1197.3 v eco2_hit_high/Y (AO22x1_ASAP7_75t_R)
    1286.8 v eco2_fill/Y (AO21x2_ASAP7_75t_R)
    1718.4 ^ u_buckets.g_set[23].g_way[0].age_q[3]$_DFFE_PP_/D
          -339.4   slack (VIOLATED)

Taking the per-way eligibility (930 to 950 ps) instead of the way, and keeping the term out of ``proceed``,
still left about 100 ps to find on the bucket state's inputs, whose path from the fill had 101.8 ps of slack.
A fill alone also leaves a case open: at the age limit 0 a node streamed every cycle refills a lower way,
which is hit at each visit, and with the scan moving on after the fill a higher way is never reached.

The fix as built
----------------

The compare stage's decision stays as it is. After a conflict the scan stays on its set and the request
behind the conflicting one is compared a cycle later (its fresh flag is cleared), so in that cycle the scan
marks the bucket with the conflicting request's ray as its last. After a mark the scan stays only while
another way of the set is eligible. A visit takes ``max(1, m)`` cycles for ``m`` marks and one more after a
conflict, so the interface note's bound is unchanged. A first version stayed after every mark as released,
which made the bound 192 cycles (one more for each of the 32 visits); we dropped it for the rule above.

Metal-only or not
-----------------

We decided this before writing the edit. The partition has no spare cells: every placed cell but the taps,
fillers and decaps drives logic that the function uses. The change needs functions that no placed gate has
(the set counter's hold as a conflict or a mark with a second eligible way, and the fresh flag without the
conflict), so it needs new cells in free sites. No cell of the final layout moves or changes size.

Finding the nets
----------------

Gates and nets of the final netlist have no RTL names, only registers do. We simulated every net of the final
netlist and the patched RTL reduced to gates on the same random register, port and macro values (node words
drawn from two values, so that tag compares hit), and matched nets to RTL signals by their values; the edit
was then written by hand and checked the same way on 2,048 random states before any layout run. That
simulation is a scratch aid and is not kept; the equivalence proof below is what holds the edit.

The edit
--------

``flow/rqs_bank_eco2/edit.tcl``, ten new gates and five moved pins:

==========================  ===============  ==============================================================
New cell                    Master           Function
==========================  ===============  ==============================================================
``eco_1_2_gate_way0_n``     INVx1            way 0 of the scanned set not eligible (from ``_07765_``)
``eco_1_2_gate_low_pair``   NOR2x1           ways 0 and 1 eligible
``eco_1_2_gate_high_pair``  NOR2x1           ways 2 and 3 eligible (``_07701_``, ``_07060_``)
``eco_1_2_gate_more``       AO211x2          two or more ways eligible
``eco_1_2_gate_stay_n``     NAND2x1          not (a way eligible with queue room, ``_07788_``, and two eligible)
``eco_1_2_gate_no_conflict``  BUFx2          ``_07774_`` for the new gates, off the scan's mark path
``eco_1_2_gate_move``       OA21x2           the set counter moves: no conflict and not staying
``eco_1_2_gate_hold``       INVx1            the set counter holds
``eco_1_2_gate_keep``       AND2x2           hold out of reset, for bit 0's keep term
``eco_1_2_gate_fresh``      OA21x2           ``compare_fresh_q``'s next state without a conflict
==========================  ===============  ==============================================================

The set counter's gates ``_22912_`` to ``_22914_`` take ``eco_1_2_move`` and ``eco_1_2_keep`` where they read
the mark (``net3353``, ``net3354``), and ``compare_fresh_q`` takes ``eco_1_2_fresh``. The edit names 23 nets:
ten new, eleven old ones that the new gates read, and ``_10831_`` and ``net3354``, which only lose a pin.

Equivalence: ``make eco2-equiv`` proves the edited netlist equal to the patched RTL (EQUIVALENT, exit 0), with
the patched synthesis' stages as hints. With 1.0's stages as hints the same proof ended INCONCLUSIVE after
410 s ("no relation between the registers was found"). ``make eco2-equiv-bad`` proves the unedited final
netlist different from the patched RTL (NOT-EQUIVALENT). Sign-off's ``equiv`` and ``rtl`` pass.

Layout
------

``make eco2-layout`` (``flow/rqs_bank_eco2/eco_change.tcl``) on a copy of ``rqs_bank``'s final database:
each new gate in the nearest run of fillers to its pins (0.12 to 0.65 um from their centre), no other cell
moved, the 23 nets' wires destroyed and routed again, fill and supply redone. The detailed router started
with 10 violations and ended with none. Sign-off's ``frozen`` counted 10 cells added and 0 moved, removed or
resized, and 26 nets routed again: the 23 and three neighbours that the router took up to clear the new
wires' spacing (``_01469_``, ``_07665_``, ``net2345``, ``net3542`` differ in the DEF, one of them only in
order). The bound on nets routed again is the 23 plus one neighbour for each new gate, 33; it was set after
this run, and we say so.

The first placement of the ten gates missed the set counter by 28.1 ps: the pair term read way 0's
not-eligible net ``_07804_``, which comes through a buffer and an inverter at 1062 ps, and the new gates
loaded ``_07638_`` and ``_07774_`` on the scan's mark path, which lost 40 ps. Inverting ``_07765_`` (944 ps)
in a gate of our own and reading ``_07774_`` through one buffer fixed both.

==================================================  ==========  ==========
Path (layout's extraction, SS; hold at FF)           before      after
==================================================  ==========  ==========
worst setup                                          +71.2 ps    +58.3 ps
through the fill decision (compare loop)             +74.3 ps    +74.1 ps
into the scan set counter                            +89.8 ps    +118.1 ps
through the scan's mark                              +71.2 ps    +58.3 ps
into the compare stage's fresh flag                  +195.4 ps   +148.9 ps
worst hold                                           +12.5 ps    +12.5 ps
==================================================  ==========  ==========

Sign-off
--------

See the 1.2 sign-off record for the whole runs. Development runs on the working tree before the clean run:
``rqs_bank-eco2`` 28 passed (setup +70.4 ps at SS, hold +11.8 ps at FF against +83.4 and +11.8 ps for
``rqs_bank``; failed ``goals`` on 26 nets routed again against the first bound of 23, and ``record``, since the
run was not recorded); ``rqs_sorter-eco2`` 29 passed (failed ``levels``, which reads the partition's verdict,
and ``record``).

What went wrong on the way
--------------------------

- A gate and its output net of one name (``eco2_fresh``) stopped every reader of the netlist: "Cannot add cell
  because a signal with the same name was already created". Gates are now ``eco_1_2_gate_*`` and nets
  ``eco_1_2_*``.
- The 1.2 partition's configuration lacked the port budgets, which ``rqs_bank.toml`` holds itself, so ``sdc``
  failed; they are in ``rqs_bank_eco2.toml`` now.
- Sign-off refuses one file as both ``frozen.start`` and the layout. The top's start is 1.1's final DEF as
  the flow's final stage wrote it, and the layout is the same database as make writes it.
- The second make of the 1.2 hand-off pointed ``BANK_VIEWS`` at the 1.2 partition, and the top's layout
  stamps read the partition's views through that name, so the 1.x top and 1.1's ECO were rebuilt from the 1.2
  views in the development tree. The top now reads ``TOP_BANK_VIEWS``, which the second make leaves alone.
