Release 1.2 speed grade
=======================

Release 1.2 is release 1.1 closed at 1.25 GHz (800 ps at SS, 0.63 V,
100 C) in the outline, pins and pin order of release 1.0. The RTL is
release 1.1's patched copy (``build/koala_sr_bilinear/src``). The layout is
built anew by ``make GRADE=1g25`` (or ``make 1g25-TARGET``) in
``build/koala_sr_1g25``, with its own constraints at 800 ps
(``constraints/koala_sr_1g25.*.sdc``, which source the common port
constraints), synthesis options and settings file
(``flow/settings_1g25.tcl``, read after the common one). This record covers
the trials at 800 ps (run P2), the grid options (runs R11 to R13) and the
layout of commit 6a4ea03 and its sign-off (run R14).

Releases 1.0 and 1.1 unchanged
------------------------------

The hooks that read the speed grade's options (the settings file, the
synthesis options and the cells kept out) were added to the common flow
scripts, so releases 1.0 and 1.1 ran again from synthesis. Both rebuilt to
the final DEFs of R8 (d315c3d0...) and R9 (56d1d75b...), and the views of
release 1.0 came out byte for byte equal to the committed ones. The release
run (record "Releases", run R15) checks the same again.

Trials to placement and the tree (run P2)
-----------------------------------------

Each trial is the whole flow from synthesis, judged at detailed placement
with ideal clocks and after the clock tree with its repair (setup margin
10 ps), at SS on the router's placement parasitics. ``make GRADE=1g25
stage-report`` gives each path group's worst slack and the threshold mix;
the groups are the classifier's registers, the convolution's registers,
SRAM reads (from ``rd_out``), SRAM inputs, paths from inputs (``scan_en``
included, which the flow leaves free), outputs and clock-gate enables.

The first synthesis at 800 ps, with release 1.0's cells (the full adder
allowed, LVT and RVT), placed at -55.9 ps. Every trial synthesized with the
speed grade's longer search for delay. The worst path ran in the convolution's carry-save tree from
level 2 to level 8: eight full adders (FAx1) in a row, each 35 to 72 ps
from input to sum at SS, 792 ps of arrival against 736 ps required. The
classifier kept +9.1 ps, SRAM inputs +71.0 ps, SRAM reads +154.1 ps, inputs
+50.1 ps and outputs +208.0 ps. Each lever of the plan was then tried
(synthesis first, the threshold trials after it); the table lists them in
the plan's order:

==============================  ==========  ==========  ==============  ====================================
Trial                           Placed      After tree  Threshold mix   Worst group after the tree
                                (ps)        (ps)        after the tree
==============================  ==========  ==========  ==============  ====================================
As release 1.0 (LVT and RVT)    -55.9       not run     n/a             convolution at placement
LVT: RVT kept out of synthesis  -15.8       +19.2       100% LVT        classifier (+19.2), convolution
and repair                                                              +29.2, 36,948 cells
LVT, with SLVT open to repair   +7.6        +24.3       30.0% LVT,      classifier (+24.3), convolution
                                                        60.7% RVT,      +25.8
                                                        9.3% SLVT
Full adders kept out of         +42.1       +20.1       21.6% LVT,      clock-gate test enable from
synthesis (LVT and RVT)                                 78.4% RVT       ``scan_en`` (+20.1), convolution
                                                                        +26.8, classifier +33.8
==============================  ==========  ==========  ==============  ====================================

The first two levers close the clock after the tree, but only with every
cell LVT, or with 9.3% SLVT, and only through repair after the tree: their
placements stand at -15.8 and +7.6 ps, where release 1.0 lost 50 ps from
placed timing to the tree. Synthesis
for delay alone, with the full adder kept out so that the carry-save trees
map to gates (``SYNTH_DONT_USE = FAx1*`` among the speed grade's make
variables), placed at +42.1 ps with no SLVT cell and 21.6% LVT after the
tree. It was kept, and no threshold swap, placement constraint, useful skew
or RTL change was needed.
A fourth trial, with the full adder and RVT both kept out of synthesis,
placed at +16.2 ps and was dropped. Synthesis with LVT alone does not run,
because the RTL instantiates the RVT clock gate.

The chosen synthesis has 34,043 cells (28,197 with the full adder), and
its own timing estimate is -120.6 ps, which the layout's repair and
placement do not confirm.

Power grid (runs R11 to R13)
----------------------------

At 1.25 GHz the logic draws about 11% more current than at 1.125 GHz. The
grid of release 1.0 was judged on the first complete layout of the chosen
synthesis (run R11, the whole sign-off), and two wider grids on layouts
rebuilt with them (``signoff run signoff/koala_sr_1g25.toml -D
build=FOLDER --only ir``). The bumps, M8 and M9 stay, since they are the
block's supply pins.

