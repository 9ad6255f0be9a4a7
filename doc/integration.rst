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

``make views`` builds the final layout if needed and writes the views into
``build/koala_sr/views``. The timing models and the abstract come from the
final database in sessions of the router, one corner a session. The other
files are copies of the final stage's outputs and of the constraints.

==============================  ======================================================================
File                            Content
==============================  ======================================================================
``koala_sr.gds``                Layout with the standard cells merged in, and the SRAMs as empty cells
                                that the parent fills with the macros' own layouts
``koala_sr.lef``                Abstract with the outline, the signal pins on M7, ``VDD`` and ``VSS``
                                on M8 and M9, and every layer in use blocked over the whole block
``koala_sr_ss.lib``             Timing model at SS (0.63 V, 100 C)
``koala_sr_ff.lib``             Timing model at FF (0.77 V, 0 C)
``koala_sr.v``                  Final netlist, scan-inserted, with the SRAMs as instances
``koala_sr.spef``               Parasitics of the final layout
``koala_sr.scan_chains.tsv``    Scan chain file
``koala_sr.pins.tsv``           Signal pins from west to east with layer and position in um
``koala_sr.func.sdc``           Constraints of the ``func`` mode
``koala_sr.shift.sdc``          Constraints of the ``shift`` mode
``koala_sr.ports.sdc``          Port budgets, loads and derates, sourced by both modes
``koala_sr.flow.sdc``           Constraints of the layout flow, with ``scan_en`` free
==============================  ======================================================================

The timing models are written with ``scan_en`` free, as the layout flow
times the block, so every port has its arcs. The ports' driving cell is
left out of the constraints that the models are written from, because it
would be counted into every arc. Each model has the 152 pins, setup and
hold arcs to ``clk`` on the 57 inputs, clock-to-output arcs on the 94
outputs, and the clock's insertion delay on ``clk``. Each model is written
in a session with its own corner alone, because a session with both
corners gives the fast model the slow clock-to-output.

``make views`` at commit 0ee23f6, on the layout of run R5 (run record
"Sign-off of the routed layout"), gave these model figures.

===========================================  ===============  ===============
Figure (ps)                                  SS               FF
===========================================  ===============  ===============
``clk`` insertion, late, over input slew     240 to 286       147 to 172
``clk`` insertion, early, over input slew    206 to 252       119 to 144
``out_valid`` clock-to-output, least load    403              214
Minimum period of the model                  854              467
===========================================  ===============  ===============

The port budgets in ``koala_sr.ports.sdc`` are set from the sign-off's
port-budget helper, which the file sources at run time and which measures
the mean clock arrival on the layout. A parent that times the block from
these files needs the same helper, or the port delays referred to the
block's mean arrival by hand (see Clock).

Outline and pins
----------------

The outline and the pin layer, pitch and positions are given in the
KOALA-SR specification, sections "Outline" and "Pins", and the LEF carries
them. All 152 signal pins sit on the north edge, on M7, in the order of
the KOALA-SR interface document, section "Pin order". The order is the
stream switch's, so the block is placed in its own orientation (R0) with
the north edge facing the switch. A mirrored placement reverses the order.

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
SS      226.2 to 248.7       237.9       22.5
TT      165.4 to 186.4       175.1       21.0
FF      129.8 to 151.5       139.4       21.7
======  ===================  ==========  ======

Input and output delays are 355 ps (40% of the period), minimum 0, and are
counted from the block's mean clock arrival, because the switch abuts the
block. The budgets hold only if the switch's registers at these ports are
clocked at the block's mean arrival, so the parent's tree balances them
against the insertion delay in the timing models.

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

Power
-----

The standard-cell power (total less the SRAMs) was measured on the routed
netlist of the final layout with its parasitics, TT views and the activity
of three testbench runs (run record "Standard-cell power").

==========  ==========================================  =========  ===========  ========
Workload    Traffic                                     Total mW   Cells mW     Of full
==========  ==========================================  =========  ===========  ========
workload    Sustained stream, 128 x 96 picture          23.790     18.583       100%
idle        Configured, clock running, no input for     2.117      0.957        5.1%
            20,000 cycles
hd1080      64 x 64 picture at one pixel per nine       7.304      5.211        28.0%
            cycles (1080p60 rate)
==========  ==========================================  =========  ===========  ========

The sign-off run R5 gave 41.0 mW for the full workload, of which 22.7 mW
are the SRAMs with the specification's 1.5 mW per line-buffer SRAM and
2.5 mW per weight bank added (run record "Sign-off of the routed layout").

What is estimated
-----------------

The SRAMs have typical views only. The timing models read them at both
corners, and the block's timing gives them a 10% derate, so every path into
or out of an SRAM is an estimate. Their power, and with it their share of
the static drop, is the specification's assumption on top of their Liberty
figures. The GDS holds no SRAM layout.

IR drop budget
--------------

The block's limit is a static drop of 3% of the supply on each rail. Run R5
measured 1.64% on ``VDD`` and 2.42% on ``VSS`` with ideal sources at the
bump points. In the chip the parent's own drop, from the bumps to the
block's straps, adds to the block's, so the chip's limit is shared between
the levels. With a chip limit of 3% per rail, the parent may lose at most
1.36% on ``VDD`` and 0.58% on ``VSS`` at the block's feed points.
