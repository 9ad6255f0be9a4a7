Release 1.3 compact derivative
==============================

Release 1.3 is release 1.1 (the bilinear-only mode included) at 1.125 GHz
(889 ps at SS) laid out anew in a smaller slot: a die of at most 80% of
release 1.0's 34,537.5 um2, with spare cells for a later metal-only fix.
The RTL is release 1.1's patched copy (``build/koala_sr_bilinear/src``) and
the constraints are release 1.0's (``constraints/koala_sr_compact.*.sdc``
hold them under the derivative's name for the hand-off views). ``make
GRADE=compact`` (or ``make compact-TARGET``) builds it in
``build/koala_sr_compact``, with its own settings (``flow/settings_compact.tcl``,
read after the common ones) and, when it was built, its own stage scripts
in ``flow/compact``, which took the place of the common ones by name:
macros, grid, spares, repair, detailed placement and the final stage. No
file or variable that a stage of releases 1.0 to 1.2 reads or sums was
changed, so their stage sums were as before. Release 1.5 folded these
scripts back into the common ones as settings of ``settings_compact.tcl``
and moved the spare stage to ``flow/spares.tcl``; the rebuilt final DEF of
this release is unchanged (run record of release 1.5, section "Folds").

This record covers the outline, the floorplan's derivation, the synthesis
trials (run P3), the grid and bump trials (run P4) and the layout of commit
1b371ca with its sign-off (run R16).

Outline
-------

The slot's rule takes the place of the 54% starting utilization for this
level: 1.5:1 on whole rows and sites, release 1.0's margins (three rows and
21 sites a side, an even row count), die area at most 27,630 um2. ``make
compact-outline`` (``flow/outline.tcl``, which takes the largest such die
when the settings give a largest die area) on the netlist as it enters
placement:

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Standard cells, taps included          31,546
Standard-cell area                     5,017.9 um2
Macro area (5 line buffers, 4 banks)   13,246.8 um2
Core                                   201.042 x 133.920 um, 496 rows
                                       of 3,723 sites, 26,923.5 um2
Die                                    203.310 x 135.540 um,
                                       27,556.6 um2
Starting utilization                   67.84%
Utilization after repair (flow log)    69% at placement, 70% at global
                                       route
=====================================  ==============================

The next die on the rule (498 core rows, 504 rows by 3,780 sites) would
take 27,776.6 um2, over the slot. The
floorplan check holds this level to its own rows, sites, margins, aspect
and die area instead of release 1.0's 60% utilization cap, and prints the
utilization; the final utilization from the own script is in section
"Own figures".

Floorplan
---------

The macros keep release 1.0's rules: no turn by 90 degrees (their pins are
on M4 at one vertical edge), every macro on the core's south edge or on
another macro, origins on the M4 pitch, 2 um halos. Release 1.0's south
row (five line buffers with three 10 um channels, 113.6 um, and two bank
columns with 15 um channels, 96.5 um) is 210.1 um against a core of
201.0 um, so the channels were sized anew from the pin tracks that each one
carries. A pin edge's nets leave on M4 and turn north on M3 (0.036 um
pitch) and M5 (0.048 um pitch):

- A line-buffer lane serves a mirrored pair (373 signal nets). At 8.4 um it
  has 233 M3 and 175 M5 tracks, less about 15 under the M5 straps: one
  vertical track for each net with about 5% to spare. A soft placement
  blockage keeps each lane for routes, as in release 1.0.
- The fifth line buffer is mirrored to face east, into the channel of the
  west bank column, so the two share one channel: the bank column's 15 um
  and 4.14 um (115 M3 and 86 M5 tracks) for the line buffer's 186 signal
  nets, 19.14 um in all. A soft blockage covers the line buffer's 4.14 um.
- The east bank column keeps release 1.0's 15 um channel, whose routes
  closed there. The next-weight registers stand in both bank channels at
  the banks' ``rd_out`` pins, and the window, classifier and filter array
  fill the band above and the shared channel, against the banks' read pins
  and the fifth line buffer's pins (picture below).

