source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/2_3_scan_swap.odb

# rows are cut around the macros by the halo, and row pieces too short for a tap are dropped
set tap_master TAPCELL_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(RESULTS_DIR)/2_4_tapcell.odb
