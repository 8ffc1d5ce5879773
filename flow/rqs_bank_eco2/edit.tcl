# RELEASE 1.2 NETLIST EDIT
# Written by hand on nets of rqs_bank's final netlist. Each gate is {name master {pin net ...}}; a net that is
# not in the netlist is created. Each move is {instance pin net}: the pin leaves its net for the one named.
# Nets of the final netlist used here:
#   _07765_           way 0 of the scanned set eligible
#   _07638_           way 1 not eligible
#   _07701_ _07060_   way 2 and way 3 not eligible
#   _07639_ _07786_   way 0 or 1 eligible, way 2 or 3 eligible
#   _07788_           an eligible way, with room in the node queue
#   _07774_ _07785_   one of them high when the compare stage writes no bucket that the scan wants
#   _16819_           compare_fresh_q's next state before the change
#   net2835           scan set counter out of reset
# _22912_ to _22914_ are the scan set counter's gates that read the mark (net3353, net3354). The scan's mark
# path runs through _07774_, so the new gates read it through one buffer.

# SET HELD WHILE ANOTHER WAY IS ELIGIBLE, OR AFTER A CONFLICT
# eco_1_2_move is low when the scan stays on its set.
set eco_gates {
  {eco_1_2_gate_way0_n     INVx1_ASAP7_75t_R    {A _07765_ Y eco_1_2_way0_n}}
  {eco_1_2_gate_low_pair   NOR2x1_ASAP7_75t_R   {A eco_1_2_way0_n B _07638_ Y eco_1_2_low_pair}}
  {eco_1_2_gate_high_pair  NOR2x1_ASAP7_75t_R   {A _07701_ B _07060_ Y eco_1_2_high_pair}}
  {eco_1_2_gate_more       AO211x2_ASAP7_75t_R  {A1 _07639_ A2 _07786_ B eco_1_2_low_pair C eco_1_2_high_pair Y eco_1_2_more}}
  {eco_1_2_gate_stay_n     NAND2x1_ASAP7_75t_R  {A _07788_ B eco_1_2_more Y eco_1_2_stay_n}}
  {eco_1_2_gate_no_conflict BUFx2_ASAP7_75t_R   {A _07774_ Y eco_1_2_no_conflict}}
  {eco_1_2_gate_move       OA21x2_ASAP7_75t_R   {A1 eco_1_2_no_conflict A2 _07785_ B eco_1_2_stay_n Y eco_1_2_move}}
  {eco_1_2_gate_hold       INVx1_ASAP7_75t_R    {A eco_1_2_move Y eco_1_2_hold}}
  {eco_1_2_gate_keep       AND2x2_ASAP7_75t_R   {A net2835 B eco_1_2_hold Y eco_1_2_keep}}
}
set eco_moves {
  {_22912_ B2 eco_1_2_keep}
  {_22912_ A3 eco_1_2_move}
  {_22913_ A2 eco_1_2_move}
  {_22914_ C eco_1_2_move}
}

# REQUEST AFTER A CONFLICT COMPARED AGAIN
lappend eco_gates {eco_1_2_gate_fresh OA21x2_ASAP7_75t_R {A1 eco_1_2_no_conflict A2 _07785_ B _16819_ Y eco_1_2_fresh}}
lappend eco_moves {u_compare.compare_fresh_q$_SDFF_PP0_ D eco_1_2_fresh}
