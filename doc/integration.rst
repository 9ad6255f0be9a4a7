KOALA-SR integration notes
==========================

KOALA-SR is handed to chip integration as one hard block, ``koala_sr``,
routed flat on ASAP7 with its nine SRAMs inside. It has one clock, one
synchronous reset, 152 signal pins on its north edge and its supplies on
the M8 and M9 mesh. This document lists the views and the rules that the
parent level must keep. The ports and their behaviour are specified in the
KOALA-SR interface document, and the design in the KOALA-SR specification.

Views
-----

``make views`` writes the views into ``build/koala_sr/views`` from the final
layout, and builds the layout first if it is not current. The final DEF is
extracted once more by the open extractor that the sign-off runs, with the
same rules, and that SPEF is handed off. The abstract and the timing models
come from sessions of the router on the final database and that SPEF, and
the constraints from sessions of the open timer, one corner a session. The
other files are copies of the final stage's outputs.

==================================  =================================================================
File                                Content and origin
==================================  =================================================================
``koala_sr.gds``                    Layout with the standard cells merged in, and the SRAMs as empty
                                    cells that the parent fills with the macros' own layouts. Merged
                                    from the final DEF with no dates in the file
``koala_sr.lef``                    Abstract with the outline, the signal pins on M7, ``VDD`` and
                                    ``VSS`` on M8 and M9, and every layer in use blocked over the
                                    whole block. Written in the SS session
``koala_sr_ss.lib``                 Timing model at SS (0.63 V, 100 C), written in the SS session
``koala_sr_ff.lib``                 Timing model at FF (0.77 V, 0 C), written in the FF session
``koala_sr.v``                      Final netlist, scan-inserted, with the SRAMs as instances
``koala_sr.spef``                   Parasitics of the final layout, from the sign-off's extractor
``koala_sr.scan_chains.tsv``        Scan chain file, written when the chains are stitched
``koala_sr.pins.tsv``               Signal pins from west to east with layer and position in um,
                                    written in the SS session
``koala_sr.func.ss.sdc`` and so on  Constraints of each mode (``func``, ``shift``) at each corner
                                    (``ss``, ``tt``, ``ff``), with the port delays as numbers and
                                    nothing sourced, written in that corner's session of the open
                                    timer
==================================  =================================================================

The LEF, the two timing models, the pin list and the chain file of the
release are committed in ``views/``. ``make release-views`` copies them there
from a build, and every whole sign-off compares the committed files with the
ones that ``make views`` has just written (the ``[[rebuilt]]`` entries of
the sign-off configuration, which allow 1% or 0.5 ps on Liberty figures and
no difference elsewhere). ``make signoff`` builds the views before the
sign-off runs, so a new layout fails that check until its views are
committed. The writers' own first line, which names the tool and its
release, is taken out, and no file holds a date or a path, so the same
layout gives the same files.

The netlist, the SPEF and the GDS stay build products. ``make release-sums``
writes their sizes and SHA-256 sums, with the commit that they were built
at, into ``doc/release_sums.csv``. The table below is that file, written
in the build of the release run of release 1.0 (run R8, commit ea0a505).
The same layout built in another folder gave the same sums.

.. csv-table:: Netlist, parasitics and layout (``make release-sums``)
   :file: release_sums.csv
   :header-rows: 1

Constraints
-----------

The project's constraints count every port delay from the clock arrival at
the register nearest the block's mean arrival, which the sign-off's port-budget
script finds at run time. The handed-off files hold that arrival as a
number, so a parent's timer reads them alone. In each corner's session the
open timer reads the final DEF, the handed-off SPEF and the ``func``
constraints with the ports' driving cells, the script chooses the register
as in the sign-off, and that register's late and early arrival of the
rising clock edge, with the 5% derates, are read. Every input delay holds
the arrival added and every output delay holds it subtracted, the late
arrival in the ``-max`` delays and the early one in the ``-min`` delays.
All other lines are the project's own. Each file opens with a comment that
names its mode, corner, register and arrivals. ``make handoff-check``
writes the table below from the files.

.. csv-table:: Arrivals folded into the handed-off constraints (``make handoff-check``)
   :file: handoff_arrivals.csv
   :header-rows: 1

A file is only valid for the layout that it was written from and at its
own corner. Timed on the final layout, with the sign-off's extraction or
with the delivered SPEF, the handed-off files give the sign-off's port
slacks within 0.005 ps in both modes at all three corners, and the
sign-off chose the same registers (run record "Handed-off constraints").

Timing models
-------------

The models are written with ``scan_en`` free, as the layout flow times the
block, so every port has its arcs. The ports' driving cell is left out of
the constraints that the models are written from, because it would be
counted into every arc. Each model has the 152 pins, setup and hold arcs to
``clk`` on the 57 inputs, clock-to-output arcs on the 94 outputs, and the
clock's insertion on ``clk``. Each is written in a session with its own
corner alone, because a session with both corners gives the fast model the
slow clock-to-output.

The setup and hold arcs hold the block's 5% derates and exclude the clock
uncertainty. The delay arcs (clock-to-output, and the insertion as
``min_clock_tree_path`` and ``max_clock_tree_path``) hold no derates. The
parent applies its own cell derates to them, as to any cell, and with 5%
they give back the block's derated timing. The insertion is the least early
and the most late arrival of the rising edge at a flop of the block.
The timing groups with an ``sdf_cond`` hold the early clock-to-output.

