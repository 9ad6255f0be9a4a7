lassign $argv top results sdc
set sources [lrange $argv 3 end]
set reports $results/reports
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# cells first, since the first library sets the units, and the srams last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and the rest are kept for repair or have no use here
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# a speed grade may keep further cells out
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_DONT_USE)
}

# registers keep their source names so that the netlist pairs with the rtl by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_reset_inputs rst_n
set tie_tag [dict get {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$tie_tag H] -low [list TIELOx1_ASAP7_75t_$tie_tag L]

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# a speed grade adds its own options
set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
  set options $::env(SYNTH_OPTIONS)
}
synthesize -stages $results/stages {*}$options
report_results
report_cell_usage -flat
write_netlist $results/1_synth.v
