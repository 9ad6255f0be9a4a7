read_db $::env(STAGE_DB)
set out [open $::env(STAGE_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out [$inst getName]
}
close $out