``make liberty-check`` compares arcs of both models with the block's own
timing at the same corner. The block is timed in the models' conditions
(no driving cell, the clock and every input switching in 0 ps, 5 fF on each
output, every port delay 0) once on the sign-off's layout, extraction and
libraries, and once on the router's database with the delivered SPEF. The model's
figure is read at that point of its tables, which is their first row and
column for the inputs and the clock and an interpolation between the loads
of 2.88 fF and 23.04 fF for the outputs.

.. csv-table:: Run
   :file: liberty_check_run.csv
   :header-rows: 1

.. csv-table:: Model arcs against the block's timing (``make liberty-check``)
   :file: liberty_check.csv
   :header-rows: 1

Every figure agrees with the block's timing within 0.85 ps and 0.2%, on
both extractions. The largest differences are in the early clock-to-output
of ``out_valid`` and ``out_data[0]`` at SS, which the model reads between
two load points of its table.

A first version of the models, written on the router's own extraction,
missed the block's input setup and hold by up to 5.3 ps. That extraction
gives the input nets more capacitance than the sign-off's (run record
"Committed views", section "Liberty comparison"), so the models and the
hand-off now use the sign-off's extractor.

Outline and pins
----------------

The outline and the pin layer, pitch and positions are given in the
KOALA-SR specification, sections "Outline" and "Pins", and the LEF carries
them. All 152 signal pins sit on the north edge, on M7, in the order of
the KOALA-SR interface document, section "Pin order". The order is the
stream switch's, so the block is placed in its own orientation (R0) with
the north edge facing the switch. A mirrored placement reverses the order.
``views/koala_sr.pins.tsv`` lists the pins in that order with their layer
and the centre of each pin shape in block coordinates.

Supplies
--------

The block has two supply pins, ``VDD`` and ``VSS``. Each consists of its
rail's straps of the top mesh, which are 1.6 um wide:

=====  =========  ==================  =====================================
Pin    Layer      Direction           Straps
=====  =========  ==================  =====================================
VDD    M9         vertical            22, at a 10 um pitch
VDD    M8         horizontal          14, at a 10.8 um pitch
VSS    M9         vertical            23, at a 10 um pitch
VSS    M8         horizontal          14, at a 10.8 um pitch
=====  =========  ==================  =====================================

The M9 straps of the two rails alternate 5 um apart. The drop analysis
feeds each rail at the SoC's bumps, 50 um apart on the rail's own M9
straps and 25 um off the other rail's bumps in both directions. Their
positions in block coordinates stand in the sign-off configuration, table
``[power]``, and in the run record "Power grid and static drop". The parent
must feed the block at those points, or closer together, for the drop
figures below to hold.

IR drop budget
--------------

The block's limit is a static drop of 3% of the supply on each rail. Run R7
measured 1.69% on ``VDD`` and 2.51% on ``VSS`` with ideal sources at the
bump points. In the chip the parent's own drop, from the bumps to the
block's straps, adds to the block's, so the chip's limit is shared between
the levels. With a chip limit of 3% per rail, the parent may lose at most
1.31% on ``VDD`` and 0.49% on ``VSS`` at the block's feed points.

Routing layers
--------------

Signals are routed on M1 to M7 inside the block, and M7 also carries the
pins and the landings of the supply stacks. M8 and M9 carry only the
supply mesh. The parent routes nothing over the block on M1 to M7, and on
M8 and M9 only its connection to the block's supply straps. Its signal
wires reach the pins from the north on M7. The LEF blocks every layer over
the whole outline, so a router that reads it keeps these rules.

Clock
-----

``clk`` is the only clock, with a period of 889 ps in ``func`` and 10 ns in
``shift``. Its pin is at the east end of the north edge. The tree inside
the block is built and balanced with the block. The run record "Clock tree"
gives its arrivals on the final layout.

======  ===================  ==========  ======
Corner  Arrival range (ps)   Mean (ps)   Skew
======  ===================  ==========  ======
SS      228.1 to 252.5       239.3       24.4
TT      167.2 to 188.6       176.3       21.4
FF      129.5 to 151.9       140.5       22.5
======  ===================  ==========  ======

The timing models give the insertion seen at ``clk``. In the run of
``make liberty-check`` named under "Timing models", at a clock slew of 0
and without derates, it is 208.3 ps early and 243.6 ps late at SS, and
119.4 ps early and 148.7 ps late at FF (rows "clk insertion" of the table
in "Timing models"). With the parent's 5% derates these become 197.9 to
255.8 ps at SS and 113.4 to 156.1 ps at FF.

Input and output delays are 355 ps (40% of the period), minimum 0, and are
counted from the block's mean clock arrival, because the switch abuts the
block. The budgets hold only if the switch's registers at these ports are
clocked at the block's mean arrival, so the parent's tree balances them
against the insertion delay in the timing models. The handed-off
constraints hold the arrival that the budgets count from (see
"Constraints").

Reset
-----

``rst_n`` is synchronous and active low. It is sampled at rising edges of
``clk`` and enters the D inputs of flops directly, so the parent delivers
it synchronous to ``clk`` and within the same 355 ps input budget as the
streams. Its minimum length and the state after reset are given in the
KOALA-SR interface document, section "Reset".

Scan
----

Every flop is an SDFH scan flop, and the flops form 12 chains of 558 or
559 flops. ``scan_in[i]`` feeds chain i, and ``scan_out[i]`` is the last
flop's output. The chains are shifted at 10 ns with ``scan_en`` high.