=========================================  ======  ======  ===============================  =========
Grid (run)                                 VDD     VSS     Track cost                       Setup SS
                                                                                            (flow)
=========================================  ======  ======  ===============================  =========
Release 1.0's grid (R11, whole sign-off)   1.69%   2.67%   none                             +21.8 ps
M6 straps of the logic band 0.544 um       1.65%   2.66%   4 more M6 tracks a strap, 9.5%   +35.2 ps
(R12, ir only)                                             of the M6 tracks above the
                                                           macros (y above 96.9 um)
Both, and M5 straps 0.216 um (R13, ir      1.57%   2.51%   and 2 more M5 tracks a strap,    +34.6 ps
only; kept)                                                3.6% of the M5 tracks
=========================================  ======  ======  ===============================  =========

The M6 straps of the logic band are the 20 straps wholly above the macros,
so none crosses the west weight-bank channel, where the M6 tracks were
already short. Each grows away from the other rail's strap of its pair, to
the largest width of the layer's width table. The M5 straps run the whole
height and are 0.216 um wide everywhere.

The worst VSS point was at the bottom of the channel next to the west
weight bank, (142.4, 17.0) um, in R11 and R12 (18.7 and 18.6 mV). The
largest drops lie along the south edge over and beside the weight banks (x
from 120 to 220 um, y under 40 um), which the logic band's straps barely
reach, so widening them alone gained 0.01 points; the wider M5 straps carry
the current down to that edge. With them (R13) the channel fell below the
east weight bank, and the worst VSS point is on ``u_weights.u_wb2.u_ram``
at (209.9, 23.9) um, 17.6 mV. The worst VDD points are clock buffers at the
channel's west side (x = 142.4 um). The speed grade places no SLVT cell, so
none adds leakage at the hot spot.

Layout and sign-off (run R14)
-----------------------------

The layout of commit 6a4ea03 has the final DEF SHA-256 e81b58c3... (the
same from both builds that made it). ``make GRADE=1g25 stage-report`` gives,
at SS on the router's parasitics (placement with ideal clocks, then
propagated clocks):

==============  =========  =========  ============  =========
Path group      Placed     After the  Global route  Final
                (ps)       tree (ps)  (ps)          (ps)
==============  =========  =========  ============  =========
Classifier      +43.4      +33.8      +29.6         +35.1
Convolution     +44.3      +26.8      +27.8         +34.6
SRAM reads      +187.2     +181.7     +197.4        +211.3
SRAM inputs     +75.3      +32.0      +17.5         +28.6
From inputs     +75.3      +20.1      +17.5         +28.6
To outputs      +163.7     +127.3     +168.2        +173.9
Gate enables    +410.0     +264.0     +278.5        +280.0
LVT, RVT, SLVT  25.7%,     21.6%,     21.0%,        20.8%,
                74.3%, 0%  78.4%, 0%  79.0%, 0%     79.2%, 0%
==============  =========  =========  ============  =========

The paths from inputs include ``scan_en``, which the flow leaves free: after
the tree their worst end is a clock gate's test enable, and at global route
and on the final layout it is the reset into an SRAM's chip enable. The
first global route ended its extra passes with 1 track of overflow on
one gcell edge. After its repair, the incremental route of 3 nets met an
overflow of 128 and rerouted them with their neighbours; the log reports no
edge over its adjusted capacity after that and writes no congestion report,
and detailed routing ended with 0 violations. ``signoff run signoff/koala_sr_1g25.toml -j
8`` gave ``SIGNOFF PASS`` with 30 checks; it ran once before the views and
the recorded figures were committed (all passed but ``record``) and once
with ``--record`` (15 min 23 s), which wrote the speed grade's rows of
``runs/signoff.csv``::

  figures: ... synth_cells=34034 die_area_um2=34538 core_area_um2=33828 cell_area_um2=6357
    wire_length_um=3.5792e+05 power_mw=48.69 period_ns=0.8 setup_slack_ns=0.041802 hold_slack_ns=0.010501 ...
  SIGNOFF PASS koala_sr_1g25: 30 passed; not applicable: antenna, levels, faults, record

=========================================  ==========================================================
Sign-off figure (R14)                      Value
=========================================  ==========================================================
Setup, func, SS / TT / FF                  +41.8 ps / +203.2 ps / +259.7 ps; the worst path runs
                                           from a convolution operand register into the level-2
                                           carry-save register
Hold, func, SS / TT / FF                   +29.1 ps / +17.6 ps / +10.5 ps
Outputs, setup and hold at SS              +206.6 ps, +130.3 ps
Port registers from the mean arrival       7.9 ps at SS (201 registers), 5.4 ps at FF
Clock skew, clock slew at TT               41.0 ps, 36.1 ps (at most 60)
Slew and capacitance                       0 pins over at every corner
Static drop, VDD and VSS                   1.571% at (142.4, 59.4) um; 2.508% (17.6 mV) at the
                                           east weight bank u_wb2, (209.9, 23.9) um
