lassign $argv top out sdc resets macros boxes threads   ;# then the RTL files
set sources [lrange $argv 7 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# RUN SETTINGS
set_thread_count $threads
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

# The Liberty of the macros and partitions is in ns and pF, so it is read last to keep the cells' ps and fF.
# A partition is a black box timed by its own view.
foreach macro $macros {
  read_liberty $macro
}

# DONT USE
# DFFHQx4 has no scan twin. The rest is the platform's list, which the layout flow also applies.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# REGISTERS
# Every RTL register keeps its name and polarity, so that sign-off's register matching and the scan swap
# (DFFHQN to SDFH, both QN) see the source's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}[concat {*}[lmap box $boxes { list -blackbox $box }]] {*}$sources
set_reset_inputs $resets
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_cell_usage -flat
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 10 -format end
report_checks -path_count 3