SDFH has only a QN output, so every flop inverts its scan data. The chain
file has one row per flop:

=============  =============================================================
Column         Meaning
=============  =============================================================
``chain``      Chain number, 0 to 11
``position``   Place in the chain, 0 next to ``scan_in``
``instance``   Flop instance in the netlist
``inverted``   1 where the flop holds the complement of the bit shifted in
=============  =============================================================

``scan_out`` is inverted on the chains of 559 flops and true on those of
558 (run record "Scan shift").

``scan_en`` opens every clock gate, so all registers shift. The SRAMs are
not in the chains, and their wrappers hold ``ce_in`` low while ``scan_en``
is high, so a shift never writes them. Capture cycles can, so the weights
must be reloaded after every scan test.

A scan test runs as follows:

#. Hold ``rst_n`` high, set ``scan_en`` high and run ``clk`` at 10 ns.
#. Shift 559 cycles to load every chain. Chains 9 to 11 have 558 flops, so
   the first of the 559 bits shifted into each of them passes through, and
   their patterns start with one padding bit.
#. Set ``scan_en`` low and apply the capture cycles. With ``scan_en`` low
   the block is in ``func``, so capture can run at up to the functional
   clock.
#. Set ``scan_en`` high and shift the response out while the next pattern
   is shifted in. ``scan_out`` carries each chain's last flop with the
   parity above.
#. Reset the block and reload the weights before functional operation.

``scan_en`` is constant in both timed modes, so its own change is timed by
neither. The layout flow times it with ``scan_en`` free against the
355 ps input budget, and the parent keeps it to that budget.

Power
-----

The standard-cell power (total less the SRAMs) was measured on the routed
netlist of the final layout with its parasitics, TT views and the activity
of three testbench runs. The run is ``make own-power`` at commit 8dd6ecf on
the layout of run R7 (run record "Standard-cell power").

==========  ==========================================  =========  ===========  ========
Workload    Traffic                                     Total mW   Cells mW     Of full
==========  ==========================================  =========  ===========  ========
workload    Sustained stream, 128 x 96 picture          23.723     18.515       100%
idle        Configured, clock running, no input for     2.117      0.957        5.2%
            20,000 cycles
hd1080      64 x 64 picture at one pixel per nine       7.286      5.193        28.0%
            cycles (1080p60 rate)
==========  ==========================================  =========  ===========  ========

The sign-off run R7 gave 41.0 mW for the full workload, of which 22.7 mW
are the SRAMs with the specification's 1.5 mW per line-buffer SRAM and
2.5 mW per weight bank added (run record "Sign-off of the routed layout").

Release 1.1
-----------

Release 1.1 adds the bilinear-only mode (control register BILINEAR at 0x06,
interface document, section "Bilinear-only mode"). Software writes
BILINEAR = 1 before ENABLE after power-up or a scan test, and BILINEAR = 0
once a weight set is loaded. Nothing else changes at the ports.

The mode was added as an ECO on the final layout of release 1.0, with 45
cells: nine SDFH scan flops that carry the flag from the control register
to the residual register, 35 gates and one buffer, listed in the KOALA-SR
specification, section "Release 1.1". No cell of release 1.0 was removed,
resized or moved, and the clock tree keeps its cells and places. The nine
flops join nine scan chains, which now hold 560 flops (chains 2 to 7) or
559 (the others).

``make eco-views`` writes the views of release 1.1 under the name
``koala_sr_bilinear``, for the same cell ``koala_sr``, and they are committed
in ``views/``.

=======================================  ==================================================
View of release 1.1                      Against release 1.0
=======================================  ==================================================
``koala_sr_bilinear.lef``                Equal to ``koala_sr.lef``, checked by the sign-off
``koala_sr_bilinear.pins.tsv``           Equal to ``koala_sr.pins.tsv``
``koala_sr_bilinear_ss.lib``,            Libraries ``koala_sr_bilinear_ss`` and
``koala_sr_bilinear_ff.lib``             ``koala_sr_bilinear_ff``, arcs moved (see below)
``koala_sr_bilinear.scan_chains.tsv``    Nine flops added
Netlist, SPEF, GDS                       New, built in ``build/koala_sr_bilinear`` by
                                         ``make signoff``
=======================================  ==================================================

``make eco-liberty-diff`` compares every arc of the two releases' timing
models (``doc/liberty_eco_diff.csv``). The 36 figures of the Liberty check
above moved by at most 0.92 ps and 0.69%. Of 56,755 table values, 145 moved
by more than 0.5 ps and 1%: the ``scan_en`` hold tables at SS by up to
1.61 ps, and some ``in_valid`` setup and hold values at the corners of their
tables by up to 0.92 ps. A hold requirement of release 1.1 that is higher
than release 1.0's would make a check with the old model optimistic, so the
chip needs the timing models, netlist, SPEF, chain file and GDS of release
1.1. It can keep the LEF and the pin list, and its floorplan and routing
need no change.

Release 1.2
-----------

Release 1.2 is the speed grade at 1.25 GHz (800 ps at SS, 0.63 V, 100 C) of
release 1.1: the same function, the bilinear-only mode included, the same
cell ``koala_sr`` in the same slot, laid out anew and closed at the faster
clock (run R14, run record "Release 1.2 speed grade"). Throughput is 625
Mpixel/s at two cycles per input pixel.

