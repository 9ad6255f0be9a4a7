# the speed grade at 1.25 GHz: settings read after the common ones, for its build folder alone

# power grid: at 1.25 GHz the logic draws about 11% more current, so the straps between the rails and the mesh
# grow. The m5 straps are 0.216 um wide in place of 0.12 (two more m5 tracks a strap, 3.6% of the m5 tracks), and
# the m6 straps of the logic band, wholly above the macros and away from the weight banks' pin channel, take the
# largest width of the m6 width table, 0.544 um in place of 0.288 (four more m6 tracks a strap, 9.5% of the m6 tracks
# in the band). The m8 and m9 straps are the block's supply pins and stay.
set m5_strap_width 0.216
set m6_band_width 0.544