Die area                                   34,537.5 um2, outline, pins and pin order of release 1.0
                                           (``frozen``: 0 changes)
Cells                                      34,021 logic cells, 40,639 placed, utilization 58.3%
Wire length                                357,924 um
DRC and LVS                                0 markers beyond the 12 rules that stock blocks break,
                                           in the 74 windows of the draw; LVS pass
Power at TT, test=workload                 48.69 mW, of which SRAMs 25.09 mW and leakage 1.18 mW
Mutants                                    29 of 30 and 18 of 20 (survivors 27, 91, 94)
=========================================  ==========================================================

Run R13 judged the same layout (the same DEF SHA-256) and gave the same
drop at the same points.

The sign-off's DRC deck runs on 74 of the die's 368 windows a draw. Besides
the whole sign-off's draw (seed 1), ``signoff run
signoff/koala_sr_1g25.toml -j 4 --only drc --seed N`` ran for N = 2, 3 and
4 on the same layout (13, 13 and 12 minutes): each passed, with no marker
outside the rules that stock blocks break. Which windows no draw took was
not recorded; if the draws are independent and uniform, about 150 of the
368 windows were left out by all four.

Own figures (run R14, ``make own-1g25``)
----------------------------------------

``make own-1g25`` measured the layout of R14 at 800 ps, with its
constraints (``constraints/koala_sr_1g25.func.sdc``) and ``+period_ns=0.8``
on every functional RTL and netlist run, against R14's sign-off folder. It
passed in 11 min 17 s on 4 threads, from an empty measurement folder.

==========================================  ======================================  ===========
Figure                                      Value                                   Limit
==========================================  ======================================  ===========
SLVT cells                                  0 of 40,639 (0.0%)                      28%
Flops behind clock gates                    6,568 of 6,714 (97.8%)                  90%
Full load, standard cells at TT             23.900 mW (leakage 0.1%)
Idle, 20,000 cycles (16,000 ns)             1.223 mW, 5.1% of full (leakage 1.8%)   15%
hd1080, 64 x 64 at one pixel per nine       6.668 mW, 27.9% (leakage 0.3%)          40%
cycles
Full load with BILINEAR set                 23.798 mW, 99.6%                        none
Port registers from the mean arrival        -9.5 to +4.8 ps at SS, 201 registers    30 ps
Clock skew at SS, TT, FF                    43.4, 36.6, 32.9 ps
SRAM input hold at FF                       34.9 ps, 0 of 1,482 pins under 20 ps    20 ps
SRAM input setup at SS                      +165.6 ps
Scan shift                                  12 chains of 559 or 560, 6,714 flops,
                                            0 faults
Four-state run                              258 cycles, 16 beats, 0 faults
Gate check                                  53 of 53 fail on their bad input
Operand isolation                           no change without a pixel
Floorplan and scan check                    pass, utilization 58.3%
==========================================  ======================================  ===========

The power report states the period and the window: ``period 0.800 ns on
the bench, clk 800.0 ps in constraints/koala_sr_1g25.func.sdc`` and ``idle
window 1090.400 to 17090.400 ns: 16000.000 ns, 20000.0 periods of 0.800
ns; idle activity 16000.000 ns``. The check was seen to fail on a run at
the wrong period (record "Idle window check of the speed grade"). The
full-load figure is 1.3% above the sign-off's own standard-cell figure on
the same layout (23.602 mW). The clock skew here spans every flop, gated
ones included; the port registers are the ones that the 30 ps window
binds. The sign-off's mutant draw on the patched copy gave the survivors of
release 1.0's and 1.1's first draw (27, 91 and 94, record "Mutant
survivors").

``make own-1g25-selftest`` ran the own checks on their planted faults on
this build: all 24 failed as they should (1 min 34 s).

The four-state bench clocks its own 10 ns and the scan bench shifts at
10 ns, as in every release, so neither takes the speed grade's period.
Only the idle runs are tied to the RTL's window; the netlist workload and
hd1080 runs have no period check of their own, and were given 0.8 ns by
the same variable.

Views
-----

``make 1g25-views`` wrote the speed grade's views, and ``make GRADE=1g25
release-views`` committed the LEF, the two timing models, the pin list and
the chain file under the name ``koala_sr_1g25``. The LEF and the pin list
equal release 1.0's byte for byte, and the sign-off's ``rebuilt`` checks
the LEF against release 1.0's committed one. ``make GRADE=1g25
handoff-check`` found the 1,800 port slacks of the handed-off constraints
(both modes at SS, TT and FF) equal to the sign-off's within 0.00 ps, and
``make GRADE=1g25 liberty-check`` found the 36 model figures within 2 ps
and 1% of the block's timing (``doc/liberty_check_1g25.csv``).