``make 1g25-views`` writes its views under the name ``koala_sr_1g25`` in
``build/koala_sr_1g25/views``, and the LEF, timing models, pin list and
chain file are committed in ``views/``.

=======================================  ==================================================
View of release 1.2                      Against release 1.0 and 1.1
=======================================  ==================================================
``koala_sr_1g25.lef``                    Equal to ``koala_sr.lef``, checked by the sign-off
``koala_sr_1g25.pins.tsv``               Equal to ``koala_sr.pins.tsv``
``koala_sr_1g25_ss.lib``,                New: libraries ``koala_sr_1g25_ss`` and
``koala_sr_1g25_ff.lib``                 ``koala_sr_1g25_ff``, timed at 800 ps
``koala_sr_1g25.scan_chains.tsv``        New: 12 chains of 559 or 560 flops
``koala_sr_1g25.func.ss.sdc`` and so on  New: the clock at 800 ps, port budgets of 320 ps
Netlist, SPEF, GDS                       New, sums in ``doc/release_sums_1g25.csv``
=======================================  ==================================================

The chip keeps the slot: the outline, the 152 signal pins on M7 in the same
order and positions, the supply straps on M8 and M9 and the bump points of
the sign-off configuration, so its floorplan and top routing need no
change. The sign-off's ``[frozen]`` table checks the ports, pins, pin order
and outline against the final DEF of release 1.0.

It needs anew everything that depends on the cells: the timing models, the
constraints, the netlist, SPEF, chain file and GDS, the power and the drop.
The port budgets are 40% of 800 ps, 320 ps in and out, from the block's
mean clock arrival, which the handed-off constraints hold as numbers:

======  ==================================================  ===========  ===========
Corner  Reference register                                  Late (ps)    Early (ps)
======  ==================================================  ===========  ===========
SS      ``u_classify.strength_q[20]$_DFFE_PP_``             288.91       244.12
TT      ``u_linebuf.g_write[0].part[35]$_DFF_P_``           212.44       185.30
FF      ``u_conv.digit_operand[0][10][5]$_DFF_P_``          171.93       148.36
======  ==================================================  ===========  ===========

``make GRADE=1g25 handoff-check`` timed the 1,800 port slacks of the
handed-off constraints (both modes, three corners) on the sign-off's layout
and extraction: all equal the sign-off's within 0.00 ps
(``runs/handoff_constraints_1g25.csv``). ``make GRADE=1g25 liberty-check``
compared the 36 figures of the timing models with the block's own timing:
none differs by more than 2 ps and 1% (``doc/liberty_check_1g25.csv``).

