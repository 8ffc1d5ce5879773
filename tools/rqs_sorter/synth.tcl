# Arguments: output folder, SDC, the partition's Liberty, then the RTL files.
lassign $argv out sdc bank_lib
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# RUN SETTINGS
set_thread_count 4
file mkdir $out

# LIBRARIES
# Slow corner only. LVT comes first because the first flavour read gives the registers and the clock cells.
foreach flavour {L R SL} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz]
}

# Macros come last, so that the cells' ps and fF set the units. The partition is a black box timed by its
# own view, and by gatesyn's guesses at its pins while it has none (bank_lib given as "none").
read_liberty $lib_dir/fakeram_256x128.lib
if {$bank_lib ne "none"} {
  read_liberty $bank_lib
}

# DONT USE
# DFFHQx4 has no scan twin. The rest is the platform's list, which the layout flow also applies.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# REGISTERS
# Every RTL register keeps its name and polarity for the scan swap and sign-off's register matching.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top rqs_sorter -blackbox rqs_bank {*}$sources
set_reset_inputs {rst_n presetn}
link_design rqs_sorter
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/rqs_sorter.v
write_register_record $out/registers.tsv
report_cell_usage -flat
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 10 -format end
report_checks -path_count 3
