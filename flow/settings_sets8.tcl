# release 1.6: release 1.5's settings, then the two weight banks of the eight-set derivative
source [file join [file dirname [info script]] settings_compact_lp.tcl]

# macros: one 33.25 x 84 um fakeram7_256x256 takes the place of each of release 1.3's two bank columns, with that
# column's pin channel, so the line buffers, the shared channel and the east channel stay where they were. The banks
# end 10.1 um lower than release 1.3's stacks of two, which the logic band above the east half gains
set weight_bank_master fakeram7_256x256
set weight_bank_count 2
set weight_bank_stack 1
set macro_zones {
  fakeram_256x128 {1.134 0.81 101.655 84.816}
  fakeram7_256x256 {101.655 0.81 202.176 84.816}
}

# power grid: each bank draws 5.0 mW, twice a 64x256 bank's, over 1.8 times its height, so its current per um of
# height is 11% higher. The m5 straps over the banks stand at 2.4 um instead of 2.7 um, so each strap carries what
# it carried in release 1.3
set bank_m5_strap_pitch 2.4