The clock tree of the final layout (own clock script on the flow's own
extraction of run R14's layout):

======  ====================  ===========  ======  ============================
Corner  Arrival range (ps)    Mean (ps)    Skew    Port registers from the mean
======  ====================  ===========  ======  ============================
SS      261.3 to 304.8        274.6        43.4    -9.5 to +4.8 ps
TT      193.7 to 230.3        204.1        36.6    -5.7 to +2.8 ps
FF      155.0 to 187.9        163.8        32.9    -5.6 to +1.8 ps
======  ====================  ===========  ======  ============================

The static drop at 1.25 GHz, with the SRAM power scaled with the clock
(1.667 mW a line buffer, 2.778 mW a weight bank), is 1.57% on ``VDD`` and
2.51% on ``VSS`` with ideal sources at the bump points (run R14), against
1.70% and 2.51% for release 1.1. The grid inside the block has wider M5
straps and wider M6 straps above the macros than release 1.0's; the pins
and the mesh that the parent meets are the same.

The standard-cell power at 1.25 GHz (``make own-1g25``, TT views, activity
of the netlist bench at 0.8 ns, run R14's layout with its parasitics):

==========  =========================================  =========  ========  =======
Workload    Traffic                                    Total mW   Cells mW  Of full
==========  =========================================  =========  ========  =======
workload    Sustained stream, 128 x 96 picture         29.551     23.900    100%
idle        Configured, clock running, no input for    2.383      1.223     5.1%
            20,000 cycles (16,000 ns)
hd1080      64 x 64 at one pixel per nine cycles       8.864      6.668     27.9%
bilinear    The workload with BILINEAR set             29.448     23.798    99.6%
==========  =========================================  =========  ========  =======

The SRAMs' share in these totals is their Liberty figure alone. The
sign-off's power check, with the SRAM power of the specification, gives
48.69 mW for the workload at TT, of which 25.09 mW are the SRAMs.

Release 1.3
-----------

Release 1.3 is the compact derivative of release 1.1 for a chip whose
floorplan gives the upscaler 20% less area: the same function, the
bilinear-only mode included, at 1.125 GHz (889 ps at SS), laid out anew in
a new slot of at most 27,630 um2, with 30 clusters of spare cells for a
later metal-only fix (run R16, run record "Release 1.3 compact
derivative"). Throughput is 562.5 Mpixel/s at two cycles per input pixel,
as in releases 1.0 and 1.1.

It is a new slot, so every view is new. ``make compact-views`` writes them
under the name ``koala_sr_compact`` in ``build/koala_sr_compact/views``,
and the LEF, timing models, pin list, chain file and spare map are
committed in ``views/``:

=======================================  ==================================================
View of release 1.3                      Content
=======================================  ==================================================
``koala_sr_compact.lef``                 New abstract: die 203.310 x 135.540 um
                                         (27,556.6 um2), pins on the north edge
``koala_sr_compact.pins.tsv``            New places: release 1.0's order, 1.152 um pitch
``koala_sr_compact_ss.lib``,             New: libraries ``koala_sr_compact_ss`` and
``koala_sr_compact_ff.lib``              ``koala_sr_compact_ff``, timed at 889 ps, each
                                         written in a session of its own corner
``koala_sr_compact.scan_chains.tsv``     New: 12 chains of 559 or 560 flops
``koala_sr_compact.spares.tsv``          New: the 330 spare cells (cell, master, place,
                                         nearest units)
``koala_sr_compact.func.ss.sdc`` and so   New: the clock at 889 ps, port budgets of 355 ps
on
Netlist, SPEF, GDS                       New, sums in ``doc/release_sums_compact.csv``
=======================================  ==================================================

Pins. The ports and their order are release 1.0's (the sign-off's
``[frozen]`` table checks ports and pin order against release 1.0's final
DEF): all 152 signal pins on the north edge, on M7, in the switch's order.
The pitch falls from 1.28 um to 1.152 um (18 M7 tracks), with the four gaps
between the switch's groups kept at 5.12 um: the pins span 194.43 um, from
x = 4.432 to 198.864 um of the 203.31 um edge
(``views/koala_sr_compact.pins.tsv``). The switch's wiring must match this
pitch; release 1.0's pitch would span 213.8 um, more than the edge.

Supplies. The pins are the M8 and M9 straps of the top mesh, as in release
1.0, 1.6 um wide: on M9, 20 straps of each rail at a 10 um pitch, the rails
5 um apart (VDD from x = 8.134 um, VSS from x = 3.134 um); on M8, 12 VDD
and 13 VSS straps at a 10.8 um pitch. The drop analysis feeds each rail at
the SoC's bumps by release 1.0's rule: each rail's bumps on a 50 um lattice,
25 um off the other rail's in both directions, the two lattices mirrored
through the die's centre, each bump on the nearest M9 strap of its rail.
The offset chosen from the drop map puts the VDD lattice low in x and high
in y: 12 VDD points at x = 18.134, 68.134, 118.134, 168.134 um and y =
30.27, 80.27, 130.27 um, and 12 VSS points at x = 43.134, 93.134, 143.134,
193.134 um and y = 5.27, 55.27, 105.27 um (the sign-off configuration,
table ``[power]``). The parent must feed the block at those points, or
closer together, for the drop below to hold: 1.64% on ``VDD`` and 1.42% on
``VSS`` (run R16), against the budget of 3% per rail.

The port budgets are 40% of 889 ps, 355 ps in and out, from the block's
mean clock arrival, which the handed-off constraints hold as numbers
(``doc/handoff_arrivals_compact.csv``):

======  =========================================================  ===========  ===========
Corner  Reference register                                         Late (ps)    Early (ps)
======  =========================================================  ===========  ===========
SS      ``u_conv.g_phase[1].g_level[2].g_held.g_row[10].g_bit[16]  301.33       260.07
        .g_flop.held$_DFF_P_``
TT      ``u_conv.g_phase[1].g_level[8].g_held.g_row[0].g_bit[8]    221.38       191.36
        .g_flop.held$_DFF_P_``
FF      ``u_linebuf.col_pix[21]$_DFF_P_``                          176.70       151.27
======  =========================================================  ===========  ===========

``make GRADE=compact handoff-check`` timed the 1,800 port slacks of the
handed-off constraints (both modes, three corners) on the sign-off's layout
and extraction: all equal the sign-off's within 0.00 ps
(``runs/handoff_constraints_compact.csv``). ``make GRADE=compact
liberty-check`` compared the 36 figures of the timing models with the
block's own timing: none differs by more than 2 ps and 1%
(``doc/liberty_check_compact.csv``).

The clock tree of the final layout (own clock script on the flow's own
extraction of run R16's layout; the 30 spare flops are set aside, and none
has a clock):

======  ====================  ===========  ======  ============================
Corner  Arrival range (ps)    Mean (ps)    Skew    Port registers from the mean
======  ====================  ===========  ======  ============================
SS      273.4 to 304.6        286.5        31.2    -7.7 to +3.6 ps
TT      201.4 to 225.2        209.7        23.8    -5.6 to +1.6 ps
FF      157.7 to 180.4        166.0        22.7    -5.0 to +0.8 ps
======  ====================  ===========  ======  ============================

The standard-cell power at 1.125 GHz (``make own-compact``, TT views,
activity of the netlist bench at 0.889 ns, run R16's layout with its
parasitics; the spare cells' leakage included):

==========  =========================================  =========  ========  =======
Workload    Traffic                                    Total mW   Cells mW  Of full
==========  =========================================  =========  ========  =======
workload    Sustained stream, 128 x 96 picture         24.810     19.606    100%
idle        Configured, clock running, no input for    2.251      1.091     5.6%
            20,000 cycles (17,780 ns)
hd1080      64 x 64 at one pixel per nine cycles       7.659      5.567     28.4%
bilinear    The workload with BILINEAR set             24.719     19.516    99.5%
==========  =========================================  =========  ========  =======

The SRAMs' share in these totals is their Liberty figure alone. The
sign-off's power check, with the SRAM power of the specification, gives
42.03 mW for the workload at TT.

Spare cells. Thirty clusters, each of two NAND2x1, two NOR2x1, two INVx2,
one AOI22x1, one OAI22x1, one BUFx2 and one SDFHx1, all RVT, with one
TIELOx1 that ties every input of the cluster low, stand over the logic band
and the channels, out of the macros' halos, the line buffers' lanes and
the next-weight registers' places. Outputs are unconnected; the flops'
CLK, SE, SI and D are tied, so they are in no chain and no clock tree. A
metal-only fix takes a cluster's cells from the tie net to the nets it
needs and wires their outputs; ``views/koala_sr_compact.spares.tsv`` gives
each cell's master, place and the three units with the most cells within
10 um. The spare cells' leakage is in every power figure, and the gated-flop
figure is given without them (97.8%) and with them counted as ungated
(97.4%).

Release 1.4
-----------

Release 1.4 adds the fixed-class mode (control register FIXED at 0x07,
interface document, section "Fixed-class mode") to release 1.3 as a
metal-only change of its routed layout: release 1.3's spare cells were
rewired, and the cells, their places, the fill, the ports, the pins, the
outline and every wire and via on V5 and above are release 1.3's (run R19,
run record "Release 1.4 metal-only fix"). It goes into release 1.3's slot
with the same pins, under the name ``koala_sr_compact_eco`` for its views.

Software rule. FIXED is a frame setting like WSET. Software loads class 0
of a weight set before the first frame that uses that set with FIXED = 1,
and writes FIXED, like WSET, before the frame that should use it; a write
during a frame takes effect at the next one. Weight writes go on as
before, and a word written during a frame with FIXED set lands at its own
class. Nothing else changes at the ports, and with FIXED at 0 the block is
release 1.3.

``make compact_eco-views`` writes the views in
``build/koala_sr_compact_eco/views``; the LEF, timing models, pin list,
chain file and spare map are committed in ``views/``:

=========================================  ==================================================
View of release 1.4                        Content
=========================================  ==================================================
``koala_sr_compact_eco.lef``               Release 1.3's abstract, byte for byte (the
                                           sign-off's ``rebuilt`` check compares it with
                                           ``koala_sr_compact.lef``)
``koala_sr_compact_eco.pins.tsv``          Release 1.3's pin list, byte for byte
``koala_sr_compact_eco_ss.lib``,           New timing models (libraries
``koala_sr_compact_eco_ff.lib``            ``koala_sr_compact_eco_ss`` and ``_ff``)
``koala_sr_compact_eco.scan_chains.tsv``   New: the three used spare flops in chains 6, 7
                                           and 8, nine chains of 560 and three of 559 flops
``koala_sr_compact_eco.spares.tsv``        New: each spare cell used or free, with its nets
``koala_sr_compact_eco.func.ss.sdc`` and   The clock at 889 ps and port budgets of 355 ps,
so on                                      as release 1.3
Netlist, SPEF, GDS                         New, sums in ``doc/release_sums_compact_eco.csv``
=========================================  ==================================================

``make GRADE=compact_eco handoff-check`` timed the 1,800 port slacks of the
handed-off constraints on run R19's layout and extraction: all equal the
sign-off's within 0.00 ps (``runs/handoff_constraints_compact_eco.csv``;
the reference arrivals are in ``doc/handoff_arrivals_compact_eco.csv``).
``make GRADE=compact_eco liberty-check`` compared the 36 figures of the
timing models with the block's own timing: none differs by more than 2 ps
and 1% (``doc/liberty_check_compact_eco.csv``).