===========================  =======  ==================  ==================
Macro or channel             Orient   x (um)              y (um)
===========================  =======  ==================  ==================
``u_lb0`` (pins east)        MY       1.134 to 17.854     0.816 to 84.816
lane (lb0, lb1)              n/a      17.854 to 26.254    soft blockage
``u_lb1`` (pins west)        R0       26.254 to 42.974    0.816 to 84.816
``u_lb2`` (pins east)        MY       42.974 to 59.694    0.816 to 84.816
lane (lb2, lb3)              n/a      59.694 to 68.094    soft blockage
``u_lb3`` (pins west)        R0       68.094 to 84.814    0.816 to 84.816
``u_lb4`` (pins east)        MY       84.814 to 101.534   0.816 to 84.816
shared channel (lb4, wb0/1)  n/a      101.534 to 120.676  4.14 um blocked
``u_wb0``, ``u_wb1``         R0       120.676 to 153.926  0.816 to 47.616,
                                                          48.096 to 94.896
bank channel (wb2/3)         n/a      153.926 to 168.926  free
``u_wb2``, ``u_wb3``         R0       168.926 to 202.176  as wb0, wb1
===========================  =======  ==================  ==================

The five line buffers end at x = 101.534 um, inside the west half
(101.655 um); the banks lie in the east half. The macro row is
83.6 + 16.8 + 19.142 + 66.5 + 15.0 = 201.042 um, the core's width. The
logic band above the macros is 47.9 um over the line buffers and 37.8 um
over the banks (from the halos to the core's top), against 64 um in release
1.0. The settings give each macro master a zone (``macro_zones``), which
the floorplan check holds: line buffers in the south of the west half up
to 84.816 um, banks in the south of the east half up to 94.896 um.

Pins: the 152 signal pins keep release 1.0's order on the north edge, on
M7, at a pitch of 1.152 um (18 M7 tracks) with four 5.12 um gaps between
the switch's groups: a span of 151 x 1.152 + 4 x 5.12 = 194.43 um, centred
on the 203.31 um edge, from x = 4.432 to 198.864 um. Release 1.0's 1.28 um
pitch would span 213.8 um, more than the edge.

.. image:: compact_place.png

The placement of the layout of run R16 (cells grey, macros green). The
shared channel and the band are full; the east bank channel holds the
next-weight registers of ``u_wb2`` and ``u_wb3`` at their ``rd_out`` pins.

Spare cells
-----------

``flow/spares.tcl`` (``flow/compact/spares.tcl`` when it was built) is a stage of the derivative's own between scan
stitching and repair. It places 30 clusters, each of two NAND2x1, two
NOR2x1, two INVx2, one AOI22x1, one OAI22x1, one BUFx2 and one SDFHx1 scan
flop, all in RVT, with one TIELOx1 that ties every input of the cluster
low: 300 spare cells and 30 ties, about 1.1% of the 27,909 logic cells
that the sign-off counts. Gates and ties are dont_touch, so that repair
neither sizes nor removes them; the flops are left free (a dont_touch flop
stops the tree builder), and their clock, scan enable, scan input and data
are tied, so that none is in a chain or in the clock tree. Outputs are
left unconnected.

The cluster points are chosen from a 1 um grid of the core by farthest
point sampling: each next point is the free point farthest from every point
chosen so far. A point is free outside the macros with their halo and 2 um
more, outside the line buffers' lane blockages (and their mouths up to the
macros' keep-out), and more than 3 um from any next-weight register. The
nearest two clusters stand 17.0 um apart; 4 clusters are in the shared and
bank channels and 26 in the band. The derivative's own constraint check
(``flow/compact/checks.tcl`` when it was built, now the common check with
spare cells set) sets the 30 unclocked spare flops aside by
name and fails on any other unclocked register.

The spare map, ``views/koala_sr_compact.spares.tsv`` (written by
``scripts/spare_map.py`` from the final DEF), lists each spare cell with its
master, place and the three units with the most cells within 10 um. The
floorplan and scan check and the scan-shift script set the spare flops
aside by name, print their count, and fail unless each has CLK, SE and SI
tied and no load (runs below).

Synthesis trials (run P3)
-------------------------

Both synthesis options that the plan names were placed with the
derivative's floorplan and judged at placement and at global route
(``make compact-stage-report`` for the chosen one; the trial's own logs for
the other):

==============================  ===========  ===========  ===========  =============  =============================
Synthesis                       Synthesized  Placed (ps)  Utilization  Global route   Worst path at placement
                                cells                     at place     (ps, SS / FF
                                                                       hold)
==============================  ===========  ===========  ===========  =============  =============================
Release 1.0's (full adder,      27,931       +15.4        69%          +27.5 / +8.8   classifier ``cross_xy_q``
LVT and RVT)                                                                          (square and sum of lanes)
Release 1.2's (full adder kept  33,523       +40.0        72%          +27.7 / +11.1  classifier ``sum_xx_q``
out, longer search for delay)
==============================  ===========  ===========  ===========  =============  =============================

