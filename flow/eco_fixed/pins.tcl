# boxes of every pin that the map names, and of every pin on a net that it changes, from release 1.3's final database
source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. load.tcl]
read_db $::env(ECO_START)

set block [ord::get_db_block]
set map [open $::env(ECO_MAP)]
set nets {}
set cells {}
foreach line [split [read $map] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "cell\t*" $line]} continue
  lassign [split $line "\t"] cell master pin old new
  dict set cells $cell 1
  foreach name [list $old $new] {
    if {$name ne "-"} {
      dict set nets $name 1
    }
  }
}
close $map

set out [open $::env(ECO_PINS) w]
proc emit {out iterm} {
  set box [$iterm getBBox]
  puts $out [join [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$iterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
foreach cell [dict keys $cells] {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "map names $cell, which release 1.3 does not have"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      emit $out $iterm
    }
  }
}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    emit $out $iterm
  }
}
close $out