The chip can keep release 1.3's abstract and pin list. It takes release
1.4's netlist, SPEF, GDS, chain file and timing models: compared with
release 1.3's by ``scripts/liberty_diff.py``, the SS models agree within
0.3 ps, and 128 table values of the FF model differ by more than 0.5 ps and
1%, by at most 1.69 ps (``scan_en`` setup); none of the 36 check figures
does (views of run R19). The supply bumps,
their rule and the drop are release 1.3's (1.64% on ``VDD``, 1.42% on
``VSS``, run R19). The clock tree's arrivals moved by at most 4 ps at SS
on the three leaves that gained a spare flop, and its range and the port
registers' offsets from the mean are release 1.3's within 0.2 ps (run
record, section "Clock leaves").

Release 1.5
-----------

Release 1.5 is release 1.4's function laid out anew for less power in
release 1.3's slot: the same outline (203.31 x 135.54 um), ports, pin
places, pin order, clock, modes and SRAMs, under the name
``koala_sr_compact_lp`` for its views (run R21, run record "Release 1.5
low-power revision"). The weights unit holds its two active weight pairs
without swapping them (specification, section "Release 1.5"); nothing
changes at the ports, and the software rule of release 1.4 holds.

================================  ==================  ==================
Power at TT, standard cells       Release 1.4 (R19)   Release 1.5 (R21)
================================  ==================  ==================
Full load, sign-off               19.336 mW           16.405 mW
Full load, own measurement        19.612 mW           16.611 mW
Idle, own measurement             1.09 mW (5.6%)      0.954 mW (5.7%)
1080p60, own measurement          5.57 mW (28.4%)     4.665 mW (28.1%)
================================  ==================  ==================

The SRAMs' share is unchanged (``macro_power_mw`` 22.680 mW against
22.696), and the standard-cell budget of the chip for this block is
17.40 mW at full load.

