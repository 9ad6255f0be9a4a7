# release 1.5: release 1.3's settings, then the power levers of the low-power revision
source [file join [file dirname [info script]] settings_compact.tcl]