Release 1.2's synthesis gains 24.6 ps at placement, but the worst path of
release 1.0's is in the classifier, not in a chain of full adders, and both
end within 0.2 ps of each other after global-route repair. Release 1.2's
netlist has 5,592 more cells and 753 um2 more area (72% against 69% at
placement), in a band whose cells already fill about half its free area.
Release 1.0's synthesis was kept: it is release 1.1's netlist, and the
derivative met timing with it (+30.8 ps at sign-off, run R16).

Power grid and bumps (run P4)
-----------------------------

The grid was set before the first layout in the derivative's settings:
release 1.2's M5 straps of 0.216 um and M6 straps of 0.544 um above the
macros (release 1.0's 0.12 and 0.288 um), for two more M5 and four more M6
tracks a strap. The weight banks, whose 2.5 mW each come up through their
M4 supply pins, have a macro grid of their own; its M5 straps take the
place of the core's above the banks. The bumps follow release 1.0's rule
(``scripts/bump_sources.py`` writes the source lists from the final DEF):
each rail's bumps on a 50 um lattice, 25 um off the other rail's in both
directions, the two lattices mirrored through the die's centre, each bump
on the nearest M9 strap of its rail (within 4 um), one source point a
bump. On this die the mirror leaves four offsets, named by where the VDD
lattice starts: low or high in x (14.155 or 39.155 um) and in y (5.27 or
30.27 um); each rail then has 12 bumps.

The first complete layout (grid G1: the banks' M5 straps at the core's
5.4 um pitch) was signed off in full with the bumps low in x and y: every
check passed but ``record`` (no row yet), setup +42.5 ps, hold +5.6 ps at
FF. The drop was then judged with ``--only ir`` for every offset, on both
rails, and on grid G2 (the banks' M5 straps at 2.7 um) for the three best:

===========================  ========  ========  ====================================  ========================
Grid, bump offset (x, y)     VDD       VSS       Worst points (um)                     Track cost above banks
===========================  ========  ========  ====================================  ========================
G1, low, low (whole          1.88%     1.59%     VDD (156.2, 76.1) bank channel;       9.3% of M5
sign-off)                                        VSS (157.4, 24.6)
G1, low, high                1.77%     1.72%     both (156.2, 76.1) bank channel       9.3% of M5
G1, high, low                1.70%     1.77%     VDD (156.2, 76.1); VSS ``u_wb2``      9.3% of M5
                                                 (185.6, 23.9)
G1, high, high               1.78%     2.01%     both (156.2, 76.1) bank channel       9.3% of M5
G2, low, low                 1.62%     1.33%     both (156.5, 34.4) bank channel       18.7% of M5
G2, low, high                1.59%     1.40%     VDD (156.2, 92.3); VSS (156.9,        18.7% of M5
                                                 123.9)
G2, high, low                1.34%     1.69%     VDD (156.8, 34.6); VSS ``u_wb2``      18.7% of M5
                                                 (185.6, 23.9)
===========================  ========  ========  ====================================  ========================

Every option is under the working budget of 2.8% and far under the plan's
estimate of 2.9 to 3.1%. The hot spots are in the east bank channel, where
the next-weight registers of four banks and their clock gates stand, and at
``u_wb2``, whose 2.5 mW come in at the die's south-east corner. Halving the
banks' M5 pitch took 0.26% off both rails for 9.4% more of the M5 tracks
above the banks (where only M5 to M7 route), and it was kept. Of the
offsets, low in x and high in y gives the lowest worst rail on G2 (1.59%),
with the two rails within 0.2%; it was kept. The track cost is the share
of M5 tracks under the straps: a pair of 0.216 um straps with 0.072 um
between them takes 0.504 um of every 5.4 um (or 2.7 um) of width.

Timing by stage
---------------

``make compact-stage-report`` on the layout of run R16, at SS, with
placement parasitics up to the tree, global-route parasitics at global
route and the router's extraction on the final layout (ps):

==============  =========  =========  ============  =========
Path group      Placed     After the  Global route  Final
                           tree
==============  =========  =========  ============  =========
Classifier      +14.1      +30.6      +20.0         +24.7
Convolution     +19.6      +37.0      +26.0         +48.8
SRAM reads      +225.9     +208.0     +230.4        +269.4
SRAM inputs     +143.3     +26.4      +49.0         +52.7
From inputs     +96.6      +26.4      +26.9         +38.1
Outputs         +194.8     +157.4     +136.8        +147.1
Gate enables    +517.0     +307.4     +318.0        +318.5
Threshold mix   30.0% LVT  30.3% LVT  29.8% LVT     29.2% LVT
==============  =========  =========  ============  =========

No SLVT cell is used. Global route ended with 2 gcell edges over the
adjusted capacity by one track each, both with free tracks (the congestion
report places them at the upper bank pins' mouths, (118.6, 77.0) and
(153.3, 77.5) um, on either side of the west bank column), so detailed
routing was started; it ended with 0 violations. On the router's
extraction of the routed database no path failed (setup +24.7 ps at SS,
hold +8.9 ps at FF). The scripted ECO stage on the routed database
(``flow/eco.tcl``) then padded the endpoints that met hold by less than
its 5 ps margin plus the router's own allowance for coupling (779 hold
buffers, 98 cells resized), routed the changed nets again (0 violations)
and left +24.7 ps of setup and +10.5 ps of hold at FF.

Layout and sign-off (run R16)
-----------------------------

The layout of commit 1b371ca has the final DEF SHA-256 5feddbe2...
(``5feddbe23670aa6d60cb1d597d1e7e6e3d52d9a3e366051dd1f1a28b9d37b99a``).
``signoff run signoff/koala_sr_compact.toml --record`` gave ``SIGNOFF
PASS`` with 30 checks in 10 min 20 s (antenna, levels and faults not
applicable; record wrote its 15 figures to ``runs/signoff.csv``).

=============================================  ===============================================
Figure (run R16)                               Value
=============================================  ===============================================
Setup at SS (func)                             +30.8 ps, ``sum_yy_q[21]`` of the classifier
Hold at SS, TT, FF                             +29.7, +16.8, +10.4 ps
Outputs (setup, hold at FF)                    +176.8 ps at SS, +49.6 ps at FF
Port registers from the mean arrival           7.3 ps at SS, 5.8 at TT, 6.2 at FF (limit 44.45)
Clock slew                                     34.8 ps at TT (limit 60)
Slew, capacitance                              0 pins over; worst slew 308.8 ps at SS (limit 320)
Drop                                           1.64% on VDD at (156.2, 95.0) um, 1.42% on
                                               VSS at (156.9, 123.9) um (limit 3%)
Die area                                       27,557 um2 (limit 27,630)
Frozen                                         ports 0 changes, pin order 0 changes
DRC                                            0 markers beyond the stock rules, in 59 of the
                                               die's 294 windows (coverage: "DRC coverage")
LVS                                            passes (metal and vias traced to pins)
Routing                                        0 violations, 0 opens, 0 shorts
Power (sign-off, workload, TT)                 42.03 mW, SRAMs included
Cells (sign-off's count)                       27,909, buffers and ties aside
Wire length                                    352,640 um
=============================================  ===============================================

The worst slew (308.8 ps at SS against 320 ps) is on a hold buffer's
output, the one electrical figure within 5% of its limit.

Own figures (run R16)
---------------------

``make own-compact`` on run R16's layout at 0.889 ns, with the patched
sources, the derivative's chains and its whole sign-off; every measurement
is remade when the content of its inputs changes (run record "Own
measurement stamps"):

=============================================  ===============================================
Figure                                         Value
=============================================  ===============================================
SLVT share (final netlist)                     0 of 35,739 cells (0%; limit 28%)
Flops behind clock gates                       6,568 of 6,714 (97.8%) with the spare flops set
                                               aside; 97.4% with the 30 spare flops counted
                                               as ungated (limit 90%)
Full load, standard cells (TT)                 19.606 mW (sign-off's 19.330 mW, +1.4%)
Idle for 20,000 cycles (17,780 ns, window      1.091 mW, 5.6% of full load (limit 15%)
checked: 20,000.0 periods of 0.889 ns)
1080p60 (64 x 64, one pixel per nine cycles)   5.567 mW, 28.4% of full load (limit 40%)
Full load with BILINEAR set                    19.516 mW, 99.5% (no target)
Leakage (spare cells included)                 0.017 mW at full load (0.1%), 0.024 mW idle
SRAM input hold at FF                          33.2 ps worst of 1,482 pins, 0 below the own
                                               20 ps margin
SRAM input setup at SS                         198.4 ps worst
Scan shift, netlist                            12 chains, 6,714 flops, 13 passes, 0 faults;
                                               30 spare flops set aside by name
Four-state run (RTL)                           3 reset edges, 258 cycles, 0 faults
Gate check                                     53 of 53 bad inputs fail on their assertion
Operand isolation                              no operand or carry-save tree net changes in a
                                               cycle without a pixel
Clock tree (flow extraction)                   31.2 ps skew at SS, port registers -7.7 to +3.6
                                               ps from the mean; no spare flop clocked
Floorplan and scan check, final DEF            pass: die 27,556.6 um2, 496 rows by 3,723
                                               sites, 30 spare flops, 270 spare gates, 30 ties
Utilization, final (own script)                70.6%: 39,363 cells with taps, fill left out
                                               (5,757 um2; 5,652 um2 without the taps),
                                               macros 13,247 um2, core 26,924 um2
=============================================  ===============================================

The clock script's set-aside of spare flops was seen to fail on a copy of
the final DEF with ``spare_00_flop``'s clock pin moved onto a leaf net of
the tree ("spare flop spare_00_flop has a clock arrival of 161.8 ps").

The floorplan and scan check's self-test on the derivative's placement
(``make GRADE=compact check-selftest``) gave 20 of 20 cases as expected,
among them: a line buffer moved out of its zone ("u_linebuf.u_lb4.u_ram at
114.814 0.816 131.534 84.816 outside its zone 1.134 0.81 101.655 84.816
um"), a die over the limit ("die area 28669.7 um2 over 27630.0"), an
ordinary flop outside every chain ("1 scan flops in no chain"), a spare
flop with its clock on a clock net ("spare flop spare_selftest_flop has CLK
not tied") and one whose QN drives a gate ("... drives 1 loads from QN"),
in the check and in the scan-shift script; a good spare cluster passes
both.