``make compact_lp-views`` writes the views in
``build/koala_sr_compact_lp/views``; the LEF, timing models, pin list,
chain file and spare map are committed in ``views/``:

=========================================  ==================================================
View of release 1.5                        Content
=========================================  ==================================================
``koala_sr_compact_lp.lef``                Release 1.3's abstract, byte for byte: the
                                           threshold voltages in use are the same, so the
                                           obstructions that name their implant layers are
                                           too
``koala_sr_compact_lp.pins.tsv``           Release 1.3's pin list, byte for byte (the
                                           sign-off's ``rebuilt`` check compares it)
``koala_sr_compact_lp_ss.lib``,            New timing models: the shorter clock tree moves
``koala_sr_compact_lp_ff.lib``             the insertion at SS from 244.9 to 201.0 ps (early)
                                           and the port arcs with it
``koala_sr_compact_lp.scan_chains.tsv``    New: ten chains of 560 flops and two of 559
``koala_sr_compact_lp.spares.tsv``         New: 30 clusters placed again, all free
``koala_sr_compact_lp.func.ss.sdc`` and    The clock at 889 ps and port budgets of 355 ps,
so on                                      as release 1.3
Netlist, SPEF, GDS                         New, sums in ``doc/release_sums_compact_lp.csv``
=========================================  ==================================================

``make GRADE=compact_lp handoff-check`` timed the 1,800 port slacks of the
handed-off constraints on run R21's layout and extraction: all equal the
sign-off's within 0.00 ps (``runs/handoff_constraints_compact_lp.csv``;
the reference arrivals are in ``doc/handoff_arrivals_compact_lp.csv``).
``make GRADE=compact_lp liberty-check`` compared the 36 figures of the
timing models with the block's own timing: none differs by more than
0.87 ps (``doc/liberty_check_compact_lp.csv``).

The chip keeps release 1.3's abstract and pin list and takes release 1.5's
netlist, SPEF, GDS, chain file and timing models. Every port arc of the
models changed with the new tree: at SS the inputs' hold arcs fall by up
to 54 ps and their setup arcs rise by up to 54 ps, and clock-to-output
falls by up to 86 ps, so the chip's top-level timing must be run again
with the new models. The drop is 1.57% on ``VDD`` and 1.43% on ``VSS``
with release 1.3's bumps (run R21), the port registers lie within 12.2 ps
of the mean arrival at SS, and the SRAM inputs keep at least 25.9 ps of
hold at FF.

Release 1.6
-----------

Release 1.6 is release 1.5's function with eight weight sets in two
``fakeram7_256x256`` banks, laid out anew in release 1.3's slot: the same
outline (203.31 x 135.54 um), ports, pin places, pin order, clock, modes and
line buffers, under the name ``koala_sr_sets8`` for its views (layout S1,
run R23, run record "Release 1.6 eight-set derivative"). The abstract
(``koala_sr_sets8.lef``) and the pin list are byte for byte release 1.3's,
so the chip's floorplan and top-level routing stay as they are.

The block contains seven macros in place of nine:

========================  =====  =====================  ===============================
Macro                     Count  Size (um)              Power allowance at full load
========================  =====  =====================  ===============================
``fakeram_256x128``       5      Release 1.0's          1.5 mW each
``fakeram7_256x256``      2      33.25 x 84, unturned,  5.0 mW each, an estimate
                                 on the south edge
========================  =====  =====================  ===============================

The 5.0 mW per bank is an estimate. The kit's Liberty of
``fakeram7_256x256`` differs from that of ``fakeram7_64x256`` only in area
and address width, so it gives no better figure. The M5 straps over the
banks stand at 2.4 um for that current. The static drop with release 1.3's
bumps is 1.50% on ``VDD`` (run R23) and 1.33% on ``VSS`` (the sign-off's
``--only ir`` on S1), against the chip's working budget of 2.8%.

Software
~~~~~~~~

WSET's field is [2:0] and a weight word's header address is
``{set[2:0], class[3:0], phase[1:0]}`` in bits [8:0] (KOALA-SR interface,
section "Eight weight sets"). With header bit 8 and WSET bit 2 at 0 the
block behaves as release 1.5. Software for releases 1.0 to 1.5 that sets
either bit, which those releases ignore, is not compatible with release 1.6
and must clear them. A weight word can wait up to two cycles for its bank,
so a configuration beat right behind it is held for three to five cycles.

Views
~~~~~

``make sets8-views`` writes the views in ``build/koala_sr_sets8/views``;
the LEF, timing models, pin list, chain file and spare map are committed in
``views/``:

=======================================  ==================================================
View of release 1.6                      Content
=======================================  ==================================================
``koala_sr_sets8.lef``                   Release 1.3's abstract, byte for byte
``koala_sr_sets8.pins.tsv``              Release 1.3's pin list, byte for byte (the
                                         sign-off's ``rebuilt`` check compares it)
``koala_sr_sets8_ss.lib``,               New timing models, cell area 648.5 um2 less than
``koala_sr_sets8_ff.lib``                release 1.5's (the macros' area)
``koala_sr_sets8.scan_chains.tsv``       New: five chains of 561 flops and seven of 560
``koala_sr_sets8.spares.tsv``            New: 30 clusters placed again, all free
``koala_sr_sets8.func.ss.sdc`` and       The clock at 889 ps and port budgets of 355 ps,
so on                                    as release 1.3
Netlist, SPEF, GDS                       New, sums in ``doc/release_sums_sets8.csv``
=======================================  ==================================================

