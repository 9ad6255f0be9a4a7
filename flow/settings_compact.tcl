# release 1.3, the compact derivative: settings read after the common ones, for its build folder alone

# outline: the chip's new slot, 1.5:1 on whole rows and sites with release 1.0's margins (three rows and 21 sites a
# side, an even row count) and a die of at most 80% of release 1.0's 34,537.5 um2. The largest such die is 502 rows
# by 3,765 sites, 203.310 x 135.540 um (27,556.6 um2), with a core of 496 rows by 3,723 sites (201.042 x 133.920 um).
# This rule takes the place of the starting utilization for this level, and the floorplan check holds it
set core_rows 496
set core_sites 3723
set max_die_area 27630.0

# macro rows. The line buffers keep release 1.0's pairs, mirrored so that each pair faces one lane, but the lanes are
# 8.4 um: a lane's 233 m3 and 175 m5 tracks, less about 15 under the m5 straps, carry the 373 signal nets of a pair's
# two pin edges with one vertical track each and about 5% to spare, and the five line buffers then end at
# x = 101.53 um, inside the west half. The fifth line buffer faces east into the west bank column's channel, so the
# two share one channel. The east bank column keeps release 1.0's 15 um channel (its routes closed there), and the
# shared channel takes the rest of the core's width, 19.14 um: the west column's 15 um and 4.14 um, whose 115 m3 and
# 86 m5 tracks carry the fifth line buffer's 186 signal nets
set line_buffer_channel 8.4
set weight_bank_channel 15.0
set shared_channel_lane 4.14
set macro_halo 2.0

# zones that the floorplan check holds each macro to, as x0 y0 x1 y1 in um of the die: the line buffers in the south
# of the west half, the banks in the south of the east half, each as tall as its stack
set macro_zones {
  fakeram_256x128 {1.134 0.81 101.655 84.816}
  fakeram7_64x256 {101.655 0.81 202.176 94.896}
}

# power grid, set before the first layout: the block draws release 1.0's current from 80% of its area. The m5 straps
# are 0.216 um and the logic band's m6 straps 0.544 um, as in release 1.2; the m5 straps stand at half release
# 1.0's pitch above the weight banks, whose 2.5 mW each come up through their m4 supply pins
set m5_strap_width 0.216
set m6_band_width 0.544
set bank_m5_strap_pitch 2.7

# pins: 152 at 1.152 um (18 m7 tracks) with four gaps of 5.12 um span 194.4 um of the 203.3 um north edge
set pin_pitch 1.152
set pin_group_gap 5.12

# repair starts from the database with the spare cells
set repair_start 3_2_spares.odb

# spare cells for a later metal-only fix: 30 clusters of ten on a grid of six columns and five rows over the logic
# band and the channels, in the regular threshold voltage and in masters that repair may use
set spare_columns 6
set spare_rows 5
set spare_cells {
  nand2a NAND2x1_ASAP7_75t_R
  nand2b NAND2x1_ASAP7_75t_R
  nor2a NOR2x1_ASAP7_75t_R
  nor2b NOR2x1_ASAP7_75t_R
  inva INVx2_ASAP7_75t_R
  invb INVx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
# the next-weight registers stand at the banks' read pins; no spare comes within this distance of one
set spare_keepout 3.0