Against release 1.5's models, the port arcs moved by a few picoseconds.
At SS the early clock insertion is 205.2 ps (201.0 in release 1.5), the
``in_data`` hold arcs are up to 10.4 ps lower, and the ``out_valid``
clock-to-output arcs are up to 21.4 ps higher. At FF no arc of the check's
figures moved by more than 7.3 ps. The chip must run its top-level timing
again with the new models. ``make GRADE=sets8 handoff-check`` timed the
1,800 port slacks of the handed-off constraints on run R23's layout and
extraction, and all equal the sign-off's within 0.00 ps
(``runs/handoff_constraints_sets8.csv``). ``make GRADE=sets8
liberty-check`` compared the 36 figures of the timing models with the
block's own timing, and none differs by more than 0.74 ps
(``doc/liberty_check_sets8.csv``).

Power
~~~~~

The standard-cell figures are at TT. The sign-off's comes from run R23, the
own measurements from ``make own-sets8`` on layout S1 (section "Own figures"
of the run record).

================================  ==================  ==================
Power at TT, standard cells       Release 1.5 (R21)   Release 1.6 (S1)
================================  ==================  ==================
Full load, sign-off               16.405 mW           15.987 mW (R23)
Full load, own measurement        16.611 mW           16.187 mW
Idle, own measurement             0.954 mW (5.7%)     0.941 mW (5.8%)
1080p60, own measurement          4.665 mW (28.1%)    4.552 mW (28.1%)
Full load with FIXED set          15.941 mW           15.649 mW
Full load with BILINEAR set       16.514 mW           16.097 mW
================================  ==================  ==================

The sign-off's SRAM share is 22.576 mW (22.680 mW in release 1.5), and the
standard-cell budget of the chip for this block stays 17.40 mW at full load.
The port registers lie within 12.0 ps of the mean arrival at SS (run R23),
and the SRAM inputs keep at least 21.2 ps of hold at FF (own measurement).

What is estimated or unchecked
------------------------------

The SRAMs have typical views only. The timing models read them at both
corners, and the block's timing gives their delays and setup checks a 10%
derate, so every path into or out of an SRAM, and every arc of the models
that such a path sets, is an estimate. Their power, and with it their share
of the static drop, is the specification's assumption on top of their
Liberty figures. The GDS holds no SRAM layout.

The DRC deck of the sign-off runs on a sample of the die's windows in each
draw (74 of 368 on releases 1.0 to 1.2, 59 of 294 on release 1.3), weighted
toward windows with many wires. For releases 1.2 and 1.3 the windows that
each draw took were read from the check's own folders and counted (run
record "DRC window coverage"). On release 1.2's layout (run R14), 20 draws
took 245 of the 368 windows at least once, and 123 windows were never
taken. On release 1.3's layout (run R16), 20 draws took 206 of the 294
windows at least once, and 88 windows were never taken. No draw found a
marker outside the rules that stock blocks break. The windows never taken
are listed there by place, and they are unchecked by DRC. Of them, 77 of
release 1.2's 123 and 77 of release 1.3's 88 lie at least half over an
SRAM (whose GDS holds no SRAM layout, see above), 15 and 7 more lie on the
die's edge, and 31 and 4 lie elsewhere in the logic
(``scripts/drc_untaken_places.py``, run by ``make drc-coverage``).

Release 1.5's layout was drawn twenty times by release 1.3's rule (run
R21's whole sign-off and seeds 2 to 20, ``make drc-coverage-lp``): 197 of
its 294 windows were taken with no marker outside the stock rules, and 97
were never taken and are unchecked by DRC, 85 of them at least half over
an SRAM (runs/drc_coverage.rst).

Release 1.6's layout was drawn twenty times by the same rule (run R24's
whole sign-off on layout S1 and seeds 2 to 20, ``make drc-coverage-sets8``):
194 of its 294 windows were taken with no marker outside the stock rules,
and 100 were never taken and are unchecked by DRC, 84 of them at least half
over a macro, 7 on the die's edge and 9 in the logic (run record "Release
1.6 eight-set derivative", section "DRC coverage").

Release 1.4 changed wires in 29 windows of release 1.3's layout. Twenty
draws of release 1.4's layout (run R19's and nineteen more) took 26 of them
with no marker outside the stock rules; the other three, c05r08, c07r08 and
c08r08 at y = 77.5 to 87.1 um, each at least half over an SRAM, were never
taken and are unchecked by DRC (run record "Release 1.4 metal-only fix").

For release 1.0, eighteen draws were taken on the layout of run R7, which
is the release layout: the whole sign-off (seed 1) and ``signoff run
signoff/koala_sr.toml -j 4 --only drc --seed N`` for N = 2 to 18, 10 to 14
minutes each, none with a marker outside the stock rules. Which windows
they took was not recorded and their folders were not kept, so its
coverage is an estimate: if the draws were independent and uniform, about
362 of the 368 windows would have been checked at least once. The draws
are weighted, not uniform, and release 1.2, which has the same outline and
macros, still had 132 windows untaken after eighteen draws, so this
estimate very likely counts far too few unchecked windows.

The layout flow's own timing uses the router's extraction, which reads
about 8% more wire capacitance than the sign-off's. The hand-off views use
the sign-off's extractor instead. No model is written at TT, where only the
constraints are handed off.
